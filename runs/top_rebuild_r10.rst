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

3. The top on the final views (t7)
==================================

Run t7 is the top's flow of record on the rebuilt partition's final views,
on 8 threads pinned to 7 CPUs while the partition's sign-off and the trial
above took the others. It took 1 h 43 min to a routed database: synthesis
3:01, floorplan 1:29, global placement 10:32, resizing and legalization
1:26, tree 22:39 and the two shift sessions about 4 minutes, global route
with its repair 18:05, detailed route 36:04.

.. code-block:: text

   clock: register mean 589.8 ps, latest leaf 609.1 ps, on global routes
   [INFO FLW-0950] 498 leaf delay buffers
   shift session: worst slack min -67.40, 123 hold buffers, worst slack min 9.72
   Total          6323448        842416           13.32%             0 /  0 /  0
   repair on global routes: setup +4.8 ps, hold +2.4 ps (u_accumulate_p2.in_data[20])
   [INFO DRT-0199]   Number of violations = 0.

4. Its ECO stage (t7-eco)
=========================

The ECO stage ran on the routed t7 with the final views. Its clock session
found the partitions at 558.7 to 562.4 ps once routed, about 20 ps before
the aim of the tree stage on global routes, added 363 delay buffers,
removed 28 and sized 581, and expected the partitions at 575.7 to
578.6 ps, the banks at 542.1 to 543.0 ps and the flops' mean at 578.8 ps.
Its repair left setup at +11.4 ps and hold at +5.0 ps with 4 hold
buffers, and the shift session put in 27.

The shift session's router then stopped with the pin-access error that
stopped the two trials on t6:

.. code-block:: text

   [INFO FLW-0928] 4419 nets to route after the ECO
   [INFO DRT-0199]   Number of violations = 302.
   [ERROR DRT-1231] Pin u_acquire.u_refine.u_power.partial\[159\]$_DFF_P_/D does not have access point

The flop's own nets had not been touched. The ECO's detailed route now
reads the router's message, removes the wires of every net of the named
pin's cell and routes again (``flow/common/eco_route.tcl``, commit
d6ea18a). The sessions from the shift session on were run again from the
repaired database with that script, and the second attempt routed:

.. code-block:: text

   [WARNING FLW-0977] route attempt 1 stopped at u_acquire.u_refine.u_power.partial\[159\]$_DFF_P_/D, wires of its 3 nets removed

The threshold swaps followed, and the final session
(``flow/foe_top/eco_final.tcl``) then read the swapped database:

.. code-block:: text

   worst slack max -16.79   worst slack min -17.79        (session start)
   final: u_port0 register mean 577.0 ps before, 577.0 ps after, aim 583.0 ps
   final: u_port3 register mean 579.5 ps before, 579.5 ps after, aim 583.0 ps
   [INFO FLW-0981] 0 threshold swaps on the partitions' clock chains
   [INFO FLW-0982] 1 hold buffers on setup paths resized, 0 of them removed
   [INFO FLW-0992] 0 buffer size steps for slew
   [INFO FLW-0983] 384 register clock pins behind the partitions' outputs
   worst slack min -27.45   tns min -2054.72              (gaps as uncertainty)
   [INFO RSZ-0046] Found 555 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3 hold buffers.
   worst slack max -4.07    worst slack min -0.76
   [INFO FLW-0984] 795 nets to route after the last fixes
   [INFO DRT-0199]   Number of violations = 0.

The session's repair found 555 endpoints under the raised hold uncertainty
but put in 3 buffers, because every other delay would have cost setup that
the raised setup uncertainty at the partitions' pins no longer left. The
sessions from the shift session to the GDS took 1 h 19 min, the two route
attempts of the shift session 46 minutes of it.

5. Results
==========

Sign-off's layout and timing items ran on t7-eco with p13 (``signoff run
--only slack,electrical,clocks,routing,antenna,placement,macros,grid,levels``),
and the project's flat timing, clock report and floorplan check ran on it.
The whole sign-off was not run.

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  grid         7 of 7 items passed
   PASS  macros       11 of 11 items passed
   PASS  routing      6 of 6 items passed
   PASS  levels       1 of 1 items passed
   FAIL  clocks       12 of 13 items passed
     fail port_skew/func/SS/clk_core: 0.046451 ns (at most 0.0444), u_acquire.u_refine.u_power.partial[122]$_DFF_P_/CLK at 0.6348, mean 0.5883
   OPEN  slack        33 of 36 items passed
     fail setup/func/SS: -0.004028 ns, u_acquire.u_lane1.absolute_data[1]$_DFF_P_/QN to u_acquire.u_lane1.rank_magnitude[15]$_DFF_P_/D
     fail hold/func/FF: -0.00155 ns, u_acquire.u_lane1.absolute_data[23]$_DFF_P_/QN to u_acquire.u_lane1.absolute_data[24]$_DFF_P_/SI
   FLAT slow setup_wns_ps -4.0 failing 1 hold_wns_ps -0.8 failing 1
   FLAT fast setup_wns_ps 88.7 failing 0 hold_wns_ps -14.1 failing 4
   CLOCK FAIL insertion_ps_slow 651.4 595
   CLOCK slow  skew_block_ps 80.5, gate_spread_ps 0.8, macro_lead_ps 38.9
   CLOCK fast  skew_block_ps 49.2, gate_spread_ps 0.8, macro_lead_ps 22.3, macro_lead_needed_ps 12.8

The table compares t7-eco with t6-eco (both with p13).

===============================================  ==============  ==============
Figure                                           t6-eco          t7-eco
===============================================  ==============  ==============
Setup, top's own timing, SS                      -17.8 ps        -4.0 ps
Hold, top's own timing, worst mode and corner    +3.8 ps         -1.6 ps (FF)
Slew over Liberty's limit                        4 pins          none
Flat setup at SS, worst tap bit                  +3.5 ps         +4.5 ps
Flat hold at FF                                  -4.6 ps (54)    -14.1 ps (4)
Latest leaf at SS                                595.6 ps        651.4 ps
Skew across the block, SS and FF                 23.6, 35.6 ps   80.5, 49.2 ps
Banks' lead at SS and FF                         32.9, 28.2 ps   38.9, 22.3 ps
Utilization placed, routed                       51.8%, -        51.8%, 53.1%
===============================================  ==============  ==============

6. What is open
===============

- 903 leaves at SS lie over 600 ps, up to 651.4 ps, in the groups of
  ``u_accumulate_p3``, ``u_accumulate_p0``, ``u_refine`` and both scan
  lanes. ``u_accumulate_p3.in_data[0]`` is clocked through four delay
  buffers that the ECO's clock session put in front of its leaf buffer
  (``eco_clock_3820783`` to ``eco_clock_32221067``, about 110 ps), where
  that session expected every group at 585.2 ps or less. The four buffers
  stand within 1.2 um of the leaf buffer, so their wires are short. A
  session on the routed base and one on t7-eco, each with its own
  extraction, read the latest arrival (SS, derated) at the same pins:

  .. code-block:: text

     pin                                   t7 routed   t7-eco
     clkbuf_5_21_0_gclk_acc_regs/Y         536.9 ps    537.3 ps
     clkbuf_leaf_147_gclk_acc_regs/A       546.7 ps    664.9 ps
     clkbuf_leaf_147_gclk_acc_regs/Y       586.2 ps    697.9 ps

  The tree above the chain did not move, and the group was already at its
  aim before the ECO, so the clock session put in a chain for a group that
  needed none. Why it judged these groups early has not been found.
- Sign-off's port skew at SS reads 46.5 ps against 44.4 ps, at two port
  registers of ``u_refine`` behind the same late chains.
- Setup misses by 4.0 ps at one scan lane register, and hold at FF by
  1.55 ps at one scan path of the same lane.
- Flat hold at FF misses on the accumulate bus of port 0
  (``in_index[1]`` -14.1 ps, ``in_valid`` -0.2 ps) and one tap bit
  (-0.01 ps). The final session's repair stopped on setup there.
- Sign-off's routing, LVS, DRC, IR and function items, the idle power, the
  SLVT share and the scan shift of the top were not run on t7-eco.
- The routing tail of the final session repeats that of the shift
  session (the repository's duplicate scan lists it); it was left so,
  since neither session could be run again before the stop.
