#!/usr/bin/env python3
# ------------------------------------------------------------------------------------------------
# run_netlist.py : top-level scenario on the synthesized netlist of surf_top
# ------------------------------------------------------------------------------------------------
"""Smoke test of the synthesized netlist (Specification, sections Data formats and Registers).

Usage::

    python3 tb/netlist/run_netlist.py --json build/netlist/surf_top.json [--scenario short]
        [--seed N] [--timeout SECONDS] [--plant lut [--plant-net NET[BIT]]] [--jobs N]
        [--build-only | --check-only]
    python3 tb/netlist/run_netlist.py --act-check OBJ

The JSON is the netlist of ``synth_ecp5 -nowidelut`` on surf_top, made by the product's
synthesis command with the scenario's simulation parameters (FRAME_LINES and SDRAM_INIT_WAIT
given to read_slang with -G); the parameters are read from the synthesis log beside the JSON
(or --synth-log) and must equal the scenario's. yosys writes the netlist as Verilog, and
Verilator builds tb/top's testbench around it with the ECP5 cell models of yosys (LUT4,
TRELLIS_FF, CCU2C, PFUMX, L6MUX21, TRELLIS_DPR16X4), the project's models in tb/prims of the
device primitives that the synthesis keeps as black boxes (flow/device_prims.sv less the slice
cells) and the models of tb/netlist for DP16KD and MULT18X18D, which yosys declares as black
boxes only. Where a module is declared twice the project's model is read first and wins; the
build fails on any other duplicate. tb/top/tb_surf_top.sv is compiled as it is, with NETLIST
defined; the build fails when it has no NETLIST guard. After the build the script reads the C++
that Verilator wrote and fails when a variable takes non-blocking assignments from processes on
different triggers in Verilator's 'act' region, where such an assignment can be lost (see
act_hazards); --act-check runs only this on a Verilator folder.

Stimulus, run and checks are tb/top/run_top.py's: every record against the bit-exact model,
pixel lines, LIST_DONE, registers and events; the live line wait at the outbound arbiter is not
measured, since the netlist keeps no name for the arbiter's inputs. --plant lut inverts the
INIT of the LUT4 that drives the D input of the flip-flop of --plant-net, in a copy of the
netlist, and the run must then fail. One line per failed check, then 'N passed, N failed'; the
exit status is non-zero on any failure, a missing netlist or log, a build error, a time-out or
a missing output.
"""

from __future__ import annotations

import argparse
import hashlib
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys
import time
from typing import Optional

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tb" / "top"))

import run_top                         # noqa: E402
import scenarios                       # noqa: E402
import top_plan as tp                  # noqa: E402

BUILD = ROOT / "build" / "netlist"
VERILATOR = "verilator"
YOSYS = "yosys"

# Cell types the yosys library models (cells_sim_ecp5.v and the files it includes)
YOSYS_CELLS = {"LUT4", "TRELLIS_FF", "CCU2C", "PFUMX", "L6MUX21", "TRELLIS_DPR16X4"}
# Black boxes of the yosys library with a model in tb/netlist
NETLIST_MODELS = ("DP16KD", "MULT18X18D")
# Slice cells of flow/device_prims.sv that must come from the yosys library, not tb/prims
SLICE_CELLS = {"PFUMX", "L6MUX21", "CCU2C"}
# Declared both by the yosys library and by a project model read before it
EXPECTED_DUPLICATES = {"TRELLIS_IO", "DP16KD"}

DEFAULT_PLANT_NET = "g_lane[0].g_built.u_lane.u_normalizer.stage5_shifted_q[4]"

# Wires the testbench reads by name (the reset probes); every other wire and every cell of the
# netlist loses its name in the Verilog, which halves its size and the C++ it makes
KEEP_NAMES = ["rst_*_n"]


# ================================================================================================
# Netlist
# ================================================================================================
def synthesis_parameters(log: pathlib.Path, checks: run_top.Checks) -> Optional[dict[str, int]]:
    """The -G parameters of read_slang and the synth_ecp5 options in a synthesis log."""
    if not checks.check(log.is_file(), f"netlist: synthesis log {log} missing"):
        return None
    text = log.read_text(errors="replace")
    commands = re.findall(r"^-- Running command `(.*?)' --", text, flags=re.M | re.S)
    reads = [c for c in commands if c.startswith("read_slang")]
    synths = [c for c in commands if "synth_ecp5" in c]
    if not checks.check(len(reads) == 1 and len(synths) >= 1,
                        f"netlist: {log} holds {len(reads)} read_slang and {len(synths)} "
                        f"synth_ecp5 commands, one of each wanted"):
        return None
    checks.check(re.search(r"synth_ecp5 -nowidelut -top surf_top\b", synths[0]) is not None,
                 f"netlist: synthesis is not the product's synth_ecp5 -nowidelut -top surf_top: "
                 f"{synths[0][:120]}")
    checks.check("--top surf_top" in reads[0], "netlist: read_slang top is not surf_top")
    return {name: int(value) for name, value in re.findall(r"-G\s*(\w+)=(\d+)", reads[0])}


def check_parameters(found: dict[str, int], plan: tp.Plan, checks: run_top.Checks) -> None:
    """The netlist's parameters against the scenario's build options."""
    wanted = {"FRAME_LINES": plan.frame_lines, "SDRAM_INIT_WAIT": plan.sdram_init_wait}
    for name, value in wanted.items():
        checks.check(found.get(name) == value,
                     f"netlist: synthesized with {name}={found.get(name, 'default')}, the "
                     f"scenario needs {value}")
    for name in sorted(set(found) - set(wanted)):
        checks.fail(f"netlist: synthesized with {name}={found[name]}, not a scenario option")


def plant_lut(source: pathlib.Path, target: pathlib.Path, net: str,
              checks: run_top.Checks) -> bool:
    """Copy the netlist with the INIT of the LUT4 that drives the flip-flop of ``net``
    inverted."""
    match = re.fullmatch(r"(.*)\[(\d+)\]", net)
    name, index = (match.group(1), int(match.group(2))) if match else (net, 0)
    design = json.loads(source.read_text())
    module = design["modules"]["surf_top"]
    cells = module["cells"]
    entry = module["netnames"].get(name)
    if not checks.check(entry is not None and index < len(entry["bits"]),
                        f"plant: no net {net} in the netlist"):
        return False
    drivers: dict[int, str] = {}
    for cell_name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        drivers[bit] = cell_name
    flop = drivers.get(entry["bits"][index])
    if not checks.check(flop is not None and cells[flop]["type"] == "TRELLIS_FF",
                        f"plant: {net} is not a flip-flop output"):
        return False
    lut = drivers.get(cells[flop]["connections"]["DI"][0])
    if not checks.check(lut is not None and cells[lut]["type"] == "LUT4",
                        f"plant: the D input of {net} is not driven by a LUT4"):
        return False
    before = cells[lut]["parameters"]["INIT"]
    after = "".join("1" if bit == "0" else "0" for bit in before)
    cells[lut]["parameters"]["INIT"] = after
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(json.dumps(design))
    print(f"plant: LUT4 {lut} drives {net}: INIT {int(before, 2):04x} -> {int(after, 2):04x}")
    return True


def write_verilog(source: pathlib.Path, target: pathlib.Path, checks: run_top.Checks) -> bool:
    """The netlist as Verilog with ports and KEEP_NAMES named, again only when the JSON
    changed."""
    digest = hashlib.sha256(source.read_bytes() + " ".join(KEEP_NAMES).encode()).hexdigest()
    stamp = target.with_suffix(".sha256")
    if target.exists() and stamp.exists() and stamp.read_text().strip() == digest:
        print(f"netlist: {target.relative_to(ROOT)} is up to date")
        return True
    target.parent.mkdir(parents=True, exist_ok=True)
    started = time.time()
    keep = " ".join(f"w:{name} %d" for name in KEEP_NAMES)
    script = (f"read_json {source}; rename -hide w:* i:* %d o:* %d x:* %d {keep}; "
              f"rename -hide c:*; write_verilog -noattr {target}")
    result = subprocess.run([YOSYS, "-q", "-p", script], capture_output=True, text=True)
    if not checks.check(result.returncode == 0 and target.exists(),
                        f"netlist: yosys exit {result.returncode} writing Verilog: "
                        f"{result.stderr.strip()[:300]}"):
        return False
    stamp.write_text(digest + "\n")
    print(f"netlist: Verilog written in {time.time() - started:.0f} s")
    return True


# ================================================================================================
# Build
# ================================================================================================
def testbench(checks: run_top.Checks) -> Optional[pathlib.Path]:
    """tb_surf_top.sv, which must hold the NETLIST guard around the parameterized instance and
    the probes the netlist cannot serve."""
    bench = ROOT / "tb" / "top" / "tb_surf_top.sv"
    if not checks.check(bench.is_file(), f"testbench: {bench.relative_to(ROOT)} missing"):
        return None
    text = bench.read_text()
    guarded = ("`ifdef NETLIST" in text
               and re.search(r"^\s*surf_top\s+u_dut\s*\(", text, flags=re.M) is not None)
    if not checks.check(guarded,
                        f"testbench: {bench.relative_to(ROOT)} has no NETLIST guard with an "
                        f"instance 'surf_top u_dut (' without parameters"):
        return None
    return bench


def device_primitives() -> list[str]:
    """Black boxes of flow/device_prims.sv that tb/prims models (the slice cells excepted)."""
    text = (ROOT / "flow" / "device_prims.sv").read_text()
    return [name for name in re.findall(r"^module\s+(\w+)", text, flags=re.M)
            if name not in SLICE_CELLS]


def cell_library() -> pathlib.Path:
    """Folder of the yosys ECP5 simulation models."""
    result = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True)
    return pathlib.Path(result.stdout.strip() or "/usr/local/share/yosys") / "lattice"


def source_files(netlist: pathlib.Path, bench: pathlib.Path,
                 checks: run_top.Checks) -> Optional[list[pathlib.Path]]:
    """Packages, project models, netlist, yosys cells and testbench in compile order."""
    rtl = ROOT / "rtl"
    packages = [rtl / "surf_pkg.sv"] + sorted(p for p in rtl.glob("*_pkg.sv")
                                               if p.name != "surf_pkg.sv")
    prims = [ROOT / "tb" / "prims" / f"{name}.sv" for name in device_primitives()]
    models = [ROOT / "tb" / "netlist" / f"{name}.sv" for name in NETLIST_MODELS]
    library = cell_library() / "cells_sim_ecp5.v"
    # testbench models and benches of run_top (no RTL, no primitive model)
    bench_files = [p for p in run_top.source_files()
                   if p.parent not in (rtl, ROOT / "tb" / "prims")]
    bench_files = [bench if p.name == "tb_surf_top.sv" else p for p in bench_files]
    files = packages + prims + models + [netlist, library] + bench_files
    missing = [str(p) for p in files if not p.exists()]
    if not checks.check(not missing, f"build: missing source {', '.join(missing)}"):
        return None
    return files


def duplicates(log: pathlib.Path) -> dict[str, str]:
    """MODDUP warnings of a Verilator log: module name to the file of the kept declaration."""
    found: dict[str, str] = {}
    lines = log.read_text(errors="replace").splitlines()
    for number, line in enumerate(lines):
        match = re.search(r"%Warning-MODDUP: .*Duplicate declaration of module: '(\w+)'", line)
        if not match:
            continue
        origin = "unknown"
        for follow in lines[number + 1:number + 8]:
            where = re.search(r"^\s*(\S+?):\d+:\d+: \.\.\. Location of original declaration",
                              follow)
            if where:
                origin = where.group(1)
                break
        found[match.group(1)] = origin
    return found


def build(plan: tp.Plan, netlist: pathlib.Path, tag: str, jobs: int,
          checks: run_top.Checks) -> Optional[pathlib.Path]:
    """Verilate and compile the testbench around the netlist unless nothing changed."""
    bench = testbench(checks)
    if bench is None:
        return None
    files = source_files(netlist, bench, checks)
    if files is None:
        return None
    obj = BUILD / f"obj_{plan.build_name}_{tag}"
    obj.mkdir(parents=True, exist_ok=True)
    options = [f"-GFRAME_LINES={plan.frame_lines}", f"-GIMAGES={plan.images}",
               f"-GSDRAM_INIT_WAIT={plan.sdram_init_wait}"]
    command = [VERILATOR, "--binary", "--timing", "--timescale", "1ns/1ps", "-O3",
               "-CFLAGS", "-O1", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN",
               "-DNETLIST", "-DNO_INCLUDES", f"+incdir+{cell_library()}",
               "--top-module", "tb_surf_top", "--Mdir", str(obj), "-o", "tb_surf_top",
               *options, *[str(p) for p in files]]
    digest = hashlib.sha256()
    digest.update(" ".join(command).encode())
    command[1:1] = ["-j", str(jobs), "--build-jobs", str(jobs)]
    for path in files:
        digest.update(path.read_bytes())
    stamp = obj / "stamp.txt"
    binary = obj / "tb_surf_top"
    log = obj / "verilate.log"
    if binary.exists() and stamp.exists() and stamp.read_text().strip() == digest.hexdigest():
        print(f"build: {binary.relative_to(ROOT)} is up to date")
    else:
        stamp.unlink(missing_ok=True)
        print(f"build: verilating {len(files)} files into {obj.relative_to(ROOT)}")
        started = time.time()
        with log.open("w") as handle:
            result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                    env=dict(os.environ, MAKEFLAGS=f"-j{jobs}"))
        if result.returncode != 0 or not binary.exists():
            errors = [line for line in log.read_text(errors="replace").splitlines()
                      if "%Error" in line]
            for line in errors[:20]:
                print(f"  {line}")
            checks.fail(f"build: verilator exit {result.returncode}, see "
                        f"{log.relative_to(ROOT)}")
            return None
        stamp.write_text(digest.hexdigest() + "\n")
        print(f"build: done in {time.time() - started:.0f} s")
    # the project's model must be the declaration kept for every duplicated module
    found = duplicates(log)
    checks.check(set(found) == EXPECTED_DUPLICATES,
                 f"build: modules declared twice {sorted(found)}, expected "
                 f"{sorted(EXPECTED_DUPLICATES)}")
    for name, origin in sorted(found.items()):
        checks.check(origin.startswith(str(ROOT / "tb")),
                     f"build: {name} taken from {origin}, not from the project's model")
    act_hazards(obj, checks)
    return binary


# ------------------------------------------------------------------------------------------------
# Verilator 'act' region: non-blocking assignments of one variable from processes on different
# triggers
# ------------------------------------------------------------------------------------------------
# Verilator 5.046 evaluates the processes that feed a trigger in its 'act' region, loops there
# until no new trigger fires and only then commits their non-blocking assignments. Before the
# processes of a newly fired trigger run, it clears the pending assignments of every variable they
# assign. A variable assigned by two processes on different triggers therefore loses the first
# process's update when the second trigger fires in a later 'act' iteration of the same time step.
# The check reads the generated C++: each guarded block of the 'act' evaluation that assigns a
# delayed value (__VdlySet__<var>__v<n> = 1U, __Vdly__<var> = ...) names its triggers; a variable
# assigned under two different trigger sets fails.
def _balanced(text: str, start: int, opening: str, closing: str) -> int:
    """Index just past the bracket that closes the one at ``start`` (string literals skipped)."""
    depth = 0
    index = start
    while index < len(text):
        char = text[index]
        if char == '"':
            index += 1
            while index < len(text) and text[index] != '"':
                index += 2 if text[index] == "\\" else 1
        elif char == opening:
            depth += 1
        elif char == closing:
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    raise ValueError("unbalanced C++ text")


def act_hazards(obj: pathlib.Path, checks: run_top.Checks) -> None:
    """Fail on a variable that 'act' region processes on different triggers assign with
    non-blocking assignments (see the comment above)."""
    sources = sorted(obj.glob("*.cpp"))
    text = "\n".join(path.read_text(errors="replace") for path in sources)
    dump = re.search(r"^VL_ATTR_COLD void \w+___dump_triggers__act\([^;{]*\) \{\n.*?^\}", text,
                     flags=re.M | re.S)
    triggers = dict((int(number), name) for number, name in
                    re.findall(r"region trigger index (\d+) is active: (.*?)\\n",
                               dump.group(0) if dump else ""))
    bodies = {match.group(1): match.group(0) for match in
              re.finditer(r"^void \w+___(\w+)\(\w+\* vlSelf\) \{\n.*?^\}", text,
                          flags=re.M | re.S)}
    roots = sorted(name for name in bodies if re.fullmatch(r"eval_act(__\d+)?", name))
    if not checks.check(bool(triggers) and bool(roots),
                        f"act check: no 'act' triggers ({len(triggers)}) or no eval_act function "
                        f"({len(roots)}) in {obj}; the C++ is not what the "
                        f"check reads"):
        return
    # (mask & vlSelfRef.__VactTriggered[w]) or (mask & (vlSelfRef.__VactTriggered[w] | ...))
    term = re.compile(r"\((0x[0-9a-fA-F]+|\d+)ULL\s*&\s*\(?((?:\s*\|?\s*"
                      r"vlSelfRef\.__VactTriggered\[\d+U\])+)\s*\)?\)")
    word_of = re.compile(r"__VactTriggered\[(\d+)U\]")
    assigned = re.compile(r"vlSelfRef\.__VdlySet__(\w+?)__v\d+ = 1U;"
                          r"|vlSelfRef\.__Vdly__(\w+?)(?:\[[^\]]*\])*\s*=\s*(?!vlSelfRef\.\2;)")
    called = re.compile(r"\w+___(act_\w+)\(vlSelf\);")
    writers: dict[str, set[frozenset[int]]] = {}
    unread: list[str] = []
    blocks = 0

    def expand(body: str, seen: set[str]) -> str:
        parts = [body]
        for name in called.findall(body):
            if name in bodies and name not in seen:
                seen.add(name)
                parts.append(expand(bodies[name], seen))
        return "\n".join(parts)

    for root in roots:
        body = bodies[root]
        for match in re.finditer(r"\n    if \(", body):
            close = _balanced(body, match.end() - 1, "(", ")")
            condition = body[match.end() - 1:close]
            brace = body.index("{", close)
            block = body[brace:_balanced(body, brace, "{", "}")]
            terms = term.findall(condition)
            words = [int(word) for _, words in terms for word in word_of.findall(words)]
            if len(word_of.findall(condition)) != len(words):
                unread.append(f"{root}: {' '.join(condition.split())[:160]}")
                continue
            guard = frozenset(int(word) * 64 + bit for mask, words in terms
                              for word in word_of.findall(words) if int(word) < 16
                              for bit in range(64) if int(mask, 0) >> bit & 1)
            if not guard:
                continue
            blocks += 1
            for first, second in assigned.findall(expand(block, set())):
                writers.setdefault(first or second, set()).add(guard)
    checks.check(not unread, f"act check: {len(unread)} guards not read, first "
                             f"{unread[0] if unread else ''}")
    checks.check(blocks > 0 and bool(writers),
                 f"act check: no guarded block with a delayed assignment among {blocks} in "
                 f"{', '.join(roots)}")
    shared = {name: guards for name, guards in writers.items() if len(guards) > 1}
    checks.check(not shared, f"act check: {len(shared)} variables take non-blocking assignments "
                             f"from processes on different triggers, first ten:")
    for name, guards in sorted(shared.items())[:10]:
        edges = sorted({triggers.get(index, f"trigger {index}") for guard in guards
                        for index in guard})
        print(f"  {name}: {len(guards)} trigger sets: {'; '.join(edges)[:300]}")
    print(f"act check: {len(triggers)} triggers, {blocks} guarded blocks, {len(writers)} variables "
          f"with delayed assignments in the 'act' region, {len(shared)} from processes on "
          f"different triggers")


def cell_types(netlist_json: pathlib.Path, checks: run_top.Checks) -> None:
    """Every cell type of the netlist has a model in the list above."""
    design = json.loads(netlist_json.read_text())
    types = {cell["type"] for cell in design["modules"]["surf_top"]["cells"].values()}
    known = YOSYS_CELLS | set(device_primitives()) | set(NETLIST_MODELS) | {"$scopeinfo"}
    checks.check(types <= known, f"netlist: cell types without a model {sorted(types - known)}")
    print(f"netlist: cell types {', '.join(sorted(types))}")


# ================================================================================================
# Main
# ================================================================================================
def main(argv: Optional[list[str]] = None) -> int:
    """Convert, build, run and check one scenario on the netlist."""
    parser = argparse.ArgumentParser(description="top-level scenario on the surf_top netlist")
    parser.add_argument("--json", type=pathlib.Path, default=BUILD / "surf_top.json",
                        help="netlist of synth_ecp5 (yosys JSON)")
    parser.add_argument("--synth-log", type=pathlib.Path,
                        help="its synthesis log, default yosys.log beside the JSON")
    parser.add_argument("--scenario", default="short", choices=sorted(scenarios.SCENARIOS))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=float, default=7200.0,
                        help="wall-time limit of the simulation, s")
    parser.add_argument("--plant", choices=["lut"], help="plant a fault in a copy of the netlist")
    parser.add_argument("--plant-net", default=DEFAULT_PLANT_NET,
                        help="flip-flop output whose LUT4 gets the inverted INIT")
    parser.add_argument("--jobs", type=int, default=3, help="Verilator and compiler jobs")
    parser.add_argument("--build-only", action="store_true")
    parser.add_argument("--check-only", action="store_true",
                        help="check the outputs of the last run again")
    parser.add_argument("--act-check", type=pathlib.Path, metavar="OBJ",
                        help="only read the C++ of a Verilator folder for the 'act' region check")
    args = parser.parse_args(argv)

    if args.act_check:
        checks = run_top.Checks()
        act_hazards(args.act_check.resolve(), checks)
        print(f"{checks.passed} passed, {checks.failed} failed")
        return 1 if checks.failed else 0

    started = time.time()
    checks = run_top.Checks()
    tag = "plant_lut" if args.plant else "netlist"
    directory = BUILD / f"{args.scenario}_{tag}"
    directory.mkdir(parents=True, exist_ok=True)
    print(f"scenario {args.scenario}, seed {args.seed}, netlist {args.json}"
          + (f", planted LUT4 at {args.plant_net}" if args.plant else ""))
    plan = scenarios.SCENARIOS[args.scenario](directory, args.seed)
    plan.write_files()
    print(f"plan: {len(plan.lists)} lists, {len(plan.reads)} register reads, "
          f"{len(plan.commands)} commands")
    if plan.line_wait_cycles:
        # the netlist keeps no name for the outbound arbiter's inputs (tb_surf_top.sv)
        plan.line_wait_cycles = 0
        print("plan: live line wait at the outbound arbiter not measured on the netlist")

    if not args.check_only:
        binary = None
        json_path = args.json.resolve()
        if checks.check(json_path.is_file(), f"netlist: {args.json} missing"):
            found = synthesis_parameters(args.synth_log or json_path.parent / "yosys.log", checks)
            if found is not None:
                check_parameters(found, plan, checks)
            source = json_path
            if args.plant:
                source = BUILD / "plant" / "surf_top.json"
                if not plant_lut(json_path, source, args.plant_net, checks):
                    source = None
            if source is not None and checks.failed == 0:
                cell_types(source, checks)
                verilog = BUILD / tag / "surf_top.v"
                if write_verilog(source, verilog, checks):
                    binary = build(plan, verilog, tag, args.jobs, checks)
        if binary is None or checks.failed or args.build_only:
            print(f"{checks.passed} passed, {checks.failed} failed")
            return 1 if checks.failed or binary is None else 0
        run_top.run(plan, binary, args.timeout, checks)
    run_top.check(plan, checks)
    print(f"netlist run: {time.time() - started:.0f} s of wall time in all")
    print(f"{checks.passed} passed, {checks.failed} failed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    raise SystemExit(main())
