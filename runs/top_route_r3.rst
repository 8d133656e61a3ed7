..
   ===========================================================================
   top_route_r3.rst : top routed to GDS on the wider outline
   ===========================================================================

=====================================================
Run record: the top routed to GDS, and its first tree
=====================================================

1. Cause
========

Global routing of the top on the 385.92 by 128.52 um outline kept 745 to
3,418 tracks of horizontal overflow in the north band (runs t2-grt-7 and
t2-grt-8, ``top_route_r2.rst``). The band was 49 um tall and its cells sat
at 55 to 65% density in every 20 by 10 um bin from x = 60 to 320 um. The
congestion report named the banks' read data and the adders' sums on their
way from the bank groups to the scan lanes:

.. code-block:: text

   violation type: Horizontal congestion
     srcs: net:ld_word\[117\] net:u_acquire.u_accumulate_p0.g_pair\[0\].u_bank.read_data\[27\] ...
     comment: capacity:6 usage:10 overflow:4

The top holds 53,453 cells at synthesis, three times the 18,000 that the
band was sized for, and the 3:1 outline fixes the band's height once the
row of partitions fixes its width.

2. Fix
======

The channels between the partitions and at the two edges were widened to
11.916 um, just under the 12 um limit. The 3:1 outline then grows to
415.53 by 138.51 um and the band to 59 um, and the placement density was
lowered from 0.62 to 0.50 so that the cells use the added area
(``flow/foe_top/config.mk``, commit 4d1d15f, Specification Section 7.7).

3. Run t3 (flow of 4d1d15f, 8 threads on CPUs 0-7)
==================================================

The run went from synthesis to GDS in 2 h 22 min. Global routing ended
without overflow after 13 extra iterations:

.. code-block:: text

   Layer    Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   M2         754339   243334      32.26%        0 /  0 /  0
   M4         776168   206701      26.63%        0 /  0 /  0
   M6         508849   116870      22.97%        0 /  0 /  0
   Total     4329893   857003      19.79%        0 /  0 /  0

The detailed router reached 0 violations in its fifth iteration
(18,628, 2,372, 1,298, 22, 0), and check_antennas found no violation.

The table gives each stage's time.

==========================  =========
Stage                       Time
==========================  =========
Synthesis                   3:00
Floorplan, macros, grid     2:05
Global placement            16:43
Resizing and legalization   1:39
Clock tree and repair       14:48
Global route and repair     37:04
Detailed route              57:20
Fill, final report, GDS     6:24
==========================  =========

4. Timing
=========

After the tree's repair the flow read -7.1 ps setup and -14.7 ps hold
with placement parasitics. On global routes the setup WNS fell to
-153.9 ps before repair and -52.6 ps after it, on 2,787 endpoints, and hold
repair stopped at -31.9 ps (RSZ-0064). The clock leaves were measured on
the tree of this run with both parasitic estimates (``clock.tcl``'s own
arrival, SS):

===========================  ===================  ===================
Group                        placement, M5 wires  global routes
===========================  ===================  ===================
Top registers, mean          575.9                607.2 (578 to 673)
Partition clock pins         440.8 to 442.5       452.4 to 460.8
===========================  ===================  ===================

The tree had been balanced with every clock wire on M5. Routed on M2 to M7
the top's trees came 25 to 35 ps later and the partitions' pins 12 to
19 ps later, so the root delay overshot and the groups moved apart.

On the final SPEF, the project's flat timing (``make flat-timing``) gave:

.. code-block:: text

   FLAT slow setup_wns_ps -75.9 tns_ps -5143.9 failing 245 hold_wns_ps -4.5 tns_ps -8.3 failing 2 parasitics spef
   FLAT fast setup_wns_ps 98.2 tns_ps 0.0 failing 0 hold_wns_ps -33.8 tns_ps -9685.2 failing 1291 parasitics spef

The worst setup paths start at a bank of port 2 and end at its adders'
sum registers: the bank's clock arrives at 693 ps, 149 ps after the
register that captures. The clock report (``make clock-report``) read:

.. code-block:: text

   CLOCK slow  insertion_ps                  655.1  latest leaf, limit 595 at slow
   CLOCK slow  mean_ps                       594.7  aim about 560 at slow
   CLOCK slow  skew_block_ps                  88.5  limit 100
   CLOCK slow  skew_u_port0_ps                17.5  limit 80, 2774 leaves, mean 595.7
   CLOCK slow  gate_spread_ps                 47.5  limit 40
   CLOCK slow  macro_lead_ps                 -17.4  register mean less macro mean, aim about 40
   CLOCK fast  insertion_ps                  410.1  latest leaf, limit 595 at slow
   CLOCK fast  skew_block_ps                  80.0  limit 100
   CLOCK fast  gate_spread_ps                 27.7  limit 40

Three causes were read from the tree. The builder clocks the banks from a
tree of their own whose leaf nets each span two bank groups. It balanced
the gated trees by delay buffers ahead of the regional gates, so the gate
outputs spread by 47.5 ps. In shift both trees hang from ``scan_clk``, and
the MAC tree is about 200 ps shorter below its multiplexer than the core
tree, which failed hold from the core side of the crossing FIFOs to the MAC
side by up to 242 ps in shift at sign-off.

5. Sign-off and the project's scripts
=====================================

The top's first whole sign-off run (``signoff run signoff/foe_top.toml``)
found 12,631 crossings with no entry. The crossings are now listed
(commit 29ab1dd) and the check passes alone, 7 of 7 items. The other
misses of that run are in ``signoff/pending`` and the README. The
project's scripts gave, on the final netlists of both levels:

=====================================  ==========================================
Script                                 Result
=====================================  ==========================================
``make scan-shift``                    partition 8 of 8 chains, top 40 of 40
                                       (20,071 flops), pass
``make idle-power``                    5.25% of full load (302.7 mW against
                                       15.9 mW, TT, extracted), pass
``make slvt-share``                    16.17% of 169,712 cells, pass
``make utilization``                   top 31.1% of its free core against 52%,
                                       partition 61.5% against 58%, fail;
                                       channels 11.916 um, pass
=====================================  ==========================================

6. Next tree (t3-grt-3)
=======================

``flow/foe_top/clock.tcl`` now removes the banks' own tree and gives each
bank group one buffer in its accumulate column, fed from a buffer beside
the accumulate gate and delayed to 40 ps before the register mean. The five
gates share one clock net, the builder's delay buffers ahead of them are
removed, and each gate drives one buffer of the same size. The partitions,
banks and enable registers are measured again on global routes, the root
delay is set there with the latest leaf held under 575 ps, and the MAC
multiplexer's scan input is delayed until the two trees meet in shift.
Section 7 gives what that run reached.

7. Timing repair on the routed database (t3-eco-1)
==================================================

``make top-eco`` was run once on the routed database of t3-route-1
(``flow/foe_top/eco.tcl`` of c757e75, 8 threads on CPUs 0-7). With the
extracted parasitics and the flow SDC at both corners it read:

.. code-block:: text

   worst slack max -59.88
   worst slack min -69.37
   tns max -96786.47
   [INFO RSZ-0094] Found 2308 endpoints with setup violations.
   [INFO RSZ-0051] Resized 2590 instances: 1960 up, 0 up match, 0 down, 630 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 2670 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 16 hold buffers.
   [INFO FLW-0921] 2161 nets on new, resized or moved cells to route again

repair_design found no slew to mend, although sign-off counts 72 pins over
320 ps at SS. The incremental global route then stopped twice with
GRT-0116 (congestion), first without the routing stage's layer settings and
then with them. Allowed to go on with congestion, the detailed router
reported 877,890 violations at 30% of its first pass and was stopped after
18 minutes. Its markers were not read before this state was landed, so the
cause is still open. No ECO database or GDS was written. The stage
stays in the flow as written, and its next trial starts from the flow's own
recipe for a routed database: parasitics from sign-off's SPEF per corner,
guides kept, and only the touched nets' wires destroyed.

8. The reworked tree at global route (t3-grt-3)
===============================================

Run t3-grt-3 repeated the clock tree and global routing of t3 from the same
placement with the reworked ``flow/foe_top/clock.tcl`` (7 threads on CPUs
8-14). The tree step printed:

.. code-block:: text

   [INFO FLW-0943] 16 bank clock pins on 4 group buffers, 4 bank tree buffers removed
   [INFO FLW-0945] five gates on net clknet_1_1__leaf_root_clk_core, 11 delay buffers removed
   clock: top register mean 477.2 ps on global routes
   clock: u_port0 leaves at 472.7 ps on global routes after 1 delay buffers
   clock: u_port3 leaves at 494.2 ps on global routes after 2 delay buffers
   clock: banks of port 0 at 439.0 ps on global routes after 2 delay buffers
   clock: banks of port 1 at 450.3 ps on global routes after 2 delay buffers
   clock: register mean 551.3 ps, latest leaf 585.2 ps, on global routes after 3 root delay buffers
   clock: in shift, core registers at 513.0 ps and MAC registers at 518.7 ps after 11 delay buffers

The table compares the two runs at global route, with the flow's own
repair and global-route parasitics at SS.

==============================  ==============  ==============
Figure                          t3-grt-1        t3-grt-3
==============================  ==============  ==============
Setup WNS before repair (ps)    -153.9          -117.6
Setup TNS before repair (ps)    -115,414        -39,915
Failing endpoints               3,714           2,474
Setup WNS after repair (ps)     -52.6           -6.5
Setup TNS after repair (ps)     -58,278         -112
Hold WNS after repair (ps)      -31.9           -6.8
Hold buffers at global route    16              57
Overflow                        0               0
Tree and repair stage           14:48           50:13
Global route and repair         37:04           38:22
==============================  ==============  ==============

The tree step took 35 minutes longer, most of it in hold repair of the scan
inputs after the gates were moved, and 5 minutes in its own global route.
The BUFx4 delay step of about 20 ps still leaves a partition up to 17 ps
after the top's mean and a bank group 13 ps later than its aim. The
reworked tree has not been routed in detail or signed off in this state.

9. The reworked tree routed (t3-route-3)
========================================

The same run was taken on through detailed routing and GDS (14 threads on
CPUs 0-13, so its detailed route does not repeat exactly at the flow's
default of 8). The router reached 0 violations in its eighth iteration
(18,678, 2,085, then 15, 2, 2, 0) in 42:48, with no antenna violation. The
top's sign-off was not run on it. The project's clock report and flat
timing on its final netlist and SPEF gave:

.. code-block:: text

   CLOCK slow  insertion_ps                  582.9  latest leaf, limit 595 at slow
   CLOCK slow  mean_ps                       543.0  aim about 560 at slow
   CLOCK slow  skew_block_ps                  83.2  limit 100
   CLOCK slow  gate_spread_ps                  0.8  limit 40
   CLOCK slow  macro_lead_ps                  34.3  register mean less macro mean, aim about 40
   CLOCK slow PASS
   CLOCK fast  skew_block_ps                  69.8  limit 100
   CLOCK fast PASS
   FLAT slow setup_wns_ps -22.6 tns_ps -21431.7 failing 2110 hold_wns_ps 0.9 tns_ps 0.0 failing 0 parasitics spef
   FLAT fast setup_wns_ps 100.7 tns_ps 0.0 failing 0 hold_wns_ps -21.0 tns_ps -13236.3 failing 1694 parasitics spef

Every clock target is met at both corners, and the bank setup paths of
t3-route-1 are gone. The root delay stopped at three buffers with the
latest leaf at its cap, so the mean is 17 ps under the 560 ps aim, and the
tap paths into the partitions, whose budget grows with our mean, now fail
setup by up to 21.8 ps at SS. The next pass narrows the top's own leaf
spread (40 ps from mean to latest) so that the mean can reach 560 ps, and
adds hold margin on the tap paths at FF.
