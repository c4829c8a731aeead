# ECO STAGE, CLOCK ROUND
# One round of the non-leaf clock route (clock_route.tcl) in a session of its own, between the
# ECO's repair and global route (eco.tcl) and the detailed route of every other net
# (eco_route.tcl). CLOCK_ROUND names the round. With CLOCK_REPAIR=1 the round mends the routed
# design after the ECO fix stage instead (eco_fix.tcl), which routes its new clock nets unfixed.
source [file join [file dirname [info script]] eco_session.tcl]

set round $::env(CLOCK_ROUND)
set route_args [list -output_drc $::env(REPORTS_DIR)/$::env(ECO_STEM)_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
set repair [expr {[info exists ::env(CLOCK_REPAIR)] && $::env(CLOCK_REPAIR)}]
if {$repair} {
    # The FIXED clock nets that got diodes in the ECO fix stage were left open there: the diodes
    # they do not reach go, and the nets still over the antenna ratio lose their wires and are
    # routed here with the others.
    set file [open $::env(REPORTS_DIR)/$::env(CLOCK_OPEN_STEM)_open.txt]
    set open_nets [split [string trim [read $file]] \n]
    close $file
    foreach name [eco_release_diodes $block $open_nets "ECO fix clock repair"] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
}
clock_route_round $block $round $route_args "[expr {$repair ? {ECO fix clock repair} : {ECO clock round}}] $round" $repair
report_placement_check
if {$repair && ![design_is_routed]} {
    utl::error FLW 979 "ECO fix clock repair: the design has unrouted nets."
}
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
