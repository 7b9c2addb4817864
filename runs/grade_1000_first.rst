First measurement of the 1,000 MHz grade
========================================

We built ``pfe_1000`` from the released RTL and flow with only the period of ``clk`` changed
(commit fae7bea, ``make GRADE=pfe_1000 eco`` from an empty build folder, four threads) and timed
the result with ``make GRADE=pfe_1000 slack-groups SLACK_STAGE=eco`` (``flow/slack_groups.tcl``
of ea98b8e). That target extracts the ECO round's DEF as sign-off does (``flow/extract.tcl``)
and times the functional mode at SS with the block's constraints at 1.0 ns. For comparison we
timed the 900 MHz release layout at 1.0 ns the same way, after rebuilding it from the same
commit (``make eco``, then ``make GRADE=pfe_1000 FLOW_DIR=build/flow SLACK_STAGE=eco
slack-groups``). Times are in ps.

The two layouts
---------------

The release layout was repaired against 1.111 ns, so at 1.0 ns it fails much as the plan's
timing review found (116 failing endpoints here, 107 there; 468 under +42 ps, 476 there). The
grade built at 1.0 ns is repaired against its own period. Its synthesis, placement and repair
met 1.0 ns with no failing endpoint and none under +42 ps, with 2.0% SLVT cells.

======================================  =================  ==================
figure (SS, ``func``)                   release at 1.0 ns  ``pfe_1000`` built
======================================  =================  ==================
worst setup slack                       -35.5              +46.2
failing endpoints                       116                0
endpoints under +42 ps                  468                0
endpoints under +100 ps                 --                 561
grant to the tag macros                 -12.1              +73.1
``sync_stage2`` to ``req_ready``        -18.2              +95.6
======================================  =================  ==================

So the period alone did not break the grade. But the margin left is thin where the plan's review
pointed, and the same groups lead both layouts. The build-to-build spread of up to 42 ps
(``worst_paths.rst``) is larger than what the worst group keeps, so the fixes below are still
needed to hold +42 ps on every build.

Endpoints by start point
------------------------

Endpoints under +100 ps in the grade's own layout, and under +42 ps in the release layout at
1.0 ns, by the register or port that starts their worst path:

==================================  ====================  ====================
start point                         ``pfe_1000``, <+100   release, <+42
==================================  ====================  ====================
``u_data_path.stage_head_slot``     164 (worst +61.0)     209 (110 fail, -35.5)
``u_config.distance_reg``           181 (+73.7)           183 (2 fail, -10.8)
``u_stream_table.previous_entry``   121 (+73.7)           22 (+28.8)
``pf_ready`` input                  66 (+46.2)            14 (+23.8)
``u_config.threshold_reg``          11 (+84.4)            --
``u_issue.row_event_row``           8 (+79.5)             17 (1 fail, -9.3)
``u_stream_table.cand_la``          6 (+91.1)             14 (+1.9)
``u_config.wait_limit_reg``         1 (+93.4)             8 (2 fail, -3.6)
``u_reset_sync.sync_stage2``        1 (+95.6)             1 (1 fail, -18.2)
``u_issue.pf_index``, ``fill_id``   2 (+86.8)             --
==================================  ====================  ====================

Named paths in the grade's layout:

======================================  ======  ===========================================
path                                    slack   start and end
======================================  ======  ===========================================
tag read, compare, result register      +253.4  tag macro ``rd_out[9]`` to ``rsp_hit_q``
grant to the tag macros                 +73.1   ``stage_head_slot`` to tag macro ``we_in``
request link in (500 ps)                +204.7  ``req_data[39]`` to ``port_data[39]``
request link out (500 ps)               +95.6   ``sync_stage2`` to ``req_ready``
open-row snoop in (600 ps)              +163.9  ``row_valid`` to ``row_event_valid``
prefetch link in (550 ps)               +46.2   ``pf_ready`` to ``pf_la[12]``
prefetch link out (550 ps)              +177.2  ``pf_index[0]`` to ``pf_data[3]``
fill link in (450 ps)                   +98.8   ``fill_id[11]`` to a beat-0 clock gate enable
hit link out (500 ps)                   +178.1  ``rsp_hit_q`` to ``hit_rsp_hit``
mesh in (350 ps)                        +434.1  ``mesh_in[186]`` to ``west_stage[186]``
mesh middle stage                       +334.1  ``west_stage[252]`` to ``east_stage[252]``
mesh out (350 ps)                       +243.2  ``east_stage[287]`` to ``mesh_out[287]``
======================================  ======  ===========================================

The compare half of the tag loop keeps 253 ps, so the loop binds in the grant, as the plan's
review found. The mesh keeps its 1.0 ns clock in both grades and its figures did not move.

Worst path of each group
------------------------

Each line is a cell output with its fanout and the arrival after it. Clock insertion is the
launch register's clock arrival; the capture side adds the period, its own insertion, 30 ps of
uncertainty, the reconvergence credit and the setup time.

``stage_head_slot`` to ``ready_q`` (+61.0). The head pointer selects the staged fill's tracker
index, which selects the entry's in-flight flag through the 32:1 multiplexer. The flag makes the
fill's data-port claim, which holds off the hit read, whose issue the request credits count:

=======================================  ========================  ==  =====  =======
stage                                    cells                     fo  delay  arrival
=======================================  ========================  ==  =====  =======
``stage_head_slot`` clock to QN          SDFHx1                    1   70.6   304.9
head pointer buffers and index select    BUFx6f OR2 OAI22 INV INV  13  163.4  468.3
entry flag, 32:1 multiplexer             AO32 AO221 AO32 OAI21     2   152.9  621.2
fill request, data port busy, hit issue  AO32 OR3 OA21             6   135.5  756.7
credit count and compare                 INV FA FA AO21 FA         2   251.7  1008.4
``ready_next`` into ``ready_q``          INV OR3 AND4              1   93.1   1101.5
=======================================  ========================  ==  =====  =======

``distance_reg`` to a stream entry (+73.7). The distance reaches every entry's ``ahead <
distance`` compare through an inverter at a fanout of 40, then the rotating pick among the
offerable entries (an inverter at a fanout of 33), the picked entry's fields and the offer
adders, into ``stream_q`` of entry 19 (27 stages, 774 ps of data path).

``previous_entry`` to a stream entry (+73.7). The previous read's entry selects the region entry
(an inverter at a fanout of 40), whose fields feed the offset subtraction, the stride compare
and the update multiplexer at a fanout of 20 (22 stages, 763 ps).

``pf_ready`` to ``pf_la[12]`` (+46.2). The input arrives at 804.6 ps (550 ps of budget after the
mean clock arrival). Ready and valid make the transfer, which switches the pick between the held
slot and the next one (a buffer at a fanout of 30) ahead of the 33-bit AND-OR that loads
``pf_la``: 309 ps from the pin to the register.

``threshold_reg`` to ``rotate_mask[18]`` (+84.4). The threshold compare of every entry's
confidence (an AO21 at a fanout of 20) feeds the same offer pick as the distance.

``row_event_row[14]`` to ``pf_slot[7]`` (+79.5). The registered event's row is compared with
each queued candidate's row (three OR5 levels), which decides the slot's open flag, the ready
slots, the oldest-ready pick and the load of ``pf_slot``.

``cand_la[7]`` to ``slot_open[2]`` (+91.1). The candidate's line reaches the tracker's 32 and
the queue's 8 line compares through buffers at fanouts of 19, 49 and 24, then the insert
decision and the slot's state.

Grant to the tag macros (+73.1). The same head pointer and entry select as the first path, then
the fill set, the hold compare and the victim choice into the write enable ``we_in``.

Tag read and compare (+253.4). The macro's clock-to-output (239.8 ps, derated 10%), the XOR and
AND tree of the 27-bit compare, and the hit into ``rsp_hit_q``.

What was not run
----------------

Only the functional mode at SS was timed here, from the router's layout with sign-off's
extraction, not by sign-off itself. The grade's first sign-off figures follow the RTL changes.
