#!/usr/bin/env python3
import argparse
import re
import struct
import sys
import zlib

import numpy

COLORS = {
    "u_xform": (230, 40, 40),
    "u_recip": (250, 150, 20),
    "u_project": (240, 230, 40),
    "u_tvc": (250, 60, 250),
    "u_setup": (40, 220, 60),
    "u_planes": (40, 150, 250),
    "lane": (150, 150, 150),
    "u_ingress": (170, 60, 250),
    "u_pos_buffer": (250, 110, 200),
    "u_dispatch": (120, 250, 160),
    "u_config": (180, 120, 60),
    "u_plane_cache": (40, 240, 240),
    "u_tri_out": (255, 255, 255),
    "other": (90, 90, 90),
    "macro": (60, 60, 70),
    "spare": (0, 255, 0),
    "taken": (255, 0, 0),
}
MACRO_SIZES = {"fakeram_256x128": (16.72, 84.0), "fakeregfile_128x64": (8.36, 33.6)}


def unit_of(name):
    parts = name.replace("\\", "").split(".")
    if parts[0].startswith("g_lane") and len(parts) > 2:
        return parts[2] if parts[2] in COLORS else "lane"
    return parts[0] if parts[0] in COLORS else "other"


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 6)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="draws the placed cells of a DEF coloured by unit")
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--scale", type=float, default=4.0, help="pixels per micron")
    parser.add_argument("--taken", help="spares that a change took, a line each: ROLE INSTANCE MASTER")
    arguments = parser.parse_args()
    taken = set()
    if arguments.taken:
        with open(arguments.taken) as text:
            taken = {line.split()[1] for line in text if line.strip()}
        if not taken:
            sys.exit(f"unit_map.py: {arguments.taken} lists no spare")

    with open(arguments.def_file) as text:
        design = text.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", design)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", design)
    if not units or not die or "\nCOMPONENTS" not in design:
        sys.exit(f"unit_map.py: {arguments.def_file} has no units, die area or components")
    dbu = float(units.group(1))
    scale = arguments.scale
    width = int(int(die.group(3)) / dbu * scale) + 1
    height = int(int(die.group(4)) / dbu * scale) + 1
    image = numpy.zeros((height, width, 3), numpy.uint8)

    components = design[design.index("\nCOMPONENTS"):design.index("END COMPONENTS")]
    clusters = {}
    marks = []
    for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", components, re.M):
        name, master, x, y = match.group(1), match.group(2), int(match.group(3)) / dbu, int(match.group(4)) / dbu
        if master in MACRO_SIZES:
            size_x, size_y = MACRO_SIZES[master]
            image[height - int((y + size_y) * scale):height - int(y * scale), int(x * scale):int((x + size_x) * scale)] = COLORS["macro"]
        elif re.match(r"spare_\d+_", name):
            if name in taken:
                marks.append((x, y))
            cluster = clusters.setdefault(name.split("_")[1], [x, y, x, y])
            cluster[:] = [min(cluster[0], x), min(cluster[1], y), max(cluster[2], x), max(cluster[3], y)]
        elif not master.startswith("TAPCELL"):
            column, row = int(x * scale), height - 1 - int(y * scale)
            if 0 <= column < width and 0 <= row < height:
                image[row, column] = COLORS[unit_of(name)]

    # each spare cluster as a ring a few microns wider than the cluster
    for x0, y0, x1, y1 in clusters.values():
        left, right = int((x0 - 2) * scale), int((x1 + 2) * scale)
        top, bottom = height - int((y1 + 3) * scale), height - int((y0 - 2) * scale)
        left, top = max(left, 0), max(top, 0)
        right, bottom = min(right, width - 1), min(bottom, height - 1)
        for edge in (image[top:top + 2, left:right + 1], image[bottom - 1:bottom + 1, left:right + 1],
                     image[top:bottom + 1, left:left + 2], image[top:bottom + 1, right - 1:right + 1]):
            edge[:] = COLORS["spare"]

    # each spare that a change took as a filled square
    for x, y in marks:
        left, right = max(int((x - 1) * scale), 0), min(int((x + 2) * scale), width - 1)
        top, bottom = max(height - int((y + 2.5) * scale), 0), min(height - int((y - 1) * scale), height - 1)
        image[top:bottom + 1, left:right + 1] = COLORS["taken"]
    found = len(marks)
    if found != len(taken):
        sys.exit(f"unit_map.py: {len(taken) - found} of the taken spares are not in {arguments.def_file}")
    write_png(arguments.png_file, image)


if __name__ == "__main__":
    main()
