Run 36: the flow's parasitic estimates against the sign-off extraction
======================================================================

In run 32 global routing ended at setup -0.455 ns and hold +0.050 ns, the ECO stage's extraction found
hold -0.262 ns before its repair and setup -1.698 ns after its reroute, and the sign-off read setup
-0.821 ns. Run 36 measures where these figures part. It times run 32's final database
(``6_final.odb``, after the ECO) in the ``func`` mode with the sign-off's own libraries, SDC, derates,
propagated clocks and checks, and changes only the parasitics: the placement estimate and the
global-route estimate with the platform's ``setRC.tcl``, the same two estimates with the proposed
``flow/layer_rc.tcl``, the sign-off's extraction without its corner scale, and the sign-off SPEF
itself. Setup is read at the slow corner and hold at the fast and typical corners.

Every figure below comes from one command, which took 26 minutes on four threads::

    scripts/correlate/run.sh --flow-results RESULTS --signoff SIGNOFF --constraints CONSTRAINTS --work WORK

``RESULTS`` is run 32's ORFS results folder, ``SIGNOFF`` its ``signoff run`` folder and ``CONSTRAINTS``
the mode SDCs that this sign-off read. The report is ``WORK/correlation.txt``, the nets of the worst
paths are in ``WORK/path_nets.tsv``, and every session's slacks and path pins are in ``WORK/*.ends.tsv``
and ``WORK/*.retimed.tsv``.

Method
------

The sign-off sessions read the sign-off's own export of the database (``layout/final.odb``, the same
netlist with the tree builder's escaped names made plain), so that its SPEF reads without a missing
net. They reproduce the sign-off's slack of every endpoint and check at all three corners, 40,229 each,
to within 0.05 ps, the rounding of its report. The 300 worst setup paths at the slow corner and the 300
worst hold paths at the fast and typical corners were then timed again under each estimate through
exactly their pins, and each slack error was split into a clock part (launch and capture latency), a
data part and the rest (library check and CRPR). Every path was found in every source.

The global-route estimate is a fresh ``global_route`` of the final database with the flow's layers,
adjustments, SRAM blockages and 100 rounds, after the detailed wires were taken off. With the trunk's
double-width rule the router still had 17 gcells over capacity after 65 minutes and had begun again
four times with the rule taken off one more trunk net. It was therefore run with the rule off all 727
trunk nets, and then finished in a minute with no overflow. Pin access before it made no difference
(the same guides byte for byte).

Where the estimates part from the extraction
--------------------------------------------

The sign-off extracts with IHP's nominal rules and writes each corner's SPEF with the capacitance unit
scaled, 1.12 at the slow corner and 0.88 at the fast one::

    slow_1p08V_125C.spef:  *C_UNIT 1.12 PF
    fast_1p32V_m40C.spef:  *C_UNIT 0.88 PF
    typ_1p20V_25C.spef:    *C_UNIT 1 PF

Neither the estimates nor the ECO scale anything by corner. The extraction without that scale is 0.249
ns optimistic on average over the 1,000 worst setup endpoints, and 0.349 ns on the 100 worst paths.

A least-squares fit of the sign-off's C and R of every routed signal net against its routed length on
each layer and its vias gives the extraction's effective values (residual 5.3 fF and 1.0 ohm rms over
59,031 nets). R and via values are the same at every corner. Against them, ``setRC.tcl`` is far off in
resistance and on Metal5:

=========  ===========  ===========  ===========  ============  ============  ===========
Layer      setRC R      Fitted R     setRC / fit  setRC C       Fitted C,     setRC / fit
           (ohm/um)     (ohm/um)                  (fF/um)       slow (fF/um)
=========  ===========  ===========  ===========  ============  ============  ===========
Metal2     2.535        0.439        5.78         0.169         0.164         1.03
Metal3     1.543        0.441        3.50         0.183         0.189         0.97
Metal4     0.631        0.435        1.45         0.166         0.180         0.92
Metal5     0.684        0.440        1.55         0.086         0.206         0.42
TopMetal1  0.013 (LEF)  0.010        1.3          0.111 (LEF)   0.154         0.72
Via1-Via4  2 ohm        20.1 ohm     0.10
TopVia1    0.4 ohm      4.2 ohm      0.10
=========  ===========  ===========  ===========  ============  ============  ===========

The global router's wires are also 1.25 times as long as the detailed router's (5.24 against 4.20 m),
most of all on Metal2 (1.46) and Metal3 (1.35), where the lengths from each pin to its gcell centre
fall. So the global-route estimate puts 1.51 times the extracted capacitance and 8.45 times the
extracted resistance on Metal2, and 0.43 times the capacitance on Metal5.

The routed signal nets are 7.9% longer than the placement estimate's Steiner trees on average, but
the worst setup paths of run 32 run through nets with pins on both sides of an SRAM row, and there the
estimates fail whatever their RC. Of the 886 nets whose pins lie across an SRAM, 140 were routed more
than 1.5 times their global-route length (8 of the other 52,381 nets), and the detailed route carries
37% less TopMetal1 on these nets than the global route planned (53,097 against 84,586 um). The worst
sign-off path shows it. ``u_capture/_0862_`` joins two pins 201 um apart on either side of
``capture_bank3``. Global routing took it straight over the SRAM on TopMetal1 (223 um), while the
detailed route went round through the row gap (1,103 um), and the sign-off reads::

     5  251.1193    1.6121    1.3916    5.3145 ^ u_capture/_0962_/Y (sg13g2_nor2b_2)
     1  215.9478    2.0036    1.6656    7.7368 v u_capture/_1026_/Y (sg13g2_nand2_1)
                                       -0.8208   slack (VIOLATED)

The placement estimate put 34.7 fF on that net against 213.0 fF extracted, and timed the path at
+1.779 ns. The global-route estimate timed it at +2.101 ns.

Slack errors
------------

Errors are the estimate's slack minus the sign-off's, so a positive error is optimistic. The 90% column
is the error that nine endpoints in ten stay below.

Setup at the slow corner (ns):

=======================  ====================  ==========================  =======================
Source                   WNS (violators,       Error on the 1,000 worst    Error on the 100 worst
                         TNS)                  endpoints: mean, std, 90%   paths: mean [min, max]
=======================  ====================  ==========================  =======================
placement, setRC         -0.307 (3, -0.61)     +0.380, 0.510, +1.347       +1.089 [-0.323, +3.017]
global route, setRC      -0.261 (30, -3.63)    +0.412, 0.489, +1.013       +0.934 [-0.053, +3.211]
placement, layer_rc      -0.821 (51, -6.09)    +0.161, 0.456, +1.052       +0.777 [-0.327, +2.895]
global route, layer_rc   -0.912 (159, -26.20)  -0.082, 0.311, +0.237       +0.343 [-0.371, +2.834]
extraction, nominal C    -0.228 (9, -0.97)     +0.249, 0.116, +0.382       +0.349 [+0.164, +0.641]
sign-off                 -0.821 (72, -15.48)
=======================  ====================  ==========================  =======================

Hold (ns):

=======================  ==========  ==========================  ==========================  ==========================
Source                   WNS, fast   Error, fast, 1,000 worst    Error, fast, 100 worst      Error, typical, 1,000
                         (viol.)     endpoints: mean, std, 90%   paths: mean [min, max]      worst: mean, std, 90%
=======================  ==========  ==========================  ==========================  ==========================
placement, setRC         -0.004 (1)  +0.034, 0.068, +0.114       +0.063 [-0.044, +0.320]     +0.033, 0.066, +0.128
global route, setRC      -0.021 (1)  +0.020, 0.036, +0.053       +0.037 [-0.081, +0.185]     +0.019, 0.034, +0.056
placement, layer_rc      -0.137 (9)  +0.014, 0.036, +0.039       +0.015 [-0.158, +0.094]     +0.013, 0.032, +0.045
global route, layer_rc   -0.061 (3)  +0.008, 0.033, +0.035       +0.015 [-0.155, +0.096]     +0.008, 0.033, +0.048
extraction, nominal C    +0.064 (0)  +0.003, 0.006, +0.009       +0.007 [-0.005, +0.046]     0, 0, 0
sign-off                 +0.024 (0)
=======================  ==========  ==========================  ==========================  ==========================

With ``setRC.tcl`` neither stage predicts setup. Both are about 0.4 ns optimistic over the 1,000 worst
endpoints, with 0.5 ns of spread, and read the WNS 0.51 and 0.56 ns above the sign-off. Global routing
predicts hold better than placement, +0.020 ns on average with 0.036 ns of spread at the fast corner
against +0.034 and 0.068 ns.

Most of the setup error is in the data path. On the 100 worst setup paths the clock part is +0.115 ns
at placement and +0.066 ns at global routing with ``setRC.tcl``, against +0.952 and +0.858 ns of data.
By class, on the 300 worst setup paths (mean error, ns):

=========================================  =====  ============  ============  ============
Class                                      Paths  Placement,    Global        Global
                                                  setRC         route, setRC  route,
                                                                              layer_rc
=========================================  =====  ============  ============  ============
all                                        300    +0.732        +0.747        +0.138
a net with pins across an SRAM             125    +1.396        +1.187        +0.521
a net routed 1.5 times its Steiner length  144    +1.250        +1.017        +0.428
a net over 500 um                          208    +0.893        +0.983        +0.251
=========================================  =====  ============  ============  ============

Over every endpoint of its kind, the SRAM read paths are predicted well at both stages (672 endpoints,
-0.014 and -0.013 ns mean, std 0.10 ns), and clock gate enables worst (73 endpoints, +0.285 and +0.684
ns). Nets under 25 um are right to within a picosecond of wire delay in every source. On the long nets
of the worst setup paths, the wire delay of the nets with pins across an SRAM is 32 ps short per net at
placement and 42 ps short at global routing on average, and up to 596 and 675 ps short.

ECO timing against the sign-off
-------------------------------

The ECO session of run 32 was rebuilt from ``flow/eco.tcl`` as it ran and reproduces its figures
exactly. Its extraction and the sign-off's differ in these points:

- Rules: the platform's ``rcx_patterns.rules`` links to ``IHP_rcx_patterns.rules``, byte for byte the
  kit's file that the sign-off reads, so there is no difference.
- Via resistance: ``setRC.tcl`` writes 2 ohm (TopVia1 0.4 ohm) into the database's cut layers, and the
  sign-off sets the LEF's 20 ohm back before it extracts. OpenRCX does not use these values: the SPEF
  with either is the same, and both carry 20 ohm per via.
- Corners: the ECO reads one nominal SPEF for the slow, fast and typical corners, and the sign-off
  scales it by 1.12, 0.88 and 1.0.
- Constraints: the ECO times the flow SDC stored with the routed database, which leaves ``scan_en`` and
  ``test_mode`` free, and the sign-off times each mode's SDC with both fixed by case analysis. The
  ECO's worst path, -1.698 ns, is the ``rst_n`` bound through the reset bypass (``test_mode`` at 1),
  which the sign-off times only in ``shift``.
- Port budgets: the ECO's stored SDC holds the reference registers chosen at the clock tree, and the
  sign-off chooses them again from its own extraction at each corner. This moves only port paths.
- Libraries, derates (0.95 and 1.05), uncertainty (0.225 and 0.050 ns), propagated clocks, OCV, CRPR
  and the recovery and gated-clock checks are the same.

=======================================  ============  ============  ============  =====================
Step                                     Worst max,    Hold, fast    Hold,         ``load_word[0]`` to
                                         slow                        typical       ``value[58]``, slow
=======================================  ============  ============  ============  =====================
ECO as run                               -1.6978       +0.0590       +0.1244       -0.2276
with the sign-off's via resistances      -1.6978       +0.0590       +0.1244       -0.2276
and the corner scales                    -2.1851       +0.0244       +0.1294       -0.8208
and the ``func`` SDC (eco_timing.tcl)    -0.8244       +0.0244       +0.1295       -0.8208
sign-off                                 -0.8244       +0.0244       +0.1295       -0.8208
=======================================  ============  ============  ============  =====================

The worst ``func`` path, as the ECO timed it and as the corrected ECO-style session and the sign-off
time it (capacitance in pF there, in fF in the sign-off's report)::

    ECO as run:  1    0.1931    1.7931    1.5034    7.2422 v u_capture/_1026_/Y (sg13g2_nand2_1)
                                                    9.0806   data arrival time
                                                   -0.2276   slack (VIOLATED)
    corrected:   1    0.2159    2.0036    1.6656    7.7368 v u_capture/_1026_/Y (sg13g2_nand2_1)
                                                    9.7247   data arrival time
                                                   -0.8208   slack (VIOLATED)
    sign-off:    1  215.9478    2.0036    1.6656    7.7368 v u_capture/_1026_/Y (sg13g2_nand2_1)
                                                    9.7247   data arrival time
                                                   -0.8208   slack (VIOLATED)

With the scales and the mode SDC the ECO-style session equals the sign-off on every figure of the
table, to 0.1 ps. Its setup at the fast and typical corners still differs (+2.4887 against +2.5325 ns
and +1.9666 against +2.0232 ns), on the ``scan_out`` port paths, whose reference registers it picks
before the extraction. ``flow/eco_timing.tcl``, which ``flow/eco.tcl`` now sources, holds the
corrected extraction. It scales each corner's SPEF as the sign-off does and sets the LEF's cut
resistances back, and it leaves the SDC to the stage.

Proposal
--------

``flow/layer_rc.tcl`` gives the fitted layer values, per corner with the sign-off's scales, the vias at
20 ohm, and a placement wire RC per Steiner micron of 0.6 ohm/um and 0.180 fF/um (0.146 for clock nets)
at the typical corner. The resistance of 0.6 ohm/um is the wire's own with a little more. Spreading the
vias over the length as well (2.83 ohm/um) made long nets up to 1.5 ns too slow, and 1.1 ohm/um spread
the errors slightly more. The file can take the place of ``setRC.tcl`` through ``LAYER_PARASITICS_FILE``.

Global routing with ``layer_rc.tcl`` predicts the sign-off best. On the 1,000 worst setup endpoints
its error goes from +0.412 ns mean and 0.489 ns spread to -0.082 and 0.311 ns, with 90% of them no
more than 0.237 ns optimistic, and its WNS reads -0.912 against the sign-off's -0.821 ns. Its hold at
the fast corner is within +0.008 ns on average (std 0.033 ns). What it cannot see are the detours round
the SRAM rows, which leave the paths through nets across an SRAM 0.52 ns optimistic on average.

With these values, a setup margin of 0.25 ns at global routing (``SETUP_SLACK_MARGIN``, which ORFS
also applies to the repair after the clock tree) covers 90% of the 1,000 worst endpoints,
and the present hold margin of 0.05 ns covers 90% at both hold corners (0.035 and 0.048 ns). With the
ECO extracting as ``flow/eco_timing.tcl`` does, its timer equals the sign-off's, so its margins need
cover only the reroute that follows the repair. The nets across the SRAM rows need the router to keep
TopMetal1 crossings rather than a margin.

Not checked
-----------

- No flow run has used ``layer_rc.tcl``, ``eco_timing.tcl`` or the margins yet. Run 37's ECO stage
  ran before ``flow/eco.tcl`` sourced ``eco_timing.tcl``. The fit and the comparison
  use the same database, so the figures for the proposed values are in-sample.
- Only the ``func`` mode was correlated. The ``shift`` and ``mbist`` modes were not timed.
- The global route was made without the trunk rule and on the final netlist with the ECO's cells,
  where the flow's own global route of run 32 had the rule and not those cells.
- Why the detailed route left TopMetal1 for the row gaps on 140 crossing nets was not looked into.
- The 226 ``clkload`` cells' open outputs have no parasitics in any source, the sign-off included.
- Loading the mode SDCs into the ECO (``read_sdc -mode``) instead of the flow SDC was not tried.
