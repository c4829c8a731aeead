set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set channel [expr {round($::env(MACRO_CHANNEL_UM) * $dbu)}]

# MACRO INSTANCES
# Each macro is known by the one component of its hierarchical name that names its role.
set roles {u_cstore u_bank0 u_bank1 u_bank2 u_bank3 u_coef u_bank4 u_bank5 u_bank6 u_bank7}
array set macro {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sky130_sram_2kbyte_1rw1r_32x512_8"} continue
    set found {}
    foreach part [split [$inst getName] {./}] {
        if {$part in $roles} { lappend found $part }
    }
    if {[llength $found] != 1 || [info exists macro($found)]} {
        utl::error FLW 920 "SRAM [$inst getName] does not name exactly one free role of $roles."
    }
    set macro($found) $inst
}
if {[array size macro] != [llength $roles]} {
    utl::error FLW 921 "Found SRAMs for [lsort [array names macro]], expected $roles."
}

# ROWS
# North row in R0 and south row in MX, with port 0 toward the core. The two west macros
# are turned so that their left-edge control pins face the channel to the first bank.
set rows {
    north {u_cstore MY u_bank0 R0 u_bank1 R0 u_bank2 R0 u_bank3 R0}
    south {u_coef R180 u_bank4 MX u_bank5 MX u_bank6 MX u_bank7 MX}
}
foreach {side members} $rows {
    set x [$core xMin]
    foreach {role orient} $members {
        set inst $macro($role)
        set master [$inst getMaster]
        set y [expr {$side eq "north" ? [$core yMax] - [$master getHeight] : [$core yMin]}]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        set box [$inst getBBox]
        if {[$box xMin] != $x || [$box yMin] != $y} {
            utl::error FLW 922 "$role did not land at its place."
        }
        set x [expr {[$box xMax] + $channel}]
    }
}

# CHANNELS
# The channels carry the control pins and the port 1 ties; no other cell may enter them.
foreach {side members} $rows {
    set boxes {}
    foreach {role orient} $members { lappend boxes [$macro($role) getBBox] }
    for {set i 1} {$i < [llength $boxes]} {incr i} {
        set west [lindex $boxes [expr {$i - 1}]]
        set east [lindex $boxes $i]
        odb::dbBlockage_create $block [$west xMax] [$west yMin] [$east xMin] [$west yMax]
    }
}
