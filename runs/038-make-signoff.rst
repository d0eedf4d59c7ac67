038 Make signoff of release 1.6
===============================

``make signoff SIGNOFF_FLAGS=--record RUN=038 THREADS=8`` ran in a fresh
clone of 1674065, with ``build/`` linked to an empty folder on a new
machine, from 21:52 UTC on 27 December to 00:37 on 28 December
(165 minutes). CI shared the machine for the first 30 minutes.

Cause
-----

The locked top bench was changed so that its ``ports`` run arms entry 6,
disarms with 2 in the PROFILE field (ARM = 0x106, then 0x002) and reads ARM
and STATUS. Its model keeps the index on a disarm, and every ARM and STATUS
read now compares the index also while ARMED is 0. On release 1.5.1's RTL
the run fails at both grades::

    ERROR edge 1212 (121200): ARM reads 00000002, never so in edges 1193 to 1212
    BENCH FAIL ports

``profile_bank`` loaded ``armed_profile`` on every register ARM write,
whatever bit 8 was, so a disarm overwrote ARM.PROFILE and
STATUS.ARMED_PROFILE with its own field. The interface, section Register
map, says that both keep the last armed index while ARMED is 0. A trigger
still found nothing armed, so no sample was wrong.

Fix
---

Commit 1674065 loads the index only on a register ARM write that arms.
Command and register commits with ARM always arm, so they load it as
before. With the fix ``function-revision`` (the ``ports`` and
``reset_reg`` runs on the RTL) passed at both grades. REVISION reads
0x00000500 (BASE 0x05) for the new base layers, and every bench run expects
it. ``equiv-rtl-base`` proves each level against release 1.5.1 with the
fix and REVISION written into the top's reference, and its fault, release
1.5.1's top with the REVISION edit alone, is not equivalent at
``reg_rdata[12]``, bit 0 of STATUS.ARMED_PROFILE. The locked pending list's
row for run 6 was not copied, because the run passes.

Result
------

The run ended ``118 passed, 0 failed``. Every configuration gave SIGNOFF
PASS at the first attempt::

    SIGNOFF PASS dds_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dds_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS dds_tile_1250: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dds_top_1250: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The group lines are in ``038-signoff-pass.txt``. The two sign-offs of the
top took 33 and 40 minutes, and the run took 165 minutes against 100 to
116 on the machine before, with the same steps.

The proofs against release 1.5.1 passed in 286 s and their fault in
805 s. The stage 2 compare proofs all proved on smtbmc with z3, in 14, 25,
91, 0, 32, 0, 28 and 20 s (the order of run 035). The top's mutant draw
gave 29 of 30 and 20 of 20 at both grades, with stage B bank 0's enable
the one survivor as before. The tile's gave 30 of 30 and 18 of 20.

Against release 1.5
-------------------

The tile's RTL, constraints and flow did not change, and its recorded
figures equal run 033's in every row at both grades. The top was laid out
again from the changed RTL:

============================== ============ ============ ============ ============
top                            1,000 MHz    1,000 MHz    1,250 MHz    1,250 MHz
                               run 033      run 038      run 033      run 038
============================== ============ ============ ============ ============
setup at SS                    +113.8 ps    +99.7 ps     +23.0 ps     +33.2 ps
hold at FF                     +7.9 ps      +7.8 ps      +7.7 ps      +8.4 ps
power at the TT workload       114.58 mW    114.81 mW    151.97 mW    151.76 mW
cells placed, spares included  27,729       28,610       28,589       28,116
synthesized cells              14,796       14,798       14,884       14,792
skew across the tiles, SS      16.0 ps      14.2 ps      17.6 ps      20.9 ps
static IR drop, sum of levels  1.51%, 1.52% 1.52%, 1.45% 2.03%, 1.97% 2.03%, 1.96%
============================== ============ ============ ============ ============

The change itself is a few gates in the bank's arming logic. The other
differences come from a new placement of the whole top, whose repair and
clock tree then take other paths. Every figure stays inside its limit
and, for power and setup, inside the goals of release 1.5.

To separate the machine from the change, release 1.5.1 (ed6fccc) was built
to the final top at 8 threads in a third clone (``make final-top``). Its
tile's final DEF and netlist have the sha256 of run 038's, and its top has
run 033's 27,729 placed cells, so this machine repeats release 1.5. Against
that rebuild, run 038's top has 888 more buffers. Most come from the route
stage's hold repair, which inserted 2,170 buffers for 30 endpoints against
840 for 27::

    [INFO RSZ-0046] Found 30 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2170 hold buffers.

They are where the 1,000 MHz top's own power rose, from 7.92 to
8.15 mW. No change was aimed at it, since this round asks for the arming
fix alone. At 1,250 MHz the top has 473 fewer cells than in release 1.5.

ECO 1's plan still fits both tops (``eco-reach``), but the 1,250 MHz top
now has exactly the 3 free OAI21x1 within 40 um that it needs::

    eco reach: OAI21x1_ASAP7_75t_L needs 3, 3 free within 40 um

CI
--

``.ci/run`` with an empty HOME and THREADS=4 in a fresh clone of 802f82c
(1674065 with the documents of this release) ended ``39 passed, 0 failed``
in 30 minutes, beside this run.

Not checked
-----------

The final DEFs of run 033 were on the machine that this run replaced, so
the tile was compared with the rebuild of release 1.5.1 above and with
run 033's recorded figures, not with run 033's files. The rebuild of
release 1.5.1 stopped at the final top and was not signed off.
