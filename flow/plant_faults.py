#!/usr/bin/env python3
# ------------------------------------------------------------------------------------------------
# plant_faults.py : planted faults in copies of the design and flow
# ------------------------------------------------------------------------------------------------
"""Draw faults into tests/faults/table.json and show that the project's checks catch them.

``draw`` picks lines of the RTL or of the flow settings with a fixed seed, picks each line's
fault from the fixed operator list below and appends the rows to the table; it never changes a
row that is there. ``run`` copies the working tree once per row, plants the row's fault in the
copy, runs the row's checks (commands of flow/checks.txt) there in order and expects one of
them to fail. Each check that caught a fault then runs once on an unchanged copy and must pass
there, so a check that already fails catches nothing. The table's rules are in
tests/faults/README.rst (Planted faults).

Row outcomes: caught, missed (no check failed), anchor-missing (the line is not in its file
any more), ambiguous (the line occurs more than once), no-build (the mutant does not
elaborate), baseline-failed (the catching check fails on the unchanged copy), error (a check
timed out). ``run`` prints one line per row and per failure and closes with 'N passed, N failed';
it passes when every row's outcome is caught, or the outcome given by --expect.
"""

from __future__ import annotations

import argparse
import json
import random
import re
import shutil
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor
from dataclasses import dataclass
from pathlib import Path
from typing import Callable, Optional

ROOT = Path(__file__).resolve().parents[1]
TABLE = Path("tests/faults/table.json")
CHECKS = Path("flow/checks.txt")
IODB = Path("/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json")

# ================================================================================================
# Where faults are drawn and which checks see them
# ================================================================================================
# Flow settings that the CI run uses: the pin plan, the synthesis and fit recipes, and the
# limits of the flow scripts that CI runs. Place-and-route settings act outside CI only.
FLOW_FILES = ["constraints/surf_top.lpf", "Makefile", "flow/check_pins.py",
              "flow/check_crossings.py", "flow/fit_check.py", "flow/gen_pin_plan.py"]
MAKEFILE_LINES = re.compile(r"^(DEVICE\s*:=|SYNTH_CMD\s*=|\s*synth_ecp5 .*\$\(BUILD\)/synth/|"
                            r"\s*-?nextpnr-ecp5 .*--pack-only|\s*\$\(PYTHON\) flow/fit_check\.py)")

# Cheapest CI check that runs each file, first match wins
COVERAGE: list[tuple[str, list[str]]] = [
    (r"rtl/(host_|list_|dispatcher|ft_phy|reg_file|io_)\w*\.sv", ["host:link"]),
    (r"rtl/cdc_(reset_sync|sync_bits|fifo)\.sv", ["host:link"]),
    (r"rtl/ring_manager\.sv", ["ring:manager"]),
    (r"rtl/i2c_\w*\.sv", ["i2c:tb"]),
    (r"rtl/(normalizer|norm_rsqrt_table)\.sv", ["normalizer_tb"]),
    (r"rtl/(sched_|cell_scheduler|stripe_builder|partial_store|surf_lane)\w*\.sv", ["lane:tb"]),
    (r"rtl/d_\w*\.sv", ["d_datapath_tb"]),
    (r"rtl/(o_|orient_|atan2_cordic)\w*\.sv", ["o_datapath_tb"]),
    (r"rtl/(mem_|camera_|frame_writer|sdram_|memory_system|cdc_)\w*\.sv", ["memory_system"]),
    (r"rtl/\w+\.sv", ["top_short"]),
    (r"constraints/surf_top\.lpf", ["pins", "pin_document"]),
    (r"Makefile", ["impl:synth", "impl:fit"]),
    (r"flow/check_pins\.py", ["pin_cases"]),
    (r"flow/check_crossings\.py", ["crossing_cases"]),
    (r"flow/fit_check\.py", ["impl:synth", "impl:fit"]),
    (r"flow/gen_pin_plan\.py", ["pin_document"]),
]


def coverage(file: str) -> list[str]:
    """Checks expected to catch a fault in ``file``; an RTL fault also meets lint first and the
    top-level testbench last."""
    for pattern, checks in COVERAGE:
        if re.fullmatch(pattern, file):
            if not file.startswith("rtl/"):
                return checks
            return ["lint"] + [c for c in checks if c != "top_short"] + ["top_short"]
    raise SystemExit(f"no check covers {file}")


def rtl_files(root: Path) -> list[str]:
    """RTL in compile order: surf_pkg, the other packages, the rest."""
    every = sorted(p.name for p in (root / "rtl").glob("*.sv"))
    packages = ["surf_pkg.sv"] + [n for n in every if n.endswith("_pkg.sv") and n != "surf_pkg.sv"]
    return [f"rtl/{n}" for n in packages + [n for n in every if n not in packages]]


# ================================================================================================
# Operators
# ================================================================================================
@dataclass(frozen=True)
class Site:
    """One place where an operator applies: the line's new code part."""

    operator: str
    code: str


def split_comment(line: str, marker: str) -> tuple[str, str]:
    """Code and trailing comment of one line (the comment keeps its marker)."""
    quoted = False
    for index, char in enumerate(line):
        if char == '"':
            quoted = not quoted
        elif not quoted and line.startswith(marker, index):
            return line[:index], line[index:]
    return line, ""


def depths(code: str) -> list[int]:
    """Bracket depth ((, [, {) before each character."""
    result, depth = [], 0
    for char in code:
        if char in ")]}":
            depth -= 1
        result.append(depth)
        if char in "([{":
            depth += 1
    return result


def matching(code: str, start: int) -> int:
    """Index of the bracket that closes the one at ``start``, or -1."""
    depth = 0
    for index in range(start, len(code)):
        if code[index] in "([{":
            depth += 1
        elif code[index] in ")]}":
            depth -= 1
            if depth == 0:
                return index
    return -1


OPERAND = r"!?~?[A-Za-z_][\w.]*(?:\[[^\[\]]*\])*|\d+'[sS]?[bdhoBDHO][0-9a-fA-F_]+|\d+"


def invert_condition(code: str) -> list[Site]:
    """if (C) -> if (!(C))."""
    sites = []
    for found in re.finditer(r"\bif\s*\(", code):
        open_at = found.end() - 1
        close = matching(code, open_at)
        if close > 0:
            inner = code[open_at + 1:close]
            plain = re.fullmatch(r"\s*!\s*([A-Za-z_][\w.]*(?:\[[^\[\]]*\])*)\s*", inner)
            inverted = plain.group(1) if plain else f"!({inner})"
            sites.append(Site("invert_condition", f"{code[:open_at + 1]}{inverted}{code[close:]}"))
    return sites


def negate_equality(code: str) -> list[Site]:
    """== <-> !=."""
    return [Site("negate_equality",
                 code[:m.start()] + ("!=" if m.group() == "==" else "==") + code[m.end():])
            for m in re.finditer(r"(?<![=!<>])(==|!=)(?!=)", code)]


def relational_spots(code: str) -> list[re.Match[str]]:
    """Relational operators, leaving out the assignment '<=' and shifts and arrows."""
    level = depths(code)
    spots = []
    assigned = False
    for m in re.finditer(r"(?<![<>=!\-])(<=|>=|<|>|=)(?![<>=])", code):
        if m.group() == "=":
            if level[m.start()] == 0:
                assigned = True
            continue
        if m.group() == "<=" and level[m.start()] == 0 and not assigned:
            assigned = True
            continue
        if m.group() == ">" and m.start() > 0 and code[m.start() - 1] == "-":
            continue
        spots.append(m)
    return spots


def shift_boundary(code: str) -> list[Site]:
    """< <-> <= and > <-> >=."""
    flip = {"<": "<=", "<=": "<", ">": ">=", ">=": ">"}
    return [Site("shift_boundary", code[:m.start()] + flip[m.group()] + code[m.end():])
            for m in relational_spots(code)]


def swap_operands(code: str) -> list[Site]:
    """C ? A : B -> C ? B : A, and A - B -> B - A for plain operands."""
    sites = []
    level = depths(code)
    for ask in [i for i, c in enumerate(code) if c == "?"]:
        here = level[ask]
        colon = next((i for i in range(ask + 1, len(code)) if code[i] == ":" and level[i] == here
                      and code[i - 1:i + 1] != "::" and code[i:i + 2] != "::"
                      and "?" not in code[ask + 1:i]), -1)
        if colon < 0:
            continue
        end = next((i for i in range(colon + 1, len(code))
                    if level[i] < here or (level[i] == here and code[i] in ";,?")), len(code))
        first, second = code[ask + 1:colon], code[colon + 1:end]
        if first.strip() and second.strip() and first.strip() != second.strip():
            sites.append(Site("swap_operands", f"{code[:ask + 1]} {second.strip()} : "
                              f"{first.strip()}{code[end:]}"))
    for m in re.finditer(rf"(?<![\w.\]'])({OPERAND})\s*-\s*({OPERAND})(?![\w\[(])", code):
        if level[m.start()] > 0 and "[" in code[:m.start()] and \
                code.rfind("[", 0, m.start()) > code.rfind("]", 0, m.start()):
            continue
        if m.group(1) == m.group(2) or m.group(1)[0] in "!~":
            continue
        text = m.group()
        minus = text.index("-", len(m.group(1)))
        swapped = m.group(2) + text[len(m.group(1)):minus + 1] + \
            text[minus + 1:len(text) - len(m.group(2))] + m.group(1)
        sites.append(Site("swap_operands", code[:m.start()] + swapped + code[m.end():]))
    return sites


def bump_literal(text: str, pick: Callable[[int], int]) -> Optional[str]:
    """A numeric literal changed by one in its last digit; None when not numeric."""
    sized = re.fullmatch(r"(\d+)'([sS]?)([bdhoBDHO])([0-9a-fA-F_]+)", text)
    if sized:
        width, signed, base, digits = sized.groups()
        radix = {"b": 2, "d": 10, "h": 16, "o": 8}[base.lower()]
        value = int(digits.replace("_", ""), radix)
        limit = 1 << int(width)
        candidates = [v for v in (value + 1, value - 1) if 0 <= v < limit]
        if not candidates:
            return None
        new = candidates[pick(len(candidates))]
        body = {2: format(new, "b"), 8: format(new, "o"), 10: str(new),
                16: format(new, "X" if digits.upper() == digits else "x")}[radix]
        body = body.rjust(len(digits.replace("_", "")), "0") if radix != 10 else body
        return f"{width}'{signed}{base}{body}"
    if re.fullmatch(r"\d+\.\d+", text):
        places = len(text.split(".")[1])
        step = 10 ** -places
        value = float(text)
        candidates = [v for v in (value + step, value - step) if v >= 0]
        return f"{candidates[pick(len(candidates))]:.{places}f}"
    if re.fullmatch(r"\d+", text):
        value = int(text)
        candidates = [v for v in (value + 1, value - 1) if v >= 0]
        return str(candidates[pick(len(candidates))])
    return None


LITERAL = re.compile(r"(?<![\w.'$])(\d+'[sS]?[bdhoBDHO][0-9a-fA-F_]+|\d+\.\d+|\d+)(?![\w.'])")


def constant_by_one(code: str, rng: Optional[random.Random] = None,
                    python: bool = False) -> list[Site]:
    """A numeric literal changed by one (last digit of a fixed-point figure); in Python, no
    literal inside a string or a subscript."""
    sites = []
    for m in LITERAL.finditer(code):
        if code[max(0, m.start() - 1):m.start()] == "`":
            continue
        if python and (code[:m.start()].count('"') % 2 == 1 or
                       re.search(r"\w\[$", code[:m.start()])):
            continue
        pick = (lambda n: rng.randrange(n)) if rng else (lambda n: 0)
        new = bump_literal(m.group(), pick)
        if new is not None and new != m.group():
            sites.append(Site("constant_by_one", code[:m.start()] + new + code[m.end():]))
    return sites


def swap_logic_operator(code: str) -> list[Site]:
    """&& <-> ||."""
    return [Site("swap_logic_operator",
                 code[:m.start()] + ("||" if m.group() == "&&" else "&&") + code[m.end():])
            for m in re.finditer(r"&&|\|\|", code)]


def drop_term(code: str) -> list[Site]:
    """A && B -> A, A || B -> A: the operator and its right operand go."""
    sites = []
    for m in re.finditer(r"\s*(&&|\|\|)\s*", code):
        start = m.end()
        if start < len(code) and code[start] in "!~(":
            lead = 1 if code[start] in "!~" else 0
            if start + lead < len(code) and code[start + lead] == "(":
                close = matching(code, start + lead)
                if close < 0:
                    continue
                sites.append(Site("drop_term", code[:m.start()] + code[close + 1:]))
                continue
        operand = re.match(OPERAND, code[start:])
        if operand and not re.match(r"\s*(\(|'|::)", code[start + operand.end():]):
            sites.append(Site("drop_term", code[:m.start()] + code[start + operand.end():]))
    return sites


RESET_BRANCH = re.compile(r"^\s*(end\s+else\s+)?if\s*\(\s*!\s*rst\w*(\[[^\]]*\])?\s*\)\s*begin")
REGISTER_WRITE = re.compile(r"^\s*[A-Za-z_][\w.]*(\[[^\]]*\])*\s*<=")


def reset_lines(lines: list[str]) -> set[int]:
    """Line numbers (0-based) of register writes inside an 'if (!rst...) begin' branch."""
    inside: set[int] = set()
    depth = 0
    for number, line in enumerate(lines):
        code = split_comment(line, "//")[0]
        if depth == 0 and RESET_BRANCH.match(code):
            depth = 1
            continue
        if depth:
            if REGISTER_WRITE.match(code):
                inside.add(number)
            for word in re.findall(r"\b(begin|end)\b", code):
                depth += 1 if word == "begin" else -1
                if depth == 0:
                    break
    return inside


def drop_reset_term(code: str) -> list[Site]:
    """The register's reset value goes: the write in the reset branch is removed."""
    return [Site("drop_reset_term", "")]


RTL_OPERATORS: dict[str, Callable[[str], list[Site]]] = {
    "invert_condition": invert_condition,
    "negate_equality": negate_equality,
    "shift_boundary": shift_boundary,
    "swap_operands": swap_operands,
    "constant_by_one": constant_by_one,
    "swap_logic_operator": swap_logic_operator,
    "drop_term": drop_term,
    "drop_reset_term": drop_reset_term,
}

RTL_SKIP = re.compile(r"^\s*(module|endmodule|input|output|inout|logic|wire|import|typedef|"
                      r"package|endpackage|function|endfunction|`|end\b|begin\b|\)|\(|"
                      r"always_ff|always_comb|generate|endgenerate|genvar|default:\s*;)")


# ------------------------------------------------------------------------------------------------
# Flow operators
# ------------------------------------------------------------------------------------------------
def change_clock_frequency(code: str) -> list[Site]:
    """FREQUENCY PORT "x" F MHZ: F one higher or lower."""
    m = re.search(r"(FREQUENCY\s+PORT\s+\"[^\"]+\"\s+)(\d+(?:\.\d+)?)(\s*MHZ)", code, re.I)
    if not m:
        return []
    value = float(m.group(2))
    return [Site("change_clock_frequency",
                 code[:m.start(2)] + f"{v:g}" + code[m.end(2):]) for v in (value + 1, value - 1)]


IO_STANDARDS = ["LVCMOS33", "LVCMOS25", "LVCMOS18"]
IO_ATTRIBUTES = {"DRIVE": ["4", "8", "12", "16"], "SLEWRATE": ["FAST", "SLOW"],
                 "PULLMODE": ["UP", "DOWN", "NONE"]}


def change_io_standard(code: str) -> list[Site]:
    """IO_TYPE=S: another LVCMOS standard."""
    m = re.search(r"IO_TYPE=(\w+)", code)
    if not m:
        return []
    return [Site("change_io_standard", code[:m.start(1)] + other + code[m.end(1):])
            for other in IO_STANDARDS if other != m.group(1)]


def change_io_attribute(code: str) -> list[Site]:
    """DRIVE, SLEWRATE or PULLMODE: another legal value."""
    sites = []
    for key, values in IO_ATTRIBUTES.items():
        m = re.search(rf"\b{key}=(\w+)", code)
        if m:
            sites += [Site("change_io_attribute", code[:m.start(1)] + other + code[m.end(1):])
                      for other in values if other != m.group(1)]
    return sites


_FREE_BALLS: dict[int, list[str]] = {}


def free_balls(root: Path) -> dict[int, list[str]]:
    """Balls of each bank that the pin plan leaves free (package database)."""
    if _FREE_BALLS:
        return _FREE_BALLS
    database = json.loads(IODB.read_text())
    meta = {(p["row"], p["col"], p["pio"]): p for p in database["pio_metadata"]}
    used = set(re.findall(r"SITE\s+\"(\w+)\"", (root / "constraints/surf_top.lpf").read_text()))
    for ball, where in sorted(database["packages"]["CABGA381"].items()):
        info = meta.get((where["row"], where["col"], where["pio"]))
        if info is not None and ball not in used:
            _FREE_BALLS.setdefault(info["bank"], []).append(ball)
    return _FREE_BALLS


def move_site(code: str, root: Path = ROOT) -> list[Site]:
    """LOCATE ... SITE "B": another free ball of the same bank."""
    m = re.search(r"SITE\s+\"(\w+)\"", code)
    if not m:
        return []
    database = json.loads(IODB.read_text())
    meta = {(p["row"], p["col"], p["pio"]): p for p in database["pio_metadata"]}
    where = database["packages"]["CABGA381"].get(m.group(1))
    if where is None:
        return []
    bank = meta[(where["row"], where["col"], where["pio"])]["bank"]
    return [Site("move_site", code[:m.start(1)] + ball + code[m.end(1):])
            for ball in free_balls(root).get(bank, [])]


def drop_option(code: str) -> list[Site]:
    """One command-line option (and its value) goes."""
    sites = []
    for m in re.finditer(r"(?<=\s)(--?[a-z][\w-]*)(\s+(?!-)[^\s;\\\"]+)?(?=[\s;\"]|$)", code):
        if m.group(1) in ("-p", "-q", "-l", "-o") or m.group(1).startswith("-G"):
            continue
        sites.append(Site("drop_option", (code[:m.start()].rstrip() + " " +
                                          code[m.end():].lstrip()).rstrip()))
    return sites


FLOW_OPERATORS: dict[str, Callable[[str], list[Site]]] = {
    "change_clock_frequency": change_clock_frequency,
    "change_io_standard": change_io_standard,
    "change_io_attribute": change_io_attribute,
    "move_site": move_site,
    "constant_by_one": constant_by_one,
    "drop_option": drop_option,
}

PY_LIMIT = re.compile(r"^([A-Z][A-Z0-9_]*\s*(:[^=]+)?=|.*\badd_argument\(.*\bdefault=\d)")


def flow_code_lines(file: str, lines: list[str]) -> set[int]:
    """Lines of a flow file that hold settings (0-based)."""
    chosen: set[int] = set()
    if file.endswith(".lpf"):
        return {n for n, l in enumerate(lines)
                if re.match(r"^\s*(FREQUENCY|LOCATE|IOBUF)\b", l)}
    if file == "Makefile":
        return {n for n, l in enumerate(lines) if MAKEFILE_LINES.match(l)}
    depth = 0
    for number, line in enumerate(lines):
        code = split_comment(line, "#")[0]
        if depth == 0 and PY_LIMIT.match(code):
            chosen.add(number)
            depth = max(0, code.count("{") + code.count("[") + code.count("(")
                        - code.count("}") - code.count("]") - code.count(")"))
        elif depth:
            chosen.add(number)
            depth += (code.count("{") + code.count("[") + code.count("(")
                      - code.count("}") - code.count("]") - code.count(")"))
            depth = max(0, depth)
    return chosen


def flow_sites(file: str, code: str) -> list[Site]:
    """Every site of every flow operator that suits the file."""
    if file.endswith(".lpf"):
        names = ["change_clock_frequency", "change_io_standard", "change_io_attribute",
                 "move_site"]
    elif file == "Makefile":
        names = ["constant_by_one", "drop_option"]
    else:
        return constant_by_one(code, python=True)
    return [site for name in names for site in FLOW_OPERATORS[name](code)]


# ================================================================================================
# Draw
# ================================================================================================
def candidates(root: Path, files: list[str], kind: str, taken: set[tuple[str, str]]
               ) -> list[tuple[str, str, str, str, list[Site]]]:
    """(file, anchor, code, comment, sites) for every line with a site, unique in its file."""
    result = []
    for file in files:
        lines = (root / file).read_text().splitlines()
        counts: dict[str, int] = {}
        for line in lines:
            counts[line.strip()] = counts.get(line.strip(), 0) + 1
        marker = "//" if kind == "rtl" else "#"
        resets = reset_lines(lines) if kind == "rtl" else set()
        chosen = set(range(len(lines))) if kind == "rtl" else flow_code_lines(file, lines)
        for number in sorted(chosen):
            anchor = lines[number].strip()
            if not anchor or counts[anchor] != 1 or (file, anchor) in taken:
                continue
            code, comment = split_comment(anchor, marker)
            if not code.strip():
                continue
            if kind == "rtl":
                if number in resets:
                    sites = drop_reset_term(code)
                elif RTL_SKIP.match(code):
                    continue
                else:
                    sites = [s for name, op in RTL_OPERATORS.items() if name != "drop_reset_term"
                             for s in op(code)]
            else:
                sites = flow_sites(file, code)
            sites = [s for s in sites if s.code.strip() != code.strip()]
            if sites:
                result.append((file, anchor, code, comment, sites))
    return result


def draw(args: argparse.Namespace) -> int:
    """Append rows drawn with --seed to the table."""
    table_path = Path(args.table)
    table = json.loads(table_path.read_text()) if table_path.is_file() else \
        {"draws": [], "rows": []}
    if any(d["seed"] == args.seed for d in table["draws"]):
        print(f"seed {args.seed} was drawn before; a later draw takes a new seed")
        return 1
    rng = random.Random(args.seed)
    taken = {(r["file"], r["anchor"]) for r in table["rows"]}
    number = len(table["rows"])
    added = []
    for kind, count in (("rtl", args.rtl), ("flow", args.flow)):
        files = rtl_files(ROOT) if kind == "rtl" else FLOW_FILES
        pool = candidates(ROOT, files, kind, taken)
        for _ in range(count):
            file, anchor, code, comment, sites = pool.pop(rng.randrange(len(pool)))
            operators = sorted({s.operator for s in sites})
            operator = operators[rng.randrange(len(operators))]
            if operator == "constant_by_one":
                sites = constant_by_one(code, rng, python=file.endswith(".py"))
            choices = [s for s in sites if s.operator == operator]
            site = choices[rng.randrange(len(choices))]
            replacement = (site.code + comment if site.code.strip() else "").strip()
            number += 1
            row = {"id": f"F{number:02d}", "draw": args.seed, "file": file, "anchor": anchor,
                   "operator": operator, "replacement": replacement,
                   "checks": coverage(file), "status": "active"}
            added.append(row)
            taken.add((file, anchor))
    table["draws"].append({"seed": args.seed, "rtl": args.rtl, "flow": args.flow})
    table["rows"] += added
    table_path.parent.mkdir(parents=True, exist_ok=True)
    table_path.write_text(json.dumps(table, indent=2) + "\n")
    for row in added:
        print(f"{row['id']}  {row['file']}  {row['operator']}  checks {' '.join(row['checks'])}")
        print(f"      - {row['anchor']}")
        print(f"      + {row['replacement']}")
    return 0


# ================================================================================================
# Run
# ================================================================================================
def read_checks(path: Path) -> dict[str, tuple[int, str]]:
    """NAME -> (time-out, command) of flow/checks.txt."""
    checks = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        parts = line.split(None, 2)
        if len(parts) != 3 or not parts[1].isdigit():
            raise SystemExit(f"{path}:{number}: cannot parse '{line}'")
        checks[parts[0]] = (int(parts[1]), parts[2])
    return checks


def locate(root: Path, row: dict) -> tuple[str, Optional[int]]:
    """('ok', line index), ('anchor-missing', None) or ('ambiguous', None)."""
    path = root / row["file"]
    if not path.is_file():
        return "anchor-missing", None
    lines = path.read_text().splitlines()
    found = [n for n, line in enumerate(lines) if line.strip() == row["anchor"]]
    if len(found) == 1:
        return "ok", found[0]
    return ("anchor-missing" if not found else "ambiguous"), None


def copy_tree(source: Path, target: Path) -> None:
    """The working tree without .git and build, with a build folder of its own."""
    if target.exists():
        shutil.rmtree(target)
    shutil.copytree(source, target, symlinks=True,
                    ignore=lambda folder, names: [n for n in names if Path(folder) == source
                                                  and n in (".git", "build")])
    (target / "build").mkdir()


def plant(root: Path, row: dict, index: int) -> None:
    """Replace the anchor line, keeping its indentation."""
    path = root / row["file"]
    lines = path.read_text().split("\n")
    indent = lines[index][:len(lines[index]) - len(lines[index].lstrip())]
    lines[index] = indent + row["replacement"] if row["replacement"] else ""
    path.write_text("\n".join(lines))


def gate(root: Path, row: dict, log: Path) -> bool:
    """The mutant must still elaborate (RTL) or parse (flow scripts and Makefile)."""
    file = row["file"]
    if file.startswith("rtl/"):
        command = ["verilator", "--lint-only", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "--top-module", "surf_top", *rtl_files(root), "flow/device_prims.sv"]
    elif file.endswith(".py"):
        command = [sys.executable, "-c", f"import ast; ast.parse(open('{file}').read())"]
    elif file == "Makefile":
        command = ["make", "-n", "synth", "fit"]
    else:
        return True
    with log.open("w") as handle:
        result = subprocess.run(command, cwd=root, stdout=handle, stderr=subprocess.STDOUT,
                                timeout=600)
    return result.returncode == 0


def run_check(root: Path, name: str, checks: dict[str, tuple[int, str]], log: Path
              ) -> tuple[str, float]:
    """Run one check of flow/checks.txt in ``root``: 'pass', 'fail' or 'time-out'."""
    timeout, command = checks[name]
    start = time.monotonic()
    with log.open("w") as handle:
        try:
            result = subprocess.run(["bash", "-c", command], cwd=root, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=timeout)
            status = "pass" if result.returncode == 0 else "fail"
        except subprocess.TimeoutExpired:
            status = "time-out"
    return status, time.monotonic() - start


def run(args: argparse.Namespace) -> int:
    """Plant every active row in its own copy and run its checks."""
    source = Path.cwd()
    table = json.loads(Path(args.table).read_text())
    checks = read_checks(Path(args.checks))
    rows = [r for r in table["rows"] if args.rows is None or r["id"] in args.rows]
    expect = dict(item.split("=", 1) for item in args.expect)
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    passed = failed = 0
    lock = threading.Lock()

    def report(ok: bool, text: str) -> None:
        nonlocal passed, failed
        with lock:
            if ok:
                passed += 1
            else:
                failed += 1
                print(f"FAIL {text}", flush=True)

    # Rows that cannot be judged are reported before anything runs
    active = []
    for row in rows:
        for key in ("id", "file", "anchor", "operator", "replacement", "checks", "status"):
            if key not in row:
                report(False, f"{row.get('id', '?')}: row has no '{key}'")
                break
        else:
            unknown = [c for c in row["checks"] if c not in checks]
            if row["status"] == "equivalent":
                print(f"EQUIV   {row['id']}  {row['file']}  {row.get('reason', 'no reason')}")
                report(bool(row.get("reason")), f"{row['id']}: equivalent row without a reason")
            elif row["status"] != "active":
                report(False, f"{row['id']}: unknown status '{row['status']}'")
            elif unknown or not row["checks"]:
                report(False, f"{row['id']}: checks {unknown or '(none)'} not in {args.checks}")
            else:
                active.append(row)

    baseline: dict[str, str] = {}
    outcomes: dict[str, tuple[str, str, str]] = {}

    def run_baseline(name: str) -> None:
        folder = work / f"baseline_{name.replace(':', '_')}"
        try:
            copy_tree(source, folder / "tree")
            status, seconds = run_check(folder / "tree", name, checks, folder / "check.log")
        finally:
            if not args.keep:
                shutil.rmtree(folder / "tree", ignore_errors=True)
        baseline[name] = status
        print(f"BASE    {name:<16} {status:<8} {seconds:7.1f} s", flush=True)

    def run_row(row: dict) -> None:
        try:
            judge_row(row)
        finally:
            if not args.keep:
                shutil.rmtree(work / row["id"] / "tree", ignore_errors=True)

    def judge_row(row: dict) -> None:
        folder = work / row["id"]
        start = time.monotonic()
        tree = folder / "tree"
        copy_tree(source, tree)
        where, index = locate(tree, row)
        if where != "ok":
            outcomes[row["id"]] = (where, "", f"'{row['anchor']}' in {row['file']}")
            return
        plant(tree, row, index)
        (folder / "planted.diff").write_text(subprocess.run(
            ["diff", "-u", str(source / row["file"]), str(tree / row["file"])],
            capture_output=True, text=True).stdout)
        if not gate(tree, row, folder / "gate.log"):
            outcomes[row["id"]] = ("no-build", "", f"see {folder / 'gate.log'}")
            return
        detail = []
        outcome, catcher = "missed", ""
        for name in row["checks"]:
            status, seconds = run_check(tree, name, checks,
                                        folder / f"{name.replace(':', '_')}.log")
            detail.append(f"{name} {status} {seconds:.0f} s")
            if status != "pass":
                outcome, catcher = ("caught" if status == "fail" else "error"), name
                break
        outcomes[row["id"]] = (outcome, catcher, f"{', '.join(detail)}; "
                               f"{time.monotonic() - start:.0f} s in all")

    # Rows whose anchor is gone are named at once, before the long runs
    for row in active:
        where, _ = locate(source, row)
        if where != "ok":
            print(f"{where.upper():<7} {row['id']}  '{row['anchor']}' not found exactly once in "
                  f"{row['file']}: find the line and update the row by hand", flush=True)

    # Rows with the longest checks start first; then every check that caught a fault runs on an
    # unchanged copy, where it must pass
    order = sorted(active, key=lambda r: -sum(checks[c][0] for c in r["checks"]))
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        for job in [pool.submit(run_row, row) for row in order]:
            job.result()
        catchers = sorted({outcomes[r["id"]][1] for r in active
                           if r["id"] in outcomes and outcomes[r["id"]][0] == "caught"},
                          key=lambda name: -checks[name][0])
        for job in [pool.submit(run_baseline, name) for name in catchers]:
            job.result()

    for row in active:
        outcome, catcher, detail = outcomes.get(row["id"], ("error", "", "no result"))
        if outcome == "caught" and baseline.get(catcher) != "pass":
            outcome = "baseline-failed"
            detail += f"; {catcher} {baseline.get(catcher, 'did not run')} on the unchanged copy"
        wanted = expect.get(row["id"], "caught")
        print(f"{outcome.upper():<7} {row['id']}  {row['file']}  {row['operator']}  {detail}")
        report(outcome == wanted, f"{row['id']}: {outcome}, expected {wanted}")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--table", default=str(TABLE))
    commands = parser.add_subparsers(dest="command", required=True)
    drawing = commands.add_parser("draw", help="append drawn rows to the table")
    drawing.add_argument("--seed", type=int, required=True)
    drawing.add_argument("--rtl", type=int, default=0, help="rows drawn from rtl/*.sv")
    drawing.add_argument("--flow", type=int, default=0, help="rows drawn from flow settings")
    running = commands.add_parser("run", help="plant every row and run its checks")
    running.add_argument("--checks", default=str(CHECKS))
    running.add_argument("--rows", nargs="*", default=None, help="only these row ids")
    running.add_argument("--jobs", type=int, default=2, help="rows run side by side")
    running.add_argument("--work", default="build/faults", help="folder for the copies")
    running.add_argument("--expect", nargs="*", default=[], metavar="ID=OUTCOME",
                         help="a row whose outcome must be other than caught")
    running.add_argument("--keep", action="store_true", help="keep the copies")
    args = parser.parse_args()
    return draw(args) if args.command == "draw" else run(args)


if __name__ == "__main__":
    sys.exit(main())
