#!/usr/bin/env python3
#------------------------------------------------------------------------------
# check_cells.py
# Cell count of a netlist against the planned size
#------------------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

# Planned standard cells of the specification
PLANNED_CELLS = 40000

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}

# Kinds in the order of the table, each with the patterns of its cells
KINDS = [
    ("logic",        None),
    ("buffers",      re.compile(r"^sg13g2_(buf|dlygate|dlyb)")),
    ("ties",         re.compile(r"^sg13g2_tie")),
    ("flops",        re.compile(r"^sg13g2_s?df")),
    ("latches",      re.compile(r"^sg13g2_dl[hl]")),
    ("clock gates",  re.compile(r"^sg13g2_s?lgcp")),
    ("macros",       re.compile(r"^RM_")),
]
PHYSICAL = re.compile(r"^sg13g2_(fill|decap|antenna)")


def kind_of(master):
    for name, pattern in KINDS[1:]:
        if pattern.match(master):
            return name
    if master.startswith("sg13g2_"):
        return "logic"
    return "other"


def count(netlist):
    kinds = Counter()
    masters = Counter()
    physical = 0
    for line in netlist.read_text().splitlines():
        match = INSTANCE.match(line)
        if not match or match.group(1) in KEYWORDS:
            continue
        master = match.group(1)
        if PHYSICAL.match(master):
            physical += 1
            continue
        masters[master] += 1
        kinds[kind_of(master)] += 1
    return kinds, masters, physical


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--planned", type=int, default=PLANNED_CELLS)
    args = parser.parse_args()

    netlist = Path(args.netlist)
    if not netlist.is_file():
        print(f"cells: no netlist {netlist}")
        return 1
    kinds, masters, physical = count(netlist)
    if not masters:
        print(f"cells: no cell instances found in {netlist}")
        return 1

    standard = sum(number for kind, number in kinds.items() if kind not in ("macros", "other"))
    logic_cells = standard - kinds["buffers"] - kinds["ties"]

    print(f"Cell count of {netlist}")
    print()
    print(f"{'kind':<28}{'cells':>10}{'share':>10}")
    print("-" * 48)
    for kind, _ in KINDS:
        share = f"{100.0 * kinds[kind] / standard:.1f} %" if kind != "macros" else ""
        print(f"{kind:<28}{kinds[kind]:>10,}{share:>10}")
    if kinds["other"]:
        print(f"{'other':<28}{kinds['other']:>10,}")
    print("-" * 48)
    print(f"{'standard cells':<28}{standard:>10,}{100.0 * standard / args.planned:>8.1f} % of planned")
    print(f"{'less buffers and ties':<28}{logic_cells:>10,}{100.0 * logic_cells / args.planned:>8.1f} % of planned")
    print(f"{'planned standard cells':<28}{args.planned:>10,}")
    if physical:
        print(f"{'fill, decap and antenna':<28}{physical:>10,}  (not counted)")
    if kinds["other"]:
        others = sorted(master for master in masters if kind_of(master) == "other")
        print(f"cells of no known kind: {', '.join(others)}")

    print()
    print(f"cells: {standard} standard cells against {args.planned} planned ({standard - args.planned:+d})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
