039 Release bars of release 1.6
===============================

``signoff run signoff/NAME.toml --release`` ran on each of the four
configurations in the clean checkout of run 038, one at a time, each with
its own ``--out``, from 00:40 to 01:40 UTC on 28 December. A script started
each after the one before it had exited with status 0. The checkout was
moved from 1674065 to e91b21c first, which adds this release's documents,
run 038's records, its recorded figures in ``runs/signoff.csv`` and
``signoff/pending``'s cell rows. No layout stage reads any of them, so the
layouts are run 038's.

Verdicts
--------

Each run's last line, in the order they ran::

    SIGNOFF PASS dds_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS dds_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS dds_tile_1250: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS dds_top_1250: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``record`` compared each run's main figures with ``runs/signoff.csv``
(15, 17, 15 and 17 items passed), and the mutant checks passed at every
configuration. The group lines are in ``039-release-pass.txt``. Release
1.6 is e91b21c.

CI
--

``.ci/run`` with an empty HOME and THREADS=4 in a fresh clone of e91b21c
ended ``39 passed, 0 failed`` in 36 minutes, beside this run.

Not checked
-----------

- The DRC deck ran on the same sample of windows as in runs 033 and 038.
