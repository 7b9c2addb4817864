====================
Integrating ``pfe``
====================

The chip places ``pfe`` 12 times, once for each DDR5 channel. Each copy is a 217.008 x 108.54 um
rectangle, long axis east-west, with its request, prefetch and open-row links on the north edge,
toward the channel's front end and scheduler, and its fill and hit links on the south edge,
toward the channel's data path. A 320-bit segment of the on-die mesh enters on its west edge and
leaves on its east edge. All 12 copies use the same views, and no copy depends on another except
through the mesh, and copies abut east to west so that ``mesh_out`` of one meets ``mesh_in`` of
the next. The outline is the one frozen with the RTL, with its width rounded down to the track
grid (``spec.rst``, RTL freeze and Floorplan).


Grades
======

The block comes in two grades from one RTL: ``pfe``, with ``clk`` at 1.111 ns (900 MHz), and
``pfe_1000``, with ``clk`` at 1.0 ns for channels of the next DDR5 speed bin. The cell is
``pfe`` in both, and the outline, the pins, the supply pins, the grid, the mesh clock, the port
budgets in ns and every behaviour at the pins, cycle for cycle, are the same, so one chip
floorplan takes either grade and the neighbours need no change. Each grade has its own layout,
views and timing models: ``make views`` writes the 900 MHz views into ``build/flow/views`` and
``make GRADE=pfe_1000 views`` the 1.0 ns views into ``build/pfe_1000/flow/views``. The chip must
use the views of the grade that it places, because the 1.0 ns layout is repaired for its own
period and its clock insertion differs.


Pins
====

.. list-table::
   :header-rows: 1
   :widths: 14 52 10 24

   * - edge
     - ports
     - pins
     - layer
   * - north
     - ``mesh_clk`` and ``mesh_rst_n`` over the west mesh stage, ``row_*`` and ``pf_*`` over
       the west logic, ``req_*`` over the tag macros (near x = 139 um), ``clk``, ``rst_n`` and
       ``scan_en`` in the middle, and the scan chain ends
     - 165
     - M5
   * - south
     - ``fill_*`` and ``hit_*``. Each 128-bit half of ``fill_data`` and ``hit_data`` sits
       under its own channel (x = 95.64 to 122.64 um and 156.08 to 183.08 um), the links'
       control west of x = 78.92 um.
     - 554
     - M3 (``fill_*``), M5 (``hit_*``)
   * - west
     - ``mesh_in[319:0]`` only, because the neighbour's east edge abuts it
     - 320
     - M4
   * - east
     - ``mesh_out[319:0]``, bit k at the same height as ``mesh_in[k]``
     - 320
     - M4
   * - north and south
     - ``VDD`` and ``VSS``, 1 um long, at both ends of every M7 strap (0.544 um wide, one pair
       every 2.88 um)
     - 146 each
     - M7

The block uses M1 to M7 only. Signal pins keep a pitch of at least 0.144 um, and their exact
positions are in the LEF abstract.


What the engine assumes of its neighbours
=========================================

The engine works correctly only if its neighbours behave as below. The block itself checks
none of these.

.. list-table::
   :header-rows: 1
   :widths: 16 46 38

   * - neighbour
     - assumption
     - what depends on it
   * - scheduler
     - It sees a demand at the earliest at the first edge at which the front end offers it on
       the request link (``req_valid`` = 1, whether ``req_ready`` is 1 there or not), and at the
       latest at the edge at which the engine accepts it. The front end may therefore pass a
       demand to the scheduler while ``req_ready`` holds the engine's copy.
     - A fill is dropped while a write to its line is offered or waits for the tag port, so a
       read accepted ahead of the write never sees the write's data. A prefetch transferred
       after a write's acceptance is ordered after that write.
   * - scheduler
     - It orders a read after an earlier write to the same line, prefetch reads included.
     - A fill of a prefetch transferred after a write carries the written data, so the
       stale-fill rule only has to cover prefetches already in flight.
   * - scheduler
     - It returns exactly one fill for every prefetch read that it accepts, in any order,
       with that prefetch's id, as two beats at consecutive edges and at most one line every
       two cycles.
     - Each tracker entry is freed once, by its fill. A missing fill holds an entry forever,
       and with 32 entries gone the engine stops prefetching.
   * - scheduler
     - It is reset with the controller domain.
     - Prefetches in flight are forgotten at reset, including one transferred at the second
       edge of the reset, and a fill returned for one of them after reset must not arrive.
   * - scheduler
     - It maps lines to DRAM columns, banks and rows as the address table of ``spec.rst``
       gives, and sends one row event for each activate and each precharge command, at most
       one a cycle. A precharge of several banks (all banks, or the same bank in every bank
       group) is one event whose mask in ``row_addr[5:0]`` names them, and a precharge of one
       bank drives that mask to 0 (``interface.rst``, Open-row snoop).
     - The open-row state, and with it the choice of what to send. A mask left at random
       closes banks that are open; a multi-bank precharge sent as one single-bank event leaves
       the other banks open in the engine's view.
   * - scheduler
     - It accepts that the engine's view of the rows lags the events by two edges (the row
       rule in ``interface.rst``): a prefetch transferred at edge t may name a row that an
       event sampled at t-1 or t closed. It checks the row of every prefetch read that it
       accepts and still returns exactly one fill for it, opening the row again if it must. A
       scheduler that must not take a prefetch to a closed row keeps ``pf_ready`` low for it.
     - ``pf_valid`` may fall and ``pf_data`` may change without a transfer, so a refused
       prefetch costs nothing. A prefetch accepted and never filled holds its tracker entry
       for good.
   * - front end
     - It always accepts the hit link. There is no ready.
     - Lines leave at the link's full rate without flow control.
   * - front end
     - It holds each request until ``req_ready`` accepts it.
     - ``req_ready`` is the engine's only way to stop requests.
   * - front end
     - It is reset with the controller domain.
     - Up to two requests accepted just before the internal reset are dropped without a
       result.
   * - mesh neighbours
     - They send nothing before mesh edge M\ :sub:`r` + 2, the second edge after the first
       that samples ``mesh_rst_n`` high (``spec.rst``, Resets), and hold it low for at least
       two ``mesh_clk`` edges.
     - Data sampled from M\ :sub:`f` + 1 to M\ :sub:`r` + 1 never reaches ``mesh_out``.


Hand-off views
==============

``make views`` writes them into ``build/flow/views`` from the signed database, the final one
after the ECO round, and ``make check-views`` holds them to the DEF, the netlist and the
technology LEF.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - view
     - contents
   * - ``pfe.gds``
     - the routed block with the kit's cells merged in, on M1 to M7 only, with no shape on M8,
       M9 or their vias. The SRAM cells are empty, and the chip merges the SRAMs' own layouts
   * - ``pfe.lef``
     - the abstract with the outline, the signal pins on their edges and layers, ``VDD`` and
       ``VSS`` as power and ground pins on M7 at the ends of the straps on the north and south
       edges, and obstructions on M1 to M7 over the whole block except for an opening around
       each signal pin on the pin's own layer. Wires of other nets that reach into an opening
       remain obstructions
   * - ``pfe_ss.lib``, ``pfe_tt.lib``, ``pfe_ff.lib``
     - timing models of the functional mode at SS, TT and FF, each written in a session with
       only that corner's libraries, from the routed netlist and its parasitics, and from the
       functional constraints without their driving cells. The SRAMs' one typical view serves
       at every corner, so arcs through them are estimates
   * - ``pfe_shift_ss.lib``, ``pfe_shift_tt.lib``, ``pfe_shift_ff.lib``
     - timing models of scan shift, written the same way from the shift constraints, with
       ``scan_en`` left free so that it has arcs
   * - ``pfe.v``, ``pfe_pg.v``
     - the routed netlist with the scan chains stitched, without fill and taps, and the same
       with its supply connections
   * - ``pfe.spef``
     - the extracted parasitics. The extraction rules hold one model, so one file serves every
       corner
   * - ``pfe_chip_{ss,tt,ff}.sdc``, ``pfe_chip_shift_{ss,tt,ff}.sdc``
     - the constraints of each mode for the chip at each corner, on the block's ports alone.
       They hold the clocks with that corner's insertion as latency, the port delays, the case
       analysis on ``scan_en``, the bounds on the reset pins, the drivers of the data inputs and
       the loads, and the clock insertion of every corner in their header. They hold no derates,
       because the timing models already include them, and no driving cell on ``clk`` or
       ``mesh_clk``
   * - ``pfe_func.sdc``, ``pfe_shift.sdc``
     - the block's constraints of each mode as OpenSTA writes them back, with every figure
       resolved. The port delays that follow the clock tree refer to a register clock pin
       inside the block, at the tree's SS arrival
   * - stack set-up script
     - the script in ``stack/`` that derives the seven-layer technology from the installed
       kit, which the chip uses too

Each library is named by its corner, and the shift ones by mode as well (``pfe_shift_ss``),
while the cell is ``pfe`` in all six. The chip therefore loads either the functional or the shift
file of a corner for a mode, and the same instances link to it. The shift models have setup and
hold arcs on ``scan_in`` and ``scan_en`` and clock-to-output arcs on ``scan_out``, against
``clk`` for chains 0 to 5 and ``mesh_clk`` for chains 6 and 7. In the functional models
``scan_en`` has no arc, because it is held at 0 there.


Openings around the pins
------------------------

``write_abstract_lef`` blocks every layer over the whole block, and ``flow/abstract_open.py``
then cuts an opening around each of the 1359 signal pins on its own layer, from the technology
LEF of the seven-layer stack. Across the pin's track the opening reaches the layer's width plus
its spacing to a wide shape beyond the pin, and along the track it reaches that spacing. The
obstruction is wide, so the spacing is the largest one in the layer's spacing table.

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 25 25

   * - layer
     - width (um)
     - spacing (um)
     - opening across (um)
     - opening along (um)
   * - M3
     - 0.018
     - 0.018
     - 0.036
     - 0.018
   * - M4
     - 0.024
     - 0.072
     - 0.096
     - 0.072
   * - M5
     - 0.024
     - 0.072
     - 0.096
     - 0.072

The wires of other nets that reach into the openings (115 of them on the signed layout) stay in
the abstract as obstructions of their own size. The layers above each pin stay blocked, so a
router reaches a pin on its own layer, along its track from outside the outline, and lands on
it within the outline at the kit's spacing.


Placement grid
--------------

The copies must still sit on the routing grid. The chip uses the tracks of the stack's script,
on which M3 repeats every 0.036 um from 0.009 um and M5 every 0.048 um from 0.012 um in x, and
M4 every 0.048 um from 0.012 um in y. The pins lie on the same tracks counted from the block's
origin, so the lower left corner of each copy must stand on the grid below.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - orientation
     - x (um)
     - y (um)
   * - ``R0``
     - a multiple of 0.144
     - a multiple of 0.048
   * - ``MX``
     - a multiple of 0.144
     - 0.012 plus a multiple of 0.048
   * - ``MY``, ``R180``
     - not usable
     - not usable

A copy mirrored about the y axis would need x at 0.018 um plus a multiple of 0.036 um for its M3
pins and a multiple of 0.048 um for its M5 pins, which no x gives. The width, 217.008 um, is
1507 steps of 0.144 um, so copies abut east to west on the grid (the floorplan rounds the width
down to these steps for that reason). The height is 0.012 um past a multiple of 0.048 um, so an
``MX`` copy can abut an ``R0`` copy from above.

We placed one copy in a top of 240 x 130 um with 16 nets to pins on M3, M4 and M5 on all four
edges, and routed them with OpenROAD's router. In ``R0`` at (10.08, 10.08) um and in ``MX`` at
(10.08, 10.092) um every net routed without a violation. With the copy moved off the grid by
0.072 um in x, or by 0.01 um in x and y, the router stopped on an M5 pin without an access
point (``clk``, DRT-0073). In ``MY`` and ``R180`` it stopped on an M3 pin (``fill_data[130]``)
with x at 10.08 um, and on ``clk`` with x at 10.098 um. The abstract without openings
also routed on the grid in ``R0`` and lost the access points 0.01 um off it.


Two copies side by side
-----------------------

``make trial-top`` builds a small top from the views alone, after ``make views``. Two copies in
``R0`` abut at x = 0 and 217.008 um, ``mesh_out[k]`` of the west copy meets ``mesh_in[k]`` of the
east copy pin to pin on M4, every other signal pin has a port of the top, each copy's
``mesh_clk`` has a port of its own, and M6 rails along the north and south edges join the
copies' M7 supply pins. ``checks/trial_pins.py`` first checks that each mesh bit's pins face
each other on one layer at one height and that nothing else stands on the west or east edge.
The router leaves 0 violations and nothing above M7. The mesh path between the copies is then
timed on the timing models and flat with both netlists and SPEF, which is the project's flat
timing across a hierarchy: setup at SS, and hold at SS and FF, each corner with its own clock
insertion. The east port's clock is moved to each end of the window of Mesh rows, 30 ps early
and 8 ps late, as well as left in step. ``flow/trial_top_compare.py`` takes the budgets from the
grade's limits file, never from the SDC, and checks both ports on both sides against each
copy's mean register clock.

On the release 1.2 views every check is met at every offset, and models and flat agree within
1.0 ps on the mesh paths (``runs/release_1_2.rst``):

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - worst over the three offsets, flat
     - ``pfe``
     - ``pfe_1000``
   * - setup slack at SS
     - +598.4 ps
     - +553.8 ps
   * - hold slack at SS and FF
     - +62.4 ps (FF)
     - +62.8 ps (FF)
   * - west ``mesh_out`` after its clock, at most 320 ps
     - 184.6 ps
     - 233.1 ps
   * - east ``mesh_in`` after its clock, at most 350 ps
     - 214.6 ps
     - 263.1 ps
   * - west ``mesh_out`` after its clock, at least 8 ps
     - 44.0 ps (FF)
     - 43.0 ps (FF)
   * - east ``mesh_in`` after its clock, at least 0 ps
     - 36.0 ps (FF)
     - 35.0 ps (FF)

Flat timing needs one SPEF in which each net that crosses a copy's edge is whole. Read with
``read_spef -path`` for each copy beside the top's SPEF, such nets were timed without their
wires, so ``flow/trial_top_spef.py`` joins the pieces at the copies' pins.

Mesh rows
---------

The block holds ``mesh_out`` to an output delay of 650 ps, the mesh period less the east
neighbour's 350 ps input budget (``spec.rst``, Mesh budgets between copies). With 30 ps of setup
uncertainty its data reaches the pin by 320 ps after the block's mean ``mesh_clk`` register
clock, and the neighbour takes it up to 350 ps after its own. On the hold side ``mesh_out``
holds its old value until 8 ps after the west copy's clock, and ``mesh_in`` accepts new data
from the east copy's clock on. Two abutted copies therefore meet each other's budgets when the
east copy's register clock arrives, against the west copy's, within this window at every corner:

* at most 30 ps earlier, less the wire between the pins (the setup side, binding at SS);
* at most 8 ps later, plus the shortest wire (the hold side, binding at FF and checked at SS).

The pins of two abutted copies meet pin to pin, so the wire is under 1 ps and the window is
-30 to +8 ps. Register clocks count from the chip's ``mesh_clk`` at each copy's port plus the
copy's own insertion (table below). Copies of one grade have the same insertion, so they may
abut whenever the chip's tree delivers ``mesh_clk`` to their ports within the window. The two
grades do not: in release 1.2 ``pfe_1000`` has 12.8 ps more ``mesh_clk`` insertion than
``pfe`` at SS and 10.3 ps more at FF (in release 1.1.1 it had 36.8 and 23.6 ps less). With both
ports clocked at once, a ``pfe_1000`` copy east of a ``pfe`` copy sees its clock 12.8 ps late at
SS and 10.3 ps late at FF, past the 8 ps of the hold side, while the other order stays within
the window. A mesh row should therefore hold one grade. Where grades must be mixed, the chip's
tree has to delay the ``pfe`` copies' ``mesh_clk`` ports so that the register clocks fall within
the window at SS and at FF alike. For a row in which ``pfe_1000`` copies have ``pfe``
neighbours on both sides, that delay must lie between 4.8 and 20.8 ps at SS and between 2.3
and 18.3 ps at FF. Each grade's tree is rebuilt with its layout, so these differences
belong to this release's layouts and must be taken again from the table below for another.

The functional chip SDCs of every corner (``pfe_chip_{ss,tt,ff}.sdc``) carry the same output
delay of 650 ps on ``mesh_out``, so a chip that times one copy alone holds it to the
neighbour's budget too. The shift SDCs keep 40% of the 10 ns shift period.

``make trial-top`` checks the rule. It takes both 350 ps budgets and their ``-min`` values from
the specification's limits, not from the SDC, and times the mesh paths between the copies on the
models and flat, setup at SS and hold at SS and FF, with the east copy's clock moved to each end
of the window. Both grades meet it in release 1.2 (see Two copies side by side).

Clock insertion
---------------

``make views`` measures the insertion from each clock port to the register clock pins in the
functional model's session of each corner, on the signed layout with its parasitics and without
a driving cell at the port. Each pin counts midway between its early and late arrival under the
block's 5% derates, as the port budgets count it, and the SRAMs' clock pins are left out. The
figures below are those of the release 1.2 layouts (``runs/release_1_2.rst``), mean, least
and greatest in ps, over 8,612 register pins of ``clk`` in ``pfe`` and 8,609 in ``pfe_1000``
(the spare flops included) and 642 of ``mesh_clk``. Each grade's
tree is its own, so the chip takes the figures of the grade that it places.

.. list-table::
   :header-rows: 1
   :widths: 16 12 36 36

   * - clock
     - corner
     - ``pfe``
     - ``pfe_1000``
   * - ``clk``
     - SS
     - 219.4 (207.0 to 239.1)
     - 213.5 (195.3 to 225.1)
   * - ``clk``
     - TT
     - 161.7 (149.8 to 177.1)
     - 156.8 (145.0 to 164.6)
   * - ``clk``
     - FF
     - 128.7 (116.5 to 141.5)
     - 124.5 (113.4 to 131.6)
   * - ``mesh_clk``
     - SS
     - 169.5 (163.7 to 175.8)
     - 182.3 (177.3 to 184.8)
   * - ``mesh_clk``
     - TT
     - 129.1 (124.3 to 134.5)
     - 140.3 (132.2 to 141.9)
   * - ``mesh_clk``
     - FF
     - 105.5 (99.3 to 112.5)
     - 115.8 (105.9 to 117.9)

The same table stands in the header of every chip SDC, followed by the mean early and late
arrival at its own corner. Each ideal clock carries the mean of its file's corner as latency (at
SS in ``pfe`` 219.4 ps on ``clk`` and 169.5 ps on ``mesh_clk``), and the timing models'
clock-tree groups hold the same mean.

The block's own constraints count each port delay from one reference register near the mean,
and OpenSTA takes that register's late clock arrival on setup paths and its early arrival on hold
paths. The chip SDCs keep that convention against the single latency, so each setup delay is
moved by the late mean less the mean and each hold delay by the mean less the early mean, later
for inputs and earlier for outputs. At SS in ``pfe`` that is 17.1 and 17.2 ps on ``clk`` and
11.3 and 11.4 ps on ``mesh_clk``, so ``mesh_in`` is given 361.3 ps instead of 350 and -11.4 ps
instead of 0.

Points for the chip's flow:

* The timing models include the block's on-chip-variation derates (5% on cells, 10% on the
  SRAMs). A top that derates library cells should leave the ``pfe`` cell out of its derates.
  The writer derates only the checks, so ``make views`` scales each clock-to-output table by
  its output's derated over underated arrival (1.05 late, 0.95 early).
* The models' clock-tree latency groups (``min_clock_tree_path``, ``max_clock_tree_path``) hold
  the mean insertion of the table above at zero clock slew, with its derates, and rise with the
  clock slew as the tree does. Under ideal clocks OpenSTA takes the chip's latency for the
  block's registers and subtracts these groups from the clock-to-output, setup and hold tables,
  so the latency of the chip SDCs and the groups must stay equal. Under propagated clocks the
  groups are not used.
* The chip SDCs leave the ideal clocks at zero transition, as the models and the insertion
  were measured. A transition on the ideal clocks moves the clock-to-output and check tables
  and the clock-tree groups together, but only zero transition was compared with flat timing.
  No driving cell may be put on the clock ports, because the models were written without one.
* Place each copy on the grid above. Off the grid the trial's pins lost their access points,
  with the openings or without them.
* ASAP7's technology LEF has no antenna rules and its cell LEFs no antenna areas, so the block's
  LEF carries none, and ``check_antennas`` at a top has nothing to judge on nets that cross the
  block's edge.
* One copy timed on the models with the chip SDCs agrees with flat timing within the bounds of
  Timing models against flat timing below, on every port group, ``mesh_out`` and ``mesh_in``
  within 2 and 4 ps. Nothing in that comparison calls for propagated clocks on the mesh any
  more. ``make trial-top`` still times the two copies with propagated clocks, and the pair has
  not been timed with ideal ones.
* The reset pins' bound (``set_max_delay -ignore_clock_latency``) cannot be carried by a model,
  whose recovery tables hold the synchronizers' clock insertion. On the models the pins show
  about one insertion more slack than flat (188 to 209 ps at SS in ``pfe``), so the chip must
  hold the reset wires to the bound by its own means.
* In the shift models every other port also has arcs, from the functional and the scan paths
  together at the 10 ns shift period, because ``scan_en`` is not held there.
* Flat timing of a top against the block's netlist and SPEF can give hold a few ps worse than
  the block alone; the ECO round leaves a margin of 15 ps at FF for that (``spec.rst``, Hold
  margin).


Timing models against flat timing
----------------------------------

``make trial-top`` also times one copy at SS and FF in two ways: on the timing model of the
corner with its chip SDC and ideal clocks, as a chip would, and flat on ``pfe.v``, ``pfe.spef``
and the block's own SDC with propagated clocks, as sign-off does. For each port of every budget
group of the limits file it takes the worst setup and hold slack through the port, and it fails
when the two ways differ by more than 12 ps on an input or 3 ps on an output, or when a chip
SDC's clock latency is off the measured insertion. The reset pins belong to no budget group and
are only listed.

In release 1.1.1 the two ways differed by up to 60 ps in ``pfe`` and 99 ps in ``pfe_1000``, for
three reasons. The clock-tree groups of the models held the extreme sinks without derates
(194.6 and 260.7 ps on ``clk`` at SS, against a mean of 236.9 ps), and OpenSTA subtracts them
under ideal clocks. The chip SDCs drove the clock ports through a BUFx4, at whose slew OpenSTA
looked the groups up (202.3 and 268.6 ps), while every other arc took the ideal clock's zero
slew. And the chip SDCs counted the port delays from the mean insertion, where the block's SDC
counts them from the reference register's late or early arrival. ``make views`` now sets the
groups to the mean, drops the drivers of the clock ports and moves the port delays, as described
under Clock insertion.

The latency itself cancels in one copy's port checks, because it moves the port delays and the
model's registers alike, and a chip SDC without it times every port the same. It places the
copy's registers against the chip's own logic and clock tree, so the comparison also holds the
latency of each clock in the chip SDC against the mean register insertion that ``make views``
measured flat on the same netlist and parasitics, within the 0.1 ps to which the SDC writes it,
and ``make check-views`` holds the models' clock-tree groups to the same figure. A chip SDC
without the latency fails there (``make trial-models-bad``).

What remains is largest in ``pfe`` at SS, and sets the bounds:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - source
     - inputs (ps)
     - outputs (ps)
     - side of the models
   * - the clock port's driver, which sign-off has and the models do not. Its delay cancels,
       but the derates split it into 18.9 ps late and 15.1 ps early on ``clk``
     - 3.8
     - 0
     - optimistic
   * - input wires, which a model holds as a pin capacitance. The chip's driver sees a lumped
       load, and the tables take its slew as a ramp at the pin (``fill_data``, 12 fF)
     - 6.8
     - 0
     - optimistic on hold
   * - the reference register against the mean early and late arrival
     - 0.3
     - 0.3
     - either
   * - table interpolation, the scaled output tables and the driver's slew along the tree,
       seen up to 1.6 ps on outputs, with 1 ps more for another layout
     - 1.0
     - 2.6
     - mostly pessimistic on outputs
   * - bound
     - 12
     - 3
     -

The models are therefore optimistic on the inputs, by up to 4 ps on most ports and 11 ps on the
longest input wires at SS (``fill_*`` hold in ``pfe``), and within 2 ps on the outputs, mostly
pessimistic. In ``pfe_1000`` every group agrees within 3.5 ps. These figures come from the
release 1.1.1 layouts with the new views. On the release 1.2 layouts the largest differences are
4.5 ps on an input and 1.3 ps on an output in ``pfe``, and 2.9 and 1.6 ps in ``pfe_1000``. A chip
that meets an input budget on the models by less than 12 ps should confirm it flat.


Clocks
======

``clk`` (1.111 ns in ``pfe``, 1.0 ns in ``pfe_1000``) and ``mesh_clk`` (1.0 ns) are
asynchronous, and there is no path between them in the block, so the chip need not relate them. Every port is timed to one of these two
clocks at its own pin, and no port uses a divided clock. The port budgets assume that the
front end, scheduler and data path use the outside delays given in ``spec.rst`` (Clocks and
timing budget). Between copies, a mesh path from one copy's ``mesh_out`` to the next copy's
``mesh_in`` is held by both copies' constraints: the west copy delivers the data within the
east copy's 350 ps input budget, and the chip times the path with the copies' Liberty views
(see Mesh rows below).

In scan shift mode both clock ports run at 10 ns with ``scan_en`` at 1. Chains 0 to 5 are
clocked by ``clk`` and chains 6 and 7 by ``mesh_clk``, so the chip's test controller pulses
both clocks during shift.


Reset pins
==========

``rst_n`` resets the controller domain and ``mesh_rst_n`` the mesh domain. Both are active low
and may be asserted and released asynchronously, because each enters through a two-flop
synchronizer of its own domain. ``rst_n`` must stay low for at least 4 ``clk`` edges and
``mesh_rst_n`` for at least 2 ``mesh_clk`` edges. The pin-level delays of each reset, and the
first edge at which a request is accepted after release, are in ``spec.rst`` (Resets). The
controller reset must be shared with the front end and the scheduler, and the mesh reset with
the mesh neighbours. A reset of one domain never disturbs the other, so each may be applied
alone.


Power and IR drop
=================

Each copy has four data macros at 5 mW and four tag macros at 1 mW, 24 mW in all, as the
requirements state. Sign-off's power check of release 1.1 gave 55.3 mW on the workload at SS for
``pfe`` and 57.8 mW for ``pfe_1000`` (``runs/release_1_1.rst``), about 88 and 92 mA on each rail;
with the SRAMs' stated powers they are estimates. The chip grid joins the block only at the ends
of its M7 straps on the north and south edges, where the LEF places the ``VDD`` and ``VSS``
pins, so the chip's M7 straps must meet those pins at their positions on both edges.

The block's own budget is 3% of the supply per rail (18.9 mV at SS), measured from its M7 pins.
Sign-off's static drop at those powers was 2.66% on ``VDD`` (16.8 mV) and 2.35% on ``VSS`` for
``pfe``, and 2.86% (18.0 mV) and 2.52% for ``pfe_1000``. The drop of the chip grid up to those
pins comes on top, because drops in series add, so the chip must keep its own share within what
its total budget leaves after the block's 3%. The block's derivation assumes that both edges
are fed at the same potential, so both edges must be joined.


Still open
==========

* The SRAMs' timing, power and IR figures rest on typical views and stated powers, and their
  GDS cells are empty.
* The LEF has no antenna figures, because ASAP7's technology has no antenna rules.
* The reset pins' bound is not carried by the timing models (Points for the chip's flow).
