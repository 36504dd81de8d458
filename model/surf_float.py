# ------------------------------------------------------------------------------------------------
# surf_float.py : floating-point reference model
# ------------------------------------------------------------------------------------------------
"""Floating-point reference of the orientation and descriptor.

It reads the same integer sample grid for the orientation, with real weights, a real arctangent,
72 real bins and real window sums, and builds the descriptor with the exact angle, an
unquantized rotation of the sample positions (rounded to the grid), real weights and a real unit
vector (Specification, section Algorithm in fixed point, Descriptor, last paragraph). Second
windows follow the real-number rule of Orientation, step 12.
"""

from __future__ import annotations

from dataclasses import dataclass

import numpy as np

from model import surf_bitexact as bitexact
from model.keypoints import Keypoints

ORIENT_WEIGHTS = np.exp(-(bitexact.ORIENT_I ** 2 + bitexact.ORIENT_J ** 2) / 12.5)
CELL_SAMPLE_WEIGHTS = np.exp(-(bitexact.CELL_K ** 2 + bitexact.CELL_L ** 2) / 12.5)
CELL_WEIGHTS = np.exp(-((bitexact.CELL_IC - 1.5) ** 2 + (bitexact.CELL_JC - 1.5) ** 2) / 4.5)
SECOND_RATIO = 0.64            # squared length of the second window against the peak's


def round_half_up(values: np.ndarray) -> np.ndarray:
    """``floor(v + 0.5)`` as int64."""
    return np.floor(np.asarray(values, dtype=np.float64) + 0.5).astype(np.int64)


@dataclass
class FloatOrientation:
    """Real orientation of N keypoints (Specification, section Orientation)."""

    px: np.ndarray            # (N, 109) weighted responses
    py: np.ndarray
    sample_bin: np.ndarray    # (N, 109)
    total: np.ndarray         # sum of |px| + |py|
    window_x: np.ndarray      # (N, 72)
    window_y: np.ndarray
    length: np.ndarray        # (N, 72) window vector lengths
    first: np.ndarray         # dominant window
    angle: np.ndarray         # radians, 0 .. 2 pi
    zero_vector: np.ndarray
    second: np.ndarray        # k2, -1 when no separate local maximum exists
    angle_second: np.ndarray  # radians, 0 when no separate local maximum exists
    second_valid: np.ndarray


def orient(integral: np.ndarray, x16: np.ndarray, y16: np.ndarray,
           scale: np.ndarray) -> FloatOrientation:
    """Dominant orientation with real arithmetic on the integer sample grid."""
    x16 = np.asarray(x16, dtype=np.int64)[:, None]
    y16 = np.asarray(y16, dtype=np.int64)[:, None]
    sc = np.asarray(scale, dtype=np.int64)[:, None]
    count = x16.shape[0]

    # Samples
    half = (2 * sc + 32) >> 6
    u = (4 * x16 + sc * bitexact.ORIENT_I[None, :] + 32) >> 6
    v = (4 * y16 + sc * bitexact.ORIENT_J[None, :] + 32) >> 6
    dx, dy = bitexact.haar(integral, u, v, half, modular=False)
    px = dx * ORIENT_WEIGHTS[None, :]
    py = dy * ORIENT_WEIGHTS[None, :]
    sample_angle = np.mod(np.arctan2(py, px), 2.0 * np.pi)
    sample_bin = np.minimum(np.floor(sample_angle * (bitexact.ORIENT_BINS / (2.0 * np.pi))),
                            bitexact.ORIENT_BINS - 1).astype(np.int64)

    # Bins and windows
    flat = (np.arange(count)[:, None] * bitexact.ORIENT_BINS + sample_bin).reshape(-1)
    size = count * bitexact.ORIENT_BINS
    bin_x = np.bincount(flat, px.reshape(-1), size).reshape(count, -1)
    bin_y = np.bincount(flat, py.reshape(-1), size).reshape(count, -1)
    window_x = _window_sums(bin_x)
    window_y = _window_sums(bin_y)
    length = np.hypot(window_x, window_y)

    # Peak
    first = np.argmax(length, axis=1)
    rows = np.arange(count)
    zero_vector = length[rows, first] == 0.0
    angle = np.mod(np.arctan2(window_y[rows, first], window_x[rows, first]), 2.0 * np.pi)
    angle = np.where(zero_vector, 0.0, angle)
    total = (np.abs(px) + np.abs(py)).sum(axis=1)
    second, angle_second, second_valid = second_window(window_x, window_y, first)
    return FloatOrientation(px, py, sample_bin, total, window_x, window_y, length, first, angle,
                            zero_vector, second, angle_second, second_valid)


def second_window(window_x: np.ndarray, window_y: np.ndarray,
                  first: np.ndarray) -> tuple[np.ndarray, np.ndarray, np.ndarray]:
    """Second window on real window sums: the largest local maximum of the squared length at
    12 bins or more from the peak, valid when it reaches 0.64 of the peak's squared length.

    Specification, section Algorithm in fixed point, Orientation, step 12.
    """
    count = window_x.shape[0]
    rows = np.arange(count)
    squared = window_x ** 2 + window_y ** 2
    peak = squared[rows, first]
    before = np.roll(squared, 1, axis=1)
    after = np.roll(squared, -1, axis=1)
    local = (squared > before) & (squared >= after)
    distance = np.abs(np.arange(bitexact.ORIENT_BINS)[None, :] - first[:, None])
    distance = np.minimum(distance, bitexact.ORIENT_BINS - distance)
    candidate = local & (distance >= bitexact.ORIENT_WINDOW)
    second = np.argmax(np.where(candidate, squared, -1.0), axis=1)
    has_second = candidate[rows, second]
    pick = np.where(has_second, second, 0)
    second_valid = has_second & (squared[rows, pick] >= SECOND_RATIO * peak) & (peak > 0.0)
    angle_second = np.where(has_second, np.mod(np.arctan2(window_y[rows, pick],
                                                          window_x[rows, pick]), 2.0 * np.pi),
                            0.0)
    return np.where(has_second, second, -1), angle_second, second_valid


def _window_sums(bins: np.ndarray) -> np.ndarray:
    window = bitexact.ORIENT_WINDOW
    wrapped = np.concatenate([bins, bins[:, :window - 1]], axis=1)
    sums = np.zeros_like(bins)
    for m in range(window):
        sums += wrapped[:, m:m + bitexact.ORIENT_BINS]
    return sums


def cell_grid(x16: np.ndarray, y16: np.ndarray, scale: np.ndarray,
              angle: np.ndarray) -> tuple[np.ndarray, np.ndarray]:
    """Grid points of all 16 x 81 samples of each keypoint, shape (N, 16, 81).

    The sample lies at ``round(x + s (a cos - b sin))``, ``round(y + s (a sin + b cos))``.
    """
    x = np.asarray(x16, dtype=np.float64)[:, None, None] / 16.0
    y = np.asarray(y16, dtype=np.float64)[:, None, None] / 16.0
    s = np.asarray(scale, dtype=np.float64)[:, None, None] / 64.0
    angle = np.asarray(angle, dtype=np.float64)[:, None, None]
    along = (10 * bitexact.CELL_IC[:, None] - 15 + 2 * bitexact.CELL_K[None, :]) / 2.0
    across = (10 * bitexact.CELL_JC[:, None] - 15 + 2 * bitexact.CELL_L[None, :]) / 2.0
    cosine = np.cos(angle)
    sine = np.sin(angle)
    u = round_half_up(x + s * (along[None] * cosine - across[None] * sine))
    v = round_half_up(y + s * (along[None] * sine + across[None] * cosine))
    return u, v


@dataclass
class FloatDescriptor:
    """Real descriptors of N keypoints (Specification, section Descriptor)."""

    u: np.ndarray            # (N, 16, 81)
    v: np.ndarray
    vector: np.ndarray       # (N, 64) before normalization
    unit: np.ndarray         # (N, 64) unit length, zero for a zero vector


def describe(integral: np.ndarray, x16: np.ndarray, y16: np.ndarray, scale: np.ndarray,
             angle: np.ndarray) -> FloatDescriptor:
    """Descriptor with the exact angle in radians and real weights."""
    sc = np.asarray(scale, dtype=np.int64)
    count = len(sc)
    half = ((sc + 32) >> 6)[:, None, None]
    u, v = cell_grid(x16, y16, scale, angle)
    dx, dy = bitexact.haar(integral, u, v, half, modular=False)
    angle = np.asarray(angle, dtype=np.float64)[:, None, None]
    cosine = np.cos(angle)
    sine = np.sin(angle)
    wa = (dx * cosine + dy * sine) * CELL_SAMPLE_WEIGHTS[None, None, :]
    wb = (dy * cosine - dx * sine) * CELL_SAMPLE_WEIGHTS[None, None, :]
    sums = np.stack([wa.sum(axis=2), wb.sum(axis=2),
                     np.abs(wa).sum(axis=2), np.abs(wb).sum(axis=2)], axis=2)
    vector = (sums * CELL_WEIGHTS[None, :, None]).reshape(count, 64)
    norm = np.sqrt((vector ** 2).sum(axis=1))
    unit = np.where(norm[:, None] > 0, vector / np.where(norm > 0, norm, 1.0)[:, None], 0.0)
    return FloatDescriptor(u, v, vector, unit)


@dataclass
class FloatListResult:
    """Float results for the valid entries of one list.

    With second descriptors, ``second_entry`` holds the entries given a second job (ascending)
    and ``second_descriptor`` their descriptors at the second angle, in the same order.
    """

    keypoints: Keypoints
    orientation: FloatOrientation
    descriptor: FloatDescriptor
    secondary: bool = False
    o_order: np.ndarray | None = None          # entries in O result order
    qualified: np.ndarray | None = None        # mask over ``o_order``
    second_taken: np.ndarray | None = None     # entries with a second job, in O result order
    second_capped: int = 0
    second_entry: np.ndarray | None = None
    second_angle: np.ndarray | None = None     # radians
    second_descriptor: FloatDescriptor | None = None

    def angle_degrees(self) -> np.ndarray:
        """Dominant orientation in degrees, 0 to 360."""
        return np.degrees(self.orientation.angle)

    def second_degrees(self) -> np.ndarray:
        """Second angles of ``second_entry`` in degrees, 0 to 360."""
        return np.degrees(self.second_angle)


def process(frame: np.ndarray, keypoints: Keypoints, integral: np.ndarray | None = None,
            secondary: bool = False, cap: int = bitexact.SECONDS_MAX) -> FloatListResult:
    """Float orientation and descriptor of every keypoint given (all must be valid).

    With ``secondary``, keypoints whose second window is valid get a second descriptor at the
    second angle, the first ``cap`` of them in the lane's O result order, as the bit-exact model
    takes them (section Algorithm in fixed point, Orientation, step 12).
    """
    if integral is None:
        integral = bitexact.integral_image(frame)
    orientation = orient(integral, keypoints.x16, keypoints.y16, keypoints.scale)
    descriptor = describe(integral, keypoints.x16, keypoints.y16, keypoints.scale,
                          orientation.angle)
    result = FloatListResult(keypoints, orientation, descriptor)
    if not secondary:
        return result

    order = bitexact.o_stage_order(keypoints, np.arange(len(keypoints)))
    qualified = orientation.second_valid[order]
    taken, capped = bitexact.take_seconds(order, qualified, cap)
    entry = np.sort(taken)
    angle = orientation.angle_second[entry]
    result.secondary = True
    result.o_order = order
    result.qualified = qualified
    result.second_taken = taken
    result.second_capped = capped
    result.second_entry = entry
    result.second_angle = angle
    result.second_descriptor = describe(integral, keypoints.x16[entry], keypoints.y16[entry],
                                        keypoints.scale[entry], angle)
    return result
