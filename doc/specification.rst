.. ============================================================================
.. specification.rst
.. Data path specification of the equalizer
.. ============================================================================

======================
Ordos-EQ Specification
======================

1. Design
=========

Ordos-EQ is the fractionally spaced 8-VSB decision-feedback equalizer of a
single-channel ATSC 1.0 demodulator. It takes two T/2 samples per symbol from
timing recovery, filters them with a 256-tap feedforward equalizer (FFE) by
overlap-save with 512-point real transforms, removes the remaining post-cursor
interference with a 24-tap symbol-spaced decision-feedback equalizer (DFE),
slices every symbol to one of eight levels and passes soft symbols and
decisions to the trellis decoder. Both equalizers adapt by LMS. The FFE adapts
once per block in the frequency domain, the DFE once per symbol.

The macro ``ordos_eq`` runs on one core clock of 139.91 MHz (7.147 ns), which is
13 times the symbol rate. One block is 128 symbols, 256 T/2 samples, 128 input
beats and one period of 1,664 cycles. A 256-point complex transform engine does
all five transforms of a block at one sample per cycle. The arithmetic in this
document is exact: the reference model ``model/ordos_eq_model.py`` implements
it, and the RTL must match the model bit for bit at every port.

2. Data Flow
============

Each period runs five passes through the engine, listed below in their order
within the period. Block j is the output block of the period.

====  ======================================  ======================  ==================================
Pass  Engine input                            Direction               Result
====  ======================================  ======================  ==================================
T2    V = X W of block j                      inverse                 FFE output y of block j
T5    constrained gradient g of block j-1     forward                 G, then the coefficient update
T3    DFE errors of block j                   forward                 error spectrum E
T1    input window of blocks j and j+1        forward                 X and Q of block j+1 (real split)
T4    E(k) Q[k] of block j                    inverse                 gradient g of block j
====  ======================================  ======================  ==================================

The DFE reads the FFE outputs of block j as a burst of 128 symbols, one per
cycle, and returns one error per symbol to T3. The gradient of block j is
transformed by T4 in period j, constrained and transformed by T5 in period
j + 1, and written into the coefficients in that period, so T2 of block j + 2
is the first pass to use it. No gradient is applied later than that.

The window of output block j holds input blocks j - 1 and j (512 T/2 samples).
The FFE output of symbol s of block j is taken at window sample 256 + 2s, which
is input symbol 128 (j - 1) + 64 + s with the reset coefficients. The cursor
delay of the block is therefore 64 symbols, and every mark on the output stream
is the mark of that input symbol.

The cycle of every pass, memory access and burst is given in the Ordos-EQ
Block Schedule.

3. Word Formats
===============

Every complex word holds the imaginary part in the upper half and the real part
in the lower half. The formats are listed below.

=========================  ======  ===============================================================
Word                       Width   Content
=========================  ======  ===============================================================
Input beat (s_axis_tdata)  24      [11:0] earlier T/2 sample, [23:12] later sample, 12-bit signed
Window word (u_win)        32      [15:0] earlier sample, [31:16] later sample, sign-extended
Spectrum word X, G         32      word k: bin k for k = 1..255, word 0: bin 0 (re), bin 256 (im)
Gradient form Q (u_spec)   32      word k: Q[k] for k = 0..255
Error word E (u_buf)       32      word k: E[k] for k = 1..127, word 0: E0 (re), E128 (im)
Coefficient word (u_coef)  48      [21:0] re, [43:22] im, [47:44] zero; word 0: W0 (re), W256 (im)
FFE output y               12      signed, 128 LSB per level
Symbol (m_axis_tdata)      16      [11:0] soft symbol z12, [14:12] decision index, [15] training
=========================  ======  ===============================================================

Coefficients are 22-bit signed with W_FRAC = 18 fractional bits, so 1.0 is
2^18 and the range is -8 to +8. The DFE coefficient c_i is 16-bit with 14
fractional bits, the upper 16 bits of a 24-bit accumulator.

4. Arithmetic
=============

4.1 Rounding and saturation
---------------------------

All values are two's complement integers. Every shift that drops bits rounds
half up, and a result narrowed to a width saturates:

* rshr(v, s) = floor((v + 2^(s-1)) / 2^s) for s > 0, and v for s = 0.
* satN(v) clamps v to the range -2^(N-1) to 2^(N-1) - 1.

A complex multiply by a coefficient with scale 2^S forms
re = a_re c_re - a_im c_im and im = a_re c_im + a_im c_re at full precision,
then applies one rshr(., S) and one saturation to the result width. It always
uses four real products.

Twiddle coefficients are 16-bit with scale 2^14. For the angle
theta = -2 pi e / N of W_N^e they are c_re = floor(16384 cos(theta) + 0.5) and
c_im = floor(16384 sin(theta) + 0.5).

4.2 Constants
-------------

The constants below are localparams of ``rtl/ordos_eq_pkg.sv``. The model reads
them from the package, so the two cannot differ.

======================  ======  ================================================
Constant                Value   Use
======================  ======  ================================================
T1_IN_SHIFT             3       T1 input gain 2^3
T1_SCALE                0xFF    T1 halves every stage
T2_SCALE                0xE0    T2 halves stages 6 to 8
Y_SHIFT                 0       FFE output shift after T2
T3_IN_SHIFT             3       T3 input gain 2^3
T3_SCALE                0x07    T3 halves stages 1 to 3
P_SHIFT                 9       gradient product shift
T4_SCALE                0x7F    T4 halves stages 1 to 7
T5_SCALE                0x00    T5 halves no stage
UPDATE_F                24      precision of the coefficient update sum
W_FRAC                  18      coefficient fraction bits
DFE_GAIN_SHIFT          8       DFE update gain 2^8
DFE_UPDATE_LAG          6       DFE coefficient lag in symbols
MSE_SHIFT               4       MSE register shift
LOCK_COUNT              4       blocks to set or clear lock
======================  ======  ================================================

5. Transform Engine
===================

The engine computes a 256-point complex radix-2^4 decimation in frequency with
natural order in and bit-reversed order out. Every stage boundary carries 16-bit
real and imaginary parts. In index space, with A[i] the input (i = 0..255), each
stage s = 1..8 with h = 256 >> s does, for every i with (i mod 2h) < h::

   a = A[i], b = A[i + h]
   A[i]     = bf(a + b)
   A[i + h] = bf(a - b)

where bf(v) = sat16(rshr(v, 1)) when bit s - 1 of the pass's scale mask is 1,
and sat16(v) otherwise. The sum and difference are exact 17-bit values. Note that
the halved case needs the saturation too, because 32767 - (-32768) halves to
32768.

After stage s every A[i] is multiplied by the rotation R_s(i), a complex multiply
with scale 2^14 and 16-bit saturation, where i7..i0 are the bits of i. The
rotations are listed below.

=============  ===========================================================
After stage    Rotation
=============  ===========================================================
1              W4^(i7 i6)
2              W16^((2 i5 + i4)(i7 + 2 i6))
3              W4^(i5 i4)
4              W256^((i mod 16) bitrev4(i >> 4))
5              W4^(i3 i2)
6              W16^((2 i1 + i0)(i3 + 2 i2))
7              W4^(i1 i0)
8              none
=============  ===========================================================

A rotation with exponent 0 leaves the value unchanged, which equals the
multiply by 16384 + j0. After stage 8, output position r holds bin
k = bitrev8(r). The forward pass gives sum x[n] W256^(nk) times 2^-b, where b is
the number of scale bits set. The inverse pass swaps the real and imaginary parts
of every input sample and of every output sample, which gives
sum X[k] W256^(-nk) times 2^-b. The scale mask and the direction travel with the
samples of their pass.

6. Real Split and Gradient Form
===============================

6.1 Spectrum of a real sequence
-------------------------------

A forward pass of z[n] = x[2n] + j x[2n+1] gives Z. The split forms the bins
X[k] of the 512-point transform of x from the pair Z[k], Z[256-k] with the
16-bit coefficient W512^k (scale 2^14). For k = 1..128::

   A = Z[k] + conj(Z[256-k])            (17-bit)
   B = Z[k] - conj(Z[256-k])            (17-bit)
   C = W512^k B                         (full precision, no rounding)
   X[k].re     = sat16(rshr(A.re 2^14 + C.im, 15))
   X[k].im     = sat16(rshr(A.im 2^14 - C.re, 15))
   X[256-k].re = sat16(rshr(A.re 2^14 - C.im, 15))
   X[256-k].im = sat16(rshr(-A.im 2^14 - C.re, 15))

Bin 128 pairs with itself and uses only the first two lines. Bin 0 and bin 256
are real: X0 = sat16(Z0.re + Z0.im) and X256 = sat16(Z0.re - Z0.im), packed
into word 0 with X256 in the imaginary half.

6.2 Gradient form
-----------------

After T1 the split also forms Q from the rounded X, so that T4 reads one word of
each memory per bin. For k = 1..128::

   A2 = conj(X[k]) + X[256-k]
   B2 = conj(X[k]) - X[256-k]
   D  = W512^(-k) B2                    (full precision)
   Q[k].re     = sat16(rshr(A2.re 2^14 - D.im, 15))
   Q[k].im     = sat16(rshr(A2.im 2^14 + D.re, 15))
   Q[256-k].re = sat16(rshr(A2.re 2^14 + D.im, 15))
   Q[256-k].im = sat16(rshr(-A2.im 2^14 + D.re, 15))

Bin 0 is Q0.re = rshr(X0 + X256, 1) and Q0.im = rshr(X0 - X256, 1).
Mathematically Q[k] = (conj(X[k]) + conj(X[k+256])) / 2 +
j W512^(-k) (conj(X[k]) - conj(X[k+256])) / 2, which turns the product with
the error spectrum into the packed transform of the real gradient.

After T5 the formulas of 6.1 give G in the same word format as X.

7. Passes and Scaling
=====================

7.1 Pass inputs and kept outputs
--------------------------------

The input and the kept output of every pass are listed below. Positions are
engine output positions r.

====  ========================================================  ======  ===============================================
Pass  Input, n = 0..255                                         Scale   Kept output
====  ========================================================  ======  ===============================================
T1    (x[2n] + j x[2n+1]) 2^3 over the 512-sample window        0xFF    all, to the split (X and Q)
T2    V[k], k = 0..255                                          0xE0    r odd: y[s] = sat12(rshr(re, 0)), s = bitrev8(r) - 128
T3    0 for n < 128, sat16(e[n-128] 2^3) for n >= 128 (real)    0x07    r even and r = 1: E[bitrev8(r)], k <= 128, real parts for k = 0 and 128
T4    P[k], k = 0..255                                          0x7F    r even: g[bitrev8(r)], complex, n < 128
T5    g[n] for n < 128, 0 for n >= 128                          0x00    all, to the split (G)
====  ========================================================  ======  ===============================================

Zeroing T4's outputs 128 to 255 keeps only the gradient taps 0 to 255 of the
512-tap circular correlation. This is the causal constraint of the FFE.

7.2 Scale of each result
------------------------

With the constants of section 4.2, the passes give the values below, where
DFT512 is the unscaled 512-point transform, x and e are in 12-bit sample units
and c_i is the correlation sum over the block,
c_i = sum over s of e[s] x[256 + 2s - i] for i = 0..255.

=========  ====================================  ===================================================
Result     Value                                 Range
=========  ====================================  ===================================================
X          DFT512(x) / 32                        a full-scale DC input gives X0 = 32,752, which fits
y          the FFE output, 1 LSB = 1 input LSB   with the reset coefficients, x delayed by 128
                                                 samples within 4 LSB (T1, the split and T2 each
                                                 round)
E          DFT512(e on even samples)             peak 6,600 in the training blocks of section 15
P          E Q / 2^9                             peak 8,100
g          (c_2n + j c_2n+1) 2^-13               peak 2,400
G          DFT512 of the 256 taps of g           peak 27,200 in the first update, 12,000 after
=========  ====================================  ===================================================

T1 halves every stage, so a full-scale 12-bit DC input fills X0 without
saturation. T2 keeps full precision in its first five stages and halves the last
three, which returns the output in input units. T3 halves only its first three
stages because converged errors are small (about 40 LSB RMS at 25 dB SNR), and
gives E at the gain of the unscaled transform. T4 and P_SHIFT together set the
gradient gain, and T5 has no scaling because a halving stage would add a round
half up bias to every bin of G, which the coefficient update would accumulate.

8. Spectral Products and Coefficient Update
===========================================

8.1 Filter product
------------------

For k = 1..255 the filter product is V[k] = X[k] W[k], a complex multiply with
rshr(., 18) and sat16. Bin 0 enters T2 as the real value
V0 = sat16(rshr(X0 W0 + X256 W256, 19)) with V0.im = 0. This is the mean of the
two real bins 0 and 256, because the inverse pass takes 2 Re of its output.

8.2 Gradient product
--------------------

For k = 0..255 the gradient product is P[k] = E(k) Q[k], a complex multiply with
rshr(., P_SHIFT) and sat16, where E(k) = E[k] for 1 <= k <= 127,
conj(E[256-k]) for 129 <= k <= 255, and the real E0 and E128 for k = 0 and 128.

8.3 Update with leak
--------------------

After T5's split, every word k of the coefficients is updated, word 0 in its two
halves separately (W0 with G0, W256 with G256)::

   W_new = sat22(W + rshr(G 2^(F - m) - W 2^(F - p), F))

with F = UPDATE_F = 24, m the FFE step shift and p the leak shift. The two terms
are summed at full precision and rounded once. A leak field p = 0 removes the
leak term, and m or p above 24 act as 24.

The update is written only in periods 2 and later after a core reset, and only
when the period's ffe_adapt is 1. The leak is then applied with the update. A
period without an update leaves every coefficient unchanged.

8.4 Reset coefficients
----------------------

After a core reset the coefficients hold a single tap of 1.0 at T/2 delay 128,
W[k] = 2^18 e^(-j pi k / 2). The words are (2^18, 0), (0, -2^18), (-2^18, 0) and
(0, 2^18) for k mod 4 = 0, 1, 2, 3, and word 0 is (2^18, 2^18).

8.5 Effective step
------------------

With the scales of section 7.2, one update changes tap i of the FFE (in units
of 1.0) by c_i 2^-(31 + m). For a mean symbol power of 21 levels squared at 128
LSB per level, m = 0 gives a change of about 2 % of the distance to the optimum
per block for an average spectral mode. Each step of m halves it.

9. Decision-Feedback Equalizer
==============================

9.1 Feedback filter and slicer
------------------------------

The DFE processes one symbol per cycle. The feedback terms of N = FEEDBACK_TAPS
taps are kept in transposed form. With d the fed-back level of the previous
symbol (odd, -7 to 7), every tap forms t_i = c_i d (19 bits) from registered
multiples of c_i, and for each symbol::

   z   = y 2^7 + t_1 + S_2                          (27-bit, exact)
   S_i = S_(i+1) + t_i   for i = 2..N, S_(N+1) = 0  (26-bit, no saturation)

The slicer gives idx = clamp(floor(z / 2^15) + 4, 0, 7), and the level is
2 idx - 7. On a training symbol the fed-back index is the reference, otherwise
the slicer's. The soft symbol is z12 = sat12(rshr(z, 7)) and the error is
e = sat12((2 idx_fb - 7) 128 - z12). The symbol word carries the fed-back index.

9.2 Update
----------

For every symbol s whose DFE flag is set (section 11), every tap is updated::

   c_acc_i = sat24(c_acc_i + rshr(e 2^DFE_GAIN_SHIFT (2 idx(s-i) - 7), m_b))

where idx(s-i) is the fed-back index i symbols earlier in the stream (possibly
in an earlier burst) and m_b is the DFE step shift. The coefficient is
c_i = floor(c_acc_i / 2^8).

The terms formed for symbol s use coefficients that include the updates of
symbols up to s - DFE_UPDATE_LAG of the same burst and every update of earlier
bursts. Partial sums, the decision history and the training counters advance
only with symbols, so symbol 0 of a burst follows symbol 127 of the previous
burst as if no gap lay between them.

One DFE update changes c_i / 2^14 by (e / 128) d 2^-(7 + m_b), so the default
m_b = 5 gives 2^-12 per symbol, a time constant of about 200 symbols.

9.3 Decision loop
-----------------

The loop closes in one cycle. The loop operand B = y 2^7 + S_3 + t_2 of the
next symbol is formed one cycle ahead, with t_2 from the newest decision. For
each of the eight values that the previous decision can take, a candidate
z_k = B + t_1(k) is added and sliced from registers only (``dfe_slicer``), and
the newest decision then selects the candidate's index, its term code and its
kept bits of z. What remains in the loop is that select and the training
select.

The candidate adders, the partial-sum adders S_i and the loop operand's adder
are Kogge-Stone prefix adders whose prefix levels are kept as nets
(``prefix_adder``). Logic mapping otherwise recovered area by folding the
carry trees into ripple chains: before the change the path from the loop
operand to the decision copies crossed about 30 gates and missed the slow
corner by 0.46 ns on the routed layout. The loop operand is held in four
register copies, each feeding two candidates, and the decision in one index
copy for the select and in code copies of ``DFE_TAPS_PER_COPY`` taps each.

9.4 Reset state
---------------

After a core reset every c_acc_i and S_i is 0, the decision history holds index
0 (level -7), the training counters are idle and the MSE sum is 0.

10. Training
============

10.1 References
---------------

Each symbol carries the marks of its input symbol (section 2). A segment-sync
mark starts the four-symbol pattern +5, -5, -5, +5 (indices 6, 1, 1, 6). A
field-sync mark starts the field sync segment, whose positions fp = 0..831 are
counted from the mark, and also starts the segment-sync pattern. The class of a
symbol is taken in the order below, first match.

=====================================  =========  ============================
Condition                              Class      Reference index
=====================================  =========  ============================
Within 4 symbols of a segment mark     training   6, 1, 1, 6
4 <= fp <= 514                         training   PN[fp - 4] ? 6 : 1
515 <= fp <= 831                       no-adapt   none
otherwise                              data       none
=====================================  =========  ============================

The counters persist across bursts and restart at every mark.

10.2 PN511 bit order
--------------------

The sequence comes from a 9-bit register r[8:0] loaded with 9'b010000000 at
every field mark. Each symbol takes PN = r[0], then the register shifts right
with r[8] = r[7] ^ r[6] ^ r[4] ^ r[3] ^ r[1] ^ r[0], which is the polynomial
x^9 + x^7 + x^6 + x^4 + x^3 + x + 1. The first 64 bits are::

   0000000101111111110010101010111001100110100010001001111000011101

and the period is 511. Bit PN[fp - 4] belongs to position fp even where a
segment mark overrides the reference.

11. Step Sizes and Adaptation Control
=====================================

The controls below reach the data path through shadow registers that load at
cycle 0 of each period. A value that the core receives during period j applies
from period j + 1, so one block's update is never split between two values.

==============  ===========  ==========  ============================================
Register field  Name         Default     Effect
==============  ===========  ==========  ============================================
CONTROL[0]      ffe_adapt    1           FFE errors to T3 and the coefficient update
CONTROL[1]      dfe_adapt    1           DFE coefficient updates
CONTROL[2]      dd_adapt     1           adaptation on data symbols
FFE_STEP[4:0]   m            0           FFE step 2^-m (section 8.5)
FFE_STEP[12:8]  p            12          FFE leak 2^-p per block, 0 = no leak
DFE_STEP[3:0]   m_b          5           DFE step (section 9.2)
LOCK_THRESHOLD  threshold    215         MSE register value for lock
==============  ===========  ==========  ============================================

Per symbol, the DFE flag is dfe_adapt on a training symbol, and dd_adapt and
dfe_adapt on a data symbol. The FFE flag follows the same rule with ffe_adapt.
No-adapt symbols have both flags 0. The FFE error sent to T3 is e when the FFE
flag is set and 0 otherwise.

Until the core has received the first register bundle after a core reset
(regs_valid = 0), the shadows take the defaults with ffe_adapt, dfe_adapt and
dd_adapt all 0. The period's shadows govern its whole DFE burst, its FFE errors
and its coefficient update.

12. MSE and Lock
================

For every output block the DFE sums e^2 over all 128 symbols, whatever their
class, into an unsigned 31-bit value S. The MSE register value is
min(floor(S / 2^(7 + MSE_SHIFT)), 32767), the block mean of e^2 divided by 16.
The mean symbol power is 21 levels squared at 128 LSB per level, so the value is
21,504 10^(SNR/10), and the default threshold 215 corresponds to an error power
20 dB below the signal.

Lock is set after LOCK_COUNT consecutive blocks with MSE below the threshold and
cleared after LOCK_COUNT consecutive blocks at or above it, counting valid output
blocks only. The MSE and lock of a block reach the ring together.

13. Start-up and Resets
=======================

13.1 Core reset
---------------

A core reset clears the schedule, the input block count and the data path. After
release the sequencer writes the reset coefficients of section 8.4 before the
first period. Beats are counted from the first one accepted after release, which
starts block 0. Periods are counted as they start, so a dropped period is not
counted. The periods behave as listed below.

========  =================================================================
Period    Behaviour
========  =================================================================
0         T2 result discarded, no DFE burst, no output, T3 input all zero,
          T1 of blocks 0 and 1
1         first valid output block, DFE adapts from its reset state, no
          coefficient update
2 on      coefficient update from the gradient of the previous block
========  =================================================================

Every period's adaptation is also gated by regs_valid and the CONTROL bits
(section 11). The cycle of the first valid symbol after the first accepted beat
is given in the Ordos-EQ Block Schedule. No data path state depends on memory
contents from before the reset, so a gate-level run that starts from random
memories gives the same output.

13.2 Ring reset
---------------

A ring reset alone does not disturb the data path. The registers return to
their defaults, which the core receives through the first bundle transfer after
the release and uses from the next period. Until then the core keeps the last
word sent.

13.3 Both resets
----------------

With both resets, the core runs without adaptation until the ring has been
released and its first bundle has arrived, because regs_valid stays 0 until
then. The block schedule and the outputs are otherwise as in 13.1.

The behaviour of every port during and after each reset, and the minimum reset
lengths, are given in the Ordos-EQ Interface.

14. Block Schedule
==================

The cycle-exact period, the memory maps, the anchoring of each period to the
input beats, the tolerated beat timing and the beat error flag are specified
in the Ordos-EQ Block Schedule.

15. Convergence
===============

15.1 Tuning channel
-------------------

The constants were chosen on a synthetic channel with a main path of 1.0 and
echoes of 0.1 at 2 symbols before it, 0.5 at 3 symbols, -0.2 at 9.5 symbols and
0.1 at 40 symbols after it, raised-cosine pulses (roll-off 0.1152) at T/2 over
64 symbols on each side of the main path, and white noise 25 dB below the mean
symbol power. The test vectors use the same echoes over 32 symbols on each
side. The stream has 8-VSB data,
segment syncs every 832 symbols and one field sync segment with PN511 at the
start of the first valid output block, with every register at its default.

15.2 Figure
-----------

The table below lists rows of the output of ``python3 -m model.run_convergence
--seed 1 --blocks 64``, which takes the feedback tap count (24) from the top
level's ``FEEDBACK_TAPS``.
MSE is the register value and its level relative to the signal, and errors are
wrong decisions on non-training symbols against the transmitted levels. Blocks 1
to 4 train on the field sync, blocks 5 to 7 hold its no-adapt part, and
decision-directed adaptation runs from block 7.

=====  =======  =======  ======
Block  MSE      MSE dB   Errors
=====  =======  =======  ======
1      5189     -6.2     0
2      1653     -11.1    0
3      742      -14.6    0
4      484      -16.5    0
5      317      -18.3    29
7      342      -18.0    23
9      318      -18.3    26
12     405      -17.2    22
16     343      -18.0    24
20     438      -16.9    36
24     291      -18.7    11
28     255      -19.2    11
32     305      -18.5    11
36     198      -20.3    0
40     259      -19.2    7
44     263      -19.1    7
48     278      -18.9    6
52     205      -20.2    6
56     173      -20.9    3
60     155      -21.4    4
63     106      -23.1    0
=====  =======  =======  ======

Lock is set at block 52. Over blocks 33 to 63 the symbol error rate is 5.3e-2
(208 of 3,948 symbols). No intermediate saturates in this run. In the test
vectors, G saturates in 1 to 4 values of the first coefficient update after a
start-up, when the error of the first training block is at its largest. The
run ``dc_nyquist`` also drives full-scale square waves and full-scale DC with
a small ripple, which saturate the stage-4 twiddle rotator of the filter pass
and the W16 rotator of the error transform on both sides, besides engine
stages, the FFE output and the gradient product. The generator stops unless
both rotators saturate high and low.

15.3 Rounding bias and leak
---------------------------

Round half up in the update adds a mean of 2^-(m+1) LSB per block to every
bin when p = 0 and m > 0. A bias common to all bins is not a causal response,
so it grows in taps 256 to 511, which no gradient corrects. With a leak p the
fraction of the sum has a granularity of 2^-p, so the bias drops to 2^-(p+1)
LSB while the leak removes 2^-p of each tap per block, and the bias can add no
more than half an LSB to any bin. The growth was measured with
``python3 -m model.leak_study --blocks 6000 --step M --leak P`` (seed 7) on the
tuning channel, and the decay with ``--preload 0.01``, which adds taps of
+0.01, -0.01 and +0.01 at T/2 positions 300, 400 and 480 before the first block.
The figures after 6,000 blocks are listed below.

====  ====  =======  =====================  ================================
m     p     Preload  Largest tap 256..511   Trend
====  ====  =======  =====================  ================================
2     0     none     1.9e-3                 grows 3.1e-7 per block
2     16    none     3.0e-4                 grows, slower
2     12    none     2.4e-5                 bounded from block 4,000
0     0     none     1.1e-4                 grows slowly (no rounding at
                                            m = 0)
0     12    none     1.7e-4                 bounded from block 3,000
0     0     0.01     1.0e-2                 no decay
0     16    0.01     9.6e-3                 decays, 0.96 after 6,000 blocks
0     12    0.01     2.4e-3                 decays, 0.24 after 6,000 blocks
====  ====  =======  =====================  ================================

For p = 12 the decay factor matches (1 - 2^-12)^6000 = 0.23. For p = 16 the
taps decay more slowly than (1 - 2^-16)^6000 = 0.91, and the cause was not
studied.

The default leak is p = 12, a time constant of 4,096 blocks
(49 ms). It also removes the out-of-band freedom of the T/2 FFE, so the centre
tap settles towards the minimum-norm solution, and the MSE register at block
6,000 fell from 56 (p = 0) to 41 (p = 12) at m = 0. The leak's own bias on the
in-band taps is estimated at about 1 % of each tap at the default step, from a
leak of 2^-12 against the 2 % per block of section 8.5.

16. Reference Model and Vectors
===============================

16.1 Model
----------

The model in ``model/`` implements sections 4 to 13 with integer arithmetic and
takes its cycle timing from the block schedule's own model
(``model/schedule.py``). Its files are listed below.

=========================  ==========================================================
File                       Content
=========================  ==========================================================
``ordos_eq_model.py``      arithmetic, transform, split, products, update, passes,
                           DFE, training, lock, one period at a time
``timeline.py``            beats, resets, ring packets, register copies and the cycle
                           of every output symbol and register read
``channel.py``             synthetic 8-VSB stream, multipath channel and noise
``selftest.py``            self-checks (``python3 -m model.selftest``)
``run_convergence.py``     section 15.2
``leak_study.py``          section 15.3
=========================  ==========================================================

16.2 Self-checks
----------------

``python3 -m model.selftest`` compares every pass with a direct floating-point
computation and exits non-zero on any failure. Each check is shown to fail on a
planted error in the same run. The checks and their tolerances are listed below,
each about twice the worst error seen on random inputs of a quarter of full
scale.

=============================================  =================  =====================================
Check                                          Tolerance          Planted error that makes it fail
=============================================  =================  =====================================
T1 and split against the 512-point DFT         6 LSB              stage-4 twiddle sign
Split against numpy's real FFT                 6 LSB              stage-4 twiddle sign
DC and Nyquist-rate windows, bins 0 and 256    1 LSB              bins 0 and 256 swapped
DC and Nyquist-rate windows, filter output     1 LSB              bin 0 without its special case
Q against its definition from X                3 LSB              split twiddle conjugated
T2 against direct convolution                  6 LSB              bin 0 without its special case
T3 against the 512-point DFT                   1 % of peak        stage-4 twiddle sign
T3, product and T4 against the correlation     3 % (norm)         gradient product conjugated
T5 and split against the 512-point DFT         3 % of peak        split twiddle conjugated
Constrained gradient, taps 256 to 511 zero     0.5 % of peak      constraint removed
Gradient of block j applied to block j+2       exact              gradient applied a period late
=============================================  =================  =====================================

16.3 Test vectors
-----------------

``tests/cases/generate.py`` writes the stimulus and expected results of every
testbench run from fixed seeds. Every run holds its beats with their cycle gaps,
its reset and ring events in core cycles, and every expected output symbol with
its cycle. Register changes, ring releases and register reads are placed at
least 150 cycles away from a period start, so the crossing delays never decide
which period a value applies to, and the generator stops with an error if one
could. The exception is the twenty timed writes of ``register_changes``, whose
core copy lands on each clk edge from six before to three after a shadow load,
each at a crossing latency in the lower and in the upper half of its spread.
The model places each copy by the crossing rule of the Ordos-EQ Interface and
decides the period, the generator checks that each decision changes the
output, and the testbench stops if it runs these vectors at another ring
offset or clk period than they were written for.

17. Ports and Registers
=======================

The ports, the sample and symbol streams, the register ring, the register map,
the clock crossings, the reset behaviour and the outcome of every collision are
specified in the Ordos-EQ Interface.

18. Size, Floorplan and Clocking
================================

18.1 Size
---------

The feedback tap count ``FEEDBACK_TAPS`` is the block's size parameter. The
first full synthesis gave 93,946 cells without ABC's buffers at 32 taps, with
the DFE at 37,689, the transform engine at 26,281, the spectral unit at 15,345
and the split unit at 11,535 cells. The kit has no full-adder cell, so every
adder bit and every partial product costs several cells, and the three general
complex multipliers alone hold about 25,000. The count nearest the planned
32,000 cells within the allowed range is reached at 24 taps, which gave 86,001
cells (flow run 4). The planned size of the block is therefore corrected to
about 86,000 synthesized cells. Nothing was cut or added to approach the old
figure.

The prefix adders of the decision loop (section 9.3) added about 8,100 cells
to the DFE. The frozen netlist (RTL of commit 2e92faa) synthesizes to 95,116
cells without ABC's buffers and ties: the DFE holds 38,634, the transform
engine 26,459, the spectral unit 15,345 and the split unit 11,560. The
specification's size limit is 190,000 cells, twice the corrected plan of about
95,000 synthesized cells.

18.2 Outline
------------

The core is a 2:1 rectangle with its long side south. Its area is the
synthesized standard-cell area plus the macro area, divided by the starting
utilization of 53%, as OpenROAD's floorplan counts it. For flow run 4 this is
(1,126,632 + 367,072) um2 / 0.53 = 2,818,309 um2, which gives a core of
2,388.48 by 1,194.48 um on the row and track grid and a die of 2,419.20 by
1,209.60 um. For the frozen netlist it is (1,245,883 + 367,072) um2 / 0.53 =
3,043,311 um2, which gives a core of 2,479.20 by 1,239.84 um (3,073,811 um2,
52.5% starting utilization) and a die of 2,509.92 by 1,254.96 um
(3,149,849 um2). The README states the same outline.

18.3 Macros and regions
-----------------------

The SRAMs are placed along the data flow. The window memory, the longer
delay memory of the transform engine and the coefficient memory form the north
row, west to east, all in R0 so that their pins face the logic below them. The
reorder buffer, the spectrum memory and the shorter delay memory ``u_dly64``
form the south row in MX, their pins facing north, with the buffer starting at
x = 480 um so that the stream pins, the input port and the DFE's output
registers lie west of it. The engine's first stage stays at ``u_dly128``'s
pins and its second stage at ``u_dly64``'s, joined by two register stages
across the core, and every macro's pins face open logic. Every macro has a
10 um halo, no macro stands within 80 um of another macro's pin edge, and no
two pin edges face one channel. The south row's gaps are two halos wide (less
the 5 nm of the manufacturing grid), so they hold no rows.

``u_dly64`` was first placed under ``u_dly128``, 80 um below its pin edge.
That made a channel open only at its two ends, which only ``u_dly128``'s pins
faced. The first pass of the frozen netlist (run 11) let the placer fill it
with the partial sums of DFE taps 19 and 20, whose nets then ran round
``u_dly64`` and missed setup by 1.988 ns. Run 12 kept the channel for
``u_dly128``'s own read-data and write-data registers, with a soft blockage
over the rest, but their nets to the first engine stage could not leave the
channel, and global routing overflowed 836 times over the two macros. The
delay line's data flow needs the first engine stage at ``u_dly128``'s pins,
so ``u_dly64`` moved to the south row. Should a future plan make such a
channel again, the flow puts a soft blockage over it, and the floorplan check
fails if a cell of any other unit lies in it.

Every SRAM's read data is registered at once, so each read-data register is
placed by script in the rows in front of its macro's pins, as near to its own
pin as the rows allow, and is fixed through global placement. ``u_dly128``'s
write-data registers are placed the same way.

The DFE's decision loop (the decision copies, the loop-operand copies, the
partial-sum chain, the tap multiples and tap history, the slicer, and every
gate in front of those registers) holds about 19,500 cells and 232,000 um2.
Global placement keeps it in a region in the south-west of the core, sized
for 60% density and twice as wide as high, from the core's west edge and on
top of ``u_buf``'s halo. The filter output arrives there from the reorder
buffer and the symbols leave by the ``m_axis`` pins below it. The region
guides the wire-length placement only: the timing-driven placement that
follows starts from its result without it, so that repair and clock buffers
may stand anywhere.

18.4 Pins and power
-------------------

The pin plan and supply grid are given in the Ordos-EQ Integration Notes. The
grid uses Metal1 rails, horizontal Metal5 straps, upright TopMetal1 straps that
are the block's supply pins, and Metal5 stripes across every SRAM.

18.5 Clocking
-------------

``clk`` and ``ring_clk`` each have their own tree. The core tree is built with
the kit's fanout limit of 8 on every buffer. Each SRAM is clocked no later than
its read-data registers, so the macro's clock-to-output is not shortened by
skew. The clock gates are ``sg13g2_slgcp_1`` cells behind the ``clock_gate``
wrapper, with their scan enable on ``scan_en``.

The decision copies, which close the loop, are planned on one local branch
of the core tree, so that the loop's captures move together. The loop's 230
launching and capturing registers lie under five clock gates of the DFE, and
the tree builder balances each gate's subtree, so the gates hang on four
leaf nets of the core tree rather than one. With the loop placed in its
region, their clock arrivals spread over 0.200 ns at the slow corner, 0.125 ns
typical and 0.118 ns fast (run 13), against 0.222 ns slow in run 11. The
decision-loop check reports this spread at every corner. The tree stage
splits any clock net whose loads exceed the kit's fanout limit of 8 and stops
if one is left.

The engine's clock gate is clocked about 2.9 ns before the sequencer's
counters, and the delay memories 0.7 ns before them. In release 1.0 the
gate's enable and the memories' enables come from the sequencer's decoded
``step`` over one net. In release 1.1 (ECO 1) the sequencer decodes the step
of the next cycle from the same counters, and a register beside the gate and
one beside each delay memory, clocked with the counters, drive them. Each
register equals ``step`` in every cycle, so the schedule does not change.

19. Compact Derivative
======================

Release 2.0, ``ordos_eq_compact``, is the block of release 1.1 built again
through the whole flow for a smaller slot on the next chip. Its logic is the
frozen RTL with the registered step enable of ECO 1 (section 18.5) at 24
feedback taps. Ports, pin order and sides, clocks, modes, port budgets,
corners, layers, grid rules, the IR limit and the testbench are those of 1.x.
The workload may draw at most 102.0 mW at the typical corner, as release 1.2
does, and setup at the slow corner keeps at least 0.025 ns and hold at least
0.04 ns. The derivative's flow runs each 1.x stage script with its own
settings and its own floorplan, pin, macro, register, region and tree
scripts, which stand beside those of 1.x, so the 1.x releases rebuild
unchanged.

19.1 Slot and core
------------------

The slot is a die of 2,351.52 by 1,175.58 um (2,764,400 um2), long side south,
with the same neighbours on the south edge as 1.x. With the 1.x margins of
15.36 um east and west and 7.56 um north and south it holds a core of
2,320.80 by 1,160.46 um, which is exactly 4,835 sites of 0.48 um by 307 rows
of 3.78 um (2,693,196 um2). The die is 2.0003 to 1, since the 1.x rule of
four-row blocks for an exact 2:1 die would give 2,359.20 by 1,179.36 um
(2,782,346 um2) at 77 blocks, which is over the slot. The figures of the
floorplan stage are listed below.

=================================  ==============  ==============
Figure                             Release 1.x     Derivative
=================================  ==============  ==============
Die (um)                           2,509.92 x      2,351.52 x
                                   1,254.96        1,175.58
Core (um)                          2,479.20 x      2,320.80 x
                                   1,239.84        1,160.46
Synthesized cells (um2)            1,245,883       1,246,426
Macros (um2)                       367,072         367,072
Starting utilization               52.5%           59.9%
Sites in rows outside the halos    1,461,117       1,251,762
=================================  ==============  ==============

The synthesized area is 543 um2 over 1.x's because of the step registers
of ECO 1. Release 1.x ended with 1,607,510 um2 of standard cells after scan,
tree, repair and hold cells (1,573,020 um2 in release 1.2), 60.6% of its
rows outside the macros and halos (2,651,050 um2). The derivative's rows hold
2,271,197 um2, so the same cells stand at a local density of 69.3 to 70.8%.

19.2 Macros
-----------

The north row of 1.x is 1,797.60 um of macros and still fits the core with
261.60 um on each side of ``u_dly128``. The south row needs 1,943.95 um with
its two 20 um gaps, so it is packed against the core's east edge, which puts
``u_buf`` at x = 392.21 um against 480 um in 1.x. The placement is listed
below, with the origin of each macro in die coordinates.

============  ================================  ===========  =============  ==============================================
Macro         Master                            Orientation  Origin (um)    Reason
============  ================================  ===========  =============  ==============================================
``u_win``     RM_IHPSG13_1P_256x32_c2_bm_bist   R0           15.36,         north-west corner, above the sequencer and the
                                                             1,049.24       input port, pins facing the logic below
``u_dly128``  RM_IHPSG13_1P_64x64_c2_bm_bist    R0           693.60,        centred between the window and coefficient
                                                             1,103.66       memories, engine stage 1 at its pins
``u_coef``    RM_IHPSG13_1P_256x48_c2_bm_bist   R0           1,739.68,      north-east corner, above the spectral unit
                                                             1,049.24
``u_buf``     RM_IHPSG13_2P_256x32_c2_bm_bist   MX           392.21, 7.56   east of the stream pins and registers, between
                                                                            the DFE and the split unit
``u_spec``    RM_IHPSG13_1P_256x32_c2_bm_bist   MX           1,115.04,      beside the buffer for the split, 20 um gap
                                                             7.56
``u_dly64``   RM_IHPSG13_1P_64x64_c2_bm_bist    MX           1,551.68,      against the core's east edge, engine stage 2
                                                             7.56           at its pins, 20 um gap
============  ================================  ===========  =============  ==============================================

Every macro keeps its 10 um halo, and no macro stands within 80 um of
another macro's pin edge. The rows of both macro rows lie about 900 um apart,
so no channel is open only at its ends and no soft blockage is needed.

19.3 Pins and stream registers
------------------------------

The south pins keep the neighbours' order, from ``s_axis_tdata[0]`` to
``rst_n``, but stand at a pitch of 3.84 um (eight Metal2 tracks) from
x = 48.00 um, so the last of the 48 pins, ``rst_n``, stands at 228.48 um,
153.7 um west of ``u_buf``'s halo at 382.21 um. At the 1.x pitch of 7.68 um
the pins would end at 408.96 um, under ``u_buf``, which blocks Metal1 to
Metal4. The west pins are those of 1.x, 38 at 7.56 um on Metal3, centred on the
free edge below ``u_win``'s halo, from y = 383.46 um (``ring_clk``) to
663.18 um (``scan_out[7]``).

The 46 registers on the stream pins (27 at the ``s_axis`` inputs and 19 at
the ``m_axis`` outputs) are placed by the floorplan stage in the six rows
above the pins west of ``u_buf``'s halo, each as near its own pin as the rows
allow, and are fixed through global placement like the read-data registers.
In 1.x, which left them to the placer, three input-port registers stood at
x = 515 to 524 um, east of where ``u_buf``'s halo now begins. The floorplan
check fails if a pin stands in front of a macro or its halo, or if a stream
register lies east of ``u_buf``'s halo.

19.4 Read-data registers and the decision loop region
-----------------------------------------------------

Every SRAM's read-data registers, and ``u_dly128``'s write-data registers, are
placed in the eight rows in front of their macro's pins, as in 1.x. The
decision loop's region starts at the core's west edge on top of ``u_buf``'s
halo (y = 154.53 um), twice as wide as high, and is sized for the loop's
cells (about 19,500 cells and 232,000 um2) at the derivative's placement
density of 70% instead of 60%, which gives about 813 by 407 um. The region
guides the wire-length placement only, as in 1.x.

19.5 Power grid
---------------

The grid is that of 1.x on the new core. It is listed below.

=============  ==========  ==========  ===========================================
Layer          Width (um)  Pitch (um)  Straps in the derivative
=============  ==========  ==========  ===========================================
Metal1 rails   0.44        3.78        one on every row edge
Metal5         2.20        37.80       horizontal, from 20.79 um above the core
TopMetal1      2.20        75.60       upright, 30 VDD (x = 90.96 to 2,283.36 um)
                                       and 31 VSS (x = 53.16 to 2,321.16 um)
Metal5 (SRAM)  2.20        16.00       across every SRAM, over its Metal4 pins
=============  ==========  ==========  ===========================================

The sign-off IR analysis feeds each TopMetal1 strap at two points, 2 um
inside each end (y = 8.93 and 1,166.24 um for VSS, 9.34 and 1,166.65 um for
VDD), which stand for the top's TopMetal2 lines along the south and north
edges.

19.6 Density by region
----------------------

Global placement runs at a target density of 0.70, against 0.62 in 1.x, and
the decision loop's region at 0.70, against 0.60. The expected densities are
listed below, from 1.x's final cell area placed in the derivative's rows.

======================================  ================  =======================  ===========
Region                                  Rows (um2)        Cells (um2)              Density
======================================  ================  =======================  ===========
Decision loop region                    about 331,000     about 232,000            about 70%
Rest of the core                        about 1,940,000   about 1,341,000          about 69%
Whole core outside the halos            2,271,197         1,573,020 to 1,607,510   69% to 71%
======================================  ================  =======================  ===========

Release 1.x used 55% of Metal2 and 59% of Metal3 at global routing at a local
density of about 60%. With 6% shorter wires in a core of 87.6% of the area,
about 59% and 63% are expected. The SRAMs block Metal1 to Metal4 over 13.6%
of the core, so every route across them uses Metal5, of which 1.x used 27%.

19.7 Clock tree
---------------

The core tree is built for power at the tree stage. Release 1.1's tree of
sg13g2_buf_16 upper levels and sg13g2_buf_8 leaves drew 29.37 mW, and
release 1.2 reached 17.36 mW only by resizing that tree in place, buffer by
buffer, keeping about 880 of its 2,469 buffers at size 8 or 16. Uniform sizes
resized in place on 1.1's placement miss the limits together: sizes 8 and 4
give 104.08 mW with 211 ps of clock-pin slew, sizes 4 and 2 give 97.08 mW
with 372 ps and -0.768 ns of setup. The derivative's tree is therefore built
with a size for each level, with the tree builder placing repeaters for the
weaker buffers. The levels are listed below.

=====================  =================  ==================================================
Level                  Cell               Rule
=====================  =================  ==================================================
Root                   sg13g2_buf_4       one at each clock port; the builder makes its
                                          balance buffers of the root's cell
Upper levels           sg13g2_buf_8       trunk, branches and repeaters every 100 um at most
Balance buffers        sg13g2_buf_4       inserted by the builder to balance branches
Loop branch            sg13g2_buf_8       one, in front of the loop's four clock gates
Long wires             resizer's choice   a repeater on every clock wire over 250 um
Leaves                 sg13g2_buf_4       clusters of at most 8 pins within 50 um
Leaves stepped down    sg13g2_buf_2       a leaf with no macro and no loop register, where
                                          every pin it drives stays within 0.14 ns at the
                                          worst corner on placement estimates
Upper levels stepped   sg13g2_buf_4       an upper buffer off the loop's branch, where every
                                          clock pin below it stays within 0.14 ns
Clock-pin slew         sg13g2_buf_4       1.x rule: a pin over 0.14 ns gets a buffer at its
                                          group's centroid (sg13g2_buf_16 for an SRAM)
=====================  =================  ==================================================

The first tree database (run 19) built the root and the balance buffers of
sg13g2_buf_16, stepped leaves within 0.12 ns and no upper level, and drew
4.5 mW over the budget below. Runs 20 and 21 set the cells and the guards of
this table (runs/compact.rst, sections 1.2 and 2), and run 21's tree and
gates read 14.56 mW on placement estimates.

The clock power expected from 1.1's replay (runs/power_recovery.rst,
section 2.1) is listed below.

========================================  ==============  ==============
Part                                      Release 1.1     Derivative
========================================  ==============  ==============
Upper levels (buf_16, now buf_8)          13.59 mW        about 8.65 mW
Leaves (buf_8, now buf_4 or buf_2)        11.86 mW        about 5.9 mW
Balance chains (buf_16, now buf_8)        3.45 mW         about 2.26 mW
Other tree buffers and clock gates        0.48 mW         about 0.45 mW
Clock tree with its gates                 29.37 mW        about 17.3 mW
========================================  ==============  ==============

The leaves count 4.36 mW saved at buf_4 and, by release 1.2's steps of 1,018
leaves to buf_2, about 1.6 mW more. The balance chains are taken halfway
between the replay's 3.448 mW at buf_16 and 1.062 mW at buf_4. With the rest
of release 1.2's power (83.7 mW outside the tree) the block is expected near
101.0 mW, and the tree may draw at most 18.3 mW with no margin, so it is
budgeted at 17.3 mW, which keeps about 1 mW under the limit as release 1.2
did (0.94 mW). The smaller core's shorter clock wires are not counted. Power
and clock-pin slew are read at every corner on the first tree database. If
that database misses the budget or the slew limit, a sizing stage of the
derivative's own flow after routing, like that of ECO 2, is the fallback.

The decision loop's registers are found as the decision loop check finds
them, from the decision copies back through gates to the next registers
(231 in release 1.1's logic). Of these, 229 hang under four clock gates of
the DFE (``u_gate_loop``, ``u_gate_prepare``, ``u_gate_coef`` and
``u_gate_history``). Two are on the free clock and stay where the floorplan
and placer put them: the core reset synchronizer's output register
(``u_core_reset.u_sync.q``), whose path into the loop is the synchronous
reset term, and ``u_buf``'s read-data register ``b_rdata[3]``, placed at the
macro's pins. In 1.x the gates stood 691 um apart on four leaf nets of the
core tree, and the tree builder clocked them up to 0.629 ns apart at the
slow corner to balance their subtrees. The loop's clock arrivals then spread
over 0.239 ns at the slow corner. Before the tree is built, the tree stage
moves the four gates side by side to the centroid of their loop registers
and puts one sg13g2_buf_8 in front of their clock pins, made as a netlist
cell, since the builder skips a clock net that already holds a repair
buffer of its own masters. The builder then builds that net as a branch of
its own and balances the gates' subtrees below it with delay buffers. The
stage reports the buffer below which the gates part, and the decision loop
check reports the spread at every corner.

The loop's worst paths launch from the tap multiples under ``u_gate_coef``
and capture at the decision copies under ``u_gate_loop``. After the tree is
built and stepped down, the loop capture step puts one sg13g2_buf_2 at a time
in front of ``u_gate_loop``'s clock pin, at most four, until the copies' mean
clock arrival at the slow corner (placement estimates) reaches the latest
arrival of the loop's registers under the other three gates. The buffers
delay every register under ``u_gate_loop``, and the DFE's error registers
under ``u_gate_output`` (``err``, ``error_q``) capture from those registers,
so the output capture step then puts as many sg13g2_buf_2 in front of
``u_gate_output``'s clock pin, which keeps the error paths at the skew the
builder gave them (runs/compact.rst, sections 3.2 and 4). The stage's hold
repair mends what the two steps take from hold at the fast corner.

The engine's clock gate (``u_fft_engine.u_clock_gate``) drives about 3,800
registers, whose subtree needs about 2.9 ns of insertion delay at the slow
corner, so the tree builder clocks the gate that much ahead of the free
clock's leaves. In release 1.0 it was clocked at 0.94 ns and the sequencer's
counters at 3.83 ns. With buf_8 upper levels each level is slower, and the gap
is expected at 3.0 to 3.4 ns. In 1.1's logic the gate's enable comes from
``step_gate_q`` beside the gate, clocked with the counters (1.1: +3.431 ns on
that path), so the gap costs the enable path no more than about 0.5 ns. The
step-path check holds the paths out of the step registers, into the engine
gate's enable and the delay memories' ``A_MEN``, to at least 1.0 ns of setup
slack at the slow corner. The paths into the step registers come from the
sequencer's counters and are held to 0 ns, as any other path (run 24:
+0.803 ns). Hold is held to 0 ns at every corner on both.

19.8 Closure plan
-----------------

Placement is judged at global placement and global routing: timing at the
slow corner with scan flops, clock gates, OCV and uncertainty within about
5% of the period (0.36 ns), and global routing with no overflow, with the
congestion map and layout picture read. Detailed routing starts only then.
Hold at the ring inputs and next to the SRAMs is repaired by the 1.x
stages, with the SRAM clock lead of 0.3 to 0.6 ns of 1.x.

The plan first ran 1.x's repair stages unchanged. Runs 19 to 22 showed that
they do not serve the derivative (runs/compact.rst, sections 2 and 3): its
setup at global routing does not recover once extracted, as 1.x's did, and
on the routed database the resizer cannot buffer, while the misses need
buffers on long wires behind drivers of size 1 or 2. From run 23 the
derivative's stages differ from 1.x's as listed below, each in a script of
its own folder that wraps the 1.x stage:

===================  =========================================================
Stage                Change
===================  =========================================================
Global route         setup repair with buffering on the global routes, with
                     0.05 ns of margin, after 1.x's slew and load repair
                     (taking chains of rebuffers out after it, as the
                     earlier stages do, crashed in the global router and is
                     left out)
Post-route ECO       one round of 1.x's stage (repair, whole reroute), with
                     the setup repair sizing and swapping pins only
Last repair          1.x's rounds (only changed nets routed again), each in an
                     openroad session of its own, run until setup 0.030 ns,
                     hold 0.045 ns and the loop's bound are met (up to five);
                     hold repaired to 0.06 ns in every round; the setup
                     repair does not buffer; each net on a path within its
                     margin whose driver of size 1 or 2 reaches a slew over
                     0.25 ns across more than 150 um, and each net whose
                     driver reads over 1.5 ns, gets a buffer beside the
                     driver; a failing capture register that is not a port
                     register, whose launched paths and taken hold paths
                     keep 0.12 ns over their margins, gets up to three
                     sg13g2_buf_2 in front of its clock pin (useful skew).
                     From run 24 the first round also moves the port
                     registers to the clock's mean arrival before its
                     repair: a scan chain whose first flop lies over 0.30 ns
                     from the mean at the slow corner takes a flop near the
                     mean among its next 40 as its first, port registers
                     still over 0.30 ns late get a branch of their own from
                     an earlier net of their tree, and clock buffers whose
                     net reads a pin over 0.145 ns at the slow corner are
                     sized up one step
Both post-route      while the setup repair runs, the decision copies' clock
                     pins carry 0.20 ns more setup uncertainty, so the loop
                     is repaired to its own check's bound
===================  =========================================================


20. Spare Cells (Release 2.1)
=============================

Release 2.1, ``ordos_eq_compact_spare``, is release 2.0 laid out again with
groups of spare cells, so that a late functional fix can be made in the
metal and via layers only once the next chip's base layers are ordered. Its
logic, ports, pins and pin order, slot, floorplan, macros, grid, clocks,
modes and constraints are those of release 2.0 (section 19), and it is held
to the same limits. The spare stage starts from 2.0's global placement,
whose stages 2.1 shares, and places the groups before detailed placement,
which legalizes them with the rest. Every later stage is 2.0's. Release 2.0
stays buildable and unchanged, its stage inputs included.

20.1 Group contents
-------------------

A group holds the 17 cells listed below, chosen for the changes that a late
fix needs: a register with reset and scan, a clock or data buffer, a hold
delay, and gates from which any small function can be built.

==========================  =====  ==========  ===================================
Cell                        Count  Area (um2)  Use
==========================  =====  ==========  ===================================
``sg13g2_sdfrbp_1``         2      137.89      register with reset, scan if needed
``sg13g2_mux2_1``           2      36.29       select, enable, register feedback
``sg13g2_nand2_1``          3      21.77       any function
``sg13g2_nor2_1``           3      21.77       any function
``sg13g2_a21oi_1``          1      9.07        compound term
``sg13g2_o21ai_1``          1      9.07        compound term
``sg13g2_xor2_1``           1      14.52       compare, parity
``sg13g2_inv_2``            2      14.52       polarity
``sg13g2_buf_4``            1      14.52       long wire, new clock leaf
``sg13g2_dlygate4sd3_1``    1      16.33       hold
``sg13g2_tielo``            6      43.55       ties of the inputs above
Group                       23     339.29
==========================  =====  ==========  ===================================

Every instance is named ``spare_<group>_<cell>_<n>`` and every tie net
``spare_<group>_tie_<n>``, with the group as two digits from 00 and the cell
as its master's name without ``sg13g2_`` (``spare_07_nand2_1_2``,
``spare_07_tie_3``). The cells stand in two rows of about 45 um, each tie cell
just ahead of the first cell it ties.

20.2 Ties
---------

Every input of a spare, clock pins included, is tied low through a tie cell of
its group, and never left open or joined to a rail. A group has 40 such
inputs, 5 on each register, 3 on each multiplexer, ``a21oi`` and ``o21ai``,
2 on each two-input gate and 1 on each inverter, buffer and delay cell. A tie
cell drives at most 7 of them, under the kit's and the constraints' fanout
limit of 8, so a group has 6 tie cells with 7, 7, 7, 7, 7 and 5 pins. A spare
register thus has its clock, data, scan data, scan enable and reset low, and
is held in reset with its output at 0. It is on no scan chain and no clock
net. Every output stays open. The gates, buffers and tie cells and the tie
nets are dont_touch, so that no repair removes, resizes or splits them. The
registers are not, because a dont_touch register stops the tree builder. The
flow's tie repair runs at the floorplan stage only, before the spares exist.

20.3 Grid
---------

The core of 2,320.80 by 1,160.46 um is divided into 12 by 6 cells of 193.40
by 193.41 um, the fewest of at most 200 um on a side, and a group is placed
at the centre of each. Rows are cut around every macro and its halo, so a
point counts as free where two stacked row segments, outside every macro
channel's blockage, hold the group's width. A point without such a span
moves to the nearest one (Manhattan) instead of being dropped, because
dropping the points on ``u_dly128``, which is only 64 um tall, would leave
cells south of it about 280 um from a group. The moved points are listed
below.

=============  ============  ===================  ====================================
Groups         Point y (um)  Group centre y (um)  Cause
=============  ============  ===================  ====================================
02 to 05       104.27        158.76               ``u_buf`` and ``u_spec`` with halos
06 and 07      104.27        143.64               ``u_spec`` and ``u_dly64`` with halos
60 and 61      1,071.32      1,031.94             ``u_win`` with its halo
69 to 71       1,071.32      1,031.94             ``u_coef`` with its halo
=============  ============  ===================  ====================================

Each moved group keeps its point's x. The groups under ``u_dly128`` (62 to
68) fit below its halo and stay at their points.

20.4 Count, area and density
----------------------------

The 72 groups hold 1,224 spare cells and 432 tie cells, 1,656 instances of
24,429 um2, which is 1.08% of the 2,271,197 um2 of rows outside the macros
and halos. The density by region with the spares is listed below, from the
expected cell areas of section 19.6.

====================================  ======  ============  ==========
Region                                Groups  Spares (um2)  Density
====================================  ======  ============  ==========
Decision loop region                  10      3,393         about 71%
Rest of the core                      62      21,036        about 70%
Whole core outside the halos          72      24,429        70% to 72%
====================================  ======  ============  ==========

The decision loop's region guides the wire-length placement only and is
removed before the spares are placed, so its groups stand among the loop's
cells as any other cell does.

20.5 Reach
----------

A cell inside a grid cell lies at most half a cell's width and height from
the centre (193.4 um Manhattan), and a group's cells lie up to half its width
(22.6 um) and one row (3.8 um) from that centre. Every standard cell must
therefore stand within 220 um (Manhattan) of a spare of each kind. The
moved groups stand at most 55 um from their points, inside cells that the
macros already cut short, so the bound holds for them too. The spare-cell
check measures the largest distance on the final database.

20.6 Sign-off and checks
------------------------

Because the layout is built anew, its timing is a new closure, and 2.0's
goals apply as sign-off goals: setup at least +0.025 ns at the slow corner,
hold at least +0.04 ns, and power at most 102.0 mW and the slot from the
lock. The decision loop and clock-pin slew have no sign-off figure at the
slow corner, so own checks hold them on 2.1's final database: the loop at
least +0.20 ns at the slow corner and positive at every corner, and clock-pin
slew at most 150 ps at every pin of the tree at every corner and mode.

Sign-off needs no entry for the spares. A scratch copy of 2.0's global
placement with one group (run 27) passed ``structure``, ``equiv``, ``rtl`` and
the early run's ``constrained`` with every input tied. With the registers'
clock pins left open, ``structure`` reported them undriven and
``constrained`` as registers clocked in no mode. OpenSTA's ``check_setup``
lists a register with a tied clock as unclocked, so the flow's own
constraint check of 2.1 leaves out exactly the 144 spare clock pins and
still stops on any other line.

The spare-cell check (``make check-spares``) reads the final database and
holds the count of each kind in each group against section 20.1, the ties of
section 20.2 (every input on its group's tie net, at most 8 pins a tie net,
outputs open, no spare pin on a net of the design, no spare in the scan
chain report, dont_touch as planned) and the reach of section 20.5.

20.7 Metal-only change
----------------------

A late fix takes the cells it needs from the nearest group in the spare-cell
table of the hand-off views. On the final database, an input taken into use
is disconnected from its tie net and connected to its new net, and the
spare's output to its loads. Inputs left unused stay on their tie nets, and a
tie cell that loses all its pins stays in place. The touched nets are
routed again incrementally, with the wires of every other net kept
(``global_route -start_incremental``, ``odb::dbWire_destroy`` on each
touched net, ``global_route -end_incremental``, ``detailed_route``), and
the base layers must then be unchanged, which sign-off's ``frozen`` check
with ``keep = ["base_layers"]`` and ``except = ["spare*"]`` proves. A spare
register taken into use needs its clock from the nearest leaf of its clock
tree, through the group's ``sg13g2_buf_4`` where the wire is long, its reset
from the core reset, and, if it must be scanned, a place in a chain next to a
flop of the same clock. The delay cell mends hold on a new path. The fix is
signed off as a new ECO level against 2.1's final database.
