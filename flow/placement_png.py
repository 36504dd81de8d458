#!/usr/bin/env python3
# ------------------------------------------------------------------------------------------------
# placement_png.py : small PNG of a placed design, with the floorplan's regions
# ------------------------------------------------------------------------------------------------
"""Draw the placement of a nextpnr-ecp5 JSON (written with --write) as a small PNG.

Each tile is a 3 x 3 pixel block: logic slices in shades of blue by how many of the four
slices are used, EBR in orange, DSP in green, I/O in red. Units of interest can be highlighted
by a cell-name prefix (--highlight u_lane0/u_d_datapath=magenta). No third-party packages.

Floorplan (specification, section Floorplan): with --floorplan, or when floorplan.json lies
beside the placed JSON, the outline of every region is drawn in white and every cell that
carries a FLOORPLAN_REGION attribute is checked to sit inside its region: one line per cell
outside, a line per region, and 'N passed, N failed' over the regions; the exit status is 1
when a cell is outside, a region is unknown or no cell carries a region. Lines starting 'info'
give the share of each unit's logic cells on its region's tiles (not held, not judged).
"""

import argparse
import json
import re
import struct
import zlib
from collections import Counter
from pathlib import Path

import numpy as np

BEL_PATTERN = re.compile(r"X(\d+)/Y(\d+)/(\w+)")
COLOURS = {
    "magenta": (220, 40, 200),
    "yellow": (240, 220, 40),
    "cyan": (40, 220, 220),
    "white": (250, 250, 250),
}
OUTLINE = (250, 250, 250)
HARD_TYPES = ("DP16KD", "MULT18X18D")
LOGIC_TYPES = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW")
MAX_LINES = 40


def write_png(path: Path, image: np.ndarray) -> None:
    """Write an RGB uint8 image as a PNG file."""
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind: bytes, data: bytes) -> bytes:
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def region_tiles(region: dict) -> set[tuple[int, int]]:
    """Slice tiles of a region from its rectangles (x0, y0, x1, y1, inclusive)."""
    tiles = set()
    for x0, y0, x1, y1 in region["rectangles"]:
        tiles |= {(x, y) for x in range(x0, x1 + 1) for y in range(y0, y1 + 1)}
    return tiles


def check_regions(cells: dict, floorplan: dict) -> tuple[int, int, list[str]]:
    """Check that every cell with a FLOORPLAN_REGION sits in its region.

    Returns (passed, failed, lines): one line per cell outside (the first MAX_LINES) and one per
    region; a region passes when all of its cells are inside."""
    regions = {r["name"]: r for r in floorplan["regions"]}
    tiles = {name: region_tiles(r) for name, r in regions.items()}
    sites = {name: {(x, y) for x, y, _ in r["sites"]} for name, r in regions.items()}
    inside: Counter = Counter()
    outside: Counter = Counter()
    lines: list[str] = []
    unknown: Counter = Counter()
    for name, cell in cells.items():
        attributes = cell.get("attributes", {})
        region = attributes.get("FLOORPLAN_REGION")
        if region is None:
            continue
        if region not in regions:
            unknown[region] += 1
            continue
        match = BEL_PATTERN.match(attributes.get("NEXTPNR_BEL", ""))
        if not match:
            outside[region] += 1
            if sum(outside.values()) <= MAX_LINES:
                lines.append(f"FAIL {name}: not placed, region {region}")
            continue
        x, y = int(match[1]), int(match[2])
        allowed = sites[region] if cell.get("type") in HARD_TYPES else tiles[region]
        if (x, y) in allowed:
            inside[region] += 1
        else:
            outside[region] += 1
            if sum(outside.values()) <= MAX_LINES:
                lines.append(f"FAIL {name}: at X{x}/Y{y}, outside region {region}")
    if sum(outside.values()) > MAX_LINES:
        lines.append(f"FAIL ... {sum(outside.values()) - MAX_LINES} more cells outside")
    passed = failed = 0
    for region in unknown:
        lines.append(f"FAIL {unknown[region]} cells name region {region}, which the floorplan "
                     f"does not hold")
        failed += 1
    if not inside and not outside:
        lines.append("FAIL no placed cell carries a FLOORPLAN_REGION attribute")
        failed += 1
    for name in regions:
        total = inside[name] + outside[name]
        verdict = "ok  " if outside[name] == 0 else "FAIL"
        lines.append(f"{verdict} region {name}: {inside[name]} of {total} cells inside")
        if outside[name] == 0:
            passed += 1
        else:
            failed += 1
    return passed, failed, lines


def logic_inside(cells: dict, floorplan: dict) -> list[str]:
    """Share of each unit's logic cells (by the region's name pattern, first match wins) that
    lie on its region's tiles. Information only: the floorplan does not hold logic cells."""
    units = [(r["name"], re.compile(r["pattern"]), region_tiles(r))
             for r in floorplan["regions"] if r.get("pattern")]
    inside: Counter = Counter()
    total: Counter = Counter()
    for name, cell in cells.items():
        if cell.get("type") not in LOGIC_TYPES:
            continue
        match = BEL_PATTERN.match(cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
        if not match:
            continue
        for unit, pattern, tiles in units:
            if pattern.match(name):
                total[unit] += 1
                inside[unit] += (int(match[1]), int(match[2])) in tiles
                break
    return [f"info region {unit}: {inside[unit]} of {total[unit]} logic cells of the unit "
            f"on its tiles ({100 * inside[unit] / max(1, total[unit]):.1f} %)"
            for unit, _, _ in units]


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("placed_json")
    parser.add_argument("png")
    parser.add_argument("--highlight", action="append", default=[],
                        help="PREFIX=COLOUR, cells whose name starts with PREFIX")
    parser.add_argument("--floorplan", help="regions written by flow/floorplan.py "
                        "(default: floorplan.json beside the placed JSON, when present)")
    args = parser.parse_args()

    placed_path = Path(args.placed_json)
    design = json.loads(placed_path.read_text())
    top = next(iter(design["modules"].values()))
    cells = top["cells"]
    width, height = 128, 96
    slices = np.zeros((height, width), dtype=np.int32)
    kinds: dict[tuple[int, int], str] = {}
    marks: dict[tuple[int, int], tuple[int, int, int]] = {}
    highlights = [(h.split("=")[0], COLOURS[h.split("=")[1]]) for h in args.highlight]
    placed = 0
    for name, cell in cells.items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        match = BEL_PATTERN.match(bel)
        if not match:
            continue
        placed += 1
        x, y, site = int(match[1]), int(match[2]), match[3]
        if x >= width or y >= height:
            continue
        if site.startswith("SLICE"):
            slices[y, x] += 1
        elif site.startswith("EBR"):
            kinds[(x, y)] = "ebr"
        elif site.startswith("MULT") or site.startswith("ALU") or "DSP" in site:
            kinds[(x, y)] = "dsp"
        elif site.startswith("PIO") or site.startswith("IOLOGIC"):
            kinds[(x, y)] = "io"
        for prefix, colour in highlights:
            if name.startswith(prefix):
                marks[(x, y)] = colour
    if placed == 0:
        raise SystemExit("placement_png: no placed cell found (was the JSON written by nextpnr?)")

    image = np.full((height * 3, width * 3, 3), 24, dtype=np.uint8)
    level = np.clip(slices, 0, 8) / 8.0
    for y in range(height):
        for x in range(width):
            if slices[y, x]:
                shade = (int(40 + 60 * level[y, x]), int(70 + 90 * level[y, x]),
                         int(120 + 135 * level[y, x]))
                image[3 * y:3 * y + 3, 3 * x:3 * x + 3] = shade
    for (x, y), kind in kinds.items():
        colour = {"ebr": (250, 150, 30), "dsp": (60, 200, 60), "io": (220, 50, 50)}[kind]
        image[3 * y:3 * y + 3, 3 * x:3 * x + 3] = colour
    for (x, y), colour in marks.items():
        image[3 * y + 1, 3 * x + 1] = colour

    floorplan_path = Path(args.floorplan) if args.floorplan else \
        placed_path.parent / "floorplan.json"
    status = 0
    if args.floorplan or floorplan_path.is_file():
        if not floorplan_path.is_file():
            print(f"FAIL floorplan {floorplan_path} is missing")
            print("0 passed, 1 failed")
            return 1
        floorplan = json.loads(floorplan_path.read_text())
        # Outline: the border of each region's tiles, and a frame round each of its sites
        for region in floorplan["regions"]:
            if not region.get("outline", True):
                continue
            tiles = region_tiles(region)
            for x, y in tiles:
                if x >= width or y >= height:
                    continue
                block = image[3 * y:3 * y + 3, 3 * x:3 * x + 3]
                if (x - 1, y) not in tiles:
                    block[:, 0] = OUTLINE
                if (x + 1, y) not in tiles:
                    block[:, 2] = OUTLINE
                if (x, y - 1) not in tiles:
                    block[0, :] = OUTLINE
                if (x, y + 1) not in tiles:
                    block[2, :] = OUTLINE
        passed, failed, lines = check_regions(cells, floorplan)
        for line in lines + logic_inside(cells, floorplan):
            print(line)
        print(f"{passed} passed, {failed} failed")
        status = 0 if failed == 0 else 1
    write_png(Path(args.png), image)
    print(f"placement_png: {placed} placed cells drawn into {args.png}")
    return status


if __name__ == "__main__":
    raise SystemExit(main())
