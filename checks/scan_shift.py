#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist

FLOP = re.compile(r"(DFF|SDF|ASYNC_DFF)\w*_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"SDF\w*_ASAP7_75t_\w+$")
PASSING = re.compile(r"(BUF|INV|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"INV\w*_ASAP7_75t_\w+$")
HEADER = re.compile(r"chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] length (\d+) out (true|inverted)$")
STAGE = re.compile(r"  (true|inverted) (\S+)$")


def read_chains(path):
    chains = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            header = HEADER.match(text)
            stage = STAGE.match(text)
            if header:
                index, port_in, port_out, length = (int(header.group(k)) for k in (1, 2, 3, 4))
                if port_in != index or port_out != index:
                    raise ValueError(f"{path}:{number}: chain {index} uses scan_in[{port_in}] and scan_out[{port_out}]")
                chains.append({"index": index, "length": length, "out": header.group(5) == "inverted", "stages": []})
            elif stage and chains:
                chains[-1]["stages"].append((stage.group(2), stage.group(1) == "inverted"))
            else:
                raise ValueError(f"{path}:{number}: cannot read '{text}'")
    return chains


class Chains:
    """scan paths of a flat netlist: each net to the scan inputs and scan-out ports that it reaches
    through buffers and inverters"""

    def __init__(self, design):
        self.design = design
        self.loads = {}
        self.outputs = {}
        for cell, path, pins, _ in design.leaves:
            if SCAN_FLOP.match(cell):
                for net in pins.get("SI", []):
                    self.loads.setdefault(design.find(net), []).append(("stage", path))
                self.outputs[path] = [design.find(net) for net in pins.get("QN", [])]
            elif PASSING.match(cell):
                flip = bool(INVERTER.match(cell))
                targets = [design.find(net) for net in pins.get("Y", [])]
                for net in pins.get("A", []):
                    self.loads.setdefault(design.find(net), []).append(("cell", (targets, flip)))
        self.ports = {}
        for name, (direction, net) in design.ports.items():
            if direction == "output" and name.startswith("scan_out["):
                self.loads.setdefault(design.find(net), []).append(("port", name))
            self.ports[name] = design.find(net)

    def reach(self, net, inverted, depth=0):
        found = []
        if depth > 64:
            return found
        for kind, target in self.loads.get(net, []):
            if kind == "cell":
                nets, flip = target
                for output in nets:
                    found.extend(self.reach(output, inverted ^ flip, depth + 1))
            else:
                found.append((kind, target, inverted))
        return found

    def trace(self, index):
        """stages of a chain with the polarity at each scan input, and the polarity at its scan-out port"""
        net = self.ports.get(f"scan_in[{index}]")
        if net is None:
            raise ValueError(f"the netlist has no port scan_in[{index}]")
        inverted = False
        stages = []
        seen = set()
        while True:
            reached = self.reach(net, inverted)
            if len(reached) != 1:
                where = f"after {stages[-1][0]}" if stages else f"at scan_in[{index}]"
                return stages, None, f"chain {index} reaches {len(reached)} scan inputs {where}"
            kind, name, inverted = reached[0]
            if kind == "port":
                if name != f"scan_out[{index}]":
                    return stages, None, f"chain {index} ends at {name}"
                return stages, inverted, None
            if name in seen:
                return stages, None, f"chain {index} loops at {name}"
            seen.add(name)
            stages.append((name, inverted))
            outputs = self.outputs.get(name, [])
            if len(outputs) != 1:
                return stages, None, f"{name} drives no scan output"
            net = outputs[0]
            inverted = not inverted


def compare(chain, traced, out, fault):
    """first difference between a chain's definition and the netlist"""
    for position, (stated, found) in enumerate(zip(chain["stages"], traced)):
        if stated[0] != found[0]:
            return f"chain {chain['index']} stage {position} is {found[0]} in the netlist, {stated[0]} in the definitions"
        if stated[1] != found[1]:
            return f"chain {chain['index']} stage {position} ({stated[0]}) takes the {'inverted' if found[1] else 'true'} value in the netlist"
    if fault is not None:
        return fault
    if len(traced) != len(chain["stages"]):
        return f"chain {chain['index']} has {len(traced)} stages in the netlist, {len(chain['stages'])} in the definitions"
    if out != chain["out"]:
        return f"chain {chain['index']} gives the {'inverted' if out else 'true'} value at scan_out[{chain['index']}]"
    return None


def main():
    parser = argparse.ArgumentParser(description="chain definitions checked against the scan netlist, as a table for the shift bench")
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("table")
    parser.add_argument("--count", type=int, default=16)
    args = parser.parse_args()

    try:
        if not os.path.isfile(args.chains):
            raise ValueError(f"missing chain definitions {args.chains}")
        chains = read_chains(args.chains)
        design = netlist.load(args.netlist, leaf_patterns=[r"fakeram", r"fakeregfile"])
    except (ValueError, netlist.NetlistError) as error:
        print(f"scan_shift: {error}")
        return 1

    problems = []
    indices = sorted(chain["index"] for chain in chains)
    if indices != list(range(args.count)):
        problems.append(f"chains {indices[:20]} where 0 to {args.count - 1} are expected")

    # every flip-flop of the netlist sits in exactly one chain
    cells = {path: cell for cell, path, _, _ in design.leaves}
    flops = {path for path, cell in cells.items() if FLOP.match(cell)}
    chained = set()
    for chain in chains:
        if len(chain["stages"]) != chain["length"]:
            problems.append(f"chain {chain['index']} gives length {chain['length']} and lists {len(chain['stages'])}")
        for name, _ in chain["stages"]:
            if name in chained:
                problems.append(f"{name} is in two chains")
            chained.add(name)
            cell = cells.get(name)
            if cell is None:
                problems.append(f"{name} of chain {chain['index']} is not in the netlist")
            elif not SCAN_FLOP.match(cell):
                problems.append(f"{name} of chain {chain['index']} is a {cell}, not a scan flip-flop")
    outside = sorted(flops - chained)
    if outside:
        problems.append(f"{len(outside)} flip-flops are in no chain, first {outside[0]}")

    # order and polarity of every stage as the netlist connects them
    paths = Chains(design)
    for chain in chains:
        try:
            difference = compare(chain, *paths.trace(chain["index"]))
        except ValueError as error:
            difference = str(error)
        if difference is not None:
            problems.append(difference)

    lengths = [chain["length"] for chain in chains]
    print(f"scan_shift: {len(chains)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flip-flops, {len(flops)} flip-flops in the netlist")
    for line in problems[:20]:
        print(f"scan_shift: {line}")
    if problems:
        print(f"scan_shift: FAIL, {len(problems)} problems in the chain definitions")
        return 1

    # index, length and the polarity at the scan-out port, a chain a line
    with open(args.table, "w") as handle:
        for chain in chains:
            handle.write(f"{chain['index']} {chain['length']} {int(chain['out'])}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
