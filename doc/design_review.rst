Design review
=============

Each finding below came from reading the plan against the requirements before design work, and comes
with the case that shows it. A second reading added findings S1 to S5. The last column names the test or
run that covers the case; "open" means that it has not run yet.

==== ========== ================================================ ============================================== ==========================================
ID   Severity   Failing case                                     Fix                                            Covered by
==== ========== ================================================ ============================================== ==========================================
R1   critical   tau written at E10 reached the lanes only at     ``coef_mem`` read every cycle at frac(tau);    bench run ``latency``
                E13 through the next coefficient read, against   one-tree discriminator at E6; tau's next       (``loop_latency_cycles``)
                a limit of 11                                    value addresses the macro at E8; lanes at E10
R2   major      coefficients of pulses in flight overwritten     continuous read, window base from the same     bench run ``tracking`` (phase wrap with
                by the next pulse's phase; a whole sample off    tau delayed by the two read cycles             consecutive pulses), and its
                when frac(tau) wraps                                                                            ``phase_steps`` case's record check
R3   major      chips 0 to 7 of every packet lost, since their   first sequence entries prefetched at ``ARM``,  bench run ``offsets`` (pulse at slot 0)
                windows complete on the start word               16 cycles before the start word
R4   major      chip 0's position within the start word          ``s_axis_tuser[4:2]`` carries it               bench run ``offsets`` (all eight
                unknown; windows 3 samples early                                                                offsets)
R5   minor      first pulses scaled by an unmeasured energy      running energy seeded at ``ARM``, normalizer   bench run ``energy``
                                                                 formed one pulse ahead
R6   major      tau stepping down across a sample put two        second window taken one cycle late from the    bench run ``tracking`` (downward drift,
                windows on one word and dropped one              four-word history; skip only on a second late  ``late`` flag)
R7   major      a 64-symbol SYNC of 32,512 chips overran the     segment registers replay a stored symbol       bench run ``tracking`` (SYNC repeated 64
                16,384-chip memory                                                                              times)
R8   major      a toggle handshake restarted BIST after          four-phase level handshake; a run starts only  bench run ``reset_tap``
                ``rst_n`` alone and reported an aborted run as   on a rising request seen by ``clk``; aborted
                done                                             status; ``trst_n`` released in ``tck``
R9   major      BIST entered in mid-packet overlapped memory     ``tready`` low, packet closed as interrupted,  bench runs ``bist_traffic``, ``mbist``
                accesses with the BIST enable change             drain, macros off a cycle around the change,
                                                                 memories flagged invalid
R10  major      macro input hold of 1.05 ns not budgeted         two delay cells per driven macro input in      hold at both corners after routing (open)
                                                                 100 um channels, halo at most 20 um
R11  major      outline 3.19 mm2 for 3.27 mm2 of need            outline derived from the first synthesis       ``scripts/check_floorplan.py`` on the
                                                                                                                placed design (runs 10 and 12)
R12  major      peak power taken at the digitizer's word rate,   workload with ``s_axis_tvalid`` on every       bench run ``workload``
                so the grid could drop 2.13% at 1.25 times peak  cycle
R13  minor      Metal1 rails missing from the current-density    Metal1 at 1 mA/um in the table                 current-density script (open)
                table
S1   major      a 64 MHz PRF STS of 32,768 chips does not fit    one ternary entry per four-chip slot: 65,536   bench run ``tracking`` (STS segment)
                16,384 stored chips                              chips in the same two macros
S2   major      tau at packet start undefined; the previous      ``ARM`` loads tau from ``TAU_INIT``, refused   bench runs ``config`` (ARM on the summary's
                packet's pulses could overwrite it               until the previous packet's summary has been   last beat and one edge later, start marks
                                                                 sent; start mark honoured 16 cycles after      at 15 and 16 cycles after ``ARM``),
                                                                 ``ARM``                                        ``offsets``
S3   major      after a reset in mid-configuration, the rest     first configuration word marked by             bench run ``reset_clk``
                of the packet was decoded as commands            ``tuser[1]``; words discarded until the mark,
                                                                 ``config_error`` set
S4   major      a sequence rewritten after the prefetch mixed    writes to memories and registers refused from  bench run ``config`` (writes between
                old and new chips                                ``ARM`` until the packet's summary has been    ``tlast`` and the summary)
                                                                 sent
S5   minor      lanes at p + k - LANES/2 are not centred, so     lanes at p + k - (LANES - 1)/2, half a sample  bench runs ``offsets`` and ``tracking``
                timing error is biased by about 9 ps             added for even ``LANES``                       (first phase ``TAU_INIT`` + 128)
==== ========== ================================================ ============================================== ==========================================
