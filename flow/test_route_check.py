#!/usr/bin/env python3
import pathlib
import subprocess
import sys
import tempfile

CHECK = pathlib.Path(__file__).with_name("route_check.py")

LAYOUT = """placement_faults 0
macros 8
illegal_macros 0
unconnected_supply_pins 0
supply_grid VDD connected
supply_grid VSS connected
unrouted_nets 0
wiring_faults 0
router_violations 0
"""

TIMING = """mode {mode}
unmatched_constraints 0
unread_inputs 19
unconstrained_endpoints 0
slack setup slow 12.0
slack hold slow 20.0
slack setup fast 200.0
slack hold fast 6.0
"""

ENABLE = """enable_slack setup slow 5400.0
enable_slack hold slow 40.0
enable_slack setup fast 5600.0
enable_slack hold fast 30.0
"""

# name, configuration, file to change, old text, new text, pending rows, exit code wanted
CASES = [
    ("good reports", "tsu", None, "", "", "", 0),
    ("layout report missing", "tsu", "final_layout_checks.txt", None, None, "", 1),
    ("unparsed line", "tsu", "final_func_checks.txt", "unread_inputs 19\n", "unread_inputs 19\nslack everywhere fine\n", "", 1),
    ("setup slack below zero", "tsu", "final_func_checks.txt", "slack setup slow 12.0", "slack setup slow -3.5\nviolation setup slow -3.5 u_a.q/D", "", 1),
    ("setup miss on the pending list", "tsu", "final_func_checks.txt", "slack setup slow 12.0", "slack setup slow -3.5",
     "tsu:slack:setup/func/SS  closing in the next ECO\n", 0),
    ("hold miss in shift mode", "tsu", "final_shift_checks.txt", "slack hold fast 6.0", "slack hold fast -0.4", "", 1),
    ("router violation", "tsu", "final_layout_checks.txt", "router_violations 0", "router_violations 2\nrouter_violation Short/M4 2", "", 1),
    ("counts disagree", "tsu", "final_layout_checks.txt", "router_violations 0", "router_violations 3\nrouter_violation Short/M4 2", "", 1),
    ("unconstrained endpoint", "tsu", "final_func_checks.txt", "unconstrained_endpoints 0", "unconstrained_endpoints 1\nunconstrained u_a.q/D", "", 1),
    ("constraint that matches nothing", "tsu", "final_shift_checks.txt", "unmatched_constraints 0",
     "unmatched_constraints 1\nunmatched get_ports nosuch", "", 1),
    ("illegal macro", "tsu", "final_layout_checks.txt", "illegal_macros 0", "illegal_macros 1\nillegal_macro u_ram off the manufacturing grid", "", 1),
    ("supply grid apart", "tsu", "final_layout_checks.txt", "supply_grid VSS connected", "supply_grid VSS disconnected", "", 1),
    ("unrouted net", "tsu", "final_layout_checks.txt", "unrouted_nets 0", "unrouted_nets 1\nunrouted_net n_1", "", 1),
    ("corner missing", "tsu", "final_func_checks.txt", "slack hold fast 6.0\n", "", "", 1),
    ("setup miss under the other grade's row", "tsu", "final_func_checks.txt", "slack setup slow 12.0", "slack setup slow -3.5",
     "tsu_1250:slack:setup/func/SS  closing at 800 ps\n", 1),
    ("setup miss of the faster grade on its row", "tsu_1250", "final_func_checks.txt", "slack setup slow 12.0", "slack setup slow -3.5",
     "tsu_1250:slack:setup/func/SS  closing at 800 ps\n", 0),
    ("faster grade under the 1.11 GHz grade's row", "tsu_1250", "final_func_checks.txt", "slack setup slow 12.0", "slack setup slow -3.5",
     "tsu:slack:setup/func/SS  closing in the next ECO\n", 1),
    ("row for every grade", "tsu_1250", "final_func_checks.txt", "slack setup slow 12.0", "slack setup slow -3.5",
     "tsu*:slack:setup/func/SS  closing in the next ECO\n", 0),
    ("faster grade's own check row left alone", "tsu_1250", "final_func_checks.txt", "slack setup slow 12.0", "slack setup slow -3.5",
     "tsu_1250.route_check  closing at 800 ps\n", 1),
    ("scan enable untimed in shift mode", "tsu", "final_shift_checks.txt", "enable_slack hold fast 30.0", "enable_slack hold fast none", "", 1),
    ("scan enable line missing", "tsu", "final_shift_checks.txt", "enable_slack setup slow 5400.0\n", "", "", 1),
    ("scan enable hold miss", "tsu", "final_shift_checks.txt", "enable_slack hold fast 30.0", "enable_slack hold fast -2.0", "", 1),
    ("scan enable line in functional mode", "tsu", "final_func_checks.txt", "slack hold fast 6.0\n", "slack hold fast 6.0\nenable_slack hold fast 30.0\n", "", 1),
]


def run(case, folder):
    name, config, target, old, new, pending, wanted = case
    reports = folder / "reports"
    reports.mkdir()
    files = {"final_layout_checks.txt": LAYOUT}
    for mode in ("func", "shift"):
        files[f"final_{mode}_checks.txt"] = TIMING.format(mode=mode) + (ENABLE if mode == "shift" else "")
    if target and old is None:
        del files[target]
    elif target:
        if old not in files[target]:
            raise SystemExit(f"test_route_check: case '{name}' finds no '{old}'")
        files[target] = files[target].replace(old, new)
    for file_name, text in files.items():
        (reports / file_name).write_text(text)
    (folder / "pending").write_text(pending)
    result = subprocess.run([sys.executable, str(CHECK), "--reports", str(reports), "--pending", str(folder / "pending"),
                             "--config", config], capture_output=True, text=True)
    last = (result.stdout.strip().splitlines() or [""])[-1]
    good = result.returncode == wanted
    print(f"{'ok  ' if good else 'BAD '} {name}: exit {result.returncode}; {last}")
    return good


def main():
    results = []
    for case in CASES:
        with tempfile.TemporaryDirectory() as folder:
            results.append(run(case, pathlib.Path(folder)))
    if not all(results):
        print("test_route_check: FAIL")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
