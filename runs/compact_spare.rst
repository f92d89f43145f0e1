Release 2.1: spare cells
========================

Release 2.1, ``ordos_eq_compact_spare``, is release 2.0 laid out again with
72 groups of spare cells (specification, section 20), in
``build/compact_spare``. The spare stage (``flow/ordos_eq_compact_spare/spares.tcl``)
reads 2.0's global placement as ``make compact`` builds it, and every later
stage is 2.0's. Slack is at the slow corner with 5% derates and 0.21 ns of
setup uncertainty, from each stage's own report, unless stated. The 2.0
figures are those of run 24, whose stages up to the post-route ECO are run
23's.

1. Run 27: how sign-off counts tied-off spares
----------------------------------------------

Run 27 is a trial on a scratch copy of 2.0's global placement. The spare
stage was run into a scratch folder, and a copy was then cut down to group
00 (17 cells and 6 tie cells). A scratch configuration, 2.0's with
``files.odb`` pointing at that copy, was run with ``--early`` and with
``--only structure,equiv,rtl`` (``constrained`` and ``electrical`` need a
routed database and are judged on 2.1's own).

The first draft of the stage tied only the pins that the LEF marks as
signals, so each register's ``CLK``, a clock pin in the LEF, was left open.
Sign-off then reported the results below.

.. code-block:: text

   FAIL  structure    5 of 6 items passed
         fail undriven: 2 undriven nets and pins not listed under [[allow]] what = "undriven":
         spare_00_sdfrbp_1_0.CLK, spare_00_sdfrbp_1_1.CLK
   FAIL  constrained  16 of 19 items passed
         fail clock/func: 2 register clock pins have no clock: spare_00_sdfrbp_1_0/CLK, spare_00_sdfrbp_1_1/CLK
         fail clock/shift: 2 register clock pins have no clock: ...
         fail registers: 2 registers are clocked in no mode: ...
   PASS  equiv        6 of 6 items passed

The stage now ties clock pins too, 40 inputs a group. With every input tied,
the same runs gave the results below, so the configuration of 2.1 needs no
entry for the spares.

.. code-block:: text

   PASS  constrained  19 of 19 items passed     (--early)
   PASS  sdc          23 of 23 items passed     (--early)
   PASS  exceptions   3 of 3 items passed       (--early)
   PASS  structure    6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed, 309 s
         note: not a full proof: 151 of 29276 compare points rest on 20000 random cycles

``rtl`` rests on random cycles for the same points as on 2.0 (the
multipliers and the twiddle table). OpenSTA's ``check_setup``, which the
flow's placement and tree stages run and stop on, lists a register whose
clock is tied as unclocked (``Warning: There are 144 unclocked register/latch
pins``), also with case analysis or disabled arcs on it. The spare flow's
constraint check (``flow/ordos_eq_compact_spare/constraints.tcl``) therefore
leaves out exactly the lines of spare register clock pins, and the count
line when it equals theirs, and still stops on any other line.

2. Run 28: the first layout of 2.1
----------------------------------

Run 28 is ``make spare-grt`` and then ``make spare`` in the main build
folder, at 8 threads.

2.1 Spare stage and placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The spare stage reported the figures below, and its table is
``reports/spares.txt`` of the build folder.

.. code-block:: text

   spare group: 17 cells, 6 tie cells, 45.12 um wide in 2 rows
   spare grid: 12 by 6 points, 193.40 by 193.41 um, 11 moved to a free row
   spare instances: 1656 in 72 groups
   spare register clock pins left out of check_setup: 144

Detailed placement moved the spare instances by 6.9 um on average and by
34.3 um at most (``spare_60_tielo_5``), as the legalizer seated them among
the placed cells. The placed database is compared with run 24's below.

===================================  ================  ================
Figure                               Run 24 (2.0)      Run 28 (2.1)
===================================  ================  ================
Design area after placement (um2)    1,871,050 (69%)   1,895,450 (70%)
Setup, placement, ideal clocks       -0.24 ns          -0.24 ns
TNS, placement                       -0.30 ns          -0.31 ns
Design area after the tree (um2)     1,928,708 (72%)   1,954,412 (73%)
Setup after the tree                 -0.389 ns         -0.410 ns
Decision loop after the tree         +0.241 ns         +0.124 ns
Hold after the tree, worst corner    +0.040 ns         +0.040 ns
===================================  ================  ================

The floorplan check (``make spare-floorplan``) passed 32 of 32 items on
2.1's global placement once its scan coverage counted the tied-off spare
registers beside the chains (first ``FAIL scan_coverage 9114 of 9258 scan
flops in chains``, then ``9114 of 9114 scan flops in chains, 144 tied-off
spare registers beside them``). The spare-cell check passed all 18 items on
the tree database, with the largest distance 208.9 um (``sg13g2_dlygate4sd3_1``
from a cell at (21.6, 784.4) um) against the bound of 220 um.

The tree stage's loop capture step put one ``sg13g2_buf_2`` in front of
``u_gate_loop``, where run 24's put three, because the latest launch of the
loop's other registers came 0.168 ns earlier (5.028 ns against 5.196 ns at
the slow corner), so the loop starts the routing stages 0.12 ns lower.

2.2 Global route
~~~~~~~~~~~~~~~~

The stage's first global route had no overflow, with Metal2 at 59.8% and
Metal3 at 68.0% (run 24: 59.3% and 67.6%). Its setup repair inserted 995
buffers and resized 826 cells (run 24: 946 and 735) and ended at -0.490 ns
(run 24: -0.325 ns). The incremental route of the repaired nets then stopped
the stage.

.. code-block:: text

   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The incremental route writes no congestion report. A scratch run of the
same stage, which saved the repaired database and then routed it whole with
the stage's 30 congestion iterations, had no overflow.

.. code-block:: text

   Metal2          212050        127458           60.11%             0 /  0 /  0
   Metal3          371926        253695           68.21%             0 /  0 /  0
   Total          1657824        662211           39.94%             0 /  0 /  0

The spares raise Metal2 and Metal3 by about half a point, which the
incremental route, with its few rip-up passes, did not absorb, while the
whole route did. 2.1's global route stage therefore ends the incremental
route with congestion allowed and routes the repaired netlist whole, and
stops on any overflow left (``flow/ordos_eq_compact_spare/global_route.tcl``).
The change made the stage script of 2.1's folder a stage input, so the run
restarted from the spare stage.

2.3 Global route, whole route after the repair
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rerun repeated the spare, placement and tree stages exactly (the same
reports), and its global route stage ended with no overflow after the whole
route (Metal2 60.1%, Metal3 68.2%). Its figures are compared with run 24's
below.

===================================  ================  ================
Figure, global route                 Run 24 (2.0)      Run 28 (2.1)
===================================  ================  ================
Setup before the repair              -0.788 ns         -0.824 ns
Setup after the setup repair         -0.325 ns         -0.490 ns
Setup at the end of the stage        -0.506 ns         -0.651 ns
TNS at the end of the stage          -15.43 ns         -18.95 ns
Hold, worst corner                   +0.021 ns         -0.072 ns (slow)
Decision loop                        +0.11 ns          +0.043 ns
Design area (um2)                    1,943,120 (73%)   1,969,167 (73%)
Metal2 / Metal3 usage                59.3% / 67.6%     60.1% / 68.2%
Overflow                             0                 0
===================================  ================  ================

Setup is 0.145 ns behind run 24's, with the same worst paths in the spectral
unit's multiplier, and the loop starts lower because of the tree stage's one
capture buffer. Two nets exceed the fanout limit after the setup repair
(``place38987`` and ``u_buf.b_rdata[29]``, 14 pins each), which the ECO
stage's electrical repair is left to mend. The routing demand of the two
global routes, in tiles of 20 um outside the macros, is listed below
(``scripts/route_demand.py``, guide length times track pitch over tile area,
single-gcell stubs left out).

===========  ==========  ==========  ==========  ==========
Percentile   Metal2 2.0  Metal2 2.1  Metal3 2.0  Metal3 2.1
===========  ==========  ==========  ==========  ==========
50           0.186       0.188       0.341       0.344
90           0.246       0.247       0.415       0.417
99           0.287       0.288       0.451       0.453
max          0.330       0.326       0.479       0.479
===========  ==========  ==========  ==========  ==========

Tiles within 15 um of a group gain 0.030 on Metal2 and 0.036 on Metal3, and
tiles beyond 60 um gain 0.0005. The hot spots stay where 2.0 has them, in
the DFE's band 100 to 400 um above ``u_buf`` and ``u_spec`` and in the split
unit near (1,900, 450) um, a median of about 75 um from a group, and only one
of the 20 hottest tiles lies at a group (group 10 above ``u_dly64``). The
largest rises are at the groups under the pin edges of ``u_coef`` and
``u_win`` (Metal3 0.16 to 0.40), still under the 99th percentile. Detailed
routing was started on this database.

.. figure:: compact_28_grt.png

   Run 28 after global routing, cells coloured by unit and the spare groups
   ringed.

.. figure:: compact_28_demand.png

   Run 28's routing demand on Metal2 and Metal3, with the spare groups as
   rings and the ten hottest tiles of each layer boxed
   (``compact_24_demand.png`` is run 24's on the same scale).

The demand pictures were written by ``python3 scripts/route_demand.py
BUILD/5_1_route.guide PICTURE --tile 20 --dbu 1000 --die 2351.52 1175.58
--ceiling 0.4 0.6 --points SPARES --boxes MACROS`` for each build folder,
with the spare centres and macro boxes of run 28's global route database
from ``scripts/route_demand_layout.tcl``, and the units picture by
``flow/lib/image.tcl`` and ``image.py`` in units mode.

2.4 Detailed route
~~~~~~~~~~~~~~~~~~

The router's markers fell as in run 24's route (22,514, 5,146 and 4,410 in
the first three passes, against 22,201, 5,099 and 4,519) and ended at none,
with the antenna rounds clean. The routed database is compared with run 24's
below, from the stage's reports.

===================================  ================  ================
Figure, routed                       Run 24 (2.0)      Run 28 (2.1)
===================================  ================  ================
Setup, slow                          -0.871 ns         -0.859 ns
TNS                                  -19.93 ns         -9.95 ns
Hold, slow / fast                    -0.250 / -0.105   -0.393 / -0.138
Decision loop, slow                  +0.102 ns         -0.084 ns
Design area (um2)                    1,943,190         1,969,232
Router markers                       0                 0
===================================  ================  ================

2.5 Post-route ECO
~~~~~~~~~~~~~~~~~~

2.0's one round of repair and whole reroute left the figures below, from
the round's corner report (run 24's from its own round).

===================================  ================  ================
Figure, after the ECO round          Run 24 (2.0)      Run 28 (2.1)
===================================  ================  ================
Setup, slow                          -1.059 ns         -0.709 ns
Hold, worst corner                   +0.006 ns         +0.001 ns
Decision loop, slow                  +0.296 ns         +0.185 ns
===================================  ================  ================

2.6 Last repair, first attempt
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

2.0's last repair stage ran its first round from -0.709 ns to -0.584 ns
(hold +0.029 ns, loop +0.122 ns), where run 24's first round reached
-0.033 ns from -1.059 ns. The worst paths after the round run inside DFE tap
15, from ``update_q[0]`` under ``u_gate_update`` to ``coef_acc_q[7]`` and
``coef_acc_q[5]`` under ``u_gate_coef``, read in a session on the round's
database with its extraction:

.. code-block:: text

   5.15 ^ u_dfe.g_tap[15].u_tap.update_q[0]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
   6.21 ^ hold45133/X (sg13g2_dlygate4sd3_1)          0.70
  11.27 ^ hold45006/X (sg13g2_dlygate4sd3_1)          0.63
  12.33 ^ u_dfe.g_tap[15].u_tap.coef_acc_q[7]$_DFF_PN0_/D
          skew1_buf_6, skew1_buf_7, skew1_buf_8 in front of u_dfe.u_gate_coef.u_cell
         -0.58   slack (VIOLATED)

The round's useful-skew step had taken the failing enable of
``u_gate_coef`` (-0.507 ns at the round's start) for a capture register and
put three ``sg13g2_buf_2`` in front of the gate's clock pin (``skew 1:
u_dfe.u_gate_coef.u_cell setup -0.243, launch 1000000000.000, hold 1.097
ns``), since a gate launches no timed path and its own hold paths had slack.
That delays every register under the gate, and the round's hold repair then
put delay cells on the paths into them, two of them on this 7 ns path,
which no later round can take out (the rounds do not remove buffers). The
second round started from -0.576 ns and was stopped.

2.1's last repair therefore leaves clock gates out of the useful skew
(``flow/ordos_eq_compact_spare/eco_fix.tcl``, which patches the step's test
for a clock pin with a test for a gate's output and stops if that test is
not found; seen to stop on a copy of the step with the test changed), and
its rounds run through 2.1's stage so that the patch applies in each
round's session. The stage ran again from the ECO's database.

2.7 Last repair, second attempt
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With clock gates left out of the useful skew, the first round reached
-0.224 ns, with hold at +0.045 ns and the loop at +0.360 ns, and the second
-0.225 ns (``goals missed: setup -0.2249 ns (goal 0.030), hold 0.0509 ns
(goal 0.045), loop 0.3636 ns (bound 0.20)``). The paths left are the
spectral multiplier's, as in run 24's rounds: 35 gates of size 1 and 2 and
no long wire, from ``operand_b_im_q[4]`` (clocked at 5.65 ns) to
``ii_low_q[25]`` (clocked at 5.08 ns), -0.22 ns. The second round's skew
step put no buffer in front of any of its 7 candidates (``skew round 2: 0
buffers in front of 7 registers' clock pins``). Read on the round's
database, the three worst product registers launch paths with 3.98 to
4.20 ns of setup slack, but the hop into their scan input from the previous
flop of their chain has 0.114 to 0.153 ns of hold at the fast corner, under
the step's hold margin and guard of 0.18 ns, which the step reads on every
input.

.. code-block:: text

   ii_low_q[25]  launch slack 4.195   hold fast 0.153 from old_2_re_q[19]/Q to ii_low_q[25]/SCD
   ii_high_q[27] launch slack 4.205   hold fast 0.115 from coef_update_word[4]/Q to ii_high_q[27]/SCD
   ii_low_q[26]  launch slack 3.980   hold fast 0.114 from old_1_im_q[1]/Q to ii_low_q[26]/SCD

2.1's skew test therefore reads hold on the functional inputs only, and the
round's hold repair, which runs after the skew in every round, mends the
scan hop, which has the whole period of setup to spare. The second round
was stopped and the stage ran again from the ECO's database.

2.8 Last repair, third attempt
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the skew step's hold test on the functional inputs, the first round
put 62 buffers in front of 38 registers' clock pins (40 in the second
attempt) and ended at the figures below.

.. code-block:: text

   round 1: goals missed: setup 0.0051 ns (goal 0.030), hold 0.0465 ns (goal 0.045), loop 0.2236 ns (bound 0.20)
   round 2: goals met: setup 0.0519 ns (goal 0.030), hold 0.0574 ns (goal 0.045), loop 0.2720 ns (bound 0.20)

The second round met the stage's goals (run 24's rounds: -0.033, +0.038 and
+0.051 ns), and the final stage and the GDS followed. The final stage's
corner report is listed below.

.. code-block:: text

   corner   check          all decision_loop
   slow     setup        0.052      0.272
   slow     hold         0.098      0.369
   fast     setup         2.19      4.386
   fast     hold         0.057       0.08
   typical  setup        1.565       2.92
   typical  hold         0.063      0.184

2.9 Spare-cell check on the final database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/check_spares.py`` passed 18 of 18 items on
``build/compact_spare/6_final.odb``: 72 groups of 17 cells and 6 tie cells,
2,880 inputs on their group's tie nets, every tie net of at most 8 inputs,
outputs open, no spare on a net of the design, on the 2,881 clock nets or in
the scan chain report, and dont_touch as planned. The largest distance to a
spare of each kind was 208.9 um (``sg13g2_dlygate4sd3_1``, from a cell at
(21.6, 784.4) um) against the bound of 220 um. It failed, as it must, on
release 2.0's final database (``FAIL  counts  no spare cells in
build/compact/6_final.odb``) and on a copy of 2.1's with group 17 removed by
``scripts/spares_remove_group.tcl`` (``FAIL  counts  groups off the plan (1):
17 (11 kinds)``, 17 passed, 1 failed).

``make spare-views`` then wrote 2.1's views with the traced chains (9,114
flops on 8 chains, the 144 spare registers off them) and the spare table,
and the views check with the chain report (``make check-views
VIEWS_DIR=build/compact_spare/views VIEWS_DIE="2351.52 1175.58"
VIEWS_CHAINS=build/compact_spare/reports/scan_chains.txt``) passed, every
chain of the scan stage's length. The last repair moved the first flops of
chains 1 to 5 (run 24: 1 and 2), which the traced table shows. The line
``scan flops off the chains: 1`` of that check undercounts the 144 spare
registers and was not traced. Sign-off and the other own checks were still
to run when this record was written; they are resumed on the same commit
and build folder.
