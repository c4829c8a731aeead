Twelfth full pass (P12)
=======================

P12 runs the ECO fix and final stages again with the inputs of commit 41b5a9a, on P11's ECO database (``make final`` kept synthesis through the ECO's clock repair rounds by their records), and then the whole sign-off. The stages ran from 11:08 to 11:39; the sign-off run followed at commit de49cbd, which changes only the records. Figures are at ss_100C_1v60 for setup and ff_n40C_1v95 for hold unless a line says otherwise.

What changed
------------

``flow/eco_fix.tcl``: a net over the antenna ratio that a macro output drives gets the ECO fix stage's buf_8 beside the macro's pin, taking over all the net's loads, instead of beside the far pin (``runs/pass11.rst``, diagnosis of the capacitance miss). ``signoff/pending``: the rows of the faults check and of the clock layers are removed, because both pass on P11's layout.

The ECO fix stage's log matches P11's in every figure (the same 25 skew pads, 24 repeaters, 26 hold cells and 2 antenna buffers, and the same clock repair rounds: 7 nets with 1.0 um windows, 8 markers on 2 of them, then those 2 with 3.0 um windows, 0 markers). u_bank5's dout0[2] now drives 49 um of wire to the antenna buffer (P11: 182 um and the buffer at the far pin).

Own checks on the final layout
------------------------------

``scripts/check_floorplan.py --routed``: every item passes::

    PASS utilization: 46.4% (cells 0.8290 mm2, taps 0.0866 mm2, macros 2.8454 mm2; fill and decap 4.2662 mm2 not counted, core 8.1102 mm2)
    PASS clock_layers: 0 segments (0.0 um) below met3 on 957 non-leaf clock nets, beside 3656 within 6.9 um of their pins
    check_floorplan: 0 items failed

``scripts/check_clock_tree.tcl`` with ``6_final_slow.spef`` and ``6_final_fast.spef``::

    FAIL insertion: 4.873 ns latest of 5943 sinks (limit 3.5 ns)
    FAIL skew: 0.742 ns, 4.131 to 4.873 ns (limit 0.7 ns)
    PASS read_clock: 634 read-data and skid registers, latest -0.201 ns against its clk0 at u_vmem.u_bank2/skid_q[7]$_DFFE_PP_/CLK (limit -0.050 ns)
    PASS read_clock: 634 read-data and skid registers, latest -0.073 ns against its clk0 at u_vmem.u_bank2/skid_q[7]$_DFFE_PP_/CLK (limit -0.050 ns)

The second read-clock line is the fast corner.

``scripts/scan_shift.sh`` passes on the final netlist (all eight chains, 1,104-bit pattern), ``scripts/gated_share.py`` reads 99.1%, ``scripts/idle_power.sh`` reads 0.0833 (idle 5.49 mW over busy 65.87 mW of standard-cell power), and ``scripts/fourstate.sh`` passes.

Sign-off
--------

``signoff run signoff/salida_vdsp.toml -j 12 --record`` at commit de49cbd, 57 minutes (``runs/pass12_signoff.txt``)::

    PASS  antenna      1 of 1 items passed, 386 s
    PASS  electrical   19 of 19 items passed, 810 s
    PASS  slack        45 of 45 items passed, 812 s
    PASS  routing      6 of 6 items passed, 1210 s
    PASS  lvs          10 of 10 items passed, 1442 s
    PASS  drc          3 of 3 items passed, 2504 s
    PASS  faults       6 of 6 items passed, 907 s
    SIGNOFF PASS salida_vdsp: 30 passed; not applicable: frozen, rebuilt, levels, record

Worst path of each mode, corner and check, from sign-off's ``timing/MODE/CORNER/sta.tsv`` (register and macro paths; at tt and ff the functional worst setup is the scan_out[0] output budget, +1.428 and +1.936 ns):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ns), endpoint, startpoint
     - Hold (ns), endpoint, startpoint
   * - func, ss
     - +0.057, u_seq g_loop[2] count gate GATE, u_cstore dout0[26]
     - +0.273, u_xbar g_bank[0].value[24]/D, u_bank0/read_data[24]
   * - func, tt
     - +2.692, u_seq g_loop[0] count gate GATE, u_cstore dout0[27]
     - +0.141, same as ss
   * - func, ff
     - +3.773, u_seq g_loop[2] count gate GATE, u_cstore dout0[27]
     - +0.060, same as ss
   * - shift, ss
     - +6.191, an antenna diode, core_rst_n
     - +0.273, same as func
   * - shift, tt
     - +9.392, same as ss
     - +0.102, u_stream_out/write_count[3]/D, dm_ready
   * - shift, ff
     - +10.765, same as ss
     - +0.054, same as tt

.. list-table::
   :header-rows: 1

   * - Figure
     - P8
     - P12
   * - Func setup at ss
     - +0.082 ns
     - +0.057 ns
   * - Func hold at ff
     - +0.078 ns
     - +0.060 ns
   * - Shift hold (dm_ready) at ff
     - +0.060 ns
     - +0.054 ns
   * - Insertion, skew at ss, sign-off's extraction rules (own check)
     - 4.844, 0.755 ns
     - 4.873, 0.742 ns
   * - Read-clock lead at ss and ff, same extraction (own check)
     - 0.227, 0.081 ns
     - 0.201, 0.073 ns
   * - Non-leaf clock wire below met3 beyond the pins' climb
     - 351 segments, 2.56 mm
     - 0
   * - Idle-power ratio
     - 8.30%
     - 8.33%
   * - Power at full load
     - 129.59 mW
     - 129.55 mW

Open
----

- Clock tree: insertion 4.873 ns and skew 0.742 ns against 3.5 and 0.7 ns (own check, ``scripts/check_clock_tree.tcl``; sign-off's clock checks pass). The ECO fix stage padded 25 early leaves and left 16 for their late sinks or their read registers' lead on clk0.
- The faults check has six items in this run (seven in P11's, whose extra item was the stale pending row).
