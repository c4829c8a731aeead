# ECO ROUTE PROCEDURES
# Shared by the ECO sessions that route (eco_clock.tcl, eco_route.tcl, eco_fix.tcl): the detailed
# route with its recovery from pins without access points, the legalization of new cells around
# locked routed cells, and the antenna diode rounds. Kept apart from eco_common.tcl so that the
# ECO's repair and global route (eco.tcl) does not depend on them.

# DETAILED ROUTE
# The global route of a routed database reports congestion, and the router refuses guides
# marked congested (DRT-0352) once the antenna repair has routed its diodes. The marks are
# taken off before each pass, and the detailed router resolves the crowding itself.
proc clear_congested_guides {block} {
    set cleared 0
    foreach net [$block getNets] {
        foreach guide [$net getGuides] {
            if {![$guide isCongested]} continue
            set copy [odb::dbGuide_create $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] 0]
            $copy setIsJumper [$guide isJumper]
            $copy setIsConnectedToTerm [$guide isConnectedToTerm]
            odb::dbGuide_destroy $guide
            incr cleared
        }
    }
    utl::info FLW 985 "ECO: $cleared congested guides unmarked."
}

# A pin that the router finds no access point for stops it (DRT-1231). The pin is named only in
# the log. Its cell moves by one site, alternately right and left, and is legalized with the
# cells within 20 um free to make room and every other cell locked; the wires of the nets on
# every cell that moved are removed, and the router starts again.
proc eco_find_inst {block name} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ ""} $name]] }
    return $inst
}

# Returns the cells that moved.
proc eco_shift_cell {block inst step} {
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {20 * $dbu}]
    set site [[[$inst getMaster] getSite] getWidth]
    set box [$inst getBBox]
    set places [dict create]
    set held {}
    foreach other [$block getInsts] {
        if {$other eq $inst || [$other getPlacementStatus] ne "PLACED"} continue
        set other_box [$other getBBox]
        if {[$other_box xMax] > [$box xMin] - $reach && [$other_box xMin] < [$box xMax] + $reach
            && [$other_box yMax] > [$box yMin] - $reach && [$other_box yMin] < [$box yMax] + $reach} {
            dict set places $other [$other getLocation]
        } else {
            $other setPlacementStatus LOCKED
            lappend held $other
        }
    }
    # Tree buffers can be firm; the cell keeps its status at the new site.
    set status [$inst getPlacementStatus]
    lassign [$inst getLocation] x y
    dict set places $inst [list $x $y]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $step * $site}] $y
    detailed_placement
    foreach other $held { $other setPlacementStatus PLACED }
    $inst setPlacementStatus $status
    set moved {}
    dict for {other place} $places {
        if {[$other getLocation] ne $place} { lappend moved $other }
    }
    return $moved
}

proc route_eco {block route_args} {
    set tried [dict create]
    set log_name $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
    set seen [file size $log_name]
    for {set attempt 1} {1} {incr attempt} {
        clear_congested_guides $block
        if {![catch {detailed_route {*}$route_args} message]} return
        if {![string match *DRT-1231* $message] || $attempt >= 8} {
            error $message
        }
        after 2000
        # Only the lines of this attempt.
        set log [open $log_name]
        seek $log $seen
        set text [read $log]
        set seen [tell $log]
        close $log
        set cells {}
        foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
            lappend cells [file dirname $pin]
        }
        set moved 0
        foreach name [lsort -unique $cells] {
            set inst [eco_find_inst $block $name]
            if {$inst eq "NULL"} {
                error "DRT-1231 names a pin of $name, which is no cell of the design."
            }
            # The legalizer can put the cell back on its own site; it then tries one more site.
            set count [expr {[dict exists $tried $name] ? [dict get $tried $name] : 0}]
            set shifted {}
            while {[lsearch -exact $shifted $inst] < 0 && $count < 8} {
                incr count
                set shifted [eco_shift_cell $block $inst [expr {($count + 1) / 2 * ($count % 2 ? 1 : -1)}]]
            }
            dict set tried $name $count
            if {[lsearch -exact $shifted $inst] < 0} continue
            foreach cell $shifted {
                foreach iterm [$cell getITerms] {
                    set net [$iterm getNet]
                    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
                    set wire [$net getWire]
                    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
                }
            }
            incr moved
            utl::warn FLW 988 "ECO: no access point on a pin of $name; it and [expr {[llength $shifted] - 1}] cells beside it moved, and their nets are routed again."
        }
        if {$moved == 0} {
            error "$message, and no cell that it names could move."
        }
        global_connect
    }
}

# LEGALIZING NEW CELLS
# Diodes and other new cells are legalized with the padding, every routed cell locked, before the
# router joins them. A routed diode that moved would leave its wire behind (DRT-0206).
proc legalize_new_cells {block before} {
    set held {}
    foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
}

# ANTENNA DIODE ROUNDS
# Diodes on the nets still over the ratio, legalized and routed, a round at a time. The repair
# routes the nets of its diodes again on new guides, so a non-leaf clock net among them gets its
# guides lifted again before the detailed route: in run P6, 22 such nets ended with 2.8 mm below
# met3.
proc diode_rounds {block rounds clock_names route_args label} {
    for {set round 1} {$round <= $rounds} {incr round} {
        set violations [check_antennas]
        utl::info FLW 981 "$label, diode round $round: $violations nets over the antenna ratio."
        if {$violations == 0} break
        set before [dict create]
        foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
        if {![repair_antennas -ratio_margin 10]} break
        legalize_new_cells $block $before
        global_connect
        set diode_nets [dict create]
        foreach inst [$block getInsts] {
            if {[dict exists $before [$inst getName]]} continue
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getName] in $clock_names} { dict set diode_nets [$net getName] $net }
            }
        }
        set lifted [lift_clock_guides $block [dict values $diode_nets]]
        utl::info FLW 984 "$label, diode round $round: $lifted guides of [dict size $diode_nets] non-leaf clock nets with new diodes moved to met3 and met4."
        route_eco $block $route_args
    }
}
