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

![Port partition after global placement](runs/foe_port_place_r2.png)

The picture shows one port partition after global placement at R = 2 (run
p2-gp-7), with the tap and load word pins along its south edge.

## Targets and results

The table gives each target of the specification against the latest
measured figure, with the run and commit that produced it. The design is
**not signed off**: the flow has reached global placement of the partition
and of the top, and most sign-off checks have not run yet.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput per port | 256 cycles per acquisition | 256 | bench `workload`, 1c8eb7e |
| Load word latency, no contention | 80 cycles | 48 | bench `workload`, 1c8eb7e |
| Load word latency, with contention | 12 cycles over alone | within bound, every load word checked | bench `workload`, 1c8eb7e |
| Setup at SS, 5% OCV, 30 ps uncertainty, partition | WNS >= 0 | 0 (worst +75.3 ps) after global placement | p2-gp-7, 793657a |
| Setup at SS, top | WNS >= 0 | -116.4 ps, TNS -27.06 ns after global placement (miss) | t2-gp-8, 978258e |
| Hold at SS and FF | >= 0 | not run | |
| clk_core insertion, skew, gate spread | 595, 100/80, 40 ps | not run (no clock tree yet) | |
| SLVT share | 35% of cells | 22.1% (partition, placed) | p2-gp-7, 793657a |
| Utilization, partition | 58% | 57.9% | p2-gp-7, 793657a |
| Utilization, top; channels | 52%; 12 um | 45.1% of the free core after global placement (miss); channels 6.012 um | t2-gp-8, 978258e |
| Routing layers | M1-M6 partition, M1-M7 top | M6 partition (floorplan check) | p2-gp-7, 793657a |
| Idle standard-cell power | 18% of full load | not run | |
| IR drop | 1.5% per level | not run | |
| Scan | full scan, all chains | 8 partition chains of 346-347 SDFH flops | p2-gp-7, 793657a |
| Cells in all | about 122,000 placed | 152,067 at synthesis (4 x 24,549 + 53,871), R = 2 | p2-gp-7, t2-synth, fc75a43 |

## Closed and open

The figures above come from commits 1c8eb7e to fc75a43 and were rerun by a
full `make ci` from a clean clone of fc75a43 (25 minutes on 15 cores: every
check passed, mutants 26 of 30 and 18 of 20 in control logic).

Closed in this state:

- the specification (`doc/spec.rst`), the interface (`doc/interface.rst`) and
  the review table (`doc/design_review.rst`, DR-01 to DR-18);
- the bit-exact reference model with its checks (67 of 68 pass; the miss is
  listed below) and 16 generated testbench cases at R = 2;
- the RTL of both levels at full size, with `ROTATOR_PAIRS` = 2 chosen from
  the first synthesis (`runs/first_synthesis.rst`);
- the self-checking testbench, nine runs, all passing at both levels, and the
  mutant bars;
- constraints by mode for both levels, whose early sign-off runs pass;
- the partition through global placement at 57.9% with setup met at SS, scan
  swapped and stitched, and its floorplan check passing.

Open:

- the top level's setup after global placement at R = 2 (-116.4 ps, run
  t2-gp-8 in `runs/runs.rst`), its placer congestion, and its utilization,
  45.1% against 52%, which the 3:1 outline cannot reach;
- the floorplan check at the top, which still counts the partitions in
  utilization and takes density caps for keep-outs;
- clock trees, routing, GDS and the whole sign-off at both levels, with the
  project's own scripts for the figures that sign-off does not measure;
- coverage, which joins CI at RTL freeze; RTL freeze itself;
- the DR-03 assertion that a partition's clock runs while its load request is
  high, which is not written yet;
- the seeded tracker's bound at R = 6 (listed in `signoff/pending`), which
  does not affect the built R = 2;
- accuracy: the approximate magnitude can pick the weaker neighbour near a
  half step, which sets the worst frequency error at 0.030 bin (R <= 4), not
  the plan's 0.016 bin, and sets the clamped flag on about 1% of clean
  bursts at R = 4 (model check, `doc/spec.rst` Section 5.6).

## Use

The sign-off tool is the installed `signoff` command, which the project needs
and does not contain. The other tools are OpenROAD-flow-scripts (with
OpenROAD and Yosys), Verilator, Icarus Verilog and Python 3 with NumPy.

| Command | What it does |
|---|---|
| `make ci` | the test command: cases check, lock, design, bench and mutants at both levels, the partition through global placement, the top's synthesis, the early sign-off runs and the floorplan check |
| `make model` | the reference model's own checks |
| `make cases` | regenerates `tests/cases/` from the model |
| `make port-place-gp`, `make top-synth` | flow stages, each kept in `build/` |

`.ci/run` installs what it needs and calls `make ci`. `build/` may be a link
to a folder outside the checkout.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog of both levels, one module per file; `rtl/sim/` holds the bank macro's simulation model |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model, the burst generator, the carrier recovery tracker and their checks |
| `tests/cases/` | testbench cases written by `model/gen_cases.py` |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS configuration and hooks by level, shared hooks in `flow/common/` |
| `scripts/` | the floorplan check, stage stamps and the layout picture |
| `signoff/` | sign-off configuration and the specification's limits |
| `doc/` | specification, interface and design review |
| `runs/` | table of runs and run records |
