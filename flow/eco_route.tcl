# ECO STAGE, DETAILED ROUTE
# Step 1 routes every net that the clock rounds (eco_clock.tcl) left unrouted around the FIXED
# non-leaf clock nets. The router cannot move a FIXED wire, and a clock wire on met1 inside a
# pin's window can stand where a signal pin needs its access: step 1 of the first version of this
# stage ended with 5 such markers. Step 2, in a session of its own, therefore takes the wires of
# the nets in step 1's markers, clock nets included, off and routes them again unfixed, and then
# runs the antenna diode rounds. The clock rounds gave the clock nets over the antenna ratio their
# diodes, but the diode rounds repair with a 10% margin: a FIXED clock net that gets a diode here
# stays open, since the router reads wire types once per session (clock_route.tcl; six nets in
# the first version of step 2). Step 3, in a session of its own, routes those nets again unfixed.
source [file join [file dirname [info script]] eco_session.tcl]

set step $::env(ECO_ROUTE_STEP)
set route_args [list -output_drc $::env(REPORTS_DIR)/$::env(ECO_STEM)_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
set clock_names [lmap net [clock_guides_nonleaf_nets $block] {$net getName}]
set route_again {}
if {$step == 3} {
    set file [open $::env(REPORTS_DIR)/$::env(ECO_PREVIOUS_STEM)_open.txt]
    set route_again [eco_release_diodes $block [split [string trim [read $file]] \n] "ECO route step 3"]
    close $file
    # The antenna repair of step 2 can also take the wire of a FIXED clock net that it gives no
    # diode (clock_pad_140_clock and clock_pad_296_clock in the first version of this step); the
    # router of step 2 left them open.
    foreach name $clock_names {
        set wire [[$block findNet $name] getWire]
        if {($wire eq "NULL" || [$wire length] == 0) && $name ni $route_again} { lappend route_again $name }
    }
}
# The nets to route again: those in the previous step's markers (step 2), or those of step 3.
if {$step == 2} {
    set again [dict create]
    set file [open $::env(REPORTS_DIR)/$::env(ECO_PREVIOUS_STEM)_drc.rpt]
    foreach {match name} [regexp -all -inline {net:(\S+)} [read $file]] { dict set again $name 1 }
    close $file
    set route_again [dict keys $again]
}
if {[llength $route_again] > 0} {
    set clock_again 0
    foreach name $route_again {
        set net [$block findNet $name]
        if {$net eq "NULL"} { utl::error FLW 977 "ECO route step $step: no net $name." }
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        if {$name in $clock_names} { incr clock_again }
    }
    utl::info FLW 976 "ECO route step $step: [llength $route_again] nets routed again, $clock_again of them non-leaf clock nets, unfixed."
}
if {$step == 1 || [llength $route_again] > 0} {
    route_eco $block $route_args
}

if {$step == 2} {
    diode_rounds $block 3 $clock_names $route_args ECO
    set file [open $::env(REPORTS_DIR)/$::env(ECO_STEM)_open.txt w]
    puts $file [join $::fixed_with_diodes \n]
    close $file
}
if {$step == 3} {
    with_clock_nets_routed $block {check_antennas -report_file $::env(REPORTS_DIR)/$::env(ECO_STEM)_antennas.rpt}
}
report_placement_check

set reach [expr {round($::clock_route_reach_um * $dbu)}]
set low 0
foreach name $clock_names {
    incr low [llength [clock_route_low_segments [$block findNet $name] $reach]]
}
utl::info FLW 974 "ECO route step $step: $low segments of non-leaf clock nets below met3 beyond their pins."

if {$step == 2 && [llength $::fixed_with_diodes] > 0} {
    utl::info FLW 978 "ECO route step 2: [llength $::fixed_with_diodes] FIXED clock nets with new diodes left to step 3."
} elseif {![design_is_routed]} {
    utl::error FLW 982 "ECO: the design has unrouted nets."
}
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
