.. ============================================================================
.. schedule.rst
.. Cycle-exact block schedule of the equalizer
.. ============================================================================

==========================
Ordos-EQ Block Schedule
==========================

1. Period
=========

The equalizer processes one block of 128 symbols per period of 1,664 cycles.
Two blocks are in flight. During period *k* the transform engine runs the
filter pass T2 of output block *k*, the forward pass T5 of the gradient of
block *k* - 1, the error pass T3 of block *k*, the window pass T1 of input
blocks *k* and *k* + 1 and the gradient pass T4 of block *k*. The coefficient
update of block *k* - 1 runs beside T3 and T1, and the real split of T1's
spectrum runs after T4. The schedule below is produced and checked by
``model/schedule.py``, which reads every latency from ``rtl/ordos_eq_pkg.sv``.
The sequencer (``rtl/sequencer.sv``) is equal to the model cycle by cycle.

Cycle 0 of a period is the cycle of the first X read of T2. All cycles in
this document count from it, except the phases after T1, which count from
*t4*, the cycle of the first read of T4.

1.1 Engine steps
----------------

The engine takes 1,305 steps per period, which is four passes plus the
engine latency (``PERIOD_STEPS`` = 4 x 256 + ``FFT_LATENCY``). The passes
T2, T5 and T3 follow each other without a gap. T1 follows T3 and stalls with
its window reads. Four filler steps come between T1 and T4 and 21 bubble
steps follow T4. Filler and bubble steps carry zero input with ``in_first``
low. Between the last bubble and the next T2 the engine is frozen.

The fillers are needed because the T3 output drains during T1 and T4. The
E word of bin 15 leaves at position 240, which would be written one cycle
after T4 reads it. Four fillers move the tail of T3 ahead of T4 by four
steps. The bubbles drain the tail of T1 so that the split can run before the
next period. Because fillers and bubbles together make up exactly
``FFT_LATENCY`` - 256 steps, output position *r* of T4 leaves at step
*r* + 4 of the next period, which is four steps after T2 read the X word that
it replaces.

1.2 Constants
-------------

The schedule constants are derived in the package from the unit latencies,
as the following table shows for the present values (FFT latency 281,
product latency 5, update latency 3, split latencies 6 and 11, DFE error
latency 4).

.. list-table::
   :header-rows: 1
   :widths: 24 34 10

   * - Constant
     - Derivation
     - Value
   * - ``PRODUCT_LEAD``
     - read latency + product latency
     - 7
   * - ``T5_FIRST_READ``
     - first T5 step (263) - read latency
     - 261
   * - ``T3_FIRST_STEP``
     - ``PRODUCT_LEAD`` + 512
     - 519
   * - ``T1_FIRST_READ``
     - ``PRODUCT_LEAD`` + 768 - read latency
     - 773
   * - ``DFE_FIRST_SYMBOL``
     - ``T3_FIRST_STEP`` + 128 - DFE error latency
     - 643
   * - ``H_FIRST_WRITE``
     - ``PRODUCT_LEAD`` + 256 + ``FFT_LATENCY``
     - 544
   * - ``UPDATE_FIRST_PAIR``
     - ``H_FIRST_WRITE`` + 4, odd like ``DFE_FIRST_SYMBOL``
     - 549
   * - ``UPDATE_WRITE_DELAY``
     - registers after the update so that read-to-write is 2 mod 4
     - 1
   * - ``T4_EARLIEST``
     - ``UPDATE_FIRST_PAIR`` + 4 x 128
     - 1,061
   * - ``FILLER_STEPS``
     - fillers before T4
     - 4
   * - ``BUBBLE_STEPS``
     - ``FFT_LATENCY`` - 256, of which 21 follow T4
     - 25
   * - ``SPLIT_FIRST_PAIR``
     - ``PRODUCT_LEAD`` + ``FFT_LATENCY`` - ``FILLER_STEPS`` - split X latency, from *t4*
     - 278
   * - ``TAIL_CYCLES``
     - ``SPLIT_FIRST_PAIR`` + 256 + split Q latency + 2, from *t4*
     - 547
   * - ``START_MARGIN``
     - allowance for T1 finishing late after the last beat
     - 16
   * - ``PERIOD_OFFSET``
     - ``TAIL_CYCLES`` + 2 + ``START_MARGIN``
     - 565

2. Period Table
===============

The following table gives the cycles of every activity in a steady period
with beats every 13 cycles. It is printed by
``python3 -m model.schedule --table`` (period 4 of a run of eight blocks). In
that period T1 reads its last word in cycle 1,100, so *t4* is 1,101 and the
period is busy until cycle 1,647.

.. list-table::
   :header-rows: 1
   :widths: 40 14 14 32

   * - Activity
     - First
     - Last
     - Port
   * - T2 reads X[*k*] and W[*k*], *k* = cycle
     - 0
     - 255
     - u_buf B, u_coef
   * - T2 engine steps
     - 7
     - 262
     -
   * - g written (T4 of the previous block, even positions)
     - 11
     - 265
     - u_buf A
   * - T5 reads g[*n*], *n* < 128
     - 261
     - 388
     - u_buf B
   * - T5 engine steps
     - 263
     - 518
     -
   * - y written (T2 output, odd positions, half words)
     - 289
     - 543
     - u_buf A
   * - T3 engine steps, errors from step 128
     - 519
     - 774
     -
   * - T5 output written (every position)
     - 544
     - 801
     - u_buf A
   * - update reads T5 output, pair *i* at 549 + 4 *i*
     - 546
     - 1,060
     - u_buf B, even cycles
   * - split pairs (G)
     - 549
     - 1,062
     -
   * - coefficient reads for the update
     - 553
     - 1,066
     - u_coef
   * - coefficient writes
     - 559
     - 1,072
     - u_coef
   * - DFE reads y, one word per two symbols
     - 641
     - 767
     - u_buf B, odd cycles
   * - DFE symbols
     - 643
     - 770
     -
   * - m_axis symbols
     - 647
     - 774
     -
   * - T1 window reads
     - 773
     - 1,100
     - u_win
   * - T1 engine steps (read + 2)
     - 775
     - 1,102
     -
   * - E written (T3 output)
     - 803
     - *t4* + 26
     - u_buf A
   * - T4 reads E and Q[*k*], *k* = cycle - *t4*
     - *t4*
     - *t4* + 255
     - u_buf B, u_spec
   * - filler steps
     - *t4* + 3
     - *t4* + 6
     -
   * - T4 engine steps
     - *t4* + 7
     - *t4* + 262
     -
   * - bubble steps
     - *t4* + 263
     - *t4* + 283
     -
   * - Z written (T1 output)
     - *t4* + 28
     - *t4* + 283
     - u_buf A
   * - split reads Z, pair *i* at *t4* + 278 + 2 *i*
     - *t4* + 276
     - *t4* + 533
     - u_buf B
   * - X written in place
     - *t4* + 284
     - *t4* + 541
     - u_buf A
   * - Q written
     - *t4* + 289
     - *t4* + 546
     - u_spec

Port A of u_buf carries only writes and port B only reads. The DFE's y
reads and the update's pair reads share port B on alternate cycles, as the
plan intended. The first word of each update pair is read two cycles before
the second and held in a register for one cycle, because the split unit
takes the two words of a pair in consecutive cycles.

T4 starts in the cycle after the last T1 read, but not before
``T4_EARLIEST``, because its E reads need port B after the last pair read of
the update. With beats every 13 cycles T1 waits for the last few beats of
block *k* + 1, so the spare cycles of the period appear as T1 waiting rather
than as idle cycles at its end.

2.1 Changes from the plan
-------------------------

The plan's table could not be met in four places, and the schedule differs
from it as follows.

* The engine latency of 281 steps leaves the last 25 positions of T1 and of
  T3 in the pipeline when the next pass ends. Bubbles drain T1, and fillers
  before T4 drain the tail of T3 early enough for T4.
* The update runs from cycle 546 to 1,072 instead of 520 to 1,032, because
  the first T5 output leaves at cycle 544. T4 therefore cannot start before
  cycle 1,061.
* T4, the bubbles and the split follow T1 at a fixed distance instead of
  sitting at fixed cycles. The period is busy for 1,648 cycles with nominal
  beats and the remaining 16 cycles are ``START_MARGIN``.
* The y words are placed in the words of g that T5 has already read, not at
  word 128 + *w*, because the T5 output needs the upper half of the buffer
  while the DFE still reads y.

3. Memory Maps
==============

3.1 Reorder and error buffer
----------------------------

Every write to u_buf reuses a word whose last read has already been issued.
The streams and their addresses are given in the following table, with
bitrev\ *n* the reversal of the low *n* bits.

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - Stream
     - Address
     - Reuses the words of
   * - Z, T1 output position *r*
     - *r* for *r* < 128, 128 for *r* = 128, 384 - *r* above
     - T5 output (*r* < 128), E (*r* >= 128)
   * - X[*k*], written in place by the split
     - address of Z at position bitrev8(*k*), word 0 = {X256, X0}
     - Z
   * - g[*n*], T4 output position *r* even, *n* = bitrev8(*r*)
     - *n*
     - X[*r*], read by T2 four steps earlier
   * - y, T2 output position *r* odd
     - word *r*\ [6:1], high half when *r*\ [7] is set
     - g, read by T5
   * - y for DFE symbol *s*
     - word bitrev6(*s*\ [6:1]), high half for odd *s*
     -
   * - T5 output position *p* < 128
     - 128 + bitrev7(*p*)
     - X of odd bins
   * - T5 output position *p* >= 128
     - {0, not *p*\ [6], bitrev6(*p*\ [5:0])}
     - g (*p* < 192), y (*p* >= 192)
   * - E[*m*], T3 output position bitrev8(*m*)
     - 128 + *m*, E0 low and E128 high half of word 128
     - T5 output *p* < 128
   * - E for gradient bin *k*
     - 128 for *k* = 0 and 128, 128 + *k* below 128, 384 - *k* above
     -

E[*m*] is written into the word of T5 output position bitrev7(*m*). The
update has read that position before T3's output reaches it, which the model
checks for every word. T4 reads E[*m*] for bins *m* and 256 - *m*, and the Z
position 256 - *m* that replaces it is written 28 cycles after the second
read.

3.2 Other memories
------------------

The single-port memories use plain maps, listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Memory
     - Content and address
     - Port use per period
   * - u_win
     - beat *j* of input block *b* at 128 (*b* mod 2) + *j*
     - input writes (priority), T1 reads from cycle 773
   * - u_spec
     - Q[*k*] at *k*
     - T4 reads, split writes after T4
   * - u_coef
     - W[*k*] at *k*, word 0 = {W256, W0}
     - T2 reads 0 to 255, update from 553 to 1,072

3.3 Split pair order
--------------------

Both splits take the bin pairs in the order in which the second word of a
pair leaves the engine, so the update can follow the T5 output closely. Pair
0 is word 0 and pair 1 is bin 128, each a single word. For pair *i* >= 2,
let *v* = *i* - 1 and *b* the bit length of *v*. The later position is
*r2* = *v* with bit *b* set, and the earlier one is *r1* = *r2* with its low *b*
bits inverted. Bin *k* is the smaller of bitrev8(*r1*) and bitrev8(*r2*), and
its word is presented first. The update takes one pair per 4 cycles and the
split after T1 one pair per 2 cycles.

4. Anchoring and Beat Timing
============================

Cycle 0 of period *k* is ``PERIOD_OFFSET`` (565) cycles after the cycle in
which beat 127 of input block *k* is written into u_win. The input port
writes a beat one cycle after it is sampled at the pins, and pulses
``block_done`` one cycle after the write. T1 of period *k* reads the 128 words
of block *k*, then those of block *k* + 1 as they arrive. It issues no read in a
cycle in which the input port writes u_win. From cycle 773 it reads one word
in every cycle without an input write while a written word of its two blocks
is left, and a word can be read from the cycle after its write. It waits for
a word until the write pointer, modulo 256, has passed it.

A block is processed without error when both of the following hold:

* the last beat of block *k* + 1 is written at least 1,608 cycles
  (``T4_EARLIEST`` + ``TAIL_CYCLES``) after the last beat of block *k*,
* T1 issues its last read no later than 17 cycles after the last beat of
  block *k* + 1 is written.

Late beats are always tolerated, because the period waits for them. A beat
that is missing delays every later period by one beat, and an extra beat
brings the next one forward by 13 cycles, which the limit above allows.

The sequencer pulses ``beat_error`` for one cycle in each of the following
cases, and the status crossing carries it to the STATUS register.

.. list-table::
   :header-rows: 1
   :widths: 34 24 42

   * - Case
     - Pulse cycle
     - Action
   * - a period start is due while the previous period is busy
     - the cycle before the due start
     - the start is deferred to the cycle after the previous period ends
   * - ``block_done`` of block *k* + 1 comes two or more cycles before
       cycle 0 of period *k*
     - ``block_done`` of block *k* + 1
     - period *k* is dropped and period *k* + 1 is anchored
   * - an input write hits a word of block *k* before T1 of period *k* read it
     - the write cycle
     - none, the window of that period is corrupt. T1 can then wait for the
       beats that overwrite the window

A ``block_done`` in the cycle before cycle 0 leaves period *k* started, and
period *k* + 1 is then deferred (case a).

The runs of ``python3 -m model.schedule --check`` use 24 blocks each and
give the figures in the following table. The period is the distance between
period starts and the busy time runs from cycle 0 to the last Q write.

.. list-table::
   :header-rows: 1
   :widths: 40 16 16 14

   * - Beat pattern
     - Period
     - Busy
     - Errors
   * - every 13 cycles
     - 1,664
     - 1,648
     - 0
   * - single beats 3 to 6 cycles late
     - 1,661 to 1,670
     - 1,645 to 1,654
     - 0
   * - single beats 4 to 12 cycles early
     - 1,652 to 1,676
     - 1,637 to 1,660
     - 0
   * - random jitter of 6 cycles
     - 1,656 to 1,675
     - 1,640 to 1,659
     - 0
   * - gaps of 13, 13, 13, 12 cycles
     - 1,632
     - 1,616
     - 0
   * - one beat dropped
     - 1,664 to 1,677
     - 1,648 to 1,661
     - 0
   * - one beat added
     - 1,651 to 1,664
     - 1,635 to 1,648
     - 0
   * - last 16 beats of a block in consecutive cycles, beat 127 on its
       nominal cycle and the beats after it nominal
     - 1,664
     - 1,648 to 1,664
     - 0
   * - last 17 beats of a block in consecutive cycles
     - 1,663 to 1,665
     - 1,647 to 1,665
     - 1
   * - gaps of 12 cycles
     - 1,608 to 2,136
     - 1,608
     - 440
   * - one block 700 cycles early
     - 1,608 to 1,706
     - 1,608 to 1,706
     - 157

5. Start-up
===========

After the core reset is released, the sequencer writes the centre tap into
u_coef in the first 256 cycles, word *k* in cycle *k*. Periods then follow the
input blocks from block 0 on, with the following restrictions. Periods are
counted as they start, so a dropped period is not counted.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Period
     - Restriction
   * - 0
     - no DFE burst, so no symbol output, no DFE adaptation and no MSE. T3
       transforms zeros. The g and y outputs are not written.
   * - 1
     - output block 1 is the first valid one. The coefficient update reads
       and computes but does not write u_coef.
   * - 2 and later
     - the update writes u_coef when the shadow of ``ffe_adapt`` is set.

The register copies of the crossing, which hold the defaults with all
adaptation off until ``regs_valid`` is set, are loaded into shadow registers
at the end of cycle 0 of each period. The DFE controls, the update's step and
leak shifts and the lock threshold of a period all come from these shadows.

The first valid symbol leaves 4,528 cycles after the cycle in which the first
accepted beat is sampled, for beats every 13 cycles
(``python3 -m model.schedule --check``). This is 255 beats of 13 cycles, one
cycle of the input port, ``PERIOD_OFFSET``, ``DFE_FIRST_SYMBOL`` and the DFE
output latency of 4. Symbol *s* of output block *k* leaves in cycle
647 + *s* of period *k*.

6. Sync Marks
=============

Output symbol *s* of block *k* is input symbol 128 (*k* - 1) + 64 + *s*. When
``block_done`` of input block *k* arrives, the sequencer keeps the mark
records of blocks *k* - 1 and *k* for period *k*. Symbol *s* takes its segment
and field marks from block *k* - 1 at offset 64 + *s* when *s* < 64, and from
block *k* at offset *s* - 64 otherwise.

7. Verification
===============

``python3 -m model.schedule --check`` replays every cycle of each run on a
model of the memories, the engine and the units at their published
latencies. It fails on a port asked for twice in a cycle, a u_buf word written
and read in one cycle, a word read before it is written or overwritten before
its last read, an engine input that is not the expected sample, an engine
output that is not written in its step, a split pair that breaks the unit's
rules, coefficients of the wrong version, wrong sync marks and a busy time
above 1,664 cycles with nominal beats. Six planted faults are each caught.

``tests/unit/sequencer/run.sh`` builds the top level with Verilator and
compares the port activity of the sequencer (memory ports, engine steps,
product and split strobes, DFE symbols with marks, beat errors) with the
model in every cycle of five runs of eight blocks. All cycles match, and a
single corrupted expected event is reported as a failure
(``run.sh --plant``).
