Salida-VDSP design specification
================================

Salida-VDSP is the vector DSP of the demodulator. A sequencer fetches microcode from a 512-word control store and issues one vector operation per cycle to the slice array, sixteen slices in the built design. Operands come from eight vector banks through a 16-lane crossbar, results go back through a shuffle-exchange stage, and a coefficient memory broadcasts twiddles and code constants to all slices. Samples and configuration packets enter on the front-end port at the west edge, and results leave on the demapper port at the east edge.

What is seen at the ports and registers is defined by the interface specification, and it wins wherever this note differs from it.

We implement one flat level, ``salida_vdsp``, on sky130hd at 75 MHz. The ACS loop and the crossbar both span the slice array, and a partition boundary would cut a single-cycle path or a 256-bit bus.

Names
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Name
   * - top module
     - ``salida_vdsp``
   * - slice count
     - parameter ``SLICES``, 16 by default and in the built design, accepted 8 to 16
   * - clocks (SDC names = ports)
     - ``core_clk`` 13.333 ns, ``fe_clk`` 27.344 ns
   * - modes
     - ``func``, and ``shift`` with both clocks at 50 ns and ``scan_en`` and ``test_mode`` high
   * - macro instances
     - ``u_cstore``, ``u_bank0`` to ``u_bank7``, ``u_coef``
   * - sign-off configuration
     - ``signoff/salida_vdsp.toml``, which includes the locked limits

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Contents
   * - sequencer
     - ``vdsp_seq``
     - fetch, three nested zero-overhead loops, issue, hold decision, status
   * - address generators
     - ``vdsp_agu`` (two)
     - stride, modulo and bit-reversed bank addresses, one for reads and one for writes
   * - vector memory
     - ``vdsp_vmem``
     - eight banks, bank arbitration, pin, read-data and skid registers
   * - coefficient memory
     - ``vdsp_cmem``
     - one bank, ``CPTR`` and the broadcast register
   * - datapath
     - ``vdsp_array``
     - groups the crossbar, the slices, the path metrics and the shuffle-exchange
   * - crossbar
     - ``vdsp_xbar``
     - 16 lanes of 16 bits, any lane to any slice, two register stages (X1, X2)
   * - slice
     - ``vdsp_slice`` (``SLICES``)
     - ``vdsp_mac`` (12x12 multiply, 32-bit accumulate, rounding, saturation), ``vdsp_acs`` (radix-2 butterfly, 8-bit modulo metrics), ``vdsp_gfmul`` (GF(2^8) multiply)
   * - path metrics
     - ``vdsp_metrics``
     - 64 x 8-bit metric store, 16 holding registers (22 from 11 to 15 slices, 24 from 8 to 10), fixed trellis wiring
   * - shuffle-exchange
     - ``vdsp_shuffle``
     - write-path modes of the SX stage, combinational into the write-data registers
   * - stream input
     - ``vdsp_stream_in``
     - ``fe_clk`` input register, asynchronous FIFO, packet parser
   * - stream output
     - ``vdsp_stream_out``
     - 16-entry result FIFO and the ``dm_*`` pin registers
   * - wrappers
     - ``vdsp_sram``, ``vdsp_clock_gate``, ``vdsp_sync``, ``vdsp_reset_sync``, ``vdsp_cdc_fifo``
     - SRAM macro with pin registers, ``sky130_fd_sc_hd__sdlclkp_4``, two-flop synchronizer, reset synchronizer with test bypass, Gray-pointer FIFO

Slices 4g to 4g+3 form complex MAC g. In E1 slice 4g compresses its partial products of ac with the negated ones of bd from slice 4g+1, and slice 4g+2 compresses ad with bc from slice 4g+3. The multiplier operands of slices 4g+2 and 4g+3 are therefore the lanes of slices 4g and 4g+1, and their lanes carry the addend. Each complex MAC keeps one accumulator for I and one for Q, each rounded and saturated once, and partner slices are placed side by side.

A build with ``SLICES`` below 16 has slices 0 to ``SLICES`` - 1 only. The crossbar drives no operand register for an absent slot, and the array fills each absent slot's result with that of the slot eight lower, so every bank still receives a result. Only slices below the ACS bound have a butterfly (slices 0 to 7 up to ten slices, 0 to 10 from 11 to 15), and a slice outside a complete group of four takes no part in ``CMAC``. The shuffle-exchange stage takes the ``CMAC`` words of a missing group from the group two lower and the ``ACS`` decisions of a slot at or above the bound from the slot eight lower. The interface specification gives the results. At 16 slices none of these generate branches is built.

Pipeline
--------

A vector operation has nine stages. Registers at the macro pins are loaded at the end of the stage before the one in which the macro samples them.

=====  =====  ==========================================================================
Stage  Cycle  Work
=====  =====  ==========================================================================
IS     0      decode, address generators, bank arbitration, load of the address registers
RA     1      pins driven, the macros sample the read at the edge that ends the cycle
RD     2      read data after the falling edge, captured by the read-data registers
X1     3      crossbar, first 4:1 level
X2     4      crossbar, second 4:1 level, slice operand registers, coefficient broadcast
E1     5      partial products and compression, branch metrics, GF multiply
E2     6      accumulate with the rounding preset, saturation, ACS, GF result
SX     7      format and shuffle-exchange, load of the write-data registers
WB     8      the macros sample the write at the edge that ends the cycle
=====  =====  ==========================================================================

The read of an operation issued in slot 0 is sampled at the edge that ends cycle 1, and its write at the edge that ends cycle 8. A later operation issued k slots after it samples its read at the edge that ends cycle k+1, and the two meet on one edge at k = 7. The conflict distance is 7, and a dependent operation may follow at 8. The interface specification gives the visible outcome of each distance.

The fetch address drives the control store's pins two cycles before IS, and the word is in its read-data register during IS. The next fetch address depends only on the program counter and the loop registers, so loops cost no issue slots.

The ACS loop is one cycle by architecture. Path-metric store, add, modulo compare, select and the fixed trellis wiring back to the store all lie in E2. The loop does not pass through the SRAMs, the bank crossbar or SX, because in back-to-back trellis operations SX carries the decision words of an earlier half-step. A 64-state step is two half-steps of 16 butterflies, and the first half-step's new metrics would overwrite metrics that the second still reads, for any split of the butterflies. The 16 holding registers keep them until the second half-step ends. From 8 to 10 slices a step is four quarter steps of eight butterflies on slices 0 to 7. The first two hold states 32 to 47 as before, and the third holds states 48 to 55 in a second set of eight registers, because the fourth still reads them. From 11 to 15 slices a step is three operations of 11, 11 and 10 butterflies on slices 0 to 10. The first two hold states 32 to 42 and 43 to 53 in 22 registers, and the third stores them with its own new metrics.

Memories
--------

All ten macros are ``sky130_sram_2kbyte_1rw1r_32x512_8`` (683.10 x 416.54 um). Only port 0 is used, because its data and most address pins lie on the long edge that faces the core. Port 1 is tied off (``csb1`` high, ``clk1`` and ``addr1`` low, ``dout1`` open).

==============  ==========================  ==========================================
Use             Instance                    Contents
==============  ==========================  ==========================================
control store   ``u_cstore``                512 microcode words
vector banks    ``u_bank0`` to ``u_bank7``  4096 complex samples, one 4K or two 2K symbols
coefficients    ``u_coef``                  512 twiddles and code constants
==============  ==========================  ==========================================

The macro samples its inputs at the rising edge, drives read data after the falling edge, and its model drives ``dout0`` unknown again just after the next rising edge. Address, chip-select, write-enable, mask and write-data registers therefore sit at the pins. The chip select is forced inactive while ``scan_en`` is high.

Each macro output has a read-data register and a skid register, in the banks, the control store and the coefficient memory alike.

- After a read, the read-data register captures ``dout0`` at the next rising edge when that edge ends an advancing cycle.
- When that edge ends a held cycle, the read-data register keeps the operand of the operation in X1, and the skid register captures ``dout0`` instead. The read-data register loads the skid register at the end of the next advancing cycle.
- A read dropped by a conflict leaves both registers unchanged.

The Liberty view of the macro is typical only. SRAM timing carries the 10% derate, and figures that rest on it are estimates. No cell meets the macro's 0.04 ns limit on input transition. The SDC therefore sets a realistic limit on those pins and sign-off lists them as macro pins.

Holds and arbitration
---------------------

The microcode schedule is static, and a bank conflict depends on the distance between two operations. One issue bubble could turn a correct schedule into a conflicting one. The pipeline therefore advances or holds as one.

- A hold is decided one cycle ahead and registered. In a held cycle the fine gates of all stages are off, the fetch stage included, and all macros are deselected for pipeline accesses. Spacing between operations does not change.
- The sources are a configuration word, a sample word whose bank is busy while the input buffer is half full and credit remains, and the result buffer when the words of the operations in flight with ``out`` set might not fit in it.
- A coefficient or register word lands in one held cycle. A control-store word or a ``LOOP0`` to ``LOOP2`` write holds three cycles, and the two words already fetched are fetched again.
- ``WAIT`` is not a hold. It issues empty slots until all earlier operations have written back, then stops issue until the samples are available, which leaves the banks free for sample writes.

Each bank serves one access per cycle. The write of the operation in WB and the read of the operation in RA come from the schedule, and a sample write goes to bank ``SPTR[2:0]`` only in a cycle in which neither uses it. When a read and a write of one bank fall in one cycle, the write is performed, the read is dropped and ``CONFLICT`` is set.

Clocks and resets
-----------------

``core_clk`` clocks the whole core, the macros and the read side of the input FIFO. ``fe_clk`` clocks only the input register and the FIFO's write side. The two are asynchronous. The crossings are the FIFO's Gray pointers, its data words (read only under the synchronized write pointer) and the resets. Each crossing is bounded in the SDC by a maximum delay of at most 13.333 ns, with its reason beside it.

A reset of either domain clears the whole FIFO and the packet parser, because clearing one pointer alone would replay or skip words. Each side combines both reset pins through synchronizers on its clock, four in all.

=================  ========  ==========  ==================  ====================  ============================================
Synchronizer       Clock     Pin         Asserted            Clears                Registers
=================  ========  ==========  ==================  ====================  ============================================
core reset         core_clk  core_rst_n  asynchronously      asynchronously        the whole core, FIFO read side and parser
core copy          core_clk  fe_rst_n    at a core_clk edge  at a core_clk edge    FIFO read side and parser
front-end copy     fe_clk    core_rst_n  at an fe_clk edge   at an fe_clk edge     input register, FIFO write side, ``fe_ready``
front-end reset    fe_clk    fe_rst_n    asynchronously      asynchronously        input register, FIFO write side, ``fe_ready``
=================  ========  ==========  ==================  ====================  ============================================

All four release at an edge of the clock they sit on, and ``test_mode`` bypasses all four. A cross-domain copy is asserted through the synchronizer and acts as a synchronous clear, because the registers it clears feed registers of a domain that keeps running (the sequencer's credit, count and hold, the SRAM pin registers, the FIFO entries). Its path is then ordinary data, timed at setup and hold in every mode, where an asynchronous clear would reach those registers through clear-to-output arcs that static timing leaves out by default. The clock gates of the parser and of the FIFO's write pointer open for the clear. The pointer synchronizers are reset only by their own side's reset, and they follow the other side's pointer, which a clear holds at zero for longer than their stages. A front-end reset must not change the write pointer that the core side samples before the core copy has stopped the parser, because a torn pointer would let the parser take a word that was never written. The write pointer therefore crosses to ``core_clk`` through three stages, one more than the core copy. The pin reaches the copy's first stage within the SDC's 13.333 ns bound less setup, while the cleared pointer leaves the write side only after two clear-to-output arcs. The copy's first stage therefore takes the reset at most one edge after the pointer's first stage takes the cleared pointer, whether it resolves late or its input arrives later. Its clear then acts, at the latest, at the first edge at which the third stage lets the parser pop, and the clear wins over the pop.

The read pointer crosses to ``fe_clk`` through two stages. A core reset clears it at once, so the front-end side can see the cleared pointer one edge before its copy clears the write side. Its only effect is on ``fe_ready`` inside the window in which the interface specification discards a word taken (Resets), and the read side reads nothing while it is in reset.

The minimum low time of either pin is set by the slower clock. The far copy asserts up to three ``fe_clk`` periods after the pin falls (two stages, and one more when the first stage goes metastable). One more period keeps both sides of the FIFO in reset together before either releases. That is 4 x 27.344 = 109.4 ns, and the interface specification states 110 ns, alone or together. The ``core_clk`` copy of ``fe_rst_n`` asserts within 3 x 13.333 = 40 ns.

Clock gating and idle
---------------------

Clock gating has two levels, all through ``vdsp_clock_gate`` with ``scan_en`` on its test enable. A coarse gate is placed at its unit and is enabled by that unit's pending work. It closes only after the unit's last operation has left it. A unit that spans the band gets one coarse gate for each region, so that no gate drives a branch longer than its region: each macro wrapper has its own gate in its strip, and each slice has its own gate.

======================  ==================================================================
Coarse gate             Open while
======================  ==================================================================
sequencer               not halted, or a START or configuration word is waiting
control store wrapper   as the sequencer
vector bank wrapper     an access to that bank is pending, its pin registers are active, or its read word or skid register is full (one gate for each bank)
coefficient memory      a ``MAC`` or ``CMAC`` is in IS to X2, or a coefficient word is waiting (the unit and its wrapper)
crossbar                an operation is in X1 or X2, or a pattern register is written
slice                   an operation is in E1 or E2 (one gate for each slice)
path metrics            an ``ACS`` operation is in E2
stream input            the FIFO is not empty, or a packet is being parsed
stream output           the result FIFO is not empty, a word is pushed, or ``dm_valid`` is high
======================  ==================================================================

Fine gates from register enables, the pipeline advance included, sit below the coarse gates and drive their registers directly. Three groups of fine gates take the ungated clock instead, because their registers lie far from any coarse gate of their unit and each gate's enable implies the unit's: the crossbar's X2 operand registers (one gate for each slice, at the slice), the vector memory's sample register, and the ``SHIFT`` and ``POLY`` registers. The stream pin registers, the pointer and reset synchronizers and the ``fe_valid`` wake-up run on ungated clocks. SX has no registers. Its result goes straight into the write-data registers of the vector memory.

Idle means no samples arriving and the sequencer halted, with nothing in flight and the result FIFO empty. All coarse gates are then closed, and only the trunk, the gate cells and the ungated registers toggle. Standard-cell power at idle must stay at or below 15% of that of the sustained workload, and at least 90% of the flops must sit behind a gate.

Test
----

Full scan with eight chains. No chain crosses a clock domain, and no lock-up latch is needed.

=======  ===========  ========================================================
Chain    Clock        Contents
=======  ===========  ========================================================
0 to 6   core_clk     the core registers, balanced in length
7        fe_clk       input register, FIFO write side, front-end synchronizers
=======  ===========  ========================================================

- No chain ends on the first stage of a synchronizer.
- ``test_mode`` bypasses the reset synchronizers, and ``scan_en`` deselects the macros.
- Datapath registers have no reset and map to ``sdfxtp`` (five signal pins). Control registers keep an asynchronous reset and map to ``sdfrtp``.
- Shift runs both clocks at 20 MHz. The chains are stitched by location after global placement.

Floorplan
---------

The outline is a 1.5:1 rectangle with five macros along the north edge and five along the south edge, port 0 toward the core. It is the larger of the outline that the macro rows need and the one that gives 45% utilization, and it is frozen with the RTL.

The macro rows set the core width, 5 x 683.10 + 4 x 20 = 3495.50 um, rounded up to the 0.46 um site grid, 3495.54 um. The ring outside the core is 10.12 um in x and 10.88 um (four rows) in y, so that the core origin and every rail lie on multiples of 0.68 um and keep the met3 tracks off the rails. The die is 3495.54 + 2 x 10.12 = 3515.78 um wide, and 3515.78 / 1.5 = 2343.85 um would be its height. The core height 2343.85 - 2 x 10.88 = 2322.09 um is rounded down to 853 rows of 2.72 um, 2320.16 um, which gives a die of 3515.78 x 2341.92 um (aspect 1.5012). The band between the macro rows is 2320.16 - 2 x 416.54 = 1487.08 um tall.

Utilization counts standard cells, taps and macros over the core, as the flow computes it. The core is 3495.54 x 2320.16 um = 8.110 mm2 and the ten macros are 10 x 683.10 x 416.54 um = 2.845 mm2, so 45% leaves 0.45 x 8.110 - 2.845 = 0.805 mm2 for standard cells and taps. If trial synthesis gives more, the 45% outline is the larger, with a core area of (cells + 2.845 mm2) / 0.45, and the floorplan is derived again from it.

==========  =====  =========  ===========
Instance    Row    x (um)     Orientation
==========  =====  =========  ===========
u_cstore    north  0          MY
u_bank0     north  703.10     R0
u_bank1     north  1406.20    R0
u_bank2     north  2109.30    R0
u_bank3     north  2812.40    R0
u_coef      south  0          R180
u_bank4     south  703.10     MX
u_bank5     south  1406.20    MX
u_bank6     south  2109.30    MX
u_bank7     south  2812.40    MX
==========  =====  =========  ===========

x is the macro's west edge from the core's west edge. The north row lies at y = 2320.16 - 416.54 = 1903.62 um and the south row at 0, both flush with the core edge. The west macros are mirrored so that their control pins (``clk0``, ``csb0``, ``web0``, ``addr0[8:2]``) face the 20 um channel to the first bank rather than the die edge. The channels carry those pins and the port-1 ties, and hold no standard cells except tie cells.

Placement inside the band follows the data.

- The slice array is a 4 x 4 grid of slices centred under the four bank columns, at x = (703.10 + 3495.50) / 2 = 2099.30 um, with the crossbar spread across its height. It spans at least 1.2 mm of the band at a low density, because it is sized for wires rather than cells.
- The pin, read-data and skid registers of each macro sit in a strip against its pin edge.
- The sequencer and address generators sit under the control store, the coefficient pipeline above the coefficient memory.
- ``vdsp_stream_in`` is at the west edge and ``vdsp_stream_out`` at the east edge.

Reserved tracks and routing capacity
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A row is 2.72 um and the met3 pitch is 0.68 um, so each row holds four met3 tracks, 0.34, 1.02, 1.70 and 2.38 um above its lower rail. The chip reserves the one at 1.02 um in each row between the macro rows, and the same phase continues on the two tracks that lie between the macro rows but beyond the last rows, just above the south macros (427.42 um from the die origin) and just below the north macros (1914.50 um). That makes 547 tracks, at y = 428.06 + 2.72 i um (i = 0 to 546) from the die origin, up to 1913.18 um. The floorplan script puts a minimum-width met3 obstruction on each of them across the full die width, before pins and routing, and west and east pins use the other tracks.

The via stacks from the met4 straps down to the rails cut the tracks at 0.34 and 2.38 um, and only the 1.70 um track carries a long east-west run, one per row or 1000 / 2.72 = 368 per mm. At least 256 read bits and 128 to 256 write bits cross the array's north-south midline. The 1.2 mm of array height gives 1200 / 2.72 = 441 clean met3 tracks, which carry all read bits and at least 185 write bits, and the rest fall to met1. Congestion is judged at global placement.

Padding and register strips
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each master with six or more signal pins, found by query from the library, gets one site of padding on each side in all placement and legalization steps. ``mux4`` (seven) and ``sdfrtp`` (six) are among them, while ``sdfxtp`` and ``mux2`` are not. The crossbar uses ``mux2`` and AND-OR forms of five or fewer pins where timing allows.

``dout0`` allows 27.56 fF. It drives two loads of about 1.6 fF (the skid register and the read-data register's input), which leaves 24.3 fF of wire, or 110 um at 0.22 fF/um on met3, the most capacitive signal layer. Read-data registers must therefore lie within 100 um of their pins. A strip holds 32 write-data, 4 mask, 9 address, 2 control, 32 read-data and 32 skid registers, 111 flops of 26.3 um2 with 32 ``mux2`` beside them, about 3,300 um2. Along the 450 um that port 0's pins span, at 60% density, that is 3,300 / (0.6 x 450) = 12 um, five rows deep.

Clock tree
----------

``core_clk`` enters on the north edge in the channel between ``u_bank1`` and ``u_bank2``, at x = 2099.30 um, right above the slice array. The sinks span 3.50 x 1.57 mm, from the macro clock pins 41.67 um inside each row. The trunk is minimum-width met4 and met3 with a ``clkbuf_16`` about every millimetre, at 0.48 ns/mm on met4 and 0.59 ns/mm on met3 at the slow corner. A wider wire only adds capacitance. Coarse gates sit at their units and fine gates drive their registers directly.

The farthest sinks are the read-data registers at the ``dout0[31]`` end of ``u_coef``, 1.95 mm west and 1.90 mm south of the entry.

- The trunk is 1.90 mm x 0.48 + 1.95 mm x 0.59 = 0.91 + 1.15 = 2.06 ns.
- Adding 0.15 ns at the port and 2 x 0.5 ns of gates gives 3.21 ns, or 3.37 ns with the 5% late derate.
- This leaves 0.13 ns against the 3.5 ns insertion limit. The ``u_coef`` clock pin itself is 3.36 mm away, 3.07 ns with the derate.

The skew limit of 0.7 ns puts all ``core_clk`` sinks, macro clock pins included, between 2.67 and 3.37 ns. Sinks near the entry reach about 1.4 ns unbalanced, and the tree must add about 1.3 ns to them. Non-leaf clock nets route on met3 and met4 only. Their wire below met3 is taken as pin access only where it lies within ``CLOCK_PIN_ACCESS_UM`` (flow/config.mk) of one of the net's own pin shapes. That reach holds the via stack at an access point and one met2 stub to the next met3 track, and it is derived beside the setting. Every other segment below met3 is a miss.

A read-data register's clock must arrive no later than its macro's ``clk0`` at every corner. The macro changes ``dout0`` just after its rising ``clk0`` edge, and its timing model has no arc for that change. The hold check cannot see a late register clock. Each ``clk0`` is therefore taken off the tree before it is built and fed afterwards through one ``clkbuf_4`` from the branch of the read register nearest the pin, so that it arrives one buffer after its strip's registers. A register clock much earlier than ``clk0`` shortens RD, which setup analysis does see.

``fe_clk`` enters on the west edge beside the stream input and has a small local tree.

Power grid
----------

========  ==========  ===========  ==============  ==============================
Layer     Direction   Width (um)   Pitch per net   Extent
========  ==========  ===========  ==============  ==============================
met1      horizontal  0.48         5.44            rails along the rows
met4      vertical    1.60         27.14           the band, clear of the macros
met5      horizontal  1.60         27.20           full width, across the macros
========  ==========  ===========  ==============  ==============================

The met5 straps join the met4 sides of each macro's supply ring. Signals use met1 to met4, and nothing but the grid uses met5. The block's supply pins ``VDD`` and ``VSS`` are the ends of the met5 straps on the west and east edges, where the chip grid joins, and the IR analysis feeds only there.

Static drop must stay at or below 3% per net, 54 mV at 1.80 V, with each SRAM taken as 5 mW. The worst point lies halfway between the west and east feeds. A strap fed at both ends drops I R / 8, where R = 0.0285 x 3515.78 / 1.60 = 62.6 ohm end to end (met5 at 0.0285 ohm per square). With 2320.16 / 27.20 = 85 straps per net, the lateral drop is 62.6 / (85 x 8) = 0.092 ohm times the block current. Each 100 mW of block power (56 mA) costs 5.1 mV there, and the vias, the rails and the macro rings keep most of the limit.

In the chip the drops add. The chip's grid drops from its pads to the strap ends, and the block drops from the strap ends to its cells. The 3% is the block's share, computed with ideal sources at the strap ends, and the chip must keep the strap ends within the chip's share. A strap fed at one end only drops I R / 2, four times as much, and both edges must be connected.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
   * - ``core_clk`` stage
     - 13.333 ns less 0.4 ns uncertainty, 5% derate, clock-to-Q and setup, about 11.5 ns of logic and wire at ss, 100 C, 1.60 V
   * - RD stage
     - half a period after the falling edge, less the derated SRAM clock-to-out, about 5.5 ns (estimate, typical-only SRAM model)
   * - ACS loop
     - one cycle across the array, about 1.2 mm of wire, about 6 to 7 ns
   * - ``fe_*`` ports
     - 13 ns outside of 27.344 ns, counted from ``fe_clk`` at the pin, 13.544 ns inside after the 0.8 ns uncertainty
   * - ``dm_*`` ports
     - 5.3 ns outside of 13.333 ns, counted from the mean register clock, 7.633 ns inside after the 0.4 ns uncertainty, for the path from ``dm_ready`` to the output load enable
   * - hold
     - 50 ps uncertainty, at ss and ff
   * - clock
     - insertion 3.5 ns, skew 0.7 ns, 3.37 ns budgeted at the farthest sink
   * - east-west routing
     - one clean met3 track per row between the macro rows, 368 per mm
   * - size
     - about 40,000 placed standard cells at 16 slices (estimate until trial synthesis), 0.808 mm2 at 45% in the macro-row outline
   * - IR drop
     - 3% per net, 0.092 ohm of lateral met5 per net
   * - latency
     - 9 cycles, issue to write-back, conflict distance 7
   * - throughput
     - per 1000 cycles at least 3,800 complex MACs, 15,200 butterflies and 15,200 GF(2^8) multiplies (95% of one operation per cycle). Below sixteen slices the same 95% applies to the interface specification's work per operation, for example 10,133 butterflies from 11 to 15 slices
   * - idle
     - standard-cell power at most 15% of full load, at least 90% of flops gated

Verification and sign-off
-------------------------

A Python reference model executes microcode at the operation level and generates the test cases. The self-checking testbench is written from the interface specification and runs the kernels, holds, conflicts, resets, stream back-pressure, back-to-back 4K symbols at the channel rate, the sustained workload that gives the activity for power, and an idle run. The verification plan lists each run.

Sign-off is ``signoff run signoff/salida_vdsp.toml``. CI runs ``signoff run --only lock,design,bench``, the flow through global placement (``make ci-flow``), ``signoff run --early`` on the placed database and ``scripts/check_floorplan.py``. Project scripts cover what sign-off does not measure.

.. list-table::
   :header-rows: 1

   * - Check
     - Targets
   * - ``scripts/check_floorplan.py``, in CI
     - utilization, keep-outs, pin sides, macro orientation, reserved-track obstructions, padding, scan chains, routing layers
   * - script after the clock tree, planned
     - insertion delay, skew, non-leaf clock layers, read-data register clock no later than ``clk0``
   * - script after routing, planned
     - no shape on a reserved track
   * - scripts/gated_share.py on a netlist
     - gated-flop share
   * - script on the workload and idle runs, planned
     - idle-power ratio
   * - scan simulation (Icarus), scripts/scan_shift.sh
     - shift through every chain
   * - four-state simulation (Icarus), scripts/fourstate.sh
     - no unknown control output after reset

No figure in this note comes from a run. The runs and their figures are recorded in runs/.
