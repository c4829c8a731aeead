source [file join [file dirname [info script]] eco_session.tcl]
source [file join [file dirname [info script]] eco_route_procs.tcl]

# SETUP CLOSURE
# A last setup repair on the synchronizer stage's routed result, read on its own extraction, before
# fill. The fix stage sizes for setup before its hold cells, pads and repeaters are routed, and
# holds its slew repeaters; in run P18 its result missed setup at ss on scan_out[2] (-0.17 ns, a
# skid register of u_bank0 driving a slew repeater chain to the east edge) and on the enable of
# a loop counter's clock gate (-0.04 ns, from the control store's dout0). Cells are sized first,
# with every cell that drives a clock net and every hold, port and antenna cell held. Sizing alone left the gate at -0.047 ns behind two buf_2 timing buffers that drive one pin
# each, so the timing buffers of earlier repairs (place and rebuffer cells) with a single load on a
# path still short are then taken out. repair_timing's own buffer removal
# crashed here (signal 11). Only the nets that these edits touch are routed again. A register
# sized on a mixed clock net moves that net's pin, so the clock repair rounds follow, and then
# fill; the final stage extracts the result.
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_STEM)_$corner.spef
}
report_worst_slack -max
report_worst_slack -min

# PORT REFERENCES
# The global route's SDC names, for each port budget counted from the mean clock arrival, the
# register nearest that mean when the tree was built. Sign-off names it again on the final
# extraction, in a session of one corner (the SDC's at_mean_arrival). In run P18 the two registers
# differed by 0.073 ns at ss, and scan_out[2] passed setup in this stage and missed it at
# sign-off by 0.007 ns. Here the register nearest the slow corner's mean on this session's
# extraction stands for sign-off's, and each output budget gets the lead of its SDC register on
# that one, where the SDC register is the later. Input budgets keep the SDC register: OpenSTA
# cannot replace an input delay that has a reference pin (the SDC's at_mean_arrival helper).
# The global route's SDC is written out without that helper, so the session reads it here.
source /opt/signoff/sdc.tcl
proc close_latency {pin clock corner} {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $clock $corner]} { return "" }
    return [dict get $rising $clock $corner]
}
proc close_nearest_register {clock corner} {
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict exists $means $corner]} {
        utl::error FLW 951 "ECO close: $clock has no mean arrival at corner $corner."
    }
    set mean [dict get $means $corner]
    set best ""
    set best_off 1e9
    foreach pin [lsort [dict keys $pins]] {
        set time [close_latency $pin $name $corner]
        if {$time eq ""} continue
        set off [expr {abs($time - $mean)}]
        if {$off < $best_off} {
            set best_off $off
            set best $pin
        }
    }
    if {$best eq ""} { utl::error FLW 952 "ECO close: no register of $clock is clocked upright." }
    return [list $best $mean]
}
set sdc_file [open $::env(RESULTS_DIR)/5_1_grt.sdc]
set budgets {}
foreach line [split [read $sdc_file] \n] {
    if {[regexp {^set_output_delay (\S+) -clock \[get_clocks \{([^\}]+)\}\] -max -add_delay -reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]$} $line -> value clock reference port]} {
        lappend budgets [list $value $clock $reference $port]
    } elseif {[regexp {^set_output_delay .*-max .*-reference_pin} $line]} {
        utl::error FLW 953 "ECO close: an output budget of the SDC is not read: $line"
    }
}
close $sdc_file
if {![llength $budgets]} { utl::error FLW 954 "ECO close: the SDC has no output budget with a reference register." }
set nearest [dict create]
set moved_budgets 0
foreach budget $budgets {
    lassign $budget value clock reference port
    if {![dict exists $nearest $clock]} {
        lassign [close_nearest_register $clock slow] pin mean
        dict set nearest $clock [close_latency $pin $clock slow]
        utl::info FLW 955 "ECO close: $clock's register nearest the slow mean ([format %.3f [sta::time_sta_ui $mean]] ns) is [get_full_name $pin] at [format %.3f [sta::time_sta_ui [dict get $nearest $clock]]] ns."
    }
    set time [close_latency [get_pins $reference] $clock slow]
    if {$time eq ""} { utl::error FLW 957 "ECO close: the SDC register $reference has no upright $clock arrival." }
    set lead [sta::time_sta_ui [expr {$time - [dict get $nearest $clock]}]]
    if {$lead <= 0} continue
    set_output_delay [expr {$value + $lead}] -clock [get_clocks $clock] -max -add_delay \
        -reference_pin [get_pins $reference] [get_ports $port]
    incr moved_budgets
    set lead_of($clock) $lead
}
foreach clock [array names lead_of] {
    utl::info FLW 958 "ECO close: output budgets on $clock counted [format %.3f $lead_of($clock)] ns earlier, from the register nearest the slow mean."
}
utl::info FLW 959 "ECO close: $moved_budgets of [llength $budgets] output budgets moved."
report_worst_slack -max

set route_args [list -output_drc $::env(REPORTS_DIR)/$::env(ECO_STEM)_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]

proc close_drives_clock {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 1 }
    }
    return 0
}

set held {}
set held_names {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[close_drives_clock $inst] || [regexp {(clock_skew_pad|hold_delay|port_delay|antenna_buffer)_} $name]
        || [regexp {^hold[0-9]+$} [file tail $name]]} {
        lappend held [get_cells $name]
        lappend held_names $name
    }
}

# SIZING
global_route -start_incremental
lassign [eco_snapshot $block] cell_before net_before
set_dont_touch $held
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffering -skip_pin_swap -skip_buffer_removal -skip_gate_cloning -verbose
unset_dont_touch $held

# PORT PATHS
# The signal nets of an output-port path still short after sizing are routed again on met3 and
# met4. In run P18 the five nets from u_bank0's skid_q[4] to scan_out[2] ran 1,942 um on met1
# and 882 um on met2 of 3,460 um, and the path missed by 0.007 ns at ss. A read register cannot
# move toward its loads instead, since it must stay within 100 um of the macro's dout0 (moved,
# skid_q[4] stood 260 um from it), and a buf_8 in front of its loads cost more than it saved
# (scan_out[2] at -0.054 ns in a trial).
set port_margin 0.05 ;# ns, as the sizing's setup margin
set port_net_names {}
foreach path [find_timing_paths -path_delay max -to [all_outputs] -slack_max $port_margin -group_path_count 100 -endpoint_path_count 1] {
    # The first point is the launching register's clock pin.
    set names {}
    foreach point [lrange [get_property $path points] 1 end] {
        set net [get_nets -quiet -of_objects [get_property $point pin]]
        if {[llength $net] != 1} continue
        set db_net [sta::sta_to_db_net $net]
        if {$db_net eq "NULL" || [$db_net getSigType] in {CLOCK POWER GROUND}} continue
        set name [$db_net getName]
        if {$name in $port_net_names} continue
        lappend port_net_names $name
        lappend names $name
    }
    utl::info FLW 960 "ECO close: [get_full_name [get_property $path endpoint]] at [format %.3f [get_property $path slack]] ns, its nets to be routed on met3 and met4: $names."
}

# TIMING BUFFERS
# Only a buffer whose one load lies near it is taken out, because the merged net has no
# extracted parasitics until the final stage, and only on paths that still miss, because a
# shorter path can lose hold.
set short_wire 20 ;# um
proc fix_xy_of {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        return [list [$box xMin] [$box yMin]]
    }
    return [list $x $y]
}
set removed {}
foreach path [find_timing_paths -path_delay max -slack_max 0.0 -group_path_count 100 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output" || [catch {sta::sta_to_db_pin $pin} iterm] || $iterm eq "NULL"} continue
        set inst [$iterm getInst]
        set name [$inst getName]
        if {![regexp {^(place|rebuffer)[0-9]+$} [file tail $name]]} continue
        if {![regexp {__(buf|clkbuf)_} [[$inst getMaster] getName]]} continue
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        set loads [llength [lsearch -all -inline -not [lmap iterm [$net getITerms] {$iterm isOutputSignal}] 1]]
        set span 0
        foreach other [$net getITerms] {
            lassign [fix_xy_of $other] x y
            lassign [fix_xy_of $iterm] x0 y0
            set span [expr {max($span, abs($x - $x0) + abs($y - $y0))}]
        }
        set short [expr {$span <= $short_wire * $dbu}]
        if {$loads == 1 && [llength [$net getBTerms]] == 0 && $short && [lsearch -exact $removed $name] < 0} {
            lappend removed $name
        }
    }
}
# remove_buffers with instances given took out every buffer of the design (18,780) in a trial,
# so each buffer is taken out through the database: its load moves to the input net.
foreach name $removed {
    set buffer [$block findInst $name]
    set in_net [[$buffer findITerm A] getNet]
    set out_net [[$buffer findITerm X] getNet]
    set loads {}
    foreach iterm [$out_net getITerms] {
        if {[$iterm getInst] ne $buffer} { lappend loads $iterm }
    }
    odb::dbInst_destroy $buffer
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $in_net
    }
    odb::dbNet_destroy $out_net
    if {[$block findInst $name] ne "NULL"} {
        utl::error FLW 948 "ECO close: timing buffer $name is still in the design after it was taken out."
    }
}
utl::info FLW 949 "ECO close: [llength $removed] single-load timing buffers taken out on paths that still miss: $removed."
report_worst_slack -max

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
set clock_touched {}
foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    if {$name in $clock_names} { lappend clock_touched $net }
}
global_connect
global_route -end_incremental -allow_congestion
set lifted [lift_clock_guides $block $clock_touched]
set port_nets {}
foreach name $port_net_names {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    lappend port_nets $net
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set port_lifted [lift_clock_guides $block $port_nets]
utl::info FLW 961 "ECO close: $port_lifted guides of [llength $port_nets] port-path nets moved to met3 and met4."
utl::info FLW 946 "ECO close: [llength $held] cells held; $changed cells resized, removed or moved, [llength $touched] nets routed again, $lifted guides of [llength $clock_touched] non-leaf clock nets moved to met3 and met4 for the clock repair rounds that follow."
route_eco $block $route_args
diode_rounds $block 2 $clock_names $route_args "ECO close"
check_antennas -report_file $::env(REPORTS_DIR)/$::env(ECO_STEM)_antennas.rpt
if {![design_is_routed]} {
    utl::error FLW 947 "ECO close: the design has unrouted nets."
}

report_worst_slack -max
report_worst_slack -min
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
