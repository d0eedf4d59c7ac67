#!/usr/bin/env python3

import argparse
import collections
import re
import sys

EVENTS = ("phase_reset", "mute_on", "mute_off", "switch", "reversal", "sync_trigger", "sync_only")
ALIGN_LINE = re.compile(r"ALIGN event=(?P<event>\w+) lane=(?P<lane>\d+) first=(?P<first>-?\d+) "
                        r"model=(?P<model>-?\d+) (?P<verdict>PASS|FAIL)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True, help="simulator log of the alignment test")
    parser.add_argument("--out", required=True, help="results file")
    parser.add_argument("--lanes", type=int, default=64)
    arguments = parser.parse_args()

    problems = []
    kept = []
    lanes = collections.defaultdict(dict)
    bench_passed = False
    try:
        text = open(arguments.log, errors="replace").read()
    except OSError as error:
        text = ""
        problems.append(f"cannot read {arguments.log}: {error.strerror}")

    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if line == "BENCH PASS":
            bench_passed = True
        if not line.startswith("ALIGN"):
            continue
        match = ALIGN_LINE.fullmatch(line)
        if not match:
            problems.append(f"line {number} is not an alignment result: {line}")
            continue
        kept.append(line)
        event = match.group("event")
        lane = int(match.group("lane"))
        if event not in EVENTS:
            problems.append(f"line {number} names an unknown event {event}")
            continue
        if lane >= arguments.lanes:
            problems.append(f"line {number} names lane {lane}, beyond lane {arguments.lanes - 1}")
            continue
        if lane in lanes[event]:
            problems.append(f"{event} lane {lane} is reported twice (lines {lanes[event][lane]} and {number})")
            continue
        lanes[event][lane] = number
        first = int(match.group("first"))
        model = int(match.group("model"))
        if match.group("verdict") == "FAIL":
            problems.append(f"{event} lane {lane} FAIL: first new sample {first}, model {model}")
        elif first != model:
            problems.append(f"{event} lane {lane} says PASS with first new sample {first} and model {model}")

    for event in EVENTS:
        missing = sorted(set(range(arguments.lanes)) - set(lanes[event]))
        if len(missing) == arguments.lanes:
            problems.append(f"event {event} has no result")
        elif missing:
            shown = ", ".join(str(lane) for lane in missing[:8])
            problems.append(f"event {event} has {arguments.lanes - len(missing)} of {arguments.lanes} lanes "
                            f"(missing {shown}{' and more' if len(missing) > 8 else ''})")
    if not bench_passed:
        problems.append(f"{arguments.log} has no BENCH PASS line: the bench run failed or did not finish")

    verdict = "PASS" if not problems else "FAIL"
    summary = (f"{verdict} lane alignment: {len(kept)} results, {len(EVENTS)} events by {arguments.lanes} lanes, "
               f"{len(problems)} problems")
    with open(arguments.out, "w") as results:
        for line in kept:
            results.write(line + "\n")
        for text in problems:
            results.write(f"FAIL {text}\n")
        results.write(summary + "\n")
    for text in problems:
        print(f"FAIL {text}")
    print(summary)
    return 0 if not problems else 1


if __name__ == "__main__":
    sys.exit(main())
