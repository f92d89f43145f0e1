# Ordos-EQ

Ordos-EQ is the fractionally spaced 8-VSB decision-feedback equalizer of a
single-channel ATSC 1.0 demodulator, hardened as one flat macro, `ordos_eq`,
in IHP SG13G2 at 139.91 MHz. A 256-tap T/2-spaced feedforward equalizer runs
by overlap-save with 512-point real transforms on one 256-point complex
transform engine, and adapts by frequency-domain block LMS. A 24-tap
symbol-spaced decision-feedback equalizer with a one-cycle decision loop
slices every symbol to one of eight levels, trains on the field sync's PN511
and on segment syncs, and runs decision-directed between them. Six SRAMs hold
the input window, the input spectrum, the coefficients, the engine's two
longest delays and the reorder and error buffer.

![Routed ordos_eq, release 1.2 (run 18): cells coloured by unit, SRAMs in dark grey, the decision loop's registers boxed](runs/units_18.png)

**Status: signed off, releases 1.0, 1.1 and 1.2.** Release 1.0 is the frozen RTL
(commit 2e92faa) through the flow of commit 3c5ed09 as run 15: run 14's
database (every stage up to the post-route ECO stage, from an empty build
folder) through the last repair stage, `5_4_fix`, then one whole
`make signoff SIGNOFF_FLAGS=--record`. The verdict is **`SIGNOFF PASS`** with
29 checks passed and nothing pending, among them setup (+0.025 ns at the slow
corner) and hold (+0.043 ns) in both modes at every corner, DRC (44 min, no
marker), LVS, equivalence, clocks, electrical, power (113.31 mW) and IR
(0.56% VDD, 0.50% VSS). Every own check passes, the decision loop at
+0.208 ns slow. Release 1.1 is 1.0's layout with ECO 1, which registers the
engine's step enable beside its loads (run 16): **`SIGNOFF PASS`** with
30 checks passed, setup +0.052 ns and hold +0.042 ns, and every step path
over 1.0 ns; see [Release 1.1](#release-11). Release 1.2 is 1.1's layout with ECO 2, which
sizes down the clock tree for power (run 18): 101.06 mW against 1.1's
113.37 mW and the goal of 102.0 mW, setup +0.065 ns and hold +0.0405 ns,
every goal met; see [Release 1.2](#release-12). `runs/signoff.csv` holds
the records of all three configurations, and one `make signoff` from an
empty build folder rebuilt all three and passed each (power recovery
record, section 5).

`runs/closure.rst` records the closure runs.

## RTL freeze

The RTL is frozen at commit 2e92faa, as `runs/frozen_rtl.rst` records. The
frozen netlist synthesizes to 95,116 cells without ABC's buffers and ties,
with 9,111 registers. At 53% starting utilization the floorplan gives a core
of 2,479.20 x 1,239.84 um (3,073,811 um2) and a die of
**2,509.92 x 1,254.96 um (3,149,849 um2)**, 2:1 with its long side south;
the starting utilization on whole rows is 52.5%.

## Targets and results

The targets of the hand-off sheet are listed below with the measured figure
of run 15, the frozen RTL of commit 2e92faa taken through the flow of commit
3c5ed09 and signed off by one `make signoff SIGNOFF_FLAGS=--record`, unless
another source is named. Timing is at the slow corner
(1.08 V, 125 C) with 5% derates and 0.21 ns setup uncertainty unless stated.

| Target | Specification | Measured | Source |
| --- | --- | --- | --- |
| Core clock, setup | 139.91 MHz (7.147 ns), slow corner, 5% OCV | **+0.025 ns** (0.024609), met at all 18,570 endpoints; typical +1.628 ns, fast +2.279 ns; shift mode +2.215 ns | sign-off, run 15 |
| Hold | slow and fast corners, 50 ps uncertainty | +0.043 ns worst (fast corner), met in both modes at every corner | sign-off, run 15 |
| Decision loop | positive setup slack at each corner, own path group | +0.208 ns slow, +2.866 ns typical, +4.332 ns fast (run 11: +0.094, +2.781, +4.259) | `decision_loop_slack` on sign-off's parasitics, run 15 |
| Ring clock | 25 MHz, asynchronous | +16.98 ns | final stage report (`6_final.rpt`, slow corner), run 15 |
| Throughput | at most 1,664 cycles per block, sustained | 1,664 (`bench_cycles_per_block`) | bench run `workload`; sign-off, run 15 |
| Function | bit-exact against the reference model | 11 of 11 bench runs bit-exact, from zero, all-ones and random start states; gate-level simulation passes | `tests/bench/run.sh`; sign-off `gatesim`, run 15 |
| Outline | 2:1, long side south, 53% starting utilization, frozen | die 2,509.92 x 1,254.96 um (3,149,849 um2), core 2,479.20 x 1,239.84 um, 52.5% | sign-off goals, run 15 |
| Pins | streams on the south edge in the neighbours' order, ring and scan on the west | floorplan and view checks pass | `check_floorplan` in `make ci`; `check-views`, run 15 |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 free | routing check passes; no shape on TopMetal2 | sign-off and `topmetal2_empty`, run 15 |
| Scan | full scan, clock gating throughout | 7 core chains and 1 ring chain shift their length on the final netlist; 54 clock gates with SCE on `scan_en` | `scan_shift`, run 15 |
| Electrical | kit's slew, load and fanout limits | met at every corner; worst SRAM read-data load 8.78 fF of 64 (typical; 9.27 fF at the slow corner by the final stage's SRAM load table) | sign-off, run 15 |
| Clock slew | 150 ps at every clock pin | 88.03 ps worst of 9,111 pins, typical corner (run 13: 172.72 ps) | sign-off `clocks`, run 15 |
| Static IR drop | at most 3% per rail | 0.56% VDD, 0.50% VSS | sign-off, run 15 |
| DRC and LVS | clean, no waiver | DRC (44 min, no marker) and LVS pass | sign-off, run 15 |
| Size | at most 190,000 cells | 95,114 cells by sign-off's count, 24 feedback taps | sign-off, run 15 |
| Coverage | 90% of lines and branches | 99.4% of lines, 98.5% of branches | sign-off, run 15 |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 in control | sign-off, run 15 |
| Power | no budget; release 1.2 at most 102.0 mW on the workload, typical corner | 113.31 mW (1.0, run 15), 113.37 mW (1.1, run 16), **101.06 mW** (1.2, run 18) | sign-off `power` of each release |

## Release 1.0

Release 1.0 of `ordos_eq` is the layout of run 15. Its figures are those of
the table above: run 15, the frozen RTL of commit 2e92faa through the flow of
commit 3c5ed09, signed off by `make signoff SIGNOFF_FLAGS=--record`, whose
record `runs/signoff.csv` was committed as 8a1ca64. On that commit, with the
build of run 15, `signoff run signoff/ordos_eq.toml --release` gave
`SIGNOFF PASS ordos_eq: 30 passed` with the release bars on, the record
check among them (its 18 items passed: all 16 recorded figures within
their bounds of `runs/signoff.csv`, none missing and none unmeasured).

It contains:

- the RTL (`rtl/`, frozen at 2e92faa), the reference and schedule models,
  the testbench and unit benches with their vectors;
- the constraints of the `func` and `shift` modes and the flow from RTL to
  GDS (`flow/`), with the sign-off configuration and the locked limits
  (`signoff/`);
- the hand-off views that `make views` writes from the final database: GDS,
  LEF, Liberty and SPEF at the slow, typical and fast corners, the netlist
  with scan, the SDC of each mode at each corner and the pin plan. They are
  built, not committed; `make check-views` holds them to the layout and the
  budgets, and reads each SDC without the sign-off command's files;
- the specification, schedule, interface, integration notes and design
  review (`doc/`), and the run records with the layout pictures (`runs/`).

Known weaknesses of 1.0 are listed under [Known weaknesses](#known-weaknesses):
the thin setup margin at the slow corner, the decision loop's registers
spread over four leaf nets of the tree, the engine's `step` enable that
relies on the tree stage's repair, two surviving mutants that cannot reach
an output, and figures that rest on the kit's SRAM models.

## Release 1.1

Release 1.1 is release 1.0's layout with one ECO, which registers the
engine's clock-gate enable `step` beside its loads (`runs/eco_step.rst`).
In 1.0 the sequencer decodes `step` from its counters, and one net takes it
across the die to the engine's clock gate, which is clocked 2.9 ns ahead of
the counters, and to both delay memories: the gate's enable met by
0.079 ns. In 1.1 the sequencer decodes the step of the next cycle from the
same counters, and one register beside the gate and one beside each delay
memory take it. No output moves by a cycle.

The frozen RTL and 1.0's flow are not edited, so `make` still rebuilds 1.0.
`eco/step_early.patch` changes a copy of the RTL and `eco/step_early_bench.patch`
the unit benches, and `make eco` builds the ECO in `build/eco1/`: the patched
copy and its synthesis, the stage `flow/ordos_eq/eco_step.tcl` on 1.0's last
repair stage, then 1.0's last repair stage and final stage on its result.
`signoff/ordos_eq_eco1.toml` signs it off with the same locked limits, a
`[frozen]` table against 1.0's database (ports, pins, pin order, outline and
placement) and goals on the cells added and removed.

Run 16 is ECO 1 on run 15's layout, made by `make eco` at commit 7d6135b
from run 15's build folder, and signed off by
`make eco-signoff SIGNOFF_FLAGS=--record`: `SIGNOFF PASS ordos_eq_eco1:
30 passed`, whose record is in `runs/signoff.csv` (commit e16bf4a). The
patched unit benches and the six own checks passed too, the step paths among
them. Its main figures against 1.0 are listed below, from sign-off unless
another source is named.

| Figure | Release 1.0 (run 15) | Release 1.1 (run 16) |
| --- | --- | --- |
| Setup, slow corner | +0.025 ns | **+0.052 ns** |
| Hold, worst (fast) | +0.043 ns | +0.042 ns |
| Decision loop, slow | +0.208 ns | +0.207 ns (`decision_loop_slack`) |
| Step enable into the engine's clock gate, slow | +0.079 ns | **+3.489 ns** (`check-step-paths`) |
| Step paths into the delay memories, slow / worst hold | +0.870 ns / +0.396 ns | +4.906 ns / +0.083 ns (`check-step-paths`) |
| Cells | 95,114 | 95,157: 116 added, 3 removed, none of 1.0's moved (`frozen`) |
| Power, IR drop | 113.31 mW, 0.56% | 113.37 mW, 0.56% |
| DRC, LVS, equivalence | pass | pass (DRC 48 min, no marker) |
| Pins, outline, SDC | frozen | unchanged (`frozen`; views compared by `scripts/compare_views.py`) |
| Throughput | 1,664 cycles per block | 1,664 (`bench_cycles_per_block`) |

Release 1.1 of `ordos_eq` is the layout of run 16. On commit e16bf4a, with
run 16's build, `signoff run signoff/ordos_eq_eco1.toml --release` gave
`SIGNOFF PASS ordos_eq_eco1: 31 passed` with the release bars on, the
record check among them (its 18 items passed: all 16 recorded figures within
their bounds of `runs/signoff.csv`, none missing and none unmeasured).
Its DRC ran 880 s here against 2,871 s in the recording run, because for a
release of over 10,000 cells sign-off leaves out the kit's extra rules
(590 rules against 862, as its report says), so the full deck passed on
that GDS in the recording run only. Release 1.1 contains
all of release 1.0, the two patches under `eco/`, the ECO's stage and
configuration, and the hand-off views that `make views` writes into
`build/eco1/views/`.

What an integrator sees change is in the integration notes (Ordos-EQ
Integration Notes, section 10): no pin, outline or constraint, functional
port arcs within 0.001 ns, scan port arcs within 0.016 ns, and two scan
chains one or two flops longer.

The known weaknesses of 1.1 are those of 1.0 below without the step enable,
and these: the setup margin is still thin (+0.052 ns), the hold slack into
`u_dly64`'s enables is 0.083 ns at the fast corner, the register beside
`u_dly64` hangs on a new leaf buffer, the ECO's stage and configuration repeat
parts of 1.0's, and its review came after two development trials. A whole
`make signoff` from an empty build folder has since rebuilt 1.1 with the
other two releases and passed (power recovery record, section 5).

## Release 1.2

Release 1.2 is release 1.1's layout with a second ECO that sizes down the
clock tree (`runs/power_recovery.rst`). The hand-off sheet sets no power
budget, and this release was asked for as 10% below 1.1 on the same workload,
at most 102.0 mW, with no timing margin given away. In 1.1 the clock tree
drew 29.4 mW of 113.37 mW, built from buffers of 8 and 16 sized for the slew
limit at the slow corner. No other candidate reached 1.5 mW, and the change
touches no logic, pin, flop or scan chain.

`make eco2` builds the ECO in `build/eco2/` from 1.1's final database with
three stages of its own and then 1.1's last repair and final stages
unchanged. `flow/ordos_eq/eco_clock_size.tcl` steps clock buffers down one
size at a time under setup, hold, decision-loop and clock-slew guards and
adds hold cells, and `eco_clock_route.tcl` routes again only the nets of the
changed cells. `eco_clock_margin.tcl` then holds the release's margins on
the extracted routes (0.025 ns setup, 0.20 ns decision loop, 0.04 ns hold)
in two rounds, each in a session of its own: where a margin is missed, every
endpoint under 0.06 ns gives back the resized buffers of its launch's own
part of the clock at 1.1's sizes, the endpoints are read again after each
pass, hold cells are added, and the changed nets are routed again.
`signoff/ordos_eq_eco2.toml` signs it off with the same locked limits, a
`[frozen]` table against 1.1's database (ports, pins, pin order, outline
and placement) and goals on power, setup, hold and the cells added,
resized, moved and removed. The plan and stages were reviewed before they
ran in the build folder (design review record, section 6).

Run 18 is ECO 2 made by `make eco2` at commit 33ddbfa in the build folder
of run 17, whose sizing and routing stages it kept by their stamps (run 17,
the first run, had one margin round and stopped at +0.019 ns). It was
judged by `make eco2-judge SIGNOFF_FLAGS=--record`, which met all 13 goals
and recorded ECO 2's figures in `runs/signoff.csv` (commit c2f8dd3). That
run's verdict was `SIGNOFF FAIL` only because the two pending rows of run 17
had nothing left to fail under them, and they were removed in the same
commit. On that commit, with run 18's build,
`signoff run signoff/ordos_eq_eco2.toml --release` gave
`SIGNOFF PASS ordos_eq_eco2: 31 passed` with the release bars on, the
record check among them (its 18 items passed: all 16 recorded figures within
their bounds of `runs/signoff.csv`, none missing and none unmeasured).
As for 1.1, the release run ran 590 DRC rules, and the full deck of 862
rules passed on this GDS in the recording run. Every own check passed on
run 18 (`make eco2-checks`). Its figures against 1.1 are listed below, from
sign-off unless another source is named.

| Figure | Release 1.1 (run 16) | Release 1.2 (run 18) |
| --- | --- | --- |
| Power, typical corner, workload window | 113.37 mW | **101.06 mW** (goal 102.0) |
| Clock tree with its gates | 29.37 mW | 17.36 mW (`make power-split`) |
| Setup, slow corner | +0.052 ns | **+0.065 ns** (goal 0.025) |
| Hold, worst (fast) | +0.042 ns | +0.0405 ns (goal 0.04) |
| Decision loop, slow | +0.207 ns | +0.255 ns (`decision_loop_slack`) |
| Setup endpoints within 0.1 ns, slow | 18 of 18,577 | 19 of 18,577 (sign-off's timing table) |
| Cells | 95,157 | 95,341: 184 added, 2,016 resized in place, none moved or removed (`frozen`) |
| IR drop | 0.56% | 0.47% |
| Clock-pin slew (typical), port-register skew (slow) | 88.03 ps, 0.296 ns | 103.04 ps, 0.301 ns (limits 150 ps, 0.5 ns) |
| LVS, equivalence, electrical, antenna | pass | pass |
| DRC | pass | pass (52 min, no marker) |
| Pins, outline, source SDC | frozen | unchanged (`frozen`; views compared by `scripts/compare_views.py`) |
| Throughput | 1,664 cycles per block | 1,664 (`bench_cycles_per_block`) |

The picture at the top of this file is run 18's layout.

Release 1.2 contains all of release 1.1, the three ECO 2 stages and their
configuration, and the hand-off views that `make views` writes into
`build/eco2/views/`. What an integrator sees change is in the integration
notes (Ordos-EQ Integration Notes, section 11): no pin, outline or source
constraint moves, but the `clk` latency is 0.28 ns longer at the slow
corner, so the written port delays and the port arcs move with it, and the
hold cells on the `ring_in_data*` inputs move their arcs by up to 0.8 ns
against a 40 ns period.

## Use

The test command is `make ci`. It runs the sign-off command's function checks
(lock, design, bench, coverage and mutants), the project's four-state reset
check, the flow through global placement, the early sign-off run on the placed
database and the floorplan check, and ends with a line `N passed, M failed`.
`.ci/run` calls it.

| Command | Result |
| --- | --- |
| `make ci` | the continuous-integration checks above |
| `make place` | synthesis, floorplan, grid, scan, placement under `build/flow/` |
| `make final` | clock tree, routing, fill and GDS |
| `make views` | GDS, LEF, Liberty and SPEF of each corner (slow, typical, fast), netlist, SDC of each mode at each corner and the pin plan under `build/flow/views/`, and those of ECO 1 and ECO 2 under `build/eco1/views/` and `build/eco2/views/` |
| `make signoff` | every stage from a clean build, both ECOs included, then `signoff run` and the project's own checks on release 1.0, on ECO 1 and on ECO 2 (`SIGNOFF_FLAGS=--record` writes each configuration's figures into `runs/signoff.csv`) |
| `make eco` | ECO 1 under `build/eco1/`: patched RTL copy, its synthesis, the ECO stage, last repair and final stages, GDS |
| `make eco-signoff` | views of ECO 1, `signoff run signoff/ordos_eq_eco1.toml`, the patched unit benches (`make eco-unit`) and the own checks with the step paths (`make eco-checks`) |
| `make eco2` | ECO 2 under `build/eco2/`: clock-tree sizing, routing of the changed nets and the margin stage's two rounds on 1.1's final database, then 1.1's last repair and final stages, GDS |
| `make eco2-signoff` | views of ECO 2, `signoff run signoff/ordos_eq_eco2.toml` and the own checks with the step paths and a decision-loop bound of 0.20 ns (`make eco2-checks`) |
| `make power-split` | release 1.1's power by kind, unit and component from a sign-off power table (`POWER_DB`, `POWER_RECORD` for another run) |
| `make image IMAGE_MODE=units IMAGE_BUILD=build/eco1 IMAGE_STAGE=6_final` | the layout picture with cells coloured by unit |
| `bash tests/bench/run.sh` | the testbench's eleven runs in Verilator |
| `python3 -m model.selftest` | the reference model's self-checks |
| `python3 -m model.schedule --check` | the cycle-exact schedule check |

The project needs these tools on the machine: the `signoff` command (the
project's sign-off), OpenROAD and OpenSTA, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), Python 3 with
NumPy, and the IHP SG13G2 PDK under `$PDK_ROOT` with OpenROAD-flow-scripts'
platform files under `$FLOW_HOME`. `build/` is where every stage writes; it can
be a link to a cache folder.

A flow stage marks its target with a `.running` file while it runs. A stage
that stopped part way, by an error or a kill, leaves the mark, and the next
`make` deletes that target and runs the stage again from its start, since
some stages save their database between steps. Only one `make` may work on
a build folder at a time.

## Documents

| Document | Content |
| --- | --- |
| `doc/specification.rst` | data path, arithmetic, DFE, training, start-up, size, floorplan and clocking |
| `doc/schedule.rst` | the cycle-exact period, memory maps, anchoring and beat tolerance |
| `doc/interface.rst` | ports, streams, register ring, registers, crossings, resets and collisions |
| `doc/integration.rst` | pin plan, clocks, budgets, supplies and hand-off views |
| `doc/design_review.rst` | review findings of the plan with their fixes and covering tests |
| `runs/README.rst` | table of implementation runs and their records |

## Layout of the repository

| Folder | Content |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench, a copy of the customer's locked bench |
| `model/` | bit-exact reference model and schedule model |
| `tests/cases/` | stimulus and expected vectors, written by `tests/cases/generate.py` |
| `tests/unit/` | unit benches of the engine, DFE, split, spectral, ring, input port and sequencer |
| `tests/checks/`, `scripts/` | the project's own checks |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Tcl flow library and the stage scripts of `ordos_eq` |
| `signoff/` | sign-off configurations of 1.0 and ECO 1, locked limits and the pending list |
| `eco/` | patches of ECO 1 to copies of the RTL and the unit benches |
| `runs/` | run table, run records and layout pictures |

## Known weaknesses

The list below holds what the checks showed or left out. Nothing is
pending: `signoff/pending` was removed once run 18 met ECO 2's goals.

- Two mutants of the frozen RTL's draw survive the top-level bench, and
  neither can change an output. One holds the read enable of the coefficient
  memory at 1, so that a write also drives the written word onto the macro's
  output. The read-data register takes that word in the cycle after the
  write, which corresponds to no read, because the spectral unit uses the
  memory's data only two cycles after a read was issued, so the word never
  enters a product or an update. The other removes the reset of
  `u_dfe.loop_reference_code_q`. The register is loaded at every edge of the
  prepare clock together with `loop_train_q`, which is reset, and the slicer
  selects it only while that flag is 1, so the value it holds before its
  first load never reaches a decision.
- The decision loop's launching and capturing registers (230, under five
  clock gates of the DFE) are not on one local branch of the core tree, as
  the clocking plan has them: the five gates hang on four leaf nets of the
  core tree. Their placement is now compact (the 28 copies lie within
  830 x 450 um in the south-west), and their clock arrivals spread over
  0.239 ns at the slow corner, 0.151 ns typical and 0.134 ns fast (run 15;
  run 13: 0.200, 0.125 and 0.118 ns).
  Hanging the gates on one net would undo the balancing that the tree
  builder put between their subtrees, which differ in size, and was not
  tried.
- In release 1.0 the engine's clock-gate enable `step` is decoded from the
  sequencer's counters and drives the gate and both delay memories on one
  net. The gate is clocked about 2.9 ns before the counters, so this path
  relies on the tree stage's repair (run 14: -1.367 ns before it) and meets
  by 0.079 ns (`check-step-paths` on run 15). Release 1.1 removes this by
  ECO 1.
- ECO 1 hangs the register beside `u_dly64` on a new leaf buffer of the
  clock tree, because every leaf near the memory already drives eight
  sinks, the kit's fanout limit. The tree was not balanced again around it.
- The ECO stage's setup repair works with a margin of 0.05 ns, so it also
  buffered 1.0's worst endpoint (`ri_high_q[27]`, +0.025 ns in 1.0), which
  the change does not touch, and 1.0's last repair stage then buffered one
  sequencer path that shares the counters' buffers with the new taps
  (`drain_q[4]`, -0.007 ns after the ECO's routing).
- The review of ECO 1 was made after two development trials of the stage,
  and before the run of record (design review record, section 5).
- In 1.1 the hold slack from the new registers into the delay memories'
  enables is small at the fast corner, because the registers sit next to
  the pins: 0.083 ns into `u_dly64`'s `A_REN` and 0.123 ns into its `A_MEN`
  (`check-step-paths`, run 16; 1.0: 0.396 ns over the long net).
- Release 1.2's clock tree is weaker than 1.1's (buffers of 2 and 4 on
  1,587 nets), so the latency to the registers is 0.28 ns longer at
  the slow corner and the clock-pin slew is 103 ps against 88 ps. Hold at
  the fast corner is +0.0405 ns against the release's 0.04 ns, on the same
  path as in run 17, and 184 hold cells were added, among them cells on the
  `ring_in_data*` inputs that move their Liberty arcs by up to 0.8 ns
  against a 40 ns period (run 18).
- The sizing stage of ECO 2 ran four times on a scratch copy of 1.1's
  database to estimate the saving before its review; the review came before
  any stage ran in the build folder and before any routed run (design
  review record, section 6). Run 18 kept run 17's sizing and routing stages
  by their stamps, and only its margin stage is new. The margin stage
  repeats `pin_cell` and `driver_of` of the sizing stage, and the ECO 2
  configuration repeats 1.1's below `[files]`. The margin stage's window of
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
  the `.running` marker.
- The whole `make signoff` from an empty build folder for all three
  configurations did not run on one commit in one go (power recovery
  record, section 5). It was started in a separate clone on commit 004e199,
  resumed on commit 29e2c2e after a session stopped it in 1.0's post-route
  ECO stage (that stage ran again from its start), and its `make signoff`
  ran on commit c2f8dd3. The files of 1.0's and 1.1's stages are the same
  in all three commits, and the stages' input stamps hash content. It gave
  `SIGNOFF PASS` for all three configurations with their own checks, and
  views equal to those of runs 15, 16 and 18 but for time stamps.
- The setup margin at the slow corner is thin: in 1.1 +0.052 ns on
  `u_spectral_unit.u_multiplier.ri_low_q[22]` (run 16). In 1.0 +0.025 ns on
  `u_spectral_unit.u_multiplier.ri_high_q[27]`, the next endpoint at
  +0.052 ns and 15 of 18,570 within 0.1 ns, most of them in the spectral
  unit's multiplier (run 15). Each
  round of the ECO stage removes every signal wire and routes the block
  again, and the new wires moved paths that had met by up to 0.11 ns (run
  14's rounds: -0.059, -0.109 and -0.038 ns). The last repair stage,
  `5_4_fix`, keeps every wire that it does not change and closed the last
  miss in one round, by a buffer beside the driver of the failing
  register's data pin (a rule of the stage for data pins slower than
  0.25 ns) and two buffers of the repair, with 23 nets routed again. A
  change upstream of that stage moves the wires again, so the margin is
  that of this layout only.
- `flow/ordos_eq/eco_fix.tcl` repeats the opening of `eco.tcl` and its
  `timing_met` procedure, and the antenna loop of `route.tcl`, and
  `flow/ordos_eq/eco_step.tcl` repeats `eco_fix.tcl`'s cell signature, lock
  around legalization and antenna loop. Sharing them would change the inputs
  of 1.0's stages, which the ECO must leave as released.
  `signoff/ordos_eq_eco1.toml` repeats 1.0's configuration below its
  `[files]` table for the same reason.
- The resizer counts antenna diodes as loads. The post-route repair takes
  the diodes off their nets while it runs and puts them back after; the
  global-route stage's repair runs before its diodes are placed. Up to nine
  diodes sit on one net (run 14's last round found 222 diodes, 51 of them at
  the input pins). The last repair stage does not take them off, since it
  runs no fanout repair: its repair only sizes and buffers for setup (two
  buffers in run 15).
- The bench run `register_changes` holds twenty writes timed to the
  testbench's clock phases, so that the core copy lands on each edge from six
  before to three after the shadow load. The model places each copy by the
  RTL's crossing latency. The extra clk cycle that a synchronizer can add in
  silicon is not simulated.
- A core reset can deliver the last status word to the ring a second time.
  The case is documented in the Ordos-EQ Interface.
- SRAM timing rests on the kit's Liberty views of the macros.
