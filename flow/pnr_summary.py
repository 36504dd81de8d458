#!/usr/bin/env python3
# ------------------------------------------------------------------------------------------------
# pnr_summary.py : utilization, Fmax per clock and worst paths from nextpnr
# ------------------------------------------------------------------------------------------------
"""Summarize a nextpnr-ecp5 --report JSON as reStructuredText and check every clock.

Prints utilization, the achieved and constrained frequency of every clock, and the worst
paths. Closes with 'N passed, N failed' over the clocks; exits non-zero when a clock misses
its constraint, when an expected clock is absent, or when a report section is missing.
"""

import argparse
import json
import sys
from pathlib import Path

RESOURCES = ["TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D",
             "ALU54B", "EHXPLLL", "TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "DCCA"]


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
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
    for entry in report["critical_paths"]:
        steps = entry.get("path", [])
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
    print(f"\n{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
