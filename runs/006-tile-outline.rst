006 Tile at the 62% outline
===========================

Layout and sign-off from commit 4c29831 (RTL of 1ee114f), 8 threads. The
tile flow took about four minutes from the floorplan to GDS and views, and
the whole sign-off seven.

What the run decided
--------------------

- Utilization is a floor. The specification asks for 62% for die cost, and
  the outline goal of the specification's limits caps the die at
  3,240 um^2. The own utilization check used to pass anything within two
  points of 62%, so the 61.5% layout of run 004 passed. It now fails below
  62.0%, and it failed that layout::

    FAIL utilization 61.53% (15278 cells and taps, 1941.1 um2 over a core
    of 3154.9 um2), at least 62.0%

- Core. The width must stay a multiple of the top's 0.432 um grid less the
  ring of eight sites, so the next width down from 39.744 um is 39.312 um.
  At 1:2 that gives 292 rows (78.84 um, 1:2 within 0.3%) and 62.7%. The
  next width (38.88 um) would need 64%.
- Congestion. The known risk is the base, correction and amplitude
  multipliers under the SLVT cap. Global routing after the clock tree
  started from 299 tracks over and cleared them in its own passes, and the
  repair on the global routes left none. The tightest area moved from the
  base band (run 004) to lane 3's multipliers and is lower than before:

  ============================== ========================== ==========================
  global route after the tree    run 004                    run 006
  ============================== ========================== ==========================
  tightest area (um)             (22.8, 36.5)-(25.1, 38.8)  (34.2, 30.8)-(36.5, 33.1)
  fill of that area              108%                       104%
  die above 100%                 1.5%                       0.8%
  overflow after repair          1 track, vertical          0
  detailed route violations      0                          0
  ============================== ========================== ==========================

- Paths. The worst setup path of run 004 ran from the tile index lookup
  into ``u_base.base_3[24]``. It now runs from ``u_base.base[3]`` through
  lane 2's offset adder into ``u_lane_2.folded[11]``. SLVT stayed at 0%
  and the slack rose by 11 ps, since the smaller core shortens the base
  band's wires into the lanes.

Figures
-------

============================== ===================== =====================
figure                         run 004 (1ee114f)     run 006 (4c29831)
============================== ===================== =====================
core                           39.744 x 79.38 um     39.312 x 78.84 um
die                            40.608 x 80.46 um     40.176 x 79.92 um
die area (goal 3,240 um^2)     3,267.3 um^2          3,210.9 um^2
utilization (at least 62.0%)   61.53%                62.69%
cells and taps                 15,278                15,277
setup slack at SS              +32.1 ps              +42.9 ps
hold slack (worst corner)      +13.2 ps              +13.6 ps
SLVT share (limit 28%)         0%                    0%
wire length                    58,085 um             57,679 um
power (TT workload)            7.17 mW               7.17 mW
============================== ===================== =====================

Verdict
-------

The whole sign-off of dds_tile on commit 4c29831 gave SIGNOFF PASS, 27
checks passed, and the goal on die area passed. Some lines (all of them are
in ``006-tile-signoff-pass.txt``)::

    PASS  slack        30 of 30 items passed, 46 s
    PASS  drc          3 of 3 items passed, 176 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS dds_tile: 27 passed; not applicable: lock, frozen, macros,
    antenna, rebuilt, levels, faults

The lock check was not applicable in that run, because it ran in a clean
clone outside the project's own folder tree. The own checks on this layout
passed: utilization 62.69% and SLVT 0.0% of 14,546 cells. The DRC deck
checks a sample of the tile's windows.
