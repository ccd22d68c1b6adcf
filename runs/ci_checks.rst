=========================================================
Run record: coverage, mutants and floorplan targets in CI
=========================================================

1. Result
=========

CI now runs coverage at both levels and holds the top's floorplan, as CI builds it, to its floorplan targets. The
top's mutants are not run in CI, because they alone take longer than the whole of CI may, and they are listed in
``tb/pending`` as ``ci_top_mutants``. A fresh clone of 9926ef9, with ``build/`` a link to an empty folder and an
empty HOME, ran ``.ci/run`` in 8 min 20 s on the shared machine and passed 18 of 18 steps.

2. Measurements
===============

Each check was run alone on the sources of f31bff5 under ``/usr/bin/time -v``, on the 15-core machine beside other
runs. Memory is the peak resident size of the largest process. The figures are listed below.

.. table:: Run time and memory of the checks added to CI

   ============================================================  =====  ===========  =======  =======
   Run                                                           Cores  Time         Memory   In CI
   ============================================================  =====  ===========  =======  =======
   ``sad_tile_fast`` coverage                                    2      12 s         0.34 GB  yes
   ``skip_predictor_fast`` coverage                              2      59 s         0.75 GB  yes
   ``sad_tile_fast`` lock, design, bench, coverage and mutants   2      1 min 41 s   0.82 GB  yes
   ``skip_predictor_fast`` lock, design, bench and coverage      2      1 min 19 s   0.80 GB  yes
   ``skip_predictor_fast`` mutants                               4      29 min 16 s  37.1 GB  no
   ``skip_predictor_fast`` mutants                               6      27 min 34 s  37.1 GB  no
   ============================================================  =====  ===========  =======  =======

In CI each level's coverage runs apart from its other groups, in the same lane.

The top's mutant check first builds one proof model of the flat design on one core, which took 17 min 36 s and
18 min 7 s in the two runs and holds the 37.1 GB. Its mutant runs and proofs follow on the cores given. No share of
CI's six cores brings the check under 20 minutes. Both runs passed the bars, with survivors 16
(``status_crossing`` taken flag inverted), 22 (``config_crossing`` settled flag inverted) and control 107.

3. Floorplan targets at the floorplan
=====================================

The floorplan check judged a placed DEF only. With ``--stage floorplan`` it now reads the DEF of the top's
``1_floorplan.odb`` (``make skip_predictor.floorplan_checks``) and holds the outline, keep-outs, pin sides, macro
orientation, pin edges and routing layers. Utilization and scan chains need the placed design and are printed as not
held. The whole check still runs on the final top in ``make signoff``. On the top's floorplan at 609813d:

::

   keep-outs: 25 macros, keep-out 1.08 1.08 1.08 1.08 um: 0 cells inside, 0 cells outside the outline
   pin sides: signal pins: 101 on bottom, 296 on left, 80 on notch
   macro orientation: 25 macros in their set orientations
   check_floorplan: PASS (6 of 6 items pass at the floorplan, 0 listed as open)

Each case under ``tests/cases/floorplan`` is a sed edit of that DEF, and ``make skip_predictor.floorplan_cases``
needs the item named on its first line to fail. The three cases were rejected:

::

   rejected tests/cases/floorplan/clk_on_bottom.sed: pin sides: FAIL, pin clk is on bottom, not left
   rejected tests/cases/floorplan/tap_in_keepout.sed: keep-outs: FAIL, PHY_EDGE_ROW_0_1_Left_2307 lies in the keep-out of u_tile_0
   rejected tests/cases/floorplan/tile_turned.sed: macro orientation: FAIL, macro u_tile_0 stands S, not one of R0 MX

Two scratch cases were also run and not committed: one that moves ``clk`` along the west edge passed the check, so the
target failed, and one that changes nothing failed the target too.

4. CI run
=========

The steps of the fresh-clone run that this work added or changed are listed below with their times.

.. table:: Added steps in the run of 9926ef9

   ====================================  ========
   Step                                  Time
   ====================================  ========
   ``sad_tile_fast.function``            143 s
   ``sad_tile_fast.coverage``            14 s
   ``skip_predictor_fast.function``      76 s
   ``skip_predictor_fast.coverage``      71 s
   ``skip_predictor.floorplan_checks``   6 s
   ``skip_predictor.floorplan_cases``    7 s
   ====================================  ========

The lanes of both levels ended within 2 min 40 s, and no process of the run rose above 0.72 GB. The layout steps set the run's length, led by the early sign-off
of the synthesized top (196 s) and of the placed tile (118 s), and the tile's views (114 s).

5. What failed or was not checked
=================================

- The top's mutants are not run in CI (section 2).
- Mutant 16 of the top survived on the sources of f31bff5, which lacked the status test of commit 14057cf. In the
  release 1.5 run that test catches it (Run record: the status crossing repair (release 1.5), section 5).
- CI does not place the top, so its utilization and scan chains are held only in ``make signoff``.
- The floorplan cases name ``u_tile_0``, ``clk`` and the first tap cell of the DEF. A floorplan change that moves
  them away leaves a case that changes nothing, which fails the step.
