#!/usr/bin/env python3

import argparse
import re
import sys

PHYSICAL = re.compile(r"^\s*(TAPCELL|FILLER|DECAP)\w*\s")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("ports", nargs="*", help="output ports to turn into plain wires")
    arguments = parser.parse_args()
    source, target, ports = arguments.netlist, arguments.out, arguments.ports
    lines = open(source).read().split("\n")
    kept = []
    skipping = False
    removed = 0
    for line in lines:
        if skipping:
            skipping = not line.rstrip().endswith(";")
            continue
        if PHYSICAL.match(line):
            skipping = not line.rstrip().endswith(";")
            removed += 1
            continue
        kept.append(line)
    text = "\n".join(kept)

    for port in ports:
        header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
        names = [name.strip() for name in header.group(1).split(",")]
        if port not in names:
            sys.exit(f"{source}: no port {port}")
        names.remove(port)
        text = text[:header.start(1)] + ",\n    ".join(names) + text[header.end(1):]
        text, count = re.subn(rf"^(\s*)output(\s+(\[[^\]]*\]\s*)?){port}\s*;", rf"\1wire\2{port};", text, flags=re.M)
        if count != 1:
            sys.exit(f"{source}: no output declaration of {port}")

    open(target, "w").write(text)
    print(f"{target}: {removed} physical cells and the ports {' '.join(ports)} taken off")


if __name__ == "__main__":
    main()
