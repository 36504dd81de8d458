# ------------------------------------------------------------------------------------------------
# make_vectors.py : phases, writes and jobs for the O datapath testbench
# ------------------------------------------------------------------------------------------------
"""Test plan of the O stripe and orientation engine, every expected value from the bit-exact model.

Usage::

    python3 tb/o_datapath/make_vectors.py --out DIR --plan main --frame-lines 64 [--seed N]
    python3 tb/o_datapath/make_vectors.py --out DIR --plan sweep --frame-lines 480 [--seed N]
                                          [--keypoints K]

Plan ``main`` runs on a short frame. It has full-width and column-hull runs, rows written in
shuffled word order, jobs at every frame edge and corner and of every half size, a flat image,
single edges at known angles, and near-tied windows and second windows found by search. Three
timed streams run back-to-back jobs at 327 cycles a keypoint, a result hold fills all eight
credits, two phases offer one job at a time for the idle latency, and three resets in
mid-traffic are each followed by a job offered in the first cycle that can take it. Keypoints
outside the valid range are checked for their index and order alone. Plan ``sweep`` slides the
stripe down a full frame for the detector stand-in's keypoints plus keypoints at the edges.

The frames are the synthetic textures of the model. Frame rows from ``FRAME_LINES`` on are never
written. The expected values come from ``orient`` of the bit-exact model applied to the integral
of each run, restarted at the run's first column and row, with the pixels of rows
``FRAME_LINES`` and beyond set to zero so that the integral repeats row ``FRAME_LINES - 1``,
which is the clamp the unit applies. The generator keeps the row and run that every stripe word
holds, and it plans a job only between the writes that make each word it reads hold that value
and the write that overwrites one of them. The testbench therefore issues a job once the
``row_done`` count it needs is reached, and lets a row be overwritten only after the results of
the jobs reading it were taken (Specification, sections Algorithm in fixed point, Orientation,
and O stripe and orientation engine).

Files, one record a line, hexadecimal fields separated by single spaces, one comment line first:

==============  ================================================================================
File            Fields
==============  ================================================================================
phases.hex      phase, flags, write gap %, job gap %, result ready %, hold cycles, reset after
                jobs, reset delay, reset length, timed group
writes.hex      phase, results taken before the group (row's first group only), row, word,
                last, value0..3
jobs.hex        phase, row_done count needed, index, x16, y16, scale, angle, angle_second,
                second_valid, zero_vector, latency terms A1 and A2, case flags, ho, group
faults.txt      a job line, and write lines (write, value, bit) whose corruption changes a result
summary.txt     planned cases, the model's angles of the known edges, the beat enumeration
==============  ================================================================================
"""

from __future__ import annotations

import argparse
import pathlib
import sys
from dataclasses import dataclass, field

import numpy as np

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent.parent))

from model import detector, frames  # noqa: E402
from model import surf_bitexact as bitexact  # noqa: E402

WIDTH = bitexact.FRAME_WIDTH
HEIGHT = bitexact.FRAME_HEIGHT
WORDS = WIDTH // 4
BANKS = bitexact.STRIPE_BANKS
ROWS = bitexact.STRIPE_ROWS
SAMPLES = bitexact.ORIENT_SAMPLES
BINS = bitexact.ORIENT_BINS
CORNERS = 8
SCALE_CLASSES = {2: (76, 79), 3: (80, 111), 4: (112, 143), 5: (144, 175), 6: (176, 180)}

# Phase flags
PHASE_TIMED = 1              # intervals of back-to-back jobs checked against 327 cycles
PHASE_FIRST_AT_RELEASE = 2   # first job offered during the previous reset, taken at edge 2
PHASE_READY_BURSTS = 4       # result ready held at a random level for 1..hold cycles
PHASE_HOLD_FIRST = 8         # result ready low from 8 jobs in flight for 2000 cycles more
PHASE_ONE_AT_A_TIME = 16     # a job offered only with none in flight, for the idle latency

# Timed groups
GROUP_NAMES = {1: "interior", 2: "right edge", 3: "bottom edge and bottom-right corner",
               4: "left and top edges"}

# Case flags of a job, counted by the testbench over checked jobs
CASE_NAMES = [
    "left edge, corner left of column 0 reads 0",
    "top edge, corner above row 0 reads 0",
    "right edge, corner clamped to column 639",
    "bottom edge, corner clamped to row FRAME_LINES-1",
    "top-left corner of the frame",
    "top-right corner of the frame",
    "bottom-left corner of the frame",
    "bottom-right corner of the frame",
    "two corners clamped onto one word",
    "beat across two blocks of 29 columns",
    "sample across the 44-row wrap of the stripe",
    "zero vector",
    "flat image",
    "single edge at a known angle",
    "exact tie of the peak window",
    "tie across bins 71 and 0, lowest k taken",
    "near-tied separate peak within 1/256",
    "second window valid",
    "second window found, not valid",
    "no second window",
    "second window within 1/64 of the 80 % test",
    "column-hull run",
    "word at a column-hull boundary read",
    "row written in shuffled word order",
    "scale code 76",
    "scale code 180",
    "first job after a reset",
    "sweep over a full frame",
    "keypoint outside the valid range, index only",
]
CASE = {name: 1 << bit for bit, name in enumerate(CASE_NAMES)}
C_LEFT, C_TOP, C_RIGHT, C_BOTTOM = (1 << 0), (1 << 1), (1 << 2), (1 << 3)
C_TL, C_TR, C_BL, C_BR = (1 << 4), (1 << 5), (1 << 6), (1 << 7)
C_SHARED, C_BLOCK_SPAN, C_ROW_WRAP = (1 << 8), (1 << 9), (1 << 10)
C_ZERO, C_FLAT, C_EDGE = (1 << 11), (1 << 12), (1 << 13)
C_TIE, C_TIE_WRAP, C_NEAR_TIE = (1 << 14), (1 << 15), (1 << 16)
C_SECOND_VALID, C_SECOND_INVALID, C_SECOND_NONE, C_THRESHOLD = (1 << 17), (1 << 18), (1 << 19), \
    (1 << 20)
C_HULL, C_HULL_EDGE, C_SHUFFLED = (1 << 21), (1 << 22), (1 << 23)
C_SCALE_MIN, C_SCALE_MAX, C_POST_RESET, C_SWEEP = (1 << 24), (1 << 25), (1 << 26), (1 << 27)
C_INVALID = 1 << 28


# ================================================================================================
# Corner reads
# ================================================================================================
@dataclass
class Reads:
    """Clamped corner reads of N keypoints, -1 where a corner reads 0 without an access."""

    column: np.ndarray   # (N, 109, 8)
    row: np.ndarray
    flags: np.ndarray    # (N,) geometric case flags
    half: np.ndarray     # (N,) ho


# Corners of the three beats of a sample: row T (L, M, R), row N (L, R), row B (L, M, R)
BEATS = ((0, 1, 2), (3, 4), (5, 6, 7))
BEAT_SPAN = 12


def beat_columns(columns: np.ndarray, none: np.ndarray) -> tuple[np.ndarray, np.ndarray]:
    """Offset of every accessed corner from its beat's reference column, and whether it lies
    in the next block of 29 columns (word address plus one); 0 and False where no access.

    Specification, section O stripe and orientation engine, Stripe.
    """
    clamped = np.minimum(columns, WIDTH - 1)
    offset = np.zeros(columns.shape, dtype=np.int64)
    next_block = np.zeros(columns.shape, dtype=bool)
    for beat in BEATS:
        reference = np.clip(columns[..., beat[0]], 0, WIDTH - 1)
        for corner in beat:
            offset[..., corner] = np.where(none[..., corner], 0,
                                           clamped[..., corner] - reference)
            next_block[..., corner] = ~none[..., corner] & \
                (clamped[..., corner] // BANKS != reference // BANKS)
    return offset, next_block


def analyse(x16: np.ndarray, y16: np.ndarray, scale: np.ndarray, lines: int) -> Reads:
    """Corner reads, clamping and stripe addressing of every sample.

    Specification, sections Algorithm in fixed point (Integral image, Haar response,
    Orientation) and O stripe and orientation engine (Stripe).
    """
    x16 = np.asarray(x16, dtype=np.int64)[:, None]
    y16 = np.asarray(y16, dtype=np.int64)[:, None]
    sc = np.asarray(scale, dtype=np.int64)[:, None]
    half = (2 * sc + 32) >> 6
    u = (4 * x16 + sc * bitexact.ORIENT_I[None, :] + 32) >> 6
    v = (4 * y16 + sc * bitexact.ORIENT_J[None, :] + 32) >> 6
    left, middle, right = u - 1 - half, u - 1, u - 1 + half
    top, centre, bottom = v - 1 - half, v - 1, v - 1 + half
    columns = np.stack([left, middle, right, left, right, left, middle, right], axis=2)
    rows = np.stack([top, top, top, centre, centre, bottom, bottom, bottom], axis=2)
    none = (columns < 0) | (rows < 0)
    clamped_c = np.minimum(columns, WIDTH - 1)
    clamped_r = np.minimum(rows, lines - 1)
    column = np.where(none, -1, clamped_c)
    row = np.where(none, -1, clamped_r)

    # Corners clamped onto one value
    sentinel = -1 - np.arange(CORNERS)[None, None, :]
    word = np.where(none, sentinel, clamped_r * WIDTH + clamped_c)
    same_word = word[..., :, None] == word[..., None, :]
    earlier = np.tril(np.ones((CORNERS, CORNERS), dtype=bool), -1)
    first = ~(same_word & earlier[None, None]).any(axis=-1)
    shared = ((~none) & ~first).any(axis=-1)

    # Beats across two column blocks, samples across the row wrap of the stripe
    _, next_block = beat_columns(columns, none)
    block = np.where(none, -1, clamped_r // ROWS)
    wrap = (block.max(axis=-1) >= 0) & \
        (np.where(none, 1 << 30, block).min(axis=-1) != block.max(axis=-1))

    flags = np.zeros(len(x16), dtype=np.int64)
    left_hit = (columns < 0).any(axis=(1, 2))
    top_hit = (rows < 0).any(axis=(1, 2))
    right_hit = ((columns > WIDTH - 1) & ~none).any(axis=(1, 2))
    bottom_hit = ((rows > lines - 1) & ~none).any(axis=(1, 2))
    flags |= np.where(left_hit, C_LEFT, 0)
    flags |= np.where(top_hit, C_TOP, 0)
    flags |= np.where(right_hit, C_RIGHT, 0)
    flags |= np.where(bottom_hit, C_BOTTOM, 0)
    flags |= np.where(left_hit & top_hit, C_TL, 0)
    flags |= np.where(right_hit & top_hit, C_TR, 0)
    flags |= np.where(left_hit & bottom_hit, C_BL, 0)
    flags |= np.where(right_hit & bottom_hit, C_BR, 0)
    flags |= np.where(shared.any(axis=1), C_SHARED, 0)
    flags |= np.where(next_block.any(axis=(1, 2)), C_BLOCK_SPAN, 0)
    flags |= np.where(wrap.any(axis=1), C_ROW_WRAP, 0)
    flags |= np.where(sc[:, 0] == bitexact.SCALE_CODE_MIN, C_SCALE_MIN, 0)
    flags |= np.where(sc[:, 0] == bitexact.SCALE_CODE_MAX, C_SCALE_MAX, 0)
    return Reads(column, row, flags, half[:, 0])


def analyse_batched(x16: np.ndarray, y16: np.ndarray, scale: np.ndarray, lines: int,
                    batch: int = 1500) -> Reads:
    """``analyse`` in batches, to bound the memory of the 8 x 8 corner comparisons."""
    parts = [analyse(x16[i:i + batch], y16[i:i + batch], scale[i:i + batch], lines)
             for i in range(0, len(x16), batch)]
    return Reads(*(np.concatenate([getattr(p, n) for p in parts])
                   for n in ("column", "row", "flags", "half")))


def grid_range(limit: int) -> tuple[int, int]:
    """Least and greatest grid coordinate ``(4 p16 + s i + 32) >> 6`` of any valid keypoint:
    position ``p16`` from 0 to ``limit - 1``, scale code from SCALE_CODE_MIN to SCALE_CODE_MAX,
    ``i`` over the sample offsets (the same range for ``j``).

    Specification, section Algorithm in fixed point, Orientation.
    """
    offsets = bitexact.ORIENT_I
    codes = np.array([bitexact.SCALE_CODE_MIN, bitexact.SCALE_CODE_MAX], dtype=np.int64)
    low = (codes * int(offsets.min()) + 32) >> 6
    high = (4 * (limit - 1) + codes * int(offsets.max()) + 32) >> 6
    return int(low.min()), int(high.max())


def enumerate_beats(lines: int) -> tuple[int, int, int]:
    """Every grid point ``(u, v)`` that a valid keypoint's sample can take (``grid_range`` of
    the position limits: u from -14 to 654 at 640 columns) and every half size 2..6: samples,
    samples with a beat across two blocks of 29 columns, and samples with an accessed corner
    outside 0..12 columns right of its beat's reference column. Any keypoint's sample is one
    of these, so a zero third count shows that no beat of any keypoint meets a bank conflict.

    Specification, section O stripe and orientation engine, Stripe.
    """
    total = span = outside = 0
    u_low, u_high = grid_range(bitexact.POSITION_X_LIMIT)
    v_low, v_high = grid_range(lines * 16)
    columns = np.arange(u_low, u_high + 1)
    for half in range(2, 7):
        for v in range(v_low, v_high + 1):
            u = columns[:, None]
            left, middle, right = u - 1 - half, u - 1, u - 1 + half
            top, centre, bottom = v - 1 - half, v - 1, v - 1 + half
            cols = np.concatenate([left, middle, right, left, right, left, middle, right], axis=1)
            rows = np.broadcast_to(np.array([top, top, top, centre, centre, bottom, bottom,
                                             bottom])[None, :], cols.shape)
            none = (cols < 0) | (rows < 0)
            offset, next_block = beat_columns(cols, none)
            total += len(columns)
            span += int(next_block.any(axis=1).sum())
            outside += int(((offset < 0) | (offset > BEAT_SPAN)).any(axis=1).sum())
    return total, span, outside


STORED_BITS = 16


def orient_narrow(integral: np.ndarray, x16: np.ndarray, y16: np.ndarray,
                  scale: np.ndarray) -> bitexact.OrientationResult:
    """``orient`` with the engine's responses: the low 16 bits of every corner, ``dx`` and
    ``dy`` formed modulo 2^16 and sign extended from 16 bits.

    Specification, section O stripe and orientation engine, Engine.
    """
    full = bitexact.haar

    def haar16(stored: np.ndarray, u: np.ndarray, v: np.ndarray, half: np.ndarray,
               modular: bool = True) -> tuple[np.ndarray, np.ndarray]:
        dx, dy = full(stored & ((1 << STORED_BITS) - 1), u, v, half, modular=False)
        return (bitexact.sign_extend(dx & ((1 << STORED_BITS) - 1), STORED_BITS),
                bitexact.sign_extend(dy & ((1 << STORED_BITS) - 1), STORED_BITS))

    # orient() looks up haar in its module at call time
    bitexact.haar = haar16
    try:
        return bitexact.orient(integral, x16, y16, scale)
    finally:
        bitexact.haar = full


def normalization_steps(x: np.ndarray, y: np.ndarray) -> np.ndarray:
    """Steps ``n`` of the angle stage: from ``|x| | |y|``, shift left by 8 while below 2^16
    and by 1 otherwise, until bit 23 is set (0 for a zero vector).

    Specification, section O stripe and orientation engine, Timing and ordering.
    """
    value = np.abs(np.asarray(x, dtype=np.int64)) | np.abs(np.asarray(y, dtype=np.int64))
    steps = np.zeros(value.shape, dtype=np.int64)
    for _ in range(16):
        active = (value > 0) & (value < (1 << 23))
        value = np.where(active, np.where(value < (1 << 16), value << 8, value << 1), value)
        steps += active
    return steps


def latency_terms(result: bitexact.OrientationResult) -> tuple[np.ndarray, np.ndarray]:
    """``A1`` (0 for a zero vector, else ``36 + n1``) and ``A2`` (``36 + n2`` when a ``k2``
    exists, else 0) of the idle latency ``L = 551 + P + A1 + A2``.

    Specification, section O stripe and orientation engine, Timing and ordering.
    """
    rows = np.arange(result.first.shape[0])
    n1 = normalization_steps(result.window_x[rows, result.first],
                             result.window_y[rows, result.first])
    pick = np.maximum(result.second, 0)
    n2 = normalization_steps(result.window_x[rows, pick], result.window_y[rows, pick])
    a1 = np.where(result.zero_vector, 0, 36 + n1)
    a2 = np.where(result.second >= 0, 36 + n2, 0)
    return a1, a2


def result_flags(result: bitexact.OrientationResult) -> np.ndarray:
    """Case flags from the windows of the model: ties, near ties and the second window."""
    magnitude = result.magnitude
    count = magnitude.shape[0]
    rows = np.arange(count)
    peak = magnitude[rows, result.first]
    before = np.roll(magnitude, 1, axis=1)
    after = np.roll(magnitude, -1, axis=1)
    local = (magnitude > before) & (magnitude >= after)
    other = local & (magnitude < peak[:, None])
    near = other & (peak[:, None] - magnitude <= (peak[:, None] >> 8))
    has_second = result.second >= 0
    second_m = np.where(has_second, magnitude[rows, np.maximum(result.second, 0)], 0)
    margin = np.abs(25 * second_m - 16 * peak)

    flags = np.zeros(count, dtype=np.int64)
    flags |= np.where(result.zero_vector, C_ZERO, 0)
    flags |= np.where((peak > 0) & ((magnitude == peak[:, None]).sum(axis=1) > 1), C_TIE, 0)
    flags |= np.where((peak > 0) & (result.first == 0) & (magnitude[:, BINS - 1] == peak),
                      C_TIE_WRAP, 0)
    flags |= np.where((peak > 0) & near.any(axis=1), C_NEAR_TIE, 0)
    flags |= np.where(result.second_valid, C_SECOND_VALID, 0)
    flags |= np.where(has_second & ~result.second_valid, C_SECOND_INVALID, 0)
    flags |= np.where(~has_second, C_SECOND_NONE, 0)
    flags |= np.where(has_second & (peak > 0) & (margin <= (16 * peak) >> 6), C_THRESHOLD, 0)
    return flags


# ================================================================================================
# Runs, phases and stripe contents
# ================================================================================================
@dataclass
class Run:
    """One integral as a builder writes it: image, origin and column hull."""

    name: str
    integral: np.ndarray      # (480, 640) stored values, S mod 2^18 from the origin
    word_first: int
    word_last: int
    flags: int = 0            # case flags every job of the run gets


@dataclass
class RowWrite:
    """One row written over the run's hull; ``order`` lists the words in write order."""

    row: int
    run: int
    order: np.ndarray


@dataclass
class Job:
    """One planned job, before the phase orders its jobs."""

    run: int
    x16: int
    y16: int
    scale: int
    flags: int
    half: int
    group: int
    low: int = 0              # first row_done count at which every word read is valid
    high: int = 0             # last row write after which it is still valid
    expected: tuple = ()      # angle, angle_second, second_valid, zero_vector
    latency: tuple = (0, 0)   # A1, A2 of the idle latency
    reads: tuple = ()         # (rows, columns) of the words read
    index: int = 0


@dataclass
class Phase:
    """One phase of the run and how the testbench drives it."""

    name: str
    flags: int = 0
    write_gap: int = 0
    job_gap: int = 0
    ready: int = 100
    hold: int = 0
    reset_after: int = 0
    reset_delay: int = 0
    reset_length: int = 0
    group: int = 0
    writes: list = field(default_factory=list)
    jobs: list = field(default_factory=list)
    waits: list = field(default_factory=list)


class Plan:
    """Phases of the testbench and the stripe contents between them."""

    def __init__(self, lines: int, seed: int) -> None:
        self.lines = lines
        self.rng = np.random.default_rng(seed)
        self.runs: list[Run] = []
        self.phases: list[Phase] = []
        self.tag_row = np.full((ROWS, WORDS), -1, dtype=np.int64)
        self.tag_run = np.full((ROWS, WORDS), -1, dtype=np.int64)
        self.tag_shuffled = np.zeros((ROWS, WORDS), dtype=bool)
        self.index_counter = int(self.rng.integers(0, 1024))
        self.notes: list[str] = []

    # --------------------------------------------------------------------------------------------
    # Runs
    # --------------------------------------------------------------------------------------------
    def add_run(self, name: str, image: np.ndarray, word_first: int = 0,
                word_last: int = WORDS - 1, row_first: int = 0, flags: int = 0) -> int:
        """An integral restarted at column ``4 word_first - 1`` and row ``row_first - 1``."""
        padded = np.zeros((HEIGHT, WIDTH), dtype=np.int64)
        padded[:self.lines] = np.asarray(image, dtype=np.int64)[:self.lines]
        integral = bitexact.stripe_integral(padded, 4 * word_first - 1, row_first - 1)
        if word_first > 0 or word_last < WORDS - 1 or row_first > 0:
            flags |= C_HULL
        self.runs.append(Run(name, integral, word_first, word_last, flags))
        return len(self.runs) - 1

    # --------------------------------------------------------------------------------------------
    # Writes
    # --------------------------------------------------------------------------------------------
    def write_rows(self, phase: Phase, run: int, rows: range, shuffle: float = 0.0) -> None:
        """Rows of a run over its hull, a fraction of them in shuffled word order."""
        info = self.runs[run]
        words = np.arange(info.word_first, info.word_last + 1)
        for row in rows:
            order = words.copy()
            if self.rng.random() < shuffle:
                self.rng.shuffle(order)
            phase.writes.append(RowWrite(row, run, order))

    # --------------------------------------------------------------------------------------------
    # Readable interval of a job
    # --------------------------------------------------------------------------------------------
    def interval(self, phase: Phase, run: int, reads: Reads, item: int) -> tuple[int, int, bool]:
        """First and last row-write count of the phase between which every word the job reads
        holds its row of ``run``, or (-1, -1) when there is none; and whether a shuffled row
        is read."""
        valid = reads.row[item] >= 0
        rows = reads.row[item][valid]
        words = reads.column[item][valid] // 4
        pairs = np.unique(rows * WORDS + words)
        rows, words = pairs // WORDS, pairs % WORDS
        total = len(phase.writes)
        ok = np.ones(total + 1, dtype=bool)
        shuffled = np.zeros(total + 1, dtype=bool)
        by_slot: dict[int, list[int]] = {}
        for k, write in enumerate(phase.writes):
            by_slot.setdefault(write.row % ROWS, []).append(k)
        for row in np.unique(rows):
            slot = row % ROWS
            need = words[rows == row]
            state = (self.tag_row[slot, need] == row) & (self.tag_run[slot, need] == run)
            mixed = self.tag_shuffled[slot, need].copy()
            start = 0
            for k in by_slot.get(slot, []):
                ok[start:k + 1] &= bool(state.all())
                shuffled[start:k + 1] |= bool(mixed.any())
                write = phase.writes[k]
                touched = np.isin(need, write.order)
                state = np.where(touched, write.row == row and write.run == run, state)
                mixed = np.where(touched, bool(np.any(write.order[:-1] > write.order[1:])), mixed)
                start = k + 1
            ok[start:] &= bool(state.all())
            shuffled[start:] |= bool(mixed.any())
        if not ok.any():
            return -1, -1, False
        low = int(np.argmax(ok))
        high = low
        while high + 1 <= total and ok[high + 1]:
            high += 1
        return low, high, bool(shuffled[low])

    def add_jobs(self, phase: Phase, run: int, x16: np.ndarray, y16: np.ndarray,
                 scale: np.ndarray, limit: int, group: int = 0, extra_flags: int = 0,
                 need_flags: int = 0, avoid_flags: int = 0,
                 column_limits: tuple[int, int] | None = None) -> int:
        """Candidates that the phase can read, up to ``limit`` of them; returns the count.

        ``need_flags`` must all be present and ``avoid_flags`` absent among the geometric flags;
        ``column_limits`` bounds the columns read (hull runs ask for their own hull).
        """
        x16 = np.asarray(x16, dtype=np.int64)
        y16 = np.asarray(y16, dtype=np.int64)
        scale = np.asarray(scale, dtype=np.int64)
        reads = analyse_batched(x16, y16, scale, self.lines)
        info = self.runs[run]
        if column_limits is None:
            column_limits = (4 * info.word_first, 4 * info.word_last + 3)
        taken = 0
        for item in range(len(x16)):
            if taken >= limit:
                break
            flags = int(reads.flags[item])
            if (flags & need_flags) != need_flags or (flags & avoid_flags):
                continue
            if extra_flags & C_INVALID:
                # Angle undefined: only the geometry that decides readability is kept
                flags = 0
            valid = reads.row[item] >= 0
            columns = reads.column[item][valid]
            if len(columns) and (columns.min() < column_limits[0]
                                 or columns.max() > column_limits[1]):
                continue
            low, high, shuffled = self.interval(phase, run, reads, item)
            if low < 0:
                continue
            flags |= info.flags | extra_flags
            if shuffled:
                flags |= C_SHUFFLED
            if info.flags & C_HULL and len(columns):
                edge_words = {info.word_first, info.word_last}
                if np.isin(columns // 4, list(edge_words)).any():
                    flags |= C_HULL_EDGE
            pairs = np.unique(reads.row[item][valid] * WIDTH + columns)
            phase.jobs.append(Job(run, int(x16[item]), int(y16[item]), int(scale[item]), flags,
                                  int(reads.half[item]), group,
                                  low, high, reads=(pairs // WIDTH, pairs % WIDTH)))
            taken += 1
        return taken

    # --------------------------------------------------------------------------------------------
    # Phases
    # --------------------------------------------------------------------------------------------
    def close(self, phase: Phase, order_jobs: bool = True) -> None:
        """Expected results, job order, write waits; then the stripe after the phase."""
        if not phase.jobs and not phase.writes:
            raise ValueError(f"phase {phase.name} is empty")
        if order_jobs:
            # The first job of a phase after a reset stays first
            keep = 1 if phase.flags & PHASE_FIRST_AT_RELEASE else 0
            phase.jobs[keep:] = sorted(phase.jobs[keep:], key=lambda job: (job.low, job.high))
        for job in phase.jobs:
            if job.flags & C_INVALID:
                job.expected = (0, 0, 0, 0)
        for run in {job.run for job in phase.jobs}:
            members = [job for job in phase.jobs if job.run == run and not job.flags & C_INVALID]
            if not members:
                continue
            result = bitexact.orient(self.runs[run].integral,
                                     np.array([j.x16 for j in members]),
                                     np.array([j.y16 for j in members]),
                                     np.array([j.scale for j in members]))
            flags = result_flags(result)
            a1, a2 = latency_terms(result)
            for n, job in enumerate(members):
                job.expected = (int(result.angle[n]), int(result.angle_second[n]),
                                int(result.second_valid[n]), int(result.zero_vector[n]))
                job.latency = (int(a1[n]), int(a2[n]))
                job.flags |= int(flags[n])
            # The 16-bit responses of the engine give the model's result for every job
            narrow = orient_narrow(self.runs[run].integral,
                                   np.array([j.x16 for j in members]),
                                   np.array([j.y16 for j in members]),
                                   np.array([j.scale for j in members]))
            if not (np.array_equal(narrow.dx, result.dx) and np.array_equal(narrow.dy, result.dy)
                    and np.array_equal(narrow.angle, result.angle)):
                raise AssertionError(f"phase {phase.name}: 16-bit responses differ from the "
                                     "model")
        for job in phase.jobs:
            job.index = self.index_counter
            self.index_counter = (self.index_counter + int(self.rng.integers(1, 1024))) % 1024
            self.check_words(job)

        # Row k + 1 waits for the results of every job whose words it would overwrite
        for job in phase.jobs:
            if job.low > 0 and phase.flags & PHASE_TIMED:
                raise ValueError(f"timed phase {phase.name} has a job waiting for a row")
        phase.waits = []
        for k in range(len(phase.writes)):
            before = [n for n, job in enumerate(phase.jobs) if job.high < k + 1]
            phase.waits.append(max(before) + 1 if before else 0)

        # Stripe after the phase
        for write in phase.writes:
            slot = write.row % ROWS
            self.tag_row[slot, write.order] = write.row
            self.tag_run[slot, write.order] = write.run
            self.tag_shuffled[slot, write.order] = bool(np.any(write.order[:-1]
                                                               > write.order[1:]))
        if phase.reset_after:
            for write in phase.writes:
                self.tag_row[write.row % ROWS, write.order] = -1
                self.tag_run[write.row % ROWS, write.order] = -1
        self.phases.append(phase)

    def check_words(self, job: Job) -> None:
        """Every word the job reads equals the run's integral (redundant with the tags)."""
        rows, columns = job.reads
        if len(rows) == 0:
            return
        integral = self.runs[job.run].integral
        if rows.max() >= self.lines or columns.max() >= WIDTH:
            raise AssertionError("read outside the frame after clamping")
        values = integral[rows, columns]
        if np.any(values < 0) or np.any(values >= bitexact.INTEGRAL_MODULUS):
            raise AssertionError("stored value out of range")

    # --------------------------------------------------------------------------------------------
    # Output
    # --------------------------------------------------------------------------------------------
    def write(self, out: pathlib.Path, command: str) -> dict[str, int]:
        """The three plan files, the planted faults and the summary."""
        out.mkdir(parents=True, exist_ok=True)
        phase_lines = ["// phase flags write_gap job_gap ready hold reset_after reset_delay "
                       "reset_length group"]
        write_lines = ["// phase wait_taken row word last value0 value1 value2 value3"]
        job_lines = ["// phase wait_done index x16 y16 scale angle angle_second second_valid "
                     "zero_vector a1 a2 flags half group"]
        write_origin: list[tuple[int, int, int]] = []   # (phase, row, word) per write line
        job_origin: list[tuple[int, Job]] = []
        for number, phase in enumerate(self.phases):
            phase_lines.append(" ".join(format(v, "x") for v in (
                number, phase.flags, phase.write_gap, phase.job_gap, phase.ready, phase.hold,
                phase.reset_after, phase.reset_delay, phase.reset_length, phase.group)))
            for k, row_write in enumerate(phase.writes):
                integral = self.runs[row_write.run].integral
                for n, word in enumerate(row_write.order):
                    values = integral[row_write.row, 4 * word:4 * word + 4]
                    wait = phase.waits[k] if n == 0 else 0
                    last = int(n == len(row_write.order) - 1)
                    write_lines.append(" ".join(format(int(v), "x") for v in (
                        number, wait, row_write.row, word, last, *values)))
                    write_origin.append((number, row_write.row, int(word)))
            for job in phase.jobs:
                angle, second, valid, zero = job.expected
                job_lines.append(" ".join(format(int(v), "x") for v in (
                    number, job.low, job.index, job.x16, job.y16, job.scale, angle, second, valid,
                    zero, *job.latency, job.flags, job.half, job.group)))
                job_origin.append((number, job))
        (out / "phases.hex").write_text("\n".join(phase_lines) + "\n")
        (out / "writes.hex").write_text("\n".join(write_lines) + "\n")
        (out / "jobs.hex").write_text("\n".join(job_lines) + "\n")
        self.write_faults(out, write_origin, job_origin)

        jobs = [job for phase in self.phases for job in phase.jobs]
        counts = {"phases": len(self.phases), "writes": len(write_lines) - 1,
                  "jobs": len(jobs)}
        lines = [f"generated by: {command}",
                 f"FRAME_LINES {self.lines}, {counts['phases']} phases, {counts['writes']} "
                 f"groups, {counts['jobs']} jobs, {counts['jobs'] * SAMPLES} samples, "
                 f"A1 + A2 from {min(sum(j.latency) for j in jobs)} to "
                 f"{max(sum(j.latency) for j in jobs)}"]
        for bit, name in enumerate(CASE_NAMES):
            lines.append(f"planned {sum(1 for j in jobs if j.flags >> bit & 1):5d}  {name}")
        for half in range(2, 7):
            lines.append(f"planned {sum(1 for j in jobs if j.half == half):5d}  half size {half}")
        total, span, outside = enumerate_beats(self.lines)
        u_low, u_high = grid_range(bitexact.POSITION_X_LIMIT)
        v_low, v_high = grid_range(self.lines * 16)
        lines.append(f"beat enumeration, grid points u {u_low}..{u_high}, v {v_low}..{v_high}, "
                     f"half size 2..6: {total} samples, "
                     f"{span} with a beat across two blocks of 29 columns, {outside} with a "
                     f"corner outside 0..{BEAT_SPAN} columns of the reference column")
        if outside:
            raise AssertionError("a beat reads a corner outside the span of the reference column")
        lines.extend(self.notes)
        (out / "summary.txt").write_text("\n".join(lines) + "\n")
        return counts

    def write_faults(self, out: pathlib.Path, write_origin: list, job_origin: list) -> None:
        """A job whose expected angle is flipped, and for bits 15 and 0, the top and bottom bit
        the stripe keeps, a stripe value with that bit flipped, where the engine's 16-bit
        responses show that a job reading it changes its result."""
        fault_job = next(n for n, (_, job) in enumerate(job_origin)
                         if not job.flags & C_ZERO and job.expected[0] != 0)
        text = [f"job {fault_job}"]
        lines_of = {origin: line for line, origin in enumerate(write_origin)}
        for bit in (STORED_BITS - 1, 0):
            found = self.fault_write(bit, lines_of, job_origin)
            if found is None:
                raise ValueError(f"no stripe value whose bit {bit} changes a result")
            line, value = found
            text.append(f"write {line} {value} {bit}")
        (out / "faults.txt").write_text("\n".join(text) + "\n")

    def fault_write(self, bit: int, lines_of: dict, job_origin: list) -> tuple[int, int] | None:
        """Write line and value index of the first stripe value, in job order, whose bit
        ``bit`` flipped changes the result of a checked job that reads it."""
        for number, job in job_origin:
            phase = self.phases[number]
            if job.flags & (C_BOTTOM | C_ZERO | C_INVALID) or phase.reset_after \
                    or not phase.writes:
                continue
            rows, columns = job.reads
            inner = rows < self.lines - 1
            hits = [(lines_of[(number, int(r), int(c) // 4)], int(r), int(c))
                    for r, c in zip(rows[inner], columns[inner])
                    if (number, int(r), int(c) // 4) in lines_of]
            middle = len(hits) // 2
            for line, row, column in (hits[middle:] + hits[:middle])[:8]:
                integral = self.runs[job.run].integral.copy()
                integral[row, column] ^= 1 << bit
                result = orient_narrow(integral, np.array([job.x16]), np.array([job.y16]),
                                       np.array([job.scale]))
                changed = (int(result.angle[0]), int(result.angle_second[0]),
                           int(result.second_valid[0]), int(result.zero_vector[0])) \
                    != job.expected
                if changed:
                    return line, column % 4
        return None


# ================================================================================================
# Keypoint sources
# ================================================================================================
def scale_codes(rng: np.random.Generator, count: int) -> np.ndarray:
    """Scale codes cycling through the five half sizes, with the end codes 76 and 180."""
    codes = np.empty(count, dtype=np.int64)
    for n in range(count):
        low, high = SCALE_CLASSES[2 + n % 5]
        pick = rng.integers(low, high + 1)
        if n % 17 == 3:
            pick = bitexact.SCALE_CODE_MIN
        elif n % 17 == 9:
            pick = bitexact.SCALE_CODE_MAX
        codes[n] = pick
    return codes


def positions(rng: np.random.Generator, count: int, lines: int, kind: str,
              rows: tuple[float, float] = (0.0, 1.0)) -> tuple[np.ndarray, np.ndarray]:
    """Random ``x16``, ``y16`` of one kind: interior, left, right, top, bottom or a corner
    (``top-left`` ...), or ``any``; ``rows`` bounds y as fractions of the frame for interior
    and side positions. Exact edge values 0 and the last 1/16 pixel are mixed in."""
    x_limit = 16 * WIDTH
    y_limit = 16 * lines
    band = 16 * 14
    x = rng.integers(0, x_limit, count)
    y = rng.integers(int(rows[0] * y_limit), max(int(rows[1] * y_limit), 1), count)
    parts = kind.split("-")
    if "left" in parts:
        x = rng.integers(0, band, count)
        x[::5] = 0
    if "right" in parts:
        x = rng.integers(x_limit - band, x_limit, count)
        x[::5] = x_limit - 1
    if "top" in parts:
        y = rng.integers(0, band, count)
        y[::5] = 0
    if "bottom" in parts:
        y = rng.integers(y_limit - band, y_limit, count)
        y[::5] = y_limit - 1
    if kind == "interior":
        x = rng.integers(16 * 24, x_limit - 16 * 24, count)
    return x.astype(np.int64), y.astype(np.int64)


def edge_image(angles: list[float], lines: int, centres: list[tuple[float, float]],
               width: float = 1.5) -> np.ndarray:
    """Tiles of 64 columns, each a step edge through its centre, brightness rising along the
    tile's angle (the orientation there, as ``frames.edge_frame``)."""
    image = np.full((HEIGHT, WIDTH), 128, dtype=np.int64)
    rows, columns = np.mgrid[0:HEIGHT, 0:WIDTH].astype(np.float64) + 0.5
    for tile, (degrees, (cx, cy)) in enumerate(zip(angles, centres)):
        theta = np.radians(degrees)
        span = slice(64 * tile, 64 * tile + 64)
        along = (columns[:, span] - cx) * np.cos(theta) + (rows[:, span] - cy) * np.sin(theta)
        image[:, span] = np.floor(128.0 + 100.0 * np.tanh(along / width) + 0.5)
    image[lines:] = 0
    return image


def search(plan: Plan, run: int, count: int, row_band: tuple[int, int],
           rng: np.random.Generator) -> tuple[np.ndarray, ...]:
    """Random keypoints on a run with centres inside a band of rows; their peak gap, 80 %
    margin and second-window validity from the model, in batches."""
    x16 = rng.integers(0, 16 * WIDTH, count)
    y16 = rng.integers(16 * row_band[0], 16 * row_band[1], count)
    sc = scale_codes(rng, count)
    tie, threshold, valid = [], [], []
    for start in range(0, count, 5000):
        part = slice(start, start + 5000)
        result = bitexact.orient(plan.runs[run].integral, x16[part], y16[part], sc[part])
        gap, margin = margins(result)
        tie.append(gap)
        threshold.append(margin)
        valid.append(result.second_valid)
    return x16, y16, sc, np.concatenate(tie), np.concatenate(threshold), np.concatenate(valid)


def margins(result: bitexact.OrientationResult) -> tuple[np.ndarray, np.ndarray]:
    """Relative gap between the peak and the best other local maximum, and relative distance
    of ``25 m[k2]`` from ``16 m[k1]`` (infinite where undefined)."""
    magnitude = result.magnitude.astype(np.float64)
    rows = np.arange(magnitude.shape[0])
    peak = magnitude[rows, result.first]
    before = np.roll(magnitude, 1, axis=1)
    after = np.roll(magnitude, -1, axis=1)
    local = (magnitude > before) & (magnitude >= after)
    other = np.where(local & (magnitude < peak[:, None]), magnitude, -1.0).max(axis=1)
    tie = np.where((peak > 0) & (other >= 0), (peak - other) / np.maximum(peak, 1), np.inf)
    has_second = result.second >= 0
    second = np.where(has_second, magnitude[rows, np.maximum(result.second, 0)], 0.0)
    threshold = np.where(has_second & (peak > 0),
                         np.abs(25 * second - 16 * peak) / np.maximum(16 * peak, 1), np.inf)
    return tie, threshold


# ================================================================================================
# Plans
# ================================================================================================
def plan_main(seed: int, lines: int) -> Plan:
    """Short-frame plan of every case (see the module docstring)."""
    if lines < 64:
        raise ValueError("plan main needs FRAME_LINES of at least 64")
    plan = Plan(lines, seed)
    rng = plan.rng
    texture = frames.frame(seed)
    band_a = texture[:lines].astype(np.int64)
    band_b = frames.frame(seed + 1)[100:100 + lines].astype(np.int64)
    run_a = plan.add_run("texture A", band_a)
    top = lines - ROWS            # first row of the bottom band, rows top .. lines-1

    def mixed(phase: Phase, run: int, kinds: list[tuple[str, int]], group: int = 0,
              rows: tuple[float, float] = (0.0, 1.0), need: int = 0, avoid: int = 0,
              limits: tuple[int, int] | None = None, tries: int = 6) -> None:
        for kind, count in kinds:
            taken = 0
            for _ in range(tries):
                x16, y16 = positions(rng, 400, lines, kind, rows)
                sc = scale_codes(rng, 400)
                taken += plan.add_jobs(phase, run, x16, y16, sc, count - taken, group,
                                       need_flags=need, avoid_flags=avoid, column_limits=limits)
                if taken >= count:
                    break
            if taken < count:
                raise ValueError(f"phase {phase.name}: only {taken} of {count} {kind} jobs")

    # 1. Top band, full rows, jobs streaming behind the writes
    phase = Phase("top band, full rows", write_gap=10, ready=75)
    plan.write_rows(phase, run_a, range(0, ROWS), shuffle=0.25)
    mixed(phase, run_a, [("any", 60), ("top", 30), ("left", 15), ("right", 15),
                         ("top-left", 12), ("top-right", 12)])
    plan.close(phase)

    # 2. Slide to the bottom row, rows overwritten behind the jobs
    phase = Phase("slide to the bottom", write_gap=20, ready=60)
    plan.write_rows(phase, run_a, range(ROWS, lines), shuffle=0.25)
    mixed(phase, run_a, [("any", 60), ("bottom", 30), ("left", 15), ("right", 15),
                         ("bottom-left", 12), ("bottom-right", 12)])
    plan.close(phase)

    # 3 to 5. Timed streams on the bottom band
    for group, kinds, need in ((1, [("interior", 60)], 0),
                               (2, [("right", 50)], C_RIGHT),
                               (3, [("bottom", 25), ("bottom-right", 25)], C_BOTTOM)):
        phase = Phase(f"timed, {GROUP_NAMES[group]}", flags=PHASE_TIMED, ready=100, group=group)
        avoid = (C_LEFT | C_RIGHT | C_TOP | C_BOTTOM) if group == 1 else 0
        if group == 3:
            # One keypoint near the bottom-right corner three times back to back
            corner = np.array([9840, 9840, 9840]), np.full(3, 16 * lines - 32), np.full(3, 80)
            if plan.add_jobs(phase, run_a, *corner, 3, group) != 3:
                raise ValueError("bottom-right keypoint not readable")
        mixed(phase, run_a, kinds, group, rows=(top / lines, 1.0), need=need, avoid=avoid)
        plan.close(phase)

    # 6. Credits: results held until eight jobs are in flight, then bursts
    phase = Phase("result hold and bursts", flags=PHASE_HOLD_FIRST | PHASE_READY_BURSTS,
                  ready=50, hold=300)
    mixed(phase, run_a, [("any", 50)], rows=(top / lines, 1.0))
    plan.close(phase)

    # 7. Keypoints outside the valid range, then valid ones: index and order only
    phase = Phase("invalid keypoints", write_gap=0, ready=80)
    y_band = rng.integers(16 * (top + 29), 16 * (top + 37), 8)
    invalid_x = np.array([10240, 16383, 12000, 16383, 5000, 5000, 5000, 5000, 300, 10239,
                          16383, 9000])
    invalid_y = np.concatenate([y_band[:4], y_band[4:8], [8191, 16 * lines, 8191, 7000]])
    invalid_sc = np.array([128, 100, 76, 180, 0, 75, 181, 255, 128, 255, 0, 90])
    taken = plan.add_jobs(phase, run_a, invalid_x, invalid_y, invalid_sc, 12,
                          extra_flags=C_INVALID)
    if taken != 12:
        raise ValueError(f"only {taken} of 12 invalid keypoints readable")
    mixed(phase, run_a, [("any", 12)], rows=(top / lines, 1.0))
    plan.close(phase, order_jobs=False)

    # 8. Column hull in the middle of texture B, bottom band, origin row top - 1
    run_hull = plan.add_run("texture B, words 30..80 from row top", band_b, 30, 80, top)
    phase = Phase("column hull, middle", write_gap=15, ready=50)
    plan.write_rows(phase, run_hull, range(top, lines), shuffle=0.5)
    mixed(phase, run_hull, [("any", 40), ("bottom", 20)], rows=(top / lines, 1.0), tries=30)
    plan.close(phase)

    # 9. Column hull at the right edge, top band
    run_right = plan.add_run("texture B, words 110..159", band_b, 110, WORDS - 1, 0)
    phase = Phase("column hull, right edge", write_gap=5, ready=80)
    plan.write_rows(phase, run_right, range(0, ROWS), shuffle=0.3)
    mixed(phase, run_right, [("right", 25), ("top-right", 15), ("any", 10)], tries=40)
    plan.close(phase)

    # 10. Column hull at the left edge, bottom band
    run_left = plan.add_run("texture B, words 0..40 from row top", band_b, 0, 40, top)
    phase = Phase("column hull, left edge", write_gap=5, ready=80)
    plan.write_rows(phase, run_left, range(top, lines), shuffle=0.3)
    mixed(phase, run_left, [("left", 25), ("bottom-left", 15), ("any", 10)],
          rows=(top / lines, 1.0), tries=40)
    plan.close(phase)

    # 11. Flat image: grey left half, black right half
    flat = np.zeros((HEIGHT, WIDTH), dtype=np.int64)
    flat[:lines, :WIDTH // 2] = 137
    run_flat = plan.add_run("flat", flat, flags=C_FLAT)
    phase = Phase("flat image", write_gap=0, ready=90)
    plan.write_rows(phase, run_flat, range(0, ROWS))
    left_half = (0, WIDTH // 2 - 1)
    right_half = (WIDTH // 2, WIDTH - 1)
    mixed(phase, run_flat, [("interior", 15)], limits=(4, WIDTH // 2 - 4),
          avoid=C_LEFT | C_TOP | C_RIGHT | C_BOTTOM, tries=20)
    mixed(phase, run_flat, [("right", 8), ("top-right", 6)], limits=right_half, tries=20)
    mixed(phase, run_flat, [("left", 5), ("top", 5)], limits=left_half, tries=20)
    plan.close(phase)

    # 12. One job at a time on the flat image: zero vectors and the step at column 320
    phase = Phase("flat image, one job at a time", flags=PHASE_ONE_AT_A_TIME, ready=100)
    mixed(phase, run_flat, [("interior", 8)], limits=(4, WIDTH // 2 - 4),
          avoid=C_LEFT | C_TOP | C_RIGHT | C_BOTTOM, tries=20)
    step = (16 * (WIDTH // 2) + rng.integers(-48, 49, 12), rng.integers(16 * 16, 16 * 28, 12),
            rng.integers(76, 112, 12))
    if plan.add_jobs(phase, run_flat, *step, 12) != 12:
        raise ValueError("keypoint on the flat step not readable")
    plan.close(phase)

    # 13 to 15. Single edges at known angles, ten tiles a band
    angles = [0.0, 45.0, 90.0, 135.0, 180.0, 225.0, 270.0, 315.0] + \
        [10.0 + 15.0 * k for k in range(22)]
    known: list[tuple[float, Job]] = []
    for part in range(3):
        tile_angles = angles[10 * part:10 * part + 10]
        centres = [(64 * t + 32 + 0.25 * t, 22.0 + 0.125 * t) for t in range(10)]
        run_edge = plan.add_run(f"edges {part}", edge_image(tile_angles, lines, centres),
                                flags=C_EDGE)
        phase = Phase(f"single edges {part}", write_gap=0, ready=85)
        plan.write_rows(phase, run_edge, range(0, ROWS))
        for t, (cx, cy) in enumerate(centres):
            for sc in (int(rng.integers(76, 112)), int(rng.integers(112, 181))):
                before = len(phase.jobs)
                plan.add_jobs(phase, run_edge, np.array([round(16 * cx)]),
                              np.array([round(16 * cy)]), np.array([sc]), 1,
                              column_limits=(64 * t, 64 * t + 63))
                if len(phase.jobs) == before:
                    raise ValueError("edge keypoint not readable")
                known.append((tile_angles[t], phase.jobs[-1]))
        plan.close(phase)
    errors = []
    for degrees, job in known:
        model = job.expected[0] * 360.0 / 65536.0
        errors.append(abs((model - degrees + 180.0) % 360.0 - 180.0))
    plan.notes.append(f"known edges: {len(known)} keypoints, {len(angles)} angles, model angle "
                      f"within {max(errors):.2f} degrees of the edge direction")

    # 16. One job at a time on the last band of edges
    phase = Phase("single edges, one job at a time", flags=PHASE_ONE_AT_A_TIME, ready=100)
    mixed(phase, run_edge, [("interior", 12)], rows=(0.0, ROWS / lines), tries=20)
    plan.close(phase)

    # 17. Near ties and the 80 % test, found by search on texture A, top band rewritten
    phase = Phase("near ties and second windows", write_gap=0, ready=70)
    plan.write_rows(phase, run_a, range(0, ROWS))
    x16, y16, sc, tie, threshold, second_valid = search(plan, run_a, 30000, (0, ROWS - 20), rng)
    picks = list(np.argsort(tie)[:40]) + list(np.argsort(threshold)[:40])
    valid_first = np.argsort(np.where(second_valid, threshold, np.inf))[:10]
    invalid_first = np.argsort(np.where(second_valid, np.inf, threshold))[:10]
    picks += list(valid_first) + list(invalid_first)
    seen: list[int] = []
    for p in picks:
        if p not in seen:
            seen.append(int(p))
    taken = plan.add_jobs(phase, run_a, x16[seen], y16[seen], sc[seen], 120)
    plan.notes.append(f"near-tie search: 30000 keypoints, {taken} taken, best peak gap "
                      f"{np.min(tie):.2e}, best 80 % margin {np.min(threshold):.2e}")
    plan.close(phase)

    # 18. Reset in mid-sampling with results waiting, rows of the bottom band being written
    phase = Phase("reset while sampling", write_gap=30, ready=30, reset_after=6,
                  reset_delay=60, reset_length=4)
    plan.write_rows(phase, run_a, range(ROWS, lines))
    mixed(phase, run_a, [("any", 30)], rows=(0.0, (ROWS - 20) / lines))
    plan.close(phase)

    # 19. First job at the release, then reset again during the bin clear
    phase = Phase("job at release, reset during bin clear", flags=PHASE_FIRST_AT_RELEASE,
                  ready=100, reset_after=1, reset_delay=30, reset_length=1)
    middle = (top / lines, ROWS / lines)     # rows the bottom-band writes of phase 18 spare
    mixed(phase, run_a, [("any", 8)], rows=middle, tries=20)
    plan.close(phase)

    # 20. First job at the release, results held, reset with eight jobs in flight
    phase = Phase("job at release, reset with all credits used",
                  flags=PHASE_FIRST_AT_RELEASE | PHASE_HOLD_FIRST, ready=0, hold=1,
                  reset_after=8, reset_delay=150, reset_length=20)
    mixed(phase, run_a, [("any", 14)], rows=middle, tries=20)
    plan.close(phase)

    # 21. First job at the release, rows rewritten, back to normal traffic with the bottom band
    phase = Phase("job at release, recovery", flags=PHASE_FIRST_AT_RELEASE, write_gap=10,
                  ready=70)
    mixed(phase, run_a, [("right", 1)], rows=middle, need=C_RIGHT, tries=40)
    plan.write_rows(phase, run_a, range(ROWS, lines))
    mixed(phase, run_a, [("any", 20), ("bottom-right", 8), ("bottom-left", 8)],
          rows=(top / lines, 1.0))
    plan.close(phase)
    for number, phase in enumerate(plan.phases):
        if phase.flags & PHASE_FIRST_AT_RELEASE:
            first = phase.jobs[0]
            if first.low != 0:
                raise ValueError(f"phase {phase.name}: first job waits for a row")
            first.flags |= C_POST_RESET
            if not plan.phases[number - 1].reset_after:
                raise ValueError(f"phase {phase.name} does not follow a reset")
    return plan


def plan_sweep(seed: int, lines: int, keypoints: int) -> Plan:
    """Full-frame sweep: the detector stand-in's keypoints plus keypoints at every edge."""
    plan = Plan(lines, seed)
    rng = plan.rng
    image = frames.frame(seed).astype(np.int64)
    image[lines:] = 0
    run = plan.add_run("texture, full frame", image, flags=C_SWEEP)
    found = detector.detect(image.astype(np.uint8)[:HEIGHT], limit=keypoints)
    keep = found.y16 < 16 * lines
    x16, y16, sc = found.x16[keep], found.y16[keep], found.scale[keep]
    extra_x, extra_y, extra_sc = [], [], []
    for kind in ("left", "right", "top", "bottom", "top-left", "top-right", "bottom-left",
                 "bottom-right"):
        ex, ey = positions(rng, 12, lines, kind)
        extra_x.append(ex)
        extra_y.append(ey)
        extra_sc.append(scale_codes(rng, 12))
    x16 = np.concatenate([x16, *extra_x])
    y16 = np.concatenate([y16, *extra_y])
    sc = np.concatenate([sc, *extra_sc])
    phase = Phase("sweep over the frame", write_gap=5, ready=70)
    plan.write_rows(phase, run, range(0, lines), shuffle=0.1)
    taken = plan.add_jobs(phase, run, x16, y16, sc, len(x16))
    if taken != len(x16):
        raise ValueError(f"sweep: {len(x16) - taken} keypoints not readable")
    detected = int(keep.sum())
    plan.notes.append(f"sweep: {detected} detector keypoints and {len(x16) - detected} edge "
                      f"keypoints")
    plan.close(phase)
    return plan


def main(argv: list[str] | None = None) -> int:
    """Command line."""
    parser = argparse.ArgumentParser(description="write the O datapath testbench plan")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--plan", choices=("main", "sweep"), required=True)
    parser.add_argument("--frame-lines", type=int, default=64)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--keypoints", type=int, default=800)
    args = parser.parse_args(argv)
    command = "python3 tb/o_datapath/make_vectors.py " + " ".join(
        sys.argv[1:] if argv is None else argv)
    if args.plan == "main":
        plan = plan_main(args.seed, args.frame_lines)
    else:
        plan = plan_sweep(args.seed, args.frame_lines, args.keypoints)
    counts = plan.write(args.out, command)
    print(f"wrote {args.out}: {counts['phases']} phases, {counts['writes']} groups, "
          f"{counts['jobs']} jobs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
