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
                    a two-entry ``req_`` queue per slice, the ``rpl_`` registers of slices 0 and 1
``ordering_table``  response registers and two-entry response queues, per-ray commit counters and
                    done flags, one key per slot for parked results with one search port, two regfile
                    offer registers, the commit loop, the write port arbitration, pick stage and the
                    east lane queues
``replay_queue``    four ``slot_regfile`` (``fakeregfile_128x64``), the write stage, the waiting lists
                    of the miss buffer entries, replay reads, the ``rpl_`` registers of slices 2 and 3
                    and the replay bus to the west
``miss_arbiter``    one held line request per slice, round-robin, the L1 credit counter, ``l1_req_*``
``fill_router``     fill capture, tag decode, the shared fill bus with per-slice valids
``ring_node``       ring input and output flits, hop handling, request side of the register handshake
``csr_block``       registers and counters, acknowledge side of the register handshake
``port_queue``      shifting queue whose head entry drives a port; used for the request, response and
                    east lane queues
=================== =================================================================================

Slice ports
-----------

Every slice input is driven straight from a band flop, and every slice output lands in a band flop
before any band logic sees it:

- ``rsp_*`` is taken into a response register per slice that loads, with no gate in front of it,
  whenever the band's own ``rsp_ready`` flop is high. The register is the first place where the
  response is decoded.
- ``miss_*`` is taken the same way into the held request of ``miss_arbiter``, whose ``miss_ready``
  flop is its load enable. ``miss_ready`` falls for one cycle after each cycle in which it was high,
  while the arbiter learns from the register whether a request came, so a slice sends at most one
  line request every two cycles.
- ``ctl_*`` are registered without a reset and counted from the registers.

None of these registers has a reset in front of it, so a response or request that the slice
handed over on the first edge of a core reset stays in it. Its valid bit counts only together
with the load flag and the holding flag beside it, and the reset clears those, so the stale
contents are never used. The event counters are held at zero by the same reset until the
registers have taken the slices' own reset outputs.

``req_ready`` and ``rpl_ready`` are the exception. A source must hold valid and data until the
transfer, so it must know at the edge whether the transfer took place. Each of them therefore
drives the control of its own queue beside the slice's pins (the loads and valid bits of its
entries and its space flag flop) and nothing else, through about three gates.

The slice reset is a copy of the synchronized core reset taken through one more flop per slice.
The reset input clears that flop asynchronously, as it clears the synchronizer, so that the slices
do not run on their power-up state at the first edge.

Pipeline
--------

A hit without contention takes 16 cycles from the west handshake edge to the east handshake edge,
the bound of the specification.

==== ================================================================================================
edge stage
==== ================================================================================================
0    west handshake, candidate in its lane entry
1    slot and sequence number given, hash, round-robin and crossbar, ``req_`` register
2    slice takes the request (``req_`` handshake)
11   slice response register (9 cycles after the ``req_`` handshake)
12   band response register, loaded from the slice's pins
13   response queue entry, with the distance to its ray's counter and its ray's done flag
14   commit pick; a direct result moves to the pick stage, a regfile commit reads its slot
15   east output register (or a queue entry behind it)
16   east handshake with ``res_ready`` high
==== ================================================================================================

The cycle between edges 12 and 13 reads the commit counter and done flag of the registered
response's ray. The previous design read them from the slice's ``rsp_ray`` pins in the cycle of the
wire between slice and band, which was its worst path. A direct result waits one cycle in a
per-slice stage register so that it arrives at the east lane together with a result read from the
regfile in the same cycle. A direct result takes its ray and tag from the response and a regfile
commit from the regfile word, so neither depends on a slot after it has been freed.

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

Each ray has an allocation counter in ``candidate_input`` and a commit counter and a done flag in
``ordering_table``. The counters are 8 bits wide. A candidate is given its ray's allocation count,
plus the number of candidates of the same ray on lower lanes in the same cycle, in the cycle in
which it is given its slot. Each lane's ray is decoded once, and the decode serves the counter read
(an AND-OR over 128 counters) and the update. A ray's counter takes the number after the one given
on the highest lane of that ray in the cycle, through a clock gate per ray. The ray, the sequence
number and the tag go with the request to the slice and come back with its HIT or MISS, and a
replay carries them again from the regfile. A ray has at most 256 candidates in flight, because
there are 256 slots, so 8 bits tell them apart. Allocation never reads the commit side, so a
candidate given its number in the cycle in which its ray's last result commits needs no rule of
its own: its number is already the counter's next value.

=============================== ======== ==================================================================
state                           per      written by
=============================== ======== ==================================================================
allocation counter, 8 bits      ray      allocation, the highest lane of the ray in the cycle
commit counter, 8 bits          ray      the registered pick of the ray, one edge after the pick
done flag                       ray      set one edge after a park of a result of the ray; cleared
                                         one edge after a search for the ray finds no other done slot
free bit                        slot     allocation clears, the pick stage's freed slot sets
done bit and key ``{ray, seq}`` slot     a parked HIT, one edge after the park; the done bit is cleared
                                         one edge after its regfile commit is picked
waiting-list head, 9 bits       entry    a parked MISS of the entry; a WAKE of the entry takes the list
=============================== ======== ==================================================================

Wide reads per cycle are the four allocation counter reads at the west and, for each of the four
response registers, one read of its ray's commit counter and done flag. Nothing else reads a
128-way or 256-way table by index.

A result is its ray's next when its sequence number equals the ray's commit counter. The counter
is incremented one edge after the result is picked, from registered picks, so the pick drives no
counter enable. Every read of a counter adds one when the ray was picked in the last cycle, which
gives the counter after its update. When a response moves from its response register into the
queue, it is given its distance (number minus counter, less one when its ray is picked in that
cycle), flags for a distance of zero and of one, and its ray's done flag together with the parks of
its ray registered in the last cycle and made in this one. In the queue the distance is counted
down in every cycle in which its ray is picked, and the done bit is set by every park of its ray.
The loop reads only these registered flags, and the pick chooses between values computed without
it as the last step. So the requirement's read, compare, pick and update of a ray's counter still
take one cycle.

Commit loop
-----------

Every cycle the loop considers six offers: two regfile offers and the head of each of the four
response queues. A response offer is a HIT at distance zero. Every offer is its ray's next result,
so two offers never belong to one ray and one commit per ray and cycle holds by construction.

An offer is flagged when its ray may have done slots. A regfile offer is always flagged, and a
response offer is flagged by its entry's done bit. A flagged offer may be picked only in a cycle in
which the search port looks for its successor. An offer that is not flagged has no parked successor
when it is picked, for the reasons given under Parking and holding, so it needs no search.

The loop, all in one cycle from registered state:

#. choose the searched offer: the two regfile offers and one flagged response offer (in an order
   that rotates every cycle, among the overdue ones when there are any) take turns, and the
   response offer joins only while a regfile offer register is free;
#. compare each offer's ray with the rays of the 16 results between pick and east handshake; a
   held offer must use that lane, any other offer uses its default lane (the slice's lane or the
   next one with space for a response, a rotating lane for a regfile offer);
#. grant each lane to at most one offer, the regfile offers first, among lanes whose registered
   space flag is set, leaving out flagged offers that are not searched;
#. update the regfile offers, the pick stage, the distances and the response queue pops, and
   register the picks, from which the counters are updated at the next edge.

The search works beside steps 2 and 3 and is gated by the pick at the end. The ``res_ready``
inputs do not enter the loop.

Searching for a parked successor
--------------------------------

One search port compares a key with the keys of all 256 slots, 128 comparators in each half. Its
key is the successor (same ray, number plus one) of the searched offer, and it is selected from
registers. When the searched offer is picked and its successor is found, the successor goes into
the searched offer's register, or into a free one when a response offer was searched. Only the
searched offer can be picked, so at most one parked result is committed per cycle. A ray with
parked results commits one of them per cycle, after a direct result as well, while it is alone on
the port. When two rays have parked results at once, the port serves them in turn, one result each
per two cycles. While a register is free, the response offers have a turn at least every second
cycle. Their order rotates every cycle, and since the turns can keep step with the rotation, the
order alone does not bound the wait of one slice's offer.

With both registers busy a flagged response offer has no turn, and two rays that keep sending could
extend both chains without end. Each response offer therefore has an age, the number of cycles in
which its lane had space, and it is overdue once the age reaches 127. In the response offers' turns
an overdue flagged offer goes before the others. While any offer is overdue, HITs of the two rays in
the registers are not parked (see Parking and holding), so each chain ends with the results parked
before that. The two rays have fewer than 256 done slots between them, so the shorter chain has at
most 127 results left. It commits one of them every two cycles, and the urgent turns of the replays
(see Regfiles) take at most one search cycle in four, which gives at most 2 x 127 x 4/3, about 340
cycles. With ``res_ready`` high a flagged response offer is thus searched within 129 + 340 + 2,
about 470 cycles. Each other overdue offer that is searched before it can take the free register
once more, with its chain closed at once, which adds up to about 340 cycles each, so with all four
slices overdue the bound is about 1,500 cycles. The same flag ends chains whose regfile offers take
a lane in every cycle from a response offer that is not flagged, since the regfile offers are
granted their lanes first. Such chains hold fewer than 256 results in all and commit at least one of
them in three cycles of four, so that wait is also below about 470 cycles.

A regfile offer whose slot's half owes its read port to a replay (see Regfiles) sits out the turn.

A park of a HIT is registered on its pick edge and written into the done bit and key one edge
later. In the cycle between, the search also compares the registered HIT parks, so a search always
sees every parked result made before its cycle. A parked MISS has no key and never enters the
compare or the done flags, so a search cannot take a parked miss for a result.

The search also reports whether any other done slot of the searched ray is left, counting the
registered parks. When none is, the ray's done flag is cleared one edge later. A park of the ray
in that cycle sets the flag on the same edge, and the set wins. A flag that stays set too long only
costs a search.

A result is never parked in the cycle in which its ray's counter reaches it. A HIT at distance one
whose ray has an offer in the same cycle waits in its response queue instead of parking (see
below), and every pick is an offer. This covers the case of R1 in Design review. There are no
lists, so the late append of a list-based design has no counterpart.

Held lanes
----------

A ray with a result anywhere between pick and east handshake may only be picked onto that
result's lane, behind it. The pick stage keeps the picked ray, and every lane queue entry holds the
ray in its result bits, so an offer's ray is compared with 16 registered rays. An assertion checks
that no offer is held to two lanes.

A held response offer leaves its own default lane free and takes another slice's. A response offer
that is not held, and whose default lane a held response offer wants, therefore uses the default
lane of that held offer instead. Without this, a ray that sends one candidate per cycle to rotating
slices would keep one slice's results from a lane in three cycles of four, and the four results per
cycle would fall to about three.

Parking and holding
-------------------

A MISS, and a HIT that is not its ray's next, ask for the write port of their slot half and are
parked when they get it. Three cases stay in the response queue instead and are offered again in the
next cycle:

- a HIT that is its ray's next and gets no lane, or is flagged and not searched;
- a HIT whose number is one above an offer of its ray in the same cycle. It is next one cycle
  later, so a ray that is one result behind returns to direct commits. Without this rule a ray that
  receives one candidate per cycle behind a parked result keeps parking;
- a HIT of a ray that holds a regfile offer register, while a response offer is overdue (see
  Searching for a parked successor). Its slice's queue waits behind it until the chain of that
  register has ended.

A WAKE is always taken.

An offer that is not flagged has no parked successor. Its entry's done bit holds every park of its
ray up to the pick, because it was set from the flag, from the parks registered in the last cycle
and from those of its own cycle when the entry was filled, and from every park after that. A park
in the cycle of the pick cannot be the successor, because that HIT is held by the rule above.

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

======================= ======= ================================================================
queue                   entries why
======================= ======= ================================================================
west lane               2       the head and one candidate accepted before ``cand_ready`` falls
``req_`` per slice      2       space flag from the count after this cycle's grant and departure
``rpl_`` per slice      1       replays are off the hit path, so a slice takes one every three cycles
response per slice      1 + 2   the response register loads on ``rsp_ready`` alone and holds when
                                the queue is full, so ``rsp_ready`` is set when the queue after this
                                cycle's pop and push, plus one for the register, has room for one
                                more; this carries one response per cycle
east lane               3       pick stage plus three entries at one result per cycle
======================= ======= ================================================================

Regfiles
--------

Regfiles 0 and 1 hold the low and high 64 bits of slots 0-127, regfiles 2 and 3 those of slots
128-255. A parked MISS stores ``{b2, b1}`` in the low half and ``{link, tag, seq, ray, entry}`` in
the high half, where the link (a valid bit and a slot) is the next slot on its entry's waiting
list. A parked result stores its 80 result bits, ray and tag, so a regfile commit needs no table
lookup after the read.

- Write port of a half: one parked response per cycle, round-robin over the slices. The write is
  registered and lands one edge later. Nothing reads a slot earlier than two edges after it was
  parked, so the regfile never has to forward.
- Read port of a half: a searched regfile offer's commit, when its slot is in the half and its
  lane has space, reads first. Otherwise a replay may use the port. A commit that then loses its
  lane wastes the read. A pair of slices may read a half only in every second cycle (see Wake and
  replay), and its waits are counted in these turns alone. When commits have taken the port in
  three turns of the pair in a row, a registered flag marks its next turn, in which no regfile
  offer of that half is searched, so the replay reads. A pair with a ready replay thus reads in its
  fourth turn at the latest, six cycles after the first. When both slices of the pair are ready,
  a flag kept per half chooses between them, so this bound holds for the pair and not for each
  slice. A chain of parked results that lie in one half leaves at least every fourth turn of each
  waiting pair to the replays.

The top needs ``b1`` and ``b2`` for a replay but keeps no copy of them. It takes them from bits 63:0
of ``rsp_data`` of the MISS, which the slice fills with ``{b2, b1}``.

Wake and replay
---------------

Each miss buffer entry of each slice has a waiting list of the slots parked on it: a head register
in ``replay_queue`` and the links in the parked words. A parked MISS is pushed at the head on its
park edge. Its word gets the old head as its link, and the head takes the slot. Two parks in one
cycle come from two slices, so they never touch the same list. The order of a list does not matter,
because the results are ordered by their sequence numbers.

A WAKE of an entry marks the entry woken, and every slice can deliver one WAKE per cycle. Because
the slice sends each WAKE after every MISS that named its entry, and the response queue keeps that
order, every such MISS has been pushed on the list by then. Each slice has one replay pointer. When
it is empty, it takes the list of the slice's next woken entry on the next edge, in round-robin
order after the entry it took last, and leaves that list empty. The entry cannot be named by a new
MISS before its last replay has entered the slice, and the pointer has moved past every slot of the
list by then.

A replay read uses the read port of the pointer's half when the commit does not, and the slice's
``rpl_`` register has space. Slices 0 and 1 may read from half 0 in even cycles and from half 1 in
odd cycles, and slices 2 and 3 the other way round, so each half serves one replay per cycle and
each pair of slices receives at most one. The payload enters the ``rpl_`` register one cycle after
the read with the slot, entry, ray, sequence number and tag, and the pointer takes the word's link
on the same edge. A slice therefore walks its list at one slot every two cycles, while its ``rpl_``
register takes one replay every three.

The ``rpl_`` registers of slices 2 and 3 are in ``replay_queue``, east of the keep-out beside the
regfiles, and those of slices 0 and 1 in ``distributor``. At most one replay per cycle goes to the
west pair, so a single payload bus with a push bit per slice crosses the keep-out.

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
                                                      has been seen for two ring cycles; a request
                                                      whose header arrives in the last three
                                                      ``clk_ring`` cycles before ``rst_core_n``
                                                      rises may instead be performed after the
                                                      reset and answered normally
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

A core reset clears every control flop of the band and of the slices at the same edge, and the
slices leave it one cycle after the band. It clears slot
bitmaps, sequence and commit counters, done bits and flags, waiting lists, offers, queues, credits
and registers. Data registers keep their
contents but are invalid. The regfiles keep stale payloads, which are never read before a slot is
parked again.
A ring reset clears only the ring node and its two synchronizers.

Implementation rules
--------------------

- All flops have synchronous resets, except the two of each reset synchronizer and the per-slice
  reset flop, which assert asynchronously, and the registers that take slice outputs, which have no logic in front of them;
  only control state is reset.
- Every group of entry data with a common enable (queue entries, lane entries, stage registers,
  the write stage, the waiting-list heads and the fill capture) is clocked through ``clock_gate``
  with ``scan_en`` as test enable. The key of each slot (15 bits) and the allocation counter of each ray (8 bits) have a
  clock gate of their own. The counter's gate is open during reset, when its next value is zero.
- ``scan_out`` is tied low and ``scan_in`` is not read until scan insertion.
- Immediate assertions check the internal invariants: no slot allocated twice, a regfile offer is
  always a done slot whose number equals its ray's counter, no two offers of one ray, a ray in
  flight on at most one lane, a search matches at most one slot, a result never parked twice, a
  flagged offer picked only when searched, a woken entry never without a waiting list, the
  distance flags agree with the distance, no two replays into one slice in a cycle, no commit read
  in a replay's urgent turn, and the credit limit.

Size and timing
---------------

Sign-off counts every cell of the synthesized top with the slices as black boxes, and the
specification allows at most 51,000. We hold the band's logic to a budget of 46,000, which leaves
about 10% for the buffers, hold cells and tree that closure adds. The budget below was set from
the flops that the function needs, about 13,700, and the logic that the queues, lanes and crossbar
take today:

===================================== ========= ========= ===================================
unit                                  budget    now       over the budget
===================================== ========= ========= ===================================
``ordering_table``                    20,500    42,775    commit counters, slot keys
``candidate_input``                   8,000     18,009    allocation counters
``distributor``                       5,500     5,574
``replay_queue``                      5,500     5,250
the top itself and the small units    2,500     2,439
all cells                             42,000    74,047
flops                                           13,788
clock gates                                     480
===================================== ========= ========= ===================================

The figures under "now" come from ``make top-synth`` (``synth_stat.txt``, ASAP7 LVT at SS, four
slices and four regfiles counted as one cell each), with the small units (``ring_node``,
``csr_block``, ``miss_arbiter``, ``fill_router``) flattened into the top. The budget leaves
4,000 cells in reserve under 46,000.

The distributor, the replay queue and the small units are at their budget. The two units over it
hold the ordering state, and trial syntheses of each unit alone, with one part taken out, show what
that state costs (``runs/top_structure.rst``):

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - part
     - cells
   * - allocation counters: 1,024 flops, four 128-way reads, the update of up to four rays per cycle
     - 10,654
   * - commit counters: 1,024 flops, four 128-way reads at the response queues, 128 increments
     - 9,446
   * - done flags: 128 flags, four reads at the response queues
     - 1,940
   * - slot keys: 3,840 key flops and 256 done bits, one 15-bit comparator per slot, the found-slot
       encoders
     - 12,418
   * - held-lane compare: six offers against 16 registered rays
     - 739
   * - the four priority encoders of the free-slot bitmaps
     - 2,406

Each 128-way read of eight bits costs about 1,000 cells. Synthesis of an unchanged unit moves by a
few hundred cells when other units change, and by up to about 3,000 for small edits of the ordering
table, so these figures are good to about that.

Without the counters, flags and keys the two units would come to about 24,500 cells, which leaves
about 4,000 of their budget of 28,500 for the ordering state. The counters, flags and keys take
34,500, so the ordering design of this note cannot meet the budget however it is written. Each
arriving response must read its ray's counter and each west lane its ray's allocation count, every
cycle, for four results per cycle, and a parked result must be found by its key in the cycle in
which its predecessor is picked, for one commit per ray per cycle. Trial syntheses with a fourfold
slower clock give the same counts, so the size is set by these ports and not by timing. Rewriting
the counters' updates (a load through a clock gate per ray, registered deltas for the allocation
counters) made the units no smaller. Meeting the budget needs an ordering state with fewer per-ray
reads and no search over 256 keys, which has not been designed. Until then the size stays open at
the count above.

The deepest register-to-register path of the synthesized top, timed with OpenSTA at SS with ideal
clocks, 35 ps setup uncertainty, a 5% late derate and no wires, the slices removed, runs from the
registered park key through the search into the next number of a regfile offer: 1,005 ps against
1,125 ps required (120 ps of slack). In an earlier synthesis of the same ordering table the path
from the registered park key through the done flags into a response queue entry was deepest, with
54 ps of slack. Synthesis merges the two copies of the registered park key, so the copy meant for
the search and the flags shares the 128 loads of the key registers. Placement will add wire delay
to these paths.
