=======================
Skip Predictor Releases
=======================

The skip predictor was released three times at 1.06 GHz (943 ps) at the SS corner, each time as twelve ``sad_tile``
instances under ``skip_predictor`` with thirteen SRAMs. Release 1.0 lays out the top in the released outline, release
1.1 lays out the same design in a compact L outline, and release 1.2 adds the boundary flags ECO to release 1.1. The
grade at 1.2 GHz (833 ps) is release 1.3, release 1.4 recovers its power, and release 1.5 repairs the status
crossing on release 1.4. The Makefile at the head of the repository builds only release 1.5, so each earlier release
rebuilds from its own commit with the command of section 4.

1. Release 1.2
==============

Release 1.2 is commit d29bc21, release 1.1 with the boundary flags ECO, signed off at both levels. The decision record
carries ``frame_start`` in bit 15 and ``row_end`` in bit 22 (Skip Predictor Interface, section 7.1). Both were made by
a functional ECO on release 1.1's routed database, which adds two AO21 cells beside the decision port registers of the
two bits, moves no cell and reroutes 14 nets (Skip Predictor Specification, section 13). The layout is release 1.1's,
drawn in section 2, with the two cells added.

One ``make signoff ECO=boundary_flags`` from a fresh clone of d29bc21, with ``build/`` a link to an empty folder,
rebuilt release 1.1's database, applied the ECO and gave SIGNOFF PASS at ``sad_tile`` and at
``skip_predictor_boundary_flags``, the ECO's configuration with its frozen check and goals. It ran with ``--record``
and took 57 min 6 s. Every project check passed except the top's starting utilization, which stays listed. ``make
handoff ECO=boundary_flags`` in the same clone built the views into ``build/handoff_compact_boundary_flags/`` in 80 s.
This is the release 1.2 run, and its record is Run record: the boundary flags ECO (1.2).

The frozen check and the goals passed with 2 cells added, none removed, resized or moved, 14 nets rerouted and the die
area of release 1.1. Equivalence was proved against the synthesis of the patched RTL. The patched bench checks both
flags on every record, and it caught the two faults that mask each flag again. The plan of the ECO was reviewed before
its stage (findings EC-1 to EC-16, Design Review, section 2). At d29bc21 the ECO's RTL, model and bench changes are
one patch, ``eco/boundary_flags.patch``, which the build applies to copies of the sources under
``build/top_compact_boundary_flags/source/``, so that releases 1.0 and 1.1 build from their files as they were.

2. Release 1.1
==============

Release 1.1 is commit d0e05c8, the top in a compact L outline, signed off at both levels. It lays out the same RTL,
netlist and tile as release 1.0 in a 365.904 x 375.840 um outline, a box 20.7% smaller (Skip Predictor Specification,
section 8.5). Its layout is drawn below at 320 pixels wide, so not to the scale of release 1.0's drawing in section 3.

.. image:: images/skip_predictor_compact.png
   :width: 320px
   :alt: Routed top level of release 1.1, the compact L outline

One ``make signoff OUTLINE=compact`` from a fresh clone of d0e05c8, with ``build/`` a link to an empty folder, gave
SIGNOFF PASS at ``sad_tile`` and at ``skip_predictor_compact``, the compact top's sign-off configuration, with
``--record``. It took 62 min alone on the machine, with the top's sign-off on 6 jobs. Every project check passed
except the top's starting utilization, which stays listed. ``make handoff OUTLINE=compact`` in the same clone built
the hand-off views into ``build/handoff_compact/`` (Integration Notes, section 10). This is the release 1.1 run, and
its record is Run record: the compact derivative of the top.

The compact outline was reviewed before its layout (findings CR-1 to CR-7, Design Review, section 2) and tried in four
floorplans judged at placement and global route. Its bump sites are derived by ``scripts/bump_sites.py``, which
reproduces release 1.0's list exactly.

3. Release 1.0
==============

Release 1.0 is commit 52d066a, signed off at both levels in the released outline of 375.408 x 462.240 um. One ``make
signoff`` from a fresh clone of that commit gave SIGNOFF PASS at ``sad_tile`` and ``skip_predictor`` with the same one
target missed. It took about 82 min on 15 cores alone on the machine, with the top's sign-off on 6 jobs. This is the
release run of 1.0, and its record is Run record: closure of both levels. Its layout is drawn below at 320 pixels
wide, with the north and east legs of tiles around the SRAM block.

.. image:: images/skip_predictor.png
   :width: 320px
   :alt: Routed top level of release 1.0, north and east legs of tiles around the SRAM block

Later commits built the released outline with the same commands. In a fresh clone of 7528864, ``make signoff`` and
``make handoff`` gave SIGNOFF PASS at both levels in 80 min 27 s, wrote the figures of release 1.0 and its rows of
``runs/signoff.csv`` unchanged, and gave the hand-off SDC figures of Integration Notes, section 2. With the ECO's flow
in place, ``make signoff`` in a fresh clone of 725a153 again gave SIGNOFF PASS at both levels in 86 min 6 s. Release
1.0's figures (top setup +73.5 ps, hold +12.0 ps, flat +18.8 and +33.3 ps at SS) and its rows of
``runs/signoff.csv`` came out unchanged.

The top's sign-off needs more memory than the machine's 47 GB when its rtl check's reader (21 GB) and its mutation
check's proof model (19 GB) run side by side, as they do at any job count above one. With one job it would take
about 400 minutes. The release runs of 1.0 and 1.1 therefore had a 32 GB swap file on the machine's disk (Run
record: closure of both levels, section 4).

4. Rebuilding a release
=======================

The Makefile at the head of the repository builds only the 1.2 GHz grade. Its OUTLINE and ECO variables are gone, and
so are the sign-off configurations and the ECO's files that releases 1.0, 1.1 and 1.2 need. An earlier release
therefore rebuilds only from its own commit, in a fresh clone with ``build/`` a link to an empty folder. The table
gives each release's commit, its commands, its build folders and the result of its last rebuild.

.. table:: Rebuilding a release

   +---------+----------------+--------------------------+-------------------------------------------+------------------------------+
   | Release | Commit         | Command                  | Build folder                              | Last rebuild                 |
   +=========+================+==========================+===========================================+==============================+
   | 1.0     | 52d066a, and   | ``make signoff``, then   | ``build/tile/`` and ``build/top/``, views | Fresh clone of 725a153,      |
   |         | with the same  | ``make handoff``         | in ``build/handoff/``                     | SIGNOFF PASS at both levels  |
   |         | command at     |                          |                                           | in 86 min 6 s, release 1.0's |
   |         | 7528864 and    |                          |                                           | figures and rows of          |
   |         | 725a153        |                          |                                           | ``runs/signoff.csv``         |
   |         |                |                          |                                           | unchanged                    |
   +---------+----------------+--------------------------+-------------------------------------------+------------------------------+
   | 1.1     | d0e05c8        | ``make signoff           | ``build/tile/``, ``build/top/`` for       | The release 1.1 run, SIGNOFF |
   |         |                | OUTLINE=compact``, then  | synthesis, ``build/top_compact/``, views  | PASS at both levels in       |
   |         |                | ``make handoff           | in ``build/handoff_compact/``             | 62 min. The release 1.2 run  |
   |         |                | OUTLINE=compact``        |                                           | rebuilt its final DEF and    |
   |         |                |                          |                                           | netlist byte for byte.       |
   +---------+----------------+--------------------------+-------------------------------------------+------------------------------+
   | 1.2     | d29bc21        | ``make signoff           | ``build/top_compact_boundary_flags/``,    | The release 1.2 run, SIGNOFF |
   |         |                | ECO=boundary_flags``,    | views in                                  | PASS at both levels in       |
   |         |                | then ``make handoff      | ``build/handoff_compact_boundary_flags/`` | 57 min 6 s, views in 80 s    |
   |         |                | ECO=boundary_flags``     |                                           |                              |
   +---------+----------------+--------------------------+-------------------------------------------+------------------------------+

After the 1.2 GHz grade's release run, the layouts were rebuilt at the releases' own commits, each in a fresh clone
with ``build/`` a link to an empty folder. At 52d066a, ``make skip_predictor.backend`` rebuilt release 1.0's tile and
top to GDS in 606 s, and both final DEF files are byte for byte those of the rebuild at 725a153. At d29bc21,
``make eco.layout ECO=boundary_flags`` rebuilt release 1.1's compact top and release 1.2's ECO in 380 s, and both
final DEF files are byte for byte those of the release 1.2 run. Sign-off was not run on these rebuilds.

The sign-off command compares every run with the customer's locked limits and testbench. Since the 1.2 GHz grade
the lock also holds the grade's two limits files and release 1.2's testbench with its boundary flag checks, which
none of these commits carries (release 1.2 applied its testbench patch to a copy in its build folder). At each of
the three commits the lock check therefore now fails, on those three files, while every other check still runs and
judges the rebuilt layout. The releases' sign-off records stand in ``runs/signoff.csv`` from their release runs.

5. Release 1.2 against release 1.1
==================================

Each figure below names its run, the release 1.2 run (d29bc21) or the release 1.1 run (d0e05c8), by the sign-off
command's whole run of the top unless another command is named. The counts of cells and nets come from the ECO's
frozen check, which compares its final layout with release 1.1's routed DEF.

.. table:: Release 1.2 against release 1.1

   +--------------------------+----------------------+--------------------------------+--------------------------------+
   | Figure                   | Release 1.1          | Release 1.2 (d29bc21)          | Check                          |
   |                          | (d0e05c8)            |                                |                                |
   +==========================+======================+================================+================================+
   | Cells added / removed /  | -                    | 2 / 0 / 0 / 0 (goals 2, 0, 0,  | frozen, goals                  |
   | resized / moved          |                      | 0)                             |                                |
   +--------------------------+----------------------+--------------------------------+--------------------------------+
   | Nets rerouted            | -                    | 14 (goal at most 14), 8 of the | frozen, goals                  |
   |                          |                      | change and 6 neighbours        |                                |
   +--------------------------+----------------------+--------------------------------+--------------------------------+
   | Kept: ports, clock tree, | -                    | 0 changes each                 | frozen                         |
   | placement, pins, pin     |                      |                                |                                |
   | order, outline           |                      |                                |                                |
   +--------------------------+----------------------+--------------------------------+--------------------------------+
   | Die area                 | 137,521.4 um2        | 137,521.4 um2 (goal: release   | goals                          |
   |                          |                      | 1.1's)                         |                                |
   +--------------------------+----------------------+--------------------------------+--------------------------------+
   | Setup, SS / TT / FF      | +72.1 / +218.6 /     | +72.1 / +218.6 / +267.6 ps     | slack                          |
   |                          | +267.6 ps            |                                |                                |
   +--------------------------+----------------------+--------------------------------+--------------------------------+
   | Hold, SS / TT / FF       | +32.6 / +20.7 /      | +32.6 / +20.7 / +10.4 ps       | slack                          |
   |                          | +10.4 ps             |                                |                                |
   +--------------------------+----------------------+--------------------------------+--------------------------------+
   | Flat timing, SS / FF     | +18.8 / +33.3,       | the same                       | ``make                         |
   |                          | +261.3 / +11.3 ps    |                                | skip_predictor.flat_timing``   |
   +--------------------------+----------------------+--------------------------------+--------------------------------+
   | ``dec_data[15]`` setup / | +174.5 / +134.5 ps   | +174.5 / +134.6 ps             | ``make eco.port_slack``        |
   | hold, SS                 | (bit reserved)       |                                |                                |
   +--------------------------+----------------------+--------------------------------+--------------------------------+
   | ``dec_data[22]`` setup / | +135.5 / +159.4 ps   | +134.8 / +160.1 ps             | ``make eco.port_slack``        |
   | hold, SS                 | (bit reserved)       |                                |                                |
   +--------------------------+----------------------+--------------------------------+--------------------------------+
   | New fields' D pins, hold | -                    | +97.3 and +78.2 ps (own loop), | ECO stage report               |
   | at FF                    |                      | +155.6 and +123.2 ps (read     |                                |
   |                          |                      | enable)                        |                                |
   +--------------------------+----------------------+--------------------------------+--------------------------------+
   | Power, workload, TT      | 246.5 mW             | 246.5 mW                       | power                          |
   +--------------------------+----------------------+--------------------------------+--------------------------------+
   | Static IR drop, VDD /    | 1.502% / 1.499%      | 1.502% / 1.499%                | ir                             |
   | VSS                      |                      |                                |                                |
   +--------------------------+----------------------+--------------------------------+--------------------------------+
   | Scan chains              | 17, 0 wrong bits     | 17, same lengths, 0 wrong bits | ``make                         |
   |                          |                      |                                | skip_predictor.scan_sim``      |
   +--------------------------+----------------------+--------------------------------+--------------------------------+
   | Hand-off LEF             | -                    | byte for byte release 1.1's    | ``make handoff``               |
   +--------------------------+----------------------+--------------------------------+--------------------------------+

6. Release 1.1 against release 1.0
==================================

Each figure below names its run, the release 1.1 run (d0e05c8) or the release run of 1.0 (52d066a), by the sign-off
command's whole run of the top unless a project check is named.

.. table:: Release 1.1 against release 1.0

   +------------------------+--------------------------+----------------------------+--------------------------------+
   | Figure                 | Release 1.0 (52d066a)    | Release 1.1 (d0e05c8)      | Check                          |
   +========================+==========================+============================+================================+
   | Die                    | 375.408 x 462.240 um     | 365.904 x 375.840 um       | top sign-off, design figures   |
   +------------------------+--------------------------+----------------------------+--------------------------------+
   | Box area               | 173,528.6 um2            | 137,521.4 um2 (-20.7%),    | top sign-off, goals            |
   |                        |                          | goal at most 139,595       |                                |
   +------------------------+--------------------------+----------------------------+--------------------------------+
   | L area (box less       | 138,822.9 um2, from the  | 110,000.9 um2 (-20.8%)     | ``check_floorplan.py`` (1.1)   |
   | notch)                 | die and its 40% x 50%    |                            |                                |
   |                        | notch                    |                            |                                |
   +------------------------+--------------------------+----------------------------+--------------------------------+
   | Utilization, final     | 11.1%, missed            | 21.7%, missed              | ``check_utilization.py``       |
   | layout                 |                          |                            |                                |
   +------------------------+--------------------------+----------------------------+--------------------------------+
   | Setup, SS / TT / FF    | +73.5 / +192.4 /         | +72.1 / +218.6 / +267.6 ps | top sign-off, slack            |
   |                        | +257.9 ps                |                            |                                |
   +------------------------+--------------------------+----------------------------+--------------------------------+
   | Setup, SS, flat        | +18.8 ps                 | +18.8 ps                   | ``make                         |
   |                        |                          |                            | skip_predictor.flat_timing``   |
   +------------------------+--------------------------+----------------------------+--------------------------------+
   | Hold, SS / TT / FF     | +34.1 / +22.3 / +12.0 ps | +32.6 / +20.7 / +10.4 ps   | top sign-off, slack            |
   +------------------------+--------------------------+----------------------------+--------------------------------+
   | Hold, SS / FF, flat    | +33.3 / +11.7 ps         | +33.3 / +11.3 ps           | flat timing                    |
   +------------------------+--------------------------+----------------------------+--------------------------------+
   | Static IR drop, VDD /  | 1.57% / 1.68% (60 and 48 | 1.50% / 1.50% (48 and 40   | top sign-off, ir               |
   | VSS                    | bump sites)              | bump sites)                |                                |
   +------------------------+--------------------------+----------------------------+--------------------------------+
   | Power, workload, TT    | 248.6 mW                 | 246.5 mW                   | top sign-off, power            |
   +------------------------+--------------------------+----------------------------+--------------------------------+
   | Wire length            | 1,120,850 um             | 1,012,354 um (-9.7%)       | top sign-off, design figures   |
   +------------------------+--------------------------+----------------------------+--------------------------------+
   | Latency                | 14 cycles                | 14 cycles                  | ``make                         |
   |                        |                          |                            | skip_predictor.latency_check`` |
   +------------------------+--------------------------+----------------------------+--------------------------------+
   | Cycles per CTU, 40     | 1,038.4                  | 1,038.4                    | top sign-off, bench            |
   | CTUs                   |                          |                            |                                |
   +------------------------+--------------------------+----------------------------+--------------------------------+

7. Targets and results at 1.06 GHz
==================================

The table gives each target of the requirements against the figures of the release runs of 1.0 and 1.1, by the
sign-off command's whole run at each level unless a project check is named. The tile is the same in every release,
and its sign-off in the release 1.1 and 1.2 runs gave the same figures as in release 1.0. The release 1.2 run gave
every figure of the release 1.1 column again, with the ECO's changes of section 5. Among them are setup, hold, flat
timing, loops, port clocks, IR drop, power, latency, cycles per CTU, scan, reset, coverage, and mutants with survivor
21. In that run the SLVT share was 11.2% of 39,134 cells and DRC was judged on 282 of 1,406 windows.

.. table:: Targets and results at 1.06 GHz

   +----------------------+------------------+--------------------------------+----------------------------+--------------------------------+
   | Target               | Specification    | Release 1.0 (52d066a)          | Release 1.1 (d0e05c8)      | Check                          |
   +======================+==================+================================+============================+================================+
   | Core clock, SS, 5%   | 943 ps, setup    | +6.1 ps (TT +66.3, FF +99.0)   | the same                   | tile sign-off, slack           |
   | OCV, tile            | slack >= 0       |                                |                            |                                |
   +----------------------+------------------+--------------------------------+----------------------------+--------------------------------+
   | Hold, every corner,  | >= 0             | +26.5 ps SS, +19.0 ps TT,      | the same                   | tile sign-off, slack           |
   | tile                 |                  | +13.0 ps FF                    |                            |                                |
   +----------------------+------------------+--------------------------------+----------------------------+--------------------------------+
   | Core clock, SS, top  | 943 ps           | +73.5 ps (TT +192.4, FF        | +72.1 ps (TT +218.6, FF    | top sign-off and ``make        |
   |                      |                  | +257.9) by the tiles' views,   | +267.6), +18.8 ps flat     | skip_predictor.flat_timing``   |
   |                      |                  | +18.8 ps flat with the twelve  |                            |                                |
   |                      |                  | tiles' parasitics              |                            |                                |
   +----------------------+------------------+--------------------------------+----------------------------+--------------------------------+
   | Hold, every corner,  | >= 0             | +34.1 ps SS, +22.3 ps TT,      | +32.6, +20.7, +10.4 ps,    | top sign-off and flat timing   |
   | top                  |                  | +12.0 ps FF by the tiles'      | and +33.3 and +11.3 ps     |                                |
   |                      |                  | views, +33.3 ps SS and         | flat                       |                                |
   |                      |                  | +11.7 ps FF flat               |                            |                                |
   +----------------------+------------------+--------------------------------+----------------------------+--------------------------------+
   | Loops in each of the | one cycle        | accumulator +134.7 ps, best    | the same, with the worst   | ``make                         |
   | 12 tiles, SS, flat   |                  | select +166.4 ps in every      | by tile at valid +186.0,   | skip_predictor.loop_report``   |
   |                      |                  | instance                       | operand bus +84.3 and      |                                |
   |                      |                  |                                | result return +71.9 ps,    |                                |
   |                      |                  |                                | and no stall path          |                                |
   +----------------------+------------------+--------------------------------+----------------------------+--------------------------------+
   | APB clock            | 200 MHz          | met in both modes at every     | the same                   | top sign-off                   |
   |                      |                  | corner (slack, 36 of 36 items) |                            |                                |
   +----------------------+------------------+--------------------------------+----------------------------+--------------------------------+
   | Port budgets         | 377 / 472 /      | held by the SDC, with sdc,     | the same                   | top sign-off                   |
   |                      | 330 ps, APB      | constrained and exceptions     |                            |                                |
   |                      | 2.5 ns           | passing                        |                            |                                |
   +----------------------+------------------+--------------------------------+----------------------------+--------------------------------+
   | Port registers'      | within 47.2 ps   | clk 29.9 ps at SS, pclk 3.4 ps | clk 22.3 ps, pclk 3.7 ps   | top sign-off                   |
   | clock arrival        | of their mean    | (clocks, 16 of 16 items)       | (16 of 16)                 |                                |
   +----------------------+------------------+--------------------------------+----------------------------+--------------------------------+
   | SLVT share, each     | <= 35%           | tile 9.2% (19,756 cells), top  | tile the same, top 11.2%   | ``check_slvt_share.py``        |
   | level                |                  | 9.3% (40,491 cells)            | (39,132 cells)             |                                |
   +----------------------+------------------+--------------------------------+----------------------------+--------------------------------+
   | Static IR drop       | 3% per rail,     | tile 0.28% VDD and 0.29% VSS,  | tile the same, top 1.50%   | ir at each level               |
   |                      | tile 1% and top  | top 1.57% VDD and 1.68% VSS    | VDD and 1.50% VSS          |                                |
   |                      | 2%               |                                |                            |                                |
   +----------------------+------------------+--------------------------------+----------------------------+--------------------------------+
   | Power, workload, TT  | -                | top 248.6 mW, each tile at     | top 246.5 mW, tile the     | power at each level            |
   |                      |                  | 11.17 mW of its own run        | same                       |                                |
   +----------------------+------------------+--------------------------------+----------------------------+--------------------------------+
   | Latency, last        | <= 16 cycles     | 14 cycles on all 132 CTUs of   | the same                   | ``make                         |
   | reference row to     |                  | the workload                   |                            | skip_predictor.latency_check`` |
   | decision write       |                  |                                |                            |                                |
   +----------------------+------------------+--------------------------------+----------------------------+--------------------------------+
   | Cycles per CTU, 40   | <= 1,040         | 1,038.4 with one row start,    | the same                   | top sign-off, bench            |
   | CTUs in steady state |                  | 1,024 within a row             |                            |                                |
   +----------------------+------------------+--------------------------------+----------------------------+--------------------------------+
   | Row-start preload    | < 600 cycles     | 576                            | 576                        | top sign-off, bench            |
   +----------------------+------------------+--------------------------------+----------------------------+--------------------------------+
   | Scan                 | every chain      | tile 4 chains of 861, top 17   | the same                   | ``make                         |
   |                      | shifts           | chains (16 of 2,906 or 2,907,  |                            | skip_predictor.scan_sim``      |
   |                      |                  | one of 237 ``pclk`` flops), no |                            |                                |
   |                      |                  | bit wrong                      |                            |                                |
   +----------------------+------------------+--------------------------------+----------------------------+--------------------------------+
   | Reset                | outputs known    | 8 control outputs known after  | the same                   | ``make                         |
   |                      | after each reset | both resets and each alone,    |                            | skip_predictor.reset_sim``     |
   |                      |                  | from X                         |                            |                                |
   +----------------------+------------------+--------------------------------+----------------------------+--------------------------------+
   | Tile size            | about 24,000     | 16,669 synthesized (C = 10,    | the same                   | tile sign-off, size            |
   |                      | cells            | the largest allowed)           |                            |                                |
   +----------------------+------------------+--------------------------------+----------------------------+--------------------------------+
   | Top's own size       | about 16,000     | 23,452 synthesized             | the same                   | top sign-off, size             |
   |                      | cells            |                                |                            |                                |
   +----------------------+------------------+--------------------------------+----------------------------+--------------------------------+
   | Starting utilization | tile 58%, top    | tile 58.0% at the floorplan,   | tile the same, **top 21.7% | ``check_utilization.py``       |
   |                      | 52%              | **top 11.1% in the final       | in the final layout,       |                                |
   |                      |                  | layout (12.7% after placement  | missed**                   |                                |
   |                      |                  | at 4f6a832), missed**          |                            |                                |
   +----------------------+------------------+--------------------------------+----------------------------+--------------------------------+
   | Coverage, mutants    | 90% lines and    | 100% and 100% at both levels,  | the same figures and       | coverage and mutants           |
   |                      | branches, mutant | tile mutants 96.7% and 95.0%   | survivors                  |                                |
   |                      | bars             | (survivors 5 and 109), top     |                            |                                |
   |                      |                  | mutants 96.7% and 100%         |                            |                                |
   |                      |                  | (survivor 21, mutant 6 now     |                            |                                |
   |                      |                  | caught by the edges run)       |                            |                                |
   +----------------------+------------------+--------------------------------+----------------------------+--------------------------------+
   | DRC                  | clean            | 0 judged markers (the window   | 0 judged markers on 282 of | top sign-off, drc              |
   |                      |                  | count was not recorded)        | 1,406 windows, and on a    |                                |
   |                      |                  |                                | second draw of 282         |                                |
   |                      |                  |                                | (``--seed 2``)             |                                |
   +----------------------+------------------+--------------------------------+----------------------------+--------------------------------+
   | Sign-off             | SIGNOFF PASS at  | tile SIGNOFF PASS (27 checks), | tile SIGNOFF PASS (27),    | whole runs with ``--record``   |
   |                      | both levels      | top SIGNOFF PASS (29 checks)   | compact top SIGNOFF PASS   |                                |
   |                      |                  |                                | (29)                       |                                |
   +----------------------+------------------+--------------------------------+----------------------------+--------------------------------+

8. Closed and open items at 1.06 GHz
====================================

These items were closed by the time of release 1.2:

- The hand-off SDC read-back compares the timed endpoints of each clock and the count of unconstrained endpoints, as
  well as worst slack and TNS. ``make handoff_sdc_cases`` sees it reject the tile's func SS file with one output delay
  removed (7,086 endpoints against 7,087, slack unchanged).
- Both levels were signed off in each outline by one ``make signoff`` from a fresh clone, with every project check
  passing but the listed utilization. Those checks are flat timing at SS and FF with the loop report, the latency
  bound, scan shift through every chain at both levels, the four-state reset simulations, the clock report, the SLVT
  share and the floorplan targets (Run record: closure of both levels, and Run record: the compact derivative of the
  top).
- Setup and hold are met at every corner in both modes at both levels. There is no router or DRC violation and no
  electrical violation, the IR drop is within its share at each level, and the port registers' clocks are within
  their bound.
- The loop report gives the loops and the valid, operand and result paths at the tile's pins for each tile instance
  in both outlines. The block has no stall path, and the report searches for one and finds none (Tile Loop and
  Interface Timing).
- The scan enable's tree is repaired before routing at both levels, with the enable freed from its case analysis.
  The ECO stage on the routed top found nothing left to repair.
- The router's own commands stand in procedures and hooks under ``tools/``, and ``flow/`` keeps to OpenROAD's
  commands.
- ``make handoff`` builds the hand-off views, GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, a stand-alone SDC per
  mode and corner and the loop report, in each outline. Each SDC file reads back with the project's constraints'
  slack on the same database and differs from sign-off's figures only by the flow's extraction against sign-off's
  (Integration Notes, sections 2 and 10). The differences of release 1.0's files at FF came from the reference
  register chosen at SS, and are gone.
- Top mutant 6 is caught by the edges run (Run record: surviving mutants of the top, section 6.1).
- CI (``.ci/run``) took 3 min 2 s, with 16 steps passed including the ECO's patch, vectors and bench, in a fresh clone
  of 710c935 with an empty HOME, alone on the machine. It took 3 min 41 s at d29bc21 beside short timing sessions, and
  2 min 31 s with 14 steps at adb0ea5.

These items were open at release 1.2:

- The top's starting utilization is 11.1% in release 1.0's final layout and 21.7% in release 1.1's and 1.2's,
  against the specification's 52%, the one target missed in each. The twelve tiles, thirteen SRAMs and their pin
  channels set both outlines. In the compact one, the two middle channels that the operand bus needs hold more rows
  than 52% would allow. Nothing was added to reach a size (Run record: a bound on the top's outline from macros, and
  Run record: the compact derivative of the top). The miss was listed in ``signoff/pending`` at those commits.
- A smaller compact outline failed. With 17.28 um middle channels the detailed router could not clear M6 over the
  tiles, where the operand bus and the tiles' straps meet (Run record: the compact derivative of the top, plan 2).
- The compact outline's global-route bound is 30 tracks over the adjusted capacity, against 8 in the released
  outline, because in this outline the count did not foretell detailed routing (Run record: the compact derivative
  of the top, section 3).
- The drc check runs the deck on a sample of the die's 10 um windows, 282 of 1,406 in the release 1.1 run and 282
  more in a second draw, which may overlap the first. The windows outside the draws were not checked by the deck
  (Run record: the compact derivative of the top, section 5).
- The top's sign-off needs the swap file of section 3 on a 48 GB machine.
- The tile is 30.5% below its planned size at the largest allowed C, and nothing was padded.
- The ECO lifts the router's layer rule from 42 untouched nets that miss their M4 to M7 range by up to 0.32 um at
  their pins, because the detailed route otherwise rerouted 65 nets that the ECO does not touch. Their wires stay as
  released, and the rule no longer stands in the ECO's database (Run record: the boundary flags ECO (1.2), section
  3).
- The ECO's bench takes the expected flags and the expected record from the same lookup of the record's descriptor.
  The model's records are a second source only on frames in the model's order (Run record: the boundary flags ECO
  (1.2), section 8).
- Some mutants survive that no test within the defined behaviour can catch, top 21 and tile 5 and 109.
- One ``pip download`` of a documentation package that the project does not import was run during the work on
  release 1.1, against the rule that a registry is asked only for packages that the project imports. Nothing from it
  is used or committed.

9. Release 1.3
==============

Release 1.3 is commit e367220, the 1.2 GHz grade: the function of release 1.2 at 833 ps in the tile and compact
top outlines of release 1.1 (Skip Predictor Specification, section 14). It rebuilds by ``make signoff`` and then
``make handoff`` in a fresh clone of e367220, and its figures are in the README's targets table and in Run record:
the 1.2 GHz grade. After the release 1.4 run its layouts were rebuilt there byte for byte (321 s). Its sign-off ran in a fresh clone of f73b4d4 (96 min 47 s) and again in one of 9d8c674
(91 min 45 s), SIGNOFF PASS at both levels each time.

10. Release 1.4
===============

Release 1.4 recovers the 1.2 GHz grade's power, clock insertion delay and hold repair cells (Skip Predictor
Specification, section 15). It is not signed off. ``make signoff`` in a fresh clone of be69d17 gave SIGNOFF PASS at
``sad_tile_fast`` and SIGNOFF FAIL at ``skip_predictor_fast``, whose static IR drop (2.18% and 2.36%) missed the
2% limit, in 91 min 29 s; every other check and every project check but the listed utilization passed. Its figures
and the drop's cause are in Run record: power recovery at 1.2 GHz, and the README's targets table. Release 1.5 carries
its changes.

11. Release 1.5
===============

Release 1.5 is commit 6d7ec1e, whose design and flow are those of e316c6b: release 1.4 with the status crossing
repaired and the top's hold repair held to the HB4xp67 delay cell (Run record: the status crossing repair (release 1.5)). Every release before it, 1.0 to 1.4,
shows the core's status from before a register file reset in ``THRESHOLD_STATUS`` and ``FRAME_STATUS`` for 5 to 10
``pclk`` cycles after the reset ends. ``make signoff`` in a fresh clone of e316c6b built both levels and passed the
tile's sign-off and every project check but the listed utilization, and the top's ``ir`` check failed on the pending
row of release 1.4's drop alone. With the row removed, ``make signoff`` in the same clone at 6d7ec1e rebuilt nothing
and gave SIGNOFF PASS at ``sad_tile_fast`` and ``skip_predictor_fast`` in 76 min 18 s. Its figures are in the README's
targets table.

