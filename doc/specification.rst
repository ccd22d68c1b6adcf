============================
Skip Predictor Specification
============================

1. Design
=========

The skip predictor (``skip_predictor``) is the hierarchical motion early-skip predictor of one encode pipe of an 8K120
encoder. It searches each 64 x 64 CTU at quarter resolution, where the CTU is a block of 16 x 16 pixels of 8-bit luma,
and tells the full-resolution search in a 64-bit decision record which quadrants it can skip. The block was closed on
ASAP7 at 1.06 GHz (943 ps) at the SS corner (0.63 V, 100 C, 5% OCV), with hold also checked at FF, in releases 1.0 to
1.2. The 1.2 GHz grade (833 ps) of section 14 is built from the same plan. The encoder chip carries two instances,
one per encode pipe.

The block is built from one hardened partition, the SAD tile (``sad_tile``), placed twelve times under a top that
holds the window and block buffers, the decision buffer and the control. The plan gave 304,000 cells, twelve tiles of
24,000 cells and 16,000 cells of the top's own. The first synthesis measured 16,669 cells per tile and 23,630 cells
of the top's own, so the whole block has 12 x 16,669 + 23,630 = 223,658 cells (Run record: first synthesis and
CANDIDATES). The outline is derived from the measured cell area (section 11.6).

The search covers horizontal offsets -60 to +59 and vertical offsets -32 to +31 around the search centre. Each tile
evaluates C horizontally adjacent candidates, one 16-pixel row per cycle, so the twelve tiles cover the 12C = 120
horizontal offsets of one vertical offset in a round of 16 cycles. A CTU takes 64 rounds, run back to back.

C is the sizing parameter ``CANDIDATES``. The accepted values are 6, 7, 8, 9 and 10. The plan assumed 8, and the first
synthesis set C = 10, the value that brings the tile nearest 24,000 cells (Run record: first synthesis and
CANDIDATES). The horizontal range (12C offsets from -6C), the window width and the number of window banks follow C,
and the CTU rate does not change. Sizes in this document are given for C = 10 unless a table gives them per C.

What is seen at the ports and registers, including every format, is specified in Skip Predictor Interface and is
not repeated here.

2. Data flow
============

Each CTU is announced by a 64-bit descriptor carrying its position, its merge-predictor vector and the frame-start,
row-start, last-row and row-end flags. The window of a CTU is the quarter-resolution area that its search reads,
135 x 79 pixels, held as nine columns of 16 pixels by 80 rows. At a row start the search centre becomes the CTU
position plus its predictor, rounded to whole quarter-resolution pixels, and the stream delivers all nine columns.
Every other CTU of the row slides the window by one column, keeps the row's centre offset and receives one new
column. The CTU's 16 x 16 block follows its columns. A CTU whose own predictor differs from the row's is searched
around the kept centre, and its predictor SADs are taken where the predictor falls, or marked invalid when that lies
outside the range. A recentre in mid-row is not offered, because it would cost a full preload (Design Review,
DR-1).

The stream intake steers column beats into a refilling window bank and block beats into the block buffer. The
search sequencer starts a CTU when its columns, its block and its decision buffer entry are ready. In every cycle of
a round the window buffer reads one row from each of the nine read banks (1,152 bits) and the block buffer gives one
block row (128 bits). These 1,280 bits are the operand broadcast, which is registered at the entry of each leg of
tiles. Tile t receives window pixels Ct to Ct+C+14 of the row and the block row.

A tile forms 16 absolute differences per candidate, sums each half row in an 8-input adder tree, and adds the half
sums into the four 8 x 8 quadrant accumulators of each candidate. At the end of a round it compares the whole and
quadrant SADs of its candidates with its running bests. After round 63 each tile returns its best whole SAD, its four
best quadrant SADs, each with candidate and round, and the four quadrant SADs of the predictor when it holds the
predictor's candidate.

The top reduces the twelve results to one, classifies the four quadrants against the scaled skip and split
thresholds, and writes the decision record into the decision buffer. The wavefront scheduler issues records in pairs
of CTU rows, the odd row trailing the even row by two CTUs, and every Nth predicted skip of a frame goes out as a
check. Check results return with the frame tag of their decision, and the threshold controller counts them per frame
and moves the skip threshold.

SADs are unsigned. Among equal SADs the lowest vertical offset wins, then the lowest horizontal offset. Rounds run in
increasing vertical offset and the candidates of a tile in increasing horizontal offset, so a running best changes
only on a strictly smaller SAD, and the reduction compares (SAD, vertical offset, horizontal offset) in that order.

3. Units
========

The units of the top are listed in the table below. Each is one module, or a few, in files of its own.

.. table:: Units of the top

   =====================  ============================  ================================================================
   Unit                   Modules                       Function
   =====================  ============================  ================================================================
   Stream intake          ``stream_intake``             Accepts descriptors and pixel beats and steers beats to a
                                                        refilling bank or the block buffer
   Window buffer          ``window_buffer``,            Eleven window banks of 256 x 128, nine read each cycle and
                          ``window_bank``               two refilling, with the rotation that maps banks to window
                                                        columns
   Block buffer           ``block_buffer``,             One 64 x 256 holding two current blocks, two rows to a word
                          ``block_ram``
   Search sequencer       ``search_sequencer``          Starts a CTU when its columns, block and decision entry are
                                                        ready, and issues rows, rounds and the predictor capture
   Operand broadcast      ``operand_broadcast``         Registered distribution of the operand and its valid to both
                                                        legs, one stage at each leg entry
   Result reduction       ``result_reduction``          Twelve-way minimum with the tie rule, merged by column, by leg,
                                                        then across legs
   Skip classifier        ``skip_classifier``           Scales the two thresholds by ``rc_scale`` and gives a 2-bit
                                                        class per quadrant
   Wavefront scheduler    ``wavefront_scheduler``,      Holds two CTU rows of records in a 256 x 64, issues them at a
                          ``decision_ram``              two-CTU lag and marks every Nth predicted skip as a check
   Threshold controller   ``threshold_controller``      Counts outstanding checks and misses per frame and adapts the
                                                        pending skip threshold
   Register file          ``register_file``,            APB3 slave on ``pclk``, with four-phase handshake crossings to
                          ``config_crossing``,          and from ``clk``
                          ``status_crossing``
   Reset synchronizers    ``reset_synchronizer``,       Two-stage synchronizer of each reset in its own domain
                          ``sync_cell``
   Clock gates            ``clock_gate``                Wrapper of the kit's integrated clock gate
   =====================  ============================  ================================================================

The control units from the classifier to the register file are grouped under ``skip_control``, which exchanges a
start request and grant with the search sequencer and receives one reduced result per CTU.

The tile is one pipeline of seven register stages. Its units and the stage that each one ends in are listed below.

.. table:: Units of the tile

   ======================  ===========================  =====  ===================================================
   Unit                    Module                       Stage  Function
   ======================  ===========================  =====  ===================================================
   Input stage             ``sad_tile``                 S1     Registers every input but ``clk`` and ``scan_en``
   Difference lanes        ``sad_lane``                 S2     Sixteen absolute differences per candidate
   Adder trees             ``sad_lane``                 S3     Two 8-input half-row sums per candidate, 11 bits
                                                               each
   Quadrant accumulators   ``quadrant_accumulators``    S4     Four 14-bit add-and-clear accumulators per
                                                               candidate
   Whole sums              ``quadrant_accumulators``    S5     Whole SAD per candidate, quadrant sums held for
                                                               the minimum
   Candidate minimum       ``candidate_minimum``        S6     Minimum over the C candidates of the whole SAD and
                                                               of each quadrant, with index
   Running best            ``best_select``              S7     Compare-and-select against the running bests, and
                                                               the result registers
   Predictor capture       ``predictor_capture``        S7     Quadrant sums of the predictor's candidate in the
                                                               predictor's round
   ======================  ===========================  =====  ===================================================

4. Pipeline and latency
=======================

The latency from the last reference-row read of a CTU to the write of its decision record must be at most 16 cycles.
The pipeline takes 14, as the table below counts.

.. table:: Latency budget

   =======================================  ======  ==========
   Stage                                    Cycles  Cumulative
   =======================================  ======  ==========
   Bank read and rotation                   1       1
   Leg entry register                       1       2
   Tile input register (S1)                 1       3
   Absolute differences, half sums (S2-S3)  2       5
   Quadrant accumulate (S4)                 1       6
   Whole sums, candidate minimum (S5-S6)    2       8
   Running best (S7)                        1       9
   Column merge, then leg merge             2       11
   Merge across legs                        1       12
   Classifier                               1       13
   Decision write                           1       14
   =======================================  ======  ==========

The tile's part is seven cycles. Its ``res_valid`` is high in the seventh cycle after the cycle in which
``op_ctu_last`` is at its pins. The two spare cycles can take one more register stage on the broadcast and one on the
return, if the routed legs need them.

Rounds and CTUs run back to back. Row 0 of the next round follows row 15 in the next cycle, and the first row of the
next CTU can follow the last row of the previous one. Bubbles fall only between CTUs.

The search sequencer starts the oldest CTU that has not been searched. Its first row must be read exactly in the
latest of the cycles given below, where S is the cycle in which the previous search read its first row, so that its
last row is read in cycle S + 1,023. A transfer is counted in the cycle in which valid and ready are both high. The
first CTU of a frame also waits for the evaluation of the frame two before it (Skip Predictor Interface, section 9.1).

.. table:: Earliest first row of a search

   ===================================================================  ==================
   Condition                                                            Earliest first row
   ===================================================================  ==================
   Previous search started in cycle S                                   S + 1,024
   Last pixel beat of the CTU accepted in cycle T                       T + 2
   Record that last used the CTU's decision entry taken in cycle I      I + 3
   ===================================================================  ==================

A CTU whose last beat is accepted by the previous search's row before the last (T <= S + 1,022), and whose entry's
previous record is taken by cycle S + 1,021, therefore starts back to back, 1,024 cycles after the previous one.
Every cycle by which the beat or the record comes later delays the start by one cycle. A CTU whose last beat is
accepted in the last row (T = S + 1,023) starts 1,025 cycles after the previous one, and one whose last beat comes in
the cycle after the last row starts 1,026 cycles after it. Records that leave as soon as they are written keep the
intervals of their searches' starts. At the full stream rate a mid-row CTU's last beat arrives hundreds of cycles
before the row before the last, which gives the 1,024 cycles per CTU within a row of section 5.

5. Throughput
=============

A round takes 16 cycles, one per block row, and a CTU takes 64 rounds, so a CTU takes 1,024 cycles of search. The
stream needs 96 beats per CTU in mid-row (one column of 80 rows and a block of 16 rows), well inside the 1,024 cycles
of the CTU before it. At a row start the CTU needs 9 x 80 + 16 = 736 beats. Its first two columns load into the
refilling banks while the previous row's last CTU is still searched, so 7 x 80 + 16 = 576 cycles of preload fall after
that CTU.

The derivation below gives the rates at 1.06 GHz.

.. table:: Throughput at 1.06 GHz, C = 10

   ==========================================  ==============================================  =====================
   Case                                        Derivation                                      Result
   ==========================================  ==============================================  =====================
   Search alone                                1.06 GHz / 1,024 cycles                         1.035 M CTUs/s
   8K120 requirement                           120 x 68 CTUs x 120 frames/s                    979,200 CTUs/s
   One 8K row with its preload                 (120 x 1,024 + 576) / 120                       1,028.8 cycles/CTU
   Rate with row-start preloads                1.06 GHz / 1,028.8 cycles                       1.030 M CTUs/s
   One frame                                   68 x (120 x 1,024 + 576)                        8,395,008 cycles
   Frame budget at 120 frames/s                1.06 GHz / 120                                  8,833,333 cycles
   40 CTUs in steady state, one row start      (40 x 1,024 + 576) / 40                         1,038.4 cycles/CTU
   40 CTUs, two row starts                     (40 x 1,024 + 2 x 576) / 40                     1,052.8 cycles/CTU
   ==========================================  ==============================================  =====================

The steady-state figure ``cycles_per_ctu`` must be at most 1,040 over 40 CTUs. It meets that with one row start in
the 40 CTUs and misses it with two, so the workload run uses rows of at least 40 CTUs, as an 8K row of 120 CTUs is.
With one row start the margin is 1.6 cycles per CTU, against 3.6 cycles at C = 7 and C = 8, where 496 cycles of
preload fall after the last CTU. The figure assumes that the decision receiver keeps ``dec_ready`` high and returns
checks within a frame, because a full decision entry or a frame held for the evaluation of the frame two before it
stalls the search.

6. Memories
===========

Every SRAM stands behind a wrapper module and has a behavioural model of the project's own for simulation, because
the kit's models are either empty or combine a write with the stored word by OR. The 13 instances at C = 10 are
listed below. The sizes are those of the kit's abstract views, and the power figures are the ones the specification
sets for the IR-drop analysis.

.. table:: SRAMs at C = 10

   ===============  ===================  =====  =============  ======  ================================================
   Instance         Macro                Count  Size (um)      Power   Use
   ===============  ===================  =====  =============  ======  ================================================
   Window banks     ``fakeram_256x128``  11     16.72 x 84.00  4 mW    One 16-pixel column of 80 rows each, address =
                                                                       window row
   Block buffer     ``fakeram7_64x256``  1      33.25 x 46.80  3 mW    Two blocks of 8 words, read every other cycle
                                                                       and written in the free cycles
   Decision buffer  ``fakeram_256x64``   1      16.72 x 42.00  1.5 mW  Two CTU rows of decision records, entry
                                                                       128 x (y mod 2) + x
   ===============  ===================  =====  =============  ======  ================================================

The macros are single-ported, with a read latency of one cycle. The refilling banks are never read, and a bank leaves
the read set only after the last read of the CTU that used it. The block buffer is read in the first cycle of each
pair of block rows and written in the second. In the decision buffer a write wins a same-cycle conflict with an issue
read, which then follows one cycle later. The outcome wherever two requests meet on one of these resources is given
in Skip Predictor Interface, section 13.

The kit provides these macros with typical-only timing views (0.7 V, 25 C) and abstract layout views only. Every
figure that rests on them, the SRAM timing at SS and FF and the SRAM share of the IR drop included, is an estimate.
All pins of the three macros lie on their west edges, on M4.

7. Clocks, resets and modes
===========================

The two clocks are listed below. They have no fixed phase relation, and configuration and status cross between them
by four-phase handshakes with two-stage synchronizers.

.. table:: Clocks

   ======================  ========  ===========================  ===============================================
   Clock                   Port      Period                       Use
   ======================  ========  ===========================  ===============================================
   Core clock              ``clk``   833 ps, 943 ps at 1.06 GHz   Everything but the register file
                                     (10 ns in shift)
   Configuration clock     ``pclk``  5 ns (10 ns in shift)        APB3 register file
   ======================  ========  ===========================  ===============================================

``rst_n`` and ``presetn`` are asynchronous and active low. Each passes a two-stage synchronizer in its own domain,
after which the logic is reset synchronously, because the kit's scan flops have no asynchronous reset. Datapath
registers are not reset. No port accepts a transfer while the logic behind it is in reset.

A reset of one domain alone leaves the other domain running. A core reset drops all CTUs in progress, the buffers'
contents, the unissued decisions and the frame and check counts, restarts both crossings and the frame tag, and then
reloads the whole configuration from the register file before ``desc_ready`` rises. The first descriptor after it must
start a frame. A register file reset returns the registers to their reset values, which cross to the core after the
reset and apply from a later frame start. Skip Predictor Interface, section 2.2, states both cases in full.

The two modes are listed below. The setup uncertainty is 28 ps and the hold uncertainty 8 ps in both.

.. table:: Modes

   =========  ==========================  ===========  ===================================================
   Mode       Clocks                      ``scan_en``  Use
   =========  ==========================  ===========  ===================================================
   ``func``   ``clk`` at 1.2 GHz          Low          Normal operation
              (1.06 GHz before 1.3),
              ``pclk`` at 200 MHz
   ``shift``  Both at 100 MHz             High         Scan shift through the 17 chains
   =========  ==========================  ===========  ===================================================

8. Floorplan
============

8.1 Outline and slots
---------------------

The outline is an L. The rate-control partition owns the northeast corner, 40% of the width by 50% of the height.
The outline is divided into a grid of five slot columns (0 to 4, west to east) by four slot rows (0 to 3, south to
north), each slot one tile and its channel, so the notch is slot columns 3 and 4 of slot rows 2 and 3. The remaining
sixteen slots form the regions below.

.. table:: Regions

   ================  ============  =========  ===========================================
   Region            Slot columns  Slot rows  Contents
   ================  ============  =========  ===========================================
   Southwest block   0-1           0-1        The 13 SRAMs and the top's logic
   North leg         0-2           2-3        Tiles 0-5
   East leg          2-4           0-1        Tiles 6-11
   ================  ============  =========  ===========================================

Each leg is two rows of three tiles around a middle channel. The tile's pins lie on its north edge, and the upper
row of each leg is mirrored about the channel (MX), so both rows face the channel with their pins. Column k of a leg
holds tiles 2k and 2k+1 of that leg. Plain channels between tiles are at most 12 um wide.

At C = 10 the southwest block holds 13 SRAMs (the eleven window banks, the block buffer and the decision buffer) and
the top's logic. Its geometry is derived in Run record: derivation of the top's outline, and the outline's numbers are taken
from that record.

8.2 Buses
---------

The north leg takes window pixels 0 to 6C+14 and the east leg pixels 6C to 12C+14, each with the block row, so each
leg's operand bus carries about 730 bits (section 11.3). The bus leaves the banks in the southwest block, enters the
east leg at the west end of its middle channel, and turns north through a channel of slot row 2 into the north leg.
It runs over the tiles on M6 and M7, and its registers and repeaters stand in the channels. Results return the same
way, and the column merge stands beside its column, so each leg returns three merged results.

The window banks stand back to back in pairs, one of each pair mirrored, so that their pin edges face channels that
hold the read multiplexers and the hold buffers. Their places at C = 10 are those of Run record: Floorplan
derivation.

8.3 Pins
--------

The top's pins are placed by side as listed below.

.. table:: Pins by side

   =========================  ====================================================================================
   Side                       Pins
   =========================  ====================================================================================
   West, southwest block      ``pix_*``, ``desc_*``, the APB3 group, ``clk``, ``pclk``, ``rst_n``, ``presetn``,
                              ``scan_en``, ``scan_in``
   South, southwest block     ``dec_*``, ``chk_*``, ``scan_out``
   Notch edges                ``rc_*``, near the inner corner
   =========================  ====================================================================================

The rate-control pins are served by registers in the channel between the legs, within the 330 ps budget of the port.
They stand 72 nm inside the notch edges, the kit's spacing to a wide shape on M4 and M5: the router takes the notch as
an obstruction, and pins flush with its edges each gave a short and an end-of-line marker in the final wiring check.

8.4 Layers and utilization
--------------------------

Tiles route on M1 to M5, and the top on M1 to M7. M8 and M9 carry the top's power mesh. The starting utilization is
58% in the tile and 52% in the top, counted on the area that the macros, their halos and the notch leave. The outline
is fixed at RTL freeze and then joins the specification's limits.

At C = 10 the SRAM block sets both sides of the outline, 375.4 x 462.2 um, and the legs' spare height goes into
their middle channels. The top's own cells then fill 7.3% of their rows at the floorplan and 12.9% after placement,
far below 52%, because no smaller outline on the slot grid of section 8.1 would hold the SRAMs (Run record:
derivation of the top's outline). Section 8.5 leaves the slot grid for a smaller outline.
The 52% target is therefore unmet at the top; the project's utilization check fails on it, and the shortfall is
listed as an open item.

8.5 Compact derivative
----------------------

A derivative of the top (``OUTLINE=compact`` at release 1.1) lays out the same RTL and the same tile in a smaller L of the same
form. Its notch is the same 40% of the width by 50% of the height, plain channels between tiles stay at most 12 um,
and layers, pins by side and power are those of sections 8.3, 8.4 and 9.3. The released outline of section 8.1 stays
as built.

The arrangement follows the data flow. All 13 SRAMs stay in one block at the southwest, because every round reads
one row from nine of the eleven banks and the read set moves through all eleven as the window slides, so the
rotation needs every bank's read data in one place. The legs keep their tiles (north leg tiles 0-5, east leg tiles
6-11) and their entry registers. The north leg fills the arm of the L. The east leg and the SRAM block share the
south strip, and the east leg reaches west under the arm past the notch's edge. Run record: a bound on the top's
outline from macros found a smaller box on paper (arrangement b, 370.656 x 373.680 um), with the banks split
between the strip and the arm and one leg split between them. That arrangement would carry the bank reads across
190 um between the two groups before the rotation and was not taken. The outline below is 0.7% smaller than that
box.

The sizes below are derived from the tile's abstract (61.992 x 82.080 um), the SRAM sizes of section 6, the halo
of 1.08 um, the core space of 1.08 um and the floorplan grid of 0.432 um by 1.08 um. Every macro stands 1.08 um
inside the die's and the notch's edges, its halo lying in the core space, and two macros side by side stand two
halos apart. The SRAMs stand on a 2.16 um grid in y, which keeps their M4 pins on the layer's 48 nm tracks.

.. table:: Compact outline

   ====================  =======================================================================================
   Item                  Derivation and size
   ====================  =======================================================================================
   Strip height          Two tile rows, a 21.6 um middle channel and 1.08 um at each edge: 187.92 um, so the
                         die is 375.84 um high and the notch starts at y = 187.92 um
   SRAM block            Three columns of bank pairs (2 x 16.72 um) at a pitch of 42.768 um from x = 10.368 um,
                         so every pin edge faces a channel of at least 9.29 um, and the block buffer's column
                         (33.25 um) after them: the block ends at x = 171.922 um
   East leg              Three tile columns from x = 174.096 um at a pitch of 64.368 um (plain channels of
                         2.376 um), ending at 364.824 um
   Die width             East leg plus 1.08 um: 365.904 um; the notch starts at x = 219.456 um
   North leg             Three tile columns from x = 1.296 um at a pitch of 73.872 um (plain channels of
                         11.880 um), ending at 211.032 um, 8.4 um short of the notch's edge
   Middle channels       21.60 um in both legs (east leg y = 83.16 to 104.76 um, north leg y = 271.08 to
                         292.68 um)
   Box and L             365.904 x 375.840 um, 137,521.4 um\ :sup:`2` (20.7% below the released box); the L
                         holds 110,000.9 um\ :sup:`2` (also 20.7% below the released L)
   ====================  =======================================================================================

The SRAM block's banks stand in two rows (y = 2.16 and 101.52 um), back to back in pairs as in section 8.2, and the
decision buffer takes the first slot at the southwest corner beside the decision pins. The row channel between the
two bank rows (y = 86.16 to 101.52 um) lies level with the east leg's middle channel. The block buffer stands at the
south end of the fourth column with its pins west, and the 33 x 139 um above it is left to the rotation and the
start of the operand bus.

The operand bus leaves the block east along the row channel into the east leg's middle channel, where the east
leg's entry registers stand at its west end and reach 6.5 um back into the SRAM block's last column. For the north
leg the bus runs north through that column and the plain channel between the north leg's columns 1 and 2 (x = 137.2
to 149.0 um). The north leg's entry registers stand in the upper half of its middle channel, from the centre of
column 1 to the centre of column 2 (x = 106.2 to 180.0 um, 797 um\ :sup:`2`), about 270 um\ :sup:`2` of cells. The
bus runs over the tiles and SRAMs on M6 and M7 as in section 8.2, and the results return the same way, each column's
merge beside its column. The route from the farthest bank to the north entry is about 330 um long, within the one
cycle of bank read and rotation of section 4, which has no register between the banks and the leg entry.

.. table:: Compact regions

   ===============  ==========================  ==========================================================
   Region           Box (um)                    Contents
   ===============  ==========================  ==========================================================
   SRAM block       0 to 172.0, 0 to 187.9      The 13 SRAMs, the rotation and most of the top's logic
   East leg         172.0 to 365.9, 0 to 187.9  Tiles 6-11, the east entry and column merges
   North leg        0 to 219.5, 187.9 to 375.8  Tiles 0-5, the north entry and column merges
   Notch            219.5 to 365.9, 187.9 to    The rate-control partition
                    375.8
   ===============  ==========================  ==========================================================

Sections 8.1 and 11.6 describe the released outline and its slot grid, which the compact outline does not follow.

Pins keep their sides. The west pins spread over the strip's west edge (y = 2 to 186 um), the south pins over the
SRAM block's south edge (x = 2 to 170 um), and the rate-control pins over the first 60 um of each notch edge from
its inner corner. The power grid is that of section 9.3 with the same straps, and the bump sites follow the same
rule on the new outline: a site of each rail every 50 um in both directions over a crossing of its rail's M8 and M9
straps, wherever all its feed points lie inside the L. They are derived from the layout by the project's script,
not listed by hand. The same power in 20.7% less L area raises the mean current density of the mesh by about a
quarter. Over the east leg, whose six tiles now stand 2.4 um apart, the tiles' power falls on 29% less area,
so the drop is judged at the east leg's tiles in particular, by the IR-drop check of the derivative.

The top's rows come to 24,867 um\ :sup:`2` at the floorplan, against 52,596 um\ :sup:`2` in the released outline.
The synthesized cells fill 15.4% of them at the floorplan, and the placed cells are expected at about 25%. The 52%
target stays unmet. The tiles' pin channels bind it here: the two middle channels alone hold about 7,800
um\ :sup:`2` of rows, more than the 7,384 um\ :sup:`2` at which the synthesized cells would stand at 52%.

9. Clock, scan and power structure
==================================

9.1 Clock
---------

The core clock enters on the west edge and its tree is balanced to the tiles' clock pins, the SRAMs and the top's
registers. Each tile's clock pin is clocked early by the tile's own insertion delay, so the registers on both sides
of a tile boundary see one arrival. The SRAMs are clocked with the registers that read them, not with the tiles;
from release 1.4 on each SRAM has a gate of its own and is clocked ahead of the registers (section 15.5).

Wide register groups are gated by the wrapper ``clock_gate``, which holds the kit's integrated clock gate
(``ICGx1_ASAP7_75t_R``) with its test enable on ``scan_en``. In the ``shift`` mode every gate is therefore open. The
layout sizes the gates: the tree builder those of the register groups, the tree stage those of the SRAMs.

9.2 Scan
--------

Every register is on a scan chain, and no chain crosses from one clock to the other or ends on the first stage of a
synchronizer. The first synthesis counted 3,444 flops in the tile at C = 10, so a tile has four chains of about 860
flops. The top stitches three tile chains and a share of its own ``clk`` flops into each of chains 0 to 15, so a
chain holds about 2,580 tile flops and its share of the top's, an estimate. Chain 16 holds the register file's
``pclk`` flops alone.

``scan_en`` is registered nowhere. It reaches every scan flop and every clock gate's test enable through a buffer tree,
because a registered copy would be on a chain and would toggle with the scan data (Design Review, DR-5).

9.3 Power
---------

The static IR drop is limited to 3% per rail, shared as 1% in the tile and 2% at the top, because the drops of the two
levels add. The top's M8-M9 mesh is fed at bump sites. The SRAMs count 4 mW per 256 x 128, 3 mW for the 64 x 256
and 1.5 mW for the 256 x 64. The twelve tiles hold about 95% of the cells, so the top's analysis applies each tile's
own power at its supply pins, taken from its routed netlist and the workload run's activity, and the mesh and the
connections down to the tiles' M5 supply pins are sized for that load.

9.4 Threshold voltage
---------------------

SLVT cells are at most 35% of the cells at each level, and LVT cells are open.

10. Hazards
===========

10.1 One-cycle loops
--------------------

Two loops must close in one cycle of ``clk`` (833 ps in the 1.2 GHz grade, 943 ps before it), because rounds run
back to back. Each quadrant accumulator's
add-and-clear feeds its own output back through a 14-bit adder, and each running best's compare-and-select feeds the
best back through a 16-bit comparator and a multiplexer. Both loops lie inside every tile instance, and the flat-timing
report gives the worst slack of each in all twelve instances at SS.

10.2 Stall-free valid
---------------------

There is no global stall. A stall enable from the top would have to reach every accumulator of all twelve tiles
within one cycle. Instead the operand valid travels with the operand through the broadcast registers and down the
tile's own pipeline, and each register group (differences, half sums, accumulators, whole sums and minimum, bests) is
gated by the valid of its own stage. A CTU starts only when its columns, block and decision entry are ready, so bubbles
fall between CTUs and never inside a round.

A gate driven by the input stage's valid alone would close once the valid falls, while rows 14 and 15 and the
round-63 best update are still in the pipeline. Offset +31 would then never be searched for the last CTU before a
bubble (Design Review, DR-3).

10.3 Distance
-------------

The operand broadcast and the twelve-way reduction each cross up to three slots of a leg. Both are registered at the
leg entry and in the channels, inside the latency budget of section 4.

10.4 Crossings
--------------

Only configuration and status cross between ``pclk`` and ``clk``, each by a four-phase handshake with two-stage
synchronizers. A write takes effect at the first frame start that comes at least 20 ``pclk`` cycles after its access
phase, and the core applies configuration only at a frame start, so the configuration of a frame never changes while
the frame runs.

After a reset of its receiving domain, each crossing takes its first capture without using it, because that capture
may carry a bundle or snapshot launched before or during the reset. The core counts bundles as updates from the
second capture after a core reset and starts no frame before one, and the status registers load from the second
snapshot after a register file reset and read 0 until then. After a core reset the status crossing launches its first
snapshot only once the core has taken an update, because the register file may still take the request that the reset
dropped.

11. Sizes and margins
=====================

11.1 Window
-----------

The search reads 12C + 15 = 135 pixels per row and 64 + 15 = 79 rows. The window is held as the smallest number of
16-pixel columns that covers 135 pixels, nine (144 pixels), by 80 rows. Row 79 is stored but never read. Tile t reads
the slice of C + 15 = 25 pixels starting at pixel Ct.

11.2 Banks per C
----------------

The window columns, the bank count and the preload follow C as the table below gives. There are enough refilling
banks that at most seven columns load after the last CTU of a row, so the preload stays at 576 cycles or less. At
C = 10 nine columns are read, and with one refilling bank eight columns and the block (656 cycles) would load after
the last CTU. C = 10 therefore has eleven banks, two of them refilling (Design Review, DR-2).

.. table:: Sizes per C

   ==  ==========  ======  ==========  ===========  =====  =======  =========  ======  ===========
   C   Offsets     Window  Columns     Banks        Slice  Leg bus  Preload    SRAMs   SRAM area
                   width   read        (refilling)  (px)   (bits)   (cycles)           (um\ :sup:`2`)
   ==  ==========  ======  ==========  ===========  =====  =======  =========  ======  ===========
   6   -36..+35    87      6 (96 px)   7 (1)        21     536      416        9       12,090
   7   -42..+41    99      7 (112 px)  8 (1)        22     584      496        10      13,494
   8   -48..+47    111     7 (112 px)  8 (1)        23     632      496        10      13,494
   9   -54..+53    123     8 (128 px)  9 (1)        24     680      576        11      14,899
   10  -60..+59    135     9 (144 px)  11 (2)       25     728      576        13      17,708
   ==  ==========  ======  ==========  ===========  =====  =======  =========  ======  ===========

The SRAM area is the sum of the abstract views' areas without halos. The design is built at C = 10, the last row of
the table.

11.3 Bus widths
---------------

Each leg's operand carries 6C + 15 = 75 window pixels and the block row, 8 x 75 + 128 = 728 bits at C = 10, with
the valid and four row markers beside it, 733 bits. Each tile also gets its own 11 predictor wires. A tile returns
180 result bits. At C = 10 the tile has 351 input pins and 184 output pins, all on its north edge.

11.4 SAD widths
---------------

A half-row sum is at most 8 x 255 = 2,040 and fits 11 bits. A quadrant SAD is at most 64 x 255 = 16,320 and fits 14
bits. A whole SAD is at most 256 x 255 = 65,280 and fits 16 bits. None of the sums can overflow, so none saturates.

11.5 Latency
------------

The latency is 14 cycles against the bound of 16, a margin of two cycles (section 4).

11.6 Cell counts and outline
----------------------------

The plan's cell counts were estimates, and the first synthesis at C = 10 replaced them. Both are compared below.

.. table:: Cell counts, plan and first synthesis

   ==================  =======  ===============
   Unit                Plan     First synthesis
   ==================  =======  ===============
   Tile                24,000   16,669
   Top's own logic     16,000   23,630
   Whole block         304,000  223,658
   ==================  =======  ===============

The tile holds exactly the lanes, accumulators, minima, best registers and predictor capture of section 3 and stays
below its planned size. The top's own logic exceeds the plan mostly in the operand broadcast and the result
reduction, which are wider at C = 10 (Run record: first synthesis and CANDIDATES). Neither size is padded or cut to
meet the plan. The outline is derived from the measured cell area in three steps.

1. The tile's area is its measured cell area divided by 0.58. Its aspect ratio gives the north edge room for its
   pins.
2. A slot is the tile plus a channel of at most 12 um on each axis. The L is five slots by four, less the notch.
3. The southwest block's four slots must hold the 13 SRAMs of C = 10 with their halos and the top's cells. The
   top's utilization on the area that is left is checked against 52%.

The derivation at C = 10 is given in Run record: derivation of the top's outline, which is the source of the outline's numbers.
Apart from the synthesis counts of this section and of sections 1 and 9.2, no figure in this document is a measured
result.

11.7 RTL freeze
---------------

The RTL is frozen at commit 969c11f, the last change to the RTL ("Announce configuration to the core only from the
first bundle launched after its reset", from the reset-copy test of the second review). The runs that followed
called for no RTL change: the top laid out from this RTL passed the sign-off command's rtl and equiv checks against
it (Run record: back end of the top, to GDS, section 8.6), and its bench, coverage and mutant runs met their bars.
A later RTL change needs its reason from a report, a review or a failing test, and the layout and sign-off again.

The outline is fixed with the freeze: 375.408 x 462.240 um, with a bounding-box area (die_area_um2) of
173,528.6 um\ :sup:`2`, as recorded in Run record: derivation of the top's outline, for the specification's limits
as a goal.

12. Settled cases
=================

The cases below had no defined outcome in an earlier form of the plan and are settled as stated. Each is also listed
in Design Review, section 2.

.. table:: Settled cases

   ==============================  ===================================================================  ==========
   Case                            Settlement                                                           Review
   ==============================  ===================================================================  ==========
   A frame with no checks          The frame is evaluated when its last record is issued, once the      SR-1
                                   frame before it has been evaluated, and counts as having no misses
   A core reset alone              The core restarts both crossings and reloads the whole               SR-2
                                   configuration before it accepts a descriptor, and the first
                                   descriptor starts a frame (Skip Predictor Interface, section 2.2)
   A register file reset alone     The reset values cross to the core after the reset and apply from    SR-2
                                   a later frame start (Skip Predictor Interface, section 2.2)
   The tiles' load in the top's    Each tile's own power, from its routed netlist and the workload      SR-3
   IR-drop analysis                run's activity, is applied at its supply pins, and the mesh and
                                   tile connections are sized for it
   Rounding of the window centre   One rule, q(v) = floor((v + 2) / 4), for the row centre and the      SR-4
   and the predictors              predictors, and the stream's source must use it (Skip Predictor
                                   Interface, section 3.1)
   Threshold adjustments and a     Adjustments apply in frame order to the pending threshold. A         SR-5
   software write                  software write replaces the pending value at the next frame start
                                   and discards the adjustments of frames started before it (Skip
                                   Predictor Interface, sections 9.1 and 9.2)
   The sampling of ``rc_scale``    It is sampled at the search start of a frame's first CTU, in the     SR-6
                                   cycle in which ``rc_frame_start`` is high, and used for all of that
                                   frame's CTUs (Skip Predictor Interface, section 10)
   ==============================  ===================================================================  ==========

13. ECO: boundary flags (release 1.2)
=====================================

13.1 Change
-----------

Release 1.2 issues two flags that the decision buffer's entries already hold: ``frame_start`` in record bit 15 and
``row_end`` in bit 22 (Skip Predictor Interface, section 7.1). The record register writes both into each entry for
the wavefront scheduler, and the issue mask of the decision port register cleared them. The RTL change is that mask
alone, which now passes bits 15 and 22. Every other field, the issue order, the check marking and the timing of
``dec_valid`` are unchanged, and bits 7, 23, 39, 46 and 47 stay 0. The reason for the change after the freeze of
section 11.7 is the interface change asked for release 1.2.

Release 1.0 is the released outline (section 11.7), release 1.1 the compact outline of section 8.5, and release 1.2
is release 1.1 with this ECO. The change is made on release 1.1's routed database. The patch, the stage script and
the make variables named in this section are those of release 1.2's commit, from which the release rebuilds (Skip
Predictor Releases). From the 1.2 GHz grade on, the sources carry the change directly. The RTL, model, testbench and
scripts of release 1.1 stay as they are, and make rebuilds its database from them. The changes to the RTL, model and
testbench are one patch in ``eco/``, which make applies to copies in the ECO's build folder, and the patched RTL is
synthesized for the equivalence check of the ECO's layout. The ECO itself is a stage script on the routed database.
It finds its registers, gates and nets by query and stops when the structure below is not found, because the names
of synthesized cells can change when the database is rebuilt. ``make signoff ECO=boundary_flags`` rebuilds release
1.1, applies the ECO and signs it off, and ``make handoff`` with the same variable writes its views.

13.2 Cells and nets
-------------------

Release 1.1's netlist keeps the port registers of bits 15 and 22 (``dec_data[15]`` and ``dec_data[22]`` of the
wavefront scheduler) as scan flops (SDFHx1). Each holds its value while no entry is read, through a 2-input AND of
its own output and the inverted read enable, and its read term was removed with the mask. The registers have no
reset, so synthesis could not take them as constants. The ECO adds the read term beside the hold term, one AO21 cell
per bit, placed in free sites next to the register, which stands beside the south decision pins.

.. table:: Cells and nets of the ECO

   ====================================  =====================  ==================================================
   Object                                Kind                   Connection
   ====================================  =====================  ==================================================
   ``eco_boundary_flags_frame_start``    AO21x1_ASAP7_75t_R     A1 buffer SRAM ``rd_out[15]``, A2 read enable,
                                                                B hold term of bit 15, Y new net
   ``eco_boundary_flags_row_end``        AO21x1_ASAP7_75t_R     A1 buffer SRAM ``rd_out[22]``, A2 read enable,
                                                                B hold term of bit 22, Y new net
   ``eco_boundary_flags_frame_start_d``  New net                AO21 output to the D pin of ``dec_data[15]``
   ``eco_boundary_flags_row_end_d``      New net                AO21 output to the D pin of ``dec_data[22]``
   SRAM outputs 15 and 22                Gain a load            Also read by the scheduler's flags, unchanged
   Read enables of bits 14 and 21        Gain a load            The nets that the neighbouring bits' read terms take
   Hold terms of bits 15 and 22          Load moved             From the register's D pin to the AO21's B pin
   ====================================  =====================  ==================================================

The read term of every other bit is an AO32 whose A2 and A3 pins are both on the read enable, the positive form of
the net whose inverse gates the hold terms. The new cell takes the read enable net of the next lower bit (bits 14 and
21), and the stage stops unless that bit's A2 and A3 are one net. The equivalence checks of sign-off prove the result
against the patched RTL and its synthesis.

Fillers under the new cells are removed and the rows are filled again. The frozen check does not count fillers as
cells. The plan is 2 cells added and none removed, resized or moved, with 8 nets routed (the 6 existing nets above
and the 2 new ones). The router also moves the wires of neighbouring nets aside where it reaches the new pins. A
trial of the stage on release 1.1's database moved 6 such nets, five within 12 um of the new cells and one SRAM
output that runs beside the new wire from the SRAM, so the ECO's bound is 14 rerouted nets.

13.3 Clock, scan and timing
---------------------------

The ECO adds no register. The two port registers keep their clock, leaves of the core clock tree like the port
register's other bits (whose enable is built in the data path, not by a clock gate), and their places on their scan
chains. The chains keep release 1.1's order and lengths: chains 0 to 15 hold 323 or 324 of the top's flops and three
tile chains each, chain 16 the 237 ``pclk`` flops, 5,409 top flops in all. The scan shift run on the ECO's netlist
checks them.

Three paths into each register's D pin change. The SRAM's output reaches it through the AO21's A1, as the other bits'
outputs do through their AO32. The read enable reaches it through A2, a shorter path than the one through the
inverter and the AND gate that it had before. The hold term's loop gains one gate delay. Hold at FF is therefore
judged on all three, and setup at SS on the SRAM path and on every path through the four nets that gain a load, by
sign-off with the extracted parasitics. Paths that start at the SRAM rest on its typical-only timing view and are
estimates. The output path from the registers to ``dec_data[15]`` and ``dec_data[22]`` keeps its cells, and the two
bits are held to the decision output's 472 ps budget like the others.

13.4 Reset and the receiver's view
----------------------------------

Like every bit of the record, bits 15 and 22 have no reset. After power-up they may be unknown until the first
``dec_valid``, and after a core reset they keep the last record's values, hidden because ``dec_valid`` is low. The
receiver reads them only with ``dec_valid``. After a core reset the first descriptor must start a frame (Skip
Predictor Interface, section 2.2), so the first record issued after the reset is the first CTU of that frame and
carries ``frame_start``. A frame cut short by the reset never issues its ``frame_end``. A register file reset alone
does not touch the records. A receiver built for release 1.1 that ignores reserved bits sees no change.

13.5 Verification
-----------------

The patched testbench checks both flags on every record of every run against values that it derives from the
descriptors it drives, beside its unchanged checks of the other fields. Its runs include a frame with an odd number
of rows, a frame of one row, records held while ``dec_ready`` is low, and the core and register file reset runs. The
patched model gives both flags in its records. Two faults in the sign-off configuration mask each flag again in a
copy of the patched RTL, and the testbench must fail on each.

13.6 Frozen layout and targets
------------------------------

Every target of this specification holds for the ECO's layout as for release 1.1, and its known miss, the top's
utilization against 52% (section 8.5), stays listed. The ECO's sign-off configuration includes the same limits and
compares the final layout with release 1.1's routed DEF. The ports, clock tree, placement, pin shapes, pin order and
outline are kept, with no exception. The goals are the planned counts of section 13.2 as maxima (2 cells added,
0 removed, 0 resized, 14 nets rerouted), ``cells_moved`` at most 0 and the die area of release 1.1, 365.904 x 375.840
um (137,521.4 um\ :sup:`2`). The locked limits' die area of 173,529 um\ :sup:`2` holds as well.

14. The 1.2 GHz grade (release 1.3)
===================================

14.1 Clock and budgets
----------------------

The grade runs the function of release 1.2 at 1.2 GHz (833 ps) at the SS corner, in the tile outline and the compact
top outline of release 1.1, with the uncertainty, OCV, SLVT limit and IR-drop shares of the 1.06 GHz grade. Its
sign-off configurations are ``sad_tile_fast`` and ``skip_predictor_fast``, each on the grade's locked limits: the
833 ps clock, the top's port budgets below, one core period for the crossings, the SRAM powers, 1,040 cycles per CTU
and the die areas of release 1.1 (5,089 and 137,522 um\ :sup:`2`). The port budgets keep their share of the period,
as the table below gives. Every minimum is 0; release 1.4 gives the tile's functional inputs a minimum of 10 ps
(section 15.4).

.. table:: Port budgets at 833 ps

   ===================================  ===============  =======================================================
   Ports                                Budget           Share or origin
   ===================================  ===============  =======================================================
   Stream and descriptor (west)         333 ps           40% of the period
   Decision and check (south)           417 ps           50%
   Rate control                         292 ps           35%
   Every other port in ``func``         292 ps           35%: ``scan_in`` and ``scan_out`` of chains 0 to 15,
                                                         static at speed
   APB (``pclk``)                       2.5 ns           Half of 5 ns
   Shift mode, every port               4 ns             Of the 10 ns shift period
   Crossings and asynchronous inputs    833 ps           One core period
   Tile inputs and outputs              625 ps           75% to the top, the split of the 1.06 GHz grade
   Tile ``op_valid``                    541 ps           65% to the top
   ===================================  ===============  =======================================================

``scan_en`` is held low by case analysis in the functional mode. The tile's budgets are the project's own split and
stand in ``sad_tile_fast``. ``op_valid`` is the one tile input that enables a clock gate, the gate of the operand
input registers (Skip Predictor Interface, section 14). That gate stands next to the clock port, ahead of the tree's
leaf buffers, so it is clocked about 110 ps before the registers' mean arrival, and its setup time is about 63 ps.
At 75% the tile would keep 7 ps for the pin's buffer and wire, so it keeps 35% on that pin. The top's timing and the
flat timing read the real arcs, minimum and maximum, through the tile's SS, TT and FF models, which are written from
the routed 1.2 GHz tile one corner a session, and the top's tree is balanced to those models' insertion delays.

14.2 Paths at 833 ps
--------------------

Release 1.2's routed layout was first timed flat at 833 ps with no change (Run record: the 1.2 GHz grade, section
2). The table below gives the worst path of each class against its figure at 943 ps.

.. table:: Worst paths of release 1.2's layout at 943 ps and at 833 ps, SS

   ===============================================  =========  ========  ==================================
   Path                                             943 ps     833 ps    Cause
   ===============================================  =========  ========  ==================================
   Tile adder tree, ``abs_diff`` to half sums       +18.8 ps   -91.2 ps  Eight 8-bit inputs in full adders
   Tile candidate minimum, to ``min_sad``           not read   -90.1 ps  Two compare levels, ten candidates
   Tile whole sums, to ``whole_sad``                not read   -75.5 ps  Four 14-bit quadrant sums
   Tile differences, to ``abs_diff``                not read   -36.4 ps  Subtract and negate
   Accumulator loop, all twelve tiles               +134.7 ps  +24.7 ps  14-bit add and clear
   Best-select loop, all twelve tiles               +166.4 ps  +56.4 ps  16-bit compare to the gate enable
   Result return, ``u_tile_1`` to the column merge  +71.9 ps   -38.1 ps  Tile output to the merge compare
   Operand bus, to ``u_tile_11``                    +84.3 ps   -25.7 ps  East leg's far end
   Tile valid, to the operand gate                  +186.0 ps  +76.0 ps  Leg register to the gate enable
   ===============================================  =========  ========  ==================================

The tile's internal paths miss by up to 91 ps, but they were repaired for 943 ps. Synthesis of the unchanged tile RTL
for 833 ps met the clock by its own estimate of the layout, with 1 ps to spare under a 10% late derate, and a trial
layout of it closed every register-to-register path at +17.1 ps after routing, the clock gates' enables excepted, whose worst was
+79.8 ps. The tile's seven stages therefore stay. The locked tile testbench also fixes the tile's latency at seven
cycles, so no stage can be added inside the tile.

At the top, the trial layouts at 833 ps missed after global routing and before repair. The worst paths started at
the rotation select of the window buffer: its one register, in the search sequencer, drove the AND-OR select of 128
bits per bit in both legs and reached the leg entry registers through buffer trees of ten stages (-114.8 ps). The
bank read data missed by up to 84 ps on the same route, the threshold controller's statistics path by 51 ps and the
descriptor and stream inputs by up to 18 ps. The repair on the global routes closed all of them, but its buffers and
upsized cells around the block buffer column's west edge left the route 90 tracks over and detailed routing did not
converge.

14.3 Changes
------------

The RTL keeps the pipeline of section 4, 14 cycles from the last reference-row read to the decision write, and the
cycles per CTU of section 5. The one RTL change is that the rotation select register has one copy for each leg
(``rotation_north`` and ``rotation_east`` in the search sequencer), loaded from the same value in the same cycle, and
the window buffer selects each leg's columns with its own copy. Synthesis folds each column's select into the logic of
that leg's entry registers, which the floorplan holds in the entry box of the leg (section 8.5), so each copy drives
one leg's selects only, and the placer puts it there. Synthesis keeps every register by name and drops the bits that a
leg does not read: 55 flops for the north leg and 66 for the east leg. The function, the latency and the behaviour at
reset and in the shift mode are unchanged. Both copies are plain scan flops of the ``clk`` domain without reset, like
the register that they replace, and are loaded only in cycles with a row read. Should the bank data still miss, the
spare broadcast register of section 4 remains, at 15 cycles of latency.

The layout changes are these. The tile is synthesized and repaired for 833 ps, with repairs from the tree on aiming
for a setup margin of 15 ps. The margin is a choice rather than a derivation, because release 1.2 gives no pair of the
same path alone and flat: its tile's worst path alone was an input against its budget. The release run's flat timing
gives the tiles' paths in place. The tile's outline is fixed at 296 rows (61.992 x 82.080 um), because its netlist at
833 ps is about 1% larger and its area would otherwise set a taller tile. It starts at 58.6% utilization against the
58% that sized the outline, and the check's bound after placement is 68%. The top is synthesized, placed and repaired
for 833 ps on the compact floorplan of section 8.5, and its global route may end up to 75 tracks over the adjusted
capacity before detailed routing.

14.4 Threshold voltage, power and IR drop
-----------------------------------------

SLVT cells stay at most 35% of the cells at each level. The repairs choose the flavour of each cell, and the project's
check counts the share in the placed and final netlists. At 943 ps the top held 11.2% SLVT.

Dynamic power scales with the clock. Release 1.2's top drew 246.5 mW at 943 ps, which gives about 279 mW at 833 ps
as an estimate. Its static IR drop was 1.502% on VDD and 1.499% on VSS against the top's 2% share, and the tile's
0.278% and 0.289% against 1% (release 1.2 run), so about 1.7% and 0.33% are expected at 1.2 GHz with the same grids
and bump sites. The check uses the grade's locked SRAM powers, 4.53, 3.40 and 1.70 mW, which rest on the SRAMs'
typical-only views, so their share of the drop is an estimate.

14.5 What stays
---------------

The tile's RTL, its stages and its latency, the outlines of both levels, the floorplans, pins, power grids, bump
sites and clock structure, the SRAMs and their placement, and every interface of Skip Predictor Interface but the
core clock's period stay as in release 1.2. The scan chains keep their structure: 5,431 top flops, chains 0 to 15
with 324 or 325 of them and three tile chains each, chain 16 with the 237 ``pclk`` flops. The SRAM timing at SS and
FF rests on the typical-only views with a late derate of 1.10 and an early derate of 0.90 at every corner, so the
SRAM arcs count slower for setup and faster for hold, and those paths are estimates.

15. Power recovery at 1.2 GHz (release 1.4)
===========================================

Release 1.4 runs the function, clock, outlines, pins, SRAMs, power grids and bump sites of release 1.3 and its
locked limits and bench. It recovers power, clock insertion delay and hold repair cells that release 1.3 spends
beyond the function. Every figure of release 1.3 below is from the release 1.3 run (commit f73b4d4), counted by
``scripts/cell_count.py`` on the routed databases and by sign-off's power analysis at TT on the workload. The
figures of release 1.4's trials and release run stand in Run record: power recovery at 1.2 GHz.

15.1 Where the cells and the power go
-------------------------------------

The table below gives release 1.3 by kind; the top counts its tiles and SRAMs as macros.

.. table:: Release 1.3 by kind: cells, area and workload power at TT

   ==============  ======  =========  ========  ======  =========  ========
   Kind            Tile                         Top
   --------------  ---------------------------  ---------------------------
   \               Cells   Area um2   mW        Cells   Area um2   mW
   ==============  ======  =========  ========  ======  =========  ========
   Registers       3,444   1,255.5    5.245     5,431   1,979.8    6.673
   Logic           13,291  1,539.8    4.404     18,096  1,903.2    3.771
   Clock tree      156     39.7       1.725     474     97.7       3.987
   Clock gates     15      9.7        0.075     14      9.8        0.063
   Hold repair     1,617   130.3      0.453     4,659   380.3      0.129
   Setup repair    834     59.8       0.679     7,260   554.6      6.617
   Electrical      1       0.1        0.000     4,369   375.4      5.781
   Port buffers    497     47.4       0.288     296     25.5       0.007
   Taps            890     26.0       0         10,086  294.1      0
   Macros          -       -          -         25      78,767.3   255.896
   Total           20,745  3,108.2    12.869    50,710  84,387.7   282.924
   ==============  ======  =========  ========  ======  =========  ========

The top's macro power is 154.4 mW for the twelve tiles (each at its own run's 12.869 mW), 54.9 mW of the locked SRAM
powers and 46.5 mW that the SRAMs' typical views give on the workload, the same accounting as every release. Of those
46.5 mW, 42.0 mW is the energy that each view charges to its clock pin at every edge, enabled or not: 1.345 pJ for
each of the 13 SRAMs (all three sizes give that figure). The workload enables the eleven window banks in 81% of the
cycles, the block buffer's SRAM in 50% and the decision SRAM in 0.2%. The top's own cells draw 27.0 mW, of which the
clock tree draws 4.0 mW and the setup and electrical repair buffers of the long buses 12.4 mW. Its 4,659 hold cells
draw 0.13 mW, as they sit on paths that switch seldom.

Of the top's hold cells, about 2,000 sit on the results' return from the tiles into the column merges, 700 on the
window SRAMs' write data and 430 on the stream intake's registers. Of the tile's 1,617, about 880 sit on the inputs'
paths to the first-stage registers and about 700 on the scan chains' shift paths. Both follow from the clock's
insertion delay. A tile input is held from the tile's mean register arrival, early against late: at SS the
reference register's early arrival and an input register's late one lay 39 ps apart in release 1.3, of which 20 ps is
the derate on 200 ps of tree and the rest the input registers' place in the tree, on top of 11 ps of hold time and
8 ps of uncertainty, against 16 ps in the port buffer. The shift paths of flops on different leaf buffers and the
results' return meet the same derate wherever the launch and capture branches part.

15.2 Insertion delay that each level needs
------------------------------------------

At SS a tree buffer drives its load in 20 to 33 ps in SLVT and 31 to 52 ps in RVT (the tiles' trees of release 1.3 and
of the first trial). The tile's 3,444 registers on 61.992 x 82.080 um need a root, one or two levels to the gates,
the gate, and two levels below it to reach about 30 sinks a leaf: five or six buffer stages and a gate, about 150 ps
in SLVT against 202 ps in RVT, with the pin's wire. The top's tree runs from the clock pin over up to 370 um to the
twelve tile pins and the register groups of the channels. On M4 to M7 that is five to six stages, about 150 to 200 ps
in SLVT, to which each tile adds its own insertion through its model. The top's registers are balanced to the tiles'
registers, so their mean is about the trunk's delay plus the tile's, 300 to 360 ps at SS, against the bound of 430 ps.

15.3 Clock structure
--------------------

Both levels keep the tree builder's trees, with the tile pins as sinks that carry the tile's model insertion, and
take SLVT for every clock buffer: root, levels and leaves, and the SRAMs' own buffers. The tree builder sizes the
clock gates, and picks SLVT for them too. The gates then keep their size, as in release 1.3.

Each SRAM gets a clock gate of its own in the RTL, enabled by the SRAM's own chip enable, between its clock buffer
and its clock pin. The gate passes the clock only in the cycles in which the SRAM reads or writes, in which it needs
it anyway, so the function does not change. Its test enable is on ``scan_en``, as every gate's (section 9.1), so in
the shift mode every SRAM is clocked as in release 1.3. The tree is built with each SRAM gate's clock input off the
clock net. The gate is then placed at the SRAM's clock pin and sized to drive it (ICGx4, SLVT), and it joins the tree
through its own buffer at the tree net that brings the SRAM's clock pin closest to the target of section 15.5, as the
SRAMs' clock pins themselves did in release 1.3.

The tree builder counts a clock gate as one sink, so the registers behind a gate arrive a branch later than the
others. After the tree is built, the port registers' groups are moved as in release 1.3, and a group below a gate
moves only within that gate's tree. Then each gate above registers that capture the tiles' results moves, at its
clock input, to the nearby net that brings those registers closest to the registers' mean: in the trials they stood
20 to 45 ps after it at SS.

15.4 Tile port budgets and port buffers
---------------------------------------

The tile's inputs are all registered at the tile's edge and its outputs leave registers, so the budgets at the pins
count from the tile's mean register arrival. The minimum input delay is what the top delivers at the earliest: the
top's launching register's clock arrival, early, less the tile's mean arrival, late, plus the launching register's
clock-to-output and the bus's repeaters, less a margin. In release 1.3's routed top, timed flat at FF, the earliest
functional input arrived 16.1 ps after the tile's mean register arrival (``op_ref`` of ``u_tile_6``; 20.1 ps at
``u_tile_7``; 26 to 160 ps at the others). With a margin of 6 ps the tile takes 10 ps as every functional input's
minimum input delay. ``scan_in`` keeps 0, as the chains' shift paths are timed in the shift mode. The figure is one
for all corners because the port budget is one, and FF is the corner at which the top delivers least. The top's
registers that launch the operands are not moved by the groups of section 15.3, so they keep their place behind the
tiles' registers. The top's timing reads the tile's hold arcs through its models at SS, TT and FF, and the flat
timing at FF reads the paths themselves, so both check that the top delivers what the tile takes, and the release's
flat run reports the earliest arrival at every instance.

Each input's port buffer is a delay cell, HB2xp67 in RVT, about 12 ps slower than the smallest buffer at FF and
about 25 ps at SS. The input paths then carry in one cell the hold that the tile's tree asks of them, and need no
second buffer. Repair may resize a port buffer where an input's setup needs it. The outputs keep their minimum output
delay of 0: each leaves a register through its port buffer, and the top's capture registers meet their hold at the
top, which the top's timing and the flat timing read.

The top's hold repair inserts one delay cell kind only, HB4xp67 in RVT. With the smallest buffers, which the repair
otherwise takes, it strung about seven cells on each path that the global routes left short, mostly the results'
return into the column merges, and the count moved by several hundred cells between layouts of one netlist.

15.5 SRAM clock arrival
-----------------------

The SRAMs' views ask 50 ps of setup and 50 ps of hold at every input at every corner; the SRAM derates of 1.10 and
0.90, which stay, act on the views' delays, not on these checks. Their read data leaves 218 ps after the clock. In
release 1.3 each SRAM was clocked at the registers' mean, and the hold repair put about 700 cells on the window SRAMs'
write data. Clocked earlier by a time d, an SRAM's inputs gain d of hold and lose d of setup, and its read paths gain d
of setup and lose d of hold, which their 196 ps of early clock-to-output (218 x 0.90) cover. The SRAMs' input paths
are short: a register, the address or data select and the wire, and they had over 150 ps of setup slack at SS in
release 1.3. The SRAMs are clocked 40 ps ahead of the registers' mean at SS. The same branches scale to about 25 ps
at FF, as the trees' delays at FF are about 0.63 of those at SS. With a launching register's clock-to-output of about
35 ps at FF and 8 ps of hold uncertainty, the inputs then need about 0 to 10 ps of their own delay rather than the 23
to 33 ps of release 1.3. The figures rest on the typical-only SRAM views and are estimates; the top's timing at SS,
TT and FF judges them.

15.6 Power that each change should save
---------------------------------------

The table below gives the expected savings.

.. table:: Expected savings at TT on the workload, against release 1.3's 282.9 mW

   ======================================  ==========  ==============================================
   Change                                  Saving      Basis
   ======================================  ==========  ==============================================
   SRAM clock gates                        11.6 mW     1.345 pJ an edge in the cycles with the enable
                                                       low: 19% of eleven window banks, 50% of the
                                                       block SRAM, 99.8% of the decision SRAM; the
                                                       13 gates and buffers cost about 0.3 mW
   Tile: tree, port buffers, hold cells    5.5 mW      The third trial tile drew 12.409 mW against
                                                       12.869 mW, times twelve
   Top: hold cells and tree                under 1 mW  The top's hold cells draw 0.13 mW
   Target                                  14.2 mW     268.7 mW, 5% under release 1.3
   ======================================  ==========  ==============================================

The SRAM figures rest on the typical-only views and are estimates. Leakage is 1.7 mW of the top's own cells at TT and
0.03 mW of the tile's; the SLVT clock buffers add to it, and the release run's analysis gives the figure.

15.7 Targets and their checks
-----------------------------

Sign-off runs at ``sad_tile_fast`` and ``skip_predictor_fast`` with the locked limits. The release's own targets are
the project's checks of the final levels: the top's mean ``clk`` insertion delay at SS at most 430 ps, by the clock
report, and hold repair cells at most 808 in the tile and 2,329 at the top, half of release 1.3's, by the cell count.
Both fail the release run when they are missed.

15.8 What stays
---------------

The RTL's function, latency and cycles per CTU, the tile's RTL, the outlines, the floorplans, the pins, the tile's
LEF, the power grids, the bump sites, the SRAMs and their placement, the scan chains and the setup margins stay as in
release 1.3. The one RTL change is the SRAMs' clock gates. The timing models of both levels change with the trees:
a chip that used release 1.3's models takes the new Liberty and insertion delays (Integration Notes, section 13).
