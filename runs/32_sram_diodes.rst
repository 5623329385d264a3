Runs 106 to 111: antenna diodes at the SRAM pins
=================================================

The sign-off's antenna check and the flow's own checker judge an SRAM pin by the areas in the SRAM's
LEF, and the kit's antenna deck on the GDS exempts a gate whose net reaches a diffusion through any
layer. Read strictly, so that a driver or diode protects a gate only from the layer that joins them,
and with the metal and gates inside the SRAMs, run 101's GDS breaks the ratio of 200 at SRAM inputs.
The runs below add a diode beside every SRAM input and every cell input that an SRAM drives, make the
strict reading a check of the project, and build and sign off the block again.

The strict reading of run 101's layout
--------------------------------------

Run 107 is ``make grt route eco gds FLOW_THREADS=7`` at fb8d60d, whose flow is run 101's, on run
106's clock tree database (the same inputs up to the clock tree). ``make check-antenna`` at 072894f on
its GDS (``scripts/antenna_strict.py``, 20 min on four threads) fails on four SRAMs::

    antenna_strict.py: 8 gate polygons in 4 instances over a cumulative ratio of 200 under the strict reading
        227.6  capture_bank3/u_macro (RM_IHPSG13_1P_256x64_c2_bm_bist) ... rules Ant.b_Metal4 Ant.b_Metal5 ...
        220.2  coef_mem/u_macro (RM_IHPSG13_1P_256x32_c2_bm_bist) ... rules Ant.b_Metal2 Ant.b_Metal3 ...
        202.4  capture_bank4/u_macro (RM_IHPSG13_1P_256x64_c2_bm_bist) ... rules Ant.b_Metal3 Ant.b_Metal4 ...
        201.4  capture_bank0/u_macro (RM_IHPSG13_1P_256x64_c2_bm_bist) ... rules Ant.b_Metal5 ...
    antenna_strict.py: FAIL 4 instances hold gates over the ratio of 200, the highest at 227.6

The script names the instance that holds each gate, not the pin that reaches it. ``make
check-diodes`` on run 107 finds 3,642 of 3,646 SRAM inputs and SRAM-driven cell inputs without a
diode within 20 um, since the flow's checker, which sees the SRAMs' LEF areas only, asks for almost
none there.

Diodes at the SRAM pins
-----------------------

``flow/macro_diodes.tcl`` (072894f) runs ahead of global routing. It gives each of the 2,974 SRAM
signal inputs a diode (``sg13g2_antennanp``) in the free site nearest to its pin past the 10 um
pin-side keep-out, locked, so that the legalizer moves the logic there aside, and then the 672 cell
inputs that SRAM outputs drive, in sites that their own cells do not hold. A last pass gives a cell
input that the legalizer pushed away a diode in a free site. On run 106's clock tree database:

=====================  ========  ====================  ====================  ========
Pass                   Diodes    Average displacement  Largest displacement  HPWL
=====================  ========  ====================  ====================  ========
SRAM inputs            2,974     0.3 um                55.9 um               +0.37%
Cell inputs            672       0.2 um                61.0 um               +0.20%
Cell inputs, free      2         0                     0                     0
=====================  ========  ====================  ====================  ========

The SRAM diodes lie within 20 um of their pins, in the first three rows past the keep-out. The ECO
keeps the diodes, and after its own edits it gives the pins that it moved behind new cells diodes of
their own.

Run 106 is ``make place cts grt route FLOW_THREADS=7`` at fb8d60d for the stages up to the clock tree
and at 072894f from global routing on. Global routing had no overflow, and the stage's repair left
-0.716 ns of setup (run 98: -0.643 ns). Detailed routing was clean after its antenna rounds (38 and 5
violations found) in 58 minutes. At the ECO's extraction the routed block had -0.285 ns of setup
(run 98: -0.212 ns) and -0.163 ns of hold.

The ECO round of run 106 placed 138 new SRAM diodes after its hold buffers and output buffers, while
the old diodes of those pins, no longer beside any pin of their nets, kept the sites beside the
SRAMs. Its antenna repair then found 60 violations, then 2 after each of three reroutes, and the
round was stopped. The log names neither net, so the cause is not shown. The ECO now takes out each
SRAM diode that no longer has a pin of its net within 20 um before it places the missing ones
(9eb032d); in run 108 that took out 140. On an antenna violation left, the round now writes its
database and an antenna report before it stops.

Run 108 is ``make eco FLOW_THREADS=7`` at 9eb032d on run 106's routed database, then ``make gds`` and
``make signoff-checks``. The round mirrored the cell of one split net, made its clock window, useful
skew, setup and hold edits (7,337 cells changed), took out 140 SRAM diodes left without their pin and
placed 138 new ones, and routed the block again. The detailed route was clean, and the antenna repair
found 65, 3 and 2 nets and then none. The round took 75 minutes. At its own extraction the setup was
+0.018 ns (slow) and the hold +0.016 ns (fast), with no slew or load miss.

Sign-off
--------

Run 109 is ``signoff run --record`` on run 108 at 5659ca0, with run 108's views committed. It passed
29 checks and failed ``electrical`` on one pin::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst capture_bank2/u_macro/A_DOUT[4] 64.24 fF (at most 64)
    note: antenna diodes count as capacitance, and not as fanout

The net runs 218 um from the SRAM pin to ``wire30719``, a repair buffer, and carries that buffer's
diode (1.1 fF). The ECO buffers an SRAM output at its pin where its extraction ahead of the reroute
puts the net within 15% of the 64 fF limit, so this net was below 54.4 fF there and came out of the
reroute over the limit. ``signoff/pending`` lists it, and run 111, the same run at 0abc835 with that
row, ended in SIGNOFF OPEN. The ``rtl`` check passed on run 108 (6,036 of 6,111 next states proved,
75 on 20,000 random cycles each, all 2,974 SRAM inputs), where it had failed to pair ``u_capture``'s
state register on run 101, so its two ``tool:`` rows came out.

=================================  ==========================================  ==========================================
Item                               Run 101 (strict reading, diodes: run 107)   Run 108
=================================  ==========================================  ==========================================
SRAM gates over 200, strict        4 (227.6, 220.2, 202.4, 201.4)              none
Other gates over 200, strict       none                                        ``input1596`` at 200.6
Pins with a diode within 20 um     4 of 3,646                                  3,639 of 3,646
Setup, slow (sign-off)             +0.037 ns                                   +0.018 ns
Hold, fast (sign-off)              +0.005 ns                                   +0.016 ns
Worst load                         62.87 fF (``capture_bank2`` A_DOUT[32])     64.24 fF (``capture_bank2`` A_DOUT[4]),
                                                                               over 64
``rtl``                            fails to pair 166 registers                 passes
Clock skew, slow                   0.899 ns                                    0.970 ns
Trunk off Metal4 and Metal5        241 nets, 6,143 um                          236 nets, 6,141 um
Power, utilization                 95.57 mW, 54.95%                            95.65 mW, 55.51%
=================================  ==========================================  ==========================================

Of the project's own checks on run 108, the scan flush, the reset simulation, current density, the
outline, ``check-synth`` and ``check-model`` (14.7 ps at most) pass. Four fail:

- ``check-antenna``: ``input1596/A`` (``sg13g2_buf_1``, the input buffer of ``rst_n``, 555 um of wire
  from the pin) at a cumulative ratio of 200.6 from Metal5 up. The net carries no diode, and the flow's
  checker and the sign-off's antenna check pass it.
- ``check-diodes``: 7 pins without a diode within 20 um, all inputs of the ECO's buffers at SRAM
  outputs (``dout_buf33407`` to ``dout_buf33419``), the farthest at 80.6 um. The ECO places their
  diodes in free sites only, with every other cell locked, and found none nearer.
- ``check-clock``: skew 0.970 ns at the slow corner (limit 0.6), from ``u_error/discriminator[0]`` at
  1.977 ns to ``u_interp/u_scheduler/chunk_base[52]`` at 2.947 ns, insertion 2.947 ns (limit 3.0).
- ``check-trunk``: 236 of 2,900 trunk nets run 6,141 um off Metal4 and Metal5.

Not done: the integration notes and the IR map were not redrawn from run 108, the BIST simulation
with extracted delays was not repeated, and no second ECO round on run 108 was run to the end.
