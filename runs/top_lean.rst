Lean top after sequence-number ordering
=======================================

The sequence-number top synthesized to 95,513 cells, 85,396 of them logic cells, and its deepest
register-to-register path reached 1,294 ps at SS before placement. This attempt keeps the ordering
mechanism and the slice ports as they were and works on the structure around them.

Cause. Three things made the top large and slow:

- every per-ray table was read through a binary mux tree per bit, and each allocation counter was
  updated by four adders;
- the done keys of parked results and the miss keys of parked misses were two sets of per-slot
  registers, although a slot never needs both at once;
- late signals (the write grant, the pick and the response offers) selected the search key or
  drove the enables of 128 or 256 registers.

Fix. The changes, in the order in which they were made:

- Every per-ray read is a one-hot decode of the ray, shared by all bits, and an AND-OR. A ray's
  allocation counter takes the number after the highest lane of its ray in the cycle, through a
  clock gate per ray.
- The commit counters are updated one edge after the pick from registered picks, and every
  counter read adds the registered pick. The done bit of a committed slot is cleared one edge late
  in the same way. Pending rays are marked from the registered pick.
- Each response queue entry keeps whether its ray may have done slots, and flags for a distance
  of zero and one. The search key select reads only registers, and the pick chooses between
  precomputed distances as the last step.
- One key register per slot holds ``{ray, seq}`` of a parked result or ``{8'd0, slice, entry}`` of
  a parked miss. A registered WAKE is compared with the low seven bits of every key by a
  comparator of its own. ``replay_queue`` keeps only the parked and woken bits.
- A park is registered before its key is written, and the search ports compare the registered park
  until the key has landed. The searches use their own copy of the registered key, because the copy
  that feeds the 128 key registers of a half is driven from one cell.
- The slow search takes three stages (choose a ray, read its counter, search), and the chosen
  replay slot's slice comes out of the priority search beside its index.
- Each west lane holds two candidates, the head included, instead of an input register and a
  two-entry queue. The ``rpl_`` queue of each slice is one register, so a slice takes at most one
  replay every three cycles.
- A ray is marked pending with one vector for both halves, which marks a few rays more than
  needed and saved about 1,000 cells in a generic mapping.
- Each ray has one flag for both halves instead of one per half. Both ports search for the same
  response offer, and only a search that covers both halves clears a flag. This saved 167 logic
  cells and 148 flops.

A one-hot form of the free-slot and woken-slot priority searches was tried as well. It made both
units larger in a generic mapping (1,300 and 1,200 cells more) and was not kept.

For a while a registered WAKE took both search ports for a cycle, so that the search comparators
also found the slots that it wakes. That netlist had 71,938 logic cells and a deepest path of
802 ps, and the bench passed with seeds 1 to 5. But a ray whose parked results were being
committed from the regfile in the WAKE's cycle lost the search for its successor and went on from
the slow search a few cycles later, which breaks the rule that parked results of one ray commit at
one per cycle. The final RTL gives the WAKE a seven-bit comparator per slot beside the search
ports, for 3,631 logic cells more.

The cells come from ``make build/attribute_cache/1_synth.v`` (``build/attribute_cache/synth_stat.txt``),
and the paths from an OpenSTA run on that netlist with the slice instances removed, at SS with
ideal clocks, 35 ps setup uncertainty and a 5% late derate, without wires.

===================================== ============ ============
figure                                before       after
===================================== ============ ============
``ordering_table``                    51,403       51,683
``candidate_input``                   21,409       17,642
``replay_queue``                      12,264       7,744
``distributor``                       7,930        6,006
other units and the top itself        2,507        2,541
all cells                             95,513       85,616
logic cells, buffers and ties aside   85,396       75,569
flops                                 16,232       13,580
clock gates                           572          444
cell area, regfiles excluded          12,677 um2   11,445 um2
deepest register-to-register arrival  1,294 ps     844 ps
hit latency (testbench)               15           15
throughput (testbench workload)       4.000        4.000
===================================== ============ ============

The five deepest endpoints after the change, with their arrival and slack against the 1.176 ns
clock:

::

   search   response kind -> direct choice -> key select -> key bus -> match -> offer index  844 ps  289 ps
   search   the same path to the offer's valid bit                                           838 ps  294 ps
   replay   replay_space -> woken-slot search -> replayed slot -> woken_q                    801 ps  332 ps
   replay   slot_slice -> woken-slot search -> regfile read address                          797 ps  294 ps
   ready    pick_source_q -> freed slots -> free count -> cand_ready                         795 ps  338 ps

The search paths spend about 100 ps in the chain of buffers that the synthesis puts on the search
key, which reaches 128 comparators per half:

::

     7    74    74 ^ u_ordering_table/g_response[1].u_response_queue.data_q[118]$_DFF_P_/QN (DFFHQNx1_ASAP7_75t_L)
    ...
     6    43   398 ^ u_ordering_table/_78025_/Y (NAND2x1_ASAP7_75t_L)
    10    45   443 ^ u_ordering_table/_78026_/Y (BUFx3_ASAP7_75t_L)
    10    49   492 ^ u_ordering_table/_78027_/Y (BUFx2_ASAP7_75t_L)
    10    53   545 ^ u_ordering_table/_78396_/Y (BUFx2_ASAP7_75t_L)
     1    46   591 v u_ordering_table/_78397_/Y (XNOR2x2_ASAP7_75t_L)
    ...
     1    23   844 v u_ordering_table/_81777_/Y (OA21x2_ASAP7_75t_L)

The only nets in the netlist with more than 24 loads are the 30 registered park key bits, each
driven from its flop into the 128 key registers of its half, and ``scan_en``.

In an intermediate netlist the registered park key, which feeds the 128 key registers of its half,
also fed the search comparators and reached 956 ps through one inverter with 130 loads:

::

     7    78    78 v u_ordering_table/park_key_q[28]$_DFF_P_/QN (DFFHQNx1_ASAP7_75t_L)
   130   401   478 ^ u_ordering_table/_54999_/Y (INVx1_ASAP7_75t_L)

A second copy of the key register for the searches removed it.

The testbench (``make sim``, built with ``TB_THREADS=2``) passed all twelve runs on the final RTL:
``hits``, ``misses``, ``same_ray``, ``east_stall``, ``full``, ``install``, ``bad_fill``,
``reset_core``, ``reset_ring``, ``registers``, ``latency`` (hit latency 15) and ``workload``
(throughput 4.000). The same build passed all twelve with seeds 2, 3, 4 and 5 as well. The bench
passed all twelve runs on the sequence-number RTL before the change and on six intermediate
states.

On the final RTL and netlist, ``signoff run signoff/attribute_cache.toml --only lock,design,bench``
passed lock and design, and 16 of 17 bench items. The one failing item is the pending row for
``same_ray`` that this branch still carries, which fails because the run now passes:

::

   fail pending/run/test=same_ray,seed=1: nothing fails under the pending row attribute_cache:bench:run/test=same_ray,seed=1: remove the row

The same row has already been removed from the pending list on the main line. ``signoff run
signoff/attribute_cache.toml --early build/attribute_cache/1_synth.v`` gave SIGNOFF PARTIAL with
lock, exceptions, constrained and sdc passed and nothing failed.

The runs with misses take a little longer, because a slice now takes at most one replay every
three cycles. Cycles per run with seed 1:

============== ============ ============
run            before       after
============== ============ ============
``misses``     3,702        3,727
``same_ray``   2,907        2,996
``bad_fill``   3,209        3,430
``workload``   3,897        4,050
``hits``       2,082        2,082
``latency``    1,470        1,470
============== ============ ============

Not reached: the specification's 51,000 logic cells and the 45,000 that we aim for. The slot keys
and their comparators (about 13,000 cells) and nine 128-way counter reads per cycle (about 1,000
cells each) are most of what is left, and both belong to the sequence-number mechanism. The timing
target of 0.90 ns before placement is met with 56 ps to spare. No placement was run, so the placed
WNS is not known. The protocol model was not changed or run.
