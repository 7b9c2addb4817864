Cost of the hold ECO round
==========================

The hold ECO round of the signed flow added 1,679 buffers to the routed block (4% of its
instances) and lifted sign-off's hold at FF from +6.4 to +13.5 ps. Read against the 146 endpoints
under the margin, that is about eleven buffers for each. The round padded 1,686 endpoints
instead, nearly all with one buffer each. This record traces where the buffers went and why, and the flow change that meets a
higher sign-off hold with 290 buffers.

Runs
----

All layouts were built at four threads, and sign-off ran with ``-j 8``, each run into a folder
of its own.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - run
     - what
   * - base
     - the signed layout (RTL of 84a076e, flow of 554389d), built from commit 8e36349 in another build folder and copied; ``make eco`` found nothing to redo. Its ECO log and figures equal those of ``runs/second_signoff.rst`` (1,679 cells, +75.8 ps setup and +18.0 / +17.8 ps hold at FF in the flow's own report)
   * - so_before
     - ``signoff run signoff/pfe.toml -j 8 --only slack,power --out build/so_before`` on the base layout: setup +97.6 ps, hold +13.5 ps at FF, power 55.28 mW
   * - database
     - ``pfe_final.odb`` against ``pfe_eco.odb`` of the base layout, timed by the flow's timer with the round's own SPEF files and with OpenROAD's extraction of each DEF, which equals sign-off's SPEF; each new cell traced through its nets to the endpoints that it serves
   * - change
     - ``make eco`` with the change (commits 034cb04 and c959668), which reruns the ECO round only (2 min 44 s); run twice, the second time with the final comments, and the DEF and GDS came out byte for byte the same
   * - so_v1
     - ``signoff run signoff/pfe.toml -j 8 --only slack,power,electrical,frozen,routing,clocks --out build/so_v1`` on the changed layout: all six pass
   * - so_v1b
     - ``signoff run signoff/pfe.toml -j 8 --only size,equiv,rtl,structure,crossings,placement,macros,grid,antenna,ir,drc,lvs,corners,parasitics,sdc,constrained,exceptions --out build/so_v1b`` on the changed layout: 16 pass, antenna not applicable (the kit has no antenna rules)
   * - views
     - ``make views check-views`` on the changed layout: 0 failures
   * - so_v2
     - the threshold change alone, on the flow's own parasitics (``make eco`` in a second clone with a copy of the base layout), then ``signoff run signoff/pfe.toml -j 8 --only slack --out build/so_v2``; see the ideas below

Where the 1,679 buffers went
----------------------------

The counts below are at FF in ``func`` on the flow's own parasitics of the final layout, which
is what the round read; ``shift`` gives the same endpoints and slacks at FF. Every new cell is a
``BUFx2_ASAP7_75t_R`` with one load. 1,674 of them sit right at a register's D or SI pin, each in
front of its own endpoint, and no endpoint has two in series except two fill link registers.
The other 5 sit on shared fill link nets, ahead of a port buffer or a repair buffer on the way to
the four staging registers of one bit.

====================  ===========  ===========  ================  =======  ============  ===========  =====================
group                 under 15 ps  under 18 ps  endpoints padded  buffers  worst before  worst after  gain of one buffer
====================  ===========  ===========  ================  =======  ============  ===========  =====================
scan paths (Q to SI)  83           1,425        1,458             1,458    11.1          26.2         14.9 (10.9 to 22.4)
mesh inputs           55           184          188               188      8.8           22.8         12.7
other input ports     1            17           18                18       13.6          25.6         11.7
fill link inputs      7            17           17                10       7.1           20.9         21.4 (5 at registers)
register to register  0            5            5                 5        15.7          28.0         12.3
**total**             146          1,648        1,686             1,679    7.1           17.8
====================  ===========  ===========  ================  =======  ============  ===========  =====================

The 38 endpoints padded above 18 ps read 18.00 to 18.07 ps here. The worst slack after the round
is 17.8 ps on the flow's parasitics and 13.5 ps at sign-off.

Causes, in order of weight:

* **The repair aimed at 18 ps, not 15.** ``eco_hold.tcl`` gave repair a hold margin of
  ``ECO_HOLD_MARGIN + ECO_HOLD_GUARD`` = 18 ps, so every endpoint under 18 ps was an endpoint to
  repair. Under 15 ps there were 146, between 15 and 18 ps another 1,502. That band is the global
  route's own repair, which pads to ``ROUTE_HOLD_MARGIN`` = 15 ps. On each stage's own wire
  estimates, 2,995 endpoints lay under 15 ps after the clock tree, and after the global route's
  repair 80 did and 1,559 lay between 15 and 18 ps. Detailed routing moved 146 back under 15.
* **One whole buffer for a few picoseconds.** The smallest cell that repair may use is
  ``BUFx2``, because the platform's dont-use list bars every ``xp`` cell and with them the
  ``HB`` delay cells. A buffer adds 11 to 15 ps at FF on average, where the band needed 0.1 to 3 ps, so the
  padded endpoints end at 26 to 33 ps.
* **No sharing was possible on most endpoints.** A scan path is one flop's QN wired to the next
  flop's SI, and each mesh bit enters one stage register, so every endpoint needs its own cell.
  Only a fill link bit feeds four staging registers, and there repair put 5 buffers on shared
  nets for 12 endpoints.
* No slew repair followed: the round found no slew, capacitance or fanout miss before or after.

Why each group sits near the margin at FF:

* **Scan paths.** The data path is a clock-to-output (32 ps at FF) and a short wire. The capture
  flop often sits behind a clock gate that the launch flop does not pass, so it is clocked later:
  in the worst case ``queue_payload[2][13]`` is clocked at 128.6 ps and ``g_counter[2].count_q[31]``,
  behind its count gate, at 147.9 ps; the 10.1 ps of reconvergence credit leaves 9 ps of skew
  against the path.
* **Input ports.** The input delay is 0 from a reference register clock pin inside the tree,
  which is read early (0.95), while the capture clock is read late (1.05), and an input path gets
  no reconvergence credit. On a mesh input the reference pin is clocked at 101.3 ps and the
  capture register at 113.3 ps. Of these 12 ps, 11 come from the derates on about 107 ps of
  clock insertion, and with 8 ps of uncertainty and 5 ps of hold time the path must take 25 ps.
* **Fill link inputs** pay that too, and their staging registers sit behind the beat clock gates,
  clocked 18 ps after the reference pin at FF (143.0 against 124.9 ps in the worst case).

The change
----------

Two changes in the ECO round, both at the cause:

1. **The round reads sign-off's parasitics.** The flow's own extraction gave the nets 70.4 pF
   against sign-off's 61.5 pF on the same DEF and rules (median 1.20 times per net), so it read
   hold 4.0 ps better than sign-off at the worst endpoint and up to 9 ps better at others. Under
   the ECO round ``flow/extract.tcl`` now runs OpenROAD's extraction on the DEF with the cut
   resistances of the stack's wire estimates; its SPEF equals sign-off's except for the date
   line. It runs for the round's input and after its routing. ``make views`` copies that SPEF
   instead of extracting again, so the hand-off parasitics are sign-off's too.
2. **Repair pads only the endpoints under the margin**, and aims those ``ECO_HOLD_GUARD`` (3 ps)
   past it, instead of treating 18 ps as the margin. The repair options that say so are the
   place-and-route tool's own, so they stand in ``tools/tools.mk`` (``HOLD_REPAIR_OPTIONS``);
   the option that the flow already used (pad nothing that meets the margin) moved there too.

The margin (15 ps), the guard (3 ps), the constraints and the cells stay as they were.

===========================================  ====================  ===============  =================
figure                                       signed (before)       changed (after)  run
===========================================  ====================  ===============  =================
endpoints that the round repairs, each mode  146 (aimed at 18 ps)  289              ECO logs
ECO buffers                                  1,679                 290              ECO logs
cells, taps and fill aside                   41,350                39,961           ECO logs
hold at FF, ``func`` / ``shift``             +13.5 / +13.5         +15.0 / +15.0    so_before / so_v1
hold at SS, ``func`` / ``shift``             +37.3 / +37.3         +33.2 / +33.2    so_before / so_v1
hold at TT, ``func``                         +24.6                 +22.4            so_before / so_v1
setup at SS, ``func``                        +97.6                 +97.8            so_before / so_v1
setup at SS, ``shift``                       +866.6                +866.6           so_before / so_v1
power on the workload at SS                  55.28 mW              55.19 mW         so_before / so_v1
leakage                                      1.407 mW              1.406 mW         so_before / so_v1
signal wire                                  381,420 um            379,590 um       record / so_v1
flow's hold at FF, ``clk`` / ``mesh_clk``    +18.0 / +17.8         +15.0 / +15.0    ECO summaries
flow's setup at SS                           +75.8                 +97.1            ECO summaries
standard-cell area                           6,281.3 um2           6,180.1 um2      record / so_v1b
static IR drop, VDD / VSS                    2.67% / 2.38%         2.67% / 2.38%    record / so_v1b
ECO round, both steps                        88 s                  162 s            ECO logs
===========================================  ====================  ===============  =================

With the change the flow's figures are sign-off's: the round reads +15.0 ps at FF and sign-off
+15.0 ps, against 17.8 and 13.5 ps before. The round counted 289 endpoints under 15 ps; at FF in
``func`` we count 286 on sign-off's parasitics, 212 scan paths, 52 mesh inputs, 15 fill link
inputs and 7 other inputs. They took 224, 52, 7 and 7 buffers; 6 of the 7 fill buffers sit on
shared nets. The worst endpoints at FF now are those between 15.0 and 15.1 ps that needed nothing,
such as ``u_issue.g_bank[51].row_q[5]`` to ``row_q[9]/SI``. Hold at SS falls from 37.3 to 33.2 ps
and at TT from 24.6 to 22.4 ps, because fewer endpoints carry a buffer that they did not need.
``frozen`` (7 of 7), ``routing`` (6 of 6), ``electrical`` (13 of 13) and ``clocks`` (16 of 16,
port skew 24.9 ps of 55.6) pass on the changed layout, and so do ``equiv``, ``rtl``, ``lvs``,
``drc`` and the other layout and constraint checks of so_v1b. The two extractions by OpenROAD make
the round 74 s longer.

Ideas judged and not kept
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - idea
     - result
   * - repair only the misses, on the flow's own parasitics
     - built and judged (so_v2): 146 buffers, and the flow reads +15.0 ps at FF, but sign-off reads +12.6 ps at FF in both modes (setup +97.8 ps), below the +13.5 ps of the signed layout. The endpoint, ``u_tracker.g_entry[28].la_q[0]/SI``, is the one that the database foretold: the flow read it at 16.1 ps and left it alone, sign-off's parasitics give 12.6 ps. Of the endpoints that the flow read at 15 ps or more, 152 lay under 15 ps on sign-off's parasitics
   * - sign-off's parasitics with the 18 ps aim
     - 2,015 endpoints lie under 18 ps on sign-off's parasitics, so more buffers than the signed layout has; judged on the database, not built
   * - ``HB`` delay cells, freed from the dont-use list for hold repair
     - the change already needs one cell per endpoint (290 buffers for 286 endpoints at FF), so a delay cell cannot lower the count; it might save area and power; not tried
   * - buffers at the driver or on shared fanout
     - all endpoints but the fill link registers have their own net; nothing to share
   * - more hold repair at the global route
     - its 15 ps margin is what put 1,502 endpoints into the 15 to 18 ps band; a higher one pads that band before routing instead; not tried
   * - earlier clocks at the port registers
     - would lift the 74 input endpoints, whose shortfall comes from the clock insertion (11 ps on a mesh input) and the beat gates (18 ps on a fill input), at the cost of port setup; the ``clocks`` check holds port registers within 30 ps of the mean; not tried

What was not checked
--------------------

The function checks (``bench``, ``coverage``, ``mutants``, ``gatesim`` on the new final netlist),
``goals``, ``faults`` and ``record`` did not run on the changed layout, nor did ``make signoff``
from a clean clone or the project's own checks other than ``check-views``. The flat timing of a
top was not run. ``record`` will fail on the new figures until ``runs/signoff.csv`` is written
again (hold 15.0 ps against 13.5 ps is 11% off). The flow's other stages still report on their own
extraction, so their setup figures stay 12 to 22 ps below sign-off's.
