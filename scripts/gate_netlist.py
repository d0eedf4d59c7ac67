#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=\#])
""", re.VERBOSE | re.DOTALL)


class NetlistError(Exception):
    pass


def tokenize(text):
    position = 0
    tokens = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"cannot read the netlist near {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        tokens.append((kind, value))
    return tokens


def constant_bits(text):
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)", text)
    if not match:
        value = int(text)
        return [f"const:{b}" for b in format(value, "032b")]
    width = int(match.group(1) or 32)
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    if "x" in digits or "z" in digits or "?" in digits:
        return ["const:x"] * width
    value = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[base])
    return [f"const:{b}" for b in format(value, f"0{width}b")[-width:]]


# NETLIST

class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}          # name -> (direction, msb, lsb) or (direction, None, None)
        self.wires = {}          # name -> (msb, lsb)
        self.instances = []      # (cell, name, {pin: [bits, msb first]})
        self.assigns = []        # (lhs bits, rhs bits)

    def bits(self, name):
        if name in self.ports:
            _, msb, lsb = self.ports[name]
        elif name in self.wires:
            msb, lsb = self.wires[name]
        else:
            return [name]
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self, offset=0):
        if self.index + offset >= len(self.tokens):
            return ("end", "")
        return self.tokens[self.index + offset]

    def take(self, value=None):
        token = self.peek()
        if value is not None and token[1] != value:
            raise NetlistError(f"expected '{value}', found '{token[1]}'")
        self.index += 1
        return token[1]

    def skip_to(self, value):
        while self.peek()[1] != value:
            if self.peek()[0] == "end":
                raise NetlistError(f"missing '{value}'")
            self.index += 1
        self.index += 1

    def range(self):
        if self.peek()[1] != "[":
            return None, None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek()[1] == "}":
                    break
                self.take(",")
            self.take("}")
            return bits
        if kind == "number":
            self.take()
            return constant_bits(value)
        name = self.take()
        if self.peek()[1] == "[":
            self.take("[")
            first = int(self.take())
            if self.peek()[1] == ":":
                self.take(":")
                last = int(self.take())
                self.take("]")
                step = -1 if first >= last else 1
                return [f"{name}[{i}]" for i in range(first, last + step, step)]
            self.take("]")
            return [f"{name}[{first}]"]
        return module.bits(name)

    def modules(self):
        result = {}
        while self.peek()[0] != "end":
            if self.take() == "module":
                module = self.module()
                result[module.name] = module
        return result

    def module(self):
        module = Module(self.take())
        if self.peek()[1] == "#":
            raise NetlistError(f"module {module.name} has parameters")
        self.take("(")
        while self.peek()[1] != ")":
            name = self.take()
            if name in ("input", "output", "inout", "wire"):
                raise NetlistError(f"module {module.name}: ANSI port lists are not read")
            module.port_order.append(name)
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")

        while True:
            keyword = self.take()
            if keyword == "endmodule":
                return module
            if keyword in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                msb, lsb = self.range()
                while True:
                    name = self.take()
                    if keyword in ("input", "output", "inout"):
                        module.ports[name] = (keyword, msb, lsb)
                    else:
                        module.wires[name] = (msb, lsb)
                    if self.take() == ";":
                        break
            elif keyword == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"module {module.name}: assign of unequal widths")
                module.assigns.append((left, right))
            else:
                self.instance(module, keyword)

    def instance(self, module, cell):
        if self.peek()[1] == "#":
            raise NetlistError(f"{module.name}: parameters on instance of {cell}")
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = ["const:open"] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))


# CELL MODELS

class Cell:
    def __init__(self, name, ports, body):
        self.name = name
        self.ports = ports       # pin -> direction
        self.body = body

    def outputs(self):
        return [pin for pin, direction in self.ports.items() if direction == "output"]

    def kind(self):
        """Role of the cell on a chain, with the output that carries it."""
        pins = set(self.ports)
        outputs = self.outputs()
        if {"SI", "SE"} <= pins:
            if "QN" in pins:
                return "flop", "QN", True
            if "Q" in pins:
                return "flop", "Q", False
        if len(pins) == 2 and len(outputs) == 1:
            function = re.search(r"^\s*(buf|not)\s*\(", self.body, re.MULTILINE)
            if function:
                return ("inverter" if function.group(1) == "not" else "buffer"), outputs[0], function.group(1) == "not"
        return None, None, None


def read_models(paths):
    cells = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for match in re.finditer(r"^\s*module\s+(\w+)\s*(\([^)]*\))?\s*;(.*?)^\s*endmodule", text,
                                 re.MULTILINE | re.DOTALL):
            name, body = match.group(1), match.group(3)
            ports = {}
            for declaration in re.finditer(r"^\s*(input|output|inout)\s+([^;]*);", body, re.MULTILINE):
                for pin in declaration.group(2).split(","):
                    ports[pin.strip()] = declaration.group(1)
            cells[name] = Cell(name, ports, body)
    return cells


VT_SUFFIX = re.compile(r"^(.*_ASAP7_75t_)(L|SL|R)$")


def model_for(cell, cells):
    """The model of a cell, taking the RVT model for other threshold voltages."""
    if cell in cells:
        return cells[cell], cell
    match = VT_SUFFIX.match(cell)
    if match and match.group(1) + "R" in cells:
        return cells[match.group(1) + "R"], match.group(1) + "R"
    return None, None


# OTHER THRESHOLD VOLTAGES

def used_cells(modules, top, found=None):
    found = set() if found is None else found
    for cell, _, _ in modules[top].instances:
        if cell in modules:
            used_cells(modules, cell, found)
        else:
            found.add(cell)
    return found


def cell_wrappers(modules, cells, used):
    """Modules for cells whose only model is the RVT one of the same function."""
    text = []
    for cell in sorted(used):
        if cell in cells or cell in modules:
            continue
        model, base = model_for(cell, cells)
        if model is None:
            raise NetlistError(f"no model for cell {cell}")
        pins = list(model.ports)
        text.append(f"module {cell} ({', '.join(pins)});")
        for pin in pins:
            text.append(f"  {model.ports[pin]} {pin};")
        if pins:
            connections = ", ".join(f".{pin}({pin})" for pin in pins)
            text.append(f"  {base} u_cell ({connections});")
        text.append("endmodule")
        text.append("")
    return "\n".join(text)


def read_netlists(paths):
    modules = {}
    for path in paths:
        modules.update(Parser(tokenize(Path(path).read_text())).modules())
    return modules


def main():
    parser = argparse.ArgumentParser(description="Cell modules that a netlist needs beside the kit's models.")
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        modules = read_netlists(arguments.netlist)
        if arguments.top not in modules:
            raise NetlistError(f"no module {arguments.top}")
        cells = read_models(arguments.models)
        text = cell_wrappers(modules, cells, used_cells(modules, arguments.top))
    except NetlistError as error:
        print(f"netlist: {error}")
        return 1
    Path(arguments.out).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
