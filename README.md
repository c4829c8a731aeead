# Salida-VDSP

Salida-VDSP is the SIMD vector DSP of a mobile-TV demodulator. A microcoded sequencer issues one vector operation per cycle to sixteen slices, each with a 12x12 multiply-accumulate, a radix-2 add-compare-select butterfly and a GF(2^8) multiplier. Operands come from eight 512x32 vector banks through a 16-lane crossbar, results return through a shuffle-exchange stage, and a coefficient memory broadcasts twiddles and code constants. It runs the OFDM FFT, the inner Viterbi decoder and the Reed-Solomon kernels at 75 MHz on sky130hd, with ten SRAM macros in two rows.

![Run P16, routed](runs/pass16_final.png)

The whole sign-off run on run P16's final layout reads **SIGNOFF PASS (30 passed)** (runs/pass16.rst, runs/pass16_signoff.txt). One target of the statement of work is still missed: the clock tree's insertion delay, 4.873 ns against 3.5 ns at the slow corner, which the project's own check measures (scripts/check_clock_tree.tcl). The skew now meets its target: 0.649 ns against 0.7 ns (P12: 0.742 ns). Sign-off's clock checks pass. P16's ECO fix stage counts its skew pads by the delays measured on P12's layout and judges them in two passes. Where a pad took away the lead of a macro's read registers on its clk0, a trim round on the stage's own routed result, extracted, delays that clk0 again (runs/pass13.rst to runs/pass16.rst). Runs P11 to P16 route the non-leaf clock nets first and alone on met3 and met4, and the final layout has no non-leaf clock wire below met3. Runs P13 to P15 and P17 were not taken; their records give the reasons. P17 built a tree with one shared trunk level, which cut the insertion delay to 4.680 ns with 0.660 ns of skew, but its sign-off run failed on a slew pin, a capacitance pin and a shift-mode hold, and it left two non-leaf clock segments below met3 (runs/pass17.rst). P12, the previous candidate, read SIGNOFF PASS with 0.742 ns of skew (runs/pass12.rst).

## Targets and results

Figures come from run P16 and from the whole sign-off run `signoff run signoff/salida_vdsp.toml --record` on its final layout, at commit 0cfecef, unless a row names another source. P16 kept P4's synthesis and placement (flow of 1ffd627), P6's tree and routes (inputs of 4956b26), and P11's ECO stages (inputs of c57892d: ECO repair and global route, clock rounds, route, markers and diodes, clock repair rounds). It ran its ECO fix and final stages with the inputs of 5e2d275 (runs/pass11.rst, runs/pass16.rst); 0cfecef changes only the records and the pending list. The project's clock checks read the final layout extracted with sign-off's rules (`6_final_slow.spef`, `6_final_fast.spef`). The RTL is that of a1c4cae, unchanged since run P1. Every figure through an SRAM rests on its typical-only model. The README describes the commit that adds the P16 records and later.

## Closed and open

Closed:
- The specification (doc/), the interface specification with packet, register and microcode formats, and the review table.
- The full-size RTL with all ten macros, the nine-stage pipeline, the whole-pipeline hold with skid registers, four reset synchronizers and two levels of clock gating. Bench, coverage and mutants pass, and the final netlist passes equivalence, RTL comparison, gate-level simulation, structure and crossings in the sign-off run.
- Floorplan, grid, scan, placement, a designed clock tree, global and detailed routing, ECO stages with the non-leaf clock nets routed first on met3 and met4 and clock repair rounds, a post-route ECO fix stage on the routed database with a trim round on its own extracted result, GDS and a whole sign-off run. Routing, antennas, DRC and LVS are clean; placement, macros, grid, power, IR drop, parasitics, corners, SDC, constraints, exceptions, clocks and faults pass, and so do setup and hold in both modes at every corner, slew, capacitance, clock-pin slew and the port registers' skew. The sign-off run reads SIGNOFF PASS (30 passed), with no pending row for it.
- The project's own checks on the final layout: reserved tracks, utilization, padding, read-register distance, read-register clock lead, clock layers (0 non-leaf segments below met3), clock skew (0.649 ns at ss, limit 0.7 ns), scan shift through every chain, four-state outputs after reset, gated share and idle-power ratio pass.

RTL freeze: the RTL of commit a1c4cae is frozen. The open items below are taken on in the constraints and the layout. A later RTL change needs a reason from a report, a review or a failing test. The frozen outline is the macro-row outline: the core is 5 x 683.10 + 4 x 20 = 3495.54 um wide, the 1.5:1 aspect makes it 2320.16 um tall (8.110 mm2, die 3515.78 x 2341.92 um, 8.234 mm2 with the 10 um ring), and utilization is 45.1% placed. The 45% rule alone would give a core of 7.725 mm2, which cannot hold the macro rows.

Open (signoff/pending, runs/pass8.rst, runs/pass9.rst, runs/pass16.rst, runs/pass17.rst):
- Clock tree insertion delay: 4.873 ns against 3.5 ns at ss, with sign-off's extraction rules (P16), at u_bank4's clk0. Its path in P16 is made of:
  - the port's buf_2 driver and the channel wire, 0.48 ns;
  - a balancing `clkbuf_2` at the root, 0.46 ns;
  - two entry and three trunk `clkbuf_16` stages, 2.25 ns;
  - the coarse gate, level and leaf buffers, 1.24 ns;
  - the `clkbuf_4` that gives the read registers their lead on clk0, 0.44 ns.

  Run P17 (runs/pass17.rst, not taken) shared the trunk between the regional drivers: one root, ten heads and fifteen branch drivers. It reached 4.680 ns on its final layout, where u_bank7's clk0 still met two tree-stage padding cells (0.54 ns) and 1.66 ns of gate, level, leaf and clk0 buffers. The tree needs fewer stages below the coarse gates as well.

  No cell can stand at the pin, because the channel between u_bank1 and u_bank2 is blocked and has no rows. A pass computed from the kit's ss tables (runs/pass9.rst) gives about 3.66 ns with the late derate. That tree would have 1.5 mm trunk segments and fine gates driving their registers directly, and the port would still cost 0.43 ns instead of the plan's 0.15 ns. Closing the target needs a new tree stage (port, root and trunk) and every stage after it.
- The trim round's counts are approximate. It counts the wire of the nets that it touches by their pins' distance (0.25 fF/um), since the timer drops their extracted wire. In P16 it delayed u_bank0's and u_bank6's clk0:
  - u_bank0's clk0, behind an added `clkbuf_2`, came to 4.740 ns, against 4.739 ns counted.
  - u_bank6's clk0, behind its buffer made a `clkbuf_2`, came to 4.643 ns, against 4.748 ns counted. That leaves its read registers 0.198 ns ahead at ss, under the round's 0.2 ns, and 0.068 ns ahead at ff. The check asks 0.05 ns at each corner.
  - The round's way of taking an added cell out again did not run in P16. It works through the database, since `remove_buffers` left such a cell in place in P15.
  - The first round's pads in front of a leaf's own registers are counted without the time they take off the leaf's clk0 branch. The trim round mends the leads afterwards.
- The tree stage holds the scan-input delay chains before their supply pins are connected (`global_connect` skips held cells); the final stage joins them. P9 and P17 connected each cell before holding it, and that change went back with their tree stages.
- Repeated code (`duplicates`): flow/clock_rebalance.tcl repeats parts of flow/useful_skew.tcl, flow/clock_balance.tcl repeats one of its own loops, and the ECO fix stage's location helper has the shape of one in flow/clock_trunk.tcl; joining them changes the inputs of the tree stage that P12 kept. flow/eco_route.tcl and flow/eco_diodes.tcl share their session start and end, and flow/eco_clock.tcl and flow/eco_clock_repair.tcl their session start; joining them changes the inputs of P11's ECO stages. P17 joined all of these but the location helper, and the joins went back with its tree stage. The diode rounds of the ECO and ECO fix stages are joined in flow/eco_route_procs.tcl.
- The clock repair rounds see only what the router reports: a net that a round leaves in a marker loses its wire for the next round, and the last round routes only nets without wire, without blockage, so a net left there would keep wire below met3 or a marker; in P11, P12 and P16 the last round had nothing to route. In P17 the round before it left two segments below met3 on two nets, and the last round kept them, with a message that names only nets without wire. A probe round with 6.0 um windows left 9 segments on the same nets. The antenna margin of the clock rounds is read from the checker's verbose report of each net (tests/flow/antenna_margin.tcl covers the reading, not the checker).
- The cell count is more than twice the statement of work's estimate of 40,000. `SLICES` stays at 16 because the locked throughput goals need sixteen slices (eight would give 2000 complex MACs per 1000 cycles).
- Two mutant survivors that no legal port sequence can show are listed in doc/verification.rst with their reasons. Synthesis keeps 38 unloaded flops (doc/design_review.rst).

## Use

The test command, which CI runs on a clean checkout:

    bash .ci/run

It runs `signoff run signoff/salida_vdsp.toml --only lock,design,bench,coverage,mutants`, the flow through global placement with its own check (`ci-flow`), `signoff run --early` on the placed database, `scripts/check_floorplan.py` on the detailed placement, `scripts/fourstate.sh` and the flow's own tests (`make flow-tests`). Other targets: `make place`, `make cts`, `make grt`, `make route`, `make eco` (clock padding, repair and global route on the routed database's parasitics), `make eco-clock` (the non-leaf clock nets routed first, alone, on met3 and met4), `make eco-route` (every other net around them), `make eco-diodes` (the router's markers and the antenna diodes), `make eco-repair` (clock repair rounds for clock nets moved below met3), `make eco-fix` (repeaters, hold cells, skew pads and antenna buffers on the extracted routed database, rerouting the nets they touch, then a trim of the clk0 buffers whose read registers lost their lead, on the extracted result, then the clock repair rounds), `make final`, `make bench`, `make fourstate`, `make scan-shift`, `make gated-share`, `make check-clock`, `make idle-power`, `make signoff` (the flow to GDS, the whole sign-off run and the project's checks on the final layout).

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
