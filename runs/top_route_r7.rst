..
   ===========================================================================
   top_route_r7.rst : the top on its new outline, routed once
   ===========================================================================

============================================================
Run record: the top on its new outline, routed once (t5)
============================================================

1. Cause
========

The outline of 415.53 by 138.51 um left the top's die at 57,556 um²,
below the 69,400 to 73,600 um² that the specification fixes at RTL freeze,
and the top at about 64% by OpenROAD's design utilization at placement
(Specification, Section 7.1). The top of run t5 was built on an outline
sized from the placed area of run t4 (36,912 um²) for 52%: 463.32 by
154.44 um, 570 rows, the partitions at x = 36.0 + 100.8N with 11.916 um
channels, the ends of the row 35.8 um wide and the north band 63.1 um tall
(flow of d7007bc, on the partition views of p2-route-2, 8 threads on CPUs 0
to 7). The same run is the first of the flow that does in its own stages
what the ECO stage did before: the banks' straps in the floorplan's grid,
the split of slow leaves on global routes, and a session of hold repair in
shift after the tree.

2. Floorplan and placement
==========================

The floorplan put the partitions and banks as planned.

.. code-block:: text

   [INFO IFP-0001] Added 570 rows of 8572 site asap7sc7p5t.
   [INFO IFP-0102] Core area:                        71238.463 um^2
   [INFO FLW-0902] u_port0 at (36.000, 3.510) R0, 88.884 x 75.600 um
   [INFO FLW-0903] channel 0-1: 11.916 um
   [INFO FLW-0912] bank p0 r0 at (68.796, 91.056) MY

The first placement stopped in the scan stitch, because timing-driven
global placement had kept a buffer behind the inverter that follows the
core reset synchronizer's first stage.

.. code-block:: text

   Error: global_place.tcl, 78 scan_stitch: no second stage behind u_core_reset.u_reset_sync.u_sync.stage1_q$_DFF_P_

``flow/common/scan_stitch.tcl`` now follows up to three buffers or
inverters there. Placed, the top reads 51.8% by the utilization check
(36,930 of 71,238 um² of core: 64,692 standard cells, 8 banks and 4
partitions), within the specification's 51% to 53%. The same check failed
on one item of the placed database.

.. code-block:: text

   check_floorplan: pass utilization: placed 51.8% (36930 of 71238 um2 of core: ...), target 52% +- 1 at placement
   check_floorplan: FAIL supplies: 8 supply pins unconnected: wire15701/VDD, wire15701/VSS, wire15704/VDD, ...
   check_floorplan: pass channels: between partitions 11.916, 11.916, 11.916 um; partitions to bank band 11.946, ...

The four buffers that timing-driven placement kept get no supply
connection until a later stage, since nothing calls ``global_connect``
after it. This is listed. The placement density map
(``runs/foe_top_place_r7.png``) shows the top's cells in the centre of the
band, around and between the bank groups of ports 1 and 2, and the ends of
the row nearly empty but for tap cells.

.. image:: foe_top_place_r7.png

3. Clock tree
=============

At placement, before any delay was added, the top's registers had a mean
of 417.2 ps at SS and the partitions' leaves came at 412.2 to 436.8 ps.
On global routes the top's mean was 467.3 ps and the partitions' leaves
470.8 to 483.9 ps, so the natural insertion to the farthest partition stays
well below the 560 ps aim (DR-19), and no trunk on M7 was needed. Three
root delay buffers then raised the top's register mean to 542.6 ps, where
the latest of the top's own leaves reached 584.5 ps and stopped them. No
leaf net had a clock pin over 55 ps.

.. code-block:: text

   clock: top register mean 467.3 ps on global routes
   clock: u_port0 leaves at 470.8 ps on global routes after 2 delay buffers
   clock: u_port3 leaves at 471.4 ps on global routes after 1 delay buffers
   [INFO FLW-0948] 0 split buffers on 0 slow leaf nets
   clock: register mean 542.6 ps, latest leaf 584.5 ps, on global routes after 3 root delay buffers
   clock: in shift, core registers at 504.8 ps and MAC registers at 502.8 ps after 11 delay buffers

The repair after the tree took setup from -179.2 ps to +4.8 ps and left
hold at -21.4 ps on the partitions' tap pins (2,544 hold buffers). The
session in shift took hold from -67.2 ps to +10.0 ps with 74 hold buffers
on 72 endpoints.

4. Global routing
=================

Global routing ended without overflow (13.2% of the resources used,
593,572 um of wire). The repair on global routes left setup at -31.8 ps on
``u_timer.sync_q`` (the ``time_sync`` register, 2,330 endpoints found at
its start) and hold at -10.3 ps on ``u_port0/tap_data[321]`` after 618
more hold buffers. The congestion map (``runs/foe_top_congestion_r7.png``)
shows the demand between the inner bank groups and the search; the
partitions are drawn as blocked, since the top may use only M7 over them.

.. image:: foe_top_congestion_r7.png

5. Detailed routing and the routed tree
=======================================

The detailed router finished with no violation in 1:21:03 on 8 threads
(t4: 1:04:33). On the routed wires, before the ECO stage, the clock report
passed at both corners.

.. code-block:: text

   CLOCK slow  insertion_ps                  579.8  latest leaf, limit 595 at slow
   CLOCK slow  mean_ps                       534.0  aim about 560 at slow
   CLOCK slow  skew_block_ps                  80.1  limit 100
   CLOCK slow  skew_u_port0_ps                17.5  limit 80, 2774 leaves, mean 535.4
   CLOCK slow  gate_spread_ps                  1.9  limit 40
   CLOCK slow  macro_lead_ps                  11.7  register mean less macro mean, aim about 40
   CLOCK fast  insertion_ps                  366.8  latest leaf, limit 595 at slow
   CLOCK fast  skew_block_ps                  65.0  limit 100

The latest leaf on the routed new outline, 579.8 ps, stays 15 ps inside
the limit that DR-19 feared for, because the tree puts the partitions'
pins on repeated routes and the root's delay stops at 575 ps. The mean
sits 26 ps below the 560 ps aim, since the top's own leaves spread over
80 ps and their latest stopped the root delay.

6. ECO stage
============

The ECO stage of 6a9066e ran on the routed database. Its first report,
on the extracted wires, read -40.95 ps of setup and -21.81 ps of hold in
function mode. The clock trim aimed the partitions at 560 ps and the top's
leaf groups at 582 ps, and took 1,010 delay buffers, 958 of them in its
first round, because the top's groups started from a mean of 522.9 ps.

.. code-block:: text

   eco: partition aim 560.0 ps, top aim 582.0 ps, partitions at 529.7 546.4 540.9 529.3 ps, top register mean 522.9 ps
   eco: sized, leaf groups expected from 570.4 to 585.4 ps, flop mean 579.2 ps
   [INFO FLW-0923] 1010 clock delay buffers

The repair in function mode then went from -16.75 ps of setup and
-26.18 ps of hold to +10.11 ps and -13.91 ps, with 2 buffers, 111 cells
resized and 3 hold buffers.

The session in shift took hold from -13.02 ps to +10.00 ps with 41 hold
buffers, left 7,854 nets to route, and started the detailed router on the
kept wires.

.. code-block:: text

   [INFO FLW-0928] 7854 nets to route after the ECO
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 0 violations.
       Completing 40% with 621021 violations.
       elapsed time = 00:11:31, memory = 27354.61 (MB).

The run was stopped there (t5-eco). The probable cause is the extraction
in the clock session: it extracted the routed wires in place and wrote
its database after, and the extractor rewrites the wires it reads without
the router's min-area patches (all 102,328 of them on t4's routed
database, as found in t4-eco-3). The old ECO removed every wire before it
routed, so the loss did not show. In a trial on t4-eco-5 of 40 buffers and
200 resized cells, whose database had not been extracted in the session,
the router's first pass over the kept wires ended with 1,188 violations.
The extraction now runs in a session of its own that writes no database
(``flow/foe_top/eco_extract.tcl``, 8b7feec). The sessions of that commit
were then run again by hand on t5's routed database, up to the router
(t5-eco-2, the same 1,010 clock delay buffers, the same repairs, 7,854
nets to route).

.. code-block:: text

   Completing 40% with 4931 violations.
   Completing 100% with 12340 violations.
   [INFO DRT-0199]   Number of violations = 14512.
   [INFO DRT-0267] cpu time = 01:57:01, elapsed time = 00:15:41, memory = 24559.17 (MB), peak = 26061.38 (MB)

The first pass over the kept wires ended with 14,512 violations in 15:41
on 8 threads, against 17,874 after the first pass of t5's whole route,
which then converged to none. The second pass stood at 7,374 violations
at 60%, when the run was stopped at the end of the session's time, so the ECO's final result, its swaps and
its checks were not reached.

7. Checks on the routed database before the ECO
===============================================

The project's checks were run on the routed t5 with the partition of
p2-route-2, from the checkout at 815ed30 (the scripts are those of earlier
commits, unchanged).

.. code-block:: text

   check_floorplan: utilization routed 52.7% (37513 of 71238 um2 of core: ...), not judged
   check_floorplan: pass supplies: every supply pin connected
   check_floorplan: pass channels: between partitions 11.916, 11.916, 11.916 um; partitions to bank band 11.946, ...
   SLVT level design cells 167928 slvt 27188 share_pct 16.19

Flat timing of both netlists with their parasitics (the routed t5 before
its ECO, with the partition of p2-route-2) failed at both corners.

.. code-block:: text

   FLAT slow setup_wns_ps -40.9 tns_ps -35213.7 failing 2239 hold_wns_ps -0.0 tns_ps -0.0 failing 1 parasitics spef
   FLAT slow u_port3 setup_worst_ps -30.3 at u_port3/tap_sample[184]$_DFF_P_/D
   FLAT fast setup_wns_ps 62.2 tns_ps 0.0 failing 0 hold_wns_ps -21.3 tns_ps -16757.4 failing 2327 parasitics spef
   FLAT fast u_port1 hold_worst_ps -21.3 at u_port1/tap_sample[22]$_DFF_P_/D

These figures are those of a tree that the ECO had not yet trimmed, whose
mean sat at 534 ps against the aim of 560 ps, and of a partition built
without the top's share in its SDC.

8. Figures
==========

The table compares the routed top of t5, before its ECO, with t4, the last
routed top of the earlier outline, also before its ECO, and with t4-eco-5.

.. list-table::
   :header-rows: 1

   * - Figure
     - t4 (routed)
     - t4-eco-5
     - t5 (routed)
   * - Die
     - 415.53 by 138.51 um, 57,556 um²
     - as t4
     - 463.32 by 154.44 um, 71,555 um²
   * - Utilization at placement
     - about 64%
     - as t4
     - 51.8% (52.7% routed)
   * - Global route overflow
     - 0
     - -
     - 0
   * - Detailed route violations
     - 0
     - 0
     - 0
   * - Latest leaf at SS, mean
     - not measured
     - 587.9 ps, 565.2 ps
     - 579.8 ps, 534.0 ps
   * - Skew across the block, SS
     - not measured
     - 40.5 ps
     - 80.1 ps
   * - Flat setup at SS, hold at FF
     - not measured
     - -14.1 ps, -15.5 ps
     - -40.9 ps, -21.3 ps
   * - SLVT share of the design
     - not measured
     - 16.30%
     - 16.19%
   * - Detailed route time, 8 threads
     - 1:04:33
     - -
     - 1:21:03

9. Not checked
==============

The top of t5 had no whole sign-off run, and no idle power, scan shift or
IR check. Its ECO stage did not finish: the first run lost the router's
patches, and the second was stopped in the router's second pass. The partition views that t5 used are those of
p2-route-2, not those of the partition built with the top's share (p8).
