026 Release bars of releases 1.2 and 1.2.1
==========================================

``signoff run signoff/NAME.toml --release --out build/release/NAME`` ran on
each of the six configurations in the clean checkout of run 025, whose only
change to 9d0a977 was the ``runs/signoff.csv`` that run 025 recorded and that
commit 022bd77 holds unchanged.

A script meant to start the six when run 025 ended waited for a line that
begins with ``exit`` in run 025's log. The log's copy of a make recipe
(``exit $status``) matched first, and the script started them at 15:37,
while run 025 was still at the 1,000 MHz grade's own checks.
``dds_tile`` and ``dds_top`` ran on the layouts that run 025 had already
finished and passed, beside run 025's own sign-off of ``dds_top_eco1``, so
two whole sign-offs ran at once for 16 minutes, against the project's
practice; their verdicts do not depend on the load. The other four found
their inputs not yet built and failed at once. Those four ran again after
run 025 had ended, one at a time.

Verdicts
--------

Each run's last line, in the order they ended::

    SIGNOFF PASS dds_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults      (15:37 to 15:41)
    SIGNOFF PASS dds_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults                      (15:41 to 15:57)
    SIGNOFF PASS dds_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults                         (16:53 to 17:06)
    SIGNOFF PASS dds_tile_1250: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults (17:06 to 17:11)
    SIGNOFF PASS dds_top_1250: 30 passed; not applicable: frozen, antenna, rebuilt, faults                 (17:11 to 17:22)
    SIGNOFF PASS dds_top_1250_eco1: 31 passed; not applicable: antenna, rebuilt, faults                    (17:22 to 17:33)

The first attempts of the last four ended ``SIGNOFF FAIL`` within seconds
(``dds_top_1250`` after five minutes), because their layouts and the ECO's
were not yet built; those verdicts do not count, and the runs above do. The
group lines of the six are in ``026-release-pass.txt``.

Release 1.2's four configurations passed the release bars on layouts that
run 025 rebuilt from the files of 9d0a977, whose final DEFs have the hashes
of run 022 (``check-eco1-base``); no file that those four sign-offs read
differs between cd0628f and 9d0a977. ``record`` compared each run's figures
with ``runs/signoff.csv`` of 022bd77 and passed.
