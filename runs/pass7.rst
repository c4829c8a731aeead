Seventh full pass (P7)
======================

P7 runs the ECO stage of P6 again with sign-off's extraction rules and lifted guides in its antenna rounds, adds a post-route ECO stage (``flow/eco_fix.tcl``, ``make eco-fix``) that mends what the routed, extracted layout still misses, and runs the final stage and the whole sign-off. Synthesis through detailed routing are P6's stages (tree and routes with the inputs of 4956b26), which ``make final`` kept by their records. The ECO stage ran with the inputs of commit b612b34 (11:22 to 12:11). The ECO fix stage ran in four versions on that ECO's database, each with the final stage after it, and a run of a fifth was stopped before its end once the first version's layout had been read; the layout of record is the fourth version's, with the inputs of commit 6e40c4f (13:45 to 14:05). Before that, prototypes of the stage ran on P6's routed database in a build folder of their own. Figures are at ss_100C_1v60 for setup and ff_n40C_1v95 for hold unless a line says otherwise.

What changed
------------

- Extraction (``flow/eco_extract.tcl``): the flow's technology LEF gives the cut layers no resistance, so the ECO's extraction counted vias as shorts. The cuts now take the resistances of the kit's nominal technology LEF (sky130_fd_sc_hd__nom.tlef: mcon 9.3, via 4.5, via2 and via3 3.41, via4 0.38 ohm), as sign-off's extraction does. The stage stops if it reads other than five values; run with a copy of that LEF missing via2's value it stopped with ``FLW-0979: 4 cut resistances read``.
- ECO stage (``flow/eco.tcl``): in each antenna round, the non-leaf clock nets that get a diode have their new guides lifted to met3 and met4 before the detailed route (P6: 2.8 mm below met3 on 22 such nets). Its procedures moved to ``flow/eco_common.tcl`` for the new stage.
- ECO fix stage (``flow/eco_fix.tcl``), on the ECO's routed database with both corners extracted in a session of its own: one clkbuf_16 pad or two after each leaf buffer whose earliest sink is more than 0.62 ns ahead of the latest clock pin, where the leaf's latest sink and its read registers' lead on clk0 allow it; a repeater on each net within 10% of the slew limit; delay cells in front of each endpoint within 0.05 ns of a hold miss, chosen against the endpoint's setup room; sizing for setup with a 0.1 ns margin; after a detailed route of the touched nets, a buf_8 in front of each pin still over the antenna ratio; two diode rounds. Only the nets that the edits touch lose their wires and are routed again.
- Final stage: the final layout is also extracted as the ECO extracts it (``6_final_slow.spef``, ``6_final_fast.spef``), and the project's clock checks read those. The final report's ``6_final.spef`` (the platform's rcx_patterns.rules, no cut resistance) put P6's latest clock pin 0.23 ns earlier than sign-off's extraction does.

Tool behaviour met on the way
-----------------------------

- ``insert_buffer`` puts the new cell into the hierarchy of its loads (``u_vmem.u_bank5/antenna_buffer_35...``), so a search for the name given found nothing in a prototype run on P6's routed database (``FLW-0954``). The stage now takes the cell that drives the loads after the insertion.
- OpenSTA matches ``[`` in ``get_pins`` literally; a prototype's escaped names found no pin (``FLW-0956``).
- With more than one corner loaded, ``report_check_types -max_slew -verbose`` adds ``(corner slow)`` to each pin line, and a prototype's parser read no net over the slew limit.
- ``global_route -end_incremental -congestion_report_file`` wrote its overflow (one routing cell on u_bank6's ``net29406``) to a file with an unreadable name in the working folder; the stage writes no report there now.
- Pads of clkbuf_2 in front of a leaf buffer take over the end of the level net's wire with a gate of 0.213 um2 against the leaf's 0.852 um2: a prototype run on P6's routed database left five level nets at antenna ratios of 522 to 641 on met3. A buf_8 in front of P6's two antenna pins (an sdlclkp_4 SCE and GATE, 0.159 um2) cleared them in the same run, and two diode rounds cleared the rest.
- The resizer's hold repair on the extracted parasitics put a dlygate4sd3_1 (1.32 ns at ss) on dm_ready's shared net, where it took the setup room of every endpoint behind it.

Trials of the ECO fix stage
---------------------------

Each version below ran on the database of P7's ECO stage with the final stage after it; the figures are from the project's checks on ``6_final_slow.spef`` and ``6_final_fast.spef`` and, where named, sign-off.

.. list-table::
   :header-rows: 1

   * - Version (commit)
     - Result
     - What it led to
   * - 1 (b612b34)
     - slew met, hold met at both corners with the flow's constraints; functional setup -0.15 ns at u_stream_out/free_entries[4] (the resizer's dlygate4sd3_1 on dm_ready's net and two dlymetal6s2s_1 whose fall delay the table left out) and -0.06 ns at scan_out[0]; insertion 5.035 ns and skew 0.837 ns, with u_bank5's clk0 behind a pad (its leaf was padded for its early registers)
     - hold cells only at the endpoints, from the slower edge with the late derate; pads after the leaf, where the leaf's latest sink allows
   * - 2 (739f86f)
     - insertion 4.861 ns, skew 0.808 ns (4.053 to 4.861 ns): the earliest sinks are read-data registers, whose leaves it left alone; read-clock lead at ff 0.032 ns (missed) at u_bank7's skid_valid_q, which its name test did not take for a skid register. Its sign-off run was stopped after 13 minutes.
     - read leaves padded while their lead on clk0 stays 0.3 ns at ss; skid registers named as the check names them
   * - 3 (029ad16)
     - stopped in the fill step: three cells that the setup repair had grown stayed locked in the legalization and overlapped their neighbours (``DPL-0033``)
     - resized cells are legalized with the new ones
   * - 4 (6e40c4f), of record
     - see below
     -

Routes
------

The ECO stage took 49 minutes. Its clock rebalance and repair counts read as P6's (latest sink 5.184 ns against 5.182 ns, 22 pads removed; 579 buffers in 557 nets on the new global route), and its detailed route converged from 71,493 markers to 0 in 10 passes. The antenna rounds:

.. list-table::
   :header-rows: 1

   * - Pass
     - Markers, first to last
     - Antenna nets after it
     - Clock nets lifted
   * - detailed route
     - 71,493 to 0
     - 465
     -
   * - antenna round 1
     - 20,486 to 0
     - 42
     - 15 nets, 257 guides
   * - antenna round 2
     - 2,941 to 0
     - 7
     - 3 nets, 60 guides
   * - antenna round 3
     - 673 to 0
     - 1
     - 1 net, 26 guides

The ECO fix stage of record took 14 minutes with its extraction::

    worst slack max 0.14
    worst slack min -0.22
    [WARNING FLW-0966] ECO fix: hold at u_stream_out/free_entries[2]$_DFF_PN0_/D (0.267 and 0.266 ns needed at ss and ff with the margin, 0.591 ns of setup room) stays short.
    [WARNING FLW-0966] ECO fix: hold at u_stream_out/free_entries[3]$_DFF_PN0_/D (0.060 and 0.200 ns needed at ss and ff with the margin, 0.485 ns of setup room) stays short.
    [WARNING FLW-0966] ECO fix: hold at u_stream_out/free_entries[4]$_DFF_PN1_/D (-0.012 and 0.193 ns needed at ss and ff with the margin, 0.368 ns of setup room) stays short.
    [INFO RSZ-0051] Resized 9 instances: 9 up, 0 up match, 0 down, 0 VT
    [INFO FLW-0955] ECO fix, timing: latest clock pin 4.861 ns, 38 leaf buffers before 4.241 ns padded with 41 clkbuf_16, 10 left for their late sinks or read registers; 19 nets over the slew limit, 19 repeaters; 22 hold endpoints within 0.05 ns, 22 delay cells; 82 pads, repeaters and hold cells held during the setup repair; 90 cells new, resized or moved, 182 nets routed again, 577 guides of 48 non-leaf clock nets moved to met3 and met4.
    [INFO FLW-0957] ECO fix: 4 nets over the antenna ratio after the timing round.
    [INFO FLW-0955] ECO fix, antennas: 4 antenna pins buffered, 0 left to the diodes; 4 cells new, resized or moved, 8 nets routed again, 0 guides of 0 non-leaf clock nets moved to met3 and met4.
    [INFO FLW-0958] ECO fix, diode round 1: 1 nets over the antenna ratio.
    [INFO FLW-0958] ECO fix, diode round 2: 0 nets over the antenna ratio.

The detailed routes of the touched nets converged from 1,216, 82 and 128 markers to 0. The stage's closing timing lines read the extraction from before the edits and mean nothing for the rerouted nets.

Own checks on the final layout
------------------------------

``scripts/check_floorplan.py --routed``: outline, utilization (46.4%), macros, keepouts, reserved tracks, pins, read registers (54.0 um), padding, scan chains and routing layers pass; clock layers fail::

    FAIL clock_layers: 359 segments (2608.8 um) below met3 on 973 non-leaf clock nets, beside 3990 within 6.9 um of their pins, first: u_array.g_slice\[14\].g_present.slice_clk on met2 at (1568.3, 572.8)

``scripts/check_clock_tree.tcl`` with ``6_final_slow.spef`` and ``6_final_fast.spef``::

    FAIL insertion: 4.981 ns latest of 5943 sinks (limit 3.5 ns)
    FAIL skew: 0.892 ns, 4.089 to 4.981 ns (limit 0.7 ns)
    PASS read_clock: 634 read-data and skid registers, latest -0.227 ns against its clk0 at u_vmem.u_bank4/read_data[11]$_DFFE_PP_/CLK (limit -0.050 ns)
    PASS read_clock: 634 read-data and skid registers, latest -0.083 ns against its clk0 at u_vmem.u_bank4/read_data[11]$_DFFE_PP_/CLK (limit -0.050 ns)

The second read-clock line is the fast corner. Read the same way, P6's final layout gives 4.828 ns and 0.804 ns (with the final report's SPEF, 4.597 and 0.733 ns). The latest pin of P7 is u_bank1's clk0, behind two pads that the stage put after its leaf for its early read registers. By the ECO's extraction that clk0 was at 4.487 ns, and two pads as counted (0.36 ns) left it 14 ps within the latest pin; on the routed layout they added 0.47 ns to the leaf's registers and 0.49 ns to the clk0. ``scripts/scan_shift.sh`` passes on the final netlist (all eight chains), ``scripts/gated_share.py`` reads 99.1%, and ``scripts/idle_power.sh`` reads 0.0829 (idle 5.47 mW over busy 65.97 mW of standard-cell power).

Sign-off
--------

``signoff run signoff/salida_vdsp.toml -j 12 --record`` at commit fc8f686, on the final stage of 6e40c4f, took 51 minutes (``runs/pass7_signoff.txt``)::

    SIGNOFF OPEN salida_vdsp (not signed off): 27 passed; open: slack, electrical, faults; not applicable: frozen, rebuilt, levels, record
    OPEN  electrical   17 of 19 items passed, 695 s
            fail slew/func/ss_100C_1v60: 3 pins over; worst u_vmem.u_bank1/u_macro/addr0[8] 0.9417 ns (at most 0.75), u_vmem.u_bank1/u_macro/addr0[6] 0.8861 ns (at most 0.75)
            fail slew/shift/ss_100C_1v60: 3 pins over; worst u_vmem.u_bank1/u_macro/addr0[8] 0.9417 ns (at most 0.75), u_vmem.u_bank1/u_macro/addr0[6] 0.8861 ns (at most 0.75)
    OPEN  slack        43 of 45 items passed, 697 s
            fail hold/shift/tt_025C_1v80: -0.010431 ns (at least 0), dm_ready to u_stream_out/free_entries[4]$_DFF_PN1_/D; 1 of 12993 endpoints miss, by 0.01043 ns in all
            fail hold/shift/ff_n40C_1v95: -0.091564 ns (at least 0), dm_ready to u_stream_out/free_entries[4]$_DFF_PN1_/D; 3 of 12993 endpoints miss, by 0.1617 ns in all
    OPEN  faults       5 of 6 items passed, 780 s
            error clock_wire_below_met3: the command fails without the fault: check_floorplan: 1 items failed; see /var/cache/salida_vdsp/build/signoff/salida_vdsp/faults/clean-00f98ba0.log

Every check that misses has its row in signoff/pending; antenna passes now, and so do grid, ir, clocks, routing, DRC and LVS. Power at full load reads 129.66 mW, static IR drop 0.034% (VDD, 0.61 mV) and 0.024% (VSS, 0.42 mV).

The first sign-off run on this layout, at commit 6e40c4f with P6's pending rows (``signoff_first.log`` kept beside the run's results, not in the repository), read the same slack and electrical figures and failed antenna on its stale row (``nothing fails under the pending row salida_vdsp:antenna: remove the row``); it was stopped after its timing checks, the rows were brought to P7's figures at fc8f686, and the run of record followed.

Worst path of each mode, corner and check, from sign-off's ``timing/MODE/CORNER/sta.tsv``:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ns), endpoint, startpoint
     - Hold (ns), endpoint, startpoint
   * - func, ss
     - +0.082, u_seq g_loop[2] count gate GATE, u_cstore dout0[21]
     - +0.224, u_bank1 csb0, u_bank1/select_n_q
   * - func, tt
     - +2.697, u_seq g_loop[0] count gate GATE, u_cstore dout0[27]
     - +0.055, u_bank1 addr0[4], u_bank1/address_q[4]
   * - func, ff
     - +3.778, same as tt
     - +0.020, same as tt
   * - shift, ss
     - +6.207, an antenna diode, core_rst_n
     - +0.203, u_stream_out/free_entries[4]/D, dm_ready
   * - shift, tt
     - +9.396, same as ss
     - -0.010, same as ss
   * - shift, ff
     - +10.768, same as ss
     - -0.092, same as ss

.. list-table::
   :header-rows: 1

   * - Figure
     - P6
     - P7
   * - Func setup at ss
     - +0.179 ns
     - +0.082 ns
   * - Func hold at ff
     - +0.057 ns
     - +0.020 ns
   * - Shift hold (dm_ready)
     - -0.21 ns at ss, tt and ff (1, 4 and 4 endpoints)
     - met at ss; -0.010 ns at tt (1), -0.092 ns at ff (3)
   * - Slew misses at ss, pins (diodes counted)
     - 179
     - 3
   * - Antenna nets
     - 2
     - 0
   * - Insertion, skew at ss, sign-off's extraction rules (own check)
     - 4.83, 0.804 ns
     - 4.98, 0.892 ns
   * - Read-clock lead at ss and ff, same extraction (own check)
     - 0.192, 0.070 ns
     - 0.227, 0.083 ns
   * - Non-leaf clock wire below met3 beyond the pins' climb
     - 529 segments, 4.9 mm
     - 359 segments, 2.6 mm
   * - Idle-power ratio
     - 8.33%
     - 8.29%
   * - Power at full load
     - 129.23 mW
     - 129.66 mW

Diagnosis
---------

- Slew, antenna and functional timing: the fix stage on the extracted layout closes what the ECO's estimate-based repair left. Slew misses fell from 179 pins to 3, and those 3 are its own: buf_1 hold cells for SRAM address pins, legalized below the macro's corner 190 um from pins on its side edge. A hold cell for a macro pin needs the drive for that wire.
- The pads made the skew worse. The earliest sinks are read-data registers, whose lead on their clk0 leaves little room, and u_bank1's clk0 shares its leaf with them; the pad delay counted (0.18 ns a pad) was under what the routed leaf nets gave (0.47 to 0.49 ns for two at u_bank1). Measured delay at the routed load, and a margin on the latest pin, are the next step; the insertion target of 3.5 ns needs a shorter tree in any case.
- Insertion: P6's analysis stands, and sign-off's extraction adds 0.23 ns to it. The port with its buf_2 driver through the 416 um channel and the root take 0.97 to 1.25 ns before the chains, against the plan's 0.15 ns at the port; the chains to the bottom row 1.8 ns; gate, level and leaf 1.2 ns; and each clk0 a clkbuf_4 more. No cell can stand at the pin: the channel between u_bank1 and u_bank2 is blocked and has no rows.
- dm_ready's shift hold is met at ss and short at tt and ff. A delay cell costs the slow corner's functional setup 3.2 to 3.7 times what it gives the fast corner's hold, and the endpoints have 0.37 to 0.59 ns of setup room; a shorter tree lowers the capture clock at both corners and the mean arrival with it, which opens the window.
- Clock layers: 2.6 mm remain below met3 on non-leaf nets although every guide of theirs is lifted before each detailed route; which of them the router lays off its guides and which are pin access beyond one routing cell was not read.

Open
----

- Clock tree: insertion 4.98 ns and skew 0.892 ns against 3.5 and 0.7 ns.
- Shift hold at dm_ready, -0.092 ns at ff (3 endpoints) and -0.010 ns at tt (1).
- Slew at three SRAM address pins behind buf_1 hold cells.
- Non-leaf clock wire below met3, 2.6 mm.
- ``duplicates`` on this change: the diode rounds of ``flow/eco_fix.tcl`` repeat those of ``flow/eco.tcl`` with the guide lift; joining them in ``flow/eco_common.tcl`` changes the ECO stage's inputs and waits for the next pass that reruns it. ``fix_xy`` has the shape of ``clock_pin_xy`` in ``flow/clock_trunk.tcl`` (database units against microns).
- The tree stage holds the delay chains before their supply pins are connected; the final stage joins them.
- ``flow/clock_rebalance.tcl`` repeats the pad removal of ``flow/useful_skew.tcl`` and the tree-walk helpers of ``flow/clock_balance.tcl``.
