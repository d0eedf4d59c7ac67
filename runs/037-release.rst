037 Release bars of release 1.5.1
=================================

``signoff run signoff/NAME.toml --release`` ran on each of the four
configurations in the clean checkout of run 036, at ed6fccc with run 036's
layouts and an unchanged ``runs/signoff.csv``, one at a time, each with its
own ``--out``, from 15:44 to 16:19 UTC. A script started each after the one
before it had exited with status 0.

Verdicts
--------

Each run's last line, in the order they ran::

    SIGNOFF PASS dds_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS dds_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS dds_tile_1250: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS dds_top_1250: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``record`` compared each run's main figures with ``runs/signoff.csv``
(15, 17, 15 and 17 items passed), and the mutant checks passed at every
configuration. The group lines are in ``037-release-pass.txt``. Release
1.5.1 is ed6fccc.

Not checked
-----------

- The DRC deck ran on the same sample of windows as in runs 033 and 036.
