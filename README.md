# Yabby-ME skip predictor

The skip predictor is the hierarchical motion early-skip predictor of one encode pipe of an 8K120 encoder. It
searches every 64 x 64 CTU at quarter resolution over -60..+59 by -32..+31 offsets around the row's predictor,
classifies each 8 x 8 quadrant against two scaled thresholds, and issues one 64-bit decision record per CTU to the
full-resolution search, with every Nth predicted skip sent back as a check. It is built on ASAP7 for 1.06 GHz
(943 ps) at the SS corner as twelve instances of one hardened SAD tile (`sad_tile`, ten candidates per tile)
under a top (`skip_predictor`) with thirteen SRAMs.

<img src="doc/images/skip_predictor.png" alt="Routed top level: north and east legs of tiles around the SRAM block" width="320">

**Release 1.0 is commit 52d066a, signed off at both levels.** One `make signoff` from a fresh clone of that
commit, with `build/` a link to an empty folder, gave SIGNOFF PASS at `sad_tile` and at `skip_predictor`, and the
project's own checks pass, with one target missed: the top's starting utilization (below). `make handoff` in the
same clone built the hand-off views (Integration Notes, section 2). Every figure below comes from that run (the
release run, 52d066a) unless another run is named; its record is Run record: closure of both levels.

The top's sign-off needs more memory than the machine's 47 GB when its rtl check's reader (21 GB) and its mutation
check's proof model (19 GB) run side by side, as they do at any job count above one; with one job it would take
about 400 minutes. The release run had a 32 GB swap file on the machine's disk for that reason (Run record: closure
of both levels, section 4).

## Targets and results

The table gives each target of the requirements against the figure of the release run, by the sign-off command's
whole run at each level unless a project check is named.

| Target | Specification | Measured | Check |
|---|---|---|---|
| Core clock, SS, 5% OCV, tile | 943 ps, setup slack >= 0 | +6.1 ps (TT +66.3, FF +99.0) | tile sign-off, slack |
| Hold, every corner, tile | >= 0 | +26.5 ps SS, +19.0 ps TT, +13.0 ps FF | tile sign-off, slack |
| Core clock, SS, top | 943 ps | +73.5 ps (TT +192.4, FF +257.9) by the tiles' views; +18.8 ps flat with the twelve tiles' parasitics | top sign-off; `make skip_predictor.flat_timing` |
| Hold, every corner, top | >= 0 | +34.1 ps SS, +22.3 ps TT, +12.0 ps FF by the tiles' views; +33.3 ps SS and +11.7 ps FF flat | top sign-off; flat timing |
| Loops in each of the 12 tiles, SS, flat | one cycle | accumulator +134.7 ps, best select +166.4 ps in every instance | `make skip_predictor.loop_report` |
| APB clock | 200 MHz | met in both modes at every corner (slack, 36 of 36 items) | top sign-off |
| Port budgets | 377 / 472 / 330 ps, APB 2.5 ns | held by the SDC; sdc, constrained and exceptions pass | top sign-off |
| Port registers' clock arrival | within 47.2 ps of their mean | clk 29.9 ps at SS, pclk 3.4 ps (clocks, 16 of 16 items) | top sign-off |
| SLVT share, each level | <= 35% | tile 9.2% (19,756 cells), top 9.3% (40,491 cells) | `check_slvt_share.py` |
| Static IR drop | 3% per rail: tile 1%, top 2% | tile 0.28% VDD, 0.29% VSS; top 1.57% VDD, 1.68% VSS | ir at each level |
| Power, workload, TT | - | top 248.6 mW, each tile at 11.17 mW of its own run | power at each level |
| Latency, last reference row to decision write | <= 16 cycles | 14 cycles on all 132 CTUs of the workload | `make skip_predictor.latency_check` |
| Cycles per CTU, 40 CTUs in steady state | <= 1,040 | 1,038.4 with one row start; 1,024 within a row | top sign-off, bench |
| Row-start preload | < 600 cycles | 576 | top sign-off, bench |
| Scan | every chain shifts | tile 4 chains of 861; top 17 chains (16 of 2,906 or 2,907, one of 237 `pclk` flops), no bit wrong | `make skip_predictor.scan_sim` |
| Reset | outputs known after each reset | 8 control outputs known after both resets and each alone, from X | `make skip_predictor.reset_sim` |
| Tile size | about 24,000 cells | 16,669 synthesized (C = 10, the largest allowed) | tile sign-off, size |
| Top's own size | about 16,000 cells | 23,452 synthesized | top sign-off, size |
| Starting utilization | tile 58%, top 52% | tile 58.0% at the floorplan; **top 11.1% in the final layout (12.7% after placement at 4f6a832), missed** | `check_utilization.py` |
| Coverage, mutants | 90% lines and branches; mutant bars | 100% and 100% at both levels; tile mutants 96.7% and 95.0% (survivors 5 and 109); top mutants 96.7% and 100% (survivor 21; mutant 6 now caught by the edges run) | coverage and mutants |
| Sign-off | SIGNOFF PASS at both levels | tile SIGNOFF PASS (27 checks); top SIGNOFF PASS (29 checks) | whole runs with `--record` |

## What is closed and what is open

Closed:
- Both levels are signed off by one `make signoff` from a fresh clone (release run, 52d066a), with every own check
  passing: flat timing at SS and FF with the loop report, the latency bound, scan shift through every chain at both
  levels, the four-state reset simulations, the clock report, the SLVT share and the floorplan targets (Run record:
  closure of both levels).
- Setup and hold hold at every corner in both modes at both levels, with no router or DRC violation, no electrical
  violation, the IR drop within its share at each level and the port registers' clocks within their bound.
- The scan enable's tree is repaired before routing at both levels, with the enable freed from its case analysis;
  the ECO stage on the routed top found nothing left to repair.
- The router's own commands stand in procedures and hooks under `tools/`, and `flow/` keeps to OpenROAD's commands.
- Hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, a stand-alone SDC per mode read back with
  the same slack, the loop report) are built by `make handoff` (Integration Notes, section 2).
- Top mutant 6 is caught by the edges run, which now times the start of a search against the rule of Skip
  Predictor Specification, section 4 (Run record: surviving mutants of the top, section 6.1).
- CI (`.ci/run`) took 2 min 44 s in a fresh clone of 52d066a on the idle machine.

Open:
- The top's starting utilization is 12.7% after placement (11.1% in the final layout) against the specification's
  52%, the one target missed. The twelve tiles, thirteen SRAMs and their pin channels set the outline, which was
  fixed at RTL freeze, and nothing was added to reach a size. A bound from the macro sizes alone puts the same cells
  at 26.7 to 28.2% in the smallest L of this form found, so 52% cannot be reached with this floorplan; a box up to
  20.2% smaller is possible on paper, work for after the release (Run record: a bound on the top's outline from
  macros). It is listed in `signoff/pending`.
- The top's sign-off needs the swap file described above on a 48 GB machine.
- The tile is 30.5% below its planned size at the largest allowed C; nothing was padded.
- The hand-off SDC gives the same slack as the project's constraints at SS; at FF its reference register, chosen
  at SS, differs from theirs, and the top's `func` setup reads +234.2 ps against +252.5 ps (hold the same).
- Surviving mutants that no test within the defined behaviour can catch: top 21, tile 5 and 109.

## Building and testing

The project needs the sign-off command `signoff`, the team's synthesis, layout, simulation and equivalence tools
(named with their versions and steps in `tools/README.rst`), Verilator, OpenROAD (for pictures), KLayout (GDS merge),
GNU make and Python 3 with NumPy. Everything builds from this checkout into `build/`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs lock, design and bench at both levels and the tile's mutants, the tile's flow through placement with its
equivalence proof and floorplan targets, and the early sign-off of the placed tile and the synthesized top. The top's
mutants run in its whole sign-off only: the model that their proofs build of the flat design takes about 19 GB and
12 minutes.

`make signoff` builds both levels from RTL to GDS, runs each level's whole sign-off with `--record`, and the
project's own checks; it took about 82 minutes on 15 cores, alone on the machine, the top's sign-off with 6 jobs.
`make handoff` then builds the hand-off views into `build/handoff/`. Other targets: `make sad_tile.signoff`,
`make skip_predictor.signoff`, `make skip_predictor.flat_timing`, `make skip_predictor.loop_report`,
`make skip_predictor.clock_report`, `make pictures`, and the stage targets listed in the `Makefile`.

## Documents

- `doc/specification.rst`: the plan as the specification, with floorplan, clocking and the derived sizes.
- `doc/interface.rst`: ports, formats, registers, resets and the outcome where requests meet.
- `doc/integration.rst`: notes for chip integration, with the hand-off views and measured figures.
- `doc/loop_report.rst`: the tiles' loop slack by instance, written by `make skip_predictor.loop_report` in the
  release run and copied here.
- `doc/design_review.rst`: the review findings, their fixes and the runs that cover them.
- `runs/`: the run table, `runs/signoff.csv` (written by the release run) and a record of each run that decided
  something.
