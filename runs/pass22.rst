Twenty-second full pass (P22)
=============================

P22 is the layout of commit 5c38a8d. Every stage through the ECO fix stage is run P21's, built from synthesis on an empty build folder: the stage inputs of 5c38a8d hash the same as those of a96dfb1, so ``make`` kept them. The ECO close stage of 5c38a8d ran on the ECO fix stage's result from 21:47 to 22:40, and the final stage from 23:34 to 23:41. The ECO sync stage, which passed P21's database through, is no longer part of the build. Figures are at ss_100C_1v60 for setup and ff_n40C_1v95 for hold unless a line says otherwise.

Cause
-----

P21 missed setup at ss by 0.051 ns at the enable of u_seq's ``g_loop[1]`` clock gate and its skew target by 0.009 ns, and its insertion delay was 4.903 ns against P18's 4.815 ns. The run records give three causes:

- The control store launches its word at the falling edge of clk0, and every clk0 pin came 0.24 to 0.46 ns after its read-data and skid registers at ss, more than their lead needs. The F2 decode behind it had an ``or4_4`` of 1.175 ns and ``nor4`` gates of 0.56 to 0.62 ns.
- The ECO close stage judged its edits on parasitics that those edits had made stale. It read +0.04 ns, and the final extraction read -0.051 ns.
- The ten clk0 pins were the latest sinks (4.651 to 4.903 ns, u_coef the latest), each behind a ``clkbuf_4`` or ``clkbuf_2`` of 0.43 to 0.49 ns, while no register came later than 4.602 ns.

What changed
------------

The ECO close stage (flow/eco_close.tcl) now runs up to five rounds, each on a fresh extraction of the round before, and a round with nothing to change passes its input through. A check round after the clock repair rounds reads the extraction of their result and edits nothing. In each round the stage also:

- sizes each macro's clk0 buffer up where its read registers keep a lead of 0.1 ns at ss and 0.055 ns at ff (early arrivals);
- builds each ``or4`` and ``nor4`` on a path from a macro's read data within 0.3 ns of setup from two ``nor2`` and a ``nand2`` or ``and2``.

The rounds on this pass, from their logs::

    round 1  worst setup -0.07 ns  7 clk0 buffers sized up, 3 gates split, 2 timing buffers out, 51 nets routed
    round 2  worst setup +0.01 ns  1 gate split (u_seq/_3242_), 7 nets routed
    round 3  worst setup +0.09 ns  1 gate split (u_seq/_3324_), 7 nets routed
    round 4  worst setup +0.09 ns  nothing to change, passed through
    round 5  worst setup +0.09 ns  nothing to change, passed through
    check    worst setup +0.09 ns, hold +0.05 ns, 0 misses

    [INFO FLW-1106] ECO close: u_cmem.u_coef/u_macro, clk0_delay_0 made a clkbuf_8; before: clk0 4.903 ns (slew 0.412 ns), lead 0.306 ns at ss and 0.102 ns at ff (early) ...
    [INFO FLW-1107] ECO close: u_seq/_3246_ (or4_4) on the path to u_seq/fetch_pc_q[8]$_DFF_PN0_/D (0.289 ns) built as two nor2_2 and a nand2_4.

The check round was also run alone, in a scratch variant with four threads, on P21's ECO fix result, which this pass's first round read at -0.07 ns. It flags both misses that the rounds then repaired::

    [WARNING FLW-1108] ECO close, check: setup at ss misses by -0.069 ns on this extraction.
    [WARNING FLW-1109] ECO close, check: u_vmem.u_bank5/u_macro/dout0[4] drives 0.03 pF (limit 0.03 pF).
    [INFO FLW-1111] ECO close, check: 2 misses.

The stage sized up the clk0 buffers of u_coef (``clkbuf_8``), u_cstore, u_bank1, u_bank2, u_bank3, u_bank4 and u_bank7 (``clkbuf_16``). u_bank0, u_bank5 and u_bank6 kept theirs, since a stronger buffer left less than 0.055 ns of lead at ff. The round's own count of u_coef's clk0 was 4.742 ns, and the check round read 4.807 ns on the extraction, so the 0.25 fF/um wire estimate for a resized buffer's nets is optimistic by about 0.065 ns there. The clock repair rounds left 11 segments below met3 by the rounds' 6.9 um reach on 2 nets.

Result
------

Probe sessions of one corner on the final extraction (outside the flow) read +0.089 ns of setup at ss in the functional mode and +6.918 ns in shift. The project's checks on the final layout (``make signoff``'s scripts, run one by one beside the sign-off run):

.. list-table::
   :header-rows: 1

   * - Check
     - P21
     - P22
   * - clock sinks, insertion, skew at ss
     - 5947 sinks, 4.903 ns (fail), 0.709 ns (fail)
     - 5947 sinks, 4.807 ns (fail), 0.613 ns
   * - mean core_clk arrival at ss and ff
     - 4.209 / 1.491 ns
     - 4.209 / 1.491 ns
   * - clock layers
     - 1263 segments (3097.3 um) (fail)
     - 1242 segments (2962.1 um) (fail)
   * - read registers, read lead at ss and ff
     - 48.7 um, -0.234 / -0.051 ns
     - 48.7 um, -0.211 / -0.051 ns
   * - scan chains
     - 8 chains, chain 0 of 848, scan shift passes
     - 8 chains, chain 0 of 848, scan shift passes
   * - reset-copy paths, setup at ss and hold at ff
     - +7.643 / +0.243 ns
     - +7.643 / +0.243 ns
   * - idle ratio, gated share
     - 0.0896, 99.0%
     - 0.0896, 99.0%
   * - padding, utilization placed and final
     - 0 of 874, 45.1% and 46.4%
     - 0 of 874, 45.1% and 46.4%
   * - four-state
     - pass
     - pass

The insertion delay is 0.008 ns inside P18's 4.815 ns and still misses the statement of work's 3.5 ns. It stands in signoff/pending with the clock layers.

``make handoff-views JOBS=4`` on the final layout, beside the sign-off run, passed all 16 items of ``scripts/check_handoff.py``.

Sign-off
--------

``signoff run signoff/salida_vdsp.toml -j 8 --record`` at commit 5dbf6bf (``pass22_signoff.txt``) took 58 minutes beside the project's checks and the hand-off views. It reads::

    PASS  slack        45 of 45 items passed, 934 s
    OPEN  faults       5 of 7 items passed, 938 s
    SIGNOFF OPEN salida_vdsp (not signed off): 29 passed; open: faults; not applicable: frozen, rebuilt, levels, record

The two open items are the planted clock-layer faults of signoff/pending, which cannot show the check catching them while the clean layout fails ``clock_layers``. Every other class passes.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - P21
     - P22
   * - setup at ss (registers and clock gates)
     - -0.051 ns (u_seq's ``g_loop[1]`` gate enable)
     - +0.089 ns
   * - hold at ff
     - +0.045 ns
     - +0.045 ns
   * - power at the workload (tt)
     - 130.1 mW
     - 130.2 mW
   * - static IR drop, VDD and VSS
     - 0.034%, 0.025%
     - 0.034%, 0.025%
   * - cell area
     - 0.8293 mm2
     - 0.8294 mm2
   * - timed and excepted endpoints
     - 27,647 and 2,064
     - 27,647 and 2,064

Clean rebuild
-------------

A clean clone of 5c38a8d ran ``make final`` on an empty build folder at low priority beside this pass and its sign-off run, from 22:07 to 02:16 (14,946 s). Its results are those of this pass: ``6_final.odb``, ``6_final.def``, ``6_final.v`` and every stage's database compared are equal byte for byte, the two SPEF files differ only in their ``*DATE`` line, and the GDS only in 335 of its 19,023,132 records, all of them the date fields of its library and structure headers. Only ``5_1_grt.odb`` differs, which the detailed route reads and whose successor ``5_2_detail.odb`` is again equal. The project's checks and sign-off were not run on the rebuild's own folder.

Rebuild on a replaced machine
-----------------------------

The build folder was empty on a replaced machine (Debian 13.6, OpenROAD 26Q2, Yosys 0.69+post). ``make final`` at commit 001c3b4, whose flow and RTL are those of 5c38a8d, rebuilt every stage from synthesis in 16,109 s at eight threads (twelve in detailed routing), beside T40. The ECO close stage's rounds made the same edits as above by their logs (the same clk0 sizes; ``u_seq/_3246_``, ``_3274_`` and ``_4374_`` split in the first round, ``_3242_`` in the second and ``_3324_`` in the third; rounds 4 and 5 passed through), and its check round read 0 misses at +0.09 ns of setup and +0.05 ns of hold. The databases of this pass were not at hand, so the rebuild was compared by its figures, not byte for byte:

- ``signoff run --only slack,clocks`` (its own output folder): slack 45 of 45 items, setup +0.088843 ns and hold +0.045216 ns, as in the sign-off run above; clocks 16 of 16.
- The project's checks of ``make signoff``, run one by one: insertion 4.807 ns (fail, listed) and skew 0.613 ns over 5947 sinks from 4.194 to 4.807 ns at ss; mean arrival 1.491 ns at ff; read lead -0.211 ns at ss and -0.051 ns at ff; clock layers 1242 segments (2962.1 um) (fail, listed); utilization 46.4% and padding 0 of 874; reset-copy paths +7.643 ns at ss and +0.24 ns at ff; scan shift passes; idle ratio 0.0896; gated share 99.0%; four-state passes.

The whole sign-off run was not repeated on the rebuild.
