Run 28: a clean detailed route, the clock tree steps and the second whole sign-off run
=====================================================================================

Run 28 is ``make signoff FLOW_THREADS=10`` in a clean clone, with the RTL of commit 1068eec and the
bench fixes of commits 23e5228 and be19644. It was started at commit 32cba0a and restarted twice from
global routing, each time after a fix to the flow that the run itself called for, so its stages from
global routing on ran at commit 09d99b7. The restart ran the same stages as ``make signoff`` does:
``make grt``, ``route``, ``eco`` and ``gds``, then ``signoff run`` with eight jobs and the project's own
checks.

Clock tree
----------

Three steps now follow the tree builder in ``flow/post_cts.tcl``, before timing repair:

- one ``sg13g2_slgcp_1`` that drove registers directly got an ``sg13g2_buf_8`` at the centre of its
  loads;
- seven clock nets over the fanout limit of 8 were split by location behind buffers of their own;
- 59 buffers at the tops of early branches took the spread of sink arrivals at the slow corner from
  0.622 to 0.450 ns (placement estimates).

=====================  ==========  ============================================================
Stage                  Time        Result
=====================  ==========  ============================================================
synthesis, floorplan   2 min       51,200 cells; core 2,594.40 x 1,440.18 um at 53%
placement              8 min       setup -0.241 ns, TNS -2.8 ns (ideal clocks)
clock tree             4 min       setup -0.627 ns, TNS -10.6 ns, hold +0.045 ns after repair;
                                   trunk rule on 793 of 2,066 clock nets
=====================  ==========  ============================================================

First try: TopMetal1 on the LEF's pitch
---------------------------------------

With a Metal4 routing blockage over each SRAM, 10 um inside its outline, detailed routing went 21,596,
4,242, 3,995, 795, 732, 691, 665 and 645 over eight iterations, and was stopped. Of the 691 violations
in the fifth iteration's report, 661 lay over ``capture_bank2`` to ``capture_bank5``: 351 on Metal4 in
the 10 um border that the blockage left, 168 on Metal5 and 151 on TopMetal1. The TopMetal1 ones were
spacing violations between signal wires on neighbouring tracks::

    violation type: Metal Spacing
        srcs: net:net28528 net:net29056
        bbox = (1181.0400, 478.4000) - (1181.6800, 483.4000) on Layer TopMetal1

The technology LEF gives TopMetal1 a pitch of 2.28 um but a minimum width and spacing of 1.64 um each,
so wires on two neighbouring tracks always break the rule, and global routing counted about 1.4 times
the TopMetal1 capacity that there is. TopMetal1 is the only layer that crosses an SRAM row north to
south. The tracks are now spaced at 3.28 um (``flow/make_tracks.tcl``, and again before global
routing in ``flow/pre_grt.tcl`` for a database floorplanned earlier), and the Metal4 blockage covers
the whole SRAM body.

With both changes, global routing ended with three gcells over by one after its 50 rounds: two on the
west edges of the south SRAM rows, where the Metal5 reserve over the whole body left one track, and one
in the channel under ``capture_bank4``. The Metal5 reserve now stops 10 um inside the body, and the
router gets 100 rounds.

Global and detailed routing
---------------------------

=====================  ==========  ============================================================
Stage                  Time        Result
=====================  ==========  ============================================================
global routing         39 min      no overflow; 449 buffers on 331 slew and 48 capacitance
                                   misses; setup -1.237 ns (TNS -48.0 ns) on ``u_error/tau[2]``
                                   after repair; hold +0.050 ns with 277 delay cells
antenna repair         1 min       293 violations, then 303 jumpers and 158 diodes to none
detailed routing       41 min      22,354, 4,197, 3,531, 47, 10, 9, 9 and 0 violations
=====================  ==========  ============================================================

Run 23 had 1,687 violations after its fourth iteration and stalled at 441; this run had 47 and none
after its eighth. Two post-route antenna rounds (60, then 4 violations) routed clean as well, and the
stage took 62 minutes in all.

The worst path at global routing is the loop from ``u_error/e7_proportional`` to ``u_error/tau``. It
is 42 cells deep, mostly two-input cells of drive 1 and 2 on short wires, with 7.95 ns of logic
between the registers, so sizing cannot close it, and global routing read -1.237 ns against -0.241 ns
at placement. It needs an RTL change before the RTL freeze.

ECO stage
---------

``make eco`` found setup at -2.134 ns, hold at -0.079 ns and 92 slew and capacitance misses on the
extracted route, changed or added 428 cells and took the wires off 1,268 nets. Its detailed router then
stopped before the first iteration on 66 untouched nets, all of them on SRAM or port pins::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2556, 601.86) end=(2609.28, 602.7), layer Metal3 on net m_axis_tdata[2]

The stored wire of ``m_axis_tdata[2]`` holds only orthogonal segments, among them a short jog on
Metal3 at the pin, so the router does not read back some of its own pin access at the off-grid SRAM
and port pins. ``flow/eco.tcl`` now takes the wires off every SRAM and port net as well (4,211 nets in
all). In a copy of the routed database the router then began with 569,156 violations and still had
562,879 after its second iteration, and it was stopped. The cause is not found, so the GDS and the
sign-off run below are of the routed database without the ECO. The ECO's reroute now stops after ten
iterations, and the stage fails on any violation left, keeping ``5_route.odb`` as it was; ``make
signoff`` then streams that database, runs every check and fails at the end.

Whole sign-off run
------------------

``make gds`` took 5 minutes. ``signoff run signoff/tsa.toml -D results=... -j 8 --out
build/signoff/full`` then ran every check in 33 minutes, without the kit's extra DRC rules, and ended
SIGNOFF FAIL. Gatesim, routing, antenna and lvs failed only on their rows in ``signoff/pending``, which
no longer had anything to list, and those rows are gone.

============  ======  ============================================================================
Check         Result  Figures and first items
============  ======  ============================================================================
design        pass    14 of 14 items
size          pass    2 of 2, 51,200 cells
structure     pass    6 of 6
equiv         pass    6 of 6, with ``scan_en`` and ``test_mode`` at 0
rtl           pass    7 of 7; 85 of 20,975 compare points rest on 20,000 random cycles, not a proof
crossings     pass    10 of 10
placement     pass    3 of 3
bench         pass    16 of 16
gatesim       pass    every run of both netlists from all four starts (96 runs); fail only on the
                      stale pending row
coverage      pass    3 of 3
mutants       pass    2 of 2
routing       pass    no violation; fail only on the stale pending row
antenna       pass    OpenROAD's check finds no net or pin over the ratio; fail only on the stale
                      pending row
lvs           pass    no open, short, port or device difference, SRAMs as black boxes; fail only on
                      the stale pending row
drc           fail    3 of 4: NW.b1, 520 markers along the north edges of ``capture_bank2`` and
                      ``capture_bank3``, between y 1,226.32 and 1,228.11 um
grid          pass    7 of 7
power         pass    4 of 4, 90.9 mW
ir            pass    2 of 2, fed at the ten TopMetal1 tap shapes of each rail
parasitics    pass    3 of 3
corners       pass    15 of 15
slack         fail    51 of 60: setup -2.959 ns in ``func`` and ``mbist`` at the slow corner, 163
                      endpoints, TNS -60.66 ns; hold -0.070 ns (fast, 23 endpoints) and -0.017 ns
                      (typical, 1); recovery -0.462 ns from ``rst_n`` in ``shift``, 103 endpoints
electrical    fail    13 of 28: slew up to 4.591 ns (limit 2.507) on 105 pins, capacitance up to
                      696.5 fF (limit 300) on 80 pins, at the slow corner
clocks        fail    21 of 24: clock pin slew up to 1,325.1 ps at the typical corner (limit 150) on
                      37 of 6,199 pins, worst ``u_config/u_argument/value[69]``
constrained   pass    26 of 26
exceptions    pass    3 of 3
sdc           pass    30 of 30
macros        pass    11 of 11
goals         pass    3 of 3
record        fail    ``runs/signoff.csv`` had no row yet
============  ======  ============================================================================

The NW.b1 markers lie between the SRAM's own n-well, which reaches its north edge at y 1,226.32 um,
and the n-well of the first cell row above it, which ends at 1,228.11 um: 1.79 um against a minimum of
1.8 um. The other SRAM edges have a wider gap to their rows, so the row cut above ``capture_bank2`` and
``capture_bank3`` needs to grow by at least one row.

The worst setup path runs from ``u_input/config_data[102]`` to the enable of the clock gate of
``u_config/gen_segment[6].u_segment`` over a long wire with no buffer. Slew, capacitance and this path
are what the ECO stage's ``repair_design`` is for; the capture banks' dout registers drive up to
696.5 fF into the read-back select.

The project's own checks, from ``make check-scan check-reset check-clock check-trunk check-current
check-outline`` on the sign-off run's extraction and currents::

    scan_flush.py: PASS 8 chains, 6130 flops, 64 bits through each, 32 s
    reset_sim.py: PASS 7 control outputs known in every one of 200 cycles after reset, 2 run(s), 16 s
    check_clock.py: FAIL skew 0.940 ns is above 0.6 ns, from u_capture/u_din_north/value[1] to
                    u_config/u_argument/value[69] (insertion 2.906 ns, slow corner)
    check_trunk.py: FAIL 53 trunk nets run 1050 um beyond pin access off Metal4 and Metal5, the
                    longest piece 83.2 um of delaynet_97_clk on Metal2 (96.0% of 149,139 um on
                    Metal4 and Metal5)
    check_current.py: PASS every strap and via of 2 nets within 60% of its limit at 1.25 times the
                      workload's power
    check_outline.py: PASS die 3.798 mm2, aspect 1.793, utilization 53.51%

Below the single latest sink, ``u_config/u_argument/value[69]`` at 2.906 ns, the next arrives at
2.623 ns, so the branch delays took the rest of the tree to 0.657 ns of skew at the slow corner against
0.963 ns in run 24. The ``u_config/u_argument`` registers also carry the worst clock pin slew. Their
leaf net, ``clknet_4_15_0_u_config/u_argument/register_clk``, drives five registers spread from y 173.88
to 601.02 um, across the rows of ``capture_bank6`` and ``capture_bank4``, because the tree builder's
sink clusters have no diameter limit. A limit on the cluster diameter is the next change to the tree.

A second ``signoff run`` on the same database, with ``--record`` and with the four stale pending rows
gone, wrote ``runs/signoff.csv`` (18 main figures, equal to the first run's) and passed gatesim,
routing, antenna and lvs. It ended SIGNOFF FAIL on the record check only because the pending list still
named it, and that row is gone too. The remaining misses, drc, slack, clocks and electrical, are open
in ``signoff/pending``.
