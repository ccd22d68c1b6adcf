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

The survivors are listed below as the mutation check reported them, with the run that now catches each.

.. table:: Surviving mutants

   ======  =======  ===================================  ===================================================  ====================
   Mutant  Draw     Place                                Change                                               Caught by
   ======  =======  ===================================  ===================================================  ====================
   6       all      ``rtl/search_sequencer.sv:194``      ``ctu_last`` stuck at 0 in ``~row_valid |            ``test=edges``
                                                         ctu_last``, in the logic of ``start_request``
   21      all      ``rtl/config_crossing.sv:90``        ``u_config_crossing.settled`` inverted               None
   25      all      ``rtl/candidate_minimum.sv:79``      In ``u_tile_5``, quadrant 2, level 1, group 1:       ``test=edges``
                                                         ``wins[0]`` stuck at 1 in the select of bit 13
   33      all      ``rtl/candidate_minimum.sv:79``      In ``u_tile_1``, quadrant 1, level 1, group 1:       ``test=edges``
                                                         ``wins[2]`` stuck at 0 in the select of bit 2
   107     control  ``rtl/threshold_controller.sv:131``  ``rc_frame_start`` stuck at 1 as the condition of     ``test=split_race``
                                                         the ``split_threshold`` load
   ======  =======  ===================================  ===================================================  ====================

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

6. Mutant 6, killed by run ``test=edges``, and mutant 21, not killed
====================================================================

6.1 Mutant 6
------------

The start request rises in the cycle after one in which the head CTU is ready and the array is idle, in the last
row of a search, or in the row before it. The mutant drops the last row. A request set from the row before the last
is unaffected, and in the cycle after the last row the array is idle, so the request rises there. The mutant thus
changes only the case in which the head becomes ready, or its decision entry becomes free, in the last row of a
search. There the next search starts one cycle later than in the RTL, and the records that follow leave one cycle
later. Their content, order and the frame starts and evaluations are unchanged.

With the stream offered at full rate, a mid-row CTU's beats arrive hundreds of cycles before the search before it
ends, so the request rises from the row before the last and the workload run gives 1,024 cycles per CTU in a row on
the mutant as well. The documents gave no start latency for a CTU that becomes ready later, and the mutant survived
the earlier runs. Skip Predictor Specification, section 4 now gives the start of a search as the latest of three
cycles: S + 1,024 after a previous search that started in cycle S, T + 2 after the last beat accepted in cycle T, and
I + 3 after the record that last used the entry was taken in cycle I. The rule was read from the RTL's start
request, which is the intended behaviour. A CTU whose last beat is accepted in the last row (T = S + 1,023) must
start at S + 1,025. The mutant starts it at S + 1,026.

Two bench knobs hold an input back until a given number of cycles after the start of the search before the CTU
named. ``KNOB_LAST_BEAT`` holds the CTU's last beat. ``KNOB_RELEASE`` holds a record on the decision port, and names
the next CTU on that record's entry. The bench predicts every CTU's start from the rule, leaving out the frame gate,
checks that each held beat or record is taken exactly on its target, and checks for each timed CTU that its record
leaves the predicted number of cycles after the previous CTU's record. The generator ends the edges run with seven
frames:

- One row of five CTUs, whose CTUs 1 to 3 have their last beat accepted 1,022, 1,023 and 1,024 cycles after the
  start of the search before them, in its row before the last, its last row and the cycle after it.
- Three pairs of one-row frames of two CTUs. CTU 1 of the second frame reuses the entry of CTU 1 of the first, whose
  record is taken 1,021, 1,022 and 1,023 cycles after the second frame's first search started. The entry is thus
  released in the row before the last, the last row and the cycle after it.

The same seven frames are written alone as the run ``test=start_timing`` (17 CTUs, 22,387 cycles), for a short
check. That run is not in the design file, which holds 12 runs, the most that the sign-off allows: with it as a
13th run the sign-off's design check failed (``fail bench/runs: 13 runs (at most 12)``). The first 143 records of
the edges run are the same as before.

The intervals of the timed CTUs in run ``test=edges`` are listed below. S is the start of the search before each.

.. table:: Start intervals in run test=edges, in cycles

   ===  ===========================  ========  =====  ========
   CTU  Ready                        Expected  RTL    Mutant 6
   ===  ===========================  ========  =====  ========
   144  Last beat at S + 1,022       1,024     1,024  1,024
   145  Last beat at S + 1,023       1,025     1,025  1,026
   146  Last beat at S + 1,024       1,026     1,026  1,026
   151  Record taken at S + 1,021    1,024     1,024  1,024
   155  Record taken at S + 1,022    1,025     1,025  1,026
   159  Record taken at S + 1,023    1,026     1,026  1,026
   ===  ===========================  ========  =====  ========

The mutant fails the interval check on both probes in the last row. The first message in Verilator and in the
simulator is the same:

``BENCH FAIL: cycle 156807 (147868529 ps): record of CTU 145 leaves 1026 cycles after the previous record, not 1025``

Run ``test=start_timing`` fails on the mutant at CTUs 2 and 12 in the same way. In the simulator both runs end with
exit status 1. Verilator prints the ``$error`` of the ``final`` block and exits with 0. The sign-off counts a run
with an ``$error`` as failed. The other eleven runs of the design file pass on the mutant in the simulator. With the
last-beat targets moved to 50, 60 and 70 cycles, run ``test=start_timing`` fails the target check on the RTL at CTU
1, whose 96 beats cannot arrive that early (``last beat of CTU 1 accepted 97 cycles after the previous search start,
not 50``). The target check of a held record was not seen to fail.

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
- Two new knobs, ``KNOB_LAST_BEAT`` and ``KNOB_RELEASE``, hold a CTU's last beat or a record until a given cycle, and
  the bench checks the start intervals of the CTUs that they time against the rule of section 6.1. A held record
  holds ``dec_ready`` low from the transfer of the record before it.

The generator adds the frames of sections 4.2 and 6.1 to the edges run, and writes the new runs ``split_race`` and
``start_timing``. A frame that starts while ``KNOB_RELEASE`` is set is not compared with the model's thresholds,
because the held record delays the evaluation of the frame before it past that start. The design file lists 12
runs, the most that the sign-off allows, and ``start_timing`` is not among them.

8. Whole bench
==============

All 12 runs pass on the RTL in Verilator and in the simulator. ``signoff run signoff/skip_predictor.toml --only
design,bench`` passes both checks (14 of 14 and 16 of 16 items), with the figures unchanged: 1,038.4 cycles per CTU,
1,024 cycles per CTU in a row and 576 preload cycles. It reports 30.8 s of RTL simulation for the 12 runs, of which
``split_race`` takes about 3.6 s and the new frame of ``edges`` about 0.3 s. The longest run, ``edges``, took 6.4 s.

With the frames of section 6.1, all 12 runs of the design file and ``start_timing`` pass on the RTL in the
simulator, and ``start_timing`` also in Verilator. The same sign-off command again passes both checks (14 of 14 and
16 of 16 items) with the figures unchanged, and reports 17.7 s of RTL simulation for the 12 runs on a lightly
loaded machine. The edges run now has 160 records in 175,155 cycles. The whole sign-off of the release run at
52d066a then ran the mutation check with these frames: it caught mutant 6 with run ``test=edges`` (29 of 30 and 20 of
20 caught), and mutant 21 survives (Run record: closure of both levels).

9. Mutants 22 and 107 after release 1.5
=======================================

In the release 1.5 run (Run record: the status crossing repair (release 1.5)) the top's mutants left mutant 22
(``rtl/config_crossing.sv:90``, the settled flag inverted, numbered 21 above) and control mutant 107 alive, as the
1.2 GHz grade had. The top bench left the lock with issue 29's test, so both got a test of their own (commit
4fab522). Each sequence opens or extends an existing run, as the bench holds the twelve runs that sign-off allows.

- ``test=reset_copy`` reads ``FRAME_STATUS`` and ``THRESHOLD_STATUS`` in turn from the fall of ``rst_n`` in its
  200-cycle core reset until 30 ``pclk`` cycles after the rise. Each read must give a status from before the reset
  or the configured core's state after it (``THRESHOLD_STATUS`` 0x0640_0640), and the old state may not show more
  than 20 ``pclk`` cycles after ``rst_n`` rises. On the RTL the configured state is read 10 ``pclk`` cycles after the
  rise. The inverted settled flag lets the status crossing launch before the core has its configuration, and the
  registers read 0 from 4 to 14 ``pclk`` cycles after the rise.
- ``test=split_race`` gains eight one-CTU frames in which ``SPLIT_THRESHOLD`` is rewritten, between 3000 and 2000,
  1.5 to 2.5 core cycles after ``rc_frame_start`` rises. Each frame's records must keep the old split threshold and
  the next frame's take the new one. The classifier takes the split threshold 14 core cycles after the frame start,
  so a write later in the frame cannot tell the mutant apart: a trial write 30 cycles after each start passed on it.
  The writes are spaced 841 ``pclk`` cycles apart, so the eight frames meet the configuration crossing's loop in
  every phase while that loop lasts 8 ``pclk`` cycles or fewer, and one phase catches the mutant.

.. table:: The new checks on the hand-made mutants and on the RTL (bench check, fast configuration)

   ==========================  ===========  ===============================================================
   RTL                         Bench        First failure
   ==========================  ===========  ===============================================================
   Mutant 22 by hand           15 of 16     ``core status: read of 18 = 00000000 4 pclk cycles after rst_n
                                            rose``, in ``test=reset_copy``
   Mutant 107 by hand          15 of 16     record 74 (frame 26) of ``test=split_race``, class 3233 against
                                            2232 under split 3000
   RTL at 4fab522              16 of 16     -
   ==========================  ===========  ===============================================================

``split_race`` grew from 92,180 to 132,517 core cycles. The bench's own check of the write's timing against
``rc_frame_start`` stops the run if the frame start ever moves, so the sweep cannot pass unseen. The sign-off's
mutation check at 4fab522 (lock, design, bench and mutants) caught every mutant drawn: 30 of 30 and 20 of 20, with
mutants 9 and 26 proved equivalent and 3, 18 and 104 set aside by the check's rule. Its gate-level simulation of the release 1.5 netlist with the new bench passed
24 of 24 items.
