source /opt/signoff/sdc.tcl

set crossing_bound 13.333
set shift_budget 10.0

# CLOCKS
create_clock -name core_clk -period 50.0 [get_ports core_clk]
create_clock -name fe_clk -period 50.0 [get_ports fe_clk]

set_clock_uncertainty -setup 0.4 [get_clocks core_clk]
set_clock_uncertainty -setup 0.8 [get_clocks fe_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk fe_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The SRAM has only a typical Liberty view, so its arcs carry 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# TEST CONTROLS
# Shift mode holds scan_en high and bypasses the reset synchronizers with test_mode.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# ELECTRICAL
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [get_ports fe_ready]
set_load 0.010 [get_ports {dm_data[*] dm_valid}]
set_load 0.010 [get_ports {scan_out[*]}]

# The SRAM input pins allow 0.04 ns in Liberty, which no cell meets. This design limit
# holds them and every other pin instead.
set_max_transition 0.75 [current_design]

# CORE_CLK PORTS
set core_inputs [get_ports {dm_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {dm_data[*] dm_valid scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay -clock core_clk -max $shift_budget $core_inputs
set_input_delay -clock core_clk -min 0.0 $core_inputs
set_output_delay -clock core_clk -max $shift_budget $core_outputs
set_output_delay -clock core_clk -min 0.0 $core_outputs

# FE_CLK PORTS
set fe_inputs [get_ports {fe_data[*] fe_valid scan_in[7]}]
set fe_outputs [get_ports {fe_ready scan_out[7]}]
set_input_delay -clock fe_clk -max $shift_budget $fe_inputs
set_input_delay -clock fe_clk -min 0.0 $fe_inputs
set_output_delay -clock fe_clk -max $shift_budget $fe_outputs
set_output_delay -clock fe_clk -min 0.0 $fe_outputs

# TEST CONTROL PORTS
set_input_delay -clock core_clk -max $shift_budget [get_ports {scan_en test_mode}]
set_input_delay -clock core_clk -min 0.0 [get_ports {scan_en test_mode}]
set_input_delay -clock fe_clk -max $shift_budget -add_delay [get_ports {scan_en test_mode}]
set_input_delay -clock fe_clk -min 0.0 -add_delay [get_ports {scan_en test_mode}]

# RESETS
# A zero input delay gives the reset pins an arrival, without which the inputs of the
# synchronous-release synchronizers stay unconstrained. The bound below replaces the cycle.
set_input_delay -clock core_clk 0.0 [get_ports {core_rst_n fe_rst_n}]
# Both reset pins are asynchronous and reach the registers through the test bypass in this mode.
# Release is bounded to one core_clk functional period.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {core_rst_n fe_rst_n}]
# Asynchronous reset pins have no hold requirement.
set_false_path -hold -from [get_ports {core_rst_n fe_rst_n}]

# CLOCK CROSSINGS
# The input FIFO crossings of functional mode remain in capture cycles of this mode.
# Write pointer and FIFO words into core_clk, bounded to one core_clk functional period.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks fe_clk] -to [get_clocks core_clk]
# Write pointer and FIFO words into core_clk have no hold requirement.
set_false_path -hold -from [get_clocks fe_clk] -to [get_clocks core_clk]
# Read pointer and core reset release into fe_clk, bounded to one core_clk functional period.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fe_clk]
# Read pointer and core reset release into fe_clk have no hold requirement.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fe_clk]
