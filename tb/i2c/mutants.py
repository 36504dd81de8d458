#!/usr/bin/env python3
# ------------------------------------------------------------------------------------------------
# mutants.py : planted faults that the I2C master testbench must catch
# ------------------------------------------------------------------------------------------------
"""Runs tb/i2c/run.sh on copies of the RTL, each with one planted fault, and expects every run
to fail (Specification, section Sensor I2C master, Verification). A first run on an unchanged
copy must pass, since a testbench that already fails would catch every mutant.

Usage::

    python3 tb/i2c/mutants.py [--jobs N] [NAME ...]

Prints one line per mutant and closes with 'N passed, N failed'; a mutant passes when the
testbench fails on it. A mutant whose text is not found exactly once in its file fails, and so
does the unchanged run ("unmutated") when the testbench fails on it. Naming mutants skips the
unchanged run unless "unmutated" is named too. MUTANTS_OUT (default build/i2c/mutants) is the
build folder.
"""

from __future__ import annotations

import argparse
import os
import pathlib
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

ROOT = pathlib.Path(__file__).resolve().parents[2]
BUILD = ROOT / os.environ.get("MUTANTS_OUT", "build/i2c/mutants")
SUMMARY = re.compile(r"^(\d+) passed, (\d+) failed$", re.MULTILINE)

# name: (file, original text, planted text)
MUTANTS: dict[str, tuple[str, str, str]] = {
    # spike filter: pulses of 5 cycles pass
    "filter_five_samples": (
        "i2c_glitch_filter.sv",
        "end else if (count_q == COUNT_BITS'(SAMPLES - 1)) begin",
        "end else if (count_q == COUNT_BITS'(SAMPLES - 3)) begin"),
    # the master's filter takes 3 samples: the 45 ns releases inside a stretch pass
    "master_filter_three_samples": (
        "i2c_master.sv",
        "    .SAMPLES     (7),",
        "    .SAMPLES     (3),"),
    # tLOW at 400 kHz below 1.3 us
    "fast_low_short": (
        "i2c_master.sv",
        "localparam logic [9:0] LOW_FAST      = 10'd176;",
        "localparam logic [9:0] LOW_FAST      = 10'd140;"),
    # tHIGH at 100 kHz still above 4.0 us, but the clock above 100 kHz
    "standard_high_short": (
        "i2c_master.sv",
        "localparam logic [9:0] HIGH_STANDARD = 10'd540;",
        "localparam logic [9:0] HIGH_STANDARD = 10'd430;"),
    # no wait for SCL high: clock stretching ignored
    "stretch_ignored": (
        "i2c_master.sv",
        "          if (scl) begin\n            count_q <= '0;\n            unique case (symbol_q)",
        "          if (1'b1) begin\n            count_q <= '0;\n            unique case (symbol_q)"),
    # a NACK of the address byte is not seen
    "address_nack_ignored": (
        "i2c_master.sv",
        "end else if (!receiving && sda) begin",
        "end else if (!receiving && sda && byte_q != 3'd0) begin"),
    # the byte number of a NACK one too high
    "nack_byte_off_by_one": (
        "i2c_master.sv",
        "nack_byte_q <= byte_q;",
        "nack_byte_q <= byte_q + 3'd1;"),
    # a read stops after the register address instead of the repeated START
    "read_without_repeated_start": (
        "i2c_master.sv",
        "                symbol_q <= SYMBOL_RESTART;",
        "                symbol_q <= SYMBOL_STOP;"),
    # the last read byte acknowledged
    "last_read_byte_acknowledged": (
        "i2c_master.sv",
        "if (bit_q == 4'd8) sda_low = receiving && (byte_q != byte_last);",
        "if (bit_q == 4'd8) sda_low = receiving;"),
    # a RESET leaves SDA driven
    "reset_keeps_sda": (
        "i2c_master.sv",
        "      state_q     <= STATE_IDLE;\n      scl_drive_q <= 1'b0;\n      sda_drive_q <= 1'b0;\n"
        "      done_q      <= 1'b1;\n      aborted_q   <= 1'b1;",
        "      state_q     <= STATE_IDLE;\n      scl_drive_q <= 1'b0;\n"
        "      done_q      <= 1'b1;\n      aborted_q   <= 1'b1;"),
    # no time-out
    "timeout_never": (
        "i2c_master.sv",
        "assign waited_out = |(count_q[20:13] & (8'd1 << command_i.timeout));",
        "assign waited_out = 1'b0;"),
    # the time-out twice as long as its field sets
    "timeout_doubled": (
        "i2c_master.sv",
        "assign waited_out = |(count_q[20:13] & (8'd1 << command_i.timeout));",
        "assign waited_out = |(count_q[20:13] & (8'd2 << command_i.timeout));"),
    # SDA low before the START ends the transfer as STUCK without a bus clear
    "bus_clear_skipped": (
        "i2c_master.sv",
        "          end else if (cleared_q) begin",
        "          end else if (1'b1) begin"),
    # eight clock pulses in a bus clear
    "bus_clear_eight_pulses": (
        "i2c_master.sv",
        "localparam logic [3:0] CLEAR_PULSES  = 4'd9;",
        "localparam logic [3:0] CLEAR_PULSES  = 4'd8;"),
    # register writes taken while a transfer runs
    "writes_taken_while_busy": (
        "reg_file.sv",
        "      if (!i2c_busy) begin\n        if (strobe_q[STROBE_I2C_CONTROL])",
        "      if (1'b1) begin\n        if (strobe_q[STROBE_I2C_CONTROL])"),
    # ignored writes not counted
    "ignored_writes_not_counted": (
        "reg_file.sv",
        "else if (i2c_ignore && i2c_ignored_q != '1) i2c_ignored_q <= i2c_ignored_q + 1'b1;",
        "else if (1'b0) i2c_ignored_q <= i2c_ignored_q + 1'b1;"),
    # the two register address bytes swapped
    "register_bytes_swapped": (
        "i2c_master.sv",
        "      send_value = command_i.register_address[15:8];",
        "      send_value = command_i.register_address[7:0];"),
}


def run(name: str, rtl: pathlib.Path) -> tuple[bool, str]:
    """Run the testbench on one copy; True when it passes, and its summary line."""
    out = BUILD / name
    env = dict(os.environ, RTL_DIR=str(rtl), OUT=str(out))
    result = subprocess.run([str(ROOT / "tb" / "i2c" / "run.sh")], cwd=ROOT, env=env,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                            timeout=1200)
    found = SUMMARY.findall(result.stdout)
    summary = f"{found[-1][0]} passed, {found[-1][1]} failed" if found else "no summary line"
    return result.returncode == 0, summary


def plant(name: str) -> tuple[bool, str]:
    """Copy the RTL, plant one fault and run; (outcome as expected, message)."""
    rtl = BUILD / name / "rtl"
    if rtl.exists():
        shutil.rmtree(rtl)
    shutil.copytree(ROOT / "rtl", rtl)
    if name == "unmutated":
        ok, summary = run(name, rtl)
        return ok, f"unmutated: {summary}" if ok else f"FAIL: the testbench fails on the " \
                                                      f"unmutated RTL ({summary})"
    file, original, planted = MUTANTS[name]
    text = (rtl / file).read_text()
    if text.count(original) != 1:
        return False, f"FAIL: mutant {name}: text found {text.count(original)} times in {file}"
    (rtl / file).write_text(text.replace(original, planted))
    ok, summary = run(name, rtl)
    if ok:
        return False, f"FAIL: mutant {name} passed the testbench ({summary})"
    return True, f"caught: {name} ({summary})"


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()
    names = args.names or ["unmutated"] + list(MUTANTS)
    unknown = [n for n in names if n != "unmutated" and n not in MUTANTS]
    if unknown:
        print(f"FAIL: unknown mutant {unknown[0]}")
        print("0 passed, 1 failed")
        return 1
    BUILD.mkdir(parents=True, exist_ok=True)
    passed = failed = 0
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for ok, message in pool.map(plant, names):
            print(message, flush=True)
            passed += ok
            failed += not ok
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
