#!/usr/bin/env python3
# ------------------------------------------------------------------------------------------------
# run_cases.py : crossing checker against its bad cases, one expected failure per fault
# ------------------------------------------------------------------------------------------------
"""Show that flow/check_crossings.py fails on every fault of its bad cases.

Specification, section Clocks, resets and crossings: Same-phase transfers and Crossing limits.
Each expected failure text must appear among the checker's FAIL lines, so a checker that loses
one of its checks fails here even though the case as a whole still fails. Prints one line per
failed check and closes with 'N passed, N failed'.
"""

import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[2]
CHECKER = ROOT / "flow" / "check_crossings.py"
CASE = ["crossing_case_report.json", "--delays", "crossing_case_delays.json",
        "--netlist", "crossing_case_netlist.json", "--crossings-only"]

# Faults of bad_report.json: the clk_sdr_rd to clk_sdr transfer is too long and too short
SAME_PHASE = [
    "clk_sdr_rd -> clk_sdr: worst path 7.60 ns above 7.20 ns",
    "clk_sdr_rd -> clk_sdr: shortest path 0.60 ns below 0.73 ns",
]

# Faults of crossing_case.sv routed for 2500 MHz (see its header)
CROSSINGS = [
    "u_fifo.u_sync_wr_gray (clk_a_i -> clk_b_i, Gray, 3 bits): worst delay",
    "u_fifo.u_sync_wr_gray (clk_a_i -> clk_b_i, Gray, 3 bits): spread",
    "u_fifo.u_sync_rd_gray (clk_b_i -> clk_a_i, Gray, 3 bits): worst delay",
    "u_fifo.u_sync_wr_alive (clk_a_i -> clk_b_i, alive, 1 bits): worst delay",
    "u_handshake.u_sync_request (clk_a_i -> clk_b_i, request, 1 bits): worst delay",
    "u_handshake.u_sync_acknowledge (clk_b_i -> clk_a_i, acknowledge, 1 bits): worst delay",
    "u_handshake (clk_a_i -> clk_b_i, request and 4 data bits): spread",
    "u_pulse.u_sync_toggle (clk_a_i -> clk_b_i, toggle, 1 bits): worst delay",
    "u_logic bit 0: 2 launching cells",
    "u_pin bit 0: launched by data_i[2]$tr_io (TRELLIS_IO), not a flip-flop",
    "u_tied bit 0: first stage not found in the routed design",
    "raw_b_q_TRELLIS_FF_Q.M on clk_b_i is fed from raw_a_q_TRELLIS_FF_Q on clk_a_i outside",
]


def run(arguments: list[str]) -> tuple[int, list[str]]:
    """Run the checker in this folder; return its exit status and its FAIL lines."""
    result = subprocess.run([sys.executable, str(CHECKER), *arguments], cwd=HERE,
                            capture_output=True, text=True, timeout=600)
    return result.returncode, [line[5:] for line in result.stdout.splitlines()
                               if line.startswith("FAIL ")]


def main() -> int:
    """Run every case; print one line per failed check and the totals."""
    passed = failed = 0

    def check(ok: bool, what: str) -> None:
        nonlocal passed, failed
        if ok:
            passed += 1
        else:
            failed += 1
            print(f"FAIL {what}")

    status, fails = run(["bad_report.json"])
    check(status != 0, "bad_report.json: the checker passed")
    for text in SAME_PHASE:
        check(any(line.startswith(text) for line in fails), f"bad_report.json: no '{text}'")

    status, fails = run(CASE)
    check(status != 0, "crossing case: the checker passed")
    for text in CROSSINGS:
        check(any(line.startswith(text) for line in fails), f"crossing case: no '{text}'")

    # Naming the tied synchronizer takes exactly that failure away
    status, tied = run(CASE + ["--tied", "u_tied"])
    check(status != 0 and len(tied) == len(fails) - 1 and
          not any(line.startswith("u_tied") for line in tied),
          f"crossing case with --tied u_tied: {len(tied)} failures, {len(fails) - 1} expected")

    # Options that cannot be judged fail
    status, fails = run(["crossing_case_report.json", "--delays", "crossing_case_delays.json"])
    check(status != 0 and bool(fails), "--delays without --netlist passed")
    status, fails = run(CASE[:1] + ["--delays", "missing.json", "--netlist",
                                    "crossing_case_netlist.json"])
    check(status != 0 and bool(fails), "a missing delays file passed")

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
