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

![Placed and routed top level](runs/foe_top_place_r12.png)

The picture shows the top's placed cells on its outline of 463.32 by
154.44 um after its ECO stage (run t13-eco), with the wires left out: the
four port partitions along the south edge above the port buffer strip,
drawn as their abstracts, the eight banks in the north band, and the
search, the sequencer and the MAC interface around them. The routed
picture and the congestion map are in `runs/top_eco_r12.rst`.

## Targets and results

The table gives each target of the specification against the latest
measured figure, with the run and commit that produced it. One `make
signoff` from a clean checkout at 723a44f rebuilt both levels and gave
SIGNOFF PASS at both: the partition (p13, rebuilt to the same figures)
with 26 checks passed and the top (t13-eco) with 28, the lock check having
nothing to compare in the clone's folder (`signoff lock` passes in the
project). Every own check passed in the same run, which took 3 h 50 min.
Its sign-off runs wrote `runs/signoff.csv`. The rows below name that run
as "clean run at 723a44f". One target of the plan is met only at the mean
power of the workload: at full load the top's IR drop exceeds its share.
Since 5ee89df sign-off reads power and IR drop over the full-load window,
so the top's sign-off at the current commit is OPEN on that item
(`foe_top:ir` in `signoff/pending`) and the block is not signed off.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput per port | 256 cycles per acquisition | 256 | bench `workload`, RTL of 9f3443e, sign-off in the clean run at 723a44f |
| Load word latency, no contention | 80 cycles | 48 | bench `workload`, RTL of 9f3443e, sign-off in the clean run at 723a44f |
| Setup at SS, partition | WNS >= 0 | +0.2 ps (func, tap bits), with the top's share of the clock path in the SDC | p13, sign-off in the clean run at 723a44f |
| Hold, partition | >= 0 | +2.2 ps at FF, both modes | p13, sign-off in the clean run at 723a44f |
| Setup at SS, top | WNS >= 0 | +7.7 ps func SS (TT +54.4 ps, FF +86.9 ps); shift +5.1 ns | t13-eco, sign-off in the clean run at 723a44f |
| Hold, top | >= 0 | +1.4 ps at FF in func and shift; +11.5 ps func SS, +8.6 ps func TT | t13-eco, sign-off in the clean run at 723a44f |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | pass at both levels, every corner and mode | p13 and t13-eco, sign-off in the clean run at 723a44f |
| Flat timing across the hierarchy | >= 0 | SS setup +2.1 ps, SS hold +6.8 ps, FF setup +90.6 ps, FF hold +0.1 ps, no failing endpoint | t13-eco with p13, clean run at 723a44f (`scripts/flat_timing.tcl`) |
| clk_core insertion | every leaf at most 595 ps at SS, mean about 560 ps | latest 592.9 ps (`u_refine.lower_word[57]`), earliest 570.4 ps, mean 581.4 ps at SS; latest 372.7 ps at FF | t13-eco with p13, clean run at 723a44f (`scripts/clock_report.tcl`) |
| Skew across the block, within a partition | 100 ps, 80 ps | 22.6 ps SS, 25.9 ps FF; 15.7 ps SS and 13.4 ps FF in each partition; partitions' means 576.6 to 582.5 ps at SS | t13-eco with p13, clean run at 723a44f |
| Regional gate outputs | within 40 ps | 0.8 ps SS, 0.8 ps FF | t13-eco with p13, clean run at 723a44f |
| Bank clocks ahead of their registers | the lead that the banks' hold needs (Specification, Section 6), aim about 40 ps | 35.4 ps SS (needed -37.2 ps), 21.0 ps FF (needed 11.9 ps) | t13-eco with p13, clean run at 723a44f |
| SLVT share | 35% of cells | 21.83% of 174,395 (partition 29.65%, top 8.37%) | t13-eco with p13, clean run at 723a44f |
| Utilization at placement, partition | 58% | 58.0% placed, 63.5% routed | p13, clean run at 723a44f |
| Utilization at placement, top; die area; channels | 52%; 69,400 to 73,600 um2; 12 um | 51.8% placed (36,932 of 71,238 um2), 53.1% routed; die 71,555 um2; channels 11.916 um, 11.946 um below the band | t13 and t13-eco, clean run at 723a44f |
| Routing layers | M1-M6 partition, M1-M7 top | partition M2-M6; top M2-M7 | p13 and t13-eco, `scripts/check_floorplan.tcl` in the clean run at 723a44f |
| Routing, DRC, LVS | no violation; clean | partition clean; top: routing check, LVS and the DRC deck pass | p13 and t13-eco, sign-off in the clean run at 723a44f |
| IR drop | 1.5% per level, at full load | full-load window: partition 0.52% (VDD) and 0.44% (VSS) at 22.6 mW; top 1.96% and 2.10% at 152 mW, over its share (open); at the workload's mean power, partition 0.33% and 0.23%, top 1.14% and 1.24% | full-load window: p13 in the partition's sign-off of the run at 5ee89df, t13-eco in sign-off's power and IR items at 5ee89df's configuration (`runs/top_grid_r13.rst`); mean power: clean run at 723a44f |
| Idle standard-cell power | 18% of full load | 6.47% (316.5 mW full, 20.5 mW idle, TT, extracted parasitics of both levels) | t13-eco with p13, clean run at 723a44f (`scripts/idle_power.sh`) |
| Scan | full scan, all chains | partition 8 of 8 chains, top 40 of 40 chains (20,071 flops) pass the shift simulation | p13 and t13-eco, clean run at 723a44f |
| Reset: no unknown control output | none | 0 unknown samples (PASS) | RTL of 9f3443e, clean run at 723a44f (`scripts/reset_xcheck.sh`) |
| Coverage | 90% lines and branches | 100% and 100% at the top | RTL of 9f3443e, sign-off in the clean run at 723a44f |
| Mutants | 85% of 30, 70% of 20 | 29 of 30, 18 of 20 (3 survivors, listed) | RTL of 9f3443e, sign-off in the clean run at 723a44f |
| Cells, top | 53,441 planned (Specification, Section 2.6), ceiling 107,000 | 53,441 own cells in the synthesized netlist | t13 synthesis, sign-off in the clean run at 723a44f |
| Seeded tracker | every seed within 35 degrees, every payload symbol within 45 degrees | worst seed 22.8 degrees, payload 23.5 degrees (R = 6); 5.4 and 7.3 degrees at the built R = 2 | `make model` at 00e9892 |

## Closed and open

**RTL freeze.** The RTL is frozen at 9f3443e, the last change to `rtl/`.
The outline of the top was fixed again from the placed area at that RTL,
463.32 by 154.44 um (Specification, Section 7.1), and the partition keeps
88.884 by 75.6 um. No run since has called for an RTL change.

The clean run at 723a44f (`make signoff SIGNOFF_RECORD=--record` in a
fresh clone of main with an empty `build/`, flows on 8 threads) took
3 h 50 min from 12:47 to 16:38. Its stages, each timed from the make log:

| Stage | Time |
|---|---|
| Partition, synthesis to final views (p13) | 51 min |
| Partition's sign-off, beside the top's flow | 13 min |
| Top, synthesis to routed database (t13) | 1 h 34 min |
| Top's ECO stage, final report and GDS (t13-eco) | 53 min |
| Top's sign-off (10 jobs) beside the own checks (5 CPUs) | 31 min |

The first attempt, at 78292a6, stopped after 50 minutes: the flow's own
make took a slot of make signoff's `-j2` and merged the partition's GDS
before its final report had written the DEF. The flow's make now runs
with `-j1` (723a44f). The partition and the top came out to the last
digit as the stages built before (p13, and t7 taken through the ECO
with the final session of 78292a6, trial t11-eco).
CI (`.ci/run` from a clean clone, empty HOME, 7 CPUs) passed at 723a44f
in 565 s, at 02651d9 (first grid, full-load window) in 442 s and at
b37271d in 447 s; the later commits change documents only.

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
- one `make signoff` from a clean checkout (723a44f) with SIGNOFF PASS at
  both levels, IR drop then read at the workload's mean power, setup and
  hold met in both modes at SS, TT and FF, and
  every own check passing: flat timing of both netlists at SS and FF, the
  clock report at SS and FF (every leaf within 595 ps, skew, gate output
  spread, the banks' lead), idle power, SLVT share, utilization and
  channels, scan shift of every chain and the four-state reset check;
  its sign-off figures are in `runs/signoff.csv`;
- hand-off views (`make views`, Section 2 of `doc/integration.rst`, last
  written from t9-eco and p13).

Release 1.0 has not been made. The top's IR drop at full load exceeds its
share. A grid with M5 straps at 2.7 um and M7 straps at 5.4 um meets it on
a rebuilt copy of t9-eco, and a clean `make signoff` at 5ee89df built it (t14): the
partition passed sign-off and `signoff run --release` with the full-load
window, and the top routed cleanly, but the ECO's route then ended with
5,708 violations across the north band and the run was stopped
(`runs/top_grid_r13.rst`). A grid that adds straps only in the columns
between the banks meets the drop on a rebuilt copy of t9-eco, and its
trial build on the flow of 723a44f routed cleanly up to the ECO, where the
route ended at 440 violations (t15). The flow is back on the first grid, and
the release waits for a grid that both meets the drop and routes through
the ECO.

Open:

- IR drop at full load (`foe_top:ir`): sign-off's power and IR items, with
  the configuration of 5ee89df, read 1.96% on VDD and 2.10% on VSS at the
  top (t13-eco of the clean run at 723a44f, 152 mW) against its 1.5%
  share, in the column between port 1's two banks; the partition passes
  at 0.52% and 0.44% (p13, sign-off in the run at 5ee89df). M5 straps at
  2.7 um with M7 at 5.4 um (grid C) read 1.01% and 1.03% on a rebuilt copy
  of t9-eco, but left the ECO's route with 5,708 violations (t14, clean
  `make signoff` at 5ee89df). One more M5 strap of each net in each column
  between banks, with M7 at 5.4 um (grid F), read 1.01% and 1.03% on a
  rebuilt copy of t9-eco and routed cleanly in a trial build on the flow
  of 723a44f (t15), but the ECO's route there stopped twice on pins
  without access points away from the columns and then ended at 440
  violations (`runs/top_grid_r13.rst`);
- the mean clock arrival, 581.4 ps at SS against the planned 560 ps (the
  latest leaf passes at 592.9 ps; t13-eco with p13, clean run at
  723a44f);
- three surviving mutants (29 of 30 and 18 of 20 caught), each shown
  invisible at the ports by a side-by-side simulation (`signoff/pending`);
- flat hold at FF is +0.1 ps at one tap bit of port 0 (t13-eco with p13,
  clean run at 723a44f), passing with no margin; its fall from +0.5 ps on
  t9-eco has not been traced;
- weaknesses that no check fails on: the ECO sessions repair without the
  flow's dont-use list, so HB4xp67 hold buffers are in the top's netlist
  (a trial that barred them stopped the router, t6-eco-2 and t6-eco-3);
  the swap session's timer read -805 ps and -1349 ps after its own swaps
  on t8-eco, figures that no later extraction confirmed and that have not
  been explained; the routing tail of the final ECO session repeats that
  of the shift session.

Every open miss is listed in `signoff/pending` with its figure. The flat
hold margin and the weaknesses above pass their checks and are listed here
only.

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
| `make signoff` | rebuilds both levels to GDS, the top's ECO included, then runs `signoff` on both and the project's own checks; the partition's sign-off runs beside the top's base flow, and the top's sign-off beside the own checks (Specification, Section 13.3); `SIGNOFF_RECORD=--record` writes both sign-off runs' figures to `runs/signoff.csv`; logs in `build/checks/` |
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
