# ECO STAGE, DETAILED ROUTE
# Step 1 routes every net that the clock rounds (eco_clock.tcl) left unrouted around the FIXED
# non-leaf clock nets. The router cannot move a FIXED wire, and a clock wire on met1 inside a
# pin's window can stand where a signal pin needs its access: step 1 of the first version of this
# stage ended with 5 such markers. Step 2, in a session of its own, therefore takes the wires of
# the nets in step 1's markers, clock nets included, off and routes them again unfixed, and then
# runs the antenna diode rounds. The clock rounds gave the clock nets over the antenna ratio their
# diodes: a FIXED net that got a diode here would stay open, since the router reads wire types
# once per session (clock_route.tcl).
source [file join [file dirname [info script]] eco_session.tcl]

set step $::env(ECO_ROUTE_STEP)
set route_args [list -output_drc $::env(REPORTS_DIR)/$::env(ECO_STEM)_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
set clock_names [lmap net [clock_guides_nonleaf_nets $block] {$net getName}]
if {$step == 2} {
    set marked [dict create]
    set file [open $::env(REPORTS_DIR)/$::env(ECO_PREVIOUS_STEM)_drc.rpt]
    foreach {match name} [regexp -all -inline {net:(\S+)} [read $file]] { dict set marked $name 1 }
    close $file
    set clock_marked 0
    foreach name [dict keys $marked] {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        if {$name in $clock_names} { incr clock_marked }
    }
    utl::info FLW 976 "ECO route step 2: [dict size $marked] nets in step 1's router markers routed again, $clock_marked of them non-leaf clock nets, unfixed."
}
route_eco $block $route_args

if {$step == 2} {
    diode_rounds $block 3 $clock_names $route_args ECO
    check_antennas -report_file $::env(REPORTS_DIR)/$::env(ECO_STEM)_antennas.rpt
}
report_placement_check

set reach [expr {round($::clock_route_reach_um * $dbu)}]
set low 0
foreach name $clock_names {
    incr low [llength [clock_route_low_segments [$block findNet $name] $reach]]
}
utl::info FLW 974 "ECO route step $step: $low segments of non-leaf clock nets below met3 beyond their pins."

if {![design_is_routed]} {
    utl::error FLW 982 "ECO: the design has unrouted nets."
}
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
