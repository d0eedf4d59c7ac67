025 make signoff of releases 1.2 and 1.2.1
==========================================

A fresh clone of commit 9d0a977 in ``/work/clean025``, with ``build/`` a
link to a new, empty folder, ran ``make signoff SIGNOFF_FLAGS=--record
RUN=025`` once at 8 threads. For each grade it built both levels of release
1.2 from the RTL to GDS, ran their whole sign-off, every own check and its
fault run and the grade's hand-off, then checked the rebuilt DEFs against
the hashes of release 1.2, applied ECO 1 to the top, signed off the ECO's
configuration, ran the patched bench, its fault, the reach fault and the
ECO's hand-off. The outline compare between the grades came last. It took
108 minutes and ended ``102 passed, 0 failed``. The only file of the checkout
that changed was ``runs/signoff.csv``, which ``--record`` wrote and which
was committed unchanged.

Verdicts
--------

The group lines and verdicts of the six sign-offs are in
``025-signoff-pass.txt``. The last lines::

    SIGNOFF PASS dds_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dds_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS dds_top_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS dds_tile_1250: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dds_top_1250: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS dds_top_1250_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

``frozen`` is judged at the ECO tops only, where it found 0 changes in the
base layers, pins, outline and clock tree.

Release 1.2 rebuilt
-------------------

``check-eco1-base`` found the rebuilt final DEFs equal to those of run 022,
whose hashes ``eco/eco1/base.sha256`` holds, at both grades::

    build/dds_tile/final/dds_tile.def: OK
    build/dds_top/final/dds_top.def: OK
    build/dds_tile_1250/final/dds_tile.def: OK
    build/dds_top_1250/final/dds_top.def: OK

The four configurations of 1.2 therefore signed off the layouts of run 022
again, with its figures (run 022's record).

ECO 1
-----

At each grade the cone step found the same three registers, mapped the
cones onto 12 spare gates and took one spare flop on ``clk``; the router's
iterations ended with no violation. ``025-eco1-mapping.txt`` and
``025-eco1-1250-mapping.txt`` list every spare used, every net routed again
(37 and 34), and the slack of the changed registers and the new flop before
and after. The ECO's final DEF equals the one made in the working checkout
before this run (run 023). The worst slack of the whole top did not move:

============================== ================= =================
figure, ps                     1,000 MHz         1,250 MHz
============================== ================= =================
``mute_next`` setup SS         531.8 / 463.0     323.2 / 274.0
``mute_next`` hold FF          43.5 / 40.8       47.9 / 55.3
``core_rdata[8]`` setup SS     303.9 / 190.5     276.1 / 140.5
``core_rdata[8]`` hold FF      42.1 / 56.4       39.8 / 76.6
new flop setup SS, hold FF     283.0, 28.5       193.4, 57.8
============================== ================= =================

Sign-off figures of the ECO tops beside the tops of 1.2 (slacks in ps, of
the ``func`` mode):

==================================== ====================== ======================
figure                               1,000 MHz, ECO (1.2)   1,250 MHz, ECO (1.2)
==================================== ====================== ======================
top setup SS, TT, FF                 +103.2, +212.2, +264.5 +37.5, +97.7, +125.4
                                     (+102.8, +211.9,       (+38.0, +97.7,
                                     +264.2)                +125.4)
top hold SS, TT, FF                  +31.8, +17.2, +9.6     +31.4, +17.3, +9.2
                                     (the same)             (the same)
cells added, removed, moved, resized 0, 0, 0, 0             0, 0, 0, 0
nets routed again (sign-off's count) 36                     33
base layers, pins, outline, tree     0 changes              0 changes
synthesized cells of the reference   15,241 (14,907)        15,108 (15,140)
equivalence with the patched RTL     proved                 proved
mutants killed                       93.3% (96.7%)          93.3% (96.7%)
power at the TT workload             125.7 mW (125.7)       164.5 mW (164.5)
IR drop top VDD, VSS                 1.40%, 1.33% (same)    1.83%, 1.74% (same)
flat broadcast SS setup, hold        +640.2, +130.9 ps      +402.1, +128.6 ps
flat broadcast FF setup, hold        +806.7, +51.9 ps       +593.3, +48.9 ps
lane alignment                       448 of 448             448 of 448
ECO LEF against release 1.2's        0 differences, 1,308   0 differences, 1,308
                                     pins                   pins
==================================== ====================== ======================

The ECO's sign-off counts 36 and 33 nets routed again, where the stage
destroyed the wires of 37 and 34: the METAL bit's spare tie net had no wire.
The mutant check runs the ECO's twelve bench runs, seven of 1.2's and the
five error-mute runs, and two mutants survive there that the full bench of
1.2 kills: ``u_ramp_ctrl.work_ramp_len[17]`` stuck at 0 (both grades) and
the inverted reset term of profile entry 1's clock gate enable (1,000 MHz).
They stay listed; no other choice of the seven runs was tried.

Not run
-------

- No DRC draws beyond the sign-off's default windows.
- The ECO's sign-off runs seven of release 1.2's twelve bench runs beside
  the five error-mute runs (the bench allows twelve); ``eco1-bench`` ran all
  seventeen on the patched design at each grade in this run.
