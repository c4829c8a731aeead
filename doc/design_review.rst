Salida-VDSP design review
=========================

The architecture plan was reviewed against the statement of work before design work began, by working concrete cases through it and recomputing its budgets. Rows R1 to R13 are the faults found there. Rows S1 to S6 come from a second review of the refined plan before the RTL was written. The fixes are in the design specification and the interface specification, and the bench runs named below are runs of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - An in-place radix-2 stage issues one operation per cycle, even ones on banks 0 to 3 and odd ones on banks 4 to 7. One issue bubble (a configuration word, ``dm_ready`` low, the input FIFO half full) shifts all later operations by a slot, and the reads of the next six slots meet writes of their banks. Twelve butterflies use stale data.
     - serious
     - The pipeline advances or holds as one. The hold is registered a cycle ahead, turns off the fine gates of all stages and deselects the macros, and operation spacing stays fixed.
     - bench run ``fft``, with holds from all sources
   * - R2
     - A 64-state trellis step runs as two half-steps of 16 butterflies. The first half-step's new metrics overwrite old metrics that the second reads a cycle later, for any split of the butterflies. SX cannot carry the loop, because it carries the decision words of an earlier half-step.
     - serious
     - 16 x 8-bit holding registers and fixed trellis wiring in E2 (``vdsp_metrics``), outside SX.
     - bench run ``viterbi``
   * - R3
     - Slices 4g to 4g+3 form ac, bd, ad and bc, and each slice saturated its product alone. With a = b = c = 2047 and d = 2000, ac and bd saturate after a few taps, and the real part is 0 instead of 96,209 per tap.
     - serious
     - In E1 slice 4g compresses the negated partial products of slice 4g+1, and slice 4g+2 those of 4g+3. Each complex MAC rounds and saturates once for I and once for Q.
     - bench run ``cmac``
   * - R4
     - Address registers loaded at the end of IS are sampled at the end of the next cycle, and the data follows the falling edge after that. The planned nine stages were ten.
     - serious
     - Stages IS, RA, RD, X1, X2, E1, E2, SX, WB. Rounding becomes an accumulator preset and saturation moves into E2.
     - bench run ``workload`` (``op_latency_cycles`` at most 9), bench run ``conflict``
   * - R5
     - One 4K symbol fills all eight banks. The next symbol's samples arrive during the FFT and find no free word.
     - serious
     - No word is lost in the block. ``fe_ready`` stays low, and the interface specification states the longest low time and the front-end buffer (restated by S2).
     - bench run ``symbols4k``
   * - R6
     - An 8-deep FIFO has write pointer 6 and read pointer 3. ``fe_rst_n`` alone clears the write pointer, and the read side sees 13 words or a torn Gray value. ``core_rst_n`` alone clears the read pointer, words 0 to 2 are read again, and the cleared parser takes payload words as headers.
     - serious
     - Each side combines both reset pins through synchronizers on its clock, four in all, bypassed by ``test_mode``. ``fe_ready`` rises only once both sides are released.
     - bench run ``resets``
   * - R7
     - A registered ``dm_ready`` lets a word taken at one edge be taken again at the next. A registered ``fe_ready`` computed before the last free entry fills lets the next word overwrite an accepted one.
     - serious
     - ``dm_ready`` drives the output load enable and the FIFO pop directly. ``fe_ready`` falls while two entries are free.
     - bench run ``stream``
   * - R8
     - HALT with a MAC in E1 closes the slice and memory gates before its write-back. With results queued and ``dm_ready`` low, the output gate closes under ``dm_valid`` high. With the stream gate closed, the restart packet is never seen.
     - serious
     - Each coarse gate is enabled by its unit's pending work. Pin registers, synchronizers and the ``fe_valid`` wake-up run on ungated clocks.
     - bench run ``halt``
   * - R9
     - A loop body at 100 to 103 runs, and a packet rewrites word 101 while 100 is at IS. Words 101 and 102 are already fetched and issue in their old form, and a rewritten loop count has already served two fetches.
     - serious
     - Such a write holds three cycles and refetches the two fetched words.
     - bench run ``config``
   * - R10
     - From the entry between ``u_bank1`` and ``u_bank2`` the ``u_coef`` clock pin was 4.05 mm away. At 0.48 ns/mm on met4 and 0.59 ns/mm on met3 with two gate levels the path was about 3.75 ns, and a stock tree about 4 to 4.5 ns, against 3.5 ns.
     - serious
     - A designed minimum-width trunk with a ``clkbuf_16`` about every millimetre, coarse gates at their units, fine gates driving registers, and the west macros mirrored. The specification derives 3.37 ns at the farthest sink.
     - ``scripts/check_clock_tree.tcl`` after the tree and on the final layout. Open: run P2's designed tree (runs/pass2.rst) gives 4.94 ns insertion and 0.92 ns skew at ss with extracted parasitics (5.41 and 0.80 ns after the tree), against 8.04 and 2.34 ns in run P1. The port and its channel wire take 0.56 ns, each loaded ``clkbuf_16`` stage 0.45 to 0.65 ns, and the ``clk0`` feeds' padding sets the skew. Run P3 (runs/pass3.rst), the same tree after an ECO stage, gives 5.64 ns and 1.62 ns on the routed layout (5.41 and 0.80 ns after the tree), with u_bank5's read registers and clk0 latest. Run P4 (runs/pass4.rst), the same tree scripts, gives 5.22 ns and 0.95 ns on the routed layout. Run P5 (runs/pass5.rst), P4's tree with its padding taken out where the routed wires no longer need it, gives 4.99 ns and 0.735 ns. Run P6 (runs/pass6.rst) builds the trunk as one evenly spaced repeater chain per regional driver with two root buffers, and gives 4.60 ns and 0.733 ns on the routed layout, the macros' clk0 latest; the read-data registers lead their clk0 at both corners. In P6's sign-off paths the port and its root buffer take 1.03 ns and the coarse gate, fine gate and leaf buffer 0.76 to 1.2 ns; the remaining gap to 3.5 ns is open. Run P7 (runs/pass7.rst) measures with sign-off's extraction rules, which read P6's layout at 4.83 ns and 0.804 ns; its post-route pads for skew give 4.98 ns and 0.892 ns, the padded leaf of u_bank1's clk0 becoming the latest pin. No cell can stand at the pin, whose channel wire and buf_2 driver take about 0.45 ns against the plan's 0.15 ns at the port. Run P8 (runs/pass8.rst) counts the pads at their routed delay and gives 4.84 ns and 0.755 ns; its latest pin, u_coef's clk0, reaches the coarse gate at 3.12 ns, and the gates, level and leaf buffers and the clk0 buffer below it take 1.73 ns. Run P9 (runs/pass9.rst), not taken, fed the clk0 pins from above their leaf buffers and gave 4.90 ns and 0.81 ns, the clk0 lead pads being about three times slower at ss than at ff. Runs P11 and P12 (runs/pass11.rst, runs/pass12.rst) keep P8's tree and route the ECO again with the non-leaf clock nets first, and give 4.873 ns and 0.742 ns. Run P16 (runs/pass16.rst) keeps that tree and those routes. Its ECO fix stage counts the skew pads by P12's measured delays, and a trim round restores the read registers' lead on clk0. It gives 4.873 ns and 0.649 ns: the skew is met and the insertion delay is open. The latest pin is u_bank4's clk0. Its path runs through the port and channel (0.48 ns), a balancing clkbuf_2 (0.46 ns), five clkbuf_16 stages (2.25 ns), the gates, level and leaf buffers (1.24 ns) and the clk0 buffer (0.44 ns). Run P17 (runs/pass17.rst), not taken, shares one trunk level between the regional drivers and gives 4.680 ns and 0.660 ns, but its sign-off run fails on electrical and shift-hold items Run P18 (runs/pass18.rst), every stage again from synthesis with the same tree scripts, gives 4.815 ns and 0.691 ns.
   * - R11
     - In each row the met3 tracks 0.34 and 2.38 um above the rail are cut at the met4 straps and the 1.02 um track is reserved, leaving one clean track in four. At least 384 bits cross the array's midline east to west.
     - serious
     - The array and crossbar span at least 1.2 mm of the band at a low density, and the floorplan counts one clean met3 track per row.
     - global and detailed routing of run P2 (runs/pass2.rst): with capacity cuts of 0.45, 0.35, 0.1 and 0.1 on met1 to met4 the global route has no overflow (met3 at 32.8% of its derated capacity), and detailed routing converged to zero markers before the antenna round and to 10 after it. Run P1's global route with 0.05 cuts had left the detailed router 113,746 markers. In run P3 the antenna diodes go in on the global route, detailed routing converges to zero markers, and after the ECO stage the layout is clean in sign-off's routing, DRC and LVS, with 4 antenna nets open. Run P4's ECO stage routes the whole design again; its global route has no overflow, and sign-off's routing, antenna, DRC and LVS are clean. Run P5's ECO repairs slew and setup on the new global route before the detailed route, with the same clean routing, antenna, DRC and LVS. Run P6's global route after its new tree has no overflow (met3 at 33.3%), and its layout is clean in routing and LVS with 2 antenna nets open (runs/pass6.rst). Run P7 keeps P6's routes and ECO, and its post-route fixes reroute only the nets they touch; its layout is clean in routing, antennas, DRC and LVS (runs/pass7.rst). Run P8 keeps P7's routes and is clean in the same checks (runs/pass8.rst). Runs P11 and P12 route the non-leaf clock nets first and alone on met3 and met4 behind met1 and met2 blockages and every other net around them; their layouts are clean in routing, antennas, DRC and LVS, with no non-leaf clock wire below met3 (runs/pass11.rst, runs/pass12.rst)
   * - R12
     - ``u_cstore`` in R0 and ``u_coef`` in MX put ``clk0``, ``csb0``, ``web0`` and ``addr0[8:2]`` on the core's west boundary, reachable only through the 10 um ring.
     - minor
     - ``u_cstore`` in MY and ``u_coef`` in R180.
     - ``scripts/check_floorplan.py`` in CI
   * - R13
     - ``dout0`` allows 27.56 fF, and read-data registers 300 um away put 46 to 66 fF of wire on it.
     - minor
     - Read-data registers within 100 um of the pins.
     - ``scripts/check_floorplan.py`` (read_registers): run P2 places every read-data and skid register within 41.5 um of its pin, in a fenced strip. Open: sign-off's capacitance check (electrical) of run P2 finds 63 ``dout0`` pins over their 27.56 fF at ss (up to 45.7 fF), and the worst drives a buffer that the repair placed between the pin and its registers. In run P3 the ECO stage repairs on the extracted layout, the read registers lie within 55.3 um. Open: 26 ``dout0`` pins are still over their 27.56 fF at ss (up to 76.6 fF on u_bank5), among 44 capacitance misses of sign-off. In run P4 the ECO repairs on the slow corner's extraction, the registers lie within 47.1 um, and 10 ``dout0`` pins remain over (up to 38.0 fF). In runs P5 to P8 the ECO's buffering sees the new global route's wires: no ``dout0`` pin is over its capacitance at any corner, and the registers lie within 47.1 um (P5) and 54.0 um (P6 to P8). Run P11 left u_bank5's dout0[2] at 51.7 fF, with 182 um of wire to an antenna buffer beside the far pin; run P12 puts that buffer beside the macro and has no ``dout0`` pin over (runs/pass11.rst, runs/pass12.rst)
   * - S1
     - The operation in X1 takes its operand from the read-data registers. A read word that arrives in a held cycle either overwrites that operand or is lost, because the macro output does not survive the next rising edge.
     - serious
     - A skid register at each macro output (banks, control store, coefficient memory) takes the word in a held cycle and passes it on at the next advancing edge.
     - bench run ``fft``, back-to-back reads of one bank with a hold between them
   * - S2
     - Without an addend the sums of a butterfly take extra operations, and the 4K FFT keeps the input closed longer than the plan's 10,000 cycles. The planned front-end buffer of about 1,250 words overflows.
     - serious
     - ``CMAC`` takes an addend and does two butterflies per operation. The interface specification restates the stall (up to 20,700 cycles) and the buffer (at least 2,524 words, planned at 2,560).
     - bench run ``symbols4k``
   * - S3
     - ``WAIT`` stopped issue with earlier operations still in the pipeline and froze them. The next samples then overwrote words that those operations had yet to read or write.
     - serious
     - ``WAIT`` first issues empty slots until all earlier operations have written back, then stops issue.
     - bench run ``halt``
   * - S4
     - An asynchronous assertion of one domain's reset changed, in mid-cycle, logic that fed running registers of the other domain.
     - serious
     - The cross-domain half of each reset is asserted and released through a synchronizer on the receiving clock, and it clears its registers synchronously, so that its paths are timed as data.
     - bench run ``resets``, assertion swept over the clock phase; ``scripts/reset_paths.tcl`` reports the slack of every path from each cross-domain copy on the final layout
   * - S5
     - Clock skew can let a read-data register capture after its macro's ``clk0`` edge, when ``dout0`` has started to change. The macro's timing model has no arc for that change, and the hold check cannot see it.
     - serious
     - Open. The rule (read-data register clock no later than its macro's ``clk0`` at every corner) is in the design specification, section Clock tree.
     - ``scripts/check_clock_tree.tcl`` (read_clock item); the stock tree of run C1 misses by 0.51 ns
   * - S6
     - The plan put the conflict at a read eight slots after a write of the same bank and required nine for a dependent read. The read sampled on the write edge is the one seven slots later, and eight is enough.
     - serious
     - Distance 7 in the interface specification, the reference model and the bench.
     - bench run ``conflict`` (distances 6, 7 and 8)

The table gives no results. The outcome of each covering run is recorded in runs/.

Open weaknesses
---------------

These were found by reasoning and by unit benches after the reviews, and stay listed until a run or a change closes them.

- The control-store word read after the falling edge feeds the LOOP and JUMP decode and the next fetch address in half a cycle. It is the worst setup path at placement (+0.04 ns in run T2) and after the tree of run P1 (-1.48 ns), where the control store is clocked about 2 ns after the sequencer's registers. It rests on the SRAM's typical-only model.
- The front-end side may take a word for up to three ``fe_clk`` edges after ``core_rst_n`` falls, and discards it with the packet that the reset cuts off. The interface specification states this window.
- Synthesis keeps 38 flip-flops that load nothing (for example the low four bits of each coefficient half in ``u_cmem.coef_data`` and parts of the SX control word), and the placer removes them. The RTL should drop these bits.

A front-end reset whose core copy takes the pin one ``core_clk`` edge after the write pointer's synchronizer takes the cleared pointer cannot make the parser take a stale FIFO entry. The write pointer crosses through three stages, one more than the copy, so the copy's clear acts no later than the first pop that the cleared pointer allows (design specification, Clocks and resets). The run ``resets_late_copy`` (``make resets-late-copy``) holds the copy one edge late in mid-packet and between packets. A copy two edges late would still let one entry through, and the bound on the pin's path rules that out.
