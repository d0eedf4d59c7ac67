Integration notes
=================

Yungas-DDS is one hard macro, ``dds_top``, that produces 64 samples of a
linear-FM chirp every cycle of a 1.0 GHz core clock for one channel of the
DAC. It contains a control strip (register port, command stream, profiles,
ramp controller and accumulators) and 16 hardened tiles ``dds_tile`` in one
row, each of which computes four lanes. The chip sees only ``dds_top``. The
tile views are delivered as well, for reference and for flat timing.

The ports, registers and the command packet are specified in the Yungas-DDS
interface, and the arithmetic, resets and latency in the Yungas-DDS
specification. These notes give what is needed to place the macro, connect
it and sign it off in the chip.

These notes describe release 1.3. Figures name the run that made them.
Run 027 is ``make signoff`` of both speed grades of release 1.3 from a clean
checkout, run 025 that of releases 1.2 and 1.2.1, run 022 that of release
1.2 alone, run 019 that of release 1.1, run 015 that of release 1.0.1, and
run 010 that of release 1.0. Release 1.2 has new base layers, so figures of
runs before 022 that depend on the layout (port slack, clock arrivals, drop)
describe 1.1 and are marked with their run. Release 1.3 lays the top out
again, so top figures of runs 022 and 025 describe the tops of 1.2 and
1.2.1. The tile is that of release 1.2 in 1.2.1 and 1.3, and the outline and
pins of every level are those of run 010 at both grades in every release.

Speed grades
------------

The macro comes in two speed grades built from the same RTL, floorplan and
pin placement: 1,000 MHz (``dds_top``, ``dds_tile``) and 1,250 MHz
(``dds_top_1250``, ``dds_tile_1250``, the sign-off names of the same
modules). Either grade drops into the same place in the chip floorplan.

What is the same at both grades:

- the die, core, rows, every pin's layer and shape and the obstructions at
  both levels, which ``make check-grade-outline`` compares between the
  grades' LEFs and final DEFs
- module, port, clock and mode names, the register map and the command
  packet
- the cycle behaviour of every register: the tile's 12 stages and 17
  cycles from ``trig_in`` to the first new-profile sample (13.6 ns at
  1,250 MHz), with the same testbenches passing at both periods
- ``reg_clk`` at 5.0 ns, the scan shift mode at 10.0 ns, and the port
  budgets in absolute time
- the minimum reset lengths in time (40 ns for ``rst_n`` and
  ``reg_rst_n``), since the register clock sets them

What differs:

- ``clk`` is 0.8 ns with 24 ps of setup uncertainty, so the macro keeps
  200 ps less of each core-clock port budget (426 ps for ``sample``, 376 ps
  for the command stream, 226 ps for ``trig_in`` and ``sync_in``)
- the Liberty views, netlists, SPEF and written SDCs, since each grade is
  synthesized and laid out against its own clock
- power and static drop, which grow with the clock (see Power)

``make handoff`` writes the 1,000 MHz views to ``build/handoff/`` and the
1,250 MHz views to ``build/handoff_1250/``, each with its own manifest. The
file names inside are the same.

Metal revision, spares and metal changes
----------------------------------------

From release 1.2 the macro can take a functional fix in the metal layers
alone. REVISION (0x18) tells software which layout it runs on:

========= ====== ====== ================== ==============================
release   BASE   METAL  REVISION reads     change
========= ====== ====== ================== ==============================
1.2       0x01   0x00   0x00000100         new base layers with spares
1.2.1     0x01   0x01   0x00000101         ECO 1 in metal only
1.3       0x02   0x00   0x00000200         ECO 1 in the base layers, top
                                           laid out again
1.4       0x03   0x00   0x00000300         clock gating, both levels laid
                                           out again
1.5       0x04   0x00   0x00000400         port margin, tap chains and
                                           tile hold margins, both levels
                                           laid out again
1.6       0x05   0x00   0x00000500         ARM keeps its index on a
                                           disarm, both levels laid out
                                           again
========= ====== ====== ================== ==============================

Releases before 1.2 read 0 at 0x18. BASE changes only with new base layers.
Each METAL bit comes from one of two tie cells that stay in the layout, and a
metal change moves the bit's net from one to the other.

Spare cells stand in clusters at both levels of both grades, FIRM and with a
well tap at each row end. Their kinds are INVx2, BUFx2, NAND2x1, NOR2x1,
AOI21x1, OAI21x1, XOR2x1 and the scan flop SDFHx1 without reset, all LVT,
with TIELO cells on their inputs and a TIEHI for a patch. Spare flops sit on
the scan chains and on the core clock, in the tile behind its clock gate
and at the top on the trunk's taps (the register interface's cluster on
``reg_clk``), so a patch that uses one changes neither a clock tree nor a
chain. Every logic cell of the tile has each kind within 20 um,
and every logic cell of the top within 40 um (the port-buffer strip under
the tiles holds inverters, buffers, NAND2 and NOR2 only). In release 1.4 the
worst reach is 14.3 and 14.2 um in the tile and 31.8 and 32.1 um at the top,
at 1,000 and 1,250 MHz (run 030), with the tile's spares at 2% of its logic
cells. The counts are in the specification,
section Metal revision and spare cells. Spares count in utilization and in
the views' area, not in the function's cell count.

A metal ECO changes the metal and via layers of the GDS, the netlist (spare
cells that take part in the function, and moved tie connections), the SPEF
and the Liberty timing of the paths that it touches. It leaves the base
layers (every cell in its place, fill included), the LEF, the pins and the
outline, the clock trees, the scan chains and, with its new control bits at
their reset value, the cycle behaviour of the release before it. The
sign-off of each ECO compares its layout with the release's base layers
cell by cell, and its hand-off checks that the ECO's LEF equals the
release's (specification, section ECO procedure).

Views
-----

``make handoff`` checks the views of both levels at both grades and
gathers each grade's into its own folder, ``build/handoff/`` and
``build/handoff_1250/`` (``make handoff RUN=NNN`` names the recorded run).
It takes the final layouts and GDS as they stand and never starts a layout
run, holds each grade's tile to the DEF of release 1.2, and then compares
the two grades' outlines and pins, LEF obstructions included
(``check-grade-outline``). Nothing there is committed.
``MANIFEST.txt`` lists every file with its size, SHA-256, the run and the
commit that made it. A commit with ``-dirty`` was made from a checkout with
changes.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - file
     - content
   * - ``dds_top.gds``
     - layout, with the tiles and kit cells as cells
   * - ``dds_top.lef``
     - abstract: outline, pins, obstructions
   * - ``dds_top_ss.lib``, ``dds_top_tt.lib``, ``dds_top_ff.lib``
     - timing model of the functional mode, one corner each
   * - ``dds_top.v``
     - final netlist
   * - ``dds_top_ss.spef``, ``dds_top_tt.spef``, ``dds_top_ff.spef``
     - extracted parasitics
   * - ``dds_top.func.ss.sdc``, ``dds_top.func.ff.sdc``
     - constraints of the functional mode at SS and at FF, as the timer
       applied them to the final layout
   * - ``dds_top.shift.ss.sdc``, ``dds_top.shift.ff.sdc``
     - the same for the scan shift mode
   * - ``dds_top_flat_timing_SS.rpt``, ``dds_top_flat_timing_FF.rpt``
     - flat timing of the broadcast, mute and phase reset into all 16 tiles
   * - ``dds_top_lane_alignment.txt``
     - alignment of the 64 lanes after each event
   * - ``dds_tile.*``
     - the same views of the tile
   * - ``MANIFEST.txt``
     - size, SHA-256, run and commit of every file

Release 1.2.1 is built from its own commit, 022bd77, in a worktree with a
build folder of its own, because its ``make signoff`` rebuilds the layouts
of release 1.2 under the folder names that release 1.3 uses::

    git worktree add ../yungas-1.2.1 022bd77
    cd ../yungas-1.2.1 && mkdir ../build-1.2.1 && ln -s ../build-1.2.1 build && make signoff

The run holds the rebuilt DEFs to release 1.2's hashes before it makes
ECO 1, so it must keep the default THREADS (8), the thread count of the
released layouts. Its ``handoff/`` and ``handoff_1250/`` then hold release
1.2's views, and ``handoff_eco1/`` and ``handoff_1250_eco1/`` the tops of
1.2.1, whose tiles are those of 1.2.

Before gathering, ``make check-views`` checks at both levels that:

- the timing models were written from the functional SDC without its
  ``set_driving_cell`` line, because the chip supplies its own drivers
- each corner's session read only that corner's libraries and parasitics,
  and every delay arc is faster at FF than at TT and at TT than at SS
- the GDS has a pin shape at every LEF pin rectangle and at no other place,
  and each pin's label lies on one of its rectangles
- the LEF size is the GDS boundary, and the LEF obstructions cover every
  drawn metal shape of the GDS
- each written SDC sources no file, and read back in a fresh timer session
  with the final netlist and parasitics it gives every port the same worst
  setup and hold slack at SS and FF as the committed constraints, within
  0.1 ps

Outline
-------

The tile die is 40.176 x 79.92 um (run 010). The top is sized from it:

- width: 16 tiles of 40.176 um, 15 channels of 4.32 um, 5.184 um of rows at
  either end and a 1.296 um margin at each side, 720.576 um in all
- height: a 3.24 um port-buffer strip, the 79.92 um tile, the 24.84 um
  control strip and a 1.08 um margin at top and bottom, 110.16 um in all

The die is therefore 720.576 x 110.16 um (79,378.7 um^2), with its origin at
the lower left corner. Tile t (instance ``u_tile_t``) is placed R0 at
x = 6.48 + 44.496 t um, y = 4.32 um. The lanes run west to east in R0, so
a mirror about the y axis (MY or R180) reverses their order at the
serializer.

The LEF closes M1 to M9 over the whole die. The chip routes nothing over the
macro and connects to it only at its pins.

Pins
----

Signal pins are M5 rectangles of 0.024 x 0.288 um at the die edge.

.. list-table::
   :header-rows: 1
   :widths: 45 15 40

   * - pins
     - edge
     - position
   * - ``clk``
     - north
     - centre of the die
   * - register port, ``reg_clk``, ``reg_rst_n``
     - north
     - west of ``clk``, every 16th M5 track
   * - ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[72]``
     - north
     - just west of ``clk``
   * - ``trig_in``, ``sync_in``, command stream
     - north
     - east of ``clk``, every 16th M5 track
   * - ``scan_in[4t+c]``
     - north
     - above chain c of tile t
   * - ``scan_in[71:64]``
     - north
     - above each eighth of the strip
   * - ``sample[1023:0]``
     - south
     - under the tiles, in serializer order
   * - ``scan_out[4t+c]``
     - south
     - after lane c of tile t
   * - ``scan_out[71:64]``, ``scan_out[72]``
     - south
     - under the even channels 0 to 14, and channel 7
   * - ``VDD``, ``VSS``
     - M9
     - straps across the die, see Power

From west to east the north control group runs ``reg_clk``, ``reg_rst_n``,
``reg_req``, ``reg_write``, ``reg_ack``, ``reg_addr[0]`` to ``[7]``,
``reg_wdata[0]`` to ``[31]``, ``reg_rdata[0]`` to ``[31]``, ``scan_in[72]``,
``scan_en``, ``test_mode``, ``rst_n``, ``clk``, ``trig_in``, ``sync_in``,
``cmd_ready``, ``cmd_valid``, ``cmd_sop``, ``cmd_eop``, ``cmd_sync``,
``cmd_data[0]`` to ``[31]`` and ``cmd_bsn[0]`` to ``[15]``. It spans
298.092 to 402.54 um, with ``clk`` at 360.3 um (run 010).

Sample order
~~~~~~~~~~~~

The serializer takes lanes k = 0 to 63 from west to east. Lane k is sample k
of the cycle, k = 0 first in time, on ``sample[16k+15:16k]``, bit 0 furthest
west. It is lane j = k mod 4 of tile t = k div 4, and each sample pin lies
directly below its tile's pin. A lane's 16 pins are 0.384 um apart, the
lanes of one tile 9.84 um apart and the tiles 44.496 um apart.
``sample[0]`` is at x = 8.748 um and ``sample[1023]`` at 711.42 um (run
010).

==== =========== ========== ======================== =====================
tile instance    lanes k    sample bits              scan chains
==== =========== ========== ======================== =====================
0    u_tile_0    0 to 3     ``sample[63:0]``         ``scan_in/out[3:0]``
1    u_tile_1    4 to 7     ``sample[127:64]``       ``scan_in/out[7:4]``
2    u_tile_2    8 to 11    ``sample[191:128]``      ``scan_in/out[11:8]``
3    u_tile_3    12 to 15   ``sample[255:192]``      ``scan_in/out[15:12]``
4    u_tile_4    16 to 19   ``sample[319:256]``      ``scan_in/out[19:16]``
5    u_tile_5    20 to 23   ``sample[383:320]``      ``scan_in/out[23:20]``
6    u_tile_6    24 to 27   ``sample[447:384]``      ``scan_in/out[27:24]``
7    u_tile_7    28 to 31   ``sample[511:448]``      ``scan_in/out[31:28]``
8    u_tile_8    32 to 35   ``sample[575:512]``      ``scan_in/out[35:32]``
9    u_tile_9    36 to 39   ``sample[639:576]``      ``scan_in/out[39:36]``
10   u_tile_10   40 to 43   ``sample[703:640]``      ``scan_in/out[43:40]``
11   u_tile_11   44 to 47   ``sample[767:704]``      ``scan_in/out[47:44]``
12   u_tile_12   48 to 51   ``sample[831:768]``      ``scan_in/out[51:48]``
13   u_tile_13   52 to 55   ``sample[895:832]``      ``scan_in/out[55:52]``
14   u_tile_14   56 to 59   ``sample[959:896]``      ``scan_in/out[59:56]``
15   u_tile_15   60 to 63   ``sample[1023:960]``     ``scan_in/out[63:60]``
==== =========== ========== ======================== =====================

Power
-----

There is one supply, ``VDD``, and one ground, ``VSS``. The supply pins are
the top's M9 straps, 2 um wide and running north to south across the core.
There are 15 of each rail, one pair under each bump column, with ``VSS``
centred 3 um west of the column's centre and ``VDD`` 3 um east of it.

The grid below them has rails on M1 and M2, straps of 0.544 um every
10.8 um on M7 and of 2 um every 10.8 um on M8. Each tile's M6 straps, its
supply pins, join the M7 straps that cross it.

The static drop was analysed with the macro fed from this bump pattern on
M9, and the chip's bumps must match it or the drop must be analysed again:

- bumps of 16 um at a 50 um pitch, in 15 columns centred on the die
- two rows, 25 um below and 25 um above the die's mid-height
- one bump of each rail in every column, ``VDD`` in the lower row of the
  even columns (0, 2 ... 14) and in the upper row of the odd ones
- each bump feeds the M9 strap of its own rail under its pad

At the 720.576 x 110.16 um die the column centres are at
x = 10.288 + 50 n um (n = 0 to 14) and the rows at y = 30.08 and 80.08 um.
``signoff/dds_top.power.toml`` lists the points at which the analysis fed
each bump, and ``make bump-sources`` writes it from the floorplan.

The 3% limit on static drop is shared out between the levels, because their
drops add: 0.5% in the tile and 2.5% at the top.

====================================== ============== ============== =====
figure                                 1,000 MHz      1,250 MHz      run
====================================== ============== ============== =====
power at the workload, TT              114.58 mW      151.97 mW      033
of it in the 16 tiles                  106.66 mW      141.47 mW      033
one tile at the workload, TT           6.666 mW       8.842 mW       033
energy a cycle, whole macro            114.6 pJ       121.6 pJ       033
static drop in the tile, VDD and VSS   0.22%, 0.23%   0.31%, 0.34%   033
static drop at the top, VDD and VSS    1.29%, 1.30%   1.71%, 1.63%   033
static drop of both levels, the same   1.51%, 1.52%   2.03%, 1.97%   033
====================================== ============== ============== =====

The figures are those of release 1.5, which keeps release 1.4's clock
gating and recovers power from the top's clock tree (one delay chain a
tap) and from the tile's hold buffers (hold margins by path class).
Release 1.4 drew 117.3 and 154.26 mW (run 030), and release 1.3 125.6 and
164.2 mW (run 027). The tile's own drop fell with its gated registers and
with its clock leaf buffers kept apart, one to a rail span between M5
straps.

Power at 1,250 MHz is 1.32 times that at 1,000 MHz in a tile: 1.25 from
the clock, the rest from the wider carry networks and repair buffers of
the grade's own synthesis and layout.

The workload is the top testbench's sustained chirp, which also measures the
throughput of 64 samples a cycle.

Power by group and unit
~~~~~~~~~~~~~~~~~~~~~~~

``make power-units`` splits each level's sign-off power run by the
report's groups and by units of the design, and gives each flop's
clock-pin power. The reports of run 033 are in ``runs/033-power-*.txt``,
and release 1.4's of run 030 beside them. Figures in mW at the TT
workload, release 1.5 (release 1.4 in brackets):

======================================== ================ ================
figure                                   1,000 MHz        1,250 MHz
======================================== ================ ================
tile, internal, switching, leakage       3.85, 2.81,      5.15, 3.68,
                                         0.008            0.010
tile, clock, sequential, combinational   0.68, 2.68,      0.88, 3.37,
                                         3.31             4.59
tile, clock tree buffers                 0.67 (0.67)      0.87 (0.87)
tile, flop clock pins                    1.54 (1.54)      1.94 (1.94)
tile, coarse table                       1.18 (1.18)      1.47 (1.48)
tile, amplitude                          0.96 (0.97)      1.44 (1.42)
tile, scan chains and enables            0.006 (0.128)    0.033 (0.155)
top's own cells                          7.92 (8.50)      10.50 (10.85)
top, clock tree buffers                  2.39 (2.55)      2.98 (3.53)
top, flop clock pins                     3.10 (3.10)      3.88 (3.87)
top, broadcast trunk and stage B banks   3.40 (3.46)      4.42 (4.30)
top, command interface                   0.50 (0.50)      0.59 (0.62)
top, port-buffer strip                   0.56 (0.90)      1.18 (1.05)
top, spares                              0.04 (0.04)      0.05 (0.05)
======================================== ================ ================

The tile's scan chains and enables fell with its hold buffers (1,127 to
410 and 1,151 to 533), most of which had sat between one flop's QN and the
next one's SI. The top's clock tree has 512 and 513 buffers (release 1.4:
604 and 729).

The gated registers draw on their clock pins only when their value
changes: the tile's 327 and the top's 1,490 gated flops saved 0.33 mW of
clock-pin power a tile and 1.7 mW at the top at 1,000 MHz. The top's
clock tree has more buffers than in release 1.3 (604 against 512) but
draws less, because the leaves behind the gates stand still with them.
Each sample port's delay cell takes the place of its buffer and of the
three hold buffers a bit that the samples' minimum budget otherwise took
in release 1.4. The clock and the flops' clock
pins still take most of the top's own power, 5.7 of 8.5 mW at 1,000 MHz. A
flop's clock-pin power is the internal power that the timer gives it on
the sign-off's netlist, parasitics and activity once its other pins stop
toggling. Synthesized logic has no hierarchy in its names, so each logic
cell is counted with the unit whose registers it feeds most.

Clocks and timing
-----------------

``clk`` and ``reg_clk`` are asynchronous to each other, and every crossing
between them is inside the macro, through two-flop synchronizers.
``reg_clk`` runs at 200 MHz. Its period must not exceed 5.3 ns, because
three ``reg_clk`` periods and the reset paths' skew must fit in 21 ``clk``
periods at 1,250 MHz (specification, section Core reset).

.. list-table::
   :header-rows: 1
   :widths: 15 12 15 15 43

   * - clock
     - period
     - setup uncertainty
     - hold uncertainty
     - mean arrival at the port registers, SS, TT, FF (run 010)
   * - clk
     - 1.0 ns
     - 30 ps
     - 10 ps
     - 389, 288, 230 ps
   * - reg_clk
     - 5.0 ns
     - 150 ps
     - 10 ps
     - 107, 78, 62 ps
   * - both, shift mode
     - 10.0 ns
     - 300 ps
     - 10 ps
     - no timing model

At 1,250 MHz ``clk`` is 0.8 ns with 24 ps of setup uncertainty and 10 ps
for hold; ``reg_clk`` and the shift mode are as above. The sign-off's
clock arrival figures at SS are 395 ps for ``clk`` and 118 ps for
``reg_clk`` at 1,000 MHz, and 390 and 134 ps at 1,250 MHz (run 019).

Clock skew between the registers of any two tiles is 14.2, 11.7 and
11.1 ps at SS, TT and FF at 1,000 MHz, and 20.9, 16.3 and 13.7 ps at
1,250 MHz, against 100 ps (run 038, flat). Release 1.5 had 16.0 and
17.6 ps at SS, release 1.4 25.6 and 27.8 ps, release 1.3 11.0 and 22.5 ps. From release 1.5 each tap's
banks hang on one delay chain, set against the tile registers' arrival. In release 1.4 the tile's clock reaches its registers
behind two gates or one, and the tile's own spread is 11 ps; the rest lies
between the trunk's taps. Behind each stage B bank's gate the registers
hang on leaves that the tap's tree balances with the bank's other
registers. The port registers sat within 16 ps of their mean clock arrival
(run 010).

Port budgets
~~~~~~~~~~~~

A budget is the delay left outside the macro, counted from the mean clock
arrival at the macro's port registers, so the clock insertion above is
already within it. The inside column is what the macro keeps of the period
after the setup uncertainty. Every minimum delay is 0, so the macro meets
hold for any outside path of zero delay or more from the mean clock
arrival. Inputs are timed from a BUFx4_ASAP7_75t_R driver, ``sample`` into
4 fF and other outputs into 10 fF, with 5% on-chip variation on cells and
wires.

.. list-table::
   :header-rows: 1
   :widths: 55 15 15 15

   * - ports (functional mode)
     - clock
     - outside
     - inside
   * - ``cmd_valid``, ``cmd_data``, ``cmd_sop``, ``cmd_eop``, ``cmd_sync``, ``cmd_bsn`` in, ``cmd_ready`` out
     - clk
     - 400 ps
     - 570 ps
   * - ``trig_in``, ``sync_in``
     - clk
     - 550 ps
     - 420 ps
   * - ``sample``
     - clk
     - 350 ps
     - 620 ps
   * - ``reg_req``, ``reg_write``, ``reg_addr[7:2]``, ``reg_wdata`` in, ``reg_ack``, ``reg_rdata`` out
     - reg_clk
     - 2.5 ns
     - 2.35 ns
   * - ``scan_en``, ``test_mode``, ``scan_in[71:0]``, ``scan_out[71:0]``
     - clk
     - 400 ps
     - 570 ps
   * - ``scan_in[72]``, ``scan_out[72]``
     - reg_clk
     - 400 ps
     - 4.45 ns

In the shift mode every port has 3.0 ns outside and 6.7 ns inside, on
``reg_clk`` for the register port and chain 72, and on ``clk`` for the rest.

The constraints leave these outside any budget:

- ``rst_n`` and ``reg_rst_n`` are asynchronous. Their paths from the pin to
  the first flop of their synchronizer are bounded to 1 ns, and have no hold
  check.
- ``reg_addr[1:0]`` drive nothing, because addresses are byte addresses of
  words.
- In the functional mode ``scan_en`` and ``test_mode`` are held at 0, so
  the timing models have no arcs on them.

A chip flow reads the hand-off SDCs as they are. Each budget is given
against its clock with a ``-reference_pin``, the port register nearest the
mean clock arrival at that corner, so the files need no procedure and no
clock-tree measurement of their own. The pin differs between the corners,
so each corner has its own file: ``dds_top.func.ss.sdc`` goes with the SS
Liberty and parasitics, ``dds_top.func.ff.sdc`` with the FF views, and the
shift files likewise. They are in ps, and they also set the port drivers,
the loads, the 5% derates and the propagated clocks. The project's own mode
SDCs compute the same budgets through ``at_mean_arrival``, a procedure of
the sign-off command's SDC library, which a chip flow does not need.

.. list-table::
   :header-rows: 1
   :widths: 40 25 25 10

   * - timing figure
     - 1,000 MHz
     - 1,250 MHz
     - run
   * - setup slack at SS, 5% OCV
     - +80.8 ps
     - +21.9 ps
     - 019
   * - hold slack, worst corner
     - +10.3 ps at FF, on a scan input inside stage B
     - +9.9 ps at FF, on a scan input inside stage B
     - 019
   * - hold slack of the ports, worst corner
     - +13.9 ps at FF, on ``reg_wdata[13]``
     - +14.6 ps at FF, on ``scan_in[53]``
     - 019
   * - flat broadcast, mute and phase reset into all 16 tiles, SS
     - setup +599.8 ps, hold +122.9 ps
     - setup +418.5 ps, hold +126.5 ps
     - 019
   * - the same at FF
     - setup +787.0 ps, hold +48.7 ps
     - setup +598.9 ps, hold +50.3 ps
     - 019
   * - tile setup slack at SS
     - +42.9 ps
     - +37.2 ps
     - 019
   * - tile hold slack, worst corner
     - +13.6 ps
     - +12.4 ps
     - 019

From release 1.5 the top keeps at least 15 ps of setup at SS at both
grades (run 038: +99.7 and +33.2 ps). At 1,250 MHz ``trig_in`` and
``sync_in`` read +36.3 ps in run 033: their first flops sit under their pins, and
hold at FF against the reference register, which needs about 45 ps of
minimum path delay, is met with +21 to +25 ps. The table above is run
019's; run 033's port and tile figures are in the release history,
section Release 1.5, and the tile's are the same in release 1.6.

The flat timing of the top with its 16 tiles (``make flat-timing``,
reports in the hand-off folder) now judges every path of the flat design
at SS and FF in both modes. In run 038 its worst setup at SS is +40.4 and
+33.7 ps at 1,000 and 1,250 MHz, and its worst hold +6.6 and +7.4 ps at FF,
all inside a tile. A chip flow that times the
block flat should find the same.

Resets
------

Both resets are active low and asynchronous at the pins, and each is taken
through a two-flop synchronizer. Both clocks must run during either reset.
The reset pins may change at any time.

============= ============================ ===================================
reset         minimum length               clears
============= ============================ ===================================
``rst_n``     40 ``clk`` cycles and        the core: command port, bank,
              8 ``reg_clk`` cycles         controller, accumulators, tiles
``reg_rst_n`` 8 ``reg_clk`` cycles         the register port and its staging
                                           profile
============= ============================ ===================================

- ``cmd_ready`` falls as soon as the core reset is synchronized and rises
  only after the core has left reset, which takes the synchronizer and a
  delay of 20 ``clk`` cycles. The sequencer must wait for it.
- No register access is acknowledged while the core is in reset. An access
  held through the reset is performed at the third ``clk`` edge after the
  one at which ``cmd_ready`` rises.
- ``reg_rst_n`` leaves the core running.

Scan and test modes
-------------------

Scan is full, with muxed-D scan flops, in 73 chains. No chain crosses a
clock domain.

============================ ============ ================================
chains                       clock        pins
============================ ============ ================================
4 in each tile, 64 in all    clk          ``scan_in/out[4t+c]``
8 of the top's own           clk          ``scan_in/out[71:64]``
1 of the top's own           reg_clk      ``scan_in/out[72]``
============================ ============ ================================

Run 010 shifted a pattern through all 73 chains, which held 254 to 682
flops. ASAP7's scan flop has only an inverted output, so chains invert. The
scan shift simulation of the top (``make scan-shift-top``) writes the
length and the number of inversions of every chain.

============ ============ =============== =====================================
mode         ``scan_en``  ``test_mode``   use
============ ============ =============== =====================================
functional   0            0               operation, both must be tied or held
shift        1            1               both clocks at 10 ns
============ ============ =============== =====================================

``test_mode`` holds the tiles' clock gates open. The resets have no test
bypass. The tester reaches the reset nets through the chains, and the reset
pins reach only their synchronizers in every mode.

Latency and alignment
---------------------

- An event on ``trig_in`` sampled at edge n gives the new profile's first
  samples on ``sample`` from edge n+17 to edge n+18, 17 cycles against a
  limit of 20. ``sync_in`` takes the same path, so a phase reset acts on the
  same sample as a trigger at the same edge.
- The top testbench measured 17 cycles and 64 samples a cycle at both
  grades (run 019): 17 ns at 1,000 MHz and 13.6 ns at 1,250 MHz.
- Phase resets, mute and profile switches act on a cycle boundary, on the
  same sample in all 64 lanes.
- A command packet is written to the bank at the fourth edge after its
  ``cmd_eop`` word.

``dds_top_lane_alignment.txt`` holds the results of the testbench's
alignment test on the RTL, one line for each event (``phase_reset``,
``mute_on``, ``mute_off``, ``switch``, ``reversal``, ``sync_trigger``,
``sync_only``) and each of the 64 lanes, with the sample on which the lane
first changed and the sample that the model gives. ``make handoff`` fails
when a lane fails or when an event or a lane is missing.

Not checked
-----------

- The three SPEF files are one extraction under the name of each corner,
  because ASAP7 has one set of extraction rules. The corners differ only in
  the cells' libraries.
- The timing models cover the functional mode alone. Shift-mode timing at
  the pins was signed off in the block's own runs (run 010), not in a model.
- The scan capture mode has no constraints, and no test patterns or fault
  coverage were made.
- Only static drop was analysed, with the bump pattern above. Power was
  analysed at TT only.
- The DRC deck checks a sample of each die's windows. Four draws covered
  all 40 of the tile's windows (run 010), and 24 draws covered 668 of the
  top's 876 (run 014) on the top's layout of 1.0.1. The 208 that no draw
  reached lie over the tiles and at the ends of the control strip. The
  layouts new in 1.1 had 11 draws at each top, which reached 498 windows
  at 1,000 MHz and 470 at 1,250 MHz, and 9 at the 1,250 MHz tile, which
  reached all 40 (run 021). The kit has no antenna rules.
- The lane-alignment results file is made from a simulation of the RTL.
- The views check compares the metal layers of the LEF and the GDS, not
  their cut layers.
