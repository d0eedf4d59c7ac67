#!/usr/bin/env python3

import argparse
import re
import sys

GATE = re.compile(
    r"^(?P<indent>[ ]*)clock_gate[ ]+(?P<name>\w+)[ ]*\(\s*"
    r"\.clk\s*\((?P<clock>\w+)\),\s*"
    r"\.enable\s*\((?P<enable>.*?)\),\s*"
    r"\.test_enable\s*\((?P<test>.*?)\),\s*"
    r"\.gated_clk\s*\((?P<gated>\w+)\)\s*"
    r"\);[ ]*\n",
    re.MULTILINE | re.DOTALL)


def main():
    parser = argparse.ArgumentParser(
        description="Rewrite each clock gate of an RTL file as the enable of the registers on its clock.")
    parser.add_argument("source")
    parser.add_argument("--gates", type=int, required=True, help="number of gates the file must hold")
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()

    gates = list(GATE.finditer(text))
    if len(gates) != args.gates or text.count("clock_gate ") != args.gates:
        sys.exit(f"FAIL {args.source}: {len(gates)} clock gates read, {args.gates} expected")

    for gate in gates:
        gated = gate["gated"]
        opened = f"{gated}_open"
        if re.search(rf"\b{opened}\b", text):
            sys.exit(f"FAIL {args.source}: the name {opened} is taken")

        # The gated clock may drive registers alone, and each of its blocks
        # then samples on the gate's own clock under the enable.
        uses = len(re.findall(rf"\b{gated}\b", text))
        block = f"always_ff @(posedge {gated}) begin"
        blocks = text.count(block)
        if blocks == 0 or uses != blocks + 2:
            sys.exit(f"FAIL {args.source}: {gated} is used {uses} times, {blocks} of them as a register clock")

        indent = gate["indent"]
        enable = " ".join(gate["enable"].split())
        test = " ".join(gate["test"].split())
        replacement = (f"{indent}logic {opened};\n\n"
                       f"{indent}assign {opened} = ({enable}) | ({test});\n")
        text = text.replace(gate.group(0), replacement, 1)
        text = text.replace(block, f"always_ff @(posedge {gate['clock']}) if ({opened}) begin")

    sys.stdout.write(text)


if __name__ == "__main__":
    main()
