017 First placement of the 1,250 MHz grade
==========================================

Both levels were placed at 0.8 ns from the RTL of release 1.0.1, and every
setup endpoint was read at SS with the grade's constraints: scan flops, clock
gates, 5% derates and the 24 ps uncertainty in, clocks ideal and wires
estimated from the placement (``make endpoint-groups-tile`` and ``-top``). The same
report on the layouts of release 1.0.1, timed against the grade's
constraints (``ENDPOINT_SDC``), shows what the plan's estimate of 150 ps
for the tile and 110 ps for the top rested on.

Release 1.0.1 layouts at 0.8 ns
-------------------------------

The tile had 441 failing endpoints of 3,255 and the top 410 of 16,876. The
misses spread over every stage of the tile that holds a sum or a product,
and over the top's loops and control.

======================================== ========= ======= ==========
tile group                               endpoints failing worst (ps)
======================================== ========= ======= ==========
base partial products (stage 2)          390       58      -118.9
base sums (stage 3)                      288       47      -131.1
lane offsets (stage 4)                   384       47      -131.1
lane phase and fold (stage 5)            152       57      -113.2
table read (stage 6)                     296       56      -96.1
correction multiply (stage 7)            224       22      -107.0
correction add and sign (stage 8)        152       20      -84.2
amplitude partial products (stage 9)     352       117     -138.1
amplitude sum and round (stage 10)       136       17      -127.3
saturate, inputs, clock gate, ports      881       0       +93.3
======================================== ========= ======= ==========

======================================== ========= ======= ==========
top group                                endpoints failing worst (ps)
======================================== ========= ======= ==========
accumulator phase loop                   96        27      -117.3
accumulator frequency loop               96        8       -100.9
ramp controller                          588       112     -108.4
profile bank                             3,200     201     -68.4
command interface                        1,088     49      -79.0
broadcast stage B                        5,248     9       -82.6
output ports (scan outputs)              1,097     4       -87.7
other groups                             5,463     0       +91.7
======================================== ========= ======= ==========

The tile's worst path at 1.0 ns ran through a chain of six full adders and
two majority gates into ``u_lane_3.partial_high[25]`` (synthesis estimate,
``build/dds_tile/synth/estimate.rpt``). Synthesis builds every sum and
product as one adder tree with one carry network, and sizes the network to
the time that the clock leaves it. At 1.0 ns it left slow ripple sections
where the paths met the clock with room, and those are the misses above.

The grade's own synthesis and placement
---------------------------------------

Synthesized against the grade's own constraints, the same RTL builds wider
carry networks (the adder and multiplier structure of the plan's first
lever) and places with no failing endpoint at either level:

======================================== ========= ======= ==========
tile group, 0.8 ns                       endpoints failing worst (ps)
======================================== ========= ======= ==========
base partial products (stage 2)          390       0       +50.4
base sums (stage 3)                      288       0       +43.6
lane offsets (stage 4)                   384       0       +55.0
lane phase and fold (stage 5)            152       0       +53.0
table read (stage 6)                     296       0       +45.3
correction multiply (stage 7)            224       0       +47.1
correction add and sign (stage 8)        152       0       +59.0
amplitude partial products (stage 9)     352       0       +34.5
amplitude sum and round (stage 10)       136       0       +57.4
saturate, inputs, clock gate, ports      881       0       +95.8
======================================== ========= ======= ==========

======================================== ========= ======= ==========
top group, 0.8 ns                        endpoints failing worst (ps)
======================================== ========= ======= ==========
accumulator phase loop                   96        0       +54.6
accumulator frequency loop               96        0       +62.0
ramp controller                          588       0       +61.9
command interface                        1,088     0       +126.0
broadcast stage B                        5,248     0       +152.0
profile bank                             3,200     0       +189.6
output ports                             1,097     0       +80.2
other groups                             5,463     0       +183.9
======================================== ========= ======= ==========

================================= ============ ============
synthesis                         1,000 MHz    1,250 MHz
================================= ============ ============
tile cells                        12,862       13,890
tile cell area (um^2)             1,665.7      1,763.7
top cells                         15,012       15,068
top cell area (um^2)              2,475.6      2,485.9
SLVT cells, both levels           0            0
================================= ============ ============

So no RTL change was needed for timing, SLVT stayed at 0%, and no register
moved. The levers after the adder structure (SLVT, retiming, placement)
were not used. The tile's RTL is that of release 1.0.1, and the top's
differs only in the reset delay of run 018, which is not a timing change.

The accumulator loops (review finding S2)
-----------------------------------------

The loops close with +54.6 ps (phase) and +62.0 ps (frequency) at the
grade's first placement, with no SLVT. Their carry networks and the 4:2
compressor are built by synthesis against the 0.8 ns clock, and the
placement's repair sizes the cells on them. The loop group's placement at
the strip's centre was not changed.

Clock tree and route at 0.8 ns
------------------------------

Two faults of the layout flow showed once the grade went past placement.
Both were fixed in the flow for both grades (commit 5a3de9e).

- The clock tree and route stages time the scan enable's paths in the
  functional clock with ten cycles and no hold check. The constraints bound
  every path from ``clk`` into the acknowledge synchronizer's first flop by
  one core cycle, and that bound also took ``scan_en``'s path to the flop's
  scan enable pin, 400 ps after the input budget. The grade's clock tree
  stage read ``-122.99`` ps and the route stage's repair stopped at
  ``The worst path runs from scan_en to
  u_reg_if.u_acknowledge_sync.stage1$_DFF_P_/SE, with slack -124.116``. The
  stages now give that path the same ten cycles. The tree stage then read
  +14.8 ps of setup.
- After the route stage's repair, the incremental global route left one or
  two gcell edges one track over their adjusted capacity, at both grades,
  each with free tracks left. The edges lay at the strip's M7 strap columns, whose via
  stacks take horizontal tracks, in the control logic near the centre and
  under the register port. Release 1.0.1 had routed with none, but the new
  reset delay redrew the top's netlist. The tries, each on the database of
  the clock tree stage: M2 held back at 20% (none on one database, one on
  the next) or 15% (two), M4 and M6 at 10% (two), M2 at 20% with M3 to M7
  at 10% (one to five), a full
  reroute after the incremental one (three and eight), 200 rounds of
  congestion repair (one), placement aimed at 90% of the routing capacity
  (none at 1,000 MHz, nine at 1,250 MHz) and one site of padding on every
  cell (one and five). No setting removed the last edge at both grades,
  and each moved it. The router's routability check, which routes a copy
  of the design without timing, passed on every one of them. The route
  stage now goes on when that check passes and prints the count, and the
  detailed route and the sign-off judge the wires.
- The 1,000 MHz top's ECO route then left one M1 spacing violation beside
  ``_21577_`` (``pins are walled in``). The ECO stage now gives the cells
  that a violation names two sites of room on each side, places and routes
  again, at most twice. The first try ended with no violation.

============================ =============== ===============
router, after the ECO stage  1,000 MHz       1,250 MHz
============================ =============== ===============
setup at SS (ps)             +64.8           +27.9
hold at FF (ps)              +10.9           +10.1
edges over adjusted capacity 1               2
ECO route violations         0 (after 1 try) 0
============================ =============== ===============

The sign-off figures of both grades are in the record of the recorded run.
