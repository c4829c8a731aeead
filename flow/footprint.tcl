set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set met3 [$tech findLayer met3]

set sram [[ord::get_db] findMaster sky130_sram_2kbyte_1rw1r_32x512_8]
set band_low [expr {[$core yMin] + [$sram getHeight]}]
set band_high [expr {[$core yMax] - [$sram getHeight]}]

# Met3 track centres above the lower rail of the row at y
set track_ys [[$block findTrackGrid $met3] getGridY]
proc tracks_above {track_ys row_y row_height} {
    set found {}
    foreach y $track_ys {
        if {$y > $row_y && $y < $row_y + $row_height} { lappend found $y }
    }
    return [lsort -integer $found]
}

# BAND ROWS
set band_rows {}
foreach row [$block getRows] {
    set row_y [lindex [$row getOrigin] 1]
    set row_height [[$row getSite] getHeight]
    if {$row_y >= $band_low && $row_y + $row_height <= $band_high} {
        lappend band_rows [list $row_y [tracks_above $track_ys $row_y $row_height]]
    }
}
set band_rows [lsort -integer -index 0 -unique $band_rows]

# RESERVED TRACKS
# The second met3 track above each row's lower rail belongs to the chip. A minimum-width
# obstruction on it across the whole die keeps every block shape off it.
# The reserved phase continues past the last rows: a track in that phase just above the
# south macros' top edge or just below the north macros' bottom edge lies between the
# macro rows too, so it is blocked as well.
set half_width [expr {[$met3 getWidth] / 2}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach row $band_rows {
    lassign $row row_y tracks
    if {[llength $tracks] != 4 || [lindex $tracks 1] - $row_y != round(1.02 * $dbu)} {
        utl::error FLW 910 "Row at [expr {double($row_y) / $dbu}] um has met3 tracks at\
            offsets other than 0.34, 1.02, 1.70 and 2.38 um: the core origin is off the 0.68 um grid."
    }
}
set phase [lindex [lindex [lindex $band_rows 0] 1] 1]
set reserved 0
foreach y $track_ys {
    if {$y <= $band_low || $y >= $band_high || ($y - $phase) % $row_height != 0} continue
    odb::dbObstruction_create $block $met3 [$die xMin] [expr {$y - $half_width}] [$die xMax] [expr {$y + $half_width}]
    incr reserved
}
utl::info FLW 911 "Reserved met3 tracks blocked: $reserved, from [expr {double($band_low) / $dbu}]\
    to [expr {double($band_high) / $dbu}] um."

# PINS
# West and east pins sit on the 1.70 um track of every second band row, centred on the band.
# That track is neither reserved nor crossed by the rail via stacks.
proc bus {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} { lappend bits "$name\[$i\]" }
    return $bits
}
set west_pins [concat [bus scan_in 8] scan_en test_mode core_rst_n fe_rst_n fe_ready fe_valid \
                   [lrange [bus fe_data 32] 0 15] fe_clk [lrange [bus fe_data 32] 16 31]]
set east_pins [concat [bus scan_out 8] dm_ready dm_valid [bus dm_data 32]]

set placed {}
foreach {edge pins x} [list west $west_pins [$die xMin] east $east_pins [$die xMax]] {
    set slots [llength $pins]
    set first [expr {([llength $band_rows] - 2 * $slots) / 2}]
    if {$first < 0} { utl::error FLW 912 "The band has too few rows for $slots $edge pins." }
    foreach name $pins {
        set y [lindex [lindex $band_rows $first] 1 2]
        place_pin -pin_name $name -layer met3 -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -pin_size {1.2 0.3} -force_to_die_boundary
        lappend placed $name
        incr first 2
    }
}

# core_clk enters on met4 in the channel between u_bank1 and u_bank2, above the slice array.
set channel [expr {round($::env(MACRO_CHANNEL_UM) * $dbu)}]
set clock_x [expr {[$core xMin] + 3 * [$sram getWidth] + 2 * $channel + $channel / 2}]
set met4_xs [[$block findTrackGrid [$tech findLayer met4]] getGridX]
set clock_track [lindex [lsort -integer [lmap x $met4_xs { expr {abs($x - $clock_x)} }]] 0]
foreach x $met4_xs {
    if {abs($x - $clock_x) == $clock_track} { set clock_x $x; break }
}
place_pin -pin_name core_clk -layer met4 -location [list [expr {double($clock_x) / $dbu}] [expr {double([$die yMax]) / $dbu}]] \
    -pin_size {0.3 1.2} -force_to_die_boundary
lappend placed core_clk

foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $placed} {
        utl::error FLW 913 "Port [$bterm getName] has no edge in the pin plan."
    }
}
