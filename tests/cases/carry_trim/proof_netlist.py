#!/usr/bin/env python3
# ------------------------------------------------------------------------------------------------
# proof_netlist.py : a netlist made ready for the equivalence proof
# ------------------------------------------------------------------------------------------------
"""Keep only module TOP of a synthesized netlist, so that yosys takes the CCU2C simulation model
and not the netlist's black boxes, and give every carry port that flow/carry_trim.py left
unconnected a net of its own with no driver, which the proof makes a free value in every cycle.
Used by tests/cases/carry_trim/run.sh only (record Logic-cell savings for release 2).

Usage: proof_netlist.py IN.json OUT.json TOP [--free-first-cin]

--free-first-cin also frees the constant CIN of the first chain start found: a planted fault
that the proof must reject.
"""

import argparse
import json
import sys
from pathlib import Path


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("top")
    parser.add_argument("--free-first-cin", action="store_true")
    args = parser.parse_args()
    netlist = json.loads(Path(args.source).read_text())
    if args.top not in netlist.get("modules", {}):
        print(f"proof_netlist: {args.source} lacks module {args.top}")
        return 1
    module = netlist["modules"][args.top]
    netlist["modules"] = {args.top: module}
    cells = module.get("cells", {})
    bits = [b for net in module.get("netnames", {}).values() for b in net["bits"]
            if isinstance(b, int)]
    bits += [b for cell in cells.values() for v in cell["connections"].values() for b in v
             if isinstance(b, int)]
    free = max(bits, default=1) + 1
    planted = False
    for cell in cells.values():
        if cell["type"] != "CCU2C":
            continue
        connections = cell["connections"]
        if args.free_first_cin and not planted and connections["CIN"][0] in ("0", "1"):
            connections["CIN"] = ["x"]
            planted = True
        for port in ("CIN", "COUT"):
            if connections[port] == ["x"]:
                connections[port] = [free]
                module.setdefault("netnames", {})[f"proof_free_{free}"] = {
                    "hide_name": 0, "bits": [free], "attributes": {}}
                free += 1
    if args.free_first_cin and not planted:
        print("proof_netlist: no chain start with a constant CIN to free")
        return 1
    Path(args.target).write_text(json.dumps(netlist))
    return 0


if __name__ == "__main__":
    sys.exit(main())
