# deliberate test bug: one standard cell loses its VPWR connection, as the CI check must catch.
read_db $::env(FAULT_DB)
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isCore] && [set iterm [$inst findITerm VPWR]] ne "NULL" && [$iterm getNet] ne "NULL"} {
        $iterm disconnect
        puts "fault: [$inst getName]/VPWR disconnected"
        break
    }
}
write_db $::env(FAULT_DB)
