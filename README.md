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

![Placed top level](runs/foe_top_place_r14.png)

The picture shows the top's placed cells on its outline of 463.32 by
154.44 um after its ECO stage (run t18-eco of release 1.0), with the wires
left out: the four port partitions along the south edge above the port
buffer strip, drawn as their abstracts, the eight banks in the north band,
and the search, the sequencer and the MAC interface around them. The
routed picture is in `runs/top_release_r14.rst`.

## Targets and results

The table gives each target of the specification against the figure of
release 1.0, with the run that produced it. Release 1.0 is commit ed63191.
Its `make signoff SIGNOFF_RECORD=--record` started from a clean checkout
and was brought to ed63191 before its last pass over the top's ECO and
sign-off (Closed and open). It gave SIGNOFF PASS at both levels, the
partition (p13) with 27 checks passed and the top (t18-eco) with 29, and
`signoff run --release` passed on both levels. Its sign-off runs wrote
`runs/signoff.csv`. The rows below name it as "release run". Two of the project's own checks miss, by 1.3 ps
and 0.8 ps, so the block is not signed off in full: the latest clock leaf
arrives at 596.3 ps against 595 ps, and flat timing of both netlists reads
-0.8 ps of hold at FF at seven tap bits of port 3. Both stand in
`signoff/pending`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput per port | 256 cycles per acquisition | 256 | bench `workload`, RTL of 9f3443e, release run at ed63191 |
| Load word latency, no contention | 80 cycles | 48 | bench `workload`, RTL of 9f3443e, release run at ed63191 |
| Setup at SS, partition | WNS >= 0 | +0.2 ps (func, tap bits), with the top's share of the clock path in the SDC | p13, release run at ed63191 |
| Hold, partition | >= 0 | +2.2 ps at FF, both modes | p13, release run at ed63191 |
| Setup at SS, top | WNS >= 0 | +7.5 ps func SS (TT +63.6 ps, FF +99.1 ps); shift +5.19 ns | t18-eco, release run at ed63191 |
| Hold, top | >= 0 | +7.1 ps at FF in shift, +7.9 ps in func; +16.7 ps func SS, +13.8 ps func TT | t18-eco, release run at ed63191 |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | pass at both levels, every corner and mode | p13 and t18-eco, release run at ed63191 |
| Flat timing across the hierarchy | >= 0 | SS setup +5.2 ps, SS hold +13.9 ps, FF setup +97.0 ps; FF hold -0.8 ps at `u_port3/tap_sample[141]`, 7 endpoints (open) | t18-eco with p13, release run at ed63191 (`scripts/flat_timing.tcl`) |
| clk_core insertion | every leaf at most 595 ps at SS, mean about 560 ps | latest 596.3 ps (`u_port0/u_despread_y.pairs[8].imag_part[0]`, open), earliest 574.9 ps, mean 583.8 ps at SS; latest 370.4 ps at FF | t18-eco with p13, release run at ed63191 (`scripts/clock_report.tcl`) |
| Skew across the block, within a partition | 100 ps, 80 ps | 21.4 ps SS, 25.1 ps FF; 15.7 ps SS and 13.4 ps FF in each partition; partitions' means 581.1 to 586.7 ps at SS | t18-eco with p13, release run at ed63191 |
| Regional gate outputs | within 40 ps | 0.7 ps SS, 0.9 ps FF | t18-eco with p13, release run at ed63191 |
| Bank clocks ahead of their registers | the lead that the banks' hold needs (Specification, Section 6), aim about 40 ps | 38.6 ps SS (needed -12.9 ps), 36.1 ps FF (needed 26.4 ps) | t18-eco with p13, release run at ed63191 |
| SLVT share | 35% of cells | 21.58% of 174,614 (partition 29.65%, top 7.73%) | t18-eco with p13, release run at ed63191 |
| Utilization at placement, partition | 58% | 58.0% placed, 63.5% routed | p13, release run at ed63191 |
| Utilization at placement, top; die area; channels | 52%; 69,400 to 73,600 um2; 12 um | 51.8% placed (36,930 of 71,238 um2), 53.1% routed; die 71,555 um2; channels 11.916 um, 11.946 um below the band | t18 and t18-eco, release run at ed63191 |
| Routing layers | M1-M6 partition, M1-M7 top | partition M2-M6; top M2-M7 | p13 and t18-eco, `scripts/check_floorplan.tcl` in the release run at ed63191 |
| Routing, DRC, LVS | no violation; clean | both levels: routing check, LVS and the DRC deck pass | p13 and t18-eco, release run at ed63191 |
| IR drop | 1.5% per level, at full load | partition 0.52% (VDD) and 0.44% (VSS) at 22.6 mW; top 1.02% and 1.03% at 193.3 mW, each partition counted at 22.57 mW | p13 and t18-eco, release run at ed63191 (full-load window 1,781 to 5,190 ns) |
| Idle standard-cell power | 18% of full load | 6.46% (316.5 mW full, 20.4 mW idle, TT, extracted parasitics of both levels) | t18-eco with p13, release run at ed63191 (`scripts/idle_power.sh`) |
| Scan | full scan, all chains | partition 8 of 8 chains, top 40 of 40 chains (20,071 flops) pass the shift simulation | p13 and t18-eco, release run at ed63191 |
| Reset: no unknown control output | none | 0 unknown samples (PASS) | RTL of 9f3443e, release run at ed63191 (`scripts/reset_xcheck.sh`) |
| Coverage | 90% lines and branches | 100% and 100% at the top | RTL of 9f3443e, release run at ed63191 |
| Mutants | 85% of 30, 70% of 20 | 29 of 30, 18 of 20 (3 survivors, listed) | RTL of 9f3443e, release run at ed63191 |
| Cells, top | 53,441 planned (Specification, Section 2.6), ceiling 107,000 | 53,441 own cells in the synthesized netlist | t18 synthesis, release run at ed63191 |
| Seeded tracker | every seed within 35 degrees, every payload symbol within 45 degrees | worst seed 22.8 degrees, payload 23.5 degrees (R = 6); 5.4 and 7.3 degrees at the built R = 2 | `make model` at 00e9892 |

## Closed and open

**RTL freeze.** The RTL is frozen at 9f3443e, the last change to `rtl/`.
The outline of the top was fixed again from the placed area at that RTL,
463.32 by 154.44 um (Specification, Section 7.1), and the partition keeps
88.884 by 75.6 um. No run since has called for an RTL change.

**Release 1.0, ed63191.** It contains the RTL and testbench, the
constraints of both modes, the flow of both levels with the top's ECO,
the sign-off configuration, the documents and the run records, and
`make views` builds the hand-off set from it (next section). The top's
grid has M7 straps at 5.4 um and one more M5 strap of each net in each
column between a port's banks, which brought the top's IR drop at full
load from 1.96% and 2.10% (t13-eco) to 1.02% and 1.03%. The ECO's shift
session routes the whole top again from its guides, since an incremental
route on that grid stopped on pins without access points
(`runs/top_release_r14.rst`).

The release run started as a clean clone at 6f3ff17 with an empty
`build/` at 22:55 and was brought to 1cb071e before its ECO stage (t17).
Its top then failed sign-off on setup and slew, through hold cells that
the last ECO session had used as slew buffers, and its latest leaf read
596.3 ps. The fixes (5a6fbd9, ed63191) change only the ECO's last
session, so the clone was brought to ed63191 and `make signoff` ran again
in the same `build/`: every stage up to the ECO was found up to date by
its content stamp, and the partition's sign-off, the top's ECO, its
sign-off and the own checks ran anew (t18-eco). The flow runs at fixed
thread counts, and the ECO's sessions before its last one gave the same
figures as on t17. The stages took the times below, from the make log.

| Stage | Time |
|---|---|
| Partition, synthesis to final views (p13) | 35 min |
| Top, synthesis to routed database (t17), beside the partition's sign-off | 1 h 12 min |
| Top's ECO, first pass (t17-eco) | 56 min |
| Top's sign-off and own checks, first pass (FAIL) | 28 min |
| Partition's sign-off, second pass | 7 min |
| Top's ECO, second pass (t18-eco), with its final report and GDS | 56 min |
| Top's sign-off (10 jobs) beside the own checks (5 CPUs) | 32 min |

`signoff run --release` passed at ed63191 on the partition (28 checks
passed, 6 min 45 s on 7 CPUs) and on the top (30 checks passed, 37 min
33 s with 6 jobs, beside the release run's own sign-off of the top). CI
(`.ci/run` from a clean clone, empty HOME, 7 CPUs) passed at fc60b46, the
release record, in 449 s, and at 0405dbd, the record of trial t19, in
437 s.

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
- SIGNOFF PASS at both levels in the release run at ed63191, with power and IR drop
  read over the workload's full-load window, setup and hold met in both
  modes at SS, TT and FF, and `signoff run --release` passing on both;
- the own checks of the release run at ed63191 other than the two below: flat timing
  at SS and setup at FF, the clock report's skew, gate output spread and
  banks' lead, idle power, SLVT share, utilization and channels, scan
  shift of every chain and the four-state reset check;
- hand-off views (`make views`, Section 2 of `doc/integration.rst`),
  written from t18-eco and p13.

Open, each a row of `signoff/pending` with its figure:

- the latest clock leaf (`clock_insertion`), 596.3 ps at SS against
  595 ps, in port 0, whose register mean reads 586.7 ps in flat timing
  against the last session's aim of 583 ps; the session made no threshold
  swap on port 0's clock chain, because the first swap took the tap's
  setup at the partition pins below its margin, which carries a gap of
  17 ps between the top's reading and flat timing measured on t6-eco and
  not measured again since the shift session routes the whole top
  (t18-eco with p13, release run at ed63191);
- flat hold at FF (`flat_hold`), -0.8 ps at seven tap bits of port 3,
  whose clock pin comes 3.8 ps after port 1's at FF, for the same margin
  (t18-eco with p13, release run at ed63191). A trial of the last session alone with
  the gap measured on the full route, 14 ps (t19, on a copy of the release
  build with the flow of ed63191 and the gap overridden, not in the flow, sign-off not run), read the latest leaf at
  590.7 ps and flat hold at FF at 0.0 ps, and is the next change to the
  flow;
- the mean clock arrival (`clock_mean`), 583.8 ps at SS against the
  planned 560 ps (t18-eco with p13, release run at ed63191);
- three surviving mutants (`mutant_survivors`, 29 of 30 and 18 of 20
  caught in the release run at ed63191), each shown invisible at the ports
  by a side-by-side simulation.

Weaknesses that no check fails on are listed below.

- The ECO sessions repair hold without the flow's dont-use list, so
  HB4xp67 hold buffers are in the top's netlist. A trial that barred them
  stopped the router (t6-eco-2 and t6-eco-3).
- The swap session's timer reads -1,249 ps of setup after its own swaps
  (t17-eco and t18-eco, -1,349 ps on t13-eco). No later extraction
  confirms it, and it has not been explained.
- An incremental route after a stop on a pin without an access point
  starts from the markers of the stopped attempt (t16 trial). The shift
  session no longer routes incrementally, and the last session, which
  still does, has not stopped there.
- The clock report and flat timing cover SS and FF. TT is not run.
- The release run did not start at ed63191 itself. Its earlier stages ran
  at 6f3ff17 and 1cb071e, whose differences from ed63191 lie in the top's
  ECO alone, and the stamps found them up to date. A `make signoff` from a
  fresh checkout of ed63191 has not been run.

## Hand-off views

`make views` writes the hand-off set of both levels into `build/views`
from the signed-off databases of the flow (`build/top_flow/.../eco` and
`build/port_flow/.../eco`): the top's GDS with the partitions merged and
the partition's GDS, the abstract LEF of each level, Liberty at SS, TT and
FF for each level (one OpenROAD session per corner, from the functional
SDC without a driving cell), the final netlists with and without physical
cells, the SPEF of each level, the SDC of each mode as sign-off read it,
and the clock report with every leaf at SS and FF. The target fails and
names the view when one can't be made. On t18-eco and p13 of release 1.0
(ed63191)
it wrote 24 views in 3 min 24 s (top GDS 130.1 MB, top SPEF 100.2 MB,
each top Liberty 1.7 MB, partition GDS 33.7 MB). Nothing that it writes is committed. The integration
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
| `make top-eco` | clock balance, repair in function mode and hold repair in shift on the routed top with every unchanged cell locked, a route of the whole top from its guides, threshold swaps on the routed database, and a final session (partition clock chains, hold buffers on setup paths, slew, hold across the partition boundary) that routes the nets it changed, written as the flow variant `eco` with its own final report and GDS |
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
