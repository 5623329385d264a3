Run 19: the first run of make signoff from a clean clone
========================================================

Run 19 is ``make signoff FLOW_THREADS=10`` in a fresh clone of commit 602151b (RTL of e5e2b6c), with
every change of runs 16 to 18 and the scheduler's catch-up fix. It synthesized, placed, built the tree,
routed globally with no overflow and routed in detail to no violation. The antenna repair that follows
detailed routing found new violations in every round, and the fifth round was stopped once the RTL
changed (run 21), so this run has no GDS and no sign-off report. The figures below are the flow's own,
with placement or global-route parasitics.

Stages
------

=====================  ==========  ============================================================
Stage                  Time        Result
=====================  ==========  ============================================================
synthesis              2 min       49,027 cells, 5,355 of them ABC buffers that are removed
floorplan              1 min       core 2,575.68 x 1,428.84 um, die 3.741 mm2, 53.0% planned
placement              11 min      setup -0.410 ns, TNS -2.7 ns (ideal clocks)
clock tree             6 min       setup -0.619 ns, TNS -12.7 ns, hold -0.023 ns after repair
global routing         28 min      no overflow; setup -1.547 ns, TNS -79.9 ns after repair
detailed routing       45 min      0 violations after 35 iterations
antenna repair rounds  over 40 min 49 antenna violations, then reroutes to 0 and to about 10
=====================  ==========  ============================================================

The clock tree, from ``report_clock_latency`` at each corner with the 5% derates::

    slow  2.030 to 2.674 ns (0.643 ns)
    fast  1.026 to 1.441 ns (0.416 ns)

Without the derates, which the project's clock check takes away, run 16's tree of the same settings
spread 0.52 ns. The trunk rule was given to 683 of the 1,993 clock nets.

Detailed routing went from 21,769 violations after the first pass to 4,447, 4,032, 558 and then slowly
down (98 at iteration 10, 24 at 20, 1 at 28) to none at iteration 35. ``check_antennas`` then found 49
violations. Each of ORFS's up to five rounds of antenna repair adds diodes and reroutes, and each
reroute reached no violation but left new antenna violations behind: 49, then 4, 1 and 2. The four
rounds took about 65 minutes. Global routing had already repaired 261 antenna violations with
266 jumpers and 113 diodes, so the next run should repair with a ratio margin at global routing and
leave fewer for these rounds.

Timing
------

The worst path after global routing is in the scheduler, from ``u_input/sample_valid`` through the
decision to ``u_interp/u_scheduler/distance[13]`` (-1.547 ns). At placement it was -0.410 ns on
``distance[12]``, about 30 cells. The scheduler's catch-up fix did not add it: synthesized alone, the
module's worst path was about 51 gate levels before and after that fix. The loop filter, which was the
worst path of runs 16 and 17, is at -0.124 ns at placement. Repair at global routing worked on the worse
half of the 199 failing endpoints and stopped at -79.9 ns of TNS; hold was repaired there with 191 delay
cells, to +0.05 ns.

The scheduler's decision path is the RTL change that this run called for. Commit 6198936 keeps the
distance saturated at three bits and forms the next one for both outcomes of the queue refill; an
induction proof matched all 897 signals of the old and new scheduler. Run 21, ``make place`` on a clone
with only that change, gives the path +1.89 ns of slack and the block -0.269 ns (TNS -1.4 ns), with the
correlator's dot products and the scheduler's sequence walk nearest. Run 21 was not routed.

Own checks on this run's netlist
--------------------------------

The scan and reset checks ran on a netlist written from the global-route database
(``write_verilog``), since there is no final netlist yet::

    scan_flush.py: PASS 8 chains, 5953 flops, 64 bits through each, 32 s
    reset_sim.py: PASS 7 control outputs known in every one of 200 cycles after reset, 2 run(s), 14 s

The chains hold 743 to 745 flops.

What was not run
----------------

No GDS, no whole sign-off run, no fill, and none of the layout checks (clock, trunk, current density,
outline) on a final database. The ECO stage for the last violations does not exist yet.
