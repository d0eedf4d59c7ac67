029 top benches ready to be frozen, on release 1.3
==================================================

Release 1.4 is to gate the clocks of the registers that hold rate and
amplitude. Before any design change the top's two benches are frozen, so
this run made them ready on release 1.3: both take the expected REVISION
from each run's ``+revision``, and four gating tests join the sign-off's
twelve runs (the specification, section Verification). No RTL,
constraint, flow or layout file changed.

What was run
------------

- Layouts: ``build/`` linked to a new, empty folder, then ``make gds-top
  check-tile-base`` and the same with ``GRADE=1250`` at 8 threads, on
  commit 3e57fc7. Both tiles matched release 1.2's hashes, and both tops'
  final DEFs came out equal byte for byte to run 027's. The commits after
  3e57fc7 change benches, documents and make targets only, and ``make
  gds-top`` at commit 3b18bb8 rebuilt nothing at either grade.
- Sign-off, with the benches of commit 546e082 (the same as in 3b18bb8):
  ``signoff run signoff/dds_top.toml --only
  lock,design,bench,gatesim,coverage,mutants -j 7 --out FOLDER`` and the
  same for ``signoff/dds_top_1250.toml``, each with its own folder, side
  by side.
- Make targets at both grades, all passed: ``function-revision``,
  ``function-revision-fault``, ``function-revision-plusarg-fault``,
  ``function-error-mute-fault``, ``function-stale-fault``, ``reset-x-top``
  (RTL and final netlists), ``reset-x-top-fault``, ``lane-alignment``,
  ``reset-sweep-late`` and its fault, then ``check-grade-benches`` and its
  fault.

The verdict lines::

    dds_top:      lock 3/3, design 14/14, bench 16/16, gatesim 24/24, coverage 3/3, mutants 2/2
                  SIGNOFF PARTIAL dds_top (not signed off): 6 passed
    dds_top_1250: lock 3/3, design 14/14, bench 16/16, gatesim 24/24, coverage 3/3, mutants 2/2
                  SIGNOFF PARTIAL dds_top_1250 (not signed off): 6 passed

PARTIAL is the verdict of every ``--only`` run. The layout, timing and
power checks were not run again, since nothing that they read changed
after run 027.

Runs and tests
--------------

Edges of each new test in its run, from the bench logs of the sign-off's
RTL runs (1,000 / 1,250 MHz). The tests of release 1.3 kept their edge
counts, and the workload run its stimulus and activity.

=================== === ==== ============= =========================================
test                run seed edges         what the log says
=================== === ==== ============= =========================================
``gate_rate``       3   18   5,741 / 5,701 96 cases, 709 / 704 profiles, a moved
                                           sample in all 16 tiles in every case
``gate_resets``     7   21   1,273 / 1,429 5 events aligned in all 64 lanes
``gate_amplitude``  8   19   581 / 580     32 cases, 64 profiles, all 16 tiles in
                                           every case
``gate_events``     11  20   2,030 / 2,140 18 events aligned in all 64 lanes
=================== === ==== ============= =========================================

The gate-level runs printed the same case and profile counts. In the
netlist simulation the runs with gating tests took 0.5 to 0.7 s each,
against 7 to 8.5 s for the switching and enable runs.

Coverage and mutants
--------------------

============================ ===================== =====================
figure                       run 027 (1.3 benches) run 029
============================ ===================== =====================
lines, both grades           967 of 967 (100%)     967 of 967 (100%)
branches, both grades        683 of 683 (100%)     683 of 683 (100%)
all mutants, both grades     29 of 30 (3 proved    29 of 30 (3 proved
                             equivalent)           equivalent)
control mutants, both grades 20 of 20              20 of 20
============================ ===================== =====================

The draw is the same 53 mutants as in run 027, because the RTL is the same.
To see which of them the new tests catch, every drawn mutant was run with
the sign-off's own mutant bench (``+signoff_mutant=N``) on each gating test
alone and on each run without its gating tests, at each grade's period:

- The gating tests catch 39 of the 49 caught mutants at both grades (15 of
  the 20 control mutants). ``gate_events`` catches 37, ``gate_resets`` 32,
  ``gate_rate`` 28 (27 at 1,250 MHz) and ``gate_amplitude`` 27.
- No mutant is caught by a gating test alone. Every caught mutant also
  fails at least one run of release 1.3's tests.
- The survivor is the one of run 027: stage B bank 0's enable stuck at 1
  (``rtl/bc_stage.sv:39``). It keeps tile 0's clock running while the
  block is disabled, and the tile then takes the same word again, so no
  output changes. ``gate_events`` changes rate and amplitude while the
  tiles are stopped, but the broadcast word does not change until ENABLE,
  so it does not catch it either. ``function-bc-pipe`` catches it at the
  pipeline's own ports (run 013).

Stale bits
----------

``function-stale-fault`` applies each patch of ``tests/cases/stale_*`` to a
copy of the RTL and runs the test that covers it alone. First lines of each
failure at 1,000 MHz (1,250 MHz fails in the same case)::

    stale_tile_rate_bit_0: ERROR edge 192 (19200): rate bit 0 cleared: sample word matches no expected state
    stale_tile_rate_bit_17: ERROR edge 4336 (433600): rate bit 17 set: sample word matches no expected state
    stale_tile_rate_bit_47: ERROR edge 5696 (569600): rate bit 47 cleared: sample word matches no expected state
    stale_tile_amplitude_bit_0: ERROR edge 192 (19200): amplitude bit 0 set: sample word matches no expected state
    stale_tile_amplitude_stage_5: ERROR edge 171 (17100): sample word matches no expected state
    stale_bank_9_rate_bit_3: ERROR edge 1056 (105600): rate bit 3 cleared: sample word matches no expected state

With the stale rate bit 0 only tile 0 differs (lane 3, 13,850 for 13,851),
and with bank 9's stale bit only tile 9. Before the gating tests, release
1.3's twelve runs were run on the same six patches at 1,000 MHz: all
twelve passed on five of them, and only the stale delay line stage, which
holds the amplitude of the first profile, failed in every run.

REVISION
--------

``function-revision-plusarg-fault`` ended as it must at both grades::

    BENCH FAIL reset_reg ... bench: no +revision plusarg with the expected REVISION
    RESET X FAIL bench: no +revision plusarg with the expected REVISION
    RESET X FAIL REVISION reads 00000200 after reset, expected 00000201

``reset-x-top`` read 00000200 after each of its four resets on the RTL and
on the final netlists of both grades.

Not run or still open
---------------------

- ``lane-alignment-eco`` takes the ECO's REVISION from ``ECO_METAL`` and
  was only expanded by make, since no ECO is in the tree.
- The one-bit rate cases change the rate in up-ramp segments only. In a
  down ramp the broadcast rate is negated, so one profile bit is not one
  broadcast bit there.
- ``gate_events`` predicts the edge at which each CTRL write lands and
  stops as a bench error if it lands elsewhere. It never did at any of the
  six register clock phases or either period.
- The six patches are a sample: stale bits in the tile base's copies of the
  rate and of t*R, and in stage A, were not patched. The mutant check of
  release 1.4 will draw from its own enables.
