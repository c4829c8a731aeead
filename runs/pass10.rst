Tenth full pass (P10), not completed
====================================

P10 kept P8's synthesis, placement, clock tree, global route and detailed route (``make eco`` kept them by their records) and ran the ECO stage again with a new way of routing the non-leaf clock nets: they are routed first and alone, in sessions of their own, with met1 and met2 blocked outside small windows around their pins, and then FIXED, so that every other net is routed around them. The clock rounds brought the clock wire below met3 from P8's 351 segments to 2 before the route of every other net, but the ECO stage did not reach a routed database in this session: its last route step ended with 2,189 router markers that did not clear. The ECO fix, final and sign-off stages did not run. The flow commits of P10 (fac3f83, 533c659, 2d201a9, 405b316) were reverted by 6ebe0c4, and the build is P8's again (``make final`` keeps every stage by its records).

Cause
-----

P8's 351 segments below met3 are mostly short met2 jogs between met3 tracks: between the macro rows only one met3 track in four carries a long run, the two beside the rails are cut by the rail via stacks at every met4 strap, and where a route steps around a via stack beside a strap, met4 is taken by the strap itself (108 of the 258 vertical met2 segments lie within 1 um of a strap). The detailed router takes no layer range for a single net, and P9's probes showed that it lays such jogs even when the clock nets are routed alone.

The router keeps its own copy of the design from its first run in a session. Probes in one session found that blockages made or removed after that first run, and wire types changed after it, are not seen by later runs: a second route met the first route's blockages again, and a FIXED wire type set in the session did not protect a net. Every step below that changes blockages or wire types therefore starts a session of its own.

What P10 changed (reverted by 6ebe0c4)
--------------------------------------

- ``flow/clock_route.tcl``, ``flow/eco_clock.tcl``: after the ECO's repair and global route (``eco.tcl``, which now ends there), four clock rounds, a session each. Round 1 routes the 932 non-leaf clock nets alone, every other net's guides kept aside, with met1 and met2 blocked outside the grid cells (0.46 x 0.68 um) within 0.5 um of their pins. Rounds 2 to 4 take up only the nets that still have wire below met3 beyond their pins (or new antenna diodes), with windows of 3.0, 1.0 and 0.75 um around their own pins and the blockages kept to each net's area, every other clock net FIXED. After each round the clock nets over the antenna ratio get a diode beside the pin (the flow's ``repair_antennas`` cannot be used while only the clock nets are routed), and a clock net left in a router marker loses its wire. At the end of each round the routed clock nets are FIXED.
- ``flow/eco_route.tcl``: the rest of the route in three sessions. Step 1 routes every other net around the FIXED clock nets. Step 2 routes the nets of step 1's markers again, clock nets unfixed, and runs the diode rounds. Step 3 takes out the diodes that the diode rounds gave FIXED clock nets (the rounds repair with a 10% margin, the clock rounds' check has none) where their wires do not reach them, keeps such a net FIXED when the antenna check without margin passes, and routes the others again unfixed.
- ``flow/eco_common.tcl``: the diode rounds give the antenna tools the FIXED clock nets as ROUTED while the check and repair run (with every routed net FIXED, the antenna check built wires from the guides and stopped with ANT-0016 on core_clk), and FIXED again before the router runs.
- ``flow/eco_fix.tcl`` and a clock repair round after it (``eco_clock.tcl`` with ``CLOCK_REPAIR=1``): the fix stage's new clock nets (skew pads, repeaters) are routed unfixed, and the repair round routes those with wire below met3 again with 1.0 um windows around their own pins and blockages only in their own area, in the routed design. The skew pads may take over only the registers of a leaf that feeds a clk0, keeping the clk0 feed on the leaf, where the registers' lead, launch slack and the latest pin allow.
- ``flow/eco_session.tcl``: the start of every ECO session, shared.

Probes
------

These probes ran on copies of P8's routed database (``5_2_route.odb``), outside the flow, with the clock nets routed alone (every other wire removed and its guides kept aside). Segments are counted as the project's check counts them.

.. list-table::
   :header-rows: 1

   * - Probe
     - Result
   * - No blockage (P9's probe)
     - 282 segments below met3
   * - met1 and met2 blocked outside 4 um windows on a 2.72 um grid
     - 185 segments, 0 markers
   * - The same, 1.0 um windows on a 0.92 x 1.36 um grid
     - 47 segments, 0 markers
   * - The same, 0.5 um windows on a 0.46 x 0.68 um grid
     - 16 segments, 0 markers after 6 passes; 10 of them in the dense entry buffers near the channel's mouth
   * - Segment blockages over the 16 and the nets routed again, in the same session
     - 16 segments after each of three passes: the router did not see the new blockages
   * - Every other net routed after the 0.5 um round, in the same session
     - 10% of the first pass in 19 minutes (P8's whole first pass: 4.6 minutes): the router still held the window blockages
   * - Every other net routed after the 0.5 um round, in a new session, the clock nets FIXED
     - 0 markers in 20.8 minutes (8 threads); the clock wires unchanged, 16 segments
   * - The 11 nets with low segments routed again in a new session, others FIXED, 0.5 um windows around their own pins
     - 0 segments, 23 markers left
   * - The same with 3.0 um windows
     - 12 segments, 0 markers; then 1.0 um windows in a further session: 3 segments, 0 markers
   * - The rounds of the committed flow on P8's database with every wire removed (rounds 1 to 4 at 0.5, 3.0, 1.0 and 0.75 um)
     - 16, 17, 4 and 0 segments; 11 antenna diodes after round 1; round 4 left 6 markers on 3 nets, which then lost their wires
   * - ``repair_antennas`` in a session with only the clock nets routed
     - 96 diodes, and wires on 88,085 nets: it judged the other nets on routes of its own (not used)
   * - ``ord::clear`` and ``read_db`` to start the router afresh in one session
     - stopped with ODB-0001 and a double free

Run
---

The ECO stage ran under ``make eco`` from 04:34 with the inputs of fac3f83 for its first six sessions (the extraction, the repair and global route of ``eco.tcl``, and the four clock rounds), whose scripts did not change afterwards. The route steps were then run again by hand with the same command lines as each fix below was committed; none of them reached the end of the stage.

- ``eco.tcl``: the rebalance took 22 pads out, the repair on the global route changed 7,626 cells, and the guides of 932 non-leaf clock nets moved to met3 and met4 (as in P8's ECO, which had 967 such nets before the rebalance).
- Clock rounds, from the logs (``FLW-0970`` to ``FLW-0973``):

  .. list-table::
     :header-rows: 1

     * - Round
       - Nets routed
       - Window
       - Markers left
       - Segments below met3 after it
       - Nets given diodes
     * - 1
       - 932
       - 0.5 um, all pins
       - 0
       - 18 on 11 nets
       - 18
     * - 2
       - 28
       - 3.0 um, own pins
       - 0
       - 19 on 7 nets
       - 1
     * - 3
       - 8
       - 1.0 um, own pins
       - 0
       - 2 on 2 nets
       - 0
     * - 4
       - 2
       - 0.75 um, own pins
       - 10, on 4 clock nets, which lost their wires
       - 0 on the 928 FIXED nets
       - 0

- Route step 1 (every other net around the FIXED clock nets, 12 threads): 0 to 5 markers in 15.8 minutes. The 5 markers are met1 shorts and one spacing between signal pins and two FIXED clock nets (fifo entry clock leaves in u_stream_in) whose met1 inside a pin window stands at the signal pin's access. The 4 clock nets unfixed by round 4, routed with the rest, put 14 segments below met3.
- Route step 2, first version: the diode rounds stopped with ANT-0016 on core_clk: with every clock net FIXED, the antenna repair built its wires from the global route. Second version, with the FIXED clock nets ROUTED for the whole diode round: the router then rewrote every wire that was not FIXED in the database from its own copy, in which those nets are FIXED and have no wire, and 926 of the 932 clock nets lost their wires (found by counting the wires of step 2's database). Third version, ROUTED only while the antenna check and repair run: 0 markers after the rerouted marker nets, diode rounds of 434, 26 and 3 nets over the ratio; the repair (10% margin) gave 9 diodes to 7 FIXED clock nets, which the router of that session leaves open, and took the wires of two FIXED clock pad nets (clock_pad_140_clock, clock_pad_296_clock) without giving them a diode.
- Route step 3: routing the 16 nets of the second version's list again unfixed put 285 segments below met3. Taking out the diodes that the wire reaches by shape overlap found only 2 of the 9 (a clock wire passes over a diode placed beside the pin it protects), and the two pad nets stayed open. Taking out the 9 listed diodes kept 6 of the 7 nets FIXED within the ratio and routed 3 nets again, but that route stood at 2,140 markers after its first passes; after the recovery from a pin without access point (clock_leaf_76/X) moved 13 cells, it stood at 2,189 after nine more passes (893 met1 shorts, 414 met1 spacing, 358 met3 spacing, 273 met3 shorts, spread over the layout). The run was stopped there. A probe then routed step 2's database in a new session with no change at all: it too started at 2,187 markers, every one of them on one of 83 clock nets (clock_leaf_76_clock 226, clock_leaf_71_clock 222, clock_leaf_241_clock 214). Step 2's own router had ended its diode rounds at 0 markers, so the clock wires in step 2's database are not those its router held. The likely cause, not shown wire by wire: while the FIXED clock nets were ROUTED for the antenna repair, the repair edited their wires (it took the two pad nets' wires outright), the nets were then FIXED again with the edited wires, and the router of that session, which kept its own FIXED copies, neither saw nor rewrote them.

Diagnosis
---------

- The clock rounds work: with the router's copy of the design taken into account, windows around the pins leave only the climb below met3, and a few rounds with windows around a net's own pins clear the dense entry buffers near the channel's mouth. 0.75 um windows were too tight for two nets there (10 markers); 1.0 um left none.
- FIXED nets and the antenna tools do not go together in one session: the router reads wire types at its first run, the antenna check and repair treat FIXED wires as unrouted, the repair edits wires that it is shown as ROUTED, and a diode on a FIXED net stays open. The clock rounds' own antenna step checks without margin while the diode rounds repair with 10%, so nets near the limit get diodes afterwards. A next version should give the clock rounds the same margin as the diode rounds, so that no FIXED net needs a diode later, and keep the FIXED clock nets out of the antenna repair's reach (FIXED, and the repair's wire building for them avoided) rather than show them to it as ROUTED.
- Skew: a dry run of the ECO fix stage's skew step on P8's ECO database (the stage's procedures read from the script, run on a copy) padded 36 leaves, one of them for its registers only, and left 12: each holds read-data registers at 4.10 to 4.23 ns whose clk0 arrives only 0.27 to 0.55 ns later, so a 0.25 ns pad would take their lead under the 0.3 ns kept at ss. The latest sinks of P8's final layout are the clk0 pins themselves (4.75 to 4.84 ns, u_coef's the latest); the registers reach at most 4.66 ns.

CI
--

T16, ``.ci/run`` on a clean clone of fac3f83 with an empty HOME, run beside the ECO stage, passed in 42 minutes.
