Eighteenth full pass (P18)
==========================

P18 builds every stage from synthesis with the RTL of commit 29a24bc: the sample credit bounded so that the available count keeps every sample written, and the cross-domain reset copies clearing their registers synchronously. The flow through the ECO fix stage is that of 29a24bc, unchanged since run P16 (synthesis 08:30, placement 09:20, tree 09:33, detailed route 10:15, ECO stages to 12:17, ECO fix stage 12:17 to 13:02). Its ECO fix stage left two setup misses, so a new ECO close stage (``flow/eco_close.tcl``) ran on that stage's routed result, and the final stage followed, with the flow of commit 8d2cee1 (13:34 to 13:59). Later commits change the RTL only in generate branches for ``SLICES`` below 16, and a later ``make final`` synthesizes again, since a stage runs again when its inputs change. Figures are at ss_100C_1v60 for setup and ff_n40C_1v95 for hold unless a line says otherwise.

What changed
------------

- RTL (29a24bc): ``GRANT`` adds no more than 8191 less the credit and the available samples, and the available count no longer saturates. The core copy of ``fe_rst_n`` clears the parser and the FIFO read side at a ``core_clk`` edge, and the front-end copy of ``core_rst_n`` clears the input register and the FIFO write side at an ``fe_clk`` edge. Each side's own reset stays asynchronous.
- Flow: the ECO close stage (``make eco-close``, ``flow/eco_close.tcl`` and ``flow/eco_fill.tcl``) between the ECO fix stage and the final stage. It reads the fix stage's routed result on its own extraction, sizes cells for setup with every cell that drives a clock net and every hold, port and antenna cell held, then takes out the single-load timing buffers (``place`` and ``rebuffer`` cells) on the paths that still miss, routes the touched nets again, runs the clock repair rounds for the clock nets whose sinks it sized, and places the fill.
- Checks: ``scripts/check_floorplan.py`` takes wire below met3 on a non-leaf clock net as pin access only within 0.865 um of one of the net's own pin shapes (``CLOCK_PIN_ACCESS_UM``), in place of 6.9 um around each pin's box, and reports what it forgives with its length. ``scripts/reset_paths.tcl`` reports every path from the two cross-domain reset copies. ``scripts/check_clock_tree.tcl`` reports the mean ``core_clk`` arrival.

Stages
------

Synthesis gave 95,814 cells by its own statistics (95,804 by sign-off's count). Placement read -0.00 ns worst setup slack and -0.07 ns TNS after its repair, and every floorplan item of ``scripts/check_floorplan.py`` passed on ``3_place.odb`` (45.1% placed). The tree stage built 241 clock gates, 35 gate-level stand-ins, 503 leaf buffers, 210 clones, 28 chain heads and 52 regional drivers and repeaters, and padded to a latest register of 4.996 ns at placement parasitics; dm_ready kept its shift-mode hold miss of -2.815 ns for the ECO fix stage, as in earlier passes. After the tree's repair setup read -0.03 ns and hold -0.64 ns. The global route had no overflow, and the detailed route ended with 0 violations in 35 minutes.

The ECO stages routed the 923 non-leaf clock nets first (round 3: 0 segments below met3 by the rounds' 6.9 um reach), every other net around them and three diode rounds. Their clock repair rounds left 3 segments on 1 net by that reach. The ECO fix stage::

    [INFO FLW-0955] ECO fix, timing: latest clock pin 4.853 ns, 123 leaf buffers before 4.233 ns padded with 128 clkbuf_16 (1 of them in front of their registers only), 3 left for their late sinks, read registers or launch slack, earliest sink expected at 4.074 ns or later; 17 nets over the slew limit, 17 repeaters; 7 hold endpoints within 0.05 ns, 10 delay cells, 3 picks ahead of the endpoint; 155 pads, repeaters and hold cells held during the setup repair; 180 cells new, resized or moved, 380 nets routed again, 849 guides of 135 non-leaf clock nets moved to met3 and met4.
    [INFO FLW-0955] ECO fix, trim: latest clock pin 4.799 ns, 0 clk0 pins delayed, 0 short of the leads (); 0 cells new, resized or moved, 0 nets routed again, 0 guides of 0 non-leaf clock nets moved to met3 and met4.

Its result missed setup at ss on two endpoints (probe with the trim round's extraction)::

    scan_out[2] (output)                    7.36    7.53   -0.17 (VIOLATED)
    u_seq/g_loop[1].u_count_gate.u_cell/GATE (sky130_fd_sc_hd__sdlclkp_4)   16.04   16.08   -0.04 (VIOLATED)

scan_out[2] is launched by a skid register of u_bank0 at the west end of chain 2 and runs through a slew repeater chain to the east edge; the fix stage had held those repeaters during its sizing. The clock-gate enable runs from the control store's dout0 through the loop decode. The close stage took four trials to reach a routed result:

- sizing only, with the pads and hold cells held: scan_out[2] met, the gate stayed at -0.047 ns, and a resized skid register moved a pin of a mixed clock net, which the stage then refused to route;
- ``repair_timing`` with its own buffer removal crashed (signal 11);
- ``remove_buffers`` with instances given removed every buffer of the design (18,780) in a probe on a copy, so buffers are now taken out through the database;
- the committed version, whose log reads::

    [INFO FLW-0949] ECO close: 3 single-load timing buffers taken out on paths that still miss: u_seq/rebuffer37381 u_seq/place23265 u_seq/place23174.
    [INFO FLW-0946] ECO close: 2187 cells held; 3 cells resized, removed or moved, 11 nets routed again, 61 guides of 1 non-leaf clock nets moved to met3 and met4 for the clock repair rounds that follow.

Its clock repair round 1 routed that one net with 0 markers and 0 segments below met3 by the rounds' reach, and rounds 2 and 3 had nothing to route.

Own checks on the final layout
------------------------------

``scripts/check_floorplan.py --routed`` on ``6_final.odb``: every item passes except the clock layers under the new pin-access rule::

    PASS utilization: 46.4% (cells 0.8319 mm2, taps 0.0866 mm2, macros 2.8454 mm2; fill and decap 4.2633 mm2 not counted, core 8.1102 mm2)
    PASS read_registers: 624 read-data and skid registers, farthest 61.0 um from its dout0 pin at u_vmem.u_bank0/skid_q\[4\]$_DFFE_PP_ (limit 100 um), 8 dout0 pins unloaded
    PASS padding: 0 of 863 cells of 90 masters with six or more signal pins lack a free site beside them
    FAIL clock_layers: 1349 segments (3062.8 um) below met3 on 1050 non-leaf clock nets, beside 2512 (1755.7 um) within 0.865 um of their pin shapes, first: core_clk on met1 at (2112.0, 1875.9), 5.66 um

The reserved tracks, pins, scan chains and routing layers pass as well. The ECO's clock rounds and repair rounds still count wire below met3 with their 6.9 um reach, by which the final layout has none, so the rounds never took up these segments. The same check on copies of this pass's databases read 3,624 segments (23,409 um) on the plain detailed route, 972 (2,044 um) after the ECO's clock rounds and 1,350 (3,065 um) after the ECO fix stage. A trial of clock rounds that block met1 and met2 outside 0.865 um windows, on a copy of the ECO's guides, left 379 segments on 222 nets and 25 nets without wire after its third round, so it was not taken into the flow (its scripts were not committed). The item and the two clock-layer faults stand in signoff/pending.

``scripts/check_clock_tree.tcl`` with ``6_final_slow.spef`` and ``6_final_fast.spef``::

    FAIL insertion: 4.815 ns latest of 5943 sinks (limit 3.5 ns)
    PASS skew: 0.691 ns, 4.125 to 4.815 ns (limit 0.7 ns)
    PASS mean_arrival: 4.145 ns mean core_clk arrival at the registers
    PASS read_clock: 634 read-data and skid registers, latest -0.236 ns against its clk0 at u_cmem.u_coef/skid_q[31]$_DFFE_PP_/CLK (limit -0.050 ns)
    PASS mean_arrival: 1.461 ns mean core_clk arrival at the registers
    PASS read_clock: 634 read-data and skid registers, latest -0.085 ns against its clk0 at u_vmem.u_bank5/skid_q[0]$_DFFE_PP_/CLK (limit -0.050 ns)

The last two lines are the fast corner. ``scripts/reset_paths.tcl`` reports every path from the last stage of each cross-domain reset copy, in the functional mode::

    u_stream_in/u_fe_reset_core_sync func max at slow: 39 endpoints, worst slack 7.976 ns to u_stream_in/u_fifo/read_gray[1]$_DFFE_PN0P_/D
    u_stream_in/u_core_reset_fe_sync func max at slow: 11 endpoints, worst slack 21.873 ns to u_stream_in/u_fifo/u_write_gate.u_cell/GATE
    u_stream_in/u_fe_reset_core_sync func min at fast: 39 endpoints, worst slack 0.242 ns to u_array.g_slice[11].g_present.u_slice/stage[25]$_DFF_P_/SCD
    u_stream_in/u_core_reset_fe_sync func min at fast: 11 endpoints, worst slack 0.303 ns to u_stream_in/pin_valid$_DFF_PN0_/SCD

The worst hold paths are the scan paths out of the two synchronizer flops. In the shift mode ``test_mode`` takes the reset pins in place of the copies, and those paths start at the ports, which the sign-off run times in that mode. The script failed (exit 1) on a truncated SPEF in a trial on the close stage's database.

``scripts/scan_shift.sh`` passes on the final netlist (all eight chains, 1,104-bit pattern, 0 mismatches), ``scripts/idle_power.sh`` reads an idle ratio of 0.0842 (limit 0.15), ``scripts/gated_share.py`` reads 99.1%, and ``scripts/fourstate.sh`` passes.

Sign-off
--------

``signoff run signoff/salida_vdsp.toml -j 12 --record`` at commit f3f734c (62 minutes, ``runs/pass18_signoff.txt``) reads SIGNOFF FAIL, 28 passed, failed: slack, faults::

    FAIL  slack        44 of 45 items passed, 1039 s
            fail output_setup/func/ss_100C_1v60: -0.007212 ns (at least 0), u_vmem.u_bank0/skid_q[4]$_DFFE_PP_/Q to scan_out[2]; 1 of 42 endpoints miss, by 0.007212 ns in all
    ERROR faults       4 of 7 items passed, 500 s
            error idle_gates_open: the fault's build failed, which is no catch (...): Error: idle_gates_open.tcl, 28 Failed to open 'build/power/fault/idle_gates_open.odb.1' for writing
            error clock_wire_below_met3: the command fails without the fault: check_floorplan: 1 items failed
            error clock_stub_beside_pin: the command fails without the fault: check_floorplan: 1 items failed

Routing, antennas, DRC, LVS, crossings, clocks, electrical, power (129.7 mW), IR drop (0.034% on VDD) and every other class pass. Setup reads +0.017 ns at every register and clock gate (the loop counter's clock-gate enable), and hold +0.046 ns at ff in both modes. The run before it, at 8c7251b, failed the crossings class, because synthesis now merges the read pointer's top Gray bit with the read count's, and it was stopped there. f3f734c lists that bit with the write pointer's.

- scan_out[2] misses by 0.007 ns. A session of the flow on the same extraction reads it at +0.066 ns against the SDC's reference register, so the close stage's 0.05 ns margin did not cover the difference. It stands in signoff/pending.
- The two clock-layer faults cannot fail a check that already fails on the clean layout. They stand in signoff/pending.
- The idle-gates fault's build wrote its database into build/power/fault, which in the project's copy existed only where earlier runs had left it. Its build now makes the folder first (commit 946e6f2). ``signoff run --only faults --out build/ci/faults`` on the same layout then reads ``OPEN  faults       5 of 7 items passed, 1141 s``: the idle-gates fault is caught, and the two clock-layer faults stand open under their pending rows. That run covers the faults class alone, so the whole run above stays the sign-off record of P18.

``--record`` wrote P18's figures to ``runs/signoff.csv``, which now holds those of the layout that the README describes.
