Runs 101 to 104: the ECO round on run 98's routed block, and its sign-off
=========================================================================

Run 98 (``30_eco_reroute.rst``) routed the mended RTL without a violation, with the TopMetal1 tracks
beside the straps held out of global routing, and stood at -0.212 ns of setup and -0.272 ns of hold
at the ECO's extraction. Its first ECO round stopped in the incremental global route with
``GRT-0183`` on a trunk net. The runs below mend that stop, close the block's timing in one ECO round
and sign it off. The sign-off ends open on one check of its own (``rtl``), and two of the project's own
checks fail (clock skew and the trunk's layers).

The incremental global route without the trunk rule
---------------------------------------------------

The ECO now takes the ``clock_trunk`` rule off every changed net that carries it for the incremental
global route and puts it back before detailed routing (``flow/eco.tcl``, 33372db). The rule only
widens the trunk's wires and their spacing, which the detailed router keeps to within the guides;
the clock nets keep their Metal4 and Metal5 layer range either way.

Run 101 is ``make eco FLOW_THREADS=7`` at 33372db on a copy of run 98's routed database. Its edits
were run 98's own: the split net ``u_error/net27161`` with its cell mirrored, 2,218 clock window
changes, useful skew, setup buffers and hold repair, setup -0.052 ns before the reroute and 8,372
cells changed. The rule came off 2,184 changed trunk nets, and global routing ended without a message.
The detailed route was clean after its guides-tiles passes (30,948 violations in the first pass), the
antenna repair ran twice (79 and 5 violations found) with a clean route after each, and no retry was
needed. The round took 73 minutes. At the round's own extraction:

==============  ===============  ===============
Corner          Setup            Hold
==============  ===============  ===============
slow            +0.037 ns        +0.099 ns
fast            +2.497 ns        +0.005 ns
typ             +1.743 ns        +0.042 ns
==============  ===============  ===============

No slew or load miss was left and no net was split. The round counted 12 fanout misses, which are
antenna diodes on nets that it counts as loads; the sign-off counts diodes as capacitance only and
found no fanout miss (below).

Run 102 is ``make signoff FLOW_THREADS=7 ECO_ROUNDS=2`` at 33372db from a clean clone. Its placed,
clock tree and routed databases are run 98's byte for byte (its global-route database differs in
bytes only, as in runs 77 and 96), and its first ECO round wrote run 101's database byte for byte
(md5 ``c79de525``). Its second round was stopped with run 103 (below), and ``make signoff`` then built
the GDS of the first round's database: ``6_final.odb``, ``6_final.v`` and ``6_final.def`` are run 101's
byte for byte, and the GDS differs only in the time stamps of its library and structure records. The
run was stopped at the sign-off's extraction.

Run 103 is the second round on a copy of run 101's database. The round started with no slew, load,
fanout or extraction miss and the clock spread at 0.944 ns against its 0.58 ns window, made 91 clock
window changes and 1,434 cell changes, and took the rule off 839 changed trunk nets. The detailed
route was clean, but after the antenna repair its passes went from 2,038 to 162 and 73 violations and
then spent 40 minutes on one thread in the third guides-tiles pass. It was stopped. ``make signoff``
now runs one ECO round (0a02717): a round never leaves the database as it is while the clock spread is
over its window, so each further round is another full reroute of about 75 minutes.

Sign-off of run 101
-------------------

``make gds`` and ``make signoff-checks FLOW_THREADS=7`` on run 101's database at 33372db took 43
minutes with the ECO of run 103 beside them. The sign-off passed 28 checks and failed three: ``rtl``
(below), ``rebuilt`` (the views in ``views/`` were release 1.0's) and ``record`` (the recorded figures
were release 1.0's). Its figures:

=============================  ==================================================================
Item                           Run 101
=============================  ==================================================================
Setup, ``func`` and ``mbist``  +0.037 ns at the slow corner, ``u_error/e7_x[5]`` to
                               ``u_error/e8_x[11]``
Hold                           +0.005 ns at the fast corner, ``u_packer/gen_entry[12]`` value[60]
                               to the scan input of ``u_packer/gen_entry[2]`` value[50]
Output ports                   setup +1.855 ns to ``scan_out[3]``, hold +0.122 ns to
                               ``m_axis_tdata[46]``
Clock pin slew                 132.48 ps at the typical corner (limit 150)
Slew, load, fanout             no pin over; worst load ``capture_bank2`` A_DOUT[32] at 62.87 fF
                               (limit 64)
Parasitics                     every net annotated at every corner
Power                          95.571 mW
Die and utilization            2,610.24 x 1,459.08 um (3.809 mm2), 54.95%
=============================  ==================================================================

DRC, LVS, antennas, the grid, IR, equiv, the bench, coverage, mutants and gate simulation passed. Of
the project's own checks, the scan flush (8 chains, 6,168 flops), the reset simulation, current density
and the outline pass. The clock check fails on skew and the trunk check on layers (below).

The rtl check
-------------

The ``rtl`` check failed with 448 of 6,202 registers' next states and four SRAM write enables
(``A_WEN`` of ``capture_bank0``, 2, 4 and 7) different from the RTL. It paired neither the recoded
state register of ``u_capture`` (``state[0]`` of the RTL against ``_1785_``, ``_1786_`` and
``state[1]`` to ``state[3]`` of the netlist) nor 166 other RTL registers, most of them bits of
``u_interp.history``, and the registers that follow from them were left unmatched. The same check,
run alone at 33372db (``signoff run --only rtl``):

==========================================================  ===============================================
Final netlist                                               Result
==========================================================  ===============================================
run 101 (the ECO round)                                     the same 448 registers and four enables, the
                                                            same points, in 452 s
run 98's routed database before the ECO, written as the     the same 448 registers and four enables
flow writes ``6_final.v``
run 91's final netlist                                      pass, 7 of 7 items, 77 points on random cycles
                                                            as at run 91's own sign-off
==========================================================  ===============================================

All three come from one synthesized netlist: run 91's and run 98's ``1_2_yosys.v`` differ only in the
source attributes, which name the clone's path. The sign-off's ``equiv`` check proves run 101's final
netlist equal to it. The next-state logic of the five ``u_capture`` state flip-flops, traced back to
registers and ports, is the same cells by name and type in run 91's final netlist and run 98's routed
one, but for ``place28502`` (``sg13g2_buf_8`` against ``sg13g2_buf_4``). So the check's pairing turns on
something other than the function, and the project cannot mend it without changing the design to suit
the check. ``signoff/pending`` lists ``rtl`` as a tool row. ``make check-synth`` (4da95d5) stands in for
the part of the check that the project can hold: it synthesizes the current RTL with the flow's
settings and compares the netlist with the layout's line by line, source attributes aside, and passes
on run 101 (348,950 lines, 50 s). With ``equiv`` it shows that the layout is that of the current RTL;
that the synthesis keeps the RTL's function rests on the ``rtl`` check of run 91's final netlist from
the same synthesized netlist. ``make check-synth-selftest`` fails on its bad case, a NAND of the fresh
netlist turned into a NOR.

Clock skew
----------

The clock check (``scripts/check_clock.py``) on the sign-off's extraction fails at the slow corner:
insertion 2.899 ns (limit 3.0) and skew 0.899 ns (limit 0.6), from ``u_error/discriminator[7]`` at
2.000 ns to ``u_config/u_argument/value[66]`` at 2.899 ns. At the fast corner it reports 1.442 ns
and 0.563 ns. Both ends are outliers:

- The two latest sinks, ``u_config/u_argument/value[66]`` and ``value[70]``, hang behind
  ``clkfar_buf31132`` (``sg13g2_buf_8``, 0.767 ns of delay with its input wire). Its input net,
  ``clknet_4_13__leaf_u_config/u_argument/register_clk``, is driven from x = 1,425 um between
  ``capture_bank6`` and ``capture_bank4`` and has loads on both sides of them. The clock keeps to
  Metal4 and Metal5, and Metal4 is blocked over the SRAMs, so its guides run west around the ends of
  both macros: 3,030 um of wire and 0.44 pF, in run 98's routed database as in run 101. The next
  latest sink is at 2.740 ns.
- The earliest sinks, ``u_error/discriminator`` and ``normalizer_select`` bits under the gated
  ``u_error/e6_clk``, launch paths with 0.13 to 0.19 ns of setup to spare, so the ECO's clock window
  leaves them where they are.

With the two latest sinks at the next one's 2.740 ns, the skew would still be 0.740 ns, so both
ends have to move: the late ones by a shorter path for such nets, and the early ones only once the
paths that they launch have the margin for a window buffer. Moving the far buffer or giving such a net
a path through a row gap is not in the flow.
``signoff/pending`` lists the check with this cause.

The trunk's layers
------------------

The trunk check fails as on release 1.0: 241 of 2,970 trunk nets run 6,143 um beyond pin access off
Metal4 and Metal5, the longest piece 286.6 um of ``clknet_5_27_0_clk_regs`` on Metal3 (release 1.0:
63 of 796 nets, 3,563 um). The ECO's window and far-sink buffers make many more nets feed only tree
cells, and so count as trunk nets.

The record
----------

Run 104 is ``signoff run signoff/tsa.toml --record -j 8`` on run 101's database at cbeda8d, where
``views/`` holds run 101's views (``make handoff-update``) and ``signoff/pending`` the open items above.
It took 15 min 22 s and ended in SIGNOFF OPEN: 29 checks pass, ``rebuilt`` (8 of 8 views equal) among
them, ``rtl`` is open as its pending row says, and frozen, levels, faults and record have nothing to
judge. It wrote the 19 main figures to ``runs/signoff.csv``. ``make check-model`` then timed every
port through the six Liberty views within 20 ps of the flat block (worst +14.7 ps, ``trst_n`` setup in
``shift`` at the slow corner with a 50 fF load; 104 s). The record's verdict lines::

    PASS  lock         2 of 2 items passed
    PASS  rebuilt      8 of 8 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        60 of 60 items passed
    PASS  clocks       24 of 24 items passed
    PASS  electrical   28 of 28 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    OPEN  rtl          4 of 6 items passed
    SIGNOFF OPEN tsa (not signed off): 29 passed; open: rtl; not applicable: frozen, levels, faults, record

What is open
------------

- The sign-off's ``rtl`` check (a tool row) with ``make check-synth`` in its place.
- Clock skew, 0.899 ns against 0.6 ns at the slow corner.
- The trunk's layers, 241 nets with 6,143 um off Metal4 and Metal5.
- The hold margin at the fast corner is 5 ps and setup 37 ps: a second ECO round did not finish (run
  103).
