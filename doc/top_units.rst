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
``candidate_input`` input register per lane, two free-slot bitmaps with counters, slot allocation,
                    the per-ray allocation counters, a two-entry queue per lane, ``cand_ready``
``distributor``     slice hash of the lane heads, round-robin per slice over the lanes, the 4x4 crossbar,
                    a two-entry ``req_`` queue and a two-entry ``rpl_`` queue per slice
``ordering_table``  two-entry response queue per slice, per-ray commit counters, done slots with
                    their keys and two search ports, the commit loop, regfile commit offers, the
                    write port arbitration, pick stage and the east lane queues
``replay_queue``    four ``slot_regfile`` (``fakeregfile_128x64``), the write stage, parked-miss state
                    with its wake match, read port arbitration and replay issue
``miss_arbiter``    one held line request per slice, round-robin, the L1 credit counter, ``l1_req_*``
``fill_router``     fill capture, tag decode, the shared fill bus with per-slice valids
``ring_node``       ring input and output flits, hop handling, request side of the register handshake
``csr_block``       registers and counters, acknowledge side of the register handshake
``port_queue``      shifting queue whose head entry drives a port; used for every small queue above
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
0    west handshake, candidate in the input register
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
the two lanes of a half are served from one bitmap in one cycle. The candidate is then
offered to its slice and, when the slice does not take it, waits in its lane queue with the slot.

``cand_ready`` is a flop. Its next value for a lane is high when all of these hold:

- the half's free count after this cycle, minus the handshakes of the half's lanes at the coming
  edge, is at least two (one for each lane of the half at the edge after);
- the lane queue can hold the candidate in the input register and one more, assuming no grant;
- CONTROL ``admit_stop`` is low and the core domain is out of reset.

Freed slots come back one cycle after their commit, which only delays the count. Both lanes of a
half drop together when a single slot is left, which is allowed by the interface and keeps the rule
to one comparison.

Sequence numbers and commit counters
------------------------------------

Each ray has an allocation counter in ``candidate_input`` and a commit counter in
``ordering_table``, both 8 bits wide. A candidate is given its ray's allocation count, plus the
number of candidates of the same ray on lower lanes in the same cycle, in the cycle in which it is
given its slot. The ray, the sequence number and the tag go with the request to the slice and come
back with its HIT or MISS, and a replay carries them again from the regfile. So the top never reads
a per-slot table to order a response. A ray has at most 256 candidates in flight, because there
are 256 slots, so 8 bits tell them apart.

A result is its ray's next when its sequence number equals the ray's commit counter. The counter
is incremented when the result is picked. The loop does not read the counters. Each response queue
entry keeps its distance (number minus counter), which is computed from the counter as the
response arrives and counted down in every cycle in which its ray is picked, so a response is next
when its distance is zero and one behind when it is one. A HIT that is not next is parked in its slot, which sets
the slot's ``done`` bit and stores the slot's key ``{ray, seq}`` beside it through a clock gate per
slot. A MISS parks without ``done``. The requirement's per-ray commit counter is therefore held as
it is written.

Searching for a parked successor
--------------------------------

When a ray's counter reaches a number whose result is parked, that slot must be offered from the
regfile. Each half has one search port that compares a key with the keys of its done slots. In
every cycle the port of a half looks for the successor (same ray, number plus one) of exactly one
offer, chosen in this order:

#. the half's own regfile offer;
#. the other half's regfile offer;
#. the first response offer whose ray has done slots in the half (a flag per ray and half);
#. otherwise the slow search below.

The search runs in parallel with the pick. When the searched offer is picked and the successor is
found, the successor goes straight into the half's offer register, so parked results of one ray
commit at one per cycle, across both halves and after a direct result as well.

A ray that advances while it has done slots in a half whose port did not search for it is marked
pending. A shared slow search takes one pending ray per cycle in round-robin order, reads its
commit counter (corrected for an advance in the same cycle) and, one cycle later, searches both
halves whose ports are free. A search that finds a port taken puts its ray back. The per-ray flag
of a half is cleared one cycle after a search of the half that finds no done slot of the ray left,
unless the ray parks a result in that half in the cycle of the search. The delay keeps the pick out
of the enables of the 256 flags, and a flag that is set one cycle too long only causes an extra
search.

A result is never parked in the cycle in which its ray's counter reaches it. A HIT whose number is
one above an offer of its ray waits in its response register instead of parking (see below), and
every pick is an offer. The done bit and key of a park are set on the pick edge, so a later
search always sees them. This covers the case of R1 in Design review, and because there are no
lists the late-append race no longer exists.

Commit loop
-----------

Every cycle the loop considers six offers: one regfile commit per slot half and the head of each of
the four response queues. A response offer needs a HIT that is its ray's next. Every offer is its
ray's next result, so two offers never belong to one ray and one commit per ray and cycle holds by
construction.

The loop, all in one cycle from registered state:

#. compare the distance of each response queue head with zero and one;
#. compare each offer's ray with the rays of the 16 results between pick and east handshake; a
   held offer must use that lane, any other offer uses its default lane (the slice's lane or the
   next one with space for a response, a rotating lane for a regfile offer);
#. grant each lane to at most one offer, regfile offers first, among lanes whose registered space
   flag is set;
#. update the counters of the picked rays, the offers, the pick stage and the response queue pops.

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
lane queue (west)  2       the input register and one accepted candidate with no grant
``req_`` per slice 2       space flag from the count after this cycle's grant and departure
``rpl_`` per slice 2       a replay is reserved one cycle before its payload leaves the regfile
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
- The parked state and key of a MISS are set from the same write stage registers, one edge after
  the MISS left its response queue. WAKEs are registered in ``replay_queue`` as well, so the two
  keep their order: a WAKE leaves its response queue at least one cycle after the last MISS of its
  entry. This keeps the write port arbitration out of the 256 key registers' enables.
- Read port of a half: a commit offer whose lane has space reads first. Otherwise the replay
  scheduler may use the port. A commit that then loses its lane wastes the read.

The regfile commit offer of a half is registered and is loaded only by its half's search port, as
described above.

The top needs ``b1`` and ``b2`` for a replay but keeps no copy of them. It takes them from bits 63:0
of ``rsp_data`` of the MISS, which the slice must fill with ``{b2, b1}``. The interface document
defines ``rsp_data`` only for a HIT, so this must be added there.

Wake and replay
---------------

A parked MISS records its slice and entry. A WAKE from slice k for entry e moves every slot parked
on (k, e) to the woken state in one cycle, one cycle after the WAKE left its response queue.
Because the slice sends each WAKE after every MISS that named its entry, and the response queue
keeps that order, no MISS can be parked after its WAKE.

Each half picks its lowest woken slot whose slice has replay space and belongs to the half in that
cycle. Slices 0 and 1 belong to half 0 in even cycles and to half 1 in odd cycles, and slices 2 and
3 the other way round, so a slice's replay queue never receives two payloads in one cycle. The read
is issued on the pick edge and the payload enters the ``rpl_`` queue one cycle later with the slot,
entry, ray, sequence number and tag.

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

The access crosses to ``csr_block`` by a four-phase handshake through ``sync_2ff`` on each side. The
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

- All flops have synchronous resets, and only control state is reset.
- Every group of entry data with a common enable (queue entries, input registers, stage registers,
  the write stage and the fill capture) is clocked through ``clock_gate`` with ``scan_en`` as test
  enable. The done key of each slot (15 bits) and the miss key of each slot (7 bits) have a clock
  gate per slot.
- ``scan_out`` is tied low and ``scan_in`` is not read until scan insertion.
- Immediate assertions check the internal invariants: no slot allocated twice, a regfile offer is
  always a done slot whose number equals its ray's counter, no two offers of one ray, a ray in
  flight on at most one lane, a search matches at most one slot, a result never parked twice, a
  MISS never parked twice, no two replays into one slice in a cycle, and the credit limit.

Size and timing
---------------

The first RTL read per-slot ray, tag, next pointer and head bit tables from 256 entries for every
response and offer, and this made the band seven times the specification's estimate. Carrying ray,
sequence number and tag through the slice, counting per ray and searching only done slots halved
it. The band is still well above the specification's planned 34,000 cells and above the 45,000
that we aimed for. Synthesis of the top with the slices as black boxes (``flow/synth.tcl``, ASAP7
LVT at SS, four regfiles counted as cells) gives:

===================================== ============ ============
unit                                  first RTL    now
===================================== ============ ============
``ordering_table``                    139,680      51,403
``candidate_input``                   7,938        21,409
``replay_queue``                      24,749       12,264
``distributor``                       6,633        7,930
other units and the top itself        2,506        2,507
all cells                             181,506      95,513
logic cells, buffers and ties aside   158,186      85,396
flops                                 17,859       16,232
clock gates                           316          572
cell area, regfiles excluded          20,757 um2   12,677 um2
===================================== ============ ============

Most of what is left is per-ray state with several read ports, and the done keys:

- ``candidate_input`` reads the 128 allocation counters for four lanes every cycle and adds up to
  four to each of them, which adds about 13,500 cells to the unit.
- ``ordering_table`` reads a commit counter for each arriving response and for the slow search,
  holds 3,840 flops of done keys with two 128-entry search ports, and keeps per-ray done flags with
  several set and clear terms.
- Every slice port and queue carries 24 more bits than before.

Timing was estimated with OpenSTA on the mapped netlist at SS with ideal clocks, 35 ps uncertainty
and a 5% late derate, without wires, as for the first RTL. Arrival times include the clock-to-output
delay of the launch flop. The deepest paths are:

======================================================= ========== ========
path                                                    arrival    slack
======================================================= ========== ========
flag clear: response ray, search key select, search     1,294 ps   -170 ps
done key: response, write grant, key bus of 128 flops   1,099 ps   -36 ps
pending flags: pick, advanced rays                      1,008 ps   124 ps
replay space flag: space, woken-slot search, reserve    977 ps     147 ps
distance: pick, ray compare, queue shift                973 ps     152 ps
commit counters: pick, advanced rays                    964 ps     162 ps
``rsp_ready``: distance, write grant, pop               838 ps     294 ps
======================================================= ========== ========

The two failing paths both end in a single net that the mapped netlist drives from one small cell
into about 130 loads (380 ps on the flag clear). The flag clear waits for the search key, whose
select depends on the response offers even when the key itself comes from a register. The loop
reached 1,005 ps in the first RTL, so the band is slower than before and misses the 0.95 ns that
we wanted to keep. The fix is to select the search key from registered state only, which we have
not done.

The synthesis does not buffer every net of high fanout, and about 150 to 200 ps of each of these
paths is the spread of one late signal over 128 flops or comparators. Placement will add wire
delay.
