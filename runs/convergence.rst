.. ============================================================================
.. convergence.rst
.. Convergence and leak runs of the reference model
.. ============================================================================

======================================
Convergence and Leak Runs of the Model
======================================

1. Channel response
===================

The model's channel response spanned 64 T/2 samples (32 symbols) on each side
of the main path, the default of ``channel.t2_samples``. The tuning channel of
specification section 15.1 has an echo at 40 symbols, so the convergence and
leak runs saw only that echo's sidelobes 8 or more symbols from its centre,
and the figures of sections 15.2 and 15.3 were not those of the channel that
15.1 describes.

``model/channel.py`` now has ``TUNING_SPAN`` (128 T/2 samples, 64 symbols), and
``model/run_convergence.py`` and ``model/leak_study.py`` pass it. The test
vector generator keeps the default span, so its output is unchanged:
``tests/cases/generate.py`` was run in a scratch copy with the changed model,
and its 44 files equal the committed ones byte for byte.
``python3 -m model.selftest`` passed.

2. Convergence
==============

``python3 -m model.run_convergence --seed 1`` ran 48 blocks before. With the
whole response the equalizer locks later, so the run now has 64 blocks. The
figures are listed below.

==========================  ====================  ====================
Figure                      Section 15.2 before   Now (64 symbols,
                                                  64 blocks)
==========================  ====================  ====================
MSE register, block 1       4,717                 5,189
MSE register, block 20      154                   438
Lock set at block           17                    52
Symbol errors               6 of 2,928 (2.1e-3),  208 of 3,948
                            blocks 25 to 47       (5.3e-2), blocks 33
                                                  to 63
Saturations                 none                  none
==========================  ====================  ====================

Before the change the command with 48 blocks no longer printed the table of
section 15.2 either (block 1: 4,755 against 4,717, block 20: 162 against 154,
run on the model of 6f88d59), so that table came from an earlier model. The specification now lists the
rows of the 64-block run.

3. Leak study
=============

The eight runs of section 15.3 (``--blocks 6000``, seed 7) were repeated with
the whole response, two side by side, about 3 minutes each. The largest tap
in 256 to 511 after 6,000 blocks is listed below.

====  ====  =======  ==========  =========
m     p     Preload  Before      Now
====  ====  =======  ==========  =========
2     0     none     1.8e-3      1.9e-3
2     16    none     2.3e-4      3.0e-4
2     12    none     4.2e-5      2.4e-5
0     0     none     1.2e-4      1.1e-4
0     12    none     1.8e-4      1.7e-4
0     0     0.01     1.0e-2      1.0e-2
0     16    0.01     9.4e-3      9.6e-3
0     12    0.01     2.4e-3      2.4e-3
====  ====  =======  ==========  =========

The bias of round half up still grows without a leak and is bounded with
p = 12, so the default leak stands. The decay with p = 16 (0.96 after 6,000
blocks) is now slower than (1 - 2^-16)^6000 = 0.91, and its cause was not
studied. The MSE register at block 6,000 with m = 0 is 56 for p = 0 and 41
for p = 12 (51 and 39 before).
