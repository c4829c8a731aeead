# CONTROL STORE CLOCK ADVANCE
# The control store's word goes through the loop logic to the sequencer's count gates and
# fetch registers within the same cycle, and the tree builder clocks the control store about
# 2 ns after those registers, because it pads the control store's branch with delay buffers to
# match the deepest branches. The padding below its coarse gate is removed, so that the macro
# launches earlier; hold on its pin registers is repaired after this.
set block [ord::get_db_block]
set removed {}
foreach gate_name {u_seq/u_cstore/u_macro_gate.u_cell} {
    set gate [$block findInst $gate_name]
    if {$gate eq "NULL"} {
        utl::error FLW 960 "Clock gate $gate_name not found."
    }
    # Delay buffers in chains below the gate
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        while {[string match delaybuf_* [$load getName]]} {
            lappend removed [$load getName]
            set next [[$load findITerm X] getNet]
            if {[llength [$next getITerms]] != 2} break
            foreach next_iterm [$next getITerms] {
                if {[$next_iterm isInputSignal]} { set load [$next_iterm getInst] }
            }
        }
    }
}
if {[llength $removed] > 0} {
    remove_buffers {*}$removed
}
utl::info FLW 961 "Delay buffers removed from the control store's clock branch: [llength $removed] ($removed)."
