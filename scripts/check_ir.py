#!/usr/bin/env python3

import argparse
import json
import re
import sys

RAILS = ("VDD", "VSS")


def level_drops(path):
    """Drop of each rail in percent of the supply, from one level's sign-off report."""
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise LookupError(f"{path}: {error}")
    check = report.get("checks", {}).get("ir")
    if not check:
        raise LookupError(f"{path}: the ir check did not run")
    drops = {}
    for item in check.get("items", []):
        match = re.fullmatch(r"drop/(\S+)", item.get("name", ""))
        if not match:
            continue
        value = re.match(r"\s*(-?[0-9.]+(?:e-?[0-9]+)?)\s*%", item.get("text", ""))
        if item.get("status") == "error" or not value:
            raise LookupError(f"{path}: {item['name']} has no measured drop ({item.get('text', '')})")
        drops[match.group(1)] = float(value.group(1))
    missing = [rail for rail in RAILS if rail not in drops]
    if missing:
        raise LookupError(f"{path}: no drop for {', '.join(missing)}")
    return drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", required=True, help="report.json of the tile's sign-off run")
    parser.add_argument("--top", required=True, help="report.json of the top's sign-off run")
    parser.add_argument("--limit", type=float, required=True, help="percent of the supply for both levels together")
    arguments = parser.parse_args()

    try:
        tile = level_drops(arguments.tile)
        top = level_drops(arguments.top)
    except LookupError as error:
        print(f"FAIL {error}")
        print("ir levels: cannot run")
        return 1

    failures = 0
    print(f"{'rail':6} {'tile %':>8} {'top %':>8} {'sum %':>8} {'limit %':>8}")
    for rail in RAILS:
        total = tile[rail] + top[rail]
        print(f"{rail:6} {tile[rail]:8.3f} {top[rail]:8.3f} {total:8.3f} {arguments.limit:8.3f}")
        if total > arguments.limit:
            print(f"FAIL {rail}: {total:.3f}% of the supply over {arguments.limit}%")
            failures += 1
    print(f"ir levels: {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
