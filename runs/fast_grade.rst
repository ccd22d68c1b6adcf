=============================
Run record: the 1.2 GHz grade
=============================

1. Result
=========

Release 1.3 runs the function of release 1.2 at 1.2 GHz (833 ps) in the tile and compact top outlines of release
1.1 (Skip Predictor Specification, section 14). The tile's RTL is unchanged. The top's one RTL change gives each leg
of tiles its own copy of the rotation select register. One ``make signoff`` from a fresh clone of commit f73b4d4,
with ``build/`` a link to an empty folder and alone on the machine, gave SIGNOFF PASS at ``sad_tile_fast`` (27
checks) and ``skip_predictor_fast`` (30 checks) with ``--record`` in 96 min 47 s, and every project check passed but
the listed starting utilization of the top. ``make handoff`` in the same clone then stopped on the loop report: its
generator took the flat timing's new worst-path lines as unparsed lines and failed, as it must. Commit e367220 makes it
read those lines, and changes no input of a stage or of a sign-off check. After it was pulled into the clone, ``make
handoff`` regenerated the loop report alone and built the views in 40 s. That is the release 1.3 run (section 5),
and release 1.3 is commit e367220.

A second run, ``make signoff`` and then ``make handoff`` from a fresh clone of 9d8c674, whose commits after e367220
change documents only, gave SIGNOFF PASS at both levels again in 91 min 45 s, with the same figures and the same
rows of ``runs/signoff.csv``, and built the views in 71 s. Its netlists and LEF files are byte for byte the first
run's. Its GDS files differ from the first run's in 1,008 (tile) and 1,554 (top) bytes, the first of them in the
header's date field, and were not compared further.

2. Paths at 833 ps
==================

Before any change, release 1.2's routed layout was timed flat at 833 ps: the release 1.2 run's netlists and
parasitics, with copies of the SDC files whose periods and budgets were set to the grade's (a scratch run, not
committed). The worst path of the design was inside the tiles, in the adder tree of the differences:

.. code-block:: text

   flat SS: setup -91.2 ps, hold 33.3 ps, tns -150595.4 ps
   worst setup path SS: -91.2 ps, u_tile_0/g_cand[3].u_lane.abs_diff[65]$_DFF_P_/QN (u_tile_0)
                                  -> u_tile_0/g_cand[3].u_lane.half_right[9]$_DFF_P_/D (u_tile_0)

The same reading gave the accumulator loop at +24.7 ps and the best-select loop at +56.4 ps in all twelve tiles,
the result return at -38.1 ps (``u_tile_1``) and the operand bus at -25.7 ps (``u_tile_11``). Timed alone at 833
ps, release 1.2's routed tile missed by 91.2 ps on the adder tree, 90.1 ps on the candidate minimum, 75.5 ps on the
whole sums and 36.4 ps on the differences. Every stage of the tile was short by a similar amount, and no one stage
stood out, which pointed to synthesis and repair for the new clock rather than to a new stage. The flat timing
script now names the worst setup and hold path at each corner, with the tile instance of each end.

3. Trials
=========

3.1 Tile
--------

Synthesis of the unchanged RTL for 833 ps reported 16,807 cells, 2,547.5 um\ :sup:`2`, and the clock met with 1 ps
to spare by its estimate of the layout under a 10% late derate. Its figure by ideal clocks and fan-out wires before
any repair is worse (-60.2 ps on an accumulator in the release run's synthesis of 16,886 cells), and a scratch
synthesis of the first constraints read -5.3 ps by that figure. Three trials followed.

.. table:: Tile trials at 833 ps

   =====  ===========================================  ================  ================  =====================
   Trial  Change                                       Routed setup SS   Routed hold FF    Outcome
   =====  ===========================================  ================  ================  =====================
   1      Period alone                                 -20.3 ps          +10.4 ps          One end misses
   2      ``op_valid`` at 65%, setup margin 15 ps      +4.5 ps           +2.5 ps           Tile too high
   3      Outline held at 296 rows                     +4.4 ps           +2.2 ps           Kept
   =====  ===========================================  ================  ================  =====================

Trial 1 missed on one endpoint alone, ``op_valid`` into the operand gate's enable. The gate stands next to the clock
port and is clocked about 110 ps ahead of the registers' mean, from which the input budget counts, and its setup time
is 63 ps. The pin's budget was moved to 65% of the period; the top reads the real arc in its model. Every other
repaired path stood at +0.1 to +0.3 ps, so the repairs from the tree on were given a setup margin of 15 ps. Trials 1
and 2 derived the tile's height from its area, about 1% larger at 833 ps, and gave 300 rows, a tile of 61.992 x 83.160 um
and a top 4.3 um taller than the grade's die area goal. Trial 3 names 296 rows, the outline of the 1.06 GHz grade,
and starts at 58.6% utilization. Its worst routed paths are inputs against their budgets, and its worst register to
register path stands at +17.1 ps (the clock gates' enables excepted, worst +79.8 ps). A stand-alone sign-off of
trial 3 (``signoff run`` without ``--record``) passed 27 checks. Its record check failed only because
``runs/signoff.csv`` had no row for ``sad_tile_fast`` yet. It read setup +4.2 ps, hold +2.1 ps, IR drop 0.285% on VDD
and 0.337% on VSS, and 12.9 mW.

3.2 Top
-------

Each top trial ran on the tile of trial 3. The table below gives each one's global route before and after the
repair on its routes, and its detailed route.

.. table:: Top trials at 833 ps

   =====  =====================================  ==============  ===========  =============  ==================
   Trial  Change                                 Before repair   Hold cells   Overflow       Detailed route
   =====  =====================================  ==============  ===========  =============  ==================
   1      Period, setup margin 10 ps             -193.3 ps       1,408 +      1 edge after   88 to 433, stopped
                                                                 5,311        detours
   2      Setup margin 0                         -114.8 ps       1,405 +      80 edges, 90   not started
                                                                 3,438        tracks
   3      Hold repair with delay cells           -104.4 ps       771 +        105 edges,     not started
                                                                 2,782        143 tracks
   4      One rotation register for each leg     -78.7 ps        1,393 +      61 edges, 62   0 violations
                                                                 3,262        tracks
   =====  =====================================  ==============  ===========  =============  ==================

Hold cells are those of the hold stage plus those of the repair on global routes. Trial 1 rerouted around an
overflow of 4,057 after the repair, and its detailed route began with 106,206 violations, against 28,671 in release
1.1, and after 18 rounds kept 110. The router's note named the routes over ``gen_bank[10]``, and the violations lay
at x = 120 to 138 um, y = 90 to 135 um, where bank 4's and bank 10's pin edges face the block buffer column's west
edge across a 9.3 um channel and the operand bus turns east between the bank rows. The run was stopped.

Trial 2 took the margin off the top, and its route then stopped on the bound of 30 tracks. Placement density there
matched release 1.1's within a few percent in every 10 um bin, so the crowding came from the repair on global
routes. Its worst path started at ``u_search_sequencer.rotation[85]``, through ten buffers and a select into
``u_operand_broadcast.u_east.op_ref[540]``, and 198 of the 280 failing endpoints had that register class as their
worst start:

.. code-block:: text

   Startpoint: u_search_sequencer.rotation[85]$_DFFE_PP_
   Endpoint: u_operand_broadcast.u_east.op_ref[540]$_DFF_P_
     93.9  757.5 v u_search_sequencer.rotation[85]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
     32.3  805.6 ^ load_slew302676/Y (BUFx3_ASAP7_75t_L)
     ... eight more buffers ...
     48.4 1298.8 ^ u_operand_broadcast.u_east._4502_/Y (AO332x1_ASAP7_75t_SL)
   -114.8   slack (VIOLATED)

Trial 3 let the hold repair use the kit's delay cells, to put fewer cells into the same place. It did cut the hold
stage's cells from 1,405 to 771, but the repair on global routes still added 2,782, mostly of the smallest delay
cell, and the overflow grew. The change was taken back.

Trial 4 gave each leg its own copy of the rotation register (Skip Predictor Specification, section 14.3). Before
repair the worst path stood at -78.7 ps and the TNS at -1,527 ps, against -9,352 ps. The route then had 61 edges
62 tracks over, and detailed routing reached 0 violations in its sixth pass, in 106 s. The route bound was set to 75
tracks, with the reason in the settings. Trial 4 is the layout of commit ca640e8.

.. table:: Trial 4 of the top, by stage

   ==================  ============  ============  ============  ============
   Stage               Setup SS      Hold SS       Hold FF       Overflow
   ==================  ============  ============  ============  ============
   Placement           +49.1 ps      -             -             -
   Hold repair         +4.2 ps       +15.9 ps      +10.0 ps      -
   Global route        +24.6 ps      +30.8 ps      +10.5 ps      61 edges
   Detailed route      +25.5 ps      +27.3 ps      +11.2 ps      0 DRC
   Flat, whole design  +7.6 ps       +27.3 ps      +10.0 ps      -
   ==================  ============  ============  ============  ============

The flat worst setup path is a top port, ``chk_valid`` against its 417 ps budget into the threshold controller.
Across the tiles at SS the worst valid path stood at +105.5 ps, the operand bus at +58.1 ps (``u_tile_1``) and the
result return at +48.6 ps (``u_tile_6``). The accumulator loop read +86.5 ps setup and +81.9 ps hold, and the
best-select loop +130.3 ps and +139.7 ps, in every tile. The bench passed 16 of 16 runs at 1,038.4 cycles per CTU,
and both faults of the rotation copies failed it. The project's checks on trial 4 gave latency 14 cycles, SCAN PASS
on 17 chains, RESET PASS, SLVT 13.3% of 40,599 cells, and utilization 22.6%, which stays listed.

4. Layer ranges
===============

Every net on a tile pin is given the layers M4 to M7 before placement. In the release run's top, as in trial 4, 57
of the 6,313 nets with that range have wire outside it (``make skip_predictor.net_layers`` in the release clone). In 55 of them the wire off the range is 0.096 to
0.384 um long, short stubs on M2 and M3 where a via stack reaches a standard cell's pin off its grid. In two it is
longer: 1.146 um in ``net301796``, which jogs through M3 for 0.84 um in the north leg's middle channel (x = 41.2 um,
y = 271.2 to 272.0 um), and 0.612 um in ``net325147``. Release 1.1 left 42. They are not fixed: the stubs are the
router's pin access, and the jog lies in the channel that the operand bus fills. The rule matters only to an ECO that
reroutes the nets that miss it, as release 1.2's did, and such an ECO lifts the rule from untouched nets first.

5. Release run
==============

The release run rebuilt trial 4 and the tile of trial 3 with the same figures at every stage, and its sign-off read
the figures of the trials' own sign-off runs. The table below gives the release run's sign-off figures against release 1.2's.

.. table:: Release 1.3 against release 1.2, by sign-off

   ============================  ============================  ============================
   Figure                        Release 1.2 (d29bc21)         Release 1.3 (f73b4d4)
   ============================  ============================  ============================
   Clock                         943 ps                        833 ps
   Tile setup, SS                +6.1 ps                       +4.2 ps
   Tile hold, SS / TT / FF       +26.5 / +19.0 / +13.0 ps      +28.4 / +11.0 / +2.1 ps
   Top setup, SS / TT / FF       +72.1 / +218.6 / +267.6 ps    +11.3 / +126.8 / +191.7 ps
   Top hold, SS / TT / FF        +32.6 / +20.7 / +10.4 ps      +34.4 / +21.8 / +11.4 ps
   Flat, SS setup / FF hold      +18.8 / +11.3 ps              +7.6 / +10.0 ps
   Loops, SS                     +134.7 / +166.4 ps            +86.5 / +130.3 ps
   Power, workload, TT           246.5 mW                      282.9 mW
   IR drop, top VDD / VSS        1.502% / 1.499%               1.730% / 1.726%
   IR drop, tile VDD / VSS       0.278% / 0.289%               0.285% / 0.337%
   Top cells, synthesized        23,462                        24,364
   Tile cells, synthesized       16,669                        16,886
   SLVT, tile / top              9.2% / 11.2%                  13.9% / 13.3%
   ============================  ============================  ============================

The tile's hold at FF, +2.1 ps, is on its inputs, whose budget holds them at a minimum delay of 0 from the mean
clock arrival. The top reads those arcs from the tile's FF model, and the flat hold at FF, with every tile's own
parasitics, is +10.0 ps. The top's mutant run passed its bars, 96.7% of all mutants and 95.0% of the control ones.
Mutant 21 (``config_crossing``, the settled flag inverted) survives as before. Control mutant 107 survives too: it
holds ``rc_frame_start`` at 1 as the condition of the split threshold's update in the threshold controller, so the
split threshold takes the configured value in every cycle instead of at each frame start. No run of the locked bench
sees the difference, and sign-off's equivalence proof of the survivors had not finished after 60 minutes, so the
mutant is neither caught nor proved equivalent. A test would write the split threshold while a frame runs and check
that frame's records, but the bench is locked, so none was added.

6. What failed or was not checked
=================================

- Top trials 1 to 3 did not route; their causes and changes are above.
- The margin of 15 ps in the tile's repairs is a choice, not a derived figure (Design Review, FG-4).
- The SRAM paths rest on the typical-only views and are estimates.
- Control mutant 107 survives the locked bench (section 5).
- At the commits of releases 1.0 to 1.2 the lock check now fails (Skip Predictor Releases, section 4).
