Fifth pass (P5): ECO stage on P4's routed layout
===============================================

P5 runs the reworked ECO stage (commit 974c9b6) and the final stage on run P4's detailed route (``5_2_detail.odb``, synthesis through detailed routing at commit 1ffd627, RTL of a1c4cae), and the whole sign-off run on the result. Only the ECO stage's inputs changed (``flow/eco.tcl``, ``flow/clock_rebalance.tcl``), so ``make final`` kept every earlier stage by its record. Figures are at ss_100C_1v60 for setup and ff_n40C_1v95 for hold unless a line says otherwise.

What changed
------------

- P4's ECO repaired slew, capacitance and setup on the extracted parasitics read by ``read_spef``. The resizer gives the nets that it creates no parasitics in that state, so the wire buffers that it inserted were sized for no wire: ``wire38803``, a ``clkbuf_1``, drove 1.06 mm into u_bank3's address register (234.7 fF, -1.79 ns at sign-off). The stage now sizes and repairs hold on the extracted parasitics only (``repair_timing -skip_buffering``), removes every signal wire, routes globally, and then repairs slew, capacitance and setup on the new global route's parasitics (``estimate_parasitics -global_routing``, with the changed nets routed again after each step, as the flow's stage after global routing does), before the jumpers, the detailed route and the antenna rounds.
- ``flow/clock_rebalance.tcl`` takes out, on the extracted parasitics, the padding cells of the core_clk tree that the routed wires no longer need: from the top of the tree down, each pad goes while its branch's latest sink stays within 0.05 ns of the latest register arrival the tree can reach, its earliest sink within 0.6 ns of it, and every read-data and skid register outside it keeps its lead on clk0 (0.15 ns at ss, 0.07 ns at ff by the early arrival times 1.05/0.95).

ECO stage
---------

The stage took about 45 minutes with its extraction, of the 50-minute ``make final``::

    worst slack max -0.41
    worst slack min -0.40
    [INFO FLW-0991] Clock rebalance: latest sink 5.444 ns, registers' reachable latest 4.882 ns; 9 pads removed; by the removed delays, registers now 4.368 to 4.965 ns, all sinks up to 5.141 ns.
    [INFO RSZ-0046] Found 17 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0051] Resized 80 instances: 80 up, 0 up match, 0 down, 0 VT
    [INFO FLW-0980] ECO on extracted parasitics: 532 cells new, resized or moved; 386 nets touched; all 108457 wires removed.
    worst slack max -0.71
    [INFO RSZ-0034] Found 745 slew violations.
    [INFO RSZ-0036] Found 51 capacitance violations.
    [INFO RSZ-0039] Resized 531 instances.
    [INFO RSZ-0038] Inserted 297 buffers in 334 nets.
    [INFO RSZ-0045] Inserted 73 buffers, 14 to split loads.
    [INFO RSZ-0051] Resized 264 instances: 264 up, 0 up match, 0 down, 0 VT
    worst slack max -0.04
    worst slack min -0.46
    [INFO FLW-0989] ECO after the repair on the global route: 5049 cells new, resized or moved; 4568 nets touched.
    [INFO GRT-0302] Inserted 1294 jumpers for 1125 nets.

The -0.71 ns is the global route's estimate right after the wires were removed, before the second repair. The hold repair stops on the dm_ready paths in both repairs (``RSZ-0064``).

.. list-table::
   :header-rows: 1

   * - Pass
     - Markers, first to last
     - Antenna nets after it
   * - detailed route
     - 72,680 to 0 in 9 passes
     - 456
   * - antenna round 1
     - 20,758 to 0 in 10 passes
     - 24
   * - antenna round 2
     - 1,457 to 0 in 6 passes
     - 5
   * - antenna round 3
     - 501 to 0 in 5 passes
     - 0

Own checks on the final layout
------------------------------

``scripts/check_floorplan.py --routed``: outline, utilization (46.2%), macros, keepouts, reserved tracks, pins, read registers (47.1 um), padding, scan chains and routing layers pass; clock layers fail::

    FAIL clock_layers: 691 segments (11732.8 um) below met3 on 882 non-leaf clock nets, beside 3494 within 6.9 um of their pins, first: u_array.g_slice\[15\].g_present.slice_clk on met2 at (1748.6, 627.9)

``scripts/check_clock_tree.tcl`` with the flow's ``6_final.spef``::

    FAIL insertion: 4.990 ns latest of 5943 sinks (limit 3.5 ns)
    FAIL skew: 0.735 ns, 4.255 to 4.990 ns (limit 0.7 ns)
    PASS read_clock: 634 read-data and skid registers, latest -0.166 ns against its clk0 at u_vmem.u_bank2/read_data[8]$_DFFE_PP_/CLK (limit -0.050 ns)
    FAIL read_clock: 634 read-data and skid registers, latest -0.024 ns against its clk0 at u_vmem.u_bank5/skid_q[4]$_DFFE_PP_/CLK (limit -0.050 ns)

The last line is the fast corner. u_bank5's clk0 and its ``skid_q[4]`` hang on different branches from the root buffer (entry buffers 729 and 730); the rebalance took one pad out above each, and its estimate on the ECO's extraction kept the lead over 0.07 ns. On P4's final layout the same pair read 0.044 ns. ``scripts/scan_shift.sh`` passes on the final netlist (all eight chains, 0 mismatches), ``scripts/idle_power.sh`` reads 0.0651.

Sign-off
--------

``signoff run signoff/salida_vdsp.toml -j 6 --record`` at commit 974c9b6 took 57 minutes (``runs/pass5_signoff.txt``)::

    SIGNOFF FAIL salida_vdsp (not signed off): 26 passed; failed: clocks; open: slack, electrical, faults; not applicable: frozen, rebuilt, levels, record
    FAIL  clocks       16 of 17 items passed, 1003 s
            fail pending/*: nothing fails under the pending row salida_vdsp:clocks: remove the row
    OPEN  slack        41 of 45 items passed, 845 s
            fail output_setup/func/ss_100C_1v60: -0.014657 ns (at least 0), u_seq/u_cstore/skid_q[30]$_DFFE_PP_/Q to scan_out[0]; 1 of 42 endpoints miss, by 0.01466 ns in all
            fail hold/shift/ss_100C_1v60: -0.59771 ns (at least 0), dm_ready to u_stream_out/free_entries[2]$_DFF_PN0_/D; 4 of 12969 endpoints miss, by 1.322 ns in all
    OPEN  electrical   17 of 19 items passed, 842 s
            fail slew/func/ss_100C_1v60: 265 pins over; worst scan_out[3] 1.027 ns (at most 0.75), u_vmem.u_bank5/u_macro/din0[7] 0.9102 ns (at most 0.75)
    OPEN  faults       5 of 6 items passed, 826 s
            error clock_wire_below_met3: the command fails without the fault: check_floorplan: 1 items failed

Clocks fail only on their pending row: the clock-pin slew at tt, P4's miss, now passes, and so does the port registers' skew. Routing, antenna (0 nets), DRC and LVS are clean; capacitance passes at every corner, dout0 pins included. Power at full load reads 127.04 mW.

Worst path of each mode, corner and check, from sign-off's ``timing/MODE/CORNER/sta.tsv``:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ns), endpoint, startpoint
     - Hold (ns), endpoint, startpoint
   * - func, ss
     - +0.133, u_bank4/data_q[22]/D, u_array.shift[0]
     - +0.302, slice 0 held_result[8]/SCD, slice 1 stage[9]
   * - func, tt
     - +2.842, u_seq/g_loop[2].u_count_gate/GATE, u_cstore dout0[23]
     - +0.107, same as ss
   * - func, ff
     - +3.853, u_seq/g_loop[0].u_count_gate/GATE, u_cstore dout0[23]
     - +0.060, same as ss
   * - shift, ss
     - +7.499, u_stream_in/remaining[9]/D, FIFO g_entry[0].word[30]
     - -0.598, u_stream_out/free_entries[2]/D, dm_ready
   * - shift, tt
     - +10.329, an antenna diode, core_rst_n
     - -0.504, same as ss
   * - shift, ff
     - +11.425, same as tt
     - -0.385, same as ss

The functional output budget on the scan outputs misses by 0.015 ns (``output_setup/func/ss``, u_cstore's ``skid_q[30]`` to ``scan_out[0]``). Slew at ss exceeds 0.75 ns on a few long nets and the antenna diodes on them: ``scan_out[3]`` 1.03 ns (a ``buf_16`` that the repair put at 2.1 mm from the east-edge pin), 0.77 to 0.87 ns on bank data and skid inputs.

.. list-table::
   :header-rows: 1

   * - Figure
     - P4
     - P5
   * - Func setup at ss (register paths)
     - -1.79 ns, 27 endpoints
     - +0.133 ns
   * - Output budget at ss
     - met
     - -0.015 ns on scan_out[0]
   * - Shift hold at ss
     - -0.61 ns, 4 endpoints
     - -0.60 ns, 4 endpoints (dm_ready)
   * - Slew misses at ss, pins (diodes counted)
     - 1,045
     - 265
   * - Capacitance misses (dout0 included)
     - 27 at ss, 10 dout0 pins over 27.56 fF
     - none
   * - Clock-pin slew at tt
     - 150.5 ps
     - within 150 ps
   * - Insertion, skew at ss (own check)
     - 5.22, 0.95 ns
     - 4.99, 0.735 ns
   * - Read-clock lead at ff (own check)
     - 0.044 ns
     - 0.024 ns
   * - Non-leaf clock wire below met3 beyond the pins' climb
     - 704 segments, 12.2 mm
     - 691 segments, 11.7 mm

Diagnosis
---------

- Buffering on the new global route's parasitics removed the wire buffers that P4's repair had sized for no wire; every register-to-register path now meets setup at ss. The 20% slew margin of that repair left a few long nets over the limit once they were routed and loaded with diodes.
- The rebalance shortened the tree by 0.23 ns and the skew by 0.22 ns. The macros stay latest: each clk0 is fed through a ``clkbuf_4`` from a read-data register's leaf net, and u_bank5's registers and clk0 sit on different branches from the root, which bounds what can move under the read rule. The bottom-row banks' branches are the longest without pads: P4's trunk gave them five ``clkbuf_16`` stages after the root.
- dm_ready's shift hold is unchanged: its capture registers' branch kept its pads, because it ends below the target.
