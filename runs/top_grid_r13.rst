..
   ===========================================================================
   top_grid_r13.rst : denser top grid for the IR drop at full load
   ===========================================================================

=====================================================
Run record: denser top grid for the IR drop at full load
=====================================================

1. Starting point
=================

Sign-off's power and IR items, run over the workload's full-load window
(1,781 to 5,190 ns), read the top at 1.96% on VDD and 2.10% on VSS against
its 1.5% share, at the record builder's registers in the column between
port 1's two banks (``runs/top_eco_r12.rst``). The same items on t13-eco,
the top that the flow builds, read the same figures:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 341 s
           fail drop/VDD: 1.9624 % (at most 1.5), 13.7 mV at u_records.write_second_q[12]$_DFF_P_ (183.087, 116.64)
           fail drop/VSS: 2.1004 % (at most 1.5), 14.7 mV at u_records.write_second_q[17]$_DFF_P_ (183.033, 116.91)
   figures: power_mw=151.99

Each partition counted there with the 12.26 mW of its own mean-power run.
Rebuilt by pdngen on a routed copy, a grid with M5 straps at 2.7 um and M7
straps at 5.4 um (grid C) read 1.01% and 1.03%, and the flow with it
reached global routing without overflow (t12-grt).

2. Build with grid C (t14)
==========================

Commit 5ee89df put grid C into ``flow/foe_top/pdn.tcl`` and set sign-off's
power window to full load at both levels. ``make signoff
SIGNOFF_RECORD=--record`` ran in a fresh clone with an empty ``build/``.

The partition came out as p13 again. Its sign-off, with the full-load
window, gave SIGNOFF PASS with 27 checks and the lock compared (IR 0.52% on
VDD and 0.44% on VSS at 22.6 mW), and ``signoff run --release`` on it gave
SIGNOFF PASS with 28 checks.

The top's base flow routed cleanly. The denser straps took part of the
global router's resources, as listed below (t13 against t14).

.. list-table::
   :header-rows: 1

   * - Figure
     - t13 (first grid)
     - t14 (grid C)
   * - M3 resources of the global router
     - 1,480,698
     - 1,408,247 (-4.9%)
   * - M4 resources
     - 1,140,967
     - 1,110,891 (-2.6%)
   * - M5 resources
     - 1,109,434
     - 1,036,450 (-6.6%)
   * - Global routing overflow
     - 0
     - 0
   * - Detailed route, violations at the end
     - 0
     - 0 (28 min 51 s, 27.4 GB)
   * - Wire length (um)
     - 486,447
     - 496,259
   * - Vias
     - 641,698
     - 655,886

The ECO's clock and repair sessions ran as before. The shift session routes
what the three sessions changed (3,976 nets, against 3,678 on t13-eco), and
there the router did not finish. Three attempts stopped on a pin without an
access point, each at a flop that the ECO had not moved:

.. code-block:: text

   [ERROR DRT-1231] Pin u_acquire.u_lane1.previous_last\[58\]$_DFFE_PP_/SE does not have access point
   [WARNING FLW-0977] route attempt 1 stopped at u_acquire.u_lane1.previous_last\[58\]$_DFFE_PP_/SE, wires of 3 nets removed
   [ERROR DRT-1231] Pin u_acquire.u_lane1.rank_absolute\[66\]$_DFF_P_/SI does not have access point
   [WARNING FLW-0977] route attempt 2 stopped at u_acquire.u_lane1.rank_absolute\[66\]$_DFF_P_/SI, wires of 5 nets removed
   [ERROR DRT-1231] Pin u_acquire.u_accumulate_p2.add_data\[83\]$_DFF_P_/D does not have access point
   [WARNING FLW-0977] route attempt 3 stopped at u_acquire.u_accumulate_p2.add_data\[83\]$_DFF_P_/D, wires of 4 nets removed

The fourth attempt went through, but stood still from its fourth
optimization iteration on and ended with 5,708 violations:

.. code-block:: text

       Completing 100% with 11583 violations.     (iteration 0)
       Completing 100% with 5982 violations.      (iteration 1)
       Completing 100% with 5709 violations.      (iteration 3)
       Completing 100% with 5708 violations.      (iterations 4 to 64)

On t13-eco the same session reached 0 violations in its fifth iteration.
The violations are listed below by kind and layer (``eco_route_drc.rpt``).
394 of them involve a supply net.

.. list-table::
   :header-rows: 1

   * - Kind
     - M2
     - M3
     - M4
     - Other layers
   * - Short
     - 1,428
     - 736
     - 352
     - 230
   * - End-of-line keep-out
     - 1,164
     - 412
     - 237
     - 84
   * - Metal spacing
     - 163
     - 289
     - 47
     - 15
   * - Other rules
     - 
     - 
     - 
     - 551

They cover the whole standard-cell area of the north band, as the picture
shows (markers over the outlines of the banks and partitions, cells left
out).

.. image:: foe_top_eco_drc_r13.png
   :width: 100%

The run was stopped by hand in the swap session, after 2 h 58 min. The top
was not signed off, and no clock report or flat timing was taken.

A trial of the same ECO in a second clone (t12-eco) had started ahead of
the clean run. The kernel's memory killer ended it when the clean run's
detailed route of the top started beside it (about 29 GB and 20 GB
against 47 GB). Two detailed routes of the top must never run at once.

3. Diagnosis
============

Each M5 strap of the top's grid reaches the M2 rails through a V2 to V4
stack at every rail that it crosses, so that halving the pitch doubles
the stacks. The base route still found a way round them, but the ECO's
route, which keeps every wire that it need not change, did not. The stops
on pins of flops that stood where they had been routed before point the
same way, though the cause inside the router has not been traced.

4. Decision
===========

The flow keeps the first grid (M5 at 5.4 um, M7 at 10.8 um), with a note
in ``flow/foe_top/pdn.tcl``, so that ``make signoff`` builds t13-eco again.
Sign-off keeps reading power and IR drop over the full-load window, where
the top fails its share, and the miss is listed under ``foe_top:ir`` in
``signoff/pending`` with the figures of section 1. The top's sign-off is
therefore OPEN, not PASS, from this commit on. A grid that feeds the
columns between the banks without adding stacks across the rest of the
north band is the next attempt.

5. Straps in the columns only (t15)
===================================

The drop needs more straps in the columns, not across the whole band. A
post-PDN step (``pdn_columns.tcl``, trial) adds one more M5 strap of each
net in each of the four columns, 2.7 um from the strap that crosses it,
copied with its V2 to V5 vias over the height of the banks: eight
straps and 1,276 vias in all. It was tried on the same rebuilt copies of
t9-eco as grid C, with sign-off's power and IR items over the full-load
window (partitions at their Liberty power, about 103 mW).

.. list-table::
   :header-rows: 1

   * - Grid
     - M5 pitch
     - M7 pitch
     - VDD drop
     - VSS drop
     - Worst place
   * - first grid
     - 5.4 um
     - 10.8 um
     - 1.96%
     - 2.10%
     - column of port 1
   * - grid C
     - 2.7 um
     - 5.4 um
     - 1.01%
     - 1.03%
     - bank of port 1
   * - column straps (E)
     - 5.4 um, 2.7 um in the columns
     - 10.8 um
     - 1.54%
     - 1.59%
     - banks of ports 0 and 3
   * - column straps (F)
     - 5.4 um, 2.7 um in the columns
     - 5.4 um
     - 1.01%
     - 1.03%
     - bank of port 1

Grid F reads the same as grid C with a small part of its stacks on the
lower layers. It was built through the flow in a trial clone (t15, from the
floorplan on, flow of 723a44f with grid F). The base route was clean, and
the global router lost almost nothing on the lower layers:

.. list-table::
   :header-rows: 1

   * - Figure
     - t13 (first grid)
     - t15 (grid F)
   * - M3 resources of the global router
     - 1,480,698
     - 1,479,678
   * - M4 resources
     - 1,140,967
     - 1,140,537
   * - Detailed route, violations at the end
     - 0
     - 0 (25 min 12 s, 26.6 GB)
   * - Wire length (um)
     - 486,447
     - 487,292
   * - Vias
     - 641,698
     - 638,062

The ECO's shift session (3,770 nets) started better than on t14 (4,918
violations after the first iteration against 11,583), but its route still
stopped twice on pins without access points, neither of them in a column:

.. code-block:: text

   [ERROR DRT-1231] Pin u_rx_fifo.memory_q\[4\]\[9\]$_DFFE_PP_/SI does not have access point
   [WARNING FLW-0977] route attempt 1 stopped at u_rx_fifo.memory_q\[4\]\[9\]$_DFFE_PP_/SI, wires of 5 nets removed
   [ERROR DRT-1231] Pin u_acquire.u_refine.peak_word\[51\]$_DFFE_PP_/SE does not have access point
   [WARNING FLW-0977] route attempt 2 stopped at u_acquire.u_refine.peak_word\[51\]$_DFFE_PP_/SE, wires of 5 nets removed

The third attempt went through but, as on t14, stood still from its
fourth iteration on, here at 440 violations, and the trial was stopped.
Grid F is not in the flow. The stops on t15 are at pins far from
the columns, so the denser M7 straps, whose V6 arrays take M6 space over
every M6 strap, are the next suspect. The next step is an IR trial of the
column straps with other M7 pitches and widths, then a build.

6. Not checked
==============

Grid C's IR drop was measured only on rebuilt copies of the first grid's
routed database, with the partitions at their Liberty power. The
``foe_top:ir`` row was read with the partitions at their mean-power run,
not at their 22.6 mW of full load.
