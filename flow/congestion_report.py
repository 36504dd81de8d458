#!/usr/bin/env python3
# ------------------------------------------------------------------------------------------------
# congestion_report.py : where a placed product's routing demand and router2's overuse sit
# ------------------------------------------------------------------------------------------------
"""Attribute router2's congestion heat maps and the placement's half-perimeter wire length to
the units and net groups of the product (Specification, section Floorplan; a diagnostic for
the routing of the product, which nextpnr reports only as totals).

Inputs: a placed (or routed) design written by nextpnr-ecp5 with ``--write`` (every cell has
its ``NEXTPNR_BEL``), and the files of one router2 iteration written with
``--router2-heatmap PREFIX``: ``PREFIX_congestion_by_coordinate_N.csv`` (overuse per tile, one
line per x, one column per y) and ``PREFIX_congestion_by_net_N.csv`` (overused wires per net).

Prints four tables:

- heat per unit: each tile's overuse shared equally among the logic cells placed in it and
  summed per unit, with the unit's cells and the mean (a unit whose cells sit in congested
  tiles has a high mean);
- overuse per net group: a group is a net name with every ``[n]`` index dropped and the
  suffix nextpnr's packer adds (``_LUT4...``, ``_TRELLIS...``) cut, lanes merged;
- wire length per net group: half-perimeter of each net's pins, clocks and constants left out;
- overuse per device row in each x range given with ``--columns``.

Usage: congestion_report.py PLACED.json PREFIX ITERATION [--depth 7] [--top 30]
       [--columns lane0:2:53 lane1:54:124]

Exits 1 when a file is missing, a line does not parse, a cell has no placement or the heat
map's shape is not the device's.
"""

import argparse
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import numpy as np

DEVICE_COLUMNS = 128      # heat-map lines (x) of the LFE5U-85F grid as router2 writes it
DEVICE_ROWS = 97          # heat-map columns (y)
BEL = re.compile(r"^X(\d+)/Y(\d+)/")
INDEX = re.compile(r"\[\d+\]")
PACKER_SUFFIX = re.compile(r"_(LUT4|TRELLIS|CCU2C|PFUMX|L6MUX21|DP16KD|MULT18X18D)[_A-Z].*$")
LOGIC = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW")


def fail(message: str) -> None:
    """Stop with a failure line (a report that cannot be made is not a pass)."""
    print(f"FAIL congestion_report: {message}")
    sys.exit(1)


def read_grid(path: Path) -> np.ndarray:
    """Overuse per tile, indexed [x][y] (Specification, section Floorplan)."""
    if not path.is_file():
        fail(f"{path} missing")
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.strip().rstrip(",").split(",")
        try:
            rows.append([int(field) for field in fields])
        except ValueError:
            fail(f"{path}:{number} does not parse")
    if len({len(row) for row in rows}) != 1:
        fail(f"{path} has lines of different lengths")
    grid = np.array(rows, dtype=np.int64)
    if grid.shape != (DEVICE_COLUMNS, DEVICE_ROWS):
        fail(f"{path} has shape {grid.shape}, expected {(DEVICE_COLUMNS, DEVICE_ROWS)}")
    return grid


def group(name: str) -> str:
    """Net group: indexes dropped, packer suffix cut (Specification, section Floorplan)."""
    return PACKER_SUFFIX.sub("", INDEX.sub("[]", name.replace("\\", "")))


def unit(name: str, depth: int) -> str:
    """The first ``depth`` instance names of a hierarchical cell name, indexes dropped."""
    parts = re.split(r"\.(?![^\[]*\])", INDEX.sub("[]", name.replace("\\", "")))
    return ".".join(parts[:depth])


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("placed", type=Path)
    parser.add_argument("prefix")
    parser.add_argument("iteration", type=int)
    parser.add_argument("--depth", type=int, default=7)
    parser.add_argument("--top", type=int, default=30)
    parser.add_argument("--columns", nargs="*", default=["lane0:2:53", "lane1:54:124"])
    args = parser.parse_args()

    heat = read_grid(Path(f"{args.prefix}_congestion_by_coordinate_{args.iteration}.csv"))
    by_net = Path(f"{args.prefix}_congestion_by_net_{args.iteration}.csv")
    if not by_net.is_file():
        fail(f"{by_net} missing")
    if not args.placed.is_file():
        fail(f"{args.placed} missing")
    design = json.loads(args.placed.read_text())
    try:
        module = design["modules"]["top"]
        cells = module["cells"]
        netnames = module["netnames"]
    except KeyError as error:
        fail(f"{args.placed} has no {error} (not a design written by nextpnr)")

    # Tile of every cell, pin positions per net bit
    tile_of: dict[str, tuple[int, int]] = {}
    tile_logic: Counter = Counter()
    pins: dict[int, list[tuple[int, int]]] = defaultdict(list)
    for name, cell in cells.items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if bel is None:
            fail(f"cell {name} has no placement")
        match = BEL.match(bel)
        if match is None:
            fail(f"cell {name} placed at {bel}, which does not parse")
        x, y = int(match.group(1)), int(match.group(2))
        tile_of[name] = (x, y)
        if cell["type"] in LOGIC:
            tile_logic[(x, y)] += 1
        for bits in cell.get("connections", {}).values():
            for bit in bits:
                if isinstance(bit, int):
                    pins[bit].append((x, y))

    # Heat per unit: a tile's overuse shared equally among its logic cells
    unit_heat: Counter = Counter()
    unit_cells: Counter = Counter()
    for name, cell in cells.items():
        if cell["type"] in LOGIC:
            x, y = tile_of[name]
            key = unit(name, args.depth)
            unit_heat[key] += float(heat[x][y]) / tile_logic[(x, y)]
            unit_cells[key] += 1

    names: dict[int, str] = {}
    for name, net in netnames.items():
        for bit in net["bits"]:
            if isinstance(bit, int) and (bit not in names or len(name) < len(names[bit])):
                names[bit] = name

    total_heat = int(heat.sum())
    print(f"Iteration {args.iteration}: overuse {total_heat} summed over tiles")
    in_logic = sum(unit_heat.values())
    print(f"\nHeat per unit (depth {args.depth}; a tile's overuse shared among its logic cells, "
          f"{in_logic:.0f} in logic tiles): heat, share, logic cells, heat per cell")
    for key, value in unit_heat.most_common(args.top):
        print(f"  {value:9.0f} {100 * value / in_logic:5.1f} % {unit_cells[key]:7d} "
              f"{value / unit_cells[key]:6.2f}  {key}")

    overuse: Counter = Counter()
    overuse_nets: Counter = Counter()
    for number, line in enumerate(by_net.read_text().splitlines(), 1):
        name, _, value = line.rpartition(",")
        if not name or not value.strip().isdigit():
            fail(f"{by_net}:{number} does not parse")
        overuse[group(name)] += int(value)
        overuse_nets[group(name)] += 1
    total_overuse = sum(overuse.values())
    print(f"\nOverused wires per net group: wires, share, nets (total {total_overuse})")
    for key, value in overuse.most_common(args.top):
        print(f"  {value:9d} {100 * value / total_overuse:5.1f} % {overuse_nets[key]:7d}  {key}")

    length: Counter = Counter()
    arcs: Counter = Counter()
    for bit, points in pins.items():
        if len(points) < 2:
            continue
        name = names.get(bit, "")
        if "$glbnet$" in name or "$PACKER" in name or not name:
            continue
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        key = group(name)
        length[key] += (max(xs) - min(xs)) + (max(ys) - min(ys))
        arcs[key] += len(points) - 1
    total_length = sum(length.values())
    print(f"\nHalf-perimeter wire length per net group: length, share, arcs (total "
          f"{total_length}, {sum(arcs.values())} arcs)")
    for key, value in length.most_common(args.top):
        print(f"  {value:9d} {100 * value / total_length:5.1f} % {arcs[key]:7d}  {key}")

    print("\nOveruse per row y, summed over each x range")
    ranges = []
    for text in args.columns:
        label, low, high = text.split(":")
        ranges.append((label, int(low), int(high)))
    print("    y " + " ".join(f"{label:>8s}" for label, _, _ in ranges))
    for y in range(DEVICE_ROWS):
        values = [int(heat[low:high + 1, y].sum()) for _, low, high in ranges]
        if any(values):
            print(f"  {y:3d} " + " ".join(f"{value:8d}" for value in values))
    return 0


if __name__ == "__main__":
    sys.exit(main())
