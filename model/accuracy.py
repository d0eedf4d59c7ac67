#!/usr/bin/env python3
import numpy as np

import dds_model

PEAK_ERROR_LIMIT = 1.25
SFDR_LIMIT = 85.0
AMPLITUDE = 0x7FFF
FFT_POINTS = 1 << 16
TONE_BIN = 4099


def peak_error(table):
    """Worst |sample - A*sin| in LSB over every 20-bit phase, at both ends of its range."""
    ph = np.arange(1 << 20, dtype=np.int64)
    lane = dds_model.sample(ph << 28, AMPLITUDE, table)
    low = AMPLITUDE * np.sin(2 * np.pi * ph / (1 << 20))
    high = AMPLITUDE * np.sin(2 * np.pi * (ph + 1) / (1 << 20))
    return float(max(np.abs(lane - low).max(), np.abs(lane - high).max()))


def sfdr(table):
    """Worst SFDR in dBc of a coherent tone over 16 start phases.

    The frequency word is TONE_BIN * 2^32, so one record visits 2^16 distinct
    20-bit phases, and the 16 start phases together visit all of them.
    """
    n = np.arange(FFT_POINTS, dtype=np.int64)
    worst = np.inf
    for start in range(16):
        phase = ((n * TONE_BIN << 32) + (start << 28)) & dds_model.MASK48
        lane = dds_model.sample(phase, AMPLITUDE, table).astype(np.float64)
        power = np.abs(np.fft.rfft(lane)) ** 2
        carrier = power[TONE_BIN]
        power[TONE_BIN] = 0
        worst = min(worst, 10 * np.log10(carrier / power.max()))
    return float(worst)


def main():
    print("depth  SLOPE_W  peak error (LSB)  SFDR (dBc)")
    for depth in (128, 256, 512):
        table = dds_model.table_for_depth(depth)
        slope_w = int(table.slopes.max()).bit_length()
        print(f"{depth:5d}  {slope_w:7d}  {peak_error(table):16.3f}  {sfdr(table):10.1f}")


if __name__ == "__main__":
    main()
