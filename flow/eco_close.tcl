source [file join [file dirname [info script]] eco_session.tcl]
source [file join [file dirname [info script]] eco_route_procs.tcl]

# SETUP CLOSURE
# The last repair on the ECO fix stage's routed result, before fill. It runs in rounds, each in a
# session of its own on a fresh extraction of the round before (ECO_ROUND 1 to 5), since the
# timer counts the nets that an edit touches without their extracted wire: the decisions of a
# round are judged again only on the next round's extraction. A round makes, where its
# extraction shows the need:
# - macro clk0 buffers made stronger where the read registers keep their lead (MACRO CLOCK LEAD);
# - a buffer beside each macro output over its capacitance limit (CAPACITANCE);
# - four-input OR and NOR gates on half-cycle read paths built from two-input gates (WIDE GATES);
# - sizing for setup, with every cell that drives a clock net and every hold, port and antenna
#   cell held (SIZING);
# - met3 and met4 for the long nets of paths still short (SHORT PATHS), and single-load timing
#   buffers taken out on them (TIMING BUFFERS).
# Only the nets that these edits touch are routed again, and a round that changes nothing writes
# its input as it is. The check round (ECO_ROUND check) runs after the clock repair rounds, on
# their routed result extracted: it edits nothing, and reports setup at ss and hold, the macro
# outputs' capacitance and the clk0 arrivals, with a warning for each miss.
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

# MACRO CLOCK LEAD
# A macro launches its read data at the falling edge of clk0, so each half-cycle read path gains
# what its macro's clk0 is made earlier, and the latest clk0 pins set the insertion delay. The
# clk0 pin must still come after its read-data and skid registers, whose data the macro drives
# unknown just after its rising clk0 (the project's clock check asks 0.05 ns at each corner).
# Each macro's clk0 buffer is tried stronger, the strongest size first, and the first size is
# kept that leaves those registers a lead of 0.1 ns at ss (late arrivals) and 0.055 ns at ff
# (early arrivals, which give about 0.9 of the lead that the check reads), keeps the clk0 slew
# within 0.6 ns at ss, and keeps the setup slack of the macro's inputs at 0.05 ns or at its
# value before, if that was less. The buffer's two nets are given the wire capacitance of their
# pins' distance at 0.25 fF/um, since a resized cell's nets lose their extracted wire in the timer.
set lead_want {0.1 0.055} ;# ns: at ss from late arrivals, at ff from early ones
set lead_sizes {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8}
set lead_slew 0.6 ;# ns at ss
set lead_room 0.05 ;# ns
set lead_wire_cap 0.00025 ;# pF/um

proc close_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        return [list [$box xCenter] [$box yCenter]]
    }
    return [list $x $y]
}

proc close_distance {block a b} {
    lassign [close_xy $a] ax ay
    lassign [close_xy $b] bx by
    return [expr {(abs($ax - $bx) + abs($ay - $by)) / double([$block getDbUnitsPerMicron])}]
}

proc close_arrival {pin which} {
    set value [get_property $pin $which]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        utl::error FLW 1101 "ECO close: [get_full_name $pin] has no $which."
    }
    return $value
}

# The least slack_max of the given pins; 1e9 where none is timed.
proc close_least_setup {pins} {
    set worst 1e9
    foreach pin $pins {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && abs($slack) < 1e6 && $slack < $worst} { set worst $slack }
    }
    return $worst
}

# Each macro with its clk0 pin, read-data and skid registers and timed inputs.
proc close_macros {block} {
    set sinks [get_pins -of_objects [all_registers -clock core_clk] -filter "is_clock"]
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || [$inst findITerm clk0] eq "NULL"} continue
        set name [$inst getName]
        set prefix [file dirname $name]
        set reads {}
        foreach pin $sinks {
            if {[regexp {^(.*)/(read_data|skid)} [get_full_name $pin] -> owner] && $owner eq $prefix} { lappend reads $pin }
        }
        if {[llength $reads] == 0} { utl::error FLW 1102 "ECO close: no read-data or skid register found for $name." }
        set inputs [lsearch -all -inline -not [get_pins -of_objects [get_cells $name] -filter "direction==input"] [get_pins $name/clk*]]
        lappend macros [list $inst [get_pins $name/clk0] $reads $inputs]
    }
    return $macros
}

proc close_lead_state {clk0 reads inputs} {
    set late [close_arrival $clk0 arrival_max_rise]
    set early [close_arrival $clk0 arrival_min_rise]
    set lead_slow 1e9
    set lead_fast 1e9
    foreach pin $reads {
        set lead_slow [expr {min($lead_slow, $late - [close_arrival $pin arrival_max_rise])}]
        set lead_fast [expr {min($lead_fast, $early - [close_arrival $pin arrival_min_rise])}]
    }
    return [dict create late $late slew [get_property $clk0 slew_max] lead_slow $lead_slow lead_fast $lead_fast \
        setup [close_least_setup $inputs]]
}

proc close_lead_text {state} {
    return [format "clk0 %.3f ns (slew %.3f ns), lead %.3f ns at ss and %.3f ns at ff (early), input setup %.3f ns" \
        [dict get $state late] [dict get $state slew] [dict get $state lead_slow] [dict get $state lead_fast] [dict get $state setup]]
}

proc close_lead_fits {state before floor_setup} {
    global lead_want lead_slew
    lassign $lead_want want_slow want_fast
    return [expr {[dict get $state late] < [dict get $before late] && [dict get $state slew] <= $lead_slew
        && [dict get $state lead_slow] >= $want_slow && [dict get $state lead_fast] >= $want_fast
        && [dict get $state setup] >= $floor_setup}]
}

proc close_clock_leads {block} {
    global lead_sizes lead_room lead_wire_cap
    set made 0
    foreach macro [close_macros $block] {
        lassign $macro inst clk0 reads inputs
        set name [$inst getName]
        set driver [[[$inst findITerm clk0] getNet] getFirstOutput]
        if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"
            || ![string match sky130_fd_sc_hd__clkbuf_* [[[$driver getInst] getMaster] getName]]} {
            utl::info FLW 1103 "ECO close: $name's clk0 has no clock buffer of its own to size."
            continue
        }
        set last [$driver getInst]
        set original [[$last getMaster] getName]
        set before [close_lead_state $clk0 $reads $inputs]
        set floor_setup [expr {min($lead_room, [dict get $before setup])}]
        set source [[[$last findITerm A] getNet] getFirstOutput]
        set_load [expr {[close_distance $block [$last findITerm X] [$inst findITerm clk0]] * $lead_wire_cap}] \
            [get_nets [[[$last findITerm X] getNet] getName]]
        set_load [expr {($source eq "NULL" ? 0.0 : [close_distance $block $source [$last findITerm A]]) * $lead_wire_cap}] \
            [get_nets [[[$last findITerm A] getNet] getName]]
        set kept ""
        foreach size $lead_sizes {
            if {$size eq $original} break
            replace_cell [$last getName] $size
            set state [close_lead_state $clk0 $reads $inputs]
            utl::info FLW 1104 "ECO close: $name, [$last getName] as [string map {sky130_fd_sc_hd__ {}} $size]: [close_lead_text $state]."
            if {[close_lead_fits $state $before $floor_setup]} { set kept [list $size $state]; break }
        }
        if {$kept eq ""} {
            replace_cell [$last getName] $original
            utl::info FLW 1105 "ECO close: $name keeps [$last getName] as [string map {sky130_fd_sc_hd__ {}} $original]: [close_lead_text $before]."
            continue
        }
        incr made
        utl::info FLW 1106 "ECO close: $name, [$last getName] made a [string map {sky130_fd_sc_hd__ {}} [lindex $kept 0]]; before: [close_lead_text $before]; after: [close_lead_text [lindex $kept 1]]."
    }
    return $made
}

# WIDE GATES ON HALF-CYCLE PATHS
# A four-input OR or NOR stacks four p-channel transistors and is slow at ss (1.175 ns for the
# or4_4 of u_seq's loop decode behind the control store, at a load of 17 fF). On every path from
# a macro's read data to a register or clock-gate enable with less than 0.3 ns of setup slack,
# each or4 and nor4 is built again from two-input gates where it stood: two nor2 of its input
# pairs (A, B and C, D), and a nand2 of their outputs for an or4, an and2 for a nor4. The output
# gate takes the old gate's drive, the nor2 gates half of it (at least 1), and the sizing that
# follows may change them. The nets that they touch are counted with the wire capacitance of
# their pins' span at 0.25 fF/um until the next round's extraction.
# The Manhattan span of a net's pins, in database units.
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

set split_margin 0.3 ;# ns
proc close_split_gates {block} {
    set macros [lmap macro [close_macros $block] {get_cells [[lindex $macro 0] getName]}]
    set gates [dict create]
    foreach path [find_timing_paths -from $macros -path_delay max -slack_max $::split_margin -group_path_count 1000 -endpoint_path_count 1] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output" || [catch {sta::sta_to_db_pin $pin} iterm] || $iterm eq "NULL"} continue
            set inst [$iterm getInst]
            if {[regexp {^sky130_fd_sc_hd__(n?or4)_(\d+)$} [[$inst getMaster] getName] -> kind drive]} {
                dict set gates [$inst getName] [list $kind $drive [get_full_name [get_property $path endpoint]] [get_property $path slack]]
            }
        }
    }
    set lib sky130_fd_sc_hd__
    set db [ord::get_db]
    set count 0
    set split_nets {}
    dict for {name found} $gates {
        lassign $found kind drive endpoint slack
        set inst [$block findInst $name]
        set first_drive [expr {max(1, $drive / 2)}]
        set out_master [expr {$kind eq "or4" ? "nand2_$drive" : "and2_$drive"}]
        set out_pin [expr {$kind eq "or4" ? "X" : "Y"}]
        set nets {}
        foreach pin {A B C D} { lappend nets [[$inst findITerm $pin] getNet] }
        set out_net [[$inst findITerm $out_pin] getNet]
        lassign [$inst getLocation] x y
        set orient [$inst getOrient]
        set prefix [file dirname $name]
        set prefix [expr {$prefix eq "." ? "" : "$prefix/"}]
        set stem "${prefix}split_[file tail $name]"
        odb::dbInst_destroy $inst
        set halves {}
        foreach part {a b} pair {{0 1} {2 3}} {
            set half [odb::dbInst_create $block [$db findMaster ${lib}nor2_$first_drive] "${stem}_$part"]
            set half_net [odb::dbNet_create $block "${stem}_${part}_net"]
            [$half findITerm A] connect [lindex $nets [lindex $pair 0]]
            [$half findITerm B] connect [lindex $nets [lindex $pair 1]]
            [$half findITerm Y] connect $half_net
            $half setLocation $x $y
            $half setOrient $orient
            $half setPlacementStatus PLACED
            lappend halves $half_net
        }
        set out [odb::dbInst_create $block [$db findMaster $lib$out_master] "${stem}_y"]
        [$out findITerm A] connect [lindex $halves 0]
        [$out findITerm B] connect [lindex $halves 1]
        [$out findITerm [expr {$kind eq "or4" ? "Y" : "X"}]] connect $out_net
        $out setLocation $x $y
        $out setOrient $orient
        $out setPlacementStatus PLACED
        lappend split_nets {*}$nets $out_net {*}$halves
        incr count
        utl::info FLW 1107 [format "ECO close: %s (%s_%s) on the path to %s (%.3f ns) built as two nor2_%d and a %s." \
            $name $kind $drive $endpoint $slack $first_drive $out_master]
    }
    # The nets that the new gates touch are given the wire capacitance of their pins' span.
    foreach net [lsort -unique $split_nets] {
        set_load [expr {[close_net_span $net] / double([$block getDbUnitsPerMicron]) * $::lead_wire_cap}] [get_nets [$net getName]]
    }
    return $count
}

# CHECK ROUND
if {$::env(ECO_ROUND) eq "check"} {
    set_max_capacitance $macro_cap_limit $macro_outputs
    set misses 0
    set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
    report_worst_slack -max
    report_tns
    if {$worst < 0} {
        incr misses
        report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
        report_checks -path_delay max -fields {cap slew}
        utl::warn FLW 1108 [format "ECO close, check: setup at ss misses by %.3f ns on this extraction." $worst]
    }
    set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    report_worst_slack -min
    if {$worst_hold < 0} {
        incr misses
        report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end
        utl::warn FLW 1116 [format "ECO close, check: hold misses by %.3f ns on this extraction." $worst_hold]
    }
    sta::with_output_to_variable text { report_check_types -max_capacitance -violators -verbose }
    foreach {match pin_name limit load} [regexp -all -inline {Pin (\S+) [\^v](?: \(corner \S+\))?\s+max capacitance\s+([\d.]+)\s+capacitance\s+([\d.]+)} $text] {
        if {[lsearch -exact [lmap pin $macro_outputs {get_full_name $pin}] $pin_name] < 0} continue
        incr misses
        utl::warn FLW 1109 "ECO close, check: $pin_name drives $load pF (limit $limit pF)."
    }
    foreach macro [close_macros $block] {
        lassign $macro inst clk0 reads inputs
        utl::info FLW 1110 "ECO close, check: [$inst getName]: [close_lead_text [close_lead_state $clk0 $reads $inputs]]."
    }
    utl::info FLW 1111 "ECO close, check: $misses misses."
    exit 0
}
if {![string is integer -strict $::env(ECO_ROUND)] || $::env(ECO_ROUND) < 1} {
    utl::error FLW 1112 "ECO close: ECO_ROUND is $::env(ECO_ROUND), neither a round number nor check."
}

# SIZING
global_route -start_incremental
lassign [eco_snapshot $block] cell_before net_before
set cap_buffers [close_capacitance $block $cap_buffer "before sizing"]
set lead_clocks [close_clock_leads $block]
utl::info FLW 1113 "ECO close: $lead_clocks macro clk0 buffers made stronger."
set split_gates [close_split_gates $block]
utl::info FLW 1114 "ECO close: $split_gates wide gates built from two-input gates."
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
if {$changed == 0 && [llength $touched] == 0} {
    utl::info FLW 1115 "ECO close, round $::env(ECO_ROUND): nothing to change on this extraction; the database passes through."
    orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
    exit 0
}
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
