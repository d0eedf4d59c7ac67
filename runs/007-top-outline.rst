007 Top at the new tile outline
===============================

The top was floorplanned again from the tile of run 006 (die 40.176 x
79.92 um). The channels, end rows, strips and margins stayed as they were,
so the die went from 727.488 x 110.7 um to 720.576 x 110.16 um, against a
goal of 80,400 um^2 at most. Flow trials ran from the floorplan to detailed
routing in copies of the project with 4 threads each, about three minutes
a trial. The layout that was kept is that of commit b1c8d08.

Overflow in the strip
---------------------

Run 005 went into detailed routing with 2 tracks of global-route overflow
left by the repair's incremental route, and detailed routing then ended
clean. The new outline gave the same picture, with 3 gcell edges over
after the repair: the router reported 3 gcell edges over their adjusted
capacity by 3 tracks in all, each with free tracks left.

- Where. Every edge left over lay in the strip between x = 364 and
  392 um and y = 87 and 104 um, just east of the centre, where the
  accumulators, the profile bank's read-out and stage A meet. The
  congestion reports put them all on horizontal edges. Cell density there
  was at most 53% in 10 x 4.32 um bins, so the cells were not packed.
- Why. Most of those edges lie in the columns of the M7 straps (centres at
  365.1, 375.9, 381.3 and 392.1 um). Their capacity was 15 to 19 tracks,
  against 20 to 22 for their neighbours. The grid drops a stack of vias
  from each M7 strap to every rail of its net, and the M4 and M6 pads of
  those stacks sat off the routing tracks, so each pad took two tracks.
- Fix. The stacks now keep their M3 to M6 pads on the tracks
  (``add_pdn_connect -ongrid`` in ``flow/top/grid.tcl``). Placement is
  routability-driven, and the route stage stops if any edge is over
  capacity after the repair, so detailed routing starts from none.

The trials that led there, each from the same netlist:

============================================ ====================== ==========================
change to the new floorplan                  edges after repair     outcome
============================================ ====================== ==========================
none                                         3                      stopped by the check
full global route again after the repair     10                     worse, dropped
strip 4 rows taller (25.92 um)               1 (bank band)          area, dropped
layer adjustment 0.10 on M3 to M7            2                      dropped
strip taller and adjustment 0.10             1                      dropped
bank band 18 rows, strip taller              2                      dropped
the same and adjustment 0.10                 3                      dropped
the same and adjustment 0.05 on M4 and M6    2                      dropped
adjustment 0.05 on M4 and M6 only            1                      dropped
M7 straps at twice the pitch                 5                      worse, dropped
pads of the stacks on the tracks             0                      kept
============================================ ====================== ==========================

With the pads on the tracks the first global route after the tree had no
edge over, the repair's incremental route cleared what it had made, and
detailed routing ended with no violation. The area, the utilization of the
strip and the strap pitch are those of run 005.
