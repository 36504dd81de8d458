# ------------------------------------------------------------------------------------------------
# crossing_delays.py : nextpnr-ecp5 --post-route script, routed delays of every clock crossing
# ------------------------------------------------------------------------------------------------
"""Write the routed delays of every register input fed from another clock as JSON.

Specification, section Clocks, resets and crossings, Crossing limits. Runs inside nextpnr-ecp5
0.11.1 after routing (``--post-route flow/crossing_delays.py``) or on a routed JSON (``--run``),
where nextpnr provides ``ctx``. The output file is named by the environment variable
CROSSING_DELAYS; without it the script stops with an error, so the run fails.

For every slice flip-flop (TRELLIS_FF) the script walks back from its data (DI, M) and clock
enable (CE) inputs through combinational slice cells to the cells that launch the signal: a
flip-flop, a LUT RAM (written on its WCK), a block RAM output (on the clock of its port, the
read port B for both halves in the 36-bit mode), an I/O register (on its clock port), or a pin
or constant. An end point is written out when one of its launching cells runs on another
clock net than the flip-flop, or when the flip-flop is a synchronizer's first stage
(``.chain_q`` in its name), whatever drives it. For each launching cell the file gives the
longest and the shortest path to the end point: the sum of the routed net delays
(ctx.getNetinfoRouteDelay) and, on the longest path only, LOGIC_MAX_NS for each combinational
cell passed. Asynchronous set and reset inputs (LSR) are not followed, and a multiplier's
output is taken as launched on its CLK0.
"""

import json
import os
import sys

# Largest input-to-output delay of a combinational slice cell, speed grade 8 (LUT4 through the
# wide-function mux 0.31 ns, carry cell input to F1 0.50 ns): the larger one is used for all
LOGIC_MAX_NS = 0.50

DATA_PORTS = ("DI", "M", "CE")
COMB_OUTPUTS = ("F", "OFX", "FCO")


def entries(mapping) -> list:
    """Return (key, value) pairs of a nextpnr map (its iterator lacks __iter__ in 0.11.1)."""
    iterator = mapping.__iter__()
    pairs = []
    while True:
        try:
            item = iterator.__next__()
        except StopIteration:
            return pairs
        pairs.append((str(item.first), item.second))


def parameter(cell, name: str) -> str:
    """A cell parameter as text, or '' when the cell has none of that name."""
    try:
        return str(cell.params[name]).strip()
    except (KeyError, IndexError, RuntimeError):
        return ""


def number(text: str) -> int:
    """A parameter's value: nextpnr gives integers as binary digits or as decimal text."""
    text = text.strip()
    if text and set(text) <= {"0", "1"} and len(text) > 8:
        return int(text, 2)
    try:
        return int(text)
    except ValueError:
        return -1


class Netlist:
    """Routed netlist seen from the drivers of nets, with memoized launch cones."""

    def __init__(self, context) -> None:
        self.ctx = context
        self.ports = {}
        self.cells = {}
        for name, cell in context.cells:
            self.cells[name] = cell
            self.ports[name] = {port: info for port, info in entries(cell.ports)}
        self.sink_delay = {}
        self.cones = {}
        self.clock_sets = {}

    def net_of(self, cell_name: str, port: str):
        """The net on a cell port, or None."""
        info = self.ports[cell_name].get(port)
        return None if info is None else info.net

    def clock_of(self, cell_name: str, port: str) -> str:
        """Clock net name of a cell's output port, or '' for a combinational output."""
        cell = self.cells[cell_name]
        kind = str(cell.type)
        clock_port = ""
        if kind == "TRELLIS_FF":
            clock_port = "CLK"
        elif kind == "TRELLIS_COMB" and parameter(cell, "MODE") == "DPRAM":
            clock_port = "WCK"
        elif kind == "DP16KD":
            # In the 36-bit (pseudo dual port) mode both output halves belong to the read port B
            wide = number(parameter(cell, "DATA_WIDTH_B")) == 36
            clock_port = "CLKA" if port.startswith("DOA") and not wide else "CLKB"
        elif kind in ("IOLOGIC", "SIOLOGIC"):
            clock_port = "CLK"
        elif kind in ("MULT18X18D", "ALU54B"):
            clock_port = "CLK0"
        if not clock_port:
            return ""
        net = self.net_of(cell_name, clock_port)
        return "" if net is None else str(net.name)

    def route_delay(self, net, cell_name: str, port: str) -> float:
        """Routed delay in ns of a net to one sink port."""
        key = str(net.name)
        if key not in self.sink_delay:
            table = {}
            for user in net.users:
                delay = self.ctx.getDelayNS(self.ctx.getNetinfoRouteDelay(net, user))
                table[(str(user.cell.name), str(user.port))] = float(delay)
            self.sink_delay[key] = table
        return self.sink_delay[key][(cell_name, port)]

    def comb_inputs(self, cell_name: str) -> list:
        """Input nets of a combinational slice cell that reach its outputs (not LUT RAM writes)."""
        cell = self.cells[cell_name]
        mode = parameter(cell, "MODE")
        nets = []
        for in_port, info in self.ports[cell_name].items():
            if str(info.type) != "PortType.PORT_IN" or info.net is None:
                continue
            if in_port in ("WCK", "WRE", "WD", "WAD0", "WAD1", "WAD2", "WAD3") or \
                    (mode == "DPRAM" and in_port in ("DI0", "DI1")):
                continue
            nets.append((in_port, info.net))
        return nets

    def is_comb(self, net) -> bool:
        """Whether a net is driven by a combinational output of a slice cell."""
        driver = net.driver
        return driver.cell is not None and str(driver.cell.type) == "TRELLIS_COMB" and \
            str(driver.port) in COMB_OUTPUTS and \
            str(driver.cell.name) not in ("$PACKER_GND", "$PACKER_VCC")

    def clocks(self, net) -> frozenset:
        """Clock nets of the cells that launch a net's value (cheap first pass)."""
        key = str(net.name)
        if key in self.clock_sets:
            return self.clock_sets[key]
        self.clock_sets[key] = frozenset()
        found = set()
        driver = net.driver
        if driver.cell is not None:
            clock = self.clock_of(str(driver.cell.name), str(driver.port))
            if clock:
                found.add(clock)
            if self.is_comb(net):
                for _, in_net in self.comb_inputs(str(driver.cell.name)):
                    found |= self.clocks(in_net)
        result = frozenset(found)
        self.clock_sets[key] = result
        return result

    def cone(self, net) -> dict:
        """Launching cells of a net: {(cell, port): [clock, longest ns, shortest ns, cells]}.

        Delays run from the launching cell's output to the net's driver output; a pin or a
        constant is a launching cell with clock '' ('pin' or 'constant' in the port name).
        """
        key = str(net.name)
        if key in self.cones:
            return self.cones[key]
        driver = net.driver
        result = {}
        self.cones[key] = result
        if driver.cell is None:
            result[(key, "pin")] = ["", 0.0, 0.0, 0]
        else:
            name = str(driver.cell.name)
            port = str(driver.port)
            clock = self.clock_of(name, port)
            if name in ("$PACKER_GND", "$PACKER_VCC"):
                result[(name, "constant")] = ["", 0.0, 0.0, 0]
            elif clock:
                result[(name, port)] = [clock, 0.0, 0.0, 0]
            if self.is_comb(net):
                # Combinational slice cell, or the read side of a LUT RAM
                for in_port, in_net in self.comb_inputs(name):
                    hop = self.route_delay(in_net, name, in_port)
                    for source, (src_clock, longest, shortest, cells) in \
                            self.cone(in_net).items():
                        candidate = [src_clock, longest + hop + LOGIC_MAX_NS, shortest + hop,
                                     cells + 1]
                        known = result.get(source)
                        if known is None:
                            result[source] = candidate
                        else:
                            if candidate[1] > known[1]:
                                known[1] = candidate[1]
                                known[3] = candidate[3]
                            known[2] = min(known[2], candidate[2])
            elif not clock and name not in ("$PACKER_GND", "$PACKER_VCC"):
                result[(name, port)] = ["", 0.0, 0.0, 0]
        self.cones[key] = result
        return result


def main() -> None:
    """Find every crossing end point and write the JSON file."""
    sys.setrecursionlimit(100000)
    target = os.environ.get("CROSSING_DELAYS", "")
    if not target:
        raise RuntimeError("crossing_delays.py: set CROSSING_DELAYS to the output file")
    netlist = Netlist(ctx)  # noqa: F821 (provided by nextpnr)
    endpoints = []
    flip_flops = 0
    for name, cell in sorted(netlist.cells.items()):
        if str(cell.type) != "TRELLIS_FF":
            continue
        flip_flops += 1
        clock = netlist.clock_of(name, "Q")
        synchronizer = ".chain_q_" in name or name.startswith("chain_q_")
        for port in DATA_PORTS:
            net = netlist.net_of(name, port)
            if net is None:
                continue
            if not synchronizer and not netlist.clocks(net) - {clock}:
                continue
            sources = netlist.cone(net)
            hop = netlist.route_delay(net, name, port)
            listed = []
            for (src_cell, src_port), (src_clock, longest, shortest, cells) in \
                    sorted(sources.items()):
                listed.append({
                    "cell": src_cell,
                    "port": src_port,
                    "type": str(netlist.cells[src_cell].type) if src_cell in netlist.cells
                    else "pin",
                    "clock": src_clock,
                    "longest_ns": round(longest + hop, 4),
                    "shortest_ns": round(shortest + hop, 4),
                    "logic_cells": cells,
                })
            endpoints.append({"cell": name, "port": port, "clock": clock, "net": str(net.name),
                              "sources": listed})
    with open(target, "w", encoding="ascii") as handle:
        json.dump({"generator": "flow/crossing_delays.py (nextpnr-ecp5 --post-route)",
                   "logic_max_ns": LOGIC_MAX_NS, "flip_flops": flip_flops,
                   "endpoints": endpoints}, handle, indent=1)
    print(f"crossing_delays.py: {len(endpoints)} end points of {flip_flops} flip-flops "
          f"written to {target}")


main()
