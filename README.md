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

![Routed top level](runs/foe_top_route_r4.png)

The picture shows the routed top at R = 2 after its ECO stage (run
t4-eco-2): the four port partitions along the south edge, and the north
band with the bank groups, the search, the sequencer and the MAC interface.

## Targets and results

The table gives each target of the specification against the latest
measured figure, with the run and commit that produced it. The design is
**not signed off**. The partition passes sign-off (SIGNOFF PASS, 27 checks,
on the state of commit 9f3443e). The top was routed again with the flow of
127eb75 (run t4), and its whole sign-off run (at f95fe57) gave SIGNOFF FAIL
with 25 checks passed: clocks failed (clock pin slew at TT), and slack,
electrical, IR drop and record are open. The ECO stage on that database
(run t4-eco-2, flow of fb91bec) balances the clock on the routed wires and
repairs timing; the timing, power, IR and placement groups of sign-off were
run on its result, the other groups were not. `make signoff` now builds and
judges the ECO database.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput per port | 256 cycles per acquisition | 256 | bench `workload` in the top's sign-off run, f95fe57 |
| Load word latency, no contention | 80 cycles | 48 | bench `workload` in the top's sign-off run, f95fe57 |
| Setup at SS, 5% OCV, 30 ps uncertainty, partition | WNS >= 0 | +2.6 ps (func), +5.09 ns (shift), sign-off | p2-route-2 (flow of 4030637), sign-off at 9f3443e |
| Hold at FF and SS, partition | >= 0 | +0.3 ps at FF, +25.4 ps at SS, sign-off | p2-route-2 (flow of 4030637), sign-off at 9f3443e |
| Setup, top | WNS >= 0 | -15.7 ps func SS, 9 endpoints in the north band (t4 before the ECO: -43.4 ps, 1,755 endpoints, mostly tap bits), sign-off | t4-eco-2, fb91bec |
| Hold, top | >= 0 | -11.3 ps func FF (55 endpoints, 48 tap bits); -49.5 ps in shift at FF (111), -22.0 ps at SS (16), sign-off | t4-eco-2, fb91bec |
| Flat timing across the hierarchy | >= 0 | SS setup -24.6 ps (102 endpoints), hold -5.4 ps; FF setup +100.4 ps, hold -19.3 ps (1,572 tap registers) | t4-eco-2, flat timing script at fb91bec |
| clk_core insertion | every leaf about 560 ps at SS, at most 595 ps | mean 576.2 ps, latest 596.6 ps at SS (miss by 1.6 ps; t4 before the ECO: 540.1 and 577.2 ps) | t4-eco-2, clock report at fb91bec |
| Skew across the block, within a partition | 100 ps, 80 ps | 58.2 ps SS, 45.0 ps FF; 17.5 ps in each partition at SS | t4-eco-2, clock report at fb91bec |
| Regional gate outputs | within 40 ps | 1.3 ps SS | t4-eco-2, clock report at fb91bec |
| Bank clocks ahead of their registers | about 40 ps | 49.8 ps SS | t4-eco-2, clock report at fb91bec |
| Slew, capacitance, fanout | Liberty's limits | 4 pins over 320 ps at SS, worst 329.6 ps (t3-route-3: 70 pins); clock pin slew at TT 78.9 ps against the SDC's 60 ps on 11 pins (t4) | t4-eco-2 (sign-off at fb91bec) and t4 (sign-off at f95fe57) |
| SLVT share | 35% of cells | 16.09% of 169,323 (partition 20.55%, top 8.52%) | t4-eco-2, `make slvt-share` at fb91bec |
| Utilization, partition | 58% | 61.5% routed (miss, listed) | p2-route-2, sign-off at 9f3443e |
| Utilization, top; channels | 52%; 12 um | 31.2% of the free core after routing (miss, listed); channels 11.916 um; port buffer strip holds all 2,505 south port buffers | t4-eco-2, `make utilization` at fb91bec |
| Routing layers | M1-M6 partition, M1-M7 top | partition M2-M6, supply pins on M6; top M2-M7 | p2-route-2 at 9f3443e; t4-eco-2 at fb91bec |
| IR drop | 1.5% per level | partition 0.29%; top VDD passes, VSS 1.636% (miss), with each partition's own power | p2-route-2 at 9f3443e; t4-eco-2 at fb91bec |
| DRC, LVS | clean | 0 violations and LVS pass at both levels (metal traced to pins; the kit has no device deck); not run on the ECO database | p2-route-2 at 9f3443e; t4, sign-off at f95fe57 |
| Idle standard-cell power | 18% of full load | 5.25% (302.7 mW full, 15.9 mW idle, TT, extracted parasitics of both levels); not measured on t4 | t3-route-1 with p2-route-2, `make idle-power` at 4d1d15f |
| Scan | full scan, all chains | partition 8 of 8 chains, top 40 of 40 chains (20,071 flops) pass the shift simulation on the final netlists | t4-eco-2 with p2-route-2, `make scan-shift` at a4a834c |
| Reset: no unknown control output | none | 0 unknown samples on the clk_core and clk_mac control outputs (PASS) | `make reset-xcheck` in the CI run of a clean clone of a4a834c |
| Coverage | 90% lines and branches | 100% and 100% at the top | sign-off coverage in the top's run, f95fe57 |
| Cells, top | 18,000 planned (limit file 36,000) | 53,441 own cells in the synthesized netlist by sign-off's count (listed); sign-off's size check passes them against 54,000 | t4, sign-off at f95fe57 |
| Cells in all | about 122,000 placed | 169,323 standard cells after routing (4 x 26,653 + 62,711) | p2-route-2 at 4030637; t4-eco-2 at fb91bec, `make slvt-share` |

## Closed and open

Figures come from commits 9f3443e (partition, run p2-route-2), f95fe57 (the
top's sign-off of run t4, flow of 127eb75) and fb91bec (the ECO stage,
run t4-eco-2), recorded in `runs/top_route_r4.rst`. On 8 threads the top
took 2 h 37 min from resizing after placement to GDS, and the ECO stage
about 1 h 25 min; the whole sign-off run of t4 took 1 h 43 min. A full `make ci`
from a clean clone of a4a834c passed in 20 min 39 s, beside other runs.

Closed in this state:

- the specification, the interface and the review table (`doc/`), the
  bit-exact reference model and its cases;
- the RTL of both levels with `ROTATOR_PAIRS` = 2, the DR-03 clock
  assertion, and the self-checking testbench (nine runs, coverage 100% of
  lines and branches, part of CI, mutants 29 of 30 and 18 of 20; the three
  survivors are shown to be invisible at the ports);
- the partition from RTL to GDS, with its timing views written one corner a
  session, and its sign-off: SIGNOFF PASS;
- the top from RTL to GDS on the 415.53 by 138.51 um outline, with no
  global-route overflow, no router or DRC violation and LVS passing (run
  t4), and the ECO stage (`make top-eco`), which balances the clock on the
  routed wires, repairs timing and routes again without a violation;
- scan at both levels, the SLVT share, the channel widths, and the port
  buffer strip, which the floorplan check now holds (DR-11);
- the project's own sign-off scripts (flat timing, clock report, idle power,
  SLVT share, floorplan and utilization check, scan shift simulation,
  four-state reset check), each seen to fail on a bad input, and
  `make signoff`, which rebuilds both levels, the ECO included, and runs
  them all.

Open:

- the top's timing at sign-off: after the ECO, setup misses by 15.7 ps on
  9 paths and hold by 11.3 ps at FF on 48 tap bits and a few scan paths,
  and in shift by up to 49.5 ps. The tap's window between setup at SS and
  hold at FF is spent by the 5% derates on the unshared part of its clock
  paths (`runs/top_route_r4.rst` Section 1);
- the latest leaf, 1.6 ps over 595 ps after the ECO, and the clock pin
  slew at TT that the whole sign-off of t4 found over the SDC's 60 ps;
- the ECO database has not had a whole sign-off run: DRC, LVS, equivalence,
  the bench on its netlist and the clock check were run on t4 only;
- the VSS drop at the banks of port 0 (1.636% against 1.5%), a matter of
  the banks' connection to the grid;
- the record of the top's figures, kept back until its timing closes;
- the top's cell count: 53,441 own cells against the 18,000 planned;
  utilization: partition 61.5% against 58%, top 31.2% against 52%;
- RTL freeze, which waits for the top's timing to close;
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
| `make top-eco` | clock balance and timing repair on the routed top, routed again and written as the flow variant `eco` with its own final report and GDS |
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
