# SCAN REPLACEMENT
# Every flop becomes its scan twin of the same drive, under its own name. OpenROAD's
# scan_replace would turn dfrtp into the dual-output sdfrbp, which is padded and slower.
set block [ord::get_db_block]
set db [ord::get_db]
set replaced 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+)_([0-9]+)$} $master -> kind drive]} continue
    set twin [$db findMaster "sky130_fd_sc_hd__s${kind}_${drive}"]
    if {$twin eq "NULL"} { set twin [$db findMaster "sky130_fd_sc_hd__s${kind}_1"] }
    if {$twin eq "NULL"} { utl::error FLW 902 "[$inst getName] ($master) has no scan twin." }

    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { lappend pins [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $twin $name]
    foreach {pin net} $pins { [$scan findITerm $pin] connect $net }
    $scan setOrient $orient
    $scan setLocation {*}$location
    $scan setPlacementStatus $status
    incr replaced
}
utl::info FLW 903 "Replaced $replaced flip-flops by scan flip-flops."
