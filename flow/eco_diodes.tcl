# ECO STAGE, MARKERS AND ANTENNA DIODES
# In a session of its own after the route around the FIXED clock nets (eco_route.tcl): every FIXED
# wire is ROUTED again before the session's first route, so that the router can clear the route's
# markers and the antenna tools read every routed wire. With FIXED clock nets the antenna repair
# built wires from the guides for them and stopped (ANT-0016 on core_clk in run P10); shown to it
# as ROUTED within a session whose router held them as FIXED, it edited wires that the router
# then neither saw nor rewrote. The route's markers, if any, and the antenna diode rounds follow.
# A clock net that the router moves here can again run below met3; the clock repair rounds that
# follow take such nets up (eco_clock_repair.tcl).
source [file join [file dirname [info script]] eco_session.tcl]
source [file join [file dirname [info script]] eco_route_procs.tcl]
source [file join [file dirname [info script]] clock_route.tcl]

set route_args [list -output_drc $::env(REPORTS_DIR)/$::env(ECO_STEM)_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
set clock_nets [clock_guides_nonleaf_nets $block]
set clock_names [lmap net $clock_nets {$net getName}]
set label "ECO diodes"
set routed 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL" && [$wire length] > 0 && [$net getWireType] eq "FIXED"} { incr routed [wire_set_type $net ROUTED] }
}
set previous $::env(REPORTS_DIR)/$::env(ECO_PREVIOUS_STEM)_drc.rpt
set markers [expr {[file exists $previous] && [file size $previous] > 0}]
utl::info FLW 976 "$label: $routed FIXED nets ROUTED[expr {$markers ? {; the route's markers routed again} : {; the route left no marker}}]."
if {$markers} {
    route_eco $block $route_args
}
diode_rounds $block 3 $clock_names $route_args ECO
check_antennas -report_file $::env(REPORTS_DIR)/$::env(ECO_STEM)_antennas.rpt
report_placement_check

set reach [expr {round($::clock_route_reach_um * $dbu)}]
lassign [clock_route_low_count $clock_nets $reach] low low_nets
utl::info FLW 974 "$label: $low segments of non-leaf clock nets below met3 beyond their pins, on $low_nets nets."
if {![design_is_routed]} {
    utl::error FLW 982 "$label: the design has unrouted nets."
}
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
