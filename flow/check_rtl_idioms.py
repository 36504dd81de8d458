#!/usr/bin/env python3
# ------------------------------------------------------------------------------------------------
# check_rtl_idioms.py : RTL constructs that simulation and synthesis read differently
# ------------------------------------------------------------------------------------------------
"""Fail on RTL constructs that Verilator and the synthesis (read_slang) evaluate differently
(Specification, section Units and interfaces: the RTL of every unit).

Usage: check_rtl_idioms.py [FILE ...]   (default: rtl/*.sv)

Rule: no size cast inside an array or bit index (``x[2'(j - 1)]``). A size cast keeps its
operand's signedness (IEEE 1800-2017, 6.24.1), so a negative int stays negative and indexes out
of range: the synthesis reads x there, Verilator wraps it. Index with a non-negative expression
instead (``(j + 3) % 4``). A cast whose operands are all unsigned wraps alike in both; such a
line is accepted when the line above it is a comment starting ``idiom-waiver:`` with the
reason, and is listed as waived. Prints one line per finding and 'N passed, N failed' (one
check per file); exits 1 on a finding or when no file is read.
"""

import re
import sys
from pathlib import Path

SIZE_CAST_INDEX = re.compile(r"\[\s*\d+\s*'\s*\(")


def main(argv: list[str]) -> int:
    files = [Path(a) for a in argv] if argv else sorted(Path("rtl").glob("*.sv"))
    if not files:
        print("check_rtl_idioms: no RTL file found")
        print("0 passed, 1 failed")
        return 1
    passed = failed = 0
    for path in files:
        try:
            text = path.read_text()
        except OSError as error:
            print(f"FAIL {path}: {error}")
            failed += 1
            continue
        found = False
        lines = text.splitlines()
        for number, line in enumerate(lines, 1):
            code = line.split("//", 1)[0]
            if SIZE_CAST_INDEX.search(code):
                above = lines[number - 2].strip() if number > 1 else ""
                if above.startswith("// idiom-waiver:"):
                    print(f"waived {path}:{number}: {above[3:]}")
                    continue
                print(f"FAIL {path}:{number}: size cast inside an index: {line.strip()}")
                found = True
        if found:
            failed += 1
        else:
            passed += 1
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
