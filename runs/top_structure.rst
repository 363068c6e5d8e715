Top size by structure
=====================

The restructured top synthesizes to 71,892 cells (``make top-synth`` on commit ad66fd2,
``build/attribute_cache/synth_stat.txt``) against sign-off's bar of 51,000. We measured where the
cells go by structure rather than by unit, and tried the implementation changes that the
measurement pointed at. None of them makes the top smaller, so the RTL is unchanged.

Method
------

Each unit was synthesized alone with the steps, cell libraries and ABC script of
``flow/synth.tcl`` (ASAP7 LVT at SS, 1,176 ps), once as written and once with one structure taken
out, for example with a read's result tied to zero so that the read and whatever only it uses
disappear. The difference is the structure's cost. Alone the units come to nearly what they take
in the top:

=================== ============= ==============
unit                alone         in the top
=================== ============= ==============
``ordering_table``  41,006        40,704
``candidate_input`` 17,935        18,009
``distributor``     5,575         5,574
=================== ============= ==============

An unrelated edit moves a count by a few hundred cells, and by up to about 3,000 in
``ordering_table``: taking out the countdown of the response queue distances gave 3,281 cells more,
not fewer. Differences below that are noise.

Where the cells go
------------------

.. list-table::
   :header-rows: 1
   :widths: 62 12 26

   * - structure
     - cells
     - notes
   * - slot keys and search: 256 keys of 15 bits, 256 done bits, 256 clock gates, one 15-bit compare per slot, the found-slot encoders
     - 12,418
     - 4,096 flops, 256 clock gates, 3,504 XNOR2
   * - the sequence-number half of each key with its compare
     - 4,995
     - part of the above
   * - allocation counters: 1,024 flops, four 128-way reads, the update from four lanes
     - 10,654
     - 1,076 flops, 128 clock gates
   * - three of the four allocation reads
     - 3,263
     - 1,088 per read
   * - three of the four allocation update sources
     - 1,494
     - 498 per source
   * - commit counters: 1,024 flops, four 128-way reads at the response queues, the update from six registered picks
     - 9,446
     - 1,024 flops
   * - three of the four commit reads
     - 2,745
     - 915 per read
   * - east result path: the direct stage, the lane select from six sources, the three-entry lane queues
     - 7,319
     - 
   * - the four priority encoders of the free-slot bitmaps, 128 bits each
     - 2,406
     - 
   * - done flags: 128 flags, four reads at the response queues
     - 1,940
     - 
   * - 4x4 crossbar from the lane heads to the request queues
     - 1,117
     - 
   * - held-lane compare: six offers against 16 registered rays
     - 739
     - 

The counters, done flags and keys together take about 34,500 cells. Every read and search in the
table is used in every cycle of the throughput runs. Four west lanes carry up to four different
rays per cycle, and four response registers up to four others (``sustained_random_rays``), so
neither side can share a read between two lanes or move one to a later cycle without losing a
candidate or a result per cycle. The search is what lets a ray commit one parked result per cycle.

What was tried
--------------

.. list-table::
   :header-rows: 1
   :widths: 64 14 22

   * - change
     - unit cells
     - against as written
   * - commit counters loaded with the picked number plus one from the four lane pick registers, through a clock gate per ray, instead of incremented
     - 43,030
     - +2,024
   * - commit counters incremented through a clock gate per ray
     - 41,630
     - +624
   * - commit counters toggled instead of incremented (a measurement only)
     - 41,192
     - +186
   * - allocation counters updated one edge late from the registered lanes, each read adding the candidates of its ray given in the last cycle
     - 18,011
     - +76
   * - the same with a clock gate per ray
     - 19,346
     - +1,411
   * - last lane of a ray found by comparing the lanes' rays instead of masking 128-bit selects
     - 17,654
     - -281

The commit counters' increments cost nothing that can be measured (the toggled counters are no
smaller), and a write port per lane costs more than an increment. Updating the allocation counters
from registered deltas trades the four write sources for 128 small adders at no gain. The lane
compare is inside the noise.

Cause
-----

The whole top was synthesized twice more by ``make top-synth``, with ``B`` set to a folder of its
own and ``RTL_attribute_cache`` naming copies of the units with structures taken out:

=============================================================== ===========
top                                                             cells
=============================================================== ===========
as written                                                      71,892
without the slot keys and their search                          59,771
without the keys, both counter tables and the done flags        38,235
=============================================================== ===========

The ordering state therefore takes about 33,700 cells of the top, and to meet 51,000 it would have
to fit in about 12,800. Its storage alone is 6,656 cells (2,176 counter and flag flops, 4,096 key
and done flops, 384 clock gates). Its eight 128-way reads of eight bits cost about 8,000 cells as
synthesized, and at least about 3,700 even if each took one AO222 per three counter bits and an OR
tree and nothing else. The search compares 3,840 key bits, one XNOR2 each (3,504 in the synthesized
search). So with nothing at all for the decodes, updates, match trees, encoders and buffers the top
would still be about 52,400 cells, and no way of writing these accesses reaches the bar. These are
the accesses that the ordering rules ask for in every cycle. Meeting the bar needs an ordering
design with fewer accesses to per-ray and per-slot state per cycle, which changes the ordering
rules, so the protocol model and a review come before its RTL. The size stays open in
``signoff/pending`` at 71,892 cells.

Timing of the unchanged netlist, from OpenSTA on ``1_synth.v`` at SS with ideal clocks, 35 ps of
setup uncertainty, a 5% late derate, no wires and the slices' SS view: the deepest
register-to-register path runs from ``u_ordering_table/park_key_q`` through the search into
``rf_offer_seq_next_q``, 1,005.0 ps, with 120.1 ps of slack.

The bench and the models were run on the unchanged RTL. ``make sim SEED=1`` passes 20 of its 24
runs, with a hit latency of 16 cycles at every slice. The four that fail are the listed misses,
with the figures of Agrimony-LSC testbench: long_stream (45 gaps), sustained_same_ray_bursts (1.252
candidates per cycle), sustained_random_rays (3.803) and two_ray_parked_chains (0.531 commits per
cycle per ray, 1.000 in all). ``make model`` passes its four model runs, catches all 23 seeded
faults and passes the reference model's 62 checks.

Not run: placement or routing of any variant, so their wire is not known, and no simulation of the
variants, since none was kept.
