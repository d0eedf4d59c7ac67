#!/usr/bin/env python3

import argparse
import collections
import math
import os
import re
import sys

VT_TAG = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
TIE = re.compile(r"^(TIEHI|TIELO)")
SPARE_PREFIX = "spare_"
ROTATED = ("W", "E", "FW", "FE")    # width and height swap
ORIENTATIONS = ("N", "S", "FN", "FS") + ROTATED


class DefError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_lef(paths):
    macros = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1 and macro is None:
                    macro = words[1]
                    macros[macro] = {"class": "", "size": None}
                elif macro and words[0] == "CLASS":
                    macros[macro]["class"] = " ".join(words[1:])
                elif macro and words[0] == "SIZE":
                    macros[macro]["size"] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return macros


def section(text, name):
    match = re.search(rf"^\s*{name}\s+(\d+)\s*;(.*?)^\s*END\s+{name}\b", text, re.M | re.S)
    if not match:
        return None, None
    statements = [part.strip() for part in match.group(2).split(";")]
    return int(match.group(1)), [part for part in statements if part]


def read_components(text):
    count, statements = section(text, "COMPONENTS")
    if statements is None:
        raise DefError("no COMPONENTS section")
    components = {}
    for statement in statements:
        words = statement.split()
        if words[0] != "-" or len(words) < 3:
            raise DefError(f"component statement not understood: {statement[:80]}")
        component = {"master": words[2], "place": None, "orient": None, "region": None}
        i = 3
        while i < len(words):
            if words[i] != "+":
                i += 1
                continue
            keyword = words[i + 1] if i + 1 < len(words) else ""
            if keyword in ("PLACED", "FIXED", "COVER"):
                if len(words) < i + 7 or words[i + 2] != "(" or words[i + 5] != ")":
                    raise DefError(f"placement not understood: {statement[:80]}")
                try:
                    component["place"] = (int(words[i + 3]), int(words[i + 4]))
                except ValueError:
                    raise DefError(f"placement not understood: {statement[:80]}")
                component["orient"] = words[i + 6]
                if component["orient"] not in ORIENTATIONS:
                    raise DefError(f"orientation {component['orient']} not understood: {statement[:80]}")
                i += 7
            elif keyword == "REGION" and i + 2 < len(words) and words[i + 2] != "(":
                component["region"] = words[i + 2]
                i += 3
            else:
                i += 2
        components[words[1]] = component
    if len(components) != count:
        raise DefError(f"COMPONENTS declares {count} cells but lists {len(components)}")
    return components


def read_regions(text, units):
    regions = collections.defaultdict(list)
    _, statements = section(text, "REGIONS")
    for statement in statements or []:
        words = statement.split()
        if words[0] != "-" or len(words) < 2:
            raise DefError(f"region statement not understood: {statement[:80]}")
        points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement.split("+")[0])
        for first, second in zip(points[0::2], points[1::2]):
            x0, y0, x1, y1 = (int(value) / units for value in first + second)
            regions[words[1]].append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    return regions


# DEF group members may be patterns with * and ?.
def read_group_members(text, name, components):
    members = set()
    _, statements = section(text, "GROUPS")
    for statement in statements or []:
        words = statement.split()
        if words[0] != "-" or len(words) < 2:
            raise DefError(f"group statement not understood: {statement[:80]}")
        head, _, options = statement.partition("+")
        region = re.search(r"\bREGION\s+(\S+)", "+" + options)
        if words[1] != name and not (region and region.group(1) == name):
            continue
        for pattern in head.split()[2:]:
            if "*" in pattern or "?" in pattern:
                expression = re.compile("".join(".*" if char == "*" else "." if char == "?" else re.escape(char)
                                               for char in pattern))
                members.update(component for component in components if expression.fullmatch(component))
            elif pattern in components:
                members.add(pattern)
    return members


def centre(component, size, units):
    width, height = size
    if component["orient"] in ROTATED:
        width, height = height, width
    x, y = component["place"]
    return x / units + width / 2, y / units + height / 2


def kind_of(master):
    return VT_TAG.sub("", master)


# NEAREST SPARE

class Grid:
    def __init__(self, points):
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        width = max(xs) - min(xs)
        height = max(ys) - min(ys)

        # About one point a bucket, also when the spares lie along one row.
        self.size = max(1.0, math.sqrt(width * height / len(points)), max(width, height) / len(points))
        self.buckets = collections.defaultdict(list)
        for point in points:
            self.buckets[self.key(point[0], point[1])].append(point)
        self.low = (min(key[0] for key in self.buckets), min(key[1] for key in self.buckets))
        self.high = (max(key[0] for key in self.buckets), max(key[1] for key in self.buckets))

    def key(self, x, y):
        return int(math.floor(x / self.size)), int(math.floor(y / self.size))

    def nearest(self, x, y):
        i0, j0 = self.key(x, y)
        last = max(abs(i0 - self.low[0]), abs(i0 - self.high[0]), abs(j0 - self.low[1]), abs(j0 - self.high[1]))
        best = (math.inf, None)
        for ring in range(last + 1):
            for i in range(i0 - ring, i0 + ring + 1):
                step = 1 if abs(i - i0) == ring else 2 * ring
                for j in range(j0 - ring, j0 + ring + 1, max(step, 1)):
                    for point in self.buckets.get((i, j), ()):
                        distance = abs(point[0] - x) + abs(point[1] - y)
                        if distance < best[0]:
                            best = (distance, point)

            # Every bucket beyond this ring is at least ring * size away.
            if best[0] <= ring * self.size:
                break
        return best


def worst_reach(cells, grid):
    worst = (-1.0, None, None)
    for cell in cells:
        distance, spare = grid.nearest(cell[0], cell[1])
        if distance > worst[0]:
            worst = (distance, cell, spare)
    return worst


def describe(worst):
    distance, cell, spare = worst
    return f"{distance:8.2f}  {spare[2]:<24} {cell[2]} ({cell[0]:.2f}, {cell[1]:.2f})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEF files, and the LEF of any macro")
    parser.add_argument("--reach", type=float, required=True, help="largest distance to a spare of each kind, in um")
    parser.add_argument("--strip", help="region of the port-buffer strip, whose spares hold only some kinds")
    parser.add_argument("--beside-macros", action="store_true",
                        help="cells below the macros' top edge count with the strip")
    arguments = parser.parse_args()

    for path in [arguments.def_file] + arguments.lef:
        if not os.path.isfile(path):
            print(f"FAIL {path} is missing")
            return 1
    macros = read_lef(arguments.lef)
    text = open(arguments.def_file).read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        print(f"FAIL {arguments.def_file} gives no distance units")
        return 1
    units = float(units.group(1))
    try:
        components = read_components(text)
        regions = read_regions(text, units)
        strip_members = read_group_members(text, arguments.strip, components) if arguments.strip else set()
    except DefError as error:
        print(f"FAIL {arguments.def_file}: {error}")
        return 1

    # STRIP
    strip_boxes = regions.get(arguments.strip, []) if arguments.strip else []
    strip_members.update(name for name, component in components.items()
                         if arguments.strip and component["region"] == arguments.strip)
    if arguments.strip and not strip_boxes and not strip_members:
        print(f"FAIL {arguments.def_file} has no region or group {arguments.strip}")
        return 1

    # Spares go in after placement and may not join the fence, so a centre
    # inside the region counts as well as membership. Repair buffers that
    # legalization puts in the row ends beside the macros serve the same
    # ports, so with --beside-macros every cell below the macros' top edge
    # counts with the strip.
    macro_top = None
    if arguments.beside_macros:
        for component in components.values():
            master = macros.get(component["master"])
            if master and master["class"].startswith("BLOCK") and component["place"] is not None:
                top = centre(component, master["size"], units)[1] + master["size"][1] / 2
                macro_top = top if macro_top is None else max(macro_top, top)
        if macro_top is None:
            print(f"FAIL {arguments.def_file} has no placed macro for --beside-macros")
            return 1

    def in_strip(name, x, y):
        if macro_top is not None and y < macro_top:
            return True
        return name in strip_members or any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in strip_boxes)

    # SPARES AND LOGIC CELLS
    spares = collections.defaultdict(list)
    support = collections.Counter()
    logic = []
    problems = []
    for name, component in components.items():
        master = component["master"]
        plain = unescape(name)
        spare = plain.startswith(SPARE_PREFIX)
        if not spare and PHYSICAL.match(master):
            continue
        if master not in macros or macros[master]["size"] is None:
            problems.append(f"master {master} of {plain} is in no LEF")
            continue
        if macros[master]["class"].startswith("BLOCK"):
            continue
        if component["place"] is None:
            problems.append(f"{plain} is not placed")
            continue
        x, y = centre(component, macros[master]["size"], units)
        point = (x, y, plain, in_strip(name, x, y))
        if spare and TIE.match(master):
            support[kind_of(master)] += 1
        elif spare:
            spares[kind_of(master)].append(point)
        else:
            logic.append(point)
    if problems:
        print(f"FAIL {len(problems)} cells can't be measured (first: {problems[0]})")
        return 1
    if not spares:
        print(f"FAIL {arguments.def_file} has no spare cell (no instance named {SPARE_PREFIX}*)")
        return 1
    if not logic:
        print(f"FAIL {arguments.def_file} has no logic cell")
        return 1

    total = sum(len(points) for points in spares.values())
    clusters = {point[2].split("_")[1] for points in spares.values() for point in points}
    print(f"spares in {arguments.def_file}: {total} in {len(clusters)} clusters, {len(spares)} kinds, "
          f"{len(logic)} logic cells, limit {arguments.reach:.1f} um")
    print("support cells, not measured: " + (", ".join(f"{kind} {count}" for kind, count in sorted(support.items()))
                                             or "none"))
    strip_logic = [cell for cell in logic if cell[3]]
    if arguments.strip:
        strip_kinds = {kind: sum(point[3] for point in points) for kind, points in spares.items()}
        strip_spares = ", ".join(f"{kind} {count}" for kind, count in sorted(strip_kinds.items()) if count)
        print(f"{arguments.strip}: {len(strip_logic)} logic cells, spares {strip_spares or 'none'}")
        if strip_logic and not strip_spares:
            print(f"FAIL {arguments.strip} holds {len(strip_logic)} logic cells and no spare")
            return 1

    # REACH BY KIND

    # A kind that the port strip lacks is held to the limit only outside the
    # strip, since a patch of a port buffer uses the kinds placed beside it.
    print(f"{'kind':<14}{'spares':>6}  {'scope':<10}{'worst um':>8}  {'nearest spare':<24} worst logic cell (um)")
    over = []
    for kind in sorted(spares):
        points = spares[kind]
        grid = Grid(points)
        held_everywhere = not arguments.strip or any(point[3] for point in points)
        scope = "all" if held_everywhere else "off-strip"
        cells = logic if held_everywhere else [cell for cell in logic if not cell[3]]
        if not cells:
            print(f"FAIL no logic cell lies outside {arguments.strip}")
            return 1
        worst = worst_reach(cells, grid)
        marker = ""
        if worst[0] > arguments.reach:
            over.append(kind)
            marker = f"  over the {arguments.reach:.1f} um limit"
        print(f"{kind:<14}{len(points):>6}  {scope:<10}{describe(worst)}{marker}")
        if not held_everywhere and strip_logic:
            figure = worst_reach(strip_logic, grid)
            print(f"{'':<22}{arguments.strip:<10}{describe(figure)}")
            print(f"{'':<22}information only, not held to the limit, because {arguments.strip} holds no {kind} "
                  f"spare and a patch there uses only the kinds that it holds")

    if over:
        print(f"FAIL spare reach: {len(over)} of {len(spares)} kinds over {arguments.reach:.1f} um ({', '.join(over)})")
        return 1
    print(f"PASS spare reach: {len(spares)} kinds within {arguments.reach:.1f} um of every logic cell in scope")
    return 0


if __name__ == "__main__":
    sys.exit(main())
