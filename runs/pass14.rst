Fourteenth full pass (P14), not taken
=====================================

P14 runs the ECO fix stage with the inputs of commit 095a98e, and then the final stage, on P11's ECO database (``make final`` kept synthesis through the ECO's clock repair rounds by their records). The stages ran from 15:16 to 15:50. The whole sign-off run followed at the same commit. Its layout was not taken: the trim round made u_bank0's clk0 the latest clock pin (4.980 ns), so that insertion and skew both came out worse than P12's. Figures are at ss_100C_1v60 for setup and ff_n40C_1v95 for hold unless a line says otherwise.

What changed
------------

``flow/eco_fix.tcl`` and ``flow/flow.mk``: the ECO fix stage runs ``eco_fix.tcl`` twice.

- Round ``fix`` is P13's (``pass13.rst``). Its log matches P13's in every figure.
- Round ``trim`` reads round fix's routed result, extracted in a session of its own. It looks for macros whose read-data and skid registers lead clk0 by less than 0.2 ns at ss, or by less than 0.065 ns at ff (read from the early arrivals).
- For each such macro, each cell of the macro's clk0 branch takes each of four sizes in turn, and the timer counts the result. Where no size met both leads, a delay cell went in front of the branch's last cell.
- Each option has to keep clk0 within the latest clock pin and the clk0 slew within 0.6 ns. The macro's output setup slack and input hold slack have to stay at 0.05 ns, or at their value before if that was less.
- The clock repair rounds follow on the trimmed database, then fill.

Results
-------

The trim round's log::

    [INFO FLW-0967] ECO trim: u_vmem.u_bank0/u_macro: clk0 4.517 ns (slew 0.357 ns), lead 0.050 ns at ss and 0.006 ns at ff (early), output setup 3.557 ns, input hold 0.219 ns; clock_trim_delay_039750 to clkdlybuf4s15_1: clk0 4.829 ns (slew 0.357 ns), lead 0.374 and 0.107 ns, output setup 3.225 ns, input hold 0.113 ns.
    [INFO FLW-0967] ECO trim: u_vmem.u_bank6/u_macro: clk0 4.614 ns (slew 0.231 ns), lead 0.169 ns at ss and 0.046 ns at ff (early), output setup 2.741 ns, input hold 0.235 ns; clock_pad_323 to clkdlybuf4s15_1: clk0 4.794 ns (slew 0.231 ns), lead 0.348 and 0.101 ns, output setup 2.559 ns, input hold 0.175 ns.
    [INFO FLW-0955] ECO fix, trim: latest clock pin 4.873 ns, 2 clk0 branches sized, 0 short of the leads (); 2 cells new, resized or moved, 4 nets routed again, 32 guides of 4 non-leaf clock nets moved to met3 and met4.

The clock repair rounds routed 13 and then 3 nets and left 0 segments below met3.

Own checks on the final layout
------------------------------

``scripts/check_floorplan.py --routed``: every item passes (utilization 46.4%; clock_layers: 0 segments below met3 on 964 non-leaf clock nets).

``scripts/check_clock_tree.tcl`` with ``6_final_slow.spef`` and ``6_final_fast.spef``::

    FAIL insertion: 4.980 ns latest of 5943 sinks (limit 3.5 ns)
    FAIL skew: 0.756 ns, 4.224 to 4.980 ns (limit 0.7 ns)
    PASS read_clock: 634 read-data and skid registers, latest -0.201 ns against its clk0 at u_vmem.u_bank2/skid_q[7]$_DFFE_PP_/CLK (limit -0.050 ns)
    PASS read_clock: 634 read-data and skid registers, latest -0.071 ns against its clk0 at u_vmem.u_bank5/read_data[11]$_DFFE_PP_/CLK (limit -0.050 ns)

The second read-clock line is the fast corner. ``scripts/scan_shift.sh`` passes on all eight chains. ``scripts/gated_share.py`` reads 99.1%, ``scripts/idle_power.sh`` reads 0.0832, and ``scripts/fourstate.sh`` passes.

Diagnosis
---------

The trim round counted both new delays 0.13 to 0.15 ns short. On the final layout, the clkdlybuf4s15_1 in front of u_bank0's clk0 buffer stands 30 um from that buffer after legalization. It takes 0.437 ns, and the clkbuf_4 behind it slows from 0.426 to 0.453 ns on its slower edge, so clk0 comes to 4.980 ns (4.829 ns counted). u_bank6's resized clock_pad_323 takes 0.433 ns, against 0.194 ns as a clkbuf_2, and the clkbuf_4 behind it slows from 0.328 to 0.381 ns, so that clk0 comes to 4.920 ns (4.794 ns counted).

A second trial on round fix's database explains part of this. There the new cell's output net was given the wire of its distance at 0.25 fF/um (6.8 fF for 27 um), and a clkbuf_1 was then counted 0.156 ns later than without that wire. The timer counts a net that an edit touches without its extracted wire, and a weak cell's delay depends strongly on that wire. The flows of runs P15 and P16 try only the clk0 buffer itself and a cell in front of it, strongest size first. Both nets of the tried cell are counted with that wire (``pass15.rst``, ``pass16.rst``).

The pads themselves passed sign-off's timing and electrical checks in this run (below). The skew to the earliest sink is as in P13 (4.224 ns, u_bank1's skid_q[16]).
