030 Release 1.4: power recovery, layout and make signoff
=========================================================

Release 1.4 gates the clocks of the registers that hold for a whole segment
(the specification, section Clock gating). This record gives what the
layout needed for it, found on the working tree at 8 threads before the
run, and then the run itself.

From release 1.3's flow to release 1.4's
----------------------------------------

The first layout of the new RTL with release 1.3's flow routed at both
grades, but the top's own cells drew 10.98 mW at 1,000 MHz, more than
release 1.3's 10.36 mW. The sign-off's power table, split by
``power_units.py``, put 2.84 mW in the port-buffer strip and 0.42 mW in
the scan paths, and the flow had inserted about 14,000 hold buffers. Three
causes were read from the hold reports at FF:

- The gated registers of each stage B bank hung on a tree of their own
  behind the bank's gate, which the tree builder does not balance against
  its tap. They came 40 ps early at FF against their neighbours, and the
  shift paths between them took about 2,500 hold buffers. The flow now
  cuts the registers behind each compact gate (each bank, stage A, each
  command FIFO entry) into leaf clusters of at most 32, builds their leaf
  buffers inside the fence, sizes the gate up to ICGx4 and hangs it on its
  tap's or the centre's tree like a register, so the builder counts the
  time behind it. The scan chains go gate by gate.
- The sample outputs' minimum budget of 0 counts from the register nearest
  the mean clock arrival, which at FF sat 142 ps after the tile pins
  against 115 ps in release 1.3, so every sample bit took three hold
  buffers (3,157 in all, about 1 mW). Each sample port now takes an
  HB3xp67 delay cell in place of its buffer; the samples keep over 400 ps
  of setup.
- Setup repair after the tree and on global routes sized every cell
  together and removed about a thousand buffers a stage, most of them hold
  buffers, which the hold repair then put back twice over. Those two
  repairs now change failing paths only.

Building the profile bank's and staging words' leaves by hand as well made
the centre late by 90 ps, because their registers spread over 300 um of
the strip, so those gates keep trees of their own, padded at their clock
pins as in release 1.3. Sink clustering options given to the tree builder
changed nothing. At 1,250 MHz the sign-off then found ``sync_in`` 2.2 ps
short: the ECO stage picked the port budgets' reference register on
placement estimates, 22 ps earlier than the one that sign-off picks, and it
now reads the SDC again on the extracted wires.

==================================== ============= ============= ==========
top's own cells, 1,000 MHz, TT       release 1.3   1.3's flow    1.4's flow
==================================== ============= ============= ==========
power (mW)                           10.36         10.98         8.50
port-buffer strip (mW)               0.67          2.84          0.90
clock tree buffers (mW)              3.11          2.83          2.55
flop clock pins (mW)                 4.80          3.10          3.10
hold buffers                         1,770         about 14,000  3,365
==================================== ============= ============= ==========

The tile needed no change of flow for the gates: its tree builds the whole
tree and balances the nested gates, whose registers arrive 4 to 5 ps after
the rest.

The run
-------

A fresh clone of commit 3780527 in ``/work/clean030``, with ``build/`` a
link to a new, empty folder, ran ``make signoff SIGNOFF_FLAGS=--record
RUN=030`` once at 8 threads. It built both levels of both grades from the
RTL to GDS, ran the whole sign-off of the four configurations, every own
check and its fault run and each grade's hand-off, then the outline
compare between the grades and the proof against release 1.3. It took 102
minutes and ended ``106 passed, 6 failed``. The four sign-offs passed (group
lines in ``030-signoff-pass.txt``)::

    SIGNOFF PASS dds_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dds_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS dds_tile_1250: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dds_top_1250: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The six failures were two own checks that release 1.4's RTL had left
behind, at both grades:

- ``equiv-release-tile`` and its fault read release 1.0.1's tile RTL for
  the files of release 1.4's list and stopped at
  ``rtl/amplitude_stage.sv``, which 5c8eef7 lacks. The check now proves the
  final tile against release 1.3's tile RTL, with the added gates read as
  enables and both sides started by the tile's 12-cycle reset (commits
  96af3a4 and 281f571); without the reset the job ended undecided.
- ``power-units`` found the amplitude delay line's 112 registers, now
  ``u_amplitude_N.delayed``, in no unit (281f571).

CI had meanwhile found ``check-spares-fault`` passing on the placed top,
where two more clusters than the one taken out lay within reach of the
worst cell; it passed in run 030 on the final tops, and now takes out every
cluster that serves the worst cell (85deba5). The clone was brought to
281f571, ``make gds-top`` at both grades rebuilt nothing and left the final
DEFs' hashes as they were, and ``scripts/run_steps.sh`` ran the six failed
steps with ``check-spares-fault`` and ``power-units-fault`` at both grades:
"10 passed, 0 failed". ``equiv-release-tile`` proved each grade's final
tile equal to release 1.3's tile RTL in 397 and 339 s, its fault was not
equivalent as it must be, ``power-units`` gave 0 failures and ``check-
spares-fault`` failed its check on the final tops as it must.

Figures
-------

Release 1.3's figures are from run 027.

======================================== ===================== =====================
figure                                   1,000 MHz, 1.3 / 1.4  1,250 MHz, 1.3 / 1.4
======================================== ===================== =====================
power at the TT workload (mW)            125.6 / 117.3         164.2 / 154.26
one tile (mW)                            7.20 / 6.80           9.41 / 8.96
the top's own cells (mW)                 10.36 / 8.50          13.67 / 10.85
tile setup and hold at SS, FF (ps)       +38.0, +13.4 /        +36.0, +12.3 /
                                         +44.6, +13.8          +34.6, +12.9
top setup at SS, hold at FF (ps)         +119.1, +10.0 /       +26.1, +9.3 /
                                         +99.8, +8.9           +2.3, +8.0
tile utilization                         63.45% / 66.41%       66.87% / 70.97%
tile spares, worst reach                 216, 16.3 um /        192, 17.3 um /
                                         276, 14.3 um          300, 14.2 um
tile static drop, VDD                    0.29% / 0.22%         0.43% / 0.33%
top static drop, VDD                     1.40% / 1.32%         1.84% / 1.74%
skew across the tiles at SS (ps)         11.0 / 25.6           22.5 / 27.8
top clock buffers, hold buffers          512, 1,770 /          477, 3,921 /
                                         604, 3,365            729, 3,068
mutants, tile (all, control)             30/30, 20/20 /        30/30, 20/20 /
                                         28/30, 16/20          28/30, 16/20
mutants, top (all, control)              29/30, 20/20 /        29/30, 20/20 /
                                         29/30, 20/20          29/30, 20/20
======================================== ===================== =====================

Power is at or below both goals (118.0 and 154.3 mW), at 1,250 MHz by
0.04 mW. Latency (17 cycles), throughput (64 samples a cycle), lane
alignment, coverage (100% of lines and branches at both levels), the flat
timing into every tile, channels, SLVT (0%), clock slew and every other
target of release 1.3 held; the release history, section Release 1.4,
gives each.

The tile's survivors are compare bits: bit 1 of ``bc_rate`` inverted and
bit 2 of amplitude stage 7 stuck at 0 (single-bit changes that the locked
tile bench never makes alone), the index compare inverted twice (the strap
never changes in a bench), and the compares of the index and of t*R in the
stage 2 gate stuck at 0, which are redundant in every state reached from
reset. The top's survivor is stage B bank 0's enable, as in release 1.3.

``equiv-rtl-base`` proved both levels' RTL equal to release 1.3's at both
grades and ``bc_pipe`` and ``cmd_if`` by k-induction (376 s), and its fault
failed in each part as it must (419 s).

Not run in this record: the release bars (run 031), and CI, which ran on
the final commit afterwards.
