#!/usr/bin/env python3
import pathlib
import subprocess
import sys
import tempfile

CHECK = pathlib.Path(__file__).with_name("stamp_check.py")

# name, stage, line of the listing to drop, text that the failure must print
CASES = [
    ("sourced script left out", "cts", "input flow/report_clock.tcl", "sources flow/report_clock.tcl"),
    ("setting left out", "cts", "setting HOLD_MARGIN", "reads HOLD_MARGIN"),
    ("file of a setting left out", "floorplan", "input {PIN_TABLE}", "names flow/pins.csv"),
    ("file that the constraints source left out", "final_func", "input /opt/signoff/sdc.tcl", "sources /opt/signoff/sdc.tcl"),
    ("synthesis script left out", "synth", "input tools/synth.tcl", "names tools/synth.tcl"),
    ("setting of the synthesis recipe left out", "synth", "setting NUM_CORES", "reads $(NUM_CORES)"),
    ("python step left out", "feed_points", "input flow/feed_points.py", "names flow/feed_points.py"),
    ("setting of a python step left out", "feed_points", "setting BUMP_PITCH", "reads $(BUMP_PITCH)"),
    ("setting of the equivalence reference left out", "equiv", "setting SCAN_OUTPUT", "reads $(SCAN_OUTPUT)"),
]


def stages(lines):
    """Line numbers of each stage's part of the listing."""
    found, stage = {}, None
    for number, line in enumerate(lines):
        if line.startswith("stage "):
            stage = line.split()[1]
        found.setdefault(stage, []).append(number)
    return found


def main():
    if len(sys.argv) < 3:
        print("usage: test_stamp_check.py LISTING STAMP_CHECK_ARGUMENTS...")
        return 1
    listing, rest = pathlib.Path(sys.argv[1]), sys.argv[2:]
    lines = listing.read_text().splitlines()
    settings = {line.split()[1]: line.split(None, 2)[2] if len(line.split()) > 2 else "" for line in lines if line.startswith("setting ")}
    parts = stages(lines)
    failed = 0
    for name, stage, drop, text in CASES:
        drop = drop.format(**settings)
        numbers = [number for number in parts.get(stage, []) if lines[number] == drop or lines[number].startswith(drop + " ")]
        if len(numbers) != 1:
            print(f"FAIL {name}: stage {stage} has no line '{drop}'")
            failed += 1
            continue
        kept = [line for number, line in enumerate(lines) if number != numbers[0]]
        failed += not run_case(name, [str(listing)] + rest, listing, kept, text)

    # make's database cut before its rules
    if "--database" not in rest[:-1]:
        print("FAIL database cut short: no --database among the arguments")
        return 1
    database = pathlib.Path(rest[rest.index("--database") + 1])
    kept = database.read_text().split("\n# Files\n")[0].splitlines()
    failed += not run_case("database cut short", [str(listing)] + rest, database, kept, "no section '# Files'")
    return 1 if failed else 0


def run_case(name, arguments, original, kept, text):
    """Runs the check with the original file replaced by the kept lines, which it must refuse with the text."""
    with tempfile.NamedTemporaryFile("w", suffix=".txt") as bad:
        bad.write("\n".join(kept) + "\n")
        bad.flush()
        arguments = [bad.name if argument == str(original) else argument for argument in arguments]
        result = subprocess.run([sys.executable, str(CHECK)] + arguments, capture_output=True, text=True)
    good = result.returncode == 1 and text in result.stdout
    shown = next((line for line in result.stdout.splitlines() if text in line), result.stdout.strip().splitlines()[-1:])
    print(f"{'ok  ' if good else 'FAIL'} {name}: exit {result.returncode}; {shown}")
    return good


if __name__ == "__main__":
    sys.exit(main())
