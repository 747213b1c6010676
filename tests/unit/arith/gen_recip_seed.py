#!/usr/bin/env python3
"""Write rtl/recip_seed.sv, the reciprocal seed table s[i] = floor(65536 / (257 + 2i) + 1/2)."""

import argparse
import sys


def seed(index):
    divisor = 257 + 2 * index
    return (2 * 65536 + divisor) // (2 * divisor)


def module_text():
    lines = [
        "module recip_seed (",
        "  input  logic [6:0] i,",
        "  output logic [7:0] s",
        ");",
        "",
        "  always_comb begin",
        "    case (i)",
    ]
    for index in range(128):
        lines.append(f"      7'd{index}: s = 8'd{seed(index)};")
    lines += [
        "      default: s = 8'd0;",
        "    endcase",
        "  end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", metavar="FILE", help="compare FILE with the generated text instead of printing")
    args = parser.parse_args()
    text = module_text()
    if args.check:
        with open(args.check) as handle:
            if handle.read() != text:
                print(f"{args.check} differs from the generated table")
                return 1
        print(f"{args.check} matches the generated table")
        return 0
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
