# Phyllite-PFE

`pfe` is the memory-side stream and stride prefetch engine of one DDR5 channel. It watches
every demand on the request link, looks each one up in a 16 KB four-way prefetch buffer,
trains a 20-entry stream table on the read misses and sends prefetch reads to the scheduler
while their DRAM row is open. Returned lines fill the buffer, and later read hits are answered
on the hit link. A 320-bit mesh segment passes through the block on its own clock. The block
is hardened flat on ASAP7 with metal M1 to M7 only, at 900 MHz, and the chip places it 12 times.

![Routed layout of pfe](runs/pfe_routed.png)

The picture is the signed routed block (RTL of commit 84a076e, flow of 554389d, after the hold
ECO; record `runs/second_signoff.rst`): four data SRAMs on the south edge in two mirrored pairs
around their channels, the four tag SRAMs above them, the fenced mesh stage columns at the west
and east edges, and the supply pins at the M7 strap ends on the north and south edges.

## Targets and results

Figures come from the second full sign-off run (`runs/second_signoff.rst`, clean clone of commit
3c3a5c6, `signoff run signoff/pfe.toml -j 8 --record`), which ended **SIGNOFF PASS**, unless
another run is named; `make signoff` on commit 7c65f95 gave the same figures. `signoff/pending`
is empty.

| target | required | measured | run |
|---|---|---|---|
| controller clock `clk` | 1.111 ns at SS, 0.63 V, 100 C, 5% OCV, 30 ps | setup +97.6 ps (func, SS) | second sign-off |
| mesh clock `mesh_clk` | 1.0 ns, no paths to `clk` | met; `crossings` and `constrained` pass | second sign-off |
| hold | at SS and FF, 8 ps uncertainty | +13.5 ps (FF), +37.3 ps (SS), both modes | second sign-off |
| scan shift | 100 MHz | setup +866 ps, hold as above | second sign-off |
| I/O budgets | per link, from the mean clock arrival | `sdc` 23 of 23, port skew 24.9 ps of 55.6 | second sign-off |
| size | about 47,000 instances; `STREAM_ENTRIES` 12 to 20 | 26,109 synthesized at 20 entries (about 56% of the estimate, DR-9) | second sign-off |
| `lookup_rate_pct` | 100 | 100 | second sign-off |
| `hit_line_rate_pct` | at least 50 | 50 in all five fill phases | second sign-off |
| `fill_line_rate_pct` | at least 50 | 50 | second sign-off |
| `hit_latency_cycles` | at most 5 | 5 | second sign-off |
| SLVT share | at most 25% of instances | 2.14% (885 of 41,358, `make slvt-share` on the signed netlist) | second sign-off build |
| outline | 2:1 east-west, 50% starting utilization | 217.08 x 108.54 um; 56% routed after the ECO | second sign-off |
| layers | M1 to M7 | no shape on M8, M9, V7, V8, V9 in the GDS and DEF (`make check-layers`) | second sign-off build |
| static IR drop | 3% per rail at SS | VDD 2.67%, VSS 2.38% (SRAM powers as stated: estimate) | second sign-off |
| DRC and LVS | no class of error beyond a stock block's | `drc` and `lvs` pass | second sign-off |
| power | | 55.3 mW on the workload at SS (the SRAMs at their stated power) | second sign-off |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | built by `make views`, `make check-views` passes | second sign-off build |

The SRAMs have a typical view only, so every figure that rests on their timing or power is an
estimate.

## Status

The block is signed off: `make signoff` on a clean clone of commit 7c65f95 rebuilt the signed
layout byte for byte, gave SIGNOFF PASS (31 checks, the three listed faults caught) and passed
the project's own checks (`xcheck`, `check-floorplan`, `check-layers`, `check-views`,
`scan-shift`, `slvt-share`), in 39 minutes (`runs/second_signoff.rst`). The RTL was frozen at
commit 060c396 and changed twice since, each time for a review finding (`doc/spec.rst`, RTL
freeze; `doc/design_review.rst`, DR-3 and DR-15). The checks that read the testbench passed
again on commit d2d1cc4, whose reference model holds every fill to the interface's bound.

Closed:
- Specification, interface, both review tables (DR-1 to DR-15) and integration notes in `doc/`.
- Both Murphi models (`make model`), with each fix shown to be needed, including the
  hit-read-first rule and the two-cycle bound on a fill's wait.
- The RTL of every unit, at `STREAM_ENTRIES` = 20, and the testbench with twelve runs, some of
  which chain several tests (`design.json`).
- Mutants (30 of 30 on d2d1cc4), coverage (100% of lines and branches), gate-level simulation
  and the three listed faults pass in sign-off.
- Constraints for `func` and `shift`, the seven-layer stack set-up, synthesis, floorplan, grid,
  scan, clock trees, routing, the hold ECO round and GDS; equivalence of the placed netlist with
  the RTL in CI, and of the signed netlist in sign-off.
- The hand-off views (`make views`) and their check.
- Own checks: scan shift through all eight chains, the four-state reset simulation, SLVT share,
  floorplan and placed-design checks, the M8/M9 count and the views, each seen to fail on a bad
  input.

Open:
- The netlist is about 56% of the planned 47,000 instances (DR-9); no logic was added.
- Mutant 21 of the stream table (the reset of a recency bit) is caught by no test; the argument
  that no port can show it is in `runs/second_signoff.rst`. Sign-off's proof of it did not
  finish, and its last run set it aside by its own rule and drew another.
- The hit-read-first rule changed the plan's port priorities in one case and has had no review
  of its own (`doc/design_review.rst`).
- The flow's own hold figure reads about 4 ps better than sign-off's after the ECO.
- The SRAM figures are estimates, and their GDS cells are empty (the decks take them as black
  boxes).
- The block is flat, so flat timing across a hierarchy does not apply inside it; a top routed
  against the views has been tried only with eight nets (`doc/integration.rst`).

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what it uses. It runs the
stack check and its failure on a bad input, `signoff run signoff/pfe.toml --only
lock,design,bench,mutants,coverage`, the flow through placement (which stops on a constraint
that matches nothing, an unconstrained endpoint, an illegal macro or an unconnected supply), the
placed-design and floorplan checks, the scan shift, four-state and SLVT checks, the failures of
the M8/M9 and views checks on bad inputs, the equivalence proof of the placed netlist against
the RTL, and `signoff run --early` on the placed DEF. On a clean clone of commit c45950e with an
empty home folder it passed 18 steps of 18 in 8 min 43 s on 15 cores, and on d2d1cc4 in
8 min 50 s.

The whole sign-off: `make signoff` builds the routed block, the ECO round and its GDS from a
clean checkout (about eight minutes at four threads), runs `signoff run signoff/pfe.toml` (about
30 minutes at eight jobs) and then the project's own checks on the signed layout, the views'
check included.

Other targets: `make synth`, `make floorplan`, `make place`, `make clock`, `make route`,
`make finish`, `make eco`, `make views`, `make picture`, `make routed-picture`, `make bench`,
`make coverage`, `make early`, `make equiv`, `make scan-shift`, `make xcheck`, `make slvt-share`,
`make check-layers`, `make check-views`, `make model` (outside CI; needs Debian's rumur).

Required tools: the `signoff` command (the project's sign-off), OpenROAD, Yosys, Verilator and
KLayout as installed on the machine, and the synthesis, place-and-route, simulation and
equivalence tools named in `tools/README.rst`, which also gives their versions and which step
each one runs. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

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
