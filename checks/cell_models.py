#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

MODULE = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule\b", re.S | re.M)


def main():
    parser = argparse.ArgumentParser(description="cell models of the other threshold flavours, renamed from the regular ones")
    parser.add_argument("models", help="folder of the kit's cell Verilog")
    parser.add_argument("output", help="file to write")
    parser.add_argument("--flavours", default="L,SL,SRAM")
    parser.add_argument("--physical", action="store_true", help="include the empty fill, tap and decap cells")
    args = parser.parse_args()

    names = sorted(glob.glob(os.path.join(args.models, "asap7sc7p5t_*_RVT_*.v")))
    if args.physical:
        names.append(os.path.join(args.models, "empty.v"))
    if not names or not all(os.path.isfile(name) for name in names):
        print(f"cell_models: no cell Verilog under {args.models}")
        return 1

    modules = []
    for name in names:
        with open(name) as handle:
            modules.extend(match.group(0) for match in MODULE.finditer(handle.read()))
    if not modules:
        print(f"cell_models: no cell modules found under {args.models}")
        return 1

    # the regular-threshold cells come from the kit as they are, the others are copies by name
    flavours = [flavour for flavour in args.flavours.split(",") if flavour]
    with open(args.output, "w") as handle:
        handle.write("`timescale 1ns/10ps\n")
        for flavour in flavours:
            for text in modules:
                handle.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text, count=1) + "\n\n")
    print(f"cell_models: {len(modules)} cells in {len(flavours)} flavours written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
