# Yabby-ME skip predictor

The skip predictor is the hierarchical motion early-skip predictor of one encode pipe of an 8K120 encoder. It
searches every 64 x 64 CTU at quarter resolution over -60..+59 by -32..+31 offsets around the row's predictor,
classifies each 8 x 8 quadrant against two scaled thresholds, and issues one 64-bit decision record per CTU to the
full-resolution search, with every Nth predicted skip sent back as a check. It is built on ASAP7 for 1.06 GHz
(943 ps) at the SS corner as twelve instances of one hardened SAD tile (`sad_tile`, ten candidates per tile)
under a top (`skip_predictor`) with thirteen SRAMs.

<img src="doc/images/skip_predictor_compact.png" alt="Routed top level of release 1.1: the compact L outline" width="320"> <img src="doc/images/skip_predictor.png" alt="Routed top level of release 1.0: north and east legs of tiles around the SRAM block" width="320">

Release 1.1 (left) and release 1.0 (right), each drawn 320 pixels wide, so not to one scale.

**Release 1.2 is commit d29bc21: release 1.1 with the boundary flags ECO, signed off at both levels.** The decision
record now carries `frame_start` (bit 15) and `row_end` (bit 22) (Skip Predictor Interface, section 7.1), made as a
functional ECO on release 1.1's routed database: two AO21 cells beside the decision port registers of the two bits,
no cell moved, 14 nets rerouted (Skip Predictor Specification, section 13). One `make signoff ECO=boundary_flags`
from a fresh clone of that commit, with `build/` a link to an empty folder, rebuilt release 1.1's database, applied
the ECO and gave SIGNOFF PASS at `sad_tile` and at `skip_predictor_boundary_flags` (the ECO's configuration, with
its frozen check and goals), with `--record`, in 57 min 6 s, and every project check passes except the top's
starting utilization, which stays listed. `make handoff ECO=boundary_flags` in the same clone built the views into
`build/handoff_compact_boundary_flags/` in 80 s. That is the release 1.2 run; its record is Run record: the boundary
flags ECO (1.2). The layout is release 1.1's (left picture) with the two cells added.

**Release 1.1 is commit d0e05c8: the top in a compact L outline, signed off at both levels.** It lays out the same
RTL, netlist and tile as release 1.0 in a 365.904 x 375.840 um outline, a box 20.7% smaller (Skip Predictor
Specification, section 8.5). One `make signoff OUTLINE=compact` from a fresh clone of that commit, with `build/` a
link to an empty folder, gave SIGNOFF PASS at `sad_tile` and at `skip_predictor_compact` (the compact top's
sign-off configuration), with `--record`, and every project check passes except the top's starting utilization,
which stays listed. `make handoff OUTLINE=compact` in the same clone built the hand-off views into
`build/handoff_compact/` (Integration Notes, section 10). That is the release 1.1 run; its record is Run record:
the compact derivative of the top.

**Release 1.0 is commit 52d066a, signed off at both levels** in the released outline (375.408 x 462.240 um), by
one `make signoff` from a fresh clone of that commit, with the same one target missed; its record is Run record:
closure of both levels (the release run, 52d066a). `make signoff` and `make handoff` with no variable still build
the released outline: in a fresh clone of 7528864 they gave SIGNOFF PASS at both levels in 80 min 27 s, with the
figures of release 1.0 and its rows of `runs/signoff.csv` written unchanged, and the hand-off SDC figures of
Integration Notes, section 2. With the ECO's flow in place, `make signoff` in a fresh clone of 725a153 again gave
SIGNOFF PASS at both levels (86 min 6 s), release 1.0's figures (top setup +73.5 ps, hold +12.0 ps, flat +18.8 and
+33.3 ps at SS) and its rows of `runs/signoff.csv` unchanged. Release 1.1 still builds too: the release 1.2 run
rebuilt its final DEF and netlist byte for byte as the release 1.1 run had them, and that DEF is the frozen check's
start.

The top's sign-off needs more memory than the machine's 47 GB when its rtl check's reader (21 GB) and its mutation
check's proof model (19 GB) run side by side, as they do at any job count above one; with one job it would take
about 400 minutes. Both release runs had a 32 GB swap file on the machine's disk for that reason (Run record:
closure of both levels, section 4).

## Release 1.2 against release 1.1

Each figure names its run: the release 1.2 run (d29bc21) and the release 1.1 run (d0e05c8), by the sign-off
command's whole run of the top unless another command is named. The counts of cells and nets come from the ECO's
frozen check, which compares its final layout with release 1.1's routed DEF.

| Figure | Release 1.1 (d0e05c8) | Release 1.2 (d29bc21) | Check |
|---|---|---|---|
| Cells added / removed / resized / moved | - | 2 / 0 / 0 / 0 (goals 2, 0, 0, 0) | frozen, goals |
| Nets rerouted | - | 14 (goal at most 14): 8 of the change, 6 neighbours | frozen, goals |
| Kept: ports, clock tree, placement, pins, pin order, outline | - | 0 changes each | frozen |
| Die area | 137,521.4 um2 | 137,521.4 um2 (goal: release 1.1's) | goals |
| Setup, SS / TT / FF | +72.1 / +218.6 / +267.6 ps | +72.1 / +218.6 / +267.6 ps | slack |
| Hold, SS / TT / FF | +32.6 / +20.7 / +10.4 ps | +32.6 / +20.7 / +10.4 ps | slack |
| Flat timing, SS / FF | +18.8 / +33.3, +261.3 / +11.3 ps | the same | `make skip_predictor.flat_timing` |
| `dec_data[15]` setup / hold, SS | +174.5 / +134.5 ps (bit reserved) | +174.5 / +134.6 ps | `make eco.port_slack` |
| `dec_data[22]` setup / hold, SS | +135.5 / +159.4 ps (bit reserved) | +134.8 / +160.1 ps | `make eco.port_slack` |
| New fields' D pins, hold at FF | - | +97.3 and +78.2 ps (own loop), +155.6 and +123.2 ps (read enable) | ECO stage report |
| Power, workload, TT | 246.5 mW | 246.5 mW | power |
| Static IR drop, VDD / VSS | 1.502% / 1.499% | 1.502% / 1.499% | ir |
| Scan chains | 17, 0 wrong bits | 17, same lengths, 0 wrong bits | `make skip_predictor.scan_sim` |
| Hand-off LEF | - | byte for byte release 1.1's | `make handoff` |

## Release 1.1 against release 1.0

Each figure names its run: the release 1.1 run (d0e05c8) and the release run of 1.0 (52d066a), by the sign-off
command's whole run of the top unless a project check is named.

| Figure | Release 1.0 (52d066a) | Release 1.1 (d0e05c8) | Check |
|---|---|---|---|
| Die | 375.408 x 462.240 um | 365.904 x 375.840 um | top sign-off, design figures |
| Box area | 173,528.6 um2 | 137,521.4 um2 (-20.7%); goal at most 139,595 | top sign-off, goals |
| L area (box less notch) | 138,822.9 um2, from the die and its 40% x 50% notch | 110,000.9 um2 (-20.8%) | `check_floorplan.py` (1.1) |
| Utilization, final layout | 11.1%, missed | 21.7%, missed | `check_utilization.py` |
| Setup, SS / TT / FF | +73.5 / +192.4 / +257.9 ps | +72.1 / +218.6 / +267.6 ps | top sign-off, slack |
| Setup, SS, flat | +18.8 ps | +18.8 ps | `make skip_predictor.flat_timing` |
| Hold, SS / TT / FF | +34.1 / +22.3 / +12.0 ps | +32.6 / +20.7 / +10.4 ps | top sign-off, slack |
| Hold, SS / FF, flat | +33.3 / +11.7 ps | +33.3 / +11.3 ps | flat timing |
| Static IR drop, VDD / VSS | 1.57% / 1.68% (60 and 48 bump sites) | 1.50% / 1.50% (48 and 40 bump sites) | top sign-off, ir |
| Power, workload, TT | 248.6 mW | 246.5 mW | top sign-off, power |
| Wire length | 1,120,850 um | 1,012,354 um (-9.7%) | top sign-off, design figures |
| Latency | 14 cycles | 14 cycles | `make skip_predictor.latency_check` |
| Cycles per CTU, 40 CTUs | 1,038.4 | 1,038.4 | top sign-off, bench |

## Targets and results

The table gives each target of the requirements against the figures of the release runs of 1.0 and 1.1, by the
sign-off command's whole run at each level unless a project check is named. The tile is the same in every release,
and its sign-off in the release 1.1 and 1.2 runs gave the same figures as in release 1.0. The release 1.2 run gave
every figure of the release 1.1 column again (setup, hold, flat timing, loops, port clocks, SLVT 11.2% of 39,134
cells, IR drop, power, latency, cycles per CTU, scan, reset, coverage and mutants with survivor 21, DRC on 282 of
1,406 windows), with the ECO's changes of the table above.

| Target | Specification | Release 1.0 (52d066a) | Release 1.1 (d0e05c8) | Check |
|---|---|---|---|---|
| Core clock, SS, 5% OCV, tile | 943 ps, setup slack >= 0 | +6.1 ps (TT +66.3, FF +99.0) | the same | tile sign-off, slack |
| Hold, every corner, tile | >= 0 | +26.5 ps SS, +19.0 ps TT, +13.0 ps FF | the same | tile sign-off, slack |
| Core clock, SS, top | 943 ps | +73.5 ps (TT +192.4, FF +257.9) by the tiles' views; +18.8 ps flat with the twelve tiles' parasitics | +72.1 ps (TT +218.6, FF +267.6); +18.8 ps flat | top sign-off; `make skip_predictor.flat_timing` |
| Hold, every corner, top | >= 0 | +34.1 ps SS, +22.3 ps TT, +12.0 ps FF by the tiles' views; +33.3 ps SS and +11.7 ps FF flat | +32.6, +20.7, +10.4 ps; +33.3 and +11.3 ps flat | top sign-off; flat timing |
| Loops in each of the 12 tiles, SS, flat | one cycle | accumulator +134.7 ps, best select +166.4 ps in every instance | the same; worst by tile: valid +186.0, operand bus +84.3, result return +71.9 ps, no stall path | `make skip_predictor.loop_report` |
| APB clock | 200 MHz | met in both modes at every corner (slack, 36 of 36 items) | the same | top sign-off |
| Port budgets | 377 / 472 / 330 ps, APB 2.5 ns | held by the SDC; sdc, constrained and exceptions pass | the same | top sign-off |
| Port registers' clock arrival | within 47.2 ps of their mean | clk 29.9 ps at SS, pclk 3.4 ps (clocks, 16 of 16 items) | clk 22.3 ps, pclk 3.7 ps (16 of 16) | top sign-off |
| SLVT share, each level | <= 35% | tile 9.2% (19,756 cells), top 9.3% (40,491 cells) | tile the same, top 11.2% (39,132 cells) | `check_slvt_share.py` |
| Static IR drop | 3% per rail: tile 1%, top 2% | tile 0.28% VDD, 0.29% VSS; top 1.57% VDD, 1.68% VSS | tile the same; top 1.50% VDD, 1.50% VSS | ir at each level |
| Power, workload, TT | - | top 248.6 mW, each tile at 11.17 mW of its own run | top 246.5 mW, tile the same | power at each level |
| Latency, last reference row to decision write | <= 16 cycles | 14 cycles on all 132 CTUs of the workload | the same | `make skip_predictor.latency_check` |
| Cycles per CTU, 40 CTUs in steady state | <= 1,040 | 1,038.4 with one row start; 1,024 within a row | the same | top sign-off, bench |
| Row-start preload | < 600 cycles | 576 | 576 | top sign-off, bench |
| Scan | every chain shifts | tile 4 chains of 861; top 17 chains (16 of 2,906 or 2,907, one of 237 `pclk` flops), no bit wrong | the same | `make skip_predictor.scan_sim` |
| Reset | outputs known after each reset | 8 control outputs known after both resets and each alone, from X | the same | `make skip_predictor.reset_sim` |
| Tile size | about 24,000 cells | 16,669 synthesized (C = 10, the largest allowed) | the same | tile sign-off, size |
| Top's own size | about 16,000 cells | 23,452 synthesized | the same | top sign-off, size |
| Starting utilization | tile 58%, top 52% | tile 58.0% at the floorplan; **top 11.1% in the final layout (12.7% after placement at 4f6a832), missed** | tile the same; **top 21.7% in the final layout, missed** | `check_utilization.py` |
| Coverage, mutants | 90% lines and branches; mutant bars | 100% and 100% at both levels; tile mutants 96.7% and 95.0% (survivors 5 and 109); top mutants 96.7% and 100% (survivor 21; mutant 6 now caught by the edges run) | the same figures and survivors | coverage and mutants |
| DRC | clean | 0 judged markers (the window count was not recorded) | 0 judged markers on 282 of 1,406 windows, and on a second draw of 282 (`--seed 2`) | top sign-off, drc |
| Sign-off | SIGNOFF PASS at both levels | tile SIGNOFF PASS (27 checks); top SIGNOFF PASS (29 checks) | tile SIGNOFF PASS (27); compact top SIGNOFF PASS (29) | whole runs with `--record` |

## What is closed and what is open

Closed:
- Release 1.2: the boundary flags ECO is signed off by one `make signoff ECO=boundary_flags` from a fresh clone of
  d29bc21, its frozen check and goals passing (2 cells added, none removed, resized or moved, 14 nets rerouted, die
  area of release 1.1), equivalence proved against the patched RTL's synthesis, the patched bench checking both
  flags on every record, and two faults that mask each flag again caught by it. Its plan was reviewed (findings
  EC-1 to EC-16, Design Review, section 2). The ECO's RTL, model and bench changes are one patch,
  `eco/boundary_flags.patch`, applied to copies in the build folder; releases 1.0 and 1.1 build from the files as
  they were.
- The hand-off SDC read-back compares the timed endpoints of each clock and the count of unconstrained endpoints
  besides worst slack and TNS, and `make handoff_sdc_cases` sees it reject the tile's func SS file with one output
  delay removed (7,086 endpoints against 7,087, slack unchanged).
- Both levels are signed off in each outline by one `make signoff` from a fresh clone (release 1.0 at 52d066a,
  release 1.1 at d0e05c8 with `OUTLINE=compact`), with every own check passing but the listed utilization: flat
  timing at SS and FF with the loop report, the latency bound, scan shift through every chain at both levels, the
  four-state reset simulations, the clock report, the SLVT share and the floorplan targets (Run record: closure of
  both levels; Run record: the compact derivative of the top).
- Setup and hold hold at every corner in both modes at both levels, with no router or DRC violation, no electrical
  violation, the IR drop within its share at each level and the port registers' clocks within their bound.
- The compact outline was reviewed before its layout (findings CR-1 to CR-7, Design Review, section 2), tried in
  four floorplans judged at placement and global route, and its bump sites are derived by `scripts/bump_sites.py`,
  which reproduces release 1.0's list exactly.
- The loop report gives, for each tile instance and both outlines, the loops and the valid, operand and result
  paths at the tile's pins; the block has no stall path, and the report searches for one and finds none (Tile Loop
  and Interface Timing).
- The scan enable's tree is repaired before routing at both levels, with the enable freed from its case analysis;
  the ECO stage on the routed top found nothing left to repair.
- The router's own commands stand in procedures and hooks under `tools/`, and `flow/` keeps to OpenROAD's commands.
- Hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, a stand-alone SDC per mode and corner, the
  loop report) are built by `make handoff`, with or without `OUTLINE=compact`. Each SDC file reads back with the
  project's constraints' slack on the same database, and differs from sign-off's figures only by the flow's
  extraction against sign-off's (Integration Notes, sections 2 and 10). The differences of release 1.0's files at FF
  came from the reference register chosen at SS, and are gone.
- Top mutant 6 is caught by the edges run (Run record: surviving mutants of the top, section 6.1).
- CI (`.ci/run`) took 3 min 2 s (16 steps passed, among them the ECO's patch, vectors and bench) in a fresh clone
  of 710c935 with an empty HOME, alone on the machine (3 min 41 s at d29bc21 beside short timing sessions; 2 min 31
  s and 14 steps at adb0ea5).

Open:
- The top's starting utilization is 11.1% in release 1.0's final layout and 21.7% in release 1.1's and 1.2's, against the
  specification's 52%, the one target missed in each. The twelve tiles, thirteen SRAMs and their pin channels set
  both outlines, and in the compact one the two middle channels that the operand bus needs hold more rows than 52%
  would allow; nothing was added to reach a size (Run record: a bound on the top's outline from macros; Run record:
  the compact derivative of the top). It is listed in `signoff/pending`.
- A smaller compact outline failed: with 17.28 um middle channels the detailed router could not clear M6 over the
  tiles, where the operand bus and the tiles' straps meet (plan 2 of the compact record).
- The compact outline's global-route bound is 30 tracks over the adjusted capacity, against 8 in the released
  outline, because in this outline the count did not foretell detailed routing (Run record: the compact derivative
  of the top, section 3).
- The drc check runs the deck on a sample of the die's 10 um windows: 282 of 1,406 in the release 1.1 run and
  282 more in a second draw, which may overlap the first. The windows outside the draws were not checked by the
  deck (Run record: the compact derivative of the top, section 5).
- The top's sign-off needs the swap file described above on a 48 GB machine.
- The tile is 30.5% below its planned size at the largest allowed C; nothing was padded.
- The ECO lifts the router's layer rule from 42 untouched nets that miss their M4-M7 range by up to 0.32 um at
  their pins, because the detailed route otherwise rerouted 65 nets that the ECO does not touch; their wires stay
  as released, and the rule no longer stands in the ECO's database (Run record: the boundary flags ECO (1.2),
  section 3).
- The ECO's bench takes the expected flags and the expected record from the same lookup of the record's
  descriptor; the model's records are a second source only on frames in the model's order (Run record: the
  boundary flags ECO (1.2), section 8).
- Surviving mutants that no test within the defined behaviour can catch: top 21, tile 5 and 109.
- One `pip download` of a documentation package that the project does not import was run during the work on
  release 1.1, against the rule that a registry is asked only for packages that the project imports; nothing from
  it is used or committed.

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
project's own checks; it took about 82 minutes on 15 cores for release 1.0, and 62 minutes with `OUTLINE=compact`
for release 1.1, alone on the machine, the top's sign-off with 6 jobs. `make handoff` then builds the hand-off views
into `build/handoff/` (`build/handoff_compact/` with `OUTLINE=compact`). `ECO=boundary_flags` builds the compact
top as released and then the ECO in `build/top_compact_boundary_flags/` (its patched sources under `source/`), and
signs off and hands over the ECO's layout; it took 57 minutes for release 1.2. `OUTLINE=compact` builds the top in
`build/top_compact/` with its own settings, floorplan and sign-off configuration, and shares the tile and the top's
synthesis. Other targets: `make sad_tile.signoff`, `make skip_predictor.signoff`, `make skip_predictor.flat_timing`,
`make skip_predictor.loop_report`, `make skip_predictor.clock_report`, `make skip_predictor.congestion_map`, `make
skip_predictor.bump_sites`, `make pictures`, and the stage targets listed in the `Makefile`.

## Documents

- `doc/specification.rst`: the plan as the specification, with floorplan, clocking and the derived sizes.
- `doc/interface.rst`: ports, formats, registers, resets and the outcome where requests meet.
- `doc/integration.rst`: notes for chip integration, with the hand-off views and measured figures.
- `doc/loop_report.rst` and `doc/loop_report_compact.rst`: the tiles' loops and interface paths by instance, in
  each outline, written by `make skip_predictor.loop_report` and copied here, each naming its run.
- `doc/design_review.rst`: the review findings, their fixes and the runs that cover them.
- `runs/`: the run table, `runs/signoff.csv` (written by the release runs) and a record of each run that decided
  something.
