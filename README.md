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

![Routed ordos_eq (flow run 11, frozen RTL): SRAMs in dark grey, cell density in blue, pins in red](runs/route_2.png)

**Status: not signed off.** The RTL is frozen at commit 2e92faa (section
"RTL freeze"). Its first pass through the flow (run 11) routed without a
marker and went through one whole `make signoff`. It passed every function,
logic, layout, DRC (49 min, no marker), LVS, power (114.05 mW), IR and hold
check, and the decision loop meets at every corner (+0.094 ns slow). Open
are setup at the slow corner (-1.988 ns in the partial sums of taps 19 and
20, which the placer split across `u_dly64`), the slew of the same nets, one
SRAM output load 0.7 fF over and two clock buffers with a fanout of 16.
The run's verdict was `SIGNOFF FAIL` through the clock check's pending row,
under which nothing failed any more; the row is removed, and the clock check
then passes.
Every open item is listed in `signoff/pending` with its figure, and `runs/`
has the records.

## RTL freeze

The RTL is frozen at commit 2e92faa, as `runs/frozen_rtl.rst` records. The
frozen netlist synthesizes to 95,116 cells without ABC's buffers and ties,
with 9,111 registers. At 53% starting utilization the floorplan gives a core
of 2,479.20 x 1,239.84 um (3,073,811 um2) and a die of
**2,509.92 x 1,254.96 um (3,149,849 um2)**, 2:1 with its long side south;
the starting utilization on whole rows is 52.5%.

## Targets and results

The targets of the hand-off sheet are listed below with the latest measured
figure and the run that gave it. Flow runs are numbered as in `runs/README.rst`;
run 11 is the frozen RTL of commit 2e92faa, taken through the flow of commit
edc5158 and signed off by `make signoff`. Timing is at the slow corner
(1.08 V, 125 C) with 5% derates and 0.21 ns setup uncertainty unless stated.

| Target | Specification | Measured | Source |
| --- | --- | --- | --- |
| Core clock, setup | 139.91 MHz (7.147 ns), slow corner, 5% OCV | -1.988 ns, 28 of 18,569 endpoints, all in the partial sums of taps 19 and 20 (-0.036 ns after the clock tree) | sign-off, flow run 11 |
| Hold | slow and fast corners, 50 ps uncertainty | met at every corner and mode | sign-off, flow run 11 |
| Decision loop | positive setup slack at each corner, own path group | +0.094 ns slow, +2.781 ns typical, +4.259 ns fast | `decision_loop_slack` on sign-off's parasitics, run 11 |
| Ring clock | 25 MHz, asynchronous | +16.82 ns | sign-off, flow run 11 |
| Throughput | at most 1,664 cycles per block, sustained | 1,664 (`bench_cycles_per_block`) | bench run `workload` |
| Function | bit-exact against the reference model | 11 of 11 bench runs bit-exact, from zero, all-ones and random start states; gate-level simulation passes | `tests/bench/run.sh`; sign-off `gatesim`, run 11 |
| Outline | 2:1, long side south, 53% starting utilization | die 2,509.92 x 1,254.96 um (3,149,849 um2), core 2,479.20 x 1,239.84 um, 52.5% | flow run 11 |
| Pins | streams on the south edge in the neighbours' order, ring and scan on the west | floorplan checks pass | `scripts/check_floorplan.tcl` in `make ci` |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 free | routing check passes; no shape on TopMetal2 | sign-off and `topmetal2_empty`, run 11 |
| Scan | full scan, clock gating throughout | 7 core chains and 1 ring chain shift their length on the final netlist; 54 clock gates with SCE on `scan_en` | `scan_shift`, run 11 |
| Static IR drop | at most 3% per rail | 0.61% VDD, 0.53% VSS | sign-off, flow run 11 |
| DRC and LVS | clean, no waiver | DRC (49 min, no marker) and LVS pass | sign-off, flow run 11 |
| Size | about 32,000 cells planned | 95,116 synthesized cells at 24 feedback taps (planned size corrected); 95,114 by sign-off's count, bar 96,000 | flow run 11 |
| Coverage | 90% of lines and branches | 99.4% of lines, 98.5% of branches | `signoff run --only coverage`, in `make ci` |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 in control | `signoff run --only mutants`, in `make ci` |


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
| `make views` | GDS, LEF, Liberty (slow, typical, fast), netlist, SPEF and SDC under `build/flow/views/` |
| `make signoff` | every stage from a clean build, then `signoff run` and the project's own checks |
| `bash tests/bench/run.sh` | the testbench's eleven runs in Verilator |
| `python3 -m model.selftest` | the reference model's self-checks |
| `python3 -m model.schedule --check` | the cycle-exact schedule check |

The project needs these tools on the machine: the `signoff` command (the
project's sign-off), OpenROAD and OpenSTA, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), Python 3 with
NumPy, and the IHP SG13G2 PDK under `$PDK_ROOT` with OpenROAD-flow-scripts'
platform files under `$FLOW_HOME`. `build/` is where every stage writes; it can
be a link to a cache folder.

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
| `tb/` | top-level testbench |
| `model/` | bit-exact reference model and schedule model |
| `tests/cases/` | stimulus and expected vectors, written by `tests/cases/generate.py` |
| `tests/unit/` | unit benches of the engine, DFE, split, spectral, ring, input port and sequencer |
| `tests/checks/`, `scripts/` | the project's own checks |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Tcl flow library and the stage scripts of `ordos_eq` |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | run table, run records and layout pictures |

## Known weaknesses

The list below holds what the checks showed or left out, besides the open
items of `signoff/pending`.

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
- The decision copies are not on one local branch of the clock tree, as the
  clocking plan has them. They sit between x = 496 and 2,110 um next
  to the taps they serve, on about 20 leaf nets, 0.18 ns apart at the slow
  corner. A trial branch of their own (run 11's tree, not in the flow) left
  them 0.13 ns apart and 0.8 ns later, and is held back until the copies are
  placed together.
- The bench run `register_changes` holds twenty writes timed to the
  testbench's clock phases, so that the core copy lands on each edge from six
  before to three after the shadow load. The model places each copy by the
  RTL's crossing latency. The extra clk cycle that a synchronizer can add in
  silicon is not simulated.
- A core reset can deliver the last status word to the ring a second time.
  The case is documented in the Ordos-EQ Interface.
- SRAM timing rests on the kit's Liberty views of the macros.
