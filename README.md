# Sunyani-TSA

Sunyani-TSA is the transmit pulse analyzer of an IEEE 802.15.4z HRP UWB conformance tester. It takes
the digitizer's samples at 998.4 MS/s, eight to a 128-bit word, resamples every expected pulse onto the
reference chip grid, correlates it with the reference pulse and its derivative, tracks the
transmitter's timing with a loop, and sends one 64-bit record per pulse and a summary per packet. It is
one flat block, `tsa`, in IHP SG13G2 at 133 MHz (7.518 ns at the slow corner), with 11 SRAM macros,
a capture buffer with read-back, an IEEE 1149.1 TAP and March C- memory BIST.

<img src="runs/route_layout.png" alt="Routed layout of run 32" width="480">

The picture is run 32, with the frozen RTL, after its ECO stage: the macro rows on the
east with their 140 um gaps, the lanes and timing loop in the west column, and the TopMetal1 straps
with their tap pairs at the north and south edges. Signals cross the SRAM rows on TopMetal1 or in the
row gaps, since Metal4 is blocked over every SRAM.

## Status

The design is not signed off. Run 32 took the RTL of commit fadcda0 (51,341 cells) through `make
signoff` in a clean clone: placement, the clock tree, global routing with no overflow, detailed routing
to no violation, the ECO stage, a GDS and a whole sign-off run in all three modes at every corner
(`runs/15_eco_and_freeze.rst`). Hold has no miss at any corner, NW.b1 is clean, and gate-level
simulation, LVS and 20 other checks pass. The ECO stage's own database is spoiled, though. It was
written after an extraction that drops the router's min-area patches and most of the trunk's wider
rule from the wires, so routing fails on 9,822 min-area violations, and its hold repair padded the
reset bypass path, so recovery fails. Both faults are fixed in the flow (commits 775e997, 5fed2dc and
8ba658d), and the fixes have not run through a whole ECO stage yet. Every miss is listed in
`signoff/pending`.

The RTL is frozen at commit fadcda0, with 51,341 cells at synthesis (run 32). At 53% utilization that
gives a core of 2,597.28 x 1,440.18 um and a die of 2,612.64 x 1,455.30 um (3.802 mm2). From here on,
an RTL change needs a reason from a report, a review or a failing test, written in its commit.

| Item | Target | Measured | Run | Commit |
|---|---|---|---|---|
| Throughput (`bench_pulses_per_kcycle`) | at least 1,000 | 1,000 | run 32 | 7b59086 |
| Record latency (`bench_record_latency_cycles`) | at most 18 | 15 | run 32 | 7b59086 |
| Loop latency (`bench_loop_latency_cycles`) | at most 11 | 10 | run 32 | 7b59086 |
| Testbench runs | all pass | 12 of 12 runs, 16 of 16 items | run 34, CI | 26ea7a4 |
| Gate-level runs | all pass | 24 of 24 items | run 32 | 7b59086 |
| Mutants, all modules | at least 85% of 30 | 28 of 30 (93.3%), one set aside | run 34, CI | 26ea7a4 |
| Mutants, control logic | at least 70% of 20 | 19 of 20 (95%) | run 34, CI | 26ea7a4 |
| Coverage | at least 90% of lines and of branches | 99.72% of lines, 99.20% of branches | run 34, CI | 26ea7a4 |
| Cells at synthesis | nearest 32,000 within `LANES` 4 to 8; at most 96,000 | 51,341 at `LANES` = 4 | run 32 | 7b59086 |
| Outline | 53% utilization, 1.8:1 | core 2,597.28 x 1,440.18 um (1.803:1) | run 32 | 7b59086 |
| Global routing overflow | none | none | run 32 | 7b59086 |
| Setup at global routing | no negative slack | -0.455 ns (TNS -23.5 ns) on `u_error/e7_integral[8]` | run 32 | 7b59086 |
| Detailed routing | no violation | none after 7 iterations, 47 min; none after two antenna rounds | run 32 | 7b59086 |
| GDS | written | written | run 32 | ad6f12c |
| Whole sign-off (`signoff run`) | SIGNOFF PASS | SIGNOFF FAIL; every miss is in `signoff/pending` | run 32 | ad6f12c |
| Setup, sign-off extraction | no negative slack | -0.821 ns (TNS -15.48 ns, 72 endpoints), capture read-back data | run 32 | ad6f12c |
| Recovery, sign-off extraction | no negative slack | -0.824 ns (`func`, `mbist`), -2.179 ns (`shift`, from `rst_n`) | run 32 | ad6f12c |
| Hold, sign-off extraction | no negative slack | no miss at any corner | run 32 | ad6f12c |
| Routing (sign-off check) | no violation | 9,822 min-area and 5 spacing violations, from the ECO's extraction | run 32 | ad6f12c |
| DRC | no marker | 3 M2.b markers; NW.b1 clean | run 32 | ad6f12c |
| Clock pin slew, typical corner | at most 150 ps | 644.4 ps on 26 pins | run 32 | ad6f12c |
| IR drop, workload power, taps only | at most 1.6% | passes | run 32 | ad6f12c |
| Clock insertion and skew, slow corner, sign-off extraction | at most 3.0 ns and 0.6 ns | 3.148 ns and 1.172 ns (`check_clock.py`), trunk at minimum width | run 32 | ad6f12c |
| Trunk on Metal4 and Metal5 at the double rule | all of it beyond pin access | 95.6%, and 2,967 segments at minimum width (`check_trunk.py`) | run 32 | ad6f12c |
| Current density, 1.25 times workload power | within 60% of the LEF limits | passes (`check_current.py`) | run 32 | ad6f12c |
| Scan flush and four-state reset | every chain, no unknown control output | pass: 8 chains, 6,130 flops; 7 outputs known (`scan_flush.py`, `reset_sim.py`) | run 32 | ad6f12c |
| Outline, final | 53%, 1.8:1 | 53.62%, 1.795:1, die 3.802 mm2 (`check_outline.py`) | run 32 | ad6f12c |

Run numbers refer to `runs/index.rst`, where each run that decided something has a record. Run 32 ran
at commit 7b59086 through detailed routing and its ECO stage at commit ad6f12c, which changed only the
ECO's hold margin. Its RTL is that of commit fadcda0.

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
- A routed GDS and a whole sign-off run from a clean clone, first in run 28 and again with the ECO
  stage and the frozen RTL in run 32. Of run 32's checks, design, size, structure, equiv, rtl,
  crossings, placement, bench, gatesim, coverage, mutants, lvs, grid, power, ir, parasitics, corners,
  constrained, exceptions, sdc, macros and goals pass.
- Detailed routing over the SRAMs. A Metal4 routing blockage covers every SRAM body, and TopMetal1
  tracks are spaced at its minimum width plus spacing (3.28 um) instead of the technology LEF's 2.28 um,
  on which neighbouring wires broke the spacing rule. Run 28 routed with no violation after eight
  iterations, where run 23 stalled at 441.
- Gate-level simulation. The bench left four of its running packet sums without a start value, which
  gate-level runs fill with random values or all ones; it starts them at zero now, and all runs pass on
  both netlists.
- The clock tree steps after the builder: a buffer behind each clock gate that drives registers
  directly, clock nets split at a fanout of 8, and delay buffers at the tops of early branches. Leaf
  clusters are kept within 100 um, so that none spans an SRAM row.
- The loop path to tau. Each candidate sum of tau is added in two 9-bit halves with a carry select, in
  a module of its own (`tsa_add_pair`), and `scripts/equiv_error.sh` proves the error unit equal to the
  old one. The path is no longer among the worst at any stage of run 32, and global routing ends at
  -0.455 ns against -1.237 ns in run 28.
- The RTL freeze, at commit fadcda0 (see above).
- NW.b1. One more row is cut above the north edge of each R0 macro, and run 32's DRC has no NW.b1
  marker.
- The ECO stage runs to the end. The detailed router cannot take up a routed block, so after the
  repair the stage takes the wires off every signal net and routes the block again from its guides
  (run 31: 21,761 to no violation in seven iterations). It times the typical corner too, where the
  SRAM inputs need their longest hold, and run 32 has no hold miss at any corner.
- Slew and load are repaired 20% under the Liberty limits, and run 32's misses fell from 105 to 10 pins
  for slew and from 80 to 17 for load.

### Open

- The ECO stage's database in run 32. The stage wrote it after its final extraction, and OpenRCX
  rewrites the stored wires without the router's min-area patches and most of the trunk's wider rule.
  The sign-off's routing check counts 9,822 min-area and 5 spacing violations, DRC finds 3 M2.b
  markers, and `check_trunk.py` finds 2,967 trunk segments at the minimum width, which also takes the
  latest clock sink to 3.148 ns and the skew to 1.172 ns (`check_clock.py`). `flow/eco.tcl` now
  writes the database before the extraction (commit 5fed2dc). This has not run yet.
- Recovery. The ECO's hold repair put delay cells after `test_mode` and behind the reset bypass mux,
  and recovery missed by 0.824 ns in `func` and `mbist` and by 2.179 ns from `rst_n` in `shift`. The
  flow SDC now gives `scan_en` and `test_mode` no hold relation, since every sign-off mode holds both
  by case analysis (commit 775e997). This has not run yet either.
- Setup at sign-off: -0.821 ns (72 endpoints) from `u_capture/load_word[0]` to the capture read-back
  data register. Before the ECO the worst path was a configuration segment clock gate's enable
  (-0.786 ns), where the gate's clock arrives 0.72 ns early and a `sg13g2_nor2_1` drives the long wire.
- One antenna violation after the ECO's two antenna rounds (`u_capture/_0133_`, ratio 309.82), slew on
  10 pins (up to 3.006 ns) and load on 17 (up to 383.3 fF, the `capture_bank7` dout registers).
- Clock pin slew of up to 644.4 ps at the typical corner on 26 pins, and a port skew of 0.530 ns at
  `chip_seq_bank0/dout[13]` (limit 0.5 ns).
- 58 trunk nets still run 1,763 um on Metal2 and Metal3 beyond pin access (`check_trunk.py`). Global
  routing already places parts of them there, next to the SRAM rows.
- `runs/signoff.csv` holds run 28's figures, so the record check fails on run 32's. It is written
  again from the next whole run.
- The ECO's reroute of the whole block takes about 100 minutes, and its `repair_design` mends fanout
  with `sg13g2_buf_1` cells that then drive long wires (over 1 ns each on the reset tree in run 32).
- The sign-off run leaves out the kit's extra DRC rules, as a release of a block over 10,000 cells does.
- The carry-save dot products are proved only for one-term trees. The four-term trees rest on 2 million
  random cycles per unit against the old RTL (`scripts/equiv_datapath.sh`), which is simulation, not a
  proof. The loop filter change is proved by induction under the assumption that `LOOP_GAIN` holds while
  a pulse is in E7 and E8, which the configuration lock now guarantees; the proof models each clock gate
  as an enable.
- The model's end of the configuration lock is exact for packets whose `past_end` walk ends in time.
  The vectors keep away from the others, and the bench judges the exact edge from the summary it sees.
- Two mutants from earlier runs survive, and both are equivalent at the ports. `tsa_mbist.sv:131` drops the reads of
  March elements 1 and 3. The kit's SRAM model has no faults, so those reads always match, and fault
  injection still fails the first read of the run, which is then in element 2. `tsa_capture.sv:167`
  issues one capture read in the cycle in which BIST takes the banks from a running read-back. Its data
  is loaded neither into a read-back beat, since the read-back is cancelled on that edge, nor into a
  BIST compare, which follows a read of its own. A side-by-side simulation of all 12 runs, with each
  mutant switched on in a scratch copy of the RTL that is not kept, gave the same port trace as
  without it.
- A third mutant survives since the split tau sums (run 34): `tsa_add_pair.sv:12` inverts bit 10 of
  -P in the plain upper half of T - P, which feeds only the two candidates used when the frequency
  update saturates. It is taken as equivalent at the ports, but by argument, not by proof. Every
  packet starts with F at zero and its gains fixed, so F reaches full scale only after a long run of
  errors of one sign, and by then tau lies within about 1,000 of its own limit on that side. The
  candidate T - P + 32767 (or T - P - 32768) then saturates with or without the mutant's offset of
  1,024. A random search of the model's loop equations at every pair of gains (1,200 runs of 4,000
  updates, in a scratch script that is not kept) found tau no lower than 32,704 before an upward
  saturation and no higher than -32,768 before a downward one. No bench case reaches a saturating
  frequency, since F needs at least 255 updates to get there.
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
the placed database and `scripts/check_floorplan.py`. A clean clone of commit 5fed2dc with an empty
`HOME` passed it in 13 min 58 s on 15 cores (run 35). Other targets:

| Target | What it does |
|---|---|
| `make signoff` | the whole build from a clean start through routing, the ECO stage and the GDS in `build/flow`, then `signoff run` with every check (eight jobs) in `build/signoff/full` and the project's own checks on its extraction and currents; when the ECO stage fails, the GDS is streamed from the routed database without it and the target fails at the end; 4 h 34 min on 15 cores (run 32, with eight threads), outside CI |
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

The figures in this file come from run 32 (RTL of commit fadcda0, flow of commits 7b59086 and ad6f12c) and run 34 (CI at commit 26ea7a4), as the table says. `runs/signoff.csv` holds run 28's main figures, written by `signoff run signoff/tsa.toml --record` on its database; the sign-off's record check compares later runs with it.
