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
- The ``dm_*`` budget counts from the mean ``core_clk`` arrival at the block's registers. The chip must clock the demapper's port registers at that arrival, which run P22 measures at 4.209 ns at ss and 1.491 ns at ff from the ``core_clk`` pin (``scripts/check_clock_tree.tcl`` on the final layout, sign-off's extraction rules).
- The ``fe_*`` budget counts from ``fe_clk`` at the block pin. The front end's 13 ns covers its launch, the route and its clock offset to that pin.
- ``scan_en`` and ``test_mode`` must be low in functional mode. In shift both clocks run at 20 MHz with both pins high.

Front-end buffer in 4K mode
---------------------------

In 4K mode one symbol fills all eight banks, and the block takes no samples while it runs the FFT and sends the readout. ``fe_ready`` then stays low for up to 20,700 ``core_clk`` cycles of each symbol, 276 us. At 9.142857 Msample/s the front end receives 276 us x 9.142857 Msample/s = 2,523.4 words in that time, and it must buffer at least 2,524 words on its side of the port. The interface specification, section Throughput and the 4K symbol, states these figures and plans the buffer at 2,560 words.

Clocks and resets
-----------------

- ``core_clk`` is 75 MHz and is shared with the demapper. On the final layout of run P22 its sinks arrive between 4.194 and 4.807 ns after the pin at ss (skew 0.613 ns), with a mean of 4.209 ns at the registers, and the mean is 1.491 ns at ff. The latest sinks are the SRAMs' clk0 pins, which must follow their read-data registers. The statement of work's 3.5 ns insertion target is missed, and the chip must budget the measured figure.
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

``make handoff`` writes the views of the final layout into ``build/handoff`` once ``make final`` has built it, and ``make handoff-views`` does the same on a results folder given by ``HANDOFF_RESULTS``. The views are build outputs and are not committed. The figures in this section were read from the views that ``make handoff-views JOBS=4`` wrote from run P22's final layout, on which ``scripts/check_handoff.py`` passed all 16 items (``runs/pass22.rst``).

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Made from
   * - GDS
     - ``salida_vdsp.gds``
     - the flow's final GDS, the routed database merged with the kit's cell and SRAM layouts
   * - LEF abstract
     - ``salida_vdsp.lef``
     - ``write_abstract_lef`` on the final database, over the covers and openings below
   * - Liberty
     - ``salida_vdsp_ss_100C_1v60.lib``, ``salida_vdsp_ff_n40C_1v95.lib``
     - ``write_timing_model`` in the functional mode, in a session of its own for each corner
   * - netlist
     - ``salida_vdsp.v``
     - the final Verilog netlist, without physical-only cells and without supply ports
   * - SPEF
     - ``salida_vdsp_ss_100C_1v60.spef``, ``salida_vdsp_ff_n40C_1v95.spef``
     - the final stage's extraction with the kit's maximum and minimum RC rules and its cut resistances
   * - SDC
     - ``salida_vdsp_func.sdc``, ``salida_vdsp_shift.sdc``
     - ``constraints/`` as committed

``scripts/handoff_views.tcl`` writes the abstract and the two models, and ``scripts/check_handoff.py`` ends the target and fails it on any item. It holds the LEF's size to the die, its pins and both models' pins to the netlist's ports in name and direction, the GDS top cell's box to the die, and the SDC copies to the committed files. It also checks that every signal pin is open at the die edge, that no met3 obstruction or pin comes within 0.45 um of a reserved track, that OpenSTA and Yosys read each model, that each port group has exactly the arcs in the table below, and that every clock-to-output and clock-tree delay is smaller at ff than at ss.

Abstract
~~~~~~~~

The abstract is a ``CLASS BLOCK`` macro of 3515.78 x 2341.92 um with its origin at the die's lower-left corner, 90 signal pins and the supply pins ``VDD`` and ``VSS``. Every layer from the wells to met5 is covered across the die, except for these openings:

- on met3, a slot along each of the 547 reserved tracks, 0.45 um to either side of the track's centre line, which is half the minimum width plus the minimum spacing;
- at each signal pin, its shape grown by its layer's minimum spacing.

The covers exist only in the session that writes the abstract, which also leaves out the database's own obstructions on the reserved tracks. The abstract is written without bloat, so a block shape that reached into an opening would show there as an obstruction of its own. In run P22's abstract none comes within 0.45 um of a reserved track. With the database's obstructions left out, the writer's default bloat of ten pitches still blocks all 547 reserved tracks along 98.9% of their length and leaves parts of li1 to met5 uncovered (li1 62.9%, met2 86.2%), and with no bloat and no covers it writes all five million shapes of the block (235 MB against 66 kB).

- The wire that enters each pin from the inside is written as an obstruction on the pin. The pins are open for 0.46 um from the die edge on the west side, 0.92 um on the east side and 1.02 um at ``core_clk``.
- ``VDD`` and ``VSS`` are written as the whole met5 straps with their end pieces, under the met5 cover. The chip joins them at the west and east edges.
- The abstract has no obstruction on the cut layers, which the writer never emits, no antenna figures on the pins, and ``core_clk`` has ``USE SIGNAL``.

Timing models
~~~~~~~~~~~~~

The models are written in the functional mode, in which the chip closes timing at 75 MHz. That mode holds ``scan_en`` and ``test_mode`` at 0 by case analysis, so those two pins have no arc. A Liberty cell carries one set of arcs, and the shift mode (20 MHz, 10 ns budgets from the pins) must be timed at the chip on the netlist and SPEF with ``salida_vdsp_shift.sdc``.

Each corner's model comes from a session that reads only that corner's cell Liberty, the SRAM's typical view and that corner's SPEF. The SDC follows the SPEF with ``::clock_tree_built`` set, as sign-off reads it, and every clock is propagated. The SDC's port budgets and loads take no part, because the writer sets them aside, and the SPEF is read once more just before the writer so that the output nets' parasitics lose those loads as well. A trial with both corners in one session gave the fast model the slow clock-to-output delays (4.990 ns at ``dm_data[0]``'s smallest load, against 1.695 ns in a session of its own), which would hide hold misses at the chip.

The SDC puts a ``buf_2`` at every input. Its delay would enter the clock latency and every input path (0.50 ns at ``core_clk`` at ss with the late derate), and the chip counts its own driver again from the model's pin capacitance. The session therefore takes the cell away from each input and keeps the slew it gave (0.660 ns at ``core_clk`` at ss, 0.283 ns at ff). Without this the setup arc of ``dm_ready`` comes out 0.43 ns too small at ss.

.. list-table::
   :header-rows: 1

   * - Ports
     - Arcs
   * - ``core_clk``, ``fe_clk``
     - clock pins with the earliest and latest sink latency (clock-tree path)
   * - ``fe_data``, ``fe_valid``, ``scan_in[7]``
     - setup and hold to the rising edge of ``fe_clk``
   * - ``dm_ready``, ``scan_in[6:0]``
     - setup and hold to the rising edge of ``core_clk``
   * - ``fe_ready``, ``scan_out[7]``
     - clock to output from ``fe_clk``, over the output load
   * - ``dm_data``, ``dm_valid``, ``scan_out[6:0]``
     - clock to output from ``core_clk``, over the output load
   * - ``core_rst_n``, ``fe_rst_n``
     - setup to the rising edges of both clocks
   * - ``scan_en``, ``test_mode``
     - none

From the ``core_clk`` pin the sinks arrive 3.525 to 4.109 ns later at ss and 1.221 to 1.468 ns later at ff (rising edge), with neither derate nor driver. The project's clock check reads 4.194 to 4.807 ns at ss on the same layout, with the 5% late derate and the ``buf_2`` at the pin.

The models cannot express the following:

- The writer takes the SDC's derates away, so the arcs carry neither the 5% early and late derate nor the SRAM's 10%. The chip must apply its own.
- Each check is one value at the session's input slews, and each output's table spans its load alone. Another input or clock slew at the chip shifts the arcs.
- Each output has one clock-to-output arc, from its latest arrival, which the chip uses for hold as well.
- Paths inside the block, the clock crossings included, are not modelled. They are signed off at block level.
- The reset pins get ordinary setup arcs to both clocks. Their release bound of one ``core_clk`` period without clock latency and their missing hold check are not expressed.
- ``VDD`` and ``VSS`` appear as input pins without capacitance, not as supply pins, and the netlist has no such ports.
- The cell's area is the sum of its instances (3,674,257.8 um2), not the die's 8,233,675.5 um2. The writer leaves the semicolon off that line, which OpenSTA and Yosys both accept.

The SRAM has only a typical Liberty view, which both corners use, so any arc that passed through a macro would be an estimate. Every port path starts or ends at a flip-flop, and both sessions find no path from an input into a macro or from a macro to an output (against 63 from inputs to registers and 42 from registers to outputs), so no model arc rests on an SRAM arc. Timing through the macros inside the block remains an estimate, as the specification states.

Netlist, SPEF and SDC
~~~~~~~~~~~~~~~~~~~~~

- The netlist has no supply ports or connections, so a chip LVS needs a netlist written with them, which is not among the views.
- A few nets of the flat netlist carry a slash in their names (``\u_vmem.u_bank3/net33480``), and the SPEF writes them with ``/`` as its divider. OpenROAD reads the SPEF as written and leaves only tie cells, dummy clock loads and unused SRAM outputs without parasitics (947 drivers). A trial on run P18's views with the divider turned into ``|`` lost the parasitics of more clock buffer outputs, mostly on the input FIFO's entry clocks (``runs/handoff1.rst``), so the SPEF must be read with ``/`` as written.
- Both SDC files source ``/opt/signoff/sdc.tcl``, whose ``at_mean_arrival`` chooses the reference register for the ``dm_*`` and scan budgets when the SDC is read on the layout, so the chip must read them with that file in place.
- The GDS has no metal fill, because fill could land on the reserved tracks.
