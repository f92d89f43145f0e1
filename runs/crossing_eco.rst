.. ============================================================================
.. crossing_eco.rst
.. Crossing words held in reset: releases 1.3 and 2.0.1
.. ============================================================================

=================================================
Crossing Words Held in Reset: Releases 1.3, 2.0.1
=================================================

1. Fault and bench
==================

Both crossings loaded their data register while the sending domain was in
reset. In ``ring_regs`` the reset clears ``bundle_req`` and the acknowledge
synchronizer and sets ``bundle_pending``, so ``bundle_load`` is 1 for as long
as ``ring_rst_n`` is low, and ``bundle_data``, which has no reset, takes the
registers' reset values at the first ``ring_clk`` edge of the reset. When an
odd number of transfers had been made since the last ring reset,
``bundle_req`` falls with the reset, the core sees a toggle and copies the
word at its third ``clk`` edge, which can be before or after that load. In
``status_sender`` the load is 1 throughout a core reset in the same way, and
``status_data`` takes the cleared MSE and lock. Every release from 1.0 to 2.0
carries the fault.

``eco/crossing_reset.patch`` gates each data register's load with its
domain's synchronized reset. The unit bench of
``eco/crossing_reset_bench.patch`` (``tests/unit/crossings``) connects
``ring_regs``, ``register_receiver`` and ``status_sender`` with a
``reset_sync`` on each domain, as the top level does, and asserts the reset
pins asynchronously. ``make crossing-unit`` runs it and the ring bench on
the patched copy. Its runs are listed below (seeds 1 and 2, 2 s each).

================  ==========================  ======================  ========================================
Test              Resets                      Patched copy            Frozen RTL
================  ==========================  ======================  ========================================
ring_reset_odd    160 offsets of 0.25 ns x 8  pass                    fail, 564 of 1,280 (seed 1): core word
                  ``clk`` phases,                                     0x1d80500d7 (the defaults), expected
                  ``bundle_req`` 1                                    0x05269ef20
ring_reset_even   the same, ``bundle_req`` 0  pass                    pass
core_reset_odd    58 offsets of 0.125 ns x 8  pass                    fail, 464 of 464: ring MSE 0x0000 lock
                  ``ring_clk`` phases,                                0, expected MSE 0x18eb lock 1
                  ``status_req`` 1
core_reset_even   the same, ``status_req`` 0  pass                    pass
================  ==========================  ======================  ========================================

The ring cases fail only where the pin falls 19 ns or more after a ring
edge, which is why the bench sweeps the whole period. The bench's own checks
were each seen to fail once on a copy of the patched RTL with one planted
change: ``bundle_pending`` or the status ``pending`` reset to 0, the core
copy inverted in one bit, the ring's lock stuck at 0 and the status error
bit forced to 1. On the patched copy, ``signoff run
signoff/ordos_eq_eco3.toml --only lock,design,bench`` passed (bench 15 of 15
items, ``bench_cycles_per_block`` 1,664).

2. ECO stage
============

``flow/ordos_eq/eco_crossing.tcl`` finds each crossing's clock gate from its
first data register through the tree's buffers, and puts an
``sg13g2_and2_1`` of the gate's enable and the domain's reset in front of it.
The reset is taken from the branch of the request flop's reset tree that is
nearest the gate and has fewer than 8 sinks. Every cell of the start is
LOCKED while the two new cells are legalized, the stage stops if one of them
moved, and the wires of the three changed nets of each crossing are removed
before a global and a detailed route.

In a trial on a copy of the 1.0 rebuild's post-route ECO database (4
threads, 23 minutes), the stage chose ``net34228`` and ``net35193`` as reset
branches, placed both gates within 10 um of their clock gates and routed to
no marker after four detailed-route passes (317, 305, 307, 0 violations),
with no antenna violation. The synthesis of the patched copy gives 95,098
cells, one more in ``u_ring_regs`` and one more in ``u_status_sender`` than
1.1's; ``u_fft_engine`` differs by 63 cells because ABC maps the flat
netlist afresh, and equivalence compares the ECO's netlist with it.

3. Run 29: release 2.0 rebuilt on this machine
==============================================

Run 29 is ``make compact THREADS=8`` on e24d4f6's stage inputs (those of
run 24) in a clean clone with an empty build folder, beside the 1.x rebuild
of section 5. Synthesis, floorplan, placement, tree, global and detailed
routing and the post-route ECO stage read as run 23 did (global route -0.506
and +0.021 ns, detailed route -0.871 and -0.250 ns with area 1,943,190 um2,
ECO stage -1.059 and +0.006 ns). The last repair stage then departs from run
24 in its first round, as listed below, so run 29's final database is not run
24's layout.

==============  ==========================  ==========================
Round           Run 24 (goals line)         Run 29 (goals line)
==============  ==========================  ==========================
1               setup -0.0327 ns            setup -0.0357, hold 0.0515,
                                            loop 0.3452 ns
2               setup +0.0375 ns            setup 0.0400, hold 0.0432,
                                            loop 0.3433 ns
3                                           goals met: setup 0.0531,
                                            hold 0.0601, loop 0.3404 ns
==============  ==========================  ==========================

The final stage of run 29 reads setup +0.053 ns and the decision loop
+0.340 ns at the slow corner and hold +0.060 ns at the fast corner (run 24:
+0.051, +0.340 and +0.061 ns). The cause of the difference from run 24 was
not found; the machine and its tool installation are not those of runs 24
to 26.

``make compact-judge THREADS=8`` then signed off run 29 in the clone,
without ``--record``, so that its record check compared run 29's figures
with run 24's committed ones (within 2%, a slack within 2% of the period):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3324 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... power_mw=98.989 period_ns=7.147 setup_slack_ns=0.053502 hold_slack_ns=0.060064 ...
   SIGNOFF PASS ordos_eq_compact: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

All 8 own checks passed, among them the decision loop at +0.340 ns slow,
+2.962 ns typical and +4.412 ns fast, clock-pin slew at 147.4 ps slow, and
the derivative's floorplan check (32 items). Run 29 is therefore a layout
of 2.0 that passes 2.0's sign-off, though not run 24's layout.

4. Run 30: release 2.0.1 on run 29
==================================

Run 30 is ``make compact-eco THREADS=8`` on run 29's final database. The
stage chose ``net33971`` (ring reset) and ``net35323`` (core reset), placed
``crossing_hold_bundle`` at (797.52, 742.77) and ``crossing_hold_status`` at
(781.20, 701.19), and routed to no marker after four passes (127, 102, 103,
0 violations). It added 2 cells, changed the pins of the 2 clock gates and
moved or removed none. The final stage's figures are listed below.

==============  ===============  ===============
Corner, check   Run 29 (2.0)     Run 30 (2.0.1)
==============  ===============  ===============
slow setup      +0.053           +0.053
slow hold       +0.158           +0.158
fast setup      +2.244           +2.245
fast hold       +0.060           +0.060
typical setup   +1.603           +1.604
typical hold    +0.086           +0.086
loop, slow      +0.340           +0.343
==============  ===============  ===============

4.1 Sign-off of run 30
----------------------

``make compact-eco-signoff THREADS=8 SIGNOFF_FLAGS=--record`` then ran in
the same clone (8 threads): it wrote the views (no stage ran again, since
their inputs' content was unchanged), ran sign-off on
``signoff/ordos_eq_compact_eco1.toml`` with ``--record`` and the own checks.
Sign-off gave:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 583 s
   PASS  drc          3 of 3 items passed, 3593 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=98.989 period_ns=7.147 setup_slack_ns=0.053501 hold_slack_ns=0.059542 ...
   SIGNOFF PASS ordos_eq_compact_eco1: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The lock was not compared in the clone, which has no copy of the customer's
limits beside it; the release run of section 6 compares it. The frozen
check read 0 changes of ports, pins, pin order, outline and placement
against run 29's final database, with 2 cells added, none removed, resized
or moved, and 42 nets routed again. Of its figures:

=======================================  ==================  ==================
Figure                                   Run 24 (2.0)        Run 30 (2.0.1)
=======================================  ==================  ==================
setup, slow corner (goal 0.025 ns)       +0.051227 ns        +0.053501 ns
hold, fast corner (goal 0.04 ns)         +0.060808 ns        +0.059542 ns
power, typical corner, workload          98.99 mW            98.99 mW
clock slew, typical corner               94.66 ps            94.42 ps
static IR drop                           0.51%               0.51%
DRC markers                              0                   0
cells, buffers and ties aside (size)     95,157              95,096
=======================================  ==================  ==================

The size check counts the patched copy's synthesis, which ABC maps afresh
(section 2), and equivalence proved the layout's netlist equal to it at
every one of its 9,114 registers and 28 outputs, with scan off. All 7 own checks passed: four-state
reset, scan shift (every chain its length), decision loop +0.343 ns slow,
+2.963 ns typical and +4.413 ns fast (bound 0.20 ns), TopMetal2, views (29
items), step paths (+2.407 ns on the engine gate's enable, +0.801 ns into
the step registers) and clock-pin slew (147.4 ps slow, 94.4 ps typical,
62.3 ps fast at every mode; tree buffer inputs, reported only, up to
284.7 ps slow).

4.2 Release run of 2.0.1
------------------------

On the committed record, ``signoff run
signoff/ordos_eq_compact_eco1.toml --release`` (6 threads) ran from a
checkout that holds the customer's limits beside it, on run 30's build
folder. A first attempt, started on f835fc8 beside three other sign-off
runs, was killed by the kernel for want of memory during its DRC and gave no
verdict. The second ran alone on b30bb9e, whose changes from f835fc8 are
ECO 3's rows of ``runs/signoff.csv`` and the run record:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ordos_eq_compact_eco1: 31 passed; not applicable: rebuilt, levels, faults

Its DRC ran the release deck of 590 rules with no marker, as in section 5.4.

.. figure:: crossing_30_units.png

   Run 30, release 2.0.1: cells coloured by unit (``make image
   IMAGE_BUILD=build/compact_eco1 IMAGE_STAGE=6_final IMAGE_MODE=units``).
   The two new gates are too small to show at this scale.

5. Runs 31 and 32: release 1.3
==============================

5.1 Run 31: releases 1.0 to 1.2 rebuilt
---------------------------------------

Run 31 is ``make eco2 THREADS=8`` on e24d4f6's stage inputs (those of runs
15 to 18) in a clean clone with an empty build folder, beside run 29 (20:17
to 00:39 the next day). Its post-route ECO stage read as
run 14's third round (-0.038 ns setup, +0.043 ns hold, loop +0.207 ns), and
1.0's last repair, ECO 1 and ECO 2 followed. ECO 2's final stage read run
18's figures to the last digit:

==============  ======================  ======================
Corner, check   Run 18 (all / loop)     Run 31 (all / loop)
==============  ======================  ======================
slow setup      +0.065 / +0.255         +0.065 / +0.255
slow hold       +0.085 / +0.389         +0.085 / +0.389
typical setup   +1.576 / +2.914         +1.576 / +2.914
typical hold    +0.061 / +0.185         +0.061 / +0.185
fast setup      +2.269 / +4.369         +2.269 / +4.369
fast hold       +0.041 / +0.074         +0.041 / +0.074
==============  ======================  ======================

``make eco2-views`` wrote its views, and the tables that
``scripts/integration_tables.py`` writes from them (clock latency and port
timing) equal those of run 18 in the integration notes, section 11. Run 31
was not signed off on its own; its final database is the start of run 32,
whose ``frozen`` check compares the two.

5.2 Run 32: ECO 3 on run 31
---------------------------

Run 32 is ``make eco3 THREADS=8`` in the same clone (04:05 to 04:22). The
stage chose ``net34228`` (ring reset, 8 sinks with the gate, driver 43 um
away) and ``net35193`` (core reset, 7 sinks, 60 um), placed
``crossing_hold_bundle`` at (159.60, 837.27) and ``crossing_hold_status`` at
(192.72, 810.81), and routed to no marker after six passes (366, 354, 354, 1,
1, 0 violations), with no antenna violation; the stage took 13 minutes. Its
final stage read:

==============  ======================  ======================
Corner, check   Run 31 (all / loop)     Run 32 (all / loop)
==============  ======================  ======================
slow setup      +0.065 / +0.255         +0.065 / +0.254
slow hold       +0.085 / +0.389         +0.086 / +0.389
typical setup   +1.576 / +2.914         +1.576 / +2.914
typical hold    +0.061 / +0.185         +0.061 / +0.185
fast setup      +2.269 / +4.369         +2.269 / +4.369
fast hold       +0.041 / +0.074         +0.042 / +0.073
==============  ======================  ======================

5.3 Sign-off of run 32
----------------------

``make eco3-signoff THREADS=8 SIGNOFF_FLAGS=--record`` in the same clone
wrote the views, ran sign-off on ``signoff/ordos_eq_eco3.toml`` with
``--record``, the crossing and ring unit benches on the patched copy, and
the own checks. Sign-off gave:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 439 s
   PASS  drc          3 of 3 items passed, 3570 s
   PASS  goals        12 of 12 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=101.06 period_ns=7.147 setup_slack_ns=0.065273 hold_slack_ns=0.04156 ...
   SIGNOFF PASS ordos_eq_eco3: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The frozen check read 0 changes of ports, pins, pin order, outline and
placement against run 31's final database, with 2 cells added, none
removed, resized or moved, and 176 nets routed again. Of its figures:

=======================================  ==================  ==================
Figure                                   Run 18 (1.2)        Run 32 (1.3)
=======================================  ==================  ==================
setup, slow corner (goal 0.025 ns)       +0.065151 ns        +0.065273 ns
hold, fast corner (goal 0.04 ns)         +0.040542 ns        +0.041560 ns
power, typical corner, workload          101.06 mW           101.06 mW
clock slew, typical corner               103.04 ps           103.04 ps
static IR drop, VDD                      0.47%               0.47%
DRC markers                              0                   0
=======================================  ==================  ==================

Equivalence proved the layout's netlist equal to the patched copy's
synthesis at all 9,114 registers and 28 outputs, with scan off. The unit
benches passed: ``ring`` seeds 1 to 3, and ``crossings`` seeds 1 and 2 with
all four cases each (1,280 ring and 464 core reset points a case). All 6
own checks passed: four-state reset, scan shift, decision loop +0.254 ns
slow, +2.914 ns typical and +4.369 ns fast (bound 0.20 ns; clock spread
0.394 ns slow), TopMetal2, views (29 items) and step paths (+3.431 ns on the
engine gate's enable, +1.847 ns into the step registers). As for 1.2, the
clock-pin slew check is not among 1.x's own checks, and its slow corner is
not held (release notes, section 7).

5.4 Release run of 1.3
----------------------

On the committed record (b30bb9e), ``signoff run signoff/ordos_eq_eco3.toml
--release`` (6 threads) ran from a checkout that holds the customer's
limits beside it, on run 32's build folder, and compared the lock and the
record:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1085 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ordos_eq_eco3: 31 passed; not applicable: rebuilt, levels, faults

Its DRC ran 590 KLayout rules with no marker ("the kit's extra rules were
not run: this is a release of over 10,000 cells"; "density was not
checked"), as the earlier release runs did; the recording run's deck ran
862 rules, with no marker either.

.. figure:: crossing_32_units.png

   Run 32, release 1.3: cells coloured by unit (``make image
   IMAGE_BUILD=build/eco3 IMAGE_STAGE=6_final IMAGE_MODE=units``).
