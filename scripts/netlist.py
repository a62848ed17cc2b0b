# Structural netlist reader

import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=#])
""", re.VERBOSE | re.DOTALL)


class NetlistError(Exception):
    pass


def tokenize(text):
    position = 0
    tokens = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"line {line}: cannot read {text[position:position + 30]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        tokens.append((kind, value))
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = {}
        self.assigns = []

    def bits(self, name):
        if name not in self.widths:
            return [name]
        high, low = self.widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self, offset=0):
        if self.index + offset < len(self.tokens):
            return self.tokens[self.index + offset][1]
        return None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            raise NetlistError("unexpected end of file")
        value = self.tokens[self.index][1]
        if expected is not None and value != expected:
            raise NetlistError(f"expected {expected!r}, found {value!r} near token {self.index}")
        self.index += 1
        return value

    def range_(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    # Read one net expression as a list of bit names, most significant first
    def expression(self, module):
        value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        kind = self.tokens[self.index][0]
        if kind == "number":
            text = self.take()
            if "'" not in text:
                raise NetlistError(f"bare number {text} in a connection")
            size, digits = text.split("'")
            base = digits[0].lower()
            digits = digits[1:].replace("_", "")
            width = int(size) if size else 32
            if base != "b":
                value = int(digits, {"h": 16, "d": 10, "o": 8}[base])
                digits = format(value, "b")
            digits = digits.rjust(width, "0")[-width:]
            return [f"1'b{digit.lower()}" for digit in digits]
        name = self.take()
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return module.bits(name)

    def module(self):
        self.take("module")
        module = Module(self.take())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                value = self.take()
                if value != ",":
                    module.ports.append(value)
            self.take(")")
        self.take(";")
        while True:
            word = self.peek()
            if word is None:
                raise NetlistError(f"module {module.name} has no endmodule")
            if word == "endmodule":
                self.take()
                return module
            if word in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
                self.take()
                width = self.range_() if self.peek() == "[" else None
                while True:
                    name = self.take()
                    if width:
                        module.widths[name] = width
                    if word in ("input", "output", "inout"):
                        module.directions[name] = word
                    if self.peek() == ",":
                        self.take(",")
                        continue
                    self.take(";")
                    break
            elif word == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"assign of {len(right)} bits to {len(left)} in {module.name}")
                module.assigns.extend(zip(left, right))
            else:
                self.instance(module)

    def instance(self, module):
        cell = self.take()
        if self.peek() == "#":
            raise NetlistError(f"parameterized instance of {cell} in {module.name}")
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() == ",":
                self.take()
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances[name] = (cell, pins)


def read(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        parser = Parser(tokenize(text))
        while parser.peek() is not None:
            if parser.peek() != "module":
                raise NetlistError(f"{path}: expected a module, found {parser.peek()!r}")
            module = parser.module()
            modules[module.name] = module
    return modules


def bit_pins(module, modules, cell, pins):
    """Pair each connected bit with the cell pin bit it reaches."""
    pairs = []
    for pin, bits in pins.items():
        if cell in modules and len(bits) > 1:
            pin_bits = modules[cell].bits(pin)
            if len(pin_bits) != len(bits):
                raise NetlistError(f"{pin} of {cell} has {len(pin_bits)} bits, {len(bits)} connected")
        else:
            pin_bits = [pin] if len(bits) == 1 else [f"{pin}[{index}]" for index in range(len(bits) - 1, -1, -1)]
        pairs.extend(zip(pin_bits, bits))
    return pairs
