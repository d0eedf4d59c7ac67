#!/usr/bin/env python3

import argparse
import collections
import decimal
import os
import sys

HEADER = ("FOREIGN", "CLASS", "SIZE", "ORIGIN", "SYMMETRY", "SITE")


class Abstract:
    def __init__(self, path):
        self.path = path
        self.macro = None
        self.database_microns = None
        self.header = collections.defaultdict(list)
        self.pins = collections.OrderedDict()
        self.obstructions = collections.Counter()
        self.obstruction_sections = 0
        self.errors = []


class Pin:
    def __init__(self):
        self.attributes = {}
        self.ports = []


def value(word):
    try:
        return decimal.Decimal(word)
    except decimal.InvalidOperation:
        return word


def show(values):
    return " ".join(format(item.normalize(), "f") if isinstance(item, decimal.Decimal) else item
                    for item in values)


def shape(words):
    """Key of one RECT, POLYGON or VIA statement, or None if it is malformed."""
    kind = words[0]
    rest = words[1:]
    mask = ()
    if rest[:1] == ["MASK"]:
        if len(rest) < 2 or not rest[1].isdigit():
            return None
        mask = ("MASK", rest[1])
        rest = rest[2:]
    if kind == "VIA":
        if len(rest) != 3:
            return None
        coordinates = [value(word) for word in rest[:2]]
        if not all(isinstance(item, decimal.Decimal) for item in coordinates):
            return None
        return (kind,) + mask + tuple(coordinates) + (rest[2],)
    coordinates = [value(word) for word in rest]
    if not all(isinstance(item, decimal.Decimal) for item in coordinates):
        return None
    if kind == "RECT":
        if len(coordinates) != 4:
            return None
        # Either pair of opposite corners describes the same rectangle.
        x1, y1, x2, y2 = coordinates
        coordinates = [min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)]
    elif len(coordinates) < 6 or len(coordinates) % 2:
        return None
    return (kind,) + mask + tuple(coordinates)


def read_lef(path):
    abstract = Abstract(path)
    if not os.path.isfile(path):
        abstract.errors.append(f"{path} is missing")
        return abstract

    state = "outside"
    pin_name = None
    pin = None
    port = None
    layer = None

    def unparsed(reason="cannot parse"):
        abstract.errors.append(f"{path} line {number}: {reason}: {text}")

    for number, line in enumerate(open(path, errors="replace"), 1):
        text = line.split("#", 1)[0].strip()
        words = text.replace(";", " ; ").split()
        if not words:
            continue
        statement = words[-1] == ";"
        body = words[:-1] if statement else words

        # Library header
        if state == "outside":
            if words[0] == "MACRO" and len(words) == 2:
                if abstract.macro is not None:
                    unparsed("a second MACRO")
                    break
                abstract.macro = words[1]
                state = "macro"
            elif words[0] == "PROPERTYDEFINITIONS":
                state = "properties"
            elif body[:2] == ["DATABASE", "MICRONS"] and len(body) == 3 and statement:
                abstract.database_microns = value(body[2])
            continue
        if state == "properties":
            if words == ["END", "PROPERTYDEFINITIONS"]:
                state = "outside"
            continue

        # Macro header
        if state == "macro":
            if words[0] in HEADER and statement and len(body) > 1:
                abstract.header[words[0]].append(tuple(value(word) for word in body[1:]))
            elif words[0] == "PIN" and len(words) == 2:
                pin_name = words[1]
                if pin_name in abstract.pins:
                    unparsed("a second PIN of this name")
                pin = Pin()
                abstract.pins[pin_name] = pin
                state = "pin"
            elif words == ["OBS"]:
                abstract.obstruction_sections += 1
                layer = None
                state = "obs"
            elif words == ["END", abstract.macro]:
                state = "done"
            else:
                unparsed()
            continue

        # Pin
        if state == "pin":
            if words[0] in ("DIRECTION", "USE", "SHAPE") and statement and len(body) > 1 \
                    and words[0] not in pin.attributes:
                pin.attributes[words[0]] = tuple(body[1:])
            elif words == ["PORT"]:
                port = {"class": None, "shapes": collections.Counter()}
                pin.ports.append(port)
                layer = None
                state = "port"
            elif words == ["END", pin_name]:
                state = "macro"
            else:
                unparsed()
            continue

        if state == "port":
            if words[0] == "LAYER" and statement and len(body) > 1:
                layer = " ".join(body[1:])
            elif words[0] == "CLASS" and statement and len(body) == 2:
                port["class"] = body[1]
            elif words[0] in ("RECT", "POLYGON", "VIA") and statement:
                key = shape(body)
                if key is None:
                    unparsed()
                elif key[0] != "VIA" and layer is None:
                    unparsed("a shape before any LAYER")
                else:
                    port["shapes"][(layer if key[0] != "VIA" else "", key)] += 1
            elif words == ["END"]:
                state = "pin"
            else:
                unparsed()
            continue

        # Obstructions, keyed by layer like the pin shapes
        if state == "obs":
            if words == ["END"]:
                state = "macro"
            elif words[0] == "END":
                unparsed("OBS not closed")
                break
            elif words[0] == "LAYER" and statement and len(body) > 1:
                layer = " ".join(body[1:])
            elif words[0] in ("RECT", "POLYGON", "VIA") and statement:
                key = shape(body)
                if key is None:
                    unparsed()
                elif key[0] != "VIA" and layer is None:
                    unparsed("a shape before any LAYER")
                else:
                    abstract.obstructions[(layer if key[0] != "VIA" else "", key)] += 1
            else:
                unparsed()
            continue

        if state == "done" and words[0] == "MACRO":
            unparsed("a second MACRO")
            break

    if abstract.macro is None:
        abstract.errors.append(f"{path} has no MACRO")
    elif state not in ("done", "outside") and not abstract.errors:
        abstract.errors.append(f"{path} ends inside the {state} section of MACRO {abstract.macro}")
    elif abstract.macro and not abstract.pins:
        abstract.errors.append(f"{path} has no PIN in MACRO {abstract.macro}")
    return abstract


def port_text(layer, key):
    return f"{layer} {show(key)}" if layer else show(key)


def compare(first, second):
    differences = []

    if first.macro != second.macro:
        differences.append(f"MACRO {first.macro} in {first.path}, {second.macro} in {second.path}")
    if first.database_microns != second.database_microns:
        differences.append(f"DATABASE MICRONS {first.database_microns} in {first.path}, "
                           f"{second.database_microns} in {second.path}")
    for keyword in HEADER:
        one, other = first.header.get(keyword, []), second.header.get(keyword, [])
        if one != other:
            differences.append(f"{keyword} {' / '.join(map(show, one)) or 'absent'} in {first.path}, "
                               f"{' / '.join(map(show, other)) or 'absent'} in {second.path}")

    names = list(first.pins) + [name for name in second.pins if name not in first.pins]
    for name in names:
        if name not in second.pins:
            differences.append(f"{name}: pin only in {first.path}")
            continue
        if name not in first.pins:
            differences.append(f"{name}: pin only in {second.path}")
            continue
        one, other = first.pins[name], second.pins[name]
        for keyword in ("DIRECTION", "USE", "SHAPE"):
            a, b = one.attributes.get(keyword), other.attributes.get(keyword)
            if a != b:
                differences.append(f"{name}: {keyword} {show(a or ['absent'])} in {first.path}, "
                                   f"{show(b or ['absent'])} in {second.path}")
        if len(one.ports) != len(other.ports):
            differences.append(f"{name}: {len(one.ports)} PORTs in {first.path}, {len(other.ports)} in {second.path}")

        shapes = [sum((port["shapes"] for port in pin.ports), collections.Counter()) for pin in (one, other)]
        for (layer, key), count in sorted((shapes[0] - shapes[1]).items(), key=str):
            differences.append(f"{name}: {port_text(layer, key)} only in {first.path}"
                               + (f" ({count} times)" if count > 1 else ""))
        for (layer, key), count in sorted((shapes[1] - shapes[0]).items(), key=str):
            differences.append(f"{name}: {port_text(layer, key)} only in {second.path}"
                               + (f" ({count} times)" if count > 1 else ""))
        if shapes[0] == shapes[1] and len(one.ports) == len(other.ports):
            grouping = [sorted((port["class"] or "", sorted(port["shapes"].items(), key=str)) for port in pin.ports)
                        for pin in (one, other)]
            if grouping[0] != grouping[1]:
                differences.append(f"{name}: the same shapes, grouped into PORTs or CLASSes differently")

    if first.obstruction_sections != second.obstruction_sections:
        differences.append(f"OBS: {first.obstruction_sections} sections in {first.path}, "
                           f"{second.obstruction_sections} in {second.path}")
    for one, other in ((first, second), (second, first)):
        for (layer, key), count in sorted((one.obstructions - other.obstructions).items(), key=str):
            differences.append(f"OBS: {port_text(layer, key)} only in {one.path}"
                               + (f" ({count} times)" if count > 1 else ""))
    return differences, len(names)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef", nargs=2, help="abstracts of one level at the two grades")
    arguments = parser.parse_args()

    abstracts = [read_lef(path) for path in arguments.lef]
    level = next((abstract.macro for abstract in abstracts if abstract.macro),
                 os.path.splitext(os.path.basename(arguments.lef[0]))[0])
    errors = abstracts[0].errors + abstracts[1].errors
    if errors:
        for error in errors:
            print(f"FAIL {error}")
        print(f"LEF compare {level}: cannot run, {len(errors)} reading failures")
        return 1

    differences, pins = compare(*abstracts)
    for difference in differences:
        print(f"FAIL {difference}")
    shapes = max(sum(abstract.obstructions.values()) for abstract in abstracts)
    print(f"LEF compare {level}: {len(differences)} differences in {pins} pins and {shapes} obstruction shapes")
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
