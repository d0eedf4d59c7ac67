027 make signoff of release 1.3
===============================

A fresh clone of commit db0068e in ``/work/clean027``, with ``build/`` a
link to a new, empty folder, ran ``make signoff SIGNOFF_FLAGS=--record
RUN=027`` once at 8 threads. For each grade it built both levels from the
RTL to GDS, held the tile's final DEF to release 1.2's hash, ran the whole
sign-off of both levels, every own check and its fault run and the grade's
hand-off. The outline compare between the grades and the proof of the top's
RTL against release 1.2.1's came last. It took 82 minutes and ended ``98
passed, 0 failed``. The only file of the checkout that changed was
``runs/signoff.csv``, which ``--record`` wrote and which was committed
unchanged.

``make power-units`` and ``make power-units-fault`` at both grades came in
with commit f98b8c3, after the clone was made. They read only the sign-off
runs' outputs, so they were run afterwards in the same clone, brought to
f98b8c3, on run 027's folders; both passed at both grades.

Verdicts
--------

The group lines of the four sign-offs are in ``027-signoff-pass.txt``. The
last lines::

    SIGNOFF PASS dds_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dds_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS dds_tile_1250: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dds_top_1250: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The tile
--------

``check-tile-base`` found both grades' rebuilt tiles equal to release 1.2's
(``flow/tile_base.sha256``)::

    build/dds_tile/final/dds_tile.def: OK
    build/dds_tile_1250/final/dds_tile.def: OK

The tile's sign-off figures therefore equal those of runs 022 and 025.

The top's RTL against release 1.2.1
-----------------------------------

``equiv-rtl-base`` proved all four jobs, and its fault ended as it must::

    reference netlist against reference RTL: equivalent
    reference netlist against release RTL: equivalent
    release netlist against reference RTL: equivalent
    release netlist against release RTL: equivalent
    reference netlist against fault RTL: not equivalent at u_tile_0.bc_mute

Bench and mutants
-----------------

The sign-off's twelve runs now hold all seventeen tests of releases 1.2 and
1.2.1. The top's mutant check caught 29 of 30 (3 more proved equivalent)
and 20 of 20 control mutants at both grades. The one survivor is the known
stage B bank 0 enable stuck at 1. The two mutants that survived ECO 1's
sign-off were drawn again and caught: ``work_ramp_len[17]`` stuck at 0 by
``test=enable`` at both grades, and the inverted reset term of profile entry
1's clock-gate enable by ``test=random`` (seed 12 at 1,000 MHz, seed 11 at
1,250 MHz).

Figures against release 1.2.1
-----------------------------

The tile columns are unchanged, so only the top and the checks that read
both levels are listed. Release 1.2.1's figures are from run 025.

======================================== ===================== =====================
figure                                   1,000 MHz, 1.2.1/1.3  1,250 MHz, 1.2.1/1.3
======================================== ===================== =====================
top setup SS, TT, FF (ps)                +103.2 / +119.1,      +37.5 / +26.1,
                                         +212.2 / +219.8,      +97.7 / +87.8,
                                         +264.5 / +270.3       +125.4 / +118.5
top hold SS, TT, FF (ps)                 +31.8 / +32.1,        +31.4 / +31.4,
                                         +17.2 / +17.9,        +17.3 / +17.8,
                                         +9.6 / +10.0          +9.2 / +9.3
top worst setup path                     accumulator loop /    sync_in to its
                                         sync_in to its first  first flop, both
                                         flop
skew across the tiles SS, TT, FF (ps)    18.9, 17.3, 16.8 /    22.0, 17.8, 15.3 /
                                         11.0, 9.0, 8.1        22.5, 17.7, 14.7
static drop, both levels, VDD and VSS    1.69%, 1.70% /        2.26%, 2.15% /
                                         1.69%, 1.70%          2.27%, 2.15%
power at the TT workload (mW)            125.7 / 125.6         164.5 / 164.2
top cells placed                         28,700 / 29,574       29,170 / 29,942
spares at the top, clusters              495, 51 / 507, 52     483, 50 / 507, 52
spare reach at the top, worst kind (um)  38.4 / 30.8           32.1 / 36.5
spare trial at the strip's centre        87 spares, 70 nets /  75 spares, 56 nets /
                                         87 spares, 66 nets    99 spares, 70 nets
flat timing SS setup, FF hold (ps)       +640.2, +51.9 /       +402.1, +48.9 /
                                         +606.9, +49.6         +436.1, +46.8
======================================== ===================== =====================

The trace of the skew and the tap balance are in ``027-traces.rst``. At
1,000 MHz the balance took the skew from 18.9 to 11.0 ps at SS. At
1,250 MHz it did not: the groups of tiles still differ by up to 7.8 ps in
the sign-off's extraction (4 ps on the flow's own, where the balance is
made), and the tile's own spread is 10.5 ps, most of it from the tile's
spare flops. At both grades the top's worst setup path is now ``sync_in`` to its
first flop, a port budget timed from the port registers' mean arrival. At
1,250 MHz it keeps 26.1 ps, against 37.5 ps in release 1.2.1 on the same
path; the tap sizes moved the port registers' mean arrival against the
centre branch, on which the flop sits.

The top holds one and two spare clusters more than release 1.2's, from the
cover step on the relaid placement. Every kind is within 40 um of every logic cell
(30.8 and 36.5 um). ``eco-reach`` found ECO 1's plan covered at both
grades: INVx2 4 of 6 and 9 free within 40 um, OAI21x1 3 of 3 and 4, NAND2x1
5 of 6 and 8, the spare flop 1 of 2 and 3. At 1,000 MHz the OAI21x1 kind
has no free spare to spare for a cone at that place.

Power by group and unit
-----------------------

``027-power-*.txt`` are the reports of ``make power-units`` on this run's
sign-off outputs, one for each level and grade. The main lines (mW, TT
workload):

============================================ ============== ==============
figure                                       1,000 MHz      1,250 MHz
============================================ ============== ==============
tile: internal, switching, leakage           4.258, 2.935,  5.615, 3.788,
                                             0.007          0.009
tile: clock, sequential, combinational       0.783, 2.967,  1.007, 3.772,
                                             3.449          4.632
tile: clock tree buffers (share)             0.782 (10.9%)  1.005 (10.7%)
tile: flop clock pins (share)                1.871 (26.0%)  2.357 (25.0%)
tile: coarse table, amplitude                1.206, 0.990   1.490, 1.435
top's own cells                              10.358         13.666
top: clock tree buffers (share of own)       3.107 (30.0%)  3.908 (28.6%)
top: flop clock pins                         4.803          6.020
top: broadcast trunk and stage B banks       4.579          5.794
top: command interface                       0.953          1.177
============================================ ============== ==============

The clock dominates the top's own power: its tree and the flops' clock pins
take 7.9 of 10.4 mW at 1,000 MHz. In the tile they take 2.65 of 7.20 mW,
and the coarse table and the amplitude multipliers are the largest units of
logic.

Not checked
-----------

- The DRC deck ran on 176 of the top's 876 windows, as in every run.
- The release bars were not part of this run (run 028).
