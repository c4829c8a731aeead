# ECO CLOCK ROUND
# One round of the non-leaf clock route (clock_route.tcl) in a session of its own, between the
# ECO's repair and global route (eco.tcl) and the route of every other net (eco_route.tcl).
# CLOCK_ROUND names the round.
source [file join [file dirname [info script]] eco_session.tcl]
source [file join [file dirname [info script]] eco_route_procs.tcl]
source [file join [file dirname [info script]] clock_route.tcl]

set round $::env(CLOCK_ROUND)
set route_args [list -output_drc $::env(REPORTS_DIR)/$::env(ECO_STEM)_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
clock_route_round $block $round $route_args "ECO clock round $round"
report_placement_check
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
