# NAMES WITHOUT BRACKETS, SUPPLY PINS OF HELD CELLS
# Scan port buffers and nets of older placements carry the port's bus index in a
# plain name (scan_port_scan_in[0]_buf). Extraction writes it escaped, and sign-off's SPEF then
# no longer matches the netlist, so such names lose their brackets before the final database.
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match {scan_port_*\[*} $name]} {
        $inst rename [string map {[ _ ] ""} $name]
        incr renamed
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {[string match {scan_port_*\[*} $name]} {
        $net rename [string map {[ _ ] ""} $name]
        incr renamed
    }
}
utl::info FLW 990 "Renamed $renamed scan port buffers and nets."

# SUPPLY PINS OF HELD CELLS
# global_connect skips a cell marked do-not-touch (ODB-0383), so the delay chains that
# scan_port_delay.tcl holds never had their supply pins on VPWR and VGND: run P6's sign-off
# found 116 such pins on 29 cells (grid) and could not count their current (ir). Each held cell
# is released for the connection and held again.
set held {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend held $inst
    }
}
global_connect
foreach inst $held {
    $inst setDoNotTouch 1
}
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr loose }
    }
}
if {$loose > 0} {
    utl::error FLW 996 "$loose supply pins are on no net after global_connect."
}
utl::info FLW 997 "[llength $held] held cells joined to the supply nets; every supply pin is on a net."
