First full pass (P1)
====================

P1 takes the RTL of commit a1c4cae through the flow of commit f6c36f1 and the later flow settings named below. It is the first run with the region-split clock gates, the macro strip fences and the project's own clock-tree steps. Figures are at ss_100C_1v60 for setup and ff_n40C_1v95 for hold, with placement parasitics up to the tree and the functional SDC unless a line says otherwise.

What changed against C1
-----------------------

- RTL: each SRAM wrapper has its own coarse gate, each slice has one, and the X2 operand, sample, ``SHIFT`` and ``POLY`` gates take the ungated clock (241 gates in all, from 217). Bench, coverage and mutants pass unchanged.
- Placement: ``flow/fences.tcl`` puts every cell of a wrapper into an 8-row strip at its macro's pin edge, with each pin register started at its pin. The global placer cannot take these regions (it diverged with GPL-0305, because it counted a negative density in each strip), so the strips are applied before the repair that follows global placement, and the detailed placer legalizes inside them.
- Tree: ``clk0`` pins leave the tree and come back behind a ``clkbuf_4`` fed from the branch of the nearest read register, fine gates stand beside their coarse gate, a ``clkbuf_16`` at the channel mouth drives the wire from the pin, scan inputs get delay chains for shift-mode hold, and the padding on the control store's branch is removed.
- Global route: a capacity cut of 0.05 on met1 to met4.

Placement
---------

After the fences, repair after global placement took 1,048 s (1,698 slew and 314 capacitance violations, 2,338 buffers), because the strip members had moved up to 900 um from their global-placement spots. ``scripts/check_floorplan.py`` on the detailed placement::

    PASS utilization: 45.0% (cells 0.7184 mm2, taps 0.0866 mm2, macros 2.8454 mm2, core 8.1102 mm2)
    PASS read_registers: 624 read-data and skid registers, farthest 47.8 um from its dout0 pin at u_vmem.u_bank0/skid_q\[5\]$_DFFE_PP_ (limit 100 um), 8 dout0 pins unloaded
    PASS padding: 0 of 867 cells of 90 masters with six or more signal pins lack a free site beside them

An earlier placement of this pass, whose strip members kept their global-placement x, failed the new read-register check (``FAIL read_registers: ... farthest 600.1 um``). Placed timing (ideal clocks) was WNS -0.063 ns and TNS -0.24 ns.

Clock tree
----------

Experiments on the P1 placement, each a session with the flow's hooks and the tree builder's options, read with ``scripts/check_clock_tree.tcl`` style arrivals over the 5,943 ``core_clk`` sinks:

.. list-table::
   :header-rows: 1

   * - Tree
     - Earliest (ns)
     - Latest (ns)
   * - stock root buffer at the sink centre (pin driver sees 0.33 pF, 1.86 ns at the port)
     - 6.59
     - 9.18
   * - entry ``clkbuf_16`` at the channel mouth
     - 5.56
     - 8.15
   * - and fine gates beside their coarse gate
     - 5.70
     - 8.08
   * - as above with ``-no_insertion_delay``
     - 3.46
     - 6.42

The flow keeps the third tree, because the last one leaves sinks 3 ns apart that exchange data. ``scripts/check_clock_tree.tcl`` on ``4_cts.odb``::

    FAIL insertion: 8.041 ns latest of 5943 sinks (limit 3.5 ns)
    FAIL skew: 2.343 ns, 5.698 to 8.041 ns (limit 0.7 ns)
    PASS read_clock: 634 read-data and skid registers, latest -0.366 ns against its clk0 (slow)
    PASS read_clock: 634 read-data and skid registers, latest -0.141 ns against its clk0 (fast)

Diagnosis, from the expanded clock paths:

- The trunk alone takes about 2.9 ns to the first gate: 0.6 ns for the pin and its 450 um channel wire, 0.78 ns for the entry buffer's wire to the sink centre, then three or four ``clkbuf_16`` levels of 0.4 to 0.8 ns, some driving 0.5 pF.
- Below a coarse gate (0.45 to 0.6 ns) the builder adds a subtree of 0.7 to 1.1 ns, then the fine gate and a second subtree. The specification's budget assumed gates that drive their registers without subtrees.
- The builder balances every branch to the deepest one with chains of ``clkbuf_16``: the twelve ungated registers sit behind 20 of them (5.5 ns).
- The read rule holds at both corners with the ``clkbuf_4`` in front of each ``clk0``.

After the tree the flow's repair left setup at WNS -1.48 ns (TNS -65 ns over 276 endpoints), all in the sequencer: the control store word, launched at the falling edge, through the loop logic to the count gates' enables and the fetch registers. The control store is clocked about 2 ns after those registers. Removing the padding on its branch moved the worst path from -1.97 to -1.82 ns before repair. Hold repair added 1,134 buffers and ended at +0.14 ns.

Global route
------------

.. list-table::
   :header-rows: 1

   * - Capacity cut on met1-met4
     - Overflow
   * - 0.2 (platform)
     - 1,418 (met1 492, met2 579, met3 240, met4 107)
   * - 0.1
     - 152
   * - 0.05
     - 0
   * - 0.0
     - 0

With 0.2, 839 of the 1,155 reported gcells lay inside the east macros (capacity 0, usage 1), within 130 um of their core-side edge, at x = 2.6 to 2.9 mm and 3.4 mm: the router detoured the strip nets of ``u_bank2``, ``u_bank3``, ``u_bank6`` and ``u_bank7`` over the macros. After the tree the utilization is 45.7% (``check_floorplan.py`` passes every item on ``4_cts.odb``, padding included). The picture ``pass1_cts.png`` (the database after the tree) shows dense clusters at the mouths of the channels, largest between ``u_bank2`` and ``u_bank3`` and between ``u_bank6`` and ``u_bank7``. They are the strip cells and hold buffers on the control pins in the channels, whose clock now arrives a buffer after the pin registers. The flow uses 0.05::

    met1   1575236   508242   32.26%   0 / 0 / 0
    met2   1334623   328053   24.58%   0 / 0 / 0
    met3    661450    76213   11.52%   0 / 0 / 0
    met4    602636    29774    4.94%   0 / 0 / 0
    Total  4173945   942282   22.58%   0 / 0 / 0

The global-route stage took three attempts:

- The first also ran the flow's repair with global-route parasitics (setup -1.48 to -1.05 ns, 20 minutes), and then stopped with GRT-0232 when the antenna hook legalized the diodes and rerouted incrementally (47 minutes in all).
- The second skipped that repair (``SKIP_INCREMENTAL_REPAIR``) and left the reroute to ``repair_antennas``: 2,538 violations, then 767, 187, 60 after rounds of 8, 8, 14 and over 20 minutes. It was stopped in its fourth round.
- The third ran one round. Its 3,479 diodes broke the placement padding in three places (DPL-0011, DPL-0033), and the stage stopped.

The hook now only reports antennas, and the repair after detailed routing takes them on the routed wires. The fourth attempt routed in 6.5 minutes with no overflow and reported 1,632 net and 1,819 pin antenna violations on the global-route estimate.

Scan
----

``scripts/scan_shift.sh`` on the netlist after the tree failed all eight chains with zero-delay cells, because the clock buffers let later branches take the data of the same edge. With a 10 ps clock-to-output on flops and latches it passes: 847/848 x 7 and 309, 1,952 cycles of 50 ns.

Shift mode
----------

The shift SDC on the database after the tree, at ss with placement parasitics: setup +7.39 ns, hold -5.56 ns. The worst hold path runs from ``scan_in[1]`` to a skid register's scan input: the flow times the scan inputs at the functional period, and setup repair had turned that input's delay cell into a ``buf_12``, so the data arrives 1.03 ns after the pin against a register clock at 6.85 ns. ``flow/scan_port_delay.tcl`` now sets the chain cells dont_touch; this change has not been run yet.

Idle power
----------

``scripts/idle_power.sh`` on the database after the tree, with placement parasitics at tt_025C_1v80, the bench's idle run and the busy window of its workload run::

    IDLE_POWER idle window 11352.2 to 64688.2 ns (test=idle): standard cells 3.713219 mW, SRAMs 0.1773 mW, activity on 337740 of 337740 pins (100.0%)
    IDLE_POWER busy window 73355.3 to 119944.3 ns (test=workload): standard cells 66.331100 mW, SRAMs 13.1617 mW, activity on 337740 of 337740 pins (100.0%)
    IDLE_POWER ratio 0.0560 (idle over busy standard-cell power, limit 0.15)

Most of the idle power is the tree above the coarse gates, including the balancing chains.

Detailed routing
----------------

Detailed routing started from the fourth global route on twelve threads and was stopped after two passes of about ten minutes each, because it was not converging in the time left::

    [INFO DRT-0199]   Number of violations = 136551.
    [INFO DRT-0199]   Number of violations = 113746.

.. list-table:: First pass, by layer
   :header-rows: 1

   * - Violation
     - met1
     - met2
     - met3
     - met4
   * - Short
     - 95,361
     - 11,806
     - 2,102
     - 320
   * - Metal spacing
     - 13,978
     - 3,908
     - 1,410
     - 10

The first pass put 3.60 m of wire on met1, 2.34 m on met2, 0.54 m on met3 and 0.20 m on met4. With a 0.05 cut the global route fills met1 to 32%, and almost all violations are met1 shorts among the cells' pins. A global route with cuts of 0.5 and 0.3 on met1 and met2 (0.05 above) moved the demand up but overflowed 5,319 times (met1 1,658, met2 2,145, met3 921, met4 595), and cuts of 0.3 and 0.1 overflowed 1,349 times, so the local demand has to come down at placement: wider strips, fewer hold buffers at the channel mouths, and a lower density where the strips meet the channels.

Not reached or not run in P1
----------------------------

Detailed routing to the end, antenna repair, metal fill, GDS, extraction, the whole sign-off run and the routed checks (reserved-track shapes, clock layers). The clock-layer fault has only been run on a small routed test block. Metal fill stays off.
