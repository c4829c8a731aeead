Salida-VDSP verification
========================

We verify the block at its ports. A reference model reads the same stream words as the block and gives the result words that must leave on ``dm_data``, in order. A generator runs the model and writes, for each run of the top-level testbench, a bench script and a file of expected results. The testbench replays the script against the RTL or a netlist and compares every result word. The model and the bench are written from the interface specification, not from the RTL.

Reference model
---------------

``model/vdsp_model.py`` executes microcode at the operation level. It counts issue slots, so the read of an operation (at the edge that ends its cycle 1) and its write (at the edge that ends its cycle 8) fall on known edges. A read issued fewer than 7 slots after a write of the same bank gets the old word, one issued 7 slots after it meets the write on one edge (the lanes of that bank keep their last word and ``CONFLICT`` is set), and one issued 8 or more slots after it gets the new word. The model keeps:

- the read-data register of each bank, which also feeds the lanes of banks that an operation does not read;
- the accumulators, the metric store with its holding registers, and the GF registers ``e`` and ``k``;
- both address generators, ``CPTR``, the credit and available counters, the sticky status bits and the three loop levels.

Holds are not modelled, because they never change a result.

The model takes the slice count (``Vdsp(slices=8)``, 16 by default, 8 to 16 accepted). Below 16 a slot at or above its class's boundary repeats the result, accumulator, GF registers and operand of the slot eight below it, a ``CMAC`` runs only its complete groups of four slices, and bit 0 of an ``ACS`` word selects a part of the trellis step. At 8 to 10 slices an ``ACS`` runs a quarter step on slices 0 to 7, with a second set of eight holding registers for states 48 to 55. At 11 to 15 it runs a third of a step on slices 0 to 10 in the order (0, 0), (0, 1), (1, 0), holds states 32 to 53 in 22 registers until the third part, and repeats slots 3 to 7 of its decision word in slots 11 to 15. There (1, 1) changes nothing and gives a decision word of 0.

Words whose value is not known are carried as unknown: memory that was never written, accumulators before ``clr``, GF registers before ``GFLD``, and everything that a core reset leaves undefined. A result word that depends on one stops the generator. So does a bank conflict that the case did not ask for, a conflict, ``GRANT`` or ``WAIT`` within eight slots after a ``STAT`` (which reads the status seven cycles after its issue), and two programs that overlap in the control store.

The model writes a sample as soon as there is credit for it. That is one of the orders that the specification allows, and no case reads a sample before its ``WAIT`` or reads the available count while samples are still on their way. A configuration word that arrives while a program runs lands in a slot that the specification leaves free. The model takes that slot as a parameter. Where the result depends on it, the generator runs the model for every slot and keeps each distinct outcome as an allowed one.

``model/vdsp_asm.py`` assembles microcode (one function for each class, and a program builder with labels for loop ends) and builds the five kinds of packet.

Cases
-----

``tests/gen_cases.py`` writes ``tests/cases/NAME.script.hex`` and ``tests/cases/NAME.expect.hex`` for every run, from fixed seeds. Run it with no arguments to write all of them, and commit the output with it. Each file starts with a comment line that names the generator, which ``$readmemh`` skips.

The script holds one 40-bit entry per line, an operation in bits 39:32 and its argument in bits 31:0.

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - Code
     - Operation
     - Action of the bench
   * - 00
     - END
     - print ``BENCH PASS`` and stop, if no section is open and every word was sent
   * - 01
     - SEND
     - queue one word for ``fe_data``
   * - 02
     - CYCLES
     - wait that many ``core_clk`` cycles
   * - 03
     - SENT
     - wait until every queued word has been taken
   * - 04
     - DMREADY
     - percentage of cycles with ``dm_ready`` high (100 keeps it high, 0 keeps it low)
   * - 05
     - FEVALID
     - percentage of ``fe_clk`` cycles in which a waiting word is offered
   * - 06
     - FERATE
     - one word enters the front-end buffer every that many ``fe_clk`` cycles (0: at once)
   * - 07
     - SECTION
     - start comparing result words against that section of the expect file
   * - 08
     - CHECK
     - wait until an allowed outcome is complete and ``dm_valid`` has been low for the given number of cycles (200 by default), then close the section
   * - 09, 0A
     - RESET, RELEASE
     - assert or release ``core_rst_n`` (bit 0) and ``fe_rst_n`` (bit 1). RESET also empties the front-end buffer
   * - 0B
     - DELAY
     - wait that many picoseconds
   * - 0C, 0D
     - MARK, ACCEPTED
     - note the count of taken words, and wait until that many more have been taken
   * - 0E
     - RESULTS
     - wait until the open section has received that many words
   * - 0F
     - TIMEOUT
     - watchdog in microseconds of simulated time (the first entry of every script)
   * - 10 to 15
     - FIGURE, RATE_FIRST, RATE_LAST, RATE_OPS, PROBE, PROBE_NEW
     - compute and print the figures below
   * - 16
     - FEWATCH
     - start or stop measuring the ``fe_ready`` low time and the front-end backlog
   * - 17
     - QUIET
     - while set, ``dm_valid`` must stay low and ``fe_ready`` high
   * - 18
     - STAMP
     - print the simulated time as a figure

The expect file holds 64-bit entries. A section header (``5e`` in bits 63:56) gives the number of allowed outcomes in bits 15:0 and flags in bits 31:16. Each outcome is a header (``ca``) with its length, followed by its words, each with a mask in bits 63:32 and a value in bits 31:0. The file ends with an entry ``ed``. The flags are:

- bit 0: the section ends early, and any prefix of an outcome is accepted (a core reset cuts off the results);
- bit 1: the outcome index counts sample words that were written before a reset, and must not exceed the words taken on ``fe_data`` before it, less the count in bits 15:8.

Testbench
---------

``tb/salida_vdsp_tb.sv`` holds one module, ``salida_vdsp_tb``, with the design instantiated once as ``dut``. A run is chosen by ``+test=NAME`` and loads its two files from ``tests/cases``. ``core_clk`` runs at ``+period_ns`` (13.333 ns by default) and ``fe_clk`` at 27.344 ns, with phases that do not line up. ``scan_en``, ``test_mode`` and ``scan_in`` are held at 0. Inputs change at rising edges and outputs are read at rising edges, before the design updates them. It builds with Verilator (``--binary --timing``).

The bench keeps a front-end buffer of words that have arrived but have not been taken. A word stays on ``fe_data`` with ``fe_valid`` high until it is taken. Results are compared as they arrive, against every outcome of the section that still matches, and the run fails at the first word that matches none. Besides the result words the bench checks the following rules of the interface specification on every cycle, once the first reset has acted:

- ``dm_valid`` and ``fe_ready`` are never unknown;
- a result word that was not taken is presented again, unchanged;
- ``fe_ready`` is low while ``fe_rst_n`` is asserted, and from the fourth ``fe_clk`` edge after ``core_rst_n`` is asserted;
- ``fe_ready`` rises within six ``fe_clk`` periods after the later reset release;
- ``dm_valid`` is low while ``core_rst_n`` is asserted and in the first cycle after its release, when ``dm_ready`` is already high;
- no result word arrives outside a section, and a section gets no word beyond its outcome.

Every run has a watchdog. A failure prints ``BENCH FAIL`` with the section, word, value received and value expected, raises ``$error`` and ends the run. The bench reads no signal inside ``dut``, and it writes no file.

Every memory, accumulator and register that a run uses is loaded through packets, and nothing is compared before the first reset. A run therefore does not depend on the start state, as gate-level simulation with random start values needs. Resets are asserted 20 ns after the start, because a reset that is low from time zero makes no edge, and a register behind a closed clock gate would then stay unset in simulation. The ``resets`` run releases its resets for the first 40 cycles and only then asserts both, for the minimum 110 ns.

Runs
----

Each run is one plusarg. The review identifiers are those of the Salida-VDSP design review.

.. list-table::
   :header-rows: 1
   :widths: 11 69 20

   * - Run
     - Content
     - Review cases
   * - ``cmac``
     - Complex MACs with a = b = c = 2047 and d = 2000, so that the Q accumulators saturate and the I part grows by 96,209 a tap. Accumulation over 297 taps with ``sub``, then a mix of ``clr``, ``add``, ``sub``, ``cinc`` and reuse of the lanes, all with ``SHIFT`` 0, 5, 11 and 15. Every operation sends a word. Last, ``MAC`` accumulations continue across ``CMAC``, ``MOVE``, GF and ``ACS`` operations, which must leave the accumulators that they do not name unchanged.
     - R3
   * - ``fft``
     - 128 back-to-back ``MOVE`` reads of all banks, then four in-place radix-2 passes of ``CMAC`` with ``add`` and ``sub`` (even operations on banks 0 to 3, odd ones on banks 4 to 7), read back in full. While they run, the bench sends coefficient, register and control-store words to unused addresses, 48 samples with credit while every bank is busy, and holds ``dm_ready`` low 30% of the time. The final ``STAT`` must show no conflict.
     - R1, S1
   * - ``viterbi``
     - Two decodes of the K = 7, rate 1/2 code with generators 171 and 133 (octal), 200 and 100 steps, with strong bit errors and soft symbols 0 to 7. Back-to-back half-steps over all four crossbar patterns and lanes reused without a read. The generator traces the model's decision words back and must recover both messages. The first decode's survivor metric passes 255, so the metrics wrap.
     - R2
   * - ``rs``
     - ``GFLD`` and ``GFMAC`` syndromes of an RS(204,188) codeword with five byte errors and of a clean one, checked by the generator against a direct computation. ``GFMUL`` products of edge values, written through all four write-path modes and read back. A chain of 64 back-to-back ``GFLD``, ``GFMAC`` and ``GFMUL`` operations writes all eight banks at every GF register update, and the rows are read back, so that every slice's ``e`` and ``k`` are seen after each hold. ``dm_ready`` is high half of the time, so these operations see holds in every stage.
     - none
   * - ``workload``
     - The sustained workload: 1024 ``CMAC`` butterflies, 1024 ``ACS`` half-steps and 1024 ``GFMUL`` operations, each kernel in one loop at one operation a cycle, every result sent and checked, then the dependency probe. Its activity gives full-load power.
     - R4, S6
   * - ``idle``
     - A program is loaded and run once, then the sequencer stays halted with no samples for 4000 cycles, with ``dm_valid`` low and ``fe_ready`` high throughout, and a ``STAT`` afterwards. Its activity gives idle power.
     - R8
   * - ``resets``
     - Both resets at 110 ns from the start state. Then ``fe_rst_n`` alone, ``core_rst_n`` alone and both together, each 16 times in the middle of a sample packet, with the assertion swept over 75 ns in 5 ns steps from the edge that took a word, so that it falls in every cycle of the word's way through the crossing. After each, the next packet is offered in the first cycle after release, and memory is read back: the words written must be a prefix of the cut packet, followed by the next packet. ``core_rst_n`` six times and ``fe_rst_n`` three times while results leave under back-pressure.
     - R6, S4
   * - ``resets_late_copy``
     - ``fe_rst_n`` alone, with the core copy asserted one ``core_clk`` cycle late. It falls 88 times in the middle of a sample packet that arrives with credit at one word every four ``fe_clk`` periods, from 1.25 to 108.75 ns after the edge that took a word in 2.5 ns steps, so that it also falls while the input buffer is empty with both pointers at 4 or at 8. After each, the next packet is offered in the first cycle after release, and a ``STAT`` and the memory read back must show a prefix of the cut packet followed by the next packet, with exactly those samples available. It falls 16 more times between packets, at eight phases of ``core_clk`` with the pointers at 4 or 8, after samples whose top bits name no packet kind, and the ``STAT`` that follows must not show ``BADPKT``.
     - R6, S4
   * - ``stream``
     - Loads with ``fe_valid`` offered 35% and 50% of the time, and 512 ``MAC`` results under ``dm_ready`` at 30, 90, 5, 60, 15 and 100%. Two grants of 8191 give 8191 credit in all, so the last of 8192 samples waits in the input buffer until the next ``GRANT``. Then the bound on ``GRANT`` after a core reset: ``GRANT`` 8191, and ``GRANT`` 100 about 4,000 cycles later while 8,291 samples arrive at the port rate, which must add nothing, so 100 samples wait in the input buffer. The status words must read 8191 available samples after 45,000 cycles, 0 after ``WAIT`` 8191, 100 after a last ``GRANT`` 100, and 0 after ``WAIT`` 100, and the late samples are read back across the wrap of ``SPTR``. The first status word is read while samples still arrive, so only its sticky bits are compared. A count that saturates at 8191 loses the 100 samples, and the run ends at its watchdog in ``WAIT`` 100.
     - R7
   * - ``halt``
     - ``HALT`` right after operations, one of them writing, and the write read back. ``HALT`` with 17 words (the result buffer exactly full) and with 41 words under ``dm_ready`` low for 3000 cycles. A restart by ``START`` after 5000 idle cycles. ``WAIT`` right after 128 copy operations while samples arrive at a quarter of the port rate, then the last row written, all copies and the samples read back.
     - R8, S3
   * - ``config``
     - A control-store word of a 48-iteration loop rewritten, and ``LOOP0`` rewritten while an outer loop of 40 iterations uses it, each after the first results have left. The result must match the model for one landing slot after the first iteration, so that the switch happens once and every iteration is wholly old or new. Three loops of levels 0, 2 and 1, started in that order, end at one address. For every pair of levels, an inner ``LOOP`` of one pass stands right before the end address that it shares with an outer loop, so that the outer loop decides the branch while the ``LOOP`` is still being fetched, and once more with a middle level deciding. Last, a ``REGS`` packet for ``LOOP0`` to ``LOOP2`` is followed at once by ``COEF`` and ``CODE`` packets for the same indices, and a program reads all three.
     - R9
   * - ``conflict``
     - Reads 6, 7 and 8 slots after a write of the same bank (old word, stale lanes with ``CONFLICT``, new word), a two-bank read in which only the written bank is stale, a conflict on another row, none on another bank, ``STAT`` clearing the sticky bits, ``JUMP`` taking two slots and a loop branch taking none (both seen through a conflict at distance 7). Also unknown packet kinds (``BADPKT``), register indices without a register, ``CODE`` and ``COEF`` packets and the program counter wrapping at 511, ``CSTEP``, ``LOOP0``, a permuted crossbar pattern, bit-reversed addressing over 4 and 9 bits, and modulo addressing with strides of 3 and 129.
     - R4, S6
   * - ``symbols4k``
     - Two back-to-back 4K symbols at the channel rate, one word every four ``fe_clk`` cycles, held in the bench's front-end buffer. The program waits for 4096 samples, runs the 4K schedule, reads out 4096 words and grants credit for the next symbol. All 8192 words are checked.
     - R5, S2
   * - not run
     - R10 to R13 and S5 are physical and are covered by the flow and sign-off reports.
     -

The ``symbols4k`` schedule is a stand-in with the operation count of the interface specification, not a transform. Each of 12 stages is 1024 in-place ``CMAC`` butterflies with ``add`` and ``sub`` over the whole symbol, plus 8 slots at its end. After every third stage a reordering pass of 1024 ``MOVE`` operations on half rows exchanges neighbouring banks. The pass moves every half row once, in two loops over the 512 rows, and the ``LOOP`` slot between the loops keeps every two moves that are seven slots apart on opposite halves. From the end of ``WAIT`` to the first readout operation the model counts 16,523 slots, within the 16,600 cycles of the specification, and the readout takes 4,096.

``resets_late_copy`` is not a run of the sign-off bench, which reaches nothing inside ``dut``. ``make resets-late-copy`` (``scripts/resets_late_copy.sh``, part of ``make ci``) builds the testbench unchanged in Icarus below ``tests/resets_late_copy_tb.sv`` and runs ``resets_late_copy`` and ``resets``, each of which must end with ``BENCH PASS``. That top forces the first stage of ``u_stream_in.u_fe_reset_core_sync`` high through the first ``core_clk`` edge after every fall of ``fe_rst_n``, so the copy takes the pin one edge after the write pointer's synchronizer has taken the cleared pointer, as a first stage that resolves late would. It fails the run unless the copy then asserts exactly one edge late. The script also fails on a missing tool, kit or case file, a compile error and a 600 s time-out, and its work folder is ``build/resets_late_copy`` (or ``RESETS_LATE_COPY_WORK``).

Eight and thirteen slices
-------------------------

The statement of work accepts 8 to 16 slices, and the kernels must run at every accepted size. ``make slices8`` (``scripts/slices8.sh``, part of ``make ci``) builds the testbench unchanged in Icarus below ``tests/slices8_tb.sv``, a top that sets ``SLICES`` of ``dut`` to 8 by ``defparam`` and fails if it did not take, and once more below ``tests/slices13_tb.sv``, which sets it to 13. It then runs the six cases below, each of which must end with ``BENCH PASS``. The sign-off bench does not override the design's parameters, so these runs are not among its twelve. The script also fails on a missing tool or kit file, a compile error and a 900 s time-out, and its work folder is ``build/slices8`` (or ``SLICES8_WORK``). The generator writes these cases with the others.

With eight slices an operation forms ``W[0..3]`` only and ``W[4..7]`` repeat them, so the runs reach lanes 8 to 15 through crossbar patterns (pattern 1 gives slices 0 to 7 the lanes of banks 4 to 7) and read banks 4 to 7 back through the same pattern. The FFT, Reed-Solomon and first Viterbi runs write bank 7, which receives ``W[3]`` in straight mode.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Content
   * - ``slices8_viterbi``
     - Two decodes of 200 and 100 steps with 7 and 3 strong bit errors, the symbols in lanes 8, 11, 13 and 14. A trellis step is four ``ACS`` quarters, (0,0), (0,1), (1,0) and (1,1), back to back over all four patterns, and every decision word is sent. The first decode sets ``clr`` on all four quarters of its first step, the second only on the first quarter. The generator traces back from state 0 with four decision words a step and must recover both messages. One more step writes its decision words to all eight banks of four rows, which are read back.
   * - ``slices8_noiseless``
     - ``POLY`` at its reset value, 120 bits (114 random, then six zeros) through the K = 7, rate 1/2 encoder, soft symbols 0 and 7 without noise, in lanes 9, 10, 12 and 15. The traceback from state 0 must give all 114 message bits.
   * - ``slices8_fft``
     - Two 32-point transforms side by side in five radix-2 stages of constant geometry. A row holds x and y of both transforms for two butterflies, and each butterfly pair takes two ``CMAC`` operations, the second with the negated twiddle, because ``sub`` has no group to act on below 12 slices (it is set on every second row and must change nothing). The shuffle write path puts the results on all eight banks. Every operation sends a word, and the spectrum is read back. The generator compares it with a direct DFT divided by 32: the largest difference is 26.5 against a bound of 107.3 from the 12-bit operand, the rounded twiddles and the result rounding.
   * - ``slices8_rs``
     - Syndromes of an RS(204,188) codeword with five byte errors and of a clean one, in two passes of eight (powers 0 to 7 of alpha through pattern 0, 8 to 15 through pattern 1) with the bytes in lanes 10 and 15, written to all eight banks and checked against a direct computation. ``GFMUL`` products on banks 0 to 3 and 4 to 7 in turn through all four write-path modes, checked against the log tables. The chain of back-to-back GF operations under holds, as in ``rs``.

The generator's own checks were each seen to fail once on a bad input: conjugated twiddles put the spectrum 5058 away from the DFT, an encoder with ``G0`` and ``G1`` exchanged gives a traceback that misses the message, and a wrong product in the direct computation fails the syndromes. On an array that ties the results of the absent slices to zero, all four runs fail at an early word (``slices8_viterbi`` receives the decision word ``00001120`` where ``11201120`` is expected, and ``slices8_fft`` and ``slices8_rs`` receive zero words). On an array that repeats slot t - 8 and runs ``ACS`` in quarter steps, all four pass, in about 8 s with the compile (Icarus, one thread).

From 11 to 15 slices an ``ACS`` step takes three operations instead of four, and the two runs below cover that schedule at 13. A step is 32 butterflies, so three operations a step give 10,667 butterflies per 1000 cycles. The script fails ``slices13_rate`` when its ``acs_per_kcycle`` figure is missing or below 10,133, which is 95% of that. No ``MAC``, ``CMAC`` or GF kernel runs at 13 slices, because the eight-slice kernels rely on ``W[4..7]`` repeating ``W[0..3]``, which does not hold there.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Content
   * - ``slices13_rate``
     - ``POLY`` at its reset value, crossbar pattern 0 and one row a step, with the step's soft symbols in all 16 lanes and random bits around them. 1001 steps of three ``ACS`` parts, (0,0) reading the next row, (0,1) and (1,0), with ``clr`` on the first part of the first step and the other 1000 steps in a ``LOOP``, between two ``STAT`` words. Every decision word is sent, with ``dm_ready`` high. The rows wrap at 512, so the message repeats after 512 bits and six zeros end each period, and the generator's traceback from state 0 must recover all 1001 bits. The figure counts 32 butterflies a step over the cycles between the two status words, which include the ``LOOP`` slot and one ``STAT``.
   * - ``slices13_viterbi``
     - Two decodes of 200 and 100 steps with 7 and 3 strong bit errors, the symbols in lanes 9, 12, 14 and 15, over all four patterns, with ``dm_ready`` high 85% of the time. The first decode sets ``clr`` on all three parts of its first step, the second only on the first part, and the second also issues an unused (1,1) between parts (0,1) and (1,0) of every step, whose decision word must be 0. The generator checks that slots 11 to 15 of every decision word repeat slots 3 to 7 and that part (1,0) leaves slot 10 at 0, and traces back with three words a step. One more step writes its decision words to all eight banks of three rows, which are read back through patterns 0 and 1 as ``W[0..3]``.

The generator's checks of these runs were each seen to fail once on a bad input: exchanged ``G0`` and ``G1`` miss the message in both runs, a model that runs quarters at 13 slices breaks the thirds layout, the first two parts in swapped order stop the generator, and a (1,1) with a non-zero word and a decision word that differs in one bank are each caught. On an array that runs ``ACS`` in quarters at every count below sixteen, ``slices13_rate`` fails at its first decision word (``aa54aa54`` where ``aa6aaa54`` is expected) and ``slices13_viterbi`` at its first (``11201120`` where ``11111120`` is expected). On that array a program of four quarters a step, 1001 steps in the same loop, gives every decision word right and ``acs_per_kcycle`` 7996.0, which the script fails. On the array of this revision, which runs the thirds schedule from 11 to 15 slices, both runs pass, ``slices13_rate`` with ``acs_per_kcycle`` 10659.6 (32,032 butterflies in 3,005 cycles), and the six runs take about 11 s with the two compiles (Icarus, one thread).

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - Figure
     - Run
     - Measurement
   * - ``cmac_per_kcycle``, ``acs_per_kcycle``, ``gfmul_per_kcycle``
     - ``workload``
     - Complex MACs (4 per ``CMAC``), butterflies (16 per ``ACS``) and multiplies (16 per ``GFMUL``) between the first and last operation of the kernel's loop, per 1000 ``core_clk`` cycles between their result words at the port, with ``dm_ready`` high. The two ``ACS`` operations with ``clr`` stand before the ``LOOP`` instruction and are left out.
   * - ``acs_per_kcycle``
     - ``slices13_rate``
     - Butterflies (32 a trellis step) per 1000 ``core_clk`` cycles between the arrival of the two status words at the port, at 13 slices.
   * - ``op_latency_cycles``
     - ``workload``
     - A ``MOVE`` writes a word, and a ``MOVE`` issued 5 to 10 slots later reads it back. The figure is the smallest distance at which the read sees the new word, plus one. The expected values are old at 5 and 6, stale at 7 and new from 8, so the figure is 9.
   * - ``fe_ready_low_cycles``
     - ``symbols4k``
     - Longest time ``fe_ready`` is low, sampled at ``fe_clk`` edges from the start of the first symbol, in ``core_clk`` cycles.
   * - ``fe_buffer_words``
     - ``symbols4k``
     - Largest number of words in the bench's front-end buffer that have arrived and have not yet been taken.
   * - ``idle_from_ns``, ``idle_to_ns``
     - ``idle``
     - Simulated time at the start and end of the idle window.
   * - ``busy_from_ns``, ``busy_to_ns``
     - ``workload``
     - Simulated time at the start and end of the workload program.

Mutants
-------

The mutant check of ``signoff`` draws its mutants from the RTL and counts one as caught when some run fails or hangs. The survivors below cannot be caught at the ports, and we list them with the reason. On this revision the default draw leaves the second and ``--seed 2`` the third. The first was left by the default draw of an earlier revision, whose write-pointer synchronizer had two stages, and its reason holds for three.

On this revision ``signoff run signoff/salida_vdsp.toml --only lock,design,bench,coverage,mutants`` catches 30 of 30 mutants over all modules and 19 of 20 in control logic (CI run T35). With ``--seed 2`` it catches 30 of 30 (three set aside by rule and redrawn) and 19 of 20. The twelve runs take about 6 s one after another on a Verilator build.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Survivor
     - Reason
   * - ``vdsp_sync.sv``: ``sync_stage1`` of ``u_stream_in.u_fifo.u_write_gray_sync`` never reset
     - The first stage differs from the original only if the write pointer is not zero while the read side of the FIFO leaves reset. A core reset clears the write side within three ``fe_clk`` edges (82 ns), and the read side stays in reset for at least the 110 ns minimum, so the stage has sampled a zero pointer at several ``core_clk`` edges before the release. ``fe_rst_n`` alone does not reset the pointer synchronizers, so it cannot show the mutant. Both resets together act as a core reset. Only a core reset shorter than the minimum could show the mutant.
   * - ``vdsp_seq.sv``: ``config_kind == 2'd2`` stuck at 1 in ``regs_word``
     - ``regs_word`` is only used in ``CFG_REG`` and ``CFG_LOOP``. The sequencer is in those states only in the cycle after it decided a ``REGS`` word, and that word is still presented then, because it is taken in that cycle and ``config_kind`` is loaded only together with the next presented word. So ``config_kind`` is 2 whenever ``regs_word`` matters. Only an open clock gate in scan shift could load ``config_kind`` ahead of its word.
   * - ``vdsp_seq.sv``: ``!new_branch`` stuck at 1 in ``loop_leave``
     - The mutant leaves an outer loop that is on its last pass at the end address it shares with an inner ``LOOP`` in F2 whose one-instruction body repeats. The original leaves the same loop at the same address once the inner loop has finished. In between, a loop with no passes left neither branches nor blocks another level, so the fetch order is the same. The ``config`` run has this case (``LOOP1`` with a count of 3 before the shared end) and passes with the mutant.

Four-state simulation
---------------------

``scripts/fourstate.sh`` runs ``tests/fourstate_tb.sv`` in Icarus (``-g2012``) on the RTL of ``design.json``, or with a netlist as its argument on that netlist and the kit's cell models. Every register starts unknown. Both resets are asserted for 200 ns, and from 110 ns into them the bench reads ``fe_ready`` at every falling edge of ``fe_clk``, and ``dm_valid``, ``scan_out`` and, while ``dm_valid`` is high, ``dm_data`` at every falling edge of ``core_clk``. An unknown bit in any of them fails the run. The stream then loads a short program, an unknown header and eight samples. The program sends the eight samples and a status word, and is started again after a core reset alone. Last, ``fe_rst_n`` is asserted alone and ``fe_ready`` must rise again. The 18 result words are also compared with their values, so the run cannot pass without traffic.

Icarus does not compile the kit's SRAM model as shipped, because it uses ``mem`` above its declaration. The script writes a copy into its work folder (``build/fourstate``, or ``FOURSTATE_WORK``) with the declaration moved up, a timescale added and the access messages turned off, and fails if the model no longer has that shape. It also fails on a missing tool or kit file, a compile error, a time-out (900 s) and a run that does not end with ``FOURSTATE PASS``.

On this revision the script passes on the RTL (4.6 us simulated) and on the synthesized netlist ``1_2_yosys.v`` of the base flow. It has not been run on a routed netlist.

The patch ``tests/faults/fourstate_no_reset.patch`` removes the reset of ``dm_valid`` in ``vdsp_stream_out``. On a copy of the project with it applied, the script fails with ``FOURSTATE FAIL: dm_valid is unknown at 138.3 ns``.


Flow tests
----------

``tests/flow/antenna_margin.tcl`` (``make flow-tests``, part of ``make ci``) tests how the ECO's clock rounds and clock repair rounds read antenna margins (``antenna_margin_pins`` in ``flow/clock_route.tcl``). In the test, the antenna check is replaced by a stand-in that writes a given report, and the nets by stand-ins with a wire. On a good report the procedure must return exactly the pins with a ratio above its required value less 10%: one pin at 92.5% of its side-area limit and one at 98% of its cumulative limit, and not a third at 88.75%. A line that is not read, a required ratio without its ratio, a report that names no net, and a missing report must each stop the procedure. The test ends with ``ANTENNA MARGIN TEST PASS`` or ``ANTENNA MARGIN TEST FAIL`` (exit status 1). With the margin argument set to 5 instead of 10, the good case missed the first pin and the test failed. The checker's own ratios are not tested here; sign-off's antenna check judges the final layout.
