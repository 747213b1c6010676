import argparse
import json
import os
import sys

COPIED = ("rtl", "model", "tb", "tests")


def inside(path, source):
    # every source of the design must come from the patched copy, never from the release
    parts = os.path.normpath(path).split(os.sep)
    if parts[0] not in COPIED or ".." in parts:
        raise SystemExit(f"patched design: {path} lies outside the copied folders {' '.join(COPIED)}")
    return f"{source}/{os.path.normpath(path)}"


def patched(design, source):
    design = dict(design)
    design["files"] = [inside(path, source) for path in design["files"]]
    design["inc"] = [inside(path, source) for path in design["inc"]]
    design["model"] = inside(design["model"], source)

    bench = dict(design["bench"])
    bench["files"] = [inside(path, source) for path in bench["files"]]
    bench["inc"] = [inside(path, source) for path in bench["inc"]]
    bench["data"] = [inside(path, source) for path in bench["data"]]
    if len(bench["data"]) != 1:
        raise SystemExit(f"patched design: the bench takes one cases folder, the design names {len(bench['data'])}")
    plusargs = []
    for entry in bench["plusargs"]:
        if "+cases=" in entry:
            raise SystemExit(f"patched design: run '{entry}' already names its cases")
        plusargs.append(f"{entry} +cases={bench['data'][0]}")
    bench["plusargs"] = plusargs
    design["bench"] = bench
    return design


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("designs", nargs="+", help="design files of the release")
    parser.add_argument("--source", required=True, help="folder of the patched copy")
    arguments = parser.parse_args()
    source = os.path.normpath(arguments.source)

    for name in arguments.designs:
        with open(name) as handle:
            design = json.load(handle)
        text = json.dumps(patched(design, source), indent=2) + "\n"
        target = os.path.join(source, os.path.basename(name))
        for path in [design["model"]] + design["files"] + design["bench"]["files"]:
            if not os.path.isfile(inside(path, source)):
                raise SystemExit(f"patched design: {inside(path, source)} is missing, so the copy is incomplete")

        # unchanged content keeps its file, and with it the date
        if os.path.isfile(target):
            with open(target) as handle:
                if handle.read() == text:
                    print(f"{target} unchanged")
                    continue
        with open(target + ".new", "w") as handle:
            handle.write(text)
        os.replace(target + ".new", target)
        print(f"{target} written")


if __name__ == "__main__":
    sys.exit(main())
