Coverage, mutants and the reset check
=====================================

We measured coverage and mutants with ``signoff run CONFIG --only coverage`` and ``--only mutants``
on the RTL of this checkout, with the twelve runs of the testbench. The slice is tested where it
stands, as the four slices of the top. The slice RTL is frozen.

Coverage
--------

Both levels were over the bar of 90% before any change. The one branch that no run reached at
either level was the rounding of a tiny result up to 2^-126 (``fp32_round.sv:48``, the
``keep_min_normal`` arm). It is reachable from the ports, so it got a test and no exclusion.

=================== =================== =================== =================== ===================
level               lines before        branches before     lines after         branches after
=================== =================== =================== =================== ===================
``attribute_slice`` 100% (485 of 485)   99.54% (218 of 219) 100% (485 of 485)   100% (219 of 219)
``attribute_cache`` 99.71% (1373/1377)  98.93% (464 of 469) 99.86% (1463/1465)  99.40% (498 of 501)
=================== =================== =================== =================== ===================

The top's RTL was replaced by the lean top while we worked, so its figures before are those of the
sequence-number top with the old bench, and after those of the lean top with the new bench and the
exclusion below. Its remaining items are all in ``ring_node``, which the lean top did not change:

- ``default:`` of the state machine. The state register holds one of its six codes from the ring
  reset on, and no input leads to codes 6 and 7. This is the only exclusion, in
  ``signoff/attribute_cache.toml``.
- The ``else`` of ``if (in_valid_q)`` in ``WRITE_DATA``, a write header without its data flit. Only
  a packet that breaks the ring protocol gets there, and the interface gives no outcome to check.
- The ``else`` of ``if (!ack_sync)`` in ``ARM``, a new request while the acknowledge of the last
  one is still high. With the stated clocks the acknowledge has fallen before even a master that
  sends its next header in the cycle after the data flit reaches ``ARM``.
- The ``else`` of ``if (send_header)``, a response header held back by a flit in transit. With one
  request outstanding on the ring there is no such flit.

The three ``else`` arms are reachable in principle, so they are left uncovered and not excluded.

Tests added
-----------

All of them are in existing runs, so the bench still has twelve runs. Together they took 12.0 s
of simulation in the sign-off bench check, against 40 s allowed.

- ``misses``: numeric corner cases in every slice, each on a primitive whose record the test
  chooses. ``b1`` = 0x00AAAAAA times a record value of 0.75 is (1 - 2^-24) * 2^-126 before
  rounding and must come out as 2^-126. 0x3F7F00FF times 1.00390625 is (2^34 - 4) * 2^-34, whose
  rounding carries into the exponent, for each of the three products. ``b1`` = 1 with a subnormal
  ``b2`` must give ``b0`` = +0. Two records cancel exactly to +0 in the first sum of one
  coordinate and the second sum of the other.
- ``install``, replacement rounds. Each round makes one access to every set of slice 0, so the
  order within each set is known. The bench keeps its own model of the valid bits and the three
  pseudo-LRU bits of every set, from the replacement rules of the slice document, and predicts
  every eviction. At the end each primitive's L1 request count must equal the model's count of its
  misses. The first nine rounds fill each set and then evict through each of the tree bits in a
  fixed order, and five random rounds follow, about 1,800 lookups in all.
- ``install``, install timing. A hit to another set of slice 0 is sent at 21 offsets around the
  fill of a parked miss. An install takes two issue slots, so the hit may be two cycles late and no
  more. The run prints its profile, for example ``15 alone, around an install at offsets -6 to
  14: 15 15 15 15 15 15 15 15 17 16 15 ...``.

Mutants
-------

``signoff run signoff/attribute_slice.toml --only mutants`` with the default draw. Every run passed
with no mutant on, before and after.

=================== ===================== ===================== =================================
draw                before                after                 bar
=================== ===================== ===================== =================================
all modules         30 of 30 caught       30 of 30 caught       26 of 30
control logic       17 of 20 caught       19 of 20 caught       14 of 20
=================== ===================== ===================== =================================

The survivors before:

- 95, set 11's pseudo-LRU register updated on accesses to the other sets of its clock-gated group
  instead of its own. No run compared evictions with the replacement order. The replacement
  rounds catch it.
- 96, a lookup held while any install is in S2, not only one to its own set. It changes timing
  alone. The install timing test catches it, since the hit is then three cycles late.
- 94, bit 5 of ``count_q + 1`` in the install queue stuck at zero. The queue is eight deep, so the
  count never passes 8 and the bit is always zero. No test can reach it, and it still survives.

A first version of the replacement rounds covered only sets 8 to 15. With it mutant 20 (way 1's
valid bit of set 102 inverted) survived, because the roomy-set part of ``install`` had caught it
before only when its random draw used set 102 of slice 0. The rounds now cover all 128 sets.

We also drew a second set with ``--seed 2``, to see whether the tests hold beyond the draw they
were written against. The first column is with the replacement rounds and the install timing, the
second with the numeric corner cases and the fixed eviction order as well.

=================== ===================== ===================== =================================
draw (seed 2)       first tests           all tests             bar
=================== ===================== ===================== =================================
all modules         27 of 30 caught       30 of 30 caught       26 of 30
control logic       18 of 20 caught       18 of 20 caught       14 of 20
=================== ===================== ===================== =================================

- 20 (``zero_b`` of the ``b0`` adder never set) and 22 (exact zero of the second sum of v never
  seen) were caught by the numeric corner cases once they were added.
- 103 (the pseudo-LRU register of set 57 never written) was caught in one run and survived the
  next, when only random rounds followed the fill. The fixed eviction order of the replacement
  rounds catches it.
- 23, the exponent increment of the rounding carry in the low half of ``u_product_u2`` taken away,
  survived the first carry case too. Its operand was wrong and gave no carry, which the multiplier
  alone in Icarus showed. With 0x3F7F00FF the product is (2^34 - 4) * 2^-34 and the mutant is
  caught.
- 93, an install held only for an install to its set in S3, not S2. Two installs to one set then
  issue two cycles apart instead of four. The second still reads the first one's tag word, valid
  and pseudo-LRU bits after they are written, as the slice document argues for lookups, so only
  timing changes, and no run measures it.
- 99, ``s2_from_memory_q`` set by a tag hit of any op in S1. Only a replay in S1 could show it, and
  then the tag memory was not read, so its output is unknown in the model and never matches. A
  memory that keeps its last word when idle could show it, and the model in ``sim/`` does not.

Four-state reset check
----------------------

``scripts/reset_xcheck.sh`` converts the top with yosys (``read_slang``, black boxes for the
memories and the clock gate, ``pmuxtree`` so that a case statement with an unknown select gives an
unknown result as gates would), builds ``tb/reset_xcheck_tb.sv`` with the models in ``sim/`` in
Icarus, and runs it. Both resets are low from time zero for the shortest hold that the interface
allows with some margin (8 core cycles, 6 ring cycles), then each is applied alone and both
together again. Inputs are held at known values, and the L1 returns its 32 credits once
``l1_credit_ready`` is high. Each control output is judged at every falling edge of its clock from
four edges after its reset first fell. It takes about 30 s.

The check first failed, with the same lines on the sequence-number top and on the lean top:

.. code-block:: text

   reset_xcheck: cand_ready       FAIL, unknown in 80 of 376 samples, first at 16.464 ns; both resets at power-up 77; core reset alone 3
   reset_xcheck: res_valid        known in all 376 samples
   reset_xcheck: l1_req_valid     known in all 376 samples
   reset_xcheck: l1_credit_ready  known in all 376 samples
   reset_xcheck: scan_out         known in all 376 samples
   reset_xcheck: ring_out_valid   known in all 85 samples
   reset_xcheck: ring_out_data    known in all 85 samples
   reset_xcheck: res_data         data, not judged (unknown at the end)
   reset_xcheck: l1_req_data      data, not judged (unknown at the end)
   RESET XCHECK FAIL (1 outputs)

The core leaves reset at about 11 ns. The ring's ``access_request`` is unknown until about 14 ns,
because the ring reset reaches it on the third rising edge of the 5 ns ring clock. ``csr_block``
sees its synchronized request low from its own reset, arms, and then takes the unknown request as
an access. ``admit_stop``, and with it ``cand_ready``, stays unknown until the next core reset. In
silicon this is a register write of unknown data to an unknown address at power-up whenever the
ring node's request flop comes up high. A first version of the sequence, with the core reset
alone at power-up and the ring never reset, failed in the same way. With the core reset held for
24 cycles instead of 8, past the ring reset, the check passes.

Fix. ``csr_block`` now synchronizes the ``rst_ring_n`` input into the core domain and stays
disarmed while it is low, and its request synchronizer resets high, so that only a low level that
has come through from the ring domain arms it. The second change also closes the case of a core
reset alone during an access, in which the synchronizer's reset value of zero had armed the block
one cycle after the reset. With both, the check passes on the lean top:

.. code-block:: text

   reset_xcheck: cand_ready       known in all 376 samples
   ...
   RESET XCHECK PASS

All twelve bench runs pass on the changed RTL (``make sim``).

Each bad case in ``tests/cases/reset_xcheck/`` is a patch applied to a copy of the RTL and names
the output that it must make unknown. ``scripts/reset_xcheck.sh --cases`` gave:

.. code-block:: text

   reset_xcheck case line_request_valid_unreset: caught
   reset_xcheck: l1_req_valid     FAIL, unknown in 80 of 376 samples, first at 16.464 ns; both resets at power-up 77; core reset alone 3
   reset_xcheck case ring_valid_unreset: caught
   reset_xcheck: ring_out_valid   FAIL, unknown in 5 of 85 samples, first at 21.337 ns; both resets at power-up 5

Top mutants
-----------

After the fix in ``synthesis_reading.rst`` the top's mutant check passes (``signoff run
signoff/attribute_cache.toml --only lock,design,bench,mutants``, 509 s): 28 mutants were set aside
by rule and redrawn, and four of the 50 drawn survived. None of them has a better test yet, so
they stand here as known weaknesses of the bench:

- ``fp32_adder.sv:82``, bit 4 of ``exponent_a`` stuck at 1 in the zero test of the second sum of
  ``v`` in slice 1. No run adds an operand whose exponent is zero apart from bit 4.
- ``csr_block.sv:71``, ``!busy_q`` stuck at 1 in ``start``. A second start during a busy access
  needs the request to stay high after the acknowledge, which the ring master never does.
- ``tag_array.sv:149``, bit 1 of the pseudo-LRU state of set 2 in group 4 of slice 2 inverted.
  The replacement rounds of ``install`` model slice 0 only.
- ``attribute_slice.sv:337``, ``s3_from_entry_q`` of slice 3 stuck at 1. A lookup served from the
  tags then takes the record from a miss buffer entry, whose data equals the memory's in every run
  that reaches it.

Not done
--------

- The ``else`` arms of ``ring_node`` listed above have no test.
- Gate-level simulation was not run.
