Release 1.2.2: the offered write as a metal-only change on release 1.2.1
=========================================================================

Release 1.2.2 mends the waiting-write drop in both grades in metal alone, on the status
layouts of release 1.2.1 that ``make status-eco`` rebuilds byte for byte. The design of the
change is in ``doc/spec.rst`` (Metal-only change: offered write), the patches and spare lists in
``eco/offered/``.

The failure
-----------

The integration notes let the scheduler see a demand from the first edge at which the front end
offers it. A read R of line L accepted at edge n, then a write W of L offered from n+1 and held
off by ``req_ready`` until n+4, and a prefetch of L transferred at n+1 that the scheduler serves
after W: the fill of L carries W's data and was written at n+4, because the drop matched W only
from its acceptance. R then hit that line and returned W's data. The fix lets the drop match a
write offered at the edge that starts the fill's tag-write cycle, accepted or not, from the port
register, which loads ``req_data`` at every edge, and one register of ``req_valid``.

Release runs
------------

``make signoff SIGNOFF_JOBS=7`` and ``make signoff GRADE=pfe_1000 SIGNOFF_JOBS=7``, side by side
on a clean clone of the release commit 42f3a6d beside the lock, with ``build/`` empty (sign-off
1.6d). Each rebuilt release 1.2, signed it off with the release's own checks, made the STATUS
change and signed it off with its checks, then made the offered-write change and signed it off
with its checks. Both ended with exit code 0, in 2 h 6 min (``pfe``) and 2 h 11 min
(``pfe_1000``).

.. code-block:: text

   SIGNOFF PASS pfe: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS pfe_status: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS pfe_offered: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS pfe_1000: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS pfe_1000_status: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS pfe_1000_offered: 31 passed; not applicable: antenna, rebuilt, levels

All six ran with ``--release``. In the offered-write configurations: ``frozen`` 15 of 15 items,
with the note "layer/M1: frozen.except allows 19 changes" (17 in ``pfe_1000``); goals 10 of 10
(cells added, removed, resized and moved 0, nets rerouted 19 and 17 of at most 20); faults 6 of
6; bench 16 of 16, gatesim 24 of 24, mutants and control mutants 100%, record 25 of 25. The own
checks of the change passed in both grades: the spare check (23 spare cells in 7 clusters in
``pfe``, 21 in 9 in ``pfe_1000``, both changes counted) and its bad copy, the masks (8 layers
unchanged), the parasitics (every loaded driver annotated), both equivalence steps, the layer
check, the four-state reset check, scan shift, the SLVT share and the views.

The status and offered-write DEFs of the release runs equal those of the working build, from
which ``make offered-timing`` and the record runs came, byte for byte, and so does
``pfe_eco.def`` of ``pfe``.

Record runs
-----------

``signoff run signoff/pfe_offered.toml --record`` and the same for ``pfe_1000_offered``, side by
side with ``-j 6`` on the layouts of commit e66de71 and the testbench patch of commit 981b4ab
(sign-off 1.6d), wrote the rows of both configurations in ``runs/signoff.csv`` (commit
e86f239). Both ended ``SIGNOFF PASS ...: 30 passed; not applicable: antenna, rebuilt, levels,
record``, with ``faults`` 6 of 6 (the five faults of the status configurations and
``offered_write_ignored``), ``gatesim`` 24 of 24 and ``frozen`` 15 of 15.

The testbench case
------------------

``eco/offered/tb.patch`` brings the reference model in line: a demand write is the scheduler's
from the first edge of its offer, and a fill whose every possible tag-write cycle starts at an
edge where a write of its line is offered is certainly dropped. The new test ``offered_write``
(in the fill group of both offered designs) drives the failing sequence edge by edge and checks
that R misses, that no read returns W's data, and that ``FILLS`` is 2 and ``FILL_DROPS`` 1. It
runs it with zero, one and two reads ahead of R, with the fill of L at n+2 and n+3, and with the
earlier fills one edge later behind two reads (9 trials). Two more trials must keep the fill
(a read of L in W's place, and W's packet on the link with ``req_valid`` at 0); they catch a drop
term that takes a read or a port register that was not offered, which passed the whole bench
before they were added.

Left out: the fill of L one edge earlier, whose beat 0 then falls on its own transfer edge, where
the line is ignored (``interface.rst``, Fill link); and the earlier fills one edge earlier, or
later with fewer than two reads ahead, which let W in at its first offer or make R wait, so the
case no longer arises.

Before the fix, on copies with the STATUS patches and the testbench patch but without
``eco/offered/rtl.patch``, the test failed in both grades with 10 errors, in the two trials in
which the fill of L is written while W is held off (one read ahead with the fill at n+2, and two
reads ahead):

.. code-block:: text

   [edge 274] read of line 083842f18 accepted at 267 hits where the test requires a miss
   [edge 276] beat 0 data wrong for read of line 083842f18 accepted at 267 (version 0)
   [edge 312] configuration read of 13 accepted at 307 returns 3, the test expects 2
   [edge 1211] read of line 08385b118 accepted at 1204 hits where the test requires a miss
   BENCH FAIL (10 errors)

In the other trials W is accepted before the fill's tag write, and the old drop already takes the
fill. With the fix the test passes in both grades, and ``make offered-entries`` shows the same
pass and the same 10 errors with ``STREAM_ENTRIES`` at 12, the smallest allowed value (both
grades build 20). Sign-off's bench, mutants (30 of 30, control 20 of 20) and coverage (100% of
lines and branches) pass in both offered configurations. The draw of mutants has none in the new
logic; three placed by hand (``offered_q`` stuck at 0 or 1, the kind compare left out) are all
caught by ``offered_write``. The planted fault ``offered_write_ignored`` takes the fix out of
``eco/offered/rtl.patch`` and fails the bench.

Models
------

Both models now let the front end hold an offered demand and the scheduler take a write at any
edge from its offer to its acceptance (``model/README.rst``, rule 1). ``make model`` on commit
3d32c70 (the models of the release) passed every run and stopped all 21 broken variants, in
16 min 36 s: ``pfe_msg`` 2,517,280 states, ``pfe_pipe`` 1,759,393, ``queues`` 902,472,
``staging`` 785,818, ``stray`` 1,640,825 and the new ``offered`` run 2,138,059. With the old
drop, ``pfe_msg`` stops at 11,133 states and ``offered`` at 530,875, on a read that returns the
data of a write accepted after it. Only the ``offered`` run, two lines and two entries with nine
demands, holds a write off while a fill with its data can be written. Copies with the RTL's stale
mark (at the edge after acceptance) passed by hand in four runs, so the mark keeps its start.

The layout change
-----------------

The change list of each grade maps onto the status database by the steps of the STATUS change.
On the way to the release:

- The first splice stopped with "5 new paths meet no drawn point": the router had landed a
  branch of the spare flop's output on a patch (RECT) of the old wiring, which is no point of the
  net's tree. The splice now draws a short wire from the patch's own point.
- ``make offered-masks`` then failed on M5 (2 polygons, 0.000768 um2 in ``pfe``): the cut of the
  released net ``_09921_`` had dropped two M5 patches and an M2 patch beside kept vias and wires,
  since it joined conductors at their axes. It now grows each conductor by a width. Both status
  layouts rebuild byte for byte with both mends, and M1, V0, M5 to M7 and V4 to V6 are unchanged
  in both grades.
- ``pfe_1000``'s router found no pin access on ``spare_139_nand2_0`` and ``spare_139_nand2_1``
  (DRT-0073), between the held wiring near the port register; the NAND2 of cluster 138 serves.
- With ``req_valid`` tapped straight into the spare flop, sign-off's ``slack`` failed hold at
  every corner: -26.5 ps (``pfe``) and -9.4 ps (``pfe_1000``) at FF, against ``port_valid``'s
  three hold buffers. The tap now runs through a buffer and an inverter pair from each of two
  clusters (``pfe``) or one (``pfe_1000``), which gives +15.5 ps and +14.9 ps at FF.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - sign-off figure
     - ``pfe``
     - ``pfe_status``
     - ``pfe_offered``
     - ``pfe_1000``
     - ``pfe_1000_status``
     - ``pfe_1000_offered``
   * - setup, func, SS (ps)
     - +121.7
     - +121.7
     - +120.1
     - +62.5
     - +61.3
     - +60.9
   * - hold, func, FF (ps)
     - +14.6
     - +14.3
     - +14.6
     - +15.0
     - +15.0
     - +14.9
   * - setup, shift, SS (ps)
     - +940.3
     - +940.3
     - +940.3
     - +919.1
     - +919.1
     - +919.1
   * - port skew (ps)
     - 12.3
     - 12.3
     - 12.3
     - 18.1
     - 18.1
     - 18.1
   * - power, workload, SS (mW)
     - 56.18
     - 56.09
     - 56.09
     - 59.09
     - 59.00
     - 59.01
   * - static IR drop
     - 2.69%
     - 2.69%
     - 2.69%
     - 2.86%
     - 2.86%
     - 2.86%
   * - synthesized cells (the RTL's netlist)
     - 28,224
     - 28,300
     - 28,288
     - 28,136
     - 28,092
     - 28,046
   * - wire length (um)
     - 385,136
     - 385,350
     - 385,475
     - 393,073
     - 393,268
     - 393,367

The layouts keep the release's 46,901 and 45,433 placed cells. The worst hold of ``pfe`` at FF
is the input path ``row_addr[3]`` to ``u_issue.row_event_row[3]`` in all three configurations;
its port budget's reference arrival reads 126.7 ps after STATUS and 127.0 ps after the offered
write, as in release 1.2, which moves the slack by 0.3 ps each time. The timing through the
change is in ``doc/spec.rst`` (Timing under Metal-only change: offered write).

Not run, or open
----------------

- The trial top's DRC, LVS and IR drop, its TT corner and two copies on the models with ideal
  clocks were not run, as for earlier releases. ``make offered-trial-top`` on the working build
  (whose offered layouts equal the release runs') ended with 0 failures in both grades, both for
  the views' comparison and for the trial top's timing.
- The models reach the held write only in the reduced ``offered`` run; their ``req_ready`` is
  looser than the RTL's.
- The change does not move power by more than 0.01 mW in the release runs. The record of the
  status configurations (56.18 mW, 59.09 mW) and this run's (56.09, 59.00) differ by 0.08 mW,
  within the record's 2%; the cause was not looked for.
