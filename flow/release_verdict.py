#!/usr/bin/env python3
# ------------------------------------------------------------------------------------------------
# release_verdict.py : release criterion over the product seeds
# ------------------------------------------------------------------------------------------------
"""Decide the release run's place-and-route verdict from the seeds' result files.

Specification, section Hand-off, Release criterion: every clock met, hold included, with its
crossings bounded, its placement checks passed and its bitstream packed, on the committed seed
and on at least one other seed, and every seed reported. The make target `full` writes one file
per seed, `seedN.result`, with one line per step (`timing pass`, `crossings fail`, ...) and the
steps `placement`, `timing`, `crossings` and `bitstream`. A missing file, a missing step or an
unparsed line leaves that seed unreported, which fails the release. Prints each seed's result and
which seeds met; closes with 'N passed, N failed' over the criterion's checks.
"""

import argparse
import sys
from pathlib import Path

STEPS = ("route", "placement", "timing", "crossings", "bitstream")


def read_seed(path: Path) -> tuple[str, list[str]]:
    """Return the seed's verdict ('met', 'missed' or 'unreported') and its failed steps."""
    if not path.is_file():
        return "unreported", [f"{path.name} is missing"]
    steps: dict[str, str] = {}
    problems: list[str] = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 2 or fields[0] not in STEPS or fields[1] not in ("pass", "fail"):
            problems.append(f"line {number} not understood: {line.strip()}")
            continue
        if fields[0] in steps:
            problems.append(f"step {fields[0]} given twice")
        steps[fields[0]] = fields[1]
    if steps.get("route") == "fail" and len(steps) == 1 and not problems:
        return "missed", ["route"]
    problems += [f"step {step} not reported" for step in STEPS if step not in steps]
    if problems:
        return "unreported", problems
    failed = [step for step in STEPS if steps[step] != "pass"]
    return ("missed" if failed else "met"), failed


def main() -> int:
    """Print each seed's verdict and the release criterion; the exit status is the verdict."""
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="folder holding seedN.result")
    parser.add_argument("--seeds", type=int, nargs="+", required=True)
    parser.add_argument("--committed", type=int, required=True)
    args = parser.parse_args()

    folder = Path(args.folder)
    passed = failed = 0
    verdicts: dict[int, str] = {}
    for seed in args.seeds:
        verdict, detail = read_seed(folder / f"seed{seed}.result")
        verdicts[seed] = verdict
        tag = " (committed)" if seed == args.committed else ""
        note = f": {', '.join(detail)}" if detail else ""
        print(f"seed {seed}{tag}: {verdict}{note}")

    met = [seed for seed in args.seeds if verdicts[seed] == "met"]
    print(f"seeds met: {' '.join(str(seed) for seed in met) if met else 'none'}")

    checks = [
        ("the committed seed is one of the seeds", args.committed in verdicts),
        ("every seed reported", all(verdict != "unreported" for verdict in verdicts.values())),
        (f"committed seed {args.committed} met", verdicts.get(args.committed) == "met"),
        ("another seed met", any(seed != args.committed for seed in met)),
    ]
    for text, good in checks:
        if good:
            passed += 1
        else:
            failed += 1
            print(f"FAIL {text}")
    print(f"release criterion {'met' if failed == 0 else 'NOT met'}")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
