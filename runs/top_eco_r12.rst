..
   ===========================================================================
   top_eco_r12.rst : latest leaf, full-load IR drop and a clean make signoff
   ===========================================================================

=================================================================
Run record: latest leaf, IR drop at full load, clean make signoff
=================================================================

1. Latest leaf (t11-eco)
========================

The clock session brings each of the top's leaf groups to its aim by the
group's mean, and the far end of a group lies up to 11 ps after it. On
t9-eco the latest leaf read 595.1 ps at SS against the 595 ps limit, at
``u_acquire.u_accumulate_p1.sum_index[1]``. A trial that swapped the
chains of the three groups over 594 ps (t10-eco) moved them 4.1 ps
earlier, but whole groups elsewhere came 1.3 to 1.5 ps later through the
last routing alone, and the latest leaf read 595.1 ps again at another
group (``runs/top_eco_r11.rst``).

The final session now has a step for it (``flow/foe_top/eco_final.tcl``,
commit 78292a6). A group whose latest clock pin lies over 592 ps at SS,
3 ps inside the limit for what the last routing moves, is made faster by
threshold swaps on its leaf buffer and then on the single-load buffers in
front of it, nearest first. A swap that takes the setup at the group's
registers below the margin, or below where it stood, is undone. The hold
repair of the same session follows it.

The session ran alone on t8-eco's swapped database (variant t11-eco, CPUs
0 to 7, 27 minutes with its report and GDS):

.. code-block:: text

   final: leaf group clkbuf_leaf_13_gclk_acc_regs, 11 pins, latest 595.1 ps at SS before, 591.0 ps after
   final: leaf group clkbuf_leaf_54_gclk_acc_regs, 24 pins, latest 593.6 ps at SS before, 588.6 ps after
   final: leaf group clkbuf_leaf_104_gclk_acc_regs, 26 pins, latest 592.1 ps at SS before, 592.1 ps after
   [INFO FLW-0995] 10 leaf groups with a clock pin over 592 ps, 9 threshold swaps on their buffers
   [INFO RSZ-0032] Inserted 109 hold buffers.
   [INFO FLW-0984] 762 nets to route after the last fixes

The group of ``clkbuf_leaf_104`` kept its cells at the setup guard. Flat
timing and the clock report on the result, with p13, read:

.. code-block:: text

   CLOCK slow  insertion_ps                  592.9  latest leaf, limit 595 at slow
   CLOCK slow  mean_ps                       581.4  aim about 560 at slow
   CLOCK slow  skew_block_ps                  22.6  limit 100
   CLOCK slow PASS
   CLOCK fast PASS
   FLAT slow setup_wns_ps 2.1 tns_ps 0.0 failing 0 hold_wns_ps 6.8 tns_ps 0.0 failing 0 parasitics spef
   FLAT fast setup_wns_ps 90.6 tns_ps 0.0 failing 0 hold_wns_ps 0.1 tns_ps 0.0 failing 0 parasitics spef

The latest leaf is now ``u_acquire.u_refine.lower_word[57]`` at 592.9 ps.
Groups that no step touched again moved by up to 1.6 ps through the last
routing, which the margin of 3 ps covers. Flat hold at FF fell from
+0.5 ps to +0.1 ps at ``u_port0/tap_sample[141]``. The session made the
same swaps on the partitions' clock chains as on t9-eco, and the cause of
the 0.4 ps has not been traced.

2. IR drop at full load
=======================

Sign-off's power and IR items take the activity of the whole workload
run, which spends about half its time outside the full-load window
(1,781 to 5,190 ns of 7,690 ns). Both items were run again with the
window set to that of full load, from the two figures that the bench
prints, on t9-eco and p13:

.. code-block:: text

   [power]
   from_ns = "full_from_ns"
   to_ns   = "full_to_ns"

The partition passes with room, the top does not:

.. code-block:: text

   foe_port  figures: power_mw=22.573  ir_drop_pct=0.52 (VDD 0.52%, VSS 0.44%)
   foe_top   FAIL  ir  0 of 2 items passed
             fail drop/VDD: 1.9624 % (at most 1.5), 13.7 mV at u_records.write_second_q[12]$_DFF_P_ (183.087, 116.64)
             fail drop/VSS: 2.1004 % (at most 1.5), 14.7 mV at u_records.write_second_q[17]$_DFF_P_ (183.033, 116.91)
             figures: power_mw=151.96

The drop map of the run shows four hot spots, one in the column between
the two banks of each port, 8 to 14 mV against 1 to 4 mV elsewhere in the
north band. The rows in a column run from 178.524 to 183.870 um (port 1).
The core grid's M5 straps stand 5.4 um apart for each net, at 178.848 and
184.248 um for VDD there, so every rail in the column is fed from its
west end alone. Along the hottest rail the drop rises from 5.6 mV at
178.6 um to 13.7 mV at 181.8 um, where the banks' clock buffers sit.

The grid was then rebuilt by ``pdngen`` on copies of the routed database,
with the wires of the supplies removed first, and the two items run again.
The partitions counted with Liberty's power alone in these copies, which
changes nothing at the hot spots (the original grid read the same 2.10%):

==========================================  =========  =========
Core grid of the top                        VDD        VSS
==========================================  =========  =========
As built (M5 at 5.4 um, M7 at 10.8 um)      1.96%      2.10%
M7 at 5.4 um                                1.70%      1.90%
M5 at 2.7 um                                1.53%      1.58%
M5 at 2.7 um and M7 at 5.4 um               1.01%      1.03%
==========================================  =========  =========

With M5 alone at 2.7 um the worst drop moved into the banks themselves,
whose 1.5 mW each leaves through their own M5 straps. Both changes
together meet the top's 1.5% share at full load. They take twice the M5
and M7 tracks that the grid takes now, and they need the top's flow and
ECO again from the floorplan, so they are not in the run of section 3.

To see what the denser grid costs, the top's flow ran with it from
synthesis to global routing on the partition's p13 views (trial t12-grt,
CPUs 8 to 14, 8 threads, not in the repository). Global routing found no
overflow, and M5 and M7 stayed lightly used. The timing repair after
global routing ended as it did on t7:

.. code-block:: text

   Layer   Usage t7   Usage t12-grt
   M5      5.77%      6.82%
   M6      16.58%     18.39%
   M7      0.94%      1.05%

   t7       final | ... |    4.814 |  0.0 |  0.0 |  2 | u_acquire.u_accumulate_p3.sum_words\[37\]$_DFF_P_/D
   t12-grt  final | ... |    5.007 |  0.0 |  0.0 |  0 | u_acquire.u_accumulate_p1.sum_words\[51\]$_DFF_P_/D
   t7       hold  final |  2.355 ps at u_acquire.u_accumulate_p2.in_data[20]$_DFF_P_/D
   t12-grt  hold  final |  5.676 ps at u_port2/tap_data[141]

The tree step put the partitions' clock pins at 577.6 to 587.9 ps on
global routes, against 569.1 to 583.6 ps on t7, which the ECO's clock
session would balance again. Detailed routing, the ECO and sign-off of
that grid have not been run.

3. A clean make signoff (t13, t13-eco)
======================================

``make signoff`` now runs the top's sign-off (CPUs 0 to 9, 10 jobs) and
the own checks (CPUs 10 to 14) side by side, and with
``SIGNOFF_RECORD=--record`` both sign-off runs write ``runs/signoff.csv``
(commit f0b81b0). A first attempt from a fresh clone of 78292a6 stopped
after 50 minutes:

.. code-block:: text

   ERROR: RuntimeError: Unable to open file: build/port_flow/results/asap7/foe_port/eco//6_final.def (errno=2) in Layout.read
   make[3]: *** [Makefile:681: do-gds-merged] Error 1
   make[2]: *** Waiting for unfinished jobs....

The partition's sign-off and the top's base flow run under make's
``-j2``, and the flow's own make took a slot of it and ran the GDS merge
beside the final report that writes the DEF. The earlier ``make
signoff`` at a7fc4df had found these stages built and never ran them.
The flow's make now runs with ``-j1`` (723a44f).

The run was then started again from a fresh clone of 723a44f with an
empty ``build/`` (``make signoff SIGNOFF_RECORD=--record``, flows on 8
threads). It ended with make's exit status 0 after 3 h 50 min:

==============================================================  ===========  ==========
Stage                                                           Start        Time
==============================================================  ===========  ==========
Partition, synthesis to final views (p13)                       12:47        51 min
Partition's sign-off, beside the top's flow                     13:38        13 min
Top, synthesis to routed database (t13)                         13:38        1 h 34 min
Top's ECO stage, final report and GDS (t13-eco)                 15:13        53 min
Top's sign-off and the own checks, side by side                 16:06        31 min
==============================================================  ===========  ==========

The trial t12-grt ran on CPUs 8 to 14 beside the partition's sign-off,
and a CI run during the top's routing took CPUs 0 to 7 for its top
synthesis, as the flow pins it, for a few minutes. Those two stages may
therefore read a little long. The partition's ECO, the top's tree and its
routed wire length
(486,447 um, 641,698 vias) equal those of p13 and t7, and the final
session printed the same lines as t11-eco. Sign-off read:

.. code-block:: text

   SIGNOFF PASS foe_port: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS foe_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The lock check reported N/A in both runs: the clone stood in a folder
where the locked limits were not found, so it had nothing to compare.
``signoff lock`` passes in the project at 723a44f, and the two limits
files are those of the lock. The record item writes the
figures and compares nothing. Setup and hold WNS in ps:

========  =====  =============  =============  =============
Level     Mode   SS             TT             FF
========  =====  =============  =============  =============
foe_port  func   +0.2 / +19.7   +62.5 / +8.6   +94.6 / +2.2
foe_port  shift  +5097 / +19.7  +5183 / +8.6   +5229 / +2.2
foe_top   func   +7.7 / +11.5   +54.4 / +8.6   +86.9 / +1.4
foe_top   shift  +5134 / +8.0   +5385 / +5.2   +5523 / +1.4
========  =====  =============  =============  =============

The own checks read:

.. code-block:: text

   FLAT slow setup_wns_ps 2.1 tns_ps 0.0 failing 0 hold_wns_ps 6.8 tns_ps 0.0 failing 0 parasitics spef
   FLAT fast setup_wns_ps 90.6 tns_ps 0.0 failing 0 hold_wns_ps 0.1 tns_ps 0.0 failing 0 parasitics spef
   CLOCK slow  insertion_ps                  592.9  latest leaf, limit 595 at slow
   CLOCK slow  mean_ps                       581.4  aim about 560 at slow
   CLOCK slow  skew_block_ps                  22.6  limit 100
   CLOCK slow  gate_spread_ps                  0.8  limit 40
   CLOCK slow  macro_lead_ps                  35.4  register mean less macro mean, aim about 40
   CLOCK fast  skew_block_ps                  25.9  limit 100
   CLOCK fast  macro_lead_ps                  21.0  register mean less macro mean, aim about 40
   CLOCK slow PASS
   CLOCK fast PASS
   IDLE_POWER full_mw 316.5138 idle_mw 20.4904 ratio_pct 6.47
   SLVT level design cells 174395 slvt 38077 share_pct 21.83
   check_floorplan: pass utilization: placed 51.8% (36932 of 71238 um2 of core: 64701 standard cells, 8 fakeregfile_64x64, 4 foe_port), target 52% +- 1 at placement
   check_floorplan: pass channels: between partitions 11.916, 11.916, 11.916 um; partitions to bank band 11.946, 11.946, 11.946, 11.946 um; limit 12.0 um
   scan_shift: foe_top  chains 40  passed 40  failed 0  flops in chains 20071  scan flops in netlist 20071  PASS
   reset_x: PASS

The top's hold at FF is +1.4 ps in both modes, against +3.2 ps on t9-eco,
on a scan hop inside a lane (``u_acquire.u_lane0.rank_absolute[90]`` QN to
``rank_absolute[92]`` SI). Whether the leaf step moved one of its two
groups has not been read.

========================================  ==============  ==============
Figure                                    t9-eco          t13-eco
========================================  ==============  ==============
Setup, top alone, SS                      +7.7 ps         +7.7 ps
Hold, top alone, FF                       +3.2 ps         +1.4 ps
Flat setup at SS                          +2.1 ps         +2.1 ps
Flat hold at FF                           +0.5 ps         +0.1 ps
Latest leaf at SS                         595.1 ps        592.9 ps
Mean at SS                                581.4 ps        581.4 ps
Skew across the block, SS and FF          24.8, 26.3 ps   22.6, 25.9 ps
IR drop, top, whole workload              1.24%           1.24%
Idle power                                6.47%           6.47%
========================================  ==============  ==============

The pictures show t13-eco: the placed cells with the partitions' abstracts
and the banks, the routed wires, and the congestion map of the flow's
final report.

.. image:: foe_top_place_r12.png

.. image:: foe_top_route_r12.png

.. image:: foe_top_congestion_r12.png

4. What is open
===============

- The top's IR drop at full load (section 2). The grid of the last row of
  the table in section 2 is to be built from the floorplan, and
  sign-off's power window set to full load in both configurations.
- The mean clock arrival, 581.4 ps at SS against the planned 560 ps.
- Flat hold at FF stands at +0.1 ps on a tap bit of port 0.
- The release, which needs its own clean run in a clone where the lock
  check compares, and ``signoff run --release`` on both levels.
- The weaknesses listed in ``runs/top_eco_r11.rst`` (dont-use list in the
  ECO sessions, the swap session's timer readings, the duplicated
  routing tail) stand.
