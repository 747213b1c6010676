#!/usr/bin/env python3
import argparse
import re
import sys

import numpy

from unit_map import COLORS, MACRO_SIZES, unit_of, write_png

EDGE = re.compile(r"comment: capacity:(\d+) usage:(\d+) congestion:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")


def main():
    parser = argparse.ArgumentParser(description="draws the gcell edges over capacity of a look-ahead route over the placed cells")
    parser.add_argument("def_file")
    parser.add_argument("report")
    parser.add_argument("png_file")
    parser.add_argument("--log", help="route log, for the overflow of its first routes")
    parser.add_argument("--scale", type=float, default=2.5, help="pixels per micron")
    arguments = parser.parse_args()

    with open(arguments.def_file) as text:
        design = text.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", design)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", design)
    if not units or not die or "\nCOMPONENTS" not in design:
        sys.exit(f"congestion_map.py: {arguments.def_file} has no units, die area or components")
    dbu = float(units.group(1))
    scale = arguments.scale
    die_width = int(die.group(3)) / dbu
    die_height = int(die.group(4)) / dbu
    width = int(die_width * scale) + 1
    height = int(die_height * scale) + 1

    # cells in their unit's colour at a third of its brightness
    image = numpy.zeros((height, width, 3), numpy.uint8)
    components = design[design.index("\nCOMPONENTS"):design.index("END COMPONENTS")]
    for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", components, re.M):
        name, master, x, y = match.group(1), match.group(2), int(match.group(3)) / dbu, int(match.group(4)) / dbu
        if master in MACRO_SIZES:
            size_x, size_y = MACRO_SIZES[master]
            image[height - int((y + size_y) * scale):height - int(y * scale), int(x * scale):int((x + size_x) * scale)] = COLORS["macro"]
        elif not master.startswith("TAPCELL"):
            column, row = int(x * scale), height - 1 - int(y * scale)
            if 0 <= column < width and 0 <= row < height:
                image[row, column] = [value // 3 for value in COLORS[unit_of(name)]]

    # every edge over capacity in white, brighter with more tracks short
    with open(arguments.report) as text:
        report = text.read()
    edges = [tuple(float(value) for value in match.groups()) for match in EDGE.finditer(report)]
    if report.count("violation type:") != len(edges):
        sys.exit(f"congestion_map.py: {report.count('violation type:')} entries in {arguments.report}, {len(edges)} read")
    short = 0
    cells = set()
    for capacity, usage, over, x0, y0, x1, y1 in edges:
        short += over
        cells.add((round(x0, 2), round(y0, 2)))
        level = min(255, 120 + 45 * int(over))
        image[height - int(y1 * scale):height - int(y0 * scale), int(x0 * scale):int(x1 * scale) + 1] = (level, level, level)
    write_png(arguments.png_file, image)

    gcell = (edges[0][5] - edges[0][3]) if edges else 0.0
    share = 100.0 * len(cells) * gcell * gcell / (die_width * die_height) if edges else 0.0
    print(f"edges over capacity {len(edges)}, tracks short {int(short)}, gcells {len(cells)} ({share:.1f}% of the die)")
    if arguments.log:
        with open(arguments.log) as text:
            first = re.search(r"Overflow of the first routes: (\d+) tracks on (\d+) gcell edges", text.read())
        if not first:
            sys.exit(f"congestion_map.py: no first-route overflow in {arguments.log}")
        print(f"first routes: {first.group(1)} tracks short on {first.group(2)} gcell edges")


if __name__ == "__main__":
    main()
