#!/usr/bin/env python3

import argparse
import os
import re
import sys

def read_lef(paths):
    sites = {}
    macros = {}
    for path in paths:
        kind = None
        name = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] in ("SITE", "MACRO") and len(words) > 1 and name is None:
                kind, name = words[0], words[1]
                entry = {"class": "", "size": None}
            elif name and words[0] == "CLASS":
                entry["class"] = " ".join(words[1:])
            elif name and words[0] == "SIZE":
                entry["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                (sites if kind == "SITE" else macros)[name] = entry
                kind = name = None
    return sites, macros


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = re.findall(r"^ROW\s+\S+\s+(\S+)\s+-?\d+\s+-?\d+\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M)
    start = text.find("\nCOMPONENTS")
    end = text.find("\nEND COMPONENTS")
    if start < 0 or end < 0:
        raise ValueError("no COMPONENTS section")
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", text[start:end], re.M)
    return units, rows, components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEF files, with the site")
    parser.add_argument("--target", type=float, required=True, help="lowest utilization in percent")
    arguments = parser.parse_args()

    for path in [arguments.def_file] + arguments.lef:
        if not os.path.isfile(path):
            print(f"FAIL {path} is missing")
            return 1
    sites, macros = read_lef(arguments.lef)
    try:
        units, rows, components = read_def(arguments.def_file)
    except (AttributeError, ValueError) as error:
        print(f"FAIL {arguments.def_file} can't be read: {error}")
        return 1

    # The core is the sum of the rows, each as wide as its sites.
    core = 0.0
    for site, count_x, count_y, step_x, step_y in rows:
        if site not in sites:
            print(f"FAIL site {site} is in no LEF")
            return 1
        width, height = sites[site]["size"]
        core += int(count_x) * int(count_y) * width * height
    if core == 0.0:
        print(f"FAIL {arguments.def_file} has no rows")
        return 1

    # Standard cells and taps count, fill and decaps (CORE SPACER) don't.
    # Spare cells and the taps at their cluster rows' ends count too, and are
    # given apart.
    used = 0.0
    counted = 0
    spare_area = 0.0
    spares = 0
    unknown = sorted({master for _, master in components if master not in macros})
    if unknown:
        print(f"FAIL {len(unknown)} masters are in no LEF (first {unknown[0]})")
        return 1
    for name, master in components:
        entry = macros[master]
        if entry["class"].startswith("CORE SPACER"):
            continue
        area = entry["size"][0] * entry["size"][1]
        used += area
        counted += 1
        if name.startswith("spare_") or re.match(r"tap_[cp]\d+_\d+_(east|west)$", name):
            spare_area += area
            spares += 1
    if counted == 0:
        print(f"FAIL {arguments.def_file} places no cell")
        return 1

    # The target is a floor for die cost, so only a core that is too large fails.
    utilization = 100.0 * used / core
    verdict = "PASS" if utilization >= arguments.target else "FAIL"
    print(f"{verdict} utilization {utilization:.2f}% ({counted} cells and taps, {used:.1f} um2 over a core of "
          f"{core:.1f} um2, of which {spares} spare cells and their taps, {spare_area:.1f} um2 or "
          f"{100.0 * spare_area / core:.2f}%), at least {arguments.target:.1f}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
