..
   ===========================================================================
   integration.rst : datasheet of the hardened levels for chip integration
   ===========================================================================

==================================
Mistassini-FOE Integration Notes
==================================

1. Design
=========

Mistassini-FOE is handed to the chip as two hardened levels in ASAP7. The top
``foe_top`` holds the banks, the search, the burst sequencer and the MAC
interface, and places four copies of the port partition ``foe_port`` along
its south edge. The chip places ``foe_top`` alone. The partition's views are
handed over as well, because the top's GDS, netlist and timing models refer
to it.

The figures come from release 1.0 (commit ed63191): the top's run t18-eco
and the partition's run p13, both built by the release's ``make signoff``
(``runs/top_release_r14.rst``). Every table names the run and the script
that gave its figures. Both levels pass sign-off there, and ``signoff run
--release`` passes on both. Two of the project's own checks miss: the
latest clock leaf arrives 1.3 ps after the 595 ps limit (Section 6), and
flat timing reads -0.8 ps of hold at FF at seven tap bits of port 3
(Section 7.1).

2. Hand-off views
=================

``make views`` writes the hand-off set of both levels into ``build/views``
(``VIEWS_DIR`` names another folder) from the routed databases, and nothing
in it is committed. The top's timing models are written by
``write_timing_model`` in one OpenROAD session per corner, from the
functional SDC without its driving cell, so they hold no arcs of
``scan_clk``, and the shift mode is given by its SDC alone. The partition's
abstract and timing models are those that the top was built and signed off
with (``make port-views``). The target fails when a view cannot be made,
and its last lines give every view with its size, or FAIL.

The views that ``make views`` wrote from t18-eco and p13 at release 1.0
are listed below. The run took 3 min 24 s on one thread, most of it in the
top's three timing model sessions. It copies the clock report of the
release run, whose verdict at SS is FAIL on the latest leaf (Section 6).

.. list-table::
   :header-rows: 1
   :widths: 30 28 10 32

   * - View
     - File
     - Size (MB)
     - Made by
   * - GDS, top with partitions
     - ``foe_top.gds``
     - 130.1
     - the flow's GDS, checked and completed
   * - GDS, partition
     - ``foe_port.gds``
     - 33.7
     - copied
   * - Abstract, top
     - ``foe_top.lef``
     - 0.44
     - ``write_abstract_lef``
   * - Abstract, partition
     - ``foe_port.lef``
     - 0.13
     - copied
   * - Timing models, top
     - ``foe_top_slow.lib``, ``foe_top_typical.lib``, ``foe_top_fast.lib``
     - 1.74 each
     - ``write_timing_model``, functional mode
   * - Timing models, partition
     - ``foe_port_slow.lib``, ``foe_port_typical.lib``, ``foe_port_fast.lib``
     - 0.55 each
     - copied
   * - Netlist, top
     - ``foe_top.v``
     - 7.8
     - ``write_verilog``, without fill, taps and decaps
   * - Netlist, top, physical
     - ``foe_top_physical.v``
     - 20.9
     - ``write_verilog``, every cell, with supply pins
   * - Netlists, partition
     - ``foe_port.v``, ``foe_port_physical.v``
     - 2.9 and 5.7
     - as for the top
   * - Parasitics
     - ``foe_top.spef``, ``foe_port.spef``
     - 100.2 and 38.0
     - the flow's extraction, copied
   * - Constraints
     - ``foe_top.func.sdc``, ``foe_top.shift.sdc``, ``foe_port.func.sdc``, ``foe_port.shift.sdc``
     - under 0.01 each
     - copied
   * - Clock report
     - ``clock_report_slow.log``, ``clock_report_fast.log``, ``clock_leaves_slow.txt``, ``clock_leaves_fast.txt``
     - 0.01 each, 1.7 each
     - ``make clock-report``

The kit has one set of RC rules, so each level has one SPEF, which serves
every corner. The flow's GDS of the top already holds the partition's
layout, and ``scripts/views_gds.sh`` finds it equal to the partition's own
GDS. The banks (``fakeregfile_64x64``) have no layout in the kit and stay
empty cells at their 8 places. The SDC files source the sign-off command's
clock arrival procedures, so a chip tool must read them with those
procedures, or replace ``at_mean_arrival`` by the reference pin of each
clock.

3. Outline and orientation
==========================

The outlines and placements are given below in um, from the DEF of each run,
with the origin at the lower left corner of the die.

.. list-table::
   :header-rows: 1
   :widths: 30 40 14 16

   * - Object
     - Outline or origin
     - Orientation
     - Run
   * - ``foe_top`` die
     - 463.32 by 154.44
     - N
     - t18-eco
   * - ``foe_top`` core
     - (0.216, 0.27) to (463.104, 154.17)
     - N
     - t18-eco
   * - ``foe_port`` die
     - 88.884 by 75.6
     - N
     - p13
   * - ``u_port0`` to ``u_port3``
     - x = 36.0, 136.8, 237.6, 338.4, y = 3.51
     - N
     - t18-eco
   * - Banks, pair 0 of ports 0 to 3
     - x = 68.796, 169.614, 270.432, 371.196, y = 91.056, each 8.36 by 28
     - FN
     - t18-eco
   * - Banks, pair 1 of ports 0 to 3
     - x = 83.636, 184.454, 285.272, 386.036, y = 91.056
     - N
     - t18-eco

The taps and load words leave at the south edge, and the MAC streams,
clocks, resets and test ports at the north edge. The abstract names no
symmetry, so the block is placed as drawn, with its south edge towards the
front end and port 0 at the west.

4. Pins
=======

Every signal pin of the top sits on the die edge, on a vertical layer. The
pins by side are listed below (run t18-eco, placed by
``flow/foe_top/pins.tcl``, read from the DEF). The tap and load word pins
of port N lie 100.8 N um east of those of port 0, and a pitch is taken
between neighbours on the same layer.

.. list-table::
   :header-rows: 1
   :widths: 8 30 10 10 24 18

   * - Side
     - Ports
     - Count
     - Layer
     - x (um)
     - Pitch (um)
   * - South
     - ``tap_pN_data``, ``tap_pN_valid``
     - 4 x 577
     - M3, M5
     - 38.061 to 116.181 for port 0
     - 0.252 to 0.288 on M3, 0.240 to 0.288 on M5
   * - South
     - ``load_pN_word``, ``load_pN_valid``
     - 4 x 49
     - M3, M5
     - 116.316 to 122.796 for port 0
     - as the tap
   * - South
     - ``time_sync``
     - 1
     - M5
     - 231.660
     - one pin
   * - North
     - ``scan_in``
     - 40
     - M5
     - 207.900 to 215.388
     - 0.192
   * - North
     - ``scan_en``, ``test_mode``
     - 2
     - M5
     - 215.580, 215.772
     - 0.192
   * - North
     - ``clk_mac``
     - 1
     - M5
     - 216.780
     - about 1 um clear on each side
   * - North
     - ``rst_mac_n``, ``mac_rx_*``
     - 68
     - M5
     - 217.788 to 230.652
     - 0.192
   * - North
     - ``clk_core``
     - 1
     - M5
     - 231.660, the centre
     - about 1 um clear on each side
   * - North
     - ``rst_core_n``, ``mac_tx_*``
     - 68
     - M5
     - 232.668 to 245.532
     - 0.192
   * - North
     - ``scan_clk``
     - 1
     - M5
     - 246.540
     - about 1 um clear on each side
   * - North
     - ``scan_out``
     - 40
     - M5
     - 247.548 to 255.036
     - 0.192

A south pin takes the x and layer of the partition pin that it feeds, so
each tap and load word bit runs straight up to its partition. The south pins
alternate between M3 (0.018 by 0.072 um) and M5 (0.024 by 0.096 um), and the
north pins are 0.024 by 0.096 um on M5. The west and east edges carry no
pins.

The partition's pins, which the top connects inside its own outline, are
listed below (the abstract of p13).

.. list-table::
   :header-rows: 1
   :widths: 8 34 10 10 20 18

   * - Side
     - Ports
     - Count
     - Layer
     - x (um)
     - Pitch (um)
   * - South
     - ``tap_data``, ``tap_valid``
     - 577
     - M3, M5
     - 2.061 to 80.181
     - 0.240 to 0.288
   * - South
     - ``load_word``, ``load_valid``
     - 49
     - M3, M5
     - 80.316 to 86.796
     - 0.240 to 0.288
   * - North
     - ``scan_in``, ``scan_en``, ``test_mode``, ``rst``, ``ctl_*``
     - 44
     - M3, M5
     - 2.241 to 21.612
     - 0.864 to 0.912
   * - North
     - ``acc_*``
     - 104
     - M3, M5
     - 22.041 to 65.820
     - 0.720 to 0.936, with a gap at ``clk``
   * - North
     - ``clk``
     - 1
     - M5
     - 44.460
     - one pin
   * - North
     - ``ld_in_*``, ``scan_out``
     - 57
     - M3, M5
     - 66.177 to 86.697
     - 0.720 to 0.768

5. Power
========

5.1 Supply pins and straps
--------------------------

The block has one supply, VDD and VSS, at 0.63, 0.7 and 0.77 V at SS, TT
and FF. The supply pins and the straps behind them are given below.

.. list-table::
   :header-rows: 1
   :widths: 12 46 30 12

   * - Level
     - Supply pins
     - Straps below
     - Run
   * - Top
     - M7, vertical, 0.544 um wide, from y = 0.261 to 154.179 um. VDD 85 straps at x = 4.644 + 5.4 k, VSS 86 straps at x = 1.944 + 5.4 k (left edges)
     - M6 and M5 at a 5.4 um pitch, M1 and M2 rails, M5 pairs at a 2.7 um pitch over every bank, one more M5 strap of each net in each column between a port's two banks
     - t18-eco
   * - Partition
     - M6, horizontal, 0.288 um wide, from x = 1.08 to 87.804 um. VDD 14 and VSS 14 straps, each net at a 5.4 um pitch
     - M5 at a 5.4 um pitch, M1 and M2 rails
     - p13

The chip grid lands on the top's M7 straps from M8, along their whole length
where it can. The top's M7 straps land on the partitions' M6 pins through
V6 cuts, so the chip never connects to a partition directly.

5.2 IR drop and currents
------------------------

The specification's 3% per rail is shared as 1.5% for each level, because
the drops of the levels add. The chip's own grid comes on top of this, up to
the top's M7 pins. The static drops over the workload's full-load window
(1,781 to 5,190 ns) and the powers that they were analysed with are listed
below. A current is the power over 0.7 V.

.. list-table::
   :header-rows: 1
   :widths: 14 11 11 12 14 38

   * - Level
     - VDD drop
     - VSS drop
     - Power (mW)
     - Current per rail (mA)
     - Run
   * - Partition
     - 0.52%
     - 0.44%
     - 22.6
     - 32.2
     - p13, sign-off in the release run
   * - Top, partitions included
     - 1.02%
     - 1.03%
     - 193.3
     - 276
     - t18-eco, sign-off in the release run

The top's analysis counts each partition at its own sign-off power over the
same window (22.57 mW), drawn at its M6 pins, and each bank at 1.5 mW,
which is an estimate. The analyses take their power from the sign-off
command's own simulated workload at TT. The top's worst drop lies at the
west bank of port 1's pair (173.8, 105.0 um). With the first grid, whose
M7 straps stood 10.8 um apart and whose columns between a port's banks were
crossed by one M5 strap of each net, the top read 1.96% and 2.10% at
152 mW (t13-eco, partitions at 12.26 mW). The idle power check's full-load
window, with both levels' cells and the banks at their Liberty power, draws
366.0 mW at TT (523 mA).

6. Clocks
=========

``clk_core`` enters at the centre of the north edge (x = 231.660 um, M5),
``clk_mac`` at x = 216.780 um and ``scan_clk`` at x = 246.540 um. The
latencies from the ``clk_core`` pin to the register clock pins are given
below (the clock report of the release run on t18-eco with p13, flat
across both levels with extracted parasitics). Each latency is taken midway
between the early and late arrival, so that the 5% derates do not count into
it, except in the row that says so.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (ps)
     - SS
     - FF
     - TT
   * - Mean over 19,364 register leaves
     - 583.8
     - 355.7
     - not run
   * - Earliest leaf
     - 574.9
     - 345.3
     - not run
   * - Latest leaf (limit 595 at SS)
     - 596.3, over the limit
     - 370.4
     - not run
   * - Latest leaf with the late derate
     - 640.6
     - 398.0
     - not run
   * - Partition means
     - 581.1 to 586.7
     - 352.1 to 355.9
     - not run
   * - Regional gate outputs
     - 190.9 to 191.5
     - 105.4 to 106.2
     - not run
   * - Bank clock pins, mean of 16
     - 545.2
     - 319.6
     - not run
   * - ``clk_mac`` insertion, 707 leaves
     - 183.3
     - 109.4
     - not run

The latest leaf lies in port 0 (``u_port0/u_despread_y.pairs[8].imag_part[0]``),
whose register mean is the latest of the four partitions. Skew is 21.4 ps
at SS and 25.1 ps at FF across the block, and 15.7 ps at SS and 13.4 ps at
FF within each partition.

The front end clocks its tap flops at 595 ps at the slow corner, counted from
the same edge at the ``clk_core`` pin. The functional SDC adds the gap
between 595 ps and the block's mean at SS to the tap's input budget at every
corner (Section 7). The mean is the one that each timing session measures.
In flat timing it is the mean over every leaf, 583.8 ps, which gives a gap
of 11.2 ps. In the top's sign-off it is the mean over the top's own
registers, with the partitions as timing models, and the tap's maximum input
delay there reads 589.1 ps at SS, a gap of 11.1 ps and a mean of 584.0 ps
(t18-eco, ``timing/func/SS/effective.sdc`` of the release run's sign-off). In a session
of the fast or typical corner alone the SDC takes the planned 560 ps for the
mean, and the maximum reads 613 ps there. The chip must drive ``clk_core``
so that the front end's flops see 595 ps at SS from the edge at this pin.

The timing models are written with the propagated clocks of the routed
database, so their arcs already contain these latencies. The chip's timing
must not add an insertion delay of its own for the block.

7. Port budgets
===============

7.1 Functional mode
-------------------

Every budget counts from the mean register arrival of its clock, with 5%
derates on cells and nets, 30 ps of setup and 10 ps of hold uncertainty, a
``BUFx4_ASAP7_75t_R`` driving every input and 5 fF on every output
(``constraints/foe_top.func.sdc``). The budgets are listed below.

.. list-table::
   :header-rows: 1
   :widths: 38 12 22 16 12

   * - Ports
     - Clock
     - Maximum (ps)
     - Minimum (ps)
     - Direction
   * - ``tap_pN_data``, ``tap_pN_valid``, ``time_sync``
     - ``clk_core``
     - 578 plus the front-end gap of Section 6
     - 0
     - input
   * - ``load_pN_word``, ``load_pN_valid``
     - ``clk_core``
     - 578
     - 0
     - output
   * - ``mac_rx_data``, ``mac_rx_last``, ``mac_rx_valid``, ``mac_tx_ready``
     - ``clk_mac``
     - 1,150
     - 0
     - input
   * - ``mac_rx_ready``, ``mac_tx_data``, ``mac_tx_last``, ``mac_tx_valid``
     - ``clk_mac``
     - 1,150
     - 0
     - output
   * - ``scan_in[0:38]``, ``test_mode``, ``scan_en``
     - ``clk_core``
     - 355
     - 0
     - input
   * - ``scan_out[0:38]``
     - ``clk_core``
     - 355
     - 0
     - output
   * - ``scan_in[39]``, ``scan_out[39]``
     - ``clk_mac``
     - 1,024
     - 0
     - input, output
   * - ``rst_core_n``
     - none
     - 888, set_max_delay
     - no hold check
     - input
   * - ``rst_mac_n``
     - none
     - 2,560, set_max_delay
     - no hold check
     - input

The tap's maximum is 589.2 ps in flat timing and 589.1 ps in the top's
sign-off (t18-eco). The tap has the narrowest window. In flat timing of both
netlists (the release run on t18-eco with p13) the tap registers inside the
partitions keep 5.2 ps or more of setup at SS, and at FF their hold reads
from 2.2 ps in port 1 down to -0.8 ps at seven bits of port 3, which is an
open miss of the release. The tap's budget leaves the chip no margin.

7.2 Scan shift mode
-------------------

In shift every data input and output has 4,000 ps of the 10 ns ``scan_clk``
period, with the same drivers, loads, derates and uncertainty
(``constraints/foe_top.shift.sdc``). The resets and ``scan_en`` are then
timed as plain inputs of ``scan_clk``, with a hold check.

8. Resets
=========

Both resets are asynchronous and active low, and each is synchronized into
its own domain inside the block. Their rules are given below, as the
Mistassini-FOE Interface, Section 3.2, states them.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Rule
     - Value
   * - Minimum length, either reset
     - 128 ns with both clocks running (144 ``clk_core`` cycles, 50 ``clk_mac`` cycles)
   * - Order
     - free, either may be asserted in any cycle, together or apart
   * - Core reset takes effect
     - within 6 ``clk_core`` cycles of the falling edge of ``rst_core_n``
   * - Core reset ends
     - within 6 ``clk_core`` cycles of its rising edge
   * - ``mac_rx_ready`` may rise
     - from the fourth ``clk_mac`` cycle after the later of the two resets ends
   * - Burst map entries served
     - once the core has been out of reset for 32 cycles

A reset of either domain alone empties both crossing FIFOs. A core reset
alone can cut a packet or a record on the MAC side, and the cut rules of the
Mistassini-FOE Interface, Section 3.3, then apply.

9. Scan and test
================

Full scan uses SDFH flops in 40 chains, each on one clock tree. The chains
are listed below (the scan shift check of the release run on the final
netlists of t18-eco and p13, in which every chain passed). An inverted chain
delivers the complement of the bits shifted in.

.. list-table::
   :header-rows: 1
   :widths: 24 18 22 36

   * - Chains
     - Flops each
     - Clock tree
     - Inverted chains
   * - 0 to 31, partition N holds 8N to 8N+7
     - 346 or 347
     - ``gclk_pN``
     - 8N+1 to 8N+3 and 8N+5 to 8N+7
   * - 32 to 38, top
     - 1,179 to 1,188
     - ``clk_core``
     - 32, 37
   * - 39, top
     - 707
     - ``clk_mac``
     - 39

Chain n runs from ``scan_in[n]`` to ``scan_out[n]``. The chains hold 20,071
flops in all, and the longest takes 1,188 shifts. The test controls are
given below.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Port
     - Use
   * - ``test_mode``
     - static, 1 selects ``scan_clk`` on both clock trees and forces every regional gate on, 0 in functional mode
   * - ``scan_en``
     - 1 shifts and 0 captures, an input of the ``scan_clk`` domain
   * - ``scan_clk``
     - tester clock, 100 MHz, for shift and capture

Capture runs on ``scan_clk`` with ``scan_en`` low. The shift mode leaves
``scan_en`` free with the tester's 4,000 ps (4,500 ps at the partition's pin),
so sign-off times its setup and hold at every SE pin, the top's in the top's
session and each partition's in the partition's own, and times the shift and
capture paths together, at SS, TT and FF. ``test_mode`` is held by case analysis in both modes (0 in func, 1 in
shift), so no session times it. It must be set before a test starts and kept
until the test ends.

10. Routing layers
==================

The layers of each level are given below (runs p13 and t18-eco, and the
abstracts of ``make views``).

.. list-table::
   :header-rows: 1
   :widths: 12 18 12 14 44

   * - Level
     - Signal routing
     - Pins
     - Supply pins
     - Obstructed in the abstract
   * - Partition
     - M2 to M6
     - M3, M5
     - M6
     - M1 to M6, whole outline
   * - Top
     - M2 to M7
     - M3, M5
     - M7
     - M1 to M7, x = 0.216 to 463.104 um, full height

The chip may route over the block on M8 and M9 only, and reaches each pin
from the die edge on its own layer. Inside the top, the partitions are
crossed on M7 alone, since their abstract blocks M1 to M6.

11. Estimates
=============

The kit's SRAM macro has an abstract and a typical Liberty view only. The
figures and views that rest on it are listed below, and each of them is an
estimate.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Figure or view
     - Basis
   * - Bank timing at SS and FF
     - the typical view with a 10% derate each way
   * - Bank clock lead of 38.6 ps at SS and 36.1 ps at FF
     - latency to the bank clock pins through that view (aim about 40 ps)
   * - Bank power
     - Liberty's 49.5 mW for the 8 banks at full load (idle power), or 1.5 mW per bank (IR drop)
   * - Top's IR drop of 1.03%
     - banks at 1.5 mW each
   * - Top's GDS, DRC and LVS
     - banks as empty cells, checked at their LEF pins
   * - Top's timing models
     - bank arcs inside them from the typical view

In the top's sign-off the partitions are timed through their timing models,
not their netlists. Flat timing (Section 7) is the check across the
boundary.

12. Idle power
==============

With every port between bursts, the regional gates of the partitions and of
the banks are closed. The standard-cell power in that state against full
load is given below (the idle power check of the release run on t18-eco
with p13).

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Item
     - Value
   * - Full load, standard cells
     - 316.5 mW, workload window 1,781 to 5,190 ns
   * - Idle, standard cells
     - 20.4 mW, window 5,483.5 to 7,302.1 ns
   * - Ratio
     - 6.46%, limit 18%
   * - Banks, left out of the ratio
     - 49.5 mW at full load, 1.03 mW idle (estimate)
   * - Corner
     - TT, 0.7 V, 25 C
   * - Activity
     - the RTL simulation of the workload run, set on flops by register name and propagated by OpenSTA
   * - Parasitics
     - extracted SPEF of both levels

The simulation has no cell delays, so glitch power is not counted in either
window.
