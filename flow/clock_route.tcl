# NON-LEAF CLOCK NETS ROUTED FIRST, ON MET3 AND MET4
# The specification keeps non-leaf clock nets on met3 and met4 (architecture, clock tree). The
# detailed router takes no layer range for a single net: with the guides of these nets lifted to
# met3 and met4 (clock_guides.tcl) it still laid 351 segments below met3 in run P8, most of them
# short met2 jogs between met3 tracks beside the met4 straps, where the rail via stacks cut the
# met3 tracks and met4 itself is taken. Here the non-leaf clock nets are routed alone, before
# every other net, with met1 and met2 blocked everywhere except in small windows around the pins
# of these nets, so that the only way between two pins is met3 and met4 (eco_clock.tcl, one
# session per round). Where the windows of neighbouring pins meet, a net can still run below met3
# from one pin to the next: such nets are routed again in the next round with windows around
# their own pins only, every other clock net FIXED. The routes stay FIXED, so that the detailed
# route of all other nets routes around them and does not rip them up (eco_route.tcl).
#
# After the route of every other net, and after the ECO fix stage, the clock repair rounds
# (clock_repair.tcl) route again the non-leaf clock nets that have wire below met3 or no wire,
# with every other net FIXED and met1 and met2 blocked outside windows around their own pins.
#
# The router keeps its own copy of the design from its first run in a session: blockages made
# or removed later, and wire types changed later, are not seen by it (a second route in one
# session met the first route's blockages again in a probe of run P10). Each round therefore runs
# in a session of its own, and the wire types are set before the session's first route. The
# antenna check reads a FIXED net as unrouted and builds a wire for it from its guides, so every
# FIXED net is ROUTED again before the check, after the session's route.
#
# Probes on run P8's routed database (runs/pass10.rst): the nets alone with no blockage kept
# 282 segments below met3; with 0.5 um windows on a 0.46 x 0.68 um grid, 16 remained after one
# route, with no router marker.

# The window around each pin (beyond the pin's box) and the grid that the blockages follow.
set ::clock_route_window_um 0.5
set ::clock_route_grid_um {0.46 0.68}
# Reach of a pin's climb, as scripts/check_floorplan.py counts it (one global-routing cell).
set ::clock_route_reach_um 6.9
# The window around the own pins of a net routed again in rounds 2 and 3 (within the reach). In
# probes on run P8's database, 0.5 um left 23 router markers in the dense entry buffers, 3 um
# none, but with 12 segments that ran from pin to pin there; a third round at 1 um left 4. In
# run P10 a fourth round at 0.75 um left 10 markers on 4 nets.
set ::clock_route_own_window_um {0.5 3.0 1.0}
# The antenna margin of the clock rounds, in percent of each required ratio: the same as the
# diode rounds' repair (eco_route_procs.tcl), so that they give no FIXED clock net a diode.
set ::clock_route_antenna_margin 10

# Re-encodes a net's routed wire with another wire type (ROUTED or FIXED), path by path; the
# shapes stay as they are. The decoder gives Tcl no rectangle, so the four values of each RECT
# opcode (14) are read from the wire's data, where they start at that opcode, in decoder order.
proc wire_set_type {net type} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0 }
    set rects {}
    for {set i 0} {$i < [$wire length]} {incr i} {
        if {([$wire getOpcode $i] & 31) == 14} {
            lappend rects [list [$wire getData $i] [$wire getData [expr {$i + 1}]] \
                [$wire getData [expr {$i + 2}]] [$wire getData [expr {$i + 3}]]]
        }
    }
    set dec [odb::dbWireDecoder]
    $dec begin $wire
    set ops {}
    for {set op [$dec next]} {$op != 12} {set op [$dec next]} {
        switch -- $op {
            0 { lappend ops [list path [$dec getLayer]] }
            1 { lappend ops [list junction [$dec getJunctionValue]] }
            2 { lappend ops [list short [$dec getJunctionValue] [$dec getLayer]] }
            3 { lappend ops [list vwire [$dec getJunctionValue] [$dec getLayer]] }
            4 { lappend ops [list point [$dec getJunctionId] {*}[$dec getPoint]] }
            5 { lappend ops [list point_ext [$dec getJunctionId] {*}[$dec getPoint_ext]] }
            6 { lappend ops [list via [$dec getJunctionId] [$dec getVia]] }
            7 { lappend ops [list tech_via [$dec getJunctionId] [$dec getTechVia]] }
            8 {
                if {[llength $rects] == 0} { error "wire_set_type: [$net getName] has more RECT opcodes than rectangles" }
                lappend ops [list rect {*}[lindex $rects 0]]
                set rects [lrange $rects 1 end]
            }
            9 { lappend ops [list iterm [$dec getITerm]] }
            10 { lappend ops [list bterm [$dec getBTerm]] }
            default { error "wire_set_type: opcode $op on [$net getName] is not handled" }
        }
    }
    odb::dbWire_destroy $wire
    set wire [odb::dbWire_create $net]
    set enc [odb::dbWireEncoder]
    $enc begin $wire
    set ids [dict create]
    foreach item $ops {
        set args [lassign $item kind]
        switch -- $kind {
            path { $enc newPath [lindex $args 0] $type }
            junction { $enc newPath [dict get $ids [lindex $args 0]] $type }
            short { $enc newPathShort [dict get $ids [lindex $args 0]] [lindex $args 1] $type }
            vwire { $enc newPathVirtualWire [dict get $ids [lindex $args 0]] [lindex $args 1] $type }
            point { dict set ids [lindex $args 0] [$enc addPoint [lindex $args 1] [lindex $args 2]] }
            point_ext { dict set ids [lindex $args 0] [$enc addPoint [lindex $args 1] [lindex $args 2] [lindex $args 3]] }
            via { dict set ids [lindex $args 0] [$enc addVia [lindex $args 1]] }
            tech_via { dict set ids [lindex $args 0] [$enc addTechVia [lindex $args 1]] }
            rect { $enc addRect {*}$args }
            iterm { $enc addITerm [lindex $args 0] }
            bterm { $enc addBTerm [lindex $args 0] }
        }
    }
    $enc end
    $net setWireType $type
    return 1
}

proc clock_route_pin_boxes {net} {
    set boxes {}
    foreach iterm [$net getITerms] { lappend boxes [$iterm getBBox] }
    foreach bterm [$net getBTerms] { lappend boxes [$bterm getBBox] }
    return $boxes
}

# The wire segments of a net below met3 that lie beyond its pins' climb, as the project's check
# counts them: {layer xmin ymin xmax ymax} each.
proc clock_route_low_segments {net reach} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set windows {}
    foreach box [clock_route_pin_boxes $net] {
        lappend windows [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
            [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
    set low {}
    set itr [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $itr begin $wire
    while {[$itr getNextPath $path]} {
        while {[$itr getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} continue
            set layer [[$shape getTechLayer] getName]
            if {$layer ni {li1 met1 met2}} continue
            set r [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            set inside 0
            foreach w $windows {
                if {[lindex $w 0] <= [lindex $r 0] && [lindex $w 1] <= [lindex $r 1]
                    && [lindex $r 2] <= [lindex $w 2] && [lindex $r 3] <= [lindex $w 3]} {
                    set inside 1
                    break
                }
            }
            if {!$inside} { lappend low [list $layer {*}$r] }
        }
    }
    return $low
}

# met1 and met2 blockages, except the grid cells that meet a pin box of the given nets widened by
# the window. With local 0 they cover the die; otherwise only each net's own pin area, widened
# by the margin, so that the wires of other nets further away are not touched. With local 2 a
# net whose pins span more than 60 um gets no blockage area: in a routed design its area would
# cover the met1 and met2 of every signal net across it.
proc clock_route_window_blockages {block nets window_um local} {
    set tech [ord::get_db_tech]
    set dbu [$block getDbUnitsPerMicron]
    lassign $::clock_route_grid_um gx gy
    set cellx [expr {round($gx * $dbu)}]
    set celly [expr {round($gy * $dbu)}]
    set win [expr {round($window_um * $dbu)}]
    set margin [expr {round(10.0 * $dbu)}]
    set die [$block getDieArea]
    set nx [expr {([$die xMax] - [$die xMin] + $cellx - 1) / $cellx}]
    set ny [expr {([$die yMax] - [$die yMin] + $celly - 1) / $celly}]
    set free [dict create]
    set regions {}
    foreach net $nets {
        set boxes [clock_route_pin_boxes $net]
        foreach box $boxes {
            set i0 [expr {max(0, ([$box xMin] - $win - [$die xMin]) / $cellx)}]
            set i1 [expr {min($nx - 1, ([$box xMax] + $win - [$die xMin]) / $cellx)}]
            set j0 [expr {max(0, ([$box yMin] - $win - [$die yMin]) / $celly)}]
            set j1 [expr {min($ny - 1, ([$box yMax] + $win - [$die yMin]) / $celly)}]
            for {set j $j0} {$j <= $j1} {incr j} {
                for {set i $i0} {$i <= $i1} {incr i} { dict set free $j $i 1 }
            }
        }
        if {$local && [llength $boxes] > 0} {
            set x0 [lindex [lsort -integer [lmap b $boxes {$b xMin}]] 0]
            set y0 [lindex [lsort -integer [lmap b $boxes {$b yMin}]] 0]
            set x1 [lindex [lsort -integer [lmap b $boxes {$b xMax}]] end]
            set y1 [lindex [lsort -integer [lmap b $boxes {$b yMax}]] end]
            if {$local == 2 && max($x1 - $x0, $y1 - $y0) > 60 * $dbu} continue
            lappend regions [list \
                [expr {max(0, ($x0 - $margin - [$die xMin]) / $cellx)}] \
                [expr {max(0, ($y0 - $margin - [$die yMin]) / $celly)}] \
                [expr {min($nx, ($x1 + $margin - [$die xMin]) / $cellx + 1)}] \
                [expr {min($ny, ($y1 + $margin - [$die yMin]) / $celly + 1)}]]
        }
    }
    if {!$local} { set regions [list [list 0 0 $nx $ny]] }
    set blockages {}
    foreach layer_name {met1 met2} {
        set layer [$tech findLayer $layer_name]
        foreach region $regions {
            lassign $region ri0 rj0 ri1 rj1
            for {set j $rj0} {$j < $rj1} {incr j} {
                set y0 [expr {[$die yMin] + $j * $celly}]
                set y1 [expr {min([$die yMax], $y0 + $celly)}]
                set cols {}
                if {[dict exists $free $j]} {
                    foreach i [lsort -integer [dict keys [dict get $free $j]]] {
                        if {$i >= $ri0 && $i < $ri1} { lappend cols $i }
                    }
                }
                set start $ri0
                foreach i [concat $cols $ri1] {
                    if {$i > $start} {
                        lappend blockages [odb::dbObstruction_create $block $layer \
                            [expr {[$die xMin] + $start * $cellx}] $y0 \
                            [expr {min([$die xMax], [$die xMin] + $i * $cellx)}] $y1]
                    }
                    set start [expr {$i + 1}]
                }
            }
        }
    }
    return $blockages
}

# The guides of every net outside the given dictionary of names are kept aside, so that the
# router leaves those nets alone, and put back by clock_route_restore_guides.
proc clock_route_hide_guides {block keep} {
    set saved {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
        if {[dict exists $keep [$net getName]]} continue
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend saved [list $net [$guide getLayer] [$guide getViaLayer] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isJumper] [$guide isConnectedToTerm]]
        }
        $net clearGuides
    }
    return $saved
}

proc clock_route_restore_guides {saved} {
    foreach item $saved {
        lassign $item net layer via x0 y0 x1 y1 jumper term
        set guide [odb::dbGuide_create $net $layer $via [odb::new_Rect $x0 $y0 $x1 $y1] 0]
        $guide setIsJumper $jumper
        $guide setIsConnectedToTerm $term
    }
}

# ANTENNA CHECK WITH A MARGIN
# The antenna check reports a ratio only as over or within the limit; its verbose report of one
# net gives every ratio with its required value. A pin is taken when any ratio exceeds its
# required value less the margin (required values of zero do not apply). Returns {net pin}
# pairs. A report that is missing, or a line that is not read, stops the session.
proc antenna_margin_pins {block nets margin} {
    set report $::env(REPORTS_DIR)/$::env(ECO_STEM)_antenna_net.rpt
    set factor [expr {1.0 - $margin / 100.0}]
    set pins {}
    foreach net $nets {
        set wire [$net getWire]
        if {$wire eq "NULL" || [$wire length] == 0} continue
        set name [$net getName]
        file delete $report
        check_antennas -net $name -verbose -report_file $report
        if {![file exists $report]} { utl::error FLW 966 "Antenna check of $name wrote no report." }
        set file [open $report]
        set lines [split [read $file] \n]
        close $file
        set pin ""
        set value ""
        set seen_net 0
        foreach line $lines {
            if {[string trim $line] eq ""} continue
            if {[regexp {^Net:\s+(\S+)} $line -> reported]} {
                set seen_net 1
                continue
            }
            if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} continue
            if {[regexp {^\s+Layer:\s+\S+} $line]} continue
            if {[regexp {^\s+(Partial|Cumulative) (side )?area ratio:\s+([-0-9.eE+]+)} $line -> kind side value]} continue
            if {[regexp {^\s+Required ratio:\s+([-0-9.eE+]+)} $line -> required]} {
                if {$value eq "" || $pin eq ""} { utl::error FLW 966 "Antenna report of $name: a required ratio without a ratio: $line" }
                if {$required > 0 && $value > $factor * $required && [lsearch -exact $pins [list $name $pin]] < 0} {
                    lappend pins [list $name $pin]
                }
                set value ""
                continue
            }
            utl::error FLW 966 "Antenna report of $name: line not read: $line"
        }
        if {!$seen_net} { utl::error FLW 966 "Antenna report of $name names no net." }
    }
    file delete $report
    return $pins
}

# A diode beside each given clock pin, legalized with every other cell held; the nets that get
# one lose their wires, so that the next round routes them with the diode's pin. The flow's
# repair_antennas is not used here: in a session with only the clock nets routed it judged the
# other nets on routes of its own and placed 96 diodes (probe on run P8's database).
proc clock_route_add_diodes {block pins} {
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
    set before [dict create]
    foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
    set nets [dict create]
    set count 0
    foreach item $pins {
        lassign $item net_name pin_name
        set net [$block findNet $net_name]
        set iterm [$block findITerm $pin_name]
        if {$net eq "NULL" || $iterm eq "NULL"} { utl::error FLW 966 "No net $net_name or pin $pin_name for a diode." }
        set box [[$iterm getInst] getBBox]
        for {set n [incr count]} {[$block findInst clock_diode_$n] ne "NULL"} {incr n} {}
        set count $n
        set inst [odb::dbInst_create $block $master clock_diode_$n]
        $inst setLocation [$box xMin] [$box yMin]
        $inst setPlacementStatus PLACED
        [$inst findITerm DIODE] connect $net
        dict set nets $net_name $net
    }
    if {[llength $pins] > 0} {
        legalize_new_cells $block $before
        global_connect
    }
    foreach net [dict values $nets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    return [dict values $nets]
}

# The names of the nets in a router marker report.
proc marker_nets {report} {
    set names [dict create]
    if {[file exists $report]} {
        set file [open $report]
        foreach {match name} [regexp -all -inline {net:(\S+)} [read $file]] { dict set names $name 1 }
        close $file
    }
    return $names
}

proc route_args_report {route_args} {
    return [lindex $route_args [expr {[lsearch -exact $route_args -output_drc] + 1}]]
}

proc clock_route_low_count {nets reach} {
    set low 0
    set low_nets 0
    foreach net $nets {
        set n [llength [clock_route_low_segments $net $reach]]
        incr low $n
        if {$n > 0} { incr low_nets }
    }
    return [list $low $low_nets]
}

# One round, in a session of its own, before the session's first detailed route. Round 1 routes
# every non-leaf clock net with windows around all their pins; later rounds route only the nets
# without a wire (new diodes) or with wire below met3 beyond their pins' climb, with windows
# around their own pins only and the other clock nets FIXED. Every other net has its guides kept
# aside meanwhile. A clock net that the router leaves in a marker loses its wire, and the clock
# nets over the antenna ratio less the margin get diodes and lose their wires; both are routed in
# the next round, or with every other net after the last one. At the end every routed non-leaf
# clock net is FIXED. Returns the segments left below met3.
proc clock_route_round {block round route_args label} {
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {round($::clock_route_reach_um * $dbu)}]
    set nets [clock_guides_nonleaf_nets $block]
    set names [dict create]
    foreach net $nets { dict set names [$net getName] 1 }
    set route {}
    foreach net $nets {
        set wire [$net getWire]
        if {$round == 1} {
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
            lappend route $net
        } elseif {$wire eq "NULL" || [$wire length] == 0} {
            lappend route $net
        } elseif {[llength [clock_route_low_segments $net $reach]] > 0} {
            odb::dbWire_destroy $wire
            lappend route $net
        }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [dict exists $names [$net getName]]} continue
        set wire [$net getWire]
        if {$wire ne "NULL" && [$wire length] > 0} {
            utl::error FLW 969 "$label: [$net getName] is routed; the clock rounds come before every other route."
        }
    }
    foreach net $nets {
        if {[$net getWire] ne "NULL"} { wire_set_type $net FIXED }
    }
    if {[llength $route] > 0} {
        clear_congested_guides $block
        set saved [clock_route_hide_guides $block $names]
        if {$round == 1} {
            set blockages [clock_route_window_blockages $block $route $::clock_route_window_um 0]
        } else {
            set window [lindex $::clock_route_own_window_um [expr {min($round, [llength $::clock_route_own_window_um]) - 1}]]
            set blockages [clock_route_window_blockages $block $route $window 1]
        }
        utl::info FLW 970 "$label: [llength $route] of [llength $nets] non-leaf clock nets routed, met1 and met2 blocked by [llength $blockages] shapes outside the windows of their pins."
        route_eco $block $route_args
        foreach blockage $blockages { odb::dbObstruction_destroy $blockage }
        clock_route_restore_guides $saved
        set marked 0
        foreach name [dict keys [marker_nets [route_args_report $route_args]]] {
            if {![dict exists $names $name]} continue
            set wire [[$block findNet $name] getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
            incr marked
        }
        utl::info FLW 973 "$label: [detailed_route_num_drvs] router markers left, $marked clock nets in them routed again later."
    }
    lassign [clock_route_low_count $nets $reach] low low_nets
    # The router of this session has finished: the clock nets are ROUTED for the antenna check.
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL" && [$wire length] > 0} { wire_set_type $net ROUTED }
    }
    set pins [antenna_margin_pins $block $nets $::clock_route_antenna_margin]
    set diodes [clock_route_add_diodes $block $pins]
    utl::info FLW 971 "$label: [llength $pins] clock pins over the antenna ratio less $::clock_route_antenna_margin%, on [llength $diodes] nets given diodes and routed again later."
    set fixed 0
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL" && [$wire length] > 0} { incr fixed [wire_set_type $net FIXED] }
    }
    utl::info FLW 972 "$label: $low segments below met3 beyond their pins on $low_nets nets; $fixed non-leaf clock nets FIXED."
    return $low
}
