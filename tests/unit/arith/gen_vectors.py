#!/usr/bin/env python3
"""Write operand and result vectors of the arithmetic library from the reference model."""

import argparse
import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, ROOT)

from model import fp32  # noqa: E402

SIGN = 0x80000000
SPECIALS = [
    0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x00400000, 0x00800000, 0x80800000, 0x00800001,
    0x00FFFFFF, 0x3F000000, 0x3F800000, 0xBF800000, 0x3FFFFFFF, 0x40000000, 0x3F7FFFFF, 0x3F800001,
    0x7F7FFFFF, 0xFF7FFFFF, 0x7F000000, 0x7F800000, 0xFF800000, 0x7F800001, 0x7FC00000, 0xFFC00000,
    0x7FFFFFFF, 0x4B000000, 0x4B7FFFFF, 0x33800000, 0x34000000, 0x1F800000, 0x5F800000, 0x0C800000,
]


def normal(rng, low=1, high=254):
    return rng.getrandbits(1) << 31 | rng.randint(low, high) << 23 | rng.getrandbits(23)


def short_fraction(rng, bits, low=1, high=254):
    # few significant bits, so products and sums often land on ties
    fraction = rng.getrandbits(bits) << (23 - bits) if bits else 0
    return rng.getrandbits(1) << 31 | rng.randint(low, high) << 23 | fraction


def mul_operands(rng, count):
    pairs = [(a, b) for a in SPECIALS for b in SPECIALS]
    while len(pairs) < count:
        pick = rng.randrange(6)
        if pick == 0:
            pairs.append((rng.getrandbits(32), rng.getrandbits(32)))
        elif pick == 1:
            pairs.append((normal(rng), normal(rng)))
        elif pick == 2:
            # results near the flush and overflow limits
            target = rng.choice([rng.randint(-3, 3), rng.randint(252, 257)])
            ea = rng.randint(1, 254)
            eb = target + 127 - ea
            if 1 <= eb <= 254:
                a = normal(rng, ea, ea)
                b = normal(rng, eb, eb)
                if rng.randrange(2):
                    a |= 0x7FFFFF
                    b |= 0x7FFFFF
                pairs.append((a, b))
        elif pick == 3:
            pairs.append((short_fraction(rng, rng.randint(0, 12), 64, 190), short_fraction(rng, rng.randint(0, 13), 64, 190)))
        elif pick == 4:
            pairs.append((rng.choice(SPECIALS), rng.getrandbits(32)))
        else:
            # significands of all ones round up into the next binade
            a = rng.getrandbits(1) << 31 | rng.randint(64, 190) << 23 | (0x7FFFFF ^ rng.getrandbits(rng.randint(0, 4)))
            b = rng.getrandbits(1) << 31 | rng.randint(64, 190) << 23 | rng.getrandbits(rng.randint(0, 3))
            pairs.append((a, b))
    return [(a, b, fp32.fmul(a, b)) for a, b in pairs[:count]]


def add_operands(rng, count):
    pairs = [(a, b) for a in SPECIALS for b in SPECIALS]
    while len(pairs) < count:
        pick = rng.randrange(7)
        if pick == 0:
            pairs.append((rng.getrandbits(32), rng.getrandbits(32)))
        elif pick == 1:
            pairs.append((normal(rng), normal(rng)))
        elif pick == 2:
            # close exponents and cancellation
            a = normal(rng)
            shift = rng.randint(0, 30)
            eb = (a >> 23 & 0xFF) - shift
            if eb >= 1:
                b = rng.getrandbits(1) << 31 | eb << 23 | rng.getrandbits(23)
                pairs.append((a, b))
        elif pick == 3:
            # equal or near-equal magnitudes of opposite sign
            a = normal(rng)
            b = (a ^ SIGN) + rng.randint(-3, 3)
            pairs.append((a, b & 0xFFFFFFFF))
        elif pick == 4:
            # ties from short fractions a few binades apart
            a = short_fraction(rng, rng.randint(0, 8), 30, 220)
            eb = (a >> 23 & 0xFF) - rng.randint(0, 26)
            if eb >= 1:
                b = short_fraction(rng, rng.randint(0, 23), eb, eb)
                pairs.append((a, b))
        elif pick == 5:
            # results near the flush and overflow limits
            e = rng.choice([1, 2, 3, 253, 254])
            a = normal(rng, e, e)
            b = normal(rng, max(1, e - rng.randint(0, 2)), e)
            pairs.append((a, b))
        else:
            pairs.append((rng.choice(SPECIALS), rng.getrandbits(32)))
    return [(a, b, fp32.fadd(a, b)) for a, b in pairs[:count]]


def int_operands(rng, width, count):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    values = [0, 1, -1, 2, -2, low, low + 1, high, high - 1, (1 << 24) - 1, 1 << 24, (1 << 24) + 1, -(1 << 24) - 1]
    values = [v for v in values if low <= v <= high]
    while len(values) < count:
        pick = rng.randrange(3)
        length = rng.randint(1, width - 1)
        if pick == 0:
            magnitude = rng.getrandbits(length)
        elif pick == 1:
            # exact halfway patterns above 24 bits
            magnitude = (rng.getrandbits(24) | 1 << 23) << 1 | 1
            magnitude <<= rng.randint(0, max(0, width - 27))
        else:
            magnitude = (1 << length) - 1 - rng.getrandbits(rng.randint(0, 3))
        value = -magnitude if rng.randrange(2) else magnitude
        if low <= value <= high:
            values.append(value)
    return [(v, fp32.int_to_fp(v)) for v in values[:count]]


def snap_operands(rng, count):
    values = list(SPECIALS)
    limit = 1 << 23
    for edge in (limit, -limit, limit - 1, -limit - 1, 0):
        for offset in range(-8, 9):
            values.append(fp32.f2b((edge + offset / 4) / 256))
    while len(values) < count:
        pick = rng.randrange(4)
        if pick == 0:
            values.append(normal(rng, 100, 160))
        elif pick == 1:
            # ties of the 16.8 grid
            n = rng.randint(-limit - 2, limit + 2)
            values.append(fp32.f2b((n + 0.5) / 256))
        elif pick == 2:
            values.append(rng.getrandbits(32))
        else:
            values.append(normal(rng, 138, 143))
    vectors = []
    for p in values[:count]:
        fix, bad = fp32.snap(p)
        vectors.append((p, fix & 0xFFFFFFFF, bad))
    return vectors


def recip_operands(rng, count):
    values = list(SPECIALS)
    for index in range(128):
        for exponent in (1, 2, 126, 127, 128, 253, 254):
            values.append(exponent << 23 | index << 16)
            values.append(SIGN | exponent << 23 | index << 16 | 0xFFFF)
    while len(values) < count:
        pick = rng.randrange(3)
        if pick == 0:
            values.append(rng.getrandbits(32))
        elif pick == 1:
            values.append(normal(rng))
        else:
            values.append(short_fraction(rng, rng.randint(0, 23)))
    return [(d, fp32.recip(d)) for d in values[:count]]


def write(path, rows):
    with open(path, "w") as handle:
        for row in rows:
            handle.write(" ".join(f"{v:x}" for v in row) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder for the vector files")
    parser.add_argument("--count", type=int, default=50000, help="vectors per operator")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--break", dest="broken", choices=["none", "mul", "add", "snap", "recip", "i2f"], default="none",
                        help="corrupt one expected result, to see the testbench fail")
    args = parser.parse_args()
    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)

    full = 0xFFFFFFFF
    mul = [(a, b, y, full) for a, b, y in mul_operands(rng, args.count)]
    add = [(a, b, y, full) for a, b, y in add_operands(rng, args.count)]
    i2f51 = [(v & ((1 << 51) - 1), 0, y, full) for v, y in int_operands(rng, 51, args.count)]
    i2f25 = [(v & ((1 << 25) - 1), 0, y, full) for v, y in int_operands(rng, 25, args.count // 4)]
    snap = [(p, 0, bad << 32 | fix, (1 << 32) if bad else (1 << 33) - 1) for p, fix, bad in snap_operands(rng, args.count)]
    recip = [(d, 0, y, full) for d, y in recip_operands(rng, args.count)]
    seed = [(i, 0, fp32.recip_seed(i), 0xFF) for i in range(128)]

    tables = {"mul": mul, "add": add, "i2f51": i2f51, "i2f25": i2f25, "snap": snap, "recip": recip, "seed": seed}
    if args.broken != "none":
        name = "i2f51" if args.broken == "i2f" else args.broken
        a, b, y, m = tables[name][len(tables[name]) // 2]
        tables[name][len(tables[name]) // 2] = (a, b, y ^ 1, m | 1)
    for name, rows in tables.items():
        write(os.path.join(args.out, name + ".hex"), rows)
        print(f"{name}: {len(rows)} vectors")
    return 0


if __name__ == "__main__":
    sys.exit(main())
