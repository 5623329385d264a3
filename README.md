# Sunyani-TSA

Sunyani-TSA is the transmit pulse analyzer of an IEEE 802.15.4z HRP UWB conformance tester. It takes
the digitizer's samples at 998.4 MS/s, eight to a 128-bit word, resamples every expected pulse onto the
reference chip grid, correlates it with the reference pulse and its derivative, tracks the
transmitter's timing with a loop, and sends one 64-bit record per pulse and a summary per packet. It is
one flat block, `tsa`, in IHP SG13G2 at 133 MHz (7.518 ns at the slow corner), with 11 SRAM macros,
a capture buffer with read-back, an IEEE 1149.1 TAP and March C- memory BIST.

<img src="runs/place_layout.png" alt="Placed layout" width="480">

The picture is the placed design of run 19: the macro rows on the east with 140 um gaps, the lanes
and timing loop in the west column, and the TopMetal1 straps with their tap pairs reaching the north
and south edges.

## Status

The design is not signed off. Run 19, `make signoff` in a clean clone of commit 602151b, took that
commit's RTL through placement, the clock tree, global routing without overflow and detailed routing to
no violation, but it was stopped in its antenna repair rounds when the RTL changed, so there is no GDS
and no whole sign-off run yet. The change that run 19 called for, the scheduler's decision path, is
made (commit 6198936, run 21): on a placement of that RTL the path has +1.89 ns of slack. The RTL freeze
follows the whole sign-off run of this RTL.

| Item | Target | Measured | Run | Commit |
|---|---|---|---|---|
| Throughput (`bench_pulses_per_kcycle`) | at least 1,000 | 1,000 | run 22, `workload` | 6198936 |
| Record latency (`bench_record_latency_cycles`) | at most 18 | 15 | run 22, `latency` | 6198936 |
| Loop latency (`bench_loop_latency_cycles`) | at most 11 | 10 | run 22, `latency` | 6198936 |
| Testbench runs | all pass | 12 of 12 BENCH PASS | run 22 | 6198936 |
| Mutants, all modules | at least 85% of 30 | 29 of 30 (96.7%) | run 22 | 6198936 |
| Mutants, control logic | at least 70% of 20 | 19 of 20 (95%) | run 22 | 6198936 |
| Coverage | at least 90% of lines and of branches | 99.70% of lines, 99.16% of branches | run 22 | 6198936 |
| Cells at synthesis | nearest 32,000 within `LANES` 4 to 8; at most 96,000 | 49,418 at `LANES` = 4 | run 21 | 6198936 |
| Outline | 53% utilization, 1.8:1 | core 2,575.68 x 1,428.84 um (1.803:1), die 2,591.04 x 1,443.96 um (3.741 mm2), 53.0% planned | run 19 | 602151b |
| Utilization, placed | | 50.5% without fill | run 22 | 6198936 |
| Placed setup WNS, `func`, slow corner | no worse than -0.38 ns | -0.269 ns (TNS -1.4 ns); -0.410 ns in run 19 before the scheduler change | run 21 | 6198936 |
| Early sign-off (`signoff run --early`) | no failure | SIGNOFF PARTIAL, no failure | run 22 | 6198936 |
| Clock insertion and skew (slow corner) | at most 3.0 ns and 0.6 ns | 2.674 ns and 0.643 ns with the 5% derates, placement parasitics; not yet measured on extracted parasitics | run 19 | 602151b |
| Setup and hold at global routing | no negative slack | setup -1.547 ns (TNS -79.9 ns), hold +0.05 ns after repair | run 19 | 602151b |
| Global routing overflow | none | none; trunk on Metal4 and Metal5 | run 19 | 602151b |
| Detailed routing | no violation | none after 35 iterations; the antenna rounds found 49, 4, 1 and 2 new violations and were stopped | run 19 | 602151b |
| Scan flush, eight chains | every chain flushes | PASS, 743 to 745 flops a chain, on the global-route netlist | run 19 | 602151b |
| Four-state reset | no unknown control output | PASS, 7 control outputs known in all 200 cycles after reset, on the RTL and on the global-route netlist | run 19 | 602151b |
| GDS, DRC, LVS, antennas, IR drop, current density, whole sign-off | clean | not reached | | |

Run numbers refer to `runs/index.rst`, where each run that decided something has a record.

### Closed

- The specification (`doc/plan.rst`, `doc/interface.rst`) and the review table (`doc/design_review.rst`)
  with the test or run that covers each finding.
- The bit-accurate reference model (`model/tsa_model.py`) and the vectors generated from it
  (`tests/gen_cases.py` writes `tests/cases/*.hex`; CI regenerates them and compares).
- The RTL of all six units at `LANES` = 4, with all 11 macros, clock gates and synchronizers behind
  wrappers, and the self-checking testbench with 12 runs, all passing.
- Mutants and coverage in CI (99.70% of lines, 99.16% of branches).
- Constraints for the `func`, `shift` and `mbist` modes, and the flow from synthesis to GDS with its CI
  checks, each seen to fail on a bad input (`runs/07_check_selftests.rst`).
- The project's own scripts, each with bad cases under `tests/cases` that it must fail on: the scan
  flush through all eight chains and the four-state reset simulation (`scripts/scan_flush.py`,
  `scripts/reset_sim.py`), clock insertion and skew, the trunk's rule, width and layers, current
  density from the sign-off's `ir/*.current.csv`, and utilization and outline
  (`scripts/check_clock.py`, `check_trunk.py`, `check_current.py`, `check_outline.py`).

### Open

- Run 19 has no GDS and no whole sign-off run. Its detailed routing reached no violation, but each of
  the antenna repair rounds that follow found a few new violations (49, 4, 1, 2), and the fifth was
  stopped when the RTL changed (`runs/12_first_full_run.rst`). The next run repairs antennas with a
  margin at global routing.
- Setup timing. Run 19's worst path, the scheduler's decision (-0.410 ns at placement, -1.547 ns at
  global routing), is fixed in commit 6198936, proven equal to the old scheduler by induction. On a
  placement of that RTL (run 21) the worst slack is -0.269 ns (TNS -1.4 ns, ideal clocks), with the
  correlator's dot products and the scheduler's sequence walk nearest. It has not been routed yet. An
  ECO stage on the routed database is still to be written for what is left.
- Clock skew: 0.643 ns at the slow corner with the 5% derates on placement parasitics. Without the
  derates the same tree settings spread 0.52 ns on run 16. `scripts/check_clock.py` judges it on the
  final database.
- The layout checks (clock, trunk, current density, outline) have only been run on their bad cases and
  on run 16d's global-route database, not on a final database. There, with global-route parasitics,
  the clock check passed (insertion 2.339 ns, skew 0.567 ns without derates at the slow corner) and so
  did the outline (53.73%, 1.796:1). The trunk check failed because that database had no detailed
  wiring, and it also found 36 nets that feed clock gates without the `clock_trunk` rule, since
  `flow/post_cts.tcl` counts only buffer and inverter loads as trunk. A current density trial on
  OpenROAD's own power estimate, not the workload's, put the Metal1 rails and the two-cut Via1 to Via3
  stacks near (1390-1500, 755-820) um well over 60% of the LEF limits; the sign-off run's currents are
  needed to judge it.
- `signoff/pending` is not written yet, since no whole sign-off run has finished.
- The RTL is not frozen. For the current RTL (commit 6198936, 49,418 cells at synthesis) 53%
  utilization gives a die of 2,593.92 x 1,447.74 um (3.755 mm2, run 21).
- The scheduler reads the sequence eight entries at a time, so a segment whose pass is shorter than
  five entries can lose pulses while the analyzer catches up (`doc/interface.rst`). Hand-made mutants of
  the new scheduler code showed four that the bench doesn't catch: the pass end compare (`<` for `<=`),
  the read credit one higher or lower, and the `LEAD` limit, which matters only 8,192 slots ahead.
- The equality of the old and new scheduler rests on an induction proof whose start state was shown
  for three edges from reset and by reading the reset values, on a SAT check of the decision, and on a
  random differential simulation. These scripts ran from the build folder and are not in the
  repository; the bench, mutants and coverage in CI pass on the new scheduler.
- The block is larger than planned. The plan estimated 32,000 cells; every lane count from 4 to 8 gives
  more, so `LANES` is 4. The sign-off ceiling is met.
- Two mutants survive (run 22), and a side-by-side simulation of each against the original design, on
  every testbench run and on directed BIST, reset and read-back sequences, showed no difference at any
  port in functional operation:
  - `tsa_mbist.sv:131`: March C- reads skipped in elements 1 and 3. With fault-free macros the contents
    are the same, and fault injection acts on the first read of a run whichever read that is.
  - `tsa_capture.sv:167`: one extra capture read as the BIST hold starts, which never reaches the
    read-back register.
- The testbench fixes `LANES` at 4, so other lane counts need its constant changed.
- R2 (coefficients of pulses in flight) is covered only by the vector compare of the `tracking` run,
  without a directed check of its own.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It checks the model, regenerates the vectors and compares them, runs
`signoff run signoff/tsa.toml --only lock,design,bench,mutants` and then `--only lock,design,coverage`
beside the flow from a clean start through placement with its checks, then `signoff run --early` on
the placed database and `scripts/check_floorplan.py`. A clean clone of commit 6198936 with an empty
`HOME` passed it in 19 min 20 s on 15 cores (run 22). Other targets:

| Target | What it does |
|---|---|
| `make signoff` | the whole build from a clean start to GDS in `build/flow`, then `signoff run` with every check in `build/signoff/full` and the project's own checks; hours, outside CI |
| `make bench`, `make mutants`, `make coverage` | `signoff run --only` the function checks |
| `make place`, `make cts`, `make grt`, `make route`, `make gds` | the flow a stage at a time; the last four start from the database already in `build/flow` |
| `make early` | `signoff run --early` on the placed database |
| `make check-scan`, `check-reset`, `check-clock`, `check-trunk`, `check-current`, `check-outline` | the project's own checks on the final netlist and database |
| `make check-scan-selftest` and the other `-selftest` targets | show each check failing on its bad cases |
| `make flow-checks-selftest`, `make check-floorplan-selftest` | show each flow check failing on its bad input |
| `make place-image`, `make route-image` | the layout pictures |
| `make cases` | regenerate the test vectors |

Tools the project needs, none of them in this repository:

- `signoff`, the installed sign-off command, which judges the design. Only its SIGNOFF PASS is a
  sign-off.
- OpenROAD-flow-scripts (`$FLOW_HOME`) with OpenROAD and Yosys with `read_slang`.
- The IHP SG13G2 PDK (`$PDK_ROOT/ihp-sg13g2`) with its SRAM macros.
- Icarus Verilog and Verilator, which `signoff` runs for the testbench.
- Python 3 with NumPy.

`build/` holds every generated result and is not committed.

## Layout

| Path | Contents |
|---|---|
| `doc/` | specification, interface and review table |
| `model/` | reference model |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench, and the benches of the scan and reset checks |
| `tests/` | model self-test, vector generator, vectors and bad inputs for the checks |
| `constraints/` | SDC by mode |
| `flow/` | ORFS configuration, floorplan generator, Tcl hooks and ABC script |
| `scripts/` | the project's own checks: floorplan, scan flush, reset, clock, trunk, current density, outline |
| `signoff/` | sign-off configuration and the specification's limits |
| `runs/` | the table of flow runs and their records |

The figures in this file come from commits 602151b (run 19) and 6198936 (runs 21 and 22), as the table says.
