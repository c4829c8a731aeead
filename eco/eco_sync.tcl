source [file join [file dirname [info script]] eco_session.tcl]
source [file join [file dirname [info script]] eco_route_procs.tcl]

# WRITE-POINTER SYNCHRONIZER, THIRD STAGE
# The RTL gives the input FIFO's write-pointer synchronizer a third stage. A database synthesized
# with two gets it here: each bit's second stage keeps its place and wires, and is renamed
# sync_stage2 as synthesis names it; a new flop of its master, named as synthesis names the
# third stage (q), is placed beside it on the same clock, reset and scan-enable nets, and takes
# over the second stage's output net with every load on it. In the scan chain the new flop
# follows the second stage. A database that already has three stages passes through unchanged.
set sync_prefix u_stream_in/u_fifo/u_write_gray_sync
set sync_flops {}
foreach inst [$block getInsts] {
    if {[string match "${sync_prefix}.*" [$inst getName]] && [$inst findITerm SCD] ne "NULL"} {
        lappend sync_flops $inst
    }
}
set chains_in [open $::env(REPORTS_DIR)/3_scan_chains.txt]
set chain_lines [split [string trimright [read $chains_in]] \n]
close $chains_in
set chain_report $::env(REPORTS_DIR)/$::env(ECO_STEM)_scan_chains.txt

if {[llength $sync_flops] == 12} {
    utl::info FLW 1001 "ECO sync: $sync_prefix has three stages already; the database passes through."
    set chains_out [open $chain_report w]
    puts $chains_out [join $chain_lines \n]
    close $chains_out
} elseif {[llength $sync_flops] != 8} {
    utl::error FLW 1002 "ECO sync: $sync_prefix has [llength $sync_flops] scan flops, neither two stages of 4 bits nor three."
} else {
    # RENAME SECOND STAGES
    # Before the snapshot, so that the renamed cells count as kept and stay where they are.
    set renamed [dict create]
    for {set bit 0} {$bit < 4} {incr bit} {
        set old_name "${sync_prefix}.q\\\[$bit\\\]\$_DFF_PN0_"
        set second [$block findInst $old_name]
        if {$second eq "NULL"} { utl::error FLW 1003 "ECO sync: no second stage $old_name." }
        set new_name "${sync_prefix}.sync_stage2\\\[$bit\\\]\$_DFF_PN0_"
        $second rename $new_name
        dict set renamed $old_name $new_name
    }

    # THIRD STAGES
    global_route -start_incremental
    lassign [eco_snapshot $block] cell_before net_before
    set added {}
    for {set bit 0} {$bit < 4} {incr bit} {
        set second [$block findInst "${sync_prefix}.sync_stage2\\\[$bit\\\]\$_DFF_PN0_"]
        set output_net [[$second findITerm Q] getNet]
        set first_net [[$second findITerm D] getNet]
        if {![string match "${sync_prefix}.q*$bit*" [$output_net getName]]
            || ![string match "${sync_prefix}.sync_stage1*$bit*" [$first_net getName]]} {
            utl::error FLW 1004 "ECO sync: [$second getName] reads [$first_net getName] and drives [$output_net getName]."
        }
        set third_name "${sync_prefix}.q\\\[$bit\\\]\$_DFF_PN0_"
        set third [odb::dbInst_create $block [$second getMaster] $third_name]
        # Named as the first stage's output net, whose brackets carry the database's own escapes.
        set stage_net [odb::dbNet_create $block [string map {sync_stage1 sync_stage2} [$first_net getName]]]
        [$second findITerm Q] disconnect
        [$second findITerm Q] connect $stage_net
        foreach pin {CLK RESET_B SCE} {
            [$third findITerm $pin] connect [[$second findITerm $pin] getNet]
        }
        [$third findITerm D] connect $stage_net
        [$third findITerm SCD] connect $stage_net
        [$third findITerm Q] connect $output_net
        $third setOrient [$second getOrient]
        $third setLocation {*}[$second getLocation]
        $third setPlacementStatus PLACED
        lappend added $third
        utl::info FLW 1005 "ECO sync: [$third getName] ([[$third getMaster] getName]) after [$second getName], on clock net [[[$third findITerm CLK] getNet] getName]; it drives [llength [$output_net getITerms]] pins of [$output_net getName]."
    }

    # SCAN CHAIN REPORT
    set chains_out [open $chain_report w]
    set inserted 0
    foreach line $chain_lines {
        # Not a Tcl list: the names carry backslashes.
        if {![regexp {^(\S+) (\S+)$} $line -> chain name]} {
            utl::error FLW 1010 "ECO sync: the scan chain report has a line that is not read: $line"
        }
        if {[dict exists $renamed $name]} {
            puts $chains_out "$chain [dict get $renamed $name]"
            puts $chains_out "$chain $name"
            incr inserted
        } else {
            puts $chains_out $line
        }
    }
    close $chains_out
    if {$inserted != 4} { utl::error FLW 1006 "ECO sync: the scan chain report names $inserted of the 4 second stages." }

    # PLACE AND ROUTE
    set before [dict create]
    foreach inst [$block getInsts] {
        if {[dict exists $cell_before [$inst getName]]} { dict set before [$inst getName] 1 }
    }
    legalize_new_cells $block $before
    foreach third $added {
        lassign [$third getLocation] x y
        utl::info FLW 1007 "ECO sync: [$third getName] placed at ([expr {double($x) / $dbu}], [expr {double($y) / $dbu}]) um."
    }
    lassign [eco_touched $block $cell_before $net_before] changed touched
    set clock_names [lmap net [clock_guides_nonleaf_nets $block] {$net getName}]
    set clock_touched {}
    foreach name $touched {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        if {$name in $clock_names} { lappend clock_touched $net }
    }
    global_connect
    global_route -end_incremental -allow_congestion
    set lifted [lift_clock_guides $block $clock_touched]
    utl::info FLW 1008 "ECO sync: $changed cells new or moved, [llength $touched] nets routed again ([join $touched {, }]), $lifted guides of [llength $clock_touched] non-leaf clock nets moved to met3 and met4."
    set route_args [list -output_drc $::env(REPORTS_DIR)/$::env(ECO_STEM)_drc.rpt \
        -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
    route_eco $block $route_args
    diode_rounds $block 2 $clock_names $route_args "ECO sync"
    report_placement_check
    if {![design_is_routed]} {
        utl::error FLW 1009 "ECO sync: the design has unrouted nets."
    }
}
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
