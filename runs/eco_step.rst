ECO 1: registered step enable
=============================

1. Cause
--------

Release 1.0 (run 15) met the engine's clock-gate enable ``step`` only
through the tree stage's repair. The sequencer decodes ``step`` from its
counters, and one net took it to the engine's clock gate in the centre, to
``u_dly128`` in the north row and to ``u_dly64`` in the south row. The gate is
clocked at 0.94 ns at the slow corner and the counters at 3.83 ns, so the
path to the gate's enable has 2.9 ns less than a cycle; the memories are
clocked at 3.17 ns. ``check-step-paths`` on run 15's layout and sign-off's
parasitics reads:

.. code-block:: text

   endpoint                               start register         corner   check  slack
   u_fft_engine.u_clock_gate.u_cell/GATE  u_sequencer.cycle[6]   slow     setup  0.079
   u_dly128.u_sram/A_MEN                  u_sequencer.cycle[6]   slow     setup  1.473
   u_dly128.u_sram/A_WEN                  u_sequencer.cycle[6]   slow     setup  0.870
   u_dly64.u_sram/A_MEN                   u_sequencer.cycle[6]   slow     setup  1.508
   worst hold  fast       0.396 ns
   CHECK step_paths FAIL: setup slack below 1.000 ns at slow into 2 of 7 endpoints, worst 0.079 ns into u_fft_engine.u_clock_gate.u_cell/GATE

2. Change
---------

The RTL stays frozen. ``eco/step_early.patch`` changes a copy of it, which
``make eco-rtl`` writes to ``build/eco1/src``:

- the sequencer's output ``step_early`` is the step of the next cycle,
  decoded from the present state. Each step range moves one count earlier,
  the fixed steps end where the period ends in this cycle, and a tail step
  needs ``tail_run`` and no period start in this cycle. The sequencer keeps
  ``step`` for its own drain and count registers;
- ``fft_engine`` registers ``step_early`` into ``step_gate_q``, the enable of
  its clock gate, and each ``fft_delay_sram`` registers it into ``step_q`` on
  the free clock, which drives the memory's enable and, with the write
  phase, its write enable.

``eco/step_early_bench.patch`` adapts the engine's unit bench to the new port
and adds ``tests/unit/step_copies``, which compares each copy with the
sequencer's ``step`` in every cycle, through input-write and beat stalls, a
core reset in mid-traffic, its release and the first cycle after it. The
locked bench runs on the patched RTL unchanged.

3. Stage
--------

``flow/ordos_eq/eco_step.tcl`` edits run 15's last repair stage
(``build/flow/5_4_fix.odb``) in ``build/eco1``:

- ``flow/ordos_eq/eco_cone.py`` writes the cone in front of the three new
  registers in the patched RTL's synthesis (``build/eco1/1_synth.v``): 71
  gates reading 35 registers, buffers left out. The stage copies the gates
  in, each first placed at the mean place of the registers that it reads,
  and each register drives them through a buffer of its own beside it;
- each new register hangs on the nearest leaf of the free clock with room
  for a sink, or on a new leaf buffer beside the nearest full one, takes a
  core reset net and a scan enable with room, and goes into the scan chain
  ahead of a flop on that leaf;
- the gate's enable and each memory's enable logic move from 1.0's step net
  to their register; the buffers and antenna diodes that the move leaves
  unread are removed;
- each step branch gets a ``sg13g2_buf_8`` at the decode, the new cells are
  legalized with every other cell locked, the repair sizes and buffers for
  setup and hold, and only the nets of changed cells are routed again;
- the result is saved as the folder's ``5_route`` and extracted in a session
  of its own; 1.0's last repair stage and final stage then run on it
  unchanged.

4. Trials
---------

Two trials came before the run of record, and the review of the patch and
the stage (findings E1 to E4 of the design review record) came between the
second trial and run 16.

- The first trial ran ``repair_design`` after the edit. It estimated every
  net of the block from the placement, and the slow corner went from
  -0.63 ns to -3.57 ns, with 157 buffers and 103 resized gates on paths that
  the extraction had met. The stage now buffers only what the edit needs.
- The second trial decoded the step from the counters' next state: the data
  pin of each free-running register, and a multiplexer of data and output
  on the gate's enable for each of 21 counter bits behind a clock gate. Its
  new nets were named after their cells, so the SPEF reader dropped their
  wire nodes (1,001 warnings STA-1652): the flow read +0.006 ns after the
  last repair stage where the same extraction, read correctly, gives
  -2.05 ns at the new registers. The decode started about 4 ns into the
  cycle.

5. Run 16
---------

Run 16 is run 15's build (every stage of 1.0 unchanged, its stamps equal)
with the ECO of commit 141bc10 and its fixes, through ``make eco`` and
``make eco-signoff SIGNOFF_FLAGS=--record``. The stage's log:

.. code-block:: text

   step decode: 71 cells reading 35 registers
   gate: u_fft_engine.step_gate_q$_DFF_PN0_ on clknet_leaf_26_clk_regs, reset net35621, scan chain 3 ahead of u_sequencer.product_pipe_valid\[2\]$_DFF_PN0_
   dly128: u_fft_engine.u_delay128.mem_enable$_DFF_PN0_ on clknet_leaf_25_clk_regs, reset net35600, scan chain 3 ahead of u_dly128.rdata\[32\]$_DFF_P_
   dly64: new leaf eco1_leaf_net_dly64 beside clkbuf_leaf_67_clk_regs on clknet_4_10_0_clk_regs
   dly64: u_fft_engine.u_delay64.mem_enable$_DFF_PN0_ on eco1_leaf_net_dly64, reset net35662, scan chain 5 ahead of u_dly64.rdata\[31\]$_DFF_P_
   removed place33032 (sg13g2_buf_1)
   removed place33030 (sg13g2_buf_1)
   removed place33031 (sg13g2_buf_8)
   removed ANTENNA_27 .. ANTENNA_36 (sg13g2_antennanp, 10 cells)
   step branch to gate: 216 um, buffered at the decode
   step branch to dly128: 450 um, buffered at the decode
   step branch to dly64: 1115 um, buffered at the decode
   [INFO RSZ-0040] Inserted 1 buffers.
   [INFO RSZ-0032] Inserted 1 hold buffers.
   [INFO GRT-0015] Inserted 3 diodes.
   step ECO: 115 cells added, 13 removed, 17 changed in place or moved, 871 nets routed again

The 115 cells are the 71 decode gates, 35 buffers from the registers, three
registers, three branch buffers, a clock leaf buffer, a setup buffer on
1.0's worst endpoint (the repair's margin is 0.05 ns) and a hold buffer. The
17 changed cells are the loads moved to the new registers, the three anchors
of the scan chains, 1.0's decode gate and buffer of the renamed step net, two
cells that the repair resized or reconnected, and three antenna diodes of
the antenna repair, which took the names of removed diodes. The detailed router began with 847 violations
and ended with none in four passes; three nets then broke the antenna rule,
and one round of diodes and routing cleared them.

The stage's extraction read -0.007 ns at the slow corner, on
``u_sequencer.drain_q[4]``, a sequencer path that shares the counter
buffers with the new taps. The last repair stage buffered that data pin and
routed 7 nets again:

.. code-block:: text

   fix round 1: u_sequencer.drain_q[4]$_DFF_PN0_/D slack -0.007 ns, slew 0.336 ns: buffer beside _141049_
   fix round 1: 2 cells new, changed or moved; 7 nets to route again, 6 wires removed

The flow's slack at each stage, against run 15's layout, is listed below.

==========================  ==========  ==========  ==========  ==========
Stage                       Slow setup  Fast hold   Typ. setup  Loop slow
==========================  ==========  ==========  ==========  ==========
run 15 (1.0), start         +0.025      +0.043      +1.678      +0.208
after the edit, placed      +0.025      -0.019      +1.678      +0.208
after the repair, placed    +0.052      +0.040      +1.678      +0.208
routed and extracted        -0.007      +0.041      +1.669      +0.206
last repair stage, final    +0.052      +0.042      +1.669      +0.207
==========================  ==========  ==========  ==========  ==========

6. Step paths
-------------

``check-step-paths`` reads the final database with sign-off's parasitics of
each run. In run 15 the step paths run from the sequencer's counters
through the decode; in run 16 from the new registers, which the check also
times at their data pins. The worst path into each endpoint is listed
below (ns).

====================================  ==========  ==========  ==========  ==========
Endpoint                              Setup slow  Setup slow  Hold fast   Hold fast
                                      run 15      run 16      run 15      run 16
====================================  ==========  ==========  ==========  ==========
gate ``GATE``                         0.079       3.489       1.499       1.179
``u_dly128`` ``A_MEN``                1.473       4.911       0.396       0.327
``u_dly128`` ``A_WEN``                0.870       4.906       0.632       0.346
``u_dly128`` ``A_REN``                1.274       5.117       0.410       0.333
``u_dly64`` ``A_MEN``                 1.508       5.502       0.404       0.123
``u_dly64`` ``A_WEN``                 1.459       5.319       0.429       0.167
``u_dly64`` ``A_REN``                 1.771       5.529       0.411       0.083
gate register ``D``                   --          2.230       --          0.495
``u_dly128`` register ``D``           --          2.210       --          0.505
``u_dly64`` register ``D``            --          1.876       --          0.667
====================================  ==========  ==========  ==========  ==========

Every step path now has more than 1.0 ns of setup slack at the slow corner,
and hold is met at every corner. The hold slack into the memories is smaller
than in 1.0, because the new registers sit next to the memories' pins and
their paths are short, where 1.0's crossed the die: 0.083 ns at
``u_dly64``'s ``A_REN``. The check's last lines on run 16:

.. code-block:: text

   worst setup slow       3.489 ns, bound 1.000 ns
   worst setup slow       1.876 ns into the step registers, bound 0.000 ns
   worst hold  slow       0.331 ns
   worst hold  fast       0.083 ns
   worst hold  typical    0.167 ns
   CHECK step_paths PASS

7. Sign-off
-----------

``make eco-signoff SIGNOFF_FLAGS=--record`` on run 16 gave ``SIGNOFF PASS
ordos_eq_eco1: 30 passed`` (DRC 2,871 s, no marker), and its record is in
``runs/signoff.csv``. The patched unit benches (``fft_engine``,
``sequencer``, ``step_copies``) and the six own checks passed: four-state
reset on the patched RTL, scan shift of all eight chains with chains 3 and 5
at 1,284 and 1,283 flops, decision loop, TopMetal2, the views (25 items) and
the step paths. The frozen check read no change of ports, pins, pin order,
outline or placement, 116 cells added, 3 removed, none moved or resized and
860 nets routed again. The main figures against run 15 are listed below.

=============================  =====================================  =====================================
Figure                         Run 15 (release 1.0)                   Run 16 (release 1.1)
=============================  =====================================  =====================================
Setup, slow                    +0.0246 ns, ``ri_high_q[27]``          +0.0524 ns, ``ri_low_q[22]``
Setup, typical / fast          +1.628 / +2.279 ns                     +1.624 / +2.272 ns
Setup, shift mode, slow        +2.215 ns                              +2.215 ns
Hold, worst (fast)             +0.0435 ns, ``g_stage[8].ctl[7]``      +0.0420 ns, ``due_count[1]``
Decision loop, slow            +0.208 ns                              +0.207 ns
Power                          113.31 mW                              113.37 mW
IR drop                        0.559%                                 0.559%
Clock slew, worst              88.03 ps                               88.03 ps
Cells by sign-off's count      95,114                                 95,157
Registers                      9,111                                  9,114
Wire length                    4,789,477 um                           4,799,479 um
=============================  =====================================  =====================================

The release run, ``signoff run signoff/ordos_eq_eco1.toml --release`` on
commit e16bf4a with run 16's build, gave ``SIGNOFF PASS ordos_eq_eco1:
31 passed``, the record check 18 of 18.

The worst setup endpoint of 1.0 gained its buffer from the stage's repair,
and 1.1's worst endpoint is the next one of 1.0 (+0.0525 ns there). The
worst hold endpoint is a register that the decode reads, one tap buffer's
pin more loaded than in 1.0.

8. Not run
----------

- ``make signoff`` from an empty build folder was not run for release 1.1.
  Run 16 took run 15's build folder, whose stamps equal those of a clean
  build of this commit, so ``make`` started at the ECO. One whole
  ``make signoff`` (without ``--record``) then ran on that folder at commit
  60665dc: it rebuilt no stage, wrote both releases' views, and gave
  ``SIGNOFF PASS ordos_eq: 30 passed`` with 1.0's five own checks and
  ``SIGNOFF PASS ordos_eq_eco1: 31 passed`` with the three patched unit
  benches and 1.1's six own checks, the record check 18 of 18 in both;
  ``make`` exited 0.
- The two trials of section 4 were not signed off.
- The hold of the step registers' scan links was read by the flow's hold
  repair at every corner with ``scan_en`` free, not by a separate shift-mode
  report of those links; sign-off's shift mode passed as a whole.
