001 Table depth from the first tile synthesis
=============================================

Commit 5cda46a (RTL) with a first-cut SDC of its own (1000 ps clock, 30 ps
uncertainty, 200 ps port delays, 4 fF loads), SS libraries, LVT logic and
the RVT clock gate, 4 threads. The table depth was the only change between
the three runs.

===== ====== ===== ===================
depth cells  flops timing at 1000 ps
===== ====== ===== ===================
128   10,358 1,609 met, 4 ps spare
256   11,243 1,597 met, 7 ps spare
512   12,642 1,593 met, 4 ps spare
===== ====== ===== ===================

The plan sets the depth to bring the tile nearest 24,000 cells. Every depth
leaves the tile at about half that, so the depth is 512, the nearest, and
the table was regenerated. Nothing was padded. The accuracy at 512 is 0.829 LSB
peak and 115.7 dBc, inside the specification's limits.

A build for speed at depth 256 reached a 615 ps period with 15,151 cells,
so the stages have room. The area build meets with a few picoseconds at the
synthesis estimate, and the worst stage before repair is the correction
multiply (-58 ps with ideal clocks).

Not checked here: placement, scan and the clock tree, which add cells. The
size check of sign-off is against the locked planned size of 48,000 cells
for the tile, which is twice the estimate in the requirements.
