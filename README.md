# Mistassini-FOE

Mistassini-FOE is the burst-mode frequency offset acquisition engine of a
four-port coherent PON OLT receiver. For every upstream burst it correlates
the 256-cycle preamble of one port against the known sequence, searches 8R
frequency hypotheses, refines the peak by parabolic interpolation of the log
power, computes the carrier phase of each polarization at the first payload
symbol, and sends a 48-bit load word that seeds the port's carrier recovery.
Burst map entries and configuration arrive on a 64-bit MAC stream, and
results leave on a second one. The block is implemented in ASAP7 at
1.125 GHz with OpenROAD-flow-scripts and the project's own Tcl hooks, as a
top level (`foe_top`) with four hardened port partitions (`foe_port`).

![Routed top level](runs/foe_top_route_r9.png)

The picture shows the routed top at R = 2 on its outline of 463.32 by
154.44 um after its ECO stage (run t6-eco): the four port partitions along
the south edge above the port buffer strip, and the north band with the
bank groups, the search, the sequencer and the MAC interface.

## Targets and results

The table gives each target of the specification against the latest
measured figure, with the run and commit that produced it. The design is
**not signed off**. The partition, built under the constraints that carry
the top's share of the clock path and finished by its three ECO rounds,
passes sign-off (run p13, SIGNOFF PASS, 28 checks, flow of eae50ac). The
top has not had its whole sign-off on its new outline. Run t6 (flow of
2c61890, on the partition views of p8) routed with no violation, and its
ECO stage (run t6-eco, flow of eae50ac) balanced the clock on the routed
wires and routed again with no violation; its timing and electrical
sign-off items, its clock report and flat timing with p13 were run
(`runs/top_eco_r9.rst`). The top's other figures come from run t5 (flow
of d7007bc) or from t4-eco-5 on the earlier outline of 415.53 by
138.51 um, as each row says.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput per port | 256 cycles per acquisition | 256 | bench `workload`, CI at 815ed30 |
| Load word latency, no contention | 80 cycles | 48 | bench `workload`, CI at 815ed30 |
| Setup at SS, partition | WNS >= 0 | +0.2 ps (func, tap bits); with the top's share of the clock path in the SDC | p13 (flow of eae50ac), sign-off |
| Hold, partition | >= 0 | +2.2 ps at FF, both modes (p9 before the third round: +0.07 ps) | p13 (flow of eae50ac), sign-off |
| Slew, partition | Liberty's limits | pass at every corner and mode | p13 (flow of eae50ac), sign-off |
| Setup, top | WNS >= 0 | -17.8 ps func SS at `time_sync` only (1 endpoint, a shift hold buffer in its path); every other path passes | t6-eco (eae50ac) with p13, sign-off's slack item |
| Hold, top | >= 0 | +3.8 ps, both modes, SS, TT and FF | t6-eco (eae50ac) with p13, sign-off's slack item |
| Slew, top | Liberty's limits | 4 pins over, 448 ps, loads of one net from placement | t6-eco (eae50ac), sign-off's electrical item |
| Hold in shift, top, at the tree | >= 0 | t6: -64.8 ps before, +10.0 ps after the flow's shift hold session (132 hold buffers); t5: -67.2 ps and +10.0 ps (74) | t6 (2c61890), t5 (d7007bc), the session's own report on estimated wires; after the ECO, shift hold passes at SS, TT and FF in t6-eco's sign-off slack item (worst hold of every mode +3.8 ps) |
| Flat timing across the hierarchy | >= 0 | SS setup -14.6 ps (1, `time_sync`), every tap bit +3.5 ps or more; SS hold +17.8 ps; FF setup +75.3 ps; FF hold -4.6 ps (54: accumulate bus registers of ports 0 and 1, tap bits of ports 2 and 3 at -1.2 and -0.1 ps) | t6-eco (eae50ac) with p13, `scripts/flat_timing.tcl` at eae50ac |
| clk_core insertion | every leaf about 560 ps at SS, at most 595 ps | latest 595.6 ps (port 2's leaves), mean 583.1 ps at SS | t6-eco (eae50ac) with p13, `scripts/clock_report.tcl` at eae50ac |
| Skew across the block, within a partition | 100 ps, 80 ps | 23.6 ps SS, 35.6 ps FF; 15.7 ps SS and 13.4 ps FF in each partition; partitions' means 581.2 to 586.1 ps at SS | t6-eco (eae50ac) with p13, `scripts/clock_report.tcl` at eae50ac |
| Regional gate outputs | within 40 ps | 0.7 ps SS, 0.8 ps FF | t6-eco (eae50ac) with p13, `scripts/clock_report.tcl` at eae50ac |
| Bank clocks ahead of their registers | about 40 ps | 32.9 ps SS, 28.2 ps FF (routed t6 before its ECO: 43.3 ps and 37.7 ps) | t6-eco (eae50ac) with p13, `scripts/clock_report.tcl` at eae50ac |
| SLVT share | 35% of cells | 16.19% of 167,928 (partition 20.55%, top 8.61%) | t5 (d7007bc) with p2-route-2, `scripts/slvt_share.tcl` at 815ed30 |
| Utilization at placement, partition | 58% | 58.0% placed, 63.5% routed after the ECO | p8 placement, p9 routed (p13 keeps p9's placement and changes only threshold flavours), `scripts/check_floorplan.tcl` at 2c61890 |
| Utilization at placement, top; die area; channels | 52%; 69,400 to 73,600 um2; 12 um | t6: 51.8% placed (36,932 of 71,238 um2), every floorplan item passing; t5: 52.7% routed; die 71,555 um2; channels 11.916 um and 11.946 um below the band | t6 (2c61890), `scripts/check_floorplan.tcl` at 2c61890 (placed); t5 (d7007bc), the same script at 815ed30 (routed) |
| Routing layers | M1-M6 partition, M1-M7 top | partition M2-M6; top M2-M7 | p2-route-2 (4030637), p8 (815ed30); t5 (d7007bc), `scripts/check_floorplan.tcl` at 815ed30 |
| Routing, top | no overflow, no violation | t6: global route 0 overflow (13.34% used), detailed route 0 violations; its ECO's route of 4,146 nets: 0 violations | t6 (2c61890), t6-eco (eae50ac) |
| IR drop | 1.5% per level | partition 0.33% (worst rail); top VDD 1.00%, VSS 0.99% | p13, sign-off at eae50ac; t4-eco-5, sign-off at f785da8 |
| DRC, LVS | clean | partition clean, LVS pass; top: routing check, LVS and DRC deck pass on t4-eco-5 | p13, sign-off at eae50ac; t4-eco-5, sign-off at f785da8 |
| Idle standard-cell power | 18% of full load | 5.65% (306.1 mW full, 17.3 mW idle, TT, extracted parasitics of both levels) | t4-eco-5, `make idle-power` at f785da8 |
| Scan | full scan, all chains | partition 8 of 8, top 40 of 40 chains pass the shift simulation | t4-eco-5 with p2-route-2, `make scan-shift` at f785da8 |
| Reset: no unknown control output | none | 0 unknown samples (PASS) | CI at 815ed30 |
| Coverage | 90% lines and branches | 100% and 100% at the top | CI at 815ed30 |
| Mutants | 85% of 30, 70% of 20 | 29 of 30, 18 of 20 (3 survivors, listed) | CI at 815ed30 |
| Cells, top | 53,441 planned (Specification, Section 2.6), ceiling 107,000 | 53,441 own cells in the synthesized netlist | t4 synthesis, RTL of 9f3443e |
| Seeded tracker | every seed within 35 degrees, every payload symbol within 45 degrees | worst seed 22.8 degrees, payload 23.5 degrees (R = 6); 5.4 and 7.3 degrees at the built R = 2 | `make model` at 00e9892 |

## Closed and open

**RTL freeze.** The RTL is frozen at 9f3443e, the last change to `rtl/`.
The outline of the top was fixed again from the placed area at that RTL,
463.32 by 154.44 um (Specification, Section 7.1), and the partition keeps
88.884 by 75.6 um. No run since has called for an RTL change. From here an
RTL change needs a reason from a report, a review or a failing test, named
in its commit.

Stage times of t5 on 8 threads: synthesis 3:23 (t4), floorplan 1:04,
global placement 18:51, resizing and legalization 2:45, clock tree 46:34,
shift hold session about 5 min, global route 39:01, detailed route
1:21:03, fill and final 8:10. The partition's run p8 on 7 CPUs: synthesis
2:31, floorplan 0:37, placement 4:47, tree 2:33, global route 8:49,
detailed route 34:38, final 1:42; its ECO stage (run p9): first round
18:32, extraction 0:45, second round 13:33, final report and GDS 1:41,
views about 2 minutes. Run t6 on 8 threads, whose tree balances every leaf
group itself: synthesis 3:39, floorplan 2:00, global placement 16:26,
resizing and legalization 2:20, tree 45:45, the two shift sessions about
8 minutes, global route with its repair 28:02, detailed route 1:13:28
(no violation), fill 0:37, then its final stage. Its ECO stage (run
t6-eco): extraction 1:02, clock balance 12:07, repair 4:02, shift repair
and the route of the changed nets 46:00, threshold swaps 3:06, final
report and GDS 9:17. The partition's third ECO round (run p13) adds about
4 minutes. CI (`.ci/run` from a clean clone of 302c67d, empty HOME,
7 CPUs) passed in about 23 minutes; the later commits change run records
only.

Closed in this state:

- the specification, the interface and the review table (`doc/`), the
  bit-exact reference model and its cases; the top's planned size unit by
  unit (Section 2.6) and the accuracy and the tracker's pull-in bound
  (Section 5.6), which the model check holds at every R;
- the RTL of both levels with `ROTATOR_PAIRS` = 2, frozen, and the
  self-checking testbench (nine runs, coverage 100% of lines and branches,
  part of CI, mutants 29 of 30 and 18 of 20);
- the top's outline: 51.8% at placement by OpenROAD's design utilization,
  die 71,555 um2, channels under 12 um, the ends of the row 35.8 um and the
  north band 63.1 um, with the utilization check judging at placement and
  reporting the routed figure beside it;
- a top flow that routes once: the banks' straps are in the floorplan's
  grid, slow leaves are split on global routes, and shift is repaired for
  hold after the tree in a session of its own; t5 routed with no overflow
  and no violation, and its clock passed the clock report before any ECO
  (latest leaf 579.8 ps, DR-19), as did every item of the floorplan check
  on the routed database; since t6 the tree stage also brings every leaf
  group, partition and bank group to its aim on global routes (877 delay
  buffers, top flops at a mean of 589.6 ps there), and the top's repairs
  keep off the tap nets, so that after the repair on global routes setup
  stood at +5.1 ps and hold missed only at the tap pins (-2.1 ps), which
  the partition mends inside (`runs/top_clock_r8.rst`);
- the floorplan check on the placed top of t6, the supplies of the
  buffers kept by timing-driven placement included;
- the partition under the constraints that carry the top's share of the
  clock path and the top's port buffer in the tap and load budgets:
  SIGNOFF PASS on run p13, whose ECO stage (`make port-eco`) mends the tap
  window bit by bit on the routed database and then trims threshold
  flavours to 2.2 ps of hold at FF (`runs/port_eco_r4.rst`,
  `runs/port_eco_r5.rst`);
- the top's clock balance on the routed wires (`make top-eco`, run
  t6-eco): skew 23.6 ps across the block and the partitions' means within
  4.9 ps of each other, so the tap's setup in flat timing passes on every
  bit (`runs/top_eco_r9.rst`);
- hand-off views (`make views`) and the integration notes
  (`doc/integration.rst`).

Open:

- the top after its ECO (t6-eco) is not signed off: setup misses by
  17.8 ps at `time_sync` through a hold buffer that the shift session put
  in, four pins of one net from placement are over the slew limit, and
  the ECO sessions repair without the flow's dont-use list
  (`runs/top_eco_r9.rst`);
- the latest leaf, 595.6 ps at SS against 595 ps, since the partitions
  came about 6 ps later once routed than the clock session expected;
- two further trials on t6 with the fixes for these items (the dont-use
  list in the ECO's repairs, repeaters on long nets, the partitions
  expected 6 ps later, and a lowered partition derate for the repair)
  stopped in the router with a pin-access error at one register, with and
  without the derate (`runs/top_eco_r9.rst`), so the flow of record stays
  that of t6-eco;
- the banks' clock lead, 32.9 ps at SS and 28.2 ps at FF against the
  specification's 40 ps; the macros' hold passes in the top's sign-off
  slack item, but the lead that it needs is not yet derived in the
  specification;
- flat hold at FF, -4.6 ps on 54 endpoints: the accumulate bus registers,
  whose leaf groups trail the partitions by 13.4 ps at FF against 6.6 ps
  at SS and which the top's own timing reads 13.3 ps better than flat
  timing (the partition's fast view holds one clock-to-output table per
  arc), and tap bits of ports 2 and 3 at -1.2 and -0.1 ps;
- the record of the top's figures, kept back until its timing closes;
- three surviving mutants, each shown invisible at the ports by a
  side-by-side simulation (`signoff/pending`);
- a full-load IR analysis: sign-off's IR check ran at 109.1 mW against a
  full-load window of 355.6 mW in the workload run, so the top's 1.00% at
  that power would scale to about 2.9% (an estimate, `doc/integration.rst`);
- `make signoff` has not been run in one piece from a clean checkout.

Every open item with a figure is listed in `signoff/pending`.

## Use

The sign-off tool is the installed `signoff` command, which the project needs
and does not contain. The other tools are OpenROAD-flow-scripts (with
OpenROAD and Yosys), Verilator, Icarus Verilog and Python 3 with NumPy.

| Command | What it does |
|---|---|
| `make ci` | the test command: cases check, lock, design, bench and mutants at both levels, the four-state reset check, the partition through global placement, the top's synthesis, the early sign-off runs and the floorplan check |
| `make signoff` | rebuilds both levels to GDS, the top's ECO included, then runs `signoff` on both and the project's own checks; the partition's sign-off runs beside the top's base flow (Specification, Section 13.3); logs in `build/checks/` |
| `make port-final`, `make port-views`, `make top-route` | flow stages, each kept in `build/` and redone when its inputs' content changes |
| `make port-eco` | slew, tap window and hold repair on the routed partition in two rounds, each routing only the nets it changed, then a round that changes threshold flavours only, written as the flow variant `eco`, the partition of record |
| `make top-eco` | clock balance, repair in function mode and hold repair in shift on the routed top, a route of the changed nets only, threshold swaps on the routed database, and a final session (partition clock chains, hold buffers on setup paths, slew, hold across the partition boundary) that routes the nets it changed, written as the flow variant `eco` with its own final report and GDS |
| `make views` | the hand-off views of both levels into `build/views` (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC, clock report) |
| `make utilization` | the floorplan and utilization check of both levels, on the placed and the routed databases |
| `make model`, `make cases` | the reference model's checks; regenerates `tests/cases/` |

`.ci/run` installs what it needs and calls `make ci`. `build/` may be a link
to a folder outside the checkout.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog of both levels, one module per file; `rtl/sim/` holds the bank macro's simulation model |
| `tb/` | the self-checking top-level testbench, and the benches of the scan shift, reset and power checks |
| `model/` | the bit-exact reference model, the burst generator, the carrier recovery tracker and their checks |
| `tests/cases/` | testbench cases written by `model/gen_cases.py` |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS configuration and hooks by level, shared hooks in `flow/common/` |
| `scripts/` | the project's own checks, stage stamps and the layout picture |
| `signoff/` | sign-off configuration and the specification's limits |
| `doc/` | specification, interface and design review |
| `runs/` | table of runs and run records |
