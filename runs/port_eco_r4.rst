..
   ===========================================================================
   port_eco_r4.rst : the partition's tap window mended on its routed database
   ===========================================================================

=====================================================================
Run record: the partition's tap window mended on its routed database
=====================================================================

1. Cause
========

Run p8 (partition flow of 815ed30, under the SDC that carries the top's
share of the clock path) routed clean but missed sign-off's timing on the
tap and its electrical check.

.. code-block:: text

   fail setup/func/SS: -0.006154 ns, 17 tap bits
   fail hold/func/FF:  -0.012604 ns, tap_data[490] to tap_sample[490]$_DFF_P_/D
   _36301_/B   320.00  333.48  -13.48 (VIOLATED)

Timed one corner a session on p8's routed database, every tap bit that
missed hold had 41 to 47 ps of setup to spare at SS, and every bit that
missed setup had 11 to 16 ps of hold to spare at FF, so the window was
there bit by bit. The flow's repairs had missed it because they work on
estimated wires, and the repair after global routing stopped at -4.3 ps
of hold while the trim that follows it then read -12.8 ps. The 15 slow
pins were loads of one 70-pin net driven by a BUFx10 from placement, whose
edge was set by its wire.

2. Fix
======

The partition gets an ECO stage (``flow/foe_port/eco.tcl``, ``make
port-eco``), run in two rounds on the routed database with the extracted
parasitics. It sizes up a buffer that drives a load over Liberty's limit
less 5 ps, then times every tap bit and every endpoint among the worst
2,000 paths of each kind that misses its margin, and edits each alone:
up to two BUFx2 delay buffers in front of a register short of hold, each
of the threshold flavour that leaves the best balance, and for a register
short of setup its driving buffers moved to the SLVT flavour of their size
(same outline, pins and place) and, while setup is still negative, sized
up. The nets of new, resized or moved cells lose their wires, and the
detailed router routes them and keeps every other wire. The global
router's incremental session also drops the wires of the nets around a
swapped cell (458 nets in the last second round), so those are routed
again as well. The second round
runs on the routed result of the first with its own extraction
(``flow/common/eco_extract.tcl``). The views are written from the ECO's
result, which is the partition of record.

Four faults of the first versions were found on the way, each in a run of
its own on p8's database (run p9, 7 CPUs, ``PORT_WORK`` of its own, so that
the top's run t6 kept p8's views).

- A two-corner session reads a SPEF for its first corner only unless each
  corner reads it (``flow/common/eco_spef.tcl``). The ECO read a scan path
  at +5.6 ps of hold at FF where sign-off read -0.9 ps, and the top's ECO
  scripts had the same fault.
- The flow's SDC leaves ``scan_en`` free, and its hold misses at the scan
  enable pins filled the list of worst paths and hid that scan path. The
  ECO reads the function mode's SDC, as sign-off does.
- A buffer sized up was moved by the legalizer and read 9 ps of setup too
  well once routed again, so sizing up now comes after the threshold swap
  and only on negative setup.
- The second round's router moved a tap bit that no round had touched
  (tap_sample[16], +4.6 ps before it, -4.8 ps after it), so the second
  round keeps 10 ps of setup margin against the first round's 2 ps.

3. Figures
==========

The table gives sign-off's own figures (``signoff run signoff/foe_port.toml``
with ``build/port_flow`` linked to p9's folder), except the first column,
which comes from sign-off's timing checks alone on p8.

.. list-table::
   :header-rows: 1

   * - Figure
     - p8, no ECO
     - one round
     - two rounds, flow SDC, one SPEF read
     - two rounds, function SDC, SPEF for each corner
     - final: two rounds, second at 10 ps
   * - Setup at SS, worst (endpoints)
     - -6.2 ps (17)
     - -4.6 ps (18)
     - -5.9 ps (5)
     - -4.8 ps (2)
     - +1.5 ps (tap_sample[31])
   * - Hold at FF, worst (endpoints)
     - -12.6 ps (40)
     - -0.9 ps (3)
     - -0.9 ps (1)
     - pass
     - +0.07 ps (tap_sample[16]); SS +13.4, TT +8.4 ps
   * - Electrical
     - 15 pins over 320 ps
     - pass
     - pass
     - pass
     - pass, worst slew 288.6 ps at FF
   * - Other checks
     - not run
     - pass
     - pass
     - pass (run stopped before drc)
     - pass: SIGNOFF PASS, 27 checks

The final run (ECO of this record's flow on p8's routed database, two
rounds, 36.5 minutes on 7 CPUs: 18:32 for the first round, 0:45 for the
extraction, 13:33 for the second, 1:41 for the final report and GDS, and
about 2 minutes for the views) gave SIGNOFF PASS at the partition:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        30 of 30 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS foe_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The first round put 81 delay buffers in, moved 35 buffers to SLVT and
sized 2 up, the second moved 231 buffers to SLVT. Setup is +1.5 ps at SS
and hold +0.07 ps at FF in both modes, IR drop 0.33% on VDD, power
12.27 mW at TT on the workload and cell area 4,014 um² against 3,890 um² on
p2-route-2. The figures were recorded in
``runs/signoff.csv``. Only comments of ``flow/foe_port/eco.tcl`` changed
after this run.

A trial with a hold margin of 5 ps in place of 2 ps (run p10, its own
``PORT_WORK``) put 210 delay buffers in the first round against 81 and
moved 319 buffers to SLVT in the second, and failed hold at FF by 0.11 ps
on tap_sample[16] (setup and everything else passed). That bit had
2.5 ps of hold and 12.2 ps of setup after the first round's analysis, too
little setup for a delay buffer, and the second round's routing took its
hold to 0.0 ps while its setup rose to 19.5 ps, which the second round's
wider setup margin then kept from paying for a buffer. The margin stays at
2 ps and p9 stays the partition of record.

4. What stays open
==================

The second round should judge whether a bit can pay for a delay buffer
against the first round's setup margin, not its own, and should take no
edit that turns another of the bit's slacks negative. The partition
closes with almost no hold to spare at FF on the tap (+0.07 ps), so flat timing with the top decides whether the shares that
its SDC takes (those of run t4-eco-5) hold on the new top. The top was not
yet built on these views (run t6 uses p8's, whose tap arcs differ only on
the bits that the ECO edited). The ECO stage takes about 37 minutes of
``make signoff``, most of it in the detailed router's passes over the whole
partition, although each round routes a few hundred nets.
