#!/usr/bin/env python3
# ------------------------------------------------------------------------------------------------
# check_pin_stage.py : SDRAM output registers fed by the pin-side stage
# ------------------------------------------------------------------------------------------------
"""Check in the synthesized memory system that every SDRAM output and enable I/O register is fed
by exactly one flip-flop with no other load and no logic between them, or by a constant.

Specification, section Cameras, frame ring storage and SDRAM, subsection Read capture. The
netlist is the yosys JSON of ``memory_system`` written by the ``ooc`` target; the I/O registers
are the TRELLIS_FF cells with the ``syn_useioff`` attribute under ``u_phy``, and those whose
input comes from a pad are the DQ capture registers, which are not checked. Prints one line per
failed register and closes with 'N passed, N failed'.
"""

import json
import sys
from collections import Counter

MODULE = "memory_system"
OUTPUT_REGISTERS = 87          # 4 command, 19 CKE, DQM, BA and A, 32 DQ, 32 DQ enables


def main() -> int:
    """Check the netlist given on the command line."""
    if len(sys.argv) != 2:
        print("usage: check_pin_stage.py NETLIST.json")
        print("0 passed, 1 failed")
        return 1
    try:
        with open(sys.argv[1], encoding="ascii") as handle:
            cells = json.load(handle)["modules"][MODULE]["cells"]
    except (OSError, KeyError, ValueError) as error:
        print(f"FAIL netlist {sys.argv[1]} unreadable ({error})")
        print("0 passed, 1 failed")
        return 1

    driver = {}
    loads = Counter()
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            direction = cell["port_directions"].get(port)
            for bit in bits:
                if direction == "output":
                    driver[bit] = (name, cell["type"])
                elif direction == "input":
                    loads[bit] += 1

    passed = failed = 0
    for name, cell in sorted(cells.items()):
        if cell["type"] != "TRELLIS_FF" or "syn_useioff" not in cell.get("attributes", {}):
            continue
        if not name.startswith("u_phy."):
            continue
        bit = cell["connections"]["DI"][0]
        source = driver.get(bit)
        if source is not None and source[1] == "TRELLIS_IO":
            continue
        if isinstance(bit, str):
            passed += 1
        elif source is None:
            print(f"FAIL {name}: input not driven")
            failed += 1
        elif source[1] != "TRELLIS_FF":
            print(f"FAIL {name}: fed by {source[1]} {source[0]}")
            failed += 1
        elif loads[bit] != 1:
            print(f"FAIL {name}: its flip-flop {source[0]} has {loads[bit]} loads")
            failed += 1
        else:
            passed += 1

    if passed + failed != OUTPUT_REGISTERS:
        print(f"FAIL {passed + failed} SDRAM output registers found, {OUTPUT_REGISTERS} expected")
        failed += 1
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
