# Sunyani-TSA

Sunyani-TSA is the transmit pulse analyzer of an IEEE 802.15.4z HRP UWB conformance tester. It takes
the digitizer's samples at 998.4 MS/s, eight to a 128-bit word, resamples every expected pulse onto the
reference chip grid, correlates it with the reference pulse and its derivative, tracks the
transmitter's timing with a loop, and sends one 64-bit record per pulse and a summary per packet. It is
one flat block, `tsa`, in IHP SG13G2 at 133 MHz (7.518 ns at the slow corner), with 11 SRAM macros,
a capture buffer with read-back, an IEEE 1149.1 TAP and March C- memory BIST.

<img src="runs/route_layout.png" alt="Routed layout of the final block" width="480">

The final layout (`make route-image`): the macro rows on the east with their 140 um gaps, the lanes
and timing loop in the west column, and the TopMetal1 straps with their tap pairs at the north and
south edges. Signals cross the SRAM rows on TopMetal1 or in the row gaps, since Metal4 is blocked over
every SRAM.

## Status

**The final layout ends in SIGNOFF PASS (run 116). Two of the project's own checks are open (the
trunk's layers, and one gate under the strict antenna reading), and the layout was not built by one
`make signoff` from a clean clone, so the design is not signed off in full.**

The final layout is run 115: the flow at 072894f through detailed routing (run 106, from a clean
clone; its stages up to the clock tree are those of fb8d60d), the first ECO round at edfcee3 (run 113)
and a timing round at d268fc5 (run 115), its GDS and `make signoff-checks` (the later commits give a
first round the same edits as edfcee3). `signoff run --record` on it at b5043af, with its views in
`views/`, is run 116, which passed all 30 checks that had something to judge
(`runs/33_clock_branches.rst`). The commits after d268fc5 change comments, views and documents only.
Of the stages before the ECO, only `flow/macro_diodes.tcl` has changed since 072894f: it now takes out
a diode that serves no pin within 20 um before it places new ones, in the diode passes ahead of
global routing too, so their result can differ from run 106's. So `make signoff` at the current
commit runs this flow but was not run from a clean clone at it, and its routed database is not shown
to be run 106's.

| Target | Limit | Final layout | Measured by |
|---|---|---|---|
| Setup at the slow corner with 5% OCV, every mode | no negative slack | +0.070 ns (`u_error/discriminator[9]` to `u_error/e7_integral[6]`) | `signoff` slack |
| Hold at the fast corner, every mode | no negative slack | +0.087 ns (`u_capture/u_din_south/value[79]` to the scan input of `u_interp/u_scheduler/balance[16]`) | `signoff` slack |
| Record latency | at most 18 cycles | 15 | `signoff` bench |
| Timing loop latency | at most 11 cycles | 10 | `signoff` bench |
| Throughput | at least 1,000 pulses per 1,000 cycles | 1,000 | `signoff` bench |
| Clock insertion delay and skew, slow corner | at most 3.0 ns and 0.6 ns | 2.698 ns and 0.565 ns over 6,190 sinks | `make check-clock` |
| Clock trunk on Metal4 and Metal5 at twice minimum width and spacing | all of it beyond pin access | 83 of 881 trunk nets run 1,827 um off those layers, the longest piece 282.7 um (release 1.0: 63 nets, 3,563 um); no segment at minimum width: **open** | `make check-trunk` |
| Static IR drop at 1.25 times peak power | at most 2% per rail (1.6% at peak) | 0.43% at the workload's peak of 91.10 mW, 0.54% at 1.25 times | `signoff` ir, `scripts/ir_map.py` |
| Supply current density at 1.25 times peak power | at most 60% of the LEF DC limit | every strap and via within it, the worst a Metal1 rail at 0.61 of that bound | `make check-current` |
| Memory BIST on the final netlist | all 11 macros pass | pass with zero delay and with the sign-off's delays at the slow and fast corners, each fault select failing its own macro | `scripts/sdf_sim.py` |
| Slew, load and fanout | within the Liberty limits | met in every mode and corner; no SRAM output over 90% of its 64 fF | `signoff` electrical |
| Clock pin slew, typical corner | at most 150 ps | 110.69 ps | `signoff` clocks |
| Port register spread | at most 0.5 ns (`func`), 1.2 ns (`shift`) | 0.217 ns, 0.374 ns | `signoff` clocks |
| Routing, antennas, DRC, LVS | clean | clean | `signoff` |
| Antenna diodes at the SRAMs | within 20 um of every SRAM input and SRAM-driven cell input | 3,646 of 3,646 | `make check-diodes` |
| Strict antenna reading of the GDS, SRAMs included | no gate over 200 | no SRAM gate; `input1596`, the input buffer of `rst_n`, at 200.6, within the 220 that the reading lets stand: **open** | `make check-antenna` |
| Outline | 53% utilization, aspect 1.75 to 1.85, at most 3.81 mm2 | 2,610.24 x 1,459.08 um (3.809 mm2), aspect 1.789, 54.94% with the tree and repair cells | `make check-outline` |
| Cells | nearest 32,000 within `LANES` 4 to 8, at most 96,000 | 51,542 at `LANES` = 4 | `signoff` size |
| Testbench, gate-level runs, mutants, coverage | pass | pass: 16 of 16 bench items, 24 of 24 gate-level items | `signoff` |
| Registers against the RTL, netlists equivalent | pass | pass | `signoff` rtl, equiv |
| Scan flush and four-state reset | every chain; no unknown control output | 8 chains, 6,168 flops; 7 outputs known | `make check-scan`, `make check-reset` |
| Hand-off views against the flat block | within 20 ps | every port of six views, worst +14.7 ps | `make check-model` |

Every figure in the table is of run 115: its sign-off record (run 116), the project's own checks
of its `make signoff-checks`, and the BIST simulation of its final netlist with the sign-off's
extraction (`scripts/sdf_sim.py`; `runs/33_clock_branches.rst`).

### Closed

- The final layout (run 115) and its sign-off (run 116, above), with the hand-off views in
  `views/` written from it and rebuilt equal by the sign-off (their checksums, and those of the GDS,
  netlists and SPEFs, are in `runs/33_clock_branches.rst`), and every port of its six Liberty views
  within 20 ps of the flat block (`make check-model`, worst +14.7 ps).
- Clock insertion and skew at the slow corner (`check-clock`): the ECO's clock window moves each early
  branch whole behind a buffer and feeds far-sink buffers from higher up their branch
  (`flow/clock_window.tcl`, `runs/33_clock_branches.rst`).
- Loads at the SRAM outputs: the ECO buffers every SRAM output over 60% of its 64 fF limit at its pin,
  and lists every one over 90% after its reroute.
- Antenna diodes beside every SRAM signal input and every cell input that an SRAM drives, placed ahead
  of global routing and after the ECO's legalization (`flow/macro_diodes.tcl`, `check-diodes`), and no
  SRAM gate over the ratio of 200 in the strict reading of the GDS with the SRAMs' own metal and gates
  (`check-antenna`).
- The five faults of release 1.0 (DISARM against a start mark, the loop filter's bias, the Update-DR
  and Update-IR edge, the BIST status under `rst_n`, the scan reset reason), each RTL fault with a
  bench case that fails on c69f509 and passes now (`runs/28_rtl_mends.rst`).
- The specification (`doc/plan.rst`, `doc/interface.rst`) and the review table (`doc/design_review.rst`)
  with the test or run that covers each finding.
- The bit-accurate reference model (`model/tsa_model.py`) and the vectors generated from it
  (`tests/gen_cases.py` writes `tests/cases/*.hex`; CI regenerates them and compares).
- The RTL of all six units at `LANES` = 4, with all 11 macros, clock gates and synchronizers behind
  wrappers, and the self-checking testbench with 12 runs, all passing. Mutants and coverage run in CI;
  the bench fails a read-back beat launched from the fourth edge after `ARM` until the packet's summary
  has left (Sunyani-TSA interface, Capture buffer), which catches the mutant at `tsa_packer.sv:116`.
- Constraints for the `func`, `shift` and `mbist` modes, and the flow from synthesis to GDS with its CI
  checks, each seen to fail on a bad input (`runs/07_check_selftests.rst`).
- The project's own checks, each with bad cases under `tests/cases` that it must fail on: the scan
  flush through all eight chains and the four-state reset simulation (`scripts/scan_flush.py`,
  `scripts/reset_sim.py`), clock insertion and skew, the trunk's rule, width and layers, current
  density from the sign-off's `ir/*.current.csv`, utilization and outline, SRAM diodes and the strict
  antenna reading (`scripts/check_clock.py`, `check_trunk.py`, `check_current.py`, `check_outline.py`,
  `check_diodes.py`, `antenna_strict.py`), the layout's netlist against a fresh synthesis of the RTL
  (`make check-synth`), and the hand-off views against the flat block (`make check-model`).
- Release 1.0 (below), signed off and tagged `v1.0`.

### Open

- The clock trunk's layers (`make check-trunk`): 83 of 881 trunk nets run 1,827 um off Metal4 and
  Metal5 beyond pin access, the longest piece 282.7 um of
  `clknet_5_3__leaf_u_capture/u_din_south/register_clk` on Metal3. Release 1.0 listed 63 nets and
  3,563 um, so the wire off those layers is half of release 1.0's and the nets are 20 more. Most nets
  leave their layers for short detours of the detailed router on Metal2 and Metal3 near the tree cells'
  pins, just beyond the check's 10 um of pin access, which no layer range reaches; the longest pieces
  are where the global router moves a trunk edge that finds Metal4 and Metal5 full onto Metal3. Four
  attempts are in `runs/26_release.rst` (runs 13, 14, 68 and 72); none is in the flow.
- The strict antenna reading (`make check-antenna`) finds one gate over the ratio of 200: `input1596`,
  the input buffer of `rst_n`, 555 um of wire from the pin, at 200.6 from Metal5 up. The flow gives
  port input nets no diode, and the sign-off's antenna check passes it; the reading lets a ratio up to
  220 stand.
- The ECO's timing before its reroute misses the routed result by up to about 0.08 ns on a single path
  (run 114: +0.041 ns ahead of the reroute, -0.023 ns after it), so a timing round repairs setup with
  0.1 ns to spare and `make signoff` runs two rounds. Nothing stops a reroute from leaving a path
  under zero again; a third round (`ECO_ROUNDS=3`) was not run.
- A mutant draw on the mended RTL left a lost reset of `u_error.e7_integral_round`, which E7 loads
  before any loop update reads it, so no port can see it. The `bist_close` gate in `start_now` can't be
  reached from the ports with today's timing (the bench showed it with the close moved earlier in a
  scratch copy), so a mutant there would survive too.
- A one-line change at `tsa_packer.sv:118`, setting `packet_open` on `packet_active` instead of on its
  rise, survives the bench. It is taken as equivalent at the ports by argument, not by proof: the two
  differ only when a summary is valid while a packet is active, and `ARM` stays locked until the
  previous summary has left, so no packet is active then.
- Two mutants survive. `tsa_capture.sv:166` issues one capture read in the cycle in which BIST takes the
  banks from a running read-back; its data is loaded neither into a read-back beat nor into a BIST
  compare, and a side-by-side simulation of all 12 runs with it switched on gave the same port trace.
  `tsa_add_pair.sv:12` inverts bit 10 of -P in the plain upper half of T - P, which feeds only the two
  candidates used when the frequency update saturates. It is taken as equivalent at the ports by
  argument, not by proof: F reaches full scale only after a long run of errors of one sign, and by then
  tau lies within about 1,000 of its own limit on that side, so the candidate saturates with or without
  the mutant's offset of 1,024. A random search of the model's loop equations found no counterexample,
  and a bounding script showed it harmless for some gains but could not decide from `KI` = 3 upward.
- The carry-save dot products are proved only for one-term trees. The four-term trees rest on 2 million
  random cycles per unit against the old RTL (`scripts/equiv_datapath.sh`), which is simulation, not a
  proof. The loop filter change is proved by induction under the assumption that `LOOP_GAIN` holds while
  a pulse is in E7 and E8, which the configuration lock now guarantees; the proof models each clock gate
  as an enable.
- The model's end of the configuration lock is exact for packets whose `past_end` walk ends in time.
  The vectors keep away from the others, and the bench judges the exact edge from the summary it sees.
- Right after clock edits on a block with read parasitics, the ECO's worst-slack figure can be stale
  (`runs/27_make_signoff.rst`, run 78). The flow reads the figure at its hold decision without first
  dropping the timer's arrivals, and nothing checks it.
- The sign-off run leaves out the kit's extra DRC rules, as a release of a block over 10,000 cells does.
- The scheduler's `REARM_GAP` counter no longer decides anything, since the lock now outlasts it.
- The block is larger than planned. The plan estimated 32,000 cells; every lane count from 4 to 8 gives
  more, so `LANES` is 4. The sign-off ceiling is met.
- The testbench fixes `LANES` at 4, so other lane counts need its constant changed.

## Release 1.0

Release 1.0 is the block of run 71, before the RTL mends, tagged `v1.0` on commit 366c0d3. The
release run (`signoff run signoff/tsa.toml --release` from a clean clone of that commit, run 75)
ended in SIGNOFF PASS, and `make signoff` from a clean clone of 19ca0fc rebuilt the same block byte
for byte (run 77). Its figures, views and checksums are in `runs/26_release.rst` and
`runs/27_make_signoff.rst`. Its layout has no SRAM diodes, and the strict antenna reading finds eight
gates over the ratio of 200 on it (run 79, in `runs/27_make_signoff.rst`).

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It checks the model, regenerates the vectors and compares them, shows `flow/spef_split.py` failing
on its bad cases, runs `signoff run signoff/tsa.toml --only lock,design,bench,mutants` and then
`--only lock,design,coverage` beside the flow from a clean start through placement with its checks,
then `signoff run --early` on the placed database, `scripts/check_floorplan.py`, `make
check-synth-selftest` and `make check-antenna-selftest`. A clean clone of b5043af with an empty
`HOME` passed it in 12 min 6 s on 15 cores (run 117).

Other targets:

| Target | What it does |
|---|---|
| `make signoff` | the whole build from a clean start through routing, two ECO rounds (`ECO_ROUNDS`; the second with its timing edits alone, `ECO_EDITS=timing`, which leaves the database as it is when nothing misses) and the GDS in `build/flow`, then `make signoff-checks`: the sign-off's extraction, the hand-off views, `signoff run` with every check (eight jobs) in `build/signoff/full` and the project's own checks on its extraction, currents, synthesis, SRAM diodes and GDS; when an ECO round fails, the GDS is streamed from the database before it and the target fails at the end; about 4 h on 15 cores (synthesis and placement 8 min, tree 4, global routing 19 and detailed routing 58 with seven threads in run 106; each ECO round 42 min with twelve threads in runs 113 and 115; GDS 4; checks about 55), outside CI |
| `make signoff-checks` | the checks of `make signoff` on the database already in `build/flow` |
| `make bench`, `make mutants`, `make coverage` | `signoff run --only` the function checks |
| `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make gds` | the flow a stage at a time; the last five start from the database already in `build/flow` |
| `make early` | `signoff run --early` on the placed database |
| `make check-scan`, `check-reset`, `check-clock`, `check-trunk`, `check-current`, `check-outline`, `check-diodes` | the project's own checks on the final netlist and database |
| `make check-antenna` | the kit's antenna deck read strictly on the final GDS, SRAMs included (`scripts/antenna_strict.py`, derived from the kit's deck at run time): a driver or diode protects a gate only from the layer that joins them, and any gate over the ratio of 200 fails; each such gate is named by the instance that holds it; about half an hour on four threads |
| `make check-antenna-selftest` | the strict reading on a small generated layout (`tests/cases/phys_antenna_late_diode`), passing where a diffusion joins the gate on Metal1 and failing where only Metal3 joins it, which the kit's own deck passes (in `make ci`) |
| `make check-synth`, `make check-synth-selftest` | the layout's synthesized netlist against a fresh synthesis of the current RTL (about 1 min), and the comparison failing on its bad case (in `make ci`) |
| `make check-scan-selftest` and the other `-selftest` targets | show each check failing on its bad cases |
| `make flow-checks-selftest`, `make check-floorplan-selftest` | show each flow check failing on its bad input |
| `make place-image`, `make route-image` | the layout pictures |
| `make ir-image` | the static IR drop map of both rails from a sign-off run (`IR_SIGNOFF`, by default `build/signoff/full`), `scripts/ir_map.py` |
| `python3 scripts/power_by_unit.py --signoff DIR --run N`, `openroad -python -exit scripts/clock_tree_report.py --db DB --run N` | the power-by-unit and clock-tree tables of `doc/integration.rst` |
| `python3 scripts/port_slack.py --db DB --parasitics DIR --run N` | the port slack table of `doc/integration.rst`: each mode and corner timed in an OpenROAD session of its own on the final database and the sign-off's extracted SPEF (`DIR/CORNER.spef`), about 50 s a session and four sessions at a time (`--jobs`, at most 4); it fails on any loaded net without parasitics |
| `python3 scripts/integration_figures.py --build DIR --run N` | every hand-written figure of `doc/integration.rst` from a run's build folder, with the file and field it comes from |
| `openroad -python -exit scripts/top_metal_demand.py --db DB` | the gcells beside the TopMetal1 straps whose guides hold more nets than legal tracks (an analysis, runs 96 to 98) |
| `make spef-split-selftest` | `flow/spef_split.py`, the ECO's reading of nets that the extraction splits, failing on its bad cases (in `make ci`) |
| `openroad -python -exit scripts/trunk_offlayer.py --db DB [--list]` | where the trunk's off-layer wire lies: near pins or not, over an SRAM or not (an analysis) |
| `make cases` | regenerate the test vectors |
| `make handoff`, `make handoff-update` | the hand-off views in `build/handoff` from the routed database and the sign-off's extraction, and a copy of the small ones into `views/` for a commit |
| `make check-model`, `make check-model-selftest` | each port path timed through the Liberty views against the flat block, and the check failing on an altered arc |
| `make equiv-scheduler`, `make equiv-scheduler-selftest` | the scheduler's equality with the one before commit 6198936, and the proof failing on its bad case |
| `scripts/compare_ports.sh`, `scripts/equiv_decode.sh` | the RTL against that of commit fadcda0, side by side in all 12 runs and by induction; each fails on its bad cases under `tests/cases`; kept to run at c69f509, since the mended RTL differs by design (`equiv_decode.sh` fails on it, run 82; `compare_ports.sh` was not run on it) |
| `scripts/correlate/run.sh` | the flow's estimates against the sign-off extraction on one routed database (run 36) |
| `scripts/wire_marks.py`, `scripts/integration_tables.py` | the patches and rule marks of a routed database; the pin, tap and chain tables of `doc/integration_pins.rst` |

Tools the project needs, none of them in this repository:

- `signoff`, the installed sign-off command, which judges the design. Only its SIGNOFF PASS is a
  sign-off.
- OpenROAD-flow-scripts (`$FLOW_HOME`) with OpenROAD and Yosys with `read_slang`.
- The IHP SG13G2 PDK (`$PDK_ROOT/ihp-sg13g2`) with its SRAM macros.
- Icarus Verilog and Verilator, which `signoff` runs for the testbench.
- KLayout, which `make check-antenna` and its self-test run.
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

The patches under `runs/` are trial changes of earlier runs that the build and CI do not use.
`runs/25_trunk_layers.patch` applies to the flow from c69f509 to 02df2f3 (`flow/post_grt.tcl`
changed at 22c1b42), and `runs/27_eco_lag.patch` from c69f509 to 1d33d16 (`flow/eco.tcl` changed at edfcee3);
`runs/22_e7_product_first.patch` changes the error unit and applies at c69f509 only.
`runs/28_max_wire_length.patch` applies at the current commit too.

The figures in this file are of the final layout: run 115 and the sign-off record on it, run
116 (`runs/33_clock_branches.rst`), and of the local CI run 117. `runs/signoff.csv` holds run
116's main figures, written by `signoff run signoff/tsa.toml --record` on run 115's final
database with the content of commit b5043af; the sign-off's record check compares later runs
with it. The figures of earlier runs are in their records, `runs/index.rst` lists them all.
