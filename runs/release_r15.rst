..
   ===========================================================================
   release_r15.rst : transmit queue, start at time_sync, scan_en timing
   ===========================================================================

=====================================================================
Run record: transmit queue, start at time_sync and scan_en in shift
=====================================================================

1. Starting point
=================

Release 1.0 (ed63191) had two RTL faults and one sign-off gap:

- the record builder let the transmit FIFO take 15 words, counting the
  output register of ``foe_mac_tx`` as the sixteenth place, but that
  register is loaded only after the write pointer has crossed to
  ``clk_mac``, so sixteen one-word records made in consecutive cycles lost
  the last one at about half the phases of ``clk_mac``;
- a burst queue decides its start in the cycle before T = S and masked the
  decision only with ``sync_pulse``, the registered ``time_sync``, so a
  ``time_sync`` at T = S - 1 still started the acquisition;
- both levels held ``scan_en`` by case analysis in both sign-off modes, so
  no session timed it.

2. Mends
========

The transmit FIFO now returns a place to the writer only when
``mac_tx_ready`` takes the word that ``foe_mac_tx`` presents, also across a
core reset, and the record builder lets the FIFO take all 16 words
(6d3448a). The returned pointer is the read pointer less the reader's held
flag, which moves by at most one per cycle.

The first mend of the start masked it with the ``time_sync`` pin of the
deciding cycle (6d3448a), and also the late drop. Bench run ``sync_edge``
showed the second mask wrong by one cycle, since the late drop acts on the
previous cycle's T (0e4eceb). The first run of that RTL then failed setup
after the tree on the path from the ``time_sync`` pin at the south edge to
the sequencer in the north band:

.. code-block:: text

   time_sync (in) ... u_sequencer.g_queue[3].u_queue.inflight_q[0]$_SDFFE_PP0P_/D
     581.0 1234.3 v input external delay
                            1641.3   data arrival time
                            1383.8   data required time
                            -257.5   slack (VIOLATED)

The pin leaves 150 ps to the sequencer's early ungated leaves, which the
wire alone takes, so that run was stopped at global routing. The start is
now undone in the cycle in which ``sync_pulse`` rises (23812d4): the start
strobe to the partition is withheld, the entry is reported with code 7, and
its slot and its count in flight are given back. Every path of the undo
starts at a register.

The shift constraints of both levels leave ``scan_en`` free as an input of
``scan_clk`` with the tester's budget, 4,000 ps at the top and 4,500 ps at
the partition (12584bd). The shift sessions then time setup and hold at
every SE pin, and the capture paths at ``scan_clk``. The ECO's shift
session repairs hold with the same constraints.

3. Build (p14, t20)
===================

``make signoff SIGNOFF_RECORD=--record`` ran in a fresh clone with an empty
``build/``. The partition's flow ran at 12584bd from 19:35 to 20:18, and
no later commit changed one of its inputs, which its stamps confirmed at
23812d4. The top ran at 23812d4 from 21:22: synthesis to the routed
database in 1 h 28 min (detailed route 29 min 54 s, 0 violations), the ECO
in about 1 h 4 min, and sign-off with the own checks from 23:54 to 00:28.
The partition came out as p13 again in every figure of its functional
mode.

The top's first sign-off failed on one item of the crossings check, which
still named the read pointers' top bits that synthesis no longer merges
with their Gray copies:

.. code-block:: text

   fail synchroniser/u_rx_fifo.publish_gray_q: u_rx_fifo.read_ptr_q[3], u_tx_fifo.read_ptr_q[4]: matches no crossing ...

The list was corrected (4217c3f), and the top's sign-off ran again on the
same databases from 01:36 to 02:10:

.. code-block:: text

   PASS  crossings    9 of 9 items passed, 179 s
   PASS  slack        36 of 36 items passed, 204 s
   setup/shift/SS 2.9988 ns (at least 0), scan_en to u_acquire.u_accumulate_p3.in_data[91]$_DFF_P_/SE
   hold/func/FF 0.005799 ns (at least 0), u_acquire.u_lane0.absolute_sign[0]$_DFF_P_/QN to u_acquire.u_lane1.absolute_data[11]
   SIGNOFF PASS foe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The partition's sign-off at 23812d4 read:

.. code-block:: text

   setup/shift/SS 5.0582 ns (at least 0), scan_en to tap_sample[402]$_DFF_P_/SE
   hold/shift/FF 0.000852 ns (at least 0), scan_en to acc_data[27]$_SDFFE_PP0P_/SE
   SIGNOFF PASS foe_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

4. Results
==========

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (p13, t18-eco)
     - This run (p14, t20-eco)
   * - Partition setup at SS, func (ps)
     - +0.2
     - +0.2
   * - Partition hold at FF, func and shift (ps)
     - +2.2 and +2.2
     - +2.2 and +0.9 (``scan_en`` to an SE pin)
   * - Partition ``scan_en`` setup in shift at SS (ns)
     - not timed
     - +5.06
   * - Top setup at SS, func (ps)
     - +7.5
     - +5.5
   * - Top hold at FF, func and shift (ps)
     - +7.9 and +7.1
     - +5.8 and +5.8
   * - Latest clk_core leaf at SS (ps)
     - 596.3
     - 591.6
   * - Mean clk_core arrival at SS (ps)
     - 583.8
     - 581.2
   * - Flat timing, SS setup and FF hold (ps)
     - +5.2 and -0.8
     - +3.6 and -0.8 (10 endpoints)
   * - Idle power (% of full load)
     - 6.46
     - 6.42
   * - SLVT share
     - 21.58%
     - 21.65%
   * - Top IR drop at full load, VDD and VSS
     - 1.02% and 1.03%
     - 1.01% and 1.20% (193.4 mW)

The last ECO session's input setup gap of 14 ps cleared the latest leaf,
as trial t19 had shown. Flat hold at FF still misses by 0.8 ps at
``u_port3/tap_sample[141]``, as on t18-eco, and its cause in port 3's clock
chain was not traced on this run.

5. Not run
==========

``signoff run --release`` passed on p14 at 4217c3f (28 checks). It was
not run on t20-eco, and ``make views`` was not run on this build.

.. image:: foe_top_place_r15.png

.. image:: foe_top_route_r15.png

The pictures show t20-eco placed (wires left out) and routed, written by
``scripts/layout_image.tcl``.
