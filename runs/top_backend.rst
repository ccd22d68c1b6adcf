==========================================
Run record: back end of the top, to GDS
==========================================

1. Result
=========

Four layouts of the top are recorded here. The first (sections 2 to 7, commit a88f710) was built from the netlist
synthesized before the configuration crossing's last RTL change (commit 969c11f), and its final wiring check found
160 markers at the rate-control pins. The second (section 8, commit 6507099) was built from the current netlist
with those pins 72 nm inside the notch edges; its sign-off groups found the top's static drop at 4.08% against 2%.
The third (section 9, commit 86607a4) adds M6 straps over the tiles. Its global route ended one track over the
adjusted capacity on one gcell edge, with free tracks there, its detailed route and final wiring check with no
violation, and its last stage with +22.0 ps of setup at SS and +11.1 ps of hold at FF. The fourth (section 11, commit
fdb39ce) clocks each SRAM by a buffer of its own and carries the supply on a denser M8-M9 mesh; its last stage ends
with +28.5 ps of setup at SS and +11.7 ps of hold at FF, and no violation. The SRAMs' typical views are
derated by 10%, which makes every SRAM figure an estimate.

2. Clock tree
=============

The tree builder would put the SRAMs on one tree with the tiles, so their clock pins are taken off the clock net
before the tree is built. Each is then tried on the 24 tree nets whose drivers stand nearest its clock pin, reached
from the root through the tree's buffers alone, and joins the net that brings it closest to the registers' mean
arrival. Hanging each SRAM on its nearest leaf instead brought the upper bank row up to 245 ps late, through wires
of 70 to 118 um. Each tile's clock pin is a sink with the tile's own insertion delay, which its timing model gives
as the clock tree path (183.8 to 239.6 ps at SS), so the tiles are clocked about 170 ps ahead of the top's
registers. The arrivals at SS after the stage's setup repair are listed below.

.. table:: Clock arrivals at SS after the tree stage

   ==============================  ==================  ===============================
   Sinks                           Arrival (ps)        Against the registers' mean
   ==============================  ==================  ===============================
   Top's registers, mean           482.3               0
   Tiles' clock pins               300.7 to 320.8      -181.6 to -161.5
   Window banks 0 to 9, buffers    471.3 to 498.5      -11.0 to +16.2
   Window bank 10                  576.1               +93.8
   ==============================  ==================  ===============================

The tree of ``clk`` has 482 buffers, a depth of 6 to 12 levels and a latency of 286 to 498 ps with the tiles'
insertion; ``pclk`` has 18 buffers. The reset pins' input delays count from the clock's edge since this run: with
the reference pin of the registers' mean arrival, the tree's whole latency (564 ps) entered the bound of
``rst_n``, which ignores clock latency, and that bound missed by 40.7 ps.

3. Congestion
=============

3.1 Where and why
-----------------

The placement's routing estimate foresaw about 45,000 violations. A global route of the placed design, with the
tile's reserve of a quarter of every layer, left 1,286 tracks over capacity on 1,029 gcell edges, 97% of them in one
box of 45 x 65 um: the channel between the east pin edge of window bank 10, the last bank of the upper row, and the
east leg's first upper tile, where the operand bus turns north. Cuts through the route guides showed the layers
there as below.

.. table:: Wires across cuts through the bus turn, placed design, per 5.7 um

   ====================================  ==================  ==================  ========================
   Cut                                   In the channel      Over bank 10        Over tile 7
   ====================================  ==================  ==================  ========================
   Vertical wires at y = 190 um          M3 142, M5 92,      M5 53, M7 45        M7 22 to 44
                                         M7 62
   Horizontal wires at x = 128 um        -                   M6 50 to 65         -
   ====================================  ==================  ==================  ========================

The causes were these:

- Cell density in the channel. The logic ahead of the north leg's entry registers, 2,400 cells of mostly 8-input
  AO332 gates, stood half in the 17 um channel beside bank 10 at up to 69% in a 10 um bin, with its repeaters, so
  that the channel took the read data of every bank as well as the whole north-going bus.
- The layers over the macros. Over the SRAMs M6 is the only horizontal layer, and over bank 10 it was full, with
  the upper row's read data crossing it; the vertical wires through the channel crowded M3.
- The router's repair. At global route, repair buffered 10,900 nets into and over the tiles against switching
  neighbours, which no limit asks for: 17,947 buffers, which took the overflow from 209 to 3,206 tracks in the turn.
- The east entry box. The east leg's entry registers and their buffers lined up along the box's west edge, where
  the bus arrives, and M2 and M4 overflowed along it.

Two causes named beforehand were not borne out. M6 and M7 over the tiles were 30 to 60% used, so no layer is
missing there; and a deeper keep-out before the SRAMs' and the tiles' pin edges changed nothing (section 3.2).

3.2 Runs
--------

Each row changed one thing against the row named in its first column. Overflow is the global router's count of
tracks over the adjusted capacity, on the placed design (P) or after hold repair at the first route (H) and after
the repair on the routes (R). Slack is the setup slack at SS of the placement for P rows, and of the stage before
the route for the others.

.. table:: Congestion runs

   =====  =====================================================================  =========  ===============
   From   Change                                                                 Slack      Overflow
   =====  =====================================================================  =========  ===============
   -      Placement of run H, reserve 0.25 on M2 to M7                            +72.6      P 1,286
   -      Soft keep-outs of 1.08 um (SRAMs) and 2.16 um (tiles) before pin edges  +77.2      P 1,545
   -      Cells in the whole channel beside the upper bank row held to 35%        -14.2      P 2,580
   -      Reserve 0.10 on M6 and M7                                               +72.6      P 47
   above  After the tree and hold repair                                          +32.5      H 240
   above  Reserve 0.15 on M3 and M5                                               +32.5      H 66
   above  Cells at the turn's corner held to 40%                                  +23.8      H 243
   above  North leg's selection fenced in the middle band between bank rows       +29.3      estimate 398%
   above  Repair's cures against switching neighbours off                         +21.1      H 56, R 50
   above  Placement density 0.45, reserve M2/M4 0.20, M3/M5 0.10, M6/M7 0          -4.1      H 12, R 19
   above  East entry box 6.5 um into the bus channel                              +13.0      H 0, R 21
   above  Routes updated incrementally after the repair                           +13.0      H 0, R 0
   =====  =====================================================================  =========  ===============

The keep-outs, the density caps and the fence were taken back: each moved the crowding or made it worse. Holding
the tiles' nets to M4-M7 or not made no difference (81 against 65 tracks). More rounds of the global router
(100 in place of 50) and lower reserves on M2 and M4 than 0.20 did not remove the last tracks either; with the
whole top routed again after repair, a few edges of the turn always ended one track over. Updating only the routes
of the nets that repair touched kept the first route's result.

3.3 Settings that stand
-----------------------

The flow keeps: the repair's cures of nets that neighbours throw turned off, in the tools' settings; a placement
density of 0.45; a reserve of 0.20 on M2 and M4, 0.10 on M3 and M5 and none on M6 and M7, the only layers over the
macros, whose wires are long and straight and have few pins; the east entry box reaching 6.5 um into the bus
channel; and the incremental route update after repair. Detailed routing then converged from 211 violations in its
first optimization round to none in its fifth.

4. Stages
=========

The stages' wall times and figures are given below. Times are from the ``*.time`` files of the last run.

.. table:: Stages of the top

   ==============  ========  ==============  =============  ============  ============  =========
   Stage           Time (s)  SS setup (ps)   SS TNS (ps)    SS hold (ps)  FF hold (ps)  Overflow
   ==============  ========  ==============  =============  ============  ============  =========
   Placement       148       +61.1           0              -             -             -
   Clock tree      21        +43.9           0              -             -             -
   Hold repair     6         +13.0           0              +19.9         +10.0         -
   Global route    164       +60.4           0              +36.4         +12.3         0
   Detailed route  157       +54.8           0              +29.7         +10.8         -
   Fill, DEF       22        +54.8           0              +29.7         +10.8         -
   GDS             241       -               -              -             -             -
   ==============  ========  ==============  =============  ============  ============  =========

Hold repair added about 2,000 buffers, most of them on the SRAMs' inputs. The design area with macros is
84,569 um\ :sup:`2` after routing.

5. Open in the layout
=====================

The router's final check finds 160 markers: a short and an end-of-line spacing marker at each of the 80
rate-control pins, 64 on M4 along the notch's west edge and 16 on M5 along its south edge, each 2 nm wide
where the pin meets the notch. The router treats the notch as an obstruction, and a pin that ends exactly on
the notch edge touches it. The pins of the outer edges, which end on the die's box, have none. The pins are to be
placed a grid step inside the notch edge, which needs the floorplan and every stage again.

6. Sign-off
===========

The whole sign-off run (``build/signoff/skip_predictor_full``, patience 4, 8 jobs) started at the routed layout of
this record. The first groups ended as below.

.. code-block:: text

   PASS  size         2 of 2 items passed, 106 s
   FAIL  structure    5 of 6 items passed, 111 s
           fail unread_input: 32 unread inputs not listed under [[allow]] what = "unread_input": chk_data[10], ...
   PASS  design       14 of 14 items passed, 126 s
   PASS  coverage     3 of 3 items passed, 135 s
   PASS  bench        15 of 15 items passed, 145 s
   FAIL  equiv        5 of 6 items passed, 255 s
           fail macros: 48 of 6081 macro inputs differ from the synthesised netlist: u_tile_9/scan_in[0], ...
   PASS  placement    4 of 4 items passed, 334 s
   FAIL  crossings    1 of 2 items passed, 460 s
           fail unlisted/func: 129 crossings with no [[crossing]] entry: presetn (asynchronous) to ...
   PASS  gatesim      22 of 22 items passed, 545 s
   PASS  grid         7 of 7 items passed, 904 s
   PASS  mutants      2 of 2 items passed, 1327 s

Later in the same run lvs passed (7 of 7 items, 2,164 s), and the timer's reports of the functional mode read,
before the check's own verdict, +48.0 ps of setup and +28.6 ps of hold at SS and +201.0 ps of setup and +18.7 ps
of hold at TT, with no slew, capacitance or fanout violator at either corner. rtl then failed: 2 of 5,409 registers'
next states were undecided with differences elsewhere (``u_result_reduction.u_north.u_leg_merge.out_sad[15]``,
``u_skip_control.u_threshold_controller.pending_threshold[2]``), and the tiles' ``scan_in`` pins differ as in equiv.
The other checks (timing's verdict, electrical, routing, power, drop, drc, levels) had not ended when this record was
written.

The causes and what followed:

- structure: the inputs that the interface ignores (``chk_data[15:3]``, the descriptor's reserved bits,
  ``paddr[1:0]``) have no load. They need an ``[[allow]]`` entry naming each, which waits for the run's full list.
- equiv: the tiles' ``scan_in`` pins are tied in the synthesized netlist and joined to the top's chains in the
  layout. The configuration's ``[[inserted]]`` entry now names them (``u_tile_*/scan_in*``); not yet run again.
- crossings: the two four-phase handshakes between ``clk`` and ``pclk``, their held bundles and the two reset pins
  had no entry. They now have one each (synchronizer, qualified and reset, with reasons); not yet run again.

The layout was built from the top's netlist as synthesized before the last change of the configuration crossing's
RTL (commit 969c11f) and of the reset pins' input delays. The top's synthesis has since been run again by make, so
the next make of any top stage rebuilds the top from its floorplan, and the next sign-off needs that layout.

7. Flat timing and loops
========================

The best-select figures of this record (+725.4 ps and the like) are the scan hop into an SI pin, not the loop,
which closes at its clock gate's enable (Run record: closure of both levels, section 2.6).

``make skip_predictor.flat_timing`` reads the top's and the tile's routed netlists, extracts each level's database
once (the kit has one set of rules) and reads the tile's parasitics for each of the twelve instances. It stops on a
missing file, on an annotation report that it cannot read (seen on the first run, whose report has another form)
and on a loaded net without parasitics; 31 drivers without a load (unused carries and unread SRAM bits) have none.
It was run on this layout by hand with the same commands, since make would now rebuild the top first.

.. table:: Flat timing of the routed top with its tiles

   ======  ==============  ==============  ====================================
   Corner  Setup (ps)      Hold (ps)       Loops in every tile (setup, hold)
   ======  ==============  ==============  ====================================
   SS      +17.5           +29.7           accumulator +137.1, +44.7;
                                           best select +725.4, +53.8
   FF      +267.3          +10.8           -
   ======  ==============  ==============  ====================================

Flat setup at SS is 37 ps below the top's own figure (+54.8 ps), which times the tiles by their models; the worst
flat path was not examined in this run. Each loop reads the same in all twelve tiles to 0.1 ps, since it starts and
ends inside one tile, behind the tile's own tree.

8. Second layout
================

8.1 Why
-------

The first layout was older than the configuration crossing's fix (commit 969c11f), so rtl could not decide two
registers, and its rate-control pins ended exactly on the notch edges. ``make skip_predictor.backend`` rebuilt the
top from its floorplan on the current netlist, in three attempts, each read before the next (below).

8.2 Rate-control pins
---------------------

The router takes the notch, the part of the die's box outside the L, as an obstruction. A trial on the first
routed top removed the rate-control nets' wires, moved their pins inward by a distance d, and ran the router's
check over the notch corner. The kit's spacing to a wide shape, 72 nm on M4 and M5, decides it.

.. table:: Markers at the rate-control pins against their distance from the notch edge

   ========  ===========================================================
   d (nm)    Markers
   ========  ===========================================================
   0, 1      160: a short and an end-of-line spacing marker at each pin
   25, 48    80: a metal spacing marker at each pin
   72, 96    0
   ========  ===========================================================

The pins now stand 72 nm inside the notch edges (``pins_notch_setback``), and the floorplan check counts a pin that
close to a notch edge as on it. The rate-control partition reaches them across the edge (Integration Notes,
section 6).

8.3 Global route
----------------

With the settings of section 3.3, the first route of the new placement ended four gcell edges one track over the
adjusted capacity, each with free tracks, where the stage stopped on any. Trial routes of the same placement read
as below; the global router's verbose log showed the first pattern routes 94,060 tracks over and the rounds
bringing that down to the figure given, and named the tightest area (134.5, 157.3) to (136.8, 159.6) um, at the east
pin edge of window bank 10, at 120% of what detailed routing can fill, with 2% of the die above 100%.

.. table:: Trial global routes of one placement

   ======================================================================  ======================================
   Change against the settings of section 3.3                              Tracks over the reserve, where
   ======================================================================  ======================================
   None (reserve 0.20 on M2 and M4)                                        4, at x = 119.7 to 120.3 um (middle
                                                                           row) and at two macro corners
   Reserve 0.15 on M2 and M4                                               2
   Reserve 0.10 on M2 and M4                                               1
   Reserve 0.15, 150 rounds in place of 50                                 2
   Reserve 0.10 on M2 and M4, and only M2 and M4 freed in the middle row   261 (the region setting upset the
                                                                           macros' capacity)
   Reserve 0.10, 100 rounds                                                1
   M5 strap pairs 10.8 um apart in place of 5.4 (full rerun from the grid) 6
   The strap pair at x = 120.18 and 120.37 um taken off the middle row     3, moved to the east entry box's edge
                                                                           and a tile corner
   ======================================================================  ======================================

The edges at x = 119.7 to 120.3 um lie on a core M5 strap pair, whose via stacks down to the M2 rails take M4
tracks at every row; removing that pair cleared them, and the overflow moved. The operand bus's run east through
the middle row between the bank rows keeps the horizontal layers there near full, and every change moved the last
tracks rather than removing them. The flow now starts detailed routing from a global route in which no edge is
short of tracks and at most 8 tracks stand over the reserve (``groute_overflow_bound``), keeps the reserve of 0.15
on M2 and M4, and keeps the grid of 5.4 um. The bound was seen to stop a route of 12 tracks and one whose message it
could not read, in a test of its parsing.

8.4 Stages
----------

.. table:: Stages of the second layout

   ==============  ========  ==============  ============  ============  ====================================
   Stage           Time (s)  SS setup (ps)   SS hold (ps)  FF hold (ps)  Other
   ==============  ========  ==============  ============  ============  ====================================
   Placement       224       +71.5           -             -             7,558 buffers in, 4,299 out
   Clock tree      40        +31.2           -             -             -
   Hold repair     11        +14.3           +21.6         +10.2         3,027 hold buffers
   Global route    42        +42.7           +37.7         +12.1         2 tracks over on 2 edges, all free;
                                                                         957 buffers, 1,754 hold buffers
   Detailed route  234       +50.0           +21.0         +13.6         67,413 violations in round 0, none
                                                                         from round 5
   Fill, DEF       26        +50.0           +21.0         +13.6         final check: 0 markers
   GDS             241       -               -             -             -
   ==============  ========  ==============  ============  ============  ====================================

The design area with macros is 84,598 um\ :sup:`2`. The final netlist holds 41,617 cells: 9.1% LVT, 82.7% RVT and
8.2% SLVT (``scripts/check_slvt_share.py`` on the final netlist and DEF).

8.5 Checks of this layout beyond sign-off
-----------------------------------------

``make skip_predictor.flat_timing``, ``skip_predictor.scan_sim`` and ``skip_predictor.reset_sim`` ran on this layout.

.. table:: Flat timing of the second layout with its tiles

   ======  ==============  ==============  ====================================
   Corner  Setup (ps)      Hold (ps)       Loops in every tile (setup, hold)
   ======  ==============  ==============  ====================================
   SS      +17.5           +21.0           accumulator +137.1, +44.7;
                                           best select +725.4, +53.8
   FF      +255.8          +13.0           accumulator +509.1, +17.1;
                                           best select +822.3, +17.6
   ======  ==============  ==============  ====================================

The scan shift passed through all 17 chains with no wrong bit (``SCAN PASS``), and the four-state reset run
passed (``RESET PASS: 8 control outputs known after both resets and after each alone, 8-cycle resets``).

8.6 Sign-off groups on the second layout
----------------------------------------

The sign-off command ran on the second layout in groups (``--only``, each with its own output folder), while the
next steps were prepared. Their verdicts are below; each figure is that run's.

.. table:: Sign-off groups on the second layout

   ==========================  ========  ===========================================================================
   Group                       Verdict   Figures and misses
   ==========================  ========  ===========================================================================
   structure                   pass      32 unread inputs, all listed (its pending row was then removed)
   crossings                   pass      the handshakes, held bundles and reset pins listed
   equiv                       pass      tiles' ``scan_in`` held at 0 with ``scan_en`` (``[[inserted]]`` hold)
   rtl                         pass      1,559 s
   placement, grid, macros     pass      -
   routing                     pass      0 router markers, wire length 1,116,442 um
   lvs                         pass      metal and vias traced to the cells' and macros' pins
   electrical, parasitics,     pass      -
   corners
   power                       pass      247.8 mW, each tile counted with the 11.17 mW of its own run
   slack                       fail      35 of 36 items: shift mode at SS, ``rst_n`` to the core reset
                                         synchronizer, -21.7 ps against its 943 ps bound
   clocks                      fail      15 of 16 items: ``port_skew/func/SS/clk``, 96.4 ps against 47.2 ps; 85 of
                                         520 port registers over, the rate-control registers the latest
   ir                          fail      4.08% on VDD (28.5 mV at tile 2), 3.81% on VSS (at tile 4), limit 2%
   ==========================  ========  ===========================================================================

The slack miss came from the shift-mode SDC, which gave the reset pins' input delays a reference pin at the
registers' mean clock arrival: the tree's 568 ps of latency then entered a bound that ignores clock latency. The
functional SDC had been corrected in the first layout's run; the shift SDC now counts from the clock's edge too.

The drop lies at the tiles. In the sign-off's voltages the top's own cells stood near 0.690 V (1.5%) and the
tiles' supply nodes at 0.671 to 0.680 V. In its currents, the largest near tile 2 ran along the tile's 0.12 um M5
supply straps, about 0.7 mA each way into a node at the tile's centre row, between two M6 crossings 10.8 um apart;
at about 3.9 ohm/um such a segment alone drops over 10 mV. The fix (section 9) is denser M6 over the tiles.

The clock miss stands open: at the tree stage the rate-control registers of ``u_threshold_controller``, beside the
notch, were clocked at 575 to 684 ps at SS against 590 to 651 ps for the stream intake's, through a tree of twelve
buffer levels whose branch to the notch has a weak buffer on a long wire (185 ps of slew). Building the tree with no
skew spent on data paths gave the same tree, and the tree repair command with a 30 ps limit brought the estimated skew
of the clock from 168 to 147 ps only. No further change was made.

9. Third layout
===============

9.1 Change
----------

Each tile has its own grid's M6 straps, 0.288 um wide, every 5.4 um in place of the core grid's 10.8 um, joined to
the tile's M5 supply pins and up to the core grid's M7 straps (``grid_tile_m6``). The grid stage then counts 165 to
180 vias a supply net per tile, against 77 to 96, and the straps take 11% of M6 over the tiles, where the bus used 30
to 60% of it in the first layout.

9.2 Stages
----------

.. table:: Stages of the third layout

   ==============  ========  ==============  ============  ============  ====================================
   Stage           Time (s)  SS setup (ps)   SS hold (ps)  FF hold (ps)  Other
   ==============  ========  ==============  ============  ============  ====================================
   Placement       154       +72.9           -             -             -
   Clock tree      35        +35.1           -             -             3,437 buffers
   Hold repair     9         +22.7           +19.1         +10.2         3,577 hold buffers
   Global route    36        +39.2           +36.8         +12.0         1 track over on 1 edge, free;
                                                                         3,760 hold buffers
   Detailed route  134       +22.0           +28.3         +11.1         62,277 violations in round 0, none
                                                                         from the fourth round
   Fill, DEF       24        +22.0           +28.3         +11.1         final check: 0 markers
   GDS             227       -               -             -             -
   ==============  ========  ==============  ============  ============  ====================================

Setup at the last stage is 28 ps below the second layout's (+50.0 ps), from the denser M6 over the tiles and a
different placement of the same netlist; the worst path was not examined in this run.

9.3 Checks of this layout beyond sign-off
-----------------------------------------

.. table:: Flat timing of the third layout with its tiles

   ======  ==============  ==============  ====================================
   Corner  Setup (ps)      Hold (ps)       Loops in every tile (setup, hold)
   ======  ==============  ==============  ====================================
   SS      +17.5           +3.1            accumulator +137.1, +44.7;
                                           best select +725.4, +53.8
   FF      +238.9          +5.5            as in section 8.5
   ======  ==============  ==============  ====================================

Flat hold is thinner than the second layout's (+21.0 ps at SS, +13.0 ps at FF) but met; the worst hold path was
not examined in this run.

10. Sign-off of the third layout
================================

The whole sign-off run (``build/signoff/skip_predictor_full``, patience 4, 6 jobs) started on the third layout at
commit 86607a4 and ran for 5,473 s through the checks below. The machine then ran out of memory: the kernel ended
the sign-off command's own process (23.5 GB resident) while its drc step ran beside another sign-off run's mutation
check, so the run wrote no verdict and no report. The checks it had ended are these, from its log.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 103 s
   PASS  structure    7 of 7 items passed, 106 s
   PASS  design       14 of 14 items passed, 132 s
   PASS  coverage     3 of 3 items passed, 134 s
   PASS  bench        15 of 15 items passed, 140 s
   PASS  equiv        6 of 6 items passed, 152 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 398 s
   PASS  crossings    7 of 7 items passed, 600 s
   PASS  gatesim      22 of 22 items passed, 620 s
   PASS  rtl          6 of 6 items passed, 1531 s
   PASS  mutants      2 of 2 items passed, 2026 s
   PASS  electrical   13 of 13 items passed, 3464 s
   PASS  parasitics   3 of 3 items passed, 3474 s
   PASS  slack        36 of 36 items passed, 3476 s
   PASS  corners      11 of 11 items passed, 3477 s
   PASS  lvs          7 of 7 items passed, 3552 s
   PASS  grid         7 of 7 items passed, 3780 s
   PASS  power        4 of 4 items passed, 4459 s
   FAIL  clocks       15 of 16 items passed, 5472 s
           fail port_skew/func/SS/clk: 0.085376 ns (at most 0.04715), u_stream_intake.beat_data[0]$_DFF_P_/CLK
           at 0.5697, mean 0.4844; 149 of 520 port registers over
   PASS  constrained  19 of 19 items passed, 5472 s
   PASS  exceptions   3 of 3 items passed, 5473 s
   PASS  sdc          23 of 23 items passed, 5473 s

The worst slacks in its timing reports (``sta.tsv`` of each mode and corner) are +38.8 ps of setup at SS (TT
+217.4 ps, FF +271.3 ps) and +10.6 ps of hold at FF (+22.2 ps at SS), in the functional mode; the shift mode's
reset bound now passes. Its bench and mutation checks ran on the bench before the survivor runs were added; the
bench, coverage and mutation checks were run again on the new bench in their own run (section 10.1).

The checks that the killed run had not ended, ir, drc, routing, macros, levels, goals, faults and record, were run
again in runs of their own, one at a time beside each other only where memory allowed (section 10.1).

10.1 Runs after the whole run
-----------------------------

The runs below followed the whole run on the same layout, each with its own output folder. The bench, coverage and
mutation run used the bench with the survivor runs (commit 4dbc451; Run record: surviving mutants of the top).

.. table:: Sign-off runs after the whole run, third layout

   ==============================  ========  ===============================================================
   Checks                          Verdict   Figures and misses
   ==============================  ========  ===============================================================
   design, bench, coverage,        pass      12 runs; 1,038.4 cycles per CTU, 1,024 in a row, preload 576;
   mutants                                   100% lines and branches; mutants 28 of 30 (93.3%) and 20 of 20
   macros                          pass      19 of 19 items
   ir                              fail      2.91% on VDD (20.4 mV at tile 7), 3.22% on VSS (22.5 mV at
                                             tile 5), limit 2%
   routing                         pass      6 of 6 items, wire length 1,135,800 um
   levels                          pass      1 of 1 item
   goals                           error     the bench's cycles-per-CTU figure is measured only in a run
                                             that holds the bench
   record                          error     ``runs/signoff.csv`` has no row for the top, which only a whole
                                             run with ``--record`` writes
   drc                             none      not finished: 103 of 358 windows read after 50 minutes, when the
                                             run was stopped so that this work could land; drc is not judged
   ==============================  ========  ===============================================================

The denser M6 over the tiles took the drop from 4.08% to 2.91% on VDD and from 3.81% to 3.22% on VSS, still at the
tiles' supply nodes. The drop is listed in the pending list, as is the port registers' clock spread; a stronger mesh
over the tiles (M7 straps closer than 10.8 um, or wider) and an ECO on the tree's branches to the far port registers
are the next steps. Neither was run.

11. Fourth layout
=================

11.1 Why
--------

The third layout's sign-off (section 10) failed two checks: the port registers' clock arrivals at SS spread 85.4 ps
from their mean against 47.2 ps (149 of 520 over), and the static drop reached 2.91% on VDD and 3.22% on VSS at the
tiles against 2%.

11.2 Clock
----------

The port registers' arrivals were read from the third layout's final database with sign-off's SS parasitics (a
scratch timing session). Two groups made the spread: the 128 registers behind the stream intake's beat gate
arrived 74 ps after the mean of all 521, and the 128 behind its word gate 38 ps before it. The same split already
stood after the clock stage. Timed right after the tree was built, before the SRAMs joined it, the port registers
lay within -11.3 and +6.9 ps of their mean; after the SRAMs joined it the beat gate's clock pin was 105 ps later.
The path to that gate, traced buffer by buffer, showed why: two SRAMs (clock pins of 25 fF each, on wires of 78
and 114 um) had joined nets on its way, one of them driven by a ``BUFx4``, and every sink below those nets came
later.

The clock stage now gives each SRAM's clock pin a ``BUFx8`` of its own. For each of the 24 candidate nets the
buffer stands beside the net's driver, so that the net takes one buffer input and the long wire hangs on the
buffer, and a candidate that makes the net's other loads, or the cells they drive, more than 4 ps later is taken
only where none stays within that. The clock gates keep the size that the tree builder gave them (``set_dont_touch``).
A last step moves any group of port registers, by clock gate or leaf buffer, that lies more than 12 ps from the
mean of the others to a better tree net; in this layout it moved four leaf buffers whose port registers lay 15.0 to
17.1 ps late, and the spread went from -4.9/+17.0 to -4.1/+6.7 ps at the stage.

.. table:: Port registers' clock arrival at SS against their mean

   ======================================================  ==============================  ========
   Layout and timing                                       From the mean (ps)              Over 47.2
   ======================================================  ==============================  ========
   Third, clock stage, placement estimate                  -41.4 to +71.9                  135
   Third, sign-off (clocks check)                          85.4 at the worst               149
   Third, final database, sign-off's SS parasitics         -49.9 to +76.3                  134
   Fourth, clock stage, placement estimate                 -4.1 to +6.7                    0
   Fourth, final database, the flow's SS extraction        -11.6 to +11.5                  0
   ======================================================  ==============================  ========

The SRAMs' clock arrivals at the stage lie within -16.5 and +9.3 ps of the registers' mean, window bank 4 aside
at +48.1 ps.

11.3 Supply mesh
----------------

Each trial grid was built anew on the third layout's routed design (all signal wires and supply wires removed,
the grid script run with other settings), and its drop solved with sign-off's layer and via resistances, its
instance powers and its bump sources. These are scratch runs, not sign-off; the first row equals sign-off's figures.

.. table:: Trial grids on the third layout's design

   =========================================================  ========  ========  ==========================
   Grid                                                       VDD (%)   VSS (%)   Global route of the grid
   =========================================================  ========  ========  ==========================
   As built: M7 every 10.8 um, M8 and M9 1.6 um every 25 um   2.91      3.22      1 track over (third layout)
   M7 every 5.4 um                                            1.93      not run   not run
   M7 every 5.4 um, M8-M9 two straps a rail per 25 um         1.55      not run   14 tracks over, stopped
   M7 every 5.4 um over the tiles only, M8-M9 as above        1.87      1.86      7 tracks over (trial)
   As above, M8-M9 1.4 um, rails alternating every 2.5 um     1.43      1.37      13 tracks over, stopped
   M7 as built, M8-M9 1.4 um, rails alternating every 2.5 um  1.44      1.77      2 tracks over (this layout)
   =========================================================  ========  ========  ==========================

Denser or wider M8 alone did not help while each rail's M8 straps stood 25 um apart: the currents that feed a tile
ran up to 12 um along M7 (0.74 ohm/um) to the nearest M8 strap of their rail. Denser M7 cut that but took routing
tracks at the bus turn south of the east leg, where the global route then stopped over the flow's bound. M8 and M9
carry no signal, so the mesh there was made as dense as the wide-metal spacing allows: 1.4 um straps, the rails
alternating every 2.5 um, each rail every 5 um on each layer, and the bump sites, 50 um apart for each rail and
12.5 um between the rails, still land on straps of their own rail. The bump model is unchanged: each bump feeds
the one M9 strap under its centre at three points, although two more straps of its rail now lie under it.

The same solver on this layout's final DEF, with the third layout's instance powers, gives 1.31% on VDD and 1.65%
on VSS.

11.4 Stages
-----------

.. table:: Stages of the fourth layout

   ==============  ========  ==============  ============  ============  ====================================
   Stage           Time (s)  SS setup (ps)   SS hold (ps)  FF hold (ps)  Other
   ==============  ========  ==============  ============  ============  ====================================
   Placement       132       +67.6           -             -             -
   Clock tree      41        +40.1           -             -             13 SRAM buffers, 4 groups moved
   Hold repair     7         +15.5           +30.9         +10.0         1,457 hold buffers
   Global route    28        +36.1           +38.9         +11.5         2 tracks over on 2 edges, free;
                                                                         1,636 hold buffers
   Detailed route  137       +28.5           +27.7         +11.7         57,795 violations in round 0, none
                                                                         from the sixth round
   Fill, DEF       19        +28.5           +27.7         +11.7         final check: 0 markers
   GDS             227       -               -             -             -
   ==============  ========  ==============  ============  ============  ====================================

11.5 Checks of this layout beyond sign-off
------------------------------------------

.. table:: Flat timing of the fourth layout with its tiles

   ======  ==============  ==============  ====================================
   Corner  Setup (ps)      Hold (ps)       Loops in every tile (setup, hold)
   ======  ==============  ==============  ====================================
   SS      +17.5           +27.7           accumulator +137.1, +44.7;
                                           best select +725.4, +53.8
   FF      +258.1          +11.7           -
   ======  ==============  ==============  ====================================

Flat hold is better than the third layout's (+3.1 ps at SS, +5.5 ps at FF).

The clock report (``make skip_predictor.clock_report``, one corner a session) gives at SS: ``clk`` reaches its 5,197
register and block clock pins in 277.6 to 505.9 ps (mean 483.8 ps; the earliest are the tiles' pins, clocked ahead
by the tile's own insertion delay), and ``pclk`` its 237 registers in 174.1 to 181.1 ps. At FF the spreads are 129.1
and 10.8 ps. The scan shift (17 of 17 chains, no wrong bit) and the four-state reset (``RESET PASS``) passed on
this layout's routed netlist before the ECO below; the SLVT share of the routed top is 8.2% (3,197 of 39,177 cells).
The utilization check fails as before (12.9% against 52%), and with it one of the floorplan check's eight items.

11.6 Whole sign-off run and the ECO
-----------------------------------

The whole sign-off run with ``--record`` (``build/signoff/skip_predictor``, 10 jobs) started on this layout at commit
fdb39ce. The project's own checks and two scratch solves of the drop ran beside it, and the kernel's out-of-memory
killer ended the rtl check's reader (19.5 GB resident); the run was stopped after 31 checks, when the ECO below had
been written, so it wrote no verdict. Its checks, from its log:

.. code-block:: text

   PASS  lock, size, structure, design, coverage, bench (16 items), equiv, placement, gatesim (24 items),
         crossings, lvs, power, mutants, parasitics, slack (36 of 36), corners, grid, constrained,
         exceptions, sdc
   ERROR rtl          read_slang: yosys exited with -9: no output (the out-of-memory kill)
   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 38 pins over; worst u_tile_7/scan_en 0.366 ns (at most 0.3035),
           load_slew368095/A 0.3683 ns (at most 0.32)
   FAIL  drc          3 of 4 items passed
           fail pending/*: nothing fails under the pending row skip_predictor:drc: remove the row
           note: the deck ran on 358 of the die's 1786 windows; 297100 markers lie in 14 rules that
           stock blocks break too, and are not judged
   FAIL  clocks       16 of 17 items passed
           fail pending/port_skew/func/SS/clk: nothing fails under the pending row
           skip_predictor:clocks:port_skew/func/SS/clk: remove the row

drc and the port registers' spread now pass, and failed only on their rows of the pending list, which are gone.
ir, routing, macros, levels, goals, faults and record had not ended.

The slew misses lie on the scan enable's tree. The functional constraints hold ``scan_en`` at 0, so the flow's
timer checked no slew on its nets and its repairs left them alone; with the port free, the flow's timer finds the
same pins at up to 0.375 ns. A scripted ECO stage on the routed database (``flow/skip_predictor.eco.tcl``, make
target ``skip_predictor.eco``) frees the port, repairs slew and capacitance with a tenth of each limit in hand,
routes the changed nets and extracts again. It resized two cells and added two buffers; the router ended with no
violation, the timer with no slew or capacitance violation, and setup and hold stayed at +28.5 ps (SS) and +11.7
ps (FF). The fill stage reads the ECO's database.

11.7 Whole sign-off run after the ECO
-------------------------------------

The whole sign-off run with ``--record`` (``build/signoff/skip_predictor``, 10 jobs, nothing else on the machine)
ran on the layout with the ECO at commit 5e1c25d for 6,454 s. Its verdict:

.. code-block:: text

   ERROR rtl          0 of 1 items passed, 455 s
           error run: read_slang: yosys exited with -9: no output; ...
   PASS  lock, size, design, structure, coverage, bench, equiv, gatesim, placement, lvs, crossings,
         parasitics, mutants, corners, grid, constrained, exceptions, sdc, levels, goals
   PASS  electrical   13 of 13 items passed, 2889 s
   PASS  slack        36 of 36 items passed, 2899 s
   PASS  power        4 of 4 items passed, 3345 s
   PASS  drc          3 of 3 items passed, 3639 s
           note: the deck ran on 358 of the die's 1786 windows; --seed draws others
           note: 297124 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  clocks       16 of 16 items passed, 4512 s
   PASS  ir           2 of 2 items passed, 6089 s
   PASS  routing      6 of 6 items passed, 6423 s
   PASS  macros       19 of 19 items passed, 6454 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL skip_predictor (not signed off): 28 passed; failed: rtl; not applicable: frozen, antenna,
   rebuilt, faults, record

The kernel's log shows the out-of-memory killer ending the rtl check's reader (18.5 GB resident) at that time, as in
the run before. The run's worst slacks are +37.5 ps of setup at SS (TT +205.6 ps, FF +278.2 ps) and +10.6 ps of
hold at FF (+25.8 ps at SS), read from its timing reports; the drop is 1.37% on VDD (9.6 mV) and 1.68% on VSS
(11.7 mV); power 248.2 mW. The rtl check then ran alone (``--only rtl``, 1 job, its own output folder) on the same
commit and layout, beside the end of the whole run, and passed: ``PASS rtl 6 of 6 items passed, 1424 s``.

The top is therefore not signed off: no single whole run has passed. The next whole run is to have 6 jobs and the
machine to itself (``make skip_predictor.signoff``); the rtl item stands in the pending list until then.

After the whole run, make ran flat timing, the scan shift and the four-state reset again on the layout with the ECO
(netlist MD5 431bdd1a): flat timing is unchanged (+17.5 ps setup and +27.7 ps hold at SS, +11.7 ps hold at FF, the
loops as in section 11.5), the scan shift passes 17 of 17 chains with no wrong bit, and the reset run passes.

