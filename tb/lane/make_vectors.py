# ------------------------------------------------------------------------------------------------
# make_vectors.py : frames, lists and expected records for the lane testbench
# ------------------------------------------------------------------------------------------------
"""Vectors of the lane testbench, from the bit-exact model.

Usage::

    python3 tb/lane/make_vectors.py --out DIR [--lines 64] [--keypoints 24] [--jobs 2]
                                    [--seed 1] [--layout NAME]

Each job has its own frame (the top ``lines`` rows of the synthetic texture of seed
``seed + job``), camera, ring slot, frame number and list buffer. Layouts ``mixed``, ``spread``,
``cluster`` and ``edges`` are drawn here, and ``latency_<name>`` takes the model's latency layout
of that name on a full frame. The model is run with its
frame height set to ``lines``, so that bottom-edge clamping matches a lane built with
``FRAME_LINES = lines``.

The layouts below exercise the first sweep's per-keypoint orientation wait of the D stage
(section Lane scheduling, builders and normalizer, D stage): each keypoint is listed at the
top row its cells can reach at any angle, waits there for its own orientation and is then
admitted at that row or relinked to its first row. Here the any-angle row is
``((y16 2^17 + 2^20 - 23 sc M) >> 21) - 1 - hd``, with ``M = 23,170`` the largest
``|C| + |S|`` of the cosine table, clamped to the frame; a lane that lists by the column bound
``descriptor_reach`` lists up to one row higher. Keypoint positions that depend on the angle
are chosen from the model's orientation of candidates on the job's own frame. They need
``--lines 96`` or more.

==============  ==================================================================================
Layout          Keypoints
==============  ==================================================================================
``dense``       a patch of 40 x 30 pixels (rows 30 to 59), scale codes 76 to 80: every
                orientation bottom row (67 at most) lies above the smallest any-angle row
                plus 70, so a D stage that waits on the O frontier admits nothing before the
                patch is oriented. The testbench checks the D stage's lead on job 0 (see
                ``checks.txt``).
``relink``      a quarter at scale codes 170 to 180 whose angle puts their first row 10 or more
                rows below their any-angle row, each with three keypoints of codes 76 to 80
                listed at the same any-angle row, in shuffled list order
``last``        entry 0 is a keypoint of code 180 whose angle relinks it, the last of its O
                bucket (buckets are taken from the head, entry 0 goes in first); 40 keypoints of
                codes 76 to 80 share the bucket and 30 share its any-angle row; entry 1 is a
                code-180 keypoint at 45 degrees (first row = any-angle row), again the last of
                its own bucket with 20 bucket mates; the rest are spread over later rows
``overflow``    all ``keypoints`` (more than 192) at codes 170 to 180 within 32 x 4 pixels, so
                that more keypoints reach their first rows than there are partial slots and the
                first sweep defers some; the testbench checks that job 0 runs two sweeps or more
``edge_rows``   codes 76 and 180 at the top rows (y16 0 to 800) and the bottom rows (the last
                30 rows to ``16 lines - 1``), where the any-angle, first and orientation rows
                are clamped to the frame
==============  ==================================================================================

Files, all hexadecimal text unless named otherwise:

==================  ==============================================================================
File                Content
==================  ==============================================================================
jobs.hex            job: camera slot frame list_buffer count entries
frame<j>.hex        row of job j: 160 words of four pixels, pixel 4w+n in bits 8n+7:8n
list<j>.hex         entry of job j: list_entry_t {check, id, scale, y, x}, 54 bits
records<j>.hex      entry of job j: 20 record words, word 0 first
checks.txt          layout checks, plain text, one a line: ``lead <job> <percent>`` (the job's
                    first record leaves while fewer than ``percent`` % of its valid keypoints
                    are oriented), ``sweeps <job> <minimum>`` (the job's D stage runs at least
                    that many sweeps), or ``none``
==================  ==============================================================================

Specification, sections Algorithm in fixed point, Data formats and Lane scheduling, builders
and normalizer.
"""

from __future__ import annotations

import argparse
import pathlib
import sys
from collections.abc import Callable

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2]))

from model import detector, frames                        # noqa: E402
from model import surf_bitexact as bitexact               # noqa: E402
from model.keypoints import Keypoints                     # noqa: E402


def set_frame_lines(lines: int) -> None:
    """Run the model on frames of ``lines`` rows (bottom clamp and position limit)."""
    bitexact.FRAME_HEIGHT = lines
    bitexact.POSITION_Y_LIMIT = lines * 16


def make_keypoints(rng: np.random.Generator, count: int, lines: int, layout: str) -> Keypoints:
    """Keypoint list of one job, with a few entries that the arrival checks reject."""
    if layout == "cluster":
        x16 = np.full(count, 320 * 16 + 5)
        y16 = np.full(count, (lines // 2) * 16 + 3)
        scale = np.full(count, 180)
    elif layout == "edges":
        x16 = rng.choice([0, 7, 16, 9 * 16, 630 * 16, 639 * 16 + 15], count)
        y16 = rng.choice([0, 5, 3 * 16, (lines - 3) * 16, lines * 16 - 1], count)
        scale = rng.choice([76, 77, 128, 179, 180], count)
    else:
        x16 = rng.integers(0, 640 * 16, count)
        y16 = rng.integers(0, lines * 16, count)
        scale = rng.integers(76, 181, count)
        if layout == "mixed" and count >= 8:
            x16[:4] = [0, 639 * 16 + 15, 3, 10239]
            y16[:4] = [lines * 16 - 1, 0, lines * 8, 17]
            scale[:4] = [180, 180, 76, 128]
    keypoints = Keypoints(x16, y16, scale, rng.integers(0, 1 << 16, count))
    if layout == "mixed" and count >= 8:
        keypoints.x16[5] = 10240
        keypoints.y16[6] = lines * 16
        keypoints.scale[7] = 181
    return keypoints


NEW_LAYOUTS = ("dense", "relink", "last", "overflow", "edge_rows")
NEW_LAYOUT_LINES = 96
REACH_LARGEST = int((np.abs(bitexact.COSINE_TABLE) + np.abs(bitexact.SINE_TABLE)).max())


def descriptor_half(scale: np.ndarray) -> np.ndarray:
    """Descriptor Haar half size hd (section Algorithm in fixed point, Descriptor)."""
    return (np.asarray(scale, dtype=np.int64) + 32) >> 6


def first_row(y16: np.ndarray, scale: np.ndarray, angle: np.ndarray) -> np.ndarray:
    """Smallest cell top row of a keypoint at its angle, before clamping (section Lane
    scheduling, builders and normalizer, Row bounds)."""
    scale = np.asarray(scale, dtype=np.int64)
    step = bitexact.rotation_step(angle)
    reach = np.abs(scale * bitexact.SINE_TABLE[step]) \
        + np.abs(scale * bitexact.COSINE_TABLE[step])
    return ((np.asarray(y16, dtype=np.int64) * (1 << 17) + (1 << 20) - 23 * reach) >> 21) \
        - 1 - descriptor_half(scale)


def any_angle_row(y16: np.ndarray, scale: np.ndarray) -> np.ndarray:
    """Smallest first row over every rotation step, before clamping: the row at which the
    D stage lists a keypoint in its first sweep (section Lane scheduling, builders and
    normalizer, D stage)."""
    scale = np.asarray(scale, dtype=np.int64)
    base = np.asarray(y16, dtype=np.int64) * (1 << 17) + (1 << 20)
    return ((base - 23 * scale * REACH_LARGEST) >> 21) - 1 - descriptor_half(scale)


def orient_bottom_row(y16: np.ndarray, scale: np.ndarray) -> np.ndarray:
    """Bottom row of the orientation window, before clamping: the O bucket of a keypoint
    (section Lane scheduling, builders and normalizer, O stage)."""
    scale = np.asarray(scale, dtype=np.int64)
    return ((4 * np.asarray(y16, dtype=np.int64) + 5 * scale + 32) >> 6) - 1 \
        + ((2 * scale + 32) >> 6)


def clamp_rows(rows: np.ndarray, lines: int) -> np.ndarray:
    """Rows clamped to the frame, as the scheduler lists them."""
    return np.clip(rows, 0, lines - 1)


def angles(integral: np.ndarray, x16: np.ndarray, y16: np.ndarray,
           scale: np.ndarray) -> np.ndarray:
    """Angle codes of the model (section Algorithm in fixed point, Orientation)."""
    return bitexact.orient(integral, x16, y16, scale).angle


def rows_at(row: int, scale: np.ndarray, rng: np.random.Generator, lines: int) -> np.ndarray:
    """A y16 for each scale code whose any-angle row is ``row``."""
    y16 = np.arange(lines * 16)
    picks = []
    for code in np.asarray(scale, dtype=np.int64):
        matching = y16[any_angle_row(y16, code) == row]
        picks.append(rng.choice(matching))
    return np.asarray(picks, dtype=np.int64)


def rows_bottom(row: int, scale: np.ndarray, rng: np.random.Generator,
                lines: int) -> np.ndarray:
    """A y16 for each scale code whose orientation bottom row is ``row``."""
    y16 = np.arange(lines * 16)
    picks = []
    for code in np.asarray(scale, dtype=np.int64):
        matching = y16[orient_bottom_row(y16, code) == row]
        picks.append(rng.choice(matching))
    return np.asarray(picks, dtype=np.int64)


def pick_angle(integral: np.ndarray, rng: np.random.Generator, y16: int, scale: int,
               accept: Callable[[np.ndarray], np.ndarray], columns: tuple[int, int]) -> int:
    """An x16 in ``columns`` (pixels) at which the keypoint's first row minus its any-angle
    row satisfies ``accept``, from the model's angles of 400 candidates."""
    x16 = rng.integers(columns[0] * 16, columns[1] * 16, 400)
    y = np.full(len(x16), y16)
    code = np.full(len(x16), scale)
    spread = first_row(y, code, angles(integral, x16, y, code)) - any_angle_row(y, code)
    hits = np.flatnonzero(accept(spread))
    if len(hits) == 0:
        raise RuntimeError(f"no candidate at y16 {y16} scale {scale} has the angle asked for")
    return int(x16[hits[0]])


def make_wait_keypoints(rng: np.random.Generator, count: int, lines: int, layout: str,
                        integral: np.ndarray) -> Keypoints:
    """Layouts of the first sweep's orientation wait (module docstring)."""
    if layout == "dense":
        x16 = rng.integers(300 * 16, 340 * 16, count)
        y16 = rng.integers(30 * 16, 60 * 16, count)
        scale = rng.integers(76, 81, count)
    elif layout == "relink":
        large = max(count // 4, 1)
        small = count - large
        scale_large = rng.integers(170, 181, large)
        y_large = rng.integers(52 * 16, 72 * 16, large)
        x_large = np.array([pick_angle(integral, rng, int(y), int(s), lambda d: d >= 10,
                                       (48, 592)) for y, s in zip(y_large, scale_large)])
        owner = np.arange(small) % large
        scale_small = rng.integers(76, 81, small)
        rows = clamp_rows(any_angle_row(y_large, scale_large), lines)
        y_small = np.array([rows_at(int(rows[o]), [s], rng, lines)[0]
                            for o, s in zip(owner, scale_small)])
        x_small = np.clip(x_large[owner] + rng.integers(-320, 321, small), 0, 640 * 16 - 1)
        order = rng.permutation(count)
        x16 = np.concatenate([x_large, x_small])[order]
        y16 = np.concatenate([y_large, y_small])[order]
        scale = np.concatenate([scale_large, scale_small])[order]
    elif layout == "last":
        if count < 100:
            raise ValueError("layout last needs 100 keypoints or more")
        y_first, y_second = 60 * 16 + 8, 66 * 16 + 4
        x_first = pick_angle(integral, rng, y_first, 180, lambda d: d >= 10, (200, 300))
        x_second = pick_angle(integral, rng, y_second, 180, lambda d: d == 0, (340, 440))
        bottom_first = int(orient_bottom_row(y_first, 180))
        bottom_second = int(orient_bottom_row(y_second, 180))
        row_first = int(any_angle_row(y_first, 180))
        rest = count - 92
        scale = rng.integers(76, 81, count)
        scale[:2] = 180
        x16 = rng.integers(180 * 16, 460 * 16, count)
        x16[:2] = [x_first, x_second]
        y16 = np.zeros(count, dtype=np.int64)
        y16[:2] = [y_first, y_second]
        y16[2:42] = rows_bottom(bottom_first, scale[2:42], rng, lines)
        y16[42:72] = rows_at(row_first, scale[42:72], rng, lines)
        y16[72:92] = rows_bottom(bottom_second, scale[72:92], rng, lines)
        y16[92:] = rng.integers(32 * 16, 84 * 16, rest)
        # Bucket and row mates in shuffled list order behind entries 0 and 1
        order = np.concatenate([[0, 1], 2 + rng.permutation(count - 2)])
        x16, y16, scale = x16[order], y16[order], scale[order]
    elif layout == "overflow":
        if count <= bitexact.PARTIAL_SLOTS:
            raise ValueError("layout overflow needs more keypoints than partial slots")
        x16 = rng.integers(300 * 16, 332 * 16, count)
        y16 = rng.integers(58 * 16, 62 * 16, count)
        scale = rng.integers(170, 181, count)
    else:
        top = [0, 1, 8, 15, 16, 40, 80, 160, 320, 480, 640, 720, 800]
        bottom = [lines * 16 - 1, lines * 16 - 8, (lines - 1) * 16, (lines - 2) * 16,
                  (lines - 5) * 16, (lines - 10) * 16, (lines - 20) * 16, (lines - 30) * 16]
        cases = [(y, code) for code in (76, 180) for y in top + bottom]
        y16 = np.array([cases[i % len(cases)][0] for i in range(count)])
        scale = np.array([cases[i % len(cases)][1] for i in range(count)])
        x16 = rng.integers(40 * 16, 600 * 16, count)
    return Keypoints(x16, y16, scale, rng.integers(0, 1 << 16, count))


def wait_summary(keypoints: Keypoints, integral: np.ndarray, lines: int) -> str:
    """Listing rows of the first sweep against first rows, from the model's angles."""
    angle = angles(integral, keypoints.x16, keypoints.y16, keypoints.scale)
    listed = clamp_rows(any_angle_row(keypoints.y16, keypoints.scale), lines)
    first = clamp_rows(first_row(keypoints.y16, keypoints.scale, angle), lines)
    bottom = clamp_rows(orient_bottom_row(keypoints.y16, keypoints.scale), lines)
    relinked = first > listed
    clamped_top = int((any_angle_row(keypoints.y16, keypoints.scale) < 0).sum())
    clamped_bucket = int((orient_bottom_row(keypoints.y16, keypoints.scale) > lines - 1).sum())
    return (f"any-angle rows {listed.min()}..{listed.max()}, first rows {first.min()}.."
            f"{first.max()}, O buckets {bottom.min()}..{bottom.max()}; "
            f"{int(relinked.sum())} relinked, up to {int((first - listed).max())} rows; "
            f"{clamped_top} listed at a clamped top row, {clamped_bucket} with a clamped O "
            f"bucket; smallest any-angle row + 70 = {listed.min() + 70}")


def write_hex(path: pathlib.Path, header: str, rows: list[str]) -> None:
    """One hex row a line after a comment line."""
    path.write_text(f"// {header}\n" + "\n".join(rows) + "\n")


def main(argv: list[str] | None = None) -> int:
    """Command line."""
    parser = argparse.ArgumentParser(description="lane testbench vectors")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--lines", type=int, default=64)
    parser.add_argument("--keypoints", type=int, default=24)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--layout", default="mixed",
                        choices=["mixed", "spread", "cluster", "edges", *NEW_LAYOUTS,
                                 *[f"latency_{name}" for name in detector.LAYOUTS]])
    args = parser.parse_args(argv)
    if args.layout in NEW_LAYOUTS and args.lines < NEW_LAYOUT_LINES:
        parser.error(f"layout {args.layout} needs --lines {NEW_LAYOUT_LINES} or more")

    set_frame_lines(args.lines)
    args.out.mkdir(parents=True, exist_ok=True)
    rng = np.random.default_rng(args.seed)
    job_rows = []
    for job in range(args.jobs):
        camera, slot, frame_number, buffer = job % 4, (2 * job + 1) % 6, 100 + 7 * job, job % 5
        if args.layout.startswith("latency_"):
            if args.lines != bitexact.FRAME_WIDTH * 3 // 4:
                parser.error("the latency layouts are full frames, use --lines 480")
            name = args.layout[len("latency_"):]
            image = detector.cluster_frame() if name == "cluster" else frames.frame(args.seed + job)
            keypoints = detector.layout(name, args.keypoints)
        else:
            image = frames.frame(args.seed + job)[:args.lines].copy()
            if args.layout in NEW_LAYOUTS:
                integral = bitexact.stripe_integral(image)
                try:
                    keypoints = make_wait_keypoints(rng, args.keypoints, args.lines, args.layout,
                                                    integral)
                except (ValueError, RuntimeError) as error:
                    parser.error(str(error))
                print(f"job {job}: {wait_summary(keypoints, integral, args.lines)}")
            else:
                keypoints = make_keypoints(rng, args.keypoints, args.lines, args.layout)
            if args.layout == "mixed" and args.keypoints >= 10:
                # Flat band for a zero descriptor (status NO_GRADIENT)
                image[:, 512:608] = 97
                keypoints.x16[8] = 560 * 16
                keypoints.y16[8] = (args.lines // 2) * 16
                keypoints.scale[8] = 76
        result = bitexact.process_list(image, keypoints, camera, frame_number)

        words = image.astype(np.int64).reshape(args.lines, 160, 4)
        packed = words[:, :, 0] | (words[:, :, 1] << 8) | (words[:, :, 2] << 16) \
            | (words[:, :, 3] << 24)
        write_hex(args.out / f"frame{job}.hex", "row: 160 words",
                  [" ".join(f"{int(w):08x}" for w in row) for row in packed])

        check = result.status & 7
        check[result.status == bitexact.STATUS_NO_GRADIENT] = 0
        entry = ((check << 51) | ((keypoints.identifier & 0xFFFF) << 35)
                 | ((keypoints.scale & 0xFF) << 27) | ((keypoints.y16 & 0x1FFF) << 14)
                 | (keypoints.x16 & 0x3FFF))
        write_hex(args.out / f"list{job}.hex", "list_entry_t {check, id, scale, y, x}",
                  [f"{int(e):014x}" for e in entry])
        write_hex(args.out / f"records{job}.hex", "20 record words",
                  [" ".join(f"{int(w):08x}" for w in row) for row in result.words])
        job_rows.append(f"{camera:x} {slot:x} {frame_number:04x} {buffer:x} "
                        f"{len(keypoints):03x} {len(keypoints):04x}")
        valid = int((check == 0).sum())
        print(f"job {job}: camera {camera} slot {slot} frame {frame_number} buffer {buffer}: "
              f"{len(keypoints)} entries, {valid} valid, "
              f"{int((result.status == bitexact.STATUS_NO_GRADIENT).sum())} no gradient")
    write_hex(args.out / "jobs.hex", "camera slot frame list_buffer count entries", job_rows)
    checks = {"dense": "lead 0 50", "overflow": "sweeps 0 2"}.get(args.layout, "none")
    (args.out / "checks.txt").write_text(checks + "\n")
    (args.out / "settings.txt").write_text(
        f"lines {args.lines} keypoints {args.keypoints} jobs {args.jobs} seed {args.seed} "
        f"layout {args.layout}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
