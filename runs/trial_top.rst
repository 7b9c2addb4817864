Two-copy trial top
==================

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
``make check-floorplan`` fails in one item only, because ``checks/floorplan.tcl`` still expects
both pins on the west edge:
``FAIL pin: 1361 ports checked: {mesh_clk on the north edge, M5} {mesh_rst_n on the north edge, M5}``.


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
e455eee                                         0 violations, copies abut exactly
==============================================  =============================================

The first two rows were diagnostic runs of ``flow/trial_top.tcl`` with the two unreachable pins
disconnected. The outline of 217.08 um is no multiple of the M5 pitch (48 nm), so a copy at
that x has all its M5 pins half a track off, and ``place_macro`` moves it to 217.152 um, the
next x on every layer's tracks. Commit e455eee holds the new pin plan, the outline rounded down
to 217.008 um (a multiple of 0.144 um), the abstract that opens the pin layers around every
signal pin and the ECO round on sign-off's parasitics. Its block was built from a clean folder
(synthesis to views, 7 min), and there ``place_macro`` keeps the east copy at the block's width.

In that run the top has 2,396 nets, 2,074 signal ports and 18,387 um of wire (M3 4,667, M4
5,968, M5 7,752 um) with 6 vias. The layer check found no shape on M8, M9, V7, V8 or V9 in the
top's GDS or DEF (``layers: ... 0 failures``).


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

Figures from e455eee, in ps. ``out`` is from the west copy's ``mesh_clk`` pin to its
``mesh_out`` pin, ``wire`` is the top's net, ``in`` is what the east copy's ``mesh_in`` pin
requires against its own ``mesh_clk`` pin (setup or hold time with the uncertainty), and
``change`` is the flat slack minus the models' slack. Flat, ``out`` ends at the west copy's
output buffer and ``wire`` runs to the east copy's input buffer.

Setup at SS:

=====  =====  =====  =====  ======  =====  =====  =====  ======  ======
mesh   model                        flat
bit    out    wire   in     slack   out    wire   in     slack   change
=====  =====  =====  =====  ======  =====  =====  =====  ======  ======
234    444.3  0.0    -35.8  590.8   465.7  0.6    -36.0  568.9   -21.9
217    419.4  0.0    -14.3  594.2   439.6  0.6    -14.5  573.5   -20.7
215    406.6  0.0    -6.6   599.3   426.1  0.7    -6.9   579.3   -20.0
301    420.5  0.0    -21.4  600.2   440.8  0.5    -21.4  579.3   -20.9
280    401.8  0.0    -3.1   600.6   421.1  0.6    -3.1   580.6   -20.0
=====  =====  =====  =====  ======  =====  =====  =====  ======  ======

Over all 320 paths, flat minus models ranges from -21.9 to -15.5 ps (mean -17.8 ps).

Hold at FF:

=====  =====  =====  =====  ======  =====  =====  =====  ======  ======
mesh   model                        flat
bit    out    wire   in     slack   out    wire   in     slack   change
=====  =====  =====  =====  ======  =====  =====  =====  ======  ======
221    182.5  0.0    109.5  70.3    172.9  0.5    109.4  61.3    -9.0
54     183.1  0.0    109.5  70.9    173.5  0.4    109.4  61.8    -9.1
5      182.3  0.0    108.7  70.9    172.7  0.5    108.7  61.8    -9.1
12     183.7  0.0    110.0  71.0    174.0  0.5    109.9  61.9    -9.1
66     183.5  0.0    109.8  71.0    173.8  0.4    109.6  61.9    -9.1
=====  =====  =====  =====  ======  =====  =====  =====  ======  ======

Over all 320 paths, flat minus models ranges from -12.2 to -9.0 ps (mean -10.1 ps).

The difference lies in ``out``. Flat timing run again with every derate at 1.0 shows why: the
models' clock-to-output arcs equal flat timing without derates, and their setup and hold arcs
equal flat timing with them.

=====  ======  ==============  ===============  =============  ===============
bit    corner  models ``out``  flat, no derate  models ``in``  flat, derated
=====  ======  ==============  ===============  =============  ===============
234    SS      444.3           443.5            -35.8          -36.0
221    FF      182.5           182.0            109.5          109.4
=====  ======  ==============  ===============  =============  ===============

So a top timed on the models misses the 5% derate of the launching copy's clock tree and
output path, about 20 ps at SS and 10 ps at FF on these paths, although the integration notes
state that the models include the block's derates.

The budgets count from the clock at the block's reference register, 194.9 ps inside the west
copy and 195.8 ps inside the east one at SS (flat); the models' figures use the same latencies.
The outside delay after the west copy's ``mesh_out`` is the wire and the east copy's share less
one uncertainty, and the input delay at the east copy's ``mesh_in`` is the west copy's share and
the wire, each corrected for the skew between the copies' clock pins:

=========  ==========================================  ===================================
method     outside delay after ``mesh_out`` (of 350)   input delay at ``mesh_in`` (of 350)
=========  ==========================================  ===================================
models     162.5 ps (bit 280)                          249.2 ps (bit 234)
flat       163.2 ps (bit 280)                          271.3 ps (bit 234)
=========  ==========================================  ===================================

With the new pin plan on 8e36349 (72 nm gap) the figures were close: worst setup +529.1 ps on
the models and +506.9 ps flat, worst hold +83.8 and +74.6 ps, budgets 192.8 and 299.3 ps at
most.


Run time
--------

``make trial-top`` took 3 min 25 s on the views of e455eee at four threads (5 min 17 s in an
earlier run beside other jobs): 2 s for placement and routing, about 40 s for the flat SPEF,
66 to 68 s for each flat corner and 2 s for each model corner. It stays out of CI. The pin
check fails as it must on a bad abstract (``make trial-pins-bad``, input
``tests/cases/trial_pins_bad.lef``), and the comparison on bad reports with a missed input
budget and a negative hold slack (``make trial-timing-bad``, ``tests/cases/trial_timing_bad``).
Each takes under a second and could join CI.


Not checked
-----------

* DRC, LVS and antennas of the top's GDS. The abstract has no antenna figures, and the rails
  and their cuts were not run through the kit's deck.
* The static drop of the top's rails.
* Timing of any port other than the mesh between the copies, and the shift mode.
* The clock ports drive both copies through bare wire, with 38 ps of slew at the copies'
  ``mesh_clk`` pins and 48 ps at their ``clk`` pins at SS, against a BUFx4 driver in the
  block's constraints. A chip would buffer each copy's clock.
* Why the timing models' clock-to-output arcs come without the derates; only their effect was
  measured.
* Sign-off on the block of e455eee; the partial sign-off above ran on 8e36349 with the new pin
  plan.
* ``checks/floorplan.tcl`` still expects ``mesh_clk`` and ``mesh_rst_n`` on the west edge.
