Sixth full pass (P6)
====================

P6 builds the clock tree again on P4's placement with the reworked trunk, routes, and runs the ECO stage of P5 with its margins widened and the non-leaf clock guides moved to met3 and met4, then the final stage and the whole sign-off run. Synthesis through detailed placement are P4's stages (RTL of a1c4cae, flow of 1ffd627), which ``make final`` kept by their records. The clock tree, global and detailed routing ran with the inputs of commit 4956b26 (06:14 to 06:58; the later commits change none of them); the ECO stage stopped at a57e618 on a lifted clock net (see below) and ran again with the final stage at commit fc724b7 (07:17 to 08:01). A first sign-off run on that layout found the supply pins of the scan-input delay chains on no net, and was stopped before its DRC and fault checks; the final stage ran again at commit 497c101 (08:29 to 08:36), and the sign-off run of record is on that layout. Figures are at ss_100C_1v60 for setup and ff_n40C_1v95 for hold unless a line says otherwise.

What changed
------------

- Clock trunk (``flow/clock_trunk.tcl``). P4's trunk added levels: groups of regional drivers under regional drivers, and repeaters placed by the load they could take. The bottom-row banks met five ``clkbuf_16`` stages between the root and their coarse gates, one of them 0.17 mm after the one before, and were the latest branches without padding (4.88 ns at ss on P4's routed wires). Now each regional driver gets its own chain of repeaters to the channel mouth, evenly spaced, no segment longer than 1.2 mm, and two root buffers at the mouth share the 27 chain heads. In a trial on P4's placement the latest arrival without pads came to 5.17 ns at placement parasitics, against 5.28 ns with one root and 5.46 ns with P4's trunk; 1.5 mm segments gave the same and padded worse (5.14 ns against 5.05 ns).
- Leaf groups of 0.13 pF instead of 0.15 pF, for the clock-pin slew at tt (P4: 150.5 ps on u_bank5's skid registers).
- The scan-input delay chains are held against resizing: ``insert_buffer`` appends a number to the name it is given, so ``flow/scan_port_delay.tcl`` now takes the cell that the insertion added.
- ECO stage: 30% slew and 25% capacitance margin in the repair on the new global route (P5: 20% each left nets up to 1.03 ns of slew); the read rule of ``flow/clock_rebalance.tcl`` asks 0.10 ns at the fast corner; the guides of the non-leaf clock nets move to met3 and met4 after the repair (``flow/clock_guides.tcl``), and a routing cell with a guide on li1 or down to it gets the climb to met3.

Tool behaviour met on the way
-----------------------------

- Moving the guides up as the stage first did joined li1 to met3 in the via guides at the pins, and the antenna repair refused them (``ANT-0015``, in a trial on P4's routed database). Keeping those guides in place then left one net's li1 guide apart from its lifted guides, and the detailed router stopped in P6's first ECO run (``DRT-0218: Guide is not connected to design for net clock_trunk_790_clock``). With the climb added in those cells, the guides of a trial on P6's detailed route passed the router's guide check, and the ECO ran through.
- ``global_connect`` skips cells marked do-not-touch (``ODB-0383``, in the logs of every stage since the tree). Now that ``flow/scan_port_delay.tcl`` holds its delay chains, their 29 cells kept their supply pins on no net, and the first sign-off run failed grid (116 pins) and could not count their current in ir. The final stage (``flow/final_names.tcl``) now releases the held cells for the connection, holds them again and stops if any supply pin is left on no net (seen once with the connection rules cleared). The tree stage itself still leaves them unconnected; the next pass connects each cell before holding it.
- The ECO's three antenna rounds left 2 nets over the ratio (``net35361`` on met1 at u_bank6's clock-gate clone SCE, ratio 575.5 against 400; ``net37771`` on met3 at u_bank5's clock-gate GATE, 713.5). A trial stage with further rounds on the routed layout added one diode to each net per round, and after two rounds both were still over; it was not kept.
- OpenSTA reads a sourced script as it runs, not at once: a trial ECO whose ``flow/eco.tcl`` was edited while it ran stopped after its detailed route on ``STA-0341`` (incomplete command). No run of record was affected; scripts are not edited while a stage that sources them runs.

Tree, placement and routes
--------------------------

The tree stage took 10 minutes::

    [INFO FLW-0972] 517 leaf buffers.
    [INFO FLW-0975] 214 gate and level clones.
    [INFO FLW-0974] Clock trunk: 27 chain heads and 51 regional drivers and repeaters.
    [INFO FLW-0976] Clock padding: latest register 5.169 ns, 182 clkbuf_2 added in 125 branches.
    [INFO FLW-0976] Clock padding: latest register 5.054 ns, 0 clkbuf_2 added in 0 branches.
    [INFO FLW-0977] Read-data lead on clk0: 2 clkbuf_2 added.
    [WARNING FLW-0952] dm_ready: hold slack -3.129 ns left, one more delay cell would miss setup.

The flow's picture of the final tree is ``runs/pass6_clocks.png``; the chains from the channel mouth run down and across the band. The repair after the tree ended at -0.08 ns setup and -0.19 ns hold by placement parasitics (P4: -0.06 and -0.86 ns). The global route has no overflow (met1 45.9%, met2 34.6%, met3 33.3%, met4 14.6%), with 53 nets over the antenna ratio by its estimate after its diode rounds. Detailed routing converged from 70,642 markers to 0 in 7 passes and its antenna round to 0 in 7 passes, with 24 antenna nets left, in 26 minutes.

ECO stage
---------

44 minutes with the final stage::

    worst slack max -0.42
    worst slack min -0.03
    [INFO FLW-0991] Clock rebalance: latest sink 5.182 ns, registers' reachable latest 4.452 ns; 22 pads removed; by the removed delays, registers now 3.936 to 4.594 ns, all sinks up to 4.801 ns.
    [INFO FLW-0980] ECO on extracted parasitics: 201 cells new, resized or moved; 417 nets touched; all 108664 wires removed.
    [INFO RSZ-0034] Found 2076 slew violations.
    [INFO RSZ-0036] Found 75 capacitance violations.
    [INFO RSZ-0038] Inserted 579 buffers in 557 nets.
    [INFO RSZ-0045] Inserted 104 buffers, 15 to split loads.
    worst slack max -0.02
    worst slack min -0.20
    [INFO FLW-0989] ECO after the repair on the global route: 7626 cells new, resized or moved; 9738 nets touched.
    [INFO FLW-0987] ECO: 5295 guides of 932 non-leaf clock nets moved to met3 and met4.

.. list-table::
   :header-rows: 1

   * - Pass
     - Markers, first to last
     - Antenna nets after it
   * - detailed route
     - 71,802 to 0 in 7 passes
     - 455
   * - antenna round 1
     - 19,702 to 0 in 8 passes
     - 31
   * - antenna round 2
     - 2,670 to 0 in 6 passes
     - 4
   * - antenna round 3
     - 611 to 0 in 6 passes
     - 2

Own checks on the final layout
------------------------------

``scripts/check_floorplan.py --routed``: outline, utilization (46.4%), macros, keepouts, reserved tracks, pins, read registers (54.0 um), padding, scan chains and routing layers pass; clock layers fail::

    FAIL clock_layers: 529 segments (4904.7 um) below met3 on 932 non-leaf clock nets, beside 3848 within 6.9 um of their pins, first: u_array.g_slice\[10\].g_present.slice_clk on met2 at (734.8, 948.7)

Of the 4.9 mm, 2.8 mm lie on 22 nets that carry antenna diodes: the antenna rounds route those nets again on the guides of the router's own repair, which are not lifted. The rest, 2.1 mm on 123 nets, is where the detailed router left the lifted guides.

``scripts/check_clock_tree.tcl`` with the flow's ``6_final.spef``::

    FAIL insertion: 4.597 ns latest of 5943 sinks (limit 3.5 ns)
    FAIL skew: 0.733 ns, 3.864 to 4.597 ns (limit 0.7 ns)
    PASS read_clock: 634 read-data and skid registers, latest -0.179 ns against its clk0 at u_vmem.u_bank2/skid_q[7]$_DFFE_PP_/CLK (limit -0.050 ns)
    PASS read_clock: 634 read-data and skid registers, latest -0.071 ns against its clk0 at u_vmem.u_bank2/skid_q[7]$_DFFE_PP_/CLK (limit -0.050 ns)

The second read-clock line is the fast corner. ``scripts/scan_shift.sh`` passes on the final netlist (all eight chains), ``scripts/idle_power.sh`` reads 0.0833 and ``scripts/gated_share.py`` 99.1%. The own checks read the same figures on the layout of the first final stage and on the one of record, which differ only in the supply connections.

Sign-off
--------

``signoff run signoff/salida_vdsp.toml -j 12 --record`` at commit f547dc4, on the final stage of 497c101, took 52 minutes (``runs/pass6_signoff.txt``)::

    SIGNOFF OPEN salida_vdsp (not signed off): 26 passed; open: antenna, slack, electrical, faults; not applicable: frozen, rebuilt, levels, record
    OPEN  antenna      0 of 1 items passed, 346 s
            fail nets: 2 nets break an antenna rule: net35361 on met1 at u_vmem.u_bank6/u_macro_gate.u_cell_clone_678/SCE (ratio 575.52, at most 400.00), net37771 on met3 at u_vmem.u_bank5/u_macro_gate.u_cell/GATE (ratio 713.46, at most 400.00); see /var/cache/salida_vdsp/build/signoff/salida_vdsp/antenna/antenna.rpt
    OPEN  electrical   17 of 19 items passed, 710 s
            fail slew/func/ss_100C_1v60: 179 pins over; worst ANTENNA_17370/DIODE 1.007 ns (at most 0.75), u_vmem.u_bank5/read_data[8]$_DFFE_PP_/SCD 1.007 ns (at most 0.75)
            fail slew/shift/ss_100C_1v60: 179 pins over; worst ANTENNA_17370/DIODE 1.007 ns (at most 0.75), u_vmem.u_bank5/read_data[8]$_DFFE_PP_/SCD 1.007 ns (at most 0.75)
    OPEN  slack        42 of 45 items passed, 711 s
            fail hold/shift/ss_100C_1v60: -0.21152 ns (at least 0), dm_ready to u_stream_out/free_entries[2]$_DFF_PN0_/D; 1 of 12993 endpoints miss, by 0.2115 ns in all
            fail hold/shift/tt_025C_1v80: -0.20877 ns (at least 0), dm_ready to u_stream_out/free_entries[2]$_DFF_PN0_/D; 4 of 12993 endpoints miss, by 0.4173 ns in all
            fail hold/shift/ff_n40C_1v95: -0.21317 ns (at least 0), dm_ready to u_stream_out/free_entries[2]$_DFF_PN0_/D; 4 of 12993 endpoints miss, by 0.5432 ns in all
    OPEN  faults       5 of 6 items passed, 859 s
            error clock_wire_below_met3: the command fails without the fault: check_floorplan: 1 items failed; see /var/cache/salida_vdsp/build/signoff/salida_vdsp/faults/clean-00f98ba0.log

Every check that misses has its row in signoff/pending; grid, ir, clocks, routing, DRC and LVS pass. Power at full load reads 129.23 mW, static IR drop 0.034% (VDD) and 0.024% (VSS).

The first sign-off run, on the layout of the first final stage (fc724b7) with P5's pending rows, read the same slack, electrical and antenna figures and failed grid on the supply pins of the 29 held delay cells (``116 supply pins are on no net of their kind``), with ir unable to count their current; it was stopped before DRC and the fault checks.

Worst path of each mode, corner and check, from sign-off's ``timing/MODE/CORNER/sta.tsv``:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ns), endpoint, startpoint
     - Hold (ns), endpoint, startpoint
   * - func, ss
     - +0.179, u_bank0/data_q[21]/D, u_array.shift[1]
     - +0.329, u_xbar g_bank[0].value[24]/D, u_bank0/read_data[24]
   * - func, tt
     - +2.824, u_seq/g_loop[0].u_count_gate/GATE, u_cstore dout0[27]
     - +0.146, slice 3 stage[33]/SCD, slice 2 stage[45]
   * - func, ff
     - +3.856, same as tt
     - +0.057, slice 14 gf_k[6]/D, slice 14 stage[14]
   * - shift, ss
     - +6.181, an antenna diode, core_rst_n
     - -0.212, u_stream_out/free_entries[2]/D, dm_ready
   * - shift, tt
     - +9.383, same as ss
     - -0.209, same as ss
   * - shift, ff
     - +10.759, same as ss
     - -0.213, same as ss

The dm_ready hold path's capture clock at ss (``timing/shift/ss_100C_1v60/hold.rpt``) shows the new trunk and the padding that balances u_stream_out's branch, which lies near the channel mouth::

     4   83.4837    0.6385    0.4841    0.4841 ^ core_clk (in)
    14   70.8737    0.1411    0.5491    1.0332 ^ clock_entry_846/X (sky130_fd_sc_hd__clkbuf_16)
     1    3.0600    0.0490    0.2115    1.2447 ^ clock_pad_313/X (sky130_fd_sc_hd__clkbuf_2)
     1    7.9716    0.0855    0.2007    1.4455 ^ clock_pad_154/X (sky130_fd_sc_hd__clkbuf_2)
     1  164.5202    0.2695    0.4014    1.8469 ^ clock_entry_826/X (sky130_fd_sc_hd__clkbuf_16)
     1  165.9992    0.2717    0.5139    2.3608 ^ clock_trunk_825/X (sky130_fd_sc_hd__clkbuf_16)
    17  226.8434    0.3549    0.5856    2.9464 ^ clock_trunk_778/X (sky130_fd_sc_hd__clkbuf_16)
     1    3.2987    0.0543    0.3171    3.2635 ^ clock_pad_290/X (sky130_fd_sc_hd__clkbuf_2)
     ... three more clkbuf_2 pads ...
     1    5.9948    0.0752    0.3043    4.0915 ^ u_stream_out/u_buffer_gate.u_cell_clone_685/GCLK (sky130_fd_sc_hd__sdlclkp_4)
     1    5.3007    0.0502    0.2125    4.3040 ^ clock_level_9/X (sky130_fd_sc_hd__clkbuf_8)
     5   21.9551    0.0881    0.2427    4.5467 ^ clock_leaf_167/X (sky130_fd_sc_hd__clkbuf_8)

.. list-table::
   :header-rows: 1

   * - Figure
     - P4
     - P5
     - P6
   * - Func setup at ss
     - -1.79 ns, 27 endpoints
     - +0.133 ns; scan_out[0] budget -0.015 ns
     - +0.179 ns, every budget met
   * - Shift hold at ss
     - -0.61 ns, 4 endpoints
     - -0.60 ns, 4 endpoints
     - -0.21 ns, 1 endpoint (dm_ready)
   * - Slew misses at ss, pins (diodes counted)
     - 1,045
     - 265
     - 179
   * - Capacitance misses
     - 27 at ss, 10 dout0 pins
     - none
     - none
   * - Antenna nets
     - 0
     - 0
     - 2
   * - Insertion, skew at ss (own check)
     - 5.22, 0.95 ns
     - 4.99, 0.735 ns
     - 4.60, 0.733 ns
   * - Read-clock lead at ff (own check)
     - 0.044 ns (missed)
     - 0.024 ns (missed)
     - 0.071 ns
   * - Non-leaf clock wire below met3 beyond the pins' climb
     - 704 segments, 12.2 mm
     - 691 segments, 11.7 mm
     - 529 segments, 4.9 mm
   * - Idle-power ratio
     - 6.55%
     - 6.51%
     - 8.33%

Diagnosis
---------

- The chain trunk and the rebalance took 0.62 ns off P4's insertion. What is left is mostly fixed cost: the port with its buf_2 driver and the channel wire, and the root, take 1.03 ns before any distribution; each chain stage 0.4 to 0.6 ns; the coarse gate, fine gate and leaf 0.76 to 1.2 ns; and each clk0 arrives a clkbuf_4 after its read-data registers' leaf, so the macros end latest. The next step is the macros' feed and fewer stages behind the gates.
- Skew misses by 0.033 ns, between the earliest registers (3.86 ns) and the macros (4.60 ns).
- dm_ready's window is 0.2 ns short. A shorter tree opens it under the same constraints: from P4 to P6 the capture clock of ``free_entries[2]`` came 0.33 ns earlier (4.55 against 4.88 ns at ss) and its hold slack rose by 0.40 ns. Its branch still carries four pads that balance it against the rest of the tree.
- The remaining slew misses sit on long nets whose routed, diode-loaded wire exceeds the global route's estimate by more than the 30% margin. A repair on the extracted parasitics after the antenna rounds, with its own reroute, is the next step.
- Lifting the antenna rounds' guides as well would take 2.8 mm of the 4.9 mm below met3; the other 2.1 mm is where the router left the lifted guides.
- The idle ratio rose with the larger trunk (two roots, 27 chain heads), which runs in both workloads; it stays within 15%.


Open
----

- Clock tree: insertion 4.60 ns and skew 0.733 ns against 3.5 and 0.7 ns; the macros' clk0 feed and the stages behind the gates.
- Shift hold at dm_ready, -0.21 ns at every corner.
- Slew on about twelve long nets (179 pins with their diodes); a repair on extracted parasitics after the antenna rounds.
- Two antenna nets.
- Non-leaf clock wire below met3, 4.9 mm; the antenna rounds' guides are not lifted.
- The tree stage holds the delay chains before their supply pins are connected; the final stage joins them.
- ``flow/clock_rebalance.tcl`` repeats the pad removal of ``flow/useful_skew.tcl`` and the tree-walk helpers of ``flow/clock_balance.tcl`` (``duplicates``); joining them changes the inputs of the tree and ECO stages and waits for the next pass that reruns them.
