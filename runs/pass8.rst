Eighth full pass (P8)
=====================

P8 runs the ECO fix and final stages again on P7's ECO database, with a hold repair that may act ahead of the endpoint, stronger hold cells at macro pins and a measured pad delay for the skew pads, and then the whole sign-off. Synthesis through the ECO stage are P7's (ECO with the inputs of b612b34), which ``make final`` kept by their records. The ECO fix and final stages ran with the inputs of commit 1ac6a14 (16:50 to 17:11), and the sign-off run at that commit took 48 minutes. Figures are at ss_100C_1v60 for setup and ff_n40C_1v95 for hold unless a line says otherwise.

What changed
------------

All changes are in ``flow/eco_fix.tcl``.

- Hold: a miss gets its delay cells in front of one pin of its worst path, the endpoint where its setup room allows, or else the pin nearest to it whose worst setup path through that pin leaves room. In P7 the cells went in front of the endpoint only, and u_stream_out's free_entries[4] stayed 0.092 ns short at ff with 0.12 ns of setup room at its D pin, while u_stream_out/_3221_/A2 on the same hold path had 0.93 ns (read on P7's final layout with the flow's constraints). Each endpoint is tried up to three times, so that a second short branch to it is covered as well.
- Hold cells at macro pins: the cell that drives a macro pin is a _2 (buf_2 or clkdlybuf4s*_2), counted at 45 fF at ss and 25 fF at ff from the kit's Liberty tables. In P7, buf_1 cells legalized below the macro's corner drove 190 um up its side edge and left three SRAM address pins at 0.89 to 0.94 ns.
- Skew pads: counted at 0.25 ns each, as P7's routed leaf nets gave (0.49 ns for two pads after u_bank1's leaf), instead of 0.18 ns.

The ECO fix stage's log::

    [INFO FLW-0955] ECO fix, timing: latest clock pin 4.861 ns, 35 leaf buffers before 4.241 ns padded with 35 clkbuf_16, 13 left for their late sinks or read registers; 19 nets over the slew limit, 19 repeaters; 19 hold endpoints within 0.05 ns, 22 delay cells, 3 picks ahead of the endpoint; 76 pads, repeaters and hold cells held during the setup repair; 84 cells new, resized or moved, 170 nets routed again, 422 guides of 40 non-leaf clock nets moved to met3 and met4.
    [INFO FLW-0957] ECO fix: 4 nets over the antenna ratio after the timing round.
    [INFO FLW-0955] ECO fix, antennas: 4 antenna pins buffered, 0 left to the diodes; 4 cells new, resized or moved, 8 nets routed again, 0 guides of 0 non-leaf clock nets moved to met3 and met4.
    [INFO FLW-0958] ECO fix, diode round 1: 1 nets over the antenna ratio.
    [INFO FLW-0958] ECO fix, diode round 2: 0 nets over the antenna ratio.

No hold endpoint was left short (no ``FLW-0966``). The detailed routes of the touched nets converged from 1,195 markers to 0 in the timing round.

Sign-off
--------

``signoff run signoff/salida_vdsp.toml -j 12 --record`` at commit 1ac6a14 (``runs/pass8_signoff.txt``)::

    PASS  electrical   19 of 19 items passed, 626 s
    PASS  slack        45 of 45 items passed, 627 s
    OPEN  faults       5 of 6 items passed, 755 s
            error clock_wire_below_met3: the command fails without the fault: check_floorplan: 1 items failed
    SIGNOFF OPEN salida_vdsp (not signed off): 29 passed; open: faults; not applicable: frozen, rebuilt, levels, record

Worst path of each mode, corner and check, from sign-off's ``timing/MODE/CORNER/sta.tsv``:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ns), endpoint, startpoint
     - Hold (ns), endpoint, startpoint
   * - func, ss
     - +0.082, u_seq g_loop[2] count gate GATE, u_cstore dout0[21]
     - +0.332, u_xbar g_bank[0].value[24]/D, u_bank0/read_data[24]
   * - func, tt
     - +2.697, u_seq g_loop[0] count gate GATE, u_cstore dout0[27]
     - +0.149, u_bank2 addr0[7], u_bank2/address_q[7]
   * - func, ff
     - +3.778, same as tt
     - +0.078, g_slice[3] stage[33]/SCD, g_slice[2] stage[45]
   * - shift, ss
     - +6.207, an antenna diode, core_rst_n
     - +0.332, same as func
   * - shift, tt
     - +9.396, same as ss
     - +0.117, u_stream_out/write_count[4]/D, dm_ready
   * - shift, ff
     - +10.768, same as ss
     - +0.060, u_stream_out g_entry[8] gate clone GATE, dm_ready

.. list-table::
   :header-rows: 1

   * - Figure
     - P7
     - P8
   * - Func setup at ss
     - +0.082 ns
     - +0.082 ns
   * - Func hold at ff
     - +0.020 ns
     - +0.078 ns
   * - Shift hold (dm_ready)
     - met at ss; -0.010 ns at tt (1), -0.092 ns at ff (3)
     - +0.060 ns at ff, met at every corner
   * - Slew misses at ss, pins
     - 3
     - 0
   * - Insertion, skew at ss, sign-off's extraction rules (own check)
     - 4.981, 0.892 ns
     - 4.844, 0.755 ns
   * - Read-clock lead at ss and ff, same extraction (own check)
     - 0.227, 0.083 ns
     - 0.227, 0.081 ns
   * - Non-leaf clock wire below met3 beyond the pins' climb
     - 359 segments, 2.6 mm
     - 351 segments, 2.56 mm
   * - Idle-power ratio
     - 8.29%
     - 8.30%
   * - Power at full load
     - 129.66 mW
     - 129.59 mW

DRC, LVS, routing, antennas, grid, IR drop, clocks and every timing and electrical item pass.

Own checks on the final layout
------------------------------

``scripts/check_floorplan.py --routed``: outline, utilization (46.4%), macros, keepouts, reserved tracks, pins, read registers (54.0 um), padding, scan chains and routing layers pass; clock layers fail::

    FAIL clock_layers: 351 segments (2563.5 um) below met3 on 967 non-leaf clock nets, beside 3984 within 6.9 um of their pins, first: u_array.g_slice\[14\].g_present.slice_clk on met2 at (1568.3, 572.8)

``scripts/check_clock_tree.tcl`` with ``6_final_slow.spef`` and ``6_final_fast.spef``::

    FAIL insertion: 4.844 ns latest of 5943 sinks (limit 3.5 ns)
    FAIL skew: 0.755 ns, 4.088 to 4.844 ns (limit 0.7 ns)
    PASS read_clock: 634 read-data and skid registers, latest -0.227 ns against its clk0 at u_vmem.u_bank4/read_data[11]$_DFFE_PP_/CLK (limit -0.050 ns)
    PASS read_clock: 634 read-data and skid registers, latest -0.081 ns against its clk0 at u_vmem.u_bank6/skid_q[17]$_DFFE_PP_/CLK (limit -0.050 ns)

The second read-clock line is the fast corner. ``scripts/scan_shift.sh`` passes on the final netlist (all eight chains, 1,104-bit pattern), ``scripts/gated_share.py`` reads 99.1%, ``scripts/idle_power.sh`` reads 0.0830 (idle 5.47 mW over busy 65.90 mW of standard-cell power), and ``scripts/fourstate.sh`` passes.

Diagnosis
---------

- Shift hold at dm_ready: the three misses of P7 were all behind u_stream_out/_3221_, an o21bai_1 whose A2 input lies on their fast hold paths and off their slow setup paths. The cells now stand in front of such pins, and the fast corner's hold is met with 0.06 ns to spare while functional setup at ss stays at +0.082 ns.
- Insertion: the latest pin is u_coef's clk0 in the south-west macro, 3.37 mm (Manhattan) from the port. Its path, read on P8's final layout at ss: the port and its channel wire 0.47 ns, two entry buffers 1.06 ns, three trunk stages 1.58 ns to the coarse gate's clock pin at 3.12 ns, then the coarse gate 0.48 ns, the level buffer 0.39 ns, the leaf 0.37 ns and the clk0 buffer (a clkbuf_4) with its wire to the pin 0.49 ns. Below the trunk the gates and buffers take 1.73 ns, so the 3.5 ns target needs fewer stages there (for instance the clk0 feed taken ahead of the leaf, with the read registers' lead kept by their own leaf) as well as a shorter entry.
- Skew: pads counted at their routed delay no longer overshoot the latest pin. The earliest sinks are read-data registers at 4.088 ns, whose leaves stay unpadded to keep their lead on clk0, so the skew stays 0.055 ns over its target until the latest pin comes down.
- Clock layers: 248 of the 351 segments are shorter than 10 um, such as a 4.2 um met2 jog between two met4 runs of u_array.g_slice[14]'s slice_clk, inside a lifted met4 guide and 30 um from the nearest pin. 265 segments (1.62 mm) lie inside the nets' met3 or met4 guides and 72 (0.85 mm) outside every guide of their net. The router takes no layer range for a single net, so guides alone do not keep these nets on met3 and met4.
- A probe on P8's routed database (not part of the flow) removed the wires of the 152 non-leaf clock nets with such segments and routed them again with the router's layer range set to met3 and met4 (``set_routing_layers``, which the detailed router applies to every net, and the pins' climbs need met1 and met2). Its markers went from 6,007 to 4,530 and 4,315 in three passes, nearly all met3 shorts and spacing, and it was stopped as not converging.

After the run
-------------

The antenna diode rounds, repeated in ``flow/eco.tcl`` and ``flow/eco_fix.tcl``, were joined into one procedure in ``flow/eco_common.tcl`` (log lines ``FLW-0981`` and ``FLW-0984`` for both stages). The ECO and ECO fix stages ran again with the joined code in a build folder of their own (18:10 to 19:00, twelve threads as in the flow), and both wrote the same layout as before: the DEF of each database, written by OpenROAD and compared without its header comments, matched P7's ECO database and P8's ECO fix database. The fill and final stages take only that database from them, so P8's final layout and its sign-off stand for the joined code.

Open
----

- Clock tree: insertion 4.844 ns and skew 0.755 ns against 3.5 and 0.7 ns.
- Clock layers: 2.56 mm below met3 on non-leaf nets, and with it the clock-layer fault of sign-off's faults check.
