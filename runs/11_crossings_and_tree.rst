Runs 16 to 18: row crossings, the clock tree and the loop filter
================================================================

These runs took up the misses of runs 13 and 14 one cause at a time. Each change was judged at
placement, after the tree or at global routing, in work folders of their own, and all of them went
into the final run (run 19).

Nets that cross a row of SRAMs
------------------------------

In run 14 the worst nets at global routing were 2.6 to 4.0 mm long between pins 150 to 210 um apart.
The route of ``u_capture/_0377_`` ran from the channel north of ``capture_bank2`` west to x = 878 um,
round the end of the macro rows, and back. The SRAMs block Metal1 to Metal4 and Metal5 runs east to
west, so north to south a row can be crossed only on TopMetal1 or in the 40 um gap between its two
macros. Counting nets with pins on both sides of a row gave:

=============================  ===============
Row                            Crossing nets
=============================  ===============
``capture_bank2`` and ``3``    293
``capture_bank4`` and ``5``    513
``capture_bank6`` and ``7``    173
=============================  ===============

Over a row, TopMetal1 gave two tracks per 7.2 um cell after the router's 15% reserve, about 330 less the
straps, and the gap about 95 on Metal2 and Metal4. The gap is now 140 um (about 250 tracks more), and
TopMetal1 keeps all its tracks. Note that ORFS sources ``FASTROUTE_TCL`` in the floorplan step only, and
the database carries its settings from there.

Clock tree
----------

The builder took a buffer every 100 um (``CTS_BUF_DISTANCE``) and clustered the 95 macro sinks, 11 SRAM
clock pins and 84 clock gates, four at a time with a diameter of up to 1,569 um. Trials on the placed
database of run 14, without repair, with the late derate:

==========================================  ===============  ===============  ==========
Builder settings                            latest (slow)    spread (slow)    delay cells
==========================================  ===============  ===============  ==========
100 um, macro clusters unbounded (run 14)   3.45 ns          0.85 ns          164
100 um, macro clusters of 4 within 100 um   3.41 ns          0.80 ns          143
250 um, macro clusters of 4 within 100 um   2.52 ns          0.61 ns          87
250 um, as above, ``-balance_levels``       2.52 ns          0.61 ns          87
400 um, macro clusters of 4 within 100 um   2.60 ns          0.86 ns          90
250 um, clusters of 8 within 200 um         2.54 ns          0.70 ns          110
==========================================  ===============  ===============  ==========

250 um with clusters of four within 100 um was kept. On run 16's floorplan, ``-sink_clustering_levels
2``, ``-obstruction_aware`` and 200 um gave the same tree or a worse one. With placement parasitics and
no derate the sinks of run 16 arrive between 2.040 ns (``u_error/cev_sum[7]``) and 2.560 ns
(``u_capture/u_din_south/value[15]``), 0.52 ns apart. ``report_clock_latency`` with the 5% derates
reads 1.94 to 2.69 ns.

Repair buffer chains
--------------------

After the tree of run 16, setup repair stopped at -0.65 ns on ``coef_mem/u_macro/A_ADDR[0]``. The path
held 24 ``sg13g2_buf_1`` in series, ``u_error/rebuffer30817`` to ``rebuffer30839``, 2.7 ns in all, which
the setup repair at placement had put on a side branch of the loop filter::

     1    0.006    0.051    0.118    6.922 ^ u_error/rebuffer30831/X (sg13g2_buf_1)
     1    0.007    0.057    0.124    7.046 ^ u_error/rebuffer30830/X (sg13g2_buf_1)
     1    0.007    0.059    0.128    7.174 ^ u_error/rebuffer30829/X (sg13g2_buf_1)

Removing the single-load repair buffers and repairing again brought the placed slack from -0.431 ns to
-0.209 ns, and the next repair strung a new chain of 22. Repair now leaves out the rebuffer move
(``SETUP_MOVE_SEQUENCE = unbuffer,sizeup,swap,clone,split``), and ``repair_design`` still buffers long
wires and heavy loads. Placed slack was -0.280 ns without the chains. The platform's
``MATCH_CELL_FOOTPRINT = 1`` was also lifted; after the tree it made no difference here (-0.522 ns with
either setting, 379 and 384 cells resized).

Global routing
--------------

Run 16's tree was routed three ways:

=====================================================  ============  ======================================
Clock nets                                             Route time    Result
=====================================================  ============  ======================================
on every layer                                         51 s          153 cells over capacity by one track
above the leaf buffers on Metal4 and Metal5            222 s         converged in 15 rounds
the same, without repair (run 16d)                     230 s         51 cells over capacity by one track
=====================================================  ============  ======================================

Unlike run 13, the trunk now has vertical tracks through the 140 um gaps, so the nets above the leaf
buffers are held to Metal4 and Metal5 (``flow/pre_grt.tcl``), where their double-width rule applies.
With repair, both routed runs stopped in setup repair at -1.28 ns and -1.08 ns after more than 20 minutes
without gain, both on the loop filter (``u_error/tau[9]``, ``coef_mem/u_macro/A_ADDR[2]``). Repair at
global routing now works on the worse half of the failing endpoints (``GRT_TNS_END_PERCENT``).

Run 16d was routed in detail to see the router converge on this floorplan (eight threads, about nine
minutes an iteration): 18,269 violations after the first pass, then 3,272, 2,778 and 426.

The loop filter
---------------

The loop filter (E8) runs from the error and gain registers to ``tau`` and the ``coef_mem`` address.
Its logic took about 7 ns at the slow corner, and the address then crosses 1.3 mm to the macro in the
south-west corner (0.6 ns). ``tau_base`` was shared by three chained adders, and the 18-bit limit was a
magnitude compare after the select. Each candidate sum is now one expression from ``tau``, limited from
its three top bits, and the frequency overflow selects among the limited values. A SAT miter of the old
and new arithmetic found no difference.

The mapping script gained ``&syn2`` ahead of ``&dch -f`` and ``&nf``. On ``tsa_dot`` alone ABC's own
estimate went from 8.17 to 7.37 ns for 11% more area; writing the dot product's rows as words was slower
(7.79 ns). Cell counts are synthesis's, with the ABC buffers that the floorplan removes. ``&nf`` ignores the ``-D`` target, which gave the same netlist at 6,000 and 7,518 ps.

=========================================  ===========  ===========  ==========
Run                                        Cells        Placed WNS   TNS
=========================================  ===========  ===========  ==========
16: gap, tree, no rebuffer move            44,793       -0.280 ns    -3.8 ns
17: as 16, ``&syn2`` in the ABC script     50,172       -0.809 ns    -15.3 ns
18: as 17, loop filter rewritten           47,877       -0.145 ns    -0.8 ns
=========================================  ===========  ===========  ==========

Run 17's worst path is the loop filter at -0.809 ns and run 18's is below 0.15 ns everywhere. These
placed figures are with ideal clocks.

What was not checked
--------------------

The trials were not carried through detailed routing except run 16d, which was stopped once the
trend was clear. The scheduler changed after run 18 (the ``catch_up`` run), so run 19 is the first
layout of the frozen RTL.
