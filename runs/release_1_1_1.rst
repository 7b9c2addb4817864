Release 1.1.1: mesh budgets that compose, the change proofs, a testbench for the 1.1 logic
=========================================================================================

Release 1.1.1 holds ``mesh_out`` to the east neighbour's input budget in both grades, commits
the proofs behind the RTL changes of release 1.1, and adds to the testbench the cases that
release 1.1 could not reach. One of the new cases found a fault of release 1.1 in the tracker
(DR-25), which is fixed at its cause. The review of the plan (DR-20 to DR-24) and that finding
stand in ``doc/design_review.rst``.

Mesh output held to the neighbour's budget
------------------------------------------

``constraints/pfe_func.sdc`` now gives ``mesh_out`` an output delay of 650 ps, the mesh period
less the east neighbour's 350 ps input budget (9796ab3, derivation in ``spec.rst``, Mesh budgets
between copies). Both grades were rebuilt through the ECO round, first from the released RTL with
only the new constraint (SDC only below), then with the tracker fix of DR-25 (release build,
commit 4494a88 and later, whose layouts the release commit rebuilds).
``make mesh-paths`` (new, ``flow/mesh_paths.tcl``) times each signed layout on sign-off's
extraction at SS and FF. The "before" layouts are the release 1.1 builds, timed with the new
constraint, so their slack shows by how much they would have missed it. The arrival counts from
the capture clock at the reference register, 320 ps less the slack.

.. list-table:: Worst ``east_stage`` to ``mesh_out`` path at SS
   :header-rows: 1
   :widths: 14 16 12 12 46

   * - grade
     - layout
     - slack
     - arrival
     - cells after the register (drive, output slew)
   * - ``pfe``
     - release 1.1
     - +49.0 ps
     - 271.0 ps
     - bit 317: QN 145.3 ps, INVx2 90.3 ps, BUFx3 37.2 ps
   * - ``pfe``
     - SDC only
     - +120.2 ps
     - 199.8 ps
     - bit 277: QN 29.6 ps, INVx1 (SLVT) 139.8 ps, BUFx2 63.3 ps
   * - ``pfe``
     - release build
     - +117.3 ps
     - 202.7 ps
     - bit 143: QN 35.3 ps, INVx1 (SLVT) 80.6 ps, BUFx2 71.3 ps
   * - ``pfe_1000``
     - release 1.1
     - -55.6 ps
     - 375.6 ps
     - bit 276: QN 111.3 ps, INVx1 72.5 ps, INVx1 126.9 ps, INVx1 36.8 ps, BUFx2 65.1 ps
   * - ``pfe_1000``
     - SDC only
     - +61.0 ps
     - 259.0 ps
     - bit 204: QN 40.5 ps, INVx1 140.0 ps, BUFx2 87.9 ps
   * - ``pfe_1000``
     - release build
     - +69.6 ps
     - 250.4 ps
     - bit 181: QN 66.8 ps, INVx1 132.9 ps, BUFx2 72.0 ps

In release 1.1 the router had no reason to hurry ``mesh_out``: the path could take 620 ps, so
it left two x1 inverters from a repair of another load (``rebuffer3585``, ``rebuffer3586``) on
``east_stage[276]`` and the register saw 111 ps of slew. Held to 320 ps, the worst bit of each grade leaves the
register through one inverter and the output buffer, and arrives 250.4 ps after the reference
clock in ``pfe_1000`` and 202.7 ps in ``pfe``.

Mesh stages in the block, slack in ps on sign-off's extraction (``make mesh-paths``):

=========================  ==========  ================  ================  ================
grade and layout           stage       setup SS          hold SS           hold FF
=========================  ==========  ================  ================  ================
``pfe``, release 1.1       in, middle  +419.5, +333.2    +47.8, +221.9     +15.1, +101.0
``pfe``, release 1.1       out         +49.0             +80.0             +43.2
``pfe``, release build     in, middle  +417.4, +343.6    +52.1, +189.5     +15.7, +107.2
``pfe``, release build     out         +117.3            +87.6             +38.8
``pfe_1000``, release 1.1  in, middle  +416.6, +269.9    +47.2, +213.1     +16.7, +101.9
``pfe_1000``, release 1.1  out         -55.6             +107.5            +48.7
``pfe_1000``, release bld  in, middle  +432.6, +370.6    +46.2, +190.6     +20.0, +92.8
``pfe_1000``, release bld  out         +69.6             +103.3            +46.5
=========================  ==========  ================  ================  ================

The release 1.1 rows time the old layouts against the new output delay, which they were not
built for. Hold at FF keeps the 15 ps margin of the ECO round on the input stage.

Two copies side by side
-----------------------

``make trial-top`` now takes both 350 ps budgets and their ``-min`` values from the grade's
limits file, checks both ports on the late and the early side against each copy's mean
register clock, times setup at SS and hold at SS and FF with each corner's insertion, and gives
each copy its own ``mesh_clk`` port, so that the east copy's clock can be moved to each end of
the window that the budgets leave: 30 ps early (350 - 320, less a wire of 0.0 to 0.5 ps) and
8 ps late (the hold uncertainty, plus the shortest wire). The comparison moved from
``trial_top_compare.tcl`` to ``trial_top_compare.py`` to read the limits file, and it stops on a
missing report or section, an unparsed line, a period other than the limits' and an offset off
its window.

The same check on the release 1.1 views fails ``pfe_1000``: bit 276 reaches the east copy's
``mesh_in`` 354.2 ps after its clock on the models (353.5 ps flat), and the west copy's
``mesh_out`` misses 320 ps at every offset (10 failures). It counts 15 ps less than the old
check's 369.2 ps, because the old one counted from one reference register's early capture
latency with both copies fed through one clock wire. ``pfe`` passes there.

On the release 1.1.1 views, both grades meet every check at every offset (worst flat figures,
models within 1.5 ps):

=========================================  ==============  ==============
figure, worst over offsets 0, -30, +8 ps   ``pfe``         ``pfe_1000``
=========================================  ==============  ==============
setup slack at SS                          +596.3 ps       +568.4 ps
hold slack at SS                           +146.2 ps       +147.5 ps
hold slack at FF                           +55.5 ps        +64.5 ps
west ``mesh_out`` late side (max 320)      170.9 ps        230.4 ps
east ``mesh_in`` late side (max 350)       200.8 ps        260.4 ps
west ``mesh_out`` early side (min 8)       37.7 ps         45.6 ps
east ``mesh_in`` early side (min 0)        29.7 ps         37.6 ps
=========================================  ==============  ==============

``make trial-timing-bad`` (in CI) shows the comparison failing on each kind of miss: an offset
off its window, ``mesh_out`` 330 ps after its clock, ``mesh_in`` 520 ps after its clock, the
early side of each port, hold short at SS and at FF, and setup short at an offset, then a
missing report, a missing hold section, an unparsed line, a wrong period, and limits without
the budget of ``mesh_out``.

The insertion of ``mesh_clk`` now differs between the grades by 36.8 ps at SS and 23.6 ps at FF
(``pfe`` 204.0 and 128.7 ps, ``pfe_1000`` 167.2 and 105.1 ps), outside the window, so the
integration notes keep a mesh row to one grade unless the chip offsets the ports (Mesh rows).
A side run of one model copy with the chip SDCs' ideal clocks, outside the trial, placed
``mesh_out`` 13 to 19 ps later at SS and its early side 16 to 26 ps later than propagated
clocks with the same insertion. It was not explained, and it is listed below.

A fault of release 1.1 in the tracker (DR-25)
---------------------------------------------

The new case ``fill_freed`` sends a line for a freed tracker index X while X is on offer, and
lets a new prefetch P take X at chosen edges. The interface ignores such a line, and P's own
fill must then be written and read back. On release 1.1 the case failed: the staged copy's
in-flight flag took P's allocation, so the stray line was written under P's line and freed
P's entry, and P's own fill was ignored.

::

    [edge 249] configuration read of 13 accepted at 244 returns 2, expected 1 to 1

A first fix (f6a9115) took allocations out of the copy's in-flight flag at its load and after.
The case still failed when P took X at the beat-0 edge itself, because the copy loads one edge
after beat 0 is sampled, when ``tracker_live`` already holds that allocation (``[edge 22507]``
in the fill run). The second fix (4494a88) keeps the last transfer and its index in a register
and leaves it out of the copy. With it the fill run passes in both grades. Release 1.0.1, which
read the entry at the grant, had the same fault for any allocation between beat 0 and the
grant. The interface (Fill link) now says that a line's entry is judged at the edge that
samples beat 0, without a transfer at that edge.

The fix adds six flops and a 5-bit compare beside the existing read of ``tracker_live``. The
fault ``fill_for_freed_index`` puts both parts back, and ``signoff run --only faults`` catches
all five faults (552 s, ``pfe``).

Testbench changes
-----------------

The testbench was not locked for this release, and it only gained. These are all the removed or
changed lines of ``tb/``, ``tests/cases/bench/``, ``design.json`` and ``designs/`` since
1ff29e8 (``git diff 1ff29e8``), each in both design files:

=================================================  ==========================================
removed line                                       replaced by, and why
=================================================  ==========================================
``"+test=write_read+victim",``                     ``+stage_copy`` appended, a survivor's test
``"+test=fill_hit+fill_hold+fill_yield+            ``+fill_freed+fill_twice`` appended, the
fill_late",``                                      cases of DR-23
``"+test=config+wait_limit+wait_drop+              ``+wait_held`` appended, a survivor's test
cfg_pending",``
``"+test=address",``                               ``+fast_aging`` appended, a survivor's test
=================================================  ==========================================

No line of ``tb/`` was removed or changed, and ``tests/cases/bench/`` did not change. One rule
of the reference model is new, as an added function and branch: a line is taken only for an
entry transferred before its beat-0 edge, and every other line is ignored, as the interface
states (5043c22). Before it, the model took a line for any entry in flight at beat 1. No earlier
run sends such a line, and every earlier run passes as before.

Added tests, all inside the twelve runs: ``fill_freed`` (P taking X at beat 0, at beat 1, two
or three edges later, eight edges later with X on offer and not taken, with the row closed at
beat 0, with X not on offer, and behind a held fill), ``fill_twice`` (a fill's id repeated back
to back, also with the first fill held), and ``stage_copy``, ``wait_held`` and ``fast_aging`` for
the survivors of the draws below. ``long_count`` stands outside the twelve runs (see Mutant
draws). Every run now fails if ``scan_en`` is ever 1 (seen to fail on a 0.2 ns pulse
at 300.3 ns: ``[edge 270] scan_en is 1 at 300.300 ns, but functional runs hold it at 0``). The
whole bench simulates in about 3 s of its 40 s.

Coverage: the stream table's offer move under ``scan_en`` (``pfe_stream_table.sv``, the line
``if (scan_en) begin``) is excluded with its reason in ``signoff/pfe_block.toml``. The exclusion
matches by line text, so it also leaves out that line's other arm, which every run reaches.
Every other line and branch is reached (``uncovered.txt`` is empty), the tracker's
``load_offered`` arm included.

Proofs of the RTL changes
-------------------------

The proofs that release 1.1 cited from outside the repository are now make targets in
``formal/``, run by SymbiYosys on Yosys and ABC (``tools/README.rst`` says why the equivalence
checker of the flow does not serve). The clock gates are taken as load enables by
``formal/ungate.py``, and a time-out, an error or an undecided result fails a target.

================================  =========================================  ========  ==========
target                            what it shows                              time      result
================================  =========================================  ========  ==========
``proof-copies``                  staged copies against their entries, by    30 s      PASS
                                  k-induction (k = 6), 8 covers
``proof-copies-bad``              stale mark missed; allocations taken       35 s      all fail
                                  again; the beat-0 transfer kept                      as required
``equiv-release``                 release 1.0.1's units against the current  8.5 min   PASS
                                  ones, 8 and 6 cycles, 16 covers, the
                                  stream table's registered forms by
                                  induction
``equiv-release-bad``             old history missing, unchanged file, no    3.3 min   all fail
                                  rename, unmatched output, stale mark                 as required
                                  dropped on the old side, bound too short
================================  =========================================  ========  ==========

``proof-copies`` assumes only reset in the first cycle and functional mode, nothing of the issue
unit or the tag pipe, so a fill for an entry that is not in flight and an allocation of any
index are included. It proves for each slot that the copy names the entry it was loaded for,
that its line equals the entry's, that a copy in flight has its entry in flight with an equal
stale flag, that a live entry behind a dead copy was taken at or after the line's beat-0 edge,
that a dead copy stays dead until reloaded, and that a free entry taken at or after that edge
never has a live copy (``not_fresh``, added with 4494a88). Its bad inputs fail at
``stale_equal`` (step 5), ``stays_dead`` (step 2) and ``not_fresh`` (step 3). It runs in CI.

``equiv-release`` takes commit 828ef4c with ``git archive``, checks that the seven changed files
differ, renames every module, package and file of the old side with ``old_``, and builds both
sides from their own ``pfe.sv`` with identical inputs and outputs. The prefetch side (data path,
issue unit, candidate queue and tracker; the data path is inside because release 1.0.1 kept the
staging index there) is compared for 8 cycles after reset on 19 outputs and the data macros'
pins, with ABC's ``bmc3``. The tag pipe is outside, because its 64-cycle initialisation blocks
every fill grant within the bound, so its grant and pop rules are assumed. The one assumption
that separates the releases is that each beat 0 names a prefetch transferred at an earlier edge
whose fill has not come, because a stray fill is handled differently since DR-25. Dropping it
fails the equivalence at step 4. Covers reach an offer while a fill is staged (step 6), a fill's
index offered again after its release (step 8, at the bound) and two staged fills. The stream
side (stream table and configuration unit) is compared for 6 cycles with 7 covers, an entry
reaching prefetching among them, and ``room_q``, ``prefetching_q``, ``victim``,
``region_entry`` and ``region_read`` are proved equal to their release 1.0.1 forms by
k-induction. The bad input on the old side (the old tracker's stale mark dropped) fails at step 6.

The bounds are short: only the copies proof is unbounded. Scan mode, ``STREAM_ENTRIES`` = 16 and
the tag pipe itself are outside every proof.

Mutant draws with seeds 7, 8 and 9
----------------------------------

The draws were repeated on the release RTL (``signoff run signoff/pfe_1000.toml --only mutants
--seed N``, after the tests below went in). A first pass on the RTL of f6a9115 with the bench
of release 1.1 left survivors in seeds 7 and 9, and three new tests catch those that a short
test can reach: ``fast_aging`` (every stream entry ages out at ``AGE_PERIOD`` 1, which catches
an inverted bit of entry 2's ``age_next``), ``stage_copy`` (a read or a write of a staged line in
the port register while the line waits in either staging slot, which catches a write match of
slot 1's copy stuck at 1) and ``wait_held`` (a held candidate expiring alone in slots 1 to 7,
which catches ``held_slot[1]`` stuck at 0 in the queue's drop). Each fails on its mutant's own
repeat and passes without it.

=======  ==========  ==========  ============================================================
draw     all         control     left, with its argument
=======  ==========  ==========  ============================================================
default  30 of 30    20 of 20    none
seed 7   29 of 30    20 of 20    15
seed 8   30 of 30    20 of 20    none (7 shown equivalent by sign-off's own proof)
seed 9   27 of 30    19 of 20    8, 10, 24, 91 (100 and 109 now shown equivalent by sign-off)
=======  ==========  ==========  ============================================================

* Seed 7, 15: slot 1's copy never takes a stale mark (``stage_live[1]`` stuck at 0 in
  ``written``). From the copy's load until the line's tag write, the fill asks for the tag port
  in every cycle, so no demand write takes the port, and a write matched in that window is
  still waiting at the tag write, where the fill is dropped anyway (``fill_line_write_waiting``).
  This holds for fills that keep the interface; it is an argument, not a proof. ``stage_copy``
  runs the case and drops the fill with or without the mutant.
* Seed 9, 8: way 3's tag macro enabled in idle cycles. A SymbiYosys model of the tag pipe with
  way 3 built twice, as designed and with ``ce_in`` held high, proves by k-induction (depth 2)
  that the two memories agree at any address that the initialisation will not clear again and
  that way 3's read data agree whenever cycle 2 holds a demand. The same model fails on a copy
  that skips one set. A check of the read-data assertion on a wrong model needs more than the
  66 steps of the initialisation and was not finished.
* Seed 9, 10: the clock of tracker entry 26's line gate inverted. A model by cycles, with the
  mutant's load seen in the second half of its cycle, proves with ``abc pdr`` that the three
  readers of that line (write match, candidate match, copy load) see the same value, and fails
  on a wrong model at step 2. That an inverted gate clock only moves the same capture half a
  cycle earlier rests on every input of the tracker coming from a register, which was read from
  the RTL, not proved.
* Seed 9, 24: bit 18 of a configuration read's value. The traffic test ``long_count`` (262,184
  demand writes, then six reads of ``LOOKUPS``) catches it, failing with ``configuration read of
  10 accepted at 262264 returns 40, expected 262184``. It takes 5.3 s on the RTL, 18.8 s on the
  synthesized netlist and 67.6 s on a final netlist (the release 1.1 layout of ``pfe_1000``) for
  one start, while gate simulation repeats every run from four starts on two netlists and
  sign-off allows 40 s for all runs together. The test stays in the bench under its own name,
  outside the twelve runs (``+test=long_count +max_cycles=300000``), and the mutant stays
  listed.
* Seed 9, 91: the offer update of slot 1's copy lost. A SymbiYosys model of the tracker and the
  issue unit proves by k-induction (depth 3) that an offered index is never in flight and that a
  live copy's line equals the mutant's, so the lost update reaches no output. Dropping the
  condition on the copy being live fails at step 3.

These proofs ran outside the repository and are not make targets. In each, the step from equal
internal signals to equal outputs is read from the RTL.

Static drop and power
---------------------

The larger drivers on ``mesh_out`` and the six new flops left the grid as it was. Static drop at
SS is 2.68% in ``pfe`` and 2.86% in ``pfe_1000`` (2.66% and 2.86% in release 1.1), within the
3% of each rail, so no strap was added. Power on the workload at SS is 55.2 mW and 57.9 mW.

Sign-off's macro power is the stated 24 mW of the limits (5 mW for each data macro, 1 mW for
each tag macro) plus each macro's Liberty power on the workload, and that second part is about
2.4 mW a macro at 900 MHz, the same for the tag and data macros, charged on every clock edge
(``power/instances.tsv``). In release 1.1 macro power read 44.5 mW in ``pfe`` and 46.6 mW in
``pfe_1000``: the Liberty part grew from 20.5 to 22.6 mW with the clock, while the stated 24 mW
did not. Of the 2.5 mW between the grades, 2.2 mW came from the macros and 0.4 mW from the
flops. ``release_1_1.rst`` put the difference down to SRAMs that do not follow the clock, which
is true only of the stated part. This release reads 44.5 and 46.7 mW.

Recorded runs
-------------

On commit a689035, whose RTL, flow, testbench and sign-off settings are those of the release
commit, ``make eco`` and ``make GRADE=pfe_1000 eco`` left
the layouts of the release build unchanged, and ``signoff run signoff/pfe.toml -j 7 --record``
and ``signoff run signoff/pfe_1000.toml -j 7 --record`` ran side by side. Both ended SIGNOFF
PASS (30 checks, record not applicable), in about 40 and 47 minutes. They renewed both grades' rows
of ``runs/signoff.csv``, which the release commit 595d9df holds.

==============================  ==============  ==============
figure (record run)             ``pfe``         ``pfe_1000``
==============================  ==============  ==============
setup at SS, func               +136.7 ps       +48.2 ps
hold at FF                      +14.9 ps        +15.0 ps
hold at SS                      +22.0 ps        +29.6 ps
setup in shift at SS            +808.3 ps       +950.3 ps
port skew                       17.7 ps         18.5 ps
synthesized cells               28,224          28,136
placed cells                    42,004          41,994
static drop                     2.68%           2.86%
power on the workload           55.2 mW         57.9 mW
==============================  ==============  ==============

``pfe_1000`` keeps +48.2 ps, 22.5 ps less than release 1.1's +70.7 ps, at
``u_stream_table.region_read`` into a stream entry, a path that the tracker fix does not touch.
Its three builds in this release gave +77.1, +60.6 and +48.3 ps in the flow, the spread between
builds that DR-19 allowed for (every group at +42 ps or more). Hold at FF in ``pfe`` is 0.14 ps
under the ECO round's margin of 15 ps, which the flow read as +15.0 ps on its extraction; the
requirement is a positive slack with 8 ps of uncertainty, which it keeps.

Release runs
------------

``make signoff SIGNOFF_JOBS=7`` and ``make signoff GRADE=pfe_1000 SIGNOFF_JOBS=7`` ran side by
side on one clean clone of the release commit 595d9df, beside the lock folder, with an empty
build folder, while CI ran on another clone of the same commit. Each rebuilt its layout at four
threads, ran ``signoff run signoff/GRADE.toml -j 7 --release`` and then the project's own
checks on the signed layout, and took about 50 minutes. Both DEFs are byte for byte those of the
record runs, and both ended SIGNOFF PASS with every figure within the record's 2%. The
``pfe_1000`` run printed (the ``pfe`` run printed the same checks in another order):

::

    PASS  lock         2 of 2 items passed
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  grid         7 of 7 items passed
    PASS  crossings    3 of 3 items passed
    PASS  frozen       7 of 7 items passed
    PASS  placement    4 of 4 items passed
    PASS  lvs          7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  macros       11 of 11 items passed
    PASS  routing      6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     4 of 4 items passed
    PASS  power        4 of 4 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          23 of 23 items passed
    PASS  mutants      2 of 2 items passed
    PASS  rtl          6 of 6 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed
    PASS  faults       5 of 5 items passed
    PASS  record       25 of 25 items passed
    SIGNOFF PASS pfe_1000: 31 passed; not applicable: antenna, rebuilt, levels

The ``sdc`` check passes with ``mesh_out`` at 650 ps, so the output budget of the limits acts
as a floor, as the constraints say. The own checks passed in both runs: ``xcheck``,
``check-floorplan`` (51.1% at the floorplan), ``check-layers`` (0 failures), ``check-views`` (0
failures), ``scan-shift`` (8 chains, 2,898 shifts) and ``slvt-share`` (878 of 42,012 instances,
2.09%, in ``pfe``; 378 of 42,002, 0.90%, in ``pfe_1000``). ``make trial-top`` then ran on the same
clone for each grade, with 0 failures, and its reports equal those of the working tree quoted
under Two copies side by side.

On the same commit, ``.ci/run`` on a clean clone with an empty home folder passed 26 steps of 26
in 15 min 30 s, beside the two sign-off runs.

The tag ``v1.1.1`` marks 595d9df.

Releases 1.0 and 1.1 from their tags
------------------------------------

Clean clones of ``v1.0`` (79743ec) and ``v1.1`` (1ff29e8) built their signed layouts with ``make
eco`` and ``make GRADE=pfe_1000 eco`` without a miss: flow setup +75.5 ps and +70.0 ps, hold
+15.0 ps at FF. Their sign-off was not run again.

Not covered, and not run
------------------------

* Mutants left, each argued above: seed 7's 15 (argument only) and seed 9's 8, 10, 24 and 91.
  Mutant 24 has a test that does not fit the runs.
* A side run of one model copy with the chip SDCs' ideal clocks, outside the trial top, placed
  ``mesh_out``'s late side 13 to 19 ps later at SS and its early side 16 to 26 ps later than
  propagated clocks with the same insertion, which would hide part of a hold miss between
  copies. The cause was not found. The trial top, on propagated clocks, agrees with flat timing.
* The proofs' bounds are 8 and 6 cycles; only the copies proof is unbounded. Scan mode,
  ``STREAM_ENTRIES`` = 16 and the tag pipe are outside them.
* The draws with seeds 7, 8 and 9 ran for ``pfe_1000`` only; the RTL and testbench are the same
  in ``pfe``, whose own draw is the default one.
* Not run: ``make model`` (no rule of the message or pipeline models changed), the trial top's
  DRC, LVS, IR drop, TT corner and setup at FF, and gate simulation of ``long_count``
  on this release's final netlist (it was timed on release 1.1's).
