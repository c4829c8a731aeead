# ECO STAGE, DETAILED ROUTE
# Every net that the clock rounds (eco_clock.tcl) left unrouted is routed around the FIXED
# non-leaf clock nets; the router cannot move a FIXED wire. In run P10, this step ended with 5
# markers where a clock wire on met1 inside a pin's window stood at a signal pin's access; the
# ECO's diode stage (eco_diodes.tcl) takes them up.
source [file join [file dirname [info script]] eco_session.tcl]
source [file join [file dirname [info script]] eco_route_procs.tcl]
source [file join [file dirname [info script]] clock_route.tcl]

set route_args [list -output_drc $::env(REPORTS_DIR)/$::env(ECO_STEM)_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
set clock_nets [clock_guides_nonleaf_nets $block]
set clock_names [lmap net $clock_nets {$net getName}]
set label "ECO route"
set fixed 0
foreach net $clock_nets {
    if {[$net getWire] ne "NULL" && [$net getWireType] eq "FIXED"} { incr fixed }
}
utl::info FLW 976 "$label: every other net routed around $fixed FIXED non-leaf clock nets."
route_eco $block $route_args
report_placement_check

set reach [expr {round($::clock_route_reach_um * $dbu)}]
lassign [clock_route_low_count $clock_nets $reach] low low_nets
utl::info FLW 974 "$label: $low segments of non-leaf clock nets below met3 beyond their pins, on $low_nets nets."
if {![design_is_routed]} {
    utl::error FLW 982 "$label: the design has unrouted nets."
}
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
