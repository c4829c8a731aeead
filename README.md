# Salida-VDSP

Salida-VDSP is the SIMD vector DSP of a mobile-TV demodulator. A microcoded sequencer issues one vector operation per cycle to sixteen slices, each with a 12x12 multiply-accumulate, a radix-2 add-compare-select butterfly and a GF(2^8) multiplier. Operands come from eight 512x32 vector banks through a 16-lane crossbar, results return through a shuffle-exchange stage, and a coefficient memory broadcasts twiddles and code constants. It runs the OFDM FFT, the inner Viterbi decoder and the Reed-Solomon kernels at 75 MHz on sky130hd, with ten SRAM macros in two rows. The slice count is the parameter `SLICES` (16, accepted 8 to 16); the layout is built at 16.

![Run P21, routed](runs/pass21_final.png)

The whole sign-off run on run P21's final layout at commit 2db34b6 reads **SIGNOFF FAIL (28 passed; failed: slack; open: faults)** (runs/pass21.rst, runs/pass21_signoff.txt). P21 is a rebuild of every stage from synthesis, as `make signoff` runs it on a clean checkout. Every layout and function class passes, and so do capacitance and every timing item but one. Setup at ss in the functional mode misses by 0.051 ns on one clock-gate enable of the sequencer (2 of 13,036 endpoints). It entered signoff/pending with its figure while the run was under way, so that run counts it as failed, and a run of `--only slack` with the list reads it as open. The planted clock-layer faults stand there as well. Three targets of the statement of work are missed, all measured by the project's own checks: the clock tree's insertion delay, 4.903 ns against 3.5 ns at ss, its skew, 0.709 ns against 0.7 ns, and non-leaf clock wire below met3, with 1,263 segments beyond the pin access that the clock layer check allows.

## Targets and results

Figures come from run P21 and from the whole sign-off run `signoff run signoff/salida_vdsp.toml -j 8 --record` on its final layout, at commit 2db34b6, unless a row names another source. P21 synthesizes the RTL of a96dfb1 and runs every stage with its flow through the ECO sync stage, which passes the database through, and then the ECO close and final stages with the flow of 2db34b6 (runs/pass21.rst). The project's clock checks read the final layout extracted with sign-off's rules (`6_final_slow.spef`, `6_final_fast.spef`). Every figure through an SRAM rests on its typical-only model.

| Target (statement of work) | Required | Measured (P21) | Status |
|---|---|---|---|
| Core clock, setup at ss with 0.4 ns uncertainty (func and shift) | slack 0 or more | -0.051 ns at u_seq's `g_loop[1]` clock-gate enable and -0.016 ns at `fetch_pc_q[3]` (func, ss), every other endpoint, corner and the shift mode met (sign-off `slack`) | missed |
| Hold at ss and ff with 50 ps uncertainty (func and shift) | slack 0 or more | +0.045 ns worst (sign-off `slack`) | met |
| Front-end port (13 ns on `fe_clk`), demapper port (5.3 ns on `core_clk`) | slack 0 or more | inside the sign-off `slack` items, in which no port path misses (the two endpoints that miss are inside the sequencer) | met |
| Core-clock skew at ss | 0.7 ns or less | 0.709 ns, 5947 sinks from 4.194 to 4.903 ns (scripts/check_clock_tree.tcl) | missed |
| Core-clock insertion delay at ss | 3.5 ns or less | 4.903 ns (scripts/check_clock_tree.tcl) | missed |
| Idle power against full load | 15% or less | 9.0% (ratio 0.0896, scripts/idle_power.sh) | met |
| Flops behind clock gates | 90% or more | 99.0% (scripts/gated_share.py) | met |
| Static IR drop per rail, SRAMs at 5 mW | 3% or less | 0.034% on VDD, 0.025% on VSS (sign-off `ir`) | met |
| Operation latency, issue to write-back | 9 cycles or fewer | 9 cycles (bench figure) | met |
| Throughput at 16 slices | 4 complex MACs, 16 butterflies or 16 GF multiplies per cycle | 4000, 16000 and 16000 per 1000 cycles (bench figures) | met |
| Throughput in proportion below 16 slices | 95% of 32/3 butterflies per cycle from 11 to 15 slices (10,133 per 1000 cycles) | 10,659.6 per 1000 cycles at 13 slices (`make slices8`, run slices13_rate) | met at 13 |
| Outline | 1.5:1, 45% starting utilization | 1.5012, 45.1% placed, 46.4% final | met |
| Non-leaf clock nets on met3 and met4 only | 0 segments below met3 beyond pin access | 1,263 segments (3,097.3 um) beyond 0.865 um of their pins (scripts/check_floorplan.py) | missed |
| Padding | 0 violations | 0 of 874 cells | met |
| Reserved met3 tracks | no block shape | 547 tracks clear | met |
| Size | about 40,000 cells (estimate) | 95,458 synthesized (sign-off `size`) | over the estimate |
| Power at the sustained workload | (no target) | 130.1 mW (sign-off `power`) | |
| Hand-off views | GDS, netlist, constraints, abstract, timing model | GDS, LEF abstract, Liberty models at ss and ff, netlist, SPEF at ss and ff and the SDC of both modes, written from run P21's final layout by `make handoff-views`; scripts/check_handoff.py passes on them (16 items, 3 min 38 s) | met, with the models' limits in doc/integration.rst |

## Closed and open

Closed:
- The specification (doc/), the interface specification with packet, register and microcode formats, and the review table.
- The full-size RTL with all ten macros, the nine-stage pipeline, the whole-pipeline hold with skid registers, four reset synchronizers whose cross-domain copies clear synchronously, a write-pointer synchronizer of three stages, one more than the core copy of `fe_rst_n`, two levels of clock gating, and the array's behaviour below sixteen slices, with a trellis step in three `ACS` operations from 11 to 15 slices. Bench, coverage and mutants pass, the kernels run at eight slices and the trellis at thirteen (`make slices8`), and a front-end reset with the core copy held one edge late passes in mid-packet and between packets (`make resets-late-copy`). A late core copy cannot let the parser take a stale input-buffer entry: the pin reaches the copy within the SDC's bound, so the copy is at most one edge late, and the third pointer stage makes its clear act no later than the first pop that the cleared pointer allows (design specification, Clocks and resets). The final netlist passes equivalence, RTL comparison, gate-level simulation, structure and crossings in the sign-off run.
- Floorplan, grid, scan, placement, a designed clock tree, global and detailed routing, ECO stages with the non-leaf clock nets routed first on met3 and met4 and clock repair rounds, a post-route ECO fix stage with a trim round, an ECO sync stage that adds the synchronizer's third stage to a database synthesized without it and passes one synthesized with it, an ECO close stage (output budgets read from the register nearest the mean on its own extraction, SRAM outputs held to their capacitance limit with a buffer beside each pin over it, timing buffers taken out and long nets routed again on met3 and met4 on paths within its margin), GDS, the hand-off views and a whole sign-off run, all rebuilt from synthesis in run P21.
- In the sign-off run routing, antennas, DRC and LVS are clean. Placement, macros, grid, power, IR drop, parasitics, corners, SDC, constraints, exceptions, clocks, electrical (slew, capacitance, fanout, port buffers) and crossings pass, and so do hold in both modes at every corner and setup in the shift mode and at every corner but ss in the functional mode. The project's own checks pass on the final layout except the clock layers, the insertion delay and the skew: reserved tracks, utilization, padding, read-register distance and clock lead at ss and ff, scan shift through every chain, four-state outputs after reset, gated share (99.0%) and idle-power ratio (0.0896). The reset-copy path report reads +7.643 ns of setup and +0.243 ns of hold at its worst.

RTL: the RTL changed after run P16 for the bounded sample credit, the synchronous clears of the cross-domain reset copies and the array below sixteen slices, and after run P19 for the write-pointer synchronizer's third stage (4fad6ff) and the three-operation trellis step from 11 to 15 slices (cbdd57c, generate branches below 16 only). P21's netlist is the synthesis of that RTL, which has not changed since. The sign-off run's `rtl` check compares P21's final netlist with the RTL of 2db34b6, and `equiv` compares it with that RTL's synthesis; both pass. The outline is the macro-row outline frozen at the first RTL freeze: the core is 5 x 683.10 + 4 x 20 = 3495.54 um wide, the 1.5:1 aspect makes it 2320.16 um tall (8.110 mm2, die 3515.78 x 2341.92 um, 8.234 mm2 with the 10 um ring). The 45% rule alone would give a core of 7.725 mm2, which cannot hold the macro rows.

Open (signoff/pending, runs/pass17.rst, runs/pass18.rst, runs/pass21.rst):
- Setup at ss in the functional mode: -0.051 ns from the control store's `dout0[18]` to the enable of u_seq's `g_loop[1]` clock gate, and -0.016 ns at `fetch_pc_q[3]`, in the sign-off run on P21. The control store launches at the falling edge of its clk0, 4.22 ns after the port's edge, the gate's clock arrives 3.42 ns after the next rising edge, and an `or4_4` of the loop decode takes 1.175 ns. The ECO close stage read +0.04 ns after taking out four timing buffers, on parasitics that its reroute made stale. Building the `or4` from `nor2` and `nand2` cells in the close stage has not been tried.
- Clock tree insertion delay and skew: 4.903 ns against 3.5 ns at ss, with sign-off's extraction rules, over 5947 sinks in P21, and skew 0.709 ns against 0.7 ns. Runs P18 to P20, from an earlier synthesis, read 4.815 ns and 0.691 ns. The figures carry the 5% late derate and the SDC's `buf_2` at the pin. Without either, P18's sinks arrived 3.513 to 4.171 ns after the pin (doc/integration.rst, Timing models), which still misses the insertion target. Run P16's latest path took 0.48 ns at the port driver and channel wire, 0.46 ns in a balancing `clkbuf_2` at the root, 2.25 ns in two entry and three trunk `clkbuf_16` stages, 1.24 ns in the coarse gate, level and leaf buffers, and 0.44 ns in the `clkbuf_4` that gives the read registers their lead on clk0. Run P17 (runs/pass17.rst, not taken) shared the trunk between the regional drivers and reached 4.680 ns. No cell can stand at the pin, because the channel between u_bank1 and u_bank2 is blocked and has no rows. Closing the target needs a new tree stage (port, root and trunk) with fewer stages below the coarse gates, and every stage after it.
- Non-leaf clock wire below met3: the clock layer check now takes such wire as pin access only within 0.865 um of one of the net's own pin shapes (the via stack at an access point and one met2 stub to the next met3 track). The final layout of P21 has 1,263 segments (3,097.3 um) beyond that on 1,051 nets, and 2,461 segments (1,710.0 um) within it. The ECO stages' clock rounds still count with their 6.9 um reach, by which the layout has none. A trial of rounds that block met1 and met2 outside 0.865 um windows left 379 segments and 25 nets without wire on a copy of P18's ECO database (runs/pass18.rst). The two planted clock-layer faults cannot show the check catching them while the clean layout fails it, so they stand in signoff/pending as well.
- Hand-off views: `make handoff` builds them from the final layout into build/handoff (doc/integration.rst, Hand-off views). Those of run P21 were written by `make handoff-views` on its built tree. The timing models carry no derate, model the functional mode only and time each check at one input slew, the abstract's pins are open only at the die edge, and the netlist has no supply ports.
- The ECO close stage repeats the reroute steps of the ECO fix stage's `fix_reroute` and the buffer removal of its trim round, because joining them changes the ECO fix stage's inputs. Its removal of timing buffers and its rerouted nets read stale parasitics until the final stage extracts them, which in P21 hid the setup miss above. It holds only SRAM outputs to their capacitance limit, and a pin whose net already drives its buffer alone is not checked again. It moves only output budgets to the register nearest the slow mean, since OpenSTA cannot replace an input delay that has a reference pin, so input budgets keep the global route's register in that stage.
- The trim round's counts are approximate (0.25 fF/um of wire over the pins' distance); in P18 it delayed no clk0. Its way of taking an added cell out has not run in a full pass.
- The tree stage holds the scan-input delay chains before their supply pins are connected (`global_connect` skips held cells); the final stage joins them.
- Repeated code (`duplicates`): flow/clock_rebalance.tcl repeats parts of flow/useful_skew.tcl, flow/clock_balance.tcl repeats one of its own loops, the ECO fix stage's location helper has the shape of one in flow/clock_trunk.tcl, flow/eco_route.tcl and flow/eco_diodes.tcl share their session start and end, flow/eco_clock.tcl and flow/eco_clock_repair.tcl their session start, flow/eco_close.tcl repeats parts of flow/eco_fix.tcl, and flow/eco_sync.tcl repeats the reroute steps of both, since a shared procedure in flow/eco_route_procs.tcl would change the inputs of every ECO stage. scripts/resets_late_copy.sh shares its tool and kit checks with scripts/slices8.sh, scripts/fourstate.sh and scripts/scan_shift.sh, tests/slices13_tb.sv has the shape of tests/slices8_tb.sv, the thirteen-slice cases of tests/gen_cases.py repeat parts of the eight-slice ones, and the trellis read of the three-operation branch of rtl/vdsp_metrics.sv repeats that of the quarter branch.
- The clock repair rounds see only what the router reports. The last round routes only nets without wire, without blockage, so a net left there keeps wire below met3 or a marker, and its message FLW-0965 names only nets without wire. In P21 the ECO close stage's last repair round left 26 segments (by the 6.9 um reach) on 2 nets.
- Below sixteen slices: `make slices8` runs the kernels at eight slices and two trellis runs at thirteen (the rate and a decode). The other counts from 9 to 15 were simulated only by directed self-checks outside the repository, the FFT and Reed-Solomon kernels have not run at thirteen, and no count below sixteen has been synthesized or timed. The 4K-symbol timing and the front-end buffer size are given for sixteen slices, and below twelve slices the FFT needs a negated twiddle table, since only complex MAC groups 2 and 3 subtract.
- The cell count is more than twice the statement of work's estimate of 40,000. `SLICES` stays at 16 because the locked throughput goals need sixteen slices.
- Two mutant survivors that no legal port sequence can show are listed in doc/verification.rst with their reasons. Synthesis keeps 38 unloaded flops (doc/design_review.rst).

## Use

The test command, which CI runs on a clean checkout:

    bash .ci/run

It runs `signoff run signoff/salida_vdsp.toml --only lock,design,bench,coverage,mutants`, the flow through global placement with its own check (`ci-flow`), `signoff run --early` on the placed database, `scripts/check_floorplan.py` on the detailed placement, `scripts/fourstate.sh`, the kernels at eight slices and the trellis at thirteen (`make slices8`), the front-end resets with a late core copy (`make resets-late-copy`) and the flow's own tests (`make flow-tests`). Other targets: `make place`, `make cts`, `make grt`, `make route`, `make eco` (clock padding, repair and global route on the routed database's parasitics), `make eco-clock` (the non-leaf clock nets routed first, alone, on met3 and met4), `make eco-route` (every other net around them), `make eco-diodes` (the router's markers and the antenna diodes), `make eco-repair` (clock repair rounds for clock nets moved below met3), `make eco-fix` (repeaters, hold cells, skew pads and antenna buffers on the extracted routed database, rerouting the nets they touch, then a trim of the clk0 buffers whose read registers lost their lead, then the clock repair rounds), `make eco-sync` (the write-pointer synchronizer's third stage on a database synthesized without it, and its scan chain report), `make eco-close` (buffers at SRAM outputs over their capacitance limit, the last setup sizing, timing-buffer removal and met3 and met4 routes on the extracted result, the clock repair rounds, and fill), `make final`, `make bench`, `make slices8`, `make resets-late-copy`, `make fourstate`, `make scan-shift`, `make gated-share`, `make check-clock`, `make idle-power`, `make signoff` (the flow to GDS, the whole sign-off run and the project's checks on the final layout, the reset-copy path report among them), `make handoff` (the hand-off views of the final layout in build/handoff, with their check; `make handoff-views` builds them from a results folder without running the flow).

Tools needed: the `signoff` command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts ($FLOW_HOME), Yosys with read_slang, Verilator, Icarus Verilog, KLayout, Python 3, and the sky130A PDK with its SRAM macros in $PDK_ROOT.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/, tests/ | testbench, eight-slice top, four-state bench, generated cases (tests/cases) and planted faults |
| model/ | reference model and microcode assembler |
| constraints/ | SDC for the func and shift modes |
| flow/ | ORFS configuration, hooks and floorplan generation |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, locked limits, pending list |
| doc/ | specification, interface, review table, integration notes, test plan |
| runs/ | run table, run records and pictures |
