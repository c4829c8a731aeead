Clock tree 1: stock tree on the trial 2 placement
=================================================

The placement of trial 2 went through the flow's clock-tree builder and global routing (flow files of the commit that adds this record). Detailed routing was not started, because the tree misses its targets by far and timing after it is far from met.

Clock tree
----------

Three trees were built, read at ss_100C_1v60 with placement parasitics over the 5,943 ``core_clk`` sinks (registers and SRAM ``clk0`` pins):

.. list-table::
   :header-rows: 1

   * - Tree
     - Insertion delay (ns)
     - Skew (ns)
   * - stock, unbuffered port
     - about 8.1
     - 4.96
   * - ``clkbuf_16`` root below the channel
     - 12.28
     - 6.59
   * - root buffer, and the 217 clock gates moved to the centre of their loads
     - 8.91
     - 4.37

``scripts/check_clock_tree.tcl`` on the last tree::

    PASS sinks: 5943 core_clk sinks timed, 0 without an arrival
    FAIL insertion: 8.908 ns latest of 5943 sinks (limit 3.5 ns)
    FAIL skew: 4.374 ns, 4.534 to 8.908 ns (limit 0.7 ns)
    FAIL read_clock: 634 read-data and skid registers, latest 0.505 ns against its clk0 at u_vmem.u_bank3/read_data[20]$_DFFE_PP_/CLK (limit -0.050 ns)

Diagnosis:

- One coarse gate serves a whole unit, so the vector-memory gate drives fine gates on both macro rows (about 2 mm of sink wire on average) and the array's gate drives 86 sinks over about 1.8 mm. The long distances therefore sit below the coarse gates, where the builder inserts levels of about 0.5 ns each. The earliest gated path is 0.58 ns to the root, 1.47 ns at the coarse gate, 3.52 ns at the fine gate and 4.53 ns at the register.
- The builder balances every sink to the deepest branch. The ungated registers at the edges end behind chains of 17 ``clkbuf_16`` of about 0.31 ns each, at 8 to 9 ns.
- The port and its channel wire cost 0.58 ns, against 0.15 ns in the budget.
- The read-data registers are placed 219 to 923 um from ``dout0``, against 100 um in the plan (R13), and their clocks arrive up to 0.5 ns after their macro's ``clk0`` (second review, case 5).

The fix needs the designed trunk above the coarse gates, with gates split by region (per bank or per macro row) or placed at the root with a trunk built by ``clock_tree_synthesis -clk_nets``, a trunk of its own for the ungated edge registers, and fences that hold each macro's pin and read-data registers in its strip.

Timing and global route
-----------------------

After the tree, with both corners in one session, the slow-corner setup WNS was -5.36 ns (ports, from the insertion delay) and the hold WNS -7.99 ns over 6,173 endpoints. Hold repair stopped at -4.79 ns after 541 buffers, because the tree itself is the cause.

Global routing with capacity cuts of 0.6, 0.45, 0.2 and 0.15 on met1 to met4 left 483 overflows (345 on met3, in a stripe at x = 1.75 to 1.78 mm). With the platform's 0.2 on every layer it routed with no overflow: met1 28.7%, met2 22.5%, met3 13.4%, met4 8.3%, 6.70 m of wire. The picture is ``cts1_grt_congestion.png``. Antenna repair with a 30% margin added 5,379 diodes and left 17 nets over the limit at the global-route estimate. Four cell pins have no access point.

Not run: detailed routing, fill, GDS, extraction and the sign-off checks. Metal fill is switched off until it is shown to keep off the reserved tracks.
