033 Release 1.5: port margin, tap chains, hold margins and make signoff
========================================================================

Release 1.5 changes the base layers and REVISION alone (0x00000400). This
record gives what the layout needed, found on the working tree at 8
threads, and then the run.

From release 1.4's flow to release 1.5's
----------------------------------------

- Port margin. In run 030 ``sync_in`` and ``trig_in`` read +2.3 ps at SS
  at 1,250 MHz: their flops sat up to 40 um from the pins, and the paths
  held four hold buffers, 95 ps at SS. The flops, port buffers and reset
  gates now sit in the top row under their pins. The tree stage still
  padded each path with three hold buffers on placement estimates, where
  sign-off then read 21 ps of hold at FF; the ECO stage now removes each
  hold buffer next to these ports whose delay the extracted path can spare
  at FF. In run 033 they read +36.3 ps at SS at 1,250 MHz; the top's worst
  paths there are now a scan input into the command interface's staging
  (+23.0 ps, timed in the functional mode with ``scan_en`` at 0) and the
  accumulator's loop (+32.8 ps).
- The ramp controller's rate path (``u_profile_bank.armed`` to
  ``remaining`` and ``rate_next``), read at SS: in run 030 its data path
  took 735 ps, 290 ps of it in 13 repeaters across 120 um of the strip,
  where the controller's registers spread on both sides of ``armed``. In
  the 1.5 layouts it reads +85 ps with four repeaters. No change was aimed
  at it, and its registers still spread over 200 um (open list).
- Tap chains (review finding M1). Each tap's banks hang on one chain of
  three to five BUFx4 stages at the tap, set after the tree against the
  tile registers, and each bank gate on a branch buffer of its own. The
  tree stage's report, SS and FF, tile registers against banks, in ps:

  ====== ============================== ==============================
  tap    1,000 MHz SS / FF              1,250 MHz SS / FF
  ====== ============================== ==============================
  0      398.2 / 398.0; 249.2 / 246.8   414.4 / 423.4; 258.4 / 262.3
  1      398.0 / 399.3; 249.0 / 245.7   414.2 / 411.6; 258.2 / 254.8
  2      397.6 / 399.5; 248.7 / 249.0   413.7 / 412.7; 257.8 / 255.6
  3      397.2 / 389.0; 248.4 / 240.6   413.5 / 414.9; 257.6 / 256.6
  ====== ============================== ==============================

- Tile hold margins by class (M3, M4) and the ECO margins (M2), with the
  measurements of ``make hold-margins`` on run 030's layouts, are in the
  specification, section Hold and ECO margins. Two chain orders were tried
  and left out (same section).
- The first ECO rounds at 1,250 MHz left 1,000 to 1,800 router violations
  in the crowded centre, and the walled-pin retries did not close them
  (and once failed the final placement check on the room they had given
  to cells beside taps). The tree and route stages now repair setup to
  25 ps, so that the round has less to do, and the round routes every net
  again from its global route.
- A scan chain's repair buffers ran down the east row end beside tile 15,
  61 um from any spare; the row ends beside the outer tiles now take
  blockages like the channels.
- Run 032 found two V0.M1.AUX.3 markers at the 1,250 MHz top; the top now
  routes from M2 (``032-make-signoff.rst``).

The run
-------

A fresh clone of commit 997ae37 in ``/work/clean033``, with ``build/`` a
link to a new, empty folder, ran ``make signoff SIGNOFF_FLAGS=--record
RUN=033`` once at 8 threads. It built both levels of both grades from the
RTL to GDS, ran the whole sign-off of the four configurations, every own
check and its fault run (the tile bit bench included) and each grade's
hand-off, then the outline compare between the grades and the proofs
against release 1.4. It took 100 minutes and ended "116 passed, 0 failed",
exit status 0. The group lines are in ``033-signoff-pass.txt``::

    SIGNOFF PASS dds_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dds_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS dds_tile_1250: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dds_top_1250: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The clone lacked commit 038029b, which changes only how
``function-tile-bits-fault`` reads its run list; that step passed here at
both grades.

Figures
-------

Release 1.4's figures are from run 030. The units' reports are in
``033-power-*.txt``.

======================================== ===================== =====================
figure                                   1,000 MHz, 1.4 / 1.5  1,250 MHz, 1.4 / 1.5
======================================== ===================== =====================
power at the TT workload (mW)            117.3 / 114.58        154.26 / 151.97
one tile (mW)                            6.80 / 6.666          8.96 / 8.842
the top's own cells (mW)                 8.50 / 7.92           10.85 / 10.50
tile setup at SS, hold at FF (ps)        +44.6, +13.8 /        +34.6, +12.9 /
                                         +40.5, +6.6           +33.7, +7.4
top setup at SS, hold at FF (ps)         +99.8, +8.9 /         +2.3, +8.0 /
                                         +113.8, +7.9          +23.0, +7.7
tile hold buffers                        1,127 / 410           1,151 / 533
tile scan chains and enables (mW)        0.128 / 0.006         0.155 / 0.033
top clock tree buffers, power (mW)       604, 2.55 /           729, 3.53 /
                                         512, 2.39             513, 2.98
top hold buffers                         3,365 / 1,682         3,068 / 2,755
tile utilization                         66.41% / 64.94%       70.97% / 69.85%
skew across the tiles, SS (ps)           25.6 / 16.0           27.8 / 17.6
static drop, tile + top, VDD, VSS        1.54%, 1.48% /        2.07%, 2.03% /
                                         1.51%, 1.52%          2.03%, 1.97%
spares (tile, top), worst reach          276, 495; 14.3, 31.8  300, 495; 14.2, 32.1
                                         / 276, 519; 14.3,     / 300, 507; 14.2,
                                         30.7 um               30.3 um
flat design, worst setup SS / hold FF    (broadcast only) /    (broadcast only) /
                                         +40.4 / +6.6 ps       +32.7 / +7.4 ps
mutants, tile (all, control)             28/30, 16/20 /        28/30, 16/20 /
                                         30/30, 18/20          30/30, 18/20
mutants, top (all, control)              29/30, 20/20 /        29/30, 20/20 /
                                         29/30, 20/20          29/30, 20/20
======================================== ===================== =====================

Setup at SS is +15 ps or more at every level and both grades, and power is
below release 1.4's at both. Hold is positive at SS, TT and FF at both
levels (the release history, section Release 1.5, gives each corner).
Latency (17 cycles), throughput (64 samples a cycle), lane alignment (448
of 448), coverage (100% of lines and branches), channels (4.32 um), SLVT
(0%), clock slew (32 ps) and the
metal-only stage's reach (OAI21x1 4 free for 3 needed at both grades)
held.

The tile's two survivors are the stage 2 compares of t*R and of the index
stuck at 0, which change no output only under an invariant that
k-induction did not decide in 10 minutes; the four other survivors of
release 1.4 are caught by the tile bit bench. The top's survivor is stage
B bank 0's enable, as in release 1.4.

``equiv-rtl-base`` proved both levels' RTL equal to release 1.4's at both
grades' netlists, and its fault ended not equivalent in both parts as it
must; ``equiv-release-tile`` proved each grade's final tile equal to
release 1.4's tile RTL.

Not run in this record: the release bars (run 034), and CI, which ran on
commit 038029b (39 passed, 0 failed, 17 minutes).
