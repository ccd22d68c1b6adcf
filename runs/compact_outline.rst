===============================================
Run record: the compact derivative of the top
===============================================

1. Result
=========

The top was laid out again from the same RTL, netlist and tile in a smaller L (Skip Predictor Specification,
section 8.5), built by ``make OUTLINE=compact`` into ``build/top_compact``. The outline is 365.904 x 375.840 um,
a box of 137,521.4 um\ :sup:`2`, 20.7% below the released 375.408 x 462.240 um and 0.7% below the smallest box
that the paper bound of Run record: a bound on the top's outline from macros found for its arrangement (b). It is
the fourth of four floorplans. It routed clean in 121 s and met setup at SS and hold at SS and FF in the flow
(+64.0 ps and +11.3 ps). One ``make signoff OUTLINE=compact`` from a fresh clone of commit d0e05c8 (release
1.1) gave SIGNOFF PASS at ``sad_tile`` and at the compact top, and every own check passed except the listed
utilization miss (section 5).

2. Plan and review
==================

The arrangement keeps every SRAM in one block and each leg's tiles together, as the specification's section 8.5
gives the reasons. The plan at 367.200 x 380.160 um was reviewed before any layout run, with the requirements and
the specification as the only inputs. The review found CR-1 to CR-7 (Design Review, section 2). Its fixes went into
the specification before the first placement. The later floorplans trimmed the same arrangement and changed no
finding. The run that covers each finding is named in the review table.

3. Floorplans
=============

Four floorplans of the same arrangement were laid out, each judged at placement and global route before detailed
routing. The table below lists them. Placement slack is the placer's estimate at SS after repair. Overflow counts
the gcell edges over their adjusted capacity, and every such edge in every run still had free tracks.

.. table:: Floorplans of the compact outline

   ====  ====================  ===========  ========  ==========  ========  =============================================
   Plan  Die (um)              Box (um2)    Channels  Placement   Overflow  Outcome
   ====  ====================  ===========  ========  ==========  ========  =============================================
   1     367.200 x 380.160     139,594.8    21.60     +98.4 ps    10        Routed clean in 142 s, +57.3 ps SS setup,
                                                                            +11.0 ps FF hold
   2     367.200 x 371.520     136,422.1    17.28     +83.3 ps    8         Detailed route stopped at its eighth
                                                                            iteration with 276 violations, 129 of them
                                                                            shorts on M6
   3     365.904 x 373.680     136,731.0    20.52     +47.4 ps    53        Stopped at global route
   4     365.904 x 375.840     137,521.4    21.60     +72.9 ps    27        Routed clean in 121 s, released
   ====  ====================  ===========  ========  ==========  ========  =============================================

Plan 1 set each macro 2.16 um (core space and halo) inside the die's edges, on the released 2.16 um grid. Its first
placement stopped in repair at the resizer's utilization ceiling of 60% (RSZ-9472), because the resizer counts the
macros over the whole core, and the macros alone fill 60% of this core. The ceiling was raised to 80% for this
outline. The first global route left 10 edges over, each one track, at the east leg's entry box, along the block
buffer column's west edge and at the foot of the north leg's turn channel. Reserves of 0.10 and 0.20 on M2 and M4
left 26 and 19 edges, so the reserves stayed at 0.15.

Plan 2 narrowed both middle channels to 17.28 um, 8.64 um off the height. Its global route was within the bound, but
the detailed router could not clear M6 over the tiles. The bus runs over the tiles on M6, where the tiles' own
straps take 11% of the layer, and the narrower channels left fewer tracks below M6. The violations stood at 277,
213 and 276 after iterations 5, 6 and 7, so the run was stopped.

Plan 3 kept the middle channels near 20 um and moved every macro to one core space (1.08 um) from the die's edges,
its halo lying in the core space, where no cell stands anyway. The vertical grid became 1.08 um. Its global route
left 53 edges over, 40 of them horizontal, most at x = 174 um, where the operand bus enters the east leg's middle
channel between y = 89 and 104 um. That channel was 20.52 um high against 21.60 um in plan 1.

Plan 4 is plan 3 with the 21.60 um channels of plan 1. Its first run put the SRAMs on the 1.08 um grid too, and
the detailed router found no access point on 3,071 of their M4 pins (DRT-0073), since the layer's 48 nm track
pitch divides 2.16 um but not 1.08 um. The SRAMs went back to the 2.16 um grid. That placement's global route left 27
edges over, against none for the run before it, whose placement differed only in the SRAM rows. With plan 1's 10
edges routed clean and plan 2's 8 edges not, the count does not foretell detailed routing in this outline. The
bound was raised from 8 to 30, so that it only stops a route plainly short of tracks, and plan 4 routed clean.

4. Closure of plan 4
====================

The flow's figures at each stage of the build at commit 0135635 (the settings of plan 4) follow. The ECO stage found
no pin over a limit with the scan enable free and changed nothing.

.. table:: Stages of the compact top, the flow's own timing

   ==============  ==============  ============  ==============  ============  ========
   Stage           SS setup (ps)   SS hold (ps)  FF setup (ps)   FF hold (ps)  Time (s)
   ==============  ==============  ============  ==============  ============  ========
   Placement       +72.9 (est.)    -             -               -             109
   Hold repair     +23.0           +31.9         +236.4          +10.2         5
   Global route    +52.7           +34.4         +254.7          +10.8         30
   Detailed route  +64.0           +34.5         +263.1          +11.3         121
   ECO, final      +64.0           +34.5         +263.1          +11.3         43
   ==============  ==============  ============  ==============  ============  ========

The congestion map below is that of the global route that detailed routing starts from, in the release 1.1 run
(d0e05c8). ``scripts/congestion_map.py``, committed after that run, drew it from the stage's own congestion report
and the placed DEF of that run's build; ``make skip_predictor.congestion_map OUTLINE=compact`` draws it in a
build. North is up, each character is a square of 9 um, ``#`` a macro, a digit the
number of congested gcells in that square. Of its 27 gcells, 11 stand at x = 171 to 180 um and y = 81 to 108 um,
the mouth of the east leg's middle channel, where the operand bus enters it, 11 more at x = 126 to 144 um west of
it, and one in the north leg's turn channel. The first route, before repair, had 45, of which 43 stood at the
mouth. Every one had free tracks, and detailed routing cleared them.

.. code-block:: text

   congestion map: 27 congested gcells in the report (21 horizontal, 6 vertical), 25 macros, squares of 9 um
   #######.#######..######.
   #######.#######..######.
   #######.#######..######.
   #######.#######..######.
   #######.#######..######.
   #######.#######..######.
   #######.#######..######.
   #######.#######..######.
   #######.#######..######.
   .............1..........
   ........................
   ........................
   #######.#######..######.
   #######.#######..######.
   #######.#######..######.
   #######.#######..######.
   #######.#######..######.
   #######.#######..######.
   #######.#######..######.
   #######.#######..######.
   #######.#######..######.
   .####.####.###.....##############.#######
   .####.####.###.....##############.#######
   .####.####.###.....##############.#######
   .####.####.###.....##############.#######
   .####.####.###.....##############.#######
   .####.####.###.....##############.#######
   .####.####.###1....##############.#######
   .####.####.###.....##############.#######
   .####.####.###.1...##############.#######
   .####.####.###.1...5.......1..1..........
   ..............44...5....11...............
   ...##.####.###.....1.....................
   ...##.####.###.....##############.#######
   ...##.####.###.....##############.#######
   ...##.####.###.....##############.#######
   ...##.####.###.....##############.#######
   .####.####.###.##################.#######
   .####.####.###.##################.#######
   .####.####.###.##################.#######
   .####.####.###.##################.#######
   .####.####.###.##################.#######

The whole top flow took 492 s. The project's own checks on the routed compact top gave the figures below.

.. table:: Own checks of the compact top

   ===============================  ====================================================================
   Check                            Result
   ===============================  ====================================================================
   Flat timing, SS                  +18.8 ps setup, +33.3 ps hold, PASS
   Flat timing, FF                  +261.3 ps setup, +11.3 ps hold, PASS
   Loops, every tile                accumulator +134.7 ps, best select +166.4 ps
   Interfaces, worst tile           valid +186.0 ps, operand bus +84.3 ps, result return +71.9 ps, no
                                    stall path
   Scan shift                       17 chains, 0 wrong bits, SCAN PASS
   Four-state resets                RESET PASS
   Clock, SS                        clk 260.7 to 495.8 ps of insertion, pclk spread 8.3 ps
   SLVT share                       11.2% of 39,132 cells
   Utilization                      21.7% of 24,866.7 um\ :sup:`2` of rows in the final layout (OPEN,
                                    listed)
   Floorplan                        notch 40.0% x 50.0%, plain channels at most 11.88 um, middle
                                    channels 21.60 um, pin edges at least 9.33 um clear
   Bump sites                       48 VDD and 40 VSS sites from the final DEF, equal to the committed
                                    table
   ===============================  ====================================================================

5. Sign-off
===========

The release 1.1 run was one ``make signoff OUTLINE=compact`` in a fresh clone of commit d0e05c8, with ``build/`` a
link to an empty folder and the 32 GB swap file of Run record: closure of both levels, section 4, alone on the
machine. It took 62 min 0 s of wall time, from RTL to both levels' sign-off with ``--record``. ``make handoff
OUTLINE=compact`` in the same clone then built the hand-off views in 70 s.

The tile was built again from its RTL and gave the figures of release 1.0 at every stage; its sign-off gave SIGNOFF
PASS with 27 checks and wrote the same rows to ``runs/signoff.csv``. The compact top gave the flow figures of
section 4 again, and its sign-off gave:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 378 s
   PASS  ir           2 of 2 items passed, 1327 s
   PASS  mutants      2 of 2 items passed, 2358 s
   PASS  drc          3 of 3 items passed, 2401 s
           note: the deck ran on 282 of the die's 1406 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS skip_predictor_compact: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. table:: Sign-off of the compact top, release 1.1 run (d0e05c8)

   =============================  ==========================================================================
   Item                           Figure
   =============================  ==========================================================================
   Setup, func, SS / TT / FF      +72.1 / +218.6 / +267.6 ps; the SS path runs from a window bank's
                                  ``rd_out[42]`` to ``u_operand_broadcast.u_north.op_ref[554]``
   Hold, func, SS / TT / FF       +32.6 / +20.7 / +10.4 ps; shift the same
   Setup, shift, SS               +526.7 ps
   Port registers' clocks, SS     clk 22.3 ps from the mean (bound 47.15), pclk 3.7 ps
   Clock slew, TT                 50.6 ps (at most 60)
   Static IR drop                 VDD 1.502% (10.5 mV at ``u_tile_11``), VSS 1.499% (at ``u_tile_10``),
                                  within the top's 2%
   Power, workload, TT            246.5 mW, 224.0 mW of it in the tiles and SRAMs
   Wire length                    1,012,354 um, 587,648 vias
   Cell area, placed cells        5,106.5 um\ :sup:`2` (taps left out), 39,132 cells
   Goals                          die area 137,521 um\ :sup:`2` against 139,595 and 173,529; 1,038.4 cycles
                                  per CTU against 1,040
   Mutants                        96.7% of all, 100% of control; survivor 21 as in release 1.0
   DRC, LVS, routing, electrical  0 judged markers, 0 opens or shorts, 0 router violations, 0 pins over
   =============================  ==========================================================================

The released outline was built and signed off again at commit 7528864, by ``make signoff`` and ``make handoff``
with no variable in a fresh clone, alone on the machine: SIGNOFF PASS at both levels in 80 min 27 s, with release
1.0's figures (top +73.5 ps setup, +12.0 ps hold; flat +18.8 and +33.3 ps at SS) and its rows of
``runs/signoff.csv`` written unchanged.

The drc check runs the deck on a sample of the die's 10 um windows, 282 of 1,406 in this run, and the others were
not checked by it. A second draw (``signoff run --only drc --seed 2`` on the same
build, 4 jobs) ran the deck on another 282 windows, drawn independently of the first and so possibly overlapping
it, and passed with 0 judged markers in 1,945 s. Windows outside both draws were not checked by the deck.

The project's own checks in the same run gave the figures of section 4's second table again: flat timing +18.8 ps
setup and +33.3 ps hold at SS, +261.3 ps and +11.3 ps at FF; the loop and interface figures of Tile Loop and
Interface Timing (compact outline), which names this run; latency 14 cycles on all 132 CTUs; 17 chains with no bit
wrong; RESET PASS; SLVT 11.2% of 39,132 cells; and utilization 21.7%, OPEN and listed. ``check_floorplan.py`` gave
OPEN with 7 of 8 items passing and the utilization item listed.

6. Compared with release 1.0
============================

Each figure of the compact outline comes from the release 1.1 run (d0e05c8), and each of release 1.0 from its
release run (52d066a), except where a row names another.

.. table:: Compact outline against release 1.0

   ============================  =====================  =====================
   Figure                        Release 1.0            Release 1.1
   ============================  =====================  =====================
   Die (um)                      375.408 x 462.240      365.904 x 375.840
   Box (um2)                     173,528.6              137,521.4 (-20.7%)
   L area (um2)                  138,822.9              110,000.9 (-20.8%)
   Utilization, final            11.1%                  21.7%
   Setup, SS, sign-off           +73.5 ps               +72.1 ps
   Setup, SS, flat               +18.8 ps               +18.8 ps
   Hold, SS / TT / FF            +34.1 / +22.3 / +12.0  +32.6 / +20.7 / +10.4
   IR drop, VDD / VSS            1.57% / 1.68%          1.50% / 1.50%
   Power, workload, TT           248.6 mW               246.5 mW
   Wire length                   1,120,850 um           1,012,354 um
   Cell area, sign-off           5,305.7 um2            5,106.5 um2
   SLVT share                    9.3% of 40,491         11.2% of 39,132
   Port registers' clk spread    29.9 ps                22.3 ps
   Latency                       14 cycles              14 cycles
   Cycles per CTU                1,038.4                1,038.4
   ============================  =====================  =====================

Flat timing reads +18.8 ps at SS in both outlines; the flat timing script reports the worst slack and the
per-tile paths, not the worst path itself, so the cause of the equal figure was not read. The compact top reads
1.5 to 1.6 ps less hold at each corner; at TT and FF its worst hold is a scan hop inside the result reduction's
east column, and at SS the ``psel`` input. Its worst setup at SS at the top, +72.1 ps, is the north entry's
operand register fed from window bank 0, a bank-to-entry path of the kind that CR-5 named. The drop fell although the same
power flows through less area; the analysis was not broken down further, so the cause was not measured. The wire
length fell by 9.7%.

7. Open items
=============

- The top's cells fill 21.7% of the free area in the final layout against the starting 52%, which stays listed
  under ``utilization`` in ``signoff/pending`` for both outlines. The middle channels that the bus needs hold more
  rows than 52% would allow.
- Plan 2 shows that the height is bound by M6 over the tiles, where the operand bus and the tiles' own straps
  meet. A smaller outline would need fewer M6 straps over the tiles, which the released IR-drop record rules out,
  or a bus on M7 alone.
- The global-route bound of this outline (30) is wider than the released one (8), for the reason of section 3.
- The drc check judged 282 of the die's 1,406 windows in the release 1.1 run, and a second draw another 282 that
  may overlap them (section 5); the other windows were not checked by the deck.
- The top's sign-off ran with the 32 GB swap file of release 1.0's record, as the machine's 47 GB do not hold its
  rtl and mutants checks side by side.
