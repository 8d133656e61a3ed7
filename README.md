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

![Placed and routed top level](runs/foe_top_place_r11.png)

The picture shows the top's placed cells on its outline of 463.32 by
154.44 um after its ECO stage (run t9-eco), with the wires left out: the
four port partitions along the south edge above the port buffer strip,
drawn as their abstracts, the eight banks in the north band, and the
search, the sequencer and the MAC interface around them. The routed
picture and the congestion map are in `runs/top_eco_r11.rst`.

## Targets and results

The table gives each target of the specification against the latest
measured figure, with the run and commit that produced it. Both levels
pass sign-off. The partition (run p13) gave SIGNOFF PASS in the `make
signoff` at a7fc4df. The top (run t9-eco) gave SIGNOFF PASS with 29 checks
in a run of its own with `--record` at fde4869. It is the routed t7 (flow
of 0e5ef17, route stage of aee96c9) taken through its ECO stage with the
clock session of 1f4110e and the final session of a7fc4df. `make signoff`
ran at a7fc4df on the stages already built, not from a clean checkout,
and its own checks are the source of the rows that name it. One of them
fails: the latest leaf reads 595.1 ps against 595 ps. The design is
therefore not yet signed off as a whole.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput per port | 256 cycles per acquisition | 256 | bench `workload`, RTL of 9f3443e, sign-off in `make signoff` at a7fc4df and `--record` at fde4869 |
| Load word latency, no contention | 80 cycles | 48 | bench `workload`, RTL of 9f3443e, sign-off in `make signoff` at a7fc4df and `--record` at fde4869 |
| Setup at SS, partition | WNS >= 0 | +0.2 ps (func, tap bits), with the top's share of the clock path in the SDC | p13 (flow of 0e5ef17), sign-off in `make signoff` at a7fc4df |
| Hold, partition | >= 0 | +2.2 ps at FF, both modes | p13, sign-off in `make signoff` at a7fc4df |
| Setup at SS, top | WNS >= 0 | +7.7 ps func SS (TT +52.3 ps, FF +87.2 ps); shift +5.1 ns | t9-eco, sign-off `--record` at fde4869 |
| Hold, top | >= 0 | +3.2 ps at FF in func and shift; +11.7 ps func SS, +6.6 ps func TT | t9-eco, sign-off `--record` at fde4869 |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | pass at both levels, every corner and mode | p13, sign-off in `make signoff` at a7fc4df; t9-eco, sign-off `--record` at fde4869 |
| Flat timing across the hierarchy | >= 0 | SS setup +2.1 ps, SS hold +6.8 ps, FF setup +91.0 ps, FF hold +0.5 ps, no failing endpoint | t9-eco with p13, `make signoff` at a7fc4df (`scripts/flat_timing.tcl`) |
| clk_core insertion | every leaf at most 595 ps at SS, mean about 560 ps | latest 595.1 ps (`u_accumulate_p1.sum_index[1]`, 0.1 ps over), earliest 570.4 ps, mean 581.4 ps at SS; latest 373.1 ps at FF | t9-eco with p13, `make signoff` at a7fc4df (`scripts/clock_report.tcl`) |
| Skew across the block, within a partition | 100 ps, 80 ps | 24.8 ps SS, 26.3 ps FF; 15.7 ps SS and 13.4 ps FF in each partition; partitions' means 576.6 to 582.5 ps at SS | t9-eco with p13, `make signoff` at a7fc4df |
| Regional gate outputs | within 40 ps | 0.8 ps SS, 0.8 ps FF | t9-eco with p13, `make signoff` at a7fc4df |
| Bank clocks ahead of their registers | the lead that the banks' hold needs (Specification, Section 6), aim about 40 ps | 35.4 ps SS (needed -37.2 ps), 21.0 ps FF (needed 11.9 ps) | t9-eco with p13, `make signoff` at a7fc4df |
| SLVT share | 35% of cells | 21.83% of 174,397 (partition 29.65%, top 8.36%) | t9-eco with p13, `make signoff` at a7fc4df |
| Utilization at placement, partition | 58% | 58.0% placed, 63.5% routed | p13, `make signoff` at a7fc4df |
| Utilization at placement, top; die area; channels | 52%; 69,400 to 73,600 um2; 12 um | 51.8% placed (36,932 of 71,238 um2), 53.1% routed; die 71,555 um2; channels 11.916 um, 11.946 um below the band | t7 and t9-eco, `make signoff` at a7fc4df |
| Routing layers | M1-M6 partition, M1-M7 top | partition M2-M6; top M2-M7 | p13 and t9-eco, `scripts/check_floorplan.tcl` in `make signoff` at a7fc4df |
| Routing, DRC, LVS | no violation; clean | partition clean; top: routing check, LVS and the DRC deck pass | p13, sign-off in `make signoff` at a7fc4df; t9-eco, sign-off `--record` at fde4869 |
| IR drop | 1.5% per level | partition 0.33% (VDD), 0.23% (VSS) at 12.3 mW; top VDD 1.14%, VSS 1.24% at 116 mW | p13, sign-off in `make signoff` at a7fc4df; t9-eco, sign-off `--record` at fde4869 |
| Idle standard-cell power | 18% of full load | 6.47% (316.5 mW full, 20.5 mW idle, TT, extracted parasitics of both levels) | t9-eco with p13, `make signoff` at a7fc4df (`scripts/idle_power.sh`) |
| Scan | full scan, all chains | partition 8 of 8 chains, top 40 of 40 chains (20,071 flops) pass the shift simulation | p13 and t9-eco, `make signoff` at a7fc4df |
| Reset: no unknown control output | none | 0 unknown samples (PASS) | RTL of 9f3443e, `make signoff` at a7fc4df (`scripts/reset_xcheck.sh`) |
| Coverage | 90% lines and branches | 100% and 100% at the top | RTL of 9f3443e, sign-off `--record` at fde4869 |
| Mutants | 85% of 30, 70% of 20 | 29 of 30, 18 of 20 (3 survivors, listed) | RTL of 9f3443e, sign-off `--record` at fde4869 |
| Cells, top | 53,441 planned (Specification, Section 2.6), ceiling 107,000 | 53,441 own cells in the synthesized netlist | t7 synthesis (flow of 0e5ef17, RTL of 9f3443e), sign-off `--record` at fde4869 |
| Seeded tracker | every seed within 35 degrees, every payload symbol within 45 degrees | worst seed 22.8 degrees, payload 23.5 degrees (R = 6); 5.4 and 7.3 degrees at the built R = 2 | `make model` at 00e9892 |

## Closed and open

**RTL freeze.** The RTL is frozen at 9f3443e, the last change to `rtl/`.
The outline of the top was fixed again from the placed area at that RTL,
463.32 by 154.44 um (Specification, Section 7.1), and the partition keeps
88.884 by 75.6 um. No run since has called for an RTL change.

Stage times on this machine, on 8 threads: the partition took 49 minutes
to its final views (p13 rebuilt, flow of 0e5ef17) and its sign-off about
12 minutes (`make signoff` at a7fc4df); the top took 1 h 43 min to its
routed database (t7, flow of 0e5ef17), its ECO stage 1 h 17 min (t8-eco,
1f4110e), and the final session alone with its report and GDS 27 minutes
(t9-eco, a7fc4df).
In the `make signoff` at a7fc4df the partition's sign-off and the own
checks ran on the stages already built, and `make views` followed it. The
top's sign-off in it was stopped once its timing items had read a pending
row that no longer failed, and was run again alone with `--record`
(43 minutes on 10 jobs, `runs/top_eco_r11.rst`).
CI (`.ci/run` from a clean clone, empty HOME, 7 CPUs) passed at 2dd18eb in
853 s and at afd41d0 in 921 s; the later commits change documents only.

Closed in this state:

- the specification, the interface and the review table (`doc/`), the
  bit-exact reference model and its cases; the top's planned size unit by
  unit (Section 2.6) and the accuracy and the tracker's pull-in bound
  (Section 5.6), which the model check holds at every R;
- the RTL of both levels with `ROTATOR_PAIRS` = 2, frozen, and the
  self-checking testbench (nine runs, coverage 100% of lines and branches,
  part of CI, mutants 29 of 30 and 18 of 20);
- the outline and utilization of both levels at placement, the channels
  and the floorplan items, placed and routed;
- the partition: SIGNOFF PASS (p13), with the top's share of the clock
  path in its SDC and the top's port buffer in its tap budgets;
- the top: SIGNOFF PASS (t9-eco), setup and hold met in both modes at SS,
  TT and FF, its figures recorded in `runs/signoff.csv`;
- flat timing of both netlists with their parasitics at SS and FF;
- skew, gate output spread and the banks' lead at SS and FF, idle power,
  SLVT share, scan shift of every chain and the four-state reset check;
- hand-off views (`make views`, Section 2 of `doc/integration.rst`);
- the release bars of the sign-off command: `signoff run --release` gave
  SIGNOFF PASS on both levels at afd41d0 (partition 28 checks, top 30
  checks with its record compared, 21 of 21 figures).

Release 1.0 has not been made. It waits for a `make signoff` from a clean
checkout at the release commit and for the latest leaf below.

Open:

- the latest leaf, 595.1 ps at SS against 595 ps (t9-eco, clock report
  in `make signoff` at a7fc4df), at the far end of one leaf group of
  `u_accumulate_p1` whose leaf buffer is already of the fastest flavour;
  the mean is 581.4 ps against the planned 560 ps;
- three surviving mutants (29 of 30 and 18 of 20 caught, sign-off
  `--record` at fde4869), each shown invisible at the ports by a
  side-by-side simulation (`signoff/pending`);
- a full-load IR analysis: sign-off's IR check ran at the workload's
  116 mW (t9-eco, `--record` at fde4869), while the full-load window draws
  366 mW (idle power check in `make signoff` at a7fc4df), so the top's drop
  at full load would scale to about 3.9% against its 1.5% share (an
  estimate);
- `make signoff` has not been run in one piece from a clean checkout, and
  the top's sign-off of record ran alone beside it (`runs/top_eco_r11.rst`);
- weaknesses that no check fails on: the ECO sessions repair without the
  flow's dont-use list, so HB4xp67 hold buffers are in the top's netlist
  (a trial that barred them stopped the router, t6-eco-2 and t6-eco-3);
  the swap session's timer read -805 ps and -1349 ps after its own swaps
  on t8-eco, figures that no later extraction confirmed and that have not
  been explained; the routing tail of the final ECO session repeats that
  of the shift session.

Every open item with a figure is listed in `signoff/pending`.

## Hand-off views

`make views` writes the hand-off set of both levels into `build/views`
from the signed-off databases of the flow (`build/top_flow/.../eco` and
`build/port_flow/.../eco`): the top's GDS with the partitions merged and
the partition's GDS, the abstract LEF of each level, Liberty at SS, TT and
FF for each level (one OpenROAD session per corner, from the functional
SDC without a driving cell), the final netlists with and without physical
cells, the SPEF of each level, the SDC of each mode as sign-off read it,
and the clock report with every leaf at SS and FF. The target fails and
names the view when one can't be made. On t9-eco and p13 (`make views` at
7aa2780) it wrote 24
views in about 5 minutes (top GDS 130.6 MB, top SPEF 101.5 MB, each top
Liberty 1.7 MB). Nothing that it writes is committed. The integration
notes (`doc/integration.rst`) give the outline, pins, supplies, clocks,
budgets, resets, scan and routing layers from the same runs.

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
