013 Unit benches of the broadcast pipeline and the ramp counters
================================================================

Run 008 left two gaps in the top bench. Stage B bank 0's enable stuck at 1
survived the mutant draw, because no port of the top can show it, and the
segment counter's borrows into bits 19 to 23 were never simulated, because
a segment of 2^23 cycles is far too long for the sign-off's bench runs. Two
benches of single units now close both. They were written from the
specification, run in the simulator's four-state mode on the RTL of the
freeze, which did not change, and both run in ``make ci`` and in ``make
signoff``. Commit cd17888.

Broadcast pipeline
------------------

``tb/bc_pipe_tb.sv`` drives ``bc_pipe`` and compares every output of all
sixteen stage B banks in every cycle with a two-stage reference, X counted
as a mismatch. It runs eight stops as the controller makes them (mute, 16
muted words for the tile pipelines to drain, enable low while the data keeps
changing, then mute and enable released together), a stop with CTRL.MUTE
already set, a core reset while stopped and one during a drain, and 1,600
cycles of random traffic with resets of 1 to 45 cycles. Every bank's enable
must fall after exactly the sixteenth muted word and rise on the edge that
clears the mute, and stage B must drive a muted, enabled word with the tile
reset asserted through every core reset.

::

    2802 cycles, 112 stops and 96 releases at the banks, 8256 stopped bank cycles, 0 mismatches
    BC PIPE PASS

``function-bc-pipe-fault`` plants the survivor and its opposite in copies of
the pipeline, and the bench fails on both::

    BC PIPE FAIL cycle 46 bank 0 tile_enable got 1 expected 0
    BC PIPE FAIL cycle 1 bank 0 tile_enable got 0 expected 1

The sign-off's mutant check runs only the benches of the top, so it still
lists the survivor (``rtl/bc_stage.sv:39: u_bc_pipe.u_stage_b_0.enable_out
stuck at 1``, run 012). ``function-bc-pipe`` is the test that catches it.

Ramp counters
-------------

The controller has one 24-bit counter for ramps and dwells.
``tb/ramp_ctrl_tb.sv`` runs the controller with the accumulators and a
bench copy of the profile bank through four profiles:

======= ========================= =========== ===========
profile mode                      ramp length dwell
======= ========================= =========== ===========
0       triangular, phase restart 0xFFFFFF    0x800000
1       one-shot, then 2          0x800000    0xFFFFFF
2       one-shot, then 3          0           0x800001
3       one-shot, hold            3           2
======= ========================= =========== ===========

The counter passes through every value from 0xFFFFFF to 1 once from a ramp
load and once from a dwell load, with lengths taken from the bank and from
the working copy. ``model/ramp_boundaries.py`` gives the expected cycle and
state of every segment start from the model's own arithmetic in closed form,
and the model's tests hold that closed form to the cycle model at small
sizes. The bench compares P, F, R, amplitude, mute and phase reset at each
of the 13 boundaries, and in between requires R, amplitude and mute to hold
and P and F to follow the accumulator law. It also counts the borrows of the
counter and fails unless every bit from 1 to 23 takes one in a ramp and in a
dwell::

    RAMP COUNTERS PASS: 13 boundaries over 83887113 cycles, every bit 1 to 23 borrowed into in ramps and dwells

The run takes about 9 s. A copy whose counter loses the borrow into bit 20
fails at the first boundary::

    MISMATCH cycle 16777225 (boundary): got P 6fd25fb01460 F e4187e5f74e1 R 00002b6d93a5 ...
      model P 6fd25fb01460 F e4187e5f74e1 R 000000000000 ...

Copies that lose the borrow into any one of bits 1 to 23, or a working ramp
length that loses one of bits 19 to 23, failed the same way in trials that
are not kept as targets.

Not covered
-----------

- The pipeline bench drives the stop sequence itself. That the controller
  makes it is left to the top bench.
- The specification gives stage A no reset values, so in the first cycle
  after a core reset the pipeline bench accepts either the reset word or the
  word passed through, as long as every bank agrees.
- The counter bench reads the counter inside the controller to count
  borrows. Its pass or fail rests on the outputs alone. It runs one fixed
  scenario, without the ports, sync, mute or enable.
