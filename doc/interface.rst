..
   ============================================================================
   interface.rst : ports, registers, packets and burst behaviour
   ============================================================================

============================
merbabu-ske interface
============================

merbabu-ske measures, for every burst, the delay of each of the four ADC
tributaries (XI, XQ, YI, YQ) and the gain and phase imbalance of each
polarization, and returns delay, interpolation-tap and correction
coefficients to the receiver front-end. This document states what is seen at
the ports and in the registers, fully enough to verify the block from. Every
number that verification needs is given here once.

1 Ports
=======

The ports are listed below with their edge, clock and direction. All ports
are active high unless the name ends in ``_n``.

.. table:: Ports

   ============== ===== === ====== =========== ===============================
   port           width dir edge   clock       function
   ============== ===== === ====== =========== ===============================
   clk_smp        1     in  north  .           sample clock, 1.125 GHz
   tap_data       768   in  north  clk_smp     32 samples of each tributary
   slot_start     1     in  north  clk_smp     burst strobe
   coef_delay     12    out north  clk_smp     integer delay, per tributary
   coef_taps      252   out north  clk_smp     seven taps, per tributary
   coef_gain      24    out north  clk_smp     gain correction, per polarization
   coef_phase     24    out north  clk_smp     phase correction, per polarization
   coef_valid     1     out north  clk_smp     new coefficient set
   clk_mgmt       1     in  west   .           management clock, 250 MHz
   rst_smp_n      1     in  west   async       reset of the clk_smp domain
   rst_mgmt_n     1     in  west   async       reset of the clk_mgmt domain
   pkt_in_data    32    in  west   clk_mgmt    command stream
   pkt_in_last    1     in  west   clk_mgmt    last word of a packet
   pkt_in_valid   1     in  west   clk_mgmt    word offered
   pkt_in_ready   1     out west   clk_mgmt    word accepted
   pkt_out_data   32    out west   clk_mgmt    response and telemetry stream
   pkt_out_last   1     out west   clk_mgmt    last word of a packet
   pkt_out_valid  1     out west   clk_mgmt    word offered
   pkt_out_ready  1     in  west   clk_mgmt    word accepted
   scan_clk       1     in  south  .           scan shift clock, 200 MHz
   scan_en        1     in  south  static      scan shift enable
   test_mode      1     in  south  static      selects scan_clk for both trees
   scan_in        16    in  south  scan_clk    chain inputs
   scan_out       16    out south  scan_clk    chain outputs, low unless test_mode
   ============== ===== === ====== =========== ===============================

A word moves on a stream in every clk_mgmt cycle in which valid and ready
are both high at the rising edge. Valid never waits for ready, and a word
that is offered stays unchanged until it moves. In the functional mode
``test_mode`` and ``scan_en`` are low.

1.1 Bit order of the tap
------------------------

Bit ``6*(4*s+t)+b`` of ``tap_data`` is bit ``b`` of sample ``s`` of
tributary ``t``. Samples are numbered 0 to 31, oldest first, and tributaries
XI, XQ, YI, YQ are 0 to 3. Samples are 6-bit two's complement. The pins are
placed along the north edge in this order.

1.2 Coefficient word
--------------------

The coefficient bus carries the fields below. Tributary ``t`` and
polarization ``p`` (X = 0, Y = 1) index them.

.. table:: Coefficient fields

   ======================================== ==== =====================================
   field                                    bits meaning
   ======================================== ==== =====================================
   ``coef_delay[3t+2:3t]``                  3    integer part ``j`` of the correction
   ``coef_taps[63t+9k+8:63t+9k]``, k = 0..6 9    tap ``k`` of the tap-table row
   ``coef_gain[12p+11:12p]``                12   gain correction, Q1.11
   ``coef_phase[12p+11:12p]``               12   phase correction, Q1.11
   ``coef_valid``                           1    high for one cycle with a new set
   ======================================== ==== =====================================

All fields are two's complement except the taps, whose format is the tap
table's (section 4.2). The gain and phase fields keep to the limits of the
release (section 3.3). The coefficient pins are placed, from west to east,
in the order ``coef_delay``, ``coef_taps``, ``coef_gain``, ``coef_phase``,
``coef_valid``, each field in ascending bit order. After a reset every
coefficient output is 0 and ``coef_valid`` is low. A new set appears in the
cycle in which ``coef_valid`` is high, and is held until the next set.

2 Burst timing
==============

Cycles are clk_smp cycles numbered at the pins. A cycle's value of an input
is the one that the rising edge at the end of that cycle samples.

.. table:: Burst events

   ======================= ===========================================================
   cycle                   event
   ======================= ===========================================================
   ``S``                   ``slot_start`` is high
   ``P = S + LEAD``        the tap carries the first preamble sample as its sample 0
   ``P - 1`` to ``P + 62`` the taps are captured as buffer rows 0 to 63
   ``P + L``               ``coef_valid`` is high with the burst's coefficients
   ======================= ===========================================================

``LEAD`` is a register (section 5), 4 to 255 cycles. The burst latency ``L``
is a constant of the implementation for a given number of lanes, and is at
most 512 cycles for every supported ``LANES`` (12, 16, 20, 24). At the
implemented ``LANES`` = 12 it is 465 cycles, as the specification's table of
measured latency gives it, and the bench prints it as
``FIGURE coef_latency_cycles``.

A ``slot_start`` in cycle ``S`` is judged by ``CONTROL.enable`` and ``LEAD``
in cycle ``S + 1``, and ``P = S + LEAD`` with that ``LEAD``. A write that
takes effect at the edge that ends cycle ``S`` therefore already decides it.
The ``slot_start`` starts a burst when enable is 1, no burst is in progress
and the clk_smp domain is out of reset. A burst is in progress from its cycle
``S`` to its cycle ``P + L`` inclusive. With enable at 1, a ``slot_start``
that comes while a burst is in progress is ignored and increments
``DROPPED_BURSTS``. With enable at 0, a ``slot_start`` is ignored and not
counted. Clearing enable stops only new bursts, and a burst in progress
completes and delivers its coefficients. The tap is ignored outside the
capture window. Bursts that start every 1,024 cycles are all processed.

The capture buffer holds two halves of 64 rows. The first burst after a
reset of the clk_smp domain is captured into half 0, and each later burst
into the other half from its predecessor. The idle half keeps the previous
burst.

A row access of a memory packet starts only in a cycle between bursts, and
a ``slot_start`` that starts no burst does not hold it back. When each
``slot_start`` comes in cycle ``P + L + 1`` of the burst before, no such
cycle occurs, and a waiting memory packet holds every packet behind it,
register writes included, until the bursts stop. Bursts 1,024 cycles apart
leave at least 256 cycles between them. A READ_MEM that waits for a burst to
end sends its response header at once, and its data words follow once the
rows have been read after the burst.

3 Estimation
============

The estimates below are exact integer computations. The reference model
computes them in the same way, and the coefficients must match it bit for bit.

3.1 Samples and references
--------------------------

For a burst, ``x_t[m]`` is sample ``m`` of tributary ``t`` in the capture
buffer, ``m = 32*row + s`` (0 to 2047). Sample 32 is the first preamble
sample. ``r_t[f][n]`` is the reference of tributary ``t`` at phase ``f``
(0 to 31) for training sample ``n`` (0 to 127), a 4-bit two's complement
value held in the reference table (section 4.1).

3.2 Delay search
----------------

A delay candidate is ``D = 32*i + f`` in 1/32-sample units, with
``i = floor(D/32)`` from -2 to 1 and ``f = D mod 32``, so that ``D`` runs from
-64 to 63. Its score is

.. code-block:: text

   score_t(D) = sum over n = 0..127 of x_t[32 + n + i] * r_t[f][n]

a 17-bit two's complement value. A positive ``D`` means that the tributary
arrives late.

1. Coarse search: the 32 candidates with ``f`` a multiple of 4 are scored.
   The coarse peak ``Dc`` has the largest score; of equal scores the
   smallest ``D`` wins.
2. Neighbours: ``s(d) = score_t(Dc + d)`` for ``d`` = -3 to 3. A neighbour
   outside -64 to 63 is not evaluated and counts as lower than every score.
3. Direction: ``dir = +1`` if ``s(+1) > s(-1)``, ``-1`` if ``s(-1) > s(+1)``,
   and 0 otherwise.
4. Walk: starting at ``k = 0``, while ``k < 3`` and ``dir`` is not 0 and
   ``s(dir*(k+1)) > s(dir*k)``, ``k`` increases by 1.
5. The measured delay is ``D_t = Dc + dir*k``, and the reported score is
   ``s(dir*k)``.

3.3 Imbalance
-------------

For each polarization, ``I`` is its in-phase tributary and ``Q`` its
quadrature tributary (XI and XQ for X, YI and YQ for Y). Over all 2,048
samples of the burst:

.. code-block:: text

   P_I  = sum of I[m]^2
   P_Q  = sum of Q[m]^2
   C[l] = sum over m, with m and m+l in 0..2047, of I[m] * Q[m+l]   for l = -4..4
   S    = P_I + P_Q

With ``Delta = D_Q - D_I``, ``l0 = floor(Delta/32)`` and
``fr = Delta - 32*l0``, the cross term at the measured skew is

.. code-block:: text

   Cs = (32 - fr) * C[l0] + fr * C[l0 + 1]

and the corrections are

.. code-block:: text

   gain  = sat12(trunc(2048 * (P_I - P_Q) / S))
   phase = sat12(trunc(128 * Cs / S))

where ``trunc`` rounds toward zero and ``sat12`` limits the result to the
range of the release. Both are 0 when ``S`` is 0. The front-end applies them
to the quadrature tributary as ``Q' = Q * (1 + gain/2048) - I * phase/2048``.

The limits of ``sat12`` are listed below for each release, and are the same
for gain and phase.

.. table:: Correction limits by release

   ============ ======= =======
   release      lower   upper
   ============ ======= =======
   1.0, 1.0.1   -2048   2047
   1.1          -2047   2047
   ============ ======= =======

From release 1.1 the range is symmetric, because the front-end negates the
coefficients of one polarization and -2048 has no 12-bit negation. A burst
whose I tributary carries no power reaches the lower gain limit, and one
whose Q equals -I at the measured skew reaches the lower phase limit.

3.4 Delay coefficients
----------------------

The delay coefficients are the correction of the measured delay, so that a
front-end that delays tributary ``t`` by ``coef_delay + g/32`` samples,
relative to its nominal delay, removes the measured skew. With
``c = -D_t`` (-63 to 64), ``j = floor(c/32)`` (-2 to 2) and
``g = c - 32*j`` (0 to 31), ``coef_delay`` for the tributary is ``j`` and its
taps are row ``32*t + g`` of the tap table.

4 Memories seen from the packets
================================

Memories are read and written by packets (section 6). A row of 64 bits is
carried as two words, bits 31:0 first.

.. table:: Memories

   === =============== ====== ===== ====== ======================================
   id  memory          rows   words access row address
   === =============== ====== ===== ====== ======================================
   0-3 reference, t=id 256    2     R/W    ``8*f + n/16``
   4   tap table       128    2     R/W    ``32*t + g``
   5   scores          128    1     R      ``32*t + 4*(f/4) + (i+2)``
   6   capture buffer  128    24    R      ``64*half + row``
   === =============== ====== ===== ====== ======================================

4.1 Reference table
-------------------

Reference value ``r_t[f][n]`` is bits ``4*(n mod 16)+3`` to ``4*(n mod 16)``
of row ``8*f + n/16`` of memory ``t``.

4.2 Tap table
-------------

Tap ``k`` (0 to 6) is bits ``9k+8`` to ``9k`` of a row. Bit 63 is stored but
not used. The taps are passed to ``coef_taps`` as stored, so their scale and
centre are the front-end's convention. The bench vectors use unity as 128 and
tap 3 as the centre tap.

4.3 Scores and capture buffer
-----------------------------

The score memory holds the 32 coarse scores of each tributary of the last
burst that reached its coarse search, sign-extended to 32 bits when read. A
capture row is 768 bits, tributary-major: row bit ``192*t + 6*s + b`` holds
bit ``b`` of sample ``s`` of tributary ``t``. Word ``w`` of a row is its bits
``32*w+31`` to ``32*w``. Memory contents are not reset.

5 Registers
===========

Registers are 32 bits wide, in the clk_smp domain, at addresses 0x00 to
0x14. Unused bits read 0, and writes to them are ignored.

.. table:: Register map

   ======= ================ ====== ============ ==============================================================
   address name             access reset        content
   ======= ================ ====== ============ ==============================================================
   0x00    ID               R      0x534B4502   block identifier (section 5.1)
   0x01    CONTROL          R/W    0x00000002   [0] enable, [1] telemetry enable, [2] hold
   0x02    LEAD             R/W    8            [7:0]; a written [7:0] below 4 is stored as 4
   0x03    STATUS           R      0            [0] burst in progress, cycles ``S + 2`` to ``P + L + 1``;
                                                [1] capture half of the burst last started;
                                                [2] telemetry record pending
   0x04    BURST_COUNT      R      0            bursts completed, wraps
   0x05    DROPPED_BURSTS   R      0            [15:0], saturates
   0x06    DROPPED_RECORDS  R      0            [15:0], saturates
   0x07    LAST_LATENCY     R      0            [15:0], ``L`` of the last burst
   0x08+t  DELAY_t          R      0            ``D_t`` of the last burst, sign-extended
   0x0C+t  SCORE_t          R      0            reported score of the last burst, sign-extended
   0x10    GAIN_X           R      0            sign-extended
   0x11    PHASE_X          R      0            sign-extended
   0x12    GAIN_Y           R      0            sign-extended
   0x13    PHASE_Y          R      0            sign-extended
   0x14    SCRATCH          R/W    0            free for the host
   ======= ================ ====== ============ ==============================================================

``STATUS`` bit 0 reads 0 for one cycle between bursts that follow each other
at once (each ``slot_start`` in cycle ``P + L + 1`` of the burst before), and
bit 1 changes at the edge at which bit 0 rises.

The result registers (0x04, 0x07 to 0x13) change together within ten cycles
after the cycle in which ``coef_valid`` is high. While a telemetry record is
being written into the output queue they wait for its end, so a record and the
registers never disagree. A READ_REG reads its registers one at a time, and
one that spans the change can return its first registers from the old set
and the rest from the new.

5.1 Coefficient hold
--------------------

``CONTROL`` bit 2 (hold) lets the front-end keep the coefficient set that it
last received while the switch schedule is characterized. Hold acts only
after a set has been delivered since the last reset of the clk_smp domain,
so the front-end never receives the reset values of the coefficient outputs
with ``coef_valid``. While hold acts, a burst still ends with ``coef_valid``
high in its cycle ``P + L``, but ``coef_delay``, ``coef_taps``, ``coef_gain``
and ``coef_phase`` keep their values. Everything else behaves as with hold at
0: ``STATUS``, ``BURST_COUNT``, ``LAST_LATENCY``, the result registers and
the telemetry record carry the burst's own results. A withheld set is never
delivered later, and the first burst delivered after hold is cleared brings
its own set.

The coefficient outputs take a burst's set at the rising edge that starts
its cycle ``P + L``, together with the rise of ``coef_valid``, and the value
of hold in cycle ``P + L - 2`` decides whether they do. A write of
``CONTROL`` takes effect at a rising edge of clk_smp, from which a read
returns the new value. A write that takes effect at the edge that starts
cycle ``P + L - 2`` or earlier therefore decides that burst, and one that
takes effect at the edge that starts cycle ``P + L - 1`` or later decides the
next burst only. A set counts as delivered from the edge that ends its cycle
``P + L``.

The ``ID`` register tells the releases apart. Release 1.4 reads
0x534B4502 and has the hold bit. Releases up to 1.3 read 0x534B4501, keep
``CONTROL`` bit 2 at 0 whatever is written, and read it as 0.

6 Packets
=========

A packet is a run of 32-bit words ended by a word with ``_last`` high. The
first word is the header.

.. table:: Header word

   ====== ======================================================
   bits   field
   ====== ======================================================
   31:24  opcode
   23:16  tag, returned in the response
   15:0   register address, or memory id [15:12] and row [11:0]
   ====== ======================================================

.. table:: Commands

   ====== ========== =========================================== ====================
   opcode command    words after the header                      response
   ====== ========== =========================================== ====================
   0x01   WRITE_REG  1 to 64 data words, to address, address+1.. header
   0x02   READ_REG   one word, count (1 to 64) in [7:0]          header, count words
   0x03   WRITE_MEM  2 words for each row, 1 to 128 rows         header
   0x04   READ_MEM   one word, row count (1 to 128) in [7:0]     header, rows x words
   ====== ========== =========================================== ====================

The response header is ``{opcode | 0x80, tag, status, count}``, where count
is the number of registers or rows written or read. Only the last word of a
response has ``pkt_out_last`` high.

.. table:: Status codes

   ====== ============ ===================================================================
   status name         cause
   ====== ============ ===================================================================
   0x00   OK
   0x01   OPCODE       unknown opcode; the words through the last are discarded
   0x02   ADDRESS      a register or row out of range, a read-only target of a write
   0x03   LENGTH       a word count outside the table above
   ====== ============ ===================================================================

Writes are performed in order as the words arrive. A WRITE_REG performs its
first 64 words and a WRITE_MEM its first 128 rows; further words are discarded
and set status LENGTH. Bits 31:8 of a read's count word are ignored. Where
several causes apply, LENGTH is reported ahead of ADDRESS. A word whose address is
out of range or read-only is skipped, and an incomplete last row of a memory
write is not written; either sets the status, and count gives what was
written. A read whose range leaves the map, or whose packet is not exactly
two words, returns the header alone with status ADDRESS or LENGTH. A response
follows the command's last word, and responses leave in the order of their
commands. A WRITE_MEM that waits for a burst is answered once its rows are
written.

6.1 Telemetry record
--------------------

When ``CONTROL`` bit 1 is set, each burst that delivers coefficients yields a
record of nine words on the output stream.

.. table:: Telemetry record

   ==== ================================================================
   word content
   ==== ================================================================
   0    ``{0xC0, BURST_COUNT[7:0], 0x00, 0x08}``, the count including this burst
   1    ``D_t[7:0]`` in bits ``8t+7`` to ``8t``
   2-5  reported score of tributary 0 to 3, sign-extended
   6    gain X in [27:16], phase X in [11:0], other bits 0
   7    gain Y in [27:16], phase Y in [11:0], other bits 0
   8    ``{LAST_LATENCY[15:0], DROPPED_RECORDS[7:0], DROPPED_BURSTS[7:0]}``
   ==== ================================================================

Counts in word 8 are the registers' low bytes at the moment the record
becomes pending, and ``DROPPED_RECORDS`` already counts the record that this
one replaces at that moment. ``CONTROL`` bit 1 is sampled at that moment too.
Packets never interleave on the output stream. A record becomes pending at ``coef_valid``,
and is sent whole as soon as nine words fit in the output queue and no
response is under way; a pending record goes ahead of responses that have
not started. When a newer record becomes pending, a record still pending is
dropped and ``DROPPED_RECORDS`` increments. Burst processing never waits for
the output stream.

7 Order where requests meet
===========================

.. table:: Outcomes of meeting requests

   ==================================================== =========================================================
   case                                                 outcome
   ==================================================== =========================================================
   memory access packet while a burst is in progress    waits; each row access starts only between bursts, so a
                                                        burst sees the rows written before its ``slot_start``
   reference or tap-table write during a search         as above: the search uses the old contents
   capture-buffer read during capture                   waits until the burst ends, then reads the rows as
                                                        they are at that time
   ``slot_start`` before the previous burst has ended   ignored, ``DROPPED_BURSTS`` increments
   output queue full at ``coef_valid``                  record pending; replaced and counted by a newer one
   register read or write during a burst                performed at once unless a memory packet waits ahead
                                                        of it; result registers change only at ``coef_valid``
   ``CONTROL`` write taking effect at the edge that     decides that burst: with hold written 1 the outputs
   starts cycle ``P + L - 2`` of a burst                keep their set, with hold written 0 they take the
                                                        burst's set
   ``CONTROL`` write taking effect at the edge that     too late for that burst, which follows the old value
   starts cycle ``P + L - 1`` of a burst                of hold; the write decides the next burst
   hold written 1 before the first delivery after a     no effect on that delivery, which brings its set;
   clk_smp reset                                        hold acts from the next burst on
   two packets on the input stream                      executed in order, one at a time
   ==================================================== =========================================================

8 Resets
========

Each reset is asynchronous at its pin and is synchronized, assertion and
release alike, into both clock domains by two flip-flop stages. Logic acts
on a reset from the second rising edge of its clock after the pin changes. A
reset must be held low for at least 8 clk_mgmt periods (32 ns) with both
clocks running. That covers the synchronizers in both domains, the clock-gate
enable registers and latches, the FIFO clear and its handshake.

.. table:: What each reset does

   ===================================== =============================================== ==============================================
   state                                 rst_smp_n alone                                 rst_mgmt_n alone
   ===================================== =============================================== ==============================================
   registers, counters, capture half     to reset values                                 kept
   burst in progress                     abandoned, no ``coef_valid``                    continues, coefficients delivered
   coefficient outputs                   0, ``coef_valid`` low                           kept
   hold (``CONTROL`` bit 2)              0, and no set counts as delivered                kept, and a delivered set still counts
   memories                              kept; a burst's capture and scores are partial  kept
   command in execution                  abandoned, no response                          abandoned, no response
   pending telemetry record              dropped, not counted                            dropped and counted
   both FIFOs                            cleared                                         cleared
   ``pkt_in_ready``, ``pkt_out_valid``   low until both domains are out of reset         low until both domains are out of reset
   input packet partly accepted          its remaining words are accepted and discarded  the sender restarts at a packet boundary
                                         through ``pkt_in_last``
   output packet partly sent             ended by the word 0xEE000000 with               the receiver discards it
                                         ``pkt_out_last``, before any new packet
   ===================================== =============================================== ==============================================

Where ``rst_mgmt_n`` overlaps ``rst_smp_n``, the ``rst_mgmt_n`` column
applies to both packet rows, and no 0xEE000000 is sent. A telemetry record
that becomes pending while ``rst_mgmt_n`` is low is either sent after the
reset or dropped and counted.

The ports show a reset from the rising edges below, counted on the port's
clock from the fall of the pin.

.. table:: Edges at which the ports show a reset

   =================================== ============= ========== ==========================================================
   port                                pin           clock      from the fall of the pin
   =================================== ============= ========== ==========================================================
   ``coef_valid``                      rst_smp_n     clk_smp    can still rise at the second edge with the whole set of its
                                                                burst, and rises at no later edge
   coefficient outputs                 rst_smp_n     clk_smp    0 from the fourth edge, or from the third when the output
                                                                region's gate is open
   ``pkt_in_ready``, ``pkt_out_valid`` either        clk_mgmt   a word can still move at the second edge, and none moves at
                                                                the third or a later edge until the release
   =================================== ============= ========== ==========================================================

The management fabric is reset together with ``rst_mgmt_n``, and after it
both sides start at a packet boundary. Because ``rst_smp_n`` clears
``CONTROL.enable``, no ``slot_start`` is accepted after it until enable is
written 1. After the later release no word moves on either packet stream
before the third rising clk_mgmt edge, and ``pkt_in_ready`` rises within 12
clk_mgmt cycles of the release while the output stream is not full.
