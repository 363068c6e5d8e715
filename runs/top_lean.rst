Lean top after sequence-number ordering
=======================================

The sequence-number top synthesized to 95,513 cells, 85,396 of them logic cells, and its deepest
register-to-register path reached 1,294 ps at SS before placement. This attempt keeps the ordering
mechanism and the slice ports as they were and works on the structure around them.

Cause. Three things made the top large and slow:

- every per-ray table was read through a binary mux tree per bit, and each allocation counter was
  updated by four adders;
- the done keys of parked results and the miss keys of parked misses were two sets of per-slot
  registers with two sets of comparators, although a slot never needs both at once;
- late signals (the write grant, the pick and the response offers) selected the search key or
  drove the enables of 128 or 256 registers.

Fix. The changes, in the order in which they were made:

- Every per-ray read is a one-hot decode of the ray, shared by all bits, and an AND-OR. A ray's
  allocation counter takes the number after the highest lane of its ray in the cycle, through a
  clock gate per ray.
- The commit counters are updated one edge after the pick from registered picks, and every
  counter read adds the registered pick. The done bit of a committed slot is cleared one edge late
  in the same way. Pending rays are marked from the registered pick.
- Each response queue entry keeps, per half, whether its ray may have done slots there, and flags
  for a distance of zero and one. The search key select reads only registers, and the pick chooses
  between precomputed distances as the last step.
- One key register per slot holds ``{ray, seq}`` of a parked result or ``{8'd0, slice, entry}`` of
  a parked miss. A registered WAKE takes both search ports for a cycle, and the same comparators
  find the slots that it wakes. ``replay_queue`` keeps only the parked and woken bits.
- A park is registered before its key is written, and the search ports compare the registered park
  until the key has landed. The searches use their own copy of the registered key, because the copy
  that feeds the 128 key registers of a half is driven from one cell.
- The slow search takes three stages (choose a ray, read its counter, search), and the chosen
  replay slot's slice comes out of the priority search beside its index.
- Each west lane holds two candidates, the head included, instead of an input register and a
  two-entry queue. The ``rpl_`` queue of each slice is one register, so a slice takes at most one
  replay every three cycles.

A one-hot form of the free-slot and woken-slot priority searches was tried as well. It made both
units larger in a generic mapping (1,300 and 1,200 cells more) and was not kept.

The cells come from ``make build/attribute_cache/1_synth.v`` (``build/attribute_cache/synth_stat.txt``),
and the paths from an OpenSTA run on that netlist with the slice instances removed, at SS with
ideal clocks, 35 ps setup uncertainty and a 5% late derate, without wires.

===================================== ============ ============
figure                                before       after
===================================== ============ ============
``ordering_table``                    51,403       48,545
``candidate_input``                   21,409       17,642
``replay_queue``                      12,264       7,744
``distributor``                       7,930        6,008
other units and the top itself        2,507        2,514
all cells                             95,513       82,453
logic cells, buffers and ties aside   85,396       72,371
flops                                 16,232       13,728
clock gates                           572          444
cell area, regfiles excluded          12,677 um2   11,106 um2
deepest register-to-register arrival  1,294 ps     833 ps
hit latency (testbench)               15           15
throughput (testbench workload)       4.000        4.000
===================================== ============ ============

The five deepest paths after the change, with their arrival and slack against the 1.176 ns clock:

::

   search, key to offer index    next_q -> key select -> key bus (128) -> match -> commit_index   833 ps  289 ps
   wake, key to woken bit        next_q -> key select -> key bus (128) -> match -> woken_q        825 ps  300 ps
   slow search round-robin       search_last_q -> pending priority -> pending_q                   813 ps  319 ps
   search, key to offer valid    next_q -> key select -> match -> offer valid                     812 ps  312 ps
   cand_ready                    pick_source_q -> freed slots -> free count -> cand_ready         801 ps  331 ps

In an intermediate netlist the registered park key, which feeds the 128 key registers of its half,
also fed the search comparators and reached 956 ps through one inverter with 130 loads:

::

     7    78    78 v u_ordering_table/park_key_q[28]$_DFF_P_/QN (DFFHQNx1_ASAP7_75t_L)
   130   401   478 ^ u_ordering_table/_54999_/Y (INVx1_ASAP7_75t_L)

A second copy of the key register for the searches removed it.

The testbench (``make sim``, built with ``TB_THREADS=2``) passed all twelve runs on the final RTL:
``hits``, ``misses``, ``same_ray``, ``east_stall``, ``full``, ``install``, ``bad_fill``,
``reset_core``, ``reset_ring``, ``registers``, ``latency`` (hit latency 15) and ``workload``
(throughput 4.000). The same build passed all twelve with seeds 2 and 3 as well. The bench passed
all twelve runs on the sequence-number RTL before the change and on three intermediate states.

Not reached: the specification's 51,000 logic cells and the 45,000 that we aim for. The slot keys
and their comparators (about 13,000 cells) and nine 128-way counter reads per cycle (about 1,000
cells each) are most of what is left, and both belong to the sequence-number mechanism. The timing
target of 0.90 ns before placement is met with 67 ps to spare. No placement was run, so the placed
WNS is not known. The protocol model was not changed or run.
