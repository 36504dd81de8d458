#!/usr/bin/env python3
# ------------------------------------------------------------------------------------------------
# run_cases.py : routed-run timing check against its hold and log bad cases
# ------------------------------------------------------------------------------------------------
"""Show that flow/pnr_summary.py fails on a hold violation and on a log it cannot use.

Specification, section Clocks, resets and crossings. Each case must fail with its own FAIL
text, so a summary that loses one of its log checks fails here. Prints one line per failed
check and closes with 'N passed, N failed'.
"""

import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[2]
CHECKER = ROOT / "flow" / "pnr_summary.py"

CASES = [
    # (report, log, expected FAIL text)
    ("hold_violation_report.json", "hold_violation.log",
     "hold/min time violation posedge clk_delay4 -> posedge clk_i$TRELLIS_IO_IN"),
    ("unrouted_report.json", "unrouted.log",
     "the log has no post-route timing section"),
    ("hold_violation_report.json", "unrouted.log",
     "the log has no post-route timing section"),
    ("unrouted_report.json", "hold_violation.log",
     "clock clk_i$TRELLIS_IO_IN of the log is not in the report: not the same run"),
    ("hold_violation_report.json", "missing.log", "log missing.log is missing"),
]


def main() -> int:
    """Run every case; print one line per failed check and the totals."""
    passed = failed = 0
    for report, log, text in CASES:
        result = subprocess.run([sys.executable, str(CHECKER), report, "--log", log], cwd=HERE,
                                capture_output=True, text=True, timeout=300)
        fails = [line[5:] for line in result.stdout.splitlines() if line.startswith("FAIL ")]
        if result.returncode != 0 and any(line.startswith(text) for line in fails):
            passed += 1
        else:
            failed += 1
            print(f"FAIL {report} with {log}: status {result.returncode}, no '{text}'")
    # Without the log the summary does not run at all
    result = subprocess.run([sys.executable, str(CHECKER), "hold_violation_report.json"],
                            cwd=HERE, capture_output=True, text=True, timeout=300)
    if result.returncode != 0:
        passed += 1
    else:
        failed += 1
        print("FAIL the summary ran without --log")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
