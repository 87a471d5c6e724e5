#!/usr/bin/env python3
# Cell count by unit
# Reads a flat netlist whose instance names start with their unit's path
# (u_value_lane_3.u_add...) and prints cells and registers per top unit.

import re
import sys
from collections import Counter

INSTANCE = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def unit_of(name):
    name = name.lstrip("\\")
    head = name.split(".")[0]
    return head if "." in name else "(top)"


def main():
    cells = Counter()
    registers = Counter()
    macros = Counter()
    with open(sys.argv[1]) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
            master, name = match.groups()
            unit = unit_of(name)
            if master.startswith("fakeram") or master == "analog_pll" or master == "scu_engine":
                macros[unit] += 1
                continue
            if master.startswith("TAP") or master.startswith("FILL") or master.startswith("DECAP"):
                continue
            cells[unit] += 1
            if re.match(r"^(DFF|SDF|DHL|DLL|ICG)", master):
                registers[unit] += 1
    width = max(len(unit) for unit in cells) if cells else 8
    print(f"{'unit':<{width}}  {'cells':>8}  {'registers':>9}  {'macros':>6}")
    for unit in sorted(cells, key=lambda u: (-cells[u], u)):
        print(f"{unit:<{width}}  {cells[unit]:>8}  {registers[unit]:>9}  {macros[unit]:>6}")
    print(f"{'total':<{width}}  {sum(cells.values()):>8}  {sum(registers.values()):>9}  {sum(macros.values()):>6}")


if __name__ == "__main__":
    main()
