#!/usr/bin/env python3
"""Write triangle-view vectors of tsu_setup and tsu_planes from the reference model."""

import argparse
import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, ROOT)

from model import fp32  # noqa: E402
from model.tsu_model import Config, Vertex, setup_triangle  # noqa: E402

LIMIT = 1 << 23


def clamp(value):
    return max(-LIMIT, min(LIMIT - 1, value))


def float_value(rng, low, high):
    return fp32.f2b(rng.uniform(low, high))


def depth_values(rng):
    pick = rng.randrange(10)
    if pick == 0:
        return [rng.getrandbits(32) for _ in range(3)]
    if pick == 1:
        # equal depths cancel exactly
        value = float_value(rng, 0.0, 1.0)
        return [value, value, value]
    if pick == 2:
        specials = [0, fp32.SIGN, fp32.POS_INF, fp32.NEG_INF, fp32.NAN, 0x00000005, 0x00800000, 0x7F7FFFFF]
        return [rng.choice(specials + [float_value(rng, -1.0, 1.0)]) for _ in range(3)]
    scale = 10.0 ** rng.randint(-6, 6)
    return [float_value(rng, -scale, scale) for _ in range(3)]


def corners(rng, vp):
    pick = rng.randrange(12)
    if pick == 0:
        # full 16.8 range
        return [(rng.randint(-LIMIT, LIMIT - 1), rng.randint(-LIMIT, LIMIT - 1)) for _ in range(3)]
    if pick == 1:
        # extremes
        values = [-LIMIT, LIMIT - 1, 0, -1, 1]
        return [(rng.choice(values), rng.choice(values)) for _ in range(3)]
    if pick == 2:
        # collinear or repeated corners
        x0, y0 = rng.randint(-50000, 50000), rng.randint(-50000, 50000)
        ux, uy = rng.randint(-300, 300), rng.randint(-300, 300)
        a, b = rng.randint(-100, 100), rng.randint(-100, 100)
        return [(x0, y0), (clamp(x0 + a * ux), clamp(y0 + a * uy)), (clamp(x0 + b * ux), clamp(y0 + b * uy))]
    if pick == 3:
        # thin slivers with area 1 or 2 in half units
        x0, y0 = rng.randint(0, 1 << 20), rng.randint(0, 1 << 20)
        return [(x0, y0), (x0 + 1, y0), (x0 + rng.randint(-3, 3), y0 + rng.choice([-1, 1]))]
    # around the viewport, mixed sizes
    span = 1 << rng.randint(4, 22)
    cx = rng.randint(256 * min(vp[0], vp[1]) - 2048, 256 * max(vp[0], vp[1]) + 2048)
    cy = rng.randint(256 * min(vp[2], vp[3]) - 2048, 256 * max(vp[2], vp[3]) + 2048)
    return [(clamp(cx + rng.randint(-span, span)), clamp(cy + rng.randint(-span, span))) for _ in range(3)]


def viewport(rng):
    pick = rng.randrange(8)
    if pick == 0:
        return [rng.randint(0, 8191) for _ in range(4)]
    if pick == 1:
        return [0, 8191, 0, 8191]
    if pick == 2:
        return [rng.choice([0, 1, 8190, 8191]) for _ in range(4)]
    x0 = rng.randint(0, 4000)
    y0 = rng.randint(0, 4000)
    return [x0, min(8191, x0 + rng.randint(1, 4096)), y0, min(8191, y0 + rng.randint(1, 4096))]


def triangle(rng):
    config = Config()
    vx0, vx1, vy0, vy1 = viewport(rng)
    config.x0[0], config.x1[0], config.y0[0], config.y1[0] = vx0, vx1, vy0, vy1
    config.tile_code = rng.randrange(4)
    config.cull_mode = rng.choice([0, 0, 0, 0, 0, 1, 2, 3])
    points = corners(rng, (vx0, vx1, vy0, vy1))
    z = depth_values(rng)
    rw = depth_values(rng) if rng.randrange(4) == 0 else [float_value(rng, 1e-4, 10.0) for _ in range(3)]
    bad = [1 if rng.randrange(40) == 0 else 0 for _ in range(3)]
    vertices = [Vertex([0, 0, 0, 0], rw[k], 0, 0, 0, 0, points[k][0], points[k][1], z[k], bad[k]) for k in range(3)]
    reason, descriptor, entry = setup_triangle(config, 0, vertices, 0)

    dx1 = points[1][0] - points[0][0]
    dy1 = points[1][1] - points[0][1]
    dx2 = points[2][0] - points[0][0]
    dy2 = points[2][1] - points[0][1]
    area2 = dx1 * dy2 - dx2 * dy1
    visible = 1 if reason is None else 0
    tiles = [0, 0, 0, 0]
    words = [0] * 10
    if visible:
        tiles = [(descriptor >> shift) & 0x3FF for shift in (10, 20, 30, 40)]
        words = [(entry >> (32 * k)) & 0xFFFFFFFF for k in range(10)]

    inputs = [p & 0xFFFFFF for xy in points for p in xy]
    inputs += [1 if any(bad) else 0, vx0, vx1, vy0, vy1, config.tile_code, config.cull_mode]
    inputs += z + rw
    expected = [visible] + [v & 0x1FFFFFF for v in (dx1, dy1, dx2, dy2)] + [area2 & ((1 << 51) - 1)] + tiles + words
    return inputs + expected, reason


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="vector file")
    parser.add_argument("--count", type=int, default=20000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--break", dest="broken", action="store_true", help="corrupt one expected plane word")
    args = parser.parse_args()
    rng = random.Random(args.seed)
    reasons = {}
    rows = []
    for _ in range(args.count):
        row, reason = triangle(rng)
        reasons[reason] = reasons.get(reason, 0) + 1
        rows.append(row)
    if args.broken:
        for row in rows[len(rows) // 2:]:
            if row[19]:
                row[-6] ^= 1
                break
    with open(args.out, "w") as handle:
        for row in rows:
            handle.write(" ".join(f"{v:x}" for v in row) + "\n")
    print(", ".join(f"{reason or 'visible'} {count}" for reason, count in sorted(reasons.items(), key=lambda item: str(item[0]))))
    return 0


if __name__ == "__main__":
    sys.exit(main())
