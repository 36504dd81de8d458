#!/usr/bin/env python3
# ------------------------------------------------------------------------------------------------
# unit_resources.py : resources of each unit from hierarchical synthesis
# ------------------------------------------------------------------------------------------------
"""Synthesize one or more tops of rtl/ with the hierarchy kept and print, for every module
instance, LUT4, CCU2C, TRELLIS_DPR16X4, flip-flops, DP16KD and MULT18X18D, and the logic-cell
equivalent LUT4 + 2 CCU2C + 6 DPR16X4 (a carry cell takes two logic cells and a 16 x 4 LUT RAM
six, before the packer's own additions).

Usage: unit_resources.py TOP [TOP ...] [--out FILE]

Exits non-zero when yosys fails or a statistics section cannot be read.
"""

import argparse
import re
import subprocess
import sys
from pathlib import Path

CELLS = ["LUT4", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF", "DP16KD", "MULT18X18D"]


def rtl_files() -> list[str]:
    """Package files first, then every other module of rtl/."""
    files = sorted(str(p) for p in Path("rtl").glob("*.sv"))
    packages = ["rtl/surf_pkg.sv"] + [f for f in files if f.endswith("_pkg.sv")
                                      and f != "rtl/surf_pkg.sv"]
    return packages + [f for f in files if f not in packages]


def synthesize(top: str, folder: Path) -> str:
    """Run yosys with the hierarchy kept and return its statistics text."""
    folder.mkdir(parents=True, exist_ok=True)
    stat = folder / f"{top}_stat.txt"
    script = (f"read_slang {' '.join(rtl_files())} flow/device_prims.sv --top {top} "
              f"--empty-blackboxes --best-effort-hierarchy; hierarchy -top {top}; "
              f"synth_ecp5 -noflatten -nowidelut -top {top}; tee -q -o {stat} stat")
    result = subprocess.run(["yosys", "-q", "-l", str(folder / f"{top}.log"), "-p", script],
                            stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    if result.returncode != 0 or not stat.is_file():
        raise SystemExit(f"yosys failed on {top}, see {folder / (top + '.log')}")
    return stat.read_text()


def parse(text: str) -> dict[str, dict[str, int]]:
    """Cell counts of every module section of a yosys stat report."""
    sections = re.split(r"\n=== (\S+) ===", text)
    if len(sections) < 3:
        raise SystemExit("no module section in the statistics")
    modules = {}
    for index in range(1, len(sections), 2):
        body = sections[index + 1].split("=== design hierarchy ===")[0]
        counts = {}
        for cell in CELLS:
            found = re.search(rf"^\s+(\d+)\s+{cell}\s*$", body, re.MULTILINE)
            counts[cell] = int(found.group(1)) if found else 0
        modules[sections[index]] = counts
    return modules


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tops", nargs="+")
    parser.add_argument("--out", default=None)
    args = parser.parse_args()

    rows = []
    for top in args.tops:
        for name, counts in parse(synthesize(top, Path("build/units"))).items():
            equivalent = (counts["LUT4"] + 2 * counts["CCU2C"]
                          + 6 * counts["TRELLIS_DPR16X4"])
            rows.append((top, name.split("$")[-1] if "$" in name else name, counts, equivalent))

    header = (f"{'Top':14s} {'Instance':64s} {'Cells':>7s} {'LUT4':>6s} {'CCU2C':>6s} "
              f"{'DPR16':>6s} {'FF':>6s} {'EBR':>4s} {'MULT':>4s}")
    lines = [header, "-" * len(header)]
    for top, name, counts, equivalent in rows:
        lines.append(f"{top:14s} {name[:64]:64s} {equivalent:7d} {counts['LUT4']:6d} "
                     f"{counts['CCU2C']:6d} {counts['TRELLIS_DPR16X4']:6d} "
                     f"{counts['TRELLIS_FF']:6d} {counts['DP16KD']:4d} "
                     f"{counts['MULT18X18D']:4d}")
    text = "\n".join(lines) + "\n"
    if args.out:
        Path(args.out).write_text(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
