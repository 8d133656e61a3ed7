..
   ===========================================================================
   top_route_r5.rst : clock balance on routed arrivals, bank straps, sign-off
   ===========================================================================

=======================================================================
Run record: clock balance on routed arrivals, bank straps and sign-off
=======================================================================

1. Why the balance of t4-eco-2 missed
=====================================

The ECO of t4-eco-2 aimed the top's leaf groups at 570 ps and the
partitions at 560 ps, and timed every group again after each round of
delay buffers. Routed, the latest leaf came at 596.6 ps and nine paths in
the north band failed setup by up to 15.7 ps, on skews the repair had not
seen. The groups were timed three ways on the same buffers, each with the
flow's STA at SS (scripts not kept): the clock session's own view at its
end, t4's routed database with its extracted SPEF, and t4-eco-2's routed
database with its own.

===================  ======  =====================  =====================
Delay buffers        Groups  Routed less session    Routed less t4
in front of group            (ps, mean and range)   (ps, mean and range)
===================  ======  =====================  =====================
0                    17      -3.5 (-8.0 to 2.7)     -8.3 (-13.0 to 0.1)
1                    67      4.0 (0.6 to 14.9)      18.1 (10.7 to 24.7)
2                    288     6.3 (-1.2 to 19.6)     40.4 (29.5 to 54.0)
3                    3       3.0 (1.8 to 4.4)       73.9 (73.1 to 75.1)
===================  ======  =====================  =====================

Two effects show. A delay buffer put in front of a leaf buffer takes that
pin off an upstream net that keeps its extracted parasitics, and arrivals
behind it, timed in the same session, came up to 20 ps earlier than routed.
The rounds that followed added buffers on those figures. And the BUFx4
delay buffer loads its upstream net with 0.53 fF where the BUFx24 leaf
buffer had 2.27 fF, so every group whose siblings were delayed came earlier:
the groups left without buffers moved 8.3 ps earlier on average, and the
two-buffer groups spread over 24 ps, the least delayed ones on the upstream
buffers that drive 13 to 16 leaf buffers.

The fix in ``flow/foe_top/eco_clock.tcl`` (9ecab71):

- every target (leaf group, partition pin, bank group) is judged by its
  arrival before the ECO plus the delay of its own chain, from the chain's
  first input to the target, which the short new nets give well;
- the first buffer of a chain is a BUFx12f, whose input load equals the
  BUFx24 leaf buffer's;
- the last buffer of each chain is sized among BUFx2 to BUFx12f to bring its
  target nearest its aim, all chains in one timing update per size;
- the top's groups aim 22 ps after the partitions (was 10), since the
  spread that limited the latest leaf is now smaller.

Two more changes go into the clock session. A leaf net with a clock pin
over 55 ps at SS is split by position into two halves, each behind a
BUFx12f at its centre. The one net that failed sign-off's 60 ps clock pin
slew at TT in t4 drove 17 flops along 37 um from one BUFx24, at 77.4 ps at
TT and 80.9 ps at SS, so its edge is set by the wire and not by the
driver. The next worst clock pin stood at 51.6 ps at SS. In shift both
sides of each crossing run on ``scan_clk``, and the first stages of the
crossing FIFOs' and the flush's synchronizers missed hold at FF by up to
49.5 ps in t4-eco-2, so each of the 21 first stages gets six delay
buffers, as the reset inputs already had. In function mode those paths are
bounded by a maximum delay of 888 ps and keep the time.

The repair session keeps 10 ps of margin for setup and hold (was 0 and
5 ps).

2. Bank straps (74b7529)
========================

The VSS drop of 1.64% sat at the banks of port 0 in every run since t3. The
core grid's M5 straps, at a 5.4 um pitch, cross each 8.36 um bank twice,
one of them at the west edge, and the bank's current reaches them
along its M4 rails. The grid of the routed t4 database was built again in
a copy, with three M5 strap pairs at a 2.7 um pitch over every bank
(``flow/foe_top/pdn_banks.tcl``), and sign-off's IR check was run on it
alone (``--only ir``, from a copy of the checkout, CPUs 8 to 11, 10 min):

.. code-block:: text

   VSS  Worstcase IR drop: 7.03e-03 V   Percentage drop  : 1.00 %
   VDD  Worstcase IR drop: 6.90e-03 V   Percentage drop  : 0.99 %

pdngen replaced the core's straps over each bank with the bank grid's own.
The signal wires of that copy were not routed again, so the copy served
the IR check only. The floorplan of the top was built before these
straps, so the ECO's repair session now builds the grid again with them,
before it routes globally.

3. Run t4-eco-3
===============

The clock session ran with ``make top-eco`` at 9ecab71 (8 threads on CPUs
0 to 7, 8 min). The first repair session was stopped in its detailed route
to take the bank straps, and the repair session and the final stage were
run again by hand at 74b7529 with the commands of ``flow/foe_top/eco.mk``
(1 h 6 min, of which the router took 52:54, and 5 min for the report and
the GDS). The stamp of the stage was written afterwards, on the inputs of
74b7529, so ``make top-eco`` holds this database.

.. code-block:: text

   eco: leaf net clknet_leaf_16_gclk_acc_regs split in two, 17 loads
   eco: leaf net clknet_leaf_99_root_clk_core_regs split in two, 14 loads
   eco: partition aim 560.0 ps, top aim 582.0 ps, partitions at 545.7 519.9 522.9 540.6 ps, top register mean 542.9 ps
   eco: round 0, 621 delay buffers, leaf groups expected from 564.6 to 590.8 ps, flop mean 578.1 ps
   eco: round 1, 47 delay buffers, leaf groups expected from 570.1 to 594.3 ps, flop mean 581.1 ps
   [INFO FLW-0927] 281 chains sized at their last buffer
   eco: sized, leaf groups expected from 570.1 to 586.2 ps, flop mean 578.9 ps
   [INFO FLW-0926] 126 delay buffers in front of crossing synchronizers
   [INFO RSZ-0051] Resized 566 instances: 130 up, 0 up match, 0 down, 436 VT
   [INFO RSZ-0032] Inserted 14 hold buffers.
   [INFO DRT-0199]   Number of violations = 18573.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

The router reached 0 violations in its fifth iteration (18,573, 2,217,
1,212, 14, 0). The project's clock report on the final netlist and SPEF:

.. code-block:: text

   CLOCK slow  insertion_ps                  587.9  latest leaf, limit 595 at slow
   CLOCK slow  mean_ps                       565.2  aim about 560 at slow
   CLOCK slow  skew_block_ps                  40.5  limit 100
   CLOCK slow  skew_u_port0_ps                17.5  limit 80, 2774 leaves, mean 561.7
   CLOCK slow  skew_u_port3_ps                17.5  limit 80, 2774 leaves, mean 555.5
   CLOCK slow  gate_spread_ps                  1.0  limit 40
   CLOCK slow  macro_lead_ps                  24.1  register mean less macro mean, aim about 40
   CLOCK fast  insertion_ps                  365.6  latest leaf, limit 595 at slow
   CLOCK fast  skew_block_ps                  42.0  limit 100

The partitions came at 555.5 to 564.1 ps, within 4.5 ps of the session's
figures (559.5 to 565.2 ps), and the top's own registers at a mean of
572.9 ps against the 578.9 ps expected, so the top leads the partitions by
9 to 17 ps. The latest leaf passed from 596.6 to 587.9 ps and the block
skew from 58.2 to 40.5 ps.

4. Sign-off of t4-eco-3 (t4-eco-3-signoff)
==========================================

The partition's whole sign-off was run again first, from the checkout at
8ed7332 (3 jobs on CPUs 12 to 14, 35 min): SIGNOFF PASS with 27 checks, setup
+2.6 ps and hold +0.3 ps, as in its run at 9f3443e. The top's whole
sign-off then ran on t4-eco-3 from the checkout at 74b7529 (8 jobs on
CPUs 0 to 7, 1 h 15 min), with the rows for IR drop, clocks and the latest leaf taken
out of ``signoff/pending`` beforehand, since the bank straps and the slew
split were expected to close them. It gave:

.. code-block:: text

   OPEN  electrical   11 of 13 items passed
     fail slew/func/SS: 3 pins over; worst _50989_/Y 0.3307 ns (at most 0.32)
   OPEN  slack        29 of 36 items passed
     fail setup/func/SS: -0.041962 ns, u_acquire.u_lane0.absolute_data[109]$_DFF_P_/QN to
          u_acquire.u_lane0.rank_magnitude[29]$_DFF_P_/D; 45 of 21214 endpoints miss, by 0.287 ns in all
     fail hold/func/SS: -0.012303 ns, time_sync to u_timer.sync_q$_SDFF_PP0_/D; 1 of 21191 endpoints miss
     fail hold/func/FF: -0.001217 ns, scan_in[38] to u_acquire.u_refine.u_power.partial[190]$_DFF_P_/SI; 4 of 21191 endpoints miss
     fail hold/shift/FF: -0.029122 ns, u_rx_fifo.memory_q[0][48]$_DFFE_PP_/QN to u_parser.out_tag_q[0]$_DFFE_PP_/D; 66 of 21214 endpoints miss
   PASS  ir           2 of 2 items passed
   FAIL  lvs          6 of 7 items passed
     fail gds/wires: 13 wires, vias or pins of the database are missing from the GDS: on M2 at 142.494 79.767 um, ...
   FAIL  routing      5 of 22 items passed
     fail rules/Corner_Spacing/M3: 4814 in .../routing/violations.txt ...
   FAIL  drc          2 of 8 items passed
     fail rule/V1.M2.EN.2: 27594 of 'enclosure of V1 by M2 on one side : 5nm' ...
   SIGNOFF FAIL foe_top (not signed off): 24 passed; failed: routing, drc, lvs; open: slack, electrical, record

The table compares the failing classes with the sign-off of t4 and the
partial one of t4-eco-2.

=================================  ===============  ===============  ===============
Item                               t4               t4-eco-2         t4-eco-3
=================================  ===============  ===============  ===============
Setup, func, SS (ps)               -43.4 (1,755)    -15.7 (9)        -42.0 (45)
Hold, func, SS (ps)                -1.1 (1)         -1.7 (1)         -12.3 (1)
Hold, func, FF (ps)                -7.8 (132)       -11.3 (55)       -1.2 (4)
Hold, shift, SS (ps)               -87.2 (28)       -22.0 (16)       -10.8 (1)
Hold, shift, FF (ps)               -49.2 (161)      -49.5 (111)      -29.1 (66)
Clock pin slew at TT               78.9 ps (11)     not run          pass
Slew pins over 320 ps at SS        2                4                3
VSS drop                           1.635%           1.636%           pass
Routing, DRC, LVS                  pass             not run          fail
=================================  ===============  ===============  ===============

Counts of failing endpoints are in brackets. The clocks, IR drop, power,
equivalence, crossings, bench and mutants checks passed. The tap bits have
left the hold misses at FF: the top's registers now lead the partitions by
9 to 17 ps, which the reasoning of ``top_route_r4.rst`` Section 1 asked
for. The crossing synchronizers have left the shift misses, and what is
left in shift at FF are the receive FIFO's memory words read by the parser
in the other domain, which in function mode are held by the Gray pointer
protocol and bounded by a maximum delay. The setup misses are 45 paths
inside the two scan lanes, whose launch and capture groups part right after
the first buffer below the accumulate gate, so the derates take about
25 ps on some 250 ps of unshared clock on each side. The repair session
timed them on the parasitics read before routing and left them at its
10 ps margin, and routed they failed. The routing, DRC and LVS failures are those of
Section 5.

The project's own checks on t4-eco-3: the clock report passed at both
corners; flat timing failed with SS setup -42.0 ps (1,040 endpoints: the
scan lanes, the tap registers inside ports 0 to 2 by up to 13.5 ps and the
reset path into port 3's accumulate registers by 31.8 ps), SS hold
-18.8 ps (8) and FF hold -17.5 ps (1,140 tap registers inside the
partitions); idle power 5.65% (306.1 mW full, 17.3 mW idle); SLVT 16.19%
of 169,985 cells; utilization 61.5% (partition) and 31.6% (top) against
58% and 52%, channels 11.916 um and the port buffer strip passed; scan
shift 8 of 8 and 40 of 40 chains; four-state reset check passed.

5. Patches lost by the extraction (3542d54)
===========================================

Sign-off's routing check found 33,793 rule violations, 23,953 of them M2
minimum area, on a database whose router had ended at 0, and its DRC deck
found 27,594 V1 enclosures by M2. The routed database of t4-eco-3 held no
patch rectangle in its wires, where t4's held 102,328. A session of its
own read t4's routed database, counted the patches, extracted and counted
again:

.. code-block:: text

   before extraction rects 102328
   after extraction rects 0

``extract_parasitics`` rewrites the routed wires without their patches,
and ``flow/foe_top/eco.tcl`` wrote its database after extracting. The
flow's own extraction runs in the report step, which writes no database,
so the base variant never lost them. The 13 M2 stubs that LVS found
missing from the GDS are 3 nm segments with no end extension in the ECO's
wires, which the GDS step drops. t4's DEF has none, and the run of
Section 6 shows whether they came with the rewrite. t4-eco-2 had the same fault, which its partial sign-off did not
look for. The ECO now writes its database before it extracts.

6. Run t4-eco-4 (3542d54)
=========================

The repair session and the final stage were run again at 3542d54 from the
same clock session (8 threads on CPUs 8 to 14, beside the sign-off of
t4-eco-3 and a CI run, 1 h 32 min, in a variant folder of its own that then
replaced the variant ``eco``; the stage's stamp was written afterwards on
the inputs of 3542d54). The router repeated t4-eco-3's five iterations to
0 violations, and the flow's timing at the end is the same (setup
-41.96 ps, hold -19.29 ps against the flow SDC). The database now holds the
patches, and the DEF no short stub:

.. code-block:: text

   6_final.odb nets 66583 rects 103771
   short ext0 stubs 0

Timing, clocks, IR drop and the project's checks of Section 4 stand for
this database, whose wires only gained their patches. Sign-off's routing
and LVS checks were run on it alone (``--only routing,lvs`` at 2afd98b,
14 jobs, 10 min), and both passed but for the pending rows that t4-eco-3
had left, which were then taken out:

.. code-block:: text

   FAIL  lvs          7 of 8 items passed, 458 s
           fail pending/*: nothing fails under the pending row foe_top:lvs: remove the row
   FAIL  routing      6 of 7 items passed, 606 s
           fail pending/*: nothing fails under the pending row foe_top:routing: remove the row

The DRC deck and the other groups have not been run on t4-eco-4.

7. Surviving mutants
====================

The bench still leaves mutants 28, 103 and 107. A side-by-side
simulation of sign-off's mutated netlist with and without each mutant
(not kept in the project) drove core resets at random phases of bursts,
each followed by a burst of port 2 at the earliest start in slot 0, MAC
resets under a busy receive stream with the MAC presenting words for 0 to
5 cycles after ``rst_mac_n`` falls, and both together, with 3 seeds each.
Every port event matched for all three, and the same comparison flagged
each of 8 mutants that the bench catches. Mutant 28 keeps the regional
gates forced on, which shows in clock activity and idle power only.
Mutant 103 writes a word accepted in the first cycle of a MAC reset, which
the flush that the reset starts removes before the minimum reset ends.
Mutant 107 adds one read-add-write of zero data after a core reset, which
writes back an unchanged word. Sign-off's mutated build carries no
assertion, so an internal check would not count. Two weaknesses follow:
nothing but the idle power script sees the gates close between bursts,
and the interface does not say how soon ``rst_mac_n`` takes effect on the
receive stream.

8. Next
=======

- Judge t4-eco-4 with the whole sign-off, and take the DRC row out of
  ``signoff/pending`` if it passes.
- Move the repair after the route: the repair session times the clock on
  parasitics that no longer fit the rewired clock nets, and the 45 scan
  lane paths failed by up to 42 ps once routed. Repairing on the extracted
  routed database and routing the changed nets again would judge them on
  the wires they have.
- The tap's window between setup at SS inside the partitions and hold at
  FF (flat timing) is still spent by the derates on unshared clock paths.
- Take the bank straps into ``flow/foe_top/pdn.tcl`` at the next run of the
  top's floorplan.
