# ------------------------------------------------------------------------------------------------
# rtl_mutants.py : ring manager testbench against broken copies of the RTL
# ------------------------------------------------------------------------------------------------
"""Runs the ring manager testbench on mutated copies of the RTL and expects each to fail.

Specification, section Frame ring, subsection Verification.  Each mutant undoes one rule that
the ring models led to, or one outcome of the interface specification's section Requests that
meet.  A mutant passes when the testbench reports at least one failed check; a build failure,
a missing summary line or a clean run counts as a failure.
"""

from __future__ import annotations

import os
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent
BUILD = Path(os.environ.get("MUTANTS_OUT", ROOT / "build" / "ring" / "rtl_mutants"))
RTL = ROOT / "rtl" / "ring_manager.sv"

MUTANTS: dict[str, tuple[str, str]] = {
    "list_does_not_hold": (
        "          held_d[c][s]  = 1'b1;\n", ""),
    "release_by_slot_only": (
        "        free_hit[c][s] = camera_eq_q[c][s] && event_slot_q == slot_t'(s)",
        "        free_hit[c][s] = (event_camera_q == camera_t'(c)) && event_slot_q == slot_t'(s)"),
    "ready_spares_writing_slot": (
        "          if (state_d[c][s] != SLOT_FREE) state_d[c][s] = SLOT_INVALID;",
        "          if (state_d[c][s] == SLOT_COMMITTED) state_d[c][s] = SLOT_INVALID;"),
    "ready_keeps_replay_readers": (
        "    if (!sdram_ready_q) reader_valid_d = '0;", ""),
    "writer_ignores_replay_reader": (
        "        unread[c][s]   = !held_q[c][s] && replay_q[c][s] == 2'd0;",
        "        unread[c][s]   = !held_q[c][s];"),
    "no_age_out": (
        "        if (apply_aged_q[c][s]) state_d[c][s] = SLOT_INVALID;", ""),
    "end_ignores_frame": (
        "                        && state_q[c][s] == SLOT_WRITING && end_frame_eq_q[c];",
        "                        && state_q[c][s] == SLOT_WRITING;"),
    "end_frame_copy_not_written": (
        "      if (apply_store_q[c]) frame_copy_q[pick_slot[c]] <= apply_frame_q;", ""),
    "end_frame_copy_no_bypass": (
        "    assign end_slot_frame = (apply_store_q[c] && pick_slot[c] == end_slot_i[c])",
        "    assign end_slot_frame = 1'b0"),
    "ready_flag_not_ahead": (
        "          slot_ready_q[c][s] <= (state_d[c][s] == SLOT_COMMITTED) && !leave_next[c][s];",
        "          slot_ready_q[c][s] <= (state_d[c][s] == SLOT_COMMITTED);"),
    "ready_flag_ignores_ready_level": (
        "                           || (store_now[c] && pick[c][s]) || !sdram_ready_i;",
        "                           || (store_now[c] && pick[c][s]);"),
    "no_stall_after_trigger": (
        "    if (load_q != EVENT_NONE || event_q == EVENT_TRIGGER) begin",
        "    if (load_q != EVENT_NONE) begin"),
    "load_during_compare": (
        "    if (load_q != EVENT_NONE || event_q == EVENT_TRIGGER) begin",
        "    if (event_q == EVENT_TRIGGER) begin"),
    "replay_of_writing_frame": (
        "    replay_accept = (event_q == EVENT_REPLAY_QUERY) && committed_found && sdram_ready_q",
        "    replay_accept = (event_q == EVENT_REPLAY_QUERY) && live_found && sdram_ready_q"),
    "refused_list_holds": (
        "        apply_take_q[c] <= query_accept ? live_hit[c] : '0;",
        "        apply_take_q[c] <= (event_q == EVENT_QUERY) ? live_hit[c] : '0;"),
    "take_skips_failed_slot": (
        "        if (apply_take_q[c][s]) begin",
        "        if (apply_take_q[c][s] && state_q[c][s] != SLOT_INVALID) begin"),
    "replay_sets_taken": (
        "        if (apply_read_q[c][s]) replay_d[c][s] = replay_q[c][s] + 2'd1;",
        "        if (apply_read_q[c][s]) begin\n"
        "          replay_d[c][s] = replay_q[c][s] + 2'd1;\n"
        "          taken_d[c][s]  = 1'b1;\n"
        "        end"),
    "replay_end_frees_hold": (
        "          replay_d[c][s] = replay_q[c][s] - 2'd1;\n",
        "          replay_d[c][s] = replay_q[c][s] - 2'd1;\n          held_d[c][s]   = 1'b0;\n"),
    "writer_takes_writing_slot": (
        "        reusable[c][s] = unread[c][s] && state_q[c][s] == SLOT_COMMITTED;",
        "        reusable[c][s] = unread[c][s] && !state_q[c][s][1];"),
}


def run(name: str, old: str, new: str) -> tuple[bool, str]:
    """Build and run the testbench on one mutant; True when some check failed."""
    text = RTL.read_text()
    if text.count(old) != 1:
        return False, f"edit matches {text.count(old)} times"
    work = BUILD / name
    work.mkdir(parents=True, exist_ok=True)
    (work / "ring_manager.sv").write_text(text.replace(old, new))
    build = subprocess.run(
        ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", "2",
         "-Wno-lint", "-Wno-style", "--top-module", "tb_ring_manager",
         "--Mdir", str(work / "obj"), "-o", "tb_ring_manager",
         str(HERE / "lint.vlt"), str(ROOT / "rtl" / "surf_pkg.sv"),
         str(work / "ring_manager.sv"), str(HERE / "tb_ring_manager.sv")],
        capture_output=True, text=True)
    if build.returncode != 0:
        return False, "build failed"
    sim = subprocess.run([str(work / "obj" / "tb_ring_manager")], capture_output=True,
                         text=True, timeout=600)
    (work / "sim.log").write_text(sim.stdout)
    summary = re.findall(r"^(\d+) passed, (\d+) failed$", sim.stdout, re.MULTILINE)
    if not summary:
        return False, "no summary line"
    failures = [line for line in sim.stdout.splitlines() if line.startswith("FAIL")]
    if int(summary[-1][1]) == 0:
        return False, "testbench passed"
    return True, f"{summary[-1][1]} checks failed, first: {failures[0] if failures else '?'}"


def main() -> int:
    """Run every mutant and print one line per mutant and the summary."""
    passed = failed = 0
    for name, (old, new) in MUTANTS.items():
        ok, detail = run(name, old, new)
        if ok:
            passed += 1
            print(f"ok   {name}: {detail}")
        else:
            failed += 1
            print(f"FAIL {name}: {detail}")
        sys.stdout.flush()
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
