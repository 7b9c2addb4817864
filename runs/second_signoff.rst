Second full sign-off run: SIGNOFF PASS
======================================

Two RTL changes followed the first run, each with its reason: the bank mask of the precharge
event (DR-15, commit e3ccb1e) and the hit-read-first rule that closes DR-3 (commit 84a076e). The
flow gained the hold ECO round (commit 554389d), and the signed layout is now its output,
``pfe_eco``.

Layout of the precharge mask alone
----------------------------------

The RTL of e3ccb1e went through ``make finish`` (four threads, synthesis to GDS in 3 min 53 s)
and ``signoff run signoff/pfe.toml -j 6 --only`` all but the function checks (29 minutes), on the
final database without an ECO. Verdict SIGNOFF PARTIAL, every check run passed: setup +64.4 ps
(func SS), hold +8.3 ps (FF), power 54.9 mW, 26,297 synthesized cells. The mask added about 230
cells, and the floorplan script gave the same die, 217.08 x 108.54 um.

The signed layout
-----------------

The RTL of 84a076e (the mask and the hit-read-first rule) and the flow of 554389d: ``make finish
eco views check-views routed-picture`` at four threads, 5 min 58 s from synthesis to the views.

========================  =============  ==============  ====================================
flow report (ps)          routed         after the ECO   note
========================  =============  ==============  ====================================
clk setup, SS             +75.9          +75.8
clk hold, SS / FF         +12.3 / +7.1   +40.8 / +18.0
mesh_clk setup, SS        +288.6         +288.6
mesh_clk hold, SS / FF    +35.7 / +8.8   +45.2 / +17.8
cells                     39,671         41,350          taps and fill aside
========================  =============  ==============  ====================================

The ECO round found 146 endpoints under its 15 ps hold margin in each mode, added 1,679 hold
buffers with no unchanged cell moved, and routed them with 0 router and 0 antenna violations.
Its own extraction rates hold about 4 ps better than sign-off's (see below), so the round leaves
about 13 ps at sign-off rather than 15.

Sign-off
--------

``signoff run signoff/pfe.toml -j 8 --record`` on a clean clone of commit 3c3a5c6 with the build
above, 31 minutes. Verdict **SIGNOFF PASS**: 29 checks passed; not applicable antenna (the kit
has no antenna rules), rebuilt, levels, faults and record (the run wrote ``runs/signoff.csv``).

===========  ========  ====================================================================
check        result    figures and lines of the report
===========  ========  ====================================================================
lock         pass      2 of 2
design       pass      14 of 14
size         pass      26,109 cells, buffers and ties aside (at most 141,000)
structure    pass      7 of 7; the 10 fixed ``pf_data`` bits are listed under ``[[allow]]``
equiv        pass      654 outputs, 8,423 registers, 704 macro inputs proved equal
rtl          pass      654 outputs, 8,427 registers proved equal to the RTL
crossings    pass      3 of 3, both resets through their synchronizers
frozen       pass      7 of 7: the ECO left logic, placement, ports, pins, outline and clock
                       tree of ``pfe_final`` unchanged
placement    pass      4 of 4
macros       pass      11 of 11
grid         pass      7 of 7
routing      pass      0 of 42,688 nets open, 0 shorts, 0 violations, nothing above M7
power        pass      55.28 mW on ``+test=workload`` at SS
ir           pass      VDD 2.67% (16.8 mV at tag way 1), VSS 2.38% (15.0 mV), limit 3%
drc          pass      3 of 3; 44,122 markers in 11 rules that stock blocks break too
lvs          pass      0 of 42,690 nets open, 0 shorts, 0 of 1,361 ports without label
corners      pass      11 of 11
parasitics   pass      3 of 3
slack        pass      setup +97.6 ps (func SS), hold +13.5 ps (FF), 36 of 36
clocks       pass      port skew 24.9 ps of 55.6 (clk, SS), slew 25.8 ps (at most 60)
electrical   pass      13 of 13; worst slew 0.256 ns against 0.32
sdc          pass      23 of 23
constrained  pass      19 of 19; the resets are timed by ``set_max_delay`` alone
exceptions   pass      3 of 3
bench        pass      16 of 16
coverage     pass      lines 100% (606 of 606), branches 99.6% (248 of 249)
mutants      pass      28 of 30 (one proved equivalent), control 20 of 20
gatesim      pass      24 of 24, synthesized and final netlists, from three random starts and
                       all ones
goals        pass      4 of 4: ``hit_line_rate_pct`` 50 in every phase
===========  ========  ====================================================================

From the report::

    PASS  slack        36 of 36 items passed, 262 s
    PASS  frozen       7 of 7 items passed, 288 s
    PASS  ir           2 of 2 items passed, 1157 s
    PASS  drc          3 of 3 items passed, 1295 s
            note: the deck ran on 49 of the die's 242 windows; --seed draws others
    PASS  goals        4 of 4 items passed, 0 s
    figures: ... synth_cells=26129 die_area_um2=23562 core_area_um2=22174 cell_area_um2=6281.3
      wire_length_um=3.8142e+05 power_mw=55.276 period_ns=1.111 setup_slack_ns=0.097619
      hold_slack_ns=0.013473 ...
    SIGNOFF PASS pfe: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The worst setup path runs from the stream table's candidate register to a queue slot's wait
counter; the worst hold at FF is a ``fill_data`` input into a staging beat register. The
project's own checks on the same build passed: ``make xcheck check-floorplan check-layers
check-views`` and ``make scan-shift slvt-share CHECK_NETLIST=build/flow/pfe_eco.v``.

The testbench of this run was that of commit 3c3a5c6. Of the two mutants that survived (20, the
offer rotation between entries 3 and 18; 21, the reset of one recency bit of the stream table),
``+test=rotation`` of commit b6b4a57 catches mutant 20, and ``+test=wait_limit`` covers the last
branch. Mutant 21 removes a reset value that every allocation rewrites before all 20
entries are valid, the only time the recency order decides anything, so no port shows it; the
sign-off's equivalence proof of it did not finish.

Rebuilt from a clean checkout
-----------------------------

``make signoff`` on a fresh clone of commit 60bfbfc, with an empty build folder, 35 min 53 s:
synthesis through the ECO and its GDS at four threads, then ``signoff run signoff/pfe.toml -j 8``
and the project's own checks. The flow wrote a signed DEF byte for byte equal to the one above.
Verdict **SIGNOFF PASS**, 30 checks passed, ``record`` among them (25 of 25 figures within 2% of
``runs/signoff.csv``); not applicable antenna, rebuilt, levels and faults. ``xcheck``,
``check-floorplan``, ``check-layers``, ``check-views``, ``scan-shift`` (8 chains, 2,850 shifts)
and ``slvt-share`` (2.14%) passed, and ``make`` ended with status 0.

The testbench then moved on (commits b6b4a57 and 548736f: the rotation, wait-limit and
fill-yield tests), so the checks that read it ran again on that clone at commit fae1e83, on the
same layout: ``signoff run signoff/pfe.toml -j 8 --only
lock,design,bench,coverage,mutants,gatesim,goals,record`` passed all eight: bench 16 of 16,
coverage 100% of lines and of branches (249 of 249), mutants 29 of 30 (one proved equivalent)
and control 20 of 20, gatesim 24 of 24, goals 4 of 4, record 11 of 11. The survivor is
mutant 21, below.

Three faults of this design were then listed in ``signoff/pfe.toml`` (commit 5d1c0b0), each a
patch in ``tests/faults`` that takes out one review fix. ``signoff run signoff/pfe.toml -j 8
--only faults`` (4 min 42 s) caught all three in the bench: without the demand block behind a
waiting fill a read of a line that is certainly in the buffer misses (``+test=workload``);
with the precharge mask ignored a line of bank 5 is sent while its row is closed
(``+test=precharge``); and without the hit-read-first rule a read's result comes one edge later
than the tag-port order of the specification (``+test=fill_yield``).

Final run
---------

``make signoff`` on a fresh clone of commit 7c65f95 (the testbench, the faults and the records
above), with an empty build folder, 38 min 50 s. The signed DEF was again byte for byte the
same. Verdict **SIGNOFF PASS**, 31 checks passed (``faults`` 3 of 3 and ``record`` 25 of 25
among them); not applicable antenna, rebuilt and levels. Coverage 100% of lines (606) and
branches (249), mutants 29 of 30 (one proved equivalent; the survivor is mutant 21) and control
20 of 20, gatesim 24 of 24, bench 16 of 16, goals 4 of 4; setup +97.6 ps, hold +13.5 ps, IR
2.67%, power 55.3 mW as above. The own checks passed and ``make`` ended with status 0. Commit
c45950e after it changed only when synthesis reruns (on content, not dates).

The reference model then held every fill to the interface's bound (commit d2d1cc4), and the
checks that read the testbench ran again on the clone of the final run, pulled to d2d1cc4, on the
same layout: ``signoff run signoff/pfe.toml -j 8 --only
lock,design,bench,coverage,mutants,gatesim,goals,record,faults`` passed all nine. Bench 16 of 16
with unchanged figures, coverage 100% of lines and branches, mutants 30 of 30 (one proved
equivalent; sign-off set mutant 21 aside by its rule, without proof, and drew another), control
20 of 20, gatesim 24 of 24, goals 4 of 4, faults 3 of 3, record 11 of 11.

What it shows
-------------

The block meets every limit and goal with the two RTL changes in. Setup moved from +74.0 ps in
the first run to +97.6 ps, with the worst path now in the stream table; the cause was not
traced. The ECO doubled the FF hold margin (6.4 to 13.5 ps) for 1,679 buffers, which leaves room for the hold that flat timing of a top takes
from a block. The IR drop and power rest on the SRAMs' stated powers and typical views, and are
estimates.

The flow's hold figure after the ECO (+17.8 ps) reads about 4 ps better than sign-off's
(+13.5 ps). In a trial of the round on the layout of the first run the difference was traced to
the flow's extraction: one input net got 13.6 fF there against 10.1 fF at sign-off, and the
flow's timer on sign-off's parasitics matched sign-off to 0.01 ps. Repairing against sign-off's
parasitics gave +17.1 ps in that trial, but needs a sign-off run before the ECO, so the flow
keeps its own extraction (``ECO_SPEF`` in ``flow/eco.mk`` takes another file).
