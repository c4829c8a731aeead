# Salida-VDSP

Salida-VDSP is the SIMD vector DSP of a mobile-TV demodulator. A microcoded sequencer issues one vector operation per cycle to sixteen slices, each with a 12x12 multiply-accumulate, a radix-2 add-compare-select butterfly and a GF(2^8) multiplier. Operands come from eight 512x32 vector banks through a 16-lane crossbar, results return through a shuffle-exchange stage, and a coefficient memory broadcasts twiddles and code constants. It runs the OFDM FFT, the inner Viterbi decoder and the Reed-Solomon kernels at 75 MHz on sky130hd, with ten SRAM macros in two rows.

![Run P6, routed](runs/pass6_final.png)

The design is **not signed off**. The sixth full pass (run P6) builds a new clock trunk, routes clean, and its ECO stage repairs on both sign-off corners' extraction and on the new global route before routing the whole design again with the non-leaf clock guides on met3 and met4. In the whole sign-off run on it, functional setup and hold pass at every corner and so do the clocks; shift-mode hold at dm_ready, slew on about twelve long nets and two antenna nets remain, and the clock tree misses its insertion and skew targets (runs/pass6.rst).

## Targets and results

Figures come from run P6 and from the whole sign-off run `signoff run signoff/salida_vdsp.toml --record` on its final layout at commit f547dc4, unless a row names another source. P6 kept P4's synthesis and placement (flow of 1ffd627), built the clock tree and routed with the inputs of 4956b26, ran its ECO stage at fc724b7 and its final stage at 497c101; each later stage's inputs are those of the commit named (runs/pass6.rst). The RTL is that of a1c4cae, unchanged since run P1. Every figure through an SRAM rests on its typical-only model. The README describes the commit that adds the P6 records and later.

| Target | Specification | Result | Source |
|---|---|---|---|
| Core clock | 75 MHz (13.333 ns) at ss, 1.60 V, 100 C | func setup met at every corner (worst +0.179 ns at ss); shift setup met | sign-off slack |
| Hold | 50 ps uncertainty, every corner | func: met at every corner (worst +0.057 ns, ff); shift: -0.21 ns at ss, tt and ff from dm_ready on 1, 4 and 4 endpoints (missed) | sign-off slack |
| Size | about 40,000 cells (locked plan 80,000) | 95,401 synthesized, 0.8277 mm2 of cells after routing | sign-off size, check_floorplan |
| Utilization | 45% at start | 45.0% placed (CI run T9, same inputs), 46.4% final (fill and decap not counted) | check_floorplan |
| Outline | 1.5:1, macro rows or 45% | die 3515.78 x 2341.92 um (8.234 mm2), core 8.110 mm2, set by the macro rows | check_floorplan |
| Complex MACs per 1000 cycles | at least 3800 | 4000 | sign-off goals (bench run workload) |
| ACS butterflies per 1000 cycles | at least 15,200 | 16,000 | sign-off goals |
| GF multiplies per 1000 cycles | at least 15,200 | 16,000 | sign-off goals |
| Operation latency | 9 cycles or fewer | 9 | sign-off goals |
| Reserved met3 tracks | no block shape | none: wires, vias, pins and fill checked on the routed layout | check_floorplan --routed |
| Padding | one site each side of cells with six or more signal pins | 0 misses placed and final | check_floorplan |
| Read-data registers | within 100 um of dout0 | 54.0 um at most; no dout0 pin over its capacitance | check_floorplan, sign-off electrical |
| Read-data register clock | no later than its macro's clk0 | 0.179 ns earlier (ss), 0.071 ns at ff, against the 0.05 ns lead | check_clock_tree, final SPEF |
| Clock skew, insertion delay | 0.7 ns, 3.5 ns | 0.733 ns, 4.60 ns at ss (missed); port registers within their window; clock-pin slew within 150 ps at tt | check_clock_tree, final SPEF; sign-off clocks |
| Non-leaf clock nets | met3 and met4 only | 529 segments (4.9 mm) below met3 on 145 of 932 nets beyond the pins' climb, 3,848 within 6.9 um of a pin (missed) | check_floorplan --routed |
| Global route | no overflow | 0 with cuts of 0.45, 0.35, 0.1, 0.1 on met1-met4 | P6 |
| Detailed route | no violation | 0 router markers after the ECO stage; 2 antenna nets (missed); routing, DRC and LVS clean | P6, sign-off routing, antenna, drc, lvs |
| Electrical | Liberty and 0.75 ns SDC slew | 179 pins over the slew limit at ss, antenna diodes counted, on about twelve long nets (worst 1.01 ns, u_bank5's read_data[8] scan-data input); capacitance met at every corner (missed) | sign-off electrical |
| Gated flops | at least 90% | 99.1% | scripts/gated_share.py |
| Scan chains | eight, shift through every chain | 847/848 x 7 on core_clk, 309 on fe_clk; shift passes on the final netlist | scripts/scan_shift.sh |
| Idle power | at most 15% of full load | 8.3% (idle over busy standard-cell power, tt, final netlist and SPEF) | scripts/idle_power.sh |
| Static IR drop | 3% per rail, 5 mW per SRAM | 0.034% worst (VDD), 0.024% (VSS) | sign-off ir |
| Power at full load | reported | 129.23 mW (busy window of the workload run, SRAMs as estimated) | sign-off power |

## Closed and open

Closed:
- The specification (doc/), the interface specification with packet, register and microcode formats, and the review table.
- The full-size RTL with all ten macros, the nine-stage pipeline, the whole-pipeline hold with skid registers, four reset synchronizers and two levels of clock gating. Bench, coverage and mutants pass, and the final netlist passes equivalence, RTL comparison, gate-level simulation, structure and crossings in the sign-off run.
- Floorplan, grid, scan, placement, a designed clock tree, global and detailed routing, an ECO stage on the routed database, GDS and a whole sign-off run. Routing, DRC and LVS are clean; placement, macros, grid, power, IR drop, parasitics, corners, SDC, constraints, exceptions and clocks pass, and so do functional setup and hold at every corner, capacitance, clock-pin slew and the port registers' skew. The sign-off run reads SIGNOFF OPEN: every miss has its row in signoff/pending.
- The project's own checks on the final layout: reserved tracks, utilization, padding, read-register distance, read-register clock lead, scan shift through every chain, four-state outputs after reset, gated share and idle-power ratio pass.

RTL freeze: the RTL of commit a1c4cae is frozen. The open items below are taken on in the constraints and the layout. A later RTL change needs a reason from a report, a review or a failing test. The frozen outline is the macro-row outline: the core is 5 x 683.10 + 4 x 20 = 3495.54 um wide, the 1.5:1 aspect makes it 2320.16 um tall (8.110 mm2, die 3515.78 x 2341.92 um, 8.234 mm2 with the 10 um ring), and utilization is 45.1% placed. The 45% rule alone would give a core of 7.725 mm2, which cannot hold the macro rows.

Open (signoff/pending, runs/pass6.rst):
- Clock tree: 4.60 ns insertion and 0.733 ns skew against 3.5 and 0.7 ns at ss. In P6's sign-off paths the port and its root buffer take 1.03 ns, one to three `clkbuf_16` chain stages 0.4 to 0.6 ns each, and the coarse gate, fine gate and leaf buffer 0.76 to 1.2 ns; the macros' clk0 pins, fed after their read-data registers, are the latest sinks.
- Non-leaf clock wires: the global router puts tree nets on met1 and met2 although the flow gives clock nets met3 and met4. The ECO now moves their guides to met3 and met4, which took the wire below met3 from 11.7 mm (P5) to 4.9 mm; 2.8 mm of the rest lies on 22 nets that the antenna rounds route again on guides that are not moved. The clock-layer fault cannot show its catch while the clean layout fails that check.
- Shift hold at dm_ready: -0.21 ns at every corner (P5: -0.60 ns). dm_ready's functional budget of 5.3 ns from the mean arrival and its shift-mode hold from the pin leave its paths about 0.2 ns too little window at this insertion delay; the hold repair stops short of it (RSZ-0064), because more delay would break functional setup.
- Electrical: 179 slew pins at ss on about twelve long nets and their diodes; the ECO repairs with a 30% slew margin on the global route's estimate, and the routed, diode-loaded nets still reach up to 1.01 ns.
- Antenna: 2 nets after the ECO's three diode rounds; two further rounds in a trial added a diode to each and left both over.
- The tree stage holds the scan-input delay chains before their supply pins are connected (`global_connect` skips held cells); the final stage joins them, and the next pass connects each cell before holding it.
- The cell count is more than twice the statement of work's estimate of 40,000. `SLICES` stays at 16 because the locked throughput goals need sixteen slices (eight would give 2000 complex MACs per 1000 cycles).
- Two mutant survivors that no legal port sequence can show are listed in doc/verification.rst with their reasons. Synthesis keeps 38 unloaded flops (doc/design_review.rst).

## Use

The test command, which CI runs on a clean checkout:

    bash .ci/run

It runs `signoff run signoff/salida_vdsp.toml --only lock,design,bench,coverage,mutants`, the flow through global placement with its own check (`ci-flow`), `signoff run --early` on the placed database, `scripts/check_floorplan.py` on the detailed placement and `scripts/fourstate.sh`. Other targets: `make place`, `make cts`, `make grt`, `make route`, `make eco` (clock padding, repair and rerouting on the routed database), `make final`, `make bench`, `make fourstate`, `make scan-shift`, `make gated-share`, `make check-clock`, `make idle-power`, `make signoff` (the flow to GDS, the whole sign-off run and the project's checks on the final layout).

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
