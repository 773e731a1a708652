#!/usr/bin/env python3
# ==============================================================================
# unit_cells.py
# Cells and area by top-level unit
# ==============================================================================
# unit_cells.py REPORT
#
# Reads the cell usage of a synthesis that keeps the units as modules and
# prints cells and area by unit, the SRAM wrappers together and the macros
# apart. A report with no module or no total fails.
import re
import sys
from collections import defaultdict

UNITS = ["front_end", "sad_tree", "pu_compare", "merge_unit", "cu_tree", "sequencer", "reset_sync",
         "partition_engine"]


def main():
    text = open(sys.argv[1]).read()
    cells = defaultdict(int)
    area = defaultdict(float)
    macros = 0
    total = None
    for block in re.split(r"^=== ", text, flags=re.M)[1:]:
        name = block.split(" ===", 1)[0]
        match = re.search(r"^\s+(\d+)\s+([\d.]+) cells$", block, flags=re.M)
        if not match:
            raise SystemExit("unit_cells: no cell count for %s" % name)
        if name == "design hierarchy":
            total = int(match.group(1))
            continue
        base = re.sub(r"(__[0-9a-f]+)?(\$v?\d+)*$", "", name)
        unit = base if base in UNITS else ("SRAM wrappers" if base.startswith("sram_") else None)
        if unit is None:
            raise SystemExit("unit_cells: module %s belongs to no unit" % name)
        count = int(match.group(1))
        size = float(match.group(2))
        for macro in re.finditer(r"^\s+(\d+)\s+([\d.]+)\s+RM_\S+$", block, flags=re.M):
            count -= int(macro.group(1))
            size -= float(macro.group(2))
            macros += int(macro.group(1))
        cells[unit] += count
        area[unit] += size
    if total is None or not cells:
        raise SystemExit("unit_cells: the report has no total or no module")
    print("%-18s %8s %14s" % ("unit", "cells", "area um2"))
    for unit in sorted(cells, key=lambda u: -cells[u]):
        print("%-18s %8d %14.1f" % (unit, cells[unit], area[unit]))
    print("%-18s %8d %14.1f" % ("standard cells", sum(cells.values()), sum(area.values())))
    print("%-18s %8d" % ("SRAM macros", macros))
    # Kept modules are counted as cells of their parent too.
    print("report total %d (modules counted once each as instances)" % total)
    return 0


if __name__ == "__main__":
    sys.exit(main())
