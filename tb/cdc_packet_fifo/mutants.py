#!/usr/bin/env python3
# ------------------------------------------------------------------------------------------------
# mutants.py : planted faults that the cdc_packet_fifo testbench must catch
# ------------------------------------------------------------------------------------------------
"""Runs tb/cdc_packet_fifo/run.sh on copies of the crossing RTL, each with one planted fault in
cdc_packet_fifo.sv, and expects the testbench to fail every one of them with failed checks of
its own. A first run on an unchanged copy must pass, since a testbench that already fails would
catch every mutant.

Specification, section Clocks, resets and crossings (Crossings: cdc_packet_fifo).

Usage::

    python3 tb/cdc_packet_fifo/mutants.py [--jobs N] [NAME ...]

Prints one line per mutant with the testbench's count of failed checks and closes with
'N passed, N failed'; a mutant passes when the testbench fails on it. A mutant fails when its
text is not found exactly once, when the testbench passes on it, or when the testbench does not
build or ends without its count line (a fault that the testbench did not judge is not caught).
The unchanged run ("unmutated") fails when the testbench fails on it. Naming mutants skips the
unchanged run unless "unmutated" is named too. --jobs N runs N testbenches side by side
(default 2). MUTANTS_OUT (default build/cdc_packet_fifo/mutants) names the build folder.
"""

from __future__ import annotations

import concurrent.futures
import os
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
SOURCE = ROOT / "rtl"
FILES = ("cdc_reset_sync.sv", "cdc_sync_bits.sv", "cdc_packet_fifo.sv")
BUILD = ROOT / os.environ.get("MUTANTS_OUT", "build/cdc_packet_fifo/mutants")

# name: (original text in cdc_packet_fifo.sv, planted text)
MUTANTS: dict[str, tuple[str, str]] = {
    # the read side sees a packet after every word instead of after its last
    "commit_every_word": (
        "        if (wr_index_q == LAST_INDEX) begin",
        "        if (1'b1) begin"),
    # a write-side reset leaves the unfinished packet's words in place
    "abort_keeps_pointer": (
        "        wr_pointer_q <= wr_commit_q;",
        "        wr_pointer_q <= wr_pointer_q;"),
    # a write-side reset keeps the word index, so the next packet is cut at the wrong word
    "abort_keeps_index": (
        "        wr_pointer_q <= wr_commit_q;\n        wr_index_q   <= '0;",
        "        wr_pointer_q <= wr_commit_q;"),
    # the read side is reset by the write side's reset too
    "read_side_reset_by_write_reset": (
        "  cdc_reset_sync u_reset_rd (\n    .clk_i         (clk_rd_i),\n"
        "    .rst_async_n_i (rst_rd_n_i),",
        "  cdc_reset_sync u_reset_rd (\n    .clk_i         (clk_rd_i),\n"
        "    .rst_async_n_i (rst_rd_n_i && rst_wr_n_i),"),
    # the write side's reset does not reach its ready
    "ready_ignores_abort": (
        "wr_ready_q         <= wr_alive_q && rd_alive_at_wr && !abort_q",
        "wr_ready_q         <= wr_alive_q && rd_alive_at_wr"),
    # the write side does not wait for the read side to leave reset
    "ready_ignores_read_side": (
        "wr_ready_q         <= wr_alive_q && rd_alive_at_wr && !abort_q",
        "wr_ready_q         <= wr_alive_q && !abort_q"),
    # a read-side reset does not clear the write side
    "write_side_kept_over_read_reset": (
        "  cdc_reset_sync u_reset_wr (\n    .clk_i         (clk_wr_i),\n"
        "    .rst_async_n_i (rst_rd_n_i),",
        "  cdc_reset_sync u_reset_wr (\n    .clk_i         (clk_wr_i),\n"
        "    .rst_async_n_i (1'b1),"),
    # the write-side reset is sampled on the write clock instead of asserting asynchronously:
    # a pulse between two edges or with the clock held is lost
    "abort_sampled_not_synchronized": (
        "abort_meta_q       <= !rst_wr_abort_n;",
        "abort_meta_q       <= !rst_wr_n_i;"),
    # one word more than the memory holds is accepted
    "room_off_by_one": (
        "assign wr_room_if_push = wr_used != (DEPTH_LOG2+1)'(DEPTH - 1);",
        "assign wr_room_if_push = wr_used != (DEPTH_LOG2+1)'(DEPTH);"),
    # wr_level_o leaves out the unfinished packet's words
    "level_without_open_words": (
        "assign wr_level_o      = wr_used;",
        "assign wr_level_o      = wr_commit_q - rd_pointer_at_wr_q;"),
    # rd_level_o leaves out the word in the read register
    "rd_level_without_read_register": (
        "wr_pointer_at_rd_q - rd_pointer_q + {{DEPTH_LOG2{1'b0}}, rd_data_valid_q};",
        "wr_pointer_at_rd_q - rd_pointer_q;"),
    # the read side adds one word too many for each packet counted
    "packet_add_too_long": (
        "wr_pointer_at_rd_q + (DEPTH_LOG2+1)'(PACKET_WORDS);",
        "wr_pointer_at_rd_q + (DEPTH_LOG2+1)'(PACKET_WORDS + 1);"),
}

SUMMARY = re.compile(r"^(\d+) passed, (\d+) failed$")


def run(name: str, rtl: pathlib.Path) -> tuple[int | None, bool]:
    """Run the testbench; (failed checks of the last summary line or None, whether every run
    built and ended with its summary line)."""
    env = dict(os.environ, RTL_DIR=str(rtl), OUT=str(BUILD / name))
    try:
        result = subprocess.run(["bash", str(ROOT / "tb" / "cdc_packet_fifo" / "run.sh")],
                                cwd=ROOT, env=env, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=3600)
    except subprocess.TimeoutExpired:
        return None, False
    lines = result.stdout.splitlines()
    (BUILD / name / "run.log").write_text(result.stdout)
    judged = not any("does not build" in line or "no 'N passed" in line for line in lines)
    summaries = [SUMMARY.match(line) for line in lines if SUMMARY.match(line)]
    if not summaries:
        return None, False
    return int(summaries[-1].group(2)), judged


def prepare(name: str) -> tuple[pathlib.Path, str | None]:
    """Copy the RTL for one run and plant its fault; returns the RTL folder and an error text
    when the fault cannot be planted."""
    rtl = BUILD / name / "rtl"
    if rtl.exists():
        shutil.rmtree(rtl)
    rtl.mkdir(parents=True)
    for file in FILES:
        shutil.copy(SOURCE / file, rtl / file)
    if name == "unmutated":
        return rtl, None
    if name not in MUTANTS:
        return rtl, f"FAIL mutant {name}: no such mutant"
    original, planted = MUTANTS[name]
    text = (rtl / "cdc_packet_fifo.sv").read_text()
    if text.count(original) != 1:
        return rtl, f"FAIL mutant {name}: text not found once in cdc_packet_fifo.sv"
    (rtl / "cdc_packet_fifo.sv").write_text(text.replace(original, planted))
    return rtl, None


def main(argv: list[str]) -> int:
    """Plant each fault in turn and count the ones the testbench catches."""
    args = argv[1:]
    jobs = 2
    if "--jobs" in args:
        at = args.index("--jobs")
        jobs = int(args[at + 1])
        del args[at:at + 2]
    names = args or ["unmutated"] + list(MUTANTS)
    passed = failed = 0
    runs = {}
    for name in names:
        rtl, error = prepare(name)
        if error is not None:
            print(error)
            failed += 1
            continue
        runs[name] = rtl
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        results = {name: pool.submit(run, name, rtl) for name, rtl in runs.items()}
        for name, result in results.items():
            checks_failed, judged = result.result()
            if checks_failed is None or not judged:
                print(f"FAIL {name}: the testbench did not build or run to its count line")
                failed += 1
            elif name == "unmutated":
                if checks_failed == 0:
                    print("passed: unmutated")
                    passed += 1
                else:
                    print(f"FAIL the testbench fails on the unmutated RTL ({checks_failed} "
                          "failed checks)")
                    failed += 1
            elif checks_failed == 0:
                print(f"FAIL mutant {name} passed the testbench")
                failed += 1
            else:
                print(f"caught: {name} ({checks_failed} failed checks)")
                passed += 1
            sys.stdout.flush()
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv))
