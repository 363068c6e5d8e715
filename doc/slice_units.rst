Slice microarchitecture
=======================

The slice ``attribute_slice`` is one pipeline that takes at most one op per cycle and never stalls.
There are three kinds of op: a lookup from ``req_``, a replay from ``rpl_`` and an install that the miss
buffer starts when a fill has landed. Every op returns exactly one response on ``rsp_``: a lookup gives
HIT or MISS, a replay gives HIT and an install gives WAKE. Back-pressure is applied only in
``slice_input``, before an op is issued. Once issued, an op reaches the response queue a fixed number
of cycles later.

=================== =====================================================================
unit                contents
=================== =====================================================================
``slice_input``     lookup and replay skids (``input_skid``), issue arbitration, admission
                    counters for miss buffer entries and response credits
``tag_array``       two ``tag_memory`` (ways 0-1 and 2-3), 128 x 4 valid bits and 128 x 3
                    pseudo-LRU bits in flops, way compare, victim choice
``attribute_array`` two ``record_memory``, the entry record register and the S3 record select
``miss_buffer``     ``MISS_BUFFER_ENTRIES`` entries, fill input register, install queue, line
                    request queue and the ``miss_*`` output register
``interpolator``    b0, six products and two sums, built from ``fp32_adder``,
                    ``fp_multiplier``, ``significand_multiplier``, ``fp32_align``,
                    ``fp32_round`` and ``prefix_adder``
``slice_output``    response queue and the ``rsp_*`` output register
``attribute_slice`` the op control pipeline S1 to S8 and the wiring of the units
=================== =====================================================================

All inputs are registered before any logic uses them, apart from the ready inputs of the two
outgoing channels. ``rsp_ready`` and ``miss_ready`` only select the load of their output register,
and ``rsp_ready`` also selects between two precomputed credit counts. All outputs come from flops.
``scan_out`` is tied low and ``scan_in`` is not used until scan insertion.

Pipeline
--------

Edges are numbered as in the latency table of the specification: the lookup handshake on ``req_``
is edge 2, so a lookup accepted at edge *n* has its HIT in the ``rsp_*`` register at edge *n* + 9.
A register named S\ *k* is loaded at edge *k* + 2.

===== ============= ================================================ =========================================================
edge  register      loaded with                                      work in the cycle after the edge
===== ============= ================================================ =========================================================
2     S0            lookup or replay skid head (the handshake edge)  arbitration, tag memory address, stage 1 of 1 - b1
3     S1            op fields; tag memory read                       way compare, valid and PLRU read, miss buffer match,
                                                                     allocation, victim choice, merged tag word,
                                                                     stage 2 of 1 - b1
4     S2            outcome, hit or victim way; miss buffer and      record memory address, entry record read,
                    valid/PLRU updates; install tag write            stage 1 of (1 - b1) - b2
5     S3            record memory read or install record write;      record select, binary16 unpack (first multiply stage),
                    entry record register; replay release            stage 2 of b0
6     S4            b0, unpacked record values                       six products
7     S5            products                                         stage 1 of p0 + p1
8     S6            first sum, stage register                        stage 2 of p0 + p1
9     S7            first sums                                       stage 1 of (p0 + p1) + p2
10    S8            second sum, stage register                       stage 2 of the second sum, response queue input
11    response      ``rsp_*`` output register or queue entry
===== ============= ================================================ =========================================================

``ctl_hit`` and ``ctl_miss`` are registered from S2 and pulse at edge 5 of the lookup.
Replays do not use the tag memory and take their record from the miss buffer in S2, so they
follow the same stages as a lookup served from entry data.

Issue
-----

Lookups and replays each enter a two-entry skid behind a registered ready. An entry's data
register loads whenever it is the write target and ready is high, so its clock gate enable does
not depend on the valid input. Ready falls when both entries will be full after the edge.

The op to issue in S0 is chosen in this order:

1. An install, unless the slot is the empty slot behind the previous install.
2. The replay at the head of its skid.
3. The lookup at the head of its skid.

Each candidate needs a response credit. A lookup is also held while an install to its set is in
S2 or S3, and while the miss buffer could not give it an entry. A replay is never held for an
entry. When a replay is at the head of its skid, no lookup is issued in that cycle even if the
replay itself waits. The b1 and b2 operand mux is steered by the replay skid's head valid flop,
not by the arbitration result, so stage 1 of 1 - b1 starts at the beginning of S0.

Admission is counted, not predicted:

- Entries. Every lookup is assumed to allocate. A lookup is issued only if the free entry count
  exceeds the number of lookups in S1, which is zero or one. Allocation happens at the end of S1,
  so that lookup is the only one issued and not yet counted.
- Credits. Every op takes one of 10 credits at issue and gives it back at its ``rsp_`` handshake.
  The derivation of the number is under Response queue.

``req_ready`` therefore falls when the lookup skid fills behind a lookup that waits for an entry,
a credit, a set hazard or a replay. ``rpl_ready`` falls when the replay skid fills behind a replay
that waits for a credit. It also falls behind installs, because each install takes two issue
slots. This second case is not covered by the interface's wording for ``rpl_ready``. It ends by
itself, since installs are bounded by fills.

Install
-------

The tag memories have one port and no write mask, so an install uses two issue slots.

- Slot 1 (S0). The install reads the set's tag word from both memories.
- Slot 2 (the install in S1). No op is issued. The victim is chosen from the set's valid and PLRU
  bits, the new tag (``prim[31:7]`` with bits 31:25 of the word zero) is merged into the word read
  from the victim's memory, and the merged word is written at the end of the slot. The other
  memory is idle. The valid bit and PLRU state are written at the same edge.
- S2. The entry record is read and written into the record memory at the end of S2, at word
  ``{set, way[0]}`` of memory ``way[1]``. Bits 127:112 of the word are written as zero.
- S8. The install becomes WAKE(entry) in the response queue.

An op to the same set is not issued while the install is in S1 (the empty slot), S2 or S3.
This is the specification's hazard rule. It is stronger than the memories need. A lookup issued
two slots after the install reads the new tag word and its record well after both writes, and a
smoke run with the rule removed for lookups showed no error. We keep the rule because the pipeline
model is written against it. Replays are not held by it, since they touch neither memory.

The record port is used in issue order, one op per slot, at the end of each op's S2. A lookup issued
before an install that evicts the way it hit therefore reads the old record.

Tags and replacement
--------------------

Set ``s`` of way ``w`` is bits ``[32*w[0] +: 32]`` of word ``s`` of tag memory ``w[1]``. A way hits when its
valid bit is set and bits 24:0 of its word equal ``prim[31:7]``. Valid bits are set by installs
and cleared only by reset.

The PLRU state of a set is three bits, each pointing at the side to replace next:

=== ================================================
bit meaning when set
=== ================================================
0   replace in ways 2-3 (clear: ways 0-1)
1   replace way 1 within ways 0-1 (clear: way 0)
2   replace way 3 within ways 2-3 (clear: way 2)
=== ================================================

An access to way ``w`` sets bit 0 to ``~w[1]`` and the bit of its half to ``~w[0]``. Tag hits of
lookups and installs are accesses. Hits served from entry data and replays are not. The victim is
the lowest-numbered invalid way, or else the way the bits point at. Valid and PLRU bits are read in
S1 and written at the end of S1, so each op sees the updates of every op issued before it. The
state is clock gated in groups of eight sets (56 flops).

Miss buffer
-----------

Each entry holds:

=============== ====== ====================================================================
field           bits   use
=============== ====== ====================================================================
allocated       1      entry in use; compared by the CAM
pending         1      line requested or queued, fill not yet taken
landed          1      fill data present; lookups are served from it
installed       1      install has written the tag word
waiters         9      MISS responses not yet replayed, up to the 256 candidate slots
prim            32     primitive identifier, clock gated on allocation
record          112    record bits 111:0, clock gated on fill (bits 127:112 are reserved and
                       not kept)
=============== ====== ====================================================================

An entry goes from free to pending (allocation), to landed (fill), to landed and installed
(install), and back to free when the last replay is released.

================== ====================== =========================================================
event              when                   effect
================== ====================== =========================================================
allocate           end of a lookup's S1   lowest free entry, pending, waiters 1, prim written,
                                          entry queued for a line request; MISS
join               end of a lookup's S1   lookup matches a pending entry: waiters + 1; MISS
entry hit          end of a lookup's S1   lookup misses the tags and matches a landed entry;
                                          record read in S2; HIT
fill               cycle after the fill   entry pending: record written, landed, entry queued for
                   input register         install, ``ctl_fill_taken``; otherwise dropped with
                                          ``ctl_fill_dropped``
install marked     end of the install's   installed
                   S1
replay release     end of a replay's S2   record read in the same cycle, waiters - 1; the entry is
                                          freed when it reaches zero
================== ====================== =========================================================

A lookup that hits the tags uses the tags, whatever the miss buffer holds. A fill is dropped when
the entry number is ``MISS_BUFFER_ENTRIES`` or more, the entry is free, or its fill was already
taken. A fill during reset is not registered and gives no pulse. A replay must name an installed
entry with waiters left. This is checked by an assertion and is not otherwise handled.

Installs are issued in the order their fills were taken, from a FIFO of entry numbers whose head is
held in a register with the entry's primitive. Line requests leave in allocation order from a
second FIFO through the ``miss_*`` register, which loads when it is empty or ``miss_ready`` is high.
Both FIFOs are ``MISS_BUFFER_ENTRIES`` deep and cannot overflow, since an entry is in each at most
once.

Races
-----

We worked each case below through the pipeline cycle by cycle.

- Two lookups of one new primitive in consecutive slots. The first allocates at the end of its S1,
  and the second compares in its own S1 one cycle later and sees the entry. It joins it. The CAM
  needs no bypass, because allocation and compare are one stage apart and one op occupies each
  stage.
- A lookup and a fill for the same pending entry. If the fill is taken at the end of the lookup's
  S1, the lookup joins. The install is issued after the fill, so it is behind the lookup and its
  WAKE comes after the MISS. A lookup one cycle later is served from the landed data.
- A lookup issued before the install of its own primitive. It reads the old tag word and misses,
  then matches the landed entry and is served from its data. The entry cannot be freed first,
  because freeing needs a replay, a replay follows WAKE, and WAKE follows the install.
- A lookup issued after the install of its own primitive. The set hazard holds it until the install
  has left S3. It then hits the new tag, written at the end of the install's S1, and reads the record
  written at the end of the install's S2. A tag is therefore never hit before its record is written.
- A second entry for a primitive. A lookup allocates only when neither the tags nor any allocated
  entry match, and an allocated entry matches until it is freed, whatever its state. An evicted
  primitive whose entry still waits for replays is served from the entry.
- Joining an entry about to be freed. Joins go only to pending entries. A pending entry has had no
  WAKE, so no replay can release it.
- An entry freed while a lookup reads it. A lookup matched one cycle before the release reads the
  record one edge after it. The record registers change only on a fill into a pending entry, and a
  reallocated entry gets its fill no earlier than the cycle after its line request leaves. The read
  is therefore not disturbed.
- Allocation of an entry released at the same edge. The free entry is chosen from the state at the
  start of S1, so a released entry can be allocated from the next cycle on.
- A stale fill. A duplicate fill for a reallocated entry number is taken as the new allocation's
  fill. The slice cannot tell the two apart. The interface's rule of one fill per request excludes
  the case.
- Responses of one entry. Every MISS naming an entry comes from a lookup issued before the fill was
  taken, and the install is issued after it. All responses leave in issue order, so the WAKE follows
  every MISS of its entry.

Assertions in the RTL check the invariants that these rest on: an allocation finds a free entry,
at most one entry and one way match, a replay releases only an installed entry, and no queue
overflows.

Response queue
--------------

An op issued in S0 during cycle *c* reaches the response register at edge *c* + 9. If ``rsp_ready``
is high it leaves at edge *c* + 10, and its credit can be used by an op issued in cycle *c* + 10.
One issue per cycle therefore needs 10 credits. With 10 credits at most 10 responses are in
flight, so the queue holds 9 entries behind the output register. When ``rsp_ready`` is low,
issue stops once the credits are spent, and everything already issued fits.

A response is written into the queue's tail entry whenever one leaves S8, and the tail moves only
when the response does not go straight into the empty output register. The write enables of the
119-bit queue entries therefore do not depend on ``rsp_ready``. A MISS returns the lookup's
``{b2, b1}`` in ``rsp_data[63:0]``, carried from S1 to S8 beside the slot, so that the top can
replay it. ``rsp_data`` is otherwise zero for MISS and WAKE. ``rsp_entry`` is zero for HIT and
``rsp_slot`` is zero for WAKE.

The slot travels in a 32-bit ticket ``{tag, seq, ray, slot}`` that the skids, the S1 to S8 registers
and the response queue carry unchanged. The slice never looks at the ray, sequence number or tag,
which the top needs to order a response without a table lookup. An install carries a zero ticket,
so a WAKE returns zeros in these fields. The ticket adds 24 flops to each skid entry, each pipeline
stage and each response queue entry.

Numerics
--------

The operations follow the Numerics section of the Agrimony-LSC interface: binary32 with round to
nearest even, b0 = (1 - b1) - b2, then the products, then (p0 + p1) + p2. A binary16 value converts
exactly to a normal binary32 value, subnormals included, so only binary32 inputs are ever flushed.

Rounding is shared by every unit (``fp32_round``). A result is normalized with an unbounded
exponent and rounded to nearest even. The incremented significand is formed beside the round
decision and selected by it. If its biased exponent is 0, IEEE rounding at subnormal
precision gives 2^-126 exactly when the 23 fraction bits are all ones, whatever the bits below. That
value is kept and every other tiny result becomes a zero of its sign. A biased exponent of 255 or
more after rounding gives infinity. Any NaN input gives 0x7FC00000, and so do infinity minus
infinity and zero times infinity. An exact cancellation gives +0, and -0 + -0 gives -0.

Adder (``fp32_adder``), two stages:

- Stage 1 flushes subnormal inputs and decodes special values. Both exponent differences are
  formed at once, and each significand is aligned as if it were the smaller one (``fp32_align``)
  into a frame of 24 bits, guard, round and one sticky bit. A shift of 27 or more leaves only the
  sticky bit. The exponent difference and a 23-bit fraction compare then pick the larger operand
  and the aligned smaller one.
  The sticky bit takes part in the subtraction like any other bit, which leaves every bit that
  rounding looks at unchanged. The 28-bit sum is formed by Sklansky prefix adders
  (``prefix_adder``) as a carry-select pair, and the upper half is chosen after the stage register.
- Stage 2 has two paths. A sum with its leading one in the top three bits (carry, no shift,
  one-bit cancellation) is normalized by a 3:1 select and rounded. A deeper cancellation only happens
  for exponents at most one apart and is exact. It is normalized by a leading-zero count and shift
  and is not rounded. The path is chosen from the top three sum bits.

Multiplier (``fp_multiplier``), binary32 times binary16:

- Stage 1 (S3) unpacks the binary16 value into special values, an 11-bit significand with its
  leading one in bit 10 and an unbiased exponent. Subnormals are normalized with a 10-bit
  leading-zero count. The significand is radix-4 Booth coded into six digits, the top one never
  negative, and its trailing zeros are counted. Both are registered.
- Stage 2 (S4) forms the exact 35-bit product of the 24-bit significand and the six digits
  (``significand_multiplier``). Six rows are reduced by three levels of 3:2 counters and then
  added by a 35-bit Sklansky prefix adder. The product has as many trailing zeros as the two
  significands together, so the sticky bit comes from the two counts and does not wait for the
  add. The leading one is in bit 34 or 33.
  Both cases are rounded in parallel and bit 34 picks one at the end.

The 24 x 11 product equals a 24 x 24 product of the converted value, whose low 13 significand bits
are zero.

Constant operands are left to synthesis. 1 - b1 is an ``fp32_adder`` with a = 1.0, and the second
sum's clear input forces +0 for ops that return no HIT.

Clock gates and reset
---------------------

All clock gates are ``clock_gate`` with ``test_enable`` on ``scan_en``. There are 62 at 16 entries.

============================= ======= ====== ==================================================
register group                flops   gates  enable
============================= ======= ====== ==================================================
lookup skid entry             104     2      entry is the write target and ready is high
replay skid entry             77      2      as above
entry primitive               32      16     allocation of the entry
entry record                  112     16     fill taken by the entry
valid and PLRU, 8 sets        56      16     tag hit or install in the group, or reset
entry record register (S3)    112     1      S2 op reads entry data
response queue entry          95      9      a response leaves S8 and the tail points here
============================= ======= ====== ==================================================

Resets are synchronous and reach control state only: skid occupancy, pointers and ready, the credit
and free entry counters, op valid and kind bits in S1 to S8, miss buffer entry state and waiter
counts, FIFO pointers, valid and PLRU bits, the fill input valid, the event pulses, ``rsp_valid``,
``miss_valid`` and the install candidate valid. Gated groups with a reset have reset in their
enable. ``req_ready`` and ``rpl_ready`` are low during reset and rise at the first edge after it ends.

Size
----

Cell counts are from yosys: ``read_slang`` of ``rtl/common`` and ``rtl/slice``, ``synth -flatten``,
``dfflibmap`` and ``abc -D 1176`` to the ASAP7 LVT SS libraries, then ``stat``. The counts include the
four macros and the clock gates. This is a logic synthesis without placement, buffering or
resizing.

======= ======= ====== ============= ===================
entries cells   flops  clock gates   cell area (um2)
======= ======= ====== ============= ===================
8       29,276  5,391  46            4,173
12      31,211  6,064  54            4,524
16      32,993  6,728  62            4,828
20      34,658  7,413  70            5,154
24      36,619  8,081  78            5,503
======= ======= ====== ============= ===================

The cell area excludes the four macros (3,440 um2). Each entry adds about 459 cells, 168 flops and
83 um2: its primitive, record, state and waiter count, its share of the CAM and of the entry record
read mux, and two FIFO slots. Without entries the slice is about 25,600 cells, so no accepted
entry count comes near the planned 24,000. Eight entries come nearest. At 16 entries the largest
parts, each counted on its own, are:

- the interpolator, about 17,300 cells with 1,300 flops, of which about 1,480 per adder and
  1,440 per multiplier
- the miss buffer, about 9,000 cells with 2,900 flops
- the tag array, about 4,200 cells, mostly the valid and PLRU bits with their 128-way read
  and write selects
- the response queue, about 2,100 cells with 960 flops

A speed mapping of the same netlist with buffering (ORFS ``abc_speed`` script, ``-D 1176``) gives
44,503 cells at 16 entries.

Timing
------

We checked timing with OpenSTA on the speed-mapped netlist at 16 entries, with the LVT SS
libraries, a 1,176 ps clock, 35 ps setup uncertainty, a 5% late derate on every cell and 10% on the
memories. There are no wires and the clock is ideal, so the figures are an estimate of logic depth
only.

============================================================= ==================
version                                                       worst slack (ps)
============================================================= ==================
first version                                                 -358
adder with parallel alignment, carry select and split         -128
rounding
Booth digits registered in S3, product sticky bit from        +4
trailing zeros, both normalizations rounded in parallel
Sklansky prefix adders for the product and the adder's        +32
stage 1 sums
============================================================= ==================

The deepest paths of the current version are all in the interpolator:

- S4 to S5, multiplier stage 2 (Booth digits, partial products, three counter levels, 35-bit add,
  rounding), +32 ps. About 1,000 ps of it is logic.
- S4 b0, b1 and b2 registers into the multipliers, +54 ps. Each drives two multipliers.
- S0 lookup skid head through the operand mux into stage 1 of 1 - b1, +61 ps.

17 endpoints are within 50 ps and 168 within 100 ps, all of them registers of the interpolator.
Every path that starts or ends at a memory has at least 245 ps. Hold, wire delay, clock skew at
the gated groups and any use of SLVT cells have not been analysed yet. If placement takes the
remaining margin, the next steps are SLVT cells on the multiplier's second stage and a copy of the
b registers for each multiplier.

Checks run
----------

- Verilator ``--lint-only -Wall`` on ``rtl/common``, ``sim`` and ``rtl/slice``. The eight warnings
  left are all unused bits: ``scan_in``, the reserved bits of the fill and record memory words, the
  low bits of the significand product and of the exact-path shift, and the extra low bits that
  carry in to two of the stage 1 adders.
- A smoke testbench with a driver for ``req_`` and ``rpl_`` and an L1 model that answers requests
  in random order. It checks every HIT value against a reference of the Numerics section, the
  MISS, WAKE and replay order of each entry, line requests (never a second entry for a live
  primitive), the event pulse counts and the fills for entries that are not pending. The traffic
  covers hits, misses, merges, installs among lookups to other sets, evictions in full sets, a miss
  burst larger than the miss buffer with replays flowing, and random ``rsp_ready`` and
  ``miss_ready`` stalls. It ran in Verilator at 8, 16 and 24 entries, and in Icarus at 16 entries,
  where it also checked that no control output is unknown after reset. It measured a hit latency of
  9 cycles and 2,000 lookups accepted in 2,000 cycles of back-to-back hits. Three of four deliberate
  RTL faults failed it. The fourth removed the set hazard for lookups, which the memories do not
  need, as noted under Install.
- The floating-point units on their own against the same reference: 300,000 operand sets of random,
  special, tie, overflow, cancellation and tiny-result values, with no mismatch. Faults put into the
  rounding, the product sticky bit and the adder's path select each gave mismatches.

The smoke testbench and the reference are not part of the repository. The project testbench, the
pipeline model, gate-level simulation and scan have not been run on this RTL.
