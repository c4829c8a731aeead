Seventeenth full pass (P17), not taken
======================================

P17 built a new clock tree on P4's placement with the flow of commit 522fa81 and ran every stage after it, then the whole sign-off. Synthesis through detailed placement were kept by their records. The tree stage started at 20:51 and the final stage ended at 23:24. The layout cut the insertion delay from P16's 4.873 ns to 4.680 ns and kept the skew within its target. It was not taken, because the whole sign-off run found two electrical misses and a shift-mode hold miss, and the project's clock-layer check found two non-leaf clock segments below met3. P16 passes all four. Commit 522fa81 was reverted, so the committed flow builds P16 again. Figures are at ss_100C_1v60 for setup and ff_n40C_1v95 for hold unless a line says otherwise.

What changed
------------

- ``flow/clock_trunk.tcl``: P16's trunk gave every regional driver a repeater chain of its own from a head at the channel mouth. Its latest pin met two heads, two repeaters and a regional driver after a balancing ``clkbuf_2`` at the root. P17's trunk has one shared level of 15 branch drivers between 10 heads at the mouth and the 27 regional drivers, all under one root. Each branch stands on the line from the centre of its regional drivers to the mouth, at the point where the head's wire and the branch's own net carry the same load. The regional drivers are split into more branch groups until both nets stay within 0.36 pF.
- ``flow/scan_port_delay.tcl``: each scan-input delay cell is joined to its supplies before it is held.
- Repeated code was joined:
  - the tree nodes and the pad removal of the tree stage and of the ECO's rebalance (``flow/clock_nodes.tcl``);
  - the pad insertion in ``flow/clock_balance.tcl``;
  - the start and end of the ECO sessions that route (``flow/eco_route_session.tcl``);
  - the read of the parasitics in the ECO and ECO fix stages (``flow/eco_common.tcl``).

Tree stage
----------

A probe script outside the flow built both trunks on the same placement and read the latest register at placement parasitics before any padding. The new trunk gave 4.788 ns and P8's trunk 4.997 ns. The tree stage then read::

    [INFO FLW-0974] Clock trunk: 27 regional drivers, 15 branches, 10 heads and 1 roots.
    [INFO FLW-0976] Clock padding: latest register 4.730 ns, 0 clkbuf_2 added in 0 branches.

P8's tree stage had read 5.054 ns. ``make check-clock`` on the tree stage's database gives 4.954 ns insertion and 0.737 ns skew at placement parasitics; P8's tree stage, read the same way, gives 5.254 ns and 0.684 ns.

Global route had no overflow (8.73 m of wire, P8 8.76 m). The ECO stage's rebalance read::

    [INFO FLW-0991] Clock rebalance: latest sink 4.718 ns, registers' reachable latest 4.373 ns; 4 pads removed; by the removed delays, registers now 3.799 to 4.395 ns, all sinks up to 4.607 ns.

P11's rebalance on P8's tree had read 5.184 ns before and 4.802 ns after. The clock rounds and the clock repair rounds of the ECO stage left no non-leaf clock wire below met3.

ECO fix stage
-------------

The fix round padded many more leaves than in P16, because the registers start about 0.2 ns earlier against the latest clock pin::

    [INFO FLW-0955] ECO fix, timing: latest clock pin 4.707 ns, 241 leaf buffers before 4.087 ns padded with 243 clkbuf_16 (2 of them in front of their registers only), ...; 16 nets over the slew limit, 16 repeaters; 13 hold endpoints within 0.05 ns, 13 delay cells, ...

P16's round padded 34 leaves. The trim round found u_bank0 and u_bank5 short of its own lead targets (0.058 and 0.059 ns at ff, against 0.065 ns). No size of their clk0 buffer and no cell in front of it met the round's slew (0.6 ns) and hold rules, so it changed nothing. The clock repair rounds after the trim left two segments below met3::

    [INFO FLW-0972] Clock repair round 2 (5_2_trim_repair2): 2 segments below met3 beyond their pins on 2 nets.
    [INFO FLW-0965] Clock repair round 3 (5_2_trim_repair3): no non-leaf clock net without wire or with wire below met3; nothing routed.

The last round routes only nets without wire, as the README lists among the weaknesses, so the two segments stayed. Its message does not say that it skips nets with wire below met3. A repair round with 6.0 um windows, run as a probe on a copy of that database, left 9 segments on the same 2 nets, so wider windows give the router more room below met3, not less.

Results
-------

Own checks on the final layout::

    FAIL clock_layers: 2 segments (19.5 um) below met3 on 1103 non-leaf clock nets, beside 3847 within 6.9 um of their pins, first: clock_leaf_65_clock on met2 at (938.6, 437.0)
    FAIL insertion: 4.680 ns latest of 5943 sinks (limit 3.5 ns)
    PASS skew: 0.660 ns, 4.020 to 4.680 ns (limit 0.7 ns)
    PASS read_clock: 634 read-data and skid registers, latest -0.197 ns against its clk0 at u_vmem.u_bank0/read_data[10]$_DFFE_PP_/CLK (limit -0.050 ns)
    PASS read_clock: 634 read-data and skid registers, latest -0.064 ns against its clk0 at u_vmem.u_bank0/read_data[10]$_DFFE_PP_/CLK (limit -0.050 ns)

The second read-clock line is the fast corner. Utilization (46.4%, cells 0.8321 mm2), padding, reserved tracks, scan shift on all eight chains, the gated share (99.1%), the idle ratio (0.0628, P16 0.0832) and the four-state run pass.

``signoff run signoff/salida_vdsp.toml -j 12 --record`` at commit 522fa81 (60 minutes, ``runs/pass17_signoff.txt``) reads SIGNOFF FAIL, 27 passed, failed: slack, electrical, faults::

    FAIL  electrical   15 of 19 items passed, 716 s
            fail slew/func/ss_100C_1v60: 1 pins over; worst scan_out[4] 0.8093 ns (at most 0.75)
            fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_vmem.u_bank5/u_macro/dout0[11] 29.01 fF (at most 27.56)
    FAIL  slack        43 of 45 items passed, 718 s
            fail hold/shift/tt_025C_1v80: -0.088284 ns (at least 0), dm_ready to u_stream_out/free_entries[3]$_DFF_PN0_/D
            fail hold/shift/ff_n40C_1v95: -0.08505 ns (at least 0), dm_ready to u_stream_out/free_entries[3]$_DFF_PN0_/D

The shift mode repeats the two electrical misses. The faults class failed because its clean run fails on the project's clock-layer check. Routing, antennas, DRC, LVS, power (128.93 mW, P16 129.67 mW) and the other classes pass, and setup reads +0.10 ns at ss. The figures that ``--record`` wrote to ``runs/signoff.csv`` were not kept, since the file holds those of the layout signed off, P16's. The capacitance of u_bank5's dout0[11] was already over its limit on the ECO's extraction (0.03 pF, -0.00 in ``report_check_types``). The ECO fix stage repairs no macro output pin. scan_out[4]'s slew rose after the fix round routed its nets again. The trim round reads it at 0.81 ns but repairs no slew.

The clock nets of the final layout are drawn in ``pass17_clocks.png`` (the final report's clock picture). The latest pin is u_bank7's clk0. Its path, on the final layout with sign-off's extraction rules (probe script, outside the flow):

.. list-table::
   :header-rows: 1

   * - Stage
     - Delay (ns)
   * - Port driver and channel wire
     - 0.444
   * - Root and head ``clkbuf_16`` at the mouth
     - 1.012
   * - Branch ``clkbuf_16`` and the wire on each side
     - 0.680
   * - Two tree-stage padding ``clkbuf_2``
     - 0.536
   * - Regional ``clkbuf_16``
     - 0.344
   * - Coarse gate, level and leaf buffers
     - 1.178
   * - clk0 ``clkbuf_4`` and its wire
     - 0.486

The two pads were placed on placement parasitics, and the ECO's rebalance kept them. Which of its rules kept them was not traced. Each macro's clk0 and the least lead of its read registers, at ss and ff, are these:

.. list-table::
   :header-rows: 1

   * - Macro
     - clk0 (ns)
     - Lead (ns)
   * - u_coef
     - 4.637, 1.668
     - 0.474, 0.172
   * - u_cstore
     - 4.548, 1.651
     - 0.482, 0.174
   * - u_bank0
     - 4.530, 1.630
     - 0.197, 0.064
   * - u_bank1
     - 4.597, 1.652
     - 0.313, 0.126
   * - u_bank2
     - 4.625, 1.665
     - 0.359, 0.124
   * - u_bank3
     - 4.595, 1.663
     - 0.245, 0.088
   * - u_bank4
     - 4.660, 1.682
     - 0.426, 0.153
   * - u_bank5
     - 4.518, 1.616
     - 0.222, 0.066
   * - u_bank6
     - 4.660, 1.669
     - 0.234, 0.078
   * - u_bank7
     - 4.680, 1.684
     - 0.369, 0.138

.. list-table::
   :header-rows: 1

   * - Figure
     - P16
     - P17
   * - Insertion, skew at ss (own check)
     - 4.873, 0.649 ns
     - 4.680, 0.660 ns
   * - Read-clock lead at ss and ff (own check)
     - 0.198, 0.068 ns
     - 0.197, 0.064 ns
   * - Non-leaf clock segments below met3
     - 0
     - 2 (19.5 um)
   * - Skew pads of the ECO fix round
     - 34
     - 243
   * - Idle ratio
     - 0.0832
     - 0.0628
   * - Sign-off
     - SIGNOFF PASS (30 passed)
     - SIGNOFF FAIL (electrical, slack)

Insertion delay
---------------

The probes bound what a new trunk alone can give. The port keeps its ``buf_2`` driver, which the sign-off configuration sets for every port. With that driver the root and head at the mouth take about 1.0 ns, and each loaded ``clkbuf_16`` stage 0.35 to 0.6 ns. On P16's final layout, a ``clkbuf_8`` driver at the pin would read 4.419 ns and a ``clkbuf_16`` 4.311 ns (probe, with only the driving cell changed). The gate, level and leaf buffers and the clk0 buffer add 1.6 to 1.7 ns under every coarse gate. The 3.5 ns target therefore needs fewer stages below the coarse gates, as well as the shared trunk.

Not checked
-----------

The shared procedures were run only by this pass. P16's build does not contain them, so they are reverted together with the tree.
