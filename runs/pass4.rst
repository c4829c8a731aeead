Fourth full pass (P4)
=====================

P4 takes the frozen RTL (commit a1c4cae) through the flow again with the constraint and ECO changes that P3's sign-off called for. Synthesis through detailed routing ran at commit 1ffd627 (22:50 to 00:14). Commit b8ce1eb then changed only the sign-off branch of the functional SDC (the scan inputs' functional budget); implementation sessions set ``::flow_test_free`` and do not execute those lines, so the stage records of synthesis through routing were carried over to it rather than rerun, and the ECO and final stages ran at commit 1a0ff53. A clean checkout rebuilds every stage. Figures are at ss_100C_1v60 for setup and ff_n40C_1v95 for hold unless a line says otherwise.

What changed
------------

- Scan inputs in the functional mode. They load only scan-data pins, which ``scan_en`` = 0 deselects, and their delay chains for shift-mode hold take about 1.2 ns a cell at ss. P3 gave them the 10 ns shift budget from the mean register arrival and failed setup by 4.78 ns on them. The functional SDC now gives them 2 ns at sign-off, and implementation runs, which time them from the pin, no setup budget. A zero budget against the mean arrival fails signoff's ``sdc`` check ("max above 0"), which CI's early run showed at commit 1ffd627.
- dm_ready hold in shift mode. The shift mode times dm_ready from the pin, implementation runs timed it from the mean arrival only, and P3 missed shift hold there by 2.75 ns. Implementation runs now add a hold check from the pin edge, launched by a virtual copy of ``core_clk`` (``core_clk_pin``, flow branch of the functional SDC), and ``flow/scan_port_delay.tcl`` also gives dm_ready a delay chain, but only while its functional setup keeps 1.5 ns.
- ECO stage (``flow/eco_extract.tcl``, ``flow/eco.tcl``). Extraction now writes one SPEF a corner with the kit's rules (maximum RC for the slow corner, minimum for the fast one), as sign-off extracts; P3's ECO repaired on the flow's nominal rules. After the repair the stage removes every signal wire, routes the design globally again with layer jumpers for the antenna ratio, and then runs the detailed route and up to three antenna rounds of diodes.
- Clock-layer check (``scripts/check_floorplan.py --routed``). Cell pins lie on li1 and met1, so every clock net climbs from its pins to met3. A wire below met3 within one global-routing cell (6.9 um) of one of the net's own pins now counts as that climb and is reported apart; every other wire below met3 on a non-leaf clock net fails the check. On P3's final layout the check reads 831 segments (10.9 mm) against 4,389 (18.6 mm) before, with 3,558 within reach of a pin.

Tool behaviour found on the way
-------------------------------

- The global router leaves non-leaf clock nets on met1 and met2 although ``set_routing_layers -clock met3-met4`` is set (``flow/global_route.tcl``). On a global route of P3's ``4_cts.odb``, before any antenna repair, the guides of ``clock_entry_714_clock``, which joins two ``clkbuf_16``, lay on li1, met1, met2 and met3; on P3's routed layout that net had 744 um of met2. The cause was not found. ``flow/clock_guides.tcl`` moves such guides two layers up (met1 to met3, met2 to met4) with a climb at each pin, behind ``ECO_CLOCK_REROUTE``.
- An ECO that keeps the untouched wires stopped the router on pins without an access point (``DRT-1231``), as ``signoff help closing`` warns, first on ``u_vmem.u_bank3/place29744/X``. With the clock nets rerouted on moved guides it stopped on the outputs of seven tree buffers. Moving the named cell by up to four sites, with its neighbours free, helped each time, but each new attempt met a new pin; after eight attempts (the first ECO round of P4, with the clock reroute off) the stage failed on ``load_slew37588/X``. The ECO now routes the whole design again, and the clock-guide move is off, because it was tried only in the failing form.
- The flow's antenna repair (``repair_antennas -iterations 5 -ratio_margin 30``) on the ECO's fresh global route stalled: after 3,277, 1,295, 953 and 690 diodes in four rounds, the fourth round's incremental reroute ran for over 30 minutes in ``FastRouteCore::mazeRouteMSMD`` (sampled with gdb), and a copy with three rounds stalled in its third. In the main flow the same repair took 8 minutes. The ECO now puts only jumpers on its global route.
- ``insert_buffer`` appends a number to the instance name that it is given, so ``set_dont_touch`` in ``flow/scan_port_delay.tcl`` finds no cell (``STA-0349``), in P3 as in P4: the delay chains on the scan inputs were never held against resizing. Left as it ran; the next pass needs the inserted cell's own name.

Placement, tree and global route
--------------------------------

Synthesis, floorplan and placement came out as in P3 (45.0% placed, CI's check on the same inputs). The tree was built as in P3: 241 clock gates, 188 gate and level clones, 457 leaf buffers, 8 entry and 45 trunk buffers, and 309 padding buffers (latest register 5.38 ns at placement parasitics). The scan inputs got 3 to 5 delay cells each (31 in all) and ``test_mode`` one. dm_ready got none::

    [WARNING FLW-0952] dm_ready: hold slack -3.120 ns left, one more delay cell would miss setup.

The repair after the tree found 548 slew and 80 capacitance violations (362 buffers, 471 cells resized). The timing repair found 452 hold endpoints, inserted 3 buffers and stopped (``RSZ-0064``), leaving setup at -0.06 ns and hold at -0.86 ns, on ``u_stream_out/free_entries[2]`` from dm_ready. dm_ready's functional budget (5.3 ns from the mean arrival) and its shift hold from the pin (about 5 ns of tree at ss) leave its paths no window at this insertion delay; the RTL samples it straight into the output queue's counters and clock-gate enables.

The global route has no overflow (met1 46.0%, met2 34.5%, met3 32.8%, met4 14.6% of the derated capacity). Its antenna repair found 3,056 nets over the ratio and left 57 by its estimate, with 17,842 diodes and 1,869 jumpers in five rounds. Detailed routing converged to 0 markers in 7 passes (71,264 in the first) and the antenna round after it to 0 in 6 passes, with 15 antenna nets left, in 31 minutes.

ECO stage
---------

The stage (commit 1a0ff53, 43 minutes with the final stage's 6) read the routed layout on the extracted parasitics, slow corner on the kit's maximum rules and fast corner on its minimum::

    worst slack max -0.41
    worst slack min -0.40
    wire37560/A                             0.75    2.61   -1.86 (VIOLATED)
    u_vmem.u_bank5/u_macro/dout0[13]        0.03    0.10   -0.07 (VIOLATED)

``repair_design`` found 324 slew and 22 capacitance violations (166 buffers, 161 cells resized). The hold repair found 20 endpoints and stopped at -0.40 ns on ``u_stream_out/free_entries[2]`` (``RSZ-0064``), the dm_ready path from the pin edge. The setup repair found 209 endpoints and ended at +0.010 ns by its estimate (59 cells sized up, 2 load splits). In all 2,939 cells were new, resized or moved::

    [INFO FLW-0980] ECO: 2939 cells new, resized or moved; 1206 nets touched; all 108687 wires removed.
    [INFO GRT-0012] Found 1966 antenna violations.
    [INFO GRT-0302] Inserted 1367 jumpers for 1198 nets.
    [INFO GRT-0012] Found 835 antenna violations.

.. list-table::
   :header-rows: 1

   * - Pass
     - Markers, first to last
     - Antenna nets after it
   * - detailed route
     - 72,341 to 0 in 7 passes
     - 493
   * - antenna round 1 (1,754 diodes)
     - 22,507 to 0 in 9 passes
     - 28
   * - antenna round 2 (119 diodes)
     - 2,461 to 0 in 7 passes
     - 5
   * - antenna round 3 (24 diodes)
     - 620 to 0 in 5 passes
     - 0

The final stage's grid, fill and GDS merge ran clean (``All LEF cells have matching GDS/OAS cells``).

Own checks on the final layout
------------------------------

``scripts/check_floorplan.py --routed`` on ``6_final.odb``::

    PASS utilization: 46.1% (cells 0.8084 mm2, taps 0.0866 mm2, macros 2.8454 mm2; fill and decap 4.2868 mm2 not counted, core 8.1102 mm2)
    PASS reserved_tracks: 547 tracks from 428.06 to 1913.18 um blocked across the die, no other met3 shape on them
    PASS read_registers: 624 read-data and skid registers, farthest 47.1 um from its dout0 pin at u_vmem.u_bank5/skid_q\[10\]$_DFFE_PP_ (limit 100 um), 8 dout0 pins unloaded
    PASS padding: 0 of 867 cells of 90 masters with six or more signal pins lack a free site beside them
    FAIL clock_layers: 704 segments (12157.2 um) below met3 on 891 non-leaf clock nets, beside 3466 within 6.9 um of their pins, first: u_array.g_slice\[3\].g_present.slice_clk on met2 at (1361.8, 1549.3)

``scripts/check_clock_tree.tcl`` on ``6_final.odb`` with the flow's ``6_final.spef``, slow corner::

    FAIL insertion: 5.218 ns latest of 5943 sinks (limit 3.5 ns)
    FAIL skew: 0.946 ns, 4.271 to 5.218 ns (limit 0.7 ns)
    PASS read_clock: 634 read-data and skid registers, latest -0.159 ns against its clk0 at u_vmem.u_bank2/read_data[8]$_DFFE_PP_/CLK (limit -0.050 ns)

``scripts/check_clock_tree.tcl``, fast corner::

    FAIL read_clock: 634 read-data and skid registers, latest -0.044 ns against its clk0 at u_vmem.u_bank5/skid_q[4]$_DFFE_PP_/CLK (limit -0.050 ns)

``scripts/scan_shift.sh`` passes on the final netlist (``SCAN chain 7 length 309 compared 1104 mismatches 0``, all eight chains), ``scripts/idle_power.sh`` reads 0.0655 (4.125 mW idle against 62.945 mW busy, standard cells) and ``scripts/gated_share.py`` 99.1%.

Sign-off
--------

``signoff run signoff/salida_vdsp.toml -j 12 --record`` at commit 1a0ff53 took 59 minutes (``runs/pass4_signoff.txt``)::

    SIGNOFF FAIL salida_vdsp (not signed off): 25 passed; failed: antenna; open: slack, clocks, electrical, faults; not applicable: frozen, rebuilt, levels, record
    FAIL  antenna      1 of 2 items passed, 515 s
            fail pending/*: nothing fails under the pending row salida_vdsp:antenna: remove the row
    OPEN  slack        41 of 45 items passed, 776 s
            fail setup/func/ss_100C_1v60: -1.7877 ns (at least 0), u_seq/u_cstore/read_data[31]$_DFFE_PP_/Q to u_vmem.u_bank3/address_q[1]$_DFF_P_/D; 27 of 12994 endpoints miss, by 6.819 ns in all
            fail hold/shift/ss_100C_1v60: -0.61243 ns (at least 0), dm_ready to u_stream_out/free_entries[2]$_DFF_PN0_/D; 4 of 12969 endpoints miss, by 1.41 ns in all
    OPEN  clocks       14 of 16 items passed, 925 s
            fail slew/func/tt_025C_1v80: 150.5 ps (at most 150), u_vmem.u_bank5/skid_q[4]$_DFFE_PP_/CLK; 7 of 6242 pins over
    OPEN  electrical   7 of 19 items passed, 776 s
            fail slew/func/ss_100C_1v60: 1045 pins over; worst u_vmem.u_bank3/address_q[1]$_DFF_P_/D 4.313 ns (at most 0.75), wire38803/X 4.3 ns (at most 0.75)
    OPEN  faults       5 of 6 items passed, 945 s
            error clock_wire_below_met3: the command fails without the fault: check_floorplan: 1 items failed

The antenna check passes on the layout (0 nets) and failed only on its P3 row in signoff/pending, which is now removed. Routing, DRC and LVS are clean, and the port registers now lie within the 0.5 ns window (P3: u_bank5/skid_q[7] 0.94 ns from the mean).

Worst path of each mode, corner and check, from sign-off's ``timing/MODE/CORNER/sta.tsv``:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ns), endpoint, startpoint
     - Hold (ns), endpoint, startpoint
   * - func, ss
     - -1.788, u_bank3/address_q[1]/D, u_cstore/read_data[31]
     - +0.474, u_xbar/g_bank[7].value[26]/SCD, u_bank7/write_n_q
   * - func, tt
     - +2.784, u_seq/g_loop[1].u_count_gate/GATE, u_cstore dout0[27]
     - +0.213, u_bank0/read_data[28]/SCD, slice 3 stage[27]
   * - func, ff
     - +3.829, same as tt
     - +0.114, same as tt
   * - shift, ss
     - +7.495, u_stream_in/remaining[9]/D, FIFO g_entry[0].word[30]
     - -0.612, u_stream_out/free_entries[2]/D, dm_ready
   * - shift, tt
     - +10.366, u_stream_in FIFO read_gray[0]/D, g_entry[0].word[31]
     - -0.512, same as ss
   * - shift, ff
     - +11.484, ANTENNA_7060/DIODE, core_rst_n
     - -0.386, same as ss

The worst setup path runs through one of the ECO's wire buffers, a ``clkbuf_1`` that drives the routed net into u_bank3's address register and its antenna diodes::

     2   42.5245    0.2133    0.8944    5.6441 ^ u_seq/u_cstore/read_data[31]$_DFFE_PP_/Q (sky130_fd_sc_hd__sdfxtp_4)
     1  234.6827    4.2999    3.2364   17.9937 ^ wire38803/X (sky130_fd_sc_hd__clkbuf_1)
                    4.3128    0.2036   18.1973 ^ u_vmem.u_bank3/address_q[1]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_4)

.. list-table::
   :header-rows: 1

   * - Figure
     - P3
     - P4
   * - Router markers, DRC, LVS
     - 0, clean, clean
     - 0, clean, clean
   * - Antenna nets
     - 4
     - 0
   * - Func setup at ss
     - -4.78 ns, 235 endpoints (-3.27 ns without the scan inputs)
     - -1.79 ns, 27 endpoints
   * - Func hold
     - -0.18 ns (ss), -0.04 ns (ff)
     - met
   * - Shift hold at ss
     - -2.75 ns, 59 endpoints
     - -0.61 ns, 4 endpoints (dm_ready)
   * - Slew and capacitance misses at ss
     - 1,503 and 44
     - 1,045 and 27
   * - Port skew
     - 0.94 ns (limit 0.5)
     - met
   * - Skew, insertion at ss (routed)
     - 1.62, 5.64 ns
     - 0.95, 5.22 ns
   * - Non-leaf clock wire below met3 beyond the pins' climb
     - 831 segments, 10.9 mm
     - 704 segments, 12.2 mm
   * - Power at full load, IR drop
     - 127.19 mW, 0.03%
     - 126.63 mW, 0.034%

Diagnosis
---------

- The remaining setup and slew misses sit on nets that the ECO's repair buffered before they were routed again: the repair sized the new wire buffers for the extracted wires of the old route, and the antenna rounds after the new route added diodes (1,897 in three rounds). A second repair after the antenna rounds, with its own reroute of the nets it changes, is the next step.
- dm_ready's shift hold cannot be met by constraints at this insertion delay: the pin-edge hold wants about 5 ns of delay on its paths at ss, and the functional budget leaves them about 2 ns (``FLW-0952`` at 1.5 ns of setup slack before the first delay cell). The flow's repair is held by setup and stops (``RSZ-0064``).
- The tree's latency is set before its gates: P3's sign-off path reaches the first trunk gate at about 3.2 ns. Skew improved from 1.62 to 0.95 ns with the same tree scripts; the rerouted clock wires differ between the runs, and the cause was not isolated.

Open
----

- Clock tree: insertion and skew; the clock-pin slew of u_bank5's skid registers at tt; the read-clock lead at ff; non-leaf clock wire below met3.
- Setup and electrical: a repair after the ECO's antenna rounds.
- Shift hold at dm_ready.
- The delay chains' ``set_dont_touch``.
