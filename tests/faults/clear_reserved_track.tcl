# deliberate test bug: the obstruction on one reserved met3 track is removed, as a floorplan check must catch.
read_db $::env(FAULT_DB)
set block [ord::get_db_block]
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "met3" && [$box xMin] == [[$block getDieArea] xMin]} {
        puts "fault: reserved track at [expr {[$box yMin] / 1000.0}] um cleared"
        odb::dbObstruction_destroy $obstruction
        break
    }
}
write_db $::env(FAULT_DB)
