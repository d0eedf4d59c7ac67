#!/usr/bin/env python3

import argparse
import os
import re
import sys

import klayout.db as db

PIN_DATATYPE = 251
DRAWN_DATATYPE = 0
LABEL_DATATYPE = 2


def read_options(technology_file, lef_files, cell_layouts):
    technology = db.Technology()
    technology.load(technology_file)
    options = technology.load_layout_options
    config = options.lefdef_config

    # The technology names its LEF files relative to the DEF's folder. They
    # are given here by full path, so that the vias are never lost.
    config.lef_files = [os.path.abspath(path) for path in lef_files]
    config.read_lef_with_def = False

    # Cells come from the kit's layouts and stay instances of them.
    config.macro_layouts = cell_layouts
    config.macro_resolution_mode = 2
    options.lefdef_config = config
    return options


def def_components(def_file):
    text = open(def_file).read()
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M).group(1)
    section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section, re.M)
    pins = text[text.index("\nPINS"):text.index("\nEND PINS")]
    names = re.findall(r"^\s*-\s+(\S+)\s+\+\s+NET", pins, re.M)
    return design, masters, sorted(set(names))


def copy_pins_to_drawn(layout, top):
    # Pin shapes are written on the pin datatype alone. A copy on the drawn
    # datatype makes them metal, so that wires of the level above land on it.
    copied = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != PIN_DATATYPE:
            continue
        drawn = layout.layer(info.layer, DRAWN_DATATYPE)
        for shape in top.shapes(index).each():
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                top.shapes(drawn).insert(shape)
                copied += 1
    return copied


def check(gds_file, design, masters, pin_names):
    problems = []
    layout = db.Layout()
    layout.read(gds_file)
    top_cells = [cell.name for cell in layout.top_cells()]
    if top_cells != [design]:
        problems.append(f"top cells {top_cells}, expected only {design}")
        return problems
    top = layout.top_cell()

    placed = {}
    for instance in top.each_inst():
        name = instance.cell.name
        placed[name] = placed.get(name, 0) + 1
    wanted = {}
    for master in masters:
        wanted[master] = wanted.get(master, 0) + 1
    for master, count in sorted(wanted.items()):
        if placed.get(master, 0) != count:
            problems.append(f"{master}: {placed.get(master, 0)} instances in the GDS, {count} in the DEF")
        elif layout.cell(master).bbox().empty():
            problems.append(f"{master} has no layout")

    labelled = set()
    pinned = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype == LABEL_DATATYPE:
            for shape in top.shapes(index).each():
                if shape.is_text():
                    labelled.add(shape.text_string)
        if info.datatype == PIN_DATATYPE and not top.shapes(index).is_empty():
            drawn = layout.find_layer(info.layer, DRAWN_DATATYPE)
            if drawn is None:
                problems.append(f"pins on layer {info.layer} have no drawn metal")
                continue
            pins = db.Region(top.shapes(index))
            metal = db.Region(top.shapes(drawn))
            if not (pins - metal).is_empty():
                problems.append(f"pins on layer {info.layer} are not covered by drawn metal")
            pinned.add(info.layer)
    missing = [name for name in pin_names if name not in labelled]
    if missing:
        problems.append(f"{len(missing)} ports have no label (first {missing[0]})")
    if not pinned:
        problems.append(f"no shape on the pin datatype {PIN_DATATYPE}")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells'")
    parser.add_argument("--cells", nargs="+", required=True, help="GDS files of the cells")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    cell_layouts = []
    for path in arguments.cells:
        library = db.Layout()
        library.read(path)
        cell_layouts.append(library)

    layout = db.Layout()
    layout.read(arguments.def_file, read_options(arguments.tech, arguments.lef, cell_layouts))
    design, masters, pin_names = def_components(arguments.def_file)
    top = layout.cell(design)
    copied = copy_pins_to_drawn(layout, top)
    layout.write(arguments.out)
    print(f"wrote {arguments.out}: {len(masters)} instances, {copied} pin shapes copied to the drawn datatype")

    problems = check(arguments.out, design, masters, pin_names)
    for text in problems:
        print(f"FAIL {text}")
    print(f"gds {design}: {len(problems)} problems")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
