#!/usr/bin/env python3

import argparse
import os
import re
import sys

BITS = range(4)

# role, cell family of its master, one per bit (None: one for all bits or one per bit)
ROLES = {
    "enable_buffer": ("BUF", False),
    "enable_inverter": ("INV", None),
    "reset_inverter": ("INV", False),
    "drop_flop": ("SDFH", True),
    "drop_select": ("AO22", True),
    "drop_clear": ("NOR2", True),
    "view_gate": ("OA22", True),
    "value_inverter": ("INV", True),
}
OPTIONAL_ROLES = {"value_inverter"}

CONTROL_GATE = "u_config.u_control_gate.u_icg"
RESET_FLOP = "u_config.rst_q$_DFF_P_"
VALUE_FLOP = "u_ingress.head_pkt_q[{}]$_DFF_P_"
VALUE_FIRST_BIT = 8
VIEW_FLOP = "u_dispatch.fetch_views_q[{}]$_DFF_P_"

KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}
INSTANCE_HEAD = re.compile(r"(?m)^[ \t]*([A-Za-z_][\w$]*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)[ \t]*\(")
NET = re.compile(r"(\\\S+|[A-Za-z_][\w$]*)(\s*\[\d+\])?")
PIN = re.compile(r"\.([A-Za-z_]\w*)\s*\(")


class Failure(Exception):
    pass


def read_map(path):
    roles = {}
    instances = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 3:
                raise Failure(f"{path}:{number}: not ROLE INSTANCE MASTER: {line.strip()}")
            role, instance, master = words
            match = re.fullmatch(r"([a-z_]+)(?:\[(\d+)\])?", role)
            if not match or match.group(1) not in ROLES:
                raise Failure(f"{path}:{number}: unknown role {role}")
            family, per_bit = ROLES[match.group(1)]
            if per_bit is None:
                per_bit = match.group(2) is not None
            if per_bit != (match.group(2) is not None) or (per_bit and int(match.group(2)) not in BITS):
                raise Failure(f"{path}:{number}: role {role} has no bit of 0 to {BITS[-1]}" if per_bit
                              else f"{path}:{number}: role {role} takes no bit")
            if not re.fullmatch(r"spare_\d+_[a-z]+\d*", instance):
                raise Failure(f"{path}:{number}: {instance} is not a spare cell")
            if not master.startswith(family):
                raise Failure(f"{path}:{number}: {role} is a {master}, not a {family} cell")
            if role in roles:
                raise Failure(f"{path}:{number}: role {role} twice")
            if instance in instances:
                raise Failure(f"{path}:{number}: {instance} serves {instances[instance]} and {role}")
            roles[role] = (instance, master)
            instances[instance] = role

    shared = "enable_inverter" in roles
    if shared and any(role.startswith("enable_inverter[") for role in roles):
        raise Failure(f"{path}: one enable inverter for all bits beside inverters per bit")
    needed = [role for role, (family, per_bit) in ROLES.items() if per_bit is False or (per_bit is None and shared)]
    needed += [f"{role}[{bit}]" for role, (family, per_bit) in ROLES.items()
               if (per_bit or (per_bit is None and not shared)) and role not in OPTIONAL_ROLES for bit in BITS]
    missing = [role for role in needed if role not in roles]
    if missing:
        raise Failure(f"{path}: no spare for {' '.join(missing)}")
    return roles


def plain_master(master, scan_map):
    """The synthesized master that the scan swap maps to MASTER."""
    found = []
    for pair in scan_map.split():
        plain, _, scan = pair.partition(":")
        if not plain or not scan:
            raise Failure(f"scan flop map entry {pair} is not PLAIN:SCAN")
        if master.startswith(scan + "_"):
            found.append(plain + master[len(scan):])
    if len(found) != 1:
        raise Failure(f"the scan flop map '{scan_map}' maps {len(found)} masters to {master}")
    return found[0]


def read_pins(text, start):
    """Pin connections of an instance from just after its '(', as pin -> (start, end) of the net."""
    pins = {}
    position = start
    length = len(text)
    while True:
        while position < length and text[position].isspace():
            position += 1
        if text.startswith(");", position):
            return pins
        if position >= length or text[position] != ".":
            raise Failure(f"unread connection near '{text[position:position + 60].strip()}'")
        match = PIN.match(text, position)
        if not match:
            raise Failure(f"unread pin near '{text[position:position + 60].strip()}'")
        pin = match.group(1)
        net_start = position = match.end()
        depth = 0
        while True:
            if position >= length:
                raise Failure(f"pin {pin} is never closed")
            character = text[position]
            if character == "\\":
                while position < length and not text[position].isspace():
                    position += 1
                continue
            if character == "(" or character == "{":
                depth += 1
            elif character == "}":
                depth -= 1
            elif character == ")":
                if depth == 0:
                    break
                depth -= 1
            position += 1
        if pin in pins:
            raise Failure(f"pin {pin} is connected twice")
        pins[pin] = (net_start, position)
        position += 1
        while position < length and text[position].isspace():
            position += 1
        if text.startswith(",", position):
            position += 1


class Netlist:
    def __init__(self, path, top):
        with open(path) as source:
            self.text = source.read()
        head = re.search(rf"(?m)^module\s+{re.escape(top)}\s*\(", self.text)
        if not head:
            raise Failure(f"{path}: no module {top}")
        end = self.text.find("\nendmodule", head.end())
        if end < 0:
            raise Failure(f"{path}: module {top} has no endmodule")
        if re.search(rf"(?m)^module\s+{re.escape(top)}\s*\(", self.text[head.end():]):
            raise Failure(f"{path}: module {top} twice")
        self.path = path
        self.top = top
        self.body_start = head.end()
        self.body_end = end + 1
        self.instances = {}
        for match in INSTANCE_HEAD.finditer(self.text, self.body_start, self.body_end):
            if match.group(1) in KEYWORDS:
                continue
            name = match.group(2)[1:] if match.group(2).startswith("\\") else match.group(2)
            self.instances.setdefault(name, []).append(match)
        if not self.instances:
            raise Failure(f"{path}: module {top} has no instances")
        self.edits = []

    def instance(self, name):
        found = self.instances.get(name, [])
        if len(found) != 1:
            raise Failure(f"{self.path}: {len(found)} instances named {name}" if found
                          else f"{self.path}: no instance {name}")
        match = found[0]
        return match.group(1), read_pins(self.text, match.end())

    def net(self, name, pin):
        master, pins = self.instance(name)
        if pin not in pins:
            raise Failure(f"{self.path}: {name} ({master}) has no pin {pin}")
        start, end = pins[pin]
        net = self.text[start:end].strip()
        if not NET.fullmatch(net):
            raise Failure(f"{self.path}: {name}/{pin} is on '{net}', not on one net")
        return net, (start, end)

    def has_input(self, port):
        return re.search(rf"(?m)^\s*input\s+{re.escape(port)}\s*;", self.text[self.body_start:self.body_end]) is not None

    def declares(self, name):
        return re.search(rf"(?m)^\s*wire\s+(\[[^\]]*\]\s*)?\\?{re.escape(name)}\b", self.text[self.body_start:self.body_end]) is not None


def cell(master, name, pins):
    lines = [f"  {master} {name} ("]
    # an escaped name ends at white space
    lines.append(",\n".join(f"    .{pin}({net} )" if net.startswith("\\") else f"    .{pin}({net})" for pin, net in pins))
    lines.append("  );")
    return "\n".join(lines)


def change(netlist, roles, scan_map, clock):
    for role, (instance, master) in roles.items():
        if instance in netlist.instances:
            raise Failure(f"{netlist.path}: the spare {instance} for {role} is there already")
    for name in ("view_drop_enable", "view_drop_enable_n", "view_drop_reset", "view_drop_kept",
                 "view_drop_next", "view_drop_select", "view_drop_view"):
        if netlist.declares(name):
            raise Failure(f"{netlist.path}: the net {name} is there already")
    if not netlist.has_input(clock):
        raise Failure(f"{netlist.path}: no input {clock}")

    # Nets of the base, by register and instance. The value bits come straight from each register's
    # QN, so the layout's value inverters, which undo the polarity of the buffer net it tapped, are
    # left out. Each view bit is gated at its register's D pin, which has the function of the
    # layout's gate on the mask input of the AND before it.
    enable, _ = netlist.net(CONTROL_GATE, "ENA")
    reset_n, _ = netlist.net(RESET_FLOP, "QN")
    values = [netlist.net(VALUE_FLOP.format(VALUE_FIRST_BIT + bit), "QN")[0] for bit in BITS]
    views = [netlist.net(VIEW_FLOP.format(bit), "D") for bit in BITS]
    for bit, (view, span) in enumerate(views):
        netlist.edits.append((span, f"view_drop_view[{bit}]"))

    def spare(role):
        return roles[role][0]

    def master(role):
        return roles[role][1]

    cells = [
        cell(master("enable_buffer"), spare("enable_buffer"), [("A", enable), ("Y", "view_drop_enable")]),
        cell(master("reset_inverter"), spare("reset_inverter"), [("A", reset_n), ("Y", "view_drop_reset")]),
    ]

    # the layout inverts the enable once for all bits or once per bit
    shared = "enable_inverter" in roles
    if shared:
        cells.append(cell(master("enable_inverter"), spare("enable_inverter"),
                          [("A", "view_drop_enable"), ("Y", "view_drop_enable_n")]))
    else:
        for bit in BITS:
            cells.append(cell(master(f"enable_inverter[{bit}]"), spare(f"enable_inverter[{bit}]"),
                              [("A", "view_drop_enable"), ("Y", f"view_drop_enable_n[{bit}]")]))

    for bit in BITS:
        enable_n = "view_drop_enable_n" if shared else f"view_drop_enable_n[{bit}]"
        kept = f"view_drop_kept[{bit}]"
        select = f"view_drop_select[{bit}]"
        following = f"view_drop_next[{bit}]"
        flop = f"drop_flop[{bit}]"
        cells += [
            cell(master(f"drop_select[{bit}]"), spare(f"drop_select[{bit}]"),
                 [("A1", enable_n), ("A2", kept), ("B1", "view_drop_enable"), ("B2", values[bit]), ("Y", select)]),
            cell(master(f"drop_clear[{bit}]"), spare(f"drop_clear[{bit}]"),
                 [("A", select), ("B", "view_drop_reset"), ("Y", following)]),
            cell(plain_master(master(flop), scan_map), spare(flop), [("QN", kept), ("CLK", clock), ("D", following)]),
            cell(master(f"view_gate[{bit}]"), spare(f"view_gate[{bit}]"),
                 [("A1", views[bit][0]), ("A2", "1'b0"), ("B1", kept), ("B2", "1'b0"), ("Y", f"view_drop_view[{bit}]")]),
        ]

    scalars = ["view_drop_enable", "view_drop_reset"] + (["view_drop_enable_n"] if shared else [])
    buses = ["view_drop_kept", "view_drop_select", "view_drop_next", "view_drop_view"] + ([] if shared else ["view_drop_enable_n"])
    declarations = "\n".join([f"  wire {name};" for name in scalars] + [f"  wire [3:0] {name};" for name in buses])
    first = min(match.start() for found in netlist.instances.values() for match in found)
    netlist.edits.append(((first, first), declarations + "\n"))
    netlist.edits.append(((netlist.body_end, netlist.body_end), "\n".join(cells) + "\n"))

    text = netlist.text
    for (start, end), replacement in sorted(netlist.edits, key=lambda edit: edit[0], reverse=True):
        text = text[:start] + replacement + text[end:]
    return text


def main():
    parser = argparse.ArgumentParser(description="The view drop change on the synthesized netlist, in cells named as the layout's spares.")
    parser.add_argument("netlist", help="synthesized netlist of the base")
    parser.add_argument("--map", required=True, help="the layout's spares by role")
    parser.add_argument("--scan-flop-map", required=True, help="PLAIN:SCAN masters of the scan swap")
    parser.add_argument("--clock", default="clk", help="clock input of the spare flip-flops")
    parser.add_argument("--top", default="tsu")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    try:
        roles = read_map(arguments.map)
        netlist = Netlist(arguments.netlist, arguments.top)
        text = change(netlist, roles, arguments.scan_flop_map, arguments.clock)
    except (Failure, OSError) as error:
        sys.exit(f"view drop netlist: {error}")

    # the generator's line stays first, since readers take the netlist's origin from it
    first_line, _, rest = text.partition("\n")
    note = f"// view drop added by eco/view_drop_netlist.py with the spares of {arguments.map}"
    if first_line.startswith("/*") or first_line.startswith("//"):
        text = f"{first_line}\n{note}\n{rest}"
    else:
        text = f"{note}\n{text}"
    with open(arguments.output + ".new", "w") as output:
        output.write(text)
    os.replace(arguments.output + ".new", arguments.output)

    skipped = sorted(role for role in roles if role.startswith("value_inverter"))
    print(f"view drop netlist: {len(BITS)} bits on {len(roles) - len(skipped)} spares, written to {arguments.output}")
    if skipped:
        print(f"view drop netlist: {' '.join(skipped)} left out, the QN of each value register is at hand")


if __name__ == "__main__":
    main()
