012 Hold margin at the top
==========================

Release 1.0 left the top with +4.0 ps of hold at FF (run 010), on the
register port's ``reg_wdata[0]``. The worst path inside the top had
+6.1 ps, from profile bank entry 7 into ``u_ramp_ctrl.start_freq[22]``.
At FF, 127 endpoints had less than 10 ps. Both paths are read from the
sign-off's FF hold report of run 010.

The port path
-------------

The budget's minimum input delay of 0 counts from the reference pin, which
sits at the mean arrival of ``reg_clk`` (57.5 ps). The capturing flop
``u_reg_if.hold_wdata[0]`` hangs on another leaf and is clocked 8.4 ps
later. The data needs the input buffer and one AO32 gate, 28.4 ps after
the reference edge, against 81.9 ps required::

    0.0575 v input external delay
    0.0719 v input61/Y (BUFx2_ASAP7_75t_L)
    0.0859 v _19176_/Y (AO32x1_ASAP7_75t_R)
    0.0659 ^ u_reg_if.hold_wdata[0]$_DFFE_PP_/CLK
    0.0100   clock uncertainty
    0.0060   library hold time
    0.0040   slack (MET)

The flop sits under its pin on purpose, so that the port needs no wire
across the strip, and a short input path is what a minimum delay of 0
gives. The next port bit, ``reg_wdata[1]``, had +9.2 ps.

The internal path
-----------------

The bank entry launches on its gated branch at 203.5 ps, and
``start_freq`` captures on the ungated branch at 234.6 ps, 26 ps later once
the common path's pessimism is removed. The data passes one OAI21 and the
buffer ``hold8145``, which the repair on global routes inserted there.

Cause
-----

Both are where the flow's hold repair stopped. The clock tree and route
stages repair hold to 5 ps on global-route estimates, and the ECO stage ran
a round on extracted wires only below 3 ps. The routed top read 4.2 ps
after extraction (``routed top: setup 68.7 ps, hold 4.2 ps, limits met``),
so no round ran, and the sign-off then read 4.0 ps. Neither path shows a
placement fault of a pin or a flop.

Fix
---

The ECO stage now holds hold to 10 ps on extracted wires
(``eco_hold_margin``, in the clock tree section of the top's settings),
which is one hold uncertainty. The earlier stages are unchanged. The round
found 98 endpoints under 10 ps, inserted 913 hold buffers and resized 207
cells, and its detailed route ended with no violation. The router then
read +68.6 ps of setup at SS and +10.1 ps of hold at FF.

========================================= ============ ============
sign-off figure, top                      run 010      run 012
========================================= ============ ============
hold slack at FF (ps)                     +4.0         +9.3
endpoints under 10 ps of hold at FF       127          3
worst register port hold at FF (ps)       +4.0         +13.7
setup slack at SS (ps)                    +84.1        +84.5
hold buffers                              2,358        3,271
cell area (um^2)                          4,090.2      4,162.6
power (mW)                                125.34       125.38
wire length (um)                          314,453      315,396
========================================= ============ ============

The worst hold path is now a scan-in pin inside stage B bank 14
(``rate_out[25]`` into ``freq_out[25]``), 0.7 ps under the router's figure.
The tile is unchanged.

Run
---

``make signoff-top SIGNOFF_FLAGS=--record`` on the working tree of commit
a802dfc with the new margin, at 8 threads. The top gave SIGNOFF PASS with
29 checks, and the default DRC draw passed on the new layout. The figures
went to ``signoff.csv``. Flat timing, skew between tiles, drop at both
levels and the channel check ran after it and passed. Run 013 has the
further DRC draws on this layout.
