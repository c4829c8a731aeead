Ninth full pass (P9), not taken
===============================

P9 rebuilt the clock tree and everything after it from P4's placement, with two tree-stage changes aimed at the non-leaf clock wire below met3, and ran the whole sign-off. Its layout was not taken: the clock wire below met3 went down, but the insertion delay and skew went up and the sign-off found a macro pin over the slew limit and one over the capacitance limit, where P8 has none. The tree-stage changes were reverted, so the committed flow builds P8's layout again (``make final`` keeps every stage by its records). Figures are at ss_100C_1v60 unless a line says otherwise.

Cause
-----

The project's check counts a clock net as non-leaf when it drives a clock buffer or gate, and then every wire of that net beyond its pins' climb must lie on met3 or met4. Of P8's 351 segments below met3, 83 lay on 25 nets that drive registers as well as one tree cell, where the register pins need the lower layers:

- the ten leaf nets that also fed a macro's clk0 buffer (44 segments);
- fifteen fe_clk leaf nets that carried the clock tree builder's dummy loads (39 segments).

A further 108 of the 258 vertical met2 segments lie within 1 um of a met4 supply strap, where the strap and its vias leave no met4 track.

What changed
------------

- ``flow/post_cts.tcl``: each clk0 feed branches off the net above the leaf buffer of its nearest read-data register, and the tree stage's read-lead pads (``clock_balance.tcl``) keep 0.15 ns of lead at ss.
- ``flow/config.mk``: ``-dont_use_dummy_load`` for the fe_clk tree.
- ``flow/scan_port_delay.tcl``: ``global_connect`` after each scan-input delay cell, before it is held.
- A first ECO fix stage left u_bank6's read-data registers 0.045 ns ahead of its clk0 at ff (limit 0.05 ns). The stage was run again with one more clkbuf_2 in front of each clk0 feed short of 0.1 ns of lead at ff (nine feeds). That step was not committed.

Results
-------

The tree stage read 5.014 ns as its latest register at placement (P8's tree: 5.054 ns). Global route had no overflow, the detailed route and ECO route ended with 0 markers, and the ECO stage's rebalance read 5.009 ns as the latest sink before it took pads out (4.760 ns after). Own checks on the final layout::

    FAIL clock_layers: 274 segments (1740.6 um) below met3 on 1079 non-leaf clock nets, beside 3386 within 6.9 um of their pins
    FAIL insertion: 4.896 ns latest of 5943 sinks (limit 3.5 ns)
    FAIL skew: 0.810 ns, 4.086 to 4.896 ns (limit 0.7 ns)
    PASS read_clock: 634 read-data and skid registers, latest -0.383 ns against its clk0 at u_vmem.u_bank6/read_data[6]$_DFFE_PP_/CLK (limit -0.050 ns)
    PASS read_clock: 634 read-data and skid registers, latest -0.120 ns against its clk0 at u_vmem.u_bank6/read_data[6]$_DFFE_PP_/CLK (limit -0.050 ns)

``signoff run signoff/salida_vdsp.toml -j 12 --record`` (47 minutes) read SIGNOFF FAIL, 28 passed, failed: electrical, open: faults::

    FAIL  electrical   15 of 19 items passed, 716 s
            fail slew/func/ss_100C_1v60: 1 pins over; worst u_vmem.u_bank0/u_macro/din0[22] 0.8144 ns (at most 0.75)
            fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_vmem.u_bank5/u_macro/dout0[11] 27.64 fF (at most 27.56)
    PASS  slack        45 of 45 items passed, 716 s
    OPEN  faults       5 of 6 items passed, 701 s

.. list-table::
   :header-rows: 1

   * - Figure
     - P8
     - P9
   * - Non-leaf clock wire below met3
     - 351 segments, 2.56 mm
     - 274 segments, 1.74 mm
   * - Insertion, skew at ss (own check)
     - 4.844, 0.755 ns
     - 4.896, 0.810 ns
   * - Read-clock lead at ss and ff (own check)
     - 0.227, 0.081 ns
     - 0.383, 0.120 ns
   * - Setup, hold slack (sign-off)
     - +0.082, +0.060 ns
     - +0.050, +0.049 ns
   * - Electrical misses (sign-off)
     - none
     - 1 slew and 1 capacitance pin
   * - Power at full load
     - 129.59 mW
     - 129.89 mW

Scan shift on all eight chains, the gated share (99.1%), the idle ratio (8.20%), the four-state run, utilization (46.4%), padding and reserved tracks passed on P9's final layout as well.

Diagnosis
---------

- Lead pads cost skew. With the feed above the leaf, clk0 and its registers sit equally deep, and the lead comes from clkbuf_2 pads alone. A clkbuf_2 takes about three times as long at ss as at ff, so 0.1 ns of lead at ff puts 0.38 to 0.55 ns of lead at ss, and the clk0 pins became the latest sinks (u_bank0's at 4.896 ns). In P8's tree, the feed after the leaf gives 0.227 ns at ss and 0.081 ns at ff.
- The two electrical misses come from the ECO stage's full reroute. din0[22] of u_bank0 read 0.633 ns on the ECO's extraction, within the ECO fix stage's 10% margin, and 0.814 ns on the final layout.
- With the mixed nets taken apart, the count fell by 77 segments. The rest lie on nets that carry only tree cells and antenna diodes, and the probes below show that the router lays them below met3 even with no other net present.

Probes
------

These probes ran on copies of databases, outside the flow. None of them is part of the committed flow.

.. list-table::
   :header-rows: 1

   * - Probe
     - Database
     - Result
   * - Fine gates, and the buffers that stand in for them, drive their registers directly with no leaf buffer, as the specification plans. sdlclkp_4 clones take 0.04 pF and clkbuf_16 0.13 pF each, for 150 ps of clock-pin slew at tt
     - P8's placement, tree stage only, in a build folder of its own
     - 1,570 clones and 1,425 register groups (P8's tree: 214 clones and 517 leaf buffers). The coarse gates' wider fan-out needs 51 chain heads and 90 regional drivers and repeaters (P8: 27 and 51). Latest register after padding 4.844 ns at placement (P8's tree: 5.054 ns), latest pin u_bank6's clk0 at 5.083 ns. Not taken, since 0.2 ns does not justify seven times the gate cells and their enable fan-out.
   * - Routing obstructions on met1 and met2 over each of the 351 low segments, 0.5 um to each side, and the 152 nets routed again
     - P8's ECO fix database
     - After 8 passes, 189 markers remained and 289 segments lay below met3. The router moved the jogs to the next free tracks: u_array.g_slice[14]'s slice_clk went from a 4.2 um to a 39 um met2 run.
   * - Non-leaf clock nets routed alone at met3 and met4, with every other wire and guide removed
     - P8's ECO fix database
     - 3,995 markers after 10 passes. Nearly all are met3 shorts against the reserved-track obstructions, where the clock nets land their vias on met3.
   * - The same at met1 to met4, then every other net routed with the clock wires in place
     - P8's ECO fix database
     - Routed alone: 0 markers after 2 passes and 282 segments below met3, so the router lays them there even with no other net present. With every net routed after them: 0 markers and 389 segments, more than P8's 351, because the full route moves clock wires again.

Insertion delay
---------------

Computed from the kit's ss Liberty tables, not read from a run: a clkbuf_16 takes 0.51 to 0.60 ns for 1.0 mm of minimum-width met3 and 0.62 to 0.70 ns for 1.5 mm, and a sdlclkp_4 takes 0.44 to 0.47 ns for 0.03 to 0.04 pF. Even with 1.5 mm segments (two for the 3.0 mm from the channel's mouth to u_coef's region), the port (0.43 ns, the SDC's buf_2 on 470 um of channel wire), a root, a chain head, one repeater, a regional driver and two gate levels that drive their registers directly add up to about 3.5 ns, or 3.66 ns with the 5% late derate. The plan's 3.1 ns counts 0.15 ns at the port and no root or head at the channel's mouth, which does not hold while no cell can stand in the channel.
