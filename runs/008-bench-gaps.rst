008 Top bench: commit edge, commit collision, long segments and alignment
=========================================================================

The working tree on top of 03dacb7. The RTL is that of the freeze (1ee114f)
and did not change. Only ``tb/dds_top_tb.sv`` changed, and the twelve runs
of ``design.json`` stayed as they were. The bench runs, coverage and mutants
were run through the sign-off command, and the fault and timing trials below
in a Verilator 5.046 build of the bench in its own folder.

What changed in the bench
-------------------------

- Commit edge. The scoreboard took a command commit on any edge from the one
  that samples the ``cmd_eop`` word (edge T) to T + 5. It now writes the
  bank at T + 4 and nowhere else. The wide window had hidden a fault of the
  scoreboard itself. A switch read its bank entry one edge later than the
  arming state it was decided on, so no single edge fitted both. A switch
  now reads its entry at the edge that decides it, so a commit at that edge
  is not seen, as the interface's table of meeting requests has it. With
  the model's bank write moved to T + 3, the latency, alignment and race
  runs fail on the RTL, and with T + 5 those three and the random run of
  seed 12.
- Commit collision. The race run ends with commits from both ports to one
  entry that restarts itself every cycle, so each cycle's samples show the
  entry as that cycle's automatic switch read it. The bench first measures
  the register path, from the reg_clk edge that takes a COMMIT request to
  the first sample of the new profile. Each of eight rounds then starts on the
  same reg_clk phase, sends the register COMMIT at the same point, and sends
  the command packet one edge later than in the round before. For every
  round the bench gives both bank edges from its timing model. The command
  writes at T + 4, and the register at the request edge plus the measured
  delay, less the 16 edges from a bank write to its first sample. Where the
  commits are apart, both edges are checked against the samples, and the
  run fails if no round put them on one edge. In the round where they meet, the command's profile must never reach
  the samples. The entry is then left, armed and triggered, and must play
  the register's profile. Mismatches of the scoreboard are held back through
  each round so that the run fails with the collision's own message.
- Upper length and dwell bits. The enable run sets bits 18 to 23 of lengths
  and dwells one at a time, in 36 profiles through both ports: a ramp or a
  dwell of that bit alone, ramps and dwells of 2^i + 1, and a ramp of
  2^i + 3. Each plays until the next trigger about 20 cycles later.
- Long segments. The enable run has one triangle with an up ramp of
  2^i + 3 cycles for each bit i from 6 to 17, and the switching run the one
  for bit 18. Through long up ramps the tiles are stopped and the
  scoreboard counts edges and then moves its states on in closed form,
  which takes about a fifth off these runs.
- Alignment. ``+test=alignment`` prints one line per event and lane, in the
  form ``ALIGN event=<name> lane=<n> first=<sample> model=<sample> PASS``
  (or FAIL). The old lines of one per event are gone.

Runs
----

=========================== ===========================================
check                       result
=========================== ===========================================
bench                       PASS, 16 of 16 items, 61 s with the build
coverage                    PASS, lines 960 of 960, branches 678 of 678
mutants                     PASS, 29 of 30 caught (3 others proved
                            equivalent), control logic 20 of 20
enable run                  269,000 edges, 2.3 to 2.6 s
switching run               264,000 edges, 1.6 to 2.5 s
the other ten runs          0.02 to 0.22 s each
=========================== ===========================================

Alignment lines
---------------

A sample is numbered 64 * n + k, where n counts the rising edges of ``clk``
from time 0 up to the edge that puts the word on ``sample``, and k is the
lane. For each event the bench records the samples of eight edges around
the event and carries the old state on without the event. ``first`` is the
first sample of the lane that differs from the old state, and ``model`` the
same for the scoreboard's words. A lane passes when the two are equal and
its samples equal the model's in all eight edges. The bench also fails if
the model itself does not change every lane at the event's edge.

============ =================================================== ==========
event        how it is made                                      event edge
============ =================================================== ==========
phase_reset  sync alone, steady tone                             354
switch       trigger from the tone to a ramp with RESTART        413
sync_only    sync alone in the middle of that up ramp            436
reversal     end of a 6-cycle up ramp                            543
sync_trigger trigger and sync on one edge, profile without       650
             RESTART
mute_on      CTRL.MUTE set                                       853
mute_off     CTRL.MUTE cleared                                   893
============ =================================================== ==========

All 448 lines pass, in Verilator and in the project's simulator, and the hand-off's parser
reads them as 448 results with no problem. At the reversal, lanes 0 and 1
first differ one edge later (34816 and 34817 against 34754 for lane 2), in
the model as in the design, because their phases are P and P + F in either
ramp. The CTRL
writes have no fixed edge in the specification, so the model's edge for
mute is the request edge plus the register delay that the run measures at
its start (20 edges). A tile made to take the phase reset one edge late gave
``first=22740 model=22676 FAIL`` on lanes 20 to 23 and failed the run.

Commit collision lines
----------------------

From the race run (``+reg_phase_ns=1.3``)::

    register delay: COMMIT taken after edge 2589, entry 6 on sample from edge 2609, 20 edges
    commit race 1: command bank edge 2772, register bank edge 2773 (model), offset -1, command on sample from 2788, register from 2789
    commit race 2: command bank edge 2863, register bank edge 2863 (model), offset 0, command on sample from -1, register from 2879
    COLLISION entry 6 edge 2863: register profile from edge 2879, command profile never on sample
    commit race 3: command bank edge 3039, register bank edge 3038 (model), offset 1, command on sample from 3055, register from 3054

The eight rounds cover offsets from -2 to 5 edges. With the bank changed so
that the command's profile wins a tie, the race run fails in round 2 and
every other run passes, as all runs did before this change.

Counter bits
------------

One 24-bit counter serves ramps and dwells. Its upper bits matter at the
ports only when a segment ends, and the design has no way to load the
counter other than a whole segment, so the borrow into bit i can be checked
only by a segment of at least 2^i cycles. With the tiles stopped the design
alone takes 6.6 us an edge in Verilator (10^6 edges in 6.6 s), and the
bench adds about 2 us when it steps every edge. A segment of 2^23 cycles
would take about 55 s, seven times the 8 s that a run may take. 2^19 cycles took
3.0 s in the sign-off build and up to 6.9 s here with the machine loaded,
too close to the limit, so the longest segment is 2^18 + 3.

=============================== ==================== =====================
what                            bits checked         how
=============================== ==================== =====================
counter borrows, segment end    0 to 18              ramps of 2^i + 3
working ramp length at reversal 0 to 18              down ramp of 3 cycles
                                                     without bit i
length and dwell from the bank  0 to 23              segments cut short
working dwell into the counter  0 to 23              segments cut short
zero tests, compares with 1, 2  0 to 23              segments cut short
counter borrows                 19 to 23 not checked no segment that long
working ramp length             19 to 23 not checked no ramp that long
=============================== ==================== =====================

The faults tried on ``ramp_ctrl``, each built on its own:

=============================================== ===================
fault                                           result
=============================================== ===================
zero test of the length ignores bit 21          enable run fails
compare with 2 ignores bit 19                   enable run fails
working dwell loses bit 22                      enable run fails
compare with 1 ignores bit 23                   enable run fails
working ramp length loses bit 2, 5 or 9         enable run fails
working ramp length loses bit 18                switching run fails
borrow into bit 12 wrong (0x001000 to 0x0007ff) enable run fails
borrow into bit 18 wrong (0x040000 to 0x01ffff) switching run fails
working ramp length loses bit 19 or 20          all runs pass
borrow into bit 19 wrong                        all runs pass
=============================================== ===================

Before and after
----------------

=================================== ================= ==================
figure                              03dacb7           this tree
=================================== ================= ==================
command commit edges taken          T to T + 5        T + 4
rounds with both commits on an edge none              1 of 8
longest segment run to its end      2^17 + 3          2^18 + 3
working ramp length bits checked    below 6, and 17   0 to 18
bits 18 to 23 of lengths and dwells never set         each alone
ALIGN lines                         6                 448
coverage, lines and branches        100%, 100%        100%, 100%
=================================== ================= ==================

The mutant that survives
------------------------

The mutant check printed::

    PASS  mutants      2 of 2 items passed, 265 s
            note: survivor 14 (all): rtl/bc_stage.sv:39: u_bc_pipe.u_stage_b_0.enable_out stuck at 1


Stage B bank 0's enable stuck at 1 keeps tile 0 clocked while the other
tiles are stopped. No port can show it. The tile holds no state from one
word to the next, so its samples are a function of the last 12 words it
captured. The controller sets ``mute_next`` in the same edge that it first
sees CTRL.ENABLE clear, counts 16 edges, and only then clears
``enable_next``, and both travel together through the accumulators and
stages A and B. So every word with ``bc_enable`` low is muted, and before
the first of them the tiles have taken at least 16 muted words. Setting
ENABLE raises the enable and releases the mute in one edge. A stopped tile
therefore holds zeros from muted words, and tile 0 under the mutant goes on
replacing muted words with muted words, so it shows zeros too. After the
restart both hold only muted words ahead of the first new one. During a
core reset stage B drives the enable to 1 anyway. The sign-off proof cuts
the tiles out, so at the top the tile's enable pin is an output that
differs, and the mutant stays a survivor. A drain shorter than 12 words
would make it visible.

What failed or went unchecked
-----------------------------

- No run failed on the frozen RTL, and nothing was found in it that
  disagrees with the specification. The record reads "the fourth edge after the
  cmd_eop word is transferred" as four edges after the edge that samples
  the word, which is what the RTL does. Counted with the edge that ends
  the transfer cycle as the first, it would be T + 3, and a bench held to
  that fails three runs on this RTL.
- The register timing model assumes that the two clocks never share an
  edge, which holds for every ``reg_phase_ns`` in ``design.json``. The bench
  fails its measurement where they come within 2% of a clock period.
- The bench was not run on the netlists here. Its long segments grew from
  262,000 to 525,000 cycles in all, in two runs of about 265,000 edges.
- Bits 19 to 23 of the counter's borrows and of the working ramp length
  are not checked, for the cost above.
