# ------------------------------------------------------------------------------------------------
# latency.py : schedule model of the lanes and SDRAM arbitration
# ------------------------------------------------------------------------------------------------
"""Latency from list end to last record, by a cycle-approximate schedule model.

Specification, section Budgets, Latency. The model is a calculation, not a description of the
RTL. It steps time in blocks of ``Design.step`` clk_core cycles and moves work through two
lanes, each with an O stage (O builder, 44-row O stripe, orientation engine at one sample every
three cycles) and a D stage (D builder, 44-row D stripe, two sample pipes at one sample a cycle,
partial slots, cell buckets by top row, sweeps). The four builders share the SDRAM read rate
that the budget leaves after the frame writers and refresh, by the arbiter priorities of
section Budgets, SDRAM. Window rows and columns, cycles per sample and second read cycles at
the clamped edges are computed exactly from the bit-exact model's sample grids.

Run from the repository root as ``python3 -m model.latency``. The options of ``--help`` change
the design (slots, builder rate, hulls, arbitration, read rate, first-sweep rule), so that a bad
design can be seen to miss the target. ``--built`` runs release 1 as built (section Lane
scheduling): 192 slots, up to three build components a run formed in list order (``--hull
run``) with later sweeps over the whole job's components, D builders then O builders round
robin, O keypoints issued by bottom row, deferral as soon as no slot is free, the own-flag rule,
and the lane's own terms: D lists and D rows at the exact any-angle rows of section Row bounds
and D columns at its column bound (``--any-angle rows``), linked lists
taken from their head, the O stage's list load, the D stage's time an admission and a relink,
and the normalizer, which frees a slot only after its record. ``--first-sweep own`` lists each
keypoint at its top row over every angle and waits there on its own orientation, the rule of
section Budgets, Latency; ``--first-sweep frontier`` holds the first sweep at row ``t`` until
``t + 70 <= F``. A job for which no slot is free is deferred without its angle unless
``--defer-unoriented no``, which waits on every keypoint's orientation first. ``--angles top``
takes each camera's angles from the frames of the top-level runs instead of those of section
Budgets, Latency, so that the model can be compared with their records.

Release 2 (``--release 2``) adds second jobs (``--seconds``, more than one a run): every tenth
keypoint a quarter turn on, or, with the cap reached, the first 80 qualifying keypoints in the O
stage's result order, a quarter turn on, 60 degrees from a first at 0 degrees, at mixed angles,
or the 200 lowest keypoints qualifying a quarter turn on. A keypoint's two jobs are listed,
admitted (one admission each) and deferred together at the lower of their two first rows, each
with its own slot (``--pair-row first`` admits them at the first job's row, which puts a second
job's cells above the stripe and raises an error). ``--lane2`` runs the release 2 lane of
section Budgets, Release 2 lane: the built lane with ``--later-extent pass --d-later-hull
single --arbitration need --o-bucket unclamped --defer-reserved yes --defer-charge yes``. ``--defer-charge`` charges the D stage for leaving a list (4 cycles) or,
with later sweeps over the deferred windows, for walking each left keypoint into its box or
component former. ``--normalizers`` and ``--free-cycles`` set the record drain with
``--record-cycles``. ``--jobs`` runs the table's cases in that many processes.

``--hull`` sets the hull of every builder (``build_pass``), ``--o-hull``, ``--d-first-hull`` and
``--d-later-hull`` that of the O builder, of a first-sweep D run and of a later-sweep D run
alone, and ``--segments-limit`` the most segments live a builder. ``--hull run`` is the lane of
section Lane scheduling, Stripe builders; ``--hull job`` is the lane before the build
components: one O run over the rows and words of every window of the list, and D runs over the
column hull of every job of the sweep.
"""

from __future__ import annotations

import argparse
import heapq
import math
import sys
from dataclasses import dataclass, field, replace
from multiprocessing import Pool
from typing import TypeVar

import numpy as np

from model import detector
from model import enumerate_windows as windows
from model import frames as test_frames
from model import surf_bitexact as bitexact
from model.keypoints import Keypoints

# ================================================================================================
# Clocks, SDRAM and host link figures (Specification, section Budgets)
# ================================================================================================
CORE_HZ = 110.0e6
SDRAM_HZ = 400.0e6 / 3.0
BRIDGE_HZ = 100.0e6
TARGET_MS = 14.0

CAMERAS = 4
LANES = 2
FRAME_RATE = 60.0
WIDTH = bitexact.FRAME_WIDTH
HEIGHT = bitexact.FRAME_HEIGHT
WORDS_PER_LINE = WIDTH // 4
PIXEL_CLOCK_HZ = 24.0e6                 # assumed from the sensors' blanking

SDRAM_BUDGET_BYTES = 372.0e6            # the requirements' figure, 70 % of a 133 MHz x32 part
REFRESH_INTERVAL = 1000                 # clk_sdr cycles between refreshes
REFRESH_COST = 13                       # issue, tRFC 10, waiting for the banks to close
READ_OVERHEAD = 6                       # idle, activate, tRCD wait, tRP on the same bank
WRITE_OVERHEAD = 7                      # the same plus the closing cycle of a write
BURST_MINIMUM = 10                      # tRC between activates of one bank

BRIDGE_EFFICIENCY = 0.85                # assumed share of the 400 MB/s raw rate in long bursts
RECORD_PACKET_BYTES = 84
LIST_DONE_BYTES = 8
LINE_PACKET_WORDS = 2 + WORDS_PER_LINE
NORMALIZER_CYCLES = 100                 # cell reads, sum of squares, table, packing

CELL_SAMPLES = bitexact.CELL_SAMPLES
CELLS = bitexact.CELLS
ORIENT_BEATS = 3                        # one corner row of a sample a cycle
ORIENT_TO_FIRST = 69                    # orientation bottom row minus first cell top row, at most
FRONTIER_MARGIN = ORIENT_TO_FIRST + 1   # first sweep waits at t until t + 70 <= F (frontier)
ROW_STEP = 3                            # bank (x + 3 y) mod 29
STRIPE_BANKS = bitexact.STRIPE_BANKS
ANGLE_45 = 8192
SECONDARY_EVERY = 10                    # release 2 "tenth": every tenth keypoint, 80 of 800
SECONDARY_OFFSET = 16384                # second window a quarter turn from the first
SECONDS_CAP = 80                        # second jobs a list, taken in the O stage's result order
ANGLE_60 = 10923                        # 60 degrees, the least circular distance of a second
SECOND_VARIANTS = ("tenth", "quarter", "sixty", "mixed", "bottom")
BOTTOM_QUALIFY = 200                    # "bottom": the keypoints of the lowest centre rows
REACH_NUMERATOR = 1041                  # any-angle reach r = (1,041 sc + 4,095) >> 12 of the lane
LOAD_CYCLES = 14                        # O stage list load a valid entry, two rectangles
RECORD_CYCLES = 177                     # normalizer, slot taken to the next one, lane testbench
FREE_CYCLES = 150                       # normalizer, slot taken to the slot freed
ADMIT_CYCLES = 44                       # D stage, one admission, lane testbench
RELINK_CYCLES = 25                      # D stage, flag read, load and relink of one keypoint
LIST_READ_LATENCY = 4                   # list buffer read, surf_pkg
LEAVE_CYCLES = 4                        # D stage, a list left whole for the next sweep
# D stage, a keypoint left for a later sweep over the deferred windows: its load, then its
# rectangle into the deferred list's component former (7 cycles into a free entry), or, where
# a later run is one box over windows chained by shared rows (``single``), into the last box
FORMER_CYCLES = 9 + LIST_READ_LATENCY + 7
BOX_CYCLES = 9 + LIST_READ_LATENCY + 2
LEFT_LIST_ROWS = 99                     # rows of a list at t that a keypoint can reach, sc 180
RESERVED_ROWS = 16                      # per-row reserved counts, rows t + 1 .. t + 14 live


HULLS = ("single", "job", "union", "segments", "run")


@dataclass(frozen=True)
class Design:
    """Design choices that set the latency (Specification, section Budgets, Latency)."""

    slots: int = 256                    # partial-descriptor slots a lane
    pixels_per_cycle: int = 4           # builder integration rate
    hull: str = "segments"              # "single", "job", "union", "segments", "run"
    arbitration: str = "need"           # "built", "plan", "age" or "need"
    stripe_rows: int = 44
    bucket_rows: int = 6                # cell tops t .. t+5 taken when the stripe top is t
    row_write_values: int = 29          # D stripe values written a port-A cycle
    read_share: float = 1.0             # scales the SDRAM read rate left to the builders
    step: int = 32                      # clk_core cycles a model step
    first_sweep: str = "own"            # "own" (own orientation flag) or "frontier" (t + 70 <= F)
    deferral: str = "wait"              # "wait" (until the stripe must advance) or "now"
    o_order: str = "top"                # O keypoints by window "top" or "bottom" row
    defer_unoriented: bool = True       # own rule: no free slot defers a job without its angle
    o_hull: str = ""                    # hull of the O builder, "" for ``hull``
    d_first_hull: str = ""              # hull of a first-sweep D run, "" for ``hull``
    d_later_hull: str = ""              # hull of a later-sweep D run, "" for ``hull``
    segments_limit: int = 0             # most live segments a builder, 0 for no limit
    any_angle: str = "exact"            # D list row and D extents: "exact", exact "rows" and
    #                                     the column bound, or the lane's former "bound"
    load_cycles: int = 0                # O stage list load a keypoint before the O builder starts
    record_cycles: int = 0              # normalizer a record; 0 frees a slot at its last cell
    list_order: str = "index"           # ties in a row: "index" order or "lifo" (linked lists)
    later_extent: str = "pass"          # later sweeps build the "pass"'s windows or the "job"'s
    admit_cycles: int = 0               # D stage busy an admission, 0 for none
    relink_cycles: int = 0              # D stage busy a relink, 0 for none
    free_cycles: int = FREE_CYCLES      # normalizer, slot taken to slot freed
    normalizers: int = 1                # normalizers a lane, each one record at a time
    pair_row: str = "lower"             # a pair's admission row: "lower" or the "first" job's
    defer_reserved: bool = False        # unoriented jobs deferred when relinked ones hold the slots
    o_bucket: str = "clamped"           # O bucket row: orientation bottom row "clamped" or not
    o_issue: str = "clamped"            # O issue test on the window's "clamped" bottom row or on
    #                                     the "bucket" row (a bucket above 479 is never issued)
    defer_charge: bool = False          # D stage time to leave a list or walk it into a former

    def __post_init__(self) -> None:
        if self.hull not in HULLS:
            raise ValueError(f"unknown hull mode {self.hull}")
        for hull in (self.o_hull, self.d_first_hull, self.d_later_hull):
            if hull and hull not in HULLS:
                raise ValueError(f"unknown hull mode {hull}")
        if self.segments_limit < 0:
            raise ValueError("the segment limit is a count")
        if self.first_sweep not in ("own", "frontier"):
            raise ValueError(f"unknown first-sweep rule {self.first_sweep}")
        if self.deferral not in ("wait", "now"):
            raise ValueError(f"unknown deferral rule {self.deferral}")
        if self.o_order not in ("top", "bottom"):
            raise ValueError(f"unknown O order {self.o_order}")
        if self.arbitration not in ("built", "plan", "age", "need"):
            raise ValueError(f"unknown arbitration {self.arbitration}")
        if self.any_angle not in ("exact", "rows", "bound"):
            raise ValueError(f"unknown any-angle extent {self.any_angle}")
        if self.list_order not in ("index", "lifo"):
            raise ValueError(f"unknown list order {self.list_order}")
        if self.later_extent not in ("pass", "job", "rows"):
            raise ValueError(f"unknown later-sweep extent {self.later_extent}")
        if min(self.load_cycles, self.record_cycles, self.admit_cycles, self.relink_cycles,
               self.free_cycles) < 0:
            raise ValueError("the load and record times are cycle counts")
        if self.o_bucket not in ("clamped", "unclamped"):
            raise ValueError(f"unknown O bucket row {self.o_bucket}")
        if self.o_issue not in ("clamped", "bucket"):
            raise ValueError(f"unknown O issue row {self.o_issue}")
        if self.pair_row not in ("lower", "first"):
            raise ValueError(f"unknown pair row {self.pair_row}")
        if self.normalizers < 1:
            raise ValueError("a lane has at least one normalizer")
        # The frontier guarantees a keypoint's orientation at its first row only when F never
        # falls, which holds when the O stage issues keypoints in bottom-row order.
        if self.first_sweep == "frontier" and self.o_order != "bottom":
            raise ValueError("the frontier rule needs the O stage in bottom-row order")

    def hull_of(self, builder: str) -> str:
        """Hull mode of the O builder (``o``), a first-sweep (``d1``) or later D run (``d2``)."""
        mode = {"o": self.o_hull, "d1": self.d_first_hull, "d2": self.d_later_hull}[builder]
        return mode or self.hull

    def hull_label(self) -> str:
        """Hull modes for tables: one name, or the O, first-sweep and later-sweep modes."""
        modes = (self.hull_of("o"), self.hull_of("d1"), self.hull_of("d2"))
        text = (f"{modes[0]}" if len(set(modes)) == 1
                else f"O {modes[0]}, D first {modes[1]}, D later {modes[2]}")
        if self.segments_limit:
            text += f" (at most {self.segments_limit} segments)"
        return text

    def label(self) -> str:
        """Short name for tables."""
        text = (f"{self.slots} slots, {self.pixels_per_cycle} px/cycle, {self.hull_label()} hulls, "
                f"{self.arbitration} arbitration, first sweep {self.first_sweep}, deferral "
                f"{self.deferral}{'' if self.defer_unoriented else ' (oriented only)'}, "
                f"O by {self.o_order} row")
        if self.any_angle == "rows":
            text += ", D lists and rows exact, columns by the bound"
        elif self.any_angle != "exact":
            text += f", D lists and extents by the {self.any_angle}"
        if self.load_cycles:
            text += f", O load {self.load_cycles} cycles a keypoint"
        if self.record_cycles:
            text += (f", {self.normalizers} normalizer{'s' if self.normalizers > 1 else ''} "
                     f"{self.record_cycles} cycles a record, slot freed at {self.free_cycles}")
        if self.list_order != "index":
            text += f", {self.list_order} lists"
        if self.later_extent == "job":
            text += ", later sweeps over the job's components"
        elif self.later_extent == "rows":
            text += (f", later sweeps over the job's components on the {LEFT_LIST_ROWS} rows "
                     f"of each list left")
        if self.defer_reserved:
            text += ", unoriented jobs deferred when relinked jobs hold every free slot"
        if self.o_bucket != "clamped":
            text += ", O buckets by the unclamped bottom row"
        if self.o_issue != "clamped":
            text += ", O issue on the bucket row"
        if self.defer_charge:
            walk = (BOX_CYCLES if self.hull_of("d2") in ("single", "job") else FORMER_CYCLES)
            text += (f", a keypoint left in {walk} cycles" if self.later_extent == "pass"
                     else f", a list left in {LEAVE_CYCLES} cycles")
        if self.pair_row != "lower":
            text += ", pairs admitted at the first job's row"
        if self.admit_cycles or self.relink_cycles:
            text += (f", D stage {self.admit_cycles} cycles an admission and "
                     f"{self.relink_cycles} a relink")
        return text


PLAN = Design(slots=192, hull="single", arbitration="plan")
CHOSEN = Design(slots=256, hull="segments", arbitration="need")
# Release 1 as built (section Lane scheduling): 192 slots, up to three components a builder
# run formed in list order, D builders then O builders round robin, the own-flag rule with
# deferral as soon as no slot is free, O keypoints by bottom row, linked lists taken from their
# head, D lists at the lane's any-angle bound, the O stage's list load and the normalizer.
BUILT = Design(slots=192, hull="run", arbitration="built", first_sweep="own", deferral="now",
               o_order="bottom", segments_limit=3, any_angle="rows", load_cycles=LOAD_CYCLES,
               record_cycles=RECORD_CYCLES, list_order="lifo", later_extent="job",
               admit_cycles=ADMIT_CYCLES, relink_cycles=RELINK_CYCLES)
# Release 2 lane (section Budgets, Release 2 lane): the built lane with later sweeps over the
# deferred jobs' windows in runs of windows chained by shared rows, one box each (no second
# component former), the lane-aware SDRAM rules, O buckets by the unclamped orientation bottom
# row, and jobs not yet oriented deferred once the relinked jobs hold every free slot; the D
# stage's own time to leave keypoints; 192 slots and the deferral of release 1
LANE2 = replace(BUILT, later_extent="pass", d_later_hull="single", arbitration="need",
                o_bucket="unclamped", defer_reserved=True, defer_charge=True)


# ================================================================================================
# SDRAM rates
# ================================================================================================
def read_cycles(words: np.ndarray | int) -> np.ndarray | int:
    """clk_sdr cycles of one read burst of ``words`` words, activate to activate."""
    return np.maximum(np.asarray(words) + READ_OVERHEAD, BURST_MINIMUM)


def sdram_figures() -> dict[str, float]:
    """SDRAM traffic against the budget (Specification, section Budgets, SDRAM)."""
    line_bytes = float(WIDTH)
    frame_bytes = float(WIDTH * HEIGHT)
    write_average = CAMERAS * frame_bytes * FRAME_RATE
    write_peak = CAMERAS * PIXEL_CLOCK_HZ
    read_average = 2.0 * write_average
    bursts_average = write_average / line_bytes
    bursts_peak = write_peak / line_bytes
    write_cycles_average = bursts_average * (WORDS_PER_LINE + WRITE_OVERHEAD)
    write_cycles_peak = bursts_peak * (WORDS_PER_LINE + WRITE_OVERHEAD)
    read_cycles_average = read_average / line_bytes * (WORDS_PER_LINE + READ_OVERHEAD)
    refresh = SDRAM_HZ / REFRESH_INTERVAL * REFRESH_COST
    budget_cycles = SDRAM_BUDGET_BYTES / 4.0
    left_budget = budget_cycles - write_cycles_peak - refresh
    left_controller = SDRAM_HZ - write_cycles_peak - refresh
    return {
        "raw_bytes": SDRAM_HZ * 4.0,
        "budget_bytes": SDRAM_BUDGET_BYTES,
        "write_average": write_average,
        "write_peak": write_peak,
        "read_average": read_average,
        "write_cycles_average": write_cycles_average,
        "write_cycles_peak": write_cycles_peak,
        "read_cycles_average": read_cycles_average,
        "refresh_cycles": refresh,
        "average_cycles": write_cycles_average + read_cycles_average + refresh,
        "budget_cycles": budget_cycles,
        "read_left_budget": left_budget,
        "read_left_controller": left_controller,
        "read_per_core_cycle": left_budget / CORE_HZ,
        "read_bytes_budget": left_budget * 4.0 * WORDS_PER_LINE
        / (WORDS_PER_LINE + READ_OVERHEAD),
        "read_bytes_controller": left_controller * 4.0 * WORDS_PER_LINE
        / (WORDS_PER_LINE + READ_OVERHEAD),
    }


def drain_cycles() -> float:
    """clk_core cycles from the last cell to the end of LIST_DONE on the bridge.

    The record waits behind at most one pixel line packet of each camera.
    """
    words = CAMERAS * LINE_PACKET_WORDS + RECORD_PACKET_BYTES // 4 + LIST_DONE_BYTES // 4
    return NORMALIZER_CYCLES + words / (BRIDGE_HZ * BRIDGE_EFFICIENCY) * CORE_HZ


# ================================================================================================
# Window geometry from the bit-exact sample grids
# ================================================================================================
def sample_cycles(u: np.ndarray, v: np.ndarray, half: np.ndarray) -> np.ndarray:
    """Pipe cycles of each sample: one, or the most distinct clamped words in one bank.

    Specification, section Banked stripe. Only samples with a corner right of the last column
    or below the last row can need more than one cycle.
    """
    u = np.asarray(u, dtype=np.int64)
    v = np.asarray(v, dtype=np.int64)
    half = np.broadcast_to(np.asarray(half, dtype=np.int64), u.shape)
    cycles = np.ones(u.shape, dtype=np.int64)
    edge = (u - 1 + half > WIDTH - 1) | (v - 1 + half > HEIGHT - 1)
    if edge.any():
        a = np.array([-1, 0, 1, -1, 1, -1, 0, 1])
        b = np.array([-1, -1, -1, 0, 0, 1, 1, 1])
        h = half[edge][:, None]
        columns = u[edge][:, None] - 1 + h * a[None, :]
        rows = v[edge][:, None] - 1 + h * b[None, :]
        _, bank = windows.clamped_words(columns, rows, ROW_STEP)
        cycles[edge] = np.maximum(windows.reads_per_bank(bank), 1)
    return cycles


@dataclass
class Geometry:
    """Windows and cycles of one keypoint list (Specification, section Algorithm)."""

    orient_top: np.ndarray          # (N,) rows, clamped to the frame
    orient_bottom: np.ndarray
    orient_left: np.ndarray         # (N,) columns, clamped
    orient_right: np.ndarray
    orient_cycles: np.ndarray       # (N,)
    orient_key: np.ndarray          # (N,) O bucket row: bottom row, clamped or not
    job_keypoint: np.ndarray        # (J,) keypoint of each descriptor job
    cell_top: np.ndarray            # (J, 16)
    cell_bottom: np.ndarray
    cell_cycles: np.ndarray         # (J, 16)
    build_top: np.ndarray           # (J,) rows and columns over every angle, clamped
    build_bottom: np.ndarray
    build_left: np.ndarray
    build_right: np.ndarray
    bound_top: np.ndarray           # (J,) the lane's any-angle rows and columns, clamped
    bound_bottom: np.ndarray
    bound_left: np.ndarray
    bound_right: np.ndarray
    job_second: np.ndarray          # (J,) second job of a first job, -1 for none

    def first_top(self, pair_row: str = "lower") -> np.ndarray:
        """First cell top row of each job, the admission row. A keypoint's pair is listed and
        admitted together at the lower (smaller) of the two first rows; ``pair_row`` "first"
        takes the first job's row instead, which admits a second job below its top cells."""
        first = self.cell_top.min(axis=1)
        head = np.nonzero(self.job_second >= 0)[0]
        pair = (first[head] if pair_row == "first"
                else np.minimum(first[head], first[self.job_second[head]]))
        first[head] = pair
        first[self.job_second[head]] = pair
        return first

    def heads(self) -> np.ndarray:
        """Jobs listed by the D stage: every first job; a second job follows its first."""
        second = np.zeros(len(self.job_keypoint), dtype=bool)
        second[self.job_second[self.job_second >= 0]] = True
        return np.nonzero(~second)[0]


def _clamp_rows(values: np.ndarray) -> np.ndarray:
    return np.clip(values, 0, HEIGHT - 1)


def _clamp_columns(values: np.ndarray) -> np.ndarray:
    return np.clip(values, 0, WIDTH - 1)


def orient_windows(keypoints: Keypoints) -> tuple[np.ndarray, ...]:
    """Top, bottom, left and right of every orientation window, clamped to the frame, and the
    bottom row before clamping."""
    x16, y16, sc = keypoints.x16, keypoints.y16, keypoints.scale
    half_o = (2 * sc + 32) >> 6
    u = (4 * x16[:, None] + sc[:, None] * bitexact.ORIENT_I[None, :] + 32) >> 6
    v = (4 * y16[:, None] + sc[:, None] * bitexact.ORIENT_J[None, :] + 32) >> 6
    bottom = v.max(axis=1) - 1 + half_o
    return (_clamp_rows(v.min(axis=1) - 1 - half_o), _clamp_rows(bottom),
            _clamp_columns(u.min(axis=1) - 1 - half_o),
            _clamp_columns(u.max(axis=1) - 1 + half_o), bottom)


def o_result_order(orient_bottom: np.ndarray) -> np.ndarray:
    """Order in which the lane's O stage gives the orientation results of a list: bucket by
    orientation window bottom row ascending, the last loaded of a bucket first."""
    count = len(orient_bottom)
    return np.lexsort((-np.arange(count), orient_bottom))


def qualifying(keypoints: Keypoints, variant: str) -> np.ndarray:
    """Keypoints whose second window is valid in a second-job set that reaches the cap."""
    count = len(keypoints)
    if variant == "mixed":
        return np.arange(count) % 3 == 0
    if variant == "bottom":
        lowest = np.lexsort((np.arange(count), -keypoints.y16))[:BOTTOM_QUALIFY]
        qualify = np.zeros(count, dtype=bool)
        qualify[lowest] = True
        return qualify
    return np.ones(count, dtype=bool)


def second_jobs(keypoints: Keypoints, angle: np.ndarray, variant: str, o_bucket: str = "clamped",
                seed: int = 11) -> tuple[np.ndarray, np.ndarray]:
    """Keypoints that get a second job and the second angles (release 2).

    ``tenth``: every tenth keypoint, a quarter turn from its first (80, the cap not reached).
    The others let more than 80 keypoints qualify and take the first 80 in the O stage's
    result order: ``quarter`` every keypoint, a quarter turn on; ``sixty`` every keypoint,
    60 degrees on; ``mixed`` every third keypoint, at a uniform distance of 60 to 300 degrees;
    ``bottom`` the 200 keypoints of the lowest centre rows (the four lines' line at row 420), a
    quarter turn on, which puts the 80 at the bottom of the frame.
    """
    count = len(keypoints)
    angle = np.asarray(angle, dtype=np.int64)
    if variant == "tenth":
        index = np.arange(0, count, SECONDARY_EVERY)
        return index, (angle[index] + SECONDARY_OFFSET) % 65536
    qualify = qualifying(keypoints, variant)
    windows_o = orient_windows(keypoints)
    order = o_result_order(windows_o[1] if o_bucket == "clamped" else windows_o[4])
    index = order[qualify[order]][:SECONDS_CAP]
    if qualify.sum() <= SECONDS_CAP:
        raise ValueError(f"{variant}: the cap of {SECONDS_CAP} is not reached")
    if variant in ("quarter", "bottom"):
        offset = np.full(len(index), SECONDARY_OFFSET)
    elif variant == "sixty":
        offset = np.full(len(index), ANGLE_60)
    elif variant == "mixed":
        offset = np.random.default_rng(seed).integers(ANGLE_60, 65536 - ANGLE_60 + 1, len(index))
    else:
        raise ValueError(f"unknown second-job variant {variant}")
    return index, (angle[index] + offset) % 65536


def geometry(keypoints: Keypoints, angle: np.ndarray,
             secondary: np.ndarray | None = None, o_bucket: str = "clamped") -> Geometry:
    """Windows, cell rows and cycles of every keypoint and descriptor job.

    ``secondary`` holds the keypoint index and angle of each second descriptor (release 2).
    Specification, section Algorithm in fixed point, Orientation and Descriptor.
    """
    x16, y16, sc = keypoints.x16, keypoints.y16, keypoints.scale

    # Orientation windows
    orient_top, orient_bottom, orient_left, orient_right, unclamped = orient_windows(keypoints)
    orient_key = orient_bottom if o_bucket == "clamped" else unclamped
    orient_cycles = np.full(len(x16), ORIENT_BEATS * len(bitexact.ORIENT_I), dtype=np.int64)

    # Descriptor jobs
    job_keypoint = np.arange(len(keypoints))
    job_angle = np.asarray(angle, dtype=np.int64)
    job_second = np.full(len(keypoints), -1, dtype=np.int64)
    if secondary is not None:
        index = np.asarray(secondary[0], dtype=np.int64)
        if len(np.unique(index)) != len(index):
            raise ValueError("a keypoint has one second job at most")
        job_second[index] = len(keypoints) + np.arange(len(index))
        job_keypoint = np.concatenate([job_keypoint, index])
        job_angle = np.concatenate([job_angle, secondary[1]])
        job_second = np.concatenate([job_second, np.full(len(index), -1, dtype=np.int64)])
    jobs = len(job_keypoint)
    step = bitexact.rotation_step(job_angle)
    cosine = bitexact.COSINE_TABLE[step]
    sine = bitexact.SINE_TABLE[step]
    repeat = np.repeat(np.arange(jobs), CELLS)
    cell = np.tile(np.arange(CELLS), jobs)
    kp = job_keypoint[repeat]
    u, v = bitexact.cell_grid(x16[kp], y16[kp], sc[kp], cosine[repeat], sine[repeat], cell)
    half_d = ((sc[kp] + 32) >> 6)[:, None]
    cell_cycles = sample_cycles(u, v, half_d).sum(axis=1).reshape(jobs, CELLS)
    top = (v.min(axis=1) - 1 - half_d[:, 0]).reshape(jobs, CELLS)
    bottom = (v.max(axis=1) - 1 + half_d[:, 0]).reshape(jobs, CELLS)
    cell_top = _clamp_rows(top)
    cell_bottom = np.maximum(_clamp_rows(bottom), cell_top)

    # Build extents over every angle: |C| + |S| <= 23170 in the rotation table
    reach = sc[job_keypoint] * 23 * int((np.abs(bitexact.COSINE_TABLE)
                                         + np.abs(bitexact.SINE_TABLE)).max())
    half_j = (sc[job_keypoint] + 32) >> 6
    y_base = y16[job_keypoint] * (1 << 17) + (1 << 20)
    x_base = x16[job_keypoint] * (1 << 17) + (1 << 20)
    build_top = _clamp_rows(((y_base - reach) >> 21) - 1 - half_j)
    build_bottom = _clamp_rows(((y_base + reach) >> 21) - 1 + half_j)
    build_left = _clamp_columns(((x_base - reach) >> 21) - 1 - half_j)
    build_right = _clamp_columns(((x_base + reach) >> 21) - 1 + half_j)
    if np.any(cell_top.min(axis=1) < build_top) or np.any(cell_bottom.max(axis=1) > build_bottom):
        raise ArithmeticError("a cell reaches beyond the build extent over every angle")

    # The lane's column bound (section Lane scheduling, Row bounds): centre (x16 + 8) >> 4,
    # reach r = (1,041 sc + 4,095) >> 12, columns c - r - 1 - hd .. c + r - 1 + hd, by which
    # the O stage forms the D components' words; its rows are the exact ones above. The same
    # bound on rows is the lane's former listing row, up to one row above the exact one.
    bound_reach = (REACH_NUMERATOR * sc[job_keypoint] + 4095) >> 12
    span = bound_reach + half_j
    row_centre = (y16[job_keypoint] + 8) >> 4
    column_centre = (x16[job_keypoint] + 8) >> 4
    bound_top = _clamp_rows(row_centre - 1 - span)
    bound_bottom = _clamp_rows(row_centre - 1 + span)
    bound_left = _clamp_columns(column_centre - 1 - span)
    bound_right = _clamp_columns(column_centre - 1 + span)
    if (np.any(bound_top > build_top) or np.any(bound_bottom < build_bottom)
            or np.any(bound_left > build_left) or np.any(bound_right < build_right)):
        raise ArithmeticError("the lane's any-angle bound is narrower than the build extent")
    return Geometry(orient_top, orient_bottom, orient_left, orient_right, orient_cycles, orient_key,
                    job_keypoint, cell_top, cell_bottom, cell_cycles,
                    build_top, build_bottom, build_left, build_right,
                    bound_top, bound_bottom, bound_left, bound_right, job_second)


# ================================================================================================
# Builder passes: rows, SDRAM cycles and stripe write cycles
# ================================================================================================
@dataclass
class Pass:
    """Rows one builder fetches for one pass of a stripe, in order."""

    rows: np.ndarray                # row numbers, increasing
    words: np.ndarray               # SDRAM words fetched for the row
    cost: np.ndarray                # clk_sdr cycles of the row's bursts
    stall: np.ndarray               # port-A write cycles of the row (pipe 0 stall)
    segments_max: int               # most hull segments (bursts) live on one row
    walk: np.ndarray | None = None  # words integrated for the row, None for ``words``

    def __post_init__(self) -> None:
        if self.walk is None:
            self.walk = self.words
        self.cost_sum = np.concatenate([[0.0], np.cumsum(self.cost, dtype=np.float64)])
        self.stall_sum = np.concatenate([[0], np.cumsum(self.stall)])


Box = tuple[int, int, int, int]         # rows top .. bottom, words first .. last


def _merge_overlaps(boxes: list[Box]) -> list[Box]:
    """Rectangles (rows, words) merged until no two overlap."""
    boxes = sorted(boxes)
    merged = True
    while merged:
        merged = False
        result: list[list[int]] = []
        for box in boxes:
            for other in result:
                if (box[0] <= other[1] and other[0] <= box[1] and box[2] <= other[3]
                        and other[2] <= box[3]):
                    other[0] = min(other[0], box[0])
                    other[1] = max(other[1], box[1])
                    other[2] = min(other[2], box[2])
                    other[3] = max(other[3], box[3])
                    merged = True
                    break
            else:
                result.append(list(box))
        boxes = sorted(tuple(b) for b in result)
    return [tuple(b) for b in boxes]


def _components(top: np.ndarray, bottom: np.ndarray, first: np.ndarray, last: np.ndarray,
                limit: int = 0) -> list[Box]:
    """Components of the windows, at most ``limit`` live on a row when ``limit`` is not 0.

    Specification, section Budgets, Chosen design: windows that share a row and a word form a
    component, overlapping components merge, and where more than ``limit`` would be live on a
    row the two nearest of that row (fewest words between them) merge, top row first.
    """
    boxes = _merge_overlaps([(int(a), int(b), int(c), int(d))
                             for a, b, c, d in zip(top, bottom, first, last)])
    if limit <= 0:
        return boxes
    while True:
        live = np.zeros(HEIGHT, dtype=np.int64)
        for row_top, row_bottom, _, _ in boxes:
            live[row_top:row_bottom + 1] += 1
        if live.max(initial=0) <= limit:
            return boxes
        row = int(np.argmax(live > limit))
        here = sorted((b for b in boxes if b[0] <= row <= b[1]), key=lambda b: b[2])
        gaps = [here[i + 1][2] - here[i][3] for i in range(len(here) - 1)]
        pair = here[int(np.argmin(gaps))], here[int(np.argmin(gaps)) + 1]
        joined = (min(pair[0][0], pair[1][0]), max(pair[0][1], pair[1][1]),
                  min(pair[0][2], pair[1][2]), max(pair[0][3], pair[1][3]))
        rest = list(boxes)
        rest.remove(pair[0])
        rest.remove(pair[1])
        boxes = _merge_overlaps(rest + [joined])


def _box_distance(a: Box, b: Box) -> int:
    """Distance of two rectangles as the lane's component unit takes it: the largest of first
    word of one minus last word of the other and first row of one minus last row of the other,
    both ways; at most 0 exactly when they share a row and a word."""
    return max(a[2] - b[3], b[2] - a[3], a[0] - b[1], b[0] - a[1])


def _run_components(top: np.ndarray, bottom: np.ndarray, first: np.ndarray, last: np.ndarray,
                    limit: int) -> list[Box]:
    """Components as ``sched_components`` forms them, one rectangle at a time in list order.

    Specification, section Lane scheduling, Stripe builders: a rectangle that shares a row and
    a word with an entry takes the entry in and frees it, and the scan repeats; otherwise it
    fills a free entry, or, with all ``limit`` entries in use, takes in the nearest entry (the
    first on a tie) and the scan repeats.
    """
    entries: list[Box | None] = [None] * limit
    for box in zip(top.tolist(), bottom.tolist(), first.tolist(), last.tolist()):
        pending: Box = box
        while True:
            used = [k for k in range(limit) if entries[k] is not None]
            merged = [k for k in used if _box_distance(pending, entries[k]) <= 0]
            if merged:
                k = merged[0]
            elif len(used) < limit:
                entries[[k for k in range(limit) if entries[k] is None][0]] = pending
                break
            else:
                k = min(used, key=lambda j: (_box_distance(pending, entries[j]), j))
            other = entries[k]
            entries[k] = None
            pending = (min(pending[0], other[0]), max(pending[1], other[1]),
                       min(pending[2], other[2]), max(pending[3], other[3]))
    return sorted(b for b in entries if b is not None)


def _runs(top: np.ndarray, bottom: np.ndarray, first: np.ndarray,
          last: np.ndarray) -> list[list[int]]:
    """Runs: windows chained by shared rows, each with the column hull of its windows and the
    windows it serves (last element)."""
    order = np.argsort(top, kind="stable")
    runs: list[list] = []
    for k in order:
        if runs and top[k] <= runs[-1][1]:
            run = runs[-1]
            run[1] = max(run[1], int(bottom[k]))
            run[2] = min(run[2], int(first[k]))
            run[3] = max(run[3], int(last[k]))
            run[4].append(int(k))
        else:
            runs.append([int(top[k]), int(bottom[k]), int(first[k]), int(last[k]), [int(k)]])
    return runs


def _union_bursts(first: np.ndarray, last: np.ndarray) -> list[tuple[int, int]]:
    """Word intervals of the union of the given word ranges, a gap of at most READ_OVERHEAD
    words read through, as it costs no more than a second burst."""
    bursts: list[list[int]] = []
    for a, b in sorted(zip(first.tolist(), last.tolist())):
        if bursts and a <= bursts[-1][1] + READ_OVERHEAD + 1:
            bursts[-1][1] = max(bursts[-1][1], b)
        else:
            bursts.append([a, b])
    return [(a, b) for a, b in bursts]


def build_pass(top: np.ndarray, bottom: np.ndarray, left: np.ndarray, right: np.ndarray,
               hull: str, row_write_values: int = STRIPE_BANKS, limit: int = 0,
               row_first: int = 0, rows_kept: np.ndarray | None = None) -> Pass:
    """Rows and bursts of a pass over the given windows.

    Specification, section Banked stripe; section Lane scheduling, Stripe builders; section
    Budgets, Chosen design. ``single``: windows chained by shared rows form a run fetched over
    the column hull of its own windows. ``job``: the same runs, each fetched over the column
    hull of every window of the pass (a D run of section Stripe builders; the O run is one run
    over the rows of every window, which the O stage asks for with a single window). ``union``:
    the runs of ``single``, one integral origin a run, each row fetching one burst per interval
    of the union of the windows live on the row and integrating and writing the run's whole
    hull. ``segments``: windows that share rows and words form a component, and each row
    fetches one burst for every component live on it, at most ``limit`` live when not 0.
    ``run``: the components of the lane, at most ``limit`` (3 when 0) over the whole pass,
    formed in list order (section Lane scheduling, Stripe builders). Rows above ``row_first``
    are not fetched: a lane's run starts at its first admission row. Where ``rows_kept`` is
    given, only the rows it marks are fetched.
    """
    first = left // 4
    last = right // 4
    words = np.zeros(HEIGHT, dtype=np.int64)
    cost = np.zeros(HEIGHT, dtype=np.int64)
    stall = np.zeros(HEIGHT, dtype=np.int64)
    live = np.zeros(HEIGHT, dtype=np.int64)
    walk = np.zeros(HEIGHT, dtype=np.int64)
    if hull in ("single", "job"):
        runs = _runs(top, bottom, first, last)
        if hull == "job" and runs:
            for run in runs:
                run[2], run[3] = int(first.min()), int(last.max())
        boxes = [tuple(r[:4]) for r in runs]
    elif hull == "segments":
        boxes = _components(top, bottom, first, last, limit)
    elif hull == "run":
        boxes = _run_components(top, bottom, first, last, limit or 3)
    elif hull == "union":
        boxes = []
        for row_top, row_bottom, word_first, word_last, members in _runs(top, bottom, first,
                                                                         last):
            index = np.array(members)
            width = word_last - word_first + 1
            for row in range(row_top, row_bottom + 1):
                here = index[(top[index] <= row) & (bottom[index] >= row)]
                for a, b in _union_bursts(first[here], last[here]):
                    words[row] += b - a + 1
                    cost[row] += int(read_cycles(b - a + 1))
                    live[row] += 1
                walk[row] = width
                stall[row] = math.ceil(4 * width / row_write_values)
    else:
        raise ValueError(f"unknown hull mode {hull}")

    for row_top, row_bottom, word_first, word_last in boxes:
        row_top = max(row_top, row_first)
        if row_top > row_bottom:
            continue
        width = word_last - word_first + 1
        rows = slice(row_top, row_bottom + 1)
        words[rows] += width
        walk[rows] += width
        cost[rows] += int(read_cycles(width))
        stall[rows] += math.ceil(4 * width / row_write_values)
        live[rows] += 1
    if rows_kept is not None:
        for values in (words, cost, stall, live, walk):
            values[~rows_kept] = 0
    used = np.nonzero(walk)[0]
    return Pass(used, words[used], cost[used], stall[used], int(live.max(initial=0)), walk[used])


# ================================================================================================
# Builder
# ================================================================================================
class Builder:
    """One stripe builder: fetches the rows of its pass in order, up to a row limit."""

    def __init__(self, design: Design) -> None:
        self.words_per_cycle = design.pixels_per_cycle / 4.0
        self.active: Pass | None = None
        self.paid = 0.0
        self.done = 0               # rows of the pass written
        self.words_read = 0.0
        self.cycles_used = 0.0
        self.grant_cycles = 0.0     # set by the arbitration of each step

    def start(self, rows: Pass) -> None:
        """Begin a pass with a fresh integral (a run restart)."""
        self.active = rows
        self.paid = 0.0
        self.done = 0

    def built_row(self) -> int:
        """Last row written, -1 before the first."""
        if self.active is None or self.done == 0:
            return -1
        return int(self.active.rows[self.done - 1])

    def demand(self, limit_row: int, step: int) -> float:
        """clk_sdr cycles the builder can use in this step."""
        if self.active is None or self.done == len(self.active.rows):
            return 0.0
        rows = self.active
        allowed = int(np.searchsorted(rows.rows, limit_row, side="right"))
        if allowed <= self.done:
            return 0.0
        left = rows.cost_sum[allowed] - self.paid
        ratio = rows.cost[self.done] / max(rows.walk[self.done], 1)
        return max(0.0, min(left, step * self.words_per_cycle * ratio))

    def grant(self, cycles: float) -> int:
        """Spend granted cycles; returns the port-A write cycles of the rows completed."""
        if self.active is None or cycles <= 0.0:
            return 0
        rows = self.active
        self.paid += cycles
        self.cycles_used += cycles
        done = int(np.searchsorted(rows.cost_sum[1:], self.paid + 1e-9, side="right"))
        done = min(done, len(rows.rows))
        stall = int(rows.stall_sum[done] - rows.stall_sum[self.done])
        self.words_read += float(rows.words[self.done:done].sum())
        self.done = done
        return stall


# ================================================================================================
# Lane stages
# ================================================================================================
@dataclass
class Frame:
    """One camera's list in a lane."""

    camera: int
    geometry: Geometry
    oriented: np.ndarray = field(init=False)        # clk_core time each keypoint is oriented
    o_order: np.ndarray | None = field(init=False, default=None)   # O issue order
    o_index: int = field(init=False, default=0)     # first keypoint of o_order not oriented

    def __post_init__(self) -> None:
        self.oriented = np.full(len(self.geometry.orient_top), np.inf)

    def frontier(self, now: float) -> int | None:
        """O frontier ``F`` at ``now``, None once every keypoint is oriented.

        Specification, section Lane scheduling, O stage: the bottom row of the oldest keypoint
        in flight, or the next bucket row when none is in flight. The engine orients in issue
        order, so both are the bottom row of the first keypoint of the order not yet oriented.
        """
        if self.o_order is None:                     # O stage not started: hold every row
            return -1
        while (self.o_index < len(self.o_order)
               and self.oriented[self.o_order[self.o_index]] <= now):
            self.o_index += 1
        if self.o_index == len(self.o_order):
            return None
        return int(self.geometry.orient_bottom[self.o_order[self.o_index]])


class OStage:
    """O builder, O stripe and orientation engine of one lane."""

    def __init__(self, design: Design) -> None:
        self.design = design
        self.builder = Builder(design)
        self.frame: Frame | None = None
        self.engine_free = 0.0
        self.loaded = 0.0           # end of the list load, when the O builder may start
        self.clock = 0.0            # start of the step being run

    def start(self, frame: Frame, now: float) -> None:
        self.frame = frame
        g = frame.geometry
        # The O stage loads the whole list, both rectangles of each keypoint, before its
        # builder's run (section Lane scheduling, O stage)
        self.loaded = now + self.design.load_cycles * len(g.orient_top)
        if self.design.o_order == "bottom":
            # The lane's O buckets are pushed at their head: last loaded, first issued
            lifo = self.design.list_order == "lifo"
            tie = -np.arange(len(g.orient_top)) if lifo else g.orient_top
            self.order = np.lexsort((tie, g.orient_key))
        else:
            self.order = np.lexsort((g.orient_bottom, g.orient_top))
        frame.o_order = self.order
        self.position = 0
        self.engine_free = max(self.engine_free, now)
        hull = self.design.hull_of("o")
        if hull == "job":       # one run over the rows and words of every window of the list
            self.builder.start(build_pass(g.orient_top.min(keepdims=True),
                                          g.orient_bottom.max(keepdims=True),
                                          g.orient_left.min(keepdims=True),
                                          g.orient_right.max(keepdims=True), "single"))
        else:
            self.builder.start(build_pass(g.orient_top, g.orient_bottom, g.orient_left,
                                          g.orient_right, hull,
                                          limit=self.design.segments_limit))

    def busy(self) -> bool:
        return self.frame is not None

    def limit_row(self) -> int:
        g = self.frame.geometry
        if self.clock < self.loaded:
            return -1
        if self.position < len(self.order):
            return int(g.orient_top[self.order[self.position]]) + self.design.stripe_rows - 1
        return HEIGHT - 1

    def run(self, begin: float, end: float) -> None:
        """Start every keypoint whose window rows are in the stripe.

        The issue test takes the window's last row clamped to the frame, also where the bucket
        is the row before clamping (up to 499): a bucket above 479 is issued once row 479 is
        done. ``o_issue`` "bucket" tests the bucket row instead, which never issues it.
        """
        g = self.frame.geometry
        self.clock = begin
        built = self.builder.built_row()
        last_row = g.orient_key if self.design.o_issue == "bucket" else g.orient_bottom
        while self.position < len(self.order):
            k = self.order[self.position]
            if last_row[k] > built:
                break
            start = max(self.engine_free, begin)
            if start >= end:
                break
            self.engine_free = start + float(g.orient_cycles[k])
            self.frame.oriented[k] = self.engine_free
            self.position += 1

    def finished(self, now: float) -> bool:
        return self.position == len(self.order) and self.engine_free <= now


@dataclass
class FrameTerms:
    """Where the two pipes' cycles of one frame went, in pipe cycles."""

    start: float = math.inf
    first_cell: float = math.inf
    end: float = 0.0
    sampling: float = 0.0
    second: float = 0.0
    stall: float = 0.0
    idle: dict = field(default_factory=lambda: {"orientation": 0.0, "refill": 0.0,
                                                "build": 0.0, "bucket": 0.0})
    sweeps: int = 0
    deferred: int = 0
    slots_peak: int = 0
    segments_max: int = 0
    reserved_peak: int = 0          # most slots reserved by relinked jobs below the top row
    row_reserved_peak: int = 0      # most reserved in one row's count
    lists_left: int = 0


class DStage:
    """D builder, D stripe, two sample pipes, partial slots and cell buckets of one lane."""

    def __init__(self, design: Design) -> None:
        self.design = design
        self.builder = Builder(design)
        self.frame: Frame | None = None
        self.pipe_free = [0.0, 0.0]
        self.in_flight: list[tuple[float, int, int]] = []
        self.slots_free = design.slots
        self.normalizer_free = [0.0] * design.normalizers   # each takes its next slot from here
        self.operation_end = 0.0        # the D stage's admission or relink under way ends here
        self.releases: list[float] = []  # times at which the normalizer frees a slot
        self.terms: list[FrameTerms] = []
        self.waiting_orientation = False
        self.starved = False

    # Frame and pass set-up
    def start(self, frame: Frame, now: float) -> None:
        self.frame = frame
        g = frame.geometry
        jobs = len(g.job_keypoint)
        self.first = g.first_top(self.design.pair_row)
        self.second = g.job_second
        self.remaining = np.full(jobs, CELLS, dtype=np.int64)
        self.complete = np.full(jobs, np.inf)
        self.ever_deferred = np.zeros(jobs, dtype=bool)
        self.outstanding = np.zeros(HEIGHT + 1, dtype=np.int64)
        self.ready: dict[int, list[tuple[int, int, int]]] = {}
        self.terms.append(FrameTerms(start=now))
        self.deferred: list[int] = []
        self.start_pass(g.heads())

    def start_pass(self, jobs: np.ndarray) -> None:
        g = self.frame.geometry
        # Candidates are listed by their top row over every angle, except in a first sweep
        # under the frontier rule, where the O stage lists each keypoint at its first cell top
        # once oriented and the D stage admits the list of row t (section Lane scheduling).
        self.frontier_rule = (self.design.first_sweep == "frontier"
                              and self.terms[-1].sweeps == 0)
        # The lane lists a keypoint at its exact any-angle top row (section Row bounds) and
        # builds the exact rows and the column bound (``rows``); ``bound`` is the former row
        # bound, up to one row above the exact one. A keypoint relinked to its first row stays
        # in that row's list for later sweeps.
        bound = self.design.any_angle == "bound"
        if not self.terms[-1].sweeps:
            self.list_row = (g.bound_top if bound else g.build_top).copy()
        extent = ((g.bound_top, g.bound_bottom, g.bound_left, g.bound_right) if bound
                  else (g.build_top, g.build_bottom, g.bound_left, g.bound_right)
                  if self.design.any_angle == "rows"
                  else (g.build_top, g.build_bottom, g.build_left, g.build_right))
        self.key = self.first if self.frontier_rule else self.list_row
        # The lane's D lists are pushed at their head: last listed, first taken
        self.lifo = self.design.list_order == "lifo"
        order = jobs[np.lexsort((-jobs if self.lifo else jobs, self.key[jobs]))]
        self.candidates = list(order[::-1])         # by the earliest listing row, next at the end
        self.pending: list[tuple[int, int, int]] = []   # oriented, by first cell top
        self.reserved = 0                               # slots the pending jobs need
        self.reserved_row = np.zeros(HEIGHT + 1, dtype=np.int64)    # the same by first row
        self.relinks = 0
        left_before = sorted(getattr(self, "left_rows", set()))
        self.left_rows: set[int] = set()                # rows whose list was left this sweep
        self.top = int(self.key[order[0]])
        self.cell_started = False
        hull = self.design.hull_of("d1" if self.terms[-1].sweeps == 0 else "d2")
        # A lane's later sweep builds the components of the whole job, from its first row; with
        # ``rows`` only on the rows that a keypoint of a list left at t can reach, t .. t + 98
        later = self.terms[-1].sweeps > 0
        built = (np.arange(len(g.job_keypoint))
                 if later and self.design.later_extent in ("job", "rows") else jobs)
        kept = None
        if later and self.design.later_extent == "rows":
            kept = np.zeros(HEIGHT, dtype=bool)
            for row in left_before:
                kept[row:row + LEFT_LIST_ROWS] = True
        rows = build_pass(extent[0][built], extent[1][built], extent[2][built],
                          extent[3][built], hull, self.design.row_write_values,
                          self.design.segments_limit,
                          row_first=self.top if hull == "run" else 0, rows_kept=kept)
        self.builder.start(rows)
        terms = self.terms[-1]
        terms.sweeps += 1
        terms.segments_max = max(terms.segments_max, rows.segments_max)

    def busy(self) -> bool:
        return self.frame is not None

    def limit_row(self) -> int:
        return self.top + self.design.stripe_rows - 1

    # Completions, stripe top, admission
    def settle(self, now: float) -> None:
        g = self.frame.geometry
        terms = self.terms[-1]
        while self.in_flight and self.in_flight[0][0] <= now:
            finish, job, cell = heapq.heappop(self.in_flight)
            self.outstanding[g.cell_top[job, cell]] -= 1
            self.remaining[job] -= 1
            if self.remaining[job] == 0:
                if self.design.record_cycles:
                    # One record at a time a normalizer: the slot is freed free_cycles after
                    # the normalizer takes it (section Lane scheduling, Normalizer)
                    unit = int(np.argmin(self.normalizer_free))
                    take = max(finish, self.normalizer_free[unit])
                    self.normalizer_free[unit] = take + self.design.record_cycles
                    heapq.heappush(self.releases, take + self.design.free_cycles)
                    finish = take
                else:
                    self.slots_free += 1
                self.complete[job] = finish
                terms.end = max(terms.end, finish)
        while self.releases and self.releases[0] <= now:
            heapq.heappop(self.releases)
            self.slots_free += 1

        self.waiting_orientation = False
        # Frontier rule: row t is held until t + 70 <= F while the frame's O stage runs
        frontier = self.frame.frontier(now) if self.frontier_rule else None

        def clear(row: int) -> bool:
            return frontier is None or row + FRONTIER_MARGIN <= frontier

        while True:
            while (self.top < HEIGHT and self.outstanding[self.top] == 0
                   and (not self.candidates or self.key[self.candidates[-1]] > self.top)
                   and (not self.pending or self.pending[0][0] > self.top)
                   and clear(self.top)):
                self.top += 1
            moving = self.outstanding[self.top] == 0 if self.top < HEIGHT else True
            if self.top < HEIGHT and not clear(self.top):
                self.waiting_orientation = True
            # One admission or relink at a time, as many as end within this step
            if self.operation_end >= now + self.design.step:
                break

            # Oriented keypoints whose first cell top the stripe has reached
            if self.pending and self.pending[0][0] <= self.top:
                job = self.pending[0][2]
                if self.slots_free >= self.slots_needed(job):
                    heapq.heappop(self.pending)
                    self.unreserve(job)
                    self.admit(job)
                    # One admission a job: a pair is admitted twice
                    self.operation_end = (max(self.operation_end, now)
                                          + self.design.admit_cycles * self.slots_needed(job))
                    continue
                if moving or self.design.deferral == "now":
                    heapq.heappop(self.pending)
                    self.unreserve(job)
                    self.defer(job, now)
                    continue

            # Frontier rule: the list of row t, taken once the frontier clears t
            if self.frontier_rule:
                if (self.candidates and self.key[self.candidates[-1]] <= self.top
                        and clear(self.top)):
                    job = self.candidates.pop()
                    if self.frame.oriented[g.job_keypoint[job]] > now:
                        raise ArithmeticError(f"job {job} listed at row {self.top} before its "
                                              f"orientation: the frontier rule does not hold")
                    heapq.heappush(self.pending, self.pending_entry(job))
                    continue
                break

            # Keypoints whose first cell top may be here: the angle is needed
            if self.candidates and self.list_row[self.candidates[-1]] <= self.top:
                job = self.candidates[-1]
                if self.frame.oriented[g.job_keypoint[job]] <= now:
                    self.candidates.pop()
                    if self.first[job] > self.top:
                        self.operation_end = (max(self.operation_end, now)
                                              + self.design.relink_cycles)
                        self.list_row[job] = self.first[job]
                    heapq.heappush(self.pending, self.pending_entry(job))
                    continue
                # With ``defer_reserved`` the slots that oriented jobs relinked below the top row
                # will take count as taken. The lane keeps them as one count a row, rows modulo
                # 16, added at a relink and taken off the total when the top row reaches the
                # row, so a list left whole needs no walk
                left = self.slots_free - (self.reserved_ahead() if self.design.defer_reserved
                                          else 0)
                if left <= 0 and moving and self.design.defer_unoriented:
                    self.candidates.pop()
                    self.defer(job, now)
                    continue
                if self.slots_free > 0 or not self.design.defer_unoriented:
                    self.waiting_orientation = True
            break
        terms.slots_peak = max(terms.slots_peak, self.design.slots - self.slots_free)

    def pending_entry(self, job: int) -> tuple[int, int, int]:
        """Oriented job at its first cell top; a relink goes to the head of that row's list."""
        self.relinks += 1
        need = self.slots_needed(job)
        self.reserved += need
        self.reserved_row[self.first[job]] += need
        terms = self.terms[-1]
        terms.reserved_peak = max(terms.reserved_peak, self.reserved_ahead())
        if self.first[job] > self.top:
            terms.row_reserved_peak = max(terms.row_reserved_peak,
                                          int(self.reserved_row[self.first[job]]))
            if self.first[job] - self.top >= RESERVED_ROWS:
                raise ArithmeticError(f"job {job} relinked {self.first[job] - self.top} rows "
                                      f"below the top row, beyond the {RESERVED_ROWS} counts")
        return (int(self.first[job]), -self.relinks if self.lifo else int(job), int(job))

    def unreserve(self, job: int) -> None:
        """A pending job admitted or left at its first row."""
        need = self.slots_needed(job)
        self.reserved -= need
        self.reserved_row[self.first[job]] -= need

    def reserved_ahead(self) -> int:
        """Slots reserved by relinked jobs whose first row is below the top row."""
        return int(self.reserved - self.reserved_row[min(self.top, HEIGHT)])

    def pair(self, job: int) -> list[int]:
        """The job and its second job, which is listed, admitted and deferred with it."""
        second = int(self.second[job])
        return [int(job)] if second < 0 else [int(job), second]

    def slots_needed(self, job: int) -> int:
        return len(self.pair(job))

    def defer(self, job: int, now: float) -> None:
        """No free slot: the job (and its second) waits for another sweep.

        With ``defer_charge`` the D stage spends LEAVE_CYCLES on the first job it leaves at a row
        (the rest of the list stays linked, with no walk), or, where later sweeps build only the
        deferred windows, FORMER_CYCLES on every keypoint it leaves: its load and its rectangle
        into the component former of the deferred list.
        """
        for member in self.pair(job):
            if not self.ever_deferred[member]:
                self.ever_deferred[member] = True
                self.terms[-1].deferred += 1
        self.deferred.append(int(job))
        row = min(self.top, HEIGHT - 1)
        first_here = row not in self.left_rows
        if first_here:
            self.left_rows.add(row)
            self.terms[-1].lists_left += 1
        if self.design.defer_charge:
            walk = (BOX_CYCLES if self.design.hull_of("d2") in ("single", "job")
                    else FORMER_CYCLES)
            cost = (walk if self.design.later_extent == "pass"
                    else LEAVE_CYCLES if first_here else 0)
            self.operation_end = max(self.operation_end, now) + cost

    def admit(self, job: int) -> None:
        g = self.frame.geometry
        for member in self.pair(job):
            self.slots_free -= 1
            for cell in range(CELLS):
                top = int(g.cell_top[member, cell])
                if top < self.top:
                    raise ArithmeticError(f"job {member} admitted at row {self.top} below its "
                                          f"cell top {top}")
                self.outstanding[top] += 1
                heapq.heappush(self.ready.setdefault(top, []),
                               (int(g.cell_bottom[member, cell]), member, cell))

    def pass_done(self) -> bool:
        return (not self.pending and not self.candidates and not self.in_flight
                and self.top >= HEIGHT)

    def records_sent(self, now: float) -> bool:
        """Every record of the frame sent: LIST_DONE may follow and the next job start."""
        return now >= max(self.normalizer_free)

    # Sample pipes
    def next_cell(self, built: int) -> tuple[int, int] | None:
        for row in range(self.top, min(self.top + self.design.bucket_rows, HEIGHT)):
            queue = self.ready.get(row)
            if queue and queue[0][0] <= built:
                _, job, cell = heapq.heappop(queue)
                return job, cell
        return None

    def run(self, begin: float, end: float) -> None:
        g = self.frame.geometry
        terms = self.terms[-1]
        built = self.builder.built_row()
        self.starved = False
        for pipe in (0, 1):
            cursor = max(self.pipe_free[pipe], begin)
            while cursor < end:
                chosen = self.next_cell(built)
                if chosen is None:
                    self.starved = True
                    self.charge_idle(end - cursor)
                    break
                job, cell = chosen
                cycles = float(g.cell_cycles[job, cell])
                terms.sampling += CELL_SAMPLES
                terms.second += cycles - CELL_SAMPLES
                terms.first_cell = min(terms.first_cell, cursor)
                self.cell_started = True
                finish = cursor + cycles
                heapq.heappush(self.in_flight, (finish, job, cell))
                cursor = finish
            self.pipe_free[pipe] = max(self.pipe_free[pipe], cursor)

    def charge_idle(self, cycles: float) -> None:
        idle = self.terms[-1].idle
        if self.waiting_orientation:
            idle["orientation"] += cycles
        elif not self.cell_started:
            idle["refill"] += cycles
        elif self.builder.demand(self.limit_row(), 1) > 0.0:
            idle["build"] += cycles
        else:
            idle["bucket"] += cycles

    def row_write(self, cycles: int, end: float) -> None:
        """Port-A row writes stall pipe 0 when it has work."""
        if cycles and self.pipe_free[0] >= end:
            self.pipe_free[0] += cycles
            self.terms[-1].stall += cycles


# ================================================================================================
# Whole engine
# ================================================================================================
@dataclass
class Result:
    """Latency of one layout, release and design."""

    layout: str
    release: int
    design: Design
    cycles: float                   # list end to last record, clk_core cycles
    lanes: list[list[FrameTerms]]
    o_lead: list[float]
    words_read: float
    finish: list[float]
    sdram_cycles: float             # clk_sdr cycles granted to the builders

    def sdram_load(self) -> float:
        """Builders, writers at the pixel clock and refresh against the budget, in the window."""
        f = sdram_figures()
        seconds = self.cycles / CORE_HZ
        used = self.sdram_cycles + (f["write_cycles_peak"] + f["refresh_cycles"]) * seconds
        return used / (f["budget_cycles"] * seconds)

    def milliseconds(self) -> float:
        return self.cycles / CORE_HZ * 1e3

    def passed(self) -> bool:
        return self.milliseconds() <= TARGET_MS


def allocate(groups: list[list[tuple[Builder, float]]], capacity: float,
             sequential: list[bool]) -> None:
    """Grant SDRAM cycles by priority group; equal shares or one at a time inside a group."""
    for group, one_at_a_time in zip(groups, sequential):
        if capacity <= 0.0:
            return
        if one_at_a_time:
            for builder, want in group:
                give = min(want, capacity)
                builder.grant_cycles = give
                capacity -= give
            continue
        members = sorted(group, key=lambda item: item[1])
        for index, (builder, want) in enumerate(members):
            give = min(want, capacity / (len(members) - index))
            builder.grant_cycles = give
            capacity -= give


def simulate(layout: str, release: int, design: Design = CHOSEN,
             frames: list[Geometry] | None = None, angles: str = "layout",
             seconds: str = "tenth", angle_seed: int = 7) -> Result:
    """Four lists of one layout ending together, two lanes, two frames each.

    Specification, section Budgets, Latency. ``angles`` is ``layout`` for the angles of that
    section, or ``top`` for those of the top-level runs' frames, camera by camera. ``seconds``
    picks the second jobs of release 2 (``second_jobs``); ``angle_seed`` the uniform angles.
    """
    if frames is None:
        if angles == "top":
            frames = [layout_geometry(layout, release, camera, seconds, design.o_bucket)
                      for camera in range(CAMERAS)]
        else:
            frames = [layout_geometry(layout, release, seconds=seconds,
                                      o_bucket=design.o_bucket, angle_seed=angle_seed)] * CAMERAS
    rates = sdram_figures()
    per_cycle = rates["read_per_core_cycle"] * design.read_share
    step = design.step
    queue = [Frame(camera, g) for camera, g in enumerate(frames)]
    o_stages = [OStage(design) for _ in range(LANES)]
    d_stages = [DStage(design) for _ in range(LANES)]
    d_queues: list[list[Frame]] = [[] for _ in range(LANES)]
    lane_jobs = [0] * LANES
    finish = [math.inf] * CAMERAS
    o_lead = [math.inf] * LANES
    now = 0.0
    limit = 40.0e-3 * CORE_HZ

    while now < limit:
        end = now + step

        # Dispatcher: oldest list to the first lane whose O stage is free
        for lane in range(LANES):
            if o_stages[lane].busy() and o_stages[lane].finished(now):
                o_stages[lane].frame = None
            if not o_stages[lane].busy() and queue:
                frame = queue.pop(0)
                o_stages[lane].start(frame, now)
                d_queues[lane].append(frame)
                lane_jobs[lane] += 1

        # D stages: completions, admission, pass and frame changes
        for lane in range(LANES):
            stage = d_stages[lane]
            if stage.busy():
                stage.settle(now)
                if stage.pass_done():
                    if stage.deferred:
                        jobs = np.array(stage.deferred)
                        stage.deferred = []
                        stage.start_pass(jobs)
                        stage.settle(now)
                    elif stage.records_sent(now):
                        finish[stage.frame.camera] = float(stage.complete.max())
                        stage.frame = None
            if not stage.busy() and d_queues[lane]:
                stage.start(d_queues[lane].pop(0), now)
                stage.settle(now)

        if all(not s.busy() for s in d_stages) and not queue and all(
                not d for d in d_queues):
            break

        # Pipes and orientation engines
        for lane in range(LANES):
            if d_stages[lane].busy():
                d_stages[lane].run(now, end)
                if len(d_stages[lane].terms) == 1 and d_stages[lane].cell_started:
                    o_lead[lane] = min(o_lead[lane], d_stages[lane].terms[0].first_cell)
            if o_stages[lane].busy():
                o_stages[lane].run(now, end)

        # SDRAM arbitration: O first where a D stage waits on orientation (not in the built
        # arbiter), then D, then O
        wants: dict[int, tuple[Builder, float]] = {}
        for lane in range(LANES):
            for index, stage in ((2 * lane, o_stages[lane]), (2 * lane + 1, d_stages[lane])):
                stage.builder.grant_cycles = 0.0
                if stage.busy():
                    wants[index] = (stage.builder, stage.builder.demand(stage.limit_row(), step))
        rule_3 = design.arbitration != "built"
        urgent = [wants[2 * lane] for lane in range(LANES)
                  if 2 * lane in wants and rule_3 and d_stages[lane].waiting_orientation]
        d_order = sorted((lane for lane in range(LANES) if 2 * lane + 1 in wants),
                         key=lambda lane: (d_stages[lane].terms[-1].start, lane))
        if design.arbitration == "need":
            starved = [wants[2 * lane + 1] for lane in d_order if d_stages[lane].starved]
            d_group = [wants[2 * lane + 1] for lane in d_order if not d_stages[lane].starved]
        else:
            starved = []
            d_group = [wants[2 * lane + 1] for lane in d_order]
        o_group = [wants[2 * lane] for lane in range(LANES)
                   if 2 * lane in wants and not (rule_3 and d_stages[lane].waiting_orientation)]
        one_at_a_time = design.arbitration == "age"
        allocate([urgent, starved, d_group, o_group], per_cycle * step,
                 [False, True, one_at_a_time, False])
        for lane in range(LANES):
            o_stages[lane].builder.grant(o_stages[lane].builder.grant_cycles)
            stall = d_stages[lane].builder.grant(d_stages[lane].builder.grant_cycles)
            if d_stages[lane].busy():
                d_stages[lane].row_write(stall, end)
        now = end

    if now >= limit:
        raise RuntimeError(f"{layout} release {release}: schedule did not finish in 40 ms")
    words = sum(s.builder.words_read for s in o_stages + d_stages)
    cycles = sum(s.builder.cycles_used for s in o_stages + d_stages)
    last = max(finish) + drain_cycles()
    return Result(layout, release, design, last, [s.terms for s in d_stages], o_lead, words,
                  finish, cycles)


# ================================================================================================
# Layouts (Specification, section Budgets, Latency)
# ================================================================================================
LAYOUTS = ("spread", "band", "cluster", "right_edge", "corner", "sparse_dense",
           "sparse_tiling", "lines", "one_line")
# Release 2 adds the four lines at uniform angles to the four lines at 45 degrees ("lines")
REVIEW_LAYOUTS = ("spread", "band", "cluster", "right_edge", "corner", "sparse_dense",
                  "sparse_tiling", "lines_uniform", "lines", "one_line")
RANDOM_ANGLES = ("spread", "band", "lines_uniform")


def layout_angles(name: str, count: int, seed: int = 7) -> np.ndarray:
    """Angles of a layout: uniform for the random layouts, 45 degrees for the others."""
    if name in RANDOM_ANGLES:
        return np.random.default_rng(seed).integers(0, 65536, count)
    return np.full(count, ANGLE_45, dtype=np.int64)


def layout_one_line(count: int = 800) -> Keypoints:
    """Every keypoint on row 240, evenly over the columns, scale 2.8: the most jobs that share
    one first cell top row at full width."""
    x = (np.arange(count) + 0.5) * WIDTH / count
    return Keypoints.from_positions(x, np.full(count, 240.0), detector.SCALE_WORST / 64.0)


_GEOMETRY_CACHE: dict[tuple[str, int, int, str, str, int], Geometry] = {}
TOP_SEED = 1                            # seed of the top-level testbench's frames


def top_frame_angles(name: str, keypoints: Keypoints, camera: int) -> np.ndarray:
    """Angles the bit-exact model gives the layout on the frame that the top-level testbench's
    layout runs send on ``camera``: the 45-degree edge frame for the point cluster, else
    ``frames.frame(1, 7 camera + 3)`` (record Top-level runs at full size)."""
    if name == "cluster":
        picture = detector.cluster_frame()
    else:
        picture = test_frames.frame(TOP_SEED, 7.0 * camera + 3.0)
    integral = bitexact.stripe_integral(picture)
    return bitexact.orient(integral, keypoints.x16, keypoints.y16, keypoints.scale).angle


def layout_keypoints(name: str) -> Keypoints:
    """The 800 keypoints of a review layout."""
    if name == "one_line":
        return layout_one_line()
    return detector.layout("lines" if name == "lines_uniform" else name)


def layout_geometry(name: str, release: int, camera: int = -1, seconds: str = "tenth",
                    o_bucket: str = "clamped", angle_seed: int = 7) -> Geometry:
    """Geometry of a review layout: 800 keypoints, and in release 2 80 second descriptors.

    With ``camera`` -1 the angles are those of section Budgets, Latency; with a camera number
    they are the angles of that camera's frame in the top-level runs (``top_frame_angles``).
    ``seconds`` picks the release 2 second jobs (``second_jobs``); ``sixty`` also puts the
    first angle of every layout not at uniform angles at 0 degrees.
    """
    key = (name, release, camera, seconds if release == 2 else "", o_bucket, angle_seed)
    if key not in _GEOMETRY_CACHE:
        keypoints = layout_keypoints(name)
        if camera < 0:
            angle = layout_angles(name, len(keypoints), angle_seed)
        else:
            angle = top_frame_angles(name, keypoints, camera)
        if release == 2 and seconds == "sixty" and name not in RANDOM_ANGLES:
            angle = np.zeros(len(keypoints), dtype=np.int64)
        secondary = second_jobs(keypoints, angle, seconds, o_bucket) if release == 2 else None
        _GEOMETRY_CACHE[key] = geometry(keypoints, angle, secondary, o_bucket)
    return _GEOMETRY_CACHE[key]


# ================================================================================================
# Report
# ================================================================================================
def latency_terms(result: Result) -> dict[str, float]:
    """Latency terms of the lane that finishes last, in milliseconds.

    ``lead`` is the time to the first cell of the first frame. ``waits`` holds the refills of
    sweeps and of the second frame and the orientation waits after the lead. ``rest`` is what
    the step quantization and the end of each frame leave over, so that the terms add up to
    the bound.
    """
    lane = int(np.argmax([max(t.end for t in terms) for terms in result.lanes]))
    frames = result.lanes[lane]
    ms = 1e3 / CORE_HZ
    lead = result.o_lead[lane] * ms
    terms = {
        "lead": lead,
        "sampling": sum(t.sampling for t in frames) / 2 * ms,
        "second": sum(t.second for t in frames) / 2 * ms,
        "stall": sum(t.stall for t in frames) / 2 * ms,
        "bucket": sum(t.idle["bucket"] for t in frames) / 2 * ms,
        "build": sum(t.idle["build"] for t in frames) / 2 * ms,
        "waits": sum(t.idle["refill"] + t.idle["orientation"] for t in frames) / 2 * ms - lead,
        "drain": drain_cycles() * ms,
    }
    terms["rest"] = result.milliseconds() - sum(terms.values())
    return terms


TERM_NAMES = ("lead", "sampling", "second", "stall", "bucket", "build", "waits", "drain", "rest")


def _table_run(case: tuple) -> Result:
    """One row of the table (a worker of the pool)."""
    name, release, design, angles, seconds, angle_seed = case
    return simulate(name, release, design, angles=angles, seconds=seconds, angle_seed=angle_seed)


def run_table(design: Design, releases: tuple[int, ...], layouts: tuple[str, ...],
              verbose: bool, angles: str = "layout", seconds: tuple[str, ...] = ("tenth",),
              angle_seed: int = 7, jobs: int = 1) -> list[Result]:
    """Print one line per layout, release and second-job set; returns the results."""
    print(f"design: {design.label()}, read share {design.read_share}")
    if 2 in releases:
        print(f"release 2 second jobs: {', '.join(seconds)}")
    if angles == "top":
        print("angles: the top-level runs' frames, camera by camera")
    header = (f"{'layout':<14} {'rel':>3} {'seconds':<7} {'bound':>6} {'result':>6} {'sweeps':>6} "
              f"{'deferred':>8} {'slots':>5} {'resv':>4} {'segs':>4} {'MB read':>7} {'SDRAM':>5}")
    if verbose:
        header += "  " + " ".join(f"{name:>8}" for name in TERM_NAMES)
    print(header)
    cases = [(name, release, design, angles, variant, angle_seed) for name in layouts
             for release in releases for variant in (seconds if release == 2 else ("-",))]
    if jobs > 1:
        with Pool(jobs) as pool:
            results = pool.map(_table_run, cases)
    else:
        results = [_table_run(case) for case in cases]
    for case, result in zip(cases, results):
        name, release, variant = case[0], case[1], case[4]
        frames = [t for terms in result.lanes for t in terms]
        verdict = "pass" if result.passed() else "FAIL"
        line = (f"{name:<14} {release:>3} {variant:<7} {result.milliseconds():>6.2f} "
                f"{verdict:>6} "
                f"{max(t.sweeps for t in frames):>6} {max(t.deferred for t in frames):>8} "
                f"{max(t.slots_peak for t in frames):>5} "
                f"{max(t.reserved_peak for t in frames):>4} "
                f"{max(t.segments_max for t in frames):>4} "
                f"{result.words_read * 4 / 1e6:>7.2f} {100 * result.sdram_load():>4.0f}%")
        if verbose:
            terms = latency_terms(result)
            line += "  " + " ".join(f"{terms[key]:>8.2f}" for key in TERM_NAMES)
        print(line)
    return results


def print_rates() -> None:
    """SDRAM and host-link figures used by the model."""
    f = sdram_figures()
    print(f"SDRAM raw {f['raw_bytes'] / 1e6:.1f} MB/s, budget {f['budget_bytes'] / 1e6:.1f} MB/s"
          f" ({f['budget_cycles'] / 1e6:.2f} M clk_sdr cycles/s)")
    print(f"writes {f['write_average'] / 1e6:.2f} MB/s average, {f['write_peak'] / 1e6:.2f} MB/s"
          f" at the pixel clock: {f['write_cycles_peak'] / 1e6:.2f} M cycles/s; refresh "
          f"{f['refresh_cycles'] / 1e6:.2f} M cycles/s")
    print(f"builder reads: {f['read_left_budget'] / 1e6:.2f} M cycles/s in the budget "
          f"({f['read_per_core_cycle']:.3f} a clk_core cycle, {f['read_bytes_budget'] / 1e6:.0f}"
          f" MB/s on full lines); controller ceiling {f['read_left_controller'] / 1e6:.2f} M "
          f"cycles/s ({f['read_bytes_controller'] / 1e6:.0f} MB/s)")
    print(f"drain {drain_cycles():.0f} clk_core cycles")


_T = TypeVar("_T")


def _pick(value: _T | None, default: _T) -> _T:
    """An option's value, or the design's own when the option was not given."""
    return default if value is None else value


def main(argv: list[str] | None = None) -> int:
    """Print the latency table; exit 1 when a layout misses the target."""
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--slots", type=int,
                        help="partial slots a lane (default 256, 192 with --plan or --built)")
    parser.add_argument("--pixels-per-cycle", type=int,
                        help="builder integration rate (default 4)")
    parser.add_argument("--hull", choices=HULLS,
                        help="hull of every builder (default: segments, single with --plan, "
                             "run with --built)")
    parser.add_argument("--o-hull", choices=HULLS, help="hull of the O builder only")
    parser.add_argument("--d-first-hull", choices=HULLS,
                        help="hull of the D builder in a first sweep only")
    parser.add_argument("--d-later-hull", choices=HULLS,
                        help="hull of the D builder in later sweeps only")
    parser.add_argument("--segments-limit", type=int,
                        help="most live segments a builder, 0 for no limit (default 0, 3 with "
                             "--built)")
    parser.add_argument("--arbitration", choices=("built", "plan", "age", "need"),
                        help="SDRAM arbitration (default need, plan with --plan, built with "
                             "--built)")
    parser.add_argument("--first-sweep", choices=("own", "frontier"),
                        help="first-sweep rule (default own)")
    parser.add_argument("--deferral", choices=("wait", "now"),
                        help="deferral rule (default wait, now with --built)")
    parser.add_argument("--o-order", choices=("top", "bottom"),
                        help="O issue order (default top, bottom with --built)")
    parser.add_argument("--defer-unoriented", choices=("yes", "no"),
                        help="own rule: defer a job with no free slot before its angle is known "
                             "(default yes)")
    parser.add_argument("--any-angle", choices=("exact", "rows", "bound"),
                        help="D list rows and D extents at any angle: exact, exact rows and "
                             "the lane's column bound, or the former row bound of the lane "
                             "(default exact, rows with --built)")
    parser.add_argument("--list-order", choices=("index", "lifo"),
                        help="ties within a row of the O buckets and D lists (default index, "
                             "lifo with --built)")
    parser.add_argument("--later-extent", choices=("pass", "job", "rows"),
                        help="later sweeps build the deferred keypoints' windows, the whole "
                             "job's, or the job's on the rows of the lists left (default pass, "
                             "job with --built)")
    parser.add_argument("--o-issue", choices=("clamped", "bucket"),
                        help="O issue test on the window's clamped last row or on the bucket "
                             "row (default clamped)")
    parser.add_argument("--defer-charge", choices=("yes", "no"),
                        help="D stage time to leave a list, or to walk it into the later "
                             "sweep's former (default no, yes with --lane2)")
    parser.add_argument("--load-cycles", type=int,
                        help=f"O stage list load a keypoint (default 0, {LOAD_CYCLES} with "
                             "--built)")
    parser.add_argument("--record-cycles", type=int,
                        help=f"normalizer a record, 0 frees a slot at its last cell (default 0, "
                             f"{RECORD_CYCLES} with --built)")
    parser.add_argument("--admit-cycles", type=int,
                        help=f"D stage busy an admission (default 0, {ADMIT_CYCLES} with --built)")
    parser.add_argument("--relink-cycles", type=int,
                        help=f"D stage busy a relink (default 0, {RELINK_CYCLES} with --built)")
    parser.add_argument("--normalizers", type=int,
                        help="normalizers a lane, one record at a time each (default 1)")
    parser.add_argument("--free-cycles", type=int,
                        help=f"normalizer, slot taken to slot freed (default {FREE_CYCLES})")
    parser.add_argument("--pair-row", choices=("lower", "first"),
                        help="release 2: a pair admitted at the lower of its two first rows, "
                             "or at the first job's (default lower)")
    parser.add_argument("--defer-reserved", choices=("yes", "no"),
                        help="defer a job not yet oriented when the oriented jobs waiting for "
                             "their first row hold every free slot (default no)")
    parser.add_argument("--o-bucket", choices=("clamped", "unclamped"),
                        help="O bucket of a keypoint: its orientation bottom row clamped to the "
                             "frame, or before clamping (default clamped)")
    parser.add_argument("--jobs", type=int, default=1, help="processes for the table's runs")
    parser.add_argument("--seconds", choices=SECOND_VARIANTS, action="append",
                        help="release 2 second jobs: every tenth keypoint a quarter turn on "
                             "(tenth), or more than 80 qualifying and the first 80 of the O "
                             "stage's results taken, a quarter turn on (quarter), 60 degrees "
                             "from a first at 0 (sixty), at mixed angles (mixed), or the 200 "
                             "lowest keypoints qualifying, a quarter turn on (bottom)")
    parser.add_argument("--angles", choices=("layout", "top"), default="layout",
                        help="angles of section Budgets, Latency, or of the frames of the "
                             "top-level runs")
    parser.add_argument("--angle-seed", type=int, default=7,
                        help="seed of the uniform angles of spread, band and lines_uniform")
    parser.add_argument("--read-share", type=float, default=1.0)
    parser.add_argument("--row-write-values", type=int, default=CHOSEN.row_write_values)
    parser.add_argument("--step", type=int, default=CHOSEN.step)
    parser.add_argument("--plan", action="store_true", help="the plan's design before the fixes")
    parser.add_argument("--built", action="store_true",
                        help="the lane as built in release 1 (section Lane scheduling)")
    parser.add_argument("--lane2", action="store_true",
                        help="the release 2 lane (section Budgets, Release 2 lane)")
    parser.add_argument("--release", type=int, choices=(1, 2), action="append")
    parser.add_argument("--layout", choices=REVIEW_LAYOUTS, action="append")
    parser.add_argument("--terms", action="store_true", help="print the latency terms")
    args = parser.parse_args(argv)

    if args.plan + args.built + args.lane2 > 1:
        parser.error("--plan, --built and --lane2 name three designs")
    design = PLAN if args.plan else BUILT if args.built else LANE2 if args.lane2 else CHOSEN
    design = replace(design, slots=_pick(args.slots, design.slots),
                     pixels_per_cycle=_pick(args.pixels_per_cycle, design.pixels_per_cycle),
                     arbitration=_pick(args.arbitration, design.arbitration),
                     deferral=_pick(args.deferral, design.deferral),
                     o_order=_pick(args.o_order, design.o_order))
    design = replace(design, hull=args.hull or design.hull, o_hull=args.o_hull or design.o_hull,
                     d_first_hull=args.d_first_hull or design.d_first_hull,
                     d_later_hull=args.d_later_hull or design.d_later_hull,
                     segments_limit=_pick(args.segments_limit, design.segments_limit),
                     any_angle=_pick(args.any_angle, design.any_angle),
                     list_order=_pick(args.list_order, design.list_order),
                     later_extent=_pick(args.later_extent, design.later_extent),
                     load_cycles=_pick(args.load_cycles, design.load_cycles),
                     record_cycles=_pick(args.record_cycles, design.record_cycles),
                     admit_cycles=_pick(args.admit_cycles, design.admit_cycles),
                     relink_cycles=_pick(args.relink_cycles, design.relink_cycles),
                     normalizers=_pick(args.normalizers, design.normalizers),
                     free_cycles=_pick(args.free_cycles, design.free_cycles),
                     pair_row=_pick(args.pair_row, design.pair_row),
                     o_bucket=_pick(args.o_bucket, design.o_bucket),
                     o_issue=_pick(args.o_issue, design.o_issue))
    if args.defer_reserved is not None:
        design = replace(design, defer_reserved=args.defer_reserved == "yes")
    if args.defer_charge is not None:
        design = replace(design, defer_charge=args.defer_charge == "yes")
    first_sweep = args.first_sweep or design.first_sweep
    o_order = "bottom" if first_sweep == "frontier" else design.o_order
    defer_unoriented = (design.defer_unoriented if args.defer_unoriented is None
                        else args.defer_unoriented == "yes")
    design = replace(design, read_share=args.read_share, step=args.step,
                     row_write_values=args.row_write_values, first_sweep=first_sweep,
                     o_order=o_order, defer_unoriented=defer_unoriented)
    print_rates()
    layouts = args.layout or (REVIEW_LAYOUTS if args.lane2 else LAYOUTS)
    results = run_table(design, tuple(args.release or (1, 2)), tuple(layouts),
                        args.terms, args.angles, tuple(args.seconds or ("tenth",)),
                        args.angle_seed, args.jobs)
    failed = sum(1 for r in results if not r.passed())
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
