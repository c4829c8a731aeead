# BRANCH PADDING
# At every buffer and gate of the tree, the branches below it whose latest sink is early get
# clkbuf_2 cells in front, up to the latest branch beside them. Arrivals come from placement
# parasitics, and the rounds repeat because each cell's delay depends on where it lands. The
# clk0 pins count 0.15 ns early, so that no read-data register is padded up to its clk0.
set block [ord::get_db_block]
set pad_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_2]
set ::clock_pads {}
set ::clock_read_margin 0.15

proc clock_is_node {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match sky130_fd_sc_hd__clkbuf_* $master] || [string match sky130_fd_sc_hd__sdlclkp_* $master]}]
}

proc clock_output {inst} {
    return [$inst findITerm [expr {[string match *sdlclkp* [[$inst getMaster] getName]] ? "GCLK" : "X"}]]
}

# Pad names continue after any pads that the database holds already.
proc clock_pad_name {} {
    while {[$::clock_pad_block findInst "clock_pad_$::clock_pad_count"] ne "NULL"} { incr ::clock_pad_count }
    set name "clock_pad_$::clock_pad_count"
    incr ::clock_pad_count
    return $name
}

proc clock_arrival {iterm} {
    return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}

# Latest sink arrival below a net, and the pads that its early branches need, in ::clock_pads.
proc clock_latest {net step} {
    set values {}
    set children {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[[$load getMaster] isBlock]} {
            lappend values [expr {[clock_arrival $iterm] - $::clock_read_margin}]
            continue
        }
        if {![clock_is_node $load]} {
            lappend values [clock_arrival $iterm]
            continue
        }
        set value [clock_latest [[clock_output $load] getNet] $step]
        if {$value < -1e8} continue
        lappend values $value
        lappend children [list $iterm $value]
    }
    if {[llength $values] == 0} { return -1e9 }
    set latest [tcl::mathfunc::max {*}$values]
    foreach child $children {
        lassign $child iterm value
        set count [expr {int(($latest - $value) / $step + $::clock_pad_rounding)}]
        if {$count > 0} { lappend ::clock_pads [list $iterm $count] }
    }
    return $latest
}

set ::clock_pad_block $block
set ::clock_pad_count 0
set pad_count 0
set port_net [[$block findBTerm core_clk] getNet]
# The first round rounds down from a long step, so that no branch overshoots and moves the target.
foreach step {0.26 0.19 0.19 0.19 0.19} rounding {0.0 0.2 0.0 0.0 0.0} {
    set ::clock_pad_rounding $rounding
    estimate_parasitics -placement
    set ::clock_pads {}
    set latest [clock_latest $port_net $step]
    set added 0
    foreach entry $::clock_pads {
        lassign $entry head count
        lassign [$head getAvgXY] found x y
        set region [[$head getInst] getRegion]
        for {set i 0} {$i < $count} {incr i} {
            set name [clock_pad_name]
            set inst [odb::dbInst_create $block $pad_master $name]
            set net [odb::dbNet_create $block "${name}_clock"]
            $net setSigType CLOCK
            set input [$head getNet]
            $head disconnect
            $head connect $net
            [$inst findITerm A] connect $input
            [$inst findITerm X] connect $net
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            if {$region ne "NULL"} { $region addInst $inst }
            set head [$inst findITerm A]
            incr pad_count
            incr added
        }
    }
    utl::info FLW 976 [format "Clock padding: latest register %.3f ns, %d clkbuf_2 added in %d branches." $latest $added [llength $::clock_pads]]
    if {$added == 0} break
    detailed_placement
}

# READ-DATA REGISTERS AHEAD OF CLK0
# A clk0 whose read-data or skid registers come too close gets clkbuf_2 cells in front of its
# feed. 0.15 ns at the slow corner leaves the 0.05 ns of the read rule at the fast corner.
set read_groups {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set clk0 [$inst findITerm clk0]
    if {[$clk0 getNet] eq "NULL"} continue
    set prefix "[file dirname [$inst getName]]/"
    set registers {}
    foreach cell [$block getInsts] {
        set name [$cell getName]
        if {[string first "${prefix}read_data" $name] != 0 && [string first "${prefix}skid" $name] != 0} continue
        set pin [$cell findITerm CLK]
        if {$pin ne "NULL" && [$pin getNet] ne "NULL"} { lappend registers $pin }
    }
    lappend read_groups [list $clk0 $registers]
}
for {set round 0} {$round < 6} {incr round} {
    estimate_parasitics -placement
    set added 0
    foreach group $read_groups {
        lassign $group clk0 registers
        set latest [tcl::mathfunc::max {*}[lmap pin $registers {clock_arrival $pin}]]
        if {$latest <= [clock_arrival $clk0] - $::clock_read_margin} continue
        set feed [[[$clk0 getNet] getFirstOutput] getInst]
        set head [$feed findITerm A]
        lassign [$head getAvgXY] found x y
        set name [clock_pad_name]
        set inst [odb::dbInst_create $block $pad_master $name]
        set net [odb::dbNet_create $block "${name}_clock"]
        $net setSigType CLOCK
        set input [$head getNet]
        $head disconnect
        $head connect $net
        [$inst findITerm A] connect $input
        [$inst findITerm X] connect $net
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        if {[$feed getRegion] ne "NULL"} { [$feed getRegion] addInst $inst }
        incr pad_count
        incr added
    }
    utl::info FLW 977 "Read-data lead on clk0: $added clkbuf_2 added."
    if {$added == 0} break
    detailed_placement
}
