Runs 67 to 69: the clock arrival window, make signoff at one commit, and the trunk's layers
===========================================================================================

The clock arrivals of run 64
----------------------------

Run 64 signed off with 0.672 ns between its earliest and latest clock sink (limit 0.6 ns). An analysis
session on its final database with the sign-off's SPEF of all three corners listed every register's
clock arrival at the slow corner with the constraints' 5% late derate, from 1.897 to 2.602 ns. Both
ends came from the ECO's own clock moves, not from the tree.

- The 20 latest sinks (2.44 to 2.60 ns) sat behind useful-skew buffers, and they no longer needed
  them. ``u_interp/u_scheduler/chunk_base`` had two such buffers in series and 0.87 to 1.67 ns of
  setup slack going in. Useful skew at global routing had delayed those registers when they failed
  there, and later repair closed their paths without the buffers.
- The earliest sink was ``u_config/arm`` behind an early-launch buffer, at 1.897 ns with 1.00 ns of
  setup slack coming out, so it no longer needed its early clock either.
- Next came the configuration lanes (``u_config/gen_lane[*]``) at 1.917 to 1.930 ns behind their
  clock gates, with 0.6 to 2.9 ns of setup slack on their outputs.
- Without the ECO's moves, run 58's routed tree spread over 0.607 ns here (1.921 to 2.528 ns), and
  the tree's own latest sink, ``u_config/u_argument/value[70]``, sits behind a far-sink buffer.

Changes (commit a47e673)
------------------------

- ``flow/clock_window.tcl`` brings every clock sink into a window below the latest sink that no
  useful-skew buffer delays. It takes out a useful-skew buffer whose registers lie above that sink
  and keep 0.1 ns of setup on their inputs without it. It also puts a ``sg13g2_buf_2`` ahead of each
  leaf net's registers that lie more than the window below the top, where their outputs keep 0.1 ns
  of setup once they are clocked about 0.12 ns later. The window is 0.58 ns with the derate, which
  is about 0.55 ns at the check.
- Early launch stops 0.05 ns above the window's floor, and useful skew stops 0.1 ns below its top.
- A round that ends with every miss closed and a spread within 0.02 ns of the window leaves the
  database as it is.
- The antenna diodes now come out before the far-sink clock buffers and before the extraction is
  read. Run 65's far-sink step had buffered diodes on clock nets.
- A buffer or inverter that the extraction shows over its load limit is sized up.
  ``repair_design`` sizes by the flow's estimate and left run 65's ``place28043`` and
  ``place28057`` (``sg13g2_buf_2``, limit 600 fF) at 640 fF through a whole round.
- ``make signoff`` runs four ECO rounds. Each round that finds nothing to do exits after reading
  the extraction.

A first session on run 58's routed database, stopped before the reroute, placed 27 window buffers on
configuration lane and packer summary leaves (150 registers). The spread went from 0.607 to 0.580 ns
in the estimate. In the same session, ``report_worst_slack`` read -2.808 ns right after those edits,
while ``report_checks`` listed -0.434 ns as the worst path. The worst-slack figure lags behind edits
made on a block with read parasitics; the pin slacks that the clock moves read are not affected. This
is the -22.754 ns of run 65's round 1 (``24_eco_buffers.rst``).

Run 67: make signoff's stages and rounds at a47e673
---------------------------------------------------

Run 67 is ``make signoff``'s stages in a clean clone (synthesis to detailed routing with
``FLOW_THREADS=8``, started at 2735cd8), followed by the ECO rounds, GDS, views and sign-off at
a47e673. The commits between them changed only the ECO's files and the Makefile's round count, which
the stages do not read. The stages took 5 minutes to placement, 2 for the clock tree, 22 for global
routing and 33 for detailed routing. Their routed database is byte for byte the one that run 58 wrote,
so the stages repeat exactly from committed files.

==========================================  ==============  ==============  ====================
Round                                       1               2               3 and 4
==========================================  ==============  ==============  ====================
Diodes taken out                            215             171             none (nothing to do)
Buffers at SRAM outputs                     20              8
Clock window buffers (registers)            27 (150)        5 (20)
Early-launch buffers                        0               0
Useful-skew buffers                         4               2
Cells sized up                              7               1
Buffers beside weak drivers                 9               0
Hold buffers                                527             42
Cells changed, added or removed             1,327           128
Antenna repairs after the reroute           2 (171 diodes)  4 (147 diodes)
Setup after the reroute (slow)              -0.015 ns       +0.044 ns       +0.044 ns
Hold after the reroute (fast)               +0.065 ns       +0.074 ns       +0.074 ns
Clock spread after the reroute (derated)    0.583 ns        0.576 ns        0.576 ns
Slew and load misses after                  0               0               0
==========================================  ==============  ==============  ====================

Early launch moved no register, since every candidate would have left the window or had no room on
its inputs. In run 65 it had moved ten groups. Against run 65's rounds (-0.096, +0.047 and +0.018 ns),
setup was better after round 1 and ended 26 ps higher, with no load miss. Rounds 3 and 4 found no miss
and exited.

After the rounds came the GDS, the views (``make handoff`` with the sign-off's parasitics, copied in
with ``make handoff-update``) and ``signoff run --record -j 12`` at a47e673. It ended in **SIGNOFF
FAIL**: 28 checks pass and one fails. The failing check is clocks, since three register clock pins
reach up to 155.35 ps of slew at the typical corner (limit 150), the worst being
``u_config/gen_lane[3].gen_present.u_lane/value[15]``. These registers sit behind window buffers,
which were ``sg13g2_buf_2`` cells driving up to eight registers each. The ECO's own clock pin slew
step leaves nets behind window buffers alone, as it does behind useful-skew buffers, so it did not
see them.

=======================================  ===========================================================
Figure (run 67, sign-off extraction)     Result
=======================================  ===========================================================
Setup, slow corner                       +0.044 ns, ``u_error/normalizer_select[23]`` to
                                         ``u_error/e7_proportional[7]``
Hold, fast corner                        +0.074 ns, ``u_tap/state[8]`` to ``u_tap/state[3]``
Slew, load and fanout                    no miss; worst load 58.14 fF at
                                         ``capture_bank4/u_macro/A_DOUT[16]`` (limit 64)
Clock pin slew, typical corner           155.35 ps, three pins over 150 ps (fails)
Port skew                                0.374 ns (limit 0.5)
Antenna, routing, DRC, LVS               clean
IR drop, workload power                  0.42% at 87.57 mW
Utilization                              53.87%
=======================================  ===========================================================

The project's own checks on this run gave these results. The scan flush (8 chains, 6,165 flops), the
reset simulation, current density and outline pass. ``check_clock.py`` passes at the slow corner with
insertion 2.403 ns and skew 0.548 ns (run 64: 2.478 and 0.672 ns). ``check_trunk.py`` fails, since 67
trunk nets run 3,123 um off Metal4 and Metal5. ``make check-model`` passes on run 67's views, with
every port within 20 ps of the flat block.

Run 69: one more round with stronger window buffers
---------------------------------------------------

The ECO now uses ``sg13g2_buf_4`` for window buffers and sizes up the ``sg13g2_buf_2`` cells that
earlier rounds placed (ba6b10f). Run 69 is one ECO round at ba6b10f on run 67's final routed database
(``FLOW_THREADS=12``), followed by the GDS, the views and ``signoff run --record -j 14`` at fe495d6,
which changed only documents, views and ``signoff/pending`` after ba6b10f.

The round found setup, hold, slew and load met and the spread within its window. It sized the 32
window buffers, added one more and three buffers at SRAM outputs, and repaired hold with 17 buffers.
It skipped the setup moves at +0.044 ns. It changed 81 cells, took out 147 diodes, and its antenna
repair put back 119 and then 3. After the reroute the ECO's extraction read setup +0.001 ns (slow),
hold +0.082 ns (fast), and no slew or load miss. The reroute took 43 ps from the worst path, which the
round had not touched.

The whole sign-off ended in **SIGNOFF PASS**: 29 checks pass, and lock (no lock beside the clone),
frozen, levels, faults and record have nothing to judge.

=======================================  ===========================================================
Figure (run 69, sign-off extraction)     Result
=======================================  ===========================================================
Setup, slow corner                       +0.0007 ns, ``u_error/normalizer_select[17]`` to
                                         ``u_error/e7_proportional[7]``
Hold, fast corner                        +0.073 ns, ``s_axis_tdata[108]`` to
                                         ``u_input/config_data[108]``
Slew, load and fanout                    no miss; worst load 63.78 fF at
                                         ``capture_bank6/u_macro/A_DOUT[33]`` (limit 64)
Clock pin slew, typical corner           133.51 ps (limit 150)
Port skew                                0.392 ns (limit 0.5)
Antenna, routing, DRC, LVS               clean
IR drop, workload power                  0.42% at 87.58 mW
Utilization                              53.88%
=======================================  ===========================================================

The project's own checks on run 69 gave these results. The scan flush (8 chains, 6,165 flops), the
reset simulation, current density and outline pass. ``check_clock.py`` passes at the slow corner with
insertion 2.418 ns and skew 0.565 ns. ``check_trunk.py`` fails, since 60 trunk nets run 3,417 um off
Metal4 and Metal5, the longest piece 613.0 um on Metal3. Setup is met by 0.7 ps and the worst load
lies 0.22 fF under its limit, so neither margin would survive another reroute for certain.

Run 69 is not ``make signoff`` at one commit. Its first two rounds ran at a47e673 (run 67) and its
third at ba6b10f. ``make signoff`` at ba6b10f would place ``sg13g2_buf_4`` window buffers from round 1
on, which no run has done.

Run 68: the trunk's layers at global and detailed routing
---------------------------------------------------------

Run 58's routed trunk (the same database as run 67's before the ECO) ran 3,004 um of 58 nets off
Metal4 and Metal5, beyond pin access. Of that, 2,465 um was on Metal3, with a longest piece of 615.8 um
on ``clknet_5_12_0_u_capture/u_din_south/register_clk``. The layer range does reach these nets. They
carry sigType CLOCK, and their loads are buffers and clock gates, whose clock pins the timer does not
count as register clocks, so the global router treats them as non-leaf clock nets. The cause is in its
layer assignment, as read in OpenROAD's source (``assignEdge`` and ``fixEdgeAssignment`` in
``src/grt/src/fastroute/src/utility.cpp``; the stored version may differ from the installed
26Q2 binary). An edge that finds no free track on Metal4 or Metal5 moves to the nearest layer with
room, and the net's layer range then widens for the rest of it and for the maze reroute.

Under the trunk rule each edge takes two tracks, and ``flow/fastroute.tcl`` holds back 15% of Metal4
and Metal5. In run 58's guides the trunk alone filled 12 to 18 of the 15 Metal4 tracks of a gcell over
the packer. A plain ``global_route`` on the clock tree database put only one trunk net off its layers.
The rest went off in the stage's later incremental routes, where a trunk net whose cell the legalizer
had moved was routed alone after the signals held Metal4 and Metal5.

Run 68 is run 67's clock tree database through global and detailed routing with the change in
``25_trunk_layers.patch`` (``FLOW_THREADS=6``). The patch takes the Metal4 and Metal5 reserve to zero
and holds the clock tree cells FIRM from global routing until the antenna repair.

==========================================  ========================  ========================
Figure                                      Run 67 (as run 58)        Run 68 (patch)
==========================================  ========================  ========================
Global routing stage                        22 min                    12 min
Setup after the stage's repair (estimate)   -0.739 ns                 -0.986 ns
Hold buffers in the stage                   412                       839
Detailed routing, violations at the end     33 min (8 threads), 0     49 min (6 threads), 0
Trunk nets off Metal4 and Metal5            58                        76
Trunk wire off Metal4 and Metal5            3,004 um                  1,149 um
Longest piece off Metal4 and Metal5         615.8 um (Metal3)         83.0 um (Metal3)
==========================================  ========================  ========================

The trunk figures come from ``scripts/check_trunk.py`` on each routed database before the ECO.
What is left in run 68 is short detours of the detailed router, on nets whose guides lie on Metal4 and
Metal5. Global routing's setup estimate was 0.247 ns worse, with twice the hold buffers, so the patch
was not taken into the flow. It was not run through the ECO or the sign-off.
