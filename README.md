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

![Routed port partition](runs/foe_port_route_r2.png)

The picture shows the routed port partition at R = 2 (run p2-route-2), with
the tap and load word pins along its south edge.

## Targets and results

The table gives each target of the specification against the latest
measured figure, with the run and commit that produced it. The design is
**not signed off**. The partition passes sign-off (SIGNOFF PASS, 27 checks,
on the state of commit 9f3443e). The top has been taken through its clock
tree and global routing, and its routing, GDS and sign-off are open.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput per port | 256 cycles per acquisition | 256 | bench `workload` in the partition's sign-off run, 9f3443e |
| Load word latency, no contention | 80 cycles | 48 | bench `workload` in the partition's sign-off run, 9f3443e |
| Setup at SS, 5% OCV, 30 ps uncertainty, partition | WNS >= 0 | +2.6 ps (func), +5.09 ns (shift), sign-off | p2-route-2 (flow of 4030637), sign-off at 9f3443e |
| Hold at FF and SS, partition | >= 0 | +0.3 ps at FF, +25.4 ps at SS, sign-off | p2-route-2 (flow of 4030637), sign-off at 9f3443e |
| Setup and hold, top | >= 0 | -9.3 ps setup, -11.0 ps hold after the tree's repair (placement parasitics) | t2-cts-6, ad3465f |
| Setup at SS after placement, top (trial target) | about -44 ps | -136.1 ps before repair, -9.3 ps after, with the tree | t2-cts-6, ad3465f |
| clk_core insertion, partition alone | part of 595 ps | 164.2 ps SS, 107.4 ps FF; mean 154.8 ps SS | p2-route-2, clock report (block scope) of e3302f3 |
| Skew within a partition | 80 ps | 17.5 ps SS, 16.3 ps FF | p2-route-2, clock report (block scope) of e3302f3 |
| Leaf balance at the top | every leaf about 560 ps at SS | top registers 459 ps, partitions 442-445 ps, then 556 ps mean after the root delay (flow estimate) | t2-cts-6, ad3465f |
| Skew across the block, gate spread | 100 ps, 40 ps | not measured (top not routed) | none |
| SLVT share | 35% of cells | 20.6% (partition, routed) | p2-route-2, script of e3302f3 |
| Utilization, partition | 58% | 57.9% placed, 61.5% routed (miss, listed) | p2-route-2, sign-off at 9f3443e |
| Utilization, top; channels | 52%; 12 um | 40.1% of the free core after global placement (miss, listed); channels 6.012 um | t2-gp-9 (RTL of 8c80bbe), script of e3302f3 |
| Routing layers | M1-M6 partition, M1-M7 top | partition M2-M6, supply pins on M6 | p2-route-2, sign-off at 9f3443e |
| IR drop | 1.5% per level | 0.29% partition (sign-off, supply at its M6 pins); top not run | p2-route-2, sign-off at 9f3443e |
| DRC, LVS | clean | partition: 0 violations, LVS pass (metal traced to pins; the kit has no device deck) | p2-route-2, sign-off at 9f3443e |
| Idle standard-cell power | 18% of full load | 2.40% (estimate: placed top, routed partition, no parasitics) | placed top of t2-gp-8 with the partition of p2-route-2, script of e3302f3 |
| Scan | full scan, all chains | partition 8 of 8 chains pass the shift simulation (routed netlist); top 40 of 40 on the netlist of t2-gp-8 | p2-route-2 and t2-gp-8, d2e73ed |
| Reset: no unknown control output | none | 0 unknown samples over 1,025 clk_core and 356 clk_mac cycles | `make reset-xcheck`, d2e73ed |
| Coverage | 90% lines and branches | 100% and 100% at the top | sign-off coverage, 6083855 |
| Cells, top | 36,000 | 53,453 own cells at synthesis (miss, listed) | synthesis of t2-gp-9, 8c80bbe |
| Cells in all | about 122,000 placed | 4 x 26,653 + 57,108 at the top legalized (163,720) | p2-route-2 (4030637), t2-gp-9 (8c80bbe) |

## Closed and open

Figures come from commits 8c80bbe to ad3465f, in runs p2-route-2 (partition)
and t2-gp-9 to t2-grt-8 (top), recorded in `runs/`. A full `make ci` from a
clean clone of f211e38 passed in about 20 minutes on 7 cores.

Closed in this state:

- the specification, the interface and the review table (`doc/`), the
  bit-exact reference model and its cases;
- the RTL of both levels with `ROTATOR_PAIRS` = 2, the DR-03 clock
  assertion, and the self-checking testbench (nine runs, coverage 100% of
  lines and branches, mutants 26 of 30 and 18 of 20);
- the partition from RTL to GDS, with its timing views written one corner a
  session, and its sign-off: SIGNOFF PASS;
- the project's own sign-off scripts (flat timing, clock report, idle power,
  SLVT share, floorplan and utilization check, scan shift simulation,
  four-state reset check), each seen to fail on a bad input, and
  `make signoff`, which rebuilds both levels and runs them all.

Open:

- the top's routing and GDS: global routing left 3,418 tracks of horizontal
  overflow in the north band (run t2-grt-8), and the incremental route after
  repair had not finished when this state was landed; the detailed route,
  GDS, the top's sign-off, flat timing, the clock report across the block
  and the gate spread were not reached;
- the top's cell count: 53,453 own cells against the specification's 36,000,
  which also sets its congestion. A rework of the refine (time-shared
  squarers, an iterative CORDIC and divider) and of the scan lanes is the
  planned cure; the sequencer's head comparison was tried outside this
  state and gave only 2.4%;
- utilization: partition 61.5% after routing against 58%, top 40.1%
  against 52%;
- `make signoff` as a whole: its partition half has run (sign-off PASS,
  utilization, SLVT and scan shift of the routed partition), its top half
  waits for the top's routing;
- RTL freeze, which waits for the top's cell count;
- the seeded tracker's bound at R = 6, which does not affect the built R = 2;
- six mutants survive the bench while it meets both bars (26 of 30 and 18
  of 20): bits in `foe_power` and `foe_magnitude`, the write count in
  `foe_cross_fifo`, `force_hold_q` in `foe_core_reset`, `~stop` in
  `foe_mac_rx` and the reset value of `in_valid` in `foe_accumulate`; no
  test for them has been written yet;
- accuracy: the approximate magnitude can pick the weaker neighbour near a
  half step, which sets the worst frequency error at 0.030 bin (R <= 4),
  not the plan's 0.016 bin (`doc/spec.rst` Section 5.6).

Every open item with a figure is listed in `signoff/pending`.

## Use

The sign-off tool is the installed `signoff` command, which the project needs
and does not contain. The other tools are OpenROAD-flow-scripts (with
OpenROAD and Yosys), Verilator, Icarus Verilog and Python 3 with NumPy.

| Command | What it does |
|---|---|
| `make ci` | the test command: cases check, lock, design, bench and mutants at both levels, the four-state reset check, the partition through global placement, the top's synthesis, the early sign-off runs and the floorplan check |
| `make signoff` | rebuilds both levels to GDS, then runs `signoff` on both and the project's own checks; logs in `build/checks/` |
| `make port-final`, `make port-views`, `make top-final` | flow stages, each kept in `build/` and redone when its inputs' content changes |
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
