005 Top from synthesis to sign-off
==================================

Layout from commit c08f4a4 (RTL of 1ee114f), bench and configuration of
commit 61bc627, 8 threads. The flow takes about four minutes to GDS, and a
whole sign-off of the top about 45 minutes, half of it DRC.

What the runs decided
---------------------

- Overflow. With the clock tree in, the 21.6 um strip overflowed by 213 to
  930 tracks. The congestion map put it at the strip's centre, where the
  control logic and the eight gated clock trees of the profile bank meet
  and run short of horizontal tracks. The strip went to 24.84 um, the bank
  and stage A fences to 4.32 um, two empty rows above the tiles let their
  pins escape past the M7 via stacks, placement density went to 0.35 and
  the M3 to M7 adjustment to 0.15, because the via stacks already take
  capacity. 2 tracks of overflow are left, and detailed routing ended with
  no violation.
- Hold buffers. Ordering the top's chains by clock branch cut the hold
  buffers at the tree from 4,685 to about 250.
- Parasitics. The trunk's buffers and nets shared names, so the parasitics
  reader took 28 nets for pins and left them without parasitics. They are
  now ``clkbuf_*`` and ``clknet_*``.
- Crossings. The whole run failed crossings on ``rst_n``: synthesis had
  built the reset synchronizers' test bypass as an OA222 with a redundant
  term on ``rst_n``, so the case analysis did not cut the raw pin. The
  bypass served no test purpose and was removed from the RTL (1ee114f).
- IR. With the tiles' own power counted, the drop was 2.5% on VDD and 3.1%
  on VSS. M9 straps every 43.2 um left 10 of the 15 bumps of each rail over
  no strap. M9 now runs one 2 um strap per rail under each bump column, and
  M8 is 2 um every 10.8 um: 1.34% and 1.48%.
- Coverage. The bench's ``fork``/``join`` did not compile in the coverage
  build. It is now ``join_none``, and coverage reaches 100% of lines and
  branches at both levels.

Figures
-------

============================== =====================
figure                         dds_top
============================== =====================
cells after synthesis          14,924
cells in the layout            30,944
die                            727.488 x 110.7 um
utilization (cells, macros)    72.0%
setup slack at SS              +84.0 ps
hold slack (worst corner)      +7.9 ps
clock skew, own registers      38 ps
port registers from the mean   17 ps
DRC, router violations         0, 0
power (TT workload)            126 mW, 115 mW of it in the tiles
IR drop VDD, VSS               1.34%, 1.48%
============================== =====================

Own checks on this layout:

=================================== ======================================
check                               result
=================================== ======================================
flat broadcast, mute, phase reset   SS setup +596 ps, hold +132 ps;
into all 16 tiles                   FF setup +790 ps, hold +53 ps
skew between tiles (100 ps)         SS 29.9, TT 24.6, FF 22.3 ps
IR of both levels (3%)              VDD 1.64%, VSS 1.77%
scan shift, 73 chains               pass, 254 to 682 flops
channels                            4.32 um, under hard blockages
=================================== ======================================

Verdict
-------

The whole sign-off of dds_top on commit 61bc627 gave SIGNOFF PASS: 29
checks passed and 5 had nothing to judge. The figures were written to
``runs/signoff.csv`` with ``--record``. Some lines of the run (all of them
are in ``005-top-signoff-pass.txt``)::

    PASS  crossings    5 of 5 items passed, 142 s
    PASS  slack        36 of 36 items passed, 218 s
    PASS  clocks       16 of 16 items passed, 478 s
    PASS  ir           2 of 2 items passed, 788 s
    PASS  mutants      2 of 2 items passed, 1360 s
    PASS  drc          3 of 3 items passed, 1733 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS dds_top: 29 passed; not applicable: frozen, antenna,
    rebuilt, faults, record

The flat timing reports at SS and FF, written by ``scripts/flat_timing.tcl``
from both levels' sign-off netlists and parasitics, are kept as
``005-flat-timing-SS.txt`` and ``005-flat-timing-FF.txt``.

Not checked here: the mutant draw left one survivor, stage B bank 0's
enable stuck at 1, which changes no port (the controller mutes and drains
before it stops the tiles). The DRC deck checks a sample of the top's
windows, as it does at every level. The record check compares from the
next run on.
