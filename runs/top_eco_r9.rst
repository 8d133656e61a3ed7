..
   ===========================================================================
   top_eco_r9.rst : the top's ECO on t6, clock balance on the routed wires
   ===========================================================================

====================================================================
Run record: the top's ECO on t6, clock balance on the routed wires
====================================================================

1. Cause
========

Run t6 (flow of 2c61890 on p8's views) routed with no violation, but its
routed clock and flat timing with the partition p9 missed:

.. code-block:: text

   CLOCK FAIL insertion_ps_slow 598.9 595
   CLOCK slow  skew_u_port3_ps  15.7  limit 80, 2774 leaves, mean 556.1
   FLAT FAIL slow setup_wns_ps -15.0 0     (425 tap bits of port 3)
   FLAT FAIL fast hold_wns_ps -10.1 0      (734 tap bits, port 2 worst)

Flat timing showed that the tap's setup at SS follows the partition's own
clock arrival (its input delay counts from our mean plus the gap between
the mean and 595 ps, so the mean cancels): each partition's worst tap
setup was its mean leaf less about 571.5 ps. The tap's hold at FF followed
the gap between the block's mean and the partition, less about 3.5 ps.
The ECO's clock step could only add delay, kept any partition that was
already late, and had no way to move the latest leaf group (597.3 ps in
this session), which had no delay chain in front of it.

2. Fix
======

``flow/foe_top/eco_clock.tcl`` now brings every target to its aim in both
directions. The partitions are aimed at 577 ps and the top's leaf groups
6 ps later (``eco.mk``). A late target gives up the nearest buffers of the
tree step's delay chain in front of it, a late group without a chain
moves its leaf buffer to the flavour of its size nearest the aim, and the
two nearest buffers of each chain then take, in turn, the size and
threshold flavour that bring the target nearest its aim. Each target is
judged by the arrival before the ECO at the start of its chain, plus the
chain's delay as it now stands. The top ECO (``make top-eco`` on
t6, with p8's views as t6 was built) then ran its repair, shift and swap
sessions unchanged.

.. code-block:: text

   eco: partition aim 577.0 ps, top aim 583.0 ps, partitions at 569.6 570.9 580.3 553.8 ps
   eco: before, leaf groups expected from 550.8 to 597.3 ps, flop mean 569.1 ps
   [INFO FLW-0923] 214 clock delay buffers added, 0 removed
   eco: leaf buffers in flavour, leaf groups expected from 571.1 to 591.1 ps
   [INFO FLW-0927] 797 leaf and chain buffers sized
   eco: sized at chain position 1, leaf groups expected from 572.6 to 588.7 ps, flop mean 582.4 ps

The partitions were expected at 575.9 to 578.0 ps and the bank groups at
541.7 to 544.2 ps. The sessions took 1 h 16 min on 8 CPUs: extraction
1:02, clock 12:07, repair 4:02 (667 hold buffers), shift with routing
46:00 (38 hold buffers, 4,146 nets routed), swap 3:06, final report and
GDS 9:17.

3. Result
=========

The routed result, ``runs/foe_top_route_r9.png``, was measured with the
partition of record p13 (``runs/port_eco_r5.rst``), whose views differ
from p8's in tap arcs only.

.. code-block:: text

   CLOCK slow  insertion_ps   595.6  latest leaf, limit 595 at slow
   CLOCK slow  mean_ps        583.1
   CLOCK slow  skew_block_ps   23.6  limit 100
   FLAT slow setup_wns_ps -14.6 tns_ps -14.6 failing 1 hold_wns_ps 17.8
   FLAT fast setup_wns_ps 75.3 tns_ps 0.0 failing 0 hold_wns_ps -4.6 tns_ps -83.3 failing 54
   fail setup/func/SS: -0.017804 ns (at least 0), time_sync to u_timer.sync_q$_SDFF_PP0_/D
   fail slew/func/SS: 4 pins over; worst _54865_/B 0.4484 ns (at most 0.32)

The table below compares t6 before and after the ECO (flat timing and the
clock report with p9 before and p13 after, the top's own checks from
sign-off's slack and electrical items).

=====================================  ==================  ==================
Quantity                               t6 routed           t6-eco
=====================================  ==================  ==================
Latest leaf, SS                        598.9 ps            595.6 ps
Mean leaf, SS                          571.6 ps            583.1 ps
Skew across the block, SS / FF         50.4 / 50.7 ps      23.6 / 35.6 ps
Partition means, SS                    556.1 to 585.9 ps   581.2 to 586.1 ps
Skew within a partition, SS            15.7 ps             15.7 ps
Gate output spread, SS                 0.7 ps              0.7 ps
Banks' lead, SS / FF                   43.3 / 37.7 ps      32.9 / 28.2 ps
Flat setup, SS                         -15.0 ps (425)      -14.6 ps (1)
Flat tap setup, SS, worst partition    -15.0 ps            +3.5 ps
Flat hold, FF                          -10.1 ps (734)      -4.6 ps (54)
Top's own setup, func SS               not run             -17.8 ps (1)
Top's own hold, every mode and corner  not run             +3.8 ps
Slew over Liberty's limit              not run             4 pins, 448 ps
=====================================  ==================  ==================

4. Diagnosis of what still fails
================================

- The partitions came 4.4 to 8.1 ps later once routed than the clock step
  expected (mean 6.3 ps), while the leaf groups landed at their aim, so the
  partitions sit at the groups' arrival instead of 6 ps before it, and
  port 2's leaves reach 595.6 ps. The sized chain buffers' nets were
  routed again, and those wires are not in the expectation.
- Flat hold at FF fails on 54 endpoints: registers of the accumulate bus
  (``in_data`` of ports 0 and 1, the worst 20 of them from -4.6 to
  -1.6 ps) and tap bits of ports 2 and 3 (-1.2 and -0.1 ps). The ``in_data`` groups arrive 6.6 ps after the partition's
  output registers at SS but 13.4 ps after them at FF, since the chains'
  flavours scale differently from the partition's tree. The top's own
  timing reads these paths 13.3 ps better than flat timing: the
  partition's fast view gives one clock-to-output table per arc (171.2 ps
  after the top's early derate for ``acc_data[14]``), while flat timing
  reads 157.9 ps from the clock pin, so the top's repair saw no miss.
- ``time_sync`` misses setup by 17.8 ps at SS through a 61 ps hold
  buffer (HB4xp67) that the shift session put in for shift hold, which
  that session cannot weigh against function mode. The ECO sessions read
  the database without the flow's ``set_dont_use``, so their repairs used
  HB4xp67, which the flow bars: 835 of them are in the netlist, 132 from
  the tree stage's shift session and the rest from the ECO's repairs.
- The four slew misses are loads of one net from placement (``net14847``,
  a BUFx6f at x = 75.5 um driving two NAND2 at x = 258.7 um), present in
  t6 already.

The sign-off command was not run in full on this database, and the
remaining project scripts (idle power, SLVT share, utilization, scan
shift, four-state reset) were not run on it.

5. Second trial (t6-eco-2)
==========================

A second ECO on t6 took the fixes that the diagnosis above calls for. The
clock session expected each partition 6 ps later than its own timing gave,
aimed the groups 8 ps after the partitions, and the repair session barred
the flow's dont-use cells, put a repeater halfway along each net with a
load over 300 ps of slew (55 nets, most of them ``seed`` nets to the
partitions' north pins and ``net14847``), repaired hold only while setup
kept its 10 ps margin, and lowered the partitions' early cell derate to
0.87 for the repair alone, which brought the view's arc for
``acc_data[14]`` from 171.2 ps to 156.8 ps against flat timing's 157.9 ps
(the top's own timing then read that path's hold at -5.7 ps where flat
timing reads -4.6 ps). The clock session expected the partitions at 575.8
to 577.7 ps and the groups at 575.7 to 588.7 ps, and the repair put in
1,175 hold buffers, none of them HB4xp67. The detailed router of the shift
session then stopped:

.. code-block:: text

   [INFO RSZ-0032] Inserted 1175 hold buffers.
   [INFO RSZ-0032] Inserted 66 hold buffers.          (shift session)
   [INFO FLW-0928] 4933 nets to route after the ECO
   [ERROR DRT-1231] Pin u_acquire.u_accumulate_p3.in_data\[83\]$_DFF_P_/SE does not have access point

The error came in the router's third pass (its 2nd optimization
iteration), after pin access had found access points for every pin at its
start.

A third trial (t6-eco-3) took the same changes without the lowered derate,
from the second trial's clock session, whose inputs had not changed. Its
repair put in 803 hold buffers, and the shift session's router stopped
with the same error on the same pin in the same pass. The derate is
therefore not the cause. What remains is one of the dont-use list (hold
buffers of BUFx2 and larger in place of HB4xp67), the 55 repeaters, or the
clock session's different edits, and each must be tried alone. The
register sits in the first row above port 3's outline (y = 79.38 um against
the partition's 79.11 um), and in the third trial's repaired database a new
hold buffer (BUFx2, ``hold22382``) stands directly above it, where t6-eco
had none. The flow of record stays that of t6-eco, and these changes are
not part of it.

