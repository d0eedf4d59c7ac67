#!/usr/bin/env python3

import argparse
import collections
import decimal
import json
import sys

REQUIRED = ("top", "files", "clocks", "bench", "bench.top", "bench.files", "bench.plusargs")
SAME = ("top", "files", "inc", "reset", "more_resets", "macros",
        "bench.top", "bench.files", "bench.inc", "bench.data", "bench.timescale")
ABSENT = object()


def read_design(path):
    try:
        with open(path) as handle:
            design = json.load(handle, parse_float=decimal.Decimal)
    except (OSError, ValueError) as error:
        raise LookupError(f"{path} cannot be read: {error}")
    if not isinstance(design, dict) or not isinstance(design.get("bench", {}), dict):
        raise LookupError(f"{path} is not a design file")
    missing = [key for key in REQUIRED if lookup(design, key) is ABSENT]
    if missing:
        raise LookupError(f"{path} has no {', '.join(missing)}")
    if not isinstance(design["clocks"], list) or not all(
            isinstance(clock, dict) and "port" in clock for clock in design["clocks"]):
        raise LookupError(f"{path}: clocks is not a list of clocks with a port")
    if not isinstance(design["bench"]["plusargs"], list):
        raise LookupError(f"{path}: bench.plusargs is not a list")
    return design


def lookup(design, key):
    for part in key.split("."):
        if not isinstance(design, dict) or part not in design:
            return ABSENT
        design = design[part]
    return design


def show(item):
    if item is ABSENT:
        return "absent"
    return json.dumps(item, default=float)


def compare_lists(key, first, second, paths):
    noun = "run" if key == "bench.plusargs" else "entry"
    differences = []
    counts = collections.Counter(first), collections.Counter(second)
    for items, own, other, (path, other_path) in ((first, 0, 1, paths), (second, 1, 0, paths[::-1])):
        for item in dict.fromkeys(items):
            if counts[other][item] == 0:
                differences.append(f'{key}: {noun} "{item}" ({items.index(item) + 1} of {len(items)} in {path}) '
                                   f'is missing from {other_path}')
            elif counts[own][item] > counts[other][item]:
                differences.append(f'{key}: {noun} "{item}" is listed {counts[own][item]} times in {path}, '
                                   f'{counts[other][item]} in {other_path}')
    if not differences:
        index = next(index for index, pair in enumerate(zip(first, second)) if pair[0] != pair[1])
        differences.append(f'{key}: the same {noun} list in another order, from {noun} {index + 1} on '
                           f'("{first[index]}" in {paths[0]}, "{second[index]}" in {paths[1]})')
    return differences


def compare_values(key, first, second, paths):
    if first == second:
        return []
    if all(isinstance(value, list) and all(isinstance(item, str) for item in value) for value in (first, second)):
        return compare_lists(key, first, second, paths)
    return [f"{key}: {show(first)} in {paths[0]}, {show(second)} in {paths[1]}"]


def compare_clocks(first, second, clock, periods, paths):
    differences = []
    ports = [[item["port"] for item in design] for design in (first, second)]
    if ports[0] != ports[1]:
        return [f"clocks: ports {ports[0]} in {paths[0]}, {ports[1]} in {paths[1]}"]
    if clock not in ports[0]:
        return [f"clocks: no clock {clock} in either file"]

    for one, other in zip(first, second):
        keys = list(one) + [key for key in other if key not in one]
        for key in keys:
            a, b = one.get(key, ABSENT), other.get(key, ABSENT)
            if one["port"] == clock and key in ("period_ns", "target_ns"):
                for path, found, wanted in zip(paths, (a, b), periods):
                    if found is ABSENT or found != wanted:
                        differences.append(f"clocks: {clock} {key} is {show(found)} in {path}, not {show(wanted)}")
            elif a != b:
                differences.append(f"clocks: {one['port']} {key} is {show(a)} in {paths[0]}, {show(b)} in {paths[1]}")
    return differences


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", nargs=2, help="design files of the two grades, the reference grade first")
    parser.add_argument("--clock", default="clk", help="the clock whose period differs between the grades")
    parser.add_argument("--period-a", type=decimal.Decimal, required=True, help="its period in the first, ns")
    parser.add_argument("--period-b", type=decimal.Decimal, required=True, help="its period in the second, ns")
    arguments = parser.parse_args()
    paths = arguments.design

    designs = []
    for path in paths:
        try:
            designs.append(read_design(path))
        except LookupError as error:
            print(f"FAIL {error}")
    if len(designs) < 2:
        print("bench compare: cannot run")
        return 1
    first, second = designs

    differences = []
    for key in SAME + ("bench.plusargs",):
        differences += compare_values(key, lookup(first, key), lookup(second, key), paths)
    differences += compare_clocks(first["clocks"], second["clocks"], arguments.clock,
                                  (arguments.period_a, arguments.period_b), paths)

    keys = SAME + REQUIRED
    others = sorted({key for design in designs for key in design if key not in keys}
                    | {f"bench.{key}" for design in designs for key in design["bench"] if f"bench.{key}" not in keys})
    for difference in differences:
        print(f"FAIL {difference}")
    print(f"not compared: {', '.join(others) or 'nothing'}")
    clocks = len(first["clocks"])
    print(f"bench compare {first['top']}: {len(differences)} differences in {len(first['bench']['plusargs'])} runs "
          f"and {clocks} clock{'s' if clocks != 1 else ''}")
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
