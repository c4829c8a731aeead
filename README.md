# Salida-VDSP

Salida-VDSP is the SIMD vector DSP of a mobile-TV demodulator. A microcoded sequencer issues one vector operation per cycle to sixteen slices, each with a 12x12 multiply-accumulate, a radix-2 add-compare-select butterfly and a GF(2^8) multiplier. Operands come from eight 512x32 vector banks through a 16-lane crossbar, results return through a shuffle-exchange stage, and a coefficient memory broadcasts twiddles and code constants. It runs the OFDM FFT, the inner Viterbi decoder and the Reed-Solomon kernels at 75 MHz on sky130hd, with ten SRAM macros in two rows.

![Run P8, routed](runs/pass8_final.png)

The design is **not signed off**. The eighth full pass (run P8) keeps P7's tree, routes and ECO stage and runs the post-route ECO fix stage again, which mends the routed, extracted layout in place: repeaters for slew, delay cells for hold placed ahead of the endpoint where the setup room lies, pads for skew and larger input gates for antennas, rerouting only the nets it touches. The whole sign-off run on it reads SIGNOFF OPEN with one check open: every timing, electrical, routing, antenna, DRC, LVS, grid, IR and clock check passes, and the faults check cannot show the catch of the clock-layer fault because the clean layout still has non-leaf clock wire below met3. The clock tree also misses its insertion and skew targets (runs/pass8.rst). A ninth pass (run P9) rebuilt the tree and routes with fewer non-leaf clock nets and was not taken: it cut the clock wire below met3 from 2.56 to 1.74 mm, but raised skew to 0.81 ns and left two macro pins over their electrical limits (runs/pass9.rst). A tenth pass (run P10) routed the non-leaf clock nets first and alone on met3 and met4, in sessions of their own, which left 2 segments below met3 before the other nets were routed, but its ECO stage did not reach a routed database in the session and its flow commits were reverted (runs/pass10.rst).

## Targets and results

Figures come from run P8 and from the whole sign-off run `signoff run signoff/salida_vdsp.toml --record` on its final layout at commit 1ac6a14, unless a row names another source. P8 kept P4's synthesis and placement (flow of 1ffd627), P6's tree and routes (inputs of 4956b26) and P7's ECO stage (inputs of b612b34), and ran its ECO fix and final stages with the inputs of 1ac6a14 (runs/pass8.rst). The project's clock checks read the final layout extracted with sign-off's rules (`6_final_slow.spef`, `6_final_fast.spef`). The RTL is that of a1c4cae, unchanged since run P1. Every figure through an SRAM rests on its typical-only model. The README describes the commit that adds the P8 records and later.

| Target | Specification | Result | Source |
|---|---|---|---|
| Core clock | 75 MHz (13.333 ns) at ss, 1.60 V, 100 C | func setup met at every corner (worst +0.082 ns at ss); shift setup met | sign-off slack |
| Hold | 50 ps uncertainty, every corner | func: met at every corner (worst +0.078 ns, ff); shift: met at every corner (worst +0.060 ns at ff, from dm_ready) | sign-off slack |
| Size | about 40,000 cells (locked plan 80,000) | 95,401 synthesized, 0.8292 mm2 of cells after routing | sign-off size, check_floorplan |
| Utilization | 45% at start | 45.0% placed (CI run T9, same inputs), 46.4% final (fill and decap not counted) | check_floorplan |
| Outline | 1.5:1, macro rows or 45% | die 3515.78 x 2341.92 um (8.234 mm2), core 8.110 mm2, set by the macro rows | check_floorplan |
| Complex MACs per 1000 cycles | at least 3800 | 4000 | sign-off goals (bench run workload) |
| ACS butterflies per 1000 cycles | at least 15,200 | 16,000 | sign-off goals |
| GF multiplies per 1000 cycles | at least 15,200 | 16,000 | sign-off goals |
| Operation latency | 9 cycles or fewer | 9 | sign-off goals |
| Reserved met3 tracks | no block shape | none: wires, vias, pins and fill checked on the routed layout | check_floorplan --routed |
| Padding | one site each side of cells with six or more signal pins | 0 misses placed and final | check_floorplan |
| Read-data registers | within 100 um of dout0 | 54.0 um at most; no dout0 pin over its capacitance | check_floorplan, sign-off electrical |
| Read-data register clock | no later than its macro's clk0 | 0.227 ns earlier (ss), 0.081 ns at ff, against the 0.05 ns lead | check_clock_tree, final layout with sign-off's extraction rules |
| Clock skew, insertion delay | 0.7 ns, 3.5 ns | 0.755 ns, 4.84 ns at ss (missed); port registers within their window; clock-pin slew within 150 ps at tt | check_clock_tree, final layout with sign-off's extraction rules; sign-off clocks |
| Non-leaf clock nets | met3 and met4 only | 351 segments (2.56 mm) below met3 on 967 non-leaf nets beyond the pins' climb, 3,984 within 6.9 um of a pin (missed) | check_floorplan --routed |
| Global route | no overflow | 0 with cuts of 0.45, 0.35, 0.1, 0.1 on met1-met4 | P6 (kept by P7 and P8) |
| Detailed route | no violation | 0 router markers after the ECO and ECO fix stages; 0 antenna nets; routing, DRC and LVS clean | P8, sign-off routing, antenna, drc, lvs |
| Electrical | Liberty and 0.75 ns SDC slew | slew, capacitance and fanout met at every corner | sign-off electrical |
| Gated flops | at least 90% | 99.1% | scripts/gated_share.py |
| Scan chains | eight, shift through every chain | 847/848 x 7 on core_clk, 309 on fe_clk; shift passes on the final netlist | scripts/scan_shift.sh |
| Idle power | at most 15% of full load | 8.3% (0.0830: idle 5.47 mW over busy 65.90 mW of standard-cell power, tt, final netlist and SPEF) | scripts/idle_power.sh |
| Static IR drop | 3% per rail, 5 mW per SRAM | 0.034% worst (VDD), 0.024% (VSS) | sign-off ir |
| Power at full load | reported | 129.59 mW (busy window of the workload run, SRAMs as estimated) | sign-off power |

## Closed and open

Closed:
- The specification (doc/), the interface specification with packet, register and microcode formats, and the review table.
- The full-size RTL with all ten macros, the nine-stage pipeline, the whole-pipeline hold with skid registers, four reset synchronizers and two levels of clock gating. Bench, coverage and mutants pass, and the final netlist passes equivalence, RTL comparison, gate-level simulation, structure and crossings in the sign-off run.
- Floorplan, grid, scan, placement, a designed clock tree, global and detailed routing, an ECO stage and a post-route ECO fix stage on the routed database, GDS and a whole sign-off run. Routing, antennas, DRC and LVS are clean; placement, macros, grid, power, IR drop, parasitics, corners, SDC, constraints, exceptions and clocks pass, and so do setup and hold in both modes at every corner, slew, capacitance, clock-pin slew and the port registers' skew. The sign-off run reads SIGNOFF OPEN (29 passed; open: faults): the miss has its row in signoff/pending.
- The project's own checks on the final layout: reserved tracks, utilization, padding, read-register distance, read-register clock lead, scan shift through every chain, four-state outputs after reset, gated share and idle-power ratio pass.

RTL freeze: the RTL of commit a1c4cae is frozen. The open items below are taken on in the constraints and the layout. A later RTL change needs a reason from a report, a review or a failing test. The frozen outline is the macro-row outline: the core is 5 x 683.10 + 4 x 20 = 3495.54 um wide, the 1.5:1 aspect makes it 2320.16 um tall (8.110 mm2, die 3515.78 x 2341.92 um, 8.234 mm2 with the 10 um ring), and utilization is 45.1% placed. The 45% rule alone would give a core of 7.725 mm2, which cannot hold the macro rows.

Open (signoff/pending, runs/pass8.rst, runs/pass9.rst, runs/pass10.rst):
- Clock tree: 4.84 ns insertion and 0.755 ns skew against 3.5 and 0.7 ns at ss, with sign-off's extraction rules. The latest pin is u_coef's clk0, 3.37 mm from the port: the port and its channel wire take 0.47 ns, two entry buffers 1.06 ns and three trunk stages 1.58 ns to the coarse gate, and below it the coarse gate, level buffer, leaf buffer and a `clkbuf_4` for clk0 take 1.73 ns. No cell can stand at the pin, because the channel between u_bank1 and u_bank2 is blocked and has no rows. The earliest sinks are read-data registers at 4.09 ns, whose lead on their clk0 keeps their leaves unpadded. Computed from the kit's ss tables, even a tree with 1.5 mm trunk segments and fine gates driving their registers directly comes to about 3.66 ns with the late derate, while the port costs 0.43 ns instead of the plan's 0.15 ns (runs/pass9.rst).
- Non-leaf clock wires: 2.56 mm remain below met3 in 351 segments, 248 of them shorter than 10 um. The detailed router lays 265 of them inside the nets' lifted met3 and met4 guides and 72 (0.85 mm) outside every guide of their net, and it takes no layer range for a single net. The clock-layer fault of sign-off's faults check cannot show its catch while the clean layout fails that check. Of the 351 segments, 83 lie on 25 nets that drive registers as well as one tree cell (ten leaf nets that also feed a clk0 buffer, fifteen fe_clk leaf nets with the tree builder's dummy loads). P9 took those apart and still had 274 segments. Run P10 found that the detailed router keeps its own copy of the design from its first run in a session, so that blockages and wire types changed later in that session are not seen. Routed first and alone, each round in a session of its own, with met1 and met2 blocked outside small windows around their pins, the non-leaf clock nets kept 2 segments below met3 after three rounds on P10's ECO database. Routed FIXED around them, the other nets converged to 5 markers; but the antenna diode rounds cannot give FIXED nets diodes in the same session, and the last route step, which takes those diodes off again, stood at 2,189 markers when it was stopped, all of them on clock nets whose FIXED wires the antenna repair had likely edited while they were shown to it as ROUTED (runs/pass10.rst). The next step is to give the clock rounds the diode rounds' 10% antenna margin and keep the FIXED clock nets out of the antenna repair.
- The tree stage holds the scan-input delay chains before their supply pins are connected (`global_connect` skips held cells); the final stage joins them. P9 connected each cell before holding it, and that change went back with P9's tree stage.
- Repeated code (`duplicates`): flow/clock_rebalance.tcl repeats parts of flow/useful_skew.tcl, flow/clock_balance.tcl repeats one of its own loops, and the ECO fix stage's location helper has the shape of one in flow/clock_trunk.tcl; joining them changes the inputs of the tree stage that this pass kept. The diode rounds of the ECO and ECO fix stages are joined in flow/eco_common.tcl.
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
