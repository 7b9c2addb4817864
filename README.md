# Phyllite-PFE

`pfe` is the memory-side stream and stride prefetch engine of one DDR5 channel. It watches
every demand on the request link, looks each one up in a 16 KB four-way prefetch buffer,
trains a 20-entry stream table on the read misses and sends prefetch reads to the scheduler
while their DRAM row is open. Returned lines fill the buffer, and later read hits are answered
on the hit link. A 320-bit mesh segment passes through the block on its own clock. The block
is hardened flat on ASAP7 with metal M1 to M7 only, and the chip places it 12 times. It comes in
two grades from one RTL and one footprint: `pfe` with the controller clock at 900 MHz and
`pfe_1000` at 1.0 GHz.

![Routed layout of pfe_1000](runs/pfe_routed.png)

The picture is the `pfe_1000` release block (commit e3a45ba, after the hold ECO; record
`runs/release_1_2.rst`): four data SRAMs on the south edge in two mirrored pairs around their
channels, the four tag SRAMs above them, the fenced mesh stage columns at the west and east
edges, and the supply pins at the M7 strap ends on the north and south edges. The 900 MHz grade
has the same floorplan.

## Release 1.2.2

Release 1.2.2 is commit 42f3a6d, tagged `v1.2.2` in this repository. It mends the waiting-write
drop in both grades as a metal-only change on the signed layouts of release 1.2.1. The
integration notes let the scheduler see a demand from the first edge at which the front end
offers it, while `req_ready` may still hold it off (`doc/integration.rst`). A fill that the
scheduler served after taking such a write could be written before the write's acceptance, and
a read accepted ahead of the write then hit it and returned the write's data. A fill is now also
dropped when a demand write of its line was offered at the edge that starts its tag-write cycle,
accepted or not (`doc/interface.rst`, Fill link; `doc/spec.rst`, Stale fills and Metal-only
change: offered write). Releases 1.2 and 1.2.1 are not edited and need a scheduler that sees
each demand at its acceptance and no earlier. The patches and spare lists are in
`eco/offered/`; `make offered-copies` applies them after those of `eco/status/`, and `make
offered-eco` makes the layout change on each grade's status layout.

`make signoff SIGNOFF_JOBS=7` and `make signoff GRADE=pfe_1000 SIGNOFF_JOBS=7` on a clean clone
of the release commit rebuilt release 1.2, the STATUS change and the offered-write change, and
signed off all three configurations of each grade (`runs/release_1_2_2.rst`): `pfe`,
`pfe_status`, `pfe_offered`, `pfe_1000`, `pfe_1000_status` and `pfe_1000_offered` each ended
SIGNOFF PASS with `--release` (31 checks, sign-off 1.6d), and the project's own checks of every
layout passed. The figures below are from those runs.

| target | required | `pfe` | `pfe_1000` |
|---|---|---|---|
| cells | none added, removed, moved or resized (goals) | 0, 0, 0, 0 | 0, 0, 0, 0 |
| masks | new masks for V1 to V3 and M2 to M4 only | M5 to M7, V0, V4 to V6 unchanged (`[frozen]`); M1 by `[frozen]` with the 19 changed nets excepted, and unchanged by `make offered-masks` | the same, 17 nets |
| rerouted nets | at most 20 | 19 | 17 |
| spares used | from the listed clusters only | 10 cells in 3 clusters | 8 cells in 4 clusters |
| controller clock `clk` at SS | 1.111 ns or 1.0 ns | setup +120.1 ps | setup +60.9 ps |
| hold at FF | 8 ps uncertainty | +14.6 ps | +14.9 ps |
| scan shift | 100 MHz | setup +940.3 ps | setup +919.1 ps |
| I/O budgets | from the mean clock arrival | port skew 12.3 ps | port skew 18.1 ps |
| static IR drop | 3% per rail at SS | 2.69% | 2.86% |
| power | | 56.09 mW on the workload at SS | 59.01 mW |
| equivalence | the changed netlist equals the patched RTL | sign-off's `equiv` and `rtl`; `make offered-equiv` | the same |
| function | the testbench, mutants, coverage and faults on the patched RTL and netlists | bench 16 of 16, gatesim 24 of 24, mutants 100%, faults 6 of 6 | the same |
| hand-off views | written from the changed database, checked, one copy on its models against flat | `offered-views` 0 failures; trial top 0 failures | 0 failures; trial top 0 failures |

Against release 1.2.1 (`make offered-timing` on 154ed97; `doc/spec.rst`, Timing under
Metal-only change: offered write):

| figure | `pfe` 1.2.1 | `pfe` 1.2.2 | `pfe_1000` 1.2.1 | `pfe_1000` 1.2.2 |
|---|---|---|---|---|
| `clk` setup at SS | +121.7 ps | +120.1 ps | +61.3 ps | +60.9 ps |
| hold at FF | +14.3 ps | +14.6 ps | +15.0 ps | +14.9 ps |
| the drop's port term, setup at SS | +194.4 ps | +200.5 ps | +207.7 ps | +171.4 ps |
| `req_valid` to the new flop, hold at FF | | +15.5 ps | | +14.9 ps |
| power (release runs) | 56.09 mW | 56.09 mW | 59.00 mW | 59.01 mW |

The change, in each grade:

- The waiting-write drop's port term took the accepted write from a decode that the tracker's
  stale mark shares. Its one input now takes a new decode of a spare flop (`offered_q`, holding
  `req_valid`) and the kind bits; the stale mark keeps its start at acceptance + 1, which the
  models confirm.
- `req_valid` reaches the flop through spare buffers and inverter pairs, because the direct tap
  missed hold by 26.5 ps (`pfe`) and 9.4 ps (`pfe_1000`) at FF.
- The testbench patch's `offered_write` test fails before the fix in both grades and at
  `STREAM_ENTRIES` = 12 (`make offered-entries`), and the planted fault `offered_write_ignored`
  fails the bench. Both Murphi models let the scheduler take a write from its first offer, and
  the old drop is a broken variant that `make model` requires to be caught.

Still open, or noticed:

- The worst `clk` setup moves by 1.6 ps (`pfe`) and 0.4 ps (`pfe_1000`) on untouched paths; in
  `pfe` a new wire adds 0.24 fF to the launching register's output.
- The models reach the held write only in a reduced run (two lines, two entries). `make
  offered-trial-top` ended with 0 failures in both grades (on layouts equal to the release runs').
- In `pfe_1000` the unused spares' reach grows to 17.1 um in `u_req_in`, 18.2 um in `u_tag_pipe`
  and 19.1 um in `u_config` (limit 21.6 um), and 13.9 um in `u_stream_table` (limit 10.8 um).

## Release 1.2.1

Release 1.2.1 is commit 4b6a487, tagged `v1.2.1` in this repository. It adds the sticky `STATUS`
bit at configuration address 0x05 (`doc/interface.rst`, Configuration), which records a fill
line ignored because its tracker entry is not in flight, to both grades as a metal-only change on
the signed databases of release 1.2. Release 1.2 is not edited: its RTL, testbench, constraints
and flow scripts are as tagged `v1.2`, and `make eco` rebuilds its databases byte for byte. The
RTL, testbench and reference-model changes are patches in `eco/status/`, which `make
status-copies` applies to copies in `build/status/`, and `make status-eco` makes the layout
change from each grade's list of spare pins (`doc/spec.rst`, Metal-only change: STATUS).

`make signoff` and `make signoff GRADE=pfe_1000` on a clean clone of the release commit rebuilt
release 1.2 and the change, and signed off both configurations of each grade
(`runs/release_1_2_1.rst`): `pfe`, `pfe_status`, `pfe_1000` and `pfe_1000_status` each
ended SIGNOFF PASS with `--release` (31 checks, sign-off 1.6d), and the project's own checks of
both layouts passed. The figures below are from those runs, and the timing table from `make
status-timing` on 4b6a487, whose status layouts equal the release runs' byte for byte.

| target | required | `pfe` | `pfe_1000` |
|---|---|---|---|
| cells | none added, removed, moved or resized (goals) | 0, 0, 0, 0 | 0, 0, 0, 0 |
| masks | new masks for V1 to V3 and M2 to M4 only | M5 to M7, V0, V4 to V6 unchanged (`[frozen]`); M1 by `[frozen]` with the 28 changed nets excepted, and unchanged by `make status-masks` | the same |
| rerouted nets | at most 32 (12 new, 10 tapped, tie nets of up to five clusters) | 28 | 28 |
| spares used | from the listed clusters only | 13 cells in 4 clusters | 13 cells in 5 clusters |
| controller clock `clk` at SS | 1.111 ns or 1.0 ns | setup +121.7 ps | setup +61.3 ps |
| hold at FF | 8 ps uncertainty | +14.3 ps | +15.0 ps |
| scan shift | 100 MHz | setup +940.3 ps | setup +919.1 ps |
| I/O budgets | from the mean clock arrival | port skew 12.3 ps | port skew 18.1 ps |
| static IR drop | 3% per rail at SS | 2.69% | 2.86% |
| power | | 56.1 mW on the workload at SS | 59.0 mW |
| equivalence | the changed netlist equals the patched RTL | sign-off's `equiv` and `rtl`; `make status-equiv` | the same |
| function | the testbench, mutants, coverage and faults on the patched RTL and netlists | bench 16 of 16, gatesim 24 of 24, mutants 100%, faults 5 of 5 | the same |
| hand-off views | written from the changed database, checked, one copy on its models against flat | `status-views` 0 failures; trial top 0 failures, models against flat -0.3 to +0.1 ps | 0 failures; -0.2 to +0.2 ps |

Against release 1.2, by path group and through the tapped nets, at SS and FF (`make
status-timing`; `doc/spec.rst`, Timing):

| figure | `pfe` 1.2 | `pfe` 1.2.1 | `pfe_1000` 1.2 | `pfe_1000` 1.2.1 |
|---|---|---|---|---|
| `clk` setup at SS | +121.7 ps | +121.7 ps | +62.5 ps | +61.3 ps |
| `mesh_clk` setup at SS | +122.5 ps | +122.5 ps | +68.2 ps | +68.2 ps |
| hold at SS | +30.2 ps | +30.2 ps | +33.1 ps | +33.1 ps |
| hold at FF | +14.6 ps | +14.3 ps | +15.0 ps | +15.0 ps |
| worst path through a tapped flag (`stage_full`, `stage_live`), setup at SS | +297.3 ps | +288.4 ps | +151.1 ps | +139.9 ps |
| the read data `cfg_rd_data[0]`, setup at SS | +229.9 ps | +181.5 ps | +158.2 ps | +108.0 ps |
| power | 56.2 mW | 56.1 mW | 59.1 mW | 59.0 mW |
| static IR drop | 2.69% | 2.69% | 2.86% | 2.86% |

The change, in each grade:

- Spares used (`eco/status/README.rst`): one flop, four inverters, six NOR2, one NAND2 and one
  OAI22. The set term `(stage_full[s] & !stage_live[s])` for both slots reads the staged copies'
  flags as registers, beside the head select on the fill loop (DR-32); the read data takes the OR
  ahead of the way select (DR-31); the next state takes the synchronized reset (DR-29).
- Masks changed: V1, V2, V3, M2, M3 and M4. Every changed net keeps its wiring and gains only
  cuts and new branches, routed in a copy of the DEF that holds every other wire, off the mesh
  columns and the macros.
- Nets rerouted: 28, of which 12 new, 10 tapped (the four flags, two address decodes, the write,
  a reset leaf, the read data and the status flop's output) and 6 tie nets.

Release 1.2's open items:

- The stack set-up holds a lock and skips a stack that is by then up to date, so `make signoff`
  for both grades can start at once in one fresh build folder; the release runs of 1.2.1 did so,
  15 s apart.
- The spare flops are `clk` leaves and take 0.64 mW (`pfe`) and 0.71 mW (`pfe_1000`) at their
  clock pins and 0.34 and 0.40 mW of the tree, 1.00 and 1.12 mW with the spares' leakage
  (`runs/release_1_2.rst`, Power of the spare flops, with the corrected sentence).
- `make slack-groups` read `pfe`'s worst group 12.7 ps low because the place-and-route tool's
  timer takes two inputs of a gate on one net as switching together and times port budgets from
  another reference. It now times the layout in OpenROAD as sign-off does and agrees with it
  within 0.01 ps; `make status-timing` is timed the same way.

Still open, or noticed:

- Sign-off's frozen check counts the M1 landing of each V1 via as an M1 shape, and every spare
  output is an M1 pin with no via, so `[frozen]` reads 28 M1 changes in each grade. The status
  configurations name those nets under `except` with that reason, and the M1 mask of those nets
  rests on `make status-masks`, which finds it unchanged.
- The unused spares no longer hold the class within the limits near the used clusters: 12.9 to
  14.2 um in the data path, tracker and stream table, against 10.8 um (`make status-check`).
- `make mesh-paths` still times in the place-and-route tool and reads `east_stage` to `mesh_out`
  11 ps under sign-off; `make slack-groups` now agrees with sign-off (`runs/release_1_2.rst`).
- Main carries one more step of the testbench patch than the release (the stale mark's compare
  bits seen at 0 and 1, and a three-stream offer race); the function checks of both status
  configurations pass with it on commit 7c157bb (`runs/release_1_2_1.rst`).
- Mutant draws with seed 3 leave mutants 19 (a held bit of the tag pipe's cycle-2 kind) and 98
  (the reset of one age-matrix bit) in every configuration, argued equivalent but not proved, and
  mutants 3 and 4 in the release configurations, whose locked bench cannot take the status
  bench's tests that catch them (`runs/release_1_2_1.rst`).
- The worst `clk` setup of `pfe_1000` (+62.5 to +61.3 ps) and the worst hold of `pfe` at FF
  (+14.6 to +14.3 ps) are input paths that the change does not touch; their port budget's
  reference pin moved to another register (`doc/spec.rst`, Timing under Metal-only change).

## Release 1.2

Release 1.2 is commit e3a45ba, tagged `v1.2` in this repository. The RTL and the testbench are
those of release 1.1.1. Each grade's layout now carries spare cells, so that a fault found after
the base layers are made can be mended in metal alone, and the hand-off timing models and chip
SDCs now agree with flat timing. Figures come from `make signoff` and `make signoff
GRADE=pfe_1000` on a clean clone of the release commit, each of which rebuilt its layout and
ended **SIGNOFF PASS** with `--release` and passed the project's own checks, and from `make
trial-top` on the same clone (`runs/release_1_2.rst`), unless another run is named.
`signoff/pending` is empty.

Both grades share these results:

| target | required | measured, both grades | run |
|---|---|---|---|
| mesh clock `mesh_clk` | 1.0 ns, no paths to `clk` | met; `crossings` and `constrained` pass | release sign-off |
| hold | at SS and FF, 8 ps uncertainty; the ECO round aims at 15 ps | +14.6 ps (`pfe`, 0.4 ps under the aim) and +15.0 ps (`pfe_1000`) at FF, both modes | release sign-off |
| size | 52,000 cells at most; `STREAM_ENTRIES` 12 to 20 | 28,224 (`pfe`) and 28,136 (`pfe_1000`) synthesized at 20 entries | release sign-off |
| `lookup_rate_pct` | 100 | 100 | release sign-off |
| `hit_line_rate_pct` | at least 50 | 50 in all five fill phases | release sign-off |
| `fill_line_rate_pct` | at least 50 | 50 | release sign-off |
| `hit_latency_cycles` | at most 5 | 5 | release sign-off |
| outline | 2:1 east-west, 50% starting utilization, at most 23,562 um2 | 217.008 x 108.54 um (23,554 um2), 51.1% at the floorplan | release sign-off |
| layers | M1 to M7 | no shape on M8, M9, V7, V8, V9 in the GDS and DEF (`make check-layers`) | release build |
| DRC and LVS | no class of error beyond a stock block's | `drc` and `lvs` pass | release sign-off |
| mutants, coverage | 26 of 30 and 14 of 20; 90% of lines and branches | 30 of 30 and 20 of 20; 100% of lines and branches, with the two points of the `scan_en` line left out | release sign-off |
| spare cells | two clusters within 10.8 um of every flop of the staging, tracker, issue unit and stream table and within 21.6 um of the others (`doc/spec.rst`, Spare cells) | at most 10.0 um and 10.5 um on the signed layouts (`make check-signed`) | release build |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | built by `make views`; `make check-views` passes | release build |

Each grade's own figures:

| target | required | `pfe` (900 MHz) | `pfe_1000` (1.0 GHz) |
|---|---|---|---|
| controller clock `clk` | 1.111 ns or 1.0 ns at SS, 0.63 V, 100 C, 5% OCV, 30 ps | setup +121.7 ps | setup +62.5 ps |
| hold at SS | | +30.2 ps | +33.1 ps |
| scan shift | 100 MHz | setup +940.3 ps | setup +919.1 ps |
| I/O budgets | per link, from the mean clock arrival | `sdc` 23 of 23, port skew 12.3 ps | `sdc` 23 of 23, port skew 18.1 ps |
| SLVT share | at most 25% of instances | 2.17% (1,018 of 46,909) | 0.90% (408 of 45,441) |
| static IR drop | 3% per rail at SS (SRAM powers as stated: estimate) | 2.69% | 2.86% |
| power | | 56.2 mW on the workload at SS, 1.43 mW leakage | 59.1 mW on the workload at SS, 1.38 mW leakage |
| spare cells | | 230 clusters, 3,450 cells (690 flops) | 229 clusters, 3,435 cells (687 flops) |
| mesh between two copies | 350 ps out and in, both sides, east clock 30 ps early to 8 ps late | met: setup +598.4 ps, hold +62.4 ps, `mesh_out` 184.6 ps, `mesh_in` 214.6 ps | met: setup +553.8 ps, hold +62.8 ps, `mesh_out` 233.1 ps, `mesh_in` 263.1 ps |
| one copy on its models against flat | within 12 ps on inputs, 3 ps on outputs, latency equal to the insertion | met: within 4.5 ps on inputs and 1.3 ps on outputs | met: within 2.9 ps on inputs and 1.6 ps on outputs |

The SRAMs have a typical view only, so every figure that rests on their timing or power is an
estimate. The mesh row gives the worst flat figures over the three clock offsets of `make
trial-top`, each arrival counted from its copy's mean register clock.

What changed since 1.1.1, and why:

- Spare cells (`doc/spec.rst`, Spare cells; DR-26 to DR-30). The chip places the block 12
  times, so a fault found after the base layers are made must be mended in metal. Metal can
  mend a change of up to about six flops and twenty gates in one unit of the controller logic,
  the size of the fixes of DR-16 and DR-25. `flow/spares.tcl` places clusters of three scan
  flops, ten gates (two NAND2, two NOR2, two inverters, an AOI22, an OAI22, an XOR2 and a
  buffer) and a tie pair after the first global placement, on a lattice of 10.26 um over the
  staging, tracker, issue unit and stream table and of 20.52 um elsewhere, clear of the
  macros, their halos and the mesh fences. Every input is tied to the cluster's own ties,
  every gate output is open, and the gates are fixed and dont_touch. The spare flops are leaves
  of the `clk` tree in chains 0 to 5, so a change rewires only their data and output. The
  placed-design check counts the spares by kind and by cluster, measures the reach of every
  unit at its flops and counts the spare flops per chain; `make check-spares-bad` (CI) shows it
  failing on each kind of fault, and `make check-signed` runs it again on the signed layout.
  The spares took 2.4% of the core and three points of utilization after placement (52% to
  55%; 51% at the floorplan, where they are not yet placed). No target moved. The `clk` chains
  grew to 1,435 flops, and hold repair put buffers ahead of most spare flops, whose chain
  neighbours sit side by side.
- Timing models and chip SDCs (`doc/integration.rst`, Timing models against flat timing). One
  copy timed on its models with the chip SDC's ideal clocks differed from flat timing by up to
  60 ps in `pfe` and 99 ps in `pfe_1000` on the release 1.1.1 views, for three causes. Under ideal
  clocks OpenSTA subtracts the models' clock-tree groups, which held the extreme sinks without
  derates instead of the mean insertion. The chip SDCs drove the clock ports through a BUFx4,
  at whose slew those groups were looked up while every other arc took the ideal clock's zero
  slew. And the chip SDCs counted port delays from the mean insertion, where the block's own SDC
  counts them from the reference register's late or early arrival. `make views` now writes the
  groups at the mean, drops the clock ports' drivers and moves each port delay accordingly.
  `make trial-top` times one copy both ways for every port group, late and early, at SS and
  FF, and holds each chip SDC's latency to the measured insertion; `make views-compare-bad`
  (CI) and `make trial-models-bad` (views written the release 1.1.1 way, and chip SDCs without
  the latency) show it failing.
- The stage stamps follow the content of the placed-design check scripts instead of their
  dates, and the copied SPEF view no longer rewrites the layout views at every `make`.

The metal-only change of release 1.2.1 starts from each grade's routed, hold-repaired database
as `make eco` rebuilds it from the release commit: `build/flow/pfe_eco.odb` (with its
`.def`, `.v`, `.spef` and `.gds`) for `pfe` and `build/pfe_1000/flow/pfe_eco.odb` for
`pfe_1000`. The release runs rebuilt both byte for byte: the DEFs of the clean clone equal
those of the recorded build.

The hand-off views of each grade are built from a clean checkout by `make views` into
`build/flow/views`, or by `make GRADE=pfe_1000 views` into `build/pfe_1000/flow/views`, and
checked by `make check-views`. `make trial-top` then builds two abutted copies from them alone,
times the mesh between them and compares one copy on its models with flat timing, and
`doc/integration.rst` holds the placement grid, the clock insertion and the chip's duties.

| view | file | built by |
|---|---|---|
| GDS | `pfe.gds` | `flow/finish.tcl` and the ECO round, copied |
| abstract, M7 `VDD`/`VSS` pins, opened around each signal pin | `pfe.lef` | `flow/views.tcl`, `flow/abstract_open.py` |
| netlist, with and without supplies | `pfe.v`, `pfe_pg.v` | `flow/views.tcl` |
| parasitics, all corners | `pfe.spef` | the ECO round's extraction (`flow/extract.tcl`) |
| timing models, functional and shift, SS/TT/FF | `pfe_{ss,tt,ff}.lib`, `pfe_shift_{ss,tt,ff}.lib` | `flow/views_corner.tcl` |
| constraints for the chip, ports only, one a mode and corner with its clock insertion | `pfe_chip_{ss,tt,ff}.sdc`, `pfe_chip_shift_{ss,tt,ff}.sdc` | `flow/views_chip_sdc.tcl` |
| resolved block constraints | `pfe_func.sdc`, `pfe_shift.sdc` | `flow/views_sdc.tcl` |
| seven-layer stack set-up | `stack/` | `make` builds it into `build/stack` |

## Release 1.1.1

Release 1.1.1 is commit 595d9df, tagged `v1.1.1` in this repository. It held `mesh_out` to the
neighbour's input budget (an output delay of 650 ps), fixed the tracker fault of DR-25 that a
new testbench case found, and committed the proofs of the release 1.1 RTL changes (`make
proof-copies`, `make equiv-release`). Both grades ended SIGNOFF PASS with `--release` on a clean
clone (`runs/release_1_1_1.rst`): `pfe` with setup +136.7 ps, hold +14.9 ps at FF and +22.0 ps
at SS, static drop 2.68%, 55.2 mW and 42,004 instances; `pfe_1000` with setup +48.2 ps, hold
+15.0 and +29.6 ps, 2.86%, 57.9 mW and 41,994 instances. Both trial tops met every mesh budget.
Its timing models placed one copy's ports up to 99 ps off flat timing under the chip SDCs,
which release 1.2 corrects.

## Release 1.1

Release 1.1 is commit 1ff29e8, tagged `v1.1` in this repository. It added the grade `pfe_1000`
and signed off both grades on the same RTL, each with SIGNOFF PASS from `--release` on a clean
clone (`runs/release_1_1.rst`): `pfe` with setup +161.2 ps, hold +15.0 ps at FF and +25.1 ps at
SS, static drop 2.66%, 55.3 mW and 28,248 synthesized cells; `pfe_1000` with setup +70.7 ps,
hold +15.0 and +34.3 ps, 2.86%, 57.8 mW and 28,113 cells. Its `pfe_1000` trial top missed the
neighbour's mesh input budget, and the fill rule for a freed tracker index was not met
(DR-25); release 1.1.1 closes both.

What changed since 1.0, and why:

- The grade. `GRADE=pfe_1000` builds the same RTL with `clk` at 1.0 ns in `build/pfe_1000`,
  from one setting (`CLK_PERIOD_PS`, which the functional SDC reads), with its own design file
  (`designs/pfe_1000.json`), sign-off configuration (`signoff/pfe_1000.toml` and the locked
  `signoff/pfe_1000.limits.toml`) and rows in `runs/signoff.csv`.
- The RTL, for the review's findings DR-17 to DR-19 (`doc/design_review.rst`). Built at 1.0 ns,
  the released RTL met the period with +46.2 ps, and the release layout timed at 1.0 ns failed
  116 endpoints (`runs/grade_1000_first.rst`). The tracker keeps a copy of each staged fill's
  entry, so the fill's grant reads no entry through the 32:1 read (DR-17). The issue unit
  builds both choices of the prefetch register in full and lets `pf_ready` select between them,
  and the tracker's lines load while on offer (DR-18). The stream table keeps registered room
  and prefetching flags and registers its cycle-3 entry and victim, and a free queue slot loads
  before the duplicate check (DR-19). No latency or port rule changed, the locked testbench
  passes unchanged, and every path group keeps +42 ps at 1.0 ns on every build after DR-18
  (`runs/grade_1000.rst`). The synthesized netlist grew from 26,178 to 28,248 cells at 900 MHz.
- The floorplan takes the frozen outline from settings instead of sizing the die from the
  synthesized area, which the larger RTL would have grown to 24,025 um2.
- The ECO round runs up to four passes, because routing its cells twice took an endpoint a few
  tenths of a ps under the hold margin.
- The chip SDCs come one a mode and corner, each with its own corner's insertion as latency
  (`pfe_chip_{ss,tt,ff}.sdc`, `pfe_chip_shift_{ss,tt,ff}.sdc`).
- `make slack-groups` lists the endpoints under a slack limit by start point on sign-off's
  extraction, with the named paths of the plan.

## Status

Both grades are signed off at release 1.2.2: the release 1.2 layouts, rebuilt byte for byte from
the release 1.1.1 RTL, and on them the `STATUS` change and then the offered-write change, each in
metal alone. `make signoff` and `make signoff GRADE=pfe_1000` on a clean clone of the release
commit 42f3a6d gave SIGNOFF PASS with `--release` in all three configurations of each grade
(`runs/release_1_2_2.rst`), and the project's own checks passed on every layout. Releases 1.2
(commit e3a45ba) and 1.2.1 (commit 4b6a487) are the base of that run, and their own figures
stand in `runs/release_1_2.rst` and `runs/release_1_2_1.rst`. The RTL was frozen at commit 060c396 and changed
three times before release 1.0, each for a review finding, for release 1.1 for DR-17 to DR-19,
for release 1.1.1 for DR-25, for release 1.2.1 by the patch in `eco/status/` and for release
1.2.2 by the patch in `eco/offered/` (`doc/spec.rst`, RTL freeze, Changes after release 1.0 and
the two sections on metal-only changes; `doc/design_review.rst`).

Closed:
- Specification, interface, the six review tables (DR-1 to DR-30, DR-29 belonging to release
  1.2.1) and integration notes in `doc/`, the grades, the rule for mesh rows and the spare cells
  included.
- Both Murphi models (`make model`), with each fix shown to be needed, the stray fill line of
  release 1.2.1 and the offered write of release 1.2.2, a demand that the scheduler may take from
  its first offer (run on commit 3d32c70, whose models are the release's).
- The RTL of every unit, at `STREAM_ENTRIES` = 20, and the testbench with twelve runs, some of
  which chain several tests (`design.json`).
- Mutants (30 of 30, control 20 of 20), coverage (100% of lines and branches, the `scan_en`
  line left out with its reason), gate-level simulation and the five listed faults pass in
  sign-off for both grades, and six faults in the offered-write configurations. The draws with other seeds on the release 1.1.1 RTL gave 29 of 30
  and 20 of 20 (seed 7), 30 of 30 and 20 of 20 (seed 8) and 27 of 30 and 19 of 20 (seed 9),
  with every survivor argued in `runs/release_1_1_1.rst`.
- The proofs of the RTL changes: `make proof-copies` (in CI, 30 s) and `make equiv-release`
  (8.5 min) pass on the release RTL, and their bad inputs (`make proof-copies-bad`, `make
  equiv-release-bad`) fail as required.
- The 1.0 ns grade: the first measurement, the RTL fixes of DR-17 to DR-19 and their result
  over five builds (`runs/grade_1000_first.rst`, `runs/grade_1000.rst`).
- Constraints for `func` and `shift` with the period of `clk` set by the grade and `mesh_out`
  held to the neighbour's input budget, the seven-layer stack set-up, synthesis, floorplan in
  the frozen outline, grid, scan, spare cells, clock trees, routing, the hold ECO round on
  sign-off's parasitics and GDS; equivalence of the placed netlist with the RTL in CI for both
  grades, and of the signed netlist in sign-off.
- The hand-off views of each grade (`make views`, `make GRADE=pfe_1000 views`) and their check,
  and a two-copy trial top of each built from them (`make trial-top`), with the mesh budgets
  from the limits on both sides, the east copy's clock moved 30 ps early and 8 ps late, and one
  copy compared on its models with flat timing.
- Own checks: scan shift through all eight chains, the four-state reset simulation, SLVT share,
  floorplan and placed-design checks with the spare cells, the M8/M9 count, the views, the mesh
  pins of abutted copies, the trial top's timing and the models against flat timing, each seen
  to fail on a bad input.
- Releases 1.0, 1.1 and 1.1.1 still build from their tags: `make eco` on clean clones of `v1.0`
  and `v1.1` (`GRADE=pfe_1000`) ended without a miss at release 1.1.1, and `make GRADE=pfe_1000
  eco` on a fresh clone of `v1.1.1` gave its release DEF byte for byte (`runs/release_1_2.rst`).

Open:
- The spare cells' reach was set from an estimate (about 25 ps for 10.8 um on an x1 driver,
  plus the gate). Release 1.2.1's change used 13 spares a grade and release 1.2.2's 10 (`pfe`)
  and 8 (`pfe_1000`), whose paths kept 108 ps or more at SS; after them the unused spares near
  the used clusters reach up to 14.2 um in the dense units, over the 10.8 um limit, and up to
  19.1 um in the others (`make offered-check`), so a further change there would take spares from
  farther away and must time its wires. A spare flop fed from an input port needs spare delay
  cells for hold, as the offered write's did.
- `pfe` hold at FF is +14.6 ps at releases 1.2 and 1.2.2 and +14.3 ps at release 1.2.1, under
  the ECO round's own 15 ps margin, which the flow read as met on its own extraction; sign-off's
  slack is positive.
- Hold repair put buffers ahead of about 70% of the spare flops (514 of 690 in `pfe`), because
  a cluster's flops sit side by side in the chain. The ECO round added 480 cells in `pfe`, 310
  before.
- Five mutants of the seed draws on the release 1.1.1 RTL survive, each argued in
  `runs/release_1_1_1.rst`, and `long_count`, which catches mutant 24, stays outside the twelve
  runs for its run time.
- The models are optimistic on inputs by up to 12 ps by derivation (the clock port's driver
  that sign-off assumes, and input wires that a model holds as a pin load), so a chip that meets
  an input budget on the models by less than that should confirm it flat. The reset pins'
  `set_max_delay` cannot be carried by a model, and `trial-models-bad` runs outside CI.
- The two grades' `mesh_clk` insertion differs by 12.8 ps at SS and 10.3 ps at FF, so a mesh row
  holds one grade unless the chip delays the `pfe` ports (`doc/integration.rst`, Mesh rows).
- The SRAM figures are estimates, and their GDS cells are empty (the decks take them as black
  boxes). The 1.0 ns grade's static drop is 2.86% of the 3% limit with the stated macro
  powers.
- Antenna figures: ASAP7's technology LEF has no antenna rules, and its cell LEFs no antenna
  areas, so the block's LEF carries none, and `check_antennas` at a top has nothing to judge on
  nets that cross the block's edge.
- The flow's stage reports before the ECO round use the router's own extraction and read setup
  12 to 22 ps worse than sign-off; the ECO round, `make slack-groups`, `make mesh-paths` and the
  views use sign-off's.
- The trial top's DRC, LVS and IR drop were not run, nor its setup at FF or its TT corner, nor
  two copies on the models with ideal clocks.
- `make mesh-paths` still times the layout in the place-and-route tool, and reads `east_stage`
  to `mesh_out` of `pfe` at +111.5 ps, 11.0 ps under sign-off (`runs/release_1_2.rst`).
- The spare flops are leaves of the `clk` tree and draw about 1.0 mW (`pfe`) and 1.1 mW
  (`pfe_1000`) on the workload, mostly at their clock pins (`runs/release_1_2.rst`, Power of the
  spare flops).
- The proofs' bounds are short (8 and 6 cycles) and leave out scan mode, `STREAM_ENTRIES` = 16
  and the tag pipe; only the copies proof is unbounded.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what it uses. It runs the
stack check and its failure on a bad input, `signoff run signoff/pfe.toml --only
lock,design,bench,mutants,coverage`, the flow through placement (which stops on a constraint
that matches nothing, an unconstrained endpoint, an illegal macro or an unconnected supply), the
placed-design check with the spare cells and its failure on a bad copy, the floorplan check, the
scan shift, four-state and SLVT checks, the failures of the M8/M9, views, mesh-pin, trial-timing
and model-against-flat checks on bad inputs, the proof of the tracker's
staged copies and its failures on bad inputs, the equivalence proof of the placed netlist
against the RTL, and `signoff run --early` on the placed DEF. It then repeats the
placement with its placed-design check, the floorplan check, the equivalence proof and the early
sign-off for `pfe_1000`. Last come the steps of the two metal-only changes on `pfe`: for
STATUS its copies, the four-state check of its RTL, the mask check's failure on a bad pair, the
spare check's failure on a bad copy of the changed layout and the equivalence of the changed
netlist; for the offered write its copies, the four-state check, `make offered-entries`, the
spare check's bad copy and the equivalence. On a clean clone of the release commit 42f3a6d with
an empty home folder it passed 38 steps of 38 in 31 min 48 s, at low priority beside both
release sign-off runs.

Every target takes `GRADE=pfe` (the default, 900 MHz, built in `build`) or `GRADE=pfe_1000`
(1.0 GHz, built in `build/pfe_1000`). The whole sign-off of a grade: `make signoff
[GRADE=pfe_1000]` builds the routed block, the ECO round, its GDS and the views from a clean
checkout (about ten minutes at four threads), runs `signoff run signoff/GRADE.toml --release`
(about 30 minutes at eight jobs; `--release` adds the release bars, so nothing may stand in
`signoff/pending`) and then the project's own checks on the signed layout, the views' check
and the spare check on the signed database (`make check-signed`) included. It then makes the
STATUS change on that layout and the offered-write change on the STATUS layout, and signs off
each with `--release` and its own checks (`flow/status.mk`, `flow/offered.mk`). `runs/signoff.csv`
holds the rows of every configuration, written by a separate `signoff run --record`, because a
release run compares its figures with the record.

Other targets: `make synth`, `make floorplan`, `make place`, `make clock`, `make route`,
`make finish`, `make eco`, `make views`, `make trial-top` (outside CI, about ten minutes),
`make trial-models-bad` (after `make trial-top`, the comparison on views written the old way
and on chip SDCs without the latency), `make check-signed`, `make check-spares-bad`,
`make mesh-paths` (the mesh stages of the signed layout), `make equiv-release` and `make
equiv-release-bad` (outside CI, about nine and four minutes),
`make picture`, `make routed-picture`, `make bench`, `make coverage`, `make early`,
`make equiv`, `make scan-shift`, `make xcheck`, `make slvt-share`, `make check-layers`,
`make check-views`, `make slack-groups` (endpoints by start point, timed as sign-off times them),
`make status-timing` and `make offered-timing` (each change's layout against the one it
starts from), `make offered-entries`, `make model` (outside CI; needs Debian's rumur).

Required tools: the `signoff` command (the project's sign-off), OpenROAD, Yosys, Verilator and
KLayout as installed on the machine, and the synthesis, place-and-route, simulation and
equivalence tools named in `tools/README.rst`, which also gives their versions and which step
each one runs. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

## Release 1.0

Release 1.0 is commit 79743ec, tagged `v1.0` in this repository. What is signed off is the block `pfe` at
`STREAM_ENTRIES` = 20: its RTL, the routed and ECO-repaired layout that `make signoff` rebuilds
from the checkout, and the SIGNOFF PASS of `signoff run --release` on it with the project's own
checks (`runs/release_signoff.rst`).

Its figures were setup +75.8 ps at SS, hold +15.0 ps at FF and +26.3 ps at SS, port skew
24.7 ps, static drop 2.66%, 54.8 mW on the workload, 26,178 synthesized cells and 2.21% SLVT
cells. `make trial-top` built two abutted copies from its views alone and timed the mesh
between them (`runs/trial_top.rst`). What stayed open at release 1.0 was mutant 21 (since proved
equivalent), the SRAM estimates and empty SRAM cells, the router's own extraction in the stage
reports, the views' missing antenna figures and underated clock-tree latency groups, and the
trial top's unrun DRC, LVS and IR drop.

## Release 1.0.1

Release 1.0.1 is commit 828ef4c, tagged `v1.0.1` in this repository. The RTL, the flow and the
layout are those of release 1.0; the testbench and its reference model changed. Draws of
mutants with other seeds had found faults in single pseudo-LRU sets and candidate-queue slots
that the bench did not catch. The model now replays each set's fills and demands and predicts
every read whose timing is certain, and three tests were added: `+test=victim` (the victim
choice in all 64 sets, a fill at a read hit's edge, and a line held in two ways after a
controller reset), `+test=wait_drop` (every drop edge at `WAIT_LIMIT` 7, 255, 1 and 0, with
`CAND_DROPS`) and `+test=cfg_pending` (a configuration read in the hit queue is never a pending
way). `make signoff` on a clean clone of 828ef4c ended SIGNOFF PASS with `--release`, with the
figures of release 1.0, and `runs/signoff.csv` was kept (`runs/release_1_0_1.rst`). What stays
open is listed under Status.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/` | behavioural models of the two SRAMs and the clock-gate cell |
| `tb/` | the self-checking testbench and the reference model |
| `model/` | the Murphi models of the messages and of the pipeline |
| `constraints/` | `pfe_func.sdc` and `pfe_shift.sdc` |
| `stack/` | the seven-layer technology set-up and its check |
| `flow/` | the Tcl flow library and its settings (`config.mk`) |
| `checks/` | the project's own checks |
| `tools/` | everything specific to the synthesis, place-and-route, simulation and equivalence tools |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | run table, run records and the layout picture |
| `tests/cases/` | inputs that the project writes for its tests |
