# ------------------------------------------------------------------------------------------------
# vectors.py : bit-exact vector files for unit testbenches
# ------------------------------------------------------------------------------------------------
"""Bit-exact vectors for the RTL unit testbenches, written as plain hex text.

Usage::

    python3 -m model.vectors --out DIR --seed N --keypoints K [--layout L] [--status-cases]
                             [--camera C] [--frame-number F] [--samples S] [--secondary]

The frame is the synthetic texture of seed N (the 45-degree edge frame for layout ``cluster``).
The keypoints come from the detector stand-in (layout ``detector``, the default) or from one of
the latency layouts (spread, band, cluster, right_edge, corner, sparse_dense, sparse_tiling,
lines), K of them. ``--status-cases`` puts six entries that exercise the arrival checks
(x16 = 10240, y16 = 7680, scale codes 75, 76, 180, 181) ahead of them; entries beyond the 800th
get OVER_LIMIT.

``--secondary`` (release 2, SECONDARY_ENABLE set) gives second jobs: every valid entry whose
second window is valid, the first 80 in the lane's O result order. It also puts the keypoint
of the design review's first-row case behind the status cases: y16 = 3840, scale code 179,
x16 = 8531, on a 100 x 100 pixel patch of the texture of seed 147 about it, where the first
angle is 359.87 degrees (first row 204) and the second 299.07 degrees, 60.8 degrees from it
(first row 192), so the pair is listed at the second job's row. The writer fails if that
keypoint's rows or second job differ. The default vectors are unchanged without the option.

Every file is text. Lines starting with ``//`` are comments, which ``$readmemh`` skips, and the
first comment line names the columns. Values are hexadecimal without prefix, separated by one
space, and signed values are two's complement at the width given in brackets. "Valid entries"
are the entries whose arrival status is OK, in list order; their ``index`` is the list index.

======================  ========================================================================
File                    One line per, columns
======================  ========================================================================
frame.hex               row: 640 pixels [8]
integral.hex            row: 640 values ``S mod 2^18`` [18], integral from origin (-1, -1)
keypoints.hex           list entry: index [16] x16 [16] y16 [16] scale [8] id [16] status [8]
orient_jobs.hex         valid entry: index [10] x16 [14] y16 [13] scale [8] | angle [16]
                        angle_second [16] second_valid [1] zero_vector [1] first [7] second [8,
                        ff when none] total [25] shift [4]
orient_bins.hex         valid entry and bin: index [10] bin [7] BX [24] BY [24] WX [24] WY [24]
                        m [36]
orient_samples.hex      sample of the first S valid entries: index [10] sample [7] i [8] j [8]
                        u [16] v [16] dx [18] dy [18] px [18] py [18] angle [16] bin [7]
cell_jobs.hex           cell job: slot [8] cell [4] x16 [14] y16 [13] scale [8] cosine [16]
                        sine [16] | value0..3 [18] (sum a, sum b, sum abs a, sum abs b)
cell_samples.hex        sample of the cells of the first S valid entries: slot [8] cell [4]
                        sample [7] k [8] l [8] u [16] v [16] dx [18] dy [18] ra [16] rb [16]
normalizer_in.hex       valid entry: id [16] frame [16] camera [8] flags [8] scale [8] x16 [16]
                        y16 [16] angle [16] index [16] | value0..63 [18]
normalizer_detail.hex   valid entry: index [16] Q [40] e [5] idx [10] R [17] status [8]
records.hex             list entry: the 20 record words [32], word 0 first
packets.hex             word of the outbound stream: RECORD packets in list order, then LIST_DONE
cos_sin.hex             rotation step t: cosine [16] sine [16]
rsqrt.hex               idx 256..1023: R [17]
orient_weights.hex      orientation sample: i [8] j [8] wo [8]
cell_weights.hex        cell sample: k [8] l [8] wd [8]
cell_gains.hex          cell: G [8]
atan.hex                CORDIC step: A [16]
manifest.txt            the command, the settings and the counts
======================  ========================================================================

With ``--secondary`` the files change as below, and ``o_order.hex`` is added.

======================  ========================================================================
File                    Change
======================  ========================================================================
o_order.hex             valid entry in O result order: index [10] bucket [9] second_valid [1]
                        taken [1] first_row [9] second_row [9] pair_row [9] (rows clamped to
                        the frame; second and pair rows 0 without a second job)
cell_jobs.hex           the cells of the second jobs follow those of the first jobs, in entry
                        order, their slots counting on from the first jobs'
normalizer_*.hex        second jobs follow the first jobs (normalizer_in.hex with flags 1 and the
                        second angle)
records.hex             every record in the order of its key (entry, flags): an entry's first
                        record, then its second record if it has one
packets.hex             RECORD packets in that order, then the three words of LIST_DONE
======================  ========================================================================

The slot of a cell job is the valid entry's position among the valid entries modulo 192, and
the 16 cells of an entry follow in cell order. Specification, sections Algorithm in fixed point
and Data formats.
"""

from __future__ import annotations

import argparse
import pathlib
import sys
import time

import numpy as np

from model import detector, frames
from model import surf_bitexact as bitexact
from model.keypoints import Keypoints


def hex_column(values: np.ndarray, bits: int) -> np.ndarray:
    """Two's complement hex strings of a fixed width."""
    digits = (bits + 3) // 4
    unsigned = bitexact.to_unsigned(np.asarray(values, dtype=np.int64), bits)
    return np.array([format(int(v), f"0{digits}x") for v in unsigned.reshape(-1)],
                    dtype=object).reshape(unsigned.shape)


def write_table(path: pathlib.Path, header: str, columns: list[tuple[np.ndarray, int]],
                separator_after: int | None = None) -> int:
    """Write rows of hex columns; a column may be 2-D (several values a row)."""
    parts = []
    for values, bits in columns:
        text = hex_column(values, bits)
        parts.append(text if text.ndim == 2 else text[:, None])
    rows = parts[0].shape[0] if parts else 0
    lines = [f"// {header}"]
    for row in range(rows):
        fields = []
        for number, part in enumerate(parts):
            fields.extend(part[row])
            if separator_after is not None and number == separator_after:
                fields.append("|")
        lines.append(" ".join(fields))
    path.write_text("\n".join(lines) + "\n")
    return rows


def status_cases() -> Keypoints:
    """Entries for the arrival checks: two positions and four scale codes at the limits."""
    return Keypoints(np.array([10240, 320, 5000, 5000, 5000, 5000]),
                     np.array([240, 7680, 3000, 3000, 3000, 3000]),
                     np.array([128, 128, 75, 76, 180, 181]),
                     np.array([0xF000, 0xF001, 0xF002, 0xF003, 0xF004, 0xF005]))


SECOND_CASE_SEED = 147
SECOND_CASE = Keypoints([8531], [3840], [179], [0xF100])
SECOND_CASE_ROWS = (204, 192)


def second_case(image: np.ndarray) -> np.ndarray:
    """The frame with the texture of seed 147 pasted over 100 x 100 pixels about the keypoint
    of the first-row case (rows 190 to 289, columns 483 to 582)."""
    patched = np.array(image, copy=True)
    rows = slice(190, 290)
    columns = slice(483, 583)
    patched[rows, columns] = frames.frame(SECOND_CASE_SEED)[rows, columns]
    return patched


def make_inputs(seed: int, count: int, layout: str) -> tuple[np.ndarray, Keypoints]:
    """Frame and keypoint list for a seed and layout."""
    if layout == "detector":
        image = frames.frame(seed)
        return image, detector.detect(image, limit=count)
    image = detector.cluster_frame() if layout == "cluster" else frames.frame(seed)
    return image, detector.layout(layout, count)


def write_vectors(out: pathlib.Path, image: np.ndarray, keypoints: Keypoints, camera: int,
                  frame_number: int, samples: int, command: str,
                  secondary: bool = False) -> dict[str, int]:
    """Run the bit-exact model and write every file; returns the line counts."""
    out.mkdir(parents=True, exist_ok=True)
    integral = bitexact.stripe_integral(image)
    result = bitexact.process_list(image, keypoints, camera, frame_number, integral=integral,
                                   secondary=secondary)
    valid = result.valid
    orientation = result.orientation
    descriptor = result.descriptor
    kp = keypoints.subset(valid)
    counts: dict[str, int] = {}

    # Frame and integral
    write_table(out / "frame.hex", "row: 640 pixels [8]", [(image, 8)])
    write_table(out / "integral.hex", "row: 640 values S mod 2^18 [18], origin (-1, -1)",
                [(integral, 18)])

    # List
    counts["entries"] = write_table(
        out / "keypoints.hex", "index [16] x16 [16] y16 [16] scale [8] id [16] status [8]",
        [(np.arange(len(keypoints)), 16), (keypoints.x16, 16), (keypoints.y16, 16),
         (keypoints.scale, 8), (keypoints.identifier, 16), (result.status, 8)])

    # Orientation
    counts["orient_jobs"] = write_table(
        out / "orient_jobs.hex",
        "index [10] x16 [14] y16 [13] scale [8] | angle [16] angle_second [16] second_valid [1] "
        "zero_vector [1] first [7] second [8] total [25] shift [4]",
        [(valid, 10), (kp.x16, 14), (kp.y16, 13), (kp.scale, 8), (orientation.angle, 16),
         (orientation.angle_second, 16), (orientation.second_valid, 1),
         (orientation.zero_vector, 1), (orientation.first, 7), (orientation.second, 8),
         (orientation.total, 25), (orientation.shift, 4)], separator_after=3)
    bins = bitexact.ORIENT_BINS
    write_table(out / "orient_bins.hex",
                "index [10] bin [7] BX [24] BY [24] WX [24] WY [24] m [36]",
                [(np.repeat(valid, bins), 10), (np.tile(np.arange(bins), len(valid)), 7),
                 (orientation.bin_x.reshape(-1), 24), (orientation.bin_y.reshape(-1), 24),
                 (orientation.window_x.reshape(-1), 24), (orientation.window_y.reshape(-1), 24),
                 (orientation.magnitude.reshape(-1), 36)])
    detail = min(samples, len(valid))
    per = bitexact.ORIENT_SAMPLES
    write_table(out / "orient_samples.hex",
                "index [10] sample [7] i [8] j [8] u [16] v [16] dx [18] dy [18] px [18] "
                "py [18] angle [16] bin [7]",
                [(np.repeat(valid[:detail], per), 10), (np.tile(np.arange(per), detail), 7),
                 (np.tile(bitexact.ORIENT_I, detail), 8), (np.tile(bitexact.ORIENT_J, detail), 8),
                 (orientation.u[:detail].reshape(-1), 16), (orientation.v[:detail].reshape(-1), 16),
                 (orientation.dx[:detail].reshape(-1), 18),
                 (orientation.dy[:detail].reshape(-1), 18),
                 (orientation.px[:detail].reshape(-1), 18),
                 (orientation.py[:detail].reshape(-1), 18),
                 (orientation.sample_angle[:detail].reshape(-1), 16),
                 (orientation.sample_bin[:detail].reshape(-1), 7)])

    # Cells
    cells = bitexact.CELLS
    jobs = descriptor.jobs
    slot = jobs.slot
    cell = jobs.cell
    job_columns = [jobs.slot, jobs.cell, jobs.x16, jobs.y16, jobs.scale, jobs.cosine, jobs.sine,
                   descriptor.cells.values]
    if secondary:
        second = result.second_descriptor.jobs
        second_slot = (len(valid) + np.arange(result.seconds()).repeat(cells)) \
            % bitexact.PARTIAL_SLOTS
        job_columns = [np.concatenate([a, b]) for a, b in zip(
            job_columns, [second_slot, second.cell, second.x16, second.y16, second.scale,
                          second.cosine, second.sine, result.second_descriptor.cells.values])]
    counts["cell_jobs"] = write_table(
        out / "cell_jobs.hex",
        "slot [8] cell [4] x16 [14] y16 [13] scale [8] cosine [16] sine [16] | value0..3 [18]",
        list(zip(job_columns, [8, 4, 14, 13, 8, 16, 16, 18])), separator_after=6)
    rows = detail * cells
    per = bitexact.CELL_SAMPLES
    write_table(out / "cell_samples.hex",
                "slot [8] cell [4] sample [7] k [8] l [8] u [16] v [16] dx [18] dy [18] ra [16] "
                "rb [16]",
                [(np.repeat(slot[:rows], per), 8), (np.repeat(cell[:rows], per), 4),
                 (np.tile(np.arange(per), rows), 7), (np.tile(bitexact.CELL_K, rows), 8),
                 (np.tile(bitexact.CELL_L, rows), 8),
                 (descriptor.cells.u[:rows].reshape(-1), 16),
                 (descriptor.cells.v[:rows].reshape(-1), 16),
                 (descriptor.cells.dx[:rows].reshape(-1), 18),
                 (descriptor.cells.dy[:rows].reshape(-1), 18),
                 (descriptor.cells.ra[:rows].reshape(-1), 16),
                 (descriptor.cells.rb[:rows].reshape(-1), 16)])

    # Normalizer and records
    normalized = descriptor.normalized
    entry = valid
    flags = np.zeros(len(valid))
    angle = orientation.angle
    values = descriptor.values
    square_sum, exponent, index, reciprocal = (normalized.square_sum, normalized.exponent,
                                               normalized.index, normalized.reciprocal)
    status = result.status[valid]
    if secondary:
        extra = result.second_descriptor.normalized
        entry = np.concatenate([valid, result.second_entry])
        flags = np.concatenate([flags, np.full(result.seconds(), bitexact.FLAG_SECONDARY)])
        angle = np.concatenate([angle, result.second_angle])
        values = np.concatenate([values, result.second_descriptor.values])
        square_sum, exponent, index, reciprocal = (
            np.concatenate([square_sum, extra.square_sum]),
            np.concatenate([exponent, extra.exponent]), np.concatenate([index, extra.index]),
            np.concatenate([reciprocal, extra.reciprocal]))
        status = np.concatenate([status, result.second_status])
    rows = len(entry)
    write_table(out / "normalizer_in.hex",
                "id [16] frame [16] camera [8] flags [8] scale [8] x16 [16] y16 [16] angle [16] "
                "index [16] | value0..63 [18]",
                [(keypoints.identifier[entry], 16), (np.full(rows, frame_number), 16),
                 (np.full(rows, camera), 8), (flags, 8), (keypoints.scale[entry], 8),
                 (keypoints.x16[entry], 16), (keypoints.y16[entry], 16), (angle, 16),
                 (entry, 16), (values, 18)], separator_after=8)
    write_table(out / "normalizer_detail.hex",
                "index [16] Q [40] e [5] idx [10] R [17] status [8]",
                [(entry, 16), (square_sum, 40), (exponent, 5), (index, 10), (reciprocal, 17),
                 (status, 8)])
    write_table(out / "records.hex", "20 record words [32], word 0 first",
                [(result.records()[1], 32)])
    if secondary:
        write_order(out, result)
    stream = np.array(result.packets(camera, frame_number), dtype=np.int64)
    order_name = "in key order (entry, flags)" if secondary else "in list order"
    counts["packet_words"] = write_table(
        out / "packets.hex", f"outbound word [32]: RECORD packets {order_name}, then LIST_DONE",
        [(stream, 32)])

    # Tables
    write_table(out / "cos_sin.hex", "t = 0..1023: cosine [16] sine [16]",
                [(bitexact.COSINE_TABLE, 16), (bitexact.SINE_TABLE, 16)])
    write_table(out / "rsqrt.hex", "idx = 256..1023: R [17]", [(bitexact.RSQRT_TABLE, 17)])
    write_table(out / "orient_weights.hex", "i [8] j [8] wo [8]",
                [(bitexact.ORIENT_I, 8), (bitexact.ORIENT_J, 8), (bitexact.ORIENT_WEIGHTS, 8)])
    write_table(out / "cell_weights.hex", "k [8] l [8] wd [8]",
                [(bitexact.CELL_K, 8), (bitexact.CELL_L, 8), (bitexact.CELL_SAMPLE_WEIGHTS, 8)])
    write_table(out / "cell_gains.hex", "cell c = 4 jc + ic: G [8]", [(bitexact.CELL_WEIGHTS, 8)])
    write_table(out / "atan.hex", "i = 0..15: A [16]",
                [(np.array(bitexact.CORDIC_ANGLES), 16)])

    statuses = ", ".join(f"{bitexact.STATUS_NAMES[int(code)]} {int((result.status == code).sum())}"
                         for code in np.unique(result.status))
    counts["valid"] = len(valid)
    counts["seconds"] = result.seconds()
    counts["capped"] = result.second_capped
    text = (f"generated by: {command}\n"
            f"camera {camera}, frame number {frame_number}\n"
            f"entries {len(keypoints)}, valid {len(valid)}, "
            f"cell jobs {(len(valid) + result.seconds()) * cells}\n"
            f"status: {statuses}\n")
    if secondary:
        text += (f"second windows valid {int(result.qualified.sum())}, second jobs "
                 f"{result.seconds()}, capped {result.second_capped}\n")
    (out / "manifest.txt").write_text(text)
    return counts


def pair_rows(result: bitexact.ListResult) -> dict[str, np.ndarray]:
    """Rows of the valid entries in O result order: O bucket, first rows of the first and
    second jobs and the row the pair is listed at, clamped to the frame (0 without a second
    job). Specification, section Lane scheduling, builders and normalizer, Row bounds."""
    keypoints = result.keypoints
    order = result.o_order
    row = np.searchsorted(result.valid, order)
    last = bitexact.FRAME_HEIGHT - 1
    taken = np.isin(order, result.second_taken)
    first = np.clip(bitexact.first_row(keypoints.y16[order], keypoints.scale[order],
                                       result.orientation.angle[row]), 0, last)
    second = np.clip(bitexact.first_row(keypoints.y16[order], keypoints.scale[order],
                                        result.orientation.angle_second[row]), 0, last)
    second = np.where(taken, second, 0)
    return {"order": order, "bucket": bitexact.orient_bottom_row(keypoints.y16[order],
                                                                  keypoints.scale[order]),
            "qualified": result.qualified, "taken": taken, "first": first, "second": second,
            "pair": np.where(taken, np.minimum(first, second), 0)}


def write_order(out: pathlib.Path, result: bitexact.ListResult) -> None:
    """``o_order.hex``: the valid entries in O result order with their second jobs' rows."""
    rows = pair_rows(result)
    write_table(out / "o_order.hex",
                "index [10] bucket [9] second_valid [1] taken [1] first_row [9] second_row [9] "
                "pair_row [9]",
                [(rows["order"], 10), (rows["bucket"], 9), (rows["qualified"], 1),
                 (rows["taken"], 1), (rows["first"], 9), (rows["second"], 9),
                 (rows["pair"], 9)])


def check_second_case(result: bitexact.ListResult, entry: int) -> str | None:
    """Why the first-row case's entry does not give the rows it is there for, or None."""
    rows = pair_rows(result)
    where = np.flatnonzero(rows["order"] == entry)
    if not len(where) or not rows["taken"][where[0]]:
        return "the first-row case has no second job (capped or not valid)"
    found = (int(rows["first"][where[0]]), int(rows["second"][where[0]]))
    if found != SECOND_CASE_ROWS:
        return f"the first-row case has first rows {found}, not {SECOND_CASE_ROWS}"
    return None


def main(argv: list[str] | None = None) -> int:
    """Command line."""
    parser = argparse.ArgumentParser(description="write bit-exact vectors for testbenches")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--keypoints", type=int, default=800)
    parser.add_argument("--layout", default="detector",
                        choices=["detector", *detector.LAYOUTS])
    parser.add_argument("--status-cases", action="store_true")
    parser.add_argument("--camera", type=int, default=0)
    parser.add_argument("--frame-number", type=int, default=1)
    parser.add_argument("--samples", type=int, default=4,
                        help="valid entries whose samples are written in full")
    parser.add_argument("--secondary", action="store_true",
                        help="second jobs (release 2) and the first-row case")
    args = parser.parse_args(argv)
    command = "python3 -m model.vectors " + " ".join(sys.argv[1:] if argv is None else argv)

    start = time.perf_counter()
    image, keypoints = make_inputs(args.seed, args.keypoints, args.layout)
    parts = [status_cases()] if args.status_cases else []
    if args.secondary:
        image = second_case(image)
        parts.append(SECOND_CASE)
    case_entry = sum(len(part) for part in parts) - 1
    keypoints = Keypoints.concat([*parts, keypoints])
    if args.secondary:
        result = bitexact.process_list(image, keypoints, secondary=True)
        problem = check_second_case(result, case_entry)
        if problem:
            print(f"vectors not written: {problem}")
            return 1
    counts = write_vectors(args.out, image, keypoints, args.camera, args.frame_number,
                           args.samples, command, args.secondary)
    seconds = (f", {counts['seconds']} second jobs, {counts['capped']} capped"
               if args.secondary else "")
    print(f"wrote {args.out}: {counts['entries']} entries, {counts['valid']} valid, "
          f"{counts['cell_jobs']} cell jobs{seconds}, {counts['packet_words']} packet words in "
          f"{time.perf_counter() - start:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
