..
   ===========================================================================
   top_rebuild_r10.rst : both levels rebuilt from the checkout, the last ECO
   ===========================================================================

=====================================================================
Run record: both levels rebuilt from the checkout, and the last ECO
=====================================================================

1. Partition rebuilt (p13 again)
================================

The build folder was lost with the machine, so both levels were rebuilt
from the checkout. The partition's flow and ECO rounds are those of p13,
with the flow's make pinned to CPUs of its own (commit 0e5ef17), and they
ran on 8 threads in 49 minutes. Its sign-off gave the same figures as
p13, to the last digit:

.. code-block:: text

   figures: ... power_mw=12.26 period_ns=0.888 setup_slack_ns=0.0002 hold_slack_ns=0.002175 timed_endpoints=11394
   SIGNOFF PASS foe_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Stage times of this run (8 threads): synthesis 1:05, floorplan 0:57,
global placement 2:04, the rest of placement 0:45, tree 1:09, global
route 3:38, detailed route 14:27, final 1:36, the three ECO rounds with
their extractions about 19 minutes, views about 3 minutes. Sign-off took
about 10 minutes on 7 CPUs.

2. The top on the partition's early views (t7-a, failed)
========================================================

A clean ``make signoff`` ran longer than a working day, mostly because
the top waited for the partition's routing and ECO. Run t7-a built the top
on views written from the partition's database with its tree built
(``4_cts.odb``, propagated clocks, wires estimated from placement), so that
the top's base flow could run while the partition routed, and its ECO
stage was to read the final views. It reached a routed database with no
violation in 1 h 23 min on 8 threads (global route 0 overflow, setup
+5.1 ps and hold -1.09 ps at one tap pin after the repair on global
routes). It then failed a comparison with the final views, and no ECO was
run on it.

The early views' mean latency below ``clk`` read 193.6 ps at SS, against
176.8 ps in the final views, so the top's tree set every partition's pin
16.8 ps early. The ECO's clock session could have made that up. The
abstracts differ as well. The early one blocks M1 to M6 from 1.08 um to
87.84 um of the partition's width and the final one from 0.277 um to
88.085 um, because the routed partition has wires and fill nearer its
edges. Every top wire on M1 to M6 inside those two strips was listed and
compared with the partition's own wires (a script run by hand on both
databases, not kept):

.. code-block:: text

   u_port2 M5 VDD     [0.648, -2.993, 0.768, 150.413]  nearest partition shape 0.0 (net3739)
   u_port2 M5 VSS     [0.456, -3.263, 0.576, 150.683]  nearest partition shape 0.0 (net2366)
   u_port1 M3 net14202 [87.876, -0.324, 87.894, 85.446] nearest partition shape 0.0 (_01872_)
   (coordinates in um, in the partition's own frame)

The top's grid put one M5 strap of each supply through the west edge of
port 2, which the early abstract left open, over the partition's own M5
wires, and one signal net ran on M3 along the east edge of port 1 over a
partition wire. Five other signal nets ran in the strips near the north
edge, away from the partition's metal, and the M6 straps of both
supplies stop inside the west strip of ports 1 and 2. Both shorts would
have reached the merged GDS. The flow therefore builds the top on the
final views again (commit 0dd6d55), and ``make signoff`` runs the
partition's sign-off beside the top's base flow instead.
