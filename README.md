# Sunyani-TSA

Sunyani-TSA is the transmit pulse analyzer of an IEEE 802.15.4z HRP UWB conformance tester. It takes
the digitizer's samples at 998.4 MS/s, eight to a 128-bit word, resamples every expected pulse onto the
reference chip grid, correlates it with the reference pulse and its derivative, tracks the
transmitter's timing with a loop, and sends one 64-bit record per pulse and a summary per packet. It is
one flat block, `tsa`, in IHP SG13G2 at 133 MHz (7.518 ns at the slow corner), with 11 SRAM macros,
a capture buffer with read-back, an IEEE 1149.1 TAP and March C- memory BIST.

<img src="runs/route_layout.png" alt="Routed layout of run 69" width="480">

The picture is run 69's final layout (`make route-image` on its final database): the macro rows on
the east with their 140 um gaps, the lanes and timing loop in the west column, and the TopMetal1
straps with their tap pairs at the north and south edges. Signals cross the SRAM rows on TopMetal1 or
in the row gaps, since Metal4 is blocked over every SRAM. `runs/place_layout.png` and
`runs/congestion.png` are run 67's placement and global routing (`make place-image`, `make
grt-image`).

## Status

Run 69 is signed off: `signoff run --record` on it ends in **SIGNOFF PASS** (29 checks pass; lock,
frozen, levels, faults and record have nothing to judge). Setup is met by 0.7 ps at the slow corner
(`u_error/normalizer_select[17]` to `u_error/e7_proportional[7]`), hold by 0.073 ns at the fast
corner, clock pin slew is 133.51 ps, and slew, load, fanout, antenna, routing, DRC, LVS and IR
(0.42%) pass. The project's clock check passes too (skew 0.565 ns, insertion 2.418 ns), so of its own
checks only the trunk's layers stay open (60 nets run 3,417 um off Metal4 and Metal5). Release 1.0
waits for that item.

Run 69 is run 67 with one more ECO round at ba6b10f, then the GDS, views and sign-off at fe495d6
(`runs/25_clock_window.rst`). Run 67 is `make signoff` at one commit: its stages ran in a clean clone
and wrote a routed database byte for byte equal to run 58's, and its ECO rounds, GDS, views and
sign-off ran at a47e673. Run 67 ended in SIGNOFF FAIL on three clock pins at up to 155.35 ps, behind
`sg13g2_buf_2` clock window buffers. Run 69's round sized them to `sg13g2_buf_4`, which ba6b10f uses
from the start. `make signoff` at the current commit has not been run as such, and its setup margin of
0.7 ps and worst load 0.22 fF under its limit would not survive another reroute for certain.

`runs/signoff.csv`, the views in `views/` and the pin tables in `doc/integration_pins.rst` are run
69's, and `make check-model` put every port of its six Liberty views within 20 ps of the flat block.
The pictures are run 67's placement and global routing and run 69's final layout.

Runs 67 and 69 changed the ECO stage (`flow/clock_window.tcl`, `flow/eco.tcl`, `flow/eco_buffers.tcl`):

- Every clock sink is brought into a window 0.58 ns (derated) below the latest sink that no useful-skew
  buffer delays. Useful-skew buffers whose registers no longer need them come out, and leaf registers
  more than the window early get a buffer. Early launch and useful skew stay inside the window. In run
  64 both ends of the 0.672 ns came from such moves, made where they were no longer needed.
- The antenna diodes come out before the far-sink clock buffers and before the extraction is read.
- Buffers and inverters that the extraction shows over their load limit are sized up, since
  `repair_design` sizes by its own estimate and left run 65's two 640 fF loads.
- `make signoff` runs four ECO rounds, and a round with nothing to do leaves the database as it is.
  Run 67 closed in two rounds (setup -0.015 then +0.044 ns at the ECO's extraction).
- Window buffers are `sg13g2_buf_4`, and a round sizes up earlier `sg13g2_buf_2` ones (ba6b10f,
  run 69).

The trunk's layers have a cause now. The global router moves a trunk edge that finds no free Metal4
or Metal5 track onto Metal3 and then widens the net's range. Run 68, with Metal4 and Metal5 fully
available and the tree cells held in place during global routing (`runs/25_trunk_layers.patch`), cut
the trunk's off-layer wire from 3,004 to 1,149 um, with the longest piece 83 um. Its setup estimate at
global routing was 0.25 ns worse, so the patch is not in the flow.

At 53% utilization the core is 2,598.24 x 1,440.18 um and the die 2,613.60 x 1,455.30 um (3.804 mm2,
aspect 1.796, 53.87% final utilization with the tree and repair cells in run 67).

| Item | Target | Measured | Run | Commit |
|---|---|---|---|---|
| Throughput (`bench_pulses_per_kcycle`) | at least 1,000 | 1,000 | run 69 | fe495d6 |
| Record latency (`bench_record_latency_cycles`) | at most 18 | 15 | run 69 | fe495d6 |
| Loop latency (`bench_loop_latency_cycles`) | at most 11 | 10 | run 69 | fe495d6 |
| Testbench runs | all pass | 12 of 12 runs, 16 of 16 items | run 69 | fe495d6 |
| Gate-level runs | all pass | 24 of 24 items, synthesized and final netlist | run 69 | fe495d6 |
| Mutants, all modules | at least 85% of 30 | 29 of 30 (96.7%), one set aside | run 38 | 8c87128 |
| Mutants, control logic | at least 70% of 20 | 19 of 20 (95%) | run 38 | 8c87128 |
| Mutants and coverage checks | pass | pass | run 69 | fe495d6 |
| Coverage | at least 90% of lines and of branches | 99.72% of lines, 99.20% of branches | run 38 | 8c87128 |
| Cells at synthesis | nearest 32,000 within `LANES` 4 to 8; at most 96,000 | 51,364 at `LANES` = 4 (51,353 counted by the sign-off) | run 67 | 2735cd8 |
| Global routing overflow | none | none | run 67 | 2735cd8 |
| Setup at global routing | no negative slack | -0.739 ns on `u_error/e7_integral[2]` (fitted RC) | run 67 | 2735cd8 |
| Detailed routing | no violation | none, with its antenna rounds, in 33 min | run 67 | 2735cd8 |
| ECO stage | runs to the end | run 67: two rounds, each clean after its reroute, then two with nothing to do (-0.434 routed, -0.015, +0.044 ns at the ECO's extraction); run 69: one more round, +0.001 ns | runs 67, 69 | a47e673, ba6b10f |
| GDS | written | written, of run 69's ECO round | run 69 | ba6b10f |
| Whole sign-off (`signoff run --record`) | SIGNOFF PASS | SIGNOFF PASS: 29 checks pass (run 67: SIGNOFF FAIL on clock pin slew) | run 69 | fe495d6 |
| Setup, sign-off extraction | no negative slack | met: +0.0007 ns (slow), `u_error/normalizer_select[17]` to `u_error/e7_proportional[7]` (run 67: +0.044 ns) | run 69 | fe495d6 |
| Hold, sign-off extraction | no negative slack | met: +0.073 ns fast | run 69 | fe495d6 |
| Recovery and removal | no negative slack | met (slack check passes in every mode and corner) | run 69 | fe495d6 |
| Slew, load and fanout | within the Liberty limits | met in every mode and corner; worst load 63.78 fF on `capture_bank6/u_macro/A_DOUT[33]` (limit 64) | run 69 | fe495d6 |
| Routing, antenna, DRC, LVS | clean | clean | run 69 | fe495d6 |
| Register pairing with the RTL (`rtl`) | every register | pass | run 69 | fe495d6 |
| Committed views against the rebuilt ones (`rebuilt`) | equal | pass, 8 of 8 (views copied in from run 69) | run 69 | fe495d6 |
| Clock pin slew, typical corner | at most 150 ps | 133.51 ps (run 67: 155.35 ps, three pins over) | run 69 | fe495d6 |
| Port skew | at most 0.5 ns | 0.392 ns | run 69 | fe495d6 |
| IR drop, workload power, taps only | at most 1.6% | 0.42% at 87.58 mW | run 69 | fe495d6 |
| Clock insertion and skew, slow corner, sign-off extraction | at most 3.0 ns and 0.6 ns | insertion 2.418 ns, skew 0.565 ns (`check_clock.py`; run 67: 0.548 ns, run 64: 0.672 ns) | run 69 | fe495d6 |
| Trunk on Metal4 and Metal5 at the double rule | all of it beyond pin access | 60 nets run 3,417 um off them, open; no narrow segment (`check_trunk.py`) | run 69 | fe495d6 |
| Current density, 1.25 times workload power | within 60% of the LEF limits | passes (`check_current.py`) | run 69 | fe495d6 |
| Scan flush and four-state reset | every chain, no unknown control output | pass: 8 chains, 6,165 flops; 7 outputs known | run 69 | fe495d6 |
| Outline, final | 53%, 1.75 to 1.85, at most 3.81 mm2 | 53.88%, 1.796, 3.804 mm2 (`check_outline.py`) | run 69 | fe495d6 |

Run numbers refer to `runs/index.rst`, where each run that decided something has a record. Run 69's
sign-off figures are from `signoff run --record` on its final database at commit fe495d6, with
`signoff/pending` as it stood there; its stages ran at 2735cd8, its ECO rounds at a47e673 and
ba6b10f, and its RTL is that of commit bc7fcaa. The mutant and coverage percentages are from run 38, since the sign-off reports them
only as pass.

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
  clusters are kept within 100 um, and a register whose leaf driver stands across an SRAM row gets a
  buffer of its own (runs 50 to 52).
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

- The ECO stage's database keeps the router's work. It is written before the final extraction, and on
  run 32's database it kept 112,090 min-area patches and 8,620 rule marks (run 37, against none after
  run 32's ECO), and routing, antenna and DRC were clean. No delay cell sits after `test_mode`,
  `scan_en` or `rst_n`, or in the reset tree.
- The ECO's timer reads what the sign-off reads. Run 36 timed run 32's final database with the
  sign-off's own settings to within 0.05 ps of every endpoint, and found the ECO's extraction equal to
  the sign-off's but read without the corners' capacitance scale, and its SDC free on `test_mode`. The
  ECO now scales each corner as the sign-off does (`flow/eco_timing.tcl`).
- Wire parasitics fitted to the sign-off extraction (`flow/layer_rc.tcl`, run 36): the platform's
  Metal2 to Metal5 resistance is 1.5 to 5.8 times the extraction's, and its Metal5 capacitance less
  than half. Global routing with the fitted values read run 32's worst setup 0.09 ns pessimistic,
  against 0.56 ns optimistic.
- The capture read-back select and the configuration gate enables, the two worst path classes of run
  32, are out of the worst paths (run 38).
- Recovery and removal, and the port skew bound, are met in run 38.
- `scan_en` is timed in `shift` as a tester input with the scan inputs' budget (20 ns), and the
  resets of a scan test are listed as bypassed crossings there; crossings and sdc pass (run 38).
- The mutant at `tsa_mbist.sv:131` is caught. The `mbist` run plants coupling faults in the project's
  own SRAM model (`tb/tsa_sram_models.sv`, which the sign-off's simulations use in place of the kit's):
  one in `capture_bank5` that only March element 1 reads, and one in `coef_mem` that only element 3
  reads, and it checks both fail flags.
- The `sched_edges` case plays all eight segments with repeat counts on segments 4 to 7, and catches
  the mutant at `tsa_config.sv:422`.
- R2 has a directed check. The `phase_steps` case, played in the `tracking` run, changes tau between
  pulses on consecutive edges across 14 wraps of frac(tau), and the bench recomputes each record from
  its own phase's coefficients.
- `scripts/equiv_scheduler.sh` (`make equiv-scheduler`) proves the scheduler of commit 6198936 equal at
  its ports to the one before it, by induction from reset for `LANES` 4 to 8.
- Hand-off views: `make handoff` writes the abstract LEF, Liberty views of `func` and `shift` at three
  corners, both netlists, the SPEFs, the GDS and an integration SDC; `make check-model` times every
  port path through the views against the flat block within 20 ps and fails on an altered arc.
  `doc/integration.rst` gives the chip team pins, budgets, clock insertion, power taps, test and reset.

- The rtl check: every register pairs with the RTL again (run 45), since the read-back select's bank 0
  flop now resets to 0 like the rest.
- The sign-off: SIGNOFF PASS on run 69 (`runs/25_clock_window.rst`) and on run 64, with setup, hold, recovery,
  slew, load and fanout met in every mode and corner.
- Clock skew and insertion: `check_clock.py` passes on runs 67 and 69 (run 69: skew 0.565 ns,
  insertion 2.418 ns at the slow corner), since the ECO keeps every clock sink inside a window (`flow/clock_window.tcl`).
- `make signoff`'s stages repeat exactly: run 67's routed database is byte for byte run 58's.
- The ECO stage runs to its end and keeps the routed database's guides for every net that it does not
  change (run 45, three rounds; run 58, two). Its extraction runs in a session of its own, so that the
  wires it reads stay as the router drew them (run 59).
- `make signoff`'s flow runs end to end from a clean clone to a recorded sign-off (run 58).

### Open

- `make signoff` at the current commit has not been run as such. Run 69, which the sign-off passed,
  ran its first two ECO rounds at a47e673 (run 67) and its third at ba6b10f. Its setup margin is 0.7
  ps and its worst load 63.78 fF against 64 fF, so a reroute can take either under.
- 60 trunk nets run 3,417 um off Metal4 and Metal5 (run 69). The global router moves a trunk edge that
  finds Metal4 and Metal5 full onto Metal3 and then widens the net's range. Run 68's patch
  (`runs/25_trunk_layers.patch`) cut the wire to 1,149 um with the longest piece 83 um, but it cost
  0.25 ns of setup at global routing and has not been through the ECO or the sign-off. What is left
  after it is the detailed router's own detours.
- The hand-off views in `views/` are run 69's, which is signed off; `make check-model` put every port
  of its six Liberty views within 20 ps of the flat block. `doc/integration_pins.rst` is run 69's, and
  the rest of `doc/integration.rst` gives run 45's figures unless it names another run. Release 1.0
  waits for the trunk item above and for `make signoff` at one commit.
- Right after clock edits on a block with read parasitics, the ECO's worst-slack report lags behind
  the edits (-2.808 ns in run 67's round 1 while the worst path listed -0.434 ns). Its hold decision
  reads that figure, and nothing checks it there.
- The sign-off run leaves out the kit's extra DRC rules, as a release of a block over 10,000 cells does.
- The carry-save dot products are proved only for one-term trees. The four-term trees rest on 2 million
  random cycles per unit against the old RTL (`scripts/equiv_datapath.sh`), which is simulation, not a
  proof. The loop filter change is proved by induction under the assumption that `LOOP_GAIN` holds while
  a pulse is in E7 and E8, which the configuration lock now guarantees; the proof models each clock gate
  as an enable.
- The model's end of the configuration lock is exact for packets whose `past_end` walk ends in time.
  The vectors keep away from the others, and the bench judges the exact edge from the summary it sees.
- Two mutants survive. `tsa_capture.sv:166` issues one capture read in the cycle in which BIST takes the
  banks from a running read-back; its data is loaded neither into a read-back beat nor into a BIST
  compare, and a side-by-side simulation of all 12 runs with it switched on gave the same port trace.
  `tsa_add_pair.sv:12` inverts bit 10 of -P in the plain upper half of T - P, which feeds only the two
  candidates used when the frequency update saturates. It is taken as equivalent at the ports by
  argument, not by proof: F reaches full scale only after a long run of errors of one sign, and by then
  tau lies within about 1,000 of its own limit on that side, so the candidate saturates with or without
  the mutant's offset of 1,024. A random search of the model's loop equations found no counterexample,
  and a bounding script showed it harmless for some gains but could not decide from `KI` = 3 upward.
- The scheduler's `REARM_GAP` counter no longer decides anything, since the lock now outlasts it.
- The block is larger than planned. The plan estimated 32,000 cells; every lane count from 4 to 8 gives
  more, so `LANES` is 4. The sign-off ceiling is met.
- The testbench fixes `LANES` at 4, so other lane counts need its constant changed.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It checks the model, regenerates the vectors and compares them, runs
`signoff run signoff/tsa.toml --only lock,design,bench,mutants` and then `--only lock,design,coverage`
beside the flow from a clean start through placement with its checks, then `signoff run --early` on
the placed database and `scripts/check_floorplan.py`. A clean clone of commit f37879f with an empty
`HOME` passed it in 8 min 56 s on 15 cores (run 63), and one of commit 74c846b in 10 min 2 s beside a
flow run (run 62).
Other targets:

| Target | What it does |
|---|---|
| `make signoff` | the whole build from a clean start through routing, three ECO rounds and the GDS in `build/flow`, then `make signoff-checks`: the sign-off's extraction, the hand-off views, `signoff run` with every check (eight jobs) in `build/signoff/full` and the project's own checks on its extraction and currents; when an ECO round fails, the GDS is streamed from the database before it and the target fails at the end; about 3 hours on 15 cores with ten threads (run 45: placement and tree 7 min, global routing 14, detailed routing 27, ECO rounds 82, GDS and checks 29), outside CI |
| `make signoff-checks` | the checks of `make signoff` on the database already in `build/flow` |
| `make bench`, `make mutants`, `make coverage` | `signoff run --only` the function checks |
| `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make gds` | the flow a stage at a time; the last five start from the database already in `build/flow` |
| `make early` | `signoff run --early` on the placed database |
| `make check-scan`, `check-reset`, `check-clock`, `check-trunk`, `check-current`, `check-outline` | the project's own checks on the final netlist and database |
| `make check-scan-selftest` and the other `-selftest` targets | show each check failing on its bad cases |
| `make flow-checks-selftest`, `make check-floorplan-selftest` | show each flow check failing on its bad input |
| `make place-image`, `make route-image` | the layout pictures |
| `make cases` | regenerate the test vectors |
| `make handoff`, `make handoff-update` | the hand-off views in `build/handoff` from the routed database and the sign-off's extraction, and a copy of the small ones into `views/` for a commit |
| `make check-model`, `make check-model-selftest` | each port path timed through the Liberty views against the flat block, and the check failing on an altered arc |
| `make equiv-scheduler`, `make equiv-scheduler-selftest` | the scheduler's equality with the one before commit 6198936, and the proof failing on its bad case |
| `scripts/compare_ports.sh`, `scripts/equiv_decode.sh` | the RTL against that of commit fadcda0, side by side in all 12 runs and by induction; each fails on its bad cases under `tests/cases` |
| `scripts/correlate/run.sh` | the flow's estimates against the sign-off extraction on one routed database (run 36) |
| `scripts/wire_marks.py`, `scripts/integration_tables.py` | the patches and rule marks of a routed database; the pin, tap and chain tables of `doc/integration_pins.rst` |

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
| `doc/` | specification, interface, review table and integration notes |
| `model/` | reference model |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench, and the benches of the scan and reset checks |
| `tests/` | model self-test, vector generator, vectors and bad inputs for the checks |
| `constraints/` | SDC by mode |
| `flow/` | ORFS configuration, floorplan generator, Tcl hooks and ABC script |
| `scripts/` | the project's own checks: floorplan, scan flush, reset, clock, trunk, current density, outline |
| `signoff/` | sign-off configuration and the specification's limits |
| `runs/` | the table of flow runs and their records |
| `views/` | the hand-off views: abstract LEF, Liberty and integration SDC, written by `make handoff` |

The figures in this file come from run 45 (RTL of commit bc7fcaa, flow and sign-off of commit a7ccd18; `runs/21_run45.rst`), as the table says, and from runs 38, 46 and 48 where the text names them. `runs/signoff.csv` holds run 47's main figures, written by `signoff run signoff/tsa.toml --record` on run 45's final database at commit a7ccd18 with this file's `signoff/pending` and views; the sign-off's record check compares later runs with it.
