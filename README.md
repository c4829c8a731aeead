# Salida-VDSP

Salida-VDSP is the SIMD vector DSP of a mobile-TV demodulator. A microcoded sequencer issues one vector operation per cycle to sixteen slices, each with a 12x12 multiply-accumulate, a radix-2 add-compare-select butterfly and a GF(2^8) multiplier. Operands come from eight 512x32 vector banks through a 16-lane crossbar, results return through a shuffle-exchange stage, and a coefficient memory broadcasts twiddles and code constants. It runs the OFDM FFT, the inner Viterbi decoder and the Reed-Solomon kernels at 75 MHz on sky130hd, with ten SRAM macros in two rows.

![Run P1 after the clock tree](runs/pass1_cts.png)

The design is **not signed off**. The first full pass (run P1) has region-split clock gates, fenced macro strips and a global route with no overflow, but its clock tree misses the insertion and skew targets, setup after the tree is -1.48 ns, and detailed routing did not converge (113,746 violations after two passes, mostly met1 shorts), so GDS and the sign-off run are not done.

## Targets and results

Figures come from run P1 (RTL of a1c4cae, flow of f6c36f1 and the commit that records P1) unless a row names another run. Timing after the tree uses placement parasitics and propagated clocks. Every figure through an SRAM rests on its typical-only model, so these are estimates. The README describes the commit that adds runs/pass1.rst and later.

| Target | Specification | Result | Source |
|---|---|---|---|
| Core clock | 75 MHz (13.333 ns) at ss, 1.60 V, 100 C | WNS -1.48 ns, TNS -65 ns after the tree (missed); -0.063 ns placed with ideal clocks | P1, functional SDC |
| Hold at ff | 50 ps uncertainty | +0.14 ns after the tree | P1 |
| Scan shift | 20 MHz | shift simulation passes on the netlist after the tree; shift-mode STA after the tree: setup +7.39 ns, hold -5.56 ns at ss (missed, runs/pass1.rst) | P1, scripts/scan_shift.sh, shift SDC |
| Size | about 40,000 cells (locked plan 80,000) | 95,411 synthesized, 106,128 placed | P1 |
| Utilization | 45% at start | 45.0% (cells, taps, macros over the core) | P1, check_floorplan |
| Outline | 1.5:1, macro rows or 45% | die 3515.78 x 2341.92 um, set by the macro rows | P1 |
| Complex MACs per 1000 cycles | at least 3800 | 4000 | bench run workload, a1c4cae |
| ACS butterflies per 1000 cycles | at least 15,200 | 16,000 | bench run workload |
| GF multiplies per 1000 cycles | at least 15,200 | 16,000 | bench run workload |
| Operation latency | 9 cycles or fewer | 9 | bench run workload |
| Reserved met3 tracks | no block shape | obstructions on every reserved track; routed shapes not yet checked | check_floorplan, P1 placement |
| Padding | one site each side of cells with six or more signal pins | 0 misses of 867 cells | check_floorplan, P1 |
| Read-data registers | within 100 um of dout0 | 47.8 um at most | check_floorplan, P1 |
| Read-data register clock | no later than its macro's clk0 | 0.366 ns (ss) and 0.141 ns (ff) earlier | check_clock_tree, P1 |
| Clock skew, insertion delay | 0.7 ns, 3.5 ns | 2.34 ns, 8.04 ns (missed) | check_clock_tree, P1 |
| Non-leaf clock nets | met3 and met4 only | routed with met3-met4 clock layers; detailed wires not checked yet | |
| Global route | no overflow | 0 with a 0.05 capacity cut (1,418 with 0.2) | P1 |
| Detailed route | no violation | 113,746 after two passes, stopped (missed) | P1 |
| Gated flops | at least 90% | 99.1% | scripts/gated_share.py, P1 synthesized netlist |
| Scan chains | eight, shift through every chain | 847/848 x 7 on core_clk, 309 on fe_clk; shift passes | scripts/scan_shift.sh, P1 after the tree |
| Idle power | at most 15% of full load | 5.6% (3.71 mW idle, 66.33 mW busy, standard cells, tt) with placement parasitics; final netlist with extracted parasitics not yet | scripts/idle_power.sh, P1 after the tree |
| Static IR drop | 3% per rail, 5 mW per SRAM | not measured yet | |

## Closed and open

Closed:
- The specification (doc/), the interface specification with packet, register and microcode formats, and the review table.
- The full-size RTL with all ten macros, the nine-stage pipeline, the whole-pipeline hold with skid registers, four reset synchronizers and two levels of clock gating, with coarse gates split by region (one in each SRAM wrapper, one per slice).
- The Python reference model, the generated cases and the twelve-run testbench: every run passes, with 99.4% line and 98.9% branch coverage and the mutant bars met (29 of 30 and 19 of 20 on the default draw).
- The constraints for both modes, the floorplan, grid, scan, fenced macro strips, placement, clock-tree steps and global route.
- The read-data register rules: every read-data and skid register within 48 um of its pin, clocked before its macro at both corners.

Open:
- The clock tree misses its targets (8.04 ns insertion, 2.34 ns skew in P1). The trunk alone costs 2.9 ns, and the tree builder adds a subtree below each gate level and balances every branch to the deepest. A designed trunk with gates that drive their registers directly is still to be built (runs/pass1.rst).
- Setup after the tree is -1.48 ns in the sequencer (the control store word through the loop logic), because the control store is clocked about 2 ns after the sequencer's registers.
- Detailed routing: with the 0.05 cut the global route fills met1, and the router leaves about 95,000 met1 shorts; higher cuts on met1 and met2 overflow at global route. The local density at the strips and channel mouths has to come down at placement (runs/pass1.rst). Antenna closure, GDS and every sign-off check that needs them are therefore open (signoff/pending). The idle-power ratio is not yet measured on the final netlist with extracted parasitics.
- RTL freeze is not declared: the clock tree and setup results above may still call for RTL changes.
- The cell count is more than twice the statement of work's estimate of 40,000. `SLICES` stays at 16 because the locked throughput goals need sixteen slices (eight would give 2000 complex MACs per 1000 cycles).
- Two mutant survivors that no legal port sequence can show are listed in doc/verification.rst with their reasons. Synthesis keeps 38 unloaded flops (doc/design_review.rst).

## Use

The test command, which CI runs on a clean checkout:

    bash .ci/run

It runs `signoff run signoff/salida_vdsp.toml --only lock,design,bench,coverage,mutants`, the flow through global placement with its own check (`ci-flow`), `signoff run --early` on the placed database, `scripts/check_floorplan.py` on the detailed placement and `scripts/fourstate.sh`. Other targets: `make place`, `make cts`, `make grt`, `make route`, `make final`, `make bench`, `make fourstate`, `make scan-shift`, `make gated-share`, `make check-clock`, `make idle-power`, `make signoff` (the whole sign-off; it needs the routed design, which is not built yet).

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
