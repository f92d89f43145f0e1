=====================
Ordos-EQ Interface
=====================

1. Design
=========

``ordos_eq`` is the fractionally spaced 8-VSB decision-feedback equalizer of the
demodulator, hardened as one macro. T/2 samples arrive on an AXI4-Stream sample
input and leave as soft symbols and decisions on an AXI4-Stream symbol output,
both on the core clock ``clk``. Step sizes, training control, MSE and lock status
are reached through a byte-serial register ring on its own clock ``ring_clk``.
Register values cross into the core as one bundle, and status crosses back once
per block, both through toggle handshakes. This document specifies what is seen
at the ports and in the registers. The arithmetic is given in the Ordos-EQ
specification and the cycle-exact period in the Ordos-EQ block schedule.

2. Ports
========

The block has the ports listed below. Names are fixed. Every output is driven
directly by a flip-flop except ``scan_out``.

================  ====  =====  ===========  ==========================================
Port              Dir   Width  Clock        Function
================  ====  =====  ===========  ==========================================
clk               in    1                   Core clock, 139.91 MHz
rst_n             in    1      async        Core reset, active low
s_axis_tdata      in    24     clk          [11:0] earlier T/2 sample, [23:12] later
s_axis_tuser      in    2      clk          [0] segment sync, [1] field sync
s_axis_tvalid     in    1      clk          Beat valid, no backpressure
m_axis_tdata      out   16     clk          [11:0] soft symbol, [14:12] decision
                                            index, [15] training flag
m_axis_tuser      out   2      clk          Marks of the symbol, as s_axis_tuser
m_axis_tvalid     out   1      clk          Symbol valid, no backpressure
ring_clk          in    1                   Ring clock, 25 MHz
ring_rst_n        in    1      async        Ring reset, active low
ring_in_data      in    8      ring_clk     Ring byte in
ring_in_valid     in    1      ring_clk     Ring byte valid in
ring_out_data     out   8      ring_clk     Ring byte out, 0 when not valid
ring_out_valid    out   1      ring_clk     Ring byte valid out
scan_en           in    1      static       Scan shift enable, 0 in function mode
scan_mode         in    1      static       Scan test mode, 0 in function mode
scan_in           in    8      shift clock  Scan chain inputs
scan_out          out   8      shift clock  Scan chain outputs, tied to 0 in the RTL
================  ====  =====  ===========  ==========================================

Samples are 12-bit two's complement. Neither stream has ``tready``.

3. Clocks and Resets
====================

3.1 Clocks
----------

The two clocks are asynchronous to each other. Their periods are listed below.
In scan shift each domain shifts its own chains on its own clock.

=========  ==============  ===========  ===================================
Clock      Function mode   Scan shift   Note
=========  ==============  ===========  ===================================
clk        7.147 ns        40 ns        13 cycles per symbol (10.76 Msym/s)
ring_clk   40 ns           40 ns
=========  ==============  ===========  ===================================

3.2 Reset synchronizers
-----------------------

Each domain has its own reset. The pin clears every control flip-flop of its
domain at once, without a clock. Release is synchronized by two flip-flops
(``reset_sync``), so the logic leaves reset at the second rising edge of its
clock after the pin rises. The first rising edge at which a port can accept a
transfer is therefore the third one after the pin rises. A pin that rises within
the setup or hold window of the first edge can delay this by one edge. With
``scan_mode`` = 1 the synchronizer is bypassed and the pin drives the reset tree
directly, so that scan shift is not disturbed by the synchronizer flops.

Pipeline data registers, the u_win write data, the ring's read and write byte
holders and the data words of both crossings are not reset. They are never
used before a reset-cleared flag shows them valid.

3.3 Minimum reset lengths
-------------------------

Each reset must be held low long enough for the other domain to see the
handshake flops of this domain return to zero and to finish the capture that
this can start. The figures are derived below and must be met by every reset,
alone or together with the other one.

When ``rst_n`` falls, the core's request and acknowledge flops clear. The ring
sees the change through a two-stage synchronizer within three ``ring_clk``
edges and completes its reaction (a repeated capture or a reload) at the fourth
edge, 160 ns at most. This must be finished before the core leaves reset, and
200 ns leaves one ``ring_clk`` cycle of margin.

When ``ring_rst_n`` falls, the ring's request and acknowledge flops clear. The
core sees the change within three ``clk`` edges and completes its reaction at
the fourth, 28.6 ns at most. The ring stays in reset for two more ``ring_clk``
edges after the pin rises, which adds margin.

The minimum lengths are listed below.

===========  ========  ==============  =========
Reset        Minimum   ring_clk        clk
===========  ========  ==============  =========
rst_n        200 ns    5 cycles        28 cycles
ring_rst_n   80 ns     2 cycles        12 cycles
===========  ========  ==============  =========

4. Sample Stream
================

4.1 Beats
---------

A beat is taken at every rising edge of ``clk`` at which ``s_axis_tvalid`` is 1
and the core is out of reset. It carries one symbol as two T/2 samples. The
nominal rate is one beat every 13 cycles. Beats may arrive in consecutive
cycles. The beat timing that the block tolerates around the nominal rate, and
the ``beat_error`` flag raised outside it, are given in the block schedule.

All three inputs are registered at the pins. In the cycle after a beat is
taken, the input port writes the window word into u_win at its write pointer
(the write has priority over every read of u_win), and the pointer advances at
the edge that ends that cycle. The beat taken at edge t is therefore written at
edge t + 1, and a read of its word can be presented in the cycle after that.
The window word holds both samples sign-extended to 16 bits::

   word[15:0]  = sign-extended s_axis_tdata[11:0]
   word[31:16] = sign-extended s_axis_tdata[23:12]

The write pointer starts at 0 after a core reset and counts beats modulo 256,
so u_win holds the two most recent blocks. Block b after the reset occupies
addresses 128 (b mod 2) to 128 (b mod 2) + 127, and beat n of the block is at
address 128 (b mod 2) + n.

4.2 Blocks and marks
--------------------

Every 128 beats taken since the last core reset form one block. Marks are not
stored in the window. Instead the input port records, for every block, whether
a segment sync and a field sync occurred and at which beat. A segment is 832
symbols, so a block holds at most one mark of each kind. If a block holds two,
the later one is recorded. Each bit is recorded as received, and a field-sync
beat carries both bits (A/53).

The records are presented to the sequencer in the cycle after beat 127 of the
block was written, together with a one-cycle ``block_done`` pulse, and are held
until the next block ends. That pulse anchors the period of the block.

5. Symbol Stream
================

Symbols leave in bursts of 128, one per cycle, one burst per 1,664-cycle period
when the block runs at the nominal beat rate. ``m_axis_tvalid`` is 1 for every
valid symbol and 0 in all other cycles. ``m_axis_tdata`` and ``m_axis_tuser``
hold their last values between bursts.

The symbol word is listed below.

=============  ========  ===================================================
Bits           Field     Meaning
=============  ========  ===================================================
[11:0]         z12       Soft symbol, 12-bit two's complement, 128 per level
[14:12]        idx       Decision index 0 to 7 (level 2 idx - 7)
[15]           train     1 when the symbol was a training symbol
=============  ========  ===================================================

``m_axis_tuser`` carries the marks of the input symbol that the output symbol
stands for. The equalizer's cursor delay is 64 symbols, so output symbol s of
output block k is input symbol 128 (k - 1) + 64 + s.

After a core reset the first periods produce no output while the coefficient
memory, the input spectrum and the feedback taps fill with data written after
the reset. ``m_axis_tvalid`` stays 0 during the reset and until the first
valid symbol. The latency is listed below.

======================================================  ==================================
Item                                                    Value
======================================================  ==================================
First valid symbol after the first beat following       4,528, counted from the cycle in
a core reset (clk cycles)                               which the first accepted beat is
                                                        on the pins
Output block of the first valid symbol                  1 (block 0 is never output)
======================================================  ==================================

6. Register Ring
================

6.1 Packets
-----------

The ring carries packets of four bytes on consecutive ``ring_clk`` cycles with
``ring_in_valid`` = 1. The packet format is listed below.

=====  ==================  ==============================================
Byte   Content             Note
=====  ==================  ==============================================
0      Node address        This node answers to NODE_ADDRESS (0x05)
1      {write, reg[6:0]}   write = 1 for a write, 0 for a read
2      data[15:8]          Write data, or any value in a read
3      data[7:0]           Write data, or any value in a read
=====  ==================  ==============================================

The node forwards every byte it takes on ``ring_out`` exactly one ``ring_clk``
cycle later, with ``ring_out_valid`` following ``ring_in_valid``. Between
packets ``ring_out_data`` is 0. A write addressed to the node updates the
register at the edge that takes byte 3 and is forwarded unchanged. A read
addressed to the node is forwarded with bytes 2 and 3 replaced by the register
value. Both bytes come from one sample of the register, taken at the edge that
takes byte 2, so an update between the two bytes never splits the value.
Packets for other nodes are forwarded unchanged.

Some example packets are listed below.

===============================  ============  ============
Access                           ring_in       ring_out
===============================  ============  ============
Read ID                          05 00 00 00   05 00 4F 45
Write CONTROL = 0x0003           05 81 00 03   05 81 00 03
Read CONTROL after that          05 01 FF FF   05 01 00 03
Clear beat_error in STATUS       05 86 00 04   05 86 00 04
Read for node 0x07               07 05 12 34   07 05 12 34
===============================  ============  ============

6.2 Framing
-----------

A run of valid bytes that follows an idle cycle starts with byte 0 of a packet.
A run is cut into packets of four bytes, so packets may follow each other with
no idle cycle. A run longer than a multiple of four ends in a short packet. A
short packet has no effect and is forwarded as received, with one exception: a
read addressed to the node that stops after byte 2 has already had byte 2
replaced by the upper register byte, because the node cannot know in advance
that byte 3 will not follow.

A read sees every write of the packets that end before its byte 2. A read of an
address without a register returns 0 and a write to it is ignored.

7. Registers
============

7.1 Register map
----------------

The registers are listed below. Bits that are not listed are reserved. They read
0 and ignore writes. Reset values are the package constants of
``rtl/ordos_eq_pkg.sv``, shown with their values at this revision.

=====  ==============  =======  ==================================  ==========================================
Addr   Name            Access   Reset                               Fields
=====  ==============  =======  ==================================  ==========================================
0x00   ID              RO       ID_VALUE (0x4F45)                   [15:0] identifier
0x01   CONTROL         RW       CONTROL_DEFAULT (0x0007)            [0] ffe_adapt, [1] dfe_adapt,
                                                                    [2] dd_adapt
0x02   FFE_STEP        RW       FFE_STEP_DEFAULT (0x0C00)           [4:0] m, [12:8] p (leak, 0 = off)
0x03   DFE_STEP        RW       DFE_STEP_DEFAULT (0x0005)           [3:0] m_b
0x04   LOCK_THRESHOLD  RW       LOCK_THRESHOLD_DEFAULT (0x00D7)     [15:0] threshold for lock
0x05   MSE             RO       0x0000                              [15:0] MSE of the last block
0x06   STATUS          RO, W1C  0x0000                              [0] lock (RO), [1] core_ready (RO),
                                                                    [2] beat_error (W1C)
=====  ==============  =======  ==================================  ==========================================

Reads of addresses 0x07 to 0x7F return 0.

7.2 Fields
----------

``ffe_adapt`` enables the FFE coefficient update, ``dfe_adapt`` the DFE tap
update and ``dd_adapt`` decision-directed adaptation outside training symbols.
The FFE step is 2^-m and the leak 2^-p, and values of m or p above UPDATE_F
(24) act as 24. The DFE step is 2^-m_b. How each field enters the arithmetic is
given in the specification.

``core_ready`` is 1 while the core is out of reset, as seen through a
synchronizer in the ring domain. ``beat_error`` is set when the core reports a
beat outside the tolerated timing and stays set until a write with bit 2 = 1
clears it.

7.3 MSE and lock
----------------

For every valid output block the core sums the squared error e^2 of its 128
symbols into S (31 bits, unsigned) and forms the MSE value
min(floor(S / 2^(7 + MSE_SHIFT)), 32767), with MSE_SHIFT = 4. This is the block
mean divided by 2^MSE_SHIFT and saturated to the signed 16-bit range. Lock is
set after LOCK_COUNT (4) consecutive blocks with MSE < LOCK_THRESHOLD and
cleared after LOCK_COUNT consecutive blocks with MSE >= LOCK_THRESHOLD, both
compared as unsigned numbers. Any block on the other side restarts the count.
The core computes both (``lock_monitor``) and sends them to the ring with the
block's status, so MSE and STATUS.lock change together.

8. Crossings
============

8.1 Register bundle
-------------------

The four RW registers reach the core as one 33-bit bundle, which holds only
their defined fields. The bundle format is listed below.

=========  ====================
Bits       Field
=========  ====================
[32:30]    CONTROL[2:0]
[29:25]    FFE_STEP[12:8] (p)
[24:20]    FFE_STEP[4:0] (m)
[19:16]    DFE_STEP[3:0] (m_b)
[15:0]     LOCK_THRESHOLD
=========  ====================

The ring starts a transfer when one is pending and none is open. It loads the
bundle into its data register and toggles its request. The core synchronizes
the request, copies the bundle at the third ``clk`` edge after the toggle and
toggles its acknowledge, which the ring synchronizes in turn. A transfer
becomes pending after every write to a RW register, when ``core_ready`` rises
in the ring domain, and after a ring reset. In RTL simulation, with the
crossing idle, the core copy changes 54.3 to 61.4 ns after the ring edge that
takes byte 3 of the write. In silicon a synchronizer can add one ``clk`` cycle.
The ring starts at most one transfer every three ``ring_clk`` cycles.

The core keeps a ``regs_valid`` flag, cleared by a core reset and set by the
first copy after it. While it is 0 the core uses the reset values with
``ffe_adapt``, ``dfe_adapt`` and ``dd_adapt`` forced to 0.

The datapath does not use the copy directly. Shadow registers load it at the
rising edge that ends cycle 0 of each period. A copy that changed at the edge
beginning cycle 0 is used in that period. A copy made at any later edge is
used from the next period, so a value captured during period j applies from
period j + 1 and never changes inside one block's processing.

8.2 Status
----------

The core sends the status word ``{mse[15:0], lock, beat_error_event}`` to the
ring once per valid output block, at the rising edge that ends cycle 778 of
the period, and once right after every core reset with all fields 0. A send
loads the core's data register and toggles the request. The ring copies the
word at the third ``ring_clk`` edge after the toggle (80 to 120 ns in RTL
simulation), updates MSE and STATUS.lock and sets STATUS.beat_error if the
event bit is 1. A beat error reported in any cycle rides on the next word
sent, so none is lost while ``rst_n`` is high.

8.3 Synchronizers
-----------------

Every single-bit crossing passes through a ``sync_2ff`` instance. The data
words are not synchronized. They are held stable from before the request
toggles until the acknowledge returns, and the receiver copies them only after
it has seen the request through its synchronizer, at least two cycles of its
own clock later. Their paths need a maximum delay of one ``clk`` period. The
crossings are listed below.

==================  ===========  ===============  =======================================
Signal              From         To               Receiver
==================  ===========  ===============  =======================================
bundle_req          ring_clk     clk              register_receiver.u_request_sync
bundle_data[32:0]   ring_clk     clk              register_receiver.copy_q, qualified
bundle_ack          clk          ring_clk         ring_regs.u_bundle_ack_sync
core_ready          clk          ring_clk         ring_regs.u_ready_sync
status_req          clk          ring_clk         ring_regs.u_status_req_sync
status_data[17:0]   clk          ring_clk         ring_regs.mse, ring_regs.lock,
                                                  ring_regs.beat_error, qualified
status_ack          ring_clk     clk              status_sender.u_ack_sync
rst_n               async        clk              reset_sync.u_sync (core instance)
ring_rst_n          async        ring_clk         reset_sync.u_sync (ring instance)
==================  ===========  ===============  =======================================

9. Reset Behaviour
==================

9.1 Core reset alone
--------------------

While ``rst_n`` is low the core drops every beat, holds ``m_axis_tvalid`` at 0,
clears the schedule, the datapath state and ``regs_valid``, and after release
writes the centre tap into the coefficient memory before the first period. The
ring keeps forwarding packets and its registers keep their values. The port
behaviour is listed below.

=========================  ===============================  ==============================================
Port or register           During rst_n low                 After release
=========================  ===============================  ==============================================
s_axis_tvalid              Beats dropped                    Taken from the third clk edge after rst_n
                                                            rises, counted as beat 0 of block 0
m_axis_tvalid              0                                0 until the first valid symbol
ring_in, ring_out          Normal                           Normal
CONTROL to LOCK_THRESHOLD  Unchanged                        Unchanged, resent to the core when
                                                            core_ready rises
MSE, STATUS.lock           Last values                      0 once the core's first status word
                                                            arrives, within 150 ns of rst_n rising
STATUS.core_ready          0 within three ring_clk edges    1 within three ring_clk edges after the
                                                            core leaves reset
STATUS.beat_error          Kept (see 10, case 13)           Kept until cleared
=========================  ===============================  ==============================================

``regs_valid`` is set by the first copy after the release, so the core resumes
with the ring's current values. A reset asserted while the core copies a bundle can
leave the copy mixed, but ``regs_valid`` is 0 by then and the next copy
replaces the whole word.

9.2 Ring reset alone
--------------------

While ``ring_rst_n`` is low the node takes no bytes and drives
``ring_out_valid`` = 0 and ``ring_out_data`` = 0. A packet being forwarded is cut
and reaches the next node as a short packet, which has no effect there. The core
keeps running with the values it holds. The port behaviour is listed below.

=========================  ===============================  ==============================================
Port or register           During ring_rst_n low            After release
=========================  ===============================  ==============================================
ring_in_valid              Bytes dropped                    Taken from the third ring_clk edge after
                                                            ring_rst_n rises. A run of bytes that
                                                            started before the third edge is dropped
                                                            up to its first idle cycle.
ring_out_valid             0, with ring_out_data = 0        Normal
CONTROL to LOCK_THRESHOLD  Reset values                     Reset values, sent to the core at once
MSE, STATUS                0                                core_ready 1 after three edges. MSE, lock
                                                            and beat_error 0 until the next status
                                                            word, which can repeat the last word sent
                                                            before the reset.
Sample and symbol streams  Normal                           Normal, with the reset register values
                                                            from the period after the core copies them
=========================  ===============================  ==============================================

Because the ring's request flop is cleared, the core can take the bundle once
more during a ring reset. The ring's data register is outside the reset, so
this copy is the last word the ring sent, and ``regs_valid`` stays 1.

9.3 Both resets
---------------

Both resets may be asserted in any order and overlap. Each must meet its own
minimum length. The core takes its first bundle after both have been released,
and ``regs_valid`` stays 0 for as long as the ring is held in reset, so the
core runs without adaptation until the ring is released.

10. Collisions
==============

The outcome of every pair of requests that can meet on one register, flag or
resource is listed below. Edge times are rising edges of the clock named.

====  ===========================================  ===============================================
Case  Requests                                     Outcome
====  ===========================================  ===============================================
1     W1C clear of beat_error and a set from the   The set wins, beat_error stays 1
      core at one ring_clk edge
2     Ring read of MSE or STATUS and a status      Byte 2 samples the value before the update,
      update at the edge taking byte 2             byte 3 comes from the same sample
3     Ring write to MSE, ID or STATUS bits 0-1     Ignored, no transfer to the core
4     Write to a RW register at the edge that      The transfer carries the values before the
      starts a transfer                            write, and one more transfer follows
5     Writes while a transfer is open              One more transfer follows with the values
                                                   present when it starts. Writes coalesce.
6     Write and core_ready rise together           One transfer
7     Core copy change and period boundary         Used in the period if the copy changed at the
                                                   edge beginning cycle 0, else from the next
8     Two status sends while a word is open        One more word follows with the newest MSE and
                                                   lock and the OR of all beat errors
9     Beat error in the cycle of a status send     Carried by that word
10    Input write and a read of u_win in one       The input write wins, the read stalls one
      cycle                                        cycle
11    Beat, or ring byte, and the reset of its     Dropped until the third edge after release
      domain
12    Reset during a bundle or status transfer     The receiver holds the old or the new word
                                                   at every cycle, not a mixture
13    Core reset after the ring took a word        The ring can take that word a second time. MSE
      with a beat error                            and lock are unchanged by this, but beat_error
                                                   is set again if it was cleared in between.
14    Ring reset with a status word open           The word is taken after release or lost. MSE
                                                   and lock then read 0 until the next block.
15    Packet longer than four bytes                Byte 4 starts the next packet
16    Two marks of one kind in one block           The later one is recorded
====  ===========================================  ===============================================
