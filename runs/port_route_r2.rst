..
   ===========================================================================
   port_route_r2.rst : partition from placement to GDS at R = 2
   ===========================================================================

=========================================
Run record: partition through to GDS
=========================================

1. Cause
========

The partition had to go from global placement through the clock tree,
routing and GDS, and its timing views had to be written for the top, one
corner a session. The flow settings are those of commit 4030637 with the
hold margin of the second run below.

2. What was seen
================

The first run (p2-cts-1) repaired hold after the tree with a margin of
15 ps. Every tap bit failed hold, because its minimum input delay is 0
from the mean arrival while its register is clocked late by the OCV on the
tree. The repair inserted 2,481 hold buffers, all on tap paths, and setup
then failed by 41 ps on the same paths after legalization. Global-route
repair stopped at -19.4 ps on ``tap_sample[517]``, and the run was stopped
there. The path at SS after the tree read as follows.

.. code-block:: text

   192.0  192.0   clock network delay (propagated)
   673.0  865.0 v input external delay
    40.9  911.1 v hold4260/Y (BUFx2_ASAP7_75t_R)
    44.0  955.1 v hold2471/Y (BUFx2_ASAP7_75t_R)
    34.9  989.9 v hold4261/Y (BUFx2_ASAP7_75t_R)
    27.4 1017.3 v input568/Y (BUFx2_ASAP7_75t_L)
    33.6 1050.9 v hold2472/Y (BUFx2_ASAP7_75t_R)
   -39.3   slack (VIOLATED)

The tap has 888 - 673 - 30 ps at SS, less about 20 ps of OCV between the
mean and the register, and must show at least 45 ps of minimum delay at FF.
With a 15 ps margin on top, the two do not meet. At 5 ps the second run
(p2-route-2) inserted 1,848 hold buffers, read -10.5 ps after the tree,
+3.7 ps after global-route repair, and routed with no violation left after
the router's iterations.

3. Figures
==========

The table gives the routed partition's figures from the sign-off run of
commit 1dc20a9 (SS for setup, FF for hold) and the clock report at block
scope on the same database.

.. list-table::
   :header-rows: 1

   * - Figure
     - p2-cts-1
     - p2-route-2
   * - Hold buffers after the tree
     - 2,481
     - 1,848
   * - Setup after the tree (ps)
     - -41.4
     - -10.5
   * - Setup after global-route repair (ps)
     - -19.4 (stopped)
     - +3.7
   * - Setup and hold at sign-off (ps)
     - -
     - +2.6, +0.3
   * - Detailed-route violations
     - -
     - 0
   * - Cells (sign-off count), cell area
     - -
     - 23,004, 3,889.6 um2
   * - SLVT share of cells
     - -
     - 20.6%
   * - Clock insertion, mean, skew at SS (ps)
     - -
     - 164.2, 154.8, 17.5
   * - Clock insertion, mean, skew at FF (ps)
     - -
     - 107.4, 98.4, 16.3

Sign-off of the partition passed 25 checks on its first run. It failed
``structure`` on ``test_mode``, which nothing in the partition reads and
which is now allowed with its reason, and ``record``, which the second run
wrote to ``signoff.csv``. The second run failed ``gatesim``: the DR-03
assertion of the top fired at time 0, before the first reset, on the random
start state of the gate-level run. The assertion now starts at the first
core reset.

4. Picture
==========

The routed partition is shown in ``foe_port_route_r2.png``.

5. Not run
==========

Flat timing of the partition inside the top waits for the routed top. The
flow's own IR report read 5.65% with its default sources; sign-off read
0.29% (2.1 mV) with the supply on the partition's 14 M6 pin shapes of each
net, against the partition's 1.5%. Utilization after routing is 61.5% of
the core in sign-off's count (26,653 placed cells), against 58% at
placement.
