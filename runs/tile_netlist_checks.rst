===========================================
Run record: tile checks beyond sign-off
===========================================

1. Purpose
==========

The sign-off command traces no scan chain and does not judge a netlist in four states, so the project runs these
on the routed tile itself (``make sad_tile.final_checks``, on the layout of commit fb72d40). Both simulations read
the routed netlist ``build/tile/final/sad_tile.v`` with the kit's cell models, which ``scripts/sim_netlist.py``
lists where they lie in the platform. The kit models RVT cells only, so a run-time copy of the netlist names every
LVT and SLVT cell by its RVT twin.

2. Scan shift
=============

``scripts/scan_shift.py`` builds ``tb/sad_tile_scan_tb.sv`` in Verilator, holds ``scan_en`` high and shifts a
pseudo-random stream through all four chains for twice the longest chain and 64 bits more. Every bit that leaves a
chain is compared with the bit sent a chain's length earlier, inverted where the chain's length is odd, as the
stitching report gives it.

The first run failed on chains 2 and 3 with about half of their bits wrong:

.. code-block:: text

   scan_shift: SCAN FAIL: chain 3 bit 0: scan_out 1, expected 0
   scan_shift: SCAN FAIL: chain 2 bit 2: scan_out 1, expected 0
   scan_shift: SCAN FAIL: 920 wrong bits

The placed chains were correct: ``check_floorplan.py`` traced 4 chains of 861 flops in the final DEF, in the
stitched order. The kit's models have no delay, so a flop behind one of the tile's clock gates sees its edge some
evaluation steps after a flop on the free clock. Where a chain passes from the free clock to a gated one, the later
flop took its neighbour's new value and the chain lost bits. The copy of the netlist now passes each flop's output
through an assignment 10 ps after the edge, as the real cell's clock-to-output delay does, and the run passed.

To see the check fail on a real fault, the scan input of flop 430 of chain 1
(``g_cand[2].u_quads.lower_acc[24]$_DFF_P_``) was tied to 0 in a copy of the netlist. Chain 1 then failed and the
others passed. The results are given below.

.. table:: Scan shift runs

   ==================================  ==============  ==================================
   Netlist                             Wrong bits      Chains
   ==================================  ==============  ==================================
   Routed, zero-delay flops            920             2 and 3 fail
   Routed, flops delayed by 10 ps      0               4 of 4 pass, 925 bits each
   Chain 1 cut at flop 430             465             chain 1 fails, 0, 2 and 3 pass
   ==================================  ==============  ==================================

A Verilator build takes about 2.5 minutes on 8 threads without optimization, and the run under a second.

3. Reset in four states
=======================

``tb/sad_tile_reset_tb.sv`` runs the routed netlist in the simulator in four states, from every flop unknown. The
data, predictor fields and scan inputs stay unknown throughout, and only the valid inputs are held low. After an
8-cycle reset, ``res_valid`` must be known in each of 64 idle cycles.

The first version of the bench also held ``res_pred_valid`` to this and failed, since that output stays unknown
until the first CTU:

.. code-block:: text

   RESET FAIL: cycle 0 after release: res_valid 0, res_pred_valid x
   RESET FAIL: 64 cycles with an unknown control output

``res_pred_valid`` is written only when the predictor's round is captured, behind its own clock gate and without a
reset, like ``res_pred_sad``. The interface gives it as a field of the result, and the top's result merge reads it
only behind its data gate, which opens on a tile's ``res_valid``. It is therefore a result field and not a control
output, and the bench now counts its unknown cycles without failing on them. ``res_valid`` is the tile's one
control output. The runs are listed below.

.. table:: Reset runs

   ==================  =========================================  ==========================================
   Reset               ``res_valid``                              ``res_pred_valid``
   ==================  =========================================  ==========================================
   8 cycles            known in 64 of 64 cycles, PASS             unknown in 64 of 64 cycles, counted
   1 cycle             known in 64 of 64 cycles, PASS             unknown in 64 of 64 cycles, counted
   none                unknown in every cycle, FAIL               unknown in 64 of 64 cycles, counted
   ==================  =========================================  ==========================================

4. Clock tree
=============

``flow/clock_report.tcl`` reads the final database with one corner a session and reports each register's clock
arrival after extraction. The figures at each corner are given below. The skew that ``report_clock_skew`` gives
(173 ps at SS) is between a register and the clock pin of a clock gate, which the tree clocks early by design. The
sign-off command measured 21.8 ps of skew between registers and 12.9 ps at the port registers.

.. table:: Clock insertion delay of the routed tile

   ======  =========  =============================  ==========  ==========
   Corner  Registers  Insertion delay                Mean        Spread
   ======  =========  =============================  ==========  ==========
   SS      3,444      195.5 to 215.5 ps              204.6 ps    20.0 ps
   TT      3,444      137.9 to 150.8 ps              144.4 ps    12.9 ps
   FF      3,444      105.3 to 117.2 ps              111.5 ps    11.9 ps
   ======  =========  =============================  ==========  ==========

5. Threshold flavours and utilization
=====================================

The final netlist and DEF hold 19,756 standard cells: 5,337 LVT (27.0 %), 12,590 RVT (63.7 %) and 1,829 SLVT
(9.3 %), against the cap of 35 % SLVT. Utilization of the final design is 64.2 % (3,071.6 of 4,781.8 um2, taps
included), within the floorplan's target of 58 % and ceiling of 68 %. Both checks passed.
