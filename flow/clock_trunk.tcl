# CORE_CLK TRUNK AND LEVELS
# Every core_clk register sees the same stages: the port, the trunk buffers, a coarse level, a
# fine level and one leaf buffer. Where the netlist has no gate at a level, a clock buffer stands
# in for it, so that the branches match by construction and only small differences are left for
# the padding after placement.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_wire_cap 0.000215 ;# pF/um, met3 as set for clock nets
set ::clock_block $block
set ::clock_dbu $dbu
set ::clock_buffer_count 0

proc clock_is_gate {inst} {
    return [string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]
}

proc clock_pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [expr {double($x) / $::clock_dbu}] [expr {double($y) / $::clock_dbu}]]
}

proc clock_pin_cap {iterm} {
    set name [[$iterm getMTerm] getName]
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match *clkbuf_16 $master]} { return 0.0075 }
    if {[string match *clkbuf_8 $master]} { return 0.0039 }
    if {[string match *sdlclkp* $master]} { return 0.0040 }
    return 0.0023
}

# Length of a rectilinear spanning tree over points {x y}, in um.
proc clock_tree_length {points} {
    set count [llength $points]
    if {$count < 2} { return 0.0 }
    set inside [lrepeat $count 0]
    set best [lrepeat $count 1e18]
    lset best 0 0.0
    set total 0.0
    for {set step 0} {$step < $count} {incr step} {
        set pick -1
        set pick_value 1e18
        for {set i 0} {$i < $count} {incr i} {
            if {![lindex $inside $i] && [lindex $best $i] < $pick_value} { set pick $i; set pick_value [lindex $best $i] }
        }
        lset inside $pick 1
        set total [expr {$total + $pick_value}]
        lassign [lindex $points $pick] px py
        for {set i 0} {$i < $count} {incr i} {
            if {[lindex $inside $i]} continue
            lassign [lindex $points $i] x y
            set d [expr {abs($x - $px) + abs($y - $py)}]
            if {$d < [lindex $best $i]} { lset best $i $d }
        }
    }
    return $total
}

proc clock_centroid {loads} {
    set sx 0.0
    set sy 0.0
    foreach iterm $loads {
        lassign [clock_pin_xy $iterm] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    set n [llength $loads]
    return [list [expr {$sx / $n}] [expr {$sy / $n}]]
}

# Net capacitance in pF of a driver at xy and its loads.
proc clock_group_cap {loads xy} {
    set points [list $xy]
    set cap 0.0
    foreach iterm $loads {
        lappend points [clock_pin_xy $iterm]
        set cap [expr {$cap + [clock_pin_cap $iterm]}]
    }
    return [expr {$cap + $::clock_wire_cap * [clock_tree_length $points]}]
}

# k-means on load pins, seeded with spread points.
proc clock_kmeans {loads k} {
    set xy [lmap iterm $loads {clock_pin_xy $iterm}]
    set centers [list [lindex $xy 0]]
    while {[llength $centers] < $k} {
        set far -1
        set far_d -1
        for {set i 0} {$i < [llength $xy]} {incr i} {
            lassign [lindex $xy $i] x y
            set d 1e18
            foreach c $centers {
                lassign $c cx cy
                set d [expr {min($d, abs($x - $cx) + abs($y - $cy))}]
            }
            if {$d > $far_d} { set far_d $d; set far $i }
        }
        lappend centers [lindex $xy $far]
    }
    for {set round 0} {$round < 30} {incr round} {
        set groups [lrepeat $k {}]
        for {set i 0} {$i < [llength $xy]} {incr i} {
            lassign [lindex $xy $i] x y
            set pick 0
            set pick_d 1e18
            for {set j 0} {$j < $k} {incr j} {
                lassign [lindex $centers $j] cx cy
                set d [expr {abs($x - $cx) + abs($y - $cy)}]
                if {$d < $pick_d} { set pick_d $d; set pick $j }
            }
            lset groups $pick [concat [lindex $groups $pick] $i]
        }
        set moved 0
        for {set j 0} {$j < $k} {incr j} {
            set members [lindex $groups $j]
            if {[llength $members] == 0} continue
            set sx 0.0
            set sy 0.0
            foreach i $members {
                lassign [lindex $xy $i] x y
                set sx [expr {$sx + $x}]
                set sy [expr {$sy + $y}]
            }
            set c [list [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}]]
            if {$c ne [lindex $centers $j]} { set moved 1 }
            lset centers $j $c
        }
        if {!$moved} break
    }
    set result {}
    foreach members $groups {
        if {[llength $members] == 0} continue
        lappend result [lmap i $members {lindex $loads $i}]
    }
    return $result
}

# Smallest split of the loads in which each group, driven from its centroid (or from xy when
# given), stays within limit pF.
proc clock_partition {loads limit {xy {}}} {
    for {set k 1} {$k <= [llength $loads]} {incr k} {
        set groups [clock_kmeans $loads $k]
        set fits 1
        foreach group $groups {
            set at [expr {$xy eq {} ? [clock_centroid $group] : $xy}]
            if {[clock_group_cap $group $at] > $limit} { set fits 0; break }
        }
        if {$fits} { return $groups }
    }
    return [lmap iterm $loads {list $iterm}]
}

# A clock buffer at xy (um) that takes over loads from their net.
proc clock_insert {prefix master_name xy loads} {
    set block $::clock_block
    set master [[ord::get_db] findMaster $master_name]
    set input [[lindex $loads 0] getNet]
    set name "${prefix}_$::clock_buffer_count"
    incr ::clock_buffer_count
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "${name}_clock"]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $net
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    lassign $xy x y
    set x [expr {round($x * $::clock_dbu - [$master getWidth] / 2)}]
    set y [expr {round($y * $::clock_dbu - [$master getHeight] / 2)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    # Strip cells live in exclusive fences, so a buffer among them joins their fence.
    set regions [lsort -unique [lmap iterm $loads {[$iterm getInst] getRegion}]]
    if {[llength $regions] == 1 && [lindex $regions 0] ne "NULL"} {
        [lindex $regions 0] addInst $inst
    }
    return $inst
}

# A gate or buffer whose net would exceed limit pF is cloned, each copy driving one group of its
# loads from the group's centre with the same inputs, so that no extra stage is needed.
proc clock_clone {inst limit} {
    set output [$inst findITerm [expr {[clock_is_gate $inst] ? "GCLK" : "X"}]]
    set loads [clock_loads [$output getNet]]
    set xy [clock_pin_xy $output]
    if {[llength $loads] < 2 || [clock_group_cap $loads $xy] <= $limit} { return 0 }
    set groups [clock_partition $loads $limit]
    set master [$inst getMaster]
    set count 0
    foreach group [lrange $groups 1 end] {
        set copy [odb::dbInst_create $::clock_block $master "[$inst getName]_clone_$::clock_buffer_count"]
        incr ::clock_buffer_count
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
            }
        }
        set net [odb::dbNet_create $::clock_block "[$copy getName]_clock"]
        $net setSigType CLOCK
        [$copy findITerm [[$output getMTerm] getName]] connect $net
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $net
        }
        lassign [clock_centroid $group] x y
        $copy setLocation [expr {round($x * $::clock_dbu - [$master getWidth] / 2)}] [expr {round($y * $::clock_dbu - [$master getHeight] / 2)}]
        $copy setPlacementStatus PLACED
        set region [$inst getRegion]
        if {$region ne "NULL"} { $region addInst $copy }
        incr count
    }
    lassign [clock_centroid [lindex $groups 0]] x y
    $inst setLocation [expr {round($x * $::clock_dbu - [$master getWidth] / 2)}] [expr {round($y * $::clock_dbu - [$master getHeight] / 2)}]
    return $count
}

proc clock_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    return $loads
}

set port_net [[$block findBTerm core_clk] getNet]

# STAND-INS FOR MISSING LEVELS
# Registers directly below a coarse gate get a buffer in place of a fine gate, a coarse gate
# without fine gates gets one in front in place of the coarse level, and the ungated registers
# get two.
set ungated {}
foreach iterm [clock_loads $port_net] {
    if {![clock_is_gate [$iterm getInst]]} { lappend ungated $iterm }
}
set register_nets {}
set level_count 0
foreach coarse_pin [clock_loads $port_net] {
    set coarse [$coarse_pin getInst]
    if {![clock_is_gate $coarse]} continue
    set coarse_net [[$coarse findITerm GCLK] getNet]
    set gates {}
    set registers {}
    foreach iterm [clock_loads $coarse_net] {
        if {[clock_is_gate [$iterm getInst]]} { lappend gates $iterm } else { lappend registers $iterm }
    }
    if {[llength $gates] == 0} {
        clock_insert clock_level sky130_fd_sc_hd__clkbuf_8 [clock_pin_xy $coarse_pin] [list $coarse_pin]
        lappend register_nets $coarse_net
        incr level_count
        continue
    }
    foreach gate_pin $gates {
        set fine_net [[[$gate_pin getInst] findITerm GCLK] getNet]
        foreach iterm [clock_loads $fine_net] {
            if {[clock_is_gate [$iterm getInst]]} {
                utl::error FLW 970 "Clock gate [[$iterm getInst] getName] sits below two gate levels."
            }
        }
        lappend register_nets $fine_net
    }
    if {[llength $registers] > 0} {
        set inst [clock_insert clock_level sky130_fd_sc_hd__clkbuf_8 [clock_centroid $registers] $registers]
        lappend register_nets [[$inst findITerm X] getNet]
        incr level_count
    }
}
foreach group [clock_partition $ungated 0.1] {
    set fine [clock_insert clock_level sky130_fd_sc_hd__clkbuf_8 [clock_centroid $group] $group]
    clock_insert clock_level sky130_fd_sc_hd__clkbuf_8 [clock_centroid $group] [list [$fine findITerm A]]
    lappend register_nets [[$fine findITerm X] getNet]
    incr level_count 2
}
utl::info FLW 971 "$level_count clock buffers stand in for missing gate levels; [llength $register_nets] register nets."

# LEAF BUFFERS
# Each register net is split into groups that one clkbuf_16 drives within about 0.4 ns.
set leaf_limit 0.13 ;# pF, run P4: 150.5 ps of clock-pin slew at tt on u_bank5's skid registers at 0.15
set leaf_count 0
foreach net $register_nets {
    foreach group [clock_partition [clock_loads $net] $leaf_limit] {
        set cap [clock_group_cap $group [clock_centroid $group]]
        set master [expr {$cap > 0.05 ? "sky130_fd_sc_hd__clkbuf_16" : "sky130_fd_sc_hd__clkbuf_8"}]
        clock_insert clock_leaf $master [clock_centroid $group] $group
        incr leaf_count
    }
}
utl::info FLW 972 "$leaf_count leaf buffers."

# CLONES
# A sdlclkp_4 drives about 0.07 pF within 0.55 ns. Fine levels are cloned first, so that each
# coarse gate then sees its final loads. A clone shares its gate's enable and test-enable nets,
# which then reach across the unit and need buffering in the timing repair.
set gate_limit 0.07 ;# pF
set clone_count 0
foreach net $register_nets {
    incr clone_count [clock_clone [[$net getFirstOutput] getInst] $gate_limit]
}
foreach coarse_pin [clock_loads $port_net] {
    incr clone_count [clock_clone [$coarse_pin getInst] $gate_limit]
}
utl::info FLW 975 "$clone_count gate and level clones."

# TRUNK
# Regional clkbuf_16 drivers stand among the coarse gates, each driving one group of them within
# the local limit. Each regional driver then gets its own chain of repeaters to the channel mouth,
# evenly spaced and no segment longer than the segment limit, so that a region 2.5 mm away sees
# two stages before its driver. Run P4's trunk grew levels instead (regional groups of regional
# drivers, and repeaters placed by load): the bottom-row banks met five clkbuf_16 stages between
# the root and their coarse gates, one of them 0.17 mm from the stage before it, and ended latest
# (4.88 ns at the slow corner on the routed wires, before padding). Each chain's head stands at
# the mouth, where the root buffers drive the heads. A segment of 1.2 mm of met3 with a clkbuf_16 at its end is about 0.27 pF.
source [file join [file dirname [info script]] clock_root.tcl]
lassign $::clock_entry_xy entry_x entry_y
set local_limit 0.3 ;# pF
set segment_um 1200.0
set trunk_count 0
foreach group [clock_partition [clock_loads $port_net] $local_limit] {
    clock_insert clock_trunk sky130_fd_sc_hd__clkbuf_16 [clock_centroid $group] $group
    incr trunk_count
}
set entry_count 0
foreach regional [clock_loads $port_net] {
    lassign [clock_pin_xy $regional] x y
    set distance [expr {abs($x - $entry_x) + abs($y - $entry_y)}]
    set stages [expr {max(1, int(ceil($distance / $segment_um)))}]
    set head [list $regional]
    for {set k 1} {$k < $stages} {incr k} {
        set f [expr {double($k) / $stages}]
        set at [list [expr {$x + $f * ($entry_x - $x)}] [expr {$y + $f * ($entry_y - $y)}]]
        set repeater [clock_insert clock_trunk sky130_fd_sc_hd__clkbuf_16 $at $head]
        set head [list [$repeater findITerm A]]
        incr trunk_count
    }
    clock_insert clock_entry sky130_fd_sc_hd__clkbuf_16 $::clock_entry_xy $head
    incr entry_count
}
# Two root buffers in parallel at the mouth share the heads, each within about 0.1 pF; one root
# for all 27 heads of a trial on P4's placement took 0.68 ns behind the port at placement
# parasitics. Both stand at the end of the port's one channel wire.
set heads [clock_loads $port_net]
if {[llength $heads] > 1} {
    set half [expr {([llength $heads] + 1) / 2}]
    clock_insert clock_entry sky130_fd_sc_hd__clkbuf_16 $::clock_entry_xy [lrange $heads 0 [expr {$half - 1}]]
    if {[llength $heads] > $half} {
        clock_insert clock_entry sky130_fd_sc_hd__clkbuf_16 $::clock_entry_xy [lrange $heads $half end]
    }
}
utl::info FLW 974 "Clock trunk: $entry_count chain heads and $trunk_count regional drivers and repeaters."
