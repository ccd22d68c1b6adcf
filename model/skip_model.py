# ----------------------------------------------------------------------------
# skip_model.py
# Transaction-level model of the skip predictor
# ----------------------------------------------------------------------------

from dataclasses import dataclass, field
from typing import Callable, Dict, List, Optional, Tuple

import numpy as np

from model.sad_search import (BLOCK_SIZE, CANDIDATES, OFFSET_X_MIN, OFFSET_Y_MIN, OFFSETS_X, ROUNDS,
                              WINDOW_BANKS, WINDOW_COLUMNS, WINDOW_ROWS, search_ctu)

# ----------------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------------
ADDR_ID                = 0x00
ADDR_SKIP_THRESHOLD    = 0x04
ADDR_SPLIT_THRESHOLD   = 0x08
ADDR_CEILING           = 0x0C
ADDR_MISS_LIMIT        = 0x10
ADDR_CHECK_INTERVAL    = 0x14
ADDR_THRESHOLD_STATUS  = 0x18
ADDR_FRAME_STATUS      = 0x1C

ID_VALUE = (0x0001 << 16) | (WINDOW_BANKS << 8) | CANDIDATES

RESET_VALUES = {
    ADDR_SKIP_THRESHOLD:  0x0400,
    ADDR_SPLIT_THRESHOLD: 0x1000,
    ADDR_CEILING:         0x2000,
    ADDR_MISS_LIMIT:      0x0002,
    ADDR_CHECK_INTERVAL:  0x0010,
}

FIELD_MASKS = {
    ADDR_SKIP_THRESHOLD:  0xFFFF,
    ADDR_SPLIT_THRESHOLD: 0xFFFF,
    ADDR_CEILING:         0xFFFF,
    ADDR_MISS_LIMIT:      0xFFFF,
    ADDR_CHECK_INTERVAL:  0x7F,
}

CHECK_INTERVAL_MIN = 8
CHECK_INTERVAL_MAX = 64

COLUMN_BEATS    = WINDOW_ROWS
ROW_START_BEATS = WINDOW_COLUMNS * WINDOW_ROWS + BLOCK_SIZE
SLIDE_BEATS     = WINDOW_ROWS + BLOCK_SIZE


# ----------------------------------------------------------------------------
# Arithmetic helpers
# ----------------------------------------------------------------------------
def quarter(value: int) -> int:
    """Full-resolution to quarter-resolution, halves towards plus infinity."""
    return (value + 2) >> 2


def scaled(threshold: int, scale: int) -> int:
    return min(0xFFFF, (threshold * scale + 128) >> 8)


def lowered(threshold: int) -> int:
    return threshold - (threshold >> 4)


def raised(threshold: int, ceiling: int) -> int:
    return min(ceiling, threshold + (threshold + 63) // 64)


def to_signed(value: int, bits: int) -> int:
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# ----------------------------------------------------------------------------
# Descriptor and decision record
# ----------------------------------------------------------------------------
@dataclass
class Descriptor:
    ctu_x: int
    ctu_y: int
    frame_start: bool = False
    row_start: bool = False
    last_row: bool = False
    row_end: bool = False
    pred_x: int = 0
    pred_y: int = 0
    reserved: int = 0

    RESERVED_MASK = 0x0000_0000_FFF0_8080

    def pack(self) -> int:
        return ((self.reserved & self.RESERVED_MASK)
                | (self.ctu_x & 0x7F)
                | (self.ctu_y & 0x7F) << 8
                | int(self.frame_start) << 16
                | int(self.row_start) << 17
                | int(self.last_row) << 18
                | int(self.row_end) << 19
                | (self.pred_x & 0xFFFF) << 32
                | (self.pred_y & 0xFFFF) << 48)

    @staticmethod
    def unpack(word: int) -> "Descriptor":
        return Descriptor(ctu_x=word & 0x7F,
                          ctu_y=(word >> 8) & 0x7F,
                          frame_start=bool(word >> 16 & 1),
                          row_start=bool(word >> 17 & 1),
                          last_row=bool(word >> 18 & 1),
                          row_end=bool(word >> 19 & 1),
                          pred_x=to_signed(word >> 32, 16),
                          pred_y=to_signed(word >> 48, 16))

    @property
    def beats(self) -> int:
        return ROW_START_BEATS if self.row_start else SLIDE_BEATS


@dataclass
class SearchResult:
    best_sad: int
    best_dx: int
    best_dy: int
    quad_best: Tuple[int, int, int, int]
    pred_valid: bool
    pred_offset: Tuple[int, int]
    pred_sads: Tuple[int, int, int, int]


@dataclass
class Decision:
    ctu_x: int
    ctu_y: int
    frame_start: bool
    check: bool
    skip: bool
    pred_valid: bool
    frame_end: bool
    frame_tag: int
    row_end: bool
    classes: Tuple[int, int, int, int]
    best_dx: int
    best_dy: int
    best_sad: int

    def pack(self) -> int:
        class_bits = sum((c & 3) << (2 * q) for q, c in enumerate(self.classes))
        return ((self.ctu_x & 0x7F)
                | (self.ctu_y & 0x7F) << 8
                | int(self.frame_start) << 15
                | int(self.check) << 16
                | int(self.skip) << 17
                | int(self.pred_valid) << 18
                | int(self.frame_end) << 19
                | (self.frame_tag & 3) << 20
                | int(self.row_end) << 22
                | class_bits << 24
                | (self.best_dx & 0x7F) << 32
                | (self.best_dy & 0x3F) << 40
                | (self.best_sad & 0xFFFF) << 48)


# ----------------------------------------------------------------------------
# Classification
# ----------------------------------------------------------------------------
def classify(result: SearchResult, skip_threshold: int, split_threshold: int,
             scale: int) -> Tuple[int, int, int, int]:
    skip_level = scaled(skip_threshold, scale)
    split_level = scaled(split_threshold, scale)
    classes = []
    for q in range(4):
        if result.pred_valid and result.pred_sads[q] < skip_level:
            classes.append(0)
        elif result.quad_best[q] < skip_level:
            classes.append(1)
        elif result.quad_best[q] < split_level:
            classes.append(2)
        else:
            classes.append(3)
    return tuple(classes)


# ----------------------------------------------------------------------------
# Issue order of one frame
# ----------------------------------------------------------------------------
def issue_order(width: int, rows: int) -> List[Tuple[int, int]]:
    order = []
    for y in range(0, rows, 2):
        if y == rows - 1:
            order.extend((x, y) for x in range(width))
            continue
        for k in range(width + 2):
            if k < width:
                order.append((k, y))
            if 2 <= k and k - 2 < width:
                order.append((k - 2, y + 1))
    return order


# ----------------------------------------------------------------------------
# Window buffer as the stream fills it
# ----------------------------------------------------------------------------
class WindowAssembler:
    def __init__(self):
        self.columns: List[np.ndarray] = []
        self.offset = (0, 0)

    def take(self, descriptor: Descriptor, beats: np.ndarray):
        """Consume one CTU's beats [n, 16] and return its window and block."""
        if len(beats) != descriptor.beats:
            raise ValueError("beat count does not match the descriptor")
        if descriptor.row_start:
            self.columns = [beats[c * COLUMN_BEATS:(c + 1) * COLUMN_BEATS]
                            for c in range(WINDOW_COLUMNS)]
            self.offset = (quarter(descriptor.pred_x), quarter(descriptor.pred_y))
        else:
            if len(self.columns) != WINDOW_COLUMNS:
                raise ValueError("slide without a row start")
            self.columns = self.columns[1:] + [beats[:COLUMN_BEATS]]
        window = np.concatenate(self.columns, axis=1)
        block = beats[-BLOCK_SIZE:]
        return window, block


def search(descriptor: Descriptor, window: np.ndarray, block: np.ndarray,
           offset: Tuple[int, int]) -> SearchResult:
    sads, best = search_ctu(window[:, :OFFSETS_X + BLOCK_SIZE - 1], block)
    dx = quarter(descriptor.pred_x) - offset[0]
    dy = quarter(descriptor.pred_y) - offset[1]
    valid = (OFFSET_X_MIN <= dx < OFFSET_X_MIN + OFFSETS_X
             and OFFSET_Y_MIN <= dy < OFFSET_Y_MIN + ROUNDS)
    pred_sads = (0, 0, 0, 0)
    if valid:
        pred_sads = tuple(int(s) for s in sads[dy - OFFSET_Y_MIN, dx - OFFSET_X_MIN])
    return SearchResult(best_sad=best.sad,
                        best_dx=best.vector[0],
                        best_dy=best.vector[1],
                        quad_best=tuple(int(s) for s in best.quad_sads),
                        pred_valid=valid,
                        pred_offset=(dx, dy),
                        pred_sads=pred_sads)


# ----------------------------------------------------------------------------
# Register file
# ----------------------------------------------------------------------------
class RegisterFile:
    def __init__(self):
        self.reset()

    def reset(self):
        self.values = dict(RESET_VALUES)
        self.skip_written = True

    def write(self, address: int, data: int) -> bool:
        """Return the PSLVERR of the write."""
        address &= 0xFC
        if address not in FIELD_MASKS:
            return True
        if address == ADDR_CHECK_INTERVAL:
            if not CHECK_INTERVAL_MIN <= (data & 0x7F) <= CHECK_INTERVAL_MAX or data >> 7:
                return True
        self.values[address] = data & FIELD_MASKS[address]
        if address == ADDR_SKIP_THRESHOLD:
            self.skip_written = True
        return False

    def read(self, address: int, status: Optional[Dict[int, int]] = None) -> Tuple[int, bool]:
        address &= 0xFC
        if address == ADDR_ID:
            return ID_VALUE, False
        if address in self.values:
            return self.values[address], False
        if address in (ADDR_THRESHOLD_STATUS, ADDR_FRAME_STATUS):
            return (status or {}).get(address, 0), False
        return 0, True

    def snapshot(self) -> "FrameConfig":
        config = FrameConfig(skip_threshold=self.values[ADDR_SKIP_THRESHOLD],
                             split_threshold=self.values[ADDR_SPLIT_THRESHOLD],
                             ceiling=self.values[ADDR_CEILING],
                             miss_limit=self.values[ADDR_MISS_LIMIT],
                             check_interval=self.values[ADDR_CHECK_INTERVAL],
                             skip_written=self.skip_written)
        self.skip_written = False
        return config


@dataclass
class FrameConfig:
    skip_threshold: int
    split_threshold: int
    ceiling: int
    miss_limit: int
    check_interval: int
    skip_written: bool


# ----------------------------------------------------------------------------
# Frame state and threshold control
# ----------------------------------------------------------------------------
@dataclass
class FrameState:
    index: int
    tag: int
    config: FrameConfig
    scale: int
    active: int
    epoch: int
    skips: int = 0
    checks: int = 0
    misses: int = 0
    outstanding: int = 0
    end_issued: bool = False
    evaluated: bool = False
    stat_threshold: Optional[int] = None


class ThresholdControl:
    def __init__(self, skip_threshold: int):
        self.pending = skip_threshold
        self.active = skip_threshold
        self.epoch = 0

    def frame_start(self, config: FrameConfig) -> int:
        if config.skip_written:
            self.pending = config.skip_threshold
            self.epoch += 1
        self.active = self.pending
        return self.active

    def evaluate(self, frame: FrameState) -> int:
        if frame.epoch == self.epoch:
            if frame.misses > frame.config.miss_limit:
                self.pending = lowered(self.pending)
            elif frame.misses == 0:
                self.pending = raised(self.pending, frame.config.ceiling)
        return self.pending


# ----------------------------------------------------------------------------
# Whole block
# ----------------------------------------------------------------------------
@dataclass
class FramePlan:
    """One frame of a stream as the source presents it."""
    descriptors: List[Descriptor]
    beats: List[np.ndarray]
    scale: int = 0x100
    late_results: bool = False
    register_ops: List[Tuple[str, int, int]] = field(default_factory=list)
    miss: Callable[[int], bool] = lambda check_number: False


class SkipPredictor:
    """Frames are started, issued and evaluated in stream order. A frame's
    check results return before the next frame starts, or with late_results
    after it has started, and then before the one after it starts."""

    def __init__(self):
        self.registers = RegisterFile()
        self.core_reset()

    def core_reset(self):
        self.assembler = WindowAssembler()
        self.control = ThresholdControl(self.registers.values[ADDR_SKIP_THRESHOLD])
        self.registers.skip_written = False
        self.frames_started = 0
        self.frames_evaluated = 0
        self.last_tag = 0
        self.unevaluated: List[FrameState] = []

    def apb_reset(self):
        self.registers.reset()

    def status(self) -> Dict[int, int]:
        return {ADDR_THRESHOLD_STATUS: self.control.active | self.control.pending << 16,
                ADDR_FRAME_STATUS: (self.frames_evaluated & 0xFFFF) | self.last_tag << 16 | 1 << 31}

    # Searches of one frame's CTUs in stream order
    def search_frame(self, plan: FramePlan) -> Dict[Tuple[int, int], Tuple[Descriptor, SearchResult]]:
        results = {}
        for descriptor, beats in zip(plan.descriptors, plan.beats):
            window, block = self.assembler.take(descriptor, np.asarray(beats, dtype=np.uint8))
            result = search(descriptor, window, block, self.assembler.offset)
            results[(descriptor.ctu_x, descriptor.ctu_y)] = (descriptor, result)
        return results

    def start_frame(self, plan: FramePlan) -> FrameState:
        for operation, address, data in plan.register_ops:
            if operation == "reset":
                self.apb_reset()
            elif operation == "write":
                self.registers.write(address, data)
        config = self.registers.snapshot()
        active = self.control.frame_start(config)
        frame = FrameState(index=self.frames_started, tag=self.frames_started & 3, config=config,
                           scale=plan.scale, active=active, epoch=self.control.epoch)
        self.frames_started += 1
        self.unevaluated.append(frame)
        return frame

    def issue_frame(self, frame: FrameState, plan: FramePlan, searched) -> List[Tuple[Decision, SearchResult]]:
        width = max(d.ctu_x for d in plan.descriptors) + 1
        rows = max(d.ctu_y for d in plan.descriptors) + 1
        records = []
        for (x, y) in issue_order(width, rows):
            descriptor, result = searched[(x, y)]
            classes = classify(result, frame.active, frame.config.split_threshold, frame.scale)
            skip = all(c == 0 for c in classes)
            check = False
            if skip:
                frame.skips += 1
                check = frame.skips % frame.config.check_interval == 0
            if check:
                frame.checks += 1
                if plan.miss(frame.checks - 1):
                    frame.misses += 1
            frame_end = descriptor.last_row and descriptor.row_end
            frame.end_issued |= frame_end
            records.append((Decision(ctu_x=x, ctu_y=y, frame_start=descriptor.frame_start,
                                     check=check, skip=skip, pred_valid=result.pred_valid,
                                     frame_end=frame_end, frame_tag=frame.tag,
                                     row_end=descriptor.row_end, classes=classes,
                                     best_dx=result.best_dx, best_dy=result.best_dy,
                                     best_sad=result.best_sad), result))
        return records

    def evaluate(self, frame: FrameState):
        frame.stat_threshold = self.control.evaluate(frame)
        frame.evaluated = True
        self.frames_evaluated += 1
        self.last_tag = frame.tag
        self.unevaluated.remove(frame)

    def run(self, plans: List[FramePlan]):
        """Return, per frame, its FrameState and its records in issue order."""
        out = []
        late: Optional[FrameState] = None
        for plan in plans:
            searched = self.search_frame(plan)
            frame = self.start_frame(plan)
            if late is not None:
                self.evaluate(late)
                late = None
            records = self.issue_frame(frame, plan, searched)
            if plan.late_results and frame.checks > 0:
                late = frame
            else:
                self.evaluate(frame)
            out.append((frame, records))
        if late is not None:
            self.evaluate(late)
        return out
