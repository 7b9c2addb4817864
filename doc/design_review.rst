======================
``pfe`` design review
======================

Before any design work the plan of ``pfe`` was reviewed by reviewers who had no part in it and
who worked from the requirements and the plan alone. They worked concrete cases through the
plan step by step (area and pin counts against the floorplan, timing budgets across boundaries
and corners, the clock and power plans, and the design's own hazards), recomputed its budgets,
and reported only faults that they could show with a failing case. The plan was then fixed as
below, and no requirement was relaxed. A later change to the architecture is reviewed the
same way.

The covering tests are runs of the testbench ``tb/pfe_tb.sv`` (``+test=NAME``, all of which
pass on the RTL), the Murphi models ``model/pfe_pipe.m`` and ``model/pfe_msg.m`` (``make
model``), the sign-off checks ``signoff gatesim`` and ``signoff ir``, the floorplan check
(``make check-floorplan``) and the first-synthesis run record ``runs/first_synthesis.rst``. The
last column gives the result where one exists.

.. list-table::
   :header-rows: 1
   :widths: 5 24 8 20 22 21

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - result
   * - DR-1
     - Write W to line X is accepted at edge n and hits way w in its cycle 2. Read R to X,
       accepted at n+1, reads the tags in W's cycle 2 and compares them in W's cycle 3, while
       the invalidate is clearing w, so R hits and returns the line from before the write.
     - serious
     - Invalidate bypass. The compare in cycle 2 masks the ways that an invalidate of the same
       set in cycle 3 is clearing.
     - ``model/pfe_pipe.m`` and ``model/pfe_msg.m``, data property, with the bypass on and
       off. ``+test=write_read``: read, write, read of one line with 0 to 3 idle cycles, with
       the line in one way and in two. ``+test=cases`` replays ``write_read_same_line``.
     - Both models pass, and both fail with the bypass off. Both runs pass.
   * - DR-2
     - Read R hits way w of set s in cycle 2 while a fill to set s is granted in the same cycle
       with the pseudo-LRU on w. R is not yet a queued hit, so the fill overwrites w and R
       returns the new line as its own. Cycle 3 has the same window.
     - serious
     - Fill hold. No fill is granted while the lookup in cycle 2 reads the same set, and the
       victim is never the way of the hit in cycle 3 or of a queued hit.
     - ``model/pfe_pipe.m`` (fill hold, victim exclusion), ``model/pfe_msg.m`` (victim
       exclusion). ``+test=fill_hit``: a fill landing -1 to +5 cycles around a read hit on the
       same set, in two fill orders, and 12 hits queued on all four ways.
     - The models pass, and fail with either fix off. ``+test=fill_hit`` passes. The case in
       which every way is pending and the fill is dropped was never reached.
   * - DR-3
     - With one hit line register and fills arriving every three cycles, each fill write
       displaces a hit read and the hit link idles one cycle in three, one line per three
       cycles.
     - serious
     - Two hit line registers, so a hit reads ahead in any cycle that a fill leaves free.
     - ``+test=workload``: 24 read hits back to back, alone and with fills every 2, 3, 4 and
       5 cycles, ``hit_line_rate_pct`` at least 50 in each. ``+test=fill_yield`` (in the
       ``fill_hit`` run): the rule's cases checked edge by edge from the ports.
     - Met since the hit-read-first rule: 50 in all five phases. With the two registers
       alone the figure read 49 with fills every 3 cycles: the burst's second read waited one
       cycle for the tag port behind a fill and then one cycle for the data port behind the
       next fill, one start-up bubble (24 lines in 49 cycles). In the first cycle that it
       asks, a fill now gives way to a hit read that the link needs at once, and a demand read
       may take the tag port then (``spec.rst``, Hit read first). The pipeline model checks
       the rule and the two-cycle bound of a fill's wait.
   * - DR-4
     - A candidate that enters the queue in the same cycle as a precharge of its bank takes
       "open" from the table, misses the event and is later sent to a closed row.
     - serious
     - A row event for the candidate's bank in the same cycle sets its flag on entry.
     - ``+test=row_rule``: precharge, activate, and activate of another row of the
       candidate's bank 0 to 8 edges after the read that makes the candidate. The row rule is
       asserted at every transfer of every run.
     - Passes.
   * - DR-5
     - A prefetch waiting for ``pf_ready`` is sent after its row closes, because valid/ready
       holds the payload until the transfer.
     - serious
     - The ``pf_*`` register is reloaded every cycle with the oldest candidate whose row is
       open, ``pf_valid`` may fall without a transfer, and the tracker entry is taken on
       transfer. Stated in ``interface.rst``.
     - ``+test=row_rule``: ``pf_ready`` held low across a precharge of the waiting
       candidate's bank and raised 0 to 6 edges later, with the row-rule assertion.
     - Passes.
   * - DR-6
     - The synchronous reset does not reach registers behind closed clock gates. After power-up,
       or from the all-ones start of gate-level simulation, the tracker's valid bits stay set
       through reset, the tracker looks full and no prefetch is ever sent.
     - serious
     - Every clock gate's enable includes its domain's synchronized reset.
     - ``signoff gatesim``, from all ones and from random starts. The four-state simulation in
       which no control output is unknown after reset.
     - Every gate's enable in the RTL includes ``rst``. The four-state simulation
       (``make xcheck``) passes, and fails with one reset removed (``make xcheck-bad``).
       ``signoff gatesim``: see ``runs/full_signoff.rst``.
   * - DR-7
     - The drop was budgeted on M6, but the grid is fed only at the M7 strap ends on the north
       and south edges, so the current runs north-south on M7 and M5. With the data macros
       alone at SS, M7 needs about 17% per rail over their columns to stay within 18.9 mV.
     - serious
     - M7 and M5 widths and pitches derived from the 3% target at SS (``spec.rst``, Power
       grid). M6 sized for the vias and sideways spreading, after the mesh's tracks.
     - The derivation in ``spec.rst``, ``signoff ir``.
     - On the built die the macro alone needs about 16% of M7. The grid has 18.9% of M7 and
       10% of M5 over the macros. ``signoff ir`` on the routed block at SS with the workload's
       power (``runs/full_signoff.rst``): 2.66% on ``VDD`` (16.8 mV) and 2.37% on ``VSS``,
       within 3%. The SRAMs' powers are the stated ones, so the figure is an estimate.
   * - DR-8
     - The locked IR check ran at the typical corner, while every target is set at SS,
       0.63 V, 100 C. For the same macro powers the drop as a share of the supply is about
       1.24 times larger at SS.
     - serious
     - The limits lock the IR corner to SS.
     - ``signoff ir``.
     - The locked limits hold ``corner = "SS"``, and ``signoff ir`` ran at SS
       (``runs/full_signoff.rst``).
   * - DR-9
     - The cell limit of 94,000 lets the size check pass at up to 141,000 cells, three times
       the estimate of 47,000.
     - serious, no change
     - The limit is a ceiling at twice the estimate, because synthesis settings alone move the
       count by half. The planned size stays 47,000. It is set by ``STREAM_ENTRIES`` (12 to 20)
       at the first synthesis and tracked against 47,000 in the README and the run table.
     - ``runs/first_synthesis.rst``, with the cell count and the ``STREAM_ENTRIES`` choice.
     - The first synthesis gave 24,703 cells at 16 entries and 25,892 at 20, so
       ``STREAM_ENTRIES`` is set to 20, the allowed value nearest 47,000. The block was about
       55% of the estimate. Closed by correcting the planned size to the measured count at 20
       entries: the cell limit is now 52,000, twice about 26,100.
   * - DR-10
     - The four testbench figures, as first named, cannot all be met in one run. At the full
       fill rate the tag port is half busy, and hits that meet fill writes are contended.
     - minor
     - Each figure is defined over its own conditions (``interface.rst``, Testbench figures),
       and the limits' comment says so.
     - ``+test=workload`` prints all four, each measured as defined.
     - ``lookup_rate_pct`` 100, ``hit_line_rate_pct`` 49, ``fill_line_rate_pct`` 50,
       ``hit_latency_cycles`` 5.
   * - DR-11
     - The 256 south data pins of one half do not fit under a 22 um channel on M5 at the pin
       placer's default spacing (256 x 0.096 um = 24.6 um).
     - minor
     - Channels of at least 25 um, with the pins on M3 and M5.
     - ``make check-floorplan`` (channel widths, pin sides and layers) on the placed DEF.
     - The channels are 27.0 um, with ``fill_*`` on M3 and ``hit_*`` on M5. The check passes
       on the placed DEF.
   * - DR-12
     - The pin-level reset timing left out the synchronizer. Outputs clear three to four cycles
       after the pin falls, and up to two requests are accepted just before the internal reset
       and then dropped.
     - minor
     - ``spec.rst`` gives the clear and release delays in cycles. The front end and the
       scheduler are reset with the controller domain, and mesh neighbours send nothing before
       mesh edge M\ :sub:`r` + 2.
     - ``+test=reset_clk`` and ``+test=reset_mesh``: each reset alone in mid-traffic, with an
       access in the first cycle after it ends, checked against the stated delays.
     - Both pass. Requests at E\ :sub:`f` and E\ :sub:`f` + 1 are discarded, the first
       request is accepted exactly at E\ :sub:`r` + 67, and ``mesh_out`` is 0 from
       M\ :sub:`f` + 3 to M\ :sub:`r` + 3.

One point was noted without a finding. Hold buffers for the tag macros' inputs must sit on the
register side of the address mux, not on ``addr_in``, or they eat into the address path. Setup
and hold timing of the tag macros at sign-off covers it.

Four changes came after the review, and the second review below read the plan, not them. The
stream table runs one cycle later than planned, so a candidate enters the queue at n+5 and the
earliest transfer is at n+7. The models added two rules, both now in the RTL: a held fill keeps
demands off the tag port, and a fill is dropped when a write to its line waits for the tag port
(``spec.rst``, Model checking). The hit-read-first rule of DR-3 gives the plan's port priorities
(tag port: invalidate, fill, demand; data port: fill, then hit read) one exception, in the cycle
after a fill's beat 1 (DR-16). It and the multi-bank precharge of DR-15 were reviewed afterwards
(see Review of the changes after the plan). The block is about half the first planned size, so
the die is 217.008 x 108.54 um instead of the planned 225 x 112 um.


Second review
=============

A second review worked three more cases through the plan and the requirements, without running
anything. Each held for the plan as written. The table gives what the design does about each and
the test that shows it. The bench runs named here are those of ``design.json``: a run such as
``+test=row_rule+row_lag+precharge`` runs its tests one after the other with a controller reset
between them, and each test also runs alone.

.. list-table::
   :header-rows: 1
   :widths: 5 24 8 20 22 21

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - result
   * - DR-13
     - Fills A, B and C come back to back, A in set 5, while demand reads to set 5 at a 4 KB
       pitch are offered every cycle. The plan holds a fill while cycle 2 reads its set, but
       lets the next demand take the port, which reads set 5 again. A stays held, B and C
       fill staging, and with no ready on the fill link a line is lost, its tracker entry
       never freed.
     - serious
     - Already in the design: a waiting fill keeps demands off the tag port even while it is
       held (``spec.rst``, Fill hold), so the lookups drain and the fill is written within two
       cycles of asking. The rule came from the pipeline model. No change.
     - ``+test=fill_hold`` (in the ``fill_hit`` run): the case with A's first beat 1 to 5
       cycles into the demand stream, and with A, B and C all in set 5. It checks that no
       demand takes the tag port while a fill waits, that every fill is written (``FILLS`` 3,
       ``FILL_DROPS`` 0), that A, B and C then hit with their data, and that every tracker
       entry is free again.
     - Passes. The longest wait of a complete fill was 2 edges from its beat 1 to its tag
       write. With the demand block removed from a copy of ``pfe_tag_pipe.sv`` the test fails:
       a demand takes the port while A waits, ``FILLS`` reads 2 and an entry stays taken.
   * - DR-14
     - The plan promises that a prefetch is transferred only while its row is open. At the
       pins this cannot hold: a precharge sampled at edge T reaches the engine's table one
       cycle later, and ``pf_valid`` cannot be gated from ``row_*`` in one cycle (600 ps in
       plus 550 ps out exceed 1,111 ps). A scheduler built on the promise may send a column
       read to a closed bank, or drop the read and leak a tracker entry.
     - serious
     - Already stated against the engine's registered state: ``interface.rst`` (Row rule)
       counts the events sampled up to t-2 for a transfer at t, a lag of two edges. The rule
       now also says why, and that the scheduler checks the row of each prefetch read it
       accepts and still returns one fill for it; ``integration.rst`` lists it among the
       scheduler's duties. No change to the RTL.
     - ``+test=row_lag`` (in the ``row_rule`` run): a candidate of bank 5 waits with
       ``pf_ready`` low, a precharge that names bank 5 is sampled at t-2, t-1 or t, and
       ``pf_ready`` rises at t. The bench's scheduler finds the row closed, opens it again and
       returns the fills. The row rule is asserted at every transfer of every run.
     - Passes, with exact transfers: none for the event at t-2, the offered line at t for the
       event at t-1, and that line and the next at t and t+1 for the event at t. One fill per
       transfer, every entry freed. Moving the events one edge early or late in a copy of
       ``pfe_issue.sv`` fails the row-rule assertion.
   * - DR-15
     - A DDR5 scheduler closes many banks with one command (precharge of all banks before a
       refresh, or of the same bank in every bank group), but the snoop carried one bank per
       event. Sent as one event, every other bank stays open in the engine's view and
       prefetches go to closed rows; sent as one event per bank, the view is wrong for tens
       of cycles.
     - serious
     - A precharge now carries a bank mask in ``row_addr[5:0]``, unused by a precharge
       before: it closes every bank that agrees with ``row_bank`` where the mask is 0, in the
       open-row table and in every queued candidate's flag at one edge, and the same-cycle
       entry rule of DR-4 follows it (``interface.rst``, Open-row snoop; ``spec.rst``,
       Candidates and Issue). The reference model applies the same rule.
     - ``+test=precharge`` (in the ``row_rule`` run): eight open banks with waiting
       candidates and candidates made after the event, masks of all banks, two subsets and
       six random ones; the DR-4 entry case with masks that do and do not name the bank; all
       64 banks of the table probed after activates, precharges of all banks and random
       masks. The random runs send multi-bank precharges, and ``+test=cases`` replays
       ``precharge_mask``.
     - Passes. The RTL before the change fails it: a line of bank 3 is sent after a
       precharge of all banks. Sign-off of the changed block: ``runs/full_signoff.rst``.


Review of the changes after the plan
====================================

The two architecture changes made during the design, the hit-read-first rule of DR-3 and the
multi-bank precharge of DR-15, were reviewed afterwards against the requirements, the plan and
the specification's sections on the pipeline, ports, staging, candidates and issue. One serious
fault was shown. The precharge mask and both timing budgets held, as did these cases: one fill
with a give-way, the give-way read holding it and an older write hit invalidating next; a write
hit in the give-way cycle; a same-line write and read around a give-way; a give-way read in the
fill's own set; fills every three cycles under a hit burst; credits and the hit queue; a
controller reset in mid-traffic; a precharge of all banks sampled at e with candidates entering
at e+1 and e+2; a precharge of all banks followed by activates; a mask that does not name an
entering candidate's bank; the prefetch register holding a candidate across a precharge of all
banks; an activate's mask forced to zero; the mask compare and the give-way decision against the
1.111 ns cycle.

.. list-table::
   :header-rows: 1
   :widths: 5 24 8 20 22 21

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - result
   * - DR-16
     - Fills F3 (set 5), F4, F5 and F6 arrive one line every two cycles while read hits keep the
       hit link busy. A write hit in set 5 holds F3 and its invalidate stops F3 again, so F3 is
       granted at its own e+4 and F4 first asks at its e+3, one cycle late. The rule let a fill
       give way in its first asking cycle whenever that came, so F4 gives way to a hit read,
       the next demand's compare in its set holds it, and it is granted at e+5. F6's beat 0 has
       by then overwritten F4's beat 0 in the same staging slot, and F4's pop clears the full
       bit that F6's beat 1 set at the same edge. F4's line is written with mixed data, F6 is
       lost, its tracker entry leaks, and ``FILLS`` and ``FILL_DROPS`` miss it.
     - serious
     - A fill gives way only in the cycle that ends at e+2 of its own beat 0 (``stage_fresh``
       in ``pfe_data_path``, commit 08c974a). A late fill is then granted by e+3, because the
       line ahead kept demands off the tag port while it waited. The specification states the
       staging bound from each fill's own beat 0 (Fill staging, Hit read first), and so does
       ``interface.rst`` (Fill link).
     - ``+test=fill_late`` (in the ``fill_hit`` run), with the trace from the ports and eight
       more variants; the pipeline model's staging run with the fix on and off
       (``make model``); the listed fault ``late_fill_yields``, which takes the fix out.
     - The test passes and fails on the RTL before the fix: F4's line returns wrong bytes, F6's
       line misses, ``FILLS`` reads 7 for 8 and two tracker entries stay taken. The model
       passes, and stops with the staging bound error with the fix off. The trace needs a
       backlog of read hits in the hit queue (three configuration reads and four read hits
       ahead), which the random runs never build. Sign-off of the changed block, with the
       fault listed: ``runs/release_signoff.rst``.

Other ways for a fill to reach the head of staging late were looked for, in the RTL and with
variants of ``+test=fill_late``:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - line ahead
     - result
   * - held by a hold and an invalidate
     - the DR-16 case: the next fill is one cycle late and, with the fix, never gives way
   * - stopped by the invalidates of two older write hits
     - the next fill is one cycle late; driven only while the hit link needed no read
   * - stale, and dropped at its tag write
     - the same timing as a written line, so the next fill is one cycle late; driven only while
       the hit link needed no read
   * - ignored (tracker entry not in flight)
     - leaves staging in one cycle with no grant, so the next fill is on time
   * - controller reset in mid-fill
     - staging, the tracker and the counters are cleared, later lines are ignored, and all 32
       entries are free afterwards
   * - mesh reset
     - no effect on fills

With the fix, no fill can be two cycles late: the line ahead would have to be granted at its own
e+5. A bounded formal search of the fill and hit paths, outside the repository, found the DR-16
overrun 24 cycles after reset on the RTL before the fix and none within 45 cycles on the fixed
RTL; it is not a proof.

Review of the 1,000 MHz grade plan
==================================

The plan for ``pfe_1000``, the same block with ``clk`` at 1.0 ns, was reviewed against the
budgets and at limits and mode changes, with the specification's timing sections, the
constraints, the run records and the 900 MHz release layout's SS timing. Three serious faults
were shown, all in the plan's timing section. The grade's limits held. So did these cases: the
mesh, which keeps its own 1.0 ns clock; hold and scan shift, which do not depend on the period
of ``clk``; the other port groups at 1.0 ns; the static drop, near 3% if it grows with the clock;
crossings between two asynchronous clocks of equal period; gate simulation; the testbench's mesh
offset at a 1.0 ns ``clk``; power at the constraints' period; and the SRAMs' minimum period.

.. list-table::
   :header-rows: 1
   :widths: 5 24 8 20 22 21

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - result
   * - DR-17
     - The tag loop fails at 1.0 ns in its grant, not its compare. On the release layout the
       staging head pointer reaches the tag macros' write enable with +106.0 ps at 1.111 ns,
       so -5.0 ps at 1.0 ns, and the fill loop into the pseudo-LRU bits comes to -35.2 ps. The
       path runs through the tracker's 32:1 read of the fill's entry.
     - serious
     - The tracker keeps a copy of the entry of each fill staging slot, loaded at beat 0 with
       the entry's next state and updated by the entry's own rules, so the grant reads the
       head slot's copy (``spec.rst``, In-flight prefetches; commits e98553c and 5223c7a).
       The stale flag is still the one of the tag-write cycle.
     - The grade's slack groups before and after (``runs/grade_1000_first.rst``,
       ``runs/grade_1000.rst``); sign-off of both grades (``runs/release_1_1.rst``); the
       invariant between each copy and its entry, proved by induction on the tracker (``make
       proof-copies``, in CI since release 1.1.1); the testbench, mutants and faults,
       ``late_fill_yields`` refreshed.
     - The grant to the write enables keeps +93.0 to +125.3 ps at 1.0 ns on three builds
       (+73.1 with the released RTL built at 1.0 ns). The fill loop keeps +71.8 ps or more
       after the change on every build.
   * - DR-18
     - The issue unit's ``pf_*`` reload was not on the plan's list. ``row_event_row[3]`` to
       ``pf_la[9]`` has -1.6 ps at 1.0 ns on the release layout, and the ``pf_ready`` input
       (+10.7 ps) and ``wait_limit_reg`` (+11.9 ps) reach the same register. The open-row rule
       forbids a cycle more.
     - serious
     - The keep and next choices are built in full and ``pf_ready`` selects between them in
       front of the register. The precharge mask has a register at the pins. The tracker's
       line registers, and the staged copies, load the line on offer, so ``pf_ready`` reaches
       only in-flight and stale bits (d9b27a9, 62fb304, 5223c7a).
     - The same tables; the port budgets in sign-off's ``sdc`` check; the locked testbench's
       open-row cases; a bounded equivalence of the issue unit, queue and tracker with the old
       ones (``make equiv-release`` since release 1.1.1).
     - ``pf_ready`` keeps +57.4 to +117.1 ps on builds 2 to 5 (+46.2 with the released
       RTL), ``row_event_row`` +67.9 to +122.8 ps and ``wait_limit_reg`` +96.4 ps or more.
   * - DR-19
     - Fixing five groups by about 50 ps each does not cover the spread between builds. At
       1.0 ns the release layout has 107 failing endpoints and 477 under +42 ps, among them the
       configuration registers into the stream entries, ``previous_entry``, the candidate's
       duplicate check, ``pf_ready`` into clock-gate enables and ``sync_stage2`` to
       ``req_ready``.
     - serious
     - The groups were taken from the endpoint slacks. The stream table keeps registered room
       and prefetching flags and registers its cycle-3 entry and victim; a free queue slot
       loads before the duplicate check (6c7e6d1, 9569827, 5a8ea4c, dc2a948, 7ee35ac).
       ``req_ready`` and the event counters were left as they are, each above +42 ps on the
       grade's builds.
     - ``runs/grade_1000.rst``: every group on five builds of the grade and on the 900 MHz
       layout of the new RTL; the final sign-off of both grades; the bounded equivalence of the
       stream table and configuration unit with the old ones and the induction on the new
       registers (``make equiv-release`` since release 1.1.1).
     - Every group keeps +42 ps or more on every build after DR-18 (the least +49.6 ps, an
       event counter); the release build keeps +70.6 ps at its worst (``region_read``). The
       900 MHz layout of the new RTL, repaired for 1.111 ns, fails no endpoint at 1.0 ns
       (+17.6 ps), where the release layout failed 116.


Review of release 1.1.1
=======================

The plan for release 1.1.1 (mesh budgets that compose between copies, the change proofs in the
repository and a testbench for the release 1.1 logic) was reviewed against the requirements,
the constraints, the trial top's scripts as the plan described them and the release 1.1 run
records. The testbench, the trial top's placement script, the ECO scripts and the project's own
checks were not read in that review, and no finding rests on the timing models. Five serious
faults were shown. The directed cases that answer DR-23 then found a fault of release 1.1 in the
RTL, listed as DR-25.

.. list-table::
   :header-rows: 1
   :widths: 5 24 8 20 22 21

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - result
   * - DR-20
     - The trial top cannot fail on the new budget. It read the output budget from the views'
       functional SDC, the file under change, so with 650 ps there the west copy passed by
       definition. It timed setup at SS and hold at FF only, checked no ``-min`` budget, and
       drove both copies from one clock port. With ``mesh_out`` held to 320 ps, 30 ps at SS are
       left for the wire and the offset between the copies' clocks, and ``pfe`` and
       ``pfe_1000`` differed by 36 ps of ``mesh_clk`` insertion at SS and 22 ps at FF, so mixed
       neighbours miss setup by about 6 ps or hold by about 14 ps unseen.
     - serious
     - The trial top takes both 350 ps budgets and their ``-min`` values from the limits,
       checks both ports on the late and the early side, times setup at SS and hold at SS and
       FF with each corner's insertion, and gives each copy its own ``mesh_clk`` port, so the
       east copy's clock is moved 30 ps early and 8 ps late. The integration notes state which
       grades may abut (Mesh rows).
     - ``make trial-top`` for both grades at the three offsets; ``make
       trial-timing-bad`` in CI (eight kinds of miss, four unreadable reports, limits without
       the ``mesh_out`` budget).
     - Met at every offset on the release 1.1.1 views: ``pfe`` setup +596.3 ps, hold
       +55.5 ps, ``mesh_in`` 200.8 ps; ``pfe_1000`` +568.4 ps, +64.5 ps, 260.4 ps. On the
       release 1.1 views the new check fails ``pfe_1000`` (bit 276 at 354.2 ps). The grades now
       differ by 36.8 ps of insertion at SS and 23.6 ps at FF, so a row holds one grade.
   * - DR-21
     - With only the limits locked, nothing keeps the release 1.1 testbench whole. A new case
       that fails on the released RTL could be met by editing a rule of the reference model,
       and a record of the bench's diff as a line count would not show it.
     - serious
     - No test, check, run or model rule is removed or loosened. The release record lists
       every removed or changed line of ``tb/``, ``tests/cases/bench/``, ``design.json`` and
       ``designs/`` since release 1.1, with its reason. The testbench of this release is
       locked after it.
     - ``runs/release_1_1_1.rst``, Testbench changes.
     - No line was removed. Four plusargs lines of each design file were lengthened, and
       the reference model gained one rule: a line for an entry transferred at or after its
       beat-0 edge is ignored.
   * - DR-22
     - Two planned additions fail on the netlists. The stream table's ``scan_en`` branch is
       behaviour of shift mode, and scan flops are inserted at layout, so a test that raises
       ``scan_en`` in traffic passes on the RTL and fails in gate simulation. Mutant 24 of the
       seed-9 draw needs 262,144 counted events, about seven times the longest run, repeated by
       gate simulation and every mutant. A deposit on the counter works only on the RTL.
     - serious
     - The ``scan_en`` branch is listed as unreached in functional runs
       (``signoff/pfe_block.toml``, coverage exclusion with its reason), and every run of the
       testbench asserts that ``scan_en`` stays 0. Mutant 24 is tested by traffic alone, timed
       at RTL and on the netlist first.
     - Coverage of both grades; the testbench assertion and its failure on a bad input; the
       seed-9 draw.
     - Coverage leaves out the two points of that line with the reason and reaches every other
       line and branch; no run raises ``scan_en``, and the assertion fails on a bad input.
       Mutant 24: the traffic test ``long_count`` (262,184 demand
       writes, then reads of ``LOOKUPS``) catches it, in 5.3 s on the RTL but 18.8 s on the
       synthesized and 67.6 s on the final netlist for one start, over the 40 s that sign-off
       allows all runs together. It stays out of the twelve runs, and the mutant stays listed
       with that argument.
   * - DR-23
     - Assuming that every fill names an entry in flight would prove the on-offer fill
       unreachable, though the interface states that a line for an entry not in flight is
       ignored. The unchecked case is a fill for a freed index that arrives while that index
       is on offer and taken by a new prefetch at the same edge. The staging copy loads the
       state the entry takes at that edge, so the old line could be written under the new
       prefetch's address.
     - serious
     - Directed cases with the index on offer and taken, on offer and not taken, and freed
       without an offer, each checked against the rule and the new prefetch's own fill, with
       a planted fault. The induction of DR-17 assumes only the obligations that the interface
       states.
     - ``fill_freed`` (seven variants) and ``fill_twice`` in the fill run; the fault
       ``fill_for_freed_index``; ``make proof-copies``, which assumes nothing of the issue unit
       or the tag pipe.
     - The cases fail on release 1.1 (DR-25).
   * - DR-24
     - The equivalence against release 1.0.1 can compare the new units with themselves, since
       old and new share module names, a package and the clock-gate wrapper. A bad input on the
       new side still fails, so the check does not show it. Bounds of 6 and 8 cycles may never
       reach the changed logic, and matching only shared outputs can leave new ones unchecked.
     - serious
     - The old side is taken by ``git archive`` of 828ef4c with its modules and package
       renamed. The target fails when an old file equals the new one or an output goes
       unmatched. One bad input is planted on the old side. Cover properties must be reached
       within the bound.
     - ``make equiv-release`` and ``make equiv-release-bad`` (``formal/``), outside CI
       for their run time.
     - Both pass: the prefetch side (data path, issue unit, queue and tracker) for 8
       cycles with 9 covers reached, the stream side for 6 cycles with 7, and the stream table's
       registered forms by induction. Each bad input fails, one on the old side, and a bound one
       cycle shorter leaves the on-offer fill unreached.
   * - DR-25
     - Found by the cases of DR-23 on release 1.1. A fill for freed index X whose beat 0 is
       sampled at the edge where a new prefetch P takes X was written under P's line with the
       stray data, and it freed P's entry, so P's own fill was ignored and a later read of P's
       line returned the stray data. The staging copy's in-flight flag took the allocation at
       the beat-0 edge and after it. Release 1.0.1 read the entry at the grant and had the same
       fault for an allocation between beat 0 and the grant.
     - serious
     - The copy's in-flight flag takes no allocation, and leaves out the transfer of the
       beat-0 edge, which a register of the last transfer holds (f6a9115, 4494a88). A line
       whose entry is not in flight at its beat-0 edge stays ignored, also when a new prefetch
       takes the index while the line is staged (``interface.rst``, Fill link).
     - ``fill_freed`` in the fill run; the fault ``fill_for_freed_index``; ``make
       proof-copies`` (``stays_dead``, ``not_fresh``) with its bad inputs.
     - The cases pass on the release 1.1.1 RTL. They fail on release 1.1, and on the first
       fix (f6a9115), which left out only later allocations because the copy loads one edge
       after beat 0 is sampled.


Review of release 1.2
=====================

The plan for release 1.2 (spare cells for metal-only changes, the sticky ``STATUS`` bit at
0x05 as the first such change in release 1.2.1, and timing models that agree with flat timing
under the chip SDCs) was reviewed against the requirements and the plan, across ordinary
operation, mode changes and budgets. Three serious and two minor faults were shown, all in the
spare-cell part, and the plan was corrected before the layout was changed. No fault was shown
in the part on the views. The wire delay in DR-28 was an estimate at the review, and the
specification derives it again (Spare cells).

.. list-table::
   :header-rows: 1
   :widths: 5 24 8 20 22 21

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - result
   * - DR-26
     - Spare flops left out of the chains break full scan once used. In release 1.2.1
       ``STATUS`` becomes a working register that no chain reaches, so after shift its value
       and the gates that set, clear and read it cannot be observed, and an exception written
       for unused spares would cover a live register.
     - serious
     - Spare flops are the design's scan flop, leaves of the ``clk`` tree, stitched into
       chains 0 to 5 with their data inputs tied, so a change rewires data and output only.
     - ``make scan-shift`` through every chain with the spares in, on the placed and the
       signed netlists; the spare flops per chain in the placed-design check and its failure
       on a flop taken out of its chain (``make check-spares-bad``).
     - Chains 0 to 5 hold 105, 93, 135, 69, 137 and 151 spare flops in ``pfe`` and 113, 94,
       129, 67, 149 and 135 in ``pfe_1000``, chains 6 and 7 none, so each ``clk`` chain holds
       1,434 or 1,435 flops. ``make scan-shift`` passes through all eight chains on the placed
       and the signed netlists of both grades, and the check fails on the flop taken out of its
       chain.
   * - DR-27
     - The sizing case held that every earlier fix was a few gates and at most one register.
       DR-17 added 66 flops, DR-18 eight compares and a one-hot select, DR-19 reworked 476
       endpoints. About 30 clusters of 14 cells on a 25 um grid hold about 30 flops in all,
       so a change of DR-17's size cannot be made in metal, and ``STATUS`` alone fills a
       cluster.
     - serious
     - The specification states the class that metal serves (up to about six flops and
       twenty gates in one unit of the controller logic, or two smaller changes there) and
       which changes need new base layers, and derives the cluster mix and count from it,
       denser near the staging, tracker, issue unit and stream table.
     - The specification (Spare cells); the count by kind and by cluster in the placed-design
       check and its failure on a cluster with a kind missing; release 1.2.1's change made
       from the spares.
     - Clusters of 15 cells (three flops, ten gates and a tie pair), 230 in ``pfe`` and 229 in
       ``pfe_1000``, so two clusters hold the class. They add 3,450 and 3,435 cells, 2.4% of the
       core and three points of utilization after placement. The check fails on a cluster
       without its XOR2. Release 1.2.1's change is not made yet.
   * - DR-28
     - At 1.0 GHz a spare about 25 um away costs more than the margin. About 50 um of added
       M2 or M3 and one spare gate on a tapped net take roughly 50 to 60 ps at SS, where the
       binding groups keep about +42 ps, so a mended endpoint would fail in ``pfe_1000`` and
       pass in ``pfe``. ``STATUS``'s set condition sits in the staging logic.
     - serious
     - A reach of about 10 um in those units and about 25 um elsewhere, x2 spares where the
       netlists use that drive, set conditions tapped at register outputs (``STATUS`` set one cycle
       late), and every metal-only change timed at SS on both grades.
     - The reach per unit region in the placed-design check and its failure on a region out of
       reach; setup of both grades after the release 1.2.1 change.
     - On the signed layouts of both grades the second-nearest cluster lies at most 10.0 um
       from a flop of the four units (limit 10.8 um) and 10.5 um from any other (limit
       21.6 um). The check fails when the clusters around the tracker are removed (23.8 um).
       Inverters, NOR2, XOR2 and buffers are x2, and NAND2, AOI22 and OAI22 x1, the drives that
       the netlists use. The wire cost is still an estimate, since no change has been routed or
       timed, and the setup after the change belongs to release 1.2.1.
   * - DR-29
     - ``STATUS`` had no reset term. Spare flops have no reset, so a read of 0x05 after a
       controller reset could return 1.
     - minor
     - Gate its data with the synchronized controller reset and count that gate.
     - A testbench read of 0x05 in the first cycles after each controller reset, in release
       1.2.1.
     - Belongs to release 1.2.1: the next-state NOR2 of the change takes the synchronized reset
       in both grades (Review of the release 1.2.1 plan).
   * - DR-30
     - One tie cell gives a cluster only one level. With tie-low alone a NAND2 or the AND side
       of an AOI22 cannot be used with one input, and tie-high alone blocks NOR2 and OAI22.
     - minor
     - A tie-high and a tie-low cell in each cluster.
     - The placed-design check's count by kind, which fails on a cluster without one of them.
     - Every cluster of both grades has its own tie-high cell (on the NAND2 and OAI22 inputs)
       and tie-low cell (on every other input), and the check fails on a cluster whose tie-high
       cell was removed.


Review of the release 1.2.1 plan
================================

The plan for release 1.2.1 (the sticky ``STATUS`` bit at 0x05, made in metal alone on the signed
databases of release 1.2 in both grades) was reviewed against the requirements, the plan and the
release 1.2 RTL, specification and sign-off configuration, across ordinary operation, resets and
mode changes, and budgets. Four serious and four minor faults were shown, and the plan was
corrected before the change was made. No run was made at the review. The delays in DR-32 were
estimates from the specification's wire figures, and the change's timing replaces them
(specification, Metal-only change: STATUS).

.. list-table::
   :header-rows: 1
   :widths: 5 24 8 20 22 21

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - result
   * - DR-29
     - See Review of release 1.2. ``STATUS`` had no reset term, and spare flops have no reset.
     - minor
     - The next-state logic takes the synchronized controller reset.
     - Testbench reads of 0x05 in the first cycles after each controller reset; the equivalence
       of the changed netlist with the patched RTL.
     - Both changed netlists are proved equal to the patched RTL, whose register clears on the
       reset. The testbench reads 0x05 after every controller reset and in the first cycle after
       the reset ends, and fails on a copy of the RTL without the reset term.
   * - DR-31
     - The read OR on the read data's bit 0 would force the way bit of a read hit to a line with
       ``la[7:0]`` = 0x05 while ``STATUS`` is 1, and the hit link would return way 1's line.
     - serious
     - The OR goes on the configuration data (``cfg_rd_data[0]``) ahead of the way select.
     - A testbench read hit to a line with ``la[7:0]`` = 0x05 while ``STATUS`` is 1; the
       equivalence; the timing of the read path to the data macros' address in both grades.
     - The OR sits ahead of the AO32 that selects the configuration data in both grades. The
       testbench case returns the read hit's own line, and fails on a copy with the OR on the
       payload bit. The read data keeps +181.5 ps (``pfe``) and +108.0 ps (``pfe_1000``) at SS
       on its paths to the payload and the data macros' address.
   * - DR-32
     - No register marks an ignored line, and a tap on the head select of ``stage_full`` and
       ``stage_live`` would load the fill loop, the binding group of ``pfe_1000``.
     - serious
     - The set term reads the staged copies' flags as registers: a slot that is full while its
       copy is not in flight. It is true for an ignored line and for nothing else, also at the
       edge at which a copy loads, and the RTL patch uses the same term.
     - The setup and hold of each source register's paths before and after the change, at SS
       and FF in both grades; the ignored-line cases of the testbench; the equivalence.
     - The four flags lose 8 to 13 ps of setup on their own paths and keep +288 ps
       (``pfe``) and +139.6 ps (``pfe_1000``) at SS; no path group moves by more than 1.2 ps.
       A copy of the RTL that sets from the head select fails the testbench.
   * - DR-33
     - The release's own spare check fails on the changed layout whatever the spare flop is
       called, and a renamed flop breaks the chain tracer and ``[frozen]``.
     - serious
     - Every name is kept. ``eco/status/`` lists the spares used, and the check of the changed
       layout holds those to their new nets and counts and measures only the unused ones.
     - ``make status-check`` on both changed layouts, and ``make status-check-bad``.
     - No cell is renamed. ``make status-check`` passes on both changed layouts with 13
       listed spares each, and fails on the bad copy with an unlisted spare wired and a listed
       pin back on its tie.
   * - DR-34
     - The planted faults would pass on the status configurations, because nothing rebuilt the
       patched copies after a fault was planted.
     - serious
     - Each fault of the status configurations is planted in ``rtl/`` and its build step
       (``make status-copies``) applies the status patch after it.
     - ``faults`` in both status configurations.
     - The five faults apply in that order, and ``faults`` passes 5 of 5 in both status
       configurations: each planted fault fails their bench.
   * - DR-35
     - The set edge was "one cycle later" than the fill's counter, so a write to 0x05 one edge
       after the set had no stated outcome.
     - minor
     - ``interface.rst`` gives the set edge from beat 0 and the first read that sees it.
     - Testbench writes to 0x05 whose clear lands one edge before, at and after the set;
       mutants on the patched RTL.
     - ``interface.rst`` gives the set at e+2 of beat 0 and the first read that returns 1.
       The testbench writes 0x05 with its clear one edge before, at and after the set; a copy in
       which the clear wins fails it.
   * - DR-36
     - Routing the changed nets again on M2 to M4 conflicts with M5 to M7 keeping every shape,
       where a changed net already has upper wiring.
     - minor
     - A changed net keeps its wiring; only the cuts and the new branches are drawn.
     - ``[frozen]`` layers in both status configurations, and ``make status-masks``.
     - Every changed net keeps all of its wiring. ``[frozen]`` keeps every shape on M5 to
       M7, V0 and V4 to V6 in both grades. On M1 the check counts each via's landing as a shape
       of its net, so the 28 changed nets of each grade stand under ``except`` with the reason;
       ``make status-masks`` finds the M1 mask unchanged.
   * - DR-37
     - The change needs about 18 to 20 cells, half of them NOR-type, so two clusters do not
       hold it.
     - minor
     - The specification states the clusters used.
     - The spares-used lists in ``eco/status/`` and the spare check.
     - The change takes 13 cells in four clusters (``pfe``) and five (``pfe_1000``),
       fewer than the plan's count, because it reuses two address decodes of the release.
   * - DR-38
     - A stray fill made legal in the message model would leave a fill misrouted by the model's
       own scheduler caught only through liveness.
     - minor
     - The stray fill is a message kind of its own; a fill from the model's scheduler for an
       entry not in flight stays an error.
     - ``make model``, with the broken variants of both models.
     - ``pfe_msg`` has the stray fill as a message kind of its own, and a second fill from its
       scheduler stays the error "fill for a tracker entry not in flight" (broken variant
       ``ONE_FILL_PER_PREFETCH``). ``pfe_pipe`` has the stray line with the staged copies in a
       configuration of its own. Both models run within five minutes.

