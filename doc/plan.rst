Sunyani-TSA plan
================

Sunyani-TSA is the transmit pulse analyzer of an IEEE 802.15.4z HRP conformance tester. It takes the
digitizer's samples at 998.4 MS/s, eight to a 128-bit word, resamples every expected pulse onto the
reference chip grid, correlates it with the reference pulse and its derivative, and tracks the
transmitter's timing with a loop. It is one flat block, ``tsa``, in IHP SG13G2 at 133 MHz (7.518 ns at
the slow corner, 1.08 V and 125 C), with 11 SRAM macros. What is seen at the ports and registers is in
the interface document. This plan gives the arithmetic, the pipeline, the memories, the floorplan, the
clock and the power grid, with the sizes that follow from them.

Units
-----

======================  ============  ====================================================================
Unit                    Module        Job
======================  ============  ====================================================================
configuration decoder   tsa_config    commands, registers, memory writes, arming, segment registers
capture writer          tsa_capture   circular buffer in ``capture_bank0`` to ``7``, trigger, read-back
interpolator            tsa_interp    slot scheduler and sequence prefetch, sample history, window select,
                                      coefficient read and broadcast, four-tap complex FIR per lane
correlator bank         tsa_corr      per lane products with r_k and d_k, lane energies, adder trees
error accumulators      tsa_error     discriminator, normalization, loop filter and tau, CORDIC, residual,
                                      mask, packet sums
packer                  tsa_packer    record assembly, 16-entry FIFO, output register, read-back beats
test                    tsa_tap,      IEEE 1149.1 TAP, March C- sequencer, one collar per macro (inside
                        tsa_mbist     the SRAM wrappers)
======================  ============  ====================================================================

Wrappers: ``tsa_sram_256x64`` and ``tsa_sram_256x32`` (macro, read data register, BIST collar),
``tsa_clock_gate`` (``sg13g2_slgcp_1``, test enable on ``scan_en``) and ``tsa_sync`` (two-flop
synchronizer).

The lane count ``LANES`` (4 to 8) is a parameter of ``tsa`` and sets the block's size. It is set to 4, the
value nearest the planned 32,000 cells. Every value in range is above that estimate, as the synthesized
counts below show. The datapath needs 8 x 8 interpolation products and 10 x 8 correlation products on
every lane each cycle, and this cell library has no full adder, three-input XOR or majority cell, so
each partial-product bit costs several simple gates. The counts are hierarchical ORFS synthesis at the slow corner with the flow's ABC
script (runs record, run 9). They stay under the ceiling of 64,000 cells in the limits.

=====  ======  ==================================
LANES  Cells   ABC script
=====  ======  ==================================
4      44,804  project script (``&nf`` mapping)
5      49,630  project script
6      55,007  project script
4      66,616  ORFS area script, for comparison
=====  ======  ==================================

Datapath arithmetic
-------------------

Every operation below is exact integer arithmetic on two's complement values. ``a >>> n`` is an arithmetic
right shift (rounding toward minus infinity), ``sat_n(a)`` clamps a to the range of an n-bit signed value,
and ``usat_n(a)`` to 0 .. 2^n - 1. I and Q are processed alike, with the same coefficients and weights.

Window position
~~~~~~~~~~~~~~~

tau is a 16-bit signed value in units of 1/256 sample. Let h = 128 when ``LANES`` is even and 0 when it
is odd, and q = tau + h. The integer part is qi = q >>> 8 and the phase is phi = q mod 256. For the pulse
of slot s the window base is

    b = 8s + qi - floor(LANES / 2)

and lane k interpolates between samples b + k and b + k + 1 at fraction phi/256, from the four samples
S[b + k - 1] to S[b + k + 2]. The window spans S[b - 1] to S[b + LANES + 1]. S[n] is the sample at packet
position n, which lies in packet word floor((n + i0) / 8) at index (n + i0) mod 8, where i0 is the start
word's ``tuser[4:2]``. The window completes on word W = floor((b + LANES + 1 + i0) / 8). Samples of words
before the start word are the sample words accepted before it.

Interpolation
~~~~~~~~~~~~~

With the taps c_0 .. c_3 of ``coef_mem`` entry phi:

    acc_k = c_0 S[b+k-1] + c_1 S[b+k] + c_2 S[b+k+1] + c_3 S[b+k+2]      (18 bits)
    y_k   = sat_10((acc_k + 32) >>> 6)

Correlation
~~~~~~~~~~~

    C0 = sum over k of r_k y_k,   C1 = sum over k of d_k y_k              (21 bits, exact)

With sigma = -1 for a negative pulse and +1 otherwise, the values used from here on are

    A = sat_12((sigma C0) >>> 6),   B = sat_12((sigma C1) >>> 6)

Discriminator and energy
~~~~~~~~~~~~~~~~~~~~~~~~

    e = B_I A_I + B_Q A_Q                                                  (25 bits, signed)
    P = A_I^2 + A_Q^2                                                      (24 bits, unsigned)

Normalization
~~~~~~~~~~~~~

The running energy E (24 bits) is loaded from ``ENERGY_SEED`` by ``ARM``. Pulse n of the packet (n = 1, 2,
...) updates it as E_n = E_(n-1) + ((P_n - E_(n-1)) >>> 3), with E_0 the seed. The normalizer of a value
E is the pair (m, R): m is the index of the most significant set bit of E (0 when E = 0), f = ((E << 6)
>> m) mod 64 is the six bits below it, and

    R = floor((16384 + 64 + f) / (128 + 2f))                              (128 down to 65)

which is 8192/(64 + f) rounded. Pulse n is normalized with the normalizer of E_(n-2), taking E_(-1) = E_0,
so that the reciprocal is formed one pulse ahead, off the loop path:

    s   = sat_16(e >>> (m - 12))  when m >= 12,   sat_16(e << (12 - m))  when m < 12
    err = sat_16((s R) >>> 7)

Loop filter
~~~~~~~~~~~

The frequency term F (24 bits) is cleared and tau loaded from ``TAU_INIT`` by ``ARM``. With
``loop_enable`` set, every analyzed pulse updates them:

    F'   = sat_24(F - round(err, KI))
    tau' = sat_16(tau - round(err, KP) + (F' >>> 8))

Both gain shifts round to nearest, with ties rounded up. For k >= 1, round(a, k) =
floor((a + 2^(k-1)) / 2^k), which is (a >>> k) plus bit k - 1 of a, and round(a, 0) = a. A shift toward
minus infinity would add one to F for every small negative error and nothing for a small positive one, so
that a loop locked on a noisy pulse would settle with tau late. The term F' >>> 8 is the plain arithmetic
shift of the saturated F'.

With ``loop_enable`` clear, F and tau stay as loaded.

Amplitude and carrier phase
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A CORDIC in vectoring mode takes (x, y) = (A_I, A_Q) in 16-bit registers and a 16-bit angle z (65,536
stands for 2 pi, modulo 2^16). First, if x < 0, then x = -x, y = -y and z = 32768, else z = 0. Then for i = 0
to 7, if y >= 0 then (x, y, z) = (x + (y >>> i), y - (x >>> i), z + a_i), else (x - (y >>> i), y + (x >>> i),
z - a_i), with both shifts taken from the values before the step and

    a = 8192, 4836, 2555, 1297, 651, 326, 163, 81

(round(atan(2^-i) 65536 / 2 pi)). Eight steps resolve the angle to about 0.45 degrees, which is finer than
the record's carrier step of 0.7 degrees. Then ``amplitude`` = usat_10(x >>> 3) and ``carrier`` = z >>> 6 as a
10-bit signed value.

Residual and mask
~~~~~~~~~~~~~~~~~

The lane energies use the points with their two low bits dropped, which keeps the squarers at 8 bits:

    m_k = (y_k,I >>> 2)^2 + (y_k,Q >>> 2)^2,   Ey = sum over k of m_k    (16 and 19 bits)
    fit = ((P >>> 8) FIT_SCALE) >>> 8
    cev = usat_8(max(Ey - fit, 0) >>> CEV_SHIFT)

For a clean pulse y_k = a r_k, fit equals Ey when ``FIT_SCALE`` = 2^24 / (sum of r_k^2), rounded.

The mask bounds each lane's share of the window energy by powers of two. Lane k fails when
m_k 2^(``mask_high_k``) > Ey (the lane holds more than 2^-``mask_high_k`` of the energy) or when
m_k 2^(``mask_low_k``) < Ey (less than 2^-``mask_low_k``). ``mask_fail`` is set when any lane fails.
With ``mask_high_k`` = 0 the upper bound never fails, and with ``mask_low_k`` = 0 the lower bound is not checked.

Record fields
~~~~~~~~~~~~~

``timing_error`` = sat_10(err >>> 6). ``phase_index`` = phi. The packet sums of the interface document add
these record fields as they are sent. ``tau at close`` is tau after the packet's last update.

Pipeline and latency budget
---------------------------

E0 is the edge that accepts the word completing a window and E1 the edge that takes the window, one cycle
later for a late window. Each row is one register stage.

=====  ===================================================================  =====  ======
Edge   Stage                                                                Loop   Record
=====  ===================================================================  =====  ======
E0     input register at the west pins, sample history                      x      x
E1     window select from the four-word history, per lane                   x      x
E2     interpolation: Booth-recoded 8 x 8 products and the four-tap sum     x      x
       with its rounding term, reduced to a sum row and a carry row per
       lane and rail
E3     final add of the two rows, shift and saturation to y_k               x      x
E4     correlation sums C0 and C1 as sum and carry rows; lane energies m_k  x      x
E5     final add of C0 and C1, A and B with the pulse polarity, Ey          x      x
E6     e and P, mask compares; CORDIC iterations 0 and 1                    x      x
E7     err from e and the normalizer, err shifted by KP and KI, E and the   x      x
       normalizer updated, fit; CORDIC 2 and 3
E8     loop filter and tau, the new phase addresses ``coef_mem``;           x      x
       residual and ``cev``; CORDIC 4 to 6
E9     coefficient register at the macro pins; CORDIC 7 and record fields   x      x
E10    lane coefficient registers: windows taken now use the new phase      done   x
E11    record fields held through E12                                              x
E13    record assembly, carrier phase from the CORDIC angle                        x
E14    packer FIFO bypass when empty                                               x
E15    ``m_axis`` output register                                                  done
=====  ===================================================================  =====  ======

The loop closes at E10, one cycle inside the limit of 11, and the record leaves at E15, three inside the
limit of 18. A late window adds one cycle to both. ``coef_mem`` is read on every cycle at the phase of the
current tau, because every pulse in flight uses the same phase (2s is whole, so frac(p) = frac(tau)). The
window base is taken from tau delayed by the two cycles of the read, so that a window and its coefficients
always agree, also when phi wraps from 255 to 0.

Each stage has the 7.518 ns period less 0.225 ns of setup uncertainty, 0.36 ns of 5% derate, about
0.5 ns of clock-to-output of a scan flop and 0.15 ns of setup, which leaves about 6.3 ns for logic and
wire. At the macro the address setup is 0.425 ns instead. The stages nearest that budget on the placed
design (runs record, run 12) are E8, from the error register through the loop filter and tau to the
address of ``coef_mem`` (-0.082 ns of slack with ideal clocks), and E2, the four-tap sum (-0.057 ns).

In the routed design of run 28 the E8 path from ``e7_proportional`` to tau was 40 cells deep and missed
by 0.564 ns with sign-off parasitics, because the area-oriented mapping turns an 18-bit sum into a
ripple carry. Each candidate sum of tau is therefore reduced to two rows and added in two 9-bit halves,
the upper one with and without the carry, and both upper outcomes are limited before the lower carry
selects. Each half is a module of its own (``tsa_add_pair``), since the mapping folds a split written
inline back into a ripple.

SRAM read path
~~~~~~~~~~~~~~

The macros' slow-corner clock-to-output is 5.15 to 5.46 ns. Against 7.518 ns less 0.225 ns of uncertainty,
5% derate and about 0.15 ns of register setup, about 1.6 ns remain for the wire from the macro pin to its
read register, so that register sits at the pins with no logic in between, and all decoding happens a cycle
later.

Macro input hold
~~~~~~~~~~~~~~~~

Input hold at the macro pins is 0.85 ns (``A_ADDR``) to 1.05 ns (``A_DIN``, ``A_BM``) at the slow corner and
0.34 to 0.41 ns at the fast corner. A register's clock-to-output of about 0.3 ns leaves up to 0.75 ns to be
made up by delay cells (``sg13g2_dlygate4sd3_1``, about 0.4 ns each at the slow corner), about two per
driven macro input. These are placed in the channels in front of the macro pins.

Memories
--------

=====================  ================================  =====  ===================================
Instance               Macro                             Count  Use
=====================  ================================  =====  ===================================
``capture_bank0..7``   RM_IHPSG13_1P_256x64_c2_bm_bist   8      capture buffer, 1,024 words of 128 bits
``coef_mem``           RM_IHPSG13_1P_256x32_c2_bm_bist   1      256 phases of four 8-bit taps
``chip_seq_bank0..1``  RM_IHPSG13_1P_256x64_c2_bm_bist   2      16,384 ternary slot entries
=====================  ================================  =====  ===================================

Storing one entry for each four-chip slot lets the two chip-sequence macros hold 65,536 chips, so the
default 64 MHz PRF STS (32,768 chips, 8,192 slots) fits with room for SYNC and SFD. ``A_DLY`` is tied to 1.
``coef_mem`` is read on every cycle except those of a configuration write. The chip-sequence banks are read
by the scheduler ahead of the stream, up to eight entries a read. Reads without a pulse are dropped,
and an eight-entry priority search picks one pulse a cycle into the pulse queue, so that empty slots
take no cycle.

Floorplan
---------

The outline is derived from synthesis by ``flow/floorplan.py`` on every run, so it follows the RTL. For
the RTL of run 19 at ``LANES`` = 4 the sum is:

==============================  ============  =========================================
Item                            Area (um2)    Basis
==============================  ============  =========================================
logic                           698,637       43,672 cells, ABC buffers removed
scan replacement                87,411        6,022 flops swapped to scan flops
hold delay cells                26,127        1,600 ``sg13g2_dlygate4sd3_1`` (two per
                                              driven macro input)
clock tree and repair buffers   157,209       20% of logic and scan
macros                          981,294       11 SRAMs
total                           1,950,678
==============================  ============  =========================================

At 53% utilization the core is 3.681 mm2, which at 1.8:1 gives 2,575.68 x 1,428.84 um on the site and
row grid, inside a die of 2,591.04 x 1,443.96 um (3.741 mm2). Utilization measured on the placed design,
cells and macros without fill over the core, is lower because the allowances for hold cells and the
clock tree are not yet used.

The macros stand in east-aligned rows of two with a 140 um gap, which leaves a west column of 866.4 um
for the lanes and the loop next to the input pins. North to south a row of SRAMs can be crossed only on
TopMetal1, since the macros block Metal1 to Metal4 and Metal5 runs east to west, or in the gap. The
SRAM's own Metal4 supply pins and blockage cover about 91% of its width, and the detailed router could
not use the narrow gaps between them, so a routing blockage keeps signals off Metal4 over every SRAM.
TopMetal1 tracks are spaced at 3.28 um, its minimum width plus spacing, rather than at the 2.28 um
pitch of the technology LEF, on which two neighbouring wires break the spacing rule. About
510 nets cross the row of ``capture_bank4`` and ``5``, against roughly 230 TopMetal1 tracks over the row
and 2.5 tracks for each um of gap on Metal2 and Metal4 after the router's reserve, so the gap is wide
enough for about 350 nets and the global router keeps none of TopMetal1 in reserve. ``capture_bank0`` to
``3`` are in the two north rows (R0), ``capture_bank4`` to ``7`` and ``chip_seq_bank0`` and ``1`` in the
three south rows (MX), so that every pin edge faces a channel of 100.5 um (a whole number of rows) or
the centre band. ``coef_mem`` is in the south-west corner with its pins facing the lanes. Rows are cut 2
um around each macro, and one row more above the north edge of each R0 macro. That first row is
flipped, so its n-well would end 1.79 um from the macro's own n-well, against the 1.8 um of NW.b1. A
10 um hard blockage runs along each pin edge, and soft blockages cover the row gaps and channel
mouths. Pins are on the edges their interfaces face:

=====  ======  =============================================================
Edge   Pins    Ports
=====  ======  =============================================================
west   136     ``s_axis_*``, Metal3
east   68      ``m_axis_*``, Metal3, within the centre band
north  26      ``clk`` (above the gap west of the macro rows), ``rst_n``, TAP,
               ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``, Metal2
=====  ======  =============================================================

Signals and supplies are routed from Metal2 to TopMetal1. TopMetal2 belongs to the chip.

Power grid
----------

Metal1 follows the rows. Metal4 straps of 1 um, in pairs on a 40 um pitch, join the rails to Metal5, which
runs east to west at 2 um on a 50 um pitch over the core and on a 20 um pitch over every SRAM, where it
joins the macro's Metal4 supply pins. TopMetal1 runs north to south in 25 pairs of 4 um straps on a 102.3
um pitch. Every fifth pair is 30 um wide and reaches both the north and the south edge, and those ends are
the supply pins: five taps per rail on each edge, ten per rail in all.

The strap widths were sized against OpenROAD's own power estimate of 133 mW (every net toggling at 0.25
a cycle, no clock tree), which gave a static drop of 5.1 mV on ``VDD`` and 6.4 mV on ``VSS`` on the
earlier floorplan of run 8. Both are estimates. The sign-off drop and the current density need the
workload's peak power, which comes with the clock tree.

Clocking, test and resets
-------------------------

``clk`` clocks every register but those of the TAP, which run on ``tck``. Clock gating uses one
``sg13g2_slgcp_1`` per enable group, with its test enable on ``scan_en``. Every ``clk`` register is scan
replaced and stitched by location into eight chains of about equal length. In ``test_mode`` the reset
synchronizer is bypassed so that ``rst_n`` is controllable from its pin.

The crossings between ``tck`` and ``clk`` are the BIST request (one bit, synchronized into ``clk``), the
acknowledge and done bits (synchronized into ``tck``), and the fault injection select and status words,
which are held stable across the handshake and read as qualified data.

Sign-off modes are ``func`` (functional, scan capture included), ``shift`` (scan shift at 25 MHz) and
``mbist``. The block is flat, with no hardened partition, so the sign-off timing of every mode and
corner is flat timing of the whole netlist with its extracted parasitics, and no timing view of a
partition enters it.

Clock tree
~~~~~~~~~~

``clk`` enters on the north edge above the gap between the west column and the macro rows. The tree is
built of ``sg13g2_buf_16`` from that pin, with leaf clusters of at most eight sinks within 100 um
(the Liberty fanout limit binds clock nets too, and a wider cluster can span an SRAM row) and a buffer
at most every 250 um along the branches. The clock gates and the SRAM clock pins are the builder's
macro sinks, clustered four at a time within 100 um, and each gate drives a subtree of its own. The
nets above the leaf buffers form the trunk. They are routed on Metal4 and Metal5 only, at twice the
minimum width and spacing, and they cross the SRAM rows in the row gaps. Insertion is at most 3.0 ns and skew at most 0.6 ns over every register and macro clock pin, at
the slow corner without the timing derates, which belong to the timing checks.

Three steps follow the builder, before timing repair. A clock gate that drives registers directly gets
an ``sg13g2_buf_8`` at the centre of its loads, because a ``sg13g2_slgcp_1`` driving registers across
the die gave 690 ps of clock slew. A clock net with more than eight loads is split by location into
groups of at most eight, each behind its own buffer. Then every branch whose sinks all arrive more than
0.45 ns ahead of the latest sink gets a buffer at its top, pass by pass, since the builder balances
gated branches against free ones only coarsely. The 0.15 ns left to the skew budget covers the change
from placement estimates to routed parasitics.
