#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_cases.py
# Vector generator for the skip predictor testbench
# ----------------------------------------------------------------------------

import argparse
import os
import sys
from dataclasses import dataclass, field
from typing import Callable, Dict, List, Optional, Tuple

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

from model.sad_search import (BLOCK_SIZE, CANDIDATES, OFFSET_X_MIN, OFFSET_Y_MIN,  # noqa: E402
                              OFFSETS_X, ROUNDS, WINDOW_COLUMNS, WINDOW_ROWS)
from model.skip_model import (ADDR_CEILING, ADDR_CHECK_INTERVAL, ADDR_FRAME_STATUS,  # noqa: E402
                              ADDR_ID, ADDR_MISS_LIMIT, ADDR_SKIP_THRESHOLD,
                              ADDR_SPLIT_THRESHOLD, ADDR_THRESHOLD_STATUS, ID_VALUE,
                              ROW_START_BEATS, Descriptor, FramePlan, SkipPredictor, quarter)

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "cases", "top")
MARGIN = 192
DX_MAX = OFFSET_X_MIN + OFFSETS_X - 1
DY_MAX = OFFSET_Y_MIN + ROUNDS - 1
WINDOW_WIDTH = WINDOW_COLUMNS * BLOCK_SIZE

# ----------------------------------------------------------------------------
# Bench encodings
# ----------------------------------------------------------------------------
TRIGGER_DESC   = 1
TRIGGER_BEAT   = 2
TRIGGER_RECORD = 3

ACTION_APB_WRITE  = 1
ACTION_APB_READ   = 2
ACTION_CORE_RESET = 3
ACTION_APB_RESET  = 4
ACTION_KNOB       = 5
ACTION_STATUS_RESET = 6
ACTION_CORE_STATUS  = 7
ACTION_SPLIT_STEP   = 8

KNOB_DEC_READY   = 0
KNOB_DEC_STALL   = 1
KNOB_PIX_GAP     = 2
KNOB_DESC_GAP    = 3
KNOB_CHK_MIN     = 4
KNOB_CHK_MAX     = 5
KNOB_SPURIOUS    = 6
KNOB_STATUS_READ = 7
KNOB_EARLY_BEATS = 8
KNOB_DEC_BURST   = 9
KNOB_TLAST_NOISE = 10
KNOB_SPLIT_RACE  = 11
KNOB_LAST_BEAT   = 12
KNOB_RELEASE     = 13

KNOB_DEFAULTS = {
    KNOB_DEC_READY:   100,
    KNOB_DEC_STALL:   0,
    KNOB_PIX_GAP:     0,
    KNOB_DESC_GAP:    0,
    KNOB_CHK_MIN:     10,
    KNOB_CHK_MAX:     150,
    KNOB_SPURIOUS:    0,
    KNOB_STATUS_READ: 0,
    KNOB_EARLY_BEATS: 1,
    KNOB_DEC_BURST:   0,
    KNOB_TLAST_NOISE: 0,
    KNOB_SPLIT_RACE:  0,
    KNOB_LAST_BEAT:   0,
    KNOB_RELEASE:     0,
}

MISS_NONE   = 0
MISS_ALL    = 1
MISS_RANDOM = 2
MISS_FIRST  = 3

HEADER_WORDS = 16
SEARCH_CYCLES = BLOCK_SIZE * ROUNDS
NO_INDEX = 0xFFFFFFFF


# ----------------------------------------------------------------------------
# Content helpers
# ----------------------------------------------------------------------------
def noise_picture(rng, height, width):
    return rng.integers(0, 256, (height + 2 * MARGIN, width + 2 * MARGIN), dtype=np.uint8)


def smooth_picture(rng, height, width):
    h, w = height + 2 * MARGIN, width + 2 * MARGIN
    coarse = rng.normal(128, 50, (h // 16 + 2, w // 16 + 2))
    picture = np.kron(coarse, np.ones((16, 16)))[:h, :w]
    for _ in range(3):
        picture = (picture + np.roll(picture, 4, 0) + np.roll(picture, -4, 0)
                   + np.roll(picture, 4, 1) + np.roll(picture, -4, 1)) / 5
    picture += rng.normal(0, 14, (h, w))
    return np.clip(picture, 0, 255).astype(np.uint8)


def window_of(picture, x, y, offset):
    top = 16 * y + offset[1] + OFFSET_Y_MIN + MARGIN
    left = 16 * x + offset[0] + OFFSET_X_MIN + MARGIN
    if (top < 0 or left < 0 or top + WINDOW_ROWS > picture.shape[0]
            or left + WINDOW_WIDTH > picture.shape[1]):
        raise ValueError("window leaves the generated picture")
    return picture[top:top + WINDOW_ROWS, left:left + WINDOW_WIDTH]


def candidate_origin(x, y, offset, dx, dy):
    """Picture array position of block pixel 0 for candidate (dx, dy)."""
    return 16 * y + offset[1] + dy + MARGIN, 16 * x + offset[0] + dx + MARGIN


def plant(window, dx, dy, quads, rng):
    """Block equal to the window at (dx, dy) plus exact quadrant SADs, spread
    unevenly over the pixels and with both signs of difference."""
    block = window[dy - OFFSET_Y_MIN:dy - OFFSET_Y_MIN + 16,
                   dx - OFFSET_X_MIN:dx - OFFSET_X_MIN + 16].astype(np.int32).copy()
    for q, target in enumerate(quads):
        if not 0 <= target <= 64 * 127:
            raise ValueError("quadrant SAD out of reach")
        row, column = (q // 2) * 8, (q % 2) * 8
        deltas = np.zeros(64, dtype=np.int64)
        left = int(target)
        while left > 0:
            open_pixels = deltas < 127
            weights = rng.exponential(1.0, 64) * open_pixels
            deltas += rng.multinomial(left, weights / weights.sum())
            excess = np.maximum(deltas - 127, 0)
            deltas -= excess
            left = int(excess.sum())
        for i in range(64):
            r, c = row + i // 8, column + i % 8
            value, delta = block[r, c], int(deltas[i])
            up, down = value + delta <= 255, value - delta >= 0
            if up and (not down or rng.random() < 0.5):
                block[r, c] = value + delta
            else:
                block[r, c] = value - delta
    return block.astype(np.uint8)


def tile_dx(tile, candidate=0):
    """Horizontal offset of a tile's candidate."""
    return OFFSET_X_MIN + CANDIDATES * tile + candidate


def predictor_for(offset_component, d, rng):
    """A full-resolution component whose quarter value is offset + d."""
    return 4 * (offset_component + d) + int(rng.integers(-2, 2))


# ----------------------------------------------------------------------------
# A run's stream, events and frames
# ----------------------------------------------------------------------------
@dataclass
class CtuPlan:
    pred: Optional[Tuple[int, int]]
    block: np.ndarray
    intent: Optional[Callable] = None


@dataclass
class FrameInfo:
    first_desc: int
    count: int
    width: int
    rows: int
    scale: int
    miss_mode: int
    miss_count: int
    late: bool
    held: bool
    random_scale: bool
    ordered: bool
    segment: int
    register_ops: List[Tuple[str, int, int]]
    racing: bool = False
    intents: List[Tuple[int, int, Callable]] = field(default_factory=list)


class Run:
    def __init__(self, name: str, seed: int):
        self.name = name
        self.rng = np.random.default_rng(seed)
        self.descriptors: List[Descriptor] = []
        self.ctu_beats: List[np.ndarray] = []
        self.frames: List[FrameInfo] = []
        self.events: List[Tuple[int, int, int, int, int, int]] = []
        self.segment = 0
        self.pending_ops: List[Tuple[str, int, int]] = []
        self.knobs = dict(KNOB_DEFAULTS)
        self.knobs_changed = False
        self.figure_records: Dict[str, Tuple[int, int]] = {}
        self.reset_event = None
        self.reserved_noise = False
        self.positions = []

    # Events before the next descriptor
    @property
    def next_desc(self) -> int:
        return len(self.descriptors)

    def event(self, trigger, index, action, param=0, param2=0, data=0):
        self.events.append((trigger, index, action, param, param2, data))

    def knob(self, knob, value):
        self.event(TRIGGER_DESC, self.next_desc, ACTION_KNOB, knob, 0, value)
        self.knobs[knob] = value

    def write(self, address, data, index=None):
        self.event(TRIGGER_DESC, self.next_desc if index is None else index,
                   ACTION_APB_WRITE, address, 0, data)
        self.pending_ops.append(("write", address, data))

    def read(self, address, index=None):
        self.event(TRIGGER_DESC, self.next_desc if index is None else index,
                   ACTION_APB_READ, address, 0, 0)

    def apb_reset(self, cycles, first_read, index=None):
        self.event(TRIGGER_DESC, self.next_desc if index is None else index,
                   ACTION_APB_RESET, cycles, 0, first_read)
        self.pending_ops.append(("reset", 0, 0))

    def status_reset(self, frame, hold, reads):
        """Hold the register file in reset from the pclk cycle after the frame
        starts until hold pclk cycles after its evaluation, then read the two
        status registers in turn, reads in all, from the first pready."""
        self.event(TRIGGER_BEAT, self.beat_index(frame.first_desc, 0), ACTION_STATUS_RESET, hold, 0,
                   reads)
        self.pending_ops.append(("reset", 0, 0))

    def core_reset(self, beat_index, cycles):
        """Reset the core when beat_index is accepted; the stream then
        restarts at the next frame added, as a new segment."""
        if not 4 <= cycles <= 0xFF:
            raise ValueError("core reset length outside 4 .. 255 cycles")
        self.segment += 1
        self.event(TRIGGER_BEAT, beat_index, ACTION_CORE_RESET, cycles, self.segment, 0)
        self.reset_event = len(self.events) - 1

    def core_status(self, beat_index, after):
        """Read the two status registers in turn from a core reset that falls
        when beat_index is accepted until after pclk cycles past its end."""
        self.event(TRIGGER_BEAT, beat_index, ACTION_CORE_STATUS, after, 0, 0)

    def split_step(self, frame, value):
        """Write SPLIT_THRESHOLD just after the frame starts; the next frame
        added takes the value."""
        self.event(TRIGGER_DESC, frame.first_desc, ACTION_SPLIT_STEP, 0, 0, value)
        self.pending_ops.append(("write", ADDR_SPLIT_THRESHOLD, value))

    def write_at_beat(self, beat_index, address, data):
        """Write when beat_index is accepted, also during a core reset."""
        self.event(TRIGGER_BEAT, beat_index, ACTION_APB_WRITE, address, 0, data)
        self.pending_ops.append(("write", address, data))

    def beat_index(self, desc_index, offset):
        return sum(d.beats for d in self.descriptors[:desc_index]) + offset

    def ordered_now(self, miss_mode, random_scale):
        k = self.knobs
        return (k[KNOB_SPLIT_RACE] == 0 and k[KNOB_DEC_READY] == 100
                and k[KNOB_DEC_STALL] == 0 and k[KNOB_DEC_BURST] == 0 and k[KNOB_RELEASE] == 0
                and k[KNOB_CHK_MAX] <= 200 and miss_mode != MISS_RANDOM and not random_scale)

    # One frame
    def frame(self, width, rows, picture, row_pred, ctu, scale=0x100, miss_mode=MISS_NONE,
              miss_count=0, late=False, held=False, random_scale=False, mid_ops=None, edits=None):
        if self.reset_event is not None:
            trigger, index, action, param, param2, _ = self.events[self.reset_event]
            self.events[self.reset_event] = (trigger, index, action, param, param2, self.next_desc)
            self.reset_event = None
        row_preds = [row_pred(y) for y in range(rows)]
        offsets = [(quarter(p[0]), quarter(p[1])) for p in row_preds]
        if edits is not None:
            edits(picture, offsets)

        info = FrameInfo(first_desc=self.next_desc, count=width * rows, width=width, rows=rows,
                         scale=scale, miss_mode=miss_mode, miss_count=miss_count,
                         late=late or held, held=held, random_scale=random_scale,
                         ordered=self.ordered_now(miss_mode, random_scale),
                         segment=self.segment, register_ops=self.pending_ops,
                         racing=self.knobs[KNOB_SPLIT_RACE] != 0)
        self.pending_ops = []
        mid_ops = mid_ops or {}

        for y in range(rows):
            offset = offsets[y]
            for x in range(width):
                index = y * width + x
                for operation, address, data in mid_ops.get(index, []):
                    if operation == "write":
                        self.write(address, data)
                    elif operation == "read":
                        self.read(address)
                    elif operation == "apb_reset":
                        self.apb_reset(address, data)
                    elif operation == "knob":
                        self.knob(address, data)
                window = window_of(picture, x, y, offset)
                plan = ctu(x, y, window, offset)
                pred = row_preds[y] if x == 0 else plan.pred
                descriptor = Descriptor(ctu_x=x, ctu_y=y, frame_start=(x == 0 and y == 0),
                                        row_start=(x == 0), last_row=(y == rows - 1),
                                        row_end=(x == width - 1), pred_x=pred[0], pred_y=pred[1],
                                        reserved=int(self.rng.integers(0, 1 << 32))
                                        if self.reserved_noise else 0)
                if x == 0:
                    beats = np.concatenate([window[:, BLOCK_SIZE * c:BLOCK_SIZE * (c + 1)]
                                            for c in range(WINDOW_COLUMNS)] + [plan.block])
                else:
                    beats = np.concatenate([window[:, WINDOW_WIDTH - BLOCK_SIZE:], plan.block])
                self.descriptors.append(descriptor)
                self.ctu_beats.append(beats.astype(np.uint8))
                if plan.intent is not None:
                    info.intents.append((x, y, plan.intent))
        self.frames.append(info)
        return info

    # Model results and files
    def build(self):
        self.model = SkipPredictor()
        self.records = []
        self.frame_states = []
        frame_index = 0
        for segment in range(self.segment + 1):
            frames = [(i, f) for i, f in enumerate(self.frames) if f.segment == segment]
            if segment > 0:
                self.model.core_reset()
            plans = []
            for i, info in frames:
                descriptors = self.descriptors[info.first_desc:info.first_desc + info.count]
                beats = self.ctu_beats[info.first_desc:info.first_desc + info.count]
                miss = self.miss_function(info)
                plans.append(FramePlan(descriptors=descriptors, beats=beats, scale=info.scale,
                                       late_results=info.late, register_ops=info.register_ops,
                                       miss=miss))
            for (i, info), (state, records) in zip(frames, self.model.run(plans)):
                self.frame_states.append(state)
                by_position = {}
                for decision, result in records:
                    self.records.append((decision, result, i, segment))
                    by_position[(decision.ctu_x, decision.ctu_y)] = (decision, result)
                for x, y, intent in info.intents:
                    decision, result = by_position[(x, y)]
                    if not intent(decision, result):
                        raise AssertionError(f"{self.name}: frame {i} CTU ({x}, {y}) misses its "
                                             f"intent: {decision} {result}")
                frame_index += 1

    @staticmethod
    def miss_function(info):
        if info.miss_mode == MISS_ALL:
            return lambda n: True
        if info.miss_mode == MISS_FIRST:
            return lambda n: n < info.miss_count
        return lambda n: False

    def record_index(self, frame, x, y):
        for r, (decision, _, f, _) in enumerate(self.records):
            if f == frame and decision.ctu_x == x and decision.ctu_y == y:
                return r
        raise KeyError((frame, x, y))

    def watchdog_cycles(self):
        cycles = 20000
        for d in self.descriptors:
            cycles += 1100 + (ROW_START_BEATS if d.row_start else 0)
        slow = (self.knobs_changed or any(not f.ordered for f in self.frames))
        return cycles * (4 if slow else 2)

    def write_files(self, cases=CASES):
        folder = os.path.join(cases, self.name)
        os.makedirs(folder, exist_ok=True)
        banner = f"// Generated by tests/gen_cases.py for the run {self.name}; do not edit\n"

        def emit(name, lines):
            with open(os.path.join(folder, name), "w") as handle:
                handle.write(banner)
                handle.write("\n".join(lines) + "\n")

        emit("desc.hex", [f"{d.pack():016x}" for d in self.descriptors])

        beat_lines = []
        for beats in self.ctu_beats:
            for row in beats:
                beat_lines.append("".join(f"{int(v):02x}" for v in row[::-1]))
        emit("beats.hex", beat_lines)

        record_lines = []
        for decision, result, frame, segment in self.records:
            word = decision.pack()
            for q in range(4):
                word |= result.quad_best[q] << (64 + 14 * q)
                word |= result.pred_sads[q] << (120 + 14 * q)
            word |= frame << 176
            word |= segment << 184
            record_lines.append(f"{word:048x}")
        emit("records.hex", record_lines)

        frame_lines = []
        for info, state in zip(self.frames, self.frame_states):
            word = (info.scale
                    | info.miss_mode << 12
                    | int(info.late) << 15
                    | int(info.random_scale) << 16
                    | int(info.ordered) << 17
                    | int(info.held) << 18
                    | int(info.racing) << 19
                    | info.miss_count << 20
                    | info.segment << 24
                    | (state.stat_threshold or 0) << 32
                    | state.skips << 48
                    | state.checks << 64
                    | state.misses << 80
                    | state.active << 96
                    | info.count << 112)
            frame_lines.append(f"{word:032x}")
        emit("frames.hex", frame_lines)

        order = {TRIGGER_DESC: 0, TRIGGER_BEAT: 1, TRIGGER_RECORD: 2}
        events = sorted(enumerate(self.events), key=lambda e: (order[e[1][0]], e[1][1], e[0]))
        event_lines = []
        for _, (trigger, index, action, param, param2, data) in events:
            word = (data & 0xFFFFFFFF) | param2 << 48 | param << 56 | action << 64 \
                | index << 72 | trigger << 92
            event_lines.append(f"{word:024x}")
        emit("events.hex", event_lines or ["0" * 24])

        figures = [self.figure_records.get(k, (NO_INDEX, NO_INDEX))
                   for k in ("window", "row", "preload")]
        header = [len(self.descriptors), sum(len(b) for b in self.ctu_beats), len(self.records),
                  len(self.frames), len(self.events), self.watchdog_cycles(), ID_VALUE, CANDIDATES]
        for a, b in figures:
            header += [a, b]
        header += [0] * (HEADER_WORDS - len(header))
        emit("header.hex", [f"{v:08x}" for v in header])


# ----------------------------------------------------------------------------
# Intents checked on the model's results
# ----------------------------------------------------------------------------
def best_at(dx, dy):
    return lambda decision, result: (result.best_dx, result.best_dy) == (dx, dy)


def pred_state(valid):
    return lambda decision, result: result.pred_valid == valid


def all_of(*intents):
    return lambda decision, result: all(i(decision, result) for i in intents)


# ----------------------------------------------------------------------------
# Workload
# ----------------------------------------------------------------------------
def run_workload():
    run = Run("workload", 11)
    rng = run.rng
    width, rows = 44, 3
    picture = smooth_picture(rng, 16 * rows, 16 * width)

    # Motion pans across the whole search range, relative to each row's first
    # CTU, so that every candidate lane and round holds some CTU's best.
    sweep_x = list(range(OFFSET_X_MIN, DX_MAX + 1))
    sweep_x += list(rng.integers(OFFSET_X_MIN, DX_MAX + 1, rows * (width - 1) - len(sweep_x)))
    sweep_y = [OFFSET_Y_MIN + i % 126 if i % 126 < 64 else DY_MAX - (i % 126 - 63)
               for i in range(rows * (width - 1))]
    base = [(int(rng.integers(-8, 9)), int(rng.integers(-6, 7))) for _ in range(rows)]
    motion = {}
    step = 0
    for y in range(rows):
        motion[(0, y)] = base[y]
        for x in range(1, width):
            rx = min(max(int(sweep_x[step]), OFFSET_X_MIN), DX_MAX)
            ry = min(max(sweep_y[step], OFFSET_Y_MIN), DY_MAX)
            motion[(x, y)] = (base[y][0] + rx, base[y][1] + ry)
            step += 1
    sigma = rng.choice([1, 2, 3, 6, 12, 24, 32], size=(rows, width),
                       p=[.15, .2, .15, .1, .1, .15, .15])

    def row_pred(y):
        mx, my = motion[(0, y)]
        return 4 * mx + int(rng.integers(-2, 2)), 4 * my + int(rng.integers(-2, 2))

    def ctu(x, y, window, offset):
        mx, my = motion[(x, y)]
        top, left = 16 * y + my + MARGIN, 16 * x + mx + MARGIN
        block = picture[top:top + 16, left:left + 16].astype(np.int32)
        if rng.random() < 0.08:
            block = rng.integers(0, 256, (16, 16))
        else:
            block = block + np.rint(rng.normal(0, sigma[y, x], (16, 16))).astype(np.int32)
        pred = (4 * mx + int(rng.integers(-3, 4)), 4 * my + int(rng.integers(-3, 4)))
        return CtuPlan(pred=pred, block=np.clip(block, 0, 255).astype(np.uint8))

    run.frame(width, rows, picture, row_pred, ctu)
    run.build()

    # The 40-CTU window spans the start of row 2, which the second and third
    # rows expose because their records leave as soon as they are written.
    run.figure_records["window"] = (run.record_index(0, 23, 1), run.record_index(0, 19, 2))
    run.figure_records["row"] = (run.record_index(0, 2, 1), run.record_index(0, 42, 1))
    run.figure_records["preload"] = (run.record_index(0, width - 1, 1), run.record_index(0, 0, 2))
    return run


# ----------------------------------------------------------------------------
# Random traffic
# ----------------------------------------------------------------------------
def position_pool(rng):
    """Every horizontal offset once, in random order, each with a vertical
    offset, so that each tile's candidates and quadrant paths hold a best."""
    positions = []
    for dx in rng.permutation(np.arange(OFFSET_X_MIN, DX_MAX + 1)):
        dy = int(rng.choice([OFFSET_Y_MIN, DY_MAX])) if rng.random() < 0.15 \
            else int(rng.integers(OFFSET_Y_MIN, DY_MAX + 1))
        positions.append((int(dx), dy))
    return positions


def random_ctu_factory(run, level, split_level, skip_bias):
    rng = run.rng

    def next_position():
        if not run.positions:
            run.positions = position_pool(rng)
        return run.positions.pop()

    def ctu(x, y, window, offset):
        mode = rng.random()
        if rng.random() < skip_bias:
            mode = 0.5
        dx, dy = next_position()
        pred = (predictor_for(offset[0], dx, rng), predictor_for(offset[1], dy, rng))
        px, py = (0, 0) if x == 0 else (dx, dy)
        if mode < 0.3:
            quads = [max(0, int(level * f)) for f in rng.uniform(0.8, 1.2, 4)]
            block = plant(window, px, py, quads, rng)
        elif mode < 0.6:
            block = plant(window, px, py, [0, 0, 0, 0], rng)
        elif mode < 0.9:
            quads = [max(0, int(split_level * f)) for f in rng.uniform(0.7, 1.3, 4)]
            for q in rng.permutation(4)[:int(rng.integers(1, 3))]:
                quads[q] = max(0, int(level * rng.uniform(0.7, 1.3)))
            block = plant(window, dx, dy, quads, rng)
            if x != 0:
                pred = (4 * (offset[0] + int(rng.choice([OFFSET_X_MIN - 1, DX_MAX + 1]))), pred[1])
        else:
            block = rng.integers(0, 256, (16, 16)).astype(np.uint8)
        if x != 0 and rng.random() < 0.08:
            pred = (pred[0], 4 * (offset[1] + int(rng.choice([-33, 32]))))
        return CtuPlan(pred=pred, block=block)

    return ctu


def run_random():
    run = Run("random", 23)
    rng = run.rng
    run.reserved_noise = True
    for knob, value in ((KNOB_DEC_READY, 70), (KNOB_DEC_BURST, 1), (KNOB_PIX_GAP, 15),
                        (KNOB_DESC_GAP, 30), (KNOB_CHK_MIN, 0), (KNOB_CHK_MAX, 4000),
                        (KNOB_SPURIOUS, 1), (KNOB_STATUS_READ, 150)):
        run.knob(knob, value)
    run.knobs_changed = True

    skip = 900
    split = 3000
    geometry = [(4, 3), (1, 1), (6, 3), (2, 1), (6, 3), (1, 3), (3, 1), (5, 4)]
    for number, (width, rows) in enumerate(geometry):
        if rng.random() < 0.6 or number == 0:
            skip = int(rng.integers(300, 2500))
            run.write(ADDR_SKIP_THRESHOLD, skip)
        if rng.random() < 0.4:
            split = int(rng.integers(skip, 6000))
            run.write(ADDR_SPLIT_THRESHOLD | int(rng.integers(0, 4)), split | 0xABCD0000)
        run.write(ADDR_CHECK_INTERVAL, 8 if width * rows >= 8 else int(rng.choice([9, 64])))
        if rng.random() < 0.3:
            run.write(ADDR_MISS_LIMIT, int(rng.integers(0, 3)))
        if rng.random() < 0.3:
            run.write(ADDR_CEILING, int(rng.integers(skip, 4000)))
        if rng.random() < 0.4:
            run.write(ADDR_CHECK_INTERVAL, int(rng.choice([0, 7, 65, 127])))
            run.write(ADDR_ID, 0x12345678)
            run.write(int(rng.choice([0x20, 0x44, 0xFC])), 0xFFFFFFFF)
            run.write(ADDR_THRESHOLD_STATUS, 0)
            run.read(int(rng.choice([0x20, 0x80, 0xFF])))
        for address in (ADDR_ID, ADDR_SKIP_THRESHOLD, ADDR_SPLIT_THRESHOLD, ADDR_CEILING,
                        ADDR_MISS_LIMIT, ADDR_CHECK_INTERVAL, ADDR_THRESHOLD_STATUS,
                        ADDR_FRAME_STATUS):
            if rng.random() < 0.3:
                run.read(address | int(rng.integers(0, 4)))
        picture = noise_picture(rng, 16 * rows, 16 * width)
        row_pred = lambda y: (int(rng.integers(-40, 40)), int(rng.integers(-40, 40)))
        mid_ops = {}
        if width * rows > 2 and rng.random() < 0.5:
            mid_ops[int(rng.integers(2, width * rows))] = [
                ("write", ADDR_SKIP_THRESHOLD, int(rng.integers(300, 2500))),
                ("write", ADDR_SPLIT_THRESHOLD, int(rng.integers(skip, 6000))),
                ("read", ADDR_THRESHOLD_STATUS, 0)]
        bias = 1.0 if width * rows >= 8 else 0.3
        run.frame(width, rows, picture, row_pred, random_ctu_factory(run, skip * 0.9, split, bias),
                  scale=int(rng.integers(0xC0, 0x140)),
                  miss_mode=int(rng.choice([MISS_NONE, MISS_ALL, MISS_RANDOM, MISS_FIRST])),
                  miss_count=int(rng.integers(0, 3)), late=bool(rng.random() < 0.4),
                  random_scale=bool(rng.random() < 0.3), mid_ops=mid_ops)
        if mid_ops:
            writes = {a: d for o, a, d in list(mid_ops.values())[0] if o == "write"}
            skip, split = writes[ADDR_SKIP_THRESHOLD], writes[ADDR_SPLIT_THRESHOLD]
    run.build()
    return run


# ----------------------------------------------------------------------------
# Heavy back-pressure, late results and short frames
# ----------------------------------------------------------------------------
def run_stress():
    run = Run("stress", 89)
    rng = run.rng
    run.reserved_noise = True
    for knob, value in ((KNOB_DEC_READY, 35), (KNOB_DEC_BURST, 1), (KNOB_PIX_GAP, 40),
                        (KNOB_DESC_GAP, 60), (KNOB_CHK_MIN, 500), (KNOB_CHK_MAX, 7000),
                        (KNOB_SPURIOUS, 20), (KNOB_STATUS_READ, 60), (KNOB_EARLY_BEATS, 0),
                        (KNOB_TLAST_NOISE, 1)):
        run.knob(knob, value)
    run.knobs_changed = True
    run.write(ADDR_CHECK_INTERVAL, 8)
    run.write(ADDR_MISS_LIMIT, 0)
    run.write(ADDR_CEILING, 0xFFFF)

    geometry = [(4, 2), (1, 1), (4, 2), (1, 1), (1, 1), (2, 4), (1, 1), (3, 3), (1, 2), (8, 1)]
    for number, (width, rows) in enumerate(geometry):
        if number == 5:
            run.knob(KNOB_EARLY_BEATS, 1)
        if rng.random() < 0.3:
            run.write(ADDR_SKIP_THRESHOLD, int(rng.integers(200, 3000)))
        picture = noise_picture(rng, 16 * rows, 16 * width)
        row_pred = lambda y: (int(rng.integers(-60, 60)), int(rng.integers(-60, 60)))
        bias = 1.0 if width * rows >= 8 else 0.5
        run.frame(width, rows, picture, row_pred, random_ctu_factory(run, 800, 2500, bias),
                  scale=int(rng.integers(0xF0, 0x110)),
                  miss_mode=int(rng.choice([MISS_NONE, MISS_ALL, MISS_RANDOM])),
                  late=bool(rng.random() < 0.5), held=number in (0, 2),
                  random_scale=bool(rng.random() < 0.5))
    run.build()
    return run


# ----------------------------------------------------------------------------
# Core reset in mid-traffic
# ----------------------------------------------------------------------------
def exact_ctu(run, quads=(0, 0, 0, 0), rng=None):
    rng = run.rng if rng is None else rng

    def ctu(x, y, window, offset):
        dx, dy = (0, 0) if x == 0 else (int(rng.integers(-30, 30)), int(rng.integers(-20, 20)))
        pred = (predictor_for(offset[0], dx, rng), predictor_for(offset[1], dy, rng))
        return CtuPlan(pred=pred, block=plant(window, dx, dy, list(quads), rng),
                       intent=pred_state(True))

    return ctu


def run_core_reset():
    run = Run("core_reset", 31)
    rng = run.rng
    row_pred = lambda y: (int(rng.integers(-30, 30)), int(rng.integers(-30, 30)))

    run.write(ADDR_SKIP_THRESHOLD, 1500)
    run.write(ADDR_SPLIT_THRESHOLD, 3000)
    run.write(ADDR_CHECK_INTERVAL, 8)
    run.write(ADDR_MISS_LIMIT, 1)
    run.write(ADDR_CEILING, 0x3000)
    run.knob(KNOB_CHK_MIN, 30000)
    run.knob(KNOB_CHK_MAX, 30000)
    run.frame(8, 1, noise_picture(rng, 16, 128), row_pred, exact_ctu(run), late=True)

    stall_from = run.next_desc + 2
    frame = run.frame(3, 2, noise_picture(rng, 32, 48), row_pred,
                      exact_ctu(run, (1499, 1500, 1501, 1510)),
                      mid_ops={2: [("knob", KNOB_DEC_STALL, 1)]})
    run.core_reset(run.beat_index(frame.first_desc + 4, 40), 40)
    assert stall_from == frame.first_desc + 2

    run.knob(KNOB_DEC_STALL, 0)
    run.knob(KNOB_CHK_MIN, 10)
    run.knob(KNOB_CHK_MAX, 150)
    mixed = exact_ctu(run)
    straddle = exact_ctu(run, (1499, 1500, 1501, 1510))

    def ctu(x, y, window, offset):
        return (straddle if (x + y) % 3 == 1 else mixed)(x, y, window, offset)

    run.frame(5, 2, noise_picture(rng, 32, 80), row_pred, ctu)
    run.read(ADDR_FRAME_STATUS)
    run.read(ADDR_THRESHOLD_STATUS)
    run.frame(2, 1, noise_picture(rng, 16, 32), row_pred, straddle)
    run.build()
    return run


# ----------------------------------------------------------------------------
# Configuration copy after a core reset
# ----------------------------------------------------------------------------
def run_reset_copy():
    run = Run("reset_copy", 37)
    rng = run.rng
    row_pred = lambda y: (int(rng.integers(-30, 30)), int(rng.integers(-30, 30)))

    run.write(ADDR_SKIP_THRESHOLD, 1500)
    run.write(ADDR_CHECK_INTERVAL, 8)
    run.frame(4, 1, noise_picture(rng, 16, 64), row_pred, exact_ctu(run, (1499, 1500, 1501, 1510)))
    frame = run.frame(3, 1, noise_picture(rng, 16, 48), row_pred, exact_ctu(run))

    # SKIP_THRESHOLD changes while the core is held in reset; the copy taken
    # after the reset must show it as active and pending before any frame starts
    reset_beat = run.beat_index(frame.first_desc + 1, 40)
    run.core_reset(reset_beat, 200)
    run.write_at_beat(reset_beat, ADDR_SKIP_THRESHOLD, 1600)
    run.core_status(reset_beat, 30)
    run.knob(KNOB_STATUS_READ, 7)
    run.frame(4, 1, noise_picture(rng, 16, 64), row_pred, exact_ctu(run, (1599, 1600, 1601, 1610)))
    run.build()
    return run


# ----------------------------------------------------------------------------
# Register file reset in mid-traffic
# ----------------------------------------------------------------------------
def run_apb_reset():
    run = Run("apb_reset", 41)
    rng = run.rng
    row_pred = lambda y: (int(rng.integers(-30, 30)), int(rng.integers(-30, 30)))
    skipped = exact_ctu(run, (1000, 2000, 150, 2500))
    split = exact_ctu(run, (1000, 2000, 150, 3500))

    def content(x, y, window, offset):
        return (split if x == 1 else skipped)(x, y, window, offset)

    # Status after a register file reset in which a frame is evaluated. The
    # frame draws from a generator of its own, so that the frames after it
    # keep their content.
    status_rng = np.random.default_rng(29)
    run.write(ADDR_CHECK_INTERVAL, 8)
    run.write(ADDR_CEILING, 0xFFFF)
    run.write(ADDR_SKIP_THRESHOLD, 0x100)
    frame = run.frame(2, 1, noise_picture(status_rng, 16, 32),
                      lambda y: (int(status_rng.integers(-30, 30)), int(status_rng.integers(-30, 30))),
                      exact_ctu(run, rng=status_rng))
    run.status_reset(frame, 40, 16)

    run.write(ADDR_SKIP_THRESHOLD, 3000)
    run.write(ADDR_SPLIT_THRESHOLD, 200)
    run.write(ADDR_CEILING, 0x3000)
    run.write(ADDR_MISS_LIMIT, 5)
    run.write(ADDR_CHECK_INTERVAL, 8)
    reads = [("read", a, 0) for a in (ADDR_ID, ADDR_SKIP_THRESHOLD, ADDR_SPLIT_THRESHOLD,
                                      ADDR_CEILING, ADDR_MISS_LIMIT, ADDR_CHECK_INTERVAL,
                                      ADDR_THRESHOLD_STATUS, ADDR_FRAME_STATUS)]
    run.frame(5, 2, noise_picture(rng, 32, 80), row_pred, content, late=True,
              mid_ops={3: [("apb_reset", 5, ADDR_SPLIT_THRESHOLD)] + reads})
    run.frame(4, 2, noise_picture(rng, 32, 64), row_pred, content)
    run.write(ADDR_SKIP_THRESHOLD, 2100)
    run.write(ADDR_CHECK_INTERVAL, 9)
    run.read(ADDR_SKIP_THRESHOLD)
    run.frame(3, 1, noise_picture(rng, 16, 48), row_pred, exact_ctu(run, (2099, 2100, 0, 5)))
    run.build()
    return run


# ----------------------------------------------------------------------------
# Predictors in mid-row and rounding at row starts
# ----------------------------------------------------------------------------
def run_predictors():
    run = Run("predictors", 53)
    rng = run.rng

    def directed(level, split_level, cases):
        """cases[(x, y)] = (pred, d or None, quads); d None plants elsewhere."""
        def ctu(x, y, window, offset):
            pred, valid, quads = cases[(x, y)]
            if valid:
                d = (quarter(pred[0]) - offset[0], quarter(pred[1]) - offset[1]) if x else (0, 0)
                block = plant(window, d[0], d[1], quads, rng)
                intent = all_of(pred_state(True), best_at(*d))
            else:
                block = plant(window, -7, 9, quads, rng)
                intent = all_of(pred_state(False), best_at(-7, 9))
            return CtuPlan(pred=pred, block=block, intent=intent)
        return ctu

    straddle = [(39, 40, 41, 38), (40, 39, 38, 41), (39, 39, 39, 39), (41, 0, 40, 39)]
    invalid_quads = (39, 40, 299, 300)
    run.write(ADDR_SKIP_THRESHOLD, 40)
    run.write(ADDR_SPLIT_THRESHOLD, 300)
    run.write(ADDR_CHECK_INTERVAL, 8)

    # Row 0 centre (0, -1) from (-2, -6); row 1 centre (2, 0) from (6, -2)
    cases = {
        (0, 0): ((-2, -6), True, straddle[2]),
        (1, 0): ((0, 0), True, straddle[0]),
        (2, 0): ((2, 6), True, straddle[1]),
        (3, 0): ((-7, -10), True, straddle[3]),
        (4, 0): ((4 * DX_MAX - 2, 4 * (DY_MAX - 1) + 1), True, straddle[2]),
        (5, 0): ((4 * (DX_MAX + 1) - 2, 0), False, invalid_quads),
        (0, 1): ((6, -2), True, straddle[3]),
        (1, 1): ((4 * (OFFSET_X_MIN + 2) - 2, 4 * OFFSET_Y_MIN + 1), True, straddle[0]),
        (2, 1): ((4 * (OFFSET_X_MIN + 1) + 1, 4 * OFFSET_Y_MIN), False, invalid_quads),
        (3, 1): ((4 * 20, 4 * (DY_MAX + 1) - 2), False, invalid_quads),
        (4, 1): ((4 * 20, 4 * DY_MAX - 2), True, straddle[2]),
        (5, 1): ((4 * 10, 4 * (OFFSET_Y_MIN - 1) + 1), False, invalid_quads),
    }
    picture = noise_picture(rng, 32, 96)
    run.frame(6, 2, picture, lambda y: cases[(0, y)][0], directed(40, 300, cases),
              mid_ops={1: [("write", ADDR_SPLIT_THRESHOLD, 280)],
                       7: [("write", ADDR_SKIP_THRESHOLD, 45), ("write", ADDR_SPLIT_THRESHOLD, 250),
                           ("read", ADDR_SKIP_THRESHOLD, 0)]})

    # Row 0 centre (-1, 1) from (-6, 2); row 1 centre (0, 0) from (-2, -2)
    straddle = [(44, 45, 46, 43), (45, 44, 43, 46), (44, 44, 44, 44), (46, 0, 45, 44)]
    invalid_quads = (44, 45, 249, 250)
    cases = {
        (0, 0): ((-6, 2), True, straddle[2]),
        (1, 0): ((-4, 5), True, straddle[0]),
        (2, 0): ((-2, -2), True, straddle[1]),
        (3, 0): ((4 * OFFSET_X_MIN - 2, 4 * (DY_MAX + 1) + 1), True, straddle[2]),
        (4, 0): ((4 * (OFFSET_X_MIN - 2) + 1, 0), False, invalid_quads),
        (0, 1): ((-2, -2), True, straddle[2]),
        (1, 1): ((2, 2), True, straddle[3]),
        (2, 1): ((-6, -6), True, straddle[0]),
        (3, 1): ((4 * DX_MAX + 1, 4 * OFFSET_Y_MIN - 2), True, straddle[1]),
        (4, 1): ((4 * (DX_MAX + 1) - 2, 4 * (OFFSET_Y_MIN - 1) + 1), False, invalid_quads),
    }
    picture = noise_picture(rng, 32, 80)
    run.frame(5, 2, picture, lambda y: cases[(0, y)][0], directed(45, 250, cases))
    run.build()
    return run


# ----------------------------------------------------------------------------
# Search edges, ties and frame shapes
# ----------------------------------------------------------------------------
def run_edges():
    run = Run("edges", 67)
    rng = run.rng
    zero_pred = lambda y: (0, 0)

    def plant_at(dx, dy, quads=(3, 1, 4, 1), pred=(0, 0)):
        def ctu(x, y, window, offset):
            return CtuPlan(pred=pred, block=plant(window, dx, dy, list(quads), rng),
                           intent=best_at(dx, dy))
        return ctu

    def copy_patch(picture, x, y, offset, source, target):
        sy, sx = candidate_origin(x, y, offset, *source)
        ty, tx = candidate_origin(x, y, offset, *target)
        picture[ty:ty + 16, tx:tx + 16] = picture[sy:sy + 16, sx:sx + 16]

    def flat_region(picture, x, y, offset, first, last, value):
        sy, sx = candidate_origin(x, y, offset, *first)
        ey, ex = candidate_origin(x, y, offset, *last)
        picture[sy:ey + 16, sx:ex + 16] = value

    def dispatch(table, default):
        def ctu(x, y, window, offset):
            return table.get((x, y), default)(x, y, window, offset)
        return ctu

    def random_block(x, y, window, offset):
        return CtuPlan(pred=(0, 0), block=rng.integers(0, 256, (16, 16)).astype(np.uint8))

    def flat_block(value, dx, dy):
        def ctu(x, y, window, offset):
            return CtuPlan(pred=(4 * dx, 4 * dy), block=np.full((16, 16), value, np.uint8),
                           intent=all_of(best_at(dx, dy), lambda d, r: r.best_sad == 0))
        return ctu

    # One row: a tie across tiles, then +31 before the next row-start preload
    def edits0(picture, offsets):
        copy_patch(picture, 1, 0, offsets[0], (tile_dx(8, 4), 5), (tile_dx(1), 5))

    run.frame(3, 1, noise_picture(rng, 16, 48), zero_pred,
              dispatch({(0, 0): random_block, (1, 0): plant_at(tile_dx(1), 5, (0, 0, 0, 0)),
                        (2, 0): plant_at(OFFSET_X_MIN, DY_MAX)}, random_block),
              edits=edits0)

    # Three rows: ties on vertical offset and inside a tile, +31 on every row end
    def edits1(picture, offsets):
        copy_patch(picture, 0, 1, offsets[1], (tile_dx(1), 10), (tile_dx(11), -5))
        flat_region(picture, 1, 1, offsets[1], (tile_dx(3, 4), 0), (tile_dx(4, 6), 4), 77)
        flat_region(picture, 1, 2, offsets[2], (OFFSET_X_MIN, OFFSET_Y_MIN),
                    (OFFSET_X_MIN + 4, OFFSET_Y_MIN + 2), 9)

    run.frame(3, 3, noise_picture(rng, 48, 48), zero_pred,
              dispatch({(2, 0): plant_at(DX_MAX, DY_MAX),
                        (0, 1): plant_at(tile_dx(11), -5, (0, 0, 0, 0)),
                        (1, 1): flat_block(77, tile_dx(3, 4), 0),
                        (2, 1): plant_at(5, DY_MAX, (0, 2, 0, 0)),
                        (1, 2): flat_block(9, OFFSET_X_MIN, OFFSET_Y_MIN),
                        (2, 2): plant_at(OFFSET_X_MIN, DY_MAX, (60, 0, 0, 60))}, random_block),
              edits=edits1)

    # Largest SADs: a zero window against a full-scale block
    def largest(x, y, window, offset):
        return CtuPlan(pred=(0, 0), block=np.full((16, 16), 255, np.uint8),
                       intent=lambda d, r: (r.best_sad, r.best_dx, r.best_dy)
                       == (65280, OFFSET_X_MIN, OFFSET_Y_MIN))

    run.frame(1, 1, np.zeros((16 + 2 * MARGIN, 16 + 2 * MARGIN), np.uint8), zero_pred, largest)

    run.frame(2, 2, noise_picture(rng, 32, 32), zero_pred,
              dispatch({(1, 0): plant_at(DX_MAX, DY_MAX), (1, 1): plant_at(-1, DY_MAX)},
                       plant_at(0, 0, (5, 5, 5, 5))))
    run.frame(1, 1, noise_picture(rng, 16, 16), zero_pred, plant_at(DX_MAX, DY_MAX, (0, 0, 0, 1)))

    # Exact bests at every horizontal offset under a skip threshold of 1, with
    # the predictor out of range: a raised bit on any tile's quadrant path
    # turns class 1 into 2 or 3
    run.write(ADDR_SKIP_THRESHOLD, 1)
    run.write(ADDR_SPLIT_THRESHOLD, 2)
    sweep = [int(dx) for dx in rng.permutation(np.arange(OFFSET_X_MIN, DX_MAX + 1))]
    width = OFFSETS_X // 2

    def zero_best(x, y, window, offset):
        dx, dy = sweep[y * width + x], int(rng.integers(OFFSET_Y_MIN, DY_MAX + 1))
        intent = all_of(best_at(dx, dy), pred_state(False)) if x else best_at(dx, dy)
        return CtuPlan(pred=(4 * (offset[0] + DX_MAX + 1), 0),
                       block=plant(window, dx, dy, [0, 0, 0, 0], rng), intent=intent)

    run.frame(width, 2, noise_picture(rng, 32, 16 * width), zero_pred, zero_best)

    # Single bits of one group's select in the quadrant minimum. A best of 4
    # won by candidate 6 of a group exposes bit 2, and a best of 0 won by a
    # later candidate of a group whose candidate 4 is near full scale exposes
    # bit 13 of that entry. Column stripes of period 2 and 4 invert quadrant 2
    # under the shift to candidate 4, in two value pairs that no other
    # position of either window matches exactly.
    probes = {1: (tile_dx(1, 6), (0, 4, 0, 0), None), 2: (tile_dx(5, 5), (0, 0, 0, 0), (1, 255, 0)),
              3: (tile_dx(1, 6), (0, 4, 0, 0), None), 4: (tile_dx(5, 6), (0, 0, 0, 0), (2, 250, 5))}
    probe_dy = {1: int(rng.integers(OFFSET_Y_MIN, DY_MAX + 1)), 2: int(rng.integers(OFFSET_Y_MIN, 0)),
                3: DY_MAX, 4: int(rng.integers(0, DY_MAX + 1))}

    def striped(picture, offsets):
        for x, (dx, _, stripes) in probes.items():
            if stripes is not None:
                shift, high, low = stripes
                top, left = candidate_origin(x, 0, offsets[0], dx, probe_dy[x])
                for column in range(-shift, 8):
                    picture[top + 8:top + 16, left + column] = high if (column // shift) % 2 == 0 else low

    def probe(x, y, window, offset):
        if x not in probes:
            return random_block(x, y, window, offset)
        dx, quads, _ = probes[x]
        dy = probe_dy[x]
        return CtuPlan(pred=(4 * (offset[0] + DX_MAX + 1), 0),
                       block=plant(window, dx, dy, list(quads), rng),
                       intent=all_of(best_at(dx, dy), pred_state(False),
                                     lambda d, r, quads=quads: tuple(r.quad_best) == quads))

    run.frame(5, 1, noise_picture(rng, 16, 80), zero_pred, probe, edits=striped)

    # Search start against the last rows of the search before
    start_probe_frames(run)
    run.build()
    return run


# ----------------------------------------------------------------------------
# Threshold adaptation
# ----------------------------------------------------------------------------
def run_thresholds():
    run = Run("thresholds", 79)
    rng = run.rng
    row_pred = lambda y: (int(rng.integers(-30, 30)), int(rng.integers(-30, 30)))

    def no_skip(x, y, window, offset):
        return CtuPlan(pred=(4 * (offset[0] + DX_MAX + 1), 0),
                       block=rng.integers(0, 256, (16, 16)).astype(np.uint8),
                       intent=pred_state(False) if x else None)

    def textured(x, y, window, offset):
        dx, dy = (0, 0) if x == 0 else (int(rng.integers(-30, 30)), int(rng.integers(-20, 20)))
        pred = (predictor_for(offset[0], dx, rng), predictor_for(offset[1], dy, rng))
        return CtuPlan(pred=pred, block=rng.integers(0, 256, (16, 16)).astype(np.uint8),
                       intent=pred_state(True))

    run.write(ADDR_CHECK_INTERVAL, 8)
    run.write(ADDR_MISS_LIMIT, 0)
    run.write(ADDR_SKIP_THRESHOLD, 62)
    run.frame(8, 1, noise_picture(rng, 16, 128), row_pred, exact_ctu(run))
    run.frame(8, 1, noise_picture(rng, 16, 128), row_pred, exact_ctu(run), miss_mode=MISS_ALL,
              late=True)
    run.frame(8, 1, noise_picture(rng, 16, 128), row_pred, no_skip)

    run.write(ADDR_SKIP_THRESHOLD, 0xFFFF)
    run.write(ADDR_CEILING, 0xFFFF)
    run.frame(8, 1, noise_picture(rng, 16, 128), row_pred, textured, scale=0xFFF, held=True)
    run.frame(8, 1, noise_picture(rng, 16, 128), row_pred, textured, late=True)

    run.write(ADDR_SKIP_THRESHOLD, 500)
    run.write(ADDR_SKIP_THRESHOLD, 600)
    run.write(ADDR_CEILING, 1000)
    exact = exact_ctu(run)
    straddle = exact_ctu(run, (599, 600, 601, 0))

    def mixed(x, y, window, offset):
        return (straddle if x in (3, 6) else exact)(x, y, window, offset)

    run.frame(10, 1, noise_picture(rng, 16, 160), row_pred, mixed, miss_mode=MISS_FIRST,
              miss_count=1)

    run.write(ADDR_MISS_LIMIT, 2)
    run.frame(8, 2, noise_picture(rng, 32, 128), row_pred, exact_ctu(run, (562, 0, 0, 1)),
              miss_mode=MISS_ALL)

    run.write(ADDR_CEILING, 570)
    run.frame(8, 1, noise_picture(rng, 16, 128), row_pred, exact_ctu(run))

    # The held frame's evaluation meets the start of the frame two later, which
    # must load the raised threshold: its SADs lie between the old and new one
    run.write(ADDR_CEILING, 0x3000)
    run.frame(8, 1, noise_picture(rng, 16, 128), row_pred, exact_ctu(run), held=True)
    run.frame(8, 1, noise_picture(rng, 16, 128), row_pred, exact_ctu(run), miss_mode=MISS_FIRST,
              miss_count=1)
    between = exact_ctu(run, (575, 575, 575, 575))
    edge = exact_ctu(run, (578, 579, 570, 569))

    def straddled(x, y, window, offset):
        return (between if x % 2 else edge)(x, y, window, offset)

    run.frame(4, 1, noise_picture(rng, 16, 64), row_pred, straddled)
    run.build()

    expected = [63, 60, 61, 0xFFFF, 600, 563, 563, 570, 579, 579, 589]
    got = [s.stat_threshold for s in run.frame_states]
    if got != expected or run.frame_states[-1].skips != 2:
        raise AssertionError(f"thresholds: model gives {got}, intended {expected}")
    return run


# ----------------------------------------------------------------------------
# Split threshold written without pause across frame starts
# ----------------------------------------------------------------------------
RACE_BASE   = 1000
RACE_VALUES = 12
RACE_STEP   = 4


def run_split_race():
    run = Run("split_race", 97)
    rng = run.rng
    row_pred = lambda y: (int(rng.integers(-30, 30)), int(rng.integers(-30, 30)))

    # Quadrant bests interleave the values that the bench writes in turn, so
    # the classes of one frame name the one value that it used.
    def ladder(x, y, window, offset):
        quads = [RACE_BASE + RACE_STEP * (4 * x + q) + RACE_STEP // 2 for q in range(4)]
        if x == 0:
            dx, dy, pred = 0, 0, None
        else:
            dx, dy = int(rng.integers(OFFSET_X_MIN, DX_MAX + 1)), int(rng.integers(OFFSET_Y_MIN, DY_MAX + 1))
            pred = (4 * (offset[0] + DX_MAX + 1), 0)
        return CtuPlan(pred=pred, block=plant(window, dx, dy, quads, rng),
                       intent=lambda d, r, quads=quads: tuple(r.quad_best) == tuple(quads))

    run.write(ADDR_SKIP_THRESHOLD, 100)
    run.write(ADDR_CEILING, 100)
    run.write(ADDR_SPLIT_THRESHOLD, 2000)
    run.knob(KNOB_SPLIT_RACE, RACE_BASE)
    run.knob(KNOB_PIX_GAP, 20)
    run.knobs_changed = True
    for _ in range(24):
        run.frame(3, 1, noise_picture(rng, 16, 48), row_pred, ladder)

    # SPLIT_THRESHOLD, 3000 at first, is written just after each of eight
    # frame starts, to 2000 and 3000 in turn. A quadrant best of 2500 is
    # class 2 under 3000 and class 3 under 2000.
    step_rng = np.random.default_rng(107)
    run.knob(KNOB_SPLIT_RACE, 0)
    run.knob(KNOB_PIX_GAP, 0)
    run.write(ADDR_SPLIT_THRESHOLD, 3000)
    stepped = exact_ctu(run, (2500, 1000, 3500, 2500), rng=step_rng)
    step_pred = lambda y: (int(step_rng.integers(-30, 30)), int(step_rng.integers(-30, 30)))
    for k in range(8):
        frame = run.frame(1, 1, noise_picture(step_rng, 16, 16), step_pred, stepped)
        run.split_step(frame, 2000 if k % 2 == 0 else 3000)
    run.frame(1, 1, noise_picture(step_rng, 16, 16), step_pred, stepped)
    run.build()
    return run


# ----------------------------------------------------------------------------
# Search start against the previous search's last rows
# ----------------------------------------------------------------------------
START_PROBES = (SEARCH_CYCLES - 2, SEARCH_CYCLES - 1, SEARCH_CYCLES)


def start_probe_frames(run):
    """Frames whose CTUs become ready in the row before the last, in the last
    row and in the cycle after the last row of the search before them."""
    rng = run.rng
    row_pred = lambda y: (int(rng.integers(-30, 30)), int(rng.integers(-30, 30)))

    # Last beat, counted from the start of the previous search
    probes = {x: [("knob", KNOB_LAST_BEAT, cycles)] for x, cycles in enumerate(START_PROBES, 1)}
    probes[len(START_PROBES) + 1] = [("knob", KNOB_LAST_BEAT, 0)]
    width = len(START_PROBES) + 2
    run.frame(width, 1, noise_picture(rng, BLOCK_SIZE, BLOCK_SIZE * width), row_pred, exact_ctu(run),
              mid_ops=probes)

    # Entry release: CTU 1 of the second frame of each pair reuses the entry
    # of CTU 1 of the first, whose record is held. The release comes one
    # cycle after the record, so each probe is one cycle earlier.
    for cycles in START_PROBES:
        run.frame(2, 1, noise_picture(rng, BLOCK_SIZE, 2 * BLOCK_SIZE), row_pred, exact_ctu(run),
                  mid_ops={1: [("knob", KNOB_RELEASE, cycles - 1)]})
        run.frame(2, 1, noise_picture(rng, BLOCK_SIZE, 2 * BLOCK_SIZE), row_pred, exact_ctu(run),
                  mid_ops={0: [("knob", KNOB_RELEASE, 0)]})


def run_start_timing():
    run = Run("start_timing", 41)
    start_probe_frames(run)
    run.build()
    return run


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
RUNS = {
    "workload":     run_workload,
    "random":       run_random,
    "stress":       run_stress,
    "core_reset":   run_core_reset,
    "reset_copy":   run_reset_copy,
    "apb_reset":    run_apb_reset,
    "predictors":   run_predictors,
    "edges":        run_edges,
    "thresholds":   run_thresholds,
    "split_race":   run_split_race,
    "start_timing": run_start_timing,
}


def main():
    parser = argparse.ArgumentParser(description="Write the top-level test vectors")
    parser.add_argument("runs", nargs="*", default=list(RUNS))
    parser.add_argument("--output", default=CASES, help="folder of the cases (+vectors= of the bench)")
    args = parser.parse_args()
    for name in args.runs:
        run = RUNS[name]()
        run.write_files(args.output)
        states = run.frame_states
        print(f"{name:12s} {len(run.descriptors):4d} CTUs {sum(len(b) for b in run.ctu_beats):6d} beats "
              f"{len(run.records):4d} records  skips {[s.skips for s in states]} "
              f"checks {[s.checks for s in states]} thresholds {[s.stat_threshold for s in states]}")


if __name__ == "__main__":
    main()
