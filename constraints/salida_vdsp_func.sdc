source /opt/signoff/sdc.tcl

set crossing_bound 13.333

# CLOCKS
create_clock -name core_clk -period 13.333 [get_ports core_clk]
create_clock -name fe_clk -period 27.344 [get_ports fe_clk]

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
# Sign-off holds scan_en and test_mode by case analysis. Implementation runs leave them
# switching (TEST CONTROL PORTS below), so that repair also builds the scan-enable tree and
# fixes hold on shift paths.
if {!([info exists ::flow_test_free] && $::flow_test_free)} {
    # Functional mode keeps scan shift off and the reset synchronizers in use.
    set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# ELECTRICAL
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [get_ports fe_ready]
set_load 0.010 [get_ports {dm_data[*] dm_valid}]
set_load 0.010 [get_ports {scan_out[*]}]

# The SRAM input pins allow 0.04 ns in Liberty, which no cell meets. This design limit
# holds them and every other pin instead.
set_max_transition 0.75 [current_design]

# FRONT-END PORT
# The front end's budgets count from the fe_clk pin (the specification's pin timing).
set_input_delay -clock fe_clk -max 13.0 [get_ports {fe_data[*] fe_valid}]
set_input_delay -clock fe_clk -min 0.0 [get_ports {fe_data[*] fe_valid}]
set_output_delay -clock fe_clk -max 13.0 [get_ports fe_ready]
set_output_delay -clock fe_clk -min 0.0 [get_ports fe_ready]

# DEMAPPER PORT
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 5.3 [get_ports dm_ready]
set_input_delay {*}$outside -min 0.0 [get_ports dm_ready]
set_output_delay {*}$outside -max 5.3 [get_ports {dm_data[*] dm_valid}]
set_output_delay {*}$outside -min 0.0 [get_ports {dm_data[*] dm_valid}]
# The shift mode times dm_ready from the pin, whose edge comes before the mean arrival.
# Implementation runs add a hold check from the pin edge, launched by a virtual copy of
# core_clk that has no latency, so that repair covers hold in both modes (run P3: -2.75 ns of
# shift-mode hold at dm_ready, which implementation counted from the mean arrival only).
if {[info exists ::flow_test_free] && $::flow_test_free} {
    create_clock -name core_clk_pin -period 13.333
    set_clock_uncertainty -hold 0.05 [get_clocks core_clk_pin]
    set_input_delay -clock core_clk_pin -min 0.0 -add_delay [get_ports dm_ready]
}

# SCAN PORTS
# The scan outputs are driven by functional registers, so they keep the shift budget here,
# counted from the mean register clock like the demapper port.
set core_outside [at_mean_arrival core_clk]
set fe_outside [at_mean_arrival fe_clk]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
# The scan inputs load only the scan-data pins of the chain heads, through delay chains for
# shift-mode hold. With scan_en held at 0 those pins select nothing, and the inputs are static,
# so the functional mode gives them a 2 ns budget from the mean arrival (the shift mode times
# them at 10 ns from the pin). The 10 ns shift budget here failed setup by 4.78 ns at ss on the
# four-cell delay chain of scan_in[3] (run P3).
# Implementation runs count the scan inputs from the pin, as the shift mode does, so that
# hold on the chain inputs is repaired against the pin edge, and give them no setup budget.
if {[info exists ::flow_test_free] && $::flow_test_free} {
    set core_scan_clock [list -clock core_clk]
    set fe_scan_clock [list -clock fe_clk]
    set scan_in_budget 0.0
} else {
    set core_scan_clock $core_outside
    set fe_scan_clock $fe_outside
    set scan_in_budget 2.0
}
set_input_delay {*}$core_scan_clock -max $scan_in_budget $core_scan_in
set_input_delay {*}$core_scan_clock -min 0.0 $core_scan_in
set_input_delay {*}$fe_scan_clock -max $scan_in_budget [get_ports {scan_in[7]}]
set_input_delay {*}$fe_scan_clock -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$core_outside -max 10.0 $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out
set_output_delay {*}$fe_outside -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$fe_outside -min 0.0 [get_ports {scan_out[7]}]

# TEST CONTROL PORTS
if {[info exists ::flow_test_free] && $::flow_test_free} {
    set_input_delay {*}$core_outside 0.0 [get_ports {scan_en test_mode}]
    set_input_delay {*}$fe_outside 0.0 -add_delay [get_ports {scan_en test_mode}]
}

# RESETS
# A zero input delay gives the reset pins an arrival, without which the inputs of the
# synchronous-release synchronizers stay unconstrained. The bound below replaces the cycle.
set_input_delay -clock core_clk 0.0 [get_ports {core_rst_n fe_rst_n}]
# Both reset pins are asynchronous and enter only the reset synchronizers and their test bypass.
# Release is bounded to one core_clk period.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {core_rst_n fe_rst_n}]
# Asynchronous reset pins have no hold requirement.
set_false_path -hold -from [get_ports {core_rst_n fe_rst_n}]

# CLOCK CROSSINGS
# Only the input FIFO crosses between the clocks: its Gray pointers into the pointer
# synchronizers, its data words read under the synchronized write pointer, and the
# released resets into the other side.
# Write pointer and FIFO words into core_clk, bounded to one core_clk period.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks fe_clk] -to [get_clocks core_clk]
# Write pointer and FIFO words into core_clk have no hold requirement.
set_false_path -hold -from [get_clocks fe_clk] -to [get_clocks core_clk]
# Read pointer and core reset release into fe_clk, bounded to one core_clk period.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fe_clk]
# Read pointer and core reset release into fe_clk have no hold requirement.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fe_clk]
