Release history
===============

Yungas-DDS has had ten releases. Each is a commit whose layouts a
recorded ``make signoff`` built and signed off, and on which
``signoff run --release`` then passed at every level. From release 1.1
each release has two speed grades, 1,000 MHz and 1,250 MHz, from the same
RTL, outline and pins.

======= ======= ===================== ==================================================
release commit  runs                  main change
======= ======= ===================== ==================================================
1.6     e91b21c 038, 039              a disarming ARM write keeps the armed index, the
                                      interface's edges and outcomes given in full
1.5.1   ed6fccc 035, 036, 037         the tile's two stage 2 compare survivors proved,
                                      a short README and this history
1.5     6fb6b18 032, 033, 034         at least 15 ps of setup at SS at every level and
                                      grade, one delay chain a clock tap, tile hold
                                      margins by path class
1.4     b863f4f 029, 030, 031         clock gates on the registers that hold for a
                                      whole segment
1.3     656eb33 027, 028              ECO 1 carried into the base layers
1.2.1   022bd77 023, 025, 026         ECO 1, mute on command error, in metal alone
1.2     cd0628f 022, 024, 025, 026    spare cells and a metal revision
1.1     0403618 017 to 021            the 1,250 MHz grade, core reset 20 cycles after
                                      the early reset
1.0.1   5c8eef7 012 to 016            stand-alone hand-off SDCs, top hold repaired to
                                      10 ps, unit benches
1.0     72fee30 001 to 011            first release, both levels at 1,000 MHz
======= ======= ===================== ==================================================

Every run, with its stage, slacks and area, stays in the run table
(``runs/index.rst``) beside its record.

Release 1.6
-----------

Release 1.6 is commit e91b21c. Run 038, ``make signoff`` from a clean
checkout of commit 1674065 at 8 threads, gave SIGNOFF PASS on all four
configurations at the first attempt (118 passed, 0 failed). Run 039
passed the release bars on its layouts. Between 1674065 and e91b21c only
documents, run records and ``signoff/pending`` differ, and no stage or
check reads them.

- Arming: a register ARM write with bit 8 clear disarms and leaves the
  armed index as it is, so ARM.PROFILE and STATUS.ARMED_PROFILE keep the
  last armed index while ARMED is 0, as the interface, section Register
  map, gives it. Release 1.5.1 loaded the index on every ARM write. The
  locked top bench's ``ports`` run now disarms with another index and
  reads both registers. It fails on release 1.5.1's RTL at both grades and
  passes on release 1.6's (run 038's record).
- REVISION reads 0x00000500 (BASE 0x05, METAL 0x00). The top is laid out
  again. The tile's RTL, constraints and flow are those of release 1.5,
  and its recorded figures equal run 033's in every row.
- ``make equiv-rtl-base`` proves each level's RTL equal to release 1.5.1's
  with the arming fix and REVISION written into the top's reference (the
  specification, section Release 1.6 against release 1.5.1).
- The interface and the integration notes give ``reg_clk`` a limit of
  5.3 ns, from the core reset's order at 1,250 MHz, and the edges at which
  writes act, reads sample and STATUS changes, the port's first edges after
  ``reg_rst_n``, and the outcome of a commit against any switch. The
  specification's saturation rule now names every s that saturates.

Figures against release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.6's figures are from run 038 and release 1.5's from run 033. The
tile's are the same in both and are not repeated.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - target
     - 1,000 MHz, 1.5
     - 1,000 MHz, 1.6
     - 1,250 MHz, 1.5
     - 1,250 MHz, 1.6
   * - power at the TT workload (goals 118.0 and 154.3 mW)
     - 114.58 mW (the top's own cells 7.92)
     - 114.81 mW (the top's own cells 8.15)
     - 151.97 mW (10.50)
     - 151.76 mW (10.29)
   * - top's setup at SS, TT and FF
     - +113.8, +221.1, +265.4 ps
     - +99.7, +242.5, +283.9 ps
     - +23.0, +91.3, +118.6 ps
     - +33.2, +90.8, +120.5 ps
   * - top's hold at SS, TT and FF
     - +30.1, +15.8, +7.9 ps
     - +29.8, +15.7, +7.8 ps
     - +23.5, +14.5, +7.7 ps
     - +29.4, +15.5, +8.4 ps
   * - whole flat design
     - SS +40.4 ps setup, +25.9 ps hold; FF +269.2, +6.6 ps
     - SS +40.4, +25.9 ps; FF +284.8, +6.6 ps
     - SS +32.7, +15.7 ps; FF +118.8, +7.4 ps
     - SS +33.7, +26.4 ps; FF +118.3, +7.4 ps
   * - top's cells placed, spares included
     - 27,729
     - 28,610
     - 28,589
     - 28,116
   * - top's spares, worst reach
     - 519, 30.7 um
     - 483, 30.3 um
     - 507, 30.3 um
     - 495, 28.9 um
   * - clock skew across all tiles, SS, TT, FF
     - 16.0, 11.7, 10.6 ps
     - 14.2, 11.7, 11.1 ps
     - 17.6, 13.9, 11.9 ps
     - 20.9, 16.3, 13.7 ps
   * - static IR drop, top, sum of both levels
     - 1.29%, 1.30%; 1.51%, 1.52%
     - 1.30%, 1.22%; 1.52%, 1.45%
     - 1.71%, 1.63%; 2.03%, 1.97%
     - 1.71%, 1.62%; 2.03%, 1.96%
   * - flat timing of broadcast, mute and phase reset into every tile
     - SS +277.5, +120.5 ps; FF +630.5, +45.9 ps
     - SS +262.3, +122.6 ps; FF +624.5, +46.0 ps
     - SS +158.1, +124.5 ps; FF +468.2, +46.3 ps
     - SS +136.5, +112.2 ps; FF +458.6, +41.8 ps
   * - ECO 1's plan on the top (``eco-reach``)
     - OAI21x1 4 for 3
     - OAI21x1 4 for 3
     - OAI21x1 4 for 3
     - OAI21x1 3 for 3
   * - REVISION
     - 0x00000400
     - 0x00000500
     - 0x00000400
     - 0x00000500

Open in 1.6
~~~~~~~~~~~

The open items of release 1.5.1 stand. Release 1.6 adds two:

- The 1,250 MHz top has exactly the three free OAI21x1 within 40 um that
  ECO 1's plan needs, against four in release 1.5, so a change of ECO 1's
  size has no OAI21x1 to spare there (run 038).
- The 1,000 MHz top's own cells draw 8.15 mW against 7.92 mW in release
  1.5, and it has 881 more placed cells. Release 1.5's top, rebuilt on the
  same machine from ed6fccc, repeats run 033's 27,729 cells, so the rise
  is the new layout's. Its route stage's hold repair inserted 2,170
  buffers for 30 endpoints, against 840 for 27 in release 1.5's layout.
  No change was aimed at it, since the round asks for the arming fix
  alone.

Building release 1.6
~~~~~~~~~~~~~~~~~~~~

Release 1.6 builds from its own commit, in a worktree with a build folder
of its own::

    git worktree add ../yungas-1.6 e91b21c
    cd ../yungas-1.6 && mkdir ../build-1.6 && ln -s ../build-1.6 build && make signoff THREADS=8

Run 038 built its layouts at 8 threads, from the flow that 1674065 holds,
which e91b21c holds unchanged.

Release 1.5.1
-------------

Release 1.5.1 is commit ed6fccc. Run 036, ``make signoff`` from a clean
checkout of it at 8 threads, gave SIGNOFF PASS on all four configurations,
the 1,250 MHz top's on a second attempt after the sign-off's mutant check
stopped on its own "Text file busy" (117 passed, 1 failed, then the step
passed). Run 037 passed the release bars on its layouts. Release 1.5.1
changes documents, proofs and ``signoff/pending`` alone. Its RTL,
constraints, floorplan, flow stages, locked benches and limits are those of
release 1.5, and run 036 repeated run 033's layouts: every recorded figure
to the last digit, the final DEF, netlists and SPEF byte for byte, and the
GDS in geometry, with only its date stamps changed. Every figure of release
1.5 therefore stands for release 1.5.1.

- The tile's two stage 2 compare survivors of the mutant draw, the
  compares of t*R and of the index stuck at 0, are proved to change no
  output (``proof-tile-stage2-compares``, run 035). The invariant that t*R
  is the held rate times the held index is proved by k-induction on the
  tile base for the design and both mutants, three facts of the stage 3
  term are proved for all values, and each mutant's tile base is proved
  equal to the design's from a reset edge under them. Every run is on
  smtbmc with z3 and took under a minute (runs 035 and 036). Four faults
  end in counterexamples.
  Both targets are steps of ``make signoff``. The draw's figures stay 30
  of 30 and 18 of 20 at both grades, with the two survivors proved (the
  specification, section Stage 2 compare mutants).
- The README is cut down to the design, one picture, the targets of the
  current release, the build and the open items. The notes of every
  release and the commands that build the older ones are in this history.
- ``signoff/pending``'s two cell rows give release 1.5's logic cells
  (13,493 and 14,876 in the tile, 14,769 and 14,857 at the top, run 033).

The open items of release 1.5 stand, apart from the stage 2 compare
survivors. The proofs read the tile base's clock gates as the enables of
their registers, and the step from the tile base's outputs to the tile's
samples rests on the tile's structure (run 035). The sign-off's start-up
race of run 032 came back in run 036, at the 1,250 MHz top; run 036's
record gives the message and the second attempt.

Release 1.5
-----------

Release 1.5 is commit 6fb6b18. Run 033, ``make signoff`` from a clean
checkout of commit 997ae37 at 8 threads, built both levels of both grades
and gave SIGNOFF PASS on all four configurations (116 passed, 0 failed, in
100 minutes). Run 034 passed the release bars on its layouts (28, 30, 28
and 30 passed, record checks passed). Between 997ae37 and 6fb6b18 only the
recorded figures and the recipe of ``function-tile-bits-fault`` differ, and
no sign-off reads either change. Run 032, the first ``make signoff`` of
the release, failed at 1,250 MHz on two DRC markers at the top, a start-up
race of the sign-off's mutant run on the tile and a broken pipe in the
tile bit bench's fault target. From then on the top routes from M2.

Release 1.5 gives the chip setup margin at every level and both grades. It
pays for the margin by recovering power that release 1.4's layout spent on
structure, with one delay chain a clock tap and hold margins split by path
class in the tile. It changes the base layers and REVISION alone
(0x00000400, BASE 0x04). Every register keeps its cycle behaviour, and the
locked benches, pending list, sine table and limits are those of release
1.4:

- Top clock tree: each tap drives its tiles through two buffers and its
  banks through one delay chain, set after the tree against the tile
  registers' arrival. Each bank gate hangs on a branch buffer of its own,
  so no gate loads a shared chain net. The tree has 512 and 513 buffers
  (1.4: 604 and 729) and draws 2.39 and 2.98 mW (2.55 and 3.53 mW). Skew
  across the tiles fell to 16.0 and 17.6 ps at SS.
- Tile hold margins by path class: 6 ps (1,000 MHz) and 7 ps (1,250 MHz)
  on register, shift and ``bc_`` paths, from the gap between the route
  stage's estimate and the extracted wires measured on release 1.4's tile,
  and 15 ps on the sample outputs and scan ports. The tile's hold buffers
  fell from 1,127 to 410 and from 1,151 to 533, and the power of its scan
  chains and enables from 0.128 to 0.006 mW and from 0.155 to 0.033 mW.
- ECO stages at both levels judge and repair with those margins on the
  extracted wires, with setup margins of 15 ps plus each level's measured
  offset to the sign-off timer. The top's round routes every net again.
- Ports: the first flops of ``trig_in`` and ``sync_in`` sit under their
  pins, and the ECO stage removes the hold buffers there that the paths
  can spare at FF. The top's setup at 1,250 MHz went from +2.3 to
  +23.0 ps at SS.
- Layout rules: the top routes from M2, and the row ends beside the outer
  tiles take no cells.
- Verification: ``make equiv-rtl-base`` proves each level's RTL equal to
  release 1.4's at both grades' netlists. A tile bench of single-bit input
  changes (``tb/dds_tile_bits_tb.sv``, an extra bench of both tile
  configurations) catches four of the tile's six mutant survivors of 1.4.
  The flat timing judges the whole flat design.

The specification gives the tap chains (section Clocks), the margins
(section Hold and ECO margins), the proofs (section Release 1.5 against
release 1.4), the tile bit bench (section Tile input bits) and the flat
timing (section Flat timing). Run 033's record gives the path from release
1.4's flow.

Figures against release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5's figures are from run 033 and release 1.4's from run 030.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - target
     - 1,000 MHz, 1.4
     - 1,000 MHz, 1.5
     - 1,250 MHz, 1.4
     - 1,250 MHz, 1.5
   * - power at the TT workload (goals 118.0 and 154.3 mW)
     - 117.3 mW (tiles 108.8, top 8.50)
     - 114.58 mW (tiles 106.66, the top's own cells 7.92)
     - 154.26 mW (tiles 143.4, top 10.85)
     - 151.97 mW (tiles 141.47, the top's own cells 10.50)
   * - core clock ``clk``
     - 1.0 ns, 30 ps setup uncertainty
     - the same
     - 0.8 ns, 24 ps setup uncertainty
     - the same
   * - setup, worst of both levels at SS, 5% OCV
     - tile +44.6 ps, top +99.8 ps
     - tile +40.5 ps, top +113.8 ps
     - tile +34.6 ps, top +2.3 ps
     - tile +33.7 ps, top +23.0 ps
   * - setup at TT and FF
     - tile +303.8 and +335.4 ps, top +242.3 and +283.9 ps
     - tile +305.0 and +336.2 ps, top +221.1 and +265.4 ps
     - tile +120.3 and +147.3 ps, top +67.2 and +101.0 ps
     - tile +120.0 and +146.8 ps, top +91.3 and +118.6 ps
   * - hold at SS, TT and FF
     - tile +35.3, +22.5, +13.8 ps; top +29.8, +16.5, +8.9 ps
     - tile +25.9, +12.9, +6.6 ps; top +30.1, +15.8, +7.9 ps
     - tile +36.6, +22.6, +12.9 ps; top +32.2, +18.3, +8.0 ps
     - tile +26.4, +14.2, +7.4 ps; top +23.5, +14.5, +7.7 ps
   * - whole flat design, top with 16 tiles
     - broadcast groups only
     - SS +40.4 ps setup, +25.9 ps hold; FF +269.2, +6.6 ps
     - broadcast groups only
     - SS +32.7 ps, +15.7 ps; FF +118.8, +7.4 ps
   * - cycle behaviour against the release before
     - proved against 1.3
     - each level's RTL proved equal to 1.4's apart from REVISION, at both
       grades' netlists; the final tile proved equal to 1.4's tile RTL
     - proved against 1.3
     - as at 1,000 MHz
   * - tile utilization, of it spares and their taps
     - 66.41% (1.24%)
     - 64.94% (1.24%)
     - 70.97% (1.35%)
     - 69.85% (1.35%)
   * - die area
     - 3,210.9 um^2, 79,378.7 um^2
     - the same
     - the same outline, die, core, rows, pins and obstructions
       (``check-grade-outline``)
     - the same
   * - channels between tiles
     - 4.32 um
     - 4.32 um
     - 4.32 um
     - 4.32 um
   * - SLVT share
     - 0%
     - 0% at both levels
     - 0%
     - 0% at both levels
   * - cells placed (tile, top's own), spares included
     - 15,531 and 29,567
     - 14,814 and 27,729
     - 17,031 and 29,268
     - 16,405 and 28,589
   * - spare gates and flops (tile, top)
     - 276 and 495
     - 276 and 519 (2.0% and 1.9%)
     - 300 and 495
     - 300 and 507 (2.0% and 1.8%)
   * - spare reach, worst kind (tile, top)
     - 14.3 um, 31.8 um
     - 14.3 um, 30.7 um
     - 14.2 um, 32.1 um
     - 14.2 um, 30.3 um
   * - REVISION
     - 0x00000300
     - 0x00000400
     - 0x00000300
     - 0x00000400
   * - clock skew across all tiles, SS, TT, FF
     - 25.6, 21.0, 19.6 ps
     - 16.0, 11.7, 10.6 ps
     - 27.8, 20.3, 16.7 ps
     - 17.6, 13.9, 11.9 ps
   * - static IR drop per rail
     - tile 0.22%, 0.23%; top 1.32%, 1.26%; sum 1.54%, 1.48%
     - tile 0.22% VDD, 0.23% VSS; top 1.29%, 1.30%; sum 1.51%, 1.52%
     - tile 0.33%, 0.39%; top 1.74%, 1.64%; sum 2.07%, 2.03%
     - tile 0.31%, 0.34%; top 1.71%, 1.63%; sum 2.03%, 1.97%
   * - trigger to first new-profile sample
     - 17 cycles
     - 17 cycles (17 ns)
     - 17 cycles
     - 17 cycles (13.6 ns)
   * - throughput
     - 64 samples a cycle
     - 64
     - 64
     - 64
   * - lane alignment after each event
     - 448 of 448 lanes and events, and every error mute and unmute
     - the same
     - the same, at 0.8 ns
     - the same
   * - flat timing of broadcast, mute and phase reset into every tile
     - SS +259.6, +139.5 ps; FF +618.4, +55.7 ps
     - SS +277.5 ps setup, +120.5 ps hold; FF +630.5 ps, +45.9 ps
     - SS +171.8, +144.5 ps; FF +471.2, +57.9 ps
     - SS +158.1 ps, +124.5 ps; FF +468.2 ps, +46.3 ps
   * - metal-only stage's reach on the new top, ECO 1's plan
     - every kind enough (OAI21x1 3 of 3)
     - every kind enough (OAI21x1 4 for 3)
     - every kind enough (OAI21x1 3 of 3)
     - every kind enough (OAI21x1 4 for 3)

Open in 1.5
~~~~~~~~~~~

Each item gives its figure and cause.

- The tile's mutant draw leaves 2 of 20 control mutants at both grades:
  the compares of t*R and of the index in the stage 2 gate, each stuck at
  0, which change no output only under the invariant that t*R equals the
  stage 2 rate times the stage 2 index. The k-induction proof of each
  (``proof-tile-stage2-compares``) ended undecided at its 10-minute limit,
  and so did its fault, so the target fails and stays out of the
  sign-off. The bars (26 of 30, 14 of 20) are met (run 033). Release
  1.5.1 proves both.
- The top's mutant check still lists stage B bank 0's enable stuck at 1
  (96.7%, at both grades), because no port of the top shows it.
  ``function-bc-pipe`` catches it (run 013).
- The ramp controller's rate path read +13 ps in run 030 because its data
  crossed 120 um of the strip in 13 repeaters. It reads +85 ps with four
  repeaters in the 1.5 layouts, but no change was aimed at it, and the
  controller's registers still spread over 200 um of the strip (run 033).
- The top's hold at FF is +7.9 and +7.7 ps, and the tile's +6.6 and
  +7.4 ps, against +8.9 / +8.0 and +13.8 / +12.9 ps in 1.4, by the design
  of the split margins. The flat design's worst hold is +6.6 and +7.4 ps,
  inside the tiles (run 033).
- The chain order of the tile's scan chains was tried twice and left
  serpentine (the specification, section Hold and ECO margins).
- The review's bound of 2.4 / 3.3 ps for hold read worse flat than alone
  was not reproduced: the tile's internal paths read the same (0.00 ps)
  on release 1.4's layouts, so the margins carry no flat term (the design
  review, section Port margin, clock tree and hold recovery (release 1.5),
  finding M3).
- From release 1.5 the top's ECO round routes every net again, because
  the incremental route of the touched nets left 1,000 to 1,800
  violations at 1,250 MHz. A later metal-only change still uses the
  incremental route of ``eco/``.
- The first sign-off of the 1,250 MHz tile in run 032 stopped in the
  mutant check on the sign-off command's own "Text file busy" when it
  started a bench run. The check passed in run 033. No 'tool:' row was
  opened, since the command then ran as documented.
- The frequency is not gated. On the sign-off's workload it holds in 30%
  of the cycles, and a gate would need a second carried flag on the
  accumulator's critical loop (the specification, section Clock gating).
- The proofs against release 1.4 compare each netlist with both RTLs in
  the equivalence tool's one-way mode, and release 1.4's SymbiYosys proofs
  of ``bc_pipe`` and ``cmd_if`` rest on the project's model of the clock
  gate cell (section Release 1.4 below).
- The gating tests change one rate bit in up-ramp segments only, since a
  down ramp broadcasts the negated rate, and the stale patches are a
  sample of seven enables (run 029 and the specification, section Gating
  cases).
- The DRC deck samples windows: 176 of the top's 876 and 36 of the tile's
  40 in each sign-off. Run 032's two markers were found in that sample.
- The unit bench of the ramp counters counts borrows on a signal inside
  the controller, and runs one fixed scenario without the ports, sync,
  mute or enable. The broadcast pipeline bench drives the stop sequence
  itself (run 013).
- The order of the two reset copies on the layout rests on the
  constraints' one-period bound on the reset pins' paths and the
  sign-off's clock arrivals. No path between the two copies was timed
  (section Release 1.1 below).
- The hand-off SDCs are checked in the router alone, whose slack on
  output ports is up to about 46 ps below the sign-off timer's at the top
  at SS (run 021).
- ``eco-reach`` checks ECO 1's fixed plan. The cone search last ran in
  runs 023 and 025. OAI21x1 has 4 free for the 3 that the plan needs, at
  both grades (run 033).
- The tile is 14,814 cells with taps at 1,000 MHz against an estimate of
  24,000, and the macro about 265,000 and 291,000 cells placed, not
  397,000. Nothing was padded (run 001). The locked limits plan 48,000
  cells for the tile and 26,000 for the top, twice the requirements'
  estimates of 24,000 and 13,000. No verdict depends on it, and
  ``signoff/pending`` lists it as a project row.

Building release 1.5
~~~~~~~~~~~~~~~~~~~~

Release 1.5 builds from its own commit, in a worktree with a build folder
of its own::

    git worktree add ../yungas-1.5 6fb6b18
    cd ../yungas-1.5 && mkdir ../build-1.5 && ln -s ../build-1.5 build && make signoff THREADS=8

Run 033 built its layouts at 8 threads, from the flow that 6fb6b18 holds.

Release 1.4
-----------

Release 1.4 is commit b863f4f. Run 030, ``make signoff`` from a clean
checkout of commit 3780527 at 8 threads, gave SIGNOFF PASS on all four
configurations and ended with 106 passed and 6 failed, in 102 minutes. The
six were two own checks at both grades that the new RTL had left behind
(``equiv-release-tile`` with its fault, and ``power-units``). They were
fixed by 96af3a4 and 281f571 and passed on the same layouts. Run 031
passed the release bars on those layouts (28, 30, 28 and 30 passed,
record checks passed), and CI on b863f4f ended with 36 passed.

Release 1.4 lowers the block's dynamic power at both grades by gating the
clocks of the registers that hold for a whole segment, in the outline,
pins and floorplan of 1.3 and with every register's cycle behaviour kept:

- Tile: 327 of its 1,611 flops (the rate, index and amplitude input
  registers, the stage 2 and 3 copies of rate and t*R, and the amplitude
  delay line) sit behind gates nested under the ``bc_enable`` gate, each
  enabled by a compare of its registers' own inputs with their outputs.
- Top: stage A and the 16 stage B banks clock rate and amplitude (1,088
  flops) on a change flag formed once at stage A and carried on the trunk.
  The command interface clocks its FIFO entries and staging words on their
  writes (402 flops). ``bc_pipe`` takes a test enable that defaults to 0.
  The frequency is left ungated (the specification, section Clock gating,
  gives the workload's activity and the reason). REVISION reads
  0x00000300.
- ``make equiv-rtl-base`` proved each level's RTL equal to release 1.3's
  at both grades' netlists, and the broadcast pipeline by k-induction, its
  carried flag's invariant included (the specification, section Release
  1.4 against release 1.3). From release 1.5 these proofs are the
  ``equiv-rtl14-*`` targets, outside the sign-off.
- Layout: the tile's spares reach 2% of its logic cells and its spare flops
  hang behind its clock gate. No two clock leaf buffers share a rail span
  between M5 straps. At the top, the registers behind each bank's, stage
  A's and each FIFO entry's gate get leaf clusters of up to 32 inside their
  fences, the scan chains go gate by gate, and each sample port takes a
  delay cell in place of a buffer and three hold buffers.
- ``check-tile-base`` is retired. It held the tile to release 1.2's
  layout, which cannot hold once the tile's RTL changes, and the proof
  against release 1.3's RTL holds the tile instead.

Its top benches came first. They were made ready on release 1.3 (run 029,
commit 546e082) and frozen before the design changed, so that the change
was judged by tests that passed before it:

- Both top benches take the expected REVISION from each run's
  ``+revision`` and stop without it (``function-revision-plusarg-fault``).
- Four gating tests join the sign-off's twelve runs. ``gate_rate`` and
  ``gate_amplitude`` change each bit of rate and amplitude alone, set and
  cleared, and place the lanes so that a stale bit would move a sample in
  every tile, which the bench's model confirms. ``gate_events`` changes
  rate and amplitude in the cycle of mute edges, phase resets, reversals,
  switches and dwell ends and while the tiles are stopped, and
  ``gate_resets`` starts profiles after each reset.
- They passed on release 1.3 at both grades, on the RTL and the netlists,
  with coverage and mutants as in run 027. ``function-stale-fault`` then
  held one rate or amplitude bit or stage stale in six copies of the RTL,
  and each failed its one-bit test. Release 1.3's own runs had passed on
  five of the six. Release 1.4 added a seventh patch, bank 9's flag one
  stage early (the specification, section Gating cases).

Run 030's record gives the path from release 1.3's flow to release 1.4's.

Figures against release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4's figures are from run 030 and release 1.3's from run 027.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - target
     - 1,000 MHz, 1.3
     - 1,000 MHz, 1.4
     - 1,250 MHz, 1.3
     - 1,250 MHz, 1.4
   * - power at the TT workload (goals 118.0 and 154.3 mW, 6% below 1.3)
     - 125.6 mW (tiles 115.2, top 10.36)
     - 117.3 mW (tiles 108.8, the top's own cells 8.50)
     - 164.2 mW (tiles 150.6, top 13.67)
     - 154.26 mW (tiles 143.4, the top's own cells 10.85)
   * - core clock ``clk``
     - 1.0 ns, 30 ps setup uncertainty
     - the same
     - 0.8 ns, 24 ps setup uncertainty
     - the same
   * - setup, worst of both levels at SS, 5% OCV
     - tile +38.0 ps, top +119.1 ps
     - tile +44.6 ps, top +99.8 ps
     - tile +36.0 ps, top +26.1 ps
     - tile +34.6 ps, top +2.3 ps
   * - setup at TT and FF
     - tile +306.0 and +337.3 ps, top +219.8 and +270.3 ps
     - tile +303.8 and +335.4 ps, top +242.3 and +283.9 ps
     - tile +117.5 and +146.0 ps, top +87.8 and +118.5 ps
     - tile +120.3 and +147.3 ps, top +67.2 and +101.0 ps
   * - hold at SS, TT and FF
     - tile +37.7, +23.2, +13.4 ps; top +32.1, +17.9, +10.0 ps
     - tile +35.3, +22.5, +13.8 ps; top +29.8, +16.5, +8.9 ps
     - tile +38.3, +22.8, +12.3 ps; top +31.4, +17.8, +9.3 ps
     - tile +36.6, +22.6, +12.9 ps; top +32.2, +18.3, +8.0 ps
   * - cycle behaviour against the release before
     - ECO 1 proved against 1.2.1
     - each level's RTL proved equal to 1.3's apart from REVISION, at both
       grades' netlists; the final tile proved equal to 1.3's tile RTL
     - as at 1,000 MHz
     - as at 1,000 MHz
   * - tile utilization, of it spares and their taps
     - 63.45% (0.97%)
     - 66.41% (1.24%)
     - 66.87% (0.87%)
     - 70.97% (1.35%)
   * - die area, channels between tiles, SLVT share
     - 3,210.9 um^2 and 79,378.7 um^2, 4.32 um, 0%
     - the same
     - the same outline, 4.32 um, 0%
     - the same
   * - cells placed (tile, top's own), spares included
     - 14,792 and 29,574
     - 15,531 and 29,567
     - 15,770 and 29,942
     - 17,031 and 29,268
   * - spare gates and flops (tile, top)
     - 216 and 507
     - 276 and 495 (2.0% and 1.7%)
     - 192 and 507
     - 300 and 495 (2.0% and 1.7%)
   * - spare reach, worst kind (tile, top)
     - 16.3 um, 30.8 um
     - 14.3 um, 31.8 um
     - 17.3 um, 36.5 um
     - 14.2 um, 32.1 um
   * - REVISION
     - 0x00000200
     - 0x00000300
     - 0x00000200
     - 0x00000300
   * - clock skew across all tiles, SS, TT, FF
     - 11.0, 9.0, 8.1 ps
     - 25.6, 21.0, 19.6 ps
     - 22.5, 17.7, 14.7 ps
     - 27.8, 20.3, 16.7 ps
   * - static IR drop per rail, VDD and VSS
     - tile 0.29%, 0.37%; top 1.40%, 1.33%; sum 1.69%, 1.70%
     - tile 0.22%, 0.23%; top 1.32%, 1.26%; sum 1.54%, 1.48%
     - tile 0.43%, 0.41%; top 1.84%, 1.74%; sum 2.27%, 2.15%
     - tile 0.33%, 0.39%; top 1.74%, 1.64%; sum 2.07%, 2.03%
   * - trigger latency, throughput
     - 17 cycles, 64 samples a cycle
     - the same
     - 17 cycles (13.6 ns), 64
     - the same
   * - lane alignment after each event
     - 448 of 448 lanes and events, and every error mute and unmute
     - the same
     - the same, at 0.8 ns
     - the same
   * - flat timing of broadcast, mute and phase reset into every tile
     - SS +606.9, +122.1 ps; FF +789.7, +49.6 ps
     - SS +259.6 ps setup, +139.5 ps hold; FF +618.4, +55.7 ps
     - SS +436.1, +121.3 ps; FF +607.1, +46.8 ps
     - SS +171.8, +144.5 ps; FF +471.2, +57.9 ps
   * - metal-only stage's reach on the new top, ECO 1's plan
     - every kind enough
     - every kind enough (OAI21x1 3 of 3)
     - every kind enough
     - every kind enough

Open in 1.4
~~~~~~~~~~~

Release 1.5 took up the first, second, fourth and fifth of these items
(section Release 1.5).

- Power at 1,250 MHz was 154.26 mW against 154.3 mW, 0.04 mW of margin
  (run 030). The top's clock tree there was 729 buffers (3.5 mW), most of
  them the taps' chains that delay the banks to the tile registers'
  arrival. A bank branch with one shared chain a tap was not tried. The
  tiles' hold buffers, most on shift paths, drew about 0.26 mW a tile.
- The top's clock tree had 604 buffers at 1,000 MHz and 729 at 1,250 MHz,
  more than release 1.3's 512 and 477, although it drew less (2.55 against
  3.11 mW at 1,000 MHz). Leaves of up to 32 registers are built behind
  each compact gate (banks, stage A, FIFO entries). Elsewhere the tree
  builder's leaves hold about 20 registers, and the staging words' and
  profile entries' gates keep trees of their own because their registers
  spread over 300 um (the specification, section Clocks).
- Global routing left 3 (1,000 MHz) and 18 (1,250 MHz) gcell edges of the
  tops over their adjusted capacity, against 0 and 1 in release 1.3. The
  routability checks passed and detailed routing ended clean (run 030).
- The 1,250 MHz top's setup was +2.3 ps at SS (``sync_in`` and the ramp
  controller's rate, against +26.1 ps in 1.3), and its hold +8.0 ps at FF.
  Skew across the tiles rose to 25.6 ps (1,000 MHz) and 27.8 ps
  (1,250 MHz) at SS, from 11.0 and 22.5 ps, within the 100 ps limit.
- The tile's mutant draw left 2 of 30 and 4 of 20 survivors at both
  grades: single-bit mutants of the rate and amplitude compares that the
  locked tile bench never sensitizes (bit 1 of ``bc_rate`` inverted, bit 2
  of amplitude stage 7 stuck at 0), the index compare, whose strap never
  changes in any bench (inverted twice), and the compares of ``index`` and
  t*R in the stage 2 gate stuck at 0, which are redundant in every state
  reached from reset. The top bench's one-bit cases and
  ``function-stale-fault`` cover the compares at the top, and the bars
  (26 of 30, 14 of 20) were met (run 030).
- The top's mutant check listed stage B bank 0's enable stuck at 1
  (96.7%, at both grades). The carried flag's 16 sites that no proof
  settles were not drawn in run 030.
- The frequency is not gated: on the workload it holds in 30% of the
  cycles, for about 12 uW a bank, and a gate would need a second carried
  flag on the accumulator's critical loop (the specification, section
  Clock gating).
- The proofs against release 1.3 compare at the outputs in the equivalence
  tool's one-way mode, since its register-by-register mode finds no
  partner for registers behind a gate read as an enable. The SymbiYosys
  proofs of ``bc_pipe`` and ``cmd_if`` rest on the project's model of the
  clock gate cell, with ``scan_en`` at 0, and the faults that each must
  catch guard that model.
- ``gate_events`` predicts the edge at which each CTRL write lands and
  stops as a bench error if it lands elsewhere. It never did at the six
  register clock phases or either period (run 029).
- At both grades the top had exactly the three OAI21x1 spares within
  40 um of ECO 1's cone that its plan needs (``eco-reach``), so a change
  of that size at that place had no margin in that kind.
- The tile was 15,531 cells with taps at 1,000 MHz, and the macro about
  278,000 and 302,000 cells placed.
- The gating tests' up-ramp segments, the stale patches' sample, the DRC
  windows, the unit benches, the reset copies' order, the hand-off SDCs,
  the cone search and the cell count row stayed as listed in section Open
  in 1.5.

Building release 1.4
~~~~~~~~~~~~~~~~~~~~

Release 1.4 builds from its own commit, in a worktree with a build folder
of its own::

    git worktree add ../yungas-1.4 b863f4f
    cd ../yungas-1.4 && mkdir ../build-1.4 && ln -s ../build-1.4 build && make signoff THREADS=8

Its layouts repeat at 8 threads, the count of run 030.

Release 1.3
-----------

Release 1.3 is commit 656eb33. Run 027, ``make signoff`` from a clean
checkout of commit db0068e at 8 threads, gave SIGNOFF PASS on all four
configurations (98 passed, 0 failed, in 82 minutes), and run 028 passed
the release bars on its layouts (28, 30, 28 and 30 passed).

Release 1.3 carries ECO 1 into the base layers at both grades, so that the
released RTL, bench and layouts describe one design and the spares are
whole for the next metal change:

- CTRL bit 8 MUTE_ON_ERROR and the error mute are in ``rtl/``, cycle for
  cycle as release 1.2.1. REVISION reads 0x00000200 (BASE 0x02, METAL
  0x00). ``make equiv-rtl-base`` proved the top's RTL equal to 1.2.1's,
  read from the history, apart from REVISION.
- The top bench holds ECO 1's tests, and the sign-off's twelve runs take
  all seventeen tests of 1.2 and 1.2.1, so its function, gate-level and
  mutant checks run every case (the specification, section Verification,
  lists where each old run went). The two mutants that had survived ECO
  1's sign-off were drawn again and caught (run 027).
- The tile was unchanged, and ``check-tile-base`` held each grade's
  rebuilt DEF to release 1.2's hash (until release 1.4 retired it). The
  top was laid out again in the same outline, pins, floorplan and spare
  plan, with the trunk's four tap buffers sized to balance the taps (run
  027's trace).
- ECO 1's configurations and patches left the tree. The metal-only stage
  in ``eco/`` stays for the next change, and its reach check ran on 1.3's
  tops from ECO 1's plan. From 1.3 ``make handoff`` writes both grades'
  views, each in its own folder, and the grades' outline compare reads
  the LEF obstructions too.
- ``make power-units`` gives each level's power by group and by unit, for
  the power recovery that release 1.4 then made.

Figures against release 1.2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3's figures are from run 027 and release 1.2.1's from run 025.
The tiles are release 1.2's layouts, so their figures are those of
section Release 1.2. Die area, channels (4.32 um), SLVT (0%), latency
(17 cycles), throughput (64) and lane alignment (448 of 448, every error
mute and unmute) were the same.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - target
     - 1,000 MHz, 1.2.1
     - 1,000 MHz, 1.3
     - 1,250 MHz, 1.2.1
     - 1,250 MHz, 1.3
   * - top setup at SS, TT, FF
     - +103.2, +212.2, +264.5 ps
     - +119.1, +219.8, +270.3 ps
     - +37.5, +97.7, +125.4 ps
     - +26.1, +87.8, +118.5 ps
   * - top hold at SS, TT, FF
     - +31.8, +17.2, +9.6 ps
     - +32.1, +17.9, +10.0 ps
     - +31.4, +17.3, +9.2 ps
     - +31.4, +17.8, +9.3 ps
   * - mute on command error (ECO 1)
     - in metal, 0 cells added, removed, moved or resized, 36 nets routed
       again
     - in the RTL, the top's RTL proved equal to 1.2.1's apart from
       REVISION
     - in metal, 33 nets routed again
     - as at 1,000 MHz
   * - top's own cells placed, spares included
     - 28,700
     - 29,574
     - 29,170
     - 29,942
   * - spare gates and flops at the top, worst reach
     - 495, 38.4 um
     - 507, 30.8 um
     - 483, 32.1 um
     - 507, 36.5 um
   * - REVISION
     - 0x00000101
     - 0x00000200
     - 0x00000101
     - 0x00000200
   * - clock skew across all tiles, SS, TT, FF
     - 18.9, 17.3, 16.8 ps
     - 11.0, 9.0, 8.1 ps
     - 22.0, 17.8, 15.3 ps
     - 22.5, 17.7, 14.7 ps
   * - static IR drop, both levels summed, VDD and VSS
     - 1.69%, 1.70%
     - 1.69%, 1.70%
     - 2.26%, 2.15%
     - 2.27%, 2.15%
   * - power at the TT workload
     - 125.7 mW
     - 125.6 mW (tiles 115.2, the top's own cells 10.4, of which the
       clock tree and flop clock pins 7.9)
     - 164.5 mW
     - 164.2 mW (tiles 150.6, the top's own cells 13.7)
   * - flat timing of broadcast, mute and phase reset into every tile
     - SS +640.2, +130.9 ps; FF +806.7, +51.9 ps
     - SS +606.9, +122.1 ps; FF +789.7, +49.6 ps
     - SS +402.1, +128.6 ps; FF +593.3, +48.9 ps
     - SS +436.1, +121.3 ps; FF +607.1, +46.8 ps

Open in 1.3
~~~~~~~~~~~

- The 1,250 MHz top's global route left 1 gcell edge over its adjusted
  capacity. The router's routability check passed, and detailed routing
  ended clean (run 027).
- Skew across the tiles at 1,250 MHz stayed at 22.5 ps (22.0 ps in
  1.2.1). The tap balance is made on the flow's extraction, where the
  groups of tiles came within 4 ps, and the sign-off's extraction still
  set them 7.8 ps apart. The tile's own spread was 10.5 ps, most of it
  from the tile's spare flops on the ungated clock (run 027's trace). At
  1,000 MHz the skew fell from 18.9 to 11.0 ps.
- The 1,250 MHz top's worst setup path was ``sync_in`` to its first flop,
  with 26.1 ps against 37.5 ps in 1.2.1, because the tap sizes moved the
  port registers' mean arrival against the centre branch (run 027).
- For the next tile change: the tile's spare count was 1.5% (1,000 MHz)
  and 1.2% (1,250 MHz) of its logic cells against the plan's about 2%,
  with the reach met (16.3 and 17.3 um of 20). The 1,250 MHz tile's static
  drop was 0.43% of its 0.5% share, from two abutting clock leaf buffers
  in one rail span, one of which drives only eight spare flops, and a
  gated tree of fewer, larger leaves than in 1.1 (run 027's trace). The
  tile's spare flops added about 2 ps (1,000 MHz) and 4 ps (1,250 MHz) to
  the tile's own clock spread. Release 1.4 dealt with all three.
- At 1,000 MHz the top had exactly the three OAI21x1 spares within 40 um
  of ECO 1's cone that its plan needs (``eco-reach``), so a change of that
  size at that place had no margin in that kind.
- ``eco-reach`` checks ECO 1's fixed gate plan. The cone search and
  mapping of the metal-only stage last ran in runs 023 and 025 on release
  1.2, and the search rests on 16,384 random patterns, so a cut point
  whose function differs in fewer patterns would be missed. Only the
  equivalence check of an ECO's sign-off proves the result.
- ``equiv-rtl-base`` rested on two one-way proofs for each pair, since the
  equivalence checker takes only a netlist as the candidate. Its
  register-by-register mode was undecided (260 registers without a
  partner), and with two clocks, glitches and crossings are left to the
  sign-off's crossing check.
- The tile was 15,595 cells with taps at 1,000 MHz, and the macro about
  266,000 and 282,000 cells placed.
- The stage B survivor (96.7%, runs 027 and 029), the DRC windows, the
  unit benches, the reset copies' order, the hand-off SDCs and the cell
  count row stayed as listed in section Open in 1.5.

Building release 1.3
~~~~~~~~~~~~~~~~~~~~

Release 1.3 builds from its own commit, in a worktree with a build folder
of its own::

    git worktree add ../yungas-1.3 656eb33
    cd ../yungas-1.3 && mkdir ../build-1.3 && ln -s ../build-1.3 build && make signoff

Its ``make signoff`` holds the tile to release 1.2's hash, so it keeps the
default thread count (8) of the released layouts.

Release 1.2.1
-------------

Release 1.2.1 is commit 022bd77. Run 023 made ECO 1 in the working
checkout. Run 025, ``make signoff`` from a clean checkout of commit
9d0a977 at 8 threads, rebuilt release 1.2 at both grades, applied ECO 1 to
each grade's top and gave SIGNOFF PASS on all six configurations (102
passed, 0 failed, in 108 minutes). Run 026 passed the release bars on all
six (28, 30, 31, 28, 30 and 31 passed, record checks passed).

Release 1.2.1 is ECO 1, made in metal alone on the tops of 1.2:

- CTRL bit 8 MUTE_ON_ERROR mutes every lane while STATUS.BSN_ERROR or
  FRAME_ERROR is set, on CTRL.MUTE's path, 16 edges after the condition
  starts and ends. METAL becomes 0x01. The RTL, model and bench changes
  were patches in ``eco/eco1/``, which make applied to copies.
- The ECO stage on each grade's routed top finds the changed registers and
  their cones by simulation, maps them onto the spare kinds alone, checks
  the spares' reach, and rewires 12 spare gates, one spare flop and the
  METAL bit's ties, routing only the touched nets again (37 and 34 nets).
- Its configurations ``dds_top_eco1`` and ``dds_top_1250_eco1`` kept the
  locked limits and held the base layers, pins, outline and clock tree to
  release 1.2's, with no cell added, removed, moved or resized.

The specification, section ECO 1 (release 1.2.1), gives the change.

Figures against release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~

From run 025. The tiles are those of release 1.2, and every figure that
the table leaves out is release 1.2's.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - target
     - 1,000 MHz, 1.2
     - 1,000 MHz, 1.2.1
     - 1,250 MHz, 1.2
     - 1,250 MHz, 1.2.1
   * - top setup at SS, TT, FF
     - +102.8, +211.9, +264.2 ps
     - +103.2, +212.2, +264.5 ps
     - +38.0, +97.7, +125.4 ps
     - +37.5, +97.7, +125.4 ps
   * - top hold at SS, TT, FF
     - +31.8, +17.2, +9.6 ps
     - the same
     - +31.4, +17.3, +9.2 ps
     - the same
   * - cells added, removed, moved or resized; nets routed again
     - none
     - 0, 0, 0, 0; 36 nets (the sign-off's count)
     - none
     - 0, 0, 0, 0; 33 nets
   * - REVISION
     - 0x00000100
     - 0x00000101
     - 0x00000100
     - 0x00000101
   * - mutants killed at the top
     - 96.7%
     - 93.3%
     - 96.7%
     - 93.3%
   * - power at the TT workload
     - 125.7 mW
     - 125.7 mW
     - 164.5 mW
     - 164.5 mW
   * - flat timing of broadcast, mute and phase reset into every tile
     - SS +640.2, +130.9 ps; FF +806.7, +51.9 ps
     - the same
     - SS +402.1, +128.6 ps; FF +593.3, +48.9 ps
     - the same

The ECO's sign-off counts 36 and 33 nets routed again where the stage
destroyed the wires of 37 and 34, because the METAL bit's spare tie net
had no wire (run 025).

Open in 1.2 and 1.2.1
~~~~~~~~~~~~~~~~~~~~~

Release 1.3 closed the ECO's bench runs, the hand-off of both grades and
the outline compare's obstructions.

- The sign-off's mutant check listed stage B bank 0's enable stuck at 1
  (96.7% of mutants killed at the top, at both grades), because it runs
  only the top's benches and no port of the top shows that fault.
  ``function-bc-pipe`` catches it (run 013).
- The DRC deck samples windows: 176 of the top's 876 and 36 of the tile's
  40 in each sign-off. The layouts of 1.2 had no further draws, so most of
  the top's windows and some of the tile's were unchecked at 1.2 and
  1.2.1.
- The 1,250 MHz top's global route left 2 gcell edges one track over
  their adjusted capacity, with free tracks. The route went on because the
  router's routability check passed, and detailed routing ended clean.
- The outline compare between the grades did not compare the LEFs'
  obstructions.
- ECO 1's sign-off ran seven of release 1.2's twelve bench runs beside the
  five error-mute runs, because the bench allows twelve runs.
  ``eco1-bench`` ran all seventeen on the patched design at each grade.
  With the seven, the ECO's mutant check killed 93.3% (at least 85%), and
  two mutants that release 1.2's twelve runs kill survived there: the ramp
  controller's ``work_ramp_len[17]`` stuck at 0 (both grades) and the
  inverted reset term of profile entry 1's clock gate enable (1,000 MHz).
  No better choice of the seven was made in this release.
- ``make handoff`` wrote release 1.2's views of one grade, and ``make
  handoff-eco1`` those of ECO 1's top of that grade, each in its own
  folder with a manifest. One target did not write both.
- The ECO's cone search rests on 16,384 random patterns. A cut point whose
  function differs in fewer patterns would be missed there, and only the
  equivalence check of the ECO's sign-off proves the result.
- Skew across the tiles grew from about 10 ps (1.1) to about 20 ps, and
  the tile's static drop at 1,250 MHz from 0.30% to 0.43% of its 0.5%
  share. Neither was traced to its cause in this release (run 027's trace
  did it for release 1.3).
- The tile was 15,595 cells with taps at 1,000 MHz, and the macro about
  265,000 and 281,000 cells placed.
- The unit benches, the reset copies' order, the hand-off SDCs and the
  cell count row stayed as listed in section Open in 1.5.

Building release 1.2.1
~~~~~~~~~~~~~~~~~~~~~~

Release 1.2.1 builds from its own commit, in a worktree with a build
folder of its own, because its ``make signoff`` rebuilds release 1.2's
layouts under the folder names that 1.3 uses::

    git worktree add ../yungas-1.2.1 022bd77
    cd ../yungas-1.2.1 && mkdir ../build-1.2.1 && ln -s ../build-1.2.1 build && make signoff

That run holds the rebuilt DEFs to release 1.2's hashes before ECO 1 is
made, so it keeps the default thread count (8) of the released layouts.

Release 1.2
-----------

Release 1.2 is commit cd0628f. Run 022 signed off all four configurations,
the 1,250 MHz top after the race test's fix. The release bars of the four
ran in run 026, on layouts that run 025 rebuilt from the same files with
the DEF hashes of 1.2 (``check-eco1-base`` of that commit). No file that
those four sign-offs read changed between cd0628f and 9d0a977. Run 024,
the first release run, was stopped after two minutes to leave the machine
to run 025. Release 1.2 builds with release 1.2.1's ``make signoff``
(section Release 1.2.1).

Release 1.2 lays spare cells and a metal revision into both levels of both
grades, in the outline and pins of 1.1:

- REVISION at 0x18 (BASE 0x01, METAL from eight tie-cell pairs), read on
  the register clock like ID. This is the only RTL change, because the
  metal revision must be readable after a metal-only change.
- Spare clusters of inverters, buffers, NAND2, NOR2, AOI21, OAI21, XOR2 and
  scan flops, placed from the data flow after the first placement, with the
  port-buffer strip's small clusters, padding taps and no cluster on the
  top's M7 strap columns. Spare flops sit on the ungated clock and the
  chains.
- The top bench reads REVISION after each reset from one METAL parameter,
  the reset sweep allows the three ``reg_clk`` edges that the interface
  allows, the four-state reset bench runs at each grade's period, and the
  race test keeps its register requests off ``clk`` edges at 0.8 ns.
- New checks, each seen to fail on its bad input: the spare reach at each
  level, the metal-only trial at the strip's centre (0 router violations
  at both grades), REVISION, and the reset sweep with a late reset copy.

Figures against release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2's figures are from run 022 and release 1.1's from run 019.
Die area, channels (4.32 um), SLVT (0%), latency (17 cycles), throughput
(64) and lane alignment (448 of 448) were the same.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - target
     - 1,000 MHz, 1.1
     - 1,000 MHz, 1.2
     - 1,250 MHz, 1.1
     - 1,250 MHz, 1.2
   * - tile setup at SS, TT, FF
     - +42.9, +313.2, +340.4 ps
     - +38.0, +306.0, +337.3 ps
     - +37.2, +114.2, +144.6 ps
     - +36.0, +117.5, +146.0 ps
   * - tile hold at SS, TT, FF
     - +37.9, +22.9, +13.6 ps
     - +37.7, +23.2, +13.4 ps
     - +38.3, +23.2, +12.4 ps
     - +38.3, +22.8, +12.3 ps
   * - top setup at SS, TT, FF
     - +80.8, +213.1, +265.4 ps
     - +102.8, +211.9, +264.2 ps
     - +21.9, +80.6, +109.9 ps
     - +38.0, +97.7, +125.4 ps
   * - top hold at SS, TT, FF
     - +33.6, +18.8, +10.3 ps
     - +31.8, +17.2, +9.6 ps
     - +32.6, +17.7, +9.9 ps
     - +31.4, +17.3, +9.2 ps
   * - tile utilization, of it spares and their taps
     - 62.69%
     - 63.45% (0.97%)
     - 65.78%
     - 66.87% (0.87%)
   * - cells placed (tile, top's own)
     - 14,546 and 27,704
     - 14,792 and 28,700, spares included
     - 15,460 and 31,710
     - 15,770 and 29,170, spares included
   * - spare gates and flops (tile, top), worst reach
     - none
     - 216 and 495 (1.5% and 1.8%), 16.3 um and 38.4 um
     - none
     - 192 and 483 (1.2% and 1.7%), 17.3 um and 32.1 um
   * - REVISION
     - none
     - 0x00000100
     - none
     - 0x00000100
   * - clock skew across all tiles, SS, TT, FF
     - 10.6, 10.0, 10.4 ps
     - 18.9, 17.3, 16.8 ps
     - 9.8, 8.5, 8.3 ps
     - 22.0, 17.8, 15.3 ps
   * - static IR drop, both levels summed, VDD and VSS
     - 1.72%, 1.65%
     - 1.69%, 1.70%
     - 2.11%, 2.05%
     - 2.26%, 2.15%
   * - power at the TT workload
     - 125.1 mW
     - 125.7 mW
     - 162.8 mW
     - 164.5 mW
   * - flat timing of broadcast, mute and phase reset into every tile
     - SS +599.8, +122.9 ps; FF +787.0, +48.7 ps
     - SS +640.2, +130.9 ps; FF +806.7, +51.9 ps
     - SS +418.5, +126.5 ps; FF +598.9, +50.3 ps
     - SS +402.1, +128.6 ps; FF +593.3, +48.9 ps

Release 1.2 was documented with release 1.2.1, and its open items are in
section Open in 1.2 and 1.2.1.

Release 1.1
-----------

Release 1.1 is commit 0403618. Run 019, ``make signoff`` from a clean
checkout of commit f38a4ff at 8 threads, gave SIGNOFF PASS on all four
configurations (66 passed, 0 failed, in 84 minutes), and run 020 passed the
release bars on the same layouts (28, 30, 28 and 30 passed). Every own
check passed at both grades and was seen to fail on its bad input.
``equiv-release-tile``, added after the run's commit, ran on the run's
netlists. Runs 017 and 018 prepared the grade, and run 021 made further
DRC draws on its layouts. Changes since 1.0.1:

- The 1,250 MHz speed grade (``dds_tile_1250``, ``dds_top_1250``): its own
  constraints, design files, flow settings and build folders
  (``GRADE=1250``), with the tile's port budgets derived at 0.8 ns in the
  specification. Synthesis against the grade's clock builds wider carry
  networks, and both levels close with no SLVT and no change to the
  arithmetic RTL (runs 017 and 019).
- The core logic takes its reset 20 ``clk`` cycles after the early reset,
  not 16, so that the register clock's copy blocks ``reg_ack`` first at
  both grades (review finding S1, run 018). This is the only RTL change.
  ``rtl/rst_sync.sv`` gains four delay flops at the top, and the tile's
  RTL is unchanged and was proved equal to that of 1.0.1 at both grades.
- Layout flow: the paths from ``scan_en`` into the acknowledge
  synchronizer are bounded by the ten shift cycles rather than one core
  cycle. A route whose global routing leaves a gcell edge over its
  adjusted capacity goes on only when the router's routability check
  passes. The top's ECO moves cells that wall in a pin and routes again.
  The 1,000 MHz top was laid out again with these (setup +80.8 ps against
  +84.5, hold +10.3 ps against +9.3). Its tile's layout is that of 1.0.1.
- New checks, each seen to fail on its bad input: ``reset-order`` (a
  register access in flight as the core reset starts, at 1.0 and 0.8 ns),
  ``check-grade-outline`` (the two grades' LEFs and rows at each level),
  ``check-grade-benches`` (the grades run the same bench list), and
  ``equiv-release-tile`` (each grade's tile against the tile RTL of
  1.0.1, and from release 1.4 against the release before).
- ``make handoff`` writes each grade's views to a folder of its own
  (``build/handoff/`` and ``build/handoff_1250/``), and the lane alignment
  runs at the grade's period.

Netlists, mutants, coverage and the crossing check of the reset delay ran
only in the sign-off runs of the release (run 019), not in run 018.

Figures against release 1.0.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1's figures are from run 019 and release 1.0.1's from run 015.
Die area, channels (4.32 um), SLVT (0%), latency (17 cycles), throughput
(64) and lane alignment (448 of 448) are the same at both grades.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - target
     - 1,000 MHz, 1.0.1
     - 1,000 MHz, 1.1
     - 1,250 MHz, 1.1
   * - core clock ``clk``
     - 1.0 ns, 30 ps setup uncertainty
     - the same
     - 0.8 ns, 24 ps setup uncertainty
   * - setup at SS, 5% OCV
     - tile +42.9 ps, top +84.5 ps
     - tile +42.9 ps, top +80.8 ps
     - tile +37.2 ps, top +21.9 ps
   * - hold, worst corner
     - tile +13.6 ps, top +9.3 ps (FF)
     - tile +13.6 ps, top +10.3 ps (FF)
     - tile +12.4 ps, top +9.9 ps (FF)
   * - tile utilization
     - 62.69%
     - 62.69%
     - 65.78%
   * - cells placed (tile, top's own)
     - 14,546 and 29,294
     - 14,546 and 27,704
     - 15,460 and 31,710
   * - clock skew across all tiles, SS, TT, FF
     - 11.8, 10.7, 10.6 ps
     - 10.6, 10.0, 10.4 ps
     - 9.8, 8.5, 8.3 ps
   * - static IR drop, both levels summed, VDD and VSS
     - 1.73%, 1.65%
     - 1.72%, 1.65%
     - 2.11%, 2.05%
   * - power at the TT workload
     - 125.38 mW
     - 125.1 mW (tiles 114.7)
     - 162.8 mW (tiles 148.3)
   * - flat timing of broadcast, mute and phase reset into every tile
     - SS +621, +128 ps; FF +800, +54 ps
     - SS +599.8, +122.9 ps; FF +787.0, +48.7 ps
     - SS +418.5, +126.5 ps; FF +598.9, +50.3 ps

Power grows with the clock, and at 1,250 MHz also with the wider carry
networks that synthesis builds for 0.8 ns. One tile draws 9.27 mW against
7.17 mW, 1.29 times, with 6.3% more cells placed and 5.0% more cell area.
Per cycle a tile takes 7.41 pJ against 7.17 pJ, and the macro 130.3 pJ
against 125.1 pJ.

Open in 1.1
~~~~~~~~~~~

Release 1.2 fixed the reset sweep's edges and the four-state reset bench's
period, and release 1.3 the outline compare's obstructions.

- The sign-off's mutant check listed stage B bank 0's enable stuck at 1
  (96.7% of mutants killed at the top, at both grades).
- The DRC deck samples windows. All 40 windows of each grade's tile were
  checked (runs 010 and 021). Of the top's 876 windows, 11 draws reached
  498 at 1,000 MHz and 470 at 1,250 MHz (run 021), all passing with no
  marker. 378 and 406 were reached by none, most of them over the tiles.
- The top bench's reset_sweep allowed an acknowledge on the first two
  ``reg_clk`` edges after ``rst_n`` falls, where the interface allows
  three, so it failed when the register clock's copy of the reset was one
  edge late. ``reset-order`` covers that case (run 018).
- The four-state reset bench fixed ``clk`` at 1.0 ns, so at 1,250 MHz it
  ran on that grade's netlists at 1.0 ns, without cell delays (run 019).
- The order of the two reset copies on the layout rests on the
  constraints' one-period bound on the reset pins' paths and the
  sign-off's clock arrivals, which leave at least 1.0 ns of run 018's
  1.8 ns at 1,250 MHz. No path between the two copies was timed (run
  019).
- The top's global route left 1 gcell edge (1,000 MHz) and 2 (1,250 MHz)
  one track over their adjusted capacity, all with free tracks. The route
  went on because the router's routability check passed, and detailed
  routing ended with 0 violations and DRC passed (run 019).
- The top was not proved equal to its RTL of 1.0.1, because the reset
  delay added four registers. The top's benches at both periods,
  ``reset-order`` and the proof against the current RTL stand in. The
  tile was proved equal to its 1.0.1 RTL at both grades.
- The outline compare between the grades did not compare the LEFs'
  obstructions, which cover every routed layer over the whole die at both
  grades.
- The hand-off SDCs are checked in the router alone. Its slack on output
  ports is up to 46.5 ps (1,000 MHz) and 44.7 ps (1,250 MHz) below the
  sign-off timer's at the top at SS, and 13.6 ps at the tiles, on both the
  written and the committed SDC (run 021).
- The tile was 15,277 cells with taps at 1,000 MHz and 16,191 at
  1,250 MHz, at the largest table depth that the specification allows,
  and the whole macro about 260,400 and 279,100 cells placed. From 1.1
  ``signoff/pending`` lists the cell counts that the locked limits plan as
  a project row.
- The unit benches stayed as listed in section Open in 1.0.1.

Release 1.1 was built by run 019 from a clean checkout of f38a4ff. Commit
0403618 adds run 019's recorded figures and nothing else that the
sign-off reads (run 020).

Release 1.0.1
-------------

Release 1.0.1 is commit 5c8eef7. Both levels gave SIGNOFF PASS in run 015,
``make signoff`` from a clean checkout at 8 threads (30 passed, 0 failed,
in 46 minutes), and again with the release bars in run 016 on the same
layouts (28 and 30 passed). Every own check passed there and was seen to
fail on its bad input, and ``signoff/pending`` was empty. Changes since
1.0:

- The hand-off SDCs stand alone. ``make handoff`` writes each mode's
  constraints at SS and at FF as the timer applied them to the final layout,
  with every port budget against its clock and reference pin, and
  ``check-views`` holds every port's slack to the committed SDC's within
  0.1 ps (run 015).
- The top's ECO stage repairs hold to 10 ps on extracted wires. The top's
  worst hold at FF went from +4.0 to +9.3 ps with 913 more hold buffers
  (run 012). This is the only layout change, and the tile is unchanged.
- Unit benches of the broadcast pipeline and of the ramp counters run in
  CI. The first catches the stage B mutant that the top's benches cannot
  see, and the second runs every counter borrow up to bit 23 against the
  model (run 013).
- 24 DRC draws at the top on the new layout checked 668 of its 876
  windows, and the record lists the windows that each reached (run 014).

Figures against release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

From run 015, against run 010. The tile is release 1.0's layout, so its
figures, the die areas, the IR drop (1.73% and 1.65% summed), the flat
timing into every tile, latency and throughput are those of release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - 1.0 (run 010)
     - 1.0.1 (run 015)
   * - top cells in the layout
     - 28,381
     - 29,294
   * - top setup at SS
     - +84.1 ps
     - +84.5 ps
   * - top hold, worst corner
     - +4.0 ps (FF)
     - +9.3 ps (FF)
   * - power at the TT workload
     - 125.34 mW
     - 125.38 mW
   * - clock skew across all tiles, SS, TT, FF
     - 11.9, 10.7, 10.6 ps
     - 11.8, 10.7, 10.6 ps

Open in 1.0.1
~~~~~~~~~~~~~

- The sign-off's mutant check still listed stage B bank 0's enable stuck
  at 1, because it runs only the top's benches and no port of the top
  shows that fault. ``function-bc-pipe`` catches it (run 013).
- The DRC deck samples windows. All 40 of the tile's windows were checked
  (run 010), and 668 of the top's 876 in 24 draws on the layout of 1.0.1
  (run 014). The 208 windows that no draw reached lie over the tiles, and
  at the ends of the control strip.
- The unit bench of the ramp counters counts borrows on a signal inside
  the controller, and runs one fixed scenario without the ports, sync,
  mute or enable. The broadcast pipeline bench drives the stop sequence
  itself.
- The hand-off SDCs are checked in the router alone. Its slack on output
  ports was up to 44 ps below the sign-off timer's at SS, on both the
  written and the committed SDC.
- The tile was 15,277 cells with taps, against an estimate of 24,000, at
  the largest table depth that the specification allows. The whole macro
  was about 273,700 cells placed (16 tiles and the top's 29,294), not
  397,000. Nothing was padded (run 001).

Release 1.0.1 was built by run 015 from a clean checkout of 5c8eef7.

Release 1.0
-----------

Release 1.0 is commit 72fee30, the layouts, scripts and RTL of 89d8718
with the sign-off figures that run 010 recorded. Both levels gave SIGNOFF
PASS in run 010, ``make signoff`` from a clean checkout of 89d8718 at 8
threads (26 passed, 0 failed, in 46 minutes), and again with the release
bars in run 011 on the same layouts (28 and 30 passed). Every own check
passed, and ``signoff/pending`` was empty. The RTL was frozen at commit
1ee114f (run 005).

Closed in 1.0:

- both levels at the outline goals, with the tile at 62.69% utilization
  (runs 006, 007)
- no global-route overflow before detailed routing at either level (run
  007)
- the flat timing report in the router, on evidence that its extra delay
  on the tiles' carry paths was false (run 009)
- scan shift and four-state reset on the final netlists of both levels,
  and equivalence of the top with its tiles as boxes (run 010)
- the bench held to the specification's commit edge, the command and
  register commits made to meet in one cycle, and the upper length and
  dwell bits exercised (run 008)

Figures
~~~~~~~

From run 010, at 1,000 MHz.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - target
     - limit
     - 1.0 (run 010)
   * - setup at SS, 5% OCV
     - 0 ps or more
     - tile +42.9 ps, top +84.1 ps
   * - hold at SS and FF
     - 0 ps or more
     - tile +13.6 ps, top +4.0 ps (FF)
   * - tile utilization
     - 62% or more
     - 62.69%
   * - die area (outline goals)
     - tile 3,240 um^2, top 80,400 um^2
     - 3,210.9 um^2, 79,378.7 um^2
   * - channels between tiles
     - 10 um or less
     - 4.32 um
   * - SLVT share
     - 28% or less
     - 0% at both levels
   * - clock skew across all tiles
     - 100 ps or less
     - 11.9 ps SS, 10.7 TT, 10.6 FF
   * - static IR drop per rail
     - 3% (0.5% tile, 2.5% top)
     - tile 0.32% VDD, 0.33% VSS; top 1.40%, 1.32%; sum 1.73%, 1.65%
   * - power at the TT workload
     - none
     - 125.34 mW
   * - trigger to first new-profile sample
     - 20 cycles or less, same in every lane
     - 17 cycles
   * - throughput
     - 64 samples a cycle
     - 64
   * - lane alignment after each event
     - all 64 lanes on the model's sample
     - 448 of 448 lanes and events
   * - flat timing of broadcast, mute and phase reset into every tile
     - positive at SS and FF
     - SS +621 ps setup, +128 ps hold; FF +800 ps, +54 ps

Open in 1.0
~~~~~~~~~~~

Release 1.0.1 closed the counter borrows, the top's hold and the SDC
library's procedure.

- Counter borrows into bits 19 to 23 of the ramp and dwell counter were
  not simulated. A segment of 2^23 cycles would take about 55 s of the
  bench's 8 s a run (run 008).
- One mutant survives at the top, stage B bank 0's enable stuck at 1. No
  port can show it, because the controller mutes and drains 16 words
  before it stops the tiles, and a tile keeps only its last 12 words (run
  008).
- The DRC deck samples windows. All 40 of the tile's windows were checked
  in four draws, and 366 of the top's 876 in six (run 010).
- The top's worst hold slack was 4.0 ps at FF, on ``reg_wdata[0]``.
- The tile was 15,277 cells with taps, against an estimate of 24,000, at
  the largest table depth that the specification allows. The whole macro
  was about 272,800 cells placed (16 tiles and the top's 28,381), not
  397,000. Nothing was padded (run 001).
- The mode SDCs set their port budgets through a procedure of the
  sign-off command's SDC library, so a chip flow without that library had
  to restate them.

Release 1.0 was built by run 010 from a clean checkout of 89d8718.
