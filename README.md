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

![Routed ordos_eq_compact, release 2.0 (run 24): cells coloured by unit, SRAMs in dark grey, the decision loop's registers boxed](runs/compact_24_units.png)

## Status

Releases 1.0, 1.1 and 1.2 are signed off with `SIGNOFF PASS` (runs 15, 16
and 18), and one `make signoff` from an empty build folder has rebuilt and
passed all three. Release 2.0, `ordos_eq_compact`, is release 1.1's logic
taken through the whole flow again in the next chip's smaller slot
(2,351.52 x 1,175.58 um); its layout, run 24, is signed off: the
recording run gave `SIGNOFF PASS ordos_eq_compact: 29 passed`, the release
run on 3df4aab `SIGNOFF PASS ordos_eq_compact: 30 passed` with the record
compared, and every own check passes. Run 26, one `make compact-signoff
SIGNOFF_FLAGS=--record` on ca6478b from an empty build folder, rebuilt 2.0:
every stage database equals run 24's, sign-off gave `SIGNOFF PASS
ordos_eq_compact: 29 passed` with the same figures, and every own check
passed (`runs/compact.rst`, sections 5.3 and 5.4).
Release 2.1, `ordos_eq_compact_spare`, is release 2.0 laid out again with 72
groups of spare cells for metal-only changes (specification, section 20).
Its layout, run 28, is placed and routed with no marker, and its last repair
stage runs again after two changes to 2.0's useful-skew step that its
earlier attempts showed (`runs/compact_spare.rst`, sections 2.6 to 2.8);
its second round met the stage's goals, and the final stage reads setup
+0.052 ns and the decision loop +0.272 ns at the slow corner and hold
+0.057 ns at the fast corner (stage report, run 28). The spare-cell check and the views check pass on
it. 2.1 is not signed off yet.
Releases 1.0 to 2.0 reload each clock-domain crossing's data word during
the sending domain's reset, so a ring reset can hand the core the register
defaults and a core reset can clear MSE and lock in the ring. Releases 1.3
(on 1.2) and 2.0.1 (on 2.0) mend it by a logic ECO (`eco/crossing_reset.patch`,
`flow/ordos_eq/eco_crossing.tcl`); the new crossing bench passes on the
patched RTL and fails on the frozen RTL. Both are signed off: release 1.3,
run 32, gave `SIGNOFF PASS ordos_eq_eco3: 29 passed` (setup +0.065 ns, hold
+0.0416 ns, 101.06 mW), and release 2.0.1, run 30, `SIGNOFF PASS
ordos_eq_compact_eco1: 29 passed` (setup +0.054 ns, hold +0.0595 ns,
98.99 mW), each with every own check and unit bench passing, and the
release runs are listed below. Each ECO starts from a rebuild of its release
from the committed files: the rebuild of 1.2 (run 31) equals run 18, but the
rebuild of 2.0 (run 29) departs from run 24 in its last repair stage, for a
reason that was not found, so 2.0.1 is built on run 29's layout, which
passes 2.0's sign-off with figures within 2% of run 24's
(`runs/crossing_eco.rst`).
Each release's details are in `doc/release_notes.rst`, and what changes
for the top level in `doc/integration.rst`, sections 12 to 14.

## Targets and results

The targets of the hand-off sheet are listed below with the figures of
releases 1.2 (run 18), 2.0 (run 24), 1.3 (run 32) and 2.0.1 (run 30).
Timing is at the slow corner (1.08 V, 125 C)
with 5% derates and 0.21 ns setup uncertainty unless stated, and a figure is
from sign-off unless another source is named. Release 1.0's figures against
the same targets are in the release notes (section 1.3).

| Target | Specification | Release 1.2 | Release 2.0 | Release 1.3 | Release 2.0.1 |
| --- | --- | --- | --- | --- | --- |
| Core clock, setup | 139.91 MHz (7.147 ns), slow corner, 5% OCV | **+0.065 ns** (0.065151), met in both modes at every corner, run 18; typical +1.576 ns, fast +2.269 ns (final stage, run 18) | **+0.051 ns** (0.051227), met in both modes at every corner (goal 0.025 ns), run 24; typical +1.827 ns, fast +2.339 ns | **+0.065 ns** (0.065273), met in both modes at every corner, run 32; typical +1.550 ns, fast +2.265 ns | **+0.054 ns** (0.053501), met in both modes at every corner (goal 0.025 ns), run 30; typical +1.826 ns, fast +2.340 ns |
| Hold | slow and fast corners, 50 ps uncertainty | +0.0405 ns worst (fast corner), met in both modes at every corner, run 18 | **+0.061 ns** worst (fast corner, shift mode; goal 0.04 ns), met in both modes at every corner, run 24 | +0.0416 ns worst (fast corner; goal 0.04 ns), met in both modes at every corner, run 32 | +0.0595 ns worst (fast corner; goal 0.04 ns), met in both modes at every corner, run 30 |
| Decision loop | positive setup slack at each corner, own path group | +0.255 ns slow (`decision_loop_slack`, run 18); +2.914 ns typical, +4.369 ns fast (final stage, run 18) | +0.340 ns slow, +2.972 ns typical, +4.415 ns fast (own check, bound 0.20 ns, run 24) | +0.254 ns slow, +2.914 ns typical, +4.369 ns fast (own check, bound 0.20 ns, run 32) | +0.343 ns slow, +2.963 ns typical, +4.413 ns fast (own check, bound 0.20 ns, run 30) |
| Ring clock | 25 MHz, asynchronous | not in run 18's record; +16.98 ns in 1.0 (`6_final.rpt`, run 15) | met in both modes at every corner (sign-off's slack check, run 24); its own figure is not in the record | met in both modes at every corner (sign-off's slack check, run 32) | met in both modes at every corner (sign-off's slack check, run 30) |
| Throughput | at most 1,664 cycles per block, sustained | 1,664 (`bench_cycles_per_block`, run 18) | 1,664 (`bench_cycles_per_block`, run 24) | 1,664 (`bench_cycles_per_block`, run 32) | 1,664 (`bench_cycles_per_block`, run 30) |
| Function | bit-exact against the reference model | ECO 2 changes no logic, equivalence passes (run 18); 1.1's patched unit benches passed (run 16) | 1.1's patched RTL; equivalence, bench, coverage and mutants pass (run 24) | 1.1's RTL with the crossing patch; equivalence, bench, coverage, mutants and the crossing bench pass (run 32) | the same patched RTL; equivalence, bench, coverage and mutants pass (run 30) |
| Outline | 2:1, long side south, 53% starting utilization, frozen | die 2,509.92 x 1,254.96 um, unchanged (`frozen`, run 18) | die 2,351.52 x 1,175.58 um, core 4,835 sites x 307 rows, 59.9% (floorplan report, run 21; floorplan check, run 25); views check passes on run 24 | unchanged (`frozen`, run 32) | unchanged from run 29 (`frozen`, run 30); views check passes |
| Pins | streams on the south edge in the neighbours' order, ring and scan on the west | unchanged (`frozen`), view checks pass, run 18 | south pins at 3.84 um from x = 48 um, clear of every macro and halo (floorplan check); 86 pins in order (views check, run 24) | unchanged (`frozen`), views check passes, run 32 | unchanged (`frozen`), views check passes, run 30 |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 free | no shape on TopMetal2 (own check, run 18) | no shape on TopMetal2 (own check, run 24) | no shape on TopMetal2 (own check, run 32) | no shape on TopMetal2 (own check, run 30) |
| Scan | full scan, clock gating throughout | all eight chains shift their length (`scan_shift`, run 18) | all eight chains shift their length (`scan_shift`, run 24) | all eight chains shift their length (`scan_shift`, run 32) | all eight chains shift their length (`scan_shift`, run 30) |
| Electrical | kit's slew, load and fanout limits | met at every corner, run 18 | met at every corner, run 24 | met at every corner, run 32 | met at every corner, run 30 |
| Clock slew | 150 ps at every clock pin | 103.04 ps worst, typical corner, run 18 | 94.66 ps worst at the typical corner (sign-off); 147.6 ps slow, 62.5 ps fast (own check, every corner and mode), run 24 | 103.04 ps worst, typical corner, run 32 | 94.42 ps worst at the typical corner (sign-off); 147.4 ps slow, 62.3 ps fast (own check, every corner and mode), run 30 |
| Static IR drop | at most 3% per rail | 0.47% VDD, run 18 | 0.51% VDD, 0.43% VSS, run 24 | 0.47% VDD, 0.43% VSS, run 32 | 0.51% VDD, 0.43% VSS, run 30 |
| DRC and LVS | clean, no waiver | DRC (52 min, no marker) and LVS pass, run 18 | DRC (41 min, no marker) and LVS pass, run 24 | DRC (60 min, no marker) and LVS pass, run 32 | DRC (60 min, no marker) and LVS pass, run 30 |
| Size | at most 190,000 cells | 95,341 cells (`frozen`, run 18), 24 feedback taps | 95,157 cells, 24 feedback taps (`size`, run 24) | 95,096 cells (`size`, run 32), 24 feedback taps | 95,096 cells (`size`, run 30), 24 feedback taps |
| Coverage | 90% of lines and branches | not in run 18's record; 99.4% of lines, 98.5% of branches on the frozen RTL (run 15) | 99.4% of lines, 98.5% of branches (`coverage`, run 24) | 99.4% of lines, 98.5% of branches (`coverage`, run 32) | 99.4% of lines, 98.5% of branches (`coverage`, run 30) |
| Mutants | 26 of 30, 14 of 20 in control | not in run 18's record; 28 of 30, 20 of 20 in control on the frozen RTL (run 15) | 28 of 30, 100% in control (`mutants`, run 24; the same two survivors as 1.x) | 28 of 30, 20 of 20 in control (`mutants`, run 32) | 28 of 30, 20 of 20 in control (`mutants`, run 30) |
| Power | no budget; releases 1.2 and 2.0 at most 102.0 mW on the workload, typical corner | **101.06 mW**, run 18 | **98.99 mW**, run 24 (goal 102.0 mW met) | **101.06 mW**, run 32 (goal 102.0 mW met) | **98.99 mW**, run 30 (goal 102.0 mW met) |

## Releases

The releases are listed below. The commit is the one on which the release
run (`signoff run ... --release`) gave the verdict, and the figures are
those of sign-off at the slow corner for setup and the decision loop, the
worst corner for hold and the typical corner for power.

| Release | Commit | Run | Verdict | Die | Setup | Hold | Loop | Power |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| 1.0 | 8a1ca64 | 15 | `SIGNOFF PASS ordos_eq: 30 passed` | 2,509.92 x 1,254.96 um | +0.025 ns | +0.043 ns | +0.208 ns | 113.31 mW |
| 1.1 | e16bf4a | 16 | `SIGNOFF PASS ordos_eq_eco1: 31 passed` | 2,509.92 x 1,254.96 um | +0.052 ns | +0.042 ns | +0.207 ns | 113.37 mW |
| 1.2 | c2f8dd3 | 18 | `SIGNOFF PASS ordos_eq_eco2: 31 passed` | 2,509.92 x 1,254.96 um | +0.065 ns | +0.0405 ns | +0.255 ns | 101.06 mW |
| 2.0 | 3df4aab | 24 | `SIGNOFF PASS ordos_eq_compact: 30 passed` | 2,351.52 x 1,175.58 um | +0.051 ns | +0.061 ns | +0.340 ns | 98.99 mW |
| 1.3 | b30bb9e | 32 | `SIGNOFF PASS ordos_eq_eco3: 31 passed` | 2,509.92 x 1,254.96 um | +0.065 ns | +0.042 ns | +0.254 ns | 101.06 mW |
| 2.0.1 | b30bb9e | 30 | `SIGNOFF PASS ordos_eq_compact_eco1: 31 passed` | 2,351.52 x 1,175.58 um | +0.054 ns | +0.060 ns | +0.343 ns | 98.99 mW |

## Use

The test command is `make ci`. It runs the sign-off command's function checks
(lock, design, bench, coverage and mutants) on release 1.0, the lock and
design checks of ECO 1, ECO 2 and releases 2.0, 2.1, 1.3 and 2.0.1, the
crossing and ring unit benches on the patched RTL, the project's
four-state reset check, the flows of release 1.0 and of release 2.0 through
global placement side by side, 2.1's spare stage on 2.0's global placement,
the early sign-off run and the floorplan check on each placed database, and
ends with a line `N passed, M failed`. `.ci/run` calls it.
Routing, the tree, the repair stages and the whole sign-off are left out of CI
for their run time (several hours); `make signoff` runs them.

| Command | Result |
| --- | --- |
| `make ci` | the continuous-integration checks above |
| `make place` | synthesis, floorplan, grid, scan, placement under `build/flow/` |
| `make final` | clock tree, routing, fill and GDS |
| `make views` | GDS, LEF, Liberty and SPEF of each corner (slow, typical, fast), netlist, SDC of each mode at each corner and the pin plan under `build/flow/views/`, and those of every later release under its build folder's `views/` |
| `make signoff` | every stage from a clean build, every ECO and release included, then `signoff run` and the project's own checks on each configuration (`SIGNOFF_FLAGS=--record` writes each configuration's figures into `runs/signoff.csv`) |
| `make eco` | ECO 1 under `build/eco1/`: patched RTL copy, its synthesis, the ECO stage, last repair and final stages, GDS |
| `make eco-signoff` | views of ECO 1, `signoff run signoff/ordos_eq_eco1.toml`, the patched unit benches (`make eco-unit`) and the own checks with the step paths (`make eco-checks`) |
| `make eco2` | ECO 2 under `build/eco2/`: clock-tree sizing, routing of the changed nets and the margin stage's two rounds on 1.1's final database, then 1.1's last repair and final stages, GDS |
| `make eco2-signoff` | views of ECO 2, `signoff run signoff/ordos_eq_eco2.toml` and the own checks with the step paths and a decision-loop bound of 0.20 ns (`make eco2-checks`) |
| `make compact` | release 2.0 under `build/compact/`: 1.1's patched RTL copy, its synthesis and every stage of the flow with the derivative's own scripts and settings, GDS |
| `make compact-floorplan` | the floorplan check with the derivative's settings on `build/compact/3_1_global.odb` (`COMPACT_CHECK_DB` for another database) |
| `make compact-early` | the early sign-off run on the same database |
| `make compact-views` | the hand-off views of release 2.0 under `build/compact/views/` |
| `make compact-signoff` | `make compact-views`, then `make compact-judge` |
| `make compact-judge` | `signoff run signoff/ordos_eq_compact.toml` and the own checks (`make compact-checks`) on the built layout |
| `make compact-checks` | the own checks of ECO 1 with the step paths, a decision-loop bound of 0.20 ns and the clock-pin slew at every corner and mode on `build/compact/6_final.odb`, and the derivative's floorplan check on its global placement |
| `make spare` | release 2.1 under `build/compact_spare/`: the spare stage on release 2.0's global placement, then 2.0's later stages, GDS |
| `make spare-floorplan`, `make spare-early` | the derivative's floorplan check and the early sign-off run on 2.1's global placement |
| `make spare-views` | the hand-off views of 2.1, with the scan chains traced in the final netlist and the spare-cell table |
| `make spare-signoff` | `make spare-views`, then `signoff run signoff/ordos_eq_compact_spare.toml` and the own checks of 2.0 with the spare-cell check (`make spare-checks`) |
| `make eco3` | release 1.3 under `build/eco3/`: RTL copy with the step and crossing patches, its synthesis, the crossing ECO stage on release 1.2's final database, the final stage, GDS |
| `make compact-eco` | release 2.0.1 under `build/compact_eco1/`: the same patched copy and ECO stage on release 2.0's final database, the final stage, GDS |
| `make eco3-signoff`, `make compact-eco-signoff` | their views, `signoff run` on `signoff/ordos_eq_eco3.toml` or `signoff/ordos_eq_compact_eco1.toml`, and the own checks (`make eco3-checks`, `make compact-eco-checks`) |
| `make crossing-unit` | the crossing and ring unit benches on the patched RTL copy |
| `make check-spares SPARES_DB=...` | the spare-cell check: count by kind in each group, ties, isolation from the design, scan chains, dont_touch and the reach of every cell to a spare of each kind (220 um) |
| `make power-split` | release 1.1's power by kind, unit and component from a sign-off power table (`POWER_DB`, `POWER_RECORD` for another run) |
| `make image IMAGE_MODE=units IMAGE_BUILD=build/eco1 IMAGE_STAGE=6_final` | the layout picture with cells coloured by unit |
| `$PYTHON_EXE scripts/compare_gds.py A.gds B.gds` | whether two GDS files hold the same layout (klayout's `LayoutDiff`; `--self-test A.gds` shows it reading a moved shape) |
| `bash tests/bench/run.sh` | the testbench's eleven runs in Verilator |
| `python3 -m model.selftest` | the reference model's self-checks |
| `python3 -m model.schedule --check` | the cycle-exact schedule check |

A flow stage marks its target with a `.running` file while it runs. A stage
that stopped part way, by an error or a kill, leaves the mark, and the next
`make` deletes that target and runs the stage again from its start, since
some stages save their database between steps. Only one `make` may work on
a build folder at a time.

## Tools

The machine's `signoff` command is the project's sign-off, and only its
`SIGNOFF PASS` verdict counts as signed off. The project also needs
OpenROAD and OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout with its Python module (`$PYTHON_EXE`), Python 3 with NumPy, and the
IHP SG13G2 PDK under `$PDK_ROOT` with OpenROAD-flow-scripts' platform files
under `$FLOW_HOME`. `build/` is where every stage writes, and it can be a
link to a cache folder.

## Documents

| Document | Content |
| --- | --- |
| `doc/specification.rst` | data path, arithmetic, DFE, training, start-up, size, floorplan and clocking, and the plans of releases 2.0 (section 19) and 2.1 (section 20) |
| `doc/schedule.rst` | the cycle-exact period, memory maps, anchoring and beat tolerance |
| `doc/interface.rst` | ports, streams, register ring, registers, crossings, resets and collisions |
| `doc/integration.rst` | pin plan, clocks, budgets, supplies and hand-off views |
| `doc/design_review.rst` | review findings of the plan with their fixes and covering tests |
| `doc/release_notes.rst` | releases 1.0 to 2.1, their figures against each other, and the known weaknesses |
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
| `flow/ordos_eq_compact/` | the derivative's own stage scripts and settings, which `stage.tcl` reads in place of the 1.x files of the same name |
| `flow/ordos_eq_compact_spare/` | release 2.1's spare stage and settings, and the wrappers of 2.0's stages |
| `signoff/` | sign-off configurations of 1.0, ECO 1, ECO 2, ECO 3 (release 1.3) and releases 2.0, 2.0.1 and 2.1, and the locked limits of 1.x and of release 2.0 |
| `eco/` | patches of ECO 1 and of the crossing fix of releases 1.3 and 2.0.1 to copies of the RTL and the unit benches, and the swap lists of the power what-ifs |
| `runs/` | run table, run records and layout pictures |

## Open

Release 2.1's sign-off with `--record`, the own checks that need its
parasitics, the release run and its build from an empty build folder are
open.
No item of any release is pending. The known weaknesses are listed in
`doc/release_notes.rst`, section 7; for release 2.0 the closest margins are
the clock-pin slew at the slow corner (147.6 ps against 150 ps), setup
(+0.051 ns) and hold (+0.061 ns), and its last repair stage moves chain heads
and builds one clock branch by hand, which the scan stage's chain report
does not show.
