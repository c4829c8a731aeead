# ECO PROCEDURES
# Shared by every ECO session (eco_session.tcl): snapshots of cells and nets, the count of what
# changed, and the placement check. The procedures of the detailed route are in eco_route_procs.tcl.

# A failed placement check is reported, not fatal: the layout checks judge padding at sign-off.
proc report_placement_check {} {
    if {[catch {check_placement -verbose} message]} {
        utl::warn FLW 983 "ECO placement check: $message"
    }
}

# SNAPSHOT
# Each net's pins and each cell's master and place, so that the log counts what the repairs
# changed.
proc net_signature {net} {
    return [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}

proc cell_signature {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc eco_snapshot {block} {
    set nets [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        dict set nets [$net getName] [net_signature $net]
    }
    set cells [dict create]
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [cell_signature $inst]
    }
    return [list $cells $nets]
}


# CHANGED CELLS AND NETS
# The names of the signal nets on new, resized or moved cells and of the nets whose pins changed,
# and the number of such cells.
proc eco_touched {block cell_before net_before} {
    set changed_cells 0
    set touched [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $cell_before $name] && [dict get $cell_before $name] eq [cell_signature $inst]} continue
        incr changed_cells
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] 1 }
        }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        if {![dict exists $net_before $name] || [dict get $net_before $name] ne [net_signature $net]} {
            dict set touched $name 1
        }
    }
    return [list $changed_cells [dict keys $touched]]
}

proc eco_changes {block cell_before net_before} {
    lassign [eco_touched $block $cell_before $net_before] changed_cells touched
    return "$changed_cells cells new, resized or moved; [llength $touched] nets touched"
}
