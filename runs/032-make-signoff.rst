032 Release 1.5: first make signoff, stopped on two layout misses
=================================================================

A fresh clone of commit 158b17a in ``/work/clean032``, with ``build/`` a
link to a new, empty folder, ran ``make signoff SIGNOFF_FLAGS=--record
RUN=032`` at 8 threads. Its steps up to the last one ended "112 passed, 3
failed"; the last, ``equiv-rtl-base-fault``, was stopped once run 033 had
been started, so the run has no exit status.

Both 1,000 MHz sign-offs passed::

    SIGNOFF PASS dds_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dds_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The three failures:

- ``signoff-tile@1250``: the mutant check did not start one bench run,
  with the sign-off command's own message "prlimit: failed to execute
  .../bench0/test=random,seed=2.sh: Text file busy". Every other group of
  the tile passed (26 of 27). The check passed at 1,000 MHz in this run
  and at both grades in run 033, on the same tile layouts, so this is
  counted as a start-up race of the command and not as a miss of the
  design.
- ``signoff-top@1250``: DRC found two markers of V0.M1.AUX.3, "V0 must
  exactly be the same width as M1 along the direction perpendicular to
  the M1 length", at (395.97, 95.72) and (421.71, 103.54), in the 176 of
  876 windows that the deck ran; ``levels`` failed with the tile's report.
  The top's route and ECO stages let the router start on M1 (325 um of M1
  wire at 1,000 MHz), which widens a cell's M1 beside its V0 cut. The tile,
  the spare trial and the metal-only stage already routed from M2. From
  commit 997ae37 the top's route and ECO stages do too, and both grades
  then routed with no M1 wire and passed sign-off's timing and DRC groups
  on the working tree (1,000 MHz setup +113.8 ps, hold +7.9 ps; 1,250 MHz
  +23.0 ps, +7.7 ps at SS and FF).
- ``function-tile-bits-fault@1250``: the run list was piped into ``head
  -1``, and the reader of the configuration stopped on the broken pipe.
  It now reads the list from a file (038029b); the target then failed its
  bench as it must.

The 1,000 MHz figures of this run, whose layouts run 033 did not keep:
power 114.61 mW (tile 6.666 mW), top setup +101.8 ps at SS and hold
+7.0 ps at FF, tile +40.5 and +6.6 ps. ``equiv-rtl-base`` passed in 293 s.
