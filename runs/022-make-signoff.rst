022 make signoff of release 1.2
===============================

``make signoff SIGNOFF_FLAGS=--record RUN=022`` ran at 8 threads in the
working checkout of commit 53e2000, whose ``build/`` already held the
layouts of both grades with the spare cells, the metal revision and the
spare ties dealt in turn (the stage stamps redid nothing). It ran the whole
sign-off of all four configurations, every own check and its fault run at
both grades, each grade's hand-off and the outline compare between the
grades, in 72 minutes, and ended ``85 passed, 1 failed``.

The failed step was the 1,250 MHz top's sign-off. Its bench failed one run
in the sign-off's simulator, and with it the mutant and gate-level checks,
which start from that run::

    FAIL  bench        15 of 16 items passed, 94 s
            fail run/test=race,seed=5,reg_phase_ns=1.3: BENCH FAIL race, after: ERROR edge 3898
            (3118000): register commit on sample from edge 3869, the timing model gives 3868

The race test's collision rounds started on the next ``reg_clk`` rise and
took for granted that its phase against ``clk`` never changed. At 0.8 ns it
does, and after the REVISION reads that this release adds to every reset,
round 5 took its COMMIT on a ``reg_clk`` rise at the same instant as a
``clk`` rise (3078.8 ns). There the two simulators order the clocks
differently, and the bench's edge count was one short. The RTL performs the
write at the fourth ``clk`` edge after the taking ``reg_clk`` edge at every
other phase. Commit 22cddfd starts each round on a rise clear of ``clk``, as
the delay's measurement already did, stops with a bench error if a round
still lands on a ``clk`` edge, and the interface now leaves a coincident
edge free. The 1,000 MHz top's bench and the ECO bench pass unchanged in
both simulators, and the check still fails with the model's delay one edge
off.

``make GRADE=1250 signoff-top SIGNOFF_FLAGS=--record`` then ran on 22cddfd
with the same layouts: ``SIGNOFF PASS dds_top_1250: 29 passed``, and its
flat timing, skew, drop and channel checks passed. Every other step of run
022 had passed on 53e2000, including the 1,250 MHz top's own checks, which
read that sign-off's extraction.

Verdicts
--------

::

    SIGNOFF PASS dds_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dds_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS dds_tile_1250: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dds_top_1250: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record  (22cddfd)

Figures
-------

From each configuration's ``report.json`` and the own checks of this run,
beside release 1.1 (run 019). Slacks are of the ``func`` mode.

======================================== ====================== ======================
figure                                   1,000 MHz, 1.2 (1.1)   1,250 MHz, 1.2 (1.1)
======================================== ====================== ======================
tile setup SS, TT, FF (ps)               +38.0, +306.0, +337.3  +36.0, +117.5, +146.0
                                         (+42.9, +313.2,        (+37.2, +114.2,
                                         +340.4)                +144.6)
tile hold SS, TT, FF (ps)                +37.7, +23.2, +13.4    +38.3, +22.8, +12.3
                                         (+37.9, +22.9, +13.6)  (+38.3, +23.2, +12.4)
top setup SS, TT, FF (ps)                +102.8, +211.9, +264.2 +38.0, +97.7, +125.4
                                         (+80.8, +213.1,        (+21.9, +80.6,
                                         +265.4)                +109.9)
top hold SS, TT, FF (ps)                 +31.8, +17.2, +9.6     +31.4, +17.3, +9.2
                                         (+33.6, +18.8, +10.3)  (+32.6, +17.7, +9.9)
tile utilization, of it spares and taps  63.45%, 0.97%          66.87%, 0.87%
                                         (62.69%)               (65.78%)
tile cells placed, synthesized           14,792, 12,862         15,770, 13,890
                                         (14,546, 12,862)       (15,460, 13,890)
tile cell area                           1,943.2 um^2 (1,921.8) 2,049.3 um^2 (2,017.5)
top's own cells placed, synthesized      28,700, 14,907         29,170, 15,140
                                         (27,704, 14,996)       (31,710, 15,052)
top's own cell area                      4,162.9 um^2           4,260.7 um^2
spare clusters, tile and top             18; 31 + 20            16; 30 + 20
spare gates and flops, tile and top      216; 495               192; 483
spare cells with ties, tile and top      288; 659               256; 643
SLVT share, tile and top                 0%, 0%                 0%, 0%
spare reach, worst kind, tile and top    16.3 um; 38.4 um       17.3 um; 32.1 um
skew across the tiles SS, TT, FF         18.9, 17.3, 16.8 ps    22.0, 17.8, 15.3 ps
                                         (10.6, 10.0, 10.4)     (9.8, 8.5, 8.3)
IR drop tile VDD, VSS                    0.290%, 0.366%         0.430%, 0.413%
IR drop top VDD, VSS                     1.404%, 1.330%         1.835%, 1.741%
IR drop summed VDD, VSS                  1.694%, 1.696%         2.264%, 2.154%
                                         (1.720%, 1.650%)       (2.112%, 2.046%)
channels between tiles                   4.32 um, 0 problems    4.32 um, 0 problems
flat broadcast SS setup, hold            +640.2, +130.9 ps      +402.1, +128.6 ps
flat broadcast FF setup, hold            +806.7, +51.9 ps       +593.3, +48.9 ps
trigger latency, every lane              17 cycles              17 cycles
samples a cycle                          64                     64
lane alignment                           448 of 448             448 of 448
power at the TT workload, macro          125.7 mW (125.1)       164.5 mW (162.8)
trial at the strip's centre              87 spares, 70 nets,    75 spares, 56 nets,
                                         0 violations           0 violations
======================================== ====================== ======================

The tile's drop grew most at 1,250 MHz, from 0.295% to 0.430% on VDD,
under its 0.5% share, with its worst point at a clock leaf buffer
(19.98, 61.83 um). The skew between the tiles grew from about 10 ps to about
20 ps, under its 100 ps limit, and the top's hold from 0.5 to 1.6 ps less
at each corner. Neither change was traced to its cause in this run; the
spare flops on the trunk's taps and the tile's spare flops ahead of its
clock gate are the layout's new clock sinks.

Own checks
----------

- ``check-spares-tile`` and ``check-spares-top`` at both grades: every
  kind within the reach (table above); the fault run took out the cluster
  next to the worst cell and the check failed with all eight kinds over
  40 um.
- ``spare-trial`` at both grades: every spare gate and flop within 60 um
  of the strip's centre had one input tied to the output of its nearest
  logic cell with at most eight loads, and the touched nets were routed
  again from M2 up with no violation (table above).
- ``function-revision`` and its fault (METAL 0x04 read as 0x00000104),
  ``reset-sweep-late`` and its fault (two edges late fails), and the
  four-state reset bench at each grade's period passed.
- ``scan-shift-tile`` and ``scan-shift-top``: 4 chains of 1,611 flops and
  73 chains of 31,523 flops at 1,000 MHz, the spare flops among them.
- ``check-grade-outline``: 0 differences in 245 and 1,308 pins, the die,
  292 and 700 rows; release 1.2 keeps the outline of 1.1.

Not run
-------

- No DRC draws beyond the sign-off's default windows were made.
- The 1,000 MHz top's bench was not run again in the sign-off's simulator
  with the bench of 22cddfd in this run; the release run does.
