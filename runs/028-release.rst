028 Release bars of release 1.3
===============================

``signoff run signoff/NAME.toml --release --out build/release/NAME`` ran on
each of the four configurations in the clean checkout of run 027, one at a
time, from 21:19 to 21:51. A script started them after run 027's exit
status (a file that the run wrote when ``make`` returned) showed 0. Before
them the checkout was brought from db0068e to f98b8c3, which adds
``make power-units`` and no file that the sign-off reads, and its
``runs/signoff.csv`` was the one that run 027 recorded and that commit
656eb33 holds unchanged. No file that these sign-offs read differs between
the checkout and 656eb33.

Verdicts
--------

Each run's last line, in the order they ran::

    SIGNOFF PASS dds_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS dds_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS dds_tile_1250: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS dds_top_1250: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The group lines of the four are in ``028-release-pass.txt``. ``record``
compared each run's main figures with those of run 027 in
``runs/signoff.csv`` and found them within its 2%, so release 1.3 is
656eb33.

Not checked
-----------

- The DRC deck ran on the same sample of windows as in run 027.
