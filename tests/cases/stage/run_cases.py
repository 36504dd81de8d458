#!/usr/bin/env python3
# ------------------------------------------------------------------------------------------------
# run_cases.py : flow stages kept, rerun, cleared and stopped at their time limit
# ------------------------------------------------------------------------------------------------
"""Show that flow/stage.py keeps, reruns, clears and stops a stage as it should.

Specification, section Hand-off, Release criterion: a place and route still running at
PNR_TIME_LIMIT is stopped and leaves no report, so the seed is reported as `route fail`. Each case
runs stage.py in a temporary folder on a small shell command and checks its exit status, its
outputs and the files it must clear. Prints one line per failed check and closes with
'N passed, N failed'.
"""

import subprocess
import sys
import tempfile
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
STAGE = ROOT / "flow" / "stage.py"


def stage(folder: Path, *words: str, timeout: float = 120.0) -> tuple[int, str, float]:
    """Run stage.py in folder; return its status, its standard output and its wall time."""
    start = time.monotonic()
    result = subprocess.run([sys.executable, str(STAGE), *words], cwd=folder,
                            capture_output=True, text=True, timeout=timeout)
    return result.returncode, result.stdout, time.monotonic() - start


def main() -> int:
    """Run every case; print one line per failed check and the totals."""
    checks: list[tuple[str, bool]] = []
    with tempfile.TemporaryDirectory() as name:
        folder = Path(name)
        (folder / "in.txt").write_text("one\n")
        make = ["sh", "-c", "cat in.txt > out.txt"]
        status, _, _ = stage(folder, "s", "--inputs", "in.txt", "--outputs", "out.txt", "--", *make)
        checks.append(("first run passes and writes its output",
                       status == 0 and (folder / "out.txt").read_text() == "one\n"))
        (folder / "out.txt").write_text("kept\n")
        status, text, _ = stage(folder, "s", "--inputs", "in.txt", "--outputs", "out.txt", "--",
                                *make)
        checks.append(("unchanged inputs keep the stage",
                       status == 0 and "kept" in text
                       and (folder / "out.txt").read_text() == "kept\n"))
        (folder / "in.txt").write_text("two\n")
        status, _, _ = stage(folder, "s", "--inputs", "in.txt", "--outputs", "out.txt", "--", *make)
        checks.append(("changed input content reruns the stage",
                       status == 0 and (folder / "out.txt").read_text() == "two\n"))

        (folder / "in.txt").write_text("three\n")
        (folder / "old.bit").write_text("stale\n")
        status, text, wall = stage(
            folder, "s", "--inputs", "in.txt", "--outputs", "out.txt", "--clears", "old.bit",
            "--time-limit", "2", "--", "sh", "-c", "sleep 30; cat in.txt > out.txt")
        checks.append(("a command over its time limit fails with status 124",
                       status == 124 and "time limit of 2 s reached" in text))
        checks.append(("the stopped command is stopped near its limit", wall < 20.0))
        checks.append(("a stopped stage leaves neither its output nor the cleared file",
                       not (folder / "out.txt").exists() and not (folder / "old.bit").exists()))
        checks.append(("a stopped stage leaves no stamp",
                       not (folder / "build" / "stamps" / "s.sha256").exists()))

        (folder / "in.txt").write_text("four\n")
        status, _, _ = stage(folder, "s", "--inputs", "in.txt", "--outputs", "out.txt",
                             "--time-limit", "60", "--", "sh", "-c", "exit 3")
        checks.append(("a failing command fails the stage with its status and no output",
                       status == 3 and not (folder / "out.txt").exists()))
        status, _, _ = stage(folder, "s", "--inputs", "in.txt", "--outputs", "out.txt",
                             "--time-limit", "1.5", "--", *make)
        checks.append(("a time limit that is not whole seconds is refused", status == 2))
        status, _, _ = stage(folder, "s", "--inputs", "missing.txt", "--outputs", "out.txt", "--",
                             *make)
        checks.append(("a missing input fails the stage", status != 0))

    passed = failed = 0
    for text, good in checks:
        if good:
            passed += 1
        else:
            failed += 1
            print(f"FAIL {text}")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
