Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below came with a failing case, and
the plan was changed before the RTL was written. A second round of cases came
from a later reading of the plan and the requirements. Each row names the
test or run that covers it. Bench runs are named by their plusargs
(``dds_top_tb`` unless the tile bench is named).

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Phase reset forced every lane to P. With F = 2^42, R = 0 and
       A = 0x7FFF all 64 samples were 0 instead of A*sin(2*pi*k/64), and the
       accumulator was never reset.
     - high
     - Phase reset acts on P only. The tile uses 0 in place of ``bc_phase``
       in its base sum and keeps k*F + T(k-1)*R. The next P is
       64F + 2016R, by masking the P operand.
     - ``test=alignment``; ``dds_tile_tb`` ``test=mute``; model test of the
       phase-reset cycle
   * - R2
     - Triangular profile with F0 = 0, R = 1, L = 1, D = 1. Zeroing only
       ``bc_rate`` in the dwell left P 2016 off or frozen, or lost the rate
       for the down leg.
     - high
     - R is the effective rate (0, +rate or -rate), loaded by registered
       selects from the working copy and a direction bit. It feeds both
       loops and ``bc_rate``.
     - ``test=switching`` (dwell 0, 2 and long)
   * - R3
     - The synchronized reset reached cmd_if at edge 3 while ``cmd_ready``
       was 1 in cycles 1 and 2, so beats sent legally with ready latency 1
       were dropped by a resetting FIFO.
     - high
     - The early reset clears ``cmd_ready`` first. The rest of the core
       takes the reset 16 cycles later, and ``cmd_ready`` rises only when
       both have ended.
     - ``test=reset_core`` (core reset with the command stream busy, a word
       in the first cycle after ``cmd_ready`` rises)
   * - R4
     - With four stage B banks a cut above group 1 carried 328 wires on M6
       in a 14 um strip of 218 tracks.
     - high
     - Sixteen stage B banks, one above each tile, fed by one 164-bit trunk
       from stage A.
     - top global-route overflow at placement; flat timing of the broadcast
   * - R5
     - A tile leaving reset stopped never clocked its gated flops. A free
       clock flop for ``bc_enable`` lost the first word and sat 150 to
       190 ps ahead of the gated flops.
     - medium
     - One ICG clocks every tile register. Its enable is ``bc_enable`` OR
       the tile reset, straight from the pins. Stage B drives
       ``bc_enable = 1`` during reset. Every clock gate ORs its domain's
       synchronized reset into its enable.
     - ``test=enable``; ``dds_tile_tb`` ``test=enable`` and
       ``test=reset``; four-state reset simulation; skew across tiles
   * - R6
     - A 48-bit rate written over two register words, with an automatic
       switch in between, loaded 4,095 times the intended rate with the
       wrong sign.
     - medium
     - Each port writes its own staging profile and commits it to the bank
       in one cycle. A switch in the commit cycle takes the previous whole
       profile. Command commits land before register commits.
     - ``test=race``; ``test=ports``
   * - R7
     - A cmd_sync packet of 8 words waiting in the FIFO for the trigger put
       the first new sample at about edge 24.
     - medium
     - Packets commit as they complete, and ``cmd_sync`` only arms the
       entry after its commit.
     - ``test=latency`` (FIGURE trigger_latency_cycles, 17)
   * - R8
     - A tangent table errs by about h^2/2, 2.47 LSB at 128 entries.
     - medium
     - The table holds a fitted value and slope per segment. The
       specification states limits that every depth from 128 to 512 meets.
     - model accuracy tests at depths 128, 256 and 512
   * - R9
     - Testing the tile only in the top bench put 16 copies of the tile
       into every gate-level run.
     - medium
     - dds_tile has its own bench driven like a stage B bank. The top bench
       keeps the tiles as RTL.
     - ``dds_tile_tb`` at the tile level of sign-off
   * - R10
     - A 1-cycle ramp right after a switch ran 2 cycles, because the end was
       decided from the counter loaded at the switch.
     - low
     - The first boundary after a switch is decided from the bank entry
       being loaded, so every length from 1 is exact.
     - ``test=switching`` (lengths 1 and 2 after a switch and at a
       reversal)

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A commit acknowledged inside the core, then a core reset: the
       register clock's synchronizer still delivered ``reg_ack`` while the
       core was in reset, and the profile was lost.
     - medium
     - ``rst_n`` is also synchronized into ``reg_clk`` and blocks
       ``reg_ack``. The core logic takes the reset 16 cycles later, and a
       held request is carried out after the reset. The minimum reset
       length includes the delay.
     - ``test=reset_sweep`` (core reset swept across the 33 edges of a
       register transfer)
   * - 2
     - A trigger during a cmd_sync packet could play the old profile and
       use up the arming, so the new profile never started.
     - medium
     - The entry is armed in the cycle after its commit at ``cmd_eop``. An
       earlier trigger sees the previous arming state.
     - ``test=latency`` (trigger at the fourth word)
   * - 3
     - ``sync_in`` had no stated latency. Acting one cycle early, the phase
       reset started the new chirp at 90 degrees.
     - medium
     - ``sync_in`` has the latency of ``trig_in`` and acts on the first
       new-profile sample. A profile with RESTART starts at its start
       phase, any other at 0.
     - ``test=alignment`` (trigger and sync together)

After release 1.0
-----------------

These cases were open at release 1.0. They come from its run records and
from reading its hand-off as a chip flow would.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - 4
     - The hand-off SDCs sourced a procedure of the sign-off command's SDC
       library for every port budget, so a chip flow without that library
       could not read them.
     - medium
     - ``make handoff`` writes each mode's constraints at each corner as
       the timer applied them to the final layout, with every budget
       against its clock and reference pin.
     - ``check-views`` (every port's slack against the committed SDC's,
       within 0.1 ps) and its fault run
   * - 5
     - Stage B bank 0's enable stuck at 1 keeps tile 0 clocked while the
       others are stopped. No port of the top shows it, so the mutant
       survived every top bench run.
     - low
     - None in the design. A unit bench of the broadcast pipeline checks
       every bank's outputs in every cycle.
     - ``function-bc-pipe`` and its fault run with the enable stuck at 1
       and at 0 (run 013)
   * - 6
     - The segment counter's borrows into bits 19 to 23 were never
       simulated, so a lost borrow there would pass every bench run.
     - medium
     - None in the design. A unit bench of the controller runs segments of
       up to 2^24 - 1 cycles against the model.
     - ``ramp-counters`` and its fault run with the borrow into bit 20 lost
       (run 013)
   * - 7
     - The top kept +4.0 ps of hold at FF on ``reg_wdata[0]``, because the
       ECO stage repaired extracted hold only below 3 ps.
     - low
     - The ECO stage holds hold to 10 ps on extracted wires.
     - sign-off hold at FF, +9.3 ps (run 012)
   * - 8
     - The DRC deck checks a sample of the top's 876 windows in each draw,
       so most windows over the tile row were never checked.
     - low
     - Further draws, each on the final layout.
     - 24 DRC draws of run 014, which checked 668 of the 876 windows and
       left 208 over the tiles and at the ends of the strip

Speed grade 1,250 MHz
---------------------

One budget review of the grade's plan recomputed its clock, port budgets,
broadcast, hold, skew, trigger latency and static drop at 0.8 ns, and found
these two cases.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - At 0.8 ns the core took its reset 17 periods (13.6 ns) after
       ``rst_n``, before the register clock's copy, which may take three
       ``reg_clk`` edges (15 ns), had blocked ``reg_ack``. A core read in
       flight could then be acknowledged with read data that the reset had
       cleared.
     - minor
     - The core logic takes the reset 20 cycles after the early reset
       (16.8 ns at 0.8 ns, 21 ns at 1.0 ns). The minimum lengths of every
       reset are stated in time for both grades.
     - ``reset-order`` at 1.0 and 0.8 ns, and its fault run with the
       16-cycle delay (9 of 1,000 reads wrong), run 018; both in
       ``make signoff`` at both grades, and the top bench's reset runs at
       0.8 ns in ``dds_top_1250``'s sign-off, run 019
   * - S2
     - The top's accumulator loops end in a prefix adder and hold one
       register, so they cannot be retimed, and the plan expected them to
       miss 0.8 ns by about 110 ps.
     - risk
     - Synthesis against the grade's constraints builds the loops' carry
       networks and compressor for 0.8 ns, and the placement's repair
       sizes them. No SLVT and no change of the loop group's place were
       needed.
     - the grade's first placement, phase loop +54.6 ps and frequency loop
       +62.0 ps with the release's layout at -117.3 and -100.9 ps (run
       017), and the grade's sign-off at SS, phase loop +67.5 ps and
       frequency loop +86.0 ps with no SLVT (run 019)

Spare cells, metal revision and ECO 1
-------------------------------------

One review of the plan's section on spares, the metal revision and ECO 1
worked it against the RTL of release 1.1 and the sign-off's rules for
frozen layouts, equivalence and ECOs, and found these cases. Release 1.3
adds no unit, clock, mode, port or floorplan change and so has no review
round of its own, because its function was reviewed here with release 1.2.
The last column names the checks of release 1.3 first, then those of 1.2.1.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - Software writes CTRL = 0x00000009 to set the error mute in bit 3.
       The register clock holds only write data bits 17, 16, 8, 2, 1 and 0
       for the core, so bit 3 never arrives, and carrying it would need a
       new flop on each clock with about 250 ps of hold buffers at FF.
     - serious
     - MUTE_ON_ERROR is CTRL bit 8, which already reaches the core as
       ``core_wdata[3]``. The patch needs one core flop.
     - sign-off bench run ``test=alignment,error_mute`` (CTRL written with
       bit 8 set and clear and read back whole) at both grades,
       ``function-error-mute-fault``, and ``equiv-rtl-base`` against
       1.2.1's RTL; in 1.2.1 the ECO's equivalence in ``dds_top_eco1`` and
       ``dds_top_1250_eco1``, runs 023 and 025
   * - E2
     - Synthesis builds a register's enable and reset from AO and OA cells,
       which no spare provides, so mapping stops at the first gate.
     - serious
     - The ECO maps its cones with every cell but the spare kinds on
       dont_use, and checks that each kind has enough free spares within
       the reach of the cone before it changes anything.
     - ``eco-reach`` at both grades with ECO 1's gates as its plan, and
       ``eco-reach-fault``, run 027; the mapping itself last ran in ECO 1
       at both grades (12 gates on 4 INVx2, 5 NAND2x1 and 3 OAI21x1, and
       one spare flop), with its equivalence, runs 023 and 025
   * - E3
     - The bench of 1.2 expects REVISION 0x00000100 after every reset, so
       every run of 1.2 fails on the ECO's 0x00000101.
     - minor
     - The bench took the METAL byte from one parameter, which ECO 1's
       bench patch set to 0x01 as its only change to the runs of 1.2.
       From run 029 both top benches take the whole expected value from
       each run's ``+revision`` and stop without it, so a later release
       or ECO changes only its runs.
     - every sign-off bench run, which reads REVISION 0x00000200 after
       each reset, ``function-revision-fault`` and
       ``function-revision-plusarg-fault``, run 029; in 1.2.1 the patched
       bench (``eco1-bench``), runs 023 and 025
   * - E4
     - global_connect skips a dont_touch cell, so spares set dont_touch
       after placement have no supply, and the database refuses to rewire
       a dont_touch cell, so the ECO stops at its first spare.
     - minor
     - Supplies are connected before the gates are set dont_touch, and the
       ECO lifts dont_touch from each spare and tie cell for the change and
       sets it again.
     - the grid and LVS checks of the four sign-offs and ``spare-trial``,
       which rewires spares, run 027; in 1.2.1 the ECO at both grades, runs
       023 and 025
   * - E5
     - With spares only in the control strip, the 1,024 port buffers under
       the tiles are about 80 um from any spare.
     - minor
     - Small clusters of inverters, buffers, NAND2 and NOR2 stand in the
       port-buffer strip, seeded at twelve equal parts of its buffers.
     - ``check-spares-top`` at both grades, worst reach 30.8 and 36.5 um
       against 40 um, run 027
   * - E6
     - The kit has no scan flop with an asynchronous reset and the RTL has
       no such flop, so such a spare could neither sit on a chain nor serve
       a patch.
     - minor
     - Every spare flop is the design's scan flop without reset, and a
       patch builds any reset from spare gates (ECO 1's flop takes its
       reset from the cone).
     - ``scan-shift-tile`` and ``scan-shift-top`` through every chain with
       the spare flops on them, run 027
   * - E7
     - The strip's centre left gcell edges one track over and, after the
       top's ECO route, a spacing violation that only moving cells cleared
       (run 017). A metal-only change may not move cells, and ECO 1's nets
       land there.
     - risk
     - Spare clusters are padded by a well tap of two sites at each row end
       and kept off the M7 strap columns. Before 1.2 was released, a trial
       tied one input of every spare at the centre to its nearest local
       signal and routed the touched nets again in metal alone.
     - ``spare-trial`` at both grades, run 027 (87 spares and 66 nets at
       1,000 MHz, 99 and 74 at 1,250 MHz, 0 router violations), and
       ``eco-reach``; in 1.2 and 1.2.1 the trial of run 022 and the ECO
       routes, which ended with no violation, runs 023 and 025

Power recovery (release 1.4)
----------------------------

One review of the plan's section on power recovery worked it against the
RTL, benches, power breakdown and traces of release 1.3, and against the
sign-off's rules for function, mutants and layout. It found these five
cases. The benches of the top were made ready against release 1.3 before
any design change (run 029), and release 1.4 is judged by them unchanged.
Each row names the checks of release 1.4 that cover it, run in run 030.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - ``bc_pipe`` and ``ramp_ctrl`` have no scan enable or test mode
       input, and locked benches hold their ports, so a new clock gate in
       either would have its test pin tied to 0. In a shift cycle with the
       trunk's change flag 0 and the reset released, a stage B bank's 64
       flops miss the edge and the chain loses a bit.
     - serious
     - ``bc_pipe`` and ``bc_stage`` take a test enable input declared
       with a default of 0 and driven from ``scan_en`` in ``dds_top``, so
       the locked ``bc_pipe_tb`` compiles unchanged. The ramp
       controller's working copies stay ungated (about 0.14 mW).
     - ``scan-shift-top`` through every chain at both grades,
       ``check-gate-test-pins`` (every gate's test pin on ``scan_en``) and
       the locked ``bc_pipe_tb`` on the new RTL (``function-bc-pipe``),
       run 030
   * - P2
     - The ramp controller's working copies and the command interface's
       staging and FIFO words have no reset and load only on their own
       enables, so release 1.3 holds them through a reset. With the reset
       ORed into their gates, each reset edge loads them, and after a
       later commit to entry 4 the start frequency follows entry 0.
     - serious
     - Three kinds of enable: a register loaded every cycle takes its
       change with the reset ORed in, a load-only register without reset
       takes exactly its load, and a register with a synchronous reset
       takes its load ORed with the reset.
     - top bench ``test=gate_resets`` (a core reset in mid-profile, then a
       commit to the next profile's entry and a switch to it, and the
       first profile after each reset) on release 1.3 (run 029) and on
       release 1.4 at both grades; ``equiv-rtl-base``, whose command
       interface proof pairs every staging and FIFO register with 1.3's,
       and whose fault with a reset term on the staging gates fails, run
       030
   * - P3
     - A tile runs unmuted with amplitude A and its reset is low for one
       edge. Release 1.3 sets ``mute_in`` at that edge and clears the
       amplitude at the next. A flag formed from the broadcast compare
       alone is 0 at the reset edge, so the delay line keeps A and the
       word leaves as A times the sine. The 12-cycle minimum tile reset
       keeps this out of use, but the invariant does not hold across a
       reset edge.
     - minor
     - A carried flag covers the next state of every source of its group,
       the reset included.
     - the proof of the tile's RTL against 1.3 with no assumption on the
       reset's length (the tile has no carried flag: every gate compares
       its own registers), and of ``bc_pipe``, whose flag is set in reset,
       by k-induction from any state, run 030
   * - P4
     - The sign-off replaces a mutant only when a proof from a zero start
       shows no output change. A carried flag stuck at 1 holds only under
       the invariant that its register equals its source, so it stays
       undecided and survives, as stage B bank 0's enable does today.
       About nine flags and ten enables in the tile, with two or three
       mutants each, would dominate its draw of control mutants, of which
       14 of 20 must be caught.
     - risk
     - Enables compare a register's input with its output where they can.
       The unprovable sites of any carried flag are counted against both
       mutant bars before the RTL is written, with a local compare where
       the count would go over.
     - the specification, section Clock gating, counts 16 such sites,
       all on the broadcast's one carried flag; the tile has none. The
       sign-off's mutant check at both levels and grades, run 030 (each
       survivor listed in the release history, section Release 1.4). The
       tile's two stage 2 compare survivors, which hold under the
       invariant that t*R is the held rate times the held index, are
       proved to change no output on the tile base's RTL, the invariant
       included (``proof-tile-stage2-compares`` and its fault, run 035)
   * - P5
     - A tile's rate reaches a lane's phase only as T(n-1) times the rate,
       at most 2,016 times, and the fold reads phase bits 47 to 28, so a
       stale rate bit up to bit 17 moves a phase by less than one step and
       on arbitrary phases changes a sample a few times in a million.
       Release 1.3's twelve runs pass with rate bit 0, 17 or 47 or
       amplitude bit 0 of the tile's input registers held stale, and with
       rate bit 3 of stage B bank 9 held stale.
     - minor
     - Each one-bit case of the bench chooses its start phase and
       frequency so that the stale value would change a sample within a
       few cycles, in every tile, and the bench's model confirms it before
       the case counts.
     - top bench ``test=gate_rate`` and ``test=gate_amplitude`` on release
       1.3 (run 029) and 1.4, and ``function-stale-fault``, whose seven
       patches each leave one bit out of a gate's enable on the 1.4 RTL,
       at both grades, run 030

Port margin, clock tree and hold recovery (release 1.5)
-------------------------------------------------------

One review of the plan's section on release 1.5 worked it against release
1.4's flow scripts, RTL, bench, power reports and run 030, and against the
sign-off's notes on benches, mutants and timing. It found these four
cases. Each row names the checks of release 1.5 that cover it, run in run
032 unless it says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - A bank gate arrives about one chain stage after an ungated leaf on
       the same net, so release 1.4's balance moved its clock pin one
       buffer up. With one chain a tap that buffer's net is shared: four
       gates would add 32 to 39 fF to a stage that carried about 3 fF,
       its delay would go from 30.6 to about 74 ps, and every ungated
       register of the four banks would arrive up to 43 ps late, against a
       target computed once before the moves.
     - serious
     - Each bank gate takes its clock through a branch buffer of its own
       at the chain, so no gate pin or its wire loads a shared net. The
       chain's last stage is sized after the gates hang, and every move
       reads the arrivals again. Each tap's stage B mean is reported
       against its tile registers at SS and FF.
     - the tree stage's ``arrival_taps.rpt`` at both grades, skew across
       the tiles (``skew-tiles``) and the port budgets at sign-off
   * - M2
     - The tile's ECO stage ran a round whenever hold was below 10 ps and
       repaired every endpoint to 10 ps, undoing the split margins of the
       earlier stages. Both ECO stages repaired setup only below 10 ps, so
       a routed top at +12 ps would pass untouched and miss +15 ps.
     - serious
     - Both ECO stages judge, trigger and repair on extracted wires with
       the margins of their path classes, and their setup margins are
       15 ps plus each level's measured offset between the flow's
       extraction and the sign-off timer (10 ps tile, 22 ps top).
     - the release's setup target at sign-off; the tile's hold buffers and
       the power of its scan chains and enables beside release 1.4's
       (``power-units``)
   * - M3
     - After the split a tile path could end at about +1 ps in the tile's
       own sign-off and read negative in flat timing, which judged only the
       broadcast groups, so the miss would first show in the chip.
     - risk
     - The internal margin adds the flat-against-alone difference measured
       per path, and the flat timing fails on any negative setup or hold of
       the whole flat design at SS and FF. Measured on run 030's layouts
       (``hold-margins``), tile-internal paths read the same flat as alone
       (0.00 ps) and the ``bc_`` inputs 39 to 42 ps better, so the
       difference adds nothing; the 2.4 / 3.3 ps of the review were not
       reproduced.
     - ``flat-timing`` at both corners, modes and grades, and
       ``flat-timing-fault``, which must fail on bounds inside two tiles
   * - M4
     - The plan kept 15 ps on the tile's input pins, where the flat hold
       into every tile is +55.7 / +57.9 ps at FF, and gave 0.26 mW a tile
       for the shift paths' hold buffers, which is the figure for all of
       them.
     - minor
     - 15 ps stays on the sample outputs and the scan ports only, and the
       saving is stated from the unit report.
     - the tile's hold at sign-off, the flat timing, and ``power-units``
       beside run 030
