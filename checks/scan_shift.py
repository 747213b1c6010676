#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist

FLOP = re.compile(r"(DFF|SDF|ASYNC_DFF)\w*_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"SDF\w*_ASAP7_75t_\w+$")
HEADER = re.compile(r"chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] length (\d+)( inverting)?$")


def read_chains(path):
    chains = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text:
                continue
            if text.startswith("chain "):
                match = HEADER.match(text)
                if match is None:
                    raise ValueError(f"{path}:{number}: cannot read '{text}'")
                index, port_in, port_out, length = (int(match.group(k)) for k in (1, 2, 3, 4))
                if port_in != index or port_out != index:
                    raise ValueError(f"{path}:{number}: chain {index} uses scan_in[{port_in}] and scan_out[{port_out}]")
                chains.append({"index": index, "length": length, "inverting": bool(match.group(5)), "flops": []})
            elif chains:
                chains[-1]["flops"].append(text)
            else:
                raise ValueError(f"{path}:{number}: flip-flop before any chain")
    return chains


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
        if len(chain["flops"]) != chain["length"]:
            problems.append(f"chain {chain['index']} gives length {chain['length']} and lists {len(chain['flops'])}")
        for name in chain["flops"]:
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

    lengths = [chain["length"] for chain in chains]
    print(f"scan_shift: {len(chains)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flip-flops, {len(flops)} flip-flops in the netlist")
    for line in problems[:20]:
        print(f"scan_shift: {line}")
    if problems:
        print(f"scan_shift: FAIL, {len(problems)} problems in the chain definitions")
        return 1

    with open(args.table, "w") as handle:
        for chain in chains:
            handle.write(f"{chain['index']} {chain['length']} {int(chain['inverting'])}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
