..
   ===========================================================================
   top_release_r14.rst : column straps through the ECO, release build
   ===========================================================================

=========================================================
Run record: column straps through the ECO, release build
=========================================================

1. Starting point
=================

With the first grid the top dropped 1.96% on VDD and 2.10% on VSS over the
full-load window, against its 1.5% share (t13-eco, ``foe_top:ir``). One
more M5 strap of each net in each column between a port's two banks, with
M7 straps at 5.4 um (grid F), read 1.01% and 1.03% on a rebuilt copy and
routed cleanly up to the ECO (t15). There the shift session's route
stopped twice on pins without access points and its third attempt stood
still at 440 violations (``runs/top_grid_r13.rst``).

2. Unchanged cells locked (t16 trial)
=====================================

The ECO's clock, repair and shift sessions legalized their new and resized
cells with ``detailed_placement`` alone, which also moved neighbours, whose
wires the router then took up. The last session already locked every cell
that kept its master. The trial gave the three other sessions the same
lock (``flow/common/eco_place.tcl``) and ran the ECO of eco.mk on t15's
routed database. The shift session then had 2,635 nets to route instead
of 3,770, and the router's first pass left 3,121 violations instead of
5,873. It stopped at the same two pins as on t15, however:

.. code-block:: text

   [INFO FLW-0928] 2635 nets to route after the ECO
   [ERROR DRT-1231] Pin u_rx_fifo.memory_q\[4\]\[9\]$_DFFE_PP_/SI does not have access point
   [WARNING FLW-0977] route attempt 1 stopped at u_rx_fifo.memory_q\[4\]\[9\]$_DFFE_PP_/SI, wires of 5 nets removed
   [ERROR DRT-1231] Pin u_acquire.u_refine.peak_word\[51\]$_DFFE_PP_/SE does not have access point
   [WARNING FLW-0977] route attempt 2 stopped at u_acquire.u_refine.peak_word\[51\]$_DFFE_PP_/SE, wires of 5 nets removed

The third attempt went from 3,383 violations to 211 in four iterations and
then stood at 211 for the remaining 36, each of which took no time. Both
flops lie away from the columns (188.1, 150.1 and 319.1, 130.1 um), and
their neighbours were the same before and after the ECO's legalization.
The router's own DRC engine (``drt::check_drc``), run on the database
that the session wrote, found no short at all where the router's report
listed 81, so the 211 markers were at least partly left over from the
stopped attempts. The trial was ended in the last session, to keep memory
free for the release build.

3. Diagnosis
============

Every attempt after a stop runs in the same OpenROAD session and starts
from the markers of the one before. The route from guides of the same
placement, on the other hand, had reached 0 violations on every build
(t13, t14, t15). The shift session therefore removes every signal wire and
routes the whole top from its guides (``flow/foe_top/eco_shift.tcl``). The
sessions after it time the new wires from their own extraction, and the
last session still routes only what it changes, with every unchanged cell
locked. The lock is kept in every session, since it cuts the nets that the
last session must route.

4. Release build at 6f3ff17 and 1cb071e (t17)
=============================================

``make signoff SIGNOFF_RECORD=--record`` ran in a fresh clone with an empty
``build/``, started at 6f3ff17 (grid F and the lock) at 22:55. The full
route of the shift session was committed as 1cb071e while the partition
and the top's base flow ran, and the clone was brought to it before its
ECO stage began, so that every stage ran on the inputs of 1cb071e.

The partition came out as p13 again and passed sign-off with 27 checks
(``signoff run --release`` on it: 28). The top's base flow routed with 0
violations (487,292 um, 638,062 vias, as on t15). In the ECO, the shift
session's route from guides took 22 min 31 s and reached 0 violations
without a stop, and the last session routed its 744 nets to 0 violations.

Sign-off of the top read IR drop within its share at full load, and its
DRC deck, LVS and routing checks passed on grid F:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 538 s
           note: static, with ideal supplies: VDD over its 85 pin shapes on M7; VSS over its 86 pin shapes on M7
   PASS  drc          3 of 3 items passed, 1212 s
   Percentage drop  : 1.02 %        (ir/VDD.log)
   Percentage drop  : 1.03 %        (ir/VSS.log)
   figures: ... power_mw=193.3 ...

Each partition counted there with the 22.57 mW of its own full-load run,
where t13-eco had been read with 12.26 mW, so the drop fell although the
top's analysis carries 41 mW more. Three misses remained, and the top's
verdict was SIGNOFF FAIL:

.. code-block:: text

   fail slew/func/SS: 9 pins over; worst _63979_/A 0.5428 ns (at most 0.32), _65198_/A 0.5428 ns (at most 0.32)
   fail capacitance/func/SS: 3 pins over; worst wire21856/Y 28.25 fF (at most 23.04), wire21858/Y 27.74 fF (at most 23.04)
   fail setup/func/SS: -0.11987 ns (at least 0), u_acquire.u_accumulate_p0.sum_words[99]$_DFF_P_/QN to u_acquire.u_lane1.absolute_data[110]$_DFF_P_/D; 36 of 21214 endpoints miss, by 2.194 ns in all
   CLOCK slow  insertion_ps                  596.3  latest leaf, limit 595 at slow
   FLAT fast u_port3 hold_worst_ps -0.8 at u_port3/tap_sample[141]$_DFF_P_/D

The cells ``wire21856`` to ``wire21858`` are HB1xp67 hold cells that the
last session's ``repair_design`` put on four nets over the slew limit
after the new route. The ECO sessions repair without the flow's dont-use
list, so that hold repair can take HB4xp67, and the resizer took the
weakest cell that met the limit on its own estimate. The latest leaf lies
in port 0, whose register mean read 586.7 ps in flat timing where the
session had placed it at 581.9 ps with the gap of t8-eco. The gaps of the
incremental route no longer held after a full route:

.. list-table::
   :header-rows: 1

   * - Partition
     - Session, with the gap of t8-eco (ps)
     - Flat timing (ps)
     - Gap of t8-eco
     - Gap of t17-eco
   * - ``u_port0``
     - 581.9
     - 586.7
     - 2.4
     - 7.2
   * - ``u_port1``
     - 581.3
     - 581.1
     - 7.9
     - 7.7
   * - ``u_port2``
     - 578.3
     - 582.8
     - 3.1
     - 7.6
   * - ``u_port3``
     - 578.9
     - 584.0
     - 2.8
     - 7.9

The flat hold miss at FF (-0.8 ps, 7 tap bits of port 3) follows from the
same late arrival at that partition.

5. Fixes
========

The last session sets the flow's dont-use list for its slew repair alone
(5a6fbd9), so that the resizer buffers with BUF cells, and takes the
partition gaps of t17-eco (ed63191). Every stage up to the ECO is
unchanged, and the flow is deterministic at its fixed thread counts, so
the ECO's last session starts from the same database as on t17-eco. The
clone was brought to ed63191 and ``make signoff SIGNOFF_RECORD=--record``
ran again in it, which redid the partition's sign-off, the top's ECO and
sign-off, and the project's own checks. Every earlier stage was found up
to date by its content stamp.

6. Release build at ed63191 (t18)
=================================

The second pass ran from 02:06 to 03:42. The ECO's sessions up to the last
one gave the same figures as on t17 (175 clock delay buffers, 750 buffers
sized, 44 hold buffers in shift, and 67,100 nets routed from guides to 0
violations). The last session
buffered its four slew nets with BUF cells and routed 746 nets to 0
violations. Both levels passed sign-off:

.. code-block:: text

   SIGNOFF PASS foe_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS foe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``signoff run --release`` then passed at ed63191 on the partition (28
checks, 6 min 45 s) and on the top (30 checks, 37 min 33 s, its DRC deck
taking 2,244 s), and ``make views`` wrote the 24 hand-off views in 3 min
24 s.

The top's figures before and after are listed below (sign-off of t17-eco
and t18-eco, and the own checks of each pass).

.. list-table::
   :header-rows: 1

   * - Figure
     - t17-eco
     - t18-eco
   * - Setup at SS, func (ps)
     - -119.9 (36 endpoints)
     - +7.5
   * - Hold at FF, shift and func (ps)
     - +7.1
     - +7.1 and +7.9
   * - Slew and capacitance
     - 9 and 3 pins over
     - pass
   * - IR drop at full load, VDD and VSS
     - 1.02% and 1.03%
     - 1.02% and 1.03% (193.3 mW)
   * - Flat timing, SS setup and FF hold (ps)
     - -119.9 and -0.8
     - +5.2 and -0.8
   * - Latest clock leaf at SS (ps)
     - 596.3
     - 596.3

The new partition gaps changed nothing in the clock. The session now read
every partition over its aim, but made the same three swaps as on t17:

.. code-block:: text

   final: u_port0 before, mean 586.7 ps at SS with its gap, clock pin 236.8 ps at FF, tap setup 24.7 ps
   final: u_port0 after, mean 586.7 ps at SS with its gap, clock pin 236.8 ps at FF, tap setup 24.7 ps
   final: u_port3 before, mean 586.4 ps at SS with its gap, clock pin 238.6 ps at FF, tap setup 23.3 ps
   final: u_port3 after, mean 584.0 ps at SS with its gap, clock pin 238.0 ps at FF, tap setup 21.2 ps

Port 0's first chain buffer (``clock_leaf_74116504``, BUFx4 in RVT) has a
faster flavour, so its swap was undone because it took the tap's setup at
the partition pins below the session's margin of 19 ps, which is 2 ps and
the 17 ps by which the top alone read the tap better than flat timing on
t6-eco. On t18-eco that gap is about 14 ps: the session read 24.7, 19.3,
21.2 and 21.2 ps at the four partitions' pins, and flat timing read 10.3,
5.2, 7.0 and 7.4 ps at their tap registers. The latest leaf and the flat
hold miss at FF, both caused by the partitions' late arrival, are listed
as ``clock_insertion`` and ``flat_hold`` in ``signoff/pending``. Section 7
measures the input setup gap on the full route, as was done for the
partition gaps.

The routed top of release 1.0 is shown below (wires drawn, run t18-eco).

.. image:: foe_top_route_r14.png
   :width: 100%

7. Input setup gap of the full route (t19 trial)
================================================

After the release, the last session alone was run again on a copy of the
release build, from t18-eco's swap database, with the input setup gap set
to 14 ps (``ECO_FINAL_INPUT_SETUP_GAP``, margin 16 ps). It then made six
swaps on the partitions' clock chains, and its route ended with 0
violations:

.. code-block:: text

   final: u_port0 after, mean 577.9 ps at SS with its gap, clock pin 234.0 ps at FF, tap setup 16.3 ps
   final: u_port1 after, mean 581.1 ps at SS with its gap, clock pin 234.2 ps at FF, tap setup 19.3 ps
   final: u_port2 after, mean 579.1 ps at SS with its gap, clock pin 236.6 ps at FF, tap setup 17.7 ps
   final: u_port3 after, mean 579.8 ps at SS with its gap, clock pin 236.8 ps at FF, tap setup 17.3 ps

The project's flat timing and clock report on the trial's netlist and SPEF
both passed:

.. code-block:: text

   FLAT slow setup_wns_ps 4.3 tns_ps 0.0 failing 0 hold_wns_ps 17.7 tns_ps 0.0 failing 0 parasitics spef
   FLAT fast setup_wns_ps 96.9 tns_ps 0.0 failing 0 hold_wns_ps 0.0 tns_ps 0.0 failing 0 parasitics spef
   CLOCK slow  insertion_ps                  590.7  latest leaf, limit 595 at slow
   CLOCK slow  mean_ps                       581.2  aim about 560 at slow

Flat hold at FF is met with no margin. Sign-off was not run on the trial,
and the gap is not in the flow, so release 1.0 keeps the two misses. The
change goes into ``flow/foe_top/eco.mk`` with the ECO stage and a
``make signoff`` from a fresh checkout.

8. Not run
==========

No trial measured the new input setup gap before the release. The first
pass's ECO was not repeated with the dont-use change alone, so the effect
of each of the two fixes is not known apart, though the new gaps changed
no swap. ``drt::check_drc`` on t13-eco's shift database, as a baseline for
the 697 results that it gave on the t16 trial's, was stopped to keep
memory free for the release build.
