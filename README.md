# Yabby-ME skip predictor

The skip predictor is the hierarchical motion early-skip predictor of one encode pipe of an 8K120 encoder. It
searches every 64 x 64 CTU at quarter resolution over -60..+59 by -32..+31 offsets around the row's predictor,
classifies each 8 x 8 quadrant against two scaled thresholds, and issues one 64-bit decision record per CTU to the
full-resolution search, with every Nth predicted skip sent back as a check. It is built on ASAP7 for 1.06 GHz
(943 ps) at the SS corner as twelve instances of one hardened SAD tile (`sad_tile`, ten candidates per tile)
under a top (`skip_predictor`) with thirteen SRAMs.

<img src="doc/images/skip_predictor.png" alt="Routed top level: north and east legs of tiles around the SRAM block" width="320">

**Status: not signed off.** The tile passes the whole sign-off. The top's fourth layout (commit fdb39ce, with the
scan-enable ECO of e3a2dd8) is routed to GDS, and its whole sign-off run with `--record` at commit 5e1c25d ended
with SIGNOFF FAIL on one check: rtl, whose reader the machine's memory limit killed (the run had 10 jobs). All 28
other checks that apply passed, clocks, ir, drc, electrical and slack among them, and the run wrote the top's row in
`runs/signoff.csv`. rtl passes in a run of its own at the same commit. A whole run with 6 jobs and nothing beside it
is still needed; the item is listed in `signoff/pending`. The RTL is frozen at commit 969c11f (Skip Predictor
Specification, section 11.7).

## Targets and results

The table gives each target of the requirements against the latest measured figure and the commit that produced it.
Sign-off figures come from the sign-off command's whole run of the tile at fb72d40, and from its whole run of the
top at 5e1c25d on the fourth layout (Run record: back end of the top, to GDS, section 11). The others come from the
runs named.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Core clock, SS, 5% OCV, tile | 943 ps, setup slack >= 0 | +5.7 ps (TT +66.0, FF +98.5) | fb72d40, tile sign-off |
| Hold, SS and FF, tile | >= 0 | +27.2 ps SS, +12.9 ps FF | fb72d40, tile sign-off |
| Core clock, SS, top | 943 ps | +37.5 ps (TT +205.6, FF +278.2) by the tiles' views; +17.5 ps flat with the twelve tiles' parasitics | 5e1c25d, top sign-off and `make skip_predictor.flat_timing` |
| Hold, FF, top | >= 0 | +10.6 ps at FF (+25.8 ps at SS) by the tiles' views; +11.7 ps flat (+27.7 ps at SS) | 5e1c25d, top sign-off and flat timing |
| Loops in each of the 12 tiles, SS, flat | one cycle | accumulator +137.1 ps, best select +725.4 ps | 5e1c25d, flat timing |
| APB clock | 200 MHz | met in both modes at every corner (slack check, 36 of 36 items) | 5e1c25d, top sign-off |
| Port budgets | 377 / 472 / 330 ps, APB 2.5 ns | held by the SDC; sdc, constrained and exceptions pass | 5e1c25d, top sign-off |
| Port registers' clock arrival | within 47.2 ps of their mean | clocks passes (16 of 16 items); -11.6 to +11.5 ps at SS on the flow's extraction | 5e1c25d, top sign-off; fdb39ce, scratch timing |
| SLVT share, each level | <= 35% | tile 9.3%, top 8.2% (routed, 39,179 cells) | fb72d40; 5e1c25d |
| Static IR drop | 3% per rail: tile 1%, top 2% | tile 0.29%; top 1.37% VDD, 1.68% VSS | fb72d40; 5e1c25d, top ir check |
| Power, workload | - | top 248.2 mW with each tile at 11.17 mW; the power check passes | 5e1c25d, top power check |
| Latency, last reference row to decision write | <= 16 cycles | 14 cycles on all 132 CTUs of the workload | 8d5247b, `make skip_predictor.latency_check` |
| Cycles per CTU, 40 CTUs in steady state | <= 1,040 | 1,038.4 with one row start; 1,024 within a row | 4dbc451, top bench |
| Row-start preload | < 600 cycles | 576 | 4dbc451, top bench |
| Tile size | about 24,000 cells | 16,669 synthesized (C = 10, the largest allowed) | cffb38d, first synthesis |
| Top's own size | about 16,000 cells | 23,630 synthesized | cffb38d, first synthesis |
| Starting utilization | tile 58%, top 52% | tile 58.0% at the floorplan; top 12.9% placed: open | fb72d40; fdb39ce |
| Coverage, mutants | 90% lines and branches; mutant bars | 100% and 100% at both levels; tile mutants 96.7% and 95.0% (survivors 5 and 109); top mutants pass (survivors 6 and 21) | 8550bf9; 5e1c25d, top sign-off |
| Sign-off | SIGNOFF PASS at both levels | tile PASS (27 of 27); top FAIL on rtl alone (the memory limit killed its reader; 28 other checks pass; rtl passes in a run of its own) | fb72d40; 5e1c25d |

## What is closed and what is open

Closed:
- `sad_tile` passes the whole sign-off (SIGNOFF PASS at fb72d40), with the project's own scan shift, four-state
  reset, clock, SLVT and utilization checks passing on its routed netlist (Run record: tile back end and its
  sign-off, Run record: tile checks beyond sign-off). Its bench gained the idle run since (8550bf9); bench, coverage
  and mutants were run again on it and pass.
- The top's fourth layout (fdb39ce, ECO e3a2dd8) is routed with no router violation (Run record: back end of the
  top, to GDS, section 11). Each SRAM's clock pin now hangs on a buffer of its own: an SRAM on a weak branch had
  made 128 port registers 74 ps late, and the port registers' spread at SS went from 85.4 ps against 47.2 to within
  -11.6 and +11.5 ps. The M8-M9 mesh alternates the rails every 2.5 um: the drop went from 2.91% (VDD) and 3.22%
  (VSS) to 1.37% and 1.68%, against 2%. A scripted ECO on the routed database repaired the slew of the scan
  enable's tree, which the functional constraints hold constant. In the whole sign-off run at 5e1c25d clocks, ir,
  drc, electrical, slack (both modes, every corner), lvs, power, mutants and every other check that ended passed,
  rtl aside (below); rtl passes in a run of its own at the same commit (6 of 6 items).
- Flat timing across the hierarchy at SS and FF with the loop report, the clock report (insertion delay and skew at
  each corner), the latency bound (14 cycles), the top's scan shift through all 17 chains and its four-state reset
  simulation, on the layout with the ECO (Run record: back end of the top, to GDS, sections 11.5 and 11.7; Run
  record: top checks beyond sign-off).
- Coverage is 100% of lines and branches at both levels, and the mutant bars are met; four survivors are listed
  with the reason that no defined port behaviour tells them apart (Run record: surviving mutants of the top, Run
  record: surviving mutants of the tile).
- The RTL is frozen at 969c11f, and the outline (375.408 x 462.240 um, die_area_um2 173,528.6) is recorded (Run
  record: derivation of the top's outline).

Open:
- The top is not signed off: its whole run at 5e1c25d failed rtl, whose reader (about 19 GB) the kernel's
  out-of-memory killer ended beside the run's other jobs, twice with 10 jobs. rtl passed in a run of its own (6 of
  6 items, 1,424 s) on the same layout, and every other check of the whole run passed. One whole run with 6 jobs,
  alone on the machine (`make skip_predictor.signoff`), is the next step; it is listed in `signoff/pending`.
- The top's utilization is 12.9% against the specification's 52%: the outline is set by the tiles' legs and the
  SRAM block, not by the top's cells, so 52% cannot be reached with the plan's floorplan. The project's utilization
  check fails on it (`signoff/pending`).
- Two layout scripts (`flow/detailed_route.tcl`, `flow/skip_predictor.eco.tcl`) still call two of the router's own
  commands, which belong in a hook under `tools/` (`tools/README.rst`).
- The tile is 30.5% below its planned size at the largest allowed C; nothing was padded.
- The top's global route ends a few tracks over the reserve around the bus turn (2 on this layout); the flow starts
  detailed routing from at most 8 such tracks, all with free tracks left.
- Surviving mutants that no test within the defined behaviour can catch: top 6 and 21, tile 5 and 109.

## Building and testing

The project needs the sign-off command `signoff`, the team's synthesis, layout, simulation and equivalence tools
(named with their versions and steps in `tools/README.rst`), Verilator, OpenROAD (for pictures), KLayout (GDS merge),
GNU make and Python 3 with NumPy. Everything builds from this checkout into `build/`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs lock, design and bench at both levels and the tile's mutants, the tile's flow through placement with its
equivalence proof and floorplan targets, and the early sign-off of the placed tile and the synthesized top. The top's
mutants run in its whole sign-off only (`make skip_predictor.signoff`, `make signoff`): the model that their proofs
build of the flat design took 18 minutes and 25 GB on its own, so with them CI took 26 to 32 minutes.

Other targets: `make sad_tile.signoff` (the tile to GDS, its whole sign-off and its own checks),
`make skip_predictor.signoff` (the top to GDS and its whole sign-off, with 6 jobs and nothing else on the machine:
its rtl check needs about 22 GB), `make skip_predictor.clock_report`, `make skip_predictor.eco`,
`make skip_predictor.place` (the top through placement), and the stage targets listed in the `Makefile`.

## Documents

- `doc/specification.rst`: the plan as the specification, with floorplan, clocking and the derived sizes.
- `doc/interface.rst`: ports, formats, registers, resets and the outcome where requests meet.
- `doc/design_review.rst`: the review findings, their fixes and the runs that cover them.
- `doc/integration.rst`: notes for chip integration.
- `runs/`: the run table and a record of each run that decided something.
