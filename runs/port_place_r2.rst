..
   ===========================================================================
   port_place_r2.rst : partition through global placement at R = 2
   ===========================================================================

================================================
Run record: partition through global placement
================================================

1. Cause
========

The partition had to reach placed timing at SS within 5% of the period with
scan flops, OCV and uncertainty in, on an outline sized for 58% utilization.
It was first run at R = 4 and then, after the size decision of the first
synthesis record, at R = 2.

2. What was seen
================

At R = 4 the first placements missed setup by 16 ps and then 11.6 ps, every
path on a ``load_word`` output. The scan links ran from the south-edge load
word registers to their north-edge twins, about 82 um, which put 15 to 17 fF
on an SDFHx1 output and gave 134 to 141 ps of clock to output. The stitch
sorted flops by x before the row band. With the sort fixed, and a buffer at
the start of every link over 20 um, the R = 4 run met setup with +48.9 ps.

At R = 2 the flow settings of commit 793657a give the figures below
(``make port-place-gp`` and ``make port-check``, 8 threads, SS corner, func
constraints, placement parasitics, ideal clocks).

.. list-table::
   :header-rows: 1

   * - Figure
     - R = 4
     - R = 2
   * - Outline (um)
     - 105.84 x 90.18
     - 88.884 x 75.6
   * - Cells at synthesis
     - 36,583
     - 24,549
   * - Cells placed (taps excluded)
     - 34,584
     - 24,510
   * - Flops
     - 3,382
     - 2,774
   * - Utilization
     - 58.0%
     - 57.9%
   * - SLVT share of cells
     - 28.5%
     - 22.1%
   * - Setup WNS, TNS
     - 0, 0 (+48.9 ps worst)
     - 0, 0 (+75.3 ps worst)
   * - Scan chains
     - 8 of 422 to 423
     - 8 of 346 to 347

These lines of the flow's own report show the R = 2 result:

.. code-block:: text

   report_placed: cells 24510, flops 2774, cell area 3660 um2
   report_placed: LVT 19.4%, RVT 58.6%, SLVT 22.1% of cells
   report_placed: 0 violating endpoints
   check_floorplan: pass utilization: 57.9% (3688 of 6369 um2), target 58% +- 3
   check_floorplan: pass scan_flops: 2774 flops, all SDFH
   check_floorplan: pass chains: 8 chains of 346, 347, 347, 347, 346, 347, 347, 347 flops

The worst register paths at R = 2
start at a Booth digit register of the twiddle (``u_twiddle.digits``), which
drives the selectors of both rotators of a pair, and end in the rotator's
partial-product sum (+131 ps). The worst path overall is ``rst`` into the
``acc_data`` registers against the 444 ps budget of a north port (+75 ps).

3. Picture
==========

The placed partition at R = 2 is shown in ``foe_port_place_r2.png`` (tap and
load word pins along the south edge, north ports in two groups beside the
clock pin).

4. Not run
==========

Hold, the fast corner, clock tree synthesis and later stages were not run.
The floorplan check was seen to fail on broken copies of the database
(outline, utilization, pin side and layer, a strap above M6, supplies, a
plain flop, a disconnected scan enable and a broken chain).
