Release 1.1: two grades on one RTL
==================================

Release 1.1 signs off ``pfe`` at 900 MHz and the new grade ``pfe_1000`` at 1.0 GHz, both from
the RTL that the timing fixes of DR-17 to DR-19 produced (``grade_1000.rst``). The testbench is
the locked one of release 1.0.1 and did not change.

Recorded runs
-------------

On commit 2df6c2c, with the layouts of both grades built in the working tree (``make eco`` and
``make GRADE=pfe_1000 eco``, four threads), ``signoff run signoff/pfe.toml -j 7 --record`` and
``signoff run signoff/pfe_1000.toml -j 7 --record`` ran side by side and both ended SIGNOFF PASS
(30 checks, record not applicable). They renewed the ``pfe`` rows of ``runs/signoff.csv`` and
wrote the ``pfe_1000`` rows, which the release commit 1ff29e8 holds. Each took 38 minutes, and
both together used at most 31 GB.

An earlier pair of record runs, on commit 9cd438f, stopped at the outline goal (24,025 um2 for at
most 23,562 in ``pfe_1000``), because the floorplan then sized the die from the synthesized area,
which the new RTL had grown. The floorplan now takes the frozen outline (commit a659dd8), and the
record above is of that layout.

Release runs
------------

``make signoff`` and ``make signoff GRADE=pfe_1000`` ran side by side on one clean clone of the
release commit 1ff29e8, beside the lock folder, with an empty build folder and
``SIGNOFF_JOBS=7``. Each rebuilt its layout at four threads, ran ``signoff run
signoff/GRADE.toml -j 7 --release`` and then the project's own checks on the signed layout, and
took 52 minutes. Both DEFs are byte for byte those of the recorded runs, and both runs ended
SIGNOFF PASS with every figure within the record's 2%. The ``pfe_1000`` run printed (the
``pfe`` run printed the same lines but the verdict's name):

::

    PASS  lock         3 of 3 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  equiv        6 of 6 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  frozen       7 of 7 items passed
    PASS  lvs          7 of 7 items passed
    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  crossings    3 of 3 items passed
    PASS  bench        16 of 16 items passed
    PASS  macros       11 of 11 items passed
    PASS  power        4 of 4 items passed
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          23 of 23 items passed
    PASS  rtl          6 of 6 items passed
    PASS  goals        5 of 5 items passed
    PASS  faults       4 of 4 items passed
    PASS  record       25 of 25 items passed
    SIGNOFF PASS pfe_1000: 31 passed; not applicable: antenna, rebuilt, levels

    XCHECK PASS: control outputs known from controller edge 7 and mesh edge 10 to the end
    floorplan check: all passed
    layers: build/pfe_1000/flow/pfe_eco.gds and build/pfe_1000/flow/pfe_eco.def, 0 failures
    views: 0 failures
    SCAN SHIFT PASS: 8 chains, 2896 shifts
    slvt share: 325 of 41966 instances are SLVT (0.77%), limit 25%, 0 tap, filler and decap cells left out

    SIGNOFF PASS pfe: 31 passed; not applicable: antenna, rebuilt, levels
    slvt share: 2335 of 42079 instances are SLVT (5.55%), limit 25%, 0 tap, filler and decap cells left out

The floorplan check read 51.0% utilization at the floorplan in both grades, within 3 points of
the planned 50%.

Two copies side by side
-----------------------

``make trial-top`` and ``make GRADE=pfe_1000 trial-top`` then built two abutted copies of each
grade from its views alone on the same clone and timed the 320 mesh paths between them on the
timing models and flat, at SS for setup and FF for hold:

===================================  ====================  ====================
figure                               ``pfe``               ``pfe_1000``
===================================  ====================  ====================
setup at SS, models and flat         +565.5, +566.1 ps     +458.4, +459.0 ps
hold at FF, models and flat          +64.2, +64.1 ps       +69.6, +69.5 ps
flat minus models, per path          -0.3 to +0.9 ps       -0.5 to +1.6 ps
west copy's ``mesh_out`` budget      167.2 of 350 ps, met  174.8 of 350 ps, met
east copy's ``mesh_in`` budget       275.2 of 350 ps, met  369.2 of 350 ps, missed
===================================  ====================  ====================

The ``pfe_1000`` top fails its budget check: bit 276 reaches the east copy's ``mesh_in`` 369.2
ps after the reference clock on the models (368.4 ps flat), 19.2 ps later than the 350 ps that
the east copy's input budget allows, though the path itself keeps +458.4 ps. The cause is in
the block's constraints. ``mesh_out`` is held only to its own output budget, an outside delay of
350 ps, which leaves the path from ``east_stage`` to the pin 620 ps at SS. In the ``pfe_1000``
layout the router left that path on x1 inverters (``east_stage[276]`` to ``mesh_out[276]``
arrives 365 ps after the register's clock edge, with slews of 111 and 127 ps), where the 900 MHz
layout happened to leave 275 ps. A neighbour's input budget of 350 ps needs the path from the
register to the pin within 350 ps of the clock, which is an output delay of 650 ps on
``mesh_out``. That constraint is not in release 1.1, because it changes both layouts after their
sign-off. It stands first among the open items.

A trial outside the release took the functional SDC's ``mesh_out`` line to ``set_output_delay
{*}$at_mesh -max [expr {$mesh_period - 350}]`` and rebuilt ``pfe_1000`` with its views and trial
top on commit 1ff29e8 (not signed off). The east copy's ``mesh_in`` then saw 250.7 ps on the
models and 246.7 ps flat, within 350, with setup +572.6 ps and hold +66.0 ps between the copies,
and the ECO round left no miss.

Release 1.0 from its tag
------------------------

A clean clone of ``v1.0`` (79743ec) built its signed layout with ``make eco`` in 7 minutes with
the tools of this release. The ECO round left no miss, and the flow read setup +75.5 ps and FF
hold +15.0 ps, the release's figures. Its sign-off was not run again.


Figures
-------

=====================================  ==============  ==============  ===============
figure (sign-off)                      release 1.0.1   1.1, ``pfe``    1.1, ``pfe_1000``
=====================================  ==============  ==============  ===============
period of ``clk``                      1.111 ns        1.111 ns        1.0 ns
setup, ``func`` at SS                  +75.8 ps        +161.2 ps       +70.7 ps
setup, ``shift`` at SS                 +953 ps         +970.5 ps       +913.6 ps
hold at FF, both modes                 +15.0 ps        +15.0 ps        +15.0 ps
hold at SS                             +26.3 ps        +25.1 ps        +34.3 ps
port skew                              24.7 ps         16.1 ps         36.1 ps
clock insertion of ``clk`` at SS       --              228.1 ps        238.8 ps
synthesized cells                      26,178          28,248          28,113
placed cells                           39,753          42,071          41,958
hold ECO cells                         217             277             260
standard-cell area                     6,163 um2       6,409 um2       6,422 um2
die                                    23,554 um2      23,554 um2      23,554 um2
routed utilization                     55%             56.3%           56.4%
wire length                            343,749 um      358,188 um      364,392 um
power on the workload at SS            54.8 mW         55.3 mW         57.8 mW
static drop, worst rail                2.66%           2.66%           2.86%
mutants, control                       30/30, 20/20    30/30, 20/20    30/30, 20/20
coverage, lines and branches           100%, 100%      99.7%, 99.3%    99.7%, 99.3%
=====================================  ==============  ==============  ===============

The 900 MHz grade gained 85 ps of setup from the same changes. The power of ``pfe_1000`` on the
workload is 2.5 mW above ``pfe``'s, and its static drop 0.2 points, because the SRAMs, at their
stated powers, take most of both and do not follow the clock.

Correction, from release 1.1.1: only the SRAMs' stated 24 mW stay fixed. Their Liberty power on
the workload follows the clock and grew from 20.5 to 22.6 mW, which is 2.2 of the 2.5 mW
(``release_1_1_1.rst``, Static drop and power).

Not covered, and not run
------------------------

Coverage lost two items, both in new logic that the locked testbench does not reach
(``coverage/uncovered.txt``): the stream table's offer move while ``scan_en`` is high
(``pfe_stream_table.sv``, the ``if (scan_en)`` branch), and a staged fill whose tracker entry is
on offer in the same cycle (``pfe_tracker.sv``, the first arm of the load select of a copy's
line), which needs a fill for an entry that is not in flight. Both are listed for the next bench
release. Every mutant of the default draw was caught in both grades, none of them in those two
items. The draws with ``--seed 7``, ``8`` and ``9`` of release 1.0.1 were not repeated on this
RTL, so the four seed-9 survivors argued in ``release_1_0_1.rst`` (8, 24, 25, 101) stay listed
as they were. ``make model`` was not run, because no rule of the pipeline changed.
