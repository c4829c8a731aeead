# SCAN AND SHIFT INPUT DELAY
# The shift budget lets scan_en, test_mode, scan_in and dm_ready change right at the clock pin,
# and the registers see the clock several nanoseconds later. Each such input gets a chain of
# delay cells right behind its port buffer, long enough for hold at both corners with the
# flow's hold margin; repair_timing would otherwise add a delay cell in front of every register.
# dm_ready also has a functional setup budget, so its chain stops one cell short of a setup miss.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set delay_cell sky130_fd_sc_hd__dlygate4sd3_1
set hold_target [expr {$::env(HOLD_SLACK_MARGIN) + 0.05}]
# The slow corner's delay of one dlygate4sd3_1, with room to spare.
set setup_step 1.5
foreach port_name {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] dm_ready} {
    set port [get_ports $port_name]
    set added 0
    while {1} {
        # The slow corner's longer tree can need more delay than the fast corner's.
        set slack 1e9
        foreach corner {fast slow} {
            set paths [find_timing_paths -from $port -path_delay min -corner $corner]
            if {[llength $paths] == 0} {
                utl::error FLW 950 "No hold path from $port_name."
            }
            set slack [expr {min($slack, [get_property [lindex $paths 0] slack])}]
        }
        if {$slack >= $hold_target || $added >= 16} break
        set setup_paths [find_timing_paths -from $port -path_delay max -corner slow]
        if {[llength $setup_paths] > 0 && [get_property [lindex $setup_paths 0] slack] < $setup_step} {
            utl::warn FLW 952 [format "%s: hold slack %.3f ns left, one more delay cell would miss setup." $port_name $slack]
            break
        }
        # The port buffer drives the net that gets the next delay cell.
        set port_net [[$block findBTerm $port_name] getNet]
        set port_buffer ""
        foreach iterm [$port_net getITerms] {
            if {[$iterm isInputSignal]} { set port_buffer [$iterm getInst] }
        }
        set net [[$port_buffer findITerm X] getNet]
        lassign [$port_buffer getLocation] x y
        set name "port_delay_[string map {[ _ ] {}} $port_name]_$added"
        set before [lmap cell [get_cells -quiet port_delay_*] {get_full_name $cell}]
        insert_buffer -net [$net getName] -buffer_cell $delay_cell \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name $name -net_name ${name}_in
        # The flow times these inputs at the functional period, so setup repair would size
        # the chain down again (run P1: one became a buf_12, -5.56 ns of shift-mode hold).
        # insert_buffer appends a number to the name that it is given (runs P3 and P4 held
        # none of these cells), so the new cell is found by what it adds.
        set new_cells [lmap cell [get_cells -quiet port_delay_*] {
            set cell_name [get_full_name $cell]
            if {$cell_name in $before} continue
            set cell_name
        }]
        if {[llength $new_cells] != 1} {
            utl::error FLW 953 "$port_name: [llength $new_cells] new delay cells found after insert_buffer, one expected."
        }
        set_dont_touch [get_cells [lindex $new_cells 0]]
        estimate_parasitics -placement
        incr added
    }
    utl::info FLW 951 [format "%s: %d x %s, hold slack %.3f ns." $port_name $added $delay_cell $slack]
}
detailed_placement
