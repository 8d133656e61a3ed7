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

![Routed top level](runs/foe_top_route_r7.png)

The picture shows the routed top at R = 2 on its outline of 463.32 by
154.44 um (run t5, before its ECO stage): the four port partitions along
the south edge above the port buffer strip, and the north band with the
bank groups, the search, the sequencer and the MAC interface.

## Targets and results

The table gives each target of the specification against the latest
measured figure, with the run and commit that produced it. The design is
**not signed off**. The partition, built under the constraints that carry
the top's share of the clock path and finished by its ECO stage, passes
sign-off (run p9, SIGNOFF PASS, 27 checks, flow of 2c61890). The top has
not had its whole sign-off on its new outline. Run t6 (flow of 2c61890, on
the partition views of p8), the first top whose tree stage balances every
leaf group itself, routed with no violation, and its clock report and flat
timing with the partition of p9 were run before any ECO
(`runs/top_clock_r8.rst`). The top's other figures come from run t5 (flow
of d7007bc, on the partition views of p2-route-2) before its ECO stage, or
from t4-eco-5 on the earlier outline of 415.53 by 138.51 um, as each row
says.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput per port | 256 cycles per acquisition | 256 | bench `workload`, CI at 815ed30 |
| Load word latency, no contention | 80 cycles | 48 | bench `workload`, CI at 815ed30 |
| Setup at SS, partition | WNS >= 0 | +1.5 ps (func, tap bit 31), shift +5.10 ns; with the top's share of the clock path in the SDC | p9 (flow of 2c61890), sign-off |
| Hold, partition | >= 0 | +0.07 ps at FF, +8.4 ps at TT, +13.4 ps at SS, both modes (tap bits) | p9 (flow of 2c61890), sign-off |
| Slew, partition | Liberty's limits | pass at every corner and mode, worst 288.6 ps at FF against 320 ps | p9 (flow of 2c61890), sign-off |
| Setup, top | WNS >= 0 | t6 after the repair on global routes: +5.1 ps; routed t5 before its ECO: -41.0 ps (TNS -11,700 ps); t4-eco-5 at sign-off: +0.06 ps func SS, +5.26 ns shift SS | t6 (2c61890), the flow's own report; t5 (d7007bc), ECO session's first report; t4-eco-5, sign-off at f785da8 |
| Hold, top | >= 0 | t6 after the repair on global routes: -2.1 ps, only at the partitions' tap pins, which the top's repairs leave to the partition; routed t5 before its ECO: -21.8 ps; t4-eco-5 at sign-off: func -0.5 ps at FF, shift -29.1 ps at FF (48), -12.4 ps at TT (4) | t6 (2c61890), the flow's own report; t5 (d7007bc); t4-eco-5, sign-off at f785da8 |
| Hold in shift, top, at the tree | >= 0 | t6: -64.8 ps before, +10.0 ps after the flow's shift hold session (132 hold buffers); t5: -67.2 ps and +10.0 ps (74) | t6 (2c61890), t5 (d7007bc), the session's own report on estimated wires |
| Flat timing across the hierarchy | >= 0 | routed t6 before its ECO with p9: SS setup -15.0 ps (425 endpoints, tap registers of port 3), SS hold -1.1 ps (3); FF setup +92.9 ps, FF hold -10.1 ps (734, tap registers of port 2) | t6 (2c61890) with p9, `scripts/flat_timing.tcl` at ad5d68e |
| clk_core insertion | every leaf about 560 ps at SS, at most 595 ps | routed t6 before its ECO: latest 598.9 ps, mean 571.6 ps at SS (t5: 579.8 ps and 534.0 ps) | t6 (2c61890), `scripts/clock_report.tcl` at ad5d68e |
| Skew across the block, within a partition | 100 ps, 80 ps | routed t6 before its ECO: 50.4 ps SS, 50.7 ps FF; 15.7 ps SS and 13.4 ps FF in each partition; partitions' means 556.1 to 585.9 ps at SS | t6 (2c61890), `scripts/clock_report.tcl` at ad5d68e |
| Regional gate outputs | within 40 ps | 0.7 ps SS, 0.8 ps FF | t6 (2c61890), `scripts/clock_report.tcl` at ad5d68e |
| Bank clocks ahead of their registers | about 40 ps | 43.3 ps SS, 37.7 ps FF (t5: 11.7 ps) | t6 (2c61890), `scripts/clock_report.tcl` at ad5d68e |
| SLVT share | 35% of cells | 16.19% of 167,928 (partition 20.55%, top 8.61%) | t5 (d7007bc) with p2-route-2, `scripts/slvt_share.tcl` at 815ed30 |
| Utilization at placement, partition | 58% | 58.0% placed, 63.5% routed after the ECO | p8 placement, p9 routed, `scripts/check_floorplan.tcl` at 2c61890 |
| Utilization at placement, top; die area; channels | 52%; 69,400 to 73,600 um2; 12 um | t6: 51.8% placed (36,932 of 71,238 um2), every floorplan item passing; t5: 52.7% routed; die 71,555 um2; channels 11.916 um and 11.946 um below the band | t6 (2c61890), `scripts/check_floorplan.tcl` at 2c61890 (placed); t5 (d7007bc), the same script at 815ed30 (routed) |
| Routing layers | M1-M6 partition, M1-M7 top | partition M2-M6; top M2-M7 | p2-route-2 (4030637), p8 (815ed30); t5 (d7007bc), `scripts/check_floorplan.tcl` at 815ed30 |
| Routing, top | no overflow, no violation | t6: global route 0 overflow (13.34% used), detailed route 0 violations; t5: 0 overflow (13.2%), detailed route 0 violations | t6 (2c61890), t5 (d7007bc) |
| IR drop | 1.5% per level | partition VDD 0.33%, VSS 0.23%; top VDD 1.00%, VSS 0.99% | p9, sign-off at 2c61890; t4-eco-5, sign-off at f785da8 |
| DRC, LVS | clean | partition clean, LVS pass; top: routing check, LVS and DRC deck pass on t4-eco-5 | p9, sign-off at 2c61890; t4-eco-5, sign-off at f785da8 |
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
(no violation), fill 0:37, then its final stage. CI (`.ci/run` from a clean clone of e95bf95, empty
HOME, 7 CPUs) passed in about 18 minutes.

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
  SIGNOFF PASS on run p9, whose ECO stage (`make port-eco`) mends the tap
  window bit by bit on the routed database (`runs/port_eco_r4.rst`);
- hand-off views (`make views`) and the integration notes
  (`doc/integration.rst`).

Open:

- the partition's hold at FF on the tap is +0.07 ps, so flat timing with
  the top decides whether the shares that its SDC takes from t4-eco-5
  hold on the new top;
- the top on its new outline, routed by the current flow with no
  violation (t6), has not been signed off: its ECO (now a small trim, the
  repair in function mode, hold in shift and threshold swaps, with the
  SPEF read for each corner) and its sign-off are still to come; on global
  routes its partitions' leaves lie 22 ps apart (573.9 to 595.6 ps), which
  the ECO's clock session must bring to about 565 ps for the tap's flat
  setup (`runs/top_clock_r8.rst`);
- the latest leaf on the routed t6, 598.9 ps at SS against 595 ps, and
  the partitions' leaves 30 ps apart (556.1 to 585.9 ps), which flat
  timing follows: port 3 misses tap setup by 15.0 ps and port 2 tap hold
  at FF by 10.1 ps (`runs/top_clock_r8.rst`);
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
| `make signoff` | rebuilds both levels to GDS, the top's ECO included, then runs `signoff` on both and the project's own checks; logs in `build/checks/` |
| `make port-final`, `make port-views`, `make top-final` | flow stages, each kept in `build/` and redone when its inputs' content changes |
| `make port-eco` | slew, tap window and hold repair on the routed partition in two rounds, each routing only the nets it changed, written as the flow variant `eco`, the partition of record |
| `make top-eco` | clock trim, repair in function mode and hold repair in shift on the routed top, a route of the changed nets only, then threshold swaps on the routed database, written as the flow variant `eco` with its own final report and GDS |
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
