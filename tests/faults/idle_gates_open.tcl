# deliberate test bug: every clock gate's GATE pin tied high, so no gate closes at idle, as the idle-power ratio must catch.
read_db $::env(FAULT_DB)
set block [ord::get_db_block]

set tie [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1] idle_gates_open_tie]
set high [odb::dbNet_create $block idle_gates_open_high]
[$tie findITerm HI] connect $high

set tied 0
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} continue
    if {!$tied} {
        # The tie sits on the first gate, so that placement parasitics see a placed driver.
        set location [$inst getLocation]
        $tie setLocation [lindex $location 0] [lindex $location 1]
        $tie setPlacementStatus PLACED
    }
    set pin [$inst findITerm GATE]
    $pin disconnect
    $pin connect $high
    incr tied
}
if {$tied == 0} {
    puts "fault: no sky130_fd_sc_hd__sdlclkp_* in $::env(FAULT_DB)"
    exit 1
}
puts "fault: GATE of $tied clock gates tied to [$tie getName]/HI"
write_db $::env(FAULT_OUT)
