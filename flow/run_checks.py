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
cut. Each check's output is kept in build/checks/NAME.log. Each result line gives the check's
wall time and when it started and ended, counted from the start of the run; the run closes with
its wall time and the critical path, the groups that ran one after the other on the job that
ended last. The same times are written to build/checks/times.txt.
"""

import argparse
import os
import signal
import subprocess
import sys
import threading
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

    running: set[subprocess.Popen] = set()
    lock = threading.Lock()
    stopping = threading.Event()

    def end_group(process: subprocess.Popen) -> None:
        """End a check's process group: SIGTERM, then SIGKILL after 10 s."""
        for sig in (signal.SIGTERM, signal.SIGKILL):
            try:
                os.killpg(process.pid, sig)
            except ProcessLookupError:
                pass
            try:
                process.wait(timeout=10)
                return
            except subprocess.TimeoutExpired:
                continue

    started = time.monotonic()
    spans: dict[str, tuple[float, float]] = {}      # check: start, end from the run's start
    lanes: dict[int, list[str]] = {}                # job (thread): its groups in turn

    def run_one(row: tuple[str, int, str]) -> tuple[str, int, float]:
        name, timeout, command = row
        start = time.monotonic()
        log = logs / f"{name.replace(':', '_')}.log"
        with log.open("w") as handle:
            # Each check runs in a process group of its own, so a time-out ends the tools it
            # started too (a yosys left running would hold a core and write into build/)
            with lock:
                if stopping.is_set():
                    spans[name] = (start - started, start - started)
                    return name, -2, 0.0
                process = subprocess.Popen(["bash", "-c", command], stdin=subprocess.DEVNULL,
                                           stdout=handle, stderr=subprocess.STDOUT,
                                           process_group=0)
                running.add(process)
            try:
                status = process.wait(timeout=timeout)
            except subprocess.TimeoutExpired:
                end_group(process)
                status = -1
            finally:
                with lock:
                    running.discard(process)
        end = time.monotonic()
        spans[name] = (start - started, end - started)
        return name, status, end - start

    selected = [row for row in checks if args.only is None or row[0] in args.only]

    # Checks of one group share a build folder and run in order; groups run side by side
    groups: dict[str, list[tuple[str, int, str]]] = {}
    for row in selected:
        group = row[0].split(":")[0] if ":" in row[0] else row[0]
        groups.setdefault(group, []).append(row)

    def run_group(rows: list[tuple[str, int, str]]) -> list[tuple[str, int, float]]:
        lanes.setdefault(threading.get_ident(), []).append(rows[0][0].split(":")[0])
        return [run_one(row) for row in rows]

    def span(name: str) -> str:
        return f"[{spans[name][0]:6.0f} to {spans[name][1]:6.0f} s]"

    passed = failed = 0
    unexpected: list[str] = []
    signal.signal(signal.SIGTERM, lambda number, frame: sys.exit(128 + number))
    pool = ThreadPoolExecutor(max_workers=max(1, args.jobs))
    try:
        results = [item for chunk in pool.map(run_group, groups.values()) for item in chunk]
    except BaseException:
        # Interrupted (Ctrl-C, SIGTERM of the run): no check's tools are left running
        with lock:
            stopping.set()
            left = list(running)
        pool.shutdown(wait=False, cancel_futures=True)
        for process in left:
            end_group(process)
        raise
    pool.shutdown()
    wall = time.monotonic() - started
    for name, status, seconds in results:
        log = logs / f"{name.replace(':', '_')}.log"
        if status == 0:
            passed += 1
            note = "  (listed as a known miss, now passes)" if name in known else ""
            print(f"PASS  {name:<28} {seconds:7.1f} s  {span(name)}{note}", flush=True)
            continue
        failed += 1
        reason = "time-out" if status == -1 else f"exit {status}"
        if name in known:
            print(f"MISS  {name:<28} {seconds:7.1f} s  {span(name)}  {reason}, known miss: "
                  f"{known[name]}", flush=True)
        else:
            unexpected.append(name)
            print(f"FAIL  {name:<28} {seconds:7.1f} s  {span(name)}  {reason}, log {log}",
                  flush=True)
            tail = log.read_text(errors="replace").splitlines()[-15:]
            for line in tail:
                print(f"      | {line}")
    busy = sum(seconds for _, _, seconds in results)
    # Critical path: the groups of the job whose last check ended last, in the order they ran
    def group_end(group: str) -> float:
        return max(spans[row[0]][1] for row in groups[group])

    def group_start(group: str) -> float:
        return min(spans[row[0]][0] for row in groups[group])

    last = max(lanes.values(), key=lambda chain: group_end(chain[-1]), default=[])
    critical = ", ".join(f"{g} {group_start(g):.0f} to {group_end(g):.0f} s" for g in last)
    times = [f"{name:<28} {seconds:8.1f}  start {spans[name][0]:7.1f}  end {spans[name][1]:7.1f}"
             for name, _, seconds in results]
    times += [f"{'(wall time)':<28} {wall:8.1f}", f"{'(sum of checks)':<28} {busy:8.1f}",
              f"(critical path) {critical}"]
    (logs / "times.txt").write_text("\n".join(times) + "\n")
    print(f"wall time {wall:.0f} s ({wall / 60:.1f} min), checks {busy:.0f} s in all, "
          f"{len(groups)} groups on {args.jobs} jobs")
    print(f"critical path: {critical}")
    if unexpected:
        print(f"unexpected failures: {' '.join(unexpected)}")
    print(f"{passed} passed, {failed} failed")
    return 1 if unexpected else 0


if __name__ == "__main__":
    sys.exit(main())
