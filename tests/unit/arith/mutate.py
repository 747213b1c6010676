#!/usr/bin/env python3
"""Replace one literal string in a copied source file, given as FILE@@OLD@@NEW."""

import sys


def main():
    folder, spec = sys.argv[1], sys.argv[2]
    name, old, new = spec.split("@@")
    path = f"{folder}/{name}"
    with open(path) as handle:
        text = handle.read()
    if text.count(old) != 1:
        print(f"mutation text found {text.count(old)} times in {name}: {old}")
        return 1
    with open(path, "w") as handle:
        handle.write(text.replace(old, new))
    print(f"mutated {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
