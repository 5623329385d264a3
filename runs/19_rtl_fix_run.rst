Runs 38, 40 and 41: the read-back fix through the flow
======================================================

Run 38 is ``make signoff FLOW_THREADS=8`` in a clean clone of commit 92bb6f0, with the RTL of commit
e26bf2e (the read-back bank held one-hot, the configuration targets decoded a word early), the shift
mode's timed ``scan_en`` and the ECO's ``sg13g2_buf_1`` ban. The clone took commit 8c87128 before its ECO
stage. Run 40 is the ECO stage of commit eb1bc45 on run 38's routed database, in a work folder of its
own. Run 41 is the clock tree and global routing of commit b3f0fad (the fitted wire parasitics of run
36, 0.25 ns of setup margin, clock sinks over 200 um buffered) from run 38's placement, with four
threads.

Run 38
------

Synthesis gave 51,381 cells. Placement ended at -0.056 ns, the clock tree at -0.027 ns and +0.042 ns of
hold, and global routing at -0.588 ns on ``u_error/e8_x[11]`` after 389 hold buffers, with no overflow.
Detailed routing, with its antenna rounds, was clean after 1 h 12 min. The ECO stage repaired 942 hold endpoints with 864
buffers and then stopped at its placement check (DPL-0033): the 21 new clock buffers inside modules
had stayed locked off the site grid, since the lock skipped only names that begin with the buffer's
prefix (fixed in commit eb1bc45). ``make signoff`` then streamed the GDS from the routed database
without the ECO and ran the whole sign-off on it.

========================================  ==============================  ==============================
Item                                      Run 37 (RTL fadcda0, ECO)       Run 38 (RTL e26bf2e, no ECO)
========================================  ==============================  ==============================
setup, slow, func                         -0.699 ns, 107 endpoints        -1.094 ns, 195 endpoints
worst setup path                          capture read-back select        ``u_interp/u_scheduler``
recovery and removal                      -0.367 ns, -1.107 ns in shift   no miss
hold                                      -0.051 ns in shift (3)          -0.320 ns slow, -0.251 ns fast
slew, slow                                14 pins, up to 2.983 ns         29 pins, up to 3.319 ns
load                                      18 pins, up to 394.7 fF         10 pins, up to 396.9 fF
clock pin slew, typical                   26 pins, up to 635.4 ps         62 pins, up to 606.6 ps
port skew                                 0.531 ns                        within 0.5 ns
routing, antenna, DRC                     clean                           clean
rtl                                       pass                            452 registers unpaired
``check_clock.py``, slow                  3.153 ns, skew 1.174 ns         2.963 ns, skew 1.053 ns
``check_trunk.py``                        53 nets, 1,646 um off           39 nets, 551 um off
                                          Metal4 and Metal5               Metal4 and Metal5
outline                                   53.63%, 1.795, 3.802 mm2        53.51%, 1.796, 3.804 mm2
========================================  ==============================  ==============================

Neither the read-back select nor a configuration gate enable is among the worst paths any more. The
worst setup path now runs from ``u_interp/u_scheduler/segment[1]`` through a ``sg13g2_xnor2_1`` that
drives 160 fF (2.05 ns of slew) and a ``sg13g2_nor3_2`` that drives 128 fF. The hold misses are SRAM data inputs, for example ``u_config/u_argument``
to ``chip_seq_bank0`` A_DIN, where the SRAM clock is the latest sink of the tree (2.963 ns) and the
configuration registers' clocks are among the earliest (1.910 ns). A large part of that skew is the
detour of the macro tree's trunk around the SRAM rows (see ``17_eco_rerun.rst``).

The sign-off's rtl check pairs the final netlist's registers with the RTL's. It failed on 452 of 6,190
registers and 4 SRAM write enables. ``u_capture/load_pick[0]`` resets to 1, and synthesis built it from
a reset-to-0 scan flop with an inverter on each side, so it was left without a partner, and with it
every register that the bank select reaches. equiv (the synthesis netlist) and all 24 gate-level runs
pass. The check is listed in ``signoff/pending`` until the register resets to 0.

``check_clock.py`` first read a skew of 1.304 ns, from an antenna diode that the antenna repair had put
on a clock net; antenna cells no longer count as sinks (commit 7486f63).

Run 40
------

On run 38's database the ECO of commit eb1bc45 put 64 buffers ahead of clock sinks over 400 um from
their drivers, read the misses with the sign-off's corner scaling (setup -1.094 ns, hold -0.392 ns
slow, -0.339 ns fast, -0.355 ns typical, 39 slew and load misses), inserted 13 buffers for slew and
load, repaired 942 hold endpoints with 864 buffers, and rerouted the block from 23,269 violations to
none; two antenna rounds left one net. It then stopped on unrouted nets, which it did not name, and
wrote no database, after about 105 minutes. The stage now names them and keeps the rerouted block
(commit 76aaba0). Its setup repair did not run with the sign-off's mode SDC, and no figure after the
reroute was read.

Run 41
------

Global routing with the fitted parasitics of run 36 reads setup more pessimistically than with the
platform's, as run 36 found it should:

========================================  ==============================  ==============================
Stage (estimate)                          Run 38 (platform RC)            Run 41 (fitted RC, margin 0.25)
========================================  ==============================  ==============================
clock tree, sink arrivals                 2.261 to 2.958 ns, 108 delay    2.071 to 2.685 ns, 70 delay
                                          buffers                         buffers, 167 far-sink buffers
after the tree, setup / hold              -0.027 / +0.042 ns              -0.203 / +0.050 ns
global routing, setup before repair       366 endpoints                   -2.143 ns, 472 endpoints
global routing, setup after repair        -0.588 ns                       -0.672 ns (``u_error/e6_y``)
global routing, hold buffers              389                             441
global routing time                       7 min                           36 min, NDR dropped on 2 nets
========================================  ==============================  ==============================

Sign-off read run 38's setup 0.51 ns worse than its global routing. In run 36 the fitted values read
the worst setup at global routing 0.09 ns worse than the sign-off, so the block is still about 0.6 to
0.7 ns short at global routing, and detailed routing should not start from there. The far-sink
buffers at 200 um added 79 trunk nets with the double rule and slowed global routing five times, so
the tree stage now uses 400 um (commit d29d146). Run 41 was not routed further.

Not done: no run has been routed with the fitted parasitics, no ECO has finished on the RTL of commit
e26bf2e, and runs/signoff.csv was written from run 38 (see the README).
