# Salida-VDSP

Salida-VDSP is the SIMD vector DSP of a mobile-TV demodulator. A microcoded sequencer issues one vector operation per cycle to sixteen slices, each with a 12x12 multiply-accumulate, a radix-2 add-compare-select butterfly and a GF(2^8) multiplier. Operands come from eight 512x32 vector banks through a 16-lane crossbar, results return through a shuffle-exchange stage, and a coefficient memory broadcasts twiddles and code constants. It runs the OFDM FFT, the inner Viterbi decoder and the Reed-Solomon kernels at 75 MHz on sky130hd, with ten SRAM macros in two rows.

![Run P12, routed](runs/pass12_final.png)

The whole sign-off run on run P12's final layout reads **SIGNOFF PASS** (30 passed; runs/pass12.rst, runs/pass12_signoff.txt). One target of the statement of work is still missed: the clock tree's insertion delay (4.873 ns against 3.5 ns) and skew (0.742 ns against 0.7 ns) at the slow corner, which the project's own check measures (scripts/check_clock_tree.tcl); sign-off's clock checks pass. Runs P11 and P12 route the non-leaf clock nets first and alone on met3 and met4, in sessions of their own behind met1 and met2 blockages, route every other net around them, and then route again, with every other net FIXED, the few clock nets that later routes move below met3 (runs/pass11.rst). The final layout has no non-leaf clock wire below met3 (P8: 351 segments), so the faults check now shows the catch of the clock-layer fault. P11's sign-off failed on one macro pin's capacitance, which P12's ECO fix stage mends by placing the antenna buffer of a macro-driven net beside the macro. Earlier passes are recorded in runs/ (P8, the previous candidate, read SIGNOFF OPEN on the faults check; P9 was not taken; P10 did not complete).

## Targets and results

Figures come from run P12 and from the whole sign-off run `signoff run signoff/salida_vdsp.toml --record` on its final layout at commit de49cbd, unless a row names another source. P12 kept P4's synthesis and placement (flow of 1ffd627), P6's tree and routes (inputs of 4956b26), and P11's ECO stages (inputs of c57892d: ECO repair and global route, clock rounds, route, markers and diodes, clock repair rounds), and ran its ECO fix and final stages with the inputs of 41b5a9a (runs/pass11.rst, runs/pass12.rst); de49cbd changes only the records. The project's clock checks read the final layout extracted with sign-off's rules (`6_final_slow.spef`, `6_final_fast.spef`). The RTL is that of a1c4cae, unchanged since run P1. Every figure through an SRAM rests on its typical-only model. The README describes the commit that adds the P12 records and later.

## Closed and open

Closed:
- The specification (doc/), the interface specification with packet, register and microcode formats, and the review table.
- The full-size RTL with all ten macros, the nine-stage pipeline, the whole-pipeline hold with skid registers, four reset synchronizers and two levels of clock gating. Bench, coverage and mutants pass, and the final netlist passes equivalence, RTL comparison, gate-level simulation, structure and crossings in the sign-off run.
- Floorplan, grid, scan, placement, a designed clock tree, global and detailed routing, ECO stages with the non-leaf clock nets routed first on met3 and met4 and clock repair rounds, a post-route ECO fix stage on the routed database, GDS and a whole sign-off run. Routing, antennas, DRC and LVS are clean; placement, macros, grid, power, IR drop, parasitics, corners, SDC, constraints, exceptions, clocks and faults pass, and so do setup and hold in both modes at every corner, slew, capacitance, clock-pin slew and the port registers' skew. The sign-off run reads SIGNOFF PASS (30 passed), with no pending row for it.
- The project's own checks on the final layout: reserved tracks, utilization, padding, read-register distance, read-register clock lead, clock layers (0 non-leaf segments below met3), scan shift through every chain, four-state outputs after reset, gated share and idle-power ratio pass.

RTL freeze: the RTL of commit a1c4cae is frozen. The open items below are taken on in the constraints and the layout. A later RTL change needs a reason from a report, a review or a failing test. The frozen outline is the macro-row outline: the core is 5 x 683.10 + 4 x 20 = 3495.54 um wide, the 1.5:1 aspect makes it 2320.16 um tall (8.110 mm2, die 3515.78 x 2341.92 um, 8.234 mm2 with the 10 um ring), and utilization is 45.1% placed. The 45% rule alone would give a core of 7.725 mm2, which cannot hold the macro rows.

Open (signoff/pending, runs/pass8.rst, runs/pass9.rst, runs/pass12.rst):
- Clock tree: 4.873 ns insertion and 0.742 ns skew against 3.5 and 0.7 ns at ss, with sign-off's extraction rules (P12). In P8's layout (runs/pass8.rst) the latest pins were macro clk0 pins, and u_coef's clk0, 3.37 mm from the port, was reached through the port and its channel wire (0.47 ns), two entry buffers (1.06 ns) and three trunk stages (1.58 ns) to the coarse gate, and the coarse gate, level buffer, leaf buffer and a `clkbuf_4` for clk0 took 1.73 ns below it; P12's path was not broken down. No cell can stand at the pin, because the channel between u_bank1 and u_bank2 is blocked and has no rows. The ECO fix stage padded 25 early leaves and left 16 for their late sinks or their read registers' lead on clk0; the earliest sink is at 4.131 ns. Computed from the kit's ss tables, even a tree with 1.5 mm trunk segments and fine gates driving their registers directly comes to about 3.66 ns with the late derate, while the port costs 0.43 ns instead of the plan's 0.15 ns (runs/pass9.rst).
- The tree stage holds the scan-input delay chains before their supply pins are connected (`global_connect` skips held cells); the final stage joins them. P9 connected each cell before holding it, and that change went back with P9's tree stage.
- Repeated code (`duplicates`): flow/clock_rebalance.tcl repeats parts of flow/useful_skew.tcl, flow/clock_balance.tcl repeats one of its own loops, and the ECO fix stage's location helper has the shape of one in flow/clock_trunk.tcl; joining them changes the inputs of the tree stage that P12 kept. flow/eco_route.tcl and flow/eco_diodes.tcl share their session start and end, and flow/eco_clock.tcl and flow/eco_clock_repair.tcl their session start; joining them changes the inputs of P11's ECO stages. The diode rounds of the ECO and ECO fix stages are joined in flow/eco_route_procs.tcl.
- The clock repair rounds see only what the router reports: a net that a round leaves in a marker loses its wire for the next round, and the last round routes only nets without wire, without blockage, so a net left there would keep wire below met3 or a marker; in P11 and P12 the last round had nothing to route. The antenna margin of the clock rounds is read from the checker's verbose report of each net (tests/flow/antenna_margin.tcl covers the reading, not the checker).
- The cell count is more than twice the statement of work's estimate of 40,000. `SLICES` stays at 16 because the locked throughput goals need sixteen slices (eight would give 2000 complex MACs per 1000 cycles).
- Two mutant survivors that no legal port sequence can show are listed in doc/verification.rst with their reasons. Synthesis keeps 38 unloaded flops (doc/design_review.rst).

## Use

The test command, which CI runs on a clean checkout:

    bash .ci/run

It runs `signoff run signoff/salida_vdsp.toml --only lock,design,bench,coverage,mutants`, the flow through global placement with its own check (`ci-flow`), `signoff run --early` on the placed database, `scripts/check_floorplan.py` on the detailed placement, `scripts/fourstate.sh` and the flow's own tests (`make flow-tests`). Other targets: `make place`, `make cts`, `make grt`, `make route`, `make eco` (clock padding, repair and global route on the routed database's parasitics), `make eco-clock` (the non-leaf clock nets routed first, alone, on met3 and met4), `make eco-route` (every other net around them), `make eco-diodes` (the router's markers and the antenna diodes), `make eco-repair` (clock repair rounds for clock nets moved below met3), `make eco-fix` (repeaters, hold cells, skew pads and antenna buffers on the extracted routed database, rerouting the nets they touch, then the clock repair rounds), `make final`, `make bench`, `make fourstate`, `make scan-shift`, `make gated-share`, `make check-clock`, `make idle-power`, `make signoff` (the flow to GDS, the whole sign-off run and the project's checks on the final layout).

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
