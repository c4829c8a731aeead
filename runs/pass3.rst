Third full pass (P3)
====================

P3 takes the frozen RTL (commit a1c4cae) through the flow again, from synthesis to GDS, and adds an ECO stage on the routed database. Synthesis, floorplan and placement are the same as in P2 and came out the same (45.1% placed, WNS -0.05 ns with ideal clocks, no padding miss). The flow up to detailed routing is that of commit 86e9193, and the ECO and final stages are those of commit 93141e5 (the landing commit only adds ``global_route.tcl`` to the ECO stage's input list in ``flow/flow.mk``). Figures are at ss_100C_1v60 for setup and ff_n40C_1v95 for hold unless a line says otherwise.

What changed
------------

- Scan inputs. The locked limits time the scan inputs in shift mode from the pin, and P2's layout was repaired with them counted from the mean register arrival, so shift-mode hold missed by 3.49 ns. Implementation runs now time them from the pin (``constraints/salida_vdsp_func.sdc``, flow branch), and ``flow/scan_port_delay.tcl`` sizes each input's delay chain for both corners. The slow corner needs more delay than the fast one, because its tree is about twice as long.
- Repair after the tree. The clones of the clock gates share their original's enable net across the unit, and no repair had seen those nets (9.3 ns of slew at sign-off in P2). ``flow/post_cts.tcl`` runs ``repair_design`` with 20% slew and load margins before the timing repair.
- Antenna repair on the global route. ``repair_antennas -iterations 5 -ratio_margin 30`` now runs in the hook after global routing, followed by legalization with the padding and an incremental global route. A trial on P2's tree showed that it legalizes cleanly at the present density.
- ECO stage (``make eco``, ``flow/eco_extract.tcl`` and ``flow/eco.tcl``). It extracts the routed database, repairs slew, load, hold and setup on the extracted parasitics, legalizes new and resized cells and the antenna diodes with the padding while every other cell is locked, removes the wires of every net that an edit touched, gives all nets fresh guides and routes again, then runs up to three antenna rounds.

Tool behaviour found on the way
-------------------------------

Four faults of the installed OpenROAD stopped the ECO stage before it ran through. Each has a workaround in the scripts.

- Extraction rewrites the wires of the database. On P2's routed database, ``extract_parasitics`` cut the wire-decoder operations from 4,700,655 to 2,401,827 and added 120,136 junctions. A detailed route in the same session then read 1,237,445 markers (784,345 met2 shorts). Extraction now runs in a session of its own that writes only the SPEF.
- The router misreads a turn whose next point carries a wire extension and stops with ``DRT-1010 Unsupported non-orthogonal wire`` on a diagonal that the database does not hold. The ECO removes the wires of such nets (1,244 in P3) and routes them again.
- On the guides that a routed database holds, the router crashed in its guide processing (an assertion in ``GuideProcessor::genGuides``), with an incremental global route of the changed nets and without one. With a fresh global route of all nets it runs and keeps the remaining wires.
- That global route reports overflow on about 100 gcells beside the macro pins (the routed wires count against it), and the router then refuses the congested guides of the diodes' nets (``DRT-0352``). The marks are taken off before each pass.
- The stage scripts of the flow apply ``DONT_USE_CELLS`` themselves. The first complete ECO run did not, its repair chose ``probec_p_8`` cells, and the final stage's grid check stopped on an unconnected supply pin (``PSM-0069``). The ECO now sets the list.

Clock tree and global route
---------------------------

The tree is built as in P2. At placement parasitics it gives::

    FAIL insertion: 5.406 ns latest of 5943 sinks (limit 3.5 ns)
    FAIL skew: 0.798 ns, 4.608 to 5.406 ns (limit 0.7 ns)
    PASS read_clock: 634 read-data and skid registers, latest -0.173 ns against its clk0

The repair after the tree found 482 slew and 83 capacitance violations (364 buffers, 413 cells resized), and the timing repair left setup at -0.26 ns (TNS -1.05 ns) and hold at +0.11 ns against P2's -0.67 ns. The scan inputs got 2 to 5 delay cells each (27 in all). The global route has no overflow (met1 45.7%, met2 34.8%, met3 32.8%, met4 14.6% of the derated capacity). The antenna repair on it found 1,949 nets over the ratio and left 74 by its estimate, with 18,078 diodes and 1,879 jumpers in five rounds.

Detailed routing and ECO
------------------------

Detailed routing converged to 0 markers in 7 passes, and the antenna round after it (741 diodes) to 0 in 9 passes, with 18 antenna nets left. The stage took 31 minutes against P2's 75, because the diodes were already in place.

The ECO stage read the extracted layout with the flow's SDC (nominal extraction rules, both corners) as follows::

    worst slack max -0.43
    worst slack min -0.06
    wire37620/A                             0.75    3.17   -2.42 (VIOLATED)
    scan_delay_scan_in_6_037847/X           0.10    0.21   -0.11 (VIOLATED)

``repair_design`` found 239 slew, 13 capacitance and 1 fanout violations (117 buffers, 131 cells resized), the hold repair 11 endpoints (13 buffers, +0.063 ns), and the setup repair ended at -0.035 ns on two count-gate enables. New nets carry no parasitics in this session, so these two figures are estimates. The worst slew was the wire behind ``scan_in[6]``'s delay chain, whose first register lies in slice 13. The buffer that the repair put there took out 3 ns of delay, so the hold repair had to add it back, and it could do so only once the stage gave the scan inputs no setup budget (see ``flow/eco.tcl``).

The stage changed 2,482 cells and removed the wires of 2,180 nets (1,238 of them for their wire extensions)::

    [INFO FLW-0980] ECO: 2482 cells new, resized or moved; 2180 nets touched, 2050 wires removed.
    [WARNING GRT-0115] Global routing finished with congestion.

.. list-table::
   :header-rows: 1

   * - Pass
     - Markers, first to last
     - Antenna nets after it
     - Diodes added
   * - ECO route
     - 14,784 to 0 in 8 passes
     - 125
     - none
   * - antenna round 1
     - 9,302 to 0 in 7 passes
     - 15
     - 858
   * - antenna round 2
     - 1,359 to 0 in 5 passes
     - 8
     - 85
   * - antenna round 3
     - 615 to 0 in 4 passes
     - 4
     - 50

A first version of the antenna rounds left every diode free in the legalization. It moved routed diodes by up to 15 um and stopped the router with ``DRT-0206`` (a pin of ``net371`` not reached). The rounds now lock every cell that was there before them. The ECO stage and the final stage took 40 minutes together.


Sign-off
--------

``signoff run signoff/salida_vdsp.toml -j 12 --record`` on P3's final layout took about 65 minutes (DRC 46) and ended::

    SIGNOFF FAIL salida_vdsp (not signed off): 22 passed; failed: routing, drc, lvs, clocks; open: antenna, slack, electrical, faults; not applicable: frozen, rebuilt, levels, record

Its lines for the open and failed checks::

    OPEN  antenna      0 of 1 items passed
          fail nets: 4 nets break an antenna rule: u_vmem.u_bank4/skid_q[11] on met1 ... (ratio 463.47, at most 400.00),
          net22473 on met3 ... (ratio 4825.31, at most 4512.68), net38769 on met3 ... (ratio 9448.15, at most 7952.64) and 1 more
    OPEN  electrical   7 of 19 items passed
          fail slew/func/ss_100C_1v60: 1503 pins over; worst u_vmem.u_bank7/address_q[4]$_DFF_P_/D 5.432 ns (at most 0.75)
          fail capacitance/func/ss_100C_1v60: 44 pins over; worst wire38875/X 399.1 fF (at most 181.3)
    OPEN  slack        37 of 45 items passed
          fail setup/func/ss_100C_1v60: -4.7776 ns, scan_in[3] to u_array.g_slice[15].g_present.u_slice/stage[24]$_DFF_P_/SCD; 235 of 12988 endpoints miss
          fail hold/func/ss_100C_1v60: -0.17555 ns, u_vmem.u_bank5/read_data[19]$_DFFE_PP_/Q to u_vmem.u_bank5/read_data[2]$_DFFE_PP_/SCD; 6 of 12973 endpoints miss
          fail hold/func/ff_n40C_1v95: -0.040229 ns, same path; 7 of 12973 endpoints miss
          fail hold/shift/ss_100C_1v60: -2.7522 ns, dm_ready to u_stream_out/read_count[3]$_DFFE_PN0P_/D; 59 of 12963 endpoints miss
          fail hold/shift/ff_n40C_1v95: -1.068 ns, same path; 60 of 12963 endpoints miss
    FAIL  clocks       15 of 16 items passed
          fail port_skew/func/ss_100C_1v60/core_clk: 0.93865 ns (at most 0.5), u_vmem.u_bank5/skid_q[7]$_DFFE_PP_/CLK at 5.274, mean 4.336

Routing, LVS and DRC are clean, and each failed only because its P2 row was still in the pending list, which now drops them. The port-skew miss had no row and now has one. The clock-layer fault still cannot show its catch, because the clean layout fails that check. P2's shift-mode hold at the scan inputs (-3.49 ns) and functional hold at ``fe_data`` (-1.65 ns) are repaired.

.. list-table::
   :header-rows: 1

   * - Figure
     - P2
     - P3
   * - Router markers, DRC, LVS shorts
     - 10, 5, 3
     - 0, 0, 0
   * - Antenna nets
     - 245
     - 4
   * - Padding misses (final)
     - 20
     - 0
   * - Func setup at ss
     - -0.92 ns (count-gate enables)
     - -4.78 ns (scan inputs)
   * - Func hold at ss
     - -1.65 ns (fe_data)
     - -0.18 ns (scan-data pins)
   * - Shift hold at ss
     - -3.49 ns (scan_in)
     - -2.75 ns (dm_ready)
   * - Slew misses at ss
     - 1,744
     - 1,503
   * - Skew, insertion at ss (routed)
     - 0.92, 4.94 ns
     - 1.62, 5.64 ns
   * - Non-leaf clock segments below met3
     - 4,326
     - 4,389

The project's own checks on the final layout: utilization 46.1%, reserved tracks, padding (0 of 867), read registers (55.3 um), scan shift through every chain, gated share (99.1%) and the idle-power ratio (6.93%, 4.39 mW idle against 63.37 mW busy) pass; clock_layers, insertion and skew fail.

The functional setup miss comes from the SDC, not the layout. Implementation runs now time the scan inputs from the pin, and their delay chains and hold buffers hold shift-mode hold, but the functional SDC still gives the same inputs a 10 ns budget from the mean arrival at the 13.333 ns period. The scan-data pins are timed in that mode although ``scan_en`` is 0. Only the five worst paths were read, one per group; the other failing endpoints were not listed in this run. The shift-mode hold miss at ``dm_ready`` has the same kind of cause: the functional mode times the demapper port from the mean arrival, and the shift mode from the pin, and implementation runs repair only the first.

The skew grew from 0.80 ns after the tree to 1.62 ns on the routed layout. The registers span 4.02 to 5.24 ns, and the latest are u_bank5's read registers, whose branch runs through a gate clone, a level buffer, a leaf buffer and a pad (1.7 ns from the gate to clk0). Whether the ECO's rerouting of clock nets with wire extensions added to it was not checked.


Open
----

- Functional SDC: a scan-input budget that the shift-mode delay chains fit, and implementation runs that repair shift-mode hold at every input that the shift mode times from the pin (dm_ready and fe_data among them).
- Clock tree: insertion and skew, the clock-layer check, and port skew at u_bank5's skid registers.
- Electrical: a repair margin that covers the sign-off corners' extraction, the nets into u_bank7's address registers, and 26 ``dout0`` pins over their 27.56 fF (up to 76.6 fF).
- Antenna: 4 nets.

