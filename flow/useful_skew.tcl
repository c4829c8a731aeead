# CONTROL STORE CLOCK ADVANCE
# The control store's word goes through the loop logic to the sequencer's count gates and fetch
# registers within the same cycle. The padding in front of the control store's coarse gate (and
# its clones) is taken out again as far as the 0.7 ns skew limit allows, with 0.05 ns to spare,
# so that the macro launches earlier; hold on its pin registers is repaired after this.
set block [ord::get_db_block]
set skew_limit 0.65 ;# ns
estimate_parasitics -placement

proc clock_sinks_below {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[clock_is_node $load]} {
            lappend sinks {*}[clock_sinks_below [[clock_output $load] getNet]]
        } else {
            lappend sinks $iterm
        }
    }
    return $sinks
}

set port_net [[$block findBTerm core_clk] getNet]
set all_arrivals [lmap sink [clock_sinks_below $port_net] {clock_arrival $sink}]
set latest [tcl::mathfunc::max {*}$all_arrivals]
set earliest [tcl::mathfunc::min {*}$all_arrivals]

set gates {}
foreach inst [$block getInsts] {
    if {[string first u_seq/u_cstore/u_macro_gate.u_cell [$inst getName]] == 0} { lappend gates $inst }
}
if {[llength $gates] == 0} {
    utl::error FLW 960 "Control store clock gate u_seq/u_cstore/u_macro_gate.u_cell not found."
}
set removed 0
foreach gate $gates {
    set branch_earliest [tcl::mathfunc::min {*}[lmap sink [clock_sinks_below [[clock_output $gate] getNet]] {clock_arrival $sink}]]
    set room [expr {$branch_earliest - max($earliest, $latest - $skew_limit)}]
    set clock_pin [$gate findITerm CLK]
    while {$room > 0.2} {
        set pad [[[$clock_pin getNet] getFirstOutput] getInst]
        if {![string match clock_pad_* [$pad getName]]} break
        # The pad's input net takes over its loads.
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
        set room [expr {$room - 0.2}]
        incr removed
    }
}
utl::info FLW 961 "Padding cells removed in front of the control store's clock gates: $removed."
