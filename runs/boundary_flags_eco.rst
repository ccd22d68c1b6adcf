============================================
Run record: the boundary flags ECO (1.2)
============================================

1. Result
=========

Release 1.2 issues ``frame_start`` in bit 15 and ``row_end`` in bit 22 of the decision record (Skip Predictor
Interface, section 7.1) by a functional ECO on the routed compact top of release 1.1 (Skip Predictor
Specification, section 13). The ECO adds two AO21 cells beside the decision port registers of the two bits and
routes the nets that they touch. It moves no cell, keeps the ports, clock tree, pins and outline, and gives the
layout of release 1.1 with 2 cells added and 14 nets rerouted. One ``make signoff
ECO=boundary_flags`` from a fresh clone of commit d29bc21 (release 1.2), with ``build/`` a link to an empty folder,
rebuilt release 1.1's database, applied the ECO and gave SIGNOFF PASS at ``sad_tile`` (27 checks) and at
``skip_predictor_boundary_flags`` (31 checks, with the frozen check and both faults), with ``--record``, in 57 min
6 s alone on the machine. Every own check passed except the listed utilization (section 5). ``make handoff
ECO=boundary_flags`` in the same clone built the views in 80 s (section 7). That is the release 1.2 run.

2. Plan and review
==================

The buffer entries already held both flags, because the scheduler reads them, and the issue mask of the port
register cleared them. The RTL change is that mask. In release 1.1's netlist the port registers of bits 15 and 22
were kept as scan flops with a hold term alone (an AND2 of the register's output and the inverted read enable), so
the smallest exact change adds the read term beside it: one AO21 per bit, whose inputs are the SRAM's output bit,
the read enable that the next lower bit's AO32 takes and the existing hold term. No register, clock or scan
connection changes.

The plan (specification section 13 and interface section 7.1) was reviewed with the requirements, the
specification and the interface as the only inputs. The review found EC-1 to EC-16 (Design Review, section 2),
among them the question of whether the new term's one enable is the same signal as the AO32's two (EC-1), fillers
in the frozen counts (EC-2), the read enable's shorter path to the D pin (EC-3) and the receiver's view of the
interleaved rows (EC-10). Their fixes went into the documents and the stage script before the release run. The stage
had been tried on a copy of release 1.1's database before the review (section 3), and a frozen check and a
partial sign-off of that trial ran while the review was open.

3. The stage
============

``flow/eco_boundary_flags.tcl`` runs through the top's stage driver on release 1.1's final database
(``build/top_compact/9_final.odb``), with the routed and filled layout as released. It finds each port register by
its name, the register's D pin driver, the neighbouring bit's read term and the SRAM's output pin by query, and
stops unless each has the expected kind. It takes the nearest span of fillers alone next to the D pin, removes
those fillers, places the AO21 there in the row's orientation, connects it inside an incremental global route and
routes in detail through ``tools/eco_route.tcl``. It then fills the rows again, checks that they are full, and
writes the database, DEF and netlist. The release run's stage log:

.. code-block:: text

   eco: frame_start, bit 15: register u_skip_control.u_wavefront_scheduler.dec_data\[15\]$_DFFE_PP_,
        hold term u_skip_control.u_wavefront_scheduler._2506_ (u_skip_control.u_wavefront_scheduler._0427_),
        read enable net295048, entry bit u_skip_control.u_wavefront_scheduler._0324_
   eco: row_end, bit 22: register u_skip_control.u_wavefront_scheduler.dec_data\[22\]$_DFFE_PP_,
        hold term u_skip_control.u_wavefront_scheduler._2512_ (u_skip_control.u_wavefront_scheduler._0433_),
        read enable net311102, entry bit u_skip_control.u_wavefront_scheduler._0330_
   eco: eco_boundary_flags_frame_start placed at (92.394, 6.750) MX, 0.3 um from ...dec_data\[15\]$_DFFE_PP_/D,
        in place of 3 fillers
   eco: eco_boundary_flags_row_end placed at (91.044, 8.640) R0, 0.1 um from ...dec_data\[22\]$_DFFE_PP_/D,
        in place of 3 fillers
   eco: layer rule lifted from 42 untouched nets that miss it
   eco: 0 routing violations left
   eco: 6 fillers removed, 0 placed
   wiring: 0 faults
   [INFO DRT-9903] check_drc: 0 violations.
   10_eco SS: setup 64.0 ps, tns 0.0 ps, hold 34.5 ps
   10_eco FF: setup 263.1 ps, tns 0.0 ps, hold 11.3 ps

The first trial of the stage rerouted 73 nets, 65 of which it does not touch, most of them at the east leg's
middle-channel mouth (x 200 to 335 um, y 80 to 105 um) and at the north leg's (y 287 um). A trial with no detailed
route changed only the 6 touched nets, and trials without the antenna cure, with ``set_dont_touch`` on every other
net, and without the extraction before the edit changed the same 65. The router's report of nets that miss their
``set_net_routing`` layer range listed 42 nets, 10 of them among the 65, each off its M4-M7 range by 0.1 to
0.3 um where it enters a pin. The router routes such nets anew and pushes their neighbours aside. The hook lifts the
layer rule from the untouched nets that miss it, so that their wires stay as released. The next trial rerouted 14
nets: the 8 of the plan, 5 neighbours within 12 um of the new cells and one SRAM output (``rd_out[24]``) that runs
beside the new wire from the SRAM. That set the bound of 14.

.. table:: Trials of the stage

   ==================================================  =============  ============  ==========
   Trial                                               Nets changed   Violations    Kept
   ==================================================  =============  ============  ==========
   Edit and detailed route                             71 and 2 new   0             -
   Edit, no detailed route                             6 and 2 new    not routed    -
   Route without antenna cure                          71 and 2 new   0             -
   Every other net dont_touch                          71 and 2 new   0             -
   No extraction before the edit                       71 and 2 new   0             -
   Layer rule lifted from 42 untouched nets            12 and 2 new   0             the stage
   ==================================================  =============  ============  ==========

4. Frozen check
===============

Sign-off's frozen check compares the final DEF with release 1.1's routed DEF
(``build/top_compact/final/skip_predictor.def``) and keeps ports, clock tree, placement, pins, pin order and
outline, with no exception. The release run gave:

.. table:: Frozen figures, release 1.2 run

   ==================  ======  ====
   Figure              Value   Goal
   ==================  ======  ====
   cells_added         2       <= 2
   cells_removed       0       <= 0
   cells_resized       0       <= 0
   cells_moved         0       <= 0
   nets_rerouted       14      <= 14
   die_area_um2        137521  137521 to 137522
   ==================  ======  ====

Each AO21 took three fillers' six sites, so the refill placed no new filler, and the frozen check counts no filler
as a cell.

5. Sign-off and own checks
==========================

The ECO's sign-off configuration includes the locked limits, the compact top's settings and bump sites, and names
the patched sources, their synthesis and the ECO's layout. Every check passed: lock, design, bench (12 runs with
the new check), coverage (100% of lines and branches), mutants (96.7% and 100%, survivor 21 as in release 1.1),
gatesim, size, equiv against the patched RTL's synthesis, rtl against the patched RTL, structure, crossings,
frozen, placement, macros, grid, routing, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc,
constrained, exceptions, levels, goals (9 of 9) and faults (2 of 2). Antenna had nothing to judge, as the kit has no
antenna rules. The record check wrote the configuration's 16 figures to ``runs/signoff.csv``. The drc check ran the
deck on 282 of the die's 1,406 windows, as in release 1.1, and found no judged marker.

The project's own checks, by the same ``make signoff``, on the ECO's layout and the patched RTL:

.. code-block:: text

   flat SS: setup 18.8 ps, hold 33.3 ps, tns 0.0 ps
   flat FF: setup 261.3 ps, hold 11.3 ps, tns 0.0 ps
   latency_check: latency: 132 CTUs measured in 137167 cycles, maximum 14 cycles (CTU 0), minimum 14, bound 16
   scan_shift: 17 chains, SCAN PASS (16 of 2,906 or 2,907 flops, one of 237)
   RESET PASS: 8 control outputs known after both resets and after each alone, 8-cycle resets
   check_slvt_share: 39134 cells: LVT 3102 (7.9 %), RVT 31657 (80.9 %), SLVT 4375 (11.2 %), PASS
   check_utilization: FAIL, placed utilization 21.7 % is under the target 52 %, OPEN (listed)
   check_floorplan: OPEN (7 of 8 items pass, 1 listed as open)

The loops of every tile stay at +134.7 ps (accumulator) and +166.4 ps (best select) at SS, and the worst tile
interfaces at valid +186.0, operand bus +84.3 and result return +71.9 ps, with no stall path, as in release 1.1.

6. Before and after
===================

The table compares release 1.1's run (d0e05c8) with the release 1.2 run.

.. table:: Release 1.1 against release 1.2

   ===================================  ===============================  ===============================
   Figure                               Release 1.1 (d0e05c8)            Release 1.2 (d29bc21)
   ===================================  ===============================  ===============================
   Cells, final netlist                 39,132                           39,134
   Cell area, sign-off                  5,106.5 um2                      5,106.6 um2
   Setup, SS / TT / FF                  +72.1 / +218.6 / +267.6 ps       +72.1 / +218.6 / +267.6 ps
   Hold, SS / TT / FF                   +32.6 / +20.7 / +10.4 ps         +32.6 / +20.7 / +10.4 ps
   Shift setup, SS                      +526.7 ps                        +526.7 ps
   Flat timing SS, FF                   +18.8 / +33.3, +261.3 / +11.3    the same
   Static IR drop, VDD / VSS            1.502% / 1.499%                  1.502% / 1.499%
   Power, workload, TT                  246.5 mW                         246.5 mW
   Wire length                          1,012,354 um                     1,012,438 um
   Port registers' clocks, SS           clk 22.3 ps, pclk 3.7 ps         clk 22.3 ps, pclk 3.7 ps
   Scan chains                          17, 0 wrong bits                 17, same lengths, 0 wrong bits
   ``dec_data[15]`` setup / hold, SS    +174.5 / +134.5 ps               +174.5 / +134.6 ps
   ``dec_data[22]`` setup / hold, SS    +135.5 / +159.4 ps               +134.8 / +160.1 ps
   ``dec_data[15]`` setup / hold, FF    +310.7 / +61.1 ps                +310.7 / +61.1 ps
   ``dec_data[22]`` setup / hold, FF    +305.2 / +64.0 ps                +304.9 / +64.3 ps
   ===================================  ===============================  ===============================

The port figures come from ``make eco.port_slack ECO=boundary_flags`` (added at e3dd5f6) in the release 1.2 run's
build folder, on both databases, one corner a session with the flow's extraction, against the decision output's
budget. The stage's own reports give the
new paths into the two registers: from the SRAM through A1, setup +595.1 and +597.4 ps and hold +148.6 and
+146.2 ps (estimates, the SRAM's view being typical-only); from the read enable through A2, hold +155.6 and +123.2 ps
at FF; the hold term's loop, hold +97.3 and +78.2 ps at FF.

7. Hand-off views
=================

``make handoff ECO=boundary_flags`` wrote the views into ``build/handoff_compact_boundary_flags/``. Against release
1.1's views (``make handoff OUTLINE=compact`` at d0e05c8):

- The LEF is byte for byte the same.
- The netlist differs by the two AO21 cells, their two output nets and the two registers' D connections, 14 lines.
- Each Liberty file's area grows by 0.175 um\ :sup:`2` (two AO21 of 0.324 x 0.270 um). The timing tables of 230 to
  233 of the 477 pins move, by at most 0.74 ps (``dec_data[22]`` at SS, whose output nets lie beside the new cells)
  and elsewhere by at most 0.4 ps, because the tables' index points, which follow the extreme transitions and loads
  at the ports, move slightly with the rerouted nets (1.0493 to 1.0509 ps on one axis). At SS one transition
  table of ``dec_data[62]`` gains an index point.
- Each stand-alone SDC file reads back with the project's constraints' worst slack and TNS and, new in this
  release, with the same timed endpoints per clock and the same count of unconstrained endpoints. The top times
  16,535 setup and 16,532 hold endpoints of ``clk`` and 509 and 506 of ``pclk`` in each func file; its 32
  unconstrained endpoints are the inputs that the interface ignores (``chk_data[15:3]``, reserved descriptor bits,
  ``paddr[1:0]``, ``pix_tlast``). Removing one ``set_output_delay`` from the tile's func SS file is rejected on the
  counts, ``setup endpoints of clk 7086 against 7087, unconstrained endpoints 1 against 0``, with the slack
  unchanged (``make handoff_sdc_cases``).

8. Testbench
============

The patched bench checks both flags on every record against the flags of the descriptor that it drove for the
record's CTU, counts one ``frame_start`` a frame and one ``row_end`` a row at each ``frame_end``, and prints the first
record after a core reset. It supplies the expected bits to its existing comparisons, which still compare all 64
bits, and the patched model's records carry them too. The runs hold frames of one row (random, edges, stress),
frames of three rows (workload, random, edges, stress) and the first record after a core reset (core_reset,
reset_copy). Two faults of the sign-off configuration mask each flag again in the built copy of the RTL, and the
workload run catches each with the new check's message, for example ``record 0: frame_start 0 row_end 0,
descriptor 0 of CTU (0,0) gives 1 0``. A third mutant, bit 22 taken from bit 23, failed all 12 runs in a run of the
bench outside sign-off.

Weaknesses of the bench:

- The new check and the expected record take the flags from the same lookup of the record's descriptor. The
  model's records are a second source, but they are compared only on frames that the bench marks as in the
  model's order.
- A record is matched to its CTU by its position in the vector files, which follow the model's issue order.
- A failing run stops after ten errors, so later records of a mutant run are not reached.

9. The frozen releases
======================

The ECO changed no file that releases 1.0 and 1.1 build from but the sign-off configurations, whose design file
line moved from the shared settings into each outline's configuration. ``make -n signoff handoff`` printed the
same commands before and after the ECO's flow for both outlines, but for one line break. The release 1.2 run
rebuilt release 1.1's final DEF and netlist with the same checksums as the release 1.1 run's. ``make signoff`` in a
fresh clone of 725a153 gave SIGNOFF PASS at both levels of release 1.0 in 86 min 6 s, with its figures (top setup
+73.5 ps and hold +12.0 ps, flat +18.8 and +33.3 ps at SS, +239.2 and +11.7 ps at FF) and its rows of
``runs/signoff.csv`` written unchanged. Release 1.1's own sign-off configuration passed its lock and design checks
after the change and was not run whole again.

10. Open items
==============

- The top's cells fill 21.7% of the free area, against the starting 52%, as in release 1.1. The miss stays listed
  under ``utilization`` in ``signoff/pending``.
- The drc check judges a sample of the die's windows, as in release 1.1 (section 5 above).
- 42 nets of release 1.1 miss their ``set_net_routing`` layer range by up to 0.32 um at their pins; the ECO's
  database no longer holds the rule for them, which matters only to a later route of those nets.
- The SRAM paths into the new cells rest on the SRAMs' typical-only timing view and are estimates.
