# ------------------------------------------------------------------------------------------------
# row_bounds.py : scheduler row bounds by enumeration, checked against sched_pkg
# ------------------------------------------------------------------------------------------------
"""Row bounds that the cell scheduler relies on, enumerated over every scale code 76..180,
every rotation step t (0..1023) and every 1/16 pixel row offset, and compared with the
constants of ``rtl/sched_pkg.sv``. The any-angle top and bottom rows of ``sched_pkg``
(``ANY_ANGLE_FACTOR``) are checked against their closed forms for every scale code 0..255 and
every position ``y16``. The any-angle bottom row, which bounds the rows of the D stage's
components, is checked against the last cell bottom row. The any-angle top row, by which the O
stage lists a keypoint for the D stage, is checked against the first row at every angle for
every position ``y16`` of the frame, after clamping as the scheduler clamps both.

Usage::

    python3 tb/lane/row_bounds.py [--package rtl/sched_pkg.sv] [--top-offset N]
                                  [--bottom-offset N]

``--top-offset N`` moves the any-angle top row N rows down, and ``--bottom-offset N`` the
any-angle bottom row N rows up, bad bounds that the checks must reject.

Rows are corner rows before clamping: an orientation window reads ``T = vmin - 1 - ho`` to
``B = vmax - 1 + ho``, a cell ``T_c`` to ``B_c`` from the extreme offsets of its 81 samples,
and a keypoint's first row is the smallest ``T_c`` of its 16 cells. Specification, sections
Algorithm in fixed point and Lane scheduling, builders and normalizer. Prints one line per
failed check and closes with 'N passed, N failed'.
"""

from __future__ import annotations

import argparse
import pathlib
import re
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2]))

from model import surf_bitexact as bitexact    # noqa: E402


def enumerate_bounds(bottom_offset: int = 0) -> dict[str, int]:
    """Largest spans over every scale code, rotation step and row offset; ``bottom_offset``
    moves the any-angle bottom row up, for the failing case."""
    scale = np.arange(76, 181, dtype=np.int64)[:, None, None]
    fraction = np.arange(16, dtype=np.int64)[None, :, None]
    step = np.arange(1024, dtype=np.int64)[None, None, :]
    y16 = 100 * 16 + fraction

    orient_half = (2 * scale + 32) >> 6
    v_low = (4 * y16 - 5 * scale + 32) >> 6
    v_high = (4 * y16 + 5 * scale + 32) >> 6
    orient_top = v_low - 1 - orient_half
    orient_bottom = v_high - 1 + orient_half

    cosine = bitexact.COSINE_TABLE[step]
    sine = bitexact.SINE_TABLE[step]
    scaled_cosine = scale * cosine
    scaled_sine = scale * sine
    reach = np.abs(scaled_sine) + np.abs(scaled_cosine)
    half = (scale + 32) >> 6
    base = y16 * (1 << 17) + (1 << 20)
    tops = []
    bottoms = []
    for cell in range(16):
        across, down = cell % 4, cell // 4
        centre = (10 * across - 15) * scaled_sine + (10 * down - 15) * scaled_cosine
        tops.append(((base + centre - 8 * reach) >> 21) - 1 - half)
        bottoms.append(((base + centre + 8 * reach) >> 21) - 1 + half)
    tops = np.stack(tops)
    bottoms = np.stack(bottoms)
    first = tops.min(axis=0)
    first_closed = ((base - 23 * reach) >> 21) - 1 - half

    # Columns over every angle: exact extreme corner columns of the 16 cells against the
    # bound of descriptor_reach, ceil(23 sc M / 2^21) with M the largest |C| + |S|
    x16 = 100 * 16 + fraction
    column_base = x16 * (1 << 17) + (1 << 20)
    exact_left = ((column_base - 23 * reach) >> 21) - 1 - half
    exact_right = ((column_base + 23 * reach) >> 21) - 1 + half
    reach_pixels = (scale * 1041 + 4095) >> 12
    centre = (x16 + 8) >> 4
    bound_left = centre - reach_pixels - 1 - half
    bound_right = centre + reach_pixels - 1 + half
    # Rows over every angle: the last cell bottom row against the any-angle bottom row
    bound_bottom = any_angle_bottom(y16, scale) - bottom_offset
    return {
        "ORIENT_ROW_SPAN": int((orient_bottom - orient_top).max()),
        "CELL_ROW_SPAN": int((bottoms - tops).max()),
        "CELL_TOP_SPREAD": int((tops - first).max()),
        "KEYPOINT_ROW_SPAN": int((bottoms.max(axis=0) - first).max()),
        "first_row_formula": int(np.abs(first - first_closed).max()),
        "column_bound_short": int(max((bound_left - exact_left).max(),
                                      (exact_right - bound_right).max(), 0)),
        "column_bound_slack": int(max((exact_left - bound_left).max(),
                                      (bound_right - exact_right).max())),
        "bottom_bound_short": int(max((bottoms.max(axis=0) - bound_bottom).max(), 0)),
    }


ANY_ANGLE_FACTOR = 66613       # sched_pkg: 23 M / 8 rounded down
REACH_LARGEST = int((np.abs(bitexact.COSINE_TABLE) + np.abs(bitexact.SINE_TABLE)).max())


def any_angle_top(y16: np.ndarray, scale: np.ndarray, offset: int = 0) -> np.ndarray:
    """Top row of a descriptor at any angle before clamping, as ``any_angle_top`` of
    ``sched_pkg`` (section Row bounds): ``((y16 - 8) 2^14 - 2^18 hd - 66,613 sc) >> 18``.
    ``offset`` moves it down, for the failing case."""
    half = (scale + 32) >> 6
    return ((((y16 - 8) << 14) - (half << 18) - ANY_ANGLE_FACTOR * scale) >> 18) + offset


def any_angle_bottom(y16: np.ndarray, scale: np.ndarray) -> np.ndarray:
    """Bottom row of a descriptor at any angle before clamping, as ``any_angle_bottom`` of
    ``sched_pkg``: ``((y16 - 8) 2^14 + 2^18 hd + 66,613 sc) >> 18``."""
    half = (scale + 32) >> 6
    return (((y16 - 8) << 14) + (half << 18) + ANY_ANGLE_FACTOR * scale) >> 18


def check_any_angle_exact(lines: int) -> int:
    """Every scale code 0..255 and every position ``y16`` of a frame of ``lines`` rows: the
    any-angle rows of ``sched_pkg`` against the closed forms of section Row bounds,
    ``((y16 2^17 + 2^20 -+ 23 sc M) >> 21) - 1 -+ hd``. Returns the cases that differ."""
    y16 = np.arange(lines * 16, dtype=np.int64)[:, None]
    scale = np.arange(256, dtype=np.int64)[None, :]
    half = (scale + 32) >> 6
    base = y16 * (1 << 17) + (1 << 20)
    reach = 23 * scale * REACH_LARGEST
    top = ((base - reach) >> 21) - 1 - half
    bottom = ((base + reach) >> 21) - 1 + half
    return int((any_angle_top(y16, scale) != top).sum()
               + (any_angle_bottom(y16, scale) != bottom).sum())


def check_any_angle_top(lines: int, offset: int = 0) -> tuple[int, int, int]:
    """Every scale code 76..180, every rotation step and every position ``y16`` of a frame of
    ``lines`` rows: the clamped any-angle top row against the clamped first row. Returns the
    count of (scale, step, position) cases where the bound is below the first row (must be
    0), the largest first row minus bound before clamping, and the cases checked."""
    step = np.arange(1024, dtype=np.int64)
    magnitude = np.abs(bitexact.COSINE_TABLE[step]) + np.abs(bitexact.SINE_TABLE[step])
    y16 = np.arange(lines * 16, dtype=np.int64)[:, None]
    base = y16 * (1 << 17) + (1 << 20)
    below = 0
    slack = -(1 << 30)
    cases = 0
    for scale in range(76, 181):
        reach = scale * magnitude[None, :]
        half = (scale + 32) >> 6
        first = ((base - 23 * reach) >> 21) - 1 - half
        bound = any_angle_top(y16, np.int64(scale), offset)
        below += int((np.clip(bound, 0, lines - 1) > np.clip(first, 0, lines - 1)).sum())
        slack = max(slack, int((first - bound).max()))
        cases += first.size
    return below, slack, cases


def package_constants(path: pathlib.Path) -> dict[str, int]:
    """The ``localparam int NAME = value;`` constants of the package."""
    text = path.read_text()
    return {name: int(value) for name, value in
            re.findall(r"localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;", text)}


def main(argv: list[str] | None = None) -> int:
    """Command line."""
    root = pathlib.Path(__file__).resolve().parents[2]
    parser = argparse.ArgumentParser(description="scheduler row bounds")
    parser.add_argument("--package", type=pathlib.Path, default=root / "rtl" / "sched_pkg.sv")
    parser.add_argument("--lines", type=int, default=480)
    parser.add_argument("--top-offset", type=int, default=0)
    parser.add_argument("--bottom-offset", type=int, default=0)
    args = parser.parse_args(argv)

    bounds = enumerate_bounds(args.bottom_offset)
    constants = package_constants(args.package)
    passed = failed = 0
    for name in ("ORIENT_ROW_SPAN", "CELL_ROW_SPAN", "CELL_TOP_SPREAD", "KEYPOINT_ROW_SPAN"):
        if constants.get(name) == bounds[name]:
            passed += 1
        else:
            failed += 1
            print(f"{name}: package {constants.get(name)}, enumerated {bounds[name]}")
    if bounds["first_row_formula"] == 0:
        passed += 1
    else:
        failed += 1
        print("first row: 23 (|sc S| + |sc C|) differs from the smallest cell top")
    if bounds["column_bound_short"] == 0:
        passed += 1
    else:
        failed += 1
        print("descriptor column bound narrower than a window")
    if bounds["bottom_bound_short"] == 0:
        passed += 1
    else:
        failed += 1
        print("any-angle bottom row above the last cell bottom row")
    if constants.get("ANY_ANGLE_FACTOR") == ANY_ANGLE_FACTOR:
        passed += 1
    else:
        failed += 1
        print(f"ANY_ANGLE_FACTOR: package {constants.get('ANY_ANGLE_FACTOR')}, "
              f"checked {ANY_ANGLE_FACTOR}")
    differ = check_any_angle_exact(args.lines)
    if differ == 0:
        passed += 1
    else:
        failed += 1
        print(f"any-angle rows differ from the closed forms in {differ} cases")
    below, slack, cases = check_any_angle_top(args.lines, args.top_offset)
    bounds["any_angle_top_slack"] = slack
    if below == 0:
        passed += 1
    else:
        failed += 1
        print(f"any-angle top row below the first row in {below} of {cases} cases")
    stripe = 44
    checks = [
        ("orientation window fits the stripe", bounds["ORIENT_ROW_SPAN"] + 1 <= stripe),
        ("cell fits the stripe", bounds["CELL_ROW_SPAN"] + 1 <= stripe),
        ("cell tops within the top counters (64)", bounds["CELL_TOP_SPREAD"] < 64),
        ("cell bottoms within the buckets (128)", bounds["KEYPOINT_ROW_SPAN"] < 128),
    ]
    for message, condition in checks:
        if condition:
            passed += 1
        else:
            failed += 1
            print(message)
    print(", ".join(f"{name} {value}" for name, value in bounds.items()))
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
