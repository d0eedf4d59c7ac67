027 Skew across the tiles and the 1,250 MHz tile's drop, and the tap balance
============================================================================

Two figures grew from release 1.1 (run 019) to release 1.2 (runs 022 and
025) and were left untraced. The clock skew across the tiles went from 10.6
to 18.9 ps at SS, and the static VDD drop of the 1,250 MHz tile from 0.295%
to 0.430%. Both stay within their limits (100 ps and the tile's 0.5% share).
We traced them on the layouts of run 025 and on release 1.1 built again.

Release 1.1 was rebuilt from commit 0403618 in a separate work tree with a
build folder of its own, with ``make final-top THREADS=4`` and ``make
GRADE=1250 final-tile THREADS=4``. Both final DEFs have the released hashes
(tile ``c93bdfe8...``, top ``41439431...``), so the rebuilt layouts are those
of release 1.1. The sign-off's extraction of both 1,000 MHz levels and the
drop of the 1,250 MHz tile came from ``signoff run ... --only parasitics``
and ``--only ir`` on these layouts, each with its own ``--out``.

Skew across the tiles
---------------------

``scripts/check_skew.tcl`` ran flat at SS on both releases in two ways, on
the netlists and parasitics that the layout flow writes for each level
(``final/*.v``, ``*_ss.spef``) and on those of the sign-off's extraction,
which ``make skew-tiles`` reads. The second gives the recorded figures on
both releases::

    1.1  skew between tiles at SS: 10.6 ps (u_tile_1 late, u_tile_11 early), limit 100 ps
    1.2  skew between tiles at SS: 18.9 ps (u_tile_1 late, u_tile_14 early), limit 100 ps

The flow's own parasitics give 9.6 and 16.1 ps. The arrivals below are
from the sign-off's extraction. A group is the four tiles behind one trunk
tap (``clknet_tap_0`` to ``clknet_tap_3``, west to east).

============================================= ========================== ==========================
figure (SS, ps)                               1.1                        1.2
============================================= ========================== ==========================
skew across the tiles, sign-off extraction    10.6                       18.9
skew across the tiles, flow's extraction      9.6                        16.1
tap buffer outputs, groups 0 to 3             157.9, 158.0, 152.5, 151.0 158.7, 158.5, 155.6, 151.8
tap output to the tiles' clock gates, mean    97.6, 96.6, 97.7, 100.9    108.5, 104.1, 105.0, 103.9
tiles' clock gates, mean of each group        255.5, 254.6, 250.2, 251.9 267.2, 262.6, 260.6, 255.7
spread of the 16 tiles' clock gates           5.8                        12.2
spread inside one tile                        4.7                        6.7
of it, the spare flops ahead of the gate      none                       2.9
``clkbuf_0_clknet_tap_0`` at (um)             (91.53, 84.78)             (96.23, 96.39)
============================================= ========================== ==========================

The trunk is not what changed. From the root to the tap buffers' outputs
the groups fall from west to east by 7.0 ps in 1.1 and by 6.9 ps in 1.2
(5.0 and 4.5 ps with the flow's extraction). Its parts moved, since the root
net's west branch reaches ``clkbuf_trunk_0`` 5.4 ps after the east branch
reaches ``clkbuf_trunk_1`` in 1.2, against 2.5 ps in 1.1, and the east taps'
branches of ``clknet_trunk_1`` are slower. The sum stayed.

What changed is the tiles' branch of each tap tree, which runs from the tap
buffer through the tree's first buffer ``clkbuf_0_clknet_tap_N`` to two
leaf buffers, each driving two tile clock pins. The tree builder makes it
for each tap alone, and no step of the flow compares it across the taps. In
1.1 the branch of tap 3 came out 3.6 ps slower than the others (four leaf
buffers on a 20.7 fF net), and it took back half of the trunk's fall, so
the gates of the 16 tiles spread over 5.8 ps. In 1.2 tap 3's branch is like
those of taps 1 and 2, and tap 0's is the slow one, by 4.2 ps. Its first
buffer stands 11.6 um north and 4.7 um east of its 1.1 place, and its wires
to the two leaf buffers have 925 and 998 ohm against 667 to 831 ohm at the
other taps. That adds to the trunk's fall, and the gates spread over 12.2
ps. The tap trees of 1.2 also take the spare flops above their tiles (6, 9,
9 and 6), deep in the tree beside stage B, and FIRM spare clusters sit
beside the taps (cluster c18 at x 86.8 to 88.8 um, y 89.1 to 89.9 um, next
to ``clkbuf_tap_0`` at 93.3, 89.4). Both change each tap's tree and its
free sites, but no run isolated which of them moved tap 0's first buffer.
Before the tap balance below, a relaid 1.3 top gave 19.3 ps with group 2
latest, so the branches come out differently on each layout.

Inside a tile the gated registers spread as before (4.3 ps in 1.2 against
5.0 ps in 1.1, flow's extraction). The tile's 18 spare flops hang on the
ungated clock ahead of the clock gate and arrive 2.6 to 2.9 ps before the
earliest gated register. The check counts them as the tile's registers, so
they add about 2 ps to the skew. Of the 8.3 ps of growth, the groups'
spread at the tiles' clock gates gives 6.4 ps and the spare flops the rest.
At 1,250 MHz the tile's 16 spare flops sit six buffers deep ahead of the
gate and arrive 1.8 to 4.2 ps after its latest gated register, so there
they set the tile's own spread, 9.9 ps against 5.7 ps for the gated
registers (flow's extraction, run 025's layouts).

Experiments on the 1.3 top
--------------------------

Each row is a relaid 1.3 top at both grades in the working checkout (the
layout takes about three minutes), measured with the quick method against
the tile parasitics of run 025. The last row is the flow of run 027.

=================================================== ============ ============ ==============================
top (release 1.3 RTL)                               1,000 MHz    1,250 MHz    note
=================================================== ============ ============ ==============================
scripts of 1.2                                      19.3 ps      22.0 ps      group 2 latest at 1,000 MHz
spare flops on a branch of their own at the root    21.4 ps      22.0 ps      not the cause, undone
and twice the width and spacing on the trunk        21.5 ps      no layout    shorts after the ECO route
                                                                              at 1,250 MHz, undone
taps padded to the latest with one buffer each      no layout    no layout    one BUFx4 added 27 ps, and
                                                                              the ECO route left violations
tap buffers sized to the latest tap, after the tree 11.6 ps      22.4 ps      estimates miss the routed taps
and again on global routes                          16.6 ps      18.6 ps      global routes miss them too
after the tree and on extracted wires, to latest    8.5 ps       15.5 ps      1,250 MHz sign-off setup
                                                                              +3.7 ps (trig_in)
after the tree and on extracted wires, to the mean  8.1 ps       18.2 ps      run 027's scripts; sign-off
                                                                              setup +119.1 and +26.1 ps
=================================================== ============ ============ ==============================

Moving the spare flops off the taps changed nothing, so they did not set
the groups apart. Sizing the tap buffers on placement or global-route
estimates helps little, because the routed tap trees differ from the
estimates by as much as the taps differ from each other. On the extracted
wires a tap buffer of another size changes the cell's delay and leaves the
wires as they are, so the balance reads true there, and the ECO round then
reroutes the two nets of each changed buffer. Padding every tap to the
latest one moved the mean arrival of the port registers, from which the
port budgets are timed, by about 10 ps at 1,250 MHz, and the trigger input
path kept only 3.7 ps at sign-off; the mean keeps it at +26.1 ps.

At 1,000 MHz the 16 tiles' registers now start within 1.9 ps of each other,
and the 8.1 ps left is the tile's own spread. At 1,250 MHz the groups'
means still differ by up to 7 ps, and the tile's own spread is 10.5 ps,
most of it from the tile's spare flops (below). The top's part is fixed at
its cause; the tile's part is written down for the next tile change.

The 1,250 MHz tile's drop
-------------------------

The sign-off's drop lines::

    1.1  drop/VDD  0.295 % (at most 0.5), 2.06 mV at _15233_ (15.93, 3.51)
    1.2  drop/VDD  0.42971 % (at most 0.5), 3.01 mV at clkbuf_leaf_12__01594_ (19.98, 61.83)
    1.2  drop/VSS  0.41343 % (at most 0.5), 2.89 mV at clkbuf_leaf_12__01594_ (19.98, 61.56)

The grid is the same in both releases, with VDD straps on M5 every 5.4 um
(x = 0.924 to 38.724 um), stripes on M6 every 5.4 um, and the same rails
and via counts. The worst node lies on the M1 and M2 rail at
y = 61.83 um, midway between the M5 straps at x = 17.12 and 22.52 um and
1 um above the M6 stripe at 60.84 um. On these rails the drop follows the
current drawn within one span between two straps. We added up, from the
sign-off's instance power, the current of the cells on every rail span.

============================================== =========================== ============================
figure (1,250 MHz tile, TT workload)           1.1                         1.2
============================================== =========================== ============================
static drop VDD, VSS                           0.295%, 0.322%              0.430%, 0.413%
tile power                                     9.27 mW                     9.41 mW
clock tree buffers                             54 (46 BUFx8, 8 BUFx12),    48 (43 BUFx12, 3 BUFx8,
                                               0.935 mW                    2 BUFx4), 1.005 mW
leaf buffers of the gated tree, sinks a leaf   47, 28 to 47                34, 41 to 52
current of one gated leaf buffer               about 25 uA (BUFx8)         about 36 uA (BUFx12)
VDD rail span with the most current            51.9 uA, 1.66 mV            71.1 uA, 3.01 mV
                                               (y 78.03, x 11.72 to 17.12) (y 61.83, x 17.12 to 22.52)
next span                                      50.3 uA, 1.45 mV            59.1 uA, 2.52 mV
span of the worst VDD node                     48.3 uA, 2.06 mV            as the first
                                               (y 3.51, x 11.72 to 17.12)
============================================== =========================== ============================

Two clock leaf buffers abut in the worst span, ``clkbuf_leaf_12__01594_``
of the gated tree (37 uA) and ``clkbuf_leaf_1_clk`` (24 uA), which drives
eight of the tile's spare flops across its north half on a 12.3 fF net.
That buffer and its tree (eight buffers, 70 uW, from ``clkbuf_0_clk`` next to
the clock gate) exist only for the spare flops on the ungated clock. With
those flops the tree builder also built the gated tree with fewer and
larger leaves, all BUFx12 at 41 to 52 sinks, where 1.1 had BUFx8 at 28 to
47, so every gated leaf draws about 40% more current in its span. The next
span holds one such leaf alone (``clkbuf_leaf_8__01594_``) and its drop is
above 1.1's worst. No spare cluster, padding tap or row-end tap lies in the worst span. The
nearest cluster, c00, has its flop 2.4 um north, and its taps draw no
current. The 1,000 MHz tile shows the same pattern at its VSS worst node
(y 69.12 um, x 16.93 to 22.33 um, 71.1 uA from two gated-tree buffers and
``clkbuf_leaf_2_clk``).

The tile stays as it is in 1.3. For the next tile change the levers are
the spare flops' tree (a small buffer for eight unused flops, kept out of
the rows of the gated tree's leaves), the gated tree's leaf size and
fanout, which were BUFx8 at about 33 sinks in 1.1, or a closer M5 strap
pitch at the clock column.

Not run
-------

- No layout was built with a change to the tile or to its spare flops, so
  the drop's cause and the spare flops' part of the skew rest on the
  measurements above, not on a fix. The tap balance of 1.3 bears out the
  part of the skew that came from the tap trees.
- No run moved the spare flops off the tap trees or the spare clusters
  away from the taps, so it is not known which of them moved tap 0's
  first buffer in 1.2.
- The rebuilt 1.1 layouts ran only the parasitics and drop groups of the
  sign-off, not a whole run.
- The tree builder's choice of fewer, larger leaves in the 1.2 tile was
  seen in its result, not traced inside the tool.
