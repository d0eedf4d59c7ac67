#!/usr/bin/env python3

import argparse
import glob
import os
import re
import sys

# TARGETS
TILE_ASPECT = 2.0            # height over width
ASPECT_TOLERANCE = 0.05
TILE_CHAINS = 4
TILE_COUNT = 16
CHANNEL_MAX_UM = 10.0
TOP_LAYER = {"tile": "M6", "top": "M7"}
NORTH_TILE_PINS = ("bc_", "rst_n", "tile_index", "scan_in", "scan_en", "test_mode", "clk")
SOUTH_TILE_PINS = ("sample", "scan_out")
NORTH_TOP_PINS = ("clk", "rst_n", "reg_", "cmd_", "trig_in", "sync_in", "scan_en", "test_mode", "scan_in")
SOUTH_TOP_PINS = ("sample", "scan_out")
SCAN_FLOP = re.compile(r"^SDF")


def fail(problems, text):
    problems.append(text)


def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "CLASS":
                    classes[macro] = " ".join(words[1:]).rstrip(" ;")
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, classes


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "rows": 0}
    section = None
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design["units"] = units
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(int(value) / units for value in die.groups())
    statements = text.split(";")
    for statement in statements:
        words = statement.split()
        if not words:
            continue
        if words[0] == "END" and len(words) > 1:
            section = None
            words = words[2:]
            if not words:
                continue
        if words[0] in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES", "SPECIALNETS"):
            section = words[0]
            continue
        if words[0] == "ROW":
            design["rows"] += 1
            continue
        if section == "COMPONENTS" and words[0] == "-":
            name, master = words[1], words[2]
            place = None
            orient = None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER"):
                    place = (int(words[index + 2]) / units, int(words[index + 3]) / units)
                    orient = words[index + 5]
            design["components"][name] = (master, place, orient)
        elif section == "PINS" and words[0] == "-":
            name = words[1]
            layer = None
            place = None
            for index, word in enumerate(words):
                if word == "LAYER":
                    layer = words[index + 1]
                if word in ("PLACED", "FIXED"):
                    place = (int(words[index + 2]) / units, int(words[index + 3]) / units)
            design["pins"][name] = (layer, place)
        elif section == "NETS" and words[0] == "-":
            name = words[1]
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)
            design["nets"][name] = connections
        elif section == "BLOCKAGES" and words[0] == "-" and words[1] == "PLACEMENT":
            for box in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
                design["blockages"].append(tuple(int(value) / units for value in box))
    return design


def edge_of(place, die):
    x, y = place
    left, bottom, right, top = die
    distances = {"north": abs(top - y), "south": abs(y - bottom), "west": abs(x - left), "east": abs(right - x)}
    return min(distances, key=distances.get)


def bit_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


def check_pins(design, problems, north, south, layer):
    for name, (pin_layer, place) in design["pins"].items():
        base = re.sub(r"\[\d+\]$", "", name)
        if name in ("VDD", "VSS") or place is None:
            continue
        side = edge_of(place, design["die"])
        if base.startswith(south):
            want = "south"
        elif base.startswith(north) or base in north:
            want = "north"
        else:
            fail(problems, f"pin {name} belongs to no side in the plan")
            continue
        if side != want:
            fail(problems, f"pin {name} is on the {side} edge, planned {want}")
        if layer and pin_layer != layer:
            fail(problems, f"pin {name} is on {pin_layer}, planned {layer}")
    samples = sorted((bit_index(name), place[0]) for name, (pin_layer, place) in design["pins"].items()
                     if name.startswith("sample[") and place)
    for (bit_a, x_a), (bit_b, x_b) in zip(samples, samples[1:]):
        if x_b <= x_a:
            fail(problems, f"sample[{bit_b}] at x {x_b} is not east of sample[{bit_a}] at x {x_a}")
            break


def next_scan_flop(design, net, flops, net_of_pin):
    # Repair may put buffers or inverter pairs on a scan path.
    pending = [net]
    visited = set()
    while pending:
        net = pending.pop(0)
        if net in visited or net not in design["nets"]:
            continue
        visited.add(net)
        for component, pin in design["nets"][net]:
            if component in flops and pin == "SI":
                return component
        for component, pin in design["nets"][net]:
            master = design["components"].get(component, ("",))[0]
            if pin == "A" and re.match(r"^(BUF|INV|HB)", master):
                pending.append(net_of_pin.get((component, "Y")))
    return None


def reaches_pin(design, net, pin_name, net_of_pin):
    pending = [net]
    visited = set()
    while pending:
        net = pending.pop(0)
        if net in visited or net not in design["nets"]:
            continue
        visited.add(net)
        if ("PIN", pin_name) in design["nets"][net]:
            return True
        for component, pin in design["nets"][net]:
            master = design["components"].get(component, ("",))[0]
            if pin == "A" and re.match(r"^(BUF|INV|HB)", master):
                pending.append(net_of_pin.get((component, "Y")))
    return False


def check_chains(design, problems, chains):
    starts = [name for name in design["pins"] if name.startswith("scan_in[")]
    if len(starts) != chains:
        fail(problems, f"{len(starts)} scan inputs, planned {chains}")
    driver_of = {}
    for net, connections in design["nets"].items():
        for component, pin in connections:
            driver_of.setdefault((component, pin), net)
    flops = {name for name, (master, place, orient) in design["components"].items() if SCAN_FLOP.match(master)}
    plain = [name for name, (master, place, orient) in design["components"].items()
             if re.match(r"^(DFF|DHL|DLL)", master)]
    if plain:
        fail(problems, f"{len(plain)} registers are not scan flops (first {plain[0]})")
    net_of_pin = {}
    for net, connections in design["nets"].items():
        for component, pin in connections:
            net_of_pin[(component, pin)] = net
    seen = set()
    for start in sorted(starts):
        net = net_of_pin.get(("PIN", start))
        length = 0
        while net is not None:
            component = next_scan_flop(design, net, flops, net_of_pin)
            if component is None:
                break
            if component in seen:
                fail(problems, f"chain from {start} loops at {component}")
                break
            seen.add(component)
            length += 1
            net = net_of_pin.get((component, "QN"))
        if length == 0:
            fail(problems, f"chain {start} reaches no scan flop")
        end = start.replace("scan_in", "scan_out")
        if net is None or not reaches_pin(design, net, end, net_of_pin):
            fail(problems, f"chain {start} does not end at {end}")
    if flops and len(seen) != len(flops):
        fail(problems, f"{len(flops) - len(seen)} of {len(flops)} scan flops are on no chain")


def check_layers(level, settings, problems):
    text = "".join(open(path).read() for path in settings)
    found = re.findall(r"set_routing_layers\s+.*-signal\s+(M\d)-(M\d)", text)
    found += re.findall(r"set\s+signal_layers\s+(M\d)-(M\d)", text)
    if not found:
        fail(problems, "no signal routing layers in the flow settings")
    for low, high in found:
        if high != TOP_LAYER[level]:
            fail(problems, f"signal routing ends at {high}, planned {TOP_LAYER[level]}")


def check_tile(design, sizes, classes, problems, chains):
    left, bottom, right, top = design["die"]
    aspect = (top - bottom) / (right - left)
    if abs(aspect - TILE_ASPECT) > ASPECT_TOLERANCE * TILE_ASPECT:
        fail(problems, f"outline {right - left:.2f} x {top - bottom:.2f} um, height over width {aspect:.3f}, planned {TILE_ASPECT}")
    check_pins(design, problems, NORTH_TILE_PINS, SOUTH_TILE_PINS, "M5")
    if chains:
        check_chains(design, problems, TILE_CHAINS)


def check_top(design, sizes, classes, problems):
    tiles = []
    for index in range(TILE_COUNT):
        name = f"u_tile_{index}"
        if name not in design["components"]:
            fail(problems, f"{name} is missing")
            continue
        master, place, orient = design["components"][name]
        if place is None:
            fail(problems, f"{name} is not placed")
            continue
        if orient != "N":
            fail(problems, f"{name} has orientation {orient}, planned R0 (N)")
        width, height = sizes.get(master, (0.0, 0.0))
        tiles.append((index, place[0], place[1], width, height))
    rows = {round(y, 3) for index, x, y, width, height in tiles}
    if len(rows) > 1:
        fail(problems, f"tiles stand in {len(rows)} rows, planned one")
    for (index_a, x_a, y_a, width_a, height_a), (index_b, x_b, y_b, width_b, height_b) in zip(tiles, tiles[1:]):
        channel = x_b - (x_a + width_a)
        if channel < 0 or channel > CHANNEL_MAX_UM:
            fail(problems, f"channel between u_tile_{index_a} and u_tile_{index_b} is {channel:.2f} um, limit {CHANNEL_MAX_UM}")
            continue
        covered = any(box[0] <= x_a + width_a + 1e-3 and box[2] >= x_b - 1e-3
                      and box[1] <= y_a + 1e-3 and box[3] >= y_a + height_a - 1e-3
                      for box in design["blockages"])
        if not covered:
            fail(problems, f"channel between u_tile_{index_a} and u_tile_{index_b} has no hard placement blockage")
    check_pins(design, problems, NORTH_TOP_PINS, SOUTH_TOP_PINS, None)
    for name, (layer, place) in design["pins"].items():
        if not name.startswith("sample[") or place is None:
            continue
        tile = bit_index(name) // 64
        match = [entry for entry in tiles if entry[0] == tile]
        if match and not (match[0][1] <= place[0] <= match[0][1] + match[0][3]):
            fail(problems, f"{name} at x {place[0]} is not under u_tile_{tile}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=("tile", "top"), required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--settings", nargs="+", required=True, help="flow scripts that set the routing layers")
    parser.add_argument("--chains", action="store_true", help="trace the scan chains as well")
    arguments = parser.parse_args()

    problems = []
    for path in [arguments.def_file] + arguments.settings + arguments.lef:
        if not os.path.isfile(path):
            print(f"FAIL {path} is missing")
            return 1
    design = read_def(arguments.def_file)
    sizes, classes = read_lef_sizes(arguments.lef)
    check_layers(arguments.level, arguments.settings, problems)
    if arguments.level == "tile":
        check_tile(design, sizes, classes, problems, arguments.chains)
    else:
        check_top(design, sizes, classes, problems)

    for text in problems:
        print(f"FAIL {text}")
    print(f"floorplan {arguments.level}: {len(problems)} problems in {arguments.def_file}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
