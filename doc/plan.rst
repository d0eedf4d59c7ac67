Yungas-DDS specification
========================

Yungas-DDS generates the linear-FM chirp for one channel of a 64 GS/s DAC.
Every core cycle (1.0 GHz) it delivers 64 consecutive 16-bit samples of a
second-order phase trajectory. A control top (``dds_top``) holds the register
port, the command stream, eight ramp profiles, the ramp controller and the
phase and frequency accumulators, and broadcasts each cycle's state to 16
identical hardened tiles (``dds_tile``, instances ``u_tile_0`` to
``u_tile_15``). Each tile turns that state into four lanes of samples. The
kit is ASAP7 and the block is a hard macro with no memories: the profile bank
and the sine table are logic.

Ports, registers and the command packet format are given in the interface
document (Yungas-DDS interface). This document gives the arithmetic, the
control behaviour, resets, latency and the physical plan of release 1.3, and
names earlier releases where they differ.

Arithmetic
----------

Number formats
~~~~~~~~~~~~~~

- Phase is unsigned modulo 2^48. One full turn is 2^48.
- Frequency and ramp rate are 48-bit two's complement, in phase units per
  sample and per sample squared. All sums are taken modulo 2^48.
- Amplitude is Q1.15 (16-bit two's complement, 0x7FFF is just under 1).
- Samples are 16-bit two's complement.

Samples of one cycle
~~~~~~~~~~~~~~~~~~~~

The samples of a cycle are numbered k = 0 to 63, k = 0 first in time. With
phase P, frequency F and effective rate R of the cycle, and T(n) = n(n+1)/2
with T(-1) = 0:

- phase(k) = P + k*F + T(k-1)*R mod 2^48
- next cycle: F' = F + 64*R and P' = P + 64*F + 2016*R

This is exactly the serial recurrence phase(k+1) = phase(k) + f(k),
f(k+1) = f(k) + R with f(0) = F, which the reference model steps one sample
at a time.

In a phase-reset cycle P is taken as 0, both in the samples and in the next
phase: phase(k) = k*F + T(k-1)*R and P' = 64*F + 2016*R. The accumulator
register itself is not cleared, the flag travels with the state.

Tile base and lanes
~~~~~~~~~~~~~~~~~~~

Tile t (0 to 15) owns samples k = 4t + j for lanes j = 0 to 3. It forms

- base = P + 4t*F + T(4t-1)*R (P replaced by 0 in a phase-reset cycle)
- Ft = F + 4t*R
- phase(4t+j) = base + j*Ft + T(j-1)*R, so the lane offsets are 0, Ft,
  2*Ft + R and 3*Ft + 3*R.

T(4t-1) takes the 16 values 0, 6, 28, 66, 120, 190, 276, 378, 496, 630, 780,
946, 1128, 1326, 1540 and 1770 (11 bits), selected by the registered tile
index.

Sine approximation
~~~~~~~~~~~~~~~~~~

Only the top 20 phase bits are used: ``ph = phase[47:28]``.

- ``sign = ph[19]``, ``mirror = ph[18]``
- ``x = mirror ? ~ph[17:0] : ph[17:0]`` (18 bits)
- With TABLE_DEPTH = 2^d (d = 7, 8 or 9) the address is ``x[17:18-d]`` and
  the fraction is ``x[17-d:0]``, f = 18 - d bits.
- ``mag = V[addr] + ((S[addr] * frac + 2^(f-1)) >> f)``, an 18-bit unsigned
  magnitude scaled by 2^17. The table construction keeps mag at or below
  2^17.
- ``s = sign ? -mag : mag``, 19-bit two's complement.

The table approximates 2^17 * sin(pi/2 * (x + 0.5) / 2^18). The half-step
offset makes the ``~`` fold exact, so the four quarters are symmetric. Each
segment holds a fitted value V and slope S (a best line over the segment, not
the tangent at its start). For each segment the generator starts from the
minimax line of the segment's points and searches the neighbouring integer
pairs for the smallest peak error, ties going to the smaller V and then the
smaller S. The generator ``model/gen_sine_table.py`` is the definition: it
writes the RTL table and the model's table from one computation, and both
generated files are committed.

The chosen depth is TABLE_DEPTH = 512 (d = 9, f = 9, a 9-bit slope). The
depth was to bring the tile nearest its estimate of 24,000 cells. The first
synthesis gave 10,358 cells at 128, 11,243 at 256 and 12,642 at 512, so 512
is nearest, and the tile stays about half its estimate (see the run table).

Amplitude, rounding and saturation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``prod = A * s`` (16 x 19 bits, signed)
- ``y = (prod + 2^16) >>> 17``, round to nearest with ties up (floor after
  adding half)
- ``sample = min(max(y, -32768), 32767)``. Only A = -32768 with s at
  -131070 or below saturates.
- A muted lane gives 0.

Accuracy
~~~~~~~~

Accuracy is measured by the model against A * sin(2*pi*phase/2^48) in output
LSB, with A = 32767/32768, over every 20-bit phase, and as SFDR of a
coherent full-scale tone. Every depth from 128 to 512 meets both limits:

- peak error at most 1.25 LSB
- SFDR at least 85 dBc

Measured by ``model/accuracy.py`` over every 20-bit phase, and as the worst
of 16 coherent 2^16-point tones (frequency word 4099 * 2^32, A = 0x7FFF,
start phases j * 2^28, every bin but the carrier counted as a spur):

===== ======= ================ ==========
depth SLOPE_W peak error (LSB) SFDR (dBc)
===== ======= ================ ==========
128   11      0.997            108.0
256   10      0.826            116.0
512   9       0.829            115.7
===== ======= ================ ==========

Profiles and the ramp controller
--------------------------------

Profile fields
~~~~~~~~~~~~~~

The bank holds eight profiles of 200 bits. Both ports write whole profiles
(see the interface document for the packing).

============ ====== =====================================================
field        bits   meaning
============ ====== =====================================================
start_freq   48     F at the first cycle of the profile
rate         48     ramp rate magnitude and sign for the up ramp
ramp_len     24     L, cycles of each ramp segment
dwell        24     D, cycles of each dwell segment
amplitude    16     A, Q1.15
phase_offset 32     start phase, phase bits 47:16 (bits 15:0 are 0)
mode         8      see below
============ ====== =====================================================

Mode bits:

- bit 0 TRI: 1 triangular, 0 one-shot
- bits 3:1 NEXT: the profile that follows a one-shot profile
- bit 4 RESTART: load the start phase at every start of this profile
- bit 5 HOLD: one-shot only, stay in the final dwell instead of switching
- bits 7:6 read back from STAGE6 and have no effect. The bank and the
  command staging do not keep them.

Segments
~~~~~~~~

A running profile is a sequence of segments, each a whole number of cycles
with one effective rate R:

- UP: R = +rate for L cycles
- DWELL: R = 0 for D cycles
- DOWN: R = -rate for L cycles

A triangular profile runs UP, DWELL, DOWN, DWELL and repeats until the next
switch. A one-shot profile runs UP, DWELL and then switches to profile NEXT
(automatic switch), or with HOLD stays at R = 0 until the next triggered
switch. NEXT may name the profile itself, which repeats it as a sawtooth.

- Every length from 1 to 2^24 - 1 is exact, including the first segment after
  a switch and the segments at a reversal.
- A segment of length 0 is left out.
- A triangular profile with L = 0 and D = 0 stays at R = 0.
- A one-shot profile with L = 0 and D = 0 lasts one cycle at R = 0 before its
  automatic switch.

F follows from R: F' = F + 64R in every cycle, so a down ramp of L cycles
returns F exactly to start_freq.

Switches
~~~~~~~~

A switch starts profile q in cycle s:

- F(s) = q.start_freq, and R(s) is the rate of q's first segment.
- P(s) = {q.phase_offset, 16'h0000} if q has RESTART, else the running phase
  continues: P(s) = P(s-1) + 64F(s-1) + 2016R(s-1).
- A(s) = q.amplitude.
- The controller copies rate, lengths, mode and amplitude of q into working
  registers at the switch. Later commits to entry q leave the running profile
  alone until q starts again.

A triggered switch takes the armed profile and clears the arming. A trigger
with nothing armed is ignored. A triggered switch replaces the running
profile at the same latency whatever segment it is in, and wins over an
automatic switch or a reversal due in the same cycle.

After reset no profile runs (idle): P = F = R = 0, the output is muted, and
the first triggered switch starts the first profile.

Trigger, sync and phase reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``trig_in`` and ``sync_in`` are sampled on every rising edge of ``clk``. An
event is a sample of 1 after a sample of 0. The first sample after reset is
compared with 1, so an input held high through reset gives no event.

- Trigger: an event on ``trig_in`` sampled at edge n is decided at edge
  n+2 from the arming state as it stands before edge n+2, and the new
  profile's first cycle is the accumulator state after edge n+3. Its 64
  samples are on ``sample`` from edge n+17 to edge n+18. The trigger latency
  is 17 cycles, the same for every lane.
- Sync: with CTRL.SYNC_EN set as it stands before edge n + 2, an event on
  ``sync_in`` sampled at edge n
  makes the accumulator cycle after edge n+3 a phase-reset cycle, so it acts
  on the same sample as a trigger at the same edge. A profile that starts
  with RESTART in that cycle begins at its start phase and the phase reset
  has no effect. Any other profile, or the running one, begins the cycle at
  phase 0.

Latency
~~~~~~~

============================================ ======
segment                                      cycles
============================================ ======
``trig_in`` input flop and event decode      2
switch decision to accumulator               1
stage A                                      1
stage B                                      1
tile, input register to output register      12
``trig_in`` to first new-profile sample      17
============================================ ======

The limit is 20 cycles. The same path carries ``sync_in``.

Mute and enable
~~~~~~~~~~~~~~~

- ``bc_mute`` is set while idle, while CTRL.MUTE or the error mute is set,
  and while the tiles are being stopped. Every lane of a muted cycle is 0,
  and mute acts on a cycle boundary, the same sample in all 64 lanes.
- The error mute (``error_mute`` from ``reg_if``) is the AND of
  CTRL.MUTE_ON_ERROR and the OR of STATUS.BSN_ERROR and STATUS.FRAME_ERROR.
  MUTE_ON_ERROR is a core flop, cleared by ``rst_n``. ``dds_top`` ORs the
  error mute with CTRL.MUTE into the ramp controller's ``ctrl_mute`` input
  (``mute_request``), so both take the same path and latency into every
  lane, and the controller keeps the ports that its unit bench drives. The
  interface, section Mute on command error, gives the edges and the cases.
- Clearing CTRL.ENABLE mutes first, sends 16 muted words for the tile
  pipelines to drain, and then clears ``bc_enable``. The tiles' clock gates
  close and the outputs hold 0. Setting CTRL.ENABLE releases the mute and
  raises ``bc_enable`` together. The accumulators keep running while the
  tiles are stopped. STATUS.TILES_ON gives the enable as it enters the
  broadcast, three edges ahead of stage B.
- A CTRL write that clears ENABLE mutes, and one that sets it unmutes, from
  the sample shown after edge W + 16, as a write of MUTE does (edge W as in
  the interface, section Register map).
- The tile pipeline advances only on an edge whose preceding cycle had
  ``bc_enable`` or the tile reset asserted, so enable and data travel
  together.

Resets
------

Both resets are active low and asynchronous at the pins. Inside, every flop
uses a synchronous reset taken from a two-flop synchronizer, because no ASAP7
scan flop has an asynchronous reset. Both clocks must run during any reset.

Core reset (``rst_n``)
~~~~~~~~~~~~~~~~~~~~~~

- ``rst_n`` is synchronized into ``clk`` (early reset) and into ``reg_clk``.
- The early reset clears ``cmd_ready`` at once. The register clock's copy
  blocks ``reg_ack``. Only 20 cycles later does the rest of the core
  (command FIFO and parser, profile bank, arming, controller, accumulators,
  stage A and B, and the tiles through stage B) take the reset. With ready
  latency 1 the sequencer may still send one word after ``cmd_ready`` falls,
  and the delay also lets the register clock see the reset first.
- The register clock's copy can take three ``reg_clk`` edges (15 ns) to
  block ``reg_ack``, because the first synchronizer flop may miss an edge.
  The ``clk`` synchronizer can take ``rst_n`` at the first edge, so
  ``core_rst_n`` falls no sooner than 21 ``clk`` periods after ``rst_n``:
  21 ns at 1,000 MHz and 16.8 ns at 1,250 MHz. The core side of the
  register port clears one period later. A shorter delay would let a core
  read in flight be acknowledged with read data that the reset had already
  cleared (16 cycles give 13.6 ns at 1,250 MHz). The 1.8 ns left at
  1,250 MHz also covers the skew between the reset's paths to the two
  synchronizers, which the constraints hold within one ``clk`` period.
- A command word accepted before the reset is lost unless its packet was
  committed before the core logic took the reset. The core reset clears the
  bank, so every profile is lost.
- A register access that is in progress when the core reset starts is not
  acknowledged during the reset. The requester keeps ``reg_req`` high. The
  access is performed at the third ``clk`` edge after the one at which
  ``cmd_ready`` rises. The register staging profile belongs to the register
  clock and survives a core reset.
- After release ``cmd_ready`` rises only when both the early reset and the
  core reset have ended, and ``reg_ack`` only when the core has performed
  the access.
- During the core reset stage B drives ``bc_enable = 1``, ``bc_mute = 1`` and
  the tile reset, so the tile pipelines flush to zero. Its data bits take no
  reset. They are zero from the third cycle of the core reset, because the
  accumulators hold zero.
- Minimum length: ``rst_n`` low for 40 ``clk`` cycles and 8 ``reg_clk``
  cycles. The ``clk`` cycles cover the synchronizer (3 cycles), the 20-cycle
  delay and a flush of stage A, stage B and the 12 tile stages, 37 cycles in
  all. The ``reg_clk`` cycles cover the three edges of the register clock's
  copy.

Register port reset (``reg_rst_n``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``reg_rst_n`` is synchronized into ``reg_clk`` and clears the register
  port. An access in progress is not acknowledged. A write to CTRL, STATUS,
  ARM or COMMIT that the core has already taken is performed whole at its
  edge W, any other not at all.
- The staging words read 0 after ``reg_rst_n``. A commit that the core has
  already taken copies the staging as it stood before the reset. Otherwise
  the bank is unchanged. A commit is never partial.
- The core is not reset and keeps running.
- Minimum length: 8 ``reg_clk`` cycles.

Both resets
~~~~~~~~~~~

Asserted together, each at its minimum length, they clear the whole block
from any start state. An access presented in the first ``reg_clk`` cycle after
``reg_rst_n`` ends is taken when the port takes requests to its register
again (interface, section Register map) and performed once the core reset
has also ended. A
command word may be sent in the first cycle after ``cmd_ready`` rises.

Tile reset
~~~~~~~~~~

The tile's ``rst_n`` is synchronous and comes from stage B. While it is low
the tile's clock gate is open and the words captured are treated as muted.
After 12 cycles of reset the pipeline holds only muted words, so ``sample`` is
0 from the 12th edge of reset until words captured after the reset reach the
output. Before the 12th edge, ``sample`` is 0 or the output of a word captured
before the reset. The tile reset must last at least 12 cycles.

Other tile rules:

- ``tile_index`` is strapped and constant in use. The tile registers it like
  any other input.
- While the pipeline does not advance, ``sample`` holds its last value.
- With ``scan_en`` or ``test_mode`` at 1 the clock gate is held open, so the
  pipeline advances on every edge whatever ``bc_enable`` is. Both are 0 in
  functional use.

Minimum lengths in time
~~~~~~~~~~~~~~~~~~~~~~~

``reg_clk`` is 5.0 ns at both speed grades, so the 8 ``reg_clk`` cycles set
the core reset's length at 1,250 MHz, where its 40 ``clk`` cycles take only
32 ns.

=============== ============================================ ========== ==========
reset           minimum length                               1,000 MHz  1,250 MHz
=============== ============================================ ========== ==========
``rst_n``       40 ``clk`` cycles and 8 ``reg_clk`` cycles   40 ns      40 ns
``reg_rst_n``   8 ``reg_clk`` cycles                         40 ns      40 ns
tile ``rst_n``  12 ``clk`` cycles                            12 ns      9.6 ns
=============== ============================================ ========== ==========

Floorplan
---------

Data flows north to south at both levels. The tile takes the broadcast on
its north edge and drives its samples from the south edge, so the tiles
stand in one row under the control strip and the samples leave the top on
its south edge in the serializer's order.

Tile
~~~~

- The tile core is 1:2, width to height. It is sized from the synthesized
  area (1,665.7 um^2), plus 116 um^2 for the scan flops, 15% for the clock
  tree, hold buffers and repair, and 22 um^2 of taps: 2,071 um^2, which is
  62% of a 41.04 x 82.08 um core. The routed tile grew less than that
  allowance and filled only 57.5%, so the core was shrunk to
  39.744 x 79.38 um, where it reached 61.5% (run 003). The 62% is a floor
  for die cost, so the core was shrunk once more, to 39.312 x 78.84 um (728
  sites by 292 rows, 1:2 within 0.3%), where the routed cells and taps
  fill 62.7% (run 006). Its width is the next step down the top's
  0.432 um grid. One more step (38.88 um) would need 64% at 1:2.
- The die is 40.176 x 79.92 um (3,210.9 um^2): the core with two rows
  above and below and eight sites at either side.
- Input registers and the base arithmetic sit in the north band, the four
  lanes in columns in lane order (lane 0 west), and the output registers
  along the south edge under their pins.
- Pins are on M5. ``clk``, ``rst_n``, ``tile_index``, the ``bc_`` bus,
  ``scan_en``, ``test_mode`` and ``scan_in`` are on the north edge, ``clk``
  near its centre. ``sample[63:0]`` and ``scan_out`` are on the south edge,
  ``sample[0]`` furthest west.
- Signal routing uses M1 to M6. The supply pins are on M6.

Top
~~~

- The 16 tiles stand in one row, all R0, 44.496 um apart, with 4.32 um
  channels (limit 10 um) under hard placement blockages and 5.184 um of rows
  at either end.
- The control strip above the tiles is 24.84 um tall. A 14 um strip, the
  first cut, overflowed global routing by 2,854 tracks at placement (run
  002), and 21.6 um still overflowed by 213 to 930 tracks once the clock
  tree was in, because the control logic and the profile bank's eight gated
  clock trees meet at the strip's centre (run 005).
- Each stage B bank is fenced in a 4.32 um band directly above its tile's
  ``bc_`` pins. Stage A is fenced at the centre of the strip. The control
  units sit at the centre under their north pins. They are not fenced,
  because a region keeps every other cell out and emptied the strip's
  centre.
- Two empty rows (0.54 um) above the tiles let the tile pins escape past
  the M7 via stacks of the power grid.
- A port-buffer strip of 3.24 um runs under the tiles, with each sample pin
  directly below its tile pin.
- The die is 720.576 x 110.16 um (79,378.7 um^2), from the tile's die of
  run 006. Signal routing uses M1 to M7. M8 and M9 carry power only.
- The power grid's stacks from the M7 straps to the rails keep their M3 to
  M6 pads on the routing tracks. Off the tracks, each pad took two
  horizontal tracks, and at the strip's centre the strap columns came out
  of global routing one or two tracks short (run 007).

Port budgets of the tile
~~~~~~~~~~~~~~~~~~~~~~~~

The tile's budgets are shares of the top's broadcast and sample paths,
counted from the mean clock arrival at the tile registers.

- Inputs, 0.25 ns outside. The stage B flop, one repeater and the wire
  from the strip take about 100 ps at SS, and up to 100 ps of skew between
  the bank and the tile registers is allowed. 50 ps are spare, and the tile
  keeps 720 ps to its input registers and its clock gate's enable.
- Outputs, 0.55 ns outside. The top's sample budget is 0.35 ns, its port
  buffer and wire take about 40 ps, and up to 100 ps of skew is allowed.
  60 ps are spare, and the tile keeps 420 ps from its output registers.

Clocks
------

- ``clk`` enters at the north centre of the top. Its tree is a balanced
  trunk along the strip to four group taps, each feeding four tile clock
  pins and the four stage B banks above them. Stage B's arrival is matched
  to the tile registers' arrival, the tile pin's latency plus the tile's own
  insertion from its Liberty view (its clock tree path at the pin's slew).
- From release 1.5 the match is made once a tap. The tap drives its tiles
  through two buffers, each midway between two tile pins, and its banks and
  spare flops through one delay chain of BUFx4 at the tap. The tree
  builder balances the banks alone on the chain's last net. After the tree
  the chain is lengthened or shortened at its head until the banks'
  ungated registers land within half a step (7.5 ps) of the tile registers
  at SS, and its last stage is sized (BUFx4 to BUFx12) once the gates hang
  on it.
- Each stage B gate hangs on a branch buffer of its own at the chain, so
  that no gate pin or its wire loads a net that the chain shares (review
  finding M1). The branch buffer takes the net along the chain at which the
  gate's registers land nearest the bank's ungated ones, then padding and
  its own size (BUFx2 to BUFx12) trim the rest. Every move reads the
  arrivals again. In run 033 every gate ended on the chain's last net at
  both grades, since the banks' tree below it is deeper than a gate and
  its leaf, and about half of them took one or two padding buffers below
  the branch buffer. The chains have three to five stages. The tree stage
  writes each tap's
  banks and gated registers against its tile registers at SS and FF
  (``cts/arrival_taps.rpt``).
- Each tap's tree is built on its own, so the four trees differ. From
  release 1.3 each tap buffer takes the size (BUFx4f to BUFx24) that brings
  its four tile pins nearest the mean of the four taps, first on placement
  estimates after the tree and again on the extracted wires of the routed
  top, where a changed size starts the ECO round. The mean is kept because
  the port budgets are timed from the port registers' mean arrival. The
  trace and its figures are in run 027's record.
- Inside the tile one ICG, enabled by ``bc_enable`` or the tile reset,
  clocks every register. From release 1.4 the registers that hold for a
  whole segment sit one gate deeper, behind gates of their own (see Clock
  gating), and the tile's tree balances them against the rest. The spare
  flops hang directly behind the tile's gate.
- At the top, the registers behind each stage B bank's gate, stage A's gate
  and each command FIFO entry's gate are cut into clusters of at most 32,
  each with one leaf buffer, and the gate (ICGx4) hangs on its tap's or the
  centre's tree like a register, so that the tree builder balances the
  gated registers with their neighbours. The staging words and profile
  entries spread over 300 um of the strip, so their gates keep trees of
  their own and are padded at their clock pins, as in release 1.3.
- Skew between registers of any two tiles is at most 100 ps at every
  corner, measured flat.
- ``reg_clk`` has a small local tree at ``reg_if``.
- Hold is repaired after the tree and on global routes, and at both levels
  again on the extracted wires of the routed layout. The margins differ by
  path class and stage (see Hold and ECO margins).

Hold and ECO margins
--------------------

Release 1.5 sets each repair margin from a measured gap, on release 1.4's
layouts of run 030 (``make hold-margins``, ``scripts/hold_*.tcl``).

.. list-table::
   :header-rows: 1
   :widths: 30 22 22 26

   * - tile paths, hold at FF
     - 1,000 MHz
     - 1,250 MHz
     - measured
   * - register to register, shift (SI) and ``bc_`` inputs
     - 6 ps
     - 7 ps
     - worst gap from the route stage's estimate to the extracted wires over endpoints within 30 ps: 5.0 ps (``bc_``) and 6.3 ps (shift)
   * - flat against tile alone, same paths
     - 0 ps added
     - 0 ps added
     - tile-internal paths read the same flat as alone, ``bc_`` inputs 39 to 42 ps better
   * - sample outputs and scan ports
     - 15 ps
     - 15 ps
     - kept for the top's reference register and the chip's flat timing
   * - ECO stage, extracted wires
     - 1 ps, ports 15 ps
     - 1 ps, ports 15 ps
     - the extraction and sign-off part by 1 ps or less on hold

The tile's flow repairs every path to the class margin and takes the
difference for the ports off their minimum budgets in its own session. The
15 ps of release 1.4 on every path had put most hold buffers between one
flop's QN and the next one's SI: the tile went from 1,127 to 410 hold
buffers at 1,000 MHz and from 1,151 to 533 at 1,250 MHz. Two chain orders
were tried at 1,000 MHz and left out: gate by gate at placement gave 476
hold buffers, and leaf by leaf after the tree (hops between leaves 199 to
29) gave 452, both more than the serpentine's 410.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - stage
     - margin
     - reason
   * - top, setup after the tree and on global routes
     - 25 ps
     - the extraction read setup up to 10 ps worse than global routes
   * - top, hold after the tree and on global routes
     - 5 ps
     - as in release 1.4
   * - top ECO, setup
     - 22 ps
     - 15 ps plus the 6.9 ps by which the flow's extraction read better than sign-off at 1,250 MHz (run 030)
   * - top ECO, hold
     - 3 ps
     - the flow's extraction read hold 2.1 ps better than sign-off
   * - tile, setup after the tree and on global routes
     - 15 ps
     - as in release 1.4
   * - tile ECO, setup
     - 10 ps
     - 15 ps less the 5.5 to 8.1 ps by which the flow's extraction read worse than sign-off

An ECO stage runs a round only where the routed layout misses its margin
(review finding M2). The top's round routes every net again from its
global route, since on the round's changes the route of the touched nets
alone left 1,000 to 1,800 violations in the crowded centre at 1,250 MHz.

Clock gating
------------

Release 1.4 puts the registers that hold for a whole segment behind clock
gates, to lower the block's dynamic power. No register changes its cycle
behaviour. Every gate is the ``clock_gate`` wrapper with ``scan_en`` at its
test pin, except the tile's ``bc_enable`` gate, which takes ``scan_en`` or
``test_mode`` as before.

Each gate's enable is one of three kinds:

- A register that release 1.3 loads in every cycle takes its change with the
  domain's reset ORed in. The change is the compare of the register's own
  input with its output (D != Q), so the register's next state is D in
  every state and it pairs one to one with its release 1.3 register.
- A register that loads only on its load enable and has no reset takes
  exactly that load, with no reset term, so that it holds through a reset
  as before.
- A register with a synchronous reset takes its load ORed with the reset.

================================== ======= =========================================================
group                              flops   enable
================================== ======= =========================================================
tile: ``rate_in``, ``index_in``       52   ``bc_rate != rate_in``, ``tile_index != index_in``, reset
tile: ``amplitude_in``                16   ``bc_amp != amplitude_in``, reset
tile: ``rate_2``, ``index_2``, t*R    99   rate, index and t*R against the three registers, reset
tile: ``rate_3``                      48   ``rate_2 != rate_3``, reset
tile: amplitude stages 2 to 8        112   each stage's input against its output, reset
top: stage A rate and amplitude       64   ``change``: stage A's input against its output
top: stage B banks                 1,024   ``trunk_change``, the registered ``change``, or reset
top: command FIFO entries            204   the entry's write
top: command staging words           198   the word's write
================================== ======= =========================================================

The stage B rows hold rate and amplitude of all 16 banks. The tile's 327
gated flops are 20% of its 1,611, all below the tile's ``bc_enable`` gate.
The tile keeps about 720 ps (1,000 MHz) and 520 ps (1,250 MHz) from its
pins to its input registers, which holds the 64-bit compare and the gate's
setup. The ramp controller's working copies stay ungated, because its ports
are held by its unit bench and it has no test enable.

The change flag of the broadcast
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``change`` is formed once, at stage A's input, and registered as
``trunk_change``, which travels with the word to every bank, so no bank
compares anything. ``trunk_change`` is set in reset and the banks' gates
take the reset too, so the flag covers every change of its group's sources,
reset included. A bank register then pairs with release 1.3's only under
the invariant that it equals the trunk whenever ``trunk_change`` is 0. The
invariant holds after the first reset edge from any state, and it is
1-inductive: a cleared flag means that stage A held in the cycle before, and
the bank either loaded then or already held the trunk's value.

A stuck-at-1 fault on a D != Q enable changes no output, and the sign-off's
mutant proof settles it. On a carried flag it holds only under the
invariant, so no proof from a zero start settles it within the check's
time, and it survives. We counted the sites of the one carried flag by the
mutant kinds that the sign-off draws: the stuck-at-1 outputs of ``change``
and its two compares (3), the flag register stuck at 1, its reset lost or
its reset value inverted, and its reset condition stuck or inverted (5),
and in ``bc_stage`` the enable ``change_in | ~rst_n`` stuck at 1, its
``change_in`` stuck at 1, and its reset term and ``rst_n`` stuck or
inverted (8): 16 sites in all. The top draws 30 mutants from every module
of its RTL, tiles included, and 20 from its control logic. The bars allow 4
and 6 misses, of which stage B bank 0's enable takes one of the first. The
flag is therefore kept. The tile has no carried flag: each of its gates
compares its own registers.

Frequency
~~~~~~~~~

The broadcast frequency is not gated. On the sign-off's workload
(``test=workload``, seed 1) it holds in 825 of 2,754 cycles (30%), against
96% for the rate and over 99% for the amplitude. A third gate in stage A
and each bank would save the clock pins of 48 flops in 30% of the cycles,
about 12 uW a bank at 1,000 MHz, before its own clock pin and leaves. It
would also need a second carried flag, formed from a compare on the
accumulator's F register, which is the top's critical loop at 1,250 MHz,
and add 16 more sites that no proof settles.

Scan
----

Scan is full, with muxed-D scan flops. Chains never cross a clock domain,
so no lockup latch is needed, and no chain ends on a synchronizer's first
stage. In shift mode ``scan_en`` and ``test_mode`` are 1 and both clocks
run at 10.0 ns.

- The tile has four chains, one per lane column from west to east, each
  from its ``scan_in`` on the north edge to its ``scan_out`` on the south
  edge. At the first placement they held 1,593 flops, about 400 each.
- At the top each tile chain reaches its own top pins (``scan_in[4t+c]``,
  ``scan_out[4t+c]``) without passing through another tile. The top has
  eight chains of its own on ``clk`` and one on ``reg_clk``.
- ASAP7's scan flop has only an inverted output, so chains invert. The
  shift simulation counts the inversions of each chain.
- The resets have no test bypass. Every reset flop is a scan flop, so the
  tester reaches the reset nets through the chains, and the reset pins meet
  only their synchronizers in every mode. ``test_mode`` holds the tiles'
  clock gates open.
- Every clock gate's test pin is driven from ``scan_en``, so every gate is
  open in shift. The tile's ``bc_enable`` gate takes ``scan_en`` or
  ``test_mode``. ``check-gate-test-pins`` traces each gate's test pin on
  the synthesized and final netlists of both levels (12 gates in the tile,
  36 at the top), and its fault run ties one gate's test pin low.

Power
-----

- Tile: rails on M1 and M2, straps on M5 and M6, supply pins on M6.
- Top: straps on M7 (0.544 um every 10.8 um) and M8 (2 um every 10.8 um).
  M9 runs under the bump columns, one 2 um strap for each rail in each
  column, VSS 3 um west of the column's centre and VDD 3 um east.
- The 3% static drop is shared between the levels, because their drops add:
  0.5% in the tile and 2.5% at the top.
- For the drop analysis the top is fed at a bump pattern on M9: bumps of
  16 um at a 50 um pitch in 15 columns centred on the die, with one row
  25 um above and one 25 um below the die's mid-height. Every column holds
  one bump of each rail, and each bump feeds the M9 strap of its rail under
  its pad. An earlier grid with M9 straps every 43.2 um left 10 of the 15
  bumps of each rail over no strap.

Threshold voltage
-----------------

LVT is used for flops, clock gates, clock buffers and most logic, and RVT
where slack allows. SLVT is used only where a path needs it (accumulators,
multipliers, adders), at most 28% of the cells at each level. The first
placement of both levels met timing with no SLVT.

Speed grade 1,250 MHz
---------------------

The 80 GS/s part of the DAC takes the same block with ``clk`` at 0.8 ns. It
is a second pair of sign-off configurations (``dds_tile_1250``,
``dds_top_1250``) on the same RTL, floorplan outline, rows and pins, so
either grade drops into the same chip floorplan. ``make GRADE=1250`` builds
it in folders of its own.

- ``clk`` is 0.800 ns at SS, with 24 ps of setup uncertainty (3%), 10 ps for
  hold and 5% OCV. ``reg_clk`` stays at 5.0 ns, and scan shift at 10.0 ns
  for both clocks, so the shift constraints are shared.
- Every register keeps its cycle behaviour: the tile's 12 stages, the
  broadcast's latency and 17 cycles from trigger to the first new-profile
  sample (13.6 ns). The testbenches run unchanged at 0.8 ns.
- The top's port budgets stay in absolute time, because they belong to the
  neighbouring blocks. Inside the top they leave 426 ps for the sample path,
  376 ps for the command stream and 226 ps from ``trig_in`` and ``sync_in``
  to their flops.
- OCV on the unshared clock latency and the flop's setup take about 60 ps
  of those 226 ps, and hold at FF against the reference register needs
  about 45 ps of minimum path delay, so a later capture clock would move
  both limits together. From release 1.5 the first flops of ``trig_in`` and
  ``sync_in``, their port buffers and the reset gates between sit in the
  top row under their pins, and the ECO stage removes the hold buffers next
  to these ports that the extracted paths can spare at FF. In release 1.4
  the paths held four hold buffers (95 ps at SS) placed on estimates, and
  read +2.3 ps of setup at sign-off.
- Each level is synthesized against its grade's constraints, and synthesis
  builds the carry networks of the sums and products for that clock. The
  layout runs the same scripts and settings at both grades.
- Dynamic power scales with the clock, so the static drop and the power at
  the TT workload are higher at this grade. The drop keeps its split of
  0.5% in the tile and 2.5% at the top.

The tile's port budgets at both grades keep the top's outside shares, so the
200 ps less of the period and the 6 ps less of uncertainty come off the
tile's own shares. The release's flat timing had the whole broadcast path
from stage B into the tile registers at 349 ps of the period, which leaves
about 420 ps at 0.8 ns.

================== ============== ============== ==============
tile port budget   outside        tile, 1.0 ns   tile, 0.8 ns
================== ============== ============== ==============
inputs (bc\_ bus)  250 ps         720 ps         526 ps
outputs (sample)   550 ps         420 ps         226 ps
================== ============== ============== ==============

Metal revision and spare cells
------------------------------

A production macro must be able to take a late functional fix in the metal
layers alone. Release 1.2 therefore added a revision that metal can set and
spare cells at both levels of both grades, in new base layers with the
outline and pins of release 1.1. Every later release keeps both, with the
same spare plan.

REVISION holds BASE in bits 15:8 and METAL in bits 7:0 (the interface,
section Register map). Release 1.6 reads 0x00000500, BASE 0x05 and METAL
0x00. BASE is constant logic in ``reg_if`` and changes only with new
base layers. Each METAL bit is a ``metal_bit`` wrapper that holds one TIEHI
and one TIELO cell, and the bit's net leaves from one of them. Synthesis
keeps both cells, and the layout sets them dont_touch once their supplies
are connected and places each TIEHI beside its TIELO, so that a metal change
can move the net from one to the other.

Spare kinds and clusters
~~~~~~~~~~~~~~~~~~~~~~~~

Spares are LVT cells, placed in clusters:

- Gates: INVx2, BUFx2, NAND2x1, NOR2x1, AOI21x1, OAI21x1 and XOR2x1, with
  their inputs tied low and their outputs open.
- Flops: SDFHx1, the design's scan flop, which has no reset. The RTL has no
  flop with an asynchronous reset and the kit has no such scan flop, so a
  patch builds any reset from spare gates.
- Ties: the tied inputs go to the cluster's TIELO cells in turn, one TIELO
  for each dozen inputs and at least one for each input of the widest gate,
  so that no two inputs of one gate share a net. With all inputs of an
  AOI21x1 on one net, the router joined them on M1 inside the cell and the
  DRC deck flagged the M1 beside the cuts (V0.M1.AUX.3, run 023). One TIEHI
  in each cluster outside the port-buffer strip serves a patch that needs a
  constant 1.

=============== ==== ===================================== ==============
cluster         rows spares                                ties
=============== ==== ===================================== ==============
tile            2    2 INV, 2 BUF, 2 NAND2, 2 NOR2, AOI21, 3 TIELO, TIEHI
                     OAI21, XOR2, one flop
top             4    as in the tile                        3 TIELO, TIEHI
top, ``reg_if`` 4    as in the tile, with four flops on    3 TIELO, TIEHI
                     ``reg_clk``
port strip      1    2 INV, 2 BUF, NAND2, NOR2             2 TIELO
=============== ==== ===================================== ==============

The cells are dealt widest first to the narrowest row, two sites apart,
with a well tap of two sites at each row end. Clusters hold two NAND2 and
two NOR2 because a patch uses them most: ECO 1 maps to five NAND2, and with
one a cluster the 1,250 MHz top had only four within the reach of its cone
(run 023).

Clusters are placed after the first global placement, before the scan
chains are stitched. The first ones go to seeds from the data flow's
registers, each group cut into equal parts along one axis with a seed at
each part's centroid:

- Tile: the base arithmetic, and three bands down each lane column.
- Top: the register interface, the command interface, the ramp controller,
  the accumulators, stage A, four parts of the profile bank and eight pairs
  of stage B banks.
- Port-buffer strip: twelve equal parts of its buffers, about 60 um apart.

Seeds closer than half the cover are merged. More clusters then go where
logic cells are left beyond the cover of every cluster, until none is. In
the tile, where the cover alone gave 1.5% of the logic cells, clusters are
then added at the logic cell farthest from any cluster until the spare
gates and flops reach 2% of the placed logic cells. The
cover is 16 um in the tile and 28 um at the top, below the reach of 20 um
and 40 um, because a cluster's cells lie up to 2 um from its centre and
later stages move logic cells (up to 13 um at the strip's north edge).

- Spares and their taps are FIRM, so no later stage moves them.
- The taps keep every logic cell two sites from a spare, so that a patch can
  reach a spare's pins without moving a neighbour (run 017 cleared an M1
  spacing violation only by moving cells), and they keep the row's wells
  tied. The gaps between spares are too narrow for a logic cell.
- No cluster touches an M7 strap column of the top or its via stacks,
  because those columns were short of tracks at the strip's centre (run 007).
- The port-buffer strip holds only port buffers, so a patch there can only
  buffer, invert or gate a port bit. Larger logic is built in the control
  strip.
- The supplies are connected before the gates and ties are set dont_touch,
  because global_connect skips a dont_touch cell.

Spare flops
~~~~~~~~~~~

Spare flops in the tile hang on the output of its ``bc_enable`` gate, with
the registers that a patch would join, so they no longer lead the tile's
clock spread by the gate's delay (until release 1.3 they sat on the core
clock ahead of the gate). At the top they sit on the trunk tap of the four
tiles below, and the register interface's cluster has its flops on
``reg_clk``. Each spare flop has its D tied and sits on a scan chain of its
clock. Spare flops are not set dont_touch, because the clock tree builder
stops on one.

A patch lifts dont_touch from a spare or tie cell, rewires it and sets it
again, because the database refuses to connect a pin of a dont_touch cell.
Using a spare flop changes neither the clock tree nor a chain, because only
its D and the readers of its output change.

Counts and reach
~~~~~~~~~~~~~~~~

Spares take sites, so they count in utilization, but not in the function's
cell count (they are named ``spare_<cluster>_<kind>_<n>``). With n clusters
in the tile, and c in the control strip and p in the port-buffer strip, the
layouts of release 1.4 hold (run 030):

=========================== =============== =============== ===============
                            formula         1,000 MHz       1,250 MHz
=========================== =============== =============== ===============
tile clusters               n               23              25
tile gates and flops        12n             276             300
tile cells with ties        16n             368             400
tile utilization (spares)                   66.41% (1.24%)  70.97% (1.35%)
tile worst reach                            14.3 um         14.2 um
top clusters                c + p           31 + 20         31 + 20
top gates and flops         12c + 3 + 6p    495             495
top worst reach                             31.8 um         32.1 um
=========================== =============== =============== ===============

Each cluster row has two taps, which the utilization counts with the
spares. The tile's spares are 2.0% of its synthesized logic cells at both
grades (13,498 and 14,881); release 1.3's tile, that of release 1.2, had
18 and 16 clusters, 1.5% and 1.2%. The top's seeds and cover set its
counts.

The reach check measures, for each kind, the Manhattan distance between the
centres of every logic cell and of the nearest spare of that kind in the
routed layout, against 20 um in the tile and 40 um at the top. A kind that
the port-buffer strip lacks is held only outside the strip, and the row ends
beside the tiles count with the strip, since legalization puts repair
buffers of the same ports there. Ties, taps and fill are not measured
(``make check-spares-tile``, ``make check-spares-top``). A fault run takes
out the cluster that serves the worst cell of the worst kind, and the check
must then fail.

A trial on a copy of each grade's routed top shows that metal alone reaches
the spares at the strip's centre (``make spare-trial``). One input of every
spare there is tied to the output of its nearest logic cell, and the touched
nets are routed again without moving a cell. On release 1.3 it connected
87 spares on 66 nets at 1,000 MHz and 99 on 70 at 1,250 MHz, with no
violation (run 027).

ECO procedure
-------------

After a release, a functional change is made in metal alone, on the routed
top of that release at each grade. Release 1.6 is the base of the next such
change. The rules are these:

- The RTL, constraints, layout scripts and testbenches of the release stay
  as they are, so make rebuilds its databases. The rebuild must reproduce
  the released layout, because the ECO changes only its metal.
  ``check-eco-base`` holds the rebuilt DEFs of both levels to the hashes in
  ``eco/<name>/base.sha256``, which ``eco-base-hashes`` writes from the
  release's own run.
- An ECO keeps its RTL, model and testbench changes as patches in
  ``eco/<name>/``, which make applies to copies in the ECO's build folder
  (``dds_top_<name>``, or ``dds_top_1250_<name>`` at the other grade).
- An ECO has its own sign-off configuration at each grade
  (``signoff/dds_top_<name>.toml`` and ``signoff/dds_top_1250_<name>.toml``).
  It includes the locked limits of its grade and reads the tile of that
  grade. Its [frozen] table starts from the release's final DEF and keeps
  the base layers, pins, outline and clock tree, and its goals allow no cell
  to be added, removed, moved or resized.

Steps
~~~~~

The stage changes only the top. Each of its targets takes the ECO's folder
name and the METAL byte that the change sets, and makes what it needs
first, for example ``make ECO=eco2 ECO_METAL=0x01 metal-eco``
(``GRADE=1250`` for the other grade). The steps are these:

1. Synthesis of the whole patched RTL. Its netlist is the reference for
   equivalence and the source of the cones.
2. Cones. The routed netlist of the release and the patched netlist are
   simulated on the same 16,384 random patterns, with ``scan_en`` and
   ``test_mode`` at 0 and the METAL ties at their old values. Each register
   that is new, or that captures a different value, has its fan-in cone
   walked back from D. The cone is cut at each net whose signature matches
   a net of the routed top, and the patch reads that net as it is. Where
   synthesis has folded the new term into an existing gate (an OR of mute
   causes, a read mux), the cone takes the old net and adds the term with
   one gate.
3. Mapping. The cones are synthesized again with every cell but the seven
   spare gate kinds on dont_use. Otherwise synthesis builds the enables and
   resets of registers from AO and OA cells (AO32 and OA331 in runs 009 and
   012), which no spare provides. A second simulation checks the mapped
   cones against the patched netlist.
4. Reach. Before anything is changed, each gate kind must have enough free
   spares within the reach (40 um) of the cone's centre, the mean of the
   cut points' drivers and the changed registers, and each new register a
   free spare flop on its clock. A gate is free while its output is open,
   and a flop while its D is tied. Otherwise the step stops with the
   database unchanged.
5. Spares. Each new register takes the free spare flop of its clock nearest
   the cone's centre. Each gate then takes the free spare of its kind
   nearest the mean of the cells that it joins, with dont_touch lifted for
   the rewiring. An input held at 0 stays on its TIELO. A constant 1 is not
   taken from a TIEHI yet, and the step stops on one.
6. Registers and revision. The D input of each changed or new register is
   connected to its cone, and each METAL bit whose value changes moves its
   net to the other tie of its wrapper.
7. Route. Only the touched nets lose their wires and are routed again, on
   M2 to M7. New wires stay off M1, where the router's last check found
   spacing violations beside the cells' pins that its own iterations had
   not seen (the trial at the strip's centre). The route must end with no
   violation.
8. Views. The database, DEF, netlists and parasitics for the three corners
   are written, with the slack of the changed registers and the used spare
   flops before and after. The GDS is merged as for the release.

No cell may be added or resized, so setup and hold of new paths are met with
spare buffers and the choice of routing layers only. A spare flop at the top
is a sink of a trunk tap, while the control logic is on the centre branch,
so a path between them carries the skew between those branches. The ECO
script reports slack but repairs none, and sign-off holds setup and hold at
both corners.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - target
     - work
   * - ``eco-sources``
     - copies of ``rtl/``, the top bench and the model with the ECO's
       patches applied
   * - ``synth-eco``
     - step 1
   * - ``cones-eco``
     - steps 2 and 3, written as the plan of the layout step
   * - ``metal-eco``
     - steps 4 to 8 on the release's routed top
   * - ``gds-eco``
     - the GDS of the ECO top
   * - ``equiv-eco``
     - the final netlist against the patched RTL, with the tiles as boxes
   * - ``signoff-eco``
     - the ECO's own sign-off configuration
   * - ``handoff-eco``
     - the ECO top's views at three corners, its LEF against the release's
       (``check-eco-lef``), the written SDCs, flat timing and lane
       alignment, gathered into ``build/handoff_<name>/``
       (``build/handoff_1250_<name>/``) with a manifest
   * - ``check-eco-base``
     - the rebuilt DEFs against the release's hashes

Reach of the spares
~~~~~~~~~~~~~~~~~~~

The spares of each release must take a change of ECO 1's size. At each grade
``make signoff`` runs the stage up to step 4 on the routed top
(``eco-reach``), with ECO 1's gates as the stage mapped them in run 025 for
its plan (``tests/cases/eco1_reach_plan.tcl``): 4 INVx2, 5 NAND2x1,
3 OAI21x1 and one flop on ``clk``. The plan names each cut net of release
1.2 as a pin of the register that it came from, because register names are
the same at both grades and net numbers are not. The check reads the layout
and changes nothing. Its fault run (``eco-reach-fault``) asks for one
NAND2x1 more than the check found free, and the stage must then stop with
the top's database and DEF unchanged and no ECO layout written.

======== =================== ===================
kind     1,000 MHz           1,250 MHz
         (needed, free)      (needed, free)
======== =================== ===================
INVx2    4, 6                4, 6
NAND2x1  5, 6                5, 6
OAI21x1  3, 3                3, 3
SDFHx1   1, 2                1, 2
======== =================== ===================

The table counts free spares within 40 um of the cone's centre on the tops
of release 1.4 (run 030). At both grades every free OAI21x1 within reach is
needed.

ECO 1 (release 1.2.1)
~~~~~~~~~~~~~~~~~~~~~

ECO 1 added CTRL bit 8, MUTE_ON_ERROR, in metal alone on the tops of
release 1.2 at both grades. Write data bit 8 already crossed into the core
for ARM and COMMIT, so the change needed one register on ``clk`` and no new
crossing. The stage mapped its cones onto 12 spare gates (4 INVx2,
5 NAND2x1 and 3 OAI21x1) and one spare flop, moved METAL bit 0 to its
TIEHI, and routed 37 nets again at 1,000 MHz and 34 at 1,250 MHz (runs 023
and 025). Its patches and its configurations ``dds_top_eco1`` and
``dds_top_1250_eco1`` belong to release 1.2.1, commit 022bd77, which is
built from its own checkout (Yungas-DDS integration notes, section Views).

Release 1.3 has the same function in its base layers, cycle for cycle
(section Mute and enable). ``reg_if`` holds the bit in the flop
``ctrl_mute_on_error``, written from ``core_wdata[3]`` by a CTRL write, and
every METAL bit is back on its TIELO. ECO 1's patch had given the ramp
controller an input of its own for the error mute, and release 1.3 ORs the
mute with CTRL.MUTE in ``dds_top`` instead.

Verification
------------

The top testbench checks every lane against the reference model and every
register read against its register model, and the tile has a bench of its
own. Sign-off runs each bench on the RTL, on the synthesized and final
netlists, for coverage and for mutants.

Top testbench runs
~~~~~~~~~~~~~~~~~~

The top testbench holds the twelve tests of release 1.2, the five
error-mute tests of ECO 1 and four gating tests, which are written against
release 1.3 for the clock gates of release 1.4 (section Gating cases below).
It has no parameter. Every run names the REVISION that the design must
read, as 8 hex digits (``+revision=00000200`` for release 1.3), and the
bench checks every read of REVISION against it. A run without a readable
value stops at once with ``BENCH FAIL`` and a ``bench:`` message. The
four-state reset bench takes the same plusarg and checks the value that it
reads after each reset. Without it, or with another value than the design
reads, it ends with ``RESET X FAIL``. make reads the value from the first
run in ``design.json`` for its own bench targets, and an ECO's alignment run
expects the release's BASE with the ECO's METAL byte.

Sign-off takes at most twelve runs of a bench, so a run holds several
tests. The same twelve runs are listed in ``design.json`` and
``designs/dds_top_1250.json``, and every check that runs the bench (the
bench on the RTL, the simulation of the synthesized and final netlists,
coverage and mutants) runs all of them, so every test is run by every check
at both grades.

A run names its tests and their seeds as lists in the same order, for
example ``+test=race,error_mute_race +seed=5,14``. Each test keeps its seed
of release 1.2 or 1.2.1, and the gating tests take seeds 18 to 21. The
first test starts from power-on, as before. Each later test starts from
both resets together at their minimum length, with REVISION and its
neighbours read after them, and finds the scoreboard and the register model
as after power-on. The register clock keeps one phase through a run, so
only tests with the same ``reg_phase_ns`` share a run. A run prints
``BENCH PASS`` once, after its last test, and a failure names the test that
failed. A run of one test drives the same stimulus as in release 1.2.

The workload run stays alone and unchanged apart from ``+revision``, because
the power check takes its activity from it and release 1.4 is judged on the
same activity. The switching and enable runs stay alone because they are
the longest at gate level (about 9 s each in the netlist simulation of
release 1.2's sign-off). Every error-mute test is short (at most 0.13 s at
gate level), so each is paired with a test of release 1.2 that has the same
register clock phase and a related subject. The gating tests join short
runs. The one-bit rate test, the longest of them, joins the latency run.

=== ====================================== ================
run tests, in order                        ``reg_phase_ns``
=== ====================================== ================
1   workload                               0.3
2   switching                              0.3
3   latency, error_mute_switch, gate_rate  0.3
4   alignment, error_mute                  0.3
5   race, error_mute_race                  1.3
6   ports, error_mute_ctrl                 2.1
7   reset_core, gate_resets                0.3
8   reset_sweep, gate_amplitude            0.3
9   reset_reg, error_mute_reset            3.7
10  enable                                 0.3
11  random, gate_events                    0.8
12  random                                 4.2
=== ====================================== ================

A run's plusargs are ``+test`` and ``+seed`` with these lists,
``+reg_phase_ns`` where the phase is not 0.3 ns, and ``+revision``, for
example ``+test=random,gate_events +seed=11,20 +reg_phase_ns=0.8
+revision=00000200``.

.. list-table::
   :header-rows: 1
   :widths: 20 6 6 68

   * - test
     - run
     - seed
     - what it checks
   * - ``workload``
     - 1
     - 1
     - sustained workload, ``FIGURE samples_per_cycle``, activity for power
   * - ``switching``
     - 2
     - 2
     - switching and reversal, triggers against automatic switches and
       reversals, one-shot chains, a reversal after 2^18 + 3 cycles
   * - ``latency``
     - 3
     - 3
     - trigger latency and ``FIGURE trigger_latency_cycles``
   * - ``error_mute_switch``
     - 3
     - 15
     - the error mute one edge before, at and after a profile switch and a
       reversal
   * - ``gate_rate``
     - 3
     - 18
     - each of the 48 rate bits set and cleared between otherwise equal
       profiles, with a moved sample in every tile
   * - ``alignment``
     - 4
     - 4
     - lane alignment after phase reset, switch, reversal, mute and unmute,
       lane phase carries
   * - ``error_mute``
     - 4
     - 13
     - each error kind with MUTE_ON_ERROR set and clear, the mute and unmute
       lane by lane, CTRL bit 8 read
   * - ``race``
     - 5
     - 5
     - commits racing switches, a command and a register commit on one edge
   * - ``error_mute_race``
     - 5
     - 14
     - a flag's clear and a new error on one edge and two edges either side
   * - ``ports``
     - 6
     - 6
     - both ports with collisions and back-pressure, register map, BSN and
       malformed packets, REVISION written and read, a disarm with another
       index and ARM and STATUS read after it
   * - ``error_mute_ctrl``
     - 6
     - 16
     - CTRL.MUTE and ENABLE with the error mute
   * - ``reset_core``
     - 7
     - 7
     - core reset alone in mid-traffic and an access in the first cycle after
       it
   * - ``gate_resets``
     - 7
     - 21
     - the first profile after a core reset, a register port reset and both,
       each with the rate and amplitude of the profile before; a core reset
       in mid-ramp, then the ramp's NEXT entry written and started by a
       trigger, and again by another profile's automatic switch
   * - ``reset_sweep``
     - 8
     - 8
     - core reset in each cycle of a register transfer, ``reg_ack`` after the
       core reset
   * - ``gate_amplitude``
     - 8
     - 19
     - each of the 16 amplitude bits set and cleared between otherwise equal
       profiles, with a moved sample in every tile
   * - ``reset_reg``
     - 9
     - 9
     - register port reset alone, both resets together and offset, REVISION
       after each
   * - ``error_mute_reset``
     - 9
     - 17
     - the error mute across ``reg_rst_n`` (kept) and ``rst_n`` (cleared)
   * - ``enable``
     - 10
     - 10
     - enable and disable, length and dwell bits 18 to 23, ramps of 2^i + 3
       cycles for length bits 6 to 17
   * - ``random``
     - 11, 12
     - 11, 12
     - random traffic on both ports with triggers and syncs
   * - ``gate_events``
     - 11
     - 20
     - rate and amplitude changing in the cycle of a mute and an unmute (at a
       switch, a reversal and a dwell's end), of a phase reset by sync (at a
       reversal, a dwell's end and a switch), of a switch of the amplitude
       alone and of the rate alone, a reversal and a dwell's end; six
       one-cycle profiles switching back to back; a reversal with
       R = 2^47; a switch, one rate bit and one amplitude bit changed while
       the tiles are stopped, seen from the first sample after ENABLE

``function-error-mute-fault`` runs the five runs that hold an error-mute
test on a register interface whose error mute is tied to 0. Each must pass
its first test and then fail in its error-mute test at the first mute, where
the 64 lanes do not change on the model's sample. CI and ``make signoff``
run it at both grades. ``function-revision-plusarg-fault`` runs the top
bench without ``+revision``, and the four-state bench without it and with
00000201, and each must fail with its own line. CI and ``make signoff`` run
it beside ``function-revision-fault``.

ECO 1's sign-off ran only seven of release 1.2's twelve runs beside the five
error-mute runs, and two mutants survived there: the ramp controller's
``work_ramp_len[17]`` stuck at 0, which the enable run catches, and profile
entry 1's clock gate enable with its reset term inverted, which the
switching, enable and random runs catch. The twelve runs above catch both,
as we saw with the simulator at both periods. Whether the sign-off's own
sample of mutants is caught in full is left to the release run.

Gating cases
~~~~~~~~~~~~

Release 1.4 is to gate the clocks of the registers that hold rate and
amplitude: the tile's input registers of both, its amplitude delay line
(stages 2 to 8) and its copies of the rate, and rate and amplitude in stage
A and in each stage B bank. A gate whose enable misses a change leaves a
register at its old value. The benches are frozen before that change, so
the four gating tests are written against release 1.3, where they pass,
and judge release 1.4 as they are. Every cycle of every test is checked by
the scoreboard in all 64 lanes, and every event also lane by lane, as in
the alignment test.

Each case of ``gate_rate`` and ``gate_amplitude`` changes one bit between a
profile A and a profile B that is A with that bit changed, each bit set
once and cleared once (96 rate cases, 32 amplitude cases). The profiles play
on entry 7, which has a one-cycle ramp, names itself as NEXT and has
RESTART, so each cycle restarts it and the broadcast word is that of the
last packet. Packets follow back to back, so each profile plays for 8
cycles. A register that kept A's value of the bit would compute B's lanes
with it.

A stale bit b of the rate moves the phase of sample k by T(k-1) x 2^b.
T(k-1) is 2,016 at most and 0 for lanes 0 and 1 of tile 0, and the fold
reads phase bits 47:28 only, so for b up to 17 the move is below one step
of the fold, and an arbitrary phase shows it in a few samples per million.
The bench therefore places one lane. For lane 3 of tile t (k = 4t + 3,
so k and T(k-1) are odd and every bit moves it) it picks a phase at most
the move below a step, or at the step, with top bits where one step changes
the rounded sample, and solves P + kF + T(k-1)R = phase for the start
frequency F modulo 2^48, which k, being odd, allows. Where the move spans
whole steps, and for amplitude, any phase with a differing sample will do.

The profile before each change is placed so that the change itself moves a
sample in one tile. The profiles after it keep B's rate and amplitude and
change only start phase and frequency, so that a stale bit would stay
stale, and they go on until the model's samples with A's bit differ from
B's in all 16 tiles, because a stale stage B bank feeds one tile. Each is
the best of four candidates, each placed in a tile not yet covered. A case
that the model cannot sensitize stops as a bench error. In the sign-off's
runs ``gate_rate`` sent about 700 profiles in 5,700 cycles and
``gate_amplitude`` 64 in 580. The four gating tests add about 9,700 cycles
to the runs at each grade, 8,400 of them with live samples.

A mismatch in a case names it, for example ``rate bit 0 cleared: sample
word matches no expected state``. ``function-stale-fault`` applies seven
patches from ``tests/cases`` to copies of the release 1.4 RTL. Each leaves
one bit out of a gate's enable, so that a change of that bit alone leaves
its registers stale: bits 0, 17 and 47 of the tile's rate compare, bit 0
of its amplitude compare, bit 7 of the compare of amplitude stage 5, and
rate bit 3 of stage A's change compare, which leaves every bank stale. The
seventh gives stage B bank 9's gate ``change`` in place of
``trunk_change``, one stage early. The test that covers each
(``gate_rate`` or ``gate_amplitude``) runs alone with its seed and must
fail, in the case of the bit that the patch leaves out. Bank 9's early
flag fails at the first change after reset, before the cases. CI and
``make signoff`` run it at both grades. Until release 1.3 the patches held
a register's bit at its old value, and release 1.3's twelve runs without
the gating tests passed on five of those six.

``gate_events`` places each mute and unmute by a CTRL write on a
``reg_clk`` edge clear of ``clk``, so that its first changed sample is
known. Two one-cycle profiles that name each other make every cycle a
switch of rate and amplitude, a triangle of one-cycle ramps makes every
cycle a reversal, and one with one-cycle dwells ends a dwell every other
cycle. Their rates are multiples of 2^36 and their frequency 2^42, so their
words repeat every two or four cycles, and the bench checks that none of
them has a zero sample. The ramp controller's working copies hold through
a core reset in release 1.3, so ``gate_resets`` resets the core in
mid-ramp and then writes and starts the ramp's NEXT entry.

Release 1.4 against release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make equiv-rtl-base`` proves each level's RTL of release 1.4 equal to
release 1.3's, read from commit 656eb33, with REVISION the one difference.
The proof has three parts, which together cover the top:

- Tile: each side is synthesized with the grade's constraints, and each
  netlist is proved against both RTLs with every clock gate read as the
  enable of its registers. Every tile gate is of the D != Q kind, so no
  invariant is needed. The tool's register-by-register mode finds no
  partner for a register behind a gate read as an enable, so the jobs
  compare at the outputs in its one-way mode, as release 1.3's proof did.
  This runs at both grades.
- Top: the reference is release 1.3's top with release 1.4's ``bc_pipe``,
  ``bc_stage`` and ``cmd_if`` in place of its own, BASE_REVISION changed
  from 0x02 to 0x03 and ``cmd_if``'s new ``scan_en`` input driven, each
  edit checked by an exact count of changed lines. It is proved as the
  tile is, on ``clk`` and ``reg_clk`` with ``scan_en`` held at 0 and the
  tiles as boxes compared at their pins, at both grades.
- ``bc_pipe`` and ``cmd_if``: SymbiYosys proves each against release 1.3's
  module by k-induction on z3 (``tests/cases/*_miter.sv``, ``*.sby``).
  For ``bc_pipe``, from any start state and with the test enable at 0,
  every output equals release 1.3's from the second edge after the first
  reset edge, and every bank holds the trunk's rate and amplitude whenever
  ``trunk_change`` is clear from the first reset edge on. This proves the
  invariant from reset rather than assuming it. For ``cmd_if`` every
  register pairs with release 1.3's. The equivalence tool can take neither
  the invariant nor the renamed FIFO entries, which is why these two
  modules are proved on their own. An undecided proof fails the target.

The clock gate cell is modelled in the SymbiYosys proofs as a latch that
is open while the clock is low, ANDed with the clock. The fault run
(``equiv-rtl-base-fault``) must fail in each part. A tile whose rate
compare misses bit 47 must be not equivalent at a sample, bank 9 with the
flag one stage early must fail bank 9's invariant and output asserts, and
staging gates with a reset term (the failing case of review finding P2)
must fail the staging pairs. Bit 0 of the rate compare would be left
undecided by the equivalence tool, because no output shows it on its own
(finding P5). The proof takes about 17 minutes at 4 threads and its fault
8.

The tile changes in release 1.4, so ``check-tile-base``, which held each
grade's rebuilt tile to release 1.2's hash, is retired, and this proof
holds the tile's RTL instead.

Release 1.6 against release 1.5.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.6 changes one register of the profile bank and REVISION. A
register ARM write that disarms leaves ``armed_profile`` as it is, so ARM
and STATUS read the last armed index while ARMED is 0 (the interface,
section Register map). ``make equiv-rtl-base`` proves each level's RTL equal
to release 1.5.1's, read from commit ed6fccc, at both grades' netlists:
each side is synthesized with the grade's constraints and each netlist is
proved against both RTLs, the top on ``clk`` and ``reg_clk`` with
``scan_en`` at 0 and the tiles compared at their pins. The top's reference
has BASE_REVISION changed from 0x04 to 0x05 in exactly one checked line,
and the arming change applied from ``tests/cases/release16_arm_index.patch``,
which must replace exactly two lines of ``profile_bank.sv`` by three. Its
fault must fail twice: the tile with the rate compare's bit 47 left out
must differ at a sample, and release 1.5.1's top with the REVISION edit
alone must differ at ``reg_rdata`` (bit 12, ARMED_PROFILE). Both releases
have the same clock gates, so ``equiv-release-tile`` proves each grade's
final tile against release 1.5.1's tile RTL with the gates as cells and no
reset, the job of ``equiv-tile``. Release 1.5's proof against release 1.4
is ``make equiv-rtl-base`` at commit ed6fccc.

Tile input bits
~~~~~~~~~~~~~~~

``tb/dds_tile_bits_tb.sv`` is an extra bench of both tile configurations,
run in ``make ci`` and ``make signoff`` (``function-tile-bits``). It drives
the tile through its ports and checks every sample against its own model.
For each of four tile indices (0, 15 and two drawn ones) it changes
``tile_index`` in mid-run, then each of its bits alone, then each bit of
``bc_rate`` and ``bc_amp`` alone, set and cleared. Every word is drawn so
that the model gives another sample with the stale value, which for a low
rate bit needs a lane's phase just past a table step (review finding P5).
The bench is seen to fail on a tile whose rate compare inverts bit 1
(``function-tile-bits-fault``).

With it the mutant check catches release 1.4's four reachable tile
survivors at both grades: the amplitude stage 7 compare bit, the inverted
rate compare bit 1, and both inverted index compares. The two compares of
stage 2, of t*R and of the index, each stuck at 0, still survive the draw,
and the proofs below show that neither changes an output.

Stage 2 compare mutants
~~~~~~~~~~~~~~~~~~~~~~~

The stage 2 gate of ``tile_base`` loads t*R, the held rate ``rate_2`` and
the held index ``index_2`` together, so t*R always equals ``rate_2`` times
``index_2`` (47 bits). Under that invariant the compare of t*R is
redundant, because t*R can change only when the rate or the index does. The
compare of the index can leave ``index_2`` stale only when the new index
gives the same product with the held rate, which needs a rate that is a
multiple of 2^44. The stale index has one reader, the stage 3 term (8t
times t*R), and that term then keeps its value.

``make proof-tile-stage2-compares`` proves this with SymbiYosys on the RTL
of ``tile_base``, in three steps:

- The invariant, by k-induction on the tile base alone, from any start
  state with a reset on the first edge. It is proved for the design and
  for each of the two mutants, whose gates also load the three registers
  together.
- Three facts of the stage 3 term, for all values: equal factors give
  equal terms, two indices with one product give one term, and inputs
  equal to the held pair give the held product.
- Each mutant's tile base beside the design's, from one start state with a
  reset on the first edge, under any inputs, with the invariant and the
  facts taken as given. Every output (``base``, ``offset_1`` to
  ``offset_3``) and every register but the stale ``index_2`` must be equal.

The rest of the tile reads the tile base only at those outputs, and its
inputs come from the tile's input registers, so the mutant tile's samples
equal the design's. This last step is argued from the tile's RTL, not run
through a solver. The proofs read each clock gate of the tile base as
the enable of its registers (``scripts/gates_as_enables.py``), as the
equivalence proofs do; the gate cell's latch is not modelled. With the
latch model, k-induction did not end within 10 minutes, neither on the
whole tile in release 1.5 nor on the tile base's miter. Every run takes smtbmc with z3, since the products are 48
bits wide, and the facts run with ``--noincr`` so that z3 can substitute
the equal values. Each run is cut at 10 minutes, and a run that does not
end in a proof fails the target. The times of run 035 were:

============================ ==================== ========
proof                        engine               time (s)
============================ ==================== ========
invariant, design            smtbmc z3            10
invariant, index mutant      smtbmc z3            17
invariant, t*R mutant        smtbmc z3            50
fact, equal factors          smtbmc z3 --noincr   under 1
fact, stale index            smtbmc z3 --noincr   17
fact, held product           smtbmc z3 --noincr   under 1
index mutant                 smtbmc z3            13
t*R mutant                   smtbmc z3            10
============================ ==================== ========

``proof-tile-stage2-compares-fault`` must end in a counterexample four
times: t*R loaded from the held rate breaks the invariant, the stale index
fact without its equal rates is false, and the rate compare stuck at 0,
which the benches catch, changes the outputs in both of the miter's
settings. The mutant check's figures stay as drawn (18 of 20 control
mutants at both grades), with the two survivors proved.

Flat timing
~~~~~~~~~~~

From release 1.5 ``make flat-timing`` times the top with its 16 tiles flat,
at SS and FF in the functional and the shift mode, and fails on any
negative setup or hold anywhere in the flat design (review finding M3). It
still reports the broadcast, mute and phase-reset groups into every tile
as before. Its fault adds a setup bound inside tile 12 and a hold bound
inside tile 7 that no path meets.
