# ------------------------------------------------------------------------------------------------
# test_latency.py : latency bound checks of the schedule model
# ------------------------------------------------------------------------------------------------
"""Checks of the latency model (Specification, section Budgets, Latency).

Run from the repository root as ``python3 -m model.test_latency``. Every review layout must
meet 14 ms in release 1 and release 2 under the design given by the options (the chosen design
by default), the model must account for every sample and its rate figures must match the hand
calculation of section Budgets, SDRAM. With the default design the test also runs two designs
that must miss the target (the plan before its fixes, and the chosen design with 40 % less SDRAM
read rate), so that the check is seen to fail. Options such as ``--slots 128
--pixels-per-cycle 1`` run the whole test on a bad design, which must then fail.

With the default design the test also compares the two first-sweep rules (section Budgets,
Latency; section Lane scheduling, D stage) on the chosen design in both releases and on the
lane as built in release 1: the own-orientation rule is never slower than the frontier rule,
and where the frontier holds the first admission until every keypoint of the list is oriented,
the gain lies between (N - S) x 327 and (N - 1) x 327 cycles. The chosen design with the
frontier rule must miss 13.5 ms on the one-line layout in release 2. ``--swap-first-sweep`` runs
these checks with the two rules exchanged, and they must then fail. The hull modes of the
builders' passes are checked on full tiling and sparse plus dense (every window's words fetched
on each of its rows, no mode above the job hull, a segment limit kept); ``--unlimited-segments``
builds the limited pass without its limit, which must then fail.

The design as built in release 1 (``latency.BUILT``) is checked twice. Its model, run on the angles
of the top-level runs' frames at the testbench's read rate (``--read-share 1.68``), must lie within
0.5 ms of the worst latency each layout measured at the real top (record Top-level runs at full
size, commit 380e4ad, and the runs with the exact any-angle rows for the point cluster, corner, full
tiling and four lines); ``--omit-lane-terms`` runs this check on the model without the lane's own
terms, which must then fail. And every layout must meet 14 ms in release 1 at the budget's read
rate, the method of section Budgets, Latency. ``--part main`` runs every check but the built
design's 14 ms and first-sweep checks, ``--part built`` only those.

``--part release2`` checks the release 2 lane (``latency.LANE2``, section Budgets, Release 2
lane) on every review layout with each second-job variant (a quarter turn on, 60 degrees from a
first at 0 degrees, mixed angles and the 200 lowest keypoints, each with more than 80 qualifying
keypoints a camera and the cap reached, and exactly 80, every tenth keypoint): at the
controller's read rate, shares 1.61, 1.645 and 1.68, every bound must leave 0.5 ms to 14 ms
after the model's largest error below the real top (0.13 ms), so at most 13.37 ms. It also
checks the cap and the pair rows (R2-1's keypoint: first rows 204 and 192, admitted at 192),
that the reserved-slot counts fit 10 bits, that an O bucket above 479 is issued
(``--o-issue-bucket`` tests the bucket row instead, which must fail), that the pair admitted at
the first job's row fails, and that the built lane misses. ``--part release2_budget`` checks the
same runs at the budget's read rate (share 1.0) against 14 ms. ``--lane2-without LEVER`` runs
them on the lane without one lever (``later``, ``need``, ``unclamped`` or ``reserved``), which
must then fail. Prints one
line per failed check and closes with 'N passed, N failed'; the exit code is 1 on any failure.
"""

from __future__ import annotations

import argparse
import math
import sys
import traceback
from dataclasses import replace
from multiprocessing import Pool

import numpy as np

from model import latency
from model.keypoints import Keypoints


_RESULTS: dict[tuple[latency.Design, str, int, str], latency.Result] = {}

# Worst latency of each layout at the real top, ms: record Top-level runs at full size, the
# runs of commit 380e4ad (python3 tb/top/run_top.py --scenario NAME)
MEASURED_TOP = {"spread": 9.95, "band": 10.08, "cluster": 12.72, "right_edge": 9.81,
                "corner": 12.70, "sparse_dense": 12.07, "sparse_tiling": 12.12, "lines": 12.66}
# The layouts whose schedule the exact any-angle rows of section Row bounds change, run again at
# the real top with them (section Budgets, Release 1 as built); the others keep 380e4ad's
MEASURED_TOP.update({"cluster": 10.66, "corner": 12.70, "sparse_tiling": 12.01, "lines": 12.39})
TESTBENCH_READ_SHARE = 1.68             # SDRAM read rate of the top-level testbench
MEASURED_TOLERANCE_MS = 0.5

# Release 2 lane: the controller's read rate after the frame writes at the pixel clock (1.61),
# at their average rate (1.68) and between, the margin, and the model's largest error below the
# real top
CONTROLLER_SHARES = (1.61, 1.645, 1.68)
BUDGET_SHARE = 1.0
RELEASE2_MARGIN_MS = 0.5
MODEL_BELOW_TOP_MS = 0.13
RELEASE2_LIMIT_MS = latency.TARGET_MS - RELEASE2_MARGIN_MS - MODEL_BELOW_TOP_MS     # 13.37
RELEASE2_VARIANTS = ("quarter", "sixty", "mixed", "bottom", "tenth")
CAPPED_VARIANTS = ("quarter", "sixty", "mixed", "bottom")
RESERVED_BITS = 10                      # reserved-slot count and each row's count
# Each lever of the release 2 lane and the built lane's value it replaces
LANE2_LEVERS = {"later": {"later_extent": "job", "d_later_hull": ""},
                "need": {"arbitration": "built"}, "unclamped": {"o_bucket": "clamped"},
                "reserved": {"defer_reserved": False}}


def simulate(design: latency.Design, name: str, release: int,
             angles: str = "layout") -> latency.Result:
    """The model's result, kept so that each design, layout, release and angle set runs once."""
    key = (design, name, release, angles)
    if key not in _RESULTS:
        _RESULTS[key] = latency.simulate(name, release, design, angles=angles)
    return _RESULTS[key]


class Suite:
    """Check counter that prints one line per failed check."""

    def __init__(self) -> None:
        self.passed = 0
        self.failed = 0

    def check(self, condition: bool, message: str) -> None:
        if condition:
            self.passed += 1
        else:
            self.failed += 1
            print(f"FAIL {message}")


def check_rates(suite: Suite) -> None:
    """SDRAM and drain figures against the hand calculation."""
    f = latency.sdram_figures()
    suite.check(abs(f["write_average"] - 73.728e6) < 1.0, "average write rate")
    suite.check(abs(f["write_cycles_peak"] - 150_000 * 167) < 1.0, "peak write cycles")
    suite.check(abs(f["refresh_cycles"] - 133_333.33 * 13) < 10.0, "refresh cycles")
    left = 93.0e6 - 150_000 * 167 - 133_333.33 * 13
    suite.check(abs(f["read_left_budget"] - left) < 10.0, "read cycles left in the budget")
    suite.check(f["average_cycles"] < f["budget_cycles"], "average traffic above the budget")
    suite.check(latency.drain_cycles() < 0.02e-3 * latency.CORE_HZ, "drain above 20 us")


def check_layout(suite: Suite, design: latency.Design, name: str, release: int,
                 label: str = "") -> bool:
    """One layout: every job completes, the samples add up and the bound meets 14 ms."""
    result = simulate(design, name, release)
    geometry = latency.layout_geometry(name, release)
    jobs = len(geometry.job_keypoint)
    frames = [t for terms in result.lanes for t in terms]
    samples = sum(t.sampling for t in frames)
    suite.check(samples == latency.LANES * 2 * jobs * latency.CELLS * latency.CELL_SAMPLES,
                f"{name} release {release}: {samples} samples sampled, expected "
                f"{latency.LANES * 2 * jobs * latency.CELLS * latency.CELL_SAMPLES}")
    suite.check(all(math.isfinite(f) for f in result.finish),
                f"{name} release {release}: a list never completed")
    terms = latency.latency_terms(result)
    suite.check(abs(terms["rest"]) < 0.1,
                f"{name} release {release}: terms leave {terms['rest']:.2f} ms unexplained")
    ok = result.passed()
    suite.check(ok, f"{label}{name} release {release}: {result.milliseconds():.2f} ms, above the "
                    f"{latency.TARGET_MS:.0f} ms target")
    print(f"  {label}{name:<14} release {release}: {result.milliseconds():6.2f} ms "
          f"{'pass' if ok else 'FAIL'}")
    return ok


def without_lane_terms(design: latency.Design) -> latency.Design:
    """The design without the lane's own terms: exact any-angle rows, lists in index order, no
    list load, normalizer, admission or relink time, later sweeps over the deferred windows and
    the segments of section Budgets, Chosen design (the built model before these terms)."""
    return replace(design, any_angle="exact", list_order="index", load_cycles=0, record_cycles=0,
                   admit_cycles=0, relink_cycles=0, later_extent="pass", hull="job",
                   o_hull="segments", d_first_hull="segments")


def check_built_runs(suite: Suite, design: latency.Design) -> None:
    """The built design's model against the top-level runs: within MEASURED_TOLERANCE_MS of the
    worst latency of every layout, on the runs' angles at the testbench's read rate."""
    design = replace(design, read_share=TESTBENCH_READ_SHARE)
    for name, measured in MEASURED_TOP.items():
        result = simulate(design, name, 1, angles="top")
        error = result.milliseconds() - measured
        suite.check(abs(error) <= MEASURED_TOLERANCE_MS,
                    f"built design, {name}: model {result.milliseconds():.2f} ms, measured "
                    f"{measured:.2f} ms at the real top, {error:+.2f} ms apart")
        print(f"  built design on the top-level runs' angles, {name:<14} model "
              f"{result.milliseconds():6.2f} ms, measured {measured:6.2f} ms, {error:+.2f} ms")


def check_bad_design(suite: Suite, label: str, design: latency.Design,
                     cases: tuple[tuple[str, int], ...], margin: float = 0.0) -> None:
    """A design that must miss the target less ``margin`` ms on at least one of the cases."""
    misses = []
    limit = latency.TARGET_MS - margin
    for name, release in cases:
        result = simulate(design, name, release)
        if result.milliseconds() > limit:
            misses.append(f"{name} release {release} {result.milliseconds():.2f} ms")
    suite.check(bool(misses), f"{label}: every case met {limit:.2f} ms, the check "
                              f"cannot tell this design from the chosen one")
    print(f"  {label}: misses {', '.join(misses) if misses else 'none'}")


def with_rule(design: latency.Design, rule: str) -> latency.Design:
    """The design with the given first-sweep rule; the frontier needs the bottom-row O order."""
    if rule == "frontier":
        return replace(design, first_sweep="frontier", o_order="bottom")
    return replace(design, first_sweep="own")


def whole_list_patch(name: str, release: int) -> int:
    """Keypoints whose orientation bottom row holds the frontier within 70 rows of the list's
    first admission row. When this is every keypoint, the frontier rule admits nothing until the
    whole list is oriented (section Lane scheduling, D stage)."""
    g = latency.layout_geometry(name, release)
    first_row = int(g.first_top().min())
    return int((g.orient_bottom < first_row + latency.FRONTIER_MARGIN).sum())


def check_first_sweep(suite: Suite, label: str, design: latency.Design,
                      releases: tuple[int, ...], swap: bool) -> None:
    """The own-orientation rule against the frontier rule on one design, every layout.

    The own rule is never slower, with no tolerance. Where the frontier holds the list's first
    admission until all N keypoints are oriented, the frontier's first sweep starts N x 327
    cycles after the first window is built and the own rule's first sweep waits only on its own
    keypoints, at most S (the slots) of them, one after the other; the frames then run alike. So
    the gain is at least (N - S) x 327 and at most (N - 1) x 327 cycles, less or more four model
    steps for the quantization of the two runs' starts and ends. ``swap`` exchanges the rules.
    """
    own_rule, frontier_rule = ("frontier", "own") if swap else ("own", "frontier")
    own = with_rule(design, own_rule)
    frontier = with_rule(design, frontier_rule)
    for name in latency.LAYOUTS:
        for release in releases:
            fast = simulate(own, name, release)
            slow = simulate(frontier, name, release)
            gain = slow.cycles - fast.cycles
            suite.check(gain >= 0.0,
                        f"{label}, {name} release {release}: own rule {fast.milliseconds():.2f} ms,"
                        f" slower than the frontier rule {slow.milliseconds():.2f} ms")
            line = (f"  {label:<16} {name:<14} release {release}: frontier "
                    f"{slow.milliseconds():6.2f} ms, own {fast.milliseconds():6.2f} ms, gain "
                    f"{gain / latency.CORE_HZ * 1e3:5.2f} ms")
            keypoints = len(latency.layout_geometry(name, release).orient_top)
            patch = whole_list_patch(name, release)
            if patch == keypoints:
                orient = int(latency.layout_geometry(name, release).orient_cycles.max())
                slack = 4 * design.step
                low = (patch - design.slots) * orient - slack
                high = (patch - 1) * orient + slack
                suite.check(low <= gain <= high,
                            f"{label}, {name} release {release}: gain {gain:.0f} cycles outside "
                            f"{low} .. {high} for a patch of {patch} keypoints")
                line += (f" ({gain:.0f} cycles; N = {patch}: bounds {low} .. {high}, "
                         f"N x 218 = {patch * 218})")
            print(line)


def union_words(top: list[int], bottom: list[int], first: list[int], last: list[int],
                row: int) -> int:
    """Words of the union of the windows live on ``row``, the least any hull must fetch."""
    covered: set[int] = set()
    for a, b, c, d in zip(top, bottom, first, last):
        if a <= row <= b:
            covered.update(range(c, d + 1))
    return len(covered)


def check_hull_modes(suite: Suite, mutant: bool) -> None:
    """Hull modes of the D builder's first sweep on full tiling and sparse plus dense, release 1.

    Every row of every window is fetched, with at least the words of the windows live on it; a
    ``job`` run fetches the pass's whole column hull; a segment limit of 2 leaves at most two
    bursts on a row; and no mode fetches more words than ``job``. ``mutant`` builds the limited
    pass without its limit, which must then fail.
    """
    for name in ("sparse_tiling", "sparse_dense"):
        g = latency.layout_geometry(name, 1)
        top, bottom = g.build_top.tolist(), g.build_bottom.tolist()
        first, last = (g.build_left // 4).tolist(), (g.build_right // 4).tolist()
        rows_needed = sorted({r for a, b in zip(top, bottom) for r in range(a, b + 1)})
        hull_words = max(last) - min(first) + 1
        total_job = None
        for hull, limit in (("job", 0), ("single", 0), ("union", 0), ("segments", 0),
                            ("segments", 2)):
            built = latency.build_pass(g.build_top, g.build_bottom, g.build_left, g.build_right,
                                       hull, limit=0 if mutant else limit)
            label = f"{name} {hull}{f' limit {limit}' if limit else ''}"
            fetched = dict(zip(built.rows.tolist(), built.words.tolist()))
            short = [r for r in rows_needed
                     if fetched.get(r, 0) < union_words(top, bottom, first, last, r)]
            suite.check(not short, f"{label}: {len(short)} rows fetch fewer words than their "
                                   f"windows, first row {short[:1]}")
            if hull == "job":
                total_job = int(built.words.sum())
                suite.check(bool(np.all(built.words == hull_words)),
                            f"{label}: a row fetches other than the pass's {hull_words} words")
            else:
                suite.check(int(built.words.sum()) <= total_job,
                            f"{label}: {int(built.words.sum())} words, more than the job hull's "
                            f"{total_job}")
            if limit:
                suite.check(built.segments_max <= limit,
                            f"{label}: {built.segments_max} segments live on a row")
            print(f"  hull {label:<32} {int(built.words.sum()):>7} words, "
                  f"{int(built.cost.sum()):>7} clk_sdr cycles, at most {built.segments_max} "
                  f"bursts a row")


def _release2_run(case: tuple[latency.Design, str, str]) -> tuple[str, str, float, dict, int]:
    """One release 2 bound: layout, variant, ms, terms and sweeps (a worker of the pool)."""
    design, name, variant = case
    result = latency.simulate(name, 2, design, seconds=variant)
    frames = [t for terms in result.lanes for t in terms]
    jobs = len(latency.layout_geometry(name, 2, seconds=variant,
                                       o_bucket=design.o_bucket).job_keypoint)
    samples = sum(t.sampling for t in frames)
    expected = latency.LANES * 2 * jobs * latency.CELLS * latency.CELL_SAMPLES
    terms = latency.latency_terms(result)
    terms["samples_ok"] = float(samples == expected and all(math.isfinite(f)
                                                            for f in result.finish))
    terms["reserved_peak"] = float(max(t.reserved_peak for t in frames))
    terms["row_reserved_peak"] = float(max(t.row_reserved_peak for t in frames))
    return name, variant, result.milliseconds(), terms, max(t.sweeps for t in frames)


def release2_bounds(design: latency.Design, jobs: int) -> dict[tuple[str, str], tuple]:
    """Every review layout and second-job variant of release 2 on one design."""
    cases = [(design, name, variant) for name in latency.REVIEW_LAYOUTS
             for variant in RELEASE2_VARIANTS]
    if jobs > 1:
        with Pool(jobs) as pool:
            results = pool.map(_release2_run, cases)
    else:
        results = [_release2_run(case) for case in cases]
    return {(r[0], r[1]): r[2:] for r in results}


def check_release2_jobs(suite: Suite) -> None:
    """Second jobs: the cap, the O stage's result order and the pair's admission row (R2-1)."""
    keypoints = Keypoints.from_positions(np.array([320.0]), np.array([240.0]), 179 / 64.0)
    pair = latency.geometry(keypoints, np.array([0]),
                            (np.array([0]), np.array([latency.ANGLE_60])))
    rows = pair.cell_top.min(axis=1).tolist()
    suite.check(rows == [204, 192], f"R2-1 keypoint: first rows {rows}, expected [204, 192]")
    suite.check(pair.first_top().tolist() == [192, 192],
                f"R2-1 keypoint: pair listed at {pair.first_top().tolist()}, expected 192")
    for name in latency.REVIEW_LAYOUTS:
        for variant in RELEASE2_VARIANTS:
            g = latency.layout_geometry(name, 2, seconds=variant,
                                        o_bucket=latency.LANE2.o_bucket)
            count = len(g.orient_top)
            seconds = g.job_keypoint[count:]
            order = latency.o_result_order(g.orient_key)
            cap = latency.SECONDS_CAP
            if variant == "tenth":
                suite.check(np.array_equal(seconds, np.arange(0, count, 10)),
                            f"{name} tenth: the seconds are not every tenth keypoint")
            else:
                qualify = latency.qualifying(latency.layout_keypoints(name), variant)
                expected = order[qualify[order]][:cap]
                suite.check(qualify.sum() > cap and len(seconds) == cap
                            and np.array_equal(seconds, expected),
                            f"{name} {variant}: the seconds are not the first {cap} qualifying "
                            f"keypoints of the O stage's results")
            head = np.nonzero(g.job_second >= 0)[0]
            own = g.cell_top.min(axis=1)
            lower = np.minimum(own[head], own[g.job_second[head]])
            first = g.first_top()
            suite.check(np.array_equal(first[head], lower)
                        and np.array_equal(first[g.job_second[head]], lower),
                        f"{name} {variant}: a pair is not listed at the lower first row")
        if name == "lines_uniform":
            g = latency.layout_geometry(name, 2, seconds="bottom", o_bucket=latency.LANE2.o_bucket)
            rows = np.unique(latency.layout_keypoints(name).y16[g.job_keypoint[800:]] >> 4)
            suite.check(rows.tolist() == [420],
                        f"lines_uniform bottom: seconds on rows {rows.tolist()}, expected [420]")
        g = latency.layout_geometry(name, 2, seconds="sixty", o_bucket=latency.LANE2.o_bucket)
        head = np.nonzero(g.job_second >= 0)[0]
        own = g.cell_top.min(axis=1)
        apart = int((own[head] != own[g.job_second[head]]).sum())
        print(f"  {name:<14} sixty: {apart} of {len(head)} pairs with two first rows")


def check_release2(suite: Suite, jobs: int, budget: bool, lane: latency.Design) -> None:
    """The release 2 lane on every layout and variant: at most 13.37 ms at the controller's
    shares, or with ``budget`` 14 ms at the budget's share."""
    limit = RELEASE2_LIMIT_MS
    shares = (BUDGET_SHARE,) if budget else CONTROLLER_SHARES
    runs = {share: release2_bounds(replace(lane, read_share=share), jobs)
            for share in shares}
    reserved = max(bounds[case][1]["reserved_peak"] for bounds in runs.values() for case in bounds)
    row_most = max(bounds[case][1]["row_reserved_peak"] for bounds in runs.values()
                   for case in bounds)
    suite.check(max(reserved, row_most) < 2 ** RESERVED_BITS,
                f"reserved slots reach {reserved:.0f} (one row {row_most:.0f}), beyond "
                f"{RESERVED_BITS} bits")
    print(f"  reserved slots below the top row at most {reserved:.0f}, in one row's count "
          f"{row_most:.0f} ({RESERVED_BITS} bits)")
    print(f"  release 2 lane, ms at read share {', '.join(str(s) for s in runs)}; limit "
          f"{limit:.2f} ms at the controller's shares, {latency.TARGET_MS:.0f} ms at the budget's")
    for name in latency.REVIEW_LAYOUTS:
        for variant in RELEASE2_VARIANTS:
            line = f"  {name:<14} {variant:<8}"
            for share, bounds in runs.items():
                ms, terms, sweeps = bounds[(name, variant)]
                suite.check(terms["samples_ok"] == 1.0,
                            f"{name} {variant} share {share}: samples or lists lost")
                if share == BUDGET_SHARE:
                    met = ms <= latency.TARGET_MS
                    if budget:
                        suite.check(met, f"release 2 lane, {name} {variant} at share {share}: "
                                         f"{ms:.2f} ms, above {latency.TARGET_MS:.0f} ms "
                                         f"(build {terms['build']:.2f}, waits {terms['waits']:.2f},"
                                         f" lead {terms['lead']:.2f} ms)")
                else:
                    met = ms <= limit
                    if not budget:
                        suite.check(met, f"release 2 lane, {name} {variant} at share {share}: "
                                         f"{ms:.2f} ms, above {limit:.2f} ms (build "
                                         f"{terms['build']:.2f}, waits {terms['waits']:.2f}, "
                                         f"lead {terms['lead']:.2f} ms)")
                line += f"  {ms:6.2f}{'' if met else ' miss'} ({sweeps} sweeps)"
            print(line)


def o_stage_orients(design: latency.Design) -> tuple[np.ndarray, np.ndarray]:
    """One O stage alone, its builder never short of reads, on two keypoints: one at y16 =
    7,367 and scale code 180 (orientation bottom row 480 before clamping) and one at row 100.
    Returns the bucket rows and the times at which the keypoints are oriented."""
    keypoints = Keypoints.from_positions(np.array([100.0, 300.0]),
                                         np.array([7367 / 16, 100.0]), 180 / 64.0)
    g = latency.geometry(keypoints, np.zeros(2, dtype=np.int64), None, design.o_bucket)
    frame = latency.Frame(0, g)
    stage = latency.OStage(design)
    stage.start(frame, 0.0)
    now = 0.0
    while now < 1.0e6 and not stage.finished(now):
        stage.run(now, now + design.step)
        stage.builder.grant(stage.builder.demand(stage.limit_row(), design.step))
        now += design.step
    return g.orient_key, frame.oriented


def check_o_issue(suite: Suite, lane: latency.Design) -> None:
    """Unclamped O buckets: a bucket above 479 is issued once row 479 is done (RV2-3's case)."""
    key, oriented = o_stage_orients(lane)
    suite.check(bool(np.all(np.isfinite(oriented))),
                f"O stage: keypoint of bucket {int(key[0])} never oriented ({lane.o_issue} issue "
                f"row)")
    print(f"  O stage, buckets {key.tolist()}: oriented at cycles "
          f"{', '.join(f'{t:.0f}' for t in oriented)} ({lane.o_issue} issue row)")


def check_release2_bad(suite: Suite) -> None:
    """Designs that must fail: the pair at its first job's row, and the built lane."""
    try:
        latency.simulate("one_line", 2, replace(latency.LANE2, pair_row="first", read_share=1.61),
                         seconds="sixty")
        raised = ""
    except ArithmeticError as error:
        raised = str(error)
    suite.check(bool(raised), "a pair admitted at its first job's row ran without an error")
    print(f"  pair admitted at the first job's row, one line sixty: {raised or 'no error'}")
    built = replace(latency.BUILT, read_share=CONTROLLER_SHARES[0])
    result = latency.simulate("lines", 2, built, seconds="quarter")
    suite.check(result.milliseconds() > RELEASE2_LIMIT_MS,
                f"built lane, four lines at 45 degrees, quarter: {result.milliseconds():.2f} ms, "
                f"within {RELEASE2_LIMIT_MS:.2f} ms: the check cannot tell it from the release 2 "
                f"lane")
    print(f"  built lane at share {CONTROLLER_SHARES[0]}, four lines at 45 degrees, quarter: "
          f"{result.milliseconds():.2f} ms")


def main(argv: list[str] | None = None) -> int:
    """Run every check."""
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--slots", type=int, default=latency.CHOSEN.slots)
    parser.add_argument("--pixels-per-cycle", type=int, default=latency.CHOSEN.pixels_per_cycle)
    parser.add_argument("--hull", choices=latency.HULLS, default=latency.CHOSEN.hull)
    parser.add_argument("--arbitration", choices=("plan", "age", "need"),
                        default=latency.CHOSEN.arbitration)
    parser.add_argument("--read-share", type=float, default=1.0)
    parser.add_argument("--swap-first-sweep", action="store_true",
                        help="exchange the two first-sweep rules in their checks (must fail)")
    parser.add_argument("--unlimited-segments", action="store_true",
                        help="build the limited hull pass without its limit (must fail)")
    parser.add_argument("--omit-lane-terms", action="store_true",
                        help="compare the built model without the lane's own terms with the "
                             "top-level runs (must fail)")
    parser.add_argument("--part", choices=("all", "main", "built", "release2", "release2_budget"),
                        default="all",
                        help="main: every check but the built design's 14 ms and first-sweep "
                             "checks; built: only those; release2: the release 2 lane at the "
                             "controller's read rate; release2_budget: at the budget's")
    parser.add_argument("--lane2-without", choices=tuple(LANE2_LEVERS),
                        help="run the release 2 parts on the release 2 lane without one lever "
                             "(must fail)")
    parser.add_argument("--o-issue-bucket", action="store_true",
                        help="release 2 lane with the O issue test on the bucket row, so a "
                             "bucket above 479 is never issued (must fail)")
    parser.add_argument("--jobs", type=int, default=3,
                        help="processes for the release 2 runs (default 3)")
    args = parser.parse_args(argv)
    design = replace(latency.CHOSEN, slots=args.slots, pixels_per_cycle=args.pixels_per_cycle,
                     hull=args.hull, arbitration=args.arbitration, read_share=args.read_share)

    suite = Suite()
    print(f"design: {design.label()}, read share {design.read_share}")
    print(f"built design: {latency.BUILT.label()}")
    main_part = args.part in ("all", "main")
    built_part = args.part in ("all", "built")
    try:
        if main_part:
            check_rates(suite)
            check_hull_modes(suite, args.unlimited_segments)
            for name in latency.LAYOUTS:
                for release in (1, 2):
                    check_layout(suite, design, name, release)
        if main_part and design == latency.CHOSEN:
            check_bad_design(suite, "plan before the fixes", latency.PLAN,
                             (("sparse_tiling", 1),))
            check_bad_design(suite, "chosen design at 0.6 of the read rate",
                             replace(latency.CHOSEN, read_share=0.6), (("spread", 1),))
            rule = "own" if args.swap_first_sweep else "frontier"
            # With a keypoint's two jobs paired the frontier rule's one line ends at 13.95 ms,
            # inside 14 ms but not 0.5 ms inside (section Budgets, Design chosen before release 1)
            check_bad_design(suite, f"chosen design with the {rule} rule",
                             with_rule(latency.CHOSEN, rule), (("one_line", 2),),
                             RELEASE2_MARGIN_MS)
            check_first_sweep(suite, "chosen design", latency.CHOSEN, (1, 2),
                              args.swap_first_sweep)
            check_built_runs(suite, without_lane_terms(latency.BUILT) if args.omit_lane_terms
                             else latency.BUILT)
        if built_part and design == latency.CHOSEN:
            for name in latency.LAYOUTS:
                check_layout(suite, latency.BUILT, name, 1, "built design, ")
            check_first_sweep(suite, "built lane", latency.BUILT, (1,), args.swap_first_sweep)
        lane = latency.LANE2
        if args.lane2_without:
            lane = replace(lane, **LANE2_LEVERS[args.lane2_without])
        if args.part == "release2":
            print(f"release 2 lane: {lane.label()}")
            check_o_issue(suite, replace(lane, o_issue="bucket") if args.o_issue_bucket
                          else lane)
            check_release2_jobs(suite)
            check_release2(suite, args.jobs, False, lane)
            check_release2_bad(suite)
        if args.part == "release2_budget":
            print(f"release 2 lane: {lane.label()}")
            check_release2(suite, args.jobs, True, lane)
    except Exception:   # a crash is a failure, never a skip
        suite.failed += 1
        print("FAIL the latency model raised:")
        traceback.print_exc(file=sys.stdout)
    print(f"{suite.passed} passed, {suite.failed} failed")
    return 1 if suite.failed else 0


if __name__ == "__main__":
    sys.exit(main())
