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

![Routed top level](runs/foe_top_route_r6.png)

The picture shows the routed top at R = 2 after its ECO stage (run
t4-eco-5): the four port partitions along the south edge, and the north
band with the bank groups, the search, the sequencer and the MAC interface.

## Targets and results

The table gives each target of the specification against the latest
measured figure, with the run and commit that produced it. The design is
**not signed off**. The partition passes sign-off (SIGNOFF PASS, 27 checks,
run again at 8ed7332 on its routed database p2-route-2). The top's ECO
database t4-eco-5 (clock balance of 9ecab71, bank straps and repair of
3542d54, threshold swaps of f785da8, on the routed t4) had a whole sign-off
run from the checkout at f785da8: SIGNOFF OPEN with 28 checks passed,
among them setup in both modes, electrical, routing, the DRC deck, LVS,
IR drop and clocks, and with slack (hold only) and record open.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput per port | 256 cycles per acquisition | 256 | bench `workload` in the top's sign-off, f785da8 |
| Load word latency, no contention | 80 cycles | 48 | bench `workload` in the top's sign-off, f785da8 |
| Setup at SS, 5% OCV, 30 ps uncertainty, partition | WNS >= 0 | +2.6 ps (func), +5.09 ns (shift), sign-off | p2-route-2 (flow of 4030637), sign-off at 8ed7332 |
| Hold at FF and SS, partition | >= 0 | +0.3 ps at FF, +25.4 ps at SS, sign-off | p2-route-2, sign-off at 8ed7332 |
| Setup, top | WNS >= 0 | +0.06 ps func SS, +5.26 ns shift SS (t4-eco-3: -42.0 ps, 45 paths inside the scan lanes; t4: -43.4 ps, 1,755), sign-off | t4-eco-5, sign-off at f785da8 |
| Hold, top | >= 0 | func: -0.5 ps at FF (1 endpoint), +5.5 ps at SS; shift: -29.1 ps at FF (48, FIFO words into the parser), -12.4 ps at TT (4), +7.0 ps at SS (t4-eco-3: func -12.3 ps SS and -1.2 ps FF, shift -29.1 ps FF on 66), sign-off | t4-eco-5, sign-off at f785da8 |
| Flat timing across the hierarchy | >= 0 | SS setup -14.1 ps (1,084 endpoints, the worst at tap registers inside each partition), hold -1.0 ps (1); FF setup +99.5 ps, hold -15.5 ps (1,168 endpoints, the worst at tap registers) (t4-eco-3: SS setup -42.0 ps) | t4-eco-5, `make flat-timing` at f785da8 |
| clk_core insertion | every leaf about 560 ps at SS, at most 595 ps | mean 565.2 ps, latest 587.9 ps at SS | t4-eco-5, `make clock-report` at f785da8 |
| Skew across the block, within a partition | 100 ps, 80 ps | 40.5 ps SS, 42.0 ps FF; 17.5 ps in each partition at SS | t4-eco-5, `make clock-report` at f785da8 |
| Regional gate outputs | within 40 ps | 1.0 ps SS, 0.9 ps FF | t4-eco-5, `make clock-report` at f785da8 |
| Bank clocks ahead of their registers | about 40 ps | 24.1 ps SS, 27.2 ps FF (miss, listed; bank hold passes at sign-off) | t4-eco-5, `make clock-report` at f785da8 |
| Clock pin slew at TT | sign-off's 60 ps | pass (t4: 78.9 ps on 11 pins of one leaf net, since split) | t4-eco-5, sign-off at f785da8 |
| Slew, capacitance, fanout | Liberty's limits | pass (t4-eco-3: 3 pins over 320 ps at SS, worst 330.7 ps) | t4-eco-5, sign-off at f785da8 |
| SLVT share | 35% of cells | 16.30% of 169,985 (partition 20.55%, top 9.15%) | t4-eco-5, `make slvt-share` at f785da8 |
| Utilization, partition | 58% | 61.5% routed (miss, listed) | p2-route-2, `make utilization` at f785da8 |
| Utilization, top; channels | 52%; 12 um | 31.6% of the free core after routing (miss, listed); channels 11.916 um; port buffer strip holds all 2,505 south port buffers | t4-eco-5, `make utilization` at f785da8 |
| Routing layers | M1-M6 partition, M1-M7 top | partition M2-M6, supply pins on M6; top M2-M7 | p2-route-2 (flow of 4030637), sign-off at 8ed7332; t4-eco-5, sign-off at f785da8 |
| IR drop | 1.5% per level | partition 0.29%; top VDD 1.00%, VSS 0.99% (t4: VSS 1.635%), with each partition's own power | p2-route-2 at 9f3443e; t4-eco-5, sign-off at f785da8 |
| DRC, LVS | clean | partition clean, LVS pass (metal traced to pins; the kit has no device deck); top: routing check, LVS and DRC deck pass (t4-eco-3 failed all three on lost patches) | p2-route-2, sign-off at 8ed7332; t4-eco-5, sign-off at f785da8 |
| Idle standard-cell power | 18% of full load | 5.65% (306.1 mW full, 17.3 mW idle, TT, extracted parasitics of both levels) | t4-eco-5, `make idle-power` at f785da8 |
| Scan | full scan, all chains | partition 8 of 8 chains, top 40 of 40 chains (20,071 flops) pass the shift simulation on the final netlists | t4-eco-5 with p2-route-2, `make scan-shift` at f785da8 |
| Reset: no unknown control output | none | 0 unknown samples on the clk_core and clk_mac control outputs (PASS) | `make reset-xcheck` at f785da8 |
| Coverage | 90% lines and branches | 100% and 100% at the top (no uncovered point) | sign-off coverage in the top's run, f785da8 |
| Mutants | 85% of 30, 70% of 20 | 29 of 30, 18 of 20 (3 survivors, listed) | sign-off mutants in the top's run, f785da8 |
| Cells, top | 18,000 planned (limit file 36,000) | 53,441 own cells in the synthesized netlist by sign-off's count (listed); sign-off's size check passes them against 54,000 | t4-eco-5, sign-off at f785da8 |
| Cells in all | about 122,000 placed | 169,985 standard cells after routing (4 x 26,653 + 63,373) | p2-route-2 and t4-eco-5, `make slvt-share` at f785da8 |

## Closed and open

Figures come from the partition's run p2-route-2 (flow of 4030637) and the
top's ECO run t4-eco-5 on t4 (flow of 127eb75), recorded in
`runs/top_route_r6.rst`. On 8 threads the ECO's clock session took 8 min,
its repair and route 1 h 6 min (router 52:54), its threshold swaps 12 min
and the final stage 15 min; the whole sign-off of the top took
1 h 12 min on 8 jobs and the partition's 35 min on 3. A full
`make ci` from a clean clone of b991de0 passed in 22 min 41 s (and of
f785da8 in 22 min 49 s, beside the top's sign-off).

**RTL freeze.** The RTL is frozen at 9f3443e, the last change to `rtl/`,
on the outline of 415.53 by 138.51 um for the top and 88.884 by 75.6 um
for each partition. The runs since (t4 to t4-eco-5) called for no RTL
change: their misses lie in the clock balance, the tap's timing window,
the power grid and the ECO's routing. From here an RTL change needs a
reason from a report, a review or a failing test, named in its commit.

Closed in this state:

- the specification, the interface and the review table (`doc/`), the
  bit-exact reference model and its cases;
- the RTL of both levels with `ROTATOR_PAIRS` = 2, frozen, the DR-03
  clock assertion, and the self-checking testbench (nine runs, coverage
  100% of lines and branches, part of CI, mutants 29 of 30 and 18 of 20);
- the partition from RTL to GDS, with its timing views written one corner a
  session, and its sign-off: SIGNOFF PASS;
- the top from RTL to GDS on its outline, and the ECO stage
  (`make top-eco`), which balances the clock on the routed wires from each
  target's own delay chain, splits slow leaves, delays the crossings for
  shift, builds the grid again with the banks' straps, repairs timing and
  routes, and then swaps threshold flavours on the routed database, which
  moves no wire;
- the top's setup in both modes, its slew, capacitance and fanout, its
  routing, DRC deck and LVS, IR drop and power (t4-eco-5);
- the clock targets (insertion, skews, gate spread, clock pin slew), idle
  power, the SLVT share, channels, scan at both levels and the port buffer
  strip (DR-11);
- the project's own sign-off scripts (flat timing, clock report, idle power,
  SLVT share, floorplan and utilization check, scan shift simulation,
  four-state reset check), each seen to fail on a bad input, and
  `make signoff`, which rebuilds both levels, the ECO included, and runs
  them all. It has not been run in one piece from a clean checkout, which
  takes several hours; its stages and checks were run one by one, as the
  records in `runs/` say.

Open:

- the top's hold: -0.5 ps at FF in function mode on one path, and in shift
  -29.1 ps at FF and -12.4 ps at TT on the receive FIFO's words into the
  parser, whose MAC-side flops lead the parser's by about 76 ps at FF in
  shift and whose data paths have no slower flavour left. Delaying the MAC
  tree in shift fails the transmit FIFO instead (`runs/top_route_r6.rst`
  Section 3), so these words need delay cells and a route;
- flat timing: the tap registers inside the partitions miss setup at SS by
  up to 14.1 ps and hold at FF by up to 15.5 ps, a window spent by the
  derates on unshared clock paths (`runs/top_route_r4.rst` Section 1);
- the banks' clock lead over the top's registers, 24.1 ps at SS against
  the plan's about 40 ps, because the register mean came 6 ps short of its
  aim while the banks met theirs; bank hold passes at sign-off;
- the record of the top's figures, kept back until its timing closes;
- the top's cell count: 53,441 own cells against the 18,000 planned;
  utilization: partition 61.5% against 58%, top 31.6% against 52%;
- three surviving mutants, each traced and shown invisible at the ports by
  a side-by-side simulation (`signoff/pending`); the regional gates'
  closing between bursts is checked by the idle power script alone, and the
  interface does not state how soon `rst_mac_n` takes effect on the
  receive stream;
- the seeded tracker's bound at R = 6, which does not affect the built R = 2;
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
| `make signoff` | rebuilds both levels to GDS, the top's ECO included, then runs `signoff` on both and the project's own checks; logs in `build/checks/` |
| `make port-final`, `make port-views`, `make top-final` | flow stages, each kept in `build/` and redone when its inputs' content changes |
| `make top-eco` | clock balance and timing repair on the routed top, routed again, then threshold swaps on the routed database, written as the flow variant `eco` with its own final report and GDS |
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
