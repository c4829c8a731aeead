# Salida-VDSP

Salida-VDSP is the SIMD vector DSP of a mobile-TV demodulator. A microcoded sequencer issues one vector operation per cycle to sixteen slices, each with a 12x12 multiply-accumulate, a radix-2 add-compare-select butterfly and a GF(2^8) multiplier. Operands come from eight 512x32 vector banks through a 16-lane crossbar, results return through a shuffle-exchange stage, and a coefficient memory broadcasts twiddles and code constants. It runs the OFDM FFT, the inner Viterbi decoder and the Reed-Solomon kernels at 75 MHz on sky130hd, with ten SRAM macros in two rows.

![Run P2, routed](runs/pass2_final.png)

The design is **not signed off**. The second full pass (run P2) reaches GDS and a whole sign-off run. Its verdict is SIGNOFF OPEN: 23 checks pass, 4 have nothing to judge, and routing, antenna, DRC, LVS, slack, the electrical limits and one fault stay open, each listed in signoff/pending. The clock tree misses its insertion and skew targets, and setup misses by 0.92 ns on one half-cycle path from the control store.

## Targets and results

Figures come from run P2 (RTL of a1c4cae, unchanged since run P1; flow of commit 99bb6ad for the stages up to detailed routing, and of 49765b7 for the final stage) and from the whole sign-off run `signoff run signoff/salida_vdsp.toml --record` on its final layout at commit 49765b7 and later, unless a row names another source. Every figure through an SRAM rests on its typical-only model. The README describes the commit that adds runs/signoff.csv and later.

| Target | Specification | Result | Source |
|---|---|---|---|
| Core clock | 75 MHz (13.333 ns) at ss, 1.60 V, 100 C | setup -0.92 ns at ss, 254 of 12,988 endpoints (missed) | sign-off slack, func |
| Hold | 50 ps uncertainty, every corner | func: -1.65 ns (ss) and -0.69 ns (ff) on 33 fe_data and fe_valid inputs; shift: -3.49 ns (ss) on 94 scan-input paths (missed) | sign-off slack |
| Size | about 40,000 cells (locked plan 80,000) | 95,401 synthesized, 0.7675 mm2 of cells after routing | sign-off size, check_floorplan |
| Utilization | 45% at start | 45.1% placed, 45.6% final (fill and decap not counted) | check_floorplan |
| Outline | 1.5:1, macro rows or 45% | die 3515.78 x 2341.92 um (8.234 mm2), core 8.110 mm2, set by the macro rows | check_floorplan |
| Complex MACs per 1000 cycles | at least 3800 | 4000 | sign-off goals (bench run workload) |
| ACS butterflies per 1000 cycles | at least 15,200 | 16,000 | sign-off goals |
| GF multiplies per 1000 cycles | at least 15,200 | 16,000 | sign-off goals |
| Operation latency | 9 cycles or fewer | 9 | sign-off goals |
| Reserved met3 tracks | no block shape | none: wires, vias, pins and fill checked on the routed layout | check_floorplan --routed |
| Padding | one site each side of cells with six or more signal pins | 0 misses placed; 20 of 867 after routing, each beside an antenna diode (missed) | check_floorplan |
| Read-data registers | within 100 um of dout0 | 41.5 um at most; 63 dout0 pins still over their 27.56 fF (missed) | check_floorplan, sign-off electrical |
| Read-data register clock | no later than its macro's clk0 | 0.145 ns earlier (ss); 0.049 ns at ff against 0.05 (missed by 1 ps) | check_clock_tree, final SPEF |
| Clock skew, insertion delay | 0.7 ns, 3.5 ns | 0.92 ns, 4.94 ns at ss (missed) | check_clock_tree, final SPEF |
| Non-leaf clock nets | met3 and met4 only | 4,326 segments (17.4 mm) below met3 on 916 nets, most under 3 um at pin access (missed) | check_floorplan --routed |
| Global route | no overflow | 0 with cuts of 0.45, 0.35, 0.1, 0.1 on met1-met4 | P2 |
| Detailed route | no violation | 10 markers, 5 DRC markers, 3 LVS shorts at one spot; 245 antenna nets (missed) | P2, sign-off routing, drc, lvs, antenna |
| Gated flops | at least 90% | 99.1% | scripts/gated_share.py |
| Scan chains | eight, shift through every chain | 847/848 x 7 on core_clk, 309 on fe_clk; shift passes on the final netlist | scripts/scan_shift.sh |
| Idle power | at most 15% of full load | 6.9% (4.32 mW idle, 62.51 mW busy, standard cells, tt, final netlist and SPEF) | scripts/idle_power.sh |
| Static IR drop | 3% per rail, 5 mW per SRAM | 0.03% worst | sign-off ir |
| Power at full load | reported | 126.28 mW (busy window of the workload run, SRAMs as estimated) | sign-off power |

## Closed and open

Closed:
- The specification (doc/), the interface specification with packet, register and microcode formats, and the review table.
- The full-size RTL with all ten macros, the nine-stage pipeline, the whole-pipeline hold with skid registers, four reset synchronizers and two levels of clock gating. Bench, coverage (99.4% lines, 98.9% branches) and mutants pass, and the final netlist passes equivalence, RTL comparison, gate-level simulation, structure and crossings in the sign-off run.
- Floorplan, grid, scan, placement, a designed clock tree, global and detailed routing, GDS and a whole sign-off run. Placement, macros, grid, power, IR drop, parasitics, corners, clocks, SDC, constraints and exceptions pass.
- The project's own checks on the final layout: reserved tracks, utilization, read-register distance, scan shift through every chain, four-state outputs after reset, gated share and idle-power ratio pass.

RTL freeze: the RTL of commit a1c4cae is frozen. The open items below are taken on in the layout (the setup miss by the clock arrival at the count gates and the control store, the hold misses by repair against the pin-edge budgets). A later RTL change needs a reason from a report, a review or a failing test. The frozen outline is the macro-row outline: the core is 5 x 683.10 + 4 x 20 = 3495.54 um wide, the 1.5:1 aspect makes it 2320.16 um tall (8.110 mm2, die 3515.78 x 2341.92 um, 8.234 mm2 with the 10 um ring), and utilization is 45.1% placed. The 45% rule alone would give a core of 7.725 mm2, which cannot hold the macro rows.

Open (signoff/pending, runs/pass2.rst):
- Clock tree: 4.94 ns insertion and 0.92 ns skew against 3.5 and 0.7 ns. The port and its channel wire take 0.56 ns, each loaded `clkbuf_16` stage 0.45 to 0.65 ns, and the padding of the clk0 feeds comes in 0.2 ns steps. The read rule misses by 1 ps at ff on the extracted layout. Non-leaf clock wires still run on met1 and met2 at pin access and in 142 longer runs.
- Setup: -0.92 ns on the half-cycle path from the control store, read at the falling edge, to the sequencer's count-gate enables.
- Hold: P2 was repaired with the front-end and shift-mode port budgets counted from the mean register arrival, which the locked limits reject (they time those ports at the pin). The SDC is back at the pin edge, so hold at the front-end and scan inputs is not repaired in this layout.
- Routing: 10 router markers (5 DRC markers, 3 LVS shorts) at the west end of u_bank5's strip, 245 antenna nets and 20 padding misses, all after the antenna round's 7,357 diodes. An ECO round of repair and routing is still to be run.
- Electrical: slew and capacitance misses at every corner, worst on the shared enable nets of cloned clock gates and on 63 dout0 pins.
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
