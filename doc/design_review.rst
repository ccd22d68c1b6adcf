=============
Design Review
=============

1. Method
=========

The plan of the skip predictor was reviewed before any design work, with the requirements and the plan as the only
inputs. The review worked concrete cases through the plan step by step, for ordinary traffic through the units, for
limits, errors and mode changes, and for the budgets, and it recomputed the budgets. Only faults that could be shown
with a failing case were reported. The plan was then fixed, and no requirement was eased by the fixes.

A second review found the cases SR-1 to SR-6. Their fixes are in the plan and in Skip Predictor Interface, and the
specification lists them as settled cases (Skip Predictor Specification, section 12).

2. Findings
===========

The findings are listed below with their failing case, severity, fix and the run that covers them. The testbench
runs named here all passed in the sign-off command's bench and gatesim checks of the release run (commit 52d066a),
and the layout checks named are those of the same run (Run record: closure of both levels).

.. list-table:: Review findings
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Pre-analysis recentres the window in mid-row. At C = 10 the recentred CTU needs nine new columns while two
       banks are free, so it starts 576 cycles late. A row start and one recentre in 40 CTUs give
       (40 x 1,024 + 2 x 576) / 40 = 1,052.8 cycles per CTU, above 1,040.
     - High
     - The window is recentred only at a row start and slides one column for every other CTU. A CTU's own
       predictor SADs are taken where the predictor falls, or marked invalid outside the range.
     - ``+test=predictors``, with predictors that change in mid-row and predictor SADs one either side of the
       threshold, and ``+test=workload``, which measured 1,038.4 cycles per CTU over 40 CTUs with a row start.
   * - DR-2
     - At C = 10 nine columns are read. With one refilling bank, 8 x 80 + 16 = 656 cycles load after the row's
       last CTU, above 600, and 40 CTUs with a row start take 1,040.4 cycles per CTU.
     - High
     - C = 10 has eleven banks, two of them refilling, so at most seven columns and the block (576 cycles) load
       after the last CTU. The first columns load during that CTU.
     - ``+test=workload``, which measured a preload of 576 cycles after the row's last CTU. C = 10 was set by Run
       record: first synthesis and CANDIDATES.
   * - DR-3
     - Tile clock gates enabled by the input stage's valid close when the valid falls, while rows 14 and 15 and
       the round-63 best update are still in the pipeline. Offset +31 is never searched for the last CTU of each
       row.
     - High
     - The valid travels down the tile's pipeline, and each register group is gated by the valid of its own stage.
     - ``+test=edges``, with the best vector at +31 on the last CTU of every row and at the end of the stream, and
       the tile testbench's ``+case=edges``.
   * - DR-4
     - In a frame of 17 CTU rows, row 16 waits for a partner row that never comes, and row 0 of the next frame waits
       for decision entries that row 16 still holds. The scheduler deadlocks.
     - High
     - The descriptor carries frame-start and last-row flags, and a lone last row is issued alone, in order.
     - ``+test=edges``, with frames of one and of three rows, each followed by another frame.
   * - DR-5
     - A boundary register on ``scan_en`` is itself on a chain, so in shift the scan data toggles the scan enable and
       the test enable of every clock gate in the tile.
     - High
     - ``clk`` and ``scan_en`` are not registered at the tile boundary, and ``scan_en`` reaches the flops and gates
       through a buffer tree.
     - The scan shift simulations through the tile's four chains and through all 17 chains of the routed top, in
       the release run (``make signoff``).
   * - DR-6
     - The last checks of a frame return after its last decision and after the next frame has started. A frame
       evaluated at its end once all its checks have returned is never evaluated, and with all-skip content the
       threshold never rises.
     - Medium
     - Each check result carries the frame tag of its decision. The controller counts outstanding checks and
       misses per frame and evaluates a frame after its checks have returned, with effect from the next frame
       start. A frame does not start before the frame two before it has been evaluated.
     - ``+test=thresholds``, ``+test=random`` and ``+test=stress``, with check results returned late, after later
       frames have started, and frames in which every CTU is a predicted skip.
   * - DR-7
     - T >> 6 is 0 for T below 64, so a skip threshold lowered to 62 never rises again, and T + (T >> 6) overflows
       16 bits near 65,535.
     - Medium
     - The raise is ceil(T / 64), computed in 17 bits and clamped to the ceiling.
     - ``+test=thresholds``, at T = 62 with no misses (it rises to 63) and at T = 65,535 with the largest scale.
   * - DR-8
     - With three tile chains in each top chain, the register file's ``pclk`` flops share chains with ``clk`` flops,
       and the hop between the two trees is an untimed hold risk in shift.
     - Medium
     - Chain 16 holds the ``pclk`` flops alone, and no chain crosses clocks.
     - The sign-off slack check of both levels in the ``shift`` mode at every corner (top: +521.8 ps setup and
       +12.0 ps hold at the worst corner), and the scan shift simulation of the routed top, in which chain 16 holds
       the 237 ``pclk`` flops alone, all in the release run.
   * - DR-9
     - The top's registers (about 4,600 cells), bank rotation (about 3,600), reduction (about 4,600) and SRAM hold
       buffers give 18,000 to 19,000 cells before control, above the planned 16,000.
     - Medium
     - The planned size is corrected from the first synthesis and is neither padded nor cut. The outline is derived
       at RTL freeze from the measured cell area at 52%.
     - Run record: first synthesis and CANDIDATES, with the cell count per unit. The top's own logic measured
       23,630 cells at C = 10 there and 23,452 in the release run, above the expected 18,000 to 19,000, mostly in the
       wider operand broadcast and result reduction.
   * - SR-1
     - With ``CHECK_INTERVAL`` at 16, a frame with fewer than 16 predicted skips issues no check. A frame evaluated
       only when its last check returns is then never evaluated, so a threshold that has fallen that far never rises.
     - Medium
     - Each frame is evaluated once, in frame order, when its last record has been issued and none of its checks is
       outstanding. A frame without checks counts as having no misses.
     - ``+test=thresholds``, with a frame that issues no check after a frame that lowered the threshold (60 rises to
       61).
   * - SR-2
     - A core reset in mid-frame with the register file running left the core's copy of the configuration and the
       half-done handshakes undefined. A register file reset alone left it open whether its reset values reach the
       core.
     - High
     - Both crossings restart. After a core reset the core reloads the whole configuration before it accepts a
       descriptor. After a register file reset the reset values apply from the next frame start.
     - ``+test=core_reset``, ``+test=apb_reset`` and ``+test=reset_copy``, each reset in mid-traffic and with an
       access in the first cycle after it ends. ``+test=reset_copy`` found that the core took a bundle launched during
       its reset, fixed in commit 969c11f.
   * - SR-3
     - The top's IR-drop analysis had no load for the twelve tiles, which hold about 95% of the cells, so it could
       pass on the top's own cells and SRAMs alone.
     - High
     - The top's analysis applies each tile's own power, from its routed netlist and the workload's activity, at its
       supply pins, and the mesh and the tile connections are sized for that load.
     - The sign-off IR check at the top, which applies each tile's own power at its supply pins, fed at the bump
       sites. It failed with the first grids (4.08% on VDD, then 2.91% on VDD and 3.22% on VSS, Run record: back end
       of the top, to GDS, sections 8.6 and 10), and passes with the M8-M9 mesh whose rails alternate every 2.5 um:
       1.57% on VDD and 1.68% on VSS against 2% in the release run, with 0.28% and 0.29% inside the tile against 1%.
   * - SR-4
     - A predictor component of -6 full-resolution pixels rounds to -2 with halves away from zero and to -1 with
       floor((v + 2) / 4). Where pre-analysis and the block round differently, the window and the predictor's
       offset differ by one pixel and the predictor SADs are taken at the wrong candidate.
     - Medium
     - One rule, q(v) = floor((v + 2) / 4), for the row centre and the predictors, stated as a requirement on the
       stream's source.
     - ``+test=predictors``, with row starts at (-2, -6), (-6, 2) and (-2, -2).
   * - SR-5
     - A write of ``SKIP_THRESHOLD`` and the evaluation of an earlier frame both change the pending threshold before
       one frame start, and which result survives was not defined.
     - Medium
     - Adjustments apply in frame order to the pending threshold. A software write replaces the pending value at the
       next frame start and discards the adjustments of frames started before it.
     - ``+test=thresholds``, with two writes before one frame start and an evaluation in the same cycle as a frame
       start, and ``+test=apb_reset``, in which an older frame's evaluation leaves the threshold unchanged.
   * - SR-6
     - Rate control changes ``rc_scale`` during a frame. The plan did not state when the scale is sampled, so CTUs
       of one frame could be classified with different scales.
     - Low
     - ``rc_scale`` is sampled at the search start of the frame's first CTU, in the ``rc_frame_start`` cycle, and
       held for all of that frame's CTUs.
     - ``+test=random``, with ``rc_scale`` changed in every cycle.

3. Later changes
================

Work that changes the architecture gets the same review, and each fault that it finds gets a row in the table of
section 2.
