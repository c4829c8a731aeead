source [file join [file dirname [info script]] eco_session.tcl]
source [file join [file dirname [info script]] eco_route_procs.tcl]

# SETUP CLOSURE
# A last setup repair on the ECO fix stage's routed result, read on its own extraction, before
# fill. The fix stage sizes for setup before its hold cells, pads and repeaters are routed, and
# holds its slew repeaters; in run P18 its result missed setup at ss on scan_out[2] (-0.17 ns, a
# skid register of u_bank0 driving a slew repeater chain to the east edge) and on the enable of
# a loop counter's clock gate (-0.04 ns, from the control store's dout0). Sizing alone left the
# gate at -0.047 ns, behind two buf_2 timing buffers that drive one pin each, so the repair may
# also take out the timing buffers of earlier repairs (place, rebuffer, wire and split cells).
# Every other buffer and delay cell (hold cells, repeaters, pads, antenna and port buffers) and
# every cell on a non-leaf clock net is held. Only the nets that the repair touches are routed
# again; the final stage extracts the result.
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_STEM)_$corner.spef
}
report_worst_slack -max
report_worst_slack -min

set route_args [list -output_drc $::env(REPORTS_DIR)/$::env(ECO_STEM)_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]

set clock_cells [dict create]
foreach net [clock_guides_nonleaf_nets $block] {
    foreach iterm [$net getITerms] { dict set clock_cells [[$iterm getInst] getName] 1 }
}
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[dict exists $clock_cells $name]} {
        lappend held [get_cells $name]
    } elseif {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    } elseif {[regexp {__(buf|clkbuf|dlygate|clkdlybuf4s|dlymetal)} [$master getName]] && ![regexp {^(place|rebuffer|wire|split)[0-9]+$} [file tail $name]]} {
        lappend held [get_cells $name]
    }
}

# SIZING
global_route -start_incremental
lassign [eco_snapshot $block] cell_before net_before
if {[llength $held] > 0} { set_dont_touch $held }
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffering -skip_pin_swap -skip_gate_cloning -verbose
if {[llength $held] > 0} { unset_dont_touch $held }

# REROUTE
set before [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cell_before $name] && [dict get $cell_before $name] eq [cell_signature $inst]} {
        dict set before $name 1
    }
}
legalize_new_cells $block $before
lassign [eco_touched $block $cell_before $net_before] changed touched
set clock_names [lmap net [clock_guides_nonleaf_nets $block] {$net getName}]
set clock_touched 0
foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    if {$name in $clock_names} { incr clock_touched }
}
if {$clock_touched > 0} {
    utl::error FLW 945 "ECO close: the sizing touched $clock_touched non-leaf clock nets, which only the clock rounds may route."
}
global_connect
global_route -end_incremental -allow_congestion
utl::info FLW 946 "ECO close: [llength $held] cells held; $changed cells resized, removed or moved, [llength $touched] nets routed again."
route_eco $block $route_args
diode_rounds $block 2 $clock_names $route_args "ECO close"
check_antennas -report_file $::env(REPORTS_DIR)/$::env(ECO_STEM)_antennas.rpt
if {![design_is_routed]} {
    utl::error FLW 947 "ECO close: the design has unrouted nets."
}

# FILL
filler_placement $::env(FILL_CELLS)
check_placement
report_worst_slack -max
report_worst_slack -min
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
