Second full pass (P2)
=====================

P2 takes the RTL of commit a1c4cae, unchanged since P1, through the flow of the commits that record it. It changes the strips, the placement density, the global-route capacity cuts, the clock tree and the port budgets. Figures are at ss_100C_1v60 for setup and ff_n40C_1v95 for hold unless a line says otherwise.

Placement
---------

P1's detailed route stalled at over 100,000 met1 shorts. Its global route had needed a capacity cut of only 0.05 on met1 to show no overflow, so the router had planned 32% of met1, which the cells' own pins leave no room for. We judged the fixes at global route, with cuts of 0.45, 0.35, 0.1 and 0.1 on met1 to met4, on trial placements from the P1 netlist (global placement, strips, legalization, no repair):

.. list-table::
   :header-rows: 1

   * - Trial
     - Overflow
     - In or at macros
     - Strips
     - Band
   * - density 0.22, P1 strips
     - 3,519
     - 2,237
     - 1,087
     - 195
   * - density 0.25, P1 strips
     - 4,114
     - 2,576
     - 1,155
     - 383
   * - density 0.30, P1 strips
     - 4,029
     - 2,607
     - 1,064
     - 358
   * - density 0.22, strip members at their neighbours' x
     - 2,034
     - 1,332
     - 693
     - 9
   * - density 0.22, registers, gates and ties only in the strips
     - 0
     - 0
     - 0
     - 0

Most of the overflow lay at the west ends of the east banks' strips (``u_bank3``, ``u_bank5``, ``u_bank7``), where the router detoured into the macros. Those strips held every cell of their wrapper, and the 205 read and write multiplexer cells of ``u_bank5`` (177 of ``u_bank7``), which global placement had left west of the macro, were clamped into one 90 um knot at the strip's end, at up to 74 pins per 100 um2. ``flow/fences.tcl`` now fences only the registers, clock gates and ties of each wrapper (129 to 161 cells, 19% to 22% of the strip), and the multiplexers stay where global placement put them. With the stricter cuts, 0.6, 0.45, 0.15 and 0.15 overflowed on the same trial, so the flow uses 0.45, 0.35, 0.1 and 0.1.

The density went from 0.40 to 0.25. At 0.40 the placer's routability mode ended at a congestion of 1.16 with the logic in about 1.8 mm2. The band alone overflowed least at 0.22, and 0.25 gives the timing repair shorter wires.

P2's placement (``make place``), with ``scripts/check_floorplan.py``::

    PASS utilization: 45.1% (cells 0.7237 mm2, taps 0.0866 mm2, macros 2.8454 mm2, core 8.1102 mm2)
    PASS read_registers: 624 read-data and skid registers, farthest 41.5 um from its dout0 pin at u_seq/u_cstore/skid_q\[5\]$_DFFE_PP_ (limit 100 um), 8 dout0 pins unloaded
    PASS padding: 0 of 867 cells of 90 masters with six or more signal pins lack a free site beside them
    check_floorplan: 0 items failed

Global placement took 565 s, and the repair after the strips 1,290 s (1,626 slew and 278 capacitance violations, 2,410 buffers). Placed timing with ideal clocks was WNS -0.05 ns, TNS -0.40 ns. A global route of the placed database with the flow's cuts had no overflow::

    met1            868523        387430           44.61%             0 /  0 /  0
    met2            891063        299945           33.66%             0 /  0 /  0
    met3            660780        204545           30.96%             0 /  0 /  0
    met4            602420         82784           13.74%             0 /  0 /  0

The placement was made with the SDC of commit f5c0aac. Commit 8ad0d4a changed only the port budgets after the tree (before it, ``at_mean_arrival`` gives ``-clock`` alone), so the stages up to placement were stamped as current and not run again.

Clock tree
----------

P2 builds the ``core_clk`` tree with its own steps (``flow/clock_trunk.tcl`` in the hook before the tree, ``flow/clock_balance.tcl`` after it) and leaves only ``fe_clk`` to the tree builder (``-clk_nets``). Every register sees the same stages: entry buffers at the channel mouth below the pin, a regional ``clkbuf_16``, a coarse gate, a fine gate and one leaf buffer. Where the netlist has no gate at a level, a ``clkbuf_8`` stands in for it (35 of them, the twelve ungated registers among them). A gate whose load would exceed 0.07 pF is cloned, the copy sharing its enable, so that no extra stage is needed below a spread-out gate (182 clones). The branches are then padded with ``clkbuf_2`` cells to the latest one (341 in four rounds), and each ``clk0`` feed is padded until its read-data and skid registers lead by 0.15 ns at the slow corner.

``scripts/check_clock_tree.tcl`` on ``4_cts.odb`` (placement parasitics)::

    FAIL insertion: 5.406 ns latest of 5943 sinks (limit 3.5 ns)
    FAIL skew: 0.798 ns, 4.608 to 5.406 ns (limit 0.7 ns)
    PASS read_clock: 634 read-data and skid registers, latest -0.172 ns against its clk0 at u_vmem.u_bank0/skid_q[10]$_DFFE_PP_/CLK (limit -0.050 ns)
    PASS read_clock: 634 read-data and skid registers, latest -0.064 ns against its clk0 at u_vmem.u_bank3/read_data[2]$_DFFE_PP_/CLK (limit -0.050 ns)

.. list-table::
   :header-rows: 1

   * - Tree
     - Insertion (ns)
     - Skew (ns)
     - Hold buffers
   * - P1, the tree builder with an entry buffer
     - 8.04
     - 2.34
     - 1,134
   * - P2, designed tree
     - 5.41
     - 0.80
     - 391

The registers alone lie between 4.61 and 5.13 ns. The skew comes from the ``clk0`` pins (5.16 to 5.41 ns): a ``clkbuf_2`` pad costs about 0.2 ns, so a padded feed ends 0.15 to 0.35 ns behind its registers. Sizing the feed instead (``clkbuf_16`` down to ``clkbuf_1``) was tried in a second tree run and made it worse (0.92 ns), because the step from ``clkbuf_2`` to ``clkbuf_1`` on the 190 um feed wire is 0.27 ns. The lead cannot simply be cut: ``u_bank3``'s ``clk0`` follows its registers by 0.21 ns at the slow corner and by only 0.064 ns at the fast one, against the 0.05 ns of the read rule. Insertion stays 1.9 ns over the target: the port and its channel wire take 0.56 ns with the specified ``buf_2`` driver, each loaded ``clkbuf_16`` stage 0.45 to 0.65 ns, and the two gate levels and the leaf 1.3 to 1.5 ns.

Timing after the tree and the flow's repair (functional SDC with ``scan_en`` and ``test_mode`` free, both corners, placement parasitics): setup WNS -0.67 ns, TNS -45.6 ns over 97 endpoints; hold +0.14 ns. Of the 97, 89 are ``SCE`` pins reached from ``scan_en`` as an ``fe_clk`` input through the crossing bound into ``core_clk``, a path that exists only in the flow's SDC (sign-off holds ``scan_en`` by case analysis in both modes). The eight functional misses::

    u_seq/g_loop[2].u_count_gate.u_cell/GATE (sky130_fd_sc_hd__sdlclkp_4)   16.55   17.22   -0.67 (VIOLATED)
    u_vmem.u_bank4/data_q[5]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_4)   17.09   17.29   -0.20 (VIOLATED)
    u_vmem.u_bank0/data_q[5]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_4)   17.16   17.29   -0.13 (VIOLATED)
    u_vmem.u_bank4/data_q[4]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_4)   17.09   17.21   -0.12 (VIOLATED)
    u_seq/g_loop[0].u_count_gate.u_cell/GATE (sky130_fd_sc_hd__sdlclkp_4)   16.59   16.70   -0.11 (VIOLATED)
    u_vmem.u_bank7/skid_q[28]$_DFFE_PP_/SCD (sky130_fd_sc_hd__sdfxtp_4)   16.96   17.05   -0.09 (VIOLATED)
    u_seq/g_loop[1].u_count_gate.u_cell/GATE (sky130_fd_sc_hd__sdlclkp_4)   16.59   16.70   -0.08 (VIOLATED)
    u_vmem.u_bank0/data_q[22]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_4)   17.16   17.29   -0.04 (VIOLATED)

The worst is the half-cycle path from the control store, read at the falling edge, through the loop logic to a count gate's enable. The control store's ``clk0`` arrives 4.49 ns after the falling edge, three stages below its coarse gate, and the count gate takes its clock straight from the sequencer's coarse gate, 0.8 ns ahead of the registers.

Every port budget now counts from the mean register arrival (``at_mean_arrival``), in the shift SDC too, and in the flow for ``scan_en`` and ``test_mode``. Counted from the clock's edge, the flow's hold repair had chased the scan-enable, front-end and reset pins against a 5 ns tree (-3.7 ns at the slow corner over 2,396 endpoints) and was stopped.

Global and detailed routing
---------------------------

The global route after the tree had no overflow with the flow's cuts (8.72 m of wire; met1 45.7%, met2 34.7%, met3 32.8%, met4 14.6% of the derated capacity) and took 4 minutes. Its antenna report counted 2,027 net violations on the estimate.

Detailed routing ran on twelve threads. The first call converged to zero markers in seven passes. One round of antenna repair then inserted 7,357 diodes, and the second call stopped at its 20-pass limit with 10 markers, in 75 minutes in all::

    first call:  65698  30723  26059  3065  124  6  0
    second call: 47779  16070  13192  5595  3090  2370  1894  1490  1430  1050
                 414  146  113  77  69  45  43  43  18  10

The ten markers (five shorts, three spacing, on met1 and met2) lie within 70 um of each other at the west end of ``u_bank5``'s strip, where slice 14's multiplier logic meets the strip and the diodes added density. The routed wire is 3.12 m on met1, 2.35 m on met2, 1.19 m on met3 and 0.42 m on met4, with 763,505 vias. 245 nets still break the antenna rule after the repair round. P1's detailed routing had stalled at 113,746 markers.

The final stage (``make final``) wrote ``6_final.odb``, the SPEF of the flow's extraction and ``6_final.gds`` without errors. Instance and net names of the scan port buffers held the port's bus index (``scan_port_scan_in[0]_buf``), which extraction escapes, so that sign-off's SPEF did not match the netlist (power and drop could not run, and 16 nets had no parasitics in the first whole run). ``flow/final_names.tcl`` renames them before the final database, and ``flow/scan_stitch.tcl`` no longer makes such names. The final stage was run again with that hook on P2's routed database. The picture ``pass2_final.png`` is the flow's routing picture of ``6_final.odb``, with the router's markers at the west end of ``u_bank5``.

Sign-off
--------

The whole run, ``signoff run signoff/salida_vdsp.toml -j 8 --record``, ended ``SIGNOFF OPEN`` (23 passed, 4 not applicable, 7 open, each on the pending list, 56 minutes). It read the final layout of P2 with the port budgets of the limits (commit 49765b7). A first whole run, before the renaming and with the port budgets of commit 8ad0d4a, had failed power, drop and parasitics on the bracketed names and the SDC check on the front-end and shift-mode budgets, which the limits time at the pin edge. Its other results matched the second run's, apart from the hold misses that the restored pin-edge budgets bring and a fault whose clean command needed a database that only the fault builds.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, bench, size, coverage, mutants
     - pass
   * - equiv, rtl, gatesim, structure, crossings
     - pass on the final netlist
   * - placement, macros, grid, power, ir, parasitics, corners
     - pass (worst static drop 0.03%)
   * - sdc, constrained, exceptions, clocks
     - pass
   * - routing
     - open: 5 shorts and 3 spacing markers at x 1538-1608 um, y 427-472 um
   * - drc
     - open: m1.2 x 4 and m2.2 x 1 at the same spot (41 minutes)
   * - lvs
     - open: the 3 shorts of that spot
   * - antenna
     - open: 245 nets
   * - slack
     - open (see below)
   * - electrical
     - open: 1,744 slew and 123 capacitance misses at ss
   * - faults
     - open: ``clock_wire_below_met3`` cannot run clean while the layout fails the clock-layer check

The check lines are in ``pass2_signoff.txt``. Worst paths, from ``build/signoff/salida_vdsp/timing``::

    setup/func/ss_100C_1v60: -0.91712 ns, u_seq/u_cstore/u_macro/dout0[21] to u_seq/g_loop[2].u_count_gate.u_cell/GATE; 254 of 12988 endpoints miss
    hold/func/ss_100C_1v60:  -1.6464 ns, fe_data[17] to u_stream_in/pin_data[17]$_DFF_P_/D; 33 of 12973 endpoints miss
    hold/func/ff_n40C_1v95:  -0.68591 ns, fe_data[17] to u_stream_in/pin_data[17]$_DFF_P_/D; 33 of 12973 endpoints miss
    hold/shift/ss_100C_1v60: -3.4895 ns, scan_in[0] to u_cmem.u_coef/alt_q$_DFF_PN0_/SCD; 94 of 12963 endpoints miss
    hold/shift/ff_n40C_1v95: -1.3128 ns, scan_in[0] to u_cmem.u_coef/alt_q$_DFF_PN0_/SCD; 94 of 12963 endpoints miss

The setup miss is the half-cycle path from the control store to the count-gate enables, 0.25 ns worse than after the tree. The hold misses are inputs that the limits time at the pin edge: ``fe_data`` and ``fe_valid`` in the functional mode, and every scan input in the shift mode. P2 was repaired with those budgets counted from the mean register arrival, 2.8 ns (``fe_clk``) and 4.3 ns (``core_clk``) later, so it has no delay on those inputs. The worst slews are on the enable nets that cloned clock gates share across their unit, which the repair after the tree did not buffer, and on antenna diodes on those nets.

The project's own checks on the final layout (``make signoff`` runs them after the command)::

    PASS utilization: 45.6% (cells 0.7675 mm2, taps 0.0866 mm2, macros 2.8454 mm2; fill and decap 4.3277 mm2 not counted, core 8.1102 mm2)
    PASS reserved_tracks: 547 tracks from 428.06 to 1913.18 um blocked across the die, no other met3 shape on them
    PASS read_registers: 624 read-data and skid registers, farthest 41.5 um from its dout0 pin
    FAIL padding: 20 of 867 cells of 90 masters with six or more signal pins lack a free site beside them
    FAIL clock_layers: 4326 segments (17443.2 um) below met3 on 916 non-leaf clock nets, first: core_clk on met2
    FAIL insertion: 4.938 ns latest of 5943 sinks (limit 3.5 ns)
    FAIL skew: 0.915 ns, 4.023 to 4.938 ns (limit 0.7 ns)
    PASS read_clock: ... latest -0.145 ns against its clk0 (slow)
    FAIL read_clock: ... latest -0.049 ns against its clk0 at u_vmem.u_bank3/skid_q[15]$_DFFE_PP_/CLK (limit -0.050 ns) (fast)
    SCAN PASS (1952 cycles of 50 ns, every chain)
    IDLE_POWER ratio 0.0692 (idle over busy standard-cell power, limit 0.15)

The clock checks read the flow's SPEF of ``6_final.odb``, one extraction for both corners. Every padding miss is a cell beside an antenna diode. Of the clock-layer segments, 2,917 are shorter than 3 um (pin access) and 142 longer than 20 um, up to 167 um on met2. Both were seen only on the final layout.

Not run or not reached
----------------------

- No ECO round after routing: the ten markers, the antenna nets, the hold misses at the pin-edge inputs and the setup miss are left in this layout.
- The flow's stamps for the stages up to detailed routing hold the inputs of P2 (the SDC of commit 8ad0d4a). With the SDC of 49765b7, ``make`` runs every stage again from synthesis.
- Metal fill is not inserted; sign-off's density rules are off.
