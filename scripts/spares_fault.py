#!/usr/bin/env python3
"""Write a copy of a DEF without the spare clusters that serve the worst cell."""
import argparse
import re
import sys

ROW = re.compile(r'^(\S+)\s+\d+\s+(all|off-strip)\s+([\d.]+)\s+(\S+)\s+(\S+)\s+\(([-\d.]+), ([-\d.]+)\)')
COMPONENT = re.compile(r'^\s*-\s+(\S+)\s+(\S+)\s.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)')


def worst_row(path):
    worst = None
    with open(path) as handle:
        for line in handle:
            match = ROW.match(line)
            if match and (worst is None or float(match.group(3)) > worst[1]):
                worst = (match.group(1), float(match.group(3)), float(match.group(6)), float(match.group(7)))
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--layout', required=True, help="the reach check's report on the DEF")
    parser.add_argument('--reach', type=float, required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    worst = worst_row(args.layout)
    if worst is None:
        sys.exit('%s: no row of a held kind' % args.layout)
    kind, distance, cell_x, cell_y = worst

    lines = open(args.def_path).read().split('\n')
    units = None
    for line in lines:
        match = re.match(r'UNITS DISTANCE MICRONS (\d+)', line)
        if match:
            units = int(match.group(1))
    if units is None:
        sys.exit('%s: no UNITS line' % args.def_path)

    # Every cluster with a spare of the worst kind within the reach of the
    # worst cell goes, with a margin of 5 um for the cells' sizes.
    clusters = set()
    inside = False
    for line in lines:
        if line.startswith('COMPONENTS '):
            inside = True
        elif line.startswith('END COMPONENTS'):
            inside = False
        elif inside:
            match = COMPONENT.match(line)
            if match and match.group(1).startswith('spare_') and match.group(2).startswith(kind):
                x = int(match.group(3)) / units
                y = int(match.group(4)) / units
                if abs(x - cell_x) + abs(y - cell_y) <= args.reach + 5.0:
                    clusters.add(match.group(1).split('_')[1])
    if not clusters:
        sys.exit('no spare of kind %s within reach of (%.2f, %.2f)' % (kind, cell_x, cell_y))

    prefixes = tuple('spare_%s_' % cluster for cluster in clusters)
    kept = []
    removed = 0
    inside = False
    for line in lines:
        if line.startswith('COMPONENTS '):
            inside = True
        elif line.startswith('END COMPONENTS'):
            inside = False
        elif inside:
            match = COMPONENT.match(line)
            if match and match.group(1).startswith(prefixes):
                removed += 1
                continue
        kept.append(line)
    for index, line in enumerate(kept):
        match = re.match(r'COMPONENTS (\d+) ;', line)
        if match:
            kept[index] = 'COMPONENTS %d ;' % (int(match.group(1)) - removed)
    with open(args.out, 'w') as handle:
        handle.write('\n'.join(kept))
    print('kind %s, worst cell at (%.2f, %.2f), %.2f um: clusters %s taken out, %d cells' % (
        kind, cell_x, cell_y, distance, ' '.join(sorted(clusters)), removed))


if __name__ == '__main__':
    main()
