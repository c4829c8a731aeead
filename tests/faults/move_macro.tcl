# deliberate test bug: u_bank1 moved 30 um west onto u_bank0, as the CI check must catch.
read_db $::env(FAULT_DB)
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "sky130_sram_2kbyte_1rw1r_32x512_8" && [string match *u_bank1* [$inst getName]]} {
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x - 30000}] $y
        $inst setPlacementStatus FIRM
        puts "fault: [$inst getName] moved onto its west neighbour"
    }
}
write_db $::env(FAULT_DB)
