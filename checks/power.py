#!/usr/bin/env python3
import argparse
import os
import re
import sys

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


def judge(args):
    figures = {}
    for run in RUNS:
        values = report(os.path.join(args.folder, f"{run}.power"))
        log = read(os.path.join(args.folder, f"{run}.power.log"))
        found = re.findall(r"Annotated (\d+) pin activities", log)
        annotated = int(found[-1]) if found else 0
        pins = int(values["cell_pins"])
        if pins == 0 or annotated < LEAST_ANNOTATED * pins:
            raise ValueError(f"{run}: activity for {annotated} of {pins} cell pins")
        figures[run] = float(values["cells_w"])
        print(f"{run:9s} {figures[run] * 1000:9.3f} mW  ({annotated} of {pins} pins annotated, wires {values.get('wires', '?')})")
    if figures["workload"] <= 0:
        raise ValueError("stereo full load shows no power")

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

    args = parser.parse_args()
    try:
        return window(args) if args.command == "window" else judge(args)
    except ValueError as error:
        print(f"power: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
