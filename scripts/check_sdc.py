#!/usr/bin/env python3

import argparse
import os
import re
import sys

MODES = ("func", "shift")
CORNERS = ("SS", "FF")
TOLERANCE_PS = 0.1

# Commands that a plain SDC may hold, and the object queries inside them.
SDC_COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_clock_latency",
    "set_clock_transition", "set_propagated_clock", "set_clock_groups", "set_clock_sense", "set_input_delay",
    "set_output_delay", "set_input_transition", "set_driving_cell", "set_load", "set_case_analysis",
    "set_timing_derate", "set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path",
    "set_disable_timing", "set_max_transition", "set_max_capacitance", "set_max_fanout", "set_units",
    "set_operating_conditions",
}
QUERIES = {
    "get_ports", "get_pins", "get_cells", "get_clocks", "get_nets", "get_lib_cells", "list", "all_inputs",
    "all_outputs", "all_clocks", "all_registers",
}


class Report:
    def __init__(self, level):
        self.level = level
        self.failures = 0

    def note(self, text):
        print(f"  {text}")

    def fail(self, text):
        self.failures += 1
        print(f"FAIL {self.level}: {text}")


# WRITTEN SDC

def statements(path):
    """(first line number, text) of every statement, continuation lines joined."""
    found = []
    pending, start = "", None
    for number, line in enumerate(open(path).read().splitlines(), 1):
        if not pending and (not line.strip() or line.lstrip().startswith("#")):
            continue
        if start is None:
            start = number
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        found.append((start, (pending + line).strip()))
        pending, start = "", None
    if pending:
        found.append((start, pending.strip()))
    return found


def without_braces(text):
    while True:
        bare = re.sub(r"\{[^{}]*\}", "()", text)
        if bare == text:
            return bare
        text = bare


def check_plain(report, path):
    name = os.path.basename(path)
    for number, line in enumerate(open(path).read().splitlines(), 1):
        if re.search(r"(?<![\w.\]])/opt\b", line):
            report.fail(f"{name} line {number} names /opt: {line.strip()[:80]}")

    count = 0
    for number, text in statements(path):
        count += 1
        bare = without_braces(text)
        command = bare.split()[0]
        if command == "source":
            report.fail(f"{name} line {number} sources a file: {text[:80]}")
        elif command not in SDC_COMMANDS:
            report.fail(f"{name} line {number} is no SDC command: {text[:80]}")
        for query in re.findall(r"\[\s*([^\s\]]+)", bare):
            if query not in QUERIES:
                report.fail(f"{name} line {number} calls {query}: {text[:80]}")
        if "$" in bare:
            report.fail(f"{name} line {number} reads a Tcl variable: {text[:80]}")
    if count == 0:
        report.fail(f"{name} holds no constraints")
    return count


def reference_pins(path):
    pins = {}
    pattern = re.compile(r"-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{([^}]+)\}\]")
    for _, text in statements(path):
        match = pattern.search(text)
        if match:
            pins.setdefault(match.group(1), set()).add(match.group(2))
    return pins


def check_pins(report, label, pins, resolved):
    """Each clock's reference pin against those that a fresh session of the committed SDC picked."""
    if not os.path.isfile(resolved):
        report.fail(f"{resolved} is missing")
        return
    picked = reference_pins(resolved)
    for clock in sorted(set(pins) | set(picked)):
        written, fresh = sorted(pins.get(clock, ())), sorted(picked.get(clock, ()))
        if len(written) != 1 or written != fresh:
            report.fail(f"{label}: the written SDC counts {clock} from {' and '.join(written) or 'no pin'}, "
                        f"the committed SDC's session from {' and '.join(fresh) or 'no pin'}")


# PORT SLACK TABLES

def read_table(report, path):
    """{port: (direction, setup, hold)}, slacks in ps or None; None if the table cannot be read."""
    name = os.path.basename(path)
    if not os.path.isfile(path):
        report.fail(f"{path} is missing")
        return None
    lines = [line for line in open(path).read().splitlines() if not line.startswith("#")]
    if not lines or lines[0].split("\t") != ["port", "direction", "setup", "hold"]:
        report.fail(f"{name} has no header line")
        return None
    if lines[-1] != "end":
        report.fail(f"{name} does not end, so its session stopped early")
        return None
    ports = {}
    for line in lines[1:-1]:
        fields = line.split("\t")
        if len(fields) != 4 or fields[1] not in ("input", "output", "inout"):
            report.fail(f"{name} has a line of another form: {line[:80]}")
            return None
        try:
            slacks = tuple(None if value == "none" else float(value) for value in fields[2:])
        except ValueError:
            report.fail(f"{name} has a slack that is no number: {line[:80]}")
            return None
        if fields[0] in ports:
            report.fail(f"{name} lists {fields[0]} twice")
        ports[fields[0]] = (fields[1],) + slacks
    if not ports:
        report.fail(f"{name} lists no ports")
        return None
    return ports


def warnings(report, path):
    """Warning and error lines of a session log, or None if there is no log."""
    if not os.path.isfile(path):
        report.fail(f"{path} is missing")
        return None
    return {line.strip() for line in open(path, errors="replace")
            if re.match(r"\s*(\[WARNING|\[ERROR|Error)", line)}


def compare(report, label, committed, written):
    worst = {"setup": 0.0, "hold": 0.0}
    for port in sorted(set(committed) - set(written)):
        report.fail(f"{label}: {port} is in the committed SDC's table alone")
    for port in sorted(set(written) - set(committed)):
        report.fail(f"{label}: {port} is in the written SDC's table alone")
    unreached = {"setup": 0, "hold": 0}
    for port in sorted(set(committed) & set(written)):
        for index, side in ((1, "setup"), (2, "hold")):
            before, after = committed[port][index], written[port][index]
            if before is None and after is None:
                unreached[side] += 1
            elif before is None or after is None:
                shown = [f"{value:.4f} ps" if value is not None else "no path" for value in (after, before)]
                report.fail(f"{label}: {port} {side} slack {shown[0]} written, {shown[1]} committed")
            else:
                apart = abs(after - before)
                worst[side] = max(worst[side], apart)
                if apart > TOLERANCE_PS:
                    report.fail(f"{label}: {port} {side} slack {after:.4f} ps written, {before:.4f} ps committed, "
                                f"{apart:.4f} ps apart")
    return worst, unreached


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, help="dds_tile or dds_top")
    parser.add_argument("--written", required=True, help="folder with the written LEVEL.MODE.CORNER.sdc")
    parser.add_argument("--tables", required=True, help="folder with the port slack tables of both SDCs")
    arguments = parser.parse_args()

    report = Report(arguments.level)
    print(f"written constraints of {arguments.level} in {arguments.written}")
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            stem = f"{arguments.level}.{mode}.{corner.lower()}"
            label = f"{mode} {corner}"
            sdc = os.path.join(arguments.written, f"{stem}.sdc")
            before = report.failures
            if os.path.isfile(sdc):
                count = check_plain(report, sdc)
                pins = reference_pins(sdc)
                report.note(f"{stem}.sdc: {count} statements, "
                            + ", ".join(f"{clock} against {' and '.join(sorted(names))}"
                                        for clock, names in sorted(pins.items())))
                check_pins(report, label, pins, os.path.join(arguments.tables, f"{stem}.committed.sdc"))
            else:
                report.fail(f"{sdc} is missing")

            # The timer only warns of a constraint that matches nothing, so the
            # written SDC's session must report nothing that the committed one
            # does not.
            logs = [warnings(report, os.path.join(arguments.tables, f"{stem}.{source}.log"))
                    for source in ("committed", "written")]
            if None not in logs:
                for line in sorted(logs[1] - logs[0]):
                    report.fail(f"{label}: only the written SDC's session reports: {line[:120]}")

            committed = read_table(report, os.path.join(arguments.tables, f"{stem}.committed.tsv"))
            written = read_table(report, os.path.join(arguments.tables, f"{stem}.written.tsv"))
            if committed is None or written is None:
                rows.append(f"{label:<9} {'no table':>6}")
                continue
            worst, unreached = compare(report, label, committed, written)
            verdict = "PASS" if report.failures == before else "FAIL"
            rows.append(f"{label:<9} {len(committed):>6} {unreached['setup']:>10} {unreached['hold']:>10} "
                        f"{worst['setup']:>12.4f} {worst['hold']:>12.4f}  {verdict}")

    report.note(f"{'':<9} {'ports':>6} {'no setup':>10} {'no hold':>10} {'setup apart':>12} {'hold apart':>12}")
    for row in rows:
        report.note(row)
    if report.failures:
        print(f"FAIL sdc {arguments.level}: {report.failures} failures")
        return 1
    print(f"PASS sdc {arguments.level}: plain SDC, every port's slack within {TOLERANCE_PS} ps of the committed SDC's")
    return 0


if __name__ == "__main__":
    sys.exit(main())
