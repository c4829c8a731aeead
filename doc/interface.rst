Salida-VDSP interface
=====================

Salida-VDSP runs vector microcode on sixteen slices, or on 8 to 15 in a build with a smaller ``SLICES`` parameter. This note gives what is seen at the ports, the packet and microcode formats, the registers and the result of every operation, so that the block can be verified from it. Timing inside the block is given only where software or the neighbours can see it.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 75 MHz
   * - ``fe_clk``
     - in
     - 1
     -
     - front-end clock, 36.57 MHz, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, asserted low
   * - ``fe_rst_n``
     - in
     - 1
     - async
     - front-end reset, asserted low
   * - ``fe_data``
     - in
     - 32
     - ``fe_clk``
     - stream word (packet header or payload)
   * - ``fe_valid``
     - in
     - 1
     - ``fe_clk``
     - ``fe_data`` is valid
   * - ``fe_ready``
     - out
     - 1
     - ``fe_clk``
     - a word is taken at a rising edge where ``fe_valid`` and ``fe_ready`` are both high
   * - ``dm_data``
     - out
     - 32
     - ``core_clk``
     - result word
   * - ``dm_valid``
     - out
     - 1
     - ``core_clk``
     - ``dm_data`` is valid
   * - ``dm_ready``
     - in
     - 1
     - ``core_clk``
     - a word is taken at a rising edge where ``dm_valid`` and ``dm_ready`` are both high
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - test mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     -
     - scan chain outputs

Both stream ports follow the usual valid/ready rules. A word that is presented stays on the port until it is taken, and a port never takes a word while the logic behind it is in reset. ``fe_ready`` comes from a register, so it may stay high for a few words after the input buffer starts to fill, and it falls while two entries of the buffer are still free. ``dm_ready`` acts in the cycle in which it is presented.

Data formats
------------

A vector word holds one complex sample, with the real part (I) in bits 15:0 and the imaginary part (Q) in bits 31:16, both in two's complement. Vector memory word address A (12 bits) is held in bank ``A[2:0]`` at row ``A[11:3]``, so consecutive words lie in consecutive banks.

The eight banks read together form sixteen lanes of 16 bits. Lane ``2b`` is bits 15:0 of the word read from bank ``b``, and lane ``2b+1`` is bits 31:16. A lane of a bank that an operation does not read carries the last word read from that bank (undefined after a core reset).

Stream packets
--------------

Every word on ``fe_data`` belongs to a packet. The first word is a header, and bits 31:28 of the header give its kind.

.. list-table::
   :header-rows: 1

   * - Kind
     - Name
     - Header fields
     - Payload
   * - 1
     - ``SAMPLES``
     - ``N`` in 12:0
     - ``N`` vector words (0 to 4096)
   * - 2
     - ``CODE``
     - count minus one in 24:16, start address in 8:0
     - microcode words for the control store
   * - 3
     - ``COEF``
     - count minus one in 24:16, start address in 8:0
     - words for the coefficient memory
   * - 4
     - ``REGS``
     - count minus one in 23:16, first register in 7:0
     - register values
   * - 5
     - ``START``
     - start address in 8:0
     - none

Unused header bits must be zero. A header of any other kind is dropped alone, and sets the sticky status bit ``BADPKT``. Addresses within a ``CODE`` or ``COEF`` packet count up and wrap from 511 to 0. Register indices count up and wrap from 0xFF to 0x00, and a write to an index that the map below does not list is ignored.

Sample words
~~~~~~~~~~~~

Each sample word is written to vector memory at the sample pointer ``SPTR``, which then counts up modulo 4096. A sample word may be written only while the sample credit is above zero. Each sample written takes one credit and adds one to the count of available samples. The microcode gives credit with ``GRANT`` and takes available samples with ``WAIT``. ``GRANT`` never lifts the credit plus the available samples above 8191, so the count of available samples never exceeds 8191 and keeps every sample written, and a program that needs more samples in one ``WAIT`` than 8191 less the credit it holds must take some with an earlier ``WAIT`` first. While the credit is zero, sample words wait in the input buffer and ``fe_ready`` falls once the buffer is full, so no word is ever lost.

A sample write uses its bank only in a cycle in which no operation reads or writes that bank. When the input buffer is half full, there is credit, and the bank is busy, the pipeline is held for one cycle, which frees every bank. The order of sample writes against operation accesses to other words is therefore free, and a program must not read a word before the matching ``WAIT`` has returned.

Configuration words
~~~~~~~~~~~~~~~~~~~

``CODE``, ``COEF`` and ``REGS`` words may arrive while microcode runs. Each one lands in a cycle in which the whole pipeline is held, so it falls between two issue slots, and which two is free.

- A coefficient word or a register word holds the pipeline for one cycle.
- A control-store word or a write to ``LOOP0`` to ``LOOP2`` holds it for three cycles, and the two instructions already fetched are fetched again. Every instruction issued after the write is therefore read after it, and no instruction mixes old and new code.
- The datapath registers (``SHIFT``, ``POLY`` and ``XPAT*``) may be written only while the pipeline is empty, that is while the sequencer is halted or in ``WAIT`` with no operation in flight. A write at another time reaches the operations in flight at a stage that is not specified.

``START`` waits in the parser until the sequencer has halted, then starts it at the given address with no loop active. Every word behind it waits too, so a ``START`` never overtakes the words sent before it and is never overtaken.

Registers
---------

All registers are 32 bits wide, and unused bits read as zero. A core reset loads the reset values.

.. list-table::
   :header-rows: 1

   * - Index
     - Name
     - Fields
     - Reset
   * - 0x00
     - ``SHIFT``
     - 3:0 result shift
     - 0
   * - 0x01
     - ``POLY``
     - 6:0 generator ``G0``, 14:8 generator ``G1``
     - 0x0000_5B79
   * - 0x02
     - ``CSTEP``
     - 8:0 coefficient pointer step
     - 1
   * - 0x03
     - ``RAGU``
     - 8:0 stride, 18:9 modulus (0 means 512), 19 bit-reversed, 23:20 width
     - 0x0000_0001
   * - 0x04
     - ``WAGU``
     - as ``RAGU``, for the write address generator
     - 0x0000_0001
   * - 0x05
     - ``SPTR``
     - 11:0 sample pointer
     - 0
   * - 0x06 to 0x08
     - ``LOOP0`` to ``LOOP2``
     - 9:0 loop count (0 means 1024)
     - 0
   * - 0x10 + 2k
     - ``XPATkL``
     - lane for slice s in bits 4s+3:4s, slices 0 to 7 of pattern k
     - 0x7654_3210
   * - 0x11 + 2k
     - ``XPATkH``
     - lane for slice s in bits 4(s-8)+3:4(s-8), slices 8 to 15 of pattern k
     - 0xFEDC_BA98

There are four crossbar patterns (k = 0 to 3). The reset patterns connect slice s to lane s. The reset value of ``POLY`` holds the generators 171 and 133 (octal) of the DVB inner code.

Microcode
---------

The control store holds 512 words. The sequencer issues one instruction per cycle unless the pipeline is held, and an instruction takes one issue slot unless stated below. Bits 31:28 give the class.

.. list-table::
   :header-rows: 1

   * - Class
     - Name
     - Kind
   * - 0
     - ``NOP``
     - no operation
   * - 1
     - ``MOVE``
     - vector operation
   * - 2
     - ``MAC``
     - vector operation
   * - 3
     - ``CMAC``
     - vector operation
   * - 4
     - ``ACS``
     - vector operation
   * - 5
     - ``GFMUL``
     - vector operation
   * - 6
     - ``GFMAC``
     - vector operation
   * - 7
     - ``GFLD``
     - vector operation
   * - 8
     - ``LOOP``
     - control
   * - 9
     - ``JUMP``
     - control
   * - 10
     - ``SETA``
     - control
   * - 11
     - ``WAIT``
     - control
   * - 12
     - ``GRANT``
     - control
   * - 13
     - ``HALT``
     - control
   * - 14
     - ``STAT``
     - status word to the result stream
   * - 15
     - reserved
     - executes as ``NOP``

Vector operations
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 27:20
     - ``rmask``
     - banks read, all at the read address
   * - 19:12
     - ``wmask``
     - banks written, all at the write address
   * - 11:10
     - ``xp``
     - crossbar pattern
   * - 9:8
     - ``sx``
     - write-path mode
   * - 7
     - ``out``
     - send one result word to the result stream
   * - 6:4
     - ``outw``
     - which word is sent
   * - 3
     - ``clr``
     - ``MAC`` and ``CMAC``: start a new accumulation. ``ACS``: start from the initial metrics
   * - 2
     - ``sub``
     - ``CMAC``: groups 2 and 3 subtract their product. ``ACS``: half-step (0 or 1)
   * - 1
     - ``cinc``
     - step the coefficient pointer after this operation
   * - 0
     - ``add``
     - ``CMAC``: add the addend lanes. ``ACS``: q, below sixteen slices only

Bits that a class does not use must be zero. The read address comes from the read address generator, which steps after every operation with a non-zero ``rmask``. The write address comes from the write address generator, which steps after every operation with a non-zero ``wmask``. Both are taken at issue. ``MAC`` and ``CMAC`` read the coefficient memory at the coefficient pointer ``CPTR``.

Each slice s receives the lane that pattern ``xp`` names for it (its operand, ``L[s]``), and all slices receive the coefficient word ``C``. Each operation forms eight result words ``W[0]`` to ``W[7]``. The write path then places them on the banks, and bank ``b`` receives ``V[b]``.

.. list-table::
   :header-rows: 1

   * - ``sx``
     - Mode
     - Result on bank b (b = b2 b1 b0)
   * - 0
     - straight
     - ``V[b] = W[b]``
   * - 1
     - shuffle
     - ``V[b] = W[b0 b2 b1]``
   * - 2
     - unshuffle
     - ``V[b] = W[b1 b0 b2]``
   * - 3
     - exchange
     - ``V[b] = W[b XOR 1]``

Shuffle moves ``W[0..3]`` to banks 0, 2, 4 and 6, and ``W[4..7]`` to banks 1, 3, 5 and 7. With ``out`` set, ``V[outw]`` is sent to the result stream, whether or not its bank is written. Result words leave in the order of issue.

Arithmetic
~~~~~~~~~~

A 12-bit multiplier operand is bits 15:4 of its 16-bit lane or coefficient half, in two's complement. The accumulators are 32 bits wide and saturate. With ``R = SHIFT``, the rounding constant is ``RND = 2^(R-1)`` for R above 0 and 0 for R = 0, and a 16-bit result is ``sat16(acc >> R)``, an arithmetic shift followed by saturation to -32768 to 32767. Each slice s has one accumulator ``acc[s]``.

``MOVE``
  ``W[k] = {L[2k+1], L[2k]}``.

``MAC``
  For every slice, ``acc[s] = sat32(B + x * w)`` with ``x = L[s][15:4]``, ``w = C[15:4]`` for even s and ``C[31:20]`` for odd s, and ``B = RND`` if ``clr`` is set, else the old ``acc[s]``. ``W[k] = {sat16(acc[2k+1] >> R), sat16(acc[2k] >> R)}``.

``CMAC``
  Slices 4g to 4g+3 form complex MAC g (g = 0 to 3). With ``a = L[4g][15:4]``, ``b = L[4g+1][15:4]``, ``c = C[15:4]`` and ``d = C[31:20]``, the product is ``pI = ac - bd`` and ``pQ = ad + bc``. Both are negated in groups 2 and 3 when ``sub`` is set. The addend is ``yI = L[4g+2]`` and ``yQ = L[4g+3]`` (signed) when ``add`` is set, else zero. Then ``acc[4g] = sat32(BI + yI * 128 + pI)`` and ``acc[4g+2] = sat32(BQ + yQ * 128 + pQ)``, where ``BI`` and ``BQ`` are ``RND`` if ``clr`` is set, else the old values. ``acc[4g+1]`` and ``acc[4g+3]`` are not changed. ``W[k] = {sat16(acc[4g+2] >> R), sat16(acc[4g] >> R)}`` with ``g = k mod 4``. The addend is scaled by 128 because a product of two Q1.11 operands has 22 fraction bits and a Q1.15 sample has 15.

``ACS``
  Half-step h = ``sub`` runs butterflies ``j = 16h + s`` of a 64-state trellis, one in each slice. The soft symbols are ``r0 = L[s][2:0]`` and ``r1 = L[s][10:8]``, from 0 (a certain 0) to 7 (a certain 1). With ``t = 2j``, the code bits are ``c0 = parity(G0 & t)`` and ``c1 = parity(G1 & t)``, and the branch metrics are ``m = (c0 ? 7 - r0 : r0) + (c1 ? 7 - r1 : r1)`` and ``n = 14 - m``. With ``p = M[2j]`` and ``q = M[2j+1]`` from the metric store, state j chooses between ``u0 = p + m`` and ``u1 = q + n``, and state j+32 between ``v0 = p + n`` and ``v1 = q + m``, all modulo 256. The decision is 1 when the second candidate minus the first, modulo 256, is 128 or more, and the new metric is the chosen candidate. Bit 2s of the decision word D is the decision of state j, and bit 2s+1 that of state j+32. ``W[k] = D`` for every k.

  With h = 0 the new metrics of states 0 to 15 are stored at once, and those of states 32 to 47 wait in holding registers. With h = 1 the new metrics of states 16 to 31 and 48 to 63 are stored, and the held metrics of states 32 to 47 are stored with them. A full trellis step is therefore h = 0 followed by h = 1, and the store then holds all 64 new metrics. With ``clr`` set, the step reads the initial metrics (0 for state 0, 32 for every other state) in place of the store, and with h = 0 the store's states 16 to 63 are set to 32 as well.

``GFMUL``
  ``W[k] = {0, g(L[2k+1][7:0], L[2k+1][15:8]), 0, g(L[2k][7:0], L[2k][15:8])}`` in bytes from the top, where ``g`` is the product in GF(2^8) modulo x^8 + x^4 + x^3 + x^2 + 1.

``GFMAC``
  For every slice, ``e[s] = g(e[s], k[s]) XOR L[s][7:0]``, and ``W[k] = {0, e[2k+1], 0, e[2k]}``.

``GFLD``
  For every slice, ``k[s] = L[s][15:8]`` and ``e[s] = L[s][7:0]``, and ``W`` is as for ``MOVE``.

The accumulators, the metric store and the GF registers ``e`` and ``k`` have no reset, so a program starts each with ``clr`` or ``GFLD``. At sixteen slices ``MAC``, ``CMAC``, ``GFMUL`` and ``GFMAC`` count as 16, 4, 16 and 16 multiplies (complex MACs for ``CMAC``), and ``ACS`` as 16 butterflies.

Fewer than sixteen slices
~~~~~~~~~~~~~~~~~~~~~~~~~

The formulas above name sixteen slots t = 0 to 15, and at ``SLICES`` = 16 every slot is a slice. With ``SLICES`` = S below 16, slice s is slot s for s < S and slots S to 15 have no slice. Issue rate, latency, hazards and holds are as at sixteen slices, and bit 0 of ``ACS`` must be 0 at sixteen.

Slice s receives ``L[s]`` from its pattern field as before, and the fields of slices S to 15 have no effect. A kernel reaches lanes 8 to 15 with slices 0 to 7 through a pattern that sends those lanes there (``XPATkL`` = 0xFEDC_BA98, for example).

Every class has a bound B. The result of a slot t at or above B is the result of slot t - 8, and where a formula reads ``L[t]``, ``acc[t]``, ``e[t]`` or ``k[t]`` of a slot t >= S it reads those of slot t - 8. The ``W[k]`` formulas above then apply unchanged. For ``CMAC`` a missing complex group g therefore gives the results of group g - 2. The work per operation follows from the bound.

.. list-table::
   :header-rows: 1

   * - Class
     - B
     - Work per operation
   * - ``MOVE``, ``GFLD``
     - S
     - S lanes
   * - ``MAC``
     - S
     - S multiplies
   * - ``GFMUL``, ``GFMAC``
     - S
     - S GF(2^8) multiplies
   * - ``CMAC``
     - 4 * floor(S/4)
     - floor(S/4) complex MACs
   * - ``ACS``
     - 8 from 8 to 10 slices, 11 from 11 to 15
     - 8 butterflies from 8 to 10 slices, 32/3 from 11 to 15 (11, 11 and 10 in the three operations of a step)

At S = 8 every class gives ``W[4..7] = W[0..3]``, and ``CMAC`` also gives ``W[2] = W[0]`` and ``W[3] = W[1]``. In straight mode bank 7 therefore receives ``W[3]``. A kernel that writes eight different words to a row at S = 8 uses two operations: one with lanes 0 to 7 in slices 0 to 7 and ``wmask`` 0x0F, and one with lanes 8 to 15 in slices 0 to 7 and ``wmask`` 0xF0.

``CMAC``
  Complex MAC g exists only when its slots 4g to 4g+3 are all slices (4g + 3 < S). A slice at or above 4 * floor(S/4) leaves its accumulator unchanged on ``CMAC``. Only groups 2 and 3 negate their product with ``sub``, so below twelve slices ``sub`` has no effect and a kernel forms y - wx with a negated twiddle in the coefficient memory.

``ACS``
  Bit 0 is q, and h = ``sub``. From 8 to 10 slices a step of the 64-state trellis takes four operations, (h, q) = (0, 0), (0, 1), (1, 0) and (1, 1) in this order, and slice s < 8 runs butterfly ``j = 16h + 8q + s``. From 11 to 15 slices a step takes three operations, the parts p = 2h + q = 0, 1 and 2, that is (0, 0), (0, 1) and (1, 0) in this order, and slice s < 11 runs butterfly ``j = 11p + s``. Butterfly 32 does not exist, so in part 2 slice 10 does no ACS work and its two decision bits are 0. Each butterfly follows the rules above, and slices at or above B do no ACS work. Bit 2s of D is the decision of state j and bit 2s+1 that of state j + 32 for a slot s below B, a slot t at or above B repeats the decisions of slot t - 8 by the rule above, and ``W[k] = D`` for every k.

  The new metrics of an operation are stored or held as the table shows. Metrics are held because a later operation of the same step still reads the old ones. With ``clr`` set, the operation reads the initial metrics in place of the store. From 8 to 10 slices an operation with h = 0 and ``clr`` also sets the store's states 16 to 63 to 32, and from 11 to 15 slices part 0 with ``clr`` sets states 22 to 63. A program sets ``clr`` on the first operation of its first step, and may set it on the other operations of that step with the same result. From 11 to 15 slices (h, q) = (1, 1) is not used. It changes no metric, holds nothing, and gives D = 0.

  .. list-table::
     :header-rows: 1

     * - Slices
       - (h, q)
       - States stored
       - States held
     * - 8 to 10
       - (0, 0)
       - 0 to 7
       - 32 to 39
     * -
       - (0, 1)
       - 8 to 15
       - 40 to 47
     * -
       - (1, 0)
       - 16 to 23, and the held 32 to 47
       - 48 to 55
     * -
       - (1, 1)
       - 24 to 31 and 56 to 63, and the held 48 to 55
       -
     * - 11 to 15
       - (0, 0)
       - 0 to 10
       - 32 to 42
     * -
       - (0, 1)
       - 11 to 21
       - 43 to 53
     * -
       - (1, 0)
       - 22 to 31 and 54 to 63, and the held 32 to 53
       -

Control instructions
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Class
     - Fields
     - Action
   * - ``LOOP``
     - level in 27:26 (0 to 2), count in 25:16, end address in 8:0
     - runs the instructions from the next address to the end address, count times. Count 0 takes the count from ``LOOPn`` of that level
   * - ``JUMP``
     - target in 8:0
     - continues at the target. Takes two issue slots
   * - ``SETA``
     - target in 27:26, value in 8:0
     - target 0 or 1: base of the read or write address generator, and its offset to 0. Target 2: ``CPTR``
   * - ``WAIT``
     - count in 12:0
     - issues nothing until every earlier operation has written back and at least count samples are available, then takes them
   * - ``GRANT``
     - count in 12:0
     - adds count to the sample credit, but no more than 8191 less the credit and the available samples
   * - ``HALT``
     -
     - issues nothing more. The sequencer is halted once every earlier operation has written back
   * - ``STAT``
     -
     - sends the status word to the result stream in issue order, and clears the sticky bits

Loops cost no issue slots beyond the ``LOOP`` instruction itself, and the branch back from the end address takes none. Loops of different levels may nest and may share an end address. At an end address the innermost active loop that ends there, the one started last, branches back while it has iterations left. A loop that has finished is left, and the next active loop out that ends there decides in the same slot. A ``JUMP`` out of a loop body leaves the loop active. A loop is left only at its end address after its last pass, or when a ``LOOP`` of its level or a ``START`` replaces it. A ``JUMP`` or ``LOOP`` must not be the last instruction of a loop body, and the instruction after a ``JUMP`` is never issued. The program counter wraps from 511 to 0. A core reset leaves the sequencer halted.

Address generators
~~~~~~~~~~~~~~~~~~

Each generator has a base ``B`` (from ``SETA``), an offset ``O`` and its register. It gives ``(B + O) mod 512``, or ``(B + rev(O)) mod 512`` in bit-reversed mode, where ``rev`` reverses the low ``width`` bits of O (1 to 9) and drops the rest. After each step ``O = (O + stride) mod modulus``, and the stride must be less than the modulus. ``CPTR`` steps by ``CSTEP`` modulo 512 after every operation with ``cinc`` set. A write to ``RAGU``, ``WAGU`` or ``CSTEP`` keeps the base, the offset and ``CPTR``, and applies from the next step. The offset must then be below the new modulus, which a ``SETA`` ensures.

Status word
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - ``CONFLICT``, sticky: a bank was read and written in one cycle
   * - 1
     - ``BADPKT``, sticky: a header of unknown kind was dropped
   * - 28:16
     - available samples (0 to 8191, exact), when ``STAT`` reached the write path

``STAT`` reads the status seven cycles after its issue, so it includes every conflict of the operations issued before it.

Pipeline and hazards
--------------------

An operation issued in cycle 0 reads its banks at the edge that ends cycle 1 and writes at the edge that ends cycle 8. Its result is written back in the ninth cycle of its life, so the operation latency is 9 cycles. Cycles are counted in advancing cycles, because a hold stops the whole pipeline and never changes the spacing of operations.

- An operation may read a word written by an operation issued 8 or more issue slots earlier.
- An operation issued 7 slots after a writer that reads a bank the writer writes meets that write on one edge. The write is performed, the read is lost, the lanes of that bank keep the word read before, and ``CONFLICT`` is set. Schedules must avoid it.
- An operation issued fewer than 7 slots after a writer reads the old word.
- Accumulators, metrics and GF registers are updated in issue order, so back-to-back operations may use them.

Holds
~~~~~

A hold stops every stage for one cycle and leaves the results unchanged. It comes from:

- a configuration word, as above;
- a sample word that finds its bank busy with the input buffer half full;
- the result buffer, when the words of the operations in flight with ``out`` set might not fit.

The result buffer holds 17 words (16 entries and the output register). A hold never loses or repeats a result word, and ``dm_ready`` low for any time only delays the results.

Resets
------

Each reset pin is asserted low and may be asserted at any time. The minimum low time of each is 110 ns, four periods of ``fe_clk``, alone or together.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``core_rst_n``
     - Everything clocked by ``core_clk`` is reset: the sequencer halts, registers take their reset values, the address generators, ``CPTR``, the credit and the available count clear, and the result buffer empties with ``dm_valid`` low. The input buffer and the parser are cleared too, and ``fe_ready`` is low. Memory contents are kept, except a word written in the cycle in which the reset is asserted.
   * - ``fe_rst_n``
     - The input register, the input buffer and the parser are cleared on both sides, and ``fe_ready`` is low. The core keeps running. A packet that was being received is cut off: its words already written stay written, and the next word after the reset is a header.

The cross-domain half of each reset is asserted and released through synchronizers on the other side's clock, so it acts at a clock edge there. The front-end side therefore sees ``core_rst_n`` up to three ``fe_clk`` edges late, and a word taken in that window is discarded with the packet that the reset cuts off. ``fe_ready`` rises only once both sides are out of reset, at most six ``fe_clk`` periods after the later release. ``dm_valid`` stays low while the core is in reset and in the first cycle after it.

Throughput and the 4K symbol
----------------------------

At 75 MHz the array sustains one vector operation per cycle, which at sixteen slices is four complex MACs, sixteen butterflies or sixteen GF multiplies. The FFT figures below are for sixteen slices.

A 4K symbol fills all eight banks, so the next symbol waits in the front end while the FFT and the readout run. The 4096-point FFT is 12 radix-2 stages of 2048 butterflies. A ``CMAC`` with ``add`` and ``sub`` does two butterflies (y + wx and y - wx for two pairs that share a twiddle), so the stages take 12,288 operations, plus a drain of 8 slots at each stage boundary (96). Four reordering passes between groups of stages move the symbol with ``MOVE`` operations. A ``MOVE`` that read and wrote all eight banks would meet its own successor's write at distance 7, so each operation moves half a row (four banks) and a pass takes 1024 operations. The FFT therefore takes at most 16,600 cycles. The readout sends 4096 words at one per cycle. Credit is granted after the readout, so ``fe_ready`` can stay low for up to 20,700 cycles (276 us) of every 4K symbol. At 9.142857 Msample/s the front end must buffer at least 2,524 words, and we plan it at 2,560. The bench drives back-to-back 4K symbols at this rate and reports the longest time ``fe_ready`` is low.

Clocks and test
---------------

``core_clk`` clocks the whole core, the memories and the read side of the input buffer. ``fe_clk`` clocks the input register and the write side of the input buffer. In scan shift both clocks run at 20 MHz with ``scan_en`` and ``test_mode`` high. With ``test_mode`` high the reset synchronizers are bypassed, and with ``scan_en`` high the memories are deselected.
