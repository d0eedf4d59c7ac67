#!/usr/bin/env python3
"""Group the setup endpoints of a placed level by the logic that drives them."""
import argparse
import re
import sys

# GROUPS

# The first pattern that matches an endpoint names its group.
GROUPS = {
    "tile": [
        ("base partial products (stage 2)", r"^u_base\.(partial|index_rate|freq_2|rate_2|index_2)\["),
        ("base sums (stage 3)", r"^u_base\.(base_3|tile_freq|rate_3)\["),
        ("lane offsets (stage 4)", r"^u_base\.(base|offset_[123])\["),
        ("lane phase and fold (stage 5)", r"^u_lane_\d\.(folded|sign_5)"),
        ("table read (stage 6)", r"^u_lane_\d\.(value_6|slope_6|fraction|sign_6)"),
        ("correction multiply (stage 7)", r"^u_lane_\d\.(correction|value_7|sign_7)"),
        ("correction add and sign (stage 8)", r"^u_lane_\d\.sine\["),
        ("amplitude partial products (stage 9)", r"^u_lane_\d\.(partial_high|partial_low)\["),
        ("amplitude sum and round (stage 10)", r"^u_lane_\d\.rounded\["),
        ("saturate (stage 11)", r"^u_lane_\d\.sample\["),
        ("input registers and amplitude delay", r"^(index_in|phase_in|freq_in|rate_in|amplitude_\w+|phase_reset_in|mute_in)"),
        ("clock gate enable", r"u_clock_gate"),
        ("output ports", r"^(sample|scan_out)\["),
    ],
    "top": [
        ("accumulator phase loop", r"^u_accum\.phase\["),
        ("accumulator frequency loop", r"^u_accum\.freq\["),
        ("accumulator rate and selects", r"^u_accum\."),
        ("ramp controller", r"^u_ramp_ctrl\."),
        ("profile bank", r"^u_profile_bank\."),
        ("command interface", r"^u_cmd_if\."),
        ("register interface", r"^u_reg_if\."),
        ("reset synchronizers", r"^u_rst_sync\."),
        ("broadcast stage A", r"^u_bc_pipe\.u_stage_a"),
        ("broadcast stage B", r"^u_bc_pipe\.u_stage_b"),
        ("broadcast pipeline, other", r"^u_bc_pipe\."),
        ("tile inputs", r"^u_tile_\d+/"),
        ("output ports", r"^(sample|scan_out|reg_ack|reg_rdata|cmd_ready)"),
    ],
}

LINE = re.compile(r"^(\S+)\s+\(\S+\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)$")
PORT = re.compile(r"^(\S+)\s+\((output|input)\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)$")


def read_endpoints(path):
    endpoints = []
    group_name = None
    problems = []
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not line or line.startswith("---") or line.startswith("Endpoint") or line.startswith("Required"):
                continue
            if line.startswith("max_delay/setup group"):
                group_name = line.split()[-1]
                continue
            if line.startswith("tns ") or line.startswith("wns "):
                continue
            match = LINE.match(line) or PORT.match(line)
            if not match:
                problems.append(f"{path} line {number} is not an endpoint line: {line}")
                continue
            endpoint = match.group(1)
            slack = float(match.groups()[-2])
            endpoints.append((group_name, endpoint, slack))
    return endpoints, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=sorted(GROUPS), required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--near-ps", type=float, default=50.0)
    arguments = parser.parse_args()

    endpoints, problems = read_endpoints(arguments.report)
    for problem in problems:
        print(f"FAIL {problem}")
    if not endpoints:
        print(f"FAIL {arguments.report} holds no endpoint")
        return 1

    table = {}
    order = [name for name, _ in GROUPS[arguments.level]] + ["other"]
    for path_group, endpoint, slack in endpoints:
        name = "other"
        if path_group != "clk":
            name = f"path group {path_group}"
            if name not in order:
                order.append(name)
        else:
            for group, pattern in GROUPS[arguments.level]:
                if re.search(pattern, endpoint):
                    name = group
                    break
        entry = table.setdefault(name, {"count": 0, "failing": 0, "near": 0, "worst": None, "endpoint": ""})
        entry["count"] += 1
        if slack < 0:
            entry["failing"] += 1
        if slack < arguments.near_ps:
            entry["near"] += 1
        if entry["worst"] is None or slack < entry["worst"]:
            entry["worst"] = slack
            entry["endpoint"] = endpoint

    print(f"{'group':40s} {'endpoints':>9s} {'failing':>7s} {'< %g ps' % arguments.near_ps:>8s} {'worst (ps)':>10s}  worst endpoint")
    for name in order:
        if name not in table:
            continue
        entry = table[name]
        print(f"{name:40s} {entry['count']:9d} {entry['failing']:7d} {entry['near']:8d} {entry['worst']:10.1f}  {entry['endpoint']}")
    failing = sum(entry["failing"] for entry in table.values())
    worst = min(entry["worst"] for entry in table.values())
    print(f"endpoints {len(endpoints)}, failing {failing}, worst {worst:.1f} ps")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
