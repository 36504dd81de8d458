#!/usr/bin/env python3
# ------------------------------------------------------------------------------------------------
# long_nets.py : the late register inputs of a routed run, grouped by the units they join
# ------------------------------------------------------------------------------------------------
"""List the register inputs whose routed arrival time is at least a bound, grouped by the units
of the last net's driver and of the sink (Specification, section Floorplan; a diagnostic for the
timing fixes of the product, since nextpnr's report gives only the worst path of each clock).

The report's ``detailed_net_timings`` holds, for every timing endpoint, the net that reaches it
and the arrival time there from the launching clock edge (its ``delay``), so a group gathers
the endpoints that miss or nearly miss the clock and the unit their last net comes from.

Usage: long_nets.py REPORT.json [--min-ns 3.0] [--clock clk_core] [--top 25] [--depth 2]

REPORT.json is nextpnr-ecp5's ``--report`` written with ``--detailed-timing-report``. A unit is
the first ``--depth`` instance names (u_* or g_*) of a cell's hierarchical name after the lane
prefix (``g_lane[l].g_built.u_lane`` becomes ``lane<l>``). Prints one line per group: the
number of endpoints at or above the bound, the worst arrival and the driver and sink of that
endpoint. Exits 1
when the report has no detailed net timings or no net of the clock.
"""

import argparse
import json
import re
import sys
from collections import defaultdict

LANE = re.compile(r"^g_lane\[(\d+)\]\.g_built\.u_lane\.")


def unit(cell: str, depth: int) -> str:
    """Unit of a cell: lane prefix and the first depth instance names."""
    prefix = ""
    match = LANE.match(cell)
    if match:
        prefix = f"lane{match[1]}."
        cell = cell[match.end():]
    parts = []
    for token in cell.split("."):
        if not re.match(r"^[ug]_", token) or len(parts) == depth:
            break
        parts.append(token)
    return prefix + (".".join(parts) if parts else "(top)")


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report")
    parser.add_argument("--min-ns", type=float, default=3.0)
    parser.add_argument("--clock", default="clk_core")
    parser.add_argument("--top", type=int, default=25)
    parser.add_argument("--depth", type=int, default=2)
    args = parser.parse_args()
    with open(args.report) as stream:
        report = json.load(stream)
    nets = report.get("detailed_net_timings")
    if not nets:
        print(f"long_nets: {args.report} has no detailed_net_timings")
        return 1
    groups: dict[tuple[str, str], list] = defaultdict(list)
    seen = 0
    for net in nets:
        if args.clock not in net.get("event", ""):
            continue
        seen += 1
        for end in net["endpoints"]:
            delay = max(end["delay"])
            if delay >= args.min_ns:
                key = (unit(net["driver"], args.depth), unit(end["cell"], args.depth))
                groups[key].append((delay, net["driver"], end["cell"], end["port"]))
    if seen == 0:
        print(f"long_nets: no net launched by a clock matching {args.clock}")
        return 1
    ranked = sorted(groups.items(), key=lambda kv: -max(d for d, *_ in kv[1]))
    print(f"{seen} nets of {args.clock}; {sum(len(v) for v in groups.values())} endpoints at "
          f"{args.min_ns:.2f} ns or more in {len(groups)} unit pairs")
    for (source, sink), ends in ranked[:args.top]:
        worst = max(ends)
        print(f"{worst[0]:6.2f} ns  {len(ends):5d}  {source} -> {sink}")
        print(f"                 {worst[1]} -> {worst[2]}.{worst[3]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
