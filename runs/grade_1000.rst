Timing fixes for the 1,000 MHz grade
====================================

The first measurement (``grade_1000_first.rst``) showed that the released RTL meets 1.0 ns once
the flow repairs against that period, but with +46.2 ps at its worst, and that a layout repaired
for 1.111 ns fails 116 endpoints at 1.0 ns. The plan's review (DR-17 to DR-19) asked for every
path group to keep +42 ps at 1.0 ns on more than one build, because groups moved by up to 42 ps
between builds of nearly the same RTL. The RTL changes are listed in ``doc/spec.rst`` (RTL
freeze, Changes after release 1.0). Here we compare the builds made along the way.

Every figure below comes from ``make GRADE=pfe_1000 slack-groups`` on the named layout: the
DEF extracted as sign-off extracts it, timed at SS in the functional mode with ``clk`` at
1.0 ns. All builds ran from an empty build folder at four threads. Times are in ps.

Builds
------

=====  =============  ====================================================  ======  ======  =======
build  RTL commit     RTL                                                   worst   < +42   < +100
=====  =============  ====================================================  ======  ======  =======
R      828ef4c        release 1.0.1, layout repaired for 1.111 ns           -35.5   468     --
F      fae7bea        release 1.0.1, built at 1.0 ns                        +46.2   0       561
1      e98553c        staged entry copies (DR-17), final DEF before ECO     +38.2   2       740
2      caa3c8e        and the issue unit, queue and tracker (DR-18, DR-19)  +49.6   0       179
3      d0c1845        and the stream table (DR-19)                          +57.4   0       226
4      9cd438f        and the copies' lines loaded on offer                 +86.4   0       1
5      9cd438f        the same, in the frozen outline (release 1.1)         +70.6   0       243
R'     9cd438f        release 1.1, 900 MHz layout, grown outline            +17.6   9       --
=====  =============  ====================================================  ======  ======  =======

Builds 4 and R' came out on a die of 219.168 x 109.62 um and 219.744 x 109.89 um, because the
floorplan then sized the die from the synthesized area, which the stream table's changes had
grown by about 1,750 cells. Sign-off's outline goal failed on build 4 (24,025 um2 for at most
23,562). The floorplan now takes the frozen outline, 217.008 x 108.54 um, in both grades (flow
commit after 9cd438f), and build 5 is the layout that release 1.1 signs off, at 51.1%
utilization at the floorplan. Build R' is the 900 MHz grade's layout of the same RTL, timed at
1.0 ns: a layout repaired for the slower clock now fails no endpoint at the faster one, where
the release layout failed 116.

Groups by start point
---------------------

The worst slack of each group named by the review, in each build (a dash where the group had
no endpoint under the build's listing limit, which was +42 ps for R, +150 ps for build 4 and
+100 ps for the rest):

====================================  =====  =====  =====  =====  =====  ======  =====
start point                           R      F      1      2      3      4       5
====================================  =====  =====  =====  =====  =====  ======  =====
``stage_head_slot`` (fill loop)       -35.5  +61.0  +71.8  --     +81.2  +125.3  +86.2
``distance_reg``                      -10.8  +73.7  +60.7  +57.1  --     --      --
``threshold_reg``                     --     +84.4  +57.6  --     --     --      --
``previous_entry`` / ``region_read``  +28.8  +73.7  +94.4  --     +67.3  +128.8  +70.6
``pf_ready`` input                    +23.8  +46.2  +38.2  +74.2  +57.4  +117.1  +76.0
``row_event_row``                     -9.3   +79.5  +72.2  +67.9  +79.4  +122.8  +76.8
``wait_limit_reg``                    -3.6   +93.4  +71.9  --     +96.4  +128.1  --
``cand_la``                           +1.9   +91.1  +72.5  --     --     +120.0  +91.3
``sync_stage2`` to ``req_ready``      -18.2  +95.6  +58.4  --     +68.7  +86.4   +91.0
event counters (``count_q``)          --     --     --     +49.6  --     +111.9  --
====================================  =====  =====  =====  =====  =====  ======  =====

Named paths of build 5:

======================================  ======  ===========================================
path                                    slack   start and end
======================================  ======  ===========================================
tag read, compare, result register      +207.9  tag macro ``rd_out[6]`` to ``rsp_hit_q``
grant to the tag macros                 +93.0   ``stage_head_slot`` to tag macro ``we_in``
request link in (500 ps)                +217.1  ``req_valid`` to ``port_valid``
request link out (500 ps)               +91.0   ``sync_stage2`` to ``req_ready``
open-row snoop in (600 ps)              +153.9  ``row_open`` to ``row_event_mask[2]``
prefetch link in (550 ps)               +76.0   ``pf_ready`` to a counter's clock gate enable
prefetch link out (550 ps)              +81.1   ``pf_index[3]`` to ``pf_data[6]``
fill link in (450 ps)                   +106.3  ``fill_last`` to a beat-0 clock gate enable
hit link out (500 ps)                   +116.0  ``rsp_hit_q`` to ``hit_rsp_hit``
mesh in (350 ps)                        +416.6  ``mesh_in[316]`` to ``west_stage[316]``
mesh middle stage                       +269.9  ``west_stage[221]`` to ``east_stage[221]``
mesh out (350 ps)                       +244.4  ``east_stage[276]`` to ``mesh_out[276]``
======================================  ======  ===========================================

What each change did
--------------------

Fill loop (DR-17). The staged entry copies took the 32:1 read out of the loop. The grant into
the tag macros' write enable went from +73.1 (F) to +124.0 (2), +125.3 (4) and +93.0 (5). Its
worst path in build 4 runs from the head pointer through the head slot's copy (a 2:1 select at a fanout of
13), the fill set, the pending-way compares and the victim into ``we_in``, 16 cells.

Prefetch output (DR-18). With both choices complete and ``pf_ready`` as their last select, the
input's path to ``pf_la`` left the list. In build 3 ``pf_ready`` still reached the copies' lines
(+57.4, through the allocation compare and a buffer at a fanout of 31 into 33 enables). Loading
the copies' lines on offer, as the entries are, left it the in-flight and stale bits alone:
+117.1 in build 4, through an AND, two buffers and the flag's OR, and +76.0 in build 5, into the
``PREFETCHES`` counter's clock gate.

Stream table and queue (DR-19). The registered room and prefetching flags took ``distance_reg``
and ``threshold_reg`` out of the entries' paths. Their groups had 181 and 11 endpoints under
+100 ps in F and none in builds 3 and 4. The registered region entry of cycle 3
(``region_read``) replaced ``previous_entry``: +67.3 in build 3, +128.8 in build 4 and +70.6 in
build 5, through a 16-way buffer, the field select, the offset arithmetic and the update select. Loading a free
queue slot before the duplicate check took ``cand_la`` from +72.5 (1) to +120.0 (4).

Spread between builds. Builds 3 and 4 differ only in the copies' line load, yet
``region_read`` moved by 61 ps and ``sync_stage2`` to ``req_ready`` by 18 ps. The smallest
figure of any group over builds 2 to 5 is +49.6 (an event counter's 32-bit increment in build
2), so every group kept +42 ps on every build made after DR-18, and the release build keeps
+70.6. The counters and ``req_ready`` had no change: the counter's increment was mapped as a
chain of OR gates in build 2 and in R' (+17.6 at 1.0 ns), and ``req_ready`` is the ready
register ANDed with the synchronized reset, which reaches it at the end of the reset's buffer
tree.

What was not run
----------------

The figures are the flow's timing on sign-off's extraction, functional mode at SS only; sign-off
itself judged build 5 (``release_1_1.rst``), and build 4 in a run whose outline goal failed.
Builds 1 to 3 were not signed off. Build 1 was
timed on its DEF before the ECO round, the others after it.
