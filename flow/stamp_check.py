#!/usr/bin/env python3
import argparse
import os
import re
import sys

ENV = re.compile(r"::env\((\w+)\)")
SOURCE = re.compile(r"^\s*source\s+(\S+)", re.M)


class CheckError(Exception):
    pass


def read_listing(path):
    """{stage: (inputs, {setting: value})} from lines 'stage NAME', 'input FILE' and 'setting NAME VALUE'."""
    stages, stage = {}, None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            kind, _, rest = line.rstrip("\n").partition(" ")
            if kind == "stage" and rest:
                stage = stages.setdefault(rest, ([], {}))
            elif kind == "input" and rest and stage:
                stage[0].append(rest)
            elif kind == "setting" and rest and stage:
                name, _, value = rest.partition(" ")
                stage[1][name] = value
            else:
                raise CheckError(f"{path}:{number}: unparsed line: {line.strip()}")
    if not stages:
        raise CheckError(f"{path}: no stage")
    return stages


def stage_faults(name, inputs, settings, run_variables):
    faults = []
    listed = set(inputs)
    for path in inputs:
        if not os.path.isfile(path):
            continue
        if path.endswith(".tcl") and path.startswith("flow/"):
            text = open(path).read()
            for read in sorted(set(ENV.findall(text)) - set(settings) - set(run_variables)):
                faults.append(f"{name}: {path} reads {read}, which is not among the stage's settings")
            for target in SOURCE.findall(text):
                variable = re.fullmatch(r"\$::env\((\w+)\)", target)
                files = settings.get(variable[1], "").split() if variable else [target]
                for file in files:
                    if file not in listed:
                        faults.append(f"{name}: {path} sources {file}, which is not among the stage's inputs")
        elif path.endswith(".sdc"):
            for target in SOURCE.findall(open(path).read()):
                if target not in listed:
                    faults.append(f"{name}: {path} sources {target}, which is not among the stage's inputs")
    for setting, value in settings.items():
        words = value.split()
        if words and all("/" in word and os.path.isfile(word) for word in words):
            for word in words:
                if word not in listed:
                    faults.append(f"{name}: setting {setting} names {word}, which is not among the stage's inputs")
    return faults


def main():
    parser = argparse.ArgumentParser(description="every file and setting that a stage's scripts read is in its stamp")
    parser.add_argument("listing", help="stages with their inputs and settings, as make writes them")
    parser.add_argument("--build", required=True, help="build folder, whose files may not exist yet")
    parser.add_argument("--run-variables", nargs="*", default=[], help="what the flow sets for each run rather than by setting")
    arguments = parser.parse_args()

    try:
        stages = read_listing(arguments.listing)
    except (OSError, CheckError) as error:
        print(f"stamp_check: FAIL: {error}")
        return 1
    faults = []
    for name, (inputs, settings) in stages.items():
        built = [path for path in inputs if os.path.commonpath([os.path.abspath(path), os.path.abspath(arguments.build)]) == os.path.abspath(arguments.build)]
        faults += [f"{name}: input {path} does not exist" for path in inputs if path not in built and not os.path.isfile(path)]
        faults += stage_faults(name, inputs, settings, arguments.run_variables)
    for fault in faults:
        print(f"FAIL     {fault}")
    if faults:
        print(f"stamp_check: FAIL: {len(faults)} reads are not in the stamps")
        return 1
    print(f"stamp_check: pass: {len(stages)} stages")
    return 0


if __name__ == "__main__":
    sys.exit(main())
