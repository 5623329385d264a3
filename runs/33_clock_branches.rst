Runs 113 to 116: the clock window by branches, SRAM output loads and diodes after legalization
==============================================================================================

Run 108, the mended RTL's block with its SRAM diodes, missed four checks: the sign-off's
``electrical`` (``capture_bank2/u_macro/A_DOUT[4]`` at 64.24 fF against 64 at the slow corner),
``check-clock`` (skew 0.970 ns against 0.6), ``check-trunk`` (236 of 2,900 trunk nets, 6,141 um off
Metal4 and Metal5) and ``check-diodes`` (seven SRAM-driven pins 20.5 to 80.6 um from their diodes).
The runs below find the cause of each on run 106's routed database, which run 108's ECO round started
from, change the ECO, and build and sign off the block again from that database.

The clock tree of run 106
-------------------------

``scripts/check_clock.py`` measures the arrival at every sink without derates. The same measurement on
run 106's routed database, with the ECO's extraction of it (``5_eco_before_slow.spef``), grouped by the
clock gate that each sink hangs behind, gives 74 gated branches, the ungated register tree and 22 sinks
on the macro tree:

==========================================  ======  ============  ============  ============
Branch (clock gate)                         Sinks   Earliest      Mean          Latest
==========================================  ======  ============  ============  ============
``u_corr/u_dot_gate``                       212     1.939 ns      2.145 ns      2.633 ns
``u_capture/u_din_north/u_gate``            128     1.946 ns      1.962 ns      1.994 ns
``u_error/u_e6_gate``                       121     1.964 ns      2.032 ns      2.441 ns
``u_error/u_e7_gate``                       136     1.982 ns      2.122 ns      2.632 ns
register tree, no gate                      1,479   1.982 ns      2.138 ns      2.705 ns
``u_packer/u_summary/u_gate``               256     2.018 ns      2.034 ns      2.054 ns
``u_interp/u_history_gate``                 352     2.419 ns      2.433 ns      2.449 ns
``u_config/u_tau_init/u_gate``              16      2.538 ns      2.539 ns      2.540 ns
``u_config/u_argument/u_gate``              74      2.202 ns      2.353 ns      2.890 ns
==========================================  ======  ============  ============  ============

Most gated branches hold their registers within 0.05 ns of each other, while the branches themselves
lie from 1.96 to 2.54 ns (their means). The tree builder balances a gated branch against the others
only coarsely. The spread inside the register tree and a few branches comes from useful-skew buffers
(``uskew_buf*``, up to four in a row) and from far-sink and crossing buffers. The two latest sinks,
``u_config/u_argument/value[66]`` and ``value[70]`` at 2.889 ns, hang behind ``clkfar_buf31132``,
whose input stage took 0.681 ns: the buffer stands beside registers placed north of
``capture_bank4``, and its branch's leaves are south of that SRAM row, so the trunk reaches it round
the row.

Run 108's ECO round brought the sinks into its window leaf net by leaf net: it put 2,120 window
buffers at the early registers of leaf nets and left the earliest ones, whose outputs had under 0.1 ns of setup to
spare, where they were. The window hung from the latest sink that no useful-skew buffer delayed, which
was ``value[66]`` at 3.034 ns with the derate. Each leaf net whose registers all moved behind window
buffers then fed only buffers, and so became a trunk net: run 108 had 2,883 trunk nets of ``clk``
against 797 on run 106's routed database, and the round routed 2,090 changed trunk nets globally
without the trunk rule.

The ECO's clock window (edfcee3)
--------------------------------

``flow/clock_window.tcl`` now works in this order, pass by pass:

#. A far-sink or crossing buffer whose sinks lie past the latest other sink is fed from higher up its
   own branch, one tree buffer at a time, up to the lowest net that brings its sinks to that sink,
   without passing a clock gate, on a net with fewer than eight loads, and only where its registers
   keep 0.1 ns of setup on their inputs.
#. Useful-skew buffers past that sink whose registers keep 0.1 ns of setup without them come out, as
   before.
#. The window hangs from the latest sink of all, useful skew included. Each branch whose sinks lie
   ahead of the window, and whose latest sink leaves room for a step of about 0.1 ns, gets one buffer
   of its driver's size beside its driver, which takes all of the driver's loads. The highest such
   branch is taken, so a whole gated branch moves behind one buffer.
#. Only in a pass that moves no branch do the early registers of branches that cannot move whole get
   window buffers of their own, where their outputs keep 0.1 ns of setup.

The window is 0.54 ns with the constraints' 5% late derate (0.58 before), about 0.51 ns without it, so
as to leave room for the reroute and for the new clock nets, which have no wires until then. A trial
of the window stage alone on run 106's routed database (the ECO script up to its report after the
window) ended with every sink from 2.234 to 2.774 ns with the derate, after eight passes with 87
changes: eight far-sink and crossing buffers fed from higher up (``clkfar_buf31132`` 0.532 ns
earlier), eight useful-skew buffers taken out, and 71 branch and window buffers, nine of them window
buffers at the early registers of a leaf net. The ECO's timer read -0.212 ns of setup after the window, where run 108's read
-0.146 ns after its own.

SRAM output loads
-----------------

``capture_bank2/u_macro/A_DOUT[4]`` drives a 218 um wire to ``wire30719``, a repair buffer, and that
buffer's diode. The wire and its loads are the same on run 106's routed database and on run 108's
final one, but the load rose from 41.1 fF (the ECO's extraction before its reroute) to 64.24 fF (its
extraction after it, and the sign-off's), since the reroute gave the wire new neighbours. The ECO
buffered an SRAM output at its pin where the load was over 85% of 64 fF. It now does so over 60%
(38.4 fF), since the rise was 1.56 times and 64 / 1.56 is 41 fF. That buffers 114 of the 672 SRAM
outputs of run 106 (29 at 85%). After its final extraction the round lists every SRAM output over 90%
of the limit.

SRAM diodes at the ECO's buffers
--------------------------------

Run 108's round placed the diodes of its new SRAM-driven pins before its legalization, beside the
SRAM pins at which the output buffers had been inserted, and the legalizer then moved seven of those
buffers 20.5 to 80.6 um away. The diodes now follow the legalization, in free sites beside each
buffer's final place, and a second legalization follows them.

Run 113: the ECO round at edfcee3
---------------------------------

Run 113 is the ECO round at edfcee3 (``flow/eco.tcl`` with ``NUM_CORES=12``) on run 106's routed
database, the database from which run 108's round started, followed by ``make gds`` and ``make
signoff-checks``. The ECO's extraction of that database was run 108's (the same database gives the
same extraction), so only the round itself ran. It took 42 minutes::

    eco: before slow setup -0.285 ns, hold -0.020 ns
    eco: before, clock arrivals spread over 0.998 ns (window 0.540 ns)
    eco_buffers: 114 buffers at SRAM outputs
    clock_window: 87 changes, sinks from 2.234 to 2.774 ns, window 2.234 to 2.774 ns
    eco: after the clock window slow setup -0.212 ns, hold 0.032 ns
    eco: after setup buffers, new nets without wires slow setup -0.055 ns, hold 0.032 ns
    macro_diodes: 224 diodes without their pin taken out, 222 placed (sram, cell pins)
    eco: 2527 cells changed, added or removed, 7781 nets on their pins, wires taken off 62303 nets (all)
    eco: 141 changed trunk nets routed globally without the trunk rule
    eco: no antenna violation after 3 repairs
    eco: after slow setup -0.043 ns, hold 0.051 ns
    eco: after fast setup 2.364 ns, hold 0.016 ns
    eco_buffers: 0 SRAM outputs over 90% of their limit, 0 over it

Run 108's round changed 7,337 cells and routed 2,090 changed trunk nets without the rule. One path
missed after the reroute, by 0.043 ns (TNS -0.043 ns): ``u_error/discriminator[9]``, whose branch the
window had moved about 0.35 ns later behind three branch buffers, into ``u_error/e7_integral[6]``, behind four useful-skew buffers. The
round's estimate before the reroute had met it.

``make signoff-checks`` on run 113 (beside run 114) ended in SIGNOFF FAIL on ``slack`` (that path, in
``func`` and ``mbist``), ``rebuilt`` and ``record`` (run 108's views and record), and ``electrical``
only for its pending row of run 108's load, under which nothing failed any more. Of the project's own
checks:

- ``check-clock``: pass, insertion 2.693 ns and skew 0.561 ns at the slow corner (run 108: 2.947 and
  0.970 ns); 1.226 and 0.297 ns at the fast corner.
- ``check-diodes``: pass, 3,646 of 3,646 pins with a diode within 20 um (median 15.8 um).
- ``check-trunk``: fail, 79 trunk nets run 1,768 um off Metal4 and Metal5 (run 108: 236 nets, 6,141 um),
  the longest piece 102.7 um of ``clknet_4_8__leaf_tck`` on Metal3.
- ``check-antenna``: fail on ``input1596`` alone, at 200.6; no SRAM gate over 200.
- scan flush, reset, current, outline (54.89%) and ``check-synth``: pass.

Run 114: a timing round (b830061)
---------------------------------

A later ECO round now takes only the timing edits (``ECO_EDITS=timing``): useful skew under the latest
sink, sizing, setup buffers and hold repair. It keeps the clock window as it finds it, and neither
buffers far sinks, SRAM outputs or loads nor moves registers to earlier clocks. ``make signoff`` runs
two rounds, the first with all edits. Run 114 is ``make eco ECO_EDITS=timing FLOW_THREADS=8`` at
b830061 on run 113's database, 50 minutes beside run 113's checks::

    eco: before slow setup -0.043 ns, hold 0.051 ns
    eco: before, clock arrivals spread over 0.589 ns (window 0.540 ns)
    eco: the clock window stays at 2.288 to 2.828 ns
    useful_skew: 1 buffers on clock pins of clk
    eco: after useful skew slow setup 0.041 ns, hold 0.051 ns
    eco_buffers: 3 buffers behind weak drivers on setup paths
    [INFO RSZ-0032] Inserted 124 hold buffers.
    eco: 260 cells changed, added or removed, 4044 nets on their pins, wires taken off 63190 nets (all)
    eco: no antenna violation after 2 repairs
    eco: after slow setup -0.023 ns, hold 0.238 ns
    eco: after fast setup 2.432 ns, hold 0.077 ns

The useful-skew buffer on ``u_error/e7_integral[6]`` took the path to +0.041 ns ahead of the reroute,
which met the round's margin of 0.03 ns, so no cell was sized; after the reroute the same path was at
-0.023 ns (TNS -0.023 ns). The next paths were SRAM reads into ``capture_bank4/dout[2]`` (+0.03 ns)
and ``u_error/e7_proportional[8]`` (+0.06 ns). The checks of run 114 were stopped.

Run 115: the timing round with 0.1 ns of setup margin (d268fc5)
----------------------------------------------------------------

A timing round now repairs setup with 0.1 ns to spare (``ECO_SETUP_MARGIN``), the first round keeping
its 0.03 ns. Run 115 is the round at d268fc5 (``flow/eco.tcl`` with ``TSA_ECO_EDITS=timing``,
``TSA_ECO_SETUP_MARGIN=0.10`` and ``NUM_CORES=12``, as ``make eco ECO_EDITS=timing`` gives it) on run
113's database, with run 114's extraction of that same database, followed by ``make gds`` and ``make
signoff-checks``. It took 42 minutes::

    eco: before slow setup -0.043 ns, hold 0.051 ns
    useful_skew: 1 buffers on clock pins of clk
    eco: after useful skew slow setup 0.041 ns, hold 0.051 ns
    [INFO RSZ-0094] Found 6 endpoints with setup violations.
    [INFO RSZ-0051] Resized 5 instances: 5 up, 0 up match, 0 down, 0 VT
    eco_buffers: 5 buffers behind weak drivers on setup paths
    [INFO RSZ-0032] Inserted 124 hold buffers.
    eco: 271 cells changed, added or removed, 4065 nets on their pins, wires taken off 63190 nets (all)
    eco: 2 changed trunk nets routed globally without the trunk rule
    eco: no antenna violation after 2 repairs
    eco: after slow setup 0.070 ns, hold 0.225 ns
    eco: after fast setup 2.398 ns, hold 0.087 ns
    eco_buffers: 0 SRAM outputs over 90% of their limit, 0 over it

The antenna repairs found 54 and 7 nets after the first two routes, and none after the third.

``make signoff-checks FLOW_THREADS=12`` on run 115: the sign-off ended in SIGNOFF FAIL with 28 checks
passing, on ``rebuilt`` and ``record`` (run 108's views and record: excepted endpoints 12,652 against
12,628, power 91.098 mW against 95.647 mW) and on the stale pending row of ``electrical``. ``slack``
passes in every mode and corner: setup +0.070 ns at the slow corner (``u_error/discriminator[9]`` to
``u_error/e7_integral[6]``), hold +0.087 ns at the fast corner. Of the project's own checks:

- ``check-clock``: pass, insertion 2.698 ns and skew 0.565 ns at the slow corner over 6,190 sinks, from
  2.133 ns to 2.698 ns (``u_interp/u_scheduler/chunk_pulses[22]``); 2.832 and 0.593 ns with the late
  derate. At the fast corner 1.231 and 0.301 ns.
- ``check-diodes``: pass, 3,646 of 3,646 pins within 20 um.
- ``check-trunk``: fail. 881 trunk nets (run 108: 2,900) hold 176,956 um of wire, 96.3% on Metal4 and
  Metal5 and 2.7% of pin access; 83 nets run 1,827 um beyond pin access off those layers (Metal2 154 um,
  Metal3 1,631 um, TopMetal1 43 um), the longest piece 282.7 um of
  ``clknet_5_3__leaf_u_capture/u_din_south/register_clk`` on Metal3. On run 106's routed database,
  before any ECO, the same check finds 71 nets and 2,185 um. Release 1.0 listed 63 nets and 3,563 um.
- ``check-antenna``: run on its own beside the checks (1,339 s), and stopped in the checks. It fails on
  ``input1596`` alone, the input buffer of ``rst_n``, at 200.6 from Metal5 up; no SRAM gate is over 200.
- ``check-outline`` failed in the checks, since run 115's build folder lacked the floorplan folder that
  the check reads; with run 106's folder, from which the block was built, it passes: 3.809 mm2, aspect
  1.789, utilization 54.94%.
- scan flush (8 chains, 6,168 flops), reset, current density and ``check-synth``: pass.

``make check-model`` on run 115's views passes, every port of the six Liberty views within 20 ps of the
flat block, the worst +14.7 ps (``trst_n`` setup in ``shift``, slow corner, 50 fF). ``scripts/sdf_sim.py``
on run 115's final netlist passes with zero delay (BIST 13 runs and the latency replay, 3.3 min), and
with the sign-off's delays of the slow corner (42.4 min) and of the fast corner (41.0 min), each
with the SDF written from the sign-off's extraction of run 115 and the latency replay without a
mismatch. Every BIST run holds
``s_axis_tready`` low for 2,631 cycles, and each fault select fails its own macro.

Run 116: the record
-------------------

Run 116 is ``signoff run signoff/tsa.toml --record -j 8`` on run 115's results at b5043af, which holds
run 115's views in ``views/`` and ``signoff/pending`` without the rows of ``check_clock``,
``check_diodes`` and ``electrical``. It ended in **SIGNOFF PASS** in 19 minutes: 30 checks pass, among
them ``lock``, ``rebuilt`` (8 of 8 views equal to the ones rebuilt), ``electrical`` (28 of 28),
``slack`` (60 of 60), ``rtl``, ``drc`` and ``lvs``, and ``frozen``, ``levels``, ``faults`` and
``record`` have nothing to judge (the record writes its 19 figures to ``runs/signoff.csv``)::

    figures: bench_pulses_per_kcycle=1000 bench_peak_start_ns=2881 bench_peak_end_ns=25427
      bench_record_latency_cycles=15 bench_loop_latency_cycles=10 synth_cells=51542
      die_area_um2=3.8085e+06 core_area_um2=3.7469e+06 cell_area_um2=1.0773e+06
      wire_length_um=4.1494e+06 power_mw=91.098 period_ns=7.518 setup_slack_ns=0.070221
      hold_slack_ns=0.086945 timed_endpoints=66924 exceptions=13 excepted_endpoints=12652
      max_delays_ns=27.518 die_aspect=1.789
    SIGNOFF PASS tsa: 30 passed; not applicable: frozen, levels, faults, record

``signoff/pending`` keeps two rows of the project's own checks, with run 115's figures: the trunk's
layers and ``input1596`` under the strict antenna reading.

Run 115's views
---------------

The committed views, written by ``make handoff`` from run 115's final database and the sign-off's
extraction, and found equal to the ones rebuilt by run 116's ``rebuilt`` check:

=============================  =======  ====================================================================
View                           Bytes    SHA-256
=============================  =======  ====================================================================
``views/tsa.lef``              59,469   ``4a6d41ebe2bdd14f2c01a9af91acf3a74fe6671c96ffc9c09e4ed0085b00264d``
``views/tsa_func_slow.lib``    419,977  ``2e637443e3ed51bda0edaff53d1be8e57a8988b96c24d02f0a32d25690bdba09``
``views/tsa_func_typ.lib``     420,008  ``5bbb7c68d68b5bb086f90b0aca3238ae051a6120e00513f5efbb472094fa77cf``
``views/tsa_func_fast.lib``    420,150  ``719c1b3898c8d273c14005f7a1b842e7a567c7f04475c4bee243894d1480248e``
``views/tsa_shift_slow.lib``   421,890  ``100ebceed60efea3631de417a76acb54e288ff1e8cc5afa063dc817ae220a906``
``views/tsa_shift_typ.lib``    421,919  ``b95ab21fc525ffa7d9aca9df755ea9342da15bccfbb0d15675cb003778d1c74b``
``views/tsa_shift_fast.lib``   422,058  ``35305cce00d5c136a01d2e2d003d155de2663657690104abcdc11ade4b1aa4fd``
``views/tsa_integration.sdc``  6,830    ``f318fae0992ca0c8374f402144f0aff8e250aaaea35a937ba2fa845f045bf9f3``
=============================  =======  ====================================================================

The views too large to commit, as run 115's ``make handoff`` wrote them into ``build/handoff/`` (the GDS
is the flow's ``6_final.gds``, byte for byte):

=================  ===========  ====================================================================
View               Bytes        SHA-256
=================  ===========  ====================================================================
``tsa.gds``        105,856,470  ``a997a77f05aeeeae81831adf9a281579cfd25996150baa3f66f79fedbfbd3fd2``
``tsa_slow.spef``  76,019,524   ``e3cc1d64875cef8cd99722a07b81dc7e6f7a46d7ed2f9a781d697ab5143e2afb``
``tsa_typ.spef``   76,019,521   ``73646ec648018b8b9a90d8f2f4562aefdf24f5caca96cd7b6f76c7c6be431a72``
``tsa_fast.spef``  76,019,524   ``32d1185391eebba5549f1e55f873f78eaea08ea7c6ed876b6993ac856f053acd``
``tsa.v``          11,985,122   ``fdaafdbd466ab17cb8b16e2c45583dcda45c6671dddb783b7a64aadeab95dc4e``
``tsa_pg.v``       13,979,883   ``a3f719073a6ed4145b76ff7d0996ae9bcd86115f65b43b2a5c874939d16a177b``
=================  ===========  ====================================================================

Run 117: CI
-----------

``.ci/run`` in a clean clone of b5043af with an empty ``HOME`` passed every step of ``make ci`` in
12 min 6 s on 15 cores, the check self-tests among them.
