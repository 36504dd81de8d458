# ------------------------------------------------------------------------------------------------
# top_rates.py : rates of a top-level rate run over whole frames
# ------------------------------------------------------------------------------------------------
"""Rates of a rate run (Specification, section Budgets, Rates, SDRAM and Host link).

The testbench samples running counts in meters.txt at every trigger and every ``meter_ns``:
words the SDRAM arbiter moved for each writer and builder, pixels and bridge words at the
device pins, and the SDRAM model's beats and refreshes. A frame period runs from one trigger
to the next. The steady periods are 1 to F - 1 of a run with lists on frames 0 to F - 1: each
holds the capture of one frame a camera, the end of the previous frame's lists and the start of
its own. A group is the four lists of one frame, from the start of its first LIST packet at the
pins to its last LIST_DONE.

The worst latency window is the 14 ms after the end of the list with the worst latency,
widened to the meter samples around it (at most 50 us more).

Checks: every camera wrote and sent 640 x lines pixels in every whole period; each group ends
before the next group's first list starts; the descriptors of the groups that start in the
run's list-aligned window arrive at 192,000 a second or more; the SDRAM traffic of the steady
periods and of the worst latency window stays within the budget of 372 MB/s; with the bar
``frame_reads`` above 0, each group's O reads and D reads are each at least that many frames a
camera.
"""

from __future__ import annotations

import pathlib
from dataclasses import dataclass
from typing import Callable

import top_plan as tp

WORD_BYTES = 4
FRAME_WIDTH = 640
RECORD_BYTES = 84
PIXEL_LINE_BYTES = 648
DESCRIPTOR_BAR = 192_000.0           # descriptors a second
SDRAM_BUDGET_MB = 372.0              # MB/s
WINDOW_NS = 14.0e6                   # worst latency window
SPEC = {"pixels": 18.43, "writes": 73.73, "reads": 147.46, "total": 221.2, "host": 90.78}


@dataclass
class Sample:
    """One line of meters.txt."""

    moment: float
    kind: str
    values: dict[str, int]

    def __sub__(self, other: "Sample") -> dict[str, int]:
        return {key: self.values[key] - other.values[key] for key in self.values}


def read_meters(path: pathlib.Path) -> list[Sample]:
    """meters.txt: a header naming the columns, then one sample a line."""
    samples: list[Sample] = []
    columns: list[str] = []
    for line in path.read_text().splitlines():
        if line.startswith("#"):
            columns = line[1:].split()
            continue
        words = line.split()
        if not words:
            continue
        if len(words) != len(columns):
            raise ValueError(f"meters line with {len(words)} fields, {len(columns)} named")
        values = {name: int(word) for name, word in zip(columns[2:], words[2:])}
        samples.append(Sample(float(words[0]), words[1], values))
    return samples


def megabytes(count: float, nanoseconds: float) -> float:
    """Bytes over a time in ns, in MB/s (10^6 bytes)."""
    return count / nanoseconds * 1.0e3


def at_or_before(samples: list[Sample], moment: float) -> Sample:
    """The last sample not after ``moment``."""
    found = samples[0]
    for sample in samples:
        if sample.moment > moment:
            break
        found = sample
    return found


def at_or_after(samples: list[Sample], moment: float) -> Sample:
    """The first sample not before ``moment``."""
    for sample in samples:
        if sample.moment >= moment:
            return sample
    return samples[-1]


def report(plan: tp.Plan, trace: "object", checks: "object") -> list[str]:
    """Rates of the run, checked against the bars; the lines are also written to rates.txt."""
    lines: list[str] = []
    path = plan.directory / "meters.txt"
    if not checks.check(path.exists(), "rates: meters.txt missing"):
        return lines
    try:
        samples = read_meters(path)
    except ValueError as error:
        checks.fail(f"rates: {error}")
        return lines
    triggers = [s for s in samples if s.kind == "trigger"]
    frames = len(plan.rate_layouts)
    if not checks.check(len(triggers) >= frames + 1,
                        f"rates: {len(triggers)} triggers, {frames + 1} needed for {frames} "
                        f"whole frame periods"):
        return lines

    # lists of each frame: first start and last LIST_DONE at the pins
    inbound = [entry for entry in trace.inbound if entry[3] >> 24 == tp.PACKET_LIST]
    starts: dict[int, float] = {}
    for plan_list, entry in zip(plan.lists, inbound):
        starts[plan_list.number] = entry[0]
    groups = []
    for frame in range(frames):
        members = [p for p in plan.lists if p.frame == frame]
        if not checks.check(len(members) == 4 and all(p.number in starts and p.number in
                                                      plan.done_position for p in members),
                            f"rates: frame {frame} has no four finished lists"):
            return lines
        first = min(starts[p.number] for p in members)
        last = max(trace.outbound[plan.done_position[p.number]][0] for p in members)
        groups.append((frame, members, first, last))

    # whole frame periods
    lines.append("rates: frame periods, trigger to trigger (MB/s are 10^6 bytes a second)")
    lines.append("  period  start ms  length ms  writes  O reads  D reads  total  host out  "
                 "records  pixels c0..c3 (M/s)")
    record_times = [t for _, t, _ in trace.packets(tp.PACKET_RECORD)]
    steady: dict[str, float] = {}
    for period in range(frames):
        begin, end = triggers[period], triggers[period + 1]
        length = end.moment - begin.moment
        delta = end - begin
        writes = WORD_BYTES * sum(delta[f"written{c}"] for c in range(4))
        o_reads = WORD_BYTES * (delta["fetched0"] + delta["fetched2"])
        d_reads = WORD_BYTES * (delta["fetched1"] + delta["fetched3"])
        host = WORD_BYTES * delta["out_words"]
        records = sum(1 for t in record_times if begin.moment <= t < end.moment)
        pixels = [delta[f"pixels{c}"] for c in range(4)]
        for camera in range(4):
            expected = FRAME_WIDTH * plan.frame_lines
            checks.check(pixels[camera] == expected and
                         WORD_BYTES * delta[f"written{camera}"] == expected,
                         f"rates: period {period} camera {camera}: {pixels[camera]} pixels at "
                         f"the pins, {WORD_BYTES * delta[f'written{camera}']} bytes written, "
                         f"{expected} each expected")
        lines.append(f"  {period:6d}  {begin.moment / 1e6:8.3f}  {length / 1e6:9.4f}  "
                     f"{megabytes(writes, length):6.2f}  {megabytes(o_reads, length):7.2f}  "
                     f"{megabytes(d_reads, length):7.2f}  "
                     f"{megabytes(writes + o_reads + d_reads, length):5.1f}  "
                     f"{megabytes(host, length):8.2f}  {records:7d}  "
                     + " ".join(f"{p / length * 1e3:5.2f}" for p in pixels))
        if 1 <= period <= frames - 1:
            for key, value in (("time", length), ("writes", writes), ("o_reads", o_reads),
                               ("d_reads", d_reads), ("host", host), ("records", records),
                               ("replay", WORD_BYTES * delta["replayed"]),
                               ("inbound", WORD_BYTES * delta["in_words"])):
                steady[key] = steady.get(key, 0.0) + value
            for camera in range(4):
                key = f"pixels{camera}"
                steady[key] = steady.get(key, 0.0) + pixels[camera]

    # host outbound by packet type over the steady periods
    window = (triggers[1].moment, triggers[frames].moment)
    kinds = {tp.PACKET_PIXEL_LINE: 0, tp.PACKET_RECORD: 0, tp.PACKET_LIST_DONE: 0,
             tp.PACKET_REG_DATA: 0, tp.PACKET_EVENT: 0}
    for moment, words in trace.outbound:
        if window[0] <= moment < window[1] and words[0] >> 24 in kinds:
            kinds[words[0] >> 24] += WORD_BYTES * len(words)

    # groups: reads, busy time, latency
    lines.append("rates: lists of each frame, first list start to last LIST_DONE at the pins")
    lines.append("  frame  layout          busy ms  O reads  D reads  of a frame  read MB/s  "
                 "latency ms c0..c3")
    frame_bytes = 4 * FRAME_WIDTH * plan.frame_lines
    previous_end = 0.0
    for frame, members, first, last in groups:
        begin = at_or_after(samples, previous_end) if frame else at_or_before(samples, first)
        end = at_or_after(samples, last)
        delta = end - begin
        o_reads = WORD_BYTES * (delta["fetched0"] + delta["fetched2"])
        d_reads = WORD_BYTES * (delta["fetched1"] + delta["fetched3"])
        busy = last - first
        latency = {p.camera: plan.latency.get(p.number, float("nan")) for p in members}
        if frame + 1 < frames:
            following = groups[frame + 1][2]
            checks.check(last < following,
                         f"rates: frame {frame}: last LIST_DONE at {last / 1e6:.3f} ms, after "
                         f"the next frame's first list at {following / 1e6:.3f} ms")
        needed = (plan.rate_bars.get("frame_reads", 0.0) * len(members) * FRAME_WIDTH
                  * plan.frame_lines)
        if needed > 0.0:
            checks.check(o_reads >= needed and d_reads >= needed,
                         f"rates: frame {frame}: O reads {o_reads:,} and D reads {d_reads:,} "
                         f"bytes, {needed:,.0f} each expected ({len(members)} cameras)")
        lines.append(f"  {frame:5d}  {plan.rate_layouts[frame]:14s}  {busy / 1e6:7.3f}  "
                     f"{o_reads / 1e6:5.3f} MB  {d_reads / 1e6:5.3f} MB  "
                     f"{o_reads / frame_bytes:4.2f} {d_reads / frame_bytes:4.2f}  "
                     f"{megabytes(o_reads + d_reads, busy):9.1f}  "
                     + " ".join(f"{latency[c] / 1e6:6.3f}" for c in range(4)))
        previous_end = last

    # sustained descriptors: the groups that start in the list-aligned window of whole periods
    span = groups[-1][2] - groups[0][2]
    delivered = sum(1 for t in record_times if groups[0][2] <= t < groups[-1][2])
    sustained = delivered / span * 1.0e9
    wanted = sum(p.entries for _, members, _, _ in groups[:-1] for p in members)
    checks.check(delivered == wanted,
                 f"rates: {delivered} records between the first lists of frames 0 and "
                 f"{frames - 1}, {wanted} asked for by frames 0 to {frames - 2}")
    checks.check(sustained >= plan.rate_bars["descriptors"],
                 f"rates: {sustained:,.0f} descriptors a second, below "
                 f"{plan.rate_bars['descriptors']:,.0f}")
    busiest = max(last - first for _, _, first, last in groups)

    time = steady["time"]
    writes = megabytes(steady["writes"], time)
    reads = megabytes(steady["o_reads"] + steady["d_reads"], time)
    total = writes + reads + megabytes(steady["replay"], time)
    checks.check(total <= plan.rate_bars["sdram_mb"],
                 f"rates: SDRAM traffic {total:.1f} MB/s above the budget of "
                 f"{plan.rate_bars['sdram_mb']:.0f} MB/s")
    # SDRAM over the worst latency window
    worst = max((p for _, members, _, _ in groups for p in members),
                key=lambda p: plan.latency.get(p.number, float("-inf")))
    list_end = trace.outbound[plan.done_position[worst.number]][0] - plan.latency[worst.number]
    window_begin = at_or_before(samples, list_end)
    window_end = at_or_after(samples, list_end + WINDOW_NS)
    window_time = window_end.moment - window_begin.moment
    delta = window_end - window_begin
    window_writes = megabytes(WORD_BYTES * sum(delta[f"written{c}"] for c in range(4)),
                              window_time)
    window_o = megabytes(WORD_BYTES * (delta["fetched0"] + delta["fetched2"]), window_time)
    window_d = megabytes(WORD_BYTES * (delta["fetched1"] + delta["fetched3"]), window_time)
    window_replay = megabytes(WORD_BYTES * delta["replayed"], window_time)
    window_total = window_writes + window_o + window_d + window_replay
    checks.check(window_total <= plan.rate_bars["window_mb"],
                 f"rates: SDRAM traffic {window_total:.1f} MB/s over the worst latency window, "
                 f"above the budget of {plan.rate_bars['window_mb']:.0f} MB/s")

    periods = [triggers[k + 1].moment - triggers[k].moment for k in range(frames)]
    pixel_rates = [steady[f"pixels{c}"] / time * 1e3 for c in range(4)]
    lines.append(f"rates: steady periods 1 to {frames - 1}, {time / 1e6:.3f} ms, frame period "
                 f"{min(periods) / 1e6:.4f} to {max(periods) / 1e6:.4f} ms")
    lines.append(f"  descriptors {sustained:,.0f} a second ({delivered} records of frames 0 to "
                 f"{frames - 2} in {span / 1e6:.3f} ms; bar 192,000); busiest frame "
                 f"{busiest / 1e6:.3f} ms, {4 * 800 / busiest * 1e9:,.0f} a second while busy")
    lines.append("  pixels a camera " + ", ".join(f"{r:.3f}" for r in pixel_rates)
                 + f" Mpixel/s (specification {SPEC['pixels']})")
    lines.append(f"  SDRAM at the arbiter: writes {writes:.2f}, reads {reads:.2f} (O "
                 f"{megabytes(steady['o_reads'], time):.2f}, D "
                 f"{megabytes(steady['d_reads'], time):.2f}), replay "
                 f"{megabytes(steady['replay'], time):.2f}, total {total:.2f} MB/s "
                 f"(specification {SPEC['writes']}, {SPEC['reads']}, {SPEC['total']}; budget "
                 f"{SDRAM_BUDGET_MB:.0f})")
    lines.append(f"  SDRAM over the worst latency window (list {worst.number}, camera "
                 f"{worst.camera}, frame {worst.frame}, {plan.latency[worst.number] / 1e6:.3f} ms; "
                 f"{window_begin.moment / 1e6:.3f} to {window_end.moment / 1e6:.3f} ms, list end "
                 f"at {list_end / 1e6:.3f} ms): writes {window_writes:.2f}, reads "
                 f"{window_o + window_d:.2f} (O {window_o:.2f}, D {window_d:.2f}), replay "
                 f"{window_replay:.2f}, total {window_total:.2f} MB/s (budget "
                 f"{SDRAM_BUDGET_MB:.0f})")
    lines.append(f"  host link out {megabytes(steady['host'], time):.2f} MB/s at the pins: pixel "
                 f"lines {megabytes(kinds[tp.PACKET_PIXEL_LINE], time):.2f}, records "
                 f"{megabytes(kinds[tp.PACKET_RECORD], time):.2f}, LIST_DONE "
                 f"{megabytes(kinds[tp.PACKET_LIST_DONE], time) * 1e3:.2f} KB/s; in "
                 f"{megabytes(steady['inbound'], time):.2f} MB/s (specification out "
                 f"{SPEC['host']})")
    (plan.directory / "rates.txt").write_text("\n".join(lines) + "\n")
    return lines


def mutations(plan: tp.Plan) -> list[tuple[str, Callable[[tp.Plan], None]]]:
    """Bars the rate run must miss, each caught by its check."""
    def descriptors(p: tp.Plan) -> None:
        p.rate_bars["descriptors"] = 1.5 * DESCRIPTOR_BAR

    def sdram(p: tp.Plan) -> None:
        p.rate_bars["sdram_mb"] = 100.0

    def window(p: tp.Plan) -> None:
        p.rate_bars["window_mb"] = 100.0

    def frame_reads(p: tp.Plan) -> None:
        p.rate_bars["frame_reads"] = 3.0

    found = [("descriptor bar", descriptors), ("SDRAM budget", sdram),
             ("SDRAM budget over the worst latency window", window)]
    if plan.rate_bars.get("frame_reads", 0.0) > 0.0:
        found.append(("frame reads", frame_reads))
    return found
