# Yabby-ME skip predictor

The skip predictor is the hierarchical motion early-skip predictor of one encode pipe of an 8K120 encoder. It
searches every 64 x 64 CTU at quarter resolution over -60..+59 by -32..+31 offsets around the row's predictor,
classifies each 8 x 8 quadrant against two scaled thresholds, and issues one 64-bit decision record per CTU to the
full-resolution search, with every Nth predicted skip sent back as a check. It is built on ASAP7 for 1.06 GHz
(943 ps) at the SS corner as twelve instances of one hardened SAD tile (`sad_tile`, ten candidates per tile)
under a top (`skip_predictor`) with thirteen SRAMs.

<img src="doc/images/skip_predictor.png" alt="Routed top level: north and east legs of tiles around the SRAM block" width="320">

**Status: not signed off.** The tile passes the whole sign-off. The top is routed to GDS at commit 86607a4. Its
whole sign-off run was ended by the machine's memory limit after 24 of its checks, of which clocks failed; the
checks that it had not ended were run on their own. Of those, ir fails, macros, routing and levels pass, drc did
not finish in the session and was stopped, and goals and record need a whole run. The misses are listed below and
in `signoff/pending`. The RTL is frozen at commit 969c11f (Skip Predictor Specification, section 11.7).

## Targets and results

The table gives each target of the requirements against the latest measured figure and the commit that produced it.
Sign-off figures come from the sign-off command's whole run of the tile at fb72d40, and from its whole run of the
top at 86607a4, which the memory limit ended after 24 checks, with the later runs of the remaining checks (Run
record: back end of the top, to GDS, section 10). The others come from the runs named.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Core clock, SS, 5% OCV, tile | 943 ps, setup slack >= 0 | +5.7 ps (TT +66.0, FF +98.5) | fb72d40, tile sign-off |
| Hold, SS and FF, tile | >= 0 | +27.2 ps SS, +12.9 ps FF | fb72d40, tile sign-off |
| Core clock, SS, top | 943 ps | +38.8 ps (TT +217.4, FF +271.3) by the tiles' views; +17.5 ps flat with the twelve tiles' parasitics | 86607a4, top sign-off; `make skip_predictor.flat_timing` |
| Hold, FF, top | >= 0 | +10.6 ps at FF (+22.2 ps at SS) by the tiles' views; +5.5 ps flat (+3.1 ps at SS) | 86607a4, top sign-off; flat timing |
| Loops in each of the 12 tiles, SS, flat | one cycle | accumulator +137.1 ps, best select +725.4 ps | 86607a4, flat timing |
| APB clock | 200 MHz | met in both modes at every corner (slack check, 36 of 36 items) | 86607a4, top sign-off |
| Port budgets | 377 / 472 / 330 ps, APB 2.5 ns | held by the SDC; sdc, constrained and exceptions pass | 86607a4, top sign-off |
| Port registers' clock arrival | within 47.2 ps of their mean | 85.4 ps at SS, 149 of 520 over: open | 86607a4, top sign-off, clocks |
| SLVT share, each level | <= 35% | tile 9.3%, top 11.7% (routed, 42,351 cells) | fb72d40; 86607a4 |
| Static IR drop | 3% per rail: tile 1%, top 2% | tile 0.29%; top 2.91% VDD, 3.22% VSS: open | fb72d40; 86607a4, top ir check |
| Power, workload | - | top 247.8 mW with each tile at 11.17 mW; the power check passes | 6507099, top power check; 86607a4 passes too |
| Latency, last reference row to decision write | <= 16 cycles | 14 cycles on all 132 CTUs of the workload | 8d5247b, `make skip_predictor.latency_check` |
| Cycles per CTU, 40 CTUs in steady state | <= 1,040 | 1,038.4 with one row start; 1,024 within a row | 4dbc451, top bench |
| Row-start preload | < 600 cycles | 576 | 4dbc451, top bench |
| Tile size | about 24,000 cells | 16,669 synthesized (C = 10, the largest allowed) | cffb38d, first synthesis |
| Top's own size | about 16,000 cells | 23,630 synthesized | cffb38d, first synthesis |
| Starting utilization | tile 58%, top 52% | tile 58.0% at the floorplan; top 12.9% placed: open | fb72d40; 86607a4 |
| Coverage, mutants | 90% lines and branches; mutant bars | 100% and 100% at both levels; tile mutants 96.7% and 95.0% (survivors 5 and 109); top 93.3% (28 of 30, survivors 6 and 21) and 100% (20 of 20) | 8550bf9, 4dbc451 (bench, coverage and mutation checks of their own) |
| Sign-off | SIGNOFF PASS at both levels | tile PASS (27 of 27); top not signed off: clocks and ir fail, drc not judged, misses in `signoff/pending` | fb72d40; 86607a4 |

## What is closed and what is open

Closed:
- `sad_tile` passes the whole sign-off (SIGNOFF PASS at fb72d40), with the project's own scan shift, four-state
  reset, clock, SLVT and utilization checks passing on its routed netlist (Run record: tile back end and its
  sign-off, Run record: tile checks beyond sign-off). Its bench gained the idle run since (8550bf9); bench, coverage
  and mutants were run again on it and pass.
- The top is laid out from the frozen RTL and routed with no router violation, with the rate-control pins 72 nm
  inside the notch edges and denser M6 straps over the tiles (Run record: back end of the top, to GDS, sections 8
  and 9). In its whole sign-off run structure, equiv, rtl, crossings, placement, grid, lvs, gatesim, power, slack
  (both modes, every corner), electrical, parasitics, corners, sdc, constrained and exceptions pass, and macros in a
  run of its own.
- Flat timing across the hierarchy at SS and FF with the loop report, the latency bound (14 cycles), the top's scan
  shift through all 17 chains and its four-state reset simulation on the routed netlist (Run record: top checks
  beyond sign-off).
- Coverage is 100% of lines and branches at both levels, and the mutant bars are met. Of the eight survivors of the
  first runs, four are now caught by new bench runs; the other four are listed with the reason that no defined
  port behaviour tells them apart (Run record: surviving mutants of the top, Run record: surviving mutants of the
  tile).
- The RTL is frozen at 969c11f, and the outline (375.408 x 462.240 um, die_area_um2 173,528.6) is recorded (Run
  record: derivation of the top's outline).

Open:
- The top is not signed off. Its misses, each in `signoff/pending`: the clock arrivals of the port registers
  spread 85.4 ps from their mean at SS against 47.2 ps (149 of 520 over), and the static drop is 2.91% on VDD and
  3.22% on VSS against 2%, at the tiles' supply nodes (Run record: back end of the top, to GDS, sections 8.6 and 10).
  The next steps are an ECO that evens out the tree's branches to the far port registers, and a stronger mesh over
  the tiles.
- The top's whole sign-off run has no verdict of its own: it was ended by the memory limit, and its missing checks
  were run separately. The top's drc was not judged: its run had read 103 of 358 windows after 50 minutes when it
  was stopped to land this work. goals and record need a whole run with `--record`, which writes the top's row in
  `runs/signoff.csv`. One whole run at a time, with nothing beside it, is needed.
- The top's utilization is 12.9% against the specification's 52%: the outline is set by the tiles' legs and the
  SRAM block, not by the top's cells, so 52% cannot be reached with the plan's floorplan. The project's utilization
  check fails on it.
- The tile is 30.5% below its planned size at the largest allowed C; nothing was padded.
- The top's global route ends up to a few tracks over the reserve in the SRAM block's middle row, where the operand
  bus runs; the flow starts detailed routing from at most 8 such tracks, all with free tracks left (Run record: back
  end of the top, to GDS, section 8.3).
- Surviving mutants that no test within the defined behaviour can catch: top 6 and 21, tile 5 and 109.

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
