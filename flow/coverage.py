#!/usr/bin/env python3
# ------------------------------------------------------------------------------------------------
# coverage.py : line coverage of rtl/*.sv by the top-level and unit testbenches (Verilator)
# ------------------------------------------------------------------------------------------------
"""Line coverage of the RTL by the testbenches (Specification, section Units and interfaces:
the RTL of every unit).

Usage::

    python3 flow/coverage.py [--build DIR] [--jobs N] [--scenarios S ...] [--only RUN ...]
                             [--min PERCENT] [--report-only] [--label TEXT]

Runs: the top-level scenarios of flow/checks.txt (short, resets, faults and the replay scenarios,
640 x 64) and spread (640 x 480), and the unit testbenches of the D and O datapaths, normalizer,
lane (six layouts), host link, memory system, ring manager and I2C master. Every testbench run is
built again with ``--coverage-line`` in its own folder under ``build/coverage`` and run with the
same vectors and options as its own script; each run must pass its own checks ('N passed, 0
failed'), and only passing runs count. The top-level scenarios are built and checked through
``tb/top/run_top.py`` (its model, options and checks, with ``verilator --coverage-line`` in place
of ``verilator``); the unit testbenches' commands are reproduced here from their run scripts and
Makefiles (their planted-fault runs are left out: they are meant to fail).

Counting: Verilator's ``--coverage-line`` points (blocks and if/else/case branches) in
``rtl/*.sv``; points in ``tb/`` (testbenches, models and the device primitive models) are not
counted. Verilator keeps one point per parameter specialization and testbench hierarchy; here
the counts of a point are summed over instances, specializations and runs (key: file, line,
column, type, comment), and a point is covered at a count of 1 or more. A line is a source line
with at least one point; it is covered when every point on it is. Code that no build
elaborates (generate branches not taken) has no point and is not counted by Verilator.
Verilator 5.046 never counts a case item or if/else branch whose statement is a ``return``
(its increment follows the return); such points stay in the figure, and the report gives the
figure without them beside it and marks them [return] in the list of uncovered points.

Outputs in the build folder: ``coverage_<run>.dat`` (raw), ``merged.dat`` (normalized and
merged, with Verilator's own total from ``verilator_coverage --annotate``), ``annotated/``,
``report.txt`` (per-unit table, per-run table, total) and ``uncovered.txt`` (every uncovered
point with its source line). Exits non-zero when a run fails or cannot run, a coverage file is
missing, or the line total is below ``--min`` (90 %).
"""

from __future__ import annotations

import argparse
import concurrent.futures
import dataclasses
import json
import pathlib
import re
import subprocess
import sys
import textwrap
import threading
import time
from dataclasses import dataclass, field
from typing import Callable, Optional

ROOT = pathlib.Path(__file__).resolve().parents[1]
RTL = ROOT / "rtl"
SUMMARY = re.compile(r"^(\d+) passed, (\d+) failed$")
PRINT_LOCK = threading.Lock()


def say(text: str) -> None:
    """Print one line from any worker thread."""
    with PRINT_LOCK:
        print(text, flush=True)


# ================================================================================================
# Runs
# ================================================================================================
@dataclass
class Result:
    """Outcome of one testbench run."""

    name: str
    ok: bool = False
    passed: int = 0
    failed: int = 0
    data: Optional[pathlib.Path] = None
    seconds: float = 0.0
    note: str = ""


@dataclass
class Run:
    """One testbench run: a build (shared by runs with the same ``build`` name), its inputs and
    its command line."""

    name: str
    unit: str
    build: str
    verilator: list[str]
    prepare: list[list[str]] = field(default_factory=list)
    plusargs: list[str] = field(default_factory=list)
    timeout: float = 1800.0


def rtl(*names: str) -> list[str]:
    """Paths of RTL files, relative to the repository."""
    return [f"rtl/{name}" for name in names]


def sorted_rtl(pattern: str) -> list[str]:
    """RTL files matching ``pattern``, sorted as ``ls`` does in the C locale."""
    return sorted(str(p.relative_to(ROOT)) for p in RTL.glob(pattern))


def unique(paths: list[str]) -> list[str]:
    """Drop repeated paths, first one kept."""
    seen: set[str] = set()
    return [p for p in paths if not (p in seen or seen.add(p))]


def unit_runs(build: pathlib.Path) -> list[Run]:
    """The unit testbench runs, as their scripts run them (planted faults aside)."""
    runs: list[Run] = []
    slice_prims = ["tb/prims/PFUMX.sv", "tb/prims/L6MUX21.sv", "tb/prims/CCU2C.sv"]

    # tb/d_datapath/run.sh: main64 (with +coverage) and edges480
    d_rtl = rtl("surf_pkg.sv", "d_pkg.sv") + [p for p in sorted_rtl("d_*.sv")
                                               if p != "rtl/d_pkg.sv"]
    for name, lines, plan, extra, plus in (("main64", 64, "main", [], ["+coverage"]),
                                           ("edges480", 480, "edges", ["--keypoints", "800"], [])):
        vectors = build / f"d_datapath_{name}"
        runs.append(Run(
            f"d_datapath {name}", "d_datapath", f"d_datapath_{lines}",
            ["--binary", "--timing", "--timescale", "1ns/100ps", "-j", "2", "-Wall",
             "-Wno-UNUSEDPARAM", "--top-module", "tb_d_datapath", f"-GFRAME_LINES={lines}",
             "-o", "sim", *d_rtl, *slice_prims, "tb/d_datapath/tb_d_datapath.sv"],
            [["python3", "tb/d_datapath/make_vectors.py", "--out", str(vectors), "--plan", plan,
              "--frame-lines", str(lines), "--seed", "1", *extra]],
            [f"+vectors={vectors}", "+seed=1", *plus]))

    # tb/o_datapath/run.sh: main64 and sweep480
    o_units = sorted(rtl("atan2_cordic.sv") + sorted_rtl("orient_*.sv") + sorted_rtl("o_*.sv"))
    o_rtl = rtl("surf_pkg.sv", "orient_pkg.sv") + [p for p in o_units
                                                   if not p.endswith("_pkg.sv")]
    for name, lines, plan, extra in (("main64", 64, "main", []),
                                     ("sweep480", 480, "sweep", ["--keypoints", "800"])):
        vectors = build / f"o_datapath_{name}"
        runs.append(Run(
            f"o_datapath {name}", "o_datapath", f"o_datapath_{lines}",
            ["--binary", "--timing", "--timescale", "1ns/100ps", "-j", "2", "-Wall",
             "-Wno-UNUSEDPARAM", "--top-module", "tb_o_datapath", f"-GFRAME_LINES={lines}",
             "-o", "sim", *o_rtl, "tb/o_datapath/tb_o_datapath.sv"],
            [["python3", "tb/o_datapath/make_vectors.py", "--out", str(vectors), "--plan", plan,
              "--frame-lines", str(lines), "--seed", "1", *extra]],
            [f"+vectors={vectors}", "+seed=1"]))

    # tb/normalizer/run.sh --seeds 1
    vectors = build / "normalizer_seed1"
    runs.append(Run(
        "normalizer seed1", "normalizer", "normalizer",
        ["--binary", "--timing", "--timescale", "1ns/100ps", "-j", "2", "-Wall",
         "--top-module", "tb_normalizer", "-o", "sim", "tb/normalizer/lint.vlt",
         *rtl("surf_pkg.sv", "sched_pkg.sv", "norm_rsqrt_table.sv", "normalizer.sv"),
         "tb/normalizer/tb_normalizer.sv"],
        [["python3", "tb/normalizer/make_vectors.py", "--out", str(vectors), "--seed", "1",
          "--real", "200", "--random", "400"]],
        [f"+vectors={vectors}", "+seed=1"]))

    # tb/lane/run.sh (64 lines, mixed) and tb/lane/run_layouts.sh (96 lines)
    lane_rtl = unique(
        rtl("surf_pkg.sv") + [p for p in sorted_rtl("*_pkg.sv") if p != "rtl/surf_pkg.sv"]
        + rtl("surf_pkg.sv", "sched_pkg.sv", "sched_dual_ram.sv", "sched_trig_table.sv",
              "sched_components.sv", "sched_o_stage.sv", "sched_d_stage.sv",
              "cell_scheduler.sv", "stripe_builder.sv", "partial_store.sv",
              "norm_rsqrt_table.sv", "normalizer.sv", "surf_lane.sv")
        + sorted_rtl("d_*.sv") + sorted_rtl("o_*.sv") + sorted_rtl("orient_*.sv")
        + rtl("atan2_cordic.sv") + slice_prims)
    for lines, keypoints, layout in ((64, 24, "mixed"), (96, 240, "dense"), (96, 128, "relink"),
                                     (96, 240, "last"), (96, 240, "overflow"),
                                     (96, 84, "edge_rows")):
        vectors = build / f"lane_{lines}_{layout}"
        runs.append(Run(
            f"lane {lines} {layout}", "lane", f"lane_{lines}",
            ["--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-O2",
             "--top-module", "tb_surf_lane", f"-GFRAME_LINES={lines}", "-o", "tb_surf_lane",
             *lane_rtl, "tb/lane/tb_surf_lane.sv"],
            [["python3", "tb/lane/make_vectors.py", "--out", str(vectors), "--lines", str(lines),
              "--keypoints", str(keypoints), "--jobs", "2", "--layout", layout, "--seed", "1"]],
            [f"+vectors={vectors}", "+jobs=2", "+seed=1"]))

    # tb/host_link/run.sh
    vectors = build / "host_link_vectors" / "lists.hex"
    runs.append(Run(
        "host_link", "host_link", "host_link",
        ["--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "--top-module", "tb_host_link", "-o", "tb_host_link",
         *rtl("surf_pkg.sv", "host_pkg.sv", "cdc_reset_sync.sv", "cdc_sync_bits.sv",
              "cdc_fifo.sv", "ft_phy.sv", "host_rx.sv", "host_tx.sv", "reg_file.sv",
              "host_router.sv", "host_replay.sv", "host_event.sv", "list_parser.sv",
              "list_buffers.sv", "host_packet_fifo.sv", "host_packet_merge.sv", "host_skid.sv",
              "dispatcher.sv", "host_link.sv", "io_input_reg.sv", "io_output_reg.sv",
              "io_bidir_reg.sv"),
         "tb/prims/IFS1P3DX.sv", "tb/prims/OFS1P3DX.sv", "tb/prims/OFS1P3BX.sv",
         "tb/prims/TRELLIS_IO.sv", "tb/prims/DELAYG.sv", "tb/models/bridge_model.sv",
         "tb/models/host_model.sv", "tb/host_link/lane_stub.sv", "tb/host_link/line_source.sv",
         "tb/host_link/tb_host_link.sv"],
        [["python3", "tb/host_link/make_vectors.py", str(vectors)]],
        [f"+vectors={vectors}"]))

    # make -C tb/memory_system sim
    models = sorted(str(p.relative_to(ROOT)) for p in (ROOT / "tb" / "prims").glob("*.sv"))
    runs.append(Run(
        "memory_system", "memory_system", "memory_system",
        ["--binary", "--timing", "--timescale", "1ns/1ps", "-j", "2", "-Wno-fatal", "-Wno-lint",
         "-Wno-style", "--top-module", "tb_memory_system", "-o", "tb_memory_system",
         *rtl("surf_pkg.sv", "mem_pkg.sv", "cdc_reset_sync.sv", "cdc_sync_bits.sv",
              "cdc_fifo.sv", "cdc_packet_fifo.sv", "cdc_handshake.sv", "cdc_pulse.sv",
              "camera_capture.sv", "frame_writer.sv", "sdram_ctrl.sv", "sdram_arbiter.sv", "sdram_phy.sv",
              "mem_read_capture.sv", "mem_replay.sv", "mem_reset_copy.sv", "mem_packet_gate.sv",
              "mem_camera_watchdog.sv", "camera_monitor.sv", "memory_system.sv", "mem_skid.sv",
              "io_input_reg.sv", "io_output_reg.sv", "io_bidir_reg.sv"),
         *models, "tb/models/sdram_model.sv", "tb/models/sdram_capture_check.sv",
         "tb/models/sensor_model.sv", "tb/memory_system/tb_memory_system.sv"], timeout=2400.0))

    # make -C tb/ring_manager sim
    runs.append(Run(
        "ring_manager", "ring_manager", "ring_manager",
        ["--binary", "--timing", "--timescale", "1ns/1ps", "-j", "2", "-Wno-lint", "-Wno-style",
         "--top-module", "tb_ring_manager", "-o", "tb_ring_manager", "tb/ring_manager/lint.vlt",
         *rtl("surf_pkg.sv", "ring_manager.sv"), "tb/ring_manager/tb_ring_manager.sv"]))

    # tb/i2c/run.sh
    runs.append(Run(
        "i2c", "i2c", "i2c",
        ["--binary", "--timing", "--timescale", "1ns/1ps", "-j", "2", "-Wno-fatal", "-Wno-lint",
         "-Wno-style", "--top-module", "tb_i2c", "-o", "tb_i2c",
         *rtl("surf_pkg.sv", "host_pkg.sv", "cdc_sync_bits.sv", "reg_file.sv",
              "i2c_glitch_filter.sv", "i2c_master.sv", "io_bidir_reg.sv"),
         "tb/prims/IFS1P3DX.sv", "tb/prims/OFS1P3DX.sv", "tb/prims/OFS1P3BX.sv",
         "tb/prims/TRELLIS_IO.sv", "tb/prims/DELAYG.sv", "tb/models/i2c_target.sv",
         "tb/i2c/tb_i2c.sv"]))
    return runs


class Builds:
    """Verilator builds with --coverage-line, each made once and shared by its runs."""

    def __init__(self, build: pathlib.Path) -> None:
        self.build = build
        self.locks: dict[str, threading.Lock] = {}
        self.done: dict[str, Optional[pathlib.Path]] = {}
        self.guard = threading.Lock()

    def get(self, run: Run) -> Optional[pathlib.Path]:
        """The binary of ``run``'s build, made on first use; None when the build failed."""
        with self.guard:
            lock = self.locks.setdefault(run.build, threading.Lock())
        with lock:
            if run.build not in self.done:
                self.done[run.build] = self._make(run)
            return self.done[run.build]

    def _make(self, run: Run) -> Optional[pathlib.Path]:
        obj = self.build / f"obj_{run.build}"
        obj.mkdir(parents=True, exist_ok=True)
        log = self.build / f"verilate_{run.build}.log"
        command = ["verilator", "--coverage-line", "--Mdir", str(obj), *run.verilator]
        started = time.time()
        with log.open("w") as handle:
            result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
        binary = obj / run.verilator[run.verilator.index("-o") + 1]
        if result.returncode != 0 or not binary.exists():
            say(f"FAIL build {run.build}: verilator exit {result.returncode}, see {log}")
            return None
        say(f"build {run.build}: {time.time() - started:.0f} s")
        return binary


def save(result: Result, build: pathlib.Path) -> Result:
    """Keep a run's outcome beside its coverage file, for --report-only."""
    fields = dataclasses.asdict(result)
    fields["data"] = str(result.data) if result.data else None
    (build / f"result_{result.name.replace(' ', '_')}.json").write_text(json.dumps(fields))
    return result


def load(name: str, build: pathlib.Path) -> Result:
    """The saved outcome of a run; a run without one did not run."""
    path = build / f"result_{name.replace(' ', '_')}.json"
    if not path.exists():
        return Result(name, note="no result of an earlier run")
    fields = json.loads(path.read_text())
    result = Result(**fields)
    result.data = pathlib.Path(fields["data"]) if fields["data"] else None
    if result.data and not result.data.exists():
        result.ok, result.note = False, "coverage file missing"
    return result


def run_unit(run: Run, builds: Builds, build: pathlib.Path) -> Result:
    """Prepare vectors, build, run one unit testbench; passes on 'N passed, 0 failed'."""
    result = Result(run.name)
    started = time.time()
    tag = run.name.replace(" ", "_")
    log = build / f"run_{tag}.log"
    for command in run.prepare:
        with log.open("w") as handle:
            prepared = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
        if prepared.returncode != 0:
            result.note = f"vector generation exit {prepared.returncode}, see {log}"
            return result
    binary = builds.get(run)
    if binary is None:
        result.note = "build failed"
        return result
    data = build / f"coverage_{tag}.dat"
    data.unlink(missing_ok=True)
    command = [str(binary), *run.plusargs, f"+verilator+coverage+file+{data}"]
    try:
        with log.open("a") as handle:
            finished = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                      timeout=run.timeout)
    except subprocess.TimeoutExpired:
        result.note = f"time-out after {run.timeout:.0f} s"
        return result
    summaries = [SUMMARY.match(line) for line in log.read_text(errors="replace").splitlines()]
    summaries = [m for m in summaries if m]
    result.seconds = time.time() - started
    if not summaries:
        result.note = f"no summary line (exit {finished.returncode}), see {log}"
        return result
    result.passed, result.failed = int(summaries[-1].group(1)), int(summaries[-1].group(2))
    if not data.exists():
        result.note = f"no coverage file (exit {finished.returncode})"
        return result
    result.data = data
    result.ok = result.failed == 0 and result.passed > 0 and finished.returncode == 0
    if not result.ok:
        result.note = f"exit {finished.returncode}, see {log}"
    return result


# ================================================================================================
# Top-level scenarios through tb/top/run_top.py
# ================================================================================================
TOP_LOCK = threading.Lock()


def run_top_scenario(scenario: str, build: pathlib.Path, timeout: float) -> Result:
    """Generate, build (with --coverage-line), run and check one top-level scenario with the
    functions of tb/top/run_top.py; the model writes coverage.dat into the scenario folder."""
    result = Result(f"top {scenario}")
    started = time.time()
    sys.path.insert(0, str(ROOT / "tb" / "top"))
    with TOP_LOCK:
        import run_top                                   # noqa: E402  (tb/top/run_top.py)
        run_top.BUILD = build / "top"
        run_top.VERILATOR = str(verilator_wrapper(build))
    directory = build / "top" / scenario
    directory.mkdir(parents=True, exist_ok=True)
    checks = run_top.Checks(quiet=True)
    failures: list[str] = []
    counted = checks.check

    def keep(condition: bool, message: str) -> bool:
        """Count a check as run_top.py does, keeping the message of a failure."""
        if not condition:
            failures.append(message)
        return counted(condition, message)

    checks.check = keep
    with TOP_LOCK:
        plan = run_top.scenarios.SCENARIOS[scenario](directory, 1)
        plan.write_files()
    binary = run_top.build(plan, checks)
    if binary is None:
        result.note = "build failed"
        return result
    data = directory / "coverage.dat"
    data.unlink(missing_ok=True)
    run_top.run(plan, binary, timeout, checks)
    with TOP_LOCK:
        run_top.check(plan, checks)
    result.seconds = time.time() - started
    result.passed, result.failed = checks.passed, checks.failed
    (directory / "failures.txt").write_text("".join(f"FAIL {m}\n" for m in failures))
    if not data.exists():
        result.note = "no coverage file"
        return result
    result.data = build / f"coverage_top_{scenario}.dat"
    data.replace(result.data)
    result.ok = checks.failed == 0 and checks.passed > 0
    if not result.ok:
        result.note = f"see {directory}/failures.txt and sim.log"
    return result


def verilator_wrapper(build: pathlib.Path) -> pathlib.Path:
    """A 'verilator' that adds --coverage-line, for run_top.py's build."""
    wrapper = build / "verilator_coverage_line.sh"
    text = '#!/bin/sh\n# Generated by flow/coverage.py\nexec verilator --coverage-line "$@"\n'
    if not wrapper.exists() or wrapper.read_text() != text:
        wrapper.write_text(text)
        wrapper.chmod(0o755)
    return wrapper


# ================================================================================================
# Coverage data
# ================================================================================================
Point = tuple[str, int, int, str, str]           # file, line, column, type, comment


def parse_data(path: pathlib.Path, points: dict[Point, int],
               modules: dict[Point, str]) -> None:
    """Add the counts of one coverage.dat to ``points``, RTL files only, instances and
    parameter specializations summed."""
    for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
        if not line or line.startswith("#"):
            continue
        match = re.match(r"^C '(.*)' (\d+)$", line)
        if not match:
            raise ValueError(f"{path}:{number}: unparsed line {line[:80]!r}")
        fields = dict(item.split("\x02", 1) for item in match.group(1).split("\x01") if item)
        source = pathlib.Path(fields["f"])
        if not source.is_absolute():
            source = ROOT / source
        try:
            relative = source.resolve().relative_to(RTL.resolve())
        except ValueError:
            continue
        if relative.parent != pathlib.Path(".") or relative.suffix != ".sv":
            continue
        key = (f"rtl/{relative}", int(fields["l"]), int(fields.get("n", "0")),
               fields.get("t", ""), fields.get("o", ""))
        points[key] = points.get(key, 0) + int(match.group(2))
        modules[key] = fields.get("page", "").split("/", 1)[-1].split("__", 1)[0]


def write_merged(points: dict[Point, int], modules: dict[Point, str],
                 path: pathlib.Path) -> None:
    """Normalized coverage file: one point per key, hierarchy and page set to the module."""
    with path.open("w") as handle:
        handle.write("# SystemC::Coverage-3\n")
        for key in sorted(points):
            source, line, column, kind, comment = key
            module = modules[key]
            fields = [("f", str(ROOT / source)), ("l", str(line)), ("n", str(column)),
                      ("t", kind), ("page", f"v_{kind}/{module}"), ("o", comment),
                      ("h", module)]
            text = "".join(f"\x01{k}\x02{v}" for k, v in fields)
            handle.write(f"C '{text}' {points[key]}\n")


def verilator_total(merged: pathlib.Path, annotated: pathlib.Path) -> str:
    """verilator_coverage's own total of the merged file, with its annotated sources."""
    result = subprocess.run(["verilator_coverage", "--annotate", str(annotated),
                             "--annotate-min", "1", str(merged)],
                            capture_output=True, text=True)
    found = re.search(r"Total coverage \((\d+)/(\d+)\) ([\d.]+)%", result.stdout)
    if result.returncode != 0 or not found:
        raise RuntimeError(f"verilator_coverage failed: {result.stdout} {result.stderr}")
    return f"{found.group(1)} of {found.group(2)} ({found.group(3)} %)"


@dataclass
class Tally:
    """Lines and points of one file."""

    lines: int = 0
    covered: int = 0
    partial: int = 0
    points: int = 0
    points_covered: int = 0

    def add(self, other: "Tally") -> None:
        """Sum another tally into this one."""
        self.lines += other.lines
        self.covered += other.covered
        self.partial += other.partial
        self.points += other.points
        self.points_covered += other.points_covered


def tally(points: dict[Point, int]) -> dict[str, Tally]:
    """Per-file lines (covered when every point on them is) and points."""
    by_line: dict[tuple[str, int], list[int]] = {}
    for (source, line, _, _, _), count in points.items():
        by_line.setdefault((source, line), []).append(count)
    result: dict[str, Tally] = {}
    for (source, _), counts in by_line.items():
        entry = result.setdefault(source, Tally())
        entry.lines += 1
        hit = sum(1 for c in counts if c > 0)
        entry.points += len(counts)
        entry.points_covered += hit
        entry.covered += hit == len(counts)
        entry.partial += 0 < hit < len(counts)
    return result


def percent(part: int, whole: int) -> str:
    """Percentage with one decimal, '-' for nothing."""
    return f"{100.0 * part / whole:.1f}" if whole else "-"


def report(results: list[Result], build: pathlib.Path, minimum: float,
           header: list[str]) -> bool:
    """Merge, tabulate and list the uncovered points; True when the total reaches
    ``minimum``."""
    points: dict[Point, int] = {}
    modules: dict[Point, str] = {}
    top_points: dict[Point, int] = {}
    per_run: dict[str, dict[str, Tally]] = {}
    for result in results:
        if not (result.ok and result.data):
            continue
        own: dict[Point, int] = {}
        parse_data(result.data, own, modules)
        per_run[result.name] = tally(own)
        for key, count in own.items():
            points[key] = points.get(key, 0) + count
            if result.name.startswith("top "):
                top_points[key] = top_points.get(key, 0) + count
    if not points:
        print("FAIL no coverage data from any passing run")
        return False
    merged = build / "merged.dat"
    write_merged(points, modules, merged)
    verilator_figure = verilator_total(merged, build / "annotated")

    # The top alone: every point known from any build, counts of the top runs only
    top_only = {key: top_points.get(key, 0) for key in points}
    files = sorted({p.name for p in RTL.glob("*.sv")})
    every, top = tally(points), tally(top_only)
    lines = header + [
        "",
        "Lines: source lines with Verilator --coverage-line points in rtl/*.sv; a line is",
        "covered when every point on it is (count >= 1, summed over instances and runs).",
        "",
        f"{'module':24s} {'lines':>6s} {'covered':>8s} {'%':>6s} {'partial':>8s} "
        f"{'points':>7s} {'covered':>8s} {'top only %':>10s}"]
    total, total_top = Tally(), Tally()
    for name in files:
        source = f"rtl/{name}"
        entry = every.get(source, Tally())
        alone = top.get(source, Tally())
        total.add(entry)
        total_top.add(alone)
        lines.append(f"{name[:-3]:24s} {entry.lines:6d} {entry.covered:8d} "
                     f"{percent(entry.covered, entry.lines):>6s} {entry.partial:8d} "
                     f"{entry.points:7d} {entry.points_covered:8d} "
                     f"{percent(alone.covered, alone.lines):>10s}")
    lines.append(f"{'total':24s} {total.lines:6d} {total.covered:8d} "
                 f"{percent(total.covered, total.lines):>6s} {total.partial:8d} "
                 f"{total.points:7d} {total.points_covered:8d} "
                 f"{percent(total_top.covered, total_top.lines):>10s}")
    no_points = [name for name in files if f"rtl/{name}" not in every]
    lines += ["", "files without points (declarations, continuous assignments and instances "
              f"only): {' '.join(no_points)}",
              f"verilator_coverage --annotate-min 1 total of the merged file: {verilator_figure}"
              " (its percentage truncated)", "", "Runs (each alone):",
              f"{'run':24s} {'checks passed, failed':>22s} {'s':>6s} {'lines covered':>14s}"]
    for result in results:
        own = per_run.get(result.name)
        covered = sum(t.covered for t in own.values()) if own else 0
        state = "" if result.ok else f"  NOT COUNTED: {result.note}"
        lines.append(f"{result.name:24s} {f'{result.passed}, {result.failed}':>22s} "
                     f"{result.seconds:6.0f} {covered:14d}{state}")
    figure = 100.0 * total.covered / total.lines
    returns = {key: count for key, count in points.items() if on_return(key)}
    rest = Tally()
    for entry in tally({k: c for k, c in points.items() if k not in returns}).values():
        rest.add(entry)
    lines += ["", f"points on return statements (never counted by Verilator, listed with "
              f"[return] in uncovered.txt): {len(returns)}, {sum(1 for c in returns.values() if c)}"
              f" of them counted; without them {percent(rest.covered, rest.lines)} % of "
              f"{rest.lines} lines",
              "", f"total line coverage {figure:.2f} % ({total.covered} of {total.lines} lines), "
              f"points {percent(total.points_covered, total.points)} % "
              f"({total.points_covered} of {total.points}); minimum {minimum:.0f} %"]
    lines = [part for line in lines
             for part in (textwrap.wrap(line, 99, subsequent_indent="  ") or [""])]
    (build / "report.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    write_uncovered(points, build / "uncovered.txt", header)
    return figure >= minimum


SOURCES: dict[str, list[str]] = {}


def source_line(key: Point) -> str:
    """The source text of a point's line."""
    source, line = key[0], key[1]
    if source not in SOURCES:
        SOURCES[source] = (ROOT / source).read_text(errors="replace").splitlines()
    return SOURCES[source][line - 1].strip() if line <= len(SOURCES[source]) else "?"


def on_return(key: Point) -> bool:
    """A case item or if/else branch whose statement is a return: Verilator 5.046 puts the
    point's increment after the return, so it never counts (a function with a case of returns,
    called every cycle, shows 0 on every item and counts each item once the returns become
    assignments). An else point is one when its 'else return' is on its line or the next; the
    implicit else of 'if (c) return x;' is not."""
    if key[3] not in ("line", "branch") or key[4] not in ("case", "if", "else", "elsif"):
        return False
    text = source_line(key)
    if key[4] == "else":
        following = source_line((key[0], key[1] + 1, 0, "", ""))
        return re.search(r"\belse\s+return\b", f"{text} {following}") is not None
    return re.search(r"\breturn\b", text) is not None


def write_uncovered(points: dict[Point, int], path: pathlib.Path, header: list[str]) -> None:
    """Every uncovered point with its source line, by file; [return] marks a point on a return
    statement."""
    out = header + ["", "Uncovered points: file:line:column type comment [return] | source line"]
    for key in sorted(points, key=lambda k: (k[0], k[1], k[2], k[3], k[4])):
        if points[key] > 0:
            continue
        source, line, column, kind, comment = key
        mark = " [return]" if on_return(key) else ""
        out.append(f"{source}:{line}:{column} {kind} {comment}{mark} | {source_line(key)[:90]}")
    path.write_text("\n".join(out) + "\n")


def revision() -> list[str]:
    """Commit of the tree and whether rtl/ differs from it."""
    head = subprocess.run(["git", "-C", str(ROOT), "rev-parse", "--short", "HEAD"],
                          capture_output=True, text=True)
    if head.returncode != 0:
        return ["commit: unknown (not a git tree)"]
    diff = subprocess.run(["git", "-C", str(ROOT), "status", "--porcelain", "--", "rtl"],
                          capture_output=True, text=True)
    state = "rtl/ equal to it" if not diff.stdout.strip() else "rtl/ DIFFERS from it"
    return [f"commit {head.stdout.strip()}, {state}"]


# ================================================================================================
# Main
# ================================================================================================
def ci_scenarios() -> list[str]:
    """The top-level scenarios that flow/checks.txt runs, in its order; short, resets and
    faults when it names none."""
    checks = ROOT / "flow" / "checks.txt"
    text = checks.read_text() if checks.exists() else ""
    found = re.findall(r"run_top\.py --scenario (\w+)", text)
    return list(dict.fromkeys(found)) or ["short", "resets", "faults"]


def main(argv: Optional[list[str]] = None) -> int:
    """Build and run every testbench with coverage, merge and report."""
    parser = argparse.ArgumentParser(description="line coverage of rtl/*.sv")
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build" / "coverage")
    parser.add_argument("--jobs", type=int, default=3, help="runs side by side")
    parser.add_argument("--scenarios", nargs="*", default=ci_scenarios() + ["spread"],
                        help="top-level scenarios of tb/top/run_top.py (default: those of "
                             "flow/checks.txt, and spread)")
    parser.add_argument("--only", nargs="*", help="run names (prefixes) to run")
    parser.add_argument("--min", type=float, default=90.0, help="minimum line coverage, %%")
    parser.add_argument("--report-only", action="store_true",
                        help="merge the coverage files of the last runs again")
    parser.add_argument("--timeout", type=float, default=3600.0, help="top-level run, s")
    parser.add_argument("--label", help="first report line in place of the commit, for a "
                                        "copy of the tree made by git archive")
    args = parser.parse_args(argv)
    build = args.build.absolute()
    build.mkdir(parents=True, exist_ok=True)

    units = unit_runs(build)
    jobs: list[tuple[str, Callable[[], Result]]] = []
    builds = Builds(build)
    for scenario in args.scenarios:
        jobs.append((f"top {scenario}",
                     lambda s=scenario: run_top_scenario(s, build, args.timeout)))
    for run in units:
        jobs.append((run.name, lambda r=run: run_unit(r, builds, build)))
    if args.only:
        jobs = [(n, j) for n, j in jobs if any(n.startswith(p) for p in args.only)]

    results: list[Result] = []
    if args.report_only:
        results = [load(name, build) for name, _ in jobs]
    else:
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            futures = {pool.submit(job): name for name, job in jobs}
            for future in concurrent.futures.as_completed(futures):
                try:
                    result = future.result()
                except Exception as error:                 # a crash is a failed run
                    result = Result(futures[future], note=f"crash: {error!r}")
                save(result, build)
                say(f"{'ok  ' if result.ok else 'FAIL'} {result.name}: {result.passed} passed, "
                    f"{result.failed} failed, {result.seconds:.0f} s {result.note}")
                results.append(result)
        order = [name for name, _ in jobs]
        results.sort(key=lambda r: order.index(r.name))

    header = ["Generated by flow/coverage.py (line coverage of rtl/*.sv)"]
    try:
        reached = report(results, build, args.min,
                         header + ([args.label] if args.label else revision()))
    except (ValueError, KeyError, RuntimeError) as error:     # unparsed data, tool failure
        print(f"FAIL report: {error}")
        reached = False
    failed = [r.name for r in results if not r.ok]
    for name in failed:
        print(f"FAIL run {name} did not pass or left no coverage data")
    if not reached:
        print(f"FAIL line coverage below {args.min:.0f} %")
    return 1 if failed or not reached else 0


if __name__ == "__main__":
    raise SystemExit(main())
