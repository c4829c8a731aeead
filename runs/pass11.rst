Eleventh full pass (P11)
========================

P11 keeps P8's synthesis, placement, clock tree, global route and detailed route (``make final`` kept them by their records) and runs the ECO stages again with the inputs of commit c57892d: the non-leaf clock nets are routed first and alone on met3 and met4, every other net is routed around them, and clock repair rounds route again, with every other net FIXED, the few clock nets that later routes move below met3. The ECO, ECO fix and final stages ran from 08:11 to 10:10, and the whole sign-off run followed at the same commit. Figures are at ss_100C_1v60 for setup and ff_n40C_1v95 for hold unless a line says otherwise.

What changed
------------

Run P10 (``pass10.rst``) found that the detailed router keeps its own copy of the design from its first run in a session (blockages and wire types changed later are not seen), that the antenna check and repair build wires from the guides for FIXED nets (ANT-0016), and that the repair edits wires shown to it as ROUTED while the session's router holds them as FIXED. P11 keeps every such step in a session of its own and never shows the antenna tools a FIXED net:

- ``flow/eco.tcl``: the ECO's repair and global route end with the database ``5_2_eco_guides.odb`` (stage ``eco``).
- ``flow/eco_clock.tcl``, ``flow/clock_route.tcl`` (stage ``eco_clock``): three clock rounds, a session each. Round 1 routes the 932 non-leaf clock nets alone (every other net's guides kept aside) with met1 and met2 blocked outside the grid cells (0.46 x 0.68 um) within 0.5 um of their pins; rounds 2 and 3 take up the nets with wire below met3 beyond their pins' climb, or without wire, with windows of 3.0 and 1.0 um around their own pins, the other clock nets FIXED. After each round, the clock nets are ROUTED for the antenna check, and a pin whose ratio exceeds its required value less 10% (the diode rounds' margin) gets a diode beside it and its net is routed again later; the margin is read from the checker's verbose report of each net (``antenna_margin_pins``). The routed clock nets end each round FIXED.
- ``flow/eco_route.tcl`` (stage ``eco_route``): every other net routed around the FIXED clock nets.
- ``flow/eco_diodes.tcl`` (stage ``eco_diodes``): in a new session, every FIXED wire is ROUTED again before the session's first route; the router clears the previous route's markers, and the diode rounds run as in P8.
- ``flow/eco_clock_repair.tcl``, ``flow/clock_repair.tcl`` (stage ``eco_repair``, and again at the end of the ECO fix stage): three repair rounds, a session each. The non-leaf clock nets with wire below met3 beyond their pins' climb, or without wire, lose their wires; every other routed net is FIXED before the session's first route; met1 and met2 are blocked outside windows of 1.0 um (round 1) and 3.0 um (round 2) around the pins of the nets routed; the last round sets no blockage and only joins nets left without wire. A net left in a router marker, or over the antenna ratio less 10% (it gets a diode), loses its wire for the next round. Every net is ROUTED again before the session writes its database.
- ``flow/eco_route_procs.tcl``: the route procedures, moved out of ``flow/eco_common.tcl`` so that ``eco.tcl`` does not depend on them; ``flow/eco_session.tcl``: the start of every ECO session.
- ``tests/flow/antenna_margin.tcl`` (``make flow-tests``, part of ``make ci``): the margin reading on a good report and four bad ones. With the margin argument set to 5 instead of 10 the good case missed a pin and the test ended with ``ANTENNA MARGIN TEST FAIL`` (exit status 1).

Each ECO stage saves its database and has its own record, so a change to one restarts the flow there.

Probes before the run
---------------------

- Re-encoding every routed net's wire (109,733 nets) as FIXED took 16 s and back to ROUTED another 16 s; the verbose antenna check of one net took about 25 ms, and it builds no wire for any other net (checked on the clock round's database, where only the clock nets are routed).
- Clock repair rounds on a copy of P8's routed database (variant ``p11t``, four threads, outside the flow): round 1 took up the 152 non-leaf clock nets with wire below met3 (351 segments) with 1.0 um windows and left 153 markers on 18 of them and 11 segments on 7 nets; round 2 (3.0 um windows, 33 nets) left 1 marker and 7 segments on 7 nets; a third round without blockage that also routed the nets with wire below met3 again left 0 markers but 49 segments on 10 nets. The last round therefore now joins only nets without wire.

Run
---

From the stage logs (``FLW-0965`` to ``FLW-0989``); times from the log files:

.. list-table::
   :header-rows: 1

   * - Session
     - Nets routed
     - Markers left
     - Segments below met3 after it
     - Antenna (10% margin)
   * - ECO repair and global route (08:11 to 08:23)
     - 
     - 
     - 
     - 22 pads out; 7,626 cells changed; guides of 932 clock nets lifted
   * - Clock round 1, 0.5 um windows, all pins (4 min)
     - 932
     - 0
     - 18 on 11 nets
     - 32 pins on 23 nets given diodes
   * - Clock round 2, 3.0 um, own pins
     - 33
     - 0
     - 28 on 11 nets
     - 1 net
   * - Clock round 3, 1.0 um, own pins
     - 11
     - 0
     - 2 on 2 nets
     - 1 net
   * - ECO route, every other net around 931 FIXED clock nets (08:46 to 09:03)
     - all others
     - 6
     - 7 on 3 nets
     - 
   * - ECO diodes, every wire ROUTED (09:07 to 09:26)
     - markers, diodes
     - 0
     - 48 on 21 nets
     - diode rounds of 425, 32 and 4 nets; no clock net got a diode
   * - Clock repair 1, 1.0 um
     - 21
     - 26, on 5 of them (wires removed)
     - 0
     - 1 net given a diode
   * - Clock repair 2, 3.0 um
     - 6
     - 0
     - 0
     - none
   * - Clock repair 3
     - none needed
     - 
     - 0
     - 
   * - ECO fix (skew pads, repeaters, hold cells, antenna buffers)
     - 170 + 4 nets
     - 0
     - 
     - 2 pins buffered; diode round: 0 nets
   * - Clock repair 1 after the fix, 1.0 um
     - 7 of 957
     - 8, on 2 of them (wires removed)
     - 0
     - none
   * - Clock repair 2 after the fix, 3.0 um
     - 2
     - 0
     - 0
     - none
   * - Clock repair 3 after the fix
     - none needed
     - 
     - 0
     - 

The ECO fix stage's log::

    [INFO FLW-0955] ECO fix, timing: latest clock pin 4.873 ns, 25 leaf buffers before 4.253 ns padded with 25 clkbuf_16, 16 left for their late sinks or read registers; 24 nets over the slew limit, 24 repeaters; 21 hold endpoints within 0.05 ns, 26 delay cells, 3 picks ahead of the endpoint; 75 pads, repeaters and hold cells held during the setup repair; 84 cells new, resized or moved, 170 nets routed again, 321 guides of 29 non-leaf clock nets moved to met3 and met4.
    [INFO FLW-0957] ECO fix: 2 nets over the antenna ratio after the timing round.
    [INFO FLW-0955] ECO fix, antennas: 2 antenna pins buffered, 0 left to the diodes; 2 cells new, resized or moved, 4 nets routed again, 0 guides of 0 non-leaf clock nets moved to met3 and met4.
    [INFO FLW-0981] ECO fix, diode round 1: 0 nets over the antenna ratio.

Own checks on the final layout
------------------------------

``scripts/check_floorplan.py --routed`` on ``6_final.odb``: every item passes, the clock layers among them::

    PASS utilization: 46.4% (cells 0.8290 mm2, taps 0.0866 mm2, macros 2.8454 mm2; fill and decap 4.2662 mm2 not counted, core 8.1102 mm2)
    PASS reserved_tracks: 547 tracks from 428.06 to 1913.18 um blocked across the die, no other met3 shape on them
    PASS padding: 0 of 867 cells of 90 masters with six or more signal pins lack a free site beside them
    PASS clock_layers: 0 segments (0.0 um) below met3 on 957 non-leaf clock nets, beside 3656 within 6.9 um of their pins
    check_floorplan: 0 items failed

``scripts/check_clock_tree.tcl`` with ``6_final_slow.spef`` and ``6_final_fast.spef``::

    FAIL insertion: 4.873 ns latest of 5943 sinks (limit 3.5 ns)
    FAIL skew: 0.742 ns, 4.131 to 4.873 ns (limit 0.7 ns)
    PASS read_clock: 634 read-data and skid registers, latest -0.201 ns against its clk0 at u_vmem.u_bank2/skid_q[7]$_DFFE_PP_/CLK (limit -0.050 ns)
    PASS read_clock: 634 read-data and skid registers, latest -0.073 ns against its clk0 at u_vmem.u_bank2/skid_q[7]$_DFFE_PP_/CLK (limit -0.050 ns)

The second read-clock line is the fast corner.

``scripts/scan_shift.sh`` passes on the final netlist (all eight chains, 1,104-bit pattern).

Sign-off
--------

``signoff run signoff/salida_vdsp.toml -j 12 --record`` at commit c57892d, 56 minutes (``runs/pass11_signoff.txt``)::

    PASS  antenna      1 of 1 items passed, 548 s
    FAIL  electrical   13 of 19 items passed, 732 s
            fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_vmem.u_bank5/u_macro/dout0[2] 51.74 fF (at most 27.56); listed pins need set_max_capacitance on the design
    PASS  slack        45 of 45 items passed, 733 s
    PASS  routing      6 of 6 items passed, 1137 s
    PASS  lvs          10 of 10 items passed, 1272 s
    PASS  drc          3 of 3 items passed, 2354 s
    FAIL  faults       6 of 7 items passed, 977 s
            fail pending/*: nothing fails under the pending row salida_vdsp:faults: remove the row
    SIGNOFF FAIL salida_vdsp (not signed off): 28 passed; failed: electrical, faults; not applicable: frozen, rebuilt, levels, record

The same capacitance miss appears at tt and ff and in the shift mode (six items). The faults check now shows the catch of every planted fault, the clock-layer fault among them, and fails only on its stale pending row. Worst paths, from sign-off's ``timing/MODE/CORNER/sta.tsv``: func setup +0.057 ns at ss (u_seq g_loop[2] count gate GATE from u_cstore dout0[26]); func hold +0.060 ns at ff (u_xbar g_bank[0].value[24]/D from u_bank0 read_data[24]); shift hold +0.054 ns at ff (u_stream_out write_count[3]/D from dm_ready).

Diagnosis of the capacitance miss: in P11's route, u_bank5's macro_dout[2] ran 182 um (65 um of it on met4; P8's was 95 um) to its read repeater, and stayed over the antenna ratio after the ECO's diode rounds (``5_2_eco_diodes_antennas.rpt`` lists it with one other net). The ECO fix stage's antenna step then put a buf_8 beside the repeater's input, so that the whole 182 um and the buf_8 hung on the macro's pin. The macro's LEF gives its output pins no diffusion area, so the antenna check judges such a net without its driver's diffusion; a buffer beside the macro's pin leaves the macro a short net and gives the long wire a driver whose diffusion counts.

The ECO fix stage with that change ran again as run P12 (``pass12.rst``).
