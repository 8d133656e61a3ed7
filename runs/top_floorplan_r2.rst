..
   ===========================================================================
   top_floorplan_r2.rst : top floorplan on the R = 2 partition
   ===========================================================================

=====================================
Run record: top floorplan at R = 2
=====================================

1. Cause
========

The top's floorplan scripts were developed on a partition abstract from the
R = 4 work (103.626 x 88.29 um) and a 450.36 x 150.12 um outline. After R = 2
the partition is 88.884 x 75.6 um, so the outline had to be derived again and
the scripts run on the partition's real views.

2. Run
======

``make top-floorplan`` on the top's synthesis of commit fc75a43 (53,871 own
cells), with the early views of the placed partition (``port-views-place``)
and the outline below. The scan swap first stopped on the 8 banks and 4
partitions, which it took for plain registers:

.. code-block:: text

   Error: floorplan.tcl, 157 scan_swap: 12 registers have no scan twin:
   {u_acquire.u_accumulate_p0.g_pair[0].u_bank.u_macro (fakeregfile_64x64)} ...

Blocks now pass the check, since their chains are their own. The floorplan
then placed, by query:

.. code-block:: text

   [INFO FLW-0902] u_port0 at (6.192, 3.510) R0, 88.884 x 75.600 um
   [INFO FLW-0903] channel 0-1: 6.012 um
   [INFO FLW-0912] bank p0 r0 at (38.988, 85.152) MY
   [INFO FLW-0912] bank p0 r1 at (53.828, 85.152) R0
   [INFO FLW-0922] 2504 tap and load word pins aligned with partition pins
   Design area 36612 um^2 74% utilization.

The outline is 385.92 x 128.52 um. The flow's 74% counts the partitions and
banks. Without them, 49,344 um2 of core less 26,880 um2 of partitions and
1,873 um2 of banks leaves 20,591 um2, of which the top's 7,859 um2 of cells
take 38%.

3. Result
=========

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Value
   * - Outline
     - 3:1
     - 385.92 x 128.52 um
   * - Channels between partitions
     - 12 um at most
     - 6.012 um
   * - Top utilization at floorplan
     - 52%
     - 38% of the free core
   * - Banks
     - pairs mirrored, pins facing a shared column
     - MY and R0 in each pair

The width is fixed by the row of partitions and the height by the 3:1 ratio,
so the top cannot reach 52% on this outline. This is a miss against the
specification's figure, to be settled with the outline at RTL freeze.

4. Not run
==========

Global placement of the top at R = 2, its timing and its floorplan check were
not run in this stop. The picture is ``foe_top_floorplan_r2.png``.
