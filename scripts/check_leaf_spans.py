#!/usr/bin/env python3

import argparse
import bisect
import collections
import os
import re
import sys

REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")
BUFFER = re.compile(r"^(BUF|INV|HB)")
STRAP_LAYER = "M5"
PAIR_GAP = 1.0                      # um; a VDD and a VSS strap closer than this form one column


class DefError(Exception):
    pass


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes


def section(text, name):
    match = re.search(rf"^\s*{name}\s+(\d+)\s*;(.*?)^\s*END\s+{name}\b", text, re.M | re.S)
    if not match:
        raise DefError(f"no {name} section")
    statements = [part.strip() for part in match.group(2).split(";")]
    return int(match.group(1)), [part for part in statements if part]


def read_rows(text, units):
    rows = {}
    for match in re.finditer(r"^ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)",
                             text, re.M):
        x0 = int(match.group(3)) / units
        width = int(match.group(6)) * int(match.group(7)) / units
        rows[int(match.group(4))] = (match.group(1), x0, x0 + width)
    if not rows:
        raise DefError("no ROW statement")
    return rows


def read_components(text):
    count, statements = section(text, "COMPONENTS")
    components = {}
    for statement in statements:
        words = statement.split()
        if words[0] != "-" or len(words) < 3:
            raise DefError(f"component statement not understood: {statement[:80]}")
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        components[words[1]] = {
            "master": words[2],
            "place": (int(place.group(2)), int(place.group(3))) if place else None,
            "orient": place.group(4) if place else None,
        }
    if len(components) != count:
        raise DefError(f"COMPONENTS declares {count} cells but lists {len(components)}")
    return components


# Only the connections ahead of the first option of each net.
def read_connections(text):
    count, statements = section(text, "NETS")
    nets = {}
    for statement in statements:
        words = statement.split()
        if words[0] != "-" or len(words) < 2:
            raise DefError(f"net statement not understood: {statement[:80]}")
        head = statement.split("+")[0]
        nets[words[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    if len(nets) != count:
        raise DefError(f"NETS declares {count} nets but lists {len(nets)}")
    return nets


# Centres of the vertical strap wires on the layer, from the supply nets.
def read_strap_columns(text, units):
    _, statements = section(text, "SPECIALNETS")
    centres = []
    for statement in statements:
        pattern = rf"\b{STRAP_LAYER}\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)"
        for match in re.finditer(pattern, statement):
            x_start, x_end = match.group(2), match.group(4)
            if x_end not in ("*", x_start):
                continue
            centres.append(int(x_start) / units)
    centres.sort()
    columns = []
    for x in centres:
        if columns and x - columns[-1][-1] < PAIR_GAP:
            columns[-1].append(x)
        else:
            columns.append([x])
    return [sum(column) / len(column) for column in columns]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEF files")
    arguments = parser.parse_args()

    for path in [arguments.def_file] + arguments.lef:
        if not os.path.isfile(path):
            print(f"FAIL {path} is missing")
            return 1
    sizes = read_sizes(arguments.lef)
    text = open(arguments.def_file).read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        print(f"FAIL {arguments.def_file} gives no distance units")
        return 1
    units = float(units.group(1))
    try:
        rows = read_rows(text, units)
        components = read_components(text)
        nets = read_connections(text)
        columns = read_strap_columns(text, units)
    except DefError as error:
        print(f"FAIL {arguments.def_file}: {error}")
        return 1
    if len(columns) < 2:
        print(f"FAIL {arguments.def_file} has {len(columns)} {STRAP_LAYER} strap columns")
        return 1

    # LEAF BUFFERS
    leaves = {}
    for net, pins in nets.items():
        registers = [inst for inst, pin in pins
                     if pin == "CLK" and inst in components and REGISTER.match(components[inst]["master"])]
        if not registers:
            continue
        for inst, pin in pins:
            if pin == "Y" and inst in components and BUFFER.match(components[inst]["master"]):
                leaves[inst] = len(registers)
    if not leaves:
        print(f"FAIL {arguments.def_file} has no buffer that drives a register clock pin")
        return 1

    # RAIL SPANS
    spans = collections.defaultdict(list)
    for inst in sorted(leaves):
        component = components[inst]
        if component["place"] is None:
            print(f"FAIL leaf buffer {inst} is not placed")
            return 1
        if component["master"] not in sizes:
            print(f"FAIL master {component['master']} of {inst} is in no LEF")
            return 1
        x, y = component["place"]
        if y not in rows:
            print(f"FAIL leaf buffer {inst} at y {y / units:.3f} um stands on no row")
            return 1
        centre = x / units + sizes[component["master"]][0] / 2
        span = bisect.bisect(columns, centre)
        spans[(y, span)].append(inst)
        print(f"leaf {inst} {component['master']} {leaves[inst]} sinks row {rows[y][0]} span {span} "
              f"x {centre:.3f} um")

    print(f"{len(leaves)} leaf buffers in {len(spans)} rail spans of {arguments.def_file} "
          f"({len(columns)} {STRAP_LAYER} strap columns, {len(rows)} rows)")
    shared = {key: insts for key, insts in spans.items() if len(insts) > 1}
    for (y, span), insts in sorted(shared.items()):
        print(f"row {rows[y][0]} span {span} holds {len(insts)} leaf buffers: {' '.join(insts)}")
    if shared:
        print(f"FAIL leaf spans: {len(shared)} of {len(spans)} rail spans hold more than one leaf buffer")
        return 1
    print(f"PASS leaf spans: no two of {len(leaves)} leaf buffers share a rail span")
    return 0


if __name__ == "__main__":
    sys.exit(main())
