Sunyani-TSA interface
=====================

Sunyani-TSA takes the digitizer's sample stream on its west edge and sends one 64-bit record per
analyzed pulse, a four-beat summary per packet, capture read-back and status beats on its east edge.
This document gives everything that is seen at the ports and in the registers, cycle by cycle where
it matters. The arithmetic behind the record fields is in the plan, section Datapath arithmetic.

All timing is counted in rising edges of ``clk``. "Edge t" is the rising edge at which a register
loads. A stream transfer happens at the edge where ``tvalid`` and ``tready`` are both high.

Ports
-----

=========================  =====  =====  ===================================================
Port                       Dir    Width  Meaning
=========================  =====  =====  ===================================================
``clk``                    in     1      main clock, 133 MHz
``rst_n``                  in     1      reset of the ``clk`` domain, active low
``s_axis_tdata``           in     128    eight complex samples
``s_axis_tuser``           in     5      word marks, see below
``s_axis_tlast``           in     1      last word of a configuration or measured packet
``s_axis_tvalid``          in     1      word valid
``s_axis_tready``          out    1      high when a word can be accepted
``m_axis_tdata``           out    64     result beat
``m_axis_tuser``           out    2      beat kind
``m_axis_tlast``           out    1      last beat of a summary, read-back or status
``m_axis_tvalid``          out    1      beat valid; there is no ``tready``
``tck``                    in     1      test clock, 20 MHz, asynchronous to ``clk``
``tms``, ``tdi``           in     1      IEEE 1149.1 mode select and data in
``trst_n``                 in     1      test reset, active low
``tdo``                    out    1      test data out, changes on the falling edge of ``tck``
``tdo_en``                 out    1      high while ``tdo`` carries data (Shift-IR, Shift-DR)
``scan_en``                in     1      scan shift enable, low in functional operation
``test_mode``              in     1      scan test mode, low in functional operation
``scan_in``                in     8      scan chain inputs
``scan_out``               out    8      scan chain outputs
=========================  =====  =====  ===================================================

``scan_en`` and ``test_mode`` must be low in functional operation and during memory BIST.

Input stream
------------

Sample words
~~~~~~~~~~~~

A word with ``tuser[0]`` low is a sample word. Sample k (k = 0 to 7) lies in bits 16k+15 to 16k, with I
in the low byte and Q in the high byte, both signed. Sample 0 is the oldest.

======  ==================================================================================
Bit     Meaning in a sample word
======  ==================================================================================
0       low: sample word
1       packet start: this word holds sample 0 of chip 0
4..2    index of sample 0 of chip 0 within this word, read only with bit 1
======  ==================================================================================

Every accepted sample word is written to the capture buffer (while capture is not frozen) and
enters the sample history of the interpolator. A sample word with ``tlast`` high ends the measured
packet that is in progress. Sample words outside a packet are captured but not analyzed.

Configuration words
~~~~~~~~~~~~~~~~~~~

A word with ``tuser[0]`` high is a configuration word. It carries no samples, and the sample count
does not advance. The first word of a configuration packet has ``tuser[1]`` high as well, and the last
has ``tlast`` high. Each configuration word holds one command:

==========  ====================================================================
Bits        Field
==========  ====================================================================
127..120    opcode
111..96     address
63..0       data
==========  ====================================================================

Other bits are ignored, and so are address bits above those that a command uses (``WRITE_REG`` to
0x0105 writes register 0x05).

=======  ===============  ========================================================================
Opcode   Command          Action
=======  ===============  ========================================================================
0x00     ``NOP``          none
0x01     ``WRITE_REG``    register ``address[7:0]`` gets ``data[31:0]``
0x02     ``WRITE_COEF``   ``coef_mem`` entry ``address[7:0]`` gets ``data[31:0]``
0x03     ``WRITE_SEQ``    chip-sequence word ``address[8:0]`` gets ``data[63:0]``
0x04     ``ARM``          arms the analyzer for the next measured packet
0x05     ``CAPTURE_ARM``  arms the capture trigger, unfreezing the buffer
0x06     ``READBACK``     reads ``data[10:0]`` capture words, starting at word ``address[9:0]``
0x07     ``STATUS``       sends one status beat
0x08     ``DISARM``       cancels ``ARM`` while no packet is in progress
=======  ===============  ========================================================================

A command that is refused has no effect and sets the sticky ``config_error`` bit. These are refused:

- an unknown opcode, and ``WRITE_REG`` to an address that the register table does not list;
- ``WRITE_REG``, ``WRITE_COEF``, ``WRITE_SEQ`` and ``ARM`` from the acceptance of ``ARM`` until the
  packet's summary has been sent (or until a ``DISARM`` accepted before the start word);
- ``ARM`` while ``coef_valid`` or ``seq_valid`` is low;
- ``READBACK`` while capture is not frozen, while a read-back is running, or with a count of 0;
- ``CAPTURE_ARM`` while a read-back is running;
- ``STATUS`` while 16 status beats are waiting to be sent, not counting a beat that leaves at the
  next edge;
- ``DISARM`` while a packet is in progress.

A start mark accepted after the ``DISARM`` word is ignored and sets ``config_error``.

The lock on writes and ``ARM`` ends with the last beat of the summary, for an interrupted packet as
well. A command word accepted at the edge that launches that beat is still refused, and one accepted at
the next edge or later is not. Every register and memory that the packet's pulses, its ``past_end``
count and its summary read therefore holds its value until the summary has left.

After a reset of ``rst_n`` and after memory BIST, the decoder discards configuration words until one
arrives with ``tuser[1]`` high, so that the rest of a configuration packet cut by the reset is never
read as commands. If any word was discarded, ``config_error`` is set. Sample words are not affected.

Registers
~~~~~~~~~

All registers are written by ``WRITE_REG`` only and reset to 0. Unused bits are ignored.

=========  =====================  ==========================================================
Address    Register               Fields
=========  =====================  ==========================================================
0x00       ``CONTROL``            [0] ``loop_enable``: the timing loop updates tau
0x01       ``TAU_INIT``           [15:0] tau loaded by ``ARM``, signed, 8 fractional bits
0x02       ``ENERGY_SEED``        [23:0] running pulse energy loaded by ``ARM``
0x03       ``LOOP_GAIN``          [3:0] ``KP``, [7:4] ``KI``: loop filter shifts
0x04       ``CAPTURE_POST``       [9:0] words written after the trigger word
0x05       ``FIT_SCALE``          [11:0] scale of the fitted-pulse energy
0x06       ``CEV_SHIFT``          [4:0] right shift of the residual energy
0x10+k     ``LANE_k``             [7:0] r_k, [15:8] d_k, [19:16] ``mask_high_k``,
                                  [27:24] ``mask_low_k``, for lane k = 0 to 7
0x20+i     ``SEGMENT_i``          [13:0] first entry, [29:16] length in slots, i = 0 to 7
0x28+i     ``SEGMENT_REPEAT_i``   [9:0] repeat count: the segment is played count + 1 times
=========  =====================  ==========================================================

r_k and d_k are signed. ``LANE_k`` of a lane at or above ``LANES`` is accepted and has no effect.

Memories
~~~~~~~~

``coef_mem`` entry p holds the four taps of interpolation phase p, tap j in bits 8j+7 to 8j, signed,
with 64 standing for 1.0.

The chip sequence holds 16,384 ternary entries, one for each four-chip pulse slot. Entry e lies in
word e[13:5] (``WRITE_SEQ`` address), bits 2e[4:0]+1 to 2e[4:0].

=====  ==========================
Code   Entry
=====  ==========================
00     no pulse
01     pulse, polarity +1
11     pulse, polarity -1
10     no pulse
=====  ==========================

The flags ``coef_valid`` and ``seq_valid`` are cleared by reset and by memory BIST, and set by any
accepted write to that memory. Which entries are written is the host's choice.

Segments
~~~~~~~~

The expected sequence of a packet is built from the segments: segment 0 played ``SEGMENT_REPEAT_0``
+ 1 times, then segment 1, and so on. The list ends at the first segment of length 0 or after segment
7. A segment of first entry a and length n supplies the entries a, a+1, ... a+n-1 (modulo 16,384).
Slot s of the packet is the s-th entry so supplied, counting from 0, and its pulse is expected at chip
4s. A packet can therefore run far past 16,384 slots, for example a SYNC symbol of 127 slots stored once
and played 64 times.

Measured packets
----------------

Arming and start
~~~~~~~~~~~~~~~~

``ARM`` loads tau from ``TAU_INIT``, clears the loop's frequency term, loads the running energy from
``ENERGY_SEED`` and restarts the sequence at slot 0 of segment 0. The first sample word with
``tuser[1]`` high that is accepted 16 or more cycles after the ``ARM`` word starts the packet. A start
mark that arrives earlier, or while the analyzer is not armed, is ignored and sets ``config_error``;
it still triggers the capture buffer. A ``STATUS`` word accepted two or more edges after the mark
reports it. Sample positions count from sample 0 of chip 0, so sample k of
the start word has position k - ``tuser[4:2]``, and every later sample word adds 8.

Which pulses are analyzed
~~~~~~~~~~~~~~~~~~~~~~~~~

The pulse of slot s is expected at sample position p = 8s + tau. Lane k (k = 0 to ``LANES`` - 1)
interpolates the point at p + k - (``LANES`` - 1)/2, so the lanes stand symmetric about the pulse. The
window of a pulse is the ``LANES`` + 3 samples that its four-tap interpolators read, and it completes on
the sample word that holds its last sample. The exact positions are given in the plan, section Datapath
arithmetic.

The analyzer decides once per cycle, for the next slot with a pulse, in slot order (slots without a pulse
take no cycle). With W the packet index of the word on which the slot's window completes, and V the index
of the newest sample word of the packet accepted before this cycle's edge:

- W > V: the slot waits;
- W = V: the window is taken at this edge;
- W = V - 1: the window is taken at this edge, one cycle late (record flag ``late``);
- W <= V - 2: the pulse is skipped and counted in the summary.

So when tau steps down across a sample and two windows complete on one word, both are analyzed. Only a
window that would need a second late cycle is skipped.

The sequence is read eight entries at a time, and a read never spans the end of a segment pass. A
segment whose pass is shorter than five entries therefore can't supply one pulse a cycle, so when the
analyzer has fallen behind (tau near its minimum, or a large step back of the loop), such a segment can
lose pulses that this rule would analyze. While the analyzer keeps up, short segments follow the rule
too, down to passes of one entry. Every segment of at least five entries follows the rule exactly. The standard preamble and STS segments are far longer.

The packet ends with its ``tlast`` word. Decisions go on for two more cycles, so that windows that
complete on the ``tlast`` word are still analyzed, and the packet then closes. Pulses whose windows need
later words are not analyzed and not counted, and neither are windows that have had no decision when
the packet closes. Slots that the sequence does not reach, because the packet
has more words than the sequence has slots, are counted as ``past_end``.

A start mark that arrives while a packet is in progress is ignored and sets ``config_error``. The next
packet can be armed once the summary of this one has been sent, and a start mark is honoured when it
is accepted 16 or more cycles after the ``ARM`` word. The sample history holds zeros after a
reset, so you should send four sample words before a start mark.

Timing loop
~~~~~~~~~~~

With ``loop_enable`` set, each analyzed pulse updates tau. A window taken at edge u uses the value of tau
after edge u - 2, both for its window base and for its interpolation phase. A pulse whose window is taken
at edge u changes tau at edge u + 7, and every window taken at edge u + 9 or later uses the new value. The
loop latency, counted from the edge that accepts the word completing the window to the edge that takes
the first window using the update, is therefore 10 cycles, or 11 for a late window.

Records
~~~~~~~

The pulse record of a window taken at edge u is launched on ``m_axis`` at edge u + 14. That is 15 cycles
after the edge that accepted the completing word when the window is taken at the next edge, which is the
case for every window while the stream brings one word a cycle and one window completes a word. A late
window leaves at 16 cycles. The second of two windows that complete on one word also leaves at 16 cycles
when no newer word has arrived, since it is taken one edge later without being late. Pulse records are
never delayed by other beats. The packet's summary follows its last pulse record and the last tau update of the packet,
which it reports. Its launch edge is not fixed. Its last beat leaves 22 or more cycles after the ``tlast``
word, and later when the count of ``past_end`` slots takes longer. The running energy and normalizer are
updated by every analyzed pulse whatever ``loop_enable`` is.

Output stream
-------------

``m_axis_tvalid`` is high for one cycle for each beat. The result DMA always accepts. Beats of one kind
leave in order, and a packet's summary follows its pulse records, but beats of different kinds may
interleave otherwise.

========  =============  ============================================================
tuser     Kind           Beats
========  =============  ============================================================
0         pulse record   one per analyzed pulse, ``tlast`` low
1         summary        four per packet, ``tlast`` on the fourth
2         read-back      two per capture word (bits 63..0, then 127..64), ``tlast`` on the last
3         status         one per ``STATUS`` command, ``tlast`` high
========  =============  ============================================================

Pulse record
~~~~~~~~~~~~

=======  ================  ==============================================================
Bits     Field             Meaning
=======  ================  ==============================================================
63..50   ``slot``          slot index within the packet, modulo 16,384
49..42   ``phase_index``   interpolation phase used (frac of tau + the lane offset)
41..32   ``amplitude``     pulse amplitude, unsigned
31..22   ``carrier``       carrier phase, signed, 512 stands for pi
21..12   ``timing_error``  normalized timing error, signed
11..4    ``cev``           chip error vector: residual energy against the fitted pulse
3        ``mask_fail``     a lane lies outside its mask
2        ``late``          the window was taken one cycle late
1        ``negative``      the expected polarity is -1
0        --                0
=======  ================  ==============================================================

Packet summary
~~~~~~~~~~~~~~

=====  ========  ==============================================================
Beat   Bits      Field
=====  ========  ==============================================================
0      63..48    packet number, counted from 0 after reset
0      47..32    pulses analyzed
0      31..16    pulses skipped
0      15..0     ``past_end`` slots
1      63..32    sum of ``amplitude``
1      31..16    pulses with ``mask_fail``
1      15..0     tau at close
2      63..24    sum of ``timing_error`` squared
2      23..14    largest magnitude of ``timing_error``, at most 511
2      13..1     0
2      0         ``interrupted``: the packet was cut by memory BIST
3      63..32    sum of ``timing_error``, signed
3      31..0     sum of ``cev``
=====  ========  ==============================================================

Counts saturate at 65,535, and sums wrap at their width. The packet number wraps from 65,535 to 0.

Status beat
~~~~~~~~~~~

=======  ===================================================================
Bits     Field
=======  ===================================================================
63       ``config_error``, cleared by this beat
62       ``coef_valid``
61       ``seq_valid``
60       armed
59       packet in progress, from the start word until the packet closes two cycles
         after ``tlast``
58       capture frozen
57       capture trigger armed
56       read-back running
55..46   capture write pointer
45..36   capture trigger pointer, 0 after reset and BIST until the first trigger
35..25   BIST fail flags of the last run: bit 25 ``capture_bank0`` ... bit 32
         ``capture_bank7``, bit 33 ``coef_mem``, bits 34, 35 ``chip_seq_bank0``, ``1``
24       BIST done
23       BIST aborted
22..16   0
15..0    packet number of the next packet
=======  ===================================================================

Commands take effect in the order they arrive. The fields of a status beat are sampled within 8 cycles
of the edge that accepts the ``STATUS`` word, and ``CAPTURE_ARM`` and ``DISARM`` take effect within 6
cycles. Bit 60 (armed) means waiting for a start mark, so it is low while the packet is in progress. A
read-back paused by a packet counts as running.

Capture buffer
--------------

The buffer holds 1,024 words. A running write pointer w (10 bits, 0 after reset and BIST) selects bank
pair w mod 4 (bank 2j holds bits 63..0, bank 2j+1 bits 127..64) and address w/4. It advances on every
accepted sample word while the buffer is not frozen.

=============  ======================================================================
State          Behaviour
=============  ======================================================================
running        every sample word is written (state after reset and BIST)
trigger armed  every sample word is written; the next sample word with ``tuser[1]`` high is
               the trigger word, and its pointer is kept
post-trigger   ``CAPTURE_POST`` more words are written after the trigger word
frozen         nothing is written; ``READBACK`` may run
=============  ======================================================================

``CAPTURE_ARM`` moves any state to trigger armed. ``CAPTURE_POST`` is read at the trigger word. A
``READBACK`` sends words start, start + 1, ... (modulo 1,024), two beats each. Its beats are sent only
while the analyzer is neither armed nor in a packet. ``ARM`` during a read-back pauses it from the
fourth edge after the edge that accepts the ``ARM`` word, and it resumes once the packet's summary has
left.

Reset and test
--------------

Reset of ``rst_n`` alone
~~~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` resets the whole ``clk`` domain at once and is released through a two-stage synchronizer.
``s_axis_tready`` and ``m_axis_tvalid`` are low while it is asserted. ``s_axis_tready`` rises at the
third rising edge after ``rst_n`` rises, so the first word can be accepted at the fourth. A packet in
progress is lost without a summary, and its records still in the pipeline are not sent. All registers
return to 0, ``coef_valid`` and ``seq_valid`` are cleared, capture restarts in the running state at
pointer 0, and the decoder discards configuration words until the first word of a configuration packet.
Memory contents are kept, except the entries written by words accepted at the last two edges before
``rst_n`` falls, which are undefined. The TAP is not affected, but ``MBIST_STATUS`` reads done low from
the fall of ``rst_n`` until done is set again. A BIST run in progress stops, and a request still high is
answered as aborted (below). A beat that would be launched at or after the edge following the fall of
``rst_n`` is not sent.

Reset of ``trst_n`` alone
~~~~~~~~~~~~~~~~~~~~~~~~~

``trst_n`` puts the TAP in Test-Logic-Reset with ``IDCODE`` selected and clears the BIST request
register. It is released through a two-stage ``tck`` synchronizer, so the TAP leaves reset at the
second rising edge of ``tck`` after ``trst_n`` rises, and the third edge is the first to read ``tms``.
A BIST run in progress finishes, since a falling request never stops a run, and its result stays
readable. The ``clk`` domain and both streams are not affected.

TAP
~~~

The instruction register has 4 bits and captures 0101. Shifting is least significant bit first.

===========  ===================  ============================================================
Code         Instruction          Data register
===========  ===================  ============================================================
0001         ``IDCODE``           32 bits, 0x15A7054B (selected after reset)
1000         ``MBIST_START``      5 bits: [0] request, [4:1] fault injection select
1001         ``MBIST_STATUS``     16 bits, captured: [0] acknowledge, [1] done, [2] pass,
                                  [3] aborted, [14:4] fail flags, [15] 0
1111, other  ``BYPASS``           1 bit, captures 0
===========  ===================  ============================================================

``MBIST_START`` captures the register's current value and loads it on the falling edge of ``tck`` in
Update-DR, so a request takes effect even when ``tck`` stops low there. The instruction is loaded the
same way in Update-IR. Test-Logic-Reset reached through ``tms`` keeps the request register. In
``MBIST_STATUS``, bits 14 to 2 read 0 while done is low, since the result is held stable only once a run
has ended.

Memory BIST
~~~~~~~~~~~

BIST uses a four-phase handshake between the request bit (``tck``) and an acknowledge (``clk``). A run
starts only when the ``clk`` domain sees the request rise, after it has seen it low. Then, in this order:

1. ``s_axis_tready`` falls within five ``clk`` cycles of Update-DR. A packet in progress is closed with
   a summary flagged ``interrupted``, and a read-back in progress is cancelled without its remaining
   beats.
2. Accesses in flight drain, and every macro is disabled for one cycle on each side of the change of
   its BIST enable.
3. March C- runs on all 11 macros in parallel: write 0 up; read 0 and write 1 up; read 1 and write 0 up;
   read 0 and write 1 down; read 1 and write 0 down; read 0. Data are all zeros or all ones. Each macro's
   collar compares every read and sets that macro's fail flag on any mismatch.
4. ``coef_valid`` and ``seq_valid`` are cleared, capture restarts at pointer 0 in the running state, the
   decoder discards configuration words until the first word of a configuration packet, and
   ``s_axis_tready`` rises.
5. done is set, pass is set if no fail flag is, and the acknowledge rises. It falls after the request falls.

The registers, the packet number and the sample history keep their values across a run. The macros hold
zeros afterwards, since March C- ends by writing and reading 0, but the flags ask you to rewrite them.

A run takes about 2,600 cycles. The fault injection select n (1 to 11) makes the collar of macro n - 1
(in the order of the status fail flags) expect the wrong value on its first read, so that a run shows that
the compare path works. With n = 0 or above 11 nothing is injected.

If ``rst_n`` is asserted during a run, the run stops. After the reset the ``clk`` domain finds the
request still high and answers it with done and aborted set, pass and the fail flags clear, and the
acknowledge high, and starts nothing until it has seen the request fall. A request that is still high
after a completed run is answered the same way after ``rst_n``, and with the request low done stays low.
The macros of a run stopped this way hold whatever pattern the run had reached, so read-back data and
memory contents are undefined until they are written again.

Configuration against traffic
-----------------------------

======================================================  ==================================================
Requests that meet                                      Outcome
======================================================  ==================================================
``WRITE_COEF`` or ``WRITE_SEQ`` against datapath reads  refused from ``ARM`` until the packet's summary
                                                        has been sent; outside that, the write takes the
                                                        port for its cycle
Capture writes against read-back                        read-back runs only while capture is frozen
``ARM`` or packet start during read-back                read-back pauses from the fourth edge after the
                                                        edge that accepts the ``ARM`` word until the
                                                        packet's summary has left
Packet start while capture is frozen                    the packet is analyzed; nothing is captured
Configuration during a packet                           only ``NOP``, ``STATUS``, ``CAPTURE_ARM`` and
                                                        ``READBACK`` are accepted
Configuration after ``tlast``, before the summary       ``WRITE_REG``, ``WRITE_COEF``, ``WRITE_SEQ`` and
                                                        ``ARM`` are refused, so the last pulses and the
                                                        summary use the packet's own settings. ``DISARM``
                                                        is accepted and changes nothing
``STATUS`` during a packet                              the status beat may interleave with records
BIST request during a packet                            windows are decided through the third edge after
                                                        the one at which ``s_axis_tready`` falls, their
                                                        records are sent, and the packet closes as
                                                        interrupted with a summary that counts them
Start mark as BIST closes the stream                    a mark on the word accepted at the edge at which
                                                        ``s_axis_tready`` falls, or earlier, starts the
                                                        packet, which then closes as interrupted
BIST request while armed                                the analyzer is disarmed, so ``ARM`` must be sent
                                                        again after the run
BIST request during read-back                           read-back is cancelled, and no read-back beat
                                                        leaves later than 8 cycles after ``s_axis_tready``
                                                        falls
Reset of either domain                                  as described above
======================================================  ==================================================

No port accepts a transfer while the logic behind it is in reset: ``s_axis_tready`` is low during reset
of ``rst_n`` and during BIST, and the TAP ignores ``tms`` while ``trst_n`` is asserted or being released.
