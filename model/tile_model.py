# ----------------------------------------------------------------------------
# tile_model.py
# Results of one SAD tile for one CTU
# ----------------------------------------------------------------------------

import re
from pathlib import Path
from typing import NamedTuple

import numpy as np

from sad_search import BLOCK_SIZE, ROUNDS, WINDOW_ROWS, best_of, quadrant_sads

PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "skip_pkg.sv"


class TileResult(NamedTuple):
    best_sad:       int
    best_candidate: int
    best_round:     int
    quad_sad:       tuple
    quad_candidate: tuple
    quad_round:     tuple
    pred_valid:     int
    pred_sad:       tuple


def package_candidates(path: Path = PACKAGE) -> int:
    """CANDIDATES as the size package sets it."""
    match = re.search(r"localparam\s+int\s+CANDIDATES\s*=\s*(\d+)\s*;", path.read_text())
    if not match:
        raise ValueError(f"no CANDIDATES in {path}")
    return int(match.group(1))


def slice_width(candidates: int) -> int:
    return candidates + BLOCK_SIZE - 1


# ----------------------------------------------------------------------------
# Row-by-row accumulation as the tile does it
# ----------------------------------------------------------------------------
def accumulated_sads(window: np.ndarray, block: np.ndarray, candidates: int) -> np.ndarray:
    """SADs [round, candidate, quadrant] summed one block row at a time, left and
    right half rows into the upper quadrants for rows 0-7 and the lower ones after."""
    window = np.asarray(window, dtype=np.int32)
    block = np.asarray(block, dtype=np.int32)
    half = BLOCK_SIZE // 2
    sads = np.zeros((ROUNDS, candidates, 4), dtype=np.int64)
    for r in range(ROUNDS):
        for j in range(BLOCK_SIZE):
            row = window[r + j]
            for c in range(candidates):
                difference = np.abs(row[c:c + BLOCK_SIZE] - block[j])
                upper = 0 if j < half else 2
                sads[r, c, upper] += difference[:half].sum()
                sads[r, c, upper + 1] += difference[half:].sum()
    return sads


# ----------------------------------------------------------------------------
# Running best as the tile does it
# ----------------------------------------------------------------------------
def running_best(sads: np.ndarray):
    """(sad, candidate, round) of the whole SAD and of each quadrant, taking the
    first minimum of each round and replacing the running best only when smaller."""
    whole = sads.sum(axis=2)
    planes = [whole] + [sads[:, :, q] for q in range(4)]
    bests = []
    for plane in planes:
        best = None
        for r in range(plane.shape[0]):
            candidate = int(np.argmin(plane[r]))
            sad = int(plane[r, candidate])
            if best is None or sad < best[0]:
                best = (sad, candidate, r)
        bests.append(best)
    return bests


# ----------------------------------------------------------------------------
# Tile results
# ----------------------------------------------------------------------------
def tile_result(window, block, candidates: int, pred_valid: int, pred_candidate: int,
                pred_round: int) -> TileResult:
    """Results of a tile whose reference slice is window (80 rows of C+15 pixels).
    Raises when the search model and the tile's own procedure disagree."""
    window = np.asarray(window)
    if window.shape != (WINDOW_ROWS, slice_width(candidates)):
        raise ValueError("window must be 80 rows of C+15 pixels")

    sads = quadrant_sads(window, block, range(candidates))
    best = best_of(sads, range(candidates), range(ROUNDS))

    if not np.array_equal(sads, accumulated_sads(window, block, candidates)):
        raise AssertionError("quadrant_sads disagrees with the row-by-row sums")
    procedure = running_best(sads)
    from_model = [(best.sad, *best.vector)] + [
        (int(best.quad_sads[q]), *best.quad_vectors[q]) for q in range(4)]
    if procedure != from_model:
        raise AssertionError(f"best_of {from_model} disagrees with the running best {procedure}")

    if pred_valid:
        pred_sad = tuple(int(s) for s in sads[pred_round, pred_candidate])
    else:
        pred_sad = (0, 0, 0, 0)
    return TileResult(
        best_sad=best.sad,
        best_candidate=best.vector[0],
        best_round=best.vector[1],
        quad_sad=tuple(int(s) for s in best.quad_sads),
        quad_candidate=tuple(v[0] for v in best.quad_vectors),
        quad_round=tuple(v[1] for v in best.quad_vectors),
        pred_valid=int(bool(pred_valid)),
        pred_sad=pred_sad,
    )


def minimum_count(sads: np.ndarray, quadrant=None) -> int:
    """How many candidates share the minimum of the whole SAD or of one quadrant."""
    plane = sads.sum(axis=2) if quadrant is None else sads[:, :, quadrant]
    return int((plane == plane.min()).sum())
