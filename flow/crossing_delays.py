# ------------------------------------------------------------------------------------------------
# crossing_delays.py : nextpnr-ecp5 script, routed delays of every clock crossing
# ------------------------------------------------------------------------------------------------
"""Write the routed delays of every synchronous input fed from another clock or a PLL lock.

Specification, section Clocks, resets and crossings, Crossing limits. Runs inside nextpnr-ecp5
0.11.1 after routing (``--post-route flow/crossing_delays.py``) or on a routed JSON
(``--json routed.json --run flow/crossing_delays.py``, which gives the same file), where
nextpnr provides ``ctx``. The output file is named by the environment variable
CROSSING_DELAYS; without it the script stops with an error, so the run fails.

The synchronous inputs are those of slice flip-flops (DI, M, CE, and LSR in the synchronous
reset mode), LUT RAM write ports (WD, WAD0 to WAD3, WRE on WCK), block RAM (every input of a
port on that port's clock; in the 36-bit mode the write signals on CLKA and the read signals
on CLKB), multipliers with registers (on the clock of their first register stage) and I/O
registers (every input on CLK but the pad, the clocks and the outputs' pad paths). From each
one the script walks back through combinational cells (slice logic, the LUT RAM's read port,
the LUT RAM's write-port slice, a multiplier without registers) to the cells that launch the
signal: a flip-flop, a LUT RAM (written on its WCK), a block RAM output (on the clock of its
port, the read port B for both halves in the 36-bit mode), a multiplier's register, an I/O
register, or a pin or constant. An end point is written out when one of its launching cells
runs on another clock net than the input, when the flip-flop is a synchronizer's first stage
(``.chain_q`` in its name), whatever drives it, and for every synchronous input of a memory
written on one clock and read on another (a block RAM with two clock nets, a LUT RAM read by
an end point on another clock). For each launching cell the file gives the longest and the
shortest path to the end point: the sum of the routed net delays
(ctx.getNetinfoRouteDelay) and, on the longest path only, the largest delay of each
combinational cell passed. Asynchronous set and reset inputs are not followed. A cell type the
script does not model is listed in ``unmodelled`` so that the check fails.

A PLL's LOCK and INTLOCK outputs (EHXPLLL) change asynchronously to every clock. Each connected
one is listed in ``asynchronous``, and every synchronous input whose cone reaches one is an end
point too, with the PLL as a launching cell on no clock. A flip-flop's LSR counts as synchronous
unless its SRMODE is ASYNC (the asynchronous set or reset of a reset synchronizer, which is not
followed); a cell without SRMODE takes nextpnr's default, LSR_OVER_CE, a synchronous reset.
"""

import json
import os
import sys

# Largest input-to-output delays, speed grade 8: a combinational slice cell (LUT4 through the
# wide-function mux 0.31 ns, carry cell input to F1 0.50 ns, the larger used for all), the LUT
# RAM's write-port slice (0 ns) and a multiplier without registers (A or B to P)
LOGIC_MAX_NS = 0.50
CELL_MAX_NS = {"TRELLIS_COMB": LOGIC_MAX_NS, "TRELLIS_RAMW": 0.0, "MULT18X18D": 3.066}

COMB_OUTPUTS = ("F", "OFX", "FCO")
LUT_RAM_WRITE = ("WD", "WAD0", "WAD1", "WAD2", "WAD3", "WRE")
IO_NOT_SYNCHRONOUS = ("CLK", "ECLK", "IOLDO", "IOLDOI", "IOLDOD", "IOLTO", "PADDI", "DQSR90",
                      "DQSW", "DQSW270")
# Inputs of the LUT RAM's write-port slice behind each of its outputs
RAMW_INPUT = {"WADO3": "A0", "WDO1": "A1", "WADO1": "B0", "WDO3": "B1", "WADO2": "C0",
              "WDO0": "C1", "WADO0": "D0", "WDO2": "D1"}
# Read signals of a block RAM in the 36-bit mode; every other input belongs to the write port
PDP_READ = ("OCEB", "CEB", "RSTB") + tuple(f"ADB{bit}" for bit in range(14))

# Cell types without synchronous inputs or launch points of their own (clock buffers, PLLs,
# pins); a design cell of any type outside these and the modelled ones is listed as unmodelled
INFRASTRUCTURE = ("TRELLIS_IO", "DCCA", "DCSC", "EHXPLLL", "GSR", "CLKDIVF", "ECLKSYNCB",
                  "TRELLIS_ECLKBUF", "ECLKBRIDGECS", "DELAYG", "DELAYF")
MODELLED = ("TRELLIS_FF", "TRELLIS_COMB", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "IOLOGIC",
            "SIOLOGIC")
# Outputs that change asynchronously to every clock: a PLL's lock indications
ASYNCHRONOUS_OUTPUTS = {"EHXPLLL": ("LOCK", "INTLOCK")}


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


def register_clock(text: str) -> str:
    """A multiplier register's clock parameter ('CLK0' to 'CLK3'), or '' for none."""
    return text if text in ("CLK0", "CLK1", "CLK2", "CLK3") else ""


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
        self.async_sets = {}

    def net_of(self, cell_name: str, port: str):
        """The net on a cell port, or None."""
        info = self.ports[cell_name].get(port)
        return None if info is None else info.net

    def net_name(self, cell_name: str, port: str) -> str:
        """Name of the net on a cell port, or ''."""
        net = self.net_of(cell_name, port)
        return "" if net is None else str(net.name)

    def inputs(self, cell_name: str) -> list:
        """Connected input ports of a cell."""
        return [port for port, info in self.ports[cell_name].items()
                if str(info.type) == "PortType.PORT_IN" and info.net is not None]

    def is_lut_ram(self, cell_name: str) -> bool:
        """Whether a cell is the read port of a LUT RAM."""
        cell = self.cells[cell_name]
        return str(cell.type) == "TRELLIS_COMB" and parameter(cell, "MODE") == "DPRAM"

    def is_pdp(self, cell_name: str) -> bool:
        """Whether a block RAM is in the 36-bit mode (write on port A, read on port B)."""
        cell = self.cells[cell_name]
        return number(parameter(cell, "DATA_WIDTH_A")) == 36 or \
            number(parameter(cell, "DATA_WIDTH_B")) == 36

    def multiplier_clocks(self, cell_name: str) -> dict:
        """Clock ports of a multiplier's register stages: input A, B, C, pipeline, output."""
        cell = self.cells[cell_name]
        return {stage: register_clock(parameter(cell, f"REG_{stage}_CLK"))
                for stage in ("INPUTA", "INPUTB", "INPUTC", "PIPELINE", "OUTPUT")}

    def is_clocked_multiplier(self, cell_name: str) -> bool:
        """Whether a multiplier has any register stage."""
        return any(self.multiplier_clocks(cell_name).values())

    def output_clock_port(self, cell_name: str, port: str) -> str:
        """Clock port that launches a cell's output, or '' for a combinational output."""
        cell = self.cells[cell_name]
        kind = str(cell.type)
        if kind == "TRELLIS_FF":
            return "CLK"
        if kind == "TRELLIS_COMB" and self.is_lut_ram(cell_name) and port in ("F", "OFX"):
            return "WCK"
        if kind == "DP16KD":
            return "CLKA" if port.startswith("DOA") and not self.is_pdp(cell_name) else "CLKB"
        if kind in ("IOLOGIC", "SIOLOGIC"):
            return "CLK"
        if kind == "MULT18X18D":
            stages = self.multiplier_clocks(cell_name)
            return stages["OUTPUT"] or stages["PIPELINE"] or stages["INPUTA"] or \
                stages["INPUTB"]
        return ""

    def clock_of(self, cell_name: str, port: str) -> str:
        """Clock net name of a cell's output port, or '' for a combinational output."""
        clock_port = self.output_clock_port(cell_name, port)
        return self.net_name(cell_name, clock_port) if clock_port else ""

    def synchronous_inputs(self, cell_name: str) -> list:
        """(input port, clock port) of every connected synchronous input of a cell."""
        cell = self.cells[cell_name]
        kind = str(cell.type)
        connected = self.inputs(cell_name)
        result = []
        if kind == "TRELLIS_FF":
            result = [(port, "CLK") for port in ("DI", "M", "CE") if port in connected]
            if "LSR" in connected and parameter(cell, "SRMODE") != "ASYNC":
                result.append(("LSR", "CLK"))
        elif self.is_lut_ram(cell_name):
            result = [(port, "WCK") for port in LUT_RAM_WRITE if port in connected]
        elif kind == "DP16KD":
            pdp = self.is_pdp(cell_name)
            synchronous_reset = parameter(cell, "RESETMODE") == "SYNC"
            for port in connected:
                if port in ("CLKA", "CLKB"):
                    continue
                if port in ("RSTA", "RSTB") and not synchronous_reset:
                    continue
                if pdp:
                    result.append((port, "CLKB" if port in PDP_READ else "CLKA"))
                else:
                    result.append((port, "CLKA" if port.rstrip("0123456789").endswith("A")
                                   else "CLKB"))
        elif kind == "MULT18X18D" and self.is_clocked_multiplier(cell_name):
            stages = self.multiplier_clocks(cell_name)
            later = stages["PIPELINE"] or stages["OUTPUT"]
            for port in connected:
                if port.startswith("CLK"):
                    continue
                if port[:-1] in ("CE", "RST"):
                    result.append((port, "CLK" + port[-1]))
                elif port.startswith(("A", "SIGNEDA", "SOURCEA", "SRIA")):
                    result.append((port, stages["INPUTA"] or later or "CLK0"))
                elif port.startswith(("B", "SIGNEDB", "SOURCEB", "SRIB")):
                    result.append((port, stages["INPUTB"] or later or "CLK0"))
                elif port.startswith("C"):
                    result.append((port, stages["INPUTC"] or later or "CLK0"))
                else:
                    result.append((port, later or "CLK0"))
        elif kind in ("IOLOGIC", "SIOLOGIC"):
            result = [(port, "CLK") for port in connected if port not in IO_NOT_SYNCHRONOUS
                      and not (port == "LSR" and parameter(cell, "SRMODE") == "ASYNC")]
        return result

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

    def comb_inputs(self, cell_name: str, out_port: str) -> list:
        """(port, net) of the inputs that reach a combinational cell's output."""
        cell = self.cells[cell_name]
        kind = str(cell.type)
        nets = []
        for in_port in self.inputs(cell_name):
            if kind == "TRELLIS_RAMW":
                if RAMW_INPUT.get(out_port) != in_port:
                    continue
            elif kind == "TRELLIS_COMB":
                # The LUT RAM's write port is a register input, not a path to F
                if in_port in ("WCK",) + LUT_RAM_WRITE or \
                        (self.is_lut_ram(cell_name) and in_port in ("DI0", "DI1")):
                    continue
            elif kind == "MULT18X18D":
                if in_port.startswith(("CLK", "CE", "RST")):
                    continue
            nets.append((in_port, self.net_of(cell_name, in_port)))
        return nets

    def is_comb(self, net) -> bool:
        """Whether a net is driven by a combinational output: slice logic or a LUT RAM's read
        port, the LUT RAM's write-port slice, or a multiplier without registers."""
        driver = net.driver
        if driver.cell is None:
            return False
        name = str(driver.cell.name)
        kind = str(driver.cell.type)
        if name in ("$PACKER_GND", "$PACKER_VCC"):
            return False
        if kind == "TRELLIS_COMB":
            return str(driver.port) in COMB_OUTPUTS
        if kind == "TRELLIS_RAMW":
            return True
        return kind == "MULT18X18D" and not self.is_clocked_multiplier(name)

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
                for _, in_net in self.comb_inputs(str(driver.cell.name), str(driver.port)):
                    found |= self.clocks(in_net)
        result = frozenset(found)
        self.clock_sets[key] = result
        return result

    def asynchronous(self, net) -> frozenset:
        """(cell, port) of the asynchronous outputs (PLL LOCK, INTLOCK) in a net's cone."""
        key = str(net.name)
        if key in self.async_sets:
            return self.async_sets[key]
        self.async_sets[key] = frozenset()
        found = set()
        driver = net.driver
        if driver.cell is not None:
            name = str(driver.cell.name)
            port = str(driver.port)
            if port in ASYNCHRONOUS_OUTPUTS.get(str(driver.cell.type), ()):
                found.add((name, port))
            if self.is_comb(net):
                for _, in_net in self.comb_inputs(name, port):
                    found |= self.asynchronous(in_net)
        result = frozenset(found)
        self.async_sets[key] = result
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
                # Combinational cell, or the read side of a LUT RAM
                cell_delay = CELL_MAX_NS[str(driver.cell.type)]
                for in_port, in_net in self.comb_inputs(name, port):
                    hop = self.route_delay(in_net, name, in_port)
                    for source, (src_clock, longest, shortest, cells) in \
                            self.cone(in_net).items():
                        candidate = [src_clock, longest + hop + cell_delay, shortest + hop,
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

    def endpoint(self, name: str, port: str, clock: str) -> dict:
        """One end point with every launching cell of its input."""
        net = self.net_of(name, port)
        hop = self.route_delay(net, name, port)
        listed = []
        for (src_cell, src_port), (src_clock, longest, shortest, cells) in \
                sorted(self.cone(net).items()):
            listed.append({
                "cell": src_cell,
                "port": src_port,
                "type": str(self.cells[src_cell].type) if src_cell in self.cells else "pin",
                "clock": src_clock,
                "longest_ns": round(longest + hop, 4),
                "shortest_ns": round(shortest + hop, 4),
                "logic_cells": cells,
            })
        return {"cell": name, "port": port, "type": str(self.cells[name].type), "clock": clock,
                "net": str(net.name), "sources": listed}


def main() -> None:
    """Find every crossing end point and write the JSON file."""
    sys.setrecursionlimit(100000)
    target = os.environ.get("CROSSING_DELAYS", "")
    if not target:
        raise RuntimeError("crossing_delays.py: set CROSSING_DELAYS to the output file")
    netlist = Netlist(ctx)  # noqa: F821 (provided by nextpnr)

    # Every synchronous input, and the end points fed from another clock
    endpoints = []
    written = set()
    searched = {}
    cell_types = {}
    unmodelled = set()
    all_inputs = {}
    for name, cell in sorted(netlist.cells.items()):
        kind = str(cell.type)
        cell_types[kind] = cell_types.get(kind, 0) + 1
        if kind not in MODELLED and kind not in INFRASTRUCTURE and \
                name not in ("$PACKER_GND", "$PACKER_VCC"):
            unmodelled.add(kind)
        inputs = netlist.synchronous_inputs(name)
        all_inputs[name] = inputs
        if inputs:
            counts = searched.setdefault(kind, [0, 0])
            counts[0] += 1
            counts[1] += len(inputs)
        synchronizer = kind == "TRELLIS_FF" and \
            (".chain_q_" in name or name.startswith("chain_q_"))
        for port, clock_port in inputs:
            clock = netlist.net_name(name, clock_port)
            net = netlist.net_of(name, port)
            if not (synchronizer and port in ("DI", "M", "CE")) and \
                    not netlist.clocks(net) - {clock, ""} and not netlist.asynchronous(net):
                continue
            endpoints.append(netlist.endpoint(name, port, clock))
            written.add((name, port))

    # Every connected asynchronous output and the number of its sinks
    asynchronous = []
    for name, cell in sorted(netlist.cells.items()):
        for port in ASYNCHRONOUS_OUTPUTS.get(str(cell.type), ()):
            net = netlist.net_of(name, port)
            if net is not None:
                sinks = 0
                for _ in net.users:
                    sinks += 1
                asynchronous.append({"cell": name, "port": port, "type": str(cell.type),
                                     "net": str(net.name), "sinks": sinks})

    # Memories written on one clock and read on another, and every synchronous input of them
    memories = {}
    for name, cell in sorted(netlist.cells.items()):
        if str(cell.type) != "DP16KD":
            continue
        clocks = {port: netlist.net_name(name, port) for port in ("CLKA", "CLKB")}
        if all(clocks.values()) and clocks["CLKA"] != clocks["CLKB"]:
            memories[name] = {"cell": name, "type": "DP16KD", "pdp": netlist.is_pdp(name),
                              "clocks": clocks}
    for entry in endpoints:
        for source in entry["sources"]:
            if source["clock"] and source["clock"] != entry["clock"] and \
                    source["cell"] in netlist.cells and netlist.is_lut_ram(source["cell"]):
                memories[source["cell"]] = {
                    "cell": source["cell"], "type": "TRELLIS_COMB", "pdp": False,
                    "clocks": {"WCK": netlist.net_name(source["cell"], "WCK")}}
    for name in sorted(memories):
        for port, clock_port in all_inputs[name]:
            if (name, port) not in written:
                endpoints.append(netlist.endpoint(name, port,
                                                  netlist.net_name(name, clock_port)))
                written.add((name, port))

    with open(target, "w", encoding="ascii") as handle:
        json.dump({"generator": "flow/crossing_delays.py (nextpnr-ecp5)",
                   "logic_max_ns": LOGIC_MAX_NS,
                   "flip_flops": cell_types.get("TRELLIS_FF", 0),
                   "searched": {kind: {"cells": counts[0], "inputs": counts[1]}
                                for kind, counts in sorted(searched.items())},
                   "cell_types": dict(sorted(cell_types.items())),
                   "unmodelled": sorted(unmodelled),
                   "memories": [memories[name] for name in sorted(memories)],
                   "asynchronous": asynchronous,
                   "endpoints": endpoints}, handle, indent=1)
    inputs = sum(counts[1] for counts in searched.values())
    print(f"crossing_delays.py: {len(endpoints)} end points of {inputs} synchronous inputs, "
          f"{len(memories)} memories on two clocks, {len(asynchronous)} asynchronous outputs, "
          f"written to {target}")


main()
