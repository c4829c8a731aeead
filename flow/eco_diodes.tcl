# ECO STAGE, MARKERS AND ANTENNA DIODES
# In a session of its own after the route around the FIXED clock nets (eco_route.tcl): every FIXED
# wire is ROUTED again before the session's first route, so that the router can clear the route's
# markers and the antenna tools read every routed wire. With FIXED clock nets the antenna repair
# built wires from the guides for them and stopped (ANT-0016 on core_clk in run P10); shown to it
# as ROUTED within a session whose router held them as FIXED, it edited wires that the router
# then neither saw nor rewrote. The route's markers, if any, and the antenna diode rounds follow.
# A clock net that the router moves here can again run below met3; the clock repair rounds that
# follow take such nets up (eco_clock_repair.tcl).
source [file join [file dirname [info script]] eco_route_session.tcl]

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

eco_route_finish $block $clock_nets $label
