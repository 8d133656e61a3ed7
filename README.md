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

![Routed top level](runs/foe_top_route_r3.png)

The picture shows the routed top at R = 2 (run t3-route-1): the four port
partitions along the south edge, and the north band with the bank groups,
the search, the sequencer and the MAC interface.

## Targets and results

The table gives each target of the specification against the latest
measured figure, with the run and commit that produced it. The design is
**not signed off**. The partition passes sign-off (SIGNOFF PASS, 27 checks,
on the state of commit 9f3443e). The top is routed to GDS (run t3-route-1,
flow of commit 4d1d15f) and its first whole sign-off run gave SIGNOFF FAIL
with 25 checks passed and crossings, slack, electrical, IR drop and record
failed. Crossings pass since commit 29ab1dd. With the reworked clock tree
of commit 95e8d0d the top was routed again (run t3-route-3, no sign-off
run yet): the clock report passes at both corners and flat timing improves,
as the rows marked t3-route-3 show.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput per port | 256 cycles per acquisition | 256 | bench `workload` in the top's sign-off run, 4d1d15f |
| Load word latency, no contention | 80 cycles | 48 | bench `workload` in the top's sign-off run, 4d1d15f |
| Setup at SS, 5% OCV, 30 ps uncertainty, partition | WNS >= 0 | +2.6 ps (func), +5.09 ns (shift), sign-off | p2-route-2 (flow of 4030637), sign-off at 9f3443e |
| Hold at FF and SS, partition | >= 0 | +0.3 ps at FF, +25.4 ps at SS, sign-off | p2-route-2 (flow of 4030637), sign-off at 9f3443e |
| Setup, top | WNS >= 0 | -75.9 ps func SS (210 endpoints, banks of port 2 to their sum registers), sign-off | t3-route-1, 4d1d15f |
| Hold, top | >= 0 | -20.1 ps func FF (51 endpoints); -241.8 ps in shift at SS (77, crossing FIFOs), sign-off | t3-route-1, 4d1d15f |
| Flat timing across the hierarchy | >= 0 | SS setup -22.6 ps (tap registers), hold +0.9 ps; FF setup +100.7 ps, hold -21.0 ps (t3-route-1: SS setup -75.9 ps) | t3-route-3, flat timing script at 95e8d0d |
| clk_core insertion | every leaf about 560 ps at SS, at most 595 ps | mean 543.0 ps, latest 582.9 ps at SS (t3-route-1: latest 655.1 ps) | t3-route-3, clock report at 95e8d0d |
| Skew across the block, within a partition | 100 ps, 80 ps | 83.2 ps SS, 69.8 ps FF; 17.5 ps SS and 16.3 ps FF in each partition | t3-route-3, clock report at 95e8d0d |
| Regional gate outputs | within 40 ps | 0.8 ps SS and FF (t3-route-1: 47.5 ps) | t3-route-3, clock report at 95e8d0d |
| Bank clocks ahead of their registers | about 40 ps | 34.3 ps SS, 35.0 ps FF (t3-route-1: 17.4 ps after) | t3-route-3, clock report at 95e8d0d |
| Slew, capacitance, fanout | Liberty's limits | 72 pins over 320 ps at SS, worst 457.5 ps (miss) | t3-route-1, sign-off at 4d1d15f |
| SLVT share | 35% of cells | 16.17% of 169,712 (partition 20.55%, top 8.78%) | t3-route-1, `make slvt-share` at 4d1d15f |
| Utilization, partition | 58% | 61.5% routed (miss, listed) | p2-route-2, sign-off at 9f3443e |
| Utilization, top; channels | 52%; 12 um | 31.1% of the free core after routing (miss, listed); channels 11.916 um | t3-route-1, `make utilization` at 4d1d15f |
| Routing layers | M1-M6 partition, M1-M7 top | partition M2-M6, supply pins on M6; top M2-M7 | p2-route-2 at 9f3443e; t3-route-1 at 4d1d15f |
| IR drop | 1.5% per level | partition 0.29%; top VDD 1.22%, VSS 1.63% (miss), with each partition's own power | p2-route-2 at 9f3443e; t3-route-1 at 4d1d15f |
| DRC, LVS | clean | 0 violations and LVS pass at both levels (metal traced to pins; the kit has no device deck) | p2-route-2 at 9f3443e; t3-route-1 at 4d1d15f |
| Idle standard-cell power | 18% of full load | 5.25% (302.7 mW full, 15.9 mW idle, TT, extracted parasitics of both levels) | t3-route-1 with p2-route-2, `make idle-power` at 4d1d15f |
| Scan | full scan, all chains | partition 8 of 8 chains, top 40 of 40 chains (20,071 flops) pass the shift simulation on the final netlists | t3-route-1 with p2-route-2, `make scan-shift` at 4d1d15f |
| Reset: no unknown control output | none | 0 unknown samples over 1,025 clk_core and 356 clk_mac cycles | `make reset-xcheck` at 4d1d15f |
| Coverage | 90% lines and branches | 100% and 100% at the top | sign-off coverage in the top's run, 4d1d15f |
| Cells, top | 18,000 planned (limit file 36,000) | 53,453 own cells at synthesis (listed); sign-off's size check passes them against 54,000 | t3-route-1, 4d1d15f |
| Cells in all | about 122,000 placed | 169,712 standard cells after routing (4 x 26,653 + 63,100) | p2-route-2 at 4030637; t3-route-1 at 4d1d15f, `make slvt-share` |

## Closed and open

Figures come from commits 9f3443e (partition, run p2-route-2) and 4d1d15f
(top, run t3-route-1), recorded in `runs/`. The top took 2 h 22 min from
synthesis to GDS on 8 threads, and its sign-off run 69 minutes. A full
`make ci` from a clean clone of c757e75 passed in 18 min 43 s on 8 cores.

Closed in this state:

- the specification, the interface and the review table (`doc/`), the
  bit-exact reference model and its cases;
- the RTL of both levels with `ROTATOR_PAIRS` = 2, the DR-03 clock
  assertion, and the self-checking testbench (nine runs, coverage 100% of
  lines and branches, now part of CI, mutants 26 of 30 and 18 of 20);
- the partition from RTL to GDS, with its timing views written one corner a
  session, and its sign-off: SIGNOFF PASS;
- the top from RTL to GDS on the 415.53 by 138.51 um outline, with no
  global-route overflow, no router or DRC violation and LVS passing;
- scan at both levels (48 chains pass on the final netlists), the idle
  power ratio, the SLVT share and the channel widths;
- the project's own sign-off scripts (flat timing, clock report, idle power,
  SLVT share, floorplan and utilization check, scan shift simulation,
  four-state reset check), each seen to fail on a bad input, and
  `make signoff`, which rebuilds both levels and runs them all.

Open:

- the top's clock tree: in t3-route-1 the banks' own tree clocked them
  late, the builder's delay ahead of the regional gates spread their
  outputs, and the tree was balanced on estimated wires that routing made
  25 to 35 ps longer. The rework in `flow/foe_top/clock.tcl` (95e8d0d)
  reached -6.5 ps setup and -6.8 ps hold at global route (run t3-grt-3,
  against -52.6 ps and -31.9 ps), and routed (t3-route-3) it meets every
  clock target, but its mean of 543 ps leaves the tap paths 22.6 ps short
  at SS; it has not been signed off yet;
- the top's timing at sign-off (setup, hold in func and shift, slew) and
  the VSS drop at the banks, as listed in `signoff/pending`; the timing
  repair on the routed database (`make top-eco`) does not work yet: its
  first run stopped in the incremental routing (same record);
- the top's cell count: 53,453 own cells against the 18,000 planned; a
  folded refine was tried outside this state and saved only 2%, since the
  scan lanes, burst queues, accumulators and crossing FIFOs hold most cells;
- utilization: partition 61.5% after routing against 58%, top 31.1%
  against 52%;
- RTL freeze, which waits for the top's timing to close;
- the floorplan check has no item yet for the port buffer strip, which the
  review's DR-11 asks of it;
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
| `make top-eco` | timing repair on the routed top, written as the flow variant `eco` with its own final report and GDS |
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
