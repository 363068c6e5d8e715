Floorplan and power grid
========================

The tile is a 5:4 rectangle. A band along its north edge holds the shared logic and the four
regfiles. The four slices stand beneath it in a row, all R0, with their pins on their north edge.
The chip's droop detector and process monitor take a 20 x 20 um keep-out inside the band, 40% of
the tile width from the west edge. Everything below is derived by the flow's scripts from the
netlists and from the few settings in ``flow/settings/``. The figures are those of the runs listed
in ``runs/``.

Outline
-------

The outline is derived in this order: the slice area from its cells and macros, the band height
from the larger of two needs (the traffic that passes the keep-out and the band's own cells), and
the slice aspect so that the whole tile comes out at 5:4.

Slice area
~~~~~~~~~~

``flow/floorplan_attribute_slice.tcl`` measures the slice netlist once ABC's buffers are taken
out. Every flop is counted as its scan twin (SDFH in place of DFFHQN), and the sum is grown by 14%,
the ratio of the routed cell area (taps, repair, hold buffers and the clock tree included) to this
figure in the signed-off slice of run 49 (6,534 against 5,743 um2). The macros count with a 2 um
halo all round. The halos of the memory columns cover the core margins on the east and west edges,
so only the north and south margins are added.

================================================ ===================
item                                             value
================================================ ===================
cell area with scan twins, plus 14%              6,546.9 um2
cells at 53%                                     12,352.6 um2
two fakeram7_128x64, 20.72 x 25.6 um with halos  1,060.9 um2
two fakeram_256x128, 20.72 x 88.0 um with halos  3,646.7 um2
north and south core margins                     173.6 um2
slice area                                       17,233.2 um2
slice outline, snapped up to 0.432 x 2.16 um     80.352 x 216.000 um
================================================ ===================

The outline is derived again at every floorplan run, so it follows the slice RTL. The first slice
RTL gave 79.488 x 224.640 um with the band at 50 um (``runs/slice_outline.rst``), and the slice of
the first full pass was 88.56 x 192.24 um with the band at 113.4 um (run 49).

Tile and band
~~~~~~~~~~~~~

The tile width is the four slices, three channels and the two side margins. Its height is the
width over 1.25, and it holds the slices, a 1.08 um south margin and the band. With the slice
area ``A``, the band height ``b`` and the fixed width ``K`` (margins and channels), the slice
width ``w`` solves ``4w + K = 1.25 (A/w + b + 1.08)``, so
``w = (-(K - 1.25 (b + 1.08)) + sqrt((K - 1.25 (b + 1.08))^2 + 20 A)) / 8``.

=================== ======== ================================================================
item                value    reason
=================== ======== ================================================================
channel             6.048 um room for the top's buffers and straps between the slices
west margin         4.32 um  the ring wires run north here from the southwest pins
east margin         4.32 um  the same on the east, so that slice 3 keeps off the edge
south margin        1.08 um  the core margin, four rows
core margin         1.08 um  at both levels
=================== ======== ================================================================

The band height is set in ``flow/settings/tile.tcl``. It is the larger of the two heights below,
and it is never less than the keep-out with its halo and the regfiles with theirs.

Traffic past the keep-out. The nets that join cells or pins west of the keep-out to cells or pins
east of it are counted from the synthesized top netlist, with each unit on the side that the plan
gives it (``candidate_input``, ``distributor``, ``ring_node`` and slices 0 and 1 west;
``ordering_table``, ``replay_queue``, ``miss_arbiter``, ``fill_router``, ``csr_block`` and slices 2
and 3 east). They must pass north or south of the keep-out on the horizontal layers:

=========== ================ ============================================================
layer       tracks per um    note
=========== ================ ============================================================
M2          22.2             7 tracks in 0.27 um, less the rail track
M4          20.8             0.048 um pitch
M6          13.4             0.064 um pitch, less 14% under the supply straps
total       56.4             42.3 after the global router's 0.25 adjustment
=========== ================ ============================================================

At 70% of the adjusted tracks for the passing nets, a corridor carries 29.6 nets per um of its
height. The corridors are the band height less the 20 um keep-out, so
``b_traffic = 20 + N / 29.6``.

Band area. The band must also hold the top's cells at 55%, next to the keep-out with its halo
(24 x 24 um), the corridor blockages over the keep-out's width, the four regfiles with their
halos and the core margin along the north edge.

``make top-traffic`` counts the passing nets. The band's free area is its width times its height,
less the keep-out with its halo (576 um2), the corridor blockages (20 um wide, the band height less
24 um), the regfile row with its halos (about 2,045 um2), and the north core margin and the slices'
halo along the south edge (3.08 um of height).

================================================ ===================
item                                             value
================================================ ===================
nets past the keep-out (``make top-traffic``)    1,228
band height for the traffic, 20 + 1,228 / 29.6   61.5 um
band height set                                  61.5 um
tile, 4 x 80.352 + 26.784 at 5:4                 348.192 x 278.640 um
band as built, 278.640 - 216.000 - 1.08          61.56 um
die area                                         97,020 um2
================================================ ===================

The traffic sets the band's height. The first full pass had a 113.4 um band, set for a top of
22,785 um2 of cells at 55%, and it routed with 31,504 markers left (run 50) while its cells
filled only 38.4% of its free rows (run 51), because the top's wire, not its cell area, was what
the band had to carry. The top's logic is restructured to carry less wire and to pass fewer nets,
and the band is now as low as the passing nets allow at the count of the frozen netlist. At this
height the band has about 17,000 um2 of free rows, which hold about 9,300 um2 of cells at 55%.
A top with less cell area than that leaves the band below 55%, and its utilization is reported as
measured with this count. The band is never filled to reach the target.

Keep-out and corridors
----------------------

``flow/floorplan_attribute_cache.tcl`` computes the keep-out from the die: centred at 40% of the
tile width and at the middle of the band, snapped to the macro grid. It is made of:

- a placement blockage over the keep-out and its 2 um halo,
- routing obstructions over the 20 x 20 um on M1 to M7, which pdngen also honours, so that no
  supply strap below M8 crosses it,
- two placement blockages over the keep-out's width, from the band's south edge to the halo and
  from the halo to the north edge. They leave M2 in the corridors to the passing nets,
- rows cut over the keep-out with its halo and over the corridors, the whole band high, so that
  neither taps nor M1 and M2 rails enter them. The first top run kept the corridor rows, and its
  taps there stood inside the corridor blockages, which failed the placement check
  (``runs/top_place.rst``).

M8 and M9 pass over the keep-out.

Slice floorplan
---------------

The four memories stand in two columns along the west and east edges, 8.64 um below the north
edge so that a strip of logic runs along it above them. The tag memories are at the north end of
each column, the record memories below them, 2 um apart. The kit's memory pins are all on the west
edge, so the west column is mirrored (MY) and both columns face the logic in the middle. Ways 0
and 1 (the first tag and record memories by name) are in the west column. Positions are snapped
to 0.432 um in x and 2.16 um in y, which keeps them on the site, row and M4 track grids.

All slice pins are on the north edge, on M5 and M3. The script places the four copies of the
slice as the top will and excludes the stretch of edge under the keep-out and its halo in any
copy. Only slice 1 is under it. Pins are placed twice: once at the floorplan and again after the
first global placement, when they follow their cells.

Top floorplan
-------------

The slices are placed by name (``u_slice0`` to ``u_slice3``, west to east) at the west margin and
one channel apart, on the south margin. The four regfiles stand east of the keep-out's halo,
centred on the band, in two back-to-back pairs in the order of their instance names: regfiles 0
and 1 (the low and high halves of slots 0 to 127), then 2 and 3. The first of each pair is R0,
with its pins on its west edge, the second mirrored (MY), with its pins on its east edge; the
backs of a pair are 4.32 um apart, and each pin edge faces a channel of 12.96 um (twice that
between the pairs). A single row 4.32 um apart with every pin edge facing east left three pin
edges facing a 4.32 um channel, and the global router's overflow at the row's east end
(``runs/top_route.rst``).

======================== ======================================= =========
pins                     edge and span                           layers
======================== ======================================= =========
``cand_*``               west, over the band                     M4, M6
``res_*``                east, over the band                     M4, M6
``l1_*``, ``clk_core``   north, from the keep-out's halo east    M5, M7
``rst_core_n``, scan     north, west of the keep-out's halo      M5, M7
``ring_*``, ``clk_ring``,
``rst_ring_n``           west, 1.08 to 20 um from the southwest  M4, M6
======================== ======================================= =========

Scan
----

Synthesis maps every flop to DFFHQN (DFFHQx4 has no scan twin and is not used).
``flow/scan_swap.tcl`` replaces each DFFHQNxN by SDFHxN under the same name and joins SE to
``scan_en``. After the first global placement ``flow/scan_stitch.tcl`` stitches the chains by
location: each clock domain gets its share of the scan ports, its flops are taken in a serpentine
over bands of ten rows, and the order is cut into equal chains from ``scan_in[i]`` to
``scan_out[i]``. A chain never ends on a synchronizer's first stage. SDFH has only QN, so every
chain inverts at each flop. Lockup latches are not needed inside a level, since each chain stays in
one domain.

Power grid
----------

=========== ================================ =======================================
level       layer                            width, pitch
=========== ================================ =======================================
slice       M1, M2 rails                     0.018 um on every row
slice       M5 straps                        0.12 um, 5.4 um
slice       M6 straps, supply pins           0.288 um, 5.4 um
slice       memories                         their M4 bars joined to the M5 straps
top         M1, M2 rails                     in the band and channels
top         M5, M6 straps                    as in the slice
top         M7 straps                        0.544 um, 10.8 um, off the keep-out
top         M8, M9 mesh, M9 supply pins      1.6 um, 21.6 um, over the whole tile
top         slices                           their M6 pins joined to the M7 straps
top         regfiles                         their M4 bars joined to the M5 straps
=========== ================================ =======================================

The M6 to M7 and M8 to M9 connections use a cut pitch of 0.078 and 0.114 um, so that the via arrays
keep the rule deck's spacing. M8 and M9 get a resistance of 8.4e-3 and 8.9e-3 ohm per square in the
flow, since the kit's table has none for them. Static IR drop has not been analysed yet.

Layers
------

====================== ============== =====================================
level                  signal routing supply
====================== ============== =====================================
slice                  M2 to M6       M1, M2, M5, M6
top                    M2 to M7       M1, M2, M5 to M9
====================== ============== =====================================

The slice's abstract blocks M1 to M6 over its whole outline, so that the top routes over the slices
on M7 only.

Measured after placement
------------------------

Both levels were placed with ideal clocks (``runs/runs.csv``, runs 3 and 5). Timing is at SS with
5% OCV, 10% on the memories and 35 ps of setup uncertainty.

=============================== ==================== ======================
figure                          slice                top
=============================== ==================== ======================
outline                         87.696 x 187.920 um  377.568 x 302.400 um
standard cells                  43,638               191,977
standard-cell area              5,841.3 um2          23,328.9 um2
utilization of the free rows    50.3%                62.9% (band)
WNS, TNS                        +6.6 ps, 0           -602.1 ps, -724,360 ps
global-route overflow           0                    see ``runs/runs.csv``
nets passing the keep-out       n/a                  3,116
=============================== ==================== ======================

The slice meets 53% once the tree and hold repair add their cells. The band is over 55% because
the top RTL grew after the band height was set, and the passing nets are more than the count by
unit since the placer spreads the ordering table over the whole band.
