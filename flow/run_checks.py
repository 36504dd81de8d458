#!/usr/bin/env python3
# ------------------------------------------------------------------------------------------------
# run_checks.py : run every project check and compare with the known misses
# ------------------------------------------------------------------------------------------------
"""Run the checks listed in flow/checks.txt, one command each, and report them.

A name 'group:check' puts checks that share a build folder in one group; a group's checks run
in order and the groups run side by side (--jobs).

Groups start in the order of their first check in the file, so the longest come first. A check
passes when its command exits 0. A failing check that is listed in the known-misses
file (with its reason) is reported as a known miss; any other failure, a missing tool or a
time-out fails the run. A listed miss whose check now passes is reported so the list can be
cut. Each check's output is kept in build/checks/NAME.log, and the time of every check and the
run's wall time in build/checks/times.txt.
"""

import argparse
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path


def read_table(path: Path) -> list[tuple[str, int, str]]:
    """Read 'NAME TIMEOUT_S COMMAND...' lines; '#' starts a comment."""
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        parts = line.split(None, 2)
        if len(parts) != 3 or not parts[1].isdigit():
            raise SystemExit(f"{path}:{number}: cannot parse '{line}'")
        rows.append((parts[0], int(parts[1]), parts[2]))
    return rows


def read_known(path: Path) -> dict[str, str]:
    """Read 'NAME reason...' lines of the known misses."""
    known = {}
    if not path.is_file():
        raise SystemExit(f"known-misses file {path} is missing")
    for line in path.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            name, _, reason = line.partition(" ")
            if not reason.strip():
                raise SystemExit(f"known miss {name} has no reason")
            known[name] = reason.strip()
    return known


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--checks", default="flow/checks.txt")
    parser.add_argument("--known", default="tests/known_misses.txt")
    parser.add_argument("--only", nargs="*", default=None, help="run only these checks")
    parser.add_argument("--jobs", type=int, default=4, help="checks run side by side")
    args = parser.parse_args()

    checks = read_table(Path(args.checks))
    known = read_known(Path(args.known))
    names = {name for name, _, _ in checks}
    for name in known:
        if name not in names:
            print(f"known miss {name} names no check")
            return 1
    logs = Path("build/checks")
    logs.mkdir(parents=True, exist_ok=True)

    def run_one(row: tuple[str, int, str]) -> tuple[str, int, float]:
        name, timeout, command = row
        start = time.monotonic()
        log = logs / f"{name.replace(':', '_')}.log"
        with log.open("w") as handle:
            try:
                result = subprocess.run(["bash", "-c", command], stdout=handle,
                                        stderr=subprocess.STDOUT, timeout=timeout)
                status = result.returncode
            except subprocess.TimeoutExpired:
                status = -1
        return name, status, time.monotonic() - start

    selected = [row for row in checks if args.only is None or row[0] in args.only]

    # Checks of one group share a build folder and run in order; groups run side by side
    groups: dict[str, list[tuple[str, int, str]]] = {}
    for row in selected:
        group = row[0].split(":")[0] if ":" in row[0] else row[0]
        groups.setdefault(group, []).append(row)

    def run_group(rows: list[tuple[str, int, str]]) -> list[tuple[str, int, float]]:
        return [run_one(row) for row in rows]

    passed = failed = 0
    unexpected: list[str] = []
    started = time.monotonic()
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        results = [item for chunk in pool.map(run_group, groups.values()) for item in chunk]
    wall = time.monotonic() - started
    for name, status, seconds in results:
        log = logs / f"{name.replace(':', '_')}.log"
        if status == 0:
            passed += 1
            note = "  (listed as a known miss, now passes)" if name in known else ""
            print(f"PASS  {name:<28} {seconds:7.1f} s{note}", flush=True)
            continue
        failed += 1
        reason = "time-out" if status == -1 else f"exit {status}"
        if name in known:
            print(f"MISS  {name:<28} {seconds:7.1f} s  {reason}, known miss: {known[name]}",
                  flush=True)
        else:
            unexpected.append(name)
            print(f"FAIL  {name:<28} {seconds:7.1f} s  {reason}, log {log}", flush=True)
            tail = log.read_text(errors="replace").splitlines()[-15:]
            for line in tail:
                print(f"      | {line}")
    busy = sum(seconds for _, _, seconds in results)
    times = [f"{name:<28} {seconds:8.1f}" for name, _, seconds in results]
    times += [f"{'(wall time)':<28} {wall:8.1f}", f"{'(sum of checks)':<28} {busy:8.1f}"]
    (logs / "times.txt").write_text("\n".join(times) + "\n")
    print(f"wall time {wall:.0f} s ({wall / 60:.1f} min), checks {busy:.0f} s in all, "
          f"{len(groups)} groups on {args.jobs} jobs")
    if unexpected:
        print(f"unexpected failures: {' '.join(unexpected)}")
    print(f"{passed} passed, {failed} failed")
    return 1 if unexpected else 0


if __name__ == "__main__":
    sys.exit(main())
