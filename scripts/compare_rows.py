#!/usr/bin/env python3
"""Compare the die and the core rows of two grades' final layouts."""
import argparse
import re
import sys

DIEAREA = re.compile(r"^DIEAREA\s+(.*);\s*$")
ROW = re.compile(r"^ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)\s*;\s*$")
UNITS = re.compile(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;\s*$")


def read_floorplan(path):
    floorplan = {"units": None, "die": None, "rows": {}}
    problems = []
    try:
        handle = open(path)
    except OSError as error:
        return None, [f"{path} cannot be read: {error.strerror}"]
    with handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if line.startswith("UNITS"):
                match = UNITS.match(line)
                if not match:
                    problems.append(f"{path} line {number} is an unparsed UNITS line")
                    continue
                floorplan["units"] = int(match.group(1))
            elif line.startswith("DIEAREA"):
                match = DIEAREA.match(line)
                if not match:
                    problems.append(f"{path} line {number} is an unparsed DIEAREA line")
                    continue
                floorplan["die"] = " ".join(match.group(1).split())
            elif line.startswith("ROW "):
                match = ROW.match(line)
                if not match:
                    problems.append(f"{path} line {number} is an unparsed ROW line")
                    continue
                floorplan["rows"][match.group(1)] = match.groups()[1:]
            elif line.startswith("COMPONENTS"):
                break
    if floorplan["die"] is None:
        problems.append(f"{path} has no DIEAREA")
    if not floorplan["rows"]:
        problems.append(f"{path} has no ROW")
    return floorplan, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("reference", help="final DEF of the 1,000 MHz grade")
    parser.add_argument("other", help="final DEF of the other grade")
    arguments = parser.parse_args()

    first, problems = read_floorplan(arguments.reference)
    second, more = read_floorplan(arguments.other)
    problems += more
    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        print(f"floorplan compare {arguments.level}: cannot run, {len(problems)} reading failures")
        return 1

    differences = []
    if first["units"] != second["units"]:
        differences.append(f"units {first['units']} and {second['units']}")
    if first["die"] != second["die"]:
        differences.append(f"die {first['die']} and {second['die']}")
    for name in sorted(set(first["rows"]) | set(second["rows"])):
        if name not in second["rows"]:
            differences.append(f"row {name} only in {arguments.reference}")
        elif name not in first["rows"]:
            differences.append(f"row {name} only in {arguments.other}")
        elif first["rows"][name] != second["rows"][name]:
            differences.append(f"row {name}: {' '.join(first['rows'][name])} and {' '.join(second['rows'][name])}")
    for difference in differences:
        print(f"FAIL {difference}")
    print(f"floorplan compare {arguments.level}: {len(differences)} differences in the die and {len(first['rows'])} rows")
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
