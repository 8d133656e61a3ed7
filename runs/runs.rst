..
   ===========================================================================
   runs.rst : table of flow runs
   ===========================================================================

=============
Table of runs
=============

Every run that decided something is listed below, newest last. Slacks are at
SS with OCV and uncertainty, from the stage reached, and are in ps. A dash
means that the figure does not exist at that stage.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - R
     - Stage
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - p4-gp-1
     - RTL of c31e23d
     - ``foe_port``
     - 4
     - global placement
     - -16
     - not kept
     - -
     - 0 tiles
     - -
     - 5,031
     - ``port_place_r2.rst``
   * - p4-gp-5
     - RTL of 2aae7b9
     - ``foe_port``
     - 4
     - global placement
     - 0 (+48.9)
     - 0
     - -
     - 0 tiles
     - -
     - 5,031
     - ``port_place_r2.rst``
   * - p2-gp-7
     - 793657a
     - ``foe_port``
     - 2
     - global placement
     - 0 (+75.3)
     - 0
     - -
     - 0 tiles
     - -
     - 3,660
     - ``port_place_r2.rst``
   * - t4-synth
     - RTL of 2aae7b9
     - ``foe_top``
     - 4
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 45,684 with macros
     - ``first_synthesis.rst``
   * - t2-synth
     - fc75a43
     - ``foe_top``
     - 2
     - synthesis on the placed partition's views
     - -
     - -
     - -
     - -
     - -
     - 23,492 with macros (53,871 own cells)
     - ``first_synthesis.rst``
   * - t2-fp
     - 6613f49
     - ``foe_top``
     - 2
     - floorplan
     - -
     - -
     - -
     - -
     - -
     - 7,859 cells, 38% of free core
     - ``top_floorplan_r2.rst``
   * - t2-gp-8
     - flow of the next commit
     - ``foe_top``
     - 2
     - global placement
     - -116.4
     - -27,060
     - -
     - 30% of tiles (placer estimate)
     - -
     - 8,077.5 cells, 45.1% of free core
     - this table only
   * - p2-cts-1
     - 4030637 with 15 ps hold margin
     - ``foe_port``
     - 2
     - global route (stopped)
     - -19.4
     - not kept
     - +8.3 after repair
     - 0
     - -
     - -
     - ``port_route_r2.rst``
   * - p2-route-2
     - 4030637
     - ``foe_port``
     - 2
     - GDS, sign-off
     - +2.6
     - 0
     - +0.3 (FF)
     - 0
     - 0
     - 3,889.6, 61.5%
     - ``port_route_r2.rst``
   * - t2-gp-9
     - 8c80bbe
     - ``foe_top``
     - 2
     - global placement
     - not kept
     - not kept
     - -
     - placer estimate only
     - -
     - 9,142 cells, 40.1% of free core
     - ``top_route_r2.rst``
   * - t2-dp-9
     - 8c80bbe
     - ``foe_top``
     - 2
     - detailed placement (failed)
     - -
     - -
     - -
     - -
     - -
     - 2,146 cells unplaced
     - ``top_route_r2.rst``
   * - t2-cts-5
     - c224fff
     - ``foe_top``
     - 2
     - clock tree
     - -286.4
     - -242,663
     - -11.6
     - -
     - -
     - -
     - ``top_route_r2.rst``
   * - t2-cts-6
     - ad3465f
     - ``foe_top``
     - 2
     - clock tree
     - -9.3
     - -1,645.8
     - -11.0
     - -
     - -
     - -
     - ``top_route_r2.rst``
   * - t2-grt-7
     - ad3465f
     - ``foe_top``
     - 2
     - global route (stopped)
     - -
     - -
     - -
     - 745 tracks at iteration 25
     - -
     - -
     - ``top_route_r2.rst``
   * - t2-grt-8
     - ad3465f with route.tcl
     - ``foe_top``
     - 2
     - global route with overflow, stopped in the incremental route after repair
     - not reached
     - not reached
     - -
     - 3,418 tracks
     - -
     - -
     - ``top_route_r2.rst``
   * - t3-gp-1
     - 4d1d15f
     - ``foe_top``
     - 2
     - global placement, outline 415.53 by 138.51 um
     - -86.5 (ideal clocks)
     - -13,723
     - -
     - -
     - -
     - not kept
     - ``top_route_r3.rst``
   * - t3-cts-1
     - 4d1d15f
     - ``foe_top``
     - 2
     - clock tree and repair
     - -7.1
     - not kept
     - -14.7
     - -
     - -
     - not kept
     - ``top_route_r3.rst``
   * - t3-grt-1
     - 4d1d15f
     - ``foe_top``
     - 2
     - global route and repair
     - -52.6
     - -58,278
     - -31.9
     - 0 tracks
     - -
     - not kept
     - ``top_route_r3.rst``
   * - t3-route-1
     - 4d1d15f
     - ``foe_top``
     - 2
     - detailed route, GDS, sign-off (crossings listed in 29ab1dd)
     - -75.9 (flat, SPEF)
     - -5,144
     - -4.5 SS, -33.8 FF (flat)
     - 0 tracks
     - 0
     - 8,868 own cells
     - ``top_route_r3.rst``
   * - t3-eco-1
     - c757e75
     - ``foe_top``
     - 2
     - timing repair on t3-route-1, stopped in the detailed route
     - -59.9 (flow SDC, extracted)
     - -96,786
     - -69.4
     - -
     - 877,890 at 30% of the first pass
     - -
     - ``top_route_r3.rst``
   * - t3-grt-3
     - 95e8d0d
     - ``foe_top``
     - 2
     - global route and repair, reworked tree
     - -6.5
     - -112
     - -6.8
     - 0 tracks
     - -
     - not kept
     - ``top_route_r3.rst``
   * - t3-route-3
     - 95e8d0d
     - ``foe_top``
     - 2
     - detailed route and GDS, reworked tree; sign-off in ``top_route_r4.rst``
     - -22.6 (flat, SPEF)
     - -21,432
     - +0.9 SS, -21.0 FF (flat)
     - 0 tracks
     - 0
     - not kept
     - ``top_route_r3.rst``
   * - t3-signoff-3
     - 6c5bea8 on the database of t3-route-3
     - ``foe_top``
     - 2
     - sign-off: SIGNOFF OPEN, 26 checks passed, ir, slack, electrical and record open
     - -9.1
     - not given
     - -18.5 FF, -96.9 in shift
     - -
     - 0 (deck on 118 of 588 windows)
     - 8,574 own cells
     - ``top_route_r4.rst``
   * - t3-eco-5
     - f95fe57
     - ``foe_top``
     - 2
     - clock balance and repair on t3-route-3, not routed
     - 0.0 (flow SDC, extracted, new nets unloaded)
     - 0
     - -21.1
     - -
     - -
     - -
     - ``top_route_r4.rst``
   * - t4
     - 127eb75
     - ``foe_top``
     - 2
     - tree, routes and GDS from t3's placement; sign-off at f95fe57: SIGNOFF FAIL (clocks), 25 passed
     - -43.4
     - not given
     - -7.8 FF, -87.2 in shift
     - 0 tracks
     - 0
     - 8,608 own cells
     - ``top_route_r4.rst``
   * - t4-eco-1
     - f95fe57 to c525b0c
     - ``foe_top``
     - 2
     - ECO on t4, stopped twice (low aim; router on the old wires at 1,229,525 violations)
     - -
     - -
     - -
     - -
     - -
     - -
     - ``top_route_r4.rst``
   * - t4-eco-2
     - fb91bec
     - ``foe_top``
     - 2
     - ECO on t4: clock balance, repair, route and GDS; timing, power, IR and placement groups of sign-off
     - -15.7
     - -45 (flow SDC)
     - -11.3 FF, -49.5 in shift
     - 0 tracks
     - 0 (router)
     - not given
     - ``top_route_r4.rst``
   * - t4-eco-3
     - 9ecab71 (clock), 74b7529 (repair)
     - ``foe_top``
     - 2
     - ECO on t4: balance on each target's chain, slow leaves split, crossings delayed, bank straps, repair, route and GDS; whole sign-off
     - -42.0
     - -287
     - -12.3 SS, -1.2 FF, -29.1 in shift
     - not given
     - 0 (router); 33,793 in sign-off's routing check (patches lost)
     - not given
     - ``top_route_r5.rst``
   * - t4-eco-4
     - 3542d54 (repair), clock session of 9ecab71
     - ``foe_top``
     - 2
     - ECO on t4 again from the repair, database written before extraction; route and GDS
     - -42.0 (as t4-eco-3)
     - -287
     - as t4-eco-3
     - not given
     - 0 (router); sign-off's routing, LVS and DRC deck pass (whole sign-off at ae2df3f)
     - not given
     - ``top_route_r5.rst``, ``top_route_r6.rst``
   * - t4-eco-5
     - f785da8 (threshold swaps), earlier sessions of t4-eco-4
     - ``foe_top``
     - 2
     - ECO on t4-eco-4: threshold swaps on the routed database, final report and GDS; whole sign-off
     - +0.06 (sign-off)
     - 0
     - -0.5 FF, -29.1 in shift
     - not given
     - 0; sign-off's routing, LVS and DRC deck pass
     - not given
     - ``top_route_r6.rst``
   * - p5
     - SDC of this record's first trial (not committed)
     - ``foe_port``
     - 2
     - tree; stopped
     - -78.9
     - not kept
     - -231.0 (source latency keyed wrongly)
     - -
     - -
     - not given
     - ``port_clock_r3.rst``
   * - p6
     - SDC of 815ed30, SLVT hold buffers, earlier tree settings
     - ``foe_port``
     - 2
     - tree; stopped
     - -63.8
     - not kept
     - +5.0 (2,197 hold buffers)
     - -
     - -
     - not given
     - ``port_clock_r3.rst``
   * - p7
     - as p6, clusters of 10 within 20 um
     - ``foe_port``
     - 2
     - tree; stopped
     - -57.1
     - not kept
     - +1.0 (1,884 hold buffers)
     - -
     - -
     - not given
     - ``port_clock_r3.rst``
   * - p8
     - 815ed30
     - ``foe_port``
     - 2
     - GDS and views
     - -2.9 after the tree, -0.05 after global routing
     - not kept
     - -1.0 after the tree, -12.8 after global routing
     - 0 tiles
     - 0
     - not given
     - ``port_clock_r3.rst``
   * - t5
     - d7007bc, partition views of p2-route-2
     - ``foe_top``
     - 2
     - new outline 463.32 by 154.44 um; placement 51.8%, tree, shift hold session, global and detailed route, GDS
     - -41.0 (routed, extracted, before the ECO)
     - -11,700
     - -21.8 (routed); shift +10.0 after its session (estimated)
     - 0 (13.2% used)
     - 0 (router)
     - 36,930 placed, with partitions and banks
     - ``top_route_r7.rst``
   * - t5-eco
     - 6a9066e on t5
     - ``foe_top``
     - 2
     - ECO: clock trim (1,010 delay buffers), repair, shift hold repair; stopped in the router
     - +10.1 after the repair (estimated on new nets)
     - not kept
     - -13.9 after the repair; shift +10.0
     - -
     - 621,021 at 40% of the first pass
     - -
     - ``top_route_r7.rst``
   * - t5-eco-2
     - 8b7feec on t5, sessions run by hand
     - ``foe_top``
     - 2
     - ECO as t5-eco with the extraction in its own session; stopped in the router's second pass
     - as t5-eco
     - not kept
     - as t5-eco
     - -
     - 14,512 after the first pass (15:41), 7,374 at 60% of the second
     - -
     - ``top_route_r7.rst``
   * - p9
     - 2c61890 (ECO stage) on the routed p8
     - ``foe_port``
     - 2
     - ECO in two rounds, GDS, views, sign-off
     - +1.5
     - 0
     - +0.07 at FF
     - -
     - 0 (router and deck)
     - 4,014
     - ``port_eco_r4.rst``
   * - t6
     - 2c61890, partition views of p8
     - ``foe_top``
     - 2
     - tree with its own leaf balance, shift sessions, global and detailed route (final report unfinished)
     - +5.1 (global routes, after repair)
     - 0
     - -2.1 (tap pins only, kept from the top's repairs); shift +10.0 after its session
     - 0 (13.34% used)
     - 0 (router)
     - 36,932 placed, with partitions and banks
     - ``top_clock_r8.rst``
   * - p10
     - 2c61890 with a hold margin of 5 ps, on the routed p8
     - ``foe_port``
     - 2
     - ECO in two rounds, GDS, views, sign-off stopped after its timing checks
     - passed (sign-off's timing check)
     - -
     - -0.11 at FF (tap_sample[16])
     - -
     - -
     - -
     - ``port_eco_r4.rst``
   * - p11
     - ECO with a 5 ps hold margin and slower flavours first, on the routed p8
     - ``foe_port``
     - 2
     - ECO in two rounds, GDS, views, sign-off's timing and electrical items
     - -0.65 (tap_sample[452])
     - -
     - -2.3 at FF (tap_sample[490])
     - -
     - -
     - -
     - ``port_eco_r5.rst``
   * - p12
     - p11 with a flavour-only round on its routed result
     - ``foe_port``
     - 2
     - third round, final report
     - -0.2 (session)
     - -
     - -2.2 at FF (session, tap_sample[490])
     - -
     - -
     - -
     - ``port_eco_r5.rst``
   * - p13
     - p9's two rounds and the flavour-only third round (``eco_flavour.tcl``)
     - ``foe_port``
     - 2
     - ECO in three rounds, GDS, views, sign-off
     - +0.2
     - 0
     - +2.2 at FF
     - -
     - 0 (router and deck)
     - 4,014
     - ``port_eco_r5.rst``
   * - t6-eco
     - ECO of this record's ``eco_clock.tcl`` on t6, partition views of p8
     - ``foe_top``
     - 2
     - ECO (clock, repair, shift, swap), final report and GDS; sign-off's timing and electrical items with p13
     - -17.8 (time_sync)
     - -17.8
     - +3.8 (top); flat -4.6 at FF
     - -
     - 0 (router)
     - not read
     - ``top_eco_r9.rst``
   * - t6-eco-2
     - t6-eco's flow with the partitions expected 6 ps later, groups 8 ps after them, the dont-use list, repeaters on long nets and a lowered partition derate in the repair
     - ``foe_top``
     - 2
     - ECO stopped in the shift session's router (DRT-1231 at an ``in_data`` register's SE pin)
     - +10.1 (repair session)
     - 0
     - -7.7 (repair session, tap pins)
     - -
     - -
     - -
     - ``top_eco_r9.rst``
   * - t6-eco-3
     - t6-eco-2 without the lowered derate
     - ``foe_top``
     - 2
     - ECO stopped at the same pin in the same router pass
     - +10.1 (repair session)
     - 0
     - -7.7 (repair session, tap pins)
     - -
     - -
     - -
     - ``top_eco_r9.rst``
   * - p13 (rebuilt)
     - flow of 0e5ef17, from an empty build folder
     - ``foe_port``
     - 2
     - GDS, three ECO rounds, views, sign-off (SIGNOFF PASS)
     - +0.2
     - 0
     - +2.2 (FF)
     - 0 tiles
     - 0 (router and deck)
     - 4,014
     - ``top_rebuild_r10.rst``
   * - t7-a
     - 0e5ef17, on the partition's views with its tree built
     - ``foe_top``
     - 2
     - detailed route; abstract and tree latency found to differ from the final views, no ECO
     - +5.1 (global route)
     - 0
     - -1.1 (global route, tap pin)
     - 0
     - 0 (router)
     - not read
     - ``top_rebuild_r10.rst``
   * - t7
     - 0e5ef17 (top.mk of aee96c9), on p13's final views
     - ``foe_top``
     - 2
     - detailed route
     - +4.8 (global route)
     - 0
     - +2.4 (global route)
     - 0
     - 0 (router)
     - not read
     - ``top_rebuild_r10.rst``
   * - t7-eco
     - ECO of d6ea18a on t7, its final session of 8a0677e (second route attempt in the shift session)
     - ``foe_top``
     - 2
     - ECO with the final session, final report and GDS; sign-off's layout and timing items with p13
     - -4.0
     - -4.0
     - -1.6 (top, FF); flat -14.1 at FF
     - -
     - 0 (router)
     - 37,836 placed instances (53.1% routed)
     - ``top_rebuild_r10.rst``
   * - t8-eco
     - ECO of 1f4110e on t7 (clock session with chains walked again)
     - ``foe_top``
     - 2
     - ECO with the final session, final report and GDS; sign-off's timing items with p13, flat timing, clock report
     - -1.9
     - -1.9
     - passes (top alone, every mode and corner); flat -1.3 at FF
     - -
     - 0 (router)
     - not read
     - ``top_eco_r11.rst``
   * - t9-eco
     - final session of a7fc4df on t8-eco's swapped database
     - ``foe_top``
     - 2
     - final session, report and GDS; whole sign-off (SIGNOFF PASS, recorded), flat timing and the own checks with p13
     - +7.7
     - 0
     - +3.2 (FF, func and shift); flat +0.5 at FF
     - -
     - 0 (router and deck)
     - 8,843 (top's own cells); 53.1% routed
     - ``top_eco_r11.rst``
   * - t11-eco
     - final session of 78292a6 (leaf step) on t8-eco's swapped database
     - ``foe_top``
     - 2
     - final session, report and GDS; flat timing and clock report with p13
     - +7.7 (session)
     - 0
     - flat +0.1 at FF
     - -
     - 0 (router)
     - not read
     - ``top_eco_r12.rst``
   * - t12-grt
     - t7's flow with M5 straps at 2.7 um and M7 straps at 5.4 um (trial, not committed)
     - ``foe_top``
     - 2
     - synthesis to global routing with its repair
     - +5.0
     - 0
     - +5.7
     - 0
     - -
     - not read
     - ``top_eco_r12.rst``
   * - t13-eco
     - clean ``make signoff`` at 723a44f (t13 and p13 rebuilt, ECO with the leaf step)
     - ``foe_top``
     - 2
     - whole flow and ECO from a clean clone; SIGNOFF PASS at both levels, recorded; every own check passes
     - +7.7
     - 0
     - +1.4 (FF, func and shift); flat +0.1 at FF
     - 0
     - 0 (router and deck)
     - 8,843 (top's own cells); 53.1% routed
     - ``top_eco_r12.rst``
   * - t12-eco
     - t12-grt detailed routed, then the ECO stage (trial, not committed)
     - ``foe_top``
     - 2
     - detailed route with 0 violations; ECO stopped in its shift session by the kernel's memory killer beside the clean run's detailed route
     - -
     - -
     - -
     - 0
     - 0 (base route)
     - not read
     - ``top_grid_r13.rst``
   * - t14
     - clean ``make signoff`` at 5ee89df (grid C, sign-off's power window at full load)
     - ``foe_top``
     - 2
     - partition p13 again, SIGNOFF PASS and release pass; top routed with 0 violations; ECO route ended with 5,708 violations, run stopped in the swap session
     - +10.2 (ECO repair session)
     - 0
     - +2.9 (ECO repair session)
     - 0
     - 5,708 (ECO router)
     - not read
     - ``top_grid_r13.rst``
   * - t15
     - flow of 723a44f with M7 straps at 5.4 um and two M5 straps more per column between banks (trial, not committed)
     - ``foe_top``
     - 2
     - floorplan to detailed route with 0 violations; ECO's shift route stopped twice on pins without access points and the third attempt ended at 440 violations; trial stopped
     - -
     - -
     - -
     - 0
     - 440 (ECO router)
     - not read
     - ``top_grid_r13.rst``
   * - t16 (trial)
     - flow of 6f3ff17 (unchanged cells locked in every ECO session) on t15's routed database
     - ``foe_top``
     - 2
     - ECO's shift route stopped twice at the pins of t15 and stood at 211 router markers, of which the router's own DRC of the written database found no short; trial ended in the last session
     - -
     - -
     - -
     - 0
     - 211 (ECO router)
     - not read
     - ``top_release_r14.rst``
   * - t17
     - clean ``make signoff`` at 6f3ff17, at 1cb071e from the ECO on (grid F, full route in the shift session)
     - ``foe_top``
     - 2
     - partition p13 again, SIGNOFF PASS and release pass; top routed and through the ECO with 0 violations; sign-off FAIL on setup (HB1xp67 slew buffers of the last session) and slew, IR 1.02/1.03% and DRC pass; latest leaf 596.3 ps
     - -119.9
     - -2,193.6
     - +7.1
     - 0
     - 0
     - 8,850
     - ``top_release_r14.rst``
   * - t18
     - release ``make signoff`` at ed63191, the build folder of t17 with every stage up to the ECO up to date
     - ``foe_top``
     - 2
     - release 1.0: SIGNOFF PASS at both levels (29 checks at the top), ``--release`` pass on both; own checks miss on the latest leaf (596.3 ps) and flat hold at FF (-0.8 ps)
     - +7.5
     - 0
     - +7.1
     - 0
     - 0
     - 8,850
     - ``top_release_r14.rst``
   * - t19 (trial)
     - last ECO session of ed63191 with an input setup gap of 14 ps, on a copy of t18's build (not in the flow)
     - ``foe_top``
     - 2
     - last session and final report only; flat timing and the clock report pass (latest leaf 590.7 ps, flat hold at FF 0.0 ps); sign-off not run
     - +4.3 (flat)
     - 0
     - 0.0 (flat, FF)
     - 0
     - 0 (ECO router)
     - not read
     - ``top_release_r14.rst``
   * - p14
     - 12584bd, stamps up to date at 23812d4
     - ``foe_port``
     - 2
     - ``make signoff`` of this record; SIGNOFF PASS, 27 checks, with ``scan_en`` timed in shift
     - +0.2
     - 0
     - +0.9 (shift), +2.2 (func)
     - 0
     - 0
     - 4,014
     - ``release_r15.rst``
   * - t20 (stopped)
     - RTL of 0e4eceb
     - ``foe_top``
     - 2
     - tree and global routing; the start masked with the ``time_sync`` pin failed setup by 257 ps after the tree, run stopped
     - -257.5 (4_cts)
     - not kept
     - -
     - not read
     - -
     - not read
     - ``release_r15.rst``
   * - t20
     - 23812d4
     - ``foe_top``
     - 2
     - ``make signoff``, base flow to the routed database
     - not read
     - not read
     - not read
     - 0
     - 0
     - not read
     - ``release_r15.rst``
   * - t20-eco
     - 23812d4, sign-off list of 4217c3f
     - ``foe_top``
     - 2
     - release ``make signoff``: SIGNOFF PASS at both levels (29 checks at the top, second pass after the crossings list); own checks miss on flat hold at FF (-0.8 ps)
     - +5.5
     - 0
     - +5.8
     - 0
     - 0
     - 8,890
     - ``release_r15.rst``
