Runs 71 to 75: make signoff at one commit, the trunk with its cells held, and release 1.0
=========================================================================================

Run 71: make signoff at feb129b from a clean clone
--------------------------------------------------

Run 71 is ``make signoff FLOW_THREADS=8`` in a clean clone of commit feb129b, on a new machine with an
empty build folder. It ran synthesis, placement, the clock tree, global and detailed routing, four
ECO rounds, the GDS, the sign-off's extraction, ``make handoff``, the whole ``signoff run -j 8`` and
the project's own checks, in 12,869 s (3 h 34 min). Global and detailed routing shared the machine
with run 72 (six threads) and took 28.5 and 41.1 minutes, against 22 and 33 in run 67.

The stages repeat run 67's. Global routing ended at the same estimate (setup -0.739 ns on
``u_error/e7_integral[2]``, TNS -66.9 ns) with the same 412 hold buffers, and ``check_trunk.py`` on
the routed database before the ECO gives run 67's figures exactly (58 nets, 3,004 um, longest piece
615.8 um). The placement and global-route pictures that ``make place-image`` and ``make grt-image``
drew from run 71 are byte for byte run 67's, so ``place_layout.png`` and ``congestion.png`` stand.

The ECO rounds ran with ``sg13g2_buf_4`` window buffers from round 1. The figures are the ECO's own,
on its extraction of the database it read:

==========================================  ================  ================  ====================
Round                                       1                 2                 3 and 4
==========================================  ================  ================  ====================
Setup at the start, slow corner             -0.434 ns         -0.019 ns         +0.032 ns
Hold at the start, fast corner              +0.003 ns         +0.081 ns         +0.087 ns
Slew and load misses at the start           2                 2                 0
Clock arrival spread (window 0.58 ns)       0.607 ns          0.587 ns          0.593 ns
Cells changed, added or removed             1,327             214               none; the database
                                                                                stands as it is
==========================================  ================  ================  ====================

Each round that changed the block took the wires off every signal net and routed it again from its
guides, with no routing violation at the end. Round 1 changed as many cells as run 67's first round.

The whole sign-off of run 71 ended in SIGNOFF FAIL on one check, ``rebuilt``: the committed views in
``views/`` were still run 69's, and 7 of the 8 rebuilt views differ from them (the LEF in the antenna
diode areas of a few pins, the Liberty views by up to a few per cent). The other 29 checks pass, and
lock (no lock beside the clone), frozen, levels and faults have nothing to judge. The record check
passes: every main figure lies within 2% of run 69's ``signoff.csv``.

=======================================  ===========================================================
Figure (run 71, sign-off extraction)     Result
=======================================  ===========================================================
Setup, slow corner                       +0.032 ns, ``u_error/normalizer_select[20]`` to
                                         ``u_error/e7_integral[0]``
Hold, fast corner                        +0.078 ns, ``s_axis_tdata[108]`` to
                                         ``u_input/config_data[108]``
Recovery, every mode                     +0.902 ns (``shift``, slow, from ``rst_n``); +2.427 ns in
                                         ``func``
Slew, load and fanout                    no miss; worst load 61.87 fF at
                                         ``capture_bank6/u_macro/A_DOUT[36]`` (limit 64), worst
                                         slew 0.5805 ns at ``capture_bank4/u_macro/A_DIN[3]``
                                         (limit 0.5952)
Clock pin slew, typical corner           124.05 ps at ``u_interp/g_lane[3].acc_carry_q[4]``
                                         (limit 150)
Port skew                                0.164 ns in ``func`` (limit 0.5), 0.391 ns in ``shift``
                                         (limit 1.2)
Antenna, routing, DRC, LVS               clean
Power and IR drop, workload              87.60 mW; 0.42% (5.05 mV)
Utilization                              53.88%
=======================================  ===========================================================

The project's own checks on run 71, from the same ``make signoff``:

- ``scripts/scan_flush.py``: pass, 8 chains, 6,165 flops, 64 bits through each.
- ``scripts/reset_sim.py``: pass, 7 control outputs known in every one of 200 cycles after reset.
- ``scripts/check_clock.py``: pass at the slow corner, insertion 2.420 ns and skew 0.565 ns over
  6,187 sinks; at the fast corner (reported, not judged) 1.125 ns and 0.314 ns.
- ``scripts/check_trunk.py``: fail, 63 trunk nets run 3,563 um off Metal4 and Metal5 beyond pin
  access, the longest piece 615.8 um of ``clknet_5_12_0_u_capture/u_din_south/register_clk`` on
  Metal3.
- ``scripts/check_current.py``: pass, every strap and via within 60% of its limit at 1.25 times the
  workload's power.
- ``scripts/check_outline.py``: pass, 3.804 mm2, aspect 1.796, utilization 53.88%.

``make check-model`` on run 71's views (``HANDOFF_JOBS=4``) put every port of the six Liberty views
within 20 ps of the flat block. The views, ``integration_pins.rst`` and ``route_layout.png`` that the
repository held at v1.0 are run 71's.

Run 72: the trunk with its cells held in place, without the Metal4 and Metal5 change
------------------------------------------------------------------------------------

Run 68's patch (``25_trunk_layers.patch``) made two changes at once and lost 0.25 ns of setup at
global routing. Run 72 takes only one of them: the clock tree cells are FIRM from global routing until
the antenna repair, and the Metal4 and Metal5 reserve stays at 15%. It is run 71's clock tree
database through global and detailed routing at feb129b with that change (``FLOW_THREADS=6``), and was
stopped before the ECO.

==========================================  ========================  ========================
Figure                                      Run 71                    Run 72 (cells held)
==========================================  ========================  ========================
Global routing stage                        28.5 min (8 threads)      29.8 min (6 threads)
Setup after the stage's repair (estimate)   -0.739 ns, TNS -66.9 ns   -0.739 ns, TNS -67.4 ns
Hold buffers in the stage                   412                       414
Detailed routing, violations at the end     41.1 min (8 threads), 0   52.6 min (6 threads), 0
Trunk nets off Metal4 and Metal5            58                        62
Trunk wire off Metal4 and Metal5            3,004 um                  2,005 um
Longest piece off Metal4 and Metal5         615.8 um (Metal3)         221.8 um (TopMetal1)
==========================================  ========================  ========================

The trunk figures are from ``scripts/check_trunk.py`` on each routed database before the ECO. Holding
the cells costs nothing in setup or hold at global routing, so the 0.25 ns of run 68 came from giving
the router all of Metal4 and Metal5. It takes a third of the off-layer wire away, and the two longest
packer and capture nets of run 71 are back on their layers. The number of nets does not fall. Of run
72's 62 nets, 42 run less than 20 um off their layers and 15 between 20 and 50 um: short detours of
the detailed router near pins, just beyond the check's pin-access reach. The three longest pieces
(``delaynet_71_clk``, 403 um, ``clknet_5_15_0_u_capture/u_din_south/register_clk``, 392 um, and
``clknet_1_0_0_clk``, 222 um) include the two nets on which the global router gave up the trunk rule
to relieve congestion (GRT-0273), in run 71 as in run 72.

``scripts/trunk_offlayer.py`` measures each off-layer segment beyond pin access against its net's
pins. It splits run 72's 2,005 um so: 594 um on segments with both ends within 20 um of a pin of the
net, 61 um on segments with one end within 10 um, and 1,349 um farther from any pin, 1,017 um of which
are the three nets above. On run 71's final database the 3,563 um split into 1,054, 452 and 2,057 um.
A next attempt would therefore have two parts: keep the trunk rule on the two nets that lose it for
congestion, and let the detailed router reach the tree cells' pins on Metal4 and Metal5 without the short lower-layer jogs.

The change is not in the flow: run 71 is the release candidate, and a flow change would need a new
``make signoff``. The trunk item stays open after four attempts (see the README's open list).

Run 73: the record
------------------

Run 73 is ``signoff run signoff/tsa.toml --record -j 8`` on run 71's results, in the same clone, with
run 71's views copied into ``views/`` and its ``integration_pins.rst`` written, which is the content of
commit 144bfce. It ended in **SIGNOFF PASS**: 29 checks pass, among them ``rebuilt`` (8 of 8 views
equal), and lock (no lock beside the clone), frozen, levels, faults and record (figures written, not
compared) have nothing to judge. Its figures are run 71's above, and ``runs/signoff.csv`` is its
record. It took 905 s with eight jobs.

Run 74: BIST and a bench case on run 71's final netlist, with extracted delays
------------------------------------------------------------------------------

``scripts/sdf_sim.py`` ran on run 71's ``6_final.v`` three times side by side: with zero delay, and
with the delays of the sign-off extraction at the slow and the fast corner::

   python3 scripts/sdf_sim.py --netlist build/flow/results/ihp-sg13g2/tsa/base/6_final.v --corner none
   python3 scripts/sdf_sim.py --netlist build/flow/results/ihp-sg13g2/tsa/base/6_final.v \
       --spef-dir build/signoff/full/parasitics --corner slow
   python3 scripts/sdf_sim.py --netlist build/flow/results/ihp-sg13g2/tsa/base/6_final.v \
       --spef-dir build/signoff/full/parasitics --corner fast

All three pass. The SDF session's worst slacks at the slow corner (setup +0.032 ns, hold +0.186 ns)
are the sign-off's, so the SDF is of the same timing graph. In every run, select 0 reports pass alone,
each fault injection select n from 1 to 11 sets the fail flag of macro n - 1 alone, the status holds
after the release, and ``s_axis_tready`` is low for 2,631 cycles of each BIST run. The ``latency``
bench case replays on the netlist with 595 ``clk`` and 89 ``tck`` edges compared, 36 output beats and
no mismatch.

====================  ==========  ================================================
Run                   Time        Of which
====================  ==========  ================================================
zero delay            2.4 min     BIST, 13 runs, 36 s; replay 5 s
slow_1p08V_125C       26.7 min    BIST 771 s; replay 648 s; SDF written in 50 s
fast_1p32V_m40C       25.5 min    BIST 763 s; replay 593 s
====================  ==========  ================================================

The SDF session reported 180 drivers without parasitics, against 226 in run 39, which were the
``clkload`` cells of the clock tree; the 180 were not listed by name here. The 153 wire delays to
antenna diodes, which the netlist leaves out, and the 79 into output ports (at most 0.125 ns) are left
out of the SDF, as in run 39. OCV derates, clock uncertainty and timing checks are not in such a
simulation (``18_sdf_bist.rst``).

Run 75: release
---------------

Run 75 is ``signoff run signoff/tsa.toml -D results=build/flow/results/ihp-sg13g2/tsa/base --release
-j 14`` in a clean clone of commit 366c0d3, with run 71's build folder as its ``build/``. It ended in
**SIGNOFF PASS**: 31 checks pass, lock (the locked limits compared, 2 of 2 items), ``rebuilt`` (8 of 8
views) and record (21 of 21 figures within 2% of run 73's) among them, and frozen, levels and faults
have nothing to judge. The DRC check notes that the kit's extra rules were not run, as for a release of
over 10,000 cells. The run took 879 s. Commit 366c0d3 carries the tag ``v1.0``.

The release bars judge the sign-off's checks. The project's own trunk check is not among them, and
it stays open in ``signoff/pending`` and the README: 63 trunk nets run 3,563 um off Metal4 and Metal5
in run 71, after the four attempts listed there.

The IR drop map
---------------

``runs/ir_map.png`` at 4ed2f11 (run 101's map replaced it later) is ``make ir-image
IR_SIGNOFF=build/signoff/record71`` on run 73's output: the
largest drop among the cells of each 7.56 um square, ``VDD`` above and ``VSS`` below, on one scale
from 0 to 5.05 mV. ``scripts/ir_map.py`` read 508,458 ``VDD`` and 508,447 ``VSS`` terminals; the
largest ``VDD`` drop is 4.60 mV at (518.4, 684.2) um and the largest ``VSS`` rise 5.05 mV at
(8.2, 763.6) um, 6.32 mV at 1.25 times peak power against the specification's 2% (24 mV). The script
stops with FAIL on a missing report or voltage file, a wrong header and an unparsed line; the last
two were tried by hand on a cut copy of the voltage file, and the missing report through the make
target.

Power by unit
-------------

``scripts/power_by_unit.py --signoff build/signoff/record71 --run 71`` sums run 73's per-instance
power report by unit into the table in the integration notes (section Power): 87.599 mW in all, of
which the clock tree and the ECO's clock buffers take 28.0 mW, ``u_interp`` 17.6 mW, ``u_error``
9.7 mW and ``u_corr`` 7.6 mW. The script stops with FAIL on an unparsed line and when its sum misses
the report's total by more than 0.1%; both were tried on cut copies of the report.

Release 1.0's views
-------------------

The views that ``make handoff`` wrote from run 71's final database and the sign-off's extraction, as
committed at ``v1.0`` (366c0d3):

=============================  =======  ====================================================================
View                           Bytes    SHA-256
=============================  =======  ====================================================================
``views/tsa.lef``              58,988   ``5a3beb2ca36055657e3ff6dae97d1bf013476cbdecb54550282090059aaf438a``
``views/tsa_func_slow.lib``    419,446  ``85e4c968bffaf35dea0bfa78f90a73b50e868c093f283a33e38b40164abfc24c``
``views/tsa_func_typ.lib``     419,508  ``1e12c64419ae70cdc452436f5590e34b3d9857f38b3dd7a3f3726887495350a0``
``views/tsa_func_fast.lib``    420,532  ``b2e5fa2d6200b48f1634bb6cd7654bcf52b9673088678393d8eb754d082bb8bb``
``views/tsa_shift_slow.lib``   421,372  ``bdbb7529281cdb51bfb0aa4cc059ef85682b8700a54d580a5e15c1691960bf8e``
``views/tsa_shift_typ.lib``    421,434  ``86ac2a680d0e0d5f8c5722ac452103ba56f83b04e00c09aee2224c11761bb681``
``views/tsa_shift_fast.lib``   422,461  ``ef22bd9ed0657efe2665fe28d71abde79562b4b1b40950902dc434e93d1667a4``
``views/tsa_integration.sdc``  6,830    ``f318fae0992ca0c8374f402144f0aff8e250aaaea35a937ba2fa845f045bf9f3``
=============================  =======  ====================================================================

The views too large to commit, as run 71's ``make handoff`` wrote them into ``build/handoff/`` (the GDS
is the flow's ``6_final.gds``, byte for byte):

=================  ===========  ====================================================================
View               Bytes        SHA-256
=================  ===========  ====================================================================
``tsa.gds``        103,902,714  ``f8576bfc4e33948eae810830d7af24e51348b580165fde1c5e72c99d225a9a68``
``tsa_slow.spef``  74,034,589   ``a45fef95d1bd280d39c498fd06cf8c447cc368b6f52c6e379daf4bd15465d5a4``
``tsa_typ.spef``   74,034,586   ``198bd53cbf6d21e3c774ca344015b9e945ffffbab9f032d96443960bfdf9e57e``
``tsa_fast.spef``  74,034,589   ``a27b37958a8b057bd3ca23587f846383ed2ce47b75e147585c59a8ed6d2fd70a``
``tsa.v``          11,622,426   ``f1182df54486507a5239b3f8a22a06253e7764bfcde6d7b81f8304bfeaa12cb3``
``tsa_pg.v``       13,459,837   ``bdb32f77ebbb3350fee00326df7c36105f1e3731a0d477e4ecf160f0b2bda740``
=================  ===========  ====================================================================
