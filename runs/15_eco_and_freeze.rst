Runs 31 to 34: the ECO stage, the split tau sums and the RTL freeze
===================================================================

Run 28 left four changes to make before the RTL freeze: an ECO stage that runs to the end, a shorter
loop path to tau, a wider row cut above the north SRAM rows and a diameter limit on the clock tree's
leaf clusters. Run 31 is the ECO stage on a copy of run 28's routed database. Run 32 is ``make
signoff FLOW_THREADS=8`` in a clean clone with all four changes. Runs 33 and 34 are CI.

ECO stage (run 31)
------------------

In run 28 the ECO's detailed router began with 569,156 violations after the touched nets' wires had
been taken off. Its log shows why. Track assignment handled 175,730 vertical and 271,346 horizontal
wires, as many as the first route of the whole block, because the router assigns tracks to every net
that has guides, and every net of a routed database keeps its guides. Each kept net so got a second
route over its first. With the guides of the kept nets cleared, track assignment handled only 13,494
and 16,334 wires, but the first iteration still counted 289,462 violations at 60%, most of them
between wires that the router had read back. The router cannot take up a routed block where it
stopped.

``flow/eco.tcl`` now takes the wires off every signal net after the repair and routes the whole block
again from its guides, which global routing has brought up to date for the changed nets. On run 28's
database (flow at commit 7b59086 with six threads, beside run 32):

==============================  ====================  ====================
Slack, extracted                Before the ECO        After the ECO
==============================  ====================  ====================
setup, slow                     -2.134 ns             -0.387 ns
hold, fast                      -0.079 ns             -0.061 ns
hold, typical                   -0.023 ns             +0.038 ns
slew and capacitance misses     92                    not read
==============================  ====================  ====================

The repair changed or added 428 cells, among them 87 hold buffers. The reroute went 21,761, 3,871,
3,463, 53, 9, 9 and 0 violations, and two antenna rounds (33, then 2 nets) routed clean, in 111 minutes
in all. The worst setup paths after it are the loop path to tau of run 28's RTL (-0.39 ns) and a
configuration clock gate's enable (-0.18 ns). One hold miss is left at the fast corner, the scan input
of ``u_interp/u_scheduler/chunk_base[7]`` at -0.072 ns. The repair had left every endpoint at +0.030
ns or more, so the reroute moved it by at least 0.1 ns, and the ECO now repairs hold with 0.1 ns to
spare (commit ad6f12c). The stage also times the typical corner now, where the SRAM inputs need their
longest hold.

Split tau sums
--------------

The loop path from ``u_error/e7_proportional`` to tau was 40 cells deep in run 28 and missed by 0.564
ns with the sign-off extraction, and its continuation to the ``coef_mem`` address by 0.457 ns. Each
candidate sum of tau is now reduced to two rows and added in two 9-bit halves, the upper one with and
without the carry, and the lower carry selects between the two limited upper outcomes (commit
fadcda0). The halves are a module of their own, ``tsa_add_pair``, since the area-oriented mapping folds
a split written inline back into a ripple carry. ``scripts/equiv_error.sh`` proves the new error unit
equal to that of commit 630b4a8 and to that of commit 41ef469 (the script's default), by induction
over three cycles with ``LOOP_GAIN`` held while a pulse is in E7 and E8. The bench, mutants and
coverage pass in CI (run 34).

Run 32
------

Run 32 is ``make signoff FLOW_THREADS=8`` in a clean clone of commit 7b59086, with the RTL of commit
fadcda0, the row cut above the R0 macros, leaf clusters of at most 100 um, slew and load repaired 20%
under the Liberty limits, and the new ECO stage. Its ECO stage ran at commit ad6f12c, whose only change
is the hold margin of 0.1 ns, taken in before the stage began.

=====================  ==========  ============================================================
Stage                  Time        Result
=====================  ==========  ============================================================
synthesis, floorplan   2 min       51,341 cells; core 2,597.28 x 1,440.18 um at 53%; two rows
                                   cut above the R0 macros
placement              9 min       setup -0.061 ns (ideal clocks), against -0.241 ns in run 28
clock tree             5 min       sinks 2.428 to 2.877 ns after the branch buffers; setup
                                   -0.006 ns, hold +0.049 ns after repair
global routing         34 min      no overflow; 562 buffers on slew and load; setup -0.455 ns
                                   (TNS -23.5 ns) on ``u_error/e7_integral[8]``, hold +0.050 ns
                                   with 211 delay cells
detailed routing       84 min      22,323, 4,026, 3,305, 90, 10, 10 and 0 violations in 47 min,
                                   then two antenna rounds (6 nets, then none)
ECO                    102 min     before: setup -0.786 ns, hold -0.262 ns, 15 slew and load
                                   misses; 1,513 cells changed or added, 653 of them hold
                                   buffers; reroute 22,027 to 0 in 7 iterations, then two
                                   antenna rounds (28 nets, then 2); after: setup -1.698 ns,
                                   hold +0.059 ns (ECO extraction)
GDS                    5 min
sign-off (-j 8)        28 min      SIGNOFF FAIL
own checks             3 min       scan flush, reset, current and outline pass; clock and
                                   trunk fail
=====================  ==========  ============================================================

The split tau sums did what they were for. The loop path is no longer among the worst at any stage,
placement is 0.18 ns better than in run 28, and global routing ends 0.78 ns better. The worst path
before the ECO runs from ``u_input/config_data[126]`` to the enable of a configuration segment's clock
gate (-0.786 ns), where the gate's clock arrives 0.72 ns before the launching register's and a
``sg13g2_nor2_1`` drives the long wire to it.

Two faults of the ECO stage itself spoil the database it wrote:

- Its hold repair with 0.1 ns to spare put ``sg13g2_dlygate4sd3_1`` cells after the ``test_mode`` port
  and behind the reset bypass mux, against removal checks that the flow SDC left on ``test_mode``.
  Recovery of the capture banks' dout registers then missed by 0.82 ns, and the ``rst_n`` bound in
  ``shift`` by 2.18 ns. Every sign-off mode holds ``scan_en`` and ``test_mode`` by case analysis, so
  the flow SDC now gives them no hold relation (commit 775e997).
- It wrote ``5_route.odb`` after its final extraction, and OpenRCX rewrites the stored wires without
  the router's min-area patches and without most of the marks of the trunk's wider rule. Loading the
  routed database from before the ECO and extracting it took its patches from 112,049 to none and its
  rule marks from 8,651 to 1,828. The database so lost every patch, which the sign-off's
  routing check counts as 9,822 min-area violations on Metal2 to Metal4, and the trunk segments
  read back at the minimum width (2,967 of them, ``check_trunk.py``). ``flow/eco.tcl`` now writes the
  database first (commit 5fed2dc).

The stage now also reads the flow SDC again after loading the routed database, whose stored copy of
the constraints predates the first fix (commit 8ba658d). On run 32's ``5_route_pre_eco.odb`` it read
them, repaired 745 hold endpoints with 661 buffers and went on to the reroute, which was stopped.
Neither fix has run through a whole ECO stage yet, and rerunning the stage from that database is the
next step.

Whole sign-off run
------------------

``signoff run`` with eight jobs ran every check in 28 minutes and ended SIGNOFF FAIL. Lock was not
applicable in the clone's folder.

============  ======  ============================================================================
Check         Result  Figures and first items
============  ======  ============================================================================
design        pass    14 of 14 items
size          pass    2 of 2, 51,341 cells
structure     pass    6 of 6
equiv         pass    6 of 6, with ``scan_en`` and ``test_mode`` at 0
rtl           pass    7 of 7
crossings     pass    10 of 10
placement     pass    3 of 3
bench         pass    16 of 16
gatesim       pass    24 of 24
coverage      pass    3 of 3
mutants       pass    2 of 2
routing       fail    5 of 9: 8,490 min-area violations on Metal2, 938 on Metal3, 394 on Metal4, and
                      5 spacing violations on Metal2
antenna       fail    ``u_capture/_0133_`` on Metal3 at ``u_capture/_1093_/A0``, ratio 309.82
                      against 200
lvs           pass    11 of 11
drc           open    3 of 4: M2.b, 3 markers at the router's spacing violations; NW.b1 is clean
grid          pass    7 of 7
power         pass    4 of 4, 87.7 mW
ir            pass    2 of 2
parasitics    pass    3 of 3
corners       pass    15 of 15
slack         open    55 of 60: setup -0.821 ns in ``func`` and ``mbist`` (72 endpoints, TNS -15.48
                      ns) from ``u_capture/load_word[0]`` to the read-back data register; recovery
                      -0.824 ns in ``func`` and ``mbist`` (130 endpoints) and -2.179 ns from
                      ``rst_n`` in ``shift`` (282 endpoints); no hold miss at any corner
electrical    open    16 of 28: slew up to 3.006 ns on 10 pins, capacitance up to 383.3 fF on 17
                      pins (``capture_bank7`` dout registers)
clocks        open    19 of 24: clock pin slew up to 644.4 ps at the typical corner on 26 pins;
                      port skew 0.530 ns at ``chip_seq_bank0/dout[13]`` (limit 0.5)
constrained   pass    26 of 26
exceptions    pass    3 of 3
sdc           pass    30 of 30
macros        pass    11 of 11
goals         pass    3 of 3
record        fail    17 of 20: power, worst setup and excepted endpoints differ from run 28's row
============  ======  ============================================================================

Against run 28, the NW.b1 markers are gone, hold has no miss at any corner, slew misses fell from 105
pins to 10 and load misses from 80 to 17, and clock pin slew from 1,325 to 644 ps. The own checks::

    scan_flush.py: PASS 8 chains, 6130 flops, 64 bits through each, 26 s
    reset_sim.py: PASS 7 control outputs known in every one of 200 cycles after reset, 2 run(s), 10 s
    check_clock.py: FAIL insertion delay 3.148 ns is above 3.0 ns at u_config/u_loop_gain/value[5];
                    skew 1.172 ns is above 0.6 ns (slow corner)
    check_trunk.py: FAIL 2967 trunk segments are narrower than 2 times the minimum; 58 trunk nets
                    run 1763 um beyond pin access off Metal4 and Metal5
    check_current.py: PASS every strap and via of 2 nets within 60% of its limit
    check_outline.py: PASS die 3.802 mm2, aspect 1.795, utilization 53.62%

The clock figures are of the trunk at the minimum width, so they wait for the ECO's rerun.

CI
--

CI at commit 925dcb5 (run 33) failed in ``check_floorplan.py``: chain 1 ended on
``u_config/u_status/value[33]``, which it took for a synchronizer's first stage because it counted
that flop's loads without looking through the repair buffers behind its output. It now counts them
through buffers, and a new bad case, ``floorplan_chain_synchronizer_end``, leaves a chain end feeding
one flop's D and is caught. CI at commit 26ea7a4 (run 34) passed in 21 min 23 s beside run 32: the
bench 16 of 16, mutants 28 of 30 (one set aside) and 19 of 20, coverage 99.72% of lines and 99.20% of
branches. CI at commit 5fed2dc (run 35) passed in 13 min 58 s.
