Top trials at the 61.5 um band
==============================

The top was taken through the second-pass flow on the new outline to exercise the scripts: the
band's pins, the unit sides, the tree with its leaf mend and the band's delay, setup repair after
the tree, and global route. Trials A and B read the slice's early views (written after the slice's
clock tree), trial C its routed views. Neither RTL fits the band, so no figure here is a closure
figure.

=========== ================================================= ============ ==================
trial       RTL                                               cells        slice views
=========== ================================================= ============ ==================
A           main as it stands                                 85,248       early
B           the restructured ordering (bench passes, 0a61cf5) 72,443       early
C           as B                                              72,443       routed
=========== ================================================= ============ ==================

The early views were written by the main build from the slice's clock-tree database and copied
into the trial's build folder, so make was told not to remake them. They were the views of 21:28,
from a slice run that the main build replaced soon after. The slice's later views, early (22:10)
and routed (23:38), have 552 pins in other places, up to 65 um away, and a mean clock arrival at
SS of 283.8 and 232.8 ps against 287.6 ps. Trial C below uses the routed ones. ::

    V="-o build/early/attribute_slice/attribute_slice_SS.lib -o build/early/attribute_slice/attribute_slice_FF.lib \
       -o build/early/attribute_slice/attribute_slice.lef -o build/early/attribute_slice/scan_chains.txt \
       -o build/early/attribute_slice/attribute_slice_clock_SS.txt"
    make $V EARLY_SLICE_VIEWS=1 THREADS=4 ROUTE_THREADS=4 TOP_ROUTE_THREADS=4 ECO_THREADS=4 top-global-route

Trial B ran the same in ``build/rtl_trial`` with ``RTL_attribute_cache`` set to the snapshot's 31
files in the Makefile's order. Trial C ran in ``build/rtl_routed`` without ``EARLY_SLICE_VIEWS``,
with the routed views copied into its ``attribute_slice`` folder and the same ``-o`` options for
them, through placement only, since trial B had shown that the tree does not fit.

Floorplan and pins
------------------

The tile is 348.192 x 278.640 um with the band at 61.560 um, the keep-out at x 129.168 to
149.168 um and y 237.870 to 257.870 um. The pins were counted on the placed database of trial A;
trials B and C placed them the same way:

====== =============================================================== ==================
edge   pins                                                            layers
====== =============================================================== ==================
west   456 ``cand_*`` over y 218.2 to 277.5 um, 0.130 um apart          228 M4, 228 M6
west   34 ring pins, ``clk_ring`` and ``rst_ring_n`` at the southwest    M6
east   392 ``res_*`` over y 218.2 to 277.5 um, 0.152 um apart           196 M4, 196 M6
north  180 L1 pins and ``clk_core``, east of the keep-out               M5, M7
north  ``rst_core_n`` and 97 scan pins, west of the keep-out             M5, M7
====== =============================================================== ==================

No pin lies inside the keep-out's halo span (x 127.168 to 151.168 um) and no L1 pin west of it,
where run 51 had three.

Passing nets
------------

The unit sides first took the distributor's unnamed logic west with every other distributor cell,
while the head registers of the slices' request and replay queues keep their own names
(``req_payload``, ``rpl_payload``) and were not caught by the pattern for slices 2 and 3. With
every cell at its seeded place (``flow/regions.tcl``, before any placement), the count of
``flow/traffic_placed.tcl`` gives:

======================================== ======= ======= =======
arrangement                              trial A trial B trial C
======================================== ======= ======= =======
as trial A ran (glob patterns)           1,932   not run not run
regular expressions, head registers east 1,035   926     916
======================================== ======= ======= =======

The largest groups left on trial A's RTL are the request crossbar's outputs for slices 2 and 3
(315 nets), the replay payloads for slices 0 and 1 (202) and slice 0's responses (121). Trial B's
RTL shares one replay bus between slices 0 and 1 (101 nets).

Placed, the counts are far above that (``make top-traffic-placed``, on ``5_place.odb``):

============================================= =============== =============== ===============
figure                                        trial A         trial B         trial C
============================================= =============== =============== ===============
cells west / east as seeded                   20,371 / 55,064 19,313 / 45,027 19,313 / 45,027
padded cells over free rows, west / east      50.5% / 106.9%  46.7% / 94.0%   46.7% / 94.0%
target density                                1.00            0.98            0.98
cells on the wrong side after the first pass  11,783          6,485           6,312
cells on the wrong side after the second pass 12,308          6,930           6,143
nets past the keep-out, placed                1,701           1,871           1,822
limit for the 61.56 um band                   1,230           1,230           1,230
============================================= =============== =============== ===============

All three fail. The east side cannot hold its cells, so the placer pushes several thousand of them
across the keep-out, and their units' own nets then pass it (``u_ordering_table`` 450 and 385,
``u_replay_queue`` 66 and 236 in trials A and B). Trial A was placed with the glob patterns,
trials B and C with the regular expressions. ``make top-traffic-cases`` caught its case on every
trial (3,325, 3,249 and 3,330 nets).

Placement
---------

================================ ======== ======== ========
figure (``5_place.metrics``)     trial A  trial B  trial C
================================ ======== ======== ========
cells                            86,806   76,091   76,045
band utilization                 74.9%    68.7%    68.8%
setup at SS, ideal clocks        +2.4 ps  -73.4 ps -13.4 ps
hold at FF, ideal clocks         -14.2 ps -13.9 ps -14.0 ps
global-route overflow (estimate) 86,072   161,645  174,270
================================ ======== ======== ========

The report stage's global route uses 0.25 on every layer. Trial B's worst placement path runs from
``u_ordering_table/g_direct_stage[0].u_stage_gate.enable`` to ``rf_offer_seq_q[8]``, trial C's
from a response queue entry (``g_response[3].u_response_queue.data_q[118]``) to
``rf_offer_seq_next_q[1]``.

Clock tree and setup repair
---------------------------

Trial A's tree stage (``make top-cts``) held the memories' and the slices' clock pins back, built
the tree, mended its far leaves (8 leaf buffers moved, 318 buffers added) and fed the slices by
their trunk:

::

   cts: band 443.9 ps, blocks 498.3 ps
   [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified

The band's registers saw the clock 54 ps before the slices' registers, and the delay buffer ahead
of the band's tree found no loads, 20 times over. The clock net repair had put a buffer between
the port and both the trunk and the band's tree, so the root net held the trunk alone. The stage
now puts the buffer where the trunk parts from the band's tree. Trial A's tree stage was run
again with that change, by hand in a scratch folder on the same placed database, and two buffers
brought the band level with the slices:

::

   cts: band 443.9 ps, blocks 498.3 ps
   cts: band 474.7 ps, blocks 496.4 ps
   cts: band 499.0 ps, blocks 496.4 ps

Setup repair after the tree, bounded to 300 iterations (``setup_repair_options``), over 5% of the
1,070 failing endpoints:

============================ =============== =============
trial A, SS and FF           setup           hold
============================ =============== =============
after the tree               -164.8 ps       -99.0 ps
after repair                 -33.7 ps        +3.6 ps
TNS after repair             -532 ps
hold buffers                                 5,371
============================ =============== =============

The worst paths after repair start at slice 0's response pins and end in the ordering table's
counter reads (``u_slice0/rsp_ray[0]`` to ``u_ordering_table/distance_q[7]``, -33.7 ps;
``response_second[0]``, -32.9 ps; ``distance_q[13]``, -30.1 ps), which the restructured RTL
registers first.

Trial B's tree stage stopped at its first legalisation after the tree: 71 cells, most of them
``u_ordering_table/done_key_q`` registers, found no site within the legaliser's reach (DPL-0036).
The east side's rows were 94% full with padding before 1,560 leaves and 420 mend buffers came in.
The stage run again in a scratch folder without the mend stopped at the same point with 69 cells
unplaced, so the tree's own buffers in a full east side are the cause, not the mend.

Clock-pin slew
--------------

Run 51 had 505 clock pins up to 336.8 ps at TT, in the ordering table's response queues. The leaf
mend (``flow/clock_leaves.tcl``) was judged in a scratch session on each trial's placed database:
the tree built as the stage builds it, the slew of every register clock pin at TT on placement
wires (clock wires on M5), then the mend and the same count again.

============================================ ================ ================
TT, placement wires                          trial A          trial B
============================================ ================ ================
clock pins over 60 ps before the mend        45 on 9 leaves   67 on 12 leaves
worst before                                 124.8 ps         172.8 ps
leaves mended (moved / buffers added)        8 / 319          4 / 420
clock pins over 60 ps after                  0                0
worst after                                  49.2 ps          38.5 ps
============================================ ================ ================

The worst leaves before the mend are the same kind as in run 51, gated clocks of the ordering
table whose registers the placer spread over the band:

::

   clknet_4_15_0_u_ordering_table/g_response[0].u_response_queue.g_entry[1].entry_clk  124.8 ps  (A)
   clknet_3_2_0_u_ordering_table/g_direct_stage[0].stage_clk                           172.8 ps  (B)

On trial A's own tree stage database and its global-route database the worst clock pin was 46.9
and 45.1 ps at TT on placement wires. The routed wires were not judged. One register on trial A
hangs alone on a long-wire buffer that the tree's net repair added (``wire42113``, on a response
queue's gated clock) 77.7 um away, at 49.2 ps. The mend leaves it, since it treats only the tree's
own ``clkbuf_`` buffers.

Global route and band wire
--------------------------

Trial A went through the global-route stage (``make top-global-route``, 0.15 on every layer, 10
congestion iterations, congestion allowed). Trial B has no tree database, so its placed database
was routed globally in a scratch session with the same layer settings and iterations, without the
stage's pin access and with the clock nets on every layer. ``scripts/band_wire.tcl`` read both
databases' guides.

================================ ======================== ========================
figure                           trial A, after the tree  trial B, placed
================================ ======================== ========================
global-route overflow            92,819                   83,259
of it on M2 / M4 / M6            37,755 / 33,890 / 10,174 35,545 / 34,684 / 10,442
total wire (router)              1,680,818 um             1,659,609 um
band wire (guides)               1,684,859 um             1,663,294 um
cells over free rows (band_wire) 83.2%                    68.7%
band wire per um2 of free rows   99.9 um                  98.7 um
band wire per um2 of cell area   120.2 um                 143.5 um
setup / hold at the stage's end  -277.0 / -141.5 ps       not run
================================ ======================== ========================

The target is at most about 29 um per um2 of free rows at 55%, the slice's figure. Placed, trial B
carries as much wire as trial A after its tree, with 17% less cell area: its intra-unit nets are
71% of the wire (``u_ordering_table`` 625,009 um, ``u_candidate_input`` 317,233 um), and scan
takes 5%.

On placement wires, trial A's global-route database has its worst setup path at -47.1 ps
(``u_ordering_table/offer_request[1]`` to ``offer_request[0]``) and slice 0's response paths behind
it. The stage's -277.0 ps is on the global routes, whose detours over an overflowing band lengthen
every net.

Regfile channels
~~~~~~~~~~~~~~~~

Each regfile pin edge faces a channel: 15.15 um west of regfile 0, 26.20 um between regfiles 1
and 2 (both pin edges), 12.96 um east of regfile 3. Summed from trial A's congestion report over
the regfiles' height (the report's bins, which add up to less than the router's total):

=========================================== ======== =========== ==========================
zone                                        width    overflow    per 100 um2
=========================================== ======== =========== ==========================
west of regfile 0 (pin edge)                15.15 um 92          16.2
backs of regfiles 0 and 1                   4.60 um  143         82.7
between regfiles 1 and 2 (two pin edges)    26.20 um 418         42.4
backs of regfiles 2 and 3                   4.60 um  242         139.9
east of regfile 3 (pin edge)                12.96 um 293         60.1
band as a whole                                      28,086      131.9
=========================================== ======== =========== ==========================

The pin channels overflow less than the band around them, so they are not where this route
fails, but a band that overflows everywhere shows no channel to be wide enough. That is left for
a top that fits.

Not run or not shown
--------------------

- No trial was routed in detail, and the ECO stage did not run. The flow routes the top to
  convergence with no iteration bound and takes its final views from the ECO stage by default,
  but no top that fits the band exists yet.
- Only trial C was built from the routed slice's views, and only through placement.
- Trial B has no tree, so no setup figure after the tree and no global-route stage of its own.
- The band's delay with the new buffer place ran in a scratch rerun of trial A's tree stage, not
  through make. That rerun ended without a message in its setup repair, so it gave no figures
  after the balance.
- The placed keep-out count is over the limit on every trial. The seeded count shows that the
  arrangement meets about 1,080 on the restructured RTL, but only while each side can hold its
  cells.
- Clock-pin slew was judged on placement wires, not on routed ones, and sign-off's clock check
  did not run.
- Trial A's tree-stage log was overwritten by a rerun that was stopped, so its figures above were
  taken from the log while the stage ran.
