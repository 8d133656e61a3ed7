..
   ===========================================================================
   top_route_r6.rst : sign-off of t4-eco-4, threshold swaps on the routed top
   ===========================================================================

==========================================================================
Run record: sign-off of t4-eco-4 and threshold swaps on the routed top
==========================================================================

1. Sign-off of t4-eco-4 (t4-eco-4-signoff)
==========================================

The top's whole sign-off ran on t4-eco-4 from the checkout at ae2df3f,
with the DRC row taken out of ``signoff/pending`` beforehand (7 jobs on
CPUs 0 to 6, 1 h 11 min). Routing, LVS and the DRC deck passed, so the
database written before the extraction (3542d54) closes the faults of
t4-eco-3. Timing is that of t4-eco-3, since the wires only gained their
patches.

.. code-block:: text

   OPEN  electrical   11 of 13 items passed, 453 s
     fail slew/func/SS: 3 pins over; worst _50989_/Y 0.3307 ns (at most 0.32)
   OPEN  slack        29 of 36 items passed, 458 s
     fail setup/func/SS: -0.041962 ns, u_acquire.u_lane0.absolute_data[109]$_DFF_P_/QN to
          u_acquire.u_lane0.rank_magnitude[29]$_DFF_P_/D; 45 of 21214 endpoints miss
   PASS  lvs          7 of 7 items passed, 1048 s
   PASS  routing      6 of 6 items passed, 1471 s
   PASS  drc          3 of 3 items passed, 3586 s
     note: the deck ran on 118 of the die's 588 windows; --seed draws others
     note: 47030 markers lie in 17 rules that stock blocks break too, and are not judged
   SIGNOFF OPEN foe_top (not signed off): 27 passed; open: slack, electrical, record

Note that the DRC deck samples 118 of the die's 588 windows. The other
windows have not been checked.

2. Why the scan lanes missed setup
==================================

The worst path runs from ``u_lane0.absolute_data[109]`` to
``u_lane0.rank_magnitude[29]`` in the same lane. Its launch flop hangs
from leaf buffer 43 behind one ECO delay buffer and is clocked at 607.4 ps
with the late derate, and its capture flop hangs from leaf 61 at 515.0 ps
(1,402.8 ps less the period) with the early derate. The two leaves part
right after ``clkbuf_0_gclk_acc_regs``. The 49.0 ps of reconvergence
credit give back the derate on the common path, and the remaining 43 ps
of the 92.4 ps between the two clocks fall against the path. The data
path itself takes 832 ps, 478 ps of it in RVT cells, of which 150 ps are
one hold buffer (``hold21435``, HB4xp67 in R) that an earlier hold repair
put on a branch of the launch flop. The repair session timed
the new clock nets with their pin loads and left these paths at its 10 ps
margin. Routed, they missed by up to 42 ps.

3. Threshold swaps on the routed database
=========================================

The kit's R, L and SL flavours of a cell differ only in their implant
layers (the three LEF files were compared cell by cell, 424 pairs of
flavours, with no other difference), so a swap keeps
every pin and wire, and the extracted parasitics stay valid. A third ECO
session, ``flow/foe_top/eco_swap.tcl``, times the routed database with the
SPEF extracted at the end of the repair session and swaps flavours only.
The trials below shaped it, each run in a variant folder of its own on a
copy of t4-eco-4:

- The resizer's own threshold move (``repair_timing -sequence vt_swap``)
  closed setup in the flow's timing (-41.96 to +0.03 ps with 217 swaps),
  but it replaced two HB4xp67 hold buffers by BUFx4, a cell of another
  outline, and the database it left had 496 nets without wires. The swaps
  are therefore made one cell at a time with ``replace_cell``, which kept
  every wire in a trial of its own.
- The swap marks the cell's nets for the global router, which crashed the
  session unless the router first held the database's routes
  (``global_route -start_incremental``). Ending that incremental pass
  routes the marked nets again and drops their detailed wires (671 nets),
  so it is never ended.
- The eleven delay buffers on the scan input of the MAC multiplexer were
  set to R, to delay the MAC tree in shift for the receive FIFO's hold. A
  session with the shift SDC then found the transmit FIFO's words into
  ``u_mac_tx.data_q`` failing hold by 10.6 ps at FF and 62.7 ps at SS.
  The swap added about 42 ps at FF, and more at SS. The receive FIFO's
  memory hangs from an early MAC leaf (284 ps at FF before the swap) and
  the parser from a late core leaf (360 ps), while the transmit FIFO's
  memory hangs from an early core leaf (300 ps) and ``u_mac_tx`` from a
  late MAC leaf, so no single delay of the MAC tree holds both FIFOs at
  every corner. The swap was dropped.
- The names that the timer gives for flops carry plain brackets, where the
  database and name patterns need them escaped, so the first loops skipped
  every flop of the scan lanes. Their margins were also given in seconds,
  where the timer works in ps, which left them with no margin at all.

The session checks that no cell changed its outline and that no net lost
its wires, and stops with an error otherwise. The wire check was run once
on a bad input, the trial that ended the incremental pass:

.. code-block:: text

   [ERROR FLW-0940] 671 nets lost their wires
   Error: eco_swap_bad.tcl, 226 FLW-0940

4. Run t4-eco-5 (f785da8)
=========================

The swap session and the final stage were run by hand at f785da8 on a copy
of t4-eco-4 (8 threads on CPUs 7 to 14, 12 min for the swaps and 15 min
for the final report and GDS), in a variant folder of its own that then
replaced the variant ``eco``. The clock and repair sessions are those of
t4-eco-4, whose inputs did not change, and the stage's stamp was written
afterwards on the inputs of f785da8. The session's own lines:

.. code-block:: text

   worst slack max -41.96
   worst slack min -12.23
   [INFO FLW-0941] 308 endpoints below the setup margin
   [INFO FLW-0942] 231 threshold swaps for setup
   worst slack max 0.03
   [INFO FLW-0939] 9 threshold swaps for slew
   [INFO FLW-0931] 241 endpoints below the hold aim
   [INFO FLW-0932] 234 threshold swaps for hold
   worst slack max 0.03
   worst slack min -4.36
   tns max 0.00

The setup margin of 5 ps was not reached everywhere, and the worst setup
path was left at +0.03 ps. The hold left at -4.36 ps is on tap bits of
port 0 at FF, whose only cell is the top's port buffer, already in R. The
SLVT share of the top's cells rose from 8.84% to 9.15%.

5. Sign-off of t4-eco-5 (t4-eco-5-signoff)
==========================================

The top's whole sign-off ran on t4-eco-5 from the checkout at f785da8, with
the electrical row taken out of ``signoff/pending`` beforehand (8 jobs on
CPUs 0 to 7, 1 h 12 min):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 402 s
   OPEN  slack        33 of 36 items passed, 406 s
     fail hold/func/FF: -0.000539 ns (at least 0), u_acquire.u_issue.event_word[4]$_SDFF_PP0_/QN to
          u_records.write_first_q[4]$_DFF_P_/D; 1 of 21191 endpoints miss
     fail hold/shift/TT: -0.012414 ns (at least 0), u_rx_fifo.memory_q[0][48]$_DFFE_PP_/QN to
          u_parser.out_tag_q[0]$_DFFE_PP_/D; 4 of 21214 endpoints miss
     fail hold/shift/FF: -0.029122 ns (at least 0), u_rx_fifo.memory_q[0][48]$_DFFE_PP_/QN to
          u_parser.out_tag_q[0]$_DFFE_PP_/D; 48 of 21214 endpoints miss
   PASS  lvs          7 of 7 items passed, 931 s
   PASS  routing      6 of 6 items passed, 1075 s
   PASS  ir           2 of 2 items passed, 1160 s
   PASS  drc          3 of 3 items passed, 3128 s
   PASS  clocks       13 of 13 items passed, 4291 s
   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF OPEN foe_top (not signed off): 28 passed; open: slack, record

The worst slacks of each mode and corner, from the run's timing tables, are
given below in ps.

=====  ======  ==========  =========
Mode   Corner  Setup       Hold
=====  ======  ==========  =========
func   SS      +0.06       +5.5
func   TT      +62.6       +10.2
func   FF      +94.1       -0.5
shift  SS      +5,263.9    +7.0
shift  TT      +5,459.9    -12.4
shift  FF      +5,568.5    -29.1
=====  ======  ==========  =========

IR drop came to 1.00% on VDD and 0.99% on VSS, and the other checks (power,
equivalence, crossings, bench, coverage, mutants, gate-level simulation,
SDC and exceptions) passed as for t4-eco-4.

The table compares the failing classes with t4-eco-3, whose timing
t4-eco-4 shares.

=================================  ===============  ===============
Item                               t4-eco-3         t4-eco-5
=================================  ===============  ===============
Setup, func, SS (ps)               -42.0 (45)       pass
Hold, func, SS (ps)                -12.3 (1)        pass
Hold, func, FF (ps)                -1.2 (4)         -0.5 (1)
Hold, shift, SS (ps)               -10.8 (1)        pass
Hold, shift, TT (ps)               -12.4 (6)        -12.4 (4)
Hold, shift, FF (ps)               -29.1 (66)       -29.1 (48)
Slew pins over 320 ps at SS        3                0
Routing, DRC, LVS                  fail (patches)   pass
=================================  ===============  ===============

Counts of failing endpoints are in brackets. The hold left in function mode
is one path at FF from ``u_issue.event_word[4]`` to
``u_records.write_first_q[4]``, short by 0.5 ps. The hold left in shift is
the receive FIFO's memory words read by the parser, whose data paths hold
no cell with a slower flavour left. Their launch flops hang from the MAC
tree, which in shift arrives about 76 ps ahead of the parser's leaf at FF,
and Section 3 shows why the MAC tree itself can't be moved.

The project's own checks on t4-eco-5 (``make -k`` of the seven checks at
f785da8, CPUs 8 to 14):

================================  ==========================================
Check                             Result
================================  ==========================================
Flat timing, SS                   setup -14.1 ps (1,084 endpoints, the
                                  worst at tap registers inside each
                                  partition, port 3 worst), hold -1.0 ps
                                  (1 endpoint outside the partitions)
Flat timing, FF                   setup +99.5 ps, hold -15.5 ps (1,168
                                  endpoints, the worst at tap registers
                                  inside each partition)
Clock report                      pass at both corners, as t4-eco-3
Idle power                        5.65% (306.1 mW full, 17.3 mW idle)
SLVT share                        16.30% of 169,985 cells (top 9.15%)
Utilization                       fail, 61.5% partition and 31.6% top;
                                  channels 11.916 um and strip pass
Scan shift                        40 of 40 chains at the top, 8 of 8 in
                                  the partition (20,071 and 2,774 flops)
Four-state reset check            pass
================================  ==========================================

The scan lanes have left the flat setup misses, whose worst is now a tap
register inside port 3. The tap registers inside the partitions remain on
both sides of their window.

6. Next
=======

- Delay the receive FIFO's read data for hold in shift: 30 to 40 ps at FF
  on each memory word into the parser fits the 142 ps of slack that these
  crossings keep against their maximum delay in function mode. That takes
  new cells and a route of their nets.
- Let the hold swaps move the launch register as well, which could close
  the 0.5 ps path at FF.
- The tap's window between setup at SS and hold at FF inside the
  partitions (flat timing) is still spent by the derates on unshared clock
  paths.
- Take the bank straps into ``flow/foe_top/pdn.tcl`` at the next run of the
  floorplan, and the banks' clock lead of 24.1 ps towards the plan's 40 ps.
