Runs 23 to 26: SRAM crossings, the first whole sign-off run and the loop path
===========================================================================

Run 23 took the RTL of commit 6198936 through the flow of commit 377c8df (antenna repair with a ratio
margin, post-route antenna rounds capped at three, the trunk rule on nets that feed clock gates) in a
clean clone, with 12 threads. Its detailed routing did not converge and was stopped. Run 24 routed
run 23's global-route database with detailed routing capped at five iterations, so that the design
reached a GDS and a whole sign-off run, however dirty. Run 25 routes the same clock tree again with
global routing kept off Metal4 over the SRAMs. Run 26 places the RTL after the three timing changes
that these runs called for.

Run 23
------

=====================  ==========  ============================================================
Stage                  Time        Result
=====================  ==========  ============================================================
synthesis, floorplan   2 min       49,418 cells; die 3.755 mm2 at 53%
placement              14 min      setup -0.269 ns, TNS -1.4 ns (ideal clocks)
clock tree             6 min       setup -0.423 ns, TNS -4.5 ns, hold -0.028 ns after repair;
                                   trunk rule on 723 of 1,983 clock nets
global routing         29 min      no overflow; setup -1.007 ns (TNS -58.5 ns) after repair,
                                   hold +0.050 ns with 215 delay cells
antenna repair         1 min       257 violations, then 258 jumpers and 153 diodes to none; the
                                   30% margin pass found none left
detailed routing       100 min     21,789, 5,375, 5,188, 1,687 ... 481, 441 violations after 14
                                   iterations; stopped
=====================  ==========  ============================================================

Clock latency at the slow corner with the 5% derates was 2.054 to 2.683 ns (0.629 ns of skew), and
1.037 to 1.551 ns at the fast corner.

Run 19 had 558 violations after its fourth iteration and none after 35, in 45 minutes. Run 23 had 1,687
after its fourth, and from the tenth on each iteration took 12 to 17 minutes with under two cores busy,
because the work was left in a few hard regions. The iteration 10 report held 734 violations: 418 on
Metal4, 223 on Metal5, 51 on TopMetal1 and 41 on Via4, nearly all shorts and spacing against ``VDD`` and
``VSS``, and 92% of them over the bodies of ``capture_bank2`` to ``capture_bank5``, the four SRAMs that
face the centre band. A typical one::

    Short: capture_dout[131] and VSS, Metal4, (1288.22, 1113.28) - (1288.42, 1116.51)

That point is 13 um inside ``capture_bank2``, on the Metal4 landing of the Via4 stack from the SRAM's
own ``VSS!`` pin up to the macro grid's Metal5 stripe. The SRAM's supply pins and its Metal4
obstruction cover about 91% of its width on Metal4, so the tracks that global routing counted there
are mostly blocked by the wide pins and their spacing. The SRAMs moved by 2.88 um in x and 3.78 um in y
against run 19 with the larger outline, which may be why run 19 did not meet the same wall.

Run 24: the whole sign-off run
------------------------------

Run 24 copies run 23's global-route database and runs detailed routing with
``DETAILED_ROUTE_END_ITERATION=5 SKIP_ANTENNA_REPAIR_POST_DRT=1``, then fill, the final report and the
GDS (``make route gds FLOW_WORK=...`` in run 23's clone, 45 minutes in all). The routing stopped at
1,428 violations on purpose. ``signoff run signoff/tsa.toml -D results=... -j 4`` then ran every check
on it, in the three modes at the slow, typical and fast corners.

============  ======  ============================================================================
Check         Result  Figures and first items
============  ======  ============================================================================
design        pass    14 of 14 items
size          pass    2 of 2
structure     pass    6 of 6
equiv         pass    6 of 6, with ``scan_en`` and ``test_mode`` at 0
crossings     fail    6 of 8: 17 crossings from the BIST results into the TAP status word and one
                      from the TAP's start register into BIST had no entry; listed since, and
                      ``--only crossings`` on this database then passes 10 of 10
antenna       fail    52 nets over the ratio, for example ``capture_dout[504]`` at 348.76 of 200
placement     pass    3 of 3
bench         pass    16 of 16
coverage      pass    3 of 3
grid          pass    7 of 7
power         pass    4 of 4, activity from 2,881 to 25,427 ns of the ``workload`` run
parasitics    pass    3 of 3
electrical    fail    4 of 28: slew up to 3.987 ns (limit 2.507) in the scheduler, 39 pins over
                      capacitance at the slow corner (SRAM ``A_DOUT`` up to 93.01 fF of 64), fanout
                      16 on ``clkbuf_0_capture_bank*/dout_clk`` (limit 8)
slack         fail    49 of 60: setup -2.533 ns in ``func`` at the slow corner, 152 endpoints, TNS
                      -59.34 ns; hold -0.225, -0.189 and -0.192 ns at the slow, typical and fast
                      corners, 16, 31 and 68 endpoints
corners       pass    15 of 15
routing       fail    4 of 16: 924 Metal4 and 152 Metal5 shorts, 141 and 122 spacing violations on
                      Metal4 and Metal5, 189 shorts between nets
lvs           fail    10 of 11: 6 shorts
clocks        fail    21 of 24: clock pin slew up to 689.57 ps at the typical corner (limit 150), 50
                      of 6,029 pins
constrained   pass    26 of 26
exceptions    pass    3 of 3
sdc           pass    30 of 30
ir            pass    2 of 2, fed at the ten TopMetal1 tap shapes of each rail
macros        pass    11 of 11
gatesim       fail    0 of 24: every run on the synthesized and on the final netlist, from all four
                      starts, fails on the summary of packet 0 (amplitude sum), after every record
                      of that packet matched
mutants       pass    90% of 30 and 95% of 20 on this commit's RTL
============  ======  ============================================================================

The checks drc, rtl, goals, faults and record had not finished when the run was
stopped after 2 h 14 min, to free the machine. Lock is not applicable in a clone without the locked
files, and rebuilt and frozen have nothing to judge.

The classes of violation, with their cause as far as it is known:

- Routing, LVS and antennas come from the unfinished detailed routing: its shorts over the SRAMs,
  and the post-route antenna rounds that were skipped with it.
- Setup. The worst path is the capture read-back select, ``u_capture/load_word[0]`` to
  ``u_capture/u_readback_data/value[49]``: weak cells (``sg13g2_o21ai_1``, ``sg13g2_buf_1``) drive
  wires of 150 to 310 fF, one with 2.35 ns of slew. Global routing had the same path at -1.655 ns
  before repair. Its wires are longer here because of the detours of the unfinished routing, but the
  read-back select spans all eight capture banks and needs buffering on extracted parasitics, which the
  ECO stage now does with ``repair_design`` ahead of sizing.
- Hold. ``u_capture/u_din_south`` to the ``A_DIN`` pins of ``capture_bank4`` miss by up to 0.225 ns:
  the SRAM's hold window on extracted wires is wider than the 0.05 ns margin that repair at global
  routing left. The ECO stage repairs hold on the extracted database.
- Electrical. The SRAM ``A_DOUT`` pins drive long wires to the capture logic (up to 93 fF), and the
  tree builder put all 16 sinks of each capture bank's gated dout clock under its root buffer, over
  the fanout limit of 8 that applies to clocks on this kit.
- Gate-level simulation. The bench fails on both netlists at the first packet summary, on its
  amplitude sum, in every run, while the records of the packet, amplitude fields included, match.
  Equiv passes, so the synthesized and final netlists agree and the difference lies between the RTL
  and synthesis, or in how the gate-level run models the netlist's clock gates. The ``rtl`` check,
  which compares the final netlist with the RTL, had not finished. Finding it is the first task
  before the RTL freeze.
- Clocks. Configuration registers behind ``sg13g2_slgcp_1`` gates get clock slews up to 690 ps at
  the typical corner. These gated nets are the latest sinks of the tree, and the capture banks' dout
  registers the earliest, which makes the skew of 0.963 ns that ``check_clock.py`` measured on this
  run's extraction (insertion 2.891 ns at the slow corner).

The project's own checks on run 24, from ``make check-scan check-reset check-clock check-trunk
check-current check-outline FLOW_WORK=...`` with the sign-off run's extraction and currents::

    scan_flush.py: PASS 8 chains, 5960 flops, 64 bits through each, 37 s
    reset_sim.py: PASS 7 control outputs known in every one of 200 cycles after reset, 2 run(s), 15 s
    check_clock.py: FAIL skew 0.963 ns is above 0.6 ns (insertion 2.891 ns, slow corner)
    check_trunk.py: FAIL 41 trunk nets run 830 um beyond pin access off Metal4 and Metal5
                    (723 trunk nets, 96.2% of 135,866 um on Metal4 and Metal5)
    check_current.py: PASS every strap and via of 2 nets within 60% of its limit at 1.25 times the
                      workload's power
    check_outline.py: PASS die 3.755 mm2, aspect 1.792, utilization 53.79%

Run 25: global routing off Metal4 over the SRAMs
------------------------------------------------

``flow/pre_grt.tcl`` now sets a region adjustment of 1.0 on Metal4 and 0.3 on Metal5 over each SRAM,
10 um inside its outline (its pins are on Metal2 at the edge). Run 25 reran global and detailed routing
from run 23's clock tree with 8 threads. Global routing again had no overflow, with setup at -0.999 ns
after repair.

Detailed routing went 22,140, 4,944, 5,138, 1,495, 1,122, 993, 888, 816, 703, 555 and 487 over its
first eleven iterations, against 21,789, 5,375, 5,188, 1,687, 1,505, 1,428, 1,224, 1,089, 1,044, 847 and
734 in run 23, about a third fewer. But the eleventh iteration took 21 minutes, and 397 of the 487
violations at the tenth report still lay inside the SRAM outlines (10 um in), 244 of them on Metal4. The
run was stopped there. Global routing no longer counts on Metal4 over the SRAMs, so either the detailed
router leaves its guides there or the adjustment did not reach every net; the next step is a Metal4
routing obstruction over each SRAM body, which the detailed router must respect, and a look at the
guides of a few of the nets that still cross.

Run 26: placement of the timing changes
---------------------------------------

Three RTL changes followed the paths of runs 23 and 24:

- the configuration lock now lasts until the packet's summary has left, which the loop filter change
  needs and which also closes a window where a ``WRITE_REG`` just after a packet made the design
  differ from the model (commit 1aeba55);
- the loop filter forms its shifted error terms in E7 (commit 363eedf), proved equal by induction
  with ``scripts/equiv_error.sh``;
- the correlator and interpolator dot products stay in carry-save form for one stage (commit
  1068eec), with the one-term trees proved by SAT and both units compared with the old ones over
  2 million random cycles each by ``scripts/equiv_datapath.sh``; the four-term trees are not proved.

Stand-alone, with the slow library and no wires, these took the path from tau to the ``coef_mem``
address from 8.6 to 6.8 ns, the correlator's E4 from 6.9 to 5.3 ns and the interpolator's accumulators
from 8.9 to 6.7 ns. Run 26 is ``make place FLOW_THREADS=4`` in a clean clone of commit 1068eec:

==========================  ==================  ==================
Figure                      Run 21 (6198936)    Run 26 (1068eec)
==========================  ==================  ==================
cells at synthesis          49,418              51,200
setup WNS, placement        -0.269 ns           -0.241 ns
setup TNS, placement        -1.4 ns             -2.8 ns
worst endpoint              ``corr_deriv_q``    ``coef_mem`` address
==========================  ==================  ==================

The correlator and interpolator endpoints left the list of the 20 worst. What remains is the loop:
``e7_proportional`` through the tau adders (about 6.9 ns of cells), and then 1 ns of wire and
buffers from ``u_interp`` to ``coef_mem``, which lies in the south-west corner, and 16 ``tau``
endpoints within -0.21 ns. The outline for this RTL at 53% is 2,594.40 x 1,440.18 um.

What was not run
----------------

The ECO stage (``make eco``) has not run on a routed database that passes routing; its steps up to
the reroute were tried on run 24's database, where the repair took the extracted setup from -1.794 to
-0.257 ns and hold from -0.222 to +0.028 ns with 491 cells changed, but the 2,409 rerouted nets were
not routed, so those figures are without their wires. The trunk and clock checks on run 24 judge
unfinished wiring. Runs 25 and 26 had no sign-off run, and run 26 was not routed.
