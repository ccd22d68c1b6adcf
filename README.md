# Yabby-ME skip predictor

The skip predictor is the hierarchical motion early-skip predictor of one encode pipe of an 8K120 encoder. It
searches every 64 x 64 CTU at quarter resolution, classifies each 8 x 8 quadrant against two scaled thresholds and
sends one 64-bit decision record per CTU to the full-resolution search. It is built on ASAP7 as twelve instances of
one hardened SAD tile (`sad_tile`) under a top (`skip_predictor`) with thirteen SRAMs. This grade runs at 1.2 GHz
(833 ps) at the SS corner. The earlier grade ran at 1.06 GHz (943 ps).

<img src="doc/images/skip_predictor_fast.png" alt="Routed top level of release 1.3" width="320">

Routed top level of release 1.3 in the compact outline.

**Release 1.3 is commit e367220, the function of release 1.2 closed at 1.2 GHz in the compact outline.** One
`make signoff` from a fresh clone of f73b4d4, with `build/` a link to an empty folder and alone on the machine, gave
SIGNOFF PASS at `sad_tile_fast` (27 checks) and `skip_predictor_fast` (30 checks) with `--record` in 96 min 47 s,
and every project check passes but the listed starting utilization of the top. `make handoff` in the same clone
stopped on the loop report, whose generator did not read the flat timing's new worst-path lines. With the generator
fixed in e367220, which changes no input of any stage or sign-off check, `make handoff` in that clone built the
views into `build/handoff/`. That is the release 1.3 run, and its record is Run record: the 1.2 GHz grade. A second
`make signoff` and `make handoff` from a fresh clone of 9d8c674, later than e367220 by documents only, gave SIGNOFF
PASS at both levels again in 91 min 45 s and then the views, with the same figures and rows of `runs/signoff.csv`. The
tile's RTL is unchanged. At the top, each leg of tiles has its own copy of the window buffer's rotation select
register (Skip Predictor Specification, section 14).

## Targets and results

The table gives each target at both grades. The release 1.2 figures come from the release 1.2 run, one
`make signoff ECO=boundary_flags` from a fresh clone of d29bc21, and the release 1.3 figures from the release 1.3
run (sign-off at f73b4d4), each by the levels' sign-off and the project's own checks.

| Target | Limit at 1.06 GHz | Release 1.2, measured | Limit at 1.2 GHz | Release 1.3, measured |
|---|---|---|---|---|
| Setup at SS, tile | `clk` 943 ps | +6.1 ps | `clk` 833 ps | +4.2 ps |
| Setup at SS, top | 943 ps, uncertainty 28 / 8 ps | +72.1 ps, +18.8 ps flat | 833 ps, uncertainty 28 / 8 ps | +11.3 ps, +7.6 ps flat |
| Hold at SS / TT / FF, both modes, tile | >= 0 | +26.5 / +19.0 / +13.0 ps | >= 0 | +28.4 / +11.0 / +2.1 ps |
| Hold at SS / TT / FF, both modes, top | >= 0 | +32.6 / +20.7 / +10.4 ps, flat +33.3 ps SS and +11.3 ps FF | >= 0 | +34.4 / +21.8 / +11.4 ps, flat +27.3 ps SS and +10.0 ps FF |
| Loops in all twelve tiles, SS, flat | one cycle | accumulator +134.7 ps, best select +166.4 ps | one cycle | accumulator +86.5 ps, best select +130.3 ps |
| `pclk` and shift clocks | 5 ns and 10 ns | met in both modes at every corner | 5 ns and 10 ns | met in both modes at every corner |
| Port budgets of stream and descriptor, decision and check, rate control, APB, shift | 377, 472, 330 ps, 2.5 ns, 4 ns | held by the SDC, sdc, constrained and exceptions pass | 333, 417, 292 ps, 2.5 ns, 4 ns | held by the SDC, sdc, constrained and exceptions pass |
| Crossings and asynchronous inputs | within 943 ps | held by the SDC, crossings check passes | within 833 ps | held by the SDC, crossings check passes |
| Port registers' clock arrival | within 47.2 ps of mean | `clk` 22.3 ps, `pclk` 3.7 ps | within 41.7 ps | `clk` 16.0 ps, `pclk` 2.4 ps |
| SLVT share, each level | <= 35% | tile 9.2%, top 11.2% | <= 35% | tile 13.9%, top 13.3% |
| Static IR drop, VDD / VSS | tile 1%, top 2% | tile 0.28% / 0.29%, top 1.50% / 1.50% | tile 1%, top 2% | tile 0.28% / 0.34%, top 1.73% / 1.73% |
| Power, workload, TT | SRAMs counted at 4, 3 and 1.5 mW | top 246.5 mW, tile 11.17 mW | SRAMs at 4.53, 3.40 and 1.70 mW | top 282.9 mW, tile 12.87 mW |
| Latency | <= 16 cycles | 14 cycles | <= 16 cycles | 14 cycles |
| Cycles per CTU, 40 CTUs | <= 1,040 | 1,038.4 | <= 1,040 | 1,038.4 |
| Row-start preload | < 600 cycles | 576 | < 600 cycles | 576 |
| Scan shift | every chain shifts | tile 4 chains, top 17, no bit wrong | every chain shifts | tile 4 chains, top 17, no bit wrong |
| Four-state reset | outputs known after each reset | 8 control outputs known | outputs known after each reset | 8 control outputs known |
| Tile size | about 24,000 cells | 16,669 synthesized | about 24,000 cells | 16,886 synthesized |
| Top's own size | about 16,000 cells | 23,462 synthesized | about 16,000 cells | 24,364 synthesized |
| Starting utilization | tile 58%, top 52% | tile 58.0%, **top 21.7%, missed** | tile 58%, top 52% | tile 58.6%, **top 22.6%, missed** |
| Die area | tile 5,089, top 137,522 um2 | tile 5,088.3, top 137,521.4 um2 | tile 5,089, top 137,522 um2 | tile 5,088.3, top 137,521.4 um2 |
| Coverage, lines and branches | 90% | 100% and 100% | 90% | 100% and 100% at both levels |
| Mutants, all and control | 85% and 70% | tile 96.7% and 95.0%, top 96.7% and 100% | 85% and 70% | tile 96.7% and 95.0%, top 96.7% and 95.0% |
| DRC | clean | 0 markers on 282 of 1,406 windows | clean | 0 markers on 282 of 1,406 windows |
| Sign-off | SIGNOFF PASS at both levels | tile PASS (27 checks), top PASS (31) | SIGNOFF PASS at both levels | tile PASS (27 checks), top PASS (30) |

## What is closed and what is open

Release 1.3 is signed off at both levels of the 1.2 GHz grade (SIGNOFF PASS at `sad_tile_fast` and `skip_predictor_fast`). Releases 1.0, 1.1 and 1.2 are closed, and
their own open items are kept in Skip Predictor Releases, section 8. These items are open:

- The top's starting utilization misses 52% (22.6% in release 1.3), because the tiles, SRAMs and pin channels set the outline. It is listed in `tb/pending`.
- Top mutant 21 (`config_crossing` settled flag inverted) and control mutant 107 (`rc_frame_start` held at 1 for the split threshold's update) survive the locked bench, neither proved equivalent, and tile mutants 5 and 109 survive as before. The bench is locked, so no test was added (Run record: the 1.2 GHz grade, section 5).
- The bench takes the expected flags and record from the same lookup of the descriptor (Run record: the boundary flags ECO (1.2), section 8).
- The drc check runs the deck on a sample of the die's 10 um windows (282 of 1,406), and the rest go unchecked by it.
- SRAM timing and IR figures are estimates, since the SRAMs have typical-only views (Skip Predictor Specification, section 6).
- 57 of the 6,313 nets with a layer range have wire outside it, 55 by short pin-access stubs (Run record: the 1.2 GHz grade, section 4).
- The tile's hold at FF is +2.1 ps, on inputs held at a minimum delay of 0 by its own budget. The top reads those arcs from the tile's model, and flat hold at FF is +10.0 ps.
- At the commits of releases 1.0 to 1.2 the sign-off's lock check now fails, because the lock holds this grade's files (Skip Predictor Releases, section 4).

## Building and testing

The installed `signoff` command is the project's sign-off, and only its SIGNOFF PASS counts as signed off. The
synthesis, layout, simulation and equivalence tools are described with their versions in `tools/README.rst`. The
project also needs Verilator, OpenROAD for pictures, KLayout, GNU make and Python 3 with NumPy. `build/` is a link
to a cache folder.

- `make signoff` builds both levels from RTL to GDS and signs them off with `--record` under
  `signoff/sad_tile_fast.toml` and `signoff/skip_predictor_fast.toml`, with the project's own checks. It took
  96 min 47 s for release 1.3.
- `make handoff` then builds the hand-off views into `build/handoff/`.
- `make ci` is the test command. CI runs it through `.ci/run`, and at dee5a14 it passed 13 steps in 3 min 22 s
  in a fresh clone with an empty HOME.

With more than one job, the top's sign-off needs more memory than a 47 GB machine holds. The release runs, 1.3's
included, used a 32 GB swap file (Skip Predictor Releases, section 3).

Head's Makefile builds only the 1.2 GHz grade: the released outline, the compact outline at 1.06 GHz and the
boundary flags ECO were removed from it. Each release rebuilds from its own commit, in a fresh clone with `build/` a
link to an empty folder:

| Release | Commit | Commands |
|---|---|---|
| 1.0, released outline, 1.06 GHz | 52d066a | `make signoff`, then `make handoff` |
| 1.1, compact outline, 1.06 GHz | d0e05c8 | `make signoff OUTLINE=compact`, then `make handoff OUTLINE=compact` |
| 1.2, boundary flags ECO on 1.1 | d29bc21 | `make signoff ECO=boundary_flags`, then `make handoff ECO=boundary_flags` |
| 1.3, 1.2 GHz grade | e367220 | `make signoff`, then `make handoff` |

The layouts of releases 1.0 to 1.2 were rebuilt byte for byte at their commits after the release 1.3 run, and their
sign-off's lock check now fails there (Skip Predictor Releases, section 4).

## Documents

- `doc/specification.rst`, Skip Predictor Specification: the design, floorplan, clocking and sizes.
- `doc/interface.rst`, Skip Predictor Interface: ports, formats, registers and resets.
- `doc/integration.rst`, Integration Notes: hand-off views and figures for chip integration.
- `doc/design_review.rst`, Design Review: the findings, their fixes and the runs that cover them.
- `doc/releases.rst`, Skip Predictor Releases: releases 1.0 to 1.2 and how to rebuild them.
- `runs/runs.rst`, Run Table: every run that reached a stage, with its record.
