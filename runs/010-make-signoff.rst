010 make signoff from a clean checkout
======================================

A fresh clone of commit 89d8718, with ``build/`` a link to a new, empty
folder outside the checkout, ran ``make signoff SIGNOFF_FLAGS=--record
RUN=010`` once at 8 threads (``THREADS=8``). It built both levels from the
RTL to GDS with their ECO stages, ran the whole sign-off of each, every own
check, every own check once on a bad input, and the hand-off views. It took
45.9 minutes and ended ``26 passed, 0 failed``. The only file of the
checkout that changed was ``runs/signoff.csv``, which ``--record`` wrote,
so the hand-off manifest names the commit as ``89d8718...-dirty``. That file
was committed unchanged as 72fee30, which is otherwise the same tree.

The final DEF of each level has the same SHA-256 as the one that the DRC
draws below read, which were made from commit 61b1041 with the same layout
scripts.

Steps
-----

============================ ======= ===========================================
step                         seconds result
============================ ======= ===========================================
signoff-tile                 347     synthesis to GDS and views, SIGNOFF PASS,
                                     27 checks; utilization and SLVT pass
signoff-top                  1669    synthesis to GDS, SIGNOFF PASS, 29 checks;
                                     bump list, flat timing, skew, IR, channels
utilization-tile             2       62.69%, at least 62.0%
vt-share-tile                1       SLVT 0.0% of 14,546 cells
equiv-tile                   22      EQUIVALENT (exit 0)
equiv-top                    12      EQUIVALENT (exit 0), 16 tiles as boxes
scan-shift-tile              3       4 chains, 1,593 flops, 396 to 399 long
scan-shift-top               10      73 chains, 31,197 flops, 254 to 682 long
reset-x-tile                 3       RTL and final netlist, 0 unknown outputs
reset-x-top                  10      RTL and final netlists, 0 unknown outputs
flat-timing                  25      0 failures at SS and FF
skew-tiles                   427     11.9, 10.7 and 10.6 ps at SS, TT and FF
ir-levels                    1       0 failures
check-channels-top           2       0 problems
11 fault runs                190     each check failed on its bad input
handoff                      30      views check, lane alignment, 25 files
============================ ======= ===========================================

The fault runs were ``equiv-top-fault``, ``scan-shift-tile-fault``,
``reset-x-tile-fault``, ``reset-x-top-fault``, ``flat-timing-fault``,
``skew-tiles-fault``, ``ir-levels-fault``, ``check-channels-top-fault``,
``check-views-fault``, ``lane-alignment-fault`` and ``bump-sources-fault``.
``make ci`` passed on the same commit from a clean clone with an empty HOME
at 4 threads (``10 passed, 0 failed``).

Verdicts
--------

Some lines of the two sign-off runs (all of them are in
``010-signoff-pass.txt``)::

    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS dds_tile: 27 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, faults, record
    PASS  ir           2 of 2 items passed, 464 s
    PASS  drc          3 of 3 items passed, 1003 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS dds_top: 29 passed; not applicable: frozen, antenna,
    rebuilt, faults, record

The lock check ran and passed at both levels. The record check was not
applicable, because the run wrote the figures.

Figures against run 005
-----------------------

==================================== ======================== ========================
figure                               runs 004 and 005         run 010
==================================== ======================== ========================
tile die (goal 3,240 um^2)           3,267.3 um^2             3,210.9 um^2
tile utilization (at least 62.0%)    61.53%                   62.69%
tile setup at SS                     +32.1 ps                 +42.9 ps
tile hold, worst corner              +13.2 ps                 +13.6 ps
tile IR drop VDD, VSS (0.5%)         0.30%, 0.29%             0.32%, 0.33%
top die (goal 80,400 um^2)           80,532.9 um^2            79,378.7 um^2
top die                              727.488 x 110.7 um       720.576 x 110.16 um
top cells in the layout              30,944                   28,381
top setup at SS                      +84.0 ps                 +84.1 ps
top hold, worst corner               +7.9 ps                  +4.0 ps (FF)
global-route overflow at the top     2 tracks                 0
DRC and router violations            0, 0                     0, 0
power at the TT workload             126.0 mW                 125.3 mW
top IR drop VDD, VSS (2.5%)          1.34%, 1.48%             1.40%, 1.32%
IR of both levels (3%)               1.64%, 1.77%             1.73%, 1.65%
skew between tiles, SS, TT, FF       29.9, 24.6, 22.3 ps      11.9, 10.7, 10.6 ps
flat broadcast, SS setup and hold    +596 ps, +132 ps         +621 ps, +128 ps
flat broadcast, FF setup and hold    +790 ps, +53 ps          +800 ps, +54 ps
SLVT share, tile and top             0%, 0%                   0%, 0%
trigger latency, throughput          17 cycles, 64            17 cycles, 64
==================================== ======================== ========================

- The top's worst hold is now 4.0 ps at FF, on ``reg_wdata[0]`` into the
  register port's hold register. It was 7.9 ps. The margin is small, so an
  ECO that moves the register port's input buffers must look at it.
- The flat report now runs in the router (run 009). Its worst path inside
  a tile reads +42.9 ps, as the tile alone does.

Views
-----

``make check-views`` passed at both levels. For the tile it read::

    build/dds_tile/views/dds_tile.views.sdc is constraints/dds_tile.func.sdc
      less its 1 set_driving_cell line(s)
    PASS dds_tile: views SDC without driving cells
    build/dds_tile/views/views_TT.log read 15 Liberty files, 15 of them TT
    build/dds_tile/views/views_FF.log read 15 Liberty files, 15 of them FF
    PASS dds_tile: one corner loaded in each views session
    276 delay tables compared, 276 of them SS > TT > FF
    outline: LEF SIZE 40.176 x 79.92 um, GDS boundary on layer 235/0 the
      same, every shape inside
    pins: 245 LEF pins with 273 rectangles, 273 GDS pin shapes and 245
      labels, compared rectangle by rectangle
    PASS dds_tile: LEF pins, outline and obstructions against the GDS

The top's views passed the same checks with 16 libraries a corner (its
tile's view among them), 1,308 pins and M1 to M9 compared. Cut layers are
not compared.

Lane alignment
--------------

The alignment run printed 448 results, 7 events by 64 lanes, and every
lane first changed on the sample that the model gives::

    PASS lane alignment: 448 results, 7 events by 64 lanes, 0 problems

``010-lane-alignment.txt`` is the results file of ``make lane-alignment``
from this run, unchanged. ``010-flat-timing-SS.txt`` and
``010-flat-timing-FF.txt`` are the flat timing reports, unchanged.

DRC windows
-----------

The DRC deck checks a sample of each die's 10 um windows. Draws with
``--seed`` (``--only drc``, each with its own ``--out``) were run on the
same layouts. Windows were told apart by their content, since each draw
writes every window it checks as a GDS file.

====== ============================= ====================== ===============
level  draws                         windows in each draw   windows in all
====== ============================= ====================== ===============
tile   default, seeds 2, 3 and 4     36 of 40               40 of 40
top    default, seeds 2 to 6         176 of 876             366 of 876
====== ============================= ====================== ===============

Every draw passed. At the top 510 windows were not checked, because a draw
took 9 to 37 minutes here.

Not checked
-----------

- The sign-off's rtl check of the tile rests 371 of its 4,843 compare
  points on 20,000 random cycles rather than a proof. The equivalence tool
  proves the same netlist equal to the RTL in full.
- The DRC deck samples windows, and the kit has no antenna rules.
- The three SPEF files of each level are one extraction, because the kit
  has one set of extraction rules.
