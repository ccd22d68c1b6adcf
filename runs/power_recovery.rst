======================================
Run record: power recovery at 1.2 GHz
======================================

1. Result
=========

Release 1.4 runs release 1.3's function, clock, outlines and limits with shorter clock trees, a clock gate on each
SRAM and hold repair cut at its causes (Skip Predictor Specification, section 15). The one RTL change is the SRAMs'
gates. The figures of the trials below come from scratch builds of the commits named with them; the release run's
figures stand in section 5.

2. Count
========

``scripts/cell_count.py`` counts the cells of a routed level by kind, from the names that each stage gives its cells
and the masters' sizes in the kit's LEF files, and sums sign-off's instance power table by the same kinds. On release
1.3's routed databases (release 1.3 run, commit f73b4d4) its power sums equal sign-off's totals, 12.869 and 282.924
mW against 12.869 and 282.920 mW. The table is Skip Predictor Specification, section 15.1. The script stops with its
own message on a DEF without components, a section shorter than it declares, a master without a size and a name that
no rule places, and on a kind over its bound; its cases in ``tests/cases/cell_count`` run in CI. On the first trial
tile it failed the release's bound, as it must:

.. code-block:: text

   cell_count: 824 hold repair cells, over the bound of 808

The count decided the work: the top's own cells draw 27.0 mW of 282.9 mW, the tiles 154.4 mW and the SRAMs 101.5 mW.
Of the SRAMs' share, 42.0 mW is the energy that their views charge to the clock pin at every edge, enabled or not.
Hold repair draws only 0.58 mW in all, so the power lies in the tiles' trees and port and hold cells, which twelve
instances multiply, and in the SRAMs' clocks.

3. Trials
=========

3.1 Tile
--------

.. table:: Tile trials (scratch builds)

   =====  ==========================================  ===========  =========  ========  =========  ==========
   Trial  Change                                      Insertion    Hold       Power     Setup SS   Hold FF
                                                      SS, mean     cells      TT
   =====  ==========================================  ===========  =========  ========  =========  ==========
   1.3    Release 1.3                                 202.0 ps     1,617      12.869    +4.2 ps    +2.1 ps
   1      SLVT tree, 10 ps minimum input delay        157.2 ps     824        12.574    +16.4 ps   +7.9 ps
   2      Trial 1 and a hold margin of 6 ps           157.2 ps     910        -         +16.0 ps   +8.7 ps
   3      Trial 1 and HB2xp67 input port buffers      157.2 ps     558        12.409    +13.9 ps   +8.3 ps
   4      Trial 1 and BUFx2 (RVT) input port buffers  -            1,000      -         +17.0 ps   +9.3 ps
   =====  ==========================================  ===========  =========  ========  =========  ==========

In trial 1 the SLVT tree took the insertion from 202.0 to 157.2 ps, and the shift paths' hold cells fell from about
700 to 230. The inputs still needed a buffer each at FF: on the global routes their worst hold was +4.7 ps against
the 10 ps margin. A smaller margin (trial 2) left more endpoints short after global route, and the repair on the
routed tile added 194 cells, so the count rose. A slower port buffer adds the delay in the buffer that each input has
anyway. BUFx2 (trial 4) adds about 6 ps at FF, and its count was higher still; HB2xp67 adds about 12 ps at FF and 25
ps at SS (trial 3). Before hold repair its inputs missed setup at SS by up to 91.9 ps (an HB2xp67 takes 160 ps at SS
behind the port's driver), and the repair on the global routes resized 110 of the 348 buffers to BUFx2 and closed
setup. Trial 3 is release 1.4's tile; its LEF is byte for byte release 1.3's.

The counts of these trials move by a few hundred cells with small changes, because each settings change places the
tile again. The bounds are judged on the release run, which rebuilds the same databases.

3.2 Top
-------

.. table:: Top trials (scratch builds)

   =====  ================================================  ==========  ========  =============================
   Trial  Change                                            Insertion   Hold      Outcome
                                                            SS, mean    cells
   =====  ================================================  ==========  ========  =============================
   1.3    Release 1.3                                       533.7 ps    4,659     Signed off
   1      SLVT tree, SRAM gates off the tree, 40 ps early   -           -         Tree stage stopped: ODB-0369
   2      Gates held after their hook; early nets first     356.6 ps    2,039     Bench failed on the final
                                                                                  netlist
   4      Trial 2, tree fix, tile trial 3                   389.6 ps    4,131     Over the bound
   5, 6   Result and operand groups moved, SRAM gates at    -           2,249     Groute count; leaf moves
          their pins                                                    (groute)  skewed other registers
   7      Gate groups only                                  -           2,505     Groute count
          (groute)
   8      Result gates 15 ps ahead of the mean              -           2,746     Setup +1.4 ps at the hold
                                                                        (groute)  stage
   9      Result gates at the mean, hold margin 5 ps        381.1 ps    2,069     Routed clean, all checks run
                                                                                  pass
   =====  ================================================  ==========  ========  =============================

Trial 1 stopped because the tree stage set every clock gate dont_touch before it hooked the SRAM gates to the tree.
In trial 2 the SRAMs first joined nets 30 to 74 ps later than their target, because the nearest tree nets were leaf
nets; the candidates are now the nearest nets whose driver leaves early enough, and every SRAM came within 4 ps.

Trial 2 routed clean, but the bench failed on its final netlist in every test (sign-off's gatesim, 12 of 24 items):

.. code-block:: text

   record 1: got ... best (-60,-32) sad 1418 rsv 0, the model gives ... best (-60,-32) sad 230 rsv 0

The synthesized netlist passed. In the final netlist a gated group of the stream intake held 235 registers against
256 in the synthesized one: the tree stage's port-register groups had moved a leaf buffer below the stream intake's
gate onto a net of the root tree, so 21 registers ran without their gate. The candidates of a move are now the nets of
the head's own tree, up to the gate that heads it. Release 1.3's tree stage had moved no group, so its netlist was not
affected. Trial 4 and all later trials passed the bench on the final netlist.

Trial 4 took the third tile, and its top needed 4,131 hold cells, 3,610 of them in the repair on the global routes.
Two causes showed in the paths at FF. An SRAM gate placed by its enable logic drove its SRAM's pin over a long wire,
151 ps before the repair of its slew. The column merges' registers, which capture the tiles' results, sat behind
their gates 20 to 45 ps after the registers' mean at SS, so their paths from the tiles missed hold:

.. code-block:: text

   u_tile_10/clk 158.3 ps, res_best_candidate[0] at 304.2 ps
   u_result_reduction.u_east.gen_column[2].u_merge.out_dx[0]$_DFF_P_/CLK 341.1 ps   slack -42.6 ps (FF)

The SRAM gates now stand at their SRAM's clock pin, with the long wire on their own buffer. Trials 5 and 6 moved the
groups of every register that meets a tile, by gate or by leaf buffer; a leaf buffer clocks other registers too, and
hanging it on another leaf skewed them. Trial 7 moved the gates alone, and trial 8 clocked the result gates 15 ps
ahead of the mean, which left setup at +1.4 ps at the hold stage and no fewer cells. Trial 9 keeps the result gates at
the mean, leaves the operand launch registers where they are (a later launch is hold margin at the tiles' inputs),
and repairs hold to a margin of 5 ps. The margin covers the estimate's error from global route to the final top,
1.0 to 1.6 ps in trials 2 and 4, and the 1.4 ps by which flat timing read the interfaces worse than the top's models
in release 1.3.

4. Trial 9 before the release run
=================================

Trial 9 (scratch build of the commits up to f1f22de, with tile trial 3) was checked before the release run:
sign-off's gatesim (24 of 24), slack (36 of 36), clocks, electrical, sdc and power at the top, and slack, clocks,
electrical, sdc, gatesim and power at the tile; the flat timing at SS (+9.0 ps, a tile result to a column merge) and
FF (hold +8.3 ps, inside ``u_tile_7``); the tile input check (earliest 19.7 ps at ``u_tile_5``), and the mutation
check of the top on the new RTL (passed; survivors as in release 1.3, among them control 107). The scratch power run
had no tile run beside it and counted the tiles at nothing (116.72 mW); with the tile's 12.409 mW for each instance
the count sums 265.6 mW. The tile input check failed under a bound of 25 ps, as it must:

.. code-block:: text

   tile inputs FF: FAIL, under 25 ps at u_tile_4, u_tile_5

.. table:: Top by kind, release 1.3 and trial 9

   ==============  ==========  ==========  ==========  ==========
   Kind            Cells 1.3   Cells 1.4   mW 1.3      mW 1.4
   ==============  ==========  ==========  ==========  ==========
   Registers       5,431       5,431       6.673       6.705
   Logic           18,096      18,838      3.771       4.398
   Clock tree      474         318         3.987       3.556
   Clock gates     14          27          0.063       0.232
   Hold repair     4,659       2,069       0.129       0.019
   Setup repair    7,260       6,527       6.617       5.912
   Electrical      4,369       4,136       5.781       5.883
   Port buffers    296         305         0.007       0.009
   Macros          25          25          255.896     238.917
   Total           50,710      47,762      282.924     265.630
   ==============  ==========  ==========  ==========  ==========

The macros' 17.0 mW fall is 11.4 mW of the SRAMs' views, whose clocks now stop with their enables, and 5.5 mW of the
twelve tiles.

5. Release run
==============

``make signoff`` in a fresh clone of be69d17, with ``build/`` a link to an empty folder and alone on the machine,
ran 91 min 29 s. It rebuilt trial 9's databases exactly: every stage figure and project check repeated the trial's.

- ``sad_tile_fast``: SIGNOFF PASS, 27 checks, with ``--record``. Setup +14.9 ps at SS; hold +27.8 / +15.1 / +7.8 ps
  (func) and +21.9 / +9.7 / +0.2 ps (shift, an input held at a minimum of 0 in that mode) at SS / TT / FF; power
  12.409 mW; IR drop 0.32% / 0.34%; SLVT 16.4%; port registers within 9.4 ps of their mean; mutants 96.7% and 95.0%.
- Project checks: flat SS setup +9.0 ps (``u_tile_8`` result to a column merge), flat FF hold +8.3 ps; loops in all
  twelve tiles +102.6 ps (accumulator) and +152.5 ps (best select); earliest tile input 19.7 ps after the mean
  (``u_tile_5``); latency 14 cycles; scan shift through 4 tile and 17 top chains; four-state reset; SLVT 13.1% at
  the top; mean ``clk`` insertion 381.1 ps at SS; hold cells 558 (tile) and 2,069 (top); utilization 21.8%, listed.
- ``skip_predictor_fast``: SIGNOFF FAIL, 29 checks passed and ``ir`` failed:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 964 s
           fail drop/VDD: 2.1793 % (at most 2), 15.3 mV at load_slew281420 (172.746, 82.89)
           fail drop/VSS: 2.3559 % (at most 2), 16.5 mV at load_slew281420 (172.746, 82.62)

  Its other figures: setup +13.1 ps at SS; hold +24.9 / +16.6 / +7.0 ps at SS / TT / FF in both modes; power 265.6
  mW (target 268.7 mW); port registers within 11.3 ps (``clk``) and 3.5 ps (``pclk``) of their mean; mutants 96.7%
  and 95.0% with the survivors of release 1.3 (21 and control 107); bench, gatesim, equivalence, crossings, drc and
  the two faults passed.

The worst drop stands where release 1.3's did, at the end of rows 302 and 303 by the block buffer column, 10.3 mV in
release 1.3 and 15.3 mV here. The power within 25 um of it hardly changed (3.69 mW against 3.65 mW), but five SLVT
leaf buffers of the east operand leg's gated tree stand within 3 um of each other at that spot (0.027 to 0.030 mW
each), where release 1.3's RVT leaves stood in a column 20 um long. The cluster comes from the tree builder's
placement of the leaves at their clusters' centres, and the rails at that row end are fed poorly.

6. After the release run
========================

Trial 10 gives each clock buffer 20 free sites on both sides when the tree stage legalizes it. It moves the leaves
apart, and with them every later stage: the top routed with setup +0.8 ps at SS and hold +8.4 ps at FF, but its hold
repair on the global routes took 2,653 cells and the top's count rose to 2,969, over the bound of 2,329. Its static
drop, read with the tile counted at its release run's 12.409 mW by a scratch configuration (not committed), still
failed at the same row end, 2.04% on VDD and 2.32% on VSS: the padding moved the five leaves by rows and a few um,
and the SRAMs' own clock buffers, which join the tree beside its drivers, stand there too. Trial 10 is therefore not
committed, and head builds the release run's databases.

.. code-block:: text

   fail drop/VDD: 2.0363 % (at most 2), 14.3 mV at load_slew281418 (172.746, 81.81)
   fail drop/VSS: 2.3159 % (at most 2), 16.2 mV at load_slew281418 (172.746, 82.08)

The spot is a hub of the top's tree: the east leg's gated leaves, a trunk buffer and two SRAM clock buffers all stand
within 4 um of the row end. The next attempts keep clock cells off the row ends by the block buffer column, or
strengthen the grid's feed to those rows; each is to be judged by the drop of a trial before a release run. The hold
counts of trials 4 to 10 move by several hundred cells with any change ahead of the global route, so the top's bound
is not yet held with margin.

7. What failed or was not checked
=================================

- The top's static IR drop, 2.18% and 2.36% against 2%: release 1.4 is not signed off.
- ``make handoff`` was not run for release 1.4, so no views of it exist; the tile's LEF of the release run is byte
  for byte release 1.3's (compared on the trials' and the release build's views).
- The release run's rows of ``runs/signoff.csv`` were not committed, as the top did not pass.
- The tile's hold in the shift mode at FF is +0.2 ps, on an input whose shift-mode budget keeps a minimum of 0.
- The plan's review came after the first trials (Design Review, section 3).
- Release 1.3 still rebuilds: ``make skip_predictor.backend`` in a fresh clone of e367220 gave both final DEF files
  byte for byte the release 1.3 run's, in 321 s. Its sign-off was not run again.
- CI passed 14 steps in 2 min 53 s at be69d17 in a fresh clone with an empty HOME; later commits change documents
  and ``tb/pending`` only.
- The SRAM figures rest on typical-only views.

