Agrimony-LSC interface
======================

The attribute cache takes candidate hits from traversal on four west lanes and returns each candidate's
interpolated texture coordinates, alpha mode and triangle flags on four east lanes. Misses go to the L1
on the north edge and their fills come back there. Control and status registers are reached over a
16-bit register ring at the southwest corner. Everything below is what a user of the block sees at its
ports. The implementation is described in the plan.

Conventions
-----------

- Every valid/ready channel transfers in a cycle in which both are high at the rising edge of its clock.
  A source holds its valid and data until the transfer. Ready may rise and fall freely.
- All outputs except ``scan_out`` come straight from flip-flops.
- ``clk_core`` runs at 850 MHz (1.176 ns) and ``clk_ring`` at 200 MHz (5.0 ns). They are asynchronous to
  each other. In scan shift both run at 100 MHz.
- Bit fields are given as ``[msb:lsb]``. Lane ``l`` of a packed lane bus occupies bits
  ``[W*l + W-1 : W*l]``, where ``W`` is the lane width.
- FP32 is IEEE binary32 and FP16 is IEEE binary16.

Top level: ``attribute_cache``
------------------------------

Clocks and resets
~~~~~~~~~~~~~~~~~

============== ===== ===== ===========================================================
port           dir   width description
============== ===== ===== ===========================================================
clk_core       in    1     core clock, 1.176 ns
clk_ring       in    1     register ring clock, 5.0 ns, asynchronous to ``clk_core``
rst_core_n     in    1     asynchronous active-low reset of the core domain
rst_ring_n     in    1     asynchronous active-low reset of the ring domain
============== ===== ===== ===========================================================

Each reset passes a synchronizer of two flip-flops of its own clock, which asserts as soon as the
input falls and releases two clock edges after it rises. Every other flip-flop has a synchronous
reset, so a reset takes effect at the first clock edge after the input falls and ends two edges
after it rises (one more edge inside each slice). The third rising edge after the input rises is the
first at which the domain takes a ring flit or a fill, and a fill at an earlier edge is ignored
without setting STATUS ``fill_dropped``. The reset must be held low for at least four cycles of its
clock.

West: candidates (``clk_core``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============== ===== ===== ===========================================================
port           dir   width description
============== ===== ===== ===========================================================
cand_valid     in    4     one bit per lane
cand_ready     out   4     one bit per lane
cand_data      in    448   four lanes of 112 bits
============== ===== ===== ===========================================================

========== ======= ================================================================
bits       field   description
========== ======= ================================================================
[6:0]      ray     ray identifier, 0 to 127
[38:7]     prim    primitive identifier
[70:39]    b1      barycentric coordinate b1, FP32
[102:71]   b2      barycentric coordinate b2, FP32
[111:103]  tag     traversal's own tag, returned unchanged with the result
========== ======= ================================================================

A candidate is accepted by its lane's handshake. The arrival order of a ray is the order of its
candidates' handshakes. Candidates of one ray accepted in the same cycle are ordered by lane number,
lane 0 first. An accepted candidate is never dropped except by a core reset.

``cand_ready`` of a lane may be low while slots are free. Lanes 0 and 2 share one half of the 256
candidate slots and lanes 1 and 3 the other, and a lane's ready is high only when its half has a slot
for every candidate that its two lanes can have accepted up to and including that cycle. The CONTROL
register's ``admit_stop`` bit holds all four low.

East: results (``clk_core``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============== ===== ===== ===========================================================
port           dir   width description
============== ===== ===== ===========================================================
res_valid      out   4     one bit per lane
res_ready      in    4     one bit per lane
res_data       out   384   four lanes of 96 bits
============== ===== ===== ===========================================================

========== ======= ================================================================
bits       field   description
========== ======= ================================================================
[31:0]     u       interpolated u, FP32
[63:32]    v       interpolated v, FP32
[65:64]    alpha   alpha mode from the attribute record
[79:66]    flags   triangle flags from the attribute record
[86:80]    ray     the candidate's ray
[95:87]    tag     the candidate's tag
========== ======= ================================================================

Every accepted candidate gives exactly one result. The cache chooses the lane of each result. The
results of one ray complete their handshakes in the ray's arrival order, and at most one result of a
ray completes its handshake in any cycle, however the four ``res_ready`` inputs are held. Results of
different rays may leave in any order. The lanes are not independent: a ray's next result waits for
the lane of its earlier one, and while it waits it holds the later results of its slice, so one lane
whose ``res_ready`` stays low can stop all four.

North: L1 requests, credits and fills (``clk_core``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================ ===== ===== =========================================================
port             dir   width description
================ ===== ===== =========================================================
l1_req_valid     out   1     a miss request, for one cycle, sent only against a credit
l1_req_data      out   40    ``{tag[7:0], prim[31:0]}``
l1_credit        in    1     one credit returned in each cycle in which it is high
l1_credit_ready  out   1     low while the credit counter cannot count
l1_fill_valid    in    1     a fill, for one cycle; it cannot be held back
l1_fill_tag      in    8     the tag of the request that the fill answers
l1_fill_data     in    128   the attribute record
================ ===== ===== =========================================================

The request channel runs on credits. After reset the counter is zero, and ``l1_credit_ready`` rises
once the counter can count. The L1 must send no credit while ``l1_credit_ready`` is low, and it then
returns its credits as pulses on ``l1_credit``, at most 32 in total. Each request uses one credit. A
credit pulse while ``l1_credit_ready`` is low is ignored.

The tag is ``{slice[1:0], 1'b0, entry[4:0]}``: the slice that missed and its miss buffer entry. The L1
answers each request with one fill carrying the request's tag, in any order and with any delay, at
most one fill per cycle. A fill is dropped, and STATUS ``fill_dropped`` is set, when its tag names an
entry that is not waiting for a fill (never requested, already filled, bit 5 set, or an entry number
beyond the miss buffer). A fill during a core reset is dropped without a status bit.

The attribute record (128 bits) is:

========== ======= ================================================================
bits       field   description
========== ======= ================================================================
[15:0]     u0      FP16
[31:16]    v0      FP16
[47:32]    u1      FP16
[63:48]    v1      FP16
[79:64]    u2      FP16
[95:80]    v2      FP16
[97:96]    alpha   alpha mode
[111:98]   flags   triangle flags
[127:112]  --      reserved, ignored
========== ======= ================================================================

Southwest: register ring (``clk_ring``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================ ===== ===== =========================================================
port             dir   width description
================ ===== ===== =========================================================
ring_in_valid    in    1     a flit from the previous node
ring_in_data     in    16    the flit
ring_out_valid   out   1     a flit to the next node
ring_out_data    out   16    the flit
================ ===== ===== =========================================================

The ring moves one flit per ``clk_ring`` cycle and has no back-pressure. A packet is a header flit,
followed in the next cycle by one data flit where the operation has one.

========== ======= ================================================================
bits       field   description
========== ======= ================================================================
[6:0]      addr    register address
[13:7]     hop     number of nodes still to pass; the node that sees zero is addressed
[15:14]    op      ``01`` read, ``10`` write (a data flit follows), ``11`` response
                   (a data flit follows)
========== ======= ================================================================

In a response header, bit 13 is the error bit and bits 12:7 are zero. A node forwards a request with
a non-zero hop, with the hop reduced by one, and forwards every response and every flit with op
``00`` unchanged, one cycle later. The addressed node takes the request off the ring, performs the
access in the core domain and sends a response: header ``{2'b11, error, 6'b0, addr}`` and a data flit
holding the read data, or the written data for a write. The ring master has at most one request
outstanding and sends the next only after the response has come back. No flit may reach ``ring_in``
while this node has an access outstanding. A node's response leaves
between 4 and 40 ``clk_ring`` cycles after its request's header arrived.

The error bit is set, the data flit is zero and the access is not performed when the core domain is
in reset when the request arrives. A request whose header arrives in the last three ``clk_ring``
cycles before ``rst_core_n`` rises may instead be performed after the reset and answered normally. A core reset that begins while an access is in progress also ends
it with an error response, and a write may or may not have been performed. A ring reset during an
access drops the request and its response. The next access after either reset is served normally.
While ``rst_ring_n`` is low the core domain takes no request from the ring, even when the core domain
itself is out of reset, so the order in which the two resets end is free.

Scan
~~~~

================ ===== ===== =========================================================
port             dir   width description
================ ===== ===== =========================================================
scan_en          in    1     shift enable; low in functional operation
scan_in          in    48    chain inputs
scan_out         out   48    chain outputs, low until chains are inserted
================ ===== ===== =========================================================

Control and status registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

All registers are 16 bits and are reset by the core reset. Unlisted addresses read zero and ignore
writes. HIT_COUNT to RFCOMMIT_COUNT are counters: they wrap and are cleared by a write of any value.
Writes to the other RO registers are ignored.

======= ============== ====== =====================================================================
address name           access description
======= ============== ====== =====================================================================
0x00    ID             RO     16'h4C53
0x01    CONTROL        RW     bit 0 ``admit_stop``: hold ``cand_ready`` low. Other bits read zero.
0x02    STATUS         mixed  bit 0 ``fill_dropped`` (sticky, write 1 to clear); bit 8 ``idle``
                              (RO: no candidate slot is in use). Other bits read zero.
0x03    CREDITS        RO     L1 credits held, 0 to 32
0x04    SLOTS_USED     RO     candidate slots in use, 0 to 256
0x05    HIT_COUNT      RO     lookups served without a miss (tag array or landed fill data)
0x06    MISS_COUNT     RO     lookups answered by a miss (new or joining a pending entry)
0x07    FILL_COUNT     RO     fills accepted into a pending entry
0x08    PARK_COUNT     RO     responses written into a slot (parked misses and parked results)
0x09    RFCOMMIT_COUNT RO     results committed from a slot rather than directly
0x0A    SCRATCH        RW     no function
======= ============== ====== =====================================================================

Replays are counted in neither HIT_COUNT nor MISS_COUNT.

Where requests meet
~~~~~~~~~~~~~~~~~~~

========================================== ============================================================
case                                       outcome
========================================== ============================================================
two lanes to one slice in one cycle        both are accepted; the slice takes them one a cycle in
                                           round-robin order, and each ray's order is kept
two candidates of one ray in one cycle     lane order
a lookup and an install on one set         the install goes first; the lookup enters the slice
                                           pipeline after it and sees the new tag
a fill and a lookup on one entry           the lookup returns either a miss on that entry or a hit on
                                           the fill's data; the result is the same value either way
two results of one ray                     arrival order, never in one cycle
a replay and a lookup at one slice         the replay goes first
the two regfile ports                      a commit from a slot reads before a replay; writes of
                                           parked responses are given round-robin over the slices
a fill for an entry that is not waiting    dropped, STATUS ``fill_dropped`` set
two fills for one entry                    the first is taken, the second dropped as above while
                                           the entry has not been allocated again; once it has, the
                                           second fill is taken as the new request's fill, so the L1
                                           must answer each request exactly once
a counter clear and its event in one cycle the clear wins and the event is not counted
STATUS ``fill_dropped`` clear and a drop   a write of 1 to the bit and a dropped fill in one cycle
                                           leave the bit set
a register access and a core reset         error response, see the ring section
a register access and a ring reset         dropped, no response
========================================== ============================================================

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset empties the whole cache: candidate slots, ray counters, tags, miss buffers, credits,
counters and registers. In-flight candidates are lost without results. While it lasts ``cand_ready``,
``res_valid``, ``l1_req_valid`` and ``l1_credit_ready`` are low, and fills and credits are ignored.
The L1 end is reset by the same input, so outstanding requests are forgotten at both ends. A fill
that arrives after the reset for a request made before it finds no pending entry and is dropped with
STATUS ``fill_dropped`` set. The ring keeps running and answers accesses with the error bit.

A ring reset clears the ring node alone. ``ring_out_valid`` is low while it lasts and ``ring_in`` is
ignored. The core domain and its registers are not affected.

Slice level: ``attribute_slice``
--------------------------------

The slice is placed four times beneath the band. Its ports are registered on both sides of the
boundary, so each crossing wire has a whole cycle. Every channel is valid/ready unless noted.

========================== ====== ===== ======================================================
port                       dir    width description
========================== ====== ===== ======================================================
clk_core                   in     1     core clock
rst_core_n                 in     1     the top's synchronized core reset, active low, synchronous
req_valid, req_ready       in/out 1     new lookup
req_slot                   in     8     candidate slot, returned with the response
req_ray                    in     7     the candidate's ray, returned with the response
req_seq                    in     8     the candidate's sequence number within its ray, returned
                                        with the response
req_tag                    in     9     the candidate's tag, returned with the response
req_prim                   in     32    primitive identifier
req_b1, req_b2             in     32    barycentrics, FP32
rpl_valid, rpl_ready       in/out 1     replay of a lookup that missed
rpl_slot                   in     8     candidate slot
rpl_ray, rpl_seq, rpl_tag  in     24    ray (7), sequence number (8) and tag (9) of the candidate,
                                        as given with its lookup
rpl_entry                  in     5     the miss buffer entry named by its MISS
rpl_b1, rpl_b2             in     32    barycentrics, FP32
rsp_valid, rsp_ready       out/in 1     response
rsp_kind                   out    2     ``00`` HIT, ``01`` MISS, ``10`` WAKE
rsp_slot                   out    8     slot of a HIT or MISS
rsp_ray, rsp_seq, rsp_tag  out    24    ray (7), sequence number (8) and tag (9) of a HIT or MISS
rsp_entry                  out    5     entry of a MISS or WAKE
rsp_data                   out    80    ``{flags[13:0], alpha[1:0], v[31:0], u[31:0]}`` of a HIT,
                                        ``{16'b0, b2, b1}`` of a MISS
fill_valid                 in     1     fill for one entry, cannot be held back
fill_entry                 in     5     entry
fill_data                  in     128   attribute record
miss_valid, miss_ready     out/in 1     line request of a newly allocated entry
miss_entry                 out    5     entry
miss_prim                  out    32    primitive identifier
ctl_hit                    out    1     pulse: a lookup was served without a miss
ctl_miss                   out    1     pulse: a lookup was answered by a miss
ctl_fill_taken             out    1     pulse: a fill was taken into a pending entry
ctl_fill_dropped           out    1     pulse: a fill named an entry that was not pending
scan_en                    in     1     shift enable
scan_in, scan_out          in/out 10    chain inputs and outputs, ``scan_out`` low until chains
                                        are inserted
========================== ====== ===== ======================================================

The slice's behaviour at these ports:

- A lookup of a primitive whose record is present returns HIT with the slot and the interpolated
  result. Without contention ``rsp_valid`` rises 9 cycles after the ``req_`` handshake.
- A lookup that misses returns MISS with its slot and an entry. The entry requests the line on
  ``miss_*`` once, when it is allocated. Later lookups of the same primitive return MISS on the same
  entry until its fill lands, and HIT once it has.
- When the fill of an entry has been installed, the slice returns WAKE with the entry, after every
  MISS that named the entry. Each MISS must then be answered by exactly one replay on ``rpl_`` naming
  the slot and entry, which returns HIT with the slot. The entry is freed when it has been installed
  and all its replays have entered.
- ``rpl_ready`` never falls for want of a miss buffer entry. It is low during reset, while the
  response queue could not take the replay's response, and while installs take the slice's issue
  slots. ``req_ready`` also falls when a lookup could not be given a miss buffer entry.
- A MISS returns the lookup's barycentrics in ``rsp_data[63:0]`` as ``{b2, b1}``, so that the top can
  replay it. ``rsp_data`` is zero in a WAKE, ``rsp_entry`` is zero in a HIT and ``rsp_slot`` is zero
  in a WAKE.
- A HIT or MISS returns the ray, sequence number and tag of its lookup or replay unchanged on
  ``rsp_ray``, ``rsp_seq`` and ``rsp_tag``. The slice does not interpret them, and they are zero in a
  WAKE.
- The slice's responses leave in the order of the slice's pipeline. ``rsp_ready`` may fall at any
  time, and the response queue holds the responses in flight.
- Bits 127:112 of a fill are not stored, and the slice's records hold zero there.
- ``miss_valid`` holds until ``miss_ready``. A fill for an entry that is not pending is dropped and
  pulses ``ctl_fill_dropped``.
- Set index is ``prim[6:0]`` and the tag ``prim[31:7]``. The slice holds 512 records (128 sets of
  4 ways), replaced by pseudo-LRU. The parameter ``MISS_BUFFER_ENTRIES`` sets the entry count. The
  slice is built with 8 entries, so entries are 0 to 7 and bits 4:3 of ``miss_entry`` and
  ``rsp_entry`` are always zero. A fill that names entry 8 or above is dropped as not pending.

Numerics
--------

``u = b0*u0 + b1*u1 + b2*u2`` and likewise for v, with ``b0 = (1 - b1) - b2``. Every operation is an
IEEE binary32 operation rounded to nearest even, evaluated in the order written: ``b0`` first, then
the three products, then ``(p0 + p1) + p2``. The FP16 record values convert to binary32 exactly.
Subnormal inputs of every operation are taken as zero with their sign kept. A result is first rounded as
IEEE binary32 with subnormals, and a subnormal result is then replaced by zero with its sign kept, so a
value that rounds up to 2^-126 stays 2^-126. Any NaN
input to an operation gives the quiet NaN 0x7FC00000. Infinities follow IEEE rules, and an invalid
operation (infinity minus infinity, zero times infinity) gives 0x7FC00000.

The hash that picks a slice is the XOR of the sixteen 2-bit groups of ``prim``:
``slice = prim[1:0] ^ prim[3:2] ^ ... ^ prim[31:30]``.
