# ----------------------------------------------------------------------------
# gen_tile_cases.py
# Stimulus and expected results of the tile bench
# ----------------------------------------------------------------------------

import argparse
import sys
import zlib
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

from sad_search import BLOCK_SIZE, ROUNDS, WINDOW_ROWS, quadrant_sads  # noqa: E402
from tile_model import minimum_count, package_candidates, slice_width, tile_result  # noqa: E402

OUTPUT       = ROOT / "tests" / "cases" / "tile"
NO_RESET     = -1
ROWS_PER_CTU = ROUNDS * BLOCK_SIZE
HALF         = BLOCK_SIZE // 2
TAIL_CYCLES  = 24
LATENCY      = 7
LAST_DROP    = ROWS_PER_CTU + 4
FIRST_KEEP   = ROWS_PER_CTU + LATENCY

# rst_n is registered at the tile's edge, so the tile leaves reset one cycle after the pin rises
RESET_LAG    = 1


@dataclass
class Ctu:
    note:           str
    window:         np.ndarray
    block:          np.ndarray
    gap:            int = 0
    pred_valid:     int = 1
    pred_candidate: int = 0
    pred_round:     int = 0
    reset_at:       int = NO_RESET
    reset_cycles:   int = 0
    reset_rows:     int = 0
    want_best:      tuple = None
    want_quads:     list = None
    want_ties:      dict = field(default_factory=dict)


# ----------------------------------------------------------------------------
# Content
# ----------------------------------------------------------------------------
def uniform(rng, candidates, levels=256):
    window = rng.integers(0, levels, (WINDOW_ROWS, slice_width(candidates)))
    block = rng.integers(0, levels, (BLOCK_SIZE, BLOCK_SIZE))
    return window, block


def perturb(values, rng, amount):
    noise = rng.integers(-amount, amount + 1, values.shape)
    return np.clip(values + noise, 0, 255)


def plant(window, block, candidate, round_, rng=None, noise=0):
    patch = block if noise == 0 else perturb(block, rng, noise)
    window[round_:round_ + BLOCK_SIZE, candidate:candidate + BLOCK_SIZE] = patch


def plant_quadrant(window, block, quadrant, candidate, round_, rng=None, noise=0):
    rows = slice(0, HALF) if quadrant < 2 else slice(HALF, BLOCK_SIZE)
    columns = slice(0, HALF) if quadrant % 2 == 0 else slice(HALF, BLOCK_SIZE)
    patch = block[rows, columns]
    if noise:
        patch = perturb(patch, rng, noise)
    top = round_ + rows.start
    left = candidate + columns.start
    window[top:top + HALF, left:left + HALF] = patch


def planted(rng, candidates, candidate, round_, noise):
    window, block = uniform(rng, candidates)
    plant(window, block, candidate, round_, rng, noise)
    return window, block


def smooth(rng, candidates, noise=6):
    width = slice_width(candidates)
    v, u = np.mgrid[0:WINDOW_ROWS, 0:width]
    picture = (128
               + 70 * np.sin(u / rng.uniform(2.5, 7.0) + rng.uniform(0, 6.3))
               + 45 * np.cos(v / rng.uniform(3.0, 9.0) + rng.uniform(0, 6.3))
               + 12 * np.sin((u + v) / rng.uniform(1.5, 3.0)))
    window = np.clip(np.rint(picture), 0, 255).astype(np.int64)
    candidate = int(rng.integers(0, candidates))
    round_ = int(rng.integers(0, ROUNDS))
    block = perturb(window[round_:round_ + BLOCK_SIZE, candidate:candidate + BLOCK_SIZE], rng, noise)
    return window, block


def flat(candidates, window_value, block_value):
    window = np.full((WINDOW_ROWS, slice_width(candidates)), window_value, dtype=np.int64)
    block = np.full((BLOCK_SIZE, BLOCK_SIZE), block_value, dtype=np.int64)
    return window, block


def nudge(window, row, column, count=1):
    """Raise (or lower at 255) count pixels of a planted copy by one, each adding
    exactly 1 to the SAD of the quadrant that holds them."""
    for k in range(count):
        value = window[row, column + k]
        window[row, column + k] = value - 1 if value == 255 else value + 1


def random_predictor(rng, candidates):
    return dict(pred_candidate=int(rng.integers(0, candidates)), pred_round=int(rng.integers(0, ROUNDS)))


def invalid_predictor(rng):
    return dict(pred_valid=0, pred_candidate=int(rng.integers(0, 16)), pred_round=int(rng.integers(0, ROUNDS)))


# ----------------------------------------------------------------------------
# Random CTUs back to back and between bubbles
# ----------------------------------------------------------------------------
def case_stream(rng, candidates):
    gaps = [3, 0, 0, 0, 0, 1, 2, 3, 9, 40]
    ctus = []
    for index, gap in enumerate(gaps):
        kind = index % 4
        if kind == 0:
            window, block = uniform(rng, candidates)
            note = "uniform random pixels"
        elif kind == 1:
            window, block = smooth(rng, candidates)
            note = "smooth content with a noisy copy of the block"
        elif kind == 2:
            candidate = int(rng.integers(0, candidates))
            round_ = int(rng.integers(0, ROUNDS))
            window, block = planted(rng, candidates, candidate, round_, noise=10)
            note = f"noisy copy of the block at candidate {candidate}, round {round_}"
        else:
            window, block = uniform(rng, candidates, levels=4)
            note = "low-contrast random pixels (0 to 3)"
        predictor = invalid_predictor(rng) if index in (3, 7) else random_predictor(rng, candidates)
        ctus.append(Ctu(f"{note}; {gap}-cycle bubble before", window, block, gap=gap, **predictor))
    return ctus


# ----------------------------------------------------------------------------
# Planted bests at the edges of the range
# ----------------------------------------------------------------------------
def case_edges(rng, candidates):
    last = candidates - 1
    ctus = []

    window, block = planted(rng, candidates, last, 63, noise=3)
    ctus.append(Ctu("best at the last candidate of round 63, then a bubble", window, block, gap=2,
                    pred_candidate=last - 1, pred_round=63,
                    want_best=(last, 63), want_quads=[(last, 63)] * 4))

    window, block = planted(rng, candidates, 0, 0, noise=3)
    ctus.append(Ctu("best at candidate 0 of round 0, after a 25-cycle bubble", window, block, gap=25,
                    pred_candidate=0, pred_round=0,
                    want_best=(0, 0), want_quads=[(0, 0)] * 4))

    window, block = uniform(rng, candidates)
    corners = [(last, 0), (0, 63), (last, 63), (0, 0)]
    for quadrant, (candidate, round_) in enumerate(corners):
        plant_quadrant(window, block, quadrant, candidate, round_, rng, noise=2)
    ctus.append(Ctu("each quadrant's best at another corner of the range, after a 25-cycle bubble",
                    window, block, gap=25, pred_candidate=last, pred_round=0, want_quads=corners))

    window, block = planted(rng, candidates, 0, 63, noise=3)
    ctus.append(Ctu("best at candidate 0 of round 63, next CTU back to back", window, block, gap=0,
                    pred_candidate=last, pred_round=62,
                    want_best=(0, 63), want_quads=[(0, 63)] * 4))

    window, block = planted(rng, candidates, last, 0, noise=3)
    ctus.append(Ctu("best at the last candidate of round 0", window, block, gap=0,
                    pred_candidate=3 % candidates, pred_round=63,
                    want_best=(last, 0), want_quads=[(last, 0)] * 4))

    window, block = uniform(rng, candidates)
    spots = [(1, 63), (last, 63), (0, 63), (last - 1, 63)]
    for quadrant, (candidate, round_) in enumerate(spots):
        plant_quadrant(window, block, quadrant, candidate, round_, rng, noise=2)
    ctus.append(Ctu("each quadrant's best in round 63 at its own candidate, after a 4-cycle bubble",
                    window, block, gap=4, pred_candidate=1, pred_round=63, want_quads=spots))

    window, block = planted(rng, candidates, last, 63, noise=3)
    ctus.append(Ctu("best at the last candidate of round 63, end of the stimulus", window, block, gap=0,
                    pred_candidate=last, pred_round=63,
                    want_best=(last, 63), want_quads=[(last, 63)] * 4))
    return ctus


# ----------------------------------------------------------------------------
# Equal SADs
# ----------------------------------------------------------------------------
def case_ties(rng, candidates):
    width = slice_width(candidates)
    last = candidates - 1
    ctus = []

    # Columns repeat every third pixel, so every third candidate from 1 matches in round 40
    columns = rng.integers(0, 256, (WINDOW_ROWS, 3))
    window = columns[:, np.arange(width) % 3]
    block = window[40:40 + BLOCK_SIZE, 1:1 + BLOCK_SIZE].copy()
    ctus.append(Ctu("equal best in every third candidate of round 40", window, block, gap=2,
                    **random_predictor(rng, candidates),
                    want_best=(1, 40), want_quads=[(1, 40)] * 4, want_ties={"whole": 2}))

    # Rows repeat every 21 rows, so rounds 10, 31 and 52 match
    rows = rng.integers(0, 256, (21, width))
    window = rows[np.arange(WINDOW_ROWS) % 21]
    block = window[10:10 + BLOCK_SIZE, last:last + BLOCK_SIZE].copy()
    ctus.append(Ctu("equal best in rounds 10, 31 and 52 at the last candidate", window, block, gap=0,
                    **random_predictor(rng, candidates),
                    want_best=(last, 10), want_quads=[(last, 10)] * 4, want_ties={"whole": 3}))

    # Both repeats: every third candidate from 2 in rounds 5, 26 and 47
    tiles = rng.integers(0, 256, (21, 3))
    window = tiles[np.arange(WINDOW_ROWS) % 21][:, np.arange(width) % 3]
    block = window[5:5 + BLOCK_SIZE, 2:2 + BLOCK_SIZE].copy()
    ctus.append(Ctu("equal best in several candidates of several rounds", window, block, gap=0,
                    **random_predictor(rng, candidates),
                    want_best=(2, 5), want_quads=[(2, 5)] * 4, want_ties={"whole": 6}))

    # Low contrast gives equal quadrant minima at different places
    for attempt in range(200):
        window, block = uniform(rng, candidates, levels=2)
        sads = quadrant_sads(window, block, range(candidates))
        tied = [minimum_count(sads, q) for q in range(4)]
        if sum(count >= 2 for count in tied) >= 3 and minimum_count(sads) >= 2:
            break
    else:
        raise RuntimeError("no low-contrast content with tied quadrant minima")
    ctus.append(Ctu("0/1 pixels: equal minima in the whole SAD and in three or more quadrants",
                    window, block, gap=1, **random_predictor(rng, candidates),
                    want_ties={"whole": 2, "quadrants": 3}))

    # A later round wins only by a strictly smaller SAD, here by one
    window, block = uniform(rng, candidates)
    early, late = (last - 2, 12), (2, 50)
    plant(window, block, *early)
    plant(window, block, *late)
    for (candidate, round_), extra in ((early, (1, 2, 1, 1)), (late, (2, 1, 1, 0))):
        for quadrant, count in enumerate(extra):
            row = round_ + (0 if quadrant < 2 else HALF) + 3
            column = candidate + (0 if quadrant % 2 == 0 else HALF) + 2
            nudge(window, row, column, count)
    ctus.append(Ctu("SADs that differ by one: whole 5 in round 12, 4 in round 50",
                    window, block, gap=0, pred_candidate=late[0], pred_round=late[1],
                    want_best=late, want_quads=[early, late, early, late]))

    window, block = flat(candidates, 77, 77)
    ctus.append(Ctu("flat and equal: every SAD 0", window, block, gap=3,
                    pred_candidate=last, pred_round=63, want_best=(0, 0), want_quads=[(0, 0)] * 4))

    window, block = flat(candidates, 10, 13)
    ctus.append(Ctu("flat, three apart: every quadrant SAD 192", window, block, gap=0,
                    pred_candidate=0, pred_round=31, want_best=(0, 0), want_quads=[(0, 0)] * 4))

    window, block = flat(candidates, 0, 255)
    ctus.append(Ctu("block 255 on window 0: every quadrant SAD 16320", window, block, gap=0,
                    pred_candidate=last // 2, pred_round=17, want_best=(0, 0), want_quads=[(0, 0)] * 4))

    window, block = flat(candidates, 255, 0)
    ctus.append(Ctu("block 0 on window 255: every quadrant SAD 16320", window, block, gap=0,
                    pred_candidate=last, pred_round=0, want_best=(0, 0), want_quads=[(0, 0)] * 4))

    # Maximum SADs everywhere but one candidate, which is one less in one pixel
    window, block = flat(candidates, 0, 255)
    window[63 + 15, last + 15] = 1
    ctus.append(Ctu("maximum SADs, one pixel of the last candidate in round 63 one closer",
                    window, block, gap=0, pred_candidate=last, pred_round=63,
                    want_best=(last, 63), want_quads=[(0, 0), (0, 0), (0, 0), (last, 63)]))
    return ctus


# ----------------------------------------------------------------------------
# Predictor capture at every candidate
# ----------------------------------------------------------------------------
def case_predictor(rng, candidates):
    rounds = [63, 0, 31, 62, 1, 63, 40, 63, 15, 63]
    ctus = []
    slots = list(range(candidates))
    slots.insert(2, None)
    slots.append(None)
    for index, candidate in enumerate(slots):
        window, block = planted(rng, candidates, int(rng.integers(0, candidates)),
                                int(rng.integers(0, ROUNDS)), noise=12)
        gap = RESET_LAG if index == 0 else 5 if index % 4 == 3 else 0
        if candidate is None:
            ctus.append(Ctu("no predictor in this tile", window, block, gap=gap, **invalid_predictor(rng)))
        else:
            round_ = rounds[candidate % len(rounds)]
            ctus.append(Ctu(f"predictor at candidate {candidate}, round {round_}", window, block, gap=gap,
                            pred_candidate=candidate, pred_round=round_))
    return ctus


# ----------------------------------------------------------------------------
# Reset in the middle of a CTU and while a result drains
# ----------------------------------------------------------------------------
def case_reset(rng, candidates):
    last = candidates - 1
    ctus = []

    window, block = planted(rng, candidates, 4 % candidates, 20, noise=8)
    ctus.append(Ctu("complete CTU before the first reset", window, block, gap=2,
                    **random_predictor(rng, candidates)))

    window, block = planted(rng, candidates, 2, 5, noise=0)
    ctus.append(Ctu("exact match in round 5; reset at row 4 of round 31, two rows go on into it (no result)",
                    window, block, gap=0, pred_candidate=2, pred_round=5,
                    reset_at=31 * BLOCK_SIZE + 4, reset_cycles=6, reset_rows=2))

    window, block = uniform(rng, candidates)
    ctus.append(Ctu("starts in the first cycle after the tile leaves reset", window, block, gap=RESET_LAG,
                    pred_candidate=last, pred_round=63))

    window, block = planted(rng, candidates, 0, 2, noise=0)
    ctus.append(Ctu("reset two cycles after the last row, before its result (no result)", window, block,
                    gap=0, pred_candidate=0, pred_round=2, reset_at=ROWS_PER_CTU + 1, reset_cycles=5))

    window, block = smooth(rng, candidates)
    ctus.append(Ctu("starts in the first cycle after the tile leaves reset", window, block, gap=RESET_LAG,
                    **invalid_predictor(rng)))

    window, block = planted(rng, candidates, last, 1, noise=0)
    ctus.append(Ctu("rows go on through a 5-cycle reset, the last row in its last cycle (no result)",
                    window, block, gap=0, pred_candidate=last, pred_round=1,
                    reset_at=ROWS_PER_CTU - 5, reset_cycles=5, reset_rows=5))

    window, block = planted(rng, candidates, 3 % candidates, 44, noise=0)
    ctus.append(Ctu("starts in the first cycle after the tile leaves reset; idle reset 6 cycles after its result",
                    window, block, gap=RESET_LAG, pred_candidate=1, pred_round=44,
                    reset_at=FIRST_KEEP + 6, reset_cycles=5))

    window, block = smooth(rng, candidates)
    ctus.append(Ctu("starts in the first cycle after the idle reset, ends the stimulus", window, block,
                    gap=RESET_LAG, pred_candidate=last, pred_round=0))
    return ctus


# ----------------------------------------------------------------------------
# Idle cycles with noise on the row markers
# ----------------------------------------------------------------------------
def case_idle(rng, candidates):
    last = candidates - 1
    ctus = []

    window, block = planted(rng, candidates, last, 63, noise=2)
    ctus.append(Ctu("best at the last candidate of round 63, after 12 idle cycles", window, block, gap=12,
                    pred_candidate=last, pred_round=63, want_best=(last, 63), want_quads=[(last, 63)] * 4))

    for gap in (1, 2, 3):
        window, block = uniform(rng, candidates)
        ctus.append(Ctu(f"uniform random pixels, after a {gap}-cycle gap", window, block, gap=gap,
                        **random_predictor(rng, candidates)))

    window, block = planted(rng, candidates, 0, 0, noise=2)
    ctus.append(Ctu("best at candidate 0 of round 0, 16 idle cycles before", window, block, gap=16,
                    pred_candidate=0, pred_round=0, want_best=(0, 0), want_quads=[(0, 0)] * 4))

    window, block = smooth(rng, candidates)
    ctus.append(Ctu("smooth content, back to back", window, block, gap=0, **invalid_predictor(rng)))

    window, block = uniform(rng, candidates, levels=4)
    ctus.append(Ctu("low-contrast random pixels (0 to 3), 5 idle cycles before; idle reset after its result",
                    window, block, gap=5, pred_candidate=last, pred_round=31,
                    reset_at=FIRST_KEEP + 9, reset_cycles=6))

    window, block = planted(rng, candidates, 4, 40, noise=2)
    ctus.append(Ctu("best at candidate 4 of round 40, 9 idle cycles after the reset", window, block, gap=9,
                    pred_candidate=4, pred_round=40, want_best=(4, 40), want_quads=[(4, 40)] * 4))

    window, block = smooth(rng, candidates)
    ctus.append(Ctu("smooth content after 40 idle cycles, ends the stimulus", window, block, gap=40,
                    **random_predictor(rng, candidates)))
    return ctus


CASES = {
    "stream":    (case_stream,    "Random CTUs back to back and between bubbles of 1 to 40 cycles"),
    "edges":     (case_edges,     "Bests planted at the first and last candidate and round"),
    "ties":      (case_ties,      "Equal SADs within a round, across rounds, flat and maximum content"),
    "predictor": (case_predictor, "Predictor capture at every candidate and with pred_valid low"),
    "reset":     (case_reset,     "Reset in the middle of a CTU and while a result drains"),
    "idle":      (case_idle,      "Idle cycles with noise on the row markers"),
}

# Markers in the cycles without op_valid: zero, or random in every cycle
IDLE_MARKERS = {"idle": "noise"}


# ----------------------------------------------------------------------------
# Intent checks
# ----------------------------------------------------------------------------
def check_intent(name, index, ctu, result, candidates):
    where = f"{name} ctu {index}"
    if ctu.want_best and (result.best_candidate, result.best_round) != ctu.want_best:
        raise RuntimeError(f"{where}: whole best at {(result.best_candidate, result.best_round)}, "
                           f"planted at {ctu.want_best}")
    if ctu.want_quads:
        got = list(zip(result.quad_candidate, result.quad_round))
        if got != [tuple(w) for w in ctu.want_quads]:
            raise RuntimeError(f"{where}: quadrant bests at {got}, planted at {ctu.want_quads}")
    if ctu.want_ties:
        sads = quadrant_sads(ctu.window, ctu.block, range(candidates))
        if minimum_count(sads) < ctu.want_ties.get("whole", 0):
            raise RuntimeError(f"{where}: too few equal whole minima")
        tied = sum(minimum_count(sads, q) >= 2 for q in range(4))
        if tied < ctu.want_ties.get("quadrants", 0):
            raise RuntimeError(f"{where}: too few quadrants with equal minima")
    if ctu.pred_valid and not (0 <= ctu.pred_candidate < candidates):
        raise RuntimeError(f"{where}: predictor outside the tile")


def schedule_check(name, ctus):
    for index, ctu in enumerate(ctus):
        after_reset = index == 0 or ctus[index - 1].reset_at != NO_RESET
        if after_reset and ctu.gap < RESET_LAG:
            raise RuntimeError(f"{name} ctu {index}: starts while the tile is still in reset")
        if ctu.reset_at != NO_RESET:
            if (not (8 <= ctu.reset_at <= LAST_DROP or ctu.reset_at >= FIRST_KEEP) or ctu.reset_cycles < 4
                    or not (0 <= ctu.reset_rows <= ctu.reset_cycles)):
                raise RuntimeError(f"{name} ctu {index}: reset outside the range the bench plays")


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------
def hex_row(pixels):
    return "".join(f"{int(p):02x}" for p in reversed(pixels))


def write_case(name, candidates, output=OUTPUT):
    builder, title = CASES[name]
    rng = np.random.default_rng(zlib.crc32(name.encode()))
    ctus = builder(rng, candidates)
    schedule_check(name, ctus)

    lines = [
        "// Generated by tests/gen_tile_cases.py from the search model; do not edit",
        f"// {title}",
        f"candidates {candidates}",
    ]
    if name in IDLE_MARKERS:
        lines.append(f"idle {IDLE_MARKERS[name]}")
    for index, ctu in enumerate(ctus):
        window = np.asarray(ctu.window, dtype=np.int64)
        block = np.asarray(ctu.block, dtype=np.int64)
        if window.min() < 0 or window.max() > 255 or block.min() < 0 or block.max() > 255:
            raise RuntimeError(f"{name} ctu {index}: pixel outside 8 bits")
        result = tile_result(window, block, candidates, ctu.pred_valid, ctu.pred_candidate, ctu.pred_round)
        check_intent(name, index, ctu, result, candidates)

        lines.append(f"// ctu {index}: {ctu.note}")
        lines.append(f"ctu {ctu.gap} {ctu.pred_valid} {ctu.pred_candidate} {ctu.pred_round} "
                     f"{ctu.reset_at} {ctu.reset_cycles} {ctu.reset_rows}")
        lines.extend(f"ref {hex_row(row)}" for row in window)
        lines.extend(f"cur {hex_row(row)}" for row in block)
        lines.append(f"best {result.best_sad} {result.best_candidate} {result.best_round}")
        for q in range(4):
            lines.append(f"quad {q} {result.quad_sad[q]} {result.quad_candidate[q]} {result.quad_round[q]}")
        lines.append("pred {} {}".format(result.pred_valid, " ".join(str(s) for s in result.pred_sad)))
    lines.append(f"tail {TAIL_CYCLES}")
    lines.append("end")

    output.mkdir(parents=True, exist_ok=True)
    path = output / f"{name}.txt"
    path.write_text("\n".join(lines) + "\n")
    return path, len(ctus)


def main():
    parser = argparse.ArgumentParser(description="Write the tile bench's cases")
    parser.add_argument("--candidates", type=int, default=None,
                        help="candidates per tile (default: CANDIDATES of the size package)")
    parser.add_argument("--output", type=Path, default=OUTPUT, help="folder of the case files")
    parser.add_argument("cases", nargs="*", default=sorted(CASES), help="cases to write")
    arguments = parser.parse_args()
    candidates = arguments.candidates or package_candidates()
    if not 6 <= candidates <= 10:
        parser.error("candidates must be 6 to 10")
    for name in arguments.cases:
        path, count = write_case(name, candidates, arguments.output.resolve())
        shown = path.relative_to(ROOT) if path.is_relative_to(ROOT) else path
        print(f"{shown}: {count} CTUs")


if __name__ == "__main__":
    main()
