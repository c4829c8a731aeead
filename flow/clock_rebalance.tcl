# CORE_CLK PADDING ON EXTRACTED PARASITICS
# clock_balance.tcl pads the early branches of the tree on placement parasitics. On the routed
# wires the branches come out apart from those estimates: in run P4 the natural long branches
# (no pads) ended near 3.9 ns and the padded ones up to 4.6 ns for registers and 5.2 ns for the
# macro clk0 pins at the slow corner. Here the padding cells of every branch whose latest sink
# lies beyond the latest register arrival that the tree can reach are taken out again, from the top of the tree down,
# as far as the branch stays within the tolerance of it and its earliest sink within the skew
# budget. A pad above a clk0 pin but not above all of that macro's read-data and skid registers
# goes only while each register outside it keeps its lead on clk0 (the read rule, as
# scripts/check_clock_tree.tcl measures it): 0.15 ns at the slow corner and 0.10 ns at the fast.
# Sourced by eco.tcl after read_spef at both corners. The latest arrival over the corners is the
# slow corner's; the earliest is the fast corner's with the early derate, which times 1.05/0.95
# gives the fast corner's late figure that the read rule is checked on.
set ::rebalance_tolerance 0.05 ;# ns below the target that a branch's latest sink may end
set ::rebalance_skew 0.6 ;# ns, earliest sink below the target at most
set ::rebalance_lead_slow 0.15 ;# ns
# The fast figure keeps 0.05 ns over the rule: in run P5 a lead estimated at 0.07 ns or more on
# the ECO's extraction read 0.024 ns on the final layout's (u_bank5's clk0 and its skid_q[4] on
# different branches from the root).
set ::rebalance_lead_fast 0.10 ;# ns
set ::rebalance_fast_late [expr {1.05 / 0.95}]

proc rebalance_is_node {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match sky130_fd_sc_hd__clkbuf_* $master] || [string match sky130_fd_sc_hd__sdlclkp_* $master]}]
}

proc rebalance_output {inst} {
    return [$inst findITerm [expr {[string match *sdlclkp* [[$inst getMaster] getName]] ? "GCLK" : "X"}]]
}

# Arrivals are read once, before any pad is taken out, because each removal leaves the merged
# net without parasitics; later figures are the snapshot less the delay removed above.
proc rebalance_snap {key which} {
    if {![dict exists $::rebalance_snapshot $key]} {
        set pin [get_pins $key]
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        foreach value [list $late $early] {
            if {![string is double -strict $value] || abs($value) > 1e6} {
                utl::error FLW 990 "Clock rebalance: $key has no arrival."
            }
        }
        dict set ::rebalance_snapshot $key [list $late $early]
    }
    return [lindex [dict get $::rebalance_snapshot $key] [expr {$which eq "late" ? 0 : 1}]]
}

# Present arrival of a sink pin, after the removals so far.
proc rebalance_now {key which} {
    set shift 0.0
    if {[dict exists $::rebalance_shift $key]} { set shift [lindex [dict get $::rebalance_shift $key] [expr {$which eq "late" ? 0 : 1}]] }
    return [expr {[rebalance_snap $key $which] - $shift}]
}

proc rebalance_pad_delays {pad} {
    set name [$pad getName]
    return [list [expr {[rebalance_snap $name/X late] - [rebalance_snap $name/A late]}] \
        [expr {[rebalance_snap $name/X early] - [rebalance_snap $name/A early]}]]
}

proc rebalance_is_pad {inst} {
    return [expr {[string match clock_pad_* [$inst getName]]
        && [[$inst getMaster] getName] eq "sky130_fd_sc_hd__clkbuf_2"}]
}

# The next cell of a branch below a pad, which has one load.
proc rebalance_next {pad} {
    set next {}
    foreach iterm [[[rebalance_output $pad] getNet] getITerms] {
        if {[$iterm isInputSignal]} { lappend next [$iterm getInst] }
    }
    if {[llength $next] != 1} {
        utl::error FLW 992 "Clock rebalance: padding cell [$pad getName] drives [llength $next] loads."
    }
    return [lindex $next 0]
}

# Sink pins below a net, by full name.
proc rebalance_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[rebalance_is_node $load]} {
            set output [rebalance_output $load]
            if {[$output getNet] eq "NULL"} continue
            lappend sinks {*}[rebalance_sinks [$output getNet]]
        } elseif {[[$load getMaster] getType] ne "CORE_ANTENNACELL"} {
            lappend sinks "[$load getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $sinks
}

# Whether a pad with these sinks below it, delays {late early}, can go under the read rule.
proc rebalance_keeps_read_rule {sinks delays} {
    lassign $delays late early
    set below [dict create]
    foreach sink $sinks { dict set below $sink 1 }
    foreach sink $sinks {
        if {[file tail $sink] ne "clk0"} continue
        set clk0_late [expr {[rebalance_now $sink late] - $late}]
        set clk0_early [expr {[rebalance_now $sink early] - $early}]
        foreach register [dict get $::rebalance_read_registers [file dirname $sink]] {
            if {[dict exists $below $register]} continue
            if {$clk0_late - [rebalance_now $register late] < $::rebalance_lead_slow} { return 0 }
            if {$::rebalance_fast_late * ($clk0_early - [rebalance_now $register early]) < $::rebalance_lead_fast} { return 0 }
        }
    }
    return 1
}

proc rebalance_remove_pad {pad} {
    set input [[$pad findITerm A] getNet]
    set output [[$pad findITerm X] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $output
}

# Walks the tree from a net and takes out the pads that may go, or with dry set only records
# what that would remove. Returns the number of pads.
proc rebalance_walk {net target dry} {
    set removed 0
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
    }
    foreach load $loads {
        if {![rebalance_is_node $load]} continue
        while {[rebalance_is_pad $load]} {
            set next [rebalance_next $load]
            if {[dict exists $::rebalance_gone [$load getName]]} {
                set load $next
                continue
            }
            set sinks [rebalance_sinks [[rebalance_output $load] getNet]]
            set delays [rebalance_pad_delays $load]
            set late [lindex $delays 0]
            set times [lmap sink $sinks {rebalance_now $sink late}]
            set go [expr {[llength $times] > 0}]
            if {$go && !$dry} {
                set go [expr {[tcl::mathfunc::max {*}$times] - $late >= $target - $::rebalance_tolerance
                    && [tcl::mathfunc::min {*}$times] - $late >= $target - $::rebalance_skew}]
            }
            if {$go && [rebalance_keeps_read_rule $sinks $delays]} {
                foreach sink $sinks {
                    set shift {0.0 0.0}
                    if {[dict exists $::rebalance_shift $sink]} { set shift [dict get $::rebalance_shift $sink] }
                    dict set ::rebalance_shift $sink [list [expr {[lindex $shift 0] + $late}] [expr {[lindex $shift 1] + [lindex $delays 1]}]]
                }
                if {$dry} {
                    dict set ::rebalance_gone [$load getName] 1
                } else {
                    rebalance_remove_pad $load
                }
                incr removed
            }
            set load $next
        }
        if {![rebalance_is_node $load]} continue
        set output [rebalance_output $load]
        if {[$output getNet] eq "NULL"} continue
        incr removed [rebalance_walk [$output getNet] $target $dry]
    }
    return $removed
}

proc clock_rebalance {block} {
    set ::rebalance_snapshot [dict create]
    # Read-data and skid registers of each macro, by the macro's name.
    set ::rebalance_read_registers [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { dict set ::rebalance_read_registers [$inst getName] {} }
    }
    foreach inst [$block getInsts] {
        if {[$inst findITerm CLK] eq "NULL"} continue
        set name [$inst getName]
        foreach macro [dict keys $::rebalance_read_registers] {
            set prefix "[file dirname $macro]/"
            if {[string first "${prefix}read_data" $name] == 0 || [string first "${prefix}skid" $name] == 0} {
                dict lappend ::rebalance_read_registers $macro $name/CLK
            }
        }
    }
    set port_net [[$block findBTerm core_clk] getNet]
    set sinks [rebalance_sinks $port_net]
    set latest [tcl::mathfunc::max {*}[lmap sink $sinks {rebalance_snap $sink late}]]
    # Dry walks that take out every pad the read rule allows give the latest arrival that the
    # tree can reach; the real walks then aim at it. The walks repeat, because a pad above
    # read-data registers that goes lets a pad above their clk0 go in the next walk.
    set ::rebalance_shift [dict create]
    set ::rebalance_gone [dict create]
    while {[rebalance_walk $port_net -1e9 1] > 0} {}
    # The target is the registers' reachable latest; a clk0 stays where the read rule holds it.
    set registers [lsearch -all -inline -not -glob $sinks */clk0]
    set target [tcl::mathfunc::max {*}[lmap sink $registers {rebalance_now $sink late}]]
    set ::rebalance_shift [dict create]
    set ::rebalance_gone [dict create]
    set removed 0
    while {[set count [rebalance_walk $port_net $target 0]] > 0} { incr removed $count }
    set after [lmap sink $sinks {rebalance_now $sink late}]
    set after_registers [lmap sink $registers {rebalance_now $sink late}]
    utl::info FLW 991 [format "Clock rebalance: latest sink %.3f ns, registers' reachable latest %.3f ns; %d pads removed; by the removed delays, registers now %.3f to %.3f ns, all sinks up to %.3f ns." \
        $latest $target $removed [tcl::mathfunc::min {*}$after_registers] [tcl::mathfunc::max {*}$after_registers] [tcl::mathfunc::max {*}$after]]
    return $removed
}
