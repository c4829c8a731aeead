source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables route
load_design $::env(ECO_INPUT) 5_1_grt.sdc
set_propagated_clock [all_clocks]
# Routing layers, cuts and padding as in the global route.
source [file join [file dirname [info script]] global_route.tcl]
set block [ord::get_db_block]
remove_fillers
# The stage scripts of the flow set these; without them the repair chose probe cells.
set_dont_use $::env(DONT_USE_CELLS)

# SCAN INPUTS
# Implementation runs time the chain inputs at the functional period with the 10 ns shift
# budget, which left 0.01 ns of setup on scan_in[6] and stopped hold repair behind its delay
# chain. The shift period of 50 ns leaves them 40 ns, so this stage gives them no setup budget.
set_input_delay -clock core_clk -max 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay -clock fe_clk -max 0.0 [get_ports {scan_in[7]}]

# PARASITICS OF THE ROUTED WIRES
# From eco_extract.tcl, run on the same database in a session of its own.
read_spef $::env(RESULTS_DIR)/5_2_eco.spef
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
# Each net's pins and each cell's master and place, so that only wires that an edit touched
# are removed afterwards.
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

# REPAIR ON EXTRACTED PARASITICS
# Routed wire and the antenna diodes add load that the estimates did not hold. Buffers are
# kept and pins are not swapped, so that every changed net shows in its pin list.
repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_timing -hold -hold_margin 0.05 -skip_pin_swap -skip_buffer_removal -verbose
repair_timing -setup -repair_tns 100 -skip_pin_swap -skip_buffer_removal -skip_gate_cloning -verbose

# Unchanged cells are locked, so that only new and resized ones move. Antenna diodes stay
# free, because the router's repair drops them into the padding of their neighbours.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cell_before $name]} continue
    if {[dict get $cell_before $name] ne [cell_signature $inst]} continue
    if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
report_placement_check

# WIRES OF CHANGED NETS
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
# The router misreads a turn whose next point carries a wire extension, and stops with
# DRT-1010 on a diagonal segment that the database does not hold. Such nets (1,422 of 108,394
# in run P2) are routed again.
set decoder [odb::dbWireDecoder]
set extended 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [dict exists $touched [$net getName]]} continue
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op == $odb::dbWireDecoder_POINT_EXT} {
            dict set touched [$net getName] 1
            incr extended
            break
        }
    }
}
utl::info FLW 984 "ECO: $extended nets with wire extensions are routed again."

set destroyed 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
utl::info FLW 980 "ECO: $changed_cells cells new, resized or moved; [dict size $touched] nets touched, $destroyed wires removed."
global_connect

# GUIDES
# A new global route gives every net fresh guides. The router crashed in its guide processing
# (genGuides) on the guides that the routed database holds, with or without an incremental
# global route of the changed nets; with fresh guides it keeps the remaining wires.
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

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

set route_args [list -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
clear_congested_guides $block
detailed_route {*}$route_args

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
    clear_congested_guides $block
    detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/5_2_eco_antennas.rpt
report_placement_check

if {![design_is_routed]} {
    utl::error FLW 982 "ECO: the design has unrouted nets."
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
