Yungas-DDS interface
====================

This document gives what is seen at the ports and registers of ``dds_top``
and ``dds_tile``, fully enough to verify the block from. The arithmetic,
the ramp controller, latency and resets are specified in the Yungas-DDS
specification, sections Arithmetic, Profiles and the ramp controller, and
Resets.

Top ports
---------

All inputs are driven by BUFx4_ASAP7_75t_R. Loads are 4 fF on ``sample`` and
10 fF on other outputs. Budgets are the delay outside the block, in the
functional mode, from the mean clock arrival at the port registers.

================== ===== ===== ========= ======= ====================================
port               dir   width clock     budget  use
================== ===== ===== ========= ======= ====================================
clk                in    1                       core clock, 1.0 GHz
rst_n              in    1               async   core reset, active low
reg_clk            in    1                       register clock, 200 MHz, 5.3 ns at most
reg_rst_n          in    1               async   register reset, active low
reg_req            in    1     reg_clk   2.5 ns  request, four-phase
reg_write          in    1     reg_clk   2.5 ns  1 write, 0 read
reg_addr           in    8     reg_clk   2.5 ns  byte address
reg_wdata          in    32    reg_clk   2.5 ns  write data
reg_ack            out   1     reg_clk   2.5 ns  acknowledge
reg_rdata          out   32    reg_clk   2.5 ns  read data, valid with ack
cmd_valid          in    1     clk       0.40 ns command word valid
cmd_data           in    32    clk       0.40 ns command word
cmd_sop            in    1     clk       0.40 ns first word of a packet
cmd_eop            in    1     clk       0.40 ns last word of a packet
cmd_sync           in    1     clk       0.40 ns arm at commit, with sop
cmd_bsn            in    16    clk       0.40 ns block sequence number
cmd_ready          out   1     clk       0.40 ns registered ready
trig_in            in    1     clk       0.55 ns trigger
sync_in            in    1     clk       0.55 ns phase reset
sample             out   1024  clk       0.35 ns 64 samples a cycle
scan_en            in    1               3.0 ns  scan shift enable
test_mode          in    1               3.0 ns  test mode
scan_in            in    73              3.0 ns  scan chain inputs
scan_out           out   73              3.0 ns  scan chain outputs
================== ===== ===== ========= ======= ====================================

``reg_clk`` runs at 200 MHz. Its period must not exceed 5.3 ns, because three
``reg_clk`` periods and the reset paths' skew must fit in 21 ``clk`` periods
at 1,250 MHz (specification, section Core reset).

In the shift mode every port has 3.0 ns in and out, and both clocks run at
10.0 ns. ``scan_en`` and ``test_mode`` are 0 in functional operation.

Sample lane order
~~~~~~~~~~~~~~~~~

``sample[64t+16j+15 : 64t+16j]`` carries sample k = 4t + j of the cycle,
k = 0 first in time. The serializer takes k = 0 to 63 in that order from the
south edge, west to east. Tile t drives ``sample[64t+63 : 64t]``.

Scan chains
~~~~~~~~~~~

``scan_in[4t+c]`` and ``scan_out[4t+c]`` are chain c (0 to 3) of tile t.
``scan_in[71:64]`` and ``scan_out[71:64]`` are the top's eight chains on
``clk``, and ``scan_in[72]`` and ``scan_out[72]`` its chain on ``reg_clk``.
Chain lengths are given in the specification, section Scan.

Tile ports
----------

============== ===== ===== ============================================
port           dir   width use
============== ===== ===== ============================================
clk            in    1     core clock
rst_n          in    1     synchronous reset from stage B, active low
tile_index     in    4     tile number t, tied at the top
bc_phase       in    48    P of the cycle
bc_freq        in    48    F of the cycle
bc_rate        in    48    effective R of the cycle
bc_amp         in    16    A of the cycle
bc_mute        in    1     the cycle is muted
bc_phase_reset in    1     the cycle is a phase-reset cycle
bc_enable      in    1     the pipeline advances at the next edge
sample         out   64    lane j in bits 16j+15:16j
scan_en        in    1     scan shift enable
test_mode      in    1     test mode
scan_in        in    4     chain inputs
scan_out       out   4     chain outputs
============== ===== ===== ============================================

A word on the ``bc_`` inputs before edge e is captured at e when
``bc_enable`` or reset is asserted, and its four samples are on ``sample``
after 12 such edges (input and output registers included). ``bc_`` pins are
on the north edge, ``sample`` pins on the south edge in lane order, lane 0
west.

Register port
-------------

The register port is a four-phase request/acknowledge handshake on
``reg_clk``:

1. The requester sets ``reg_write``, ``reg_addr`` and ``reg_wdata`` and
   raises ``reg_req``, and holds all four until ``reg_ack`` is high.
2. The block performs the access and raises ``reg_ack``. For a read,
   ``reg_rdata`` is valid while ``reg_ack`` is high.
3. The requester drops ``reg_req``.
4. The block drops ``reg_ack``. The requester may raise ``reg_req`` again in
   the cycle after it sees ``reg_ack`` low.

An access takes several cycles of each clock, because accesses to core
registers cross into ``clk`` through two-flop synchronizers and back. The
addresses are word addresses in bytes. ``reg_addr[1:0]`` is ignored. An
unmapped address reads 0, ignores writes, and is acknowledged.

Register map
~~~~~~~~~~~~

====== ======== ====== ========== ==============================================
addr   name     access reset      fields
====== ======== ====== ========== ==============================================
0x00   ID       RO     0x59444453 "YDDS"
0x04   CTRL     RW     0x00000001 bit 0 ENABLE, bit 1 MUTE, bit 2 SYNC_EN,
                                  bit 8 MUTE_ON_ERROR
0x08   STATUS   RO/W1C 0x00040000 see below
0x0C   ARM      RW     0          bits 2:0 PROFILE, bit 8 ARMED
0x10   COMMIT   WO     0          bits 2:0 PROFILE, bit 8 ARM
0x14   BSN      RO     0          bits 15:0 the next expected ``cmd_bsn``
0x18   REVISION RO     0x00000500 bits 7:0 METAL, bits 15:8 BASE
0x20   STAGE0   RW     0          start_freq[31:0]
0x24   STAGE1   RW     0          rate[15:0], start_freq[47:32]
0x28   STAGE2   RW     0          rate[47:16]
0x2C   STAGE3   RW     0          dwell[7:0], ramp_len[23:0]
0x30   STAGE4   RW     0          amplitude[15:0], dwell[23:8]
0x34   STAGE5   RW     0          phase_offset[31:0]
0x38   STAGE6   RW     0          bits 7:0 mode, bits 31:8 read as 0
====== ======== ====== ========== ==============================================

Within each STAGE word the first field named takes the high bits, so STAGE1
is ``{rate[15:0], start_freq[47:32]}``.

The ``reg_clk`` edge that takes a request is the first that samples
``reg_req`` high. After ``reg_rst_n`` rises, the port takes requests from
the third ``reg_clk`` edge, and requests to core registers from the fifth
(one edge later where a synchronizer misses an edge).

A register write to CTRL, STATUS, ARM or COMMIT is performed by the core at
the fourth ``clk`` edge after the ``reg_clk`` edge that takes the request,
which we call edge W. Where a ``clk`` edge falls at the same instant as that
``reg_clk`` edge, whether it counts is free: the write is performed at the
fourth or the fifth ``clk`` edge after it.

A read of a core register returns its value before edge W, the edge at
which a write would be performed. STATUS.RUNNING and PROFILE change at the
edge that decides a switch, one edge before the new profile's first cycle
(n + 2 for a trigger sampled at n). STATUS.TILES_ON changes at W + 1 of a
CTRL write that sets ENABLE and at W + 17 of one that clears it. BSN changes
at edge T + 3 of the ``cmd_sop`` word, with the flags (section Mute on
command error).

STATUS:

===== ============= ======================================================
bits  name          meaning
===== ============= ======================================================
0     RUNNING       a profile is running (not idle)
6:4   PROFILE       the running profile
8     ARMED         a profile is armed
14:12 ARMED_PROFILE the armed profile
16    BSN_ERROR     a packet's ``cmd_bsn`` broke the sequence; write 1 to clear
17    FRAME_ERROR   a packet was malformed and dropped; write 1 to clear
18    TILES_ON      ``bc_enable`` is 1
===== ============= ======================================================

- Writing ARM with bit 8 set arms PROFILE; with bit 8 clear it disarms.
  The write takes effect at edge W. Reading ARM gives the arming state.
  PROFILE and STATUS.ARMED_PROFILE keep the last armed index while ARMED
  is 0.
- Writing COMMIT copies the staging profile (STAGE0 to STAGE6) to bank entry
  PROFILE at edge W. With bit 8 set, the entry is armed at edge W + 1.
  COMMIT reads 0.
- STAGE0 to STAGE6, ID and REVISION belong to the register clock and are
  answered there. A core reset leaves the staging words, ``reg_rst_n``
  clears them.
- REVISION gives the revision of the layout. BASE changes with the base
  layers, METAL with a change in the metal layers alone (see the table
  below). Bits 31:16 read 0. Neither reset changes it, and a write is
  acknowledged and ignored.
- Every other address, unmapped ones included, is answered by the core
  through the crossing. No ``reg_ack`` rises while the register clock's copy
  of ``rst_n`` is low, for any address. A ``reg_ack`` already high stays
  high until ``reg_req`` falls.
- A write-1-to-clear in the same cycle as a new error leaves the bit set.
- CTRL bits 31:9 and 7:3 read 0. Before release 1.2.1 bit 8 read 0 as well
  and ignored writes.
- After ``rst_n`` falls, ``reg_ack`` can still rise for at most three
  ``reg_clk`` edges, for an access that the core performed before its logic
  took the reset. The bank is then cleared by the reset.
- After ``reg_rst_n`` falls, ``reg_ack`` can still rise for at most three
  ``reg_clk`` edges, also with ``reg_req`` low.
- CTRL, STATUS, ARM, BSN and the bank belong to the core and are cleared by
  ``rst_n``.

========= ====== ====== ==================
release   BASE   METAL  REVISION reads
========= ====== ====== ==================
1.2       0x01   0x00   0x00000100
1.2.1     0x01   0x01   0x00000101
1.3       0x02   0x00   0x00000200
1.4       0x03   0x00   0x00000300
1.5       0x04   0x00   0x00000400
1.6       0x05   0x00   0x00000500
========= ====== ====== ==================

Releases before 1.2 read 0 at 0x18.

Mute on command error
~~~~~~~~~~~~~~~~~~~~~

While CTRL.MUTE_ON_ERROR is 1 and STATUS.BSN_ERROR or STATUS.FRAME_ERROR is
1, every lane is muted. A lost or malformed packet can leave the waveform
on a profile that the sequencer did not mean, and the block then stops
transmitting it until software has looked at the error. The error mute
takes CTRL.MUTE's path, so all 64 lanes mute and unmute on the same sample.
The bit is cleared by ``rst_n`` and kept by ``reg_rst_n``. With the bit 0
an error only sets its flag, as in release 1.2.

Let edge F be the ``clk`` edge at which the mute condition starts, that is,
the edge that sets a flag while the bit is 1, or the edge at which the
core performs the CTRL write that sets the bit while a flag is 1. The first
muted sample is the one that ``sample`` shows from edge F + 16, which is
also the delay from the edge that performs a CTRL write of MUTE to its first
muted sample. The mute ends in the same way, 16 edges after the edge at which
the condition ends: the edge that clears the last flag (STATUS write with
bit 16 or 17 set), or the edge that performs the CTRL write clearing the
bit. A flag is set at edge T + 3, where edge T ends the transfer of the word
that breaks the sequence or the packet:

- BSN_ERROR: the ``cmd_sop`` word of a packet with the wrong ``cmd_bsn``.
- FRAME_ERROR: the header of a packet with another opcode, a ``cmd_eop``
  word before word 7, word 7 of a packet without ``cmd_eop`` there, the
  ``cmd_sop`` word that cuts a packet short, and a word outside a packet.

The edge that performs a CTRL or STATUS write is its edge W (section
Register map).

=========================================== ==================================
case                                        outcome
=========================================== ==================================
clear of a flag and a new error of the same the flag stays set, and so does
kind in one cycle                           the mute
clear of one flag while the other is set    the mute stays
error during a profile switch or a reversal the mute starts at F + 16 as
                                            usual; the switch or reversal
                                            goes on underneath, and the
                                            samples after the unmute follow
                                            the new trajectory
CTRL.MUTE and the error mute together       muted while either holds; the
                                            unmute follows the later end
CTRL.ENABLE cleared during an error mute    the tiles stop as usual; setting
                                            ENABLE again leaves the error
                                            mute in force
``rst_n``                                   bit and flags cleared, muted as
                                            idle after any reset
``reg_rst_n`` alone                         no change to the bit, the flags
                                            or the mute
=========================================== ==================================

Command stream
--------------

Handshake
~~~~~~~~~

The command stream is a valid/ready sink with a registered ``cmd_ready`` and
ready latency 1. A word is transferred in cycle n when ``cmd_valid`` is 1 in
cycle n and ``cmd_ready`` was 1 in cycle n-1. The source must not raise
``cmd_valid`` in a cycle that follows a cycle with ``cmd_ready`` low. The
sink takes words into a four-word FIFO and empties it at one word a cycle, so
``cmd_ready`` stays high except in reset. The FIFO holds at most one word
in normal operation.

``cmd_sop``, ``cmd_eop``, ``cmd_sync`` and ``cmd_bsn`` are qualified by
``cmd_valid``. ``cmd_sync`` and ``cmd_bsn`` are read with the ``cmd_sop``
word.

Packets
~~~~~~~

One packet type is defined, the profile write of 8 words:

==== =============================================================
word content
==== =============================================================
0    header: bits 31:24 opcode 0x01, bits 2:0 profile index, rest 0
1-7  the profile, packed as STAGE0 to STAGE6
==== =============================================================

- The packet fills the command port's own staging profile and commits it to
  the bank entry at its ``cmd_eop`` word, in one cycle. The bank is written
  at the fourth edge after the one that takes the ``cmd_eop`` word (edge
  T + 4, where edge T ends the transfer cycle). Header bits
  23:3 are ignored.
- With ``cmd_sync`` on the header word, the entry is armed at edge T + 5, so
  a trigger decided at T + 5 sees the previous arming state.
- A packet with another opcode, ``cmd_eop`` on another word than word 7
  (the header included), or ``cmd_sop`` in the middle of a packet is dropped
  with no commit and sets FRAME_ERROR. A new ``cmd_sop`` starts a new
  packet. Words outside a packet, and the words after a word 7 without
  ``cmd_eop``, are dropped and set FRAME_ERROR. The words after a header
  with another opcode are words outside a packet: each is dropped and sets
  FRAME_ERROR.
- ``cmd_bsn``: the first packet after reset sets the sequence. Each later
  packet, dropped ones included, should carry the previous value plus 1,
  modulo 2^16. Only words with ``cmd_sop`` count. Stray words do not move
  the sequence. A packet that
  does not sets BSN_ERROR, is processed normally, and the sequence continues
  from its value.

Where requests meet
-------------------

============================================ =================================
case                                         outcome
============================================ =================================
command commit and register commit, one      command first, register second:
cycle, same entry                            the register's profile stays
command arm and register arm (ARM or         register second: the register's
COMMIT with ARM), one cycle                  arming stays
an arm and a trigger that takes the arming,  the trigger takes the previous
one cycle                                    arming, the new arm stays
a commit and a switch, triggered or          the switch takes the entry as it
automatic, whose first cycle is the          stands before edge s - 1 (n + 2
accumulator state after edge s               for a trigger sampled at n). A
                                             commit performed at edge s - 1
                                             or later is seen at the entry's
                                             next start
trigger and an arm in one cycle              the trigger sees the previous
                                             arming state
trigger and automatic switch, one cycle      the trigger's profile starts
trigger and reversal, one cycle              the trigger's profile starts
trigger with nothing armed                   ignored
sync and trigger, one cycle                  phase reset in the new profile's
                                             first cycle, unless it has
                                             RESTART
two register accesses                        one at a time by the handshake
command words during core reset              not accepted (``cmd_ready`` low)
register access during core reset            not acknowledged until the core
                                             has left reset and performed it
register access during ``reg_rst_n``         not acknowledged, cancelled
============================================ =================================
