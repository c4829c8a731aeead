Trial 1: first placement of the full RTL
========================================

The first full-size RTL (commit 4b0ab6e) was synthesized and placed on the macro-row outline. Synthesis gave 97,019 cells. Read with the functional SDC after detailed placement, the worst setup slack at ss_100C_1v60 was -0.10 ns and the TNS -0.42 ns.

The worst paths all started at the control store. The word read after the falling edge goes through the LOOP and JUMP decode into the next fetch address and the loop counters, within half a cycle::

    Startpoint: u_seq/u_cstore/u_macro (clock core_clk fall edge)
    Endpoint:   u_seq/g_loop[2].u_count_gate.u_cell (clock gating check)
    u_seq/g_loop[2].u_count_gate.u_cell/GATE    12.46   12.55   -0.10 (VIOLATED)
    u_seq/g_loop[2].active_q/D                  12.24   12.33   -0.09 (VIOLATED)
    u_stream_out/g_entry[5].word[18]/D          12.46   12.43    0.03 (MET)

The next worst group was the result word from SX into the result buffer (+0.03 ns). Global routing at this stage found no overflow.

The flow's own report at this stage read -3.90 ns. That SDC leaves ``scan_en`` and ``test_mode`` as clocked inputs so that repair builds the scan-enable tree, and its worst paths ran from ``scan_en`` through the scan multiplexers. The functional mode holds both inputs at 0, so those paths are not functional paths, and the figures above use the functional SDC.

What followed: the datapath moved the Booth recoding of the coefficient into X2 and compressed each complex pair in one tree (commit ccbf30b), and the flow was run again (trial 2).
