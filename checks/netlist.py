import gzip
import os
import re


class NetlistError(Exception):
    pass


TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|`[^\n]*"
    r"|(\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{},;.:=#-]|.)",
    re.S,
)

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "wand", "wor", "logic"}
SKIPPED = {"parameter", "localparam", "defparam", "genvar", "specparam", "timeunit", "timeprecision"}


def read_text(path):
    if not os.path.isfile(path):
        raise NetlistError(f"{path}: no such file")
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", errors="replace") as handle:
        return handle.read()


def const_bits(token):
    size, _, rest = token.partition("'")
    rest = rest.lstrip("sS")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[rest[0].lower()]
    digits = rest[1:].replace("_", "").lower()
    if base == 10:
        value = format(int(digits), "b")
    else:
        step = {2: 1, 8: 3, 16: 4}[base]
        value = ""
        for digit in digits:
            if digit in "xz?":
                value += ("x" if digit == "x" else "z") * step
            else:
                value += format(int(digit, base), "b").zfill(step)
    width = int(size) if size else max(len(value), 32)
    value = value[-width:].rjust(width, "0")
    return [("const", bit) for bit in value]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        msb, lsb = self.ranges.get(name, (None, None))
        if msb is None:
            return [(name, None)]
        step = -1 if msb >= lsb else 1
        return [(name, index) for index in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, text, source):
        self.source = source
        self.tokens = [token for token in TOKEN.findall(text) if token]
        self.position = 0

    def fail(self, message):
        shown = " ".join(self.tokens[self.position:self.position + 8])
        raise NetlistError(f"{self.source}: {message} near '{shown}'")

    def peek(self, ahead=0):
        index = self.position + ahead
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            self.fail("unexpected end of file")
        if expected is not None and token != expected:
            self.fail(f"expected '{expected}'")
        self.position += 1
        return token

    def identifier(self):
        token = self.take()
        if token.startswith("\\"):
            return token[1:]
        if not re.match(r"[A-Za-z_][\w$]*$", token):
            self.position -= 1
            self.fail("expected a name")
        return token

    def number(self):
        token = self.take()
        if not token.isdigit():
            self.position -= 1
            self.fail("expected a number")
        return int(token)

    def skip_to(self, stop):
        depth = 0
        while True:
            token = self.take()
            if token in "([{":
                depth += 1
            elif token in ")]}":
                depth -= 1
            elif token == stop and depth <= 0:
                return

    def parse(self):
        modules = {}
        while self.peek() is not None:
            token = self.take()
            if token in ("module", "macromodule"):
                module = self.module()
                modules[module.name] = module
            elif token == "primitive":
                self.skip_block("endprimitive")
            else:
                self.position -= 1
                self.fail("expected 'module'")
        if not modules:
            raise NetlistError(f"{self.source}: no module found")
        return modules

    def skip_block(self, end):
        while self.take() != end:
            pass

    def range(self):
        self.take("[")
        msb = self.signed_number()
        self.take(":")
        lsb = self.signed_number()
        self.take("]")
        return msb, lsb

    def signed_number(self):
        if self.peek() == "-":
            self.take()
            return -self.number()
        return self.number()

    def module(self):
        module = Module(self.identifier())
        if self.peek() == "#":
            self.take()
            self.take("(")
            self.skip_to(")")
        if self.peek() == "(":
            self.take()
            while self.peek() != ")":
                if self.peek() in DECLARATIONS:
                    self.declaration(module, header=True)
                else:
                    module.ports.append(self.identifier())
                if self.peek() == ",":
                    self.take()
            self.take(")")
        self.take(";")
        while True:
            token = self.peek()
            if token is None:
                self.fail(f"module {module.name} has no endmodule")
            if token == "endmodule":
                self.take()
                return module
            if token in DECLARATIONS:
                self.declaration(module)
            elif token == "assign":
                self.take()
                while True:
                    left = self.expression(module)
                    self.take("=")
                    right = self.expression(module)
                    module.assigns.append((left, right))
                    if self.take() == ";":
                        break
            elif token in SKIPPED:
                self.skip_to(";")
            elif token == "specify":
                self.skip_block("endspecify")
            else:
                self.instance(module)

    def declaration(self, module, header=False):
        kind = self.take()
        direction = kind if kind in ("input", "output", "inout") else None
        while self.peek() in ("wire", "reg", "logic", "signed", "tri"):
            self.take()
        bounds = self.range() if self.peek() == "[" else None
        while True:
            name = self.identifier()
            if bounds is not None:
                module.ranges[name] = bounds
            if direction is not None:
                module.directions[name] = direction
                if header:
                    module.ports.append(name)
            if self.peek() == "=":
                self.take()
                value = self.expression(module)
                module.assigns.append((module.bits(name), value))
            if header:
                if self.peek() == "," and self.peek(1) not in DECLARATIONS:
                    self.take()
                    continue
                return
            if self.take() == ";":
                return

    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take()
            if self.peek(1) == "{" and self.peek().isdigit():
                count = self.number()
                self.take("{")
                inner = self.expression(module)
                self.take("}")
                self.take("}")
                return inner * count
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        if "'" in token:
            self.take()
            return const_bits(token)
        if token.isdigit():
            self.take()
            return const_bits(f"32'd{token}")
        name = self.identifier()
        if self.peek() != "[":
            return module.bits(name)
        self.take("[")
        msb = self.signed_number()
        if self.peek() == ":":
            self.take()
            lsb = self.signed_number()
            self.take("]")
            step = -1 if msb >= lsb else 1
            return [(name, index) for index in range(msb, lsb + step, step)]
        self.take("]")
        return [(name, msb)]

    def instance(self, module):
        cell = self.identifier()
        if self.peek() == "#":
            self.take()
            self.take("(")
            self.skip_to(")")
        name = self.identifier()
        if self.peek() == "[":
            self.fail("instance arrays are not supported")
        self.take("(")
        connections = {}
        order = []
        while self.peek() != ")":
            if self.peek() == ".":
                self.take()
                pin = self.identifier()
                self.take("(")
                connections[pin] = [] if self.peek() == ")" else self.expression(module)
                self.take(")")
            else:
                order.append(self.expression(module))
            if self.peek() == ",":
                self.take()
            elif self.peek() != ")":
                self.fail(f"bad connection list of instance {name}")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, connections, order))


class Design:
    """flat view: leaf instances with their pins on net numbers"""

    def __init__(self, modules, top, leaf_patterns=()):
        self.modules = modules
        self.top = top
        self.parent = []
        self.names = {}
        self.leaves = []
        self.ports = {}
        self.leaf_patterns = [re.compile(pattern) for pattern in leaf_patterns]
        module = modules[top]
        binding = {}
        for port in module.ports:
            for bit in module.bits(port):
                binding[bit] = self.net(("", bit))
                self.ports[self.bit_name(bit)] = (module.directions.get(port, "inout"), binding[bit])
        self.elaborate(module, (), binding, [top])

    def net(self, key):
        number = self.names.get(key)
        if number is None:
            number = len(self.parent)
            self.parent.append(number)
            self.names[key] = number
        return number

    def find(self, number):
        root = number
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[number] != root:
            self.parent[number], number = root, self.parent[number]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first

    @staticmethod
    def bit_name(bit):
        name, index = bit
        return name if index is None else f"{name}[{index}]"

    def resolve(self, bits, prefix, binding):
        result = []
        for bit in bits:
            if bit[0] == "const":
                result.append(self.net(("const", bit[1])))
            elif bit in binding:
                result.append(binding[bit])
            else:
                number = self.net((prefix, bit))
                binding[bit] = number
                result.append(number)
        return result

    def is_leaf(self, cell):
        if cell not in self.modules:
            return True
        return any(pattern.match(cell) for pattern in self.leaf_patterns)

    def elaborate(self, module, levels, binding, stack):
        prefix = "".join(level + "." for level in levels)
        for left, right in module.assigns:
            left_nets = self.resolve(left, prefix, binding)
            right_nets = self.resolve(right, prefix, binding)
            if len(right_nets) < len(left_nets):
                right_nets = [self.net(("const", "0"))] * (len(left_nets) - len(right_nets)) + right_nets
            for target, source in zip(left_nets, right_nets[-len(left_nets):]):
                self.union(target, source)
        for cell, name, connections, order in module.instances:
            path = prefix + name
            if self.is_leaf(cell):
                if order:
                    raise NetlistError(f"instance {path} of {cell} is connected by position")
                pins = {pin: self.resolve(bits, prefix, binding) for pin, bits in connections.items()}
                self.leaves.append((cell, path, pins, levels + (name,)))
                continue
            if cell in stack:
                raise NetlistError(f"module {cell} instantiates itself")
            child = self.modules[cell]
            if order:
                connections = dict(zip(child.ports, order))
            child_binding = {}
            for pin, bits in connections.items():
                if pin not in child.ports:
                    raise NetlistError(f"instance {path} of {cell} has no port {pin}")
                parent_nets = self.resolve(bits, prefix, binding)
                child_bits = child.bits(pin)
                for bit, number in zip(child_bits, parent_nets[-len(child_bits):] if parent_nets else []):
                    child_binding[bit] = number
            self.elaborate(child, levels + (name,), child_binding, stack + [cell])


def find_top(modules, top=None):
    if top is not None:
        if top not in modules:
            raise NetlistError(f"top module {top} not in the netlist")
        return top
    used = {cell for module in modules.values() for cell, _, _, _ in module.instances}
    roots = [name for name in modules if name not in used]
    if len(roots) != 1:
        raise NetlistError(f"cannot pick a top module among {', '.join(sorted(roots)) or 'none'}")
    return roots[0]


def load(path, top=None, leaf_patterns=()):
    modules = Parser(read_text(path), path).parse()
    return Design(modules, find_top(modules, top), leaf_patterns)


def def_components(path):
    """(instance, cell) of every component of a DEF"""
    text = read_text(path)
    match = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if match is None:
        raise NetlistError(f"{path}: no COMPONENTS section")
    components = re.findall(r"-\s+(\S+)\s+(\S+)", match.group(2))
    if len(components) != int(match.group(1)):
        raise NetlistError(f"{path}: COMPONENTS gives {match.group(1)} but lists {len(components)}")
    return components


def is_def(path):
    return re.search(r"\.def(\.gz)?$", path) is not None


def split_path(path):
    """hierarchy levels of an instance name, dots and slashes outside brackets"""
    parts = []
    depth = 0
    current = ""
    for char in path:
        if char == "[":
            depth += 1
        elif char == "]":
            depth -= 1
        if char in "./" and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
    parts.append(current)
    return parts
