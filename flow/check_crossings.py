#!/usr/bin/env python3
# ------------------------------------------------------------------------------------------------
# check_crossings.py : routed delays of the same-phase transfers and of every clock crossing
# ------------------------------------------------------------------------------------------------
"""Check the routed delays of the clock crossings of a placed and routed build.

Specification, section Clocks, resets and crossings: Same-phase transfers and Crossing limits.

Same-phase transfers (from the nextpnr --report JSON): the maximum between clk_sdr and
clk_sdr_rd is the worst path nextpnr reports between the two clocks (clock-to-Q, logic, routing
and setup); the minimum is bounded below by the launching register's clock-to-Q plus the
smallest routed delay of each net that ends on the other clock. Both directions must be present.

Crossings (with --delays and --netlist): --delays is the JSON that flow/crossing_delays.py
writes from the routed design, --netlist the synthesized netlist the run placed. Every instance of
cdc_sync_bits is found in the netlist by its wires (chain_q, data_i, clk_dst_i), and the
instances of cdc_fifo, cdc_handshake and cdc_pulse by their synchronizers (u_sync_wr_gray and
u_sync_rd_gray, u_sync_request, u_sync_toggle). For each first-stage bit the routed design
must show exactly one launching cell, a flip-flop on another clock; its delay (clock-to-Q,
routing, logic and setup) must stay within the limit, and the spread of every Gray pointer and
of every handshake's request and data word within its limit. Each cdc_fifo's memory, LUT RAM
or block RAM, must be found among the routed memories written on one clock and read on another;
its write port must be launched on the write clock only and a block RAM's read port on the read
clock only (nextpnr times both), a LUT RAM's output must reach the read registers within the
read cycles that the pointer's synchronizer and decode give it, and a block RAM's array write
must fit those read cycles. A first stage or
a FIFO memory missing from the routed design (unless named with --tied), a first stage fed from
a constant or from more than one cell, any synchronous input (flip-flop, LUT RAM write port,
block RAM, multiplier or I/O register) fed from another clock outside the crossing modules and
the same-phase transfers, and delays without the search's sections or with a cell type the
delay script does not model, fail.

A PLL's LOCK or INTLOCK output changes asynchronously to every clock. It may reach a synchronous
input only as the first stage of a level cdc_sync_bits, alone and straight, with no logic
between them: that bit passes with no delay limit (a quasi-static level) and is listed as
'async LOCK <PLL> -> <instance> bit <n> first stage'. A lock through logic, even an inverter, or
with a second launching cell at a first stage, at a Gray pointer's, toggle's, request's or
acknowledge's first stage, or at any other synchronous input fails with a line that names the
input and the PLL. The asynchronous set and reset inputs (the reset synchronizers') are not
synchronous inputs and are not searched. Every lock output that the netlist connects must be
among the routed search's asynchronous sources. Closes with 'N passed, N failed'.
"""

import argparse
import json
import sys
from pathlib import Path

LIMITS = {
    # (from, to): (maximum ns, minimum ns, launch clock-to-Q ns)
    ("clk_sdr_rd", "clk_sdr"): (7.20, 0.73, 0.50),
    ("clk_sdr", "clk_sdr_rd"): (7.20, 0.50, 0.395),
}

# Slice flip-flop figures, speed grade 8 (section Crossing limits)
CLOCK_TO_Q_MAX = 0.395
CLOCK_TO_Q_MIN = 0.329
SETUP_WINDOW = 0.232
# Clock-to-output of a LUT RAM read port after its write clock, speed grade 8
LUT_RAM_WRITE_TO_OUT = 0.717
# Block RAM port access (clock to output without the output register), speed grade 8: the
# figure that stands in for the time a write takes to reach the array
BLOCK_RAM_ACCESS = 4.263
# Read cycles of cdc_fifo from the first stage taking a moved pointer to the read register
# loading the word: two synchronizer stages, two decode registers
FIFO_READ_CYCLES = 4
# Kind of a synchronous input by the type of its cell
KINDS = {"TRELLIS_FF": "flip-flop", "TRELLIS_COMB": "LUT RAM write port",
         "DP16KD": "block RAM", "MULT18X18D": "multiplier", "IOLOGIC": "I/O register",
         "SIOLOGIC": "I/O register"}

SAME_PHASE = {frozenset(("clk_sdr", "clk_sdr_rd"))}

# Outputs that change asynchronously to every clock: a PLL's lock indications
ASYNCHRONOUS_OUTPUTS = {"EHXPLLL": ("LOCK", "INTLOCK")}


def clock_name(event: str) -> str:
    """'posedge $glbnet$clk_sdr_rd' -> 'clk_sdr_rd'; '$glbnet$ft_clk_i$TRELLIS_IO_IN' ->
    'ft_clk_i'."""
    name = event.split()[-1]
    parts = [part for part in name.split("$") if part and part not in ("glbnet",
                                                                          "TRELLIS_IO_IN")]
    return parts[0] if parts else name


def check_same_phase(report: dict) -> tuple[int, int]:
    """The clk_sdr and clk_sdr_rd transfers; return (passed, failed)."""
    if "critical_paths" not in report or "detailed_net_timings" not in report:
        print("FAIL the report has no critical_paths or detailed_net_timings section")
        return 0, 1
    passed = failed = 0
    for (source, target), (maximum, minimum, clock_to_q) in LIMITS.items():
        worst = None
        for entry in report["critical_paths"]:
            if clock_name(entry.get("from", "")) == source and \
                    clock_name(entry.get("to", "")) == target:
                worst = sum(float(step["delay"]) for step in entry.get("path", []))
        if worst is None:
            print(f"FAIL {source} -> {target}: no path in the report")
            failed += 1
        elif worst > maximum:
            print(f"FAIL {source} -> {target}: worst path {worst:.2f} ns above {maximum:.2f} ns")
            failed += 1
        else:
            print(f"ok   {source} -> {target}: worst path {worst:.2f} ns, limit {maximum:.2f} ns")
            passed += 1

        smallest = None
        count = 0
        for net in report["detailed_net_timings"]:
            if clock_name(net.get("event", "")) != source:
                continue
            for endpoint in net.get("endpoints", []):
                if clock_name(endpoint.get("event", "")) != target:
                    continue
                count += 1
                delay = clock_to_q + float(endpoint["delay"][0])
                smallest = delay if smallest is None else min(smallest, delay)
        if smallest is None:
            print(f"FAIL {source} -> {target}: no routed net between the clocks")
            failed += 1
        elif smallest < minimum:
            print(f"FAIL {source} -> {target}: shortest path {smallest:.2f} ns below "
                  f"{minimum:.2f} ns")
            failed += 1
        else:
            print(f"ok   {source} -> {target}: shortest of {count} endpoints {smallest:.2f} ns, "
                  f"limit {minimum:.2f} ns")
            passed += 1
    return passed, failed


class Design:
    """Crossing instances of the synthesized netlist and routed delays of their first stages."""

    def __init__(self, netlist: dict, delays: dict) -> None:
        modules = netlist.get("modules", {})
        tops = [module for module in modules.values()
                if int(str(module.get("attributes", {}).get("top", "0")), 2) == 1]
        if len(tops) != 1:
            raise ValueError("the netlist has no single top module")
        self.nets = tops[0]["netnames"]
        self.flop_of_bit = {}
        for name, cell in tops[0]["cells"].items():
            if cell["type"] == "TRELLIS_FF":
                self.flop_of_bit[cell["connections"]["Q"][0]] = name
        self.endpoints: dict[str, list] = {}
        for entry in delays["endpoints"]:
            self.endpoints.setdefault(entry["cell"], []).append(entry)
        self.memories = {memory["cell"]: memory for memory in delays["memories"]}
        # PLL lock outputs: those the routed search found, and those the netlist connects
        self.asynchronous = {(source["cell"], source["port"]): source
                             for source in delays["asynchronous"]}
        used = {bit for cell in tops[0]["cells"].values()
                for port, bits in cell["connections"].items()
                if cell.get("port_directions", {}).get(port) == "input" for bit in bits}
        used |= {bit for port in tops[0].get("ports", {}).values()
                 if port.get("direction") == "output" for bit in port["bits"]}
        self.netlist_locks = {(name, port) for name, cell in tops[0]["cells"].items()
                              if cell["type"] in ASYNCHRONOUS_OUTPUTS
                              for port in ASYNCHRONOUS_OUTPUTS[cell["type"]]
                              if set(cell["connections"].get(port, [])) & used}
        self.synchronizers = sorted(
            prefix[: -len(".chain_q")] for prefix in self.nets
            if prefix.endswith(".chain_q")
            and prefix[: -len(".chain_q")] + ".data_i" in self.nets
            and prefix[: -len(".chain_q")] + ".clk_dst_i" in self.nets)

    def first_stage(self, instance: str) -> list[tuple[int, str | None]]:
        """(bit, flip-flop cell) of every first-stage bit of a cdc_sync_bits instance."""
        bits = self.nets[instance + ".chain_q"]["bits"]
        width = len(bits) // 2
        return [(index, self.flop_of_bit.get(bit)) for index, bit in enumerate(bits[:width])]

    def flops_of(self, net: str) -> set[str]:
        """Flip-flop cells driving the bits of a netlist wire."""
        return {self.flop_of_bit[bit] for bit in self.nets.get(net, {}).get("bits", [])
                if bit in self.flop_of_bit}


def launch_delay(source: dict) -> tuple[float, float]:
    """Longest and shortest delay from the launching clock edge to the end point's pin, ns."""
    if source["type"] == "TRELLIS_FF":
        return (CLOCK_TO_Q_MAX + source["longest_ns"], CLOCK_TO_Q_MIN + source["shortest_ns"])
    return (LUT_RAM_WRITE_TO_OUT + source["longest_ns"], source["shortest_ns"])


def check_fifo_memories(design: Design, fifos: set[str], pointer_clocks: dict,
                        tied: set[str], periods: dict,
                        accounted: dict, tied_prefixes: list[str]) -> tuple[int, int]:
    """Bound the data path of every FIFO through its memory; return (passed, failed).

    A word written on write edge n is loaded into the read register no sooner than
    FIFO_READ_CYCLES read periods after the first stage that takes the moved pointer, and that
    edge can come no sooner than the first stage's hold after edge n. The write port's inputs
    must be launched on the write clock only and the read port's on the read clock only, so that
    nextpnr times them with those clocks; a LUT RAM's output must reach the read register within
    the read cycles from the write clock, and a block RAM's array write fit them.
    """
    passed = failed = 0

    def judge(label: str, value: float, limit: float, what: str) -> None:
        nonlocal passed, failed
        if value <= limit:
            print(f"ok   {label}: {what} {value:.2f} ns, limit {limit:.2f} ns, "
                  f"slack {limit - value:.2f} ns")
            passed += 1
        else:
            print(f"FAIL {label}: {what} {value:.2f} ns above {limit:.2f} ns")
            failed += 1

    def fail(text: str) -> None:
        nonlocal failed
        print(f"FAIL {text}")
        failed += 1

    def port_path(entries: list, clock: str, label: str, what: str) -> bool:
        """Whether every input of a memory port is launched on the port's clock only."""
        launched = 0
        for entry in entries:
            accounted[(entry["cell"], entry["port"])] = "FIFO memory port"
            if entry["clock"] != clock:
                fail(f"{label}: {entry['cell']}.{entry['port']} is on "
                     f"{clock_name(entry['clock'])}, not on {clock_name(clock)}")
                return False
            for source in entry["sources"]:
                if source["clock"] not in ("", clock):
                    fail(f"{label}: {entry['cell']}.{entry['port']} is fed from "
                         f"{source['cell']} on {clock_name(source['clock'])}")
                    return False
            launched += any(source["clock"] for source in entry["sources"])
        print(f"ok   {label}: {what}, {len(entries)} inputs, {launched} from registers, on "
              f"{clock_name(clock)} only (nextpnr times them)")
        return True

    print()
    for fifo in sorted(fifos):
        if fifo + ".u_sync_wr_gray" in tied:
            print(f"tied {fifo}: write pointer constant in this build, memory not checked")
            continue
        if fifo + ".u_sync_wr_gray" not in pointer_clocks:
            fail(f"{fifo}: write pointer crossing not judged, memory not checked")
            continue
        # The read cycles rest on cdc_fifo's two synchronizer stages and two decode registers.
        # cdc_packet_fifo (a Gray packet count) has two stages, a count decode register and the
        # pointer add; synthesis does not keep the decode register's name, so only the stages
        # and the pointer add are found and credited, one read cycle fewer.
        stages = len(design.nets.get(fifo + ".u_sync_wr_gray.chain_q", {}).get("bits", []))
        pointer = len(design.nets.get(fifo + ".wr_gray_q", {}).get("bits", []))
        read_cycles = FIFO_READ_CYCLES
        decode = fifo + ".wr_part_at_rd_q" in design.nets
        if not pointer:
            pointer = len(design.nets.get(fifo + ".wr_count_gray_q", {}).get("bits", []))
            read_cycles = FIFO_READ_CYCLES - 1
            decode = fifo + ".wr_pointer_at_rd_q" in design.nets
        if not decode or not pointer or stages != 2 * pointer:
            fail(f"{fifo}: not two synchronizer stages and a decode register, the "
                 f"{FIFO_READ_CYCLES} read cycles do not apply")
            continue
        write_clock, read_clock = pointer_clocks[fifo + ".u_sync_wr_gray"]
        t_write = periods.get(clock_name(write_clock))
        t_read = periods.get(clock_name(read_clock))
        route = f"{clock_name(write_clock)} -> {clock_name(read_clock)}"
        cells = sorted(name for name in design.memories if name.startswith(fifo + "."))
        if not cells and any((fifo + ".memory_q").startswith(prefix) for prefix in tied_prefixes):
            print(f"tied {fifo}: memory removed in this build, nothing reads it")
            continue
        if not cells:
            fail(f"{fifo} ({route}): no memory written on one clock and read on another "
                 "found in the routed design")
            continue
        if t_write is None or t_read is None:
            fail(f"{fifo}: no clock constraint in the report for {route}")
            continue
        # The read register may load the word this late after the write edge
        window = read_cycles * t_read - SETUP_WINDOW
        kinds = {design.memories[name]["type"] for name in cells}
        writes = [entry for name in cells for entry in design.endpoints.get(name, [])
                  if design.memories[name]["type"] == "TRELLIS_COMB"
                  or entry["clock"] == write_clock]
        reads = [entry for name in cells for entry in design.endpoints.get(name, [])
                 if design.memories[name]["type"] == "DP16KD" and entry["clock"] != write_clock]
        wrong = [name for name in cells
                 if set(design.memories[name]["clocks"].values()) not in
                 ({write_clock, read_clock}, {write_clock})]
        if kinds == {"TRELLIS_COMB"}:
            label = f"{fifo} ({route}, LUT RAM, {len(cells)} cells)"
        elif kinds == {"DP16KD"}:
            label = f"{fifo} ({route}, block RAM, {len(cells)} cells)"
        else:
            fail(f"{fifo}: memory of {len(kinds)} kinds")
            continue
        if wrong:
            fail(f"{label}: {wrong[0]} is not clocked by the FIFO's write and read clocks")
            continue
        if not writes:
            fail(f"{label}: write port not found in the routed design")
            continue

        if not port_path(writes, write_clock, label, "write port"):
            continue
        passed += 1

        if kinds == {"DP16KD"}:
            # Both ports are registered in the block RAM: the array is written on the write
            # edge and read on a read edge at least the window later
            if not reads:
                fail(f"{label}: read port not found in the routed design")
                continue
            if not port_path(reads, read_clock, label, "read port"):
                continue
            passed += 1
            judge(label, BLOCK_RAM_ACCESS, window, "array write before the read edge")
            continue

        # LUT RAM: every register that reads it, from the write clock through the read port
        readers = [entry for entries in design.endpoints.values() for entry in entries
                   if any(source["cell"] in cells for source in entry["sources"])
                   and entry["cell"] not in cells]
        if not readers:
            fail(f"{label}: no register reads the memory in the routed design")
            continue
        worst = (0.0, "")
        bad = ""
        for entry in readers:
            accounted[(entry["cell"], entry["port"])] = "FIFO read register"
            if entry["clock"] != read_clock or entry.get("type") != "TRELLIS_FF":
                bad = (f"{entry['cell']}.{entry['port']} reads the memory on "
                       f"{clock_name(entry['clock'])}, not a flip-flop on "
                       f"{clock_name(read_clock)}")
                break
            for source in entry["sources"]:
                if source["cell"] in cells:
                    delay = launch_delay(source)[0] + SETUP_WINDOW
                    if delay > worst[0]:
                        worst = (delay, f"{entry['cell']}.{entry['port']}")
                elif source["clock"] not in ("", read_clock):
                    bad = (f"{entry['cell']}.{entry['port']} is also fed from "
                           f"{source['cell']} on {clock_name(source['clock'])}")
                    break
            if bad:
                break
        if bad:
            fail(f"{label}: {bad}")
            continue
        judge(f"{label}, {len(readers)} read bits", worst[0], window,
              f"write clock to read register ({worst[1]})")
    return passed, failed


def check_crossings(design: Design, periods: dict, tied: list[str]) -> tuple[int, int]:
    """Check every crossing instance; return (passed, failed)."""
    passed = failed = 0
    # Inputs judged as part of a crossing, by the part they play
    accounted: dict[tuple[str, str], str] = {}

    def period(clock: str) -> float | None:
        return periods.get(clock_name(clock))

    def bit_path(instance: str, index: int, cell: str | None) -> dict | None:
        """The single launching path of one first-stage bit, or None after printing a FAIL."""
        nonlocal failed
        label = f"{instance} bit {index}"
        if cell is None or cell not in design.endpoints:
            if any(instance.startswith(prefix) for prefix in tied):
                return {"tied": True}
            print(f"FAIL {label}: first stage not found in the routed design")
            failed += 1
            return None
        entries = design.endpoints[cell]
        for entry in entries:
            accounted[(entry["cell"], entry["port"])] = "first stage"
        data = [entry for entry in entries if entry["port"] in ("DI", "M")]
        others = [entry for entry in entries if entry["port"] not in ("DI", "M")]
        if len(data) != 1 or others:
            print(f"FAIL {label}: {len(data)} data inputs and {len(others)} other inputs")
            failed += 1
            return None
        sources = data[0]["sources"]
        if any(source["port"] == "constant" for source in sources) and len(sources) == 1:
            if any(instance.startswith(prefix) for prefix in tied):
                return {"tied": True}
            print(f"FAIL {label}: no launching register, the input is a constant")
            failed += 1
            return None
        if len(sources) != 1:
            names = ", ".join(f"{source['cell']}.{source['port']}" for source in sources)
            print(f"FAIL {label}: {len(sources)} launching cells ({names}), one is required")
            failed += 1
            return None
        source = sources[0]
        if (source["cell"], source["port"]) in design.asynchronous:
            if source["logic_cells"]:
                print(f"FAIL {label}: fed from the asynchronous {source['port']} of "
                      f"{source['cell']} through {source['logic_cells']} logic cells, a lock "
                      "must reach the first stage directly")
                failed += 1
                return None
            return {"tied": False, "asynchronous": True, "bit": index, "source": source,
                    "clock": data[0]["clock"]}
        if source["type"] != "TRELLIS_FF" or not source["clock"]:
            print(f"FAIL {label}: launched by {source['cell']} ({source['type']}), "
                  "not a flip-flop")
            failed += 1
            return None
        longest, shortest = launch_delay(source)
        return {"tied": False, "source": source, "clock": data[0]["clock"],
                "same": source["clock"] == data[0]["clock"],
                "longest": longest, "shortest": shortest, "logic": source["logic_cells"]}

    def judge(label: str, value: float, limit: float, what: str) -> None:
        nonlocal passed, failed
        if value <= limit:
            print(f"ok   {label}: {what} {value:.2f} ns, limit {limit:.2f} ns")
            passed += 1
        else:
            print(f"FAIL {label}: {what} {value:.2f} ns above {limit:.2f} ns")
            failed += 1

    synchronizers = design.synchronizers
    fifos = {name.rsplit(".", 1)[0] for name in synchronizers
             if name.endswith(".u_sync_wr_gray")
             and name.rsplit(".", 1)[0] + ".u_sync_rd_gray" in synchronizers}
    handshakes = {name.rsplit(".", 1)[0] for name in synchronizers
                  if name.endswith(".u_sync_request")}
    handshake_paths: dict[str, list] = {name: [] for name in handshakes}
    pointer_clocks: dict[str, tuple[str, str]] = {}
    tied_instances: set[str] = set()
    print(f"\n{len(synchronizers)} synchronizers: {len(fifos)} FIFOs, {len(handshakes)} "
          f"handshakes, {sum(1 for s in synchronizers if s.endswith('.u_sync_toggle'))} "
          f"pulses, the rest levels\n")
    if not synchronizers:
        print("FAIL the netlist has no cdc_sync_bits instance")
        failed += 1

    for instance in synchronizers:
        parent, leaf = instance.rsplit(".", 1) if "." in instance else ("", instance)
        gray = parent in fifos and leaf in ("u_sync_wr_gray", "u_sync_rd_gray")
        paths = [bit_path(instance, index, cell)
                 for index, cell in design.first_stage(instance)]
        if any(path is None for path in paths):
            continue
        live = [path for path in paths if not path["tied"]]
        if not live:
            print(f"tied {instance}: {len(paths)} bits constant or removed in this build")
            tied_instances.add(instance)
            continue
        if len(live) != len(paths):
            print(f"FAIL {instance}: {len(paths) - len(live)} of {len(paths)} bits are constant")
            failed += 1
            continue
        # A PLL lock taken straight by a level synchronizer: a quasi-static level, no delay limit
        locks = [path for path in live if path.get("asynchronous")]
        if locks and (gray or parent in handshakes or parent in fifos or
                      leaf in ("u_sync_toggle", "u_sync_acknowledge")):
            print(f"FAIL {instance}: bit {locks[0]['bit']} launched by the asynchronous "
                  f"{locks[0]['source']['port']} of {locks[0]['source']['cell']}, allowed at a "
                  "level synchronizer only")
            failed += 1
            continue
        for path in locks:
            print(f"ok   async {path['source']['port']} {path['source']['cell']} -> {instance} "
                  f"bit {path['bit']} first stage on {clock_name(path['clock'])}: quasi-static "
                  "level, no delay limit")
            passed += 1
        live = [path for path in live if not path.get("asynchronous")]
        if not live:
            continue
        source_clocks = {path["source"]["clock"] for path in live}
        target = live[0]["clock"]
        if all(path["same"] for path in live):
            # The source runs on the destination clock: nextpnr times the path with that clock
            print(f"ok   {instance}: launched on its own clock {clock_name(target)}, a path "
                  "nextpnr times, not a crossing")
            passed += 1
            continue
        if len(source_clocks) != 1:
            print(f"FAIL {instance}: bits launched on {len(source_clocks)} clocks")
            failed += 1
            continue
        source_clock = source_clocks.pop()
        if gray:
            pointer_clocks[instance] = (source_clock, target)
        t_src, t_dst = period(source_clock), period(target)
        route = f"{clock_name(source_clock)} -> {clock_name(target)}"
        if t_src is None or t_dst is None:
            print(f"FAIL {instance}: no clock constraint in the report for {route}")
            failed += 1
            continue
        longest = max(path["longest"] + SETUP_WINDOW for path in live)
        logic = max(path["logic"] for path in live)
        if gray:
            label = f"{instance} ({route}, Gray, {len(live)} bits)"
            fast = min(t_src, t_dst)
            judge(label, longest, fast, f"worst delay ({logic} logic cells)")
            spread = max(p["longest"] for p in live) - min(p["shortest"] for p in live)
            judge(label, spread, fast - SETUP_WINDOW, "spread")
        else:
            kind = {"u_sync_request": "request", "u_sync_acknowledge": "acknowledge",
                    "u_sync_toggle": "toggle", "u_sync_wr_alive": "alive",
                    "u_sync_rd_alive": "alive", "u_sync_dst_alive": "alive"}.get(leaf, "level")
            label = f"{instance} ({route}, {kind}, {len(live)} bits)"
            judge(label, longest, t_dst, f"worst delay ({logic} logic cells)")
            if kind == "request" and parent in handshakes:
                handshake_paths[parent].append(("request", live[0]))

    # The data word of each handshake, from its hold register to the destination register
    for handshake in sorted(handshakes):
        hold = design.flops_of(handshake + ".hold_q")
        requests = handshake_paths[handshake]
        words = []
        for cell, entries in design.endpoints.items():
            for entry in entries:
                for source in entry["sources"]:
                    if source["cell"] in hold:
                        words.append((entry, source))
        if not requests:
            continue
        if not hold or not words:
            print(f"FAIL {handshake}: data word not found in the routed design")
            failed += 1
            continue
        target = requests[0][1]["clock"]
        t_dst = period(target)
        bad = []
        for entry, _ in words:
            accounted[(entry["cell"], entry["port"])] = "handshake word"
            held = [s for s in entry["sources"] if s["cell"] in hold]
            rest = [s for s in entry["sources"] if s["cell"] not in hold
                    and s["clock"] not in ("", target)]
            if entry["clock"] != target or len(held) != 1 or rest:
                bad.append(entry["cell"])
        if bad:
            print(f"FAIL {handshake}: data word register {bad[0]} is not on the destination "
                  "clock or is fed from more than one hold bit or from a third clock")
            failed += 1
            continue
        missing = hold - {source["cell"] for _, source in words}
        if missing:
            print(f"FAIL {handshake}: hold bit {sorted(missing)[0]} reaches no word register of "
                  f"the routed design ({len(missing)} bits)")
            failed += 1
            continue
        delays = [launch_delay(source) for _, source in words] + \
            [(requests[0][1]["longest"], requests[0][1]["shortest"])]
        spread = max(d[0] for d in delays) - min(d[1] for d in delays)
        label = (f"{handshake} ({clock_name(requests[0][1]['source']['clock'])} -> "
                 f"{clock_name(target)}, request and {len(words)} data bits)")
        judge(label, spread, t_dst - SETUP_WINDOW, "spread")

    # The data path of every FIFO through its memory
    more_passed, more_failed = check_fifo_memories(design, fifos, pointer_clocks, tied_instances,
                                                   periods, accounted, tied)
    passed += more_passed
    failed += more_failed

    # Every other synchronous input fed from another clock
    found: dict[str, dict[str, int]] = {}
    unlisted = 0
    for cell, entries in sorted(design.endpoints.items()):
        for entry in entries:
            foreign = [source for source in entry["sources"]
                       if source["clock"] and source["clock"] != entry["clock"]]
            if not foreign:
                continue
            kind = KINDS.get(entry.get("type", ""), entry.get("type", "unknown"))
            counts = found.setdefault(kind, {"all": 0, "unlisted": 0})
            counts["all"] += 1
            pairs = {frozenset((clock_name(s["clock"]), clock_name(entry["clock"])))
                     for s in foreign}
            role = accounted.get((entry["cell"], entry["port"]))
            if role is None and pairs <= SAME_PHASE:
                role = "same-phase transfer"
            if role is not None:
                counts[role] = counts.get(role, 0) + 1
                continue
            counts["unlisted"] += 1
            unlisted += 1
            if counts["unlisted"] <= 10:
                source = foreign[0]
                print(f"FAIL {cell}.{entry['port']} ({kind}) on {clock_name(entry['clock'])} is "
                      f"fed from {source['cell']} on {clock_name(source['clock'])} outside the "
                      "crossing modules")
    for kind, counts in sorted(found.items()):
        if counts["unlisted"] > 10:
            print(f"FAIL ... {counts['unlisted'] - 10} more inputs of kind {kind} fed from "
                  "another clock")
    failed += unlisted
    print("synchronous inputs fed from another clock:")
    for kind, counts in sorted(found.items()):
        roles = ", ".join(f"{role} {count}" for role, count in sorted(counts.items())
                          if role not in ("all", "unlisted"))
        print(f"     {kind} {counts['all']}: {roles or 'none listed'}, unlisted "
              f"{counts['unlisted']}")
    if not found:
        print("     none")
    if unlisted == 0:
        print("ok   no synchronous input fed from another clock outside the crossing modules and "
              "the same-phase transfers")
        passed += 1

    more_passed, more_failed = check_locks(design, accounted)
    return passed + more_passed, failed + more_failed


def check_locks(design: Design, accounted: dict) -> tuple[int, int]:
    """Every synchronous input reached from a PLL lock output; return (passed, failed).

    A lock changes asynchronously to every clock, so it may reach a synchronous input only as
    the first stage of a cdc_sync_bits, straight and alone (judged with the synchronizers). Every
    other input it reaches, through logic or not, fails; an asynchronous set or reset input is
    no synchronous input and is not searched. Every lock output the netlist connects must be
    among the routed search's asynchronous sources.
    """
    passed = failed = 0
    print()
    routed = sorted(f"{cell}.{port}" for cell, port in design.asynchronous)
    print(f"asynchronous sources: {len(routed)} PLL lock outputs"
          f"{' (' + ', '.join(routed) + ')' if routed else ''}")
    for cell, port in sorted(design.netlist_locks - set(design.asynchronous)):
        print(f"FAIL {cell}.{port}: a PLL lock output of the netlist not among the routed "
              "asynchronous sources")
        failed += 1
    counts = {"first stage": 0, "unlisted": 0}
    for cell, entries in sorted(design.endpoints.items()):
        for entry in entries:
            locks = [source for source in entry["sources"]
                     if (source["cell"], source["port"]) in design.asynchronous]
            if not locks:
                continue
            if accounted.get((entry["cell"], entry["port"])) == "first stage":
                counts["first stage"] += 1
                continue
            counts["unlisted"] += 1
            failed += 1
            kind = KINDS.get(entry.get("type", ""), entry.get("type", "unknown"))
            names = ", ".join(f"{source['port']} of {source['cell']}" for source in locks)
            logic = max(source["logic_cells"] for source in locks)
            path = f"through {logic} logic cells" if logic else "directly"
            print(f"FAIL {cell}.{entry['port']} ({kind}) on {clock_name(entry['clock'])} is fed "
                  f"from the asynchronous {names} {path}, not the first stage of a "
                  "cdc_sync_bits")
    print(f"synchronous inputs reached from a PLL lock: first stage {counts['first stage']}, "
          f"unlisted {counts['unlisted']}")
    if failed == 0:
        print("ok   no synchronous input reached from a PLL lock output but synchronizer first "
              "stages")
        passed += 1
    return passed, failed


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report",
                        help="nextpnr --report JSON written with --detailed-timing-report")
    parser.add_argument("--delays", help="JSON written by flow/crossing_delays.py after routing")
    parser.add_argument("--netlist", help="synthesized netlist JSON that was placed and routed")
    parser.add_argument("--tied", action="append", default=[],
                        help="instance path prefix whose crossings carry constants or whose "
                        "FIFO memory is removed in this build")
    parser.add_argument("--crossings-only", action="store_true",
                        help="check the crossings only, not the clk_sdr and clk_sdr_rd transfers")
    args = parser.parse_args()

    if bool(args.delays) != bool(args.netlist) or (args.crossings_only and not args.delays):
        print("FAIL --delays and --netlist go together and --crossings-only needs them")
        print("0 passed, 1 failed")
        return 1
    for name in (args.report, args.delays, args.netlist):
        if name and not Path(name).is_file():
            print(f"FAIL {name} is missing")
            print("0 passed, 1 failed")
            return 1
    report = json.loads(Path(args.report).read_text())

    passed = failed = 0
    if not args.crossings_only:
        passed, failed = check_same_phase(report)
    if args.delays:
        delays = json.loads(Path(args.delays).read_text())
        missing = [key for key in ("endpoints", "searched", "memories", "unmodelled",
                                   "asynchronous") if key not in delays]
        if missing or "fmax" not in report:
            print(f"FAIL the delays have no {' or '.join(missing) or 'fault'} section or the "
                  "report no fmax section (delays of an older flow/crossing_delays.py?)")
            failed += 1
        elif delays["unmodelled"]:
            print(f"FAIL cells of types the delay script does not model: "
                  f"{', '.join(delays['unmodelled'])}")
            failed += 1
        else:
            periods = {clock_name(clock): 1000.0 / float(entry["constraint"])
                       for clock, entry in report["fmax"].items()}
            kinds: dict[str, list[int]] = {}
            for kind, entry in delays["searched"].items():
                counts = kinds.setdefault(KINDS.get(kind, kind), [0, 0])
                counts[0] += entry["inputs"]
                counts[1] += entry["cells"]
            searched = ", ".join(f"{kind} {counts[0]} inputs of {counts[1]} cells"
                                 for kind, counts in sorted(kinds.items()))
            print(f"\nsearched: {searched}")
            design = Design(json.loads(Path(args.netlist).read_text()), delays)
            more_passed, more_failed = check_crossings(design, periods, args.tied)
            passed += more_passed
            failed += more_failed
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
