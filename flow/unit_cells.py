#!/usr/bin/env python3
import collections
import re
import sys

INSTANCE = re.compile(r"^\s+([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\($")


def unit_of(name):
    parts = name.lstrip("\\").split(".")
    if len(parts) == 1:
        return "(top)"
    if parts[0].startswith("g_") and len(parts) > 2:
        return parts[0] + "." + parts[1]
    return parts[0]


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: unit_cells.py NETLIST")
    cells = collections.Counter()
    registers = collections.Counter()
    macros = collections.Counter()
    with open(sys.argv[1]) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if not match:
                continue
            master, name = match.groups()
            unit = unit_of(name)
            cells[unit] += 1
            if master.startswith(("DFF", "SDF")):
                registers[unit] += 1
            elif master.startswith("fake"):
                macros[unit] += 1
    if not cells:
        sys.exit("unit_cells.py: no cell found in " + sys.argv[1])
    print(f"{'unit':24} {'cells':>8} {'registers':>10} {'macros':>7}")
    for unit, count in cells.most_common():
        print(f"{unit:24} {count:8} {registers[unit]:10} {macros[unit]:7}")
    print(f"{'total':24} {sum(cells.values()):8} {sum(registers.values()):10} {sum(macros.values()):7}")


if __name__ == "__main__":
    main()
