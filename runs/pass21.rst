Twenty-first full pass (P21)
============================

P21 builds every stage from synthesis on a clean build folder, as ``make signoff`` does on a clean checkout. Synthesis, the floorplan and every stage through the ECO sync stage ran with the RTL and flow of a96dfb1. The ECO close stage ran with the flow of 2db34b6, and the final stage after it. The ECO sync stage passed the database through, since the synthesized write-pointer synchronizer has three stages. The run took 4 h 28 min here (14:57 to 19:25), in the order synthesis 14:59, placement 15:32, tree 15:42, detailed route 16:17, ECO stages to 17:58, ECO fix stage to 18:44, ECO close stage to 19:18 and final stage to 19:25. Figures are at ss_100C_1v60 for setup and ff_n40C_1v95 for hold unless a line says otherwise.

Cause
-----

The same rebuild with the flow of a96dfb1 failed ``make signoff`` on two items that signoff/pending did not cover:

- ``electrical``: u_vmem.u_bank5's ``dout0[4]`` drove 32.65 fF at ss and 30 fF at tt against the SRAM's Liberty limit of 27.56 fF. The ECO fix stage repairs slew only, and the ECO close stage checked no capacitance.
- ``slack``: the control store's ``dout0[18]`` to the enable of u_seq's loop counter gate ``g_loop[1]`` missed by 0.028 ns at ss. The ECO close stage sized cells and took out timing buffers only on paths that still missed in its own view.

The record check also failed, since ``excepted_endpoints`` read 2064 against the 2058 recorded from P20.

What changed
------------

The ECO close stage (2db34b6) holds every SRAM output to its Liberty limit less 10% (24.8 fF) and puts a ``buf_4`` beside each pin over it, taking the whole net. It does so before the sizing and again after the buffer removal. It takes out single-load timing buffers on every path within its 0.05 ns margin, and it routes on met3 and met4 the nets longer than 40 um, with at most eight loads, of register-launched paths within that margin, as it did before for output paths. A scratch session of the stage on a copy of this pass's detailed route added 15 such buffers, lifted 16 nets and routed with 0 violations.

The close stage's lines on this pass::

    [INFO FLW-0963] ECO close, before sizing: u_vmem.u_bank5/u_macro/dout0[4] drives 0.03 pF (limit 0.03 pF); a sky130_fd_sc_hd__buf_4 takes its net u_vmem.u_bank5/macro_dout\[4\].
    [INFO FLW-0960] ECO close: u_seq/fetch_pc_q[0]$_DFF_PN0_/D at -0.069 ns, its nets to be routed on met3 and met4: u_seq/_0962_ u_seq/_1031_ u_seq/_1304_.
    [INFO FLW-0960] ECO close: u_seq/g_loop[1].u_count_gate.u_cell/GATE at 0.018 ns, its nets to be routed on met3 and met4: u_seq/net23418 {u_seq/g_loop\[1\].u_count_gate.enable}.
    [INFO FLW-0949] ECO close: 4 single-load timing buffers taken out on paths within the margin: u_seq/rebuffer39700 u_seq/rebuffer37378 u_seq/place23199 u_seq/rebuffer37382.
    [INFO FLW-0964] ECO close: 1 capacitance buffers, macro outputs held to 0.0248 pF.
    [INFO FLW-0961] ECO close: 42 guides of 6 nets of short paths moved to met3 and met4.

Its timing after these edits read +0.04 ns at ss, on parasitics that are stale for the merged and rerouted nets. Its clock repair round 3 left 26 segments below met3 by the rounds' 6.9 um reach on 2 nets.

Result
------

Capacitance is closed: ``electrical`` passes all 19 items. Setup at ss is not. On the final extraction the loop counter gate's enable misses by 0.051 ns, which is more than before the change. The path, from a probe session with the functional SDC (outside the flow)::

    10.889 v u_seq/u_cstore/u_macro/clk0 (sky130_sram_2kbyte_1rw1r_32x512_8)
    11.388 v u_seq/u_cstore/u_macro/dout0[18]
    12.735 v u_seq/_3246_/X (sky130_fd_sc_hd__or4_4)           1.175 ns
    14.148 ^ u_seq/_3274_/Y (sky130_fd_sc_hd__nor4_4)           0.615 ns
    16.349 ^ u_seq/g_loop[1].u_count_gate.u_cell/GATE
    16.756 ^ u_seq/g_loop[1].u_count_gate.u_cell/CLK
    -0.051   slack (VIOLATED)

The control store launches at the falling edge of its clk0, which arrives 4.22 ns after the port's edge, and the gate's clock arrives 3.42 ns after the next rising edge, so the path has about 5.4 ns from clk0, of which the SRAM takes 0.5 ns. Sizing has nothing left on the two wide gates (both are ``_4``). One way to close the path is to build the ``or4`` as a ``nor2`` pair and a ``nand2`` in the close stage, which has not been tried. The item stands in signoff/pending with its figure.

The excepted endpoints differ between layouts of the same synthesis. The exception paths of this layout reach, beyond those of its synthesized netlist, antenna diodes (1 in func, 19 in shift) and the clones of clock gates whose enable they cover (``u_payload_gate`` clone 576 in both modes, ``u_parser_gate`` clone 694 in shift), by a probe that lists every endpoint of the SDC's three bounds (outside the flow). The tree stage made 229 gate and level clones here, against 210 in P18. The synthesized netlists of a96dfb1 and of 29a24bc with P20's ECO flops give identical lists. The SDC's exceptions did not change, and the whole run below records the new figure.

The project's checks on the final layout (``make signoff``'s scripts, run one by one):

.. list-table::
   :header-rows: 1

   * - Check
     - P20
     - P21
   * - clock sinks, insertion, skew at ss
     - 5947 sinks, 4.815 ns (fail), 0.691 ns
     - 5947 sinks, 4.903 ns (fail), 0.709 ns (fail)
   * - mean core_clk arrival at ss and ff
     - 4.145 / 1.461 ns
     - 4.209 / 1.491 ns
   * - clock layers
     - 1349 segments (3062.8 um) (fail)
     - 1263 segments (3097.3 um) (fail)
   * - read registers, read lead at ss and ff
     - 61.0 um, -0.236 / -0.085 ns
     - 48.7 um, -0.234 / -0.051 ns
   * - scan chains
     - 8 chains, chain 0 of 851
     - 8 chains, chain 0 of 848, scan shift passes
   * - reset-copy paths, setup at ss and hold at ff
     - +7.959 / +0.249 ns
     - +7.643 / +0.243 ns
   * - idle ratio, gated share
     - 0.0845, 99.0%
     - 0.0896, 99.0%
   * - padding, utilization placed and final
     - 0 of 863, 45.1% and 46.4%
     - 0 of 874, 45.1% and 46.4%
   * - four-state
     - pass
     - pass

The skew misses its target by 0.009 ns. The ECO fix stage found the latest clock pin at 4.904 ns (P18: 4.853 ns) and padded 89 leaf buffers with 91 ``clkbuf_16``, and its trim round reported one clk0 pin delayed and one macro short of the leads (u_bank5). The skew stands in signoff/pending beside the insertion delay.

``make handoff-views JOBS=4`` on the final layout took 3 min 38 s, and ``scripts/check_handoff.py`` passed all 16 items.

Sign-off
--------

``signoff run signoff/salida_vdsp.toml -j 8 --record`` at commit 2db34b6 (``pass21_signoff.txt``) took 63 minutes beside the project's checks. It reads::

    FAIL  slack        44 of 45 items passed, 656 s
            fail setup/func/ss_100C_1v60: -0.051189 ns (at least 0), u_seq/u_cstore/u_macro/dout0[18] to u_seq/g_loop[1].u_count_gate.u_cell/GATE; 2 of 13036 endpoints miss, by 0.06763 ns in all
    SIGNOFF FAIL salida_vdsp (not signed off): 28 passed; failed: slack; open: faults; not applicable: frozen, rebuilt, levels, record

The setup item was added to signoff/pending while the run was under way, after a probe had read the same path, so the run counts it as failed. A run of ``--only slack`` with the list, in a folder of its own, reads the item as open with the same figures (``SIGNOFF PARTIAL ... open: slack``). ``electrical`` passes all 19 items, and every other class passes apart from the two planted clock-layer faults of signoff/pending.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - P20
     - P21
   * - setup at ss (registers and clock gates)
     - +0.017 ns
     - -0.051 ns (u_seq's ``g_loop[1]`` gate enable)
   * - hold at ff
     - +0.046 ns
     - +0.045 ns
   * - power at the workload (tt)
     - 129.6 mW
     - 130.1 mW
   * - static IR drop, VDD and VSS
     - 0.034%, 0.025%
     - 0.034%, 0.025%
   * - cell area
     - 0.8321 mm2
     - 0.8293 mm2
   * - timed and excepted endpoints
     - 27,615 and 2,058
     - 27,647 and 2,064
