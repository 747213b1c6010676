#!/usr/bin/env python3
import argparse
import collections
import csv
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist

RUNS = ("workload", "mono", "idle")
DRAIN_CYCLES = 40
LEAST_CYCLES = 1000
LEAST_ANNOTATED = 0.95


def read(path):
    if not os.path.isfile(path):
        raise ValueError(f"missing input {path}")
    with open(path, errors="replace") as handle:
        return handle.read()


def window(args):
    """measurement window of one bench run, from its own log, in ps"""
    text = read(args.log)
    if "BENCH PASS" not in text or "BENCH FAIL" in text:
        raise ValueError(f"{args.log}: the bench run did not pass")
    period = args.period_ns
    if args.run == "idle":
        found = re.findall(r"idle window ([\d.]+) to ([\d.]+) ns", text)
        if not found:
            raise ValueError(f"{args.log}: no idle window")
        start, end = (float(value) for value in found[-1])
        begin = start
    else:
        found = re.findall(rf"case {args.run} passed in \d+ cycles, window ([\d.]+) to ([\d.]+) ns", text)
        if not found:
            raise ValueError(f"{args.log}: case {args.run} did not pass")
        start, end = (float(value) for value in found[-1])
        end -= DRAIN_CYCLES * period
        begin = start + args.skip * period
    finish = min(begin + args.cycles * period, end)
    cycles = (finish - begin) / period
    if cycles < LEAST_CYCLES:
        raise ValueError(f"{args.log}: only {cycles:.0f} cycles to measure after the pipeline fills")
    print(f"{round(begin * 1000)} {round(finish * 1000)}")
    return 0


def report(path):
    text = read(path)
    values = dict(re.findall(r"^(\w+) (.+)$", text, re.M))
    for key in ("cells_w", "cell_pins"):
        if key not in values:
            raise ValueError(f"{path}: no {key}")
    return values


def measured(folder):
    """standard-cell power of every run, each with most of its cell pins annotated"""
    figures = {}
    for run in RUNS:
        values = report(os.path.join(folder, f"{run}.power"))
        log = read(os.path.join(folder, f"{run}.power.log"))
        found = re.findall(r"Annotated (\d+) pin activities", log)
        annotated = int(found[-1]) if found else 0
        pins = int(values["cell_pins"])
        if pins == 0 or annotated < LEAST_ANNOTATED * pins:
            raise ValueError(f"{run}: activity for {annotated} of {pins} cell pins")
        figures[run] = float(values["cells_w"])
        print(f"{run:9s} {figures[run] * 1000:9.3f} mW  ({annotated} of {pins} pins annotated, wires {values.get('wires', '?')})")
    if figures["workload"] <= 0:
        raise ValueError("stereo full load shows no power")
    return figures


def figures(args):
    values = measured(args.folder)
    for run in RUNS[1:]:
        print(f"power_{run}_pct {100 * values[run] / values['workload']:.2f}")
    return 0


def judge(args):
    figures = measured(args.folder)
    idle = 100 * figures["idle"] / figures["workload"]
    mono = 100 * figures["mono"] / figures["workload"]
    print(f"power_idle_pct {idle:.2f}")
    print(f"power_mono_pct {mono:.2f}")
    failed = []
    if idle > args.idle_max:
        failed.append(f"idle is {idle:.2f}% of stereo full load, above {args.idle_max}%")
    if mono > args.mono_max:
        failed.append(f"mono is {mono:.2f}% of stereo full load, above {args.mono_max}%")
    for line in failed:
        print(f"power: FAIL, {line}")
    if failed:
        return 1
    print("power: pass")
    return 0


# breakdown by class and unit

FLOP = re.compile(r"(DFF|SDF|ASYNC_DFF|DHL|DLL)\w*_ASAP7_75t_\w+$")
GATE = re.compile(r"ICG\w*_ASAP7_75t_\w+$")
BUFFER = re.compile(r"(BUF|INV|HB\d|CKINV|CKBUF)\w*_ASAP7_75t_\w+$")
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")
MACRO = re.compile(r"fakeram|fakeregfile")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
SYNTHESIZED = re.compile(r"_\d+_$")

CLASSES = ("clock_root", "clock_gated", "clock_gate", "sequential_free", "sequential_gated", "combinational")
GROUPS = {
    "clock tree": ("clock_root", "clock_gated", "clock_gate"),
    "sequential": ("sequential_free", "sequential_gated"),
    "combinational": ("combinational",),
}
LANE_UNITS = ("u_xform", "u_recip", "u_project", "u_tvc", "u_setup", "u_planes")
TOP_UNITS = ("u_ingress", "u_pos_buffer", "u_dispatch", "u_config", "u_plane_cache", "u_tri_out")
LANE_REST = "(rest)"
TOP_GLUE = "top glue"
CLOCK_ROOT = "clock root"
SUM_TOLERANCE = 0.001
FIELDS = ("internal", "switching", "leakage", "total")


def is_output(pin):
    return pin in OUTPUTS or pin.endswith("_out") or pin.startswith("rdata")


def read_instances(path):
    """power of every leaf instance in W, keyed by name"""
    text = read(path)
    lines = text.splitlines()
    if not lines or lines[0].split("\t")[:2] != ["instance", "master"]:
        raise ValueError(f"{path}: no instance table")
    table = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            figures = tuple(float(value) for value in fields[2:])
        except ValueError:
            raise ValueError(f"{path}:{number}: unparsed line '{line[:80]}'") from None
        table[fields[0].replace("\\", "")] = (fields[1], figures)
    if not table:
        raise ValueError(f"{path}: no instances")
    return table


def named_unit(levels):
    """unit of a cell from its synthesized name, None for cells the layout added"""
    if len(levels) >= 3 and levels[0].startswith("g_lane[") and levels[1] == "u_lane":
        lane = f"{levels[0]}.u_lane"
        if len(levels) >= 4 and levels[2] in LANE_UNITS:
            return f"{lane}.{levels[2]}"
        return f"{lane} {LANE_REST}"
    if len(levels) >= 2 and levels[0] in TOP_UNITS:
        return levels[0]
    if len(levels) >= 2 or SYNTHESIZED.match(levels[0]):
        return TOP_GLUE
    return None


def common_unit(units):
    """one unit for a set of sink units: the unit, the lane's rest, or the clock root"""
    units = {unit for unit in units if unit is not None}
    if not units:
        return None
    if len(units) == 1:
        return next(iter(units))
    lanes = {unit.split(".u_lane")[0] for unit in units if unit.startswith("g_lane[")}
    if len(lanes) == 1 and all(unit.startswith("g_lane[") for unit in units):
        return f"{next(iter(lanes))}.u_lane {LANE_REST}"
    return CLOCK_ROOT


class Layout:
    """class and unit of every cell of the layout netlist"""

    def __init__(self, path, clock, top=None):
        design = netlist.load(path, top, leaf_patterns=[MACRO.pattern])
        self.cells = {}
        drivers = {}
        sinks = collections.defaultdict(list)
        for cell, name, pins, _ in design.leaves:
            self.cells[name] = [cell, pins, netlist.split_path(name), None, None]
            for pin, numbers in pins.items():
                for number in numbers:
                    net = design.find(number)
                    if is_output(pin):
                        drivers[net] = name
                    else:
                        sinks[net].append((name, pin))
        if clock not in design.ports:
            raise ValueError(f"{path}: no clock port {clock}")
        self.design = design
        self.drivers = drivers
        self.sinks = sinks
        self.clock_net = design.find(design.ports[clock][1])
        output = self.output

        # clock network from the port through buffers and gates
        clock_nets = {}
        pending = [(self.clock_net, False)]
        while pending:
            net, gated = pending.pop()
            if net in clock_nets:
                continue
            clock_nets[net] = gated
            for name, pin in sinks.get(net, ()):
                entry = self.cells[name]
                if GATE.match(entry[0]) and pin == "CLK":
                    entry[3] = "clock_gate"
                    after = output(name)
                    if after is not None:
                        pending.append((after, True))
                elif BUFFER.match(entry[0]) and pin == "A":
                    entry[3] = "clock_gated" if gated else "clock_root"
                    after = output(name)
                    if after is not None:
                        pending.append((after, gated))

        for entry in self.cells.values():
            cell, pins = entry[0], entry[1]
            entry[4] = named_unit(entry[2])
            if entry[3] is not None:
                continue
            if MACRO.search(cell):
                entry[3] = "macro"
            elif PHYSICAL.match(cell):
                entry[3] = "physical"
            elif FLOP.match(cell):
                clock_pin = pins.get("CLK", [])
                gated = len(clock_pin) == 1 and clock_nets.get(design.find(clock_pin[0]), False)
                entry[3] = "sequential_gated" if gated else "sequential_free"
            else:
                entry[3] = "combinational"

        # clock buffers the layout added go with the units of their sinks
        reach = {}

        def net_units(net):
            if net in reach:
                return reach[net]
            reach[net] = set()
            units = set()
            for name, pin in sinks.get(net, ()):
                entry = self.cells[name]
                if entry[3] in ("clock_root", "clock_gated") and pin == "A" and entry[4] is None:
                    after = output(name)
                    units |= net_units(after) if after is not None else set()
                else:
                    units.add(entry[4])
            reach[net] = {unit for unit in units if unit is not None}
            return reach[net]

        for name, entry in self.cells.items():
            if entry[4] is None and entry[3] in ("clock_root", "clock_gated"):
                after = output(name)
                entry[4] = common_unit(net_units(after) if after is not None else set()) or CLOCK_ROOT

        # other added cells take the unit of their driver, or else of the cells they feed
        def inputs(name):
            for pin, numbers in sorted(self.cells[name][1].items()):
                if not is_output(pin) and len(numbers) == 1:
                    yield design.find(numbers[0])

        open_cells = [name for name, entry in self.cells.items() if entry[4] is None and entry[3] != "physical"]
        waiting = collections.deque(open_cells)
        while waiting:
            name = waiting.popleft()
            entry = self.cells[name]
            if entry[4] is not None:
                continue
            for net in inputs(name):
                driver = drivers.get(net)
                if driver is not None and self.cells[driver][4] is not None:
                    entry[4] = self.cells[driver][4]
                    after = output(name)
                    waiting.extend(sink for sink, _ in sinks.get(after, ()) if self.cells[sink][4] is None)
                    break

        changed = True
        while changed:
            changed = False
            for name in open_cells:
                entry = self.cells[name]
                if entry[4] is not None:
                    continue
                after = output(name)
                fed = [self.cells[sink][4] for sink, _ in sinks.get(after, ())]
                if fed and all(unit is not None for unit in fed):
                    entry[4] = common_unit(fed)
                    changed = True

        for entry in self.cells.values():
            if entry[4] in (None, CLOCK_ROOT) and not entry[3].startswith("clock"):
                entry[4] = TOP_GLUE

        self.added = sum(1 for entry in self.cells.values() if named_unit(entry[2]) is None and entry[3] != "physical")

    def output(self, name):
        for pin, numbers in self.cells[name][1].items():
            if is_output(pin) and len(numbers) == 1:
                return self.design.find(numbers[0])
        return None


def unit_order(units):
    def key(unit):
        if unit.startswith("g_lane["):
            lane, _, rest = unit.partition(".u_lane")
            inner = rest.lstrip(".")
            position = LANE_UNITS.index(inner) if inner in LANE_UNITS else len(LANE_UNITS)
            return (0, lane, position)
        if unit in TOP_UNITS:
            return (1, "", TOP_UNITS.index(unit))
        return (2, "", (TOP_GLUE, CLOCK_ROOT).index(unit) if unit in (TOP_GLUE, CLOCK_ROOT) else 9)
    return sorted(units, key=key)


def rst_table(title, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "~" * len(title), "", rule]
    lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
    lines.append(rule)
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines += [rule, ""]
    return "\n".join(lines)


def milliwatts(value):
    return f"{value * 1000:.3f}"


def breakdown(args):
    layout = Layout(args.netlist, args.clock, args.top)
    sums = {}
    macros = {}
    counts = collections.Counter()
    headers = {}
    leakage = collections.defaultdict(lambda: collections.Counter())
    flavour_cells = collections.Counter()
    for run in RUNS:
        values = report(os.path.join(args.folder, f"{run}.power"))
        table = read_instances(os.path.join(args.folder, f"{run}.instances"))
        unknown = [name for name in table if name not in layout.cells]
        if unknown:
            raise ValueError(f"{run}: {len(unknown)} instances not in {args.netlist}, the first {unknown[0]}")
        missing = [name for name, entry in layout.cells.items() if name not in table and entry[3] != "physical"]
        if missing:
            raise ValueError(f"{run}: no power for {len(missing)} instances of {args.netlist}, the first {missing[0]}")
        total = collections.defaultdict(lambda: [0.0] * 4)
        cells = 0.0
        for name, (master, figures) in table.items():
            cell, _, _, kind, unit = layout.cells[name]
            if master != cell:
                raise ValueError(f"{run}: {name} is {master} in the power table and {cell} in {args.netlist}")
            if kind == "macro":
                macros[(run, unit, name)] = figures
                continue
            cells += figures[3]
            flavour = FLAVOUR.search(master)
            if flavour is None:
                raise ValueError(f"{run}: {name} is {master}, of no threshold voltage that the report knows")
            leakage[run][flavour.group(1)] += figures[2]
            if run == RUNS[0]:
                flavour_cells[flavour.group(1)] += 1
            if kind == "physical":
                continue
            entry = total[(unit, kind)]
            for index in range(4):
                entry[index] += figures[index]
            if run == RUNS[0]:
                counts[(unit, kind)] += 1
        expected = float(values["cells_w"])
        if abs(cells - expected) > SUM_TOLERANCE * max(abs(expected), 1e-12):
            raise ValueError(f"{run}: instances add up to {cells * 1000:.4f} mW, the design to {expected * 1000:.4f} mW")
        sums[run] = total
        headers[run] = values
        if args.cells:
            with open(f"{args.cells}.{run}.tsv", "w") as handle:
                handle.write("instance\tmaster\tunit\tclass\ttotal_w\n")
                for name, (master, figures) in table.items():
                    entry = layout.cells[name]
                    handle.write(f"{name}\t{master}\t{entry[4]}\t{entry[3]}\t{figures[3]!r}\n")
        window = os.path.join(args.folder, f"{run}.window")
        if os.path.isfile(window):
            start, end = (int(value) for value in read(window).split())
            values["window"] = f"{start / 1000:.3f} to {end / 1000:.3f} ns, {(end - start) / 1000 / args.period_ns:.0f} cycles"

    units = unit_order({unit for total in sums.values() for unit, _ in total} | {unit for _, unit, _ in macros})
    rows = []
    for run in RUNS:
        for unit in units:
            for kind in CLASSES:
                figures = sums[run].get((unit, kind))
                if figures is None:
                    continue
                rows.append([run, unit, kind, "", counts[(unit, kind)]] + [f"{value * 1000:.6f}" for value in figures])
        for (macro_run, unit, name), figures in sorted(macros.items()):
            if macro_run == run:
                rows.append([run, unit, "macro", name, 1] + [f"{value * 1000:.6f}" for value in figures])

    output = args.csv or os.path.join(args.folder, "breakdown.csv")
    with open(output + ".new", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["run", "unit", "class", "instance", "cells"] + [f"{field}_mw" for field in FIELDS])
        writer.writerows(rows)
    os.replace(output + ".new", output)

    def group_total(run, unit, group):
        return sum(sums[run].get((unit, kind), [0.0] * 4)[3] for kind in GROUPS[group])

    def run_total(run, kinds=CLASSES):
        return sum(figures[3] for (unit, kind), figures in sums[run].items() if kind in kinds)

    # tables, the short ones also on the console
    text = []
    shown = []
    sources = [[run, headers[run].get("design", "?"), headers[run].get("wires", "?"), headers[run].get("window", "?")] for run in RUNS]
    text.append(rst_table("Sources", ["run", "layout", "wires", "activity window"], sources))
    shown.append(text[-1])

    stereo = run_total("workload")
    rows = []
    for run in RUNS:
        total = run_total(run)
        row = [run]
        for group, kinds in GROUPS.items():
            row.append(milliwatts(run_total(run, kinds)))
        row += [milliwatts(total), f"{100 * total / stereo:.2f}" if stereo > 0 else "-"]
        rows.append(row)
    text.append(rst_table("Standard cells by class (mW)", ["run"] + list(GROUPS) + ["total", "% of stereo"], rows))
    shown.append(text[-1])

    rows = []
    for run in RUNS:
        rows.append([run] + [milliwatts(run_total(run, (kind,))) for kind in CLASSES])
    text.append(rst_table("Clock tree and registers (mW)", ["run"] + list(CLASSES), rows))
    shown.append(text[-1])

    # the power tool's own groups, where the report gives them
    rows = []
    keys = {"clock tree": "clock_w", "sequential": "sequential_w", "combinational": "combinational_w"}
    for run in RUNS:
        if all(key in headers[run] for key in keys.values()):
            rows.append([run] + [milliwatts(float(headers[run][keys[group]])) for group in GROUPS])
    if rows:
        text.append(rst_table("The power tool's own groups (mW)", ["run"] + list(GROUPS), rows))
        shown.append(text[-1])

    for run in RUNS:
        rows = []
        lane_sums = collections.defaultdict(lambda: [0.0] * 4)
        for unit in units:
            figures = [group_total(run, unit, group) for group in GROUPS]
            if unit.startswith("g_lane["):
                lane = unit.split(" ")[0].split(".u_lane")[0] + ".u_lane"
                for index, value in enumerate(figures):
                    lane_sums[lane][index] += value
                lane_sums[lane][3] += sum(figures)
            rows.append([unit] + [milliwatts(value) for value in figures] + [milliwatts(sum(figures))])
        for lane, figures in sorted(lane_sums.items()):
            rows.append([f"{lane} total"] + [milliwatts(value) for value in figures])
        text.append(rst_table(f"Units, {run} (mW)", ["unit"] + list(GROUPS) + ["total"], rows))

    rows = []
    for unit in units:
        figures = [sums[run].get((unit, kind), [0.0] * 4)[3] for run in RUNS[:2] for kind in GROUPS["clock tree"]]
        if any(figures):
            rows.append([unit] + [milliwatts(value) for value in figures])
    header = ["unit"] + [f"{run} {kind.replace('clock_', '')}" for run in RUNS[:2] for kind in GROUPS["clock tree"]]
    text.append(rst_table("Clock tree by unit: ungated buffers, gated buffers, gates (mW)", header, rows))

    # a unit's share of the mono ratio above one half is what mono spends beyond half of stereo
    rows = []
    for unit in units:
        figures = [sum(group_total(run, unit, group) for group in GROUPS) for run in RUNS]
        ratio = f"{100 * figures[1] / figures[0]:.1f}" if figures[0] > 0 else "-"
        rows.append([unit] + [milliwatts(value) for value in figures] + [ratio, milliwatts(figures[1] - figures[0] / 2)])
    lanes = sorted({unit.split(".u_lane")[0] for unit in units if unit.startswith("g_lane[")})
    for lane in lanes + ["g_lane[*]"]:
        prefix = lane.replace("[*]", "[")
        figures = [sum(group_total(run, unit, group) for unit in units if unit.startswith(prefix) for group in GROUPS) for run in RUNS]
        ratio = f"{100 * figures[1] / figures[0]:.1f}" if figures[0] > 0 else "-"
        rows.append([f"{lane}.u_lane total"] + [milliwatts(value) for value in figures] + [ratio, milliwatts(figures[1] - figures[0] / 2)])
    figures = [run_total(run) for run in RUNS]
    rows.append(["total"] + [milliwatts(value) for value in figures] + [f"{100 * figures[1] / stereo:.1f}" if stereo > 0 else "-",
                                                                        milliwatts(figures[1] - figures[0] / 2)])
    text.append(rst_table("Units in every run (mW)", ["unit"] + list(RUNS) + ["mono % of stereo", "mono - stereo / 2"], rows))
    shown.append(text[-1])

    rows = []
    for run in RUNS:
        total = sum(leakage[run].values())
        rows.append([run] + [f"{leakage[run][flavour] * 1e6:.1f}" for flavour in FLAVOURS] + [f"{total * 1e6:.1f}"])
    rows.append(["cells"] + [str(flavour_cells[flavour]) for flavour in FLAVOURS] + [str(sum(flavour_cells.values()))])
    text.append(rst_table("Standard-cell leakage by threshold voltage, fill and decap included (uW)", ["run"] + list(FLAVOURS.values()) + ["total"], rows))
    shown.append(text[-1])

    rows = []
    for unit, name in sorted({(unit, name) for _, unit, name in macros}):
        rows.append([name] + [milliwatts(macros.get((run, unit, name), [0.0] * 4)[3]) for run in RUNS])
    rows.append(["total"] + [milliwatts(sum(figures[3] for (macro_run, _, _), figures in macros.items() if macro_run == run)) for run in RUNS])
    text.append(rst_table("SRAM macros, typical-only models, estimates (mW)", ["macro"] + list(RUNS), rows))

    report_text = "\n".join(text)
    rst = args.rst or os.path.join(args.folder, "breakdown.rst")
    with open(rst + ".new", "w") as handle:
        handle.write(report_text)
    os.replace(rst + ".new", rst)
    print("\n".join(shown))
    print(f"breakdown: {layout.added} cells added by the layout placed by connection, tables in {output} and {rst}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="standard-cell power of the idle and mono runs against stereo full load")
    commands = parser.add_subparsers(dest="command", required=True)

    measure = commands.add_parser("window", help="window of a run, from its log")
    measure.add_argument("log")
    measure.add_argument("run", choices=RUNS)
    measure.add_argument("--period-ns", type=float, default=0.901)
    measure.add_argument("--skip", type=int, default=500, help="cycles for the pipeline to fill")
    measure.add_argument("--cycles", type=int, default=2000)

    ratios = commands.add_parser("judge", help="ratios of the three runs")
    ratios.add_argument("folder")
    ratios.add_argument("--idle-max", type=float, default=15.0)
    ratios.add_argument("--mono-max", type=float, default=60.0)

    shown = commands.add_parser("figures", help="power of the three runs, with no limits")
    shown.add_argument("folder")

    split = commands.add_parser("breakdown", help="power of the three runs by class and unit")
    split.add_argument("folder")
    split.add_argument("netlist", help="netlist of the layout that the power runs read")
    split.add_argument("--clock", default="clk")
    split.add_argument("--top")
    split.add_argument("--period-ns", type=float, default=0.901)
    split.add_argument("--csv", help="table of every unit and class, by default breakdown.csv in the folder")
    split.add_argument("--rst", help="the same as tables in reStructuredText, by default breakdown.rst in the folder")
    split.add_argument("--cells", help="also write the unit and class of every cell to CELLS.RUN.tsv")

    args = parser.parse_args()
    commands_run = {"window": window, "judge": judge, "figures": figures, "breakdown": breakdown}
    try:
        return commands_run[args.command](args)
    except (ValueError, netlist.NetlistError) as error:
        print(f"power: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
