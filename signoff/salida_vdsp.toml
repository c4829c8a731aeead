include = "signoff/salida_vdsp.limits.toml"
design = "design.json"
patience = 6

# The final database; a stage's name (-D final=4_cts) serves a partial run while working.
[vars]
final = "6_final"

[files]
synth = "build/flow/results/sky130hd/salida_vdsp/base/1_2_yosys.v"
odb = "build/flow/results/sky130hd/salida_vdsp/base/$final.odb"
gds = "build/flow/results/sky130hd/salida_vdsp/base/6_final.gds"

# The flow's copy of the LEF gives each input pin an antenna gate area, which the kit's lacks.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[timing.macro_pin]]
name = ["*/u_macro/*"]
reason = "the SRAM's Liberty allows 0.04 ns of input transition, which no cell meets; its pins are held to the SDC's 0.75 ns"

[[mode]]
name = "func"
sdc = ["constraints/salida_vdsp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/salida_vdsp_shift.sdc"]

# Ports that the specification budgets only in shift mode (scan, test, clocks and
# resets) carry the shift-mode output budget in the functional mode as well. The scan
# inputs reach only scan-data pins, which scan_en = 0 deselects in the functional mode,
# so they carry a 2 ns input budget there, which their delay chains fit (see the
# functional SDC).
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fe_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each released through a synchronizer on every clock it reaches"

[[crossing]]
scheme = "synchroniser"
from = ["u_stream_in.u_fifo.write_gray", "u_stream_in.u_fifo.write_count[3]"]
stages = 3
reason = "input FIFO write pointer in Gray code, each bit through three stages on core_clk, one more than the core copy of fe_rst_n (design specification, Clocks and resets); synthesis merges the pointer's top bit with its count's, which is the same bit in Gray code"

[[crossing]]
scheme = "synchroniser"
from = ["u_stream_in.u_fifo.read_gray", "u_stream_in.u_fifo.read_count[3]"]
reason = "input FIFO read pointer in Gray code, each bit through two stages on fe_clk; synthesis merges the pointer's top bit with its count's, which is the same bit in Gray code"

[[crossing]]
scheme = "qualified"
from = ["u_stream_in.u_fifo.g_entry[*].word"]
reason = "input FIFO words, read only at addresses that the synchronized write pointer has passed"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

[power]
workload = "test=workload"
from_ns = "busy_from_ns"
to_ns = "busy_to_ns"

[[fault]]
name = "fourstate_no_reset"
patch = "tests/faults/fourstate_no_reset.patch"
command = "bash scripts/fourstate.sh"
says = "dm_valid is unknown"

[[fault]]
name = "turned_macro"
build = "FAULT_DB=build/flow/results/sky130hd/salida_vdsp/base/3_place.odb openroad -no_init -exit tests/faults/turn_macro.tcl"
command = "python3 scripts/check_floorplan.py build/flow/results/sky130hd/salida_vdsp/base/3_place.odb --config flow/config.mk"
says = "FAIL macros"
needs = ["build/flow/results/sky130hd/salida_vdsp/base/3_place.odb"]

[[fault]]
name = "cleared_reserved_track"
build = "FAULT_DB=build/flow/results/sky130hd/salida_vdsp/base/3_place.odb openroad -no_init -exit tests/faults/clear_reserved_track.tcl"
command = "python3 scripts/check_floorplan.py build/flow/results/sky130hd/salida_vdsp/base/3_place.odb --config flow/config.mk"
says = "FAIL reserved_tracks"
needs = ["build/flow/results/sky130hd/salida_vdsp/base/3_place.odb"]

# The final database, which is the layout that sign-off judges; the idle-power script fails a netlist
# whose windows differ from the RTL's.
[[fault]]
name = "idle_gates_open"
build = "mkdir -p build/power/fault && FAULT_DB=build/flow/results/sky130hd/salida_vdsp/base/6_final.odb FAULT_OUT=build/power/fault/idle_gates_open.odb openroad -no_init -exit tests/faults/idle_gates_open.tcl"
command = "db=build/power/fault/idle_gates_open.odb; [ -f $db ] || db=build/flow/results/sky130hd/salida_vdsp/base/6_final.odb; IDLE_POWER_WORK=build/power/fault bash scripts/idle_power.sh $db"
says = "idle-power ratio"
needs = ["build/flow/results/sky130hd/salida_vdsp/base/6_final.odb"]

[[fault]]
name = "wire_on_reserved_track"
build = "FAULT_DB=build/flow/results/sky130hd/salida_vdsp/base/3_place.odb openroad -python -no_init -exit tests/faults/wire_on_reserved_track.py"
command = "python3 scripts/check_floorplan.py build/flow/results/sky130hd/salida_vdsp/base/3_place.odb --config flow/config.mk"
says = "FAIL reserved_tracks"
needs = ["build/flow/results/sky130hd/salida_vdsp/base/3_place.odb"]

[[fault]]
name = "clock_wire_below_met3"
build = "FAULT_DB=build/flow/results/sky130hd/salida_vdsp/base/6_final.odb openroad -python -no_init -exit tests/faults/clock_wire_low.py"
command = "python3 scripts/check_floorplan.py build/flow/results/sky130hd/salida_vdsp/base/6_final.odb --config flow/config.mk --routed"
says = "FAIL clock_layers"
needs = ["build/flow/results/sky130hd/salida_vdsp/base/6_final.odb"]

[[fault]]
name = "clock_stub_beside_pin"
build = "FAULT_DB=build/flow/results/sky130hd/salida_vdsp/base/6_final.odb openroad -python -no_init -exit tests/faults/clock_stub_low.py"
command = "python3 scripts/check_floorplan.py build/flow/results/sky130hd/salida_vdsp/base/6_final.odb --config flow/config.mk --routed"
says = "FAIL clock_layers"
needs = ["build/flow/results/sky130hd/salida_vdsp/base/6_final.odb"]
