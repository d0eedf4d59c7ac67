#!/usr/bin/env python3

import argparse
import collections
import os
import re
import sys

# Cell names end in the threshold-voltage tag of their library.
VT_TAG = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--limit", type=float, required=True, help="largest SLVT share of the cells, in percent")
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.def_file):
        print(f"FAIL {arguments.def_file} is missing")
        return 1
    text = open(arguments.def_file).read()
    start = text.find("\nCOMPONENTS")
    end = text.find("\nEND COMPONENTS")
    if start < 0 or end < 0:
        print(f"FAIL {arguments.def_file} has no COMPONENTS section")
        return 1
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", text[start:end], re.M)

    # Taps, fill and decaps carry no logic and are left out. Spare cells are
    # counted apart from the function's cells, all LVT, so the share is
    # taken over the function's cells alone.
    counts = collections.Counter()
    spares = collections.Counter()
    untagged = []
    for name, master in components:
        if PHYSICAL.match(master):
            continue
        if name.startswith("spare_"):
            match = VT_TAG.search(master)
            spares[match.group(1) if match else "untagged"] += 1
            continue
        match = VT_TAG.search(master)
        if match:
            counts[match.group(1)] += 1
        else:
            untagged.append(master)
    if untagged:
        print(f"FAIL {len(untagged)} cells have no threshold-voltage tag (first {untagged[0]})")
        return 1
    total = sum(counts.values())
    if total == 0:
        print(f"FAIL {arguments.def_file} places no standard cell")
        return 1

    share = 100.0 * counts["SL"] / total
    verdict = "PASS" if share <= arguments.limit else "FAIL"
    print(f"{verdict} SLVT {share:.1f}% of {total} cells (LVT {counts['L']}, RVT {counts['R']}, "
          f"SLVT {counts['SL']}), limit {arguments.limit:.0f}%; {sum(spares.values())} spare cells apart "
          f"(SLVT {spares['SL']})")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
