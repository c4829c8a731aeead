Sixteenth full pass (P16)
=========================

P16 runs the ECO fix stage with the inputs of commit 5e2d275, and then the final stage, on P11's ECO database (``make final`` kept synthesis through the ECO's clock repair rounds by their records). The ECO fix stage ran from 17:46 to 18:20, and the final stage from 18:20 to 18:26. The whole sign-off run followed at the same commit. Figures are at ss_100C_1v60 for setup and ff_n40C_1v95 for hold unless a line says otherwise.

What changed
------------

Against P12's flow (41b5a9a), ``flow/eco_fix.tcl`` and ``flow/flow.mk`` (runs P13 to P15, ``pass13.rst``, ``pass14.rst``, ``pass15.rst``):

- Skew pads (round ``fix``):
  - The pads are counted by the range measured on P12's layout. Decisions are taken in two passes, with the clk0 moves of the same round.
  - A leaf that also feeds its macro's clk0 branch gets its pad in front of its own registers.
  - The read lead asked is 0.2 ns at ss after the most pad delay.
  - The outputs of a padded leaf's sinks keep -0.1 ns of setup slack after the counted pad delay.
- Trim round (round ``trim``), on round fix's routed result, extracted:
  - It targets each macro whose read registers lead clk0 by less than 0.2 ns at ss or 0.065 ns at ff (early arrivals).
  - The macro's clk0 buffer is tried weaker, and otherwise a cell goes in front of it. Both the resized or added cell's nets are counted with 0.25 fF/um of wire over their pins' distance.
  - clk0 has to stay 0.02 ns within the latest clock pin, with 0.6 ns of slew at most, and the macro's output setup and input hold slack must not fall below 0.05 ns.
- The clock repair rounds run once, after the trim round.

Stage logs
----------

Round fix (the same figures as P13's)::

    [INFO FLW-0955] ECO fix, timing: latest clock pin 4.873 ns, 34 leaf buffers before 4.253 ns padded with 34 clkbuf_16 (3 of them in front of their registers only), 7 left for their late sinks, read registers or launch slack, earliest sink expected at 4.213 ns or later; 24 nets over the slew limit, 24 repeaters; 21 hold endpoints within 0.05 ns, 26 delay cells, 3 picks ahead of the endpoint; 84 pads, repeaters and hold cells held during the setup repair; 95 cells new, resized or moved, 194 nets routed again, 361 guides of 38 non-leaf clock nets moved to met3 and met4.

Round trim::

    [INFO FLW-0967] ECO trim: u_vmem.u_bank0/u_macro: clk0 4.517 ns (slew 0.357 ns), lead 0.050 ns at ss and 0.006 ns at ff (early), output setup 3.557 ns, input hold 0.219 ns; clock_trim_delay_039750 (clkbuf_2) in front of clk0_delay_2, 27.1 um from it and 72.4 um from its driver: clk0 4.739 ns (slew 0.424 ns), lead 0.309 ns at ss and 0.103 ns at ff (early), output setup 3.304 ns, input hold 0.123 ns.
    [INFO FLW-0967] ECO trim: u_vmem.u_bank6/u_macro: clk0 4.614 ns (slew 0.231 ns), lead 0.169 ns at ss and 0.046 ns at ff (early), output setup 2.741 ns, input hold 0.235 ns; clk0_delay_8 made a clkbuf_2: clk0 4.748 ns (slew 0.589 ns), lead 0.303 ns at ss and 0.118 ns at ff (early), output setup 2.637 ns, input hold 0.156 ns.
    [INFO FLW-0955] ECO fix, trim: latest clock pin 4.873 ns, 2 clk0 pins delayed, 0 short of the leads (); 2 cells new, resized or moved, 4 nets routed again, 20 guides of 3 non-leaf clock nets moved to met3 and met4.

The clock repair rounds routed 13 nets with 1.0 um windows (12 markers on 3 of them), then those 3 with 3.0 um windows (0 markers), and left 0 segments below met3; the third round had nothing to route.

Own checks on the final layout
------------------------------

``scripts/check_floorplan.py --routed``: every item passes::

    PASS utilization: 46.4% (cells 0.8292 mm2, taps 0.0866 mm2, macros 2.8454 mm2; fill and decap 4.2660 mm2 not counted, core 8.1102 mm2)
    PASS clock_layers: 0 segments (0.0 um) below met3 on 964 non-leaf clock nets, beside 3590 within 6.9 um of their pins
    check_floorplan: 0 items failed

``scripts/check_clock_tree.tcl`` with ``6_final_slow.spef`` and ``6_final_fast.spef``::

    FAIL insertion: 4.873 ns latest of 5943 sinks (limit 3.5 ns)
    PASS skew: 0.649 ns, 4.224 to 4.873 ns (limit 0.7 ns)
    PASS read_clock: 634 read-data and skid registers, latest -0.198 ns against its clk0 at u_vmem.u_bank6/skid_q[5]$_DFFE_PP_/CLK (limit -0.050 ns)
    PASS read_clock: 634 read-data and skid registers, latest -0.068 ns against its clk0 at u_vmem.u_bank6/skid_q[17]$_DFFE_PP_/CLK (limit -0.050 ns)

The second read-clock line is the fast corner. ``scripts/scan_shift.sh`` passes on the final netlist (all eight chains, 1,104-bit pattern), ``scripts/gated_share.py`` reads 99.1%, ``scripts/idle_power.sh`` reads 0.0832, and ``scripts/fourstate.sh`` passes.

Each macro's clk0 and its read registers' least lead, from the arrivals of every sink on the final layout (probe script, outside the flow; ss and ff):

.. list-table::
   :header-rows: 1

   * - Macro
     - clk0 (ns)
     - Lead (ns)
   * - u_coef
     - 4.782, 1.724
     - 0.281, 0.103
   * - u_cstore
     - 4.814, 1.742
     - 0.424, 0.149
   * - u_bank0 (trim: clkbuf_2 added, counted 4.739 ns)
     - 4.740, 1.700
     - 0.272, 0.085
   * - u_bank1
     - 4.743, 1.697
     - 0.396, 0.157
   * - u_bank2
     - 4.655, 1.655
     - 0.201, 0.073
   * - u_bank3
     - 4.807, 1.716
     - 0.466, 0.180
   * - u_bank4
     - 4.873, 1.756
     - 0.243, 0.089
   * - u_bank5
     - 4.804, 1.703
     - 0.232, 0.071
   * - u_bank6 (trim: clk0 buffer made a clkbuf_2, counted 4.748 ns)
     - 4.643, 1.657
     - 0.198, 0.068
   * - u_bank7
     - 4.762, 1.718
     - 0.322, 0.128

The latest pin's path at ss (``6_final_slow.spef``; each cell's output arrival, probe script)::

    port core_clk (buf_2 driving cell and channel wire) -> clock_pad_318/A 0.481
    clock_pad_318       clkbuf_2    0.936
    clock_entry_847     clkbuf_16   1.260
    clock_entry_812     clkbuf_16   1.691
    clock_trunk_811     clkbuf_16   2.217
    clock_trunk_810     clkbuf_16   2.738
    clock_trunk_785     clkbuf_16   3.189
    u_bank4 macro gate  sdlclkp_4   3.691
    clock_level_4       clkbuf_8    4.063
    clock_leaf_65       clkbuf_16   4.431
    clk0_delay_6        clkbuf_4    4.861
    u_vmem.u_bank4/u_macro/clk0     4.873

The earliest sink is u_bank1's skid_q[16] (4.224 ns), on a leaf that round fix kept for its read registers' lead on clk0.

Sign-off
--------

``signoff run signoff/salida_vdsp.toml -j 12 --record`` at commit 0cfecef, 45 minutes (``runs/pass16_signoff.txt``)::

    PASS  antenna      1 of 1 items passed, 158 s
    PASS  electrical   19 of 19 items passed, 703 s
    PASS  slack        45 of 45 items passed, 704 s
    PASS  clocks       16 of 16 items passed, 800 s
    PASS  routing      6 of 6 items passed, 957 s
    PASS  lvs          10 of 10 items passed, 1156 s
    PASS  drc          3 of 3 items passed, 2023 s
    PASS  faults       6 of 6 items passed, 695 s
    SIGNOFF PASS salida_vdsp: 30 passed; not applicable: frozen, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - P12
     - P16
   * - Func setup at ss (sign-off)
     - +0.057 ns
     - +0.058 ns
   * - Func hold at ff (sign-off)
     - +0.060 ns
     - +0.060 ns
   * - Shift hold (dm_ready) at ff (sign-off)
     - +0.054 ns
     - +0.054 ns
   * - Insertion, skew at ss, sign-off's extraction rules (own check)
     - 4.873, 0.742 ns
     - 4.873, 0.649 ns
   * - Read-clock lead at ss and ff, same extraction (own check)
     - 0.201, 0.073 ns
     - 0.198, 0.068 ns
   * - Non-leaf clock wire below met3 beyond the pins' climb
     - 0
     - 0
   * - Idle-power ratio
     - 8.33%
     - 8.32%
   * - Power at full load (sign-off)
     - 129.55 mW
     - 129.67 mW
   * - Cell area after routing (sign-off)
     - 0.8290 mm2
     - 0.8292 mm2

Sign-off's clock checks pass, with 137 ps of clock-pin slew at tt. Its clock_skew_ns figure, which it does not judge, reads 0.748 ns here and in P14's run. That figure is not the spread over all sinks that the project's check takes (0.649 ns here, 0.756 ns in P14), and the difference was not traced. The worst paths of each mode and corner were not broken down for this run.

Open
----

- Clock tree insertion delay: 4.873 ns against 3.5 ns (own check, ``scripts/check_clock_tree.tcl``), the path above. Closing it needs a new tree stage and every stage after it.
- The trim round's counts are approximate: u_bank6's resized clk0 buffer came out 0.105 ns earlier than counted, and its read registers lead by 0.198 ns at ss, under the round's 0.2 ns (the check asks 0.05 ns). The round's way of taking an added cell out did not run in this pass.

