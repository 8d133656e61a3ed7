..
   ===========================================================================
   port_clock_r3.rst : partition timed with the top's share of the clock
   ===========================================================================

=====================================================
Run record: partition with the top's share of the clock
=====================================================

1. Cause
========

The partition is timed alone from its ``clk`` pin, and its sign-off passed
with +2.6 ps of setup at SS and +0.3 ps of hold at FF on the tap (run
p2-route-2), while flat timing of both netlists read -14.1 ps and -15.5 ps
at the same registers (run t4-eco-5). Flat timing derates the whole clock
path, about 424 ps of it in the top at SS, and nothing removes that derate
between the reference register of the port budgets and a tap register. The
partition's SDC now gives ``clk`` the top's share as source latency, early
at 0.95 and late at 1.05, from the top's clock report of run t4-eco-5
(SS 424 ps, TT 314 ps, FF 251 ps, the latest of the four partition clock
pins), and its port budgets count the top's port buffer and strip wire
(30 ps at SS, 9 ps at FF) and the flat mean arrival of 565 ps. The runs
below were made in build folders of their own (``PORT_WORK``), so that the
top's run t5 kept the partition views of p2-route-2.

2. What was seen
================

On the routed partition of p2-route-2 the new SDC alone read -4.8 ps of tap
setup at SS and -15.8 ps of tap hold at FF (``sta`` with one corner a
session), against +2.6 ps and +0.3 ps before.

**p5.** The first SDC gave the SS share for ``-max`` and the FF share for
``-min``, meaning setup and hold. The timer keys source latency by the
early and late side of a path instead, so a hold check took the SS share
for its capture clock and the FF share for its launch.

.. code-block:: text

   worst slack max -78.87
   worst slack min -231.00

The run was stopped. The flow loads SS and FF in one session, and the timer
keeps one source latency for all of them, so the SDC now gives the FF share
there and adds the extra 17.3 ps of the SS spread to every maximum port
delay. Each sign-off session holds one corner and takes its own share.

**p6.** With the corrected SDC and hold buffers of the SLVT flavour only
(1.85 times slower at SS than at FF, against 2.14 for RVT), the tree's
repair inserted 2,197 hold buffers and setup fell from +13.8 ps to
-63.8 ps, all on tap bits. The worst bit carried seven buffers and had
41.9 ps of hold to spare at FF.

.. code-block:: text

   655.30 1110.58 ^ input external delay
     7.01 1117.58 ^ tap_data[95] (in)
    23.45 1141.03 ^ hold5041/Y (BUFx2_ASAP7_75t_SL)
    23.77 1164.80 ^ hold3010/Y (BUFx2_ASAP7_75t_SL)
    28.43 1193.23 ^ hold5042/Y (BUFx2_ASAP7_75t_SL)
    37.79 1231.02 ^ input675/Y (BUFx2_ASAP7_75t_L)
    27.27 1258.29 ^ hold5043/Y (BUFx2_ASAP7_75t_SL)
    21.88 1280.17 ^ hold3011/Y (BUFx2_ASAP7_75t_SL)
    21.88 1302.05 ^ hold5044/Y (BUFx2_ASAP7_75t_SL)
   -64.06   slack (VIOLATED)

The tap registers also sat 7.4 ps before the reference register at SS and
11.9 ps after it at FF, because their leaf stages, at the far end of level
nets 30 to 45 um long, were 1.30 times slower at SS than at FF against 1.59
at the reference register.

**p7.** Smaller clusters (10 sinks, 20 um) and a buffer every 20 um of
clock wire gave a tree of six levels. Before the repair setup read
+10.3 ps and hold -49.0 ps, after it -57.1 ps and +1.0 ps with 1,884 hold
buffers. Every one of the 40 worst setup endpoints was a tap bit with 20 to
38 ps of hold to spare at FF.

.. code-block:: text

   tap_sample[502]   setup -56.8   hold FF 37.8   hold SS 98.2
   tap_sample[143]   setup -53.5   hold FF 32.5   hold SS 93.6
   tap_sample[126]   setup -49.2   hold FF 29.9   hold SS 89.6

The repair puts hold buffers in at both ends of the port buffer, in two
passes, and leaves more than a buffer of hold to spare. A buffer is about
13 ps at FF and 30 ps at SS, more than the window spares. Swapping a hold
buffer to a slower flavour was tried for the last picoseconds and dropped,
since an LVT buffer in place of an SLVT one made the path faster at FF (its
smaller input load) and the timing moved again once the parasitics were
estimated anew.

**p8.** The hold margin of the partition's repairs went from 5 ps to 1 ps,
since the SDC now carries the top's share with its derates, which was the
gap that the 5 ps covered. After each repair (after the tree and after
global routing) each tap bit's hold buffers are taken off again, nearest
the register first, wherever its hold at FF keeps the margin without them
(``flow/foe_port/hold_trim.tcl``).

After the tree the trim took 640 buffers off the tap and setup went from
-57.1 ps to -2.9 ps, with hold at -1.0 ps. After global routing the repair
added 31 hold buffers, the trim took off 4, and the estimate read -0.05 ps
of setup and -12.8 ps of hold. The partition routed with no violation.

3. Figures
==========

The table gives the tap's figures. The first column is the routed
partition of p2-route-2 timed under the new SDC (``sta``, one corner a
session), the others come from the flow's reports and, for p8 routed, from
sign-off's timing checks (``signoff run --only corners,parasitics,slack,
clocks,electrical,sdc,constrained,exceptions`` on a copy of
``signoff/foe_port.toml`` that names p8's files).

.. list-table::
   :header-rows: 1

   * - Figure
     - p2-route-2, new SDC
     - p6 after the tree
     - p7 after the tree
     - p8 after the tree
     - p8 routed
   * - Setup at SS, worst
     - -4.8 ps
     - -63.8 ps
     - -57.1 ps
     - -2.9 ps
     - -6.2 ps (17 tap bits)
   * - Hold at FF, worst
     - -15.8 ps
     - +5.0 ps
     - +1.0 ps
     - -1.0 ps
     - -12.6 ps (40 tap bits)
   * - Hold at SS, worst
     - -16.2 ps (a north input)
     - not read
     - not read
     - not read
     - -7.3 ps (9)
   * - Hold buffers after the tree
     - 1,848 (p2)
     - 2,197
     - 1,884
     - 1,850, less 640 trimmed
     - -
   * - Partition's mean clock latency, SS / FF
     - 136.0 / 90.9 ps
     - not written
     - not written
     - -
     - 177.0 / 115.8 ps

The routed p8 also failed sign-off's electrical check on 15 pins over
Liberty's 320 ps at SS (worst ``_36301_/B``, 333.5 ps), where p2-route-2
passed. Its SDC, clocks, constrained and exceptions checks passed, so
sign-off accepts the source latency and the budgets as written. The
partition's sign-off as a whole was not run on p8, and the top was not
built on p8's views.

4. What stays open
==================

The tap's window holds on paper by some 48 ps at zero skew (Specification,
Section 9), but it is spent by the granularity of the hold buffers, by the
skew of the tap registers against the reference register (7.4 ps early at
SS and 11.9 ps late at FF in p6), and by the change from estimated to
routed wires. A fix needs delay on the tap whose step is finer than a
buffer and whose ratio of SS to FF delay is lower, or tap registers that
track the reference register at both corners. Both are listed.
