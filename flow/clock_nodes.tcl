# CLOCK TREE NODES
# Shared by the tree stage's padding (clock_balance.tcl, useful_skew.tcl) and the ECO's rebalance
# (clock_rebalance.tcl).
proc clock_is_node {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match sky130_fd_sc_hd__clkbuf_* $master] || [string match sky130_fd_sc_hd__sdlclkp_* $master]}]
}

proc clock_output {inst} {
    return [$inst findITerm [expr {[string match *sdlclkp* [[$inst getMaster] getName]] ? "GCLK" : "X"}]]
}

# The pad's input net takes over its loads.
proc clock_remove_pad {pad} {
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
