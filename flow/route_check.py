#!/usr/bin/env python3
import argparse
import fnmatch
import pathlib
import sys

CORNERS = {"slow": "SS", "fast": "FF"}
MODES = ("func", "shift")
LAYOUT_REPORT = "final_layout_checks.txt"


class CheckError(Exception):
    pass


def number(text, where, kind=int):
    try:
        return kind(text)
    except ValueError:
        raise CheckError(f"{where}: '{text}' is not a number") from None


def read_report(path):
    if not path.is_file():
        raise CheckError(f"{path}: missing report")
    lines = []
    for count, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words:
            raise CheckError(f"{path}:{count}: unparsed line: empty")
        lines.append((f"{path}:{count}", words))
    return lines


def layout_failures(path):
    """Items of the layout report that fail, as (check, item, detail)."""
    totals, listed, grids, failures = {}, {}, {}, []
    for where, words in read_report(path):
        key = words[0]
        if key in ("placement_faults", "macros", "illegal_macros", "unconnected_supply_pins", "unrouted_nets",
                   "wiring_faults", "router_violations") and len(words) == 2:
            totals[key] = number(words[1], where)
        elif key == "illegal_macro" and len(words) >= 3:
            listed.setdefault("illegal_macros", []).append(words[1])
            failures.append(("macros", words[1], " ".join(words[2:])))
        elif key == "unconnected_supply_pin" and len(words) == 2:
            listed.setdefault("unconnected_supply_pins", []).append(words[1])
        elif key == "unrouted_net" and len(words) == 2:
            listed.setdefault("unrouted_nets", []).append(words[1])
        elif key == "router_violation" and len(words) == 3 and words[1].count("/") == 1:
            listed.setdefault("router_violations", []).append(number(words[2], where))
            failures.append(("routing", f"rules/{words[1]}", f"{words[2]} markers"))
        elif key == "supply_grid" and len(words) == 3 and words[2] in ("connected", "disconnected"):
            grids[words[1]] = words[2]
        else:
            raise CheckError(f"{where}: unparsed line: {' '.join(words)}")

    for key in ("placement_faults", "macros", "illegal_macros", "unconnected_supply_pins", "unrouted_nets",
                "wiring_faults", "router_violations"):
        if key not in totals:
            raise CheckError(f"{path}: no line {key}")
    for net in ("VDD", "VSS"):
        if net not in grids:
            raise CheckError(f"{path}: no line supply_grid {net}")
    if len(listed.get("illegal_macros", [])) != totals["illegal_macros"]:
        raise CheckError(f"{path}: illegal_macros says {totals['illegal_macros']}, the list holds {len(listed.get('illegal_macros', []))}")
    if sum(listed.get("router_violations", [])) != totals["router_violations"]:
        raise CheckError(f"{path}: router_violations says {totals['router_violations']}, the rules add up to {sum(listed.get('router_violations', []))}")
    for key in ("unconnected_supply_pins", "unrouted_nets"):
        if bool(listed.get(key)) != bool(totals[key]) or len(listed.get(key, [])) > totals[key]:
            raise CheckError(f"{path}: {key} says {totals[key]}, the list holds {len(listed.get(key, []))}")

    if totals["placement_faults"]:
        failures.append(("placement", "legal", f"{totals['placement_faults']} faults"))
    if totals["unconnected_supply_pins"]:
        failures.append(("grid", "pins", f"{totals['unconnected_supply_pins']} supply pins off their net, first {listed['unconnected_supply_pins'][0]}"))
    for net, state in sorted(grids.items()):
        if state != "connected":
            failures.append(("grid", net, "the grid falls apart"))
    if totals["unrouted_nets"]:
        failures.append(("routing", "opens", f"{totals['unrouted_nets']} nets without wire, first {listed['unrouted_nets'][0]}"))
    if totals["wiring_faults"]:
        failures.append(("routing", "opens", f"{totals['wiring_faults']} faults in the wiring"))
    return failures


def timing_failures(path, mode):
    seen, failures, lists = {}, [], {"unmatched": 0, "unconstrained": 0}
    slacks, enable = {}, {}
    for where, words in read_report(path):
        key = words[0]
        if key == "mode" and len(words) == 2:
            if words[1] != mode:
                raise CheckError(f"{where}: mode {words[1]}, the file is for {mode}")
            seen[key] = words[1]
        elif key in ("unmatched_constraints", "unread_inputs", "unconstrained_endpoints") and len(words) == 2:
            seen[key] = number(words[1], where)
        elif key == "unmatched" and len(words) >= 2:
            lists["unmatched"] += 1
            failures.append(("sdc", f"unmatched/{mode}", " ".join(words[1:])))
        elif key == "unconstrained" and len(words) == 2:
            lists["unconstrained"] += 1
            failures.append(("constrained", f"unconstrained/{mode}", words[1]))
        elif key == "slack" and len(words) == 4 and words[1] in ("setup", "hold") and words[2] in CORNERS:
            slacks[(words[1], words[2])] = number(words[3], where, float)
        elif key == "violation" and len(words) == 5 and words[1] in ("setup", "hold") and words[2] in CORNERS:
            number(words[3], where, float)
        elif key == "enable_slack" and mode == "shift" and len(words) == 4 and words[1] in ("setup", "hold") and words[2] in CORNERS:
            enable[(words[1], words[2])] = None if words[3] == "none" else number(words[3], where, float)
        else:
            raise CheckError(f"{where}: unparsed line: {' '.join(words)}")

    for key in ("mode", "unmatched_constraints", "unread_inputs", "unconstrained_endpoints"):
        if key not in seen:
            raise CheckError(f"{path}: no line {key}")
    if lists["unmatched"] != seen["unmatched_constraints"] or lists["unconstrained"] != seen["unconstrained_endpoints"]:
        raise CheckError(f"{path}: the counts and the lists of names disagree")
    for check in ("setup", "hold"):
        for corner, label in CORNERS.items():
            if (check, corner) not in slacks:
                raise CheckError(f"{path}: no line slack {check} {corner}")
            if slacks[(check, corner)] < 0:
                failures.append(("slack", f"{check}/{mode}/{label}", f"{slacks[(check, corner)]:.1f} ps"))
            # mode shift times the scan enable's own paths
            if mode != "shift":
                continue
            if (check, corner) not in enable:
                raise CheckError(f"{path}: no line enable_slack {check} {corner}")
            if enable[(check, corner)] is None:
                failures.append(("constrained", f"scan_en/{check}/{mode}/{label}", "no timed path from the scan enable"))
            elif enable[(check, corner)] < 0:
                failures.append(("slack", f"scan_en/{check}/{mode}/{label}", f"{enable[(check, corner)]:.1f} ps"))
    return failures


def read_pending(path):
    rows = []
    if not path.exists():
        return rows
    for count, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        words = line.split(None, 1)
        if len(words) < 2 or words[0].count(":") > 2:
            raise CheckError(f"{path}:{count}: unparsed pending row: {line}")
        # a key without a colon belongs to one of the project's own checks
        if ":" in words[0]:
            rows.append(words[0])
    return rows


def covered(rows, config, check, item):
    for row in rows:
        parts = row.split(":")
        if not fnmatch.fnmatchcase(config, parts[0]) or parts[1] != check:
            continue
        if len(parts) == 2 or fnmatch.fnmatchcase(item, parts[2]):
            return row
    return None


def main():
    parser = argparse.ArgumentParser(description="fails the routed layout on any check that the pending list does not name")
    parser.add_argument("--reports", required=True, type=pathlib.Path)
    parser.add_argument("--pending", required=True, type=pathlib.Path)
    parser.add_argument("--config", required=True, help="sign-off configuration, which names the rows")
    arguments = parser.parse_args()

    try:
        failures = layout_failures(arguments.reports / LAYOUT_REPORT)
        for mode in MODES:
            failures += timing_failures(arguments.reports / f"final_{mode}_checks.txt", mode)
        rows = read_pending(arguments.pending)
    except CheckError as error:
        print(f"route_check: FAIL: {error}")
        return 1

    open_items = 0
    for check, item, detail in failures:
        row = covered(rows, arguments.config, check, item)
        if row:
            print(f"pending  {arguments.config}:{check}:{item}  {detail} (row {row})")
        else:
            print(f"FAIL     {arguments.config}:{check}:{item}  {detail}")
            open_items += 1
    if open_items:
        print(f"route_check: FAIL: {open_items} items are not on the pending list")
        return 1
    print(f"route_check: pass: {len(failures)} items pending")
    return 0


if __name__ == "__main__":
    sys.exit(main())
