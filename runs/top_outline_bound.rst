====================================================
Run record: a bound on the top's outline from macros
====================================================

1. Result
=========

No arrangement that was searched brings the top's placed cells near 52%. The best reaches 28.2%; with the box no
more than 1.5 times as long as it is wide, the best reaches 26.7%. The absolute bound (macros, the least channels and
the core space, with no waste) would allow up to 65.0%. The bound alone therefore does not prove that 52% is out of
reach. It is out of reach for every family of arrangements below, which leave at least 1.8 times the 13,050
um\ :sup:`2` that 52% needs. The miss stays listed under ``utilization`` in ``signoff/pending``. Its best figure is
26.7 to 28.2% in the smallest L found. The limit is the macros: 78,767 um\ :sup:`2` of tiles and SRAMs, and the
channels before their pin edges, against 6,786 um\ :sup:`2` of the top's own cells. An L of this form 20.2% smaller
than the present box (35,022 um\ :sup:`2`) was found. That work is for after the release, because the outline is fixed
at RTL freeze.

2. Inputs
=========

The macro sizes are the SIZE lines of the tile's abstract view and of the kit's SRAM views. All SRAM signal pins are
on the west edge in R0. Macros stand upright; a quarter turn would cross the cells' poly direction (Run record:
derivation of the top's outline, section 3.3).

.. table:: Macros

   =====================  =====  ================  =====================  =================
   Macro                  Count  Size (um)         Pin edge               Area (um\ :sup:`2`)
   =====================  =====  ================  =====================  =================
   ``sad_tile``           12     61.992 x 82.080   north, 535 pins        61,059.6
   ``fakeram_256x128``    11     16.720 x 84.000   west                   15,449.3
   ``fakeram7_64x256``    1      33.250 x 46.800   west                   1,556.1
   ``fakeram_256x64``     1      16.720 x 42.000   west                   702.2
   Total                  25                                              78,767.3
   =====================  =====  ================  =====================  =================

The channels are taken from the existing derivation and ``flow/skip_predictor.tcl``, at their least width. The
table lists each channel and the reason it is needed.

.. table:: Least channels, edge to edge

   ====================  =======  =========================================================================
   Channel               Width    Why
   ====================  =======  =========================================================================
   Tile pin edge         20 um    ``floorplan_middle_min``, ``floorplan_pin_clearance`` of the tiles: pin
                                  connections, entry registers and column merges (the result return);
                                  two tiles face each other across one channel
   SRAM pin edge         9 um     ``floorplan_pin_channel``: read multiplexers and about 1,380 hold buffers;
                                  two pin edges face each other across one channel
   Operand bus turn      +4 um    13 um against 9 um east of the last pair (section 3.3 of the derivation),
                                  along at least one bank height
   Halo                  1.08 um  ``floorplan_macro_halo``; tiles side by side 2.16 um apart (two halos)
   Core space            1.08 um  ``floorplan_core_space``, at the die edge
   ====================  =======  =========================================================================

The bus and the results run over the tiles and the SRAMs on M6 and M7 (Skip Predictor Specification, section 8.2).
Their registers and repeaters are the top's cells and need free rows, not a channel of their own. The present
plan's plain channels (11.88 um), its 6 um leg margins, its 54 um middle channels and its 8 um intake and control
strips fill out the outline. None of them is needed, so they are left out.

The top's cells are 6,785.9 um\ :sup:`2` (standard cells and taps, no fillers or decaps), as
``scripts/check_utilization.py`` counts them. They were counted on ``build/top/skip_predictor.placed.def`` of the
fourth layout (commit fdb39ce, placed 2026-12-21 21:38) before the rebuild now in progress replaced it. The same
count gives 12.9% of 52,595.5 um\ :sup:`2` of rows (Run record: back end of the top, to GDS, section 11.5). At 52% those cells need
6,785.9 / 0.52 = 13,049.8 um\ :sup:`2` of free area. From the synthesized area alone (3,844 um\ :sup:`2`), they
would need 7,393 um\ :sup:`2`.

3. Free area
============

Free area is what ``check_utilization.py`` counts: row area. In the script it is the L shrunk by the core space,
less each macro's halo box cut out to whole rows (0.27 um) and sites (0.054 um). On the macros of the final DEF of
the fourth layout, this rule gives 52,614.6 um\ :sup:`2`, against 52,595.5 um\ :sup:`2` of rows that
``check_utilization.py`` reads (+0.04%).

4. Absolute bound
=================

An L must hold the macros, one channel for each facing pair of pin edges, and the core space. There are 6 tile
channels of 61.992 x 20 um. The SRAM pin edges total 1,012.8 um, so their channels need at least 506.4 um x 9 um.
The bus turn adds 4 x 84 um. The core space is at least the perimeter times 1.08 um, and the perimeter is at least
4 times the square root of the box. The L is 0.8 of its box. The following table gives the bound.

.. table:: Absolute bound

   ==========================================  ===========================
   Item                                        Area (um\ :sup:`2`)
   ==========================================  ===========================
   Macros                                      78,767.3
   Tile channels / SRAM pin channels / bus     7,439.0 / 4,557.6 / 336.0
   Core space                                  1,464.8
   L at least                                  92,564.7
   Box at least (L / 0.8)                      115,705.9 (33.3% below the present box)
   Free area at least (channels less halos)    10,435.4: at most 65.0% utilization
   ==========================================  ===========================

The bound assumes that the macros tile the L with no waste. The tiles (62 x 82 um) and the banks (17 x 84 um)
cannot do that in an L with fixed 40% and 50% shares. The bound is 20% under the 13,050 um\ :sup:`2` that 52% needs,
so it cannot settle the question alone.

5. Arrangements searched
========================

``scripts/outline_bound.py`` cuts the L into rectangles in three ways: north-west, south-west and south-east; the
west column and the south-east arm; and the south strip and the north-west arm. It searches every split of the 12
tiles among the rectangles. In each rectangle, the tiles stand as c columns by r rows, with rows paired around a
20 um channel. The SRAMs form one group, or two groups in any rectangles. A group is a set of bank pairs standing
back to back, with a 9 um channel between pairs and at both ends. The block buffer (one pair wide) and the decision
buffer (one slot) stand in bank slots or in a row of their own. The blocks in a rectangle stand side by side or one
above the other. W and H are snapped up to 0.432 and 2.16 um. Other packings, such as L-shaped groups, SRAMs tucked
beside a leg's tile rows, or SRAM pins facing a tile channel, are not searched. The results are listed below.

.. table:: Smallest L of each family, for 6,785.9 um\ :sup:`2` of cells

   ====================================  ==================  ===========  ===========  ==========  ===========
   Arrangement                           W x H (um)          Box (um2)    L (um2)      Free (um2)  Utilization
   ====================================  ==================  ===========  ===========  ==========  ===========
   Present outline (as built)            375.408 x 462.240   173,528.6    138,782.9    52,595.5    12.9%
   Present form, least channels (a)      351.216 x 442.800   155,518.4    124,282.3    38,536.7    17.6%
   South strip + NW arm (b)              370.656 x 373.680   138,506.7    110,661.5    25,390.7    26.7%
   NW + SW + SE, 4 tiles in each (c)     377.136 x 373.680   140,928.2    112,595.9    27,355.3    24.8%
   West column + SE arm, any aspect (d)  727.488 x 187.920   136,709.5    109,665.9    24,051.0    28.2%
   Absolute bound                        -                   115,705.9    92,564.7     >= 10,435   <= 65.0%
   ====================================  ==================  ===========  ===========  ==========  ===========

(a) Six tiles in each leg, 3 columns by 2 rows, and all 13 SRAMs in the corner, in 3 pair columns of two bank rows
with the buffer row between. (b) Eight tiles, 4 x 2, and a block of 3 banks with both buffers in the south strip;
four tiles, 2 x 2, and 8 banks in the north-west arm. (c) Four tiles, 2 x 2, in each rectangle, with the SRAMs split
between the north-west and south-east rectangles. (d) A box 3.9 times as wide as it is tall: all 12 tiles in one 6 x
2 block; a poor shape for the bus and the pins, shown only as the least box found.

6. Conclusion
=============

In every family searched, the free area is at least 24,051 um\ :sup:`2`, 1.84 times the 13,050 um\ :sup:`2` at which
the top's placed cells would stand at 52%. The best utilization is 28.2% (26.7% at an aspect of 1.5 or less),
against 12.9% now. Reaching 52% would need the macros and their pin channels packed to within 2,600 um\ :sup:`2` of
the no-waste bound. The searched families miss that by 11,000 um\ :sup:`2` or more. The 52% target is unmet by the
macros, not by the cells, and this record does not change the ``utilization`` item.

A smaller outline of this form can be reached on paper. Keeping the present plan and narrowing only its channels
saves 18,010 um\ :sup:`2` of box (10.4%). Arrangement (b) saves 35,022 um\ :sup:`2` (20.2%), and the bound limits
any saving to 33.3%. Arrangement (b) has not been floorplanned, placed or routed. It crowds the bus: the present outline already
reached 124% of routing demand in its tightest place at placement (Run record: first placements of the top,
section 4). It is work for after the release.

7. Commands
===========

All figures come from the working tree at commit 1e03332, with the tile's view in ``build/tile/views``::

   L=$FLOW_HOME/platforms/asap7/lef
   A="--tile build/tile/views/sad_tile.lef --bank $L/fakeram_256x128.lef --row-sram $L/fakeram7_64x256.lef \
      --slot-sram $L/fakeram_256x64.lef --outline 375.408x462.24 --cells 6785.9"
   python3 scripts/outline_bound.py $A                   # bound, (c), (d); exit 0
   python3 scripts/outline_bound.py $A --max-aspect 1.5  # (a), (b); exit 0
   python3 scripts/outline_bound.py $A --def build/top/final/skip_predictor.def \
       --def-lef build/tile/views/sad_tile.lef --def-lef $L/fakeram_256x128.lef \
       --def-lef $L/fakeram7_64x256.lef --def-lef $L/fakeram_256x64.lef   # section 3
   python3 scripts/outline_bound.py --selftest            # exit 0: four cases, three of them must fail

The self-test's failing cases are a 400 x 500 um tile against the present outline, a notch of the whole width, and
a LEF without a SIZE line. Each exits 1 with ``outline_bound: FAIL``. The cell area (6,785.9 um\ :sup:`2`) is
``python3 scripts/check_utilization.py --settings flow/skip_predictor.tcl --def build/top/skip_predictor.placed.def``
with the four macro LEFs, run on fdb39ce's placement.
