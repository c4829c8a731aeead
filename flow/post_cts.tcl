# MACRO CLOCK PINS
# Each clk0 is fed through one clkbuf_4 from the branch of the wrapper's read-data or skid
# register nearest the pin, and the buffer stands at that register in the wrapper's strip.
# clk0 then arrives one buffer after the registers of its branch, and clock_balance.tcl pads
# the feed where another branch of the wrapper comes within 0.15 ns of it. The pin registers
# then launch ahead of clk0, which the hold repair below sees.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set delay_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_4]
set index 0
foreach entry $::macro_clock_pins {
    lassign $entry macro_name old_net
    set prefix "[file dirname $macro_name]/"
    set macro [$block findInst $macro_name]
    lassign [[$macro findITerm clk0] getAvgXY] found pin_x pin_y
    if {!$found} {
        utl::error FLW 935 "$macro_name/clk0 has no location."
    }
    set nearest ""
    set nearest_distance 1e18
    foreach cell [$block getInsts] {
        set name [$cell getName]
        if {[string first "${prefix}read_data" $name] != 0 && [string first "${prefix}skid_q" $name] != 0} continue
        set clock_pin [$cell findITerm CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
        set box [$cell getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
        if {$distance < $nearest_distance} { set nearest_distance $distance; set nearest $cell }
    }
    if {$nearest eq ""} {
        utl::error FLW 936 "No clocked read-data register found for $macro_name."
    }
    set source [[$nearest findITerm CLK] getNet]
    set delay [odb::dbInst_create $block $delay_master "clk0_delay_$index"]
    set clk0_net [odb::dbNet_create $block "clk0_clock_$index"]
    $clk0_net setSigType CLOCK
    [$delay findITerm A] connect $source
    [$delay findITerm X] connect $clk0_net
    [$macro findITerm clk0] connect $clk0_net
    $delay setLocation [[$nearest getBBox] xMin] [[$nearest getBBox] yMin]
    $delay setPlacementStatus PLACED
    set region [$nearest getRegion]
    if {$region ne "NULL"} { $region addInst $delay }
    utl::info FLW 937 [format "%s/clk0 from net %s through clk0_delay_%d, %.0f um from the pin." \
        $macro_name [$source getName] $index [expr {$nearest_distance / double($dbu)}]]
    incr index
}
global_connect
detailed_placement
check_placement

# PORT BUDGETS ON THE BUILT TREE
# The demapper budgets count from the mean register arrival, which exists only now.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)

source [file join [file dirname [info script]] clock_balance.tcl]

estimate_parasitics -placement
source [file join [file dirname [info script]] scan_port_delay.tcl]
source [file join [file dirname [info script]] useful_skew.tcl]
# SLEW AND LOAD AFTER THE TREE
# The gate clones of the tree share their original's enable net across the unit, and the
# placement repair never saw those nets. The margins leave room for the routed wire and the
# antenna diodes that come later.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20 -verbose

repair_timing_helper
detailed_placement
check_placement -verbose
global_connect

# SLACK AFTER REPAIR
estimate_parasitics -placement
foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -format end
    report_checks -corner $corner -path_delay min -format end
}
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
