import random

from dds_model import MASK48, Profile, run_controller

TRI = 0x01
RESTART = 0x10
HOLD = 0x20


def next_bits(index):
    return index << 1


def columns(trace, name):
    return [getattr(state, name) for state in trace]


def test_idle_after_reset():
    trace = run_controller([(1, "trigger")], 4)
    for state in trace:
        assert (state.phase, state.freq, state.rate, state.amplitude, state.mute) == (0, 0, 0, 0, True)


def test_one_cycle_ramp_after_switch():
    shot = Profile(start_freq=1000, rate=5, ramp_len=1, dwell=2, amplitude=0x4000, mode=next_bits(1))
    flat = Profile(start_freq=7, amplitude=0x1000, mode=TRI)
    events = [(0, "commit", 0, shot), (0, "commit", 1, flat), (0, "arm", 0), (3, "trigger")]
    trace = run_controller(events, 8)

    assert columns(trace, "freq") == [0, 0, 0, 1000, 1320, 1320, 7, 7]
    assert columns(trace, "rate") == [0, 0, 0, 5, 0, 0, 0, 0]
    assert columns(trace, "phase") == [0, 0, 0, 0, 74080, 158560, 243040, 243488]
    assert columns(trace, "amplitude") == [0, 0, 0, 0x4000, 0x4000, 0x4000, 0x1000, 0x1000]
    assert columns(trace, "mute") == [True, True, True, False, False, False, False, False]


def test_triangle_with_dwell_zero():
    ramp = Profile(start_freq=500, rate=(-3) & MASK48, ramp_len=2, dwell=0, amplitude=1, mode=TRI)
    trace = run_controller([(0, "commit", 2, ramp), (0, "arm", 2), (1, "trigger")], 10)[1:]

    assert columns(trace, "rate") == [x & MASK48 for x in (-3, -3, 3, 3, -3, -3, 3, 3, -3)]
    assert columns(trace, "freq") == [500, 308, 116, 308, 500, 308, 116, 308, 500]


def test_reversal_returns_to_start_freq():
    rng = random.Random(7)
    for _ in range(20):
        ramp_len = rng.randint(1, 9)
        dwell = rng.randint(0, 4)
        start = rng.getrandbits(48)
        rate = rng.getrandbits(48)
        ramp = Profile(start_freq=start, rate=rate, ramp_len=ramp_len, dwell=dwell, mode=TRI)
        period = 2 * (ramp_len + dwell)
        trace = run_controller([(0, "commit", 0, ramp), (0, "arm", 0), (1, "trigger")], 1 + 3 * period + 1)[1:]
        for turn in range(4):
            assert trace[turn * period].freq == start
        assert trace[ramp_len].freq == (start + 64 * ramp_len * rate) & MASK48


def test_one_shot_zero_lengths_lasts_one_cycle():
    saw = Profile(start_freq=40, rate=9, amplitude=2, mode=next_bits(3))
    trace = run_controller([(0, "commit", 3, saw), (0, "arm", 3), (1, "trigger")], 6)[1:]

    assert columns(trace, "freq") == [40] * 5
    assert columns(trace, "rate") == [0] * 5
    assert columns(trace, "phase") == [0, 2560, 5120, 7680, 10240]


def test_hold_stays_in_final_dwell():
    held = Profile(start_freq=10, rate=1, ramp_len=2, dwell=1, mode=HOLD | next_bits(5))
    other = Profile(start_freq=99)
    trace = run_controller([(0, "commit", 0, held), (0, "commit", 5, other), (0, "arm", 0), (1, "trigger")], 10)[1:]

    assert columns(trace, "rate") == [1, 1] + [0] * 7
    assert columns(trace, "freq") == [10, 74] + [138] * 7


def test_trigger_wins_over_automatic_switch():
    shot = Profile(start_freq=1, ramp_len=2, mode=next_bits(1))
    automatic = Profile(start_freq=2)
    triggered = Profile(start_freq=3, mode=TRI)
    events = [(0, "commit", 0, shot), (0, "commit", 1, automatic), (0, "commit", 2, triggered),
              (0, "arm", 0), (1, "trigger"), (2, "arm", 2), (3, "trigger"), (5, "trigger")]
    trace = run_controller(events, 6)

    assert columns(trace, "freq") == [0, 1, 1, 3, 3, 3]
    assert columns(trace, "profile") == [-1, 0, 0, 2, 2, 2]


def test_switch_takes_previous_commit_and_arming():
    old = Profile(start_freq=11, mode=TRI)
    new = Profile(start_freq=22, mode=TRI)
    events = [(0, "commit", 4, old), (0, "arm", 4), (2, "commit", 4, new), (2, "trigger"),
              (4, "arm", 4), (4, "trigger"), (6, "trigger")]
    trace = run_controller(events, 7)

    assert columns(trace, "freq") == [0, 0, 11, 11, 11, 11, 22]


def test_restart_and_phase_reset():
    plain = Profile(start_freq=100, rate=2, ramp_len=50, mode=TRI)
    restart = Profile(start_freq=300, phase_offset=0xABCD, mode=TRI | RESTART)
    events = [(0, "commit", 0, plain), (0, "commit", 1, restart), (0, "arm", 0), (1, "trigger"),
              (3, "sync"), (5, "arm", 1), (6, "trigger"), (6, "sync")]
    trace = run_controller(events, 8)

    assert columns(trace, "phase_reset") == [False, False, False, True, False, False, False, False]
    assert columns(trace, "freq")[1:4] == [100, 228, 356]
    assert trace[3].phase == (64 * 100 + 2016 * 2) + (64 * 228 + 2016 * 2)
    assert trace[4].phase == 64 * 356 + 2016 * 2
    assert trace[6].phase == 0xABCD << 16
    assert trace[7].phase == (0xABCD << 16) + 64 * 300


def test_mute_and_enable():
    tone = Profile(start_freq=5, amplitude=0x7FFF, mode=TRI)
    events = [(0, "commit", 0, tone), (0, "arm", 0), (1, "trigger"),
              (3, "mute", True), (4, "mute", False), (5, "enable", False), (7, "enable", True)]
    trace = run_controller(events, 8)

    assert columns(trace, "mute") == [True, False, False, True, False, True, True, False]
