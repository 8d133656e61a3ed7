..
   ===========================================================================
   spec.rst : specification of the acquisition engine
   ===========================================================================

==============================
Mistassini-FOE Specification
==============================

1. Design
=========

Mistassini-FOE is the burst-mode frequency offset acquisition engine of a
four-port coherent PON OLT receiver. Each port receives 27 GBd
dual-polarization QPSK bursts from the front end as one 576-bit tap per
``clk_core`` cycle (24 symbols of X and Y). For every burst the engine
correlates the 256-cycle preamble with the known sequence, searches 8R
frequency hypotheses, refines the peak by parabolic interpolation, finds the
carrier phase of each polarization at the first payload symbol and sends a
48-bit load word to the carrier recovery of that port. Each port sustains one
acquisition per 256-cycle preamble, back to back.

The load word seeds the gradient phase tracker of the carrier recovery, whose
update is given in Section IV of "FBMC/OQAM equalization and phase noise
compensation". That tracker moves its phase estimate by a step size times an
error term taken from the derivative of the log-likelihood, so it follows a
small residual but settles in the wrong QPSK quadrant when it starts more than
45° away. The two phase fields are the tracker's starting estimates for X and
Y, and the frequency field is the phase increment per symbol that the carrier
recovery removes ahead of the tracker. Section 5.6 bounds both well inside
the 45° limit.

A burst sequencer follows the burst map, which arrives with configuration
packets on a 64-bit receive stream from the MAC, and one record per
acquisition leaves on a 64-bit transmit stream. Ports, streams, registers and
the bit-exact arithmetic are specified in the Mistassini-FOE Interface, and
this document does not repeat them.

Findings of the Mistassini-FOE Design Review are cited by their identifier
(DR-01 to DR-18) where they set a rule. No RTL has been synthesized, placed
or simulated yet. Every figure below is derived from the planned numbers, and
each measured value is marked with the run that will give it.

2. Parameters and sizes
=======================

2.1 Rules in R
--------------

The size is set by ``ROTATOR_PAIRS`` (R), the rotator pairs per port, planned
at 4 and accepted from 2 to 6. The first synthesis of both levels put the
design well above the planned 122,000 cells at R = 4 (about 250,000 before
placement), and R = 2 comes nearest, so the design is built at R = 2 (run
record of the first synthesis). The rules and their values at the planned
R = 4 are listed below. At R = 2 there are 16 hypotheses, 8 banks, a
96 + 8 bit partition bus and a 400-bit product bus per partition.

======================================  ===================  ==========
Quantity                                Rule                 At R = 4
======================================  ===================  ==========
Hypotheses per port (H)                 8R                   32
Circle size (N)                         max(32, 8R)          32
Hypothesis spacing per segment          2π/N                 2π/32
Hypotheses per bank and burst           H/R                  8
Banks (two-port 64x64 SRAMs)            4R                   16
Partition to top bus                    48R + 8 bits         200
Rotator product bus, per partition      2R x 4 x 25 bits     800
======================================  ===================  ==========

2.2 Rates and capture range
---------------------------

A tap of 24 symbols per cycle at 1.125 GHz is exactly 27 GBd. A segment is 8
cycles, or 192 symbols, so segment sums arrive at 140.625 MHz and a preamble
of 256 cycles holds 32 segments. A rotation of 2π/32 per segment is one bin
of the 32-segment transform, 140.625 MHz / 32 = 4.39 MHz.

The hypotheses are 2π/N apart per segment. For R ≤ 4 this is one bin, and the
8R hypotheses from -4R to 4R-1 cover ±4R bins. For R > 4 the spacing is
32/(8R) bins and the hypotheses cover the whole circle of the segment rate,
±70.3 MHz, which is the most that segment sums can tell apart. N never
falls below 32, because a spacing of 2π/(8R) would put the hypotheses more
than a bin apart at R < 4, and at R = 2 every odd-bin offset would give zero
in all accumulators (DR-05). The figures at each accepted R are
given below.

===  ====  ====  ==============  ==============  =====  =============  ============
R    H     N     Spacing (MHz)   Range (MHz)     Banks  Bus to top     Product bus
===  ====  ====  ==============  ==============  =====  =============  ============
2    16    32    4.39            ±35.2           8      104            400
3    24    32    4.39            ±52.7           12     152            600
4    32    32    4.39            ±70.3           16     200            800
5    40    40    3.52            ±70.3           20     248            1,000
6    48    48    2.93            ±70.3           24     296            1,200
===  ====  ====  ==============  ==============  =====  =============  ============

At R < 4 the end hypotheses -4R and 4R-1 have one neighbour only, so an offset
that peaks there is not interpolated (see the Mistassini-FOE Interface,
Section 9.4) and is found only to the nearest bin. Near the ends of the range
at R = 2 and 3 the load word is therefore coarse, and the accuracy of
Section 5.6 holds only over the interpolated part of the range.

2.3 Word widths
---------------

The widths follow from the 6-bit tap. The despread product of a sample with
the conjugate of a ±1±j symbol lies in -64 to 64 and takes 8 bits (DR-14).
Twenty-four products give a 12-bit partial sum (at most 1,536), and eight
partial sums a 15-bit segment sum (at most 12,288). The window coefficient
is 8 bits (at most 255), the weighted sum stays within 15 bits, and the
twiddle takes 10 bits because it reaches ±256, so each rotator product is
15 + 10 = 25 bits.

A legal tap never reaches the saturations of the arithmetic. The complex
magnitude of a product is at most 64, so a segment sum is at most 12,288 in
magnitude and a rotated sum about 1,530 after the 2^-11 scaling, below the
12-bit limit of 2,047. The window coefficients add up to 4,096, so an
accumulator reaches at most about 24,600, below 32,767. The rotated sums and
the accumulators therefore carry no saturation logic, and the reference
model checks both bounds for every R.

2.4 Buses
---------

Each rotator pair sends X and Y, real and imaginary, 12 bits each, which is 48
bits per pair. Eight control bits go with them (valid, 3-bit hypothesis
index, first segment, last segment, slot and abort), so the partition to top
bus is 48R + 8 = 200 bits at R = 4. Inside the partition, 2R rotators (one
per polarization of each pair) form four 25-bit products each, so the
rotator product bus is 8R x 25 = 800 bits at R = 4. Both buses are wide and
run every cycle of a preamble, which sets the placement of Section 7.

2.5 Banks
---------

Bank (N, r) serves rotator pair r of port N, so there are 4R banks, 16 at
R = 4. The bank count follows the update rate. Every pair updates one
hypothesis per cycle, and a two-port SRAM does exactly one read-add-write per
cycle. A word holds one hypothesis for both polarizations (4 x 16 bits).
A pair covers H/R = 8 hypotheses per burst at every R, at addresses i = 0 to
7.

Two slots of 8 words are used, so each bank uses 16 of its 64 words. The
final words of a burst can be read back by the search during the next
burst's first segment, which writes without reading, and that next burst
must therefore write the other slot. Bursts on one port alternate slots. A
third slot is never needed because back-to-back preambles overlap by one
segment only. The 64x64 macro is the smallest two-port array of the platform
that holds a 64-bit word.

2.6 Cells per level
-------------------

The planned cell counts are given below. The locked sign-off limits allow at
most twice each figure. The top was first planned at 18,000 own cells, but
its synthesis at the built R = 2 gave 53,441, and its planned size is
corrected to that count. The block then comes to about 157,000 cells instead
of the 122,000 first planned.

=================  ============  ==========  ===============
Level              Instances     Planned     Sign-off ceiling
=================  ============  ==========  ===============
``foe_port``       4             26,000      52,000
``foe_top`` (own)  1             53,441      107,000
Block              1             157,441
=================  ============  ==========  ===============

The top's count is taken from the netlist of the top's synthesis in run t4,
made from the RTL frozen at 9f3443e. Sign-off counts its 53,441 standard
cells. The flow's synthesis report gives 53,453 instances, because it also
counts the 8 banks and the 4 partitions. Synthesis flattens the top, so the
report has no split by unit. Registers, banks and clock gates keep their
hierarchical names in the netlist, and every other cell is counted with the
unit whose registers, banks, partition pins or output ports it drives,
shared equally where it drives several (``scripts/top_cells_by_unit.py``
on that netlist). The split by unit is given below.

==========================================  =========================================  ======  =========
Unit                                        Modules                                    Cells   Registers
==========================================  =========================================  ======  =========
Scan lanes and lane arbiter                 ``foe_scan_lane`` (2),                     12,890  1,996
                                            ``foe_lane_arbiter``
Refine, power                               ``foe_power``                              3,962   249
Refine, CORDIC                              ``foe_cordic``                             3,916   640
Refine, extrapolation                       ``foe_extrapolate``                        2,052   231
Refine, interpolation and logarithm         ``foe_interpolate``, ``foe_log2``          1,768   322
Refine, sequencing and held words           ``foe_refine``                             1,801   399
Accumulators                                ``foe_accumulate`` (4)                     6,354   1,356
Capture arbiter and load word issue         ``foe_capture_arbiter``, ``foe_issue``     1,514   206
Sequencer, burst queues and gate enables    ``foe_sequencer``,                         8,306   1,225
                                            ``foe_clock_gate`` (5)
Burst timer                                 ``foe_burst_timer``                        690     167
Clock domain crossing FIFOs                 ``foe_cross_fifo`` (2)                     5,620   1,591
MAC receive and parser                      ``foe_mac_rx``, ``foe_rx_parser``          1,256   132
Configuration registers                     ``foe_registers``                          1,216   256
Record builder and MAC transmit             ``foe_record_builder``, ``foe_mac_tx``     1,799   181
Resets and clock multiplexers               ``foe_core_reset``, ``foe_reset_sync``,    57      24
                                            ``foe_flush``, ``foe_clock_mux`` (2)
Logic ahead of partition pins and outputs   none                                       240     0
Total                                                                                  53,441  8,975
==========================================  =========================================  ======  =========

The regional gates' enable registers sit beside their gates and are fed by
the sequencer's start logic, so both are counted in the sequencer's row. The
scan lanes, the refine stage and the sequencer hold 34,695 cells, about two
thirds of the top. The scan lanes and the accumulators grow with R, so
these counts hold at R = 2 only.

3. Levels and hierarchy
=======================

The design has two levels, listed below. The module and instance names are
used by the RTL, the SDC, the flow scripts and the locked limits, and must
not change.

=========  ============  ==========================  ======================================
Level      Module        Instances                   Contents
=========  ============  ==========================  ======================================
Top        ``foe_top``   1                           banks, search, sequencer, MAC
                                                     interface, clock roots and gates
Partition  ``foe_port``  ``u_port0`` to ``u_port3``  tap registers, despread, window,
                                                     rotators, load word feedthrough
=========  ============  ==========================  ======================================

``foe_port`` is hardened once and placed four times in the same
orientation. Its RTL stays in the top's file list and is instantiated without
parameter overrides, so ``ROTATOR_PAIRS`` is defined once in
``rtl/foe_params.vh``, which both levels include. SRAMs, clock gates and
synchronizers are instantiated only through their wrappers, the banks through
``foe_bank_ram``. Scan ports are declared at both levels, with outputs tied
low in the RTL until the flow stitches the chains.

4. Clocks and modes
===================

4.1 Clocks
----------

The clocks are listed below. The regional gate outputs are not SDC clocks.
They are the output nets of the gate instances and are named in the project's
clock report.

=================  ====================================  ========  =====  ==========================
Clock              Source                                Period    Mode   Use
=================  ====================================  ========  =====  ==========================
``clk_core``       port, north edge centre               888 ps    func   chip PLL, 1.126 GHz
``clk_mac``        port, north edge                      2,560 ps  func   MAC PLL, 390.625 MHz
``scan_clk``       port, north edge                      10 ns     shift  tester, shift only
``gclk_p0`` to 3   regional gate, one per partition      as root   both   pin ``clk`` of ``u_portN``
``gclk_acc``       regional gate                         as root   both   banks and search
=================  ====================================  ========  =====  ==========================

The 888 ps period is 1.126 GHz and covers the 1.125 GHz target (888.9 ps)
with 0.9 ps to spare. ``clk_mac`` is asynchronous to ``clk_core``. Inside a
partition the clock port is ``clk``, which is named ``clk_core`` in func and
``scan_clk`` in shift.

4.2 Modes
---------

The block has two modes, set as shown below.

=======  =============  ===========  ================================================
Mode     ``test_mode``  ``scan_en``  Clocking
=======  =============  ===========  ================================================
func     0              0            ``clk_core`` and ``clk_mac``, gates by enable
shift    1              free         ``scan_clk`` at both roots, every gate forced on
=======  =============  ===========  ================================================

In shift, a clock multiplexer at each of the two clock roots selects
``scan_clk``, and every clock gate is forced on through its test enable.
``scan_en`` is 1 while the chains shift and 0 for a capture, which runs on
``scan_clk`` through the same trees. Capture is therefore not a separate mode.
The shift constraints leave ``scan_en`` free as an input of the ``scan_clk``
domain with the tester's budget, so sign-off times it for setup and hold at
every SE pin, together with the shift and capture paths.

5. Data path and pipeline
=========================

5.1 Partition
-------------

The tap is registered at the south edge of the partition. Each symbol is
multiplied by the conjugate of its known preamble symbol (±1±j), which takes
one addition or subtraction for each of I and Q (DR-02). A pipelined adder
tree adds the 24 products of each polarization, and eight partial sums form a
segment sum, ready every 8 cycles. The preamble bits come from a parallel
PRBS generator that produces 96 bits per cycle from the port's seed.

Each segment sum is weighted by a symmetric 32-point Hann window with 8-bit
coefficients (DR-01) and held for the 8 cycles of the next segment. In cycle i
of that window, rotator pair r multiplies both polarizations by the twiddle
of hypothesis h = R i + r - 4R, so one cycle of the port's R banks covers R
adjacent hypotheses. The rotated components are rounded to 12 bits and sent
to the top with the control bits in every cycle of a preamble. The load word
from the search passes through the partition in registers to its south pins.
The arithmetic is given bit-exactly in the Mistassini-FOE Interface,
Sections 9.1 to 9.3.

5.2 Accumulation
----------------

The top registers each partition's accumulate bus on arrival. Bank (N, r)
accumulates pair r of port N at address {slot, i} with one read-add-write per
cycle, and the first segment of a burst writes without reading. Accumulators
are 16 bits, which the bounds of Section 2.3 show never overflow.

5.3 Search
----------

The shared search unit has two scan lanes and one refine stage. A scan lane
takes the R final words of one port per cycle for 8 cycles, forms the
approximate magnitude of each hypothesis and keeps a one-cycle running
maximum with the peak's two neighbours. Neighbours are circular, so the lane
also keeps the first and last words of the scan (DR-04). A lane takes the
final words either from the adders during the last segment or by reading the
slot back during the next 8 cycles, while the banks' read ports are free.

The refine stage takes peaks in arrival order, ties going to the lower port.
It computes the exact power of the peak and its neighbours, interpolates with
a parabola through their base-2 logarithms, wraps the offset into the
capture range (DR-13), finds the phase of X and Y by CORDIC, extrapolates it
to the first payload symbol and issues the load word and the result record.
The refine stage accepts a new peak every 4 cycles. Four bursts that end in
the same cycle then delay the last load word by 8 cycles in the lanes and 4
more in the refine stage, which is the 12 cycles allowed by the
Mistassini-FOE Interface, Section 10.

5.4 Sequencer and gating
------------------------

The sequencer holds a queue of 4 burst map entries per port, compares them
with the burst timer and epoch, and opens the port's regional gate and the
accumulate gate 16 cycles before the preamble. It issues ``ctl_start`` in the
cycle in which the first preamble word is on the partition's ``tap_data``.
Entry checks, drop codes, the epoch rule (DR-16) and the full-queue rule
(DR-17) are given in the Mistassini-FOE Interface, Section 6.

The search raises a load request for port N from the last segment until
``load_pN_valid`` has returned to 0. The request is ORed into the enables of
``gclk_pN`` and ``gclk_acc``, because the load word crosses the partition
after its burst has ended (DR-03). A gate closes only while its accumulate
valid is low.

5.5 Latency
-----------

The load word latency is counted as in the Mistassini-FOE Interface,
Section 10, from the cycle in which the last preamble word is on
``tap_pN_data``, which is the cycle at whose end the tap register takes it.
The planned budget is given below.

====================================================  ======  =============
Stage                                                 Cycles  Running total
====================================================  ======  =============
Despread and adder tree                               4       4
Segment close                                         1       5
Eight hypotheses of the last segment                  8       13
Rotator multiply, add and round                       4       17
Partition output and top input registers              3       20
Read-add-write of the last hypothesis                 2       22
Scan lane magnitude and maximum                       3       25
Refine (power, logarithm, division, CORDIC, phase)    22      47
Search to partition feedthrough and south register    4       51
====================================================  ======  =============

The plan gives 51 cycles against the specification's 80 without contention,
a margin of 29 cycles. With contention the worst case is 51 + 12 = 63
cycles. The measured figure will come from the testbench's workload run
(``FIGURE load_latency_cycles``).

5.6 Accuracy
------------

The accuracy of the load word is the error against the true offset and
against the true carrier phase of each polarization at the first payload
symbol. It is measured by the reference model's check (``make model``) for a
preamble whose I and Q have an amplitude of 16 LSB before rotation, at any
carrier phase, without noise and at an SNR of 10 dB (symbol energy over
complex noise power per polarization). The offset may lie anywhere from
-15.9 to 15.9 bins at R ≥ 4, and from -4R+1 to 4R-2 bins at R = 2 and 3,
where the end hypotheses are never interpolated (Section 2.2). The worst
errors that the check found on the model of 1c8eb7e are given below, with
the bounds that it holds the model to.

===  ==================  ==================  ==================  ==================
R    Worst, noiseless    Worst, 10 dB        Bound, noiseless    Bound, 10 dB
===  ==================  ==================  ==================  ==================
2    0.030 bin, 5.4°     0.021 bin, 4.0°     0.033 bin, 6.0°     0.040 bin, 7.5°
3    0.030 bin, 5.4°     0.018 bin, 3.6°     0.033 bin, 6.0°     0.040 bin, 7.5°
4    0.030 bin, 5.4°     0.019 bin, 3.5°     0.033 bin, 6.0°     0.040 bin, 7.5°
5    0.070 bin, 12.6°    0.013 bin, 2.7°     0.080 bin, 14.5°    0.085 bin, 16.0°
6    0.120 bin, 21.6°    0.066 bin, 12.2°    0.135 bin, 24.5°    0.140 bin, 25.5°
===  ==================  ==================  ==================  ==================

The noiseless cases include offsets near four half steps at the carrier
phase that is worst for the peak search. The cases at 10 dB sweep one bin
and 100 random offsets per R at random carrier phases, and the worst
carrier phase with noise is covered by the tracker runs below. Away from
the half steps the worst error at R ≤ 4 is 0.017 bin, which is what the
window and the log-parabola leave and what the plan expected (about
0.016 bin). Near half a step the approximate magnitude can rank the weaker
neighbour first, the parabola then has no maximum inside the step, and the
offset is clamped to the half step. This sets the worst errors of the
table, where the steps are 1, 0.8 and 0.67 bin at R ≤ 4, R = 5 and R = 6.
The phase is extrapolated from the centre of the preamble over 3,072.5
symbols, so a frequency error of e bins becomes about e/2 turn, or 180° per
bin.

The load word seeds the tracker of the carrier recovery, which moves its
phase estimate by a step size times the derivative of the log-likelihood,
taken with a hard decision on the sample rotated by the previous estimate
("FBMC/OQAM equalization and phase noise compensation", Section IV). For
one QPSK carrier that derivative follows the sine of the residual phase
while the residual stays within 45°, and changes sign beyond it, where the
decision takes the neighbouring point. The tracker's bound is therefore 45°
at every payload symbol, and a tracker that crosses it settles a quarter
turn off. Noise on the first symbols narrows the seeds that are pulled in.
With the model's step size of 2^-5 at 10 dB, a tracker given the exact
frequency pulls in from 35°, and about half the tracks seeded at 45° settle
a quarter turn off. The check requires every seed within 35° and every
payload symbol within 45°. Each R is run with 116 bursts at 10 dB, 48 at
offsets spread over the range with random carrier phases and 68 near the
half steps at the worst carrier phase. Every burst has 4,096 payload
symbols and gives one track per polarization. The results are given below.

==================  ======  =============  =======================
Seed                Tracks  Seed error     Result over the payload
==================  ======  =============  =======================
Exact frequency     200     35°            worst 40.9°
Exact frequency     200     45°            111 settle 90° off
Load word, R = 2    232     at most 5.4°   worst 7.3°
Load word, R = 3    232     at most 5.4°   worst 7.7°
Load word, R = 4    232     at most 5.4°   worst 7.6°
Load word, R = 5    232     at most 13.7°  worst 13.7°
Load word, R = 6    232     at most 22.8°  worst 23.5°
==================  ======  =============  =======================

Every R meets the tracker's bound. The least margin is at R = 6, where the
worst seed lies 12° inside the pull-in and the worst payload symbol 21.5°
inside the bound. There the first few dozen payload symbols are decided with
up to 23.5° of residual phase, which the tracker removes with a time
constant of 32 symbols. The RTL is built and simulated at R = 2 only, where
the testbench checks it against 16 cases written by the model. At R = 3 to 6
the figures of this section are the model's alone.

6. Memories
===========

The banks are ``fakeregfile_64x64`` macros of the ASAP7 platform, two-port
(one read, one write), 8.36 by 28 um, with every pin on one long edge on M4.
Each is instantiated through ``foe_bank_ram``. The platform's simulation model
has other ports than the macro, so a behavioral model with the macro's own pin
names is written for simulation. The write mask is tied to all ones.

Only a typical Liberty view of the macro exists. Its timing arcs carry a 10%
derate at every corner, and every figure that rests on them is marked as an
estimate. The macro's 50 ps hold on its inputs holds at every corner because
each macro's clock pins are clocked about 40 ps ahead of its bank registers
(Section 8). No buffer chains are added for it.

The lead that the banks need at a corner is the one at which the worst hold
slack at their inputs is zero. A bank input is launched by a bank register
and captured at the macro's clock pin, so an earlier macro clock raises
every such slack by the same amount, and the lead needed is the measured
lead less the worst slack. The slack is read with the SDC's derates and
10 ps of hold uncertainty, and the macro's 10% is taken on its 50 ps hold
as 5 ps more. The project's clock report gives both figures at SS and FF
and fails where the lead needed exceeds the measured one. On t7-eco they
are as follows.

======  ==============  ================================  ===========
Corner  Measured lead   Worst hold slack at bank inputs   Lead needed
======  ==============  ================================  ===========
SS      38.9 ps         73.1 ps                           -34.2 ps
FF      22.3 ps         9.5 ps                            12.8 ps
======  ==============  ================================  ===========

The lead therefore meets the banks' hold at both corners, with 9.5 ps to
spare at FF, and the 40 ps of Section 8 is an aim, not a requirement. At TT
the banks' hold is judged only by sign-off's hold check, without the
macro's 10%, because the flat timing scripts load SS and FF only.

7. Floorplan
============

7.1 Outline and utilization
---------------------------

The outline is a 3:1 rectangle, fixed at RTL freeze, with the partitions in a
row along the south edge and the north band above them. Data flows from south
to north.

Utilization is the design utilization that OpenROAD reports at placement:
the area of every placed instance (standard cells, banks and, at the top, the
four partitions) over the core area, after global placement and its repair
and before the tree. The routed figure is reported beside it. This is the only
reading that fits the specification's own sizes. Four partitions of 26,000
cells at 58%, the banks and a top of 18,000 cells at 52% give about 438 by
146 um with 12 um channels, while 52% of the top's own cells over the area
that partitions and banks leave free would need an outline narrower than the
row of partitions. Channels are the gaps between partitions and between the
row and the north band. The west and east ends of the row are regions of the
top.

The top's instances took 36,912 um² after placement in run t4 (partitions
26,879 um², banks 1,873 um², own cells 8,160 um²), so 52% needs a core of
about 70,985 um². A core of 570 rows (153.9 um) and a 3:1 die give the
outline below, and the placed design of run t5 reads 51.8% (36,930 of
71,238 um²), within the specification's 51% to 53%. The die is 71,555 um².

=========================  ==================================  ====================
Region                     x (um)                              y (um)
=========================  ==================================  ====================
Die                        0 to 463.32                         0 to 154.44
Core                       0.216 to 463.104                    0.27 to 154.17
Port buffer strip          core width                          0.27 to 3.51
``u_portN``                36.0 + 100.8N, width 88.884         3.51 to 79.11
Channels between ports     11.916 wide                         3.51 to 79.11
West and east ends         0.216 to 36.0, 427.284 to 463.104   3.51 to 79.11
Channel below the band     core width                          79.11 to 91.056
North band                 core width                          91.056 to 154.17
Bank groups                above each partition, 28 um tall    91.056 to 119.056
=========================  ==================================  ====================

The row of partitions is 391.3 um wide and centred, so each end keeps
35.8 um. The band is 63.1 um tall, above the 11.946 um channel below it. The
ends and the band hold the top's own cells, the channels hold the
``time_sync`` register, feedthroughs and the ``gclk`` routes, and the strip
holds only port buffers and their hold buffers.

7.2 Partition size
------------------

The partition was first estimated at 90 by 76.5 um from a mean cell area of
0.154 um² for 26,000 cells. Its first synthesis at R = 2 gave its cell area,
and at 58% the core became 1,606 sites by 272 rows inside 1.08 um margins.
The partition is 88.884 by 75.6 um (6,720 um² of die) and reads 57.9% at
placement in run p2-route-2 (3,688 of 6,369 um² of core).

The 577 tap flops fill about nine rows at the partition's south edge
(577 x 1.35 um of SDFHx1 in 90 um rows), so every tap pin is within a few
um of its register.

7.3 North band
--------------

The eight banks (R per port) stand in four groups of R macros, each group
above its partition at the bottom of the band, with the 28 um edge vertical
and the pins of each pair facing a shared accumulate column. The search, the
sequencer, the MAC interface, the clock roots and the regional gates take
the band's centre, above the channel between ports 1 and 2, where the clock
enters. The band holds the top's own cells at a placement density of 0.50.

7.4 South edge pins
-------------------

Each partition has 626 pins on its south side (576 + 1 tap, 48 + 1 load
word), on the vertical layers M3 and M5, each aligned with the top's pin for
the same bit. In 90 um there are 2,500 M3 tracks (0.036 um pitch) and 1,875
M5 tracks (0.048 um pitch). Split evenly, 313 pins on each layer use one M3
track in eight and one M5 track in six, both at a 0.288 um pin pitch, which
is 14% of the tracks of the two layers. The north side holds about 300 pins
(200 of the accumulate bus, 49 of the load word feedthrough, 35 of control,
clock and reset, and 18 of scan and test).

The top has 4 x 626 + 1 = 2,505 ports at its south edge, each in its
partition's span, and ``time_sync`` in the channel between ports 1 and 2.

7.5 Port buffer strip
---------------------

Sign-off needs a buffer at every switching port of each level, and the top
cannot reach a channel across a partition (DR-11). A strip of 12 rows
(3.24 um) along the south edge therefore holds the top's 2,505 port buffers.
One partition's 626 buffers take 169 um of row at 0.27 um each (BUFx2),
against 1,067 um of row in its span, so the strip is about 16% full.

7.6 Layers
----------

The layers of each level are given below.

=========  ========  =================================================
Level      Routing   Power
=========  ========  =================================================
Partition  M1 to M6  rails on M1, straps up to M6, the supply pins
Top        M1 to M7  rails on M1, straps up to M7 joining the partitions
=========  ========  =================================================

7.7 Earlier outlines
--------------------

The outline was first estimated at 384 by 128 um. At R = 2 the top's first
synthesis gave 53,453 instances, about three times the 18,000 cells that the
band was sized for, and on a 385.92 by 128.52 um outline with 6 um channels
the 49 um band overflowed at global routing (run t2-grt-7). Channels of just
under 12 um gave 415.53 by 138.51 um (runs t3 and t4), on which the top read
about 64% at placement and the die missed the 69,400 to 73,600 um² that the
specification fixes at RTL freeze. The outline above replaced it in run t5.

8. Clock tree
=============

8.1 Structure
-------------

``clk_core`` enters at the north edge centre (x = 192 um) and passes the
shift multiplexer. The five regional gates sit in one cluster at the root, so
their outputs lie within 40 ps of each other by construction. Below its gate,
``gclk_pN`` runs to the ``clk`` pin at the north edge centre of partition N
(x = 48, 144, 240 and 336 um, y = 79.5 um). The outer routes are about 192 um
long and the inner ones about 96 um, so the inner two are delayed to match.
``gclk_acc`` feeds the north band. Ungated leaves (sequencer, timer,
configuration, the core side of the crossings) hang from the root.
``clk_mac`` has its own small tree in the MAC interface region.

Every register leaf, those inside the partitions included, is balanced to one
target insertion delay of about 560 ps at the slow corner. The port registers
are then clocked close to the front end's 595 ps while the latest leaf stays
under the 595 ps limit. The partition's pin-to-leaf latency is fixed by its
own clock tree run and the top's tree delivers the rest, the same at all four
``clk`` pins. The macros' clock pins are about 40 ps earlier than their bank
registers (Section 6).

The flow builds the trees and then reshapes and balances them
(``flow/foe_top/clock.tcl``) in the steps below.

#. The banks leave the tree that the builder gives them, whose leaf nets
   span two bank groups. Each group gets one buffer in its accumulate
   column, fed from one buffer beside the accumulate gate.
#. The five gates share one clock net, and the builder's delay buffers
   ahead of them are removed. Each gate drives one buffer of the same size,
   so their outputs are equal by construction.
#. The gate outputs to the partitions get repeaters, since the tree builder
   leaves a net with a single sink alone.
#. Delay buffers in front of each partition's ``clk`` pin, or in front of
   the roots of the top's own trees, bring the partitions' mean leaf (pin
   arrival plus the partition's own mean latency, written with its views)
   to the mean of the top's registers. Delay buffers in front of each bank
   group buffer bring the banks to 40 ps before that mean, and the enable
   registers are brought to it as well.
#. The design is routed globally, and the partitions, banks and enable
   registers are measured again on those routes, because routing on M2 to
   M7 made the top's trees 25 to 35 ps later than the M5 wires of the
   builder's estimate (run t3-grt-1).
#. A leaf net with a clock pin over 55 ps at SS on those routes is split
   into two halves, each behind a buffer of its own at its centre, to hold
   the sign-off limit of 60 ps on clock pin slew at TT.
#. Every target is then brought to its aim on those routes: the
   partitions' mean leaf to 580 ps, the top's flops, grouped by their leaf
   buffer, 10 ps later, and the bank groups 40 ps before the flops. Global
   routes put the top's registers about 20 ps and the partitions 9 to 18 ps
   later than the routed wires do (run t5), so these aims give about 565 ps
   and 570 ps once routed. Delay buffers in front of the functional input
   of the root multiplexer serve every leaf alike and come first, while
   every target is short of its aim by more than half a step (24 ps). Each
   target's remaining shortfall is then made up by a chain of its own, a
   BUFx12f that loads the upstream net as the leaf buffer did, then BUFx4.
   With the root alone delayed the top's groups had spread over 80 ps
   (run t5).
#. Delay buffers in front of the scan input of the MAC multiplexer bring
   the MAC tree to the core tree in shift, where both hang from
   ``scan_clk``, in a session of its own after the tree
   (``flow/foe_top/shift_clock.tcl``).

Shift is then timed in a session of its own (``flow/foe_top/shift_hold.tcl``)
and repaired for hold. Both clock roots pass ``scan_clk`` there, so the
crossings, the reset synchronizers and the receive FIFO's words into the
parser become paths within one clock between two trees, which function
mode bounds by a maximum delay with time to spare. On the outline of run t5
the repair put 74 hold buffers on 72 endpoints and took shift hold from
-67.2 ps to +10.0 ps on estimated wires.

Routing still moves the groups by different amounts, so the ECO stage
(``flow/foe_top/eco_clock.tcl``) measures the same targets on the routed
database, with the extracted parasitics, and brings each to its aim: the
partitions' mean leaf to 577 ps, the top's flops, grouped by their leaf
buffer, 6 ps later, and the bank groups 40 ps before the flops. The tap's
input delay counts from our mean plus the gap between the mean and 595 ps,
so its setup at SS follows the partitions' own arrival, and flat timing on
t6 read a setup slack of about the partition's arrival less 571.5 ps. Its
hold at FF follows the gap between the mean and the partition, which the
top's lead widens. The latest leaf must stay under 595 ps, which bounds
the lead. On t6, routed before this step, the partitions read 553.8 to
580.3 ps and the leaf groups 550.8 to 597.3 ps.

A target that is early gets a chain of delay buffers in front of its buffer
or pin, a BUFx12f that loads the upstream net as the leaf buffer did, then
BUFx4. A target that is late by more than half a step gives up the nearest
delay buffers of the tree step's chain in front of it, and a late group
with no chain moves its leaf buffer to the flavour of its size that brings
it nearest the aim. The two nearest buffers of each chain then take, in
turn, the size and threshold flavour (BUFx2, BUFx4 or BUFx12f in LVT, SLVT
or RVT) that bring the target nearest its aim, because the size of a
chain's last buffer on its short net moved the target by less than a
picosecond, while the RVT flavour adds about 5 ps a buffer. Each target is
judged by the arrival before the ECO at the start of its chain plus the
chain's delay as it now stands. The chain is walked again each time the
targets are timed, so that a chain that this step starts in front of a
target counts from its first buffer. With the start held at the target's
own pin, the step gave one group of t7-eco four buffers (about 118 ps) for
37 ps, and 903 leaves read over 600 ps. Arrivals timed behind new buffers on a net
that keeps its extracted parasitics came up to 20 ps early once routed
(run t4-eco-2), so they are not used. On t6 the step added 214 delay
buffers and sized 797, and expected the partitions at 575.9 to 578.0 ps,
the groups at 572.6 to 588.7 ps with their flops' mean at 582.4 ps, and the
bank groups at 541.7 to 544.2 ps. The repair that follows
(``flow/foe_top/eco.tcl``) reads the SDC again on the balanced tree and
keeps 10 ps of margin for setup and hold, and a session in shift
(``flow/foe_top/eco_shift.tcl``) repairs hold on the routed wires. Each
session legalizes its new and resized cells with every other cell locked.
The shift session then removes every signal wire and routes the whole top
again from its guides, because with the release grid an incremental route
of the changed nets stopped on pins without access points (t15-eco, t16).
The sessions that follow time the new wires from their own extraction.

The repair times the new clock nets with their pin loads alone, and once
routed its result missed setup by 42 ps on 45 paths inside the scan lanes
(run t4-eco-4). A last session (``flow/foe_top/eco_swap.tcl``) therefore
times the routed database with its own extraction and changes threshold
flavours only. The kit's flavours of a cell share their outline and pins,
so the routing stays as it is. Cells on failing setup paths move to faster
flavours, drivers whose slew comes within 5% of Liberty's limit move to a
faster flavour, and cells on hold paths below 3 ps move to slower flavours
while their own setup keeps 5 ps. A cell that the resizer replaced by one
of another size is put back to its own size in the flavour chosen.

On t6 this stage left four misses, and a final session
(``flow/foe_top/eco_final.tcl``) takes each at its cause on the swapped
database and its extraction, then routes the nets that it changes.

#. A partition whose register mean lies above 583 ps at SS has the
   buffers in front of its ``clk`` pin moved to faster flavours, nearest
   first, until it meets that aim. The latest leaf of a partition lies
   about 9.5 ps after its mean, so the aim keeps it 2.5 ps inside 595 ps.
   On t6 the partitions came 4.4 to 8.1 ps later once routed than the
   clock session expected, and port 2's latest leaf read 595.6 ps. The
   session reads a partition's mean as its clock pin plus the partition's
   own mean, and flat timing read the means 2.4, 7.9, 3.1 and 2.8 ps later
   at ports 0 to 3 (t8-eco), so each partition is judged with its own gap.
   A partition whose clock pin comes more than 1 ps after the earliest
   partition's at FF is made faster as well, because the tap's hold at FF
   follows the partition's arrival against the top's mean. A swap that
   leaves the tap's setup at the partition's pins below the setup margin
   plus its 17 ps gap is undone.
#. A hold buffer of the shift session on a function-mode path below 2 ps
   of setup becomes a BUFx2 of the RVT flavour, about 25 ps at SS, and is
   removed if the path still misses. The shift session cannot see
   function-mode setup, and one of its buffers (61 ps) cost ``time_sync``
   17.8 ps on t6.
#. The resizer repairs slew and capacitance on the routed parasitics. On
   t6 one net from placement ran 183 um and reached 448 ps.
#. On the worst path of each endpoint below the setup margin, the cell
   with the longest delay that has a faster flavour takes it, one cell at
   a time, and a swap that takes the hold through that cell below the hold
   margin is undone. The swap session's timer read -805 ps and -1349 ps
   after its own first swaps on t8-eco, figures that no later session
   confirmed, and a scan lane path was left at -1.9 ps with six RVT cells
   on it.
#. Hold is repaired with 2 ps of margin, with the clock uncertainty
   raised at the capturing pins of the partition boundary by the amount by
   which the top alone read it better than flat timing of both netlists
   (t6-eco with p13): 11 ps of hold at the partitions' ``clk`` pins for
   their inputs, 15 ps at the clock pins of the registers behind the
   accumulate bus, and 17 ps of setup at the partitions' ``clk`` pins so
   that no delay is added where the tap's setup cannot take it. The
   partition's fast view holds one clock-to-output table per arc, which
   is why the top alone reads the boundary better.

8.2 Targets
-----------

The clock targets are listed below, with the figures of the project's clock
report on the routed top of run t13-eco with the partition p13, flat across
both levels at SS (the clean ``make signoff`` at 723a44f).

===========================================  ==========  ==============  ==========================
Quantity                                     Planned     Limit           t13-eco
===========================================  ==========  ==============  ==========================
``clk_core`` insertion at SS                 560 ps      595 ps          mean 581.4 ps, latest 592.9 ps
Skew across the block                                    100 ps          22.6 ps
Skew within a partition                                  80 ps           15.7 ps
Spread of the five regional gate outputs                 40 ps           0.8 ps
Macro clock pins ahead of bank registers     40 ps                       35.4 ps
===========================================  ==========  ==============  ==========================

The ECO's clock session brings each of the top's leaf groups to its aim by
its mean, and the far end of a group can lie 11 ps after it. Its final
session therefore makes each group whose latest clock pin lies over
592 ps faster by threshold swaps in front of it, which leaves 3 ps for
what the last routing moves. The mean lies 21 ps above the plan, and is
listed as open.

8.3 Enable path
---------------

The enable of each regional gate is computed one cycle ahead by the sequencer
and registered beside the gate by an ordinary leaf of the balanced tree
(DR-10). That register is clocked at about 560 ps, while the gate's own clock pin
sees the edge about 450 ps earlier, at about 110 ps. The path from the
register to the gate therefore has 888 - 450 = 438 ps. Less 30 ps of
uncertainty, about 23 ps of OCV on the 450 ps that the two clocks do not
share and about 80 ps of clock-to-output and gate setup (estimated), about
300 ps remain. The register must sit beside the gate for that reason, and
the sequencer, which is farther away, drives only the register's input with
a full cycle.

9. Timing budgets
=================

Setup is closed at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV on
cells and nets and an uncertainty of 30 ps for setup and 10 ps for hold.
Every port budget counts from the mean register arrival of its clock, as the
sign-off limits do (DR-09). The budgets are listed below.

===================================  ====================  ============  ================
Interface                            Input delay           Output delay  Inside the block
===================================  ====================  ============  ================
Tap and ``time_sync``                578 ps + (595 - m)                  about 220 ps
Load word                                                  578 ps        280 ps
MAC streams                          1,150 ps              1,150 ps      1,380 ps
Scan ports in shift                  4.0 ns                4.0 ns
Minimum delays                       0                     0
===================================  ====================  ============  ================

In the table, m is the mean register arrival of ``clk_core`` at the slow
corner, planned at 560 ps.

The front end's flops are clocked at 595 ps at the slow corner, so each
front-end input delay is 578 ps plus the slow corner's difference between
595 ps and the mean arrival, at every corner. With the mean at 560 ps the tap
has 888 - 578 - 35 = 275 ps from pin to register, and about 220 ps after the
30 ps uncertainty and the flop's setup (about 25 ps, estimated). That path
passes two port buffers, one at each level. Front-end outputs keep 578 ps, which leaves
888 - 578 - 30 = 280 ps for clock-to-output, two buffers and the wire. The
MAC streams leave 2,560 - 1,150 - 30 = 1,380 ps.

The partition is timed alone from its ``clk`` pin, but flat timing puts the
5% derates on the whole clock path, the top's share included, and nothing
removes them between the reference register of the port budgets and a port
register. The partition's SDC therefore gives ``clk`` the top's share as
source latency, early at 0.95 and late at 1.05 of the latest partition clock
pin in the top's clock report of each corner. The shares below come from run
t4-eco-5.

======  ============  ================  =================
Corner  Top's share   Early and late    Spread (0.1 x)
======  ============  ================  =================
SS      424 ps        402.8, 445.2 ps   42.4 ps
TT      314 ps        298.3, 329.7 ps   31.4 ps
FF      251 ps        238.5, 263.6 ps   25.1 ps
======  ============  ================  =================

The flow loads SS and FF in one session, where the timer keeps one source
latency. There the FF share is given, and the extra 17.3 ps of the SS spread
is added to every maximum port delay of the partition. Each sign-off session
holds one corner and takes its own share. The partition's port budgets count
the top's port buffer and its strip wire, 30 ps at SS and at least 9 ps at
FF (20 to 25 ps and 9.5 ps measured in run t4-eco-5 on bits without a hold
buffer of the top), and take the mean register arrival of the flat clock
report at SS (565 ps in run t4-eco-5) for m. The partition's budgets are
given below.

===================  ========================  =======
Port                 Maximum delay             Minimum
===================  ========================  =======
``tap_*`` input      578 + (595 - 565) + 30    9 ps
                     = 638 ps
``load_*`` output    578 + 30 = 608 ps         0
North ports          888 / 2 = 444 ps          0
===================  ========================  =======

The tap path from the partition pin to its register must then fit a window.
At SS its longest delay may be at most 888 - 638 - 30 (uncertainty) - 25
(setup) - 42.4 (the top's share) - 0.1 x 210 (the partition's own tree) =
132 ps, and at FF its shortest must be at least 10 (uncertainty) + 5 (hold)
+ 25.1 + 0.1 x 130 - 9 = 44 ps, each less the skew between the tap register
and the reference register at that corner. A chain of SLVT buffers is about
1.9 times slower at SS (late) than at FF (early), so 44 ps at FF takes about
84 ps at SS, and the window holds with about 48 ps to spare at zero skew.
The partition's repairs add hold buffers of the SLVT flavour only, since
LVT and RVT buffers are 2.0 and 2.2 times slower at SS than at FF.

The window is narrower than one hold buffer's reach, about 13 ps at FF and
30 ps at SS, so the repair's margin and its over-repair decide whether it
holds. In run p7 the repair left tap bits with 20 to 38 ps of hold to
spare at FF while their setup at SS failed by up to 57 ps. The partition's
flow therefore repairs hold with a margin of 1 ps, and then takes off each
tap bit's hold buffers again wherever its hold at FF keeps that margin
without them (``flow/foe_port/hold_trim.tcl``, after the tree and after
global routing). In run p8 the trim took off 640 buffers after the tree,
and setup went from -57.1 ps to -2.9 ps with hold at -1.0 ps.

Routing then moves each bit by a few picoseconds either way, and p8 missed
setup by 6.2 ps on 17 tap bits and hold by 12.6 ps at FF on 40 others. The
last misses are therefore mended on the routed partition by a scripted ECO
(``flow/foe_port/eco.tcl``, ``make port-eco``), which times every tap bit
and every other endpoint that misses in place, with the extracted
parasitics, and edits it alone. A bit short of hold gets up to two delay
buffers in front of its register, each of the flavour (BUFx2 in SLVT, LVT
or RVT) that leaves the best balance of setup at SS against hold at FF and
SS, and a bit short of setup has the buffers that drive it sized up. Only
the changed nets are routed again. New nets are timed without wires, so a
second round runs on the routed result of the first with its own
extraction and a setup margin of 10 ps, since its router moves bits
that it did not touch.

The two rounds work to a hold margin of 2 ps and left the partition with
+0.07 ps of hold at FF (run p9), while flat timing with the top read the
tap's hold up to 3.5 ps lower than the partition alone, because the top's
reference register and the partitions scale differently from SS to FF
(t6). A third round (``flow/foe_port/eco_flavour.tcl``) therefore works on
the second's routed result with its own extraction and changes threshold
flavours only, which keep each cell's outline, pins and wires, so its
timing is exact and nothing is routed again. A bit short of a 5 ps hold
margin has the buffers that drive it alone moved to slower flavours,
nearest first, while its setup keeps 1 ps, and a bit short of setup has
them moved to faster ones. Wider hold margins in the first two rounds were
tried and failed: with 5 ps, their estimates on new nets spent up to 38 ps
of setup for 10 ps of hold, and three tap bits ended 0.4 to 2.2 ps short
of hold at FF, with every buffer in front of them already RVT (runs p11
and p12).

The top's repairs leave the tap nets between the port and the partition
pin alone (``flow/foe_top/legalize.tcl``), since the partition's budget
already counts the top's port buffer and strip wire. In run t5 the top's
repair at the tree had put 2,544 hold buffers there.

Crossings between ``clk_core`` and ``clk_mac`` go only through the crossing
FIFOs and through synchronizers. Their paths are bounded by
``set_max_delay -ignore_clock_latency`` of one ``clk_core`` period, so that a
Gray-coded pointer settles within a cycle of either clock, and they are cut
for hold. The reset inputs are bounded the same way to their synchronizers,
by one period of the receiving clock. No clock groups and no blanket false paths are used, and every
exception carries a written reason in the SDC. SLVT cells are used only
where timing needs them, within the specification's 35% of cells.

10. Power and IR drop
=====================

10.1 Power
----------

With every port between bursts the partition gates and the accumulate gate
are closed, and only the clock root, the ungated leaves and the ``clk_mac``
logic switch. Standard-cell power in that state must be at most 18% of full
load. Both figures will come from the workload run's activity, in its idle and
full-load windows.

10.2 IR drop
------------

The IR drop limit of 3% per rail is shared between the levels, because
their drops add. A partition takes 1.5%, from its M6 supply pins to its
cells, and the top takes 1.5%, from its own supply pins to its cells and to
every partition's M6 pins. Each SRAM is taken at 1.5 mW, 24 mW for the 16 banks.

The top's share must carry the four partitions' current as well as its own.
The top is therefore analysed with each partition drawing its sign-off power
at its M6 supply pins, and the M7 straps over the partitions are sized for
that current (DR-18). Both shares must hold in the workload run's full-load
window, not only at the run's mean power, which is about three quarters of it
at the top.

The core grid's M5 straps, at a 5.4 um pitch, cross each 8.36 um bank
twice, and the bank's current reaches them along its M4 rails. On the
routed top of run t4 the banks of port 0 dropped 1.64% on VSS. The banks
therefore get a grid of their own on M5, three strap pairs at a 2.7 um
pitch over every bank, which gave 1.00% on VSS and 0.99% on VDD on the
same database (run t4-eco-3). The floorplan builds them with the rest of
the grid (``flow/foe_top/pdn.tcl``).

The two banks of a port stand on either side of a column of about 6.5 um,
whose rows run between them. With the core grid's M5 straps 5.4 um apart,
one strap of each net crosses those rows, at one end, and with M7 straps
10.8 um apart the top dropped 1.96% on VDD and 2.10% on VSS there in the
full-load window (t13-eco). M5 straps at 2.7 um everywhere mended the drop
but left the ECO's route with 5,708 violations in the north band (t14-eco,
``runs/top_grid_r13.rst``). The grid therefore adds one more M5 strap of
each net in each column only, 2.7 um from the one that crosses it, with
its vias over the height of the banks, and runs M7 at 5.4 um
(``flow/foe_top/pdn_columns.tcl``). The released top reads 1.02% on VDD
and 1.03% on VSS at full load, with each partition at its own full-load
power (t18-eco, ``runs/top_release_r14.rst``).

11. Resets
==========

``rst_core_n`` and ``rst_mac_n`` are asynchronous inputs, each synchronized
into its own domain and distributed as a pipelined synchronous reset. All
functional flops use synchronous reset because no ASAP7 scan flop has an
asynchronous one. The effect of each reset alone, the cut packet and record
rules and the minimum reset length (128 ns, with both clocks running) are
given in the Mistassini-FOE Interface, Sections 3.2 and 3.3. A reset of
``clk_mac`` alone also resets the MAC's own stream endpoints, so the cut
rules apply only after a core reset alone, and the flags that record an open
packet or record are kept in ``clk_mac`` (DR-15).

The regional gates are forced on while the core is in reset, so that the
reset reaches every partition register. After release, the deepest reset
pipeline, synchronizer included, takes at most 6 cycles, and the gates stay
forced on for that depth plus one cycle (DR-08). The sequencer serves no
entry until the core has been out of reset for 32 cycles.

12. Scan
========

Full scan uses SDFH cells, swapped in by an odb script after floorplan, and
the chains are stitched by location after global placement. The chains are
listed below.

=================  ======  ==============  ==================
Chains             Count   Clock tree      Chain numbers
=================  ======  ==============  ==================
Partition N        8       ``gclk_pN``     8N to 8N+7
Top core           7       ``clk_core``    32 to 38
Top MAC            1       ``clk_mac``     39
=================  ======  ==============  ==================

A chain never crosses between clock trees, and no chain ends on the first
stage of a synchronizer, because that flop may capture a changing input. Chain
lengths will come from the stitching in the first placement run, and each
chain is checked by the project's scan shift simulation.

13. Verification and sign-off
=============================

13.1 Model and testbench
------------------------

The bit-exact model ``model/foe_model.py`` implements the Mistassini-FOE
Interface, Section 9, and generates the cases in ``tests/cases/``.
``model/check_model.py`` sweeps the model over random offsets and phases
against the true offset and phase and holds it to the bounds of Section 5.6.
The testbench's ``cases`` run holds the RTL to the model bit for bit. The self-checking top-level
testbench ``tb/foe_tb.sv`` is written from the specification by an author
other than the RTL's. It tests the partitions where they stand, through the
top. Its runs are listed below. The ``cases`` run is also built at R = 2
and R = 6 with a short list of cases (DR-05).

================  =========================================================
Run               Checks
================  =========================================================
``workload``      back-to-back preambles on all four ports, throughput,
                  latency, activity for power (full-load and idle windows)
``cases``         model cases: offsets across a bin, range ends, wrap,
                  zero offset, clipped full scale, four aligned bursts
``reset_core``    core reset alone in mid-traffic, first access after it
``reset_mac``     MAC reset alone in mid-traffic, first access after it
``reset_both``    both resets, at minimum length, in each cycle of a
                  crossing transfer
``backpressure``  ``mac_tx_ready`` low under full load, drop counters
``sequencer``     late, out-of-order, full-queue and epoch entries
``registers``     every register, reads after writes, counters
``abort``         ``tap_pN_valid`` low during a preamble
``error_burst``   sixteen one-word error records from one ``time_sync``,
                  at eight phases of ``clk_mac``, none dropped
``sync_edge``     ``time_sync`` in the cycle of an entry's start and in
                  the cycles before it, and in the cycle in which a held
                  entry turns late
``queue_places``  sixteen error records queued with ``mac_tx_ready`` low
                  behind a truncation word (none dropped) and behind a word
                  held across a core reset (the last dropped and flagged)
================  =========================================================

The workload run prints the two figures below, which the locked sign-off
limits hold.

=================================  =========  =====================
Figure                             Limit      Measured
=================================  =========  =====================
``cycles_per_acquisition``         256        from the workload run
``load_latency_cycles``            80         from the workload run
=================================  =========  =====================

13.2 Sign-off
-------------

Sign-off is the installed ``signoff`` command, configured in ``signoff/`` for
``foe_port`` and for ``foe_top`` and run by ``make signoff`` from a clean
checkout. It covers the testbench on RTL and netlists, coverage, mutants,
equivalence, clock-domain crossings, timing in every mode and corner, port
budgets, electrical rules, the power grid and IR drop, DRC and LVS. The
project's own short scripts measure the figures listed below, which the
command does not.

===================================================  ==================
Figure                                               Limit
===================================================  ==================
``clk_core`` insertion delay                         595 ps
Skew across the block, within a partition            100 ps, 80 ps
Regional gate output spread                          40 ps
Idle standard-cell power against full load           18%
SLVT share of cells                                  35%
Utilization, partitions and top                      58%, 52%
Channel width                                        12 um
Timing flat across the hierarchy                     met
Scan shift through every chain                       passes
Control outputs known after reset (Icarus, 4-state)  none unknown
===================================================  ==================

A short script in CI also holds the placed design and the flow settings to the
floorplan and scan targets of Sections 7 and 12. The README gives the latest
figure of each check with the run that made it.

13.3 Build order
----------------

The top is built on the partition's final views. Its tree balances the
leaves against the partition's own mean latency, which the views carry, and
its floorplan places the power straps and routes around the partition's
abstract. Views of the partition with its tree built but not yet routed
were tried as a way to start the top an hour earlier (run t7-a), and both
differ from the final ones. Their mean latency read 193.6 ps at SS against
176.8 ps once routed, and their abstract blocked M1 to M6 from 1.08 um to
87.84 um of the partition's width, where the routed one blocks 0.277 um to
88.085 um. The top's grid then ran an M5 strap of each supply through the
west edge of port 2, over the partition's own M5 wires, and six signal
nets ran in the two strips, one of them over a partition wire on M3. ``make signoff`` therefore builds the partition
to its final views first, then runs the top's base flow and, beside it on
CPUs of its own, the partition's sign-off. The top's ECO stage follows,
and then the top's sign-off and, beside it on CPUs of their own, the
project's own checks. The flow's own make runs one target at a time,
since with a slot of make signoff's jobs it merged the partition's GDS
before the final report had written the DEF.
