#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import tempfile

CHECKER = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_floorplan.py")


def run(arguments):
    result = subprocess.run([sys.executable, CHECKER] + arguments, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def move_pin(text, name, x, dy=0):
    pattern = re.compile(r"(^    - " + re.escape(name) + r" \+ NET .*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \))", re.M | re.S)
    moved, count = pattern.subn(lambda match: match.group(1) + str(x if x is not None else match.group(2)) + " "
                                + str(int(match.group(3)) + dy) + match.group(4), text, count=1)
    if count != 1:
        raise SystemExit(f"test_check_floorplan: pin {name} not found")
    return moved


def edit_component(text, name, change):
    pattern = re.compile(r"^(    - " + re.escape(name) + r" )(\S+) \+ (\w+) \( (-?\d+) (-?\d+) \) (\S+) ;$", re.M)
    match = pattern.search(text)
    if not match:
        raise SystemExit(f"test_check_floorplan: component {name} not found")
    master, status, x, y, orient = change(match.group(2), match.group(3), int(match.group(4)), int(match.group(5)), match.group(6))
    return text[:match.start()] + f"{match.group(1)}{master} + {status} ( {x} {y} ) {orient} ;" + text[match.end():]


def main():
    parser = argparse.ArgumentParser(description="the floorplan check must fail on bad inputs")
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--scan-layout")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", required=True, nargs="+")
    arguments = parser.parse_args()

    with open(arguments.placed) as text:
        placed = text.read()
    with open(arguments.chains) as text:
        chains = text.read()
    with open(arguments.spares) as text:
        spares = text.read()
    die_x = int(re.search(r"DIEAREA \( -?\d+ -?\d+ \) \( (\d+) ", placed).group(1))

    with tempfile.TemporaryDirectory() as folder:
        def write(name, content):
            path = os.path.join(folder, name)
            with open(path, "w") as out:
                out.write(content)
            return path

        def arguments_with(placed_path=arguments.placed, chains_path=arguments.chains, settings_path=arguments.settings,
                           spares_path=arguments.spares):
            scan = ["--scan-layout", arguments.scan_layout] if arguments.scan_layout else []
            return ["--floorplan", arguments.floorplan, "--spares", spares_path, "--placed", placed_path,
                    "--chains", chains_path] + scan + ["--settings", settings_path, "--lef"] + arguments.lef

        lines = chains.split("\n")
        second = lines.index(next(line for line in lines if line.startswith("chain 1 ")))
        unbalanced = "\n".join(lines[:1] + lines[2:second + 1] + lines[1:2] + lines[second + 1:])
        polarity, first = lines[1].split()
        other = "true" if polarity == "inverted" else "inverted"
        flipped = "\n".join(lines[:1] + [f"  {other} {first}"] + lines[2:])
        with open(arguments.settings) as text:
            settings = text.read()

        # A standard cell is taken east of the die by more than the reach, which no spare plan covers.
        reach = float(re.search(r"^SPARE_REACH = (\S+)$", settings, re.M).group(1))
        dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", placed).group(1))
        cell = re.search(r"^    - (u_\S+) \S+ \+ PLACED ", placed, re.M).group(1)
        far = edit_component(placed, cell, lambda master, status, x, y, orient: (master, status, die_x + round((reach + 10) * dbu), y, orient))

        cases = [
            ("good inputs", arguments_with(), 0, "pass"),
            ("west pin moved east", arguments_with(placed_path=write("moved.def", move_pin(placed, "pos_valid", die_x))), 1, "pos_valid"),
            ("west pin moved along its edge", arguments_with(placed_path=write("along.def", move_pin(placed, "pos_valid", None, 96))), 1, "pin table"),
            ("outline not the fixed one", arguments_with(settings_path=write("outline.mk", settings.replace("DIE_AREA = 0 0 279.234 181.44", "DIE_AREA = 0 0 283.554 181.44"))), 1, "DIE_AREA"),
            ("missing chain file", arguments_with(chains_path=os.path.join(folder, "none.txt")), 1, "No such file"),
            ("unparsed DEF line", arguments_with(placed_path=write("garbage.def", placed.replace("\nPINS ", "\nGARBAGE here ;\nPINS ", 1))), 1, "unparsed"),
            ("unbalanced chains", arguments_with(chains_path=write("chains.txt", unbalanced)), 1, "chain"),
            ("stage polarity flipped", arguments_with(chains_path=write("flipped.txt", flipped)), 1, "polarities"),
            ("keep-out moved", arguments_with(settings_path=write("settings.mk", settings.replace("KEEPOUT_CENTER = 0.40 0.55", "KEEPOUT_CENTER = 0.50 0.55"))), 1, "KEEPOUT_CENTER"),
            ("spare moved by placement", arguments_with(placed_path=write("spare_moved.def", edit_component(
                placed, "spare_05_nand", lambda master, status, x, y, orient: (master, status, x + 540, y, orient)))), 1, "spare cells changed"),
            ("spare resized by repair", arguments_with(placed_path=write("spare_resized.def", edit_component(
                placed, "spare_05_nand", lambda master, status, x, y, orient: ("NAND2x2_ASAP7_75t_R", status, x, y, orient)))), 1, "NAND2x2_ASAP7_75t_R"),
            ("spare removed by placement", arguments_with(placed_path=write("spare_removed.def", re.sub(
                r"^    - spare_05_xor .*\n", "", placed, count=1, flags=re.M))), 1, "spare cells missing"),
            ("spare not fixed", arguments_with(spares_path=write("spare_placed.def", edit_component(
                spares, "spare_05_nand", lambda master, status, x, y, orient: (master, "PLACED", x, y, orient)))), 1, "not FIXED"),
            ("cluster short of a cell", arguments_with(spares_path=write("spare_short.def", re.sub(
                r"^    - spare_05_xor .*\n", "", spares, count=1, flags=re.M))), 1, "mix of SPARE_CELLS"),
            ("cell beyond the spares' reach", arguments_with(placed_path=write("far.def", far)), 1, f"more than {reach:g} um from a spare"),
        ]
        failed = 0
        for title, case, wanted, text in cases:
            code, output = run(case)
            good = code == wanted and text in output
            failed += not good
            lines = output.strip().splitlines() or [""]
            shown = next((line for line in lines if "FAIL" in line), lines[-1])
            print(f"{'ok  ' if good else 'FAIL'} {title}: exit {code}; {shown}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
