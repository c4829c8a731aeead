set block [ord::get_db_block]
set db [ord::get_db]
set buffer_master [$db findMaster sky130_fd_sc_hd__buf_2]

# PORT BUFFERS
# Chain loads hang on the core side of a port buffer, which is added where the port has none.
proc is_buffer {inst} {
    return [regexp {^sky130_fd_sc_hd__(buf|clkbuf|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]+s)_[0-9]+$} [[$inst getMaster] getName]]
}

proc input_load_net {block buffer_master name} {
    set net [[$block findBTerm $name] getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
        return [[[[lindex $loads 0] getInst] findITerm X] getNet]
    }
    # Brackets in a plain name come back escaped from extraction and no longer match.
    set base [string map {[ _ ] ""} $name]
    set core_net [odb::dbNet_create $block "scan_port_${base}_core"]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $core_net
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_port_${base}_buf"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $core_net
    set box [[$block findBTerm $name] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    return $core_net
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# SCAN FLOPS BY CLOCK
set domain_of [dict create]
foreach clock {core_clk fe_clk} {
    foreach register [all_registers -clock $clock -edge_triggered] {
        dict set domain_of [[sta::sta_to_db_inst $register] getName] $clock
    }
}
set flops {core_clk {} fe_clk {}}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    if {![dict exists $domain_of [$inst getName]]} {
        utl::error FLW 930 "Scan flop [$inst getName] is clocked by neither core_clk nor fe_clk."
    }
    dict lappend flops [dict get $domain_of [$inst getName]] $inst
}

# FIRST STAGES
# A flop whose D comes from a tie, a port or the other clock's register may be a
# synchronizer's first stage, which must not drive a scan output.
proc is_first_stage {inst domain_of} {
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]] > 0} { return 1 }
        set driver [driver_of $net]
        if {$driver eq ""} { return 1 }
        set source [$driver getInst]
        if {[regexp {conb} [[$source getMaster] getName]]} { return 1 }
        if {[dict exists $domain_of [$source getName]]} {
            return [expr {[dict get $domain_of [$source getName]] ne [dict get $domain_of [$inst getName]]}]
        }
        if {![is_buffer $source]} { return 0 }
        set net [[$source findITerm A] getNet]
    }
    return 0
}

# ORDER BY LOCATION
# Each chain snakes through bands 40 um high; falling-edge flops lead their chain.
proc snake {insts} {
    set band [expr {40 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        set falling [regexp {^sky130_fd_sc_hd__sdf..n_} [[$inst getMaster] getName]]
        lappend keyed [list [expr {1 - $falling}] $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] { lindex $item 3 }]
}

set core_flops [lsort -command {apply {{a b} { expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]} }}} [dict get $flops core_clk]]
set chains {}
set count [llength $core_flops]
for {set chain 0} {$chain < 7} {incr chain} {
    set first [expr {$chain * $count / 7}]
    set last [expr {($chain + 1) * $count / 7 - 1}]
    lappend chains [snake [lrange $core_flops $first $last]]
}
lappend chains [snake [dict get $flops fe_clk]]

# STITCH
set enable_net [input_load_net $block $buffer_master scan_en]
set report [open $::env(REPORTS_DIR)/3_scan_chains.txt w]
for {set chain 0} {$chain < 8} {incr chain} {
    set members [lindex $chains $chain]
    if {[llength $members] == 0} { utl::error FLW 931 "Scan chain $chain has no flops." }

    set tail [llength $members]
    while {[is_first_stage [lindex $members [incr tail -1]] $domain_of]} {
        if {$tail == 0} { utl::error FLW 932 "Scan chain $chain has only first-stage flops." }
    }
    set members [concat [lreplace $members $tail $tail] [list [lindex $members $tail]]]

    set previous [input_load_net $block $buffer_master "scan_in\[$chain\]"]
    foreach inst $members {
        foreach {pin net} [list SCD $previous SCE $enable_net] {
            set iterm [$inst findITerm $pin]
            $iterm disconnect
            $iterm connect $net
        }
        set q [$inst findITerm Q]
        if {[$q getNet] eq "NULL"} { $q connect [odb::dbNet_create $block "scan_q_[$inst getName]"] }
        set previous [$q getNet]
        puts $report "$chain [$inst getName]"
    }

    # The RTL ties scan_out low: free the port net and drive it from the chain's last Q.
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver [driver_of $port_net]
    if {$driver ne "" && [is_buffer [$driver getInst]]} {
        set input [[$driver getInst] findITerm A]
        set old [$input getNet]
        $input disconnect
        $input connect $previous
    } else {
        set old [odb::dbNet_create $block "scan_out_${chain}_tie"]
        foreach iterm [$port_net getITerms] {
            $iterm disconnect
            $iterm connect $old
        }
        set buffer [odb::dbInst_create $block $buffer_master "scan_port_scan_out_${chain}_buf"]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm X] connect $port_net
        $buffer setLocation {*}[[lindex $members end] getLocation]
        $buffer setPlacementStatus PLACED
    }
    set tie [driver_of $old]
    if {$tie ne "" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
        odb::dbInst_destroy [$tie getInst]
        odb::dbNet_destroy $old
    }
    utl::info FLW 933 "Scan chain $chain: [llength $members] flops on [dict get $domain_of [$inst getName]]."
}
close $report

# Port buffers from this hook and from timing-driven placement need their supply pins.
global_connect
