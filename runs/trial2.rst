Trial 2: placement with the final trial RTL
===========================================

Commit 13ce643 (RTL of ccbf30b) was synthesized, floorplanned and placed through detailed placement with timing repair at the slow and fast corners. The placement picture is ``trial2_place.png``.

Synthesis gave 95,413 cells, with 6,280 flip-flops and 217 clock gates, and 0.547 mm2 of cell area. At that area the 45% outline needs a core of 7.72 mm2, while the two macro rows need 3495.54 x 2320.16 um (8.11 mm2), so the macro rows set the die at 3515.78 x 2341.92 um. After placement the design holds 104,011 standard cells and 69,195 taps, and the flow reports 45% utilization. The eight scan chains hold 847 or 848 flops each on ``core_clk`` and 309 on ``fe_clk``.

Timing read with the functional SDC and placement parasitics, ideal clocks:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - func, ss_100C_1v60
     - +0.04 (TNS 0.00)
     - not read
   * - func, ff_n40C_1v95
     - +1.77
     - +0.06
   * - shift, ss_100C_1v60
     - +7.18
     - +0.32

Worst setup slack by stage at ss_100C_1v60 (every core_clk endpoint classed by the register it ends at; scan-data pins count with the register they belong to):

.. list-table::
   :header-rows: 1

   * - Stage or group
     - Worst slack (ns)
     - Endpoint
   * - fetch, control-store word to the loop logic and next address
     - +0.04
     - ``u_seq/g_loop[2].u_count_gate.u_cell/GATE``
   * - ``scan_out`` port (shift budget in func)
     - +0.35
     - ``scan_out[1]``
   * - SX, result word into the result buffer
     - +0.56
     - ``u_stream_out/g_entry[4].word[30]``
   * - RD, SRAM read and skid registers
     - +0.57
     - ``u_vmem.u_bank7/skid_valid_q``
   * - IS, decode, address generators, arbitration
     - +0.73
     - ``u_vmem.u_bank7/write_n_q``
   * - E1 and E2 slice stage registers
     - +0.98
     - ``u_array.g_slice[15].g_present.u_slice/stage[26]``
   * - SX, write data at the macros
     - +1.32
     - ``u_vmem.u_bank1/data_q[24]``
   * - E2, accumulate and saturate
     - +1.92
     - ``u_slice/u_mac/acc[19]`` of slice 7
   * - E2, ACS loop into the metric store
     - +2.41
     - ``u_array.u_metrics/g_store[14].value[5]``
   * - F2, control-store read register
     - +2.52
     - ``u_seq/u_cstore/read_data[3]``
   * - X2, crossbar select into the operand registers
     - +3.76
     - ``u_array.u_xbar/g_slice[7].g_present.value[0]``
   * - X1, bank words and coefficient broadcast
     - +6.64
     - ``u_array.u_xbar/g_bank[7].u_gate``

The worst setup path is still the control-store word into the loop logic, now at +0.04 ns, and the result word into the result buffer follows. Global routing after placement found no overflow (met1 27.8%, met2 21.5%, met3 12.2%, met4 7.9% of the derated capacity), so no congestion markers were written and there is no congestion picture. The met3 resource is cut by 28% by the reserved-track obstructions and the rail vias, as planned.

``signoff run --early`` on this placement passed lock, constrained, sdc, exceptions and the tap rule. ``scripts/check_floorplan.py`` passed every item at first, but it took the reserved tracks from the placement rows, and the rows stop short of the macros. Two tracks in the reserved phase lie between the macro rows beyond the last rows (428.06 um, 0.64 um above the south macros, and 1913.18 um, 1.32 um below the north macros), and this floorplan left them without an obstruction::

    FAIL reserved_tracks: 2 reserved tracks without a full-width obstruction, first at 428.060 um

Both the floorplan script and the check now take the reserved phase from the met3 track grid between the macro edges. A floorplan of the same RTL with the fix blocks 547 tracks, and the check passes on it::

    [INFO FLW-0911] Reserved met3 tracks blocked: 547, from 427.42 to 1914.5 um.
    PASS reserved_tracks: 547 tracks from 428.06 to 1913.18 um blocked across the die, no other met3 shape on them

The placement figures above come from the floorplan before the fix. The two added obstructions lie outside every placement row, so they move no cell.

Not run: the clock tree, routing, extraction and every later stage. The clock is ideal in all figures above, so clock skew, the read-register clock rule of the second review and the port budgets after the tree are not yet seen.
