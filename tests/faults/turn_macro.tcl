# deliberate test bug: u_bank2 turned to MX in place, as a floorplan check must catch.
read_db $::env(FAULT_DB)
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "sky130_sram_2kbyte_1rw1r_32x512_8" && [string match *u_bank2* [$inst getName]]} {
        set box [$inst getBBox]
        $inst setPlacementStatus PLACED
        $inst setOrient MX
        $inst setLocation [$box xMin] [$box yMin]
        $inst setPlacementStatus FIRM
    }
}
write_db $::env(FAULT_DB)
