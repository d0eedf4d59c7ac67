016 Release bars for 1.0.1
==========================

``signoff run --release`` ran at both levels on the layouts of run 015, in
the same clean checkout of commit 5c8eef7, side by side. Each run had its
own ``--out``, so the sign-off folders of run 015, which the flat checks
and the hand-off read, stayed as they were. The tile took about 7 minutes
and the top about 18, beside the DRC draws of run 014.

Both gave SIGNOFF PASS with nothing open. The record check compared each
level's figures with ``runs/signoff.csv`` of that commit and passed. Some
lines (all of them are in ``016-release-pass.txt``)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS dds_tile: 28 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, faults

    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 1046 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dds_top: 30 passed; not applicable: frozen, antenna,
    rebuilt, faults

Not applicable at both levels: ``frozen`` (no ECO configuration freezes a
design), ``antenna`` (the kit has no antenna rules), ``rebuilt`` (no view
is committed) and ``faults`` (the project lists no fault of its own for the
sign-off to plant). The DRC draws of the release runs are the default draws
of run 015. The further draws and the windows that they reached are in the
record of run 014.
