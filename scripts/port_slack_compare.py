#!/usr/bin/env python3
"""Compares the router's setup slack at each output port, as written by
flow/port_slack.tcl, with the sign-off timer's at the same port, as its
timing table (sta.tsv) lists it. Prints the largest difference each way.
A measurement, not a check: it passes or fails nothing, but stops on a
table that it cannot read or on ports that only one side has."""

import argparse
import sys


def router_slacks(path):
    slacks = {}
    ended = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or line.startswith("port\t"):
                continue
            if line.rstrip("\n") == "end":
                ended = True
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise SystemExit(f"FAIL {path}: unparsed line {line.rstrip()!r}")
            port, direction, setup, _ = fields
            if direction == "output" and setup != "none":
                slacks[port] = float(setup)
    if not ended:
        raise SystemExit(f"FAIL {path} has no end line: the table is cut short")
    return slacks


def signoff_slacks(path):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[:3] == ["slack", "max", "output setup"]:
                port, slack = fields[5], float(fields[4]) * 1000.0
                slacks[port] = min(slack, slacks.get(port, slack))
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--router", required=True, help="a port slack table of flow/port_slack.tcl")
    parser.add_argument("--signoff", required=True, help="the sign-off timer's sta.tsv of the same mode and corner")
    args = parser.parse_args()

    router = router_slacks(args.router)
    signoff = signoff_slacks(args.signoff)
    if not router or not signoff:
        raise SystemExit("FAIL no output port slack in one of the tables")
    only = set(router) ^ set(signoff)
    if only:
        raise SystemExit(f"FAIL {len(only)} output ports in one table only, such as {sorted(only)[0]}")
    differences = sorted((router[port] - signoff[port], port) for port in router)
    low, high = differences[0], differences[-1]
    print(f"{len(differences)} output ports, router minus sign-off timer: "
          f"{low[0]:+.1f} ps at {low[1]} to {high[0]:+.1f} ps at {high[1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
