import re
from dataclasses import dataclass
from pathlib import Path

import numpy as np

import gen_sine_table

MASK48 = (1 << 48) - 1
LANES = 64
ROOT = Path(__file__).resolve().parents[1]
TABLE_FILE = ROOT / "model" / "sine_table.hex"
PACKAGE_FILE = ROOT / "rtl" / "sine_pkg.sv"


def tri(n):
    return n * (n + 1) // 2


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


# SINE TABLE

@dataclass
class SineTable:
    values: np.ndarray
    slopes: np.ndarray
    depth_log2: int

    @property
    def frac_w(self):
        return 18 - self.depth_log2


def table_for_depth(depth):
    values, slopes = gen_sine_table.build_table(depth)
    return SineTable(np.array(values, dtype=np.int64), np.array(slopes, dtype=np.int64),
                     depth.bit_length() - 1)


def package_widths(path=PACKAGE_FILE):
    widths = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*localparam int (\w+) = (\d+);", line)
        if match:
            widths[match.group(1)] = int(match.group(2))
    return widths


def load_table(path=TABLE_FILE, package=PACKAGE_FILE):
    slope_w = package_widths(package)["SLOPE_W"]
    words = [line.strip() for line in Path(path).read_text().splitlines()]
    words = [int(word, 16) for word in words if word and not word.startswith("//")]
    values = [word >> slope_w for word in words]
    slopes = [word & ((1 << slope_w) - 1) for word in words]
    return SineTable(np.array(values, dtype=np.int64), np.array(slopes, dtype=np.int64),
                     len(words).bit_length() - 1)


# SAMPLE

def sine(phase, table):
    """Signed sine s of the top 20 phase bits, scaled by 2^17."""
    phase = np.asarray(phase, dtype=np.int64)
    ph = (phase >> 28) & 0xFFFFF
    sign = (ph >> 19) & 1
    mirror = (ph >> 18) & 1
    x = np.where(mirror == 1, ~ph & 0x3FFFF, ph & 0x3FFFF)

    frac_w = table.frac_w
    address = x >> frac_w
    frac = x & ((1 << frac_w) - 1)
    mag = table.values[address] + ((table.slopes[address] * frac + (1 << (frac_w - 1))) >> frac_w)
    return np.where(sign == 1, -mag, mag)


def sample(phase, amplitude, table, mute=False):
    """Bit-exact lane output; phase and amplitude may be ints or numpy int64 arrays."""
    amplitude = np.asarray(amplitude, dtype=np.int64)
    y = (amplitude * sine(phase, table) + (1 << 16)) >> 17
    y = np.clip(y, -32768, 32767)
    return np.where(mute, 0, y)


# ACCUMULATOR

def serial_cycle(phase, freq, rate, phase_reset=False):
    """Step one cycle a sample at a time: (64 phases, next P, next F)."""
    current = 0 if phase_reset else phase
    step = freq
    phases = []
    for _ in range(LANES):
        phases.append(current)
        current = (current + step) & MASK48
        step = (step + rate) & MASK48
    return phases, current, step


def next_state(phase, freq, rate, phase_reset=False):
    base = 0 if phase_reset else phase
    return (base + 64 * freq + 2016 * rate) & MASK48, (freq + 64 * rate) & MASK48


def tile_phases(phase, freq, rate, phase_reset, tile):
    base = 0 if phase_reset else phase
    base = (base + 4 * tile * freq + tri(4 * tile - 1) * rate) & MASK48
    tile_freq = (freq + 4 * tile * rate) & MASK48
    offsets = [0, tile_freq, 2 * tile_freq + rate, 3 * tile_freq + 3 * rate]
    return [(base + offset) & MASK48 for offset in offsets]


def tile_samples(state, tile, table):
    phases = tile_phases(state.phase, state.freq, state.rate, state.phase_reset, tile)
    lanes = sample(np.array(phases, dtype=np.int64), signed(state.amplitude, 16), table, state.mute)
    return [int(lane) for lane in lanes]


def cycle_samples(state, table):
    phases, _, _ = serial_cycle(state.phase, state.freq, state.rate, state.phase_reset)
    lanes = sample(np.array(phases, dtype=np.int64), signed(state.amplitude, 16), table, state.mute)
    return [int(lane) for lane in lanes]


# RAMP CONTROLLER

@dataclass
class Profile:
    start_freq: int = 0
    rate: int = 0
    ramp_len: int = 0
    dwell: int = 0
    amplitude: int = 0
    phase_offset: int = 0
    mode: int = 0

    @property
    def triangular(self):
        return bool(self.mode & 1)

    @property
    def next_profile(self):
        return (self.mode >> 1) & 7

    @property
    def restart(self):
        return bool(self.mode & 0x10)

    @property
    def hold(self):
        return bool(self.mode & 0x20)

    def segments(self):
        """(rate sign, length) of each segment, zero lengths left out."""
        if self.triangular:
            plan = [(1, self.ramp_len), (0, self.dwell), (-1, self.ramp_len), (0, self.dwell)]
        else:
            plan = [(1, self.ramp_len), (0, self.dwell)]
        plan = [(sign, length) for sign, length in plan if length > 0]
        if not plan and not self.triangular and not self.hold:
            plan = [(0, 1)]
        return plan


@dataclass
class CycleState:
    phase: int
    freq: int
    rate: int
    amplitude: int
    mute: bool
    phase_reset: bool
    profile: int = -1


def run_controller(events, cycles):
    """Accumulator state of each cycle from a list of (cycle, kind, *args) events.

    Kinds: ("commit", index, Profile), ("arm", index or None), ("trigger",),
    ("sync",), ("mute", bool), ("enable", bool), ("mute_on_error", bool),
    ("error", bool). An error event gives the state of STATUS.BSN_ERROR or
    FRAME_ERROR from that cycle on. An event acts on the cycle it
    names: a trigger starts the armed profile in that cycle, and a sync makes
    it a phase-reset cycle. A commit or arm in cycle c is seen by switches
    from cycle c + 1 on, so a switch in the same cycle takes the previous
    bank entry and arming state.
    """
    by_cycle = {}
    for event in events:
        by_cycle.setdefault(event[0], []).append(event[1:])

    bank = [Profile() for _ in range(8)]
    armed = None
    ctrl_mute = False
    enable = True
    mute_on_error = False
    error = False

    running = None
    work = None
    plan = []
    segment = 0
    used = 0
    finished = False

    previous = CycleState(0, 0, 0, 0, True, False)
    trace = []
    for cycle in range(cycles):
        today = by_cycle.get(cycle, [])
        kinds = [event[0] for event in today]

        # switch decision, before this cycle's commits and arming
        start = None
        if "trigger" in kinds and armed is not None:
            start = armed
            armed = None
        elif finished and not work.hold:
            start = work.next_profile

        # phase and frequency
        phase, freq = next_state(previous.phase, previous.freq, previous.rate, previous.phase_reset)
        phase_reset = "sync" in kinds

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
                phase_reset = False

        # effective rate of this cycle
        if running is None or finished or not plan:
            rate = 0
        else:
            rate = (plan[segment][0] * work.rate) & MASK48

        for event in today:
            if event[0] == "mute":
                ctrl_mute = event[1]
            elif event[0] == "enable":
                enable = event[1]
            elif event[0] == "mute_on_error":
                mute_on_error = event[1]
            elif event[0] == "error":
                error = event[1]
        mute = running is None or ctrl_mute or not enable or (mute_on_error and error)
        amplitude = 0 if running is None else work.amplitude & 0xFFFF

        state = CycleState(phase, freq, rate, amplitude, mute, phase_reset,
                           -1 if running is None else running)
        trace.append(state)
        previous = state

        # segment counters
        if running is not None and not finished and plan:
            used += 1
            if used == plan[segment][1]:
                used = 0
                segment += 1
                if segment == len(plan):
                    if work.triangular:
                        segment = 0
                    else:
                        finished = True

        # bank and arming, seen from the next cycle
        for event in today:
            if event[0] == "commit":
                bank[event[1]] = event[2]
            elif event[0] == "arm":
                armed = event[1]

    return trace

