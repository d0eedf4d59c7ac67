#!/usr/bin/env python3
import argparse
import collections
import fnmatch
import gzip
import itertools
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from gate_netlist import NetlistError, read_netlists


class EcoError(Exception):
    pass


# LIBERTY

LIBERTY_ITEM = re.compile(r"""
    (?P<comment>/\*[\s\S]*?\*/)
  | (?P<open>\b(?P<group>[A-Za-z_]\w*)\s*\(\s*(?P<arguments>(?:"[^"\n]*"|[^()"{};\n])*?)\s*\)\s*\{)
  | (?P<brace>\{)
  | (?P<close>\})
  | (?P<attribute>\b(?P<name>direction|function|next_state|clocked_on|clear|preset|
        clock_gate_clock_pin|clock_gating_integrated_cell|bus_type|bit_from|bit_to)
        \s*:\s*(?P<value>"[^"]*"|[^;\n]*?)\s*;)
  | (?P<string>"(?:[^"\\]|\\[\s\S])*")
""", re.VERBOSE)


class LibraryCell:
    def __init__(self, name):
        self.name = name
        self.pins = {}           # pin -> direction, function
        self.buses = {}          # bus -> direction, type
        self.flop = None         # state variables, next_state, clocked_on, asynchronous
        self.latch = False
        self.statetable = False
        self.clock_gate = False
        self.clock_gate_pin = None
        self.kind = None
        self.ranges = {}

    def classify(self):
        outputs = self.outputs()
        if self.flop:
            self.kind = "register"
        elif self.latch or self.statetable or self.clock_gate:
            self.kind = "state"
        elif outputs and all(self.pins[pin]["function"] is not None for pin in outputs):
            self.kind = "logic"
        elif all(self.pins[pin]["function"] is None for pin in outputs):
            self.kind = "macro"
        else:
            raise EcoError(f"cell {self.name} has outputs with and without a function")

    def outputs(self):
        return [pin for pin, data in self.pins.items() if data["direction"] == "output"]

    def inputs(self):
        return [pin for pin, data in self.pins.items() if data["direction"] == "input"]

    def direction(self, pin):
        if pin in self.pins:
            return self.pins[pin]["direction"]
        if pin in self.buses:
            return self.buses[pin]["direction"]
        raise EcoError(f"cell {self.name} has no pin {pin}")

    def bit_names(self, pin, width):
        if pin in self.pins:
            if width != 1:
                raise EcoError(f"pin {self.name}/{pin} takes {width} bits")
            return [pin]
        first, last = self.ranges.get(self.buses[pin]["type"], (width - 1, 0))
        if abs(first - last) + 1 != width:
            raise EcoError(f"bus {self.name}/{pin} is {abs(first - last) + 1} bits, connected to {width}")
        step = -1 if first >= last else 1
        return [f"{pin}[{i}]" for i in range(first, last + step, step)]


def unquote(text):
    text = text.strip()
    if len(text) >= 2 and text[0] == '"' and text[-1] == '"':
        text = text[1:-1]
    return text.replace("\\\n", " ").strip()


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt", errors="replace") as handle:
            text = handle.read()
        stack = []
        ranges = {}
        cell = None
        for match in LIBERTY_ITEM.finditer(text):
            if match.group("open"):
                group = match.group("group")
                arguments = [unquote(word) for word in re.findall(r'"[^"]*"|[^,]+', match.group("arguments"))]
                stack.append((group, arguments))
                if group == "cell" and len(stack) == 2:
                    cell = LibraryCell(arguments[0])
                    cell.ranges = ranges
                elif cell and group in ("pin", "bus") and stack[-2][0] in ("cell", "bus"):
                    data = {"direction": None, "function": None, "type": None}
                    if group == "bus":
                        cell.buses[arguments[0]] = data
                    else:
                        cell.pins[arguments[0]] = data
                        if stack[-2][0] == "bus" and cell.buses[stack[-2][1][0]]["direction"]:
                            data["direction"] = cell.buses[stack[-2][1][0]]["direction"]
                elif cell and group == "ff":
                    cell.flop = {"variables": arguments, "next_state": None, "clocked_on": None,
                                 "asynchronous": False}
                elif cell and group == "latch":
                    cell.latch = True
                elif cell and group == "statetable":
                    cell.statetable = True
            elif match.group("brace"):
                context = text[max(0, match.start() - 40):match.start()]
                raise EcoError(f"{path}: brace without a group name after {context!r}")
            elif match.group("close"):
                if not stack:
                    raise EcoError(f"{path}: unbalanced braces")
                group, arguments = stack.pop()
                if group == "cell" and len(stack) == 1:
                    cell.classify()
                    if cell.name in cells:
                        raise EcoError(f"{path}: cell {cell.name} is defined twice")
                    cells[cell.name] = cell
                    cell = None
            elif match.group("attribute"):
                name = match.group("name")
                value = unquote(match.group("value"))
                context, arguments = stack[-1] if stack else ("", [])
                if context == "type" and name in ("bit_from", "bit_to"):
                    bounds = ranges.setdefault(arguments[0], [0, 0])
                    bounds[0 if name == "bit_from" else 1] = int(value)
                elif cell is None:
                    continue
                elif context in ("pin", "bus"):
                    table = cell.buses if context == "bus" else cell.pins
                    data = table[arguments[0]]
                    if name == "direction":
                        data["direction"] = value
                    elif name == "function":
                        data["function"] = value
                    elif name == "bus_type":
                        data["type"] = value
                    elif name == "clock_gate_clock_pin" and value == "true":
                        cell.clock_gate_pin = arguments[0]
                elif context == "ff":
                    if name in ("next_state", "clocked_on"):
                        cell.flop[name] = value
                    elif name in ("clear", "preset"):
                        cell.flop["asynchronous"] = True
                elif context == "cell" and name == "clock_gating_integrated_cell":
                    cell.clock_gate = True
        if stack:
            raise EcoError(f"{path}: file ends inside group {stack[-1][0]}")
        for name, bounds in ranges.items():
            ranges[name] = tuple(bounds)
    return cells


# BOOLEAN FUNCTIONS

FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]]*)|([01])|(.))")


def parse_function(text):
    tokens = []
    for match in FUNCTION_TOKEN.finditer(text):
        if match.group(1):
            tokens.append(("name", match.group(1)))
        elif match.group(2):
            tokens.append(("const", int(match.group(2))))
        elif match.group(3) and not match.group(3).isspace():
            tokens.append(("op", match.group(3)))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ("end", None)

    def take():
        nonlocal position
        if position >= len(tokens):
            raise EcoError(f"function '{text}' ends early")
        position += 1
        return tokens[position - 1]

    def starts_operand(token):
        return token[0] in ("name", "const") or token[1] in ("(", "!")

    def either():
        node = both()
        while peek()[1] in ("+", "|"):
            take()
            node = ("or", node, both())
        return node

    def both():
        node = exclusive()
        while peek()[1] in ("*", "&") or starts_operand(peek()):
            if peek()[1] in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def exclusive():
        node = unary()
        while peek()[1] == "^":
            take()
            node = ("xor", node, unary())
        return node

    def unary():
        if peek()[1] == "!":
            take()
            return ("not", unary())
        token = take()
        if token[1] == "(":
            node = either()
            if take()[1] != ")":
                raise EcoError(f"function '{text}': missing ')'")
        elif token[0] == "name":
            node = ("var", token[1])
        elif token[0] == "const":
            node = ("const", token[1])
        else:
            raise EcoError(f"function '{text}': unexpected '{token[1]}'")
        while peek()[1] == "'":
            take()
            node = ("not", node)
        return node

    if not tokens:
        raise EcoError("empty function")
    tree = either()
    if position != len(tokens):
        raise EcoError(f"function '{text}': unread '{peek()[1]}'")
    return tree


def variables(tree, found=None):
    found = [] if found is None else found
    if tree[0] == "var":
        if tree[1] not in found:
            found.append(tree[1])
    elif tree[0] != "const":
        for child in tree[1:]:
            variables(child, found)
    return found


def python_text(tree, names):
    kind = tree[0]
    if kind == "var":
        return names[tree[1]]
    if kind == "const":
        return "mask" if tree[1] else "0"
    if kind == "not":
        return f"(mask ^ {python_text(tree[1], names)})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({python_text(tree[1], names)} {operator} {python_text(tree[2], names)})"


def verilog_text(tree, names):
    kind = tree[0]
    if kind == "var":
        return names[tree[1]]
    if kind == "const":
        return f"1'b{tree[1]}"
    if kind == "not":
        return f"~{verilog_text(tree[1], names)}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({verilog_text(tree[1], names)} {operator} {verilog_text(tree[2], names)})"


def compile_function(tree, pins, mask):
    names = {pin: f"v{i}" for i, pin in enumerate(pins)}
    arguments = ", ".join(names[pin] for pin in pins)
    return eval(f"lambda {arguments}: {python_text(tree, names)}", {"mask": mask})


# DESIGN

def register_key(instance):
    return re.sub(r"\$_[A-Za-z0-9_]*_$", "", instance)


class Gate:
    def __init__(self, instance, cell, inputs, outputs, order):
        self.instance = instance
        self.cell = cell
        self.inputs = inputs     # pin -> net
        self.outputs = outputs   # pin -> net
        self.arguments = [inputs[pin] for pin in order]
        self.functions = {}      # pin -> (tree, compiled)


class Register:
    def __init__(self, instance, cell, pins):
        self.instance = instance
        self.cell = cell
        self.pins = pins         # input pin -> net
        self.outputs = {}
        self.polarity = 0        # 1 where the first state variable holds D inverted
        self.next_state = None
        self.clock = None


class Design:
    def __init__(self, module, library, mask, zero_ports=(), held=None, held_pattern=None,
                 spare_prefix="spare_"):
        self.mask = mask
        self.names = []
        self.index = {}
        self.driver = {}
        self.sources = []        # net, key, transform
        self.constants = {}      # net -> 0 or 1
        self.gates = []
        self.registers = {}
        self.inputs = []
        self.outputs = []
        self.held = {}
        self.spare_prefix = spare_prefix
        self.spares = 0
        self.instance_inputs = {}
        self.gate_of = {}
        self.preferred = {}      # old net for a net that stands for an old register input
        self.readers = collections.defaultdict(int)
        self.build(module, library, zero_ports, held or {}, held_pattern)
        self.order = self.sort()

    def net(self, name):
        if name not in self.index:
            self.index[name] = len(self.names)
            self.names.append(name)
        return self.index[name]

    def drive(self, name, driver):
        if name.startswith("const:"):
            raise EcoError(f"{driver[1]} drives the constant {name}")
        net = self.net(name)
        if net in self.driver:
            raise EcoError(f"net {name} has two drivers: {self.driver[net][1]} and {driver[1]}")
        self.driver[net] = driver
        return net

    def read(self, name, reader):
        if name == "const:x":
            raise EcoError(f"{reader} reads an unknown constant")
        net = self.net(name)
        if name in ("const:0", "const:1"):
            self.constants[net] = int(name[-1])
            self.driver.setdefault(net, ("constant", name))
        self.readers[net] += 1
        return net

    def build(self, module, library, zero_ports, held, held_pattern):
        for port, (direction, _, _) in module.ports.items():
            for bit in module.bits(port):
                if direction == "input":
                    net = self.drive(bit, ("port", bit))
                    self.inputs.append(bit)
                    if any(fnmatch.fnmatchcase(bit, pattern) or fnmatch.fnmatchcase(port, pattern)
                           for pattern in zero_ports):
                        self.constants[net] = 0
                    else:
                        self.sources.append((net, f"port:{bit}", None))
                elif direction == "output":
                    self.read(bit, f"port {bit}")
                    self.outputs.append(bit)
                else:
                    raise EcoError(f"port {port} is {direction}")

        for left, right in module.assigns:
            for target, value in zip(left, right):
                net = self.drive(target, ("assign", f"assign {target}"))
                source = self.read(value, f"assign {target}")
                gate = Gate(f"assign {target}", None, {"A": source}, {"Y": net}, ["A"])
                gate.functions["Y"] = (("var", "A"), compile_function(("var", "A"), ["A"], self.mask))
                self.gates.append(gate)
                self.gate_of[net] = gate

        compiled = {}
        for cell_name, instance, pins in module.instances:
            cell = library.get(cell_name)
            if cell is None:
                raise EcoError(f"unknown cell {cell_name} of {instance}")
            bits = {}
            for pin, connection in pins.items():
                if connection == ["const:open"]:
                    continue
                for name, bit in zip(cell.bit_names(pin, len(connection)), connection):
                    bits[name] = (bit, cell.direction(pin))
            inputs = {}
            outputs = {}
            for pin, (bit, direction) in bits.items():
                if direction == "output":
                    outputs[pin] = self.drive(bit, ("cell", instance, cell, pin))
                elif direction == "input":
                    inputs[pin] = self.read(bit, f"{instance}/{pin}")
                else:
                    raise EcoError(f"{instance}/{pin} is {direction}")
            self.instance_inputs[instance] = inputs
            self.spares += instance.startswith(self.spare_prefix)

            if cell.kind == "logic":
                missing = [pin for pin in cell.inputs() if pin not in inputs]
                if missing:
                    raise EcoError(f"{instance}: input {', '.join(missing)} not connected")
                gate = Gate(instance, cell, inputs, outputs, cell.inputs())
                for pin, net in outputs.items():
                    key = (cell_name, pin)
                    if key not in compiled:
                        tree = parse_function(cell.pins[pin]["function"])
                        missing = [name for name in variables(tree) if name not in cell.inputs()]
                        if missing:
                            raise EcoError(f"function of {cell_name}/{pin} reads {', '.join(missing)}")
                        compiled[key] = (tree, compile_function(tree, cell.inputs(), self.mask))
                    gate.functions[pin] = compiled[key]
                    if not variables(compiled[key][0]):
                        self.constants[net] = compiled[key][0][1]
                if held_pattern and fnmatch.fnmatchcase(instance, held_pattern):
                    for pin, net in outputs.items():
                        name = self.names[net]
                        value = self.constants.get(net)
                        if value is None:
                            raise EcoError(f"{instance} matches the held pattern but is no tie cell")
                        self.held[name] = value
                        if name in held:
                            self.constants[net] = held[name]
                if not all(net in self.constants for net in outputs.values()):
                    self.gates.append(gate)
                    for net in outputs.values():
                        self.gate_of[net] = gate
            elif cell.kind == "register":
                self.add_register(instance, cell, inputs, outputs)
            else:
                for pin, net in outputs.items():
                    self.sources.append((net, f"pin:{instance}/{pin}", None))

        for net in self.readers:
            if net not in self.driver:
                raise EcoError(f"net {self.names[net]} is read but not driven")

    def add_register(self, instance, cell, inputs, outputs):
        flop = cell.flop
        if flop["asynchronous"]:
            raise EcoError(f"{instance}: flops with asynchronous set or reset are not handled")
        if len(flop["variables"]) != 2 or not flop["next_state"]:
            raise EcoError(f"{instance}: cell {cell.name} has an incomplete ff group")
        register = Register(instance, cell, dict(inputs))
        tree = parse_function(flop["next_state"])
        pins = cell.inputs()
        unconnected = [pin for pin in pins if pin not in inputs]
        if unconnected or "D" not in variables(tree):
            raise EcoError(f"{instance}: pin D unread or {', '.join(unconnected)} unconnected")

        # Polarity with every other input low, which is functional mode for a scan flop.
        probe = compile_function(tree, pins, 1)
        low = probe(*[0 for pin in pins])
        high = probe(*[1 if pin == "D" else 0 for pin in pins])
        if low == high:
            raise EcoError(f"{instance}: next state of {cell.name} ignores D with other inputs low")
        register.polarity = low
        register.next_state = compile_function(tree, pins, self.mask)
        register.clock = re.sub(r"[!()\s]", "", flop["clocked_on"] or "")
        key = register_key(instance)
        if key in self.registers:
            raise EcoError(f"registers {self.registers[key].instance} and {instance} share the name {key}")
        self.registers[key] = register
        for pin, net in outputs.items():
            tree = parse_function(cell.pins[pin]["function"])
            state_variables = flop["variables"]
            function = compile_function(tree, state_variables, self.mask)
            mask = self.mask
            polarity = mask if register.polarity else 0

            def transform(state, function=function, polarity=polarity, mask=mask):
                first = state ^ polarity
                return function(first, mask ^ first)
            self.sources.append((net, f"register:{key}", transform))
        register.outputs = outputs

    def sort(self):
        waiting = {}
        readers = collections.defaultdict(list)
        ready = []
        source_nets = {net for net, _, _ in self.sources}
        for gate in self.gates:
            pending = {net for net in gate.inputs.values() if net in self.gate_of
                       and net not in self.constants and net not in source_nets}
            waiting[id(gate)] = len(pending)
            for net in pending:
                readers[net].append(gate)
            if not pending:
                ready.append(gate)
        order = []
        while ready:
            gate = ready.pop()
            order.append(gate)
            for net in gate.outputs.values():
                for reader in readers.get(net, ()):
                    waiting[id(reader)] -= 1
                    if waiting[id(reader)] == 0:
                        ready.append(reader)
        if len(order) != len(self.gates):
            stuck = [gate.instance for gate in self.gates if waiting[id(gate)] > 0]
            raise EcoError(f"combinational loop through {', '.join(stuck[:5])}")
        return order

    def simulate(self, value_of):
        values = [None] * len(self.names)
        for net, value in self.constants.items():
            values[net] = self.mask if value else 0
        for net, key, transform in self.sources:
            value = value_of(key)
            values[net] = transform(value) if transform else value
        for gate in self.order:
            arguments = [values[net] for net in gate.arguments]
            for pin, net in gate.outputs.items():
                if net not in self.constants:
                    values[net] = gate.functions[pin][1](*arguments)
        return values

    def captured(self, register, values):
        arguments = [values[register.pins[pin]] for pin in register.cell.inputs()]
        state = register.next_state(*arguments)
        return state ^ (self.mask if register.polarity else 0)

    def levels(self):
        level = [0] * len(self.names)
        for gate in self.order:
            depth = 1 + min((level[net] for net in gate.inputs.values()), default=-1)
            for net in gate.outputs.values():
                level[net] = depth
        return level

    def add_patch(self, name, tree, inputs, values):
        net = self.drive(name, ("patch", name))
        gate = Gate(name, None, inputs, {"Y": net}, sorted(inputs))
        gate.functions["Y"] = (tree, compile_function(tree, sorted(inputs), self.mask))
        self.gate_of[net] = gate
        values.append(gate.functions["Y"][1](*[values[net] for net in gate.arguments]))
        return net

    def spare_driven(self, net):
        driver = self.driver.get(net)
        return driver is not None and driver[0] == "cell" and driver[1].startswith(self.spare_prefix)


class Sources:
    def __init__(self, seed, bits):
        self.seed = seed
        self.bits = bits
        self.values = {}

    def __call__(self, key):
        if key not in self.values:
            self.values[key] = random.Random(f"{self.seed}/{key}").getrandbits(self.bits)
        return self.values[key]


# CLOCKS

def trace_clock(design, net, register):
    inverted = False
    seen = set()
    while net not in seen:
        seen.add(net)
        driver = design.driver.get(net)
        if driver is None:
            raise EcoError(f"clock of {register} is not driven")
        if driver[0] == "port":
            return driver[1] + (" inverted" if inverted else "")
        if driver[0] != "cell":
            raise EcoError(f"clock of {register} reaches {driver[1]}")
        _, instance, cell, pin = driver
        gate = design.gate_of.get(net)
        if cell.clock_gate and cell.clock_gate_pin in design.instance_inputs[instance]:
            net = design.instance_inputs[instance][cell.clock_gate_pin]
        elif gate and len(gate.inputs) == 1 and gate.functions[pin][0] in (("var", cell.inputs()[0]),
                                                                         ("not", ("var", cell.inputs()[0]))):
            inverted ^= gate.functions[pin][0][0] == "not"
            net = next(iter(gate.inputs.values()))
        else:
            raise EcoError(f"clock of {register} reaches {instance} ({cell.name})")
    raise EcoError(f"clock of {register} runs in a loop")


# CONES

def sanitize(name):
    text = re.sub(r"[^A-Za-z0-9_]+", "_", name).strip("_")
    return re.sub(r"_+", "_", text)


def find_changes(old, new, old_values, new_values, skip_outputs):
    changes = []
    for key, register in sorted(new.registers.items()):
        value = new.captured(register, new_values)
        if key not in old.registers:
            changes.append(("new", key, register.pins["D"]))
        elif value != old.captured(old.registers[key], old_values):
            changes.append(("changed", key, register.pins["D"]))
    old_outputs = set(old.outputs)
    for port in new.outputs:
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in skip_outputs):
            continue
        if port not in old_outputs:
            raise EcoError(f"output {port} is not in the old netlist")
        if new_values[new.index[port]] != old_values[old.index[port]]:
            changes.append(("output", port, new.index[port]))
    return changes


def old_signatures(old, old_values):
    table = collections.defaultdict(list)
    for net, value in enumerate(old_values):
        if value is None or value == 0 or value == old.mask:
            continue
        if old.names[net].startswith("const:"):
            continue
        table[value].append(net)
    return table


def walk_cone(new, new_values, starts, table, old, old_level):
    mask = new.mask
    cut = {}
    constant = {}
    fresh = {}
    gates = {}
    stack = list(starts)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        value = new_values[net]
        if value == 0 or value == mask:
            constant[net] = 1 if value else 0
            continue
        matches = lookup(table, value, mask, old, old_level)
        if matches:
            if net in new.preferred:
                matches.sort(key=lambda item: item != (new.preferred[net], False))
            cut[net] = matches
            continue
        driver = new.driver[net]
        if net in new.gate_of:
            gate = new.gate_of[net]
            gates.setdefault(gate.instance, [gate, set()])[1].add(net)
            stack.extend(gate.inputs.values())
        elif driver[0] == "cell" and driver[2].kind == "register":
            fresh[net] = driver
        else:
            raise EcoError(f"cone reaches {new.names[net]} ({driver[1]}), which the old netlist lacks")
    return cut, constant, fresh, gates


def lookup(table, value, mask, old, old_level):
    matches = [(candidate, False) for candidate in table.get(value, ())]
    matches += [(candidate, True) for candidate in table.get(mask ^ value, ())]
    matches.sort(key=lambda item: (old.spare_driven(item[0]), item[1], old_level[item[0]],
                                   old.names[item[0]]))
    return matches


def fan_in(design, net):
    seen = set()
    stack = [net]
    while stack:
        net = stack.pop()
        if net not in seen:
            seen.add(net)
            if net in design.gate_of:
                stack.extend(design.gate_of[net].inputs.values())
    return seen


def cone_size(cone):
    cut, _, fresh, gates = cone
    return len(gates), len(cut) + len(fresh)


# A changed register whose new input is its old input joined by one gate to
# a net of the new netlist, or to a product of a few of its cut points, takes
# that gate in place of its plain cone. Synthesis of the patched RTL often
# rebuilds a whole OR tree or read mux in front of the register, which the
# plain cone would copy gate by gate.
def resubstitute(name, new, new_values, old, old_values, table, old_level, most_factors):
    mask = new.mask
    register = new.registers[name]
    target = new.captured(register, new_values)
    previous = old.captured(old.registers[name], old_values)
    plain_cone = walk_cone(new, new_values, [register.pins["D"]], table, old, old_level)
    plain = cone_size(plain_cone)
    if previous & ~target & mask == 0:
        join, needed = "or", target & ~previous & mask
    elif target & ~previous & mask == 0:
        join, needed = "and", previous & ~target & mask
    else:
        return register.pins["D"], None

    def fits(term):
        if join == "or":
            return needed & ~term & mask == 0 and term & ~target & mask == 0
        return needed & ~term & mask == 0 and term & target == 0

    candidates = []
    for net in sorted(fan_in(new, register.pins["D"])):
        for inverted in (False, True):
            term = new_values[net] ^ (mask if inverted else 0)
            if term not in (0, mask) and fits(term):
                gates, inputs = cone_size(walk_cone(new, new_values, [net], table, old, old_level))
                candidates.append(((gates + 1, inputs + 1), [(net, inverted)]))

    # Products are taken only from cut points, whose old nets are sure.
    literals = []
    for net in sorted(set(plain_cone[0]) | set(plain_cone[2])):
        for inverted in (False, True):
            term = new_values[net] ^ (mask if inverted else 0)
            if needed & ~term & mask == 0:
                literals.append(((net, inverted), term))
    for count in range(2, most_factors + 1):
        for chosen in itertools.combinations(literals[:24], count):
            if len({literal[0] for literal, _ in chosen}) < count:
                continue
            term = mask
            for _, value in chosen:
                term &= value
            if fits(term):
                candidates.append(((count, count + 1), [literal for literal, _ in chosen]))
        if any(len(factors) == count for _, factors in candidates):
            break
    if not candidates:
        return register.pins["D"], None
    size, factors = min(candidates, key=lambda item: (item[0], [new.names[net] for net, _ in item[1]]))
    if size >= plain:
        return register.pins["D"], None

    # The old input is taken at the register's D pin, behind any hold buffers.
    old_input = new.drive(f"{name}/D:old", ("old", name))
    new_values.append(previous)
    new.preferred[old_input] = old.registers[name].pins["D"]
    inputs = {"O": old_input}
    terms = []
    for i, (net, inverted) in enumerate(factors):
        inputs[f"F{i}"] = net
        terms.append(("not", ("var", f"F{i}")) if inverted else ("var", f"F{i}"))
    product = terms[0]
    for term in terms[1:]:
        product = ("and", product, term)
    tree = ("or", ("var", "O"), product) if join == "or" else ("and", ("var", "O"), ("not", product))
    patched = new.add_patch(f"{name}/D:patched", tree, inputs, new_values)
    if new_values[patched] != target:
        raise EcoError(f"{name}: the joined input does not rebuild the new one")
    factor_text = " & ".join(("~" if inverted else "") + new.names[net] for net, inverted in factors)
    return patched, f"{name} = old D {join} {'~' if join == 'and' else ''}({factor_text})"


def unexplained_readers(new, changes):
    readers = collections.defaultdict(list)
    for gate in new.gates:
        for net in gate.inputs.values():
            readers[net].append(gate)
    by_data = collections.defaultdict(list)
    for key, register in new.registers.items():
        by_data[register.pins["D"]].append(key)
    fresh = [new.registers[key] for status, key, _ in changes if status == "new"]
    stack = [net for register in fresh for net in register.outputs.values()]
    seen = set()
    reached = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        reached.update(by_data.get(net, ()))
        for gate in readers.get(net, ()):
            stack.extend(gate.outputs.values())
    listed = {key for _, key, _ in changes}
    return sorted(reached - listed)


def write_cone(directory, new, old, new_values, changes, cone, clocks):
    cut, constant, fresh, gates = cone
    used = set()

    def unique(name):
        candidate, i = name, 1
        while candidate in used:
            candidate, i = f"{name}_{i}", i + 1
        used.add(candidate)
        return candidate

    wire = {}
    inputs = []
    cut_rows = []
    body = []
    ports = {}
    uses = collections.defaultdict(list)
    for net, matches in sorted(cut.items(), key=lambda item: old.names[item[1][0][0]]):
        chosen, inverted = matches[0]
        if chosen not in ports:
            ports[chosen] = unique("c_" + sanitize(old.names[chosen]))
            inputs.append(ports[chosen])
        port = ports[chosen]
        uses[(chosen, inverted)].append(net)
        if inverted:
            wire[net] = unique("n_" + sanitize(new.names[net]))
            body.append(f"  assign {wire[net]} = ~{port};")
        else:
            wire[net] = port
    for (chosen, inverted), nets in uses.items():
        matches = cut[nets[0]]
        alternatives = ",".join(old.names[candidate] + ("(inverted)" if flag != inverted else "")
                                for candidate, flag in matches[1:])
        high = share_high(new_values[nets[0]] ^ (new.mask if inverted else 0), new.mask)
        cut_rows.append([ports[chosen], old.names[chosen], "yes" if inverted else "no", "old_net",
                         ",".join(new.names[net] for net in nets), high, alternatives or "-"])
    for net, driver in sorted(fresh.items(), key=lambda item: item[1][1]):
        _, instance, _, pin = driver
        key = register_key(instance)
        port = unique(f"{pin.lower()}_" + sanitize(key))
        inputs.append(port)
        cut_rows.append([port, f"register:{key}", "no", f"new_register:{key}/{pin}", new.names[net],
                         share_high(new_values[net], new.mask), "-"])
        wire[net] = port
    for net, value in constant.items():
        wire[net] = f"1'b{value}"
    for name, (gate, nets) in gates.items():
        for net in nets:
            wire[net] = unique("n_" + sanitize(new.names[net]))

    for name in sorted(gates):
        gate, nets = gates[name]
        pin_names = {pin: wire[net] for pin, net in gate.inputs.items()}
        for pin, net in sorted(gate.outputs.items()):
            if net in nets:
                tree = gate.functions[pin][0]
                body.append(f"  assign {wire[net]} = {verilog_text(tree, pin_names)};")

    outputs = []
    register_rows = []
    for status, name, net in changes:
        port = unique(("o_" if status == "output" else "d_") + sanitize(name))
        outputs.append(port)
        body.append(f"  assign {port} = {wire[net]};")
        if status == "output":
            register_rows.append([name, status, port, "-", "-", "-"])
        else:
            new_instance = new.registers[name].instance
            old_instance = old.registers[name].instance if name in old.registers else "-"
            register_rows.append([name, status, port, clocks[name], new_instance, old_instance])

    internal = [wire[net] for _, (_, nets) in sorted(gates.items()) for net in nets]
    internal += [wire[net] for net in cut if wire[net] not in inputs]
    lines = ["// Fan-in cones of the registers that the patch changes.",
             f"module eco_cone ({', '.join(inputs + outputs)});"]
    lines += [f"  input {port};" for port in inputs]
    lines += [f"  output {port};" for port in outputs]
    lines += [f"  wire {name};" for name in sorted(set(internal))]
    lines += [""] + body + ["endmodule", ""]
    (directory / "cone.v").write_text("\n".join(lines))

    header = ["port", "old_net", "inverted", "source", "new_net", "share_high", "alternatives"]
    write_table(directory / "cut_points.tsv", header, cut_rows)
    header = ["register", "status", "cone_output", "clock", "new_instance", "old_instance"]
    write_table(directory / "registers.tsv", header, register_rows)
    return cut_rows, register_rows


def share_high(value, mask):
    return f"{bin(value).count('1') / mask.bit_length():.3f}"


def write_table(path, header, rows):
    text = "#" + "\t".join(header) + "\n" + "".join("\t".join(row) + "\n" for row in rows)
    path.write_text(text)


def read_table(path):
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("#"):
        raise EcoError(f"{path} has no header")
    header = lines[0][1:].split("\t")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise EcoError(f"{path}:{number}: {len(fields)} fields, not {len(header)}")
        rows.append(dict(zip(header, fields)))
    return rows


# VERIFICATION

def verify(arguments, library, old, new, mask):
    directory = Path(arguments.verify).parent
    cut_rows = read_table(directory / "cut_points.tsv")
    register_rows = read_table(directory / "registers.tsv")
    modules = read_netlists([arguments.verify])
    if "eco_cone" not in modules:
        raise EcoError(f"{arguments.verify} has no module eco_cone")
    cone = Design(modules["eco_cone"], library, mask)
    expected_ports = {row["port"] for row in cut_rows} | {row["cone_output"] for row in register_rows}
    if set(cone.inputs) | set(cone.outputs) != expected_ports:
        raise EcoError(f"ports of {arguments.verify} differ from cut_points.tsv and registers.tsv: "
                       + ", ".join(sorted(expected_ports ^ (set(cone.inputs) | set(cone.outputs)))))

    # Fresh patterns
    sources = Sources(arguments.seed + "/verify", arguments.words * 64)
    old_values = old.simulate(sources)
    new_values = new.simulate(sources)

    # Cut points from the old netlist
    port_values = {}
    for row in cut_rows:
        if row["source"] == "old_net":
            if row["old_net"] not in old.index:
                raise EcoError(f"cut point {row['port']}: no net {row['old_net']} in the old netlist")
            port_values[row["port"]] = old_values[old.index[row["old_net"]]]
        else:
            if row["new_net"] not in new.index:
                raise EcoError(f"cut point {row['port']}: no net {row['new_net']} in the new netlist")
            port_values[row["port"]] = new_values[new.index[row["new_net"]]]
    cone_values = cone.simulate(lambda key: port_values[key.split(":", 1)[1]])

    # Compare with the new netlist
    patterns = arguments.words * 64
    failures = 0
    lines = []
    for row in register_rows:
        port = row["cone_output"]
        if row["status"] == "output":
            expected = new_values[new.index[row["register"]]]
        else:
            expected = new.captured(new.registers[row["register"]], new_values)
        differ = bin(expected ^ cone_values[cone.index[port]]).count("1")
        if differ:
            failures += 1
            lines.append(f"{row['register']}: {port} differs in {differ} of {patterns} patterns")
        else:
            lines.append(f"{row['register']}: {port} matches in {patterns} patterns")
    counts = collections.Counter(gate.cell.name for gate in cone.gates if gate.cell)
    lines.append("mapped cells: " + ", ".join(f"{name} {count}" for name, count in sorted(counts.items())))
    if failures:
        lines.append(f"verify: {failures} cone outputs differ from the new netlist")
    else:
        lines.append("verify: every cone output equals the new netlist's register input")
    print("\n".join(lines))
    if arguments.out:
        Path(arguments.out).mkdir(parents=True, exist_ok=True)
        (Path(arguments.out) / "verify.txt").write_text("\n".join(lines) + "\n")
    return 1 if failures else 0


# COMMANDS

def main():
    parser = argparse.ArgumentParser(description="Fan-in cones of the registers that a patch changes.")
    parser.add_argument("--old", required=True, help="routed netlist of the frozen release")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--top", default="dds_top")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", help="folder of the cone files, or of verify.txt with --verify")
    parser.add_argument("--words", type=int, default=256, help="64-bit words of random patterns")
    parser.add_argument("--seed", default="eco", help="seed of the random patterns")
    parser.add_argument("--zero", action="append", help="input held at 0 (default scan_en, test_mode)")
    parser.add_argument("--skip-output", action="append", help="output left out (default scan_out*)")
    parser.add_argument("--held", default="*u_metal_bit*", help="tie cells that keep the old value")
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--no-join", action="store_true", help="plain cones, without the old D joined")
    parser.add_argument("--factors", type=int, default=4, help="most cut points in a joined product")
    parser.add_argument("--verify", metavar="MAPPED")
    arguments = parser.parse_args()
    if not arguments.out and not arguments.verify:
        parser.error("--out is needed without --verify")
    zero = arguments.zero or ["scan_en", "test_mode"]
    skip_outputs = arguments.skip_output or ["scan_out*"]
    mask = (1 << (arguments.words * 64)) - 1

    try:
        # Netlists
        library = read_liberty(arguments.liberty)
        old_modules = read_netlists([arguments.old])
        new_modules = read_netlists([arguments.new])
        for label, modules in (("old", old_modules), ("new", new_modules)):
            if arguments.top not in modules:
                raise EcoError(f"{label} netlist has no module {arguments.top}")
        old = Design(old_modules[arguments.top], library, mask, zero, held_pattern=arguments.held,
                     spare_prefix=arguments.spare_prefix)
        new = Design(new_modules[arguments.top], library, mask, zero, held=old.held,
                     held_pattern=arguments.held, spare_prefix=arguments.spare_prefix)
        if arguments.verify:
            return verify(arguments, library, old, new, mask)

        # Changed registers
        sources = Sources(arguments.seed, arguments.words * 64)
        old_values = old.simulate(sources)
        new_values = new.simulate(sources)
        changes = find_changes(old, new, old_values, new_values, skip_outputs)
        if not changes:
            raise EcoError("no register or output differs between the netlists")
        unexplained = unexplained_readers(new, changes)
        if unexplained:
            raise EcoError(f"{', '.join(unexplained)} read a new register but no pattern changed them;"
                           " run with more words")
        clocks = {}
        for status, name, _ in changes:
            if status != "output":
                register = new.registers[name]
                clocks[name] = trace_clock(new, register.pins[register.clock], name)

        # Cones
        table = old_signatures(old, old_values)
        old_level = old.levels()
        joins = []
        starts = []
        for status, name, net in changes:
            if status == "changed" and not arguments.no_join:
                net, join = resubstitute(name, new, new_values, old, old_values, table, old_level,
                                         arguments.factors)
                if join:
                    joins.append(join)
            starts.append((status, name, net))
        cone = walk_cone(new, new_values, [net for _, _, net in starts], table, old, old_level)
        directory = Path(arguments.out)
        directory.mkdir(parents=True, exist_ok=True)
        cut_rows, register_rows = write_cone(directory, new, old, new_values, starts, cone, clocks)
    except (EcoError, NetlistError, OSError) as error:
        print(f"eco_cones: {error}", file=sys.stderr)
        return 1

    # Report
    old_registers = {key for key in old.registers if not old.registers[key].instance.startswith(
        arguments.spare_prefix)}
    flipped = sorted(name for name, value in new.held.items() if name in old.held and old.held[name] != value)
    kinds = collections.Counter(key.split(":")[0] for _, key, _ in new.sources)
    statuses = collections.Counter(row[1] for row in register_rows)
    report = [
        f"patterns: {arguments.words * 64} ({arguments.words} words of 64 bits, seed {arguments.seed})",
        f"old netlist: {len(old.names)} nets, {len(old.gates)} gates, {old.spares} spare cells, "
        f"{len(old.sources)} source bits, {len(old.registers)} registers "
        f"({len(old.registers) - len(old_registers)} spare)",
        f"new netlist: {len(new.names)} nets, {len(new.gates)} gates, {len(new.sources)} source bits "
        f"({', '.join(f'{kind} {count}' for kind, count in sorted(kinds.items()))}), "
        f"{len(new.registers)} registers",
        f"registers in both: {len(old_registers & set(new.registers))}, "
        f"only old: {len(old_registers - set(new.registers))}, "
        f"only new: {len(set(new.registers) - old_registers)}",
        f"changed registers: {statuses['changed']}, new registers: {statuses['new']}, "
        f"changed outputs: {statuses['output']}",
        f"cone gates before mapping: {len(cone[3])}",
        f"cut points: {len({row[0] for row in cut_rows if row[3] == 'old_net'})} old nets "
        f"({sum(row[2] == 'yes' for row in cut_rows)} used inverted), "
        f"{sum(row[3] != 'old_net' for row in cut_rows)} new register outputs, {len(cone[1])} constants",
        f"held at the old value: {', '.join(flipped) if flipped else 'none differ'}",
        f"old input joined: {'; '.join(joins) if joins else 'none'}",
        "",
    ]
    report += ["\t".join(row[:4]) for row in register_rows]
    (directory / "report.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))
    return 0


if __name__ == "__main__":
    sys.exit(main())
