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

![Routed top level](runs/foe_top_route_r10.png)

The picture shows the routed top at R = 2 on its outline of 463.32 by
154.44 um after its ECO stage (run t7-eco): the four port partitions along
the south edge above the port buffer strip, and the north band with the
bank groups, the search, the sequencer and the MAC interface.

## Targets and results

The table gives each target of the specification against the latest
measured figure, with the run and commit that produced it. The design is
**not signed off**. Both levels were rebuilt from the checkout on a new
machine (`runs/top_rebuild_r10.rst`). The partition, built under the
constraints that carry the top's share of the clock path and finished by
its three ECO rounds, passes sign-off with the same figures as before (run
p13, SIGNOFF PASS, 28 checks, rebuilt with the flow of 0e5ef17). The top
was routed on its final views (run t7, flow of 0e5ef17 with the route
stage of aee96c9) and taken through its ECO stage with the new final
session (run t7-eco, d6ea18a and 8a0677e); sign-off's layout and timing
items, flat timing, the clock report and the floorplan check ran on it,
and its whole sign-off did not. Rows that t7-eco did not measure come
from earlier runs, as each row says.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput per port | 256 cycles per acquisition | 256 | bench `workload`, CI at 815ed30 |
| Load word latency, no contention | 80 cycles | 48 | bench `workload`, CI at 815ed30 |
| Setup at SS, partition | WNS >= 0 | +0.2 ps (func, tap bits); with the top's share of the clock path in the SDC | p13 (flow of eae50ac), sign-off; the same figures on p13 rebuilt (0e5ef17), sign-off at 0e5ef17 |
| Hold, partition | >= 0 | +2.2 ps at FF, both modes (p9 before the third round: +0.07 ps) | p13 (flow of eae50ac), sign-off; the same figures on p13 rebuilt (0e5ef17), sign-off at 0e5ef17 |
| Slew, partition | Liberty's limits | pass at every corner and mode | p13 (flow of eae50ac), sign-off; the same figures on p13 rebuilt (0e5ef17), sign-off at 0e5ef17 |
| Setup, top | WNS >= 0 | -4.0 ps func SS at one scan lane register (`u_lane1.rank_magnitude[15]`); every other path passes | t7-eco (ECO of d6ea18a, final session of 8a0677e) with p13 rebuilt, sign-off's slack item run at 8a0677e |
| Hold, top | >= 0 | -1.55 ps at FF at one scan path of the same lane, func and shift; every other hold passes at SS, TT and FF | t7-eco (ECO of d6ea18a, final session of 8a0677e) with p13 rebuilt, sign-off's slack item run at 8a0677e |
| Slew, top | Liberty's limits | pass at every corner and mode | t7-eco (ECO of d6ea18a, final session of 8a0677e) with p13 rebuilt, sign-off's electrical item run at 8a0677e |
| Hold in shift, top, at the tree | >= 0 | t7: -67.4 ps before, +9.7 ps after the flow's shift hold session (123 hold buffers), on estimated wires; after the ECO, shift hold misses only at the lane's scan path above | t7 (0e5ef17), the session's own report; t7-eco (ECO of d6ea18a, final session of 8a0677e) with p13 rebuilt, sign-off's slack item run at 8a0677e |
| Flat timing across the hierarchy | >= 0 | SS setup -4.0 ps (1, the lane register above), every tap bit +4.5 ps or more; SS hold -0.8 ps (1); FF setup +88.7 ps; FF hold -14.1 ps (4: port 0's accumulate bus `in_index[1]` and `in_valid`, the lane's scan path, one tap bit at -0.01 ps) | t7-eco with p13, `scripts/flat_timing.tcl` at 8a0677e |
| clk_core insertion | every leaf about 560 ps at SS, at most 595 ps | latest 651.4 ps (903 leaves over 600 ps behind the ECO's delay chains in the accumulate, refine and lane groups), mean 584.7 ps at SS | t7-eco with p13, `scripts/clock_report.tcl` at 8a0677e |
| Skew across the block, within a partition | 100 ps, 80 ps | 80.5 ps SS, 49.2 ps FF; 15.7 ps SS and 13.4 ps FF in each partition; partitions' means 579.4 to 586.2 ps at SS | t7-eco with p13, `scripts/clock_report.tcl` at 8a0677e |
| Regional gate outputs | within 40 ps | 0.8 ps SS, 0.8 ps FF | t7-eco with p13, `scripts/clock_report.tcl` at 8a0677e |
| Bank clocks ahead of their registers | the lead that the banks' hold needs (Specification, Section 6), aim about 40 ps | 38.9 ps SS (needed -34.2 ps), 22.3 ps FF (needed 12.8 ps) | t7-eco with p13, `scripts/clock_report.tcl` at 8a0677e |
| SLVT share | 35% of cells | 21.86% of 174,552 (partition 29.65%, top 8.47%) | t7-eco with p13, `scripts/slvt_share.tcl` at 3e22541 |
| Utilization at placement, partition | 58% | 58.0% placed, 63.5% routed after the ECO | p13 rebuilt (0e5ef17), `scripts/check_floorplan.tcl` at 0dd6d55 |
| Utilization at placement, top; die area; channels | 52%; 69,400 to 73,600 um2; 12 um | 51.8% placed (36,932 of 71,238 um2), 53.1% routed; die 71,555 um2; channels 11.916 um and 11.946 um below the band; every floorplan item passes placed and routed | t7 and t7-eco, `scripts/check_floorplan.tcl` at 8a0677e |
| Routing layers | M1-M6 partition, M1-M7 top | partition M2-M6; top M2-M7 | p2-route-2 (4030637), p8 (815ed30); t5 (d7007bc), `scripts/check_floorplan.tcl` at 815ed30 |
| Routing, top | no overflow, no violation | t7: global route 0 overflow (13.32% used), detailed route 0 violations; its ECO's routes: 0 violations after a second attempt in the shift session | t7 (0e5ef17, route stage of aee96c9); t7-eco (ECO of d6ea18a, final session of 8a0677e) with p13 rebuilt |
| IR drop | 1.5% per level | partition 0.33% (worst rail); top VDD 1.00%, VSS 0.99% | p13, sign-off at eae50ac; t4-eco-5, sign-off at f785da8 |
| DRC, LVS | clean | partition clean, LVS pass; top: routing check, LVS and DRC deck pass on t4-eco-5 | p13, sign-off at eae50ac; t4-eco-5, sign-off at f785da8 |
| Idle standard-cell power | 18% of full load | 5.65% (306.1 mW full, 17.3 mW idle, TT, extracted parasitics of both levels) | t4-eco-5, `make idle-power` at f785da8 |
| Scan | full scan, all chains | partition 8 of 8 chains, top 40 of 40 chains (20,071 flops) pass the shift simulation | p13 rebuilt and t7-eco, `scripts/scan_shift.sh` at 3e22541 |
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

Stage times on the machine of the rebuild, on 8 threads: the partition
took 49 minutes to its final views (synthesis 1:05, placement 3:19, tree
1:09, global route 3:38, detailed route 14:27, three ECO rounds about
19 minutes) and its sign-off about 10 minutes. The top (t7, 7 CPUs) took
1 h 43 min to its routed database (synthesis 3:01, floorplan 1:29, global
placement 10:32, tree 22:39, global route with repair 18:05, detailed route
36:04), and its ECO stage about 1 h 50 min, of which the shift session's
two route attempts took 46 minutes. CI (`.ci/run` from a clean clone of
3e22541, empty HOME, 7 CPUs) passed in about 17 minutes; the later commits
change documents only.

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
- the floorplan check on the placed top of t7 and on its routed database
  after the ECO, the supplies of the buffers kept by timing-driven
  placement included;
- the partition under the constraints that carry the top's share of the
  clock path and the top's port buffer in the tap and load budgets:
  SIGNOFF PASS on run p13, whose ECO stage (`make port-eco`) mends the tap
  window bit by bit on the routed database and then trims threshold
  flavours to 2.2 ps of hold at FF (`runs/port_eco_r4.rst`,
  `runs/port_eco_r5.rst`), rebuilt from the checkout on a new machine with
  the same figures to the last digit (`runs/top_rebuild_r10.rst`);
- the top's slew: the final ECO session's repair leaves no pin over
  Liberty's limit on t7-eco (sign-off's electrical item passes);
- the banks' clock lead, derived from their hold at SS and FF
  (Specification, Section 6) and met at both on t7-eco;
- hand-off views (`make views`) and the integration notes
  (`doc/integration.rst`).

Open:

- the top after its ECO (t7-eco) is not signed off: setup misses by
  4.0 ps and hold at FF by 1.55 ps, each at one path of a scan lane,
  sign-off's port skew at SS reads 46.5 ps against 44.4 ps at two
  registers behind the late clock chains below, and its whole sign-off
  (function, equivalence, IR, DRC and LVS items among them) has not run
  (`runs/top_rebuild_r10.rst`);
- the latest leaf, 651.4 ps at SS against 595 ps: 903 leaves of the
  accumulate, refine and lane groups sit behind delay chains of the ECO's
  clock session that landed about 65 ps later once routed than the session
  expected, and skew reads 80.5 ps at SS;
- flat hold at FF, -14.1 ps on port 0's accumulate bus; the final ECO
  session's hold repair, with the gaps between flat timing and the top's
  own timing as uncertainty, stopped on setup;
- the ECO's router stops on pin access now and then (DRT-1231); the retry
  of `flow/common/eco_route.tcl` mended it once on t7-eco;
- the record of the top's figures, kept back until its timing closes;
- three surviving mutants, each shown invisible at the ports by a
  side-by-side simulation (`signoff/pending`);
- a full-load IR analysis: sign-off's IR check ran at 109.1 mW against a
  full-load window of 355.6 mW in the workload run, so the top's 1.00% at
  that power would scale to about 2.9% (an estimate, `doc/integration.rst`);
- idle power has not run on t7-eco;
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
