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
# crashed here (signal 11). Macro outputs over their capacitance limit get a buffer before and
# after these edits. Only the nets that these edits touch are routed again. A register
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

# CAPACITANCE
# A macro output is held to its Liberty limit less a margin for the nets routed again, and a pin
# over it gets a buffer beside it that drives its whole net. This runs before the sizing and again
# after the buffer removal, since both change the loads that such a pin sees. Other drivers keep
# the earlier stages' repair; the scan-input delay chains among them are held. After insert_buffer
# the macro pin keeps its old net's extracted load in the timer, so a pin that already drives a
# capacitance buffer alone is passed over.
set cap_margin 0.10
set cap_buffer sky130_fd_sc_hd__buf_4
set cap_limits {}
set lib_file [open $::env(ADDITIONAL_LIBS)]
foreach {match value} [regexp -all -inline {max_capacitance\s*:\s*([0-9.eE+-]+)} [read $lib_file]] {
    lappend cap_limits $value
}
close $lib_file
if {![llength $cap_limits]} { utl::error FLW 962 "ECO close: the SRAM's Liberty view has no max_capacitance." }
set macro_cap_limit [tcl::mathfunc::min {*}$cap_limits]
set macro_outputs {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend macro_outputs [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
    }
}
set_max_capacitance [expr {$macro_cap_limit * (1.0 - $cap_margin)}] $macro_outputs
set ::close_count 0
proc close_capacitance {block cell label} {
    sta::with_output_to_variable text { report_check_types -max_capacitance -violators -verbose }
    set nets [dict create]
    foreach {match pin_name limit load} [regexp -all -inline {Pin (\S+) [\^v](?: \(corner \S+\))?\s+max capacitance\s+([\d.]+)\s+capacitance\s+([\d.]+)} $text] {
        set pin [get_pins -quiet $pin_name]
        if {$pin eq ""} continue
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || ![[[$iterm getInst] getMaster] isBlock]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} continue
        set loads {}
        foreach other [$net getITerms] {
            if {$other ne $iterm} { lappend loads [[$other getInst] getName] }
        }
        if {[llength $loads] == 1 && [string match capacitance_buffer_* [file tail [lindex $loads 0]]]} continue
        dict set nets [$net getName] [list $pin_name $load $limit]
    }
    set dbu [$block getDbUnitsPerMicron]
    set added 0
    dict for {name found} $nets {
        lassign $found pin_name load limit
        set driver [sta::sta_to_db_pin [get_pins $pin_name]]
        lassign [$driver getAvgXY] placed x y
        if {!$placed} {
            set box [[$driver getInst] getBBox]
            set x [$box xCenter]
            set y [$box yCenter]
        }
        set buffer "capacitance_buffer_$::close_count"
        incr ::close_count
        if {[catch {insert_buffer -net $name -buffer_cell $cell -buffer_name $buffer -net_name ${buffer}_net \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]} message]} {
            utl::warn FLW 965 "ECO close, $label: $pin_name drives $load pF (limit $limit pF), and its net $name takes no buffer: $message"
            continue
        }
        incr added
        utl::info FLW 963 "ECO close, $label: $pin_name drives $load pF (limit $limit pF); a $cell takes its net $name."
    }
    return $added
}

# SIZING
global_route -start_incremental
lassign [eco_snapshot $block] cell_before net_before
set cap_buffers [close_capacitance $block $cap_buffer "before sizing"]
foreach inst [$block getInsts] {
    if {[string match capacitance_buffer_* [file tail [$inst getName]]]} { lappend held [get_cells [$inst getName]] }
}
set_dont_touch $held
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffering -skip_pin_swap -skip_buffer_removal -skip_gate_cloning -verbose
unset_dont_touch $held

# SHORT PATHS
# The signal nets of an output-port path still short after sizing are routed again on met3 and
# met4. In run P18 the five nets from u_bank0's skid_q[4] to scan_out[2] ran 1,942 um on met1
# and 882 um on met2 of 3,460 um, and the path missed by 0.007 ns at ss. A read register cannot
# move toward its loads instead, since it must stay within 100 um of the macro's dout0 (moved,
# skid_q[4] stood 260 um from it), and a buf_8 in front of its loads cost more than it saved
# (scan_out[2] at -0.054 ns in a trial). A register or clock-gate path still short gets the same
# for its nets whose pins lie more than 40 um apart, where a register or macro launches it and the
# net has at most eight loads (the scan enable's tree stays as it is).
set port_margin 0.05 ;# ns, as the sizing's setup margin
set long_net 40 ;# um
proc close_net_span {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [[$iterm getInst] getBBox]
            set x [$box xCenter]
            set y [$box yCenter]
        }
        lappend xs $x
        lappend ys $y
    }
    if {[llength $xs] < 2} { return 0 }
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}
set port_net_names {}
foreach path [find_timing_paths -path_delay max -slack_max $port_margin -group_path_count 100 -endpoint_path_count 1] {
    set to_port [expr {[get_property [get_property $path endpoint] is_port]}]
    if {!$to_port && [get_property [get_property $path startpoint] is_port]} continue
    # The first point is the launching register's clock pin.
    set names {}
    foreach point [lrange [get_property $path points] 1 end] {
        set net [get_nets -quiet -of_objects [get_property $point pin]]
        if {[llength $net] != 1} continue
        set db_net [sta::sta_to_db_net $net]
        if {$db_net eq "NULL" || [$db_net getSigType] in {CLOCK POWER GROUND}} continue
        set name [$db_net getName]
        if {$name in $port_net_names} continue
        if {!$to_port && ([llength [$db_net getITerms]] > 9 || [close_net_span $db_net] <= $long_net * $dbu)} continue
        lappend port_net_names $name
        lappend names $name
    }
    utl::info FLW 960 "ECO close: [get_full_name [get_property $path endpoint]] at [format %.3f [get_property $path slack]] ns, its nets to be routed on met3 and met4: $names."
}

# TIMING BUFFERS
# Only a buffer whose one load lies near it is taken out, because the merged net has no
# extracted parasitics until the final stage, and only on paths within the sizing's margin,
# because a shorter path can lose hold.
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
foreach path [find_timing_paths -path_delay max -slack_max $port_margin -group_path_count 100 -endpoint_path_count 1] {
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
utl::info FLW 949 "ECO close: [llength $removed] single-load timing buffers taken out on paths within the margin: $removed."
incr cap_buffers [close_capacitance $block $cap_buffer "after the edits"]
utl::info FLW 964 "ECO close: $cap_buffers capacitance buffers, macro outputs held to [format %.4f [expr {$macro_cap_limit * (1.0 - $cap_margin)}]] pF."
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
utl::info FLW 961 "ECO close: $port_lifted guides of [llength $port_nets] nets of short paths moved to met3 and met4."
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
