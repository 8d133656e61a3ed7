..
   ===========================================================================
   top_eco_r11.rst : ECO clock chains and the last session's partition gaps
   ===========================================================================

=========================================================================
Run record: the ECO's clock chains and the last session (t8-eco, t9-eco)
=========================================================================

1. Why the clock session overshot (t7-eco)
==========================================

On t7-eco, 903 leaves read over 600 ps at SS, up to 651.4 ps, behind
delay chains of the ECO's clock session (``flow/foe_top/eco_clock.tcl``).
A session that ran the clock step's target search on the routed t7 base
and printed each target showed the cause. The group of
``clkbuf_leaf_147_gclk_acc_regs`` had no chain from the tree step, so its
chain start was its own leaf buffer's input:

.. code-block:: text

   diag: clkbuf_leaf_147_gclk_acc_regs/A start clkbuf_leaf_147_gclk_acc_regs/A chain 0
         before 509.4 expected 546.0 aim 583.0 count 24 buffers 2

The session judges a target by the arrival before the ECO at the start
of its chain plus the chain's delay as it then stands. The start was taken
once, before any buffer was added. A buffer that the session puts in front
of a target without a chain goes upstream of that start, so the expected
arrival did not move with it. Round 0 added the two buffers that the
group needed, and rounds 1 and 2 each added one more, since the group
still looked 37 ps early. The sizing steps that followed had no effect on
the figure either. The group got four buffers, about 118 ps, for 37 ps,
and the groups of ``u_accumulate_p0``, ``u_accumulate_p3``, ``u_refine``
and both scan lanes with it. The rounds' edit counts showed the same thing
(267, then 62 and 62).

The previous record stated that this group was already at its aim before
the ECO, from a latest arrival of 586.2 ps at the leaf buffer's output.
That figure is the derated late arrival, while the session and the clock
report use the latency midway between early and late arrival (544.6 ps
there). The group was 37 ps early, and the chain was too long, not
misplaced.

The session now walks each target's chain again whenever it times the
targets, so that a chain started by the session counts from its first
buffer (commit 1f4110e). Since that buffer takes the old net's place, the
arrival before the ECO at its input is that of the old pin.

2. The ECO again (t8-eco)
=========================

The ECO stage ran from the routed t7 base with the corrected clock
session (8 threads on CPUs 0 to 7, 1 h 17 min to the GDS). The rounds now
settle:

.. code-block:: text

   eco: before, leaf groups expected from 546.0 to 607.1 ps, flop mean 566.9 ps
   eco: round 0, 267 edits, leaf groups expected from 556.6 to 596.7 ps, flop mean 582.0 ps
   eco: round 1, 53 edits, leaf groups expected from 568.6 to 595.7 ps, flop mean 582.8 ps
   eco: round 2, 23 edits, leaf groups expected from 568.5 to 596.7 ps, flop mean 584.1 ps
   [INFO FLW-0923] 313 clock delay buffers added, 30 removed
   eco: sized at chain position 1, leaf groups expected from 568.5 to 585.2 ps, flop mean 582.3 ps
   [INFO FLW-0927] 548 leaf and chain buffers sized

The repair went from -8.94 ps setup and -7.32 ps hold to +8.77 ps and
+2.92 ps. The shift session's router finished its 3,678 nets with no
violation at the first attempt. The final session started at -24.0 ps
of setup, put in 108 hold buffers and routed 720 nets with no violation.

Flat timing, the clock report and sign-off's timing items (the whole
sign-off was stopped after them, see section 3) read:

.. code-block:: text

   FLAT slow setup_wns_ps -1.9 tns_ps -1.9 failing 1 hold_wns_ps 8.2 tns_ps 0.0 failing 0
   FLAT fast setup_wns_ps 89.3 tns_ps 0.0 failing 0 hold_wns_ps -1.3 tns_ps -10.0 failing 20
   CLOCK slow  insertion_ps                  595.6  latest leaf, limit 595 at slow
   CLOCK slow  mean_ps                       582.8  aim about 560 at slow
   CLOCK slow  skew_block_ps                  24.7  limit 100
   CLOCK slow  skew_u_port1_ps                15.7  limit 80, 2774 leaves, mean 586.1
   CLOCK fast  skew_u_port0_ps                13.4  limit 80, 2774 leaves, mean 355.4
   CLOCK fast  skew_u_port2_ps                13.4  limit 80, 2774 leaves, mean 352.1
   OPEN  slack        35 of 36 items passed
     fail setup/func/SS: -0.00191 ns, u_acquire.u_lane0.absolute_data[80]$_DFF_P_/QN to u_acquire.u_lane0.rank_magnitude[32]$_DFF_P_/D
   PASS  electrical   13 of 13 items passed

The latest leaf fell from 651.4 ps to 595.6 ps and the skew across the
block from 80.5 ps to 24.7 ps. Every hold of the top alone passed, in
both modes at every corner. Three misses were left:

- The lane path misses setup by 1.9 ps at SS, in the top alone and flat.
  Launch and capture leaves are 3.6 ps apart, and six RVT cells lie on
  the path. The swap session should have moved them, but its timer read
  -72 ps at its start and then -805 ps and -1349 ps after its own first
  swaps, which no later session confirmed, so it worked on figures that
  were not true. This has not been explained.
- Port 1's latest leaf reads 595.6 ps at SS, 0.6 ps over the limit.
  Flat timing reads the partitions' register means at 579.4, 586.1, 580.2
  and 581.8 ps, while the final session, from each clock pin and the
  partition's own mean, read 577.0, 578.2, 577.1 and 579.0 ps. The gap is
  7.9 ps at port 1 and 2.4 to 3.1 ps at the others, so the session's aim
  of 583 ps did not act on port 1.
- Flat hold at FF misses by up to 1.3 ps on 20 tap bits of ports 0 and
  1. At FF their clocks come latest (355.4 and 355.2 ps against 352.1 ps
  at port 2), and hold of a tap bit follows the partition's arrival
  against the top's mean, which the clock session had lowered to its aim.

3. The last session's partition gaps and setup swaps (t9-eco)
=============================================================

The final session (``flow/foe_top/eco_final.tcl``, commit a7fc4df) now
judges each partition with its own gap to flat timing (2.4, 7.9, 3.1 and
2.8 ps, read on t8-eco), keeps each partition's clock pin at FF within
1 ps of the earliest one, and undoes a swap that takes the tap's setup at
the partition's pins below the margin plus its 17 ps gap. A new step moves
the cell with the longest delay on the worst path of each endpoint below
the setup margin to its next faster flavour, and undoes a swap that takes
the hold through that cell below the hold margin. The session was run
again alone on the swapped database of t8-eco, with its report and GDS
(CPUs 0 to 7, 27 minutes), and the ECO stage's stamp was then written for
the new inputs, since the sessions before it had not changed.

.. code-block:: text

   final: u_port0 before, mean 579.4 ps at SS with its gap, clock pin 239.1 ps at FF, tap setup 21.9 ps
   final: u_port0 after, mean 576.6 ps at SS with its gap, clock pin 238.2 ps at FF, tap setup 19.4 ps
   final: u_port1 before, mean 586.1 ps at SS with its gap, clock pin 237.3 ps at FF, tap setup 24.1 ps
   final: u_port1 after, mean 582.5 ps at SS with its gap, clock pin 236.4 ps at FF, tap setup 20.7 ps
   final: u_port3 after, mean 578.7 ps at SS with its gap, clock pin 236.1 ps at FF, tap setup 20.6 ps
   [INFO FLW-0981] 3 threshold swaps on the partitions' clock chains
   [INFO FLW-0994] 1 threshold swaps for setup, 0 refused for hold
   worst slack max 7.73
   [INFO RSZ-0032] Inserted 111 hold buffers.
   [INFO FLW-0984] 747 nets to route after the last fixes
   [INFO DRT-0199]   Number of violations = 0.

Port 0 stopped at the tap guard, 2.9 ps short of the FF spread. One swap
mended the lane path. Flat timing and the clock report then read (``make
signoff`` at a7fc4df):

.. code-block:: text

   FLAT slow setup_wns_ps 2.1 tns_ps 0.0 failing 0 hold_wns_ps 6.8 tns_ps 0.0 failing 0 parasitics spef
   FLAT fast setup_wns_ps 91.0 tns_ps 0.0 failing 0 hold_wns_ps 0.5 tns_ps 0.0 failing 0 parasitics spef
   CLOCK FAIL insertion_ps_slow 595.1 595
   CLOCK slow  skew_u_port0_ps                15.7  limit 80, 2774 leaves, mean 576.6
   CLOCK slow  skew_u_port1_ps                15.7  limit 80, 2774 leaves, mean 582.5
   CLOCK slow  mean_ps                       581.4  aim about 560 at slow
   CLOCK slow  skew_block_ps                  24.8  limit 100
   CLOCK fast  macro_lead_ps                  21.0  register mean less macro mean, aim about 40
   CLOCK fast  macro_lead_needed_ps           11.9  lead at which that slack is 0

The partitions' flat means came within 0.1 ps of what the session
expected. Flat timing passes at both corners. The latest leaf is now one
of the top's own, ``u_acquire.u_accumulate_p1.sum_index[1]`` at 595.1 ps,
0.1 ps over the limit, at the far end of its leaf group.

A trial step in the final session that gave the leaf buffer of every
register clock pin over 594 ps its next faster flavour found three such
buffers (``clkbuf_leaf_13``, ``clkbuf_leaf_36`` and ``clkbuf_leaf_51`` of
``gclk_acc_regs``), all of them BUFx24 of the SLVT flavour already, and
changed nothing. It was stopped and not kept. A second trial (t10-eco, in a
variant folder of its own) moved instead the nearest buffer of the chain in
front of each of those leaf buffers one flavour faster (three swaps). The
session then put in 110 hold buffers instead of 111 and routed 751 nets
with no violation, and the clock report read:

.. code-block:: text

   CLOCK slow  insertion_ps                  595.1  latest leaf, limit 595 at slow
   u_acquire.u_lane1.capture_upper[56]$_DFFE_PP_/CLK 595.1 549.4 640.7 clk_core register
   u_acquire.u_refine.peak_word[59]$_DFFE_PP_/CLK 595.0 549.4 640.6 clk_core register

The group of ``u_accumulate_p1`` moved earlier, but leaves of the lane and
refine groups that had read 594.2 ps came up to 595.1 ps. The trial was not
kept, since the next step would take the tree's aim itself, which the
tap's hold at FF (+0.5 ps flat) leaves no room to lower.

4. Sign-off of t9-eco
=====================

``make signoff`` ran at a7fc4df on the stages already built (stamps of
every stage current). The partition's sign-off passed again with p13's
figures. The top's sign-off in it reported its slack item as failing only
because the pending row ``foe_top:slack`` no longer had anything under it:

.. code-block:: text

   FAIL  slack        36 of 37 items passed
     fail pending/*: nothing fails under the pending row foe_top:slack: remove the row

That run was stopped, the rows ``foe_top:slack`` and ``foe_top:record``
were removed, and the top's sign-off ran again alone with ``--record``
(``signoff run signoff/foe_top.toml -j 10 --record`` at fde4869, 43 min):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 212 s
   PASS  electrical   13 of 13 items passed, 208 s
   PASS  lvs          7 of 7 items passed, 684 s
   PASS  ir           2 of 2 items passed, 798 s
   PASS  drc          3 of 3 items passed, 1751 s
   PASS  clocks       13 of 13 items passed, 2573 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=116.23 period_ns=0.888 setup_slack_ns=0.007727 hold_slack_ns=0.003185 timed_endpoints=43034 exceptions=12 excepted_endpoints=294
   SIGNOFF PASS foe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup reads +7.7 ps at SS, +52.3 ps at TT and +87.2 ps at FF in function
mode, and hold +11.7 ps, +6.6 ps and +3.2 ps. In shift, hold reads +8.1 ps,
+7.4 ps and +3.2 ps. IR drop reads 1.14% on VDD and 1.24% on VSS at
116 mW.

The own checks of ``make signoff`` read:

.. code-block:: text

   FLAT slow setup_wns_ps 2.1 tns_ps 0.0 failing 0 hold_wns_ps 6.8 tns_ps 0.0 failing 0 parasitics spef
   FLAT fast setup_wns_ps 91.0 tns_ps 0.0 failing 0 hold_wns_ps 0.5 tns_ps 0.0 failing 0 parasitics spef
   CLOCK FAIL insertion_ps_slow 595.1 595
   CLOCK fast PASS
   IDLE_POWER full_mw 316.4830 idle_mw 20.4897 ratio_pct 6.47
   SLVT level design cells 174397 slvt 38069 share_pct 21.83
   check_floorplan: pass utilization: placed 51.8% (36932 of 71238 um2 of core: 64701 standard cells, 8 fakeregfile_64x64, 4 foe_port), target 52% +- 1 at placement
   scan_shift: foe_top  chains 40  passed 40  failed 0  flops in chains 20071  scan flops in netlist 20071  PASS
   reset_x: PASS

The table compares the three ECO runs on the same routed t7 with p13.

===============================================  ==============  ==============  ==============
Figure                                           t7-eco          t8-eco          t9-eco
===============================================  ==============  ==============  ==============
Setup, top alone, SS                             -4.0 ps         -1.9 ps         +7.7 ps
Hold, top alone, worst mode and corner           -1.6 ps (FF)    passes          +3.2 ps (FF)
Flat setup at SS                                 -4.0 ps         -1.9 ps         +2.1 ps
Flat hold at FF                                  -14.1 ps        -1.3 ps         +0.5 ps
Latest leaf at SS                                651.4 ps        595.6 ps        595.1 ps
Mean at SS                                       584.7 ps        582.8 ps        581.4 ps
Skew across the block, SS and FF                 80.5, 49.2 ps   24.7, 26.3 ps   24.8, 26.3 ps
Banks' lead at SS and FF                         38.9, 22.3 ps   36.8, 21.3 ps   35.4, 21.0 ps
Sign-off's port skew at SS                       46.5 ps (fail)  not run         passes
Idle power                                       not run         not run         6.47%
===============================================  ==============  ==============  ==============

The pictures below show t9-eco. The first shows the placed cells, the
banks and the partitions' abstracts with the wires left out
(``scripts/layout_image.tcl`` with ``IMAGE_WIRES=0``, drawn at 2,000 pixels
and scaled down). The second shows the routed wires, and the third the
routing congestion map of the flow's final report. The demand is highest
between the inner bank groups and the search. The partitions show as
blocked, since the top may cross them on M7 alone.

.. image:: foe_top_place_r11.png

.. image:: foe_top_route_r11.png

.. image:: foe_top_congestion_r11.png

5. Checks of this session seen to fail
======================================

The clock report's check of the banks' lead (the lead that their hold
needs at each corner) was run once on a bad input: the routed t7-eco with
a copy of the functional SDC whose hold uncertainty on ``clk_core`` was
raised to 60 ps, at FF in block scope. It failed as it should:

.. code-block:: text

   CLOCK fast  macro_hold_ps                 -40.5  worst hold slack at 592 bank inputs, 5 ps of the macro's derate taken
   CLOCK fast  macro_lead_needed_ps           66.3  lead at which that slack is 0
   CLOCK FAIL macro_lead_fast 25.7 needed 66.3

``make views`` failed once on t9-eco: its summary found no verdict line in
the slow clock report, because the clock report printed ``CLOCK slow
PASS`` when it passed but no verdict line when it failed. The clock report
now prints ``CLOCK slow FAIL`` before it exits with an error, and the
views were written again.

The release bars were then run on both levels at afd41d0 (``signoff run
--release``, each with its own output folder). Both passed, the top with
its record compared against the figures just written:

.. code-block:: text

   SIGNOFF PASS foe_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS foe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

6. What is open
===============

- The latest leaf reads 595.1 ps at SS, 0.1 ps over the limit, at the far
  end of a leaf group of ``u_accumulate_p1`` whose leaf buffer is SLVT
  already. A fix needs a stronger leaf buffer or a split of the group.
- The top's sign-off of record ran alone, not inside a ``make signoff``,
  and ``make signoff`` has not run from a clean checkout.
- The swap session's timer readings after its own swaps (-805 ps and
  -1349 ps) are not explained. The final session now mends setup on
  figures that the later extraction confirmed.
- The routing tail of the final session repeats that of the shift
  session, as the repository's duplicate scan lists it.
- The ECO sessions repair without the flow's dont-use list, so HB4xp67
  hold buffers are in the top's netlist. A trial that barred them stopped
  the router (t6-eco-2 and t6-eco-3). No check fails on it.
