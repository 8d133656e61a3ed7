..
   ===========================================================================
   port_eco_r5.rst : a flavour-only third round for the partition's tap hold
   ===========================================================================

===========================================================================
Run record: a flavour-only third round for the partition's tap hold
===========================================================================

1. Cause
========

The partition of record, p9, passed sign-off alone with +1.5 ps of setup at
SS and +0.07 ps of hold at FF, the worst of both on tap bits. Flat timing of
the top's run t6 with p9 read the tap's hold at FF about 3.5 ps lower than
the partition alone, once the partitions' own clock arrival relative to the
block's mean is taken out (port 0 at +0.9 ps from the mean read -4.6 ps,
port 1 at -1.0 ps read -2.1 ps, port 2 at +6.6 ps read -10.1 ps). The
partition therefore needs a few picoseconds of hold at FF beyond its own
sign-off.

.. code-block:: text

   FLAT fast u_port0 hold_worst_ps -4.6 at u_port0/tap_sample[16]$_DFF_P_/D
   FLAT fast u_port2 hold_worst_ps -10.1 at u_port2/tap_sample[16]$_DFF_P_/D
   CLOCK fast  skew_u_port2_ps  13.4  limit 80, 2774 leaves, mean 356.1

2. Trials
=========

Two trials raised the hold margin of the ECO's two rounds from 2 ps to 5 ps
(runs p11 and p12, on p8's routed database, ``PORT_WORK`` of their own).
In p11 a bit short of hold first had the buffers that drive it alone moved
to slower threshold flavours, and the second round judged a delay buffer
against the first round's setup margin. The first round spent up to 38 ps
of setup for 10 ps of hold on some bits, because its new nets are timed
without wires, and the second round's 10 ps setup margin then moved 323
buffers to SLVT and gave back the hold. Sign-off's timing check failed:

.. code-block:: text

   fail setup/func/SS: -0.000653 ns, tap_data[452] to tap_sample[452]$_DFF_P_/D; 4 of 5536 endpoints miss
   fail hold/func/FF: -0.002313 ns, tap_data[490] to tap_sample[490]$_DFF_P_/D; 3 of 5536 endpoints miss

Run p12 added a round on p11's routed result that changes flavours only.
It mended tap_sample[452], but tap bits 490, 149 and 466 stayed 2.2, 0.4
and 0.8 ps short of hold at FF, since every buffer in front of them was
already RVT and their setup (5.5 to 9.9 ps) could not pay for another
delay buffer. Both trials were discarded.

3. Fix
======

The first two rounds stay as they were for p9, with a hold margin of 2 ps.
A third round (``flow/foe_port/eco_flavour.tcl``) runs on the second's
routed result with its own extraction and changes threshold flavours only,
which keep each cell's outline, pins and wires, so that its timing is
exact and nothing is routed again. A bit short of a 5 ps hold margin has
the buffers that drive it alone moved to slower flavours, nearest first,
while its setup keeps 1 ps, and a bit short of setup has them moved to
faster ones. An edit that lowers the bit's worst margin, or turns one of
its slacks negative, is undone. The slack and driver procedures that both
scripts use moved to ``flow/foe_port/eco_paths.tcl`` unchanged.

Run p13 took p9's second-round database and ran the new stage on it, which
is what the flow's ECO stage does from p8's routed database, since the two
earlier rounds did not change. The round took about 4 minutes on 7 CPUs
(extraction, the flavour session, and the final report and GDS).

.. code-block:: text

   worst slack max 1.58
   worst slack min 0.07
   [INFO FLW-0969] 617 endpoints: 275 buffers moved to another flavour, 48 endpoints short of the margins
   worst slack max 0.32
   worst slack min 2.17

The 48 bits short of the margins are bits whose setup could not pay for
5 ps of hold. Sign-off then passed:

.. code-block:: text

   PASS  slack        30 of 30 items passed
   figures: ... power_mw=12.26 period_ns=0.888 setup_slack_ns=0.0002 hold_slack_ns=0.002175
   SIGNOFF PASS foe_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

4. Before and after
===================

The table below compares the partition of record before and after the
third round, from sign-off's own figures.

===================================  ==============  ==============
Quantity                             p9              p13
===================================  ==============  ==============
Setup, func, SS                      +1.5 ps         +0.2 ps
Hold, func and shift, FF             +0.07 ps        +2.2 ps
Cell area                            4,014 um²       4,014 um²
Power at TT, workload                12.27 mW        12.26 mW
Sign-off                             PASS            PASS
===================================  ==============  ==============

5. What stays open
==================

The third round buys hold at FF with setup at SS, and the partition's
setup is now 0.2 ps, so flat timing depends on the partitions' clock
arriving no earlier than the mean that the tap budget assumes. With the
top's run t6-eco, flat timing read the tap's worst setup at SS +3.5 ps and
its worst hold at FF -1.2 ps (tap_sample[141] of port 2), so the tap bits
are still short at FF by about a picosecond (``runs/top_eco_r9.rst``).
The clock-to-output tables of the partition's timing views hold one value
per arc, which the top reads 13.3 ps longer at FF than flat timing does on
the accumulate bus, and the same single tables may account for the tap's
gap. That is the next item to settle.
