Agrimony-LSC plan
=================

Agrimony-LSC is the any-hit leaf attribute cache of one ray-tracing core. For every candidate hit
that traversal finds, it returns the triangle's interpolated FP32 texture coordinates, its alpha
mode and its flags, and it returns the results of each ray in the order in which the ray's
candidates arrived. It is built in ASAP7 for 850 MHz (1.176 ns) at the SS corner.

The design has two levels. The top, ``attribute_cache``, holds the shared logic and four 1R1W
regfiles in a band along the north edge. One hardened slice, ``attribute_slice``, is placed four
times beneath the band from a single database.

========================= =====================================================================
level                     contents
========================= =====================================================================
``attribute_cache``       west candidate lanes and slot allocation, the distributor, per-ray
                          ordering and commit, the replay queue with its four
                          ``fakeregfile_128x64``, the L1 miss arbiter and fill router, the
                          register ring node and the control registers
``attribute_slice``       4-way tag lookup over 512 triangles in two ``fakeram7_128x64``,
                          attribute records in two ``fakeram_256x128``, the miss buffer
                          (``MISS_BUFFER_ENTRIES``, 16 planned, 8 to 24 accepted) and the
                          interpolator
========================= =====================================================================

The ports and registers are specified in the Agrimony-LSC interface document, and this note does not
repeat them. The units of each level are described in Top-level units and in Slice
microarchitecture. The measured floorplan is in Floorplan and power grid, the slice port budgets
in Slice port budgets, and how the chip places and connects the partition in Chip integration.

Data flow
---------

- A candidate is accepted on one of four west lanes. In the next cycle it is given a candidate slot
  from its lane's half of the 256 slots (lanes 0 and 2 use slots 0-127, lanes 1 and 3 use 128-255)
  and its ray's next sequence number. Both happen in lane order, whether or not the slice can take
  the candidate then.
- The distributor hashes the primitive to a slice (the XOR of the sixteen 2-bit groups of the
  primitive) and sends it when that slice's round-robin over the lanes grants it.
- The slice looks the primitive up in its tags and its miss buffer. A hit reads the record and
  interpolates u and v. The result comes back as HIT.
- A miss comes back as MISS with a miss buffer entry. The top parks the candidate in its slot. The
  entry requests the line from the L1 once. When the fill has landed and been installed, the slice
  sends WAKE for the entry, and the top replays every candidate parked on it into the same slice,
  which serves it from the entry's data.
- The ordering table commits each ray's results in arrival order. A result whose sequence number
  equals its ray's commit counter is picked directly. Any other result is parked in its slot and
  committed from the regfile when the counter reaches it. Results leave on the east lanes.

Every in-flight candidate holds its slot from allocation to its pick, so at most 256 are in flight.
With hits spread over the slices the cache takes four candidates per cycle, one per slice. With
misses outstanding the regfiles allow two parks per cycle, one per half, and one regfile commit.

Protocol between top and slices
-------------------------------

=============== ==================== ============================ ======================================
message         channel              carries                      rule
=============== ==================== ============================ ======================================
REQ             ``req_``, top to     slot, ray, seq, tag,         answered by exactly one HIT or MISS
                slice                primitive, b1, b2
HIT             ``rsp_``, slice to   slot, ray, seq, tag, result  answer to a REQ or a REPLAY
                top
MISS            ``rsp_``, slice to   slot, ray, seq, tag, entry,  the top parks the slot on (slice, entry)
                top                  ``{b2, b1}`` in
                                     ``rsp_data[63:0]``
WAKE            ``rsp_``, slice to   entry                        follows every MISS that named the
                top                                               entry
REPLAY          ``rpl_``, top to     slot, ray, seq, tag, entry,  one per MISS, after its WAKE,
                slice                b1, b2                       answered by HIT
line request    ``miss_`` then       entry and primitive          once per allocated entry, one credit
                ``l1_req_``                                       each
credit          ``l1_credit``        none                         counted only while ``l1_credit_ready``
                                                                  is high
FILL            ``l1_fill_`` then    entry, record                one per line request, any order and
                ``fill_``                                         delay, never held back
=============== ==================== ============================ ======================================

The top keeps no copy of b1 and b2 once a lookup has gone to its slice, so the slice returns them
with the MISS and the top writes them into the slot. The ray, sequence number and tag travel
through the slice for the same reason, so that the top orders a response without reading a
per-slot table.

Slice rules:

- A slice answers in the order in which it issued its ops. Every MISS that named an entry is
  therefore ahead of that entry's WAKE on ``rsp_``.
- A lookup that misses the tags and every allocated entry allocates one and sends MISS. A lookup that
  matches a pending entry joins it and sends MISS. A lookup that matches an entry whose data has
  landed is served from that data. A lookup that hits the tags uses the tags.
- A fill is taken at once by its pending entry. The entry then issues an install, which takes two
  issue slots because the tag memories have one port and no write mask. Nothing issues in the slot
  behind an install, and the merged tag word is written on that slot's edge.
- No lookup or install to the set of an install issues while that install is in S1, S2 or S3. The
  pipeline model shows that the memories do not need this rule (see Model checking). We keep it
  because it costs only same-set throughput and leaves margin against changes to the write edges.
- A replay takes its record from the entry and releases one waiter. The entry is freed when it has
  been installed and its last replay is released.
- Every op, installs included, needs a response credit at issue. ``rpl_ready`` never falls for want
  of an entry, so replays always reach the entries that they free.

Top rules:

- Admission per lane. A lane's ``cand_ready`` is high only when its half has a free slot for every
  candidate that the half's two lanes may have accepted and not yet been given a slot, plus every
  candidate that the registered ready can still admit. A single count of free slots is not enough,
  because each lane allocates only from its own half and a registered ready admits one more
  candidate after the count has changed.
- Sequence numbers. Each ray has an 8-bit allocation counter and an 8-bit commit counter. A candidate
  takes the allocation count plus the number of candidates of its ray on lower lanes in the same
  cycle. A result is its ray's next when its number equals the commit counter, and a pick
  increments the counter. The increment lands one edge after the pick, and every read of a
  counter adds the pick of the last cycle.
- A slot is marked done, with its ray and number as key, when its result is parked, and its ray's
  done flag is set. One search port compares a key with all 256 keys. It looks for the successor
  of one of the two regfile offers or of one response offer whose ray's flag was set, in turn, and
  a successor that it finds becomes a regfile offer when the searched offer is picked. Only HIT
  parks have keys. An offer whose ray may
  have done slots is picked only in a cycle in which its successor is searched. A HIT one number
  above an offer of its ray waits instead of parking, so no result is parked in the cycle in which
  its counter reaches it. A park is written into the key one edge after the pick edge, and the
  search compares the registered park until then.
- A parked MISS is pushed on the waiting list of its slice's miss buffer entry, a head register per
  entry with the links in the parked words. A WAKE marks its entry woken, and each slice walks the
  list of one woken entry at a time, one replay read per slot.
- A MISS, and a HIT that is not its ray's next, is parked. A HIT that is next and finds no east lane
  stays in the top's response queue and is offered again in the next cycle.
- Regfile commits go ahead of replays on the read port and ahead of direct results for the lanes.
  Only the searched regfile offer can be picked, so at most one parked result is committed per
  cycle. Parked responses
  get the write port of their half round-robin over the slices, and a response that loses it is
  held with ``rsp_ready`` low.
- Lane rule. While a ray has a result between its pick and its east handshake on lane L, the ray's
  next result may be picked only for lane L, where it queues behind the first. A ray can
  therefore commit once per cycle, and its results complete their handshakes in order, at most one per cycle,
  however ``res_ready`` is held.
- Equal delay. A direct result waits one cycle in a pick stage, so that it reaches the east lane with
  the same delay from its pick as a result read from the regfile. Without this, a direct result
  picked in the cycle after a regfile commit of the same ray would land with or before it.
- A slot returns to its half's free list in the cycle after its pick. No new owner can write the slot
  before the regfile read of a committed result, because a slot is first written by a MISS at least
  ten cycles after it is given.
- Parked results of one ray commit at one per cycle. The successor of the searched offer is found
  in the cycle of its pick and becomes a regfile offer at once. Rays with parked results take
  turns on the search port.
- Slice outputs. Every slice output lands in a band flop with no logic in front of it, and every
  slice input comes straight from a band flop. ``req_ready`` and ``rpl_ready`` drive only the
  control of their own queue, because a source that holds valid and data must know at the edge
  whether the transfer took place.

Pipeline and latency
--------------------

Latency is counted from the edge that accepts a candidate at the west to the edge that completes its
result's east handshake with ``res_ready`` high. A hit without contention takes 16 cycles in every
slice, the specification's bound.

==== ==================================================================== ===============
edge stage                                                                level
==== ==================================================================== ===============
0    west handshake, candidate in its lane entry                          top
1    slot and sequence number given, hash, round-robin, crossbar,         top
     ``req_`` register
2    ``req_`` handshake into S0                                           slice
3    S1: tag word read                                                    slice
4    S2: way compare and miss buffer match done, hit way registered       slice
5    S3: record read                                                      slice
6    S4: b0, record unpacked                                              slice
7    S5: six products                                                     slice
8    S6: first sum, first stage                                           slice
9    S7: first sums                                                       slice
10   S8: second sum, first stage                                          slice
11   slice response register                                              slice
12   band response register, loaded from the slice's pins                 top
13   response queue: distance to the ray's counter and done flag          top
14   commit pick: direct result into the pick stage, or regfile read      top
15   east output register                                                 top
16   east handshake                                                       top
==== ==================================================================== ===============

The first version of the plan had 14 cycles, with the pick writing the east output register
directly. The pick stage adds the fifteenth cycle so that direct and regfile results have the same
pick-to-output delay. The sixteenth is the band response register: the counter read that orders a
response starts from it, and not from the slice's pins. Every slice port is registered on both sides of the boundary,
so each wire between band and slice has a whole cycle. Unit timing within these edges is in Top-level
units and Slice microarchitecture.

Numerics
--------

The interpolator computes ``u = b0*u0 + b1*u1 + b2*u2`` and the same for v, with
``b0 = (1 - b1) - b2``. Each operation is a binary32 operation rounded to nearest even, in the order
b0, then the three products, then ``(p0 + p1) + p2``. The record's FP16 values convert to binary32
exactly. The flush rules for subnormal inputs and results, the NaN result 0x7FC00000 and the invalid
operations are specified in the Numerics section of the interface document. b0 is formed in the cycles
of S0 to S3, the products in S3 and S4, and the two sums in S5 to S8.

``model/attribute_cache_model.py`` is the reference of these rules, of the slice hash, the set and
tag mapping, and of each ray's expected results. Its rounding is done twice, in integer arithmetic
and through numpy's float32 with explicit flushing, and the two are compared in its self-test.

Floorplan
---------

- The tile is a rectangle of 5:4, width to height. The band runs along the whole north edge and the
  four slices stand in a row beneath it, all R0, with channels of at most 12 um between them and a
  west margin of at least 4 um for the ring wires.
- The chip's droop detector and process monitor take a 20 x 20 um keep-out, centred 40% of the tile
  width from the west edge and vertically in the band. It blocks cells and every routing layer up to
  M7, its 2 um halo blocks cells, and M8 and M9 pass over it. The corridors north and south of it
  carry a placement blockage over its width so that M2 stays free for the nets that pass it.
- West of the keep-out are ``candidate_input`` on the west edge, ``distributor``, the request
  registers of slices 0 and 1, and ``ring_node`` at the west end with the ring pins on the west edge
  within 20 um of the southwest corner.
- East of the keep-out are the request registers of slices 2 and 3, ``replay_queue`` with its four
  regfiles, ``ordering_table`` towards the east edge, ``miss_arbiter``, ``fill_router`` and
  ``csr_block``. The ``l1_`` pins and ``clk_core`` are on the north edge east of the keep-out.
- Slice pins are on the slice's north edge, on M5 and M3, at offsets that keep the pins of all four
  copies out from under the keep-out. The slice's memories stand along its east and west edges with
  their pins facing inwards (the west ones MY), the tag memories nearest the north edge.
- The slices route on M1 to M6 and the top on M1 to M7. M8 and M9 carry power only.

The keep-out sits off centre, so the outer slices are far from the distributor and the ordering
table. The port budgets are therefore written for the farthest slice and used for all four.

Outline
~~~~~~~

The outline is derived from the plan's estimates in three steps. Floorplan and power grid redoes it
from the synthesized netlists and the first placement, and its figures replace these.

- Slice area. The cells (about 4,000 um2 planned) at 53% need 7,550 um2. The two
  ``fakeram7_128x64`` and two ``fakeram_256x128`` take 3,531 um2, or 4,710 um2 with a 2 um halo
  all round. The slice then needs about 12,250 um2.
- Band height. The nets between the units west and east of the keep-out (750 to 1,000 by the plan's
  count) pass in the two corridors beside it, on the horizontal tracks of M2, M4 and M6. At 29.6
  nets per um of corridor height (the track density, the global router's adjustment and 70% use,
  derived in Floorplan and power grid), the corridors need 25 to 34 um in all, so the band is 45 to
  54 um high.
- Slice aspect. The slice's width is the free variable. It is chosen so that the tile comes out at
  5:4 with the band height from the traffic. With three 6 um channels, 4.3 um side margins and a
  50 um band, the slices are about 67 x 184 um and the tile about 294 x 235 um.

The band's utilization follows from the top's cell area. At about 25,000 cells and 4,500 um2, a 50 um
band has about 11,300 um2 left for cells after the keep-out, the corridor blockages and the regfiles
with their halos, which is about 40%. The band is not filled to reach the 55% target. Its
utilization is reported as measured, with the traffic count that set its height.

Clocks, scan and resets
-----------------------

- ``clk_core`` enters on the north edge east of the keep-out. The top's tree feeds the band's flops
  and the four slice clock pins, and it is balanced against the slice's own insertion delay so that
  launch and capture registers on the two sides of a slice port are within 30 ps.
- ``clk_ring`` feeds only the ring node. It is asynchronous to ``clk_core``, and the only crossing is
  the register handshake below.
- Clock gates are the kit's ICG behind ``clock_gate``, with the test enable on ``scan_en``, on every
  register group that has a common enable.
- All flops have synchronous resets, because the ASAP7 scan flops have no reset pin, except the two
  of each reset synchronizer: each reset input passes a two-flop synchronizer in its own domain that
  asserts asynchronously (the kit's DFFASRHQN, outside the scan chains) and releases two edges
  after the input rises. With both stages reset at once, the synchronized reset holds from the
  moment the input falls, whatever state the flops powered up in; with plain flops it was released
  for the first two cycles after power-up, and the gate-level runs from random starts failed on it
  (RTL change after freeze, see the RTL freeze section). The slice's ``rst_core_n`` is the top's
  synchronized reset through one more flop per slice, which the reset input also clears
  asynchronously, as it clears the synchronizer (the same DFFASRHQN, outside the scan chains).
- Full scan covers both levels, with shift at 10 ns (100 MHz) on both clocks. Chains hold at most
  1,000 flops and one clock domain each. A lockup latch sits wherever a chain passes between the
  top's tree and a slice's. No chain ends on the first stage of a synchronizer. The scan ports stand
  in the RTL with their outputs tied low until insertion.

Reset of one domain
-------------------

No port accepts a transfer while the logic behind it is in reset.

====================== ======================================================================
reset                  outcome
====================== ======================================================================
core (``rst_core_n``)  The whole cache is emptied: slots, ray counters, tags, miss buffers,
                       credits, counters and registers. In-flight candidates are lost without
                       results. ``cand_ready``, ``res_valid``, ``l1_req_valid`` and
                       ``l1_credit_ready`` are low, and fills and credits are ignored. The
                       slices leave reset one cycle after the band, and their ``req_ready``
                       and ``rpl_ready`` stay low until then. A register access is answered
                       with the error bit.
ring (``rst_ring_n``)  The ring node alone is cleared. ``ring_out_valid`` is low and
                       ``ring_in`` is ignored. The core domain and its registers keep running.
====================== ======================================================================

The rules that make each reset safe on its own:

- ``l1_credit_ready`` is a registered output, low during the core reset and until the credit counter
  can count. The L1 sends no credit while it is low. Without it, credits returned while the two ends
  leave reset a cycle apart would be lost, because the synchronizers at the two ends can release in
  different cycles.
- The L1 end of the request and fill channels is reset by the same ``rst_core_n``, so outstanding
  requests are forgotten at both ends. A fill that arrives after the reset for a request made before
  it finds no pending entry and is dropped with STATUS ``fill_dropped`` set.
- The register access crosses between the domains by a four-phase handshake. A reset of either side
  aborts the access in progress, and both handshake signals must be low again before the next access
  starts. A toggle handshake would repeat or invent an access when only one side is reset. An access
  that arrives while the core is in reset gets an error response, as the interface document
  specifies.

Model checking
--------------

The ordering and replay rules are checked with two Murphi models under ``model/``. ``make model``
runs them. Their sizes, state counts, run times and traces are in ``model/README.rst``.

- ``cache_protocol.m`` covers the messages between the top and one slice with the top's ordering as
  it now stands: sequence numbers given at allocation, commit counters and done flags per ray, the
  distance and done bit of each response queue entry, one search port over the slot keys and the
  registered park with its turns, two regfile offer registers, the lane rule with the pick stage,
  waiting lists per miss buffer entry with one replay pointer, and the band register in front of
  every use of ``rsp_``. It runs at three sizes: two rays, two primitives, two entries, three slots
  and three candidates with a core reset at any point; four candidates of one primitive with east
  lanes of two results; and the same with five candidates. It checks arrival order, one commit per
  ray per cycle, that no result is lost or duplicated, that every parked miss is woken and replayed
  exactly once, that every result carries its own primitive's record, the credit count and the
  queue bounds, and all of these after a reset. A message that its receiver does not expect is an
  error.
- ``slice_pipeline.m`` covers the slice cycle by cycle, with the tag word, valid bits, replacement
  pointer, records, miss buffer, install queue, fill register, the single tag port and response
  credits. It checks the same properties for the slice, with three primitives in one set of two ways
  so that lines are evicted and entries reused.

With the rules above both models pass. Each rule can be taken out or weakened by a seeded fault in
``tests/cases/model/``, and ``make model`` checks that each such run ends in the error its case
names. Without the one-above wait, the counter read of the last pick, the pick or the parks seen at
fill, the registered park in the search, the park winning over a flag clear, or the search of a
flagged offer before its pick, a parked result becomes its ray's next without being offered, and
the ray stops. Without the pick stage in the hold, a ray has results in two lanes. Without equal
delay, a direct result lands ahead of a regfile commit of its ray. With sequence numbers that wrap
below the slot count, a result is picked out of order. The remaining cases are listed in
``model/README.rst``.

We had to decide these points while writing the model, and they are rules of this plan:

- A HIT at distance zero that gets no lane, or is flagged and not searched, waits in its queue and
  is never parked.
- The done flag is cleared when a search finds no done slot of its ray other than the searched
  offer's own. The successor found counts as another done slot.
- ``rsp_ready`` counts the response that moves from the register into the queue in the same cycle.
- The woken mark of an entry is cleared on the edge on which the replay pointer takes its list, and
  the pointer takes a new list only when it is empty. Otherwise a list is taken twice or cut short.
- After a core reset the valid of the band's capture of ``rsp_`` reads low until its first load,
  although the capture itself has no reset. The RTL does this with the reset of ``loaded_q`` and
  ``kept_q``. Without it, a response that the slice sent on the reset edge parks a free slot.
- ``miss_ready`` resets low, so the band takes no line request in its first cycle out of reset,
  while the slice still holds its entries. The first version of the model took one, and its fill
  came back for an entry that the slice had freed in its own reset.
- The credit counter resets to zero, because the L1 returns every credit after a reset.
- An install takes a response credit like any other op, and a WAKE always finds a parked slot,
  because the allocating lookup's MISS precedes it.
- A line may be evicted while its entry still waits for replays. The entry keeps serving lookups
  from its data until it is freed, so a second entry for the primitive is never allocated.

Two points concern the protocol model itself. A run decides at its start whether it will have a
core reset, because a reset can follow any stuck state and would hide it from the deadlock check.
East lanes of one result are not used, because the space flag of an idle lane then changes in every
cycle and a stuck run never repeats a state.

The protocol model takes any order of turns on the search port among the two regfile offers and a
flagged response offer. A regfile offer that sits out its turn for a starved replay, and the lane
given to a response offer whose default lane a held offer wants (O5 of Design review), are not in
it. Both concern progress and throughput, which the testbench runs of O5 to O7 measure.

The models leave out the register ring, the numerics, more than one slice and so the contention
for the regfile write ports and the cases in which two slices answer for one ray in a cycle, more
than one set, the slice stages beyond S3 (they hold no state), and traffic beyond three, four or
five candidates per run in the protocol model (by size) or six lookups in the pipeline model. In
``cache_protocol.m`` the slice answers each op at once, and its pipeline timing is left to
``slice_pipeline.m``.

Size
----

The requirements estimated about 24,000 cells per slice and 17,000 at the top, and the first version
of this plan corrected the top to about 25,000. The first syntheses with the project's script
(``make synth``) give far more, and the planned sizes are corrected to them:

===================== ================ ============================================================
level                 planned          first synthesis
===================== ================ ============================================================
``attribute_slice``   24,000 cells     44,032 cells with 16 miss buffer entries, 41,905 with 8
``attribute_cache``   25,000 cells     181,506 cells, of which 139,680 in ``ordering_table``
===================== ================ ============================================================

- The slice is set to ``MISS_BUFFER_ENTRIES`` = 8, the count within 8 to 24 that comes nearest its
  estimate. Each entry costs about 460 cells. The interpolator alone is about 17,000 cells, so no
  entry count reaches 24,000. The planned slice size is now about 42,000 cells.
- The top's ordering table reads its 256-entry slot tables (ray, tag, next pointer and head bit)
  for every slice response and every regfile offer, about 130 bits of 256-way reads per cycle. That,
  and not storage, makes the top five times its plan. The specification's limit allows at most
  51,000 logic cells at the top, so this size is a miss and stays open. A commit by per-ray sequence
  numbers halved it (runs/top_area.rst), and shared decodes, one key register per slot and shorter
  queues bring the top to 75,437 logic cells and 85,247 cells in all (``make top-synth`` on the
  RTL with the register block and lane choice fixes, runs/top_lean.rst). The restructure of the
  second pass (slice outputs registered, one search port, waiting lists per miss buffer entry)
  brings it to 71,892 cells (``make top-synth``). The per-ray counters and the slot keys take
  about 34,500 of them, more than the budget allows for the whole ordering state (Top-level
  units, section Size and timing).
- The design is never padded or cut to meet an estimate.

RTL freeze
----------

The RTL is frozen at the commit that adds this section. The runs of the first full pass called for
no RTL change, since their misses lie in the clock tree, the routing and the top's size. From
here on an RTL change needs a reason from a report, a review or a failing test, written in its
commit, and the bench, mutants and coverage run in CI on every landing.

RTL changes after freeze:

- ``reset_sync`` asserts asynchronously. Reason: a failing test. The slice's sign-off (run 24,
  gatesim) failed all 24 gate-level runs from random starts and from all ones: the synchronizer's
  plain flops powered up at 1 released the synchronized reset for two cycles while the input was
  low, and the top's assertions, which that reset guards, saw uninitialised credits. Both stages
  are now cleared by the input, on the kit's DFFASRHQN (the top's synthesis keeps it in use), and
  the scan chains leave them out. The slice's netlist is unchanged by it.
- The per-slice reset flop in ``attribute_cache`` is cleared by ``rst_core_n`` as well. Reason: a
  failing test. The top's gate-level runs from random starts and from all ones failed in
  ``u_slice0`` on the slice's credit and miss-buffer assertions, and the RTL bench from the same
  starts failed every run on slice assertions at the first ``clk_core`` edge. The flop had no reset, so when it powered up at 1 the slices were out of reset at that edge and ran
  on their power-up state, with the credit count above ten and a replay of an entry beyond the
  miss buffer. The slices now see reset from the moment the input falls and still leave it one
  cycle after the band. Only the top's RTL changed, and the slice's netlist is unchanged by it.

Second freeze. The restructured ordering and allocation (Top-level units) replaced the frozen
top's after the first assembly, whose reports gave the reason: the band carried about 46 um of
wire per um2 of free rows against the slice's 29, the top had 85,240 cells against 51,000, and
its worst path ran from a slice pin through a counter read in one cycle. The RTL is frozen again
at the merge that brought it in. It has passed every run of the bench that passed before, the
four-state reset check and the model, and it has been placed at the derived outline (run 57). The
runs that it fails are listed in Agrimony-LSC testbench and in ``signoff/pending``, with their
causes. The rule for later changes is the same as before.

Changes after the second freeze:

- Replay reads count their waits in their own pair's turns, and a response offer that has waited
  127 cycles closes the chains of the two regfile offer registers. Reason: two failing tests.
  ``ordering_flagged_wait`` kept a flagged response offer waiting behind two rays' parked chains
  for as long as those rays kept sending (1,719 cycles when the run stopped them), and
  ``replay_port_wait`` kept a replay read waiting behind one ray's chain in its half (221 cycles),
  because the urgent flag acted in the other pair's turn. Both now pass (261 and 41 cycles), and
  every figure of the other runs stayed where it was or improved (Top-level units, sections
  Searching for a parked successor and Regfiles). The top grew from 71,860 to 74,047 cells.

The die area that the utilization targets give at the frozen size is derived as the outline was,
from the placed cell areas (slice run 8, top run 15 in ``runs/runs.csv``):

- Slice. 6,024 um2 of cells at 53% need 11,366 um2, and the two ``fakeram7_128x64`` and two
  ``fakeram_256x128`` with their 2 um halos take 4,708 um2, so the slice core is 16,073 um2.
- Band. 12,683 um2 of cells at 55% need 23,060 um2 of free rows beside the keep-out with its halo
  (24 um wide, the band high) and the eight ``fakeregfile_128x64`` with their halos (3,718 um2).
- Tile. Four slices, three 6.048 um channels, 4.32 um side margins, a 1.08 um south margin and
  1.08 um core margins, at 5:4. Solving for the slice width that gives the band exactly its free
  area:

================== ======================= =======================
figure             derived at freeze       as built (run 15)
================== ======================= =======================
slice outline      82.5 x 202.3 um         88.56 x 192.24 um
band height        82.1 um                 111.2 um
tile               356.7 x 285.4 um        381.024 x 304.560 um
die area           101,800 um2             116,043 um2
================== ======================= =======================

Correction. The band item above counts eight regfiles with their halos; the top has four, in
``u_replay_queue``, whose 8.36 x 33.6 um outlines with 2 um halos take 1,859 um2. Solved again
with four, holding the slice outline's area at the derived 16,690 um2, it gives a slice of about
81.8 x 204.0 um, a band of about 78.2 um and a tile of about 354.0 x 283.2 um: a die about 1.9%
smaller than the figure above, about 99,900 um2. The derived die remains a lower bound, and the layout keeps its larger outline either way.

``make top-traffic`` counts 1,228 nets past the keep-out on the frozen netlist, which need
20 + 1,228 / 29.6 = 61.5 um of band, so the area and not the traffic sets the band at 82.1 um. The
tree and the hold repair add to both cell areas after placement (3,423 hold buffers in the slice's
tree stage), so the derived die is a lower bound. The layout of this pass keeps the larger outline
that was set when the top had 181,506 cells; the band's 34% utilization there stands open in
``signoff/pending``.

Outline from routed cell areas
------------------------------

The first full pass settles the cell areas that the outline is derived from. The slice is signed
off at 53.7% of 12,167 um2 of free rows (run 49), so its routed cells with taps are 6,534 um2, and
the band's 111.2 um were set by a cell area that the restructured top will not have. The outline
is derived again from these figures, in the order of the floorplan section:

- Slice. 6,534 um2 of routed cells at 53% need 12,353 um2 of free rows. The four memories with
  their 2 um halos take 4,708 um2 and the north and south core margins 174 um2, so the slice needs
  17,233 um2. The floorplan script grows the synthesized cell area by 14%, the ratio seen in
  run 49, so that it reaches the same figure from the netlist.
- Band. Its height is the larger of what its cells need at 55% and what the passing nets need, and
  never less than the keep-out and the regfiles with their halos (28 um and 37.6 um). The frozen
  netlist passes 1,228 nets, which need 20 + 1,228 / 29.6 = 61.5 um. The restructured top aims at
  about 1,080 and at fewer cells than the 17,000 um2 of free rows hold at 55%, so the traffic sets
  the height, and the count of the frozen netlist keeps a margin for the unit arrangement.
- Tile. Four slices, three 6.048 um channels, 4.32 um side margins and a 1.08 um south margin at
  5:4 give a slice of 80.352 x 216.000 um after snapping, a tile of 348.192 x 278.640 um and a
  band of 61.56 um.

=================== ======================= ======================= =========================
figure              first full pass         derived again           specification's goal
=================== ======================= ======================= =========================
slice outline       88.56 x 192.24 um       80.352 x 216.000 um
band height         111.2 um                61.56 um
tile                381.024 x 304.560 um    348.192 x 278.640 um
die area            116,044 um2             97,020 um2              at most 100,300 um2
=================== ======================= ======================= =========================

The 3.3% between the derived die and the goal is what both levels may grow by at closure. If the
placed top passes more nets than the corridors carry, the band must grow, and the count that set
it is then reported with the band's utilization.

The restructured top does not fit this band. It synthesizes to 71,892 cells, and placed with the
routed slice's views its 11,198 um2 of cells fill 66.4% of the band's 16,865 um2 of free rows
(run 57), 93.3% east of the keep-out. Derived the same way from its cells:

- At 55% its placed cells need 20,360 um2 of free rows. Each um of band height adds about 322 um2
  of free rows (the tile's width less the keep-out with its halo), so the band needs about
  72.4 um before the tree and the repairs add their cells.
- At that band the slice comes to about 82.2 x 211.1 um and the tile to about 355.7 x 284.6 um,
  so the die is about 101,200 um2, above the goal before either level grows at closure.
- Its routing asks for more. The trial global route of the same RTL (``runs/top_trial.rst``,
  trial B) carried 143.5 um of wire per um2 of cell area. At the slice's 29 um per um2 of free
  rows that is about 20% utilization, a band of about 180 um and a die of about 150,000 um2. The
  trial's wire is inflated by its overflow, so this figure is an upper estimate.

Neither outline routes. At the derived band the tree stage could not legalise east of the
keep-out (run 60), and a trial at 72.36 um left 27,096 global-route overflows (run 61). The top is
therefore closed at a band of 130.68 um, the height at which the top before the restructure routed
globally (about 42,400 um2 of band in run 47), with the slices at the derived outline. Its cells
fill 31.0% of the band's free rows at placement and its global route ends without overflow at
33.3 um of wire per um2 of free rows (run 62, ``runs/fifth_pass.rst``). The tile is 348.192 x
347.760 um, 121,088 um2 and not 5:4. The band's utilization, the tile's aspect and the die area
stay listed in ``signoff/pending`` with these figures, and the cause is the top's size (Top-level
units, section Size and timing).

Verification
------------

The testbench is written from the interface document by an engineer other than the RTL's authors.
Its tests, sign-off's runs of it and the tests that fail on the present RTL are described in
Agrimony-LSC testbench, and the fault that each run covers is listed in Design review. The Murphi models and the
reference model's self-test run under ``make model``, outside CI.
