Flow runs
=========

Each row is one run of the flow. Setup figures are at the slow corner and hold at the fast corner, both
with ideal clocks and estimated wire parasitics, in the ``func`` mode unless the row says otherwise. From
run 13 on, figures after the clock tree are with propagated clocks, and those at global routing with its
parasitics. Overflow is the global placer's final overflow, or the global router's where one was run. Runs
24, 28, 32, 37, 38, 43, 45, 50, 52, 58, 64 and 65 have reached a GDS, and their DRC counts are in their records. Utilization is cells and macros without
fill over the core. Runs that decided something have a record.

=====  ==============  ========================  ===========  ========  =========  ==================  ===========  ==================================
Run    Cells (synth)   Stage reached             Setup WNS    TNS       Hold WNS   Overflow            Utilization  Record
=====  ==============  ========================  ===========  ========  =========  ==================  ===========  ==================================
1      95,624          global placement,         not timed    n/a       n/a        0.47 (placer)       n/a          ``01_routability_placement.rst``
                       stopped after 15 min
2      80,007          detailed placement        -1.122 ns    -298.5    -0.269 ns  0.099 (placer)      49.4%        ``02_placed_timing.rst``
                                                 (flow SDC)
3      80,007          early sign-off on run 2   n/a          n/a       n/a        n/a                 n/a          ``03_early_budgets.rst``
4      65,005          detailed placement with   -0.059 ns    -0.29     not timed  0.099 (placer)      not taken    none
                       setup repair              (flow SDC)
5      66,605          detailed placement        -0.058 ns    -0.3      -0.265 ns  0.099 (placer)      49.8%        none
6      66,605          resize, stopped in        -5.382 ns    -3,879    not timed  0.10 (placer)       n/a          ``04_timing_driven.rst``
                       setup repair              (flow SDC)
7      66,544 to       synthesis at ``LANES``    n/a          n/a       n/a        n/a                 n/a          ``05_lanes.rst``
       83,159          4, 5 and 6
8      66,533          detailed placement, then  -0.165 ns    -0.4      -0.266 ns  0.10 (placer),      49.9%        ``06_ci_baseline.rst``
                       global route (probe)                                        0 (router)
9      44,804 to       synthesis at ``LANES``    n/a          n/a       n/a        n/a                 n/a          ``08_abc_mapping.rst``
       55,007          4, 5 and 6, own ABC
                       script
10     44,804          detailed placement        -0.095 ns    -0.9      -0.263 ns  not read            not taken    ``08_abc_mapping.rst``
11     44,804          CI, stopped at the        -0.095 ns    -0.9      -0.263 ns  not read            50.7%        ``09_chain_balance.rst``
                       floorplan check
12     44,804          CI, detailed placement    -0.082 ns    -1.1      -0.262 ns  not read            50.7%        ``09_chain_balance.rst``
13     44,804          clock tree, then global   -0.495 ns    -25.7     +0.014 ns  about 7,300         not taken    ``10_first_route.rst``
                       route stopped after 55    (after the                                (router)
                       rounds                    tree)
14     44,804          global route, then        -12.743 ns   -1,061    -0.935 ns  0 (router)          not taken    ``10_first_route.rst``
                       detailed route stopped
                       after 2 iterations
15     44,804          CI at 57aae9c, all steps  -0.082 ns    -1.1      -0.262 ns  not read            50.7%        none (same placed figures as run
                       passed in 17 min 22 s                                                                          12)
16     44,793          global route with         -1.276 ns    -146      not taken  153 cells over by   not taken    ``11_crossings_and_tree.rst``
                       repair, stopped in        (global                           one track (router)
                       repair                    route)
16c    44,793          global route, trunk on    -1.077 ns    -167      not taken  0 in the round      not taken    ``11_crossings_and_tree.rst``
                       Metal4 and Metal5,        (global                           reports (router)
                       stopped in repair         route)
16d    44,793          detailed route without    not timed    n/a       n/a        51 cells over by    not taken    ``11_crossings_and_tree.rst``
                       repair, stopped at 9                                        one track (router)
                       violations after 28
                       iterations
17     50,172          detailed placement,       -0.809 ns    -15.3     not taken  not read            not taken    ``11_crossings_and_tree.rst``
                       ``&syn2`` mapping
18     47,877          detailed placement, loop  -0.145 ns    -0.8      not taken  not read            not taken    ``11_crossings_and_tree.rst``
                       filter rewritten
19     49,027          make signoff from a       -1.547 ns    -79.9     +0.050 ns  0 (router)          50.5%        ``12_first_full_run.rst``
                       clean clone: detailed     (global                (global
                       route to 0 violations,    route)                 route)
                       antenna rounds stopped
20     49,027          CI at 5fd55e3, all steps  -0.410 ns    -2.7      not read   not read            50.5%        none (same placed figures as run
                       passed in 18 min 0 s                                                                           19)
                       beside run 19
21     49,418          detailed placement,       -0.269 ns    -1.4      not taken  not read            not taken    ``12_first_full_run.rst``
                       scheduler decision path
                       shortened
22     49,418          CI at 6198936, all steps  -0.269 ns    -1.4      not read   not read            50.5%        none (same placed figures as run
                       passed in 19 min 20 s                                                                        21)
23     49,418          detailed route, stopped   -1.007 ns    -58.5     +0.050 ns  0 (router)          not taken    ``13_first_signoff.rst``
                       at 441 violations after   (global                (global
                       14 iterations             route)                 route)
24     49,418          run 23 routed 5           -2.533 ns    -59.3     -0.192 ns  0 (router)          not taken    ``13_first_signoff.rst``
                       iterations, GDS, whole    (sign-off)             (sign-
                       sign-off run                                     off)
25     49,418          run 23's tree routed      -0.999 ns    -59.9     not read   0 (router)          not taken    ``13_first_signoff.rst``
                       again, Metal4 kept off    (global
                       the SRAMs                 route)
26     51,200          detailed placement,       -0.241 ns    -2.8      not taken  not read            not taken    ``13_first_signoff.rst``
                       three timing changes
27     51,200          CI at 1a10d6c, all steps  -0.241 ns    -2.8      not read   not read            not read     none (same placed figures as run
                       passed in 18 min 27 s                                                                        26)
28     51,200          detailed route with no    -2.959 ns    -60.7     -0.070 ns  0 (router)          not taken    ``14_routed_signoff.rst``
                       violation, GDS, whole     (sign-off)             (sign-
                       sign-off run; ECO                                off)
                       stopped
29     51,200          CI at 09d99b7, all steps  not read     not read  not read   not read            not read     none
                       passed in 23 min 41 s
30     51,200          CI at 18f17cd, all steps  not read     not read  not read   not read            not read     none
                       passed in 20 min 38 s
31     51,200          run 28's routed database  -0.387 ns    not read  -0.061 ns  0 (router)          not taken    ``15_eco_and_freeze.rst``
                       through the new ECO       (ECO                   (ECO
                       stage                     extraction)            extrac-
                                                                        tion)
32     51,341          make signoff from a       -0.821 ns    -15.5     no miss    0 (router)          not taken    ``15_eco_and_freeze.rst``
                       clean clone with the      (sign-off)             (sign-
                       ECO, GDS, whole sign-off                         off)
                       run
33     51,341          CI at 925dcb5, failed on  not read     not read  not read   not read            not read     ``15_eco_and_freeze.rst``
                       a scan chain end check
34     51,341          CI at 26ea7a4, all steps  not read     not read  not read   not read            not read     none
                       passed in 21 min 23 s
35     51,341          CI at 5fed2dc, all steps  not read     not read  not read   not read            not read     none
                       passed in 13 min 58 s
36     51,341          timing of run 32's final  -0.912 ns    not read  +0.024 ns  n/a                 n/a          ``16_correlation.rst``
                       database under each       (global                (sign-
                       estimate and the          route,                 off)
                       sign-off extraction       fitted RC)
37     51,341          run 32's routed database  -0.699 ns    -19.6     -0.051 ns  0 (router)          53.63%       ``17_eco_rerun.rst``
                       through the fixed ECO,    (sign-off)             (shift,
                       GDS, whole sign-off run                          sign-
                                                                        off)
38     51,381          make signoff with the     -1.094 ns    -122.1    -0.320 ns  0 (router)          53.51%       ``19_rtl_fix_run.rst``
                       RTL of e26bf2e; ECO       (sign-off)             (slow,
                       stopped, GDS and whole                           sign-
                       sign-off run of the                              off)
                       routed database
39     51,341          BIST and a functional     n/a          n/a       n/a        n/a                 n/a          ``18_sdf_bist.rst``
                       case on run 37's netlist
                       with extracted delays
40     51,381          run 38's routed database  -1.094 ns    not read  -0.392 ns  0 (router)          not taken    ``19_rtl_fix_run.rst``
                       through the ECO; stopped  (before the            (before)
                       on unrouted nets after    ECO)
                       the reroute
41     51,381          run 38's placement,       -0.672 ns    not read  +0.050 ns  none                not taken    ``19_rtl_fix_run.rst``
                       clock tree and global
                       routing with the fitted
                       RC
42     51,381          CI at 7486f63, all steps  not read     not read  not read   not read            not read     none
                       passed in 12 min 11 s
43     51,364          make signoff with the     -0.521 ns    -1.5      -0.039 ns  0 (router)          not read     ``20_run43_44.rst``
                       select fix and the whole  (sign-off,             (fast,
                       global route in the ECO;  before                 before
                       -0.750 ns after the ECO;  ECO)                   ECO)
                       reports not read
44     51,364          run 43's placement with   -0.808 ns    -64.3     +0.045 ns  none                not taken    ``20_run43_44.rst``
                       a 0.20 ns balance goal,   (global                (tree)
                       to global routing         route)
45     51,364          make signoff's flow with  -0.194 ns    -0.313    +0.049 ns  0 (router)          53.94%       ``21_run45.rst``
                       useful skew and three     (sign-off)             (fast,
                       ECO rounds; GDS and                              sign-
                       whole sign-off run                               off)
46     51,364          CI at 31f1e13, all steps  not read     not read  not read   not read            not read     ``21_run45.rst``
                       passed in 9 min 13 s
47     51,364          run 45's sign-off again   -0.194 ns    -0.313    +0.049 ns  0 (router)          53.94%       ``21_run45.rst``
                       with its views and        (sign-off)             (fast)
                       --record: SIGNOFF OPEN
48     51,364          CI at 7bdb0fc, all steps  not read     not read  not read   not read            not read     ``21_run45.rst``
                       passed in 7 min 46 s
49     53,140          E7 product ahead of its   -0.356 ns    -5.99     +0.049 ns  none                not taken    ``22_run49_50.rst``
                       shifts (not adopted),     (tree)                 (tree)
                       synthesis to the clock
                       tree
50     51,364          one ECO round on run 45   -0.183 ns    not read  +0.028 ns  0 (router)          not read     ``22_run49_50.rst``
                       with clock-leaf           (sign-off)             (fast,
                       crossings and sizing                             ECO)
                       only; GDS and sign-off:
                       SIGNOFF OPEN
51     51,364          run 45's placement,       -0.355 ns    -1.68     +0.049 ns  none                not taken    ``22_run49_50.rst``
                       clock tree with the       (tree)                 (tree)
                       crossing step
52     51,364          one ECO round on run 50   -0.072 ns    -0.072    +0.039 ns  0 (router)          53.99%       ``22_run49_50.rst``
                       with early launch; GDS    (sign-off)             (fast,
                       and sign-off: slack                              ECO)
                       open, clocks pass
53     51,364          a second early-launch     -0.236 ns    not read  -0.016 ns  0 (router)          not read     ``22_run49_50.rst``
                       round on run 52, stopped  (ECO)                  (fast,
                       before the GDS                                   ECO)
54     51,364          run 52's sign-off with    -0.072 ns    -0.072    +0.039 ns  0 (router)          53.99%       ``22_run49_50.rst``
                       --record: SIGNOFF FAIL    (sign-off)             (fast)
                       on an unlisted load miss
55     51,364          an ECO round on run 52    -0.167 ns    not read  +0.009 ns  0 (router)          not read     ``22_run49_50.rst``
                       (climb once, slew         (ECO)                  (fast,
                       buffers), stopped in its                         ECO)
                       sign-off
56     51,364          run 54 again with the     -0.072 ns    -0.072    +0.039 ns  0 (router)          53.99%       ``22_run49_50.rst``
                       load miss pending         (sign-off)             (fast)
57     51,364          CI at 47d9165, all steps  not read     not read  not read   not read            not read     none
                       passed in 8 min 27 s
58     51,364          make signoff's flow in a  -0.203 ns    -0.319    +0.057 ns  0 (router)          53.93%       ``23_touched_reroute.rst``
                       clean clone (two ECO      (sign-off)             (fast)
                       rounds at 0bf89c7), GDS,
                       views and sign-off with
                       --record: SIGNOFF OPEN
59     51,364          one ECO round on run 50,  -0.085 ns    -0.085    -0.059 ns  0 (router)          not read     ``23_touched_reroute.rst``
                       touched reroute with the  (ECO)                  (fast,
                       extraction apart; opens                          ECO)
                       on kept nets, no GDS
60     51,364          the same on run 52,       -0.173 ns    not read  -0.003 ns  0 (router)          not read     ``23_touched_reroute.rst``
                       stopped after its ECO     (ECO)                  (fast,
                                                                        ECO)
61     51,364          run 59 with kept wires    not timed    n/a       n/a        n/a                 not read     ``23_touched_reroute.rst``
                       checked after each pass,
                       stopped in pass 7 (one
                       net changed per pass)
62     51,364          CI at 74c846b, all steps  not read     not read  not read   not read            not read     none
                       passed in 10 min 2 s
63     51,364          CI at f37879f, all steps  not read     not read  not read   not read            not read     none
                       passed in 8 min 56 s
64     51,364          three ECO rounds on run   +0.001 ns    0         +0.066 ns  0 (router)          53.93%       ``24_eco_buffers.rst``
                       58's routed database      (sign-off)             (fast)
                       (rounds 1-2 at cc885d7,
                       3 at ea361df), GDS,
                       views and sign-off with
                       --record: SIGNOFF PASS
65     51,364          make signoff's three ECO  +0.018 ns    0         +0.074 ns  0 (router)          not read     ``24_eco_buffers.rst``
                       rounds at db49120 on run  (sign-off)             (fast)
                       58's routed database,
                       GDS, timing group: two
                       load misses
66     51,364          CI at 33b6b53, all steps  not read     not read  not read   not read            not read     none
                       passed in 7 min 47 s
67     51,364          make signoff in a clean   +0.044 ns    0         +0.074 ns  0 (router)          53.87%       ``25_clock_window.rst``
                       clone (stages at          (sign-off)             (fast)
                       2735cd8, ECO rounds and
                       sign-off at a47e673):
                       SIGNOFF FAIL on clock
                       pin slew
68     51,364          run 67's clock tree       -0.986 ns    -58.0     not taken  0 (router)          not read     ``25_clock_window.rst``
                       routed with the trunk     (global
                       layer patch, stopped      route)
                       after detailed routing
69     51,364          run 67 with a third ECO   +0.0007 ns   0         +0.073 ns  0 (router)          53.88%       ``25_clock_window.rst``
                       round at ba6b10f, GDS,    (sign-off)             (fast)
                       views and sign-off with
                       --record at fe495d6:
                       SIGNOFF PASS
70     51,364          CI at fe495d6, all steps  not read     not read  not read   not read            not read     none
                       passed in 12 min 2 s
                       beside run 69
71     51,364          make signoff in a clean   +0.032 ns    0         +0.078 ns  0 (router)          53.88%       ``26_release.rst``
                       clone at feb129b, four    (sign-off)             (fast)
                       ECO rounds: SIGNOFF FAIL
                       on rebuilt alone (views
                       of run 69)
72     51,364          run 71's clock tree with  -0.739 ns    -67.4     not taken  0 (router)          not read     ``26_release.rst``
                       the tree cells held       (global
                       through global routing,   route)
                       stopped after detailed
                       routing
73     51,364          --record on run 71 with   +0.032 ns    0         +0.078 ns  0 (router)          53.88%       ``26_release.rst``
                       its views (144bfce):      (sign-off)             (fast)
                       SIGNOFF PASS
74     51,364          BIST and a bench case on  n/a          n/a       n/a        n/a                 n/a          ``26_release.rst``
                       run 71's final netlist,
                       zero delay and slow and
                       fast delays: pass
75     51,364          --release on run 71 at    +0.032 ns    0         +0.078 ns  0 (router)          53.88%       ``26_release.rst``
                       366c0d3 (tag v1.0):       (sign-off)             (fast)
                       SIGNOFF PASS
76     51,364          CI at 8c2ed25, all steps  not read     not read  not read   not read            not read     none
                       passed in 8 min 31 s
77     51,364          make signoff in a clean   +0.032 ns    0         +0.078 ns  0 (router)          53.88%       ``27_make_signoff.rst``
                       clone at 19ca0fc, four    (sign-off)             (fast)
                       ECO rounds: SIGNOFF
                       PASS, 31 checks; run 71
                       byte for byte
78     51,364          run 71's ECO round 1 to   -0.434 ns    n/a       +0.003 ns  n/a                 n/a          ``27_make_signoff.rst``
                       the hold decision, worst  (ECO)                  (ECO)
                       slack read stale and
                       fresh
79     51,364          stricter antenna reading  n/a          n/a       n/a        n/a                 n/a          ``27_make_signoff.rst``
                       on run 71's GDS: 8 gates
                       over 200, worst 271.5
80     51,364          CI at 8c6d7c5, all steps  not read     not read  not read   not read            not read     none
                       passed in 9 min 21 s
81     51,553          make signoff at 08e4da3   -3.502 ns    -7.85     -0.174 ns  0 (router)          55.14%       ``28_rtl_mends.rst``
                       (mended RTL): routed      (sign-off)             (fast)
                       clean at -1.847 ns, ECO
                       round 1 worse, round 2
                       crashed (GRT-0183);
                       SIGNOFF FAIL
82     n/a             equivalence scripts at    n/a          n/a       n/a        n/a                 n/a          ``28_rtl_mends.rst``
                       c69f509 (pass) and on
                       the mended RTL (fail)
83     51,553          CI at 0531f85, all steps  not read     not read  not read   not read            not read     none
                       passed in 11 min 3 s
84     51,553          trial: long nets          -0.518 ns    -2.42     not read   not reached         not read     ``28_rtl_mends.rst``
                       buffered at placement;    (clock
                       global routing stopped    tree)
                       after 50 min, congested
85     51,553          global routing failed:    -0.478 ns    -3.44     +0.050 ns  37 gcells over      not read     ``29_row_crossings.rst``
                       row buffers beside        (clock                            (router)
                       their drivers             tree)
86     51,553          trial: all weak drivers   -0.478 ns    -3.44     +0.050 ns  not reached         not read     ``29_row_crossings.rst``
                       buffered; stopped in
                       global routing
87     51,553          trial: Metal5 region      -0.478 ns    -3.44     +0.050 ns  not reached         not read     ``29_row_crossings.rst``
                       adjustment in the
                       channels; stopped in
                       global routing
88     51,553          trial: 87 with Metal3     -0.478 ns    -3.44     +0.050 ns  not reached         not read     ``29_row_crossings.rst``
                       in the channels;
                       stopped in global
                       routing
89     51,553          global routing failed:    -0.478 ns    -3.44     +0.050 ns  28 gcells and       not read     ``29_row_crossings.rst``
                       row buffers in the row    (clock                            a trunk net over
                       gaps                      tree)                             (router)
90     51,553          trial: 89 without the     -0.478 ns    -3.44     +0.050 ns  not reached         not read     ``29_row_crossings.rst``
                       buffers beside drivers;
                       stopped in global
                       routing
91     51,553          make signoff at 6c22c4a:  -0.302 ns    -1.87     -0.021 ns  0 (router)          53.84%       ``29_row_crossings.rst``
                       routed clean; ECO round   (sign-off)             (fast)
                       1 dropped for three
                       spacing violations;
                       SIGNOFF FAIL
92     51,553          trial: 91 with buffers    -0.617 ns    -32.3     +0.050 ns  0 (router)          not read     ``29_row_crossings.rst``
                       beside drivers; stopped   (global
                       in detailed routing       routing)
93     51,553          CI at 6c22c4a, all steps  not read     not read  not read   not read            not read     none
                       passed in 10 min 22 s
94     51,553          CI at df66c90, all steps  not read     not read  not read   not read            not read     none
                       passed in 10 min 39 s
95     51,553          ECO round 1 on run 91's   -0.095 ns    not read  -0.021 ns  n/a                 not read     ``30_eco_reroute.rst``
                       routed database, three    (ECO                   (fast)
                       starts (97d24c4,          estimate)
                       28e485a, 02df2f3):
                       legalizer stop, then
                       violations left, round
                       dropped
96     51,553          make signoff at 97d24c4   -0.302 ns    not read  -0.021 ns  0 (router)          53.84%       ``30_eco_reroute.rst``
                       (ECO at 02df2f3): run     (ECO's                 (fast)
                       91's routed database      extraction)
                       byte for byte; ECO round
                       1 dropped with 13
                       violations
97     51,553          trial: global routing     -0.613 ns    -29.1     +0.050 ns  0 (router)          not read     ``30_eco_reroute.rst``
                       from run 96's tree with   (global
                       53 track holds            routing)
                       (22c1b42); stopped in
                       detailed routing
98     51,553          global and detailed       -0.643 ns    -28.9     +0.050 ns  0 (router)          not read     ``30_eco_reroute.rst``
                       routing from run 96's     (global
                       tree with 77 track holds  routing)
                       (a8b9def): routed clean;
                       ECO round 1 stopped in
                       global routing
                       (GRT-0183)
99     51,553          CI at be93be7, all steps  not read     not read  not read   not read            not read     none
                       passed in 8 min 39 s
100    51,553          trial: run 98's ECO       -0.052 ns    not read  -0.219 ns  n/a                 not read     ``30_eco_reroute.rst``
                       round 1 with GRT-0183     (ECO                   (fast)
                       caught and the            estimate)
                       incremental route
                       started again (local
                       change, 14 threads):
                       4,501 nets left without
                       guides
101    51,553          make eco at 33372db on    +0.037 ns    0         +0.005 ns  0 (router)          54.95%       ``31_eco_closure.rst``
                       run 98's routed           (sign-off)
                       database: the trunk
                       rule off 2,184 changed
                       nets for global
                       routing; round clean;
                       GDS and sign-off at
                       33372db: SIGNOFF FAIL
                       on rtl, rebuilt, record
102    51,553          make signoff at 33372db   +0.037 ns    not read  +0.005 ns  0 (router)          54.95%       ``31_eco_closure.rst``
                       with ECO_ROUNDS=2 from a  (ECO
                       clean clone: round 1      extraction)
                       and the final database
                       run 101's byte for
                       byte; round 2 and the
                       sign-off stopped
103    51,553          trial: ECO round 2 on     not read     not read  not read   n/a                 not read     ``31_eco_closure.rst``
                       run 101's database;
                       after the antenna
                       repair the router
                       stalled at 73
                       violations; stopped
104    51,553          signoff run --record on   +0.037 ns    0         +0.005 ns  n/a                 54.95%       ``31_eco_closure.rst``
                       run 101's database at     (sign-off)
                       cbeda8d with its views:
                       SIGNOFF OPEN (rtl)
105    51,553          CI at a3629b5, all steps  not read     not read  not read   not read            not read     none
                       passed in 9 min 3 s
106    51,553          make place cts at         -0.285 ns    not read  -0.163 ns  0 (router)          not read     ``32_sram_diodes.rst``
                       fb8d60d, then grt route   (ECO
                       at 072894f with the SRAM  extraction)
                       diodes (2,974 and 672)
                       from a clean clone; ECO
                       round stopped: 2 antenna
                       violations after each of
                       three repairs
107    51,553          make grt route eco gds    +0.037 ns    not read  +0.005 ns  0 (router)          not read     ``32_sram_diodes.rst``
                       at fb8d60d (run 101's     (ECO
                       flow) on run 106's tree   extraction)
                       database; make
                       check-antenna: 4 SRAM
                       gates over 200, up to
                       227.6
108    51,553          make eco at 9eb032d on    +0.018 ns    0         +0.016 ns  0 (router)          55.51%       ``32_sram_diodes.rst``
                       run 106's routed          (sign-off)
                       database: round clean
                       after three antenna
                       repairs; make gds and
                       make signoff-checks:
                       SIGNOFF FAIL on
                       electrical, rebuilt,
                       record
109    51,553          signoff run --record on   +0.018 ns    0         +0.016 ns  n/a                 55.51%       ``32_sram_diodes.rst``
                       run 108's database at     (sign-off)
                       5659ca0 with its views:
                       SIGNOFF FAIL on
                       electrical (one pin,
                       64.24 fF)
110    51,553          trial: second ECO round   not read     not read  not read   n/a                 not read     none
                       on run 108's database,
                       not run to the end
111    51,553          signoff run --record on   +0.018 ns    0         +0.016 ns  n/a                 55.51%       ``32_sram_diodes.rst``
                       run 108's database at     (sign-off)
                       0abc835 with the load
                       miss pending: SIGNOFF
                       OPEN (electrical)
112    51,553          CI at 2d2fa23, all steps  not read     not read  not read   not read            not read     none
                       passed in 10 min 58 s
113    51,553          ECO round at edfcee3 on   -0.043 ns    -0.043    +0.016 ns  0 (router)          54.89%       ``33_clock_branches.rst``
                       run 106's routed          (sign-off)
                       database, 42 min; make
                       gds and make
                       signoff-checks: SIGNOFF
                       FAIL on slack (one
                       path), electrical (a
                       stale pending row),
                       rebuilt, record;
                       check-clock passes (skew
                       0.561 ns)
114    51,553          timing ECO round at       -0.023 ns    -0.023    +0.077 ns  0 (router)          not read     ``33_clock_branches.rst``
                       b830061 on run 113's      (ECO's
                       database, 50 min: one     extraction)
                       path at -0.023 ns after
                       the reroute; its checks
                       were stopped
115    51,553          timing ECO round at       +0.070 ns    0         +0.087 ns  0 (router)          54.94%       ``33_clock_branches.rst``
                       d268fc5 with 0.1 ns       (sign-off)
                       setup margin on run
                       113's database, 42 min;
                       make gds and make
                       signoff-checks: every
                       sign-off check passes
                       but rebuilt, record and
                       a stale pending row;
                       check-trunk and
                       check-antenna fail
116    51,553          signoff run --record on   +0.070 ns    0         +0.087 ns  n/a                 54.94%       ``33_clock_branches.rst``
                       run 115's database at     (sign-off)
                       b5043af with its views:
                       SIGNOFF PASS, 30 checks
117    51,553          CI at b5043af, all steps  not read     not read  not read   not read            not read     none
                       passed in 12 min 6 s
=====  ==============  ========================  ===========  ========  =========  ==================  ===========  ==================================

The picture ``route_layout.png`` is of run 115's final database, and ``place_layout.png`` and ``congestion.png`` are of run 67's placed and globally routed databases (its placement picture came out byte for byte equal to run 45's, and run 71 drew both again byte for byte). The placed design checks were shown to fail on
their bad inputs on the database of run 8 (``07_check_selftests.rst``).
