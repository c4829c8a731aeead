source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables route
load_design $::env(ECO_INPUT) 5_1_grt.sdc
set_propagated_clock [all_clocks]
# Routing layers, cuts and padding as in the global route.
source [file join [file dirname [info script]] global_route.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
remove_fillers
# The stage scripts of the flow set these; without them the repair chose probe cells.
set_dont_use $::env(DONT_USE_CELLS)

# PARASITICS OF THE ROUTED WIRES
# From eco_extract.tcl, run on the same database in a session of its own: the slow corner
# with the kit's maximum RC and the fast corner with its minimum, as sign-off extracts them.
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_STEM)_$corner.spef
}
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance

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

set net_before [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set net_before [$net getName] [net_signature $net]
}
set cell_before [dict create]
foreach inst [$block getInsts] {
    dict set cell_before [$inst getName] [cell_signature $inst]
}

# CLOCK PADDING
# Padding cells that the routed tree no longer needs are taken out (clock_rebalance.tcl).
source [file join [file dirname [info script]] clock_rebalance.tcl]
clock_rebalance $block

# TIMING REPAIR ON EXTRACTED PARASITICS
# Sizing only, with the hold buffers. A net that the repair creates carries no parasitics
# here, because the resizer estimates none after read_spef: run P4's ECO sized a clkbuf_1
# for a 1.06 mm net this way (wire38803, 234.7 fF, setup -1.79 ns at sign-off). Buffering
# for slew, capacitance and setup therefore waits for the new global route below.
repair_timing -hold -hold_margin 0.05 -skip_pin_swap -skip_buffer_removal -verbose
repair_timing -setup -repair_tns 100 -skip_buffering -skip_pin_swap -skip_buffer_removal -skip_gate_cloning -verbose
detailed_placement
report_placement_check

# CHANGED CELLS AND NETS
proc eco_changes {block cell_before net_before} {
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
    return "$changed_cells cells new, resized or moved; [dict size $touched] nets touched"
}
# The guides of the non-leaf clock nets move to met3 and met4 before the detailed route
# (clock_guides.tcl), because the global router leaves them on met1 and met2 as well. In a trial
# of this full-reroute stage on P4's routed database the detailed route converged to 0 markers
# with the guides of 882 clock nets moved and met no pin without an access point; in run P4's
# partial-reroute ECO it had stopped on seven tree-buffer outputs (DRT-1231). ECO_CLOCK_REROUTE=0
# turns the move off for trials; the stage record does not see the variable.
set clock_reroute [expr {![info exists ::env(ECO_CLOCK_REROUTE)] || $::env(ECO_CLOCK_REROUTE)}]
if {$clock_reroute} {
    source [file join [file dirname [info script]] clock_guides.tcl]
    set clock_nets [clock_guides_nonleaf_nets $block]
}

# Every signal wire is removed and the whole design is routed again. Routing only the touched
# nets stopped the router in run P4 on pins that it found no access point for (DRT-1231) among
# the kept wires: eight attempts, each moving the cells named, met a new pin every time.
set destroyed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
utl::info FLW 980 "ECO on extracted parasitics: [eco_changes $block $cell_before $net_before]; all $destroyed wires removed."
global_connect

# GUIDES AND ANTENNAS
# Layer jumpers on the global route break long single-layer runs; the diodes that the flow
# already placed stay, and the antenna rounds after the detailed route add the rest. The
# flow's diode repair on this global route (five rounds) stalled in P4: its fourth round's
# incremental reroute ran for over 30 minutes in the global router's maze routing.
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/$::env(ECO_STEM)_congestion.rpt

# REPAIR ON THE NEW GLOBAL ROUTE
# Slew, capacitance and setup are repaired on the parasitics of the route that the detailed
# router will follow, so that every new buffer sees the wire it drives; each step routes its
# changed nets again, as the flow's stage after global routing does. The margins leave room
# for the antenna diodes of the rounds after the detailed route and for the kit's maximum RC:
# with 20% on slew, run P5 ended with nets up to 1.03 ns against the 0.75 ns limit at sign-off
# (scan_out[3], a buf_16 driving 2.1 mm), and 14 other nets between 0.75 and 0.87 ns.
proc eco_incremental_place {name} {
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/$::env(ECO_STEM)_congestion_$name.rpt
}
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance
repair_design -slew_margin 30 -cap_margin 25 -verbose
eco_incremental_place design
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose
repair_timing -hold -hold_margin 0.05 -skip_pin_swap -skip_buffer_removal -verbose
eco_incremental_place timing
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance
report_placement_check
utl::info FLW 989 "ECO after the repair on the global route: [eco_changes $block $cell_before $net_before]."
if {$clock_reroute} {
    utl::info FLW 987 "ECO: [lift_clock_guides $block $clock_nets] guides of [llength $clock_nets] non-leaf clock nets moved to met3 and met4."
}
repair_antennas -jumper_only -ratio_margin 30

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

set route_args [list -output_drc $::env(REPORTS_DIR)/$::env(ECO_STEM)_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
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

route_eco $block $route_args

# ANTENNA ROUNDS
# Diodes from each round are legalized with the padding, every routed cell locked, before the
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

for {set round 1} {$round <= 3} {incr round} {
    set violations [check_antennas]
    utl::info FLW 981 "ECO antenna round $round: $violations nets over the ratio."
    if {$violations == 0} break
    set before [dict create]
    foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
    if {![repair_antennas -ratio_margin 10]} break
    legalize_new_cells $block $before
    global_connect
    route_eco $block $route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/$::env(ECO_STEM)_antennas.rpt
report_placement_check

if {![design_is_routed]} {
    utl::error FLW 982 "ECO: the design has unrouted nets."
}
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
