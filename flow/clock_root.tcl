# CLOCK ROOT AT THE ENTRY
# The tree builder puts its root buffers near the centre of the sinks, about 1.5 mm from the
# core_clk pin, so that the pin's driver would see the whole wire. A clkbuf_16 at the lower
# mouth of the channel that holds the pin takes that wire instead. It is added after the tree,
# because the builder leaves a net alone whose driver is a clock buffer already (CTS-0105).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pin_box [[$block findBTerm core_clk] getBBox]
set sram [[ord::get_db] findMaster sky130_sram_2kbyte_1rw1r_32x512_8]
set root_x [expr {double([$pin_box xCenter]) / $dbu}]
set root_y [expr {double([[$block getCoreArea] yMax] - [$sram getHeight]) / $dbu - 30.0}]
insert_buffer -net core_clk -buffer_cell sky130_fd_sc_hd__clkbuf_16 -location [list $root_x $root_y] \
    -buffer_name clock_entry -net_name core_clk_entry
set loads [[[$block findBTerm core_clk] getNet] getITerms]
if {[llength $loads] != 1} {
    utl::error FLW 938 "core_clk still drives [llength $loads] pins after the entry buffer."
}
set entry [[lindex $loads 0] getInst]
detailed_placement
utl::info FLW 939 "core_clk entry buffer [$entry getName] at\
    [lmap v [$entry getLocation] {expr {double($v) / $dbu}}] um."
