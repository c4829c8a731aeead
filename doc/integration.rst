Salida-VDSP integration notes
=============================

Salida-VDSP is delivered as one hard block of 3515.78 x 2341.92 um, the outline derived in the design specification and frozen with the RTL. Its ten SRAM macros sit in rows along the north and south edges. The sample input faces the front end on the west edge, and the result output abuts the demapper on the east edge. Signals use met1 to met4, and the power grid uses met4 and met5. The block is placed in R0, because a mirror would swap the port edges or move the reserved tracks.

Ports and budgets
-----------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Outside budget (min, max)
     - Driver, load
   * - ``core_clk``
     - north, channel between ``u_bank1`` and ``u_bank2``
     -
     -
     -
   * - ``fe_clk``, ``core_rst_n``, ``fe_rst_n``
     - west
     -
     - resets asynchronous
     -
   * - ``fe_data``, ``fe_valid``, ``fe_ready``
     - west
     - ``fe_clk``
     - 0 and 13 ns, from ``fe_clk`` at the block pin
     - ``buf_2``, 20 fF
   * - ``dm_data``, ``dm_valid``, ``dm_ready``
     - east
     - ``core_clk``
     - 0 and 5.3 ns, from the mean clock arrival at the block's registers
     - ``buf_2``, 10 fF
   * - ``scan_en``, ``test_mode``, ``scan_in[7:0]``
     - west
     - shift mode
     - 0 and 10 ns at 50 ns, from the clock at the pin
     - ``buf_2``, 10 fF
   * - ``scan_out[7:0]``
     - east
     - shift mode
     - 0 and 10 ns at 50 ns, from the clock at the pin
     - ``buf_2``, 10 fF

The west and east pins are on met3, on the three tracks of each row that the chip does not reserve.

- All outputs come from registers at the pins, and all inputs except ``dm_ready`` go straight into registers at the pins.
- ``dm_ready`` acts in the cycle in which it is presented. It drives the load enable of the 33 output registers and the result FIFO's pop directly, and must reach the pin within 5.3 ns of the clock edge.
- The ``dm_*`` budget counts from the mean ``core_clk`` arrival at the block's registers. The chip must clock the demapper's port registers at that arrival, which run P18 measures at 4.145 ns at ss and 1.461 ns at ff from the ``core_clk`` pin (``scripts/check_clock_tree.tcl`` on the final layout, sign-off's extraction rules).
- The ``fe_*`` budget counts from ``fe_clk`` at the block pin. The front end's 13 ns covers its launch, the route and its clock offset to that pin.
- ``scan_en`` and ``test_mode`` must be low in functional mode. In shift both clocks run at 20 MHz with both pins high.

Front-end buffer in 4K mode
---------------------------

In 4K mode one symbol fills all eight banks, and the block takes no samples while it runs the FFT and sends the readout. ``fe_ready`` then stays low for up to 20,700 ``core_clk`` cycles of each symbol, 276 us. At 9.142857 Msample/s the front end receives 276 us x 9.142857 Msample/s = 2,523.4 words in that time, and it must buffer at least 2,524 words on its side of the port. The interface specification, section Throughput and the 4K symbol, states these figures and plans the buffer at 2,560 words.

Clocks and resets
-----------------

- ``core_clk`` is 75 MHz and is shared with the demapper. On run P18's final layout its sinks arrive between 4.125 and 4.815 ns after the pin at ss (skew 0.691 ns), with a mean of 4.145 ns at the registers, and the mean is 1.461 ns at ff. The statement of work's 3.5 ns insertion target is missed, and the chip must budget the measured figures.
- ``fe_clk`` is 36.57 MHz and needs no relation to ``core_clk``. The block synchronizes everything that crosses between them.
- Both resets are asserted low and may be asserted at any time, alone or together, with no sequencing. The minimum low time of each is 110 ns. Release is synchronized inside the block, and the chip needs no reset synchronizer for the block.
- ``fe_ready`` is low while either side is in reset, and ``dm_valid`` is low while the core is in reset and in the first cycle after it.
- With ``test_mode`` high the reset synchronizers are bypassed, and the reset pins act directly.

Routing over the block
----------------------

The chip's tuner-control routes cross the block from east to west on reserved met3 tracks between the macro rows. There is one in each placement row, 1.02 um above the row's lower rail.

=====================  ==========================================================
Item                   Value
=====================  ==========================================================
layer                  met3, horizontal
tracks                 y = 428.06 + 2.72 i um from the block origin, i = 0 to 546
count and span         547 tracks, y = 428.06 to 1913.18 um
extent                 the full block width, 0 to 3515.78 um, ring included
block origin           on the chip's 0.68 um met3 grid, with these tracks on the chip's reserved ones
=====================  ==========================================================

The LEF abstract carries no obstruction on these tracks. All met3 shapes of the block keep at least 0.45 um from a reserved track's centre line, and a minimum-width chip wire (0.30 um) on the track then meets the 0.30 um met3 spacing. The met3 obstruction that the floorplan places on the tracks inside the block's database is not written into the abstract.

Nothing else over the block is free. Elsewhere met1 to met4 carry the block's wiring, and met5 carries its grid.

Supply
------

The supply pins ``VDD`` and ``VSS`` are the ends of the met5 straps on the west and east edges, and the block has no others. The straps are 1.60 um wide with one of each net every 27.20 um, ``VDD`` and ``VSS`` alternating, which gives about 85 pins per net on each edge.

- The chip grid must join all strap ends on both edges. A strap fed from one end only has four times the lateral drop.
- The block's static IR limit is 3% per net, computed with ideal sources at the strap ends and each SRAM taken as 5 mW. This is the block's share only. The chip's grid drop from its pads to the strap ends adds to it and must fit the rest of the chip's budget.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Made from
   * - GDS
     - the routed database, merged with the kit's cell and SRAM layouts
   * - LEF abstract
     - ``write_abstract_lef`` on the routed database, without the reserved-track obstruction
   * - Liberty
     - ``write_timing_model``, one session for each corner (``ss_100C_1v60``, ``tt_025C_1v80``, ``ff_n40C_1v95``), from an SDC without the clock port's driving cell
   * - netlist
     - the final Verilog netlist of the routed database
   * - SPEF
     - ``extract_parasitics`` with the kit's rules, one file for each corner
   * - SDC
     - ``constraints/salida_vdsp_func.sdc`` and ``constraints/salida_vdsp_shift.sdc``, as committed

No make target builds these views yet. The GDS, the netlist and the SPEF files are written by the flow's final stage, and no LEF abstract or Liberty timing model has been built. The views are build outputs and are not committed, except the SDC files, which are sources. The SRAM's Liberty is typical only, so the block's Liberty and the figures taken from it are estimates.
