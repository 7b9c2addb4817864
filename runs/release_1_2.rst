Release 1.2: spare cells for metal-only changes, timing models that agree with flat timing
==========================================================================================

Release 1.2 keeps the RTL and the testbench of release 1.1.1. It places spare cells in both
grades, so that release 1.2.1 can mend a fault in metal alone on this release's routed
databases, and it corrects the hand-off timing models and chip SDCs, which placed one copy's
ports up to 99 ps away from flat timing. The review of the plan (DR-26 to DR-30) stands in
``doc/design_review.rst``, and the derivation of the spares in ``doc/spec.rst`` (Spare cells).

Spare cells
-----------

A cluster holds half of the largest change that metal is meant to mend here (six flops and
twenty gates in one unit): three ``SDFHx1_ASAP7_75t_L`` scan flops, two ``NAND2x1``, two
``NOR2x2``, two ``INVx2``, an ``AOI22x1``, an ``OAI22x1``, an ``XOR2x2`` and a ``BUFx2``, all
RVT, and a ``TIEHIx1``/``TIELOx1`` pair. ``flow/spares.tcl`` places the clusters after the first
global placement, before the chains are stitched. A plain 10.8 um lattice with 149 clusters left
a data path flop 17.2 um from its second-nearest cluster once timing-driven placement had moved
the flops, so the lattice was tightened to 10.26 um, kept within 21.6 um of the four units'
flops, moved onto macro edges where its points fell inside a macro, and completed with pocket
clusters for flops between macros.

.. list-table:: Spare cells and the placed design, release 1.1.1 and release 1.2
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - figure
     - ``pfe`` 1.1.1
     - ``pfe`` 1.2
     - ``pfe_1000`` 1.1.1
     - ``pfe_1000`` 1.2
   * - clusters (dense, sparse, pocket)
     - none
     - 230 (218, 4, 8)
     - none
     - 229 (223, 1, 5)
   * - spare cells (flops), area
     - none
     - 3,450 (690), 526.5 um2
     - none
     - 3,435 (687), 524.2 um2
   * - instances of the signed netlist
     - 42,004
     - 46,901
     - 41,994
     - 45,433
   * - utilization at the floorplan, after placement, signed
     - 51%, 52%, 56%
     - 51%, 55%, 59%
     - 51%, 52%, 56%
     - 51%, 55%, 59%
   * - flops per ``clk`` chain (0 to 5)
     - 1,320
     - 1,435 to 1,436
     - 1,320
     - 1,434 to 1,435
   * - spare flops in chains 0 to 5
     - none
     - 105, 93, 135, 69, 137, 151
     - none
     - 113, 94, 129, 67, 149, 135
   * - cells added by the ECO round
     - 310
     - 480
     - 301
     - 267

Reach after placement, worst and mean distance from a unit's flops to their second-nearest
cluster (um), from the placed-design check of the release build:

============================  =======  ============  ============
unit                          limit    ``pfe``       ``pfe_1000``
============================  =======  ============  ============
``u_data_path``               10.8     9.9, 6.4      9.9, 6.2
``u_tracker``                 10.8     9.9, 8.1      9.9, 8.1
``u_issue``                   10.8     10.0, 8.0     10.0, 8.0
``u_stream_table``            10.8     9.8, 7.2      9.9, 7.2
``u_cand_queue``              21.6     9.9, 7.9      9.9, 8.2
``u_tag_pipe``                21.6     9.8, 6.7      9.8, 7.4
``u_config``                  21.6     9.9, 7.2      10.5, 6.4
``u_req_in``                  21.6     9.8, 6.1      10.5, 7.3
============================  =======  ============  ============

``make check-spares-bad`` (CI) copies the placed database and takes out the XOR2 of one cluster,
the tie-high cell of another, the nine clusters within 15 um of the tracker's middle flop and one
spare flop from its chain. The check then fails with ``cluster 0 has 0 xor2, not 1``, ``cluster
2 has 0 tiehi, not 1``, ``u_tracker: second-nearest spare cluster 23.8 um from a flop, over
10.8 um`` and ``spare_1_flop_1 is in no chain``, among 16 failures. ``make check-signed`` finds
every cluster intact on the signed database of both grades.

Sign-off needed no entry for the spares. Its equivalence, ``structure``, ``crossings`` and the
hold ECO's ``[frozen]`` check pass with them in, as do the project's ``make equiv`` on the placed
netlists and ``make scan-shift`` through all eight chains on the placed and signed netlists.
The equivalence checkers do not see the spare flops, which no output observes in functional
mode.

.. list-table:: Sign-off figures before and after the spares
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure
     - ``pfe`` 1.1.1
     - ``pfe`` 1.2
     - ``pfe_1000`` 1.1.1
     - ``pfe_1000`` 1.2
   * - setup at SS, FF
     - +136.7, +228.2 ps
     - +121.7, +213.1 ps
     - +48.2, +196.3 ps
     - +62.5, +195.1 ps
   * - hold at SS, FF
     - +22.0, +14.9 ps
     - +30.2, +14.6 ps
     - +29.6, +15.0 ps
     - +33.1, +15.0 ps
   * - scan shift setup at SS
     - +808.3 ps
     - +940.3 ps
     - +950.3 ps
     - +919.1 ps
   * - worst setup path at SS, by start point
     - +136.7 ps (``east_stage``)
     - +121.7 ps (``entry_valid``)
     - +48.2 ps (``region_read``)
     - +62.5 ps (``pf_ready``)
   * - static drop
     - 2.68% (16.9 mV)
     - 2.69% (17.0 mV)
     - 2.86% (18.0 mV)
     - 2.86% (18.0 mV)
   * - power on the workload, leakage
     - 55.2 mW, 1.40 mW
     - 56.2 mW, 1.43 mW
     - 57.9 mW, 1.36 mW
     - 59.1 mW, 1.38 mW
   * - port skew
     - 17.7 ps
     - 12.3 ps
     - 18.5 ps
     - 18.1 ps

The worst paths are sign-off's, by start point: the mesh stage's ``east_stage`` to
``mesh_out``, the stream table's ``entry_valid`` and ``region_read`` registers, and the
``pf_ready`` input, where ``region_read`` follows at +63.2 ps. ``make slack-groups`` on sign-off's
extraction read the ``entry_valid`` group of ``pfe`` 12.7 ps lower (+109.0 ps), because it timed
the layout in the place-and-route tool, whose timer takes two inputs of a gate on one net as
switching together. It now times the layout as sign-off does and reads +121.7 ps (see "Slack
groups against sign-off" below). No target moved. ``pfe`` lost 15 ps of setup and ``pfe_1000``
gained 14 ps, within the spread between builds of nearly the same netlist that
``runs/grade_1000.rst`` records. The static drop of ``pfe_1000`` kept its 0.9 mV of margin. The
spares do not draw leakage only, because every spare flop is a leaf of the ``clk`` tree and its
clock pin switches every cycle. Their clock pins take 0.64 mW in ``pfe`` and 0.71 mW in
``pfe_1000``, and their share of the ``clk`` tree about 0.34 mW and 0.40 mW more, 1.8% and 1.9%
of the totals with the spares' leakage (see "Power of the spare flops" below). ``pfe`` hold at FF
is +14.6 ps, 0.4 ps under the ECO round's own margin of 15 ps, which the round read as met on its
own extraction. Hold repair put buffers ahead of 514 of the 690 spare flops in ``pfe`` and 491
of 687 in ``pfe_1000``, because a cluster's three flops follow each other in the chain.

Power of the spare flops
------------------------

The spare flops hold a constant while ``scan_en`` is low, but their clock pins switch with
every other flop on the ``clk`` tree, and the tree drives their pins and the wire to them. We
measured both on sign-off's own power set-up of each release run (its layout database, SS
extraction, port constraints and workload activity), read again in OpenROAD. That session's sum
over all instances equals sign-off's (32.175 mW and 35.090 mW before the 24 mW that the stated
SRAM powers add), so the figures below are shares of sign-off's totals.

.. list-table:: Power of the spare flops on the workload at SS
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - ``pfe``
     - ``pfe_1000``
   * - spare flops among all ``clk`` sinks, and among those behind no clock gate
     - 690 of 8,620, 690 of 2,385
     - 687 of 8,617, 687 of 2,382
   * - internal power of their clock pins
     - 0.644 mW (1.15%)
     - 0.711 mW (1.20%)
   * - their share of the ``clk`` tree, by load
     - 0.341 mW (0.61%)
     - 0.395 mW (0.67%)
   * - leakage of all spare cells
     - 0.018 mW (0.03%)
     - 0.018 mW (0.03%)
   * - together
     - 1.00 mW (1.8%)
     - 1.12 mW (1.9%)
   * - sign-off's total
     - 56.18 mW
     - 59.09 mW

The clock pins' power is the spare flops' internal power less what is left when their ``CLK``
activity is set to zero (0.15 uW and 0.20 uW, which go when their scan inputs are held too). The
tree's share gives the internal, switching and leakage power of each ``clk`` buffer and clock
gate to its loads in proportion to their pin capacitance, with the wire split the same way, and
passes each buffer's share on to its driver. An equal split of the wire among the loads moves it
by under 0.01 mW. Of the tree's share, 0.222 mW and 0.244 mW is the switching of the nets, 0.114
mW and 0.126 mW of it the spare clock pins' own capacitance (318 fF and 317 fF). The share is
large for 4% of the tree's switched capacitance because the spare flops are 29% of the sinks that
no clock gate stops, and the buffers ahead of those sinks draw 1.40 mW of the tree's 1.61 mW in
``pfe`` and 1.55 mW of 1.79 mW in ``pfe_1000``. The share by load estimates what a tree without
the spares would save. No such tree was built. The 20 and 17 clock buffers that drive spare flops
alone draw 0.10 mW and 0.13 mW with their nets, which is the least that it would save, and the
totals grew by 1.0 mW and 1.2 mW from release 1.1.1.

Slack groups against sign-off
-----------------------------

``make slack-groups`` is how the flow reads a layout's setup by start point, and release 1.2.1
will be read with it, so it must give sign-off's figures. On release 1.2 it did not. The
extraction was not the cause, since its SPEF equals sign-off's but for the date line, and nor
was the stage, since the final and the ECO'd layouts both gave +109.0 ps for ``entry_valid``.
The worst path of that group is the same in both timers up to one cell:

==================================  =====================  ============
arrival at (ps)                     ``slack-groups``, old  sign-off
==================================  =====================  ============
``rebuffer3322/Y`` (``INVx2``)      908.2                  907.8
``_37003_/Y`` (``OA332x1``)         1008.7                 996.6
``_37013_/Y``, at ``cand_la[3]``    1175.2                 1162.6
slack                               +109.0                 +121.7
==================================  =====================  ============

``rebuffer3322`` drives both ``A2`` and ``A3`` of ``_37003_``. The place-and-route tool's timer
takes two inputs of a gate on one net as switching together and gives the falling arc 96.6 ps,
where sign-off takes the worst single arc, 84.8 ps with the 5% derate. Setting the tool to time
such inputs one by one brought the register paths to within 3 ps, but not the port paths. Those
stayed up to 22.6 ps low, because in the tool sign-off's ``at_mean_arrival`` picks another register
as the reference of the port budgets, and the tool times a budget from that register's early clock,
where sign-off takes its late arrival. Reading the SPEF before the SDC at SS alone, as sign-off
does, still left them up to 28.4 ps low in the tool.

The script now times the stage's DEF in OpenROAD, sign-off's timer, at SS alone, with the SPEF
read before the SDC and again after it, and the stage is the ECO'd layout unless ``SLACK_STAGE``
names another. Every setup endpoint under 300 ps then equals sign-off's within 0.01 ps, 1,680 in
``pfe`` and 2,883 in ``pfe_1000``. Before, 609 of the 1,727 endpoints of ``pfe`` were within
1 ps, and the others ranged from 22.6 ps low to 1.7 ps high.

=============================  ==========  ============  ============
group (worst, ps)              sign-off    old script    new script
=============================  ==========  ============  ============
``pfe`` ``entry_valid``        +121.7      +109.0        +121.7
``pfe`` ``east_stage``         +122.5      +111.5        +122.5
``pfe`` ``region_read``        +122.7      +113.1        +122.7
``pfe_1000`` ``pf_ready``      +62.5       +66.0         +62.5
``pfe_1000`` ``region_read``   +63.2       +63.2         +63.2
``pfe_1000`` ``east_stage``    +68.2       +61.1         +68.2
=============================  ==========  ============  ============

The old ``pfe_1000`` figures are those of the main build's report. ``make mesh-paths``
still times the layout the old way, and reads ``east_stage`` to ``mesh_out`` of ``pfe`` at
+111.5 ps, 11.0 ps under sign-off.

Timing models against flat timing
---------------------------------

The chip times each copy from its timing models and chip SDCs, with ideal clocks that carry the
block's insertion as latency. ``make trial-top`` now also times one copy that way and flat, on
the netlist view, its SPEF and the block's own SDC with propagated clocks, for every port of
every budget group, late and early, at SS and FF (``flow/views_compare.tcl``,
``flow/views_compare.py``). On the release 1.1.1 views the two ways differed by up to 60 ps in
``pfe`` and 99 ps in ``pfe_1000``. Three causes were found, each shown on a path:

* Under ideal clocks OpenSTA takes the chip's latency for the model's registers and subtracts
  the model's clock-tree groups, ``min_clock_tree_path`` on setup capture and early launch and
  ``max_clock_tree_path`` on hold capture and late launch. The writer had put the least and
  greatest register insertion into them without derates (194.6 and 260.7 ps on ``clk`` at SS in
  ``pfe``, against a mean of 236.9 ps). ``mesh_out[299]``'s table gives 375.2 ps late and
  325.2 ps early, and the chip way reported 159.0 and 122.9 ps, the table less each group.
* The chip SDCs drove ``clk`` and ``mesh_clk`` through a BUFx4, at whose slew (about 26 and
  18 ps) the groups were looked up (202.3 ps in place of 194.6), while every other arc took the
  ideal clock's zero slew.
* The block's SDC counts each port delay from a reference register's clock, late on setup paths
  and early on hold paths (``req_data[20]``: 273.83 and 233.87 ps), and the chip SDCs counted
  from the mean. With the first cause this predicts 54.6 and 51.7 ps of difference on
  ``req_data[20]``; 55.6 and 52.9 ps were measured.

``flow/views_corner.tcl`` now moves each clock-tree table to the derated mean insertion at zero
clock slew, keeping its slope, and ``flow/views_chip_sdc.tcl`` drops the clock ports' drivers
and moves each setup delay by the late mean less the mean and each hold delay by the mean less
the early mean. ``checks/views.py`` fails on a chip SDC that drives a clock port and on
clock-tree groups that differ from the chip SDC's latency. The latency cancels in one copy's
port checks, since it moves the port delays and the model's registers alike, so the comparison
also holds each chip SDC's latency against the insertion that ``make views`` measured flat.

.. list-table:: Largest difference, model minus flat, over the port groups (ps)
   :header-rows: 1
   :widths: 22 10 17 17 17 17

   * - views
     - corner
     - ``pfe`` inputs
     - ``pfe`` outputs
     - ``pfe_1000`` inputs
     - ``pfe_1000`` outputs
   * - release 1.1.1
     - SS
     - 60.2
     - 15.9
     - 99.2
     - 60.7
   * - release 1.1.1
     - FF
     - 37.4
     - 13.0
     - 56.8
     - 35.9
   * - new views, 1.1.1 layouts
     - SS
     - 10.6
     - 1.6
     - 3.5
     - 1.2
   * - new views, 1.1.1 layouts
     - FF
     - 7.1
     - 0.4
     - 1.7
     - 0.9
   * - release 1.2
     - SS
     - 4.5
     - 1.3
     - 2.9
     - 1.6
   * - release 1.2
     - FF
     - 1.5
     - 0.6
     - 1.7
     - 0.5

The check fails above 12 ps on an input and 3 ps on an output, bounds that
``doc/integration.rst`` derives: the clock port's driver that sign-off assumes and the models
leave out (3.8 ps), input wires that a model holds as a pin load (6.8 ps on ``fill_data``), the
reference register against the mean (0.3 ps) and interpolation (1.0 ps on inputs, 2.6 ps on
outputs). The models are optimistic on inputs and mostly pessimistic on outputs. The largest
input difference of the 1.1.1 layouts, 10.6 ps on ``fill_*`` hold in ``pfe``, sits near the
bound, which is therefore loose for most ports: a fault of 9.5 ps would pass. The reset pins
belong to no budget group, since their ``set_max_delay`` cannot be carried by a model, and are
listed only.

``make views-compare-bad`` (CI) fails on committed reports of the release 1.1.1 views (41
failures, among them a chip SDC without the latency of ``mesh_clk`` and one 2 ps off), and on a
missing report, an unparsed line, a wrong header and a wrong port count. ``make
trial-models-bad`` rebuilds each grade's views the release 1.1.1 way from the real ones (groups
at the extreme sinks, bare port budgets, a BUFx4 on each clock port) and fails on them, and on
chip SDCs without the latency, which fail on the insertion of both clocks at both corners and on
no port. On the release 1.2 views the old way gave 68 failures in ``pfe`` and 56 in ``pfe_1000``,
and the chip SDCs without the latency 4 in each grade.

Release runs
------------

The record runs (``signoff run signoff/GRADE.toml --record``) ran in the working tree just before
the release commit, on layouts whose flow, constraints and sign-off settings equal the release
commit's, and both ended SIGNOFF PASS. ``runs/signoff.csv`` from them is the release commit e3a45ba. On a clean clone of e3a45ba
beside the lock, ``make signoff`` and ``make signoff GRADE=pfe_1000`` (``SIGNOFF_JOBS=6``, side
by side) rebuilt each layout from the synthesis on and ended as follows:

========================  ==========================  ==========================
figure                    ``pfe``                     ``pfe_1000``
========================  ==========================  ==========================
verdict                   SIGNOFF PASS, 31 checks     SIGNOFF PASS, 31 checks
not applicable            antenna, rebuilt, levels    antenna, rebuilt, levels
record                    25 of 25 within 2%          25 of 25 within 2%
own checks                all pass                    all pass
setup at SS               +121.7 ps                   +62.5 ps
hold at FF, SS            +14.6, +30.2 ps             +15.0, +33.1 ps
shift setup at SS         +940.3 ps                   +919.1 ps
port skew, clock skew     12.3, 32.1 ps               18.1, 29.8 ps
static drop               2.69%                       2.86%
power, leakage            56.2, 1.43 mW               59.1, 1.38 mW
instances, SLVT share     46,901, 2.17%               45,433, 0.90%
scan shift                8 chains, 3,128 shifts      8 chains, 3,126 shifts
spare check, signed       230 clusters, 10.0 um       229 clusters, 10.5 um
========================  ==========================  ==========================

The own checks are ``xcheck``, ``check-floorplan``, ``check-layers`` (0 failures),
``check-views`` (0 failures), ``check-signed``, ``scan-shift`` and ``slvt-share``. The spare row
gives the worst reach of any unit on the signed layout. Every figure equals the record's.

Each grade's signed DEF from the clean clone is byte for byte the DEF of the recorded build, and
the ``pfe`` layout rebuilt once more in the working tree from the floorplan on gave the same DEF
again. The metal-only change of release 1.2.1 starts from these databases
(``build/flow/pfe_eco.odb`` and ``build/pfe_1000/flow/pfe_eco.odb``, with their DEF, netlist,
SPEF and GDS). ``make trial-top`` on the clone met every mesh budget at every clock offset and
kept one copy on its models within the bounds of flat timing in both grades, and ``make
trial-models-bad`` failed on the views written the release 1.1.1 way and on chip SDCs without
the latency. Its reports equal those of the working tree's build.

.. list-table:: Trial tops on the clean clone, worst flat figures over the three clock offsets
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - ``pfe``
     - ``pfe_1000``
   * - mesh setup slack at SS, hold slack
     - +598.4 ps, +62.4 ps (FF)
     - +553.8 ps, +62.8 ps (FF)
   * - ``mesh_out`` and ``mesh_in`` after their clocks, late
     - 184.6 and 214.6 ps
     - 233.1 and 263.1 ps
   * - the same, early
     - 44.0 and 36.0 ps (FF)
     - 43.0 and 35.0 ps (FF)
   * - mesh paths, models against flat
     - within 1.0 ps
     - within 1.0 ps
   * - one copy on its models against flat, inputs and outputs
     - 4.5 and 1.3 ps
     - 2.9 and 1.6 ps

``.ci/run`` on a clean clone of e3a45ba with an empty home folder passed 28 steps of 28 in
17 min 23 s, beside both release runs. Release 1.1.1 still builds from its tag: ``make
GRADE=pfe_1000 eco`` on a fresh clone of ``v1.1.1`` gave the DEF of its release build byte for
byte.

Not run, or open
----------------

* No spare has been used. The wire cost of the reach is an estimate, and release 1.2.1's change
  is the first routed and timed use (DR-28).
* ``pfe`` hold at FF is +14.6 ps, 0.4 ps under the ECO round's own 15 ps margin; the round read
  the margin as met on its own extraction.
* The trial top's DRC, LVS, IR drop, setup at FF and TT corner, and two copies timed on the
  models with ideal clocks.
* ``trial-models-bad`` and ``trial-top`` stay outside CI, since they need the signed layouts.
* ``make model``, the mutant draws with other seeds and ``long_count`` on the netlists were not
  run again, since the RTL and the testbench did not change.
* ``make signoff`` for both grades at once in a fresh build folder collided while building the
  stack set-up; the release runs built it first.
