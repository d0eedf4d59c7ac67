011 Release bars for 1.0
========================

``signoff run --release`` ran at both levels on the layouts of run 010, in
the same clean checkout, moved to commit 72fee30 (89d8718 with the figures
that run 010 recorded). Each run had its own ``--out``, so the sign-off
folders of run 010, which the flat checks read, stayed as they were. The
tile took about 5 minutes and the top about 16, side by side.

Both gave SIGNOFF PASS with nothing open. The record check now compared
each level's figures with those of run 010 and passed. Some lines (all of
them are in ``011-release-pass.txt``)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS dds_tile: 28 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, faults

    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 924 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dds_top: 30 passed; not applicable: frozen, antenna,
    rebuilt, faults

Not applicable at both levels: ``frozen`` (no ECO configuration freezes a
design), ``antenna`` (the kit has no antenna rules), ``rebuilt`` (no view
is committed) and ``faults`` (the project lists no fault of its own for the
sign-off to plant). The DRC draws of the release runs are the default
draws of run 010. The further draws and the windows that they covered are
in the record of run 010.
