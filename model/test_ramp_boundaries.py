import random

import pytest

import dds_model
from dds_model import MASK48, Profile
from ramp_boundaries import boundary_states, scenario


def held(before, after):
    """True when `after` follows `before` with no switch or segment start between them."""
    phase, freq = dds_model.next_state(before.phase, before.freq, before.rate, before.phase_reset)
    return (after.phase, after.freq, after.rate, after.amplitude, after.mute) == \
        (phase, freq, before.rate, before.amplitude, before.mute)


def compare(events, cycles):
    trace = dds_model.run_controller(events, cycles)
    rows = boundary_states(events, cycles)
    listed = {cycle for cycle, _ in rows}

    for cycle, state in rows:
        assert state == trace[cycle], f"cycle {cycle}"
    for cycle in range(1, cycles):
        if cycle not in listed:
            assert held(trace[cycle - 1], trace[cycle]), f"cycle {cycle} changes but is not listed"
    assert rows[0][0] == 0 and rows[-1][0] == cycles - 1


@pytest.mark.parametrize("bits", [2, 3, 5, 8])
def test_scenario_matches_the_cycle_model(bits):
    _, events, cycles = scenario(bits)
    compare(events, cycles)


def test_random_profiles_match_the_cycle_model():
    rng = random.Random(11)
    for _ in range(40):
        events = []
        for index in range(8):
            profile = Profile(start_freq=rng.getrandbits(48), rate=rng.getrandbits(48),
                              ramp_len=rng.choice([0, 1, 2, rng.randint(3, 40)]),
                              dwell=rng.choice([0, 1, 2, rng.randint(3, 40)]),
                              amplitude=rng.getrandbits(16), phase_offset=rng.getrandbits(32),
                              mode=rng.getrandbits(6))
            events.append((0, "commit", index, profile))
        for cycle in sorted(rng.sample(range(1, 400), 12)):
            choice = rng.random()
            if choice < 0.4:
                events.append((cycle, "arm", rng.randrange(8)))
            elif choice < 0.5:
                events.append((cycle, "arm", None))
            elif choice < 0.6:
                events.append((cycle, "commit", rng.randrange(8), Profile(start_freq=rng.getrandbits(48),
                                                                         rate=1, ramp_len=rng.randint(0, 9),
                                                                         mode=rng.getrandbits(6))))
            else:
                events.append((cycle, "trigger"))
                if rng.random() < 0.5:
                    events.append((cycle, "arm", rng.randrange(8)))
        compare(events, 400)


def test_long_ramp_closed_form():
    ramp = Profile(start_freq=0x7F3A_19C4_5E21, rate=(-0x2B6D_93A5) & MASK48, ramp_len=1000, mode=0x01)
    events = [(0, "commit", 0, ramp), (0, "arm", 0), (1, "trigger")]
    rows = boundary_states(events, 2002)
    trace = dds_model.run_controller(events, 2002)
    assert [cycle for cycle, _ in rows] == [0, 1, 1001, 2001]
    assert rows[2][1] == trace[1001]
    assert rows[3][1].freq == ramp.start_freq
