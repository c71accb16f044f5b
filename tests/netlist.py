# ============================================================================
# netlist.py: structural Verilog reader for chain tracing
# ============================================================================

import re
from pathlib import Path

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=#])
""", re.X)

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"}


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name      = name
        self.ports     = []
        self.direction = {}
        self.ranges    = {}
        self.assigns   = []
        self.instances = {}

    def bits(self, name):
        """Bit keys of a whole net, MSB first."""
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [(name, index) for index in range(msb, lsb + step, step)]
        return [(name, None)]


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    position = 0
    result = []
    for match in TOKEN.finditer(text):
        if text[position:match.start()].strip():
            raise NetlistError(f"cannot read '{text[position:match.start()].strip()[:40]}'")
        kind = match.lastgroup
        value = match.group()
        if kind == "escaped":
            kind, value = "name", value[1:]
        result.append((kind, value))
        position = match.end()
    if text[position:].strip():
        raise NetlistError(f"cannot read '{text[position:].strip()[:40]}'")
    return result


def constant_bits(value):
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)", value)
    if not match:
        return [("constant", value)]
    width = int(match.group(1) or 32)
    base = {"b": 1, "o": 3, "h": 4}.get(match.group(2).lower())
    digits = match.group(3).replace("_", "")
    if base is None:
        binary = format(int(digits), "b")
    else:
        binary = "".join(digit * base if digit in "xXzZ?" else format(int(digit, 16), f"0{base}b")
                         for digit in digits)
    binary = binary.rjust(width, "0")[-width:]
    return [("constant", bit) for bit in binary]


class Parser:
    def __init__(self, items):
        self.items = items
        self.index = 0

    def peek(self, offset=0):
        position = self.index + offset
        return self.items[position] if position < len(self.items) else ("end", "")

    def take(self, expected=None):
        item = self.peek()
        if item[0] == "end" or (expected is not None and item[1] != expected):
            raise NetlistError(f"expected '{expected}', found '{item[1]}'")
        self.index += 1
        return item[1]

    def number(self):
        kind, value = self.peek()
        if kind != "number" or "'" in value:
            raise NetlistError(f"expected a number, found '{value}'")
        self.index += 1
        return int(value)

    def range(self):
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = self.number()
                self.take("{")
                inner = self.expression(module)
                self.take("}")
                self.take("}")
                return inner * count
            bits = self.expression(module)
            while self.peek()[1] == ",":
                self.take(",")
                bits += self.expression(module)
            self.take("}")
            return bits
        if kind == "number":
            self.index += 1
            return constant_bits(value)
        if kind != "name":
            raise NetlistError(f"unexpected '{value}' in a connection")
        self.index += 1
        if self.peek()[1] != "[":
            return module.bits(value)
        self.take("[")
        msb = self.number()
        if self.peek()[1] == ":":
            self.take(":")
            lsb = self.number()
            self.take("]")
            step = -1 if msb >= lsb else 1
            return [(value, index) for index in range(msb, lsb + step, step)]
        self.take("]")
        return [(value, msb)]

    def skip_parameters(self):
        self.take("#")
        self.take("(")
        depth = 1
        while depth:
            value = self.take()
            depth += {"(": 1, ")": -1}.get(value, 0)

    def module(self):
        self.take("module")
        module = Module(self.take())
        if self.peek()[1] == "#":
            self.skip_parameters()
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                value = self.take()
                if value != ",":
                    module.ports.append(value)
            self.take(")")
        self.take(";")

        while self.peek()[1] != "endmodule":
            keyword = self.peek()[1]
            if keyword in DECLARATIONS:
                self.take()
                if self.peek()[1] in ("wire", "reg"):
                    self.take()
                bounds = self.range() if self.peek()[1] == "[" else None
                while True:
                    name = self.take()
                    if bounds:
                        module.ranges[name] = bounds
                    if keyword in ("input", "output", "inout"):
                        module.direction[name] = keyword
                    if self.peek()[1] != ",":
                        break
                    self.take(",")
                self.take(";")
            elif keyword == "assign":
                self.take()
                while True:
                    left = self.expression(module)
                    self.take("=")
                    right = self.expression(module)
                    module.assigns.append((left, right))
                    if self.peek()[1] != ",":
                        break
                    self.take(",")
                self.take(";")
            elif self.peek()[0] == "name":
                cell = self.take()
                if self.peek()[1] == "#":
                    self.skip_parameters()
                name = self.take()
                self.take("(")
                pins = {}
                while self.peek()[1] != ")":
                    if self.peek()[1] == ",":
                        self.take(",")
                        continue
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
                    self.take(")")
                self.take(")")
                self.take(";")
                module.instances[name] = (cell, pins)
            else:
                raise NetlistError(f"unexpected '{keyword}' in module {module.name}")
        self.take("endmodule")
        return module


def read(path):
    """Modules of a structural netlist, by name."""
    modules = {}
    try:
        parser = Parser(tokens(Path(path).read_text()))
        while parser.peek()[0] != "end":
            module = parser.module()
            modules[module.name] = module
    except NetlistError as error:
        raise NetlistError(f"{path}: {error}") from None
    return modules


def cell_outputs(model_files):
    """Output pins of every cell in the kit models."""
    outputs = {}
    for path in model_files:
        text = Path(path).read_text(errors="replace")
        for match in re.finditer(r"^module\s+(\w+)\s*(?:\(.*?\))?\s*;(.*?)^endmodule", text, re.S | re.M):
            names = set()
            for line in re.findall(r"^\s*output\s+([^;]*);", match.group(2), re.M):
                names.update(name.strip() for name in line.split(","))
            outputs[match.group(1)] = names
    return outputs
