Runs 43 and 44: the ECO to its end, and a tighter tree
======================================================

Run 43 is ``make signoff FLOW_THREADS=10`` in a clean clone of commit bc7fcaa: the read-back select
with every select flop resetting to 0, and the ECO stage routing the whole block globally after its
repair. Run 44 is the clock tree and global routing of the same commit from run 43's placement, with
four threads and a balance goal of 0.20 ns in 12 passes in place of 0.45 ns in 8
(``tsa_balance_clock`` in ``flow/post_cts.tcl``), not committed.

Run 43
------

Synthesis gave 51,364 cells. Placement ended at -0.081 ns. The tree's sinks arrived from 1.943 to
2.442 ns at the slow corner after five delay buffers, and its repair ended at -0.355 ns of setup and
+0.049 ns of hold. Global routing had no overflow; its repair took the worst setup from -1.412 ns (457
endpoints) to -0.810 ns on ``u_error/e8_x[11]`` (TNS -72.0 ns, 223 endpoints) with 485 buffers from
repair_design and 556 hold buffers, in 449 s. Detailed routing was clean after eight iterations and two
antenna rounds (79 violations, then 8, each mended by diodes), in 65 minutes.

The ECO stage ran to its end, for the first time since the RTL fix:

=============================================  ====================  ====================
ECO, sign-off extraction                       before                after the reroute
=============================================  ====================  ====================
setup, slow                                    -0.521 ns, 15         -0.750 ns
                                               endpoints, TNS -1.5
                                               ns, ``e7_integral``
hold, slow                                     met                   +0.069 ns
hold, fast                                     -0.039 ns             -0.007 ns
hold, typical                                  not read              +0.058 ns
slew and load                                  1 miss                not read
=============================================  ====================  ====================

It added one buffer ahead of far clock sinks, 16 buffers on 25 nets for slew and load, 17 resized
cells and 66 pin swaps for setup (estimated to -0.248 ns before the reroute) and 513 hold buffers on
552 endpoints, 1,250 cells changed in all. The whole global route that follows took about 50 minutes,
most of it on one thread, and dropped the trunk rule on ``clknet_1_0_0_clk`` and
``clknet_5_0_0_clk_regs`` (GRT-0273). The reroute was clean with no antenna violation. Setup came out
0.23 ns worse than before the ECO and 0.50 ns worse than the repair's own estimate: the whole reroute
gives every net new wires, and on these paths the new wires cost more than the sizing gained.

The GDS, the sign-off's extraction, the hand-off views (375 s) and the whole sign-off run followed, and
then the project's own checks, of which the log shows ``check_clock.py`` and ``check_trunk.py``
failing. The sign-off reports themselves were on the build machine, which was replaced before they
were read, so run 43 gives no sign-off figure beyond those above. Run 45 repeats the flow.

The pictures ``place_layout.png`` and ``congestion.png`` are of run 43's placed and globally routed
databases (``make place-image``, ``make grt-image``).

Where the setup misses come from
--------------------------------

On run 43's routed database before the ECO, timed with the sign-off extraction at the slow corner:

- The failing paths at global routing have their capturing clock 0.20 to 0.58 ns (0.34 ns on average)
  ahead of the launching one. About 0.22 ns of that is the constraints' 5% derate on about 2.4 ns of
  insertion, with a short common path (0.086 ns of pessimism removed).
- The worst paths hold 6.5 to 7 ns of logic in the error unit: three CORDIC iterations from
  ``u_error/e7_x`` to ``e8_x``, and the normalizer select through ``u_reciprocal`` and a one-hot loop
  shift into ``e7_integral``.
- The same registers have slack on the paths that they launch: ``e7_integral`` -0.521 ns in and
  +0.394 ns out (to the ``coef_mem`` address), ``e7_proportional`` -0.015 and +0.178 ns, ``e8_x``
  -0.152 and +3.939 ns, ``e6_y`` -0.090 and +0.844 ns, and none of them misses hold going in by less
  than 0.76 ns. One ``sg13g2_buf_2`` on the clock pin of ``u_error/e7_integral[2]`` took its slack from
  -0.521 to -0.436 ns.

That is useful skew: the clock of such a register can come later by what its outputs spare. The flow
does this now ahead of the repair at global routing (``flow/useful_skew.tcl``), where the global
routes' parasitics read within 0.1 to 0.3 ns of the sign-off extraction, so that the buffers are routed
with everything else and no reroute is needed for them.

Run 44
------

A tighter balance goal gave 178 delay buffers and sinks from 2.242 to 2.442 ns, with 829 nets under the
trunk rule against 659. The tree's repair ended at -0.231 ns and +0.045 ns. Global routing ended at
-0.808 ns on ``e7_integral[2]`` (TNS -64.3 ns, 137 endpoints) with 345 hold buffers, after 1,498 s on
four threads. The worst slack did not move, since the misses come from the logic and the derate, not
from the spread of arrivals, and the goal stays at 0.45 ns.
