Runs 81, 82 and 84: five faults of release 1.0 mended, and a layout that did not close
======================================================================================

Release 1.0 (commit c69f509 and tag ``v1.0``) had four faults in its RTL and one wrong reason in its
sign-off configuration. All five are mended at commits 08e4da3 (RTL and configuration), fe485b7
(model, plan and vectors) and 80695be (testbench). Each RTL fault has a testbench case that fails on
the RTL of c69f509 and passes on the mended RTL. The record latency stays at 15 cycles and the loop
latency at 10 (``bench_record_latency_cycles``, ``bench_loop_latency_cycles``).

Faults and mends
----------------

DISARM against a start mark. ``start_ready`` is registered an edge ahead, so a start word that met the
``disarm`` pulse in the same cycle opened a packet while the same pulse stopped the sequence walk and
flushed the reads in flight. The packet sent the record of slot 0 and a summary of one pulse, and lost
the 29 others without trace. ``start_now`` is now gated with ``disarm`` and with ``bist_close``. The
``bist_close`` gate can't be reached from the ports today, since the close comes three edges after the
last accepted word reaches the scheduler. With ``CLOSE_CYCLES`` = 1 in a scratch copy, the RTL of
c69f509 lost a packet at the close and the mended one refused the mark.

Loop filter bias. ``err >>> KI`` and ``err >>> KP`` rounded toward minus infinity, so every small
negative error added one to F and every small positive one nothing. Both shifts now round to nearest
(ties up). E7 registers the bit below each shift, and E8 takes it as a borrow: below the lowest bit of
the frequency sums, in the free lowest bit of tau's first carry row, and as a third row of the
difference used when F saturates. The E8 critical path gains no adder. A forced-input simulation of
the mended E8 (150,000 cases, half of them near the saturation limits) matched
sat_16(T - round(err, KP) + (sat_24(F - round(err, KI)) >>> 8)) without a mismatch, and failed 13,745
of 20,000 cases with the old row offset.

=======================================  ==================  ==================
``noisy_lock`` (seed 1621, ``LANES`` 4)  Floor shifts        Rounded shifts
=======================================  ==================  ==================
tau at close                             0.336 samples       0.199 samples
Mean ``timing_error``, second half       +2.89               -0.50
Over seeds 1616 to 1631 (model)          0.246 to 0.344      0.160 to 0.207
=======================================  ==================  ==================

The mean sits near -0.5 because the record's ``timing_error`` is itself a floor of err.

Update-DR edge. The request register and the instruction loaded on the rising edge of ``tck`` that
leaves Update-DR and Update-IR. Both now load on the falling edge in those states, as IEEE 1149.1 asks
(Update-DR and Update-IR state descriptions), so a request written with ``tck`` stopped low starts the
run. No port can tell the two edges apart for the instruction, since it is first used at Capture-DR.

BIST status under ``rst_n``. The TAP qualified pass, aborted and the fail flags with ``done_sync``,
which only ``trst_n`` reset, while ``rst_n`` cleared done and the result at once. A read in the two
``tck`` periods after ``rst_n`` fell gave done without pass, aborted or a fail flag (0x0003). Now the
result is not reset by ``rst_n``. It changes only at the end of DRAIN and at the edge where done rises,
and an answer after reset clears the fail flags one edge ahead through ``bist_clear``. ``rst_n`` clears
the TAP's ``done_sync`` at once through a new ``tck`` reset synchronizer
(``u_tap/u_result_reset_sync``). The status beat shows the result fields only with done, so it reads as
before. The qualified crossing of the BIST result in ``signoff/tsa.toml`` now states this.

Scan reset reason. The crossing of ``rst_n`` and ``trst_n`` in ``shift`` said that the tester holds
both resets high. The scan procedure holds ``trst_n`` low with ``tck`` stopped, so that the TAP stays in
reset, and the reason and its comment now say so.

Testbench cases
---------------

=========================================  ================  =====================  =====================
Case                                       Run               RTL of c69f509         Mended RTL
=========================================  ================  =====================  =====================
DISARM one word before a start mark        ``config``        fail: record of slot   pass: no record,
                                                             0 at t+38, summary,    ``config_error`` set
                                                             no ``config_error``
Start marks near the BIST close            ``bist_traffic``  pass: interrupted      pass (same)
                                                             summary at every
                                                             offset from -5 to 0
MBIST_START with ``tck`` stopped low       ``mbist``         fail: no fall in 100   pass: fall at the
                                                             ``clk`` edges          fourth edge
``rst_n`` during an MBIST_STATUS read      ``reset_tap``     fail: 0003 and 0002    pass: 0001, 0000 or
                                                                                    the aborted answer
``noisy_lock``                             ``tracking``      fail at the record of  pass
                                                             slot 8
=========================================  ================  =====================  =====================

The bench's twelve runs take about 7 s of Verilator time, against 5.6 s before. ``signoff run --only
lock,design,bench,mutants`` and ``--only lock,design,coverage`` pass on a clean clone of 80695be. The
mutant draw left three survivors: ``tsa_add_pair.sv:12`` and ``tsa_capture.sv:166``, both listed
before, and a lost reset of ``u_error.e7_integral_round``, which E7 loads before any loop update reads
it, so no port can see it.

Equivalence scripts (run 82)
----------------------------

``scripts/equiv_error.sh``, ``scripts/equiv_scheduler.sh`` and ``scripts/equiv_decode.sh`` prove timing
changes of the past equal to the RTL before them. At c69f509 all three pass. On the mended RTL all
three fail, as they must, because the loop filter, the start condition and the status snapshot now
compute something else.

Run 81
------

Run 81 is ``make signoff FLOW_THREADS=8`` in a clean clone of 08e4da3 (the mended RTL, with the
vectors of c69f509), in 11,373 s. It ran synthesis (51,553 cells, against run 71's 51,364), placement,
the clock tree, global routing and detailed routing without trouble. Global routing's timing repair
ended at -0.630 ns on ``u_error/e7_proportional[4]`` (run 71: -0.739 ns), with no overflow, and the
detailed router ended with no violation. The ECO stage did not close:

=================================  ==============  ====================================================
Point                              Slow setup      Note
=================================  ==============  ====================================================
Routed, ECO's extraction           -1.847 ns       ``u_capture/u_readback_data/value[19]``; an
                                                   ``sg13g2_a22oi_1`` of the read-back select drives
                                                   0.430 pF at 5.5 ns of slew
Round 1, after its reroute         -3.502 ns       ``value[63]``; its ``sg13g2_a22oi_1`` drives
                                                   0.664 pF; 9,391 cells changed (run 71: 1,327)
Round 2                            crashed         ``GRT-0183`` heap underflow in 3D maze routing on
                                                   a clock net, in the reroute
=================================  ==============  ====================================================

``make signoff`` then streamed the GDS from round 1's database, as it does after a failed round, and
ran the checks on it. lock, design, size, structure, equiv, rtl, crossings (with the new ``tck`` reset
synchronizer), placement, antenna, grid, corners, macros, constrained, exceptions, sdc, routing, lvs
and drc pass. bench, gatesim, coverage, mutants, power and ir fail only because the clone held the
vectors of c69f509 (the expectations of the floor-shift loop). slack, electrical, clocks, parasitics,
rebuilt, goals and record fail on the layout itself:

- setup -3.502 ns at the slow corner (five endpoints of the read-back register, 7.852 ns in all) and
  hold -0.174 ns at the fast corner (eight endpoints in ``u_packer``);
- 43 pins over their slew limit and 10 over their load limit at the slow corner, the worst on the
  read-back select (``u_capture/_1673_/Y``, 663.2 fF against 300);
- clock pin slew 644.04 ps at the typical corner (103 of 6,239 pins over 150 ps) on ``u_packer``
  leaves, whose trunk rule the global router gave up for congestion in the reroute (``GRT-0273``);
- one net, ``u_error/net27161``, with partial parasitics, so open or unrouted after the reroute.

The read-back select is an AND-OR tree over the eight capture banks, which lie in three rows. In the
routed database its ``sg13g2_a22oi_1`` of bit 19 stands at y = 1,292.8 um beside the north banks and
its ``sg13g2_nand4_1`` at y = 786.2 um, so a size-1 gate drives a wire across the SRAM rows. The ECO's
repairs buffer the worst such wires, and its full reroute then gives others the detour. Run 71 met the
same structure with one of them at 0.43 pF or less, and closed in two rounds. The next run needs the
read-back select's gates kept with their banks, or its long nets buffered before routing, and a
reroute that keeps the clock nets' rule, before it is worth the three hours of ``make signoff``.

Not run: the hand-off views of run 81 (``make handoff`` stopped on the failed parasitics) and a
``--record`` sign-off. Of the project's own checks on round 1's database, the scan flush (8 chains,
6,168 flops), the reset simulation and the outline (55.14%) pass; check_clock fails (skew 0.991 ns,
insertion 2.990 ns at the slow corner, into ``u_packer``), check_trunk fails, and check_current can't
run without the IR step's currents.

Run 84: long nets buffered at placement
---------------------------------------

Run 84 is a trial of one cause of run 81's miss, in a scratch clone of 2518c31 with
``runs/28_max_wire_length.patch``. The patch adds ``repair_design -max_wire_length 300`` ahead of the
setup repair at placement, so that nets longer than the distance between SRAM rows are buffered while
the placer's estimate still holds. It ran ``make place``, ``make cts`` and ``make grt`` with eight
threads.

=========================================  ==================  ==================
Figure                                     Run 81              Run 84
=========================================  ==================  ==================
Long nets buffered at placement            none                1,501 (3,029
                                                               buffers)
HPWL of the three worst read-back nets     511, 527, 538 um    253, 278, 281 um
Setup after placement (flow estimate)      -0.069 ns           -0.071 ns
Setup after the clock tree's repair        -0.478 ns           -0.518 ns
TNS after the clock tree's repair          -3.44 ns            -2.42 ns
Congested gcells in the router's reports   3 to 37             86 to 164
=========================================  ==================  ==================

The buffering halved the read-back nets and cost nothing in setup before global routing. It crowded the
row gaps, though. The global router's congestion reports list far more gcells than run 81's, and its
first call, which took 23 min in run 81, had not finished after 50 min when the trial was stopped, still
writing reports of 86 to 164 congested gcells. A length limit on every net is too blunt. The next trial
should buffer only the nets whose weak drivers cross an SRAM row, such as the read-back select, or keep
those gates with their banks. The patch stays out of the flow.
