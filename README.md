# Salida-VDSP

Salida-VDSP is the SIMD vector DSP of a mobile-TV demodulator. A microcoded sequencer issues one vector operation per cycle to sixteen slices, each with a 12x12 multiply-accumulate, a radix-2 add-compare-select butterfly and a GF(2^8) multiplier. Operands come from eight 512x32 vector banks through a 16-lane crossbar, results return through a shuffle-exchange stage, and a coefficient memory broadcasts twiddles and code constants. It runs the OFDM FFT, the inner Viterbi decoder and the Reed-Solomon kernels at 75 MHz on sky130hd, with ten SRAM macros in two rows. The slice count is the parameter `SLICES` (16, accepted 8 to 16); the layout is built at 16.

![Run P22, routed](runs/pass22_final.png)

The whole sign-off run on run P22's final layout at commit 5dbf6bf reads **SIGNOFF OPEN (29 passed; open: faults)** (runs/pass22.rst, runs/pass22_signoff.txt). P22 is the layout of commit 5c38a8d, as `make signoff` builds it on a clean checkout: its stages through the ECO fix stage are those of run P21, built from synthesis on an empty build folder, whose inputs are unchanged at 5c38a8d, and its ECO close and final stages ran with the flow of 5c38a8d. A clean clone of 5c38a8d built to the final stage on an empty build folder gave the same final database, DEF and netlist byte for byte, and SPEF and GDS equal but for their date fields. A rebuild of 001c3b4 from synthesis on a replaced machine's empty build folder read the same setup and hold slack (`signoff run --only slack,clocks`) and the same figures in every project check (runs/pass22.rst, Rebuild on a replaced machine). Setup and hold are met in both modes at every corner, and so are the core-clock skew (0.613 ns) and every other class but the planted clock-layer faults of signoff/pending. Two targets of the statement of work are missed, both measured by the project's own checks: the clock tree's insertion delay, 4.807 ns against 3.5 ns at ss, and non-leaf clock wire below met3, with 1,242 segments beyond the pin access that the clock layer check allows.

## Targets and results

Figures come from run P22 and from the whole sign-off run `signoff run signoff/salida_vdsp.toml -j 8 --record` on its final layout, at commit 5dbf6bf, unless a row names another source. P22 synthesizes the RTL of 5c38a8d (unchanged since a96dfb1) and runs every stage with the flow of 5c38a8d (runs/pass22.rst). The project's clock checks read the final layout extracted with sign-off's rules (`6_final_slow.spef`, `6_final_fast.spef`). Every figure through an SRAM rests on its typical-only model.

| Target (statement of work) | Required | Measured (P22) | Status |
|---|---|---|---|
| Core clock, setup at ss with 0.4 ns uncertainty (func and shift) | slack 0 or more | +0.089 ns worst, at ss in the functional mode (sign-off `slack`) | met |
| Hold at ss and ff with 50 ps uncertainty (func and shift) | slack 0 or more | +0.045 ns worst (sign-off `slack`) | met |
| Front-end port (13 ns on `fe_clk`), demapper port (5.3 ns on `core_clk`) | slack 0 or more | inside the sign-off `slack` items, in which no path misses | met |
| Core-clock skew at ss | 0.7 ns or less | 0.613 ns, 5947 sinks from 4.194 to 4.807 ns (scripts/check_clock_tree.tcl) | met |
| Core-clock insertion delay at ss | 3.5 ns or less | 4.807 ns, at u_coef's clk0 (scripts/check_clock_tree.tcl) | missed |
| Idle power against full load | 15% or less | 9.0% (ratio 0.0896, scripts/idle_power.sh) | met |
| Flops behind clock gates | 90% or more | 99.0% (scripts/gated_share.py) | met |
| Static IR drop per rail, SRAMs at 5 mW | 3% or less | 0.034% on VDD, 0.025% on VSS (sign-off `ir`) | met |
| Operation latency, issue to write-back | 9 cycles or fewer | 9 cycles (bench figure) | met |
| Throughput at 16 slices | 4 complex MACs, 16 butterflies or 16 GF multiplies per cycle | 4000, 16000 and 16000 per 1000 cycles (bench figures) | met |
| Throughput in proportion below 16 slices | 95% of 32/3 butterflies per cycle from 11 to 15 slices (10,133 per 1000 cycles) | 10,659.6 per 1000 cycles at 13 slices (`make slices8`, run slices13_rate) | met at 13 |
| Outline | 1.5:1, 45% starting utilization | 1.5012, 45.1% placed, 46.4% final | met |
| Non-leaf clock nets on met3 and met4 only | 0 segments below met3 beyond pin access | 1,242 segments (2,962.1 um) beyond 0.865 um of their pins (scripts/check_floorplan.py) | missed |
| Padding | 0 violations | 0 of 874 cells | met |
| Reserved met3 tracks | no block shape | 547 tracks clear | met |
| Size | about 40,000 cells (estimate) | 95,458 synthesized (sign-off `size`) | over the estimate |
| Power at the sustained workload | (no target) | 130.2 mW (sign-off `power`) | |
| Hand-off views | GDS, netlist, constraints, abstract, timing model | GDS, LEF abstract, Liberty models at ss and ff, netlist, SPEF at ss and ff and the SDC of both modes, written from run P22's final layout by `make handoff-views`; scripts/check_handoff.py passes on them (16 items) | met, with the models' limits in doc/integration.rst |

## Closed and open

Closed:
- The specification (doc/), the interface specification with packet, register and microcode formats, and the review table.
- The full-size RTL with all ten macros, the nine-stage pipeline, the whole-pipeline hold with skid registers, four reset synchronizers whose cross-domain copies clear synchronously, a write-pointer synchronizer of three stages, one more than the core copy of `fe_rst_n`, two levels of clock gating, and the array's behaviour below sixteen slices, with a trellis step in three `ACS` operations from 11 to 15 slices. Bench, coverage and mutants pass, the kernels run at eight slices and the trellis at thirteen (`make slices8`), and a front-end reset with the core copy held one edge late passes in mid-packet and between packets (`make resets-late-copy`). A late core copy cannot let the parser take a stale input-buffer entry: the pin reaches the copy within the SDC's bound, so the copy is at most one edge late, and the third pointer stage makes its clear act no later than the first pop that the cleared pointer allows (design specification, Clocks and resets). The final netlist passes equivalence, RTL comparison, gate-level simulation, structure and crossings in the sign-off run.
- Floorplan, grid, scan, placement, a designed clock tree, global and detailed routing, ECO stages with the non-leaf clock nets routed first on met3 and met4 and clock repair rounds, a post-route ECO fix stage with a trim round, an ECO close stage in rounds on fresh extractions with a check round (output budgets read from the register nearest the mean on its own extraction, macro clk0 buffers sized up as far as the read registers' lead allows, four-input OR and NOR gates on half-cycle read paths built from two-input gates, SRAM outputs held to their capacitance limit with a buffer beside each pin over it, timing buffers taken out and long nets routed again on met3 and met4 on paths within its margin), GDS, the hand-off views and a whole sign-off run (run P22).
- In the sign-off run routing, antennas, DRC and LVS are clean. Placement, macros, grid, power, IR drop, parasitics, corners, SDC, constraints, exceptions, clocks, electrical (slew, capacitance, fanout, port buffers), crossings and slack (setup and hold in both modes at every corner) pass. The project's own checks pass on the final layout except the clock layers and the insertion delay: skew, reserved tracks, utilization, padding, read-register distance and clock lead at ss and ff, scan shift through every chain, four-state outputs after reset, gated share (99.0%) and idle-power ratio (0.0896). The reset-copy path report reads +7.643 ns of setup and +0.243 ns of hold at its worst.

RTL: the RTL changed after run P16 for the bounded sample credit, the synchronous clears of the cross-domain reset copies and the array below sixteen slices, and after run P19 for the write-pointer synchronizer's third stage (4fad6ff) and the three-operation trellis step from 11 to 15 slices (cbdd57c, generate branches below 16 only). P22's netlist is the synthesis of that RTL, which has not changed since. The sign-off run's `rtl` check compares P22's final netlist with the RTL of 5dbf6bf, and `equiv` compares it with that RTL's synthesis; both pass. The outline is the macro-row outline frozen at the first RTL freeze: the core is 5 x 683.10 + 4 x 20 = 3495.54 um wide, the 1.5:1 aspect makes it 2320.16 um tall (8.110 mm2, die 3515.78 x 2341.92 um, 8.234 mm2 with the 10 um ring). The 45% rule alone would give a core of 7.725 mm2, which cannot hold the macro rows.

Open (signoff/pending, runs/pass17.rst, runs/pass18.rst, runs/pass22.rst):
- Clock tree insertion delay: 4.807 ns against 3.5 ns at ss, with sign-off's extraction rules, over 5947 sinks in P22. The latest sinks are the SRAMs' clk0 pins (4.629 to 4.807 ns), which must follow their read-data and skid registers (latest 4.60 ns), and the registers' own latest pin is the tree's. The figures carry the 5% late derate and the SDC's `buf_2` at the pin. Without either, the sinks arrive 3.525 to 4.109 ns after the pin (doc/integration.rst, Timing models), which still misses the target. Run P16's latest path took 0.48 ns at the port driver and channel wire, 0.46 ns in a balancing `clkbuf_2` at the root, 2.25 ns in two entry and three trunk `clkbuf_16` stages, 1.24 ns in the coarse gate, level and leaf buffers, and 0.44 ns in the clk0 buffer. Run P17 (runs/pass17.rst, not taken) shared the trunk between the regional drivers and reached 4.680 ns. No cell can stand at the pin, because the channel between u_bank1 and u_bank2 is blocked and has no rows. Closing the target needs a new tree stage (port, root and trunk) with fewer stages below the coarse gates, and every stage after it.
- Non-leaf clock wire below met3: the clock layer check now takes such wire as pin access only within 0.865 um of one of the net's own pin shapes (the via stack at an access point and one met2 stub to the next met3 track). The final layout of P22 has 1,242 segments (2,962.1 um) beyond that on 1,051 nets, and 2,463 segments (1,707.8 um) within it. The ECO stages' clock rounds still count with their 6.9 um reach, by which the layout has none. A trial of rounds that block met1 and met2 outside 0.865 um windows left 379 segments and 25 nets without wire on a copy of P18's ECO database (runs/pass18.rst). The two planted clock-layer faults cannot show the check catching them while the clean layout fails it, so they stand in signoff/pending as well.
- `make signoff` on a clean checkout exits non-zero: its sign-off run reads SIGNOFF OPEN on the two planted clock-layer faults, and the project's clock and floorplan checks fail on the insertion delay and the clock layers above.
- Hand-off views: `make handoff` builds them from the final layout into build/handoff (doc/integration.rst, Hand-off views). Those of run P22 were written by `make handoff-views` on its built tree. The timing models carry no derate, model the functional mode only and time each check at one input slew, the abstract's pins are open only at the die edge, and the netlist has no supply ports.
- The ECO close stage repeats the reroute steps of the ECO fix stage's `fix_reroute` and the buffer removal and clk0 lead test of its trim round, because joining them changes the ECO fix stage's inputs. Within a round, the nets that its edits touch lose their extracted wire in the timer, and the stage counts 0.25 fF/um over their pins' span instead: for u_coef's resized clk0 buffer that gave 4.742 ns, and the next extraction 4.807 ns. Its decisions are judged again only by the next round, and its fifth round's edits would be judged only by the check round, which reports and does not repair. It holds only SRAM outputs to their capacitance limit, and a pin whose net already drives its buffer alone is not checked again. It moves only output budgets to the register nearest the slow mean, since OpenSTA cannot replace an input delay that has a reference pin, so input budgets keep the global route's register in that stage. It splits only four-input OR and NOR gates, and only on paths from the macros' read data.
- The trim round's counts are approximate (0.25 fF/um of wire over the pins' distance); in P18 it delayed no clk0. Its way of taking an added cell out has not run in a full pass.
- The tree stage holds the scan-input delay chains before their supply pins are connected (`global_connect` skips held cells); the final stage joins them.
- Repeated code (`duplicates`): flow/clock_rebalance.tcl repeats parts of flow/useful_skew.tcl, flow/clock_balance.tcl repeats one of its own loops, the ECO fix stage's location helper has the shape of one in flow/clock_trunk.tcl, flow/eco_route.tcl and flow/eco_diodes.tcl share their session start and end, flow/eco_clock.tcl and flow/eco_clock_repair.tcl their session start, flow/eco_close.tcl repeats parts of flow/eco_fix.tcl (its clk0 lead state has the shape of the trim round's) and has two location helpers of one shape, and eco/eco_sync.tcl repeats the reroute steps of both, since a shared procedure in flow/eco_route_procs.tcl would change the inputs of every ECO stage. scripts/resets_late_copy.sh shares its tool and kit checks with scripts/slices8.sh, scripts/fourstate.sh and scripts/scan_shift.sh, tests/slices13_tb.sv has the shape of tests/slices8_tb.sv, the thirteen-slice cases of tests/gen_cases.py repeat parts of the eight-slice ones, and the trellis read of the three-operation branch of rtl/vdsp_metrics.sv repeats that of the quarter branch.
- The clock repair rounds see only what the router reports. The last round routes only nets without wire, without blockage, so a net left there keeps wire below met3 or a marker, and its message FLW-0965 names only nets without wire. In P22 the ECO close stage's last repair round left 11 segments (by the 6.9 um reach) on 2 nets.
- Below sixteen slices: `make slices8` runs the kernels at eight slices and two trellis runs at thirteen (the rate and a decode). The other counts from 9 to 15 were simulated only by directed self-checks outside the repository, the FFT and Reed-Solomon kernels have not run at thirteen, and no count below sixteen has been synthesized or timed. The 4K-symbol timing and the front-end buffer size are given for sixteen slices, and below twelve slices the FFT needs a negated twiddle table, since only complex MAC groups 2 and 3 subtract.
- The cell count is more than twice the statement of work's estimate of 40,000. `SLICES` stays at 16 because the locked throughput goals need sixteen slices.
- Two mutant survivors that no legal port sequence can show are listed in doc/verification.rst with their reasons. Synthesis keeps 38 unloaded flops (doc/design_review.rst).

## Use

The test command, which CI runs on a clean checkout:

    bash .ci/run

It runs `signoff run signoff/salida_vdsp.toml --only lock,design,bench,coverage,mutants`, the flow through global placement with its own check (`ci-flow`), `signoff run --early` on the placed database, `scripts/check_floorplan.py` on the detailed placement, `scripts/fourstate.sh`, the kernels at eight slices and the trellis at thirteen (`make slices8`), the front-end resets with a late core copy (`make resets-late-copy`) and the flow's own tests (`make flow-tests`). Other targets: `make place`, `make cts`, `make grt`, `make route`, `make eco` (clock padding, repair and global route on the routed database's parasitics), `make eco-clock` (the non-leaf clock nets routed first, alone, on met3 and met4), `make eco-route` (every other net around them), `make eco-diodes` (the router's markers and the antenna diodes), `make eco-repair` (clock repair rounds for clock nets moved below met3), `make eco-fix` (repeaters, hold cells, skew pads and antenna buffers on the extracted routed database, rerouting the nets they touch, then a trim of the clk0 buffers whose read registers lost their lead, then the clock repair rounds), `make eco-close` (rounds on fresh extractions of clk0 buffer sizing, wide-gate splits, buffers at SRAM outputs over their capacitance limit, the last setup sizing, timing-buffer removal and met3 and met4 routes, then the clock repair rounds, a check round and fill), `make final`, `make bench`, `make slices8`, `make resets-late-copy`, `make fourstate`, `make scan-shift`, `make gated-share`, `make check-clock`, `make idle-power`, `make signoff` (the flow to GDS, the whole sign-off run and the project's checks on the final layout, the reset-copy path report among them), `make handoff` (the hand-off views of the final layout in build/handoff, with their check; `make handoff-views` builds them from a results folder without running the flow).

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
| eco/ | ECO scripts that the current layout does not need: eco_sync.tcl, the write-pointer synchronizer's third stage on a database synthesized with two, which runs as the ECO sync stage (`make eco-sync`) at commit 72c17cf |
