# Sunyani-TSA

Sunyani-TSA is the transmit pulse analyzer of an IEEE 802.15.4z HRP UWB conformance tester. It takes
the digitizer's samples at 998.4 MS/s, eight to a 128-bit word, resamples every expected pulse onto the
reference chip grid, correlates it with the reference pulse and its derivative, tracks the
transmitter's timing with a loop, and sends one 64-bit record per pulse and a summary per packet. It is
one flat block, `tsa`, in IHP SG13G2 at 133 MHz (7.518 ns at the slow corner), with 11 SRAM macros,
a capture buffer with read-back, an IEEE 1149.1 TAP and March C- memory BIST.

<img src="runs/route_layout.png" alt="Routed layout of run 28" width="480">

The picture is run 28, the first design with a detailed route free of violations: the macro rows on the
east with their 140 um gaps, the lanes and timing loop in the west column, and the TopMetal1 straps
with their tap pairs at the north and south edges. Signals cross the SRAM rows on TopMetal1 or in the
row gaps, since Metal4 is blocked over every SRAM.

## Status

The design is not signed off. Run 28 took the RTL of commit 1068eec (51,200 cells) through the stages
of `make signoff` in a clean clone to a GDS with no detailed routing violation, and through a whole
sign-off run in all three modes at every corner (`runs/14_routed_signoff.rst`). Routing, LVS,
antennas, gate-level simulation and the `rtl` comparison pass. Its ECO stage did not run to the end,
so the GDS and the sign-off run are of the routed database without it, and setup, hold, slew,
capacitance and clock slew fail. The DRC finds 520 NW.b1 markers along the north edges of two SRAMs.
Every miss is listed in `signoff/pending`. The RTL is not frozen, because the
loop path to tau is still too deep for the clock.

| Item | Target | Measured | Run | Commit |
|---|---|---|---|---|
| Throughput (`bench_pulses_per_kcycle`) | at least 1,000 | 1,000 | run 30, CI | 18f17cd |
| Record latency (`bench_record_latency_cycles`) | at most 18 | 15 | run 30, CI | 18f17cd |
| Loop latency (`bench_loop_latency_cycles`) | at most 11 | 10 | run 30, CI | 18f17cd |
| Testbench runs | all pass | 12 of 12 runs, 16 of 16 items | run 30, CI | 18f17cd |
| Gate-level runs | all pass | 12 of 12 runs on each netlist, from all four starts | run 28 | 09d99b7 |
| Mutants, all modules | at least 85% of 30 | 29 of 30 (96.7%) | run 30, CI | 18f17cd |
| Mutants, control logic | at least 70% of 20 | 19 of 20 (95%) | run 30, CI | 18f17cd |
| Coverage | at least 90% of lines and of branches | 99.72% of lines, 99.18% of branches | run 30, CI | 18f17cd |
| Cells at synthesis | nearest 32,000 within `LANES` 4 to 8; at most 96,000 | 51,200 at `LANES` = 4 | run 28 | 1068eec |
| Outline | 53% utilization, 1.8:1 | core 2,594.40 x 1,440.18 um (1.801:1) | run 28 | 1068eec |
| Global routing overflow | none | none | run 28 | 09d99b7 |
| Setup at global routing | no negative slack | -1.237 ns (TNS -48.0 ns) on the loop path to tau | run 28 | 09d99b7 |
| Detailed routing | no violation | none after 8 iterations, 41 min; none after two antenna rounds | run 28 | 09d99b7 |
| GDS | written | written | run 28 | 09d99b7 |
| Whole sign-off (`signoff run`) | SIGNOFF PASS | SIGNOFF FAIL; every miss is in `signoff/pending` | run 28 | 09d99b7 |
| Setup, sign-off extraction | no negative slack | -2.959 ns (TNS -60.66 ns, 163 endpoints), on a configuration clock gate's enable | run 28 | 09d99b7 |
| Hold, sign-off extraction | no negative slack | -0.070 ns (fast, 23 endpoints), -0.017 ns (typical, 1) | run 28 | 09d99b7 |
| Clock pin slew, typical corner | at most 150 ps | 1,325 ps on 37 pins | run 28 | 09d99b7 |
| IR drop, workload power, taps only | at most 1.6% | passes | run 28 | 09d99b7 |
| Clock insertion and skew, slow corner, sign-off extraction | at most 3.0 ns and 0.6 ns | 2.906 ns and 0.940 ns (`check_clock.py`), one register at 2.906 ns and the rest by 2.623 ns | run 28 | 09d99b7 |
| Trunk on Metal4 and Metal5 at the double rule | all of it beyond pin access | 96.0%; 53 nets run 1,050 um on Metal2 and Metal3 (`check_trunk.py`) | run 28 | 09d99b7 |
| Current density, 1.25 times workload power | within 60% of the LEF limits | passes (`check_current.py`) | run 28 | 09d99b7 |
| Scan flush and four-state reset | every chain, no unknown control output | pass: 8 chains, 6,130 flops; 7 outputs known (`scan_flush.py`, `reset_sim.py`) | run 28 | 09d99b7 |
| Outline, final | 53%, 1.8:1 | 53.51%, 1.793:1, die 3.798 mm2 (`check_outline.py`) | run 28 | 09d99b7 |

Run numbers refer to `runs/index.rst`, where each run that decided something has a record. Run 28
started at commit 32cba0a and ran from global routing on at commit 09d99b7, after two fixes that its
own routing called for; its RTL is that of commit 1068eec.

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
- A routed GDS and a whole sign-off run (run 28). Of its checks, design, size, structure, equiv, rtl,
  crossings, placement, bench, gatesim, coverage, mutants, routing, antenna, lvs, grid, power, ir,
  parasitics, corners, constrained, exceptions, sdc and macros pass.
- Detailed routing over the SRAMs. A Metal4 routing blockage covers every SRAM body, and TopMetal1
  tracks are spaced at its minimum width plus spacing (3.28 um) instead of the technology LEF's 2.28 um,
  on which neighbouring wires broke the spacing rule. Run 28 routed with no violation after eight
  iterations, where run 23 stalled at 441.
- Gate-level simulation. The bench left four of its running packet sums without a start value, which
  gate-level runs fill with random values or all ones; it starts them at zero now, and all runs pass on
  both netlists.
- The clock tree steps after the builder: a buffer behind each clock gate that drives registers
  directly, clock nets split at a fanout of 8, and delay buffers at the tops of early branches.

### Open

- The ECO stage did not run to the end on run 28. Its detailed router first stopped on 65 SRAM and
  port nets whose wires it could not read back (DRT-1010, a non-orthogonal wire). With those nets'
  wires taken off as well, its first two iterations left 569,156 and 562,879 violations, and it was
  stopped. The cause is not found. Until it runs, the routed database keeps the misses that the ECO is
  there to repair.
- Setup. Run 28's worst path (-2.959 ns) runs from `u_input/config_data[102]` over a long unbuffered
  wire to the enable of a configuration segment's clock gate, the kind of miss that the ECO's
  `repair_design` buffers. Behind it, the loop path from `e7_proportional` to tau is 42 cells deep with
  no long wire, and reads -1.237 ns at global routing. It needs an RTL change, and the RTL freeze
  waits for it.
- Hold (-0.070 ns at the fast corner, 23 endpoints), recovery from `rst_n` in the `shift` mode
  (-0.462 ns, 103 endpoints), slew on 105 pins (up to 4.591 ns) and capacitance on 80 pins (up to
  696.5 fF) in run 28, all listed in `signoff/pending`.
- Clock pin slew of up to 1,325 ps at the typical corner on 37 pins of the `u_config/u_argument`
  registers in run 28 (limit 150 ps). The same registers are the latest clock sinks (2.906 ns at the
  slow corner), which makes the skew of 0.940 ns; without them the sinks spread over 0.657 ns. Their
  leaf net drives five registers spread over 427 um across two SRAM rows, since the tree builder's sink
  clusters have no diameter limit.
- 53 trunk nets still run 1,050 um on Metal2 and Metal3 beyond pin access (`check_trunk.py`).
- NW.b1 along the north edges of `capture_bank2` and `capture_bank3` (520 markers): the first cell row
  above them ends its n-well 1.79 um from the SRAM's, against 1.8 um. The row cut there needs to grow.
- The RTL is not frozen. For the current RTL (commit 1068eec, 51,200 cells) 53% utilization gives a core
  of 2,594.40 x 1,440.18 um.
- The sign-off run leaves out the kit's extra DRC rules, as a release of a block over 10,000 cells does.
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
`HOME` passed it in 20 min 38 s on 15 cores beside a sign-off run (run 30, commit 18f17cd). Other targets:

| Target | What it does |
|---|---|
| `make signoff` | the whole build from a clean start through routing, the ECO stage and the GDS in `build/flow`, then `signoff run` with every check (eight jobs) in `build/signoff/full` and the project's own checks on its extraction and currents; when the ECO stage fails, the GDS is streamed from the routed database without it and the target fails at the end; about three hours on 15 cores (run 28), outside CI |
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

The figures in this file come from run 28 (RTL of commit 1068eec, flow of commit 09d99b7) and run 30 (CI at commit 18f17cd), as the table says. `runs/signoff.csv` holds run 28's main figures, written by `signoff run signoff/tsa.toml --record` on its database; the sign-off's record check compares later runs with it.
