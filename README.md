# Salida-VDSP

Salida-VDSP is the SIMD vector DSP of a mobile-TV demodulator. A microcoded sequencer issues one vector operation per cycle to sixteen slices, each with a 12x12 multiply-accumulate, a radix-2 add-compare-select butterfly and a GF(2^8) multiplier. Operands come from eight 512x32 vector banks through a 16-lane crossbar, results return through a shuffle-exchange stage, and a coefficient memory broadcasts twiddles and code constants. It runs the OFDM FFT, the inner Viterbi decoder and the Reed-Solomon kernels at 75 MHz on sky130hd, with ten SRAM macros in two rows.

![Run P3, routed](runs/pass3_final.png)

The design is **not signed off**. The third full pass (run P3) adds an ECO stage on the routed database and reaches GDS with a clean detailed route, clean LVS and no padding miss. The whole sign-off run on it ended SIGNOFF FAIL with 22 checks passed. Routing, DRC and LVS were clean and failed only because their P2 rows were still in signoff/pending, which now drops them; clocks failed on one port register's skew, now listed. Antenna, slack, electrical and one fault stay open. The clock tree misses its insertion and skew targets, and the worst timing misses are on scan and port paths (runs/pass3.rst).

## Targets and results

Figures come from run P3 (RTL of a1c4cae, unchanged since run P1; flow of commit 86e9193 up to detailed routing, and of 93141e5 for the ECO and final stages) and from the whole sign-off run `signoff run signoff/salida_vdsp.toml --record` on its final layout at commit 93141e5, unless a row names another source. Every figure through an SRAM rests on its typical-only model. The README describes the commit that adds the P3 records and later.

| Target | Specification | Result | Source |
|---|---|---|---|
| Core clock | 75 MHz (13.333 ns) at ss, 1.60 V, 100 C | func setup -4.78 ns at ss, 235 of 12,988 endpoints; the worst are scan inputs into scan-data pins, timed with the functional mode's 10 ns scan budget (missed) | sign-off slack, func |
| Hold | 50 ps uncertainty, every corner | func: -0.18 ns (ss), -0.04 ns (ff) on 6 and 7 scan-data pins beside u_bank5's read registers; shift: -2.75 ns (ss) from dm_ready and other inputs on 59 endpoints (missed) | sign-off slack |
| Size | about 40,000 cells (locked plan 80,000) | 95,401 synthesized, 0.8077 mm2 of cells after routing | sign-off size, check_floorplan |
| Utilization | 45% at start | 45.1% placed, 46.1% final (fill and decap not counted) | check_floorplan |
| Outline | 1.5:1, macro rows or 45% | die 3515.78 x 2341.92 um (8.234 mm2), core 8.110 mm2, set by the macro rows | check_floorplan |
| Complex MACs per 1000 cycles | at least 3800 | 4000 | sign-off goals (bench run workload) |
| ACS butterflies per 1000 cycles | at least 15,200 | 16,000 | sign-off goals |
| GF multiplies per 1000 cycles | at least 15,200 | 16,000 | sign-off goals |
| Operation latency | 9 cycles or fewer | 9 | sign-off goals |
| Reserved met3 tracks | no block shape | none: wires, vias, pins and fill checked on the routed layout | check_floorplan --routed |
| Padding | one site each side of cells with six or more signal pins | 0 misses placed and final | check_floorplan |
| Read-data registers | within 100 um of dout0 | 55.3 um at most; 26 dout0 pins over their 27.56 fF (missed) | check_floorplan, sign-off electrical |
| Read-data register clock | no later than its macro's clk0 | 0.173 ns earlier (ss), 0.065 ns (ff) | check_clock_tree, final SPEF |
| Clock skew, insertion delay | 0.7 ns, 3.5 ns | 1.62 ns, 5.64 ns at ss (missed); one port register 0.94 ns from the mean (missed) | check_clock_tree, final SPEF; sign-off clocks |
| Non-leaf clock nets | met3 and met4 only | 4,389 segments (18.6 mm) below met3 on 916 nets (missed) | check_floorplan --routed |
| Global route | no overflow | 0 with cuts of 0.45, 0.35, 0.1, 0.1 on met1-met4 | P3 |
| Detailed route | no violation | 0 router markers, DRC and LVS clean; 4 antenna nets (missed) | P3, sign-off routing, lvs, drc, antenna |
| Electrical | Liberty and 0.75 ns SDC slew | 1,503 pins over the slew limit and 44 over capacitance at ss, 26 of them dout0 pins (up to 76.6 fF against 27.56 fF) (missed) | sign-off electrical |
| Gated flops | at least 90% | 99.1% | scripts/gated_share.py |
| Scan chains | eight, shift through every chain | 847/848 x 7 on core_clk, 309 on fe_clk; shift passes on the final netlist | scripts/scan_shift.sh |
| Idle power | at most 15% of full load | 6.9% (4.39 mW idle, 63.37 mW busy, standard cells, tt, final netlist and SPEF) | scripts/idle_power.sh |
| Static IR drop | 3% per rail, 5 mW per SRAM | 0.03% worst | sign-off ir |
| Power at full load | reported | 127.19 mW (busy window of the workload run, SRAMs as estimated) | sign-off power |

## Closed and open

Closed:
- The specification (doc/), the interface specification with packet, register and microcode formats, and the review table.
- The full-size RTL with all ten macros, the nine-stage pipeline, the whole-pipeline hold with skid registers, four reset synchronizers and two levels of clock gating. Bench, coverage and mutants pass, and the final netlist passes equivalence, RTL comparison, gate-level simulation, structure and crossings in the sign-off run.
- Floorplan, grid, scan, placement, a designed clock tree, global and detailed routing, an ECO stage on the routed database, GDS and a whole sign-off run. Routing, DRC and LVS are clean; placement, macros, grid, power, IR drop, parasitics, corners, SDC, constraints and exceptions pass.
- The project's own checks on the final layout: reserved tracks, utilization, padding, read-register distance and clock lead, scan shift through every chain, four-state outputs after reset, gated share and idle-power ratio pass.

RTL freeze: the RTL of commit a1c4cae is frozen. The open items below are taken on in the constraints and the layout. A later RTL change needs a reason from a report, a review or a failing test. The frozen outline is the macro-row outline: the core is 5 x 683.10 + 4 x 20 = 3495.54 um wide, the 1.5:1 aspect makes it 2320.16 um tall (8.110 mm2, die 3515.78 x 2341.92 um, 8.234 mm2 with the 10 um ring), and utilization is 45.1% placed. The 45% rule alone would give a core of 7.725 mm2, which cannot hold the macro rows.

Open (signoff/pending, runs/pass3.rst):
- Clock tree: 5.64 ns insertion and 1.62 ns skew against 3.5 and 0.7 ns. The latest sinks are u_bank5's read registers (5.24 ns) and its clk0 behind them (5.64 ns); the port and its channel wire take 0.56 ns and each loaded `clkbuf_16` stage 0.45 to 0.65 ns. Non-leaf clock wires still run on met1 and met2, most of them at pin access.
- Setup: in the functional mode the scan inputs keep a 10 ns budget from the mean register arrival, which the delay chains that shift-mode hold needs do not fit (-4.78 ns). The count-gate path of P2 (-0.92 ns) is not among the worst paths of P3; the full list of failing endpoints was not read.
- Hold: implementation runs time dm_ready and the other demapper-side inputs from the mean arrival, and the shift mode from the pin, so shift hold misses there by 2.75 ns. Six scan-data pins beside u_bank5's read registers miss functional hold by up to 0.18 ns.
- Antenna: 4 nets over the ratio after the ECO stage's three antenna rounds.
- Electrical: 1,503 pins over the 0.75 ns slew limit at ss, worst 5.43 ns on u_bank7's address registers, and 44 over their capacitance, 26 of them dout0 pins (up to 76.6 fF). The ECO repaired on nominal extraction with 10% margins, which the sign-off corners exceed.
- The fault for the clock-layer check cannot show its catch while the clean layout fails that check.
- The cell count is more than twice the statement of work's estimate of 40,000. `SLICES` stays at 16 because the locked throughput goals need sixteen slices (eight would give 2000 complex MACs per 1000 cycles).
- Two mutant survivors that no legal port sequence can show are listed in doc/verification.rst with their reasons. Synthesis keeps 38 unloaded flops (doc/design_review.rst).

## Use

The test command, which CI runs on a clean checkout:

    bash .ci/run

It runs `signoff run signoff/salida_vdsp.toml --only lock,design,bench,coverage,mutants`, the flow through global placement with its own check (`ci-flow`), `signoff run --early` on the placed database, `scripts/check_floorplan.py` on the detailed placement and `scripts/fourstate.sh`. Other targets: `make place`, `make cts`, `make grt`, `make route`, `make eco` (repair and rerouting on the routed database), `make final`, `make bench`, `make fourstate`, `make scan-shift`, `make gated-share`, `make check-clock`, `make idle-power`, `make signoff` (the flow to GDS, the whole sign-off run and the project's checks on the final layout).

Tools needed: the `signoff` command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts ($FLOW_HOME), Yosys with read_slang, Verilator, Icarus Verilog, KLayout, Python 3, and the sky130A PDK with its SRAM macros in $PDK_ROOT.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/, tests/ | testbench, four-state bench, generated cases (tests/cases) and planted faults |
| model/ | reference model and microcode assembler |
| constraints/ | SDC for the func and shift modes |
| flow/ | ORFS configuration, hooks and floorplan generation |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, locked limits, pending list |
| doc/ | specification, interface, review table, integration notes, test plan |
| runs/ | run table, run records and pictures |
