..
   ===========================================================================
   first_synthesis.rst : cell counts at first synthesis and R
   ===========================================================================

========================================
Run record: first synthesis and R choice
========================================

1. Cause
========

The planned size is about 122,000 placed cells in all (four partitions of
about 26,000 and a top of about 18,000). ``ROTATOR_PAIRS`` (R) may be set from
2 to 6, and the first synthesis of each level at the planned R = 4 decides it.

2. Counts
=========

The counts below come from the runs named in each row, on the RTL of commit
2aae7b9 (top and partition) with the despread fix of the next commit. Generic
counts are Yosys ``synth`` cells before mapping. ORFS counts are the flow's
synthesis at the SS corner with the flow settings in ``flow/``.

.. list-table::
   :header-rows: 1

   * - Level
     - R
     - Run
     - Cells
   * - ``foe_port``
     - 4
     - ORFS synthesis, ``build/port_flow``
     - 36,583 (4,948 um2)
   * - ``foe_port``
     - 4
     - ORFS global placement, same run
     - 34,584 placed, 3,382 flops
   * - ``foe_port``
     - 2, 3, 4
     - Yosys generic, flat
     - 26,406, 32,746, 38,978
   * - ``foe_top`` own cells
     - 4
     - ORFS synthesis, ``build/top_flow``
     - 81,911
   * - ``foe_top`` with partitions
     - 2, 4
     - Yosys generic, flat
     - 181,736, 267,135

The generic counts run about 6% above the mapped ones. The top's own cells
were about 62,000 in the acquisition datapath (scan lanes about 19,000,
refine about 22,000, accumulators about 10,000) and about 18,000 in the
control units.

3. Decision
===========

Scaled by the generic ratios, the mapped totals are about 250,000 cells at
R = 4, about 200,000 at R = 3 and about 170,000 at R = 2, before placement.
R = 2 comes nearest the planned total, so ``ROTATOR_PAIRS`` is set to 2. The
block then has 8 banks, 16 hypotheses per port and an interpolated range of
-7 to +6 bins (-30.8 to +26.4 MHz), as the interface's Section 9.8 states.

Even at R = 2 the top's own cells first came out above the 54,000 that the
size check allows (1.5 times the specification's 36,000). The refine stage
was then shared over three cycles (one power, logarithm and CORDIC unit in
place of three, two and two), which took ``foe_acquire`` from 39,516 to
28,007 cells in a Yosys mapping to ASAP7 at R = 2, with results unchanged
and the load word latency up from 46 to 48 cycles. The top's flow synthesis
at commit fc75a43 then gives 53,871 own cells (run t2-synth), and the four
partitions 24,549 each, 152,067 in all before placement. The size check of
sign-off has not been run on it.

4. Not run
==========

No count at R = 5 or 6 was made, since both lie further from the target.
