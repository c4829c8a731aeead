# CLOCK REPAIR ROUND
# One clock repair round (clock_repair.tcl) in a session of its own, on a routed design: after the
# ECO route and after the ECO fix stage. CLOCK_ROUND names the round; the last round checks that
# the design is routed.
source [file join [file dirname [info script]] eco_session.tcl]
source [file join [file dirname [info script]] eco_route_procs.tcl]
source [file join [file dirname [info script]] clock_route.tcl]
source [file join [file dirname [info script]] clock_repair.tcl]

set round $::env(CLOCK_ROUND)
set route_args [list -output_drc $::env(REPORTS_DIR)/$::env(ECO_STEM)_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
clock_repair_round $block $round $route_args "Clock repair round $round ($::env(ECO_STEM))"
report_placement_check
if {$round >= [llength $::clock_route_repair_window_um] && ![design_is_routed]} {
    utl::error FLW 979 "Clock repair round $round ($::env(ECO_STEM)): the design has unrouted nets."
}
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
