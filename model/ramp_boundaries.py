#!/usr/bin/env python3
import argparse
from pathlib import Path

import dds_model
from dds_model import MASK48, CycleState, Profile, tri

TRI = 0x01
RESTART = 0x10
HOLD = 0x20


def next_bits(index):
    return index << 1


# CLOSED FORM

def advance(state, cycles):
    """P and F of the cycle `cycles` cycles after `state`, at its rate throughout."""
    phase, freq = dds_model.next_state(state.phase, state.freq, state.rate, state.phase_reset)
    samples = 64 * (cycles - 1)
    phase = (phase + samples * freq + tri(samples - 1) * state.rate) & MASK48
    freq = (freq + samples * state.rate) & MASK48
    return phase, freq


def boundary_states(events, cycles):
    """(cycle, state) at every switch and segment start, and at the first and last cycle.

    Follows run_controller's decisions, but steps from one segment start or
    event to the next. Only commits, arms and triggers are taken.
    """
    by_cycle = {}
    for event in events:
        if event[1] not in ("commit", "arm", "trigger"):
            raise ValueError(f"event {event[1]} is not followed in closed form")
        by_cycle.setdefault(event[0], []).append(event[1:])
    event_cycles = sorted(by_cycle)

    bank = [Profile() for _ in range(8)]
    armed = None
    running = None
    work = None
    plan = []
    segment = 0
    used = 0
    finished = False
    wrapped = False

    previous = CycleState(0, 0, 0, 0, True, False)
    previous_cycle = -1
    rows = []
    cycle = 0
    while cycle < cycles:
        today = by_cycle.get(cycle, [])
        kinds = [event[0] for event in today]

        # switch decision
        start = None
        if "trigger" in kinds and armed is not None:
            start = armed
            armed = None
        elif finished and not work.hold:
            start = work.next_profile

        phase, freq = advance(previous, cycle - previous_cycle)
        if start is not None:
            running = start
            work = bank[start]
            plan = work.segments()
            segment = 0
            used = 0
            finished = False
            freq = work.start_freq & MASK48
            if work.restart:
                phase = (work.phase_offset << 16) & MASK48

        if running is None or finished or not plan:
            rate = 0
        else:
            rate = (plan[segment][0] * work.rate) & MASK48
        amplitude = 0 if running is None else work.amplitude & 0xFFFF
        state = CycleState(phase, freq, rate, amplitude, running is None, False,
                           -1 if running is None else running)
        if cycle == 0 or start is not None or wrapped:
            rows.append((cycle, state))

        # cycles until the next segment start or event
        later = [c for c in event_cycles if c > cycle]
        step = (later[0] if later else cycles) - cycle
        counting = running is not None and not finished and bool(plan)
        if counting:
            step = min(step, plan[segment][1] - used)

        wrapped = False
        if counting:
            used += step
            if used == plan[segment][1]:
                used = 0
                segment += 1
                wrapped = True
                if segment == len(plan):
                    if work.triangular:
                        segment = 0
                    else:
                        finished = True

        for event in today:
            if event[0] == "commit":
                bank[event[1]] = event[2]
            elif event[0] == "arm":
                armed = event[1]

        previous = state
        previous_cycle = cycle
        cycle += step

    last = cycles - 1
    if rows[-1][0] != last:
        phase, freq = advance(previous, last - previous_cycle)
        rows.append((last, CycleState(phase, freq, previous.rate, previous.amplitude, previous.mute,
                                      False, previous.profile)))
    return rows


# SCENARIO

def scenario(bits):
    """Profiles and events whose segments count down from 2^bits - 1 and 2^(bits-1)."""
    full = (1 << bits) - 1
    half = 1 << (bits - 1)
    profiles = {
        0: Profile(start_freq=0x7F3A_19C4_5E21, rate=0x0000_2B6D_93A5, ramp_len=full, dwell=half,
                   amplitude=0x5A5A, phase_offset=0x1234_5678, mode=TRI | RESTART),
        1: Profile(start_freq=0x8000_0C35_0001, rate=(-0x0001_F00D_CAFE) & MASK48, ramp_len=half,
                   dwell=full, amplitude=0x8001, phase_offset=0x0F0F_0F0F, mode=next_bits(2)),
        2: Profile(start_freq=0x0000_0001_ABCD, rate=0x7FFF_FFFF_FFFF, ramp_len=0, dwell=half + 1,
                   amplitude=0x7FFF, mode=next_bits(3)),
        3: Profile(start_freq=0x4444_3333_2222, rate=0x0000_0000_0321, ramp_len=3, dwell=2,
                   amplitude=0x0100, mode=HOLD | next_bits(0)),
    }

    # The second trigger lands 1000 cycles into the second up ramp of profile 0.
    first = 10
    second = first + 2 * full + 2 * half + 1000
    events = [(0, "commit", index, profile) for index, profile in profiles.items()]
    events += [(0, "arm", 0), (first, "trigger"), (first + 100, "arm", 1), (second, "trigger")]
    cycles = second + half + full + half + 1 + 3 + 2 + 20
    return profiles, events, cycles


def write_file(path, profiles, events, cycles):
    lines = ["// Generated by model/ramp_boundaries.py.\n"]
    for index, profile in profiles.items():
        lines.append(f"profile {index:x} {profile.start_freq:012x} {profile.rate:012x} {profile.ramp_len:06x} "
                     f"{profile.dwell:06x} {profile.amplitude:04x} {profile.phase_offset:08x} "
                     f"{profile.mode:02x}\n")
    for event in events:
        if event[1] == "arm":
            lines.append(f"arm {event[0]:x} {event[2]:x}\n")
        elif event[1] == "trigger":
            lines.append(f"trigger {event[0]:x}\n")
    for cycle, state in boundary_states(events, cycles):
        lines.append(f"state {cycle:x} {state.phase:012x} {state.freq:012x} {state.rate:012x} "
                     f"{state.amplitude:04x} {int(state.mute):x} {int(state.phase_reset):x}\n")
    lines.append(f"end {cycles:x}\n")
    Path(path).write_text("".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    profiles, events, cycles = scenario(24)
    args.out.parent.mkdir(parents=True, exist_ok=True)
    write_file(args.out, profiles, events, cycles)
    print(f"{cycles} cycles in {args.out}")


if __name__ == "__main__":
    main()
