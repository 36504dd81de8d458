# ------------------------------------------------------------------------------------------------
# surf_bitexact.py : bit-exact model of the engine datapath
# ------------------------------------------------------------------------------------------------
"""Bit-exact model of the engine (Specification, section Algorithm in fixed point).

Every integer the RTL computes is computed here with int64 NumPy arrays, one keypoint, cell or
sample a row, so that a whole list of 800 keypoints runs in about a second.
"""

from __future__ import annotations

import math
from dataclasses import dataclass

import numpy as np

from model.keypoints import Keypoints

# ================================================================================================
# Constants (surf_pkg)
# ================================================================================================
FRAME_WIDTH = 640
FRAME_HEIGHT = 480
INTEGRAL_BITS = 18
INTEGRAL_MODULUS = 1 << INTEGRAL_BITS
ANGLE_CODES = 65536
ORIENT_BINS = 72
ORIENT_WINDOW = 12
ORIENT_SAMPLES = 109
CELLS = 16
CELL_SAMPLES = 81
DESCRIPTOR_BYTES = 64
ROTATION_STEPS = 1024
TRIG_BITS = 14
CELL_VALUE_BITS = 18
KEYPOINTS_MAX = 800
SCALE_CODE_MIN = 76
SCALE_CODE_MAX = 180
POSITION_X_LIMIT = FRAME_WIDTH * 16
POSITION_Y_LIMIT = FRAME_HEIGHT * 16
PARTIAL_SLOTS = 192
SECONDS_MAX = 80                 # second descriptors a list (release 2)
CELL_WORD_MANTISSA_BITS = 12     # partial store cell word option (release 2)
CELL_WORD_SHIFT_MAX = 7
CELL_WORDS = (None, "floor", "round")

STRIPE_BANKS = 29
STRIPE_ROWS = 44
STRIPE_WORDS_PER_ROW = 23
STRIPE_DEPTH = STRIPE_ROWS * STRIPE_WORDS_PER_ROW

STATUS_OK = 0x00
STATUS_POSITION = 0x01
STATUS_SCALE = 0x02
STATUS_OVER_LIMIT = 0x03
STATUS_FRAME_NA = 0x04
STATUS_DUPLICATE = 0x05
STATUS_ABORTED = 0x06
STATUS_NO_GRADIENT = 0x07
STATUS_TRUNCATED = 0x08
STATUS_NAMES = {
    STATUS_OK: "OK", STATUS_POSITION: "POSITION", STATUS_SCALE: "SCALE",
    STATUS_OVER_LIMIT: "OVER_LIMIT", STATUS_FRAME_NA: "FRAME_NA", STATUS_DUPLICATE: "DUPLICATE",
    STATUS_ABORTED: "ABORTED", STATUS_NO_GRADIENT: "NO_GRADIENT", STATUS_TRUNCATED: "TRUNCATED",
}

PACKET_RECORD = 0x02
PACKET_LIST_DONE = 0x03
RECORD_WORDS = 20
FLAG_SECONDARY = 0x01


# ================================================================================================
# Integer helpers
# ================================================================================================
def round_half_up(values: np.ndarray) -> np.ndarray:
    """``round(v) = floor(v + 0.5)`` of the specification, for table construction.

    Raises when a value lies within 1e-9 of a rounding tie, where the float evaluation of the
    table entry could go either way on another machine.
    """
    values = np.asarray(values, dtype=np.float64)
    shifted = values + 0.5
    distance = np.abs(shifted - np.round(shifted))
    if np.any(distance < 1e-9):
        raise ArithmeticError("table entry too close to a rounding tie")
    return np.floor(shifted).astype(np.int64)


def bitlen(values: np.ndarray) -> np.ndarray:
    """Number of bits of non-negative integers below 2^53, ``bitlen(0) = 0``."""
    values = np.asarray(values, dtype=np.int64)
    if np.any(values < 0):
        raise ValueError("bitlen of a negative value")
    return np.frexp(values.astype(np.float64))[1].astype(np.int64)


def sign_extend(values: np.ndarray, bits: int) -> np.ndarray:
    """Two's complement value of the low ``bits`` bits."""
    half = 1 << (bits - 1)
    return ((np.asarray(values, dtype=np.int64) + half) & ((1 << bits) - 1)) - half


def to_unsigned(values: np.ndarray, bits: int) -> np.ndarray:
    """Low ``bits`` bits of two's complement values, as the RTL holds them."""
    return np.asarray(values, dtype=np.int64) & ((1 << bits) - 1)


# ================================================================================================
# Tables
# ================================================================================================
def _orient_offsets() -> tuple[np.ndarray, np.ndarray]:
    grid_j, grid_i = np.mgrid[-5:6, -5:6]
    keep = grid_i ** 2 + grid_j ** 2 < 36
    return grid_i[keep].astype(np.int64), grid_j[keep].astype(np.int64)


ORIENT_I, ORIENT_J = _orient_offsets()
ORIENT_WEIGHTS = round_half_up(255.0 * np.exp(-(ORIENT_I ** 2 + ORIENT_J ** 2) / 12.5))


def _cell_offsets() -> tuple[np.ndarray, np.ndarray]:
    grid_l, grid_k = np.mgrid[-4:5, -4:5]
    return grid_k.reshape(-1).astype(np.int64), grid_l.reshape(-1).astype(np.int64)


CELL_K, CELL_L = _cell_offsets()
CELL_SAMPLE_WEIGHTS = round_half_up(255.0 * np.exp(-(CELL_K ** 2 + CELL_L ** 2) / 12.5))
CELL_IC = np.arange(CELLS, dtype=np.int64) % 4
CELL_JC = np.arange(CELLS, dtype=np.int64) // 4
CELL_WEIGHTS = round_half_up(255.0 * np.exp(-((CELL_IC - 1.5) ** 2 + (CELL_JC - 1.5) ** 2) / 4.5))

CORDIC_STEPS = 16
CORDIC_ANGLES = tuple(int(v) for v in round_half_up(
    [math.atan(2.0 ** -i) * 65536.0 / (2.0 * math.pi) for i in range(CORDIC_STEPS)]))


def _trig_table() -> tuple[np.ndarray, np.ndarray]:
    phase = 2.0 * np.pi * np.arange(ROTATION_STEPS) / ROTATION_STEPS
    cosine = np.cos(phase) * (1 << TRIG_BITS)
    sine = np.sin(phase) * (1 << TRIG_BITS)
    return round_half_up(cosine), round_half_up(sine)


COSINE_TABLE, SINE_TABLE = _trig_table()


def _rsqrt_table() -> np.ndarray:
    index = np.arange(256, 1024, dtype=np.int64)
    table = round_half_up((1 << 20) / np.sqrt(index.astype(np.float64)))
    # Exact check of round(2^20 / sqrt(idx)): (2R - 1)^2 idx <= 2^42 < (2R + 1)^2 idx
    low = (2 * table - 1) ** 2 * index
    high = (2 * table + 1) ** 2 * index
    if np.any(low > (1 << 42)) or np.any(high <= (1 << 42)):
        raise ArithmeticError("reciprocal square root table is not correctly rounded")
    return table


RSQRT_TABLE = _rsqrt_table()   # entry idx - 256


# ================================================================================================
# Integral image and corner reads
# ================================================================================================
def integral_image(frame: np.ndarray) -> np.ndarray:
    """True integral ``S(c, r)`` of an 8-bit frame, indexed ``[r, c]``.

    Specification, section Algorithm in fixed point, Integral image.
    """
    frame = np.asarray(frame, dtype=np.int64)
    if frame.shape != (FRAME_HEIGHT, FRAME_WIDTH):
        raise ValueError(f"frame must be {FRAME_HEIGHT} x {FRAME_WIDTH}")
    return frame.cumsum(axis=0).cumsum(axis=1)


def stripe_integral(frame: np.ndarray, origin_column: int = -1,
                    origin_row: int = -1) -> np.ndarray:
    """Integral as a builder stores it, modulo 2^18, restarted at ``(c0, r0)``.

    Entries at ``c <= c0`` or ``r <= r0`` are not written by such a builder and read as 0.
    Specification, section Algorithm in fixed point, Integral image.
    """
    frame = np.asarray(frame, dtype=np.int64).copy()
    if origin_column >= 0:
        frame[:, :origin_column + 1] = 0
    if origin_row >= 0:
        frame[:origin_row + 1, :] = 0
    return integral_image(frame) & (INTEGRAL_MODULUS - 1)


def read_corner(integral: np.ndarray, column: np.ndarray, row: np.ndarray) -> np.ndarray:
    """Clamped corner read: 0 left of or above the frame, last column or row beyond it."""
    column = np.asarray(column, dtype=np.int64)
    row = np.asarray(row, dtype=np.int64)
    inside = (column >= 0) & (row >= 0)
    c = np.clip(column, 0, FRAME_WIDTH - 1)
    r = np.clip(row, 0, FRAME_HEIGHT - 1)
    return np.where(inside, integral[r, c], 0)


def haar(integral: np.ndarray, u: np.ndarray, v: np.ndarray, half: np.ndarray,
         modular: bool = True) -> tuple[np.ndarray, np.ndarray]:
    """Haar responses ``(dx, dy)`` of half size ``h`` at grid points ``(u, v)``.

    With ``modular`` the integral holds values modulo 2^18 and each response is sign extended
    from 18 bits, as the RTL does; without it the true integral is used.
    Specification, section Algorithm in fixed point, Haar response.
    """
    u = np.asarray(u, dtype=np.int64)
    v = np.asarray(v, dtype=np.int64)
    half = np.asarray(half, dtype=np.int64)
    left, middle, right = u - 1 - half, u - 1, u - 1 + half
    top, centre, bottom = v - 1 - half, v - 1, v - 1 + half

    s_lt = read_corner(integral, left, top)
    s_mt = read_corner(integral, middle, top)
    s_rt = read_corner(integral, right, top)
    s_ln = read_corner(integral, left, centre)
    s_rn = read_corner(integral, right, centre)
    s_lb = read_corner(integral, left, bottom)
    s_mb = read_corner(integral, middle, bottom)
    s_rb = read_corner(integral, right, bottom)

    box_right = s_rb - s_mb - s_rt + s_mt
    box_left = s_mb - s_lb - s_mt + s_lt
    box_lower = s_rb - s_lb - s_rn + s_ln
    box_upper = s_rn - s_ln - s_rt + s_lt
    dx = box_right - box_left
    dy = box_lower - box_upper
    if modular:
        dx = sign_extend(dx, INTEGRAL_BITS)
        dy = sign_extend(dy, INTEGRAL_BITS)
    return dx, dy


# ================================================================================================
# Fixed-point arctangent
# ================================================================================================
def atan2q(y: np.ndarray, x: np.ndarray) -> np.ndarray:
    """16-step vectoring CORDIC, 65,536 codes a turn, 0 for ``(0, 0)``.

    Specification, section Algorithm in fixed point, Fixed-point arctangent.
    """
    return cordic(y, x)[0]


def cordic(y: np.ndarray, x: np.ndarray) -> tuple[np.ndarray, int]:
    """``atan2q`` and the largest ``|X|`` or ``|Y|`` reached by any step."""
    y = np.asarray(y, dtype=np.int64)
    x = np.asarray(x, dtype=np.int64)
    n = bitlen(np.maximum(np.abs(x), np.abs(y)))
    if np.any(n > 24):
        raise ValueError("atan2q input wider than 24 bits")
    gain = np.left_shift(np.int64(1), 24 - n)
    cx = x * gain
    cy = y * gain

    # Half-plane
    negative = cx < 0
    cx = np.where(negative, -cx, cx)
    cy = np.where(negative, -cy, cy)
    z = np.where(negative, 32768, 0).astype(np.int64)
    largest = int(max(np.abs(cx).max(initial=0), np.abs(cy).max(initial=0)))

    # Rotations
    for i, step in enumerate(CORDIC_ANGLES):
        down = cy >= 0
        shifted_x = cx >> i
        shifted_y = cy >> i
        cx, cy = (np.where(down, cx + shifted_y, cx - shifted_y),
                  np.where(down, cy - shifted_x, cy + shifted_x))
        z = np.where(down, z + step, z - step)
        largest = max(largest, int(np.abs(cx).max(initial=0)), int(np.abs(cy).max(initial=0)))
    return np.where(n == 0, 0, z & (ANGLE_CODES - 1)), largest


# ================================================================================================
# Orientation
# ================================================================================================
@dataclass
class OrientationResult:
    """Orientation of N keypoints and every intermediate value (one row a keypoint).

    Specification, section Algorithm in fixed point, Orientation.
    """

    half: np.ndarray          # ho
    u: np.ndarray             # (N, 109) grid points
    v: np.ndarray
    dx: np.ndarray            # (N, 109) Haar responses
    dy: np.ndarray
    px: np.ndarray            # (N, 109) weighted responses
    py: np.ndarray
    sample_angle: np.ndarray  # (N, 109) atan2q(py, px)
    sample_bin: np.ndarray    # (N, 109) 0..71
    bin_x: np.ndarray         # (N, 72) BX
    bin_y: np.ndarray
    total: np.ndarray         # T
    window_x: np.ndarray      # (N, 72) WX
    window_y: np.ndarray
    shift: np.ndarray         # sh
    magnitude: np.ndarray     # (N, 72) m
    first: np.ndarray         # k1
    second: np.ndarray        # k2, -1 when no separate local maximum exists
    angle: np.ndarray
    angle_second: np.ndarray  # 0 when no separate local maximum exists
    second_valid: np.ndarray
    zero_vector: np.ndarray


def orient(integral: np.ndarray, x16: np.ndarray, y16: np.ndarray,
           scale: np.ndarray) -> OrientationResult:
    """Dominant orientation of valid keypoints from the stored integral (mod 2^18).

    Specification, section Algorithm in fixed point, Orientation.
    """
    x16 = np.asarray(x16, dtype=np.int64)[:, None]
    y16 = np.asarray(y16, dtype=np.int64)[:, None]
    sc = np.asarray(scale, dtype=np.int64)[:, None]
    count = x16.shape[0]

    # Samples
    half = (2 * sc + 32) >> 6
    u = (4 * x16 + sc * ORIENT_I[None, :] + 32) >> 6
    v = (4 * y16 + sc * ORIENT_J[None, :] + 32) >> 6
    dx, dy = haar(integral, u, v, half)
    px = (dx * ORIENT_WEIGHTS[None, :]) >> 6
    py = (dy * ORIENT_WEIGHTS[None, :]) >> 6
    sample_angle = atan2q(py, px)
    sample_bin = (ORIENT_BINS * sample_angle) >> 16

    # Bins
    flat = (np.arange(count)[:, None] * ORIENT_BINS + sample_bin).reshape(-1)
    size = count * ORIENT_BINS
    bin_x = _integer_bincount(flat, px.reshape(-1), size).reshape(count, ORIENT_BINS)
    bin_y = _integer_bincount(flat, py.reshape(-1), size).reshape(count, ORIENT_BINS)
    total = (np.abs(px) + np.abs(py)).sum(axis=1)

    # Windows
    window_x = _window_sums(bin_x)
    window_y = _window_sums(bin_y)
    shift = np.maximum(0, bitlen(total) - 17)
    ax = window_x >> shift[:, None]
    ay = window_y >> shift[:, None]
    magnitude = ax * ax + ay * ay

    # Peak
    first = np.argmax(magnitude, axis=1)
    rows = np.arange(count)
    peak = magnitude[rows, first]
    zero_vector = peak == 0
    angle = np.where(zero_vector, 0,
                     atan2q(window_y[rows, first], window_x[rows, first]))

    # Second window
    before = np.roll(magnitude, 1, axis=1)
    after = np.roll(magnitude, -1, axis=1)
    local = (magnitude > before) & (magnitude >= after)
    distance = np.abs(np.arange(ORIENT_BINS)[None, :] - first[:, None])
    distance = np.minimum(distance, ORIENT_BINS - distance)
    candidate = local & (distance >= ORIENT_WINDOW)
    masked = np.where(candidate, magnitude, -1)
    second = np.argmax(masked, axis=1)
    has_second = candidate[rows, second]
    second = np.where(has_second, second, -1)
    pick = np.maximum(second, 0)
    second_magnitude = np.where(has_second, magnitude[rows, pick], 0)
    second_valid = has_second & (25 * second_magnitude >= 16 * peak) & (peak > 0)
    angle_second = np.where(has_second,
                            atan2q(window_y[rows, pick], window_x[rows, pick]), 0)

    return OrientationResult(half[:, 0], u, v, dx, dy, px, py, sample_angle, sample_bin,
                             bin_x, bin_y, total, window_x, window_y, shift, magnitude, first,
                             second, angle, angle_second, second_valid, zero_vector)


def _integer_bincount(index: np.ndarray, weights: np.ndarray, size: int) -> np.ndarray:
    """Exact integer bin sums (float64 is exact below 2^53)."""
    sums = np.bincount(index, weights=weights.astype(np.float64), minlength=size)
    return np.rint(sums).astype(np.int64)


def _window_sums(bins: np.ndarray) -> np.ndarray:
    """Sums of 12 consecutive bins, circular, for each of the 72 start bins."""
    wrapped = np.concatenate([bins, bins[:, :ORIENT_WINDOW - 1]], axis=1)
    running = np.concatenate([np.zeros((bins.shape[0], 1), dtype=np.int64),
                              np.cumsum(wrapped, axis=1)], axis=1)
    return running[:, ORIENT_WINDOW:ORIENT_WINDOW + ORIENT_BINS] - running[:, :ORIENT_BINS]


# ================================================================================================
# Descriptor
# ================================================================================================
def rotation_step(angle: np.ndarray) -> np.ndarray:
    """Rotation step ``t`` of an angle code, 1,024 steps a turn."""
    return ((np.asarray(angle, dtype=np.int64) + 32) >> 6) & (ROTATION_STEPS - 1)


def cell_grid(x16: np.ndarray, y16: np.ndarray, scale: np.ndarray, cosine: np.ndarray,
              sine: np.ndarray, cell: np.ndarray) -> tuple[np.ndarray, np.ndarray]:
    """Grid points ``(u, v)`` of the 81 samples of each cell job, shape (M, 81).

    Specification, section Algorithm in fixed point, Descriptor, steps 3 and 4.
    """
    x16 = np.asarray(x16, dtype=np.int64)[:, None]
    y16 = np.asarray(y16, dtype=np.int64)[:, None]
    sc = np.asarray(scale, dtype=np.int64)[:, None]
    cosine = np.asarray(cosine, dtype=np.int64)[:, None]
    sine = np.asarray(sine, dtype=np.int64)[:, None]
    cell = np.asarray(cell, dtype=np.int64)[:, None]
    along = 10 * (cell % 4) - 15 + 2 * CELL_K[None, :]
    across = 10 * (cell // 4) - 15 + 2 * CELL_L[None, :]
    scaled_cos = sc * cosine
    scaled_sin = sc * sine
    offset_x = along * scaled_cos - across * scaled_sin
    offset_y = along * scaled_sin + across * scaled_cos
    u = (x16 * (1 << 17) + offset_x + (1 << 20)) >> 21
    v = (y16 * (1 << 17) + offset_y + (1 << 20)) >> 21
    return u, v


@dataclass
class CellJobs:
    """Fields of ``cell_job_t`` for the 16 cells of each keypoint, keypoint-major."""

    slot: np.ndarray
    cell: np.ndarray
    x16: np.ndarray
    y16: np.ndarray
    scale: np.ndarray
    cosine: np.ndarray
    sine: np.ndarray


def cell_jobs(x16: np.ndarray, y16: np.ndarray, scale: np.ndarray, angle: np.ndarray,
              slot: np.ndarray | None = None) -> CellJobs:
    """Cell jobs of keypoints with their angle codes; the slot defaults to the keypoint's
    position modulo 192 (Specification, section Algorithm in fixed point, Descriptor, step 2)."""
    x16 = np.asarray(x16, dtype=np.int64)
    count = len(x16)
    if slot is None:
        slot = np.arange(count) % PARTIAL_SLOTS
    step = rotation_step(angle)
    repeat = np.repeat(np.arange(count), CELLS)
    return CellJobs(np.asarray(slot, dtype=np.int64)[repeat], np.tile(np.arange(CELLS), count),
                    x16[repeat], np.asarray(y16, dtype=np.int64)[repeat],
                    np.asarray(scale, dtype=np.int64)[repeat], COSINE_TABLE[step][repeat],
                    SINE_TABLE[step][repeat])


@dataclass
class CellResult:
    """Samples and sums of M cell jobs (Specification, section Descriptor, steps 3 to 9)."""

    u: np.ndarray        # (M, 81)
    v: np.ndarray
    dx: np.ndarray
    dy: np.ndarray
    ra: np.ndarray       # rotated responses
    rb: np.ndarray
    sums: np.ndarray     # (M, 4) SA, SB, UA, UB
    values: np.ndarray   # (M, 4) V, 18 bits signed


def cell_values(integral: np.ndarray, x16: np.ndarray, y16: np.ndarray, scale: np.ndarray,
                cosine: np.ndarray, sine: np.ndarray, cell: np.ndarray) -> CellResult:
    """The four 18-bit values of each cell job, from the fields of ``cell_job_t``.

    Specification, section Algorithm in fixed point, Descriptor.
    """
    sc = np.asarray(scale, dtype=np.int64)
    cosine = np.asarray(cosine, dtype=np.int64)[:, None]
    sine = np.asarray(sine, dtype=np.int64)[:, None]
    cell = np.asarray(cell, dtype=np.int64)
    half = ((sc + 32) >> 6)[:, None]

    u, v = cell_grid(x16, y16, sc, cosine[:, 0], sine[:, 0], cell)
    dx, dy = haar(integral, u, v, half)
    ra = (dx * cosine + dy * sine + (1 << 13)) >> 14
    rb = (dy * cosine - dx * sine + (1 << 13)) >> 14
    wa = ra * CELL_SAMPLE_WEIGHTS[None, :]
    wb = rb * CELL_SAMPLE_WEIGHTS[None, :]
    sums = np.stack([wa.sum(axis=1), wb.sum(axis=1),
                     np.abs(wa).sum(axis=1), np.abs(wb).sum(axis=1)], axis=1)
    weight = CELL_WEIGHTS[cell][:, None]
    values = (sums * weight + (1 << 16)) >> 17
    return CellResult(u, v, dx, dy, ra, rb, sums, values)


@dataclass
class Normalized:
    """Normalizer results for N descriptors (Specification, section Descriptor, steps 10, 11)."""

    square_sum: np.ndarray   # Q
    exponent: np.ndarray     # e
    index: np.ndarray        # idx, 256..1023 (0 when Q = 0)
    reciprocal: np.ndarray   # R (0 when Q = 0)
    data: np.ndarray         # (N, 64) signed bytes
    zero: np.ndarray         # Q = 0


def normalize(values: np.ndarray) -> Normalized:
    """Signed descriptor bytes from the 64 cell values of each descriptor.

    Specification, section Algorithm in fixed point, Descriptor, steps 10 and 11.
    """
    values = np.asarray(values, dtype=np.int64)
    square_sum = (values * values).sum(axis=1)
    zero = square_sum == 0
    n = bitlen(square_sum)
    exponent = np.where(zero, 0, (n - 1) >> 1)
    index = np.where(zero, 0, (square_sum << 8) >> (2 * exponent))
    reciprocal = np.where(zero, 0, RSQRT_TABLE[np.clip(index - 256, 0, 767)])
    rounding = np.left_shift(np.int64(1), 7 + exponent)[:, None]
    data = (values * reciprocal[:, None] + rounding) >> (8 + exponent)[:, None]
    data = np.where(zero[:, None], 0, np.clip(data, -127, 127))
    return Normalized(square_sum, exponent, index, reciprocal, data, zero)


@dataclass
class DescriptorResult:
    """Cells and bytes of N descriptors (Specification, section Descriptor)."""

    step: np.ndarray         # t
    cosine: np.ndarray       # C
    sine: np.ndarray         # S
    jobs: CellJobs           # N * 16 cell jobs, keypoint-major, cell index minor
    cells: CellResult        # results of the jobs, in the same order
    values: np.ndarray       # (N, 64) V in element order 4c + n, as the normalizer reads them
    normalized: Normalized


def cell_word(values: np.ndarray, mode: str | None) -> np.ndarray:
    """Cell values as the normalizer reads them back from a shorter partial store word.

    With ``mode`` None the 18-bit values are stored as they are. Otherwise the four values of a
    cell share one shift ``sh = max(0, bitlen(max |V|) - 11)`` and each keeps a 12-bit signed
    mantissa, ``V >> sh`` (``"floor"``) or ``(V + 2^(sh-1)) >> sh`` limited to 2,047
    (``"round"``); the value read is the mantissa shifted back, ``mantissa << sh``.
    Specification, section Algorithm in fixed point, Descriptor, step 10.
    """
    values = np.asarray(values, dtype=np.int64)
    if mode is None:
        return values
    if mode not in CELL_WORDS:
        raise ValueError(f"cell word {mode!r} is none of {CELL_WORDS}")
    cells = values.reshape(-1, 4)
    largest = np.abs(cells).max(axis=1)
    shift = np.maximum(0, bitlen(largest) - (CELL_WORD_MANTISSA_BITS - 1))[:, None]
    if mode == "floor":
        mantissa = cells >> shift
    else:
        half = np.where(shift > 0, np.left_shift(np.int64(1), np.maximum(shift - 1, 0)), 0)
        mantissa = np.minimum((cells + half) >> shift, (1 << (CELL_WORD_MANTISSA_BITS - 1)) - 1)
    return (mantissa << shift).reshape(values.shape)


def describe(integral: np.ndarray, x16: np.ndarray, y16: np.ndarray, scale: np.ndarray,
             angle: np.ndarray, cell_mode: str | None = None) -> DescriptorResult:
    """Descriptors of valid keypoints with their angle codes; ``cell_mode`` is the partial
    store word (``cell_word``).

    Specification, section Algorithm in fixed point, Descriptor.
    """
    count = len(np.atleast_1d(x16))
    step = rotation_step(angle)
    jobs = cell_jobs(x16, y16, scale, angle)
    cells = cell_values(integral, jobs.x16, jobs.y16, jobs.scale, jobs.cosine, jobs.sine,
                        jobs.cell)
    values = cell_word(cells.values, cell_mode).reshape(count, CELLS * 4)
    return DescriptorResult(step, COSINE_TABLE[step], SINE_TABLE[step], jobs, cells, values,
                            normalize(values))


# ================================================================================================
# Status checks, records and packets
# ================================================================================================
def entry_status(keypoints: Keypoints) -> np.ndarray:
    """Arrival status of each list entry: OVER_LIMIT, then POSITION, then SCALE, else OK.

    Specification, section Data formats, Status codes.
    """
    entry = np.arange(len(keypoints))
    status = np.full(len(keypoints), STATUS_OK, dtype=np.int64)
    scale_bad = (keypoints.scale < SCALE_CODE_MIN) | (keypoints.scale > SCALE_CODE_MAX)
    status[scale_bad] = STATUS_SCALE
    position_bad = (keypoints.x16 >= POSITION_X_LIMIT) | (keypoints.y16 >= POSITION_Y_LIMIT)
    status[position_bad] = STATUS_POSITION
    status[entry >= KEYPOINTS_MAX] = STATUS_OVER_LIMIT
    return status


def record_words(identifier: np.ndarray, frame_number: int, camera: int, flags: np.ndarray,
                 status: np.ndarray, scale: np.ndarray, x16: np.ndarray, y16: np.ndarray,
                 angle: np.ndarray, list_index: np.ndarray, data: np.ndarray) -> np.ndarray:
    """The 20 words of each 80-byte record, shape (N, 20), uint32 values in int64.

    Specification, section Data formats, Descriptor record.
    """
    count = len(np.atleast_1d(identifier))

    def field(value: np.ndarray, bits: int) -> np.ndarray:
        return np.broadcast_to(np.asarray(value, dtype=np.int64), (count,)) & ((1 << bits) - 1)

    words = np.zeros((count, RECORD_WORDS), dtype=np.int64)
    words[:, 0] = field(identifier, 16) | (field(frame_number, 16) << 16)
    words[:, 1] = (field(camera, 8) | (field(flags, 8) << 8) | (field(status, 8) << 16)
                   | (field(scale, 8) << 24))
    words[:, 2] = field(x16, 16) | (field(y16, 16) << 16)
    words[:, 3] = field(angle, 16) | (field(list_index, 16) << 16)
    data = np.asarray(data, dtype=np.int64).reshape(count, 16, 4) & 0xFF
    words[:, 4:] = (data[:, :, 0] | (data[:, :, 1] << 8) | (data[:, :, 2] << 16)
                    | (data[:, :, 3] << 24))
    return words


def record_packet_header() -> int:
    """Header word of a RECORD packet (Specification, section Data formats)."""
    return (PACKET_RECORD << 24) | RECORD_WORDS


def list_done_packet(camera: int, count: int, frame_number: int, seconds: int | None = None,
                     capped: int = 0) -> list[int]:
    """The words of a LIST_DONE packet: two in release 1 (``seconds`` None), three in release 2
    with the second records sent and the second windows capped in word 2.

    Specification, section Data formats, List done.
    """
    words = [(PACKET_LIST_DONE << 24) | ((camera & 3) << 16) | (count & 0xFFFF),
             frame_number & 0xFFFF]
    if seconds is not None:
        words.append((seconds & 0xFFFF) | ((capped & 0xFFFF) << 16))
    return words


# ================================================================================================
# Second descriptors (release 2)
# ================================================================================================
def orient_bottom_row(y16: np.ndarray, scale: np.ndarray, clamp: bool = False) -> np.ndarray:
    """Bottom row of the orientation window: the keypoint's O bucket.

    The release 2 lane keys its O buckets by the row before clamping (at most 499, within the
    512 buckets); release 1's lane clamps it to the frame (``clamp``). Specification, section
    Lane scheduling, builders and normalizer, O stage, and section Budgets, Release 2 lane.
    """
    y16 = np.asarray(y16, dtype=np.int64)
    scale = np.asarray(scale, dtype=np.int64)
    bottom = ((4 * y16 + 5 * scale + 32) >> 6) - 1 + ((2 * scale + 32) >> 6)
    return np.clip(bottom, 0, FRAME_HEIGHT - 1) if clamp else bottom


def first_row(y16: np.ndarray, scale: np.ndarray, angle: np.ndarray) -> np.ndarray:
    """First row of a descriptor job, the smallest top row of its 16 cells, before clamping:
    ``((y16 2^17 + 2^20 - 23 (|sc S| + |sc C|)) >> 21) - 1 - hd``.

    Specification, section Lane scheduling, builders and normalizer, Row bounds.
    """
    scale = np.asarray(scale, dtype=np.int64)
    step = rotation_step(angle)
    reach = np.abs(scale * SINE_TABLE[step]) + np.abs(scale * COSINE_TABLE[step])
    return ((np.asarray(y16, dtype=np.int64) * (1 << 17) + (1 << 20) - 23 * reach) >> 21) \
        - 1 - ((scale + 32) >> 6)


def o_stage_order(keypoints: Keypoints, entries: np.ndarray) -> np.ndarray:
    """The entries given in the order in which the lane's O stage takes their orientation
    results: O buckets by the unclamped bottom row ascending, and within a bucket the last
    entry listed first, since the load pushes each entry at the head of its bucket.

    Specification, section Lane scheduling, builders and normalizer, O stage.
    """
    entries = np.asarray(entries, dtype=np.int64)
    bucket = orient_bottom_row(keypoints.y16[entries], keypoints.scale[entries])
    return entries[np.lexsort((-entries, bucket))]


def take_seconds(order: np.ndarray, qualified: np.ndarray,
                 cap: int = SECONDS_MAX) -> tuple[np.ndarray, int]:
    """Second jobs under the cap: the first ``cap`` qualified entries of ``order``, in that
    order, and the number of qualified entries capped.

    ``qualified`` is a mask over ``order``. Specification, section Algorithm in fixed point,
    Orientation, step 12.
    """
    chosen = np.asarray(order, dtype=np.int64)[np.asarray(qualified, dtype=bool)]
    return chosen[:cap], max(0, len(chosen) - cap)


@dataclass
class ListResult:
    """Everything the engine returns for one keypoint list.

    First records are one per entry in list order (``words``). With second descriptors, the
    second records follow the order of their entries (``second_entry``), and ``records`` merges
    both in the order the testbenches key them, (entry, flags).
    """

    keypoints: Keypoints
    status: np.ndarray
    valid: np.ndarray               # indices of the entries that were computed
    orientation: OrientationResult  # rows follow ``valid``
    descriptor: DescriptorResult    # rows follow ``valid``
    angle: np.ndarray               # per entry, 0 when rejected
    data: np.ndarray                # (entries, 64) signed bytes
    values: np.ndarray              # (entries, 64) V, 0 when rejected
    words: np.ndarray               # (entries, 20) record words
    secondary: bool = False
    o_order: np.ndarray | None = None         # valid entries in O result order
    qualified: np.ndarray | None = None       # mask over ``o_order``: second window valid
    second_taken: np.ndarray | None = None    # entries with a second job, in O result order
    second_capped: int = 0
    second_entry: np.ndarray | None = None    # entries with a second job, ascending
    second_angle: np.ndarray | None = None
    second_status: np.ndarray | None = None
    second_descriptor: DescriptorResult | None = None   # rows follow ``second_entry``
    second_words: np.ndarray | None = None    # (seconds, 20) record words

    def seconds(self) -> int:
        """Second records of the list."""
        return 0 if self.second_entry is None else len(self.second_entry)

    def records(self) -> tuple[np.ndarray, np.ndarray]:
        """Keys (entry, flags) and record words of every record, sorted by key."""
        entries = len(self.words)
        keys = np.stack([np.arange(entries), np.zeros(entries, dtype=np.int64)], axis=1)
        if not self.seconds():
            return keys, self.words
        second_keys = np.stack([self.second_entry,
                                np.full(self.seconds(), FLAG_SECONDARY)], axis=1)
        keys = np.concatenate([keys, second_keys])
        words = np.concatenate([self.words, self.second_words])
        order = np.lexsort((keys[:, 1], keys[:, 0]))
        return keys[order], words[order]

    def list_done(self, camera: int, frame_number: int,
                  release: int | None = None) -> list[int]:
        """LIST_DONE of the list: the release 2 form (three words) with second descriptors or
        when ``release`` is 2, else two words."""
        if release is None:
            release = 2 if self.secondary else 1
        if release == 1:
            if self.secondary:
                raise ValueError("second descriptors need the release 2 LIST_DONE")
            return list_done_packet(camera, len(self.words), frame_number)
        return list_done_packet(camera, len(self.words) + self.seconds(), frame_number,
                                self.seconds(), self.second_capped)

    def packets(self, camera: int, frame_number: int, release: int | None = None) -> list[int]:
        """RECORD packets in key order (list order in release 1), then LIST_DONE."""
        stream: list[int] = []
        for row in self.records()[1]:
            stream.append(record_packet_header())
            stream.extend(int(w) for w in row)
        stream.extend(self.list_done(camera, frame_number, release))
        return stream


def process_list(frame: np.ndarray, keypoints: Keypoints, camera: int = 0,
                 frame_number: int = 0, integral: np.ndarray | None = None,
                 secondary: bool = False, cap: int = SECONDS_MAX,
                 cell_mode: str | None = None) -> ListResult:
    """Records of one keypoint list on one frame, as the engine sends them.

    Rejected entries echo their fields as received with zero angle and zero bytes. With
    ``secondary`` (SECONDARY_ENABLE), every valid entry whose second window is valid makes a
    second job, the first ``cap`` of them in O result order, each with a second record at its
    own angle. ``cell_mode`` selects the partial store word (``cell_word``).
    Specification, sections Algorithm in fixed point and Data formats.
    """
    if integral is None:
        integral = stripe_integral(frame)
    status = entry_status(keypoints)
    valid = np.flatnonzero(status == STATUS_OK)
    kp = keypoints.subset(valid)
    orientation = orient(integral, kp.x16, kp.y16, kp.scale)
    descriptor = describe(integral, kp.x16, kp.y16, kp.scale, orientation.angle, cell_mode)

    entries = len(keypoints)
    angle = np.zeros(entries, dtype=np.int64)
    angle[valid] = orientation.angle
    data = np.zeros((entries, DESCRIPTOR_BYTES), dtype=np.int64)
    data[valid] = descriptor.normalized.data
    values = np.zeros((entries, DESCRIPTOR_BYTES), dtype=np.int64)
    values[valid] = descriptor.values
    status[valid[descriptor.normalized.zero]] = STATUS_NO_GRADIENT

    words = record_words(keypoints.identifier, frame_number, camera, 0, status,
                         keypoints.scale, keypoints.x16, keypoints.y16, angle,
                         np.arange(entries), data)
    result = ListResult(keypoints, status, valid, orientation, descriptor, angle, data, values,
                        words)
    if not secondary:
        return result

    # Second jobs in O result order, under the cap
    row = np.full(entries, -1, dtype=np.int64)
    row[valid] = np.arange(len(valid))
    order = o_stage_order(keypoints, valid)
    qualified = orientation.second_valid[row[order]]
    taken, capped = take_seconds(order, qualified, cap)
    second_entry = np.sort(taken)
    pick = row[second_entry]
    second_angle = orientation.angle_second[pick]
    second = describe(integral, keypoints.x16[second_entry], keypoints.y16[second_entry],
                      keypoints.scale[second_entry], second_angle, cell_mode)
    second_status = np.where(second.normalized.zero, STATUS_NO_GRADIENT, STATUS_OK)
    second_words = record_words(keypoints.identifier[second_entry], frame_number, camera,
                                FLAG_SECONDARY, second_status, keypoints.scale[second_entry],
                                keypoints.x16[second_entry], keypoints.y16[second_entry],
                                second_angle, second_entry, second.normalized.data)
    result.secondary = True
    result.o_order = order
    result.qualified = qualified
    result.second_taken = taken
    result.second_capped = capped
    result.second_entry = second_entry
    result.second_angle = second_angle
    result.second_status = second_status
    result.second_descriptor = second
    result.second_words = second_words
    return result


def rejected_record(keypoints: Keypoints, status: int, camera: int = 0,
                    frame_number: int = 0) -> np.ndarray:
    """Records of entries rejected with a system status (FRAME_NA, DUPLICATE, ABORTED,
    TRUNCATED): fields echoed, zero angle and zero bytes.

    Specification, section Data formats, Descriptor record.
    """
    entries = len(keypoints)
    return record_words(keypoints.identifier, frame_number, camera, 0, status, keypoints.scale,
                        keypoints.x16, keypoints.y16, 0, np.arange(entries),
                        np.zeros((entries, DESCRIPTOR_BYTES), dtype=np.int64))


# ================================================================================================
# Banked stripe mapping
# ================================================================================================
def stripe_bank(column: np.ndarray, row: np.ndarray, row_step: int = 3) -> np.ndarray:
    """Bank of integral word ``(x, y)``, as ``stripe_bank`` of ``surf_pkg``."""
    return (np.asarray(column, dtype=np.int64) + row_step * np.asarray(row, dtype=np.int64)) \
        % STRIPE_BANKS


def stripe_address(column: np.ndarray, row: np.ndarray, rows: int = STRIPE_ROWS) -> np.ndarray:
    """Address of integral word ``(x, y)`` in its bank, as ``stripe_addr`` of ``surf_pkg``."""
    return (np.asarray(row, dtype=np.int64) % rows) * STRIPE_WORDS_PER_ROW \
        + np.asarray(column, dtype=np.int64) // STRIPE_BANKS


def angle_degrees(angle: np.ndarray) -> np.ndarray:
    """Angle code in degrees, 0 to 360."""
    return np.asarray(angle, dtype=np.float64) * (360.0 / ANGLE_CODES)
