Runs 77 to 79: make signoff at 19ca0fc, the ECO's slack figure, and a stricter antenna reading
==============================================================================================

Run 77: make signoff at 19ca0fc from a clean clone
--------------------------------------------------

Run 77 is ``make signoff FLOW_THREADS=8`` in a clean clone of commit 19ca0fc, whose ``views/`` hold
run 71's views. It ran synthesis, placement, the clock tree, global and detailed routing, four ECO
rounds, the GDS, the sign-off's extraction, ``make handoff``, the whole ``signoff run -j 8`` and the
project's own checks, in 12,093 s (3 h 22 min), alone on the machine but for the analyses of runs 78
and 79. Global routing took 25.3 minutes and detailed routing 38.5.

The whole sign-off ended in **SIGNOFF PASS**: 31 checks pass, among them ``lock`` (the locked limits,
compared from the clone's place), ``rebuilt`` (8 of 8 views equal to the committed ones) and
``record`` (21 of 21 figures within their tolerance of ``runs/signoff.csv``); frozen, levels and
faults have nothing to judge. ``make signoff`` itself ends with status 2, since one of the project's
own checks, ``check_trunk.py``, fails as listed in the README.

Run 77 repeats run 71 exactly:

- Every database that the flow printed a digest of, from synthesis to the clock tree, and the routed
  database, are byte for byte run 71's. The global-route database differs in its bytes, but global
  routing ended at the same figures (setup -1.503 ns and TNS -62.4 ns in the stage's own report, 412
  hold buffers), and detailed routing then wrote run 71's routed database byte for byte.
- The four ECO rounds printed run 71's lines exactly: round 1 changed 1,327 cells, round 2 changed
  214, rounds 3 and 4 had nothing to do.
- The final database, DEF and netlist are byte for byte run 71's. The GDS differs only in the dates
  that it carries: ``strmcmp`` finds no difference between the two layouts. The three SPEF files
  differ only in their ``*DATE`` line, and the two netlists and the eight views are byte for byte the
  committed ones.
- Every sign-off figure of run 77 equals that of run 71's record run 73, except the RTL simulation's
  run time (3.05 s against 4.46 s). ``signoff run --record -j 12`` on run 77's results in the same
  clone (15 min) ended in SIGNOFF PASS (30 checks; record is what it writes) and left
  ``runs/signoff.csv`` byte for byte as committed.

=======================================  ===========================================================
Figure (run 77, sign-off extraction)     Result
=======================================  ===========================================================
Setup, slow corner                       +0.031718 ns (``func`` and ``mbist``); ``shift`` +0.902 ns
Hold, fast corner                        +0.077845 ns
Clock pin slew, typical corner           124.05 ps (limit 150)
Port skew                                0.391 ns over all modes (``shift``, limit 1.2)
Clock latency and skew (sign-off)        2.029 ns and 0.565 ns
Routing, DRC, antenna, LVS               clean (0 router violations, 0 DRC markers)
Power and IR drop, workload              87.60 mW; 0.42% (5.053 mV)
Utilization, die                         53.88%; 3.804 mm2, aspect 1.796
=======================================  ===========================================================

The project's own checks on run 77, from the same ``make signoff``:

- ``scripts/scan_flush.py``: pass, 8 chains, 6,165 flops, 64 bits through each.
- ``scripts/reset_sim.py``: pass, 7 control outputs known in every one of 200 cycles after reset.
- ``scripts/check_clock.py``: pass at the slow corner, insertion 2.420 ns and skew 0.565 ns over
  6,187 sinks; at the fast corner (reported, not judged) 1.125 ns and 0.314 ns.
- ``scripts/check_trunk.py``: fail, 63 trunk nets run 3,563 um off Metal4 and Metal5 beyond pin
  access, the longest piece 615.8 um of ``clknet_5_12_0_u_capture/u_din_south/register_clk`` on
  Metal3: run 71's figures, since the database is the same.
- ``scripts/check_current.py``: pass, every strap and via of both supplies within 60% of its limit
  at 1.25 times the workload's power.
- ``scripts/check_outline.py``: pass, die 3.804 mm2, aspect 1.796, utilization 53.88%.

``scripts/trunk_offlayer.py`` now also splits the off-layer wire by where its middle lies. On run 71's
final database (the same as run 77's) 222 um lie over an SRAM (the 221.8 um TopMetal1 piece of
``clknet_1_0_0_clk``) and 3,341 um elsewhere, in the row gaps and over the logic. Metal4's blockage
over the SRAMs is therefore not what sends most of the trunk off its layers.

Run 78: the ECO's worst-slack figure after the clock edits, cross-checked
-------------------------------------------------------------------------

Round 1 of run 71's ECO printed a worst setup slack of -2.823 ns (slow corner) right after the clock
window edits, while the worst path of that database was -0.434 ns. Run 78 repeats that round on run
71's routed database before the ECO (``5_3_fillcell.odb``, the round's input) in a scratch clone of
19ca0fc, with the diagnostic ``27_eco_lag.patch`` in ``flow/eco.tcl``: at two points it prints each
corner's worst slack as the ECO reads it (``sta::worst_slack_scene``), then makes the timer drop every
arrival (``sta::arrivals_invalid``) and prints it again. The round stops before the hold decision.
It took 204 s on three threads, and the round's own lines came out as in run 71.

==============================  ===============================  ================================
Point of round 1                As the ECO reads it              After every arrival is dropped
                                (slow / fast / typ)              (slow / fast / typ)
==============================  ===============================  ================================
After the clock window edits    setup -2.823 / -1.184 / -1.779   setup -0.434 / +2.457 / +1.692
                                hold +0.033 / +0.003 / +0.031    hold +0.033 / +0.003 / +0.031
Before the hold decision        setup -0.311 / +2.457 / +1.692   setup -0.311 / +2.457 / +1.692
                                hold +0.033 / +0.003 / +0.031    hold +0.033 / +0.003 / +0.031
==============================  ===============================  ================================

The worst path that ``find_timing_paths`` gives after the clock edits is -0.434 ns at
``u_error/e7_integral[2]``, so the -2.823 ns is a stale figure of the incremental timer and not a
path; the setup decision reads the figure from before the edits. The hold figures read the same with
and without the arrivals dropped, at both points, so round 1's hold decision read a true figure. The
diagnostic's line for the worst hold path took the first path group only and is not used. One round
was checked: nothing in the flow checks the figure at the hold decision, and the flow is unchanged.

Run 79: antenna ratios under a stricter reading of the kit's deck
-----------------------------------------------------------------

The kit's antenna deck exempts a gate whose net reaches a diffusion through any layer, so a gate that
reaches its driver only through a higher metal is not judged at the lower ones; the sign-off's antenna
check passes this layout (runs 73 and 77). ``scripts/antenna_strict.py`` derives at run time a copy
of the deck in which a diffusion protects a gate only at the layers where it already joins it, runs it
with KLayout and names the instance that holds each gate over the limit. Run 79 ran it on run 71's
``6_final.gds`` with four threads, in about 16 minutes and 4.4 GB. Its first start stopped after
KLayout, in the step that names the instances (the script let its technology object go too early);
with that fixed, ``--reuse`` read the same report again:

==========  ========================================================  ===========================================
Strict      Gate (instance, or 10 um square in an SRAM)               OpenROAD's cumulative ratio at Metal4 on
ratio                                                                 the same pin (``check_antennas -verbose``)
==========  ========================================================  ===========================================
271.5       ``place27383/A`` (``sg13g2_buf_1``), net ``net31457``     194.92 (limit 200)
215.4       ``capture_bank4/u_macro``, square at (1280, 550) um       not read (gate inside the SRAM)
214.7       ``place27372/A`` (``sg13g2_buf_4``), net ``net31390``     168.01
209.3       ``capture_bank4/u_macro``, square at (1280, 530) um       not read (gate inside the SRAM)
208.9       ``place27390/A`` (``sg13g2_buf_4``), net ``net31454``     191.58
204.4       ``capture_bank4/u_macro``, square at (1560, 550) um       not read (gate inside the SRAM)
202.9       ``capture_bank4/u_macro``, square at (1430, 550) um       not read (gate inside the SRAM)
200.3       ``u_capture/u_din_north/value[84]``, D (``net28010``)     199.40
==========  ========================================================  ===========================================

Eight gates lie over the deck's ratio of 200, all but one at 215.4 or less. The three buffers sit on
BIST address nets that run into capture-bank SRAM pins (``net31457`` joins
``capture_bank5/u_macro/A_BIST_ADDR[2]``, ``net31390`` and ``net31454`` the ``A_BIST_ADDR[3]`` and
``A_BIST_ADDR[1]`` pins of ``capture_bank2`` and ``capture_bank4``), and four more gates lie inside
``capture_bank4``. On those islands the strict reading counts the SRAM's own gates and wiring from
its layout, while OpenROAD counts the antenna values of the SRAM's LEF, and the two differ by up to
a factor of 1.4. The flip-flop's input, with no SRAM on its net, reads about the same in both (of
its input nets only D reaches Metal4). None of the four standard-cell nets carries a diode: the ECO's
last antenna repair runs without a ratio margin, and OpenROAD reads each of them under 200.

The figures hold for run 77 as well, whose layout is run 71's. ``place27383/A`` at 271.5 is more than
10% over the limit, where the other seven stay within 10% (215.4 at most). It is listed in the README;
the flow is unchanged.
The script fails on a missing kit deck, GDS or database, on a deck that the derivation no longer fits,
on a KLayout failure or missing report, and on a report value that it cannot read (shown on a copy of
run 79's report with one ratio replaced by text).
