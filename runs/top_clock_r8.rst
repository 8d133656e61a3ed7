..
   ===========================================================================
   top_clock_r8.rst : the top's tree balances every leaf group itself
   ===========================================================================

=================================================================
Run record: the top's tree balances every leaf group itself (t6)
=================================================================

1. Cause
========

On run t5 the tree stage brought the partitions, banks and gate enable
registers together and then raised the mean by delay buffers in front of
the root multiplexer, which it had to stop once the latest leaf passed
575 ps. Routed, the top's own leaf groups spread over 80.1 ps with their
mean at 534.0 ps, and the ECO's clock session put 1,010 delay buffers on
the routed wires to bring them to about 580 ps, after which its router
did not finish (``top_route_r7.rst``). The same tree stage put 2,544 hold
buffers on the tap nets between the port buffers and the partitions' pins.

2. Fix
======

Run t6 (flow of 2c61890 and its predecessors named below, 8 threads on
CPUs 0 to 7, placement and floorplan of this flow on the partition views
of p8) is the first whose tree stage balances every target on global
routes (``flow/foe_top/clock.tcl``): the partitions' mean leaf to 580 ps,
each leaf group of the top's flops (387 groups, grouped by their leaf
buffer) to 590 ps and the bank groups to 550 ps. One delay buffer in front
of the root multiplexer served every target, and chains of their own then
took 877 BUFx4 delay buffers (774 in the first round, 103 in the second).
The top's repairs keep off the tap nets (4,616 nets, ``legalize.tcl``),
whose window the partition's own ECO mends.

Three attempts of the tree stage stopped before the stage's own repair.

.. code-block:: text

   clock: register mean 586.9 ps, latest leaf 595.8 ps, on global routes
   [ERROR EST-0104] inconsistent parasitics state
   ...
   [ERROR FLW-0946] no register reached by scan_clk

The first two stopped at the next estimate after the chains, with the
last buffer of each chain sized in place (the second time inside an
incremental session of the global router). The third, with the MAC scan
balance switched to placement estimates, found no arrival at all, because
an estimate leaves the timer without arrivals until the next update. The
same balance ran in a session of its own on the saved database. The
chains now take their targets before the router's incremental session
opens, their sizing is left to the ECO, and the MAC scan balance runs in
a session of its own after the tree (``flow/foe_top/shift_clock.tcl``),
behind a timing update.

3. Figures
==========

The table gives the tree stage's own figures on global routes (SS) after
each step of the balance, from its log.

.. list-table::
   :header-rows: 1

   * - Target
     - before the root delay
     - after 1 root buffer
     - after the chains (877 buffers)
     - aim
   * - Top's leaf groups, range
     - not printed
     - 520.1 to 594.4 ps
     - 578.0 to 603.7 ps
     - 590 ps
   * - Top's flop mean
     - 518.4 ps
     - 543.5 ps
     - 589.6 ps
     - 590 ps
   * - Partitions' mean leaf
     - 518.6 to 535.0 ps
     - 543.7 to 560.1 ps
     - 573.9 to 595.6 ps
     - 580 ps
   * - Bank groups
     - 474.7 to 486.8 ps
     - 498.5 to 511.9 ps
     - 541.4 to 554.5 ps
     - 550 ps

The latest leaf on global routes was 604.6 ps. In t5 routing put the
top's registers about 20 ps earlier than their global routes did, which
would bring it to about 585 ps. The step of a BUFx4 is 24 to
29 ps, so a target that a second round raised by one buffer could
overshoot by up to 16 ps (``u_port1`` from 566.5 to 595.6 ps); the
sizing of each chain's last buffer now falls to the ECO's clock session,
which works on the routed wires.

The stage's repair, with the tap nets left out, ended with setup at
+1.27 ps and hold at -29.1 ps (3,453 hold buffers, the tap pins left),
and the session in shift took hold from -64.8 ps to +10.0 ps (132 hold
buffers). The MAC tree's scan input took 15 delay buffers (core registers
at 580.6 ps, MAC registers at 582.3 ps in shift). Global routing found no
overflow.

.. code-block:: text

   Total          6323530        843338           13.34%             0 /  0 /  0
   final |  12 |  666 |  34 |  5 |  33 |  +0.0% |  5.061 |  0.0 |  0.0 |  0 | u_acquire.u_refine.u_power.power[32]$_DFF_P_/D
   final |   0 |    2 |   0 | +0.2% | -2.133 | -8.830 | u_port2/tap_data[490]

After the repair on global routes setup stood at +5.1 ps, and hold missed
only at the partitions' tap pins (-2.1 ps, 8.8 ps in all), which the
top's repairs may not touch and which the partition's own ECO mends
inside (run p9's views, not yet under this top). Placed, the top read
51.8% at placement (36,932 of 71,238 um²), every item of the floorplan
check passed, the supplies of the buffers kept by timing-driven placement
included (``runs/foe_top_place_r8.png`` shows the placement density).
Stage times on 8 threads: synthesis 3:39, floorplan 2:01, global placement
16:26, resizing and legalization 2:20, tree 45:45, the two shift sessions
about 8 minutes, global route with its repair 28:02.

4. What stays open
==================

Detailed routing of t6 ended with no violation in 1:13:28 (17,812
violations after the first pass, 1,871, 1,055, then none), fill took
0:37 and the final stage wrote its GDS. On the routed wires, before any
ECO and with the partition of p9 (``scripts/clock_report.tcl`` and
``scripts/flat_timing.tcl`` at ad5d68e, the top's netlist and SPEF given
by ``FLAT_TOP_NETLIST`` and ``FLAT_TOP_SPEF``), the clock read as below.

.. code-block:: text

   CLOCK slow  insertion_ps                  598.9  latest leaf, limit 595 at slow
   CLOCK slow  mean_ps                       571.6  aim about 560 at slow
   CLOCK slow  skew_block_ps                  50.4  limit 100
   CLOCK slow  skew_u_port3_ps                15.7  limit 80, 2774 leaves, mean 556.1
   CLOCK slow  skew_u_port2_ps                15.7  limit 80, 2774 leaves, mean 585.9
   CLOCK slow  gate_spread_ps                  0.7  limit 40
   CLOCK slow  macro_lead_ps                  43.3  register mean less macro mean, aim about 40
   CLOCK fast  macro_lead_ps                  37.7  register mean less macro mean, aim about 40
   CLOCK fast PASS

Skew across the block fell from 80.1 ps (t5) to 50.4 ps and the banks'
lead rose from 11.7 ps to 43.3 ps at SS and 37.7 ps at FF, but the latest
leaf is 3.9 ps over the limit and the partitions' leaves lie 30 ps apart
(556.1 to 585.9 ps). Flat timing follows the partitions exactly as the
partition's budget predicts.

.. code-block:: text

   FLAT slow u_port3 setup_worst_ps -15.0 at u_port3/tap_sample[11]$_DFF_P_/D
   FLAT slow setup_wns_ps -15.0 tns_ps -1809.1 failing 425 hold_wns_ps -1.1 tns_ps -1.9 failing 3
   FLAT fast u_port2 hold_worst_ps -10.1 at u_port2/tap_sample[16]$_DFF_P_/D
   FLAT fast setup_wns_ps 92.9 tns_ps 0.0 failing 0 hold_wns_ps -10.1 tns_ps -2495.2 failing 734

Port 3, whose leaves come 9 ps before the 565 ps that the tap budget
takes, misses setup by 15 ps, and port 2, 21 ps after it, misses hold at
FF by 10 ps, while ports 0 and 1 pass setup. The ECO's clock session,
which aligns the partitions on the routed wires, and the sizing of each
chain's last buffer are therefore the next step, ahead of the top's ECO
repair and its sign-off. The partitions' leaves lie 22 ps apart on global routes, against
the 565 ps that the partition's budget takes for the mean, which the
ECO's clock session must bring together before the tap's flat timing can
hold; the top's leaf groups spread over 26 ps.
