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

![Placed top level](runs/foe_top_place_r15.png)

The picture shows the top's placed cells on its outline of 463.32 by
154.44 um after its ECO stage (run t20-eco of release 1.1), with the wires
left out: the four port partitions along the south edge above the port
buffer strip, drawn as their abstracts, the eight banks in the north band,
and the search, the sequencer and the MAC interface around them. The
routed picture is in `runs/release_r15.rst`.

## Targets and results

The table gives each target of the specification against the figure of
release 1.1, with the run that produced it. Release 1.1 is commit
4217c3f. It mends the transmit queue (all 16 places usable), a
`time_sync` in the cycle before an entry's start (the entry is dropped
with code 7), and times `scan_en` in the shift mode of both levels. Its
`make signoff SIGNOFF_RECORD=--record` ran from a clean clone with an
empty `build/` (Closed and open), and `runs/signoff.csv` holds its
figures. The rows below call it "release run". It gave SIGNOFF PASS at both levels, the partition (p14) with 27 checks passed and the top (t20-eco) with 29. Flat
timing of both netlists reads -0.8 ps of hold at FF at ten tap bits of
port 3 (t20-eco with p14, release run at 4217c3f), so the block is not
signed off in full. Every figure below comes from that run unless its row
names another. That miss stands in
`signoff/pending`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput per port | 256 cycles per acquisition | 256 | bench `workload`, release run at 4217c3f |
| Load word latency, no contention | 80 cycles | 48 | bench `workload`, release run at 4217c3f |
| Setup at SS, partition | WNS >= 0 | +0.2 ps (func, tap bits), with the top's share of the clock path in the SDC; shift +5.06 ns (`scan_en` to an SE pin) | p14, release run at 4217c3f |
| Hold, partition | >= 0 | +2.2 ps at FF in func, +0.9 ps at FF in shift (`scan_en` to an SE pin) | p14, release run at 4217c3f |
| Setup at SS, top | WNS >= 0 | +5.5 ps func SS (TT +46.1 ps, FF +74.3 ps); shift +3.00 ns at SS (`scan_en` to an SE pin) | t20-eco, release run at 4217c3f |
| Hold, top | >= 0 | +5.8 ps at FF in func and in shift; +23.5 ps at SS | t20-eco, release run at 4217c3f |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | pass at both levels, every corner and mode | p14 and t20-eco, release run at 4217c3f |
| Flat timing across the hierarchy | >= 0 | SS setup +3.6 ps, SS hold +18.0 ps, FF setup +79.6 ps; FF hold -0.8 ps at `u_port3/tap_sample[141]`, 10 endpoints (open) | t20-eco with p14, release run at 4217c3f (`scripts/flat_timing.tcl`) |
| clk_core insertion | every leaf at most 595 ps at SS, mean about 560 ps | latest 591.6 ps, earliest 568.3 ps, mean 581.2 ps at SS (mean open); latest 376.4 ps at FF | t20-eco with p14, release run at 4217c3f (`scripts/clock_report.tcl`) |
| Skew across the block, within a partition | 100 ps, 80 ps | 23.3 ps SS, 36.6 ps FF; 15.7 ps SS and 13.4 ps FF in each partition; partitions' means 577.3 to 582.0 ps at SS | t20-eco with p14, release run at 4217c3f |
| Regional gate outputs | within 40 ps | 1.1 ps SS | t20-eco with p14, release run at 4217c3f |
| Bank clocks ahead of their registers | the lead that the banks' hold needs (Specification, Section 6), aim about 40 ps | 37.5 ps SS, 26.2 ps FF; worst hold at the bank inputs 52.0 ps SS, 4.3 ps FF | t20-eco with p14, release run at 4217c3f |
| SLVT share | 35% of cells | 21.65% of 175,016 (top 8.01%) | t20-eco with p14, release run at 4217c3f |
| Utilization at placement, partition | 58% | 58.0% placed | p14, release run at 4217c3f |
| Utilization at placement, top; die area; channels | 52%; 69,400 to 73,600 um2; 12 um | 51.9% placed (36,968 of 71,238 um2); die 71,555 um2; channels 11.916 um, 11.946 um below the band | t20 and t20-eco, release run at 4217c3f |
| Routing layers | M1-M6 partition, M1-M7 top | partition nothing above M6, top nothing above M7 | p14 and t20-eco, `scripts/check_floorplan.tcl` in the release run at 4217c3f |
| Routing, DRC, LVS | no violation; clean | both levels: routing check, LVS and the DRC deck pass | p14 and t20-eco, release run at 4217c3f |
| IR drop | 1.5% per level, at full load | partition 0.52% (VDD) and 0.44% (VSS) at 22.6 mW; top 1.01% and 1.20% at 193.4 mW | p14 and t20-eco, release run at 4217c3f (full-load window 1,781 to 5,190 ns) |
| Idle standard-cell power | 18% of full load | 6.42% (317.5 mW full, 20.4 mW idle, TT, extracted parasitics of both levels) | t20-eco with p14, release run at 4217c3f (`scripts/idle_power.sh`) |
| Scan | full scan, all chains | partition 8 of 8 chains, top 40 of 40 chains (20,073 flops) pass the shift simulation | p14 and t20-eco, release run at 4217c3f |
| Reset: no unknown control output | none | PASS | release run at 4217c3f (`scripts/reset_xcheck.sh`) |
| Coverage | 90% lines and branches | passes at both levels | release run at 4217c3f |
| Mutants | 85% of 30, 70% of 20 | 29 of 30 (one more proved equivalent), 18 of 20 (3 survivors, listed) | release run at 4217c3f |
| Cells, top | 53,441 planned (Specification, Section 2.6), ceiling 107,000 | 53,553 cells in the synthesized netlist | t20 synthesis, release run at 4217c3f |
| Seeded tracker | every seed within 35 degrees, every payload symbol within 45 degrees | worst seed 22.8 degrees, payload 23.5 degrees (R = 6); 5.4 and 7.3 degrees at the built R = 2 | `make model` at 00e9892 |

## Closed and open

**Release 1.1, 4217c3f.** It holds the RTL and testbench, the constraints
of both modes, the flow of both levels with the top's ECO, the sign-off
configuration, the documents and the run records. Against release 1.0
(ed63191) it changes the following.

- Transmit queue (6d3448a). The FIFO returns a place only when
  `mac_tx_ready` takes the word presented on `mac_tx_data`, also across a
  core reset, and the record builder lets the FIFO take all 16 words.
  Bench runs `error_burst` (sixteen one-word records from one `time_sync`
  at eight phases of `clk_mac`) and `queue_places` (a truncation word takes
  no place, a word held across a core reset keeps one) check it.
  `error_burst` failed on the RTL of release 1.0 in rounds 3 to 6.
- A `time_sync` in the cycle before a start (23812d4). The start is undone
  in the cycle in which the registered `time_sync` rises, and the entry is
  dropped with code 7. Bench run `sync_edge` checks it and failed on the
  RTL of release 1.0. A first mend that masked the start with the
  `time_sync` pin failed setup by 257 ps after the tree and was replaced
  (`runs/release_r15.rst`).
- `scan_en` (12584bd). The shift constraints of both levels leave it free
  with the tester's budget, so the shift sessions time its setup and hold
  at every SE pin at SS, TT and FF, together with the capture paths. The
  partition meets it by +0.9 ps of hold at FF, the top by +5.8 ps of hold at FF in shift and +3.00 ns of setup at SS on `scan_en`.
- The last ECO session takes an input setup gap of 14 ps (ca909b4), which
  brought the latest clock leaf within 595 ps.
- The Interface gives the rules that were missing or contradicted each
  other (14c52c3, aa1dc87), and Section 8 says what the 16 places count.

The release run started as a clean clone with an empty `build/`. The
partition's flow ran at 12584bd from 19:35 to 20:18, and no later commit
changed one of its inputs, which its content stamps confirmed. The top's
flow, the partition's sign-off and the own checks ran at 23812d4 from
21:22. The top's first sign-off failed on one item of the crossings check,
whose list still named two pointer bits that synthesis no longer merges,
so the list was corrected (4217c3f) and the top's sign-off ran again on
the same databases. 4217c3f differs from 23812d4 in that list and in the
documents only. The stages took the times below, from the make log.

| Stage | Time |
|---|---|
| Partition, synthesis to final views (p14) | 43 min |
| Top, synthesis to routed database (t20), beside the partition's sign-off | 1 h 28 min |
| Top's ECO (t20-eco), with its final report and GDS | 1 h 4 min |
| Top's sign-off (10 jobs) beside the own checks (5 CPUs), first pass | 34 min |
| Top's sign-off, second pass at 4217c3f | 34 min |

`signoff run --release` passed on the partition at 4217c3f (28 checks,
7 min). CI (`.ci/run` from a clean clone, empty HOME, 7 CPUs) passed at
23812d4 in 611 s, beside the top's flow, and at 2ea662e, the record of
this release, in 685 s beside the partition's release run.

Closed in this state:

- the specification, the interface and the review table (`doc/`), the
  bit-exact reference model and its cases;
- the RTL of both levels with `ROTATOR_PAIRS` = 2 and the self-checking
  testbench (twelve runs, part of CI);
- the outline and utilization of both levels at placement, the channels
  and the floorplan items, placed and routed;
- SIGNOFF PASS at both levels in the release run at 4217c3f, with power and IR drop
  read over the workload's full-load window, and setup and hold met in both
  modes at SS, TT and FF, `scan_en` included;
- the own checks of the release run other than flat hold at FF: flat
  timing at SS and setup at FF, the clock report's latest leaf, skew, gate
  output spread and banks' lead, idle power, SLVT share, utilization and
  channels, scan shift of every chain and the four-state reset check.

Open, each a row of `signoff/pending` with its figure:

- flat hold at FF (`flat_hold`), -0.8 ps at ten tap bits of port 3, the
  same bit and amount as on t18-eco of release 1.0 (t20-eco with p14);
- the mean clock arrival (`clock_mean`), 581.2 ps at SS against the
  planned 560 ps (t20-eco with p14);
- three surviving mutants (`mutant_survivors`, 29 of 30 and 18 of 20
  caught), the same three changes as in release 1.0.

Not run on release 1.1: `signoff run --release` on the top and `make
views`, so no hand-off set of this release has been written.
The integration notes keep the figures of release 1.0 outside their
scan section.

Weaknesses that no check fails on are listed below.

- The ECO sessions repair hold without the flow's dont-use list, so
  HB4xp67 hold buffers are in the top's netlist. A trial that barred them
  stopped the router (t6-eco-2 and t6-eco-3).
- The swap session's timer has read about -1,250 ps of setup after its
  own swaps on earlier builds (t17-eco and t18-eco), which no later
  extraction confirms; it was not read on t20-eco.
- The clock report and flat timing cover SS and FF. TT is not run.
- The partition's timing views are written from the functional
  constraints, so the top's shift session does not time the partitions'
  `scan_en` pins; each partition times its own SE pins from that pin with
  0.5 ns for the top's wiring.
- The bench's `clk_mac` generator reads its phase before the seed sets
  it, so every seed runs `clk_mac` at the default phase. `error_burst`
  and `queue_places` measure the phase from the clock itself.
- A next-epoch entry whose start falls inside a preamble on the same port
  that spans the `time_sync` is started anyway, and the running
  acquisition then ends with no load word and no record (a probe
  simulation, not a bench run). The Interface does not define the case.
- Interface, Section 6.2: the arrival bound of 16 cycles holds only while
  no error record of an earlier drop waits to be queued, and says so.

## Hand-off views

`make views` writes the hand-off set of both levels into `build/views`
from the signed-off databases of the flow (`build/top_flow/.../eco` and
`build/port_flow/.../eco`): the top's GDS with the partitions merged and
the partition's GDS, the abstract LEF of each level, Liberty at SS, TT and
FF for each level (one OpenROAD session per corner, from the functional
SDC without a driving cell), the final netlists with and without physical
cells, the SPEF of each level, the SDC of each mode as sign-off read it,
and the clock report with every leaf at SS and FF. The target fails and
names the view when one can't be made. It has not been run on release
1.1. On t18-eco and p13 of release 1.0 (ed63191) it wrote 24 views in
3 min 24 s (top GDS 130.1 MB, top SPEF 100.2 MB, each top Liberty 1.7 MB,
partition GDS 33.7 MB). Nothing that it writes is committed. The
integration notes (`doc/integration.rst`) give the outline, pins,
supplies, clocks, budgets, resets, scan and routing layers of release 1.0
(runs p13 and t18-eco), apart from their scan section, which gives the
checks of release 1.1.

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
