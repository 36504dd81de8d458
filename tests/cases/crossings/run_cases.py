#!/usr/bin/env python3
# ------------------------------------------------------------------------------------------------
# run_cases.py : crossing checker against its bad cases, one expected failure per fault
# ------------------------------------------------------------------------------------------------
"""Show that flow/check_crossings.py fails on every fault of its bad cases.

Specification, section Clocks, resets and crossings: Same-phase transfers and Crossing limits.
Each expected failure text must appear among the checker's FAIL lines, so a checker that loses
one of its checks fails here even though the case as a whole still fails. The edited cases are
copies of the routed delays (and one of the netlist) of crossing_case.sv and lock_good.sv with
one fault each, made below in a temporary folder. The PLL lock cases are routed: every FAIL
line of lock_case.sv must be one of its listed faults, so its reset synchronizers and its
u_sync_pll_lock, which are correct, must not fail, and lock_good.sv must pass whole. The packet
FIFO case (packet_case.sv) must be taken as two FIFOs whose crossings miss their limits at
2500 MHz and whose memories' data paths are judged, with no other failure; copies of its
netlist without a decode register, or with it renamed, and of its delays without the block RAM
must fail. Prints one
line per failed check and closes with 'N passed, N failed'. With --routed it first makes every
case again with generate.sh (yosys and nextpnr-ecp5, about 15 s) and requires each file to
equal the committed one, so that a change of flow/crossing_delays.py or of a case's design
that the committed files do not show fails.
"""

import argparse
import copy
import json
import os
import subprocess
import sys
import tempfile
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[2]
CHECKER = ROOT / "flow" / "check_crossings.py"
# The routed cases that generate.sh makes
CASES = ("crossing_case", "lock_case", "lock_good", "packet_case")
CASE = ["crossing_case_report.json", "--delays", "crossing_case_delays.json",
        "--netlist", "crossing_case_netlist.json", "--crossings-only"]

# Faults of bad_report.json: the clk_sdr_rd to clk_sdr transfer is too long and too short
SAME_PHASE = [
    "clk_sdr_rd -> clk_sdr: worst path 7.60 ns above 7.20 ns",
    "clk_sdr_rd -> clk_sdr: shortest path 0.60 ns below 0.73 ns",
]

# Faults of crossing_case.sv routed for 2500 MHz (see its header), each the start of a FAIL line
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
    "raw_b_q_TRELLIS_FF_Q.M (flip-flop) on clk_b_i is fed from raw_a_q_TRELLIS_FF_Q on clk_a_i "
    "outside",
    # the block RAM FIFO's array
    "u_wide_fifo (clk_a_i -> clk_b_i, block RAM, 1 cells): array write before the read edge",
]

# Inputs fed from the other clock, each a pair of texts within one FAIL line
INPUTS = [
    ("(block RAM) on clk_a_i is fed from", "address_b_q"),
    ("(LUT RAM write port) on clk_a_i is fed from", "data_b_q"),
    ("(multiplier) on clk_b_i is fed from", "factor_a_q"),
    ("(I/O register) on clk_b_i is fed from", "other_a_q"),
    ("product_b_q", "(flip-flop) on clk_b_i is fed from factor_"),
]

# The LUT RAM FIFO's read path passes at 2500 MHz, and the FIFOs' ports are on their own clocks;
# their routed lines in the unedited case
LUT_RAM_READ = "u_fifo (clk_a_i -> clk_b_i, LUT RAM, 4 cells), 4 read bits: write clock to read "
PORTS = ["u_fifo (clk_a_i -> clk_b_i, LUT RAM, 4 cells): write port, 24 inputs",
         "u_wide_fifo (clk_a_i -> clk_b_i, block RAM, 1 cells): write port, 49 inputs",
         "u_wide_fifo (clk_a_i -> clk_b_i, block RAM, 1 cells): read port, 10 inputs"]


def lengthen_read_path(delays: dict) -> None:
    """Lengthen the route from the LUT RAM FIFO's memory to one read register by 0.40 ns."""
    for entry in delays["endpoints"]:
        if entry["cell"].startswith("u_fifo.rd_data_q"):
            for source in entry["sources"]:
                if source["cell"].startswith("u_fifo.memory_q"):
                    source["longest_ns"] += 0.40
            return


def third_clock_reader(delays: dict) -> None:
    """Put the read pointer behind one read register of the LUT RAM FIFO on the write clock."""
    memory = next(entry for entry in delays["endpoints"]
                  if entry["cell"].startswith("u_fifo.memory_q"))
    for entry in delays["endpoints"]:
        if entry["cell"].startswith("u_fifo.rd_data_q"):
            for source in entry["sources"]:
                if source["cell"].startswith("u_fifo.rd_pointer_q"):
                    source["clock"] = memory["clock"]
            return


def launch_on(delays: dict, memory: str, port: str, clock_of: str) -> None:
    """Put every launching cell of one memory input on the clock of another of its inputs."""
    entries = [entry for entry in delays["endpoints"] if entry["cell"].startswith(memory)]
    clock = next(entry["clock"] for entry in entries if entry["port"] == clock_of)
    for entry in entries:
        if entry["port"] == port:
            for source in entry["sources"]:
                source["clock"] = clock
            return


def block_write_from_read_clock(delays: dict) -> None:
    """Feed one data input of the block RAM FIFO from a register on the read clock."""
    launch_on(delays, "u_wide_fifo.memory_q", "DIA0", "CEB")


def block_read_from_write_clock(delays: dict) -> None:
    """Feed the block RAM FIFO's read enable from a register on the write clock."""
    launch_on(delays, "u_wide_fifo.memory_q", "CEB", "DIA0")


def lut_write_from_read_clock(delays: dict) -> None:
    """Feed the write enable of the LUT RAM FIFO from a register on the read clock."""
    reader = next(entry["clock"] for entry in delays["endpoints"]
                  if entry["cell"].startswith("u_fifo.rd_data_q"))
    for entry in delays["endpoints"]:
        if entry["cell"].startswith("u_fifo.memory_q") and entry["port"] == "WRE":
            for source in entry["sources"]:
                source["clock"] = reader
            return


def drop_memory(delays: dict) -> None:
    """Leave the block RAM FIFO's memory out of the memories on two clocks."""
    delays["memories"] = [memory for memory in delays["memories"]
                          if not memory["cell"].startswith("u_wide_fifo.")]


def older_script(delays: dict) -> None:
    """Delays as the script wrote them before it searched every synchronous input."""
    for key in ("searched", "memories", "unmodelled", "asynchronous"):
        del delays[key]


def no_asynchronous(delays: dict) -> None:
    """Delays as the script wrote them before it searched the PLL lock outputs."""
    del delays["asynchronous"]


def lock_at_toggle(delays: dict) -> None:
    """Launch the pulse's toggle synchronizer from a PLL lock instead of its toggle register."""
    delays["asynchronous"].append({"cell": "u_pll", "port": "LOCK", "type": "EHXPLLL",
                                   "net": "lock", "sinks": 1})
    for entry in delays["endpoints"]:
        if entry["cell"].startswith("u_pulse.u_sync_toggle.chain_q") and \
                entry["sources"][0]["cell"].startswith("u_pulse.toggle"):
            entry["sources"] = [{"cell": "u_pll", "port": "LOCK", "type": "EHXPLLL",
                                 "clock": "", "longest_ns": 1.0, "shortest_ns": 1.0,
                                 "logic_cells": 0}]


def unmodelled_cell(delays: dict) -> None:
    """A cell type that the delay script does not model."""
    delays["unmodelled"] = ["ALU54B"]


EDITS = [
    (lengthen_read_path, LUT_RAM_READ + "register"),
    (third_clock_reader, "u_fifo (clk_a_i -> clk_b_i, LUT RAM, 4 cells): u_fifo.rd_data_q"),
    (block_write_from_read_clock, "u_wide_fifo (clk_a_i -> clk_b_i, block RAM, 1 cells): "
                                  "u_wide_fifo.memory_q.0.0.DIA0 is fed from"),
    (block_read_from_write_clock, "u_wide_fifo (clk_a_i -> clk_b_i, block RAM, 1 cells): "
                                  "u_wide_fifo.memory_q.0.0.CEB is fed from"),
    (lut_write_from_read_clock, "u_fifo (clk_a_i -> clk_b_i, LUT RAM, 4 cells): "
                                "u_fifo.memory_q.0.0$DPRAM_COMB0.WRE is fed from"),
    (drop_memory, "u_wide_fifo (clk_a_i -> clk_b_i): no memory written on one clock"),
    (older_script, "the delays have no searched or memories or unmodelled or asynchronous "
                   "section"),
    (no_asynchronous, "the delays have no asynchronous section"),
    (lock_at_toggle, "u_pulse.u_sync_toggle: bit 0 launched by the asynchronous LOCK of u_pll, "
                     "allowed at a level synchronizer only"),
    (unmodelled_cell, "cells of types the delay script does not model: ALU54B"),
]


# Faults of lock_case.sv, each a pair of texts within one FAIL line: a lock straight at a
# flip-flop, through a LUT, at a synchronous reset, at a LUT RAM's write enable, INTLOCK straight
# at a flip-flop, and a lock through an inverter at a synchronizer's first stage
LOCK_FAULTS = [
    ("direct_q", ".M (flip-flop) on clk_core is fed from the asynchronous LOCK of "
     "u_plls.u_pll_core directly, not the first stage"),
    ("status_q", ".DI (flip-flop) on clk_core is fed from the asynchronous LOCK of "
     "u_plls.u_pll_core, LOCK of u_plls.u_pll_sdr through 1 logic cells"),
    ("count_q", ".LSR (flip-flop) on clk_sdr is fed from the asynchronous LOCK of "
     "u_plls.u_pll_sdr through 1 logic cells"),
    ("lut_q", ".WRE (LUT RAM write port) on clk_core is fed from the asynchronous LOCK of "
     "u_plls.u_pll_sdr directly"),
    ("intlock_", ".M (flip-flop) on clk_sdr is fed from the asynchronous INTLOCK of "
     "u_plls.u_pll_sdr directly"),
    ("u_sync_inverted bit 0: ", "fed from the asynchronous LOCK of u_plls.u_pll_core through 1 "
     "logic cells, a lock must reach the first stage directly"),
]
# Both bits of u_sync_pll_lock pass in lock_case.sv and lock_good.sv
LOCK_PASSES = [
    "async LOCK u_plls.u_pll_core -> u_sync_pll_lock bit 0 first stage on clk_core",
    "async LOCK u_plls.u_pll_sdr -> u_sync_pll_lock bit 1 first stage on clk_core",
    "no synchronous input reached from a PLL lock output but synchronizer first stages",
]


# Faults of packet_case.sv routed for 2500 MHz, each the start of a FAIL line: every crossing of
# both packet FIFOs misses its limit, two Gray spreads miss theirs, and the block RAM's array
# write misses the four read cycles
PACKET = ["packet_case_report.json", "--delays", "packet_case_delays.json",
          "--netlist", "packet_case_netlist.json", "--crossings-only"]
PACKET_FAULTS = [
    "u_packet_fifo.u_sync_wr_gray (clk_a_i -> clk_b_i, Gray, 3 bits): worst delay",
    "u_packet_fifo.u_sync_rd_gray (clk_b_i -> clk_a_i, Gray, 10 bits): worst delay",
    "u_packet_fifo.u_sync_rd_gray (clk_b_i -> clk_a_i, Gray, 10 bits): spread",
    "u_packet_fifo.u_sync_rd_alive (clk_b_i -> clk_a_i, alive, 1 bits): worst delay",
    "u_small_packet_fifo.u_sync_wr_gray (clk_a_i -> clk_b_i, Gray, 3 bits): worst delay",
    "u_small_packet_fifo.u_sync_wr_gray (clk_a_i -> clk_b_i, Gray, 3 bits): spread",
    "u_small_packet_fifo.u_sync_rd_gray (clk_b_i -> clk_a_i, Gray, 3 bits): worst delay",
    "u_small_packet_fifo.u_sync_rd_alive (clk_b_i -> clk_a_i, alive, 1 bits): worst delay",
    "u_packet_fifo (clk_a_i -> clk_b_i, block RAM, 1 cells): array write before the read edge",
    # three read cycles credited (the count decode register's name is not kept): 0.97 ns
    "u_small_packet_fifo (clk_a_i -> clk_b_i, LUT RAM, 4 cells), 4 read bits: write clock to "
    "read register",
]
# The memories' ports pass, and nothing crosses outside the modules
PACKET_PASSES = [
    "u_packet_fifo (clk_a_i -> clk_b_i, block RAM, 1 cells): write port",
    "u_packet_fifo (clk_a_i -> clk_b_i, block RAM, 1 cells): read port",
    "u_small_packet_fifo (clk_a_i -> clk_b_i, LUT RAM, 4 cells): write port",
    "no synchronous input fed from another clock outside the crossing modules",
]
PACKET_COUNT = "6 synchronizers: 2 FIFOs, 0 handshakes, 0 pulses, the rest levels"
NO_DECODE = "{}: not two synchronizer stages and a decode register"


def drop_net(netlist: dict, net: str, new: str | None = None) -> bool:
    """Remove a wire from the packet case's netlist, or rename it; False when it is missing."""
    nets = netlist["modules"]["packet_case"]["netnames"]
    if net not in nets:
        return False
    bits = nets.pop(net)
    if new is not None:
        nets[new] = bits
    return True


# Netlist edits: (instance, wire removed, new name or None)
PACKET_NETLIST_EDITS = [
    ("u_packet_fifo", "u_packet_fifo.wr_pointer_at_rd_q", None),
    ("u_packet_fifo", "u_packet_fifo.wr_pointer_at_rd_q", "u_packet_fifo.wr_pointer_sync_q"),
    ("u_small_packet_fifo", "u_small_packet_fifo.wr_pointer_at_rd_q", None),
]


def lock_through_logic(delays: dict) -> None:
    """Put a logic cell between PLL A's lock and its first stage."""
    for entry in delays["endpoints"]:
        for source in entry["sources"]:
            if source["cell"] == "u_plls.u_pll_core" and entry["cell"].startswith(
                    "u_sync_pll_lock."):
                source["logic_cells"] = 1


def two_locks(delays: dict) -> None:
    """Feed PLL A's first stage from both locks."""
    for entry in delays["endpoints"]:
        if any(source["cell"] == "u_plls.u_pll_core" for source in entry["sources"]) and \
                entry["cell"].startswith("u_sync_pll_lock."):
            entry["sources"].append(dict(entry["sources"][0], cell="u_plls.u_pll_sdr"))


def lock_forgotten(delays: dict) -> None:
    """Leave PLL A's lock out of the asynchronous sources, as a script that missed it would."""
    delays["asynchronous"] = [source for source in delays["asynchronous"]
                              if source["cell"] != "u_plls.u_pll_core"]


LOCK_EDITS = [
    (lock_through_logic, "u_sync_pll_lock bit 0: fed from the asynchronous LOCK of "
                         "u_plls.u_pll_core through 1 logic cells"),
    (two_locks, "u_sync_pll_lock bit 0: 2 launching cells"),
    (lock_forgotten, "u_plls.u_pll_core.LOCK: a PLL lock output of the netlist not among the "
                     "routed asynchronous sources"),
]


def output(arguments: list[str], folder: Path = HERE) -> tuple[int, list[str]]:
    """Run the checker in a folder; return its exit status and its lines."""
    result = subprocess.run([sys.executable, str(CHECKER), *arguments], cwd=folder,
                            capture_output=True, text=True, timeout=600)
    return result.returncode, result.stdout.splitlines()


def run(arguments: list[str], folder: Path = HERE) -> tuple[int, list[str], list[str]]:
    """Run the checker in a folder; return its exit status, its FAIL lines and its ok lines."""
    returncode, lines = output(arguments, folder)
    return (returncode, [line[5:] for line in lines if line.startswith("FAIL ")],
            [line[5:] for line in lines if line.startswith("ok   ")])


def routed_again() -> list[tuple[bool, str]]:
    """Make every case again with generate.sh; (passed, failure text) per file."""
    with tempfile.TemporaryDirectory() as folder:
        try:
            result = subprocess.run(["bash", str(HERE / "generate.sh")], cwd=ROOT,
                                    env=dict(os.environ, CROSSING_CASES_OUT=folder),
                                    capture_output=True, text=True, timeout=900)
        except (OSError, subprocess.TimeoutExpired) as error:
            return [(False, f"generate.sh did not run: {error}")]
        if result.returncode != 0:
            tail = (result.stderr.strip().splitlines() or ["no output"])[-1]
            return [(False, f"generate.sh exited with {result.returncode}: {tail}")]
        outcome = []
        for case in CASES:
            for kind in ("netlist", "delays", "report"):
                name = f"{case}_{kind}.json"
                made = Path(folder) / name
                outcome.append((made.is_file() and
                                json.loads(made.read_text()) ==
                                json.loads((HERE / name).read_text()),
                                f"{name}: generate.sh makes another file than the committed one"))
        return outcome


def main() -> int:
    """Run every case; print one line per failed check and the totals."""
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--routed", action="store_true",
                        help="make the routed cases again and compare them first")
    args = parser.parse_args()
    passed = failed = 0

    def check(ok: bool, what: str) -> None:
        nonlocal passed, failed
        if ok:
            passed += 1
        else:
            failed += 1
            print(f"FAIL {what}")

    if args.routed:
        for equal, text in routed_again():
            check(equal, text)

    status, fails, _ = run(["bad_report.json"])
    check(status != 0, "bad_report.json: the checker passed")
    for text in SAME_PHASE:
        check(any(line.startswith(text) for line in fails), f"bad_report.json: no '{text}'")

    status, fails, oks = run(CASE)
    check(status != 0, "crossing case: the checker passed")
    for text in CROSSINGS:
        check(any(line.startswith(text) for line in fails), f"crossing case: no '{text}'")
    for first, second in INPUTS:
        check(any(first in line and second in line for line in fails),
              f"crossing case: no '{first}' with '{second}'")
    for text in [LUT_RAM_READ] + PORTS:
        check(any(line.startswith(text) for line in oks), f"crossing case: no passing '{text}'")

    # Naming the tied synchronizer takes exactly that failure away
    status, tied, _ = run(CASE + ["--tied", "u_tied"])
    check(status != 0 and len(tied) == len(fails) - 1 and
          not any(line.startswith("u_tied") for line in tied),
          f"crossing case with --tied u_tied: {len(tied)} failures, {len(fails) - 1} expected")

    # Each edit of the routed delays adds its own failure to those of the case
    original = json.loads((HERE / "crossing_case_delays.json").read_text())
    with tempfile.TemporaryDirectory() as folder:
        for edit, text in EDITS:
            delays = copy.deepcopy(original)
            edit(delays)
            name = f"{edit.__name__}_delays.json"
            (Path(folder) / name).write_text(json.dumps(delays))
            arguments = [str(HERE / "crossing_case_report.json"), "--delays", name,
                         "--netlist", str(HERE / "crossing_case_netlist.json"),
                         "--crossings-only"]
            status, edited, _ = run(arguments, Path(folder))
            check(status != 0 and any(line.startswith(text) for line in edited) and
                  not any(line.startswith(text) for line in fails),
                  f"{edit.__name__}: no '{text}', or the unedited case has it")

    # A FIFO without its decode register: the read cycles of the limit do not apply
    netlist = json.loads((HERE / "crossing_case_netlist.json").read_text())
    del netlist["modules"]["crossing_case"]["netnames"]["u_fifo.wr_part_at_rd_q"]
    text = "u_fifo: not two synchronizer stages and a decode register"
    with tempfile.TemporaryDirectory() as folder:
        (Path(folder) / "netlist.json").write_text(json.dumps(netlist))
        status, edited, _ = run([str(HERE / "crossing_case_report.json"), "--delays",
                                 str(HERE / "crossing_case_delays.json"), "--netlist",
                                 "netlist.json", "--crossings-only"], Path(folder))
        check(status != 0 and any(line.startswith(text) for line in edited) and
              not any(line.startswith(text) for line in fails),
              f"netlist without u_fifo.wr_part_at_rd_q: no '{text}', or the unedited case has it")

    # The PLL lock cases: every fault of lock_case.sv and nothing else fails, and lock_good.sv
    # passes whole
    status, fails, oks = run(["lock_case_report.json", "--delays", "lock_case_delays.json",
                              "--netlist", "lock_case_netlist.json", "--crossings-only"])
    check(status != 0, "lock case: the checker passed")
    for first, second in LOCK_FAULTS:
        check(any(first in line and second in line for line in fails),
              f"lock case: no '{first}' with '{second}'")
    for line in fails:
        check(any(first in line and second in line for first, second in LOCK_FAULTS),
              f"lock case: unexpected failure '{line}'")
    for text in LOCK_PASSES[:2]:
        check(any(line.startswith(text) for line in oks), f"lock case: no passing '{text}'")
    good = ["lock_good_report.json", "--delays", "lock_good_delays.json", "--netlist",
            "lock_good_netlist.json", "--crossings-only"]
    status, fails, oks = run(good)
    check(status == 0 and not fails, f"lock good case: {len(fails)} failures, none expected")
    for text in LOCK_PASSES:
        check(any(line.startswith(text) for line in oks), f"lock good case: no passing '{text}'")

    # Each edit of lock_good.sv's routed delays fails with its own line
    original = json.loads((HERE / "lock_good_delays.json").read_text())
    with tempfile.TemporaryDirectory() as folder:
        for edit, text in LOCK_EDITS:
            delays = copy.deepcopy(original)
            edit(delays)
            name = f"{edit.__name__}_delays.json"
            (Path(folder) / name).write_text(json.dumps(delays))
            arguments = [str(HERE / "lock_good_report.json"), "--delays", name,
                         "--netlist", str(HERE / "lock_good_netlist.json"), "--crossings-only"]
            status, edited, _ = run(arguments, Path(folder))
            check(status != 0 and any(line.startswith(text) for line in edited),
                  f"{edit.__name__}: no '{text}'")

    # The packet FIFO case: both instances are FIFOs, every listed fault fails, nothing else
    status, lines = output(PACKET)
    fails = [line[5:] for line in lines if line.startswith("FAIL ")]
    oks = [line[5:] for line in lines if line.startswith("ok   ")]
    check(status != 0, "packet case: the checker passed")
    check(PACKET_COUNT in lines, f"packet case: no '{PACKET_COUNT}'")
    for text in PACKET_FAULTS:
        check(any(line.startswith(text) for line in fails), f"packet case: no '{text}'")
    for line in fails:
        check(any(line.startswith(text) for text in PACKET_FAULTS),
              f"packet case: unexpected failure '{line}'")
    for text in PACKET_PASSES:
        check(any(line.startswith(text) for line in oks), f"packet case: no passing '{text}'")

    # A packet FIFO without its count decode register or its pointer add, or with one renamed:
    # the read cycles of the limit do not apply
    for instance, net, new in PACKET_NETLIST_EDITS:
        netlist = json.loads((HERE / "packet_case_netlist.json").read_text())
        what = f"netlist with {net} {'renamed' if new else 'removed'}"
        if not drop_net(netlist, net, new):
            check(False, f"{what}: packet_case_netlist.json has no {net}")
            continue
        text = NO_DECODE.format(instance)
        with tempfile.TemporaryDirectory() as folder:
            (Path(folder) / "netlist.json").write_text(json.dumps(netlist))
            status, edited, _ = run([str(HERE / "packet_case_report.json"), "--delays",
                                     str(HERE / "packet_case_delays.json"), "--netlist",
                                     "netlist.json", "--crossings-only"], Path(folder))
        check(status != 0 and any(line.startswith(text) for line in edited) and
              not any(line.startswith(text) for line in fails),
              f"{what}: no '{text}', or the unedited case has it")

    # The block RAM of the packet FIFO left out of the routed memories
    delays = json.loads((HERE / "packet_case_delays.json").read_text())
    delays["memories"] = [memory for memory in delays["memories"]
                          if not memory["cell"].startswith("u_packet_fifo.")]
    text = "u_packet_fifo (clk_a_i -> clk_b_i): no memory written on one clock"
    with tempfile.TemporaryDirectory() as folder:
        (Path(folder) / "delays.json").write_text(json.dumps(delays))
        status, edited, _ = run([str(HERE / "packet_case_report.json"), "--delays",
                                 "delays.json", "--netlist",
                                 str(HERE / "packet_case_netlist.json"), "--crossings-only"],
                                Path(folder))
    check(status != 0 and any(line.startswith(text) for line in edited) and
          not any(line.startswith(text) for line in fails),
          f"packet case without the block RAM: no '{text}', or the unedited case has it")

    # Options that cannot be judged fail
    status, fails, _ = run(["crossing_case_report.json", "--delays", "crossing_case_delays.json"])
    check(status != 0 and bool(fails), "--delays without --netlist passed")
    status, fails, _ = run(CASE[:1] + ["--delays", "missing.json", "--netlist",
                                       "crossing_case_netlist.json"])
    check(status != 0 and bool(fails), "a missing delays file passed")

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
