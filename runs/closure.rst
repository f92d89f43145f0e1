Closure of the frozen netlist
=============================

1. Starting point
-----------------

Run 11 (frozen RTL 2e92faa) left three classes open at sign-off: setup at the
slow corner (-1.988 ns, 28 endpoints in the partial sums of DFE taps 19 and
20), the slew and load of the same nets with one SRAM output at 64.7 fF, and
two clock buffers of ``u_dfe.product_clk`` with a fanout of 16. The placer had
split the two partial sums across ``u_dly64`` in the 80 um channel under
``u_dly128``, so their nets ran round the macro. The decision loop met by
0.094 ns at the slow corner, with its copies spread over 1.6 mm.

2. Run 12
---------

Run 12 kept the macros and changed the placement:

- a soft blockage over the channel under ``u_dly128``, with ``u_dly128``'s
  read-data and write-data registers placed by script in front of its pins,
  and every other cell moved out of the channel before legalization;
- every SRAM's read-data registers placed by script in front of its pins;
- a placement region for the DFE's decision loop (about 19,500 cells and
  232,000 um2, found by query) in the south-west, for the wire-length
  placement only;
- a split of any clock net over the fanout limit, and a stop if one is left;
- an antenna diode beside each input port's first gate.

The channel then held only the 128 script-placed registers, and the floorplan
check passed. The placement met +0.157 ns on the decision loop with ideal
clocks and -0.18 ns overall, and the tree stage met the fanout limit without a
split. Global routing then overflowed:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          245545        129978           52.93%             1 /  1 / 227
   Metal3          432578        283286           65.49%             3 /  1 / 128
   Metal4          607759         99843           16.43%             1 /  2 / 425
   Metal5          640611        204246           31.88%             3 /  0 / 56
   Total          1926493        717353           37.24%             8 /  4 / 836

Of the 806 entries of the congestion report, 758 lie on edges without
capacity over ``u_dly128`` and ``u_dly64``, and the nets named are the read
data (378 entries), the write data (132) and the delay-line input (123) of
``u_dly128``. The registers at ``u_dly128``'s pins must reach the first
engine stage, which the placer put under ``u_dly64``, and the only way out of
the channel was along it to its ends. The pocket itself was the fault, so
``u_dly64`` moved to the south row (run 13).

3. Run 13
---------

Run 13 moved ``u_dly64`` to the south row in MX, east of ``u_spec``, and kept
every other change of run 12. The move was reviewed before the tree stage ran
(findings M1 to M4 of the review record). No two macros face each other now,
so no channel gets a blockage, and the floorplan check reads:

.. code-block:: text

   PASS north_row_order            u_win, u_dly128, u_coef
   PASS south_row_order            u_buf, u_spec, u_dly64
   PASS macro_channels             no two macros face each other across less than 160.0 um

The same check, run on the placement of run 11, fails as it should:

.. code-block:: text

   FAIL channel u_dly128           784 x 80 um: 880 own cells, 678 of other units (u_dfe.g_tap[8].u_tap 144, u_dfe.g_sum[20].g_carry_save.u_adder.g_level[1] 87, ...)

The decision loop's region holds 19,530 cells of 231,554 um2 in
15.36..893.91 x 154.53..593.80 um. After the timing-driven placement that
followed without it, 98% of those cells lie between x = 31 and 1,480 um and
y = 37 and 718 um, against x = 449 to 2,450 um and y = 567 to 1,224 um in
run 11. The 28 decision copies lie within x = 85 to 913 um and y = 272 to
718 um in the final layout, against x = 484 to 2,098 um and y = 567 to
971 um in run 11.

Every SRAM's read data is registered in front of its pins, and the worst load
on a read-data output is 9.36 fF (``u_coef`` ``A_DOUT[17]``, slow corner)
against the limit of 64 fF, where run 11 had 64.7 fF on ``u_dly64``
``A_DOUT[44]``. The final stage's report ``6_final.sram_loads.txt`` gives
each SRAM's worst output load at each corner:

.. code-block:: text

   macro            corner   pin              load_fF  limit_fF
   u_buf.u_sram     slow     B_DOUT[0]           6.50     64.00
   u_coef.u_sram    slow     A_DOUT[17]          9.36     64.00
   u_dly128.u_sram  slow     A_DOUT[28]          7.70     64.00
   u_dly64.u_sram   slow     A_DOUT[13]          8.62     64.00
   u_spec.u_sram    slow     A_DOUT[31]          8.03     64.00
   u_win.u_sram     slow     A_DOUT[19]          8.31     64.00
   u_coef.u_sram    fast     A_DOUT[17]          8.43     64.00
   u_coef.u_sram    typical  A_DOUT[17]          8.86     64.00

The fast and typical loads of the other macros lie between 6.19 and 8.21 fF. The tree stage met the fanout limit on every clock net without
a split, and the global-route stage placed 51 input pin diodes.

The stages gave the figures below, each from the stage's own report. From the
routed stage on, the slow corner is timed with the extraction's capacitance
times 1.12 and the fast corner times 0.88, as sign-off times them.

=========================  =========  =========  ==========  ===========  ==========
Stage                      Setup      TNS (ns)   Hold        Decision     Area (um2)
                           slow (ns)             worst (ns)  loop (ns)
=========================  =========  =========  ==========  ===========  ==========
Placement (ideal clocks)   +0.02      0.00       --          +0.33        1,867,372
Clock tree, before repair  -1.374     --         -1.229      +0.050       --
Clock tree                 -0.021     -0.04      +0.040      +0.201       1,968,630
Global route               -0.683     -90.44     +0.001      -0.029       1,971,700
Detailed route             -0.394     --         -0.063      -0.038       1,971,880
ECO round 1                -1.274     --         +0.026      +0.190       --
ECO round 2 (final)        -0.355     --         +0.038      +0.168       1,974,066
=========================  =========  =========  ==========  ===========  ==========

Global route left no overflow (Metal2 54.6%, Metal3 58.8%, Metal4 15.6%,
Metal5 27.1% of their resources), and detailed routing and both ECO rounds
ended with no marker. The setup miss before the tree's repair was the engine's
clock-gate enable (finding M1), which the repair closed.

The ECO's repair holds every cell to its footprint, so it cannot resize a
buffer. Round 1 added chains of ``sg13g2_buf_1`` fanout buffers, and after
routing one of them drove 0.250 pF with a slew of 1.58 ns into the split
unit (-1.274 ns). Round 2 repaired that on the extraction, but its own
reroute left 18 endpoints short, the worst behind three ``sg13g2_buf_1``
fanout buffers in a row:

.. code-block:: text

   Startpoint: u_spectral_unit.operand_b_re_q[7]$_DFF_P_
   Endpoint:   u_spectral_unit.u_multiplier.rr_low_q[25]$_DFF_P_
        6    0.053    0.342    0.335    4.708 ^ fanout42049/X (sg13g2_buf_1)
        5    0.019    0.138    0.299    5.006 ^ fanout42048/X (sg13g2_buf_1)
        8    0.037    0.239    0.305    5.311 ^ fanout42047/X (sg13g2_buf_1)
                                        -0.355   slack (VIOLATED)

4. Sign-off of run 13
---------------------

One ``make signoff`` on the layout of run 13 (flow of commit bd83cdb, 8
threads) gave:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 204 s
   OPEN  slack        38 of 39 items passed, 208 s
           fail setup/func/slow_1p08V_125C: -0.35491 ns (at least 0), u_spectral_unit.operand_b_re_q[7]$_DFF_P_/Q
           to u_spectral_unit.u_multiplier.rr_low_q[25]$_DFF_P_/D; 12 of 18570 endpoints miss, by 1.908 ns in all
   FAIL  clocks       14 of 16 items passed, 350 s
           fail slew/func/typ_1p20V_25C: 172.72 ps (at most 150), u_sequencer.update_enable$_DFF_PN0_/CLK; 1 of 9111 pins over
   PASS  ir           2 of 2 items passed, 723 s
   PASS  drc          3 of 3 items passed, 3009 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF FAIL ordos_eq (not signed off): 27 passed; failed: clocks; open: slack, record

The project's own checks all passed (four-state reset, scan shift of all
eight chains, decision-loop slack, TopMetal2, and the hand-off views). The
figures before and after are listed below.

====================================  ===========================  ===========================
Figure                                Run 11                       Run 13
====================================  ===========================  ===========================
Setup, slow corner                    -1.988 ns, 28 endpoints      -0.355 ns, 12 endpoints
Decision loop, slow / typ / fast      +0.094 / +2.781 / +4.259 ns  +0.168 / +2.869 / +4.331 ns
Loop clock spread, slow / typ / fast  0.222 / 0.141 / 0.139 ns     0.200 / 0.125 / 0.118 ns
Pins over slew                        20                           0
Worst SRAM read-data load             64.7 fF (limit 64)           9.36 fF
Clock nets over fanout 8              2                            0
Clock pins over 150 ps slew           0                            1 (172.72 ps, typical)
Hold, worst                           +0.033 ns                    +0.038 ns
Power                                 114.05 mW                    113.12 mW
IR drop, VDD / VSS                    0.61% / 0.53%                0.56% / 0.50%
DRC markers                           0                            0
====================================  ===========================  ===========================

The loop's clock spread of run 11 is from the tree stage's estimate, since
the check reported it only from this closure on.

The one slow clock pin belongs to a clock gate of the sequencer whose leaf
net ``clknet_3_1_1__052390_`` runs from its buffer at (548, 754) um to
``u_sequencer.update_enable`` at (1258, 811) um, 0.28 pF of wire, while its
three other sinks lie within 350 um of the buffer. The tree stage judged the
net on placement estimates and did not split it.

Nothing was checked beyond the run: the release bars were not run, since
items are open.

5. Third attempt at setup
-------------------------

Setup at the slow corner had two attempts in full runs: the channel kept for
``u_dly128``'s registers (run 12, stopped by global-route overflow) and the
move of ``u_dly64`` (run 13, -1.988 ns to -0.355 ns). The third attempt was
one more post-route round on run 13's routed database, in a session of its
own and with 4 threads, in which the repair may resize cells as well as
buffer them. It resized 13 cells, the three ``sg13g2_buf_1`` fanout buffers
of the worst path among them, and the whole block was routed again without a
marker. The round's own extraction, scaled per corner as sign-off scales it,
gave:

.. code-block:: text

   corner   check          all decision_loop
   slow     setup       -0.068      0.291
   slow     hold         0.112      0.359
   fast     hold         0.035      0.052
   typical  hold          0.07      0.159

One endpoint is left, the same path as before, now behind three
``sg13g2_buf_2`` fanout buffers in a row (0.22 ns each). The ECO stage now
runs such a round as its third, after the two that keep every footprint.
This database was not signed off, and the flow with the third round has not
run from the start, so the figures above are the ECO stage's own.

6. Run 14
---------

Run 14 is the frozen RTL through the flow from a clean build folder, with
two changes for the two classes that run 13 left open.

Clock pin slew. After the tree is built, the tree stage reads every net that
reaches a register's or a macro's clock pin, and moves the pins whose slew
(placement estimate, worst corner) is over 0.14 ns behind one buffer at their
centroid, so that a long wire ends on a buffer input (commit f1a7c05). On the
tree of run 14, which is the same as run 13's, it put in 15 buffers, among
them one for ``u_sequencer.update_enable`` 766 um from its tree buffer, and
the worst clock pin estimate fell from 0.232 to 0.139 ns:

.. code-block:: text

   clock slew: net clknet_3_1_1__052390_ worst 0.200 ns, 1 pins 766 um from the driver, buffer at (1258, 811)
   clock slew: net clknet_3_3_1_clk_regs worst 0.232 ns, 1 pins 685 um from the driver, buffer at (1159, 1183)
   clock slew buffers: 15
   worst clock pin slews (placement estimate, worst corner), of 9172 pins:
      0.139 ns  u_dfe.in_first_q$_DFF_PN0_/CLK

Post-route repair. The first round of the ECO stage of run 14, with the
script of run 13, took the routed -0.314 ns to -1.252 ns, as run 13's first
round had taken -0.394 to -1.274. The cause is the global-route stage's
antenna diodes: the resizer counts a diode as a load, and 11 nets carried up
to nine diodes each, so they read over the fanout limit of 8 with six or
seven real loads. The repair buffered them on wire-load estimates
(EST-0027, no parasitics for a new net), and once routed the new buffers
drove up to 0.25 pF at a slew of 1.57 ns. Sign-off leaves diodes out of the
fanout, and so does the repair now: the diodes are taken off their nets
while it runs and put back after (commit 0e420e4). On the same routed
database the first round then inserted no fanout buffer, and the ECO stage
was run again from its start. Two trials on run 13's database had failed
before the cause was found: removing the chains of fanout buffers inside the
incremental route stopped the router (GRT-0703), and barring the two
smallest buffers made the repair use a delay cell as a fanout buffer
(-1.288 ns after the round).

Each ECO round routes the whole block again, and the new wires move paths
that had met. The three rounds left the figures below, each on endpoints
other than those it had repaired. A stage of its own after the ECO stage,
``5_4_fix`` (commits fd8bdc9 and 1dfaaf2), ran one more such round with
resizing on the result of the ECO stage, on paths within 0.15 ns of the
limit. Its setup repair stopped twice with RSZ-0074 (no tree from the global
routes of a net), at 0.15 and 0.10 ns, and found nothing left to repair at
0.05 ns; after the whole block was routed again the stage's extraction read
-0.082 ns at the slow corner, worse than its input. The stage was taken out of
the flow again (commit be92b8e), so the flow is the one that made run 14.
Keeping the routed wires and routing only the touched nets was tried before
that, on the second round's database: the router refused the kept wires into
the SRAMs' and ports' off-grid pins (DRT-1010), and with those nets routed
again too it began with 745,000 violations and did not reduce them, so the
trial was stopped.

=========================  =========  =========  ==========  ===========  ==========
Stage                      Setup      TNS (ns)   Hold        Decision     Area (um2)
                           slow (ns)             worst (ns)  loop (ns)
=========================  =========  =========  ==========  ===========  ==========
Placement (ideal clocks)   +0.02      0.00       --          --           1,867,372
Clock tree, before repair  -1.367     --         -1.371      +0.050       --
Clock tree                 -0.021     -0.04      +0.040      +0.201       1,970,332
Global route               -0.675     -93.36     -0.000      -0.042       1,972,789
Detailed route             -0.314     -7.19      -0.042      +0.010       1,972,914
ECO 1, script of run 13    -1.252     --         --          -1.252       --
ECO round 1                -0.059     --         +0.037      +0.181       --
ECO round 2                -0.109     --         +0.035      +0.202       --
ECO round 3                -0.038     -0.04      +0.043      +0.207       1,974,530
=========================  =========  =========  ==========  ===========  ==========

Global route left no overflow (Metal2 54.8%, Metal3 59.0%, Metal4 15.6%,
Metal5 27.0%), and detailed routing and every ECO round ended with no
marker. The worst path after the second round started at a DFE tap's
``update_q[2]`` (``sg13g2_sdfrbpq_1`` driving 0.103 pF) and ended at the
tap's ``coef_acc_q[22]``, -0.109 ns.

7. Sign-off of run 14
---------------------

One ``make signoff`` on the layout of run 14 (flow of commit 0e420e4, 8
threads, pending list with the slack row at the ECO stage's figure and the
record row) gave:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 239 s
   OPEN  slack        38 of 39 items passed, 242 s
           fail setup/func/slow_1p08V_125C: -0.038241 ns (at least 0), u_spectral_unit.operand_a_re_q[1]$_DFF_P_/Q
           to u_spectral_unit.u_multiplier.ri_high_q[23]$_DFF_P_/D; 1 of 18570 endpoints miss, by 0.03824 ns in all
   PASS  clocks       16 of 16 items passed, 398 s
   PASS  ir           2 of 2 items passed, 744 s
   PASS  drc          3 of 3 items passed, 2740 s
   SIGNOFF OPEN ordos_eq (not signed off): 28 passed; open: slack, record; not applicable: frozen, rebuilt, levels, faults

The clock-pin slew item reads ``88.031 ps (at most 150),
u_sequencer.buf_b_rdata_q[24]$_DFF_P_/CLK; 0 of 9111 pins over``. The
project's own checks all passed: four-state reset, scan shift of all eight
chains, TopMetal2, the hand-off views, and the decision loop:

.. code-block:: text

   decision_loop slow       0.207   0.400
   decision_loop fast       4.332   0.066
   decision_loop typical    2.865   0.184
   decision_loop registers: 28 capturing, 230 in all
   decision_loop clock slow     arrival  3.348 to  3.590 ns, spread  0.242 ns
   decision_loop clock fast     arrival  1.466 to  1.599 ns, spread  0.133 ns
   decision_loop clock typical  arrival  2.142 to  2.295 ns, spread  0.153 ns

====================================  ===========================  ===========================
Figure                                Run 13                       Run 14
====================================  ===========================  ===========================
Setup, slow corner                    -0.355 ns, 12 endpoints      -0.038 ns, 1 endpoint
Decision loop, slow / typ / fast      +0.168 / +2.869 / +4.331 ns  +0.207 / +2.865 / +4.332 ns
Loop clock spread, slow / typ / fast  0.200 / 0.125 / 0.118 ns     0.242 / 0.153 / 0.133 ns
Worst clock-pin slew, typical         172.72 ps (limit 150)        88.03 ps
Worst SRAM read-data load             9.36 fF                      9.14 fF
Hold, worst                           +0.038 ns                    +0.043 ns
Power                                 113.12 mW                    113.31 mW
IR drop, VDD / VSS                    0.56% / 0.50%                0.56% / 0.50%
DRC markers                           0                            0
====================================  ===========================  ===========================

The loop's clock spread grew by 42 ps at the slow corner; the clock-slew
buffers are the only change to the tree, and which of them sit above the
loop's registers was not traced.

Setup at the slow corner has now had these attempts in full runs or on
routed databases: the channel blockage (run 12), the move of ``u_dly64``
(run 13), a resizing ECO round (run 13's database, then run 14's third
round), the diodes taken off during repair (run 14), kept wires (stopped)
and a fourth whole-route round as a stage of its own (-0.082 ns). The miss
stays in ``signoff/pending`` with its best figure, -0.038 ns on one
endpoint. What was not run: the release bars, since items are open, and no
``runs/signoff.csv`` was written.

8. Run 15: a last repair stage that keeps the wires
---------------------------------------------------

Run 15 is run 14's database with one stage added after the ECO stage,
``5_4_fix`` (``flow/ordos_eq/eco_fix.tcl``, commit 3c5ed09). Every stage up to
the ECO stage is run 14's: their input stamps are unchanged, so ``make``
started at the new stage. The stage repairs only what still misses, within a
margin of 0.05 ns, and routes again only the nets of the cells that it
changes; every other wire stays as the ECO stage left it.

Why the earlier attempt to keep wires failed. The extraction rewrites the
wires that it reads and drops the router's patches. The kept-wire trial on
run 14's second-round database had extracted in the session that then
routed: the router refused wires at the SRAMs' and ports' off-grid pins
(DRT-1010), and once those nets were routed again too, it began with 745,000
violations, mostly shorts on Metal3 and minimum area on Metal2, though only
1,781 nets had lost their wires. That the extraction caused them is
inferred, not traced shape by shape: the new stage, which never extracts in
the session that routes, began with 337 violations and ended with none. It
reads the ECO stage's SPEF, and each round's extraction runs in a session
of its own (``flow/ordos_eq/extract.tcl``) on the saved database.

Trials on a copy of run 14's ECO result, in the order run:

- Sizing and pin swaps, with every cell locked: the resizer leaves locked
  cells alone, so it only swapped pins on five cells (estimate +0.032 ns).
  Routed and extracted, the slow corner read -0.045 ns, with two split-unit
  paths at -0.045 ns that had met by 0.005 ns. A pin swap keeps each net's
  SPEF on the old pins, so its estimate is wrong. The stage swaps no pins,
  and locks only the cells that the repair left as they were, around the
  legalization.
- Buffering with the global routes saved in the database: the repair
  stopped on one net (RSZ-0074, no tree from the global routes), as the
  whole-route stage had in run 14. The stage clears those routes before the
  repair and routes the block globally again before the detailed router,
  which routes only the nets without wires.
- A buffer inserted by script on nets without parasitics: the repair then
  estimated them by wire load models and read -0.163 ns. With the
  parasitics source set to the placement, the changed nets are estimated
  from the placement and every other net keeps its extraction.

The failing endpoint, ``u_spectral_unit.u_multiplier.ri_high_q[23]``, is a
register 140 um from the ``sg13g2_xor2_1`` that drives its data pin: 35 fF, a
slew of 0.482 ns at the slow corner and a setup time of 0.473 ns at that
slew. The xor has no stronger size, and the repair did not buffer the net.
The stage therefore first puts a buffer (``sg13g2_buf_4``) beside the driver
of each data pin of an endpoint within the margin whose slew is over
0.25 ns, and then runs the repair (sizing and buffering). The log of run 15:

.. code-block:: text

   fix round 1: u_spectral_unit.u_multiplier.ri_high_q[23]$_DFF_P_/D slack -0.038 ns, slew 0.482 ns: buffer beside _148524_
   fix round 1: u_spectral_unit.u_multiplier.ri_low_q[22]$_DFF_P_/D slack 0.047 ns, slew 0.316 ns: buffer beside _152442_
   fix round 1: 2 data pins buffered
   [INFO RSZ-0040] Inserted 2 buffers.
   fix round 1: 9 cells new, changed or moved; 23 nets to route again, 19 wires removed

The detailed router began with 337 violations around the new wires and
ended with none after four passes; no antenna was left. The round's
extraction read:

.. code-block:: text

   corner   check          all decision_loop
   slow     setup        0.025      0.208
   slow     hold         0.159      0.392
   fast     setup        2.325      4.332
   fast     hold         0.043      0.062
   typical  setup        1.678      2.866
   typical  hold         0.084      0.179

So one round met timing at every corner, and the stage stopped. The same
stage on the same input in a scratch folder, before the commit, gave the
same figures.

9. Sign-off of run 15
---------------------

With the pending list empty, one ``make signoff SIGNOFF_FLAGS=--record`` in a
clean checkout of commit 3c5ed09, on run 14's build folder (every stamp up to
the ECO stage unchanged), ran the new stage, the final stage, the GDS, the
views, ``signoff run`` and the project's own checks (8 threads). It gave:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 222 s
   PASS  slack        39 of 39 items passed, 224 s
   PASS  clocks       16 of 16 items passed, 423 s
   PASS  ir           2 of 2 items passed, 702 s
   PASS  lvs          13 of 13 items passed, 722 s
   PASS  drc          3 of 3 items passed, 2649 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ordos_eq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The slack items read ``0.024609 ns (at least 0),
u_spectral_unit.operand_a_re_q[0]$_DFF_P_/Q to
u_spectral_unit.u_multiplier.ri_high_q[27]$_DFF_P_/D`` for setup at the slow
corner and ``0.043515 ns`` for hold at the fast corner, the same as the new
stage's own extraction. The own checks (four-state reset, scan shift of all
eight chains, the decision loop, TopMetal2) and the 25 view checks passed:

.. code-block:: text

   decision_loop slow       0.208   0.392
   decision_loop fast       4.332   0.062
   decision_loop typical    2.866   0.179
   decision_loop clock slow     arrival  3.352 to  3.591 ns, spread  0.239 ns
   decision_loop clock fast     arrival  1.466 to  1.600 ns, spread  0.134 ns
   decision_loop clock typical  arrival  2.145 to  2.296 ns, spread  0.151 ns

``runs/signoff.csv`` is this run's record (commit 8a1ca64).

====================================  ===========================  ===========================
Figure                                Run 14                       Run 15
====================================  ===========================  ===========================
Setup, slow corner                    -0.038 ns, 1 endpoint        +0.025 ns, met everywhere
Decision loop, slow / typ / fast      +0.207 / +2.865 / +4.332 ns  +0.208 / +2.866 / +4.332 ns
Loop clock spread, slow / typ / fast  0.242 / 0.153 / 0.133 ns     0.239 / 0.151 / 0.134 ns
Worst clock-pin slew, typical         88.03 ps                     88.03 ps
Hold, worst                           +0.043 ns                    +0.043 ns
Power                                 113.31 mW                    113.31 mW
IR drop, VDD / VSS                    0.56% / 0.50%                0.56% / 0.50%
Wire length                           --                           4,789,477 um
DRC markers                           0                            0
====================================  ===========================  ===========================

The setup margin is thin: +0.025 ns on one endpoint, the next at +0.052 ns,
and 15 of 18,570 endpoints within 0.1 ns, most of them in the spectral unit's
multiplier (sign-off's timing table at the slow corner). The layout of run 15
is the one released as 1.0.

10. Release run
---------------

After ``runs/signoff.csv`` was committed (8a1ca64), a clean checkout of that
commit with run 15's build folder ran ``signoff run signoff/ordos_eq.toml
--release`` (8 threads). Every check ran again on the same layout, and the
record check compared its figures with the committed record:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 259 s
   PASS  drc          3 of 3 items passed, 806 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... power_mw=113.31 period_ns=7.147 setup_slack_ns=0.024609 hold_slack_ns=0.043499 ...
   SIGNOFF PASS ordos_eq: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its report marks the run as a release run. Its DRC ran 590 KLayout rules
in 806 s, the record run's 862 rules in 2,649 s, and neither found a marker.
Why the two runs' rule counts differ was not looked into.
