Runs 95 to 100: the ECO's reroute, a net that the extraction splits, and TopMetal1 beside the straps
=====================================================================================================

Run 91 (``29_row_crossings.rst``) routed the mended RTL without a violation at -0.302 ns of setup.
Its first ECO round reached -0.095 ns before the reroute, but the reroute left three Metal Spacing
violations on ``capture_bank7/net27446`` against a TopMetal1 VDD strap, and the stage dropped the
round. Its sign-off also found one net, ``u_error/net27161``, with partial parasitics. The runs below
mend the second and find the cause of the first. None of them reached a signed-off block.

The net that the extraction splits
----------------------------------

The detailed router writes each segment of a net as a path of its own, and OpenRCX orders them from
the driver before it extracts. On ``u_error/net27161`` (a ``sg13g2_buf_1`` repair buffer driving eight
gates within 15 um) the path from pin A of ``u_error/_16596_`` ends on a Metal2 segment of the driver's
tree at the pin of ``u_error/_16648_``, and the ordering joins it to nothing, so the SPEF's resistors
never reach that pin::

    13 *83771:A *12166:83 22.4464        (the only resistor at u_error/_16596_:A)

The layout is connected (run 91's LVS passed), and run 81's full reroute in its first round drew the
same route again. ``flow/spef_split.py`` reads a SPEF and names every net whose pins its resistors do
not all join to the driver. On run 91 it names ``u_error/net27161`` alone, in the flow's extraction
and in the sign-off's, with ``u_error/_16596_:A`` apart. The ECO now reads it on its own extraction
and mirrors each cell whose pin lies apart within its site (97d24c4; the cell keeps its box since
28e485a), so that the pins and the route to them move. ``make spef-split-selftest`` shows the script
naming its bad case's split net and failing on a file cut short.

In run 96's first round ``u_error/_16596_`` went from MX to R180. The round's rerouted block, which the
stage keeps as ``5_route_eco_violations.odb`` when violations remain, was extracted outside the flow
(OpenRCX with the kit's rules, four threads), and ``spef_split.py`` found 0 of 63,423 nets split.

The reroute's violations
------------------------

Every start below is the ECO round on run 91's routed database or on run 96's, which is the same
database byte for byte. Each drew the round's edits as run 91 did: hold repaired, the SRAM outputs
and weak drivers buffered, the slow clock pin buffered, setup at -0.095 ns before the reroute, and
5,314 cells changed (run 91: 5,313, without the mirrored cell). Each that reached the end of its full
reroute did so after three antenna repairs, with four Metal Spacing violations on
``capture_bank7/net27446`` at the same place.

=====================  =======================================  ==========================================
Run                    Routes again after the reroute            Result
=====================  =======================================  ==========================================
95, first start        (none reached)                            stopped at the legalizer's check
(97d24c4)                                                        (``DPL-0033``): ``setOrient`` kept the
                                                                 mirrored cell's origin, which moved it
                                                                 2.4 um west onto ``u_error/_16638_``
95, second start       the named net alone, then each net        5 violations at the same place; the
(28e485a)              whose kept wire changed (2, then 1),      passes took 4 to 5 minutes each, so the
                       about 5 minutes a pass                    start was stopped
96, round 1            the named nets with an obstruction on     4, 5, 9 and 13 violations; round
(02df2f3)              each violation's box, then the nets       dropped, GDS of the routed block
                       within 2 and 10 um                        (byte for byte run 91's)
95, third start        as 96, the nets within 2, 10 and 30 um    8, 12 and 16 violations; round dropped
(02df2f3)
=====================  =======================================  ==========================================

The violations lie between two TopMetal1 straps over ``capture_bank5``: the VDD strap at x = 2,308.07
to 2,338.07 um and the VSS strap at 2,348.07 to 2,378.07 um. The tracks in the 10 um between them are
at x = 2,340.28, 2,343.56 and 2,346.84 um, and with the layer's width and spacing of 1.64 um only the
middle one is legal. Global routing gave the three nets that cross ``capture_bank5`` from
``capture_bank7``'s input buffers (``place27445`` to ``place27447``, ``sg13g2_buf_2`` at y = 582.1 um)
one TopMetal1 column there, the gcell from x = 2,340.0 to 2,347.2 um. The first detailed route put
``net27444`` on the legal track and took the other two 43 um west, outside their guides, to
x = 2,297.64 and 2,300.92 um. The reroute kept ``net27446`` in its guide, on the illegal track beside
the VDD strap, however many of its neighbours lost their wires.

Global routing counts a track as free unless a strap covers its centre line. A new analysis,
``scripts/top_metal_demand.py``, counts the nets whose TopMetal1 guides cover each gcell beside a
strap and the legal tracks there. On run 96's global routes, 263 of 3,475 such gcells have more nets
than legal tracks, and the worst is the column above (three nets, one legal track).

Tracks held for global routing
------------------------------

``flow/pre_grt.tcl`` now puts a 0.02 um obstruction on every TopMetal1 track whose centre lies within
2.46 um (half the width and the spacing) outside a strap, for the length of the strap, and
``flow/post_grt.tcl`` and the ECO take them off ahead of detailed routing (22c1b42, a8b9def). Runs 97
and 98 are ``make grt`` and ``make route`` from run 96's clock tree, with seven threads.

=====  =========================================  ===========  ==========================================
Run    Holds                                      Setup        Gcells beside the straps with more nets
                                                  (GRT)        than legal tracks
=====  =========================================  ===========  ==========================================
96     none                                       -0.588 ns    263 of 3,475
97     53 tracks whose wire would stand within    -0.613 ns    41 of 3,294, all on tracks whose wire
       the spacing of a strap (22c1b42)                        would overlap a strap's edge; stopped
                                                               in detailed routing
98     77 tracks whose centre lies within         -0.643 ns    2 of 3,265, each with three nets on two
       2.46 um outside a strap (a8b9def)                       legal tracks in the row gap at x =
                                                               1,778.4 um, where no strap takes a track
=====  =========================================  ===========  ==========================================

Setup is the global routing stage's own figure after its repair, on ``u_error/e7_proportional[4]`` in
all three runs (before the repair -0.891, -0.819 and -1.190 ns). None of the three overflowed.

Run 98 went on to detailed routing, which ended with no violation after 18.6 minutes and three
antenna rounds (42, 2 and 1 antenna violations found), 42 minutes in all on seven threads with
nothing else on the machine but CI. Its stages through the clock tree are run 96's, whose databases
are byte for byte those of run 91, and no commit since touches them, so run 98's routed database is
the one that ``make signoff FLOW_THREADS=7`` at a8b9def builds.

Run 98's first ECO round (``make eco FLOW_THREADS=7`` at a8b9def) read the routed block at -0.212 ns
of setup (run 91: -0.302 ns) and -0.272 ns of hold at the fast corner (run 91: -0.021 ns), four
slew, load and fanout misses, a clock spread of 0.973 ns, and the same split net, whose cell it
mirrored. Its edits took setup to -0.052 ns before the reroute and added 514 hold buffers, 8,372
cells changed in all. The incremental global route of the changed nets then stopped with
``GRT-0183`` (heap underflow during 3D maze routing) on the clock net ``clknet_5_12_0_clk_regs``,
after it had given up the trunk rule on two other clock nets for congestion (``GRT-0273``), four
minutes into the round. Run 81's second round stopped the same way. The reroute itself was not
reached, so whether the track holds let it finish is not yet known.

Run 100 tried the handbook's cure for that error in a local copy of ``flow/eco.tcl``, on a copy of
run 98's routed database with fourteen threads: the stage caught the error, took the trunk rule off
``clknet_5_12_0_clk_regs`` and started the incremental route again. The second start forgot the nets
that the first had still to route, and the stage stopped with 4,501 routable nets without guides. The
change is not in the flow.

What is open
------------

- The mended RTL is not signed off. ``make signoff`` at the current commit runs the flow with the
  track holds from synthesis on, and its first ECO round stops in global routing (``GRT-0183``, run
  98). The next step is a cure for that error that keeps the changed nets' routing: the trunk rule
  taken off the failing net ahead of a single incremental route (run 100's restart of the route
  lost the changed nets), and then the round again on run 98's routed database.
- Run 91's sign-off misses (setup, hold, three load limits, clock pin slew, the split net) are those
  that the ECO rounds are to mend. The first rounds above mended all but setup before the reroute,
  which a second round would take on, and none of them was kept.
- The reroute's retries route the nets near a violation again and no longer repeat for changed kept
  wires. An open that a retry leaves would show in the next round's split-net reading and in the
  sign-off's parasitics, not in the round itself.
