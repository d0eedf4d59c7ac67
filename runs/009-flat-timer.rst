009 Flat timing in the router
=============================

The flat timing report reads the top and its 16 tiles from the netlists and
parasitics of both levels' sign-off runs and times the broadcast, mute and
phase-reset paths into every tile at SS and FF. It ran in OpenSTA because
the router's timer had read the tiles' adder paths about 130 ps worse in a
flat run than on the tile alone. The layouts of run 005 (commit
61bc627) were timed in both timers, flat and with the tile alone, at SS and FF with 4
threads, to find where the difference comes from.

The path
--------

The path that shows it ends at ``u_tile_0/u_base.tile_freq[47]``. It starts
at ``u_base.index_rate[0]`` and runs up the carry chain of ``tile_freq =
freq_2 + (index_rate << 2)``. Gate delays in ps, from the path reports
(``report_checks -fields {slew cap input_pins fanout}``):

============ ======= ====== ====== ======= ======= ===================
arc          cell    router router OpenSTA OpenSTA inputs held in
                     flat   alone  alone   flat    tile 0
============ ======= ====== ====== ======= ======= ===================
_24104_/CON  FAx1    53.44  46.15  46.15   46.15   A, CI at 1
_24106_/CON  FAx1    42.63  33.84  33.83   33.83   A, CI at 0
_24108_/CON  FAx1    42.09  33.65  33.64   33.64   A, CI at 1
_24110_/CON  FAx1    34.52  27.33  27.33   27.33   A, CI at 1
_24180_/Y    OA331x2 67.57  56.86  56.87   56.87   A2, A3, B3, C1 at 1
_24227_/Y    AO221x1 40.39  36.23  36.20   36.20   A1, B1, B2 at 1
_24228_/Y    MAJx2   42.17  33.49  33.39   33.39   A, C at 1
_24230_/Y    MAJx2   42.34  34.02  34.01   34.01   A, C at 1
_24231_/CON  FAx1    44.93  35.89  35.89   35.89   A, CI at 1
_24236_/Y    MAJx2   49.81  39.92  39.92   39.92   A, C at 0
_24237_/CON  FAx1    37.32  25.73  25.72   25.72   A, CI at 0
_24241_/Y    MAJx2   50.85  43.15  43.15   43.15   A, C at 1
_24244_/Y    MAJx2   42.89  33.94  33.94   33.94   A, C at 1
_24246_/Y    MAJx2   42.35  33.90  33.90   33.90   A, C at 1
_24247_/CON  FAx1    36.02  27.95  27.95   27.95   A, CI at 1
8 other arcs         312.89 311.68 311.46  311.46
data path            985.88 857.39 856.98  856.98
slack                -54.61 +73.89 +74.28  +74.28
============ ======= ====== ====== ======= ======= ===================

The 15 gates in the table carry 127.4 ps of the 128.9 ps. Each of the
other arcs agrees within 0.7 ps, and the wires and clocks within 0.2 ps.
Some lines of the two flat reports (router first, OpenSTA second)::

         1    1.81   76.22   53.44  677.73 ^ u_tile_0/_24104_/CON (FAx1_ASAP7_75t_L)
         2    2.75   30.64   67.57  921.07 v u_tile_0/_24180_/Y (OA331x2_ASAP7_75t_L)
                                   1421.09   data arrival time
                            374.99 1374.99   clock network delay (propagated)
                             43.80 1388.79   clock reconvergence pessimism
                                    -54.61   slack (VIOLATED)

         1    1.81   73.98   46.15  670.28 ^ u_tile_0/_24104_/CON (FAx1_ASAP7_75t_L)
         2    2.75   28.64   56.87  877.84 v u_tile_0/_24180_/Y (OA331x2_ASAP7_75t_L)
                                   1292.07   data arrival time
                            374.99 1374.99   clock network delay (propagated)
                             43.68 1388.67   clock reconvergence pessimism
                                     74.28   slack (MET)

The tile's worst sign-off path (``u_base.index_2[1]`` to
``u_base.base_3[24]``, +32.1 ps) reads +31.24 ps in the flat router run,
+31.98 ps on the tile alone in the router and +32.07 ps in OpenSTA either
way. Its only changed arcs are ``_23558_/Y`` (49.38 to 49.66 ps) and
``_23559_/Y`` (52.14 to 52.59 ps).

Cause
-----

The usual suspects were ruled out first:

- Parasitics. Both timers count 234 drivers without parasitics in the flat
  read (14 in each tile and 10 in the top), against 14 on the tile alone.
  They are 232 unloaded carry outputs of full adders and the two unused
  register address inputs (``reg_addr[1:0]``).
- Derates, libraries and corner. The same SDC and Liberty files are read,
  and every arc outside the 15 gates agrees.
- Clocks. Latency at the capture register is 374.99 ps in both timers, CRPR
  is 43.80 and 43.68 ps, and the setup time is 22.32 ps in both.
- Port slews and name mapping. The path does not touch a tile port, and its
  arcs outside the 15 gates carry the same slews and loads.

The extra delay comes from the router's model of inputs that switch
together. The router adds 4 to 12 ps to a gate where it takes two of its
inputs to carry one signal (the tool notes give the delay calculator's
lines). On the adder paths it does so only where the tile index is a
constant. The tile alone in the router, with ``tile_index`` held at 0 by
``set_case_analysis``, reads -54.61 ps, exactly the flat figure, and +73.89
ps with the index free. The same happens in tiles 1, 2 and 8, whose paths
into ``u_base.index_rate[45]`` lose 81 to 90 ps (-12.30, -2.20 and -2.28 ps
flat). In the other twelve tiles it costs under 1 ps.

The added delay is wrong on these paths. The strapped index is loaded into
``index_in`` and ``index_2``, and in tile 0 it makes ``index_rate`` equal to
``rate * 0``, so these registers never change in functional operation. With
their outputs held at those values (``set_case_analysis`` in a probe
script), OpenSTA finds every gate of the tile 0 path with a constant
output, and each of the 15 gates above with two inputs held at one value
(last column). Inputs that never switch cannot switch together, and the
path cannot carry a transition. With the same registers held, the router's
worst setup slack of every tile is the same with and without the model
within 0.06 ps (+45.4 to +46.1 ps at SS), and no hold slack under 234 ps
changes.

Effect on the tile margin
-------------------------

On the tile alone, where no input is constant, the model still adds delay
at some gates that one signal reaches on two inputs, mostly in the lanes.
Every endpoint of the tile in the router, with the model on and off (ps):

====== ====== ========== ========= ============== ========================
corner check  worst, off worst, on largest change least slack of the ends
                                                  that change over 1 ps
====== ====== ========== ========= ============== ========================
SS     setup  +31.98     +31.98    16.9           +51.2
SS     hold   +38.30     +38.30    23.2           +73.8
FF     setup  +330.44    +330.44   8.6            +492.8
FF     hold   +13.22     +13.22    12.0           +29.3
====== ====== ========== ========= ============== ========================

Even if the model were right at every such gate, the tile's +32 ps setup
slack and +13.2 ps hold slack would stand, and the tile needs no margin
beyond them for this effect.

Decision
--------

The flat report runs in the router with the model off, which is also how
the sign-off timer reads these cells. The tool include names the timer
(``FLAT_TIMER``), and the flat design script takes the timer's own setting
from ``FLAT_TIMER_SETUP``. Without ``FLAT_TIMER``, the flat timing target
falls back to OpenSTA. A setting that the timer does not know stops the
run with an error.

=============================== ========= ============== ===============
figure (ps)                     OpenSTA,  router,        router,
                                run 005   model on       model off
=============================== ========= ============== ===============
broadcast setup, SS             +596.1    +596.1         +596.1
broadcast hold, SS              +131.5    +131.5         +131.5
broadcast setup, FF             +790.4    +790.4         +790.4
broadcast hold, FF              +52.9     +52.9          +52.9
flat design setup, SS           +32.07    -54.61         +31.98
flat design setup, FF           +289.46   +289.66        +289.66
flat design hold, SS            +28.15    +28.17         +28.17
flat design hold, FF            +7.89     +7.89          +7.89
failures reported               0         0              0
time for one corner, 4 threads  270 s     9 s            9 s
=============================== ========= ============== ===============

The times were taken on a shared machine and vary with its load.

OpenSTA on the changed script gives the report of run 005 line for line.
The 96 rows of the broadcast table (16 tiles, 6 groups, with their endpoint
counts) agree within 0.2 ps at both corners with either setting, because
the broadcast paths end at the tiles' input registers, before the adders.
Note that the check passed with the model on as well, since it judges only
the broadcast rows, while its list of the worst flat paths showed tile 0 as
violated. At FF the model takes tile 0's worst path from +447.8 to
+424.9 ps.

The fault case of the flat timing target fails in the router as it should:
exit status 1, with ``FAIL u_tile_5 bc_freq: no setup path`` and ``FAIL
u_tile_9 bc_mute: setup slack -258.485870 ps`` among 3 failures.

Not checked
-----------

- No circuit simulation of the full adder and majority cells with two
  inputs switching together, so the router's added delay on the lane paths
  that can switch is taken neither as right nor as wrong. Those paths keep
  51 ps of setup and 29 ps of hold slack or more with it.
- The clock skew check between tiles still runs in OpenSTA and was not
  tried in the router.
- Scan shift was not timed flat. In that mode the index registers shift,
  and the argument on held registers holds for the functional mode only.
- The flat timing target itself was not run, because it writes into the
  top's build folder. Its commands, as ``make -n`` expands them with the
  tool include's line added, were run on the run 005 layouts in a scratch
  folder and passed at SS and FF in 18 s with the fault case.
