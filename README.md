# Sunyani-TSA

Sunyani-TSA is the transmit pulse analyzer of an IEEE 802.15.4z HRP UWB conformance tester. It takes
the digitizer's samples at 998.4 MS/s, eight to a 128-bit word, resamples every expected pulse onto the
reference chip grid, correlates it with the reference pulse and its derivative, tracks the
transmitter's timing with a loop, and sends one 64-bit record per pulse and a summary per packet. It is
one flat block, `tsa`, in IHP SG13G2 at 133 MHz (7.518 ns at the slow corner), with 11 SRAM macros,
a capture buffer with read-back, an IEEE 1149.1 TAP and March C- memory BIST.

<img src="runs/route_layout.png" alt="Routed layout of run 24" width="480">

The picture is run 24, the first design to reach a GDS: the macro rows on the east with their 140 um
gaps, the lanes and timing loop in the west column, and the TopMetal1 straps with their tap pairs at the
north and south edges. Its detailed routing was stopped after five iterations on purpose, and the
TopMetal1 signal wires over the two inner SRAM rows show where the router struggled. The placed
design of run 19 is in `runs/place_layout.png`.

## Status

The design is not signed off. Run 24 took the RTL of commit 6198936 to a GDS and through a whole
sign-off run, in all three modes at every corner, with detailed routing deliberately cut short after
five iterations so that every class of violation showed once (`runs/13_first_signoff.rst`). The full
detailed routing of the same database (run 23) stalled on shorts to the SRAM supply pins, and its rerun
with global routing kept off Metal4 over the SRAMs (run 25) had not converged when this was written.
The three RTL changes that the paths called for are in (commits 1aeba55, 363eedf and 1068eec), and
have been placed (run 26) but not routed. The RTL is not frozen.

| Item | Target | Measured | Run | Commit |
|---|---|---|---|---|
| Throughput (`bench_pulses_per_kcycle`) | at least 1,000 | 1,000 | run 27, CI | 1a10d6c |
| Record latency (`bench_record_latency_cycles`) | at most 18 | 15 | run 27, CI | 1a10d6c |
| Loop latency (`bench_loop_latency_cycles`) | at most 11 | 10 | run 27, CI | 1a10d6c |
| Testbench runs | all pass | 12 of 12 runs, 16 of 16 items | run 27, CI | 1a10d6c |
| Mutants, all modules | at least 85% of 30 | 27 of 30 (90%) | run 27, CI | 1a10d6c |
| Mutants, control logic | at least 70% of 20 | 19 of 20 (95%) | run 27, CI | 1a10d6c |
| Coverage | at least 90% of lines and of branches | 99.72% of lines (1,401 of 1,405), 99.18% of branches (486 of 490) | run 27, CI | 1a10d6c |
| Cells at synthesis | nearest 32,000 within `LANES` 4 to 8; at most 96,000 | 51,200 at `LANES` = 4 | run 26 | 1068eec |
| Outline | 53% utilization, 1.8:1 | core 2,594.40 x 1,440.18 um (1.801:1) planned | run 26 | 1068eec |
| Placed setup WNS, `func`, slow corner | no worse than -0.38 ns | -0.241 ns (TNS -2.8 ns), on the `coef_mem` address | run 26 | 1068eec |
| Setup and hold at global routing | no negative slack | setup -1.007 ns (TNS -58.5 ns), hold +0.050 ns | run 23 | 6198936 |
| Global routing overflow | none | none | runs 23 and 25 | 6198936 |
| Detailed routing | no violation | run 23 stopped at 441 after 14 iterations; run 24 capped at 1,428 after 5; run 25 see its record | runs 23 to 25 | 6198936 |
| GDS | written | written | run 24 | 6198936 |
| Whole sign-off (`signoff run`) | SIGNOFF PASS | SIGNOFF FAIL; the failures are listed in `signoff/pending` | run 24 | 6198936 |
| Setup, sign-off extraction | no negative slack | -2.533 ns (TNS -59.3 ns, 152 endpoints) | run 24 | 6198936 |
| Hold, sign-off extraction | no negative slack | -0.225 ns (slow), -0.192 ns (fast), into the south capture banks | run 24 | 6198936 |
| IR drop, workload power, taps only | at most 1.6% | passes | run 24 | 6198936 |
| Clock insertion and skew, slow corner, sign-off extraction | at most 3.0 ns and 0.6 ns | 2.891 ns and 0.963 ns (`check_clock.py`) | run 24 | 6198936 |
| Current density, 1.25 times workload power | within 60% of the LEF limits | passes (`check_current.py`) | run 24 | 6198936 |
| Outline, final | 53%, 1.8:1 | 53.79%, 1.792:1 (`check_outline.py`) | run 24 | 6198936 |

Run numbers refer to `runs/index.rst`, where each run that decided something has a record.

### Closed

- The specification (`doc/plan.rst`, `doc/interface.rst`) and the review table (`doc/design_review.rst`)
  with the test or run that covers each finding.
- The bit-accurate reference model (`model/tsa_model.py`) and the vectors generated from it
  (`tests/gen_cases.py` writes `tests/cases/*.hex`; CI regenerates them and compares).
- The RTL of all six units at `LANES` = 4, with all 11 macros, clock gates and synchronizers behind
  wrappers, and the self-checking testbench with 12 runs, all passing.
- Mutants and coverage in CI. The four scheduler mutants that the bench used to miss are caught by the
  `sched_edges` case, played in the `catch_up` run. The `loop_gains` case, played in the `limits` run,
  saturates the normalized error upward and downward at every `KI` and `KP` and catches the mutant at
  `tsa_error.sv:702`. The `lane_weights` case, played in the `energy` run, correlates with lane weights
  drawn over the whole signed range and catches the one at `tsa_dot.sv:91`.
- Constraints for the `func`, `shift` and `mbist` modes, and the flow from synthesis to GDS with its CI
  checks, each seen to fail on a bad input (`runs/07_check_selftests.rst`).
- The project's own scripts, each with bad cases under `tests/cases` that it must fail on: the scan
  flush through all eight chains and the four-state reset simulation (`scripts/scan_flush.py`,
  `scripts/reset_sim.py`), clock insertion and skew, the trunk's rule, width and layers, current
  density from the sign-off's `ir/*.current.csv`, and utilization and outline
  (`scripts/check_clock.py`, `check_trunk.py`, `check_current.py`, `check_outline.py`), and the
  equivalence scripts of the two timing changes (`scripts/equiv_error.sh`,
  `scripts/equiv_datapath.sh`).
- A GDS and a whole sign-off run (run 24). Of its checks, design, size, structure, equiv, placement,
  bench, coverage, mutants, grid, power, parasitics, corners, constrained, exceptions, sdc, ir and
  macros pass.
  Crossings failed on two BIST crossings that the configuration did not list; both are listed now as
  qualified by their synchronizers, and `--only crossings` on run 24 passes with them.
- The ECO stage (`make eco`, `flow/eco.tcl`), which `make signoff` runs between routing and the GDS.

### Open

- Gate-level simulation fails. In run 24's sign-off run the bench failed on both the synthesized and the
  final netlist, in all 12 runs and from all four starts, at the first packet summary's amplitude sum,
  after every record of the packet had matched. Equiv passes, so the two netlists agree, and the cause
  lies between the RTL and synthesis or in the gate-level model of the clock gates. It is not found
  yet, and it comes first, before the RTL freeze.
- Detailed routing over the SRAMs. Run 23's detailed routing stalled over `capture_bank2` to
  `capture_bank5` on Metal4 and Metal5 shorts to the SRAMs' own supply pins and their Via4 stacks.
  Global routing now keeps off Metal4 over every SRAM (`flow/pre_grt.tcl`); run 25 tests this.
- Every failure of run 24's sign-off run is in `signoff/pending`: routing, LVS shorts and antennas from
  the unfinished routing, setup (-2.533 ns on the capture read-back select) and hold (-0.225 ns into the
  south capture banks' `A_DIN`), electrical (long-wire slew, SRAM `A_DOUT` load, fanout 16 on the root
  buffers of the capture banks' dout clocks), and clock pin slew on configuration registers behind
  `sg13g2_slgcp_1` gates. The checks drc, rtl, goals, faults and record had not finished when the run
  was stopped to free the machine, so their results are not known.
- Clock skew. On run 24 the tree spread 0.963 ns at the slow corner, from the capture banks' dout
  registers, whose root buffers drive 16 sinks each, to configuration registers behind weak clock gates.
  The tree settings need a fanout limit on the gated roots and a stronger gate or a buffer behind it.
- Setup after the tree. With propagated clocks, registers behind clock gates launch about 0.37 ns after
  the ungated registers that capture their paths, and global routing reads about 0.6 ns worse than
  placement. The loop path from `e7_proportional` through tau to the `coef_mem` address is the worst
  after the three changes (-0.241 ns at placement in run 26), with about 1 ns of wire to `coef_mem` in
  the south-west corner. Moving `coef_mem` next to the loop logic is the next floorplan change.
- The ECO stage's steps up to the reroute were tried on run 24's database (setup -1.794 to -0.257 ns and
  hold -0.222 to +0.028 ns with 491 cells changed, before the touched nets were routed again); it has not
  run to the end on a finished route.
- The RTL is not frozen. For the current RTL (commit 1068eec, 51,200 cells) 53% utilization gives a core
  of 2,594.40 x 1,440.18 um.
- The carry-save dot products are proved only for one-term trees. The four-term trees rest on 2 million
  random cycles per unit against the old RTL (`scripts/equiv_datapath.sh`), which is simulation, not a
  proof. The loop filter change is proved by induction under the assumption that `LOOP_GAIN` holds while
  a pulse is in E7 and E8, which the configuration lock now guarantees; the proof models each clock gate
  as an enable.
- The model's end of the configuration lock is exact for packets whose `past_end` walk ends in time.
  The vectors keep away from the others, and the bench judges the exact edge from the summary it sees.
- Two mutants survive, and both are equivalent at the ports. `tsa_mbist.sv:131` drops the reads of
  March elements 1 and 3. The kit's SRAM model has no faults, so those reads always match, and fault
  injection still fails the first read of the run, which is then in element 2. `tsa_capture.sv:167`
  issues one capture read in the cycle in which BIST takes the banks from a running read-back. Its data
  is loaded neither into a read-back beat, since the read-back is cancelled on that edge, nor into a
  BIST compare, which follows a read of its own. A side-by-side simulation of all 12 runs, with each
  mutant switched on in a scratch copy of the RTL that is not kept, gave the same port trace as
  without it.
- The scheduler's `REARM_GAP` counter no longer decides anything, since the lock now outlasts it.
- The equality of the old and new scheduler (commit 6198936) rests on scripts that ran from the build
  folder and are not in the repository.
- The block is larger than planned. The plan estimated 32,000 cells; every lane count from 4 to 8 gives
  more, so `LANES` is 4. The sign-off ceiling is met.
- The testbench fixes `LANES` at 4, so other lane counts need its constant changed.
- R2 (coefficients of pulses in flight) is covered only by the vector compare of the `tracking` run,
  without a directed check of its own.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It checks the model, regenerates the vectors and compares them, runs
`signoff run signoff/tsa.toml --only lock,design,bench,mutants` and then `--only lock,design,coverage`
beside the flow from a clean start through placement with its checks, then `signoff run --early` on
the placed database and `scripts/check_floorplan.py`. A clean clone of commit 1a10d6c with an empty
`HOME` passed it in 18 min 27 s on 15 cores (run 27), beside a sign-off run. Other targets:

| Target | What it does |
|---|---|
| `make signoff` | the whole build from a clean start through routing, the ECO stage and the GDS in `build/flow`, then `signoff run` with every check in `build/signoff/full` and the project's own checks on its extraction and currents; hours, outside CI |
| `make bench`, `make mutants`, `make coverage` | `signoff run --only` the function checks |
| `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make gds` | the flow a stage at a time; the last five start from the database already in `build/flow` |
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

The figures in this file come from commits 6198936 (runs 23 to 25), 1068eec (run 26) and 1a10d6c (run 27, CI), as the table says.
