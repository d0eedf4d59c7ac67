#!/usr/bin/env python3
import argparse
import csv
import re
import sys

CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[\w\[\]$.]+|1'b[01])?\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[\w\[\]$.]+)\s*=\s*(\\\S+\s|[\w\[\]$.]+|1'b[01])\s*;")


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = open(path).read()
    body = text[text.index("module"):text.index("endmodule")]
    statements = [part + ";" for part in body.split(";")]
    ports = {"input": [], "output": []}
    cells = []
    aliases = {}
    for statement in statements[1:]:
        stripped = statement.strip()
        if not stripped or stripped == ";":
            continue
        kind = stripped.split()[0]
        if kind in ("input", "output"):
            names = stripped[len(kind):].rstrip(";").replace("wire", "")
            names = re.sub(r"\[\d+:\d+\]", "", names)
            ports[kind] += [clean(name) for name in names.split(",") if name.strip()]
            continue
        if kind == "wire":
            continue
        match = ASSIGN.match(statement)
        if match:
            aliases[clean(match.group(1))] = clean(match.group(2))
            continue
        match = CELL.match(statement)
        if not match:
            sys.exit(f"eco_plan: cannot read statement: {stripped[:80]}")
        master, name, pins = match.groups()
        connections = {pin: clean(net) for pin, net in PIN.findall(pins) if net}
        cells.append((master, clean(name), connections))
    return ports, cells, aliases


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mapped", required=True)
    parser.add_argument("--cut-points", required=True)
    parser.add_argument("--registers", required=True)
    parser.add_argument("--allowed", required=True, nargs="+")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    ports, cells, aliases = read_netlist(args.mapped)

    with open(args.cut_points) as handle:
        cuts = {row[0]: row[1:] for row in csv.reader(handle, delimiter="\t") if row and not row[0].startswith("#")}
    with open(args.registers) as handle:
        registers = [row for row in csv.reader(handle, delimiter="\t") if row and not row[0].startswith("#")]

    def resolve(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    # Each cone net becomes a layout net: a cut point's net, a new
    # register's output, a constant, or a net of its own.
    def layout_net(net):
        net = resolve(net)
        if net in ("1'b0", "1'b1"):
            return ["const", net[-1]]
        if net in cuts:
            old = cuts[net][0]
            if old.startswith("register:"):
                return ["register", old.split(":", 1)[1]]
            return ["cut", old]
        return ["new", "eco_" + re.sub(r"[^\w]", "_", net)]

    unknown = sorted({master for master, _, _ in cells} - set(args.allowed))
    if unknown:
        sys.exit(f"eco_plan: cells that no spare provides: {' '.join(unknown)}")

    lines = ["set eco_gates {"]
    for master, name, connections in cells:
        pins = " ".join(f"{pin} {{{' '.join(layout_net(net))}}}" for pin, net in sorted(connections.items()))
        lines.append(f"  {{{name} {master} {{{pins}}}}}")
    lines.append("}")
    lines.append("set eco_registers {")
    # A changed register keeps its flop, found by the layout's instance name.
    for row in registers:
        register, status, output, clock, _, old_instance = row[:6]
        instance = old_instance if status == "changed" else "-"
        lines.append(f"  {{{{{register}}} {status} {{{' '.join(layout_net(output))}}} {clock} {{{instance}}}}}")
    lines.append("}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"eco plan: {len(cells)} gates, {len(registers)} registers, {len(cuts)} cut points")


if __name__ == "__main__":
    main()
