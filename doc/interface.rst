===========================
``pfe`` ports and registers
===========================

``pfe`` talks to three neighbours. The controller's front end sends it a copy of every demand
and every configuration packet on the request link and takes results and lines on the hit link.
The scheduler takes prefetch reads on the prefetch link, reports activates and precharges on
the open-row snoop, and returns prefetched lines on the fill link. The on-die mesh passes
through on ``mesh_in`` and ``mesh_out``. The engine's internals are described in ``spec.rst``.


Edges and cycles
================

Edges of ``clk`` are numbered. "At edge n" means the value sampled at that rising edge. A
request is accepted at edge n when ``req_valid`` and ``req_ready`` are both 1 at edge n. The
cycle that ends at edge n is its cycle 0, the cycle after edge n is its cycle 1 (ending at edge
n+1), and so on. The same holds on the other valid/ready link, the prefetch link, where a
transfer happens at an edge with ``pf_valid`` and ``pf_ready`` both 1. Links without a ready
(open-row snoop, fill, hit) move one beat or event at every edge at which their valid is 1.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 10 8 46

   * - port
     - width
     - dir.
     - clock
     - edge
     - meaning
   * - ``clk``
     - 1
     - in
     -
     - north
     - controller clock, 1.111 ns (``pfe``) or 1.0 ns (``pfe_1000``)
   * - ``rst_n``
     - 1
     - in
     - async
     - north
     - controller-domain reset, active low
   * - ``mesh_clk``
     - 1
     - in
     -
     - north
     - mesh clock, 1.0 ns, asynchronous to ``clk``
   * - ``mesh_rst_n``
     - 1
     - in
     - async
     - north
     - mesh-domain reset, active low
   * - ``req_valid``
     - 1
     - in
     - ``clk``
     - north
     - a request is offered
   * - ``req_ready``
     - 1
     - out
     - ``clk``
     - north
     - the engine can accept a request, driven from a register
   * - ``req_data``
     - 64
     - in
     - ``clk``
     - north
     - request packet
   * - ``row_valid``
     - 1
     - in
     - ``clk``
     - north
     - an open-row event, at most one a cycle, no ready
   * - ``row_bank``
     - 6
     - in
     - ``clk``
     - north
     - bank of the event
   * - ``row_open``
     - 1
     - in
     - ``clk``
     - north
     - 1 for an activate, 0 for a precharge
   * - ``row_addr``
     - 20
     - in
     - ``clk``
     - north
     - activated row; for a precharge, bits [5:0] are the bank mask and bits [19:6] are
       ignored
   * - ``pf_valid``
     - 1
     - out
     - ``clk``
     - north
     - a prefetch read is offered
   * - ``pf_ready``
     - 1
     - in
     - ``clk``
     - north
     - the scheduler accepts the offered prefetch
   * - ``pf_data``
     - 48
     - out
     - ``clk``
     - north
     - prefetch read in demand-read format
   * - ``fill_valid``
     - 1
     - in
     - ``clk``
     - south
     - a fill beat, no ready
   * - ``fill_last``
     - 1
     - in
     - ``clk``
     - south
     - 0 for beat 0, 1 for beat 1
   * - ``fill_id``
     - 12
     - in
     - ``clk``
     - south
     - id of the prefetch that this line answers
   * - ``fill_data``
     - 256
     - in
     - ``clk``
     - south
     - half a line
   * - ``hit_rsp_valid``
     - 1
     - out
     - ``clk``
     - south
     - a result, one cycle per result, no ready
   * - ``hit_rsp_hit``
     - 1
     - out
     - ``clk``
     - south
     - 1 for a read hit or a configuration read, 0 for a read miss
   * - ``hit_rsp_id``
     - 12
     - out
     - ``clk``
     - south
     - id of the request
   * - ``hit_valid``
     - 1
     - out
     - ``clk``
     - south
     - a line beat, no ready
   * - ``hit_last``
     - 1
     - out
     - ``clk``
     - south
     - 0 for beat 0, 1 for beat 1
   * - ``hit_id``
     - 12
     - out
     - ``clk``
     - south
     - id of the request, on both beats
   * - ``hit_data``
     - 256
     - out
     - ``clk``
     - south
     - half a line
   * - ``mesh_in``
     - 320
     - in
     - ``mesh_clk``
     - west
     - mesh segment in
   * - ``mesh_out``
     - 320
     - out
     - ``mesh_clk``
     - east
     - mesh segment out, two mesh cycles later
   * - ``scan_en``
     - 1
     - in
     - static
     - north
     - shift enable, 0 in functional mode
   * - ``scan_in``
     - 8
     - in
     - shift
     - north
     - chain inputs, chains 0 to 5 on ``clk``, 6 and 7 on ``mesh_clk``
   * - ``scan_out``
     - 8
     - out
     - shift
     - north
     - chain outputs
   * - ``VDD``, ``VSS``
     -
     - supply
     -
     - north, south
     - ends of the M7 straps

The timing budgets of the ports, and the few ports that pass some logic before their first
register, are in ``spec.rst`` (Clocks and timing budget).


Request link
============

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - ``req_data`` bits
     - field
   * - [2:0]
     - kind: 0 demand read, 1 demand write, 2 configuration write, 3 configuration read,
       4 to 7 reserved
   * - [14:3]
     - id
   * - [47:15]
     - ``la``, the 33-bit line address (byte address bits 38 to 6)
   * - [63:48]
     - configuration write data, ignored for other kinds

Bits [47:0] are the demand-read format, which the prefetch link uses too. For a configuration
packet the register address is ``req_data[22:15]`` (``la[7:0]``), and the other bits of ``la``
are ignored. A reserved kind is accepted and has no effect and no result.

For example, a demand read of line ``0x02468ACF1`` with id ``0x5A3`` is
``req_data`` = ``0x0000_1234_5678_AD18``.

``req_ready`` comes from a register. It may be 0 at any edge, and falls when the engine's skid
buffer or hit queue could overflow, so the front end must hold a request until it is
accepted. The exact rule is in ``spec.rst`` (Request credits). While no fill or invalidate
holds the tag port, the engine accepts read misses at one a cycle. Read hits and configuration
reads are accepted at the hit link's rate of one line every two cycles once the hit queue is
full.


Hit link
========

Results
-------

``hit_rsp_valid``, ``hit_rsp_hit`` and ``hit_rsp_id`` give exactly one result for every
demand read and every configuration read, in request order. ``hit_rsp_hit`` is 1 for a read
hit and for every configuration read, and 0 for a read miss. Demand writes, configuration
writes and reserved kinds get no result. ``hit_rsp_hit`` and ``hit_rsp_id`` are 0 at every edge
at which ``hit_rsp_valid`` is 0.

Lines
-----

``hit_valid``, ``hit_last``, ``hit_id`` and ``hit_data`` carry one line of two beats for each
result with ``hit_rsp_hit`` = 1, in the same order as those results. Beat 0 (line bytes 0 to
31, ``hit_last`` = 0) and beat 1 (bytes 32 to 63, ``hit_last`` = 1) come at consecutive edges,
and lines may follow each other back to back. A configuration read's line carries the
register value in beat 0 bits [31:0], and every other bit of both beats is 0. ``hit_last``,
``hit_id`` and ``hit_data`` are 0 at every edge at which ``hit_valid`` is 0. The front end
always accepts. There is no ready.

Latency
-------

Without contention a request accepted at edge n gives its result at edge n+3 and, for a read
hit or a configuration read, beat 0 at edge n+5 and beat 1 at edge n+6. Under contention
both move later, and the order never changes.

Results and lines are each in request order, but a later result can come before an earlier
line. With read hits A and B accepted at edges n and n+1 and no contention, the link shows A's
result at n+3, B's result at n+4, A's beats at n+5 and n+6, and B's beats at n+7 and n+8.


Prefetch link
=============

``pf_data`` uses the demand-read format with kind 0, id = {1, 000000, tracker index} (bit 11
set, bits [10:5] zero, bits [4:0] the index of the tracker entry) and ``la`` = the prefetched
line. ``pf_data`` has a meaning only at edges with ``pf_valid`` = 1, and may hold any value otherwise.

``pf_valid`` and ``pf_data`` come from a register that is reloaded every cycle with the oldest
queued candidate whose row is open. ``pf_valid`` may therefore fall, and ``pf_data`` may
change, without a transfer (DR-5). The scheduler must not rely on an offered prefetch staying
offered. A transfer happens at an edge at which ``pf_valid`` and ``pf_ready`` are both 1.
``pf_ready`` may arrive as late as its 550 ps budget allows, and the engine uses it with little
logic before its registers. The transferred prefetch leaves the queue and takes the tracker
entry named in its id.

No two in-flight prefetches share a line address or a tracker index. At most 32 are in flight,
and ``pf_valid`` stays 0 while the tracker is full. A prefetch is in flight from its transfer
until the edge that ends the tag-write cycle of its fill. The offered index is the lowest free one.

A read accepted at edge n whose update makes a stream table entry offer can give its first
prefetch transfer at edge n+7 at the earliest (``spec.rst``, Demand pipeline).

Row rule
--------

The rule is stated against the open-row state that the engine has registered, not against the
pins, because an event cannot reach ``pf_valid`` in the same cycle: the open-row budget of
600 ps and the prefetch budget of 550 ps add up to more than the 1,111 ps cycle. A transfer at
edge t is only to a line whose row is open in the open-row state formed by all row events
sampled at edges up to and including t-2. Events sampled at t-1 and at t are not yet seen, so
the lag from ``row_*`` to ``pf_*`` is two edges. The testbench checks this at every transfer.

For example, if a precharge of bank 25 is sampled at edge t-2, no line of bank 25 may be
transferred at edge t. If it is sampled at edge t-1 or at t, a line of its old row may still be
transferred at t.

The scheduler must therefore check the row of every prefetch read that it accepts, because the
row may have closed in those two edges. It still returns exactly one fill for that read,
opening the row again if it must: a prefetch that never returns a fill would hold its tracker
entry for good.


Open-row snoop
==============

At most one event a cycle, with no ready. ``row_open`` = 1 is an activate of row ``row_addr``
in bank ``row_bank``. An activate of a bank replaces its open row. After reset every bank is
closed.

``row_open`` = 0 is a precharge, and ``row_addr[5:0]`` is its bank mask M (``row_addr[19:6]``
is ignored). The precharge closes every bank b whose number agrees with ``row_bank`` in the bits
where M is 0, that is ((b xor ``row_bank``) and not M) = 0, in the open-row table and in every
queued candidate's flag at the same edge. So one event serves each DDR5 precharge command:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - command
     - M
     - banks closed
   * - precharge of one bank
     - ``6'h00``
     - ``row_bank`` alone
   * - precharge of all banks
     - ``6'h3F``
     - all 64
   * - precharge of the same bank in every bank group, or of all banks of one rank
     - the bank-group bits, or all bits but the rank bit
     - every bank that agrees with ``row_bank`` in the other bits

The engine assumes no particular split of ``row_bank`` into rank, bank group and bank: the
scheduler sets M from its own mapping. A precharge of one bank must drive M = 0.
Events are ignored while the controller domain is in reset. The bank and row of a line are
``la[12:7]`` and ``la[32:13]``.


Fill link
=========

Each line is two beats at consecutive edges, beat 0 with ``fill_last`` = 0 and beat 1 with
``fill_last`` = 1, the same ``fill_id`` on both. Beat 0 holds line bytes 0 to 31. Lines come at
most one every two cycles, so lines may be back to back. ``fill_id`` is the id of a transferred
prefetch, and the scheduler returns exactly one fill for each, in any order. The engine never
loses a fill for lack of staging, and it takes the line's address from the tracker.

A line is taken only when its beat 0 has ``fill_id[11]`` = 1 and ``fill_id[10:5]`` = 0. The
engine takes beat 1 at the edge after beat 0 without looking at ``fill_valid``, ``fill_last`` or
``fill_id`` there. A line taken for a tracker entry that is not in flight is ignored. The entry
is judged at the edge that samples beat 0: a release at that edge (by an earlier fill with the
same id) counts, so the line is ignored, while a prefetch transferred at that same edge does not
count, because its id cannot have reached the scheduler yet. The line stays ignored when a new
prefetch takes the index while it is staged, and a line whose entry is freed after its beat 0
and before its tag write (by an earlier fill with the same id) is ignored too. Nothing is
written or counted for an ignored line, and the tracker is unchanged. Fills are ignored while
the controller domain is in reset.

A fill is written into the buffer unless it is stale or every way of its set is still to be
read by a pending hit. A fill is stale when a demand write to its line was accepted at or after
the prefetch's transfer edge and before the fill's tag write (the write is matched in the
cycle after its acceptance, whether or not it has the tag port yet). A fill is also dropped
when, at the fill's tag write, a demand write to its line is offered on the request link or is
accepted but has not taken the tag port: the write was sampled with ``req_valid`` = 1 at the edge
that starts the tag-write cycle, whether ``req_ready`` was 1 there or not, or waits in the engine. A dropped fill is counted in
``FILL_DROPS``. When beat 1 is sampled at edge e+1, the tag and data are written, or the fill is
dropped, by edge e+4 at the latest. The bound counts from each line's own beats, also for a line
that follows others back to back. A written line is visible to every read accepted at edge e+4
or later. A read accepted earlier may hit or miss it.


Mesh
====

``mesh_out`` at mesh edge k+2 equals ``mesh_in`` at mesh edge k. There are exactly two
register stages and no flow control. ``mesh_rst_n`` must stay low for at least 2 ``mesh_clk``
edges.


Test ports
==========

``scan_en`` = 1 selects scan shift, in which both clock ports run at 10 ns. Chains 0 to 5 are
clocked by ``clk`` and chains 6 and 7 by ``mesh_clk``. No chain mixes clocks. ``scan_en`` is 0
in functional mode. The chains exist only in the layout netlist. In the RTL ``scan_out`` is 0
and ``scan_in`` is unused.


Configuration registers
=======================

Configuration writes carry 16 bits in ``req_data[63:48]``. Reads return 32 bits in beat 0 bits
[31:0] of the result's line.

.. list-table::
   :header-rows: 1
   :widths: 9 16 55 20

   * - address
     - name
     - bits
     - reset
   * - 0x00
     - ``CTRL``
     - [0] prefetch enable, [1] stride enable (0: only +1 and -1 steps train)
     - 0x0003
   * - 0x01
     - ``THRESHOLD``
     - [2:0] confidence at which an entry starts prefetching, 1 to 7 (0 acts as 1)
     - 2
   * - 0x02
     - ``DISTANCE``
     - [3:0] how many strides ahead of the last demand an entry prefetches, 1 to 15
       (0 acts as 1)
     - 4
   * - 0x03
     - ``AGE_PERIOD``
     - [15:0] ``clk`` cycles per age tick (0 acts as 1)
     - 1024
   * - 0x04
     - ``WAIT_LIMIT``
     - [7:0] cycles a candidate may spend in the queue before it is dropped
     - 64
   * - 0x05
     - ``STATUS``
     - [0] a fill line was ignored because its tracker entry was not in flight (sticky, cleared
       by any write). From release 1.2.1; in earlier releases the address is unmapped.
     - 0
   * - 0x10
     - ``LOOKUPS``
     - 32-bit count of demand lookups, reads and writes
     - 0
   * - 0x11
     - ``READ_HITS``
     - 32-bit count of read hits
     - 0
   * - 0x12
     - ``PREFETCHES``
     - 32-bit count of prefetch transfers
     - 0
   * - 0x13
     - ``FILLS``
     - 32-bit count of lines written
     - 0
   * - 0x14
     - ``FILL_DROPS``
     - 32-bit count of fills dropped, stale or without a victim
     - 0
   * - 0x15
     - ``CAND_DROPS``
     - 32-bit count of candidates dropped at the wait limit
     - 0

Unused bits read 0. Unmapped addresses read 0 and ignore writes. A register reads back the
bits written to its field. For ``THRESHOLD``, ``DISTANCE`` and ``AGE_PERIOD`` a field of 0 acts
as 1, and this applies only to what the value does. A write to a counter address clears the
counter, whatever the data. The clear wins over an event at the same edge, so that event is not
counted. Counters wrap from 2\ :sup:`32` - 1 to 0.

``STATUS`` bit 0 records a scheduler fault that the engine tolerates: a fill line that is
ignored because its tracker entry is not in flight, in each of the cases of Fill link (the entry
not in flight at the beat-0 edge, also when a new prefetch takes the index at that edge or while
the line is staged, and an entry freed after beat 0 by an earlier fill with the same id). Nothing
else sets it, not a stale fill, a fill without a victim, a fill whose ``fill_id`` lacks the
prefetch flag or has ``fill_id[10:5]`` other than 0, nor fill beats while the controller domain is
in reset. A fill of a prefetch transferred before a controller reset and returned after it is
ignored as not in flight and sets the bit.

The bit is set at every edge at which such a line is staged. With beat 0 sampled at edge e and
its entry not in flight there, the first of these edges is e+2, which is also the edge at which
the line leaves staging when no other line is ahead of it. Behind another staged line the bit
is set again at each edge until the line leaves. When the entry is freed while the line is
staged, at edge r, the first set is at r+1. A write to 0x05, whatever its data, clears the bit at
the edge that ends the write's cycle 3 (n+3 for a write accepted at edge n with nothing waiting
ahead of it), and a set at the same edge wins. For a line alone in staging, a write whose clear
lands at e+1 or at e+2 therefore leaves the bit at 1, and one whose clear lands at e+3 leaves it
at 0. A read sees ``STATUS`` as it stands after the edge that ends the read's cycle 2, like the
counters, so the first read that returns 1 is the one accepted at edge e, when nothing waits
ahead of it. The controller reset clears the bit, and a read of 0x05 in the first cycle after the
reset ends returns 0. The mesh reset alone leaves it as it is. ``STATUS`` never changes what a
demand read returns.

A configuration packet acts in its cycle 3. A write accepted at edge n takes effect at the edge
that ends its cycle 3, which is n+3 unless requests ahead of it wait for the tag port, and every
request accepted after it sees the new value. A read takes its value in its cycle 3, so it sees
every write accepted before it, and the counters as they stand after the edge that ends its
cycle 2.

The stream table's entries offer candidates whenever their state allows it, not only after a
read. A configuration write can therefore make candidates without a new read, for example a
higher ``DISTANCE``, a lower ``THRESHOLD`` or ``CTRL`` bit 0 set again. ``CTRL`` bit 0 at 0
stops new candidates while training goes on.

``WAIT_LIMIT`` counts every cycle that a candidate spends in the queue, with its row open or
not. A candidate that entered the queue at edge e can be transferred up to edge
e + ``WAIT_LIMIT`` + 1. Otherwise it is dropped and counted in ``CAND_DROPS`` at that edge, or
one edge later if it is offered on ``pf_*`` then. At most one candidate is dropped an edge.
With ``WAIT_LIMIT`` = 0 every candidate is dropped.


Where requests meet
===================

Each row gives the outcome when two things meet on one line, set or resource, or states that
their order is free.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - case
     - outcome
   * - demand write, then demand read of the same line, at any spacing
     - The read never returns data from before the write. Accepted one edge after the write,
       it misses, also when the line is in two ways. Later, it can hit only a line whose
       prefetch was transferred after the write was accepted.
   * - demand read, then demand write of the same line
     - A read that hit returns the line as it was before the write, even though the write
       invalidates the line before the read's beats are sent.
   * - demand read, then demand write of the same line, with a prefetch of the line in flight
     - The read returns the data from before the write. A fill of the line is dropped and
       counted when the write was accepted after its transfer, or when the write is offered
       (``req_ready`` = 0 included) or still waits for the tag port at the fill's tag write.
   * - read hit in its compare cycle, fill to the same set
     - The read returns the line it hit. The fill is not written while the read is in its
       compare cycle, and afterwards it goes to another way. When every way of the set is still
       to be read by pending hits, the fill is dropped and counted in ``FILL_DROPS``.
   * - demand read of a line whose fill is arriving or staged
     - Free for a read accepted before edge e+4, where e+1 is the edge of the fill's beat 1.
       A read accepted at e+4 or later hits if the fill was written and the line has not
       been replaced or invalidated since. A hit returns the fill's data.
   * - prefetch of a line already in the buffer
     - Not filtered. Its fill is written like any other, so the line can end up in two ways,
       always with the same data. A read returns the lower way, and a write hit invalidates
       both.
   * - demand write to a line with a prefetch in flight
     - The fill is stale and dropped, and counted in ``FILL_DROPS``, when the write was
       accepted at or after the transfer edge and matched before the fill's tag write. A fill written before the
       write's lookup is invalidated by the write. Either way no later read sees data from
       before the write.
   * - two fills staged at once
     - They are written in arrival order, whatever their ids.
   * - fill with ``fill_id[11]`` = 0 or ``fill_id[10:5]`` other than 0, or naming an entry not
       in flight at its beat 0
     - Ignored. Nothing is written or counted, and the tracker is unchanged, also when a new
       prefetch takes that index at the beat-0 edge or while the line is staged. The new
       prefetch's own fill is written as usual.
   * - candidate for a line already queued or in flight
     - Discarded and not counted, also when that queue slot leaves or that tracker entry is
       freed at the same edge. While the queue is full it waits like any other candidate, and
       it is discarded in the first cycle with a free slot, in which an entry may offer.
   * - candidate queue full
     - The candidate waits in the stream table, duplicate or not, and no entry offers until a
       slot frees. A slot that leaves at edge t takes a waiting candidate at t+1 at the
       earliest.
   * - row event that names a bank in the cycle a candidate of that bank enters the queue
     - The candidate's open-row flag follows the event (DR-4), also when the event is a
       precharge of several banks. The row rule holds at every transfer.
   * - precharge of several banks, or of all 64
     - Every bank that the mask names closes at the same edge, in the table and in every
       queued candidate's flag. Their candidates stay queued until their rows open again or
       they reach ``WAIT_LIMIT``.
   * - row event sampled at the edge before a transfer, or at the transfer's edge
     - Not yet seen. The transfer may still go to the old state of that bank (see Row rule),
       and the scheduler still returns one fill for it.
   * - ``pf_ready`` low while the offered candidate's row closes
     - ``pf_valid`` falls or ``pf_data`` changes to another open-row candidate, with no
       transfer (DR-5). The closed-row candidate stays queued until its row opens again or it
       reaches ``WAIT_LIMIT``.
   * - several candidates ready
     - The oldest in the queue is offered first, with the lowest free tracker index.
   * - tracker full
     - ``pf_valid`` is 0 until a fill frees an entry.
   * - several results and lines on the hit link
     - Results in request order, lines in the order of their results, beats of one line at
       consecutive edges. A later result may come before an earlier line.
   * - configuration write, then demand
     - The demand is handled with the new value. A demand accepted before the write is
       handled with the old value.
   * - configuration write, then configuration read of the same register
     - The read returns the new value.
   * - configuration read of ``LOOKUPS`` or ``READ_HITS`` among demands
     - Request order. The value counts every demand accepted before the read and none accepted
       after it.
   * - configuration read of ``PREFETCHES``, ``FILLS``, ``FILL_DROPS`` or ``CAND_DROPS``
     - The value counts the events up to the edge that ends the read's cycle 2. These events
       do not come from requests, so their order with the read's acceptance is free.
   * - counter cleared by a write at the edge of one of its events
     - The clear wins, and that event is not counted.
   * - fill beats during a controller reset
     - Ignored in the window that ``spec.rst`` gives (Resets). After release the tracker is
       empty, so a fill of a prefetch transferred before the reset is ignored too.
   * - request accepted in the two edges before the internal reset takes effect
     - Discarded, with no effect and no result.

Every delay of a reset at the ports, in edges from the pin, is given in ``spec.rst`` (Resets).
No port accepts a transfer while the logic behind it is in reset.


Testbench figures
=================

The testbench's workload run prints each figure as a line ``FIGURE name value``. Sign-off
reads it as ``bench_name`` and holds it to the goal below. The four goals cannot all be met
under one traffic mix, because at the full fill rate the tag port is half busy and hits meet
fill writes on the data port, so each figure is measured over its own phase (DR-10). Each
figure is defined exactly as the testbench measures it:

.. list-table::
   :header-rows: 1
   :widths: 22 62 16

   * - figure
     - definition
     - goal
   * - ``lookup_rate_pct``
     - 160 demand read misses, 20 to each of 8 regions, offered back to back with no fills
       and no writes. The edges at which ``req_valid`` and ``req_ready`` are both 1, per 100
       edges at which ``req_valid`` is 1.
     - 100
   * - ``hit_line_rate_pct``
     - Five phases of 24 read hits offered back to back to lines that are certainly in the
       buffer, with no fills and with fills to other sets starting every 2, 3, 4 and 5
       cycles. In each phase, 100 x 24 divided by the number of edges from the edge of the
       first beat 0 to the edge of the last beat 1, both counted. A burst without a gap gives
       24 lines in 48 edges, which is 50, so a single start-up bubble counts and gives 49.
       The worst phase is printed, and each phase as ``hit_line_rate_nofill_pct`` and
       ``hit_line_rate_spN_pct``.
     - at least 50
   * - ``fill_line_rate_pct``
     - At least 16 lines sent back to back on the fill link with no demands.
       100 x ``FILLS`` / (2 x lines sent), with ``FILLS`` cleared before the phase and read
       after it, which is the lines written per 100 cycles of the phase.
     - at least 50
   * - ``hit_latency_cycles``
     - The worst first-beat latency (edge of beat 0 minus acceptance edge) over 8 read hits,
       each offered after 30 idle cycles, to lines certainly in the buffer, with no fill
       arriving.
     - at most 5

After the figures the workload run sends about 1,500 cycles of mixed traffic, which gives the
activity for power. Every run ends with ``FIGURE cycles``, its length in edges.
