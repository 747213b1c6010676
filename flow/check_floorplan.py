#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

import numpy

UTILIZATION_RANGE = (61.0, 63.0)
PIN_TOLERANCE = 0.001
KEEPOUT_SIZE = 20.0
KEEPOUT_CENTER = (0.40, 0.55)
KEEPOUT_LAYERS = ["M1", "M2", "M3", "M4"]
SCAN_CHAINS = 16
CACHE_CHANNEL = 12.0
CACHE_CHANNEL_TOLERANCE = 1.5
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_WIRE_LAYERS = {"M1", "M2", "M5", "M6", "M8", "M9"}
SUPPLY_PIN_LAYER = "M9"
PIN_SIDES = [
    ("clk", "north"),
    ("rst_n", "north"),
    ("scan_*", "north"),
    ("pos_*", "west"),
    ("prim_*", "west"),
    ("plane_*", "east"),
    ("tri_*", "east"),
]
SETTINGS_WANTED = {
    "DIE_AREA": "0 0 279.234 181.44",
    "CORE_AREA": "2.16 2.16 277.074 179.28",
    "CORE_UTILIZATION_MIN": "61",
    "CORE_UTILIZATION_MAX": "63",
    "KEEPOUT_SIZE": "20",
    "KEEPOUT_CENTER": "0.40 0.55",
    "KEEPOUT_LAYERS": "M1 M2 M3 M4",
    "SCAN_CHAINS": "16",
    "SPARE_REACH": "30",
}
SPARE_PITCH_MAX = 30.0
SPARE_NAME = re.compile(r"spare_(\d+)_(\w+)$")
ROW_SAMPLE = 0.5


class CheckError(Exception):
    pass


class Report:
    def __init__(self):
        self.failures = []

    def check(self, condition, message):
        if not condition:
            self.failures.append(message)
        return condition


def unescape(name):
    return name.replace("\\", "")


# settings

def read_settings(path):
    values = {}
    pending = None
    with open(path) as text:
        for number, line in enumerate(text, 1):
            stripped = line.rstrip("\n")
            if pending is not None:
                name, value = pending
                value += " " + stripped.rstrip("\\").strip()
                pending = (name, value) if stripped.endswith("\\") else None
                values[name] = value.strip()
                continue
            if not stripped.strip() or stripped.lstrip().startswith("#"):
                continue
            match = re.match(r"^(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*(\?=|:=|=)\s*(.*)$", stripped)
            if not match:
                raise CheckError(f"{path}:{number}: unparsed line: {stripped}")
            name, _, value = match.groups()
            if value.endswith("\\"):
                pending = (name, value.rstrip("\\").strip())
            values[name] = value.rstrip("\\").strip()
    return values


# LEF: sizes, pin directions, sites and vias

def read_lefs(paths):
    masters = {}
    vias = {}
    site_height = None
    for path in paths:
        with open(path) as text:
            lines = text.read().split("\n")
        master = None
        via = None
        site = False
        pin = None
        layer = None
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = {"size": None, "pins": {}, "block": False}
                masters[words[1]] = master
                pin = None
            elif words[0] == "SITE" and len(words) == 2 and master is None:
                site = True
            elif words[0] == "SIZE" and len(words) >= 4:
                if site and site_height is None:
                    site_height = float(words[3])
                elif master is not None and master["size"] is None:
                    master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and master is not None and pin is None:
                master["block"] = words[1] == "BLOCK"
            elif words[0] == "PIN" and master is not None:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                master["pins"][pin] = words[1]
            elif words[0] == "VIA" and master is None and len(words) >= 2:
                via = {"layers": set(), "box": None}
                vias[words[1]] = via
            elif words[0] == "LAYER" and via is not None:
                layer = words[1]
                via["layers"].add(layer)
            elif words[0] == "RECT" and via is not None:
                x0, y0, x1, y1 = (float(value) for value in words[1:5])
                via["box"] = merge(via["box"], (x0, y0, x1, y1))
            elif words[0] == "END" and len(words) == 2:
                if via is not None and words[1] in vias:
                    via = None
                elif pin is not None and words[1] == pin:
                    pin = None
                elif master is not None and words[1] in masters:
                    master = None
                elif site:
                    site = False
    return masters, vias, site_height


def merge(box, other):
    if box is None:
        return other
    return (min(box[0], other[0]), min(box[1], other[1]), max(box[2], other[2]), max(box[3], other[3]))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(outer, inner, slack=0.011):
    return (outer[0] <= inner[0] + slack and outer[1] <= inner[1] + slack
            and outer[2] >= inner[2] - slack and outer[3] >= inner[3] - slack)


# DEF

SECTIONS = {"VIAS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS", "REGIONS", "GROUPS",
            "PROPERTYDEFINITIONS", "NONDEFAULTRULES", "SCANCHAINS"}
STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS", "GCELLGRID"}
PLACEMENT = {"PLACED", "FIXED", "FIRM", "COVER"}


def statements(path):
    section = None
    words = []
    start = None
    with open(path) as text:
        for number, line in enumerate(text, 1):
            tokens = line.split()
            if not tokens:
                continue
            if not words:
                start = number
                head = tokens[0]
                if head == "END":
                    if len(tokens) == 2 and tokens[1] == section:
                        section = None
                        continue
                    if len(tokens) == 2 and tokens[1] == "DESIGN" and section is None:
                        yield None, ["END", "DESIGN"], number
                        continue
                    raise CheckError(f"{path}:{number}: unparsed line: {line.strip()}")
                if section is None:
                    if head in SECTIONS and len(tokens) == 3 and tokens[2] == ";":
                        section = head
                        continue
                    if head not in STATEMENTS:
                        raise CheckError(f"{path}:{number}: unparsed line: {line.strip()}")
                elif head != "-":
                    raise CheckError(f"{path}:{number}: unparsed line in {section}: {line.strip()}")
            words.extend(tokens)
            if words[-1] == ";":
                yield section, words[:-1], start
                words = []
    if words or section is not None:
        raise CheckError(f"{path}: ends inside a statement or section")


def points(words):
    found = []
    index = 0
    while index < len(words):
        if words[index] == "(":
            found.append((words[index + 1], words[index + 2]))
            index += 4
        else:
            index += 1
    return found


def read_def(path, lef_vias):
    design = {"components": {}, "pins": {}, "blockages": [], "rows": [], "nets": {},
              "special": [], "vias": dict(lef_vias), "die": None, "dbu": None, "ended": False}
    for section, words, line in statements(path):
        where = f"{path}:{line}"
        if section is None:
            head = words[0]
            if head == "UNITS":
                design["dbu"] = float(words[3])
            elif head == "DIEAREA":
                corners = [(float(x), float(y)) for x, y in points(words)]
                design["die"] = (corners[0][0], corners[0][1], corners[1][0], corners[1][1])
            elif head == "ROW":
                design["rows"].append((float(words[3]), float(words[4]), int(words[7]), float(words[11]), words[5]))
            elif head == "END":
                design["ended"] = True
        elif section == "VIAS":
            read_via(design, words, where)
        elif section == "COMPONENTS":
            read_component(design, words, where)
        elif section == "PINS":
            read_pin(design, words, where)
        elif section == "BLOCKAGES":
            read_blockage(design, words, where)
        elif section == "SPECIALNETS":
            read_special(design, words, where)
        elif section == "NETS":
            read_net(design, words)
    if not design["ended"] or design["dbu"] is None or design["die"] is None:
        raise CheckError(f"{path}: no END DESIGN, UNITS or DIEAREA")
    scale = design["dbu"]
    design["die"] = tuple(value / scale for value in design["die"])
    for via in design["vias"].values():
        if via.get("dbu"):
            via["box"] = tuple(value / scale for value in via["box"])
            via["dbu"] = False
    return design


def read_via(design, words, where):
    name = words[1]
    via = {"layers": set(), "box": None, "dbu": True}
    index = 2
    rule = {}
    while index < len(words):
        key = words[index + 1] if words[index] == "+" else None
        if key is None:
            raise CheckError(f"{where}: unparsed via {name}")
        if key == "RECT":
            via["layers"].add(words[index + 2])
            corners = points(words[index + 3:index + 11])
            box = tuple(float(value) for corner in corners for value in corner)
            via["box"] = merge(via["box"], box)
            index += 11
        elif key == "LAYERS":
            via["layers"].update(words[index + 2:index + 5])
            index += 5
        elif key in ("VIARULE",):
            index += 3
        elif key in ("CUTSIZE", "CUTSPACING", "ROWCOL", "ORIGIN"):
            rule[key] = (float(words[index + 2]), float(words[index + 3]))
            index += 4
        elif key in ("ENCLOSURE", "OFFSET"):
            rule[key] = tuple(float(value) for value in words[index + 2:index + 6])
            index += 6
        else:
            raise CheckError(f"{where}: unparsed via {name}: {key}")
    if via["box"] is None:
        rows, columns = rule.get("ROWCOL", (1, 1))
        cut_x, cut_y = rule.get("CUTSIZE", (0, 0))
        space_x, space_y = rule.get("CUTSPACING", (0, 0))
        enclosure = rule.get("ENCLOSURE", (0, 0, 0, 0))
        half_x = (columns * cut_x + (columns - 1) * space_x) / 2 + max(enclosure[0], enclosure[2])
        half_y = (rows * cut_y + (rows - 1) * space_y) / 2 + max(enclosure[1], enclosure[3])
        via["box"] = (-half_x, -half_y, half_x, half_y)
    design["vias"][name] = via


def read_component(design, words, where):
    name, master = words[1], words[2]
    component = {"master": master, "status": None, "at": None, "orient": None}
    index = 3
    while index < len(words):
        if words[index] != "+":
            raise CheckError(f"{where}: unparsed component {name}")
        key = words[index + 1]
        if key in PLACEMENT:
            component["status"] = key
            component["at"] = (float(words[index + 3]), float(words[index + 4]))
            component["orient"] = words[index + 6]
            index += 7
        elif key == "UNPLACED":
            index += 2
        elif key in ("SOURCE", "WEIGHT", "REGION"):
            index += 3
        elif key == "HALO":
            index += 6 if words[index + 2] != "SOFT" else 7
        else:
            raise CheckError(f"{where}: unparsed component {name}: {key}")
    design["components"][name] = component


def read_pin(design, words, where):
    name = words[1]
    pin = {"net": None, "layers": [], "rects": [], "at": None, "special": False, "use": None}
    index = 2
    while index < len(words):
        if words[index] != "+":
            raise CheckError(f"{where}: unparsed pin {name}")
        key = words[index + 1]
        if key == "NET":
            pin["net"] = words[index + 2]
            index += 3
        elif key in ("DIRECTION", "USE"):
            if key == "USE":
                pin["use"] = words[index + 2]
            index += 3
        elif key == "SPECIAL":
            pin["special"] = True
            index += 2
        elif key == "PORT":
            index += 2
        elif key == "LAYER":
            pin["layers"].append(words[index + 2])
            pin["rects"].append(tuple(float(words[index + offset]) for offset in (4, 5, 8, 9)))
            index += 11
        elif key in PLACEMENT:
            pin["at"] = (float(words[index + 3]), float(words[index + 4]))
            index += 7
        else:
            raise CheckError(f"{where}: unparsed pin {name}: {key}")
    design["pins"][name] = pin


def read_blockage(design, words, where):
    if words[1] == "LAYER":
        kind = words[2]
        rest = words[3:]
    elif words[1] == "PLACEMENT":
        kind = "PLACEMENT"
        rest = words[2:]
    else:
        raise CheckError(f"{where}: unparsed blockage")
    while rest and rest[0] == "+":
        rest = rest[3:] if rest[1] in ("COMPONENT", "SPACING", "DESIGNRULEWIDTH", "PARTIAL") else rest[2:]
    if not rest or rest[0] != "RECT":
        raise CheckError(f"{where}: unparsed blockage")
    corners = points(rest[1:])
    box = (float(corners[0][0]), float(corners[0][1]), float(corners[1][0]), float(corners[1][1]))
    design["blockages"].append((kind, box))


def read_special(design, words, where):
    net = words[1]
    index = 2
    while index < len(words) and words[index] == "(":
        index += 4
    layer = None
    width = 0.0
    shape = None
    last = None
    while index < len(words):
        word = words[index]
        if word == "+" and words[index + 1] == "USE":
            index += 3
        elif word == "+" and words[index + 1] in ("ROUTED", "FIXED", "COVER"):
            layer, width, shape, last = words[index + 2], float(words[index + 3]), None, None
            index += 4
        elif word == "NEW":
            layer, width, shape, last = words[index + 1], float(words[index + 2]), None, None
            index += 3
        elif word == "+" and words[index + 1] == "SHAPE":
            shape = words[index + 2]
            index += 3
        elif word == "(":
            x = last[0] if words[index + 1] == "*" else float(words[index + 1])
            y = last[1] if words[index + 2] == "*" else float(words[index + 2])
            if last is not None:
                design["special"].append({"net": net, "layer": layer, "width": width, "shape": shape,
                                          "from": last, "to": (x, y)})
            last = (x, y)
            index += 4
        elif word == "+" and words[index + 1] == "RECT":
            design["special"].append({"net": net, "layer": words[index + 2], "width": 0.0, "shape": "RECT",
                                      "box": tuple(float(value) for corner in points(words[index + 3:index + 11]) for value in corner)})
            index += 11
        elif last is not None and word not in ("+", "NEW"):
            design["special"].append({"net": net, "layer": layer, "via": word, "at": last, "shape": shape})
            index += 1
        else:
            raise CheckError(f"{where}: unparsed special net {net} at '{word}'")


def read_net(design, words):
    name = words[1]
    connections = []
    index = 2
    while index < len(words) and words[index] == "(":
        connections.append((words[index + 1], words[index + 2]))
        index += 4
    design["nets"][name] = connections


def core_of(design):
    box = None
    for x, y, count, step, _ in design["rows"]:
        box = merge(box, (x, y, x + count * step, y))
    if box is None:
        raise CheckError("no rows")
    return box


# checks

def check_settings(report, settings):
    for name, wanted in SETTINGS_WANTED.items():
        report.check(settings.get(name, "").split() == wanted.split(),
                     f"setting {name} is '{settings.get(name)}', the target is '{wanted}'")
    low, high = settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")
    report.check(low in SIGNAL_LAYERS and high in SIGNAL_LAYERS,
                 f"signal routing layers {low}-{high} are not within M1-M7")


def check_utilization(report, floorplan, masters, scale):
    core = core_of(floorplan)
    area = 0.0
    for name, component in floorplan["components"].items():
        size = masters.get(component["master"], {}).get("size")
        if size is None:
            raise CheckError(f"floorplan: no LEF size for {component['master']}")
        area += size[0] * size[1]
    core_area = (core[2] - core[0]) * (core[3] - core[1] + floorplan["row_height"] * scale) / scale / scale
    utilization = 100.0 * area / core_area
    report.check(UTILIZATION_RANGE[0] <= utilization <= UTILIZATION_RANGE[1],
                 f"starting utilization {utilization:.2f}%, outside {UTILIZATION_RANGE[0]}% to {UTILIZATION_RANGE[1]}%")
    return utilization, core_area


def check_outline(report, floorplan, scale):
    die = list(floorplan["die"])
    wanted_die = [float(value) for value in SETTINGS_WANTED["DIE_AREA"].split()]
    report.check(all(abs(a - b) <= PIN_TOLERANCE for a, b in zip(die, wanted_die)),
                 f"die {die} um, the fixed outline is {wanted_die}")
    rows = core_of(floorplan)
    core = [rows[0] / scale, rows[1] / scale, rows[2] / scale, rows[3] / scale + floorplan["row_height"]]
    wanted_core = [float(value) for value in SETTINGS_WANTED["CORE_AREA"].split()]
    report.check(all(abs(a - b) <= PIN_TOLERANCE for a, b in zip(core, wanted_core)),
                 f"core rows span {[round(value, 3) for value in core]} um, the fixed core is {wanted_core}")


def read_pin_table(path):
    table = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            line = line.strip()
            if not line or line.startswith("#") or line.startswith("name,"):
                continue
            fields = line.split(",")
            if len(fields) != 6:
                raise CheckError(f"{path}:{number}: unparsed line: {line}")
            table[fields[0]] = (fields[1], float(fields[2]), float(fields[3]))
    if not table:
        raise CheckError(f"{path}: no pins")
    return table


def check_pin_table(report, placed, table, scale):
    seen = set()
    for name, pin in placed["pins"].items():
        if pin["special"] or pin["use"] in ("POWER", "GROUND") or pin["at"] is None or not pin["rects"]:
            continue
        seen.add(name)
        if not report.check(name in table, f"pin {name} has no row in the pin table"):
            continue
        layer, x, y = table[name]
        x0, y0, x1, y1 = pin["rects"][0]
        center = ((pin["at"][0] + (x0 + x1) / 2) / scale, (pin["at"][1] + (y0 + y1) / 2) / scale)
        report.check(pin["layers"][0] == layer and abs(center[0] - x) <= PIN_TOLERANCE and abs(center[1] - y) <= PIN_TOLERANCE,
                     f"pin {name} is on {pin['layers'][0]} at ({center[0]:.3f}, {center[1]:.3f}), "
                     f"the pin table puts it on {layer} at ({x:.3f}, {y:.3f})")
    missing = sorted(set(table) - seen)
    report.check(not missing, f"{len(missing)} pins of the pin table are not placed: {', '.join(missing[:5])}")


def component_box(component, masters, scale):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    x, y = component["at"][0] / scale, component["at"][1] / scale
    return (x, y, x + width, y + height)


def keepout_box(core):
    width, height = core[2] - core[0], core[3] - core[1]
    center = (core[0] + KEEPOUT_CENTER[0] * width, core[1] + KEEPOUT_CENTER[1] * height)
    half = KEEPOUT_SIZE / 2
    return (center[0] - half, center[1] - half, center[0] + half, center[1] + half)


def check_keepout(report, placed, core, masters, scale):
    keepout = keepout_box(core)
    placement = [box for kind, box in placed["blockages"] if kind == "PLACEMENT"]
    report.check(any(covers(tuple(v / scale for v in box), keepout) for box in placement),
                 "no placement blockage covers the monitor keep-out")
    for layer in KEEPOUT_LAYERS:
        boxes = [box for kind, box in placed["blockages"] if kind == layer]
        report.check(any(covers(tuple(v / scale for v in box), keepout) for box in boxes),
                     f"no routing blockage on {layer} covers the monitor keep-out")
    inside = [name for name, component in placed["components"].items()
              if component["at"] is not None and overlaps(component_box(component, masters, scale), keepout)]
    report.check(not inside, f"{len(inside)} cells inside the keep-out, first {unescape(inside[0]) if inside else ''}")
    supply = []
    for shape in placed["special"]:
        if "via" in shape:
            via = placed["vias"].get(shape["via"])
            if via is None:
                raise CheckError(f"placed: via {shape['via']} is not defined")
            if not via["layers"] & set(KEEPOUT_LAYERS):
                continue
            x, y = shape["at"][0] / scale, shape["at"][1] / scale
            box = (x + via["box"][0], y + via["box"][1], x + via["box"][2], y + via["box"][3])
        elif shape["layer"] in KEEPOUT_LAYERS:
            box = wire_box(shape, scale)
        else:
            continue
        if overlaps(box, keepout):
            supply.append(shape)
    report.check(not supply, f"{len(supply)} supply shapes on M1-M4 inside the keep-out")
    return keepout


def wire_box(shape, scale):
    if "box" in shape:
        return tuple(value / scale for value in shape["box"])
    half = shape["width"] / 2 / scale
    (x0, y0), (x1, y1) = shape["from"], shape["to"]
    return (min(x0, x1) / scale - (half if y0 == y1 else 0), min(y0, y1) / scale - (half if x0 == x1 else 0),
            max(x0, x1) / scale + (half if y0 == y1 else 0), max(y0, y1) / scale + (half if x0 == x1 else 0))


def check_pins(report, placed, scale):
    die = placed["die"]
    tolerance = 0.5
    for name, pin in placed["pins"].items():
        if pin["special"] or pin["use"] in ("POWER", "GROUND"):
            report.check(pin["layers"] and set(pin["layers"]) == {SUPPLY_PIN_LAYER},
                         f"supply pin {name} is on {sorted(set(pin['layers']))}, not {SUPPLY_PIN_LAYER}")
            continue
        if not report.check(pin["at"] is not None, f"pin {name} is not placed"):
            continue
        x, y = pin["at"][0] / scale, pin["at"][1] / scale
        side = ("west" if x <= die[0] + tolerance else "east" if x >= die[2] - tolerance
                else "south" if y <= die[1] + tolerance else "north" if y >= die[3] - tolerance else "inside")
        wanted = next((where for pattern, where in PIN_SIDES if fnmatch.fnmatchcase(name, pattern)), None)
        report.check(wanted is not None, f"pin {name} has no side in the plan")
        report.check(side == wanted, f"pin {name} is on the {side} side, the plan puts it {wanted}")
        report.check(all(layer in SIGNAL_LAYERS for layer in pin["layers"]), f"pin {name} is on {pin['layers']}")
    clock = placed["pins"].get("clk")
    if report.check(clock is not None and clock["at"] is not None, "no placed clk pin"):
        middle = (die[0] + die[2]) / 2
        report.check(abs(clock["at"][0] / scale - middle) <= 0.02 * (die[2] - die[0]),
                     f"clk at x {clock['at'][0] / scale:.1f} um, not at the middle ({middle:.1f} um) of the north edge")


def check_macros(report, placed, settings, core, masters, scale):
    macros = {name: component for name, component in placed["components"].items()
              if component["master"] in masters and masters[component["master"]].get("block")}
    for name, component in macros.items():
        report.check(component["status"] in ("FIXED", "FIRM"), f"macro {unescape(name)} is not fixed")
        box = component_box(component, masters, scale)
        report.check(covers(core, box), f"macro {unescape(name)} is outside the core")

    def group(pattern):
        return {name: macros[name] for name in macros if fnmatch.fnmatchcase(unescape(name), pattern)}

    # position buffer: west edge, pins facing east
    position = group(settings["POSITION_MACROS"])
    report.check(len(position) == 2, f"{len(position)} position buffer macros, 2 planned")
    for name, component in position.items():
        box = component_box(component, masters, scale)
        report.check(component["orient"] == "FN", f"position buffer {unescape(name)} faces {component['orient']}, not east (FN)")
        report.check(box[0] - core[0] <= 0.5, f"position buffer {unescape(name)} is {box[0] - core[0]:.2f} um from the west edge")
    if len(position) == 2:
        first, second = sorted(component_box(c, masters, scale) for c in position.values())
        report.check(abs(first[0] - second[0]) < 0.01 and first[3] <= second[1] + 0.01,
                     "position buffer macros are not stacked")

    # plane cache: two columns back to back, the east one a channel from the die edge
    cache = group(settings["CACHE_MACROS"])
    report.check(len(cache) == 4, f"{len(cache)} plane cache macros, 4 planned")
    columns = sorted({component["at"][0] for component in cache.values()})
    if report.check(len(columns) == 2, f"plane cache macros stand in {len(columns)} columns, 2 planned"):
        for name, component in cache.items():
            wanted = "N" if component["at"][0] == columns[0] else "FN"
            report.check(component["orient"] == wanted,
                         f"plane cache macro {unescape(name)} is {component['orient']}, its column wants {wanted}")
        east = max(component_box(c, masters, scale)[2] for c in cache.values())
        channel = placed["die"][2] - east
        report.check(abs(channel - CACHE_CHANNEL) <= CACHE_CHANNEL_TOLERANCE,
                     f"channel east of the plane cache is {channel:.2f} um, about {CACHE_CHANNEL} um planned")

    # transformed-vertex caches in the band of their lane, lane 0 on the north side
    lanes = {}
    for name, component in group(settings["TVC_MACROS"]).items():
        match = re.match(r"g_lane\[(\d+)\]", unescape(name))
        report.check(match is not None, f"macro {unescape(name)} names no lane")
        if match:
            lanes.setdefault(int(match.group(1)), []).append(component)
    band = (core[3] - core[1]) / max(1, len(lanes))
    for lane, components in lanes.items():
        report.check(len(components) == 2, f"lane {lane} has {len(components)} TVC macros, 2 planned")
        top = core[3] - lane * band
        for component in components:
            box = component_box(component, masters, scale)
            report.check(box[1] >= top - band - 0.01 and box[3] <= top + 0.01, f"a TVC macro of lane {lane} is outside its band")


def check_supply(report, placed):
    wires = {shape["layer"] for shape in placed["special"]
             if "via" not in shape and shape.get("shape") in ("STRIPE", "FOLLOWPIN", "RING", "COREWIRE")}
    report.check(wires <= SUPPLY_WIRE_LAYERS, f"supply wires on {sorted(wires - SUPPLY_WIRE_LAYERS)}")


def read_chains(path):
    chains = []
    with open(path) as text:
        for number, line in enumerate(text, 1):
            header = re.match(r"^chain (\d+) (scan_in\[\d+\]) (scan_out\[\d+\]) length (\d+) out (true|inverted)$", line.rstrip("\n"))
            member = re.match(r"^  (true|inverted) (\S+)$", line.rstrip("\n"))
            if header:
                chains.append({"index": int(header.group(1)), "in": header.group(2), "out": header.group(3),
                               "length": int(header.group(4)), "out_inverted": header.group(5) == "inverted",
                               "cells": [], "inverted": []})
            elif member and chains:
                chains[-1]["inverted"].append(member.group(1) == "inverted")
                chains[-1]["cells"].append(member.group(2))
            else:
                raise CheckError(f"{path}:{number}: unparsed line: {line.rstrip()}")
    return chains


def check_chains(report, placed, chains_path, settings, masters):
    chains = read_chains(chains_path)
    report.check(len(chains) == SCAN_CHAINS, f"{len(chains)} scan chains, {SCAN_CHAINS} planned")
    report.check(sorted(chain["index"] for chain in chains) == list(range(len(chains))), "chains are not numbered 0 to N-1")
    lengths = [len(chain["cells"]) for chain in chains]
    for chain in chains:
        report.check(chain["length"] == len(chain["cells"]), f"chain {chain['index']} lists {len(chain['cells'])} cells, its header says {chain['length']}")
        report.check(chain["in"] == f"scan_in[{chain['index']}]" and chain["out"] == f"scan_out[{chain['index']}]",
                     f"chain {chain['index']} runs from {chain['in']} to {chain['out']}")
    if lengths:
        report.check(max(lengths) - min(lengths) <= 1, f"chains are not balanced: {min(lengths)} to {max(lengths)}")

    names = {unescape(name): name for name in placed["components"]}
    flops = {unescape(name) for name, component in placed["components"].items()
             if "SI" in masters.get(component["master"], {}).get("pins", {})}
    listed = [cell for chain in chains for cell in chain["cells"]]
    report.check(len(listed) == len(set(listed)), "a flip-flop stands in two chains")
    report.check(set(listed) == flops, f"{len(flops - set(listed))} scan flip-flops in no chain, {len(set(listed) - flops)} listed that are none")
    for chain in chains:
        if chain["cells"]:
            report.check(not fnmatch.fnmatchcase(chain["cells"][-1], settings["SCAN_SYNC_FIRST"]),
                         f"chain {chain['index']} ends on a synchronizer's first stage")

    # connections, through the buffers that repair put in
    pin_net = {}
    driver = {}
    for net, connections in placed["nets"].items():
        for instance, pin in connections:
            pin_net[(unescape(instance), pin)] = net
            if instance == "PIN":
                port = placed["pins"].get(pin)
                if port is not None and port["net"] == net and pin.startswith("scan_in"):
                    driver[net] = ("PIN", pin)
            else:
                master = masters.get(placed["components"][instance]["master"], {})
                if master.get("pins", {}).get(pin) == "OUTPUT":
                    driver[net] = (unescape(instance), pin)

    # the driver of a net through buffers and inverters, and whether they invert
    def source(net):
        inverted = False
        for _ in range(64):
            if net not in driver:
                return None, inverted
            instance, pin = driver[net]
            if instance == "PIN":
                return driver[net], inverted
            master = placed["components"][names[instance]]["master"]
            if master.startswith("INV"):
                inverted = not inverted
            elif not master.startswith(("BUF", "HB")):
                return driver[net], inverted
            net = pin_net.get((instance, "A"))
        return None, inverted

    # each stage inverts, so the polarity at a scan input is the one before it, flipped by the
    # stage and by every inverter on the way
    broken = 0
    for chain in chains:
        previous, polarity = ("PIN", chain["in"]), False
        for cell, inverted in zip(chain["cells"], chain["inverted"]):
            found, flipped = source(pin_net.get((cell, "SI")))
            if found != previous or polarity != (inverted ^ flipped):
                broken += 1
            previous, polarity = (cell, "QN"), not inverted
        found, flipped = source(pin_net.get(("PIN", chain["out"])))
        if found != previous or polarity != (chain["out_inverted"] ^ flipped):
            broken += 1
    report.check(broken == 0, f"{broken} scan connections or polarities do not follow the chain definitions")
    return lengths


# spare cells

def spare_roles(settings):
    roles = {}
    for pair in settings["SPARE_CELLS"].split():
        role, _, master = pair.partition(":")
        if not role or not master:
            raise CheckError(f"setting SPARE_CELLS: unparsed entry {pair}")
        roles[role] = master
    if not roles:
        raise CheckError("setting SPARE_CELLS names no cells")
    return roles


def spares_of(design):
    return {unescape(name): component for name, component in design["components"].items()
            if SPARE_NAME.match(unescape(name))}


def is_block(component, masters):
    return masters.get(component["master"], {}).get("block", False)


def check_spare_settings(report, settings):
    pitch = float(settings["SPARE_PITCH"])
    report.check(0 < pitch <= SPARE_PITCH_MAX, f"setting SPARE_PITCH is {pitch} um, at most {SPARE_PITCH_MAX} um planned")
    return pitch, float(settings["SPARE_REACH"])


def check_spare_stage(report, spares, settings, masters, core, utilization, core_area):
    """clusters as the spares stage left them: mix, status, site and the starting utilization with them"""
    scale = spares["dbu"]
    roles = spare_roles(settings)
    clusters = {}
    for name, component in spares_of(spares).items():
        index, role = SPARE_NAME.match(name).groups()
        if report.check(role in roles, f"spare {name} has a role that SPARE_CELLS does not name"):
            clusters.setdefault(int(index), {})[role] = component
    if not report.check(clusters, "the spares stage DEF holds no spare cells"):
        return clusters, utilization
    report.check(sorted(clusters) == list(range(len(clusters))), "spare clusters are not numbered 0 to N-1")

    # rows by their y, macros with their halo, and the cells placed before the spares
    rows = {}
    for x, y, count, step, orient in spares["rows"]:
        rows.setdefault(y, []).append((x, x + count * step, step, orient))
    halo_x, halo_y = float(settings["MACRO_ROWS_HALO_X"]), float(settings["MACRO_ROWS_HALO_Y"])
    halos = []
    others = {}
    for name, component in spares["components"].items():
        if component["at"] is None or SPARE_NAME.match(unescape(name)):
            continue
        box = component_box(component, masters, scale)
        if is_block(component, masters):
            halos.append((box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y))
        else:
            others.setdefault(component["at"][1], []).append(box)
    keepout = keepout_box(core)

    area = 0.0
    problems = {"incomplete": [], "unfixed": [], "scattered": [], "off rows": [], "keep-out": [], "halo": [], "overlap": []}
    for index, members in sorted(clusters.items()):
        cluster = f"spare_{index:02d}"
        missing = sorted(set(roles) - set(members))
        other = sorted(role for role, component in members.items() if component["master"] != roles[role])
        if missing or other:
            problems["incomplete"].append(f"{cluster} (missing: {' '.join(missing) or 'none'}, other cell: {' '.join(other) or 'none'})")
        unfixed = sorted(role for role, component in members.items() if component["status"] != "FIXED")
        if unfixed:
            problems["unfixed"].append(f"{cluster}_{unfixed[0]}")
        for component in members.values():
            size = masters.get(component["master"], {}).get("size")
            if size is None:
                raise CheckError(f"spares: no LEF size for {component['master']}")
            area += size[0] * size[1]
        if any(component["at"] is None for component in members.values()):
            continue

        # one row, each cell against the next
        placed = sorted(members.items(), key=lambda item: item[1]["at"][0])
        boxes = [component_box(component, masters, scale) for _, component in placed]
        if (len({component["at"][1] for _, component in placed}) != 1
                or any(abs(left[2] - right[0]) > 0.5 / scale for left, right in zip(boxes, boxes[1:]))):
            problems["scattered"].append(cluster)
        for (role, component), box in zip(placed, boxes):
            x, y = component["at"]
            width = masters[component["master"]]["size"][0] * scale
            on_row = any(x0 <= x and x + width <= x1 + 0.5 and (x - x0) % step < 0.5 and orient == component["orient"]
                         for x0, x1, step, orient in rows.get(y, []))
            if not on_row:
                problems["off rows"].append(f"{cluster}_{role}")
            if overlaps(box, keepout):
                problems["keep-out"].append(f"{cluster}_{role}")
            if any(overlaps(box, halo) for halo in halos):
                problems["halo"].append(f"{cluster}_{role}")
            if any(overlaps(box, other) for other in others.get(y, [])):
                problems["overlap"].append(f"{cluster}_{role}")

    messages = {
        "incomplete": "spare clusters without the mix of SPARE_CELLS",
        "unfixed": "spare clusters with cells that are not FIXED",
        "scattered": "spare clusters not abutted in one row",
        "off rows": "spare cells off the rows, their sites or their orientation",
        "keep-out": "spare cells inside the monitor keep-out",
        "halo": "spare cells inside a macro halo",
        "overlap": "spare cells on top of another cell",
    }
    for kind, found in problems.items():
        report.check(not found, f"{len(found)} {messages[kind]}, first {found[0] if found else ''}")

    with_spares = utilization + 100.0 * area / core_area
    low, high = float(settings["CORE_UTILIZATION_MIN"]), float(settings["CORE_UTILIZATION_MAX"])
    report.check(low <= with_spares <= high, f"starting utilization with the spares {with_spares:.2f}%, outside {low}% to {high}%")
    return clusters, with_spares


def cluster_centres(clusters, masters, scale):
    centres = []
    for members in clusters.values():
        box = None
        for component in members.values():
            if component["at"] is not None:
                box = merge(box, component_box(component, masters, scale))
        if box is not None:
            centres.append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
    if not centres:
        raise CheckError("no placed spare clusters")
    return numpy.array(centres)


def nearest(points, centres):
    distance = numpy.empty(len(points))
    for start in range(0, len(points), 4096):
        chunk = points[start:start + 4096]
        distance[start:start + 4096] = numpy.hypot(chunk[:, :1] - centres[:, 0], chunk[:, 1:] - centres[:, 1]).min(axis=1)
    return distance


def row_reach(spares, centres, masters, site_height):
    """farthest free row point from a cluster centre, sampled along the middle of every row"""
    scale = spares["dbu"]
    blocked = [tuple(value / scale for value in box) for kind, box in spares["blockages"] if kind == "PLACEMENT"]
    blocked += [component_box(component, masters, scale) for component in spares["components"].values()
                if component["at"] is not None and is_block(component, masters)]
    samples = []
    for x, y, count, step, _ in spares["rows"]:
        x0, x1, middle = x / scale, (x + count * step) / scale, y / scale + site_height / 2
        xs = numpy.append(numpy.arange(x0, x1, ROW_SAMPLE), x1)
        free = numpy.ones(len(xs), bool)
        for box in blocked:
            if box[1] < middle < box[3]:
                free &= (xs <= box[0]) | (xs >= box[2])
        samples.append(numpy.column_stack((xs[free], numpy.full(int(free.sum()), middle))))
    points = numpy.concatenate(samples) if samples else numpy.empty((0, 2))
    if not len(points):
        raise CheckError("spares: no free row points")
    distance = nearest(points, centres)
    worst = int(distance.argmax())
    return float(distance[worst]), tuple(points[worst]), len(points)


def cell_reach(design, centres, masters, settings, reach):
    """farthest standard cell centre from a cluster centre, fill, taps and spares aside"""
    scale = design["dbu"]
    aside = set(settings["FILL_CELLS"].split()) | {settings["TAP_CELL_NAME"]}
    names = []
    points = []
    for name, component in design["components"].items():
        if (component["at"] is None or component["master"] in aside or is_block(component, masters)
                or SPARE_NAME.match(unescape(name))):
            continue
        if component["master"] not in masters:
            raise CheckError(f"no LEF size for {component['master']}")
        box = component_box(component, masters, scale)
        names.append(name)
        points.append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
    if not points:
        raise CheckError("no placed standard cells")
    distance = nearest(numpy.array(points), centres)
    worst = int(distance.argmax())
    return float(distance[worst]), unescape(names[worst]), len(points), int((distance > reach).sum())


def check_unchanged(report, label, spares, later):
    before, after = spares_of(spares), spares_of(later)
    missing = sorted(set(before) - set(after))
    extra = sorted(set(after) - set(before))

    def where(design, component):
        at = component["at"]
        return None if at is None else (round(at[0] / design["dbu"], 4), round(at[1] / design["dbu"], 4))

    changed = []
    for name in sorted(set(before) & set(after)):
        old, new = before[name], after[name]
        now = (new["master"], where(later, new), new["orient"], new["status"])
        if (old["master"], where(spares, old), old["orient"], old["status"]) != now:
            changed.append(f"{name} is {now[0]} {now[3]} at {now[1]} {now[2]}, the spares stage left "
                           f"{old['master']} {old['status']} at {where(spares, old)} {old['orient']}")
    report.check(not missing, f"{label}: {len(missing)} spare cells missing, first {missing[0] if missing else ''}")
    report.check(not extra, f"{label}: {len(extra)} spare cells that the spares stage did not place, first {extra[0] if extra else ''}")
    report.check(not changed, f"{label}: {len(changed)} spare cells changed, first {changed[0] if changed else ''}")
    return len(before) - len(missing) - len(changed)


def read_taken(path):
    taken = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 3:
                raise CheckError(f"{path}:{number}: unparsed line '{line.strip()}'")
            role, name, master = words
            if name in taken:
                raise CheckError(f"{path}:{number}: {name} taken twice")
            taken[name] = (role, master)
    if not taken:
        raise CheckError(f"{path} lists no spare cell")
    return taken


def check_spare_use(report, placed, masters, taken):
    """spares left free keep every input on their cluster's tie net and their outputs open; taken ones are in use"""
    pins = {}
    for net, connections in placed["nets"].items():
        for instance, pin in connections:
            if instance != "PIN":
                pins.setdefault(unescape(instance), {})[pin] = net
    spares = spares_of(placed)
    unknown = sorted(set(taken) - set(spares))
    report.check(not unknown, f"{len(unknown)} taken spares are no spare cells, first {unknown[0] if unknown else ''}")
    loose = []
    idle = []
    for name, component in sorted(spares.items()):
        cluster, role = SPARE_NAME.match(name).groups()
        if role == "tie":
            continue
        tie = f"spare_{cluster}_low"
        directions = masters.get(component["master"], {}).get("pins", {})
        connected = pins.get(name, {})
        flop = component["master"].startswith("SDF")
        if name in taken:
            used = connected.get("D") != tie if flop else any(
                connected.get(pin) not in (None, tie) for pin, direction in directions.items() if direction == "OUTPUT")
            if not used or taken[name][1] != component["master"]:
                idle.append(f"{name} ({taken[name][0]})")
            continue
        for pin, direction in directions.items():
            net = connected.get(pin)
            if flop and pin in ("CLK", "SE", "SI", "QN"):
                continue
            if direction == "INPUT" and net != tie:
                loose.append(f"{name}/{pin} on {net}")
            elif direction == "OUTPUT" and net is not None:
                loose.append(f"{name}/{pin} drives {net}")
    report.check(not loose, f"{len(loose)} pins of spares not taken are neither tied nor open, first {loose[0] if loose else ''}")
    report.check(not idle, f"{len(idle)} taken spares are not in use or not of their listed master, first {idle[0] if idle else ''}")
    return len(spares) - sum(1 for name in spares if SPARE_NAME.match(name).group(2) == "tie") - len(taken)


def main():
    parser = argparse.ArgumentParser(description="holds the placed design to the floorplan and scan plan")
    parser.add_argument("--floorplan", required=True, help="DEF of the starting floorplan")
    parser.add_argument("--spares", required=True, help="DEF of the spares stage")
    parser.add_argument("--placed", required=True, help="DEF of the placed design")
    parser.add_argument("--chains", help="scan chain definitions")
    parser.add_argument("--spares-only", action="store_true",
                        help="check the spare cells alone, in a layout given as the placed design")
    parser.add_argument("--scan-layout", help="DEF whose scan chains the definitions describe (the placed design unless given)")
    parser.add_argument("--taken", help="spares that a change took, a line each: ROLE INSTANCE MASTER")
    parser.add_argument("--settings", required=True, help="flow settings (make syntax)")
    parser.add_argument("--lef", required=True, nargs="+", help="technology, cell and macro LEF files")
    arguments = parser.parse_args()
    if not arguments.spares_only and not arguments.chains:
        parser.error("--chains is needed unless --spares-only")

    report = Report()
    notes = []
    try:
        settings = read_settings(arguments.settings)
        masters, vias, site_height = read_lefs(arguments.lef)
        floorplan = read_def(arguments.floorplan, {})
        spares = read_def(arguments.spares, vias)
        placed = read_def(arguments.placed, vias)
        scale = placed["dbu"]
        floorplan["row_height"] = site_height
        check_settings(report, settings)
        utilization, core_area = check_utilization(report, floorplan, masters, floorplan["dbu"])
        check_outline(report, floorplan, floorplan["dbu"])
        core_rows = core_of(floorplan)
        core = (core_rows[0] / scale, core_rows[1] / scale, core_rows[2] / scale, core_rows[3] / scale + site_height)
        if not arguments.spares_only:
            check_keepout(report, placed, core, masters, scale)
            check_pins(report, placed, scale)
            check_pin_table(report, placed, read_pin_table(settings["PIN_TABLE"]), scale)
            check_macros(report, placed, settings, core, masters, scale)
            check_supply(report, placed)
            scan_layout = read_def(arguments.scan_layout, vias) if arguments.scan_layout else placed
            lengths = check_chains(report, scan_layout, arguments.chains, settings, masters)

        # spare cells: the stage's own DEF, their reach and later layouts against it
        pitch, reach = check_spare_settings(report, settings)
        clusters, with_spares = check_spare_stage(report, spares, settings, masters, core, utilization, core_area)
        notes.append(f"{len(clusters)} spare clusters of {len(spare_roles(settings))} cells, pitch at most {pitch:g} um, "
                     f"starting utilization {utilization:.2f}% without spares and {with_spares:.2f}% with them")
        centres = cluster_centres(clusters, masters, spares["dbu"]) if clusters else None
        if centres is not None:
            distance, point, count = row_reach(spares, centres, masters, site_height)
            report.check(distance <= reach, f"a free row point at ({point[0]:.2f}, {point[1]:.2f}) is {distance:.2f} um "
                         f"from the nearest spare cluster centre, more than {reach:g} um")
            notes.append(f"reach {distance:.2f} um from {count} free row points (row middles every {ROW_SAMPLE} um) "
                         f"to spare cluster centres, at most {reach:g} um")
            distance, cell, count, beyond = cell_reach(placed, centres, masters, settings, reach)
            report.check(beyond == 0, f"{beyond} placed cells more than {reach:g} um from a spare cluster centre, "
                         f"the farthest {cell} at {distance:.2f} um")
            notes.append(f"reach {distance:.2f} um from {count} placed cell centres ({arguments.placed}, fill, taps and "
                         f"spares aside) to spare cluster centres, at most {reach:g} um")
        later = [(arguments.placed, placed)]
        if not arguments.spares_only and arguments.scan_layout:
            later.append((arguments.scan_layout, scan_layout))
        for path, design in later:
            same = check_unchanged(report, path, spares, design)
            notes.append(f"{same} spare cells in {path} as the spares stage placed them")
        if arguments.spares_only:
            taken = read_taken(arguments.taken) if arguments.taken else {}
            free = check_spare_use(report, placed, masters, taken)
            notes.append(f"{free} spare cells free with inputs tied and outputs open, {len(taken)} taken: "
                         + (", ".join(f"{name} ({role})" for name, (role, _) in sorted(taken.items())) or "none"))
    except (OSError, CheckError, KeyError, ValueError, IndexError) as error:
        print(f"check_floorplan: FAIL: {error}")
        return 1
    for note in notes:
        print(f"check_floorplan: {note}")
    for failure in report.failures:
        print(f"check_floorplan: FAIL: {failure}")
    if report.failures:
        return 1
    if arguments.spares_only:
        print("check_floorplan: pass: spare cells")
        return 0
    print(f"check_floorplan: pass: utilization {utilization:.2f}%, core {core[2] - core[0]:.1f} x {core[3] - core[1]:.1f} um, "
          f"{len(lengths)} chains of {min(lengths)} to {max(lengths)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
