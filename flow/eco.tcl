source [file join [file dirname [info script]] eco_session.tcl]

# PARASITICS OF THE ROUTED WIRES
# From eco_extract.tcl, run on the same database in a session of its own: the slow corner
# with the kit's maximum RC and the fast corner with its minimum, as sign-off extracts them.
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_STEM)_$corner.spef
}
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance

lassign [eco_snapshot $block] cell_before net_before

# CLOCK PADDING
# Padding cells that the routed tree no longer needs are taken out (clock_rebalance.tcl).
source [file join [file dirname [info script]] clock_rebalance.tcl]
clock_rebalance $block

# TIMING REPAIR ON EXTRACTED PARASITICS
# Sizing only, with the hold buffers. A net that the repair creates carries no parasitics
# here, because the resizer estimates none after read_spef: run P4's ECO sized a clkbuf_1
# for a 1.06 mm net this way (wire38803, 234.7 fF, setup -1.79 ns at sign-off). Buffering
# for slew, capacitance and setup therefore waits for the new global route below.
repair_timing -hold -hold_margin 0.05 -skip_pin_swap -skip_buffer_removal -verbose
repair_timing -setup -repair_tns 100 -skip_buffering -skip_pin_swap -skip_buffer_removal -skip_gate_cloning -verbose
detailed_placement
report_placement_check

# The guides of the non-leaf clock nets move to met3 and met4 before the detailed route
# (clock_guides.tcl), because the global router leaves them on met1 and met2 as well. In a trial
# of this full-reroute stage on P4's routed database the detailed route converged to 0 markers
# with the guides of 882 clock nets moved and met no pin without an access point; in run P4's
# partial-reroute ECO it had stopped on seven tree-buffer outputs (DRT-1231).
set clock_nets [clock_guides_nonleaf_nets $block]

# Every signal wire is removed and the whole design is routed again. Routing only the touched
# nets stopped the router in run P4 on pins that it found no access point for (DRT-1231) among
# the kept wires: eight attempts, each moving the cells named, met a new pin every time.
set destroyed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
utl::info FLW 980 "ECO on extracted parasitics: [eco_changes $block $cell_before $net_before]; all $destroyed wires removed."
global_connect

# GUIDES AND ANTENNAS
# Layer jumpers on the global route break long single-layer runs; the diodes that the flow
# already placed stay, and the antenna rounds after the detailed route add the rest. The
# flow's diode repair on this global route (five rounds) stalled in P4: its fourth round's
# incremental reroute ran for over 30 minutes in the global router's maze routing.
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/$::env(ECO_STEM)_congestion.rpt

# REPAIR ON THE NEW GLOBAL ROUTE
# Slew, capacitance and setup are repaired on the parasitics of the route that the detailed
# router will follow, so that every new buffer sees the wire it drives; each step routes its
# changed nets again, as the flow's stage after global routing does. The margins leave room
# for the antenna diodes of the rounds after the detailed route and for the kit's maximum RC:
# with 20% on slew, run P5 ended with nets up to 1.03 ns against the 0.75 ns limit at sign-off
# (scan_out[3], a buf_16 driving 2.1 mm), and 14 other nets between 0.75 and 0.87 ns.
proc eco_incremental_place {name} {
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/$::env(ECO_STEM)_congestion_$name.rpt
}
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance
repair_design -slew_margin 30 -cap_margin 25 -verbose
eco_incremental_place design
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose
repair_timing -hold -hold_margin 0.05 -skip_pin_swap -skip_buffer_removal -verbose
eco_incremental_place timing
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance
report_placement_check
utl::info FLW 989 "ECO after the repair on the global route: [eco_changes $block $cell_before $net_before]."
utl::info FLW 987 "ECO: [lift_clock_guides $block $clock_nets] guides of [llength $clock_nets] non-leaf clock nets moved to met3 and met4."
repair_antennas -jumper_only -ratio_margin 30

# The detailed route follows in sessions of their own: the non-leaf clock nets first, in rounds
# (eco_clock.tcl, clock_route.tcl), then every other net (eco_route.tcl).
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
