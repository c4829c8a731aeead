kind = "block"
kit = "sky130hd"
cells = 80000

[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0

[timing]
max_delay_ns = 13.333

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "fe_clk"
modes = ["func"]
period_ns = 27.344
uncertainty_ns = [0.05, 0.8]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "fe_clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.8]

[[timing.port]]
name = "fe_*"
modes = ["func"]
input_ns = [0.0, 13.0]
output_ns = [0.0, 13.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20
against = "pin"

[[timing.port]]
name = "dm_*"
modes = ["func"]
input_ns = [0.0, 5.3]
output_ns = [0.0, 5.3]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10
against = "pin"

[[goal]]
figure = "bench_cmac_per_kcycle"
min = 3800

[[goal]]
figure = "bench_op_latency_cycles"
max = 9

[[goal]]
figure = "bench_acs_per_kcycle"
min = 15200

[[goal]]
figure = "bench_gfmul_per_kcycle"
min = 15200
