# NAMES WITHOUT BRACKETS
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
