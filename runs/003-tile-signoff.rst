003 Tile from placement to sign-off
===================================

Commits e30d7e8 (layout) and 29c53e0 (record), 8 threads for the flow and
6 for sign-off. Four whole sign-off runs were made on the first outline and
one on the shrunk core.

What the runs decided
---------------------

- Run 1 failed equiv and rtl. The scan chains exist only in the layout, and
  the configuration did not say so. An ``[[inserted]]`` entry holding
  ``scan_en`` at 0, with the scan ports listed, fixed both.
- Run 3 had one DRC marker, V0.M1.AUX.3 at (10.70, 53.33): a router wire
  on M1 beside an OR2x2. Signals now route on M2 to M6, as the platform's
  own flow does. M1 stays for the cells' own pins and rails.
- The first timing run left 8 nets without parasitics. The scan stitch had
  named its output buffers with bare brackets, which the timer reads as
  bus bits. The clock-tree stage renames them.
- Run 4 was open only on its record, but the project's utilization check read 57.5%
  against 62%. The core was sized from the synthesized area plus 15%, and
  the routed tile grew less than that. The core was shrunk from
  41.04 x 82.08 um to 39.744 x 79.38 um (736 sites by 294 rows).

Before and after the shrink
---------------------------

=========================== ============== ==============
figure                      run 4          run 5
=========================== ============== ==============
core                        41.04 x 82.08  39.744 x 79.38
utilization (own check)     57.5%          61.5%
setup slack at SS           +42.3 ps       +32.1 ps
hold slack at FF            +12.3 ps       +13.2 ps
cell area                   1,916 um^2     1,920 um^2
power (TT workload)         7.15 mW        7.17 mW
DRC markers judged          0              0
verdict                     OPEN (record)  FAIL (record)
=========================== ============== ==============

Run 5 failed only its record, because the pending row for the record had
nothing left under it. The row was removed and the figures were recorded in
``runs/signoff.csv``.

Lines from run 5::

    PASS  slack        30 of 30 items passed, 85 s
    PASS  clocks       10 of 10 items passed, 247 s
    PASS  ir           2 of 2 items passed, 350 s
    PASS  drc          3 of 3 items passed, 439 s
        note: the deck ran on 36 of the die's 45 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 421 s

Not checked here: the deck samples 36 of 45 windows. Two more draws were
clean on the larger outline, none yet on this one.
