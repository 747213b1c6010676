#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="merges the routed DEF with the layouts of its cells into one GDS")
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--tech", required=True, help="KLayout technology file with the DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells' and macros' LEFs")
    parser.add_argument("--cells", nargs="+", required=True, help="GDS files of the cells")
    parser.add_argument("--allow-empty", default="", help="regular expression for cells that have no layout")
    parser.add_argument("--top", required=True)
    arguments = parser.parse_args()

    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = arguments.lef
    options.lefdef_config.read_lef_with_def = False

    masters = set()
    for path in arguments.lef:
        with open(path) as text:
            masters.update(re.findall(r"^MACRO\s+(\S+)", text.read(), re.M))

    # wires, vias, pins and labels from the DEF; the cells it places hold only LEF abstracts so far
    layout = db.Layout()
    layout.dbu = technology.dbu
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"def_to_gds.py: {arguments.def_file} has no cell {arguments.top}")
    placed = {layout.cell(index).name for index in top.each_child_cell()} & masters
    for name in placed:
        layout.cell(name).clear()

    # cell layouts replace the outlines
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in arguments.cells:
        layout.read(path, merge)

    allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
    missing = []
    for name in sorted(placed):
        cell = layout.cell(name)
        if cell.is_empty() and not (allowed and allowed.fullmatch(name)):
            missing.append(name)
    if missing:
        sys.exit(f"def_to_gds.py: no layout for {len(missing)} cells, first {missing[0]}")

    # cells of the libraries that the design does not place
    for index in [cell.cell_index() for cell in layout.each_cell() if cell.is_top() and cell.name != arguments.top]:
        layout.delete_cell_rec(index)

    # no time stamps, so that the same layout gives the same file
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(arguments.gds_file, save)
    print(f"def_to_gds.py: {arguments.gds_file}, {len(placed)} cell kinds, dbu {layout.dbu}")


if __name__ == "__main__":
    main()
