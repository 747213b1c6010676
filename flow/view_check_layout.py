#!/usr/bin/env python3
import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def read_lef(path):
    """Outline, pins and obstructions of the one macro in an abstract, in microns."""
    macro = {"pins": {}, "obstructions": {}}
    pin = None
    section = None
    layer = None
    with open(path) as text:
        for line in text:
            words = line.replace(";", " ").split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "MACRO":
                macro["name"] = words[1]
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "ORIGIN":
                macro["origin"] = (float(words[1]), float(words[2]))
            elif words[0] == "PIN":
                pin = words[1]
                section = macro["pins"].setdefault(pin, {"shapes": []})
            elif words[0] == "OBS":
                section = None
                pin = "OBS"
            elif words[0] == "DIRECTION" and pin and pin != "OBS":
                section["direction"] = words[1]
            elif words[0] == "USE" and pin and pin != "OBS":
                section["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                box = tuple(float(value) for value in words[-4:])
                if pin == "OBS":
                    macro["obstructions"].setdefault(layer, []).append(box)
                else:
                    section["shapes"].append((layer, box))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return macro


def read_def(path):
    """Die, routing obstructions and placement blockages of a DEF, in microns."""
    found = {"obstructions": {}, "placement": []}
    units = 1000
    inside = False
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                found["die"] = tuple(value / units for value in numbers[:4])
            elif line.startswith("BLOCKAGES"):
                inside = True
            elif line.startswith("END BLOCKAGES"):
                break
            elif inside:
                numbers = [int(value) / units for value in re.findall(r"-?\d+", line.split("RECT", 1)[-1])]
                if " LAYER " in line:
                    layer = line.split("LAYER")[1].split()[0]
                    found["obstructions"].setdefault(layer, []).append(tuple(numbers[:4]))
                elif " PLACEMENT " in line:
                    found["placement"].append(tuple(numbers[:4]))
    return found


def layer_map(tech):
    """LEF layer names with their GDS layer and datatype, from the KLayout technology's DEF map."""
    root = ElementTree.parse(tech).getroot()
    text = root.find("reader-options/lefdef/layer-map").text
    return {name: (int(layer), int(datatype)) for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", text)}


def tech_layers(path):
    """Layer names and types of a technology LEF, bottom up."""
    layers = []
    name = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if len(words) == 2 and words[0] == "LAYER":
                name = words[1]
            elif name and words[:1] == ["TYPE"]:
                layers.append((name, words[1]))
                name = None
    return layers


def main():
    parser = argparse.ArgumentParser(description="reads back the GDS and the abstract of a block and sets them against each other and the DEF")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the DEF layer map")
    parser.add_argument("--top", required=True)
    parser.add_argument("--top-signal-layer", required=True)
    parser.add_argument("--allow-empty", default="", help="regular expression for cells that have no layout")
    arguments = parser.parse_args()
    faults = []

    layout = db.Layout()
    layout.read(arguments.gds)
    scale = 1 / layout.dbu

    def box(values):
        return db.Box(*[round(value * scale) for value in values])

    def region(boxes):
        shapes = db.Region()
        for values in boxes:
            shapes.insert(box(values))
        return shapes.merged()

    def describe(shapes):
        first = next(shapes.each()).bbox().to_dtype(layout.dbu)
        return f"{shapes.count()} shapes, {shapes.area() / scale / scale:.4f} um2, first at {first}"

    # GDS: one top cell, its size, cells without layout
    tops = [cell.name for cell in layout.top_cells()]
    print(f"gds {arguments.gds}: top cells {', '.join(tops)}, dbu {layout.dbu} um")
    if tops != [arguments.top]:
        faults.append(f"top cells {tops}, not [{arguments.top}]")
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"view_check_layout.py: no cell {arguments.top} in {arguments.gds}")
    size = top.dbbox()
    print(f"size {size.width():.3f} x {size.height():.3f} um, box {size}")
    allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
    called = [layout.cell(index) for index in top.called_cells()]
    empty = sorted(cell.name for cell in called if cell.is_empty())
    print(f"cells {len(called)}, empty {len(empty)}: {' '.join(empty)}")
    for name in empty:
        if not (allowed and allowed.fullmatch(name)):
            faults.append(f"cell {name} has no layout")

    names = layer_map(arguments.tech)
    lef = read_lef(arguments.lef)
    def_file = read_def(arguments.def_file)
    layers = tech_layers(arguments.tech_lef)
    routing = [name for name, kind in layers if kind == "ROUTING"]

    # outline: the abstract's size, the GDS's outline and box, and the DEF's die
    die = def_file["die"]
    origin = lef.get("origin", (0.0, 0.0))
    outline_layer = layout.find_layer(*names["DIEAREA"])
    outlines = [shape.dbbox() for shape in top.shapes(outline_layer).each()] if outline_layer is not None else []
    print(f"outline: abstract {lef['size'][0]} x {lef['size'][1]} at {origin}, gds {outlines}, def die {die}")
    if lef.get("name") != arguments.top:
        faults.append(f"abstract holds {lef.get('name')}, not {arguments.top}")
    if box((-origin[0], -origin[1], lef["size"][0] - origin[0], lef["size"][1] - origin[1])) != box(die):
        faults.append(f"abstract outline {lef['size']} at {origin} is not the die {die}")
    if len(outlines) != 1 or box((outlines[0].left, outlines[0].bottom, outlines[0].right, outlines[0].top)) != box(die):
        faults.append(f"GDS outline {outlines} is not the die {die}")
    if top.bbox() != box(die):
        faults.append(f"GDS reaches {size}, past the die {die}")

    # pins: each shape of the abstract is a pin shape of the GDS on the same layer and net, and the other way
    in_gds = {}
    labels = {}
    for name in routing:
        if f"{name}.PIN" not in names:
            continue
        pin_layer = layout.find_layer(*names[f"{name}.PIN"])
        drawn_layer = layout.find_layer(*names[name])
        label_layer = layout.find_layer(*names[f"{name}.LABEL"])
        if pin_layer is None:
            continue
        for shape in top.shapes(pin_layer).each():
            net = shape.property(1)
            if net is None and drawn_layer is not None:
                # supply pins carry no name; the wire under them does
                wires = {wire.property(1) for wire in top.shapes(drawn_layer).each_overlapping(shape.bbox()) if wire.bbox().contains(shape.bbox())}
                net = "/".join(sorted(str(wire) for wire in wires))
            in_gds.setdefault(net, set()).add((name, shape.bbox()))
        if label_layer is not None:
            for shape in top.shapes(label_layer).each():
                if shape.is_text():
                    labels.setdefault(shape.text.string, []).append((name, db.Point(shape.text.x, shape.text.y)))
    in_lef = {pin: {(layer, box(values)) for layer, values in entry["shapes"]} for pin, entry in lef["pins"].items()}
    print(f"pins: abstract {len(in_lef)}, gds {len(in_gds)}, labels {len(labels)}")
    for pin in sorted(set(in_lef) | set(in_gds), key=str):
        if in_lef.get(pin) != in_gds.get(pin):
            shown = [sorted(f"{layer} {shape.to_dtype(layout.dbu)}" for layer, shape in found.get(pin, []))[:2] for found in (in_lef, in_gds)]
            faults.append(f"pin {pin}: abstract {shown[0]}, GDS {shown[1]}")
            continue
        placed = labels.get(pin, [])
        if not any(layer == text_layer and shape.contains(point) for text_layer, point in placed for layer, shape in in_lef[pin]):
            faults.append(f"pin {pin}: no label on its shapes in the GDS")

    # pins on the die's edges, signals on their layers, supplies on the top straps
    edge = box(die)
    kinds = {}
    for pin, entry in lef["pins"].items():
        use = entry.get("use", "SIGNAL")
        for layer, values in entry["shapes"]:
            shape = box(values)
            kinds.setdefault((use, layer), 0)
            kinds[(use, layer)] += 1
            if use == "SIGNAL" and not (shape.left == edge.left or shape.right == edge.right or shape.bottom == edge.bottom or shape.top == edge.top):
                faults.append(f"pin {pin} on {layer} off the die's edge at {values}")
    print("pin shapes: " + ", ".join(f"{use} {layer} {count}" for (use, layer), count in sorted(kinds.items())))
    for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        if lef["pins"].get(supply, {}).get("use") != use:
            faults.append(f"supply pin {supply} is not {use} in the abstract")

    # keep-outs: open on their own layers in the abstract, blocked on the layers above up to the top
    # signal layer, and those layers blocked over the rest of the die
    keepouts = def_file["obstructions"]
    die_region = region([die])
    top_signal = routing.index(arguments.top_signal_layer)
    for name in routing[: top_signal + 1]:
        holes = region(keepouts.get(name, []))
        blocked = region(lef["obstructions"].get(name, []))
        expected = die_region - holes
        print(f"{name}: keep-out {holes.area() / scale / scale:.1f} um2, blocked {blocked.area() / scale / scale:.1f} of {die_region.area() / scale / scale:.1f} um2")
        if not (blocked ^ expected).is_empty():
            faults.append(f"{name}: the obstructions differ from the die less its keep-outs by {describe(blocked ^ expected)}")
    for name, boxes in sorted(keepouts.items()):
        print(f"keep-out {name}: {boxes}")

    # the GDS: every metal shape under an obstruction or a pin of the abstract
    for name in routing:
        if name not in names:
            continue
        drawn_layer = layout.find_layer(*names[name])
        if drawn_layer is None:
            continue
        covered = region(lef["obstructions"].get(name, []) + [values for entry in lef["pins"].values() for layer, values in entry["shapes"] if layer == name])
        open_area = die_region - covered
        if open_area.is_empty():
            continue
        shapes = db.Region(top.begin_shapes_rec_overlapping(drawn_layer, open_area.bbox())) & open_area
        print(f"{name}: open in the abstract {open_area.area() / scale / scale:.1f} um2, metal there {shapes.area() / scale / scale:.4f} um2")
        if not shapes.is_empty():
            faults.append(f"{name}: metal that the abstract leaves open, {describe(shapes)}")

    # The keep-outs are empty in the GDS below the first layer above them. The placement blockage that
    # the DEF reader writes as a marker layer is the one shape allowed there.
    lowest_open = max(index for index, (name, kind) in enumerate(layers) if name in keepouts) + 1
    above = {names[name] for name, kind in layers[lowest_open:] if name in names}
    above |= {names[f"{name}.{suffix}"] for name, kind in layers[lowest_open:] for suffix in ("PIN", "LABEL") if f"{name}.{suffix}" in names}
    above.add(names["DIEAREA"])
    holes = region([values for boxes in keepouts.values() for values in boxes])
    markers = region(def_file["placement"])
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) in above:
            continue
        shapes = db.Region(top.begin_shapes_rec_overlapping(index, holes.bbox())) & holes
        if shapes.is_empty():
            continue
        whole = db.Region(top.begin_shapes_rec(index))
        if not markers.is_empty() and (whole ^ markers).is_empty():
            print(f"keep-out: layer {info} holds the placement blockage alone")
            continue
        faults.append(f"keep-out: layer {info} holds {describe(shapes)}")

    print(f"faults {len(faults)}")
    for fault in faults:
        print(f"fault {fault}")
    if faults:
        sys.exit(f"view_check_layout.py: {len(faults)} faults, first: {faults[0]}")


if __name__ == "__main__":
    main()
