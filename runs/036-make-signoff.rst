036 Make signoff of release 1.5.1
=================================

``make signoff SIGNOFF_FLAGS=--record RUN=036 THREADS=8`` ran in a fresh
clone of ed6fccc, with ``build/`` linked to an empty folder, from 13:24 to
15:20 UTC. CI shared the machine for the first 28 minutes. Between release
1.5's layouts (run 033, commit 997ae37) and ed6fccc only documents, run
records, ``signoff/pending`` and the proofs of the stage 2 compare mutants
changed, so the run was to repeat run 033's layouts.

Result
------

The run ended ``117 passed, 1 failed``, exit status 2. The failed step was
``signoff-top@1250``. The sign-off's mutant check stopped on the command's
own error when it started one bench run::

    ERROR mutants      0 of 1 items passed, 213 s
            error run: the bench did not start: prlimit: failed to execute .../dds_top_1250/signoff/mutants/bench0/test=race,error_mute_race,seed=5,14,reg_phase_ns=1.3,revision=00000400.sh: Text file busy
    SIGNOFF FAIL dds_top_1250 (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, faults, record

This is the start-up race that stopped the 1,250 MHz tile's mutant check
in run 032. The kernel gives "Text file busy" when a file that is still
open for writing is executed, so the command appears to start a bench's
script before every handle on it is closed. Every other check of the four
configurations passed, and so did the top's own checks in that step (flat
timing, skew, IR, channels).

The step was run again in the same checkout, on the same layouts, with
``make signoff-top GRADE=1250 SIGNOFF_FLAGS=--record RUN=036`` from 15:21
to 15:44. No layout stage ran again, and the sign-off passed::

    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS dds_top_1250: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The group lines of the four passing sign-offs are in
``036-signoff-pass.txt`` (the 1,250 MHz top's from the second attempt). The
mutant figures are those of run 033: tile 30 of 30 and 18 of 20 at both
grades, top 29 of 30 and 20 of 20.

The proofs of the stage 2 compare mutants passed as steps of the run, all
eight on smtbmc with z3, in 10, 19, 54, 0, 18, 0, 14 and 10 s (the order of
run 035), 131 s for the target, and their fault in 5 s. The fault target
rebuilds the proof folder, so those times survive in the run's log and not
in ``results.txt``.

Against run 033
---------------

The layouts repeat run 033's:

- ``runs/signoff.csv`` as the run wrote it, after both attempts, is equal
  to run 033's to the last digit in all 87 rows, so the clone stayed clean
  at ed6fccc.
- Each level's and grade's final DEF, netlists and SPEF have the sha256
  of run 033's, and so do 27 of the 29 files of each grade's hand-off
  manifest (LEF, Liberty, SDCs, netlists, SPEF, flat timing reports and
  lane-alignment results), all but the two GDS.
- The GDS files have run 033's size, and KLayout's layout compare finds the
  same geometry. They differ in 876 to 1,962 bytes, the date stamps of the
  library and structure records.

So every figure of run 033 stands for release 1.5.1, among them power
(114.58 and 151.97 mW), setup at SS (tile +40.5 and +33.7 ps, top +113.8
and +23.0 ps) and hold at FF (tile +6.6 and +7.4 ps, top +7.9 and
+7.7 ps).

CI
--

``.ci/run`` with an empty HOME and THREADS=4 in a fresh clone of ed6fccc
ended ``39 passed, 0 failed`` in 28 minutes, beside this run.

Not checked
-----------

- The race was not reproduced on purpose, and its cause is read from the
  message alone. No 'tool:' row was opened, because the check passed when
  run again and a row under which nothing fails must be removed.
- The DRC deck ran on the same sample of windows as in run 033.
