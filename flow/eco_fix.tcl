source [file join [file dirname [info script]] eco_session.tcl]
source [file join [file dirname [info script]] eco_route_procs.tcl]

# POST-ROUTE FIXES
# The ECO stage repairs slew, capacitance and setup on the global route's parasitics and then
# routes in detail; the antenna diodes and the detailed router's own layer choice come after.
# In run P6 that left, at sign-off: 179 slew pins over the limit on ten nets that the router
# laid on met1 and met2 (scan_out[4]: 1,170 um of met1 and 802 um of met2, 0.94 ns), the shift
# hold of dm_ready at u_stream_out/free_entries[2] (-0.21 ns, with 0.90 ns of functional setup
# slack on that pin), two antenna nets whose diodes joined above the violating layer, and
# 0.733 ns of clock skew. This stage reads the routed wires' parasitics (eco_extract.tcl, run
# on the same database in a session of its own) and mends each item in place: padding in front
# of the earliest leaf buffers, repeaters on the nets near or over the slew limit, delay cells
# in front of hold misses, sizing for setup, and a buffer with a larger input gate in front of
# each pin that is still over the antenna ratio. Only the nets that these edits touch are routed
# again. The timing reports at the end read the extraction from before the edits, so the nets
# routed again carry stale or no parasitics there; the final stage extracts the result.
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_STEM)_$corner.spef
}
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance

set route_args [list -output_drc $::env(REPORTS_DIR)/$::env(ECO_STEM)_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
set ::fix_count 0

proc fix_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

# The timing pin of an instance terminal.
proc fix_pin {iterm} {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        utl::error FLW 956 "ECO fix: pin $name found [llength $pin] times."
    }
    return $pin
}

# A buffer in front of the given loads (timing pins), or of the whole net when none are given.
# insert_buffer appends a number to the name that it is given, and puts the cell in the
# hierarchy of the loads, so the new cell is found as the driver of a load afterwards: of the
# first load pin given, or else of the net's first load.
proc fix_insert {net_name cell xy prefix {load_pins {}}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set name "${prefix}_$::fix_count"
    incr ::fix_count
    if {[llength $load_pins] > 0} {
        set probe [sta::sta_to_db_pin [lindex $load_pins 0]]
    } else {
        set net [sta::sta_to_db_net [get_nets $net_name]]
        set loads [$net getBTerms]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { lappend loads $iterm }
        }
        set probe [lindex $loads 0]
    }
    set args [list -net $net_name -buffer_cell $cell -buffer_name $name -net_name ${name}_net \
        -location [list [expr {double([lindex $xy 0]) / $dbu}] [expr {double([lindex $xy 1]) / $dbu}]]]
    if {[llength $load_pins] > 0} { lappend args -load_pins $load_pins }
    insert_buffer {*}$args
    set driver [[$probe getNet] getFirstOutput]
    set inst [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $cell || [string first $name [$inst getName]] < 0} {
        utl::error FLW 954 "ECO fix: no new $cell named $name drives the loads after inserting it on $net_name."
    }
    return $inst
}

# Rerouting of the touched nets: the global route is started incrementally before the edits,
# new and resized cells are legalized around locked routed cells, the touched nets lose their
# wires, the global route ends, the guides of touched non-leaf clock nets move to met3 and met4,
# and the detailed router routes what has no wires.
proc fix_reroute {block edits route_args label} {
    global_route -start_incremental
    lassign [eco_snapshot $block] cell_before net_before
    set edited [uplevel #0 $edits]
    # New cells and the ones that the edits resized are legalized; every other cell stays. Run
    # P7's third version locked the resized cells as well, and three that the setup repair had
    # grown overlapped their neighbours (DPL-0033 in the fill step).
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
    # Without a report file: with one, the incremental route wrote its overflow (one routing cell
    # on u_bank6's net29406 in run P7) to a file with an unreadable name in the working folder.
    global_route -end_incremental -allow_congestion
    set lifted [lift_clock_guides $block $clock_touched]
    utl::info FLW 955 "ECO fix, $label: $edited; $changed cells new, resized or moved, [llength $touched] nets routed again, $lifted guides of [llength $clock_touched] non-leaf clock nets moved to met3 and met4."
    route_eco $block $route_args
}

# CLOCK SKEW
# A leaf buffer whose earliest sink is more than the target ahead of the latest clock pin
# (registers and macro clk0 pins, slow corner) gets one or two clkbuf_16 pads right after it,
# each taking over the leaf's net: the leaf then drives only the pad. Run P12's 25 pads moved
# their sinks by 0.181 to 0.253 ns at the slow corner (mean 0.212 ns) and by 0.068 to 0.096 ns at
# the fast one, on the final layout against the stage's input, while the sinks of the leaves left
# alone moved by 0.010 ns at most; the pads are counted by that mean, and each condition below
# is judged with the least or the most of that range, whichever is the worse for it.
# A leaf is padded only where:
# - its latest sink, a macro's clk0 behind it included, stays within the latest clock pin;
# - the read-data and skid registers on it keep 0.2 ns of lead on their macro's clk0 at the slow
#   corner. In run P12 the least lead at ss, 0.201 ns (u_bank2), was 0.073 ns at ff, where the
#   project's check asks 0.05 ns; the leads at ff came to 0.34 to 0.37 of those at ss, and a
#   pad's delay at ff to 0.38 of its delay at ss;
# - the outputs that its sinks launch (register outputs, a macro's dout pins) keep -0.1 ns of
#   setup slack after the counted pad delay, for the sizing repair that follows to win back: in
#   run P12 the pad on u_cstore's clk0 leaf took its dout paths from +0.125 ns to about -0.09 ns,
#   and the worst of them came to +0.057 ns at sign-off.
# A leaf that also feeds its macro's clk0 branch, and that could not be padded whole for the
# latest pin, gets its pad in front of its own registers only, the clk0 branch left on the leaf,
# and then its read registers' lead on that clk0 is judged as well.
# The decisions are taken in two passes, earliest leaf first, and a pad on a leaf that feeds a
# clk0 branch moves that clk0 (by the least pad delay) for the leaves judged after it: in run P12,
# which judged every leaf against the clk0 arrivals of the stage's input, u_bank3's control
# registers (4.131 ns) were kept for a lead on a clk0 that a pad of the same round then delayed
# by 0.24 ns, and the skew stayed at 0.742 ns. Before that, in run P7's first version of this
# step, which left the read registers' leaves alone, the skew stayed at 0.808 ns (4.053 to
# 4.861 ns); an earlier trial put the pads in front of the leaves, which rerouted the level nets,
# and padded the leaf of u_bank5's clk0, which became the latest pin (5.035 ns).
set skew_target 0.62 ;# ns
set pad_delay {0.18 0.21 0.26} ;# ns at the slow corner: least, counted, most
set read_lead 0.2 ;# ns at the slow corner
set launch_room -0.1 ;# ns

# The least setup slack of the outputs that the cell of a clock sink launches.
proc fix_launch_slack {pin_name} {
    set worst 1e9
    foreach out [get_pins -quiet -of_objects [get_cells [file dirname $pin_name]] -filter "direction==output"] {
        set slack [get_property $out slack_max]
        if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
    }
    return $worst
}

# Each core_clk sink with its leaf buffer: up through delay cells and pads. Returns a dict of
# leaf -> {early late launch reads direct}, where reads is prefix -> latest read-register arrival
# and direct lists the register pins that the leaf drives itself, with their arrivals; and the
# clk0 arrival and leaf of each macro prefix.
proc fix_skew_leaves {} {
    set latest -1e9
    set leaves [dict create]
    set clk0 [dict create]
    set clk0_leaf [dict create]
    foreach pin [get_pins -of_objects [all_registers -clock core_clk] -filter "is_clock"] {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
        set name [get_full_name $pin]
        if {[string match */clk1 $name]} continue
        set latest [expr {max($latest, $arrival)}]
        set leaf ""
        set at $pin
        for {set step 0} {$step < 4} {incr step} {
            set driver [get_pins -quiet -of_objects [get_nets -of_objects $at] -filter "direction==output"]
            if {[llength $driver] != 1} break
            set cell [file dirname [get_full_name $driver]]
            if {[string match clock_leaf_* $cell]} { set leaf $cell; break }
            set at [get_pins -quiet $cell/A]
            if {[llength $at] != 1} break
        }
        if {$leaf eq ""} continue
        if {![dict exists $leaves $leaf]} {
            dict set leaves $leaf [dict create early 1e9 late -1e9 launch 1e9 reads {} direct {}]
        }
        set entry [dict get $leaves $leaf]
        dict set entry early [expr {min([dict get $entry early], $arrival)}]
        dict set entry late [expr {max([dict get $entry late], $arrival)}]
        dict set entry launch [expr {min([dict get $entry launch], [fix_launch_slack $name])}]
        # The read registers and clk0 of a macro share its prefix, as in check_clock_tree.tcl.
        if {[string match */clk0 $name]} {
            set prefix [file dirname [file dirname $name]]
            dict set clk0 $prefix $arrival
            dict set clk0_leaf $prefix $leaf
        } else {
            if {[regexp {^(.*)/(read_data|skid)} $name -> prefix]} {
                set reads [dict get $entry reads]
                if {![dict exists $reads $prefix] || [dict get $reads $prefix] < $arrival} {
                    dict set reads $prefix $arrival
                }
                dict set entry reads $reads
            }
            if {$step == 0} { dict lappend entry direct [list $name $arrival] }
        }
        dict set leaves $leaf $entry
    }
    return [list $latest $leaves $clk0 $clk0_leaf]
}

# Whether count pads fit a leaf: whole, or in front of its own registers (direct).
proc fix_skew_fits {leaf entry count whole latest clk0 clk0_leaf pad_delay read_lead launch_room} {
    lassign $pad_delay least counted most
    set delay [expr {$count * $most}]
    if {$whole} {
        set late [dict get $entry late]
        set reads [dict get $entry reads]
        set launch [dict get $entry launch]
    } else {
        set late -1e9
        set reads [dict create]
        set launch 1e9
        foreach item [dict get $entry direct] {
            lassign $item name arrival
            set late [expr {max($late, $arrival)}]
            set launch [expr {min($launch, [fix_launch_slack $name])}]
            if {[regexp {^(.*)/(read_data|skid)} $name -> prefix]} {
                if {![dict exists $reads $prefix] || [dict get $reads $prefix] < $arrival} {
                    dict set reads $prefix $arrival
                }
            }
        }
    }
    if {$late + $delay > $latest || $launch < $count * $counted + $launch_room} { return 0 }
    dict for {prefix arrival} $reads {
        if {![dict exists $clk0 $prefix]} { return 0 }
        if {$whole && [dict get $clk0_leaf $prefix] eq $leaf} continue
        if {[dict get $clk0 $prefix] - ($arrival + $delay) < $read_lead} { return 0 }
    }
    return 1
}

proc fix_clock_skew {block skew_target pad_delay read_lead launch_room} {
    lassign $pad_delay least counted most
    lassign [fix_skew_leaves] latest leaves clk0 clk0_leaf
    set threshold [expr {$latest - $skew_target}]
    set order [lsort -real -index 1 [lmap leaf [dict keys $leaves] {list $leaf [dict get $leaves $leaf early]}]]
    set decided [dict create]
    foreach pass {1 2} {
        foreach item $order {
            lassign $item leaf earliest
            if {$earliest >= $threshold || [dict exists $decided $leaf]} continue
            set entry [dict get $leaves $leaf]
            set wanted [expr {min(2, int(ceil(($threshold - $earliest) / $counted)))}]
            foreach whole {1 0} {
                if {!$whole && [llength [dict get $entry direct]] == 0} continue
                for {set count $wanted} {$count > 0} {incr count -1} {
                    if {[fix_skew_fits $leaf $entry $count $whole $latest $clk0 $clk0_leaf $pad_delay $read_lead $launch_room]} break
                }
                if {$count > 0} {
                    dict set decided $leaf [list $count $whole]
                    if {$whole} {
                        dict for {prefix owner} $clk0_leaf {
                            if {$owner eq $leaf} { dict set clk0 $prefix [expr {[dict get $clk0 $prefix] + $count * $least}] }
                        }
                    }
                    break
                }
            }
        }
    }
    # The earliest sink to be expected, each pad counted at its least delay.
    set expected 1e9
    foreach item $order {
        lassign $item leaf earliest
        if {[dict exists $decided $leaf]} { set earliest [expr {$earliest + [lindex [dict get $decided $leaf] 0] * $least}] }
        set expected [expr {min($expected, $earliest)}]
    }
    set pads 0
    set split 0
    set kept 0
    foreach item $order {
        lassign $item leaf earliest
        if {$earliest >= $threshold} continue
        if {![dict exists $decided $leaf]} {
            utl::info FLW 958 [format "ECO fix: %s kept, earliest sink %.3f ns." $leaf $earliest]
            incr kept
            continue
        }
        lassign [dict get $decided $leaf] count whole
        set output [[$block findInst $leaf] findITerm X]
        set loads {}
        if {!$whole} {
            set loads [get_pins [lmap item [dict get [dict get $leaves $leaf] direct] {lindex $item 0}]]
            incr split
        }
        for {set k 0} {$k < $count} {incr k} {
            set pad [fix_insert [[$output getNet] getName] sky130_fd_sc_hd__clkbuf_16 [fix_xy $output] clock_skew_pad $loads]
            [[$pad findITerm A] getNet] setSigType CLOCK
            # A second pad goes between the leaf and the first.
            if {!$whole} { set loads [get_pins [$pad getName]/A] }
            incr pads
        }
    }
    return [format "latest clock pin %.3f ns, %d leaf buffers before %.3f ns padded with %d clkbuf_16 (%d of them in front of their registers only), %d left for their late sinks, read registers or launch slack, earliest sink expected at %.3f ns or later" $latest [dict size $decided] $threshold $pads $split $kept $expected]
}

# SLEW
# A net over the slew limit at the slow corner, with a 10% margin, gets a repeater halfway
# between its driver and the centroid of its far loads (those beyond half the longest reach),
# which then drives them. A net with one load gets the repeater halfway along.
set slew_limit 0.75 ;# ns, the SDC's design limit
set slew_margin 0.10
proc fix_slew {block limit margin} {
    # Nets within the margin of the limit count too: the limit is lowered for the report.
    set_max_transition [expr {$limit * (1.0 - $margin)}] [current_design]
    sta::with_output_to_variable text { report_check_types -max_slew -violators -verbose }
    set_max_transition $limit [current_design]
    set nets [dict create]
    foreach {match pin_name max_slew slew} [regexp -all -inline {Pin (\S+) [\^v](?: \(corner \S+\))?\s+max slew\s+([\d.]+)\s+slew\s+([\d.]+)} $text] {
        set pin [get_pins -quiet $pin_name]
        set net [expr {$pin eq "" ? [get_nets -quiet $pin_name] : [get_nets -quiet -of_objects $pin]}]
        if {$net ne ""} { dict set nets [get_full_name $net] 1 }
    }
    set repeaters 0
    foreach name [dict keys $nets] {
        set net [sta::sta_to_db_net [get_nets $name]]
        if {[$net getSigType] eq "CLOCK"} continue
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { lappend loads $iterm }
        }
        set ports [$net getBTerms]
        if {$driver eq ""} continue
        lassign [fix_xy $driver] dx dy
        set reach 0
        set far {}
        set points {}
        foreach iterm $loads {
            lassign [fix_xy $iterm] x y
            lappend points [list $iterm [expr {abs($x - $dx) + abs($y - $dy)}] $x $y]
        }
        foreach bterm $ports {
            set box [$bterm getBBox]
            lappend points [list $bterm [expr {abs([$box xCenter] - $dx) + abs([$box yCenter] - $dy)}] [$box xCenter] [$box yCenter]]
        }
        foreach point $points { set reach [expr {max($reach, [lindex $point 1])}] }
        set sx 0.0
        set sy 0.0
        set far_pins {}
        set far_port 0
        foreach point $points {
            lassign $point term distance x y
            if {$distance < $reach / 2.0} continue
            lappend far $term
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
            if {[string match *dbBTerm* $term]} { set far_port 1 } else {
                lappend far_pins [fix_pin $term]
            }
        }
        set cx [expr {$sx / [llength $far]}]
        set cy [expr {$sy / [llength $far]}]
        set at [list [expr {round(($dx + $cx) / 2)}] [expr {round(($dy + $cy) / 2)}]]
        set cell [expr {[llength $far] > 8 ? "sky130_fd_sc_hd__buf_12" : "sky130_fd_sc_hd__buf_8"}]
        # All loads far, or a port among them: the repeater takes the whole net.
        if {$far_port || [llength $far] == [llength $points]} {
            fix_insert [$net getName] $cell $at slew_repeater
        } else {
            fix_insert [$net getName] $cell $at slew_repeater $far_pins
        }
        incr repeaters
    }
    return "[dict size $nets] nets over the slew limit, $repeaters repeaters"
}

# SETUP
# Setup is repaired by sizing only, with the new pads, repeaters and hold cells held, because a
# net that a repair creates carries no parasitics here (run P4's ECO sized a clkbuf_1 for a
# 1.06 mm net this way). The margin covers the rerouted nets, whose parasitics are not known
# until the final extraction: in a trial the pads' later launch left a scan output 0.06 ns short.
proc fix_setup {block} {
    set held {}
    foreach inst [$block getInsts] {
        if {[regexp {(clock_skew_pad|slew_repeater|hold_delay)_} [$inst getName]]} {
            lappend held [get_cells [$inst getName]]
        }
    }
    if {[llength $held] > 0} { set_dont_touch $held }
    repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_buffering -skip_pin_swap -skip_buffer_removal -skip_gate_cloning -verbose
    if {[llength $held] > 0} { unset_dont_touch $held }
    return "[llength $held] pads, repeaters and hold cells held during the setup repair"
}

# A hold miss, such as the shift hold of dm_ready, gets delay cells in front of one pin of its
# worst path: the endpoint where its setup room allows, or else the pin nearest to it whose worst
# setup path through it leaves room (run P7 put them at the endpoint only, and u_stream_out's
# free_entries[4] stayed 0.092 ns short at ff with 0.12 ns of setup room there, while the same
# path's u_stream_out/_3221_/A2 had 0.93 ns). A delay in front of a pin lengthens only the paths
# through it, so the room through that pin is all it may take. The fast corner binds: the path
# from the pin shrinks more there than the clock tree, and a delay cell costs the slow corner's
# setup 3.2 to 3.7 times what it gives the fast corner's hold. Among one cell or two in series,
# the least slow-corner delay that covers the miss at both corners with the margin is taken,
# within the setup room less 0.1 ns; where none covers it at any pin, the most fast-corner delay
# within the endpoint's room. The delays are the Liberty tables of sky130_fd_sc_hd at a 5 fF
# load: at ss_100C_1v60 the slower of rise and fall for a 0.2 ns input slew with the late derate
# of 1.05, at ff_n40C_1v95 the faster for 0.08 ns with the early derate of 0.95 (a first version
# read the rise delay alone, and its cells came out up to 0.11 ns slower at ss than it counted).
# The clkdlybuf4s cells rise and fall alike.
set hold_cells {
    sky130_fd_sc_hd__buf_1 0.254 0.068
    sky130_fd_sc_hd__clkdlybuf4s15_1 0.438 0.127
    sky130_fd_sc_hd__clkdlybuf4s25_1 0.572 0.172
    sky130_fd_sc_hd__clkdlybuf4s50_1 0.920 0.290
}
# The cell next to a macro pin drives the wire up the macro's side edge, up to 190 um from the
# nearest row (run P7: three SRAM address pins at 0.89 to 0.94 ns behind buf_1 hold cells), so it
# is a _2, counted at 45 fF at ss and 25 fF at ff (slew 0.36 to 0.39 ns at ss).
set hold_drivers {
    sky130_fd_sc_hd__buf_2 0.485 0.120
    sky130_fd_sc_hd__clkdlybuf4s15_2 0.688 0.181
    sky130_fd_sc_hd__clkdlybuf4s25_2 0.831 0.220
    sky130_fd_sc_hd__clkdlybuf4s50_2 1.254 0.370
}
proc fix_hold_options {first_cells last_cells} {
    set options {}
    foreach {cell slow fast} $last_cells { lappend options [list [list $cell] $slow $fast] }
    foreach {first slow_first fast_first} $first_cells {
        foreach {last slow_last fast_last} $last_cells {
            lappend options [list [list $first $last] [expr {$slow_first + $slow_last}] [expr {$fast_first + $fast_last}]]
        }
    }
    return [lsort -real -index 1 $options]
}

proc fix_hold_need {pin margin} {
    set need [dict create]
    foreach corner {slow fast} {
        set paths [find_timing_paths -to $pin -path_delay min -corner $corner]
        dict set need $corner [expr {[llength $paths] ? $margin - [get_property [lindex $paths 0] slack] : 0.0}]
    }
    return $need
}

proc fix_setup_room {pin} {
    set paths [find_timing_paths -through $pin -path_delay max -corner slow]
    return [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] - 0.1 : 0.0}]
}

# The input pins of a hold path from the endpoint back, launching register and port left out.
proc fix_hold_candidates {pin corner} {
    set path [lindex [find_timing_paths -to $pin -path_delay min -corner $corner] 0]
    set names {}
    foreach point [lrange [get_property $path points] 1 end] {
        set point_pin [get_property $point pin]
        set name [get_full_name $point_pin]
        if {[string first / $name] < 0 || [get_property $point_pin direction] ne "input"} continue
        if {$name ni $names} { lappend names $name }
    }
    return [lreverse $names]
}

proc fix_hold {block margin} {
    set near_options [fix_hold_options $::hold_cells $::hold_cells]
    set macro_options [fix_hold_options $::hold_cells $::hold_drivers]
    set endpoints [dict create]
    foreach corner {slow fast} {
        foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 200 -endpoint_path_count 1 -slack_max $margin] {
            set name [get_full_name [get_property $path endpoint]]
            set slack [get_property $path slack]
            if {![dict exists $endpoints $name] || [dict get $endpoints $name] > $slack} { dict set endpoints $name $slack }
        }
    }
    set cells 0
    set moved 0
    set short {}
    foreach {name slack} [lsort -real -stride 2 -index 1 $endpoints] {
        set pin [get_pins $name]
        # A pick covers the worst path; a second branch to the same endpoint may still be short.
        for {set attempt 0} {$attempt < 3} {incr attempt} {
            set need [fix_hold_need $pin $margin]
            if {[dict get $need slow] <= 0.0 && [dict get $need fast] <= 0.0} break
            set corner [expr {[dict get $need fast] >= [dict get $need slow] ? "fast" : "slow"}]
            set pick ""
            set best ""
            foreach candidate [fix_hold_candidates $pin $corner] {
                set candidate_pin [get_pins $candidate]
                set iterm [sta::sta_to_db_pin $candidate_pin]
                set options [expr {[[[$iterm getInst] getMaster] isBlock] ? $macro_options : $near_options}]
                set room [fix_setup_room $candidate_pin]
                foreach option $options {
                    lassign $option names slow fast
                    if {$slow > $room} continue
                    if {$slow >= [dict get $need slow] && $fast >= [dict get $need fast]} {
                        set pick [list $candidate_pin $option]
                        break
                    }
                    if {$candidate eq $name && ($best eq "" || $fast > [lindex $best 1 2])} {
                        set best [list $candidate_pin $option]
                    }
                }
                if {$pick ne ""} break
            }
            set last_try [expr {$pick eq ""}]
            if {$last_try} { set pick $best }
            if {$pick eq ""} break
            lassign $pick at option
            if {[get_full_name $at] ne $name} { incr moved }
            foreach cell [lindex $option 0] {
                set net [get_nets -of_objects $at]
                fix_insert [get_full_name $net] $cell [fix_xy [sta::sta_to_db_pin $at]] hold_delay [list $at]
                incr cells
            }
            if {$last_try} break
        }
        set need [fix_hold_need $pin $margin]
        if {[dict get $need slow] > $margin || [dict get $need fast] > $margin} {
            lappend short [format "%s (%.3f and %.3f ns still needed at ss and ff with the margin)" \
                $name [dict get $need slow] [dict get $need fast]]
        }
    }
    foreach item $short { utl::warn FLW 966 "ECO fix: hold at $item stays short." }
    return "[dict size $endpoints] hold endpoints within $margin ns, $cells delay cells, $moved picks ahead of the endpoint"
}

proc fix_round_timing {} {
    global block skew_target pad_delay read_lead launch_room slew_limit slew_margin
    set skew [fix_clock_skew $block $skew_target $pad_delay $read_lead $launch_room]
    set slew [fix_slew $block $slew_limit $slew_margin]
    set hold [fix_hold $block 0.05]
    set setup [fix_setup $block]
    return "$skew; $slew; $hold; $setup"
}

# CLOCK TRIM (second round)
# The ECO fix stage runs this file twice. The first round (ECO_ROUND=fix) makes the fixes above
# on the ECO's routed database; the second (ECO_ROUND=trim) reads the first round's routed
# result, extracted, and delays the clk0 pin of each macro whose read-data and skid registers
# lead it by less than the trim's targets. The skew pads are counted from measured ranges, and a
# pad in front of a leaf's own registers also takes the leaf's load away from its clk0 branch: in
# run P13's first round, the pads in front of u_bank0's, u_bank5's and u_bank6's read registers
# moved those registers by 0.30, 0.39 and 0.29 ns and the clk0 pins by -0.13, -0.03 and -0.09 ns
# at ss, which left u_bank0's registers 0.049 ns ahead of their clk0 at ss and 0.006 ns at ff
# (the project's check asks 0.05 ns at each corner).
# Such a macro's clk0 buffer is tried weaker (trim_sizes), and one that meets both leads is kept.
# Otherwise a cell is tried in front of it, beside its input, taking the sizes of trim_inserts in
# turn, the strongest first. The new cell is legalized at once.
# The timer counts the nets that an edit touches without their extracted wire from then on, even
# after the edit is undone, so the two nets of the resized or new cell are given the wire
# capacitance of their pins' distance at 0.25 fF/um
# (the kit's layers have 0.14 to 0.21 fF/um to ground; the rest is for coupling). A size is kept
# only if the clk0 pin stays 0.02 ns within the latest clock pin, its slew within 0.6 ns at ss
# (the SDC's 0.75 ns less 20%), and the setup slack of the macro's outputs and the hold slack of
# its inputs stay at 0.05 ns or at their value before, if that was less; the first size that
# also meets both leads is taken, or else the one with the most lead at ff.
# The first version of this round tried other sizes for every cell of the clk0 branch, and
# counted every touched net without wire. In run P14 it put a clkdlybuf4s15_1 in front of
# u_bank0's clk0 buffer and made u_bank6's clkbuf_2 in that branch a clkdlybuf4s15_1; it had
# counted those clk0 pins at 4.829 and 4.794 ns, and the final layout put them at 4.980 and
# 4.920 ns, above the latest pin (4.873 ns).
# The fast-corner lead is read from the early arrivals (arrival_min_rise, the fast corner with
# the 0.95 derate), which give about 0.9 of the lead that the project's check reads from the
# late arrivals at ff: in the trim's first trial on P13's first round, u_bank2 read 0.066 ns
# there and 0.073 ns in the check. 0.065 ns is that lead of P12's, which passed.
set trim_lead {0.2 0.065} ;# ns: at ss from late arrivals, at ff from early ones
set trim_sizes {sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_1}
set trim_inserts {sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s25_1}
set trim_slew 0.6 ;# ns at ss
set trim_wire_cap 0.00025 ;# pF/um
set trim_insert_margin 0.02 ;# ns
set trim_room 0.05 ;# ns

proc trim_arrival {pin which} {
    set value [get_property $pin $which]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        utl::error FLW 962 "ECO trim: [get_full_name $pin] has no $which."
    }
    return $value
}

# The least slack of the given pins (slack_max or slack_min); 1e9 where none is timed.
proc trim_slack {pins which} {
    set worst 1e9
    foreach pin $pins {
        set slack [get_property $pin $which]
        if {[string is double -strict $slack] && abs($slack) < 1e6 && $slack < $worst} { set worst $slack }
    }
    return $worst
}

# The state of one macro: clk0 late arrival and slew at ss, leads at ss and ff, output setup
# slack and input hold slack.
proc trim_state {clk0 reads outputs inputs} {
    set late [trim_arrival $clk0 arrival_max_rise]
    set early [trim_arrival $clk0 arrival_min_rise]
    set lead_slow 1e9
    set lead_fast 1e9
    foreach pin $reads {
        set lead_slow [expr {min($lead_slow, $late - [trim_arrival $pin arrival_max_rise])}]
        set lead_fast [expr {min($lead_fast, $early - [trim_arrival $pin arrival_min_rise])}]
    }
    return [dict create late $late slew [get_property $clk0 slew_max] lead_slow $lead_slow lead_fast $lead_fast \
        setup [trim_slack $outputs slack_max] hold [trim_slack $inputs slack_min]]
}

proc trim_text {state} {
    return [format "clk0 %.3f ns (slew %.3f ns), lead %.3f ns at ss and %.3f ns at ff (early), output setup %.3f ns, input hold %.3f ns" \
        [dict get $state late] [dict get $state slew] [dict get $state lead_slow] [dict get $state lead_fast] [dict get $state setup] [dict get $state hold]]
}

# The Manhattan distance in microns between two instance terminals.
proc trim_distance {block a b} {
    lassign [fix_xy $a] ax ay
    lassign [fix_xy $b] bx by
    return [expr {(abs($ax - $bx) + abs($ay - $by)) / double([$block getDbUnitsPerMicron])}]
}

# Whether a trial keeps clk0 within the latest pin less the margin, its slew, and the macro's
# output setup and input hold slack; and whether it meets both leads.
proc trim_fits {state latest floor_setup floor_hold} {
    global trim_slew trim_insert_margin
    return [expr {[dict get $state late] + $trim_insert_margin <= $latest && [dict get $state slew] <= $trim_slew \
        && [dict get $state setup] >= $floor_setup && [dict get $state hold] >= $floor_hold}]
}
proc trim_meets {state} {
    lassign $::trim_lead want_slow want_fast
    return [expr {[dict get $state lead_slow] >= $want_slow && [dict get $state lead_fast] >= $want_fast}]
}

# Takes an added cell out again: its load goes back to the cell's input net. remove_buffers left
# such a cell in place without a message (run P15's second trial, where u_bank6's trial cell
# stayed as a clkdlybuf4s25_1 and its clk0 came to 5.257 ns).
proc trim_unbuffer {block added} {
    set name [$added getName]
    set in_net [[$added findITerm A] getNet]
    set out_net [[$added findITerm X] getNet]
    set loads {}
    foreach iterm [$out_net getITerms] {
        if {[$iterm getInst] ne $added} { lappend loads $iterm }
    }
    odb::dbInst_destroy $added
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $in_net
    }
    odb::dbNet_destroy $out_net
    if {[$block findInst $name] ne "NULL"} {
        utl::error FLW 994 "ECO trim: $name is still in the design after it was taken out."
    }
}

proc trim_clock_leads {block} {
    global trim_lead trim_sizes trim_inserts trim_room trim_wire_cap
    lassign $trim_lead want_slow want_fast
    set latest -1e9
    set sinks [get_pins -of_objects [all_registers -clock core_clk] -filter "is_clock"]
    foreach pin $sinks {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival] && abs($arrival) < 1e6} { set latest [expr {max($latest, $arrival)}] }
    }
    set added_cells {}
    set trimmed 0
    set short {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || [$inst findITerm clk0] eq "NULL"} continue
        set name [$inst getName]
        set prefix [file dirname $name]
        set clk0 [get_pins $name/clk0]
        set reads {}
        foreach pin $sinks {
            if {[regexp {^(.*)/(read_data|skid)} [get_full_name $pin] -> owner] && $owner eq $prefix} { lappend reads $pin }
        }
        if {[llength $reads] == 0} {
            utl::error FLW 963 "ECO trim: no read-data or skid register found for $name."
        }
        set outputs [get_pins -of_objects [get_cells $name] -filter "direction==output"]
        set inputs [lsearch -all -inline -not [get_pins -of_objects [get_cells $name] -filter "direction==input"] [get_pins $name/clk*]]
        set before [trim_state $clk0 $reads $outputs $inputs]
        if {[dict get $before lead_slow] >= $want_slow && [dict get $before lead_fast] >= $want_fast} continue
        set text "$name: [trim_text $before]"
        set driver [[[$inst findITerm clk0] getNet] getFirstOutput]
        if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
            lappend short $name
            utl::warn FLW 964 "ECO trim: $text; its clk0 has no buffer to stand in front of."
            continue
        }
        set last [$driver getInst]
        set source [[[$last findITerm A] getNet] getFirstOutput]
        set floor_setup [expr {min($trim_room, [dict get $before setup])}]
        set floor_hold [expr {min($trim_room, [dict get $before hold])}]
        # The clk0 buffer itself, weaker, its two nets given their pins' wire.
        set original [[$last getMaster] getName]
        set out_net [get_nets [[[$last findITerm X] getNet] getName]]
        set in_net [get_nets [[[$last findITerm A] getNet] getName]]
        set_load [expr {[trim_distance $block [$last findITerm X] [$inst findITerm clk0]] * $trim_wire_cap}] $out_net
        set_load [expr {($source eq "NULL" ? 0.0 : [trim_distance $block $source [$last findITerm A]]) * $trim_wire_cap}] $in_net
        set resized ""
        foreach size $trim_sizes {
            if {$size eq $original} continue
            replace_cell [$last getName] $size
            set state [trim_state $clk0 $reads $outputs $inputs]
            utl::info FLW 969 "ECO trim: $name, [$last getName] as [string map {sky130_fd_sc_hd__ {}} $size]: [trim_text $state]."
            if {[trim_fits $state $latest $floor_setup $floor_hold] && [trim_meets $state]} { set resized [list $size $state]; break }
        }
        # Once resized, the buffer's nets have lost their extracted wire for good, so they keep the
        # counted wire for the trials that follow. A first version set it back to zero here, and
        # then counted u_bank0's clk0 with 0.153 ns of slew where the extracted wire gives 0.357 ns.
        # A weaker buffer that meets both leads is kept, and no cell is added.
        if {$resized ne ""} {
            lassign $resized size state
            replace_cell [$last getName] $size
            lappend added_cells [$last getName]
            incr trimmed
            utl::info FLW 967 "ECO trim: $text; [$last getName] made a [string map {sky130_fd_sc_hd__ {}} $size]: [trim_text $state]."
            continue
        }
        replace_cell [$last getName] $original
        set added [fix_insert [[[$last findITerm A] getNet] getName] [lindex $trim_inserts 0] \
            [fix_xy [$last findITerm A]] clock_trim_delay [list [get_pins [$last getName]/A]]]
        set place [dict create]
        foreach other [$block getInsts] {
            if {$other ne $added && [$other getName] ni $added_cells} { dict set place [$other getName] 1 }
        }
        legalize_new_cells $block $place
        set out_wire [trim_distance $block [$added findITerm X] [$last findITerm A]]
        set in_wire [expr {$source eq "NULL" ? 0.0 : [trim_distance $block $source [$added findITerm A]]}]
        set_load [expr {$out_wire * $trim_wire_cap}] [get_nets [[[$added findITerm X] getNet] getName]]
        set_load [expr {$in_wire * $trim_wire_cap}] [get_nets [[[$added findITerm A] getNet] getName]]
        set best ""
        foreach size $trim_inserts {
            if {$size ne [[$added getMaster] getName]} { replace_cell [$added getName] $size }
            set state [trim_state $clk0 $reads $outputs $inputs]
            utl::info FLW 969 "ECO trim: $name, [$added getName] before [$last getName] as [string map {sky130_fd_sc_hd__ {}} $size]: [trim_text $state]."
            if {![trim_fits $state $latest $floor_setup $floor_hold]} continue
            if {[trim_meets $state]} { set best [list $size $state]; break }
            if {$best eq "" || [dict get $state lead_fast] > [dict get [lindex $best 1] lead_fast]} { set best [list $size $state] }
        }
        if {$best eq "" || [dict get [lindex $best 1] lead_fast] <= [dict get $before lead_fast]} {
            trim_unbuffer $block $added
            lappend short $name
            utl::warn FLW 964 "ECO trim: $text; no cell in front of [$last getName], and no size of it, helps."
            continue
        }
        lassign $best size state
        if {[[$added getMaster] getName] ne $size} { replace_cell [$added getName] $size }
        lappend added_cells [$added getName]
        incr trimmed
        if {![trim_meets $state]} { lappend short $name }
        utl::info FLW 967 [format "ECO trim: %s; %s (%s) in front of %s, %.1f um from it and %.1f um from its driver: %s." \
            $text [$added getName] [string map {sky130_fd_sc_hd__ {}} $size] [$last getName] $out_wire $in_wire [trim_text $state]]
    }
    return "latest clock pin [format %.3f $latest] ns, $trimmed clk0 pins delayed, [llength $short] short of the leads ([join $short {, }])"
}

proc fix_round_trim {} {
    global block
    return [trim_clock_leads $block]
}

# ANTENNAS
# A pin still over the ratio after the ECO's diode rounds has its long wire joined to a diode
# only above the violating layer (run P6: the SCE pin of a clock-gate clone, 575.5 against 400
# on met1, and a clock gate's GATE pin, 713.5 on met3). A buf_8 beside the pin takes that wire
# on an input gate 4.7 times the sdlclkp_4 pin's (0.7425 against 0.159 um2 in the cells' LEF),
# and drives the pin over a short net. A clock pin, or a pin with less than 0.5 ns of setup
# slack at the slow corner, is left to the diode round that follows.
# A net driven by a macro output gets the buf_8 beside the macro's pin instead, taking over all
# its loads: the macro's LEF gives its output pins no diffusion area, so such a net is judged
# without the driver's diffusion, and a buffer at the far pin would leave the whole wire on the
# macro's pin. In run P11, the buf_8 beside u_bank5's read repeater left 182 um of wire on
# dout0[2], 51.7 fF against the macro's 27.56 fF at ss in sign-off's capacitance check.
set antenna_setup_room 0.5 ;# ns
proc fix_antenna_pins {report} {
    set pins {}
    set net ""
    set pin ""
    set file [open $report]
    foreach line [split [read $file] \n] {
        if {[regexp {^Net:\s+(\S+)} $line -> net]} { set pin ""; continue }
        if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} continue
        if {[string match *VIOLATED* $line] && $pin ne "" && [lsearch -exact $pins [list $net $pin]] < 0} {
            lappend pins [list $net $pin]
        }
    }
    close $file
    return $pins
}

proc fix_round_antennas {} {
    global block antenna_setup_room
    set buffered 0
    set left 0
    foreach item $::antenna_pins {
        lassign $item net_name pin_name
        set net [$block findNet $net_name]
        set iterm [$block findITerm $pin_name]
        if {$net eq "NULL" || $iterm eq "NULL" || [$net getSigType] eq "CLOCK"} { incr left; continue }
        set pin [fix_pin $iterm]
        set slack [get_property $pin slack_max]
        if {![string is double -strict $slack] || $slack < $antenna_setup_room} { incr left; continue }
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [[[$driver getInst] getMaster] isBlock]} {
            fix_insert $net_name sky130_fd_sc_hd__buf_8 [fix_xy $driver] antenna_buffer
        } else {
            fix_insert $net_name sky130_fd_sc_hd__buf_8 [fix_xy $iterm] antenna_buffer [list $pin]
        }
        incr buffered
    }
    return "$buffered antenna pins buffered, $left left to the diodes"
}

# RUN
if {$::env(ECO_ROUND) eq "fix"} {
    fix_reroute $block fix_round_timing $route_args timing
} elseif {$::env(ECO_ROUND) eq "trim"} {
    fix_reroute $block fix_round_trim $route_args trim
} else {
    utl::error FLW 968 "ECO fix: ECO_ROUND is $::env(ECO_ROUND), not fix or trim."
}
set ::antenna_pins {}
set violations [check_antennas -report_file $::env(REPORTS_DIR)/$::env(ECO_STEM)_antennas_before.rpt]
utl::info FLW 957 "ECO fix: $violations nets over the antenna ratio after the timing round."
if {$violations > 0} {
    set ::antenna_pins [fix_antenna_pins $::env(REPORTS_DIR)/$::env(ECO_STEM)_antennas_before.rpt]
    fix_reroute $block fix_round_antennas $route_args antennas
}
diode_rounds $block 2 [lmap net [clock_guides_nonleaf_nets $block] {$net getName}] $route_args "ECO fix"
check_antennas -report_file $::env(REPORTS_DIR)/$::env(ECO_STEM)_antennas.rpt
report_placement_check
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance

if {![design_is_routed]} {
    utl::error FLW 959 "ECO fix: the design has unrouted nets."
}
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
