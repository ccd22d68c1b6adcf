===========================================
Run record: derivation of the top's outline
===========================================

1. Purpose
==========

The outline of ``skip_predictor`` is derived from the measured sizes at CANDIDATES = 10: the tile's view, the kit's
SRAM views and the top's synthesized netlist. The floorplan script (``flow/skip_predictor.floorplan.tcl``) finds every
size by query and prints each step, so the figures below are those of ``make skip_predictor.floorplan``. Figures that
rest on the SRAMs' abstract views are estimates.

2. Measured sizes
=================

The inputs of the derivation are listed below.

.. table:: Measured sizes at C = 10

   ===============================  =========================================================================
   Item                             Size
   ===============================  =========================================================================
   Tile cells, scan flops counted   2,771.3 um\ :sup:`2`, so a core of 4,778 um\ :sup:`2` at 58%
   Tile view                        61.992 x 82.080 um, 535 signal pins on the north edge
   Window banks                     11 x ``fakeram_256x128``, 16.72 x 84.00 um each
   Block buffer                     ``fakeram7_64x256``, 33.25 x 46.80 um
   Decision buffer                  ``fakeram_256x64``, 16.72 x 42.00 um
   SRAM area                        17,708 um\ :sup:`2` in 13 macros
   Top's own cells                  23,564 cells, 3,844 um\ :sup:`2` with scan flops counted
   ===============================  =========================================================================

3. Derivation
=============

3.1 Tile
--------

The tile's north edge holds every pin at every second M5 track (0.096 um), which needs 535 x 0.096 + 2 x 2.0 =
55.4 um. The edge is set to 62 um, so that three tiles and two plain channels fill the north leg at the width that
the SRAM block sets (section 3.3). The height follows from the area: 4,778 um\ :sup:`2` over 59.83 um gives 79.92 um
of core and an 82.08 um view. At the earlier aspect ratio of 0.85 the view would be 76.5 x 66.4 um, and the legs
alone would set a die width of 442.5 um.

3.2 Legs
--------

A leg holds three columns of tiles, with a plain channel c between columns and a margin e at each end, and two rows
around a middle channel m. With c = 12 um, e = 6 um and m at least 20 um, so that the entry registers, the column
merges and the tiles' pin connections have room:

   leg width  = 3 w + 2 c + 2 e = 3 x 61.99 + 24 + 12 = 221.98 um

   leg height = 2 h + m + 2 e = 2 x 82.08 + 20 + 12 = 196.16 um

3.3 SRAM block
--------------

SRAMs are turned only by mirroring, because a quarter turn would cross the poly and fin direction of the standard
cells. Eleven banks of 84 um side by side would need about 280 um of width, so the banks stand upright in two rows of
pairs, back to back, with the decision buffer in the twelfth slot. The block buffer stands in a row between the two
bank rows. A pin channel p = 9 um lies west of every pair, and the channel east of the last pair is 13 um wide,
because the operand bus turns north through it. The SRAMs' inputs need about 50 ps of hold at every corner, some
five buffers each: a channel serves two bank edges of 138 inputs in each row, 1,380 buffers or about 100
um\ :sup:`2`, against 575 um\ :sup:`2` of rows beside an 84 um bank, which leaves room for the read multiplexers. A west strip of 8 um holds the intake beside the west pins, and an
8 um south strip holds the control beside the decision pins. With the core margin of 1.08 um and the kit's grid:

   block width  = 18.144 + 2 x 42.768 + 33.44 + 13 = 150.12 um

   block height = 1.08 + 8 + 2 x 84 + 46.8 + 3 x 2.16 = 230.36 um

3.4 Outline
-----------

The notch takes 40% of the width and 50% of the height, so the north leg spans 60% of the width, the SRAM block 40%
of it, and both the SRAM block and each leg half the height:

   W = max(leg width / 0.6, block width / 0.4) = max(369.96, 375.30) = 375.41 um

   H = max(leg height / 0.5, block height / 0.5) = max(392.32, 460.72) = 462.24 um

The SRAM block binds both sides: the width by 5.3 um (1.4%) and the height by 68.4 um (17%). The spare height of the
legs goes into their middle channels, which are 54 um wide. Two slots by two of the legs' own size would give the
block 148.0 x 196.2 um, which holds neither the two bank rows nor the block buffer between them.

The top's utilization binds nothing. At 52% the top's own cells need 7,393 um\ :sup:`2` of rows, and the outline
leaves 52,596 um\ :sup:`2` once the macros, their 1.08 um halos and the notch are taken out, so the floorplan stands
at 7.3% and the placement, with its repeaters, at 12.9%. A smaller outline would not hold the SRAMs. The target of
52% is therefore unmet; ``scripts/check_utilization.py`` fails the top on it, and the miss stands in the pending
list under ``utilization``.

4. Result
=========

The resulting outline is listed below, as the floorplan script and ``scripts/check_floorplan.py`` report it.

.. table:: Outline at C = 10

   ==================================  ======================================================
   Item                                Value
   ==================================  ======================================================
   Die box                             (0, 0) to (375.408, 462.240) um
   Width x height                      375.408 x 462.240 um
   die_area_um2 (the box)              173,528.6 um\ :sup:`2`, as the sign-off command reports it
   Area of the L                       138,782.9 um\ :sup:`2`
   Notch                               150.336 x 231.120 um from (225.072, 231.120) to the NE corner
   Slot grid                           5 columns of 75.08 um by 4 rows of 115.56 um
   Plain channels between tiles        11.88 um
   Middle channels                     54.00 um
   SRAM block                          (0, 0) to (150.336, 231.120) um
   North leg                           tiles 0 to 5, x 0 to 225.072 um above y 231.120 um
   East leg                            tiles 6 to 11, x 150.336 to 375.408 um below y 231.120 um
   ==================================  ======================================================

5. Outline form
===============

The die is a true rectilinear polygon, not a box with a blocked corner. The router takes a polygon die and core in its
floorplan step and cuts the rows at the notch. The DEF has a six-point ``DIEAREA``. OpenROAD reads that DEF for the
layout pictures, and the sign-off command's early run read it and passed its placement check (taps for all 43,215
cells that stand on a row), its constraint checks and its exception checks.
