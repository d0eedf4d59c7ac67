#!/usr/bin/env python3

import argparse
import collections
import os
import re
import sys

CORNERS = ("SS", "TT", "FF")
DELAY_ARCS = {
    None, "combinational", "combinational_rise", "combinational_fall", "rising_edge", "falling_edge",
    "max_clock_tree_path", "min_clock_tree_path",
}
FILE_NAME = re.compile(r"[\w./+-]+\.(?:lib\.gz|lib|spef|sdc)\b")


class Report:
    SHOWN = 10          # messages of one kind printed before they are only counted

    def __init__(self, level):
        self.level = level
        self.failures = 0
        self.kinds = collections.Counter()

    def note(self, text):
        print(f"  {text}")

    def fail(self, text, kind=None):
        self.failures += 1
        self.kinds[kind] += 1
        if kind is None or self.kinds[kind] <= self.SHOWN:
            print(f"FAIL {self.level}: {text}")

    def verdict(self, part, failures_before):
        for kind, count in self.kinds.items():
            if kind is not None and count > self.SHOWN:
                print(f"FAIL {self.level}: {count - self.SHOWN} more of: {kind}")
                self.kinds[kind] = self.SHOWN
        if self.failures == failures_before:
            print(f"PASS {self.level}: {part}")


def corner_of(name):
    found = set(re.findall(r"(?:^|_)(ss|tt|ff)(?=_|\.)", os.path.basename(name), re.I))
    if len(found) != 1:
        return None
    return found.pop().upper()


def without_corner(name):
    return re.sub(r"(?:^|_)(ss|tt|ff)(?=_|\.)", lambda match: match.group(0)[:-2] + "*",
                  os.path.basename(name), flags=re.I)


# VIEWS SDC

def check_views_sdc(report, views_sdc, mode_sdc):
    before = report.failures
    if not os.path.isfile(views_sdc):
        report.fail(f"{views_sdc} is missing")
        return
    lines = open(views_sdc).read().splitlines()
    driving = [number + 1 for number, line in enumerate(lines) if "set_driving_cell" in line]
    if driving:
        report.fail(f"{views_sdc} sets a driving cell on line {', '.join(map(str, driving))}")

    mode_lines = open(mode_sdc).read().splitlines()
    kept = [line for line in mode_lines if "set_driving_cell" not in line]
    dropped = len(mode_lines) - len(kept)
    if lines == kept:
        report.note(f"{views_sdc} is {mode_sdc} less its {dropped} set_driving_cell line(s)")
    elif not driving:
        report.fail(f"{views_sdc} differs from {mode_sdc} in more than its set_driving_cell lines")
    report.verdict("views SDC without driving cells", before)


# VIEWS LOGS

def read_log(path):
    libraries, sdc, spef = [], [], []
    for name in FILE_NAME.findall(open(path, errors="replace").read()):
        if name.endswith((".lib", ".lib.gz")):
            target = libraries
        elif name.endswith(".sdc"):
            target = sdc
        else:
            target = spef
        if name not in target:
            target.append(name)
    return libraries, sdc, spef


def check_logs(report, views):
    before = report.failures
    families = {}
    for corner in CORNERS:
        log = os.path.join(views, f"views_{corner}.log")
        if not os.path.isfile(log):
            report.fail(f"{log} is missing")
            continue
        libraries, sdc, spef = read_log(log)
        if not libraries:
            report.fail(f"{log} names no Liberty file")
        for name in libraries:
            found = corner_of(name)
            if found is None:
                report.fail(f"{log} reads {name}, whose name gives no single corner")
            elif found != corner:
                report.fail(f"{log} reads {name}, a library of {found}")
        families[corner] = sorted(without_corner(name) for name in libraries)

        if [os.path.basename(name) for name in sdc] != [f"{report.level}.views.sdc"]:
            report.fail(f"{log} reads the constraints {sdc or 'of no file'}, not {report.level}.views.sdc alone")
        if len(spef) != 1 or corner_of(spef[0]) != corner:
            report.fail(f"{log} reads the parasitics {spef or 'of no file'}, not one {corner} SPEF")

        if corner == CORNERS[0]:
            report.note(f"{log} read {len(libraries)} Liberty files:")
            for name in libraries:
                report.note(f"    {name}")
        else:
            matching = sum(1 for name in libraries if corner_of(name) == corner)
            report.note(f"{log} read {len(libraries)} Liberty files, {matching} of them {corner}")
        report.note(f"    constraints {', '.join(sdc) or 'none'}, parasitics {', '.join(spef) or 'none'}")

    reference = families.get(CORNERS[0])
    for corner, names in families.items():
        if reference is not None and names != reference:
            report.fail(f"views_{corner}.log reads other libraries than views_{CORNERS[0]}.log")
    report.verdict("one corner loaded in each views session", before)


# LIBERTY ARCS

LIBERTY_TOKEN = re.compile(
    r'library\s*\(\s*"?(?P<library>[^")\s]+)"?\s*\)'
    r'|nom_(?P<nominal>voltage|temperature)\s*:\s*(?P<nominal_value>[-\d.]+)'
    r'|\bpin\s*\(\s*"?(?P<pin>[^")]+?)"?\s*\)\s*\{'
    r'|(?P<timing>\btiming\s*\(\s*\)\s*\{)'
    r'|related_pin\s*:\s*"(?P<related>[^"]+)"'
    r'|timing_type\s*:\s*(?P<type>\w+)'
    r'|(?P<table>cell_rise|cell_fall)\s*\(\s*\w*\s*\)\s*\{\s*values\s*\((?P<values>[^;]*)\)\s*;'
)


def read_liberty(path):
    text = open(path).read()
    library = None
    nominal = {}
    arcs = collections.OrderedDict()
    seen = collections.Counter()
    pin = None
    arc = None
    for match in LIBERTY_TOKEN.finditer(text):
        if match.group("library"):
            library = match.group("library")
        elif match.group("nominal"):
            nominal[match.group("nominal")] = float(match.group("nominal_value"))
        elif match.group("pin"):
            pin = match.group("pin")
        elif match.group("timing"):
            arc = {"pin": pin, "related": None, "type": None, "tables": {}}
            arcs[len(arcs)] = arc
        elif arc is None:
            continue
        elif match.group("related"):
            arc["related"] = match.group("related")
        elif match.group("type"):
            arc["type"] = match.group("type")
        elif match.group("table"):
            values = [float(value) for value in re.findall(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", match.group("values"))]
            arc["tables"][match.group("table")] = values

    # Arcs are keyed by pin, related pin, type and their order among equals,
    # because the early and late arcs of one pin differ only by an sdf_cond.
    keyed = {}
    for arc in arcs.values():
        key = (arc["pin"], arc["related"], arc["type"])
        keyed[key + (seen[key],)] = arc
        seen[key] += 1
    return library, nominal, keyed


def check_liberty(report, views):
    before = report.failures
    models = {}
    for corner in CORNERS:
        path = os.path.join(views, f"{report.level}_{corner.lower()}.lib")
        if not os.path.isfile(path):
            report.fail(f"{path} is missing")
            continue
        library, nominal, arcs = read_liberty(path)
        if library != f"{report.level}_{corner.lower()}":
            report.fail(f"{path} holds the library {library}")
        models[corner] = arcs
        report.note(f"{path}: {len(arcs)} timing arcs, {nominal.get('voltage', '?')} V, "
                    f"{nominal.get('temperature', '?')} C")
    if len(models) != len(CORNERS):
        report.verdict("corner order of the Liberty arcs", before)
        return

    slow, typical, fast = (models[corner] for corner in CORNERS)
    if not (slow.keys() == typical.keys() == fast.keys()):
        report.fail("the three Liberty views have different arcs")
        return

    compared = 0
    out_of_order = []
    for key, arc in slow.items():
        if key[2] not in DELAY_ARCS:
            continue
        for table, values in arc["tables"].items():
            other = (typical[key]["tables"].get(table), fast[key]["tables"].get(table))
            if not values or not all(other):
                report.fail(f"arc {key[1]} to {key[0]} has no {table} table in every corner")
                continue
            # The smallest entry of a delay table is its fastest slew and load.
            delays = (min(values), min(other[0]), min(other[1]))
            compared += 1
            if not delays[0] > delays[1] > delays[2]:
                out_of_order.append((key, table, delays))
    if compared == 0:
        report.fail("no delay arc to compare in the Liberty views")
    for key, table, delays in out_of_order[:5]:
        pin, related, kind = key[:3]
        arc = f"{related} to {pin}" if related else f"at {pin}"
        report.fail(f"not faster at FF than at TT and SS: {table} {arc} ({kind}), "
                    f"SS {delays[0]}, TT {delays[1]}, FF {delays[2]} ps")
    if len(out_of_order) > 5:
        report.fail(f"{len(out_of_order) - 5} more delay tables not faster at FF than at TT and SS")
    report.note(f"{compared} delay tables compared, {compared - len(out_of_order)} of them SS > TT > FF")
    report.verdict("corner order of the Liberty arcs", before)


# LEF AND GDS

def read_layer_map(technology_file):
    text = open(technology_file).read()
    mapping = {}
    for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", text):
        mapping[name] = (int(layer), int(datatype))
    return mapping


def read_lef(path, report):
    text = open(path).read()
    macro = re.search(r"^MACRO\s+(\S+)", text, re.M)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not macro or not size:
        report.fail(f"{path} has no MACRO with a SIZE")
        return None
    pins = collections.OrderedDict()
    obstructions = collections.defaultdict(list)
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        pins[name] = read_geometry(body, f"pin {name}", report)
    block = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", text, re.M | re.S)
    if block:
        obstructions = read_geometry(block.group(1), "OBS", report)
    return macro.group(1), (float(size.group(1)), float(size.group(2))), pins, obstructions


def read_geometry(body, owner, report):
    shapes = collections.defaultdict(list)
    words = body.replace(";", " ; ").split()
    layer = None
    position = 0
    while position < len(words):
        word = words[position]
        if word == "LAYER":
            layer = words[position + 1]
        elif word == "RECT":
            statement = words[position + 1:words.index(";", position)]
            if statement[0] == "MASK":
                statement = statement[2:]
            shapes[layer].append(tuple(float(value) for value in statement))
        elif word in ("POLYGON", "VIA", "PATH"):
            report.fail(f"{owner} has a {word}, which this check does not compare")
        position += 1
    return shapes


def check_layout(report, lef_file, gds_file, technology_file):
    import klayout.db as db

    before = report.failures
    for path in (lef_file, gds_file, technology_file):
        if not os.path.isfile(path):
            report.fail(f"{path} is missing")
            return
    layer_map = read_layer_map(technology_file)
    metals = sorted((name for name in layer_map if re.fullmatch(r"M\d+", name)), key=lambda name: int(name[1:]))
    if not metals or "DIEAREA" not in layer_map:
        report.fail(f"{technology_file} maps no metal layers or no DIEAREA")
        return
    parsed = read_lef(lef_file, report)
    if parsed is None:
        return
    macro, size, pins, obstructions = parsed

    layout = db.Layout()
    layout.read(gds_file)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [macro]:
        report.fail(f"{gds_file} has the top cells {tops}, the LEF the macro {macro}")
        return
    top = layout.top_cell()
    dbu = layout.dbu

    def box(rect):
        return db.Box(*(int(round(value / dbu)) for value in rect))

    def shapes_on(name, suffix=""):
        index = layout.find_layer(*layer_map[name + suffix]) if name + suffix in layer_map else None
        return None if index is None else top.shapes(index)

    # Outline
    boundary = shapes_on("DIEAREA")
    boxes = [shape.box for shape in boundary.each() if shape.is_box()] if boundary is not None else []
    outline = box((0, 0) + size)
    if boxes != [outline]:
        report.fail(f"GDS boundary {[str(item.to_dtype(dbu)) for item in boxes]} is not the LEF SIZE "
                    f"{size[0]} x {size[1]}")
    elif not top.bbox().inside(outline):
        report.fail(f"GDS shapes reach beyond the outline: {top.bbox().to_dtype(dbu)}")
    else:
        report.note(f"outline: LEF SIZE {size[0]} x {size[1]} um, GDS boundary on layer "
                    f"{'/'.join(map(str, layer_map['DIEAREA']))} the same, every shape inside")

    # Pins
    pin_rects = collections.defaultdict(set)
    for name, shapes in pins.items():
        for layer, rects in shapes.items():
            if layer not in metals:
                report.fail(f"pin {name} is on {layer}, which the layer map has no pin datatype for",
                            "pins on unmapped layers")
                continue
            for rect in rects:
                pin_rects[layer].add((box(rect), name))
    counted_shapes = 0
    labels = collections.defaultdict(list)
    for layer in metals:
        pin_shapes = shapes_on(layer, ".PIN")
        label_shapes = shapes_on(layer, ".LABEL")
        drawn = collections.Counter()
        if pin_shapes is not None:
            for shape in pin_shapes.each():
                if shape.is_box():
                    drawn[shape.box] += 1
                else:
                    report.fail(f"a pin shape on {layer} is not a rectangle: {shape}")
        if label_shapes is not None:
            for shape in label_shapes.each():
                if shape.is_text():
                    labels[shape.text_string].append((layer, shape.text_pos))
        wanted = collections.Counter(item for item, _ in pin_rects[layer])
        owners = collections.defaultdict(set)
        for item, name in pin_rects[layer]:
            owners[item].add(name)
        for item, names in owners.items():
            if len(names) > 1:
                report.fail(f"LEF pins {' and '.join(sorted(names))} share the rectangle {item.to_dtype(dbu)} "
                            f"on {layer}", "LEF pins sharing a rectangle")
        for item, name in sorted(pin_rects[layer], key=lambda pair: pair[1]):
            if drawn[item] == 0:
                report.fail(f"LEF pin {name} {item.to_dtype(dbu)} on {layer} has no pin shape in the GDS",
                            "LEF pin rectangles without a GDS pin shape")
        for item, count in drawn.items():
            if count > wanted[item]:
                report.fail(f"GDS pin shape {item.to_dtype(dbu)} on {layer} is no LEF pin's",
                            "GDS pin shapes of no LEF pin")
        counted_shapes += sum(drawn.values())

    for name in labels:
        if name not in pins:
            report.fail(f"GDS label {name} names no LEF pin", "GDS labels of no LEF pin")
    for name, shapes in pins.items():
        placed = [(layer, point) for layer, point in labels.get(name, [])
                  if any(box(rect).contains(point) for rect in shapes.get(layer, []))]
        if not placed:
            report.fail(f"LEF pin {name} has no GDS label {name} on its rectangles", "LEF pins without a label")
    counted_labels = sum(len(points) for points in labels.values())
    report.note(f"pins: {len(pins)} LEF pins with {sum(len(items) for items in pin_rects.values())} rectangles, "
                f"{counted_shapes} GDS pin shapes and {counted_labels} labels, compared rectangle by rectangle")

    # Obstructions
    # Each instance is first taken as its bounding box on the layer, which is
    # enough where the obstruction covers it. Only a layer with a box outside
    # is flattened and compared shape by shape, because flattening the top
    # takes minutes.
    for layer in metals:
        index = layout.find_layer(*layer_map[layer])
        covered = db.Region([box(rect) for rect in obstructions.get(layer, [])])
        covered += db.Region([item for item, _ in pin_rects[layer]])
        coarse = db.Region()
        if index is not None:
            coarse.insert(top.shapes(index))
            for instance in top.each_inst():
                bounds = instance.bbox(index)
                if not bounds.empty():
                    coarse.insert(bounds)
        if coarse.is_empty():
            closed = "closed" if obstructions.get(layer) else "open"
            report.note(f"{layer}: no drawn shapes, {closed} in the LEF's OBS")
            continue
        if (coarse - covered).is_empty():
            report.note(f"{layer}: every drawn shape and instance box under the LEF's OBS and pins")
            continue
        outside = db.Region(top.begin_shapes_rec(index)) - covered
        if outside.is_empty():
            report.note(f"{layer}: every drawn shape under the LEF's OBS and pins, compared flat")
        else:
            report.fail(f"{layer}: drawn metal outside the LEF's OBS and pins, within {outside.bbox().to_dtype(dbu)}")
    report.note("compared: on every metal layer the drawn shapes (datatype 0) of the top cell and of every cell "
                "below it against the LEF's OBS and pin rectangles of that layer; cut layers are not compared")
    report.verdict("LEF pins, outline and obstructions against the GDS", before)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, help="dds_tile or dds_top")
    parser.add_argument("--views", required=True, help="folder with the LEF, Liberty, views SDC and logs")
    parser.add_argument("--sdc", required=True, help="functional SDC that the views SDC is made from")
    parser.add_argument("--gds", help="final GDS, to compare with the LEF")
    parser.add_argument("--lef", help="LEF, if not the one in --views")
    parser.add_argument("--tech", help="KLayout technology file with the layer map")
    arguments = parser.parse_args()

    report = Report(arguments.level)
    print(f"views of {arguments.level} in {arguments.views}")
    if not os.path.isfile(arguments.sdc):
        report.fail(f"{arguments.sdc} is missing")
    else:
        check_views_sdc(report, os.path.join(arguments.views, f"{arguments.level}.views.sdc"), arguments.sdc)
    check_logs(report, arguments.views)
    check_liberty(report, arguments.views)
    if arguments.gds:
        if not arguments.tech:
            report.fail("--gds needs --tech")
        else:
            lef_file = arguments.lef or os.path.join(arguments.views, f"{arguments.level}.lef")
            check_layout(report, lef_file, arguments.gds, arguments.tech)

    verdict = "PASS" if report.failures == 0 else "FAIL"
    print(f"{verdict} views {arguments.level}: {report.failures} failures")
    return 0 if report.failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
