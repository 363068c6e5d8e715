Top-level units
===============

The band of ``attribute_cache`` takes candidates on four west lanes, gives each a candidate slot,
sends it to the slice chosen by the hash of its primitive, parks misses in the slot regfiles until
their fill has been installed, and returns each ray's results in arrival order on four east lanes.
All of it runs on ``clk_core`` except ``ring_node``. This note describes the RTL under
``rtl/top``. Port and register behaviour is in the interface document.

Units
-----

=================== =================================================================================
unit                contents
=================== =================================================================================
``candidate_input`` two candidate entries per lane, two free-slot bitmaps with counters, slot
                    allocation, the per-ray allocation counters, ``cand_ready``
``distributor``     slice hash of the lane heads, round-robin per slice over the lanes, the 4x4 crossbar,
                    a two-entry ``req_`` queue and a one-entry ``rpl_`` register per slice
``ordering_table``  two-entry response queue per slice, per-ray commit counters, one key per slot
                    (a parked result or a parked miss) with two search ports and a WAKE match, the
                    commit loop, regfile commit offers, the write port arbitration, pick stage and
                    the east lane queues
``replay_queue``    four ``slot_regfile`` (``fakeregfile_128x64``), the write stage, parked and woken
                    bits of the slots, read port arbitration and replay issue
``miss_arbiter``    one held line request per slice, round-robin, the L1 credit counter, ``l1_req_*``
``fill_router``     fill capture, tag decode, the shared fill bus with per-slice valids
``ring_node``       ring input and output flits, hop handling, request side of the register handshake
``csr_block``       registers and counters, acknowledge side of the register handshake
``port_queue``      shifting queue whose head entry drives a port; used for the request, replay,
                    response and east lane queues
=================== =================================================================================

Every slice port is a flop on the band's side. ``req_ready`` and ``rpl_ready`` reach only the shift
of their queue and ``rsp_*`` is captured straight into the response queue, so the wire to each slice
has the cycle to itself. The slice reset is a copy of the synchronized core reset taken through one
more flop per slice.

Pipeline
--------

A hit without contention takes 15 cycles from the west handshake edge to the east handshake edge.

==== ================================================================================================
edge stage
==== ================================================================================================
0    west handshake, candidate in its lane entry
1    slot and sequence number given, hash, round-robin and crossbar, ``req_`` register
2    slice takes the request (``req_`` handshake)
11   slice response register (9 cycles after the ``req_`` handshake)
12   top response register
13   commit pick; a direct result moves to the pick stage, a regfile commit reads its slot
14   east output register (or a skid entry)
15   east handshake with ``res_ready`` high
==== ================================================================================================

A direct result waits one cycle in a per-slice stage register so that it arrives at the east lane
together with a result read from the regfile in the same cycle. A direct result takes its ray and
tag from the response and a regfile commit from the regfile word, so neither depends on a slot
after it has been freed.

Slot allocation and admission
-----------------------------

Lanes 0 and 2 allocate from slots 0-127 and lanes 1 and 3 from slots 128-255. In the cycle after
the handshake lane 0 or 1 takes the lowest free slot of its half and lane 2 or 3 the highest, so
the two lanes of a half are served from one bitmap in one cycle. The candidate is offered to its
slice in the same cycle and, when the slice does not take it, keeps its slot and number in its
lane entry. A lane has two entries, of which the first is the head offered to the distributor. An
accepted candidate goes into the first entry that is free after this cycle's grant, and while it
is fresh its slot and number come straight from the allocation.

``cand_ready`` is a flop. Its next value for a lane is high when all of these hold:

- the half's free count after this cycle, minus the handshakes of the half's lanes at the coming
  edge, is at least two (one for each lane of the half at the edge after);
- the lane holds at most one candidate after this cycle's grant and the coming handshake, so that
  one more fits with no grant;
- CONTROL ``admit_stop`` is low and the core domain is out of reset.

Freed slots come back one cycle after their commit, which only delays the count. Both lanes of a
half drop together when a single slot is left, which is allowed by the interface and keeps the rule
to one comparison.

Sequence numbers and commit counters
------------------------------------

Each ray has an allocation counter in ``candidate_input`` and a commit counter in
``ordering_table``, both 8 bits wide. A candidate is given its ray's allocation count, plus the
number of candidates of the same ray on lower lanes in the same cycle, in the cycle in which it is
given its slot. Each lane's ray is decoded once, and the decode serves the counter read (an
AND-OR over 128 counters) and the update. A ray's counter takes the number after the one given
on the highest lane of that ray in the cycle, through a clock gate per ray. The ray, the sequence
number and the tag go with the request to the slice and come back with its HIT or MISS, and a
replay carries them again from the regfile. So the top never reads a per-slot table to order a
response. A ray has at most 256 candidates in flight, because there are 256 slots, so 8 bits tell
them apart.

A result is its ray's next when its sequence number equals the ray's commit counter. The counter
is incremented one edge after the result is picked, from registered picks, so the pick drives no
counter enable. Every read of a counter adds one when the ray was picked in the last cycle. The
loop does not read the counters. Each response queue entry keeps its distance (number minus
counter), which is computed from the counter as the response arrives and counted down in every
cycle in which its ray is picked, and two flags for a distance of zero and of one. A response is
next when its first flag is set and one behind when its second is. The pick chooses between
values computed without it as the last step. A HIT that is not next is parked in its slot, which
sets the slot's ``done`` bit and stores the slot's key ``{ray, seq}`` beside it. A MISS parks
without ``done`` and stores ``{slice, entry}`` in the same key register. Every read sees the
counter register plus the last cycle's pick, which is the counter after its update, so the
requirement's read, compare, pick and update of a ray's counter still take one cycle.

Searching for a parked successor
--------------------------------

When a ray's counter reaches a number whose result is parked, that slot must be offered from the
regfile. Each half has one search port that compares a key with the keys of its 128 slots. In
every cycle the port of a half looks for the successor (same ray, number plus one) of exactly one
offer, chosen in this order:

#. the half's own regfile offer;
#. the other half's regfile offer;
#. the first response offer whose ray may have done slots (the same offer in both halves);
#. otherwise the slow search below.

The choice reads only registers. Each ray has a flag that is set when it may have done slots, and
each response queue entry keeps whether its ray may have done slots. The bit is read from the
ray's flag when the response arrives and is set by every later park of the ray. Clears are not
followed, and a bit that stays set only costs a search.

The search runs in parallel with the pick. When the searched offer is picked and the successor is
found, the successor goes straight into the half's offer register, so parked results of one ray
commit at one per cycle, across both halves and after a direct result as well.

A ray that advanced in the last cycle without a search for its successor in both halves, and whose
flag is set, is marked pending. The pick is registered first, so it reaches none of the 128 flags. A
shared slow search takes one pending ray per cycle in round-robin order, reads its commit counter
one cycle later and keeps an advance in that cycle as a flag, and one cycle after that searches
both halves whose ports are free. A search that finds a port taken puts its ray back. A ray's flag
is cleared one cycle after a search for a response offer or a slow search, which both cover both
halves, finds no done slot of the ray left. A park of the ray in the cycle of the search sets the
flag on the same edge, and the set wins. Searches for regfile offers never clear, since the
offer's own slot may not be picked. A flag that is set too long only causes an extra search.

A result is never parked in the cycle in which its ray's counter reaches it. A HIT whose number is
one above an offer of its ray waits in its response register instead of parking (see below), and
every pick is an offer. A park is registered on the pick edge and written into the done bit and
key one edge later. In the cycle between, both search ports compare the registered park as well,
so a later search always sees it. The write grant therefore drives two registers per half instead
of 128 keys. This covers the case of R1 in Design review, and because there are no lists the
late-append race no longer exists.

Commit loop
-----------

Every cycle the loop considers six offers: one regfile commit per slot half and the head of each of
the four response queues. A response offer needs a HIT that is its ray's next. Every offer is its
ray's next result, so two offers never belong to one ray and one commit per ray and cycle holds by
construction.

The loop, all in one cycle from registered state:

#. read the two distance flags of each response queue head;
#. compare each offer's ray with the rays of the 16 results between pick and east handshake; a
   held offer must use that lane, any other offer uses its default lane (the slice's lane or the
   next one with space for a response, a rotating lane for a regfile offer);
#. grant each lane to at most one offer, regfile offers first, among lanes whose registered space
   flag is set;
#. update the offers, the pick stage, the distances and the response queue pops, and register the
   picks, from which the counters are updated at the next edge.

The search ports work beside steps 1 to 3 and are gated by the pick at the end. The ``res_ready``
inputs do not enter the loop.

Held lanes
----------

A ray with a result anywhere between pick and east handshake may only be picked onto that
result's lane, behind it. The pick stage keeps the picked ray, and every lane queue entry holds the
ray in its result bits, so an offer's ray is compared with 16 registered rays. An assertion checks
that no offer is held to two lanes.

Parking and holding
-------------------

A MISS, and a HIT that is not its ray's next, ask for the write port of their slot half and are
parked when they get it. Two cases stay in the response queue instead and are offered again in the
next cycle:

- a HIT that is its ray's next and gets no lane;
- a HIT whose number is one above an offer of its ray in the same cycle. It is next one cycle
  later, so a ray that is one result behind returns to direct commits. Without this rule a ray that
  receives one candidate per cycle behind a parked result keeps parking, and its slice is held to
  the regfile rate of one commit per half and cycle.

A WAKE is always taken.

East lanes
----------

Each lane holds at most three results counted from the pick to the east handshake: the pick stage
and a queue of three entries whose head is the output register. The space flag for a pick at the
edge after next is computed from the current count, the lane's own flag standing in for a pick at
the coming edge, and the lane's handshake at the coming edge:

``space = (pick stage + queue entries + space flag - departure) < 3``

With ``res_ready`` high this leaves a count of two after each edge, so a lane carries one result per
cycle. Because a held ray queues behind its own earlier result on the same lane, the results of a ray
complete their handshakes in order however the four ``res_ready`` inputs are held.

Queue depths
------------

================== ======= ===================================================================
queue              entries why
================== ======= ===================================================================
west lane          2       the head and one candidate accepted before ``cand_ready`` falls
``req_`` per slice 2       space flag from the count after this cycle's grant and departure
``rpl_`` per slice 1       replays are off the hit path, so a slice takes one every three cycles
response per slice 2       ``rsp_ready`` from the exact count after this cycle's pops
east lane          3       pick stage plus three entries at one result per cycle
================== ======= ===================================================================

Regfiles
--------

Regfiles 0 and 1 hold the low and high 64 bits of slots 0-127, regfiles 2 and 3 those of slots
128-255. A parked MISS stores ``{b2, b1}`` in the low half and ``{tag, seq, ray, entry}`` in the
high half, which is all that its replay needs. A parked result stores its 80 result bits, ray and
tag, so a regfile commit needs no table lookup after the read.

- Write port of a half: one parked response per cycle, round-robin over the slices. The write is
  registered and lands one edge later. Nothing reads a slot earlier than two edges after it was
  parked, so the regfile never has to forward.
- The parked state of a MISS is set from the same write stage registers, one edge after the MISS
  left its response queue, and its key is written on the same edge from the registered park.
- Read port of a half: a commit offer whose lane has space reads first. Otherwise the replay
  scheduler may use the port. A commit that then loses its lane wastes the read.

The regfile commit offer of a half is registered and is loaded only by its half's search port, as
described above.

The top needs ``b1`` and ``b2`` for a replay but keeps no copy of them. It takes them from bits 63:0
of ``rsp_data`` of the MISS, which the slice fills with ``{b2, b1}``.

Wake and replay
---------------

A parked MISS records its slice and entry in the low seven bits of its slot's key. A slot is
never a parked miss and a done result at once, so one key register per slot serves both. One WAKE
is taken per cycle, round-robin over the slices, and registered. In the next cycle a seven-bit
comparator per slot, beside the search ports, compares ``{slice, entry}`` with the keys of all 256
slots, and every parked slot that matches moves to the woken state. Because the slice sends each
WAKE after every MISS that named its entry, and the response queue keeps that order, no MISS can
be parked after its WAKE, and the key of every MISS has landed before its WAKE is compared.

Each half picks its lowest woken slot whose slice has replay space and belongs to the half in that
cycle. Slices 0 and 1 belong to half 0 in even cycles and to half 1 in odd cycles, and slices 2 and
3 the other way round, so a slice's replay register never receives two payloads in one cycle. The
chosen slot's slice comes out of the priority search beside its index. The read is issued on the
pick edge and the payload enters the ``rpl_`` register one cycle later with the slot, entry, ray,
sequence number and tag.

L1 requests, credits and fills
------------------------------

``miss_arbiter`` holds one line request per slice and sends one per cycle against a credit,
round-robin over the slices. The credit counter resets to zero. ``l1_credit_ready`` rises on the
first edge out of reset, and credit pulses are registered before they are counted. A request is a
single-cycle pulse with the tag ``{slice, 1'b0, entry}``.

``fill_router`` registers the fill, decodes the tag and drives the entry and data, shared by the four
slices, with a valid for the named slice one cycle later. A tag with bit 5 set is dropped there and
sets STATUS ``fill_dropped``. The slices report fills for entries that are not pending on
``ctl_fill_dropped``, which sets the same bit. Fills during a core reset find the capture register
held in reset.

Register ring
-------------

``ring_node`` samples each flit into an input register and forwards it from its output register one
cycle later, with the hop reduced for a request that is not its own. A header of op ``10`` or ``11``
marks the next flit as data. A request with hop zero is taken off the ring.

The access crosses to ``csr_block`` by a four-phase handshake through ``sync_2ff`` on each side.
``csr_block`` also synchronizes the ``rst_ring_n`` input itself, since at power-up the ring node's
request flop holds no known value until the ring reset has acted, and the core domain may leave its
reset first. The request synchronizer resets high, so that only a low level that has passed it arms
the block. The
address, write flag and write data are set on the edge before ``access_request`` rises and are held
until it falls, and ``csr_block`` sets its read data one core cycle before it raises the
acknowledge. The ring node sends its response as soon as it sees the acknowledge, drops the request,
and waits for the acknowledge to fall before it raises the next request.

===================================================== ============================================
case                                                  outcome
===================================================== ============================================
core domain in reset when the request arrives         error response once the synchronized level
                                                      has been seen for two ring cycles
core reset during the access                          error response; a write may have been done
core reset too short to be seen in the ring domain    ``csr_block`` stays disarmed until it sees the
                                                      request low, and the access ends by the
                                                      24-cycle limit with an error response
ring reset during the access                          request dropped, no response; ``csr_block``
                                                      drops its acknowledge when the request falls
core domain out of reset while ``rst_ring_n`` is low  ``csr_block`` stays disarmed and takes no
                                                      request until it has seen ``rst_ring_n`` high
                                                      and then the request low
first access after either reset                       served normally
===================================================== ============================================

The response header leaves in the first cycle without a forwarded flit and its data flit follows in
the next, which the ring keeps free because one request is outstanding at a time. A normal access
answers within about 10 ring cycles, an error within 28.

Reset of one domain
-------------------

A core reset clears every control flop of the band and, one cycle later, of the slices: slot
bitmaps, sequence and commit counters, done bits, offers, queues, credits and registers. Data registers keep their
contents but are invalid. The regfiles keep stale payloads, which are never read before a slot is
parked again.
A ring reset clears only the ring node and its two synchronizers.

Implementation rules
--------------------

- All flops have synchronous resets, except the two of each reset synchronizer, which assert
  asynchronously; only control state is reset.
- Every group of entry data with a common enable (queue entries, lane entries, stage registers,
  the write stage and the fill capture) is clocked through ``clock_gate`` with ``scan_en`` as test
  enable. The key of each slot (15 bits) and the allocation counter of each ray (8 bits) have a
  clock gate of their own. The counter's gate is open during reset, when its next value is zero.
- ``scan_out`` is tied low and ``scan_in`` is not read until scan insertion.
- Immediate assertions check the internal invariants: no slot allocated twice, a regfile offer is
  always a done slot whose number equals its ray's counter, no two offers of one ray, a ray in
  flight on at most one lane, a search matches at most one slot, a result never parked twice, a
  MISS never parked twice, the distance flags agree with the distance, no two replays into one
  slice in a cycle, and the credit limit.

Size and timing
---------------

The first RTL read per-slot ray, tag, next pointer and head bit tables from 256 entries for every
response and offer, and this made the band seven times the specification's estimate. Carrying ray,
sequence number and tag through the slice, counting per ray and searching only done slots halved
it. The present RTL reads every per-ray table through a decode shared by all bits, keeps one key
register per slot for parked results and parked misses, holds candidates in two entries per lane
and replays through one register per slice. Synthesis of the top with the slices as black boxes
(``make build/attribute_cache/1_synth.v``, ASAP7 LVT at SS, four regfiles counted as cells) gives:

===================================== ============ ============ ============
unit                                  first RTL    sequence     now
                                                   numbers
===================================== ============ ============ ============
``ordering_table``                    139,680      51,403       51,683
``candidate_input``                   7,938        21,409       17,642
``replay_queue``                      24,749       12,264       7,744
``distributor``                       6,633        7,930        6,006
other units and the top itself        2,506        2,507        2,541
all cells                             181,506      95,513       85,616
logic cells, buffers and ties aside   158,186      85,396       75,569
flops                                 17,859       16,232       13,580
clock gates                           316          572          444
cell area, regfiles excluded          20,757 um2   12,677 um2   11,445 um2
===================================== ============ ============ ============

The band is still above the specification's limit of 51,000 logic cells and the 45,000 that we aim
for. What is left is mostly per-ray state with several read ports, and the slot keys. The shares
below are estimates from trial syntheses of single units with the part removed:

- the slot keys, 3,840 flops with a 15-bit search comparator per slot, about 13,000 cells, and a
  seven-bit WAKE comparator per slot, about 3,600 cells;
- nine 128-way reads of 8-bit counters per cycle (four allocation reads at the west, four commit
  counter reads for arriving responses and one for the slow search), about 1,000 cells each;
- the allocation counter update, about 3,000 cells, and the commit counter increments;
- the queues and stages of 96 to 128 bits between the west lanes and the east lanes.

Timing is measured with OpenSTA on the mapped netlist at SS with ideal clocks, 35 ps setup
uncertainty and a 5% late derate, without wires, with the slice instances removed. Arrival times
include the clock-to-output delay of the launch flop. The deepest register-to-register paths are:

========================================================== ========== ========
path                                                       arrival    slack
========================================================== ========== ========
search: response kind, direct choice, key bus, index       844 ps     289 ps
search: the same, to the offer's valid bit                 838 ps     294 ps
replay: space flag, woken-slot search, woken bit           801 ps     332 ps
replay: slot's slice, woken-slot search, regfile address   797 ps     294 ps
``cand_ready``: pick source, freed slots, free count       795 ps     338 ps
========================================================== ========== ========

Every search key comes from registers through a select of a few gates, and neither the write
grant nor the pick reaches a per-ray or per-slot register. The search key bus still reaches 128
comparators per half through the chain of buffers that the synthesis builds, about 100 ps of the
search paths. The only nets with more than 24 loads are the 30 registered park key bits, each
driven from its flop into the 128 key registers of its half, and ``scan_en``. Placement will add
wire delay and is expected to add 100 to 150 ps.
