# PADDING
# One free site beside every cell with six or more signal pins keeps its pins reachable.
set padded_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {![$master isCore]} continue
        set signal_pins 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} { incr signal_pins }
        }
        if {$signal_pins >= 6} { lappend padded_masters [$master getName] }
    }
}
set_placement_padding -masters $padded_masters -left 1 -right 1
utl::info FLW 901 "Placement padding of one site on [llength $padded_masters] masters with six or more signal pins."

# conb_1 abutting o21ai_0 or and3_1 breaks npc.2 in the kit's deck.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
