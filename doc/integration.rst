Sunyani-TSA integration notes
=============================

``tsa`` is one flat hard block of 2,610.24 x 1,459.08 um (3.809 mm2 in run 115) in IHP SG13G2, with its
signals routed on Metal2 to TopMetal1. Its west edge takes the sample stream from the digitizer receive
logic, its east edge sends results to the result DMA, and the clock, resets, TAP and scan pins are on
the north edge. The supply enters at five TopMetal1 taps per rail on each of the north and south edges,
and TopMetal2 over the block is yours. What the block does at its ports is in the interface document,
and how it is built is in the plan.

The hand-off views in ``views/`` (abstract LEF, Liberty views of ``func`` and ``shift`` at three
corners, and the integration SDC) are of run 115, the block's final layout, and every figure below is
of run 115 unless it names another run. Run 115 is the mended RTL of commit 08e4da3 with an antenna
diode beside every SRAM signal input and every cell input that an SRAM drives: the flow at commit
072894f through detailed routing (run 106), a first ECO round at commit edfcee3 (run 113) and a
timing round at commit d268fc5. ``signoff run --record`` on it with its views at commit b5043af is
run 116, which rebuilt the views and found them equal to the committed ones. ``make check-model``
timed every port of the six Liberty views within 20 ps of the flat block (14.7 ps at most).

Pin and tap positions follow from the outline, which the floorplan step derives from the synthesized
area, and they agree with the pin orders and taps that it writes (``tsa_pins_west.csv``,
``tsa_pins_east.csv`` and ``tsa_supply_taps.csv`` in the build's floorplan folder). Run 115's die is
3.36 um narrower and 3.78 um taller than that of release 1.0 (run 71), so ``clk`` and ``rst_n`` sit
3.36 um further west and the taps 0.335 to 3.025 um further west than in run 71. The west, east, TAP
and scan pins did not move. The tables of pins, taps and scan chains are generated from a final
database and its sign-off output::

    openroad -python -exit scripts/integration_tables.py \
        --db build/flow/results/ihp-sg13g2/tsa/base/6_final.odb --run N \
        --signoff build/signoff/full --out doc/integration_pins.rst

Pins
----

.. include:: integration_pins.rst
   :start-after: .. begin outline
   :end-before: .. end outline

The tables assume that the block is placed without rotation or mirroring (R0), so that its west edge
faces the digitizer receive logic and its east edge the result DMA. Signal pins leave the block on
Metal3 (west and east) and Metal2 (north). Drive every input with at least the strength of an
``sg13g2_buf_4`` and load every output with no more than 10 fF, which is what the sign-off assumed.

West edge
~~~~~~~~~

The 136 stream pins stand on a 9.24 um pitch from y = 150.78 um to 1,398.18 um, above ``coef_mem`` in
the south-west corner. ``s_axis_tdata[63:0]`` (samples 0 to 3) is south of the controls and
``s_axis_tdata[127:64]`` (samples 4 to 7) north of them.

.. include:: integration_pins.rst
   :start-after: .. begin west-picture
   :end-before: .. end west-picture

.. include:: integration_pins.rst
   :start-after: .. begin west-pins
   :end-before: .. end west-pins

East edge
~~~~~~~~~

The 68 result pins stand on a 7.14 um pitch from y = 588.42 um to 1,066.80 um, within the centre band
between the north and south SRAM rows, where the packer sits. The stream has no ``tready``, so the
result DMA must be able to take a beat in every cycle (interface document, section Output stream).

.. include:: integration_pins.rst
   :start-after: .. begin east-picture
   :end-before: .. end east-picture

.. include:: integration_pins.rst
   :start-after: .. begin east-pins
   :end-before: .. end east-pins

North edge
~~~~~~~~~~

``clk`` is at x = 871.20 um, above the gap between the west column and the SRAM rows, and ``rst_n`` is
20.16 um west of it. The TAP and scan pins stand on a 12 um pitch from x = 33.60 um to 309.60 um.

.. include:: integration_pins.rst
   :start-after: .. begin north-pins
   :end-before: .. end north-pins

Timing
------

Clocks
~~~~~~

=========  ====================  ======================  ===============  ==========================
Clock      Period                Modes                   Uncertainty      Note
=========  ====================  ======================  ===============  ==========================
``clk``    7.518 ns (133 MHz)    ``func``, ``mbist``     0.225 ns setup,  slow corner, 1.08 V, 125 C
                                                         0.050 ns hold
``clk``    40 ns (25 MHz)        ``shift``               as above         scan shift on the same pin
``tck``    50 ns (20 MHz)        all                     as above         asynchronous to ``clk``
=========  ====================  ======================  ===============  ==========================

The sign-off times three modes at the slow, typical and fast corners, with 5% on-chip variation on
cells and nets. ``func`` covers scan capture as well, and ``mbist`` runs on the functional clock.

Port budgets and slack
~~~~~~~~~~~~~~~~~~~~~~

Each budget is an input or output delay on ``clk`` (``tck`` for the TAP ports). The constraints count it
from the mean clock arrival at the block's registers, not from the ``clk`` pin, so a budget is measured
against the clock edge as it reaches the block's registers on average (see Clock insertion delay). Slack
is that of the worst path from or to each group of ports in run 115, timed by ``scripts/port_slack.py``
with OpenSTA in OpenROAD in every mode at all three corners. Each mode and corner is timed in a session
of its own, which reads the corner's Liberty files as the hand-off views do (``flow/handoff.mk``), the
final database, the sign-off's extracted parasitics of that corner and the mode's constraints with
propagated clocks. The session stops if a loaded net lacks parasitics, and otherwise reports the worst
setup and hold path from or to the group's ports. The figures agree with the sign-off's own reports
wherever those list the group's worst path (for example 0.192 ns of hold to ``m_axis_tdata[53]``
and 1.816 ns of setup to ``scan_out[6]``), and with the sign-off's worst slack at each output port.
The worst setup is at the slow corner and the worst hold at the fast corner, and ``mbist`` gives the
same figures as ``func``. A positive slack is margin that you may spend on your side of the port.

.. Generated by: python3 scripts/port_slack.py --db build/flow/results/ihp-sg13g2/tsa/base/6_final.odb --parasitics build/signoff/full/parasitics --run 115

.. table:: Worst slack at the ports in every mode and corner (run 115)

   ===================  ===  ====================  ============  ============  ==========  =========
   Ports                Dir  Budget, max / min     ``func`` and  ``func`` and  ``shift``   ``shift``
                             (ns)                  ``mbist``     ``mbist``     setup (ns)  hold (ns)
                                                   setup (ns)    hold (ns)
   ===================  ===  ====================  ============  ============  ==========  =========
   ``s_axis_*`` inputs  in   3.4 / 0               0.191         0.094         32.673      0.094
   ``s_axis_tready``    out  3.4 / 0               2.692         0.382         35.174      0.382
   ``m_axis_*``         out  3.0 / 0               2.924         0.192         35.406      0.192
   ``tms``, ``tdi``     in   20 / 0 on ``tck``     26.976        0.240         26.976      0.240
   ``tdo``, ``tdo_en``  out  20 / 0 on ``tck``     3.717         25.272        3.717       25.272
   ``scan_in``          in   3.759 / 0, and        1.783         0.137         18.024      0.137
                             20 / 0 in ``shift``
   ``scan_out``         out  as ``scan_in``        1.816         0.291         18.057      0.291
   ``rst_n``            in   at most 7.518         4.385         none          0.960       none
   ``trst_n``           in   at most 20            18.302        none          16.213      none
   ``scan_en``          in   20 / 0 in ``shift``,  not timed     not timed     13.274      0.190
                             held at 0 otherwise
   ``test_mode``        in   held constant         not timed     not timed     not timed   not timed
   ===================  ===  ====================  ============  ============  ==========  =========

The ``s_axis_*`` inputs are ``s_axis_tdata``, ``s_axis_tuser``, ``s_axis_tlast`` and ``s_axis_tvalid``.
The specification gives the stream and TAP budgets for the functional modes and the scan budgets for
``shift``. Elsewhere the sign-off configuration keeps the functional budgets in ``shift`` and gives the
scan ports half the ``clk`` period (3.759 ns) in ``func`` and ``mbist``. ``tdo`` and ``tdo_en``
change on the falling edge of ``tck``, so their budget ends at the next rising edge. ``rst_n`` and
``trst_n`` carry a maximum delay only, since their release is synchronized again inside. In ``shift``,
``test_mode`` bypasses the synchronizers, so both reach every register of their domain directly and
leave their smallest margin there. ``shift`` times ``scan_en`` as a tester input with the scan inputs'
budget, for the shift and for the capture cycle between shifts, while ``func`` and ``mbist`` hold it
at 0. Every mode holds ``test_mode`` constant, so no path from it is timed.

Clock insertion delay
~~~~~~~~~~~~~~~~~~~~~

Declare the block's ``clk`` insertion delay at the top level as the mean arrival below, because the
port budgets count from there. Your tree should then bring the clock to the ``clk`` pin that much ahead
of the registers on your side of the ports. For ``tck`` the same holds with its own figures.

=========  ===========  ================  ======================  ================
Clock      Corner       Earliest sink     Mean, budget reference  Latest sink
=========  ===========  ================  ======================  ================
``clk``    slow         2.133 ns          2.324 ns                2.698 ns
``clk``    typical      not measured      1.504 ns                not measured
``clk``    fast         0.930 ns          1.042 ns                1.231 ns
``tck``    slow         not measured      0.889 ns                not measured
``tck``    typical      not measured      0.573 ns                not measured
``tck``    fast         not measured      0.396 ns                not measured
=========  ===========  ================  ======================  ================

All figures in the table are of run 115. The mean is the sign-off's own figure, taken midway between the
early and late arrival at every register and averaged. The constraints refer the budgets to the register
nearest the mean at each corner, which at the slow corner is ``u_packer/gen_entry[14].u_entry/value[45]``
for ``clk`` and ``u_tap/dr_shift[31]`` for ``tck``. The earliest and latest sinks are from
``scripts/check_clock.py`` on the final database and the sign-off's extraction without the derates, over
6,190 sinks. Of these, 22 are SRAM clock pins, which the clock reaches between 2.221 and 2.564 ns at the
slow corner and between 1.015 and 1.187 ns at the fast corner. The script was run at the slow and fast
corners only, and not for ``tck``. The specification allows at most 3.0 ns of insertion and 0.6 ns of
skew, and run 115 has 2.698 ns of insertion and 0.565 ns of skew at the slow corner. With the late derate
the figures are 2.832 ns and 0.593 ns, which the script reports without judging them. The 251 registers
on port paths lie within 0.217 ns of the mean at the slow corner, against the sign-off's limit of 0.5 ns,
and the farthest is ``capture_bank1/dout[29]``. In ``shift`` every scan flop counts as a port register,
and the 6,168 of them lie within 0.374 ns of the mean against a limit of 1.2 ns. The farthest of them is
``u_interp/u_scheduler/chunk_pulses[22]``, which is also the latest sink.

Clock tree
~~~~~~~~~~

``scripts/check_clock.py`` times every sink of ``clk`` on run 115's final database with the sign-off's
extraction and no derate: insertion 2.698 ns and skew 0.565 ns at the slow corner (judged against 3.0 ns
and 0.6 ns, and passing), and 1.231 ns and 0.301 ns at the fast corner (reported only). It was not run
at the typical corner. The tree is buffers from the clock tree builder, the flow's later clock steps and
the ECO's far-sink, branch and window steps, with the clock gates (``sg13g2_slgcp_1``)
inside it; ``scripts/clock_tree_report.py`` counts its levels and cells on the same database.

.. Generated by: openroad -python -exit scripts/clock_tree_report.py --db build/flow/results/ihp-sg13g2/tsa/base/6_final.odb --run 115

.. table:: Sinks of ``clk`` by level (run 115)

   ================  =====
   Tree cells above  Sinks
   ================  =====
   11                760
   12                586
   13                759
   14                1,986
   15                1,100
   16                556
   17                399
   18                43
   19                1
   all               6,190
   ================  =====

.. table:: Cells of the ``clk`` tree (run 115)

   ==================  ===========  ===========
   Cell                In the tree  Dummy loads
   ==================  ===========  ===========
   ``sg13g2_buf_1``    0            6
   ``sg13g2_buf_16``   1,793        33
   ``sg13g2_buf_2``    255          0
   ``sg13g2_buf_4``    9            0
   ``sg13g2_buf_8``    111          9
   ``sg13g2_inv_1``    0            114
   ``sg13g2_inv_16``   0            1
   ``sg13g2_inv_2``    0            7
   ``sg13g2_inv_4``    0            25
   ``sg13g2_inv_8``    0            4
   ``sg13g2_slgcp_1``  73           0
   all                 2,241        199
   ==================  ===========  ===========

.. table:: Sinks of ``tck`` by level (run 115)

   ================  =====
   Tree cells above  Sinks
   ================  =====
   3                 16
   4                 55
   all               71
   ================  =====

.. table:: Cells of the ``tck`` tree (run 115)

   =================  ===========  ===========
   Cell               In the tree  Dummy loads
   =================  ===========  ===========
   ``sg13g2_buf_1``   0            2
   ``sg13g2_buf_16``  21           0
   ``sg13g2_buf_8``   17           0
   ``sg13g2_inv_1``   11           9
   all                49           11
   =================  ===========  ===========

The trunk, the 881 nets of both trees whose loads are all tree cells, has 176,956 um of wire in run
115 (``scripts/check_trunk.py``): 170,333 um (96.3%) on Metal4 and Metal5 under the rule of twice the
minimum width and spacing, 4,796 um (2.7%) of pin access, and 1,827 um (1.0%) on other layers (Metal2
154 um, Metal3 1,631 um, TopMetal1 43 um) on 83 nets, which is what keeps that check open. No trunk
segment is at the minimum width.

Asynchronous inputs
~~~~~~~~~~~~~~~~~~~

==========================  =========================================================  ======================
Input                       Synchronized by                                            Constraint
==========================  =========================================================  ======================
``rst_n``                   asserted at once and released through two flops on         at most 7.518 ns to
                            ``clk`` (``u_reset_sync``), and through two flops on       the synchronizers,
                            ``tck`` (``u_tap/u_result_reset_sync``) for the TAP's      no hold
                            copy of BIST done, both bypassed by ``test_mode`` so
                            that the pin resets the registers directly
``trst_n``                  asserted at once and released through two flops on         at most 20 ns,
                            ``tck`` (``u_tap/u_reset_sync``), bypassed the same way    no hold
``tck`` crossings           BIST request into ``clk`` through                          at most 7.518 ns each
                            ``u_mbist/u_request_sync``, acknowledge and done into      way, no hold
                            ``tck`` through ``u_tap/u_acknowledge_sync`` and
                            ``u_tap/u_done_sync``, with the fault injection select
                            and the status word held stable across the handshake
                            and read as qualified data
``scan_en``                 not synchronized, held steady through a shift              20 ns in ``shift``,
                                                                                       constant otherwise
``test_mode``               not synchronized, set before a test and held through it    constant in every
                                                                                       sign-off mode
==========================  =========================================================  ======================

Since ``rst_n`` and ``trst_n`` reset their domains the moment they fall, drive each from a register or a
reset controller, never from logic that can glitch.

Power
-----

Each rail enters at ten taps, the two ends of five TopMetal1 straps 30 um wide that cross the die from
the south edge to the north edge. These tap straps form the middle pair of each group of five among
the grid's 25 strap pairs, with ``VDD`` to the west and ``VSS`` 10 um east of it (plan, section Power
grid). A tap's pin is the 30 x 1.64 um end of its strap at the die edge.

.. include:: integration_pins.rst
   :start-after: .. begin taps
   :end-before: .. end taps

The current of each tap is taken from the sign-off's IR analysis of run 115. It loads the grid
with every instance's power at the workload's peak, computed at the typical corner (1.20 V, 25 C) with
the activity of the bench's sustained workload between 2,881 and 25,427 ns, and feeds each rail at its
ten taps as ideal sources: on the south edge the 1.64 um pin, and on the north edge the last 4.08 um of
the strap. A tap's current is what leaves its source box in that solution, summed over the resistors that
leave the box, and the ten taps of a rail add up to its 75.91 mA within 0.01 mA. The solution is linear,
so 1.25 times peak power scales every current by 1.25. The south taps of the west pair and both taps of
the middle pair carry the most.

Both rails carry the same 75.91 mA, which is the workload's peak power of 91.10 mW at 1.20 V (run 115,
typical corner). The sign-off's power check reports every instance's power, and this table sums it by
unit. The clock tree, the far-sink, branch, useful-skew and window buffers of the ECO, and the flow's repair and
hold buffers sit at the top level of the flat netlist and are counted apart; the clock tree is the
largest single share. The SRAM wrappers (``coef_mem``, ``capture_bank0`` to ``7``, ``chip_seq_bank0`` and ``1``)
include their macros.

.. Generated by: python3 scripts/power_by_unit.py --signoff build/signoff/full --run 115

.. table:: Power by unit at the workload's peak, typical corner (run 115)

   ================================================  ==========  ======  =========
   Unit or group                                     Power (mW)  Share   Instances
   ================================================  ==========  ======  =========
   (top level) clock tree and ECO clock buffers      28.141      30.9%   2,319
   ``u_interp``                                      17.764      19.5%   18,949
   ``u_error``                                       10.719      11.8%   14,883
   ``u_corr``                                        7.733       8.5%    11,011
   (top level) repair, hold and port buffers         4.897       5.4%    6,831
   ``coef_mem``                                      3.641       4.0%    175
   ``u_capture``                                     2.258       2.5%    1,508
   ``u_config``                                      2.107       2.3%    874
   ``u_input``                                       2.092       2.3%    143
   (top level) other cells, fill and taps            2.090       2.3%    441,103
   ``u_packer``                                      1.162       1.3%    2,489
   ``capture_bank4``                                 1.057       1.2%    307
   ``capture_bank7``                                 1.029       1.1%    329
   ``capture_bank1``                                 1.006       1.1%    323
   ``capture_bank0``                                 0.969       1.1%    295
   ``capture_bank6``                                 0.943       1.0%    278
   ``capture_bank2``                                 0.926       1.0%    268
   ``capture_bank5``                                 0.925       1.0%    265
   ``capture_bank3``                                 0.922       1.0%    270
   ``u_mbist``                                       0.396       0.4%    303
   ``chip_seq_bank0``                                0.183       0.2%    285
   ``u_tap``                                         0.112       0.1%    329
   ``chip_seq_bank1``                                0.015       0.0%    300
   ``u_reset_sync``                                  0.012       0.0%    4
   total                                             91.098      100.0%  503,841
   ================================================  ==========  ======  =========

.. figure:: ../runs/ir_map.png
   :width: 480
   :alt: Static IR drop of VDD and VSS in run 115

   Static IR drop of run 115 at the workload's peak power, ``VDD`` (top) and ``VSS`` (bottom), drawn
   by ``make ir-image`` (``scripts/ir_map.py``) from the sign-off's IR analysis of run 115.
   Each square of 7.56 um shows the largest drop among the cells in it, on one scale from 0 (dark blue)
   to 5.20 mV (red), which the strip at the bottom shows from left to right; 1.25 times peak power
   scales every drop by 1.25 (6.50 mV at most). Black squares hold no cell: the SRAM rows in the east
   and ``coef_mem`` in the south-west corner. The largest ``VDD`` drop is 5.08 mV at (47.0, 759.8) um
   and the largest ``VSS`` rise 5.20 mV at (12.5, 725.8) um, both at the west edge and about midway
   between the north and south taps.

Your TopMetal2 grid must do the following:

- Feed all 20 tap ends, each with its current from the table. A tap left open moves its current onto
  the others, and the block's IR and current density results assume all ten per rail.
- Keep its own drop within your share of the 2% limit. The drop adds to the block's, which in run 115 is
  5.08 mV (0.42%) on ``VDD`` and 5.20 mV (0.43%) on ``VSS`` at peak, and 0.54% at 1.25 times peak
  power. Against that figure, your grid may drop up to 1.46% (17.5 mV) to any tap at 1.25 times peak
  power.
- Carry the worst tap's 14.39 mA (the south ``VSS`` tap of the west pair in run 115, at 1.25 times peak)
  within 60% of the DC limits of the technology LEF. That takes at least 1.50 um of TopMetal2 (9.6 mA per
  um) and three TopVia2 cuts (6 mA a cut, reading the kit's figure per cut as
  ``scripts/check_current.py`` does).
- Land the TopVia2 cuts on the tap strap inside the die edge. The pin is only 1.64 um deep, and a
  TopVia2 needs 1.9 um of TopMetal1 around it. The strap is one 30 um shape of the rail from edge to
  edge, but the block's IR analysis fed only its ends.
- Meet the TopMetal2 density rule over the block (at least 25% in the technology LEF) with your grid
  and fill, since the block leaves TopMetal2 empty.

Current density
~~~~~~~~~~~~~~~

``scripts/check_current.py`` judges every strap, rail and via of both rails of run 115 at 1.25 times
the workload's peak power, from the sign-off's IR analysis, against 60% of the technology LEF's DC
limits. Every one passes. The worst of each layer, of either rail (``make check-current`` among run
115's sign-off checks):

===========  ======  =============  ===============  =========================================
Layer        Rail    Worst          60% of the       Ratio to that bound, and where
                                    LEF limit
===========  ======  =============  ===============  =========================================
Metal1       VDD     0.366 mA/um    0.600 mA/um      0.610, 0.44 um rail at (1589.3, 366.66)
Via1 to 3    VSS     0.034 mA/cut   0.240 mA/cut     0.143, 2 cuts at (1837.68, 778.68)
Metal4       VDD     0.194 mA/um    1.200 mA/um      0.161, 1 um strap at (257.68, 759.78)
Via4         VSS     0.038 mA/cut   0.240 mA/cut     0.157, 8 cuts at (277.68, 692.56)
Metal5       VDD     0.264 mA/um    1.200 mA/um      0.220, 2 um strap at (228.875, 12.56)
TopVia1      VDD     0.082 mA/cut   0.840 mA/cut     0.098, 4 cuts at (2026.68, 767.56)
TopMetal1    VSS     0.480 mA/um    9.000 mA/um      0.053, 30 um tap strap at (287.17, 15)
===========  ======  =============  ===============  =========================================

Metal1 inside cell pins (up to 0.127 mA) and Metal4 inside SRAM pins (up to 0.836 mA) are the
cells' and macros' own and are not judged.

Test
----

Scan chains
~~~~~~~~~~~

Every ``clk`` register is a scan flop (6,168 in run 115) on one of eight chains, stitched by location
after global placement (``flow/scan_stitch.tcl``). No chain is inverted. The 71 registers on ``tck``
(the TAP, run 115) are not on the chains.

.. include:: integration_pins.rst
   :start-after: .. begin chains
   :end-before: .. end chains

The flow writes no scan order file. ``scripts/integration_tables.py`` writes one when you add
``--scan-order FILE``, with one line per flop (chain, position counted from ``scan_in``, instance),
traced from the final database. ``scripts/scan_flush.py`` traced the same lengths from the final netlist
of run 115 and shifted 64 bits through every chain without a mismatch or an unknown, in a simulation
without delays.

To run scan test:

1. Hold ``trst_n`` low and stop ``tck``. The TAP's registers are not on the chains, so they stay in
   reset.
2. Raise ``test_mode`` and keep it high for the whole test. The reset synchronizers are then bypassed,
   and ``rst_n`` resets every ``clk`` register directly.
3. Keep ``rst_n`` high through every shift. Asserting it resets every ``clk`` register but the 13 of
   the BIST result at once, and so destroys the pattern in all eight chains.
4. Raise ``scan_en`` at least one shift period before the first shift edge. It is the test enable of
   every clock gate, and the gate's latch takes it while ``clk`` is low.
5. Shift on ``clk`` at 25 MHz, 772 cycles for the longest chain (run 115). ``scan_in`` and ``scan_en``
   must settle within 20 ns after a rising edge of ``clk``, and ``scan_out`` is valid from 20 ns after
   a rising edge until the next one.
6. Capture with ``scan_en`` low. The ``func`` mode times the capture paths at 133 MHz, so a capture
   pulse may run at the functional rate.
7. Leave with ``scan_en`` low, then ``test_mode`` low, then a reset of ``rst_n``. The state after a
   test is arbitrary.

TAP and memory BIST
~~~~~~~~~~~~~~~~~~~

The TAP has a 4-bit instruction register and four instructions: ``IDCODE`` (0001, 0x15A7054B, selected
after reset), ``MBIST_START`` (1000), ``MBIST_STATUS`` (1001) and ``BYPASS`` (1111 and every other code).
Registers and timing are in the interface document, sections TAP and Memory BIST. A run goes as
follows:

====  ===========================================  ================================================
Step  TAP action                                   What follows
====  ===========================================  ================================================
1     release ``trst_n`` with ``tms`` high and     the TAP leaves reset at the second ``tck`` edge,
      ``tck`` running, then read ``IDCODE``        and ``IDCODE`` reads 0x15A7054B
2     IR = ``MBIST_START``, DR = 5 bits with       the request rises at the falling edge of ``tck``
      [0] = 1 and [4:1] = fault injection select   in Update-DR, ``s_axis_tready`` falls within
                                                   five ``clk`` cycles of it, and a packet in
                                                   progress closes as interrupted
3     wait at least 20 us (about 400 ``tck``       March C- runs on all 11 macros in parallel
      cycles at 20 MHz)
4     IR = ``MBIST_STATUS``, read 16 bits until    [0] acknowledge, [1] done, [2] pass, [3] aborted,
      [1] is set                                   [14:4] fail flags of ``capture_bank0`` to ``7``,
                                                   ``coef_mem``, ``chip_seq_bank0`` and ``1``
5     IR = ``MBIST_START``, DR = 0                 the request falls and then the acknowledge, and a
                                                   new run starts only once the request was seen low
6     rewrite ``coef_mem`` and the chip sequence   BIST clears ``coef_valid`` and ``seq_valid``, and
      over the stream, then ``ARM`` again          ``ARM`` is refused until both are set
====  ===========================================  ================================================

A run takes 2,632 ``clk`` cycles from the edge that sees the synchronized request to done, of which 2,560
are March operations (six elements over 256 addresses, read and write counted apart) and the rest are
closing, draining and the handover. That is 19.8 us at 133 MHz. ``s_axis_tready`` is low for 2,631 of
those cycles in every BIST run of run 115's sign-off (on the RTL bench and in gate-level simulation of
the synthesized and the final netlist without delays), so the digitizer side must hold or drop its
words for that long. ``scripts/sdf_sim.py`` simulated run 115's final netlist with zero delay and with
the sign-off's delays at the slow and the fast corner, and gave the same 2,631 cycles and the expected
status for every select. Done reaches the TAP
two ``tck`` edges later. With a fault injection select n from 1 to 11, macro n - 1 in the order of the
fail flags fails its first read, so pass reads 0 and that macro's flag 1, which shows that the compare
path works.

Reset sequencing
----------------

At power-up:

1. Hold ``rst_n`` and ``trst_n`` low while the supply comes up. Assertion needs no clock.
2. Start ``clk`` and release ``rst_n``. ``s_axis_tready`` rises at the third rising edge of ``clk``
   after ``rst_n`` rises, and the first word can be accepted at the fourth.
3. Release ``trst_n`` whenever the TAP is needed, with ``tck`` running and ``tms`` high. Each domain
   resets alone, so the order of the two releases is free.
4. Send the configuration (next section), four or more sample words before the first start mark, and
   ``ARM`` 16 or more cycles before it (interface document, section Arming and start).

A reset of either domain in operation does what the interface document describes in its sections on
the reset of ``rst_n`` alone and of ``trst_n`` alone. Note that ``rst_n`` during a BIST run stops the
run, and a request still high is then answered as aborted, so clear the request (step 5 above, or
``trst_n``) before you ask for a new run.

Configuration stream
--------------------

Configuration packets share ``s_axis`` with the samples, so the digitizer receive logic must merge them
into the stream. A configuration word has ``s_axis_tuser[0]`` high and carries one command (opcode in
bits 127 to 120, address in 111 to 96, data in 63 to 0). The first word of a packet also has
``s_axis_tuser[1]`` high, and the last has ``s_axis_tlast`` high. ``s_axis_tuser[4:2]`` and the other
bits are ignored. The commands, registers and refusal rules are in the interface document, sections
Configuration words and Registers.

=============  =====================  =====================  ==============
Word           ``s_axis_tuser[0]``    ``s_axis_tuser[1]``    ``s_axis_tlast``
=============  =====================  =====================  ==============
sample         0                      packet start mark      end of packet
first command  1                      1                      1 if it is also the last
next commands  1                      0                      1 on the last
=============  =====================  =====================  ==============

The decoder aligns on ``s_axis_tuser[1]`` alone and does not use ``s_axis_tlast`` of a configuration
word. After a reset of ``rst_n`` and after BIST it discards configuration words until the first word
of a packet, and sets ``config_error`` if it discarded any, so always start a packet with its first
word. Configuration words may stand between sample words, though during a measured packet only a few
commands are accepted (interface document, section Configuration against traffic). Each word takes one
transfer and no sample position. Eight samples a word at 998.4 MS/s fill 124.8 million of the 133
million transfers a second, which leaves about 8.2 million for configuration and gaps.
``s_axis_tready`` is low only during a reset of ``rst_n`` and during BIST.

Known limitations
-----------------

- Run 115 is signed off: its sign-off with its views (run 116) ended in SIGNOFF PASS with 30 checks passed. Its setup slack is
  0.070 ns at the slow corner, inside the error unit (``u_error/discriminator[9]`` to
  ``u_error/e7_integral[6]``), while the worst port path has 0.191 ns (``s_axis_tdata[126]`` to
  ``u_config/setting_target[4]``). Its worst hold is 0.087 ns at the fast corner, from
  ``u_capture/u_din_south/value[79]`` to the scan input of ``u_interp/u_scheduler/balance[16]``, and
  the worst hold at a port is 0.094 ns, from ``s_axis_tdata[107]`` to ``u_input/config_data[107]``.
  Slew, load and fanout are met in every mode and corner (the largest load against its limit is 285.4
  fF against 300 fF on ``place28643``, and no SRAM output is over 90% of its 64 fF at the slow corner),
  clock pin slew is 110.69 ps at the typical corner (limit 150), port skew is 0.374 ns in ``shift``
  (limit 1.2), every loaded net has parasitics at every corner, and routing, antenna, DRC, LVS and IR
  (0.43%) pass. DRC passes the 590 rules of the sign-off's deck, which leaves out the kit's extra rules
  and density.
- Of the project's own checks on run 115, ``scripts/check_trunk.py`` fails, so the clock trunk is not
  yet on Metal4 and Metal5 alone. It finds 83 trunk nets that run 1,827 um off those layers beyond their
  pin access (release 1.0: 63 nets, 3,563 um), and the longest piece is 282.7 um of
  ``clknet_5_3__leaf_u_capture/u_din_south/register_clk`` on Metal3. The strict antenna reading of the
  GDS (``make check-antenna``) finds one gate over the ratio of 200: ``input1596``, the input buffer of
  ``rst_n``, at 200.6 from Metal5 up, on a net that carries no diode and that the sign-off's antenna
  check passes. The clock, SRAM diode, current, outline, scan and reset checks pass.
- The mean clock arrival changes from run to run (2.324 ns at the slow corner in run 115, 2.029 ns in
  release 1.0, run 71), so declare the mean of the run whose views you integrate.
- The 71 TAP registers are on ``tck``, which the chains do not use, so scan test does not reach them.
  ``IDCODE``, ``BYPASS`` and a BIST run exercise them through the TAP instead.
- The TAP has no boundary-scan register and no ``EXTEST`` or ``SAMPLE/PRELOAD``, because it serves only
  to start and read memory BIST (plan, section Clocking, test and resets). Link it behind your own TAP
  or give it test pins of its own.
- The sign-off holds the block alone to the whole 2% IR drop (1.6% at peak power), so the split of the
  limit between your grid and the block is still to be agreed.
- Peak power is the sign-off's figure at the typical corner (91.1 mW in run 115), the only corner its
  power check uses. No power figure exists at the slow or fast corner.
