#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist

FLOP = re.compile(r"(DFF|SDF|ASYNC_DFF)\w*_ASAP7_75t_\w+$")
GATE = re.compile(r"ICG\w*_ASAP7_75t_\w+$")
BUFFER = re.compile(r"(BUF|INV|HB\d|CKINV|CKBUF)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"(CK)?INV\w*_ASAP7_75t_\w+$")
TIE = re.compile(r"TIE(HI|LO)\w*_ASAP7_75t_\w+$")
MACRO = [r"fakeram", r"fakeregfile", r"sram_"]
OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}


def is_output(cell, pin):
    return pin in OUTPUTS or pin.endswith("_out") or pin.startswith("rdata")


def trace(design, drivers, net):
    """first cell behind a clock pin that is neither a buffer nor an inverter"""
    seen = set()
    while net not in seen:
        seen.add(net)
        driver = drivers.get(net)
        if driver is None:
            port = design.port_nets.get(net)
            return ("port " + port) if port else "no driver"
        cell, _, pins = driver
        if GATE.match(cell):
            return "gate"
        if BUFFER.match(cell) and pins.get("A"):
            net = design.find(pins["A"][0])
            continue
        return "cell " + cell
    return "loop"


def clocks_anything(design, loads, pins):
    """whether a gate's clock reaches a pin of a cell other than a buffer or inverter"""
    nets = [design.find(number) for number in pins.get("GCLK", [])]
    seen = set()
    while nets:
        net = nets.pop()
        if net in design.port_nets_out:
            return True
        if net in seen:
            continue
        seen.add(net)
        for cell, pin, outputs in loads.get(net, []):
            if not BUFFER.match(cell) or pin != "A":
                return True
            nets.extend(design.find(number) for number in outputs)
    return False


def constant(design, drivers, constants, net):
    """value of a net tied high or low, through buffers and inverters, else None"""
    inverted = False
    seen = set()
    while net not in seen:
        seen.add(net)
        if net in constants:
            return constants[net] ^ inverted
        driver = drivers.get(net)
        if driver is None:
            return None
        cell, _, pins = driver
        tie = TIE.match(cell)
        if tie:
            return (tie.group(1) == "HI") ^ inverted
        if not BUFFER.match(cell) or not pins.get("A"):
            return None
        inverted ^= bool(INVERTER.match(cell))
        net = design.find(pins["A"][0])
    return None


def main():
    parser = argparse.ArgumentParser(description="share of flip-flops clocked from a clock gate")
    parser.add_argument("netlist")
    parser.add_argument("--top")
    parser.add_argument("--min-pct", type=float, default=92.0)
    parser.add_argument("--list", type=int, default=20)
    args = parser.parse_args()

    try:
        design = netlist.load(args.netlist, args.top, leaf_patterns=MACRO)
    except netlist.NetlistError as error:
        print(f"gated_flops: {error}")
        return 1

    design.port_nets = {}
    for name, (direction, number) in design.ports.items():
        if direction != "output":
            design.port_nets[design.find(number)] = name

    design.port_nets_out = {design.find(number) for direction, number in design.ports.values() if direction != "input"}

    drivers = {}
    loads = collections.defaultdict(list)
    for cell, path, pins, _ in design.leaves:
        outputs = [number for pin, nets in pins.items() if is_output(cell, pin) for number in nets]
        for pin, nets in pins.items():
            for number in nets:
                if is_output(cell, pin):
                    drivers[design.find(number)] = (cell, path, pins)
                else:
                    loads[design.find(number)].append((cell, pin, outputs))

    # A gate whose enable is tied, or whose test enable is tied high, keeps every flip-flop
    # behind it counted as gated although its clock runs always or never. A gate whose clock
    # reaches nothing (a spare) is left alone.
    constants = {}
    for (prefix, value), number in design.names.items():
        if prefix == "const" and value in ("0", "1"):
            constants[design.find(number)] = value == "1"

    def pin_value(pins, pin):
        nets = pins.get(pin, [])
        return constant(design, drivers, constants, design.find(nets[0])) if len(nets) == 1 else None

    tied = []
    idle = 0
    for cell, path, pins, _ in design.leaves:
        if not GATE.match(cell):
            continue
        if not clocks_anything(design, loads, pins):
            idle += 1
            continue
        enable = pin_value(pins, "ENA")
        if enable is not None:
            tied.append(f"clock gate {path}: ENA tied to {int(enable)}")
        if pin_value(pins, "SE"):
            tied.append(f"clock gate {path}: SE tied to 1")

    # macros are leaves here, so flip-flops inside them never count
    flops = 0
    gated = 0
    groups = collections.Counter()
    sources = collections.Counter()
    for cell, path, pins, _ in design.leaves:
        if not FLOP.match(cell):
            continue
        flops += 1
        clock = pins.get("CLK")
        source = trace(design, drivers, design.find(clock[0])) if clock else "no clock pin"
        if source == "gate":
            gated += 1
            continue
        levels = netlist.split_path(path)
        groups[".".join(levels[:-1]) or "(top)"] += 1
        sources[source] += 1

    if flops == 0:
        print(f"gated_flops: {args.netlist}: no flip-flops found")
        return 1

    percent = 100.0 * gated / flops
    print(f"flops {flops} gated {gated} ungated {flops - gated}")
    print(f"gated_flops_pct {percent:.2f}")
    print(f"clock gates {sum(1 for leaf in design.leaves if GATE.match(leaf[0]))}, {idle} of them clocking nothing")
    if groups:
        print(f"ungated flops by instance (top {args.list})")
        for group, count in groups.most_common(args.list):
            print(f"  {count:7d}  {group}")
        print("clocks of ungated flops")
        for source, count in sources.most_common(10):
            print(f"  {count:7d}  {source}")
    for line in tied[:args.list]:
        print(f"gated_flops: {line}")
    failed = False
    if tied:
        print(f"gated_flops: FAIL, {len(tied)} clock gates with a constant enable")
        failed = True
    if percent < args.min_pct:
        print(f"gated_flops: FAIL, {percent:.2f}% is below {args.min_pct}%")
        failed = True
    if failed:
        return 1
    print("gated_flops: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
