#!/usr/bin/env python3
import argparse
import math
import sys

CLASSES = {
    "reg": "register to register",
    "shift": "shift (SI pins)",
    "bc": "from bc_ inputs",
    "sample": "to sample outputs",
    "scan": "scan ports",
    "other": "from rst_n and tile_index",
}


def read_endpoints(path):
    """Worst slack of each (class, tile, endpoint), in ps."""
    worst = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                sys.exit(f"FAIL {path}:{number}: unparsed line")
            key = tuple(fields[:3])
            slack = float(fields[3])
            if key not in worst or slack < worst[key]:
                worst[key] = slack
    if not worst:
        sys.exit(f"FAIL {path}: no endpoint")
    return worst


def percentile(values, share):
    ordered = sorted(values)
    return ordered[max(0, math.ceil(share * len(ordered)) - 1)]


def differences(reference, compared, by_tile):
    """Reference slack minus compared slack for every endpoint in both, by
    class: a positive figure means that the compared reading is worse."""
    result = {}
    missing = {}
    for (name, tile, endpoint), slack in compared.items():
        key = (name, "" if by_tile else tile, endpoint)
        if key not in reference:
            missing[name] = missing.get(name, 0) + 1
            continue
        result.setdefault(name, []).append((reference[key] - slack, tile, endpoint, reference[key], slack))
    return result, missing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="estimate, or the tile alone")
    parser.add_argument("--compared", required=True, help="extracted, or the flat design")
    parser.add_argument("--label", required=True)
    parser.add_argument("--flat", action="store_true", help="compared lines are tiles of the flat design")
    parser.add_argument("--classes", default=" ".join(CLASSES))
    parser.add_argument("--near", type=float, default=30.0,
                        help="ps: the last column takes endpoints whose reference slack is below this")
    options = parser.parse_args()

    reference = read_endpoints(options.reference)
    compared = read_endpoints(options.compared)
    result, missing = differences(reference, compared, options.flat)

    print(options.label)
    print(f"{'class':27s} {'endpoints':>9s} {'worst':>7s} {'p99':>7s} {'near':>7s}"
          "  worst endpoint (reference, compared slack)")
    status = 0
    for name in options.classes.split():
        rows = result.get(name, [])
        if not rows:
            print(f"FAIL {name}: no endpoint in both lists")
            status = 1
            continue
        worst = max(rows)
        near = [row[0] for row in rows if row[3] < options.near]
        where = f"{worst[1]}/{worst[2]}" if worst[1] else worst[2]
        print(f"{CLASSES[name]:27s} {len(rows):9d} {worst[0]:7.2f} {percentile([row[0] for row in rows], 0.99):7.2f}"
              f" {max(near) if near else float('nan'):7.2f}  {where} ({worst[3]:.2f}, {worst[4]:.2f})")
        if missing.get(name):
            print(f"  {missing[name]} endpoints of {name} only in {options.compared}")
    print(f"near: worst over the endpoints whose reference slack is below {options.near:g} ps")
    print()
    return status


if __name__ == "__main__":
    sys.exit(main())
