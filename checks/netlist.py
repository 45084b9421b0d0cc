"""Structural Verilog netlists, bit by bit, for the checks."""

import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_$][A-Za-z0-9_$]*)
  | (?P<string>"[^"]*")
  | (?P<symbol>[()\[\]{}:;,.=#])
  | (?P<other>.)
""", re.S | re.X)

DIRECTIONS = ("input", "output", "inout")


def tokens(text):
    for found in TOKEN.finditer(text):
        kind = found.lastgroup
        if kind in ("space", "comment"):
            continue
        value = found.group()
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        yield kind, value


def constant_bits(text):
    """The bits of a sized constant, most significant first."""
    if "'" not in text:
        value = int(text)
        return [f"1'b{(value >> bit) & 1}" for bit in range(31, -1, -1)]
    size, rest = text.split("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "").lower()
    width = int(size) if size else 32
    per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    bits = []
    if per_digit is None:
        value = int(digits)
        bits = [str((value >> bit) & 1) for bit in range(width - 1, -1, -1)]
    else:
        for digit in digits:
            if digit in "xz?":
                bits.extend(["x"] * per_digit)
            else:
                bits.extend(format(int(digit, 16), f"0{per_digit}b")[-per_digit:])
        bits = (["0"] * width + bits)[-width:]
    return [f"1'b{bit}" for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.parent = {}

    def bits(self, name):
        """The bit names of a declared net or port, most significant first."""
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    def port_bits(self, direction=None):
        result = []
        for port in self.ports:
            if direction is None or self.directions.get(port) == direction:
                result.extend(self.bits(port))
        return result

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            # constants stay the name of their group
            if first.startswith("1'b"):
                first, second = second, first
            self.parent[first] = second

    def index(self):
        """Instance pins by net, once every assign has been read."""
        self.pins = {}
        for instance in self.instances.values():
            for pin, net in instance.connections.items():
                self.pins.setdefault(self.find(net), []).append((instance, pin))


class Instance:
    def __init__(self, name, master, connections):
        self.name = name
        self.master = master
        self.connections = connections


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.at = 0

    def peek(self, offset=0):
        if self.at + offset < len(self.items):
            return self.items[self.at + offset][1]
        return None

    def take(self, expected=None):
        value = self.peek()
        if expected is not None and value != expected:
            raise ValueError(f"expected '{expected}' but found '{value}' at token {self.at}")
        self.at += 1
        return value

    def skip_to(self, symbol):
        while self.peek() is not None and self.take() != symbol:
            pass

    def skip_group(self, opening, closing):
        depth = 0
        while True:
            value = self.take()
            if value is None:
                raise ValueError(f"unbalanced '{opening}'")
            if value == opening:
                depth += 1
            elif value == closing:
                depth -= 1
                if depth == 0:
                    return

    def range(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def expression(self, module):
        """The bits of a connection or an assign side, most significant first."""
        value = self.peek()
        if value == "{":
            self.take()
            if re.fullmatch(r"\d+", self.peek() or "") and self.peek(1) == "{":
                count = int(self.take())
                inner = self.expression(module)
                self.take("}")
                return inner * count
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek() == ",":
                    self.take()
                    continue
                self.take("}")
                return bits
        kind = self.items[self.at][0]
        self.take()
        if kind == "number":
            return constant_bits(value)
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            if self.peek() == ":":
                self.take()
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
            self.take("]")
            return [f"{value}[{high}]"]
        return module.bits(value)

    def module(self):
        self.take("module")
        module = Module(self.take())
        if self.peek() == "#":
            self.take()
            self.skip_group("(", ")")
        if self.peek() == "(":
            self.take()
            while self.peek() != ")":
                if self.peek() == "[":
                    self.range()
                elif self.peek() in DIRECTIONS + ("wire", "logic", ","):
                    self.take()
                else:
                    module.ports.append(self.take())
            self.take(")")
        self.take(";")

        while True:
            value = self.peek()
            if value is None:
                raise ValueError(f"module {module.name} has no endmodule")
            if value == "endmodule":
                self.take()
                break
            if value in DIRECTIONS or value in ("wire", "reg", "tri", "supply0", "supply1"):
                self.declaration(module)
            elif value == "assign":
                self.take()
                while True:
                    left = self.expression(module)
                    self.take("=")
                    right = self.expression(module)
                    for first, second in zip(left[::-1], right[::-1]):
                        module.join(first, second)
                    if self.peek() == ",":
                        self.take()
                        continue
                    break
                self.take(";")
            elif value in ("specify", "initial", "always", "function", "task", "generate", "parameter",
                           "localparam", "timeunit", "timeprecision"):
                self.skip_to(";")
            else:
                self.instance(module)
        return module

    def declaration(self, module):
        direction = self.take()
        span = None
        while self.peek() in ("wire", "reg", "logic", "signed"):
            self.take()
        if self.peek() == "[":
            span = self.range()
        while True:
            name = self.take()
            if span is not None:
                module.ranges[name] = span
            if direction in DIRECTIONS:
                module.directions[name] = direction
                if name not in module.ports:
                    module.ports.append(name)
            if self.peek() == "=":
                self.take()
                bits = self.expression(module)
                for first, second in zip(module.bits(name)[::-1], bits[::-1]):
                    module.join(first, second)
            if self.peek() == ",":
                self.take()
                continue
            break
        self.take(";")

    def instance(self, module):
        master = self.take()
        if self.peek() == "#":
            self.take()
            self.skip_group("(", ")")
        name = self.take()
        self.take("(")
        connections = {}
        position = 0
        while self.peek() != ")":
            if self.peek() == ",":
                self.take()
                continue
            if self.peek() == ".":
                self.take()
                pin = self.take()
                self.take("(")
                bits = [] if self.peek() == ")" else self.expression(module)
                self.take(")")
            else:
                pin = f"#{position}"
                bits = self.expression(module)
            position += 1
            if len(bits) == 1:
                connections[pin] = bits[0]
            else:
                for offset, bit in enumerate(bits):
                    connections[f"{pin}[{len(bits) - 1 - offset}]"] = bit
        self.take(")")
        self.take(";")
        module.instances[name] = Instance(name, master, connections)


def read(paths):
    """Every module of the files, by name."""
    modules = {}
    for path in paths:
        text = open(path).read()
        parser = Parser(text)
        while parser.peek() is not None:
            if parser.peek() == "module":
                module = parser.module()
                modules[module.name] = module
            else:
                parser.take()
    for module in modules.values():
        module.index()
    return modules
