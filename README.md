# Yabby-ME skip predictor

The skip predictor is the hierarchical motion early-skip predictor of one encode pipe of an 8K120 encoder. It
searches every 64 x 64 CTU at quarter resolution over -60..+59 by -32..+31 offsets around the row's predictor,
classifies each 8 x 8 quadrant against two scaled thresholds, and issues one 64-bit decision record per CTU to the
full-resolution search, with every Nth predicted skip sent back as a check. It is built on ASAP7 for 1.06 GHz
(943 ps) at the SS corner as twelve instances of one hardened SAD tile (`sad_tile`, ten candidates per tile)
under a top (`skip_predictor`) with thirteen SRAMs.

<img src="doc/images/skip_predictor.png" alt="Routed top level: north and east legs of tiles around the SRAM block" width="320">

**Status: not signed off.** The tile passes the whole sign-off. The top is routed to GDS; its sign-off is open.

## Targets and results

The table gives each target of the requirements against the latest measured figure and the commit that produced it.
Tile figures come from the sign-off command's full run, the others from the runs named.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Core clock, SS, 5% OCV, tile | 943 ps, setup slack >= 0 | +5.7 ps (TT +66.0, FF +98.5) | fb72d40, tile sign-off |
| Hold, SS and FF, tile | >= 0 | +27.2 ps SS, +12.9 ps FF | fb72d40, tile sign-off |
| Loops in each of the 12 tiles, SS, flat | one cycle | accumulator +137.1 ps, best select +725.4 ps | 02aa82a, `make skip_predictor.flat_timing` |
| Core clock, SS, top | 943 ps | +54.8 ps routed; +17.5 ps flat with the twelve tiles' parasitics | 66e5e25, 02aa82a, top back end and flat timing |
| APB clock | 200 MHz | in the top's routed timing above | 66e5e25, top back end |
| Hold, FF, top | >= 0 | +10.8 ps routed and flat | 66e5e25, 02aa82a |
| Port budgets | 377 / 472 / 330 ps, APB 2.5 ns | held by the SDC; early sign-off passes sdc, constrained, exceptions | 31ba260, CI |
| SLVT share, each level | <= 35% | tile 9.3% (sign-off netlist), top 10.6% (placed) | fb72d40; 8840843 |
| Static IR drop | 3% per rail: tile 1%, top 2% | tile 0.29%; top not yet run | fb72d40, tile sign-off |
| Latency, last reference row to decision write | <= 16 cycles | 14 cycles on all 132 CTUs of the workload | 8d5247b, `make skip_predictor.latency_check` |
| Cycles per CTU, 40 CTUs in steady state | <= 1,040 | 1,038.4 with one row start; 1,024 within a row | 969c11f, `+test=workload` |
| Row-start preload | < 600 cycles | 576 | 969c11f, `+test=workload` |
| Tile size | about 24,000 cells | 16,669 synthesized (C = 10, the largest allowed) | cffb38d, first synthesis |
| Top's own size | about 16,000 cells | 23,630 synthesized | cffb38d, first synthesis |
| Starting utilization | tile 58%, top 52% | tile 58.0% at the floorplan; top 12.9% placed | fb72d40; 8840843 |
| Sign-off | SIGNOFF PASS at both levels | tile PASS (27 of 27); top's first run unfinished, misses in `signoff/pending` | fb72d40; 66e5e25 |

## What is closed and what is open

Closed:
- `sad_tile` passes the whole sign-off (SIGNOFF PASS), with the project's own scan shift, four-state reset, clock,
  SLVT and utilization checks passing on its routed netlist (Run record: tile back end and its sign-off, Run record: tile checks
  beyond sign-off).
- The testbench passes all eleven runs at the top and all five at the tile, with 100% line and branch coverage at the
  top and the mutant bars met at both levels.
- `CANDIDATES` is set to 10 from the first synthesis, the outline is derived, and the floorplan is designed as an L
  with the legs and the SRAM block of the plan (Run record: derivation of the top's outline).

Also closed: the latency bound (14 cycles), and the top's scan shift through all 17 chains and its four-state reset
simulation on the routed netlist (Run record: top checks beyond sign-off).

Open:
- The top's whole sign-off run, and the misses listed in `signoff/pending`.
- The top's utilization is 12.9% against the specification's 52%: the outline is set by the tiles' legs and the
  SRAM block, not by the top's cells, so 52% cannot be reached with the plan's floorplan.
- The tile is 30.5% below its planned size at the largest allowed C; nothing was padded.
- The routed top predates the configuration-crossing fix of commit 969c11f and is to be laid out again from the new
  synthesis, with the rate-control pins a grid step inside the notch edge (160 router markers there now).
- The RTL is not yet frozen.

## Building and testing

The project needs the sign-off command `signoff`, the team's synthesis, layout, simulation and equivalence tools
(named with their versions and steps in `tools/README.rst`), Verilator, OpenROAD (for pictures), KLayout (GDS merge),
GNU make and Python 3 with NumPy. Everything builds from this checkout into `build/`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs lock, design, bench and mutants at both levels, the tile's flow through placement with its equivalence
proof and floorplan targets, and the early sign-off of the placed tile and the synthesized top.

Other targets: `make sad_tile.signoff` (the tile to GDS, its whole sign-off and its own checks),
`make skip_predictor.place` (the top through placement), and the stage targets listed in the `Makefile`.

## Documents

- `doc/specification.rst`: the plan as the specification, with floorplan, clocking and the derived sizes.
- `doc/interface.rst`: ports, formats, registers, resets and the outcome where requests meet.
- `doc/design_review.rst`: the review findings, their fixes and the runs that cover them.
- `doc/integration.rst`: notes for chip integration.
- `runs/`: the run table and a record of each run that decided something.
