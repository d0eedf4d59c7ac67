018 Core reset order at 1,250 MHz
=================================

The core logic takes ``rst_n`` through the ``clk`` synchronizer and a
delay, so that the register clock's copy of the reset blocks ``reg_ack``
first. That copy can take three ``reg_clk`` edges (15 ns) when its first
flop misses an edge. With the 16-cycle delay the core's copy falls no sooner
than 17 ``clk`` periods after ``rst_n``, which is 17 ns at 1,000 MHz but
13.6 ns at 1,250 MHz, and the core side of the register port clears one
period later. A core read whose acknowledge is crossing at that moment is
then acknowledged with read data that the reset has already cleared
(finding S1 of the design review).

Order at both grades
--------------------

The earliest case on the core side has the ``clk`` synchronizer take
``rst_n`` at the first edge. The latest case on the register side has the
copy fall at the third ``reg_clk`` edge, and ``reg_ack`` can still be set on
that edge. The margin is the time from that edge to the fall of
``core_rst_n``.

========= ===== ================== ================== ========
grade     delay ``core_rst_n``     core flops clear   margin
========= ===== ================== ================== ========
1,000 MHz 16    17.0 ns            18.0 ns            +2.0 ns
1,250 MHz 16    13.6 ns            14.4 ns            -1.4 ns
1,000 MHz 20    21.0 ns            22.0 ns            +6.0 ns
1,250 MHz 20    16.8 ns            17.6 ns            +1.8 ns
========= ===== ================== ================== ========

The constraints hold the reset pins' paths to the synchronizers within one
``clk`` period, so the skew between the two copies takes at most 0.8 ns of
the 1.8 ns at 1,250 MHz.

The minimum core reset stays at 40 ``clk`` and 8 ``reg_clk`` cycles. The
synchronizer (3 cycles), the delay (20) and the flush of stage A, stage B
and the 12 tile stages (14) now add up to 37 ``clk`` cycles, against 33
before. In time the 40 cycles are 40 ns at 1,000 MHz and 32 ns at
1,250 MHz, and the 8 ``reg_clk`` cycles are 40 ns at both, so the core
reset lasts at least 40 ns at both grades. The release was checked too. The
block must outlast the acknowledge synchronizer after the core has cleared
``acknowledge_level``, which needs ``rst_n`` low for at least 24 ``clk``
periods plus 5 ns (29 ns at 1,000 MHz, 24.2 ns at 1,250 MHz), so 40 ns is
enough.

Change
------

``CORE_DELAY`` in ``rtl/rst_sync.sv`` goes from 16 to 20 cycles, and the
comments in ``rst_sync.sv`` and ``cmd_if.sv`` follow it. The specification
(section Resets) now gives the reason and each reset's minimum length in
time at both grades. The integration notes give the new delay. The core
logic now takes and leaves the reset 4 cycles later, so ``cmd_ready`` rises
4 cycles later after a core reset. The testbenches are unchanged.

Runs
----

Every run below used the RTL. The top testbench ran through the sign-off
command (lock, design and bench) and also directly in the simulator. The
read test is the project's check ``make reset-order``
(``tests/cases/reset_order_tb.sv``). It builds a copy of ``rst_sync`` with
one more ``reg_clk`` flop on the register clock's copy, which stands for the
first synchronizer flop missing an edge, and reads CTRL (written to 5) with
``rst_n`` falling at 0.03 ns steps from the request, 1,000 reads at each
period. A correct read gives 5 or, once the access has been held through
the reset, 1. ``make reset-order-fault`` runs it at 0.8 ns on a copy with
the 16-cycle delay and must see it fail.

============================================ ================ ================
run                                          delay 16         delay 20
============================================ ================ ================
top bench, 12 runs, 1.0 ns                   pass             pass
top bench, 12 runs, 0.8 ns                   pass             pass
reset and port runs, 1.0 ns (5)              pass             pass
reset and port runs, 0.8 ns (5)              pass             pass
four-state reset bench, 1.0 ns               pass             pass
read test, 1.0 ns                            0 of 1000 wrong  0 of 1000 wrong
read test, 0.8 ns                            9 of 1000 wrong  0 of 1000 wrong
============================================ ================ ================

The sign-off command gave, with 20 cycles at 1,000 and 1,250 MHz::

    PASS  bench        16 of 16 items passed, 57 s
    PASS  bench        16 of 16 items passed, 56 s

The five direct runs are reset_core, reset_sweep, reset_reg, ports and race
with the sign-off's seeds and register clock phases. The read test at
0.8 ns with the 16-cycle delay (``make reset-order-fault``)::

    WRONG read 00000000 with rst_n falling 2.52 ns after the request
    ORDER period 0.80 ns, reg_clk phase 1.15 ns: 1000 reads, 907 before the reset, 84 after it, 9 wrong, 35 acknowledged in core reset
    RESET ORDER FAIL

and with 20 cycles (``make reset-order``)::

    ORDER period 0.80 ns, reg_clk phase 1.15 ns: 1000 reads, 916 before the reset, 84 after it, 0 wrong, 0 acknowledged in core reset
    RESET ORDER PASS
    ORDER period 1.00 ns, reg_clk phase 1.15 ns: 1000 reads, 916 before the reset, 84 after it, 0 wrong, 0 acknowledged in core reset
    RESET ORDER PASS

The top bench passes with either delay, because it cannot reach this case.
Its reset_sweep run at 0.8 ns does have an access in flight when ``rst_n``
falls in 22 of its 38 rounds, with ``rst_n`` falling 0.0 to 4.8 ns after a
``reg_clk`` edge (0.2 ns steps, register clock phase 0.3 ns). At 1.0 ns it
has 17 of 33 rounds in flight, at only five phases (0.2 to 4.2 ns). In the
RTL, however, the register clock's copy always falls at the second
``reg_clk`` edge (5.2 to 10.0 ns after ``rst_n``), and ``core_rst_n`` falls
14.0 ns after ``rst_n`` with 16 cycles at 0.8 ns (17.2 ns with 20). The
swept access is also a COMMIT write, which is lost with the bank whichever
side wins. reset_core has no access in flight when ``rst_n`` falls. In
three of its five resets a COMMIT starts three edges later, before the
register clock's copy falls, and is still in flight when ``core_rst_n``
falls. It is held through the reset and carried out after it.

Open and unchecked
------------------

- The four-state reset bench fixes ``clk`` at 1.0 ns and reads no period,
  so it has not run at 0.8 ns.
- With the register clock's copy one edge late, the top bench's reset_sweep
  fails with either delay at both periods (``reg_ack high during core
  reset``). The bench allows an acknowledge on the first two ``reg_clk``
  edges after ``rst_n`` falls, and the interface allows three. The bench is
  fixed, so this stays listed as a weakness of the bench.
- The read test covers one register clock phase (1.15 ns) in the project's
  check. The runs at 0.3 and 2.1 ns with 0.1 ns steps gave the same result
  but are not part of ``make reset-order``.
- Netlists, mutants, coverage and the crossing check of this change ran only
  in the sign-off runs of the release (the release history, section
  Release 1.1). The skew between the reset pins' paths and the clock trees'
  insertion delays was not measured on a layout.
