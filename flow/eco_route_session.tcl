# ECO ROUTE SESSION
# The start of every ECO session that routes (eco_clock.tcl, eco_route.tcl, eco_diodes.tcl,
# eco_clock_repair.tcl), and the check and write that end the full routes.
source [file join [file dirname [info script]] eco_session.tcl]
source [file join [file dirname [info script]] eco_route_procs.tcl]
source [file join [file dirname [info script]] clock_route.tcl]

set route_args [list -output_drc $::env(REPORTS_DIR)/$::env(ECO_STEM)_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]

proc eco_route_finish {block clock_nets label} {
    set reach [expr {round($::clock_route_reach_um * [$block getDbUnitsPerMicron])}]
    lassign [clock_route_low_count $clock_nets $reach] low low_nets
    utl::info FLW 974 "$label: $low segments of non-leaf clock nets below met3 beyond their pins, on $low_nets nets."
    if {![design_is_routed]} {
        utl::error FLW 982 "$label: the design has unrouted nets."
    }
    orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
}
