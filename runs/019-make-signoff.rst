019 make signoff of both speed grades for release 1.1
=====================================================

A fresh clone of commit f38a4ff, with ``build/`` a link to a new, empty
folder outside the checkout, ran ``make signoff SIGNOFF_FLAGS=--record
RUN=019`` once at 8 threads (``THREADS=8``), pinned to 8 of the machine's
15 cores. It built both levels of both grades from the RTL to GDS with
their ECO stages, ran the whole sign-off of all four configurations, every
own check at both grades, every own check once on a bad input at both
grades, each grade's hand-off, and the outline compare between the grades.
It took 84.2 minutes and ended ``66 passed, 0 failed``. The only file of the
checkout that changed was ``runs/signoff.csv``, which ``--record`` wrote; it
was committed unchanged as 0403618, so the manifests of this run name the
commit as ``f38a4ff...-dirty``. ``make handoff`` ran again on 0403618 for
run 020.

The final DEF of the 1,000 MHz tile has the SHA-256 of releases 1.0 and
1.0.1 (``c93bdfe8...``). The 1,000 MHz top was laid out again, because the
layout flow changed (the ``scan_en`` bound, the routability gate and the
ECO's walled-pin repair, commit 5a3de9e) and the reset delay added four
flops (run 018); its final DEF is ``41439431...``.

Steps
-----

============================ ========= ========= ==================================
step                         1,000 MHz 1,250 MHz result
                             seconds   seconds
============================ ========= ========= ==================================
signoff-tile                 304       302       synthesis to GDS and views,
                                                 SIGNOFF PASS, 27 checks
signoff-top                  1562      1542      synthesis to GDS, SIGNOFF PASS,
                                                 29 checks
utilization-tile             0         1         62.69%; 65.78%
vt-share-tile                1         0         SLVT 0.0% of 14,546; of 15,460
equiv-tile                   9         12        proved equivalent to the RTL
equiv-top                    6         5         proved equivalent, tiles as boxes
scan-shift-tile              1         2         4 chains, 1,593 flops
scan-shift-top               6         6         73 chains, 31,201 flops
reset-x-tile                 1         1         0 unknown outputs
reset-x-top                  5         5         0 unknown outputs
reset-order                  5         6         0 of 1,000 reads wrong at 1.0 and
                                                 0.8 ns
flat-timing                  10        11        0 failures at SS and FF
skew-tiles                   363       420       at most 10.6 ps; 9.8 ps
ir-levels                    0         0         0 failures
check-channels-top           2         3         0 problems
function-bc-pipe             0         0         BC PIPE PASS
ramp-counters                8         9         RAMP COUNTERS PASS
14 fault runs                171       177       each check failed on its bad input
handoff                      51        44        views, written SDCs, lane
                                                 alignment, manifest
check-grade-outline          1                   0 differences at both levels
check-grade-outline-fault    0                   a moved pin and a moved row found
============================ ========= ========= ==================================

The fault runs at each grade were ``equiv-top-fault``,
``scan-shift-tile-fault``, ``reset-x-tile-fault``, ``reset-x-top-fault``,
``flat-timing-fault``, ``skew-tiles-fault``, ``ir-levels-fault``,
``check-channels-top-fault``, ``check-views-fault``,
``lane-alignment-fault``, ``bump-sources-fault``,
``function-bc-pipe-fault``, ``ramp-counters-fault`` and
``reset-order-fault``, and ``check-grade-outline-fault`` once.

Verdicts
--------

The group lines and verdicts of the four sign-off runs are in
``019-signoff-pass.txt``. The last lines::

    SIGNOFF PASS dds_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dds_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS dds_tile_1250: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dds_top_1250: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``record`` is not applicable in a recorded run, which writes the figures
and compares none. Run 020 compared them.

Figures
-------

From each configuration's ``report.json`` and the own checks' output of
this run. Slacks are of the ``func`` mode; the ``shift`` mode passed at
every corner with more.

====================================== ==================== ====================
figure                                 1,000 MHz            1,250 MHz
====================================== ==================== ====================
``clk`` period, setup uncertainty      1.0 ns, 30 ps        0.8 ns, 24 ps
tile setup SS, TT, FF (ps)             +42.9, +313.2,       +37.2, +114.2,
                                       +340.4               +144.6
tile hold SS, TT, FF (ps)              +37.9, +22.9, +13.6  +38.3, +23.2, +12.4
top setup SS, TT, FF (ps)              +80.8, +213.1,       +21.9, +80.6,
                                       +265.4               +109.9
top hold SS, TT, FF (ps)               +33.6, +18.8, +10.3  +32.6, +17.7, +9.9
tile worst setup path (SS)             ``u_base.base[3]``   ``index_in[2]`` to
                                       to                   ``u_base.index_rate
                                       ``u_lane_2.folded    [40]``
                                       [11]``
top worst setup path (SS)              ``u_accum.rate[12]`` ``sync_in`` to
                                       to ``u_accum.phase   ``u_ramp_ctrl.sync_
                                       [40]``               sample`` (port
                                                            budget)
top phase and frequency loops (SS)     +80.8, +93.5 ps      +67.5, +86.0 ps
tile utilization                       62.69%               65.78%
tile cells placed, synthesized         14,546, 12,862       15,460, 13,890
tile cell area                         1,921.8 um^2         2,017.5 um^2
top's own cells placed, synthesized    27,704, 14,996       31,710, 15,052
SLVT share, tile and top               0%, 0%               0%, 0%
tile clock latency, skew (SS)          159.4 ps, 5.2 ps     161.6 ps, 4.6 ps
top clock latency, skew (SS)           395.3 ps, 30.1 ps    390.4 ps, 31.4 ps
skew across the tiles SS, TT, FF       10.6, 10.0, 10.4 ps  9.8, 8.5, 8.3 ps
IR drop tile VDD, VSS                  0.324%, 0.325%       0.295%, 0.322%
IR drop top VDD, VSS                   1.397%, 1.325%       1.817%, 1.725%
IR drop summed VDD, VSS                1.720%, 1.650%       2.112%, 2.046%
channels between tiles                 4.32 um, 0 problems  4.32 um, 0 problems
flat broadcast SS setup, hold          +599.8, +122.9 ps    +418.5, +126.5 ps
flat broadcast FF setup, hold          +787.0, +48.7 ps     +598.9, +50.3 ps
trigger latency, every lane            17 cycles (17 ns)    17 cycles (13.6 ns)
samples a cycle                        64                   64
lane alignment                         448 of 448           448 of 448
power at the TT workload, macro        125.1 mW             162.8 mW
of it in the 16 tiles                  114.7 mW             148.3 mW
one tile                               7.17 mW              9.27 mW
cells of the whole macro, placed       260,440              279,070
====================================== ==================== ====================

The flat rows are the worst of the 96 groups (16 tiles by phase, frequency,
rate, amplitude, mute and phase reset) in ``019-flat-timing-SS.txt``,
``019-flat-timing-FF.txt`` and the ``-1250-`` files; each file also lists
the worst paths of the flat design. The macro's cell count is 16 times
the tile's and the top's own, placed, taps aside.

Power
-----

At 1,250 MHz a tile draws 9.27 mW against 7.17 mW, 1.29 times as much.
The clock accounts for 1.25 times. The rest comes from the wider carry
networks that synthesis builds for 0.8 ns (run 017) and from the repair
buffers: 6.3% more cells placed and 5.0% more cell area. Per cycle a tile
takes 7.41 pJ against 7.17 pJ, and the macro 130.3 pJ against 125.1 pJ.
Leakage is 8.2 uW a tile against 6.8 uW.

Outline and pins
----------------

``check-grade-outline`` compared each level's LEF and final DEF between the
grades::

    LEF compare dds_tile: 0 differences in 245 pins
    floorplan compare dds_tile: 0 differences in the die and 292 rows
    LEF compare dds_top: 0 differences in 1308 pins
    floorplan compare dds_top: 0 differences in the die and 700 rows

It compares the size, every pin's name, direction, layer and shapes, the
die, core and every row. It does not compare the obstructions (``OBS not
compared: 10 shapes on 10 layers`` in the tile's LEF, 13 in the top's),
which cover every routed layer over the whole die at both grades. Its
fault run moves ``bc_mute`` by 0.048 um in the 1,250 MHz tile's LEF and
row ``ROW_7`` in its DEF, and must see both.

Equivalence with release 1.0.1
------------------------------

The tile's RTL is the same file for file as in release 1.0.1, so its
registers are the same, and each grade's final tile netlist was proved
equal to the tile RTL of 5c8eef7, read from the history
(``make equiv-release-tile``, commit ea6e841, on this run's netlists): the
equivalence job proved both netlists equivalent and exited 0. Its fault run
swapped the mute flop's data and scan inputs, and the job found them not
equivalent (exit 1) at both grades, as the fault run requires. The target came after this
run's commit, so it ran on copies of the run's netlists, not inside
``make signoff``; from ea6e841 on, ``make signoff`` runs it at both grades.
The top's registers are not the same as in 1.0.1 (the four new delay
flops of ``rst_sync``), so no proof against 1.0.1 was run at the top; the
top's benches at both periods, ``reset-order`` and ``equiv-top`` against
the current RTL stand in.

Review findings
---------------

- S1, the core reset's order: ``reset-order`` passed at 1.0 and 0.8 ns at
  both grades and its fault run failed with the 16-cycle delay; the top
  bench's reset runs passed at 0.8 ns in ``dds_top_1250``'s bench check.
  The layout's clock arrivals at SS are 390 ps for ``clk`` and 134 ps for
  ``reg_clk`` at the 1,250 MHz top, and the constraints hold each reset
  pin's path to its synchronizer within one ``clk`` period. Of the 1.8 ns
  margin of run 018 that bound leaves 1.0 ns, and the later ``clk`` tree
  (256 ps after ``reg_clk``'s) delays the core's copy, which adds to it.
  This comes from the constraints and the sign-off's arrival figures, not
  from a timed path between the two copies.
- S2, the top's loops: with no SLVT and no change of their place, the
  phase loop closes with +67.5 ps and the frequency loop with +86.0 ps at
  SS, 0.8 ns. The 1,250 MHz top's worst setup path is now the
  ``sync_in`` port budget (+21.9 ps).

Not run
-------

- No DRC draws beyond the sign-off's default ones were made in this run
  on the new layouts (both 1,250 MHz levels and the 1,000 MHz top); run
  021 made them afterwards.
- The four-state reset bench fixes ``clk`` at 1.0 ns, so at 1,250 MHz it
  ran on that grade's netlists at the 1.0 ns period, without cell delays.
