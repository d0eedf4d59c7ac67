#!/usr/bin/env python3

import argparse
import glob
import math
import os
import re
import sys

import klayout.db as db

WINDOW_SIZE = 10.0      # um, the deck's nominal window
BOUNDARY_LAYER = 235    # the die outline, drawn whole in every window


def die_size(def_path):
    with open(def_path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    area = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not area:
        raise SystemExit(f"FAIL {def_path} has no UNITS or DIEAREA line")
    scale = float(units.group(1))
    x0, y0, x1, y1 = (int(value) for value in area.groups())
    return (x1 - x0) / scale, (y1 - y0) / scale


# The windows split the die evenly, as many columns and rows as windows of
# the nominal size need. A window file holds every shape that touches its
# window, so each layer's extent overlaps its own window most. The window
# that the layers overlap most wins, and a near tie fails the script.
def window_of(path, columns, rows, pitch_x, pitch_y):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    overlap = {}
    for index in layout.layer_indexes():
        if layout.get_info(index).layer == BOUNDARY_LAYER:
            continue
        box = db.Region(top.begin_shapes_rec(index)).bbox().to_dtype(layout.dbu)
        if box.empty() or box.width() > 3 * pitch_x or box.height() > 3 * pitch_y:
            continue
        for column in range(max(0, int(box.left // pitch_x)), min(columns, int(box.right // pitch_x) + 1)):
            for row in range(max(0, int(box.bottom // pitch_y)), min(rows, int(box.top // pitch_y) + 1)):
                width = min(box.right, (column + 1) * pitch_x) - max(box.left, column * pitch_x)
                height = min(box.top, (row + 1) * pitch_y) - max(box.bottom, row * pitch_y)
                if width > 0 and height > 0:
                    overlap[(column, row)] = overlap.get((column, row), 0.0) + width * height
    if not overlap:
        raise ValueError(f"{path} has no local layer")
    ranked = sorted(overlap.items(), key=lambda item: -item[1])
    if len(ranked) > 1 and ranked[1][1] > 0.8 * ranked[0][1]:
        (first, first_area), (second, second_area) = ranked[:2]
        raise ValueError(f"{path} overlaps windows {first} and {second} nearly alike "
                         f"({first_area:.1f} and {second_area:.1f} um2)")
    return ranked[0][0]


def main():
    parser = argparse.ArgumentParser(description="Lists the DRC windows that each draw checked.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--draw", action="append", required=True, metavar="NAME=FOLDER",
                        help="a draw's name and its drc folder")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    width, height = die_size(args.def_path)
    columns = math.ceil(width / WINDOW_SIZE)
    rows = math.ceil(height / WINDOW_SIZE)
    pitch_x = width / columns
    pitch_y = height / rows

    failures = 0
    draws = []
    for entry in args.draw:
        name, _, folder = entry.partition("=")
        files = sorted(glob.glob(os.path.join(folder, "window*.gds")))
        if not name or not files:
            print(f"FAIL draw {entry} has no window files")
            failures += 1
            continue
        windows = set()
        for path in files:
            try:
                windows.add(window_of(path, columns, rows, pitch_x, pitch_y))
            except ValueError as error:
                print(f"FAIL {error}")
                failures += 1
        if len(windows) != len(files):
            print(f"FAIL draw {name}: {len(files)} files give {len(windows)} distinct windows")
            failures += 1
        draws.append((name, windows))

    counts = {}
    for _, windows in draws:
        for window in windows:
            counts[window] = counts.get(window, 0) + 1
    missing = [(column, row) for row in range(rows) for column in range(columns) if (column, row) not in counts]

    lines = [
        f"# Written by scripts/drc_windows.py from the window files of each draw.",
        f"die {width:.3f} x {height:.3f} um, {columns} x {rows} = {columns * rows} windows "
        f"of {pitch_x:.3f} x {pitch_y:.3f} um, named cCOLUMNrROW from the south-west corner",
        "",
    ]
    for name, windows in draws:
        new = sorted(windows)
        lines.append(f"draw {name}: {len(windows)} windows")
        lines.append("  " + " ".join(f"c{column}r{row}" for column, row in new))
    lines.append("")
    lines.append(f"checked by at least one draw: {len(counts)} of {columns * rows}")
    lines.append(f"reached by no draw: {len(missing)}")
    if missing:
        lines.append("  " + " ".join(f"c{column}r{row}" for column, row in missing))
    lines.append("")
    lines.append("draws that checked each window, north row first ('.' for none, '+' for ten or more)")
    for row in reversed(range(rows)):
        cells = []
        for column in range(columns):
            count = counts.get((column, row), 0)
            cells.append("." if count == 0 else "+" if count >= 10 else str(count))
        lines.append(f"r{row:<3}" + "".join(cells))

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{len(counts)} of {columns * rows} windows checked by {len(draws)} draws, {len(missing)} reached by none")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
