Release 1.0.1: the victim choice and the wait counter under test
================================================================

Release 1.0 passed sign-off with the default draw of mutants, but three other draws on the same
build left survivors that the testbench should have caught: the pseudo-LRU bits of single sets,
the wait counter and drop choice of single candidate-queue slots, and the pending-way rule. The
RTL did not change for release 1.0.1. The reference model, three new tests and the specification
of what they cover did, and the release sign-off ran again on a clean clone.

Draws on release 1.0
--------------------

``signoff run signoff/pfe.toml -j 4 --only mutants --seed S --out build/signoff/base_seedS`` on
commit 432f96b (the release commit 79743ec with its run records), one folder a seed, about six
minutes each. What each survivor changes was read from ``mutants/mutated.v``, where every mutant
sits behind one bit of a select:

=====  ==========  ===========  ===================================================================
seed   all         control      survivors
=====  ==========  ===========  ===================================================================
7      27 of 30    19 of 20     6: slot 2's wait counter never counts; 19: in set 62 a fill of way
                                0 or 1 inverts bit 2; 20: reset clears set 31 in place of set 27;
                                99: reset leaves set 37's bits as they were
8      26 of 30    17 of 20     2: slot 6 is never dropped; 8 and 30: a fill's touch of way 2 or 3
                                sets bit 2 wrong in sets 14 and 29; 16: a configuration read in
                                hit-queue slot 0 counts as a pending read hit; 95, 99, 100: reset
                                leaves sets 16, 48 and 38 as they were
9      27 of 30    18 of 20     8, 24, 25, 101 (below); 107: reset leaves set 45 as it was
=====  ==========  ===========  ===================================================================

Mutant 99 of seed 7 inverts the enable of set 37's reset write. The write of the next value
follows it in the same process and wins while the block runs, so the only effect is that a reset
leaves the set's bits as they were. Most survivors touch one set out of 64 or one slot out of 8.
``wait_limit`` used slot 0 alone, and no old test held a line in two ways after a reset, which is
the only way a reset value of the bits can show (below).

What changed
------------

* The reference model replays each set's fills and demands since the last reset in the order
  that the specification fixes, and requires every read whose timing is certain to hit or to
  miss (``doc/spec.rst``, Model checking, last paragraphs). A read sees a fill with beat 0 at e
  exactly when its cycle 3 ends at e+5 or later. The model gives up on a set until the next
  reset once a read hit meets a fill's grant window, a read hit may still be pending at a fill,
  or a fill may be dropped. It judged 16 to 4,097 reads a run on the old tests and passed them
  all.
* ``+test=victim`` (in the ``write_read`` run) fills four lines in every set, touches them in
  an order of each set's own, writes a fifth and a sixth line, reads all six back, and in four
  sets writes the fifth at the edge of a read hit of its victim way. Then, after each of two
  controller resets, it holds one line in two ways: A, B, B again, a read of B, C, then a read of
  A. From bits 000 A stays. From any start with bit 0 set, C replaces it. A reset value of bits 1
  or 2 cannot show at the ports, because swapping the ways of a pair changes nothing that a read
  can see. The step runs twice because a set that a reset did not clear may have started the test
  with its halves swapped.
* ``+test=wait_drop`` (in the ``config`` run) fills all eight queue slots with candidates of a
  closed row at ``WAIT_LIMIT`` 7, 255, 1 and 0, pins every drop edge with reads of
  ``CAND_DROPS`` two edges apart in two passes, and then opens the row, where no dropped line may
  be sent.
* ``+test=cfg_pending`` (in the ``config`` run) sets ``AGE_PERIOD`` to a value that reads as
  ``{set, way}`` of a fill's set and victim, holds a read of it in the hit queue behind hits to
  other sets while the fill is granted, in each of the four queue slots in turn, and requires the
  fill to take that way.

The twelve runs took 4.6 s together in the release run below (walltime in the bench logs) and
those of release 1.0 took 6.6 s in a bench run beside three draws, so the load of the machine
moves these figures more than the tests do. ``write_read`` grew from 603 to 8,713 edges and
``config`` from 1,695 to 3,680, about a tenth of all edges.

Three faults of the same-edge case were built by hand in a scratch copy of the RTL, never
committed: the victim chosen after the hit's touch, the cycle-3 hit's way not pending, and the
fill's touch applied before the hit's. The second fails at once on wrong data. With no read right
after the fifth fill the first passed, because the sixth fill leaves the same lines held, and a
read of all four lines then missed the third, because it rewrites the bit that differs. The test
now reads the two lines of the other half next, and the bench fails on all three.

Each test on its mutant
-----------------------

The lines below are from sign-off's own repeat of each mutant (``mutants/runs/NUMBER.log``, run
by ``NUMBER.log.cmd``) in the draws on commit 828ef4c, with the run that failed first. Mutant 19
fails first in ``workload``, through the model. Its ``write_read+victim`` run, started by hand
from the same build with ``+signoff_mutant=19``, fails as well: ``[edge 2924] read of line
0817885be accepted at 2921 misses, but the pseudo-LRU order keeps it in way 2 of set 62``.

=========  ===============  ==========================================================================
mutant     run              first failure
=========  ===============  ==========================================================================
7 / 6      config chain     [edge 1798] configuration read of 15 accepted at 1793 returns 3, the test
                            expects 4
7 / 19     workload         [edge 2653] read of line 0802801be accepted at 2650 misses, but the
                            pseudo-LRU order keeps it in way 2 of set 62
7 / 20     write_read chain [edge 8299] read of line 0817d561b accepted at 8296 misses, but the
                            pseudo-LRU order keeps it in way 0 of set 27
7 / 99     write_read chain [edge 8319] ... line 0817d5625 ... way 0 of set 37
8 / 2      config chain     [edge 1802] configuration read of 15 accepted at 1797 returns 7, the test
                            expects 8
8 / 8      write_read chain [edge 2536] ... line 08178240e ... way 2 of set 14
8 / 16     config chain     [edge 3378] read of line 080b10386 accepted at 3375 misses, but the
                            pseudo-LRU order keeps it in way 0 of set 6
8 / 30     write_read chain [edge 2660] ... line 08178449d ... way 2 of set 29
8 / 95     write_read chain [edge 8277] ... line 0817d3590 ... way 0 of set 16
8 / 99     write_read chain [edge 8341] ... line 0817d76b0 ... way 0 of set 48
8 / 100    write_read chain [edge 8321] ... line 0817d5626 ... way 0 of set 38
9 / 107    write_read chain [edge 8335] ... line 0817d76ad ... way 0 of set 45
=========  ===============  ==========================================================================

The reset mutants fail in the second step after a reset (edges near 8,300), as the test expects
for a set that the first reset left with its halves swapped.

Draws on release 1.0.1
----------------------

The same three commands on commit 828ef4c, at ``-j 2`` each beside the release run:

=====  ==========  ===========  ================
seed   all         control      survivors
=====  ==========  ===========  ================
7      30 of 30    20 of 20     none
8      30 of 30    20 of 20     none
9      27 of 30    19 of 20     8, 24, 25, 101
=====  ==========  ===========  ================

The four that stay cannot be shown at the ports by a run that fits the bench. Sign-off's verdict
for each is "survived": its proof of equivalence did not finish (``proofs/proofN.log`` empty).

* 8 ties the chip enable of way 3's tag macro to 1. The macro then also writes while reset holds
  the init walk, zeros into a set that the walk clears again before any demand or fill can use
  the tag port, and it reads in idle cycles. A demand's compare in cycle 2 uses the read of its
  own cycle 1, in which all four macros are enabled anyway, and the compare of any other cycle
  reaches only registers whose every use is qualified by a demand.
* 24 holds bit 18 of the hit queue's payload at 0. Only a configuration read's value uses that
  bit, the settings registers are at most 16 bits wide, and a counter reaches 2^18 only after
  262,144 events, at most one a cycle. That is seven times the longest run now, and gate
  simulation and the mutants repeat every run.
* 25 and 101 change the reset value of one bit of the stream table's recency matrix (row 5,
  columns 19 and 15). The matrix decides only while all 20 entries are valid, every entry is
  invalid after reset and becomes valid only through a touch, and a touch of entry i or j
  rewrites ``older[i][j]``. This is the argument of mutant 21 in ``runs/second_signoff.rst``.

Release sign-off
----------------

``make signoff`` on a clean clone of the release commit 828ef4c, with an empty build folder,
rebuilt the layout, ran ``signoff run signoff/pfe.toml -j 8 --release --out build/signoff/full``
and then the project's own checks on the signed layout, in 38 min 25 s, beside the three draws
above. The clone sat beside the lock folder, so ``lock`` compared the locked limits (2 of 2). The
DEF and GDS are byte for byte those of the release 1.0 run, since the RTL and the flow did not
change. Every figure lay within the record's 2%, so ``runs/signoff.csv`` was not renewed.

::

    PASS  lock         2 of 2 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  equiv        6 of 6 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  grid         7 of 7 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  crossings    3 of 3 items passed
    PASS  frozen       7 of 7 items passed
    PASS  placement    4 of 4 items passed
    PASS  lvs          7 of 7 items passed
    PASS  bench        16 of 16 items passed
    PASS  macros       11 of 11 items passed
    PASS  power        4 of 4 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
    PASS  sdc          23 of 23 items passed
    PASS  mutants      2 of 2 items passed
    PASS  rtl          6 of 6 items passed
    PASS  goals        5 of 5 items passed
    PASS  faults       4 of 4 items passed
    PASS  record       25 of 25 items passed
    SIGNOFF PASS pfe: 31 passed; not applicable: antenna, rebuilt, levels

    XCHECK PASS: control outputs known from controller edge 7 and mesh edge 10 to the end
    floorplan check: all passed
    layers: build/flow/pfe_eco.gds and build/flow/pfe_eco.def, 0 failures
    views: 0 failures
    SCAN SHIFT PASS: 8 chains, 2850 shifts
    SLVT SHARE PASS (877 of 39761 instances, 2.21%)

=================================  ===================  ===================
figure                             release 1.0          release 1.0.1
=================================  ===================  ===================
setup, func SS                     +75.8 ps             +75.8 ps
hold, FF / SS (both modes)         +15.0 / +26.3 ps     +15.0 / +26.3 ps
port skew                          24.7 ps              24.7 ps
static IR drop, worst rail         2.66%                2.66%
power on the workload at SS        54.8 mW              54.8 mW
mutants, default draw              30 of 30, 20 of 20   30 of 30, 20 of 20
coverage, lines and branches       100%, 100%           100% (604), 100% (247)
gate simulation                    24 of 24             24 of 24
=================================  ===================  ===================

In this run's default draw sign-off proved mutant 21 of the stream table (the reset of one
recency bit, survivor of the second sign-off) equivalent, along with mutant 4.

``.ci/run`` on a clean clone of 828ef4c with an empty home folder passed 20 steps of 20 in
8 min 27 s, beside the release run.

Not run for this release: ``make model`` and ``make trial-top``, since neither the RTL nor the
flow changed. Release 1.0 (79743ec) was not rebuilt from its own tag. From 79743ec to 828ef4c only
``tb/``, ``design.json``, ``doc/``, ``runs/`` and the README changed, and the layout rebuilt here
is byte for byte the one of the release 1.0 run.
