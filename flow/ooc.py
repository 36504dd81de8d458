#!/usr/bin/env python3
# ------------------------------------------------------------------------------------------------
# ooc.py : out-of-context synthesis and timing of one unit
# ------------------------------------------------------------------------------------------------
"""Synthesize one module of rtl/ alone and place and route it out of context on seeds run
side by side, then report Fmax per seed, resource counts and the worst path.

Usage: ooc.py MODULE [--freq MHZ] [--seeds 1 2 3] [--target MHZ]

Exits non-zero when a tool fails, a report is missing, or no seed reaches --target (by default
the --freq figure, about a third above the unit's clock).
"""

import argparse
import json
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path


def rtl_files() -> list[str]:
    """Package files first, then every other module of rtl/."""
    files = sorted(str(p) for p in Path("rtl").glob("*.sv"))
    packages = ["rtl/surf_pkg.sv"] + [f for f in files if f.endswith("_pkg.sv")
                                      and f != "rtl/surf_pkg.sv"]
    return packages + [f for f in files if f not in packages]


def run_seed(module: str, folder: Path, freq: float, seed: int) -> dict:
    """Place and route one seed and return its report, or an error entry."""
    report = folder / f"report_seed{seed}.json"
    log = folder / f"nextpnr_seed{seed}.log"
    command = ["nextpnr-ecp5", "--85k", "--package", "CABGA381", "--speed", "8",
               "--out-of-context", "--json", str(folder / f"{module}.json"),
               "--freq", str(freq), "--placer", "static", "--seed", str(seed),
               "--timing-allow-fail", "--report", str(report), "--log", str(log)]
    result = subprocess.run(command, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL,
                            timeout=3600)
    if result.returncode != 0 or not report.is_file():
        return {"seed": seed, "error": f"nextpnr exit {result.returncode}, see {log}"}
    data = json.loads(report.read_text())
    data["seed"] = seed
    return data


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("module")
    parser.add_argument("--freq", type=float, default=146.0)
    parser.add_argument("--target", type=float, default=None)
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2, 3])
    args = parser.parse_args()
    target = args.target if args.target is not None else args.freq

    folder = Path("build/ooc") / args.module
    folder.mkdir(parents=True, exist_ok=True)
    netlist = folder / f"{args.module}.json"
    script = (f"read_slang {' '.join(rtl_files())} flow/device_prims.sv --top {args.module} "
              f"--empty-blackboxes; "
              f"synth_ecp5 -nowidelut -top {args.module} -json {netlist}; "
              f"tee -o {folder / 'stat.txt'} stat")
    result = subprocess.run(["yosys", "-q", "-l", str(folder / "yosys.log"), "-p", script],
                            stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    if result.returncode != 0 or not netlist.is_file():
        print(f"FAIL synthesis of {args.module}, see {folder / 'yosys.log'}")
        print("0 passed, 1 failed")
        return 1
    stat = (folder / "stat.txt").read_text()
    counts = {}
    for cell in ("LUT4", "TRELLIS_FF", "CCU2C", "TRELLIS_DPR16X4", "DP16KD", "MULT18X18D",
                 "ALU54B", "PFUMX", "L6MUX21"):
        found = re.findall(rf"^\s+(\d+)\s+{cell}\s*$", stat, re.MULTILINE)
        counts[cell] = int(found[-1]) if found else 0
    print(f"{args.module}: " + ", ".join(f"{k} {v}" for k, v in counts.items()))

    with ThreadPoolExecutor(max_workers=len(args.seeds)) as pool:
        results = list(pool.map(lambda s: run_seed(args.module, folder, args.freq, s),
                                args.seeds))
    best = 0.0
    failures = 0
    for data in results:
        if "error" in data:
            print(f"seed {data['seed']}: {data['error']}")
            failures += 1
            continue
        for clock, entry in data["fmax"].items():
            achieved = float(entry["achieved"])
            best = max(best, achieved)
            print(f"seed {data['seed']}: {clock} {achieved:.1f} MHz (target {target:.1f})")
        worst = data["critical_paths"][0] if data["critical_paths"] else None
        if worst:
            steps = worst.get("path", [])
            print(f"    worst path {worst.get('from', '?')} -> {worst.get('to', '?')}, "
                  f"{sum(float(s.get('delay', 0)) for s in steps):.2f} ns, {len(steps)} steps")
    met = best >= target and failures < len(args.seeds)
    print(f"{int(met)} passed, {int(not met)} failed")
    return 0 if met else 1


if __name__ == "__main__":
    sys.exit(main())
