Run 45: useful skew and an ECO that keeps its guides
====================================================

Run 45 is the flow of ``make signoff`` with ``FLOW_THREADS=10``, a stage at a time, in a clean clone.
Placement and the clock tree ran at commit 50776d3; global and detailed routing at commit 10a2f6e,
which added useful skew ahead of the repair at global routing (``flow/useful_skew.tcl``); three rounds of
the ECO stage at commit fdbb912, each on the routed database that the one before wrote; a fourth round,
with only the touched nets rerouted, at commit 9e2daab, stopped; the GDS and the sign-off at commit
a7ccd18, on the third round's database. No file that placement or the clock tree reads changed between
these commits, both stages gave the same figures as run 43 (below), and the ECO script of fdbb912 and
a7ccd18 is the same with ``ECO_REROUTE = all``. ``make signoff`` from commit f018dd3 on runs the same
flow, with its three ECO rounds.

Placement, clock tree and routing
---------------------------------

Synthesis gave 51,364 cells. Placement ended at -0.081 ns (TNS -0.165 ns). The tree's sinks arrived
from 1.943 to 2.442 ns at the slow corner after five delay buffers, with 659 trunk nets under the double
rule, and its repair ended at -0.355 ns (TNS -1.683 ns) and +0.049 ns of hold: all as in run 43.

At global routing, after repair_design (485 buffers), the useful-skew step put 236 ``sg13g2_buf_2``
cells on the clock pins of failing registers in four passes (227, 200, 158 and 118 registers on 70, 66,
58 and 42 leaf nets), most of them in ``u_interp/u_scheduler`` (chunk base, signs and pulses),
``u_corr`` and ``u_error``. The repair then took the worst setup from -1.412 ns on ``coef_mem`` A_ADDR
(456 endpoints) to -0.763 ns on ``u_error/e7_integral[2]``, and added 602 hold buffers. Timed again on
the written database, global routing ends at -0.773 ns (TNS -15.5 ns) and +0.022 ns of hold, against
-0.810 ns (TNS -72.0 ns, 223 endpoints) in run 43. The router dropped the trunk rule on one net
(``clknet_1_0_0_clk``, GRT-0273). The stage took 13 min 32 s.

Detailed routing was clean after its iterations and two antenna rounds (4 nets, then none), in 27 min
18 s (run 43: 65 minutes).

The global routes' estimate of the clock is pessimistic: it puts the latest clock pin
(``u_config/u_argument/value[70]``, behind a far-sink buffer at the end of a 0.29 pF leaf wire) at
3.069 ns, and the sign-off extraction of the routed block at 2.741 ns.

ECO
---

Each round is the ECO stage (``make eco``) on the routed database that the round before wrote. Figures
are the stage's own timer with the sign-off's extraction and corner scaling (run 36).

=========================================  ===============  ===============  ===============
Item                                       Round 1          Round 2          Round 3
=========================================  ===============  ===============  ===============
setup, slow, before                        -0.552 ns        -0.248 ns        -0.127 ns
hold, fast / slow / typical, before (ns)   -0.040 / +0.050  +0.060 / +0.155  +0.088 / +0.144
                                           / +0.048         / +0.139         / +0.139
slew and load misses, before               none             none             1
repair_design buffers (nets)               none             none             21 (25)
useful-skew buffers (registers)            12 (11), 3       5 (5), 1 pass    1 (1), 1 pass
                                           passes
setup after useful skew (new nets          -0.289 ns        -0.168 ns        -0.127 ns
without wires)
resized cells and pin swaps                9 and 28         2 and 18         0 and 10
repair's estimate                          -0.016 ns        +0.036 ns        +0.033 ns
hold buffers                               548              none             none
cells changed or added                     1,167            30               173
antenna rounds after the reroute (nets)    30, 2, 0         6, 0             8, 1, 0
setup, slow, after                         -0.248 ns (TNS   -0.127 ns (TNS   -0.194 ns
                                           -0.91 ns, 10     -0.17 ns, 2
                                           endpoints)       endpoints)
hold, fast / slow / typical, after (ns)    +0.060 / +0.155  +0.088 / +0.144  +0.074 / +0.161
                                           / +0.139         / +0.139         / +0.144
time                                       28 min           24 min           30 min
=========================================  ===============  ===============  ===============

Round 1's worst path after the reroute ran from ``u_error/normalizer_select`` through ``u_reciprocal``
into ``e7_integral[2]``, with three useful-skew buffers on its clock pin (0.30 ns), and ended in a
``sg13g2_nand4_1`` with 0.514 ns of slew into a ``sg13g2_mux2_1``. After round 2 only
``e7_integral[2]`` (-0.127 ns, four buffers on its clock pin) and ``e7_integral[5]`` (-0.038 ns)
missed.

The global router keeps the routed database's guides for every net that the ECO does not touch (all
61,287 routable nets had them) and routes only the new and changed ones, but the stage still takes the
wires off every net, and the detailed router routes each again within its guides. Run 43's ECO, which
also routed the whole block globally again, lost 0.50 ns against its repair's estimate; these rounds
lost 0.23, 0.16 and 0.23 ns, and round 3 came out worse than round 2. The rounds do not converge below
about -0.13 ns, and the GDS and sign-off are of round 3's database, which has no slew or load miss.

A fourth round took the wires off only the 3,328 nets on changed cells, SRAM pins and ports (the
router had stopped on DRT-1010, a wire it could not read back, on 72 SRAM and port nets when those were
left wired). Its first pass read the other wires back with 554,412 violations (176,710 Metal3 and
95,300 Metal5 shorts, 143,546 Metal2 min-area), and 549,853 after the second pass, so it was stopped
and the flow keeps the whole reroute (``ECO_REROUTE = all``).

Sign-off
--------

``make gds`` and ``make signoff-checks`` at commit a7ccd18 streamed the GDS of round 3's database (3 min), extracted it,
built the hand-off views (297 s) and ran the whole sign-off (about 15 minutes with eight jobs; 25 minutes in all) and the
project's own checks. The sign-off ended in SIGNOFF FAIL:

==========================================  ====================================================
Check                                       Run 45
==========================================  ====================================================
slack                                       setup -0.194 ns in func and mbist at the slow
                                            corner, ``u_error/normalizer_select[14]`` to
                                            ``e7_integral[2]``, 5 of 13,911 endpoints, TNS
                                            -0.313 ns; hold +0.049 ns (fast), +0.139 ns
                                            (typical), +0.161 ns (slow); recovery +0.887 ns
                                            and removal +0.361 ns at worst
electrical                                  no slew, load or fanout miss in any mode or corner;
                                            failed only on its stale pending row
rtl                                         every item passed (6,028 of 6,107 next states
                                            proved, 64 random runs of 20,000 cycles without a
                                            difference); failed only on its stale pending row
rebuilt                                     the committed views were run 38's
clocks                                      clock pin slew 256.4 ps at the typical corner on
                                            32 of 6,234 pins (limit 150); port skew 0.226 ns
                                            (limit 0.5)
record                                      ``runs/signoff.csv`` held run 28's figures
routing, antenna, drc, lvs                  pass
ir, power, corners, parasitics              pass: 87.9 mW on the workload, drop 0.42% (VSS)
                                            and 0.38% (VDD)
design, size, structure, bench, equiv,      pass
crossings, placement, coverage, grid,
gatesim, macros, exceptions, constrained,
sdc, mutants, goals
==========================================  ====================================================

Of the project's own checks, the scan flush (8 chains, 6,165 flops), the four-state reset, current
density and the outline (53.94%, aspect 1.796, 3.804 mm2) pass. ``check_clock.py`` fails on skew: 0.796
ns at the slow corner from ``u_config/gen_lane[3]`` (1.828 ns) to ``u_config/u_argument/value[70]``
(2.623 ns), with 2.754 ns of insertion under the late derate. ``check_trunk.py`` fails: 58 of 800 trunk
nets run 2,125 um off Metal4 and Metal5, 95.6% of the trunk's 158,810 um being on them.

Run 47 is the same ``signoff run`` with ``--record`` on the same database, after the views were copied
in (``make handoff-update``) and the stale pending rows taken out. It ends in SIGNOFF OPEN: 27 checks
pass, slack and clocks fail only on their pending rows, and ``runs/signoff.csv`` holds its figures.

Run 46 is CI (``.ci/run`` in a clean clone of commit 31f1e13 with an empty ``HOME``), run beside run
45's detailed routing: every step passed in 9 min 13 s.

The pictures ``route_layout.png``, ``congestion.png`` and ``place_layout.png`` are of run 45 (``make
route-image``, ``grt-image`` and ``place-image``); the placement is the same as run 43's, byte for byte.

``make check-model`` on run 45's views and extraction timed every port path through each of the six
Liberty views within 20 ps of the flat block (102 s). Run 48 is CI in a clean clone of commit 7bdb0fc
with an empty ``HOME``: every step passed in 7 min 46 s.
