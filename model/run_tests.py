# ------------------------------------------------------------------------------------------------
# run_tests.py : self-tests of the float and bit-exact models
# ------------------------------------------------------------------------------------------------
"""Self-tests of the models, second descriptors, the window enumeration and a short quality
run.

Run from the repository root as ``python3 -m model.run_tests``. Prints one line per failed check
and a few figures, and closes with 'N passed, N failed'; the exit code is 1 on any failure.
Specification, section Algorithm in fixed point.
"""

from __future__ import annotations

import contextlib
import io
import math
import pathlib
import re
import sys
import tempfile
import time
import traceback

import numpy as np

from model import detector, enumerate_windows, frames, quality
from model import surf_bitexact as bitexact
from model import surf_float
from model import vectors
from model.keypoints import Keypoints


class Suite:
    """Check counter; a test that raises counts as one failure."""

    def __init__(self) -> None:
        self.passed = 0
        self.failed = 0

    def check(self, condition: bool, message: str) -> None:
        if condition:
            self.passed += 1
        else:
            self.failed += 1
            print(f"FAIL {message}")

    def run(self, test) -> None:
        start = time.perf_counter()
        try:
            test(self)
        except Exception:   # a crash is a failure, never a skip
            self.failed += 1
            print(f"FAIL {test.__name__} raised:")
            traceback.print_exc(file=sys.stdout)
        print(f"  {test.__name__}: {time.perf_counter() - start:.1f} s")


def info(text: str) -> None:
    """Figure line."""
    print(f"  {text}")


RNG_SEED = 20261221


# ================================================================================================
# Tables
# ================================================================================================
def test_tables(suite: Suite) -> None:
    """Constants as the specification lists them."""
    suite.check(bitexact.CORDIC_ANGLES == (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20,
                                           10, 5, 3, 1, 1, 0),
                f"CORDIC angle table {bitexact.CORDIC_ANGLES}")
    gains = bitexact.CELL_WEIGHTS.reshape(4, 4)
    suite.check(gains[1, 1] == 228 and gains[0, 1] == 146 and gains[0, 0] == 94
                and np.array_equal(gains, gains.T) and np.array_equal(gains, gains[::-1]),
                f"cell gains {gains.tolist()}")
    suite.check(len(bitexact.ORIENT_I) == 109 and bitexact.ORIENT_WEIGHTS.max() == 255
                and bitexact.ORIENT_WEIGHTS.min() >= 1, "orientation samples or weights")
    suite.check(len(bitexact.CELL_K) == 81 and bitexact.CELL_SAMPLE_WEIGHTS.max() == 255,
                "cell sample weights")
    suite.check(len(bitexact.RSQRT_TABLE) == 768 and bitexact.RSQRT_TABLE[0] == 65536
                and bitexact.RSQRT_TABLE[-1] == 32784,
                f"rsqrt table ends {bitexact.RSQRT_TABLE[0]} {bitexact.RSQRT_TABLE[-1]}")
    quarter = [(bitexact.COSINE_TABLE[t], bitexact.SINE_TABLE[t]) for t in (0, 256, 512, 768)]
    suite.check(quarter == [(16384, 0), (0, 16384), (-16384, 0), (0, -16384)],
                f"cos/sin at quarter turns {quarter}")
    suite.check(bitexact.COSINE_TABLE[128] == 11585 and bitexact.SINE_TABLE[128] == 11585,
                "cos/sin at 45 degrees")
    error = np.abs(bitexact.COSINE_TABLE - 16384 * np.cos(2 * np.pi * np.arange(1024) / 1024))
    suite.check(error.max() <= 0.5, f"cosine table error {error.max()}")


def test_package(suite: Suite) -> None:
    """Model constants equal the parameters and status codes of surf_pkg."""
    path = pathlib.Path(__file__).resolve().parent.parent / "rtl" / "surf_pkg.sv"
    text = path.read_text()
    found: dict[str, int] = {}
    for match in re.finditer(r"localparam\s+(?:int unsigned|logic \[\d+:0\])\s+(\w+)\s*=\s*"
                             r"(\d+)'d(\d+)|localparam\s+int unsigned\s+(\w+)\s*=\s*(\d+)\s*;",
                             text):
        if match.group(1):
            found[match.group(1)] = int(match.group(3))
        else:
            found[match.group(4)] = int(match.group(5))
    for match in re.finditer(r"(STATUS_\w+)\s*=\s*8'h([0-9A-Fa-f]+)", text):
        found[match.group(1)] = int(match.group(2), 16)
    expected = {
        "FRAME_WIDTH": bitexact.FRAME_WIDTH, "FRAME_HEIGHT": bitexact.FRAME_HEIGHT,
        "KEYPOINTS_MAX": bitexact.KEYPOINTS_MAX, "SCALE_CODE_MIN": bitexact.SCALE_CODE_MIN,
        "SCALE_CODE_MAX": bitexact.SCALE_CODE_MAX, "INTEGRAL_BITS": bitexact.INTEGRAL_BITS,
        "ANGLE_BITS": 16, "ORIENT_BINS": bitexact.ORIENT_BINS,
        "ORIENT_WINDOW": bitexact.ORIENT_WINDOW, "ORIENT_SAMPLES": bitexact.ORIENT_SAMPLES,
        "CELLS": bitexact.CELLS, "CELL_SAMPLES": bitexact.CELL_SAMPLES,
        "DESCRIPTOR_BYTES": bitexact.DESCRIPTOR_BYTES, "TRIG_BITS": bitexact.TRIG_BITS,
        "CELL_VALUE_BITS": bitexact.CELL_VALUE_BITS, "PARTIAL_SLOTS": bitexact.PARTIAL_SLOTS,
        "STRIPE_BANKS": bitexact.STRIPE_BANKS, "STRIPE_ROWS": bitexact.STRIPE_ROWS,
        "STRIPE_WORDS_PER_ROW": bitexact.STRIPE_WORDS_PER_ROW,
        "RECORD_WORDS": bitexact.RECORD_WORDS,
    }
    expected.update({f"STATUS_{name}": code for code, name in bitexact.STATUS_NAMES.items()})
    for name, value in expected.items():
        suite.check(found.get(name) == value,
                    f"surf_pkg {name} is {found.get(name)}, model has {value}")
    bank = re.search(r"\(32'\(x\) \+ 32'd(\d+) \* 32'\(y\)\) % 32'd(\d+)", text)
    suite.check(bank is not None and (int(bank.group(1)), int(bank.group(2))) == (3, 29),
                "surf_pkg stripe_bank is not (x + 3 y) mod 29")


# ================================================================================================
# Integral image and Haar
# ================================================================================================
def direct_haar(frame: np.ndarray, u: int, v: int, half: int) -> tuple[int, int]:
    """Haar response from pixel sums, pixels outside the frame being 0."""
    pad = 40
    padded = np.zeros((frame.shape[0] + 2 * pad, frame.shape[1] + 2 * pad), dtype=np.int64)
    padded[pad:pad + frame.shape[0], pad:pad + frame.shape[1]] = frame

    def box(c0: int, c1: int, r0: int, r1: int) -> int:
        return int(padded[r0 + 1 + pad:r1 + 1 + pad, c0 + 1 + pad:c1 + 1 + pad].sum())

    left, middle, right = u - 1 - half, u - 1, u - 1 + half
    top, centre, bottom = v - 1 - half, v - 1, v - 1 + half
    dx = box(middle, right, top, bottom) - box(left, middle, top, bottom)
    dy = box(left, right, centre, bottom) - box(left, right, top, centre)
    return dx, dy


def test_haar_direct(suite: Suite) -> None:
    """Haar from the clamped integral equals direct box sums, borders included."""
    rng = np.random.default_rng(RNG_SEED)
    frame = rng.integers(0, 256, (480, 640))
    integral = bitexact.stripe_integral(frame)
    cases = [(rng.integers(-20, 660), rng.integers(-20, 500), rng.integers(1, 7))
             for _ in range(400)]
    cases += [(1, 1, 6), (640, 480, 6), (646, 486, 6), (-5, 3, 2), (639 + 2, 479, 3)]
    bad = 0
    for u, v, half in cases:
        dx, dy = bitexact.haar(integral, np.array([u]), np.array([v]), np.array([half]))
        if (int(dx[0]), int(dy[0])) != direct_haar(frame, int(u), int(v), int(half)):
            bad += 1
    suite.check(bad == 0, f"Haar against direct box sums: {bad} of {len(cases)} differ")


def test_integral_modular(suite: Suite) -> None:
    """Responses from the integral modulo 2^18 equal those from the true integral, also after
    a restart at an origin."""
    rng = np.random.default_rng(RNG_SEED + 1)
    for name, frame in (("white", np.full((480, 640), 255)),
                        ("random", rng.integers(0, 256, (480, 640)))):
        true = bitexact.integral_image(frame)
        stored = bitexact.stripe_integral(frame)
        suite.check(int(stored.max()) < (1 << 18) and int(true.max()) > (1 << 18),
                    f"{name}: stored integral range")
        u = rng.integers(-10, 650, 20000)
        v = rng.integers(-10, 490, 20000)
        for half in range(1, 7):
            h = np.full(u.shape, half)
            exact = bitexact.haar(stored, u, v, h)
            reference = bitexact.haar(true, u, v, h, modular=False)
            suite.check(np.array_equal(exact[0], reference[0])
                        and np.array_equal(exact[1], reference[1]),
                        f"{name}: modular Haar differs at h {half}")
        if name == "white":
            largest = max(int(np.abs(bitexact.haar(true, u, v, np.full(u.shape, 6),
                                                   modular=False)[0]).max()), 0)
            suite.check(largest <= 18360, f"white frame |dx| {largest} above 18,360")

    # Restart at an origin
    frame = rng.integers(0, 256, (480, 640))
    true = bitexact.integral_image(frame)
    origin_column, origin_row = 200, 150
    restarted = bitexact.stripe_integral(frame, origin_column, origin_row)
    half = 3
    u = rng.integers(origin_column + 1 + half, 650, 5000)
    v = rng.integers(origin_row + 1 + half, 490, 5000)
    h = np.full(u.shape, half)
    same = (np.array_equal(bitexact.haar(restarted, u, v, h)[0],
                           bitexact.haar(true, u, v, h, modular=False)[0]))
    suite.check(same, "responses change after a restart at an origin")
    u_bad = np.full(200, origin_column + half)      # left corner column below the origin
    v_bad = rng.integers(origin_row + 1 + half, 470, 200)
    h = np.full(u_bad.shape, half)
    differs = not np.array_equal(bitexact.haar(restarted, u_bad, v_bad, h)[0],
                                 bitexact.haar(true, u_bad, v_bad, h, modular=False)[0])
    suite.check(differs, "a window reaching left of the origin went unnoticed")


# ================================================================================================
# Arctangent
# ================================================================================================
def test_cordic(suite: Suite) -> None:
    """atan2q within 0.05 degrees of math.atan2."""
    rng = np.random.default_rng(RNG_SEED + 2)
    count = 200000
    magnitude = np.exp(rng.uniform(0.0, np.log(2.0 ** 23), count))
    phase = rng.uniform(-np.pi, np.pi, count)
    x = np.floor(magnitude * np.cos(phase)).astype(np.int64)
    y = np.floor(magnitude * np.sin(phase)).astype(np.int64)
    small = np.arange(-64, 65)
    x = np.concatenate([x, np.repeat(small, len(small)), [1, 0, -1, 0, 2 ** 23 - 1]])
    y = np.concatenate([y, np.tile(small, len(small)), [0, 1, 0, -1, -(2 ** 23 - 1)]])
    keep = (x != 0) | (y != 0)
    x, y = x[keep], y[keep]
    code = bitexact.atan2q(y, x)
    reference = np.array([math.atan2(b, a) for a, b in zip(x.tolist(), y.tolist())])
    error = np.abs((code * (360.0 / 65536.0) - np.degrees(reference) + 180.0) % 360.0 - 180.0)
    info(f"CORDIC: {len(x)} inputs, largest error {error.max():.4f} degrees")
    suite.check(error.max() <= 0.05, f"CORDIC error {error.max():.4f} degrees above 0.05")
    suite.check(int(bitexact.atan2q(np.array([0]), np.array([0]))[0]) == 0, "atan2q(0, 0)")
    suite.check(int(code.min()) >= 0 and int(code.max()) <= 65535, "atan2q range")


# ================================================================================================
# Hand-made frames
# ================================================================================================
def test_flat(suite: Suite) -> None:
    """A flat frame gives zero vectors, angle 0 and NO_GRADIENT away from the borders."""
    frame = frames.flat_frame(117)
    keypoints = Keypoints([5120, 2000, 8000, 5120], [3840, 1500, 6000, 1200], [76, 128, 180, 100],
                          [1, 2, 3, 4])
    result = bitexact.process_list(frame, keypoints)
    suite.check(bool(result.orientation.zero_vector.all()), "flat frame: vector not zero")
    suite.check(not result.angle.any(), "flat frame: angle not 0")
    suite.check(not result.data.any() and not result.values.any(), "flat frame: bytes not 0")
    suite.check(bool((result.status == bitexact.STATUS_NO_GRADIENT).all()),
                f"flat frame: status {result.status.tolist()}")
    suite.check(not result.orientation.second_valid.any(), "flat frame: second window valid")


def test_edges(suite: Suite) -> None:
    """Vertical and horizontal edges give 0, 180, 90 or 270 degrees, hard or smooth."""
    columns = np.arange(640)[None, :] + 0 * np.arange(480)[:, None]
    rows = np.arange(480)[:, None] + 0 * np.arange(640)[None, :]
    keypoints = Keypoints([5120] * 5, [3840] * 5, [76, 100, 128, 160, 180], range(5))

    def smooth(t: np.ndarray) -> np.ndarray:
        return np.floor(128.0 + 100.0 * np.tanh((t + 0.5) / 6.0) + 0.5).astype(np.int64)

    cases = (("hard, dark left", np.where(columns >= 320, 200, 50), 0.0, False),
             ("hard, bright left", np.where(columns >= 320, 50, 200), 180.0, False),
             ("hard, bright below", np.where(rows >= 240, 200, 50), 90.0, False),
             ("hard, bright above", np.where(rows >= 240, 50, 200), 270.0, False),
             ("smooth, dark left", smooth(columns - 320), 0.0, True),
             ("smooth, bright left", smooth(320 - columns - 1), 180.0, True),
             ("smooth, bright below", smooth(rows - 240), 90.0, True),
             ("smooth, bright above", smooth(240 - rows - 1), 270.0, True),
             ("smooth diagonal", frames.edge_frame(45.0), 45.0, True))
    for name, frame, expected, described in cases:
        result = bitexact.process_list(frame, keypoints)
        angle = bitexact.angle_degrees(result.angle)
        error = np.abs((angle - expected + 180.0) % 360.0 - 180.0)
        suite.check(error.max() < 1.0, f"{name}: angles {np.round(angle, 2).tolist()}, "
                                       f"expected {expected}")
        if not described:
            continue
        suite.check(bool((result.status == bitexact.STATUS_OK).all()),
                    f"{name}: status {result.status.tolist()}")
        if expected == 0.0:
            values = result.values.reshape(-1, 16, 4)
            suite.check(not values[:, :, 1].any() and not values[:, :, 3].any()
                        and bool((values[:, :, 0] >= 0).all()) and values[:, :, 0].any(),
                        f"{name}: vertical edge should give sum a >= 0 and sum b = 0")


def test_second_window(suite: Suite) -> None:
    """A symmetric bright bar gives two windows 180 degrees apart of nearly equal length (the
    floor in the weighting favours the negative side); an uneven bar gives a weak second
    window."""
    columns = np.arange(640)[None, :] + 0 * np.arange(480)[:, None]
    keypoints = Keypoints([5120] * 3, [3840] * 3, [90, 128, 180], range(3))
    bar = np.where((columns >= 319) & (columns <= 320), 200, 60)
    result = bitexact.process_list(bar, keypoints).orientation
    suite.check(bool((result.angle == 32768).all()) and bool((result.angle_second == 0).all())
                and bool(result.second_valid.all()),
                f"symmetric bar: angles {result.angle.tolist()} {result.angle_second.tolist()} "
                f"valid {result.second_valid.tolist()}")
    uneven = np.where((columns >= 319) & (columns <= 320), 200, np.where(columns < 319, 100, 140))
    result = bitexact.process_list(uneven, keypoints).orientation
    suite.check(bool((result.angle == 0).all()) and bool((result.angle_second == 32768).all())
                and not result.second_valid.any(),
                f"uneven bar: angles {result.angle.tolist()} {result.angle_second.tolist()} "
                f"valid {result.second_valid.tolist()}")

    # Invariants on texture
    frame = frames.frame(4)
    orientation = bitexact.process_list(frame, detector.detect(frame)).orientation
    rows = np.arange(len(orientation.first))
    has = orientation.second >= 0
    pick = np.maximum(orientation.second, 0)
    distance = np.abs(pick - orientation.first)
    distance = np.minimum(distance, 72 - distance)
    m1 = orientation.magnitude[rows, orientation.first]
    m2 = orientation.magnitude[rows, pick]
    suite.check(bool((distance[has] >= 12).all()), "second window closer than 12 bins")
    suite.check(bool(np.array_equal(orientation.second_valid, has & (25 * m2 >= 16 * m1)
                                    & (m1 > 0))), "second_valid against 25 m2 >= 16 m1")
    info(f"texture seed 4: {int(orientation.second_valid.sum())} of {len(rows)} keypoints have "
         f"a valid second window")


def bar_list(qualifying: int, plain: int, rejected: int = 0) -> tuple[np.ndarray, Keypoints]:
    """A bright vertical bar (columns 319 and 320) and a list of ``qualifying`` keypoints on it
    whose two windows 180 degrees apart both qualify (picked by the model from candidates on
    the bar), ``plain`` keypoints on the flat left part (zero vector, no second window) and
    ``rejected`` keypoints on the bar with scale code 181, in a fixed shuffled order."""
    columns = np.arange(640)[None, :] + 0 * np.arange(480)[:, None]
    frame = np.where((columns >= 319) & (columns <= 320), 200, 60)
    rng = np.random.default_rng(RNG_SEED + 7)
    candidates = Keypoints(np.full(400, 5120), rng.integers(400, 7280, 400),
                           rng.integers(76, 181, 400), np.arange(400))
    valid = bitexact.orient(bitexact.stripe_integral(frame), candidates.x16, candidates.y16,
                            candidates.scale).second_valid
    on_bar = candidates.subset(np.flatnonzero(valid)[:qualifying])
    if len(on_bar) < qualifying:
        raise ValueError(f"only {len(on_bar)} bar keypoints qualify")
    flat = Keypoints(np.full(plain, 1600), rng.integers(400, 7280, plain), np.full(plain, 128),
                     1000 + np.arange(plain))
    bad = Keypoints(np.full(rejected, 5120), rng.integers(400, 7280, rejected),
                    np.full(rejected, 181), 2000 + np.arange(rejected))
    keypoints = Keypoints.concat([on_bar, flat, bad])
    return frame, keypoints.subset(rng.permutation(len(keypoints)))


def test_second_descriptors(suite: Suite) -> None:
    """Second jobs: the O result order, the cap of 80 at, below and past the limit, counts,
    second records and LIST_DONE's third word; the switch off leaves release 1 results."""
    # O result order: bucket by unclamped bottom row ascending, last listed first in a bucket;
    # (entries 3 and 4 share the clamped row 479, where the last listed would go first)
    keypoints = Keypoints([100, 200, 300, 400, 500, 600, 700],
                          [3000, 3000, 2000, 7670, 7679, 0, 3000],
                          [128, 128, 128, 180, 180, 76, 76], range(7))
    clamped = bitexact.orient_bottom_row(keypoints.y16, keypoints.scale, clamp=True)
    bottom = bitexact.orient_bottom_row(keypoints.y16, keypoints.scale)
    order = bitexact.o_stage_order(keypoints, np.arange(7))
    suite.check(clamped.tolist() == [201, 201, 138, 479, 479, 7, 194]
                and bottom.tolist() == [201, 201, 138, 498, 499, 7, 194]
                and order.tolist() == [5, 2, 6, 1, 0, 3, 4],
                f"O buckets {clamped.tolist()} {bottom.tolist()}, order {order.tolist()}")
    order = bitexact.o_stage_order(keypoints, np.array([0, 2, 3, 6]))
    suite.check(order.tolist() == [2, 6, 0, 3], f"O order of a subset {order.tolist()}")
    taken, capped = bitexact.take_seconds(np.array([9, 4, 7, 1, 3]),
                                          np.array([True, False, True, True, True]), 2)
    suite.check(taken.tolist() == [9, 7] and capped == 2, f"cap of 2: {taken.tolist()} {capped}")

    # Cap: below, exactly at and past 80 qualifying keypoints, with rejected entries on the bar
    for qualifying in (79, 80, 81, 130):
        frame, keypoints = bar_list(qualifying, 40, 6)
        result = bitexact.process_list(frame, keypoints, camera=1, frame_number=0x1234,
                                       secondary=True)
        status = result.status
        on_bar = np.flatnonzero((keypoints.identifier < 1000))
        qualified = result.o_order[result.qualified]
        sent = min(qualifying, bitexact.SECONDS_MAX)
        suite.check(sorted(qualified.tolist()) == sorted(on_bar.tolist()),
                    f"{qualifying} on the bar: {len(qualified)} qualify")
        suite.check(result.seconds() == sent and result.second_capped == qualifying - sent,
                    f"{qualifying} qualifying: {result.seconds()} sent, {result.second_capped} "
                    f"capped")
        suite.check(result.second_taken.tolist() == qualified[:sent].tolist(),
                    f"{qualifying} qualifying: second jobs are not the first {sent} in O order")
        rejected = np.flatnonzero(status == bitexact.STATUS_SCALE)
        suite.check(len(rejected) == 6 and not np.isin(rejected, result.second_entry).any(),
                    "a rejected entry got a second job")
        words = result.list_done(1, 0x1234)
        suite.check(words == [0x03010000 | (len(keypoints) + sent), 0x1234,
                              sent | ((qualifying - sent) << 16)],
                    f"{qualifying} qualifying: LIST_DONE {[hex(w) for w in words]}")
        keys, records = result.records()
        suite.check(len(records) == len(keypoints) + sent
                    and np.array_equal(keys, keys[np.lexsort((keys[:, 1], keys[:, 0]))]),
                    "records not one per entry plus one per second job in key order")
    second = result.second_words
    entry = result.second_entry
    row = np.searchsorted(result.valid, entry)
    suite.check(bool(((second[:, 1] >> 8) & 0xFF == bitexact.FLAG_SECONDARY).all())
                and np.array_equal(second[:, 3] & 0xFFFF, result.orientation.angle_second[row])
                and np.array_equal(second[:, 3] >> 16, entry)
                and np.array_equal(second[:, 0], result.words[entry, 0])
                and np.array_equal(second[:, 2], result.words[entry, 2])
                and np.array_equal(second[:, 1] & 0xFF000000, result.words[entry, 1] & 0xFF000000),
                "second records: flag, own angle or echoed keypoint")
    alone = bitexact.describe(bitexact.stripe_integral(frame), keypoints.x16[entry],
                              keypoints.y16[entry], keypoints.scale[entry],
                              result.second_angle)
    suite.check(np.array_equal(result.second_descriptor.normalized.data, alone.normalized.data)
                and bool((result.second_status == bitexact.STATUS_OK).all()),
                "second descriptors differ from descriptors at the second angle")
    stream = result.packets(1, 0x1234)
    suite.check(len(stream) == (len(keypoints) + 80) * 21 + 3, "release 2 packet stream")

    # Switch off: release 1 records and LIST_DONE; release 2 LIST_DONE with a zero third word
    plain = bitexact.process_list(frame, keypoints, camera=1, frame_number=0x1234)
    suite.check(np.array_equal(plain.words, result.words) and plain.seconds() == 0
                and plain.list_done(1, 0x1234) == [0x03010000 | len(keypoints), 0x1234]
                and plain.list_done(1, 0x1234, release=2)
                == [0x03010000 | len(keypoints), 0x1234, 0], "secondary switch off")
    suite.check(plain.packets(1, 0x1234) == [w for row in plain.words
                                             for w in [0x02000014, *map(int, row)]]
                + [0x03010000 | len(keypoints), 0x1234], "release 1 packet stream")

    # Float model: the same rule on real numbers, the same cap order
    real = surf_float.process(frame, keypoints.subset(np.flatnonzero(plain.status == 0)),
                              secondary=True)
    suite.check(len(real.second_entry) == 80 and real.second_capped == 50,
                f"float model: {len(real.second_entry)} sent, {real.second_capped} capped")
    window = surf_float.second_window(np.array([[3.0, 0.0, 0.0, 0.0] + [0.0] * 8 + [0.0, 2.4]
                                                + [0.0] * 58]),
                                      np.zeros((1, 72)), np.array([0]))
    suite.check(int(window[0][0]) == 13 and bool(window[2][0]),
                f"float second window {window[0].tolist()} valid {window[2].tolist()}")
    window = surf_float.second_window(np.array([[3.0] + [0.0] * 12 + [2.39] + [0.0] * 58]),
                                      np.zeros((1, 72)), np.array([0]))
    suite.check(int(window[0][0]) == 13 and not window[2][0],
                "float second window below 0.64 of the peak is valid")
    window = surf_float.second_window(np.array([[3.0] + [0.0] * 10 + [2.9] + [0.0] * 60]),
                                      np.zeros((1, 72)), np.array([0]))
    suite.check(int(window[0][0]) == -1 and not window[2][0],
                "float second window 11 bins from the peak")


def test_cell_word(suite: Suite) -> None:
    """The 54-bit cell word: hand-computed mantissas and shifts, 12-bit range and the error
    bound on random values, and a wrong shift that the range check catches."""
    values = np.array([[2047, -2048, 0, 5], [4095, 1, -1, 3], [-(1 << 17), 100, -3, 7],
                       [0, 0, 0, 0]])
    floor = bitexact.cell_word(values, "floor")
    rounded = bitexact.cell_word(values, "round")
    suite.check(floor.tolist() == [[2046, -2048, 0, 4], [4094, 0, -2, 2],
                                   [-(1 << 17), 0, -128, 0], [0, 0, 0, 0]],
                f"floor cell word {floor.tolist()}")
    suite.check(rounded.tolist() == [[2048, -2048, 0, 6], [4094, 2, 0, 4],
                                     [-(1 << 17), 128, 0, 0], [0, 0, 0, 0]],
                f"rounded cell word {rounded.tolist()}")
    suite.check(bitexact.cell_word(np.array([[2047, -2047, 0, 5]]), "floor").tolist()
                == [[2047, -2047, 0, 5]], "cell word of 11-bit magnitudes is not exact")
    suite.check(np.array_equal(bitexact.cell_word(values, None), values), "18-bit cell word")

    def check_range(mode: str, mantissa_of) -> bool:
        rng = np.random.default_rng(RNG_SEED + 8)
        size = 2.0 ** rng.uniform(0, 17, 20000)[:, None]
        cells = np.clip(np.floor(rng.standard_normal((20000, 4)) * size),
                        -(1 << 17), (1 << 17) - 1).astype(np.int64)
        shift = np.maximum(0, bitexact.bitlen(np.abs(cells).max(axis=1)) - 11)[:, None]
        mantissa = mantissa_of(cells, shift)
        stored = bitexact.cell_word(cells, mode)
        fits = bool((mantissa >= -2048).all() and (mantissa <= 2047).all()
                    and (shift <= bitexact.CELL_WORD_SHIFT_MAX).all())
        if mode == "floor":
            close = bool((np.abs(stored - cells) < (1 << shift)).all())
        else:
            # saturated mantissas lose up to 2^sh - 1, the others up to 2^(sh - 1)
            saturated = (mantissa == 2047) & (cells > stored)
            bound = np.where(saturated, (1 << shift) - 1, (1 << shift) >> 1)
            close = bool((np.abs(stored - cells) <= bound).all())
        return fits and close and np.array_equal(stored, mantissa << shift)

    suite.check(check_range("floor", lambda v, sh: v >> sh), "floor cell word range or error")
    suite.check(check_range("round", lambda v, sh: np.minimum(
        (v + np.where(sh > 0, 1 << np.maximum(sh - 1, 0), 0)) >> sh, 2047)),
        "rounded cell word range or error")
    suite.check(not check_range("floor", lambda v, sh: v >> np.maximum(sh - 1, 0)),
                "a shift one short went unnoticed by the range check")
    with contextlib.suppress(ValueError):
        bitexact.cell_word(values, "truncate")
        suite.check(False, "an unknown cell word mode was accepted")


def test_ranges(suite: Suite) -> None:
    """Every intermediate stays inside the width the specification gives it, on frames made to
    push the responses to their limits."""
    columns = np.arange(640)[None, :] + 0 * np.arange(480)[:, None]
    rows = np.arange(480)[:, None] + 0 * np.arange(640)[None, :]
    rng = np.random.default_rng(RNG_SEED + 4)
    tests = {"binary noise": rng.integers(0, 2, (480, 640)) * 255,
             "white": np.full((480, 640), 255)}
    for period in (2, 4, 6, 8, 12, 24):
        tests[f"columns {period}"] = np.where((columns // (period // 2)) % 2 == 0, 255, 0)
        tests[f"checker {period}"] = np.where(((columns // period) + (rows // period)) % 2, 255, 0)
    for period in (6, 12):
        tests[f"diagonal {period}"] = np.where(((columns + rows) // period) % 2, 255, 0)
    x16, y16 = np.meshgrid(np.arange(0, 10240, 331), np.arange(0, 7680, 297))
    count = x16.size
    keypoints = Keypoints(x16.reshape(-1), y16.reshape(-1),
                          76 + np.arange(count) % 105, np.arange(count))
    extremes: dict[str, int] = {}

    def note(name: str, value: int) -> None:
        extremes[name] = max(extremes.get(name, 0), int(value))

    for frame in tests.values():
        result = bitexact.process_list(frame, keypoints)
        orientation = result.orientation
        cells = result.descriptor.cells
        note("orientation |dx|, |dy|",
             np.abs(np.concatenate([orientation.dx, orientation.dy])).max())
        note("orientation dx bound excess", (np.abs(orientation.dx) - 18360).max())
        note("|px|, |py|", np.abs(np.concatenate([orientation.px, orientation.py])).max())
        note("|BX|, |BY|", np.abs(np.concatenate([orientation.bin_x, orientation.bin_y])).max())
        note("T", orientation.total.max())
        shifted = np.concatenate([orientation.window_x, orientation.window_y]) >> np.concatenate(
            [orientation.shift, orientation.shift])[:, None]
        note("|ax|, |ay| (negative side)", (-shifted).max())
        note("ax, ay (positive side)", shifted.max())
        note("m", orientation.magnitude.max())
        note("descriptor |dx|, |dy|", np.abs(np.concatenate([cells.dx, cells.dy])).max())
        note("|ra|, |rb|", np.abs(np.concatenate([cells.ra, cells.rb])).max())
        note("|cell sums|", np.abs(cells.sums).max())
        note("|V| (negative side)", (-cells.values).max())
        note("V (positive side)", cells.values.max())
        note("Q", result.descriptor.normalized.square_sum.max())
        windows = np.concatenate([orientation.window_x, orientation.window_y], axis=1)
        _, largest = bitexact.cordic(orientation.window_y.reshape(-1),
                                     orientation.window_x.reshape(-1))
        note("CORDIC |X|, |Y|", largest)
        note("window sums", np.abs(windows).max())
    limits = {"orientation |dx|, |dy|": 18360, "orientation dx bound excess": 0,
              "|px|, |py|": (1 << 17) - 1, "|BX|, |BY|": (1 << 23) - 1, "T": (1 << 25) - 1,
              "|ax|, |ay| (negative side)": 1 << 17, "ax, ay (positive side)": (1 << 17) - 1,
              "m": (1 << 36) - 1, "descriptor |dx|, |dy|": 4590, "|ra|, |rb|": (1 << 15) - 1,
              "|cell sums|": (1 << 26) - 1, "|V| (negative side)": 1 << 17,
              "V (positive side)": (1 << 17) - 1, "Q": (1 << 40) - 1,
              "CORDIC |X|, |Y|": (1 << 26) - 1, "window sums": (1 << 23) - 1}
    for name, limit in limits.items():
        suite.check(extremes[name] <= limit, f"range: {name} reaches {extremes[name]}, "
                                             f"limit {limit}")
    info("ranges reached: " + ", ".join(f"{name} {value}" for name, value in extremes.items()
                                        if name != "orientation dx bound excess"))

    # Grid arithmetic stays in 32 bits signed
    offset_x, offset_y = enumerate_windows.cell_offsets(bitexact.SCALE_CODE_MAX)
    largest = max(np.abs(offset_x).max(), np.abs(offset_y).max())
    total = (bitexact.POSITION_X_LIMIT - 1) * (1 << 17) + largest + (1 << 20)
    suite.check(total < (1 << 31), f"descriptor grid arithmetic reaches {total}")


# ================================================================================================
# Normalization
# ================================================================================================
def test_normalize(suite: Suite) -> None:
    """Bytes within one LSB of the real unit vector times 256, saturated at 127."""
    rng = np.random.default_rng(RNG_SEED + 3)
    count = 20000
    size = 2.0 ** rng.uniform(0, 17, count)[:, None]
    values = np.clip(np.floor(rng.standard_normal((count, 64)) * size),
                     -(1 << 17), (1 << 17) - 1).astype(np.int64)
    values[:10] = 0
    values[10, :] = 0
    values[10, 5] = -1
    values[11, :] = 0
    values[11, 7] = (1 << 17) - 1
    result = bitexact.normalize(values)
    norm = np.sqrt((values.astype(np.float64) ** 2).sum(axis=1))
    reference = np.clip(np.floor(256.0 * values / np.where(norm > 0, norm, 1.0)[:, None] + 0.5),
                        -127, 127)
    error = np.abs(result.data - reference)
    info(f"normalization: {count} vectors, largest error {error.max():.0f} LSB, "
         f"{int((error > 0).sum())} bytes off by one")
    suite.check(error.max() <= 1, f"normalization error {error.max()} LSB")
    suite.check(bool(result.zero[:10].all()) and not result.data[:10].any(), "zero vectors")
    suite.check(result.data[10, 5] == -127 and result.data[11, 7] == 127, "saturation")
    live = ~result.zero
    suite.check(bool((result.index[live] >= 256).all() and (result.index[live] <= 1023).all()),
                "normalizer index outside 256..1023")


# ================================================================================================
# Status codes and records
# ================================================================================================
def test_status_and_records(suite: Suite) -> None:
    """Every status code and the record layout, against hand-computed words."""
    frame = frames.frame(2).copy()
    frame[:200, :] = 90                                  # flat band for NO_GRADIENT
    head = Keypoints([5000, 10240, 5000, 5000, 5000, 5000, 5000, 5120, 10240],
                     [5000, 3000, 7680, 5000, 5000, 5000, 5000, 1280, 7680],
                     [128, 128, 128, 75, 76, 180, 181, 128, 75],
                     [0x100, 0x101, 0x102, 0x103, 0x104, 0x105, 0x106, 0x107, 0x108])
    expected = [0, 1, 1, 2, 0, 0, 2, 7, 1]
    tail = Keypoints(np.full(800, 6000), np.full(800, 5000), np.full(800, 120), np.arange(800))
    keypoints = Keypoints.concat([head, tail])
    result = bitexact.process_list(frame, keypoints, camera=2, frame_number=0xABCD)
    suite.check(result.status[:9].tolist() == expected,
                f"status codes {result.status[:9].tolist()}, expected {expected}")
    suite.check(bool((result.status[800:] == bitexact.STATUS_OVER_LIMIT).all())
                and bool((result.status[9:800] == 0).all()), "OVER_LIMIT beyond entry 800")
    rejected = result.status[:9] != 0
    rejected[7] = False
    suite.check(not result.data[:9][rejected].any() and not result.angle[:9][rejected].any(),
                "rejected entries carry an angle or bytes")
    word1 = result.words[:, 1]
    suite.check(bool(np.array_equal((word1 >> 16) & 0xFF, result.status)), "status field")

    # Hand-computed record
    data = np.arange(64) - 32
    words = bitexact.record_words(0x1234, 0xABCD, 2, 1, 7, 0xB4, 0x2800, 0x1E00, 0x8000, 0x0321,
                                  data[None, :])[0]
    suite.check(words[:5].tolist() == [0xABCD1234, 0xB4070102, 0x1E002800, 0x03218000,
                                       0xE3E2E1E0], f"record words {[hex(w) for w in words[:5]]}")
    suite.check(int(words[19]) == 0x1F1E1D1C, f"record word 19 {int(words[19]):#x}")
    suite.check(bitexact.record_packet_header() == 0x02000014, "RECORD header")
    suite.check(bitexact.list_done_packet(3, 806, 0x55) == [0x03030326, 0x55], "LIST_DONE words")
    stream = result.packets(2, 0xABCD)
    suite.check(len(stream) == 809 * 21 + 2 and stream[-2] == 0x03020329, "packet stream")

    # System statuses
    for status in (bitexact.STATUS_FRAME_NA, bitexact.STATUS_DUPLICATE, bitexact.STATUS_ABORTED,
                   bitexact.STATUS_TRUNCATED):
        words = bitexact.rejected_record(head, status, camera=1, frame_number=7)
        suite.check(bool(((words[:, 1] >> 16) & 0xFF == status).all())
                    and not (words[:, 3] & 0xFFFF).any() and not words[:, 4:].any()
                    and int(words[1, 2]) == (3000 << 16 | 10240),
                    f"{bitexact.STATUS_NAMES[status]} record")


# ================================================================================================
# Models against each other
# ================================================================================================
def test_models_agree(suite: Suite) -> None:
    """On texture, bit-exact bytes lie near the float unit vector wherever the angles agree;
    800 keypoints take seconds."""
    frame = frames.frame(5)
    keypoints = detector.detect(frame)
    start = time.perf_counter()
    exact = bitexact.process_list(frame, keypoints)
    exact_time = time.perf_counter() - start
    start = time.perf_counter()
    real = surf_float.process(frame, keypoints)
    float_time = time.perf_counter() - start
    info(f"800 keypoints: bit-exact {exact_time:.2f} s, float {float_time:.2f} s")
    suite.check(len(keypoints) == 800 and exact_time < 10.0 and float_time < 10.0,
                "800 keypoints take too long")
    difference = np.abs((bitexact.angle_degrees(exact.angle) - real.angle_degrees() + 180.0)
                        % 360.0 - 180.0)
    close = difference < 0.5
    distance = np.linalg.norm(exact.data / 256.0 - real.descriptor.unit, axis=1)[close]
    share = float((distance < 0.05).mean())
    info(f"descriptor distance to float: median {np.median(distance):.4f}, 99th percentile "
         f"{np.percentile(distance, 99):.4f}, {100 * share:.1f} % below 0.05")
    suite.check(close.mean() > 0.95 and share >= 0.99,
                f"bit-exact far from float: {close.mean():.3f} angles close, {share:.3f} near")


# ================================================================================================
# Frames, detector and layouts
# ================================================================================================
def test_frames_detector_layouts(suite: Suite) -> None:
    """Deterministic frames, exact 90-degree rotation, detector range and layout shapes."""
    reference = frames.frame(1)
    suite.check(np.array_equal(reference, frames.frame(1)), "frame not deterministic")
    rotated = frames.frame(1, 90.0)
    b = np.arange(480)[:, None]
    a = np.arange(80, 560)[None, :]
    suite.check(np.array_equal(rotated[a - 80, 559 - b], reference[b, a]),
                "90-degree copy is not a pixel permutation")
    suite.check(float(reference.std()) > 20.0, "texture has too little contrast")

    keypoints = detector.detect(reference)
    again = detector.detect(reference)
    suite.check(len(keypoints) == 800 and np.array_equal(keypoints.x16, again.x16),
                "detector count or determinism")
    suite.check(bool((bitexact.entry_status(keypoints) == 0).all())
                and int(keypoints.scale.min()) >= 76 and int(keypoints.scale.max()) <= 180,
                "detector keypoints out of range")

    for name in detector.LAYOUTS:
        layout = detector.layout(name)
        suite.check(len(layout) == 800 and bool((bitexact.entry_status(layout) == 0).all()),
                    f"layout {name}: count or range")
    lines = detector.layout("lines")
    suite.check(sorted(set((lines.y16 // 16).tolist())) == [60, 180, 300, 420], "lines rows")
    suite.check(bool((detector.layout("right_edge").x16 == 639 * 16 + 8).all()), "right edge")
    sparse = detector.layout("sparse_dense")
    suite.check(int((sparse.x16 == 9600).sum()) == 5, "sparse keypoints at x = 600")
    cluster = detector.layout("cluster").subset(np.arange(4))
    angle = bitexact.angle_degrees(bitexact.process_list(detector.cluster_frame(), cluster).angle)
    suite.check(bool((np.abs(angle - 45.0) < 1.0).all()), f"cluster angle {angle.tolist()}")


# ================================================================================================
# Vector writer
# ================================================================================================
def read_hex(path: pathlib.Path) -> list[list[str]]:
    """Rows of a vector file without comments and separators."""
    rows = []
    for line in path.read_text().splitlines():
        if line.startswith("//") or not line.strip():
            continue
        rows.append([field for field in line.split() if field != "|"])
    return rows


def test_vectors(suite: Suite) -> None:
    """Vector files read back: records and cell values recomputed from the job fields."""
    with tempfile.TemporaryDirectory() as folder:
        out = pathlib.Path(folder)
        with contextlib.redirect_stdout(io.StringIO()):
            code = vectors.main(["--out", folder, "--seed", "3", "--keypoints", "40",
                                 "--status-cases"])
        suite.check(code == 0, "vector writer exit code")
        image, keypoints = vectors.make_inputs(3, 40, "detector")
        keypoints = Keypoints.concat([vectors.status_cases(), keypoints])
        result = bitexact.process_list(image, keypoints, 0, 1)

        records = np.array([[int(v, 16) for v in row] for row in read_hex(out / "records.hex")])
        suite.check(np.array_equal(records, result.words), "records.hex differs from the model")

        jobs = np.array([[int(v, 16) for v in row] for row in read_hex(out / "cell_jobs.hex")])
        integral = np.array([[int(v, 16) for v in row] for row in read_hex(out / "integral.hex")])
        frame_back = np.array([[int(v, 16) for v in row] for row in read_hex(out / "frame.hex")])
        suite.check(np.array_equal(frame_back, image), "frame.hex differs")
        cells = bitexact.cell_values(integral, jobs[:, 2], jobs[:, 3], jobs[:, 4],
                                     bitexact.sign_extend(jobs[:, 5], 16),
                                     bitexact.sign_extend(jobs[:, 6], 16), jobs[:, 1])
        suite.check(np.array_equal(bitexact.to_unsigned(cells.values, 18), jobs[:, 7:11]),
                    "cell_jobs.hex values differ from a recomputation")
        stream = [int(row[0], 16) for row in read_hex(out / "packets.hex")]
        suite.check(stream == result.packets(0, 1), "packets.hex differs")
        statuses = [int(row[5], 16) for row in read_hex(out / "keypoints.hex")]
        suite.check(statuses[:6] == [1, 1, 2, 0, 0, 2], f"status cases {statuses[:6]}")

    # Second jobs and the first-row case
    with tempfile.TemporaryDirectory() as folder:
        out = pathlib.Path(folder)
        with contextlib.redirect_stdout(io.StringIO()):
            code = vectors.main(["--out", folder, "--seed", "3", "--keypoints", "800",
                                 "--status-cases", "--secondary"])
        suite.check(code == 0, "vector writer exit code with second jobs")
        image, keypoints = vectors.make_inputs(3, 800, "detector")
        keypoints = Keypoints.concat([vectors.status_cases(), vectors.SECOND_CASE, keypoints])
        result = bitexact.process_list(vectors.second_case(image), keypoints, 0, 1,
                                       secondary=True)
        records = np.array([[int(v, 16) for v in row] for row in read_hex(out / "records.hex")])
        keys = np.stack([records[:, 3] >> 16, (records[:, 1] >> 8) & 0xFF], axis=1)
        suite.check(np.array_equal(records, result.records()[1])
                    and np.array_equal(keys, keys[np.lexsort((keys[:, 1], keys[:, 0]))])
                    and int((keys[:, 1] == 1).sum()) == 80,
                    "records.hex with second jobs: words, key order or count")
        stream = [int(row[0], 16) for row in read_hex(out / "packets.hex")]
        suite.check(stream[-3:] == [0x03000000 | (len(keypoints) + 80), 1,
                                    80 | (result.second_capped << 16)]
                    and result.second_capped > 0, f"LIST_DONE with second jobs {stream[-3:]}")
        order = np.array([[int(v, 16) for v in row] for row in read_hex(out / "o_order.hex")])
        case = order[order[:, 0] == 6]
        suite.check(np.array_equal(order[:, 0], result.o_order) and len(case) == 1
                    and case[0, 3:].tolist() == [1, 204, 192, 192],
                    f"o_order.hex: first-row case {case.tolist()}")
        jobs = np.array([[int(v, 16) for v in row] for row in read_hex(out / "cell_jobs.hex")])
        suite.check(len(jobs) == 16 * (len(result.valid) + 80)
                    and np.array_equal(bitexact.to_unsigned(
                        result.second_descriptor.cells.values, 18), jobs[-16 * 80:, 7:11]),
                    "cell_jobs.hex: second jobs")


# ================================================================================================
# Enumeration and quality
# ================================================================================================
def test_enumeration(suite: Suite) -> None:
    """Window and mapping enumeration passes, and fails on two mutated mappings."""
    for arguments, should_pass in (([], True), (["--row-step", "2"], False),
                                   (["--stripe-rows", "43"], False)):
        text = io.StringIO()
        with contextlib.redirect_stdout(text):
            code = enumerate_windows.main(arguments)
        lines = text.getvalue().splitlines()
        label = " ".join(arguments) or "design mapping"
        if should_pass:
            for line in lines[:-1]:
                if not line.startswith("  "):
                    info(line)
            info(f"enumeration closed with: {lines[-1]}")
        else:
            failures = sum(1 for line in lines if line.startswith("FAIL"))
            info(f"{label}: exit {code}, {failures} failed checks ({lines[-1]})")
        suite.check((code == 0) == should_pass,
                    f"enumeration with {label}: exit code {code}")


def test_quality_short(suite: Suite) -> None:
    """Short quality run: one seed, rotations 0 and 30, 300 keypoints, first and second
    descriptors."""
    text = io.StringIO()
    with contextlib.redirect_stdout(text):
        code = quality.main(["--seeds", "1", "--rotations", "0", "30", "--keypoints", "300"])
    lines = text.getvalue().splitlines()
    for line in lines:
        if line.startswith(("orientation within", "nearest-neighbour", "second orientation",
                            "second nearest", "second windows before")):
            info(line)
    suite.check(code == 0, "short quality run missed a target")


def main() -> int:
    """Run every test."""
    start = time.perf_counter()
    suite = Suite()
    for test in (test_tables, test_package, test_haar_direct, test_integral_modular,
                 test_cordic, test_flat, test_edges, test_second_window,
                 test_second_descriptors, test_cell_word, test_ranges,
                 test_normalize, test_status_and_records, test_models_agree,
                 test_frames_detector_layouts, test_vectors, test_enumeration,
                 test_quality_short):
        suite.run(test)
    print(f"  total {time.perf_counter() - start:.1f} s")
    print(f"{suite.passed} passed, {suite.failed} failed")
    return 0 if suite.failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
