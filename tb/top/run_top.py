#!/usr/bin/env python3
# ------------------------------------------------------------------------------------------------
# run_top.py : build, run and check the top-level testbench
# ------------------------------------------------------------------------------------------------
"""Top-level testbench of surf_top (Specification, sections Data formats and Registers).

Usage::

    python3 tb/top/run_top.py --scenario NAME [--seed N] [--timeout SECONDS]
                              [--build-only | --check-only | --self-test]

NAME is short, resets, faults, replay_reset, replay_cut, replay_burst, replay_flood64,
host_rules, dead_clock or reset_lines (640 x 64 frames), full or full1 (640 x 480, detector
keypoints on four cameras or one), replay_flood (640 x 480, eight REPLAYs ahead of the four
cameras' lists of 800), a latency layout of the design review on four cameras (spread, band,
cluster, right_edge, corner, sparse_dense, sparse_tiling, lines), or rate (nine frames of 800
keypoints a camera at 60 frames a second, with the rates of top_rates.py).

The scenario's stimulus and expectations are generated into build/toptb/<scenario>/, the
Verilator model is built in build/toptb/obj_<scenario> (again only when a source or an option
changed), the simulation runs, and every packet in the trace is checked: pixel lines against
the frames (live and replayed, lost-line flags), records against the bit-exact model, one
record per list entry, LIST_DONE after the last record of its list, register replies and
events, the scenario's trigger-time rules, the pin values in reset and while idle (host_rules),
the wait of each live line at the outbound arbiter (short) and the range each wandering clock
took. The latency from each list end to its LIST_DONE is printed. One line per failed check,
then 'N passed, N failed'; the exit status is non-zero on any failure, a build error, a time-out
or a missing output.
"""

from __future__ import annotations

import argparse
import bisect
import fcntl
import hashlib
import math
import pathlib
import subprocess
import sys
import time
from dataclasses import dataclass, field
from typing import Callable, Optional

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))
sys.path.insert(0, str(ROOT / "tb" / "top"))

import scenarios                       # noqa: E402
import top_plan as tp                  # noqa: E402
import top_rates                       # noqa: E402

BUILD = ROOT / "build" / "toptb"
VERILATOR = "verilator"

# ================================================================================================
# Check accounting
# ================================================================================================
class Checks:
    """Counts checks and prints one line per failure."""

    def __init__(self, quiet: bool = False) -> None:
        self.passed = 0
        self.failed = 0
        self.quiet = quiet

    def check(self, condition: bool, message: str) -> bool:
        """Count one check; print ``message`` when it fails."""
        if condition:
            self.passed += 1
        else:
            self.failed += 1
            if not self.quiet:
                print(f"FAIL {message}")
        return condition

    def fail(self, message: str) -> None:
        """Count one failed check."""
        self.check(False, message)


# ================================================================================================
# Build and run
# ================================================================================================
def source_files() -> list[pathlib.Path]:
    """Design and testbench sources in compile order."""
    rtl = ROOT / "rtl"
    every = sorted(rtl.glob("*.sv"))
    packages = [rtl / "surf_pkg.sv"] + [p for p in every
                                         if p.name.endswith("_pkg.sv") and p.name != "surf_pkg.sv"]
    design = packages + [p for p in every if p not in packages]
    models = sorted((ROOT / "tb" / "prims").glob("*.sv")) + [
              ROOT / "tb" / "models" / "sdram_model.sv",
              ROOT / "tb" / "models" / "sdram_capture_check.sv",
              ROOT / "tb" / "models" / "sensor_model.sv",
              ROOT / "tb" / "models" / "bridge_model.sv"]
    bench = [ROOT / "tb" / "top" / name for name in ("drift_clock.sv", "clock_meter.sv",
                                                     "host_driver.sv", "tb_surf_top.sv")]
    return design + models + bench


def build(plan: tp.Plan, checks: Checks) -> Optional[pathlib.Path]:
    """Verilate and compile unless the stamp shows the same sources and options; runs that
    share the model wait for each other's build."""
    obj = BUILD / f"obj_{plan.build_name}"
    obj.mkdir(parents=True, exist_ok=True)
    with (obj / "build.lock").open("w") as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        return build_locked(plan, obj, checks)


def build_locked(plan: tp.Plan, obj: pathlib.Path, checks: Checks) -> Optional[pathlib.Path]:
    """The build itself, with the model's folder locked."""
    files = source_files()
    missing = [str(p) for p in files if not p.exists()]
    if missing:
        checks.fail(f"build: missing source {', '.join(missing)}")
        return None
    options = [f"-GFRAME_LINES={plan.frame_lines}", f"-GIMAGES={plan.images}",
               f"-GSDRAM_INIT_WAIT={plan.sdram_init_wait}"]
    command = [VERILATOR, "--binary", "--timing", "--timescale", "1ns/1ps", "-O3",
               "-CFLAGS", "-O2", "-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "tb_surf_top", "--Mdir", str(obj), "-o", "tb_surf_top",
               *options, *[str(p) for p in files]]
    digest = hashlib.sha256()
    digest.update(" ".join(command).encode())
    for path in files:
        digest.update(path.read_bytes())
    stamp = obj / "stamp.txt"
    binary = obj / "tb_surf_top"
    if binary.exists() and stamp.exists() and stamp.read_text().strip() == digest.hexdigest():
        print(f"build: {binary.relative_to(ROOT)} is up to date")
        return binary
    print(f"build: verilating {len(files)} files into {obj.relative_to(ROOT)}")
    started = time.time()
    log = obj / "verilate.log"
    with log.open("w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not binary.exists():
        errors = [line for line in log.read_text().splitlines() if "%Error" in line]
        for line in errors[:20]:
            print(f"  {line}")
        checks.fail(f"build: verilator exit {result.returncode}, see {log.relative_to(ROOT)}")
        return None
    stamp.write_text(digest.hexdigest() + "\n")
    print(f"build: done in {time.time() - started:.0f} s")
    return binary


def run(plan: tp.Plan, binary: pathlib.Path, timeout: float, checks: Checks,
        plusargs: Optional[list[str]] = None) -> bool:
    """Run the simulation; False on a crash or a time-out."""
    for name in ("trace.txt", "summary.txt", "sim.log", "meters.txt", "waits.txt"):
        (plan.directory / name).unlink(missing_ok=True)
    command = [str(binary), f"+dir={plan.directory}", f"+limit_ns={plan.limit_ns:.0f}",
               f"+meter_ns={plan.meter_ns:.0f}", *plan.plusargs, *(plusargs or [])]
    for name, (_, low, high, sweep, phase) in plan.clocks.items():
        command.append(f"+clock_{name}={low:.1f},{high:.1f},{sweep:.0f},{phase:.3f}")
    print(f"run: {' '.join(command)}")
    started = time.time()
    try:
        with (plan.directory / "sim.log").open("w") as handle:
            result = subprocess.run(command, cwd=plan.directory, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        checks.fail(f"run: time-out after {timeout:.0f} s of wall time")
        return False
    elapsed = time.time() - started
    print(f"run: {elapsed:.0f} s of wall time")
    (plan.directory / "wall_time.txt").write_text(f"{elapsed:.1f}\n")
    return checks.check(result.returncode == 0, f"run: simulator exit {result.returncode}")


# ================================================================================================
# Trace
# ================================================================================================
@dataclass
class Trace:
    """Everything the host driver recorded."""

    outbound: list[tuple[float, list[int]]] = field(default_factory=list)
    inbound: list[tuple[float, float, int, int, int]] = field(default_factory=list)
    commands: list[tuple[float, str]] = field(default_factory=list)
    timeouts: list[tuple[float, str]] = field(default_factory=list)
    faults: list[tuple[float, str]] = field(default_factory=list)
    cuts: list[tuple[float, str]] = field(default_factory=list)
    notes: list[tuple[float, str]] = field(default_factory=list)
    triggers: list[tuple[float, int]] = field(default_factory=list)

    def packets(self, kind: int) -> list[tuple[int, float, list[int]]]:
        """Outbound packets of one type with their position in the stream."""
        return [(n, t, w) for n, (t, w) in enumerate(self.outbound) if w[0] >> 24 == kind]

    def trigger_time(self, number: int) -> Optional[float]:
        """Time of trigger pulse ``number`` (from 0)."""
        for t, n in self.triggers:
            if n == number + 1:
                return t
        return None

    def triggers_before(self, moment: float) -> int:
        """Trigger pulses seen before ``moment``."""
        count = 0
        for t, n in self.triggers:
            if t <= moment:
                count = n
        return count

    def count_before(self, kind: int, moment: float) -> int:
        """Outbound packets of one type that arrived before ``moment``."""
        return sum(1 for t, w in self.outbound if t <= moment and w[0] >> 24 == kind)


def read_trace(path: pathlib.Path) -> Trace:
    """Parse trace.txt (format in host_driver.sv)."""
    trace = Trace()
    for line in path.read_text().splitlines():
        if not line:
            continue
        kind, rest = line[0], line[2:]
        if kind == "O":
            parts = rest.split()
            trace.outbound.append((float(parts[0]), [int(w, 16) for w in parts[1:]]))
        elif kind == "I":
            parts = rest.split()
            trace.inbound.append((float(parts[0]), float(parts[1]), int(parts[2]),
                                  int(parts[3], 16), int(parts[4], 16)))
        elif kind == "C":
            moment, _, text = rest.partition(" ")
            trace.commands.append((float(moment), text.strip()))
        elif kind == "T":
            moment, _, text = rest.partition(" ")
            trace.timeouts.append((float(moment), text.strip()))
        elif kind == "X":
            moment, _, text = rest.partition(" ")
            trace.faults.append((float(moment), text.strip()))
        elif kind == "P":
            moment, _, text = rest.partition(" ")
            trace.notes.append((float(moment), text.strip()))
        elif kind == "K":
            moment, _, text = rest.partition(" ")
            trace.cuts.append((float(moment), text.strip()))
        elif kind == "G":
            parts = rest.split()
            trace.triggers.append((float(parts[0]), int(parts[1])))
    return trace


# ================================================================================================
# Checks
# ================================================================================================
def check_run(plan: tp.Plan, trace: Trace, checks: Checks) -> None:
    """Simulation end, model violations, driver time-outs and bus faults."""
    summary_path = plan.directory / "summary.txt"
    summary: dict[str, str] = {}
    if checks.check(summary_path.exists(), "run: summary.txt missing"):
        for line in summary_path.read_text().splitlines():
            key, _, value = line.partition(" ")
            summary[key] = value
    checks.check(summary.get("end", "").startswith("finished"),
                 f"run: scenario did not finish ({summary.get('end', 'no end line')})")
    checks.check(summary.get("sdram_errors", "x") == "0",
                 f"run: SDRAM model counted {summary.get('sdram_errors', 'no')} violations")
    checks.check(summary.get("bridge_errors", "x") == "0",
                 f"run: bridge model counted {summary.get('bridge_errors', 'no')} violations")
    log = plan.directory / "sim.log"
    if log.exists():
        for line in log.read_text().splitlines():
            if line.startswith("FAIL") or "%Error" in line or "%Fatal" in line:
                checks.fail(f"simulation: {line.strip()}")
    for moment, text in trace.timeouts:
        checks.fail(f"host: time-out at {moment / 1e6:.3f} ms: {text}")
    for moment, text in trace.faults:
        checks.fail(f"bus: {text} at {moment / 1e6:.3f} ms")


def check_clocks(plan: tp.Plan, checks: Checks) -> list[str]:
    """Each wandering clock's measured window averages against its planned ppm band: inside it,
    and over at least 90 % of it once the run lasted a whole sweep. Returns one line a clock
    with the period range it took."""
    path = plan.directory / "summary.txt"
    lines = path.read_text().splitlines() if path.exists() else []
    found: dict[str, dict[str, str]] = {}
    end = 0.0
    for line in lines:
        words = line.split()
        if len(words) >= 3 and words[0] == "end":
            end = float(words[2])
        if len(words) >= 2 and words[0] == "clock":
            found[words[1]] = dict(zip(words[2::2], words[3::2]))
    report = []
    for name, (nominal, low, high, sweep, _) in plan.clocks.items():
        fields = found.get(name)
        if not checks.check(fields is not None, f"clock {name}: no measurement in summary.txt"):
            continue
        try:
            windows = int(fields["windows"])
            single = (float(fields["min"]), float(fields["max"]))
            window = (float(fields["window_min"]), float(fields["window_max"]))
            stops = int(fields["stops"])
        except (KeyError, ValueError):
            checks.fail(f"clock {name}: unreadable measurement {fields}")
            continue
        if not checks.check(windows > 0, f"clock {name}: no whole window of periods measured"):
            continue
        slowest = (nominal / window[1] - 1.0) * 1.0e6
        fastest = (nominal / window[0] - 1.0) * 1.0e6
        checks.check(low - 2.0 <= slowest and fastest <= high + 2.0,
                     f"clock {name}: window averages {slowest:+.1f} to {fastest:+.1f} ppm, "
                     f"outside the band {low:+.0f} to {high:+.0f} ppm")
        if end >= sweep:
            checks.check(fastest - slowest >= 0.9 * (high - low),
                         f"clock {name}: window averages {slowest:+.1f} to {fastest:+.1f} ppm "
                         f"cover less than 90 % of the band {low:+.0f} to {high:+.0f} ppm")
        report.append(f"clock {name}: {single[0]:.4f} to {single[1]:.4f} ns a period, "
                      f"{window[0]:.5f} to {window[1]:.5f} ns over windows of 1024 "
                      f"({slowest:+.1f} to {fastest:+.1f} ppm), {stops} stops")
    return report


def check_pixels(plan: tp.Plan, trace: Trace, checks: Checks) -> None:
    """PIXEL_LINE packets against the frames, lost-line flags, completeness and replays
    (Specification, section Data formats, Pixel line). Every line that arrives is compared
    pixel for pixel, those of a frame a fault or reset cuts too; a short line of the plan is
    completed with zero pixels (Specification, section Cameras, frame ring storage and SDRAM,
    Camera capture). A frame cut after line L brings exactly lines 0 to L-1."""
    live: dict[tuple[int, int], list[tuple[int, int, int]]] = {}
    replayed: dict[tuple[int, int], list[int]] = {}
    for _, moment, words in trace.packets(tp.PACKET_PIXEL_LINE):
        header, second = words[0], words[1]
        camera = (header >> 16) & 3
        line = header & 0xFFFF
        frame = second & 0xFFFF
        lost = (header >> 18) & 1
        replay = (header >> 19) & 1
        dropped = second >> 16
        key = (camera, frame)
        where = f"camera {camera} frame {frame} line {line}" + (" (replay)" if replay else "")
        if not checks.check(line < plan.frame_lines, f"pixel line {where}: line out of range"):
            continue
        if replay and ((camera, frame) in plan.cut_replays
                       or (frame == 0 and camera in {c for c, _ in plan.cut_replays})):
            continue
        if replay:
            replayed.setdefault(key, []).append(line)
        else:
            live.setdefault(key, []).append((line, lost, dropped))
        pixels = np.array(words[2:], dtype="<u4").view(np.uint8)
        expected = plan.image(camera, frame)[line].copy()
        if not replay and (camera, frame, line) in plan.zero_from:
            expected[plan.zero_from[(camera, frame, line)]:] = 0
        # a packet cut short (a run stopped by its time-out) is a failed check, not a crash
        if pixels.shape != expected.shape:
            checks.fail(f"pixel line {where}: {pixels.size} pixels, expected {expected.size}")
            continue
        differ = np.flatnonzero(pixels != expected)
        if len(differ):
            first = int(differ[0])
            checks.fail(f"pixel line {where}: {len(differ)} pixels differ, first at column "
                        f"{first} (0x{int(pixels[first]):02x}, expected "
                        f"0x{int(expected[first]):02x})")
        else:
            checks.passed += 1

    # lost-line flags, in arrival order
    for key, lines in sorted(live.items()):
        camera, frame = key
        next_line = 0
        missing = 0
        good = True
        for line, lost, dropped in lines:
            if line < next_line:
                checks.fail(f"pixel lines camera {camera} frame {frame}: line {line} after "
                            f"line {next_line - 1}")
                good = False
                continue
            missing += line - next_line
            next_line = line + 1
            if key in plan.disturbed or key in plan.flags_unchecked:
                continue
            if lost != (missing > 0) or dropped != missing:
                checks.fail(f"pixel lines camera {camera} frame {frame} line {line}: lost "
                            f"{lost} dropped {dropped}, {missing} lines missing before it")
                good = False
        if key in plan.disturbed:
            continue
        tail = plan.frame_lines - next_line
        if missing + tail and key not in plan.loss_allowed and key in plan.complete:
            checks.fail(f"pixel lines camera {camera} frame {frame}: {missing + tail} lines "
                        f"lost without a host stall")
            good = False
        if good:
            checks.passed += 1
    for key in sorted(plan.complete):
        checks.check(key in live, f"pixel lines camera {key[0]} frame {key[1]}: none arrived")
    for key, cut in sorted(plan.cut_at.items()):
        arrived = sorted(line for line, _, _ in live.get(key, []))
        missing = sorted(set(range(cut)) - set(arrived))
        extra = sorted(set(arrived) - set(range(cut)))
        checks.check(not missing and not extra,
                     f"pixel lines camera {key[0]} frame {key[1]}: {len(arrived)} live lines, "
                     f"lines 0 to {cut - 1} expected; missing {missing or 'none'}, beyond "
                     f"{extra[:8] or 'none'}")
    for key in sorted(plan.absent):
        checks.check(key not in live, f"pixel lines camera {key[0]} frame {key[1]}: "
                     f"{len(live.get(key, []))} live lines arrived, none expected")

    # replays
    for camera, frame, answered in plan.replays:
        lines = replayed.get((camera, frame & 0xFFFF), [])
        if answered:
            checks.check(sorted(lines) == list(range(plan.frame_lines)),
                         f"replay camera {camera} frame {frame}: {len(lines)} lines, "
                         f"{len(set(lines))} distinct, of {plan.frame_lines}")
        else:
            checks.check(not lines, f"replay camera {camera} frame {frame}: lines arrived "
                         f"for a frame not in the ring")
    asked = {(c, f & 0xFFFF) for c, f, _ in plan.replays}
    for key in replayed:
        checks.check(key in asked, f"replay lines camera {key[0]} frame {key[1]} not asked for")


def describe_difference(got: tuple[int, ...], want: tuple[int, ...]) -> str:
    """The first fields in which two records differ."""
    names = ["id/frame", "camera/flags/status/scale", "x16/y16", "angle/index"]
    parts = []
    for w in range(4):
        if got[w] != want[w]:
            parts.append(f"{names[w]} 0x{got[w]:08x} expected 0x{want[w]:08x}")
    got_bytes = np.array(got[4:], dtype="<u4").view(np.int8)
    want_bytes = np.array(want[4:], dtype="<u4").view(np.int8)
    differ = np.flatnonzero(got_bytes != want_bytes)
    if len(differ):
        worst = int(np.max(np.abs(got_bytes.astype(int) - want_bytes.astype(int))))
        parts.append(f"{len(differ)} descriptor bytes differ (largest by {worst})")
    return ", ".join(parts)


def check_records(plan: tp.Plan, trace: Trace, checks: Checks) -> dict[int, float]:
    """RECORD and LIST_DONE packets against the plan; returns each list's LIST_DONE time
    (Specification, section Data formats, Descriptor record and List done)."""
    owner: dict[tuple[int, int, int, int], tp.ListPlan] = {}
    for plan_list in plan.lists:
        for key in plan_list.expected:
            owner[key] = plan_list

    seen: dict[tuple[int, int, int, int], int] = {}
    last_record: dict[int, int] = {}
    received: dict[int, int] = {}
    for position, _, words in trace.packets(tp.PACKET_RECORD):
        record = tuple(words[1:])
        if not checks.check(words[0] == 0x02000014 and len(record) == 20,
                            f"record header 0x{words[0]:08x}"):
            continue
        camera = record[1] & 0xFF
        frame = record[0] >> 16
        index = record[3] >> 16
        identifier = record[0] & 0xFFFF
        key = (camera, frame, index, identifier)
        where = f"record camera {camera} frame {frame} index {index} id {identifier}"
        if key not in owner:
            checks.fail(f"{where}: no list asked for it (status "
                        f"{bx_status(record[1] >> 16 & 0xFF)})")
            continue
        if key in seen:
            checks.fail(f"{where}: sent twice")
            continue
        seen[key] = position
        plan_list = owner[key]
        last_record[plan_list.number] = max(last_record.get(plan_list.number, -1), position)
        received[plan_list.number] = received.get(plan_list.number, 0) + 1
        alternatives = plan_list.expected[key]
        if record in alternatives:
            checks.passed += 1
        else:
            status = bx_status(record[1] >> 16 & 0xFF)
            checks.fail(f"{where} (list {plan_list.number}, status {status}): "
                        f"{describe_difference(record, alternatives[0])}")

    # one record per entry
    for plan_list in plan.lists:
        count = received.get(plan_list.number, 0)
        if plan_list.lossy or (plan_list.optional and count == 0):
            checks.passed += 1
            continue
        checks.check(count == plan_list.entries,
                     f"list {plan_list.number} (camera {plan_list.camera} frame "
                     f"{plan_list.frame}): {count} of {plan_list.entries} records")

    # LIST_DONE after the last record of its list, with the count
    done_time: dict[int, float] = {}
    plan.done_position = {}
    dones: dict[tuple[int, int], list[tuple[int, float, int]]] = {}
    for position, moment, words in trace.packets(tp.PACKET_LIST_DONE):
        camera = (words[0] >> 16) & 3
        dones.setdefault((camera, words[1] & 0xFFFF), []).append((position, moment,
                                                                   words[0] & 0xFFFF))
    by_key: dict[tuple[int, int], list[tp.ListPlan]] = {}
    for plan_list in plan.lists:
        by_key.setdefault((plan_list.camera, plan_list.frame & 0xFFFF), []).append(plan_list)
    for key, lists in by_key.items():
        found = sorted(dones.get(key, []))
        wanted = sorted(lists, key=lambda p: last_record.get(p.number, -1))
        needed = [p for p in wanted if not (p.optional and received.get(p.number, 0) == 0)]
        if any(p.lossy for p in lists) and len(found) < len(needed):
            needed = [p for p in needed if not p.lossy]
        if not checks.check(len(found) == len(needed),
                            f"LIST_DONE camera {key[0]} frame {key[1]}: {len(found)} for "
                            f"{len(needed)} lists"):
            continue
        for plan_list, (position, moment, count) in zip(needed, found):
            ok = count == plan_list.entries and position > last_record.get(plan_list.number, -1)
            checks.check(ok, f"LIST_DONE of list {plan_list.number} (camera {key[0]} frame "
                             f"{key[1]}): count {count} of {plan_list.entries}, "
                             f"{'after' if ok else 'not after'} its last record")
            done_time[plan_list.number] = moment
            plan.done_position[plan_list.number] = position
    for key in dones:
        checks.check(key in by_key, f"LIST_DONE camera {key[0]} frame {key[1]}: no such list")
    return done_time


def bx_status(code: int) -> str:
    """Name of a status code."""
    from model import surf_bitexact as bx
    return bx.STATUS_NAMES.get(code, f"0x{code:02x}")


def list_ends(plan: tp.Plan, trace: Trace, checks: Checks) -> dict[int, float]:
    """Time at the pins of the last word of each LIST packet."""
    lists = [entry for entry in trace.inbound if entry[3] >> 24 == tp.PACKET_LIST]
    ends: dict[int, float] = {}
    checks.check(len(lists) == len(plan.lists),
                 f"inbound: {len(lists)} LIST packets crossed the bus, {len(plan.lists)} sent")
    for plan_list, (_, end, words, header, frame) in zip(plan.lists, lists):
        expected_header = (tp.PACKET_LIST << 24) | (plan_list.camera << 16) | plan_list.entries
        checks.check(header == expected_header and frame == plan_list.frame & 0xFFFF
                     and words == 2 + 2 * plan_list.delivered,
                     f"inbound list {plan_list.number}: header 0x{header:08x} frame {frame} "
                     f"{words} words")
        ends[plan_list.number] = end
    return ends


def report_latency(plan: tp.Plan, ends: dict[int, float], done_time: dict[int, float],
                   checks: Checks) -> dict[int, float]:
    """Latency from each list end to its LIST_DONE, in clk_core cycles and ms."""
    latency: dict[int, float] = {}
    if not checks.quiet:
        print("latency: list end at the bridge pins to LIST_DONE at the bridge pins")
    for plan_list in plan.lists:
        if plan_list.number not in ends or plan_list.number not in done_time:
            continue
        nanoseconds = done_time[plan_list.number] - ends[plan_list.number]
        latency[plan_list.number] = nanoseconds
        cycles = nanoseconds * tp.CORE_MHZ / 1000.0
        if not checks.quiet:
                print(f"  list {plan_list.number:2d} camera {plan_list.camera} frame "
                  f"{plan_list.frame:5d} {plan_list.disposition:9s} {plan_list.entries:4d} "
                  f"entries: {cycles:10.0f} cycles {nanoseconds / 1e6:7.3f} ms")
        checks.check(nanoseconds / 1e6 <= tp.LATENCY_LIMIT_MS,
                     f"list {plan_list.number}: latency {nanoseconds / 1e6:.3f} ms above "
                     f"{tp.LATENCY_LIMIT_MS} ms")
    return latency


def check_registers(plan: tp.Plan, trace: Trace, checks: Checks) -> None:
    """REG_DATA replies in order against the plan's reads (Specification, section
    Registers)."""
    issued = [moment for moment, text in trace.commands if text.startswith("reg_read")]
    replies = trace.packets(tp.PACKET_REG_DATA)
    position = 0
    for number, read in enumerate(plan.reads):
        label = f"register read {number} {read.label} (0x{read.address:03x})"
        if position >= len(replies) or (replies[position][2][0] & 0xFFFF) != read.address:
            if not read.optional:
                checks.fail(f"{label}: no reply")
            else:
                checks.passed += 1
            continue
        _, moment, words = replies[position]
        position += 1
        context = tp.ReadContext(issued[number] if number < len(issued) else 0.0, moment, trace)
        problem = read.check(words[1], context)
        checks.check(problem is None, f"{label}: {problem}")
    checks.check(position == len(replies),
                 f"register replies: {len(replies) - position} more than reads")


def check_events(plan: tp.Plan, trace: Trace, checks: Checks) -> None:
    """EVENT packets: each expected one arrived, no other arrived (Specification, section
    Data formats, Replay and events)."""
    events = [(moment, (words[0] >> 16) & 3, words[0] & 0xFF, words[1] & 0xFFFF)
              for _, moment, words in trace.packets(tp.PACKET_EVENT)]
    used = [False] * len(events)
    for expected in plan.events:
        start, stop = 0.0, float("inf")
        window = ""
        if expected.after_trigger is not None:
            reference = trace.trigger_time(expected.after_trigger)
            if reference is None:
                checks.fail(f"event {tp.EVENT_NAMES[expected.code]} camera {expected.camera}: "
                            f"trigger {expected.after_trigger} never came")
                continue
            start = reference + expected.not_before_ns
            if expected.within_ns is not None:
                stop = reference + expected.within_ns
                window = (f" between {start / 1e6:.3f} and {stop / 1e6:.3f} ms")
        hit = None
        for n, (moment, camera, code, frame) in enumerate(events):
            if code != expected.code or camera != expected.camera:
                continue
            if expected.frame is not None and frame != expected.frame & 0xFFFF:
                continue
            if start <= moment <= stop:
                hit = n
                break
        if checks.check(hit is not None, f"event {tp.EVENT_NAMES[expected.code]} camera "
                        f"{expected.camera}: missing{window} ({expected.label})"):
            used[hit] = True
            for n, (moment, camera, code, frame) in enumerate(events):
                if code == expected.code and camera == expected.camera and (
                        expected.frame is None or frame == expected.frame & 0xFFFF):
                    used[n] = True
    for n, (moment, camera, code, frame) in enumerate(events):
        tolerated = {(code, camera), (code, None)} & plan.tolerated_events
        if not used[n] and not tolerated:
            checks.fail(f"event {tp.EVENT_NAMES.get(code, hex(code))} camera {camera} frame "
                        f"{frame} at {moment / 1e6:.3f} ms not expected")


def check_fetch_in_flight(plan: tp.Plan, trace: Trace, checks: Checks) -> None:
    """The first lane resets of the plan found fetch requests under way (the case of a stale
    word shifting the next job's rows)."""
    resets = [(moment, text) for moment, text in trace.notes if "fetch requests outstanding"
              in text]
    for number in range(plan.fetch_in_flight):
        if not checks.check(number < len(resets), f"lane reset {number}: none seen"):
            continue
        moment, text = resets[number]
        pending = int(text.split(" with ")[1].split()[0])
        checks.check(pending > 0, f"lane reset {number} at {moment / 1e6:.3f} ms found no fetch "
                                  f"under way ({text})")


def check_trace_rules(plan: tp.Plan, trace: Trace, checks: Checks) -> None:
    """The scenario's checks of the whole trace (trigger times and the like)."""
    for label, rule in plan.trace_checks:
        problem = rule(trace)
        checks.check(problem is None, f"{label}: {problem}")


def check_line_wait(plan: tp.Plan, trace: Trace, checks: Checks) -> list[str]:
    """Live line wait at the outbound arbiter (Specification, section Host link, Outbound
    arbitration), from the testbench's waits.txt: each packet a camera's packet gate offers at
    the arbiter (the clk_ft edge that loads its first word into the gate's output register,
    which drives the arbiter's line_valid_i) is matched with the pixel clock edge t0 that took
    its line's last pixel at the pins (the latest one of that camera and line number before
    it). A line is free when no earlier packet of the camera was still at or before the arbiter
    at t0 (each one's last word taken, or the packet dropped by a clk_ft reset); each free
    line is checked against the bound, one pixel clock period (t1 - t0, t1 the next pixel clock
    edge, which writes the last word) and seven clk_ft cycles, and 12 clk_ft cycles, with the
    clk_ft period that ends at the offer; and against the testbench's sharper form, at most
    six clk_ft cycles after t1: in a simulation without wire delays the first synchronizer
    stage takes the packet count at the first clk_ft edge after t1, and the bound's seventh
    edge is the crossing's second edge in the device (0.01 ns allowed for edge times rounded to
    1 ps). A line queued behind an earlier line of its camera is not free: the chain of the
    bound does not start until that line has left, so its wait is reported, not held to the
    bound; its t0 must lie inside a bridge stall of the scenario (host driver commands 'stall N',
    'stall_on' to 'stall_off'), the one cause that may hold a camera's line at the arbiter for
    a line period. The 12 clk_ft cycles hold at 24 MHz: a line whose pixel clock stopped after
    its last pixel (t1 - t0 beyond the clock's band) is held to the bound only. A short line,
    completed with zero pixels by the capture, is not the bound's chain and is reported apart.
    Returns the report lines."""
    if plan.line_wait_cycles == 0:
        return []
    stalls: list[tuple[float, float]] = []
    for moment, text in trace.commands:
        words = text.split()
        if words and words[0] == "stall" and len(words) == 2:
            stalls.append((moment, moment + float(words[1])))
        elif words and words[0] == "stall_on":
            stalls.append((moment, float("inf")))
        elif words and words[0] == "stall_off" and stalls and stalls[-1][1] == float("inf"):
            stalls[-1] = (stalls[-1][0], moment)
    path = plan.directory / "waits.txt"
    if not checks.check(path.exists(), "line wait: waits.txt missing"):
        return []
    ends: dict[int, list[tuple[int, int, float, float]]] = {}
    offers: dict[int, list[tuple[float, float, int]]] = {}
    closes: dict[int, list[float]] = {}     # last word taken or packet dropped
    for text in path.read_text().splitlines():
        words = text.split()
        try:
            if words[0] == "E" and len(words) == 6:
                ends.setdefault(int(words[1]), []).append((int(words[2]), int(words[3]),
                                                           float(words[4]), float(words[5])))
            elif words[0] == "O" and len(words) == 5:
                offers.setdefault(int(words[1]), []).append((float(words[2]), float(words[3]),
                                                             int(words[4], 16)))
            elif words[0] in ("D", "C") and len(words) == 3:
                closes.setdefault(int(words[1]), []).append(float(words[2]))
            else:
                checks.fail(f"line wait: unparsed line '{text}'")
        except (IndexError, ValueError):
            checks.fail(f"line wait: unparsed line '{text}'")
    limit = plan.line_wait_cycles
    free: list[tuple[float, float, int, int, float, float]] = []   # wait, cycles, camera, ...
    queued: list[tuple[float, int, int, float]] = []
    padded: list[tuple[float, int, int, float]] = []
    held: list[tuple[float, int, int, float]] = []
    edges_after: dict[int, int] = {}
    for camera in range(4):
        nominal, low, _, _, _ = plan.clocks[f"pix{camera}"]
        slowest = nominal / (1.0 + low * 1.0e-6) + 0.002
        offered = sorted(moment for moment, _, _ in offers.get(camera, []))
        closed = sorted(closes.get(camera, []))
        for moment, period, header in offers.get(camera, []):
            line = header & 0xFFFF
            where = f"line wait camera {camera} line {line} offered at {moment / 1e6:.6f} ms"
            if header >> 24 != tp.PACKET_PIXEL_LINE or (header >> 16) & 3 != camera \
                    or (header >> 19) & 1:
                checks.fail(f"{where}: header 0x{header:08x} is not a live line of the camera")
                continue
            found = [(count, t0, t1) for n, count, t0, t1 in ends.get(camera, [])
                     if n == line and t1 <= moment]
            if not found:
                checks.fail(f"{where}: no pixel clock edge took its last pixel before")
                continue
            count, t0, t1 = found[-1]
            wait = moment - t0
            if count != tp.FRAME_WIDTH:
                padded.append((wait, camera, line, t0))
                continue
            # packets of the camera offered before t0 and not closed by t0
            if bisect.bisect_left(offered, t0) > bisect.bisect_right(closed, t0):
                stalled = any(start <= t0 <= end for start, end in stalls)
                checks.check(stalled, f"{where}: {wait / 1e3:.3f} us after the edge at "
                                      f"{t0 / 1e6:.6f} ms that took its last pixel, queued "
                                      f"behind an earlier line of the camera with the bridge "
                                      f"not stalled")
                queued.append((wait, camera, line, t0))
                continue
            if period <= 0.0:
                checks.fail(f"{where}: no clk_ft period measured")
                continue
            running = t1 - t0 <= slowest
            bound = (t1 - t0) + limit * period
            ceiling = tp.LINE_WAIT_LIMIT_FT_CYCLES * period if running else float("inf")
            sharper = (t1 - t0) + (limit - 1) * period + 0.01
            cycles = wait / period
            after = math.ceil((moment - t1) / period - 0.001)
            edges_after[after] = edges_after.get(after, 0) + 1
            if running:
                free.append((wait, cycles, camera, line, t0, bound))
            else:
                held.append((wait, camera, line, t0))
            broken = ([f"bound {bound:.3f} ns"] if wait > bound else []) \
                + ([f"{ceiling:.3f} ns"] if wait > ceiling else []) \
                + ([f"simulation's {sharper:.3f} ns"] if wait > sharper else [])
            checks.check(not broken,
                         f"{where}: above {' and '.join(broken)}: "
                         f"{wait:.3f} ns ({cycles:.2f} clk_ft cycles) after the edge "
                         f"at {t0 / 1e6:.6f} ms that took its last pixel, {after} clk_ft edges "
                         f"after the next one; bound {bound:.3f} ns (pixel clock period "
                         f"{t1 - t0:.3f} ns and {limit} clk_ft cycles of {period:.4f} ns) and "
                         f"{ceiling:.3f} ns ({tp.LINE_WAIT_LIMIT_FT_CYCLES} clk_ft cycles), "
                         f"{sharper:.3f} ns in simulation ({limit - 1} clk_ft cycles after the "
                         f"next edge)")
    if not checks.check(bool(free), "line wait: no free live line measured"):
        return []
    worst = max(free)
    report = [f"line wait: {len(free)} free live lines, largest {worst[0]:.3f} ns "
              f"({worst[1]:.2f} clk_ft cycles) camera {worst[2]} line {worst[3]} at "
              f"{worst[4] / 1e6:.6f} ms, bound {worst[5]:.3f} ns; smallest "
              f"{min(free)[0]:.3f} ns; offered at clk_ft edge "
              + ", ".join(f"{k} after the write edge: {n} lines"
                          for k, n in sorted(edges_after.items()))]
    if held:
        longest = max(held)
        report.append(f"line wait: {len(held)} more free live lines whose pixel clock stopped "
                      f"after the last pixel, held to the bound but not to 12 clk_ft cycles: "
                      f"largest {longest[0] / 1e3:.3f} us camera {longest[1]} line "
                      f"{longest[2]} at {longest[3] / 1e6:.6f} ms")
    if padded:
        longest = max(padded)
        report.append(f"line wait: {len(padded)} short lines completed with zero pixels by the "
                      f"capture, not held to the bound: largest {longest[0] / 1e3:.3f} us "
                      f"camera {longest[1]} line {longest[2]} at {longest[3] / 1e6:.6f} ms")
    if queued:
        longest = max(queued)
        report.append(f"line wait: {len(queued)} live lines queued behind an earlier line of "
                      f"their camera in a bridge stall, not held to the bound: largest "
                      f"{longest[0] / 1e3:.3f} us camera {longest[1]} line {longest[2]} at "
                      f"{longest[3] / 1e6:.6f} ms")
    return report


def check_pins(plan: tp.Plan, checks: Checks) -> list[str]:
    """Pin values in each reset, while idle and always, as the testbench sampled them in
    pins.txt, against the Interface specification, section Pins: every rule sampled at least
    once in each phase the plan asks for, with no failure; each domain's resets seen as often as
    planned; every trigger pulse 110 clk_core cycles long. Returns a summary line a phase."""
    if not plan.pin_resets:
        return []
    path = plan.directory / "pins.txt"
    if not checks.check(path.exists(), "pins: pins.txt missing"):
        return []
    samples: dict[tuple[str, str], tuple[int, int]] = {}
    first: dict[tuple[str, str], list[str]] = {}
    resets: dict[str, list[tuple[float, float, int]]] = {}
    pulses: Optional[tuple[int, int, int]] = None
    for line in path.read_text().splitlines():
        words = line.split()
        try:
            if words[0] == "S":
                samples[(words[1], words[2])] = (int(words[3]), int(words[4]))
            elif words[0] == "B":
                first.setdefault((words[1], words[2]), []).append(
                    f"{float(words[3]) / 1e6:.4f} ms value 0x{words[4]}")
            elif words[0] == "R":
                resets.setdefault(words[1], []).append((float(words[3]), float(words[4]),
                                                        int(words[5])))
            elif words[0] == "W":
                pulses = (int(words[1]), int(words[2]), int(words[3]))
            else:
                checks.fail(f"pins: unparsed line '{line}'")
        except (IndexError, ValueError):
            checks.fail(f"pins: unparsed line '{line}'")
    # a board reset ends with the captures a few pixel clocks behind clk_core, which the pin
    # monitor takes as a capture reset too: 'pix' counts at least the planned camera resets
    for domain, count in plan.pin_resets.items():
        seen = resets.get(domain, [])
        enough = len(seen) >= count if domain == "pix" else len(seen) == count
        checks.check(enough and all(taken > 0 for _, _, taken in seen),
                     f"pins: {len(seen)} resets of {domain} sampled, {count} planned")
    phases = {"always"} | set(plan.pin_resets) | ({"idle"} if plan.pin_idle else set())
    for phase in sorted(phases):
        rules = [rule for rule, where in PIN_RULES if where == phase]
        for rule in rules:
            taken, failed = samples.get((rule, phase), (0, 0))
            if not checks.check(taken > 0, f"pins: {rule} never sampled in phase {phase}"):
                continue
            checks.check(failed == 0, f"pins: {rule} in phase {phase} failed {failed} of "
                                      f"{taken} samples, first at "
                                      f"{', '.join(first.get((rule, phase), []))}")
    for rule, phase in samples:
        checks.check((rule, phase) in PIN_RULES, f"pins: rule {rule} phase {phase} not known")
    if checks.check(pulses is not None and pulses[0] > 0, "pins: no trigger pulse measured"):
        checks.check(pulses[1] == TRIGGER_PULSE_CYCLES and pulses[2] == TRIGGER_PULSE_CYCLES,
                     f"pins: {pulses[0]} trigger pulses of {pulses[1]} to {pulses[2]} clk_core "
                     f"cycles, expected {TRIGGER_PULSE_CYCLES}")
    report = []
    for phase in sorted(phases):
        taken = sum(n for (rule, where), (n, _) in samples.items() if where == phase)
        failed = sum(f for (rule, where), (_, f) in samples.items() if where == phase)
        report.append(f"pins: phase {phase}, {taken} samples, {failed} failed")
    for domain, seen in sorted(resets.items()):
        spans = ", ".join(f"{a / 1e6:.4f}-{b / 1e6:.4f} ms" for a, b, _ in seen)
        report.append(f"pins: resets of {domain} sampled at {spans}")
    if pulses is not None:
        report.append(f"pins: {pulses[0]} trigger pulses of {pulses[1]} to {pulses[2]} clk_core "
                      f"cycles")
    return report


# The rules of the pin monitor in tb_surf_top.sv, by phase: 'core', 'sdr', 'ft' while that
# domain is in reset, 'pix' while a capture is in reset and clk_core is not, 'idle' in the
# scenario's idle window, 'always' (Interface specification, section Pins)
PIN_RULES = {
    ("led_o[1]=0", "core"), ("led_o[2]=0", "core"), ("led_o[3]=0", "core"),
    ("cam_trigger_o=0", "core"), ("cam_reset_n_o=0", "core"),
    ("cam_reset_n_o=1", "pix"),
    ("sdram_cke_o=0", "sdr"), ("sdram_command=NOP", "sdr"), ("sdram_dqm_o=0", "sdr"),
    ("sdram_dq_io=released", "sdr"), ("sdram_clk_o=!clk_sdr", "sdr"),
    ("ft_wr_n_o=1", "ft"), ("ft_rd_n_o=1", "ft"), ("ft_oe_n_o=1", "ft"),
    ("ft_data_io,ft_be_io=released", "ft"),
    ("led_o[0]=1", "idle"), ("led_o[1]=1", "idle"), ("led_o[2]=0", "idle"),
    ("led_o[3]=0", "idle"), ("cam_trigger_o=0", "idle"), ("cam_reset_n_o=1", "idle"),
    ("sdram_cke_o=1", "idle"), ("sdram_command=NOP|REFRESH|PRECHARGE", "idle"),
    ("sdram_dqm_o=0", "idle"), ("sdram_dq_io=released", "idle"),
    ("sdram_clk_o=!clk_sdr", "idle"),
    ("ft_wr_n_o=1", "idle"), ("ft_rd_n_o=1", "idle"), ("ft_oe_n_o=1", "idle"),
    ("ft_data_io,ft_be_io=driven", "idle"), ("ft_be_io=1111", "idle"),
    ("cam_standby_o=0", "always"), ("cam_scl_io=1", "always"), ("cam_sda_io=1", "always"),
    ("ft_siwu_n_o=1", "always"), ("ft_reset_n_o=1", "always"), ("ft_wakeup_n_io=1", "always"),
    ("sdram_cs_n_o=0", "always"), ("sdram_a_o[11]=0", "always"), ("sdram_dqm_o=0|F", "always"),
}
TRIGGER_PULSE_CYCLES = 110     # 1 us at 110 MHz (Interface specification, section Pins)


def check(plan: tp.Plan, checks: Checks) -> None:
    """Every check of one run."""
    trace_path = plan.directory / "trace.txt"
    if not checks.check(trace_path.exists(), "run: trace.txt missing"):
        return
    trace = read_trace(trace_path)
    check_run(plan, trace, checks)
    check_pixels(plan, trace, checks)
    done_time = check_records(plan, trace, checks)
    ends = list_ends(plan, trace, checks)
    plan.latency = report_latency(plan, ends, done_time, checks)
    check_registers(plan, trace, checks)
    check_events(plan, trace, checks)
    check_fetch_in_flight(plan, trace, checks)
    check_trace_rules(plan, trace, checks)
    wait_report = check_line_wait(plan, trace, checks)
    pin_report = check_pins(plan, checks)
    clocks = check_clocks(plan, checks)
    rates = top_rates.report(plan, trace, checks) if plan.rate_layouts else []
    outbound = len(trace.outbound)
    if checks.quiet:
        return
    for moment, text in trace.notes:
        print(f"trace: {text} at {moment / 1e6:.3f} ms")
    for moment, text in trace.cuts:
        print(f"trace: {text} at {moment / 1e6:.3f} ms")
    print(f"trace: {outbound} packets out, {len(trace.inbound)} in, "
          f"{len(trace.triggers)} triggers, last packet at "
          f"{(trace.outbound[-1][0] if outbound else 0.0) / 1e6:.3f} ms")
    for line in rates:
        print(line)
    for line in wait_report:
        print(line)
    for line in pin_report:
        print(line)
    for line in clocks:
        print(line)


# ================================================================================================
# Checker self-test
# ================================================================================================
def mutations(plan: tp.Plan) -> list[tuple[str, Callable[[tp.Plan], None]]]:
    """Wrong expectations that the checks of the last run must each catch once."""
    def pixel(p: tp.Plan) -> None:
        camera, frame = sorted(p.complete)[0]
        p.image(camera, frame)[p.frame_lines // 2, 100] ^= 0x01

    def record(p: tp.Plan) -> None:
        for plan_list in p.lists:
            if plan_list.disposition == "accept":
                key = next(iter(plan_list.expected))
                words = list(plan_list.expected[key][0])
                words[10] ^= 0x00000100
                plan_list.expected[key] = [tuple(words)]
                return

    def entry(p: tp.Plan) -> None:
        plan_list = p.lists[0]
        del plan_list.expected[next(iter(plan_list.expected))]

    def count(p: tp.Plan) -> None:
        p.lists[0].keypoints = p.lists[0].keypoints.subset(np.arange(len(p.lists[0].keypoints)
                                                                     - 1))

    def register(p: tp.Plan) -> None:
        read = p.reads[0]
        original = read.check
        read.check = lambda value, context: original(value ^ 1, context)

    def event(p: tp.Plan) -> None:
        p.expect_event(tp.EVENT_FRAME_DROPPED, 3, 0xBEEF, "planted")

    def loss(p: tp.Plan) -> None:
        p.frame_lines += 1
        p.loss_allowed.clear()

    def clock(p: tp.Plan) -> None:
        nominal, low, high, sweep, phase = p.clocks["ft"]
        p.clocks["ft"] = (nominal, low / 2.0, high / 2.0, sweep, phase)

    def wander(p: tp.Plan) -> None:
        nominal, _, _, sweep, phase = p.clocks["pix1"]
        p.clocks["pix1"] = (nominal, -400.0, 400.0, sweep, phase)

    def absent(p: tp.Plan) -> None:
        p.absent.add(sorted(p.complete)[0])

    def cut(p: tp.Plan) -> None:
        key = sorted(p.cut_at)[0]
        p.cut_at[key] += 1

    def disturbed_pixel(p: tp.Plan) -> None:
        camera, frame = sorted(p.disturbed | set(p.cut_at))[0]
        p.image(camera, frame)[0, 7] ^= 0x10

    def trace_rule(p: tp.Plan) -> None:
        label, _ = p.trace_checks[0]
        p.trace_checks[0] = (label, lambda trace: "planted")

    def early_event(p: tp.Plan) -> None:
        timed = next(e for e in p.events if e.not_before_ns > 0.0)
        timed.within_ns = timed.not_before_ns
        timed.not_before_ns = 0.0

    def cut_replay(p: tp.Plan) -> None:
        for camera, frame in p.cut_replays:
            p.image(camera, frame)[:, 5] ^= 0x40

    def pin_reset(p: tp.Plan) -> None:
        p.pin_resets["sdr"] += 1

    def line_wait(p: tp.Plan) -> None:
        p.line_wait_cycles -= 1

    found = [("pixel", pixel), ("record", record), ("entry", entry), ("count", count),
             ("register", register), ("event", event), ("loss", loss), ("clock", clock),
             ("wander", wander)]
    if plan.absent:
        found.append(("absent", absent))
    if plan.cut_at:
        found.append(("cut", cut))
    if plan.disturbed or plan.cut_at:
        found.append(("disturbed pixel", disturbed_pixel))
    if plan.trace_checks:
        found.append(("trace", trace_rule))
    if plan.cut_replays:
        found.append(("cut replay", cut_replay))
    if any(e.not_before_ns > 0.0 for e in plan.events):
        found.append(("early event", early_event))
    if plan.pin_resets:
        found.append(("pin reset", pin_reset))
    if plan.line_wait_cycles:
        found.append(("line wait", line_wait))
    return found + (top_rates.mutations(plan) if plan.rate_layouts else [])


def self_test(scenario: str, directory: pathlib.Path, seed: int) -> int:
    """Check the last run again with each planted wrong expectation; each must add failures."""
    baseline = Checks(quiet=True)
    plan = scenarios.SCENARIOS[scenario](directory, seed)
    check(plan, baseline)
    result = Checks()
    for name, mutate in mutations(plan):
        plan = scenarios.SCENARIOS[scenario](directory, seed)
        mutate(plan)
        mutated = Checks(quiet=True)
        check(plan, mutated)
        added = mutated.failed - baseline.failed
        result.check(added > 0, f"self-test: planted {name} error not caught")
        print(f"self-test: planted {name} error adds {added} failed checks")
    print(f"{result.passed} passed, {result.failed} failed")
    return 1 if result.failed else 0


# ================================================================================================
# Main
# ================================================================================================
def main(argv: Optional[list[str]] = None) -> int:
    """Generate, build, run and check one scenario."""
    parser = argparse.ArgumentParser(description="top-level testbench of surf_top")
    parser.add_argument("--scenario", required=True, choices=sorted(scenarios.SCENARIOS))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=float, default=1500.0, help="wall-time limit, s")
    parser.add_argument("--build-only", action="store_true")
    parser.add_argument("--check-only", action="store_true",
                        help="check the outputs of the last run again")
    parser.add_argument("--self-test", action="store_true",
                        help="plant wrong expectations and show that the checks of the last "
                             "run catch each")
    parser.add_argument("--sdram-corner", choices=("toh", "tac"),
                        help="SDRAM read timing corner of the I/O budget (sdram_capture_check); "
                             "the run goes to build/toptb/<scenario>_<corner>")
    parser.add_argument("--sdram-data-out", type=float,
                        help="SDRAM data-out delay in ns instead of the corner's")
    args = parser.parse_args(argv)

    plusargs = []
    directory = BUILD / args.scenario
    if args.sdram_corner:
        plusargs.append(f"+sdram_corner={args.sdram_corner}")
        directory = BUILD / f"{args.scenario}_{args.sdram_corner}"
    if args.sdram_data_out is not None:
        plusargs.append(f"+sdram_data_out_ns={args.sdram_data_out:.3f}")
        directory = directory.with_name(f"{directory.name}_out{args.sdram_data_out:.2f}")
    if args.self_test:
        return self_test(args.scenario, directory, args.seed)
    directory.mkdir(parents=True, exist_ok=True)
    print(f"scenario {args.scenario}, seed {args.seed}")

    started = time.time()
    checks = Checks()
    plan = scenarios.SCENARIOS[args.scenario](directory, args.seed)
    plan.write_files()
    print(f"plan: {len(plan.lists)} lists, {len(plan.reads)} register reads, "
          f"{len(plan.commands)} commands, generated in {time.time() - started:.0f} s")
    for note in plan.notes:
        print(f"plan: {note}")

    if not args.check_only:
        binary = build(plan, checks)
        if binary is None or args.build_only:
            print(f"{checks.passed} passed, {checks.failed} failed")
            return 1 if checks.failed else 0
        run(plan, binary, args.timeout, checks, plusargs)
    check(plan, checks)
    print(f"{checks.passed} passed, {checks.failed} failed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    raise SystemExit(main())
