..
   ===========================================================================
   design_review.rst : review findings and their fixes
   ===========================================================================

===============================
Mistassini-FOE Design Review
===============================

1. Findings
===========

The plan was reviewed before design work by working concrete cases through
it: areas and pin counts against the floorplan, budgets across boundaries and
corners, the clock and power plans, and the design's own hazards. Findings
DR-01 to DR-12 came from that review and were fixed in the plan. Findings
DR-13 to DR-18 were found later by reading the plan against the same kinds of
case, and each is settled at the section named in the table, where
Specification and Interface stand for the Mistassini-FOE Specification and
the Mistassini-FOE Interface. Findings DR-19 to DR-22 came from the review
of the change made at RTL freeze to the top's outline, the reading of
utilization and the partition's tap budget, worked from the requirements,
the plan and the figures measured at RTL freeze.

A finding is high when it gives a wrong load word, loses a burst or record,
or leaves a sign-off limit unmet. It is medium when it is confined to a corner
case or an error of the MAC, or when resizing within the floorplan recovers
it. The last column reads "open" until the covering test or run has
passed, and then names the run and commit, with any miss that remains
listed in the pending list. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 20 7

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-01
     - A parabola on the unwindowed transform is biased by up to 0.28 bin
       (1.23 MHz). At the payload the phase is then up to 51° off, and 31% of
       offsets seed the tracker in the wrong quadrant.
     - high
     - Hann window (8-bit) on the segment sums, parabola on log2 of power.
       Worst error 0.017 bin away from the half steps and 0.030 bin near
       them at R ≤ 4 (Specification, Section 5.6).
     - ``model/check_model.py`` offset sweep across a bin at every R.
       ``tb/foe_tb.sv`` run ``cases`` at 0.3 to 0.45 bin.
     - model check passed at R = 2 to 6 (worst 0.030 bin at R <= 4); bench ``cases`` passed, 38cd3d9
   * - DR-02
     - Despreading by sign change and swap multiplies by an axis point. Every
       phase gains 45°, so every seed lies on a QPSK decision boundary.
     - high
     - Despread with conj(p) for p = ±1±j (Interface, Section 9.1).
     - Run ``cases``, zero offset with a known carrier phase.
     - bench ``cases`` passed, 38cd3d9
   * - DR-03
     - The load word leaves after its burst, but ``gclk_pN`` and
       ``gclk_acc`` followed the burst map alone. The word is stranded, or
       ``load_pN_valid`` stays high and reloads the tracker every cycle.
     - high
     - Load request per port from the last segment until ``load_pN_valid``
       is 0, ORed into both enables. A gate closes only with accumulate
       valid low (Specification, Section 5.4).
     - Run ``cases`` with one burst and with four aligned bursts. Assertion
       that the partition clock runs while its load request is high.
     - bench ``workload`` passed (one valid cycle per load word), 38cd3d9; assertions in ``foe_top`` quiet in all nine runs and at gate level, and firing when the request leaves the enable, 9f3443e
   * - DR-04
     - A peak at either end of the hypothesis range had no circular
       neighbour, so the interpolation took the wrong sign.
     - medium
     - Scan order -4R to 4R-1, first and last words kept, circular
       neighbour rule (Interface, Section 9.4).
     - Run ``cases`` with the offset in the first and in the last
       hypothesis.
     - bench ``cases`` passed at R = 2 (h = -8 and 7), 38cd3d9
   * - DR-05
     - With a spacing of 2π/(8R), R = 2 puts hypotheses two bins apart and
       every odd-bin offset gives zero in all accumulators. R = 3 loses
       7.7 dB between hypotheses.
     - high
     - Spacing 2π/max(32, 8R), range stated per R (Specification,
       Section 2.2).
     - Model check at R = 2, 4 and 6 with odd-bin offsets. Run ``cases``
       built at R = 2 and R = 6.
     - model check passed at R = 2, 4 and 6; R = 2 RTL runs every bench run, 38cd3d9; R = 6 RTL only linted
   * - DR-06
     - A reset of one domain in mid-packet corrupts both streams. The parser
       takes a pending data word as a header or writes the next packet to the
       old address, and a record is left without ``mac_tx_last``.
     - high
     - Either reset empties both FIFOs and resets the parser and record
       builder. The other side completes its handshake, then drops to the
       next ``mac_rx_last`` or closes with a truncation word (Interface,
       Sections 3.2 and 3.3).
     - Runs ``reset_core``, ``reset_mac`` and ``reset_both``.
     - bench ``reset_core``, ``reset_mac``, ``reset_both`` passed, 38cd3d9
   * - DR-07
     - With ``mac_tx_ready`` low for 10 µs, about 176 records are made and
       the queue is full after 0.5 µs. The refine stage stalls, load words
       miss 80 cycles and queued entries pass their start on every port.
     - high
     - Load words and the parser never wait for the transmit stream. A
       record or read response that finds the queue full is dropped,
       counted and flagged (Interface, Section 8).
     - Run ``backpressure``, ``mac_tx_ready`` low for 10,000 cycles under
       full load.
     - bench ``backpressure`` passed, 38cd3d9
   * - DR-08
     - The gate force ended one cycle before the pipelined reset reached the
       partition, which then stayed in reset until its gate next opened. The
       first burst after reset could be lost without a record.
     - medium
     - Force held for the reset pipeline depth plus one cycle, no entry
       served for 32 cycles (Specification, Section 11).
     - Run ``reset_core``, a burst at the earliest start after reset.
     - bench ``reset_core`` passed, 38cd3d9
   * - DR-09
     - Inputs timed from a virtual clock at a fixed 595 ps fail setup at FF
       by about 112 ps on all 2,308 tap bits, because the leaves fall to
       about 260 ps there.
     - high
     - Port budgets from the mean register arrival, the input delay raised
       by the slow corner's gap to 595 ps (Specification, Section 9).
     - Sign-off timing at SS and FF on the tap ports. Clock report of the
       port registers' arrival.
     - partition: sign-off timing at SS and FF passes on the tap ports with
       mean-arrival budgets, run p2-route-2, ad3465f. Top, run t3-route-1
       (4d1d15f): the tap ports pass setup and hold at SS, TT and FF at
       sign-off, but flat timing misses hold at FF by up to 22.7 ps on tap
       registers inside the partitions (listed)
   * - DR-10
     - Enable registers on the root branch were clocked at 100 to 130 ps and
       the sequencer's leaves at 450 ps or more, over the 100 ps skew limit.
     - high
     - Enable registers are ordinary leaves of the balanced tree, placed
       beside their gate (Specification, Section 8.3).
     - Skew script over every register. Sign-off timing of the enable paths.
     - run t3-route-1 (4d1d15f): the clock report gives 88.5 ps at SS and
       80.0 ps at FF across all 19,364 clk_core registers, enable registers
       included, and no enable path is among sign-off's failing paths
   * - DR-11
     - Every switching port needs a buffer at each level, but the top had no
       rows in front of the partitions and cannot reach a channel across
       them. 2,505 port buffers had no place.
     - high
     - Strip of rows about 3 um tall along the south edge. The tap budget
       counts both levels' buffers (Specification, Section 7.5).
     - The flow's floorplan check. Sign-off electrical check.
     - run t4-eco-2 (fb91bec): the floorplan check's strip item passes,
       2,505 south ports each on one buffer inside the 3.24 um strip, and
       fails with 1,769 buffers above a strip of 2 rows; sign-off's port
       buffer item passes (run t4)
   * - DR-12
     - With 84 by 82 um partitions and a 32 um north band, the band's free
       centre (about 40 by 32 um) holds a third of the top's logic at 52%.
     - medium
     - Partitions 90 by 76.5 um, outline 384 by 128 um, band 42.5 um, outline
       fixed from the first synthesis (Specification, Section 7).
     - Utilization and channel script at the top's first placement.
     - run t2-grt-8: with 53,453 top cells the 49 um band overflowed at
       global routing; run t3-grt-1 on the 415.53 by 138.51 um outline
       (channels of 11.916 um, band 59 um) routed with no overflow
       (Specification, Section 7.7). On the outline of run t5 (d7007bc) the
       placed top reads 51.8% by the utilization script, and the band is
       63.1 um
   * - DR-13
     - At R = 4 an offset of +15.7 bins peaks at h = -16, and the parabola
       gives -16.3 bins, 140.6 MHz too low. The extrapolated phase is then
       about half a turn off as well.
     - high
     - F is wrapped into the capture range before scaling and extrapolation
       (Interface, Section 9.6).
     - Model check and run ``cases`` at +15.7 and -15.8 bins.
     - model check passed at R = 4 to 6; the wrap is switched off at the built R = 2
   * - DR-14
     - A 7-bit despread product overflows on clipped samples. For I = Q = -32
       on symbol -1-j, -I-Q = +64 wraps to -64.
     - high
     - 8-bit product (Interface, Section 9.1).
     - Model check and run ``cases``, clipped full-scale case.
     - model check and bench ``cases`` (``full_scale``) passed, 38cd3d9
   * - DR-15
     - After ``rst_mac_n`` alone nothing records whether a packet or record
       was cut, so the drop and truncate rules cannot be applied.
     - medium
     - ``rst_mac_n`` also resets the MAC's stream endpoints. The cut rules
       apply after a core reset alone, with the open flags kept in
       ``clk_mac`` (Interface, Section 3.3).
     - Runs ``reset_core`` and ``reset_mac``.
     - bench ``reset_core`` and ``reset_mac`` passed, 38cd3d9
   * - DR-16
     - ``time_sync`` clears the burst timer. An entry sent before it for a
       start just after it is compared with the old timer, so it is dropped
       as late or starts at the old timer's value.
     - high
     - Epoch bit in each entry, toggled by ``time_sync``. Entries for the
       next epoch are held, and those left from an ended epoch are dropped
       with code 7 (Interface, Section 6).
     - Run ``sequencer``.
     - bench ``sequencer`` passed, 38cd3d9
   * - DR-17
     - A full burst queue of one port had no defined result and could stall
       the shared receive stream for every port and for configuration.
     - medium
     - Depth 4, an entry leaves when it starts or is dropped, and a new entry
       at a full queue is dropped with code 3 without a stall (Interface,
       Section 6.2).
     - Run ``sequencer``.
     - bench ``sequencer`` passed, 38cd3d9
   * - DR-18
     - The top's IR budget left out the partitions' current, which the top's
       M7 straps carry, so the two levels' drops could add past 3%.
     - medium
     - Top analysed with each partition's full-load power at its M6 supply
       pins, M7 straps sized for it (Specification, Section 10.2).
     - The top's IR analysis at sign-off.
     - sign-off of release 1.0 on t18-eco (ed63191), over the full-load
       window with each partition at its own 22.57 mW: VDD 1.02%, VSS
       1.03%, after column straps and M7 at 5.4 um (1.96% and 2.10% with
       the first grid on t13-eco, ``runs/top_release_r14.rst``)
   * - DR-19
     - The taller outline puts the farthest partition's clock pin about
       15 um further from the clock entry. At about 1 ps per um the latest
       leaf, 587.9 ps on the old outline (run t4-eco-5), reaches about
       603 ps against the 595 ps limit.
     - high
     - Before routing, a tree built at placement on the new outline must
       bring the natural insertion to the farthest partition's leaves below
       the 560 ps aim, with an M7 trunk from the clock entry to the root
       cluster if needed. The latest leaf is judged at every corner
       (Specification, Section 8).
     - The clock report on the first tree of the new outline, and again on
       the routed database.
     - run t5 (d7007bc): natural insertion 412 to 437 ps at placement and
       467 to 484 ps on global routes at SS, no M7 trunk needed; routed,
       before the ECO, latest leaf 579.8 ps at SS and 366.8 ps at FF (clock
       report passes at both corners); after the ECO stage on t9-eco
       (a7fc4df) 595.1 ps at SS, 0.1 ps over, at one leaf of the top's own
       tree, 373.1 ps at FF; on t13-eco (clean ``make signoff`` at 723a44f)
       592.9 ps at SS and 372.7 ps at FF, the clock report passing at both
   * - DR-20
     - With the ends of the row counted as channels, the widest 3:1 outline
       is 415.5 by 138.5 um and the top reads 63.6%, so 52% cannot be
       reached. The new outline leaves 34.5 um at each end of the row.
     - medium
     - Channels are the gaps between partitions and between the row and the
       north band. The ends of the row are regions of the top, as the
       specification's own sizes need, with ends of about 23 um at its
       estimates (Specification, Section 7).
     - The floorplan and channel check, measuring the gaps between
       partitions and below the band.
     - run t5 (d7007bc): channels 11.916 um between partitions and
       11.946 um below the band, ends of 35.8 um (floorplan check at
       3c90b3a)
   * - DR-21
     - The outline was sized from the 36,612 um² of the top's instances at
       floorplan, before placement repair adds cells (9,023 um² of own cells
       routed in run t4-eco-5 against 7,860 um²), and the plan still gave
       R = 4.
     - medium
     - The outline is sized from the area at placement at the frozen R = 2,
       for a utilization of 51% to 53% (die area 69,400 to 73,600 um²)
       (Specification, Section 7).
     - The utilization script at placement, and the die area goal in the
       top's limits.
     - run t5 (d7007bc): 51.8% at placement (36,930 of 71,238 um²), die
       71,555 um²; the same placement routed and through its ECO stage
       (t9-eco) reads 53.1% routed, and sign-off's die area goal passes
   * - DR-22
     - A 5% derate on the top's 300 ps share of the clock path is 15 ps, less
       than the gap measured between the partition alone and flat timing
       (16.7 ps of setup at SS, 15.8 ps of hold at FF). A partition closed
       to 0 ps alone still fails flat.
     - medium
     - The partition's SDC gives ``clk`` the top's share of the clock path
       as early and late source latency, from the top's clock report at
       each corner, and the tap budget includes the top's port buffer,
       derated (Specification, Section 9).
     - Flat timing of both netlists with their parasitics at SS and FF.
     - run t9-eco with p13 (``make signoff`` at a7fc4df): flat timing of
       both netlists reads setup +2.1 ps and hold +6.8 ps at SS, setup
       +91.0 ps and hold +0.5 ps at FF, with no failing endpoint
