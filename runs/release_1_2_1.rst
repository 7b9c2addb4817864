Release 1.2.1: the STATUS bit as a metal-only change on release 1.2
====================================================================

Release 1.2.1 adds the sticky ``STATUS`` bit at configuration address 0x05 to both grades in metal
alone, on the signed databases of release 1.2 that ``make eco`` rebuilds from commit e3a45ba. The
RTL, testbench and reference-model changes are patches in ``eco/status/``; the layout change maps
each grade's list of spare pins onto its signed DEF. The review of the plan (DR-29, DR-31 to
DR-38) stands in ``doc/design_review.rst``, and the design of the change in ``doc/spec.rst``
(Metal-only change: STATUS).

Release runs
------------

``make signoff SIGNOFF_JOBS=6`` and ``make signoff GRADE=pfe_1000 SIGNOFF_JOBS=6``, side by side
on a clean clone of the release commit 4b6a487 beside the lock, with ``build/`` empty (sign-off
1.6d). Each rebuilt release 1.2 from its sources, signed it off, ran the release's own checks,
then made the change and signed it off with its own checks. Both ended with exit code 0.

.. code-block:: text

   SIGNOFF PASS pfe: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS pfe_status: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS pfe_1000: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS pfe_1000_status: 31 passed; not applicable: antenna, rebuilt, levels

All four ran with ``--release``. In the status configurations: ``frozen`` 15 of 15 items, with
the note "layer/M1: frozen.except allows 28 changes"; goals 10 of 10 (cells added, removed,
resized and moved 0, nets rerouted 28 of at most 32); faults 5 of 5, planted before the patch;
bench 16 of 16, gatesim 24 of 24, mutants and control mutants 100%, record 25 of 25. The faults
check noted that its copies of the project leave out 138 built files of over 1 MB.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 16

   * - sign-off figure
     - ``pfe``
     - ``pfe_status``
     - ``pfe_1000``
     - ``pfe_1000_status``
   * - setup, func, SS (ps)
     - +121.7
     - +121.7
     - +62.5
     - +61.3
   * - hold, func, FF (ps)
     - +14.6
     - +14.3
     - +15.0
     - +15.0
   * - setup, shift, SS (ps)
     - +940.3
     - +940.3
     - +919.1
     - +919.1
   * - port skew (ps)
     - 12.3
     - 12.3
     - 18.1
     - 18.1
   * - power, workload, SS (mW)
     - 56.2
     - 56.1
     - 59.1
     - 59.0
   * - static IR drop
     - 2.69%
     - 2.69%
     - 2.86%
     - 2.86%
   * - placed cells
     - 46,901
     - 46,901
     - 45,433
     - 45,433
   * - synthesized cells (the RTL's netlist)
     - 28,224
     - 28,300
     - 28,136
     - 28,092
   * - wire length (um)
     - 385,136
     - 385,350
     - 393,073
     - 393,268

The synthesized counts of the status columns are those of the patched RTL's own netlist
(``files.synth``), which ``equiv`` compares with the changed layout; the layout keeps the
release's 46,901 and 45,433 cells. Power moves by -0.08 mW (``pfe``) and -0.09 mW (``pfe_1000``) with the change; the cause was not
looked for.

The status layouts of the release runs are byte for byte those of ``make status-eco`` on commit
4b6a487 in another build folder, from which the timing and trial-top figures below come.

The layout change
-----------------

The first layout routed the new branches in a copy of the DEF in which every other net was held
as special wiring, with a terminal drawn on each tapped net's own wire, and spliced them in. Three
faults of that splice were found and mended before the release:

- The rebuilt database lost dont_touch and the placement status of every cell, since a DEF
  carries neither, and the spare check failed on every spare gate. The stage now copies both from
  the signed database.
- Sign-off's ``parasitics`` check found ``_10283_`` (``cfg_rd_data[0]`` of ``pfe``) partial: the
  branch met its net inside an M2 wire, and the router had also drawn wires along the old wire
  inside its terminal, which the extraction reads as a loop. ``make status-parasitics`` then
  showed two partial nets in ``pfe`` and three in ``pfe_1000``. The splice now splits each side's
  wires where the other meets them, leaves out new wires along old ones and orders the new paths
  to grow from the old wiring; every loaded net of both layouts is then annotated.
- Equivalence of the changed netlist with the patched RTL, guided by the release synthesis's
  stages, ended with no answer (exit code 2, no relation between the registers found, also
  with the resets named and after 15 minutes), and without stages ran out of its budget. It is
  now proved in two steps: the patched RTL's own synthesized netlist against the patched RTL
  (20 s), and the changed netlist against that netlist with the status flop named as the
  synthesized register in a copy (under two minutes). Sign-off's ``equiv``, which compares the
  final netlist with ``files.synth``, passes unaided.

Both stages rerun identically: the status DEFs of two runs from the same inputs were compared
byte for byte.

Spares used and masks
---------------------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - figure
     - ``pfe``
     - ``pfe_1000``
   * - clusters and cells
     - 75: 2 inv, oai22; 125: nand2, inv, 2 nor2; 123: 2 nor2; 124: flop, 2 nor2, inv
     - 75: 2 inv; 99: oai22; 125: nand2, inv, 2 nor2; 124: 2 nor2; 111: flop, 2 nor2, inv
   * - pins listed, nets joined
     - 37 pins (35 on spares), 12 new nets, 10 tapped nets
     - 37 pins (35 on spares), 12 new nets, 10 tapped nets
   * - nets rerouted (``[frozen]`` figure)
     - 28
     - 28
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - masks with changes
     - V1, V2, V3, M2, M3, M4
     - V1, V2, V3, M2, M3, M4
   * - ``make status-masks`` (M1, V0, M5 to M7, V4 to V6)
     - 8 layers unchanged
     - 8 layers unchanged

``[frozen]`` keeps the base layers, ports, pins, pin order, outline and clock tree and every shape
on M5 to M7, V0 and V4 to V6. Without an exception its M1 item reads 28 changes in each grade
(sign-off 1.6d), all of them V1 vias that the changed nets gain or lose on cell pins, whose M1
landing the check counts as a shape of the net. The status configurations name those 28 nets
under ``except`` with that reason, and the item passes with the note "frozen.except allows 28
changes"; an M1 change of any other net still fails it. ``make status-masks`` stands behind the
exception: it finds the M1 mask unchanged in both grades, and it fails on two small layouts that
differ by one M1 box (``make status-masks-bad``, CI).

Timing
------

``make status-timing`` (OpenROAD, one corner a session, as sign-off times) on the signed layout
of release 1.2 and on the changed one, run on commit 4b6a487 (layouts equal to the release runs'),
worst slack in ps by group and mode, and through the read data and the 0x05 decode:

.. code-block:: text

                                       release 1.2 |      release 1.2.1
   pfe at SS                         setup    hold |      setup    hold
   clk (func)                       +121.7   +30.2 |     +121.7   +30.2
   mesh_clk (func)                  +122.5   +39.4 |     +122.5   +39.4
   clk (shift)                      +940.3   +36.5 |     +940.3   +36.5
   mesh_clk (shift)                +5768.7   +39.4 |    +5768.7   +39.4
   net _10266_                      +294.0  +245.3 |     +241.8  +250.9
   net _10283_                      +229.9  +218.5 |     +181.5  +254.0

                                       release 1.2 |      release 1.2.1
   pfe at FF                         setup    hold |      setup    hold
   clk (func)                       +331.2   +14.6 |     +330.9   +14.3
   mesh_clk (func)                  +213.1   +15.0 |     +213.1   +15.0
   clk (shift)                      +972.2   +15.0 |     +972.2   +15.0
   mesh_clk (shift)                +5863.1   +15.0 |    +5863.1   +15.0
   net _10266_                      +634.2  +125.4 |     +607.2  +128.4
   net _10283_                      +618.2  +108.0 |     +595.9  +125.5

                                       release 1.2 |      release 1.2.1
   pfe_1000 at SS                    setup    hold |      setup    hold
   clk (func)                        +62.5   +33.1 |      +61.3   +33.1
   mesh_clk (func)                   +68.2   +39.7 |      +68.2   +39.7
   clk (shift)                     +5533.6   +36.7 |    +5533.5   +36.6
   mesh_clk (shift)                 +919.1   +39.7 |     +919.1   +39.7
   net _10028_                      +150.2  +186.5 |     +137.5  +194.2
   net _10098_                      +158.2  +167.1 |     +108.0  +197.5

                                       release 1.2 |      release 1.2.1
   pfe_1000 at FF                    setup    hold |      setup    hold
   clk (func)                       +230.3   +15.0 |     +230.8   +15.0
   mesh_clk (func)                  +195.1   +15.0 |     +195.1   +15.0
   clk (shift)                     +5742.7   +14.6 |    +5743.2   +15.0
   mesh_clk (shift)                 +962.9   +15.0 |     +962.9   +15.0
   net _10028_                      +526.6   +89.6 |     +520.1   +93.5
   net _10098_                      +533.2   +81.3 |     +510.0   +95.8

The worst ``clk`` setup of ``pfe_1000`` at SS moves from +62.5 to +61.3 ps, and the worst hold of
``pfe`` at FF from +14.6 to +14.3 ps. Both are input paths that the change does not touch
(``pf_ready`` to a counter's clock gate, ``row_addr[3]`` to ``u_issue.row_event_row[3]``); in
sign-off's path reports of the release runs their data and capture sides are unchanged, and only
the port budget's reference pin, which ``at_mean_arrival`` sets in the SDC, is another
register's clock pin, 1.1 ps later in ``pfe_1000`` and 0.3 ps earlier in ``pfe``. No hold repair and no spare buffer
were needed.

Checks
------

The project's own checks in the release runs, after each sign-off (exit code 0 in both):

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - check
     - ``pfe``
     - ``pfe_1000``
   * - release 1.2: ``xcheck``, ``check-floorplan``, ``check-layers``, ``check-views``,
       ``check-signed``, ``scan-shift``, ``slvt-share``
     - pass; scan shift 8 chains, 3,128 shifts; SLVT 2.17%
     - pass; scan shift 8 chains, 3,126 shifts; SLVT 0.90%
   * - ``status-check`` (spares)
     - 13 spares used in 4 clusters, 35 listed pins on their nets; pass, with the note that
       the unused spares reach over the limit in three units
     - 13 in 5 clusters, 35 pins; pass, the same note
   * - ``status-check-bad``
     - fails on the bad copy, as it must
     - the same
   * - ``status-masks``
     - M1, V0, M5 to M7, V4 to V6: 0 polygons differ
     - the same
   * - ``status-parasitics``
     - every loaded driver annotated
     - the same
   * - ``status-equiv`` (two steps)
     - both equivalent
     - both equivalent
   * - ``status-layers``, ``status-xcheck``, ``status-scan-shift`` (the STATUS flop in chain 3),
       ``status-slvt-share``, ``status-views``
     - pass; 8 chains, 3,128 shifts; SLVT 2.17%; views 0 failures
     - pass; 8 chains, 3,126 shifts; SLVT 0.90%; views 0 failures

``make status-trial-top`` ran on commit 05ed74d (4b6a487 and documents) in the other build
folder, whose status layouts equal the release runs': in both grades the views check, the
abutted pins (320 of 320 bits facing on M4), the trial top's layers and its timing comparison
ended with 0 failures, and one copy on its models against flat timing differed by -0.3 to
+0.1 ps (``pfe``) and -0.2 to +0.2 ps (``pfe_1000``) over all 320 mesh paths.

``make model`` ran on commit 05ed74d, whose models are the release's: ``pfe_msg`` 1,227,590
states in 20 s, ``pfe_pipe`` 1,759,393 states in 160 s, its configurations ``queues``,
``staging`` and ``stray`` 848,312, 754,352 and 1,640,825 states in 22, 63 and 171 s, and every
broken variant stopped as expected (15 minutes for the whole target, with the release runs
beside it).

Release 1.2 still builds from its tag: ``make eco`` and ``make GRADE=pfe_1000 eco`` on a clean
clone of ``v1.2`` (commit e3a45ba, build folder empty) ended with exit code 0, and both
grades' ``pfe_eco.def`` equal those that the release runs of 1.2.1 built, byte for byte.

After the release: the testbench patch's last step
--------------------------------------------------

Commit 7c157bb, after the release, adds one more step to ``eco/status/tb.patch``: the stale-fill
case runs a second pass on the complemented regions with streams going down, so that every
line-compare bit of the stale mark is seen at 0 and at 1, and the offer race becomes a test of its
own, ``offer_race``, in which three streams offer in turn with a read of the highest meeting each
phase; it runs with ``address`` and ``fast_aging`` in both status designs. The release commit
4b6a487 does not have it. The function checks of both status configurations ran on 7c157bb
(``--only lock,design,bench,coverage,mutants,gatesim,faults,record``, with ``gatesim`` again
once the patched RTL's netlist was built in that folder):

.. code-block:: text

   pfe_status       bench 16 of 16, coverage 4 of 4, mutants 2 of 2, faults 5 of 5,
                    record 11 of 11, gatesim 24 of 24
   pfe_1000_status  bench 16 of 16, coverage 4 of 4, mutants 2 of 2, faults 5 of 5,
                    record 11 of 11, gatesim 24 of 24

Mutants drawn with other seeds on 7c157bb (``--only mutants --seed N``), both status
configurations:

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - seed
     - ``pfe_status`` all
     - control
     - ``pfe_1000_status`` all
     - control
   * - 2
     - 30 of 30 (1 proved equivalent)
     - 20 of 20 (2 proved equivalent)
     - 30 of 30 (1 proved equivalent)
     - 20 of 20 (2 proved equivalent)
   * - 3
     - 29 of 30
     - 19 of 20
     - 29 of 30
     - 19 of 20

Seed 3 leaves the same two survivors in both grades, both in logic of release 1.2 that the
change does not touch: mutant 19 inverts bit 1 of ``u_tag_pipe.s2_kind`` on its hold side
(``pfe_tag_pipe.sv``, the cycle-2 register loaded on ``head_advance``), and mutant 98 inverts
the controller reset in the age matrix's reset term (``older[i][j] <= 1'b1`` in
``pfe_stream_table.sv``). The same seed on the release configuration ``pfe``, whose bench is
the locked one of release 1.1.1, catches 27 of 30 and 19 of 20 (``--only mutants --seed 3`` on
7c157bb): mutants 19 and 98, and two more that the status bench catches, 3 (an in-flight flag of
tracker entry 8 held at 0 in the demand-write match) and 4 (the pending-set compare of the fill's
victim choice held at 0).

No test was added for 19 and 98, because both look equivalent; sign-off's proof of each stopped
undecided at its time limit, so they stay survivors, argued as follows from the RTL and
sign-off's mutated netlist.

- Mutant 19 flips the held bit only while the cycle-2 stage holds. ``s2_valid`` is set only in
  the cycle after ``head_advance``, in which ``s2_kind`` was loaded in both designs, so the two
  values differ only while ``s2_valid`` is 0. Every reader of ``s2_kind`` also takes
  ``s2_valid``, and ``s3_kind`` follows it with ``s3_valid``. Of the readers of ``s3_kind``, all
  take ``s3_valid`` but the lookup's write flag, whose three uses are each gated by the lookup's
  valid. No register or port can see the flip.
- Mutant 98 changes one bit of the age matrix (row 16, column 19 in the mutated netlist), whose
  reset term is then taken only out of reset, where the load of ``older_next`` wins as before;
  in reset the bit keeps its value. The matrix chooses the victim only when all 20 entries are
  valid, and reset clears every entry, which becomes valid only when touched. By then entries 16
  and 19 have both been touched since the reset, and the later touch has written the bit in both
  designs, so its reset value is never read. ``runs/release_1_0_1.rst`` argues mutants 25 and
  101 of the age matrix the same way.

What was not run or stays open
------------------------------

- The frozen M1 item passes through an exception for the 28 changed nets of each grade (their V1
  landings); the M1 mask of those nets rests on ``make status-masks``, not on sign-off.
- The reach of the unused spares is over the release's limits near the used clusters (12.9 to
  14.2 um in the data path, tracker and stream table, against 10.8 um): a second change there
  would draw spares from farther away and must time its wires.
- The worst hold of ``pfe`` at FF is +14.3 ps, 0.7 ps under the ECO round's own 15 ps aim.
- The mutants of the status configurations were drawn with the default seed in the sign-off
  runs. Other seeds were drawn while the testbench patch was written, and the survivors that
  they found got the tests of the patch; those draws are not recorded here, and the draws above
  were run on 7c157bb only.
- The release's status bench lacks the last step of the testbench patch, which main has.
- Mutants 19 and 98 of seed 3 survive in every configuration, argued equivalent but not proved.
  Mutants 3 and 4 of that seed survive the locked bench of the release configurations, which
  cannot take a new test; the status bench catches both.
