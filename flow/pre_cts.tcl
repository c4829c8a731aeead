source [file join [file dirname [info script]] padding.tcl]

# CLOCK GATES AT THEIR LOADS
# The placer leaves each gate near its enable logic, up to 2 mm from the registers that it
# clocks. Every gate is moved to the centre of its loads, fine gates first, so that each
# coarse gate lands among the fine gates of its unit and every branch below a gate stays short.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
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
detailed_placement
check_placement

# CLOCK ROOT
# The core_clk pin sits at the top of the 20 um channel between u_bank1 and u_bank2, which
# holds no cells. A clkbuf_16 at the channel's lower mouth drives the tree, so that the
# port's driver sees only the channel wire.
set pin_box [[$block findBTerm core_clk] getBBox]
set sram [[ord::get_db] findMaster sky130_sram_2kbyte_1rw1r_32x512_8]
set root_x [expr {double([$pin_box xCenter]) / $dbu}]
set root_y [expr {double([[$block getCoreArea] yMax] - [$sram getHeight]) / $dbu - 10.0}]
insert_buffer -net core_clk -buffer_cell sky130_fd_sc_hd__clkbuf_16 -location [list $root_x $root_y] \
    -buffer_name clock_root -net_name core_clk_root
set loads [[[$block findBTerm core_clk] getNet] getITerms]
if {[llength $loads] != 1} {
    utl::error FLW 931 "core_clk port still drives [llength $loads] pins after the root buffer."
}
set root [[lindex $loads 0] getInst]
utl::info FLW 930 "core_clk root [$root getName] ([[$root getMaster] getName]) at\
    [lmap v [$root getLocation] {expr {double($v) / $dbu}}] um."
