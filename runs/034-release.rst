034 Release bars of release 1.5
===============================

``signoff run signoff/NAME.toml --release`` ran on each of the four
configurations in the clean checkout of run 033, one at a time, each with
its own ``--out``, from 11:23 to 11:57 UTC. A script started each after the
one before it had exited with status 0. The checkout stood at 6fb6b18,
with the layouts of run 033 and the ``runs/signoff.csv`` that run 033
recorded. Between run 033's commit 997ae37 and 6fb6b18 only that record
and the recipe of ``function-tile-bits-fault`` in ``flow/bench.mk``
differ; no sign-off reads either file's change.

Verdicts
--------

Each run's last line, in the order they ran::

    SIGNOFF PASS dds_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS dds_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS dds_tile_1250: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS dds_top_1250: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The group lines of the four are in ``034-release-pass.txt``. ``record``
compared each run's main figures with those of run 033 in
``runs/signoff.csv`` and found them within its 2%, so release 1.5 is
6fb6b18.

CI
--

``.ci/run`` with an empty HOME and THREADS=4 in a fresh clone of 038029b,
the last commit with more than documents and run records before the
release, ended ``39 passed, 0 failed`` in 17 minutes, while run 033 shared
the machine. A first attempt that cleared the whole environment, not only
HOME, lost ``$FLOW_HOME`` and failed 30 of 39 steps; it says nothing about
the project.

Not checked
-----------

- The DRC deck ran on the same sample of windows as in run 033.
