#!/usr/bin/env python3

import argparse
import json
import sys


def run_tests(plusargs):
    fields = {}
    rest = []
    for word in plusargs.split():
        key, _, value = word.partition("=")
        if key in ("+test", "+seed"):
            fields[key] = value.split(",")
        else:
            rest.append(word)
    tests = fields.get("+test", [])
    seeds = fields.get("+seed", [])
    if len(tests) != len(seeds):
        raise ValueError(f"run '{plusargs}' lists {len(tests)} tests and {len(seeds)} seeds")
    return list(zip(tests, seeds)), rest


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("test")
    args = parser.parse_args()

    with open(args.design) as handle:
        runs = json.load(handle)["bench"]["plusargs"]

    found = []
    for plusargs in runs:
        tests, rest = run_tests(plusargs)
        for test, seed in tests:
            if test == args.test:
                found.append([f"+test={test}", f"+seed={seed}"] + rest)

    if len(found) != 1:
        print(f"FAIL test {args.test} is in {len(found)} runs of {args.design}, expected 1", file=sys.stderr)
        return 1
    print(" ".join(found[0]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
