015 make signoff for release 1.0.1
===================================

A fresh clone of commit 5c8eef7, with ``build/`` a link to a new, empty
folder outside the checkout, ran ``make signoff SIGNOFF_FLAGS=--record
RUN=015`` once at 8 threads. It built both levels from the RTL to GDS with
their ECO stages, ran the whole sign-off of each, every own check, every own
check once on a bad input, and the hand-off with its written constraints.
It took 46.0 minutes, side by side with the DRC draws of run 014, and ended
``30 passed, 0 failed``. The figures that ``--record`` wrote are those that
run 012 had committed, so ``runs/signoff.csv`` did not change and the
checkout stayed clean.

The final DEF of the top has the same SHA-256 (``db61d22c...``) as that of
run 012, which the DRC draws of run 014 read, and the tile's is that of
release 1.0 (``c93bdfe8...``).

Steps
-----

============================ ======= ===========================================
step                         seconds result
============================ ======= ===========================================
signoff-tile                 304     synthesis to GDS and views, SIGNOFF PASS,
                                     27 checks
signoff-top                  1541    synthesis to GDS, SIGNOFF PASS, 29 checks;
                                     bump list, flat timing, skew, IR, channels
utilization-tile             1       62.69%, at least 62.0%
vt-share-tile                0       SLVT 0.0% of 14,546 cells
equiv-tile                   14      EQUIVALENT (exit 0)
equiv-top                    7       EQUIVALENT (exit 0), 16 tiles as boxes
scan-shift-tile              3       4 chains, 1,593 flops, 396 to 399 long
scan-shift-top               7       73 chains, 31,197 flops, 254 to 682 long
reset-x-tile                 2       RTL and final netlist, 0 unknown outputs
reset-x-top                  6       RTL and final netlists, 0 unknown outputs
flat-timing                  16      0 failures at SS and FF
skew-tiles                   539     11.8, 10.7 and 10.6 ps at SS, TT and FF
ir-levels                    1       0 failures
check-channels-top           3       0 problems
function-bc-pipe             1       BC PIPE PASS, 0 mismatches
ramp-counters                9       RAMP COUNTERS PASS, 13 boundaries
13 fault runs                251     each check failed on its bad input
handoff                      53      views and written SDCs checked, lane
                                     alignment, 29 files
============================ ======= ===========================================

The fault runs were ``equiv-top-fault``, ``scan-shift-tile-fault``,
``reset-x-tile-fault``, ``reset-x-top-fault``, ``flat-timing-fault``,
``skew-tiles-fault``, ``ir-levels-fault``, ``check-channels-top-fault``,
``check-views-fault``, ``lane-alignment-fault``, ``bump-sources-fault``,
``function-bc-pipe-fault`` and ``ramp-counters-fault``. ``make ci`` passed
on commit b9bcdcb, which has the same flow, benches and checks, from a clean
clone with an empty HOME (``14 passed, 0 failed``, 8 minutes beside the DRC
draws).

Verdicts
--------

Some lines of the two sign-off runs (all of them are in
``015-signoff-pass.txt``)::

    PASS  drc          3 of 3 items passed, 236 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS dds_tile: 27 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, faults, record
    PASS  mutants      2 of 2 items passed
            note: survivor 14 (all): rtl/bc_stage.sv:39:
            u_bc_pipe.u_stage_b_0.enable_out stuck at 1
    PASS  drc          3 of 3 items passed, 871 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS dds_top: 29 passed; not applicable: frozen, antenna,
    rebuilt, faults, record

The lock check ran and passed at both levels.

Figures against release 1.0
---------------------------

==================================== ======================== ========================
figure                               run 010 (1.0)            run 015 (1.0.1)
==================================== ======================== ========================
tile die, utilization                3,210.9 um^2, 62.69%     the same
tile setup at SS, hold               +42.9 ps, +13.6 ps       the same
top die (goal 80,400 um^2)           79,378.7 um^2            79,378.7 um^2
top cells in the layout              28,381                   29,294
top setup at SS                      +84.1 ps                 +84.5 ps
top hold, worst corner               +4.0 ps (FF)             +9.3 ps (FF)
DRC and router violations            0, 0                     0, 0
power at the TT workload             125.34 mW                125.38 mW
IR of both levels (3%), VDD, VSS     1.73%, 1.65%             1.73%, 1.65%
skew between tiles, SS, TT, FF       11.9, 10.7, 10.6 ps      11.8, 10.7, 10.6 ps
flat broadcast, SS setup and hold    +621 ps, +128 ps         +621 ps, +128 ps
flat broadcast, FF setup and hold    +800 ps, +54 ps          +800 ps, +54 ps
trigger latency, throughput          17 cycles, 64            17 cycles, 64
==================================== ======================== ========================

The only layout change is the top's ECO round of run 012. Its 913 hold
buffers changed some rows of the flat broadcast report by up to 23 ps of
setup and 10 ps of hold, and left the worst rows as they were.

Written constraints
-------------------

``make handoff`` wrote eight SDCs, one for each level, mode and corner, and
``check-views`` read each back in a fresh session of the router against the
committed SDC. At the top::

    dds_top.func.ss.sdc: 3933 statements, clk against u_accum.rate[41]$_DFF_P_/CLK,
      reg_clk against u_reg_if.reg_rdata[22]$_DFFE_PP_/CLK
    dds_top.func.ff.sdc: 3933 statements, clk against
      u_profile_bank.g_entry[0].stored[19]$_DFF_P_/CLK, reg_clk against
      u_reg_if.hold_wdata[0]$_DFFE_PP_/CLK
                 ports   no setup    no hold  setup apart   hold apart
      func SS     1306          4          6       0.0000       0.0000  PASS
      func FF     1306          4          6       0.0000       0.0000  PASS
      shift SS    1306          4          6       0.0000       0.0000  PASS
      shift FF    1306          4          6       0.0000       0.0000  PASS
    PASS sdc dds_top: plain SDC, every port's slack within 0.1 ps of the committed SDC's

The tile's 243 ports agreed the same way. The ports with no path are
``scan_en`` and ``test_mode``, held by case analysis, the unused
``reg_addr[1:0]`` and the hold side of the two resets, and they have none
in both files. The reference pins at the top are those that the
sign-off picked. At the tile the router picked a neighbour whose clock
arrival is within 0.003 ps of the sign-off's pin. The fault runs ended::

    FAIL dds_tile: dds_tile.func.ss.sdc line 3 sources a file: source /opt/signoff/sdc.tcl
    FAIL dds_tile: func SS: bc_mute setup slack 560.5736 ps written, 575.5736 ps committed, 15.0000 ps apart

Results
-------

``015-flat-timing-SS.txt`` and ``015-flat-timing-FF.txt`` are the flat
timing reports of this run, unchanged. The lane-alignment results are those
of run 010 to the byte (``010-lane-alignment.txt``), because they come from
the RTL::

    PASS lane alignment: 448 results, 7 events by 64 lanes, 0 problems

Not checked
-----------

- The sign-off's mutant check runs only the top's benches, so it still
  lists the stage B survivor. ``function-bc-pipe`` catches it (run 013).
- The DRC deck samples windows. Run 014 has the further draws.
- The port slack check compares the router with itself. On output ports
  the router reads up to 44 ps less slack than the sign-off timer at SS,
  on both files alike.
- The three SPEF files of each level are one extraction, because the kit
  has one set of extraction rules.
