004 Tile signed off
===================

Commit 1ee114f, the layout of run 003 (the tile's RTL and flow did not
change since), 6 threads. The whole sign-off of dds_tile gave SIGNOFF PASS:
27 checks passed and 7 had nothing to judge. The record check compared the
figures with ``runs/signoff.csv`` and found them within 2%.

The verdict lines of the run are kept beside this record in
``004-tile-signoff-pass.txt``.

==================== ============
figure               value
==================== ============
setup slack at SS    +32.1 ps
hold slack           +13.2 ps
cell area            1,919.7 um^2
core area            3,154.9 um^2
power (TT workload)  7.17 mW
timed endpoints      6,510
==================== ============

The top's ``[[macro]]`` for dds_tile names this run's report, so the top's
levels check finds a passing run on the same GDS.
