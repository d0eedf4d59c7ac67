002 First placement of both levels
==================================

Commit db75d1e, 8 threads, SS corner with 5% derates, scan flops and the
tile's clock gate in, ideal clocks. The top was placed on an earlier draft
of the control RTL with the tile's views written from its placement.

Control strip height
--------------------

The plan's 14 um strip came from the broadcast's wire count. Global routing
disagreed: the cut above each group carries the trunk, the bank fan-out
into the tiles, and the control logic's own wires.

============ ==================== =============
strip height overflow (tracks)    tightest area
============ ==================== =============
14.04 um     2,854                103%
18.36 um     53                   93%
21.6 um      50                   95%
24.84 um     4                    89%
============ ==================== =============

We took 21.6 um, and fenced stage A at the centre. Without that fence it
drifted 87 um east and the trunk to bank 0 missed timing. The control units
are not fenced: in this placer a region keeps every other cell out, and a
control fence emptied the strip's centre and overflowed.

Figures
-------

========================= ============ ==============
figure                    dds_tile     dds_top
========================= ============ ==============
cells after synthesis     12,862       15,043
registers                 1,593        5,709
cells after placement     13,103       21,138
die                       41.9 x 83.2  748.2 x 110.2
setup WNS / TNS at SS     +45.4 / 0 ps +49.6 / 0 ps
global-route overflow     0            50 tracks
SLVT share                0%           0%
========================= ============ ==============

The top's placement needed one setup repair pass. Without it the trunk and
the accumulators were at -14 to -114 ps.

Not done in this run: clock tree, hold, detailed routing, flat timing. The
50 tracks of overflow at the top are open.
