# ----------------------------------------------------------------------------
# netlist.py
# Structural Verilog reader for scan tracing
# ----------------------------------------------------------------------------

import re

TOKEN = re.compile(
    r"""
      (?P<space>\s+)
    | (?P<comment>//[^\n]*|/\*.*?\*/)
    | (?P<escaped>\\\S+)
    | (?P<constant>\d*\s*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
    | (?P<number>\d+)
    | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
    | (?P<symbol>\S)
    """,
    re.S | re.X,
)

DIRECTIONS = ("input", "output", "inout")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = {}
        self.drivers = None

    def bits(self, name):
        """Bit nets of a declared name, most significant first."""
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group()
        if kind == "escaped":
            yield ("name", value[1:])
        elif kind == "constant":
            yield ("constant", value.replace(" ", ""))
        else:
            yield (kind, value)


def constant_bits(text):
    width, _, rest = text.partition("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "").lower()
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join("xxxx" if d == "x" else "zzzz" if d == "z" else format(int(d, 16), "04b") for d in digits)
    elif base == "o":
        bits = "".join("xxx" if d == "x" else "zzz" if d == "z" else format(int(d, 8), "03b") for d in digits)
    else:
        bits = format(int(digits), "b")
    width = int(width) if width else len(bits)
    bits = bits.rjust(width, "0")[-width:]
    return [("constant", bit) for bit in bits]


class Parser:
    def __init__(self, text):
        self.stream = list(tokens(text))
        self.position = 0

    def peek(self):
        if self.position < len(self.stream):
            return self.stream[self.position]
        return (None, None)

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token[1] != expected:
            raise ValueError(f"expected '{expected}', found '{token[1]}' at token {self.position}")
        self.position += 1
        return token

    def skip_statement(self):
        while self.peek()[1] not in (";", None):
            self.take()
        self.take()

    def range_(self):
        self.take("[")
        high = int(self.take()[1])
        self.take(":")
        low = int(self.take()[1])
        self.take("]")
        return high, low

    def expression(self, module):
        """Bits of a connection, most significant first."""
        kind, value = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take()[1] == "}":
                    return bits
        if kind == "constant":
            self.take()
            return constant_bits(value)
        if kind == "number":
            self.take()
            return constant_bits(f"32'd{value}")
        if kind != "name":
            raise ValueError(f"unexpected '{value}' in a connection of {module.name}")
        self.take()
        if self.peek()[1] != "[":
            return [("net", bit) for bit in module.bits(value)]
        self.take("[")
        high = int(self.take()[1])
        if self.peek()[1] == ":":
            self.take()
            low = int(self.take()[1])
            self.take("]")
            step = -1 if high >= low else 1
            return [("net", f"{value}[{index}]") for index in range(high, low + step, step)]
        self.take("]")
        return [("net", f"{value}[{high}]")]

    def declaration(self, module, keyword):
        span = None
        while self.peek()[1] in ("wire", "reg", "signed"):
            self.take()
        if self.peek()[1] == "[":
            span = self.range_()
        while True:
            name = self.take()[1]
            if span is not None:
                module.ranges[name] = span
            if keyword in DIRECTIONS:
                module.ports[name] = keyword
            if self.take()[1] == ";":
                return

    def instance(self, module, cell):
        if self.peek()[1] == "#":
            depth = 0
            while True:
                value = self.take()[1]
                if value == "(":
                    depth += 1
                elif value == ")":
                    depth -= 1
                    if depth == 0:
                        break
        instance = Instance(cell, self.take()[1])
        self.take("(")
        while self.peek()[1] != ")":
            if self.peek()[1] == ",":
                self.take()
                continue
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            if self.peek()[1] == ")":
                bits = []
            else:
                bits = self.expression(module)
            self.take(")")
            instance.pins[pin] = bits
        self.take(")")
        self.take(";")
        module.instances.append(instance)

    def assign(self, module):
        target = self.expression(module)
        self.take("=")
        source = self.expression(module)
        self.take(";")
        # A shorter source is padded with zeros, as Verilog extends it
        padding = [("constant", "0")] * max(0, len(target) - len(source))
        source = (padding + source)[-len(target):]
        for (kind, net), driver in zip(target, source):
            module.assigns[net] = driver

    def modules(self):
        found = {}
        while self.peek()[0] is not None:
            if self.take()[1] != "module":
                continue
            module = Module(self.take()[1])
            self.skip_statement()
            while True:
                kind, value = self.peek()
                if value == "endmodule":
                    self.take()
                    break
                if value is None:
                    raise ValueError(f"module {module.name} has no endmodule")
                self.take()
                if value in DIRECTIONS or value in ("wire", "reg", "tri", "supply0", "supply1"):
                    self.declaration(module, value)
                elif value == "assign":
                    self.assign(module)
                elif kind == "name":
                    self.instance(module, value)
                else:
                    raise ValueError(f"unexpected '{value}' in module {module.name}")
            found[module.name] = module
        return found


def read_netlist(path):
    with open(path) as handle:
        return Parser(handle.read()).modules()


# Models are read for their port directions alone, since their bodies hold
# primitives and tables that the netlist reader does not take
MODEL_MODULE = re.compile(r"^\s*module\s+(\S+?)\s*(?:\((.*?)\))?\s*;(.*?)^\s*endmodule", re.S | re.M)
MODEL_PORT = re.compile(r"^\s*(input|output|inout)\b\s*(?:wire|reg)?\s*(?:\[[^\]]*\])?\s*([^;]*);", re.M)


def read_directions(path):
    with open(path) as handle:
        text = handle.read()
    cells = {}
    for match in MODEL_MODULE.finditer(text):
        outputs = set()
        inputs = set()
        direction = None
        for item in (match.group(2) or "").split(","):
            words = re.sub(r"\[[^\]]*\]", " ", item).split()
            if words and words[0] in DIRECTIONS:
                direction = words[0]
            if direction is not None and words:
                (outputs if direction == "output" else inputs).add(words[-1])
        for direction, names in MODEL_PORT.findall(match.group(3)):
            for name in names.split(","):
                name = name.strip()
                if not name:
                    continue
                (outputs if direction == "output" else inputs).add(name)
        cells[match.group(1)] = (inputs, outputs)
    return cells
