#!/usr/bin/env python3
import argparse
import collections
import csv
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist
import power

RUNS = power.RUNS
SUM_TOLERANCE = power.SUM_TOLERANCE
ROOT = "(free clock)"

KINDS = {
    "clock_root": "clock buffers ahead of the gates",
    "clock_gated": "clock buffers behind the gates",
    "clock_gate": "clock gates",
    "flop_clock": "flip-flop clock pins",
    "flop_data": "flip-flop data",
    "hold": "hold buffers",
    "repair": "repair buffers",
    "port": "port buffers",
    "spare": "spare cells",
    "physical": "taps, fill and decap",
    "combinational": "combinational",
}

HOLD = re.compile(r"hold\d+$")
REPAIR = re.compile(r"(rebuffer|load_slew|split|wire|max_length|max_cap|fanout|gain)\d+$")
PORT = re.compile(r"(input|output)\d+$")
SPARE = re.compile(r"spare")
REGISTER_SUFFIX = re.compile(r"\$_\w+_$")
BIT_INDEX = re.compile(r"(\[\d+\])+$")

METHOD = (
    "The clock pin power of a flip-flop is its internal power in a second power run on the same "
    "activity, in which the D, SI, SE and QN pins of every flip-flop have no toggles and keep "
    "their duty. That run leaves only the clock pin's internal power (its state conditions see "
    "the same duty) and the leakage. Flip-flop data is the rest of the flip-flop's power in the "
    "first run: internal power of D, SI and QN, switching of the QN net and the leakage."
)


def kind_of(name, entry):
    """kind and unit of one cell of the layout"""
    cell, _, _, kind, unit = entry
    if kind == "macro":
        return "macro", ""
    if SPARE.search(name):
        return "spare", ""
    if kind in ("clock_root", "clock_gated", "clock_gate", "physical"):
        return kind, ""
    if kind.startswith("sequential"):
        return "flop", ""
    if power.BUFFER.match(cell):
        if HOLD.match(name):
            return "hold", ""
        if REPAIR.match(name):
            return "repair", ""
        if PORT.match(name):
            return "port", ""
    return "combinational", unit


def register_of(name):
    return BIT_INDEX.sub("", REGISTER_SUFFIX.sub("", name))


class Kinds:
    """power of every kind in one run, with the clock pin power of every flip-flop"""

    def __init__(self, layout, folder, quiet_folder, run):
        values = power.report(os.path.join(folder, f"{run}.power"))
        table = power.read_instances(os.path.join(folder, f"{run}.instances"))
        quiet_values = power.report(os.path.join(quiet_folder, f"{run}.clock_pins.power"))
        quiet = power.read_instances(os.path.join(quiet_folder, f"{run}.clock_pins.instances"))
        for key in ("cell_pins", "wires"):
            if values.get(key) != quiet_values.get(key):
                raise ValueError(f"{run}: the clock pin run reads {key} {quiet_values.get(key)}, the first run {values.get(key)}")

        self.sums = collections.defaultdict(lambda: [0.0] * 4)
        self.counts = collections.Counter()
        self.clock_pin = {}
        self.total = {}
        other_shift = 0.0
        cells = 0.0
        for name, (master, figures) in table.items():
            entry = layout.cells.get(name)
            if entry is None:
                raise ValueError(f"{run}: {name} is not in the layout netlist")
            if master != entry[0]:
                raise ValueError(f"{run}: {name} is {master} in the power table and {entry[0]} in the netlist")
            kind, unit = kind_of(name, entry)
            if kind == "macro":
                continue
            cells += figures[3]
            self.total[name] = figures[3]
            second = quiet.get(name)
            if second is None:
                raise ValueError(f"{run}: {name} has no power in the clock pin run")
            if kind != "flop":
                other_shift += abs(second[1][3] - figures[3])
                self.add((kind, unit), figures)
                continue
            internal, switching, leakage, _ = second[1]
            if switching != 0.0:
                raise ValueError(f"{run}: {name} still switches its output in the clock pin run")
            if abs(leakage - figures[2]) > 1e-6 * abs(figures[2]) + 1e-15:
                raise ValueError(f"{run}: {name} leaks {leakage:.4e} W in the clock pin run and {figures[2]:.4e} W in the first, so a duty changed")
            self.clock_pin[name] = internal
            self.add(("flop_clock", ""), (internal, 0.0, 0.0, internal))
            self.add(("flop_data", ""), tuple(value - pin for value, pin in zip(figures, (internal, 0.0, 0.0, internal))))

        missing = [name for name, entry in layout.cells.items() if name not in table and entry[3] != "physical"]
        if missing:
            raise ValueError(f"{run}: no power for {len(missing)} cells of the netlist, the first {missing[0]}")
        expected = float(values["cells_w"])
        added = sum(figures[3] for figures in self.sums.values())
        for label, value in (("the instances", cells), ("the kinds", added)):
            if abs(value - expected) > SUM_TOLERANCE * abs(expected):
                raise ValueError(f"{run}: {label} add up to {value * 1000:.4f} mW, the design to {expected * 1000:.4f} mW")
        if other_shift > SUM_TOLERANCE * abs(expected):
            raise ValueError(f"{run}: cells other than flip-flops change by {other_shift * 1000:.4f} mW in the clock pin run")
        self.cells_w = expected
        self.other_shift = other_shift
        self.values = values

    def add(self, key, figures):
        entry = self.sums[key]
        for index in range(4):
            entry[index] += figures[index]
        self.counts[key] += 1

    def rows(self, units):
        """kind, unit and figures in the report's order, combinational by unit"""
        for kind in KINDS:
            if kind == "combinational":
                for unit in units:
                    if (kind, unit) in self.sums:
                        yield kind, unit, self.counts[(kind, unit)], self.sums[(kind, unit)]
            elif (kind, "") in self.sums:
                yield kind, "", self.counts[(kind, "")], self.sums[(kind, "")]

    def kind_total(self, kind):
        return sum(figures[3] for (name, _), figures in self.sums.items() if name == kind)


def milliwatts(value):
    return f"{value * 1000:.3f}"


def kinds(args):
    layout = power.Layout(args.netlist, args.clock, args.top)
    quiet_folder = args.clock_pins or args.folder
    results = {run: Kinds(layout, args.folder, quiet_folder, run) for run in args.runs}
    units = power.unit_order({unit for result in results.values() for (kind, unit) in result.sums if kind == "combinational"})

    output = args.csv or os.path.join(args.folder, "kinds.csv")
    with open(output + ".new", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["run", "kind", "unit", "cells"] + [f"{field}_mw" for field in power.FIELDS])
        for run, result in results.items():
            for kind, unit, count, figures in result.rows(units):
                writer.writerow([run, kind, unit, count] + [f"{value * 1000:.6f}" for value in figures])
    os.replace(output + ".new", output)

    def label(kind, unit):
        return f"{KINDS[kind]}, {unit}" if unit else KINDS[kind]

    text = ["Power by kind", "-------------", "", METHOD, ""]
    sources = [[run, result.values.get("design", "?"), result.values.get("wires", "?"), milliwatts(result.cells_w),
                f"{result.other_shift * 1e6:.3f}"] for run, result in results.items()]
    text.append(power.rst_table("Sources", ["run", "layout", "wires", "standard cells (mW)", "other cells' change in the clock pin run (uW)"], sources))

    rows = []
    for kind in KINDS:
        if kind == "combinational":
            keys = [(kind, unit) for unit in units]
        else:
            keys = [(kind, "")]
        for key in keys:
            if not any(key in result.sums for result in results.values()):
                continue
            rows.append([label(*key)] + [milliwatts(result.sums.get(key, [0.0] * 4)[3]) for result in results.values()])
        if kind == "combinational":
            rows.append(["combinational, all units"] + [milliwatts(result.kind_total(kind)) for result in results.values()])
    rows.append(["total"] + [milliwatts(sum(figures[3] for figures in result.sums.values())) for result in results.values()])
    summary = power.rst_table("Standard cells by kind (mW)", ["kind"] + list(results), rows)
    text.append(summary)

    for run, result in results.items():
        rows = []
        for kind, unit, count, figures in result.rows(units):
            share = 100 * figures[3] / result.cells_w if result.cells_w else 0.0
            rows.append([label(kind, unit), count] + [milliwatts(value) for value in figures] + [f"{share:.2f}"])
        rows.append(["total", len(result.total)] + [milliwatts(sum(figures[index] for figures in result.sums.values())) for index in range(4)] + ["100.00"])
        text.append(power.rst_table(f"Kinds, {run} (mW)", ["kind", "cells", "internal", "switching", "leakage", "total", "%"], rows))

    rst = args.rst or os.path.join(args.folder, "kinds.rst")
    with open(rst + ".new", "w") as handle:
        handle.write("\n".join(text))
    os.replace(rst + ".new", rst)
    print(METHOD)
    print()
    print(summary)
    print(f"kinds: every run adds up to its design total within {100 * SUM_TOLERANCE:.1f}%, tables in {output} and {rst}")
    return 0


# loads that change nothing, per clock gate and per register

def clock_groups(layout):
    """nearest clock gate of every flip-flop, clock buffer and gate, what each buffer feeds, and memory clock pins by gate"""
    group = {}
    feeds = {}
    memories = collections.Counter()

    def follow(net, gate):
        reached = set()
        for name, pin in layout.sinks.get(net, ()):
            entry = layout.cells[name]
            if entry[3] == "clock_gate" and pin == "CLK":
                group[name] = gate
                reached.add("gate")
                after = layout.output(name)
                if after is not None:
                    follow(after, name)
            elif entry[3] in ("clock_root", "clock_gated") and pin == "A":
                group[name] = gate
                after = layout.output(name)
                feeds[name] = follow(after, gate) if after is not None else set()
                reached |= feeds[name]
            elif entry[3].startswith("sequential") and pin == "CLK":
                group[name] = gate
                reached.add("flop")
            elif entry[3] == "macro":
                memories[gate] += 1
                reached.add("macro")
        return reached

    limit = sys.getrecursionlimit()
    sys.setrecursionlimit(max(limit, 10000))
    try:
        follow(layout.clock_net, ROOT)
    finally:
        sys.setrecursionlimit(limit)
    return group, feeds, memories


def read_vcd(path, scope, clock, flops, gates, start, end):
    """clocked and changed cycles of every flip-flop, gate and register in the window"""
    if not os.path.isfile(path):
        raise ValueError(f"missing input {path}")
    scope = scope.split(".")
    qn_code = {}
    clk_code = {}
    gclk_code = {}
    root_code = None
    stack = []
    with open(path, "rb") as handle:
        for raw in handle:
            line = raw.decode(errors="replace").split()
            if not line:
                continue
            if line[0] == "$scope":
                stack.append(line[2])
            elif line[0] == "$upscope":
                stack.pop()
            elif line[0] == "$var":
                code, name = line[3], line[4]
                if len(stack) == len(scope) + 1 and stack[:-1] == scope:
                    instance = stack[-1]
                    if instance in flops:
                        if name == "QN":
                            qn_code[instance] = code
                        elif name == "CLK":
                            clk_code[instance] = code
                    elif instance in gates and name == "GCLK":
                        gclk_code[instance] = code
                elif stack == scope and name == clock:
                    root_code = code
            elif line[0] == "$enddefinitions":
                break
        else:
            raise ValueError(f"{path}: no end of definitions")
        for label, found, wanted in (("QN", qn_code, flops), ("CLK", clk_code, flops), ("GCLK", gclk_code, gates)):
            if len(found) != len(wanted):
                lost = sorted(set(wanted) - set(found))
                raise ValueError(f"{path}: no {label} for {len(lost)} cells under {'.'.join(scope)}, the first {lost[0]}")
        if root_code is None:
            raise ValueError(f"{path}: no clock {clock} under {'.'.join(scope)}")

        flop_of = {code.encode(): name for name, code in qn_code.items()}
        clocks = {code.encode() for code in clk_code.values()} | {code.encode() for code in gclk_code.values()} | {root_code.encode()}
        per_time = []
        time = 0
        rose = set()
        changed = []
        steps = 0

        def close():
            if start <= time < end and (rose or changed):
                per_time.append((frozenset(rose), [flop_of[code] for code in changed]))
            rose.clear()
            changed.clear()

        for line in handle:
            head = line[:1]
            if head == b"#":
                close()
                try:
                    time = int(line[1:])
                except ValueError:
                    raise ValueError(f"{path}: unparsed time '{line[:40].decode(errors='replace')}'") from None
                if time >= end:
                    break
                steps += 1
                continue
            if head in (b"0", b"1"):
                if time < start:
                    continue
                code = line[1:].rstrip()
                if code in flop_of:
                    changed.append(code)
                if head == b"1" and code in clocks:
                    rose.add(code)
            elif head in (b"x", b"z", b"X", b"Z"):
                code = line[1:].rstrip()
                if time >= start and (code in flop_of or code in clocks):
                    raise ValueError(f"{path}: unknown value at {time} ps on a flip-flop output or clock")
            elif head in (b"b", b"r", b"$", b"\n", b"B", b"R", b"s", b"S"):
                continue
            else:
                raise ValueError(f"{path}: unparsed line '{line[:40].decode(errors='replace')}'")
        else:
            close()

    clk_of = {name: code.encode() for name, code in clk_code.items()}
    gclk_of = {name: code.encode() for name, code in gclk_code.items()}
    return per_time, clk_of, gclk_of, root_code.encode(), steps


def loads(args):
    layout = power.Layout(args.netlist, args.clock, args.top)
    result = Kinds(layout, args.folder, args.clock_pins or args.folder, args.run)
    group, feeds, macros = clock_groups(layout)
    flops = {name for name, entry in layout.cells.items() if entry[3].startswith("sequential") and not SPARE.search(name)}
    gates = {name for name, entry in layout.cells.items() if entry[3] == "clock_gate" and not SPARE.search(name)}
    unclocked = sorted(name for name in flops if name not in group)
    if unclocked:
        raise ValueError(f"{len(unclocked)} flip-flops have no clock from {args.clock}, the first {unclocked[0]}")
    nested = sorted(gate for gate in gates if group.get(gate, ROOT) != ROOT)
    parents = {gate: group.get(gate, ROOT) for gate in gates}
    parents[ROOT] = None

    def above(gate):
        while gate is not None:
            yield gate
            gate = parents.get(gate)

    start, end = (int(value) for value in power.read(args.window).split())
    per_time, clk_of, gclk_of, root, steps = read_vcd(args.vcd, args.scope, args.clock, flops, gates, start, end)

    register = {name: register_of(name) for name in flops}
    members = collections.defaultdict(list)
    behind = collections.Counter()
    for name in flops:
        members[group[name]].append(name)
        for gate in above(group[name]):
            behind[gate] += 1
    registers = collections.defaultdict(list)
    for name in flops:
        registers[register[name]].append(name)
    edge_of = dict(gclk_of)
    edge_of[ROOT] = root

    gate_clocked = collections.Counter()
    gate_changed = collections.Counter()
    gate_changed_behind = collections.Counter()
    flop_clocked = collections.Counter()
    flop_changed = collections.Counter()
    register_clocked = collections.Counter()
    register_changed = collections.Counter()
    stray = collections.Counter()
    off_edge = 0
    registers_by_clock = collections.defaultdict(set)
    for name in flops:
        registers_by_clock[clk_of[name]].add(register[name])
    clock_rises = collections.Counter()
    for rose, changed in per_time:
        for code in rose:
            clock_rises[code] += 1
        for gate, code in edge_of.items():
            if code in rose:
                gate_clocked[gate] += 1
        clocked_registers = set()
        for code in rose:
            clocked_registers |= registers_by_clock.get(code, set())
        for name in clocked_registers:
            register_clocked[name] += 1
        changed_gates = set()
        changed_registers = set()
        for name in changed:
            if clk_of[name] not in rose:
                stray[name] += 1
                continue
            flop_changed[name] += 1
            changed_gates.add(group[name])
            changed_registers.add(register[name])
        for gate in changed_gates:
            if edge_of[gate] not in rose:
                off_edge += 1
            gate_changed[gate] += 1
        for gate in {upper for gate in changed_gates for upper in above(gate)}:
            gate_changed_behind[gate] += 1
        for name in changed_registers:
            register_changed[name] += 1
    for name in flops:
        flop_clocked[name] = clock_rises[clk_of[name]]
    cycles = clock_rises[root]
    expected = round((end - start) / (1000 * args.period_ns))
    if cycles != expected:
        raise ValueError(f"{args.vcd}: {cycles} rising edges of {args.clock} from {start} to {end} ps, where the window holds {expected}")
    if stray:
        first = next(iter(stray))
        raise ValueError(f"{sum(stray.values())} output changes of {len(stray)} flip-flops away from their clock edge, the first {first}")

    # Clock power of each group: its flops' clock pins and the buffers behind its gate. A buffer that
    # feeds only the gate's own flops follows their changes, one that also feeds a gate further down
    # follows the changes of every flop behind, and one that feeds a memory is needed on every cycle.
    pins = collections.Counter()
    own_tree = collections.Counter()
    shared_tree = collections.Counter()
    memory_tree = collections.Counter()
    for name, gate in group.items():
        entry = layout.cells[name]
        if entry[3] == "clock_gated":
            reached = feeds.get(name, set())
            if "macro" in reached:
                memory_tree[gate] += result.total[name]
            elif "gate" in reached:
                shared_tree[gate] += result.total[name]
            else:
                own_tree[gate] += result.total[name]
        elif name in flops:
            pins[gate] += result.clock_pin[name]

    gate_rows = []
    for gate in sorted(set(gates) | {ROOT}, key=lambda gate: (gate == ROOT, gate)):
        clocked = gate_clocked[gate]
        share = gate_changed[gate] / clocked if clocked else 0.0
        share_behind = gate_changed_behind[gate] / clocked if clocked else 0.0
        own = pins[gate] + own_tree[gate]
        bit_clocked = sum(flop_clocked[name] for name in members[gate])
        bit_share = sum(flop_changed[name] for name in members[gate]) / bit_clocked if bit_clocked else 0.0
        gate_rows.append({
            "gate": gate, "flops": len(members[gate]), "flops_behind": behind[gate], "memory_pins": macros[gate],
            "clocked": clocked, "changed": gate_changed[gate], "changed_behind": gate_changed_behind[gate],
            "changed_share": share, "changed_behind_share": share_behind, "bit_changed_share": bit_share,
            "clock_pins_w": pins[gate], "own_tree_w": own_tree[gate], "shared_tree_w": shared_tree[gate],
            "memory_tree_w": memory_tree[gate],
            "group_w": own + shared_tree[gate] + memory_tree[gate],
            "saving_w": own * (1 - share) + shared_tree[gate] * (1 - share_behind),
        })
    gate_rows.sort(key=lambda row: -row["saving_w"])

    register_rows = []
    for name, bits in registers.items():
        clocked = register_clocked[name]
        share = register_changed[name] / clocked if clocked else 0.0
        spent = 0.0
        for bit in bits:
            gate = group[bit]
            spent += result.clock_pin[bit] + own_tree[gate] / len(members[gate])
        bit_clocked = sum(flop_clocked[bit] for bit in bits)
        bit_changed = sum(flop_changed[bit] for bit in bits)
        gate_names = sorted({group[bit] for bit in bits})
        register_rows.append({
            "register": name, "bits": len(bits), "gates": len(gate_names), "gate": gate_names[0],
            "clocked": clocked, "changed": register_changed[name], "changed_share": share,
            "bit_clocked": bit_clocked, "bit_changed": bit_changed,
            "bit_changed_share": bit_changed / bit_clocked if bit_clocked else 0.0,
            "group_w": spent, "saving_w": spent * (1 - share),
        })
    register_rows.sort(key=lambda row: -row["saving_w"])

    def write(path, rows):
        with open(path + ".new", "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(list(rows[0]))
            for row in rows:
                writer.writerow([f"{value * 1000:.6f}" if key.endswith("_w") else f"{value:.4f}" if key.endswith("share") else value
                                 for key, value in row.items()])
        os.replace(path + ".new", path)

    gates_csv = args.gates_csv or os.path.join(args.folder, "gate_loads.csv")
    registers_csv = args.registers_csv or os.path.join(args.folder, "register_loads.csv")
    write(gates_csv, gate_rows)
    write(registers_csv, register_rows)

    def percent(value):
        return f"{100 * value:.1f}"

    total_spent = sum(row["group_w"] for row in gate_rows)
    total_saving = sum(row["saving_w"] for row in gate_rows)
    register_saving = sum(row["saving_w"] for row in register_rows)
    all_clocked = sum(flop_clocked.values())
    all_changed = sum(flop_changed.values())
    text = ["Loads that change nothing", "-------------------------", ""]
    text.append(
        f"Activity of the {args.run} run from {start} to {end} ps ({cycles} rising edges of {args.clock}) in a "
        f"simulation of the routed netlist with zero delay. A gate's cycle is a rising edge at its output. It "
        f"counts as changed when at least one of the gate's own flip-flops (those with no other gate between) "
        f"loads a value other than the one it holds, and as changed behind when any flip-flop behind the gate "
        f"does, through further gates too. The clock pin power of the flip-flops and the buffer power come "
        f"from the same run. The own tree holds the buffers that feed only the gate's own flip-flops, the "
        f"shared tree those that also feed further gates or memories. The saving bound is what a perfect "
        f"enable would save: the clock pins and the own tree on the cycles that changed nothing, and the "
        f"shared tree on the cycles on which nothing behind changed, except buffers that feed memories. The "
        f"free clock's group holds the ungated flip-flops' clock pins alone. A register takes its bits' clock "
        f"pins and their share of their gates' own tree by bit count, and counts as changed when any bit "
        f"changes."
    )
    text.append("")
    summary = [
        ["flip-flops", str(len(flops))], ["clock gates", str(len(gates))],
        ["gates behind another gate", str(len(nested))],
        ["changed cycles of a gate away from its own edge", str(off_edge)],
        ["flip-flop cycles clocked", str(all_clocked)], ["flip-flop cycles changed", str(all_changed)],
        ["share of clocked flip-flop cycles that changed", percent(all_changed / all_clocked if all_clocked else 0.0)],
        ["group power, all gates and the free clock (mW)", milliwatts(total_spent)],
        ["saving bound by gate (mW)", milliwatts(total_saving)],
        ["saving bound by register (mW)", milliwatts(register_saving)],
    ]
    text.append(power.rst_table("Summary", ["figure", "value"], summary))
    rows = [[row["gate"], row["flops"], row["flops_behind"], row["memory_pins"], row["clocked"], percent(row["changed_share"]),
             percent(row["changed_behind_share"]), percent(row["bit_changed_share"]), milliwatts(row["clock_pins_w"]),
             milliwatts(row["own_tree_w"]), milliwatts(row["shared_tree_w"] + row["memory_tree_w"]), milliwatts(row["saving_w"])]
            for row in gate_rows[:args.rows]]
    text.append(power.rst_table(f"Clock gates by possible saving, the first {min(args.rows, len(gate_rows))} of {len(gate_rows)}",
                          ["gate", "flops", "behind", "memory pins", "clocked", "changed %", "behind changed %", "bits changed %",
                           "clock pins (mW)", "own tree (mW)", "shared tree (mW)", "saving (mW)"], rows))
    rows = [[row["register"], row["bits"], row["gates"], row["clocked"], row["changed"], percent(row["changed_share"]),
             percent(row["bit_changed_share"]), milliwatts(row["group_w"]), milliwatts(row["saving_w"])]
            for row in register_rows[:args.rows]]
    text.append(power.rst_table(f"Registers by possible saving, the first {min(args.rows, len(register_rows))} of {len(register_rows)}",
                          ["register", "bits", "gates", "clocked", "changed", "changed %", "bits changed %", "power (mW)", "saving (mW)"], rows))
    rst = args.rst or os.path.join(args.folder, "loads.rst")
    with open(rst + ".new", "w") as handle:
        handle.write("\n".join(text))
    os.replace(rst + ".new", rst)
    print("\n".join(text[:5]))
    print(f"loads: {steps} time steps read, tables in {gates_csv}, {registers_csv} and {rst}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="standard-cell power by kind, and the clock power spent on loads that change nothing")
    commands = parser.add_subparsers(dest="command", required=True)

    split = commands.add_parser("kinds", help="power of each run by kind")
    split.add_argument("folder", help="RUN.power and RUN.instances of the power runs")
    split.add_argument("netlist", help="netlist of the layout that the power runs read")
    split.add_argument("--clock-pins", help="folder of RUN.clock_pins.power and .instances, by default the same")
    split.add_argument("--runs", nargs="+", default=list(RUNS))
    split.add_argument("--clock", default="clk")
    split.add_argument("--top")
    split.add_argument("--csv")
    split.add_argument("--rst")

    changed = commands.add_parser("loads", help="changed share of the loads of every clock gate and register")
    changed.add_argument("folder", help="RUN.power and RUN.instances of the power runs")
    changed.add_argument("netlist")
    changed.add_argument("vcd", help="value changes of the run, from the simulator, over at least the window")
    changed.add_argument("window", help="file with the window's start and end in ps")
    changed.add_argument("--clock-pins")
    changed.add_argument("--run", default="workload")
    changed.add_argument("--period-ns", type=float, default=0.901)
    changed.add_argument("--scope", default="tsu_tb.dut")
    changed.add_argument("--clock", default="clk")
    changed.add_argument("--top")
    changed.add_argument("--rows", type=int, default=40)
    changed.add_argument("--gates-csv")
    changed.add_argument("--registers-csv")
    changed.add_argument("--rst")

    args = parser.parse_args()
    try:
        return {"kinds": kinds, "loads": loads}[args.command](args)
    except (ValueError, netlist.NetlistError) as error:
        print(f"power_kinds: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
