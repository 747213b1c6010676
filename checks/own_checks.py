#!/usr/bin/env python3
import argparse
import subprocess
import sys

KEYS = {
    "check-gated": "gated_flops",
    "check-slvt": "slvt_share",
    "check-fourstate": "four_state",
    "check-power": "power",
    "check-scan": "scan_shift",
    "route-check": "route_check",
}


def pending_keys(path):
    keys = set()
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            keys.add(text.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pending", required=True)
    parser.add_argument("--make", default="make")
    parser.add_argument("--release", action="store_true", help="a release: an open row fails too")
    parser.add_argument("targets", nargs="+")
    args = parser.parse_args()

    listed = pending_keys(args.pending)
    failed = []
    rows = []
    for target in args.targets:
        if target not in KEYS:
            print(f"own checks: unknown target {target}", file=sys.stderr)
            return 1
        key = KEYS[target]
        result = subprocess.run([args.make, "--no-print-directory", target])
        if result.returncode == 0:
            verdict = "PASS"
        elif key in listed and not args.release:
            verdict = "OPEN"
        else:
            verdict = "FAIL"
            failed.append(target)
        rows.append((verdict, key, target))

    # open rows must still fail, or they are stale
    for verdict, key, target in rows:
        print(f"{verdict:5} {key:12} make {target}")
    stale = [key for verdict, key, _ in rows if verdict == "PASS" and key in listed]
    for key in stale:
        print(f"STALE {key:12} passes but signoff/pending still lists it")
    if failed or stale:
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
