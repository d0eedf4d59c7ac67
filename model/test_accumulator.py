import random

import pytest

import dds_model
from dds_model import MASK48

CORNERS = [0, 1, MASK48, 1 << 47, (1 << 47) - 1, 1 << 42, (-12345) & MASK48]


def random_states(count, seed):
    rng = random.Random(seed)
    states = []
    for _ in range(count):
        phase = rng.choice(CORNERS + [rng.getrandbits(48)] * 4)
        freq = rng.choice(CORNERS + [rng.getrandbits(48)] * 4)
        rate = rng.choice(CORNERS + [rng.getrandbits(48), rng.getrandbits(20), -rng.getrandbits(20) & MASK48])
        states.append((phase, freq, rate, rng.random() < 0.25))
    return states


def test_closed_form_matches_serial():
    for phase, freq, rate, phase_reset in random_states(300, 1):
        _, serial_phase, serial_freq = dds_model.serial_cycle(phase, freq, rate, phase_reset)
        assert dds_model.next_state(phase, freq, rate, phase_reset) == (serial_phase, serial_freq), \
            f"P={phase:x} F={freq:x} R={rate:x} reset={phase_reset}"


def test_tile_lanes_match_serial():
    for phase, freq, rate, phase_reset in random_states(300, 2):
        serial, _, _ = dds_model.serial_cycle(phase, freq, rate, phase_reset)
        lanes = []
        for tile in range(16):
            lanes += dds_model.tile_phases(phase, freq, rate, phase_reset, tile)
        assert lanes == serial, f"P={phase:x} F={freq:x} R={rate:x} reset={phase_reset}"


def test_many_cycles_stay_on_the_serial_trajectory():
    rng = random.Random(3)
    phase, freq, rate = rng.getrandbits(48), (-rng.getrandbits(40)) & MASK48, rng.getrandbits(24)
    serial_phase, serial_freq = phase, freq
    for cycle in range(200):
        reset = cycle % 37 == 5
        phases, serial_phase, serial_freq = dds_model.serial_cycle(serial_phase, serial_freq, rate, reset)
        assert phases[0] == (0 if reset else phase)
        phase, freq = dds_model.next_state(phase, freq, rate, reset)
        assert (phase, freq) == (serial_phase, serial_freq)
        if cycle % 50 == 49:
            rate = (-rate) & MASK48


def test_tile_base_terms():
    assert [dds_model.tri(4 * tile - 1) for tile in range(16)] == [
        0, 6, 28, 66, 120, 190, 276, 378, 496, 630, 780, 946, 1128, 1326, 1540, 1770]


# SAMPLE

@pytest.fixture(scope="module")
def table():
    return dds_model.load_table()


def test_sample_hand_values(table):
    quarter = 1 << 46
    assert int(dds_model.sample(0, 0x7FFF, table)) == 0
    assert int(dds_model.sample(quarter, 0x7FFF, table)) == 32767
    assert int(dds_model.sample(3 * quarter, 0x7FFF, table)) == -32767
    assert int(dds_model.sample(quarter, -0x8000, table)) == -32768
    assert int(dds_model.sample(quarter, 0x7FFF, table, mute=True)) == 0


def test_only_full_scale_negative_saturates(table):
    quarter = 1 << 46
    assert int(dds_model.sine(3 * quarter, table)) == -(1 << 17)
    assert int(dds_model.sample(3 * quarter, -0x8000, table)) == 32767


def test_phase_reset_tone(table):
    state = dds_model.CycleState(phase=0x123456789ABC, freq=1 << 42, rate=0, amplitude=0x7FFF,
                                 mute=False, phase_reset=True)
    lanes = dds_model.cycle_samples(state, table)
    assert lanes[0] == 0
    assert lanes[16] == 32767
    assert lanes[48] == -32767
    tiles = []
    for tile in range(16):
        tiles += dds_model.tile_samples(state, tile, table)
    assert tiles == lanes
