#!/usr/bin/env python3

import argparse
import random
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model import tsu_model  # noqa: E402
from model.fp32 import NAN, f2b  # noqa: E402

RTL = ROOT / "rtl"
BENCH = Path(__file__).resolve().parent / "lane_bench.sv"


# dispatcher side of the lane: TVC tags, beats

class LaneCache:
    def __init__(self, lanes, lane):
        self.views = [v for v in range(4) if v % lanes == lane]
        share = len(self.views)
        self.entries = 128 // share
        self.sets = self.entries // 2
        self.tags = {v: [[None, None] for _ in range(self.sets)] for v in self.views}
        self.lru = {v: [0] * self.sets for v in self.views}

    def address(self, view, index, way):
        slot = self.views.index(view)
        return slot * self.entries + (index % self.sets) * 2 + way

    def invalidate_index(self, index):
        for view in self.views:
            ways = self.tags[view][index % self.sets]
            for way in range(2):
                if ways[way] == index:
                    ways[way] = None

    def invalidate_view(self, view):
        if view in self.tags:
            for ways in self.tags[view]:
                ways[0] = ways[1] = None

    def lookup(self, view, indices):
        # hits become most recent first, then misses take ways in corner order
        result = [None] * 3
        misses = []
        for corner, index in enumerate(indices):
            number = index % self.sets
            ways = self.tags[view][number]
            if index in ways:
                way = ways.index(index)
                self.lru[view][number] = 1 - way
                result[corner] = (True, self.address(view, index, way))
            else:
                misses.append(corner)
        for corner in misses:
            index = indices[corner]
            number = index % self.sets
            ways = self.tags[view][number]
            way = ways.index(None) if None in ways else self.lru[view][number]
            ways[way] = index
            self.lru[view][number] = 1 - way
            result[corner] = (False, self.address(view, index, way))
        return result


def beats_of(view, indices, looked_up, positions, layer):
    misses = [c for c in range(3) if not looked_up[c][0]]
    hits = sum(1 << c for c in range(3) if looked_up[c][0])
    hit_addr = sum(looked_up[c][1] << (7 * c) for c in range(3))
    count = max(1, len(misses))
    beats = []
    for number in range(count):
        new = number < len(misses)
        corner = misses[number] if new else 0
        pos = tsu_model.pack_position(*positions[indices[corner]]) if new else 0
        beats.append({
            "view": view,
            "first": int(number == 0),
            "last": int(number == count - 1),
            "new": int(new),
            "corner": corner,
            "pos": pos,
            "new_addr": looked_up[corner][1] if new else 0,
            "hit": hits if number == 0 else 0,
            "hit_addr": hit_addr,
            "layer": layer,
        })
    return beats


# scenes

def bits(value):
    return f2b(value)


def perspective(rng, view):
    focal = rng.uniform(1.0, 2.5)
    near, far = 0.5, 50.0
    tilt = rng.uniform(-0.2, 0.2)
    shift = rng.uniform(-0.3, 0.3) + (0.1 if view & 1 else -0.1)
    rows = [
        [focal, tilt, shift, rng.uniform(-0.5, 0.5)],
        [-tilt, focal * rng.uniform(0.9, 1.1), rng.uniform(-0.2, 0.2), rng.uniform(-0.5, 0.5)],
        [0.0, 0.0, (far + near) / (near - far), 2 * far * near / (near - far)],
        [rng.uniform(-0.02, 0.02), rng.uniform(-0.02, 0.02), -1.0, rng.uniform(-0.1, 0.1)],
    ]
    return [bits(v) for row in rows for v in row]


def config_writes(rng, views, wide_range=True):
    writes = []
    for view in views:
        matrix = perspective(rng, view)
        for number, value in enumerate(matrix):
            writes.append((tsu_model.matrix_address(view, number // 4, number % 4), value))
        scale = rng.choice([256.0, 512.0, 1024.0, 2048.0])
        offset = rng.choice([512.0, 1024.0, 1000.5])
        writes.append((tsu_model.viewport_address(view, tsu_model.SCALE_X), bits(scale)))
        writes.append((tsu_model.viewport_address(view, tsu_model.OFFSET_X), bits(offset)))
        writes.append((tsu_model.viewport_address(view, tsu_model.SCALE_Y), bits(-scale if rng.random() < 0.5 else scale)))
        writes.append((tsu_model.viewport_address(view, tsu_model.OFFSET_Y), bits(offset)))
        if wide_range:
            x0, x1, y0, y1 = 0, 2048, 0, 2048
        else:
            x0 = rng.randrange(0, 1500)
            y0 = rng.randrange(0, 1500)
            x1 = x0 + rng.randrange(-20, 1200)
            y1 = y0 + rng.randrange(-20, 1200)
            x1 = max(0, min(8191, x1))
            y1 = max(0, min(8191, y1))
        writes.append((tsu_model.viewport_address(view, tsu_model.RANGE_X), tsu_model.range_value(x0, x1)))
        writes.append((tsu_model.viewport_address(view, tsu_model.RANGE_Y), tsu_model.range_value(y0, y1)))
    cull = rng.choice([0, 0, 0, 1, 2, 3])
    writes.append((tsu_model.SETUP_CONTROL, tsu_model.setup_value(rng.randrange(4), cull)))
    return writes


def random_position(rng, kind="normal"):
    if kind == "behind":
        z = rng.uniform(0.6, 3.0)
    elif kind == "near":
        z = -rng.uniform(0.0, 0.6)
    else:
        z = -rng.uniform(1.0, 20.0)
    spread = abs(z) * 0.8 + 0.5
    x = rng.uniform(-spread, spread)
    y = rng.uniform(-spread, spread)
    if kind == "wide":
        x *= 200.0
    value = [bits(x), bits(y), bits(z), bits(1.0)]
    if kind == "nan":
        value[rng.randrange(4)] = NAN
    if kind == "tiny":
        value = [bits(x * 1e-30), bits(y * 1e-30), 0x00000001, bits(1.0)]
    return value


def position_kind(rng):
    roll = rng.random()
    if roll < 0.02:
        return "behind"
    if roll < 0.04:
        return "near"
    if roll < 0.055:
        return "wide"
    if roll < 0.065:
        return "nan"
    if roll < 0.07:
        return "tiny"
    return "normal"


def triangles(rng, count, sets):
    # strips, fans, random picks and triples that share one set
    out = []
    while len(out) < count:
        roll = rng.random()
        if roll < 0.3:
            base = rng.randrange(100)
            length = rng.randrange(2, 8)
            for k in range(length):
                out.append((base + k, base + k + 1, base + k + 2))
        elif roll < 0.5:
            centre = rng.randrange(128)
            others = rng.sample([i for i in range(128) if i != centre], 6)
            for k in range(5):
                out.append((centre, others[k], others[k + 1]))
        elif roll < 0.6:
            # a miss in corner 0 takes the way of the hit in corner 1
            start = rng.randrange(sets)
            column = [i for i in range(start, 128, sets)]
            if len(column) >= 4:
                a, b, c, d = rng.sample(column, 4)
                near = [i for i in range(128) if i not in column]
                out.append((a, b, rng.choice(near)))
                out.append((c, a, b))
                out.append((d, c, b))
        elif roll < 0.7:
            start = rng.randrange(sets)
            column = [i for i in range(start, 128, sets)]
            if len(column) >= 3:
                picks = rng.sample(column, 3)
                out.append(tuple(picks))
                out.append((picks[1], picks[2], rng.choice(column)))
        else:
            out.append(tuple(rng.sample(range(128), 3)))
    return [t for t in out[:count] if len(set(t)) == 3 and max(t) < 128]


# stimulus and expected results

def build_case(seed, count, lanes, lane, hold):
    rng = random.Random(seed)
    cache = LaneCache(lanes, lane)
    config = tsu_model.Config()
    positions = [None] * 128
    lines = [f"H {hold}"]
    expected = []
    stats = {"triangle_views": 0, "beats": 0, "culled": 0, "hits": 0, "misses": 0, "self_evictions": 0}

    def configure(writes):
        for address, value in writes:
            view = config.write(address, value)
            if view is not None:
                cache.invalidate_view(view)
            lines.append(f"C {address:02x} {value:08x}")

    for index in range(128):
        positions[index] = random_position(rng, position_kind(rng))

    configure(config_writes(rng, cache.views))
    rounds = 4
    for round_number in range(rounds):
        if round_number > 0:
            configure(config_writes(rng, cache.views, wide_range=rng.random() < 0.6))
        for triangle in triangles(rng, count // rounds, cache.sets):
            if rng.random() < 0.05:
                index = rng.choice(triangle)
                positions[index] = random_position(rng, position_kind(rng))
                cache.invalidate_index(index)
            mask = rng.randrange(1, 1 << len(cache.views))
            layer = rng.randrange(2048)
            for slot, view in enumerate(cache.views):
                if not (mask >> slot) & 1:
                    continue
                looked_up = cache.lookup(view, triangle)
                stats["triangle_views"] += 1
                stats["hits"] += sum(1 for c in looked_up if c[0])
                stats["misses"] += sum(1 for c in looked_up if not c[0])
                hit_ways = {c[1] for c in looked_up if c[0]}
                stats["self_evictions"] += sum(1 for c in looked_up if not c[0] and c[1] in hit_ways)
                for beat in beats_of(view, triangle, looked_up, positions, layer):
                    gap = 0 if rng.random() < 0.6 else rng.randrange(1, 6)
                    lines.append(
                        f"B {gap} {beat['view']} {beat['first']} {beat['last']} {beat['new']} {beat['corner']} "
                        f"{beat['pos']:032x} {beat['new_addr']:x} {beat['hit']:x} {beat['hit_addr']:x} {beat['layer']:x}")
                    stats["beats"] += 1
                vertices = [tsu_model.transform_vertex(config, view, positions[i]) for i in triangle]
                reason, descriptor, entry = tsu_model.setup_triangle(config, view, vertices, layer)
                if reason is None:
                    expected.append((view, descriptor, entry))
                else:
                    stats["culled"] += 1
    return lines, expected, stats


def build_sim(build, lanes, lane, library, rtl=RTL):
    target = build / f"sim_{lanes}_{lane}"
    exe = target / "Vlane_bench"
    sources = [str(rtl / "tsu_pkg.sv")]
    if library:
        sources += sorted(str(p) for p in Path(library).glob("standin_fp.sv"))
    sources += [str(BENCH)]
    search = ["-y", str(rtl)]
    if library:
        search += ["-y", str(library)]
    search += ["-y", str(ROOT / "tb" / "models")]
    command = ["verilator", "--binary", "-j", "2", "--assert", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
               "--top-module", "lane_bench", f"-GLANES={lanes}", f"-GLANE={lane}",
               "--Mdir", str(target), "-o", "Vlane_bench"] + search + sources
    log = build / f"build_{lanes}_{lane}.log"
    with open(log, "w") as handle:
        done = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if done.returncode != 0 or not exe.exists():
        print(f"FAIL build, see {log}")
        sys.exit(1)
    return exe


def parse_results(path):
    results = []
    summary = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "R":
                results.append((int(fields[1]), int(fields[2]), int(fields[3], 16), int(fields[4], 16)))
            elif fields[0] == "S":
                summary = {fields[k]: int(fields[k + 1]) for k in range(1, len(fields), 2)}
    return results, summary


def check(expected, results):
    errors = []
    if len(results) != len(expected):
        errors.append(f"{len(results)} results, {len(expected)} expected")
    for number, (want, got) in enumerate(zip(expected, results)):
        view, descriptor, entry = want
        _, got_view, got_descriptor, got_entry = got
        if (view, descriptor, entry) != (got_view, got_descriptor, got_entry):
            words = [k for k in range(16) if (entry >> (32 * k)) & 0xFFFFFFFF != (got_entry >> (32 * k)) & 0xFFFFFFFF]
            errors.append(f"result {number}: view {got_view}/{view} descriptor {got_descriptor:016x}/{descriptor:016x} "
                          f"words differ {words}")
        if len(errors) > 10:
            break
    return errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=150, help="triangles")
    parser.add_argument("--lanes", type=int, default=2)
    parser.add_argument("--lane", type=int, default=0)
    parser.add_argument("--hold", type=int, default=10, help="percent of cycles that start a hold burst")
    parser.add_argument("--rtl", default=str(RTL), help="RTL directory")
    parser.add_argument("--library", help="extra module directory searched after the RTL")
    parser.add_argument("--build", default=str(ROOT / "build" / "lane"))
    parser.add_argument("--back-to-back", action="store_true", help="strips without gaps or holds, rate check")
    arguments = parser.parse_args()

    build = Path(arguments.build)
    build.mkdir(parents=True, exist_ok=True)
    exe = build_sim(build, arguments.lanes, arguments.lane, arguments.library, Path(arguments.rtl))

    name = f"case_{arguments.lanes}_{arguments.lane}_{arguments.seed}"
    if arguments.back_to_back:
        lines, expected, stats = rate_case(arguments.seed, arguments.count, arguments.lanes, arguments.lane)
        name += "_rate"
    else:
        lines, expected, stats = build_case(arguments.seed, arguments.count, arguments.lanes, arguments.lane,
                                            arguments.hold)
    stim = build / f"{name}.stim"
    result = build / f"{name}.result"
    stim.write_text("\n".join(lines) + "\n")
    if result.exists():
        result.unlink()
    run = subprocess.run([str(exe), f"+stim={stim}", f"+result={result}", f"+verilator+seed+{arguments.seed}"],
                         stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (build / f"{name}.log").write_text(run.stdout)
    if run.returncode != 0 or not result.exists():
        print(f"FAIL {name}: simulator exit {run.returncode}")
        print(run.stdout[-2000:])
        sys.exit(1)
    results, summary = parse_results(result)
    errors = check(expected, results)
    if summary is None:
        errors.append("no summary line")
    elif summary["short_gaps"]:
        errors.append(f"{summary['short_gaps']} results closer than four cycles")
    print(f"{name}: {stats['triangle_views']} triangle-views, {stats['beats']} beats, {stats['culled']} culled, "
          f"{stats['hits']} hits, {stats['misses']} misses, {stats.get('self_evictions', 0)} self-evictions, "
          f"{len(results)} results")
    if summary:
        print(f"{name}: cycles {summary['first']}..{summary['end']}, busy {summary['busy']}, held {summary['held']}")
    if arguments.back_to_back and results and not errors:
        cycles = [r[0] for r in results]
        gaps = [b - a for a, b in zip(cycles, cycles[1:])]
        print(f"{name}: result interval min {min(gaps)} max {max(gaps)} mean {sum(gaps) / len(gaps):.2f}")
        if max(gaps) != 4 or min(gaps) != 4:
            errors.append("back-to-back triangle-views do not leave every four cycles")
    if errors:
        for line in errors:
            print(f"FAIL {line}")
        sys.exit(1)
    print(f"PASS {name}")


def rate_case(seed, count, lanes, lane):
    # one view, a long strip: one new vertex per triangle-view after the first
    rng = random.Random(seed)
    cache = LaneCache(lanes, lane)
    config = tsu_model.Config()
    view = cache.views[0]
    lines = ["H 0"]
    for address, value in config_writes(rng, [view]):
        config.write(address, value)
        lines.append(f"C {address:02x} {value:08x}")
    config.write(tsu_model.SETUP_CONTROL, tsu_model.setup_value(0, 0))
    lines.append(f"C {tsu_model.SETUP_CONTROL:02x} {tsu_model.setup_value(0, 0):08x}")
    positions = []
    for index in range(128):
        z = -4.0 - 0.01 * index
        positions.append([bits(0.012 * index - 0.8), bits(0.3 if index % 2 else -0.3), bits(z), bits(1.0)])
    expected = []
    stats = {"triangle_views": 0, "beats": 0, "culled": 0, "hits": 0, "misses": 0}
    for k in range(min(count, 120)):
        triangle = (k, k + 1, k + 2)
        looked_up = cache.lookup(view, triangle)
        stats["triangle_views"] += 1
        stats["hits"] += sum(1 for c in looked_up if c[0])
        stats["misses"] += sum(1 for c in looked_up if not c[0])
        for beat in beats_of(view, triangle, looked_up, positions, k):
            lines.append(
                f"B 0 {beat['view']} {beat['first']} {beat['last']} {beat['new']} {beat['corner']} "
                f"{beat['pos']:032x} {beat['new_addr']:x} {beat['hit']:x} {beat['hit_addr']:x} {beat['layer']:x}")
            stats["beats"] += 1
        vertices = [tsu_model.transform_vertex(config, view, positions[i]) for i in triangle]
        reason, descriptor, entry = tsu_model.setup_triangle(config, view, vertices, k)
        if reason is None:
            expected.append((view, descriptor, entry))
        else:
            stats["culled"] += 1
    return lines, expected, stats


if __name__ == "__main__":
    main()
