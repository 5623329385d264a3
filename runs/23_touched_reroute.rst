Runs 58 to 61: the ECO's extraction, the touched reroute, and make signoff's flow in a clean clone
==================================================================================================

The extraction rewrites the wires it reads
------------------------------------------

Run 45's fourth ECO round, which took the wires off only the touched nets, stopped when the detailed
router read the kept wires back with 554,412 violations. The ECO session extracted the routed block
before its edits, in the same session, with OpenRCX. On run 52's routed database (``5_route.odb``),
counted by an OpenROAD session that loaded it, extracted it as the ECO does and counted again, the wire
entries of the 61,957 wired nets went from 2,269,211 to 440,258, and the DEF written afterwards was
74 MB against 106 MB: the extraction reorders each wire into one path per branch and drops the
router's min-area patches (``RECT`` entries) and tapers. That is what the router read back.

Commit 42ba3fd moved the ECO's extraction into a session of its own (``flow/eco_extract.tcl``, run by
``make eco`` ahead of ``flow/eco.tcl``), which writes the SPEF of each corner, and the ECO reads that
SPEF. The same commit runs ``repair_design`` with 10% slew and load margins in every round (run 52's
round saw no miss at 64.0 fF, and its sign-off found 64.13 fF on ``capture_bank4/u_macro/A_DOUT[53]``),
and puts each early-launch buffer beside the tree buffer that drives its upper net rather than at its
registers' centroid, where run 52's ``early_buf33204`` stood 370 um from ``clkbuf_3_0_1_clk_regs`` on a
276 fF tree net and took 0.389 ns with its input wire. Run 58 showed that placement to be worse, and
commit 0bf89c7 took it back (below).

Run 59: a touched reroute with the extraction apart
---------------------------------------------------

Run 59 is one ECO round (``make eco FLOW_THREADS=4 ECO_REROUTE=touched``, the flow files of 42ba3fd)
on run 50's database, the same start as run 52. The margins of ``repair_design`` found 4 slew, 1 fanout
and 12 load items within 10% and added 1 buffer; early launch moved 14 ``normalizer_select``
registers onto four buffers beside ``clkbuf_3_0_1_clk_regs`` (estimate -0.183 to +0.018 ns), the hold
repair added 44 buffers, and sizing changed one cell. The wires came off 3,471 nets (the 121 changed
cells' nets, and every SRAM and port net). The detailed router read the kept wires back with 504
violations and none after its sixth pass, against 554,412 in run 45's fourth round.

Timed with the ECO's extraction after the reroute, ``u_error/e7_integral[2]`` ended at +0.032 ns
(run 52: -0.072 ns), but the worst path was ``u_error/e7_proportional[3]`` into ``coef_mem/u_macro``
``A_ADDR[6]`` at -0.085 ns, whose capture clock arrived 0.271 ns earlier than before the round, and
hold at the fast corner was -0.059 ns. The clock nets on the way had lost wire: ``clknet_1_0_0_clk``
952 um to 692 um, and ``delaynet_57_clk``, whose cells the ECO had not changed, lost an 84 um Metal4 and
a 102 um Metal5 segment, leaving its two ends apart (the DEF of the net before and after the round).
The router's repair passes cut into kept wires and did not route them again; no GDS was made.

Run 60 is the same round on run 52's database (stopped after its ECO): early launch moved six more
registers, hold needed 35 buffers, and setup ended at -0.173 ns after the reroute, with the same kind
of cut clock wires.

Run 61: kept wires checked after each pass
------------------------------------------

With ``ECO_REROUTE = touched`` the ECO now records each wired net's wire (its data length and shape
count) before a reroute pass, and after the pass takes the wire off every net whose kept wire changed
and routes again, until a pass changes none (at most eight passes). Run 61 is run 59's round again
with that check. Its first start stopped at a limit of four passes, after 863, 51, 12 and 1 changed
kept wires; the limit is now eight.

The second start (ECO round with ``FLOW_THREADS=6``) repeated the first exactly: the passes changed
863, 51, 12, 1, 1 and 1 kept wires, one net in each pass from the fourth on, and the run was stopped in
its seventh pass. A pass that changes one kept wire while routing the one it had cut does not end, so
the touched reroute is left as an option (``ECO_REROUTE=touched``) and ``all`` stays the flow's
setting. No database of runs 59 to 61 went to the sign-off.

Run 58: make signoff's flow in a clean clone
--------------------------------------------

Run 58 is ``make signoff``'s stages in a clean clone with ``FLOW_THREADS=8``: synthesis, floorplan,
placement, clock tree, global and detailed routing at commit e21135a. Up to commit 0bf89c7 the later
commits changed the ECO's files, the Makefile's ``ECO_ROUNDS``, and in ``flow/clock_leaves.tcl`` (which
the clock tree step also reads) only a skip of nets behind useful-skew and early-launch buffers, none
of which exist before the ECO. Synthesis to placement took 6 minutes, the clock tree 3, global
routing 26 and detailed routing 36. Global routing ended at -0.739 ns on ``u_error/e7_integral[2]``
after its repair (run 45: -0.773 ns); the routed block was at -0.434 ns at the ECO's extraction, with
+0.003 ns of hold at the fast corner and two slew or load items.

The ECO took three starts on that routed database:

- At commit 42ba3fd the first round stopped in ``tsa_early_launch``: the timer's name of a gated leaf
  net lacks the database's escapes (``clknet_0_u_config\/u_status\/register_clk``), so the database
  lookup returned nothing. Commit 8a1727d reads the leaf net from the register's clock pin in the
  database, and counts a register as moved when its leaf driver is an early buffer, since
  ``insert_buffer`` ignores ``-net_name`` for a single load (RSZ-0069).
- At commit 8a1727d the first round ended at -0.572 ns on ``u_error/e7_integral[5]`` (estimate
  -0.259 ns before the reroute) and -0.071 ns of hold at the fast corner. Its launching register
  ``normalizer_select[20]`` hung behind ``early_buf32372``, which stood beside
  ``clkbuf_3_0_1_clk_regs`` as commit 42ba3fd placed it and drove 0.346 pF of new leaf wire: 0.535 ns
  of clock slew at the register, 0.257 ns of wire delay, and 0.656 ns from clock to output. The second
  round then buffered those leaf nets as far sinks, and the registers climbed the tree again; it was
  stopped. Commit 74c846b keeps the clock-leaf steps off nets behind useful-skew and early-launch
  buffers, and commit 0bf89c7 puts the early buffers back at their registers' centroid and makes
  ``ECO_ROUNDS`` 2 (run 45's third round lost 0.067 ns).
- At commit 0bf89c7, two ECO rounds with ``FLOW_THREADS=10`` on the routed database, then the GDS,
  the extraction and views of ``make signoff-checks``, the views copied in, ``signoff run --record``
  and the project's own checks.

The third start's rounds, each timed by the ECO with its extraction:

=========================================  ===================  ===================
Item                                       Round 1              Round 2
=========================================  ===================  ===================
setup, slow, before                        -0.434 ns            -0.350 ns
hold, fast, before                         +0.003 ns            -0.030 ns
slew, load and fanout items, before        2                    1
repair_design within 10% (buffers)         2 slew, 12 fanout,   6 slew, 4 fanout,
                                           11 load (18)         12 load (9)
early launch (registers, buffers)          36, 12               1, 1
setup after early launch and useful skew   -0.259 ns            -0.203 ns
cells changed, added or removed            1,338                318
setup, slow, after                         -0.350 ns            -0.203 ns
hold, fast, after                          -0.030 ns            +0.072 ns
slew, load and fanout items, after         1                    1
time                                       35 min               27 min
=========================================  ===================  ===================

Round 1's early launch moved 24 registers onto five buffers on ``clknet_3_0_1_clk_regs``, 10 E6
registers of the error unit onto five on ``clknet_0_u_error\/e6_clk``, and two more elsewhere; round 2
moved one more onto ``clknet_3_0_1_clk_regs``. At the second start (buffers beside the driver) the
same round had ended at -0.572 ns; at the centroid it ended at -0.350 ns.

``make gds`` streamed round 2's database, ``signoff run --only parasitics`` extracted it, ``make
handoff`` built the views from that extraction (the small ones copied into ``views/`` by ``make
handoff-update``), and ``signoff run --record`` judged it with the pending rows written for run 58. It
ended in SIGNOFF OPEN: 27 checks pass, and slack and electrical are open on their rows.

==========================================  ====================================================
Check                                       Run 58
==========================================  ====================================================
slack                                       setup -0.203 ns in func and mbist at the slow
                                            corner, ``u_error/tau[1]`` to ``coef_mem/u_macro``
                                            ``A_ADDR[6]``, 6 of 13,911 endpoints, TNS -0.319 ns;
                                            hold +0.057 ns (fast, ``s_axis_tdata[113]``);
                                            recovery +1.878 ns and removal met
electrical                                  load 65.81 fF on ``capture_bank4/u_macro/A_DOUT[53]``
                                            (limit 64) at the slow corner; fanout 10 on
                                            ``clkbuf_3_0_1_clk_regs`` and 9 on
                                            ``clkbuf_0_u_error/e6_clk`` (limit 8) at every
                                            corner; no slew miss
clocks                                      pass: clock pin slew 121.15 ps at the typical corner
                                            (limit 150), port skew 0.200 ns in func
rebuilt                                     pass (8 of 8), the views copied in from this run
ir, power                                   pass: drop 0.42% (VSS) and 0.39% (VDD), 87.92 mW
routing, antenna, drc, lvs                  pass
design, size, structure, bench, equiv,      pass
crossings, placement, coverage, grid,
gatesim, macros, exceptions, constrained,
sdc, mutants, goals, corners, parasitics,
rtl
==========================================  ====================================================

The two fanout misses are early launch's: it hangs its new buffers on the upper tree net without
counting that net's loads (``clkbuf_3_0_1_clk_regs`` had 8 loads, four of them early buffers, in run
52; here four tree buffers and six early buffers). The load miss is the same pin as run 52's:
``capture_bank4/dout[53]`` stands 157 um from the macro's pin, and the wire came out at 64.13 fF in run
52 and 65.81 fF here; the round's ``repair_design`` with 10% margins ran before the reroute.

Of the project's own checks on run 58, the scan flush (8 chains, 6,165 flops), the four-state reset,
current density and the outline (53.93%, aspect 1.796, 3.804 mm2) pass. ``check_clock.py`` stops on a
tree net without parasitics, ``clknet_leaf_43_clk_regs``: round 1's early launch moved its eight
registers (an analysis session with the flow's files of 8a1727d on the routed database moved the same
eight), which left its tree buffer without loads, and the extraction writes no such net, so skew and
insertion were not measured. ``check_trunk.py`` fails: 61 of 742 trunk nets run 2,992 um off Metal4
and Metal5, the longest piece 615.8 um of ``clknet_5_12_0_u_capture\/u_din_south\/register_clk`` on
Metal3. ``make check-model`` on run 58's views put every port of the six Liberty views within 20 ps
of the flat block (37 s; the largest difference +16.1 ps, ``s_axis_tuser[1]`` setup at the slow
corner), and ``doc/integration_pins.rst`` was generated again from run 58's database and sign-off.

Run 58's worst path runs from ``u_error/tau[1]`` through the E8 address arithmetic into
``u_error/_13450_``, a ``sg13g2_a22oi_1`` (no larger size in the library) that drives 94.1 fF towards
``u_interp``: 0.887 ns with 0.924 ns of slew. ``u_interp/wire31290`` and the address mux
``u_interp/_3594_`` (``sg13g2_mux2_2``, 139.7 fF, 0.567 ns) follow before ``coef_mem``'s ``A_ADDR[6]``,
where the SRAM's setup is 0.559 ns. The ECO's setup repair only sizes cells (no new nets on setup
paths), so it cannot split that wire.

Run 58 is worse than run 52 (-0.072 ns on one endpoint, one load miss, no fanout miss), which was
reached by five ECO rounds at older commits on run 45's database; ``make signoff`` at commit 0bf89c7
reproduces run 58, not run 52. Left for the next runs: a fanout bound in early launch, taking out a
tree buffer whose loads have all moved, keeping the SRAMs' read registers within reach of their pins
at placement, and the E8 address path into ``coef_mem`` (0.559 ns of SRAM setup after
``u_interp``'s address mux).
