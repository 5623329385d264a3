Runs 85 to 94: buffers for the nets that cross an SRAM row, and the channels' routing capacity
==============================================================================================

Run 81 (``28_rtl_mends.rst``) routed the mended RTL without a violation at -1.847 ns of setup, on the
capture read-back select: ``sg13g2_a22oi_1`` gates, which have no stronger size in the library, drove
0.43 to 0.66 pF across a bank row once routed. Each of these gates combines the two banks on either
side of a row gap, so most of them stand in the channels at the mouths of the gaps, and their nets run
through the gap to the read-back register in the middle band. In the extraction after run 81's first
ECO round, the 279 ``sg13g2_a22oi_1`` nets of ``u_capture`` have a median of 0.27 fF per um of HPWL;
the four worst, all at the gap mouths, have 0.94 to 1.27 (427 to 663 fF).

The runs below are ``make signoff FLOW_THREADS=7``, two at a time, each in a clean clone (the trials
with a local change to one flow file, named in the table). Each was judged at the end of global
routing. The global router writes congestion reports every ten iterations; in every run, run 81
included, these pass through states with thousands of overflowing tracks (one trunk net counted
200 times over a bank) that later iterations clear, so a run is judged on its final report only.

=====  ================================================  =====================================================
Run    Flow                                              Global routing
=====  ================================================  =====================================================
85     552fd38: ``flow/row_buffers.tcl`` puts a          failed (``GRT-0116``) after 28 min: 37 gcells of the
       ``sg13g2_buf_4`` beside every logic gate of       south channel over their horizontal capacity by 1 or
       drive strength 1 or 2 whose net has pins on       2 (capacity 21 to 23), at x = 950 um and on both
       both sides of an SRAM row: 150 nets (110 in       sides of the row gap (x = 1,627 to 1,677 and 1,814
       ``u_capture``)                                    to 1,828 um)
86     85 with flip-flops, buffers and inverters of      stopped in its congestion iterations when run 85
       strength 1 or 2 as well: 529 nets                 failed, with more buffers in the same channels
87     85 with a region adjustment of 0 for Metal5 in    stopped early, on an intermediate report; its
       the three channels between SRAM rows              reports show the channel's capacity unchanged (22)
88     87 with Metal3 at 0.35 in the channels as well    stopped with 87; its reports show the channel's
                                                         capacity lowered to 19
89     72ad18d: 128 of the 150 buffers go 25 um into     failed after 32 min: 28 gcells of the south channel
       the gap of the row that the net crosses first,    over by 1 to 3 (same places), and one trunk net,
       22 stay beside their drivers                      ``clknet_4_2__leaf_u_config/u_argument/register_clk``,
                                                         over ``capture_bank6`` at x = 1,109 um (capacity 2)
90     89 with the 22 buffers beside their drivers       stopped when run 89 failed
       left out
91     6c22c4a: 89 with no Metal5 reserve outside the    passed: no overflow, first call in 157 s (run 81:
       SRAMs (the layer's adjustment 0.15 to 0, the      1,392 s); setup -0.891 ns before the stage's repair
       region's share over the SRAMs 0.3 to 0.4)         (run 81: -2.755 ns), -0.588 ns after it
92     91 with every buffer beside its driver (as in     passed: no overflow, first call in 221 s; setup
       85)                                               -0.967 ns before the repair, -0.617 ns after it;
                                                         stopped in detailed routing, since run 91 goes on
=====  ================================================  =====================================================

What the runs show:

- The row buffers cost nothing before routing: placement ended at -0.069 ns and the clock tree's
  repair at -0.478 ns (TNS -3.439), as in run 81, on ``u_error`` paths.
- The south channel has no spare horizontal capacity. Run 81 itself passed through 37 overflowing
  gcells at its fiftieth iteration and ended with none; any change of the cells near the gap mouths
  tips it over. The overflow sits in the columns where the channel's nets turn into the row gap or
  round the west end of the rows, where they leave the channel's soft blockage.
- A region adjustment only takes capacity away: set to 0 it left Metal5 as the layer's 0.15 had it
  (run 87), and Metal3 at 0.35 took another 0.35 of what the layer's 0.50 left (run 88). The layer's
  own setting is what must change.
- The trunk net of run 89 joins a leaf buffer in the south channel at (1,135, 361) um to a clock
  crossing buffer below the bank row at (1,075, 176) um. Clock nets route on Metal4 and Metal5 only,
  and Metal4 is blocked over every SRAM, so the net must go round the row; in run 89 the router left
  it over the bank instead.

Run 93 is CI (``.ci/run``, which runs ``make ci``) on a clean clone of 6c22c4a with an empty
``HOME``: it passed in 10 min 22 s, with the row buffers in the placed database that its flow checks
and early sign-off read. Run 94 is the same at df66c90, which adds only this record, the run index,
the README and a picture: it passed in 10 min 39 s.

Run 91
------

Run 91 is ``make signoff FLOW_THREADS=7`` in a clean clone of 6c22c4a: the row buffers of 72ad18d
(128 in the row gaps, 22 beside their drivers) and no Metal5 reserve outside the SRAMs. Its global
routing took 14 min 25 s in all, against run 81's 35 min 36 s. After the stage's repair the worst
setup path is ``u_error/e7_proportional[4]`` at -0.588 ns (TNS -27.9 ns), where run 81 had the same
endpoint at -0.630 ns (TNS -28.9 ns). Before that repair, though, run 81 stood at -2.755 ns (TNS
-123.4 ns) and run 91 at -0.891 ns (TNS -47.3 ns).


Detailed routing took 55 min 11 s with seven threads (beside run 92 and a CI run for part of it) and
ended with no violation after its antenna rounds (42, 7 and 2 antenna violations found between them).
At the ECO's extraction the routed block stood at -0.302 ns of setup at the slow corner (run 81:
-1.847 ns, run 71: -0.434 ns) and -0.021 ns of hold at the fast corner, with three slew, load or
fanout violations and clock arrivals spread over 0.824 ns against the window of 0.580 ns.

Timed with OpenSTA on the routed database and the ECO's slow extraction (flow constraints, propagated
clocks), the read-back register's worst setup endpoint is ``u_capture/u_readback_data/value[28]`` at
+1.776 ns, where run 81 missed by 1.847 ns. The six worst endpoints are all in
``u_interp/u_scheduler`` (``remaining[2]`` at -0.302 ns, ``entry[12]`` at -0.174 ns, then
``remaining[8]``, ``entry[1]``, ``remaining[9]`` and ``entry[0]`` between -0.152 and -0.120 ns).

ECO round 1 buffered 23 SRAM outputs near their load limit and 10 weak drivers on setup paths, of
them six in ``u_interp/u_scheduler``, and stood at -0.095 ns before its reroute, with 5,313 cells
changed, added or removed (run 71's first round: 1,327).

The reroute of round 1 ended with three Metal Spacing violations that 20 iterations of the detailed
router did not clear, all on one net, ``capture_bank7/net27446``, against a ``VDD`` strap on
TopMetal1 at (2,338.1 to 2,339.5, 478.4 to 483.4) um, over ``capture_bank5``. The ECO stage stops on
any violation that its reroute leaves and keeps the routed database as it was, so ``make signoff``
streamed the GDS of the routed database before the ECO and ran the checks on it. What they found:

- setup -0.302 ns at the slow corner, ``u_interp/u_scheduler/segment[0]`` to ``remaining[2]``
  (23 of 13,919 endpoints miss, 1.866 ns in all), in ``func`` and ``mbist``;
- hold -0.021 ns at the fast corner, ``u_mbist/bist_background`` to ``chip_seq_bank0``'s
  ``A_BIST_DIN[60]`` (11 endpoints, 0.075 ns in all);
- three pins over their load limit at the slow corner, the worst ``capture_bank1/place27467/X``
  (356.9 fF against 300) and ``chip_seq_bank1/u_macro/A_DOUT[12]`` (67.23 fF against 64);
- clock pin slew 549.09 ps at the typical corner (2 of 6,239 pins over 150 ps) at
  ``u_config/u_argument/value[72]``, a register in the middle band at (1,697.3, 657.7) um whose leaf
  buffer, ``clkbuf_4_15__f_u_config/u_argument/register_clk``, stands in the south channel at
  (1,670.4, 374.2) um, across the row of ``capture_bank4`` and ``capture_bank5``;
- one net, ``u_error/net27161`` (a ``sg13g2_buf_1`` repair buffer driving eight gates within 15 um),
  with no or partial parasitics at every corner, as in run 81, although OpenROAD's
  ``design_is_routed`` finds every net routed. Its wire has an 11 um piece on Metal1. The cause is
  not yet found.

The sign-off ended in SIGNOFF FAIL: 25 checks pass (lock, design, size, structure, bench, equiv,
crossings, antenna, placement, corners, grid, coverage, power, gatesim, macros, constrained,
exceptions, sdc, routing, ir, mutants, lvs, drc, rtl and goals), and parasitics, slack, clocks,
electrical, rebuilt and record fail. bench, gatesim, coverage and mutants pass with the vectors of
the mended RTL (run 81's clone still held the old ones). rebuilt fails because ``make handoff``
stopped on the failed parasitics and wrote no Liberty view (and the committed views are release
1.0's); record fails on setup slack and on the excepted endpoints (12,630 against the recorded
12,612). The sign-off counted 51,542 cells at synthesis. ``make signoff`` took 2 h 46 min in all.

Of the project's own checks on the same layout, the scan flush (8 chains, 6,168 flops), the reset
simulation (7 control outputs known), current density and the outline (3.809 mm2, aspect 1.789,
53.84%) pass. check_clock fails: at the slow corner insertion is 2.720 ns and skew 0.793 ns (limit
0.6), up to ``u_config/u_argument/value[65]``, a register of the same gated clock as the slow leaf
above; the ECO's clock window, which round 1 applied before its reroute, was lost with the round.
check_trunk fails as on release 1.0, with less wire off the layers: 62 trunk nets run 2,462 um off
Metal4 and Metal5 (run 71: 63 nets, 3,563 um), the longest piece 144.0 um on Metal3.

Next steps
----------

- The ECO's reroute: when it leaves a few violations on a few nets, take those nets' wires off and
  route again, rather than dropping the round. Run 91's round 1 had cut the worst setup from -0.302
  to -0.095 ns before its reroute, and its edits were not kept.
- The clock leaves of ``u_config/u_argument``: one buffer stands a row away from its sinks (run 91),
  and one trunk net to a clock crossing buffer runs across ``capture_bank6`` (run 89). The leaves of
  this gated clock need their buffers on the same side of a row as their sinks. The crossing check
  of the clock steps (``flow/clock_leaves.tcl``) passes a net whose L-shaped path runs up a row gap,
  as that of ``value[72]`` does.
- ``u_error/net27161``: why the sign-off's extraction finds it partial in two runs.
- Then ``make signoff`` again, the views of that run, and ``signoff run --record`` with them.

``runs/route_layout_91.png`` is run 91's final layout, drawn as ``make route-image`` draws one
(``flow/layout_image.tcl`` with ``route_image_view.tcl``) from its ``6_final.odb``. The buffers in the
row gaps show as the two clusters in the gap between the two macro columns, north and south.
