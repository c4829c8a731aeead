import os
import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<directive>`[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:#=])
""", re.X | re.S)
SKIPPED = ("space", "comment", "attribute", "directive")
DECLARATIONS = ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1")
LIBRARY_MODULE = re.compile(r"^\s*module\s+(\S+)\s*\((.*?)\);(.*?)^\s*endmodule", re.M | re.S)
LIBRARY_PORT = re.compile(r"^\s*(input|output|inout)\b\s*(?:wire|reg)?\s*(?:\[[^\]]*\])?\s*([^;]+);", re.M)


class NetlistError(Exception):
    pass


def kit_libraries():
    root = os.environ.get("PDK_ROOT", "")
    files = [
        f"{root}/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd__blackbox.v",
        f"{root}/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v",
    ]
    for path in files:
        if not os.path.isfile(path):
            raise NetlistError(f"missing kit file {path}")
    return files


def pin_directions(paths):
    directions = {}
    for path in paths:
        text = re.sub(r"//[^\n]*", "", open(path).read())
        for match in LIBRARY_MODULE.finditer(text):
            pins = directions.setdefault(match.group(1), {})
            for port in LIBRARY_PORT.finditer(match.group(3)):
                for name in port.group(2).split(","):
                    pins[name.strip()] = port.group(1)
    return directions


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind not in SKIPPED:
            yield kind, match.group()
    yield "end", ""


def constant_bits(text):
    if "'" not in text:
        return format(int(text), "032b")
    size, value = text.replace(" ", "").replace("_", "").split("'")
    value = value.lstrip("sS")
    base, digits = value[0].lower(), value[1:].lower()
    width = {"b": 1, "o": 3, "h": 4}.get(base)
    if width is None:
        bits = format(int(digits), "b")
    else:
        bits = "".join(digit * width if digit in "xz?" else format(int(digit, 16), f"0{width}b") for digit in digits)
    bits = bits.replace("?", "z")
    if size:
        size = int(size)
        pad = bits[0] if bits[0] in "xz" else "0"
        bits = (pad * size + bits)[-size:]
    return bits


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.ranges = {}
        self.directions = {}
        self.instances = []
        self.assigns = []


class Parser:
    def __init__(self, text, source):
        self.stream = tokens(text)
        self.source = source
        self.advance()

    def advance(self):
        self.kind, self.text = next(self.stream)

    def fail(self, expected):
        raise NetlistError(f"{self.source}: expected {expected}, found '{self.text}'")

    def take(self, text=None):
        if text is not None and self.text != text:
            self.fail(f"'{text}'")
        value = self.text
        self.advance()
        return value

    def identifier(self):
        if self.kind == "escaped":
            return self.take()[1:]
        if self.kind == "name":
            return self.take()
        self.fail("an identifier")

    def number(self):
        if self.kind != "number":
            self.fail("a number")
        return int(self.take())

    def range(self):
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def expression(self):
        if self.text == "{":
            self.take("{")
            if self.kind == "number" and "'" not in self.text:
                count = self.number()
                inner = self.expression()
                self.take("}")
                return inner * count
            items = self.expression()
            while self.text == ",":
                self.take(",")
                items = items + self.expression()
            self.take("}")
            return items
        if self.kind == "number":
            return [("const", bit) for bit in constant_bits(self.take())]
        name = self.identifier()
        if self.text != "[":
            return [("whole", name)]
        self.take("[")
        msb = self.number()
        if self.text == ":":
            self.take(":")
            lsb = self.number()
            self.take("]")
            step = -1 if msb >= lsb else 1
            return [("bit", name, index) for index in range(msb, lsb + step, step)]
        self.take("]")
        return [("bit", name, msb)]

    def modules(self):
        found = {}
        while self.kind != "end":
            if self.text != "module":
                self.fail("'module'")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        self.take("module")
        module = Module(self.identifier())
        if self.text == "#":
            self.fail("a module without parameters")
        self.take("(")
        while self.text != ")":
            module.ports.append(self.identifier())
            if self.text == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        while self.text != "endmodule":
            if self.kind == "end":
                self.fail("'endmodule'")
            if self.text in DECLARATIONS:
                self.declaration(module)
            elif self.text == "assign":
                self.take("assign")
                target = self.expression()
                self.take("=")
                module.assigns.append((target, self.expression()))
                self.take(";")
            elif self.kind in ("name", "escaped"):
                self.instance(module)
            else:
                self.fail("a declaration, assign or instance")
        self.take("endmodule")
        return module

    def declaration(self, module):
        kind = self.take()
        if self.text in ("wire", "reg"):
            self.take()
        if self.text == "signed":
            self.take()
        span = self.range() if self.text == "[" else None
        while True:
            name = self.identifier()
            module.ranges[name] = span
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
            if kind.startswith("supply"):
                module.assigns.append(([("whole", name)], [("const", kind[-1])]))
            if self.text != ",":
                break
            self.take(",")
        self.take(";")

    def instance(self, module):
        cell = self.identifier()
        if self.text == "#":
            self.take("#")
            self.take("(")
            depth = 1
            while depth:
                depth += {"(": 1, ")": -1}.get(self.text, 0)
                self.take()
        name = self.identifier()
        self.take("(")
        pins = {}
        while self.text != ")":
            self.take(".")
            pin = self.identifier()
            self.take("(")
            pins[pin] = self.expression() if self.text != ")" else []
            self.take(")")
            if self.text == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))


class Cell:
    __slots__ = ("name", "master", "pins", "directions")

    def __init__(self, name, master, pins, directions):
        self.name = name
        self.master = master
        self.pins = pins
        self.directions = directions

    def net(self, pin):
        bits = self.pins.get(pin)
        return bits[0] if bits and len(bits) == 1 else None

    def outputs(self):
        return [pin for pin in self.pins if self.directions.get(pin) == "output"]


class Design:
    CONSTANTS = {"0": 0, "1": 1, "x": 2, "z": 2}

    def __init__(self, modules, top, directions):
        self.parent = [0, 1, 2]
        self.names = ["1'b0", "1'b1", "1'bx"]
        self.cells = []
        self.ports = {}
        self.library = directions
        self.modules = modules
        self.elaborate(modules[top], "", {})
        for cell in self.cells:
            for pin, bits in cell.pins.items():
                cell.pins[pin] = [self.find(bit) for bit in bits]
        for name in self.ports:
            direction, bit = self.ports[name]
            self.ports[name] = (direction, self.find(bit))
        self.drivers = {}
        self.loads = {}
        for name, (direction, bit) in self.ports.items():
            target = self.drivers if direction == "input" else self.loads
            target.setdefault(bit, []).append(("port", name))
        for cell in self.cells:
            for pin, bits in cell.pins.items():
                target = self.drivers if cell.directions.get(pin) == "output" else self.loads
                for bit in bits:
                    target.setdefault(bit, []).append((cell, pin))

    def new_net(self, name):
        self.parent.append(len(self.parent))
        self.names.append(name)
        return len(self.parent) - 1

    def find(self, bit):
        root = bit
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[bit] != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        if first < 3 and second < 3:
            raise NetlistError(f"constants {self.names[first]} and {self.names[second]} are joined")
        if second < 3:
            first, second = second, first
        self.parent[second] = first

    def elaborate(self, module, prefix, bound):
        local = dict(bound)

        def bits(items):
            found = []
            for item in items:
                if item[0] == "const":
                    found.append(self.CONSTANTS[item[1]])
                    continue
                name = item[1]
                if item[0] == "whole":
                    span = module.ranges.get(name)
                    if span is None:
                        indices = [None]
                    else:
                        step = -1 if span[0] >= span[1] else 1
                        indices = list(range(span[0], span[1] + step, step))
                else:
                    indices = [item[2]]
                for index in indices:
                    key = (name, index)
                    if key not in local:
                        label = name if index is None else f"{name}[{index}]"
                        local[key] = self.new_net(prefix + label)
                    found.append(local[key])
            return found

        if not prefix:
            for name in module.ports:
                direction = module.directions.get(name)
                if direction is None:
                    raise NetlistError(f"port {name} of {module.name} has no direction")
                for bit, (_, _, index) in zip(bits([("whole", name)]), self.port_items(module, name)):
                    self.ports[name if index is None else f"{name}[{index}]"] = (direction, bit)

        for target, source in module.assigns:
            left, right = bits(target), bits(source)
            for first, second in zip(reversed(left), reversed(right)):
                self.join(first, second)

        for master, name, pins in module.instances:
            path = prefix + name
            if master in self.modules:
                child = self.modules[master]
                mapping = {}
                for port, items in pins.items():
                    if port not in child.directions:
                        raise NetlistError(f"{path}: {master} has no port {port}")
                    wanted = self.port_items(child, port)
                    given = bits(items)
                    for (_, port_name, index), bit in zip(reversed(wanted), reversed(given)):
                        mapping[(port_name, index)] = bit
                self.elaborate(child, path + "/", mapping)
                continue
            directions = self.library.get(master)
            if directions is None:
                raise NetlistError(f"{path}: no model of {master}")
            for pin in pins:
                if pin not in directions:
                    raise NetlistError(f"{path}: {master} has no pin {pin}")
            self.cells.append(Cell(path, master, {pin: bits(items) for pin, items in pins.items()}, directions))

    @staticmethod
    def port_items(module, name):
        span = module.ranges.get(name)
        if span is None:
            return [("bit", name, None)]
        step = -1 if span[0] >= span[1] else 1
        return [("bit", name, index) for index in range(span[0], span[1] + step, step)]

    def driver(self, bit):
        found = self.drivers.get(bit, [])
        return found[0] if len(found) == 1 else None

    def net_name(self, bit):
        return self.names[bit]


def load(path, top=None, libraries=None):
    if not os.path.isfile(path):
        raise NetlistError(f"missing netlist {path}")
    modules = Parser(open(path).read(), path).modules()
    if top is None:
        used = {master for module in modules.values() for master, _, _ in module.instances}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            raise NetlistError(f"{path}: {len(tops)} top modules ({' '.join(tops[:5])}), name one")
        top = tops[0]
    if top not in modules:
        raise NetlistError(f"{path}: no module {top}")
    return Design(modules, top, pin_directions(libraries or kit_libraries()))
