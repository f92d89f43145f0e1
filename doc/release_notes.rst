.. ============================================================================
.. release_notes.rst
.. Releases of the ordos_eq macro and their weaknesses
.. ============================================================================

========================
Ordos-EQ Release Notes
========================

1. Release 1.0
==============

1.1 RTL freeze
--------------

The RTL is frozen at commit 2e92faa, as ``runs/frozen_rtl.rst`` records. The
frozen netlist synthesizes to 95,116 cells without ABC's buffers and ties,
with 9,111 registers. At 53% starting utilization the floorplan gives a core
of 2,479.20 x 1,239.84 um (3,073,811 um2) and a die of
**2,509.92 x 1,254.96 um (3,149,849 um2)**, 2:1 with its long side south.
The starting utilization on whole rows is 52.5%.

1.2 Sign-off
------------

Release 1.0 of ``ordos_eq`` is the layout of run 15, which is the frozen RTL
(commit 2e92faa) through the flow of commit 3c5ed09. Run 15 took run 14's
database, in which every stage up to the post-route ECO stage had been built
from an empty build folder, through the last repair stage, ``5_4_fix``, and
then ran one whole ``make signoff SIGNOFF_FLAGS=--record``. The verdict was
**SIGNOFF PASS** with 29 checks passed and nothing pending. Setup
(+0.025 ns at the slow corner) and hold (+0.043 ns) were met in both modes
at every corner, and DRC (44 min, no marker), LVS, equivalence, clocks,
electrical, power (113.31 mW) and IR (0.56% VDD, 0.50% VSS) passed among
them. Every own check passed, the decision loop at +0.208 ns slow.
``runs/closure.rst`` records the closure runs.

The record of run 15, ``runs/signoff.csv``, was committed as 8a1ca64. On that
commit, with the build of run 15, ``signoff run signoff/ordos_eq.toml
--release`` gave ``SIGNOFF PASS ordos_eq: 30 passed`` with the release bars
on. The record check was among them, and its 18 items passed, with all 16
recorded figures within their bounds of ``runs/signoff.csv``, none missing
and none unmeasured.

1.3 Targets and results
-----------------------

The targets of the hand-off sheet are listed below with the measured figure
of run 15, unless another source is named. Timing is at the slow corner
(1.08 V, 125 C) with 5% derates and 0.21 ns setup uncertainty unless stated.

=================  =========================================  ====================================================  ==============================================
Target             Specification                              Measured                                              Source
=================  =========================================  ====================================================  ==============================================
Core clock, setup  139.91 MHz (7.147 ns), slow corner,        **+0.025 ns** (0.024609), met at all 18,570           sign-off, run 15
                   5% OCV                                     endpoints, typical +1.628 ns, fast +2.279 ns,
                                                              shift mode +2.215 ns
Hold               slow and fast corners, 50 ps uncertainty   +0.043 ns worst (fast corner), met in both modes at   sign-off, run 15
                                                              every corner
Decision loop      positive setup slack at each corner, own   +0.208 ns slow, +2.866 ns typical, +4.332 ns fast     ``decision_loop_slack`` on sign-off's
                   path group                                 (run 11: +0.094, +2.781, +4.259)                      parasitics, run 15
Ring clock         25 MHz, asynchronous                       +16.98 ns                                             final stage report (``6_final.rpt``, slow
                                                                                                                    corner), run 15
Throughput         at most 1,664 cycles per block, sustained  1,664 (``bench_cycles_per_block``)                    bench run ``workload``, sign-off, run 15
Function           bit-exact against the reference model      11 of 11 bench runs bit-exact, from zero, all-ones    ``tests/bench/run.sh``, sign-off ``gatesim``,
                                                              and random start states, gate-level simulation        run 15
                                                              passes
Outline            2:1, long side south, 53% starting         die 2,509.92 x 1,254.96 um (3,149,849 um2), core      sign-off goals, run 15
                   utilization, frozen                        2,479.20 x 1,239.84 um, 52.5%
Pins               streams on the south edge in the           floorplan and view checks pass                        ``check_floorplan`` in ``make ci``,
                   neighbours' order, ring and scan on the                                                          ``check-views``, run 15
                   west
Layers             signals Metal1 to Metal5, grid Metal5      routing check passes, no shape on TopMetal2           sign-off and ``topmetal2_empty``, run 15
                   and TopMetal1, TopMetal2 free
Scan               full scan, clock gating throughout         7 core chains and 1 ring chain shift their length     ``scan_shift``, run 15
                                                              on the final netlist, 54 clock gates with SCE on
                                                              ``scan_en``
Electrical         kit's slew, load and fanout limits         met at every corner, worst SRAM read-data load        sign-off, run 15
                                                              8.78 fF of 64 (typical, 9.27 fF at the slow corner
                                                              by the final stage's SRAM load table)
Clock slew         150 ps at every clock pin                  88.03 ps worst of 9,111 pins, typical corner (run     sign-off ``clocks``, run 15
                                                              13: 172.72 ps)
Static IR drop     at most 3% per rail                        0.56% VDD, 0.50% VSS                                  sign-off, run 15
DRC and LVS        clean, no waiver                           DRC (44 min, no marker) and LVS pass                  sign-off, run 15
Size               at most 190,000 cells                      95,114 cells by sign-off's count, 24 feedback taps    sign-off, run 15
Coverage           90% of lines and branches                  99.4% of lines, 98.5% of branches                     sign-off, run 15
Mutants            26 of 30, 14 of 20 in control              28 of 30, 20 of 20 in control                         sign-off, run 15
Power              no budget (release 1.2 at most 102.0 mW    113.31 mW (1.0, run 15), 113.37 mW (1.1, run 16),     sign-off ``power`` of each release
                   on the workload, typical corner)           **101.06 mW** (1.2, run 18)
=================  =========================================  ====================================================  ==============================================

1.4 Contents
------------

Release 1.0 contains the items listed below.

- The RTL (``rtl/``, frozen at 2e92faa), the reference and schedule models,
  and the testbench and unit benches with their vectors.
- The constraints of the ``func`` and ``shift`` modes and the flow from RTL to
  GDS (``flow/``), with the sign-off configuration and the locked limits
  (``signoff/``).
- The hand-off views that ``make views`` writes from the final database. These
  are GDS, LEF, Liberty and SPEF at the slow, typical and fast corners, the
  netlist with scan, the SDC of each mode at each corner and the pin plan.
  They are built, not committed. ``make check-views`` holds them to the
  layout and the budgets, and reads each SDC without the sign-off command's
  files.
- The specification, schedule, interface, integration notes and design
  review (``doc/``), and the run records with the layout pictures (``runs/``).

The known weaknesses of 1.0 are listed in section 7. They are the thin setup
margin at the slow corner, the decision loop's registers spread over four
leaf nets of the tree, the engine's ``step`` enable that relies on the tree
stage's repair, two surviving mutants that cannot reach an output, and
figures that rest on the kit's SRAM models.

2. Release 1.1
==============

2.1 Change
----------

Release 1.1 is release 1.0's layout with one ECO, which registers the
engine's clock-gate enable ``step`` beside its loads (``runs/eco_step.rst``).
In 1.0 the sequencer decodes ``step`` from its counters, and one net takes it
across the die to the engine's clock gate, which is clocked 2.9 ns ahead of
the counters, and to both delay memories. The gate's enable met by
0.079 ns. In 1.1 the sequencer decodes the step of the next cycle from the
same counters, and one register beside the gate and one beside each delay
memory take it. No output moves by a cycle.

The frozen RTL and 1.0's flow are not edited, so ``make`` still rebuilds 1.0.
``eco/step_early.patch`` changes a copy of the RTL and
``eco/step_early_bench.patch`` the unit benches. ``make eco`` builds the ECO in
``build/eco1/`` from the patched copy and its synthesis. It runs the stage
``flow/ordos_eq/eco_step.tcl`` on 1.0's last repair stage, then 1.0's last
repair stage and final stage on its result. ``signoff/ordos_eq_eco1.toml``
signs it off with the same locked limits, a ``[frozen]`` table against 1.0's
database (ports, pins, pin order, outline and placement) and goals on the
cells added and removed.

2.2 Sign-off
------------

Run 16 is ECO 1 on run 15's layout, made by ``make eco`` at commit 7d6135b
from run 15's build folder, and signed off by
``make eco-signoff SIGNOFF_FLAGS=--record``. It gave ``SIGNOFF PASS
ordos_eq_eco1: 30 passed`` with setup +0.052 ns and hold +0.042 ns, and
every step path had over 1.0 ns of setup slack. Its record is in
``runs/signoff.csv`` (commit e16bf4a). The patched unit benches and the six
own checks passed too, the step paths among them. Its main figures against
1.0 are listed below, from sign-off unless another source is named.

=====================================================  ======================  ======================================================================
Figure                                                 Release 1.0 (run 15)    Release 1.1 (run 16)
=====================================================  ======================  ======================================================================
Setup, slow corner                                     +0.025 ns               **+0.052 ns**
Hold, worst (fast)                                     +0.043 ns               +0.042 ns
Decision loop, slow                                    +0.208 ns               +0.207 ns (``decision_loop_slack``)
Step enable into the engine's clock gate, slow         +0.079 ns               **+3.489 ns** (``check-step-paths``)
Step paths into the delay memories, slow / worst hold  +0.870 ns / +0.396 ns   +4.906 ns / +0.083 ns (``check-step-paths``)
Cells                                                  95,114                  95,157, 116 added, 3 removed, none of 1.0's moved (``frozen``)
Power, IR drop                                         113.31 mW, 0.56%        113.37 mW, 0.56%
DRC, LVS, equivalence                                  pass                    pass (DRC 48 min, no marker)
Pins, outline, SDC                                     frozen                  unchanged (``frozen``, views compared by ``scripts/compare_views.py``)
Throughput                                             1,664 cycles per block  1,664 (``bench_cycles_per_block``)
=====================================================  ======================  ======================================================================

Release 1.1 of ``ordos_eq`` is the layout of run 16. On commit e16bf4a, with
run 16's build, ``signoff run signoff/ordos_eq_eco1.toml --release`` gave
``SIGNOFF PASS ordos_eq_eco1: 31 passed`` with the release bars on. The
record check was among them, and its 18 items passed, with all 16 recorded
figures within their bounds of ``runs/signoff.csv``, none missing and none
unmeasured. Its DRC ran 880 s here against 2,871 s in the recording run,
because for a release of over 10,000 cells sign-off leaves out the kit's
extra rules (590 rules against 862, as its report says). The full deck
therefore passed on that GDS in the recording run only.

2.3 Contents and integration
----------------------------

Release 1.1 contains all of release 1.0, the two patches under ``eco/``, the
ECO's stage and configuration, and the hand-off views that ``make views``
writes into ``build/eco1/views/``.

What an integrator sees change is in the integration notes (Ordos-EQ
Integration Notes, section 10). No pin, outline or constraint moves, the
functional port arcs stay within 0.001 ns and the scan port arcs within
0.016 ns, and two scan chains are one or two flops longer.

The known weaknesses of 1.1 are those of 1.0 in section 7 without the step
enable, and these others. The setup margin is still thin (+0.052 ns), the
hold slack into ``u_dly64``'s enables is 0.083 ns at the fast corner, the
register beside ``u_dly64`` hangs on a new leaf buffer, the ECO's stage and
configuration repeat parts of 1.0's, and its review came after two
development trials. A whole ``make signoff`` from an empty build folder has
since rebuilt 1.1 with the other two releases and passed (power recovery
record, section 5).

3. Release 1.2
==============

3.1 Change
----------

Release 1.2 is release 1.1's layout with a second ECO that sizes down the
clock tree (``runs/power_recovery.rst``). The hand-off sheet sets no power
budget, and this release was asked for as 10% below 1.1 on the same workload,
at most 102.0 mW, with no timing margin given away. In 1.1 the clock tree
drew 29.4 mW of 113.37 mW, built from buffers of 8 and 16 sized for the slew
limit at the slow corner. No other candidate reached 1.5 mW, and the change
touches no logic, pin, flop or scan chain.

``make eco2`` builds the ECO in ``build/eco2/`` from 1.1's final database with
three stages of its own and then 1.1's last repair and final stages
unchanged. ``flow/ordos_eq/eco_clock_size.tcl`` steps clock buffers down one
size at a time under setup, hold, decision-loop and clock-slew guards and
adds hold cells, and ``eco_clock_route.tcl`` routes again only the nets of the
changed cells. ``eco_clock_margin.tcl`` then holds the release's margins on
the extracted routes (0.025 ns setup, 0.20 ns decision loop, 0.04 ns hold)
in two rounds, each in a session of its own. Where a margin is missed, every
endpoint under 0.06 ns gives back the resized buffers of its launch's own
part of the clock at 1.1's sizes, and the endpoints are read again after
each pass. Hold cells are then added, and the changed nets are routed again.
``signoff/ordos_eq_eco2.toml`` signs it off with the same locked limits, a
``[frozen]`` table against 1.1's database (ports, pins, pin order, outline
and placement) and goals on power, setup, hold and the cells added,
resized, moved and removed. The plan and stages were reviewed before they
ran in the build folder (design review record, section 6).

3.2 Sign-off
------------

Run 18 is ECO 2 made by ``make eco2`` at commit 33ddbfa in the build folder
of run 17, whose sizing and routing stages it kept by their stamps. Run 17,
the first run, had one margin round and stopped at +0.019 ns. Run 18 was
judged by ``make eco2-judge SIGNOFF_FLAGS=--record``, which met all 13 goals
and recorded ECO 2's figures in ``runs/signoff.csv`` (commit c2f8dd3). That
run's verdict was ``SIGNOFF FAIL`` only because the two pending rows of run 17
had nothing left to fail under them, and they were removed in the same
commit. On that commit, with run 18's build,
``signoff run signoff/ordos_eq_eco2.toml --release`` gave
``SIGNOFF PASS ordos_eq_eco2: 31 passed`` with the release bars on. The
record check was among them, and its 18 items passed, with all 16 recorded
figures within their bounds of ``runs/signoff.csv``, none missing and none
unmeasured. As for 1.1, the release run ran 590 DRC rules, and the full deck
of 862 rules passed on this GDS in the recording run. Every own check passed
on run 18 (``make eco2-checks``).

Release 1.2 draws 101.06 mW against 1.1's 113.37 mW and the goal of
102.0 mW, with setup +0.065 ns and hold +0.0405 ns, so every goal is met.
Its figures against 1.1 are listed below, from sign-off unless another
source is named.

===================================================  ======================  =============================================================================
Figure                                               Release 1.1 (run 16)    Release 1.2 (run 18)
===================================================  ======================  =============================================================================
Power, typical corner, workload window               113.37 mW               **101.06 mW** (goal 102.0)
Clock tree with its gates                            29.37 mW                17.36 mW (``make power-split``)
Setup, slow corner                                   +0.052 ns               **+0.065 ns** (goal 0.025)
Hold, worst (fast)                                   +0.042 ns               +0.0405 ns (goal 0.04)
Decision loop, slow                                  +0.207 ns               +0.255 ns (``decision_loop_slack``)
Setup endpoints within 0.1 ns, slow                  18 of 18,577            19 of 18,577 (sign-off's timing table)
Cells                                                95,157                  95,341, 184 added, 2,016 resized in place, none moved or removed (``frozen``)
IR drop                                              0.56%                   0.47%
Clock-pin slew (typical), port-register skew (slow)  88.03 ps, 0.296 ns      103.04 ps, 0.301 ns (limits 150 ps, 0.5 ns)
LVS, equivalence, electrical, antenna                pass                    pass
DRC                                                  pass                    pass (52 min, no marker)
Pins, outline, source SDC                            frozen                  unchanged (``frozen``, views compared by ``scripts/compare_views.py``)
Throughput                                           1,664 cycles per block  1,664 (``bench_cycles_per_block``)
===================================================  ======================  =============================================================================

The picture at the top of the README is run 18's layout
(``runs/units_18.png``).

3.3 Contents and integration
----------------------------

Release 1.2 contains all of release 1.1, the three ECO 2 stages and their
configuration, and the hand-off views that ``make views`` writes into
``build/eco2/views/``. What an integrator sees change is in the integration
notes (Ordos-EQ Integration Notes, section 11). No pin, outline or source
constraint moves, but the ``clk`` latency is 0.28 ns longer at the slow
corner, so the written port delays and the port arcs move with it. The hold
cells on the ``ring_in_data*`` inputs move their arcs by up to 0.8 ns
against a 40 ns period.

``runs/signoff.csv`` holds the records of all three configurations. One
``make signoff`` from an empty build folder rebuilt all three and passed
each (power recovery record, section 5).

4. Release 2.0
==============

Release 2.0, ``ordos_eq_compact``, is release 1.1's logic taken through the
whole flow in a slot of 2,351.52 x 1,175.58 um, with power at most 102.0 mW.
Its plan is section 19 of the Ordos-EQ Specification, and its runs are
recorded in ``runs/compact.rst``. Its layout is that of run 24, signed off
with ``SIGNOFF PASS ordos_eq_compact: 29 passed``; section 4.1 gives its
figures and section 12 of the integration notes what changes for the top.

Run 19 placed the derivative at 69% local density and built a first tree
that met clock-pin slew at every corner but drew 21.8 mW against the tree's
budget of 17.3 mW. Runs 20 and 21 set the tree's cells and steps (root and
balance buffers of ``sg13g2_buf_4``, 811 of 836 upper buffers and 925 of
1,230 leaves stepped down), for 14.56 mW on placement estimates. Run 21
routed to no marker with the decision loop at -0.204 ns. Run 22 delays the
loop's capture gate by three buffers at the tree stage and routed to no
marker at -0.819 ns of setup and -0.046 ns in the loop.

On the routed database, 1.x's post-route ECO stage cannot buffer: the
resizer fails to build the trees of the nets that it would buffer from the
session's global routes (1,001 warnings ``RSZ-0075`` in run 22's first round;
no setup buffer in any round of 1.x's stage either), and in run 22's second
round the same step stopped the stage (``RSZ-0074``). Of three changes tried
in the derivative's own ``flow/ordos_eq_compact/eco.tcl`` (run record,
section 3.1), a fresh global route changed nothing, and repairing on the
placement's trees and estimates strung rebuffer chains that routed to
-1.725 ns and stopped on ``EST-0104``. A setup repair without buffering
gave exactly 1.x's moves in the first round and crashed in the second in
buffer removal, which builds the same trees. With only cell sizing and pin
swaps, the only moves that took effect in any round of 1.x's stage or of run
22's, the stage met the loop (+0.147 ns) and hold (+0.022 ns at the fast
corner) but left setup at -0.888 and then -1.098 ns after its two rounds'
reroutes, and its third round stopped on the same trees in its fanout and
slew repair. 1.x's post-route ECO stage therefore does not serve the
derivative as it stands. The routed misses are of two
kinds (run record, section 3.2): drivers of the smallest size on long wires,
and the DFE's paths from the registers under the loop's capture gate, which
the tree stage delays, to the error registers under ``u_gate_output``
(0.70 ns of skew against them).

Run 23 changes the derivative's stages where those causes showed
(specification, section 19.8; run record, section 4): the tree stage gives
``u_gate_output`` as many buffers as the loop's capture gate, the
global-route stage repairs setup with buffering on the global routes
(-0.788 to -0.506 ns, TNS -92.2 to -15.43 ns), the ECO stage runs one round,
and the derivative's last repair stage buffers long wires beside their
drivers, puts useful skew on failing capture registers whose launched paths
have slack to spare, and repairs the loop to its own bound of +0.20 ns. A
what-if of that last repair on run 22's ECO result gave -0.205 ns routed
from -1.098 ns (run record, section 3.3). On run 23 the ECO round left
-1.059 ns with hold and the loop met, and the last repair's first round
took that to -0.022 ns (loop +0.299 ns, hold +0.003 ns), after which its
second round stopped on a tool error (``EST-0104``). That round's database
was taken through the final stage and measured by sign-off: ``SIGNOFF
FAIL`` with 25 checks passed, power 98.81 mW (goal 102.0 mW), DRC, LVS and
IR (0.51%) passing, and setup -0.021 ns, hold -0.182 ns (the scan input of
chain 1 into its first flop, which is clocked 1.32 ns after the port
registers' mean and so also fails port-register skew) and two slew pins
failing (run record, section 4.1). The own checks on it failed clock-pin
slew at the slow corner (168.0 ps) and the derivative's floorplan check on
the final database.

Run 24 changes only the derivative's last repair stage, where run 23's
sign-off showed the causes (run record, section 4.2): each round runs in an
openroad session of its own and rounds go on until the stage's goals are
met; hold is repaired to 0.06 ns in every round; the first round makes a
flop near the clock's mean arrival the head of scan chains 1 and 2, whose
first flops were port registers 1.32 and 0.46 ns late, and gives the 18
output registers under ``u_gate_output`` (up to 0.70 ns late) a clock
branch of their own from an earlier net of their gate's tree; clock buffers
with a pin over 0.145 ns at the slow corner are sized up before each
round's repair; nets whose driver reads over 1.5 ns of slew get a buffer
beside it; and port registers take no useful skew. Its three rounds gave
-0.033, +0.038 and +0.051 ns of setup, and hold +0.051, +0.035 and
+0.061 ns at the fast corner, with the loop at +0.34 ns (stage reports).
The flow's sessions had also read the port paths against another reference
register than sign-off's (0.40 ns later at the slow corner), which is why
run 23's flow read ``scan_in[1]``'s hold as met.

4.1 Sign-off
------------

``make compact-signoff SIGNOFF_FLAGS=--record`` on run 24 gave ``SIGNOFF
PASS ordos_eq_compact: 29 passed; not applicable: frozen, rebuilt, levels,
faults, record`` and every own check passed (run record, section 5.1).
On the committed record (3df4aab), ``signoff run
signoff/ordos_eq_compact.toml --release`` on run 24's build gave ``SIGNOFF
PASS ordos_eq_compact: 30 passed`` with the release bars on; its record
check passed all 18 items, and its DRC ran 590 rules in 821 s with no
marker (the recording run's full deck, 41 minutes, had none either). ``git
diff c2f8dd3 3df4aab`` on the 1.x stage inputs (``flow/ordos_eq``,
``flow/lib``, ``constraints``, ``rtl``, ``eco``, ``design.json``) and the three
1.x configurations is empty, and ``signoff run --only lock,design`` passed
on each of them. Run 24's build folder holds stages that ``make`` built from
the same committed inputs over runs 22 to 24 (each stage reruns when its
inputs' content changes). Runs 25 and 26 rebuilt the derivative from an
empty build folder, run 26 in one ``make compact-signoff
SIGNOFF_FLAGS=--record`` on ca6478b: every stage database equals run 24's,
the GDS's layout is identical, and sign-off gave ``SIGNOFF PASS
ordos_eq_compact: 29 passed`` with the same figures and every own check
passing (run record, sections 5.3 and 5.4). The figures are listed below
against release 1.2, from sign-off unless another source is named.

=================================  ======================  =======================================================
Figure                             Release 1.2 (run 18)    Release 2.0 (run 24)
=================================  ======================  =======================================================
Die                                2,509.92 x 1,254.96 um  2,351.52 x 1,175.58 um (87.8% of the area)
Setup, slow                        +0.065 ns               +0.0512 ns (goal 0.025)
Hold, worst                        +0.0405 ns              +0.0608 ns, fast corner (goal 0.04)
Decision loop, slow                +0.255 ns               +0.340 ns (own check, bound 0.20 ns)
Port-register skew, ``clk``        0.311 ns                0.298 ns slow
Clock-pin slew                     103.04 ps typical       94.66 ps typical; 147.6 ps slow, 62.5 ps fast (own
                                                           check, 150 ps at every corner and mode)
Power, typical, workload           101.06 mW               98.99 mW (goal 102.0 mW)
IR drop                            0.47% VDD               0.51% VDD, 0.43% VSS
DRC, LVS                           pass                    pass (DRC 41 minutes, no marker)
Cells (sign-off's logic count)     95,341                  95,157
Cycles per block                   1,664                   1,664
=================================  ======================  =======================================================

5. Release 2.1
==============

Release 2.1, ``ordos_eq_compact_spare``, is release 2.0 laid out again with
72 groups of spare cells, so that a late functional fix can be made in the
metal and via layers only once the next chip's base layers are ordered. Its
plan is section 20 of the Ordos-EQ Specification, and its runs are recorded
in ``runs/compact_spare.rst``. Logic, slot, floorplan, pins, grid, clocks,
modes, constraints and limits are release 2.0's. Each group holds two
``sg13g2_sdfrbp_1``, two ``sg13g2_mux2_1``, three each of ``sg13g2_nand2_1``
and ``sg13g2_nor2_1``, one each of ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``,
``sg13g2_xor2_1``, ``sg13g2_buf_4`` and ``sg13g2_dlygate4sd3_1``, two
``sg13g2_inv_2`` and six ``sg13g2_tielo``, 339 um2 in all, with every input
tied low and every output open.

The spare stage reads 2.0's global placement as ``make compact`` builds it,
places a group at the centre of each of 12 by 6 cells of 193.4 um, moves the
11 points that fall on a macro or halo to the nearest free rows, and leaves
the legalization to the placement stage. Run 27 showed on a scratch copy
with one group that sign-off needs no entry for the spares once every input
is tied, and that an open clock pin fails ``structure`` and ``constrained``.
Run 28 placed and built the tree within 0.02 ns of run 24. Its global route
stage then stopped on its incremental route of the repaired nets
(``GRT-0116``), where a whole route of the same netlist had no overflow, so
2.1's global route stage routes the repaired netlist whole. The spares add
routing demand only beside their groups (run record, section 2.3).

Run 28's first last-repair attempt showed that 2.0's useful-skew step takes
a failing clock-gate enable for a capture register: it buffered
``u_gate_coef``'s clock, the hold repair put delay cells on paths into the
gate's registers, and a tap's path missed by 0.58 ns through two of them.
2.1's last repair leaves clock gates out of that step (run record, section
2.6). 2.0's stage has the same test, but its rounds in run 24 skewed no gate.
The second attempt stalled at -0.225 ns because the same step reads hold on
a register's scan input, where the hop from the chain's previous flop had
0.11 to 0.15 ns at the fast corner, so the spectral multiplier's product
registers got no skew although they launch paths with 4 ns to spare. 2.1's
step reads hold on the functional inputs only and leaves the scan hop to
the round's hold repair (section 2.7). The third attempt runs the stage so
changed, and 2.1's final stage, views, sign-off and release run follow it.

6. Releases 1.3 and 2.0.1
=========================

6.1 Change
----------

Releases 1.0 to 2.0 load each crossing's data register while the sending
domain is in reset. The reset clears the request flop and sets the pending
flag, so the ring's ``bundle_load`` and the status sender's ``load`` are 1
for the whole reset. A ring reset while ``bundle_req`` is 1 therefore lets the
core copy the registers' reset values, or a word that mixes old and new
fields, and a core reset after an odd number of status words clears MSE and
STATUS.lock in the ring. Both break the Ordos-EQ Interface, sections 9.1 and
9.2, and collision cases 12 and 13.

Releases 1.3 and 2.0.1 load each data register only while its domain is out
of reset, so that a copy taken during the reset is the last word sent.
``eco/crossing_reset.patch`` changes ``ring_regs`` and ``status_sender``, and
the frozen RTL stays as it is. ``eco/crossing_reset_bench.patch`` adds the
unit bench ``tests/unit/crossings``, which asserts each reset at every offset
within a period of the sending clock, against eight phases of the other
clock, with the request at 0 and at 1, and checks the copy in every cycle of
the reset and the reset values after the release. On the frozen RTL the two
cases with the request at 1 fail (the core takes 0x1d80500d7, the defaults,
and the ring reads MSE 0x0000 and lock 0); on the patched copy all four pass.

Each release is a logic ECO on the final database of the release before it,
release 1.2 for 1.3 (``make eco3``, ``build/eco3/``) and release 2.0 for
2.0.1 (``make compact-eco``, ``build/compact_eco1/``).
``flow/ordos_eq/eco_crossing.tcl`` puts an ``sg13g2_and2_1`` of the clock
gate's enable and the domain's synchronized reset in front of the clock gate
of each data register. It takes the reset from the branch of that
crossing's reset tree nearest the gate with room under the fanout limit of
8, legalizes only the two new cells, routes the changed nets and saves the
result as the database that the final stage reads, which then runs
unchanged. The configurations ``signoff/ordos_eq_eco3.toml`` and
``signoff/ordos_eq_compact_eco1.toml`` keep the limits and goals of the
release they start from, with a ``[frozen]`` table against its final
database (ports, pins, pin order, outline and placement) and goals of at
most 10 cells added and none moved or removed.

6.2 Sign-off
------------

Both ECOs start from rebuilds made from the committed files in clean clones
with empty build folders (run record ``runs/crossing_eco.rst``). The
rebuild of 1.0 to 1.2 (run 31) reproduced run 18's final-stage figures to
the last digit, and its views give the integration notes' tables of
release 1.2 unchanged. The rebuild of 2.0 (run 29) departs from run 24 in
the first round of its last repair stage, for a reason that was not found,
and its final stage reads setup +0.053 ns, hold +0.060 ns and the loop
+0.340 ns (run 24: +0.051, +0.061 and +0.340 ns); the tables written from
its views differ from run 24's by at most 0.005 ns. Sign-off of run 29
with 2.0's configuration gave ``SIGNOFF PASS ordos_eq_compact: 29 passed``,
its record check holding every recorded figure within 2% of run 24's, and
all 8 own checks passed.

Release 1.3 is run 32, ECO 3 on run 31, and release 2.0.1 is run 30, the
same ECO on run 29. ``make eco3-signoff`` and ``make compact-eco-signoff``
with ``SIGNOFF_FLAGS=--record`` gave ``SIGNOFF PASS ordos_eq_eco3: 29
passed`` and ``SIGNOFF PASS ordos_eq_compact_eco1: 29 passed`` (not
applicable: lock, rebuilt, levels, faults, record), and every own check and
unit bench passed. The lock is compared by the release runs, since the
clones held no copy of the customer's limits. On the committed record
(b30bb9e), ``signoff run ... --release`` gave ``SIGNOFF PASS
ordos_eq_eco3: 31 passed`` and ``SIGNOFF PASS ordos_eq_compact_eco1: 31
passed``, each comparing the lock and the record (run record, sections 4.2
and 5.4). The ``frozen`` check found no
change of ports, pins, pin order, outline or placement against the start,
with 2 cells added and none removed, resized or moved. The figures are
listed below, from sign-off unless another source is named.

=================================  ==================  ==================  ==================  ==================
Figure                             1.2 (run 18)        1.3 (run 32)        2.0 (run 24)        2.0.1 (run 30)
=================================  ==================  ==================  ==================  ==================
Setup, slow (goal 0.025 ns)        +0.0652 ns          +0.0653 ns          +0.0512 ns          +0.0535 ns
Hold, fast (goal 0.04 ns)          +0.0405 ns          +0.0416 ns          +0.0608 ns          +0.0595 ns
Decision loop, slow (own check)    +0.255 ns           +0.254 ns           +0.340 ns           +0.343 ns
Power, typical (goal 102.0 mW)     101.06 mW           101.06 mW           98.99 mW            98.99 mW
Clock slew, typical                103.04 ps           103.04 ps           94.66 ps            94.42 ps
IR drop, VDD                       0.47%               0.47%               0.51%               0.51%
Nets routed again by the ECO       --                  176                 --                  42
Cells, buffers and ties aside      95,341              95,096              95,157              95,096
DRC markers, LVS                   0, pass             0, pass             0, pass             0, pass
=================================  ==================  ==================  ==================  ==================

The cell count follows the patched copy's synthesis, which ABC maps afresh,
and equivalence proved each layout's netlist equal to it at all 9,114
registers and 28 outputs with scan off. What changes for the top is in the
integration notes, section 14: no pin, outline, constraint file or scan
chain, and port arcs within 0.005 ns.

7. Known weaknesses
===================

The list below holds what the checks showed or left out.

- Releases 1.0, 1.1, 1.2 and 2.0, and 2.1 as it stands, reload each
  crossing's data word during the sending domain's reset (section 6.1).
  Releases 1.3 and 2.0.1 mend it.
- In 1.3 and 2.0.1 the data register's clock-gate enable falls when the
  reset pin falls, asynchronously to the sending clock. A reset asserted
  within the gate's setup time before a loading edge can shorten that edge's
  gated clock, as it can for any register that the reset does not clear.
- Release 2.0's layout no longer rebuilds identically from the committed
  files: on the machine of runs 29 to 32, ``make compact`` matched run 24 up
  to the post-route ECO stage and departed in the first round of the last
  repair stage (run record ``runs/crossing_eco.rst``, section 3). Runs 25
  and 26 had rebuilt run 24 exactly on the earlier machine. The cause was
  not found. Release 2.0.1 is therefore the ECO on run 29's layout, not on
  run 24's, and run 24's build folder is no longer on hand. Run 29 passes
  2.0's sign-off with figures within 2% of run 24's.
- Release 1.3's hold margin at the fast corner is 1.6 ps over the goal of
  0.04 ns (+0.0416 ns, run 32), as 1.2's was 0.5 ps (+0.0405 ns).
- The crossing ECO stage (``flow/ordos_eq/eco_crossing.tcl``) repairs
  antennas for at most three rounds but, unlike the clock ECO stages, does
  not stop when violations are left after them; it stops only on unrouted
  nets. In runs 30 and 32 the first check found none (0 net and 0 pin
  violations), and sign-off's antenna check passed on both.
- ``duplicates`` shows that ``eco_crossing.tcl`` repeats netlist helpers of
  ``eco_step.tcl`` and the routing and antenna loop of ``eco_fix.tcl``,
  ``eco_clock_lib.tcl`` and ``route.tcl``. Sharing them would change the
  inputs of released stages, so they stay.
- The crossing bench asserts each reset with the crossing idle, never in
  mid-transfer or with a write pending, does not assert both resets together,
  and models no synchronizer delay or metastability, so a mixed word cannot
  arise in it.

No item of the 1.x releases is pending, since ``signoff/pending`` was removed
once run 18 met ECO 2's goals.

- Release 2.1's flow passes the tied-off spare registers in its own
  constraint check by name: ``check_setup`` lines of the form
  ``spare_NN_sdfrbp_1_N/CLK`` are left out, and the count line only when it
  equals theirs. The prefix matches nothing in the design, and the spare-cell
  check holds every spare register's clock to a tie net of its group, but a
  register of the design named so would be passed too.
- 2.1's global route stage replaces 2.0's incremental route after the repair
  with a whole route, because the incremental route ended with congestion
  on run 28. The incremental route writes no congestion report, so where it
  failed was not seen; the whole route of the same netlist had no overflow.
- 2.1's useful-skew step no longer guards the hold of a register's scan
  input, so a skewed register's scan hop is left to the round's hold repair
  and, in the shift mode, to sign-off's hold check.
- 2.0's last repair stage takes a failing clock-gate enable for a capture
  register in its useful-skew step, which delays the gate's whole subtree.
  Its rounds in run 24 skewed no gate, and 2.1's stage leaves gates out.
- The spare groups' reach is held to 220 um, the bound that the 193.4 um grid
  and the group's width give, against the plan's figure of about 200 um;
  the tree database of run 28 measured 208.9 um at worst.

- Until ca6478b the derivative's floorplan check read the starting
  utilization from 1.x's floorplan report, so in the build folder of runs
  19 to 24 its utilization item passed on 1.x's cell area (0.5989 for
  0.5991), and in a folder without 1.x's it stopped (run 25's first
  sign-off part, run record, section 5.3). Release 2.0's recording and
  release runs (run 24, 3df4aab) predate the fix; run 26 passed it on
  ca6478b with the same layout.
- Release 1.2 meets sign-off's clock slew limit of 150 ps at the typical
  corner (103.0 ps by ``scripts/clock_pin_slew.tcl`` on run 18's database
  and sign-off's parasitics, 103.04 ps by sign-off), but not at the slow
  corner, where 269 of its 9,175 register, gate and SRAM clock pins read
  over 150 ps, the worst 163.8 ps at
  ``u_fft_engine.g_rotate_j[7].u_rotate.y_re[7]``. The inputs of its tree
  buffers read up to 409.8 ps at the slow corner (at
  ``clkbuf_0_u_dfe.prepare_clk``, behind a clock gate's long output wire).
  Release 2.0 holds its clock pins to 150 ps at every corner and mode with
  that check; the tree buffers' inputs are reported, not held.
- In release 1.0 three input-port registers (``user_q[0]``, ``user_q[1]`` and
  ``win_write``) stand at x = 515 to 524 um, east of x = 470 um where
  ``u_buf``'s halo begins, although specification section 18.3 has the input
  port west of ``u_buf``. The floorplan check holds the stream registers west
  of ``u_buf`` only for release 2.0, whose floorplan places them.
- Release 2.0's tree stage moves the decision loop's four clock gates to
  the centroid of their loop registers, away from their enable logic. In
  run 22 the enable of ``u_gate_coef`` from the core reset synchronizer is
  the worst routed path (-0.82 ns), its last gate driving 0.13 pF over that
  wire to a gate clocked 2.8 ns ahead of the synchronizer. The repair stages
  are left to buffer it; the tree stage does not place the gates' enable
  logic with them.
- The post-route ECO stage of 1.x never buffers in its setup repair: on the
  routed database the resizer cannot build the trees of the nets that it
  would buffer from the session's global routes (221 warnings ``RSZ-0075``
  in run 15's stage, 1,001 in run 22's first round), so its rounds only
  resize and swap pins, and release 1.0's closure rested on the last repair
  stage for its buffers. On run 22 the same trees stopped the stage's
  later rounds (``RSZ-0074``, and a crash in buffer removal with buffering
  off) whatever moves it kept.
- Release 2.0's loop capture step delays every register under
  ``u_gate_loop``, and the DFE's paths from those registers to the error
  registers under ``u_gate_output`` lose that delay: on run 22's route
  database they missed by up to 0.56 ns with 0.70 ns of skew against them
  (run record, section 3.2). From run 23 the output capture step gives
  ``u_gate_output`` as many buffers; paths launched under ``u_gate_output``
  to other gates' registers lose that delay in turn, which was read only as
  far as the worst endpoints of runs 22 and 23.
- Release 2.0's last repair stage stopped in its second round on
  ``EST-0104`` when that round ran in the first round's session (run 23).
  From run 24 each round runs in an openroad session of its own, and the
  three rounds of run 24 ran. The cause is read from the estimator's
  message (a repair command started on a netlist edited since the
  estimator's last update), not traced in its source. The stage's goals
  (setup 0.030 ns, hold 0.045 ns) are 5 ps over the configuration's, an
  allowance for the distance between the stage's extraction and sign-off's
  that was not measured; run 24 read +0.051 and +0.061 ns in both.
- The scan stage (1.x's, which orders chains by location) made
  ``u_dfe.round_index_q[0]``, deep in ``u_gate_round``'s tree, the first flop
  of chain 1, and run 23's sign-off read it 1.32 ns after the clock's mean
  (port-register skew, and hold from ``scan_in[1]``). From run 24 the last
  repair moves such heads (chains 1 and 2), so the scan stage's report
  ``reports/scan_chains.txt`` still names the old first flops of those two
  chains; the moves are listed in ``reports/5_4_fix_port_registers.txt``,
  and the scan shift check, which flushes the final netlist, counts the
  chains' lengths only.
- The flow's sessions load three corners, and the constraints' port budgets
  then count from the register nearest the mean at all three; sign-off
  loads one corner a session and takes the register nearest that corner's
  mean. On run 23 the two stood 0.40 ns apart at the slow corner
  (``u_dfe.g_tap[15].u_tap.coef_acc_q[13]`` against
  ``u_sequencer.product_pipe_bin[0][3]``), so the flow reads the hold of
  input ports up to that much better than sign-off does, and of output
  ports worse; the flow's setup and hold repair of port paths is not
  corrected for it. Run 24's port paths passed at sign-off.
- Release 2.0's tree stage guards clock-pin slew at 0.14 ns on placement
  estimates, and run 23's routed tree read 168.0 ps at the slow corner
  (117 of 9,175 pins over 150 ps). From run 24 the last repair sizes up the
  driver of each clock net with a pin over 0.145 ns at the slow corner
  before each round (77 and 9 buffers), and the routed tree reads 147.6 ps
  at the slow corner, 2.4 ps under the limit; the clock gates'
  ``sg13g2_slgcp_1`` outputs, which drive their subtrees' first buffers up
  to 285.4 ps, have no larger size and are reported, not held.
- The derivative's floorplan check traces each stream port to its register,
  and each scan chain and clock gate, without the buffers, diodes and hold
  cells of the later stages, so it holds on the global placement's
  database only; on run 23's final database it failed ("has no register").
  From run 24 its own-check run reads the global placement, as CI does.
- Release 2.0's global-route stage leaves the rebuffer chains of its setup
  repair in (303 chained rebuffers in run 23), since taking them out crashed
  in the global router; their routed delay was not read on its own.
- Release 2.0's useful-skew step puts up to three ``sg13g2_buf_2`` in front
  of failing capture registers' clock pins (62 buffers on 63 registers in
  run 23's first round; 51 on 47, then 1 and 2, in run 24's rounds).
  Their hold guard counts the worst hold over every
  input pin and corner on placement estimates of the new nets, and the
  stage's hold repair is left to mend the rest; the extracted result of
  that round read hold at +0.003 ns slow and +0.006 ns fast.
- Release 2.0's loop capture step and its what-if were judged on placement
  estimates and on a fresh session's reading of the routing stage's SPEF,
  which left 1,628 drivers without parasitics and read the routed database
  about 0.8 ns better than the stage's own report (-0.204 against
  -1.003 ns on run 21). Only the step from one buffer to the next (0.088 ns
  of loop slack each) was used from it.
- Release 2.0's last repair builds the output registers' clock branch
  itself (one ``sg13g2_buf_8`` midway from
  ``clknet_1_0_0_u_dfe.output_clk`` and three ``sg13g2_buf_4`` leaves on run
  24), not with the tree builder, and removes the tree buffers that it
  leaves without a load. The branch's arrival is as sign-off measured it
  (the port registers' worst skew, 0.298 ns, is another register's); it
  was not balanced against the rest of the gate's tree.
- In the first round of release 2.0's last repair, the nets that the port
  register moves edit keep their extraction, or have none, until the
  round's own extraction, since the estimator's call for one net
  (``est::estimate_parasitic_net``) crashed (signal 11) in a trial session;
  that round's repair read them so, and the later rounds read them
  extracted.
- Run 21's tree database was built in a scratch folder and copied into the
  build folder with its stage stamp (runs/compact.rst, section 2); run 22's
  tree stage ran in the build folder itself.
- The derivative's tree stage (``flow/ordos_eq_compact/cts.tcl``) repeats
  the decision loop check's walk from the decision copies to the loop's
  registers (``scripts/decision_loop_slack.tcl``), which ``duplicates``
  shows. Sharing it would add a file to the tree stage's inputs and rerun
  every stage after it, so it waits for the next change of that stage. Its
  last repair stage (``eco_fix.tcl``, ``clock_path_up``) walks a register's
  clock path up the tree in the shape of the tree stage's ``clock_path``,
  which ``duplicates`` shows too, for the same reason.
- Two mutants of the frozen RTL's draw survive the top-level bench, and
  neither can change an output. One holds the read enable of the coefficient
  memory at 1, so that a write also drives the written word onto the macro's
  output. The read-data register takes that word in the cycle after the
  write, which corresponds to no read, because the spectral unit uses the
  memory's data only two cycles after a read was issued, so the word never
  enters a product or an update. The other removes the reset of
  ``u_dfe.loop_reference_code_q``. The register is loaded at every edge of the
  prepare clock together with ``loop_train_q``, which is reset, and the slicer
  selects it only while that flag is 1, so the value it holds before its
  first load never reaches a decision.
- The decision loop's launching and capturing registers (230, under five
  clock gates of the DFE) are not on one local branch of the core tree, as
  the clocking plan has them. The five gates hang on four leaf nets of the
  core tree. Their placement is now compact (the 28 copies lie within
  830 x 450 um in the south-west), and their clock arrivals spread over
  0.239 ns at the slow corner, 0.151 ns typical and 0.134 ns fast (run 15;
  run 13: 0.200, 0.125 and 0.118 ns). Hanging the gates on one net would
  undo the balancing that the tree builder put between their subtrees, which
  differ in size, and was not tried.
- In release 1.0 the engine's clock-gate enable ``step`` is decoded from the
  sequencer's counters and drives the gate and both delay memories on one
  net. The gate is clocked about 2.9 ns before the counters, so this path
  relies on the tree stage's repair (run 14: -1.367 ns before it) and meets
  by 0.079 ns (``check-step-paths`` on run 15). Release 1.1 removes this by
  ECO 1.
- ECO 1 hangs the register beside ``u_dly64`` on a new leaf buffer of the
  clock tree, because every leaf near the memory already drives eight
  sinks, the kit's fanout limit. The tree was not balanced again around it.
- The ECO stage's setup repair works with a margin of 0.05 ns, so it also
  buffered 1.0's worst endpoint (``ri_high_q[27]``, +0.025 ns in 1.0), which
  the change does not touch, and 1.0's last repair stage then buffered one
  sequencer path that shares the counters' buffers with the new taps
  (``drain_q[4]``, -0.007 ns after the ECO's routing).
- The review of ECO 1 was made after two development trials of the stage,
  and before the run of record (design review record, section 5).
- In 1.1 the hold slack from the new registers into the delay memories'
  enables is small at the fast corner, because the registers sit next to
  the pins. It is 0.083 ns into ``u_dly64``'s ``A_REN`` and 0.123 ns into its
  ``A_MEN`` (``check-step-paths``, run 16), against 0.396 ns over the long net
  in 1.0.
- Release 1.2's clock tree is weaker than 1.1's (buffers of 2 and 4 on
  1,587 nets), so the latency to the registers is 0.28 ns longer at
  the slow corner and the clock-pin slew is 103 ps against 88 ps. Hold at
  the fast corner is +0.0405 ns against the release's 0.04 ns, on the same
  path as in run 17, and 184 hold cells were added, among them cells on the
  ``ring_in_data*`` inputs that move their Liberty arcs by up to 0.8 ns
  against a 40 ns period (run 18).
- The sizing stage of ECO 2 ran four times on a scratch copy of 1.1's
  database to estimate the saving before its review. The review came before
  any stage ran in the build folder and before any routed run (design
  review record, section 6). Run 18 kept run 17's sizing and routing stages
  by their stamps, and only its margin stage is new. The margin stage
  repeats ``pin_cell`` and ``driver_of`` of the sizing stage, and the ECO 2
  configuration repeats 1.1's below ``[files]``. The margin stage's window of
  0.06 ns was set from run 17's largest move on routing. It was compared
  with 0.09 ns only by a timing estimate on run 17's routed database,
  without routing (71 against 154 buffers given back, and hold below zero
  at the slow and fast corners before hold cells at 0.09 ns).
- The margin stage gives back launch branches on any missed margin, a
  hold-only miss too, although a give-back makes hold worse (run 18: fast
  hold +0.032 to +0.006 ns before its hold cells), and it reports no timing
  between its hold repair and the routing. A setup miss with no resized
  buffer on its launch branch (a port path, or a branch above a cell that
  is neither a buffer nor a clock gate) is passed over without a message,
  so only the second round's final check stops on it. The second round
  locks the first round's hold cells as if they were 1.1's, and each round
  saves its database before its final checks, so a stopped round relies on
  the ``.running`` marker.
- The whole ``make signoff`` from an empty build folder for all three
  configurations did not run on one commit in one go (power recovery
  record, section 5). It was started in a separate clone on commit 004e199,
  resumed on commit 29e2c2e after a session stopped it in 1.0's post-route
  ECO stage (that stage ran again from its start), and its ``make signoff``
  ran on commit c2f8dd3. The files of 1.0's and 1.1's stages are the same
  in all three commits, and the stages' input stamps hash content. It gave
  ``SIGNOFF PASS`` for all three configurations with their own checks, and
  views equal to those of runs 15, 16 and 18 but for time stamps.
- The setup margin at the slow corner is thin. In 1.1 it is +0.052 ns on
  ``u_spectral_unit.u_multiplier.ri_low_q[22]`` (run 16). In 1.0 it is
  +0.025 ns on ``u_spectral_unit.u_multiplier.ri_high_q[27]``, with the next
  endpoint at +0.052 ns and 15 of 18,570 within 0.1 ns, most of them in the
  spectral unit's multiplier (run 15). Each round of the ECO stage removes
  every signal wire and routes the block again, and the new wires moved
  paths that had met by up to 0.11 ns (run 14's rounds: -0.059, -0.109 and
  -0.038 ns). The last repair stage, ``5_4_fix``, keeps every wire that it
  does not change and closed the last miss in one round, by a buffer beside
  the driver of the failing register's data pin (a rule of the stage for
  data pins slower than 0.25 ns) and two buffers of the repair, with 23 nets
  routed again. A change upstream of that stage moves the wires again, so
  the margin is that of this layout only.
- ``flow/ordos_eq/eco_fix.tcl`` repeats the opening of ``eco.tcl`` and its
  ``timing_met`` procedure, and the antenna loop of ``route.tcl``, and
  ``flow/ordos_eq/eco_step.tcl`` repeats ``eco_fix.tcl``'s cell signature, lock
  around legalization and antenna loop. Sharing them would change the inputs
  of 1.0's stages, which the ECO must leave as released.
  ``signoff/ordos_eq_eco1.toml`` repeats 1.0's configuration below its
  ``[files]`` table for the same reason.
- ``duplicates`` shows that ``eco_fix.tcl`` repeats ``eco.tcl``'s opening and
  its ``timing_met`` procedure, and ``route.tcl``'s antenna loop. Sharing them
  would change the inputs of 1.x's route and ECO stages, so they stay.
- A comment in ``eco_fix.tcl`` still says that the 745k violations were
  "on kept wires". Editing it would change the stage's input stamp, so it
  stays, and ``runs/closure.rst`` says that this part is inferred.
- The derivative's floorplan, macro and pin scripts
  (``flow/ordos_eq_compact/floorplan.tcl``, ``macros.tcl`` and ``pins.tcl``)
  repeat most of their 1.x namesakes, which cannot take settings without
  changing 1.x's stage inputs.
- The resizer counts antenna diodes as loads. The post-route repair takes
  the diodes off their nets while it runs and puts them back after, and the
  global-route stage's repair runs before its diodes are placed. Up to nine
  diodes sit on one net (run 14's last round found 222 diodes, 51 of them at
  the input pins). The last repair stage does not take them off, since it
  runs no fanout repair. Its repair only sizes and buffers for setup (two
  buffers in run 15).
- The bench run ``register_changes`` holds twenty writes timed to the
  testbench's clock phases, so that the core copy lands on each edge from six
  before to three after the shadow load. The model places each copy by the
  RTL's crossing latency. The extra clk cycle that a synchronizer can add in
  silicon is not simulated.
- A core reset can deliver the last status word to the ring a second time.
  The case is documented in the Ordos-EQ Interface.
- SRAM timing rests on the kit's Liberty views of the macros.
