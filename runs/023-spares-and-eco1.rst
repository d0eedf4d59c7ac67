023 Spares in the layout and ECO 1 on it
========================================

This record gathers what the layouts of release 1.2 and ECO 1 met on the way
to run 022 and after it, in the working checkout at 8 threads. Each step
names the commit that fixed it.

Spare ties and the DRC deck
---------------------------

The first layouts with spares (commit e175a0f) tied every input of a spare
gate to one TIELO net, a dozen inputs a tie. The 1,000 MHz top's sign-off
then failed its DRC on ten markers of one rule, each at a spare AOI21x1::

    FAIL  drc          3 of 4 items passed, 625 s
            fail rule/V0.M1.AUX.3: 10 of 'V0 must exactly be the same width as M1 along the
            direction perpendicular to the M1 length' at (241.89, 98.69) in dds_top, ...

With A1, A2 and B on one net, the router joined them on M1 inside the cell.
Commit a23feef deals the inputs to the cluster's ties in turn, with at least
as many ties as the widest gate has inputs, so no two inputs of one gate
share a net; run 022's DRC passed at every level. The first layouts also
blocked two sites at each cluster row's end with placement blockages, which
kept fill out and left 11 n-wells of the tile with no tap (sign-off LVS);
a well tap at each row end took their place.

Trial at the strip's centre
---------------------------

The trial ties one input of every spare within 60 um of the die's centre to
the output of its nearest logic cell with at most eight loads, and routes
the touched nets again on a copy of the routed top. Routed from M1, as the
top's own route is, the router's iterations left 24 spacing violations on
M5 and its last check reported 3,325 on M1 beside the cells' pins. Routed
from M2, as the tile is, the same 73 spares and 55 nets ended with none
(commit fcdb6bb), and the ECO routes from M2 as well. Run 022 repeated the
trial on the released layouts: 87 spares and 70 nets at 1,000 MHz, 75 and
56 at 1,250 MHz, no violation.

ECO 1 on the layouts of 1.2
---------------------------

The cone step found three changed registers, one of them new, from 16,384
random patterns: ``u_reg_if.ctrl_mute_on_error`` (new),
``u_ramp_ctrl.mute_next`` and ``u_reg_if.core_rdata[8]``, with no output
changed. Joined to the old D nets, the cones need 5 gates and 10 cut points,
which synthesis mapped onto 12 spare cells (4 INVx2, 5 NAND2x1, 3 OAI21x1);
the plain walk back from D needed 20. A second simulation of the mapped
cones against the patched netlist matched in every pattern.

With one NAND2 a cluster (the layouts before commit 53e2000), the reach
check stopped the 1,250 MHz ECO before any change::

    eco reach: NAND2x1_ASAP7_75t_L needs 5, 4 free within 40 um
    eco: 1 spare kinds are short within 40 um of the cone, nothing was changed

Clusters now hold two NAND2 and two NOR2 (commit 53e2000), and the check
finds 10 and 8. The first ECO layout also failed the frozen comparison's
goal ``cells_removed: 1``: the low tie of METAL bit 0 had been left with no
net. The two ties now swap nets (commit fe22349).

Spares that ECO 1 takes, on the layouts of run 022:

============ ==================== ====================
cone cell    1,000 MHz            1,250 MHz
============ ==================== ====================
new flop     ``spare_c26_flop_0`` ``spare_c10_flop_0``
INVx2        c00 inv 0 and 1,     c10 inv 0 and 1,
             c26 inv 0 and 1      c00 inv 0 and 1
NAND2x1      c00 nand2 0 and 1,   c00 nand2 0 and 1,
             c03 nand2 0 and 1,   c10 nand2 0 and 1,
             c02 nand2 1          c02 nand2 1
OAI21x1      c26, c02, c03        c00, c10, c02
nets routed  37                   34
============ ==================== ====================

Slack of the new paths, in ps, from the release's extraction before and the
ECO's after (the new flop has no path before the ECO):

================================= ============== ==============
endpoint                          1,000 MHz      1,250 MHz
================================= ============== ==============
``mute_next`` setup SS            531.8 / 463.0  323.2 / 274.0
``mute_next`` hold FF             43.5 / 40.8    47.9 / 55.3
``core_rdata[8]`` setup SS        303.9 / 190.5  276.1 / 140.5
``core_rdata[8]`` hold FF         42.1 / 56.4    39.8 / 76.6
new flop setup SS, hold FF        283.0, 28.5    193.4, 57.8
worst of the top, setup SS        83.56 / 83.63  39.42 / 39.76
worst of the top, hold FF         10.17 / 10.17  10.02 / 10.02
================================= ============== ==============

The router's iterations ended with no violation at both grades. A partial
sign-off of ``dds_top_eco1`` (lock, design, bench, coverage, mutants,
gatesim, rtl, parasitics, crossings, then size, structure, frozen, equiv)
passed every group it ran: the five error-mute runs and seven runs of 1.2
in the sign-off's simulator, the equivalence with the patched RTL's
netlist, and the frozen base layers, pins, outline and clock tree with no
cell added, removed, moved or resized. The ECO's LEF equals the release's
at both grades (``check-eco1-lef``), and its lane alignment gives 448 of
448.
