Run 37: the ECO stage again on run 32's database
================================================

Run 32's ECO stage had two faults. It wrote its database after OpenRCX's extraction, which takes the
router's min-area patches and most of the trunk's rule marks off the stored wires, and its hold repair
put delay cells after ``test_mode`` and behind the reset bypass mux. Commit 5fed2dc writes the database
first, and commits 775e997 and 8ba658d give ``test_mode`` and ``scan_en`` no hold relation in the flow
SDC and read that SDC again after loading. Run 37 is the ECO stage of commit a16fbc2 on run 32's routed
database from before its ECO, with eight threads, then ``make gds`` and a whole ``signoff run`` with the
configuration of commit 8c87128 and the RTL of commit fadcda0, from which the database was built.

ECO
---

The stage read the same misses as in run 32 (ECO extraction, before the fix of commit 8c87128):

==============================  ====================  ====================
Slack, ECO extraction           Before the ECO        After the ECO
==============================  ====================  ====================
setup, slow                     -0.786 ns             -0.588 ns
hold, fast                      -0.262 ns             +0.072 ns
hold, typical                   -0.254 ns             +0.132 ns
slew and capacitance misses     15                    not read
==============================  ====================  ====================

It repaired 745 hold endpoints with 661 buffers, inserted 14 buffers and resized 24 cells for slew,
load and setup, 1,529 cells in all. The reroute went from 22,001 violations to none in eight
iterations, and two antenna rounds (25, then 3 nets) routed clean. The stage wrote ``5_route.odb``
and ended with an error after its last report, because ``flow/eco.tcl`` had been edited while it ran.
The database is complete.

``scripts/wire_marks.py`` counts what the stored wires carry:

=================================  ==============  ==============
Stored wires                       Before the ECO  After the ECO
=================================  ==============  ==============
wired nets                         60,320          60,995
min-area patches                   112,049         112,090
rule marks                         8,651           8,620
nets with the clock_trunk rule     727             727
=================================  ==============  ==============

In run 32 the same database came out with no patch at all. No delay or hold cell sits after
``test_mode``, ``scan_en`` or ``rst_n`` within three buffer levels, nor anywhere in the 5,796 cells of
the tree behind ``u_reset_sync/_1_``.

Sign-off
--------

The sign-off ran with eight jobs (``signoff run ... -j 6``). 20 checks pass, among them lvs, gatesim,
equiv, rtl, mutants, coverage, ir and power (87.68 mW). Routing, antenna and DRC find nothing, so the
three pending rows of run 32 failed as stale, and NW.b1 and M2.b are clean.

==============================  ==============================  ==============================
Item                            Run 32                          Run 37
==============================  ==============================  ==============================
routing                         9,822 min-area, 5 spacing       none
antenna                         1 net (ratio 309.8)             none
DRC                             3 M2.b                          none
setup, slow, func               -0.821 ns (72 endpoints)        -0.699 ns (107, TNS -19.6 ns)
recovery, func and mbist        -0.824 ns (130)                 -0.367 ns (52)
recovery, shift (from rst_n)    -2.179 ns (282)                 -1.107 ns (237)
hold                            no miss                         -0.051 ns in shift, 3 endpoints
slew, slow                      10 pins, up to 3.006 ns         14 pins, up to 2.983 ns
load                            17 pins, up to 383.3 fF         18 pins, up to 394.7 fF
clock pin slew, typical         26 pins, up to 644.4 ps         26 pins, up to 635.4 ps
port skew                       0.530 ns                        0.531 ns
``check_clock.py``              3.148 ns, skew 1.172 ns         3.153 ns, skew 1.174 ns
``check_trunk.py``              2,967 narrow segments,          no narrow segment,
                                58 nets off Metal4 and Metal5   53 nets, 1,646 um off them
==============================  ==============================  ==============================

The setup miss is still the capture read-back select, which the RTL of commit e26bf2e removes. The
hold miss in shift is new, because the shift mode now times ``scan_en`` (commit 6ab12cb): the flow SDC
of this ECO still gave ``scan_en`` no hold relation. The crossings check failed in shift for the same
reason, since ``scan_en`` is free there and ``test_mode`` bypasses both reset synchronizers; the
configuration now lists those resets as a bypassed crossing in shift, and ``--only crossings`` then
passes (13 of 13). The sdc check wanted a port budget for ``scan_en`` in shift, which the
configuration now gives.

The recovery misses start at the reset synchronizer or at ``rst_n`` and end at the capture banks' read
registers. On the way the ECO put two things. Its ``repair_design`` mended fanout with two
``sg13g2_buf_1`` in series that drive 249 and 208 fF (1.16 and 1.38 ns), and its hold repair put a
``sg13g2_dlygate4sd3_1`` between the synchronizer and the bypass mux, 0.71 ns at the slow corner. That
delay cell serves removal at the fast corner: the configuration registers' gated clocks arrive 0.68 ns
after the synchronizer's, and without it the removal slack of ``u_config/u_energy_seed`` is +0.045 ns,
under the ECO's 0.1 ns hold margin. The recovery and removal window is as narrow as the clock skew
makes it. Commit 92bb6f0 keeps ``sg13g2_buf_1`` out of the ECO's ``repair_design``.

The clock figures did not move, so the ECO was not their cause. Two causes were read from the
sign-off extraction:

- The 26 register clock pins with slow edges are all in ``u_capture/u_din_south``. The tree builder's
  level-5 buffers of that gated branch were legalized away from the SRAM row, and each drives four
  registers at the end of a leaf wire of up to 875 um (635 ps of slew, 0.30 ns of wire delay at the
  typical corner).
- The latest sink, ``u_config/u_loop_gain``, and the port register ``chip_seq_bank0/dout[13]`` (the
  last flop of scan chain 7) hang from ``delaynet_98_clk``, a trunk net of three loads within 792 um of
  half perimeter that was routed with 3,932 um of wire around the SRAM rows on Metal4 and Metal5. Its
  far end is 0.75 ns behind its driver at the slow corner (a pi model of 1.19 kohm).

Own checks on run 37: scan flush, four-state reset, ``check_current.py`` and ``check_outline.py``
(53.63%, aspect 1.795, 3.802 mm2) pass; ``check_clock.py`` and ``check_trunk.py`` fail as the table
says.

Not done: the stage's timer used the platform's extraction, not the sign-off's, so its figures above
are not the sign-off's. Commit 8c87128 changes that for the next ECO.
