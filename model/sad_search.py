# ----------------------------------------------------------------------------
# sad_search.py
# Full quarter-resolution search of one CTU
# ----------------------------------------------------------------------------

import re
from pathlib import Path
from typing import NamedTuple, Sequence

import numpy as np
from numpy.lib.stride_tricks import sliding_window_view

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
PACKAGE       = Path(__file__).resolve().parent.parent / "rtl" / "skip_pkg.sv"
CANDIDATES    = int(re.search(r"localparam\s+int\s+CANDIDATES\s*=\s*(\d+)\s*;", PACKAGE.read_text()).group(1))
TILES         = 12
ROUNDS        = 64
BLOCK_SIZE    = 16
WINDOW_ROWS   = 80
OFFSETS_X     = TILES * CANDIDATES
OFFSET_X_MIN  = -(OFFSETS_X // 2)
OFFSET_Y_MIN  = -(ROUNDS // 2)
WINDOW_PIXELS = OFFSETS_X + BLOCK_SIZE - 1
WINDOW_COLUMNS = (WINDOW_PIXELS + BLOCK_SIZE - 1) // BLOCK_SIZE
WINDOW_BANKS  = WINDOW_COLUMNS + 2 if CANDIDATES == 10 else WINDOW_COLUMNS + 1


class Best(NamedTuple):
    sad: int
    vector: tuple
    quad_sads: np.ndarray
    quad_vectors: list


# ----------------------------------------------------------------------------
# Quadrant SADs
# ----------------------------------------------------------------------------
def quadrant_sads(window: np.ndarray, block: np.ndarray, u0_list: Sequence[int]) -> np.ndarray:
    """Return the SADs [round, candidate, quadrant] of the candidates whose
    block pixel 0 lies on window column u0, round r reading window rows r..r+15."""
    window = np.asarray(window, dtype=np.int16)
    block = np.asarray(block, dtype=np.int16)
    u0 = np.asarray(u0_list, dtype=np.int64)
    if window.shape[0] < ROUNDS + BLOCK_SIZE - 1:
        raise ValueError("window needs at least 79 rows")
    if block.shape != (BLOCK_SIZE, BLOCK_SIZE):
        raise ValueError("block must be 16 x 16")
    if u0.size and (u0.min() < 0 or u0.max() + BLOCK_SIZE > window.shape[1]):
        raise ValueError("candidate outside the window")

    # Patches [round, column, 16 rows, 16 pixels]
    patches = sliding_window_view(window[:ROUNDS + BLOCK_SIZE - 1], (BLOCK_SIZE, BLOCK_SIZE))
    patches = patches[:ROUNDS][:, u0]
    difference = np.abs(patches - block).astype(np.int32)

    half = BLOCK_SIZE // 2
    result = np.empty((ROUNDS, u0.size, 4), dtype=np.int64)
    result[:, :, 0] = difference[:, :, :half, :half].sum(axis=(2, 3))
    result[:, :, 1] = difference[:, :, :half, half:].sum(axis=(2, 3))
    result[:, :, 2] = difference[:, :, half:, :half].sum(axis=(2, 3))
    result[:, :, 3] = difference[:, :, half:, half:].sum(axis=(2, 3))
    return result


# ----------------------------------------------------------------------------
# Minimum with the tie rule
# ----------------------------------------------------------------------------
def _first_minimum(sads: np.ndarray, dx: np.ndarray, dy: np.ndarray) -> int:
    # Lowest SAD, then lowest dy, then lowest dx
    order = np.lexsort((dx.ravel(), dy.ravel(), sads.ravel()))
    return int(order[0])


def best_of(quad_sads: np.ndarray, dx_list: Sequence[int], dy_list: Sequence[int]) -> Best:
    """Best whole SAD with its (dx, dy), and the best SAD of each quadrant with
    its (dx, dy). quad_sads is [round, candidate, quadrant], dy_list gives each
    round's offset and dx_list each candidate's."""
    quad_sads = np.asarray(quad_sads, dtype=np.int64)
    rounds, candidates, _ = quad_sads.shape
    dy_grid, dx_grid = np.meshgrid(np.asarray(dy_list, dtype=np.int64),
                                   np.asarray(dx_list, dtype=np.int64), indexing="ij")
    if dy_grid.shape != (rounds, candidates):
        raise ValueError("offset lists do not match the SAD array")

    whole = quad_sads.sum(axis=2)
    index = _first_minimum(whole, dx_grid, dy_grid)
    vector = (int(dx_grid.ravel()[index]), int(dy_grid.ravel()[index]))
    best_sad = int(whole.ravel()[index])

    quad_best = np.zeros(4, dtype=np.int64)
    quad_vectors = []
    for q in range(4):
        plane = quad_sads[:, :, q]
        index = _first_minimum(plane, dx_grid, dy_grid)
        quad_best[q] = plane.ravel()[index]
        quad_vectors.append((int(dx_grid.ravel()[index]), int(dy_grid.ravel()[index])))
    return Best(best_sad, vector, quad_best, quad_vectors)


# ----------------------------------------------------------------------------
# Whole search of one CTU
# ----------------------------------------------------------------------------
def search_ctu(window: np.ndarray, block: np.ndarray):
    """Return the SAD array of all candidates and its Best, for a window of
    WINDOW_COLUMNS x 16 pixels by 80 rows."""
    u0_list = np.arange(OFFSETS_X)
    dx_list = u0_list + OFFSET_X_MIN
    dy_list = np.arange(ROUNDS) + OFFSET_Y_MIN
    sads = quadrant_sads(window, block, u0_list)
    return sads, best_of(sads, dx_list, dy_list)
