# ------------------------------------------------------------------------------------------------
# ooc_pads.py : pin plan sites for the memory system's pads
# ------------------------------------------------------------------------------------------------

# Pre-pack script of the out-of-context run. Every TRELLIS_IO of the memory system, the SDRAM and
# camera pads, takes the site and I/O type of its port in the pin plan, so the I/O registers are
# packed into the I/O cells the device uses and the paths to them are routed at their real
# length. A pad whose port is not in the pin plan stops the run.

import re

LPF = "../../constraints/surf_top.lpf"

sites = {}
types = {}
with open(LPF, encoding="ascii") as handle:
    for line in handle:
        found = re.match(r'\s*LOCATE COMP "([^"]+)"\s+SITE "([^"]+)"', line)
        if found:
            sites[found.group(1)] = found.group(2)
        found = re.match(r'\s*IOBUF\s+PORT "([^"]+)".*IO_TYPE=(\S+)', line)
        if found:
            types[found.group(1)] = found.group(2)


def plan_name(port: str) -> str:
    """Name in the pin plan of one bit of a memory system port (cameras are vectors here)."""
    found = re.fullmatch(r"cam_d_i\[(\d+)\]", port)
    if found:
        bit = int(found.group(1))
        return f"cam{bit // 8}_d_i[{bit % 8}]"
    found = re.fullmatch(r"cam_(fv|lv)_i\[(\d+)\]", port)
    if found:
        return f"cam{found.group(2)}_{found.group(1)}_i"
    return port


placed = 0
for name, cell in ctx.cells:
    if cell.type != "TRELLIS_IO":
        continue
    port = plan_name(cell.ports["B"].net.name)
    if port not in sites or port not in types:
        raise RuntimeError(f"pad {name} on {port}: not in the pin plan")
    cell.setAttr("LOC", sites[port])
    cell.setAttr("IO_TYPE", types[port])
    placed += 1

print(f"ooc_pads: {placed} pads placed from the pin plan")
