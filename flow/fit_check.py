#!/usr/bin/env python3
# ------------------------------------------------------------------------------------------------
# fit_check.py : device utilization after packing, fail when over
# ------------------------------------------------------------------------------------------------
"""Read the 'Device utilisation' table of a nextpnr-ecp5 log and check every resource fits.

Prints each resource with its share; closes with 'N passed, N failed'. A missing table or an
unparsed line fails, and so does any resource above --limit percent (default 100) or above its
own --resource-limit NAME=PERCENT; a resource named there but missing from the table fails.
"""

import argparse
import re
import sys
from pathlib import Path

ROW = re.compile(r"^Info:\s+(\w+):\s+(\d+)/\s*(\d+)\s+(\d+)%\s*$")


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log")
    parser.add_argument("--limit", type=float, default=100.0)
    parser.add_argument("--resource-limit", action="append", default=[], metavar="NAME=PERCENT",
                        help="a lower limit for one resource, e.g. TRELLIS_COMB=85")
    args = parser.parse_args()

    path = Path(args.log)
    if not path.is_file():
        print(f"FAIL log {path} is missing")
        print("0 passed, 1 failed")
        return 1
    limits = {}
    for item in args.resource_limit:
        name, _, percent = item.partition("=")
        try:
            limits[name] = float(percent)
        except ValueError:
            print(f"FAIL cannot parse --resource-limit {item}")
            print("0 passed, 1 failed")
            return 1
    seen = set()
    lines = path.read_text(errors="replace").splitlines()
    try:
        start = next(i for i, line in enumerate(lines) if "Device utilisation:" in line)
    except StopIteration:
        print(f"FAIL no utilization table in {path}")
        print("0 passed, 1 failed")
        return 1
    passed = failed = 0
    for line in lines[start + 1:]:
        if not line.startswith("Info: \t") and not re.match(r"^Info:\s+\w+:\s+\d+/", line):
            break
        match = ROW.match(line)
        if not match:
            print(f"FAIL cannot parse '{line}'")
            failed += 1
            continue
        name, used, available = match[1], int(match[2]), int(match[3])
        share = 100.0 * used / max(1, available)
        limit = limits.get(name, args.limit)
        seen.add(name)
        verdict = "ok" if share <= limit else f"OVER {limit:g} %"
        if used or name in limits:
            print(f"{name:<16} {used:>7} / {available:<7} {share:6.1f} %  {verdict}")
        if share <= limit:
            passed += 1
        else:
            failed += 1
    for name in sorted(set(limits) - seen):
        print(f"FAIL resource {name} of --resource-limit is not in the table")
        failed += 1
    if passed + failed == 0:
        print("FAIL the utilization table is empty")
        failed = 1
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
