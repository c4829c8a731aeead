# Salida-VDSP

Salida-VDSP is the SIMD vector DSP of a mobile-TV demodulator. A microcoded sequencer issues one vector operation per cycle to sixteen slices, each with a 12x12 multiply-accumulate, a radix-2 add-compare-select butterfly and a GF(2^8) multiplier. Operands come from eight 512x32 vector banks through a 16-lane crossbar, results return through a shuffle-exchange stage, and a coefficient memory broadcasts twiddles and code constants. It runs the OFDM FFT, the inner Viterbi decoder and the Reed-Solomon kernels at 75 MHz on sky130hd, with ten SRAM macros in two rows.

![Placement of trial 2](runs/trial2_place.png)

The design is **not signed off**. The trial netlist is placed at full size and meets timing at the placed stage. A first stock clock tree misses the insertion and skew targets by far (run C1), so routing and the sign-off run have not been done yet.

## Targets and results

Figures come from commit 13ce643 (run T2 in runs/, RTL of ccbf30b) unless a row says otherwise. Run C1 is the stock clock tree of commit 383368a on the T2 placement. The README describes commit 383368a and later. Placed timing uses placement parasitics and ideal clocks, and every figure through an SRAM rests on its typical-only model, so these are estimates.

| Target | Specification | Result | Source |
|---|---|---|---|
| Core clock | 75 MHz (13.333 ns) at ss, 1.60 V, 100 C | WNS +0.04 ns, TNS 0 after detailed placement | T2, functional SDC |
| Hold at ff | 50 ps uncertainty | +0.06 ns after detailed placement | T2 |
| Scan shift | 20 MHz | setup +7.18 ns, hold +0.32 ns at ss | T2, shift SDC |
| Size | about 40,000 cells (locked plan 80,000) | 95,413 synthesized, 104,011 placed | T2 |
| Utilization | 45% at start | 44.5% (cells, taps, macros over the core) | T2, check_floorplan |
| Outline | 1.5:1, macro rows or 45% | die 3515.78 x 2341.92 um, set by the macro rows | T2 |
| Complex MACs per 1000 cycles | at least 3800 | 4000 | bench run workload, commit 856fcb0 |
| ACS butterflies per 1000 cycles | at least 15,200 | 16,000 | bench run workload |
| GF multiplies per 1000 cycles | at least 15,200 | 16,000 | bench run workload |
| Operation latency | 9 cycles or fewer | 9 | bench run workload |
| Reserved met3 tracks | no block shape | obstructions on every reserved track; routed shapes not yet checked | check_floorplan |
| Padding | one site each side of cells with six or more signal pins | 0 misses of 854 cells | check_floorplan, T2 |
| Non-leaf clock nets | met3 and met4 only | not routed yet | |
| Clock skew, insertion delay | 0.7 ns, 3.5 ns | 4.37 ns, 8.91 ns with the stock tree (missed) | run C1, scripts/check_clock_tree.tcl |
| Read-data register clock | no later than its macro's clk0 | up to 0.51 ns later (missed) | run C1 |
| Gated flops | at least 90% | 99.1% (6,222 of 6,280) | scripts/gated_share.py on the T2 synthesized netlist |
| Scan chains | eight, shift through every chain | 847/848 x 7 on core_clk, 309 on fe_clk; shift passes | scripts/scan_shift.sh on the T2 placed netlist |
| Idle power | at most 15% of full load | not measured yet | |
| Static IR drop | 3% per rail, 5 mW per SRAM | not measured yet | |

## Closed and open

Closed:
- The specification (doc/), the interface specification with packet, register and microcode formats, and the review table.
- The full-size RTL with all ten macros, the nine-stage pipeline, the whole-pipeline hold with skid registers, four reset synchronizers and two levels of clock gating.
- The Python reference model, the generated cases and the twelve-run testbench: every run passes, with 99.4% line and 98.9% branch coverage and the mutant bars met (29 of 30 and 19 of 20 on the default draw).
- The constraints for both modes, the floorplan, grid, scan and placement flow, and the placed design within the placed timing target.

Open:
- The designed clock trunk: the stock tree gives 8.91 ns of insertion delay and 4.37 ns of skew, because each unit's single coarse gate spans the die (runs/cts1.rst).
- Fences for the macro register strips: read-data registers lie up to 923 um from their macro (R13).
- Detailed routing, GDS and every sign-off check that needs them (listed in signoff/pending).
- The read-data register clock rule of the second review (each read-data register clocked no later than its macro): missed by 0.51 ns on the stock tree.
- The cell count is more than twice the statement of work's estimate of 40,000. `SLICES` stays at 16 because the locked throughput goals need sixteen slices (eight would give 2000 complex MACs per 1000 cycles).
- Two mutant survivors that no legal port sequence can show are listed in doc/verification.rst with their reasons.

## Use

The test command, which CI runs on a clean checkout:

    bash .ci/run

It runs `signoff run signoff/salida_vdsp.toml --only lock,design,bench,coverage,mutants`, the flow through global placement with its own check (`ci-flow`), `signoff run --early` on the placed database, `scripts/check_floorplan.py` on the detailed placement and `scripts/fourstate.sh`. Other targets: `make place`, `make bench`, `make fourstate`, `make scan-shift`, `make gated-share`, `make signoff` (the whole sign-off; it needs the routed design, which is not built yet).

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
