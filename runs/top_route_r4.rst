..
   ===========================================================================
   top_route_r4.rst : sign-off of the reworked tree, clock balance by ECO
   ===========================================================================

=====================================================================
Run record: sign-off of the reworked tree and the clock balance ECO
=====================================================================

1. Sign-off of t3-route-3 (t3-signoff-3)
========================================

The whole sign-off of the top was run on the routed database of t3-route-3
(flow of 95e8d0d) from a copy of the checkout at 6c5bea8, 4 jobs on CPUs
11 to 14, in 2 h. It gave SIGNOFF OPEN with 26 checks passed. Four are
open, each on a listed item: electrical, slack and ir, and record, because
``runs/signoff.csv`` has no row for the top yet. DRC passed on the 118 of
588 windows that the deck drew, LVS, equivalence, crossings and the clock
check passed, and the bench caught 26 of 30 and 18 of 20 mutants (the copy
predates the bench change of 3731e6d).

.. code-block:: text

   OPEN  electrical   7 of 13 items passed
     fail slew/func/SS: 70 pins over; worst _51074_/Y 0.4362 ns (at most 0.32)
     fail slew/func/FF: 18 pins over; worst clone19292/A 0.4205 ns (at most 0.32)
   OPEN  slack        29 of 36 items passed
     fail setup/func/SS: -0.009104 ns, tap_p0_data[184] to u_port0/tap_data[184]; 743 of 21214 endpoints miss
     fail hold/func/SS: -0.004776 ns, time_sync to u_timer.sync_q$_SDFF_PP0_/D; 1 of 21191 endpoints miss
     fail hold/func/TT: -0.010663 ns, tap_p3_data[514] to u_port3/tap_data[514]; 367 of 21191 endpoints miss
     fail hold/func/FF: -0.018503 ns, tap_p3_data[25] to u_port3/tap_data[25]; 1344 of 21191 endpoints miss
     fail hold/shift/SS: -0.096919 ns, rst_mac_n to u_mac_reset.u_sync.stage1_q$_DFF_P_/D; 31 of 21214 endpoints miss
     fail hold/shift/FF: -0.058277 ns, rst_core_n to u_core_reset.u_reset_sync.u_sync.stage1_q$_DFF_P_/D; 1202 of 21214 endpoints miss
   OPEN  ir           1 of 2 items passed
     fail drop/VSS: 1.6337 % (at most 1.5), 11.4 mV at u_acquire.u_accumulate_p0.g_pair[1].u_bank.u_macro

The table compares the failing classes with the sign-off of t3-route-1.

=================================  ===================  ===================
Item                               t3-route-1           t3-route-3
=================================  ===================  ===================
Setup, func, SS (ps)               -75.9 (210)          -9.1 (743)
Hold, func, FF (ps)                -20.1 (51)           -18.5 (1,344)
Hold, shift, SS (ps)               -241.8 (77)          -96.9 (31)
Hold, shift, FF (ps)               not kept             -58.3 (1,202)
Slew pins over 320 ps at SS        72                   70
VSS drop                           1.63%                1.63%
Clock check                        fail                 pass
=================================  ===================  ===================

Counts of failing endpoints are in brackets. The bank setup paths and the
crossing FIFOs' shift hold of t3-route-1 are gone. What fails now is, by
endpoint count, the tap: every failing setup endpoint at SS and all but one
failing hold endpoint at FF in func are ``tap_pN_data`` bits, at every port,
and in shift the same tap bits fail at FF beside the two reset inputs, the
Gray pointers and 16 ``mac_rx_data`` bits.

The tap's hold path at FF reads:

.. code-block:: text

   0.3011 ^ u_acquire.u_accumulate_p3.in_index[2]$_SDFF_PP0_/CLK   launch reference, early
   0.3146 v u_port3/tap_data[25] (foe_port)                        data arrival time
   0.2686 ^ u_port3/clk (foe_port)                                 capture pin, late
   0.0545   library hold time                                      the partition's view
   -0.0185  slack (VIOLATED)

The launch and capture clock paths part at the root cluster, and about
420 ps of them lie below that point at FF, so the 5% derates take some
20 ps from the window, as much as the path misses by. The same bits lie
within 0 to 22 ps of their setup at SS. The window left to the tap path is
therefore spent at both corners, and it can only be widened by the clock:
the tap's launch at SS is fixed by the front end's clock (595 + 578 ps), so
its setup follows the partitions' arrival alone, while its hold at FF gains
from every picosecond by which the top's registers, and with them the
mean, come after the partitions. On t3-route-3 they came the other way,
16 to 40 ps before the partitions (Section 2).

2. Why the partitions came late
===============================

The tree step balances the partitions and the top's leaves on global
routes. Timed on the same database once with global-route parasitics and
once with the extracted ones, the top's own registers differ by 21 ps and
the partitions' leaves by 6 to 11 ps (script ``drift.tcl`` on the
routed database of t3-route-3, not kept):

==============================  ================  ================
Figure at SS (ps)               global routes     extracted
==============================  ================  ================
Top register mean               550.0             529.1
``u_port0`` leaves              545.9             539.5
``u_port3`` leaves              574.6             563.4
==============================  ================  ================

A balance on global routes therefore leaves the partitions late once the
block is routed. It has to be finished on the routed wires.

3. Clock balance on the routed database (t3-eco-2 to t3-eco-5)
==============================================================

``flow/foe_top/eco_clock.tcl`` reads the extracted parasitics of the routed
database before fill, groups the top's flops by the buffer that drives
them, and puts BUFx4 delay buffers in front of each group's buffer, each
partition's clock pin and each bank group's buffer until all meet their aim
(three rounds, about 24 ps a buffer at SS). ``flow/foe_top/eco.tcl`` then
reads the SDC afresh in a second session and repairs setup and hold. Four
trials ran on t3-route-3, without routing:

- t3-eco-2 took the clock gates' CLK pins for leaves, 200 ps ahead of the
  registers, and delayed the whole tree: leaf groups reached 961 ps. Stopped.
- t3-eco-3 skipped every leaf net that also drove one of the builder's dummy
  loads, which was nearly all of them (1,738 of 8,975 flops in groups). The
  register mean moved from 529.1 to 533.8 ps only. Stopped.
- t3-eco-4 balanced the whole tree, but repaired in the same session, whose
  SDC still launched the tap from the old reference register, now 31 ps
  later. Setup ended at -19.2 ps on phantom tap misses.
- t3-eco-5 is the flow as committed, in two sessions.

The table gives the figures of t3-eco-5 at SS, as the repair session timed
them (new nets with their pin loads only).

========================================  ==================
Figure                                    t3-eco-5
========================================  ==================
Partition leaves before (ps)              539.5 to 563.4
Top register mean before (ps)             529.1
Delay buffers (leaves, partitions, banks)  736
Leaf groups after (ps)                    551.5 to 576.4
Partition leaves after (ps)               563.0 to 567.5
Register mean after (ps)                  564.1
Setup WNS before repair (ps)              -44.8 (290 endpoints)
Setup WNS after repair (ps)               0.0 (531 cells resized)
Hold WNS after repair (ps)                -21.1 (2,347 endpoints)
========================================  ==================

Setup closes, and the top's internal paths that the new skew broke were
mended by sizing. Hold at FF stays at -21 ps on the tap bits: with the top
and the partitions at one aim, the derates of Section 1 are left, and the
hold repair can't add delay to paths that now sit at their setup limit.
The balance therefore aims the top's groups 10 ps after the partitions
(``ECO_CLOCK_TOP_LEAD``), which the reasoning of Section 1 gives about 5 ps
of hold at FF for. That and the rest of the ECO are first run in full on
t4 (Section 4).

The detailed router re-routes every net from its guide when it starts on a
loaded database (a trial on t3-route-3 re-ran track assignment on 267,966
wires and reached 20 GB at 20% of its first pass), so the ECO's routing
takes as long as the flow's and needs the same 26 GB. It is not run beside
another detailed route on this 47 GB machine.
