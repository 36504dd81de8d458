#!/usr/bin/env python3
# ------------------------------------------------------------------------------------------------
# carry_trim.py : carry chain ends freed of packer feed cells
# ------------------------------------------------------------------------------------------------
"""Disconnect the carry ports of a synthesized netlist that no logic reads, so that
nextpnr-ecp5 packs no feed cell for them (record Logic-cell savings for release 2).

The packer gives every carry chain a feed-out CCU2C (two logic cells) when the last COUT is
connected to a net, used or not, and a feed-in CCU2C when the first CIN is connected to a net,
a constant included. Two rules, each proved locally on the netlist:

* R1: a CCU2C COUT that drives no cell input and no module port is left unconnected.
* R2: a CCU2C that starts a chain (CIN a constant) is left without CIN when its first half
  cannot pass the carry on: the first LUT4 is 0 for every value of its inputs that are not
  tied to a constant, so the half's carry out is its generate term alone, and its S0 drives
  nothing. This is the injecting half of the hand-built chains of the D datapath.

Usage: carry_trim.py IN.json OUT.json [--expect-module NAME]

Exits non-zero when the netlist cannot be read, holds no module or a CCU2C lacks a port.
"""

import argparse
import json
import sys
from collections import Counter
from pathlib import Path

LUT_INPUTS = ("A0", "B0", "C0", "D0")


def bit_users(module: dict) -> Counter:
    """Number of cell inputs and module ports on each net bit."""
    users: Counter = Counter()
    for cell in module.get("cells", {}).values():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if directions.get(port) == "output":
                continue
            for bit in bits:
                if isinstance(bit, int):
                    users[bit] += 1
    for port in module.get("ports", {}).values():
        for bit in port["bits"]:
            if isinstance(bit, int):
                users[bit] += 1
    return users


def init_value(cell: dict, name: str) -> int:
    """A 16-bit INIT parameter, written by yosys as a binary string or an integer."""
    value = cell.get("parameters", {}).get(name, 0)
    if isinstance(value, str):
        return int(value, 2) if set(value) <= {"0", "1"} else int(value, 0)
    return int(value)


def first_half_passes_carry(cell: dict) -> bool:
    """True unless the first LUT4 is 0 for every value of its non-constant inputs."""
    init = init_value(cell, "INIT0")
    fixed: dict[int, int] = {}
    for index, port in enumerate(LUT_INPUTS):
        bits = cell["connections"].get(port, ["1"])   # an absent LUT input is tied high
        if not bits or bits[0] in ("0", "1"):
            fixed[index] = 1 if not bits or bits[0] == "1" else 0
    for address in range(16):
        if any(((address >> index) & 1) != value for index, value in fixed.items()):
            continue
        if (init >> address) & 1:
            return True
    return False


def trim(netlist: dict) -> tuple[int, int]:
    """Apply R1 and R2 to every module; return the number of COUT and CIN disconnected."""
    couts = cins = 0
    for module in netlist["modules"].values():
        cells = module.get("cells", {})
        users = bit_users(module)
        for name, cell in cells.items():
            if cell.get("type") != "CCU2C":
                continue
            connections = cell["connections"]
            if any(not connections.get(port) for port in ("CIN", "S0", "COUT")):
                raise SystemExit(f"carry_trim: CCU2C {name} lacks CIN, S0 or COUT")
            cout = connections["COUT"][0]
            if isinstance(cout, int) and users[cout] == 0:
                connections["COUT"] = ["x"]
                couts += 1
            cin = connections["CIN"][0]
            s0 = connections["S0"][0]
            if (cin in ("0", "1") and not (isinstance(s0, int) and users[s0] > 0)
                    and not first_half_passes_carry(cell)):
                connections["CIN"] = ["x"]
                cins += 1
    return couts, cins


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--expect-module", default=None,
                        help="fail unless the netlist holds this module")
    args = parser.parse_args()
    try:
        netlist = json.loads(Path(args.source).read_text())
        modules = netlist["modules"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"carry_trim: cannot read {args.source}: {error}")
        return 1
    if not modules:
        print(f"carry_trim: {args.source} holds no module")
        return 1
    if args.expect_module and args.expect_module not in modules:
        print(f"carry_trim: {args.source} lacks module {args.expect_module}")
        return 1
    couts, cins = trim(netlist)
    Path(args.target).write_text(json.dumps(netlist))
    print(f"carry_trim: {couts} unused COUT and {cins} don't-care CIN disconnected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
