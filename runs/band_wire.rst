Where the band's wire goes
==========================

The top's band does not route, and the top is about to be restructured, so we measured where its
global-route wire goes. ``scripts/band_wire.tcl`` read the top's global route of run 47 and summed
the wire of every net by the unit that drives it, by net class and by RTL signal::

    env LEVEL=attribute_cache OUT=build/band_wire/ BLOCK_DIR=build/early THREADS=1 \
      INPUT=build/attribute_cache/7_1_global_route.odb \
      openroad -exit -no_init -threads 1 scripts/band_wire.tcl

Method
------

The route column is the length of the router's guides, which the database holds for 96,316 nets.
A guide box longer than one gcell counts over its whole length, which gives 1,673,764 um against
the router's own total of 1,672,391 um in run 47. The hpwl column is the half perimeter of each
net's pins on the placement of the same database. The detailed route of run 50 was not read.

Buffers, hold cells and clock buffers are looked through: a net counts for the register or port
at the root of its buffer tree, and for the pins that the tree finally reaches. The unit is the
first level of the root's instance name. Cells of the top module itself, and cells of the
flattened small units that synthesis named after a top-level net (``l1_req_data``,
``slice_fill_data``), fall under ``attribute_cache``. Clock, scan and reset nets are set apart
from the units. Unnamed logic is grouped by the register, port or macro pin that most of its
loads lead to, written ``(logic into ...)``. The script stops on a database without guides or
wires and on a net that it cannot classify (``tests/cases/band_wire``).

The band's rows are already cut around the keep-out, the corridors and the regfiles with their
halos, so its free rows equal its row area:

================================== ===============
band rows above the slices         36,397.5 um2
free rows                          36,397.5 um2
standard cells in the band         14,174.4 um2 (38.9%)
global-route wire                  1,673,764 um
of it above the slices             1,661,991 um
wire per um2 of free rows          46.0 um
wire per um2 of cell area          118.1 um
half-perimeter wire                1,161,406 um
================================== ===============

The target check gives 38.4% of 36,877 um2 on the final database of run 51 (``check_targets.txt``),
with its own count of free rows and cells. The figures here use 38.9% of 36,397.5 um2 on the global
route of run 47, which gives 118 um per um2 of cell area where 38.4% gives 120. The slice's 29 um
per um2 was not measured again here.

By unit
-------

Unit rows hold the nets whose sinks stay in the driving unit, arrow rows the nets between units.

========================================== ====== ========== ====== ==========
unit                                       nets   route um   share  hpwl um
========================================== ====== ========== ====== ==========
u_ordering_table                           49,633    719,480  43.0%    467,104
u_candidate_input                          17,176    279,954  16.7%    196,658
u_replay_queue                              9,295     78,864   4.7%     54,927
clock                                       2,805     71,667   4.3%     46,389
u_distributor                               4,276     60,439   3.6%     44,317
u_replay_queue -> u_ordering_table            363     58,151   3.5%     39,359
u_ordering_table -> u_replay_queue          1,284     56,126   3.4%     43,752
scan                                        1,141     56,126   3.4%     34,107
attribute_cache -> every slice                134     49,259   2.9%     40,303
ports -> u_candidate_input                  2,927     35,495   2.1%     28,002
attribute_cache                             1,701     26,521   1.6%     20,084
u_distributor -> u_slice3                     251     23,777   1.4%     20,519
u_distributor -> u_slice2                     334     23,718   1.4%     19,383
u_slice0 -> u_ordering_table                  201     12,669   0.8%     10,910
u_ordering_table -> u_candidate_input         106     10,152   0.6%      6,915
other pairs                                          111,366   6.7%
========================================== ====== ========== ====== ==========

By class
--------

==================================== ====== ========== ====== ==========
class                                nets   route um   share  hpwl um
==================================== ====== ========== ====== ==========
intra-unit signal                    80,906  1,143,231  68.3%    766,312
inter-unit                            3,536    112,304   6.7%     82,852
regfile                               1,484     77,877   4.7%     54,227
clock                                 2,805     71,667   4.3%     46,389
port                                  4,363     64,374   3.8%     53,548
scan                                  1,141     56,126   3.4%     34,107
to every slice (fill bus)               135     49,401   3.0%     40,440
to u_slice0                             241      7,602   0.5%      7,157
to u_slice1                             236      4,707   0.3%      4,027
to u_slice2                             339     24,088   1.4%     19,707
to u_slice3                             255     23,979   1.4%     20,711
from u_slice0                           245     14,876   0.9%     13,039
from u_slice1                           208      7,947   0.5%      6,060
from u_slice2                           190      5,347   0.3%      4,301
from u_slice3                           214      9,215   0.6%      7,663
reset                                    16        763   0.0%        672
==================================== ====== ========== ====== ==========

Two nets to slices 0 and 1 (259 um) are left out of the slice rows.

By signal
---------

=========================================================================== ===== ======== ======
signal                                                                      nets  route um share
=========================================================================== ===== ======== ======
u_candidate_input (logic into alloc_seq_q)                                  7,801  128,823   7.7%
u_ordering_table/commit_seq_q                                               2,029  113,795   6.8%
u_ordering_table (logic into clear_valid_q)                                 5,594   79,094   4.7%
u_candidate_input/alloc_seq_q                                               1,737   76,532   4.6%
u_ordering_table/g_response.u_response_queue.data_q                         1,532   65,294   3.9%
u_ordering_table (logic into distance_q)                                    5,144   52,178   3.1%
slice_fill_data                                                               290   51,571   3.1%
u_ordering_table (logic into commit_index)                                  5,346   51,170   3.1%
u_ordering_table (logic into commit_seq_q)                                  3,534   47,559   2.8%
u_replay_queue/g_regfile.u_low.u_regfile                                      282   46,141   2.8%
cand_data                                                                   2,909   34,944   2.1%
u_ordering_table/done_key_q                                                 3,435   31,018   1.9%
u_ordering_table (logic into g_lane.u_lane_queue.data_q)                    4,773   28,684   1.7%
scan_en                                                                       281   25,504   1.5%
u_ordering_table (logic into entry_done_q)                                  1,368   23,683   1.4%
=========================================================================== ===== ======== ======

Reading
-------

- The per-ray counters take a quarter of the wire. The allocation counters of
  ``candidate_input`` (``alloc_seq_q`` with the logic that reads and updates them, 205,355 um,
  12.3%) and the commit counters of ``ordering_table`` (``commit_seq_q`` with its update and the
  distance read of the response queue, 213,532 um, 12.8%) are each an 8-bit register per ray that
  every read port reaches across the band through a 128-way AND-OR.
- The slot keys come next. ``done_key_q`` fans out to the two search ports and the WAKE match,
  and the comparator reductions end in the clear flags, the found index (``commit_index``) and
  ``entry_done_q``: 185,000 um with the key register itself, 11%.
- The response queue (``rsp_*`` captured in ``data_q``, 65,294 um) carries the ray of every
  response into the counter reads, and the regfile read data, the fill bus to all four slices
  and the west candidate data follow at 2 to 3% each.
- Clock and scan together are 7.7% and reset is negligible. Slice port nets are 8.8%, most of it
  the fill bus and the requests to the two east slices.

Not checked: the detailed route of run 50 and the slice's own figure were not read, and the
grouping of unnamed logic by its loads' majority puts a cone that feeds several registers under
one of them.
