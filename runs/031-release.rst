031 Release bars of release 1.4
===============================

``signoff run signoff/NAME.toml --release`` ran on each of the four
configurations in the clean checkout of run 030, one at a time, each with
its own ``--out``, from 03:58 to 04:36. A script started each after the one
before it had exited with status 0. The checkout stood at 281f571, with the
layouts of run 030 (``make gds-top`` at both grades rebuilt nothing) and
the ``runs/signoff.csv`` that run 030 recorded and that commit b863f4f
holds unchanged. Between the checkout and b863f4f only documents, run
records and the reason texts of the two project rows in
``signoff/pending`` differ; the rows' keys are the same.

Verdicts
--------

Each run's last line, in the order they ran::

    SIGNOFF PASS dds_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS dds_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS dds_tile_1250: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS dds_top_1250: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The group lines of the four are in ``031-release-pass.txt``. ``record``
compared each run's main figures with those of run 030 in
``runs/signoff.csv`` and found them within its 2%, so release 1.4 is
b863f4f.

CI
--

``.ci/run`` with an empty HOME and THREADS=4 in a fresh clone of b863f4f
ran beside the release bars and ended ``36 passed, 0 failed``. So did
its run on 24af026, the last commit with more than documents, in 16
minutes. An earlier
CI run on 3780527 had failed ``ci-spares`` on the placed top, which led to
commit 85deba5 (run 030's record).

Not checked
-----------

- The DRC deck ran on the same sample of windows as in run 030.
- The release bars ran while the reruns of run 030's six steps and the CI
  shared the machine; no figure of the bars depends on time.
