# MACRO STRIP FENCES
# Sourced before the repair that follows global placement. Every cell of an SRAM wrapper (its coarse gate, pin registers, write-data, read-data and
# skid registers and their multiplexers) is held in a strip along the macro's port-0 edge,
# so that dout0 drives its two loads over less than 100 um of wire and the wrapper's clock
# branch stays inside the strip. The strip spans the macro's width and STRIP_ROWS rows,
# from the row next to the macro's core-side edge inward. Cells outside the wrappers may
# not enter a strip, so clock and repair buffers that land there are legalized outside it.
# The global placer does not take these regions (with them it computes a negative density in
# each strip and diverges, GPL-0305), so the members are moved here to the nearest point of
# their strip, and the detailed placer legalizes them inside it.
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

    set members {}
    foreach cell [$block getInsts] {
        if {$cell eq $inst} continue
        if {[string first $prefix [$cell getName]] == 0} { lappend members $cell }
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
    foreach cell $members {
        $region addInst $cell
        set master [$cell getMaster]
        lassign [$cell getLocation] x y
        # A register of one macro pin starts right at that pin.
        if {[regexp {[./](read_data|skid_q|data_q|address_q)\\?\[([0-9]+)\\?\]} [$cell getName] -> base bit]} {
            set pin [$inst findITerm "[dict get $pin_of $base]\[$bit\]"]
            if {$pin ne "NULL"} {
                lassign [$pin getAvgXY] found pin_x pin_y
                if {$found} { set x [expr {$pin_x - [$master getWidth] / 2}] }
            }
        }
        set x [expr {min(max($x, $x_low), $x_high - [$master getWidth])}]
        set y [expr {min(max($y, $y_low), $y_high - [$master getHeight])}]
        $cell setLocation $x $y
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
