020 Release bars for 1.1
========================

``signoff run --release`` ran on all four configurations on the layouts of
run 019, in the same clean checkout, moved to commit 0403618 (the commit
that holds run 019's recorded figures and nothing else that the sign-off
reads). The runs went one after another, each with its own ``--out``
(``build/release/NAME``), so the sign-off folders of run 019, which the flat
checks and the hand-off read, stayed as they were.

============== ======= ==============================================
configuration  seconds verdict
============== ======= ==============================================
dds_tile       310     SIGNOFF PASS, 28 passed
dds_top        1119    SIGNOFF PASS, 30 passed
dds_tile_1250  303     SIGNOFF PASS, 28 passed
dds_top_1250   1165    SIGNOFF PASS, 30 passed
============== ======= ==============================================

Every one passed with nothing open. The record check compared each
configuration's figures with ``runs/signoff.csv`` of that commit and
passed. ``signoff/pending`` holds only the project's own rows on the cell
counts that the locked limits plan, which name no sign-off check; the
release bars ran with them in place. Some lines (all of the group lines are
in ``020-release-pass.txt``)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  drc          3 of 3 items passed, 277 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS dds_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

    PASS  lock         3 of 3 items passed, 0 s
    PASS  drc          3 of 3 items passed, 1113 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dds_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

    PASS  lock         3 of 3 items passed, 0 s
    PASS  drc          3 of 3 items passed, 298 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS dds_tile_1250: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

    PASS  lock         3 of 3 items passed, 0 s
    PASS  drc          3 of 3 items passed, 1160 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dds_top_1250: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Not applicable at every level: ``frozen`` (no ECO configuration freezes a
design), ``antenna`` (the kit has no antenna rules), ``rebuilt`` (no view
is committed) and ``faults`` (the project lists no fault of its own for the
sign-off to plant); at the tiles also ``macros`` and ``levels``. The DRC
draws of the release runs are the sign-off's default draws.

Hand-off
--------

``make handoff RUN=019`` and ``make GRADE=1250 handoff RUN=019`` then ran
in the same checkout at 0403618 and wrote ``build/handoff/`` and
``build/handoff_1250/``, each with its views, written SDCs, flat timing
reports, lane-alignment results and a manifest that names run 019 and the
commit:

================ ===== ==================================================
folder           files checks
================ ===== ==================================================
handoff/         29    views of both levels: SDC without driving cells,
                       one corner a session, LEF against GDS; written
                       SDCs within 0.1 ps of the committed ones at every
                       port; lane alignment 448 of 448 at 1.0 ns
handoff_1250/    29    the same checks, 448 of 448 at 0.8 ns
================ ===== ==================================================

The 29 files that the hand-off step of run 019 had written kept their
SHA-256; only the manifests changed, which now name commit 0403618
without ``-dirty``. The two grades' LEFs are the same file at each
level (tile ``22519ace...``, top ``5eff9c46...``).
