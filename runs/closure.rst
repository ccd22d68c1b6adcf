==========================================
Run record: closure of both levels
==========================================

1. Result
=========

Both levels are signed off. A fresh clone of commit 52d066a (the release run), with ``build/`` a link to an empty
folder, ran ``make signoff`` alone on the machine in 82 min 51 s and gave SIGNOFF PASS at ``sad_tile`` and at
``skip_predictor``, each in one whole run with ``--record``. The project's own checks passed, with the one listed
miss of the top's utilization (11.1% of the free area in the final layout against the starting 52%). ``make
handoff`` in the same clone then built the hand-off views in 49 s. An earlier run of the same flow at d83a4da failed
only the top's rtl check, whose reader ran out of memory beside the mutation check's proof model (section 4.1).

2. Changes before the closing run
=================================

2.1 The router's own commands
-----------------------------

The layout scripts called commands and options that only the router has: the two named in the earlier records
(``repair_routed_timing``, ``set_extraction_rules_file``), and, read against OpenROAD's Tcl sources command by
command, eight more commands and options (the floorplan's rows and sites, track alignment, per-net layers, two
reports, the clock tree's skew bound, extraction for the timer and the wiring check). Each now stands in a
procedure or hook under ``tools/`` that the scripts source by name, and a stage stops when the name is not set
(``tools/README.rst`` lists them). The global-route bound, which reads the router's own overflow message, moved
with them. The same commands run in the same order, so the tile's rebuild through the new files gave the stage
figures of the build before it to the tenth of a picosecond (+5.8 ps SS setup and +12.5 ps FF hold when routed).
Two items stay undecided and are listed there.

2.2 Scan enable before routing
------------------------------

Both modes' constraints hold ``scan_en`` constant, so the timer checked no limit on its nets, and only the
placement's repair (with the enable counted in) ever buffered them. The fourth layout's sign-off found 38 of its
pins over their slew limit. The enable is now freed for every repair of limits before routing: after placement,
after the clock tree and at global route. On the fourth layout's global route the free enable's nets read
0.372 ns at a tile's ``scan_en`` pin, as after routing (0.366 ns in sign-off), so the repair there sees the real
load. The port has no input delay, so freeing it times no new path. At the rebuilt top's global route the repair
resized 41 cells and added 46 buffers on 43 nets; at the tile's, 3 and 3.

.. table:: Scan enable's tree, routed, with the enable free (the flow's extraction, SS)

   ==================  ===============================  ===============================
   Figure              Fourth layout (fdb39ce)          Rebuilt top (4f6a832)
   ==================  ===============================  ===============================
   Pins over limit     38 (ECO before), 38 (sign-off)   0
   Worst ``SE`` pin    0.375 ns against 0.32            0.270 ns against 0.32
   Worst tile pin      0.372 ns against 0.303           0.196 ns against 0.303
   ECO stage           2 cells resized, 2 buffers       no cell changed, 0 violations
   ==================  ===============================  ===============================

The ECO stage on the routed database stays in the flow. On the rebuilt top it found no pin over a limit with the
enable free, changed no cell, and its detailed-route pass left timing as routed (+53.2 ps SS setup, +11.7 ps FF
hold).

2.3 Global route
----------------

The first global route of each level now only gives the repair its wires (``-allow_congestion``); the route after
the repair, which detailed routing starts from, stays held to the level's bound. On the rebuilt top the first
route ended 13 tracks over on 13 gcell edges at the bus turn beside the east leg's entry box (x 136 to 153 um,
y 124 to 147 um), and stopped the stage under the old rule; after the repair and the incremental update 4 tracks
stood over on 4 edges, all with free tracks, within the bound of 8. The tile shares the rule with a bound of 2: its
route after repair leaves one edge one track over.

2.4 Own checks
--------------

``check_utilization.py`` and ``check_floorplan.py`` read ``signoff/pending`` (``--pending``): a failing item
listed under a key without a colon prints OPEN and does not fail the step, and a listed item that passes fails it
as a stale row. With ``tests/cases/pending/utilization_listed`` the tile, which meets its target, exits 1.
``flat_timing.tcl`` now fails a corner with negative setup or hold in the whole design or in a tile loop: with
``tests/cases/flat_timing/tight_clock.sdc`` (250 ps more setup and 150 ps of hold uncertainty) it read -231.2 and
-108.7 ps at SS and -10.8 and -130.3 ps at FF, and exited 1 at both. The floorplan check's scan trace stopped at a
chain of clock inverters (CKINVDC) that the repair placed on chain 5 of the rebuilt top, and reported chain 5
broken and 165 flops on no chain; it now passes CKINVDC as an inverter, and all 17 chains trace.

2.5 CI
------

The top's mutant check builds one proof model of the flat design before any mutant runs: 18 minutes and 25 GB on
its own, the bulk of CI's 26 to 32 minutes. CI now leaves the top's mutants to its whole sign-off and keeps lock,
design and bench at both levels and the tile's mutants. A fresh clone of cec9071 on the idle machine ran
``.ci/run`` in 6 min 27 s (9 of 9 steps pass). A fresh clone of 52d066a, after the bench gained the start-timing
frames, ran it in 2 min 44 s on the idle machine (9 of 9 steps pass).

2.6 Loop report
---------------

The flat timing's best-select figure (+724.5 ps at SS on the rebuilt top and the earlier layouts) was not the loop.
The loop closes at the enable of the best registers' own clock gate, and a search from those registers to
themselves found only the scan hop into an SI pin. The loop now ends at the gate's ENA pin and the accumulator loop
at its registers' D pins, and each row names the worst path (commit c6d3d7f). On the closing layout the best-select
loop reads +166.4 ps at SS and +548.1 ps at FF, and the accumulator loop +134.7 ps and +507.7 ps, with hold +79.7 ps
at SS once the chain hops are left out.

.. table:: Loop figures at SS before and after the fix, same layout

   ===========  =================================  ===============================
   Loop         Before (to the loop's registers)   After (to the closing pin)
   ===========  =================================  ===============================
   Accumulator  +134.7 ps, hold +44.2 ps           +134.7 ps, hold +79.7 ps (D)
   Best select  +724.5 ps, hold +53.1 ps (SI pin)  +166.4 ps, hold +165.9 ps (ENA)
   ===========  =================================  ===============================

3. Rebuilt layouts
==================

Both levels were laid out again from synthesis with the changes above (commit 4f6a832, 8 threads). The tile's
stages gave the figures of its build before the move of the commands; its sign-off slack, electrical and clocks
checks passed on it (6.1 ps SS setup, 13.0 ps hold). The top's stages are listed below.

.. table:: Stages of the rebuilt top

   ==============  ========  ==============  ============  ============  ====================================
   Stage           Time (s)  SS setup (ps)   SS hold (ps)  FF hold (ps)  Other
   ==============  ========  ==============  ============  ============  ====================================
   Placement       145       +64.5           -             -             -
   Clock tree      34        +28.2           -             -             13 SRAM buffers, no group moved;
                                                                         port registers -4.8 to +7.8 ps
   Hold repair     8         +17.8           +31.4         +10.0         1,740 hold buffers
   Global route    32        +60.9           +37.0         +13.6         first route 13 tracks over, after
                                                                         repair 4 on 4 edges, free;
                                                                         1,864 hold buffers
   Detailed route  362       +53.2           +31.2         +11.7         69,281 violations in round 0, none
                                                                         at the end
   ECO             40        +53.2           +31.2         +11.7         no violation with scan_en free
   Fill, DEF       18        +53.2           +31.2         +11.7         wiring check: 0 faults
   GDS             195       -               -             -             -
   ==============  ========  ==============  ============  ============  ====================================

Against the fourth layout (routed +28.5 ps SS setup, +11.7 ps FF hold), setup gained 24.7 ps and hold stayed.
The placement differs from the fourth layout's from its first step, because the tile's timing views changed with
the tile's rebuild: the clock's mean arrival at the port registers came out at 557.0 ps, against 511.9 ps before.
Flat timing with the twelve tiles' parasitics (``make skip_predictor.flat_timing``) read +18.8 ps setup and
+33.3 ps hold at SS and +239.2 and +11.7 ps at FF, every tile's accumulator loop +134.7 ps at SS. Its best-select
figure of +724.5 ps was a scan hop, not the loop (section 2.6). A sign-off run of slack and electrical alone (6 jobs) passed 36 of 36 and 13 of 13 items; its
clocks check was stopped unfinished to start the closing run.

4. The closing run
==================

4.1 First closing run, d83a4da
------------------------------

A fresh clone of d83a4da, with ``build/`` a link to an empty folder, ran ``make -k signoff`` alone on the machine
in 82 min 13 s (353 min of CPU). Every stage gave the rebuilt layouts' figures to the tenth of a picosecond. The
tile's whole sign-off passed, and every own check of both levels passed but utilization, which is listed:

::

    SIGNOFF PASS sad_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL skip_predictor (not signed off): 28 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, faults, record
    ERROR rtl          0 of 1 items passed, 321 s
            error run: read_slang: yosys exited with -9: no output

The kernel's out-of-memory killer ended the rtl check's reader 4.4 minutes after it started. Its log lists what ran
then: the rtl reader at 21.1 GB, the mutation check's proof model at 18.9 GB, the sign-off process itself at 8.0 GB
and a layout reader at 1.0 GB, against 47 GB. The sign-off command starts every check at once and hands its cores
to tool runs one core each, and it budgets memory for layout readers only, so these two readers start within a
minute of each other whatever the job count above one. A reader of the rtl check alone on the idle machine passed
21 GB within five minutes. With one job, the tool runs of the top's sign-off add up to about 400 minutes (DRC 214,
mutants 73, gate simulation 54), which no session holds. The machine was therefore given a swap file of 32 GB on
its local disk for the run that follows, so that the two readers can stand side by side. That is a change to the
machine, not to the project, and the README states it as a need of the top's sign-off.

The 28 checks that ended passed, with the figures that the release run repeats (section 4.2).

4.2 Release run, 52d066a
------------------------

A fresh clone of 52d066a, with ``build/`` a link to an empty folder and the swap file in place, ran ``make
signoff`` and then ``make handoff`` alone on the machine. Its layouts are those of the first closing run and of the
rebuild at 4f6a832 to the tenth of a picosecond: the commits between them change the bench, the flat timing's loop
report and the hand-off targets, not the layout. The verdict lines are these:

::

    SIGNOFF PASS sad_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS skip_predictor: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  rtl          6 of 6 items passed, 1033 s
    PASS  mutants      2 of 2 items passed, 2547 s

During the top's run both readers stood side by side at about 19 GB each, and a sample 13 minutes in found 14 GB
of swap in use.
The top's sign-off took 3,388 s of wall time against 3,465 s in the first run, its power check 2,263 s against
1,469 s.

.. table:: Sign-off figures of the release run

   ====================================  =======================  ====================================
   Figure                                ``sad_tile``             ``skip_predictor``
   ====================================  =======================  ====================================
   Setup slack, SS / TT / FF (``func``)  +6.1 / +66.3 / +99.0 ps  +73.5 / +192.4 / +257.9 ps
   Hold slack, SS / TT / FF (``func``)   +26.5 / +19.0 / +13.0    +34.1 / +22.3 / +12.0 ps
   Setup slack, SS (``shift``)           +5,770.3 ps              +521.8 ps
   Port registers' clock spread, SS      12.8 ps                  29.9 ps (``clk``), 3.4 ps (``pclk``)
   IR drop, VDD / VSS                    0.28% / 0.29%            1.57% / 1.68%
   Power, workload, TT                   11.17 mW                 248.6 mW
   Placed cells, cell area               19,756, 3,045.8 um2      40,491, 5,305.7 um2
   DRC markers, router violations        0, 0                     0, 0
   Mutants caught, all / control         29 of 30, 19 of 20       29 of 30, 20 of 20
   ====================================  =======================  ====================================

The top's mutation check caught mutant 6 with the edges run; mutant 21 survives. The tile's survivors are 5 and
109. The project's own checks of the release run gave the figures below.

.. table:: Project checks of the release run

   ==================================  ===========================================================================
   Check                               Result
   ==================================  ===========================================================================
   Flat timing, SS                     +18.8 ps setup, +33.3 ps hold; PASS
   Flat timing, FF                     +239.2 ps setup, +11.7 ps hold; PASS
   Loops, SS, every tile               accumulator +134.7 ps, best select +166.4 ps
   Latency                             14 cycles on all 132 CTUs against 16; PASS
   Scan shift, tile                    4 chains of 861 flops, 925 bits each; PASS
   Scan shift, top                     17 chains, 2,906 to 2,907 flops and 237 ``pclk`` flops, no bit wrong; PASS
   Reset, tile and top                 outputs known after each reset from X; PASS
   Clock report, top, SS               ``clk`` 312.9 to 550.7 ps (mean 529.3), ``pclk`` 170.1 to 178.6 ps
   SLVT share                          tile 9.2%, top 9.3%; PASS
   Utilization                         tile 64.2% placed; PASS. Top 11.1% in the final layout; OPEN, listed
   Floorplan, top                      7 of 8 items pass, utilization listed as open
   Hand-off SDC read back              same slack at SS for all four files; at FF the top's ``func`` file reads
                                       +234.19 ps setup against +252.45 ps, the tile's +101.95 against +96.51 ps
   ==================================  ===========================================================================

5. Not run or open
==================

- The top's starting utilization misses the specification's 52% (12.7% after placement, 11.1% in the final
  layout), as the outline bound shows it must with this floorplan. It is listed in ``signoff/pending``.
- The top's sign-off needs more than the machine's 47 GB at any job count above one, because two readers of about
  20 GB run side by side. The release run had a 32 GB swap file; a run without one failed rtl (section 4.1). No
  configuration setting of the sign-off command orders or limits those readers.
- The hand-off SDC gives the project's slack at SS only. At FF its reference register differs from the one that the
  project's constraints choose there: the top's ``func`` file reads 18.3 ps less setup slack, and the tile's 2.5 ps
  less hold slack and 5.4 ps more setup slack.
- The kill of top mutant 6 rests on the sign-off's mutation check of the release run and on the bench runs of Run
  record: surviving mutants of the top; the held-record target check of the bench was not seen to fail.
