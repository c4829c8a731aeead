Fifteenth full pass (P15), not taken
=====================================

P15 runs the ECO fix stage with the inputs of commit aae97d9, and then the final stage, on P11's ECO database (``make final`` kept synthesis through the ECO's clock repair rounds by their records). Two earlier starts of the stage, at 1daa6d5 and b753066, were stopped once their trim round's log showed the flaws below; their clock repair rounds and final stage did not run. P15's layout was not taken, and no sign-off run was made on it: a trial cell that the trim round meant to take out stayed in u_bank6's clk0 branch, and that clk0 came to 5.257 ns. Figures are at ss_100C_1v60 unless a line says otherwise.

What changed
------------

``flow/eco_fix.tcl``, trim round (run P14's is in ``pass14.rst``):

- Only the buffer that drives a short macro's clk0 is tried weaker (clkbuf_2, clkbuf_1). A cell is also tried in front of it, beside its input (clkbuf_2, clkbuf_1, clkdlybuf4s15_1, clkdlybuf4s25_1 in turn). Of the two, the one that meets both leads with the earlier clk0 is kept.
- The timer counts a net that an edit touches without its extracted wire from then on, even after the edit is undone. So the two nets of the tried or added cell are given the wire capacitance of their pins' Manhattan distance at 0.25 fF/um, and keep it for the trials that follow.
- An added cell is legalized before it is counted. Every option has to keep clk0 0.02 ns within the latest clock pin.

Trials of the trim round, each on round fix's database, which is the same in P13, P14 and P15:

.. list-table::
   :header-rows: 1

   * - Commit
     - u_bank0 (lead 0.050 ns at ss, 0.006 ns at ff early)
     - u_bank6 (lead 0.169 ns, 0.046 ns)
   * - 095a98e (P14)
     - clkdlybuf4s15_1 in front, counted 4.829 ns; 4.980 ns on the final layout
     - clock_pad_323 made a clkdlybuf4s15_1, counted 4.794 ns; 4.920 ns on the final layout
   * - 1daa6d5 (stopped)
     - clkbuf_2 in front, 27.1 um from the clk0 buffer, counted 4.708 ns, lead 0.278 and 0.082 ns
     - no cell fits: a clkbuf_2 in front counted 4.857 ns, 0.016 ns within the latest pin; left short
   * - b753066 (stopped)
     - the clk0 buffer tried as clkbuf_2 and clkbuf_1 first. The nets' counted wire was then set back to zero, and the cell in front was counted with 0.153 ns of clk0 slew (0.357 ns extracted): clkdlybuf4s15_1, 4.796 ns
     - clk0 buffer made a clkbuf_2, counted 4.748 ns (slew 0.589 ns), lead 0.303 and 0.118 ns
   * - aae97d9 (P15)
     - the clk0 buffer tried as clkbuf_2 (slew 0.732 ns, over 0.6) and clkbuf_1 (5.050 ns), then a clkbuf_2 in front, 27.1 um from the buffer and 72.4 um from the leaf: counted 4.739 ns, lead 0.309 and 0.103 ns
     - clk0 buffer made a clkbuf_2, counted 4.748 ns (slew 0.589 ns), lead 0.303 and 0.118 ns

P15's stages ran from 17:02 to 17:43 (ECO fix stage, then ``make final``).

Results
-------

``scripts/check_clock_tree.tcl`` (slow corner) on the final layout::

    FAIL insertion: 5.257 ns latest of 5943 sinks (limit 3.5 ns)
    FAIL skew: 1.032 ns, 4.224 to 5.257 ns (limit 0.7 ns)
    PASS read_clock: 634 read-data and skid registers, latest -0.201 ns against its clk0 at u_vmem.u_bank2/skid_q[7]$_DFFE_PP_/CLK (limit -0.050 ns)

The fast corner and the other checks were not run on this layout, and no sign-off run was made on it.

Diagnosis
---------

- u_bank0's clk0 came to 4.743 ns on the final layout against the 4.739 ns counted (lead 0.275 ns at ss and 0.086 ns at ff in the check). The counted wire of the new cell's nets holds for a clkbuf_2.
- u_bank6's clk0 came to 5.257 ns. The round took the weaker clk0 buffer (clkbuf_2) and called ``remove_buffers`` on the cell that it had tried in front. That command left the cell in place without a message, as the last size tried, a clkdlybuf4s25_1 (0.544 ns). The 1daa6d5 trial had done the same for u_bank6.
- The flow of run P16 keeps a weaker buffer that meets both leads without trying a cell in front. It takes an added cell out through the database, and stops if the cell is still there afterwards.
