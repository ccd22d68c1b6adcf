==================================================
Run record: surviving mutants of the tile
==================================================

1. Purpose
==========

The mutation check of the tile's sign-off passed its bars but left three mutants alive. This record gives, for each
of them, the behaviour that the mutant changes, the bench run that now catches it, and the evidence. A mutant that no
test within the tile's defined behaviour can catch is listed with the reason. The tile's defined behaviour is that of
Skip Predictor Interface, section 14, and Skip Predictor Specification, sections 4 and 10.2. Neither the RTL nor the
mutant draw was changed.

2. Survivors
============

The survivors are listed below as the mutation check reported them.

.. table:: Surviving mutants

   ======  =======  ==========================  ==========================================================
   Mutant  Draw     Place                       Change
   ======  =======  ==========================  ==========================================================
   5       all      ``rtl/clock_gate.sv:13``    ``u_lower_gate.enable`` stuck at 1 at pin ``ENA`` of its
                                                clock gate cell
   96      control  ``rtl/sad_tile.sv:138``     ``s1_valid`` stuck at 1
   109     control  ``rtl/sad_tile.sv:181``     ``s2_valid`` stuck at 1 as the condition of the ``s3_row``
                                                update
   ======  =======  ==========================  ==========================================================

3. Method
=========

Each mutant was built as a copy of the RTL under ``build/tile_mutants/`` with one line edited. Mutant 5 ties the
``enable`` input of ``u_lower_gate`` to 1, which is the same as its clock gate cell's ``ENA`` pin stuck at 1 in that
instance alone. Mutant 96 replaces ``s1_valid`` by 1 at both of its loads, the ``s2_valid`` register and the enable of
``u_diff_gate``. A second copy with the ``s2_valid`` load alone was also run. Mutant 109 replaces the condition
``s2_valid`` of the ``s3_row`` update by 1.

The bench was built in Verilator with ``--binary --timing``, as the sign-off builds it, and run with
``+period_ns=0.943``. The runs that decide a kill were repeated in the simulator from seeds 1 to 4. Before any bench
change, all three mutants passed all five existing runs (``case=stream``, ``edges``, ``ties``, ``predictor`` and
``reset``) in Verilator.

4. Mutant 96, killed by run ``case=idle``
==========================================

4.1 Behaviour changed
---------------------

With ``s1_valid`` held high, the valids of stages S2 to S4 stay high in every cycle after reset, idle or not. A round
end then follows every cycle with ``op_row_last`` high, and a result every cycle with ``op_row_last`` and
``op_ctu_last`` high together. While op_valid is low, the tile must ignore the row markers, since they describe the
row that op_valid announces (Skip Predictor Interface, section 14). The existing runs drove all four markers low in
every idle cycle, so the false round ends never arose.

4.2 Test
--------

The bench now reads an optional ``idle`` line from a case file. With ``idle noise``, every cycle without op_valid,
including those in reset, drives ``op_row_first``, ``op_row_last``, ``op_ctu_first`` and ``op_ctu_last`` with random
values, as it already did the pixels and predictor pins. The existing case files are unchanged. The new case
``idle`` holds nine CTUs after gaps of 12, 1, 2, 3, 16, 0, 5, 9 and 40 cycles, with an idle reset of 6 cycles after
the seventh CTU's result and a tail of 24 idle cycles. Its results come from the tile model, as in the other runs.
The bench's checks are unchanged: each result is compared with the model in the cycle it is due, ``res_valid`` must
be low in every other cycle, and the best outputs must hold in every cycle in which no round result arrives.

4.3 Evidence
------------

The outcome of run ``case=idle`` on the mutant and on the RTL is listed below.

.. table:: Run case=idle on mutant 96 and on the RTL

   ==========================  ===========  ====================================================================
   Design                      Simulator    First message
   ==========================  ===========  ====================================================================
   Mutant 96                   Verilator    ``BENCH FAIL: cycle 21: res_valid is 1 with no result due``
   Mutant 96                   Simulator    ``BENCH FAIL: cycle 16: res_best_* or res_quad_* changed in a cycle
                                            in which no round result arrived`` (seed 1, cycle 16 or 17 with
                                            seeds 2 to 4)
   Mutant 96, S2 load alone    Verilator    ``BENCH FAIL: cycle 21: res_valid is 1 with no result due``
   RTL                         Verilator    ``BENCH PASS``, 9 results checked in 9,359 cycles
   RTL                         Simulator    ``BENCH PASS`` with seeds 1 to 4
   ==========================  ===========  ====================================================================

The mutant fails in the first idle gap after reset and again in later gaps. The run stops at its tenth failure.

5. Mutants 5 and 109, not killed
================================

5.1 Reason
----------

Both mutants change the tile only when op_valid falls inside a round. Skip Predictor Specification, section 4,
states that rounds and CTUs run back to back, that row 0 of the next round follows row 15 in the next cycle, and
that bubbles fall only between CTUs. Section 10.2 repeats that bubbles never fall inside a round. With that
stimulus, neither mutant can change any output of the tile, for the reasons below. The sign-off's own proof sets a
mutant aside only when no input at all tells it apart, and a bubble inside a round does, so both stay survivors
there.

Mutant 5 clocks the two lower quadrant accumulators of every candidate in every cycle. Their value reaches the ports
only through the hold registers, which load at a round end, when row 15 is in S4. In a legal round, rows 8 to 15 pass
S3 in eight consecutive cycles just before that load, and the real gate is open in each of them. Row 8 restarts the
accumulators, so their value at the load no longer depends on anything loaded before row 8. The extra clock edges fall
in rows 0 to 7 and in idle cycles, and the one in the cycle of the round end comes at the same edge as the hold load,
which takes the value from before it. The hold registers, and so every output, are therefore equal in both designs.
With ``scan_en`` high the test enable opens the gate in both designs alike. The mutant changes power alone, by
clocking 2C = 20 registers of 14 bits in the cycles of rows 0 to 7 and in every idle cycle.

Mutant 109 lets ``s3_row`` count in cycles without a row in S2. With ``scan_en`` low, the row count is read only
together with ``s3_valid``, by the enables of the upper and lower accumulator gates, by the accumulators' restart
(which acts only when their gate is open) and by the update of ``s4_round_zero``. In a cycle with ``s3_valid`` high,
``s3_row`` was loaded at the edge before, in both designs, from the same expression. Row 0 of every round carries
``op_row_first`` and loads 0, and each later row of the round follows the one before without a gap, so it adds 1 to
a count that was itself loaded from a valid row. Both designs reset the count. The counts therefore agree in every
cycle in which they are read, and the outputs are equal.

5.2 Probe outside the specification
-----------------------------------

To confirm that an in-round bubble is the only difference, a copy of the bench under ``build/tile_mutants/probe/`` was
given a 3-cycle bubble before one row of the first CTU and run in Verilator. Its results are listed below. The probe
is not part of the bench, because the specification excludes its stimulus.

.. table:: Bubble of 3 cycles before one row of the first CTU

   ========  ===================  ==================  ===============  =======================================
   Case      Bubble before row    Place in round      Design           Result
   ========  ===================  ==================  ===============  =======================================
   stream    3                    round 0, row 3      RTL              ``BENCH PASS``
   stream    3                    round 0, row 3      Mutant 5         ``BENCH PASS``
   stream    3                    round 0, row 3      Mutant 109       ``res_best_sad is 0, expected 19586``
   stream    16                   round 1, row 0      all three        ``BENCH PASS``
   stream    90                   round 5, row 10     RTL, mutant 5    ``BENCH PASS``
   stream    90                   round 5, row 10     Mutant 109       ``res_best_sad is 9905, expected 19586``
   edges     1,008                round 63, row 0     all three        ``BENCH PASS``
   edges     1,011                round 63, row 3     RTL, mutant 5    ``BENCH PASS``
   edges     1,011                round 63, row 3     Mutant 109       ``res_best_sad is 277, expected 419``
   edges     1,018                round 63, row 10    RTL              ``BENCH PASS``
   edges     1,018                round 63, row 10    Mutant 5         ``res_best_sad is 500, expected 419``
   edges     1,018                round 63, row 10    Mutant 109       ``res_best_sad is 207, expected 419``
   ========  ===================  ==================  ===============  =======================================

Mutant 5 shows only for a bubble before one of rows 9 to 15 of a round whose SADs decide a best, and mutant 109 for a
bubble before any row but row 0. A bubble before row 0 of a round leaves both equal to the RTL. The RTL computes the
expected results with every bubble tried, so a run with bubbles inside rounds would catch both mutants if the
specification ever allowed them.

6. Bench on the RTL
===================

All six runs were run on the RTL of commit 0aec810 at the end. Their results in Verilator and in the simulator,
with seed 1, are listed below.

.. table:: Tile bench on the RTL

   ===============  ======  ========  ==============  ==============
   Run              CTUs    Cycles    Verilator       Simulator
   ===============  ======  ========  ==============  ==============
   case=stream      10      10,331    ``BENCH PASS``  ``BENCH PASS``
   case=edges       7       7,257     ``BENCH PASS``  ``BENCH PASS``
   case=ties        10      10,279    ``BENCH PASS``  ``BENCH PASS``
   case=predictor   12      12,337    ``BENCH PASS``  ``BENCH PASS``
   case=reset       8       7,737     ``BENCH PASS``  ``BENCH PASS``
   case=idle        9       9,359     ``BENCH PASS``  ``BENCH PASS``
   ===============  ======  ========  ==============  ==============

Each run takes under 0.1 s of simulation in Verilator, well inside the bench's budget of 10 s. The sign-off's design
and bench checks (``signoff run signoff/sad_tile.toml --only design,bench -j 3``) passed 14 of 14 and 9 of 9 items,
with all six runs at ``BENCH PASS``. The whole sign-off, and with it its mutation check, was not run for this record.
A case file whose ``idle`` line holds a value other than ``zero`` or ``noise`` was seen to stop the bench with an
unparsed line.

7. Open points
==============

The following points remain open:

1. Mutants 5 and 109 stay survivors of the mutation check, for the reason of section 5.1.
2. Skip Predictor Interface, section 14, does not state in words that the row markers are read only with
   ``op_valid``. Run ``case=idle`` relies on that reading, which the port table's functions imply.
