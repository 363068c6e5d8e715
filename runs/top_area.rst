Top area after sequence-number ordering
=======================================

The first top RTL synthesized to 181,506 ASAP7 cells against the specification's planned 34,000
for the top. ``ordering_table`` alone had 139,680 cells and 11,421 flops:

::

   ordering_table$attribute_cache.u_ordering_table   139680  15549.774
   replay_queue$attribute_cache.u_replay_queue        24749   3980.112
   candidate_input$attribute_cache.u_candidate_input   7938   1080.334

Cause. Every response and every regfile offer read the slot's ray, tag, next pointer and head bit
from 256-entry flop tables, about 130 bits of 256-way reads per cycle, and the next pointers had a
write port per west lane. The wake match chose one of four wakes per slot.

Fix. The slices now carry ray, sequence number and tag beside the slot. Each ray has an
allocation and a commit counter, and a response queue entry keeps the distance of its number to
its ray's counter, so the commit loop compares a register with zero. Parked results keep
``{ray, seq}`` beside their done bit, and one search port per half finds the successor of an offer
in the cycle of its pick. One WAKE is taken per cycle, and per-slot keys are written through clock
gates. The commands were ``make build/attribute_cache/1_synth.v`` and an OpenSTA run on the netlist
with the slice instances removed (SS, ideal clocks, 35 ps uncertainty, 5% late derate).

========================================== ============ ============
figure                                     before       after
========================================== ============ ============
all cells                                  181,506      95,513
logic cells, buffers and ties aside        158,186      85,396
flops                                      17,859       16,232
cell area, regfiles excluded               20,757 um2   12,677 um2
deepest register-to-register arrival       1,005 ps     1,294 ps
hit latency (testbench)                    15           15
throughput (testbench workload)            4.000        4.000
========================================== ============ ============

Not reached: the 45,000 cells that we aimed for and the specification's 51,000 logic cells at
sign-off. Timing is worse than before: the deepest path reaches 1,294 ps against 1,005 ps, because the flag clear of the search waits for a key whose select depends on the response offers, and the mapped netlist drives that key into about 130 comparators from one small cell. The protocol model still describes the list-based commit. The testbench
runs were made with the bench as it stood when this work branched off: ``same_ray``, which failed
before with results two cycles apart, passed, and ``full``, ``install``, ``registers`` and
``reset_ring`` failed before and after. With the current bench, ``full`` and ``install`` pass on
the list-based RTL and ``registers`` and ``reset_ring`` pass after the ring node fix; this RTL has
not been run against the current bench. No placement was run.

The RTL was then taken into the design, on top of the ring node fix, with the slice ports that
carry ray, sequence number and tag. All twelve runs of the current bench pass on it (``make sim
TB_THREADS=6``): ``FIGURE hit_latency 15``, ``FIGURE throughput 4.000``, ``park_rate 0.838`` and
``regfile_commit_rate 0.487``, and ``same_ray`` passes. Its size and deepest path are as above, so
both stay open for the next attempt: first the search key from registered state only, then the
allocation counters of ``candidate_input`` (about 13,500 cells of four 128-way reads).
