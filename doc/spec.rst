======================================
Phyllite-PFE prefetch engine (``pfe``)
======================================

``pfe`` is the memory-side stream and stride prefetch engine of one DDR5 channel. It sees a
copy of every demand that the controller's front end accepts, learns streams from the read
misses, and sends prefetch reads to the scheduler while the target DRAM row is open. The lines
that come back are kept in a 16 KB four-way prefetch buffer, and a later demand read that hits
there is answered from the buffer on the hit link. A 320-bit segment of the on-die mesh passes
through the block on its own clock. The chip places the block 12 times, once for each channel.

The block is hardened flat on ASAP7 with metal M1 to M7 only, at 900 MHz on ``clk``
(1.111 ns) and 1.0 GHz on ``mesh_clk``. A second grade, ``pfe_1000``, builds the same RTL into
the same outline and pins with ``clk`` at 1.0 GHz (see Grades). It holds four ``fakeram_256x128`` data macros, four
``fakeram7_64x28`` tag macros and, at the first synthesis, 24,703 standard cells with 16 stream
table entries. The planned size was about 47,000 cells, so the stream table is set to 20
entries (see Size).

Every signal at the ports, every register and every testbench figure is defined in
``interface.rst``. The findings of the design review and their fixes are in
``design_review.rst``, and what the block assumes of the chip is in ``integration.rst``.

::

        north: req_*              row_*            pf_*
                 |                  |                ^
                 v                  v                |
          +--------------+    +-------------+   +----------------+
          | pfe_req_in   |    | pfe_issue   |<--| pfe_cand_queue |<-----+
          +--------------+    +-------------+   +----------------+      |
                 |                  |                  ^                |
                 v                  v                  |      +------------------+
          +--------------+    +-------------+          |      | pfe_stream_table |
          | pfe_tag_pipe |    | pfe_tracker |----------+      +------------------+
          | 4 tag macros |    +-------------+                          ^
          +--------------+          ^                                  |
                 |    |             |    dmd_*, lkp_*, fill_trk_*      |
                 |    +-------------+----------------------------------+
                 v
          +---------------+          pfe_config: registers and counters
          | pfe_data_path |
          | 4 data macros |
          +---------------+
             ^          |
        south: fill_*    hit_*

        west: mesh_in --> pfe_mesh_stage, two stages on mesh_clk --> mesh_out :east


Normal operation
================

A demand enters on the request link and takes one lookup slot. The tag pipe reads the four
tags of its set, compares them in the next cycle and reports hit or miss. A read hit then
reads its whole line from the data macros and sends it on the hit link in two 256-bit beats.
A write hit invalidates the line, because the buffer only ever holds clean copies and the
write goes to DRAM through the scheduler. This is the invalid transition of a snooping cache,
as in *CAPI overview*, section 2.3.

Every demand, hit or miss, is also passed to the prefetch side. Read misses train the stream
table. Once an entry has seen enough steps of one size in its 4 KB region, it offers the next
lines of the stream as candidates. A candidate waits in the candidate queue until the
scheduler reports its row open, then leaves on the prefetch link, and the tracker keeps it
until its fill returns. The fill link delivers the line in two beats, and the engine writes it
into the buffer, where the next demand read of that line will hit.

The sustained rates are one lookup per cycle while no fill or invalidate holds the tag port,
and one line every two cycles on each of the fill and hit links.


Addresses and DRAM mapping
==========================

The channel's byte address is 39 bits (512 GB). A line is 64 bytes, so a line address ``la``
is 33 bits (byte address bits 38 to 6). The fields are:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - field
     - bits of ``la``
     - use
   * - set
     - ``la[5:0]``
     - index of the 64 sets of the prefetch buffer
   * - tag
     - ``la[32:6]``
     - 27 bits, stored with a valid bit in each tag macro
   * - region
     - ``la[32:6]``
     - 4 KB region of a stream table entry
   * - region offset
     - ``la[5:0]``
     - line within the region
   * - DRAM column
     - ``la[6:0]``
     - 128 lines of an 8 KB page
   * - DRAM bank
     - ``la[12:7]``
     - one of 64 banks
   * - DRAM row
     - ``la[32:13]``
     - 20 bits

The DRAM mapping is shared with the scheduler. Two consequences shape the design. The 64
lines of one region fall into 64 different sets, so they never compete for a way. A
region is half a DRAM page, so every candidate of one stream table entry lies in the same bank
and row.

As an example, byte address ``0x091A2B3C40`` is line ``0x02468ACF1``. Its set and region
offset are 49, its tag and region ``0x091A2B3``, and it lies in column 113 of bank 25,
row ``0x12345``. Line ``0x02468ACF2`` is the next line of the same region, in set 50 of the
same row.


Units
=====

.. list-table::
   :header-rows: 1
   :widths: 20 50 14 16

   * - unit
     - function
     - flops
     - cells (unit synthesis)
   * - ``pfe_req_in``
     - port register, two-entry skid buffer, packet decode, request credits
     - 201
     - 433
   * - ``pfe_tag_pipe``
     - tag-port arbiter, four tag SRAM wrappers, four-way compare, pseudo-LRU, reset init walk
     - 340
     - 2,157
   * - ``pfe_data_path``
     - data-port arbiter, four data SRAM wrappers, fill staging, hit queue, hit link output
     - 2,612
     - 4,933
   * - ``pfe_stream_table``
     - ``STREAM_ENTRIES`` entries, region and window compares, aging, candidate offers
     - 1,175 at 16 entries, 1,489 at 20
     - 4,876 at 16 entries, 6,093 at 20
   * - ``pfe_cand_queue``
     - 8 candidates with duplicate check and an open-row flag each
     - 372
     - 1,841
   * - ``pfe_issue``
     - 64-bank open-row table, oldest-ready select, prefetch link output
     - 1,419
     - 3,449
   * - ``pfe_tracker``
     - 32 in-flight prefetches, content match against demand writes and new candidates
     - 1,120
     - 5,872
   * - ``pfe_config``
     - configuration registers, six 32-bit event counters
     - 225
     - 1,003
   * - ``pfe_mesh_stage``
     - two 320-bit register stages on ``mesh_clk`` and the mesh reset synchronizer
     - 642
     - 1,606

The flop counts are those of the RTL, and with the controller's own synchronizer they add up
to 8,108 at 16 entries and 8,422 at 20. The cell counts come from synthesis of each unit alone
at SS, which gives more cells than the flat netlist (see Size). The SRAMs, clock gates and
reset synchronizers sit behind the wrappers ``pfe_sram_data``, ``pfe_sram_tag``,
``pfe_clock_gate`` (the kit's ICG cell, test enable on ``scan_en``) and ``pfe_reset_sync``
(registers ``sync_stage1`` and ``sync_stage2``).

The lookup side (request input, tag pipe, data path, mesh stage and the wrappers) and the
prefetch side (stream table, candidate queue, issue, tracker and configuration) meet in
``pfe`` on these signals only:

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - signal
     - direction
     - meaning
   * - ``dmd_valid``, ``dmd_write``, ``dmd_la[32:0]``
     - to prefetch
     - a demand read or write takes the tag port in this cycle (its cycle 1), once per demand
   * - ``lkp_valid``, ``lkp_write``, ``lkp_hit``, ``lkp_la[32:0]``
     - to prefetch
     - that demand's lookup result in its cycle 3, once per demand
   * - ``cfg_wr_valid``, ``cfg_addr[7:0]``, ``cfg_wr_data[15:0]``
     - to prefetch
     - a configuration write in its cycle 3, in request order (``cfg_addr`` is also the read
       address)
   * - ``cfg_rd_valid``
     - to prefetch
     - a configuration read in its cycle 3, ``cfg_rd_data`` is taken in the same cycle
   * - ``stage_load``, ``stage_load_slot``, ``stage_load_index[4:0]``
     - to prefetch
     - a fill's beat 0 is staged in this slot with this tracker index at this edge
   * - ``stage_head_slot``
     - to prefetch
     - the staging slot at the head
   * - ``fill_done_valid``
     - to prefetch
     - the head fill's tag-write cycle (written or dropped), its entry is freed at this edge
   * - ``evt_fill_written``, ``evt_fill_dropped``
     - to prefetch
     - one-cycle pulses for the counters
   * - ``cfg_rd_data[31:0]``
     - to lookup
     - register value, combinational from registers
   * - ``fill_trk_la[32:0]``, ``fill_trk_live``, ``fill_trk_stale``
     - to lookup
     - line, in-flight flag and stale flag of the head fill's entry, from the copy that the
       tracker keeps for each staging slot

Controller-domain registers use a synchronous active-high reset ``rst``, which is
``!rst_sync_n`` from the controller's synchronizer.


Demand pipeline
===============

Cycles are counted in ``clk`` from acceptance. A request accepted at edge n (``req_valid``
and ``req_ready`` both 1 there) has its cycle 0 ending at edge n, cycle 1 ending at edge n+1,
and so on. A value shown in cycle k is sampled by the neighbour at the edge n+k. Without
contention every demand read takes this path:

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - cycle
     - lookup
     - stream table
   * - 0
     - request sampled into the port register at edge n
     -
   * - 1
     - head of the request queue, tag-port grant, set address to the tag macros (read at
       n+1), ``dmd_*`` to the prefetch side; the tracker marks a write's line stale at n+1 from the
       port register, even when the write waits
     - region loaded into the broadcast register at n+1 (reads only)
   * - 2
     - tag data, four-way compare masked by the invalidate bypass, result registered at n+2
     - region compares of every entry, registered at n+2
   * - 3
     - ``hit_rsp_*``, ``lkp_*`` and configuration access from registers. A write hit
       invalidates. A read hit or configuration read asks for the data port or joins the
       hit queue, and a read hit touches the pseudo-LRU at n+3.
     - entry chosen (with forwarding), window compares, entry updated at n+3
   * - 4
     - line out of the data macros, into a hit line register at n+4, and beat 0 into the
       output register at n+4 when the link is free
     - first offer of the updated entry, candidate register loaded at n+4
   * - 5
     - beat 0 on ``hit_*``
     - queue checks, candidate in the queue at n+5
   * - 6
     - beat 1 on ``hit_*``
     - prefetch output register loaded at n+6
   * - 7
     -
     - earliest transfer on the prefetch link, at edge n+7

The stream table runs one cycle later than the first plan's table, which put the candidate
into the queue in cycle 4. As built, the window compares and the entry update take cycle 3,
and the offer is picked from the stored entries in cycle 4. The candidate is loaded into its
register at n+4 and enters the queue at n+5, after the queue's duplicate, tracker and open-row
checks. Each of these steps starts from registers, because the entry update and the queue's
8-way and 32-way compares are among the longest paths at SS (see Clocks and timing budget).

Cycle 1 is by definition the cycle in which a demand holds the tag port. Only the head of the
request queue stalls, in its cycle 1. Cycles 2 and 3 never stall, so a stalled demand moves its
result, its line and the stream table work behind it later by the same amount, and the order of
results never changes.

Configuration packets and reserved kinds never use the tag port. Each leaves the head in one
cycle, even while the port is busy. A configuration packet then passes cycles 2 and 3 in order
with the demands and acts in its cycle 3. A reserved kind is dropped at the head.

Tag port
--------

The tag port makes one access a cycle, to one set, and is granted in this order:

.. list-table::
   :header-rows: 1
   :widths: 8 14 40 38

   * - priority
     - requester
     - when
     - access
   * - 1
     - init walk
     - the 64 cycles after reset
     - writes 0 (invalid, tag 0) into all four ways of set k in the k-th cycle
   * - 2
     - invalidate
     - cycle 3 of a write that hit
     - writes 0 into every way that matched, in that write's set
   * - 3
     - fill
     - the fill at the head of staging is complete and its tracker entry is in flight, and it
       is neither held nor giving way to a hit read
     - writes ``{1, la[32:6]}`` into the victim way, unless the fill is dropped, in the same
       cycle as the data write
   * - 4
     - demand
     - the head of the request queue is a read or write, and no fill is waiting, or the head
       is a read and the waiting fill gives way
     - reads the four ways of its set

**Fill hold.** A fill is held in a cycle in which cycle 2 holds a read or a write of the same
set, because that lookup's way is known only at the end of the cycle. A held fill leaves the
tag port idle for that cycle. A waiting fill blocks demands even while it is held, so a run of
lookups to its set cannot starve it. While a fill waits no demand is granted, so no new hold or
invalidate can arise behind it. A fill that asks in the cycle that ends at e+2 of its own beat 0
(see Fill staging) is therefore granted by e+4, and a fill that reaches the head later is granted
by e+3 (see Hit read first).

**Hit read first.** A fill gives way only in the cycle that ends at e+2 of its own beat 0, the
first cycle in which it can ask, and only when the hit link sends a beat 0, no hit line
register holds the next line, no line read is on its way, and a read hit waits for the data
port with a line register free for it by the next edge. The fill then takes neither port in that
cycle. The hit read takes the data port, and a read at the head of the request queue may take
the tag port. That read can hold the fill for one cycle but cannot invalidate, so the fill is
granted by e+4. Without the rule, fills every three cycles leave one start-up bubble in a burst
of read hits, because the burst's second read loses its tag-port cycle to one fill and its
data-port cycle to the next (DR-3).

A fill reaches the head late when the line ahead of it is granted at that line's own e+4, after
a hold and an invalidate from demands granted before the fills arrived. Such a fill never gives
way. The line ahead kept demands off the port for all of its wait, so nothing holds the late fill
and it is granted in its first asking cycle, e+3 of its own beat 0. The first version of the rule
let a fill give way in its first asking cycle whenever that came. With lines back to back, a late
fill then gave way, was held by the read that took its slot and was granted at e+5, one edge after
the line two behind it had written its beat 0 into the same staging slot (DR-16). The register
``stage_fresh`` marks a slot in the cycle after its beat 1, and only a fresh head may give way.

A staged fill whose tracker entry is not in flight is removed from staging in one cycle, with
no grant, no write and no count. The head slot's copy of the entry decides it. Its in-flight
flag is the entry's at the beat-0 edge, without a transfer at that edge, and only a release
clears it afterwards (see In-flight prefetches).

The compare must finish in cycle 2, because the grant of cycle 3 depends on it through the
invalidate. A write hit clears every way that matches. The buffer may hold one line in two ways
(a prefetch of a line that is already present is not filtered out), and both copies then hold
the same data, because any write in between would have invalidated the older copy or made the
newer fill stale. A read that matches two ways returns the lower way.

Data port
---------

The four data macros share one 8-bit address ``{set, way}`` and work as one port, so a line is
always written or read whole in one cycle. The port has two users. A fill writes in its
tag-grant cycle. The port is also kept for the fill in any cycle in which it asks and only the
hold stops it, and in the cycle of a dropped fill, so the slow set compare of the hold stays out
of the hit read decision. A fill that gives way to a hit read (see Tag port) leaves the port to
that read. Otherwise the oldest line request reads: the head of the hit queue,
or the cycle-3 request when the queue is empty. A configuration read needs no macro access and
is issued even while a fill holds the port. A request is issued only when the hit line
register next in turn is free by the next edge, that is, empty, or starting its line on the
hit link in this cycle, or loading its beat 1 into the output register at that edge.

Stalls and bypasses
-------------------

Each rule below keeps the buffer consistent with demand writes or keeps the rates. The
pipeline model holds all of them but the init walk and the last two, which belong to the
prefetch side.

**Invalidate bypass.** The compare in cycle 2 masks its way matches with the ways that an
invalidate of the same set in cycle 3 is clearing. Without it a read one cycle behind a write
to the same line would compare the old tags and hit the line from before the write (DR-1).
With it, that read misses. The mask applies to writes too, so a second write right behind the
first misses, which is harmless because the first clears the line.

**Fill hold and victim exclusion.** See Tag port and Victim choice. Without them a fill could
overwrite the way of a read that has already hit, and that read would return the new line as
its own (DR-2).

**Stale fills.** At edge n+1 after a demand write is accepted at edge n, the tracker marks
stale every entry that was in flight before that edge and holds the same line, from the request
port register, whether the write has the tag port yet or waits behind fills. An entry taken by
a transfer at that same edge is not marked, which is safe because the scheduler already has the
write. The fill samples its stale flag in its tag-write cycle, and a stale fill is dropped and
counted. A fill is also dropped and counted when, in its tag-write cycle, a demand write to its
line is offered or still waits in the port register or the skid buffer: such a fill may already
hold the write's data while a read accepted ahead of the write has not looked up yet. The port
register loads ``req_data`` at every edge, and ``offered_q`` holds ``req_valid`` of the same
edge, so the port term matches a write sampled with ``req_valid`` = 1 at the edge that starts
the tag-write cycle, accepted or held off by ``req_ready``. The front end holds a write until it
is accepted, so every cycle from its first offer until it reaches the skid buffer or the tag port
is covered.

**Demand stall.** The head of the request queue waits in its cycle 1 while the init walk runs,
while an invalidate takes the port and while any fill waits. A read at the head may go in the
cycle in which a fill gives way to a hit read.

**Hit queue.** A line request waits in the hit queue while an older request waits, while a
fill keeps the data port, and while no hit line register will be free.

**Line bypass.** When the hit link is free and no older line waits, beat 0 goes from the macro
outputs straight into the output register at the edge after the read, together with the load of
the hit line register.

**Forwarding in the stream table.** See Stream detection.

**Same-cycle row event.** See Candidates and the candidate queue.

Request credits
---------------

``req_ready`` is ``ready_q & !rst``, where ``ready_q`` is loaded every edge with

::

    ready_next = !walk_active
               & (skid_next + ready_q <= 1)
               & (credit_next + ready_q <= 3)

``skid_next`` is the number of packets in the skid buffer after the edge. ``credit_next`` is the
number of reads and configuration reads that have left the port register and have neither
missed in cycle 3 nor been issued to the data port, counted after the edge. A read-type packet
in the port register takes a credit at the edge it leaves, and a cycle-3 miss and each issue
give one back. Because ``ready_q`` is a register, a packet can still be accepted at the edge
after the one that lowers it, and the ``+ ready_q`` terms keep room for it.

So at most four reads and configuration reads are between their acceptance and their miss or
data-port issue, which the four hit-queue slots hold, and never more than two packets wait in
the skid buffer. Read misses keep ``req_ready`` at 1 every cycle.
A stall of the head costs one cycle of ``req_ready``. Read hits are accepted at the hit link's
rate of one line every two cycles once the credits are taken.

Fill staging
------------

Staging holds two lines, taken in arrival order. A beat 0 (``fill_valid`` = 1, ``fill_last`` =
0) sampled at edge e with ``fill_id[11]`` = 1 is written into the beat-0 register of the slot in
turn. At edge e+1 the slot takes beat 1 from the pins without looking at ``fill_valid``,
``fill_last`` or ``fill_id``, and it is marked complete, with tracker index ``fill_id[4:0]``,
only if the registered beat 0 had ``fill_id[11]`` = 1 and ``fill_id[10:5]`` = 0. A complete slot
at the head asks for the tag port from the cycle that ends at e+2 and is granted by edge e+4 at
the latest, and the slot is free from that edge. Lines come at most one every two cycles, so the
next line takes the other slot, the line after it (beat 0 at e+4 or later) finds this one free,
and no fill is lost for lack of staging.

The bound counts from each fill's own beat 0, not from the cycle in which it reaches the head.
In a run of back-to-back lines a fill can reach the head one cycle late, when the line ahead used
all of its own bound, and it still has to be granted by its own e+4 (see Hit read first). A
grant at e+5 would be too late twice over: the beat 0 of the line two behind has already
overwritten the slot, and the pop of the late fill clears the full bit that this line's beat 1
sets at the same edge.

The line is written with the tag at the grant, so it is visible to every demand whose cycle 1
ends after edge e+4, that is, to every read accepted at e+4 or later.

Victim choice and pseudo-LRU
----------------------------

The victim is chosen in the fill's tag-grant cycle. A way is pending when the read hit in
cycle 3 or a read hit in the hit queue (configuration reads do not count) is in the fill's set
and still has to read that way. Each set has three pseudo-LRU bits (64 x 3 flops):

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - bit
     - meaning
   * - 0
     - 1: the victim is in ways 2 and 3, 0: in ways 0 and 1
   * - 1
     - 1: way 1 before way 0
   * - 2
     - 1: way 3 before way 2

The fill goes to the upper half when both lower ways are pending, or when bit 0 points there and
not both upper ways are pending. Within the half it takes the way that the half's bit names,
unless that way is pending, and then its sibling. When all four ways are pending, the fill is
dropped and counted in ``FILL_DROPS``. Invalid ways are not preferred.

A touch of way w sets bit 0 to ``!w[1]`` and the bit of w's half to ``!w[0]``, so both point
away from w. A read hit touches its way at the edge that ends its cycle 3, whenever its line is
read, and a written fill touches its victim. When both happen at one edge in one set, the hit is
applied first and the fill second. Write hits and dropped fills do not touch. Reset clears the
bits to 000.

Hit queue and output
--------------------

The hit queue has four slots, each with a configuration flag, the id and a 32-bit payload that
holds ``{set, way}`` for a read hit or the register value for a configuration read. The value
of a configuration read is taken in its cycle 3. An issued read loads one of the two 512-bit hit
line registers at the next edge. The output register then sends beat 0 and beat 1 at
consecutive edges, lines oldest first, and a hit line register is freed at the edge that loads
its beat 1 into the output register. A configuration read's line carries the value in beat 0
bits [31:0] and zeros elsewhere. Results leave on ``hit_rsp_*`` in cycle 3, and the lines follow
on ``hit_*`` in the same order. Every field of both groups is 0 when its valid is 0.

With two line registers a hit can read ahead in any cycle that a fill leaves free, so the hit
link can keep one line every two cycles while fills arrive. With one register, fills arriving
every three cycles would cut it to one line in three cycles (DR-3). The hit-read-first rule of
the tag port removes the start-up bubble that two registers still leave. The measured figure is
in the review table.


Stream detection
================

The stream table follows the stream detection buffer of *Implementation of Hardware Data
Prefetching in Shenwei Processors*, section 3.3, and the state diagram of its figure 5. There an
entry goes from invalid through training to prefetching once its misses one line forward or
backward pass a threshold, each new line of the stream then triggers a prefetch, and an entry
whose stream goes unused is dropped. The paper's engine also records the program counter of
each access (section 3.2). A memory-side engine never sees one, so the 4 KB region stands in
for it. The engine adds a stride, so that a repeated step other than one line also trains, and
a prefetch distance, so that a stream can run several lines ahead.

Entries
-------

Each entry holds 58 bits:

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - field
     - bits
     - meaning
   * - valid
     - 1
     - the entry follows a region
   * - age
     - 2
     - age ticks since the last read in the region
   * - region
     - 27
     - ``la[32:6]``
   * - last
     - 6
     - offset of the last demand that trained or advanced the entry
   * - stride
     - 7
     - last step, two's complement, -63 to 63
   * - confidence
     - 3
     - 0 to 7
   * - next
     - 8
     - offset of the next line to offer, two's complement, may lie one stride outside the
       region
   * - ahead
     - 4
     - lines offered beyond last, so next = last + (ahead + 1) x stride

Prefetching is not a stored state. An entry prefetches while it is valid and its confidence is
at least the effective ``THRESHOLD``, so a write of ``THRESHOLD`` acts on every entry at once.
The table also keeps a recency matrix (one bit for each pair of entries, 120 at 16 entries and
190 at 20).

Training
--------

Only demand reads train, and writes leave the table as it is. In cycle 3 each read is matched
with the entry of its region:

1. A read miss that matches no valid entry's region allocates the lowest-numbered invalid
   entry, or else the least recently used one. The new entry has last = next = the offset,
   stride 0, confidence 0 and ahead 0. A read hit that matches no entry allocates nothing.
2. A read miss in an entry's region computes delta = offset - last. If delta is +1 or -1, or
   stride enable is set and delta equals the entry's non-zero stride, confidence rises by one
   and saturates at 7. Otherwise it falls to 0. The stride becomes delta and last becomes the
   offset.
3. When delta equals the old stride, the miss advances the window: ahead falls by one, or when
   ahead is 0, next moves on by one stride. Otherwise the window restarts with ahead 0 and next =
   offset + delta.
4. A read hit in a prefetching entry's region at last + stride advances the window the same way
   and sets last to the offset. Confidence and stride stay. A covered stream therefore keeps
   running ahead by the programmed distance.
5. Any other read in the region only clears the age and updates recency.

Every read in a region, and every allocation, clears the entry's age and makes it the most
recently used. After reset a lower index counts as older. Aging does not change recency.

Back-to-back reads to one entry see each other's update. A read that compares in cycle 2 while
the read one cycle ahead is in cycle 3 notes whether both share a region. In its own cycle 3 it
then takes the entry that the read ahead touched or allocated. When the read ahead allocated an
entry for another region, that entry is removed from this read's matches, because its old
region is gone. Matches are also masked with the current valid bits, so an entry that aged out
in cycle 2 is not used.

As an example, with ``THRESHOLD`` = 2 and ``DISTANCE`` = 4, read misses to offsets 10, 11 and
12 of one region first allocate an entry (last 10), then raise confidence to 1 and 2 with
stride +1. The entry now prefetches and offers offsets 13, 14, 15 and 16. A read hit at 13
moves last to 13, and offset 17 is offered next. An entry whose stream reaches offset 63
offers nothing beyond it.

Aging
-----

An age tick comes every ``AGE_PERIOD`` cycles (effective value). The tick counter is 0 in the
first cycle after the controller reset (the cycle that ends at E\ :sub:`r` + 2, see Resets), a
tick comes in every cycle in which it is at or above ``AGE_PERIOD`` - 1, and the tick restarts it
at 0. It compares rather than counting down, so a new period applies at once, and a lowered
period ticks at once. At a tick,
every valid entry that no read touches in that cycle adds one to its age, and an entry at
age 2 becomes invalid instead. A read in the tick's cycle wins. An entry that sees no read is
therefore dropped between 2 x ``AGE_PERIOD`` + 1 and 3 x ``AGE_PERIOD`` cycles after its last
read.

Candidate offers
----------------

An entry can offer while prefetch enable is set, the entry is valid and prefetching, ahead is
below the effective ``DISTANCE`` and next lies inside the region (0 to 63). At most one entry
offers a cycle, and only while the candidate register is empty or the queue takes its
candidate. The pick rotates: the lowest offering entry above the last one that offered, or
else the lowest offering entry. An offer loads ``{region, next}`` into the candidate register
and moves the entry on (next plus one stride, ahead plus one). When a read updates the
offering entry in that cycle, the update includes that move, unless the read restarts the
window: the offer's move applies first and the read's advance after it, so a read at last +
stride with ahead 0 leaves next one stride beyond the read and ahead 0, and no line is skipped.
The offered line goes out in either case.

Offers follow the entry's state and not the reads. A configuration write can therefore start
candidates without a new read, for example a higher ``DISTANCE``, a lower ``THRESHOLD`` or
prefetch enable set again. With prefetch enable at 0 no candidate is made and training goes on.

When ahead is 0 and the entry offers in the same cycle as a read miss at last + stride, the
offered line is the one that the read asks for, so that prefetch is wasted.

Each demand address fans out to the region compares of every entry. The address is first
copied into the broadcast register in cycle 1, and the compares run from that copy in cycle 2.

Cycle 3 starts from flops too. The entry of each read, with the forwarding from the read ahead,
and the victim of the next allocation are chosen at the end of cycle 2 and registered. Each entry
also keeps two flags, confidence at least ``THRESHOLD`` and ahead below ``DISTANCE``, in place of
the two compares at the head of the offer. We load them from what the entry holds after the edge
and from the settings after the edge, which ``pfe_config`` passes on, so the flags equal the
compares in every cycle, also right after a write of either setting. An offer moves its entry by
the entry's own adders, which keeps the pick's multiplexer off the entries' data.


Candidates and the candidate queue
==================================

The queue has 8 slots, each with a line address, an open-row flag and an 8-bit wait counter,
and an age matrix keeps their entry order. The candidate in the stream table's register enters
the lowest free slot when the queue is not full, its line is in no valid slot and no tracker
entry in flight holds it. Full is read from the slots' valid bits at the start of the cycle, so
a slot that leaves at edge t takes a waiting candidate at t+1 at the earliest. A duplicate is
discarded without a count, also when the slot that holds its line is transferred or dropped in
that cycle, or when the tracker entry is freed in that cycle. No two queued or in-flight
prefetches therefore share a line. While the queue is full the candidate waits in the stream
table's register, duplicate or not, and no entry offers; a duplicate is discarded in the first
cycle with a free slot, and an entry may offer in that cycle.

The slot registers do not wait for the duplicate check. While a candidate is offered, the lowest
free slot loads its line, every free slot takes its open-row flag and a cleared wait counter, and
the age matrix marks every free slot younger than the valid ones. Only the valid bits depend on
the compares against the queue and the tracker. A duplicate therefore leaves the loaded slot
free and changes nothing else that is read, because a free slot's line, flag, counter and age
bits are never used. The candidate register fans out to 40 line compares and the open-row
table read, and this keeps the compares to the eight valid bits and the table read to the
eight flags.

The flag is set on entry from the open-row table (open, and the same row). When the registered
``row_*`` event of that cycle names the candidate's bank, the flag follows the event instead
(DR-4). After entry every event that names the slot's bank sets the flag to "activate of the
slot's row", so an activate of its row sets it, and a precharge or an activate of another row
clears it. An activate names one bank; a precharge names every bank that its mask covers
(``interface.rst``, Open-row snoop), so a precharge of all banks clears every flag at one edge.
Each slot compares its bank with the event's bank under the mask, six bits wide. A slot is ready when it is valid, its flag is set (with the event of the current cycle
applied), and its wait counter is below ``WAIT_LIMIT``.

The wait counter counts every cycle in the queue, open row or not, and saturates at 255. A
slot whose counter has reached ``WAIT_LIMIT`` is expired. Each cycle the lowest expired slot
that the prefetch output register does not hold is dropped and counted in ``CAND_DROPS``, one a
cycle. A candidate that entered at edge e can be transferred up to edge e + ``WAIT_LIMIT`` + 1
and is otherwise dropped at that edge, or one edge later when it sits in the output register
then. With ``WAIT_LIMIT`` = 0 every candidate is dropped.


Issue and the prefetch link
===========================

``pfe_issue`` registers the ``row_*`` pins and keeps an open bit and a 20-bit row for each of
the 64 banks. A bank's row register is loaded only on an activate. A precharge clears the open
bit of every bank that its mask names, at one edge. The mask is formed at the pins from
``row_addr[5:0]`` of a precharge (0 for an activate) and has its own register beside the event,
so ``row_event_open`` does not reach the bank compares. The ``pf_*`` output register
is reloaded every cycle with the oldest ready slot and the lowest free tracker index, read from
the registered in-flight bits. In the cycle of a transfer the pick skips the slot and the index
being transferred. ``pf_valid`` is 0 when no slot is ready or no tracker entry is free. So
``pf_valid`` can fall, and ``pf_data`` can change, without a transfer (DR-5). A transfer at
edge t uses the row events sampled up to edge t-2, which is the row rule of ``interface.rst``:
an event sampled at edge e is in the pin register during the cycle after e, changes the ready
flags and the pick in that cycle, and reaches ``pf_valid`` at edge e+2. A transfer at e+1 can
still go to a row that the event closed, and the scheduler returns a fill for it all the same.

``pf_ready`` drives only the transfer itself: the last select of the output register, the
removal of the slot, the tracker allocation and the ``PREFETCHES`` count.

We build the next register contents twice. The keep choice is the oldest ready slot and the
lowest free index. The next choice leaves out the slot and the index held now. Each choice is
complete (valid bit, slot, line and index), and ``pf_ready`` selects between the two in one 2:1
select in front of the register. So a late ``pf_ready`` passes one AND gate and that select,
and a late ready flag passes the pick and the 8-way line select, but never both. The two
choices are kept nets in the RTL, because synthesis would otherwise merge them into one pick
with ``pf_ready`` in front of it.


In-flight prefetches
====================

A prefetch takes its tracker entry at the transfer edge. The entry stores the line, its
in-flight bit is set and its stale bit cleared. The id on the prefetch link carries a prefetch
flag and the entry's index, the fill link returns that id, and the tracker supplies the line and
the stale flag, so the fill link needs no address. The entry is freed at the edge that ends the
fill's tag-write cycle, whether the line was written or dropped. A transfer at that same edge
cannot take it, because the free index comes from registered bits, and an allocation would win
over a release of the same index.

The line register of the entry named in ``pf_data`` is loaded at every edge at which
``pf_valid`` is 1, transfer or not, because that entry is free. ``pf_ready`` therefore reaches
only the in-flight and stale bits. A free entry can hold a line that was never transferred, so
every reader of a line qualifies it with the entry's in-flight bit.

The tracker makes two content matches against its 32 lines: every demand write in its cycle 1
(stale marking, above), and the candidate in the stream table's register.

For each of the two fill staging slots the tracker also keeps a copy of the slot's entry: its
index, line, in-flight flag and stale flag. The copy is loaded when beat 0 is staged, with the
line and stale flag that the entry takes at that edge, and from then on it follows every line
load, allocation, release and stale mark of that index by the entry's own rules, with one
exception. Its in-flight flag takes no allocation, neither at the beat-0 edge nor later, because
a prefetch transferred at or after that edge cannot own the staged line. A fill for a freed
index is therefore ignored even when a new prefetch takes that index before the fill's tag
write. Like the entry, the copy takes the line while its index is on offer, so ``pf_ready``
reaches only the copies' flags. So while its in-flight flag is set the copy equals the entry,
and the fill's grant, victim choice and tag write read the head slot's copy instead of the 32:1
read of the entry. Until release 1.1.1 the copy's in-flight flag also took allocations, and a
stray fill was written under the new prefetch's line (DR-25). The stale flag is still the one of the tag-write cycle, because the
copy takes a stale mark at the same edge as the entry. The copies exist for the 1.0 ns grade
(DR-17). Before them the fill loop ran from the staging head pointer through the index select
and the 32:1 read into the pseudo-LRU bits and the tag macros' write enables. A fill whose id does
not have the prefetch flag, has ``fill_id[10:5]`` other than 0, or names an entry that is not in
flight is ignored.


Configuration
=============

Configuration packets arrive in band on the request link (kinds 2 and 3) and act in their cycle
3, in request order with the demands around them. ``pfe_config`` holds the five registers and
six 32-bit event counters, and forms the effective values that the other units use (a field of
0 gives 1 for ``THRESHOLD``, ``DISTANCE`` and ``AGE_PERIOD``). Reads return the bits written. A
write to a counter's address clears the counter, and the clear wins over an event at the same
edge. Counters wrap at 2\ :sup:`32`. Each counter has its own clock gate, enabled by its event or
its clear. The counters count ``LOOKUPS`` and ``READ_HITS`` from ``lkp_*`` in cycle 3,
``PREFETCHES`` at the transfer edge, ``FILLS`` and ``FILL_DROPS`` in the fill's tag-write cycle
and ``CAND_DROPS`` at the drop. The register map and access rules are in ``interface.rst``.


Resets
======

Each clock domain has its own active-low reset pin, asynchronous at the pin. Each pin enters
through a two-flop synchronizer of its own domain (``sync_stage1``, ``sync_stage2``) and then
acts synchronously, because no ASAP7 scan flop has an asynchronous reset. Every clock gate's
enable includes its domain's synchronized reset, so the clear reaches gated registers too
(DR-6).

A reset of one domain alone never disturbs the other. The controller domain does not notice a
mesh reset, and the mesh does not notice a controller reset.

Controller domain
-----------------

Let E\ :sub:`f` be the first ``clk`` edge that samples ``rst_n`` low and E\ :sub:`r` the first
that samples it high again. ``rst_n`` must stay low for at least 4 ``clk`` edges. ``rst`` is 1 in
the cycles that end at E\ :sub:`f` + 2 to E\ :sub:`r` + 1. The init walk writes set k at edge
E\ :sub:`r` + 2 + k, the last at E\ :sub:`r` + 65, which gives these delays at the ports (DR-12):

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - at the ports
     - edges
   * - requests accepted and then discarded (no effect, no result)
     - E\ :sub:`f` and E\ :sub:`f` + 1
   * - ``req_ready`` = 0
     - E\ :sub:`f` + 2 to E\ :sub:`r` + 66
   * - fills, row events and ``pf_ready`` ignored
     - E\ :sub:`f` + 2 to E\ :sub:`r` + 1
   * - every ``clk`` output (``req_ready``, ``hit_*``, ``hit_rsp_*``, ``pf_valid``) = 0
     - E\ :sub:`f` + 3 to E\ :sub:`r` + 1, and after that until new activity
   * - first request accepted
     - E\ :sub:`r` + 67, unless something else holds ``req_ready`` low

At E\ :sub:`f` + 2 the outputs other than ``req_ready`` still carry what was loaded before the
reset. A result, a beat or ``pf_valid`` can show there, and a line can be cut after its first
beat. A transfer on the prefetch link at E\ :sub:`f` + 2 is lost, because the tracker is
cleared at that edge. The discarded requests and the lost transfer are why the front end and
the scheduler are reset with the controller domain (see ``integration.rst``). While ``rst`` is 1
the tag macros are disabled.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - state
     - after a controller reset
   * - cleared by ``rst``
     - every valid bit, pointer and count, the credits, the configuration registers (to their
       reset values) and counters, the pseudo-LRU bits, the ``hit_*``, ``hit_rsp_*`` and
       ``pf_*`` output registers, the open-row table (every bank closed), the tracker and
       candidate queue (empty), the stream table (all entries invalid, fields loaded with 0
       through the allocation path), and the row and line registers of the queue, tracker and
       issue (loaded with 0 through their write paths)
   * - not reset
     - data registers whose valid bit is reset: the port register and skid data, the cycle-2
       and cycle-3 payloads, the hit queue payloads, the fill staging beats, the hit line
       registers. Gated ones are clocked during reset and load whatever is at their inputs.
   * - tag macros
     - written invalid by the init walk
   * - data macros
     - never cleared. Their lines become unreachable because every tag is invalid.

Mesh domain
-----------

Let M\ :sub:`f` and M\ :sub:`r` be the ``mesh_clk`` edges that first sample ``mesh_rst_n`` low
and high. Both mesh stages are cleared, and ``mesh_out`` is 0 at mesh edges M\ :sub:`f` + 3 to
M\ :sub:`r` + 3. ``mesh_in`` sampled at M\ :sub:`r` + 2 appears on ``mesh_out`` at
M\ :sub:`r` + 4. Data sampled from M\ :sub:`f` + 1 to M\ :sub:`r` + 1 never reaches
``mesh_out``, so mesh neighbours send nothing before mesh edge M\ :sub:`r` + 2. ``mesh_rst_n``
must stay low for at least 2 ``mesh_clk`` edges.


Clock gating and scan
=====================

Every clock gate is a ``pfe_clock_gate`` (the kit's ICG cell). Its enable includes ``rst`` as
stated above, and its test enable is ``scan_en``, so every gated register shifts in scan mode.

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - unit
     - gates
     - registers behind them
   * - ``pfe_stream_table``
     - 1 + 2 per entry
     - broadcast register, and each entry's region and the rest of its fields
   * - ``pfe_tracker``
     - 32
     - line of each entry
   * - ``pfe_issue``
     - 64
     - open row of each bank
   * - ``pfe_cand_queue``
     - 8
     - line of each slot
   * - ``pfe_config``
     - 6
     - each counter
   * - ``pfe_data_path``
     - 7
     - beat 0 and beat 1 of each staging slot, each hit line register, the hit link output

That is 150 gates at 16 entries and 158 at 20. The beat-0 gates take their enable from the
``fill_valid``, ``fill_last`` and ``fill_id[11]`` pins through a few gates, so beat 0 is written
at the pin edge.

Full scan replaces every flop except the first stage of each reset synchronizer
(``sync_stage1``). The second stages are scanned. The flops are swapped for scan flops after
the floorplan, and the chains are stitched by location after the first global placement. There
are eight chains, and no chain mixes clocks:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - chains
     - clock
     - contents
   * - 0 to 5
     - ``clk``
     - every controller-domain flop, about 1,244 a chain at 16 entries
   * - 6
     - ``mesh_clk``
     - mesh stage 1 (west column), 320
   * - 7
     - ``mesh_clk``
     - mesh stage 2 (east column) and the mesh synchronizer's second stage, 321

In scan shift mode (``shift``) both clock ports run at 10 ns and ``scan_en`` is 1.
``scan_in[7:0]``, ``scan_out[7:0]`` and ``scan_en`` are on the north edge. In the RTL
``scan_out`` is tied to 0 and ``scan_in`` is unused, because the chains exist only in the
layout netlist.


Clocks and timing budget
========================

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - clock
     - period
     - use
   * - ``clk``
     - 1.111 ns (``pfe``), 1.0 ns (``pfe_1000``)
     - controller domain, every unit but the mesh stage
   * - ``mesh_clk``
     - 1.0 ns
     - mesh stage, asynchronous to ``clk``, with no path to or from it
   * - both, ``shift`` mode
     - 10 ns
     - scan shift at 100 MHz, ``scan_en`` = 1

No signal crosses between the two clocks in either mode. The only input that reaches both
domains is ``scan_en``, which is constant in functional mode.

Every target is set at SS, 0.63 V, 100 C with 5% OCV, and hold is also checked at FF. The setup
uncertainty is 30 ps and the hold uncertainty 8 ps. At most 25% of the instances may be SLVT.

Grades
------

The block ships in two grades that share the RTL, the outline, the pins, the grid and every
other target. Only the period of ``clk`` differs. ``pfe`` runs it at 1.111 ns (900 MHz, the
release 1.0 grade) and ``pfe_1000`` at 1.0 ns, for channels of the next DDR5 speed bin. The
functional constraints take the period from ``CLK_PERIOD_PS`` (1111 unless set), which the
build sets from ``GRADE`` and each grade's sign-off configuration sets for its functional mode.
Each grade has its own design file (``design.json``, ``designs/pfe_1000.json``), its own build
folder (``build``, ``build/pfe_1000``) and its own limits. The port budgets stay in ns, so each
port path inside the block has 111 ps less at 1.0 ns (the table below gives the 900 MHz figures).

A chip floorplan takes either grade in the same place, and the mesh sees no difference. The
fixed latencies and the port rules count cycles, so both grades behave the same at the pins,
cycle for cycle.

Budget of a ``clk`` cycle
-------------------------

Of the 1,111 ps period, 30 ps go to setup uncertainty and about 50 ps to the 5% OCV derates on
a full-cycle path, which leaves about 1,030 ps of logic at SS.

The port budgets of the requirements give the outside delay, and what remains is the time
inside the block from the pin to its first register, or from the last register to the pin,
before OCV:

.. list-table::
   :header-rows: 1
   :widths: 30 12 18 20 20

   * - ports
     - dir.
     - clock
     - outside delay
     - inside (period - outside - 30 ps)
   * - ``req_valid``, ``req_data``
     - in
     - ``clk``
     - 500 ps
     - 581 ps
   * - ``req_ready``
     - out
     - ``clk``
     - 500 ps
     - 581 ps
   * - ``row_*``
     - in
     - ``clk``
     - 600 ps
     - 481 ps
   * - ``pf_ready``
     - in
     - ``clk``
     - 550 ps
     - 531 ps
   * - ``pf_valid``, ``pf_data``
     - out
     - ``clk``
     - 550 ps
     - 531 ps
   * - ``fill_*``
     - in
     - ``clk``
     - 450 ps
     - 631 ps
   * - ``hit_*``
     - out
     - ``clk``
     - 500 ps
     - 581 ps
   * - ``mesh_in``
     - in
     - ``mesh_clk``
     - 350 ps
     - 620 ps
   * - ``mesh_out``
     - out
     - ``mesh_clk``
     - 650 ps (see below)
     - 320 ps
   * - ``scan_*``
     - both
     - shift clock
     - 40% of 10 ns
     - about 6 ns

Ports are registered at the pin with a few exceptions, each within its budget. ``pf_ready``
decides the transfer (see Issue). ``row_open`` clears the precharge mask in front of its
register. ``req_valid`` passes one AND gate with ``req_ready`` before
the port register, and ``req_ready`` is the ready register ANDed with ``rst``. ``fill_valid``,
``fill_last`` and ``fill_id[11]`` drive the beat-0 clock-gate enables. ``mesh_in`` passes the
reset clear before the west stage. Port budgets count from the mean clock arrival at the
registers, so the port registers are kept close to the mean of the clock tree.

Mesh budgets between copies
---------------------------

The mesh runs from one copy's ``mesh_out`` straight into the next copy's ``mesh_in``, with no
logic between them, so the two 350 ps budgets of the requirements describe one path seen from
both ends. The east copy takes the data up to 350 ps after its own clock. If the west copy were
held only to its own 350 ps output budget, its data could leave as late as 1000 - 350 - 30 =
620 ps after its clock, and two abutted copies would meet each other only by chance. The
release 1.1 layout of ``pfe_1000`` did not: its worst bit reached the east copy 369.2 ps after
the reference clock (``runs/release_1_1.rst``).

We therefore hold ``mesh_out`` to the neighbour's input budget. Its output delay is the mesh
period less the 350 ps that the east copy allows, 1000 - 350 = 650 ps, so with the 30 ps of setup
uncertainty the data must reach the pin by 320 ps after the west copy's mean register clock.
That leaves 30 ps at SS for the wire between the pins and for the offset between the two copies'
register clocks (Integration notes, Two copies side by side). The 350 ps of the specification
stays a floor: the limits give ``mesh_out`` an output budget of 350 ps at most, and sign-off's
``sdc`` check accepts an SDC that asks more of the block than that.

The hold side is unchanged. ``mesh_out`` has a ``-min`` output delay of 0, so the block's hold
check keeps the old data on the pin until 8 ps (the hold uncertainty) after the west copy's
clock. ``mesh_in`` has a ``-min`` input delay of 0, so the east copy's own hold checks already
allow new data to arrive at its clock. At abutment the east copy's clock may therefore arrive
up to 8 ps, plus the shortest wire, after the west copy's before hold between them is at risk.

The tag loop
------------

The tag macros are read at the edge that ends cycle 1. In cycle 2 the four-way compare of their
``rd_out``, the invalidate mask and the lowest-way select finish into the cycle-3 registers, so
the grant of cycle 3 and the address mux into the macros start from registers. The macro's
clock-to-output is 218 ps in its typical-only view, 240 ps with the 10% that the constraints
give the macros, so every path through them is an estimate. None of the three longest paths at
placement runs through a tag macro.

The macros' inputs need 50 ps of hold, and the hold buffers for them must sit on the register
side of the address mux, not on ``addr_in``, or they eat into the address path.

The tightest loop is the fill's. It runs from the staging head pointer through the head
slot's copy of its tracker entry (see In-flight prefetches), the fill set, the hold compare, the
victim choice and the grant into the tag macros' write enables and the pseudo-LRU update. Until
release 1.1 it also went through the tracker's 32:1 read of the fill's line, 30 cells in one
cycle, which fails at 1.0 ns on a layout repaired for 1.111 ns (DR-17).

Other long paths
----------------

* The demand address fans out to every stream entry. The registered broadcast copy in cycle 1
  gives the region compares a full cycle of their own.
* The tracker's 32-way match of a demand write against 33-bit addresses ends in the stale
  flags at the end of cycle 1.
* The candidate register fans out to the 8 queue compares, the 32 tracker compares and the
  open-row table read.
* The mesh middle stage crosses the block in one mesh cycle (see Floorplan).

Timing at placement
-------------------

The placed 16-entry design was timed at SS with ideal clocks, 5% derate and 30 ps of
uncertainty, and at FF for hold. These are estimates, because the clocks are ideal and the
wires are estimated.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - ``clk``
     - ``mesh_clk``
   * - setup WNS
     - +63.2 ps
     - +363.5 ps
   * - setup TNS
     - 0
     - 0
   * - worst hold at FF, before the clock tree
     - -18.5 ps
     -

.. list-table::
   :header-rows: 1
   :widths: 60 15 25

   * - longest ``clk`` paths at placement
     - cells
     - slack
   * - ``THRESHOLD`` register to a stream entry
     - 26
     - 63 ps
   * - stream table ``cand_la`` to a queue slot's open-row flag
     - 16
     - 68 ps
   * - data path ``stage_head_slot`` to the tag pipe's pseudo-LRU
     - 30
     - 69 ps

Hold margin
-----------

The hold ECO round leaves at least 15 ps of hold slack at every endpoint, at SS and FF in both
modes, on top of the constraints' 8 ps of hold uncertainty, read on sign-off's parasitics. The
margin is what the block keeps so that a top that times it flat, with its netlist and SPEF or
with its timing models, still meets hold. Only FF matters, because hold at SS stays above 30 ps.
The terms are for the worst endpoint at FF (``runs/hold_eco.rst``):

.. list-table::
   :header-rows: 1
   :widths: 52 12 36

   * - term
     - ps
     - source
   * - hold that flat timing of a top takes inside a block
     - 6
     - 4 to 6 ps on other ASAP7 blocks in the sign-off command's notes on closing
   * - routing of the ECO's new cells
     - 0.7
     - a trial of the round
   * - reference pin of the port budgets, one timing session against another
     - 0.4
     - 13.8, 13.1 and 13.5 ps in three sessions, the same endpoint
   * - the round's extraction against sign-off's
     - 0
     - the round extracts as sign-off does; the router's own extraction read 4.0 ps better
   * - hand-off SPEF against sign-off's
     - 0
     - ``make views`` copies the round's SPEF
   * - clock port driver in every arc of the timing models
     - 0
     - the models are written from constraints without ``set_driving_cell``
   * - fast model written with the slow corner loaded
     - 0
     - each corner's model is written in a session of its own
   * - **sum**
     - **7.1**
     -

The terms add up to 7.1 ps. Before the round read sign-off's parasitics they added up to 15.1 ps,
which is where the 15 ps came from. The margin stays at 15 ps, and the 7.9 ps that no term claims
now covers what is not timed: sign-off grounds every coupling capacitance, so crosstalk on hold
paths is not seen, and the flat-timing term is taken from other blocks, not measured on ``pfe``.


Size
====

The first synthesis, at SS on the RTL of commit 8ffce4d, gave these counts for the whole
block, SRAMs included:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - ``STREAM_ENTRIES``
     - cells
     - standard-cell area
   * - 12
     - 23,920
     - 4,008 um\ :sup:`2`
   * - 16
     - 24,703
     - 4,174 um\ :sup:`2`
   * - 20
     - 25,892
     - 4,356 um\ :sup:`2`

Each entry costs about 300 cells. The netlist is far smaller than the plan's first estimate of
47,000 cells (about 6,700 um\ :sup:`2`), so ``STREAM_ENTRIES`` is set to 20, the value of the
allowed 12 to 20 that comes nearest. The block stayed at about 55% of that estimate (DR-9). The
planned size was then corrected to the measured count at 20 entries, about 26,100 synthesized
cells, and the specification's cell limit is now 52,000, twice that count. The first-synthesis
run record is ``runs/first_synthesis.rst``. Where the floorplan figures below come from the
16-entry netlist, they say so; the routed block has 20 entries.

RTL freeze
==========

The RTL was frozen at commit 060c396, the RTL that the first full sign-off run judged
(``runs/full_signoff.rst``). Its outline is the die of that run: 217.08 x 108.54 um
(23,562 um\ :sup:`2`), with the core at 212.76 x 104.22 um. A later change to the RTL needs a
reason from a report, a review or a failing test.

For the release the width was rounded down by 0.072 um to 217.008 um, 1,507 steps of 0.144 um,
the common pitch of the M3 and M5 tracks. Copies that abut east to west at the block's width
then keep their north and south pins on the chip's tracks, which a router needs to reach them
(``integration.rst``, Placement grid). The die is 217.008 x 108.54 um (23,554 um\ :sup:`2`),
within the specification's outline limit, and the core, in whole sites, 212.652 x 104.22 um.

Three changes followed, each for a review finding, and the floorplan script gave the same
outline after each:

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - finding
     - commit
     - change
   * - DR-15
     - e3ccb1e
     - The precharge event's bank mask, in ``pfe_pkg``, ``pfe_issue``, ``pfe_cand_queue`` and
       ``pfe``. About 230 cells.
   * - DR-3
     - 84a076e
     - Hit read first: a waiting fill gives way once to a hit read that the hit link needs at
       once, in ``pfe_tag_pipe``, ``pfe_data_path`` and ``pfe``.
   * - DR-16
     - 08c974a
     - The give-way is limited to a fill in the cycle after its beat 1 (``stage_fresh`` in
       ``pfe_data_path``, ``fill_head_fresh`` into ``pfe_tag_pipe``), because a late fill that
       gave way overran fill staging. Two flops and a few gates; the ``fill_asked`` register
       is gone.

Changes after release 1.0
-------------------------

Release 1.1 adds the 1.0 ns grade. Its first measurement (``runs/grade_1000_first.rst``) and the
review of the grade's plan (``design_review.rst``, DR-17 to DR-19) named the paths that keep too
little margin at 1.0 ns, and each change below shortens one of them in its logic. None of them
changes what is seen at the ports in any cycle for a scheduler that keeps the interface: the
locked testbench, the mutants, coverage and the listed faults ran unchanged. ``make
equiv-release`` compares the changed units with release 1.0.1's (commit 828ef4c, taken by ``git
archive`` with its modules and package renamed) by bounded equivalence: the data path, issue
unit, candidate queue and tracker for 8 cycles after reset, the stream table and configuration
unit for 6, with the stream table's new registers proved equal to the old forms by induction
and cover properties that must reach the changed logic within the bound. Its one assumption
beyond reset and functional mode that separates the two releases is that every fill names a
prefetch transferred before its beat 0, because a stray fill is handled differently since
DR-25. ``make proof-copies`` proves by induction on the tracker alone, with its clock gates
taken as load enables and nothing assumed of the issue unit or the tag pipe, that each copy
names its entry and holds its line, that a copy in flight has its entry in flight with the same
stale flag, and that a copy never takes an entry allocated at or after its line's beat-0 edge.
``make proof-copies-bad`` and ``make equiv-release-bad`` show each failing on its bad inputs (a
copy that misses a stale mark among them), and ``tools/README.rst`` names the tools.

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - finding
     - commit
     - change
   * - DR-17
     - e98553c
     - The tracker keeps a copy of the entry of each fill staging slot (see In-flight
       prefetches), so the fill's grant, victim choice and tag write read no tracker entry.
       ``stage_index`` moved from ``pfe_data_path`` to ``pfe_tracker``.
   * - DR-18
     - d9b27a9, 62fb304, 5223c7a
     - The issue unit builds the keep and next choices in full and ``pf_ready`` selects
       between them in front of the ``pf_*`` register. The precharge mask has its own
       register at the pins. A tracker line, and a staged copy's line, is loaded while its
       entry is on offer, so ``pf_ready`` reaches only the in-flight and stale flags.
   * - DR-19
     - 7ee35ac
     - A free queue slot loads the offered candidate before the duplicate check, which then
       decides only the valid bits.
   * - DR-19
     - 6c7e6d1, 9569827, 5a8ea4c, dc2a948
     - The stream table keeps registered room and prefetching flags per entry in place of the
       ``DISTANCE`` and ``THRESHOLD`` compares, registers the entry and the allocation victim of
       each cycle-3 read, moves an offered entry by its own adders and selects the update late.
       ``pfe_config`` passes on the settings that hold after each edge. About 1,750 cells.
   * - DR-25
     - f6a9115
     - Release 1.1.1. A staged copy's in-flight flag takes no allocation of its index, so a fill
       for a freed index is ignored also when a new prefetch takes the index at its beat-0 edge
       or while it is staged. The directed fill cases of the testbench fail without it.


Floorplan
=========

Outline
-------

The die is a rectangle with an aspect ratio of 2:1, long axis east-west to match the PHY
pitch, sized for 50% starting utilization (cells, taps and macros over the core area). The
floorplan script derives it from the netlist:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - item
     - um\ :sup:`2`
   * - cells, every flop counted as its scan twin (16 entries)
     - 4,780
   * - data macros, 4 x 16.72 x 84 (LEF footprint)
     - 5,618
   * - tag macros, 4 x 14.63 x 6
     - 351
   * - taps, estimated from the rows
     - about 120
   * - total at 50%, core area needed
     - about 21,740

With a 2.16 um margin on every side, a 2:1 die of height h has a core of (2h - 4.32) x
(h - 4.32). Solving for 21,740 um\ :sup:`2` and rounding to whole rows of 0.27 um gives 382
rows, a core of 210.60 x 103.14 um (21,721 um\ :sup:`2`) and a die of 214.92 x 107.46 um. The
floorplan measured 49.9% utilization once the 3,445 taps and end caps were in, and placement
51%. At 20 entries the same script will give about 205 um\ :sup:`2` more cells, 386 rows and a
die of about 217.1 x 108.5 um (estimate).

::

         north: req_*, row_*, pf_*, scan_*, clk, rst_n, and VDD, VSS at the M7 strap ends
    +---+-----------------------------------------------------------------------+---+
    |   |                                              +---+ cmp +---+          |   |
    | m |   stream table, candidate queue,             |tag|     |tag|          | m |
    | e |   tracker, issue, configuration              |tag|     |tag|          | e |
    | s |                                              +---+     +---+          | s |
    | h |                          +----+-------+----+----+-------+----+        | h |
    |   |                          |    |       |    |    |       |    |        |   |
    | 1 |                          | A  |   L   | B  | C  |   H   | D  |        | 2 |
    |   |                          |    |       |    |    |       |    |        |   |
    |   |                          |    |       |    |    |       |    |        |   |
    +---+--------------------------+----+-------+----+----+-------+----+--------+---+
         south: fill_data and hit_data under L and H, control west of A, VDD and VSS
         west: mesh_in                                              east: mesh_out

         A and B: low halves of banks 0 and 1, C and D: high halves of banks 0 and 1

Data macros
-----------

The four data macros (16.72 x 84 um, all signal pins on one long side on M4) stand flush on
the south edge as two mirrored pairs, at y = 2.16 um. The west macro of each pair is mirrored
(MY), so that its pins face east into the channel.

.. list-table::
   :header-rows: 1
   :widths: 30 25 15 30

   * - macro
     - instance
     - orientation
     - lower-left corner (um)
   * - A, bank 0 low half
     - ``u_data_b0_lo``
     - MY
     - 78.92, 2.16
   * - B, bank 1 low half
     - ``u_data_b1_lo``
     - R0
     - 122.64, 2.16
   * - C, bank 0 high half
     - ``u_data_b0_hi``
     - MY
     - 139.36, 2.16
   * - D, bank 1 high half
     - ``u_data_b1_hi``
     - R0
     - 183.08, 2.16

Channel L runs from x = 95.64 to 122.64 um and channel H from 156.08 to 183.08 um, 27.0 um
each. B and C stand back to back. The data block ends at x = 199.80 um, 8.64 um west of the east
mesh fence. Each channel gives room to its half's fill staging, hit line registers and port
registers.
The width is set by the pins (DR-11). The 128 bits of ``fill_data`` and the 128 bits of
``hit_data`` of one half are 256 south pins, which sit under that half's channel so that the wide
buses never leave it. On one layer at two M5 tracks (0.096 um) they would need 24.6 um, more than
a 22 um channel. The fill pins are therefore on M3 and the hit pins on M5, 128 on each layer,
spread over 24.5 um of the channel, about 0.19 um apart.

Tag macros
----------

The four tag macros (14.63 x 6 um, pins on one short side on M4) sit in the strip north of
the data macros, centred over the data block at x = 139.36 um, between the request pins and the
data port. They form two mirrored pairs, one above the other, with the pins of each pair facing
a compare gap of 10.8 um:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - way
     - orientation
     - lower-left corner (um)
   * - 0
     - MY
     - 119.33, 89.232
   * - 1
     - R0
     - 144.76, 89.232
   * - 2
     - MY
     - 119.33, 96.288
   * - 3
     - R0
     - 144.76, 96.288

The compare and the tag-port grant can then sit next to all four macros' ``rd_out`` and
``addr_in`` pins. Every macro has a halo of 2.16 um, and no row or cell lies within it.

Logic
-----

The stream table, candidate queue, tracker, issue and configuration fill the west part of the
core, from the west mesh fence to the data block (about 72 um wide over the full height), and
the strip north of the data macros (about 19 um high). Both are near the north pins. Taps are
placed every 25 um.

Mesh stages
-----------

Mesh stage 1 is an exclusive fence at the west edge (x = 2.16 to 6.48 um) and stage 2 one at
the east edge (x = 210.492 to 214.812 um), each 4.32 um wide over the full height. Each fence
holds its 320 flops and the 320 cells between them and their ports. The 320 wires of the middle
stage are planned east-west over the logic and the data macros on M6, with repeaters outside the
macros, and cross about 202 um in one mesh cycle. At placement ``mesh_clk`` has 363.5 ps of
setup slack with estimated wires, so the crossing is limited by tracks, not by delay. The 320
wires take 320 of the 1,310 M6 tracks over the 84 um height of the data macros, where M4 and
below are blocked by the macros.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 14 52 10 24

   * - edge
     - ports
     - pins
     - layer
   * - north
     - ``mesh_clk`` and ``mesh_rst_n`` over the west mesh stage, ``row_*`` and ``pf_*`` over the
       west logic, ``req_*`` over the tag macros, ``clk``, ``rst_n`` and ``scan_en`` in the
       middle, each chain's ``scan_in`` and ``scan_out`` over its area
     - 165
     - M5
   * - south
     - ``fill_data`` and ``hit_data`` under channels L and H, the links' control west of
       macro A
     - 554
     - M3 (``fill_*``), M5 (``hit_*``)
   * - west
     - ``mesh_in[319:0]``
     - 320
     - M4
   * - east
     - ``mesh_out[319:0]``, bit k at the same height as ``mesh_in[k]``
     - 320
     - M4
   * - north and south
     - ``VDD``, ``VSS``, 1 um long, at the ends of the M7 straps
     - 146 each
     - M7

Signal pins keep a pitch of at least 0.144 um and stay off the tracks of the power straps. On
the west edge the 320 pins are spread over the core height, and bit k of ``mesh_out`` sits at
exactly the height of ``mesh_in[k]``, so that abutted copies meet pin to pin. The plan put
``mesh_clk`` and ``mesh_rst_n`` on the west edge too. There they would face the neighbour's east
edge, where a router cannot reach them, and they would push some mesh bits off the height of
their ``mesh_out`` partners, so they stand on the north edge over the west mesh stage.


Spare cells
-----------

The chip places the block 12 times, so a fault found once the base layers are made has to be
mended in metal alone. Both grades therefore carry clusters of spare cells over the whole
standard-cell area, which a later metal-only change wires in on the routed database of this
release.

Metal can mend a change of up to about six flops and twenty gates in one unit of the controller
logic, or two smaller changes in the same unit. Earlier fixes give the scale: two flops and a
few gates in the data path, and six flops and about a dozen gates in the tracker. The first
planned use is a sticky status bit in the configuration unit, with one flop and about fifteen
gates. Larger changes, such as 66 staging flops, eight parallel compares or a reworked registered
form of the stream table, need a full release with new base layers.

Two clusters hold the largest change, so each cluster has half of it:

.. list-table::
   :header-rows: 1
   :widths: 14 34 10 42

   * - kind
     - cell
     - count
     - inputs
   * - flop
     - ``SDFHx1_ASAP7_75t_L``
     - 3
     - D on the low tie, SE on ``scan_en``, CLK on ``clk``, SI in a chain
   * - nand2
     - ``NAND2x1_ASAP7_75t_R``
     - 2
     - high tie
   * - nor2
     - ``NOR2x2_ASAP7_75t_R``
     - 2
     - low tie
   * - inv
     - ``INVx2_ASAP7_75t_R``
     - 2
     - low tie
   * - aoi22
     - ``AOI22x1_ASAP7_75t_R``
     - 1
     - low tie
   * - oai22
     - ``OAI22x1_ASAP7_75t_R``
     - 1
     - high tie
   * - xor2
     - ``XOR2x2_ASAP7_75t_R``
     - 1
     - low tie
   * - buf
     - ``BUFx2_ASAP7_75t_R``
     - 1
     - low tie
   * - tiehi, tielo
     - ``TIEHIx1_ASAP7_75t_L``, ``TIELOx1_ASAP7_75t_L``
     - 1 each
     - none

A metal-only change can neither swap a cell's threshold nor resize it, so every spare is a cell
that the routed netlists already use. The flop is the scan flop of the chains. The gates are RVT,
the main threshold of the logic after layout (about 30,000 of the 42,000 cells of the final
netlist), at x2 where the netlist uses x2 for that function and at x1 otherwise. The ties are
the cells that synthesis uses. A cluster is 0.54 um high (a row of flops over a row of gates and
ties) and about 4.4 um wide, with 2.29 um\ :sup:`2` of cells.

Each cluster drives its inputs from its own tie cells, so a change never has to cut a tie net
that another cluster shares. Gate outputs are left open. Gates and ties are placed FIRM and are
dont_touch, so that repair never sizes, buffers or removes them. The flops are FIRM as well but
must not be dont_touch, because the clock tree builder refuses such a sink. They join the free
``clk`` tree and the chains 0 to 5 like any other ``clk`` flop, so a change rewires only their D
and QN loads and full scan still holds. Repair cannot resize them, since ``SDF*`` is dont_use.
No spare flop is on ``mesh_clk``, because the mesh stage is outside the controller logic.

Reach
~~~~~

A change wires a spare that lies d um away from the cells it joins with about 2d um of M2 and
M3, there and back. The stack's layer RC gives M2 0.185 fF/um and 46 ohm/um and M3
0.154 fF/um and 36 ohm/um, so each um of d adds about 0.34 fF. At SS an x1 RVT gate adds
6.4 ps per fF and an x2 gate 3.2 ps, and the spare gate itself takes about 15 to 20 ps. These
figures are an estimate from the RC and the Liberty tables, not a timed change:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - reach d
     - added wire
     - load
     - wire delay, x1 driver
   * - 10.8 um
     - 21.6 um
     - 3.7 fF
     - about 25 ps
   * - 21.6 um
     - 43 um
     - 7.3 fF
     - about 55 ps
   * - 25 um
     - 50 um
     - 8.5 fF
     - about 65 ps

The binding path groups of ``pfe_1000`` keep 42 ps at SS. In the data path (``u_data_path``),
the tracker (``u_tracker``), the issue unit (``u_issue``) and the stream table
(``u_stream_table``) a change therefore has to find its spares within 10.8 um. The candidate
queue, tag pipe, configuration and request input (``u_cand_queue``, ``u_tag_pipe``,
``u_config``, ``u_req_in``) have slack to spare and get 21.6 um. The reach of a cell is the
Manhattan distance from it to its second-nearest cluster, because the largest change takes two
clusters.

Lattice
~~~~~~~

On a square lattice of pitch p every point of the plane has two lattice points within p, since
the distances to two opposite corners of its square add up to 2p. The bound is reached at the
centre of a square, so a cluster that stands off its point breaks it. Taps and macro edges move
clusters by up to a few tenths of a um, so we use a pitch of 10.26 um (38 rows, 190 sites),
0.54 um under the short reach. The lines run evenly from the west fence to the east fence and
from the south to the north edge of the core, so the lattice includes the edges of the
standard-cell area.

A point is kept for the dense lattice where a flop of one of the four short-reach units lies
within 21.6 um in x and in y after the first global placement. Timing-driven placement moves
flops by several um afterwards, and with a margin of one pitch the worst data path flop of
``pfe_1000`` came within 0.1 um of its limit. Elsewhere every other point (20.52 um apart) is kept where any standard cell lies
within that distance. A point inside a macro, its halo or a fence takes the nearest free
sites, which puts clusters along the edges of the macros. A point whose cluster would stand more
than a pitch and half a cluster away is dropped. Any flop of the four units that is still more
than one pitch from its second-nearest cluster, in a corner between macros, gets a cluster of its
own. Since the flops of the four units spread over nearly the whole core, almost every cluster
belongs to the dense lattice.

The script ``flow/spares.tcl`` places the clusters after the first global placement and before
the chains are stitched. The counts of the release 1.2 layouts (commit ``e3a45ba``),
are:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``pfe``
     - ``pfe_1000``
   * - clusters: dense, sparse, pockets
     - 230: 218, 4, 8
     - 229: 223, 1, 5
   * - spare cells (flops)
     - 3,450 (690)
     - 3,435 (687)
   * - spare cell area
     - 526.5 um\ :sup:`2`
     - 524.2 um\ :sup:`2`
   * - instances of the final netlist, 1.1.1 and now
     - 42,004 and 46,901
     - 41,994 and 45,433
   * - utilization after placement, 1.1.1 and now
     - 52% and 55%
     - 52% and 55%
   * - utilization of the final layout, 1.1.1 and now
     - 56% and 59%
     - 56% and 59%
   * - flops per ``clk`` chain, 1.1.1 and now
     - 1,320 and 1,435
     - 1,320 and 1,435

The spare cells take 2.4% of the core, and the ``clk`` chains grow by about 115 flops each.
Utilization at the floorplan is unchanged (51%), because the spares are placed later.

Check
~~~~~

The placed-design check (``flow/check_spares.tcl``, sourced by ``flow/check.tcl``) prints the
spares by kind and fails on any cluster that lacks a kind, has another cell, is not fixed or
not dont_touch, drives no net from one of its ties, has an input off its own ties or a gate
output on a net. It then measures, for each of the eight units, the worst and the mean reach of
its flops against its limit. Flat synthesis leaves unit names only on the registers, so a unit's
region is measured at its flops. The mesh stage has no spare of its clock, and the reset
synchronizers are left out. Finally it traces each chain from its ``scan_in`` through SI and QN
to its ``scan_out``, and fails unless chains 0 to 5 each hold spare flops, chains 6 and 7 hold
none and every spare flop is in a chain. ``make check-spares-bad`` takes a gate from one
cluster, the clusters around the middle of the tracker and one spare flop out of its chain in a
copy of the placed database, and expects the check to fail on each.

``make check-signed`` runs the same check on the signed layout. In both grades every cluster
is intact there, and the reach is at most 10.0 um for the four short-reach units and 10.5 um for
the others, against 10.8 and 21.6 um. The check measures straight distances to the middle of
each cluster. It does not route or time a change, and the wire cost above is an estimate.


Power grid
==========

The grid is made of M1 and M2 rails and M5, M6 and M7 straps, and it is fed only at the ends of
the M7 straps on the north and south edges, where the chip grid joins them (DR-7). Current
therefore runs north-south on M7 and on M5 (both vertical), while M6 (horizontal) ties them
together and spreads current sideways. The width and pitch of M7 and M5 set the drop.

.. list-table::
   :header-rows: 1
   :widths: 12 14 34 12 12 16

   * - layer
     - direction
     - where
     - width (um)
     - pitch (um)
     - coverage per rail
   * - M1, M2
     - east-west
     - standard-cell rails
     - 0.018
     - every row
     -
   * - M5
     - north-south
     - core and over the tag macros, down to their M4 pins
     - 0.12
     - 1.8
     - 6.7%
   * - M5
     - north-south
     - over the data macros, down to their M4 pins
     - 0.216
     - 2.16
     - 10%
   * - M6
     - east-west
     - everywhere
     - 0.288
     - 5.4
     - 5.3%
   * - M7
     - north-south
     - the full die, south edge to north edge
     - 0.544
     - 2.88
     - 18.9%

The pitch holds one VDD and one VSS strap. Every M7 strap ends on both edges in a 1 um pin, 146
for each net. The M6 to M7 via arrays use a cut pitch of 0.34 um by 0.08 um.

Target and loads
----------------

The static drop may be 3% per rail at SS, which is 18.9 mV at 0.63 V, on VDD and on VSS alike.

.. list-table::
   :header-rows: 1
   :widths: 34 16 18 32

   * - load
     - power
     - current at 0.63 V
     - source
   * - each data macro
     - 5 mW
     - 7.94 mA, 5.65 uA/um\ :sup:`2` over 16.72 x 84 um
     - requirement
   * - each tag macro
     - 1 mW
     - 1.59 mA
     - requirement
   * - logic
     - 30 mW
     - 47.6 mA, 3.0 uA/um\ :sup:`2` over 15,750 um\ :sup:`2`
     - estimate

The logic figure rests on ``report_power`` at SS on the placed netlist with the default
activity, which gave 24.3 mW, and 28.0 mW after a clock tree was built. The budget uses 30 mW. The
workload's power at sign-off replaces it.

Sheet resistance
----------------

The kit's technology LEF gives no ``RESISTANCE`` for the routing layers. The derivation takes
the per-um values of the stack's layer RC settings times the minimum width: M7 12.53 ohm/um at 32 nm,
0.401 ohm per square, and M5 19.30 ohm/um at 24 nm, 0.463 ohm per square.

Column model
------------

Take one column of the die under a strap set, fed at both ends (y = 0 and y = 107.46 um), with
no sideways spreading. With straps covering a fraction f7 of the width on M7 and f5 on M5 for
one rail, the column has a sheet conductance g = f7 / 0.401 + f5 / 0.463 per square. For a
current density j spread evenly over the full height L, the worst drop is j L\ :sup:`2` / (8 g),
in the middle. For the logic area, 3.02 uA/um\ :sup:`2` x (107.46 um)\ :sup:`2` / (8 x 0.615)
gives 7.1 mV. The same model, solved along the column for the real loads, gives:

.. list-table::
   :header-rows: 1
   :widths: 55 15 30

   * - column
     - g (1/ohm)
     - worst drop per rail
   * - data macro from y = 2.16 to 86.16 um, logic at 3.0 uA/um\ :sup:`2` above it
     - 0.687
     - 11.4 mV
   * - logic only, at 3.0 uA/um\ :sup:`2`
     - 0.615
     - 7.1 mV
   * - logic only, at twice that density
     - 0.615
     - 14.2 mV

For the data macro alone, 18.9 mV would need about 16% of M7 per rail and nothing else. The
built grid has 18.9% of M7 and 10% of M5 over the macros, which leaves room for the tag macros,
the logic and local drops. The M5 pitch of 1.8 um in the core is set by the local drop under
strong drivers. At 2.7 um the grid analysis showed hot spots about 8 mV higher at the tops of
the channels.

Grid analysis
-------------

``analyze_power_grid`` on the placed design, with sources only at the 292 strap-end pins and the
macro powers of 5 and 1 mW, gave these static drops (estimates, because the logic power rests on
the default activity and the macros on their stated powers):

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - design
     - ``VDD``
     - ``VSS``
   * - placed
     - 12.5 mV (1.98%)
     - 11.6 mV (1.84%)
   * - placed, after a clock tree was built
     - 12.8 mV
     - 12.3 mV

The sign-off IR check runs at SS with the locked macro powers (DR-8) on the routed design,
with the workload's activity at each grade's period:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - sign-off
     - power
     - ``VDD``
     - ``VSS``
   * - release 1.0, ``pfe``
     - 54.8 mW
     - 2.66%
     - below ``VDD``
   * - release 1.1, ``pfe``
     - 55.3 mW
     - 2.66% (16.8 mV)
     - 2.35% (14.8 mV)
   * - release 1.1, ``pfe_1000``
     - 57.8 mW
     - 2.86% (18.0 mV)
     - 2.52% (15.9 mV)

The SRAMs take 44.5 and 46.6 mW of these, at their stated powers, so the drop is mostly theirs
and grew little with the clock. The 1.0 ns grade stays within the 3% limit on the same straps,
so the grid did not change. Its margin is 0.9 mV, and a later change that adds power must be
checked against it first.


Seven-layer stack
=================

The product drops M8 and M9 for die cost. The set-up script in ``stack/`` derives the
seven-layer technology from the installed kit at build time, outside the repository. It removes
M8, M9 and their vias (the cut layers V7 and V8 and every via definition that uses M8 or M9)
from the technology LEF, the RC data (the extraction rules and the layer RC settings), the GDS
layer map and the router's layer settings, and changes nothing else, so the kit's DRC and LVS
decks still apply. Signals and the power grid share M1 to M7, and the routed GDS and DEF must
hold no shape on M8, M9 or their vias, as the project's check counts them.


Metal-only change: STATUS
=========================

Release 1.2.1 adds the sticky ``STATUS`` bit at configuration address 0x05 (``interface.rst``,
Configuration) to both grades, and shows on it that the block can be mended in metal alone once
its base layers are made. The change is made on the signed databases of release 1.2, which
``make eco`` at commit e3a45ba rebuilds byte for byte. Nothing of release 1.2 is edited. The RTL,
testbench and reference-model changes are patches in ``eco/status/`` that make applies to copies
in ``build/status/``, and the layout change is a stage of its own (``flow/status.mk``).

The set term
------------

An ignored line leaves staging through ``fill_head_valid & !fill_trk_live``, which selects
``stage_full`` and ``stage_live`` by ``stage_head_slot``. That select sits on the fill loop into
the tag macros' write enables, the binding group of ``pfe_1000``, so the change does not tap it.
It reads the flags of both slots as register outputs instead:

    set = (stage_full[0] & !stage_live[0]) | (stage_full[1] & !stage_live[1])

A slot's copy of its entry loads its in-flight flag at the edge at which the slot fills (e+1 of
the line's beat 0), and afterwards only a release clears it; it never takes an allocation. A full
slot whose copy is not in flight therefore holds a line that will be ignored, and every ignored
line is held so for at least one cycle: from e+1 when the entry was not in flight at beat 0, and
from the release edge when an earlier fill with the same id freed it. A written, stale or
victimless fill keeps its copy in flight until its slot empties, because its own release comes
with its tag write. At the edge at which a copy loads, its slot was empty before and the term
reads the old, empty slot. The term is true at every edge while the ignored line is staged, and
the interface gives the resulting set edges. The RTL patch writes the same term in
``pfe_config``, so the changed netlist can be proved equal to the patched RTL.

The register, clear and read
----------------------------

The register is a spare scan flop near the configuration logic. It keeps its name, its clock
leaf and its place in chain 3, and only its data input and output are wired. Its next state is

    next = !rst & (set | (status & !(cfg_wr_valid & address_is_5)))

so a set wins over a clear at the same edge, and the synchronized controller reset clears it
(DR-29). The decode of 0x05 reuses two nets of the release, the decodes of ``cfg_addr[7:4]`` = 0
and ``cfg_addr[3:0]`` = 5, with one NAND2, and the write takes the release's ``cfg_wr_valid``
net. The read data ``cfg_rd_data[0]`` is combinational and shares payload bit 0 with the way of a
read hit, which loads the queue slots, the pending-way compares and the data macros' address. The
change therefore ORs ``status & address_is_5`` into ``cfg_rd_data[0]`` ahead of the AO32 that
selects between the configuration data and the way, so that a read hit to a line with
``la[7:0]`` = 0x05 keeps its way (DR-31). The logic takes 13 spare cells in each grade: one flop,
four inverters, six NOR2, one NAND2 and one OAI22. The plan counted 18 to 20 cells (DR-37),
because it decoded the address from its bits.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - grade
     - clusters used (cells)
     - role
   * - ``pfe``
     - 75 (2 inv, oai22); 125 (nand2, inv, 2 nor2); 123 (2 nor2); 124 (flop, 2 nor2, inv)
     - set term; decode, clear and hold; next state; register and read data
   * - ``pfe_1000``
     - 75 (2 inv); 99 (oai22); 125 (nand2, inv, 2 nor2); 124 (2 nor2); 111 (flop, 2 nor2, inv)
     - set term (inverters beside the in-flight flags, the OAI22 beside the full flags); decode,
       clear and hold; next state; register and read data

In ``pfe`` the four source flags lie within 3 um of each other, so one cluster takes the set
term. In ``pfe_1000`` the in-flight flags lie about 10 um from the full flags, so the inverters
and the OAI22 sit in two clusters, each beside its sources, and the set term's own wire (59 um)
runs from the OAI22 to the next-state logic on a path with over 500 ps to spare.

Taps and loads
--------------

Each grade taps ten nets of the release: the four flags, the two address decodes, the write, a
leaf of the reset tree, the configuration read data (whose two AO32 pins move to the new OR) and
the status flop's own output, which also feeds the next chain flop. Each tap is a branch from the
net's existing wiring to one spare input, so a source register gains that input (about 1 fF in
Liberty at SS) and the branch's wire. The table gives the branch and the net's extracted wire
capacitance before and after, from sign-off's extraction (``make status-taps``, release
build of runs/release_1_2_1.rst).

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - tapped net
     - ``pfe`` branch um
     - ``pfe`` wire fF before
     - after
     - ``pfe_1000`` branch um
     - wire fF before
     - after
   * - ``stage_live[0]``
     - 1.5
     - 4.7
     - 4.96
     - 3.8
     - 2.84
     - 3.57
   * - ``stage_live[1]``
     - 2.9
     - 4.3
     - 4.6
     - 3.0
     - 3.17
     - 3.63
   * - ``stage_full[0]``
     - 1.7
     - 3.37
     - 3.71
     - 0.8
     - 1.29
     - 1.54
   * - ``stage_full[1]``
     - 2.0
     - 2.95
     - 3.22
     - 2.3
     - 0.48
     - 0.72
   * - cfg_addr[7:4] = 0
     - 7.0
     - 3.49
     - 4.64
     - 1.6
     - 1.41
     - 1.69
   * - cfg_addr[3:0] = 5
     - 10.2
     - 5.28
     - 7.28
     - 3.5
     - 2.1
     - 2.71
   * - ``cfg_wr_valid``
     - 6.2
     - 8.18
     - 9.27
     - 4.0
     - 2.01
     - 2.89
   * - rst (a leaf)
     - 5.0
     - 21.84
     - 22.72
     - 5.8
     - 2.98
     - 3.73
   * - ``cfg_rd_data[0]``
     - 4.6
     - 0.06
     - 0.88
     - 2.5
     - 0.93
     - 1.47
   * - STATUS flop, QN
     - 11.0
     - 0.09
     - 2.1
     - 25.6
     - 0.73
     - 5.08

Timing
------

Every metal-only change is timed at SS and FF in both grades, because a spare's wire can cost
the margin that the binding groups of ``pfe_1000`` keep. ``make status-timing`` times the
signed layout of release 1.2 and the changed one in OpenROAD, as sign-off does, one corner a
session, by path group and through the driver of each tapped net. The figures below are from
``make status-timing`` on commit 4b6a487, whose layouts are those of the release runs.

.. list-table::
   :header-rows: 1
   :widths: 14 20 11 11 11 11 11 11

   * - grade
     - path group
     - setup SS before
     - after
     - hold SS before
     - after
     - hold FF before
     - after
   * - ``pfe``
     - ``clk`` (func)
     - +121.7
     - +121.7
     - +30.2
     - +30.2
     - +14.6
     - +14.3
   * - ``pfe``
     - ``mesh_clk`` (func)
     - +122.5
     - +122.5
     - +39.4
     - +39.4
     - +15.0
     - +15.0
   * - ``pfe``
     - ``clk`` (shift)
     - +940.3
     - +940.3
     - +36.5
     - +36.5
     - +15.0
     - +15.0
   * - ``pfe_1000``
     - ``clk`` (func)
     - +62.5
     - +61.3
     - +33.1
     - +33.1
     - +15.0
     - +15.0
   * - ``pfe_1000``
     - ``mesh_clk`` (func)
     - +68.2
     - +68.2
     - +39.7
     - +39.7
     - +15.0
     - +15.0
   * - ``pfe_1000``
     - ``clk`` (shift)
     - +5533.6
     - +5533.5
     - +36.7
     - +36.6
     - +14.6
     - +15.0

.. list-table::
   :header-rows: 1
   :widths: 20 10 10 10 10 10 10 10 10

   * - through the tapped net
     - ``pfe`` setup SS before
     - after
     - hold FF before
     - after
     - ``pfe_1000`` setup SS before
     - after
     - hold FF before
     - after
   * - ``stage_live[0]``
     - +297.3
     - +288.4
     - +27.9
     - +31.6
     - +157.3
     - +144.6
     - +26.0
     - +30.2
   * - ``stage_live[1]``
     - +299.8
     - +291.0
     - +25.0
     - +28.4
     - +151.1
     - +139.9
     - +26.4
     - +30.0
   * - ``stage_full[0]``
     - +306.2
     - +298.6
     - +27.4
     - +30.4
     - +182.2
     - +173.7
     - +19.8
     - +23.0
   * - ``stage_full[1]``
     - +305.8
     - +297.9
     - +23.9
     - +26.8
     - +184.1
     - +174.7
     - +17.7
     - +21.3
   * - cfg_addr[7:4] = 0
     - +182.8
     - +177.2
     - +92.6
     - +94.6
     - +153.9
     - +146.5
     - +79.0
     - +80.4
   * - cfg_addr[3:0] = 5
     - +294.0
     - +241.8
     - +125.4
     - +128.4
     - +150.2
     - +137.5
     - +89.6
     - +93.5
   * - ``cfg_wr_valid``
     - +258.6
     - +249.0
     - +59.9
     - +62.9
     - +176.4
     - +169.1
     - +71.3
     - +74.2
   * - rst (a leaf)
     - +299.1
     - +295.3
     - +128.3
     - +129.8
     - +289.7
     - +279.0
     - +72.5
     - +76.0
   * - ``cfg_rd_data[0]``
     - +229.9
     - +181.5
     - +108.0
     - +125.5
     - +158.2
     - +108.0
     - +81.3
     - +95.8
   * - STATUS flop, QN
     - +970.5
     - +528.7
     - +25.5
     - +46.2
     - +844.3
     - +418.6
     - +25.4
     - +51.4

The tapped flags lose 8 to 13 ps of setup on their own paths, close to the review's estimate of
12 to 15 ps, and their hold grows. The read data loses 48 ps (``pfe``) and 50 ps (``pfe_1000``)
on its way to the payload and the data macros' address, where it had over 150 ps, and the
address decode of ``pfe`` 52 ps on its 10 um branch. The worst slack of a path group moves by
1.2 ps at most (``clk`` setup of ``pfe_1000`` at SS), and the worst hold at FF by 0.3 ps
(``pfe``, to +14.3 ps). Both are input paths that the change does not touch, ``pf_ready`` to a
counter's clock gate and ``row_addr[3]`` to ``u_issue.row_event_row[3]``, and both moved with
their port budget's reference: in sign-off's path reports of the release runs the data and
capture sides are unchanged, and the reference pin that ``at_mean_arrival`` sets in the SDC is
another register's clock pin (``spare_127_flop_0`` at 247.8 ps became
``u_data_path.gen_line[0].data[216]`` at 248.9 ps in ``pfe_1000``, and a register at 127.0 ps
one at 126.7 ps in ``pfe``). The clock arrivals moved by fractions of a picosecond with the new
wires (the root net of ``clk`` in ``pfe`` reads 33.170 fF against 33.166 fF); why the pick
changed was not traced further. No hold repair was needed, so no spare buffer is used.

Layout
------

``flow/status_eco.tcl`` and ``flow/status_def.py`` map the change list of the grade
(``eco/status/GRADE.changes``) onto its signed DEF. No cell is added, removed, moved, resized or
renamed, and the clock tree is unchanged. A released input is cut from its tie by removing what
served only that pin (its via, and a stub that led to nothing else), so every other pin keeps its
tie. A changed net keeps all of its wiring and gains only the new branch. To route the branches
alone, a routing copy of the DEF holds every other net as special wiring, gives each tapped net a
terminal drawn on its own wiring near the new pin, and blocks M2 to M4 over the mesh columns and
the macros. The router then draws only the new nets and branches on M2 to M4, and their wiring
is spliced into the signed DEF. The stage reruns identically (the DEFs of two runs compared).

The changed masks are V1, V2, V3, M2, M3 and M4. ``[frozen]`` in the status configurations keeps
the base layers, ports, pins, pin order, outline and clock tree, and every shape on M5 to M7, V0
and V4 to V6. It also lists M1, with the grade's 28 changed nets under ``except`` (see below).
The goals hold ``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved`` at 0 and
``nets_rerouted`` at 32 at most: 12 new nets, up to 10 tapped nets, and the tie nets of up to
five clusters. Each grade reroutes 28 nets (12 new, 10 tapped, 6 tie nets).

Sign-off's frozen check counts the M1 landing of every V1 via as an M1 shape of its net. An
output of a spare cell is an M1 pin with no via, since spare outputs are open, so no metal-only
change can connect one without such a landing. Three ways were weighed: the router's own pin
access (taken, 28 changed nets a grade on M1), landing the new wires on the vias that the
released inputs already have (it would leave the 12 outputs, and it would cut each tie's trunk
between pins that stay tied), and connecting outputs on M1 (which changes M1 itself). Every V1
landing lies inside the M1 pin that it serves, so the M1 mask does not change.
``make status-masks`` compares M1, V0, M5 to M7 and V4 to V6 of the changed GDS with release
1.2's, merged over the cells, and finds no difference in either grade, and it fails on a pair of
small layouts that differ by one M1 box. ``[frozen]`` therefore names the 28 changed nets of
each grade under ``except``, with that reason: the 12 new nets, the 10 tapped nets, and the 6 tie
nets whose released inputs lose their vias. Sign-off then passes the M1 item with the note that
the exception allows 28 changes; an M1 change of any other net still fails it, and the M1 mask
of the excepted nets rests on ``make status-masks``. Without the exception the item reads 28
changes in each grade (sign-off 1.6d), all of them V1 vias of the excepted nets.

Spares after the change
-----------------------

The spare check of the changed layout (``flow/status_check.tcl``) holds every listed pin to its
net, requires every pin of a used gate to be listed, and checks every unused spare by the
release's rules. It fails on a copy with an unlisted spare wired and a listed pin back on its tie
(``make status-check-bad``). The reach of the unused spares is measured as the distance within
which they still hold two clusters' worth of every kind. Near the used clusters it grows past
the limits of release 1.2:

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13

   * - unit
     - limit um
     - ``pfe`` release 1.2
     - ``pfe`` unused
     - ``pfe_1000`` release 1.2
     - ``pfe_1000`` unused
   * - ``u_data_path``
     - 10.8
     - 10.0
     - 12.9
     - 9.9
     - 13.2
   * - ``u_tracker``
     - 10.8
     - 9.9
     - 14.0
     - 9.9
     - 14.2
   * - ``u_issue``
     - 10.8
     - 10.0
     - 10.0
     - 10.0
     - 10.0
   * - ``u_stream_table``
     - 10.8
     - 9.8
     - 13.0
     - 9.9
     - 11.8
   * - ``u_cand_queue``
     - 21.6
     - 9.9
     - 9.9
     - 9.9
     - 9.9
   * - ``u_tag_pipe``
     - 21.6
     - 9.8
     - 9.8
     - 9.8
     - 13.3
   * - ``u_config``
     - 21.6
     - 9.9
     - 12.9
     - 10.5
     - 15.2
   * - ``u_req_in``
     - 21.6
     - 9.8
     - 9.8
     - 10.5
     - 12.7

A second change in the data path, tracker or stream table near the used clusters would draw
spares from up to 14 um away, and its wire cost must be timed.

Checks of the change
--------------------

``make signoff`` rebuilds release 1.2 and the change and runs sign-off on both configurations,
then the release's own checks on both layouts: the spare check and its bad copy, the masks, the
equivalence of the changed netlist with the patched RTL, the layer check, the four-state reset
check of the patched RTL, scan shift (the ``STATUS`` flop stays in chain 3), the SLVT share, and
the hand-off views with their checks. The equivalence is proved in two steps, the patched RTL's
synthesized netlist against the patched RTL and then the changed netlist against that netlist,
with the status flop named as the synthesized register in a copy of the changed netlist.


Metal-only change: offered write
================================

Release 1.2.2 mends the waiting-write drop (Stale fills) on the signed databases of release
1.2.1 in both grades, in metal alone. The integration notes let the scheduler see a demand from
the first edge at which the front end offers it, while ``req_ready`` may still hold it off. A
scheduler that takes a write W at that edge may serve a later prefetch of W's line with W's
data. Releases 1.2 and 1.2.1 dropped such a fill only from W's acceptance, so a fill written
while W was held off could be hit by a read accepted ahead of W, which then returned W's data.
Those releases need a scheduler that sees each demand at its acceptance and no earlier. The
patches are in ``eco/offered/``, which make applies after those of ``eco/status/`` to copies in
``build/offered/``, and the layout change is a stage of its own (``flow/offered.mk``), made on
the status layouts by the steps of the STATUS change.

The term
--------

The port register loads ``req_data`` at every edge, accepted or not, and the front end holds a
request until it is accepted. From the cycle after a write's first offer, the port register
therefore holds the write, and one new register records that it was offered:

    offered_q <= req_valid
    waiting = (offered_q & port_kind == WRITE & port_la == fill_line) | skid matches

The port term used ``port_valid`` before, which is ``offered_q`` with ``req_ready`` added, so
the drop now covers every cycle from the first offer until the write reaches the skid buffer or
the tag port. The register has no reset. Fills are ignored while the controller domain is in
reset and staging is empty when it ends, so its value in reset is never used, and the
testbench's four-state reset check passes on the patched RTL.

The stale mark keeps its start at acceptance + 1. The scheduler sees a write at the latest at
its acceptance, so a prefetch transferred after it is ordered after the write, and every
prefetch transferred before it, while the write was offered included, is in flight at that edge
and is marked.

In the netlists the port term is one input of a gate in front of the drop's compare tree, which
took the accepted write (``port_valid`` and the kind bits) from a decode that the tracker's
stale mark shares. The change gives that input a decode of its own from the spare flop and the
kind bits, and leaves the tracker's decode as it is:

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - grade
     - drop's input
     - new decode
   * - ``pfe``
     - C of an AO221 (``_29485_``), the accepted write inverted
     - NAND2 of NOR2(``offered_q`` inverted, kind bit 0 inverted) and NOR2(kind bit 1, kind
       bit 2)
   * - ``pfe_1000``
     - A of an AND2 (``remap4780``), the accepted write
     - NOR2 of the inverted NOR2(``offered_q`` inverted, kind bit 0 inverted) and NAND2(kind
       bit 1 inverted, kind bit 2 inverted)

Fed straight from the ``req_valid`` input buffer, the flop missed hold by 26.5 ps (``pfe``) and
9.4 ps (``pfe_1000``) at FF, as ``port_valid`` would without its three hold buffers. The data
input therefore runs through spare buffers and inverter pairs: a buffer and two inverters from
each of two clusters in ``pfe``, and from one cluster in ``pfe_1000``.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - grade
     - clusters used (cells)
     - role
   * - ``pfe``
     - 151 (buf, 2 inv); 152 (buf, 2 inv, flop, nor2); 150 (nor2, nand2)
     - ``req_valid`` delay; delay, ``offered_q`` and kind bit 0; kind bits 2 and 1 and the term
   * - ``pfe_1000``
     - 139 (buf, 2 inv); 127 (flop, nor2, inv); 138 (nand2); 113 (nor2)
     - ``req_valid`` delay; ``offered_q`` and kind bit 0; kind bits 2 and 1; the term beside
       the AND2

``pfe`` takes ten spare cells and ``pfe_1000`` eight. The spare flop keeps its name, its clock
leaf and its place in its scan chain (chain 4 in ``pfe``, chain 3 in ``pfe_1000``).

Timing
------

``make offered-timing`` times the status layout of release 1.2.1 and the changed one in
OpenROAD, one corner a session, as ``make status-timing`` does. The figures are from commit
154ed97, whose layouts are those of the record runs in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - figure
     - ``pfe``, 1.2.1
     - ``pfe``, 1.2.2
     - ``pfe_1000``, 1.2.1
     - ``pfe_1000``, 1.2.2
   * - ``clk`` setup, SS (func)
     - +121.7
     - +120.1
     - +61.3
     - +60.9
   * - hold, SS (func)
     - +30.2
     - +30.3
     - +33.1
     - +33.1
   * - hold, FF (func)
     - +14.3
     - +14.6
     - +15.0
     - +14.9
   * - ``mesh_clk`` setup, SS
     - +122.5
     - +122.5
     - +68.2
     - +68.2
   * - the drop's port term, setup, SS
     - +194.4
     - +200.5
     - +207.7
     - +171.4
   * - the kind bits, worst setup, SS
     - +199.8
     - +177.0
     - +213.2
     - +171.4
   * - ``req_valid`` to the new flop, hold, FF
     -
     - +15.5
     -
     - +14.9

The drop's port term before the change is the worst path through the shared decode of the
accepted write, and after it the path through the new decode into the drop. In ``pfe_1000`` the
new decode's wire from cluster 138 to cluster 113 (about 27 um) costs 36 ps on the drop, which
keeps +171.4 ps. In ``pfe`` the tap on kind bit 1, whose driver is an x1 inverter, costs its
other paths 23 ps. The worst ``clk`` setup moves by 1.6 ps (``pfe``) and 0.4 ps (``pfe_1000``) on
paths that the change does not touch: in ``pfe`` the worst path starts at
``u_stream_table.entry_valid[3]``, whose output net reads 0.24 fF more beside a new wire, and its
clock-to-output grows by 1.2 ps. The new flop's hold is the worst hold of ``pfe_1000`` at FF.
In shift mode the timing script, which sets no case analysis on ``scan_en``, reads +13.7 ps at
that flop's data input in ``pfe_1000``, which the scan multiplexer deselects in shift; sign-off
reads +14.9 ps for the mode.

Layout and checks
-----------------

The layout steps are those of the STATUS change, from the status database to
``pfe_offered``. Two steps of ``flow/status_def.py`` were mended for it, and both status layouts
rebuild byte for byte with them: a cut keeps the patches (RECT) beside the wires and vias that
stay, where it had dropped two M5 patches of a released net, and a new branch that the router
lands on a patch of the old wiring gets a short wire to the patch's own point.

The changed masks are V1, V2, V3, M2, M3 and M4, as for STATUS. ``[frozen]`` in the
offered-write configurations starts from the status layout and keeps the base layers, ports,
pins, pin order, outline and clock tree and every shape on M5 to M7, V0 and V4 to V6. On M1 it
lists the changed nets under ``except`` (19 in ``pfe``, 17 in ``pfe_1000``), whose V1 landings
lie inside the cells' M1 pins, and ``make offered-masks`` finds M1, V0, M5 to M7 and V4 to V6
unchanged against the status GDS in both grades. The goals hold the cell counts at 0 and
``nets_rerouted`` at 20 at most: 9 new nets (7 in ``pfe_1000``), 5 tapped nets, the net of the
drop's old input and the tie nets of the clusters used. ``make offered-check`` holds the spares
of both changes to their nets and measures the unused ones again. In ``pfe`` the reach stays as
after STATUS. In ``pfe_1000`` it grows in the units beside the used clusters: ``u_req_in``
12.7 to 17.1 um, ``u_tag_pipe`` 13.3 to 18.2 um, ``u_config`` 15.2 to 19.1 um, all under the
21.6 um limit of those units, and ``u_stream_table`` 11.8 to 13.9 um, over its 10.8 um.

``make signoff`` signs off the change after release 1.2 and STATUS in both grades, with the
project's own checks of the change: the spare check and its bad copy, the masks, the
parasitics, the equivalence (both spare flops named as the registers of the patched RTL's
netlist), the layer check, the four-state reset check of the patched RTL, scan shift, the SLVT
share and the hand-off views. ``make offered-entries`` runs the testbench's ``offered_write``
test with ``STREAM_ENTRIES`` at 12 on a copy of the patched RTL, where it passes, and on the copy
without the change, where it fails.


Model checking
==============

Keeping the buffer consistent with demand writes is a main job of the block, so the protocol
of lookup, invalidate, prefetch issue, fill and hit read was model-checked in Murphi before the
RTL of ``pfe_tag_pipe``, ``pfe_data_path`` and ``pfe_tracker``. ``model/pfe_msg.m`` follows
the messages between the front end, the lookup, the tracker, the scheduler and the buffer with
any delay between them. ``model/pfe_pipe.m`` follows the lookup and fill pipeline cycle by
cycle, with its registers and tables and the stalls and bypasses above. Both check that a read
returns the data that DRAM held at its acceptance, that each tracker entry is freed once, that
results and lines stay in request order and that nothing deadlocks. ``make model`` runs them
outside CI, with a limit of 300 s each. The details are in ``model/README.rst``.

.. list-table::
   :header-rows: 1
   :widths: 22 9 8 10 10 13 15 13

   * - run
     - lines
     - ways
     - entries
     - demands
     - prefetches
     - states
     - result
   * - ``pfe_msg``
     - 2
     - 2
     - 2
     - 3
     - 3 and 2 stray
     - 2,517,280
     - no error
   * - ``pfe_pipe``
     - 3
     - 2
     - 3
     - 3
     - 3
     - 1,759,393
     - no error
   * - ``pfe_pipe``, queues
     - 1
     - 2
     - 1
     - 12
     - 2
     - 902,472
     - no error
   * - ``pfe_pipe``, staging
     - 4 in 2 sets
     - 1
     - 3
     - 9
     - 6
     - 785,818
     - no error
   * - ``pfe_pipe``, stray
     - 3
     - 2
     - 3
     - 3
     - 2 and 1 stray
     - 1,640,825
     - no error
   * - ``pfe_pipe``, offered
     - 2
     - 2
     - 2
     - 9
     - 3
     - 2,138,059
     - no error

Since release 1.2.1 both models carry the stray fill, a line that the scheduler returns for an
entry that is not in flight (``model/README.rst``). In ``pfe_msg`` it is a message kind of its
own: it changes nothing but ``STATUS``, an invariant holds ``STATUS`` set exactly when a stray
fill was taken since the last write to 0x05, and a fill that the model's own scheduler returns
for an entry not in flight stays an error (DR-38). ``pfe_pipe`` holds the staged copies' in-flight
flags, loaded at the beat-0 edge without a transfer at that edge and cleared by a release, sets
``STATUS`` from the RTL's term, and checks that each ignored line sets it, that no normal, stale or
victimless fill does, and that a stray line never asks for the tag port. The stray configuration
has one stray line and two prefetches, because three did not finish within 300 s; the other runs
have no stray line and the same state counts as before. Left out: the read of 0x05 and its
decode, the resets, the counters, a clear in the pipeline model (so its set-wins rule is the
testbench's), and a second fill for an entry whose own fill has not come yet, which the interface
does not allow. Nine broken variants show the new rules failing (``model/Makefile``).

Each fix is a constant in the models, and ``make model`` also runs each model with the fix
turned off and requires it to fail:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - fix
     - error with it off
     - in the RTL
   * - invalidate bypass
     - a read right behind a write to the same line hits the old line (DR-1)
     - yes
   * - fill hold
     - a read in cycle 2 reads the line that a fill just wrote into its hit way (DR-2)
     - yes
   * - victim exclusion
     - a cycle-3 or queued hit reads the line that a fill wrote into its way (DR-2)
     - yes
   * - a held fill keeps demands off the tag port
     - three reads back to back to the fill's set starve it, and a later fill finds staging full
     - yes
   * - a fill is dropped when a demand write to its line waits for the tag port
     - a read accepted before the write hits a fill that already holds the write's data
     - yes, see below
   * - a fill is also dropped when a demand write to its line is offered and held off
     - a read accepted before the write hits a fill that the scheduler served after taking the
       held write
     - since release 1.2.2, see below
   * - a fill gives way to a hit read only in its first asking cycle
     - a fill gives way twice, and a read granted in between holds it, so it waits three cycles
     - yes
   * - a fill gives way only in the cycle after its beat 1 (staging run)
     - a fill that reaches the head one cycle late gives way, is held by the read that took its
       slot and misses e+4 of its own beat 0 (DR-16)
     - yes

The last two rules were found by the models and are not in the design review. The models also
fixed these rules, which the sections above state:

* A fill takes its staging slot at beat 0 and asks for the tag port in the cycle after beat 1.
  Fills leave staging in arrival order.
* The tag and data of a fill are written in one cycle, and a dropped fill still holds the data
  port in that cycle.
* The tracker entry is freed at the edge that ends the fill's tag-write cycle.
* A write marks stale the entries in flight before the edge that ends the cycle after its
  acceptance, whether or not it has the tag port by then.
* The fill hold and the invalidate bypass apply to reads and writes alike.
* The oldest pending hit reads first, and a hit line register may be reserved at the edge that
  frees it.
* The victim is any way that no pending hit still has to read.

**The waiting write.** The first RTL marked fills stale only when a write took the tag port.
The failing case of the models: a read of line L is accepted at edge 1 and a write of L at
edge 2, and the scheduler serves a prefetch of L, transferred at edge 0 or 2, after that
write. Staged fills and the fill hold keep the read off the tag port until the fill of L is
written, so the read hits a line that holds the data of the later write. The RTL now has both
halves of the models' rule: the tracker matches writes from the request port register, in the
cycle after acceptance, so a prefetch in flight at that edge is stale whatever the write waits
for, and a fill whose line has a write waiting in the port register or skid buffer at its tag
write is dropped, which covers a prefetch transferred after the write's acceptance.

**The offered write.** Until release 1.2.1 the models let the scheduler see each demand at its
acceptance. Since release 1.2.2 the front end offers a demand and holds it until the engine
accepts it, and the scheduler may take a write at any edge from its first offer to its
acceptance, as the integration notes allow. The failing case, in the ``offered`` run with the
old drop: a read of line 1 is accepted at edge 10, a write of line 1 is first offered at edge 11
and held off until edge 15, and the scheduler takes it at 11. The fill of line 1 with beat 0 at
11 carries the write's data, is written at 13 while the write is still held, and the read takes
the tag port at 14 and hits it. Only the ``offered`` run holds a write off while a fill with its
data can be written: three demands never use up the request credits, and the ``queues`` run has
too few lines and entries. The models mark stale at the write's tag-port cycle; copies with the
RTL's mark at the edge after acceptance also passed by hand in four runs, and with no stale mark
the ``pfe_pipe`` and ``offered`` sizes fail (``model/README.rst``).

The staging run models both staging slots, fills arriving one line every two cycles and the hit
link's output, line registers and read in flight exactly as the RTL computes ``line_urgent``.
It checks that every fill is written or dropped by e+4 of its own beat 0 and that no beat 0 is
written into a full slot. To stay within the time limit it has two sets of one way, nine demands
back to back (reads of one line and at most one write to another) and six prefetches of any
line, returned in any order. The pipeline model counts request credits after each edge, so it
accepts a little more than the RTL, and leaves out killed tracker entries.

The other runs leave out more than one set, so an error in a set compare is not found. They also
leave out the stream table, the candidate queue and the open-row rule (a prefetch of any line
not in flight may be transferred at any edge), configuration packets, the scheduler's
answers to misses, reset, the init walk, the counters, the mesh and pseudo-LRU (they try every
allowed victim). Four ways, more than three lines in one set and more than three writes are not
covered.

The testbench covers the invalidate bypass (``+test=write_read``, and the case
``write_read_same_line`` that ``+test=cases`` replays from ``tests/cases/bench``), the fill hold
and the victim exclusion (``+test=fill_hit``), stale fills (the case ``stale_fill``) and the
waiting write (``+test=fill_hit``: four timed trials in which a fill whose line has a write
held in the skid buffer must be dropped, with exact ``FILLS`` and ``FILL_DROPS``). The fill
starvation case has no testbench case of its own; the throughput checks of ``+test=workload``
bound the lookups that fills may cost.

The models try every allowed victim, so the pseudo-LRU is left to the testbench. The reference
model replays each set's fills and demands since the last reset in the order that this
specification fixes and requires each read to hit or to miss wherever the timing is certain. A
fill with beat 0 at edge e is granted between e+2 and e+4, and no fill is granted in cycle 1 or 2
of a demand to its set, so a read sees the fill exactly when its cycle 3 ends at e+5 or later.
The model does not follow the tag port's arbitration, so it leaves a set unjudged until the next
reset once a read hit's cycle 3 ends inside a fill's grant window (the two may share an edge), a
read hit may still wait for its data read while a fill to its set is granted, or a fill may be
dropped. ``+test=victim`` then pins the victim choice in all 64 sets from the ports: four lines
touched in an order of each set's own, a fifth and a sixth fill, a fill granted at the edge of a
read hit of its victim way (the hit's way is pending and its touch comes first), and after each
of two controller resets a line held in two ways. Reset values of the bits other than bit 0 do
not show at the ports, because swapping the two ways of a pair changes nothing that a read can
see. A reset value of bit 0 shows only through a line held in two ways, of which a read returns
and touches the lower one.

``+test=wait_drop`` fills the candidate queue with eight candidates of a closed row at
``WAIT_LIMIT`` 7, 255, 1 and 0 and pins every drop edge with reads of ``CAND_DROPS``. The row then
opens, and no dropped line may be sent. ``+test=cfg_pending`` holds a configuration read in the hit
queue, with a value that reads as the set and victim way of a fill granted meanwhile, and requires
the fill to take that way, because configuration reads are never pending.
