#!/usr/bin/env python3
# ------------------------------------------------------------------------------------------------
# run_xprop.py : four-state run of surf_top in Icarus Verilog after each domain's reset
# ------------------------------------------------------------------------------------------------
"""Four-state run of the real top after reset (Specification, section Clocks, resets and
crossings, Resets).

Usage::

    python3 tb/xprop/run_xprop.py [--build DIR] [--run-ns NS] [--timeout S]
                                  [--update-probes | --plant]

Icarus Verilog 13 cannot read the RTL itself (it stops on unpacked-array parameters in
packages and on assignment patterns with member names), so yosys (read_slang, then proc)
elaborates rtl/*.sv with the port-only primitives of flow/device_prims.sv and writes the
design back as Verilog into the build folder: the same registers, resets and logic, with
each if and case turned into multiplexers, whose select on X gives X wherever the inputs
differ (more pessimistic than an RTL simulator's if, which takes the else branch). Edits to
that copy, all listed: CCU2C's INJECT1 parameters "NO" become "NO " (Icarus 13 aborts
comparing a string parameter with a literal of another length; the model tests for "YES"
only); an inout port that yosys writes as assigned all-x (read_slang turns the RTL's 'z into
x) is assigned 'z again; yosys's $bwmux cells are taken from yosys's own simulation library.

The probes (tb/xprop/probes.svh) are generated here from that netlist: every flip-flop whose
name has valid, ready or state in its last part, with the clock and reset of its always block
(for a register without a reset, the reset of the registers of its own instance on the same
clock). The committed list must equal the generated one (--update-probes rewrites it from the
netlist, in about a minute, and stops without a simulation). The testbench tb/xprop/tb_xprop.sv
adds every output pin and output enable of the top.

--plant runs a copy of rtl/ in which the SDRAM controller's state register has lost its reset
value; the run passes only if the testbench then fails on that register. Exits non-zero on
any failed check, a build error, a stale probe list, a time-out or a missing summary line.
"""

from __future__ import annotations

import argparse
import collections
import pathlib
import re
import shutil
import subprocess
import sys
import time
from typing import Optional

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = ROOT / "tb" / "xprop"
PROBES = HERE / "probes.svh"
SUMMARY = re.compile(r"^(\d+) passed, (\d+) failed$")
NAME_PATTERN = re.compile(r"(valid|ready|state)", re.IGNORECASE)

# Registers that match the name pattern but are not handshake or state registers, each with
# its reason; their checks are listed as waived, not counted
WAIVED = {
    "u_engine.u_finish.second_valid_q":
        "payload bit of the orientation result (second window found), loaded with the result "
        "and read only with result_push_o; no reset, unknown until the first keypoint",
}

# The planted fault: the reset value of the SDRAM controller's state register is removed
PLANT_FILE = "sdram_ctrl.sv"
PLANT_LINE = re.compile(r"^\s*state_q\s*<=\s*STATE_INIT_WAIT;\s*$")
PLANT_SIGNAL = "u_memory_system.u_ctrl.state_q"


# ================================================================================================
# Netlist
# ================================================================================================
def rtl_files(rtl: pathlib.Path) -> list[pathlib.Path]:
    """RTL in compile order: surf_pkg, the other packages, the rest."""
    every = sorted(rtl.glob("*.sv"))
    packages = [rtl / "surf_pkg.sv"] + [p for p in every
                                         if p.name.endswith("_pkg.sv") and p.name != "surf_pkg.sv"]
    return packages + [p for p in every if p not in packages]


def make_netlist(rtl: pathlib.Path, out: pathlib.Path, log: pathlib.Path) -> bool:
    """Elaborate the top with yosys and write it as Verilog, then edit it for Icarus."""
    files = " ".join(str(p) for p in rtl_files(rtl))
    script = (f"read_slang {files} {ROOT / 'flow' / 'device_prims.sv'} --top surf_top "
              f"--empty-blackboxes; hierarchy -top surf_top; proc; "
              f"write_verilog -noattr {out}")
    result = subprocess.run(["yosys", "-q", "-l", str(log), "-p", script], cwd=ROOT,
                            capture_output=True, text=True)
    if result.returncode != 0 or not out.exists():
        print(f"FAIL yosys exit {result.returncode}, see {log}")
        for line in (result.stdout + result.stderr).splitlines()[:20]:
            print(f"  {line}")
        return False
    text = out.read_text()
    text, padded = re.subn(r'\.(INJECT1_[01])\("NO"\)', r'.\1("NO ")', text)
    inouts = set(re.findall(rf"^  inout (?:\[\d+:\d+\] )?{IDENT}\s*;", text, re.MULTILINE))
    released = 0

    def release(found: re.Match) -> str:
        nonlocal released
        if found.group(1) not in inouts:
            return found.group(0)
        released += 1
        return f"  assign {found.group(1)} = {found.group(2)}'bz;"

    text = re.sub(rf"^  assign {IDENT}\s*= (\d+)'hx;", release, text, flags=re.MULTILINE)
    out.write_text(text)
    print(f"netlist: {out.stat().st_size / 1e6:.1f} MB; {padded} CCU2C INJECT1 parameters "
          f"padded; {released} inout ports assigned x given back their z")
    return True


# ================================================================================================
# Probes
# ================================================================================================
class Module:
    """Registers, flip-flop domains and instances of one netlist module."""

    def __init__(self, name: str) -> None:
        self.name = name
        self.regs: dict[str, int] = {}                   # name -> width (vectors only)
        self.domain: dict[str, tuple[str, Optional[str]]] = {}   # reg -> (clock, reset)
        self.instances: list[tuple[str, str]] = []       # (module, instance)
        self.buffers: list[str] = []                     # TRELLIS_IO instances


IDENT = r"(\\\S+ |[A-Za-z_][\w$]*)"


def strip(name: str) -> str:
    """Identifier without the escape and its closing space."""
    return name[1:].rstrip() if name.startswith("\\") else name


def parse_netlist(path: pathlib.Path) -> dict[str, Module]:
    """Modules of yosys's write_verilog output: reg declarations, edge-triggered always blocks
    with the registers they assign, and instances of other modules."""
    modules: dict[str, Module] = {}
    current: Optional[Module] = None
    lines = path.read_text().splitlines()
    declaration = re.compile(rf"^  reg (?:\[(\d+):(\d+)\] )?{IDENT}\s*(\[[^\]]*\])?\s*;")
    always = re.compile(rf"^  always @\(posedge {IDENT}\s*(?:, (?:negedge|posedge) {IDENT}\s*)?\)")
    target = re.compile(rf"{IDENT}\s*(?:\[[^\]]*\]\s*)*<=")
    instance = re.compile(rf"^  {IDENT}\s+{IDENT}\s*\($")
    index = 0
    while index < len(lines):
        line = lines[index]
        index += 1
        found = re.match(rf"^module {IDENT}\s*\(", line)
        if found:
            current = Module(strip(found.group(1)))
            modules[current.name] = current
            continue
        if current is None:
            continue
        found = declaration.match(line)
        if found:
            if found.group(4) is None:                  # memories are not probed
                high, low = found.group(1), found.group(2)
                width = abs(int(high) - int(low)) + 1 if high is not None else 1
                current.regs[strip(found.group(3))] = width
            continue
        found = always.match(line)
        if found:
            clock = strip(found.group(1))
            reset = strip(found.group(2)) if found.group(2) else None
            while index < len(lines) and lines[index].startswith("    "):
                for hit in target.finditer(lines[index]):
                    current.domain.setdefault(strip(hit.group(1)), (clock, reset))
                index += 1
            continue
        found = instance.match(line)
        if found:
            current.instances.append((strip(found.group(1)), strip(found.group(2))))
            continue
        if line.startswith("  TRELLIS_IO"):
            while index < len(lines) and not lines[index].startswith("  )"):
                index += 1
            found = re.match(rf"^  \) {IDENT}\s*\($", lines[index]) if index < len(lines) else None
            if found:
                current.buffers.append(strip(found.group(1)))
    return modules


def escape(name: str) -> str:
    """A netlist name as a Verilog identifier."""
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


def reset_for(module: Module, reg: str, clock: str) -> Optional[str]:
    """Reset of a register without one: the commonest reset of the async-reset registers of the
    nearest enclosing instance on the same clock."""
    parts = reg.split(".")[:-1]
    while True:
        prefix = ".".join(parts)
        counts = collections.Counter(
            reset for name, (clk, reset) in module.domain.items()
            if reset and clk == clock and (not prefix or name.startswith(prefix + ".")))
        if counts:
            return counts.most_common(1)[0][0]
        if not parts:
            return None
        parts.pop()


# Reset of the output enables of the bidirectional pads, by the unit they are in; the enable
# register runs on the clock of its io_bidir_reg (port clk_i)
PAD_RESETS = {"u_memory_system": "u_dut.rst_sdr_n", "u_host_link": "u_dut.rst_ft_n",
              "u_i2c_pins": "u_dut.rst_core_n"}


def waived(name: str) -> Optional[str]:
    """Reason a register's checks are waived, or None."""
    for suffix, reason in WAIVED.items():
        if name.endswith("." + suffix):
            return reason
    return None


def make_probes(modules: dict[str, Module]) -> tuple[str, list[str]]:
    """The probe list as Verilog, and the registers whose reset was not found: the valid,
    ready and state flip-flops, then the output enable (T) of every TRELLIS_IO. Clocks and
    resets are macros K<n> and R<n> (hierarchical names of up to 90 characters)."""
    probes: list[tuple[str, str, str, str, int]] = []     # name, clock, reset, value, width
    missing: list[str] = []
    waivers: list[str] = []

    def walk(module: Module, path: list[str]) -> None:
        for reg in sorted(module.regs):
            if not NAME_PATTERN.search(reg.split(".")[-1]) or reg not in module.domain:
                continue
            clock, reset = module.domain[reg]
            if reset is None:
                reset = reset_for(module, reg, clock)
            shown = ".".join(path[1:] + [reg])
            if reset is None:
                missing.append(shown)
                continue
            if waived(shown):
                waivers.append(shown)
                continue
            where = ".".join(escape(p) for p in path)
            probes.append((shown, f"{where}.{escape(clock)}", f"{where}.{escape(reset)}",
                           f"{where}.{escape(reg)}", module.regs[reg]))
        for buffer in sorted(module.buffers):
            where = ".".join(escape(p) for p in path)
            shown = ".".join(path[1:] + [buffer, "T"])
            reset = PAD_RESETS.get(path[1] if len(path) > 1 else "")
            if reset is None:
                missing.append(shown)
                continue
            probes.append((shown, f"{where}.clk_i", reset, f"{where}.{escape(buffer)}.T", 1))
        for child, name in module.instances:
            if child in modules:
                walk(modules[child], path + [name])

    walk(modules["surf_top"], ["u_dut"])
    domains = sorted({(clock, reset) for _, clock, reset, _, _ in probes})
    number = {domain: n for n, domain in enumerate(domains)}
    lines = ["// probes.svh : valid, ready and state flip-flops of surf_top, four-state probes",
             "// Generated by tb/xprop/run_xprop.py --update-probes from yosys's netlist of rtl/;",
             "// do not edit. One xprop_probe a register, on the clock and reset of its always",
             f"// block: {len(probes)} probes, {len(domains)} clock and reset pairs.",
             "// Waived (WAIVED in tb/xprop/run_xprop.py):"]
    lines += [f"//   {name}" for name in waivers] or ["//   none"]
    lines.append("")
    for (clock, reset), n in number.items():
        lines += [f"`define K{n} {clock.rstrip()}", f"`define R{n} {reset.rstrip()}"]
    lines.append("")
    for index, (shown, clock, reset, value, width) in enumerate(probes):
        n = number[(clock, reset)]
        lines += [f"xprop_probe #(.WIDTH({width}), .NAME(", f"  \"{shown}\"))",
                  f"  p{index} (.clk_i(`K{n} ), .rst_n_i(`R{n} ), .end_i(run_end), .value_i(",
                  f"  {value}));"]
    lines.append("")
    for n in range(len(domains)):
        lines += [f"`undef K{n}", f"`undef R{n}"]
    return "\n".join(lines) + "\n", missing


# ================================================================================================
# Build and run
# ================================================================================================
def simulate(build: pathlib.Path, netlist: pathlib.Path, probes: pathlib.Path, run_ns: int,
             timeout: float, name: str) -> tuple[Optional[tuple[int, int]], list[str]]:
    """Compile with Icarus and run; returns the summary and the FAIL lines."""
    datdir = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True)
    simlib = pathlib.Path(datdir.stdout.strip()) / "simlib.v"
    if datdir.returncode != 0 or not simlib.exists():
        print("FAIL yosys simulation library not found")
        return None, []
    vvp = build / f"{name}.vvp"
    command = ["iverilog", "-g2012", "-o", str(vvp), "-s", "tb_xprop", "-I", str(probes.parent),
               str(HERE / "xprop_probe.sv"), str(HERE / "tb_xprop.sv"), str(netlist),
               *[str(p) for p in sorted((ROOT / "tb" / "prims").glob("*.sv"))],
               "-l", str(simlib)]
    started = time.time()
    log = build / f"{name}_iverilog.log"
    with log.open("w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not vvp.exists():
        print(f"FAIL iverilog exit {result.returncode}, see {log}")
        for line in log.read_text().splitlines()[:20]:
            print(f"  {line}")
        return None, []
    print(f"iverilog: {time.time() - started:.0f} s")
    started = time.time()
    log = build / f"{name}.log"
    try:
        with log.open("w") as handle:
            subprocess.run(["vvp", "-n", str(vvp), f"+run_ns={run_ns}"], cwd=build,
                           stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        print(f"FAIL vvp time-out after {timeout:.0f} s")
        return None, []
    print(f"vvp: {time.time() - started:.0f} s, log {log}")
    text = log.read_text(errors="replace").splitlines()
    fails = [line for line in text if line.startswith("FAIL")]
    summaries = [m for m in (SUMMARY.match(line) for line in text) if m]
    if not summaries:
        print(f"FAIL no summary line in {log}")
        for line in text[-10:]:
            print(f"  {line}")
        return None, fails
    return (int(summaries[-1].group(1)), int(summaries[-1].group(2))), fails


def plant(build: pathlib.Path) -> Optional[pathlib.Path]:
    """A copy of rtl/ with the planted fault; None when the line to remove is not found."""
    copy = build / "planted_rtl"
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree(ROOT / "rtl", copy)
    path = copy / PLANT_FILE
    lines = path.read_text().splitlines(keepends=True)
    kept = [line for line in lines if not PLANT_LINE.match(line)]
    if len(kept) != len(lines) - 1:
        print(f"FAIL plant: {len(lines) - len(kept)} reset lines of state_q in {PLANT_FILE}")
        return None
    path.write_text("".join(kept))
    return copy


def main(argv: Optional[list[str]] = None) -> int:
    """Netlist, probes, compile, run, check."""
    parser = argparse.ArgumentParser(description="four-state run of surf_top")
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build" / "xprop")
    parser.add_argument("--run-ns", type=int, default=120_000,
                        help="simulated time, ns (the SDRAM initialization ends near 102 us)")
    parser.add_argument("--timeout", type=float, default=3600.0, help="vvp wall time, s")
    parser.add_argument("--update-probes", action="store_true",
                        help="rewrite tb/xprop/probes.svh from the netlist and stop")
    parser.add_argument("--plant", action="store_true",
                        help="run a copy of rtl/ with a register's reset removed; must fail")
    args = parser.parse_args(argv)
    build = args.build.absolute()
    build.mkdir(parents=True, exist_ok=True)
    started = time.time()

    rtl = ROOT / "rtl"
    name = "xprop"
    if args.plant:
        copy = plant(build)
        if copy is None:
            print("0 passed, 1 failed")
            return 1
        rtl, name = copy, "xprop_planted"
    netlist = build / f"{name}_netlist.v"
    if not make_netlist(rtl, netlist, build / f"{name}_yosys.log"):
        print("0 passed, 1 failed")
        return 1

    modules = parse_netlist(netlist)
    text, missing = make_probes(modules)
    for reg in missing:
        print(f"FAIL probes: no reset found for {reg}")
    for suffix, reason in WAIVED.items():
        print(f"waived: *.{suffix}: {reason}")
    generated = build / "probes.svh"
    generated.write_text(text)
    if args.update_probes:
        PROBES.write_text(text)
        print(f"probes: wrote {PROBES.relative_to(ROOT)}, {text.count('xprop_probe #')} probes")
        return 1 if missing else 0
    if not args.plant and (not PROBES.exists() or PROBES.read_text() != text):
        print(f"FAIL probes: {PROBES.relative_to(ROOT)} differs from the netlist's probe list "
              f"({generated}); rerun with --update-probes and commit it")
        print("0 passed, 1 failed")
        return 1
    # the planted copy runs the list made from its own netlist (the same registers)
    probes = generated if args.plant else PROBES
    summary, fails = simulate(build, netlist, probes, args.run_ns, args.timeout, name)
    print(f"total {time.time() - started:.0f} s")
    if summary is None:
        print("0 passed, 1 failed")
        return 1
    passed, failed = summary
    if args.plant:
        caught = [line for line in fails if PLANT_SIGNAL in line]
        for line in fails[:10]:
            print(line)
        ok = failed > 0 and bool(caught)
        print(f"planted X in {PLANT_SIGNAL}: {'reported' if ok else 'NOT reported'} "
              f"({passed} passed, {failed} failed in the planted run)")
        print(f"{int(ok)} passed, {int(not ok)} failed")
        return 0 if ok else 1
    for line in fails:
        print(line)
    print(f"{passed} passed, {failed + len(missing)} failed")
    return 1 if failed or missing or passed == 0 else 0


if __name__ == "__main__":
    sys.exit(main())
