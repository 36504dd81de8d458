# ------------------------------------------------------------------------------------------------
# quality.py : bit-exact against float model on rotated frames
# ------------------------------------------------------------------------------------------------
"""Quality run of the bit-exact model against the float reference.

For every seed a reference frame is made and turned by each rotation about its centre. The
detector stand-in picks up to 800 keypoints on the reference frame, and their known positions
in each rotated copy form that copy's list, so entry ``i`` of both lists is the same point.
Both models process every list. Two figures are checked against the customer's targets:

* orientation: the bit-exact angle lies within 3 degrees of the float angle (circular
  difference) on at least 98 % of the keypoints of every frame processed;
* matching: for each keypoint of the reference frame, its nearest neighbour among the
  descriptors of the rotated copy (and the other way round) is the same entry with float
  descriptors and with bit-exact descriptors on at least 95 % of the queries.

Every miss is listed with its cause. Rotation 0 contributes the reference frame's orientations
only, since matching a frame against itself is trivial. The run exits with 1 when a target is
missed.

With second descriptors (release 2, ``--secondary``), each model gives a second descriptor to
the keypoints whose second window is valid, at most ``--cap`` a list in the lane's O result
order. Both figures are then counted for first and second descriptors apart: the second angle
of every keypoint with a second descriptor in both models, and nearest-neighbour queries from
the first descriptors and from the second descriptors present in both models, each against
every descriptor of the other frame (first and second, each model its own set), a match
agreeing when both models choose the same record (entry and flag). The models' agreement on
which keypoints qualify for a second window is counted before the cap, and each disagreement is
listed with the ratio of the second window's squared length to the peak's in both models and
the steps between the models at which the decision changes: samples that change bin, the
quantized weighted responses, and the bit-exact length measure's shift ``sh``.
"""

from __future__ import annotations

import argparse
import dataclasses
import pathlib
import sys
import time

import numpy as np

from model import detector, frames
from model import surf_bitexact as bitexact
from model import surf_float
from model.keypoints import Keypoints

ORIENTATION_TOLERANCE = 3.0    # degrees
ORIENTATION_TARGET = 0.98
MATCH_TARGET = 0.95
NEAR_TIE = 1.05                # distance ratio below which two neighbours count as tied


@dataclasses.dataclass
class Evaluation:
    """Both models' results on one frame and list.

    Descriptor sets are keyed by record, entry and flag (0 first, 1 second); ``keys_exact`` and
    ``keys_real`` hold each model's keys, the rows of ``data_exact`` and ``unit_real``.
    """

    seed: int
    rotation: float
    keypoints: Keypoints
    exact: bitexact.ListResult
    real: surf_float.FloatListResult
    difference: np.ndarray       # circular angle difference, degrees
    keys_exact: np.ndarray       # (M, 2) entry, flag
    data_exact: np.ndarray       # (M, 64) bytes
    keys_real: np.ndarray
    unit_real: np.ndarray
    second_both: np.ndarray      # entries with a second descriptor in both models
    second_difference: np.ndarray

    def orientation_miss(self) -> np.ndarray:
        """Entries whose angles differ by more than the tolerance."""
        return self.difference > ORIENTATION_TOLERANCE

    def second_miss(self) -> np.ndarray:
        """Entries of ``second_both`` whose second angles differ by more than the tolerance."""
        return self.second_difference > ORIENTATION_TOLERANCE

    def saturated(self) -> np.ndarray:
        """Bytes at +-127 per entry."""
        return (np.abs(self.exact.data) == 127).sum(axis=1)

    def key_orientation_miss(self, key: tuple[int, int]) -> bool:
        """Orientation miss of a record's angle; a record of one model only counts as none."""
        entry, flag = key
        if flag == 0:
            return bool(self.orientation_miss()[entry])
        where = np.flatnonzero(self.second_both == entry)
        return bool(len(where) and self.second_miss()[where[0]])

    def key_saturated(self, key: tuple[int, int]) -> int:
        """Bytes at +-127 of a bit-exact record, 0 when the model has no such record."""
        row = key_row(self.keys_exact, key)
        return int((np.abs(self.data_exact[row]) == 127).sum()) if row >= 0 else 0


def key_row(keys: np.ndarray, key: tuple[int, int]) -> int:
    """Row of a record key, -1 when absent."""
    hit = np.flatnonzero((keys[:, 0] == key[0]) & (keys[:, 1] == key[1]))
    return int(hit[0]) if len(hit) else -1


def circular(a: np.ndarray, b: np.ndarray) -> np.ndarray:
    """Circular difference of angles in degrees, 0 to 180."""
    return np.abs((np.asarray(a) - np.asarray(b) + 180.0) % 360.0 - 180.0)


def evaluate(seed: int, rotation: float, keypoints: Keypoints, secondary: bool = False,
             cap: int = bitexact.SECONDS_MAX, cell_mode: str | None = None) -> Evaluation:
    """Run both models on frame ``seed`` turned by ``rotation`` degrees."""
    image = frames.frame(seed, rotation)
    integral = bitexact.integral_image(image)
    exact = bitexact.process_list(image, keypoints,
                                  integral=integral & (bitexact.INTEGRAL_MODULUS - 1),
                                  secondary=secondary, cap=cap, cell_mode=cell_mode)
    real = surf_float.process(image, keypoints, integral=integral, secondary=secondary, cap=cap)
    difference = circular(bitexact.angle_degrees(exact.angle), real.angle_degrees())

    count = len(keypoints)
    firsts = np.stack([np.arange(count), np.zeros(count, dtype=np.int64)], axis=1)
    keys_exact, data_exact = firsts, exact.data
    keys_real, unit_real = firsts, real.descriptor.unit
    second_both = np.zeros(0, dtype=np.int64)
    second_difference = np.zeros(0)
    if secondary:
        data_exact = np.concatenate([exact.data, exact.second_descriptor.normalized.data])
        keys_exact = np.concatenate([firsts, np.stack([exact.second_entry, np.ones_like(
            exact.second_entry)], axis=1)])
        keys_real = np.concatenate([firsts, np.stack([real.second_entry, np.ones_like(
            real.second_entry)], axis=1)])
        unit_real = np.concatenate([real.descriptor.unit, real.second_descriptor.unit])
        second_both = np.intersect1d(exact.second_entry, real.second_entry)
        exact_angle = bitexact.angle_degrees(
            exact.second_angle[np.searchsorted(exact.second_entry, second_both)])
        real_angle = real.second_degrees()[np.searchsorted(real.second_entry, second_both)]
        second_difference = circular(exact_angle, real_angle)
    return Evaluation(seed, rotation, keypoints, exact, real, difference, keys_exact,
                      data_exact, keys_real, unit_real, second_both, second_difference)


def nearest(queries: np.ndarray, candidates: np.ndarray) -> tuple[np.ndarray, np.ndarray]:
    """Index of each query's nearest candidate and the full distance matrix."""
    queries = np.asarray(queries, dtype=np.float64)
    candidates = np.asarray(candidates, dtype=np.float64)
    squared = ((queries ** 2).sum(axis=1)[:, None] + (candidates ** 2).sum(axis=1)[None, :]
               - 2.0 * queries @ candidates.T)
    distance = np.sqrt(np.maximum(squared, 0.0))
    return np.argmin(distance, axis=1), distance


def orientation_cause(result: Evaluation, entry: int) -> tuple[str, str]:
    """Why the two models chose different dominant windows for one keypoint: a short cause and
    its details."""
    exact = result.exact.orientation
    real = result.real.orientation
    if exact.zero_vector[entry] or real.zero_vector[entry]:
        return "zero vector", ""
    chosen_exact = exact.first[entry]
    chosen_real = real.first[entry]
    length = real.length[entry]
    peak = length[chosen_real]
    moved = exact.sample_bin[entry] != real.sample_bin[entry]
    moved_weight = (np.abs(real.px[entry, moved]) + np.abs(real.py[entry, moved])).sum()
    detail = (f"{moved.sum()} samples change bin (weight {100.0 * moved_weight / peak:.1f} % "
              f"of the peak length)")
    if peak < 0.05 * real.total[entry]:
        return "window sum close to zero", f"peak {peak / real.total[entry]:.3f} of total, {detail}"
    if chosen_exact == chosen_real:
        return "same window, quantized weights", detail
    ratio = length[chosen_exact] / peak
    magnitude = exact.magnitude[entry]
    exact_ratio = np.sqrt(magnitude[chosen_real] / magnitude[chosen_exact])
    cause = "near-tied windows" if ratio >= 0.95 else "windows 5 % apart or more"
    return cause, (f"float window {chosen_real}, bit-exact window {chosen_exact}, length ratio "
                   f"float {ratio:.4f} bit-exact {exact_ratio:.4f}, {detail}")


def match_pair(reference: Evaluation, rotated: Evaluation, lines: list[str], flag: int = 0,
               split: dict[str, list[int]] | None = None
               ) -> tuple[int, int, dict[str, int], list[float]]:
    """Nearest-neighbour agreement in both directions between two frames' lists, for queries
    from the first descriptors (``flag`` 0) or from the second descriptors present in both
    models (``flag`` 1).

    Returns the queries, the agreements, the miss causes and the true-match rates of the float
    and bit-exact descriptors. ``split`` gathers agreements and queries apart for queries whose
    own record is in the other frame's sets of both models and for the rest.
    """
    queries = 0
    agreements = 0
    causes: dict[str, int] = {}
    true_rate = [0.0, 0.0]
    pairs = ((reference, rotated, "reference to rotated"), (rotated, reference,
                                                           "rotated to reference"))
    for source, target, direction in pairs:
        entries = (np.arange(len(source.keypoints)) if flag == 0 else source.second_both)
        if not len(entries):
            continue
        rows_real = np.array([key_row(source.keys_real, (e, flag)) for e in entries])
        rows_exact = np.array([key_row(source.keys_exact, (e, flag)) for e in entries])
        float_choice, float_distance = nearest(source.unit_real[rows_real], target.unit_real)
        exact_choice, exact_distance = nearest(source.data_exact[rows_exact] / 256.0,
                                               target.data_exact / 256.0)
        float_keys = target.keys_real[float_choice]
        exact_keys = target.keys_exact[exact_choice]
        count = len(entries)
        queries += count
        agree = (float_keys == exact_keys).all(axis=1)
        agreements += int(agree.sum())
        if split is not None:
            present = np.array([key_row(target.keys_real, (e, flag)) >= 0
                                and key_row(target.keys_exact, (e, flag)) >= 0
                                for e in entries])
            for name, part in (("counterpart sent", present), ("no counterpart", ~present)):
                tally = split.setdefault(name, [0, 0])
                tally[0] += int(agree[part].sum())
                tally[1] += int(part.sum())
        true_rate[0] += float(((float_keys[:, 0] == entries) & (float_keys[:, 1] == flag)).sum())
        true_rate[1] += float(((exact_keys[:, 0] == entries) & (exact_keys[:, 1] == flag)).sum())

        for query in np.flatnonzero(~agree):
            key = (int(entries[query]), flag)
            chosen_float = (int(float_keys[query, 0]), int(float_keys[query, 1]))
            chosen_exact = (int(exact_keys[query, 0]), int(exact_keys[query, 1]))
            row_float = key_row(target.keys_real, chosen_exact)
            row_exact = key_row(target.keys_exact, chosen_float)
            float_ratio = (_ratio(float_distance[query, row_float],
                                  float_distance[query, float_choice[query]])
                           if row_float >= 0 else float("inf"))
            exact_ratio = (_ratio(exact_distance[query, row_exact],
                                  exact_distance[query, exact_choice[query]])
                           if row_exact >= 0 else float("inf"))
            involved_orientation = (source.key_orientation_miss(key)
                                    or target.key_orientation_miss(chosen_float)
                                    or target.key_orientation_miss(chosen_exact))
            saturated = (source.key_saturated(key) + target.key_saturated(chosen_float)
                         + target.key_saturated(chosen_exact))
            if involved_orientation:
                cause = "orientation miss on the query or a candidate"
            elif row_float < 0 or row_exact < 0:
                cause = "candidate sent by one model only"
            elif float_ratio < NEAR_TIE and exact_ratio < NEAR_TIE:
                cause = "near-tied neighbours"
            elif saturated:
                cause = "saturated bytes"
            else:
                cause = "other"
            causes[cause] = causes.get(cause, 0) + 1
            truth_note = ("float true" if chosen_float == key else
                          "bit-exact true" if chosen_exact == key else "neither true")
            lines.append(
                f"match miss  seed {source.seed} rotation {rotated.rotation:g} {direction} "
                f"id {_name(source, key)}: float id {_name(target, chosen_float)}, "
                f"bit-exact id {_name(target, chosen_exact)} ({truth_note}), distance ratios "
                f"float {float_ratio:.3f} "
                f"bit-exact {exact_ratio:.3f}, saturated bytes {saturated}: {cause}")
    return queries, agreements, causes, true_rate


def _name(result: Evaluation, key: tuple[int, int]) -> str:
    """Keypoint ID of a record, marked when it is a second record."""
    identifier = int(result.keypoints.identifier[key[0]])
    return f"{identifier}" if key[1] == 0 else f"{identifier} (second)"


# ================================================================================================
# Second windows: agreement of the two models on which keypoints qualify
# ================================================================================================
QUALIFY_STEPS = ("bins", "weights", "shift")
QUALIFY_STEP_NAMES = {"bins": "samples that change bin",
                      "weights": "quantized weighted responses",
                      "shift": "length measure shift sh"}


def _second_rule(squared: np.ndarray) -> tuple[np.ndarray, np.ndarray, np.ndarray]:
    """Peak, second window and validity of step 12 on exact squared lengths (float64 holds
    them exactly below 2^53), with the bit-exact model's integer test."""
    first = np.argmax(squared, axis=1)
    rows = np.arange(squared.shape[0])
    peak = squared[rows, first]
    local = (squared > np.roll(squared, 1, axis=1)) & (squared >= np.roll(squared, -1, axis=1))
    distance = np.abs(np.arange(bitexact.ORIENT_BINS)[None, :] - first[:, None])
    distance = np.minimum(distance, bitexact.ORIENT_BINS - distance)
    candidate = local & (distance >= bitexact.ORIENT_WINDOW)
    second = np.argmax(np.where(candidate, squared, -1.0), axis=1)
    has_second = candidate[rows, second]
    valid = has_second & (25.0 * squared[rows, second] >= 16.0 * peak) & (peak > 0)
    return first, np.where(has_second, second, -1), valid


def qualification_steps(result: Evaluation, entries: np.ndarray) -> dict[str, np.ndarray]:
    """Second window validity of ``entries`` along the way from the float model to the
    bit-exact one: float (``float``), float responses in the bit-exact model's bins
    (``bins``), the bit-exact model's quantized responses with exact lengths (``weights``)
    and the bit-exact model with its length shift (``shift``)."""
    real = result.real.orientation
    exact = result.exact.orientation
    count = len(entries)
    flat = (np.arange(count)[:, None] * bitexact.ORIENT_BINS
            + exact.sample_bin[entries]).reshape(-1)
    size = count * bitexact.ORIENT_BINS
    bin_x = np.bincount(flat, real.px[entries].reshape(-1), size).reshape(count, -1)
    bin_y = np.bincount(flat, real.py[entries].reshape(-1), size).reshape(count, -1)
    window_x = surf_float._window_sums(bin_x)
    window_y = surf_float._window_sums(bin_y)
    first = np.argmax(np.hypot(window_x, window_y), axis=1)
    binned = surf_float.second_window(window_x, window_y, first)[2]
    wx = exact.window_x[entries].astype(np.float64)
    wy = exact.window_y[entries].astype(np.float64)
    weighted = _second_rule(wx * wx + wy * wy)[2]
    return {"float": real.second_valid[entries], "bins": binned, "weights": weighted,
            "shift": exact.second_valid[entries]}


def qualification(result: Evaluation, lines: list[str]
                  ) -> tuple[dict[str, int], dict[str, int], list[tuple[float, float, bool]]]:
    """Counts of keypoints qualifying in both models, one of them or neither (before the cap),
    the disagreements by the steps that change the decision, and the distances of their ratios
    from 0.64; each disagreement is listed."""
    real = result.real.orientation
    exact = result.exact.orientation
    q_real = real.second_valid
    q_exact = exact.second_valid
    counts = {"both": int((q_real & q_exact).sum()), "float only": int((q_real & ~q_exact).sum()),
              "bit-exact only": int((q_exact & ~q_real).sum()),
              "neither": int((~q_real & ~q_exact).sum())}
    causes: dict[str, int] = {}
    distances: list[tuple[float, float, bool]] = []
    differ = np.flatnonzero(q_real != q_exact)
    if not len(differ):
        return counts, causes, distances
    steps = qualification_steps(result, differ)
    squared = real.length ** 2
    kp = result.keypoints
    for n, entry in enumerate(differ):
        rows = ("float", *QUALIFY_STEPS)
        flips = [step for before, step in zip(rows, rows[1:])
                 if steps[before][n] != steps[step][n]]
        cause = " and ".join(QUALIFY_STEP_NAMES[step] for step in flips) or "none found"
        causes[cause] = causes.get(cause, 0) + 1
        k1_real, k2_real = int(real.first[entry]), int(real.second[entry])
        k1_exact, k2_exact = int(exact.first[entry]), int(exact.second[entry])
        ratio_real = (squared[entry, k2_real] / squared[entry, k1_real]
                      if k2_real >= 0 and squared[entry, k1_real] > 0 else 0.0)
        magnitude = exact.magnitude[entry]
        ratio_exact = (magnitude[k2_exact] / magnitude[k1_exact]
                       if k2_exact >= 0 and magnitude[k1_exact] > 0 else 0.0)
        distances.append((ratio_real - 0.64, ratio_exact - 0.64,
                          (k1_real, k2_real) == (k1_exact, k2_exact)))
        which = "float only" if q_real[entry] else "bit-exact only"
        lines.append(
            f"qualify miss seed {result.seed} rotation {result.rotation:g} id "
            f"{kp.identifier[entry]} x16 {kp.x16[entry]} y16 {kp.y16[entry]} sc "
            f"{kp.scale[entry]}: {which}; m2/m1 float {ratio_real:.4f} ({ratio_real - 0.64:+.4f}), "
            f"bit-exact {ratio_exact:.4f} ({ratio_exact - 0.64:+.4f}); windows k1/k2 float "
            f"{k1_real}/{k2_real}, bit-exact {k1_exact}/{k2_exact}; sh {exact.shift[entry]}; "
            f"changed by: {cause}")
    return counts, causes, distances


def _ratio(numerator: float, denominator: float) -> float:
    """Distance ratio, infinite over a zero distance."""
    return float(numerator / denominator) if denominator > 0.0 else float("inf")


@dataclasses.dataclass
class Tally:
    """Passed and total counts of one figure, with its miss causes."""

    good: int = 0
    total: int = 0
    causes: dict[str, int] = dataclasses.field(default_factory=dict)

    def add_causes(self, causes: dict[str, int]) -> None:
        for key, value in causes.items():
            self.causes[key] = self.causes.get(key, 0) + value

    def rate(self) -> float:
        return self.good / max(self.total, 1)

    def causes_text(self) -> str:
        return ", ".join(f"{key} {value}" for key, value in sorted(self.causes.items())) or "none"


def run(seeds: list[int], rotations: list[float], limit: int, out: list[str],
        secondary: bool = False, cap: int = bitexact.SECONDS_MAX,
        cell_mode: str | None = None) -> dict[str, float]:
    """The whole run; appends its report lines to ``out`` and returns the fractions of the
    figures against their targets (``orientation``, ``match``, and with second descriptors
    ``second orientation`` and ``second match``)."""
    orientation = Tally()
    match = Tally()
    second_orientation = Tally()
    second_match = Tally()
    qualify_counts = {"both": 0, "float only": 0, "bit-exact only": 0, "neither": 0}
    qualify_causes: dict[str, int] = {}
    qualify_distances: list[tuple[float, float, bool]] = []
    sent = {"bit-exact": [0, 0], "float": [0, 0]}
    misses: list[str] = []
    saturated_entries = 0
    grid_samples = 0
    grid_moved = 0
    cell_bytes = [0, 0, 0]
    true_rates = [0.0, 0.0]
    second_true = [0.0, 0.0]
    second_split: dict[str, list[int]] = {}
    header = (f"{'seed':>4} {'rotation':>8} {'keys':>5} {'orient ok':>9} {'match ok':>9} "
              f"{'float true':>10} {'exact true':>10}")
    if secondary:
        header += (f" {'2nd both':>8} {'2nd orient':>10} {'2nd match':>9} "
                   f"{'qualify both/float/exact':>24}")
    out.append(header + f" {'seconds':>7}")

    for seed in seeds:
        base = detector.detect(frames.frame(seed), limit=limit)
        reference = None
        for rotation in rotations:
            start = time.perf_counter()
            x, y = frames.rotate_points(base.x(), base.y(), rotation)
            moved = Keypoints.from_positions(x, y, base.s(), base.identifier)
            inside = ((moved.x16 >= 0) & (moved.x16 < bitexact.POSITION_X_LIMIT)
                      & (moved.y16 >= 0) & (moved.y16 < bitexact.POSITION_Y_LIMIT))
            rotated = evaluate(seed, rotation, moved.subset(inside), secondary, cap, cell_mode)
            if len(rotated.exact.valid) != len(rotated.keypoints):
                raise ValueError("quality lists must hold valid entries only")

            # Orientation
            miss = rotated.orientation_miss()
            orientation.total += len(miss)
            orientation.good += int((~miss).sum())
            for entry in np.flatnonzero(miss):
                cause, detail = orientation_cause(rotated, entry)
                orientation.add_causes({cause: 1})
                kp = rotated.keypoints
                misses.append(
                    f"orient miss seed {seed} rotation {rotation:g} id {kp.identifier[entry]} "
                    f"x16 {kp.x16[entry]} y16 {kp.y16[entry]} sc {kp.scale[entry]}: bit-exact "
                    f"{bitexact.angle_degrees(rotated.exact.angle[entry]):.2f}, float "
                    f"{rotated.real.angle_degrees()[entry]:.2f}, difference "
                    f"{rotated.difference[entry]:.2f}: {cause}; {detail}")
            saturated_entries += int((rotated.saturated() > 0).sum())
            exact_u = rotated.exact.descriptor.cells.u.reshape(len(miss), 16, 81)
            exact_v = rotated.exact.descriptor.cells.v.reshape(len(miss), 16, 81)
            same_angle = ~miss
            grid_samples += int(same_angle.sum()) * 16 * 81
            grid_moved += int(((exact_u != rotated.real.descriptor.u)
                               | (exact_v != rotated.real.descriptor.v))[same_angle].sum())
            if cell_mode is not None:
                for descriptor in (rotated.exact.descriptor, rotated.exact.second_descriptor):
                    if descriptor is None:
                        continue
                    full = bitexact.normalize(descriptor.cells.values.reshape(-1, 64)).data
                    change = np.abs(full - descriptor.normalized.data)
                    cell_bytes[0] += int((change > 0).sum())
                    cell_bytes[1] += change.size
                    cell_bytes[2] = max(cell_bytes[2], int(change.max(initial=0)))

            # Second windows and second angles
            second_text = ""
            if secondary:
                counts, causes, distances = qualification(rotated, misses)
                for key, value in counts.items():
                    qualify_counts[key] += value
                for key, value in causes.items():
                    qualify_causes[key] = qualify_causes.get(key, 0) + value
                qualify_distances.extend(distances)
                sent["bit-exact"][0] += rotated.exact.seconds()
                sent["bit-exact"][1] += rotated.exact.second_capped
                sent["float"][0] += len(rotated.real.second_entry)
                sent["float"][1] += rotated.real.second_capped
                second_miss = rotated.second_miss()
                second_orientation.total += len(second_miss)
                second_orientation.good += int((~second_miss).sum())
                for n in np.flatnonzero(second_miss):
                    entry = int(rotated.second_both[n])
                    cause, detail = second_cause(rotated, entry)
                    second_orientation.add_causes({cause: 1})
                    kp = rotated.keypoints
                    exact_row = np.searchsorted(rotated.exact.second_entry, entry)
                    real_row = np.searchsorted(rotated.real.second_entry, entry)
                    misses.append(
                        f"second orient miss seed {seed} rotation {rotation:g} id "
                        f"{kp.identifier[entry]} x16 {kp.x16[entry]} y16 {kp.y16[entry]} sc "
                        f"{kp.scale[entry]}: bit-exact "
                        f"{bitexact.angle_degrees(rotated.exact.second_angle[exact_row]):.2f}, "
                        f"float {rotated.real.second_degrees()[real_row]:.2f}, difference "
                        f"{rotated.second_difference[n]:.2f}: {cause}; {detail}")
                second_text = (f" {len(second_miss):8d} "
                               f"{1.0 - second_miss.mean() if len(second_miss) else 1.0:10.4f}")

            # Matching
            pair_text = f"{'-':>9} {'-':>10} {'-':>10}"
            second_pair = f" {'-':>9}"
            if rotation == 0.0:
                reference = rotated
            elif reference is not None:
                if reference.rotation != 0.0:
                    raise ValueError("the first rotation must be 0")
                reference_subset = _subset(reference, inside)
                queries, agreements, causes, rates = match_pair(reference_subset, rotated,
                                                                misses)
                match.total += queries
                match.good += agreements
                match.add_causes(causes)
                true_rates[0] += rates[0]
                true_rates[1] += rates[1]
                pair_text = (f"{agreements / queries:9.4f} {rates[0] / queries:10.4f} "
                             f"{rates[1] / queries:10.4f}")
                if secondary:
                    queries, agreements, causes, rates = match_pair(reference_subset, rotated,
                                                                    misses, 1, second_split)
                    second_match.total += queries
                    second_match.good += agreements
                    second_match.add_causes(causes)
                    second_true[0] += rates[0]
                    second_true[1] += rates[1]
                    second_pair = f" {agreements / max(queries, 1):9.4f}"
            else:
                raise ValueError("the first rotation must be 0")
            if secondary:
                pair_text += second_text + second_pair + (
                    f" {counts['both']:>10d}/{counts['float only']:d}/"
                    f"{counts['bit-exact only']:d}".ljust(25))
            seconds = time.perf_counter() - start
            out.append(f"{seed:4d} {rotation:8g} {len(miss):5d} {1.0 - miss.mean():9.4f} "
                       f"{pair_text} {seconds:7.2f}")

    out.append("")
    out.extend(misses)
    out.append("")
    out.append("orientation miss causes: " + orientation.causes_text())
    out.append("match miss causes: " + match.causes_text())
    out.append(f"keypoints with a saturated byte: {saturated_entries} of {orientation.total}")
    out.append(f"descriptor samples on another grid point than the float model's (angles "
               f"within tolerance): {grid_moved} of {grid_samples} "
               f"({100.0 * grid_moved / max(grid_samples, 1):.3f} %)")
    if cell_mode is not None:
        out.append(f"partial store cell word ({cell_mode}): {cell_bytes[0]} of {cell_bytes[1]} "
                   f"bit-exact bytes differ from the 18-bit cell values, by at most "
                   f"{cell_bytes[2]}")
    if match.total:
        out.append(f"true matches: float {true_rates[0] / match.total:.4f}, bit-exact "
                   f"{true_rates[1] / match.total:.4f}")
    rates = {"orientation": orientation.rate(), "match": match.rate() if match.total else 0.0}
    if secondary:
        out.append(f"second windows before the cap of {cap}: both models "
                   f"{qualify_counts['both']}, float only {qualify_counts['float only']}, "
                   f"bit-exact only {qualify_counts['bit-exact only']}, neither "
                   f"{qualify_counts['neither']}")
        near = sum(1 for pair in qualify_distances if max(abs(pair[0]), abs(pair[1])) <= 0.02)
        same = sum(1 for pair in qualify_distances if pair[2])
        out.append("second window disagreements changed by: " + (", ".join(
            f"{key} {value}" for key, value in sorted(qualify_causes.items())) or "none")
            + f"; m2/m1 within 0.02 of 0.64 in both models for {near} of "
            f"{len(qualify_distances)}; the same windows k1 and k2 in both models for {same}")
        out.append(f"second descriptors: bit-exact {sent['bit-exact'][0]} sent, "
                   f"{sent['bit-exact'][1]} capped; float {sent['float'][0]} sent, "
                   f"{sent['float'][1]} capped")
        out.append("second orientation miss causes: " + second_orientation.causes_text())
        out.append("second match miss causes: " + second_match.causes_text())
        if second_match.total:
            out.append(f"second true matches: float {second_true[0] / second_match.total:.4f}, "
                       f"bit-exact {second_true[1] / second_match.total:.4f}")
            out.append("second match agreement by query: " + ", ".join(
                f"{name} {good} of {total} ({100.0 * good / max(total, 1):.2f} %)"
                for name, (good, total) in sorted(second_split.items())))
    out.append(f"orientation within {ORIENTATION_TOLERANCE:g} degrees: {orientation.good} of "
               f"{orientation.total} = {100.0 * orientation.rate():.2f} % (target "
               f"{100.0 * ORIENTATION_TARGET:.0f} %)")
    out.append(f"nearest-neighbour agreement: {match.good} of {match.total} = "
               f"{100.0 * match.rate():.2f} % (target {100.0 * MATCH_TARGET:.0f} %)")
    if secondary:
        rates["second orientation"] = (second_orientation.rate() if second_orientation.total
                                       else 0.0)
        rates["second match"] = second_match.rate() if second_match.total else 0.0
        out.append(f"second orientation within {ORIENTATION_TOLERANCE:g} degrees: "
                   f"{second_orientation.good} of {second_orientation.total} = "
                   f"{100.0 * second_orientation.rate():.2f} % (target "
                   f"{100.0 * ORIENTATION_TARGET:.0f} %)")
        out.append(f"second nearest-neighbour agreement: {second_match.good} of "
                   f"{second_match.total} = {100.0 * second_match.rate():.2f} % (target "
                   f"{100.0 * MATCH_TARGET:.0f} %)")
    if not match.total:
        out.append("no rotated pair was matched")
    if secondary and not (second_orientation.total and second_match.total):
        out.append("no second descriptor was compared")
    return rates


def second_cause(result: Evaluation, entry: int) -> tuple[str, str]:
    """Why the two models' second angles differ: the same window or another one chosen."""
    exact = result.exact.orientation
    real = result.real.orientation
    chosen_exact = int(exact.second[entry])
    chosen_real = int(real.second[entry])
    squared = real.length[entry] ** 2
    if chosen_exact == chosen_real:
        moved = exact.sample_bin[entry] != real.sample_bin[entry]
        return "same window, quantized weights", f"{moved.sum()} samples change bin"
    if int(exact.first[entry]) != int(real.first[entry]):
        return "peak window differs", (f"k1 float {real.first[entry]} bit-exact "
                                       f"{exact.first[entry]}, k2 float {chosen_real} bit-exact "
                                       f"{chosen_exact}")
    ratio = squared[chosen_exact] / squared[chosen_real] if chosen_real >= 0 else 0.0
    cause = "near-tied second windows" if ratio >= 0.95 ** 2 else "second windows 5 % apart or more"
    return cause, (f"float window {chosen_real}, bit-exact window {chosen_exact}, squared "
                   f"length ratio float {ratio:.4f}")


def _subset(result: Evaluation, keep: np.ndarray) -> Evaluation:
    """The entries ``keep`` of an evaluation (descriptor sets, angles and differences), with
    entries renumbered as in the list made of them."""
    index = np.flatnonzero(keep)
    number = np.full(len(result.keypoints), -1, dtype=np.int64)
    number[index] = np.arange(len(index))

    def renumber(keys: np.ndarray, rows: np.ndarray) -> tuple[np.ndarray, np.ndarray]:
        kept = number[keys[:, 0]] >= 0
        keys = np.stack([number[keys[kept, 0]], keys[kept, 1]], axis=1)
        return keys, rows[kept]

    keys_exact, data_exact = renumber(result.keys_exact, result.data_exact)
    keys_real, unit_real = renumber(result.keys_real, result.unit_real)
    both = number[result.second_both] >= 0
    return Evaluation(result.seed, result.rotation, result.keypoints.subset(index), result.exact,
                      result.real, result.difference[index], keys_exact, data_exact, keys_real,
                      unit_real, number[result.second_both[both]],
                      result.second_difference[both])


def main(argv: list[str] | None = None) -> int:
    """Command line: the full run by default."""
    parser = argparse.ArgumentParser(description="bit-exact against float quality run")
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2, 3])
    parser.add_argument("--rotations", type=float, nargs="+",
                        default=[0.0, 15.0, 30.0, 45.0, 90.0, 135.0])
    parser.add_argument("--keypoints", type=int, default=800)
    parser.add_argument("--secondary", action=argparse.BooleanOptionalAction, default=True,
                        help="second descriptors (release 2); --no-secondary is release 1")
    parser.add_argument("--cap", type=int, default=bitexact.SECONDS_MAX,
                        help="second descriptors a list")
    parser.add_argument("--cell-word", choices=["18", "floor", "round"], default="18",
                        help="partial store cell word: 18-bit values or the 54-bit word")
    parser.add_argument("--report", type=pathlib.Path,
                        help="also write the report to this file")
    args = parser.parse_args(argv)
    if args.rotations[0] != 0.0:
        parser.error("the first rotation must be 0")

    start = time.perf_counter()
    command = " ".join(sys.argv[1:] if argv is None else argv)
    lines: list[str] = [f"generated by: python3 -m model.quality {command}".rstrip()]
    cell_mode = None if args.cell_word == "18" else args.cell_word
    rates = run(args.seeds, args.rotations, args.keypoints, lines, args.secondary, args.cap,
                cell_mode)
    targets = {"orientation": ORIENTATION_TARGET, "match": MATCH_TARGET,
               "second orientation": ORIENTATION_TARGET, "second match": MATCH_TARGET}
    passed = all(rate >= targets[name] for name, rate in rates.items())
    lines.append(f"run time {time.perf_counter() - start:.1f} s")
    lines.append("targets met" if passed else "TARGET MISSED")
    text = "\n".join(lines)
    print(text)
    if args.report:
        args.report.parent.mkdir(parents=True, exist_ok=True)
        args.report.write_text(text + "\n")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
