====================
Integrating ``pfe``
====================

The chip places ``pfe`` 12 times, once for each DDR5 channel. Each copy is a 217.08 x 108.54 um
rectangle, long axis east-west, with its request, prefetch and open-row links on the north edge,
toward the channel's front end and scheduler, and its fill and hit links on the south edge,
toward the channel's data path. A 320-bit segment of the on-die mesh enters on its west edge and
leaves on its east edge. All 12 copies use the same views, and no copy depends on another except
through the mesh. The outline is the one frozen with the RTL (``spec.rst``, RTL freeze).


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
     - ``row_*`` and ``pf_*`` over the west logic, ``req_*`` over the tag macros (near
       x = 139 um), ``clk``, ``rst_n`` and ``scan_en`` in the middle, and the scan chain ends
     - 163
     - M5
   * - south
     - ``fill_*`` and ``hit_*``. Each 128-bit half of ``fill_data`` and ``hit_data`` sits
       under its own channel (x = 95.64 to 122.64 um and 156.08 to 183.08 um), the links'
       control west of x = 78.92 um.
     - 554
     - M3 (``fill_*``), M5 (``hit_*``)
   * - west
     - ``mesh_in[319:0]``, ``mesh_clk``, ``mesh_rst_n``
     - 322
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
     - It sees every demand no later than the engine does.
     - A prefetch transferred after a write's acceptance is ordered after that write.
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
     - They send nothing while ``mesh_rst_n`` is asserted, and hold it low for at least two
       ``mesh_clk`` edges.
     - Data sampled during the mesh reset never reaches ``mesh_out``.


Hand-off views
==============

``make views`` writes them into ``build/flow/views`` from the signed database, the final one
after the ECO round, and ``make check-views`` holds them to the DEF and the netlist.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - view
     - contents
   * - ``pfe.gds``
     - the routed block with the kit's cells merged in, on M1 to M7 only, with no shape on M8,
       M9 or their vias. The SRAM cells are empty: the chip merges the SRAMs' own layouts
   * - ``pfe.lef``
     - the abstract with the outline, the signal pins on their edges and layers, ``VDD`` and
       ``VSS`` as power and ground pins on M7 at the ends of the straps on the north and south
       edges, and obstructions on M1 to M7 over the whole block
   * - ``pfe_ss.lib``, ``pfe_tt.lib``, ``pfe_ff.lib``
     - timing models of the functional mode at SS, TT and FF, each written in a session with
       only that corner's libraries, from the routed netlist and its parasitics, and from the
       functional constraints without their driving cells. The SRAMs' one typical view serves
       at every corner, so arcs through them are estimates
   * - ``pfe.v``, ``pfe_pg.v``
     - the routed netlist with the scan chains stitched, without fill and taps, and the same
       with its supply connections
   * - ``pfe.spef``
     - the extracted parasitics. The extraction rules hold one model, so one file serves every
       corner
   * - ``pfe_func.sdc``, ``pfe_shift.sdc``
     - the block's constraints of each mode as OpenSTA writes them back, with every figure
       resolved. The port delays that follow the clock tree refer to a register clock pin
       inside the block, at the tree's SS arrival
   * - stack set-up script
     - the script in ``stack/`` that derives the seven-layer technology from the installed
       kit, which the chip uses too

Points for the chip's flow:

* The timing models include the block's on-chip-variation derates (5% on cells, 10% on the
  SRAMs). A top that derates library cells should leave the ``pfe`` cell out of its derates.
* The obstructions cover the pins' layers over the whole block, so the router reaches a pin only
  from outside the outline, along its track. Place each copy on the tracks (``place_macro``).
  A trial top with eight nets to pins on M3, M4 and M5 on all four edges routed clean that way,
  and off the tracks every pin lost its access points. That trial is the only top routed so far.
* The LEF has no antenna figures, so a net that crosses the block's edge can break the antenna
  rule at the top while ``check_antennas`` passes.
* There is no shift-mode timing model: in the functional model ``scan_en`` is held at 0, so
  ``scan_in`` and ``scan_en`` have no arcs.
* Flat timing of a top against the block's netlist and SPEF gives hold a few ps worse than the
  block alone; the ECO round leaves a hold margin at FF for that (``runs/full_signoff.rst``).


Clocks
======

``clk`` (1.111 ns) and ``mesh_clk`` (1.0 ns) are asynchronous, and there is no path between
them in the block, so the chip need not relate them. Every port is timed to one of these two
clocks at its own pin, and no port uses a divided clock. The port budgets assume that the
front end, scheduler and data path use the outside delays given in ``spec.rst`` (Clocks and
timing budget). Between copies, a mesh path from one copy's ``mesh_out`` to the next copy's
``mesh_in`` uses the two outside budgets of 350 ps, and the chip times it with the copies'
Liberty views.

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
requirements state. Sign-off's power check on the signed block gave 55.3 mW on the workload at
SS (``runs/second_signoff.rst``), about 88 mA on each rail; with the SRAMs' stated powers it is
an estimate. The chip grid joins the block only at the ends of its M7 straps on the north and
south edges, where the LEF places the ``VDD`` and ``VSS`` pins, so the chip's M7 straps must
meet those pins at their positions on both edges.

The block's own budget is 3% of the supply per rail (18.9 mV at SS), measured from its M7 pins.
Sign-off's static drop at that power was 2.67% on ``VDD`` (16.8 mV) and 2.38% on ``VSS``, both
at a tag macro. The drop of the chip grid up to those pins comes on top, because drops in series
add, so the chip must keep its own share within what its total budget leaves after the block's
3%. The block's derivation assumes that both edges are fed at the same potential, so both edges
must be joined.


Still open
==========

* The block is about 26,000 cells at 20 entries, about 56% of the planned 47,000 (DR-9).
* The SRAMs' timing, power and IR figures rest on typical views and stated powers, and their
  GDS cells are empty.
* Only a trial top of eight nets has been routed against the abstract.
