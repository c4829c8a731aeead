Thirteenth full pass (P13), not taken
=====================================

P13 runs the ECO fix and final stages again with the inputs of commit 4de08fa, on P11's ECO database (``make final`` kept synthesis through the ECO's clock repair rounds by their records). The stages ran from 14:08 to 14:38. Its layout was not taken and no sign-off run was made on it: the project's clock check found u_bank0's read registers clocked after their clk0 less the 0.05 ns that the check asks. The flow of run P14 (``pass14.rst``) keeps P13's changes and adds a second round to the ECO fix stage that mends this. Figures are at ss_100C_1v60 unless a line says otherwise.

Cause of P12's skew
-------------------

From the arrivals of every core_clk sink on P12's final layout and on the ECO fix stage's input (the ECO database with the stage's own extraction), both read with the check's session (probe scripts outside the flow):

- The 25 pads of P12 moved the sinks of their leaves by 0.181 to 0.253 ns at ss (mean 0.212 ns) and by 0.068 to 0.096 ns at ff; the sinks of the other 492 leaves moved by 0.010 ns at most. The stage counted every pad at 0.25 ns.
- P12's earliest sinks, u_bank3's control registers (4.131 ns), u_cstore's read registers (4.145 ns) and u_bank6's (4.147 ns), sat on leaves that the stage kept for their read registers' lead on clk0. It judged that lead against the clk0 arrivals of its input, while the same round padded the clk0 leaves of u_bank3, u_cstore, u_bank1 and u_bank7, each by about 0.24 ns.
- Three of the earliest leaves (u_bank0, u_bank5, u_bank6) also feed their macro's clk0 branch, so a pad on the whole leaf would have made that clk0 later than the latest pin (4.873 ns, u_bank4's clk0).

What changed
------------

``flow/eco_fix.tcl`` (clock skew):

- The pads are counted at 0.21 ns, the mean of P12's. The latest-pin, read-lead and launch-slack conditions take the least (0.18 ns) or the most (0.26 ns) of the range, whichever is the worse for the condition.
- Decisions are taken in two passes, earliest leaf first. A pad on a leaf that feeds a clk0 branch moves that clk0 by the least pad delay for the leaves judged after it.
- A leaf that feeds its macro's clk0 branch, and that cannot be padded whole, gets its pad in front of its own registers only.
- The read lead asked after the most pad delay is 0.2 ns at ss (it was 0.3 ns). In P12 the least lead, 0.201 ns at ss, was 0.073 ns at ff, where the check asks 0.05 ns.
- New guard: the outputs that a padded leaf's sinks launch keep -0.1 ns of setup slack after the counted pad delay, for the sizing repair that follows to win back. In P12 the pad on u_cstore's clk0 leaf took its dout paths from +0.125 ns to about -0.09 ns, and sign-off read +0.057 ns on the worst of them.

The plan of this step on the ECO database, run in a probe session with the cell insertion left out, padded 34 leaves and expected the earliest sink at 4.213 ns or later; the stage did the same.

Results
-------

The stage's log::

    [INFO FLW-0955] ECO fix, timing: latest clock pin 4.873 ns, 34 leaf buffers before 4.253 ns padded with 34 clkbuf_16 (3 of them in front of their registers only), 7 left for their late sinks, read registers or launch slack, earliest sink expected at 4.213 ns or later; 24 nets over the slew limit, 24 repeaters; 21 hold endpoints within 0.05 ns, 26 delay cells, 3 picks ahead of the endpoint; 84 pads, repeaters and hold cells held during the setup repair; 95 cells new, resized or moved, 194 nets routed again, 361 guides of 38 non-leaf clock nets moved to met3 and met4.

Its clock repair rounds routed 13 and then 3 nets (13 markers on 3 nets after the first round, none after the second), and left 0 segments below met3.

``scripts/check_clock_tree.tcl`` on the final layout, with ``6_final_slow.spef`` and ``6_final_fast.spef``::

    FAIL insertion: 4.873 ns latest of 5943 sinks (limit 3.5 ns)
    PASS skew: 0.649 ns, 4.224 to 4.873 ns (limit 0.7 ns)
    FAIL read_clock: 634 read-data and skid registers, latest -0.049 ns against its clk0 at u_vmem.u_bank0/skid_q[1]$_DFFE_PP_/CLK (limit -0.050 ns)
    FAIL read_clock: 634 read-data and skid registers, latest -0.006 ns against its clk0 at u_vmem.u_bank0/skid_q[1]$_DFFE_PP_/CLK (limit -0.050 ns)

The second read-clock line is the fast corner. The earliest sink is u_bank1's skid_q[16] on a leaf that the stage kept (4.222 ns on its input).

Diagnosis
---------

A pad in front of a leaf's own registers takes their load off the leaf, and the leaf then drives the clk0 branch faster. Against the stage's input, the pads in front of the registers of u_bank0, u_bank5 and u_bank6 moved those registers by +0.30, +0.39 and +0.29 ns at ss. The same pads moved the clk0 pins by -0.13, -0.03 and -0.09 ns. The stage had counted the registers at +0.26 ns at most and the clk0 pins as unmoved. The leads at ss and ff came to -0.049 and -0.006 ns (u_bank0), +0.171 and +0.051 ns (u_bank6), and +0.232 and +0.071 ns (u_bank5).

The whole-leaf pads behaved as counted (31 leaves, 0.181 to 0.26 ns at ss).

Sizing each macro's clk0 branch was tried on P13's ECO fix result (the trim round of run P14, run by hand in the flow's own folder). Of the four sizes for the branch cells, none met both leads of u_bank0 within the latest pin and 0.6 ns of clk0 slew: a clkbuf_2 gave 0.126 and 0.039 ns, and a clkbuf_1 took clk0 to 4.957 ns with 1.334 ns of slew. A delay cell in front of the branch's last cell met them, and that was added to the trim round.
