..
   ===========================================================================
   top_route_r2.rst : top from global placement to routing at R = 2
   ===========================================================================

=====================================================
Run record: top through the clock tree and routing
=====================================================

1. Cause
========

The top had to go from global placement to GDS on the routed partition's
views (``views_final``, commit 4030637), with the record builder's new
register (8c80bbe) against the -116.4 ps of run t2-gp-8. Runs t2-gp-9 to
t2-grt-8 below are one sequence of stages on the same synthesis (53,453 own
cells, 8 threads on CPUs 0-7).

2. What was seen
================

Global placement (t2-gp-9) took 22 minutes and the register-to-FIFO paths
of t2-gp-8 no longer appear among the failing paths. Detailed placement then
stopped with the port buffers unplaced:

.. code-block:: text

   Diamond Move Failure:           2146
   [INFO DPL-0034] Detailed placement failed on the following 2146 instances:
   [ERROR DPL-0036] Detailed placement failed.

The legalizer takes the density caps over the port buffer strip (35%) and the
channels (30%) for full blockages. They now steer global placement only and
are lifted ahead of detailed placement (``flow/foe_top/legalize.tcl``), after
which all 57,108 cells were legalized with 8.5 um of largest displacement.

The first tree (t2-cts-4) stopped in the project's balance step. It read the
arrival at each partition's clock pin from the pin's property, which can come
from the next clock edge (1,198 ps read where the path report showed 271 ps
from the edge), and began to hold the top's trees back. The step now takes
arrivals from the edge as the SDC's mean does, and adds repeaters to the four
gate outputs, which run up to 170 um to the partitions and which the tree
builder leaves alone as single-sink nets.

The second tree (t2-cts-5) balanced the leaves, but timing repair ended at
-285.8 ps with 4,432 failing endpoints, most of them scan enables:

.. code-block:: text

   final |  6 | 381 | 21 | 37 | 0 | +0.0% | -285.830 | ... | 4432 | u_rx_fifo.memory_q\[0\]\[30\]$_DFFE_PP_/SE

The flow SDC left ``scan_en`` and ``test_mode`` free so that shift paths get
hold repair, which also gave them a single-cycle budget at ``clk_core`` across
the whole top. Both are static in func and switch only in shift, where
sign-off times them against the 10 ns scan clock, so the flow now keeps their
hold check and drops their setup check.

The third tree (t2-cts-6) gave the figures in Section 3. Global routing
(t2-grt-7) then left a small horizontal overflow in the north band, between
port 1's banks and the search (745 tracks over 652 gcells, y from 76 to
127 um, x from 120 to 160 um in most of them), and began to drop clock
routing rules one net at a time with 30 more iterations each. It was
stopped after 45 minutes. In t2-grt-8 the rules of the 28 clock root nets
were cleared first (``flow/foe_top/route.tcl``) and the router ran 10
iterations and kept the overflow:

.. code-block:: text

   Layer  Resource  Demand  Usage (%)  Max H / Max V / Total Overflow
   M2      538560   221427   41.11%      3 /  0 /  423
   M4      566432   213204   37.64%      4 /  0 / 1804
   M6      378309   118522   31.33%      3 /  0 / 1168
   Total  3154968   855748   27.12%     12 /  3 / 3418

Repair after global routing then ran, and the incremental global route that
follows it was still working through the overflow after more than 40
minutes, when this state was landed. The detailed route, GDS and the top's
sign-off were not reached. The overflow is all horizontal (M2, M4, M6) and
sits where the buses from the banks of ports 0 and 1 run to the search in
the band's centre. The cause is the top's cell count (53,453 own cells
against the specification's 36,000), which fills the 42.5 um band. The fix
that follows is in the RTL: fewer top cells (refine and scan lanes) before
any further change of the routing settings.

3. Figures
==========

The clock balance step printed these lines in t2-cts-6 (SS, placement
parasitics, clock wires on M5):

.. code-block:: text

   clock: top register mean 436.5 ps, partition internal mean 136.0 ps
   clock: u_port0 leaves at 441.9 ps after 0 delay buffers
   clock: u_port1 leaves at 445.4 ps after 2 delay buffers
   clock: u_port2 leaves at 444.7 ps after 2 delay buffers
   clock: u_port3 leaves at 442.3 ps after 0 delay buffers
   clock: top register mean 459.4 ps after 1 delay stages, latest partition 445.4 ps
   clock: register mean 556.0 ps after 4 root delay buffers

The table gives the slack at SS (setup) and FF (hold) after each tree's
repair, with placement parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - t2-cts-5
     - t2-cts-6
   * - Setup WNS before repair (ps)
     - -481.9
     - -136.1
   * - Setup WNS after repair (ps)
     - -286.4
     - -9.3 (``u_port0/tap_data[184]``)
   * - Hold WNS after repair (ps)
     - -11.6
     - -11.0 (``u_port0/tap_data[62]``)
   * - Hold buffers
     - 36
     - 2,595

4. Not run
==========

The top's detailed route, GDS, sign-off, flat timing, clock report, idle
power on final netlists and scan shift on the final top netlist were not
reached in this pass. The clock figures above are the flow's estimates with
placement parasitics, not the clock report's.
