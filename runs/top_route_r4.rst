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

4. Run t4 (flow of 127eb75, 8 threads on CPUs 0-7)
==================================================

Run t4 repeated the tree, global and detailed routing and the final stage
of the top from the placement of t3, with two changes: the repair after
global routing keeps a 20% margin on slew and capacitance, and the clock
repeaters that drive several leaf buffers take the tree's BUFx24 (five were
upsized). The repair after global routing found 167 slew violations
against 39 in t3-grt-3 and inserted 172 buffers:

.. code-block:: text

   [INFO RSZ-0034] Found 167 slew violations.
   [INFO RSZ-0039] Resized 52 instances.
   [INFO RSZ-0038] Inserted 172 buffers in 138 nets.
   Took 125 seconds: repair_design -verbose -cap_margin 20 -slew_margin 20

Global routing ended without overflow, and the detailed router reached 0
violations in its seventh iteration (17,982, 2,243, 1,151, 18, 5, 5, 0).
The repair after global routing ended at -51.8 ps setup on the tap bits,
against -6.5 ps in t3-grt-3. Those figures are timed against the reference
register that the SDC chose in the tree step, before the root delay and
the global routes moved the registers, and sign-off chooses its own; the
repair spent 26 minutes on them.

The table gives each stage's time.

==========================  =========
Stage                       Time
==========================  =========
Resize and legalize         2:09
Tree, balance and repair    42:36
Global route and repair     41:26
Detailed route              1:04:33
Fill and final report       5:49
==========================  =========

The project's clock report and flat timing on the final netlist and SPEF
gave:

.. code-block:: text

   CLOCK slow  insertion_ps                  577.2  latest leaf, limit 595 at slow
   CLOCK slow  mean_ps                       540.1  aim about 560 at slow
   CLOCK slow  skew_block_ps                  68.1  limit 100
   CLOCK slow  skew_u_port1_ps                17.5  limit 80, 2774 leaves, mean 525.6
   CLOCK slow  gate_spread_ps                  1.1  limit 40
   CLOCK slow  macro_lead_ps                  35.3  register mean less macro mean, aim about 40
   FLAT slow setup_wns_ps -43.4 tns_ps -41447.0 failing 2394 hold_wns_ps -4.9 tns_ps -46.4 failing 14 parasitics spef
   FLAT fast setup_wns_ps 97.2 tns_ps 0.0 failing 0 hold_wns_ps -23.7 tns_ps -10511.8 failing 1153 parasitics spef

The upsized repeaters brought the latest leaf from 582.9 to 577.2 ps and
the block skew from 83.2 to 68.1 ps. The partitions' leaves came at 551.4,
525.6, 528.7 and 546.2 ps, so ports 1 and 2 lost 20 ps of tap setup against
t3-route-3. The balance on global routes is no better than before at
placing the partitions, which is what Section 3's ECO is for.

5. Sign-off of t4 (t4-signoff)
==============================

The whole sign-off of the top ran on t4's database from the checkout at
f95fe57 (4 jobs on CPUs 8 to 11, 1 h 43 min). It gave SIGNOFF FAIL with 25
checks passed, three open on listed items (slack, electrical, ir) and the
record open, and one failure not yet listed:

.. code-block:: text

   FAIL  clocks       11 of 13 items passed
     fail slew/func/TT: 78.931 ps (at most 60), u_acquire.u_issue.event_word[42]$_SDFF_PP0_/CLK; 11 of 8975 pins over
   OPEN  slack        29 of 36 items passed
     fail setup/func/SS: -0.043379 ns, u_acquire.u_lane1.issue_port[1]$_SDFFE_PP0P_/QN to
          u_acquire.u_accumulate_p3.g_pair[1].u_bank.u_macro/raddr_in[1]; 1755 of 21214 endpoints miss
     fail hold/func/FF: -0.007832 ns, tap_p0_data[177] to u_port0/tap_data[177]; 132 of 21191 endpoints miss
     fail hold/shift/SS: -0.087198 ns, rst_mac_n to u_mac_reset.u_sync.stage1_q$_DFF_P_/D; 28 of 21214 endpoints miss
   OPEN  electrical   11 of 13 items passed
     fail slew/func/SS: 2 pins over; worst _50989_/Y 0.3268 ns (at most 0.32)

Of the 1,755 setup misses, 1,569 are tap bits, 1,099 of them at ports 1
and 2, whose leaves came 20 ps early. The slew margin of the repair after
global routing took the slew misses from 70 pins to 2. The bench caught 29
of 30 and 18 of 20 mutants. DRC (118 of 588 windows), LVS, equivalence,
crossings and gate-level simulation passed.

6. The ECO on t4 (t4-eco-1 and t4-eco-2)
========================================

The ECO stage ran on t4's routed database with the commands of
``flow/foe_top/eco.mk`` (8 threads on CPUs 0-7, started by hand beside the
base variant's final stage, the stamp written afterwards). In t4-eco-1 the
first balance aimed at the latest partition, 545.7 ps, which would have
left ports 1 and 2 short of setup; it was stopped, and the aim became the
specification's 560 ps at least (c525b0c). The repair session of that run
then reached the detailed router, which stood at 1,229,525 violations at
60% of its first pass with the routed wires still in place, and was
stopped. In t4-eco-2 (fb91bec) the wires are cleared first:

.. code-block:: text

   eco: partition aim 560.0 ps, top aim 570.0 ps, partitions at 545.7 519.9 522.9 540.6 ps, top register mean 542.9 ps
   eco: round 2, 8 delay buffers, leaf groups from 557.5 to 582.0 ps, register mean 572.5 ps
   [INFO FLW-0923] 662 clock delay buffers
   [INFO RSZ-0051] Resized 173 instances: 29 up, 0 up match, 0 down, 144 VT
   [INFO RSZ-0032] Inserted 189 hold buffers.
   [INFO FLW-0924] 62716 routed nets cleared for the detailed router
   [INFO DRT-0199]   Number of violations = 18278.
   [INFO DRT-0199]   Number of violations = 0.

The router took 57:57 and reached 0 violations in its fifth iteration
(18,278, 2,185, 1,124, 14, 0). The clock session took 8 minutes and the
repair 10. The timing groups of sign-off, power, IR drop and placement were
run on the ECO database from a copy of the checkout with ``make signoff``
pointed at it (8 jobs); the other groups were not run on it in this state.

========================================  ==================  ==================
Figure                                    t4                  t4-eco-2
========================================  ==================  ==================
Setup, func, SS (ps)                      -43.4 (1,755)       -15.7 (9)
Hold, func, SS (ps)                       -1.1 (1)            -1.7 (1)
Hold, func, FF (ps)                       -7.8 (132)          -11.3 (55)
Hold, shift, SS (ps)                      -87.2 (28)          -22.0 (16)
Hold, shift, FF (ps)                      -49.2 (161)         -49.5 (111)
Slew pins over 320 ps at SS               2                   4
VSS drop                                  1.635%              1.636%
Flat setup at SS (ps)                     -43.4 (2,394)       -24.6 (102)
Flat hold at SS, FF (ps)                  -4.9, -23.7         -5.4, -19.3 (1,572)
Latest leaf at SS (ps)                    577.2               596.6
Register mean at SS, flat (ps)            540.1               576.2
Block skew at SS (ps)                     68.1                58.2
========================================  ==================  ==================

The balance brought every partition to within 7 ps of the others and took
the tap bits out of the setup misses. What is left at SS are nine paths
inside the north band and the reset path into port 3 (flat), which the
repair met on the first session's parasitics. The reset delay removed the
shift hold misses on the reset inputs. The hold misses at FF are now 48 tap
bits and a few scan paths in the refine stage. The latest leaf passed the
595 ps limit by 1.6 ps, because the top's groups were aimed 10 ps after the
partitions while the latest group stayed at 582 ps, so the next run keeps
the top's aim 5 ps lower. Flat timing still finds the tap registers 19 ps
short of hold at FF inside the partitions, where the views give a hold
requirement that the hierarchical check meets: the window of Section 1
remains.

The project's scan shift simulation passed on the ECO netlist (40 of 40
top chains with 20,071 flops, 8 of 8 partition chains), and the floorplan
check's strip, scan and chain items passed on its database. The idle power
ratio and the four-state reset check were not run on t4.
