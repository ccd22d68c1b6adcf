==========================================
Run record: back end of the top, to GDS
==========================================

1. Result
=========

The top runs from its placement through clock tree, hold repair, global route, detailed route, fill and GDS in
about 13 minutes on 8 threads. The global route ends with no gcell edge over its adjusted capacity, and the
detailed route closes to no violation in its own rounds. The final check of the routed wires still finds 160
markers, all at the 80 rate-control pins on the notch edges (section 5). Slack at the last stage is +54.8 ps
for setup at SS and +10.8 ps for hold at FF, with the SRAMs' typical views derated by 10%, which makes every
SRAM figure an estimate. The sign-off run on this layout is recorded in section 6.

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
