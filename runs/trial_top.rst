Two-copy trial top
==================

This record describes the trial top of release 1.0. Since release 1.1.1 each copy has its own
``mesh_clk`` port, and the budget check reads the limits and runs in
``flow/trial_top_compare.py`` (``release_1_1_1.rst``, Two copies side by side).

``make trial-top`` builds a small top from the hand-off views alone: two copies of ``pfe``
side by side, the west copy's ``mesh_out[k]`` driving the east copy's ``mesh_in[k]``, every
other signal pin on a port of its own, and the shared ports ``clk`` and ``mesh_clk`` driving
both copies. It reads ``pfe.lef``, ``pfe.v``, ``pfe.spef``, ``pfe.gds``, ``pfe_ss.lib``,
``pfe_ff.lib`` and ``pfe_func.sdc`` from ``$(VIEWS_DIR)`` and never remakes them, so
``make views`` must run first. Everything is written under ``$(FLOW_DIR)/trial_top``.

===========================  ======================================================================
step                         script
===========================  ======================================================================
pins of the mesh             ``checks/trial_pins.py``: each bit's pins meet on one layer at one
                             height, and nothing else stands on the west or east edge
netlist and constraints      ``flow/trial_top_netlist.py``, from the port list of ``pfe.v`` and the
                             clocks, uncertainty, derates and case analysis of ``pfe_func.sdc``
layout                       ``flow/trial_top.tcl``: copies by ``place_macro``, M6 rails and M7
                             extensions, ports, routing on M2 to M7, extraction
GDS                          ``flow/gds.py``, with ``pfe.gds`` for the copies
flat parasitics              ``flow/trial_top_spef.py``
timing                       ``flow/trial_top_timing.tcl`` in ``sta`` (4 threads), models and flat,
                             SS and FF; ``flow/trial_top_compare.tcl`` compares them
layers                       ``checks/layers.py`` on the top's GDS and DEF, as ``check-layers``
===========================  ======================================================================

The die is the two copies with a margin of 8.64 um on every side (a multiple of every layer's
track pitch). Each port faces the pin it serves on the pin's layer. A shared port sits at the
mean of its pins along the edge, so ``clk`` and ``mesh_clk`` each reach both copies through
about 220 um of unbuffered wire. On the north and south edges a VSS rail and a VDD rail run on
M6 (0.544 um), 2 um and 4 um from the copies. Every M7 supply pin of both copies is extended
on M7 to its own rail and joined to it by 14 cuts.


Mesh pins
---------

The views built from commit 8e36349 fail the pin check, so they can't abut:

::

    FAIL bit 159: mesh_in at y 54.204, mesh_out at y 54.108
    FAIL west edge: mesh_clk faces the neighbour at y 54.588
    FAIL west edge: mesh_rst_n faces the neighbour at y 54.060
    trial pins: pfe.lef, 319 of 320 bits face each other on M4, 3 failures

``mesh_clk`` and ``mesh_rst_n`` were planned among the ``mesh_in`` pins on the west edge. The
sweep that keeps the pin pitch moved ``mesh_in[159]`` 96 nm up, away from ``mesh_out[159]``.
Worse, in an abutted row the east copy's west edge touches the west copy's east edge, so its
``mesh_clk`` and ``mesh_rst_n`` pins have no outside and can't be reached at all.

The pin plan (``flow/pins.tcl``) now puts ``mesh_rst_n`` and ``mesh_clk`` on the north edge on
M5, over the west mesh stage and next to chain 6's scan ports, at x = 3.372 and 5.580 um. The
west and east edges then hold only the mesh, and every bit lies at one height on both. The
block was rebuilt from the same synthesized netlist with this plan, and its views pass the
check (320 of 320 bits on M4, no failure).

The rebuilt block, from the flow's ECO summary (SS setup, FF hold, in ps):

=========================  ==============  ==============  ===========  ===========
build                      clk setup       mesh_clk setup  clk hold     mesh_clk hold
=========================  ==============  ==============  ===========  ===========
8e36349                    +75.8           +288.6          +18.0        +17.8
new pin plan               +72.6           +228.9          +17.8        +18.0
=========================  ==============  ==============  ===========  ===========

On the rebuilt block ``signoff run signoff/pfe.toml -j 4 --only
slack,clocks,electrical,sdc,constrained,routing,placement,grid,macros`` passed all nine groups
(SIGNOFF PARTIAL, 28 min): setup +91.6 ps (func, SS), hold +12.0 ps (FF), port skew 20.3 ps,
against +97.6 ps, +13.5 ps and 24.9 ps for the signed block (``runs/second_signoff.rst``).
``make check-floorplan`` then failed in one item only, because ``checks/floorplan.tcl`` still
expected both pins on the west edge
(``FAIL pin: 1361 ports checked: {mesh_clk on the north edge, M5} {mesh_rst_n on the north edge, M5}``).
The check now expects them on the north edge (commit 22734bb).


Routing
-------

==============================================  =============================================
views and placement                             router result
==============================================  =============================================
8e36349, east copy exactly at x = 217.08 um     DRT-0073, 447 of the east copy's pins without
                                                an access point
8e36349, east copy by ``place_macro`` (72 nm    5 violations on M4 at x 217.08 to 217.15,
gap), its ``mesh_clk`` and ``mesh_rst_n`` left  y 54.05 to 54.22 (bit 159 beside
out                                             ``mesh_rst_n``)
8e36349 with the new pin plan, 72 nm gap        0 violations
22734bb (release)                               0 violations, copies abut exactly
==============================================  =============================================

The first two rows were diagnostic runs of ``flow/trial_top.tcl`` with the two unreachable pins
disconnected. The outline of 217.08 um is no multiple of the M5 pitch (48 nm), so a copy at
that x has all its M5 pins half a track off, and ``place_macro`` moves it to 217.152 um, the
next x on every layer's tracks. The floorplan now rounds the width down to 217.008 um, a
multiple of 0.144 um, and the core to whole sites (commits d45fb56 and 22734bb).

The release run (views of the block built from a clean clone of 22734bb, timing models rewritten
with the derate fix of 5b586c5, ``make trial-top`` at four threads) placed the copies at x = 0
and 217.008 um, 0.000 um apart. The top has 2,396 nets, 2,074 signal ports and 18,387 um of
wire (M3 4,667, M4 5,968, M5 7,752 um), and the router ended with 0 violations. The layer check
found no shape on M8, M9, V7, V8 or V9 in the top's GDS or DEF (``layers: ... 0 failures``).


Timing of the mesh between the copies
-------------------------------------

Both methods use 1.0 ns on ``mesh_clk``, 30 ps setup and 8 ps hold uncertainty, propagated
clocks and ``scan_en`` at 0 on both copies. The models carry the block's cell derates, so only
the top's wires get the 5% net derates there; flat timing takes the block's derates whole.
Flat timing reads ``pfe.v`` for each copy with the standard-cell and SRAM Liberty of the corner,
and one SPEF from ``flow/trial_top_spef.py``.

Read with ``read_spef -path`` for each copy and the top's SPEF beside them, every net that
crosses a copy's edge lost its wires (``report_parasitic_annotation``: 2,396 partially
unannotated drivers, and the mesh nets timed with 0.5 fF of pin load and no wire). The timer
keys parasitics by the highest net, and the top's piece reaches only the hierarchical pins.
``flow/trial_top_spef.py`` therefore joins each copy's piece to the top's piece at the
hierarchical pin, and the timing script stops if a driver with a load is left unannotated
(given the top's SPEF alone, it stopped on 84,948 drivers). Two unused full-adder outputs in
each copy have no net in the block's SPEF and are let through.

Figures of the release run, in ps. ``out`` is from the west copy's ``mesh_clk`` pin to its
``mesh_out`` pin, ``wire`` is the top's net, ``in`` is what the east copy's ``mesh_in`` pin
requires against its own ``mesh_clk`` pin (setup or hold time with the uncertainty), and
``change`` is the flat slack minus the models' slack. Flat, ``out`` ends at the west copy's
output buffer and ``wire`` runs to the east copy's input buffer, and the clock is taken from
the first point inside each copy, so ``out`` and ``in`` are split differently from the models
while their sum agrees.

Setup at SS:

=====  =====  =====  =====  ======  =====  =====  =====  ======  ======
mesh   model                        flat
bit    out    wire   in     slack   out    wire   in     slack   change
=====  =====  =====  =====  ======  =====  =====  =====  ======  ======
304    466.1  0.0    -16.1  547.2   455.7  0.5    -8.2   547.9   +0.7
317    464.7  0.0    -16.0  548.5   454.3  0.5    -8.1   549.2   +0.7
270    456.6  0.0    -14.0  554.6   446.3  0.4    -6.1   555.3   +0.7
297    451.1  0.0    -11.7  557.8   441.3  0.4    -3.8   558.0   +0.2
319    453.7  0.0    -15.6  559.1   443.6  0.5    -7.6   559.4   +0.3
=====  =====  =====  =====  ======  =====  =====  =====  ======  ======

Over all 320 paths, flat minus models ranges from +0.1 to +1.0 ps (mean +0.3 ps).

Hold at FF:

=====  =====  =====  =====  ======  =====  =====  =====  ======  ======
mesh   model                        flat
bit    out    wire   in     slack   out    wire   in     slack   change
=====  =====  =====  =====  ======  =====  =====  =====  ======  ======
257    168.9  0.0    95.3   68.8    160.1  0.4    85.8   68.7    -0.1
292    169.7  0.0    95.5   69.3    160.7  0.5    85.9   69.2    -0.1
245    168.2  0.0    93.8   69.5    159.1  0.6    84.3   69.4    -0.1
140    168.7  0.0    94.1   69.7    159.9  0.3    84.6   69.6    -0.1
275    170.7  0.0    94.4   71.4    161.8  0.4    84.9   71.3    -0.1
=====  =====  =====  =====  ======  =====  =====  =====  ======  ======

Over all 320 paths, flat minus models ranges from -0.5 to 0.0 ps (mean -0.1 ps).

Before the derate fix the models read the same top 15.4 to 21.5 ps better at SS setup and 9.0
to 12.3 ps better at FF hold than flat timing. Flat timing run again with every derate at 1.0
showed why: the models' clock-to-output arcs equalled flat timing without derates, and their
setup and hold arcs flat timing with them. ``write_timing_model`` derates the checks only, so
``flow/views_corner.tcl`` now scales each clock-to-output table by its output's derated over
underated arrival (exactly 1.05 late and 0.95 early on every output at every corner).

=========  ========  ========  ========  ========
worst      models,   models,   flat
slack      before    after
=========  ========  ========  ========  ========
SS setup   569.4     547.2     547.9
FF hold    77.7      68.8      68.7
=========  ========  ========  ========  ========

The budgets count from the clock at the block's reference register, 168.5 ps inside the west
copy and 168.9 ps inside the east one at SS (flat); the models' figures use the same latencies.
The outside delay after the west copy's ``mesh_out`` is the wire and the east copy's share less
one uncertainty, and the input delay at the east copy's ``mesh_in`` is the west copy's share and
the wire, each corrected for the skew between the copies' clock pins:

=========  ==========================================  ===================================
method     outside delay after ``mesh_out`` (of 350)   input delay at ``mesh_in`` (of 350)
=========  ==========================================  ===================================
models     139.9 ps (bit 170)                          300.0 ps (bit 304)
flat       149.7 ps (bit 170)                          291.4 ps (bit 304)
=========  ==========================================  ===================================


Run time
--------

``make trial-top`` took about 4 minutes at four threads beside other jobs: 2 s for placement
and routing, about 40 s for the flat SPEF, 66 to 81 s for each flat corner and 2 s for each
model corner. It stays out of CI. The pin
check fails as it must on a bad abstract (``make trial-pins-bad``, input
``tests/cases/trial_pins_bad.lef``), and the comparison on bad reports with a missed input
budget and a negative hold slack (``make trial-timing-bad``, ``tests/cases/trial_timing_bad``).
Each takes under a second and runs in CI.


Not checked
-----------

* DRC, LVS and antennas of the top's GDS. The abstract has no antenna figures, and the rails
  and their cuts were not run through the kit's deck.
* The static drop of the top's rails.
* Timing of any port other than the mesh between the copies, and the shift mode.
* The clock ports drive both copies through bare wire, with 38 ps of slew at the copies'
  ``mesh_clk`` pins and 48 ps at their ``clk`` pins at SS, against a BUFx4 driver in the
  block's constraints. A chip would buffer each copy's clock.
* The models' clock-tree latency groups stay underated; only the clock-to-output tables are
  scaled.
* Sign-off of the block ran on the release layout (``runs/release_signoff.rst``); the partial
  sign-off above ran on 8e36349 with the new pin plan.
