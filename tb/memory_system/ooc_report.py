# ------------------------------------------------------------------------------------------------
# ooc_report.py : summary of nextpnr out-of-context reports
# ------------------------------------------------------------------------------------------------
"""Print Fmax per clock and cell use for each nextpnr report given on the command line.

Specification, section Cameras, frame ring storage and SDRAM, subsection Resources and timing.

Exits with status 1 when a report is missing or unreadable, when a clock misses the
frequency it runs at in the device, or when a same-phase transfer between clk_sdr and
clk_sdr_rd is missing from the report or longer than the limit of section Clocks, resets and
crossings, Same-phase transfers (7.20 ns). The transfers are checked only with --transfers, for
the run of the whole memory system with its pads; a run of part of it has no clk_sdr_rd.
"""

import json
import sys

REQUIRED = {
    "clk_core_i": 110.0,
    "clk_sdr_i": 133.33,
    "clk_sdr_rd_i": 133.33,
    "clk_ft_i": 100.0,
    "clk_pix_i[0]": 24.0,
    "clk_pix_i[1]": 24.0,
    "clk_pix_i[2]": 24.0,
    "clk_pix_i[3]": 24.0,
}
CELLS = ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D", "TRELLIS_RAMW", "IOLOGIC",
         "TRELLIS_IO")
TRANSFER_LIMIT = 7.20
TRANSFERS = (("clk_sdr_i", "clk_sdr_rd_i"), ("clk_sdr_rd_i", "clk_sdr_i"))


def summarize(path: str, check_transfers: bool) -> bool:
    """Print one report; return True when every clock meets its device frequency and, when
    asked, both transfers between clk_sdr and clk_sdr_rd are within their limit."""
    with open(path, encoding="ascii") as handle:
        report = json.load(handle)
    ok = True
    print(path)
    for clock, figures in sorted(report["fmax"].items()):
        achieved = figures["achieved"]
        target = figures["constraint"]
        needed = REQUIRED.get(clock)
        if needed is None:
            print(f"  {clock:14s} {achieved:8.2f} MHz (target {target:.1f}), clock not expected")
            ok = False
            continue
        verdict = "meets" if achieved >= target else ("MISSES target" if achieved >= needed
                                                       else "FAILS")
        if achieved < needed:
            ok = False
        print(f"  {clock:14s} {achieved:8.2f} MHz, target {target:6.1f}, runs at {needed:6.2f}: "
              f"{verdict}")
    for cell in CELLS:
        use = report["utilization"].get(cell)
        if use is not None:
            print(f"  {cell:14s} {use['used']:6d} of {use['available']}")
    transfers = {}
    for path_report in report.get("critical_paths", []):
        start = path_report.get("from", "?").split()[-1]
        end = path_report.get("to", "?").split()[-1]
        steps = path_report.get("path", [])
        delay = sum(step.get("delay", 0.0) for step in steps)
        source = steps[0]["from"]["cell"] if steps else "?"
        sink = steps[-1]["to"]["cell"] if steps else "?"
        if (start, end) in TRANSFERS:
            transfers[(start, end)] = delay
        elif start != end:
            continue
        print(f"  worst {start} -> {end}: {delay:.2f} ns, {source} -> {sink}")
    if check_transfers:
        for start, end in TRANSFERS:
            delay = transfers.get((start, end))
            if delay is None:
                print(f"  FAIL {start} -> {end}: no path in the report")
                ok = False
            elif delay > TRANSFER_LIMIT:
                print(f"  FAIL {start} -> {end}: {delay:.2f} ns above {TRANSFER_LIMIT:.2f} ns")
                ok = False
            else:
                print(f"  ok   {start} -> {end}: {delay:.2f} ns, limit {TRANSFER_LIMIT:.2f} ns")
    return ok


def main() -> int:
    """Summarize every report; any failure gives a non-zero status."""
    status = 0
    check_transfers = "--transfers" in sys.argv[1:]
    paths = [arg for arg in sys.argv[1:] if arg != "--transfers"]
    for path in paths:
        try:
            if not summarize(path, check_transfers):
                status = 1
        except (OSError, KeyError, ValueError) as error:
            print(f"{path}: unreadable report ({error})")
            status = 1
    if not paths:
        print("no report given")
        status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
