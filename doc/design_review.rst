.. ============================================================================
.. design_review.rst
.. Review findings of the Ordos-EQ plan
.. ============================================================================

=========================
Ordos-EQ Plan Review
=========================

1. Scope
========

The plan of the equalizer was reviewed against the customer's hand-off sheet
before any design work. Each reviewer worked concrete cases through the plan
(area and pin counts, timing budgets, clock and power plans, the schedule and
the design's own hazards) and reported only faults that a case could show. A
second round of cases was taken after the plan had been fixed. The table
below keeps every finding with its failing case, its severity, the fix that
the specification now carries, and the test or run that covers it. Run names
refer to the testbench runs of ``tb/ordos_eq_tb.sv`` and to the records under
``runs/``.

2. Findings
===========

The findings of the first review are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 31 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The centre tap packs W0 and W256 into word 0 as 1 + j1. A constant
       input then reads 2.5 instead of 1.25, and a Nyquist-rate input comes
       out inverted, so W256 adapts the wrong way.
     - High
     - Bin 0 enters the inverse filter pass as the real value
       (X0·W0 + X256·W256)/2, and every pass that reads word 0 treats it as
       a special case.
     - Model self-check against a direct 512-point transform; bench run
       ``dc_nyquist``.
   * - R2
     - Sync marks kept in the window memory are rewritten by the next block
       before the DFE reaches the symbol (symbols 0 to 34 or 58 of a block).
     - Medium
     - The input port records the beat offsets of the segment and field
       sync of each block. Nothing of ``tuser`` is stored in the window.
     - Bench run ``sync_offsets``.
   * - R3
     - With eight decision copies for 32 taps, the copy that launches the
       loop drives 80 loads a bit. Tap multiples formed without a register
       add a 20-bit adder in front of the decision register, and a path group
       made of loop registers alone would not report that path.
     - Medium
     - One decision copy serves only tap 1, the tap multiples are
       registered, and the path group ``decision_loop`` is defined by its
       endpoints.
     - Placed and signed-off timing of ``decision_loop`` at each corner.
   * - R4
     - A first schedule needed a two-port input spectrum memory, which the
       hand-off sheet does not list and which is 46,778 um2 larger.
     - Medium
     - The spectrum memory is single-port and holds the gradient form Q,
       computed once by the split after T1. X waits in the buffer until T2.
     - Cycle-exact schedule model (``python3 -m model.schedule --check``).
   * - R5
     - After power-up the first periods read memories that were never
       written, adapt on them and assert ``m_axis_tvalid``.
     - High
     - The sequencer writes the centre tap before the first period and holds
       off the update, DFE adaptation and ``m_axis_tvalid`` until their
       inputs were written after the reset.
     - Bench runs ``core_reset`` and ``workload`` (first valid symbol
       cycle); gate-level runs from random and all-ones states.
   * - R6
     - A step or freeze change in the middle of one block's coefficient
       update scales even and odd bins differently and leaves a permanent
       non-causal part in W.
     - High
     - Register values reach the data path through shadows loaded at cycle 0
       of a period, so a value received in period j applies from period
       j+1.
     - Bench run ``register_changes``, with changes in mid-period and with
       writes whose core copy lands on each edge from six before to three
       after the shadow load, at latencies over the crossing's whole spread.
       The model decides the period of each.
   * - R7
     - A core reset alone returns the core's register copies to their
       defaults while the ring still reads back the written values.
     - Medium
     - On release the core raises a ready level, synchronized into the ring
       domain, and the ring resends every register.
     - Bench run ``core_reset``.
   * - R8
     - A reset asserted just before the capture edge of a crossing word lets
       the other side keep a mixture of old and new bits.
     - Medium
     - The data-holding registers on both sides of each crossing are outside
       both resets. Only request and acknowledge flops are reset.
     - Bench run ``resets_min_length``; ring unit bench.
   * - R9
     - If one beat is dropped and T1 reads from a fixed block base, every
       later block uses a 256-beat-old word.
     - Medium
     - Each period starts at a fixed offset after a block's last beat is
       written. T1 waits for a word whose beat has not arrived. The tolerated
       beat timing and the error flag are specified.
     - Bench run ``beat_timing``.
   * - R10
     - With the delay pair at the north-west, the west third of the core is
       92% full while the centre and east are 26% full.
     - High
     - The delay pair moves to the middle of the north row, with the window
       memory at the west end and the coefficient memory at the east end.
     - Density map of the first placement; ``scripts/check_floorplan``.
   * - R11
     - Two delay memories facing 684 signal pins into one 70 um channel
       repeat a known global-route failure.
     - High
     - ``u_dly64`` is R0 with its pins facing the later engine stages, at
       least 80 um below the pin edge of ``u_dly128``. No two pin edges face
       one channel. Superseded by the move of ``u_dly64`` to the south row
       (section 4).
     - Global-route overflow of the first routed run; runs 11 and 12
       (``runs/closure.rst``).
   * - R12
     - The kit has no full-adder cell, so the DFE costs 320 to 400 cells a
       tap, not the planned 265.
     - Medium
     - The DFE estimate is 11,500 cells and the total 35,600. The tap count
       is set from the first synthesis within 24 to 40.
     - Cell count by unit at the first synthesis (run record).
   * - R13
     - T1 needs 277 or 278 cycles because 21 or 22 beats fall in its
       window, and the DFE's first error could not reach T3 at step 128.
     - Medium
     - T1 runs from cycle 768 to 1,045, and the DFE starts early enough for
       its first error to reach T3 at step 128.
     - Cycle-exact schedule model.

3. Second Round
===============

The cases of the second round are listed in the following table. Both held
for the plan as it stood.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 31 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Round half up in the coefficient update adds a mean bias of a
       fraction of an LSB to every bin in every block. Nothing constrains W
       itself, so the bias grows without bound in the non-causal taps 256 to
       511, which mix wrong window samples into the output and which the
       gradient never corrects.
     - High
     - The update carries a leak term, W += 2^-m·G − 2^-p·W, summed at full
       precision and rounded once. The leak bounds the wrap-around taps. The
       shift p is a register field with a default chosen in the model.
     - Model run of wrap-around tap growth with and without the leak, and
       decay from preloaded wrap-around taps; spectral unit bench.
   * - C2
     - The core leaves reset while the ring is still in reset or its clock is
       not running. The core's register copies are data registers outside
       both resets, so adaptation would start on random step sizes and could
       drive W to saturation.
     - High
     - A registers-valid flag is cleared by core reset and set when the
       first full register transfer after the reset has arrived. Until then
       the shadows take the reset defaults with all adaptation off.
     - Bench run ``ring_reset`` (ring released late after a core reset);
       gate-level runs from random states.

4. Move of ``u_dly64``
======================

At closure ``u_dly64`` moved from the channel under ``u_dly128`` to the south
row in MX, east of ``u_spec`` (``runs/closure.rst``). The move was reviewed
against the hand-off sheet before the run that uses it, by a reviewer who had
no part in it, on the placed database of run 13. Areas, the frozen outline,
keep-outs, pins, the read-data registers, the DFE region, the SRAM grid and
the SRAM read budget held. The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 31 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The engine's clock-gate enable ``step`` is decoded from
       ``u_sequencer.cycle`` and drives the gate and both delay memories'
       controls on one net, now 1,499 um long (0.267 pF). With ideal
       clocks its gating check has 1.094 ns against 2.072 ns in run 12, and
       the gate is clocked about 2.9 ns before the sequencer's registers once
       the tree is built, which projects -0.9 to -1.5 ns before repair.
     - High
     - The lasting fix is in the RTL: decode ``step`` one cycle early and
       register a copy beside the gate and each delay memory. The RTL is
       frozen, so run 13 relies on the tree stage's repair, which closed the
       same path from -1.025 ns to +0.053 ns in run 12.
     - Run 13: -1.374 ns before the tree stage's repair, met after it and
       at sign-off (``runs/closure.rst``).
   * - M2
     - The specification and the macro script said that the engine stages
       lie between the two delay memories, but stage 1 feeds stage 2
       directly, so the move stretches that one hop to about 1,980 um.
     - Low
     - The specification says that stage 1 stays at ``u_dly128``'s pins and
       stage 2 at ``u_dly64``'s, joined by two register stages. The hop
       meets with ideal clocks (0.626, 1.618 and 0.352 ns).
     - Run 13 placement report.
   * - M3
     - Documents still describe the old plan: the south-row gap to
       ``u_dly64`` is 19.995 um after the 5 nm snap, not exactly two halos,
       and the README and this record's R11 describe the channel.
     - Low
     - The texts are corrected, and R11 points here. The gap holds no rows.
     - Document review.
   * - M4
     - The IR-drop sources of the sign-off configuration leave out the
       easternmost VDD and VSS straps (x = 2,434.56 and 2,472.36 um), whose
       drop is then read from farther sources.
     - Low
     - Both straps get sources at their two ends.
     - Sign-off IR check of run 13.

5. ECO 1, Registered Step Enable
================================

Release 1.1 decodes the engine's ``step`` a cycle early and registers it
beside the engine's clock gate and each delay memory, as an ECO on the
routed database of release 1.0 (``runs/eco_step.rst``). The RTL patch and the
ECO stage were reviewed against the schedule of the specification, apart
from their writing, after two development trials of the stage and before the
run of record, run 16. The review worked the step of every cycle of a stall,
a period start and end, a core reset in mid-traffic, reset release and scan
shift through the patch, and evaluated the netlist edit against the patched
RTL for every register state. Both held. The timing and
naming faults that the review found are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 31 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The stage named 97 new nets after the cells that drive them. The
       extraction writes nets and cells into one name table, so the SPEF
       reader took each such net's wire nodes for pins of the cell and
       dropped them (1,001 warnings STA-1652). The flow then read +0.006 ns
       at the slow corner where the same extraction, read correctly, gave
       -2.05 ns at the new registers.
     - High
     - New nets get names of their own (``*_net``), and the stage stops on
       any STA-1652 warning when it reads its extraction.
     - Run 16: no STA-1652 in the stage's log; sign-off slack.
   * - E2
     - The first patch decoded the step from the counters' next state, and
       the stage built it from the registers' data pins and a multiplexer
       for each of the 21 counter bits behind a clock gate. That decode
       starts about 4 ns into the cycle, after the counters' own next-state
       logic and enables, and missed the new registers by 1.9 to 2.1 ns at
       the slow corner.
     - High
     - The patch decodes the next cycle's step from the present state, with
       each range one count earlier and the period's end and start as
       exceptions, which is no deeper than 1.0's ``step``. The stage copies
       its cone from the patched RTL's synthesis. The review checked this
       expression, with the period's end and start written out, against
       the next-state form for all 2^27 values of the registers involved.
     - Unit bench ``step_copies`` (copies equal ``step`` every cycle);
       locked bench; ``equiv``; ``check-step-paths`` on run 16.
   * - E3
     - ``check-step-paths`` timed the new registers' outputs only, so the
       paths into them (E2) would have passed unseen.
     - Low
     - The check also times each new register's data pin: setup not
       negative at the slow corner and hold at every corner.
     - ``check-step-paths`` on run 16.
   * - E4
     - The new registers' output nets did not carry the names of the
       patched synthesis (``dly128_enable``, ``dly64_enable``), and 1.0's
       step net kept the name ``dly128_enable``.
     - Low
     - 1.0's step net is renamed ``u_sequencer.step`` and the copies'
       outputs take the synthesized names.
     - Netlist of run 16; ``equiv``.

6. ECO 2, Smaller Clock Tree
============================

Release 1.2 sizes down the clock tree of release 1.1 as an ECO on its final
database (``runs/power_recovery.rst``). The plan and both ECO stages were
reviewed, apart from their writing, against the setup margins, hold at the
fast corner after the buffers are sized down, the tree's slew and skew, scan
and the clock gates' test enables, IR drop and the sign-off configuration.
The review came before either stage ran in the build folder and before any
routed run. The sizing stage had run four times before it, on a scratch copy
of 1.1's database, to estimate the saving (trials t1 to t4 of the power
recovery record), and the review read those trials' logs and databases. The
findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 31 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The routing stage read its list of changed cells as Tcl lists, which
       drop the escaped brackets of 1,006 of 2,152 names, so it would have
       stopped on its first such cell.
     - High
     - Each line is split on white space.
     - Run 17: the routing stage read all 2,087 resized and 143 added
       cells.
   * - R2
     - A miss took back the buffer nearest the root on either end, most
       often the capture's. On a setup miss that buffer was helping, and in
       trial t4 one endpoint went from -0.094 to -0.237 ns over six rounds.
     - High
     - The late end's own buffer goes back (the launch for setup, the
       capture for hold), then a sibling of the early end's buffers, then
       every stepped-down buffer of both clocks.
     - Run 17: rounds and take-backs in the sizing log.
   * - R3
     - The sizing stage saved its result with endpoints still under their
       floor (trial t3 kept a hold miss of -0.155 ns at the slow corner) and
       did not take back a step of an earlier pass on a slew miss.
     - High
     - A slew miss with no step of the pass above it takes its driver's
       earlier step back. Endpoints that the hold repair leaves get a delay
       cell where setup allows, and the stage stops on any setup miss, any
       hold under 0.04 ns or any clock pin over the guard. Taking back
       earlier passes' steps on timing misses too was tried in the build
       folder (runs 17a to 17c) and kept 1,311 to 1,480 steps, for 103.4 to
       104.2 mW by the power replay, so timing misses take back steps of
       the current pass only.
     - Run 17: the sizing stage ended with no miss and no clock pin over
       the guard.
   * - R4
     - Nothing after the ECO held the release's margins: the last repair
       stage mends only negative slack and the decision-loop check failed
       only below zero. The loop had 0.007 ns over its floor, and 29
       resized buffers lay on its capture clocks in trial t4.
     - High
     - The leaf buffers of the decision loop's registers keep 1.1's size
       (keeping every buffer up to the root cost about 2 mW). The routing
       stage stops under 0.025 ns setup, 0.20 ns loop or 0.04 ns hold.
       Sign-off holds ``setup_slack_ns`` and ``hold_slack_ns`` as goals,
       and ``check-decision-loop`` takes a lower bound of 0.20 ns for
       ECO 2.
     - Run 17: the routing moved setup at the slow corner from +0.046 to
       -0.010 ns and the margin stage (added after R5) stopped at
       +0.019 ns, under the goal. Run 18: the margin stage in two rounds,
       with the endpoints read again after each pass of give-backs, gave
       +0.065 ns; sign-off met ``setup_slack_ns`` and ``hold_slack_ns``.
   * - R5
     - The routing stage routes about 2,100 of the 2,525 clock nets again,
       and the 0.02 ns that the setup floor leaves for it came from ECO 1's
       data nets. Antenna violations left after three rounds did not stop
       it.
     - Medium
     - The stage stops on an antenna violation or a router marker, and on
       the release's margins after extraction.
     - Run 17: the new routes took 0.056 ns of setup and 0.018 ns of fast
       hold, more than the floor allowed for, so a margin stage of its own
       now follows the routing stage (``eco_clock_margin.tcl``). Run 18:
       after its routing of 164 nets the first margin round read
       +0.065 ns of setup and +0.041 ns of fast hold, against +0.061 ns
       of setup after its give-backs and 0.05 ns of hold by its repair.
   * - R6
     - The stages read the constraints before the SPEF, so the port
       budgets counted from a reference register chosen without
       parasitics, 0.078 ns from 1.1's mean arrival at the slow corner and
       0.22 ns from trial t4's. Port-register skew was not guarded (trial
       t3: 0.406 ns, limit 0.5).
     - Medium
     - Both ECO 2 stages read the SPEF first, as sign-off does. Port
       budgets and port-register skew are judged by sign-off's timing and
       clock checks.
     - Runs 17 and 18: sign-off ``timing`` and ``clocks``.
   * - R7
     - ECO 2 depends on 1.1's final database as a make target, so an edit
       of a file that every stage reads would rebuild 1.0 and 1.1 first.
     - Low
     - None: ``make`` rebuilds the three releases in turn by design. ECO 2
       changes no file that 1.0's or 1.1's stages read.
     - Stamps of runs 17 and 18: no stage of 1.0 or 1.1 rebuilt.
   * - R8
     - The configuration had no bound on cells added or resized, and the
       routing stage legalized the resized buffers, which could move them.
     - Medium
     - Goals on ``cells_added`` and ``cells_resized``. Only the added cells
       are legalized, and the stage stops if any cell of 1.1 moved.
     - Runs 17 and 18: sign-off ``frozen`` passed (no cell of 1.1 moved or
       removed).
   * - R9
     - The hold repair's margin of 0.06 ns lies above 1.1's own worst hold
       (0.042 ns), so 59 endpoints that the ECO does not move get hold
       cells.
     - Low
     - The margin is 0.05 ns. Endpoints between 0.042 and 0.05 ns still get
       a hold cell each, which the record counts.
     - Runs 17 and 18: cells added (190 and 184).
   * - R10
     - The slew guard (0.15 ns at the worst corner) is about 0.10 ns at
       typical, stricter than sign-off's 150 ps, and 16 pins behind clock
       gates were over it in 1.1 already, so those nets were flagged on
       every pass.
     - Low
     - The guard stays. A pin counts only where its slew rises above both
       the guard and its own slew in 1.1.
     - Run 17: sizing log.
   * - R11
     - The power estimate of trial t4 (101.27 mW) leaves 0.73 mW, and
       leaves out the rerouted clock wires and the hold cells' activity.
     - Note
     - Sign-off's own power check on run 17 decides.
     - Run 17: 100.78 mW by sign-off, against 100.61 mW by the replay of
       the sized database. Run 18: 101.06 mW by sign-off, against
       100.97 mW by a scratch replay of sign-off's power on the first
       margin round's database with run 16's parasitics.
   * - R12
     - Removal, step paths, the SRAMs' clock lead, fanout, capacitance and
       IR drop are not guarded by the stage but had room in 1.1 and in
       trial t4 (removal +0.186 ns at the fast corner, SRAM lead 0.24 to
       0.55 ns at the slow corner).
     - Note
     - None.
     - Runs 17 and 18: sign-off and ``check-step-paths``.
   * - R13
     - The mean clock arrival moves later (trial t4: +0.247 ns slow,
       +0.126 ns typical, +0.057 ns fast), so the latency and port tables
       of the integration notes change.
     - Note
     - The tables are written again from release 1.2's views.
     - Integration notes, section 11.

7. Compact Derivative
=====================

The plan of release 2.0 (specification, section 19) was reviewed before its
first placement, against the records of releases 1.0 to 1.2 under ``runs/``,
the integration notes, the 1.x stage scripts, the derivative's own scripts
and limits, and its floorplan database (``build/compact/2_floorplan.odb``).
Clock arrivals were read on release 1.1's final database with sign-off's
slow-corner SPEF. The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 31 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The first draft fixed only an area of at most 2,771,800 um2 at 60%
       starting utilization. The 1.x rule of four-row blocks gives 77 blocks,
       a die of 2,359.20 by 1,179.36 um (2,782,346 um2), over the bound, and
       76 blocks give 61.1%.
     - High
     - The slot is fixed as a die of 2,351.52 by 1,175.58 um (core of 4,835
       sites by 307 rows, 59.9%, 2.0003 to 1), locked as width, height and
       area goals. The floorplan takes whole rows.
     - Sign-off goals on die width, height and area; the derivative's
       floorplan check.
   * - D2
     - The draft said that release 1.2's tree is built of sizes 2 and 4,
       but about 880 of its 2,469 buffers are still size 8 or 16. Uniform
       trees on 1.1's placement give 104.08 mW with 211 ps (sizes 8 and 4)
       or 97.08 mW with 372 ps and -0.768 ns of setup (sizes 4 and 2).
     - High
     - The tree and its gates are budgeted at about 18 mW with a size for
       each level. Power and clock-pin slew are read at every corner on the
       first tree database, and a sizing stage of the derivative's flow is
       the fallback.
     - First tree database: power and clock-pin slew at every corner in its
       run record; sign-off power and clocks.
   * - D3
     - The south macro row needs 1,943.95 um with its gaps, so ``u_buf``
       starts near x = 392 um. The 1.x pin plan (48 pins at 7.68 um from
       x = 48 um) ends at 408.96 um, under ``u_buf``.
     - Medium
     - The pin pitch and ``u_buf``'s place are derived again, so that the
       stream pins, the input port and the DFE's output registers lie west
       of ``u_buf`` (at 3.84 um the pins end at 228.48 um).
     - Floorplan check on the derivative's placed database: pins clear of
       every macro and halo, order and sides.
   * - D4
     - With only area and aspect goals, dies of 2,328.96 by 1,164.24 um and
       of 2,351.52 by 1,175.58 um both pass.
     - Medium
     - As D1, die width and height are locked within 0.01 um.
     - Sign-off goals on die width and height.
   * - C1
     - The loop buffer drives all five DFE gates from one net, so their clock
       pins arrive together. In release 1.1 the tree builder clocked them
       0.629 ns apart at the slow corner (``u_gate_loop`` 2.052 ns,
       ``u_gate_coef`` and ``u_gate_update`` 2.176 ns, ``u_gate_prepare``
       2.202 ns, ``u_gate_history`` 2.681 ns, three of them behind the
       ``delaybuf_4`` and ``delaybuf_5`` chains), because the subtrees from
       gate output to register differ by 0.60 ns (0.78 ns under
       ``u_gate_history``, up to 1.38 ns under ``u_gate_loop``). That
       balance gave the loop's 230 registers a spread of 0.24 ns (3.557 to
       3.801 ns). Left to the gates' subtrees, the spread becomes about
       0.6 ns, against the loop's margin of 0.208 ns in release 1.0. The
       gates also stood 691 um apart (x = 171.8 to 862.6 um), so one buffer
       at their centroid drives about 560 um to ``u_gate_prepare``.
     - High
     - The tree stage moves the gates side by side to the centroid of
       their loop registers. Gathered alone (a trial on release 1.0's
       placement), they still parted at the tree's root, so one
       ``sg13g2_buf_8`` is put in front of their clock pins, and the tree
       builder builds its net as a branch and balances the gates' subtrees
       below it with delay buffers (runs 19 to 21: 6, 8 or 9, 1 and 9
       buffers between the branch and each gate). The stage reports the
       buffer below which the gates part.
     - First tree database: the decision loop check's clock spread at every
       corner, at most 0.24 ns slow, and the gates' clock arrivals in the
       run record.
   * - C2
     - The derivative's tree buffers are ``sg13g2_buf_8`` only, and the
       loop buffer is an ``sg13g2_buf_8`` on net ``clk`` before the tree is
       built. The tree builder skips a clock net that already carries a
       buffer of one of its own masters placed by the resizer (message
       CTS-0105), so the core tree of about 2,500 buffers would not be
       built.
     - Medium
     - The branch buffer of C1 is made as a netlist cell with odb, not by
       the resizer, and the tree builder built the whole tree (runs 19 to
       21: 2,585 to 2,620 tree buffers, against 2,469 in 1.2).
     - First tree database: the tree stage's log and its buffer count.
   * - C3
     - The plan counts the loop's registers as 42, 109, 73, 3 and 2 under
       the five gates and two on the free clock, which is 231, not the
       check's 230. In release 1.1 exactly one is on the free clock, the
       core reset synchronizer (``u_core_reset.u_sync.q``) at x = 17 um,
       y = 495 um, clocked at 3.801 ns, the latest of the loop. It stands
       about 670 um west of the gates' centroid, where a single run of
       766 um gave 0.200 ns of slew in run 14.
     - Low
     - The plan names the free-clock registers. In release 1.1's logic the
       check finds 231 registers, 229 under four gates and two on the free
       clock, the core reset synchronizer and ``u_buf``'s read-data
       register ``b_rdata[3]``. Both stay where they are placed, and the
       decision loop check reports their arrivals with the gates'
       registers.
     - First tree database: decision loop check, register count 230 and
       clock spread.
   * - C4
     - The balance chains are taken at about 1.9 mW, but halfway between the
       replay's 3.448 mW (``sg13g2_buf_16``) and 1.062 mW
       (``sg13g2_buf_4``) is 2.26 mW. The tree is then about 17.3 mW, the
       block 101.0 mW with release 1.2's 83.7 mW outside the tree, and the
       plan's upper figure of 18.5 mW gives 102.2 mW, over the limit. The
       tree's ceiling with no margin is 18.3 mW.
     - Medium
     - The tree and its gates are budgeted at 17.3 mW, which keeps about
       1 mW under the limit, as run 18 had 0.94 mW. The tree stage steps
       leaves down to ``sg13g2_buf_2`` where the clock-pin slew allows,
       the first tree database is read against that figure at the typical
       corner, and the sizing stage is the fallback.
     - First tree database: power at the typical corner with the workload's
       activity, tree and gates at most 17.3 mW.

8. Spare Cells
==============

The spare-cell plan of release 2.1 (specification, section 20) was reviewed
before the first placement against the records of release 2.0, the sign-off
command's rules and the kit's Liberty. Found sound were the group's area by
the Liberty, its leakage of about 4 nW, the antenna protection of the tie
outputs, a spare register held at 0 with every input low, fill under the
placement's keep-outs, the ``spare`` prefix, which matches nothing in the
design, and spares inside the decision loop's region, which is removed
after global placement. The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 31 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The first draft added the spares by an ECO stage on release 2.0's
       final database, with goals 6 ps under 2.0's setup and hold and
       clock-pin slew held at 150 ps against 147.6 ps. The router moves
       neighbouring wires and clock trunks whatever their wire type, so a
       detour of 5 to 9 um on the leaf of the worst clock pin (3.1 ps per fF
       on ``sg13g2_buf_2``, about 0.17 fF per um) takes it past 150 ps, and
       1.4 fF on the worst setup path takes a size-1 driver past the setup
       goal. No keep of the sign-off command holds wires.
     - High
     - Release 2.1 is built again through the derivative's flow from 2.0's
       global placement, with the spares created before detailed placement,
       so no wire of 2.0 is held and 2.0's goals (setup 0.025 ns, hold
       0.04 ns) apply to a new closure.
     - Sign-off goals of ``ordos_eq_compact_spare``; the own checks on 2.1's
       final database.
   * - S2
     - Sign-off reads clock slew at the typical corner only (94.66 ps on
       2.0, against 147.6 ps at the slow corner) and gives no decision-loop
       figure, so a loop goal could not run and a slew goal would pass with
       the slow corner unchecked.
     - Medium
     - Setup, hold and power are sign-off goals. The loop (at least
       +0.20 ns slow, positive at every corner) and clock-pin slew (150 ps
       at every pin, corner and mode) are own checks on 2.1's final
       database.
     - ``make spare-checks``: decision loop and clock-pin slew.
   * - S3
     - A group has 40 tied inputs (5 on each ``sg13g2_sdfrbp_1``), so the
       draft's three tie cells drove at least 14 pins each, against the
       Liberty's default maximum fanout of 8 and the constraints' 8.
     - Medium
     - Six tie cells a group, each of at most 7 pins and laid out just
       ahead of the first cell it ties. The flow's tie repair runs at the
       floorplan stage only, and the tie cells and nets are dont_touch, so
       no later step splits them.
     - Sign-off's electrical check; the spare-cell check's count of pins on
       each tie net.
   * - S4
     - Grid points on a macro or halo were dropped. ``u_dly128`` is 64 um
       tall, so its points vanish and a cell south of its halo, at
       (800, 1,083) um, is 283 um from a group. No offset of a 200 um grid
       gets under 240 um.
     - Low
     - A point without a free row span under it moves to the nearest span
       that holds a group, which moved 11 of the 72 points.
     - The spare-cell check's largest distance on 2.1's final database.
   * - T1
     - Run 27, a scratch copy of 2.0's global placement with one group: the
       first draft of the spare stage tied only the pins that the LEF marks
       as signals, so each register's ``CLK``, marked as a clock pin, was
       open. Sign-off's ``structure`` reported both clock pins undriven and
       ``constrained`` two registers clocked in no mode.
     - Medium
     - The stage ties clock pins too, 40 inputs a group. With every input
       tied, ``structure``, ``equiv``, ``rtl`` and the early run's
       ``constrained`` passed, and the configuration needs no entry for the
       spares.
     - Run 27's second trial; the spare-cell check's ties item on 2.1's
       databases.
   * - T2
     - OpenSTA's ``check_setup``, on which the flow's placement and tree
       stages stop, lists a register with a tied clock as unclocked, also
       under case analysis or with its arcs disabled.
     - Low
     - 2.1's constraint check leaves out exactly the spare registers' clock
       pins and a count line equal to theirs, and stops on any other line.
     - Runs 27 and 28: the spare, placement and tree stages passed with 144
       pins left out.
