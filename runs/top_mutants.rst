==================================================
Run record: surviving mutants of the top
==================================================

1. Purpose
==========

The mutation check of the top's sign-off passed its bars but left five mutants alive. This record gives, for each of
them, the behaviour that the mutant changes, the bench run that now catches it, and the evidence. A mutant that no
test of the defined port behaviour can catch is listed with the reason. The defined behaviour is that of Skip
Predictor Interface and Skip Predictor Specification. Neither the RTL nor the mutant draw was changed.

2. Survivors
============

The survivors are listed below as the mutation check reported them.

.. table:: Surviving mutants

   ======  =======  ===================================  ===================================================
   Mutant  Draw     Place                                Change
   ======  =======  ===================================  ===================================================
   6       all      ``rtl/search_sequencer.sv:194``      ``ctu_last`` stuck at 0 in ``~row_valid |
                                                         ctu_last``, in the logic of ``start_request``
   21      all      ``rtl/config_crossing.sv:90``        ``u_config_crossing.settled`` inverted
   25      all      ``rtl/candidate_minimum.sv:79``      In ``u_tile_5``, quadrant 2, level 1, group 1:
                                                         ``wins[0]`` stuck at 1 in the select of bit 13
   33      all      ``rtl/candidate_minimum.sv:79``      In ``u_tile_1``, quadrant 1, level 1, group 1:
                                                         ``wins[2]`` stuck at 0 in the select of bit 2
   107     control  ``rtl/threshold_controller.sv:131``  ``rc_frame_start`` stuck at 1 as the condition of
                                                         the ``split_threshold`` load
   ======  =======  ===================================  ===================================================

3. Method
=========

Each mutant was built as a copy of the RTL under ``build/top_mutants/`` with one change. Mutant 6 drops ``ctu_last``
from the start request term. Mutant 21 inverts the output of the ``settled`` register at all of its loads, its own
feedback and the status crossing's enable, as the mutated netlist of the check does. Mutant 107 loads
``split_threshold`` in every cycle and leaves the ceiling and miss limit tables at the frame start. Mutants 25 and 33
sit in one tile instance and one quadrant, while all twelve tiles share one RTL. Their copies therefore pass a
parameter from the top's ``u_tile_5`` (or ``u_tile_1``) through ``sad_tile`` and ``best_select`` to the
``candidate_minimum`` of quadrant 2 (or 1), where it forces the one select bit of group 1 at level 1.

The bench was built in Verilator with ``--binary --timing`` and the options of the sign-off's build, and every run of
the design file was run with ``+period_ns=0.943``. Before any change, every mutant passed all eleven existing runs.
The runs that decide a kill were repeated in the simulator.

4. Mutants 25 and 33, killed by run ``test=edges``
==================================================

4.1 Behaviour changed
---------------------

Each tile resolves the ten candidates of a quadrant in groups of four. Group 1 holds candidates 4 to 7, and its
one-hot select ORs each entry's SAD under that entry's win bit. Mutant 33 drops bit 2 of the SAD when candidate 6
wins the group, so a quadrant best of 4 there reads as 0. Mutant 25 adds bit 13 of candidate 4's SAD to the group's
result whoever wins, so a best of 0 at candidate 5, 6 or 7 reads as 8,192 when candidate 4 lies at 8,192 or more
in the same round. A quadrant best reaches the ports only through its class (Skip Predictor Interface, section 6).

The edges run already placed an exact best at every horizontal offset under a skip threshold of 1, which catches a
raised bit on any quadrant path once the best is 0. It could not catch these two: a best of 0 has no bit 2 to drop,
and on noise pictures no candidate's quadrant SAD reaches 8,192.

4.2 Test
--------

A seventh frame of one row and five CTUs now ends the edges run, with the skip threshold of the frame at 2 and the
split threshold at 2, so that a quadrant best of 0 or 1 is class 1 and one of 2 or more is class 3. The predictors
lie outside the search range, so no quadrant is class 0. The first CTU is a random block.

- CTUs 1 and 3 carry quadrant SADs (0, 4, 0, 0) at tile 1, candidate 6, once at a random vertical offset and once at
  +31. The RTL gives classes 1, 3, 1, 1. Mutant 33 gives 1, 1, 1, 1.
- CTUs 2 and 4 carry (0, 0, 0, 0) at tile 5, candidates 5 and 6. Columns of the picture under quadrant 2 of that
  position are striped with period 2 (255 and 0) and period 4 (250 and 5), so that the shift to candidate 4 inverts
  every pixel of the quadrant and its SAD is 16,320 and 15,680. The two value pairs keep every other position of
  both windows away from 0. The RTL gives classes 1, 1, 1, 1. Mutant 25 gives class 3 in quadrant 2.

The generator checks on the model that each probe CTU has its best at the planted position, no valid predictor and
exactly the planted quadrant bests. The bench's checks are unchanged. The first 138 records of the run are the same
as before.

4.3 Evidence
------------

The outcome of run ``test=edges`` is listed below.

.. table:: Run test=edges on mutants 25 and 33 and on the RTL

   =========  =========  ========================================================================================
   Design     Simulator  First message
   =========  =========  ========================================================================================
   Mutant 25  Verilator  ``BENCH FAIL: cycle 151109 (142495315 ps): record 140: got (2,0) ... cls 1131 best (-5,-26)
                         sad 0``, expected ``cls 1111``
   Mutant 33  Verilator  ``BENCH FAIL: cycle 150085 (141529683 ps): record 139: got (1,0) ... cls 1111 best
                         (-44,-31) sad 4``, expected ``cls 1311``
   RTL        Verilator  ``BENCH PASS``, 143 records in 153,708 cycles
   RTL        Simulator  ``BENCH PASS``
   =========  =========  ========================================================================================

Each mutant fails on both of its probe CTUs. Both pass every other run.

5. Mutant 107, killed by run ``test=split_race``
================================================

5.1 Behaviour changed
---------------------

The classifier reads ``split_threshold`` once per frame, about 14 cycles after ``rc_frame_start``, when it scales
it. The RTL loads ``split_threshold`` in the ``rc_frame_start`` cycle. The mutant loads it in every cycle, so a
frame takes the split threshold that the configuration crossing delivers up to about 13 cycles after its start.
That includes a ``SPLIT_THRESHOLD`` write whose access phase ends a few nanoseconds after ``rc_frame_start``. In the
frame start cycle the block applies the configuration last received from the register file (Skip Predictor
Interface, section 9.1), and a write during a frame leaves the frame's configuration unchanged (section 13), so such
a write must not reach that frame. The existing runs never wrote a register near a frame start, because the bench
holds writes and frame starts 25 ``pclk`` cycles apart.

5.2 Test
--------

The new run ``test=split_race`` has 24 frames of three CTUs. A bench knob makes the configuration bus write
``SPLIT_THRESHOLD`` without pause, with one idle ``pclk`` cycle at random before a third of the writes, through all
frame starts. The values cycle through 1,000 to 1,044 in steps of 4. The quadrant bests of each frame are 1,002 to
1,046 in steps of 4, so the classes of a frame name the one value that it used. The skip threshold and ceiling are
100, so no quadrant is class 0 or 1. Pixel gaps of 20% move the frame starts against the writes.

The bench logs the ``pclk`` edge that ends each write. At each frame start it takes the window of values that
section 11 allows: the last one written at least 20 ``pclk`` cycles before ``rc_frame_start`` rose, and every later
one written before it rose. Each record of the frame must fit a value of that window, and all records of the frame
the same value. A record that fits none fails the run. The window never holds 12 writes or more, so the first value
written after the start always differs from every value in it.

5.3 Evidence
------------

The outcome of run ``test=split_race`` is listed below.

.. table:: Run test=split_race on mutant 107 and on the RTL

   ==========  =========  =====================================================================================
   Design      Simulator  First message
   ==========  =========  =====================================================================================
   Mutant 107  Verilator  ``BENCH FAIL: cycle 4396 (4144956 ps): record 2 of frame 0: classes fit no
                          SPLIT_THRESHOLD value written by the frame start (1012 to 1032)``
   Mutant 107  Simulator  The same message, and exit status 1
   RTL         Verilator  ``BENCH PASS``, 72 records, 24 frame starts, 4,962 writes in 92,122 cycles
   RTL         Simulator  ``BENCH PASS``
   ==========  =========  =====================================================================================

The mutant fails in frames 0, 17, 18 and 23 before the run stops. The kill depends on the phase of the writes, the
crossing's handshake and the frame starts, which the bench's seeded generator and the pixel gaps fix for the run.
Four of the 24 frames catch it.

6. Mutants 6 and 21, not killed
===============================

6.1 Mutant 6
------------

The start request rises in the cycle after one in which the head CTU is ready and the array is idle, in the last
row of a search, or in the row before it. The mutant drops the last row. A request set from the row before the last
is unaffected, and in the cycle after the last row the array is idle, so the request rises there. The mutant thus
changes only the case in which the head becomes ready, or its decision entry becomes free, in the last row of a
search. There the next search starts one cycle later than in the RTL, and the records that follow leave one cycle
later. Their content, order and the frame starts and evaluations are unchanged.

With the stream offered at full rate, consecutive CTUs of a row are searched back to back (Skip Predictor Interface,
section 5). The next CTU's beats then arrive hundreds of cycles before the search ends and its entry is free, so the
request rises from the row before the last and the grant comes in the last row, as in the RTL. The workload run
confirms 1,024 cycles per CTU in a row on the mutant. A row-start CTU loads 576 beats after the previous search, so
it never becomes ready in a last row. Neither document gives a start latency for a CTU whose last beat, or whose
entry release, falls in the last row of the previous search. No port behaviour that they define tells the mutant
apart, and the mutant stays a survivor.

6.2 Mutant 21
-------------

``settled`` enables the status crossing's first launch after a core reset. It rises with the first configuration
update after the reset, at least five ``pclk`` cycles after it, so that the held snapshot does not change while the
``pclk`` side can still take a request that the reset dropped. Inverted at all of its loads, the register toggles in
every cycle after the reset. The mutant therefore launches a status in the first cycle after the reset, before the
configuration copy, and delays later launches by at most one cycle.

In simulation the early snapshot shows the unconfigured core: ``FRAME_STATUS`` bit 31 low and no frames evaluated.
That is the core's state at that time, which the status registers may show up to 20 ``pclk`` cycles late (Skip
Predictor Interface, section 11). A request dropped by the reset and still taken on the ``pclk`` side then loads the
new snapshot, which is again a state of the core. The hazard that ``settled`` removes is a snapshot that changes
while the ``pclk`` side samples it, which a simulation without delays cannot show. No port behaviour that the
documents define tells the mutant apart, and the mutant stays a survivor.

7. Bench changes
================

The bench changes are the following:

- ``expected_record`` takes the split threshold as an argument.
- A new knob, ``KNOB_SPLIT_RACE``, writes ``SPLIT_THRESHOLD`` without pause, and frames with bit 19 set in the frame
  word are checked against the window of section 5.2.
- A ``final`` block raises ``$error`` when a run ends without its pass line, so that the simulator's exit status
  shows a failed run. Verilator prints the error without stopping the run early.

The generator adds the frame of section 4.2 to the edges run and the new run ``split_race``. The design file lists
12 runs, the most that the sign-off allows.

8. Whole bench
==============

All 12 runs pass on the RTL in Verilator and in the simulator. ``signoff run signoff/skip_predictor.toml --only
design,bench`` passes both checks (14 of 14 and 16 of 16 items), with the figures unchanged: 1,038.4 cycles per CTU,
1,024 cycles per CTU in a row and 576 preload cycles. It reports 30.8 s of RTL simulation for the 12 runs, of which
``split_race`` takes about 3.6 s and the new frame of ``edges`` about 0.3 s. The longest run, ``edges``, took 6.4 s.
