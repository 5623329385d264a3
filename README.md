# Sunyani-TSA

Sunyani-TSA is the transmit pulse analyzer of an IEEE 802.15.4z HRP UWB conformance tester. It takes
the digitizer's samples at 998.4 MS/s, eight to a 128-bit word, resamples every expected pulse onto the
reference chip grid, correlates it with the reference pulse and its derivative, tracks the
transmitter's timing with a loop, and sends one 64-bit record per pulse and a summary per packet. It is
one flat block, `tsa`, in IHP SG13G2 at 133 MHz (7.518 ns at the slow corner), with 11 SRAM macros,
a capture buffer with read-back, an IEEE 1149.1 TAP and March C- memory BIST.

<img src="runs/route_layout_108.png" alt="Routed layout of run 108" width="480">

The picture is run 108's final layout, the mended RTL's block with diodes at its SRAM pins (`make
route-image` on its final database): the macro rows on the east with their 140 um gaps, the lanes and
timing loop in the west column, and the TopMetal1 straps with their tap pairs at the north and south
edges. Signals cross the SRAM rows on TopMetal1 or in the row gaps, since Metal4 is blocked over every
SRAM. `runs/route_layout_101.png` is run 101's, `runs/route_layout.png` is release 1.0's (run 71),
and `runs/place_layout.png` and `runs/congestion.png` are the placement and global routing of run 67,
which `make place-image` and `make grt-image` drew byte for byte again from run 71.

## Mended RTL and its layout

The RTL at the current commit mends five faults of release 1.0 (commits 08e4da3, fe485b7 and
80695be, `runs/28_rtl_mends.rst`):

- A start mark that met the `DISARM` pulse in the same cycle opened a packet whose sequence walk the
  pulse stopped. `start_now` is now gated with `disarm` and with the BIST close.
- The loop filter's shifts rounded toward minus infinity, so with noise the loop locked tau late. Both
  shifts now round to nearest, in the plan, the model and the RTL, without a new adder on the E8 path.
- `MBIST_START` and the instruction loaded on the rising edge of `tck` that leaves Update-DR and
  Update-IR. They now load on the falling edge, so a request with `tck` stopped low starts the run.
- `rst_n` during an `MBIST_STATUS` read gave done without pass, aborted or a fail flag. `rst_n` now
  keeps the BIST result and clears the TAP's copy of done at once.
- The sign-off configuration's reason for the resets in `shift` now says `rst_n` high and `trst_n`
  low, as the scan procedure does.

Each RTL fault has a testbench case that fails on the RTL of c69f509 and passes now. All 12 bench runs
pass, and so do mutants and coverage on a clean clone of 80695be. The record latency is still 15
cycles and the loop latency 10.

**Status of the mended RTL: SIGNOFF OPEN, on one pin's load.** Its block is run 108: the flow at
072894f through detailed routing (run 106, from a clean clone; the stages up to the clock tree are
those of fb8d60d, which the commit does not change), one ECO round at 9eb032d (`make eco`), its GDS
and `make signoff-checks`. The commits since 9eb032d change no stage of the flow but for one flag,
taken off the ECO's antenna loop, with which `check_antennas` printed nothing more. Every SRAM signal input and every cell input that an SRAM drives has an
antenna diode beside it (`flow/macro_diodes.tcl`, below). The record run (run 111, `signoff run
--record` at 0abc835, with run 108's views in `views/`) ended in **SIGNOFF OPEN**: 29 checks pass,
`rtl`, the rebuilt views (8 of 8), DRC, LVS, antennas, IR and every timing check among them, and
`electrical` is open on one row of `signoff/pending` (`runs/32_sram_diodes.rst`). Its figures:

- Setup +0.018 ns at the slow corner (`u_interp/u_scheduler/segment[1]` to `remaining[10]`), hold
  +0.016 ns at the fast corner (`u_capture/u_readback_data/value[46]` to the scan input of
  `u_packer/gen_entry[15]` value[49]), in `func` and `mbist` alike; clock pin slew 136.63 ps (limit
  150); no slew or fanout miss.
- One load miss: `capture_bank2/u_macro/A_DOUT[4]` at 64.24 fF against 64 fF at the slow corner in
  every mode (58.06 fF typical). Its 218 um net to a repair buffer carries that buffer's diode
  (1.1 fF), and the ECO buffers an SRAM output at its pin only where its extraction ahead of the
  reroute puts the net within 15% of the limit.
- Port skew 0.104 ns in `func` (limit 0.5) and 0.516 ns in `shift` (limit 1.2); 95.65 mW of workload
  power and 0.43% of static IR drop (limit 1.6%); die 2,610.24 x 1,459.08 um (3.809 mm2), 55.51%
  utilization.

The `rtl` check pairs every register with the RTL again on run 108 (6,036 of 6,111 next states
proved, 75 on random cycles, and all 2,974 SRAM inputs), so its two `tool:` rows of run 101 are gone.

The strict antenna reading (`make check-antenna`) found four SRAM gates over the ratio of 200 on the
layout of run 101's flow (run 107, rebuilt at fb8d60d): 227.6 in `capture_bank3`, 220.2 in
`coef_mem`, 202.4 in `capture_bank4` and 201.4 in `capture_bank0`. On run 108
no SRAM gate is over 200; one gate is, `input1596`, the input buffer of `rst_n` 555 um from its pin,
at 200.6 from Metal5 up.

Of the project's own checks on run 108, the scan flush (8 chains, 6,168 flops), the reset simulation,
current density, the outline and `check-synth` pass. Four fail and are open in `signoff/pending`:

- Clock skew: 0.970 ns at the slow corner against 0.6 ns (insertion 2.947 ns, within 3.0), from
  `u_error/discriminator[0]` at 1.977 ns to `u_interp/u_scheduler/chunk_base[52]` at 2.947 ns. In
  run 101 the latest sinks hung behind a far-sink buffer whose input net runs around two SRAM rows,
  and the earliest, in `u_error`, launch paths with under 0.2 ns to spare, so the ECO's clock window
  leaves them. Release 1.0 met it at 0.565 ns.
- The trunk's layers: 236 of 2,900 trunk nets run 6,141 um off Metal4 and Metal5 (release 1.0: 63 nets,
  3,563 um).
- SRAM diodes (`check-diodes`): 7 of 3,646 pins have no diode within 20 um, all inputs of the ECO's
  buffers at SRAM outputs, the farthest at 80.6 um, since the ECO places their diodes in free sites
  only, with every other cell locked, and found none nearer.
- The strict antenna reading (`check-antenna`): `input1596` at 200.6, above.

The way there, in the run records: run 81 (`make signoff` at 08e4da3) routed at -1.847 ns and its
ECO lost ground on long read-back select wires (`runs/28_rtl_mends.rst`). The flow now buffers weak
gates whose nets cross an SRAM row and gives global routing all of Metal5 outside the SRAMs, and run 91
routed clean at -0.302 ns (`runs/29_row_crossings.rst`). Its ECO reroute left spacing violations
because global routing counted TopMetal1 tracks beside the straps that the spacing rule does not
allow; the flow holds them out of global routing, and mirrors the cell of a net that the extraction
splits (runs 95 to 100, `runs/30_eco_reroute.rst`). The ECO routes its changed trunk nets globally
without the trunk rule, and run 101's round finished clean (`runs/31_eco_closure.rst`). With the SRAM
diodes, run 106 routed clean at -0.285 ns, and its ECO round found two antenna violations after each
of three repairs. Its log does not name them. The round had placed 138 new diodes for SRAM pins
behind its hold and output buffers while the old diodes of those pins, no longer beside any pin of
their nets, kept the sites beside the SRAMs. The ECO now takes such diodes out first, and run 108's
round finished clean after three antenna repairs (65, 3 and 2 nets) in 75 minutes.

The views in `views/` and `runs/signoff.csv` are run 108's. `doc/integration.rst`,
`doc/integration_pins.rst` and `runs/ir_map.png` are run 101's (the notes name the run of each figure);
run 108 has the same outline, pins and taps, and `make check-model` put every port of its six Liberty
views within 20 ps of the flat block (14.7 ps at most). The committed views, written by `make handoff`
from run 108's final database and the sign-off's extraction (run 111's `rebuilt` check found all 8
equal to the ones rebuilt):

| View | Bytes | SHA-256 |
|---|---|---|
| `views/tsa.lef` | 59,498 | `0c58fc92159c820688fd59a26711709f0c40893dacc5ba85d8ca64f9aa7d4cff` |
| `views/tsa_func_slow.lib` | 420,949 | `19020438b7bcd84368efb575a10c06e00b0aecd79f9457a18ae6f7ffbd3a2d97` |
| `views/tsa_func_typ.lib` | 420,144 | `57f058dc38eb71cea1b7616f255dbc0a07bb7c943eafb53704c30f673587087f` |
| `views/tsa_func_fast.lib` | 421,241 | `1d90a58731db8d8d8cbda59e8251aa613a9296daa4e4e9c0776202278d4485cc` |
| `views/tsa_shift_slow.lib` | 422,866 | `d1d2a2823fb7e2a611d3f5f7423f94dd52f42f09555ee362e4cec328ef97e433` |
| `views/tsa_shift_typ.lib` | 422,056 | `546c3215bad48c5e27d157b52089f79a135d3a5f8197d60dbe90a9a221a38b7d` |
| `views/tsa_shift_fast.lib` | 423,153 | `0d3009361659a463e2968ba4a35100c37fe032eb788ca20c2cc18b292cb576d2` |
| `views/tsa_integration.sdc` | 6,830 | `f318fae0992ca0c8374f402144f0aff8e250aaaea35a937ba2fa845f045bf9f3` |

Views too large to commit, as run 108's `make handoff` wrote them into `build/handoff/` (the GDS is
the flow's `6_final.gds`, byte for byte):

| View | Bytes | SHA-256 |
|---|---|---|
| `tsa.gds` | 107,609,010 | `5ca9237bbd935fcbfe5e9891e517f09c6b411b7e55319abe9d79627ad7df3e5f` |
| `tsa_slow.spef` | 77,741,157 | `1c1098b09b40d22f1ba6d96269d484abed98aa67c29a33a2b27a85b804252ad2` |
| `tsa_typ.spef` | 77,741,154 | `1380b86c97b93d9e16b63de35b95b059e60686e5328a5f5de91ba2c80184ca68` |
| `tsa_fast.spef` | 77,741,157 | `4812680c0213426fe052ecf453f970f295411b3778fd7f4459fb63df0a178548` |
| `tsa.v` | 12,109,193 | `df6dce011866997c0168f7417bd7925c2198da0de4bd34aa08251fc5e78c609e` |
| `tsa_pg.v` | 14,153,184 | `586bff2b608a7e85c9a449b6d1fe36b46bf5e7049b5f3b5e40858af36b313d82` |

Run 101, the block before the SRAM diodes, signed off open on the `rtl` check alone (run 104: setup
+0.037 ns, hold +0.005 ns, the worst load 62.87 fF); its views are in the history at cbeda8d.

## Release 1.0

Release 1.0 is the block of run 71, tagged `v1.0` on commit 366c0d3. The release run, `signoff run
signoff/tsa.toml --release` from a clean clone of that commit on run 71's results (run 75), ended in
**SIGNOFF PASS**: 31 checks pass, the locked limits, the rebuilt views and the record among them
(`runs/26_release.rst`). Signed off (run 73, `signoff run --record` with run 71's views): every
sign-off check in every mode and corner, SIGNOFF PASS. Open: the trunk's layers, one of the project's
own checks (see Open below, with its four attempts). `make signoff` in a clean clone of 19ca0fc
(run 77), whose `views/` hold release 1.0's views, rebuilt the same block byte for byte and ended in
**SIGNOFF PASS** with the same 31 checks. The figures in the Status table name their run and commit.

Release 1.0's views, written by `make handoff` from run 71's final database and the sign-off's
extraction, as committed at `v1.0` (`views/` now holds run 108's):

| View | Bytes | SHA-256 |
|---|---|---|
| `views/tsa.lef` | 58,988 | `5a3beb2ca36055657e3ff6dae97d1bf013476cbdecb54550282090059aaf438a` |
| `views/tsa_func_slow.lib` | 419,446 | `85e4c968bffaf35dea0bfa78f90a73b50e868c093f283a33e38b40164abfc24c` |
| `views/tsa_func_typ.lib` | 419,508 | `1e12c64419ae70cdc452436f5590e34b3d9857f38b3dd7a3f3726887495350a0` |
| `views/tsa_func_fast.lib` | 420,532 | `b2e5fa2d6200b48f1634bb6cd7654bcf52b9673088678393d8eb754d082bb8bb` |
| `views/tsa_shift_slow.lib` | 421,372 | `bdbb7529281cdb51bfb0aa4cc059ef85682b8700a54d580a5e15c1691960bf8e` |
| `views/tsa_shift_typ.lib` | 421,434 | `86ac2a680d0e0d5f8c5722ac452103ba56f83b04e00c09aee2224c11761bb681` |
| `views/tsa_shift_fast.lib` | 422,461 | `ef22bd9ed0657efe2665fe28d71abde79562b4b1b40950902dc434e93d1667a4` |
| `views/tsa_integration.sdc` | 6,830 | `f318fae0992ca0c8374f402144f0aff8e250aaaea35a937ba2fa845f045bf9f3` |

Release 1.0's views too large to commit, as run 71's `make handoff` wrote them into `build/handoff/`
(the GDS is the flow's `6_final.gds`, byte for byte):

| View | Bytes | SHA-256 |
|---|---|---|
| `tsa.gds` | 103,902,714 | `f8576bfc4e33948eae810830d7af24e51348b580165fde1c5e72c99d225a9a68` |
| `tsa_slow.spef` | 74,034,589 | `a45fef95d1bd280d39c498fd06cf8c447cc368b6f52c6e379daf4bd15465d5a4` |
| `tsa_typ.spef` | 74,034,586 | `198bd53cbf6d21e3c774ca344015b9e945ffffbab9f032d96443960bfdf9e57e` |
| `tsa_fast.spef` | 74,034,589 | `a27b37958a8b057bd3ca23587f846383ed2ce47b75e147585c59a8ed6d2fd70a` |
| `tsa.v` | 11,622,426 | `f1182df54486507a5239b3f8a22a06253e7764bfcde6d7b81f8304bfeaa12cb3` |
| `tsa_pg.v` | 13,459,837 | `bdb32f77ebbb3350fee00326df7c36105f1e3731a0d477e4ecf160f0b2bda740` |

## Status of release 1.0

The figures in this section and its table are of release 1.0's RTL (before the mends of
08e4da3), except the rows that name runs 81 to 104 or commit 80695be.

`make signoff FLOW_THREADS=8` in a clean clone of commit 19ca0fc (run 77, 3 h 22 min) ends in
**SIGNOFF PASS**: all 31 sign-off checks pass, the locked limits, the rebuilt views (8 of 8 equal to
the committed ones) and the record among them. The databases from synthesis to the clock tree, the
routed and final databases, the netlists and the views came out byte for byte as in run 71 (the
global-route database differs in its bytes, not in its figures); the GDS differs only in its dates
(`strmcmp` finds no difference) and the SPEFs only in their date line, so every sign-off figure below
holds for run 77 as well (`runs/27_make_signoff.rst`). Of the project's own checks, all pass on run
77 but the trunk's layers, which is open after four attempts.

Release 1.0 is run 71: `make signoff` at commit feb129b in a clean clone, from synthesis to the whole
sign-off and the project's own checks, with nothing carried over from an earlier run. Its sign-off with its own views
(`signoff run --record`, run 73) ends in **SIGNOFF PASS** (29 checks pass; lock, frozen, levels, faults and record have nothing to judge).
Setup is met by 0.032 ns at the slow corner (`u_error/normalizer_select[20]` to `u_error/e7_integral[0]`), hold by 0.078 ns at the fast
corner, clock pin slew is 124.05 ps, the worst load 61.87 fF against 64 fF, and slew, fanout,
antenna, routing, DRC, LVS and IR (0.42%) pass. Of the project's own checks, the scan flush, the reset
simulation, the clock check (insertion 2.420 ns, skew 0.565 ns), current density and outline pass on
run 71. The trunk's layers fail: 63 trunk nets run 3,563 um off Metal4 and Metal5. That item is open
after four attempts and is listed below with its cause (`runs/26_release.rst`).

`make signoff` in run 71 itself ended in SIGNOFF FAIL on the `rebuilt` check alone, because the
committed views were still run 69's; every other check passed, and the record check found every main
figure within 2% of run 69's. Run 71's views were then copied into `views/`, and run 73 is the whole
sign-off on the same database with them. BIST on all 11 macros and a bench case pass on run 71's final
netlist with zero delay and with the sign-off's delays at the slow and fast corners (run 74). The
release run (`signoff run --release` at 366c0d3, run 75) ended in SIGNOFF PASS, and 366c0d3 is
tagged `v1.0`. The commits from feb129b to c69f509 change only views, documents, run records,
`signoff/pending`, a picture target (`make ir-image`) and analysis scripts that the flow does not
call, so `make signoff` at any of them runs the flow that run 71 ran, with run 71's views committed
from 144bfce on. Run 77 did so at 19ca0fc and signed off. From 08e4da3 on, the RTL is the mended one
and `make signoff` builds a new block (run 81, open).

`runs/signoff.csv`, the views in `views/`, the pin tables in `doc/integration_pins.rst` and the
figures of `doc/integration.rst` that name it are run 71's (run 77's `signoff run --record` wrote the
same `runs/signoff.csv` byte for byte, and its views are the same), and `make check-model` put every port of
its six Liberty views within 20 ps of the flat block.

Runs 67 and 69 changed the ECO stage (`flow/clock_window.tcl`, `flow/eco.tcl`, `flow/eco_buffers.tcl`):

- Every clock sink is brought into a window 0.58 ns (derated) below the latest sink that no useful-skew
  buffer delays. Useful-skew buffers whose registers no longer need them come out, and leaf registers
  more than the window early get a buffer. Early launch and useful skew stay inside the window. In run
  64 both ends of the 0.672 ns came from such moves, made where they were no longer needed.
- The antenna diodes come out before the far-sink clock buffers and before the extraction is read.
- Buffers and inverters that the extraction shows over their load limit are sized up, since
  `repair_design` sizes by its own estimate and left run 65's two 640 fF loads.
- `make signoff` ran four ECO rounds (one since 0a02717), and a round with nothing to do leaves the database as it is.
  Run 71 closed in two rounds (setup -0.434 ns routed, -0.019 after round 1 and +0.032 after round 2
  at the ECO's extraction).
- Window buffers are `sg13g2_buf_4`, and a round sizes up earlier `sg13g2_buf_2` ones (ba6b10f).

The trunk's layers have a cause. The global router moves a trunk edge that finds no free Metal4 or
Metal5 track onto Metal3 and then widens the net's range, most of all when a net is routed again alone
after the legalizer moved one of its cells. Holding the tree's cells in place through global routing
(run 72) costs no setup and cuts the off-layer wire by a third, but about 60 nets still leave their
layers for short detours of the detailed router near pins. Giving the router all of Metal4 and Metal5
as well (run 68) shortens the longest piece to 83 um but costs 0.25 ns of setup at global routing.
Neither change is in the flow.

At 53% utilization the core is 2,598.24 x 1,440.18 um and the die 2,613.60 x 1,455.30 um (3.804 mm2,
aspect 1.796, 53.88% final utilization with the tree and repair cells in run 71).

| Item | Target | Measured | Run | Commit |
|---|---|---|---|---|
| Testbench runs, mended RTL | all pass | 12 of 12 runs, 16 of 16 items; mutants and coverage pass | clean clone | 80695be |
| Record and loop latency, mended RTL | at most 18 and 11 | 15 and 10 | clean clone | 80695be |
| `make signoff` of the mended RTL | SIGNOFF PASS | SIGNOFF FAIL: setup -3.502 ns, hold -0.174 ns, clock slew 644 ps after ECO round 1; round 2 crashed (`GRT-0183`); open | run 81 | 08e4da3 |
| Global routing of the mended RTL | no overflow | none, 14 min 25 s (run 81: 35 min 36 s); failed with the row buffers while Metal5 kept its reserve (runs 85, 89) | run 91 | 6c22c4a |
| Detailed routing of the mended RTL | no violation | none, 55 min 11 s on seven threads | run 91 | 6c22c4a |
| `make signoff` of the mended RTL with the row buffers | SIGNOFF PASS | SIGNOFF FAIL on the routed block: 25 checks pass (bench, mutants, coverage, gatesim, drc, lvs, antenna among them); parasitics, slack, clocks, electrical, rebuilt and record fail; open | run 91 | 6c22c4a |
| `make signoff` of the mended RTL, ECO retries | ECO round kept | run 91's routed database byte for byte; round 1 left 13 violations after its three retries, dropped; final database run 91's | run 96 | 97d24c4, 02df2f3 |
| TopMetal1 beside the straps, global routing | no more nets than legal tracks | 2 of 3,265 gcells over, 263 of 3,475 without the track holds (run 96); setup -0.643 ns after the stage's repair | run 98 | a8b9def |
| Detailed routing with the track holds | no violation | none, 42 min on seven threads with its antenna rounds | run 98 | a8b9def |
| ECO round 1 with the track holds | runs to the end | stopped in the incremental global route (`GRT-0183` on `clknet_5_12_0_clk_regs`), four minutes in; setup -0.212 ns routed, -0.052 ns after its edits; mended in run 101 | run 98 | a8b9def |
| ECO round 1, changed trunk nets routed globally without the trunk rule | runs to the end | clean after two antenna rounds, 73 min; 8,372 cells changed; setup +0.037 ns, hold +0.005 ns at its extraction | run 101 | 33372db |
| `make signoff` of the mended RTL from a clean clone, one ECO round | the same block | placed, tree and routed databases run 98's, round 1 and the final database run 101's, byte for byte; the GDS differs in time stamps only | run 102 | 33372db |
| Sign-off of the mended RTL (`signoff run --record`, run 101's views) | SIGNOFF PASS | SIGNOFF OPEN: 29 checks pass, rebuilt (8 of 8) among them; `rtl` open as a tool row, `make check-synth` passes in its place | run 104 | cbeda8d |
| Setup and hold of the mended RTL, sign-off extraction | no negative slack | +0.037 ns slow (`u_error/e7_x[5]` to `e8_x[11]`), +0.005 ns fast | run 104 | cbeda8d |
| Slew, load, fanout, clock pin slew, port skew of the mended RTL | within limits | no pin over; worst load 62.87 fF (limit 64); clock pin slew 132.48 ps; port skew 0.113 ns (`func`), 0.478 ns (`shift`) | run 104 | cbeda8d |
| IR drop and DRC, LVS, antennas of the mended RTL | at most 1.6%; clean | 0.44% at 95.57 mW; clean | run 104 | cbeda8d |
| Clock insertion and skew of the mended RTL, slow corner | at most 3.0 ns and 0.6 ns | insertion 2.899 ns, skew 0.899 ns: fails, open | run 101 | 33372db |
| Trunk on Metal4 and Metal5, mended RTL | all of it beyond pin access | 241 of 2,970 trunk nets run 6,143 um off them, open | run 101 | 33372db |
| Scan flush, reset, current density, outline, mended RTL | pass | pass: 8 chains, 6,168 flops; 7 outputs known; within 60%; 54.95%, 1.789, 3.809 mm2 | run 101 | 33372db |
| Layout's netlist against a synthesis of the current RTL (`make check-synth`) | equal | 348,950 lines equal, source attributes aside | run 101 | 4da95d5 |
| Hand-off views of the mended RTL against the flat block (`make check-model`) | within 20 ps | every port of six views; worst +14.7 ps (`trst_n` setup, `shift`, slow, 50 fF load) | run 101 | a3629b5 |
| Strict antenna reading of run 101's flow (`make check-antenna`) | no gate over 200 | four SRAM gates over: 227.6 (`capture_bank3`), 220.2 (`coef_mem`), 202.4, 201.4; fails | run 107 | fb8d60d, 072894f |
| SRAM diodes placed ahead of global routing | a diode within 20 um of every SRAM input and SRAM-driven cell input | 2,974 and 672 diodes, 0.3 um average displacement, HPWL +0.6%; no overflow; detailed routing clean in 58 min | run 106 | 072894f |
| ECO round with the SRAM diodes | runs to the end | stopped: the antenna repair found 2 nets after each of three reroutes; mended in 9eb032d | run 106 | 072894f |
| ECO round, diodes without their pin taken out | runs to the end | clean after three antenna repairs (65, 3, 2 nets), 75 min; setup +0.018 ns, hold +0.016 ns at its extraction | run 108 | 9eb032d |
| Sign-off with the SRAM diodes (`signoff run --record`, run 108's views) | SIGNOFF PASS | SIGNOFF OPEN: 29 checks pass, `rtl` and rebuilt (8 of 8) among them; `electrical` open on `capture_bank2` `A_DOUT[4]` at 64.24 fF (limit 64) | run 111 | 0abc835 |
| Setup and hold with the SRAM diodes, sign-off extraction | no negative slack | +0.018 ns slow (`u_interp/u_scheduler/segment[1]` to `remaining[10]`), +0.016 ns fast | run 111 | 0abc835 |
| Clock pin slew, port skew, IR with the SRAM diodes | within limits | 136.63 ps; 0.104 ns (`func`), 0.516 ns (`shift`); 0.43% at 95.65 mW | run 111 | 0abc835 |
| SRAM diodes on run 108 (`make check-diodes`) | every pin within 20 um | 3,639 of 3,646; the ECO's 7 SRAM output buffers up to 80.6 um away; fails, open | run 108 | 9eb032d |
| Strict antenna reading of run 108 (`make check-antenna`) | no gate over 200 | no SRAM gate; `input1596` at 200.6; fails, open | run 108 | 9eb032d |
| Clock insertion and skew with the SRAM diodes, slow corner | at most 3.0 ns and 0.6 ns | insertion 2.947 ns, skew 0.970 ns: fails, open | run 108 | 9eb032d |
| Trunk, scan flush, reset, current, outline, `check-synth`, `check-model` with the SRAM diodes | pass | trunk fails (236 nets, 6,141 um), open; the others pass (55.51%, 3.809 mm2; worst +14.7 ps) | run 108 | 9eb032d |
| Setup and hold of the mended RTL, routed, ECO's extraction | no negative slack | -0.302 ns slow (run 81: -1.847 ns), -0.021 ns fast; ECO round 1 reached -0.095 ns before its reroute, which left three spacing violations, so the round was dropped; SIGNOFF FAIL on the routed block | run 91 | 6c22c4a |
| Throughput (`bench_pulses_per_kcycle`) | at least 1,000 | 1,000 | run 73 | 144bfce |
| Record latency (`bench_record_latency_cycles`) | at most 18 | 15 | run 73 | 144bfce |
| Loop latency (`bench_loop_latency_cycles`) | at most 11 | 10 | run 73 | 144bfce |
| Testbench runs | all pass | 12 of 12 runs, 16 of 16 items | run 73 | 144bfce |
| Gate-level runs | all pass | 24 of 24 items, synthesized and final netlist | run 73 | 144bfce |
| Mutants, all modules | at least 85% of 30 | 29 of 30 (96.7%), one set aside | run 38 | 8c87128 |
| Mutants, control logic | at least 70% of 20 | 19 of 20 (95%) | run 38 | 8c87128 |
| Mutants and coverage checks | pass | pass | run 73 | 144bfce |
| Coverage | at least 90% of lines and of branches | 99.72% of lines, 99.20% of branches | run 38 | 8c87128 |
| Cells at synthesis | nearest 32,000 within `LANES` 4 to 8; at most 96,000 | 51,364 at `LANES` = 4 (51,353 counted by the sign-off) | run 71 | feb129b |
| Global routing overflow | none | none | run 71 | feb129b |
| Setup at global routing | no negative slack | -0.739 ns on `u_error/e7_integral[2]` (fitted RC) | run 71 | feb129b |
| Detailed routing | no violation | none, with its antenna rounds, in 41 min beside another run | run 71 | feb129b |
| ECO stage | runs to the end | four rounds: two changed the block (1,327 and 214 cells), each clean after its reroute, two had nothing to do (-0.434 ns routed, -0.019, +0.032 ns at the ECO's extraction) | run 71 | feb129b |
| GDS | written | written | run 71 | feb129b |
| `make signoff` from a clean clone | SIGNOFF PASS | SIGNOFF PASS: 31 checks pass, lock, rebuilt and record among them; 3 h 22 min; only the own check `check_trunk.py` fails (open) | run 77 | 19ca0fc |
| `make signoff` from a clean clone, at the release's flow | SIGNOFF PASS | SIGNOFF FAIL on `rebuilt` alone (committed views were run 69's); 29 checks pass; 3 h 34 min | run 71 | feb129b |
| Whole sign-off with run 71's views (`signoff run --record`) | SIGNOFF PASS | SIGNOFF PASS: 29 checks pass | run 73 | 144bfce |
| Release (`signoff run --release`, clean clone, tag `v1.0`) | SIGNOFF PASS | SIGNOFF PASS: 31 checks pass, lock and record among them | run 75 | 366c0d3 |
| Setup, sign-off extraction | no negative slack | met: +0.032 ns (slow), `u_error/normalizer_select[20]` to `u_error/e7_integral[0]` | run 73 | 144bfce |
| Hold, sign-off extraction | no negative slack | met: +0.078 ns fast, `s_axis_tdata[108]` to `u_input/config_data[108]` | run 73 | 144bfce |
| Recovery and removal | no negative slack | met in every mode and corner (worst +0.902 ns, `shift`, from `rst_n`) | run 73 | 144bfce |
| Slew, load and fanout | within the Liberty limits | met in every mode and corner; worst load 61.87 fF on `capture_bank6/u_macro/A_DOUT[36]` (limit 64) | run 73 | 144bfce |
| Routing, antenna, DRC, LVS | clean | clean | run 73 | 144bfce |
| Register pairing with the RTL (`rtl`) | every register | pass | run 73 | 144bfce |
| Committed views against the rebuilt ones (`rebuilt`) | equal | pass, 8 of 8 (run 71's views) | run 73 | 144bfce |
| Clock pin slew, typical corner | at most 150 ps | 124.05 ps | run 73 | 144bfce |
| Port skew | at most 0.5 ns | 0.164 ns (`func`); 0.391 ns in `shift` (limit 1.2) | run 73 | 144bfce |
| IR drop, workload power, taps only | at most 1.6% | 0.42% at 87.60 mW (its map: `runs/ir_map.png` at 4ed2f11, `make ir-image`) | run 73 | 144bfce |
| Clock insertion and skew, slow corner, sign-off extraction | at most 3.0 ns and 0.6 ns | insertion 2.420 ns, skew 0.565 ns (`check_clock.py`) | runs 71 and 77 | feb129b, 19ca0fc |
| Trunk on Metal4 and Metal5 at the double rule | all of it beyond pin access | 63 nets run 3,563 um off them, open; no narrow segment (`check_trunk.py`) | runs 71 and 77 | feb129b, 19ca0fc |
| Current density, 1.25 times workload power | within 60% of the LEF limits | passes (`check_current.py`) | runs 71 and 77 | feb129b, 19ca0fc |
| Scan flush and four-state reset | every chain, no unknown control output | pass: 8 chains, 6,165 flops; 7 outputs known | runs 71 and 77 | feb129b, 19ca0fc |
| Outline, final | 53%, 1.75 to 1.85, at most 3.81 mm2 | 53.88%, 1.796, 3.804 mm2 (`check_outline.py`) | runs 71 and 77 | feb129b, 19ca0fc |
| Memory BIST, final netlist with extracted delays | every macro passes, fault injection fails its own macro only | pass at zero delay, slow and fast (`scripts/sdf_sim.py`) | run 74 | feb129b |
| Hand-off views against the flat block (`make check-model`) | within 20 ps | every port of six views | run 71 | feb129b |

Run numbers refer to `runs/index.rst`, where each run that decided something has a record. Run 77 is
`make signoff` at 19ca0fc from a clean clone, and its sign-off figures equal run 73's one for one
(all but the RTL simulation's run time). Run 71 is
`make signoff` at feb129b from a clean clone (its RTL is that of commit bc7fcaa); runs 73 and 74 read
its results. Run 73's figures are from `signoff run --record` on run 71's final database in the same
clone, with run 71's views and pin tables in place, which is commit 144bfce's content. The mutant and
coverage percentages are from run 38, since the sign-off reports them only as pass.

### Closed

- The five faults of release 1.0 (DISARM against a start mark, the loop filter's bias, the Update-DR
  and Update-IR edge, the BIST status under `rst_n`, the scan reset reason), each RTL fault with a
  bench case that fails on c69f509 and passes now (`runs/28_rtl_mends.rst`).
- The mended RTL's layout with its timing closed: run 108, one ECO round on run 106's routed block,
  signed off in run 111 with every check but `electrical` passing (setup +0.018 ns, hold +0.016 ns,
  no slew or fanout miss, DRC, LVS, antennas, IR and `rtl` clean, rebuilt views equal), and one load
  0.24 fF over its limit (below). Its views are in `views/` and its figures in `runs/signoff.csv`. Run
  101 before it, without the SRAM diodes, signed off open on `rtl` alone (run 104), and `make signoff`
  from a clean clone drew its databases byte for byte (run 102; `runs/31_eco_closure.rst`).
- Antenna diodes beside every SRAM signal input and every cell input that an SRAM drives, placed
  ahead of global routing and kept by the ECO (`flow/macro_diodes.tcl`, runs 106 and 108), and two
  checks of the project: `make check-diodes` and the strict antenna reading of the GDS with the SRAMs'
  own metal and gates, `make check-antenna`, each with bad cases (`runs/32_sram_diodes.rst`). The
  four SRAM gates over 200 on the layout of run 101's flow (run 107) are under it on run 108.
- The `rtl` check pairs every register with the RTL on run 108 (run 111), so the two `tool:` rows
  of run 101 are gone.
- The ECO's incremental global route no longer stops with `GRT-0183`: the changed trunk nets go
  without the trunk rule through it and get the rule back for detailed routing (33372db, run 101).
- The ECO's reroute beside the TopMetal1 straps: global routing no longer counts the tracks that the
  spacing rule leaves empty (a8b9def), and the ECO mirrors the cell of a net that the extraction
  splits (97d24c4), so run 101's round left no violation and no split net (`runs/30_eco_reroute.rst`).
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
  drawn over the whole signed range and catches the one at `tsa_dot.sv:91`. The bench fails a read-back
  beat launched from the fourth edge after `ARM` until the packet's summary has left (Sunyani-TSA
  interface, Capture buffer), and the `config` case holds a read-back behind a summary, which catches
  the mutant at `tsa_packer.sv:116`.
- Constraints for the `func`, `shift` and `mbist` modes, and the flow from synthesis to GDS with its CI
  checks, each seen to fail on a bad input (`runs/07_check_selftests.rst`).
- The project's own scripts, each with bad cases under `tests/cases` that it must fail on: the scan
  flush through all eight chains and the four-state reset simulation (`scripts/scan_flush.py`,
  `scripts/reset_sim.py`), clock insertion and skew, the trunk's rule, width and layers, current
  density from the sign-off's `ir/*.current.csv`, utilization and outline, SRAM diodes and the strict
  antenna reading (`scripts/check_clock.py`, `check_trunk.py`, `check_current.py`, `check_outline.py`,
  `check_diodes.py`, `antenna_strict.py`), and the
  equivalence scripts of the two timing changes (`scripts/equiv_error.sh`,
  `scripts/equiv_datapath.sh`). They compare with the RTL before those changes, and
  `scripts/equiv_error.sh`, `scripts/equiv_scheduler.sh` and `scripts/equiv_decode.sh` pass at
  c69f509 and fail on the mended RTL, whose loop filter, start condition and status snapshot compute
  something else (run 82). They are kept to run at c69f509.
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
- `make signoff` from a clean checkout ending in SIGNOFF PASS: run 77 at 19ca0fc, 31 checks, with the
  locked limits, the rebuilt views and the record, and the project's own checks but the trunk's
  layers passing (scan flush, reset simulation, clock insertion and skew, current density, outline).
- The ECO's worst-slack figure after clock edits, cross-checked (run 78): right after round 1's clock
  window edits the figure reads -2.823 ns and, with every arrival dropped, -0.434 ns, the worst path's
  slack. It is stale, not a path. The hold figures read the same both ways at that point and at the
  hold decision, so round 1's hold decision read a true figure.
- `make signoff` at one commit: run 71 ran from synthesis to the project's own checks at feb129b in
  a clean clone, and its results, with its own views, sign off (run 73, SIGNOFF PASS; setup, hold,
  recovery, slew, load and fanout met in every mode and corner). Runs 69 and 64 signed off before it,
  each built over more than one commit.
- Clock skew and insertion: `check_clock.py` passes on runs 67, 69 and 71 (run 71: skew 0.565 ns,
  insertion 2.420 ns at the slow corner), since the ECO keeps every clock sink inside a window
  (`flow/clock_window.tcl`).
- `make signoff`'s stages repeat exactly: run 67's routed database is byte for byte run 58's, and run
  71 gave the same global-route estimate, hold buffers, trunk figures and pictures.
- The ECO stage runs to its end and keeps the routed database's guides for every net that it does not
  change (run 45, three rounds; run 58, two). Its extraction runs in a session of its own, so that the
  wires it reads stay as the router drew them (run 59).
- Memory BIST on all 11 macros and the `latency` bench case on the final netlist, with zero delay and
  with the sign-off's delays at the slow and fast corners (run 74, on run 71's netlist).
- Release 1.0: `signoff run --release` from a clean clone at 366c0d3 on run 71's results, SIGNOFF PASS
  (run 75), tagged `v1.0`; the README's release section gives the views' checksums.
- The integration notes' analyses are of run 101, the mended RTL's block (run 71's for release 1.0,
  up to 0531f85): port slacks per group and mode (`scripts/port_slack.py`, every session passing),
  clock insertion per corner, the tree's levels and cells and the trunk's share on Metal4 and Metal5
  (`scripts/clock_tree_report.py`), power by unit (`scripts/power_by_unit.py`), tap currents, and the
  IR drop map of both rails (`runs/ir_map.png`, `make ir-image`). They were not run on run 108, whose
  views are committed now. The BIST simulation with extracted delays was run on release 1.0's netlist
  only (run 74), not on run 101's or run 108's.

### Open

- The sign-off of the mended RTL ends in SIGNOFF OPEN, not PASS (run 111): `capture_bank2`'s
  `A_DOUT[4]` drives 64.24 fF against 64 fF at the slow corner, a 218 um net to a repair buffer and
  that buffer's SRAM diode. The ECO buffers an SRAM output at its pin only where its extraction ahead
  of the reroute puts the net within 15% of the limit, and the net came out longer. A second ECO round
  was not run to the end in this state of the flow.
- Clock skew of the mended RTL (`check_clock.py`): 0.970 ns at the slow corner against 0.6 ns (run
  108; run 101: 0.899 ns). In run 101 the latest sinks hung behind a far-sink buffer whose input net
  detours 3,030 um around two SRAM rows on Metal4 and Metal5, and in both runs the earliest launch
  paths that the ECO's clock window may not delay (`runs/31_eco_closure.rst`). In run 101, without the
  two latest sinks the skew would still have been 0.740 ns, so both ends have to move. Neither a path
  through a row gap for such a net nor a far-sink buffer placed by its driver is in the flow.
- The mended RTL's margins are thin: +0.018 ns of setup and +0.016 ns of hold at the sign-off (run
  111). A second ECO round on run 101 (run 103) stalled in the detailed router's repair after its
  antenna fixes and was stopped.
- Seven SRAM-driven pins, the inputs of the ECO's buffers at SRAM outputs, have their diodes 20.5 to
  80.6 um away in run 108 (`check-diodes`), since the ECO places them in free sites only, with every
  other cell locked. One gate is over the strict antenna ratio (`check-antenna`): `input1596`, the
  input buffer of `rst_n`, at 200.6 from Metal5 up, on a net that carries no diode and that the
  sign-off's antenna check passes.
- A mutant draw on the mended RTL left a lost reset of `u_error.e7_integral_round`, which E7 loads
  before any loop update reads it, so no port can see it. The `bist_close` gate in `start_now` can't be
  reached from the ports with today's timing (the bench showed it with the close moved earlier in a
  scratch copy), so a mutant there would survive too.
- The trunk's layers (`check_trunk.py`): 236 of 2,900 trunk nets run 6,141 um off Metal4 and Metal5 in
  run 108 (run 101: 241 nets, 6,143 um), the longest piece 187.7 um of `clknet_5_27_0_clk_regs` on
  Metal3; the ECO's window buffers
  make many more nets trunk nets. In runs 71 and 77 (release 1.0), 63 nets ran 3,563 um off them, the
  longest piece 615.8 um of `clknet_5_12_0_u_capture/u_din_south/register_clk` on Metal3. Four
  attempts: holding every clock net to Metal4 and Metal5 (run 13) did not route, since those layers
  give no vertical track over an SRAM; the trunk rule with the layer range on the nets above the
  leaves (run 14 on) leaves about 60 nets with pieces on Metal2 and Metal3; all of Metal4 and Metal5
  for the router with the tree cells held (run 68) cut the wire to 1,149 um and the longest piece to
  83 um but cost 0.25 ns of setup at global routing; the tree cells held alone (run 72) cost no setup
  and cut the wire to 2,005 um, with 62 nets and a longest piece of 222 um. The cause is the global
  router's layer assignment, which moves a trunk edge with no free Metal4 or Metal5 track to the next
  layer and widens the net's range, and the detailed router's short detours near pins, which no layer
  range reaches. The two nets on which the global router drops the trunk rule for congestion
  (`clknet_1_0_0_clk`, `delaynet_71_clk`) carry the longest pieces left in run 72. Metal4's blockage
  over the SRAMs explains little of it: of run 71's 3,563 um, 222 um (one TopMetal1 piece of
  `clknet_1_0_0_clk`) lie over an SRAM and 3,341 um in the row gaps and over the logic
  (`scripts/trunk_offlayer.py`).
- Right after clock edits on a block with read parasitics, the ECO's worst-slack figure is stale
  (-2.823 ns against the worst path's -0.434 ns in round 1 of runs 71 and 78). Run 78 found the hold
  figures true at round 1's hold decision, but that is one round: the flow still reads the figure
  there without first dropping the timer's arrivals, and nothing checks it.
- The sign-off run leaves out the kit's extra DRC rules, as a release of a block over 10,000 cells does.
- The carry-save dot products are proved only for one-term trees. The four-term trees rest on 2 million
  random cycles per unit against the old RTL (`scripts/equiv_datapath.sh`), which is simulation, not a
  proof. The loop filter change is proved by induction under the assumption that `LOOP_GAIN` holds while
  a pulse is in E7 and E8, which the configuration lock now guarantees; the proof models each clock gate
  as an enable.
- The model's end of the configuration lock is exact for packets whose `past_end` walk ends in time.
  The vectors keep away from the others, and the bench judges the exact edge from the summary it sees.
- Release 1.0's layout (runs 71 and 77) has no SRAM diodes, and the strict antenna reading (run 79)
  finds eight gates over the ratio of 200 on it, `place27383/A` at 271.5 on the BIST address net into
  `capture_bank5`'s `A_BIST_ADDR[2]` the highest. The sign-off's antenna check passes it.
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
- The scheduler's `REARM_GAP` counter no longer decides anything, since the lock now outlasts it.
- The block is larger than planned. The plan estimated 32,000 cells; every lane count from 4 to 8 gives
  more, so `LANES` is 4. The sign-off ceiling is met.
- The testbench fixes `LANES` at 4, so other lane counts need its constant changed.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It checks the model, regenerates the vectors and compares them, shows `flow/spef_split.py` failing
on its bad cases, runs `signoff run signoff/tsa.toml --only lock,design,bench,mutants` and then
`--only lock,design,coverage` beside the flow from a clean start through placement with its checks,
then `signoff run --early` on the placed database, `scripts/check_floorplan.py`, `make
check-synth-selftest` and `make check-antenna-selftest`. A clean clone of commit f37879f with an empty `HOME` passed it in 8 min 56 s
on 15 cores (run 63), and one of commit 74c846b in 10 min 2 s beside a flow run (run 62). With the
mended RTL, a clean clone of 0531f85 passed it in 11 min 3 s (run 83), and one of 6c22c4a, with the
row buffers at placement, in 10 min 22 s (run 93), one of df66c90 in 10 min 39 s (run 94), one of
be93be7 in 8 min 39 s beside a routing run (run 99), one of a3629b5, with `make
check-synth-selftest`, in 9 min 3 s (run 105), and one of 2d2fa23, with `make check-antenna-selftest`
and the read-back pause in the bench, in 10 min 58 s (run 112).

Other targets:

| Target | What it does |
|---|---|
| `make signoff` | the whole build from a clean start through routing, one ECO round (`ECO_ROUNDS`) and the GDS in `build/flow`, then `make signoff-checks`: the sign-off's extraction, the hand-off views, `signoff run` with every check (eight jobs) in `build/signoff/full` and the project's own checks on its extraction, currents, synthesis, SRAM diodes and GDS; when an ECO round fails, the GDS is streamed from the database before it and the target fails at the end; about 4 h on 15 cores with seven threads beside another run (runs 106 and 108: synthesis and placement 8 min, tree 4, global routing 19, detailed routing 58, ECO round 75, GDS 4, checks 59 beside the sign-off record), outside CI |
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
changed at 22c1b42), and `runs/27_eco_lag.patch` at c69f509 and at the current commit alike;
`runs/22_e7_product_first.patch` changes the error unit and applies at c69f509 only.
`runs/28_max_wire_length.patch` applies at the current commit too.

The figures in this file come from runs 106 to 111 where they name them (the mended RTL's block
with the SRAM diodes: the flow at 072894f through routing, its ECO round at 9eb032d, the record at
0abc835; `runs/32_sram_diodes.rst`), from runs 101 to 104 where they name them (the block before
them, `runs/31_eco_closure.rst`), from runs 81 to 100 where they name them (the mended RTL's earlier
layouts, `runs/28_rtl_mends.rst` to `runs/30_eco_reroute.rst`), otherwise from run 71 (RTL of commit
bc7fcaa, `make signoff` at commit feb129b; `runs/26_release.rst`) and from runs 73 and 74, which read
its results, as the table says, and from older runs where the text names them. `runs/signoff.csv`
holds run 109's main figures, written by `signoff run signoff/tsa.toml --record` on run 108's final
database with the content of commit 5659ca0 (run 111 at 0abc835 gave the same figures); the sign-off's record check compares later runs with it.
