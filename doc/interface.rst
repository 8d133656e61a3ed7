..
   ===========================================================================
   interface.rst : ports, streams, registers and results of Mistassini-FOE
   ===========================================================================

==============================
Mistassini-FOE Interface
==============================

1. Design
=========

Mistassini-FOE finds the carrier frequency offset and initial phase of every
upstream burst on four ports of a coherent PON OLT receiver. For each burst it
correlates the 256-cycle preamble against the known sequence, searches 8R
frequency hypotheses, refines the peak and sends a 48-bit load word to the
carrier recovery of that port. Burst map entries and configuration arrive on a
64-bit receive stream from the MAC, and results leave on a 64-bit transmit
stream. This document gives everything that is seen at the ports and in the
registers. The design is built at ``ROTATOR_PAIRS`` (R) = 2, and rules in R
are stated where a figure depends on it.

2. Parameters
=============

The parameters below set the size. They are defined once in
``rtl/foe_params.vh``, which both levels include.

.. list-table::
   :header-rows: 1

   * - Name
     - Rule
     - Built, R = 2
     - Planned, R = 4
   * - ``ROTATOR_PAIRS`` (R)
     - 2 to 6
     - 2
     - 4
   * - Hypotheses per port (H)
     - 8R
     - 16
     - 32
   * - Circle size (N)
     - max(32, 8R)
     - 32
     - 32
   * - Banks
     - 4R
     - 8
     - 16
   * - Accumulate data bits per port
     - 48R
     - 96
     - 192

R was set to 2 from the cell counts of the first synthesis, because it comes
nearest the planned total of about 122,000 placed cells. ``ID`` (Section 11)
reports it.

3. Clocks and resets
====================

3.1 Clocks
----------

The block has three clock inputs, listed below. ``clk_core`` and ``clk_mac``
are asynchronous to each other.

.. list-table::
   :header-rows: 1

   * - Port
     - Frequency
     - Use
   * - ``clk_core``
     - 1.126 GHz (888 ps)
     - tap, load word, time base, all processing
   * - ``clk_mac``
     - 390.625 MHz (2,560 ps)
     - receive and transmit streams
   * - ``scan_clk``
     - 100 MHz
     - scan shift only, selected by ``test_mode``

3.2 Resets
----------

``rst_core_n`` and ``rst_mac_n`` are asynchronous, active low, and each must be
held low for at least 128 ns (144 ``clk_core`` cycles, 50 ``clk_mac`` cycles)
with both clocks running. Both may be asserted in any cycle, together or apart.
The effect of each is given in the table below.

.. list-table::
   :header-rows: 1

   * - State
     - ``rst_core_n`` alone
     - ``rst_mac_n`` alone
   * - Core logic, partitions, banks, search, sequencer, registers
     - reset
     - kept
   * - Receive and transmit crossing FIFOs
     - emptied
     - emptied
   * - Receive parser and record builder (``clk_core``)
     - reset
     - reset
   * - Receive and transmit stream stages (``clk_mac``)
     - kept, cut rules apply (3.3)
     - reset
   * - Burst timer and epoch
     - reset, time base stopped
     - kept

While the logic behind a port is in reset the port accepts nothing:
``mac_rx_ready`` is low while the ``clk_mac`` receive stage or its FIFO is in
reset or being emptied, and ``mac_tx_valid`` is low while the transmit stage is
in reset. Taps and ``time_sync`` are ignored while the core is in reset.
``load_pN_valid`` is 0 from the cycle in which the core reset takes effect
until a new acquisition completes.

The core reset takes effect within 6 ``clk_core`` cycles of the falling edge of
``rst_core_n`` and ends within 6 cycles of its rising edge. The MAC reset
takes effect within 5 ``clk_mac`` cycles of the falling edge of ``rst_mac_n``
and ends within 5 cycles of its rising edge. Transfers are accepted again as
follows: ``mac_rx_ready`` may rise from the fourth ``clk_mac`` cycle after the
later of the two resets ends, and burst map entries are served once the core
has been out of reset for 32 cycles, at most 38 cycles after the rising edge
of ``rst_core_n``. An entry that arrives earlier is held in the receive FIFO
until then.

3.3 Cut packets and records
---------------------------

A reset of ``clk_mac`` alone is defined to reset the MAC's own stream
endpoints as well, so after ``rst_mac_n`` both streams start at a packet
boundary and no cut rule applies.

A reset of ``clk_core`` alone can cut a packet or a record that is in flight on
the ``clk_mac`` side. The ``clk_mac`` stages keep one flag for each stream that
tells whether a packet or record is open, and apply these rules:

* Receive: if a packet was open when the core reset began, every word up to and
  including the next word with ``mac_rx_last`` is accepted and dropped.
  A handshake in progress completes normally.
* Transmit: a word already presented on ``mac_tx_data`` is held until
  ``mac_tx_ready`` accepts it. If the record is then still open, one
  truncation word (Section 8) with ``mac_tx_last`` closes it.

4. Ports
========

The top-level ports of ``foe_top`` are listed below by interface. N is 0 to 3.
All ports other than the clocks and resets are synchronous to the clock given.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk_core``
     - in
     - 1
     - 
     - core clock
   * - ``clk_mac``
     - in
     - 1
     - 
     - MAC clock
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``rst_mac_n``
     - in
     - 1
     - async
     - MAC reset, active low
   * - ``tap_pN_data``
     - in
     - 576
     - ``clk_core``
     - front-end tap, 24 symbols, two polarizations
   * - ``tap_pN_valid``
     - in
     - 1
     - ``clk_core``
     - tap valid
   * - ``load_pN_word``
     - out
     - 48
     - ``clk_core``
     - carrier recovery load word
   * - ``load_pN_valid``
     - out
     - 1
     - ``clk_core``
     - load word valid, one cycle per acquisition
   * - ``time_sync``
     - in
     - 1
     - ``clk_core``
     - clears the burst timer and toggles the epoch
   * - ``mac_rx_data``
     - in
     - 64
     - ``clk_mac``
     - receive stream data
   * - ``mac_rx_last``
     - in
     - 1
     - ``clk_mac``
     - last word of a packet
   * - ``mac_rx_valid``
     - in
     - 1
     - ``clk_mac``
     - receive word valid
   * - ``mac_rx_ready``
     - out
     - 1
     - ``clk_mac``
     - receive word accepted
   * - ``mac_tx_data``
     - out
     - 64
     - ``clk_mac``
     - transmit stream data
   * - ``mac_tx_last``
     - out
     - 1
     - ``clk_mac``
     - last word of a record
   * - ``mac_tx_valid``
     - out
     - 1
     - ``clk_mac``
     - transmit word valid
   * - ``mac_tx_ready``
     - in
     - 1
     - ``clk_mac``
     - transmit word accepted
   * - ``scan_clk``
     - in
     - 1
     - 
     - tester clock
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 selects ``scan_clk`` and forces every clock gate on
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - shift enable
   * - ``scan_in``
     - in
     - 40
     - ``scan_clk``
     - chain inputs
   * - ``scan_out``
     - out
     - 40
     - ``scan_clk``
     - chain outputs

A stream word is transferred in a ``clk_mac`` cycle in which valid and ready
are both high. ``mac_tx_valid`` never falls and ``mac_tx_data`` never changes
while a word waits for ``mac_tx_ready``, ``mac_tx_data`` and ``mac_tx_last``
are 0 while ``mac_tx_valid`` is low, and ``mac_rx_ready`` may rise or fall in
any cycle.

Scan chains 0 to 31 run through the partitions (chains 8N to 8N+7 through port
N), chains 32 to 38 through the top's ``clk_core`` registers and chain 39
through its ``clk_mac`` registers. In functional mode ``test_mode`` and
``scan_en`` are 0 and ``scan_out`` is 0 in the RTL.

5. Tap and load word
====================

5.1 Tap
-------

A tap word carries 24 consecutive symbols, symbol 0 first in time, each with
two polarizations. For symbol s and polarization p (0 is X, 1 is Y), the
field at bit b = 24s + 12p holds I in bits b to b+5 and Q in bits b+6 to b+11,
each a signed two's complement value from -32 to 31.

A preamble is 256 consecutive tap words, 6,144 symbols. Its first word is on
``tap_pN_data`` in the cycle in which the burst timer equals the entry's start
time (Section 6). ``tap_pN_valid`` must be high in all 256 cycles. If it is low
in any of them, the acquisition is aborted: no load word is sent and an error
record with code 5 is queued. Tap words outside a preamble are ignored.

5.2 Load word
-------------

``load_pN_valid`` is high for exactly one cycle for each completed
acquisition, with the fields below in ``load_pN_word``. It is never high for an
aborted or dropped burst. ``load_pN_word`` is 0 after a core reset and keeps
the last load word between valid cycles.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 17:0
     - frequency offset
     - signed, phase increment per symbol in units of 2^-24 turn
   * - 29:18
     - phase X
     - unsigned, carrier phase of X at the first payload symbol, 2^-12 turn
   * - 41:30
     - phase Y
     - unsigned, the same for Y
   * - 45:42
     - tag
     - the burst map entry's tag
   * - 46
     - low level
     - peak magnitude below the port's ``THRESHOLD`` register
   * - 47
     - clamped
     - the interpolation had no maximum and its offset was clamped (9.6)

The first payload symbol is symbol 6,144 counted from the first preamble
symbol. One unit of the frequency field is 27 GBd x 2^-24 = 1.609 kHz, and the
field spans the capture range of Section 9.

6. Time base and burst map
==========================

6.1 Burst timer and epoch
-------------------------

The burst timer T is a 32-bit count of ``clk_core`` cycles and the epoch E is
one bit. If ``time_sync`` is high in cycle c, then T = 0 in cycle c+1 and E in
cycle c+1 is the inverse of E in cycle c. Otherwise T(c+1) = T(c) + 1 and the
epoch is kept. A core reset sets T = 0 and E = 0 and stops the time base:
T holds 0 until the first ``time_sync`` after the reset, and the sequencer
drops every entry until then (code 6). The first ``time_sync`` after reset
therefore makes E = 1. Start times are compared as plain unsigned numbers,
so the MAC must send ``time_sync`` at least once every 2^31 cycles (1.9 s).

6.2 Entries
-----------

A burst map entry names a port, a start time S, an epoch bit and a 4-bit tag.
It asks for an acquisition whose first preamble word is on ``tap_pN_data`` in
the cycle with T = S in epoch E. An entry whose epoch bit differs from the
current epoch is for the next epoch and is held until ``time_sync``.

Each port has a queue of 4 entries, served in arrival order. An entry leaves
the queue when its acquisition starts or when it is dropped. An entry is
checked once when it reaches the sequencer, and the entry at the head of a
queue is checked in every cycle. An entry arrives at the sequencer at most 16
``clk_core`` cycles after its handshake on ``mac_rx`` while no error record of
an earlier drop waits to be queued. Waiting error records are queued first.
Every drop sends an error record with the code below and increments
``ENTRY_DROPS``. The MAC must keep each port's entries in start order, at least
256 cycles apart, at most 4 outstanding, and deliver each at least 64 cycles
before its start.

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - Condition
   * - 1
     - late
     - current epoch and S < T + 16 at arrival, or a head entry still waiting
       at T > S - 16
   * - 2
     - order
     - current epoch after a next-epoch entry of the same port, or S less than
       the previous accepted entry's S + 256 within the same epoch
   * - 3
     - full
     - the port's queue holds 4 entries; the stream is not stalled
   * - 4
     - malformed
     - a reserved bit is set, or a packet breaks the rules of Section 7
   * - 5
     - abort
     - ``tap_pN_valid`` low during the preamble (counted in ``ABORTS``)
   * - 6
     - no time base
     - no ``time_sync`` since the core reset
   * - 7
     - epoch ended
     - a queued entry of the old epoch at ``time_sync``

When several codes apply, the first of 4, 6, 7, 1, 2, 3 is given. An entry
still starts when ``time_sync`` is high in the cycle with T = S.

The "previous accepted entry" of a port is the last entry that entered its
queue, whether still queued or already started, until a ``time_sync``
clears it.

6.3 Ports, slots and gates
--------------------------

Bursts on one port alternate between two slots of its banks. An acquisition
opens the port's regional clock gate and the accumulate gate 16 cycles before
its start and keeps them open until its load word has left the partition.
Bursts on different ports are independent and may overlap in any way.

7. Receive stream
=================

A packet is one or more words, the last with ``mac_rx_last``. The first word
is the header, whose bits 63:56 give the type. Unused bits must be 0.

.. list-table::
   :header-rows: 1

   * - Type
     - Packet
     - Header fields
     - Following words
   * - 0x01
     - burst map
     - none
     - one or more entries
   * - 0x02
     - register write
     - 47:40 first address
     - one or more data words, bits 31:0, written to consecutive addresses,
       wrapping from 0xFF to 0x00
   * - 0x03
     - register read
     - 47:40 address
     - none (the header carries ``mac_rx_last``)

An entry word holds the port in bits 55:54, the epoch in bit 53, the tag in
bits 51:48 and the start time in bits 31:0. Bits 63:56, 52 and 47:32 are
reserved.

A packet of an unknown type, a burst map or write header with
``mac_rx_last``, a read header without it, and a header or write data word
with an unused bit set are malformed. The words from the faulty one up to and
including the next ``mac_rx_last`` are dropped, and one error record with
code 4 is sent. Data words before a faulty one are written. A malformed entry
inside a good burst map packet is dropped alone. Words are parsed in arrival
order, so a read that follows a write to the same register returns the written
value. A read response is queued or dropped before the next word is parsed.

8. Transmit stream
==================

Records leave in the order in which they are queued. Bits 63:56 of the first
word give the type.

.. list-table::
   :header-rows: 1

   * - Type
     - Record
     - Words
     - Fields
   * - 0x01
     - result
     - 2
     - word 0: 55:54 port, 53 epoch, 52 dropped, 51:48 tag, 47:0 load word;
       word 1: 61:56 peak hypothesis (signed), 48:32 peak magnitude M, 31:0
       start time
   * - 0x03
     - read response
     - 1
     - 52 dropped, 47:40 address, 31:0 data
   * - 0x04
     - error
     - 1
     - 55:54 port, 53 epoch, 52 dropped, 51:48 tag, 43:40 code, 31:0 start
       time
   * - 0xFF
     - truncation
     - 1
     - all other bits 0 (Section 3.3)

Bit 52 (dropped) is 1 in the first record queued after one or more records
were dropped. A malformed packet's error record carries port 0, tag 0, epoch 0
and start time 0, and a malformed entry's record carries its own port, epoch,
tag and start time.

The transmit queue holds 16 words. Its places count the words waiting to be
sent and the word presented on ``mac_tx_data``, which keeps its place until
``mac_tx_ready`` takes it, also when it is held across a core reset (Section
3.3). A truncation word takes no place. A place is free again for a new record
within 5 ``clk_core`` cycles of the ``clk_mac`` edge at which its word is
taken. A record is queued whole or not at all: a result, error or read response
that finds too little room is dropped and counted in ``RECORD_DROPS`` or
``READ_DROPS``. Records that are queued, or produced, while a reset of either
domain empties the transmit path are lost with it and are neither counted nor
flagged. Load words and the receive parser never wait for the transmit stream.
Records produced in the same cycle are queued results first (lower port first),
then sequencer errors, then parser records.

9. Acquisition arithmetic
=========================

The load word is a bit-exact function of the preamble words, the port's seed
and threshold, and the entry's tag. The reference model ``model/foe_model.py``
implements this section. Division by a power of two is an arithmetic shift
right (rounding toward minus infinity).

9.1 Preamble and despread
-------------------------

The preamble bits are b[n], with b[n] = bit n of the port's ``SEED`` register
for n < 31 and b[n] = b[n-31] xor b[n-28] after that. They restart at n = 0
for every burst. For preamble word c (0 to 255), symbol s and polarization p,
let a = b[96c + 4s + 2p] and q = b[96c + 4s + 2p + 1]. The known symbol is
(1-2a) + j(1-2q), and the despread product with its conjugate is

  re = (1-2a) I + (1-2q) Q,   im = (1-2a) Q - (1-2q) I

which lies in -64 to 64 and needs 8 bits. The partial sum of word c for a
polarization adds its 24 products (12 bits). Segment k (0 to 31) adds the
partial sums of words 8k to 8k+7 into S_k (15 bits).

9.2 Window and rotation
-----------------------

The window is w[k] = floor(256 sin^2(pi (k + 0.5) / 32) + 0.5):

  1, 6, 15, 29, 47, 68, 91, 115, 141, 165, 188, 209, 227, 241, 250, 255,
  255, 250, 241, 227, 209, 188, 165, 141, 115, 91, 68, 47, 29, 15, 6, 1

and V_k = (S_k w[k] + 128) / 2^8 for each of re and im (15 bits).

Hypothesis h runs from -4R to 4R-1. For h and segment k, m = (-h k) mod N,
C = floor(256 cos(2 pi m / N) + 0.5) and D = floor(256 sin(2 pi m / N) + 0.5)
(10 bits). At N = 32, C for m = 0 to 31 is

  256, 251, 237, 213, 181, 142, 98, 50, 0, -50, -98, -142, -181, -213, -237,
  -251, -256, -251, -237, -213, -181, -142, -98, -50, 0, 50, 98, 142, 181,
  213, 237, 251

and D[m] = C[(m + 24) mod 32]. The rotated sum is

  z_re = (V_re C - V_im D + 1024) / 2^11
  z_im = (V_re D + V_im C + 1024) / 2^11

Because every despread product lies within 64 in magnitude, ``|S_k| <= 12,288``
and ``|z| <= 1,533``, so z fits 12 bits and no saturation is needed.

9.3 Accumulation
----------------

For each hypothesis and each of XI, XQ, YI and YQ, A = z at segment 0 and
A = A + z at segments 1 to 31. The window's coefficients add up to 4,096,
so ``|A| <= 24,624`` fits 16 bits without saturation for every burst. The
reference model checks both bounds for every R.

9.4 Peak search
---------------

The approximate magnitude is ``m(a, b) = max(|a|, |b|) + min(|a|, |b|) / 2`` and
M(h) = m(XI, XQ) + m(YI, YQ) (17 bits, unsigned). The peak h0 is the first h
in the order -4R to 4R-1 with the largest M. Its neighbours h0-1 and h0+1 are
circular in that order when R >= 4 (the neighbour of -4R below is 4R-1). When
R < 4, a neighbour beyond either end takes the value of the other neighbour.

9.5 Refine
----------

The exact power is P(h) = XI^2 + XQ^2 + YI^2 + YQ^2. Its logarithm, in units
of 1/256, is L = 256 e + LT[f] for P > 0, where e = floor(log2 P),
f = floor(P 2^6 / 2^e) - 64 and LT[f] = floor(256 log2(1 + f/64) + 0.5),
and L = 0 for P = 0. LT is

  0, 6, 11, 17, 22, 28, 33, 38, 44, 49, 54, 59, 63, 68, 73, 78, 82, 87, 92,
  96, 100, 105, 109, 113, 118, 122, 126, 130, 134, 138, 142, 146, 150, 154,
  157, 161, 165, 169, 172, 176, 179, 183, 186, 190, 193, 197, 200, 203, 207,
  210, 213, 216, 220, 223, 226, 229, 232, 235, 238, 241, 244, 247, 250, 253

With L0, L- and L+ at h0, h0-1 and h0+1, num = L+ - L- and
den = 2 L0 - L- - L+.

9.6 Offset and clamp
--------------------

The offset d, in units of 1/256 hypothesis step, is

* 0, clamped, if den <= 0;
* +128 or -128 by the sign of num, clamped, if ``|num| >= den``;
* otherwise ``sign(num) floor(|num| 128 / den)``.

Then F = 256 h0 + d. When R >= 4 the hypotheses cover the whole circle, and
F < -128N is wrapped to F + 256N, so that F lies in -128N to 128N - 1. The
frequency field is (F KF + 2^15) / 2^16, with KF = floor(2^32 / (192 N) + 0.5)
(699,051 at N = 32).

9.7 Phase
---------

The phase of each polarization's peak word (I, Q) is found by CORDIC, in units
of 2^-16 turn. If I < 0, start with x = -I, y = -Q, z = 32768, else x = I,
y = Q, z = 0. For i = 0 to 13, if y >= 0 then x, y, z become x + y/2^i,
y - x/2^i, z + AT[i], else x - y/2^i, y + x/2^i, z - AT[i], with
AT = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1. The
angle is theta = z mod 2^16.

The phase at the first payload symbol is

  phi = (theta + (F KA - d KB + 128) / 2^8) mod 2^16

with KA = floor(2^16 6048.5 / (192 N) + 0.5) and KB = floor(2^16 15.5 / N +
0.5) (64,517 and 31,744 at N = 32), and the field is ((phi + 8) / 2^4) mod
2^12. KA extrapolates from the centre of the preamble, symbol 95.5 of segment
15.5, to symbol 6,144, and KB removes the phase that the offset d leaves in
the peak word.

9.8 Capture range
-----------------

One hypothesis step is 2 pi / N per segment of 192 symbols, which is one bin
of 4.39 MHz for R <= 4 and 32/(8R) bins above. The capture range is
-4R to 4R bins (+-70.3 MHz at R = 4) for R <= 4 and +-70.3 MHz above. For
R < 4 the hypotheses do not cover the circle, so an offset beyond the outer
hypotheses (h = -4R or 4R-1) is reported at that hypothesis with d = 0. The
accuracy bounds then hold from -4R+1 to 4R-2 bins.

10. Latency and throughput
==========================

Each port accepts a new preamble every 256 cycles, back to back. The load
word latency is counted from the cycle in which the last preamble word is on
``tap_pN_data`` to the cycle in which ``load_pN_valid`` is high. Without
contention it is a fixed number of cycles, at most 80. When other ports' last
segments compete for the two scan lanes or the refine stage, a load word is
delayed by at most 12 cycles more. Ties between ports are settled by the lower
port number.

11. Registers
=============

Registers are 32 bits wide, in the ``clk_core`` domain, and reached through
the receive stream. Writes to read-only or unused addresses are ignored, and
reads of unused addresses return 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - ``ID``
     - RO
     - 0x464F4500 + R
     - design identifier and ``ROTATOR_PAIRS``
   * - 0x04 + N
     - ``SEEDN``
     - RW
     - 0x5A5A5A5A + N, bits 30:0
     - preamble generator seed of port N, bits 30:0; used from the next start
   * - 0x08 + N
     - ``THRESHOLDN``
     - RW
     - 0
     - bits 16:0, low-level limit on the peak magnitude M of port N, compared
       when the peak of a burst is refined, so a write during a burst applies
       to it or to the next
   * - 0x10
     - ``RECORD_DROPS``
     - RW
     - 0
     - result and error records dropped at a full queue
   * - 0x11
     - ``READ_DROPS``
     - RW
     - 0
     - read responses dropped at a full queue
   * - 0x12
     - ``ENTRY_DROPS``
     - RW
     - 0
     - burst map entries and malformed packets dropped, for any code but 5
   * - 0x13
     - ``ABORTS``
     - RW
     - 0
     - acquisitions aborted by ``tap_pN_valid``
   * - 0x14
     - ``TIMER``
     - RO
     - 0
     - burst timer T
   * - 0x15
     - ``STATUS``
     - RO
     - 0
     - bit 0 epoch E, bit 1 time base running, bits 5:2 acquisition busy
       per port from the first preamble word until the load word or the abort
       record, bits 9:6 queue not empty per port

The four counters are 16 bits, saturate at 65,535 and read with bits 31:16 at
0. Any write to a counter clears it; an increment in the same cycle is kept, so
the counter reads 1.

12. Partition ports
===================

The partition ``foe_port`` is placed four times as ``u_port0`` to ``u_port3``.
Its ports are listed below. All are synchronous to ``clk``, and ``rst`` is a
synchronous, active-high reset from the top.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Side
     - Description
   * - ``clk``
     - in
     - 1
     - north
     - ``gclk_pN``
   * - ``rst``
     - in
     - 1
     - north
     - synchronous reset
   * - ``tap_data``, ``tap_valid``
     - in
     - 576, 1
     - south
     - tap, as at the top
   * - ``load_word``, ``load_valid``
     - out
     - 48, 1
     - south
     - load word, as at the top
   * - ``ctl_start``
     - in
     - 1
     - north
     - high in the cycle in which the first preamble word is on ``tap_data``
   * - ``ctl_slot``
     - in
     - 1
     - north
     - bank slot of the burst, valid with ``ctl_start``
   * - ``ctl_seed``
     - in
     - 31
     - north
     - preamble seed, sampled with ``ctl_start``
   * - ``acc_data``
     - out
     - 48R
     - north
     - rotated sums, pair r in bits 48r to 48r+47: X re, X im, Y re, Y im,
       12 bits each from the low end
   * - ``acc_valid``, ``acc_index``, ``acc_first``, ``acc_last``,
       ``acc_slot``, ``acc_abort``
     - out
     - 1, 3, 1, 1, 1, 1
     - north
     - hypothesis index i of the cycle, segment 0, segment 31, bank slot,
       preamble aborted
   * - ``ld_in_word``, ``ld_in_valid``
     - in
     - 48, 1
     - north
     - load word from the search
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - north
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - north
     - scan chains

In cycle i (0 to 7) of segment k the partition presents hypothesis
h = R i + r - 4R on pair r, so one bank address {slot, i} of each bank holds R
adjacent hypotheses. ``acc_abort`` is set from the first segment in which a
tap was invalid up to the last segment of the burst.
