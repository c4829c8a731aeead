source [file join [file dirname [info script]] padding.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MACRO CLOCK PINS OUT OF THE TREE
# Each clk0 must be clocked after its read-data and skid registers. The pins leave their
# nets here, so that the builder balances the registers alone, and post_cts.tcl feeds each
# clk0 from its registers' branch through a delay cell.
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sky130_sram_2kbyte_1rw1r_32x512_8"} continue
    set iterm [$inst findITerm clk0]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        utl::error FLW 933 "[$inst getName]/clk0 is not connected."
    }
    lappend ::macro_clock_pins [list [$inst getName] [$net getName]]
    $iterm disconnect
}
utl::info FLW 934 "[llength $::macro_clock_pins] macro clock pins taken off their nets for the tree."

# CLOCK GATES AT THEIR LOADS
# The placer leaves each gate near its enable logic, up to 2 mm from the registers that it
# clocks. Every gate is moved to the centre of its loads, fine gates first, so that each
# coarse gate lands among the fine gates of its unit and every fine gate among its registers.
set gates {}
foreach inst [$block getInsts] {
    if {[string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} { lappend gates $inst }
}
for {set pass 0} {$pass < 4} {incr pass} {
    set moved 0
    foreach gate $gates {
        set net [[$gate findITerm GCLK] getNet]
        if {$net eq "NULL"} continue
        set sum_x 0
        set sum_y 0
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                lassign [[[$iterm getInst] getBBox] ll] x y
            }
            incr sum_x $x
            incr sum_y $y
            incr loads
        }
        if {$loads == 0} continue
        set master [$gate getMaster]
        set x [expr {$sum_x / $loads - [$master getWidth] / 2}]
        set y [expr {$sum_y / $loads - [$master getHeight] / 2}]
        lassign [$gate getLocation] old_x old_y
        if {abs($x - $old_x) + abs($y - $old_y) > 10 * $dbu} { incr moved }
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
    }
    utl::info FLW 932 "Clock gate pass $pass: [llength $gates] gates, $moved moved by more than 10 um."
}

# CLOCK TRUNK
source [file join [file dirname [info script]] clock_trunk.tcl]

# FE_CLK TREE
# The builder gets only the fe_clk nets, because without -clk_nets it would buffer the
# core_clk tree again. A net behind a clock gate gets a tree only if it is listed.
set fe_nets {}
set pending [list [[$block findBTerm fe_clk] getNet]]
while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend fe_nets [$net getName]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match sky130_fd_sc_hd__sdlclkp_* [[[$iterm getInst] getMaster] getName]]} {
            lappend pending [[[$iterm getInst] findITerm GCLK] getNet]
        }
    }
}
append ::env(CTS_ARGS) " -clk_nets {[join $fe_nets]}"
utl::info FLW 941 "Tree builder limited to the fe_clk nets: [join $fe_nets]."
detailed_placement
check_placement
