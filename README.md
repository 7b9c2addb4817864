# Phyllite-PFE

`pfe` is the memory-side stream and stride prefetch engine of one DDR5 channel. It watches
every demand on the request link, looks each one up in a 16 KB four-way prefetch buffer,
trains a 20-entry stream table on the read misses and sends prefetch reads to the scheduler
while their DRAM row is open. Returned lines fill the buffer, and later read hits are answered
on the hit link. A 320-bit mesh segment passes through the block on its own clock. The block
is hardened flat on ASAP7 with metal M1 to M7 only, at 900 MHz, and the chip places it 12 times.

![Routed layout of pfe](runs/pfe_routed.png)

The picture is the release block (RTL of commit 08c974a, flow of 22734bb, after the hold ECO;
record `runs/release_signoff.rst`): four data SRAMs on the south edge in two mirrored pairs
around their channels, the four tag SRAMs above them, the fenced mesh stage columns at the west
and east edges, and the supply pins at the M7 strap ends on the north and south edges.

## Targets and results

Figures come from the release 1.0.1 sign-off (`runs/release_1_0_1.rst`): `make signoff` on a
clean clone of the release commit 828ef4c, which runs `signoff run signoff/pfe.toml --release` and
ended **SIGNOFF PASS**, unless another run is named. The release 1.0 run (79743ec,
`runs/release_signoff.rst`) and the recorded run (22734bb, `--record`) built the same layout and
gave the same figures. `signoff/pending` is empty.

| target | required | measured | run |
|---|---|---|---|
| controller clock `clk` | 1.111 ns at SS, 0.63 V, 100 C, 5% OCV, 30 ps | setup +75.8 ps (func, SS) | release sign-off |
| mesh clock `mesh_clk` | 1.0 ns, no paths to `clk` | met; `crossings` and `constrained` pass | release sign-off |
| hold | at SS and FF, 8 ps uncertainty | +15.0 ps (FF), +26.3 ps (SS), both modes | release sign-off |
| scan shift | 100 MHz | setup +953 ps, hold as above | release sign-off |
| I/O budgets | per link, from the mean clock arrival | `sdc` 23 of 23, port skew 24.7 ps of 55.6 | release sign-off |
| size | 52,000 cells at most (twice the measured 26,100 at 20 entries); `STREAM_ENTRIES` 12 to 20 | 26,178 synthesized at 20 entries | release sign-off |
| `lookup_rate_pct` | 100 | 100 | release sign-off |
| `hit_line_rate_pct` | at least 50 | 50 in all five fill phases | release sign-off |
| `fill_line_rate_pct` | at least 50 | 50 | release sign-off |
| `hit_latency_cycles` | at most 5 | 5 | release sign-off |
| SLVT share | at most 25% of instances | 2.21% (877 of 39,761, `make slvt-share` on the signed netlist) | release build |
| outline | 2:1 east-west, 50% starting utilization, at most 23,562 um2 | 217.008 x 108.54 um (23,554 um2); 55% routed | release sign-off |
| layers | M1 to M7 | no shape on M8, M9, V7, V8, V9 in the GDS and DEF (`make check-layers`) | release build |
| static IR drop | 3% per rail at SS | 2.66% on the worst rail (SRAM powers as stated: estimate) | release sign-off |
| DRC and LVS | no class of error beyond a stock block's | `drc` and `lvs` pass | release sign-off |
| power | | 54.8 mW on the workload at SS (the SRAMs at their stated power) | release sign-off |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | built by `make views`, `make check-views` passes | release build |
| flat timing across copies | mesh budgets of 350 ps out and in at SS | met on the models and flat, which agree within 1 ps (`make trial-top`) | `runs/trial_top.rst` |

The SRAMs have a typical view only, so every figure that rests on their timing or power is an
estimate.

## Status

The block is signed off. `make signoff` on a clean clone of the release commit 828ef4c rebuilt
the layout, gave SIGNOFF PASS with `--release` (31 checks, goals 5 of 5, the four listed faults
caught, the record within 2%) and passed the project's own checks (`xcheck`, `check-floorplan`,
`check-layers`, `check-views`, `scan-shift`, `slvt-share`), in 38 minutes
(`runs/release_1_0_1.rst`). The RTL was frozen at commit 060c396 and changed three times
since, each time for a review finding (`doc/spec.rst`, RTL freeze; `doc/design_review.rst`,
DR-3, DR-15 and DR-16).

Closed:
- Specification, interface, the three review tables (DR-1 to DR-16) and integration notes in
  `doc/`. DR-16, a late fill overrunning fill staging, is fixed in the RTL (08c974a) and covered
  by `+test=fill_late`, the pipeline model's staging run and the fault `late_fill_yields`.
- Both Murphi models (`make model`), with each fix shown to be needed.
- The RTL of every unit, at `STREAM_ENTRIES` = 20, and the testbench with twelve runs, some of
  which chain several tests (`design.json`). The reference model predicts the victim of every
  read whose timing is certain, and `+test=victim`, `+test=wait_drop` and `+test=cfg_pending`
  pin the victim choice in all 64 sets, every candidate drop edge and the pending-way rule.
- Mutants (30 of 30, control 20 of 20), coverage (100% of lines and branches), gate-level
  simulation and the four listed faults pass in sign-off. Draws with `--seed 7`, `8` and `9`
  leave no survivor but four of seed 9, which no run short enough for the bench can show
  (`runs/release_1_0_1.rst`). Sign-off proved mutant 21 of the stream table equivalent in the
  release 1.0.1 run.
- Constraints for `func` and `shift`, the seven-layer stack set-up, synthesis, floorplan, grid,
  scan, clock trees, routing, the hold ECO round on sign-off's parasitics (217 cells,
  `runs/hold_eco.rst`) and GDS; equivalence of the placed netlist with the RTL in CI, and of the
  signed netlist in sign-off.
- The hand-off views (`make views`) and their check, and a two-copy trial top built from them
  (`make trial-top`).
- Own checks: scan shift through all eight chains, the four-state reset simulation, SLVT share,
  floorplan and placed-design checks, the M8/M9 count, the views and the mesh pins of abutted
  copies, each seen to fail on a bad input.

Open:
- Four mutants of the draw with `--seed 9` survive, with sign-off's proofs unfinished: way 3's
  tag macro enabled in idle cycles, bit 18 of a configuration read's value (a counter needs
  262,144 events to reach it), and two reset values of the stream table's recency matrix. The
  arguments are in `runs/release_1_0_1.rst`.
- The SRAM figures are estimates, and their GDS cells are empty (the decks take them as black
  boxes).
- The flow's stage reports before the ECO round use the router's own extraction and read setup
  12 to 22 ps worse than sign-off; the ECO round and the views use sign-off's.
- The views: the LEF has no antenna figures, the timing models' clock-tree latency groups are
  underated, and the chip SDCs carry the SS insertion as latency (`doc/integration.rst`).
- The trial top's DRC, LVS and IR drop were not run; only the mesh path between the copies was
  timed.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what it uses. It runs the
stack check and its failure on a bad input, `signoff run signoff/pfe.toml --only
lock,design,bench,mutants,coverage`, the flow through placement (which stops on a constraint
that matches nothing, an unconstrained endpoint, an illegal macro or an unconnected supply), the
placed-design and floorplan checks, the scan shift, four-state and SLVT checks, the failures of
the M8/M9, views, mesh-pin and trial-timing checks on bad inputs, the equivalence proof of the
placed netlist against the RTL, and `signoff run --early` on the placed DEF. On a clean clone of commit 828ef4c with an
empty home folder it passed 20 steps of 20 in 8 min 27 s on 15 cores.

The whole sign-off: `make signoff` builds the routed block, the ECO round, its GDS and the views
from a clean checkout (about ten minutes at four threads), runs `signoff run signoff/pfe.toml
--release` (about 30 minutes at eight jobs; `--release` adds the release bars, so nothing may
stand in `signoff/pending`) and then the project's own checks on the signed layout, the views'
check included. `runs/signoff.csv` is written by a separate `signoff run --record`, because a
release run compares its figures with the record.

Other targets: `make synth`, `make floorplan`, `make place`, `make clock`, `make route`,
`make finish`, `make eco`, `make views`, `make trial-top` (outside CI, about four minutes),
`make picture`, `make routed-picture`, `make bench`, `make coverage`, `make early`,
`make equiv`, `make scan-shift`, `make xcheck`, `make slvt-share`, `make check-layers`,
`make check-views`, `make model` (outside CI; needs Debian's rumur).

Required tools: the `signoff` command (the project's sign-off), OpenROAD, Yosys, Verilator and
KLayout as installed on the machine, and the synthesis, place-and-route, simulation and
equivalence tools named in `tools/README.rst`, which also gives their versions and which step
each one runs. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

## Release 1.0

Release 1.0 is commit 79743ec, tagged `v1.0` in this repository. What is signed off is the block `pfe` at
`STREAM_ENTRIES` = 20: its RTL, the routed and ECO-repaired layout that `make signoff` rebuilds
from the checkout, and the SIGNOFF PASS of `signoff run --release` on it with the project's own
checks (`runs/release_signoff.rst`).

The hand-off views are built from a clean checkout by `make views` into `build/flow/views` and
checked by `make check-views`:

| view | file | built by |
|---|---|---|
| GDS | `pfe.gds` | `flow/finish.tcl` and the ECO round, copied |
| abstract, M7 `VDD`/`VSS` pins, opened around each signal pin | `pfe.lef` | `flow/views.tcl`, `flow/abstract_open.py` |
| netlist, with and without supplies | `pfe.v`, `pfe_pg.v` | `flow/views.tcl` |
| parasitics, all corners | `pfe.spef` | the ECO round's extraction (`flow/extract.tcl`) |
| timing models, functional and shift, SS/TT/FF | `pfe_{ss,tt,ff}.lib`, `pfe_shift_{ss,tt,ff}.lib` | `flow/views_corner.tcl` |
| constraints for the chip, ports only, with the clock insertion | `pfe_chip.sdc`, `pfe_chip_shift.sdc` | `flow/views_chip_sdc.tcl` |
| resolved block constraints | `pfe_func.sdc`, `pfe_shift.sdc` | `flow/views_sdc.tcl` |
| seven-layer stack set-up | `stack/` | `make` builds it into `build/stack` |

`make trial-top` then builds two abutted copies from these views alone and times the mesh
between them (`runs/trial_top.rst`); `doc/integration.rst` holds the placement grid, the clock
insertion and the chip's duties. What stayed open at release 1.0 was mutant 21 (since proved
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
