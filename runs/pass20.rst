Twentieth full pass (P20)
=========================

P20 adds the third stage of the input FIFO's write-pointer synchronizer to run P19's layout by a scripted ECO stage, and runs the ECO close and final stages again after it. Every stage through the ECO fix stage is P18's (``pass18.rst``), synthesized from the RTL of 29a24bc. The ECO sync, close and final stages ran with the flow of 4475ede and took 25 minutes (22:10 to 22:35). Figures are at ss_100C_1v60 for setup and ff_n40C_1v95 for hold unless a line says otherwise.

Cause
-----

A front-end reset clears the write pointer at once, and the core copy of ``fe_rst_n`` clears the read side and the parser at a ``core_clk`` edge, two synchronizer stages after the pin. The write pointer crossed through two stages as well. When the copy's first stage took the pin one edge after the pointer's first stage took the cleared pointer, ``rd_valid`` rose one cycle before the clear, and the parser presented one FIFO entry written eight entries earlier. The bench run that forces this order (``make resets-late-copy``, 88 resets in mid-packet and 16 between packets) failed on the RTL of 9546ca7::

    RESETS LATE COPY resets_late_copy: BENCH FAIL resets_late_copy: section 0 word 5: got e6d30f0a, expected b5c318e9 (mask ffffffff) at 6005.2 ns

What changed
------------

The RTL (4fad6ff) gives ``vdsp_sync`` a ``STAGES`` parameter and the write-pointer synchronizer three stages. The cleared pointer then reaches ``rd_valid`` no earlier than the edge at which a late copy's clear acts, and the clear wins over the pop. The design specification (Clocks and resets) gives the timing argument. With it, the same run passes (104 sections).

The layout was built from a netlist with two stages, so ``flow/eco_sync.tcl`` adds the third on the ECO fix stage's routed database. For each bit the second stage keeps its place and wires and is renamed ``sync_stage2`` as synthesis names it, and a new flop of its master, named ``q`` as synthesis names the third stage, takes over its output net. The new flop is legalized beside it with every other cell locked, on the same clock leaf, reset and scan-enable nets, and follows it in its scan chain. Only the touched nets are routed again. The stage writes the scan chain report of its result (``5_2_synced_scan_chains.txt``), which the sign-off target's scan shift reads. On a database that already has three stages it passes the database through, which it did on the result of its first complete run (the last line below, a session of its own). The session's lines::

    [INFO FLW-1005] ECO sync: u_stream_in/u_fifo/u_write_gray_sync.q\[3\]$_DFF_PN0_ (sky130_fd_sc_hd__sdfrtp_4) after u_stream_in/u_fifo/u_write_gray_sync.sync_stage2\[3\]$_DFF_PN0_, on clock net clock_leaf_537_clock; it drives 6 pins of u_stream_in/u_fifo/u_write_gray_sync.q\[3\].
    [INFO FLW-1007] ECO sync: u_stream_in/u_fifo/u_write_gray_sync.q\[0\]$_DFF_PN0_ placed at (370.76, 1229.44) um.
    [INFO FLW-1008] ECO sync: 4 cells new or moved, 12 nets routed again (...), 0 guides of 0 non-leaf clock nets moved to met3 and met4.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-1001] ECO sync: u_stream_in/u_fifo/u_write_gray_sync has three stages already; the database passes through.

The close stage then came out as in P19: the output budgets moved by 0.041 ns, scan_out[2]'s nets went to met3 and met4, three timing buffers were taken out, and one clock repair round routed one net with 0 segments left below met3.

Two earlier attempts did not reach the close stage. The first stopped at its own check (FLW-1006, the chain report named 0 of the 4 second stages), because it read the report's lines as Tcl lists, which drop the names' backslashes. The second (cf631ba) reached a routed result, but its pass-through branch ended in a ``return`` outside a procedure. The close stage had started on that result and was stopped in its extraction, and the stage ran again with 4475ede, which changes only that branch.

The synthesized netlist that sign-off reads (``1_2_yosys.v``) was written again from the RTL of the sign-off commit. Its synchronizer has three stages, so ``equiv`` compares it with the ECO's result.

Result
------

The new paths, read on the final extraction with the functional SDC and 5% derates (probe session, outside the flow):

.. list-table::
   :header-rows: 1

   * - Path
     - ss
     - ff
   * - second to third stage, hold
     - +0.773 ns
     - +0.195 ns
   * - second to third stage, setup
     - +11.314 ns
     - +12.471 ns
   * - ``fe_rst_n`` to the core copy's first stage, arrival
     - 0.501 ns
     - 0.173 ns

The first whole sign-off run, at db5bc79, read SIGNOFF FAIL (29 passed; failed: faults). The clean run of the idle-gates fault read the placed database, whose netlist predates the ECO sync stage, and the idle-power script failed it, because the netlist's busy window ended at 119944.3 ns against the RTL's 120050.9 ns. Commit 9672fc0 builds that fault on the final database. The whole run at 276999b then read::

    OPEN  faults       5 of 7 items passed, 1266 s
    SIGNOFF OPEN salida_vdsp (not signed off): 29 passed; open: faults; not applicable: frozen, rebuilt, levels, record

The two open faults are the planted clock-layer faults of signoff/pending (``pass20_signoff.txt``). Both runs passed every other class, ``rtl`` (the final netlist against the RTL of the run's commit), ``equiv`` (against that RTL's new synthesis) and ``crossings`` (the write pointer listed with ``stages = 3``) among them. The run took 64 minutes beside CI run T36.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - P19
     - P20
   * - setup at ss (registers and clock gates)
     - +0.017 ns
     - +0.017 ns
   * - output setup at ss
     - +0.141 ns (scan_out[0])
     - +0.141 ns (scan_out[0])
   * - hold at ff
     - +0.046 ns
     - +0.046 ns
   * - power at the workload (tt)
     - 129.7 mW
     - 129.6 mW
   * - static IR drop, VDD and VSS
     - 0.034%, 0.025%
     - 0.034%, 0.025%
   * - synthesized cells (``size``)
     - 95,804 (RTL of 29a24bc)
     - 95,458 (RTL of db5bc79)
   * - timed endpoints
     - 27,591
     - 27,615

The project's checks on the final layout (``make signoff``'s scripts, run one by one):

.. list-table::
   :header-rows: 1

   * - Check
     - P19
     - P20
   * - clock sinks, insertion, skew at ss
     - 5943 sinks, 4.815 ns (fail), 0.691 ns
     - 5947 sinks, 4.815 ns (fail), 0.691 ns
   * - clock layers
     - 1349 segments (3062.8 um) (fail)
     - 1349 segments (3062.8 um) (fail)
   * - read registers, read lead at ss and ff
     - 61.0 um, -0.236 / -0.085 ns
     - 61.0 um, -0.236 / -0.085 ns
   * - scan chains
     - 8 chains, chain 0 of 847
     - 8 chains, chain 0 of 851, scan shift passes with the stage's chain report
   * - reset-copy paths, setup at ss and hold at ff
     - +7.976 / +0.242 ns
     - +7.959 / +0.249 ns
   * - idle ratio, gated share
     - 0.0842, 99.1%
     - 0.0845, 99.0% (read from the synthesis of the RTL with three stages)
   * - scan shift, four-state
     - pass, pass
     - pass, pass

``make handoff-views JOBS=4`` on the final layout took 3 min 37 s, and ``scripts/check_handoff.py`` passed all 16 items. Not run on P20: a rebuild from synthesis. ``make final`` on this checkout synthesizes three stages and runs every stage again, where the ECO sync stage passes the database through.
