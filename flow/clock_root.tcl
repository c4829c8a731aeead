# CLOCK ENTRY
# The core_clk pin sits in the channel between two north macros. The entry buffers stand at the
# channel's lower mouth, 30 um below the macro row, because the channel holds no logic.
set pin_box [[$block findBTerm core_clk] getBBox]
set sram [[ord::get_db] findMaster sky130_sram_2kbyte_1rw1r_32x512_8]
set ::clock_entry_xy [list [expr {double([$pin_box xCenter]) / $dbu}] \
    [expr {double([[$block getCoreArea] yMax] - [$sram getHeight]) / $dbu - 30.0}]]
