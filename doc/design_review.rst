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
   * - CR-1
     - The compact derivative (Skip Predictor Specification, section 8.5) lays out the frozen RTL in an outline
       other than the one fixed at RTL freeze (375.408 x 462.240 um). Handed over without a statement of which
       outline is meant, the chip would not know which die area and limits hold.
     - High
     - The derivative is released on its own as release 1.1, with its own sign-off configuration that includes
       the same locked limits and adds its planned box (139,595 um\ :sup:`2`) as a die-area goal. Release 1.0
       keeps its outline and rows in the sign-off record. The README and the integration notes name the outline
       of each release.
     - The release 1.1 run (d0e05c8): goals pass with ``die_area_um2`` 137,521 um\ :sup:`2` against 139,595 and the
       locked 173,529. Release 1.0's outline rebuilt at 0135635 with the figures of its release run (flat timing
       +18.8 ps setup and +33.3 ps hold at SS, as in 52d066a).
   * - CR-2
     - The same power in less area raises the mesh's mean current density by a quarter, and over the east leg,
       whose tiles now stand 2.4 um apart, by 41%. The east leg keeps fewer bump sites than before, so its drop
       could exceed the top's 2% share even if the mean stays within it.
     - Medium
     - The mesh keeps the released straps, and the bump sites follow the released rule on the new outline, by a
       script. The drop is judged at the east leg's tiles.
     - The release 1.1 run (d0e05c8), ir: VDD 1.502% and VSS 1.499% of drop, worst at ``u_tile_11`` and
       ``u_tile_10`` of the east leg, with 48 VDD and 40 VSS sites, within the top's 2%.
   * - CR-3
     - The specification gave the 52% miss as due to no smaller outline holding the SRAMs, which section 8.5
       contradicts, and quoted the derivative's utilization after placement only.
     - Low
     - Section 8.4 now limits that reason to the slot grid, and section 8.5 gives 15.0% at the floorplan and the
       binding cause, the two middle channels' 7,785 um\ :sup:`2` of rows. The miss stays listed for each
       outline.
     - ``check_utilization.py`` on the final derivative at 0135635: 21.7% of 24,866.7 um\ :sup:`2`, OPEN and
       listed under ``utilization`` in the pending list.
   * - CR-4
     - The north entry registers (about 750, 270 um\ :sup:`2`) do not fit the part of the middle channel above
       the turn channel alone (115 um\ :sup:`2` of rows), as section 8.5 first read.
     - Low
     - The text now gives the entry region as the floorplan builds it: the upper half of the middle channel from
       the centre of column 1 to the centre of column 2, 798 um\ :sup:`2`.
     - The derivative's placement at 0135635: the north entry region at 37.6% of its area (east 37.0%), and a
       clean detailed route (Run record: the compact derivative of the top, section 4).
   * - CR-5
     - The route from the farthest bank to the north entry is about 320 um, not the 250 um that section 8.5 first
       gave, and it has no register between the banks and the leg entry.
     - Low
     - The text is corrected. The path stays one cycle, as section 4 counts it; the two spare cycles remain if a
       register stage were needed.
     - The release 1.1 run (d0e05c8): setup at SS +72.1 ps by sign-off, +18.8 ps flat; operand bus +84.3 ps at
       worst by tile (Tile Loop and Interface Timing, compact outline); latency 14 cycles.
   * - CR-6
     - Section 8.1's slot grid and regions do not describe the derivative.
     - Low
     - Section 8.5 has its own region table and says that sections 8.1 and 11.6 describe the released outline.
     - ``check_floorplan.py`` on the final derivative at 0135635: notch 40.0% x 50.0%, plain channels at most
       11.88 um, middle channels 21.60 um, pin edges at least 9.33 um clear, keep-outs and pin sides held.
   * - CR-7
     - The tile's 535 pins do not fit its 61.992 um north edge at a pitch of 0.144 um. Outside the change.
     - Low
     - None for the derivative: the tile is reused as released, with its pins two M5 tracks apart.
     - The released tile's LEF and its sign-off in the release 1.1 run (d0e05c8).
   * - EC-1
     - The other bits' read terms are AO32 cells with five inputs, and the new AO21 takes one enable. If the read
       term of a neighbouring bit needed two different enables, the new term would load bit 15 or 22 in a cycle
       in which the others hold, and a record held under ``dec_ready`` low could take another entry's flags.
     - High
     - The stage reads the neighbouring bit's AO32 and stops unless its A2 and A3 are one net, the read enable
       whose inverse gates the hold terms (release 1.1 netlist: ``net295048`` on both pins of bit 14's AO32,
       ``net311102`` for bit 21). Specification section 13.2 states it.
     - The stage log of the release 1.2 run, and sign-off's equiv (against the patched RTL's synthesis) and rtl
       checks on the ECO's netlist; the bench's stress runs hold records under ``dec_ready`` low.
   * - EC-2
     - The fillers removed under the new cells, or a refill, could count as removed or added cells and fail the
       goals of 0 removed and 2 added, and no free span might lie next to a register.
     - Medium
     - Section 13.2 states that the frozen check does not count fillers, and the stage stops when it finds no
       span of fillers alone within 30 um by 8 um of the register's D pin.
     - The frozen check of the release 1.2 run: 2 cells added, 0 removed, 0 moved, with 6 fillers replaced and
       none added (each AO21 took three fillers' six sites).
   * - EC-3
     - Hold was argued for the hold term's loop only. The read enable reaches the D pin through A2 on a path
       shorter than before, and the SRAM's typical-only view may overstate its delay at FF.
     - Medium
     - Section 13.3 judges all three paths at FF by sign-off and marks the SRAM paths as estimates.
     - The release 1.2 run, slack at FF, and the stage's reports of the three paths into each register.
   * - EC-4
     - The plan said nothing of setup on the SRAM outputs and read enables that gain a load, or of the 472 ps
       output budget on the two bits.
     - Medium
     - Section 13.3 covers setup on every path through the four nets and holds the two bits to the budget.
     - The release 1.2 run, slack at SS in both modes, and the stage's report of ``dec_data[15]`` and
       ``dec_data[22]`` against their budget.
   * - EC-5
     - No test was named, so a bench that never checked bits 15 and 22 would let a mutant of their source live.
     - Medium
     - Section 13.5 lists the bench's new check on every record, its cases (a frame with an odd number of rows, a
       frame of one row, held records, resets) and two faults that mask each flag again.
     - The bench, gatesim and faults checks of the release 1.2 run.
   * - EC-6
     - The plan did not state the requirements' conditions for an ECO: the patch in ``eco/``, objects found by
       query, the rebuild by ``make signoff``, equivalence against the patched RTL, the views and the reason for
       an RTL change after the freeze.
     - Medium
     - Section 13.1 states each.
     - The release 1.2 run in a fresh clone.
   * - EC-7
     - Section 13.5 first said that every target holds, but the top's utilization target of 52% stays missed in
       the compact outline.
     - Medium
     - The miss stays listed under ``utilization`` in the pending list, whose row names the compact outline and
       now the ECO; section 13.6 says so.
     - ``check_utilization.py`` on the ECO's final layout: 21.7%, OPEN.
   * - EC-8
     - The plan rested on the release 1.1 netlist keeping the two registers with a hold term. A register that
       only ever loads 0 could have been taken as a constant, and the ECO would then need two new flops.
     - Low
     - The registers have no reset, so synthesis keeps them. The release 1.1 netlist holds both as SDFHx1 scan
       flops with an AND2 hold term, and the stage stops if it does not find that.
     - The stage log of the release 1.2 run.
   * - EC-9
     - A release 1.1 receiver that checks reserved bits for 0, or reads bits 15:8 as the row, breaks, and ``ID``
       does not tell the releases apart.
     - Low
     - Skip Predictor Interface, section 7.1, and the integration notes state both cases and that ``ID`` is
       unchanged.
     - Document change only.
   * - EC-10
     - Up to three records of the trailing row follow the lead row's ``row_end``, and the first text said that
       the flags show where rows begin.
     - Low
     - Interface sections 7.1 and 7.2 now say that a row begins at ``ctu_x`` = 0 and give the order of a frame
       five CTUs wide.
     - The bench's check derives ``row_end`` from the descriptors of every record in every run.
   * - EC-11
     - The flags copy the descriptors' flags, which the block does not check, so "exactly one a row" holds only
       for descriptors that keep to the interface.
     - Low
     - Interface section 7.1 states the condition.
     - Document change only.
   * - EC-12
     - The reset text left out a register file reset alone, the stale bits after a core reset and the frame that
       a core reset cuts short.
     - Low
     - Specification section 13.4 and interface section 7.1 state them.
     - ``+test=core_reset``, ``+test=apb_reset`` and ``+test=reset_copy`` with the new check, and the four-state
       reset run on the ECO's netlist.
   * - EC-13
     - The chains' lengths after the ECO could not be checked from the estimates of section 9.2.
     - Low
     - Section 13.3 gives release 1.1's chains: 0 to 15 with 323 or 324 top flops and three tile chains, 16 with
       237.
     - The scan shift run on the ECO's netlist, 17 chains, and ``check_floorplan.py``'s chain count.
   * - EC-14
     - The bound of 6 neighbouring nets moved by the router was not derived.
     - Low
     - Section 13.2 takes it from a trial of the stage on release 1.1's database, which moved 6.
     - The frozen check of the release 1.2 run, ``nets_rerouted``.
   * - EC-15
     - The documents did not say which outline each release holds or which die area limit the ECO carries.
     - Note
     - Section 13.1 names the releases and section 13.6 gives both the locked limit and the ECO's die area goal.
     - The goals check of the release 1.2 run.
   * - EC-16
     - The tag of the first frame after a core reset could be read as 1, since the tag is incremented at every
       frame start. Outside the ECO.
     - Note
     - Interface section 7.1 gives 0 for the first frame after a core reset, which the bench checks on every
       record.
     - ``+test=core_reset``.
   * - FG-1
     - Section 14.3 did not say where each leg's AND-OR select stands. If it stood by the banks, a copy placed at
       the north leg's entry would carry its select 170 um south and the data back north in one cycle.
     - High
     - Section 14.3 states that synthesis folds each column's select into the logic of that leg's entry registers
       (AO332 cells of ``u_operand_broadcast.u_north`` and ``u_east``), which the placer puts by the entry box, and
       that each copy drives only its own leg's selects.
     - The 1.2 GHz trial's global route (worst path before repair -78.7 ps against -114.8 ps with one register,
       detailed route clean) and the release 1.3 run's flat timing at SS and FF.
   * - FG-2
     - The bank read data missed by 84 ps on the same route, and no fix was named.
     - High
     - Section 14.2 gives the figure as before repair on global routes. The repair closes it, and section 14.3 names
       the spare broadcast register of section 4 as the fallback. The SRAM arcs stay estimates.
     - The release 1.3 run: setup at SS by sign-off and the operand figures of the flat timing (all twelve tiles).
   * - FG-3
     - The threshold controller's statistics path (-51 ps) and the west inputs (-18 ps) had no fix.
     - High
     - Section 14.2 gives them as before repair; both close in the repair on global routes, without a change of the
       same-cycle rule of Skip Predictor Interface, section 9.1.
     - The release 1.3 run: setup at SS by sign-off, and the bench's ``+test=thresholds`` and ``+test=split_race``.
   * - FG-4
     - The loops were shown for release 1.2's tile only, as one worst figure, and the tile's margin of 15 ps was not
       derived. The best-select loop ends at a clock gate's enable, which a register-to-register figure leaves out.
     - High
     - The flat timing reports both loops in all twelve instances at SS and FF, and the loop report of the release
       run carries them. Section 14.3 states the 15 ps margin as a choice, since release 1.2 gives no pair of one
       path alone and flat, and section 14.2 states that the trial's register-to-register figure excludes the gate
       enables, whose worst stood at +79.8 ps in the tile alone.
     - The release 1.3 run's flat timing and loop report.
   * - FG-5
     - Synthesis that merges equal registers would fold the two rotation copies into one.
     - Medium
     - Synthesis keeps every register by name (its register policy), so both copies stay. Synthesis also drops the
       bits that a leg does not read: 55 flops for the north leg and 66 for the east leg.
     - The synthesized netlist of the release 1.3 run (55 ``rotation_north`` and 66 ``rotation_east`` flops), and
       sign-off's equiv and rtl checks.
   * - FG-6
     - No check would notice the two copies disagreeing, such as the east copy loaded one cycle late.
     - Medium
     - Two faults in ``skip_predictor_fast`` break the east copy alone: off by one bank, and stale in the first row
       of each CTU. The bench must fail on both. The bench is locked and is not changed.
     - Sign-off's faults check (trial: 2 of 2 caught by the bench; and the release 1.3 run).
   * - FG-7
     - The scan chains were said to stay as in release 1.2, but the copies add flops and the new netlists change
       the counts.
     - Medium
     - Section 14.5 gives the new counts: 5,431 top flops, chains 0 to 15 with 324 or 325 top flops and three tile
       chains each, chain 16 with 237 ``pclk`` flops. The copies are plain ``clk`` scan flops.
     - The scan shift run on the release 1.3 netlist through all 17 chains, and ``check_floorplan.py``'s count.
   * - FG-8
     - Only maximum budgets were given at the tile's edge, no fast model was named, and op_valid's budget was not
       in the tile's configuration.
     - Medium
     - Section 14.1 states the minimum of 0 at every tile port, the tile's SS, TT and FF models from the routed
       1.2 GHz tile, one corner a session, the top's tree balanced to those models' insertion delays, and
       ``op_valid``'s 541 ps in ``sad_tile_fast``.
     - The release 1.3 run: hold at SS, TT and FF by sign-off at both levels, and flat hold at SS and FF.
   * - FG-9
     - The IR-drop figure at 1.2 GHz was one scaled estimate, with no per-rail or tile figure, and the SRAM powers
       differed from those of the 1.06 GHz grade without saying which the check uses.
     - Medium
     - Section 14.4 gives release 1.2's drops per rail at both levels and states that the check uses the grade's
       locked SRAM powers, 4.53, 3.40 and 1.70 mW. The figures at 1.2 GHz come from sign-off.
     - Sign-off's ir check at ``sad_tile_fast`` and ``skip_predictor_fast`` in the release 1.3 run.
   * - FG-10
     - The SRAM derate had no stated direction.
     - Medium
     - Section 14.5 states it: late 1.10 and early 0.90 on the three SRAM cells at every corner, so the SRAM's
       arcs count slower for setup and faster for hold.
     - Setup at SS and hold at FF by sign-off in the release 1.3 run.
   * - FG-11
     - The plan did not say what the 1.3 checkout builds.
     - Medium
     - It builds the 1.2 GHz grade only; releases 1.0 to 1.2 rebuild from their own commits (Skip Predictor
       Releases). Section 13.1 says so.
     - ``make signoff`` from a fresh clone in the release 1.3 run.
   * - FG-12
     - The limits of the grade's configurations were not shown to be locked.
     - Low
     - Section 14.1 names them as the grade's locked limits. ``op_valid``'s budget is the project's own split and
       stands in ``sad_tile_fast``.
     - Sign-off's lock check at both levels.
   * - FG-13
     - The "core scan" budget row had no origin, and ``scan_en`` at speed was not ruled out.
     - Low
     - Section 14.1 names the ports (``scan_in`` and ``scan_out`` of chains 0 to 15, in the functional mode by the
       limits' catch-all row) and states that ``scan_en`` is held low by case analysis in that mode.
     - Sign-off's sdc and constrained checks in the release 1.3 run.
   * - FG-14
     - "Met the clock" described -5.3 ps, and several figures named no run.
     - Low
     - Section 14 now names each run (Run record: the 1.2 GHz grade) and gives the synthesis figure that the flow
       reports, the clock met by 1 ps by its estimate of the layout under a 10% late derate.
     - None; a documentation fix.
   * - FG-15
     - The interface and the clock tables gave 943 ps only, and the operand gate "at the root" read as gating the
       whole tile.
     - Low
     - Both give 833 ps and the earlier 943 ps. Interface section 14 states that ``op_valid`` gates only the
       operand input registers, and with ``op_ctu_first`` the predictor sample.
     - None; a documentation fix.
   * - FG-16
     - A netlist 1% larger in the fixed tile outline starts above 58%.
     - Low
     - Section 14.3 gives the measured start, 58.6%, and the check's bound of 68% after placement, which it meets.
     - ``check_utilization.py`` on the release 1.3 tile.
   * - PR-1
     - The tile's 10 ps minimum input delay rests on release 1.3's flat timing at FF, and the trees of both levels
       change. A shift of more than 6 ps at ``u_tile_6`` or ``u_tile_7`` would put hold cells on about 340 input
       nets a tile at the top, against its bound.
     - High
     - The budget stays one figure, as the port budget is one for all corners and FF is where the top delivers
       least (Skip Predictor Specification, section 15.4). The top's operand launch registers are not moved by the
       new gate groups. The release's top timing reads the hold arcs at SS, TT and FF, the flat timing reads the
       paths at FF, and ``scripts/tile_input_arrival.tcl`` gives the earliest arrival at each instance.
     - Release 1.4 run: top hold, flat FF hold, the input arrival report and hold cells on tile inputs.
   * - PR-2
     - Neither level's halving of hold cells was derived: by the plan's own figures about 400 of the tile's 880
       input cells remain, and the top had no estimate.
     - Medium
     - Measured on trials (Run record: power recovery at 1.2 GHz, section 3). The tile's input port buffers are
       delay cells, the SRAMs are clocked ahead, the result-capturing gates move to the registers' mean, and the
       top's hold margin is 5 ps, from the measured estimate error.
     - ``make skip_predictor.cell_count`` and ``sad_tile.cell_count`` in the release run.
   * - PR-3
     - The gates might stay RVT inside SLVT trees, so that gated and free branches scale apart across corners.
     - Medium
     - None needed: the tree builder sizes the gates and picks SLVT for them (ICGx6p67DC and ICGx8DC in the tile,
       ICGx2 to ICGx8DC at the top, in the trials); the SRAM gates are set to ICGx4 SLVT.
     - Clock reports at SS, TT and FF; port register spread and hold at every corner in the release run.
   * - PR-4
     - The SRAM gates' test enable tied low contradicts section 9.1 (every gate open in the shift mode) and the
       interface, and leaves the SRAMs clocked by shifting enables.
     - Medium
     - The SRAM gates' test enable is on ``scan_en`` through the window buffer, block buffer and skip control.
     - Bench, scan shift simulation and shift-mode timing in the release run.
   * - PR-5
     - The SRAM hold arithmetic subtracted the uncertainty twice, the derate's direction was unstated, and the
       advance's scaling to FF and the read paths' loss of hold were not given.
     - Low
     - Section 15.5 restated: 50 ps checks, derates on the views' delays, about 25 ps at FF, read data's 196 ps
       early clock-to-output.
     - Top timing at the SRAM pins at SS, TT and FF in the release run.
   * - PR-6
     - Each SRAM gate's enable meets a clock about 60 ps ahead of the registers' mean, a new setup check.
     - Low
     - The enables are the SRAMs' chip enables of release 1.3, one gate level from registers. Their slack at SS is
       read on the release run.
     - Release 1.4 run: setup at SS on the 13 gates' enables (Run record: power recovery at 1.2 GHz, section 5).
   * - PR-7
     - At power-up the gates' latches hold X, and the SRAM clocks may toggle between 0 and X.
     - Low
     - None in the design; the SRAMs' contents are dropped at reset.
     - The four-state reset simulation of the release netlist.
   * - PR-8
     - The 42.0 mW clock-pin figure needs 1.345 pJ for the 64x256 SRAM too, the accounting counts each SRAM's view
       and its locked power, and the gates' own power was not subtracted.
     - Low
     - All three views give 1.345 pJ; section 15.1 states the accounting, kept from release 1.3; section 15.6
       subtracts about 0.3 mW for the gates and buffers and marks the SRAM figures as estimates.
     - Power check of the release run.
   * - PR-9
     - Sections 9.1 and 14.1 and the section reference of 15.3 contradicted the plan; the models' change for the
       chip and the place of the new targets were not stated.
     - Low
     - Sections 9.1, 14.1, 15.3, 15.7 and 15.8 and Integration Notes, section 13, updated.
     - The documents of release 1.4.
   * - PR-10
     - A test enable tied low is a coverage hole, and a mutant that holds an SRAM gate open changes no function.
     - Low
     - PR-4 ties the test enable to ``scan_en``. Surviving mutants are listed with their reason.
     - Mutation check of the release run.

3. Later changes
================

Work that changes the architecture gets the same review, and each fault that it finds gets a row in the table of
section 2.

The compact derivative of the top (Skip Predictor Specification, section 8.5) was reviewed before its layout, with
the requirements and the specification as the only inputs. The plan then stood at 367.200 x 380.160 um; the layout
runs trimmed the same arrangement to 365.904 x 375.840 um, and the runs named for CR-1 to CR-7 are those of the
trimmed outline. The review recomputed the fit of the macros, the pins
against their edges, the bus and return paths across the turn of the L, the drop of the same power in less area
and the rate-control and decision ports' registers, and found CR-1 to CR-7 above. It could not judge the SRAMs'
timing at SS, the absolute drop or the port registers' clock arrival from its inputs; the derivative's layout and
sign-off runs cover those.

The plan of release 1.2, the boundary flags ECO (Skip Predictor Specification, section 13), was reviewed with the
requirements, the specification and the interface as the only inputs. The review worked the flags through the issue
order of frames of one column, one row, one CTU and an odd number of rows, the resets, the scan chains, hold on the
changed paths and the frozen table, and found EC-1 to EC-16 above. The stage script had been tried on a copy of
release 1.1's database before the review, and that trial gave the bound of EC-14. A frozen check and a partial
sign-off of that trial (logic, layout and timing checks) also ran before the review's findings were in. The
findings were fixed before the release run of the ECO, ``make signoff ECO=boundary_flags`` in a fresh clone of
commit d29bc21 (the release 1.2 run named in the table), in which every check named there passed.

The plan of the 1.2 GHz grade (Skip Predictor Specification, section 14) was reviewed with the requirements, the
specification and the interface as the only inputs. The review worked the two rotation copies through back-to-back
CTUs, a CTU after a bubble and a core reset, recomputed the port shares, the loops and the op_valid budget, and
found FG-1 to FG-16 above. The review came after the grade's first trial layouts: the tile's trial, the top's four
trials of Run record: the 1.2 GHz grade, section 3, and the rotation change they led to had run before its findings
were in. A stand-alone sign-off of the trial tile and the faults check of the trial top also ran before the
findings were fixed. The release run of the grade is the run named for each finding.

The plan of release 1.4 (Skip Predictor Specification, section 15) was reviewed with the requirements, the
specification and the interface as the only inputs. The review recomputed the budgets, the SRAM arrival, the hold
cells and the power, and found PR-1 to PR-10 above. It came after the first trials: the first tile and top trials
of Run record: power recovery at 1.2 GHz, section 3, had run before its findings were in. The release run of
release 1.4 is the run named for each finding.
