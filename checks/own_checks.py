#!/usr/bin/env python3
import argparse
import fnmatch
import re
import subprocess
import sys

KEYS = {
    "check-gated": "gated_flops",
    "check-slvt": "slvt_share",
    "check-fourstate": "four_state",
    "check-power": "power",
    "check-scan": "scan_shift",
    "check-spares": "spare_cells",
    "route-check": "route_check",
}


class PendingError(Exception):
    pass


def pending_keys(path):
    """Rows of the own checks, keyed CONFIG.CHECK with * allowed. Keys with a colon are the sign-off's and the route check's."""
    keys = set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            key = text.split()[0]
            if ":" in key:
                continue
            match = re.fullmatch(r"([\w*]+)\.([\w*]+)", key)
            if not match or "*" not in match[2] and match[2] not in KEYS.values():
                raise PendingError(f"{path}:{number}: {key} is neither CONFIG.CHECK of an own check "
                                   f"({', '.join(KEYS.values())}) nor a key with a colon")
            keys.add(key)
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True, help="sign-off configuration, which names the rows")
    parser.add_argument("--pending", required=True)
    parser.add_argument("--make", default="make")
    parser.add_argument("--release", action="store_true", help="a release: an open row fails too")
    parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE", help="a make variable for every check")
    parser.add_argument("targets", nargs="+")
    args = parser.parse_args()

    try:
        listed = pending_keys(args.pending)
    except (OSError, PendingError) as error:
        print(f"own checks: {error}", file=sys.stderr)
        return 1
    failed = []
    rows = []
    for target in args.targets:
        if target not in KEYS:
            print(f"own checks: unknown target {target}", file=sys.stderr)
            return 1
        key = f"{args.config}.{KEYS[target]}"
        row = next((row for row in sorted(listed) if fnmatch.fnmatchcase(key, row)), None)
        result = subprocess.run([args.make, "--no-print-directory", target, f"GRADE={args.config}", *args.set])
        if result.returncode == 0:
            verdict = "PASS"
        elif row and not args.release:
            verdict = "OPEN"
        else:
            verdict = "FAIL"
            failed.append(target)
        rows.append((verdict, key, target, row))

    # open rows must still fail, or they are stale
    width = max(len(key) for _, key, _, _ in rows)
    for verdict, key, target, row in rows:
        print(f"{verdict:5} {key:{width}} make {target}" + (f" (row {row})" if verdict == "OPEN" else ""))
    mine = [row for row in sorted(listed) if row.split(".")[0] == args.config]
    stale = [row for row in mine if any(fnmatch.fnmatchcase(key, row) for _, key, _, _ in rows)
             and all(verdict == "PASS" for verdict, key, _, _ in rows if fnmatch.fnmatchcase(key, row))]
    for row in stale:
        print(f"STALE {row:{width}} passes but {args.pending} still lists it")
    if failed or stale:
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
