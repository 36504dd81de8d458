#!/usr/bin/env python3
# ------------------------------------------------------------------------------------------------
# control_sets.py : flip-flop control sets of a synthesized ECP5 netlist
# ------------------------------------------------------------------------------------------------
"""Count the flip-flops of a synth_ecp5 JSON netlist by clock, set/reset net and set/reset mode.

Specification, section Floorplan. nextpnr-ecp5 puts every flip-flop of a slice tile on one
clock, one set/reset (LSR) net and one set/reset mode, so each group of that kind fills whole
tiles of its own. The script prints the flip-flops, the set/reset nets, the flip-flops by mode,
the groups (clock, LSR net, mode), the least number of tiles those groups fill (eight
flip-flops a tile) and the registers with the most synchronous set/reset flip-flops.

Usage: control_sets.py NETLIST.json [--top surf_top] [--list N]

Exits non-zero when the file cannot be read, the top module is missing, it holds no
TRELLIS_FF, or a flip-flop lacks its clock.
"""

import argparse
import json
import math
import re
import sys
from collections import Counter, defaultdict


def main() -> int:
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="surf_top")
    parser.add_argument("--list", type=int, default=10)
    args = parser.parse_args()
    try:
        with open(args.netlist) as stream:
            design = json.load(stream)
        module = design["modules"][args.top]
    except (OSError, ValueError, KeyError) as error:
        print(f"control_sets: cannot read {args.top} from {args.netlist}: {error}")
        return 1

    names: dict[int, str] = {}
    for name, net in module.get("netnames", {}).items():
        for bit in net["bits"]:
            if isinstance(bit, int) and (bit not in names or len(name) < len(names[bit])):
                names[bit] = name

    groups: Counter = Counter()
    lsr_nets: set = set()
    modes: Counter = Counter()
    sync_by_register: Counter = Counter()
    sync_nets: dict[str, set] = defaultdict(set)
    flops = 0
    for cell_name, cell in module["cells"].items():
        if cell["type"] != "TRELLIS_FF":
            continue
        flops += 1
        ports = cell["connections"]
        if not ports.get("CLK"):
            print(f"control_sets: flip-flop {cell_name} has no clock")
            return 1
        # A set/reset input tied to a constant is no set/reset net
        lsr = tuple(bit for bit in ports.get("LSR", []) if isinstance(bit, int))
        mode = "none" if not lsr else cell["parameters"].get("SRMODE", "LSR_OVER_CE")
        if lsr:
            lsr_nets.add(lsr)
        modes[mode] += 1
        groups[(tuple(ports["CLK"]), lsr, mode)] += 1
        if mode == "LSR_OVER_CE":
            register = names.get(ports["Q"][0], cell_name)
            register = re.sub(r"\[\d+\]", "[]", register)
            sync_by_register[register] += 1
            sync_nets[register].add(lsr)
    if flops == 0:
        print(f"control_sets: no TRELLIS_FF in {args.top} of {args.netlist}")
        return 1

    tiles = sum(math.ceil(count / 8) for count in groups.values())
    rows = [("flip-flops", flops), ("set/reset nets", len(lsr_nets))]
    rows += [(f"flip-flops, mode {mode}", modes[mode]) for mode in ("none", "ASYNC", "LSR_OVER_CE")]
    rows += [("groups (clock, LSR, mode)", len(groups)), ("least tiles of the groups", tiles)]
    for label, value in rows:
        print(f"{label:<30}{value}")
    print("synchronous set/reset flip-flops by register (flip-flops, nets, register):")
    for register, count in sync_by_register.most_common(args.list):
        print(f"  {count:6d} {len(sync_nets[register]):4d}  {register}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
