#!/usr/bin/env python3
# ------------------------------------------------------------------------------------------------
# pnr_summary.py : utilization, Fmax per clock, worst paths and hold check of a routed run
# ------------------------------------------------------------------------------------------------
"""Summarize a routed nextpnr-ecp5 run as reStructuredText and check every clock and hold.

Specification, section Clocks, resets and crossings. Reads the --report JSON and the --log of
the same run. Prints utilization, the achieved and constrained frequency of every clock, the
worst paths and the hold (minimum delay) result of the routed design, and closes with
'N passed, N failed'. Exits non-zero when a clock misses its constraint, when an expected clock
is absent, when a report section is missing, when the log has no complete post-route timing
section (the part after the router's 'Router1 time' or 'Router2 time' line, with a
'Max frequency for clock' line for every clock of the report and the same figures), when that
section or the report shows a hold or minimum delay violation, or when a hold line of the log
cannot be parsed.
"""

import argparse
import json
import re
import sys
from pathlib import Path

RESOURCES = ["TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D",
             "ALU54B", "EHXPLLL", "TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "DCCA"]

# Log lines of nextpnr-ecp5 0.11.1 (common/kernel/timing_log.cc, router1.cc, router2.cc)
ROUTER_DONE = re.compile(r"^Info: Router[12] time [0-9.]+s$")
FMAX_LINE = re.compile(r"^(?:Info|Warning|ERROR): Max frequency for clock +'([^']+)': "
                       r"([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)$")
HOLD_COUNT = re.compile(r"^Info: ([0-9]+) Hold/min time violations \(showing 10 worst paths\):$")
HOLD_CLOCK = re.compile(r"^(?:Warning|ERROR): Hold/min time violation for clock '([^']+)':$")
HOLD_PATH = re.compile(r"^(?:Warning|ERROR): Hold/min time violation for path "
                       r"'([^']+)' -> '([^']+)':$")
SEGMENT = re.compile(r"^Info: +([a-z-]+) +(-?[0-9.]+) +(-?[0-9.]+) (Source|Net) (\S+)")
FINISHED = "Info: Program finished normally."


def check_log(log_path: Path, report: dict) -> tuple[int, int]:
    """Check the post-route timing section of the log; return (passed, failed)."""
    passed = failed = 0
    if not log_path.is_file():
        print(f"FAIL log {log_path} is missing")
        return passed, failed + 1
    lines = log_path.read_text(errors="replace").splitlines()

    # Hold and minimum delay: every such line anywhere in the log must parse, and none may show
    # a violation
    announced = 0
    violations: list[tuple[str, str, str]] = []
    current = None
    for number, line in enumerate(lines, start=1):
        if "hold/min" in line.lower():
            count = HOLD_COUNT.match(line)
            clock = HOLD_CLOCK.match(line)
            path = HOLD_PATH.match(line)
            if count:
                announced += int(count.group(1))
            elif clock or path:
                pair = (f"{clock.group(1)} -> {clock.group(1)}" if clock
                        else f"{path.group(1)} -> {path.group(2)}")
                current = [pair, "?", "?"]
                violations.append(current)
            else:
                print(f"FAIL log line {number} is a hold line that cannot be parsed: {line}")
                failed += 1
            continue
        segment = SEGMENT.match(line)
        if current is not None and segment:
            current[2] = segment.group(3)
            if segment.group(1) == "hold":
                current[1] = segment.group(5)
        elif line.strip() == "":
            current = None
    for pair, endpoint, total in violations:
        print(f"FAIL hold/min time violation {pair}: end point {endpoint}, slack {total} ns")
        failed += 1
    if announced and len(violations) != min(10, announced):
        print(f"FAIL the log announces {announced} hold violations but lists {len(violations)}")
        failed += 1

    # The post-route timing section
    done = [index for index, line in enumerate(lines) if ROUTER_DONE.match(line)]
    if not done:
        print("FAIL the log has no post-route timing section (no 'Router1 time' or "
              "'Router2 time' line)")
        return passed, failed + 1
    section = lines[done[-1] + 1:]
    logged: dict[str, tuple[str, str]] = {}
    for line in section:
        match = FMAX_LINE.match(line)
        if match:
            logged[match.group(1)] = (match.group(2), match.group(4))
    if FINISHED not in section:
        print(f"FAIL the log does not end with '{FINISHED}'")
        failed += 1
    if not logged:
        print("FAIL the post-route timing section has no 'Max frequency for clock' line")
        failed += 1
    mismatch = 0
    for clock, entry in sorted(report.get("fmax", {}).items()):
        expected = (f"{float(entry['achieved']):.2f}", f"{float(entry['constraint']):.2f}")
        if clock not in logged:
            print(f"FAIL clock {clock} of the report has no post-route line in the log")
            mismatch += 1
        elif logged[clock] != expected:
            print(f"FAIL clock {clock}: log {logged[clock][0]} MHz at {logged[clock][1]}, "
                  f"report {expected[0]} MHz at {expected[1]}: not the same run")
            mismatch += 1
    for clock in sorted(set(logged) - set(report.get("fmax", {}))):
        print(f"FAIL clock {clock} of the log is not in the report: not the same run")
        mismatch += 1
    failed += mismatch

    if not violations and not announced and logged and mismatch == 0:
        print(f"ok   hold: no hold/min time violation after routing "
              f"({len(logged)} clocks in the post-route section)")
        passed += 1
    return passed, failed


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="nextpnr --report JSON of the routed run")
    parser.add_argument("--log", required=True, help="nextpnr --log file of the same run")
    parser.add_argument("--expect-clock", action="append", default=[],
                        help="a clock net name that must appear in the report")
    parser.add_argument("--paths", type=int, default=3)
    args = parser.parse_args()

    path = Path(args.report)
    if not path.is_file():
        print(f"FAIL report {path} is missing")
        print("0 passed, 1 failed")
        return 1
    report = json.loads(path.read_text())
    failed = 0
    passed = 0
    for section in ("utilization", "fmax", "critical_paths"):
        if section not in report:
            print(f"FAIL report section {section} is missing")
            failed += 1
    if failed:
        print(f"{passed} passed, {failed} failed")
        return 1

    print("Utilization\n")
    print(f"{'Resource':<16} {'Used':>8} {'Available':>10} {'Share':>7}")
    for name in RESOURCES:
        entry = report["utilization"].get(name)
        if entry:
            share = 100.0 * entry["used"] / max(1, entry["available"])
            print(f"{name:<16} {entry['used']:>8} {entry['available']:>10} {share:>6.1f}%")

    print("\nClocks\n")
    print(f"{'Clock':<40} {'Achieved MHz':>13} {'Target MHz':>11}  Result")
    seen = set()
    for clock, entry in sorted(report["fmax"].items()):
        seen.add(clock)
        achieved = float(entry["achieved"])
        target = float(entry["constraint"])
        verdict = "met" if achieved >= target else "FAIL"
        print(f"{clock:<40} {achieved:>13.2f} {target:>11.2f}  {verdict}")
        if achieved >= target:
            passed += 1
        else:
            failed += 1
    for clock in args.expect_clock:
        if not any(clock in name for name in seen):
            print(f"FAIL expected clock {clock} is not in the report")
            failed += 1

    print("\nWorst paths, by slack against the launching clock's target\n")
    targets = {clock: float(entry["constraint"]) for clock, entry in report["fmax"].items()}
    ranked = []
    hold_segments = 0
    for entry in report["critical_paths"]:
        steps = entry.get("path", [])
        hold_segments += sum(1 for step in steps if step.get("type") == "hold")
        total = sum(float(step.get("delay", 0.0)) for step in steps)
        clock = entry.get("from", "?").split(" ")[-1]
        period = 1000.0 / targets[clock] if clock in targets else float("inf")
        ranked.append((period - total, total, entry, steps))
    for slack, total, entry, steps in sorted(ranked, key=lambda item: item[0])[: args.paths]:
        logic = sum(float(step.get("delay", 0.0)) for step in steps
                    if step.get("type") not in ("routing",))
        print(f"{entry.get('from', '?')} -> {entry.get('to', '?')}: {total:.2f} ns "
              f"({logic:.2f} logic and setup, {total - logic:.2f} routing), slack {slack:.2f} ns")
        if steps:
            print(f"    from {steps[0].get('from', {}).get('cell', '?')}")
            print(f"    to   {steps[-1].get('to', {}).get('cell', '?')}")

    print("\nHold and minimum delay, routed\n")
    if hold_segments:
        print(f"FAIL the report's paths hold {hold_segments} hold segments")
        failed += 1
    log_passed, log_failed = check_log(Path(args.log), report)
    passed += log_passed
    failed += log_failed
    print(f"\n{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
