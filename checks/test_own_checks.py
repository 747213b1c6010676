#!/usr/bin/env python3
import os
import pathlib
import subprocess
import sys
import tempfile

CHECK = pathlib.Path(__file__).with_name("own_checks.py")
TARGETS = ["check-slvt", "check-power", "check-spares"]

# Stands in for make: fails for each TARGET:GRADE in $FAIL.
MAKE = """#!/bin/sh
for word in "$@"; do
  case "$word" in
    GRADE=*) grade=${word#GRADE=} ;;
    -*) ;;
    *) target=$word ;;
  esac
done
case " $FAIL " in
  *" $target:$grade "*) exit 1 ;;
esac
exit 0
"""

# name, configuration, failing TARGET:GRADE, pending rows, release, exit code wanted
CASES = [
    ("all pass", "tsu", "", "", False, 0),
    ("failure with no row", "tsu", "check-slvt:tsu", "", False, 1),
    ("failure on the pending list", "tsu_1250", "check-slvt:tsu_1250", "tsu_1250.slvt_share  SLVT swaps still being sized\n", False, 0),
    ("the other grade's row", "tsu", "check-slvt:tsu", "tsu_1250.slvt_share  SLVT swaps still being sized\n", False, 1),
    ("row that no longer fails", "tsu_1250", "", "tsu_1250.slvt_share  SLVT swaps still being sized\n", False, 1),
    ("open row at a release", "tsu_1250", "check-slvt:tsu_1250", "tsu_1250.slvt_share  SLVT swaps still being sized\n", True, 1),
    ("row with a pattern", "tsu_1250", "check-power:tsu_1250", "tsu_1250.*  the grade is being closed\n", False, 0),
    ("row without a configuration", "tsu", "", "slvt_share  an old row\n", False, 1),
    ("row of an unknown check", "tsu", "", "tsu.slvt  a misspelt row\n", False, 1),
    ("rows of the sign-off left alone", "tsu", "", "tsu_1250:slack:setup/func/SS  closing\n", False, 0),
    ("spare cells on the pending list", "tsu", "check-spares:tsu", "tsu.spare_cells  clusters still being spread\n", False, 0),
    ("spare cells failing with no row", "tsu", "check-spares:tsu", "", False, 1),
]


def run(case, folder):
    name, config, fail, pending, release, wanted = case
    make = folder / "make"
    make.write_text(MAKE)
    make.chmod(0o755)
    (folder / "pending").write_text(pending)
    command = [sys.executable, str(CHECK), "--config", config, "--pending", str(folder / "pending"), "--make", str(make)]
    result = subprocess.run(command + (["--release"] if release else []) + TARGETS, capture_output=True, text=True,
                            env=os.environ | {"FAIL": fail})
    lines = (result.stdout + result.stderr).strip().splitlines() or [""]
    shown = next((line for line in lines if not line.startswith("PASS")), lines[-1])
    good = result.returncode == wanted
    print(f"{'ok  ' if good else 'BAD '} {name}: exit {result.returncode}; {shown}")
    return good


def main():
    results = []
    for case in CASES:
        with tempfile.TemporaryDirectory() as folder:
            results.append(run(case, pathlib.Path(folder)))
    if not all(results):
        print("test_own_checks: FAIL")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
