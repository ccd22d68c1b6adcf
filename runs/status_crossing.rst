=========================================================
Run record: the status crossing repair (release 1.5)
=========================================================

1. Result
=========

Release 1.5 is release 1.4 with the status crossing repaired and the top's hold repair held to one delay cell. The
fault and its repair are in section 2, the test in section 3, the layouts in section 4 and the release run in
section 5. The figures of sections 3 and 4 come from scratch builds of the commits named with them.

2. Cause and repair
===================

After a register file reset, ``THRESHOLD_STATUS`` and ``FRAME_STATUS`` read, for 5 to 10 ``pclk`` cycles, the
core's state from the moment ``presetn`` fell, however long the reset had lasted. The status crossing's acknowledge
was held low through the reset, so the core's request, launched as the reset began, stayed high with its snapshot
frozen, and the first capture after the reset loaded that snapshot. The fault is in every release up to 1.4.

The first capture after a register file reset is now taken but not shown. The status registers load from the second
capture, whose snapshot was launched after the reset ended, and read 0 until then (commit f31bff5). The
configuration crossing was read for the same fault: its first bundle after a core reset is not an update, and the
core starts no frame before one, so it needed no change.

3. Test
=======

The top bench's run ``test=apb_reset`` opens with the sequence of the fault: ``CHECK_INTERVAL`` 8,
``THRESHOLD_CEILING`` 0xFFFF and ``SKIP_THRESHOLD`` 0x100 are written, one frame of two CTUs in one row is sent,
``presetn`` falls in the ``pclk`` cycle after the frame starts and rises 40 ``pclk`` cycles after the frame's
evaluation, and 16 reads alternate ``THRESHOLD_STATUS`` and ``FRAME_STATUS`` from the first ``pready``. Each read
must give 0 or the core's new state, and a 0 is accepted only up to 20 ``pclk`` cycles after the first ``pready``
(commit 14057cf). The bench holds the twelve runs that the sign-off allows, so the sequence opens an existing run,
whose other frames keep their content and follow one frame later.

.. table:: The test against the status crossing before and after the repair (bench check, fast configuration)

   ===============================  ===========  ===================================================================
   Status crossing                  Bench        Reads
   ===============================  ===========  ===================================================================
   Release 1.4 (c6f6ffa)            15 of 16     0x1C = 0x8000_0000 and 0x18 = 0x0100_0100 at 2, 4 and 6 cycles
   Repaired (f31bff5)               16 of 16     0 until the new state, 0x0104_0100 and 0x8000_0001, at 8 cycles
   ===============================  ===========  ===================================================================

The failing run printed, among its three errors:

.. code-block:: text

   BENCH FAIL: cycle 3489 (2906301 ps): status reset: read of 1c = 80000000 2 pclk cycles after the register
   file left reset, the core's state from before the reset (now 80000001)

The first ``pready`` came 4 ``pclk`` cycles after ``presetn`` rose. With the bound set to 4 cycles for one run, the
test failed on the 0 read at 6 cycles, so the bound's branch was also seen to fail. The run grew from 25,590 to
29,047 core cycles.

4. Layouts
==========

The repair adds one register, and the new netlist changed the top's placement. Its first layout (scratch build at
f31bff5) met timing, power and IR drop but needed 2,499 hold repair cells, over the release's bound of 2,329, where
release 1.4's layout of the older netlist had needed 2,069. At global route 312 endpoints missed hold, by up to 22.9
ps at FF, and the repair strung about seven BUFx2 or BUFx4 on each: 2,154 cells there and 344 at the hold stage.
Traced from the final netlist, 1,573 of the cells sat in 578 chains on the results' return from the tiles into the
column merges, mostly the east leg's, whose registers the tree clocks about 15 ps after the registers' mean at SS.
Those registers also end the top's tightest setup paths, so an earlier clock there trades setup for hold.

The count depends on the delay of each cell that the repair inserts, not on one place in the tree, so the repair was
given slower cells. Both trials ran on the same netlist from the same placement and tree.

.. table:: Hold repair cells of the top by the cells that the repair may insert (scratch builds at f31bff5)

   ==================================  ==============  ===========  ==========  =========  ===========  ============
   Cells of the hold repair            Hold cells      Setup SS     Hold FF     Power TT   IR drop      Stage
   ==================================  ==============  ===========  ==========  =========  ===========  ============
   Smallest buffers (BUFx2, BUFx4)     2,499           +20.5 ps     +8.5 ps     264.9 mW   1.77 / 1.73  final
   HB2xp67, HB3xp67 and HB4xp67        1,557           +31.7 ps     +9.0 ps     -          -            global route
   HB4xp67 alone                       1,371           +27.9 ps     +10.4 ps    264.8 mW   1.67 / 1.75  final
   ==================================  ==============  ===========  ==========  =========  ===========  ============

IR drop is in percent of VDD and VSS, read by sign-off's ``ir`` check with the tile's power of the release 1.4 run
(12.409 mW). The repair with the three delay cells chose HB2xp67 for 1,312 of its cells. With HB4xp67 alone the
global route stage inserted 1,118 cells for 252 endpoints. The hold stage and the global route stage take HB4xp67
alone, and at global route setup repair now runs first, with every buffer, and hold repair after it (commit
e316c6b). The tile keeps its repair. The setup repair at global route mends the few hold misses that it makes with any buffer:
45 of the 1,371 cells are BUFx2 or BUFx4, and the repair on the routed top added none.

5. Release run
==============

``make signoff`` ran in a fresh clone of e316c6b, with ``build/`` a link to an empty folder, beside runs of the CI
work for part of its time. It built both levels, gave SIGNOFF PASS at ``sad_tile_fast`` (27 checks, ``--record``) in
about 6 minutes and passed every project check but the listed utilization. The top's databases are byte for byte
those of the trial with HB4xp67 alone (final DEF files compared), so the figures of section 4 are the release's. The
top's sign-off then failed ``ir`` on the pending list alone:

.. code-block:: text

   FAIL  ir           2 of 3 items passed, 2456 s
           fail pending/*: nothing fails under the pending row skip_predictor_fast:ir: remove the row

The row listed release 1.4's drop. The run was stopped, the row was removed (commit 6d7ec1e), and ``make signoff`` in
the same clone at 6d7ec1e rebuilt no stage and ran both sign-offs and every project check again, in 76 min 18 s:

.. code-block:: text

   SIGNOFF PASS sad_tile_fast: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   PASS  ir           2 of 2 items passed, 1657 s
   PASS  mutants      2 of 2 items passed, 3564 s
   SIGNOFF PASS skip_predictor_fast: 30 passed; not applicable: frozen, antenna, rebuilt, record

The top's sign-off read setup +34.5 ps at SS, hold +30.8, +19.2 and +9.2 ps at SS, TT and FF, 264.8 mW on the
workload at TT, and a static drop of 1.67% on VDD (at ``u_tile_11``) and 1.75% on VSS (at the end of rows 302 and 303
by the block buffer column, as in release 1.4), against 2%. The port registers' clock arrival stayed within 16.2 ps
of the mean for ``clk`` and 3.3 ps for ``pclk``. Lines and branches were covered at 100% at both levels. The top's
mutants scored 96.7% and 95.0%: the new test catches mutant 16 (the taken flag inverted), and mutant 22 (the
configuration crossing's settled flag inverted) and control mutant 107 survive as in release 1.3. The tile's sign-off
gave release 1.4's figures again, its layout being unchanged.

The project's checks of the final levels gave the figures below.

.. table:: Project checks of release 1.5 (release run)

   ===================================  ==============================================  ====================
   Check                                Figure                                          Bound
   ===================================  ==============================================  ====================
   Hold repair cells                    tile 558, top 1,371                             808 and 2,329
   Mean ``clk`` insertion, top, SS      386.0 ps (tile 157.0 ps)                        430 ps
   Flat timing, SS and FF               setup +21.1 ps, hold +7.7 ps at FF              0
   Loops, SS                            accumulator +102.6 ps, best select +152.5 ps    one cycle
   Earliest tile input, FF              17.8 ps after the mean (``u_tile_5``)           10 ps
   SLVT share                           tile 16.4%, top 13.5%                           35%
   Latency                              14 cycles                                       16 cycles
   Scan shift and four-state reset      SCAN PASS, RESET PASS at both levels            -
   Starting utilization, top            21.3%, listed                                   52%
   ===================================  ==============================================  ====================

6. What failed or went unchecked
================================

- The first layout of the repaired netlist missed the release's hold-cell bound (2,499 against 2,329), and the
  first release pass failed on a pending row that the new layout no longer needed. Both are described above.
- The trial with three delay cells was taken to global route only.
- The release run shared the machine with the CI work's measurements for part of its time, so its run time is not a
  figure of the flow alone.
