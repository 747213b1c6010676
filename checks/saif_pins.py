#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist

TOKEN = re.compile(r'\(|\)|"(?:\\.|[^"\\])*"|(?:\\.|[^\s()\\])+')
PLAIN = re.compile(r"[A-Za-z_][A-Za-z0-9_$\[\].]*$")
STANDARD = re.compile(r"\w+_ASAP7_75t_\w+$")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_saif(path):
    """duration, top scope and the states of every net by (instance levels, net name)"""
    tokens = TOKEN.findall(netlist.read_text(path))
    if not tokens or tokens[0] != "(" or tokens[1] != "SAIFILE":
        raise netlist.NetlistError(f"{path}: not a SAIF file")
    position = 2
    header = {}
    nets = {}
    scopes = []

    def block(levels):
        nonlocal position
        while tokens[position] != ")":
            if tokens[position] != "(":
                raise netlist.NetlistError(f"{path}: unexpected '{tokens[position]}'")
            keyword = tokens[position + 1]
            position += 2
            if keyword == "INSTANCE":
                if tokens[position].startswith('"'):
                    position += 1
                name = unescape(tokens[position])
                position += 1
                inner = levels + (name,)
                scopes.append(inner)
                block(inner)
            elif keyword in ("NET", "PORT"):
                while tokens[position] == "(":
                    name = unescape(tokens[position + 1])
                    position += 2
                    states = {}
                    while tokens[position] == "(":
                        states[tokens[position + 1]] = int(tokens[position + 2])
                        position += 4
                    position += 1
                    nets[(levels, name)] = states
            else:
                values = []
                depth = 0
                while depth > 0 or tokens[position] != ")":
                    depth += {"(": 1, ")": -1}.get(tokens[position], 0)
                    values.append(tokens[position])
                    position += 1
                header[keyword] = values
            position += 1

    block(())
    if "DURATION" not in header:
        raise netlist.NetlistError(f"{path}: no DURATION")
    return header, nets, scopes


def main():
    parser = argparse.ArgumentParser(description="net activity of a simulation turned into pin activity of the netlist's cells")
    parser.add_argument("netlist")
    parser.add_argument("saif", help="net activity written by the simulator")
    parser.add_argument("output")
    parser.add_argument("--scope", default="tsu_tb/dut")
    parser.add_argument("--top")
    parser.add_argument("--still-pins", default="", help="pins given no toggles, their duty kept, as D,SI,SE,QN")
    parser.add_argument("--still-cells", default=r"(SDF|DFF|ASYNC_DFF)\w*_ASAP7_75t_\w+$", help="masters whose still pins are quieted")
    args = parser.parse_args()
    still_pins = {pin for pin in args.still_pins.split(",") if pin}
    still_cells = re.compile(args.still_cells)

    try:
        design = netlist.load(args.netlist, args.top, leaf_patterns=[r"fakeram", r"fakeregfile"])
        header, nets, _ = read_saif(args.saif)
    except (netlist.NetlistError, IndexError, ValueError) as error:
        print(f"saif_pins: {error}")
        return 1

    # nets of the design scope, keyed by the netlist's own net numbers
    scope = tuple(args.scope.split("/"))
    states = {}
    for (levels, name), values in nets.items():
        if levels[:len(scope)] != scope:
            continue
        inner = levels[len(scope):]
        match = re.match(r"(.*)\[(-?\d+)\]$", name)
        prefix = "".join(level + "." for level in inner)
        keys = [(prefix, (name, None))]
        if match:
            keys.append((prefix, (match.group(1), int(match.group(2)))))
        for key in keys:
            number = design.names.get(key)
            if number is not None:
                states[design.find(number)] = values
    if not states:
        print(f"saif_pins: no net of {args.saif} under {args.scope} is in {args.netlist}")
        return 1

    # The power tool takes SAIF activity by cell pin only, so each pin gets the activity of its net.
    # Macros are left to the tool's own propagation.
    written = 0
    missing = 0
    skipped = 0
    quieted = 0
    lines = []
    for cell, path, pins, levels in design.leaves:
        if not STANDARD.match(cell) or not pins:
            continue
        if not all(PLAIN.match(level) for level in levels):
            skipped += 1
            continue
        entries = []
        still = still_pins if still_cells.match(cell) else ()
        for pin, numbers in pins.items():
            if len(numbers) != 1:
                continue
            values = states.get(design.find(numbers[0]))
            if values is None:
                missing += 1
                continue
            if pin in still:
                values = dict(values, TC=0)
                quieted += 1
            fields = " ".join(f"({state} {values[state]})" for state in ("T0", "T1", "TX", "TC") if state in values)
            entries.append(f"({pin} {fields})")
        if entries:
            opening = "".join(f"(INSTANCE {level}\n" for level in levels)
            lines.append(opening + "(NET\n" + "\n".join(entries) + "\n)\n" + ")\n" * len(levels))
            written += len(entries)

    with open(args.output, "w") as handle:
        handle.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DIVIDER / )\n')
        handle.write(f"(TIMESCALE {' '.join(header.get('TIMESCALE', ['1', 'ns']))})\n")
        handle.write(f"(DURATION {header['DURATION'][0]})\n")
        handle.write("".join(f"(INSTANCE {level}\n" for level in scope))
        handle.writelines(lines)
        handle.write(")\n" * len(scope) + ")\n")

    print(f"saif_pins: {written} cell pins written, {missing} pins on nets the simulation did not record, {skipped} cells with names the reader cannot take")
    if still_pins:
        print(f"saif_pins: {quieted} pins of {args.still_cells} given no toggles: {','.join(sorted(still_pins))}")
    if written == 0 or (still_pins and quieted == 0):
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
