#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist

STANDARD = re.compile(r"\w+_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)\w*_ASAP7")
MACRO = [r"fakeram", r"fakeregfile", r"sram_"]


def main():
    parser = argparse.ArgumentParser(description="share of standard cells at the super-low threshold")
    parser.add_argument("layout", help="gate-level Verilog or DEF")
    parser.add_argument("--top")
    parser.add_argument("--max-pct", type=float, default=32.0)
    args = parser.parse_args()

    try:
        if netlist.is_def(args.layout):
            cells = [cell for _, cell in netlist.def_components(args.layout)]
        else:
            design = netlist.load(args.layout, args.top, leaf_patterns=MACRO)
            cells = [leaf[0] for leaf in design.leaves]
    except netlist.NetlistError as error:
        print(f"slvt_share: {error}")
        return 1

    # fill, tap and decap cells carry no logic and are left out
    flavours = collections.Counter()
    others = collections.Counter()
    for cell in cells:
        match = STANDARD.match(cell)
        if match is None:
            others[cell] += 1
        elif not PHYSICAL.match(cell):
            flavours[match.group(1)] += 1

    total = sum(flavours.values())
    if total == 0:
        print(f"slvt_share: {args.layout}: no standard cells found")
        return 1

    percent = 100.0 * flavours["SL"] / total
    print("standard cells " + str(total) + ", " + ", ".join(f"{kind} {flavours[kind]}" for kind in ("R", "L", "SL", "SRAM")))
    if others:
        print("not counted: " + ", ".join(f"{cell} {count}" for cell, count in others.most_common(6)))
    print(f"slvt_share_pct {percent:.2f}")
    if percent > args.max_pct:
        print(f"slvt_share: FAIL, {percent:.2f}% is above {args.max_pct}%")
        return 1
    print("slvt_share: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
