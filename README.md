# Salida-VDSP

Salida-VDSP is the SIMD vector DSP of a mobile-TV demodulator. A microcoded sequencer issues one vector operation per cycle to sixteen slices, each with a 12x12 multiply-accumulate, a radix-2 add-compare-select butterfly and a GF(2^8) multiplier. Operands come from eight 512x32 vector banks through a 16-lane crossbar, results return through a shuffle-exchange stage, and a coefficient memory broadcasts twiddles and code constants. It runs the OFDM FFT, the inner Viterbi decoder and the Reed-Solomon kernels at 75 MHz on sky130hd, with ten SRAM macros in two rows.

![Run P4, routed](runs/pass4_final.png)

The design is **not signed off**. The fourth full pass (run P4) routes clean, and its ECO stage repairs on both sign-off corners' extraction and routes the whole design again. In the whole sign-off run on it, routing, DRC, LVS and antenna are clean; slack, clocks and electrical fail, and the antenna row of signoff/pending, which P4 no longer needs, fails until it is removed (now done). The clock tree misses its insertion and skew targets, non-leaf clock wires still run below met3, and long address nets into the vector banks break the slew limit (runs/pass4.rst).

## Targets and results

Figures come from run P4 and from the whole sign-off run `signoff run signoff/salida_vdsp.toml --record` on its final layout at commit 1a0ff53, unless a row names another source. P4 ran synthesis through detailed routing at commit 1ffd627, and its ECO and final stages at 1a0ff53; of the commits between them only b8ce1eb changes an input of the earlier stages, and only in lines of the functional SDC that implementation runs do not execute (runs/pass4.rst). The RTL is that of a1c4cae, unchanged since run P1. Every figure through an SRAM rests on its typical-only model. The README describes the commit that adds the P4 records and later.

| Target | Specification | Result | Source |
|---|---|---|---|
| Core clock | 75 MHz (13.333 ns) at ss, 1.60 V, 100 C | func setup -1.79 ns at ss on 27 of 12,994 endpoints: u_seq's control-store read data into u_bank3's and u_bank6's address registers, whose nets the ECO buffered with small cells and its antenna rounds loaded with diodes (up to 4.31 ns of slew), and down to -0.18 ns into bank and output-queue data registers from u_array.shift[0] (missed); shift setup met | sign-off slack, func |
| Hold | 50 ps uncertainty, every corner | func: met at both corners (+0.11 ns worst, ff); shift: -0.61 ns (ss) and -0.39 ns (ff) from dm_ready on 4 and 10 endpoints (missed) | sign-off slack |
| Size | about 40,000 cells (locked plan 80,000) | 95,401 synthesized, 0.8084 mm2 of cells after routing | sign-off size, check_floorplan |
| Utilization | 45% at start | 45.0% placed (CI run T8, same inputs), 46.1% final (fill and decap not counted) | check_floorplan |
| Outline | 1.5:1, macro rows or 45% | die 3515.78 x 2341.92 um (8.234 mm2), core 8.110 mm2, set by the macro rows | check_floorplan |
| Complex MACs per 1000 cycles | at least 3800 | 4000 | sign-off goals (bench run workload) |
| ACS butterflies per 1000 cycles | at least 15,200 | 16,000 | sign-off goals |
| GF multiplies per 1000 cycles | at least 15,200 | 16,000 | sign-off goals |
| Operation latency | 9 cycles or fewer | 9 | sign-off goals |
| Reserved met3 tracks | no block shape | none: wires, vias, pins and fill checked on the routed layout | check_floorplan --routed |
| Padding | one site each side of cells with six or more signal pins | 0 misses placed and final | check_floorplan |
| Read-data registers | within 100 um of dout0 | 47.1 um at most; 10 dout0 pins over their 27.56 fF at ss, up to 38.0 fF on u_bank5 (missed) | check_floorplan, sign-off electrical |
| Read-data register clock | no later than its macro's clk0 | 0.159 ns earlier (ss); 0.044 ns at ff on u_bank5/skid_q[4], 6 ps short of the 0.05 ns lead (missed) | check_clock_tree, final SPEF |
| Clock skew, insertion delay | 0.7 ns, 3.5 ns | 0.95 ns, 5.22 ns at ss (missed); port registers within the 0.5 ns window; clock-pin slew 150.5 ps at tt on 7 of u_bank5's skid registers against 150 ps (missed) | check_clock_tree, final SPEF; sign-off clocks |
| Non-leaf clock nets | met3 and met4 only | 704 segments (12.2 mm) below met3 on 891 nets beyond the pins' climb, 3,466 within 6.9 um of a pin (missed) | check_floorplan --routed |
| Global route | no overflow | 0 with cuts of 0.45, 0.35, 0.1, 0.1 on met1-met4 | P4 |
| Detailed route | no violation | 0 router markers after the ECO stage, 0 antenna nets; routing, DRC and LVS clean | P4, sign-off routing, antenna, drc, lvs |
| Electrical | Liberty and 0.75 ns SDC slew | 1,045 pins over the slew limit and 27 over capacitance at ss (worst 4.31 ns and 234.7 fF behind ECO wire buffers into u_bank3's address registers), 90 and 9 at tt, 57 and 7 at ff (missed) | sign-off electrical |
| Gated flops | at least 90% | 99.1% | scripts/gated_share.py |
| Scan chains | eight, shift through every chain | 847/848 x 7 on core_clk, 309 on fe_clk; shift passes on the final netlist | scripts/scan_shift.sh |
| Idle power | at most 15% of full load | 6.6% (4.13 mW idle, 62.94 mW busy, standard cells, tt, final netlist and SPEF) | scripts/idle_power.sh |
| Static IR drop | 3% per rail, 5 mW per SRAM | 0.03% worst (VDD), 0.02% (VSS) | sign-off ir |
| Power at full load | reported | 126.63 mW (busy window of the workload run, SRAMs as estimated) | sign-off power |

## Closed and open

Closed:
- The specification (doc/), the interface specification with packet, register and microcode formats, and the review table.
- The full-size RTL with all ten macros, the nine-stage pipeline, the whole-pipeline hold with skid registers, four reset synchronizers and two levels of clock gating. Bench, coverage and mutants pass, and the final netlist passes equivalence, RTL comparison, gate-level simulation, structure and crossings in the sign-off run.
- Floorplan, grid, scan, placement, a designed clock tree, global and detailed routing, an ECO stage on the routed database, GDS and a whole sign-off run. Routing, antenna, DRC and LVS are clean; placement, macros, grid, power, IR drop, parasitics, corners, SDC, constraints and exceptions pass, and so do the port registers' skew and functional hold at every corner.
- The project's own checks on the final layout: reserved tracks, utilization, padding, read-register distance, scan shift through every chain, four-state outputs after reset, gated share and idle-power ratio pass.

RTL freeze: the RTL of commit a1c4cae is frozen. The open items below are taken on in the constraints and the layout. A later RTL change needs a reason from a report, a review or a failing test. The frozen outline is the macro-row outline: the core is 5 x 683.10 + 4 x 20 = 3495.54 um wide, the 1.5:1 aspect makes it 2320.16 um tall (8.110 mm2, die 3515.78 x 2341.92 um, 8.234 mm2 with the 10 um ring), and utilization is 45.1% placed. The 45% rule alone would give a core of 7.725 mm2, which cannot hold the macro rows.

Open (signoff/pending, runs/pass4.rst):
- Clock tree: 5.22 ns insertion and 0.95 ns skew against 3.5 and 0.7 ns at ss; in P3's sign-off paths the port, its entry buffer and the loaded `clkbuf_16` trunk stages took about 3.2 ns before any gate. Seven of u_bank5's skid registers see 150.5 ps of clock slew at tt against 150 ps, and at ff one of them leads its clk0 by 0.044 ns against the 0.05 ns the read-clock check asks.
- Non-leaf clock wires: the global router puts tree nets on met1 and met2 although the flow gives clock nets met3 and met4, so 704 segments (12.2 mm) lie below met3 beyond the pins' climb. A move of their guides to met3 and met4 (`flow/clock_guides.tcl`, `ECO_CLOCK_REROUTE`) was tried only in an ECO that kept the untouched wires, where the router stopped on pins without access points, and is off. The clock-layer fault cannot show its catch while the clean layout fails that check.
- Setup: -1.79 ns at ss on 27 endpoints, all behind long nets that the ECO buffered and then loaded with antenna diodes, or on the array's shift select into bank and queue data (down to -0.18 ns).
- Electrical: 1,045 pins over the slew limit and 27 over capacitance at ss, mostly the same ECO nets and their diodes; 10 dout0 pins over 27.56 fF (up to 38.0 fF). The ECO repairs once, before its antenna rounds; a repair after them is the next step.
- Shift hold at dm_ready: -0.61 ns (ss) and -0.39 ns (ff). dm_ready's functional budget of 5.3 ns from the mean arrival and its shift-mode hold from the pin leave its paths no window at 5 ns of insertion delay: the flow's repair could add only 3 buffers and its delay chain none. A shorter tree or a register at the port would open one.
- The delay chains behind the scan inputs are not held against resizing: `insert_buffer` appends a number to the name that `flow/scan_port_delay.tcl` gives, so its `set_dont_touch` finds no cell (in P3 and P4 alike).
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
