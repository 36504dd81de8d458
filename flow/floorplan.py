#!/usr/bin/env python3
# ------------------------------------------------------------------------------------------------
# floorplan.py : floorplan of surf_top, run by nextpnr-ecp5 before placement and routing
# ------------------------------------------------------------------------------------------------
"""Floorplan of surf_top: unit regions before placement, pin-side registers before routing.

Specification, section Floorplan. nextpnr-ecp5 runs this file twice, with the design in
``ctx``: with ``--pre-place`` after packing, and with ``--pre-route`` after placement.

Before placement the script

- reads the slice tiles, block RAM (DP16KD) and multiplier (MULT18X18D) sites of the device and
  the pad of every constrained pin from the packed design,
- assigns every logic cell to a unit by its hierarchical name; cells without one (carry feed
  cells) follow the carry chain, LUT RAM or LUT-to-register pair they belong to,
- sizes a strip of columns beside the camera pads for the captures and one beside the SDRAM
  pads for the memory system, and a block below the bridge pads reaching the first block RAM
  row for the host link, each grown until its logic fill is at most the aim,
- splits the remaining columns between the built lanes where their largest fill is lowest,
- gives each hard-block user the block RAM and multiplier sites it needs at the device's fill,
  and holds its block RAM and multipliers there (CONSTRAINED),
- prints a table of the regions and raises FloorplanError when one cannot hold its cells.

It then binds every flip-flop that feeds an SDRAM output or enable I/O register (with the
LUT that feeds its DI input) to a free flip-flop bel within PIN_DISTANCE of its I/O cell, at
user strength, so that the placer builds around it (``bind_pin_registers``). Before routing
it checks that every such register is still within PIN_DISTANCE and moves any that is not
(``move_pin_registers``; with the binding, none moves).

With FLOORPLAN_STRIPES=rows it binds each lane's D and O stripe block RAMs in bank order on
two block RAM rows before placement (``stripe_rows``; an option that measured worse and is off).

With FLOORPLAN_JSON set it writes the regions to that file for flow/placement_png.py; every
held or moved cell carries its region in the attribute FLOORPLAN_REGION.

Run alone, ``python3 flow/floorplan.py --self-test`` checks the sizing and the pin-side
register move on models of the device.
"""

import itertools
import json
import math
import os
import re
import sys
from collections import Counter, defaultdict
from dataclasses import dataclass, field

# Fill aimed at in the logic of each region sized here (LUTs, flip-flops, LUT RAM)
AIM = 0.80

# Resources counted in each region, by bel and cell type
RESOURCE_OF_TYPE = {
    "TRELLIS_COMB": "COMB",
    "TRELLIS_FF": "FF",
    "TRELLIS_RAMW": "RAMW",
    "DP16KD": "EBR",
    "MULT18X18D": "MULT",
}
LOGIC = ("COMB", "FF", "RAMW")
# Cells held in their unit's region: the hard blocks. The logic of a unit is drawn to them by
# its wires. With nextpnr-ecp5 0.11.1 and its static placer, holding flip-flops in regions
# makes the legalizer search without end (a slice tile takes flip-flops of one clock and one
# set/reset net only, and it cannot free a tile of another set), and holding the LUTs too
# made the refinement stall on the one-lane build and legalization fail on the product.
CONSTRAINED = ("EBR", "MULT")
HARD = ("EBR", "MULT")
RESOURCES = LOGIC + HARD

# Units by cell-name pattern, first match wins; the lanes are found by LANE_PATTERN
LANE_PATTERN = re.compile(r"^g_lane\[(\d+)\]\.g_built\.u_lane\.")
UNIT_PATTERNS = (
    ("cameras", re.compile(r"^u_memory_system\.g_camera\[\d+\]\.u_capture\.")),
    ("host", re.compile(r"^u_host_link\.")),
    ("memory", re.compile(r"^u_memory_system\.")),
)

# The edge units: pins by port-name prefix, and the shape of the region beside them
EDGE_UNITS = (
    # name, port prefix, shape
    ("cameras", "cam", "strip"),
    ("memory", "sdram_", "strip"),
    ("host", "ft_", "block"),
)

# Pin-side registers of the SDRAM pins: flip-flops of the PHY driving an I/O cell's output or
# output-enable register directly
PHY_PREFIX = "u_memory_system.u_phy."
PHY_PORT_PREFIX = "sdram_"
IO_DATA_PORTS = ("TXDATA0", "TXDATA1", "TSDATA0", "TSDATA1")
PIN_DISTANCE = 5            # slice tiles from the I/O cell, in x plus y
CLEAR_DISTANCE = 8          # reach of the flip-flops and LUTs moved off a tile to make room

CONSTANT_NETS = ("$PACKER_GND_NET", "$PACKER_VCC_NET")
# LUT ports that tie a LUT to a carry chain or a LUT RAM
# Stripes whose block RAMs are bound in bank order (FLOORPLAN_STRIPES=rows): the D stripe's 29
# banks and the O stripe's 29 ports, the first STRIPE_SPLIT banks on one block RAM row and the
# rest on another, each run on consecutive sites centred on one column, so that each eight-bank
# group of the read crossbar lies together (section Floorplan, Stripe rows)
STRIPES = (
    ("d_stripe", re.compile(r"\.u_d_datapath\.u_stripe\.g_bank\[(\d+)\]\.")),
    ("o_stripe", re.compile(r"\.u_o_datapath\.u_stripe\.g_port\[(\d+)\]\.")),
)
STRIPE_SPLIT = 16

CLUSTER_PORTS = ("FCI", "FCO", "WCK", "WRE", "WD", "WAD0", "WAD1", "WAD2", "WAD3")


class FloorplanError(Exception):
    """A region cannot hold its cells, or the design does not look as expected."""


# ------------------------------------------------------------------------------------------------
# Device and regions
# ------------------------------------------------------------------------------------------------
@dataclass
class Site:
    """One block RAM or multiplier site."""
    bel: str
    x: int
    y: int


@dataclass
class Device:
    """Slice tiles with their logic capacity, and the hard-block sites."""
    tiles: dict[tuple[int, int], Counter]
    sites: dict[str, list[Site]]

    def columns(self) -> list[int]:
        return sorted({x for x, _ in self.tiles})

    def rows(self) -> list[int]:
        return sorted({y for _, y in self.tiles})


@dataclass
class Region:
    """A placement region: slice tiles and the hard-block sites given to it."""
    name: str
    tiles: set[tuple[int, int]]
    sites: dict[str, list[Site]] = field(default_factory=lambda: {r: [] for r in HARD})
    need: Counter = field(default_factory=Counter)
    aim: float = AIM

    def capacity(self, device: Device) -> Counter:
        total: Counter = Counter()
        for tile in self.tiles:
            total.update(device.tiles[tile])
        for resource in HARD:
            total[resource] = len(self.sites[resource])
        return total

    def fill(self, device: Device) -> dict[str, float]:
        capacity = self.capacity(device)
        return {r: (self.need[r] / capacity[r] if capacity[r] else
                    (0.0 if self.need[r] == 0 else math.inf)) for r in RESOURCES}

    def rectangles(self) -> list[tuple[int, int, int, int]]:
        """The tiles as rectangles (x0, y0, x1, y1): rows with equal column runs are merged."""
        runs_of_row: dict[int, list[tuple[int, int]]] = {}
        for y in sorted({y for _, y in self.tiles}):
            xs = sorted(x for x, ty in self.tiles if ty == y)
            runs, start = [], xs[0]
            for previous, x in zip(xs, xs[1:] + [None]):
                if x is None or x != previous + 1:
                    runs.append((start, previous))
                    start = x
            runs_of_row[y] = runs
        rectangles, open_runs = [], {}
        rows = sorted(runs_of_row)
        for index, y in enumerate(rows):
            adjacent = index > 0 and rows[index - 1] == y - 1
            current = set(runs_of_row[y])
            for run in list(open_runs):
                if not adjacent or run not in current:
                    y0 = open_runs.pop(run)
                    rectangles.append((run[0], y0, run[1], rows[index - 1]))
            for run in current:
                open_runs.setdefault(run, y)
        for run, y0 in open_runs.items():
            rectangles.append((run[0], y0, run[1], rows[-1]))
        return sorted(rectangles, key=lambda r: (r[1], r[0]))

    def bounds(self) -> tuple[int, int, int, int]:
        xs = [x for x, _ in self.tiles]
        ys = [y for _, y in self.tiles]
        return min(xs), min(ys), max(xs), max(ys)


def side_of(device: Device, pads: list[tuple[int, int]]) -> str:
    """The device edge nearest to most of the pads."""
    xs = [x for x, _ in device.tiles]
    ys = [y for _, y in device.tiles]
    x0, x1, y0, y1 = min(xs), max(xs), min(ys), max(ys)
    votes: Counter = Counter()
    for x, y in pads:
        distance = {"left": x - x0, "right": x1 - x, "top": y - y0, "bottom": y1 - y}
        votes[min(distance, key=distance.get)] += 1
    return votes.most_common(1)[0][0]


def hard_fill(device: Device, needs: dict[str, Counter], aim: float) -> dict[str, float]:
    """Fill given to each hard-block user: the aim, or the device's own fill when it is higher."""
    fill = {}
    for resource in HARD:
        total = sum(need[resource] for need in needs.values())
        available = len(device.sites[resource])
        if total > available:
            raise FloorplanError(f"the design needs {total} {resource} sites, the device has "
                                 f"{available}")
        fill[resource] = max(aim, total / available if available else 0.0)
    return fill


def give_sites(region: Region, candidates: dict[str, list[Site]], fill: dict[str, float],
               key) -> bool:
    """Give the region the sites it needs at the given fill, nearest first; False if short."""
    for resource in HARD:
        count = math.ceil(region.need[resource] / fill[resource]) if region.need[resource] else 0
        ordered = sorted(candidates[resource], key=key)
        if len(ordered) < count:
            return False
        region.sites[resource] = ordered[:count]
    return True


def edge_region(device: Device, name: str, shape: str, side: str, pads: list[tuple[int, int]],
                need: Counter, taken: set, taken_sites: set, fill: dict[str, float],
                aim: float) -> Region:
    """Grow a strip or block beside the pads until it holds its unit at the aim."""
    columns, rows = device.columns(), device.rows()
    free = {t for t in device.tiles if t not in taken}
    pad_xs = sorted(x for x, _ in pads)
    pad_ys = sorted(y for _, y in pads)

    def sites_in(tiles: set[tuple[int, int]], span_x, span_y) -> dict[str, list[Site]]:
        return {r: [s for s in device.sites[r] if s.bel not in taken_sites
                    and span_x[0] <= s.x <= span_x[1] and span_y[0] <= s.y <= span_y[1]]
                for r in HARD}

    def fits(region: Region) -> bool:
        capacity = region.capacity(device)
        return all(region.need[r] <= aim * capacity[r] for r in LOGIC)

    if shape == "strip":
        # Full extent of the pads along the edge, depth grows from the edge inward
        if side in ("left", "right"):
            span = [y for y in rows if pad_ys[0] - 1 <= y <= pad_ys[-1] + 1]
            order = columns if side == "left" else columns[::-1]
        else:
            span = [x for x in columns if pad_xs[0] - 1 <= x <= pad_xs[-1] + 1]
            order = rows if side == "top" else rows[::-1]
        for depth in range(1, len(order) + 1):
            chosen = order[:depth]
            if side in ("left", "right"):
                tiles = {(x, y) for x in chosen for y in span if (x, y) in free}
                span_x, span_y = (min(chosen), max(chosen)), (span[0], span[-1])
                edge = (lambda s: abs(s.x - order[0]))
            else:
                tiles = {(x, y) for y in chosen for x in span if (x, y) in free}
                span_x, span_y = (span[0], span[-1]), (min(chosen), max(chosen))
                edge = (lambda s: abs(s.y - order[0]))
            region = Region(name, tiles, need=need, aim=aim)
            middle = (pad_xs[len(pad_xs) // 2], pad_ys[len(pad_ys) // 2])
            if fits(region) and give_sites(
                    region, sites_in(tiles, span_x, span_y), fill,
                    key=lambda s: (edge(s), abs(s.x - middle[0]) + abs(s.y - middle[1]))):
                return region
        raise FloorplanError(f"region {name}: no strip beside the pads holds the unit")

    # Block: centred on the pads' median along a top or bottom edge, down to the first row of
    # block RAM, width grows from the middle
    if side not in ("top", "bottom"):
        raise FloorplanError(f"region {name}: a block is built on the top or bottom edge only")
    ebr_rows = sorted({s.y for s in device.sites["EBR"]})
    if side == "top":
        limit = ebr_rows[0]
        depth_rows = [y for y in rows if y < limit]
    else:
        limit = ebr_rows[-1]
        depth_rows = [y for y in rows if y > limit]
    middle = pad_xs[len(pad_xs) // 2]
    candidates = {r: [s for s in device.sites[r] if s.bel not in taken_sites] for r in HARD}
    candidates["EBR"] = [s for s in candidates["EBR"] if s.y == limit]
    for half in range(0, len(columns)):
        span = [x for x in columns if middle - half <= x <= middle + half]
        tiles = {(x, y) for x in span for y in depth_rows if (x, y) in free}
        region = Region(name, tiles, need=need, aim=aim)
        centre_y = (depth_rows[0] + depth_rows[-1]) / 2
        if fits(region) and give_sites(region, candidates, fill,
                                       key=lambda s: (abs(s.x - middle), abs(s.y - centre_y))):
            return region
    raise FloorplanError(f"region {name}: no block beside the pads holds the unit")


def split_lanes(device: Device, lanes: list[int], needs: dict[str, Counter], taken: set,
                taken_sites: set, aim: float) -> list[Region]:
    """Share the free columns between the lanes, left to right, where the worst fill is lowest."""
    free = sorted(t for t in device.tiles if t not in taken)
    sites = {r: [s for s in device.sites[r] if s.bel not in taken_sites] for r in HARD}
    names = [f"lane{lane}" for lane in lanes]
    if not lanes:
        return []
    if len(lanes) == 1:
        region = Region(names[0], set(free), need=needs[names[0]], aim=aim)
        region.sites = {r: list(sites[r]) for r in HARD}
        return [region]
    if len(lanes) != 2:
        raise FloorplanError("the lane split is written for one or two lanes")
    # Capacity left of and including each column, then the cut with the lowest worst fill
    columns = sorted({x for x, _ in free} | {s.x for r in HARD for s in sites[r]})
    per_column: dict[int, Counter] = defaultdict(Counter)
    for tile in free:
        per_column[tile[0]].update(device.tiles[tile])
    for resource in HARD:
        for site in sites[resource]:
            per_column[site.x][resource] += 1
    total: Counter = Counter()
    for column in columns:
        total.update(per_column[column])
    left_capacity: Counter = Counter()
    best = None
    for cut in columns[:-1]:
        left_capacity.update(per_column[cut])
        worst = 0.0
        for name, capacity in ((names[0], left_capacity), (names[1], total - left_capacity)):
            for resource in RESOURCES:
                need = needs[name][resource]
                if need:
                    worst = max(worst, need / capacity[resource] if capacity[resource]
                                else math.inf)
        if best is None or worst < best[0]:
            best = (worst, cut)
    cut = best[1]
    left = Region(names[0], {t for t in free if t[0] <= cut}, need=needs[names[0]], aim=aim)
    right = Region(names[1], {t for t in free if t[0] > cut}, need=needs[names[1]], aim=aim)
    left.sites = {r: [s for s in sites[r] if s.x <= cut] for r in HARD}
    right.sites = {r: [s for s in sites[r] if s.x > cut] for r in HARD}
    return [left, right]


def plan(device: Device, needs: dict[str, Counter], pads: dict[str, list[tuple[int, int]]],
         lanes: list[int], aim: float = AIM) -> list[Region]:
    """All regions of the design; raises FloorplanError when one cannot hold its cells."""
    fill = hard_fill(device, needs, aim)
    taken: set = set()
    taken_sites: set = set()
    regions: list[Region] = []
    for name, _, shape in EDGE_UNITS:
        if not needs.get(name):
            continue
        if not pads.get(name):
            raise FloorplanError(f"region {name}: none of its pins was found")
        side = side_of(device, pads[name])
        region = edge_region(device, name, shape, side, pads[name], needs[name], taken,
                             taken_sites, fill, aim)
        taken |= region.tiles
        taken_sites |= {s.bel for r in HARD for s in region.sites[r]}
        regions.append(region)
    regions += split_lanes(device, lanes, needs, taken, taken_sites, aim)
    check(device, regions)
    return regions


def check(device: Device, regions: list[Region]) -> None:
    """Raise FloorplanError for any region over its capacity in any resource."""
    over = []
    for region in regions:
        for resource, share in region.fill(device).items():
            if share > 1.0:
                over.append(f"{region.name} {resource} {region.need[resource]} of "
                            f"{region.capacity(device)[resource]}")
    if over:
        raise FloorplanError("regions over capacity: " + ", ".join(over))


def table(device: Device, regions: list[Region]) -> list[str]:
    """Lines of the region table: bounds, rectangles, and need of capacity per resource."""
    lines = [f"{'Region':<18} {'Bounds x0,y0-x1,y1':<19} {'Rects':>5}  "
             + "  ".join(f"{r:>17}" for r in RESOURCES) + "  Worst"]
    for region in regions:
        capacity = region.capacity(device)
        fill = region.fill(device)
        x0, y0, x1, y1 = region.bounds()
        cells = []
        for r in RESOURCES:
            share = f"{100 * fill[r]:5.1f}%" if capacity[r] else "   - "
            cells.append(f"{region.need[r]:>5}/{capacity[r]:<5} {share:>6}")
        worst = max(fill.values())
        flag = "above aim" if worst > region.aim else ""
        lines.append(f"{region.name:<18} {f'{x0},{y0}-{x1},{y1}':<19} "
                     f"{len(region.rectangles()):>5}  " + "  ".join(cells)
                     + f"  {100 * worst:5.1f}% {flag}")
    return lines


# ------------------------------------------------------------------------------------------------
# Design access (inside nextpnr)
# ------------------------------------------------------------------------------------------------
def read_device(ctx):
    """Slice tiles and hard-block sites of the device, the slice bels of each tile, and its
    flip-flop bels in slice order."""
    tiles: dict[tuple[int, int], Counter] = defaultdict(Counter)
    tile_bels: dict[tuple[int, int], list[tuple[str, str]]] = defaultdict(list)
    ff_bels: dict[tuple[int, int], list[tuple[int, str]]] = defaultdict(list)
    sites: dict[str, list[Site]] = {r: [] for r in HARD}
    for bel in ctx.getBels():
        resource = RESOURCE_OF_TYPE.get(ctx.getBelType(bel))
        if resource is None:
            continue
        loc = ctx.getBelLocation(bel)
        if resource in HARD:
            sites[resource].append(Site(bel, loc.x, loc.y))
        else:
            tiles[(loc.x, loc.y)][resource] += 1
            tile_bels[(loc.x, loc.y)].append((bel, resource))
            if resource == "FF":
                ff_bels[(loc.x, loc.y)].append((loc.z, bel))
    # Tiles that hold only hard blocks are not slice tiles
    tiles = {t: c for t, c in tiles.items() if c["COMB"]}
    ff_order = {t: [bel for _, bel in sorted(b)] for t, b in ff_bels.items()}
    return Device(tiles, sites), tile_bels, ff_order


def stripe_rows(sites: list[Site], stripes: list[tuple[str, list[str]]]) -> dict[str, Site]:
    """Sites of the stripes' block RAMs in bank order (section Floorplan, Stripe rows).

    ``sites`` are a lane region's block RAM sites, ``stripes`` each stripe's cells in bank order.
    Each stripe puts its first STRIPE_SPLIT cells on one row and the rest on another row. Of the
    ways to give the runs rows that hold them, the one taken has the stripes' rows nearest
    together, then the fewest runs sharing a row. The runs of a row lie side by side on
    consecutive sites, as a block centred as near as it can be to the middle column of the
    region's sites. Raises FloorplanError when no way holds them."""
    rows: dict[int, list[Site]] = defaultdict(list)
    for site in sites:
        rows[site.y].append(site)
    for row in rows.values():
        row.sort(key=lambda site: site.x)
    xs = sorted(site.x for site in sites)
    middle = xs[len(xs) // 2] if xs else 0
    runs = [(label, part) for label, cells in stripes
            for part in (cells[:STRIPE_SPLIT], cells[STRIPE_SPLIT:]) if part]
    best = None
    names = sorted(rows)
    for choice in itertools.product(names, repeat=len(runs)):
        load: Counter = Counter()
        for (label, part), y in zip(runs, choice):
            load[y] += len(part)
        if any(load[y] > len(rows[y]) for y in load):
            continue
        rows_of: dict[str, list[int]] = defaultdict(list)
        for (label, _), y in zip(runs, choice):
            rows_of[label].append(y)
        if any(len(set(ys)) != len(ys) for ys in rows_of.values()):
            continue
        spread = sum(max(ys) - min(ys) for ys in rows_of.values())
        shared = sum(count - 1 for count in Counter(choice).values())
        key = (spread, shared, choice)
        if best is None or key < best:
            best = key
    if best is None:
        raise FloorplanError("stripes: no two block RAM rows a stripe hold its runs of "
                             + ", ".join(str(len(part)) for _, part in runs))
    placed: dict[str, Site] = {}
    for y in sorted(set(best[2])):
        block = [name for (label, part), row in zip(runs, best[2]) if row == y for name in part]
        row = rows[y]
        start = min(range(len(row) - len(block) + 1),
                    key=lambda i: abs((row[i].x + row[i + len(block) - 1].x) / 2 - middle))
        for offset, name in enumerate(block):
            placed[name] = row[start + offset]
    return placed


def unit_of(name: str) -> str | None:
    """The unit a cell belongs to by its hierarchical name."""
    match = LANE_PATTERN.match(name)
    if match:
        return f"lane{match[1]}"
    for unit, pattern in UNIT_PATTERNS:
        if pattern.match(name):
            return unit
    return None


class Groups:
    """Union-find over cells that the placer keeps together."""

    def __init__(self) -> None:
        self.parent: dict[str, str] = {}

    def find(self, name: str) -> str:
        root = name
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(name, name) != root:
            self.parent[name], name = root, self.parent[name]
        return root

    def union(self, a: str, b: str) -> None:
        ra, rb = self.find(a), self.find(b)
        if ra != rb:
            self.parent[rb] = ra


def read_design(ctx):
    """Cell types, units by group, pads of each edge unit and the pin-side registers."""
    types: dict[str, str] = {}
    bel_attr: dict[str, str] = {}
    for name, cell in ctx.cells:
        types[name] = cell.type
        attrs = cell.attrs
        if cell.bel:
            bel_attr[name] = cell.bel
        elif "BEL" in attrs:
            bel_attr[name] = attrs["BEL"]

    groups = Groups()
    pad_port: dict[str, str] = {}
    io_inputs: dict[str, dict[str, tuple[str, str]]] = defaultdict(dict)
    for net_name, net in ctx.nets:
        driver = net.driver
        if driver.cell is None or net_name in CONSTANT_NETS or net_name.startswith("$glbnet$"):
            continue
        source, port = driver.cell.name, driver.port
        users = []
        for user in net.users:
            users.append((user.cell.name, user.port))
        for cell, user_port in users:
            if types[cell] in ("IOLOGIC", "SIOLOGIC") and user_port in IO_DATA_PORTS:
                io_inputs[cell][user_port] = (source, port)
        if port == "FCO":
            for cell, user_port in users:
                if user_port == "FCI":
                    groups.union(source, cell)
        elif types[source] == "TRELLIS_RAMW" and port.startswith(("WDO", "WADO")):
            for cell, _ in users:
                groups.union(source, cell)
        elif (types[source] == "TRELLIS_COMB" and port == "F" and len(users) == 1
              and types[users[0][0]] == "TRELLIS_FF" and users[0][1] == "DI"):
            groups.union(source, users[0][0])
    # Pads: the net on each pad buffer's B port is the top-level port
    for name, cell in ctx.cells:
        if cell.type != "TRELLIS_IO":
            continue
        for port_name, port in cell.ports:
            if port_name == "B" and port.net is not None:
                pad_port[name] = port.net.name
    return types, bel_attr, groups, pad_port, io_inputs


def pin_registers(locate, types, bel_attr, io_inputs):
    """Pin-side registers of the SDRAM pins, by I/O cell location: {(x, y): [cell, ...]}.

    Every non-constant output or enable input of an SDRAM pin's I/O cell must come straight
    from a flip-flop of the PHY."""
    found: dict[tuple[int, int], list[str]] = defaultdict(list)
    wrong = []
    for io_cell, inputs in sorted(io_inputs.items()):
        registers = [src for src, port in inputs.values()
                     if types[src] == "TRELLIS_FF" and src.startswith(PHY_PREFIX) and port == "Q"]
        if not registers and not io_cell.startswith((PHY_PREFIX, PHY_PORT_PREFIX)):
            continue
        if io_cell not in bel_attr:
            raise FloorplanError(f"I/O cell {io_cell} has no location after packing")
        for data_port, (src, port) in inputs.items():
            if not (types[src] == "TRELLIS_FF" and src.startswith(PHY_PREFIX) and port == "Q"):
                wrong.append(f"{io_cell}.{data_port} <- {src}.{port}")
        found[locate(bel_attr[io_cell])].extend(registers)
    if wrong:
        raise FloorplanError("SDRAM I/O registers not fed by a pin-side flip-flop: "
                             + ", ".join(wrong))
    return found


def paired_bel(ff_bel: str) -> str:
    """The LUT bel whose output reaches a flip-flop bel's DI input directly (FFn <- Kn)."""
    return ff_bel.replace(".FF", ".K")


class PinFabric:
    """Flip-flop bels as the pin-side register mover sees them; the nextpnr version.

    A flip-flop whose DI input is used takes it straight from the LUT of its own slice half,
    so that LUT moves with it."""

    def __init__(self, ctx, ff_bels: dict[tuple[int, int], list[str]],
                 lut_bels: dict[tuple[int, int], list[str]]) -> None:
        self.ctx = ctx
        self.ff_bels = ff_bels
        self.lut_bels = lut_bels

    def at(self, bel: str) -> str | None:
        """The cell on a bel, or None."""
        cell = self.ctx.getBoundBelCell(bel)
        return None if cell is None else cell.name

    def movable(self, cell: str) -> bool:
        """A LUT that is no part of a carry chain or LUT RAM."""
        for port_name, port in self.ctx.cells[cell].ports:
            if port.net is not None and port_name in CLUSTER_PORTS:
                return False
        return True

    def tile_of(self, cell: str) -> tuple[int, int] | None:
        bel = self.ctx.cells[cell].bel
        if not bel:
            return None
        loc = self.ctx.getBelLocation(bel)
        return loc.x, loc.y

    def occupants(self, tile: tuple[int, int]) -> list[str]:
        found = []
        for bel in self.ff_bels.get(tile, []):
            cell = self.ctx.getBoundBelCell(bel)
            if cell is not None:
                found.append(cell.name)
        return found

    def partner(self, cell: str) -> str | None:
        for port_name, port in self.ctx.cells[cell].ports:
            if port_name == "DI" and port.net is not None and port.net.driver.cell is not None:
                return port.net.driver.cell.name
        return None

    def relocate(self, moves: list[tuple[str, str]]) -> bool:
        """Move cells to free bels together; undone and False when a tile is then not legal."""
        ctx = self.ctx
        for _, bel in moves:
            if not ctx.checkBelAvail(bel):
                return False
        old = [(name, ctx.cells[name].bel) for name, _ in moves]
        for _, bel in old:
            ctx.unbindBel(bel)
        for name, bel in moves:
            ctx.bindBel(bel, ctx.cells[name], STRENGTH_STRONG)  # noqa: F821 (from nextpnr)
        if all(ctx.isBelLocationValid(bel, False) for _, bel in moves + old):
            return True
        for _, bel in moves:
            ctx.unbindBel(bel)
        for name, bel in old:
            ctx.bindBel(bel, ctx.cells[name], STRENGTH_WEAK)  # noqa: F821 (from nextpnr)
        return False


def near_tiles(tiles, x: int, y: int, distance: int) -> list[tuple[int, int]]:
    """Slice tiles within distance (x plus y) of (x, y), nearest first."""
    return sorted((t for t in tiles if abs(t[0] - x) + abs(t[1] - y) <= distance),
                  key=lambda t: (abs(t[0] - x) + abs(t[1] - y), abs(t[1] - y), t))


def move_pin_registers(fabric, registers: dict[tuple[int, int], list[str]]) -> dict[str, int]:
    """Put every pin-side register on a flip-flop bel within PIN_DISTANCE of its I/O cell.

    A slice tile takes flip-flops of one clock and one set/reset net only. A register goes to
    a free bel of the nearest tile where it is legal, with the LUT that feeds its DI input on
    the same slice half; when there is none, the other flip-flops of the nearest tile that is
    not a pin tile yet are moved to the nearest legal bels outside the pin tiles first (only
    flip-flops without such a LUT). Returns {cell: tiles from its I/O cell}; raises
    FloorplanError when a register finds no place."""
    pins = {name for cells in registers.values() for name in cells}
    pin_tiles: set[tuple[int, int]] = set()
    distance: dict[str, int] = {}

    def free_lut_bel(lut_bel: str, keep: set) -> bool:
        """Move a movable LUT off a LUT bel to the nearest free LUT bel outside keep."""
        occupant = fabric.at(lut_bel)
        if occupant is None:
            return True
        if not fabric.movable(occupant):
            return False
        loc = fabric.tile_of(occupant)
        for target in near_tiles(fabric.lut_bels, loc[0], loc[1], CLEAR_DISTANCE):
            if target in keep or target in pin_tiles:
                continue
            for bel in fabric.lut_bels[target]:
                if fabric.at(bel) is None and fabric.relocate([(occupant, bel)]):
                    return True
        return False

    def place(cell: str, tiles: list[tuple[int, int]], keep: set | None = None) -> bool:
        """Move a flip-flop, with its DI LUT, to a free legal bel of the first tile that has
        one; with keep, a movable LUT on the paired LUT bel is moved away first. Where the
        paired LUT bel holds a cell that cannot move (a carry chain), a pin-side register
        (keep given) moves alone and takes its data through the slice's M input: its transfer
        to the I/O register is what must be short, and the LUT-to-register net stays a timed
        clk_sdr path."""
        partner = fabric.partner(cell)
        for tile in tiles:
            for bel in fabric.ff_bels.get(tile, []):
                if fabric.at(bel) is not None:
                    continue
                alone = False
                if partner and keep is not None and fabric.at(paired_bel(bel)) not in (
                        None, partner):
                    if not free_lut_bel(paired_bel(bel), keep | {tile}):
                        alone = True
                moves = [(cell, bel)] + ([(partner, paired_bel(bel))]
                                         if partner and not alone else [])
                if fabric.relocate(moves):
                    return True
        return False

    def clear(tile: tuple[int, int], keep: set) -> bool:
        """Move the other flip-flops, with their DI LUTs, off a tile, each to the nearest
        legal bel outside the tiles kept for pin-side registers."""
        for other in fabric.occupants(tile):
            partner = fabric.partner(other)
            if other in pins or (partner and not fabric.movable(partner)):
                return False
            around = [t for t in near_tiles(fabric.ff_bels, tile[0], tile[1], CLEAR_DISTANCE)
                      if t not in keep and t not in pin_tiles]
            if not place(other, around):
                return False
        return True

    for (x, y), cells in sorted(registers.items()):
        near = near_tiles(fabric.ff_bels, x, y, PIN_DISTANCE)
        near_set = set(near)
        for cell in sorted(cells):
            tile = fabric.tile_of(cell)
            if tile in near_set:
                pass
            elif not place(cell, [t for t in near if t in pin_tiles] + near, near_set):
                for candidate in near:
                    if candidate not in pin_tiles and clear(candidate, near_set) and \
                            place(cell, [candidate], near_set):
                        break
                else:
                    def tag(other: str) -> str:
                        partner = fabric.partner(other)
                        chained = partner is not None and not fabric.movable(partner)
                        return other + (" (pin)" if other in pins else "") + \
                            (" (chained DI)" if chained else "")

                    state = "; ".join(f"X{t[0]}/Y{t[1]}: "
                                      + ", ".join(tag(o) for o in fabric.occupants(t))
                                      for t in near)
                    raise FloorplanError(f"pin-side register {cell} finds no legal bel within "
                                         f"{PIN_DISTANCE} tiles of its I/O cell at X{x}/Y{y}; "
                                         f"flip-flops there: {state}")
            tile = fabric.tile_of(cell)
            pin_tiles.add(tile)
            distance[cell] = abs(tile[0] - x) + abs(tile[1] - y)
    return distance


def bind_pin_registers(fabric, registers: dict[tuple[int, int], list[str]],
                       bind) -> dict[str, int]:
    """Before placement, bind each pin-side register to a free flip-flop bel within PIN_DISTANCE
    of its I/O cell, nearest first, with the LUT that feeds its DI input on the paired LUT bel.

    Nothing but the I/O cells is placed yet, so a tile is refused only by its own pin-side
    registers (one clock and one set/reset net a slice). ``bind(moves)`` binds the cells of
    moves and returns False (undone) when a tile is then not legal. Returns {cell: tiles from
    its I/O cell}; raises FloorplanError when a register finds no bel."""
    distance: dict[str, int] = {}
    for (x, y), cells in sorted(registers.items()):
        near = near_tiles(fabric.ff_bels, x, y, PIN_DISTANCE)
        for cell in sorted(cells):
            if fabric.tile_of(cell) is not None:
                tile = fabric.tile_of(cell)
                distance[cell] = abs(tile[0] - x) + abs(tile[1] - y)
                continue
            partner = fabric.partner(cell)
            if partner is not None and (fabric.tile_of(partner) is not None
                                        or not fabric.movable(partner)):
                partner = None
            bound = False
            for tile in near:
                for bel in fabric.ff_bels[tile]:
                    moves = [(cell, bel)] + ([(partner, paired_bel(bel))] if partner else [])
                    if all(fabric.at(b) is None for _, b in moves) and bind(moves):
                        bound = True
                        break
                if bound:
                    break
            if not bound:
                raise FloorplanError(f"pin-side register {cell} finds no free legal bel within "
                                     f"{PIN_DISTANCE} tiles of its I/O cell at X{x}/Y{y}")
            tile = fabric.tile_of(cell)
            distance[cell] = abs(tile[0] - x) + abs(tile[1] - y)
    return distance


def unit_cells(ctx, types, groups) -> tuple[dict[str, str], int]:
    """Unit of every logic cell: a group takes the unit most of its named cells belong to."""
    votes: dict[str, Counter] = defaultdict(Counter)
    for name, cell_type in types.items():
        if cell_type in RESOURCE_OF_TYPE:
            unit = unit_of(name)
            if unit is not None:
                votes[groups.find(name)][unit] += 1
    mixed = sum(1 for ballot in votes.values() if len(ballot) > 1)
    unit_of_cell: dict[str, str] = {}
    for name, cell_type in types.items():
        if cell_type not in RESOURCE_OF_TYPE:
            continue
        ballot = votes.get(groups.find(name))
        if ballot:
            unit_of_cell[name] = ballot.most_common(1)[0][0]
    return unit_of_cell, mixed


def before_placement(ctx) -> None:
    """Derive, print and apply the unit regions and bind the SDRAM pin-side registers beside
    their I/O cells (run with --pre-place)."""
    device, tile_bels, ff_bels = read_device(ctx)
    types, bel_attr, groups, pad_port, io_inputs = read_design(ctx)
    unit_of_cell, mixed = unit_cells(ctx, types, groups)
    needs: dict[str, Counter] = defaultdict(Counter)
    for name, unit in unit_of_cell.items():
        needs[unit][RESOURCE_OF_TYPE[types[name]]] += 1
    lanes = sorted(int(u[4:]) for u in needs if u.startswith("lane"))

    pads: dict[str, list[tuple[int, int]]] = defaultdict(list)
    for io_cell, port in pad_port.items():
        if io_cell not in bel_attr:
            raise FloorplanError(f"pin {port} has no site after packing")
        loc = ctx.getBelLocation(bel_attr[io_cell])
        for unit, prefix, _ in EDGE_UNITS:
            if port.startswith(prefix):
                pads[unit].append((loc.x, loc.y))

    regions = plan(device, needs, pads, lanes)

    def locate(bel: str) -> tuple[int, int]:
        loc = ctx.getBelLocation(bel)
        return loc.x, loc.y

    # The pin-side registers are bound beside their I/O cells, at user strength
    registers = pin_registers(locate, types, bel_attr, io_inputs)
    lut_bels = {tile: [bel for bel, resource in bels if resource == "COMB"]
                for tile, bels in tile_bels.items()}
    fabric = PinFabric(ctx, ff_bels, lut_bels)

    def bind(moves: list[tuple[str, str]]) -> bool:
        for name, bel in moves:
            ctx.bindBel(bel, ctx.cells[name], STRENGTH_USER)  # noqa: F821 (from nextpnr)
        if all(ctx.isBelLocationValid(bel, False) for _, bel in moves):
            return True
        for _, bel in moves:
            ctx.unbindBel(bel)
        return False

    pin_distance = bind_pin_registers(fabric, registers, bind)
    pin_tiles: dict[str, set] = defaultdict(set)
    for name in pin_distance:
        tile = fabric.tile_of(name)
        region = f"sdram_pins_x{tile[0]}y{tile[1]}"
        pin_tiles[region].add(tile)
        ctx.cells[name].setAttr("FLOORPLAN_REGION", region)

    # Stripes in bank order on two block RAM rows of their lane's region, at user strength
    stripe_lines: list[str] = []
    if os.environ.get("FLOORPLAN_STRIPES", "") == "rows":
        for region in regions:
            if not region.name.startswith("lane"):
                continue
            prefix = f"g_lane[{region.name[4:]}].g_built.u_lane"
            stripes = []
            for label, pattern in STRIPES:
                banks: dict[int, str] = {}
                found = 0
                for name, cell_type in types.items():
                    match = pattern.search(name)
                    if cell_type == "DP16KD" and name.startswith(prefix) and match:
                        banks[int(match.group(1))] = name
                        found += 1
                if sorted(banks) != list(range(len(banks))) or not banks or found != len(banks):
                    raise FloorplanError(f"{region.name} {label}: banks {sorted(banks)}")
                stripes.append((label, [banks[b] for b in sorted(banks)]))
            chosen = stripe_rows(region.sites["EBR"], stripes)
            moves = [(name, site.bel) for name, site in chosen.items()]
            if not bind(moves):
                raise FloorplanError(f"{region.name}: stripe sites not legal")
            for label, cells in stripes:
                rows = sorted({(chosen[c].y, chosen[c].x) for c in cells})
                by_row: dict[int, list[int]] = defaultdict(list)
                for y, x in rows:
                    by_row[y].append(x)
                stripe_lines.append(f"Floorplan: {region.name} {label} bound in bank order: " +
                                    ", ".join(f"row {y} x {min(v)}..{max(v)} ({len(v)})"
                                              for y, v in sorted(by_row.items())))

    # Apply: each region starts as one of its slice tiles and takes its other bels of the held
    # kinds and its sites one by one
    for region in regions:
        first = min(region.tiles)
        ctx.createRectangularRegion(region.name, first[0], first[1], first[0], first[1])
        for tile in sorted(region.tiles - {first}):
            for bel, resource in tile_bels.get(tile, []):
                if resource in CONSTRAINED:
                    ctx.addBelToRegion(region.name, bel)
        for resource in HARD:
            for site in region.sites[resource]:
                ctx.addBelToRegion(region.name, site.bel)
    constrained: Counter = Counter()
    for name, unit in sorted(unit_of_cell.items()):
        if RESOURCE_OF_TYPE[types[name]] in CONSTRAINED:
            ctx.constrainCellToRegion(name, unit)
            ctx.cells[name].setAttr("FLOORPLAN_REGION", unit)
            constrained[unit] += 1

    free = sum(1 for n, t in types.items() if t in RESOURCE_OF_TYPE and n not in unit_of_cell)
    lines = ["Floorplan: regions (need/capacity per resource, fill; "
             f"held in them: {', '.join(CONSTRAINED)})"]
    lines += ["  " + line for line in table(device, regions)]
    lines.append(f"Floorplan: {sum(constrained.values())} cells held, {free} logic cells of no "
                 f"unit left free, {mixed} groups with "
                 f"cells of several units")
    lines.append(f"Floorplan: {len(pin_distance)} SDRAM pin-side registers of {len(registers)} "
                 f"I/O tiles bound on {len(pin_tiles)} slice tiles, at most "
                 f"{max(pin_distance.values(), default=0)} tiles from their I/O cell")
    lines += stripe_lines
    print("\n".join(lines))
    sys.stdout.flush()

    path = os.environ.get("FLOORPLAN_JSON")
    if path:
        document = {"table": lines, "regions": []}
        for region in regions:
            document["regions"].append({
                "name": region.name,
                "rectangles": region.rectangles(),
                "sites": [[s.x, s.y, s.bel] for r in HARD for s in region.sites[r]],
                "cells": constrained[region.name],
                "pattern": unit_pattern(region.name),
            })
        for region, tiles in sorted(pin_tiles.items()):
            document["regions"].append({
                "name": region,
                "rectangles": [[x, y, x, y] for x, y in sorted(tiles)],
                "sites": [],
                "cells": sum(1 for n in pin_distance
                             if ctx.cells[n].attrs["FLOORPLAN_REGION"] == region),
            })
        with open(path, "w") as stream:
            json.dump(document, stream, indent=1)


def unit_pattern(unit: str) -> str:
    """Cell-name pattern of a unit, for the placement report (first match wins, in order)."""
    if unit.startswith("lane"):
        return LANE_PATTERN.pattern.replace(r"(\d+)", unit[4:])
    return dict(UNIT_PATTERNS)[unit].pattern


def before_routing(ctx) -> None:
    """Move the SDRAM pin-side registers beside their I/O cells (run with --pre-route)."""
    _, tile_bels, ff_bels = read_device(ctx)
    types, bel_attr, _, _, io_inputs = read_design(ctx)
    lut_bels = {tile: [bel for bel, resource in bels if resource == "COMB"]
                for tile, bels in tile_bels.items()}

    def locate(bel: str) -> tuple[int, int]:
        loc = ctx.getBelLocation(bel)
        return loc.x, loc.y

    registers = pin_registers(locate, types, bel_attr, io_inputs)
    fabric = PinFabric(ctx, ff_bels, lut_bels)
    before = {}
    for (x, y), cells in registers.items():
        for name in cells:
            tile = fabric.tile_of(name)
            before[name] = abs(tile[0] - x) + abs(tile[1] - y)
    distance = move_pin_registers(fabric, registers)
    tiles_of_region: dict[str, set] = defaultdict(set)
    for name in distance:
        tile = fabric.tile_of(name)
        region = f"sdram_pins_x{tile[0]}y{tile[1]}"
        tiles_of_region[region].add(tile)
        ctx.cells[name].setAttr("FLOORPLAN_REGION", region)
    lines = [f"Floorplan: {len(distance)} SDRAM pin-side registers on {len(tiles_of_region)} "
             f"slice tiles, at most {max(distance.values(), default=0)} tiles from their I/O "
             f"cell ({max(before.values(), default=0)} as placed)"]
    print("\n".join(lines))
    sys.stdout.flush()

    path = os.environ.get("FLOORPLAN_JSON")
    if path:
        with open(path) as stream:
            document = json.load(stream)
        document["table"] += lines
        document["regions"] = [r for r in document["regions"]
                               if not r["name"].startswith("sdram_pins_")]
        for region, tiles in sorted(tiles_of_region.items()):
            document["regions"].append({
                "name": region,
                "rectangles": [[x, y, x, y] for x, y in sorted(tiles)],
                "sites": [],
                "cells": sum(1 for n in distance if ctx.cells[n].attrs["FLOORPLAN_REGION"]
                             == region),
            })
        with open(path, "w") as stream:
            json.dump(document, stream, indent=1)


def apply(ctx) -> None:
    """Before placement: the unit regions; after it: the pin-side registers."""
    placed = False
    for _, cell in ctx.cells:
        if cell.type == "TRELLIS_COMB":
            placed = bool(cell.bel)
            break
    if placed:
        before_routing(ctx)
    else:
        before_placement(ctx)


# ------------------------------------------------------------------------------------------------
# Self-test on a model device
# ------------------------------------------------------------------------------------------------
def model_device() -> Device:
    """A device shaped like the LFE5U-85F: slice tiles with rows of block RAM and multipliers."""
    ebr_rows, mult_rows = (22, 46, 70, 82), (10, 34, 58)
    tiles = {(x, y): Counter({"COMB": 8, "FF": 8, "RAMW": 1}) for x in range(2, 125)
             for y in range(2, 94) if y not in ebr_rows + mult_rows}
    columns = [x for x in range(4, 121) if x % 9 in (4, 6, 8, 1)]
    sites = {"EBR": [Site(f"X{x}/Y{y}/EBR", x, y) for y in ebr_rows for x in columns[:52]],
             "MULT": [Site(f"X{x}/Y{y}/MULT", x, y) for y in mult_rows for x in columns[:52]]}
    return Device(tiles, sites)


class ModelFabric:
    """Flip-flop and LUT bels of a model device with the one-set-per-tile rule and flip-flops
    fed by the LUT of their slice half, for the self-test."""

    def __init__(self, tiles: list[tuple[int, int]]) -> None:
        self.ff_bels = {t: [f"X{t[0]}/Y{t[1]}/SLICE{s}.FF{i}" for s in "ABCD" for i in "01"]
                        for t in tiles}
        self.lut_bels = {t: [paired_bel(b) for b in bels] for t, bels in self.ff_bels.items()}
        self.fixed: set[str] = set()
        self.bel_of: dict[str, str] = {}
        self.cell_at: dict[str, str] = {}
        self.control: dict[str, tuple] = {}
        self.partners: dict[str, str] = {}

    def tile_of(self, cell: str) -> tuple[int, int] | None:
        if cell not in self.bel_of:
            return None
        x, y, _ = self.bel_of[cell].split("/")
        return int(x[1:]), int(y[1:])

    def occupants(self, tile: tuple[int, int]) -> list[str]:
        return [self.cell_at[b] for b in self.ff_bels.get(tile, []) if b in self.cell_at]

    def partner(self, cell: str) -> str | None:
        return self.partners.get(cell)

    def at(self, bel: str) -> str | None:
        return self.cell_at.get(bel)

    def movable(self, cell: str) -> bool:
        return cell not in self.fixed

    def follows(self, lut: str) -> bool:
        """A DI LUT moves with its flip-flop: movable and feeding that flip-flop alone."""
        return self.movable(lut) and list(self.partners.values()).count(lut) == 1

    def put_lut(self, cell: str, bel: str, fixed: bool = False) -> None:
        self.bel_of[cell], self.cell_at[bel] = bel, cell
        if fixed:
            self.fixed.add(cell)

    def put(self, cell: str, tile: tuple[int, int], control: tuple, lut: str = "") -> None:
        bel = next(b for b in self.ff_bels[tile] if b not in self.cell_at)
        self.bel_of[cell], self.cell_at[bel], self.control[cell] = bel, cell, control
        if lut:
            self.partners[cell] = lut
            self.bel_of[lut], self.cell_at[paired_bel(bel)] = paired_bel(bel), lut

    def relocate(self, moves: list[tuple[str, str]]) -> bool:
        if any(bel in self.cell_at for _, bel in moves):
            return False
        for cell, bel in moves:
            if ".FF" not in bel:
                continue
            x, y, _ = bel.split("/")
            others = [o for o in self.occupants((int(x[1:]), int(y[1:]))) if o != cell]
            if any(self.control[o] != self.control[cell] for o in others):
                return False
        # A flip-flop moves with its DI LUT, except where the LUT cannot follow (part of a
        # carry chain, or feeding another flip-flop too): nextpnr then takes its data through
        # the slice's M input
        if any(self.partners.get(c) and (p, paired_bel(b)) not in moves and self.follows(p)
               for c, b in moves for p in [self.partners.get(c)] if ".FF" in b):
            return False
        for cell, bel in moves:
            if cell in self.bel_of:
                del self.cell_at[self.bel_of[cell]]
        for cell, bel in moves:
            self.bel_of[cell], self.cell_at[bel] = bel, cell
        return True


def self_test() -> int:
    """Plan a design that fits, and check that over-full designs raise FloorplanError."""
    device = model_device()
    pads = {"cameras": [(0, y) for y in range(11, 93, 3)],
            "memory": [(126, y) for y in range(11, 93, 3)],
            "host": [(x, 0) for x in range(6, 115, 4)]}
    good = {"lane0": Counter(COMB=30000, FF=24000, RAMW=360, EBR=85, MULT=25),
            "lane1": Counter(COMB=30000, FF=24000, RAMW=360, EBR=85, MULT=25),
            "cameras": Counter(COMB=1000, FF=500),
            "memory": Counter(COMB=7000, FF=5000, RAMW=50, EBR=13),
            "host": Counter(COMB=3900, FF=3500, RAMW=30, EBR=20)}
    passed = failed = 0
    try:
        regions = plan(device, good, pads, [0, 1])
        names = {r.name for r in regions}
        if names == set(good):
            passed += 1
        else:
            print(f"FAIL plan of a fitting design gave regions {sorted(names)}")
            failed += 1
    except FloorplanError as error:
        print(f"FAIL plan of a fitting design raised: {error}")
        failed += 1
    bad_cases = {
        "lane logic over the device": {**good, "lane0": good["lane0"] + Counter(COMB=30000)},
        "block RAM over the device": {**good, "lane1": good["lane1"] + Counter(EBR=40)},
        "lane block RAM over its side": {**good, "lane0": good["lane0"] + Counter(EBR=20),
                                         "lane1": good["lane1"] - Counter(EBR=20),
                                         "memory": good["memory"] + Counter(EBR=5)},
    }
    for label, needs in bad_cases.items():
        try:
            plan(device, needs, pads, [0, 1])
            print(f"FAIL {label}: no FloorplanError")
            failed += 1
        except FloorplanError:
            passed += 1
    try:
        plan(device, good, {"memory": pads["memory"], "host": pads["host"]}, [0, 1])
        print("FAIL missing camera pins: no FloorplanError")
        failed += 1
    except FloorplanError:
        passed += 1
    # Pin-side registers: found when fed straight from the PHY, refused when a LUT feeds the pin
    types = {"u_memory_system.u_phy.u_data.g_bit[0].u_buffer$IOL": "IOLOGIC",
             "u_memory_system.u_phy.data_pin_q_TRELLIS_FF_Q": "TRELLIS_FF",
             "u_memory_system.u_phy.release_pin_q_TRELLIS_FF_Q": "TRELLIS_FF",
             "u_memory_system.u_phy.release_LUT4_Z": "TRELLIS_COMB"}
    io_cell = "u_memory_system.u_phy.u_data.g_bit[0].u_buffer$IOL"
    bel_attr = {io_cell: "X126/Y35/IOLOGICA"}
    good_inputs = {io_cell: {"TXDATA0": ("u_memory_system.u_phy.data_pin_q_TRELLIS_FF_Q", "Q"),
                             "TSDATA0": ("u_memory_system.u_phy.release_pin_q_TRELLIS_FF_Q", "Q")}}
    bad_inputs = {io_cell: {"TXDATA0": ("u_memory_system.u_phy.data_pin_q_TRELLIS_FF_Q", "Q"),
                            "TSDATA0": ("u_memory_system.u_phy.release_LUT4_Z", "F")}}
    locate = (lambda bel: (126, 35))
    found = pin_registers(locate, types, bel_attr, good_inputs)
    if found == {(126, 35): ["u_memory_system.u_phy.data_pin_q_TRELLIS_FF_Q",
                             "u_memory_system.u_phy.release_pin_q_TRELLIS_FF_Q"]}:
        passed += 1
    else:
        print(f"FAIL pin-side registers of a good pin: {dict(found)}")
        failed += 1
    try:
        pin_registers(locate, types, bel_attr, bad_inputs)
        print("FAIL an SDRAM enable register fed by a LUT: no FloorplanError")
        failed += 1
    except FloorplanError:
        passed += 1
    # Pin-side registers moved beside their I/O cell, with the flip-flops in the way moved off a
    # tile when needed, and refused when nothing can be moved
    cells = [f"pin{i}" for i in range(8)]
    control = {name: ("clk_sdr", None if i < 4 else f"reset{i // 6}") for i, name in
               enumerate(cells)}
    for label, crowd, expect in (("free tiles nearby", 1, True),
                                 ("every nearby tile holding another set", 7, True),
                                 ("every tile around full of another set", 8, False)):
        fabric = ModelFabric([(x, y) for x in range(100, 125) for y in range(20, 50)])
        for index, name in enumerate(cells):
            fabric.put(name, (100, 20 + index), control[name], f"lut{index}" if index < 4 else "")
        for tile in list(fabric.ff_bels):
            if (tile[0] >= 118 or crowd == 8) and tile[0] != 100:
                for slot in range(crowd):
                    fabric.put(f"other{tile}{slot}", tile, ("clk_core", None))
                # LUTs of other logic on the LUT bels of the free flip-flop bels, one of them
                # part of a carry chain
                for index, bel in enumerate(fabric.lut_bels[tile][crowd:]):
                    fabric.put_lut(f"lut{tile}{index}", bel, fixed=index == 0 and crowd < 7)
        try:
            distance = move_pin_registers(fabric, {(126, 35): cells})
            legal = all(len({fabric.control[c] for c in fabric.occupants(t)}) <= 1
                        for t in fabric.ff_bels) and \
                all(fabric.bel_of[lut] == paired_bel(fabric.bel_of[ff])
                    for ff, lut in fabric.partners.items())
            if expect and legal and max(distance.values()) <= PIN_DISTANCE:
                passed += 1
            else:
                print(f"FAIL pin-side registers, {label}: {distance}, legal {legal}")
                failed += 1
        except FloorplanError as error:
            if expect:
                print(f"FAIL pin-side registers, {label}: {error}")
                failed += 1
            else:
                passed += 1
    # Pin-side registers bound before placement: beside their I/O cell on tiles of one set,
    # with their DI LUTs paired where the LUT can follow; refused when every tile around holds
    # another set. A DI LUT shared by two registers, or part of a carry chain, stays behind.
    for label, crowded, lut_case, expect in (
            ("empty fabric", False, "own", True),
            ("a DI LUT shared by two registers", False, "shared", True),
            ("a DI LUT in a carry chain", False, "chain", True),
            ("every tile around full of another set", True, "own", False)):
        fabric = ModelFabric([(x, y) for x in range(100, 125) for y in range(20, 50)])
        for index, name in enumerate(cells):
            fabric.control[name] = control[name]
            if index < 4:
                fabric.partners[name] = "lut0" if lut_case == "shared" and index < 2 \
                    else f"lut{index}"
        if lut_case == "chain":
            fabric.put_lut("lut1", "X60/Y60/SLICEA.K0", fixed=True)
        if crowded:
            for tile in fabric.ff_bels:
                fabric.put(f"other{tile}", tile, ("clk_core", None))
        try:
            distance = bind_pin_registers(fabric, {(126, 35): cells}, fabric.relocate)
            legal = all(len({fabric.control[c] for c in fabric.occupants(t)}) <= 1
                        for t in fabric.ff_bels) and \
                all(fabric.bel_of[lut] == paired_bel(fabric.bel_of[ff])
                    for ff, lut in fabric.partners.items() if fabric.follows(lut))
            if expect and legal and len(distance) == len(cells) and \
                    max(distance.values()) <= PIN_DISTANCE:
                passed += 1
            else:
                print(f"FAIL pin-side registers bound, {label}: {distance}, legal {legal}")
                failed += 1
        except FloorplanError as error:
            if expect:
                print(f"FAIL pin-side registers bound, {label}: {error}")
                failed += 1
            else:
                passed += 1
    # Stripe rows: two 29-bank stripes on a lane's four block RAM rows, each in bank order on
    # consecutive sites of two rows centred on one column; refused when no two rows hold them
    for label, per_row, expect in (("rows of 23, 23, 23, 16", (23, 23, 23, 16), True),
                                   ("rows of 26, 26, 25, 10", (26, 26, 25, 10), True),
                                   ("rows of 15, 15, 15, 15", (15, 15, 15, 15), False)):
        sites = [Site(f"X{3 * i + 5}/Y{y}/EBR", 3 * i + 5, y)
                 for y, count in zip((22, 46, 70, 82), per_row) for i in range(count)]
        stripes = [(name, [f"{name}{b}" for b in range(29)]) for name in ("d", "o")]
        try:
            chosen = stripe_rows(sites, stripes)
            good = len({site.bel for site in chosen.values()}) == 58
            for name, cells in stripes:
                runs = (cells[:STRIPE_SPLIT], cells[STRIPE_SPLIT:])
                for run in runs:
                    row = {chosen[c].y for c in run}
                    xs = [chosen[c].x for c in run]
                    row_xs = sorted(s.x for s in sites if s.y in row)
                    span = row_xs.index(xs[-1]) - row_xs.index(xs[0]) + 1 if len(row) == 1 \
                        else 0
                    good = good and len(row) == 1 and xs == sorted(xs) and span == len(run)
                good = good and chosen[runs[0][0]].y != chosen[runs[1][0]].y
            if expect and good:
                passed += 1
            else:
                print(f"FAIL stripe rows, {label}: consecutive runs {good}")
                failed += 1
        except FloorplanError as error:
            if expect:
                print(f"FAIL stripe rows, {label}: {error}")
                failed += 1
            else:
                passed += 1
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if "ctx" in globals():
    apply(ctx)  # noqa: F821 (defined by nextpnr)
elif __name__ == "__main__":
    if sys.argv[1:] == ["--self-test"]:
        sys.exit(self_test())
    print(__doc__)
    sys.exit(2)
