# Yabby-ME skip predictor

The skip predictor is the hierarchical motion early-skip predictor of one encode pipe of an 8K120 encoder. It
searches every 64 x 64 CTU at quarter resolution, classifies each 8 x 8 quadrant against two scaled thresholds and
sends one 64-bit decision record per CTU to the full-resolution search. It is built on ASAP7 as twelve instances of
one hardened SAD tile (`sad_tile`) under a top (`skip_predictor`) with thirteen SRAMs. This grade runs at 1.2 GHz
(833 ps) at the SS corner. The earlier grade ran at 1.06 GHz (943 ps).

<img src="doc/images/skip_predictor_fast.png" alt="Routed top level of release 1.5" width="320">

Routed top level of release 1.5 in the compact outline.

**Release 1.5 (commit 6d7ec1e) is the signed-off release of the 1.2 GHz grade.** It is release 1.4's power recovery
with the status crossing repaired and the top's hold repair held to one delay cell. `make signoff` in a fresh clone
of e316c6b, with `build/` a link to an empty folder, built both levels, gave SIGNOFF PASS at `sad_tile_fast` (27
checks) and passed every project check, and the top's `ir` check then failed on the pending list's row of release
1.4's IR-drop miss alone, which the new layout no longer needed. The run was stopped there. With the row removed
(commit 6d7ec1e), `make signoff` in the same clone rebuilt nothing and gave SIGNOFF PASS at both levels
(`sad_tile_fast` 27 checks, `skip_predictor_fast` 30 checks, `--record`) in 76 min 18 s, and `make handoff` then
built the hand-off views there. Every project check passed but the listed starting utilization of the top. The
commits after 6d7ec1e change documents and CI only.

Release 1.5 keeps release 1.3's function, clock, outlines, pins and limits. Against release 1.3 it gates each SRAM's
clock with its chip enable, builds both clock trees in SLVT, clocks the SRAMs 40 ps ahead of the registers, gives the
tile's functional inputs a 10 ps minimum input delay and a delay cell as their port buffer, and moves the gates of the
registers that capture the tiles' results (Skip Predictor Specification, section 15). After a register file reset the
status registers now read 0 until a status sent after the reset arrives, where every earlier release showed the
core's state from before the reset for 5 to 10 `pclk` cycles (Run record: the status crossing repair (release 1.5)).
Release 1.4 (be69d17) was not signed off, as its top missed the static IR-drop limit.

## Targets and results

The table gives each target of the 1.2 GHz grade with release 1.3's figures (release 1.3 run, sign-off at f73b4d4)
and release 1.5's (release 1.5 run, sign-off at 6d7ec1e), by the levels' sign-off and the project's own checks. The
1.06 GHz grade's figures stand in Skip Predictor Releases, section 7, and release 1.4's in Run record: power recovery
at 1.2 GHz.

| Target | Limit | Release 1.3 | Release 1.5 |
|---|---|---|---|
| Setup at SS, tile | `clk` 833 ps | +4.2 ps | +14.9 ps |
| Setup at SS, top | 833 ps, uncertainty 28 / 8 ps | +11.3 ps, +7.6 ps flat | +34.5 ps, +21.1 ps flat |
| Hold at SS / TT / FF, both modes, tile | >= 0 | +28.4 / +11.0 / +2.1 ps | +21.9 / +9.7 / +0.2 ps |
| Hold at SS / TT / FF, both modes, top | >= 0 | +34.4 / +21.8 / +11.4 ps, flat +10.0 ps FF | +30.8 / +19.2 / +9.2 ps, flat +7.7 ps FF |
| Loops in all twelve tiles, SS, flat | one cycle | accumulator +86.5 ps, best select +130.3 ps | accumulator +102.6 ps, best select +152.5 ps |
| Port registers' clock arrival | within 41.7 ps of mean | `clk` 16.0 ps, `pclk` 2.4 ps | `clk` 16.2 ps, `pclk` 3.3 ps |
| Power, workload, TT | top at most 268.7 mW from release 1.4 on | top 282.9 mW, tile 12.87 mW | top 264.8 mW, tile 12.41 mW |
| Mean `clk` insertion of the top's registers, SS | at most 430 ps from release 1.4 on | 533.7 ps (tile 202.0 ps) | 386.0 ps (tile 157.0 ps) |
| Hold repair cells | at most 808 (tile) and 2,329 (top) from release 1.4 on | tile 1,617, top 4,659 | tile 558, top 1,371 |
| SLVT share, each level | <= 35% | tile 13.9%, top 13.3% | tile 16.4%, top 13.5% |
| Static IR drop, VDD / VSS | tile 1%, top 2% | tile 0.28% / 0.34%, top 1.73% / 1.73% | tile 0.32% / 0.34%, top 1.67% / 1.75% |
| Latency | <= 16 cycles | 14 cycles | 14 cycles |
| Cycles per CTU, 40 CTUs | <= 1,040 | 1,038.4 | 1,038.4 |
| Row-start preload | < 600 cycles | 576 | 576 |
| Scan shift | every chain shifts | tile 4 chains, top 17, no bit wrong | tile 4 chains, top 17, no bit wrong |
| Four-state reset | outputs known after each reset | 8 control outputs known | 8 control outputs known |
| Starting utilization | tile 58%, top 52% | tile 58.6%, **top 22.6%, missed** | tile 58.6%, **top 21.3%, missed** |
| Die area | tile 5,089, top 137,522 um2 | tile 5,088.3, top 137,521.4 um2 | tile 5,088.3, top 137,521.4 um2 |
| Coverage, lines and branches | 90% | 100% and 100% | 100% and 100% at both levels |
| Mutants, all and control | 85% and 70% | 96.7% and 95.0% at both levels | 96.7% and 95.0% at both levels |
| DRC | clean | 0 markers on 282 of 1,406 windows | 0 markers (top and tile drc checks pass) |
| Sign-off | SIGNOFF PASS at both levels | tile PASS (27), top PASS (30) | tile PASS (27), top PASS (30) |

## What is closed and what is open

Release 1.5 is signed off at both levels of the 1.2 GHz grade (SIGNOFF PASS at `sad_tile_fast` and
`skip_predictor_fast`) and is the release to integrate. Releases 1.0 to 1.3 are closed, and the open items of
releases 1.0 to 1.2 are kept in Skip Predictor Releases, section 8. Release 1.4 was not signed off. Open or listed
at release 1.5:

- The top's starting utilization misses 52% (21.3% in release 1.5), because the tiles, SRAMs and pin channels set
  the outline. It is listed in `tb/pending`.
- The top's mutants are not run in CI, because alone they take longer than CI's 20 minutes: 29 min 16 s with 4
  cores and 27 min 34 s with 6, with up to 37.1 GB, of which building the proof model of the flat design takes
  about 18 minutes on one core (on the sources of f31bff5). They run in the top's whole sign-off. It is listed in
  `tb/pending` as `ci_top_mutants`.
- Tile mutants 5 and 109 survive the locked tile bench, as in release 1.3 (Run record: the 1.2 GHz grade, section
  5). In the release run top mutant 22 (`config_crossing` settled flag inverted) and control mutant 107
  (`rc_frame_start` held at 1 for the split threshold's update) survived too. The top bench, now outside the lock,
  has a test for each from 4fab522, where the top's mutation check caught 30 of 30 and 20 of 20 and the gate-level
  simulation of the release 1.5 netlist passed (Run record: surviving mutants of the top, section 9). Release 1.5's sign-off
  record is that of the bench before these tests.
- The tile's hold at FF in the shift mode is +0.2 ps, on an input held at a minimum delay of 0 by the shift mode's
  budget; the functional mode's inputs take 10 ps.
- The bench takes the expected flags and record from the same lookup of the descriptor (Run record: the boundary
  flags ECO (1.2), section 8).
- The drc check runs the deck on a sample of the die's 10 um windows, and the rest go unchecked by it.
- SRAM timing, power and IR figures are estimates, since the SRAMs have typical-only views (Skip Predictor
  Specification, section 6). The SRAM gates' saving rests on the views' clock-pin energy.
- The top's worst VSS drop stays at the end of rows 302 and 303 by the block buffer column, where release 1.4 read
  2.18% and 2.36%. Release 1.5 reads 1.75% there with the same grid, so the margin depends on where the layout puts
  the clock buffers (Run record: power recovery at 1.2 GHz, section 5).
- At the commits of releases 1.0 to 1.2 the sign-off's lock check fails, because the lock holds this grade's files
  (Skip Predictor Releases, section 4).

## Building and testing

The installed `signoff` command is the project's sign-off, and only its SIGNOFF PASS counts as signed off. The
synthesis, layout, simulation and equivalence tools are described with their versions in `tools/README.rst`. The
project also needs Verilator, OpenROAD for pictures, KLayout, GNU make and Python 3 with NumPy. `build/` is a link
to a cache folder.

- `make signoff` builds both levels from RTL to GDS and signs them off with `--record` under
  `signoff/sad_tile_fast.toml` and `signoff/skip_predictor_fast.toml`, with the project's own checks, among them
  the cell count's hold bounds, the top's insertion-delay bound and the tile input arrival. In the release 1.5
  run it took about 30 minutes to the start of the top's sign-off, and 76 min 18 s with nothing to build.
- `make handoff` then builds the hand-off views into `build/handoff/`.
- `make ci` is the test command, which CI runs through `.ci/run` with an empty HOME. It runs lock, design, bench,
  mutants and coverage on the tile and lock, design, bench and coverage on the top, each level in a lane of two
  cores. Beside them, on two more cores, it takes the tile through placement with its equivalence proof and
  floorplan targets, judges the placed tile and the synthesized top early, runs the generators' cases, and builds
  the top's floorplan, which it holds to the outline, keep-outs, pin sides, macro orientation, pin edges and routing
  layers and checks on three bad cases. The top's mutants are left out (see the open items). In a fresh clone of
  9926ef9 it passed 18 steps in 8 min 20 s beside other runs, in one of 7b48979, alone on the machine, in 4 min
  21 s, and in one of 32aee50 in 5 min 8 s (Run record: coverage, mutants and floorplan targets in CI).

With more than one job, the top's sign-off needs more memory than a 47 GB machine holds. The release runs, 1.3's
included, used a 32 GB swap file (Skip Predictor Releases, section 3).

Head's Makefile builds only release 1.5 of the 1.2 GHz grade. Each release rebuilds from its own commit, in a fresh
clone with `build/` a link to an empty folder:

| Release | Commit | Commands |
|---|---|---|
| 1.0, released outline, 1.06 GHz | 52d066a | `make signoff`, then `make handoff` |
| 1.1, compact outline, 1.06 GHz | d0e05c8 | `make signoff OUTLINE=compact`, then `make handoff OUTLINE=compact` |
| 1.2, boundary flags ECO on 1.1 | d29bc21 | `make signoff ECO=boundary_flags`, then `make handoff ECO=boundary_flags` |
| 1.3, 1.2 GHz grade | e367220 | `make signoff`, then `make handoff` |
| 1.4, power recovery (not signed off) | be69d17 | `make signoff` |
| 1.5, status crossing repair on 1.4 | 6d7ec1e | `make signoff`, then `make handoff` |

Release 1.5's design and flow are those of e316c6b, whose pending list still carries the row of release 1.4's IR-drop
miss, so that its top fails `ir` on the row alone. After the release
1.4 run, `make skip_predictor.backend` in a fresh clone of e367220 rebuilt release 1.3's tile and top in 321 s, both
final DEF files byte for byte the release 1.3 run's.

The layouts of releases 1.0 to 1.2 were rebuilt byte for byte at their commits after the release 1.3 run, and their
sign-off's lock check now fails there (Skip Predictor Releases, section 4).

## Documents

- `doc/specification.rst`, Skip Predictor Specification: the design, floorplan, clocking and sizes.
- `doc/interface.rst`, Skip Predictor Interface: ports, formats, registers and resets.
- `doc/integration.rst`, Integration Notes: hand-off views and figures for chip integration.
- `doc/design_review.rst`, Design Review: the findings, their fixes and the runs that cover them.
- `doc/releases.rst`, Skip Predictor Releases: every release and how to rebuild it.
- `runs/runs.rst`, Run Table: every run that reached a stage, with its record.
