Runs
====

Each row is one flow run of the full-size design, identified by the commit of its RTL and flow. Timing is at the placed stage with estimated (placement) parasitics and ideal clocks, read with the functional SDC (``scan_en`` and ``test_mode`` held at 0), at ss_100C_1v60 for setup and ff_n40C_1v95 for hold. The SRAM has a typical view only, so every figure that passes through a macro is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - GRT overflow
     - DRC
     - Cells (synth / placed)
     - Utilization
   * - T1
     - 4b0ab6e
     - detailed placement
     - -0.10
     - -0.42
     - not read
     - 0
     - not routed
     - 97,019 / not counted
     - 42.9% estimated
   * - T2
     - 13ce643
     - detailed placement
     - +0.04
     - 0.00
     - +0.06
     - 0
     - not routed
     - 95,413 / 104,011
     - 45%

   * - T3
     - 48a8bb4
     - detailed placement (CI on a clean clone)
     - +0.04
     - 0.00
     - +0.06
     - not run
     - not routed
     - 95,413 / 104,011
     - 44.5%

   * - C1
     - 383368a
     - clock tree and global route
     - -5.36 (after the tree)
     - -40.6
     - -7.99
     - 0 (with 0.2 cuts)
     - not routed
     - about 111,000 with diodes
     - not read

   * - P1
     - a1c4cae (RTL), f6c36f1 and later (flow)
     - global route; detailed routing stopped after two passes (113,746 violations)
     - -1.48 (after the tree)
     - -65.0
     - +0.14
     - 0 (with 0.05 cuts)
     - 113,746 router markers after two passes
     - 106,128 placed (241 clock gates)
     - 45.0%

   * - T4
     - f6c36f1
     - detailed placement (CI on a clean clone)
     - not read
     - not read
     - not read
     - not run
     - not routed
     - as P1
     - 45.0%

   * - P2
     - a1c4cae (RTL), 99bb6ad (flow to detailed routing), 49765b7 (final stage)
     - GDS and a whole sign-off run
     - -0.92 (sign-off, extracted)
     - -45.3
     - -1.65 (fe_data at the pin edge, not repaired)
     - 0 (with 0.45, 0.35, 0.1, 0.1 cuts)
     - 10 router markers, 5 DRC markers, 3 LVS shorts
     - 95,401 synthesized, 0.7675 mm2 after routing
     - 45.1% placed, 45.6% final

   * - T5
     - df18c8f
     - detailed placement (CI on a clean clone)
     - not read
     - not read
     - not read
     - not run
     - not routed
     - as P2
     - 45.1%

   * - T6
     - a1c98f0
     - detailed placement (CI on a clean clone)
     - not read
     - not read
     - not read
     - not run
     - not routed
     - as P2
     - 45.1%

   * - P3
     - a1c4cae (RTL), 86e9193 (flow to detailed routing), 93141e5 (ECO and final stages)
     - GDS and a whole sign-off run
     - -4.78 (sign-off, extracted, scan input to a scan-data pin)
     - -74.5
     - -0.18 (func); -2.75 (shift, dm_ready)
     - 0 (with 0.45, 0.35, 0.1, 0.1 cuts)
     - 0 router markers after the ECO stage; 4 antenna nets
     - 95,401 synthesized, 0.8077 mm2 after routing
     - 45.1% placed, 46.1% final

   * - T7
     - 7262cfc
     - detailed placement (CI on a clean clone)
     - not read
     - not read
     - not read
     - not run
     - not routed
     - as P3
     - 45.1%

   * - P4
     - a1c4cae (RTL), 1ffd627 (flow to detailed routing), 1a0ff53 (ECO and final stages)
     - GDS and a whole sign-off run
     - -1.79 (sign-off, extracted, into u_bank3's address registers)
     - -6.82 (27 endpoints)
     - +0.11 (func, ff); -0.61 (shift, dm_ready)
     - 0 (with 0.45, 0.35, 0.1, 0.1 cuts)
     - 0 router markers after the ECO stage; 0 antenna nets; DRC and LVS clean
     - 95,401 synthesized, 0.8084 mm2 after routing
     - 45.0% placed, 46.1% final

   * - T8
     - b8ce1eb
     - detailed placement (CI on a clean clone)
     - not read
     - not read
     - not read
     - not run
     - not routed
     - as P4
     - 45.0%

   * - P5
     - a1c4cae (RTL), 1ffd627 (flow to detailed routing, P4's), 974c9b6 (ECO and final stages)
     - GDS and a whole sign-off run
     - +0.13 (sign-off, extracted, register paths); -0.015 on the scan_out[0] budget
     - -0.015 (1 endpoint)
     - +0.06 (func, ff); -0.60 (shift, dm_ready)
     - 0 (P4's global route)
     - 0 router markers after the ECO stage; 0 antenna nets; DRC and LVS clean
     - 95,401 synthesized, 0.8153 mm2 after routing
     - 45.0% placed, 46.2% final

   * - P6
     - a1c4cae (RTL), 1ffd627 (flow to detailed placement, P4's), 4956b26 (tree and routing), fc724b7 (ECO), 497c101 (final stage)
     - GDS and a whole sign-off run
     - +0.18 (sign-off, extracted)
     - 0.00
     - +0.06 (func, ff); -0.21 (shift, dm_ready)
     - 0 (with 0.45, 0.35, 0.1, 0.1 cuts)
     - 0 router markers after the ECO stage; 2 antenna nets; DRC and LVS clean
     - 95,401 synthesized, 0.8277 mm2 after routing
     - 45.0% placed, 46.4% final

   * - T9
     - fc724b7
     - detailed placement (CI on a clean clone)
     - not read
     - not read
     - not read
     - not run
     - not routed
     - as P6
     - 45.0%

   * - T10
     - 4ee3a0f
     - detailed placement (CI on a clean clone)
     - not read
     - not read
     - not read
     - not run
     - not routed
     - as P6
     - 45.0%

   * - P7
     - a1c4cae (RTL), 1ffd627 (flow to detailed placement, P4's), 4956b26 (tree and routing, P6's), b612b34 (ECO), 6e40c4f (ECO fix and final stage)
     - GDS and a whole sign-off run
     - +0.08 (sign-off, extracted)
     - 0.00
     - +0.02 (func, ff); -0.09 (shift, dm_ready, ff)
     - 0 (with 0.45, 0.35, 0.1, 0.1 cuts)
     - 0 router markers after the ECO fix stage; 0 antenna nets; DRC and LVS clean
     - 95,401 synthesized, 0.8294 mm2 after routing
     - 45.0% placed, 46.4% final

   * - T11
     - fc8f686
     - detailed placement (CI on a clean clone)
     - not read
     - not read
     - not read
     - not run
     - not routed
     - as P6
     - 45.0%

   * - T12
     - f7b3526
     - detailed placement (CI on a clean clone)
     - not read
     - not read
     - not read
     - not run
     - not routed
     - as P6
     - 45.0%

   * - P8
     - a1c4cae (RTL), 1ffd627 (flow to detailed placement, P4's), 4956b26 (tree and routing, P6's), b612b34 (ECO, P7's), 1ac6a14 (ECO fix and final stage)
     - GDS and a whole sign-off run
     - +0.08 (sign-off, extracted)
     - 0.00
     - +0.08 (func, ff); +0.06 (shift, dm_ready, ff)
     - 0 (with 0.45, 0.35, 0.1, 0.1 cuts)
     - 0 router markers after the ECO fix stage; 0 antenna nets; DRC and LVS clean
     - 95,401 synthesized, 0.8292 mm2 after routing
     - 45.0% placed, 46.4% final

   * - T13
     - 2a49fba
     - detailed placement (CI on a clean clone)
     - not read
     - not read
     - not read
     - not run
     - not routed
     - as P6
     - 45.0%

   * - P9 (not taken)
     - 358b856 (tree stage), reverted by 63047c8; ECO fix stage with an uncommitted fast-corner lead step
     - GDS and a whole sign-off run
     - +0.05 (sign-off, extracted)
     - 0.00
     - +0.05 (shift, ff)
     - 0 (with 0.45, 0.35, 0.1, 0.1 cuts)
     - 0 router markers; DRC and LVS clean; 1 slew and 1 capacitance pin over at sign-off
     - 95,401 synthesized, 0.8303 mm2 after routing
     - 45.0% placed, 46.4% final

   * - T14
     - 358b856
     - detailed placement (CI on a clean clone)
     - not read
     - not read
     - not read
     - not run
     - not routed
     - as P6
     - 45.0%

   * - T15
     - 8dfd318
     - detailed placement (CI on a clean clone)
     - not read
     - not read
     - not read
     - not run
     - not routed
     - as P6
     - 45.0%

   * - P10 (not completed)
     - fac3f83 to 405b316 (ECO stage), reverted by 6ebe0c4
     - ECO stage's last route step, stopped
     - not read
     - not read
     - not read
     - 0 (P8's global route kept)
     - 2 clock segments below met3 after the clock rounds; the last route step stood at 2,189 markers when stopped
     - as P8
     - as P8

   * - T16
     - fac3f83
     - detailed placement (CI on a clean clone)
     - not read
     - not read
     - not read
     - not run
     - not routed
     - as P6
     - 45.0%

   * - T17
     - e6e7661
     - detailed placement (CI on a clean clone)
     - not read
     - not read
     - not read
     - not run
     - not routed
     - as P6
     - 45.0%

   * - P11
     - P8's flow to the detailed route; c57892d (ECO stages, ECO fix and final stage)
     - GDS and a whole sign-off run
     - +0.06 (sign-off, extracted)
     - 0.00
     - +0.06 (func, ff); +0.05 (shift, dm_ready, ff)
     - 0 (P8's global route kept; the ECO's own global route with the same cuts)
     - 0 router markers; 0 antenna nets; DRC and LVS clean; 0 non-leaf clock segments below met3; 1 capacitance pin over (u_bank5 dout0[2])
     - 95,401 synthesized, 0.8290 mm2 after routing
     - 45.0% placed, 46.4% final

   * - T18
     - c57892d
     - detailed placement (CI on a clean clone)
     - not read
     - not read
     - not read
     - not run
     - not routed
     - as P6
     - 45.0%

   * - P12
     - as P11 to the ECO's clock repair; 41b5a9a (ECO fix and final stage)
     - GDS and a whole sign-off run: SIGNOFF PASS
     - +0.06 (sign-off, extracted)
     - 0.00
     - +0.06 (func, ff); +0.05 (shift, dm_ready, ff)
     - 0 (as P11)
     - 0 router markers; 0 antenna nets; DRC and LVS clean; 0 non-leaf clock segments below met3; electrical clean
     - 95,401 synthesized, 0.8290 mm2 after routing
     - 45.0% placed, 46.4% final

   * - T19
     - 41b5a9a
     - detailed placement (CI on a clean clone)
     - not read
     - not read
     - not read
     - not run
     - not routed
     - as P6
     - 45.0%

   * - T20
     - 964976f
     - detailed placement (CI on a clean clone)
     - not read
     - not read
     - not read
     - not run
     - not routed
     - as P6
     - 45.0%
   * - P13
     - as P11 to the ECO's clock repair; 4de08fa (ECO fix and final stage)
     - GDS and the project's clock check (no sign-off run; not taken)
     - not read
     - not read
     - not read
     - 0 (as P11)
     - not read; 0 non-leaf clock segments below met3
     - 95,401 synthesized
     - 46.4% final
   * - T21
     - 4de08fa
     - detailed placement (CI on a clean clone)
     - not read
     - not read
     - not read
     - not run
     - not routed
     - as P6
     - 45.0%
   * - P14
     - as P11 to the ECO's clock repair; 095a98e (ECO fix with its trim round, and final stage)
     - GDS and a whole sign-off run: SIGNOFF PASS (not taken)
     - +0.06 (sign-off, extracted)
     - 0.00
     - +0.06 (func, ff); +0.05 (shift, dm_ready, ff)
     - 0 (as P11)
     - 0 router markers; 0 antenna nets; DRC and LVS clean; 0 non-leaf clock segments below met3; electrical clean
     - 95,401 synthesized, 0.8292 mm2 after routing
     - 45.0% placed, 46.4% final
   * - T22
     - 095a98e
     - detailed placement (CI on a clean clone)
     - not read
     - not read
     - not read
     - not run
     - not routed
     - as P6
     - 45.0%
   * - T23
     - 1daa6d5
     - stopped during its mutant runs (CI on a clean clone)
     - not read
     - not read
     - not read
     - not run
     - not routed
     - as P6
     - 45.0%
   * - T24
     - b753066
     - stopped during its placement (CI on a clean clone)
     - not read
     - not read
     - not read
     - not run
     - not routed
     - as P6
     - 45.0%
   * - P15
     - as P11 to the ECO's clock repair; aae97d9 (ECO fix with its trim round, and final stage)
     - GDS and the project's clock check at ss (no sign-off run; not taken)
     - not read
     - not read
     - not read
     - 0 (as P11)
     - not read
     - 95,401 synthesized
     - not read
   * - T25
     - aae97d9
     - detailed placement (CI on a clean clone)
     - not read
     - not read
     - not read
     - not run
     - not routed
     - as P6
     - 45.0%
   * - P16
     - as P11 to the ECO's clock repair; 5e2d275 (ECO fix with its trim round, and final stage)
     - GDS and a whole sign-off run: SIGNOFF PASS
     - +0.06 (sign-off, extracted)
     - 0.00
     - +0.06 (func, ff); +0.05 (shift, dm_ready, ff)
     - 0 (as P11)
     - 0 router markers; 0 antenna nets; DRC and LVS clean; 0 non-leaf clock segments below met3; electrical clean
     - 95,401 synthesized, 0.8292 mm2 after routing
     - 45.0% placed, 46.4% final
   * - T26
     - 5e2d275
     - detailed placement (CI on a clean clone)
     - not read
     - not read
     - not read
     - not run
     - not routed
     - as P6
     - 45.0%

   * - P17
     - as P4 to placement; 522fa81 (shared trunk, tree stage and every stage after it), reverted
     - GDS and a whole sign-off run: SIGNOFF FAIL (not taken)
     - +0.10 (sign-off, extracted)
     - 0.00
     - +0.08 (func, ff); -0.085 (shift, dm_ready, ff)
     - 0
     - 0 router markers; DRC and LVS clean; 2 non-leaf clock segments below met3; 1 slew and 1 capacitance pin over
     - 95,401 synthesized, 0.8321 mm2 after routing
     - 45.0% placed, 46.4% final
   * - T28
     - 522fa81
     - detailed placement (CI on a clean clone)
     - not read
     - not read
     - not read
     - not run
     - not routed
     - as P6
     - 45.0%
   * - T36
     - 276999b
     - detailed placement (CI on a clean clone)
     - not read
     - not read
     - not read
     - not run
     - not routed
     - not read
     - not read
   * - P20
     - P18's stages to ECO fix; 4475ede (ECO sync, close and final stages)
     - GDS and whole sign-off runs: SIGNOFF FAIL at db5bc79 (faults: idle-gates fault on the placed database), SIGNOFF OPEN at 276999b (29 passed; open: the two pending clock-layer faults)
     - +0.017 (sign-off, extracted)
     - 0
     - +0.046 (func and shift, ff)
     - 0
     - 0 router markers; DRC and LVS clean; 1,349 non-leaf clock segments below met3 beyond 0.865 um of their pins
     - 95,458 synthesized from the RTL of db5bc79 (sign-off), 0.8321 mm2 after routing
     - 45.1% placed, 46.4% final
   * - T35
     - db5bc79
     - detailed placement (CI on a clean clone)
     - not read
     - not read
     - not read
     - not run
     - not routed
     - not read
     - not read
   * - P19
     - P18's stages to ECO fix; 6ff8d68 (ECO close and final stages)
     - GDS and a whole sign-off run: SIGNOFF OPEN (29 passed; open: the two pending clock-layer faults)
     - +0.017 (sign-off, extracted)
     - 0
     - +0.046 (func and shift, ff)
     - 0
     - 0 router markers; DRC and LVS clean; 1,349 non-leaf clock segments below met3 beyond 0.865 um of their pins
     - 95,804 synthesized (sign-off), 0.8319 mm2 after routing
     - 45.1% placed, 46.4% final
   * - T33
     - 4848ca5
     - detailed placement (CI on a clean clone)
     - not read
     - not read
     - not read
     - not run
     - not routed
     - not read
     - not read
   * - T32
     - cd9d6af
     - detailed placement (CI on a clean clone)
     - not read
     - not read
     - not read
     - not run
     - not routed
     - not read
     - not read
   * - P18
     - 29a24bc (RTL, synthesis to ECO fix); 8d2cee1 (ECO close and final stages)
     - GDS and a whole sign-off run: SIGNOFF FAIL (slack: scan_out[2] -0.007 ns; faults)
     - -0.007 (sign-off, extracted)
     - -0.007
     - +0.046 (func and shift, ff)
     - 0
     - 0 router markers; DRC and LVS clean; 1,349 non-leaf clock segments below met3 beyond 0.865 um of their pins
     - 95,804 synthesized (sign-off), 0.8319 mm2 after routing
     - 45.1% placed, 46.4% final
   * - T31
     - f3f734c
     - detailed placement (CI on a clean clone)
     - not read
     - not read
     - not read
     - not run
     - not routed
     - not read
     - not read
   * - T30
     - bd67a28
     - detailed placement (CI on a clean clone)
     - not read
     - not read
     - not read
     - not run
     - not routed
     - not read
     - not read
   * - P21
     - a96dfb1 (RTL, synthesis to ECO sync); 2db34b6 (ECO close and final stages)
     - GDS and a whole sign-off run: SIGNOFF FAIL at 2db34b6 (28 passed; failed: slack, -0.051 ns at ss; open: the two pending clock-layer faults)
     - -0.051 (sign-off, extracted)
     - -0.068
     - +0.045 (func and shift, ff)
     - 0
     - 0 router markers; DRC and LVS clean; 1,263 non-leaf clock segments below met3 beyond 0.865 um of their pins
     - 95,458 synthesized (sign-off), 0.8293 mm2 after routing
     - 45.1% placed, 46.4% final
   * - T37
     - 2db34b6
     - detailed placement (CI on a clean clone)
     - not read
     - not read
     - not read
     - not run
     - not routed
     - not read
     - not read
   * - P22
     - 5c38a8d (every stage; the stages through the ECO fix stage as built in P21)
     - GDS and a whole sign-off run: SIGNOFF OPEN at 5dbf6bf (29 passed; open: the two pending clock-layer faults)
     - +0.089 (sign-off, extracted)
     - 0
     - +0.045 (func and shift, ff)
     - 0
     - 0 router markers; DRC and LVS clean; 1,242 non-leaf clock segments below met3 beyond 0.865 um of their pins
     - 95,458 synthesized (sign-off), 0.8294 mm2 after routing
     - 45.1% placed, 46.4% final
   * - T38
     - 5c38a8d
     - detailed placement (CI on a clean clone)
     - not read
     - not read
     - not read
     - not run
     - not routed
     - not read
     - not read
   * - T39
     - 7d3940f
     - detailed placement (CI on a clean clone)
     - not read
     - not read
     - not read
     - not run
     - not routed
     - not read
     - not read
   * - T40
     - 001c3b4
     - detailed placement (CI on a clean clone, on a replaced machine)
     - not read
     - not read
     - not read
     - not run
     - not routed
     - not read
     - not read

Records: ``trial1.rst``, ``trial2.rst``, ``cts1.rst``, ``pass1.rst``, ``pass2.rst``, ``pass3.rst``, ``pass4.rst``, ``pass5.rst``, ``pass6.rst``, ``pass7.rst``, ``pass8.rst``, ``pass9.rst``, ``pass10.rst``, ``pass11.rst``, ``pass12.rst``, ``pass13.rst``, ``pass14.rst``, ``pass15.rst``, ``pass16.rst``, ``pass17.rst``, ``pass18.rst``, ``handoff1.rst``, ``pass19.rst``, ``pass20.rst``, ``pass21.rst`` and ``pass22.rst``.

P22 is the layout of 5c38a8d: the stages through the ECO fix stage are P21's, whose inputs are unchanged at that commit, and the ECO close stage of 5c38a8d runs in rounds on fresh extractions, sizes up clk0 buffers as far as the read registers' lead allows, and splits the wide gates of the half-cycle read paths (``pass22.rst``). Its layout is the one the README's figures come from. Its whole sign-off run at 5dbf6bf reads SIGNOFF OPEN, with setup at +0.089 ns and the skew at 0.613 ns; the insertion delay (4.807 ns) and the clock layers stay open. T38 is ``.ci/run`` on a clean clone of 5c38a8d with an empty HOME, run at low priority beside P22's ECO close stage, which passed in 44 minutes; the commits after it change only the pending list, the records, the README and the integration notes. A clean clone of 5c38a8d built to the final stage beside it (4 h 9 min at low priority) gave the same final database, DEF and netlist byte for byte, and SPEF and GDS equal but for their date fields. T39 is ``.ci/run`` on a clean clone of 7d3940f, the commit of the P22 records, which passed in 35 minutes. T40 is ``.ci/run`` on a clean clone of 001c3b4 with an empty HOME, on a replaced machine whose build folder was empty, which passed in 45 minutes beside a rebuild of P22 from synthesis on that machine (``pass22.rst``, Rebuild on a replaced machine).

P21 rebuilds every stage from synthesis with the RTL and flow of a96dfb1 through the ECO sync stage, which passes the database through, and runs the ECO close and final stages of 2db34b6, which hold the SRAM outputs to their capacitance limit and widen the close stage's setup repair (``pass21.rst``). The same rebuild with the close stage of a96dfb1 had failed on a capacitance pin, a setup miss of 0.028 ns and the recorded excepted endpoints. P21's whole sign-off run closes the capacitance and records the new figures, and the setup miss remains at 0.051 ns. T37 is ``.ci/run`` on a clean clone of 2db34b6 with an empty HOME, run at low priority beside P21's ECO stages, which passed in 50 minutes; the commits after it change only the records, the README, the integration notes and the pending list.

P20 adds the third stage of the input FIFO's write-pointer synchronizer to P18's ECO fix result in the ECO sync stage of 4475ede, and runs the ECO close and final stages after it (``pass20.rst``). Its first whole sign-off run, at db5bc79, failed only on the idle-gates fault, whose clean run read the placed database from before the ECO; 9672fc0 builds that fault on the final database. T35 is ``.ci/run`` on a clean clone of db5bc79 with an empty HOME, run at low priority beside P20's first sign-off run, which passed in 43 minutes. T36 is the same on 276999b, run beside the second sign-off run, which passed in 38 minutes; the commits after it change only the records and the README.

P19 runs the ECO close and final stages of 6ff8d68 on P18's ECO fix result: output budgets read from the register nearest the slow mean, and the nets of the scan_out[2] path routed again on met3 and met4. Two earlier versions of that stage, one that moved skid_q[4] and one that put a buffer in front of its loads, were not taken (``pass19.rst``). T32 is ``.ci/run`` on a clean clone of cd9d6af with an empty HOME, run at low priority beside P19's close stage and sign-off run, which passed in 38 minutes. T33 is the same on 4848ca5, the commit of the P19 records, which passed in 40 minutes; the commits after it change only the records and the README. H1 wrote the hand-off views with ``make handoff-views`` from copies of P18's final files (``handoff1.rst``). P18 builds every stage from synthesis with the RTL of 29a24bc (the bounded sample credit and the synchronous clears of the cross-domain reset copies), then a new ECO close stage for two setup misses that the ECO fix stage left, and the final stage (``pass18.rst``). T30 is ``.ci/run`` on a clean clone of bd67a28 with an empty HOME, run at low priority beside P18's ECO stages, which passed in 59 minutes. T31 is the same on f3f734c, the commit of P18's sign-off run, run beside it, which passed in 45 minutes; the commits after it change only the idle-gates fault's build command, the records, the README and the pending list. P17 (522fa81) builds a tree with one shared trunk level on P4's placement and runs every later stage. It reads 4.680 ns insertion and 0.660 ns skew, but its whole sign-off run fails on a slew pin, a capacitance pin and a shift hold, and two non-leaf clock segments lie below met3, so it was not taken and 522fa81 was reverted (``pass17.rst``). T28 is ``.ci/run`` on a clean clone of 522fa81 with an empty HOME, run at low priority beside P17's route, which passed in 38 minutes. P13 to P16 run the ECO fix and final stages again on P11's ECO database. P13 (4de08fa) counts the skew pads by P12's measured delays; its skew passed, but u_bank0's read registers lost their lead on clk0. P14 (095a98e) adds the trim round, and its whole sign-off run read SIGNOFF PASS; the trim made u_bank0's clk0 the latest pin (4.980 ns). P15 (aae97d9) counts the trim's wire; a trial cell that it meant to take out stayed in place (u_bank6's clk0 at 5.257 ns). P13 to P15 were not taken. P16 (5e2d275) meets the skew target (0.649 ns) with insertion at 4.873 ns, and its whole sign-off run at 0cfecef reads SIGNOFF PASS (30 passed). T21 (4de08fa, 41 minutes), T22 (095a98e, 38 minutes) and T25 (aae97d9, 40 minutes) are ``.ci/run`` on clean clones with an empty HOME, run beside the flow, and passed. T23 (1daa6d5) and T24 (b753066) were stopped when the next flow commit came. T26 is the same on 5e2d275, P16's flow commit, run beside P16's ECO fix stage, which passed in 36 minutes; the commits after it change only the records, the README and the pending list. P11 ran the ECO stages of c57892d on P8's detailed route: the non-leaf clock nets routed first and alone on met3 and met4, every other net around them, and clock repair rounds, which left no non-leaf clock wire below met3 (``pass11.rst``). T18 is ``.ci/run`` on a clean clone of c57892d, P11's flow commit, with an empty HOME, run at low priority beside P11's sign-off run, which passed in 39 minutes. P12 ran the ECO fix and final stages of 41b5a9a on P11's ECO database, with the antenna buffer of a macro-driven net beside the macro's pin, and its whole sign-off run reads SIGNOFF PASS (``pass12.rst``). T19 is ``.ci/run`` on a clean clone of 41b5a9a, P12's flow commit, with an empty HOME, run at low priority beside P12's ECO fix stage, which passed in 46 minutes. T20 is ``.ci/run`` on a clean clone of 964976f, the commit of the P12 records, with an empty HOME, which passed in 42 minutes; the commits after it change only the verification notes and this table. P10 ran the ECO stage again with the non-leaf clock nets routed first and alone, on met3 and met4, in sessions of their own; its route steps did not reach a routed database in the session, and its flow commits were reverted (``pass10.rst``). T17 is ``.ci/run`` on a clean clone of e6e7661, the commit of the P10 records with P8's flow, with an empty HOME, which passed in 32 minutes; the commits after it change only the README and the records. T16 is ``.ci/run`` on a clean clone of fac3f83, P10's first ECO commit, with an empty HOME, run beside P10's ECO stage, which passed in 42 minutes. P9 rebuilt the tree and routes with the clk0 feeds above their leaf buffers and without fe_clk dummy loads; its layout was not taken and its tree-stage changes were reverted (``pass9.rst``). T15 is ``.ci/run`` on a clean clone of 8dfd318, the commit of the P9 records with P8's flow, with an empty HOME, which passed in 32 minutes; the commit after it adds only this row. T14 is ``.ci/run`` on a clean clone of 358b856, P9's tree-stage commit, with an empty HOME, run beside P9's route and ECO stages, which passed in 50 minutes. T13 is ``.ci/run`` on a clean clone of 2a49fba, the commit that joins the ECO stages' diode rounds after the P8 records, with an empty HOME, which passed in 29 minutes; the commit after it adds only this row. T12 is ``.ci/run`` on a clean clone of f7b3526, the commit of the P7 records and run table, with an empty HOME, which passed in 37 minutes; the commit after it adds only this row. T11 is ``.ci/run`` on a clean clone of fc8f686, the commit of P7's pending rows, with an empty HOME, run at low priority beside P7's sign-off run, which passed in 33 minutes; the commits after it change only the records, the README and a comment in flow/flow.mk. T10 is ``.ci/run`` on a clean clone of 4ee3a0f, the commit of the P6 records, with an empty HOME, which passed in 43 minutes; the commits after it change only the README and the run table. T9 is ``.ci/run`` on a clean clone of fc724b7 with an empty HOME, run at low priority beside the P6 flow, which passed in 38 minutes; the commits after it change only the final stage's hook, the pending list and the records. P5 is the ECO and final stages of commit 974c9b6 on P4's detailed route. T8 is ``.ci/run`` on a clean clone of b8ce1eb with an empty HOME, run at low priority beside the P4 flow, which passed in 46 minutes; the commits after it change only the ECO stage and the records. An earlier CI run on 1ffd627 failed in its early sign-off run on the scan inputs' zero functional budget (``sdc``), which b8ce1eb fixed. T7 is ``.ci/run`` on a clean clone of 7262cfc with an empty HOME, which passed in 42 minutes; the commits after it change only the ECO stage and the records. T4 is ``.ci/run`` on a clean clone of f6c36f1 with an empty HOME, which passed. T5 is the same on df18c8f, which passed in 42 minutes, and T6 on a1c98f0, the commit of the P2 sign-off records, which passed in 46 minutes. T3 is the CI run of ``.ci/run`` on a clean clone of 48a8bb4 with an empty HOME, which passed in 37 minutes. It differs from T2 only by the two added reserved-track obstructions, which lie outside the rows, and its placement and timing came out the same.
