#!/usr/bin/env python3
import argparse
import itertools
import re
import sys
from pathlib import Path

from gate_netlist import NetlistError, model_for, read_models, read_netlists

GATE_CELL = re.compile(r"^ICG")
PRIMITIVE = re.compile(r"^\s*(and|or|nand|nor|xor|xnor|buf|not)\s*\(([^)]*)\)\s*;\s*$")
MAX_CONE_CELLS = 200
MAX_SUPPORT = 8


class ConeError(Exception):
    pass


# CELL FUNCTIONS

def cell_function(model):
    """The primitives of a combinational cell model, or None for any other cell."""
    match = re.search(r"//\s*Function(.*?)//\s*Timing", model.body, re.DOTALL)
    if not match:
        return None
    statements = []
    for line in match.group(1).split(";"):
        line = line.strip()
        if not line or line.startswith("wire "):
            continue
        primitive = PRIMITIVE.match(line + ";")
        if not primitive:
            return None
        terminals = [terminal.strip() for terminal in primitive.group(2).split(",")]
        statements.append((primitive.group(1), terminals[0], terminals[1:]))
    return statements or None


def apply_primitive(kind, values):
    if kind in ("buf", "not"):
        result = values[0]
    elif kind in ("and", "nand"):
        result = all(values)
    elif kind in ("or", "nor"):
        result = any(values)
    else:
        result = sum(values) % 2 == 1
    return not result if kind in ("not", "nand", "nor", "xnor") else result


def evaluate_cell(statements, inputs):
    values = dict(inputs)
    values["1'b0"] = False
    values["1'b1"] = True
    pending = list(statements)
    while pending:
        ready = [statement for statement in pending if all(name in values for name in statement[2])]
        if not ready:
            raise ConeError("a cell model's function does not settle")
        for kind, output, terms in ready:
            values[output] = apply_primitive(kind, [values[name] for name in terms])
            pending.remove((kind, output, terms))
    return values


# NETLIST

class Level:
    def __init__(self, module, cells):
        self.module = module
        self.cells = cells
        self.drivers = {}
        self.unknown = {}
        self.instances = {}
        self.functions = {}
        for name, (direction, _, _) in module.ports.items():
            if direction == "input":
                for bit in module.bits(name):
                    self.drivers.setdefault(bit, []).append(("port", bit))
        for left, right in module.assigns:
            for bit, source in zip(left, right):
                self.drivers.setdefault(bit, []).append(("assign", source))
        for cell, name, pins in module.instances:
            model, _ = model_for(cell, cells)
            self.instances[name] = (cell, pins, model)
            for pin, bits in pins.items():
                for bit in bits:
                    if model is None:
                        self.unknown.setdefault(bit, []).append(f"{cell} {name} pin {pin}")
                    elif model.ports.get(pin) == "output":
                        self.drivers.setdefault(bit, []).append(("cell", name, pin))

    def function(self, cell, model):
        if cell not in self.functions:
            self.functions[cell] = cell_function(model)
        return self.functions[cell]

    def cone(self, net):
        """The logic that drives net, back to input ports and constants."""
        nodes = {}
        visiting = set()
        cone_cells = set()

        def build(bit):
            if bit in nodes:
                return nodes[bit]
            if bit in visiting:
                raise ConeError(f"net {bit} lies on a combinational loop")
            if bit.startswith("const:"):
                value = bit.split(":", 1)[1]
                if value not in ("0", "1"):
                    raise ConeError("is left open" if value == "open" else "is tied to X")
                return ("const", value == "1")
            drivers = self.drivers.get(bit, [])
            if not drivers:
                others = self.unknown.get(bit)
                where = f", only to {others[0]}" if others else ""
                raise ConeError(f"net {bit} has no driver among the cells and input ports{where}")
            if len(drivers) > 1:
                raise ConeError(f"net {bit} has {len(drivers)} drivers")
            visiting.add(bit)
            driver = drivers[0]
            if driver[0] == "port":
                node = ("port", driver[1])
            elif driver[0] == "assign":
                node = build(driver[1])
            else:
                _, name, pin = driver
                cell, pins, model = self.instances[name]
                statements = self.function(cell, model)
                if statements is None:
                    raise ConeError(f"comes from {cell} {name}, which is no combinational cell")
                inputs = {}
                for input_pin, direction in model.ports.items():
                    if direction != "input":
                        continue
                    bits = pins.get(input_pin, ["const:open"])
                    if len(bits) != 1:
                        raise ConeError(f"{cell} {name} pin {input_pin} takes {len(bits)} bits")
                    inputs[input_pin] = build(bits[0])
                node = ("cell", name, cell, model, pin, statements, inputs)
                cone_cells.add(name)
                if len(cone_cells) > MAX_CONE_CELLS:
                    raise ConeError(f"has more than {MAX_CONE_CELLS} cells in its cone")
            visiting.discard(bit)
            nodes[bit] = node
            return node

        return build(net)


def cone_parts(node, ports, cells):
    if node[0] == "port":
        ports.add(node[1])
    elif node[0] == "cell":
        cells[node[1]] = node
        for child in node[6].values():
            cone_parts(child, ports, cells)


def cone_value(node, assignment, known):
    if node[0] == "const":
        return node[1]
    if node[0] == "port":
        return assignment[node[1]]
    if id(node) not in known:
        _, _, _, _, pin, statements, inputs = node
        values = {input_pin: cone_value(child, assignment, known) for input_pin, child in inputs.items()}
        known[id(node)] = evaluate_cell(statements, values)[pin]
    return known[id(node)]


# CHECK

def check_gate(level, name, pins, expected_ports, port):
    """A problem with the gate's test pin, or None, and what drives it."""
    bits = pins.get("SE", ["const:open"])
    if len(bits) != 1:
        return f"SE takes {len(bits)} bits", ""
    try:
        root = level.cone(bits[0])
    except ConeError as error:
        return f"SE {error}", ""
    if root[0] == "const":
        return f"SE is tied to {int(root[1])}", ""

    ports = set()
    cells = {}
    cone_parts(root, ports, cells)
    support = sorted(ports | set(expected_ports))
    if len(support) > MAX_SUPPORT:
        return f"SE depends on {len(ports)} input ports ({', '.join(sorted(ports)[:4])}, ...)", ""
    wanted = " | ".join(expected_ports)
    for values in itertools.product((False, True), repeat=len(support)):
        assignment = dict(zip(support, values))
        try:
            got = cone_value(root, assignment, {})
        except ConeError as error:
            return f"SE {error}", ""
        if got != any(assignment[name] for name in expected_ports):
            setting = ", ".join(f"{name}={int(value)}" for name, value in assignment.items())
            return f"SE is not {wanted}: it is {int(got)} at {setting}", ""

    kinds = {}
    for cell_name, node in cells.items():
        kind, _, _ = node[3].kind()
        if expected_ports == [port] and kind not in ("buffer", "inverter"):
            return f"SE reaches {port} through {node[2]} {cell_name}, which is no buffer or inverter", ""
        kind = f"{kind}s" if kind else node[2]
        kinds[kind] = kinds.get(kind, 0) + 1
    path = ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))
    return None, f"{wanted}{' through ' + path if path else ''}"


def main():
    parser = argparse.ArgumentParser(description="Every clock gate's test pin takes the scan enable port.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--port", default="scan_en")
    parser.add_argument("--except", dest="exceptions", action="append", default=[],
                        help="INSTANCE=PORT|PORT, a gate whose test pin takes the OR of these ports")
    parser.add_argument("--gates", type=int, help="the number of clock gates that the netlist must hold")
    arguments = parser.parse_args()

    label = f"{arguments.top} {arguments.netlist}"
    try:
        if not Path(arguments.netlist).is_file():
            raise NetlistError(f"{arguments.netlist} is missing")
        modules = read_netlists([arguments.netlist])
        if arguments.top not in modules:
            raise NetlistError(f"no module {arguments.top}")
        cells = read_models(arguments.models)
    except (NetlistError, OSError) as error:
        print(f"FAIL {label}: {error}")
        return 1

    exceptions = {}
    for text in arguments.exceptions:
        instance, _, ports = text.partition("=")
        if not instance or not ports:
            print(f"FAIL --except {text!r} is not INSTANCE=PORT|PORT")
            return 1
        exceptions[instance] = ports.split("|")

    module = modules[arguments.top]
    failures = []
    for other in sorted(modules):
        if other != arguments.top and any(GATE_CELL.match(cell) for cell, _, _ in modules[other].instances):
            failures.append(f"module {other} holds clock gates outside {arguments.top}")
    for port in {arguments.port} | {name for ports in exceptions.values() for name in ports}:
        if module.ports.get(port, ("",))[0] != "input":
            failures.append(f"{arguments.top} has no input port {port}")

    level = Level(module, cells)
    gates = [(name, pins) for cell, name, pins in module.instances if GATE_CELL.match(cell)]
    counts = {}
    for name, pins in sorted(gates):
        expected = exceptions.get(name, [arguments.port])
        problem, source = check_gate(level, name, pins, expected, arguments.port)
        if problem:
            failures.append(f"{name}: {problem}")
        else:
            counts[" | ".join(expected)] = counts.get(" | ".join(expected), 0) + 1
            print(f"gate {name}: SE = {source}")
    for instance in sorted(set(exceptions) - {name for name, _ in gates}):
        failures.append(f"{instance} is no clock gate of {arguments.top}")
    if not gates:
        failures.append("no clock gate found")
    elif arguments.gates is not None and len(gates) != arguments.gates:
        failures.append(f"{len(gates)} clock gates, expected {arguments.gates}")

    for failure in failures:
        print(f"FAIL {failure}")
    summary = ", ".join(f"{count} on {source}" for source, count in sorted(counts.items()))
    if failures:
        problems = f"{len(failures)} problem{'s' if len(failures) != 1 else ''}"
        print(f"GATE TEST PINS FAIL {label}: {problems}, {len(gates)} clock gates ({summary or 'none good'})")
        return 1
    print(f"GATE TEST PINS PASS {label}: {len(gates)} clock gates, {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
