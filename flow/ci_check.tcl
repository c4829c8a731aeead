read_db $::env(CI_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set failures 0

proc fail {message} {
    upvar failures failures
    puts "FAIL $message"
    incr failures
}

# MACROS
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        fail "$name lies outside the die"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        fail "$name is off the manufacturing grid"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fail "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
        }
    }
}
puts "macros checked: [llength $macros]"

# SUPPLIES
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
            incr open_pins
            if {$open_pins <= 10} { fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a supply net" }
        }
    }
}
if {$open_pins > 10} { fail "[expr {$open_pins - 10}] further supply pins are not on a supply net" }

# Cells need not sit on rails yet, so the grid is checked as drawn and each macro for the
# vias that join its ring.
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    if {[llength [$net getBTerms]] == 0} { fail "[$net getName] has no block pin" }
    if {[catch { check_power_grid -net [$net getName] -floorplanning } message]} {
        fail "[$net getName] grid: $message"
    }
    set vias {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} { lappend vias [$box getViaXY] }
        }
    }
    foreach inst $macros {
        set box [$inst getBBox]
        set joined 0
        foreach xy $vias {
            lassign $xy x y
            if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} { incr joined }
        }
        if {$joined == 0} { fail "[$inst getName] has no via to [$net getName]" }
    }
}

if {$failures} {
    puts "CI CHECK FAILED: $failures"
    exit 1
}
puts "CI CHECK PASSED"
