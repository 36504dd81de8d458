#!/usr/bin/env python3
# ------------------------------------------------------------------------------------------------
# run_cases.py : release verdict on good and bad seed results
# ------------------------------------------------------------------------------------------------
"""Show that flow/release_verdict.py passes exactly when the release criterion holds.

Specification, section Hand-off, Release criterion. Each case writes the seed result files of a
release run into a temporary folder, as the make target `full` does, and expects the verdict's
exit status and, for a failing case, its FAIL text. The first case is the release run of
d37da35 (seeds 1, 2 and 4 met, seed 3 missed clk_sdr); a seed stopped at the place-and-route
time limit reports `route fail` alone. Two more cases run the make target `seed-result` on a
build folder without a routed report and on one with an unreadable report, and expect result
files the verdict reads: `route fail` alone, and five steps with placement, timing, crossings and
bitstream failed. Prints one line per failed check and closes with 'N passed, N failed'.
"""

import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
VERDICT = ROOT / "flow" / "release_verdict.py"

MET = "route pass\nplacement pass\ntiming pass\ncrossings pass\nbitstream pass\n"
MISSED = "route pass\nplacement pass\ntiming fail\ncrossings pass\nbitstream fail\n"
STOPPED = "route fail\n"

CASES = [
    # (name, {seed: file text or None for no file}, expected FAIL text or None for a pass)
    ("release of d37da35", {1: MET, 2: MET, 3: MISSED, 4: MET}, None),
    ("committed seed missed", {1: MISSED, 2: MET, 3: MET, 4: MET}, "committed seed 1 met"),
    ("committed seed alone", {1: MET, 2: MISSED, 3: MISSED, 4: MISSED}, "another seed met"),
    ("a seed not reported", {1: MET, 2: MET, 3: MET, 4: None}, "every seed reported"),
    ("an unparsed line", {1: MET, 2: MET, 3: MET, 4: MET + "timing maybe\n"},
     "every seed reported"),
    ("a missing step", {1: MET.replace("bitstream pass\n", ""), 2: MET, 3: MET, 4: MET},
     "every seed reported"),
    ("crossings failed", {1: MET.replace("crossings pass", "crossings fail"), 2: MET, 3: MET,
                          4: MET}, "committed seed 1 met"),
    ("a seed stopped at the time limit", {1: MET, 2: MET, 3: MET, 4: STOPPED}, None),
    ("committed seed stopped", {1: STOPPED, 2: MET, 3: MET, 4: MET}, "committed seed 1 met"),
    ("only two seeds routed", {1: MET, 2: STOPPED, 3: MET, 4: STOPPED}, None),
    ("committed seed alone routed", {1: MET, 2: STOPPED, 3: STOPPED, 4: STOPPED},
     "another seed met"),
    ("routed seed without its route step", {1: MET, 2: MET, 3: MET,
                                            4: MET.replace("route pass\n", "")},
     "every seed reported"),
]


def seed_result(build: Path) -> str:
    """Run `make seed-result SEED=9` on build and return the result file's text."""
    subprocess.run(["make", "--no-print-directory", "-C", str(ROOT), "seed-result", "SEED=9",
                    f"BUILD={build}"], capture_output=True, text=True, timeout=300)
    path = build / "full" / "seed9.result"
    return path.read_text() if path.is_file() else "(no result file)"


def make_cases() -> list[tuple[str, bool, str]]:
    """The make target's result files for a seed not routed and for a broken routed seed."""
    cases = []
    with tempfile.TemporaryDirectory() as folder:
        build = Path(folder)
        text = seed_result(build)
        cases.append(("seed-result of a seed without a report", text == STOPPED, text))
        (build / "pnr" / "seed9").mkdir(parents=True)
        (build / "pnr" / "seed9" / "report.json").write_text("{ not json\n")
        text = seed_result(build)
        wanted = MET.replace("placement pass", "placement fail").replace(
            "timing pass", "timing fail").replace("crossings pass", "crossings fail").replace(
            "bitstream pass", "bitstream fail")
        cases.append(("seed-result of a seed with a broken report", text == wanted, text))
        verdict = subprocess.run([sys.executable, str(VERDICT), str(build / "full"), "--seeds",
                                  "9", "--committed", "9"], capture_output=True, text=True,
                                 timeout=60)
        cases.append(("the verdict reads seed-result's file",
                      "seed 9 (committed): missed" in verdict.stdout, verdict.stdout))
    return cases


def main() -> int:
    """Run every case; print one line per failed check and the totals."""
    passed = failed = 0
    for name, good, text in make_cases():
        if good:
            passed += 1
        else:
            failed += 1
            print(f"FAIL case '{name}': {text!r}")
    for name, seeds, text in CASES:
        with tempfile.TemporaryDirectory() as folder:
            for seed, content in seeds.items():
                if content is not None:
                    (Path(folder) / f"seed{seed}.result").write_text(content)
            result = subprocess.run(
                [sys.executable, str(VERDICT), folder, "--seeds", "1", "2", "3", "4",
                 "--committed", "1"], capture_output=True, text=True, timeout=60)
        fails = [line[5:] for line in result.stdout.splitlines() if line.startswith("FAIL ")]
        if text is None:
            good = result.returncode == 0 and not fails
        else:
            good = result.returncode != 0 and text in fails
        if good:
            passed += 1
        else:
            failed += 1
            print(f"FAIL case '{name}': status {result.returncode}, FAIL lines {fails}")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
