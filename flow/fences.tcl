# MACRO STRIP FENCES
# Sourced before the repair that follows global placement. The registers, clock gates and
# ties of each SRAM wrapper are held in a strip along the macro's port-0 edge, so that dout0
# drives its two loads over less than 100 um of wire and the wrapper's clock branch stays
# inside the strip. The strip spans the macro's width and eight rows, from the row next to
# the macro's core-side edge inward. Other cells may not enter a strip, so clock and repair
# buffers that land there are legalized outside it. The global placer does not take these
# regions (with them it computes a negative density in each strip and diverges, GPL-0305),
# so the members are moved here and the detailed placer legalizes them inside their strip.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set strip_rows 8
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set pin_of {read_data dout0 skid_q dout0 data_q din0 address_q addr0}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sky130_sram_2kbyte_1rw1r_32x512_8"} { lappend macros $inst }
}
if {[llength $macros] != 10} {
    utl::error FLW 940 "Found [llength $macros] SRAM macros, expected 10."
}

# The lowest and highest row origins next to each macro's core-side edge.
set row_ys {}
foreach row [$block getRows] { lappend row_ys [lindex [$row getOrigin] 1] }
set row_ys [lsort -integer -unique $row_ys]

foreach inst $macros {
    set name [$inst getName]
    # The wrapper's cells share the macro's name up to its last component.
    regexp {^(.*[./])u_macro$} $name -> prefix
    if {![info exists prefix]} {
        utl::error FLW 941 "Macro $name is not named <wrapper>/u_macro."
    }
    set box [$inst getBBox]
    set north [expr {[$box yMax] == [$core yMax]}]
    if {!$north && [$box yMin] != [$core yMin]} {
        utl::error FLW 942 "Macro $name lies on neither core edge."
    }
    # Rows that lie wholly outside the macro, nearest its core-side edge first.
    if {$north} {
        set candidates [lsort -integer -decreasing [lmap y $row_ys {expr {$y + $row_height <= [$box yMin] ? $y : [continue]}}]]
    } else {
        set candidates [lsort -integer [lmap y $row_ys {expr {$y >= [$box yMax] ? $y : [continue]}}]]
    }
    set strip [lrange $candidates 0 [expr {$strip_rows - 1}]]
    set y_low [tcl::mathfunc::min {*}$strip]
    set y_high [expr {[tcl::mathfunc::max {*}$strip] + $row_height}]

    # Only the wrapper's registers, clock gates and ties go into the strip. Its multiplexers
    # and repair buffers stay where global placement put them: clamped into the strip, the
    # write-data multiplexers of an east bank piled up at its west end (177 cells in 90 um).
    set members {}
    foreach cell [$block getInsts] {
        if {$cell eq $inst} continue
        if {[string first $prefix [$cell getName]] != 0} continue
        if {![regexp {__(s?dfx|s?dfr|s?dfs|sdlclkp|dlclkp|conb)} [[$cell getMaster] getName]]} continue
        lappend members $cell
    }
    if {[llength $members] < 100} {
        utl::error FLW 943 "Wrapper $prefix has only [llength $members] cells; expected its registers."
    }
    set region_name "strip_[string map {. _ / _} [string trimright $prefix ./]]"
    set region [odb::dbRegion_create $block $region_name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [$box xMin] $y_low [$box xMax] $y_high
    set x_low [$box xMin]
    set x_high [$box xMax]
    foreach cell $members { $region addInst $cell }

    # PIN REGISTERS AT THEIR PINS
    set anchored {}
    set position {}
    foreach cell $members {
        if {![regexp {[./](read_data|skid_q|data_q|address_q)\\?\[([0-9]+)\\?\]} [$cell getName] -> base bit]} continue
        set pin [$inst findITerm "[dict get $pin_of $base]\[$bit\]"]
        if {$pin eq "NULL"} continue
        lassign [$pin getAvgXY] found pin_x pin_y
        if {!$found} continue
        dict set position $cell [expr {$pin_x - [[$cell getMaster] getWidth] / 2}]
        dict set anchored $cell 1
    }

    # OTHER MEMBERS AMONG THEIR NEIGHBOURS
    # Clamped to the strip, the members that global placement left beyond its ends pile up
    # there (205 read multiplexer cells in one 90 um knot), which no router can reach. Each one
    # is moved to the mean x of the cells it shares a small net with, a few passes over the
    # strip, so that a bit's logic follows its pin register.
    foreach cell $members {
        if {![dict exists $anchored $cell]} { dict set position $cell [lindex [$cell getLocation] 0] }
    }
    for {set pass 0} {$pass < 4} {incr pass} {
        foreach cell $members {
            if {[dict exists $anchored $cell]} continue
            set sum 0.0
            set count 0
            foreach iterm [$cell getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
                set terms [$net getITerms]
                if {[llength $terms] > 12} continue
                foreach other $terms {
                    set neighbour [$other getInst]
                    if {$neighbour eq $cell || $neighbour eq $inst} continue
                    if {[dict exists $position $neighbour]} {
                        set sum [expr {$sum + [dict get $position $neighbour]}]
                    } else {
                        set sum [expr {$sum + [lindex [$neighbour getLocation] 0]}]
                    }
                    incr count
                }
            }
            if {$count > 0} { dict set position $cell [expr {int($sum / $count)}] }
        }
    }

    # ROWS
    # Members are dealt over the strip's rows in turn, so that the rows fill evenly.
    set index 0
    foreach cell $members {
        set master [$cell getMaster]
        set x [expr {min(max([dict get $position $cell], $x_low), $x_high - [$master getWidth])}]
        set y [lindex $strip [expr {$index % [llength $strip]}]]
        $cell setLocation $x $y
        incr index
    }
    set area 0
    foreach cell $members {
        set master [$cell getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set strip_area [expr {double([$box xMax] - [$box xMin]) * ($y_high - $y_low)}]
    utl::info FLW 944 [format "%s: %d cells, %.0f um2 in a strip of %.1f x %.1f um (%.0f%%)." \
        $region_name [llength $members] [expr {$area / $dbu / $dbu}] \
        [expr {double([$box xMax] - [$box xMin]) / $dbu}] [expr {double($y_high - $y_low) / $dbu}] \
        [expr {100.0 * $area / $strip_area}]]
    unset prefix
}
