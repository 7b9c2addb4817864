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

The picture is the `pfe_1000` release block (commit 595d9df, after the hold ECO; record
`runs/release_1_1_1.rst`): four data SRAMs on the south edge in two mirrored pairs around their
channels, the four tag SRAMs above them, the fenced mesh stage columns at the west and east
edges, and the supply pins at the M7 strap ends on the north and south edges. The 900 MHz grade
has the same floorplan.

## Release 1.1.1

Release 1.1.1 is commit 595d9df, tagged `v1.1.1` in this repository. It holds `mesh_out` to
the neighbour's input budget, so that abutted copies meet each other's mesh budgets by
construction, fixes a fault of release 1.1 that a new testbench case found, and commits the
proofs of the release 1.1 RTL changes. Figures come from `make signoff` and `make signoff
GRADE=pfe_1000` on a clean clone of the release commit, each of which rebuilt its layout and
ended **SIGNOFF PASS** with `--release` and passed the project's own checks, and from `make
trial-top` on the same clone (`runs/release_1_1_1.rst`), unless another run is named.
`signoff/pending` is empty.

Both grades share these results:

| target | required | measured, both grades | run |
|---|---|---|---|
| mesh clock `mesh_clk` | 1.0 ns, no paths to `clk` | met; `crossings` and `constrained` pass | release sign-off |
| hold | at SS and FF, 8 ps uncertainty, 15 ps margin | +14.9 ps (`pfe`) and +15.0 ps (`pfe_1000`) at FF, both modes | release sign-off |
| size | 52,000 cells at most; `STREAM_ENTRIES` 12 to 20 | 28,224 (`pfe`) and 28,136 (`pfe_1000`) synthesized at 20 entries | release sign-off |
| `lookup_rate_pct` | 100 | 100 | release sign-off |
| `hit_line_rate_pct` | at least 50 | 50 in all five fill phases | release sign-off |
| `fill_line_rate_pct` | at least 50 | 50 | release sign-off |
| `hit_latency_cycles` | at most 5 | 5 | release sign-off |
| outline | 2:1 east-west, 50% starting utilization, at most 23,562 um2 | 217.008 x 108.54 um (23,554 um2), 51.1% at the floorplan | release sign-off |
| layers | M1 to M7 | no shape on M8, M9, V7, V8, V9 in the GDS and DEF (`make check-layers`) | release build |
| DRC and LVS | no class of error beyond a stock block's | `drc` and `lvs` pass | release sign-off |
| mutants, coverage | 26 of 30 and 14 of 20; 90% of lines and branches | 30 of 30 and 20 of 20; 100% of lines and branches, with the two points of the `scan_en` line left out | release sign-off |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | built by `make views`, `make check-views` passes | release build |

Each grade's own figures:

| target | required | `pfe` (900 MHz) | `pfe_1000` (1.0 GHz) |
|---|---|---|---|
| controller clock `clk` | 1.111 ns or 1.0 ns at SS, 0.63 V, 100 C, 5% OCV, 30 ps | setup +136.7 ps | setup +48.2 ps |
| hold at SS | | +22.0 ps | +29.6 ps |
| scan shift | 100 MHz | setup +808.3 ps | setup +950.3 ps |
| I/O budgets | per link, from the mean clock arrival | `sdc` 23 of 23, port skew 17.7 ps | `sdc` 23 of 23, port skew 18.5 ps |
| SLVT share | at most 25% of instances | 2.09% (878 of 42,012) | 0.90% (378 of 42,002) |
| static IR drop | 3% per rail at SS (SRAM powers as stated: estimate) | 2.68% | 2.86% |
| power | | 55.2 mW on the workload at SS | 57.9 mW on the workload at SS |
| mesh between two copies | 350 ps out and in, both sides, east clock 30 ps early to 8 ps late | met: setup +596.3 ps, hold +55.5 ps, `mesh_out` 170.9 ps, `mesh_in` 200.8 ps | met: setup +568.4 ps, hold +64.5 ps, `mesh_out` 230.4 ps, `mesh_in` 260.4 ps |

The SRAMs have a typical view only, so every figure that rests on their timing or power is an
estimate. The mesh row gives the worst flat figures over the three clock offsets of `make
trial-top`, each arrival counted from its copy's mean register clock.

What changed since 1.1, and why:

- `mesh_out` has an output delay of 650 ps, the mesh period less the neighbour's 350 ps input
  budget, in place of its own 350 ps output budget (`doc/spec.rst`, Mesh budgets between copies).
  In release 1.1 the path could take 620 ps, and `pfe_1000`'s worst bit reached the east copy's
  `mesh_in` over its budget. The 350 ps output budget of the limits stays a floor that the SDC
  exceeds. Held to 320 ps, the worst `east_stage` to `mesh_out` path arrives 202.7 ps (`pfe`)
  and 250.4 ps (`pfe_1000`) after the reference clock, where release 1.1's layouts had
  271.0 and 375.6 ps (`make mesh-paths`).
- The trial top takes both mesh budgets from the limits, checks both ports on the late and the
  early side, times setup at SS and hold at SS and FF with each corner's insertion, and gives
  each copy its own `mesh_clk` port, so that the east copy's clock can move 30 ps early and 8 ps
  late, the window that the budgets leave. `doc/integration.rst` (Mesh rows) states the rule:
  copies of one grade may abut, and a row that mixes grades needs its `mesh_clk` ports offset.
- The tracker's staged copies no longer take an allocation made at or after a fill's beat-0
  edge (DR-25). In release 1.1 a fill for a freed index was written under the line of a new
  prefetch that took the index at that edge or while the fill was staged, and it freed the new
  prefetch's entry. The interface now says at which edge a fill's entry is judged.
- The testbench gained tests and lost none (`runs/release_1_1_1.rst`, Testbench changes, which
  lists every changed line): fills for a freed index (`fill_freed`, `fill_twice`), an assertion
  in every run that `scan_en` stays 0, and tests for the survivors of the draws with seeds 7, 8
  and 9 (`stage_copy`, `wait_held`, `fast_aging`), with `long_count` for mutant 24 kept
  outside the twelve runs. A fifth fault, `fill_for_freed_index`, takes out the fix of DR-25.
  The stream table's offer move under `scan_en`, which only scan shift reaches, is excluded
  from coverage with its reason.
- The proofs behind DR-17 to DR-19 are in the repository: `make proof-copies` (the staged
  copies against their entries, by induction, in CI) and `make equiv-release` (bounded
  equivalence of the changed units with release 1.0.1), each with its bad inputs (`formal/`,
  `tools/README.rst`).
- `make mesh-paths` times the mesh stages of a signed layout on sign-off's extraction.

The power figures of the two grades differ mostly in the SRAMs. Sign-off's macro power is
the stated 24 mW (5 mW for each data macro and 1 mW for each tag macro), which does not
depend on the clock, plus the macros' own Liberty power on the workload. That second part is
about 2.4 mW a macro at 900 MHz, charged on every clock edge, and it follows the clock: in
release 1.1, macro power read 44.5 mW in `pfe` and 46.6 mW in `pfe_1000`, so 2.2 of the 2.5 mW
between the grades came from the macros and 0.4 mW from the flops. The release 1.1 record
ascribed the difference to SRAMs that do not follow the clock, which holds only for the stated
24 mW.

The hand-off views of each grade are built from a clean checkout by `make views` into
`build/flow/views`, or by `make GRADE=pfe_1000 views` into `build/pfe_1000/flow/views`, and
checked by `make check-views`. `make trial-top` then builds two abutted copies from them alone
and times the mesh between them, and `doc/integration.rst` holds the placement grid, the clock
insertion and the chip's duties.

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

Both grades are signed off on the release 1.1.1 RTL. `make signoff` and `make signoff
GRADE=pfe_1000` on a clean clone of the release commit 595d9df rebuilt each layout, gave
SIGNOFF PASS with `--release` (31 checks, goals 5 of 5, the five listed faults caught, the
record within 2%) and passed the project's own checks (`xcheck`, `check-floorplan`,
`check-layers`, `check-views`, `scan-shift`, `slvt-share`), and `make trial-top` met every mesh
budget on each grade's views (`runs/release_1_1_1.rst`). The RTL was frozen at commit 060c396
and changed three times before release 1.0, each for a review finding, for release 1.1 for
DR-17 to DR-19, and for release 1.1.1 for DR-25 (`doc/spec.rst`, RTL freeze and Changes after
release 1.0; `doc/design_review.rst`).

Closed:
- Specification, interface, the five review tables (DR-1 to DR-25) and integration notes in
  `doc/`, the grades and the rule for mesh rows included.
- Both Murphi models (`make model`), with each fix shown to be needed.
- The RTL of every unit, at `STREAM_ENTRIES` = 20, and the testbench with twelve runs, some of
  which chain several tests (`design.json`).
- Mutants (30 of 30, control 20 of 20), coverage (100% of lines and branches, the `scan_en`
  line left out with its reason), gate-level simulation and the five listed faults pass in
  sign-off for both grades. The draws with other seeds on the release RTL give 29 of 30 and 20
  of 20 (seed 7), 30 of 30 and 20 of 20 (seed 8) and 27 of 30 and 19 of 20 (seed 9), with every
  survivor argued in `runs/release_1_1_1.rst`.
- The proofs of the RTL changes: `make proof-copies` (in CI, 30 s) and `make equiv-release`
  (8.5 min) pass on the release RTL, and their bad inputs (`make proof-copies-bad`, `make
  equiv-release-bad`) fail as required.
- The 1.0 ns grade: the first measurement, the RTL fixes of DR-17 to DR-19 and their result
  over five builds (`runs/grade_1000_first.rst`, `runs/grade_1000.rst`).
- Constraints for `func` and `shift` with the period of `clk` set by the grade and `mesh_out`
  held to the neighbour's input budget, the seven-layer stack set-up, synthesis, floorplan in
  the frozen outline, grid, scan, clock trees, routing, the hold ECO round on sign-off's
  parasitics and GDS; equivalence of the placed netlist with the RTL in CI for both grades, and
  of the signed netlist in sign-off.
- The hand-off views of each grade (`make views`, `make GRADE=pfe_1000 views`) and their check,
  and a two-copy trial top of each built from them (`make trial-top`), with the mesh budgets
  from the limits on both sides and the east copy's clock moved 30 ps early and 8 ps late.
- Own checks: scan shift through all eight chains, the four-state reset simulation, SLVT share,
  floorplan and placed-design checks, the M8/M9 count, the views, the mesh pins of abutted
  copies and the trial top's timing, each seen to fail on a bad input.
- Releases 1.0 and 1.1 still build from their tags: `make eco` on clean clones of `v1.0` and
  `v1.1` (`GRADE=pfe_1000`) ended without a miss (flow setup +75.5 and +70.0 ps, hold +15.0 ps).

Open:
- Five mutants of the seed draws survive, each argued in `runs/release_1_1_1.rst`: seed 7's
  15 (slot 1's copy missing a stale mark, argued but not proved) and seed 9's 8, 10 and 91
  (shown by proofs outside the repository to change no output), and 24 (bit 18 of a
  configuration read's value). `long_count` catches 24 by traffic alone, in 5.3 s on the RTL but
  67.6 s a start on a final netlist, too long for the twelve runs, so it stays outside them.
- The chip SDCs with the timing models may misplace `mesh_out`. A side run of one model copy
  with the chip SDCs' ideal clocks, outside the trial top, put its late side 13 to 19 ps later at
  SS and its early side 16 to 26 ps later than propagated clocks with the same insertion, which
  would hide part of a hold miss between copies. The trial top itself, on propagated clocks,
  agrees with flat timing within 1.5 ps. The cause was not found.
- The two grades' `mesh_clk` insertion differs by 36.8 ps at SS and 23.6 ps at FF, outside the
  window between copies, so a mesh row holds one grade unless the chip offsets the ports
  (`doc/integration.rst`, Mesh rows).
- The SRAM figures are estimates, and their GDS cells are empty (the decks take them as black
  boxes). The 1.0 ns grade's static drop is 2.86% of the 3% limit with the stated macro
  powers.
- Antenna figures: ASAP7's technology LEF has no antenna rules, and its cell LEFs no antenna
  areas, so the block's LEF carries none, and `check_antennas` at a top has nothing to judge
  on nets that cross the block's edge.
- The flow's stage reports before the ECO round use the router's own extraction and read setup
  12 to 22 ps worse than sign-off; the ECO round, `make slack-groups`, `make mesh-paths` and the
  views use sign-off's.
- The timing models' clock-tree latency groups are underated (`doc/integration.rst`).
- The trial top's DRC, LVS and IR drop were not run, nor its setup at FF or its TT corner; only
  the mesh paths between the copies were timed.
- `req_ready` is the ready register ANDed with the synchronized reset at the end of its buffer
  tree, and the event counters' 32-bit increments were once mapped as a chain of OR gates. The
  release build of `pfe_1000` kept +48.2 ps at its worst path (`u_stream_table.region_read`).
- The proofs' bounds are short (8 and 6 cycles) and leave out scan mode, `STREAM_ENTRIES` = 16
  and the tag pipe; only the copies proof is unbounded.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what it uses. It runs the
stack check and its failure on a bad input, `signoff run signoff/pfe.toml --only
lock,design,bench,mutants,coverage`, the flow through placement (which stops on a constraint
that matches nothing, an unconstrained endpoint, an illegal macro or an unconnected supply), the
placed-design and floorplan checks, the scan shift, four-state and SLVT checks, the failures of
the M8/M9, views, mesh-pin and trial-timing checks on bad inputs, the proof of the tracker's
staged copies and its failures on bad inputs, the equivalence proof of the placed netlist
against the RTL, and `signoff run --early` on the placed DEF. It then repeats the
placement with its placed-design check, the floorplan check, the equivalence proof and the early
sign-off for `pfe_1000`. On a clean clone of the release commit 595d9df with an empty home
folder it passed 26 steps of 26 in 15 min 30 s on 15 cores, beside both release sign-off runs.

Every target takes `GRADE=pfe` (the default, 900 MHz, built in `build`) or `GRADE=pfe_1000`
(1.0 GHz, built in `build/pfe_1000`). The whole sign-off of a grade: `make signoff
[GRADE=pfe_1000]` builds the routed block, the ECO round, its GDS and the views from a clean
checkout (about ten minutes at four threads), runs `signoff run signoff/GRADE.toml --release`
(about 30 minutes at eight jobs; `--release` adds the release bars, so nothing may stand in
`signoff/pending`) and then the project's own checks on the signed layout, the views' check
included. `runs/signoff.csv` holds each grade's rows, written by a separate `signoff run
--record`, because a release run compares its figures with the record.

Other targets: `make synth`, `make floorplan`, `make place`, `make clock`, `make route`,
`make finish`, `make eco`, `make views`, `make trial-top` (outside CI, about seven minutes),
`make mesh-paths` (the mesh stages of the signed layout), `make equiv-release` and `make
equiv-release-bad` (outside CI, about nine and four minutes),
`make picture`, `make routed-picture`, `make bench`, `make coverage`, `make early`,
`make equiv`, `make scan-shift`, `make xcheck`, `make slvt-share`, `make check-layers`,
`make check-views`, `make slack-groups` (endpoints by start point on sign-off's extraction),
`make model` (outside CI; needs Debian's rumur).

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
