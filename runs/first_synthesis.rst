==============================================
Run record: first synthesis and CANDIDATES
==============================================

1. Purpose
==========

The first synthesis of each level counts cells per unit and sets ``CANDIDATES`` (C) within 6 to 10, to bring the
tile nearest the planned 24,000 cells. The bank count then follows the plan's table (11 banks, two refilling, at
C = 10).

2. Tile at every C
==================

Each value of C was synthesized from a run-time copy of the size package, with the SS libraries of all three
threshold flavours, a 943 ps clock with 28 ps of uncertainty, and DFFHQx4 excluded (it has no scan twin). The RTL
was the tile at commit ab6677a. The counts are listed below.

.. table:: Tile synthesis against C

   ===  =======  =====  ==========  =========================
   C    Cells    Flops  Area (um2)  Worst setup slack, STA
   ===  =======  =====  ==========  =========================
   6    9,874    2,288  1,447       -47.7 ps
   7    11,481   2,574  1,667       -28.3 ps
   8    13,209   2,860  1,896       -40.8 ps
   9    14,739   3,158  2,114       -37.8 ps
   10   16,265   3,444  2,325       -52.0 ps
   ===  =======  =====  ==========  =========================

The worst paths ran from the quadrant sums through the round minimum. The minimum was then rewritten to compare all
pairs within groups of four (commit 0d80124), which takes two compare levels in place of up to four, and the
synthesis script was given a late derate 5% above the sign-off one. With both, the tile placed at C = 10 with
+19.6 ps of setup slack at SS.

C = 10 brings the tile nearest 24,000 cells and was chosen. At 16,669 cells (section 3) the tile is still 30.5% below
its planned size. Nothing
was padded or cut: the tile holds exactly the lanes, accumulators, minima, best registers and predictor capture
that the specification asks for. About 1,900 of the cells at C = 8 are inverters behind the kit's flip-flops, whose
only output is inverted.

3. Both levels at C = 10
========================

Both levels were synthesized by ``make sad_tile.synth skip_predictor.synth`` at commit cffb38d. The top counts the
tiles and SRAMs as instances. The results per unit are given below.

.. table:: Tile units at C = 10 (commit cffb38d)

   ==========================  ======  ==========
   Unit                        Cells   Area (um2)
   ==========================  ======  ==========
   Difference lanes (10)       7,922   1,269.9
   Quadrant accumulators (10)  4,270   683.8
   Minima and best select (5)  2,738   338.1
   Predictor capture           391     59.7
   Clock gates (10 copies)     98      14.2
   Input stage and control     1,244   153.1
   Total                       16,669  2,520.2
   ==========================  ======  ==========

.. table:: Top units at C = 10 (commit cffb38d)

   ==========================================  ======
   Unit                                        Cells
   ==========================================  ======
   Operand broadcast, legs and rotation        7,159
   Result reduction (nine merge stages)        5,002
   Wavefront scheduler                         2,760
   Threshold controller                        1,449
   Search sequencer                            1,212
   Stream intake                               1,096
   Skip classifier                             833
   Configuration and status crossings          736
   Register file                               306
   Block buffer                                128
   Inverters and glue at the top               2,540
   Wrappers, clock gates and synchronizers     409
   Total, tiles and SRAMs as instances         23,630
   ==========================================  ======

The top's own logic is 23,630 cells against the plan's 16,000, beyond the 18,000 to 19,000 that the design review
expected (DR-9), mostly because the wider broadcast and reduction at C = 10 carry 9 window columns. The whole block
is 12 x 16,669 + 23,630 = 223,658 cells against the planned 304,000. The SLVT share is 8.9% in the tile and 1.1% at
the top after synthesis.
