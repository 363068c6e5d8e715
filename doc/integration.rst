Chip integration
================

The attribute cache is placed in the chip as one partition, ``attribute_cache``, a tile of
348.192 x 347.760 um. It holds four instances of one hardened slice, ``attribute_slice``, in a row
along its south edge, and a band of shared logic with four regfiles along its north edge. The chip
places the tile, connects its pins and its power pins on M9, and puts the core's droop detector and
process monitor into the keep-out that the band leaves for them. Everything else inside the tile,
the slices included, is delivered placed and routed.

``make handoff`` writes what the chip needs into ``build/handoff/`` from the final views of both
levels, with a generated ``README.rst`` that lists every file and the run it comes from. The
signed-off slice is run 75, built with version 2 of its port budgets. The top is run 75, not
signed off (see Open items and ``signoff/pending``); sections that give figures of older runs
name them.

Outline
-------

The slice outline is derived from routed cell areas (Agrimony-LSC plan, Outline from routed cell
areas). The band is not: at the derived 61.56 um the restructured top does not route, and it is
built at the 130.68 um that its routing needs, so the tile is not 5:4 and is above the die-area
goal of 100,300 um2.

================================= ===================================== =====================
figure                            as built, runs 59 and 63              derived, 5:4
================================= ===================================== =====================
slice outline                     80.352 x 216.000 um                   80.352 x 216.000 um
band height                       130.68 um                             61.56 um
tile                              348.192 x 347.760 um                  348.192 x 278.640 um
tile area                         121,088 um2                           97,020 um2
================================= ===================================== =====================

The slice outline comes from ``flow/floorplan_attribute_slice.tcl`` (cells at 53% with 14% growth
for repair and the clock tree, plus the memories with their halos and the core margins). The tile
follows from ``flow/floorplan_attribute_cache.tcl``: four slices, three 6.048 um channels, 4.32 um
margins west and east, and the height from ``tile_aspect`` snapped to the 2.16 um row pair. The
band takes what is left above the slices.

The sections below that give figures of runs 49 and 51 describe the old tile and have not yet been
measured again on runs 59 and 63, except where a figure names those runs.

Slice positions
---------------

The four slices are instances of one database. They are placed by name, west to east, all R0, on
the 1.08 um south margin. None is mirrored, so the hand-off carries one GDS, one LEF and one set
of Liberty views of the slice.

========== ================================ ================================
instance   origin, as built (run 75)        origin, old tile (run 51)
========== ================================ ================================
u_slice0   (4.320, 1.080)                   (4.320, 1.080)
u_slice1   (90.720, 1.080)                  (98.928, 1.080)
u_slice2   (177.120, 1.080)                 (193.536, 1.080)
u_slice3   (263.520, 1.080)                 (288.144, 1.080)
========== ================================ ================================

The slices sit inside the partition and are already connected to the band. The chip does not
place them or route to them. They matter to the chip only through the partition's views, which
hold them.

Pins
----

Every signal pin of the partition is on its outline, on the side that faces the block it talks to.

======================================== ================================================= ========
pins                                     edge and span                                     layers
======================================== ================================================= ========
``cand_*``                               west, over the band                               M4, M6
``res_*``                                east, over the band                               M4, M6
``l1_*``, ``clk_core``                   north, from the keep-out's halo to the east end   M5, M7
``rst_core_n``, ``scan_*``               north, from the west end to the keep-out's halo   M5, M7
``ring_*``, ``clk_ring``, ``rst_ring_n`` west, 1.08 to 20 um above the southwest corner    M4, M6
``VDD``, ``VSS``                         M9 straps over the whole tile                     M9
======================================== ================================================= ========

Pins are placed again after the first global placement so that they follow their cells. In run 51
three L1 pins (``l1_fill_data[107]``, ``l1_fill_data[31]`` and ``l1_req_data[14]``) followed
their cells to the north edge west of the keep-out (``make check-targets`` on run 51). The
positions of the rebuilt top are awaited. The chip should take them from the hand-off LEF, never
from this table.

The slice's own pins are all on its north edge, on M5 and M3. The stretch of edge that lies under
the keep-out with its halo in any of the four positions has no pins. With the derived outline that
is 36.56 to 60.56 um from the west edge of ``u_slice1``, and no other copy is under it.

Keep-out
--------

The band leaves a 20 x 20 um keep-out for the chip's droop detector and process monitor, centred
40% of the tile width from the west edge and at the middle of the band, snapped to the 0.432 um
placement grid and the 0.27 um row grid.

============================= =========================================== ============================
figure                        as built (run 75, band 130.68 um)           old tile (run 51)
============================= =========================================== ============================
keep-out, lower left          (129.168, 272.430)                          (142.560, 238.950)
keep-out, upper right         (149.168, 292.430)                          (162.560, 258.950)
halo                          2 um all round, no cells                    2 um all round, no cells
============================= =========================================== ============================

Inside the keep-out the partition has no cells and no wire of any net on M1 to M7, supplies
included. The halo holds no cells. Only the top's M8 and M9 mesh passes over it. The corridors
north and south of the keep-out, over its width, hold no cells either, so that M2 there is free
for the band's nets that pass it. ``make check-targets`` on run 51 found no cell in the keep-out
or its halo and no signal or supply wire on M1 to M7 over it.

Note that the hand-off LEF of the top, written as the slice's is with every used layer blocked over
the whole outline, also blocks the keep-out on M1 to M9. The chip's monitor and its wires must
therefore be allowed to overlap the partition's obstructions there, or the LEF must be cut open
over the keep-out before use. This is open.

Layers
------

============ ==================== ============================================
level        signal routing       supplies
============ ==================== ============================================
slice        M2 to M6             M1 and M2 rails, M5 and M6 straps
top          M2 to M7             M1 and M2 rails, M5 to M7 straps, M8 and M9
============ ==================== ============================================

The top routes over the slices on M7 only, because the slice's abstract blocks M1 to M6 over its
whole outline. The partition's abstract blocks M1 to M9 over the tile in the same way, so the
chip routes no signal across it and meets its supply at the M9 pins.

Power
-----

The partition has one supply pair, ``VDD`` and ``VSS``, with its pins on M9. The top's mesh is
1.6 um straps on M8 (horizontal) and M9 (vertical) at a pitch of 21.6 um. The first ``VSS`` strap
on M9 is centred 3.08 um from the west edge and the first ``VDD`` strap 5.08 um, so the chip's grid
meets them at those positions plus multiples of 21.6 um (run 51; the script puts the derived
tile's straps at the same offsets). The M8 and M9 straps pass over the
keep-out. Below M8 the top has M7 straps (0.544 um at 10.8 um), which take the slices' supply
through the slices' M6 straps, their supply pins.

The static IR drop limit of 3% per rail is shared between the levels, since their drops add. The
slice has 1.0% and the top 2.0% (``signoff/attribute_slice.limits.toml`` and
``signoff/attribute_cache.limits.toml``). Both figures take the nominal supply at the M9 pins,
so the chip's own drop up to those pins is outside them. The memories are counted at 3.0 mW per
``fakeram_256x128``, 1.2 mW per ``fakeram7_128x64`` and 1.8 mW per ``fakeregfile_128x64``.

========= ===================== ===================== =========================================
rail      slice (run 49)        top (run 51)          both levels, at most 3%
========= ===================== ===================== =========================================
VDD       0.379%                1.970%                2.349%
VSS       0.387%                1.862%                2.249%
========= ===================== ===================== =========================================

These figures come from ``make check-targets`` on runs 49 and 51, on the old tile; on run 75
sign-off's ir check passes at both levels, and the target check of the two drops added was not
run. In their sign-offs of run 75 the slice drew 30.78 mW at TT on the workload test and the
top 175.6 mW at TT.

Clocks
------

``clk_core`` (1.176 ns, 850 MHz) enters on the north edge east of the keep-out. The top's tree
feeds the band's registers and the clock pin of each slice, and each slice has a tree of its own
behind that pin. The top's tree is balanced against the slice's insertion delay so that the
registers on the two sides of a slice port are within 30 ps. ``clk_ring`` (5.0 ns, 200 MHz)
enters at the southwest corner, asynchronous to ``clk_core``, and feeds only the ring node. In
scan shift both run at 10 ns.

Beside each Liberty view the hand-off writes the mean clock arrival at the level's registers,
counted from its clock pin, so that the level above can balance its tree against it:

======================== ========= ========= ========= ==================================
level                    SS        TT        FF        source
======================== ========= ========= ========= ==================================
slice, from its clk pin  233.1 ps  181.2 ps  151.8 ps  run 68
top, from ``clk_core``   538.2 ps  425.3 ps  361.8 ps  run 51, with the slice of run 49
======================== ========= ========= ========= ==================================

The top of run 51 was built with the slice's early views, written after the slice's clock tree,
and its tree was balanced against their latency. The registers on either side of a slice port are
from -124.0 ps to +125.8 ps apart at SS, and 21 of 24 port groups are over 30 ps (``make clock-report`` on runs
49 and 51). The top's insertion delay therefore awaits the top rebuilt from the routed slice's
views.

Timing views
------------

Each level's Liberty view holds one clock-to-output arc per output, which OpenROAD's
``write_timing_model`` takes from the level's max path without derates, with the level's clock
tree inside it. Read for hold, such an arc is later than the level's early min path: at the
slice's outputs the early min arrival is 0.885 to 0.893 of the arc's delay at its worst output
(``make view-probe`` on run 77's slice, SS, TT and FF; ``runs/view_probe_run77.txt``). Read for
setup with a late derate of 1.05 the arc is up to 11.6 ps early at a functional output, and the
view's setup and hold checks at the inputs are the slice's own without derates, up to 35.0 ps
(setup) and 22.1 ps (hold) better than the slice is. The top's constraints therefore derate the
slice's views by 0.88 early and 1.08 late and give the slices' clock pins 35 ps more setup and
23 ps more hold uncertainty, and a level above that times the slice or the top by its views needs
the same kind of margins on them; the figures for the top's own views were not measured, and flat timing from the netlists and SPEF is the reference for hold
across either level's edge. Views are written without the constraints' output load (the views of
run 75 and earlier carried 17 fF on the slice's outputs and 5 fF on the top's, on top of the load
that the level above gives).

Resets
------

``rst_core_n`` and ``rst_ring_n`` are asynchronous active-low inputs, one per clock domain. Each
passes a two-flop synchronizer of its own clock, which asserts reset as soon as the input falls
and releases it two edges after the input rises. The slices take the band's synchronized core
reset through one more flop each, so they leave reset one cycle after the band, and their
``req_ready`` and ``rpl_ready`` stay low until then.

- Each reset must be held low for at least four cycles of its own clock.
- The order in which the two resets end is free. While ``rst_ring_n`` is low the core domain takes
  no register access from the ring.
- The L1 end of the request and fill channels must be reset by the same ``rst_core_n``, because the
  credit counter starts at zero and outstanding requests are forgotten at both ends.

The interface document gives what each reset does alone, in mid-traffic.

The constraints give the reset inputs no budget. They bound each to one core period to its
synchronizers, and ``rst_ring_n`` also to ``u_ring_ready_sync`` in ``csr_block``, with no hold
check (Slice port budgets, section Exception review).

Scan
----

Full scan covers both levels, with every flop in a chain except the four flops of the reset
synchronizers. Shift mode runs both clocks at 10 ns, and its SDCs hold SE high on the scan flops
alone, by case analysis on their pins. ``scan_en`` itself gets an input delay like the functional
inputs, since a case that reaches the clock gates' SE pins would leave every register behind a gate
untimed in sta. A chip-level shift SDC must do the same. The chains are
stitched through the slices, so the chip sees only the top's 48 chains from ``scan_in[i]`` to
``scan_out[i]``:

============= ========= ============================================================= ==========
chains        clock     contents                                                      flops
============= ========= ============================================================= ==========
0 to 39       clk_core  band flops, a lockup latch and one of the ten chains of a      813 or 814
                        slice (chains 10s to 10s+9 pass through ``u_slice<s>``)
40 to 46      clk_core  band flops only                                               813 or 814
47            clk_ring  the ring node                                                 92
============= ========= ============================================================= ==========

Each slice chain holds 619 flops (run 49), and the chain lengths above are those of run 51. The
lockup latch (DLLx1) sits wherever a chain passes from the top's tree into a slice's. Every scan flop is an SDFH with only a QN output, so a chain
inverts at every flop, and the pattern that comes out of a chain of n flops is inverted n times.
The chains of run 51 are in ``build/attribute_cache/scan_chains.txt`` of its build. ``make
scan-sim-final`` shifted through all 48 chains of run 51 with the slices' netlists of run 49 inside,
with no mismatch. The order of the rebuilt top's chains is awaited.

Port budgets of the partition
-----------------------------

The chip must meet these at the partition's pins. A budget is the delay outside the partition,
counted from the mean clock arrival at the partition's registers. Every input is driven by a
BUFx4_ASAP7_75t_R and every output carries 5 fF (``signoff/attribute_cache.limits.toml``).

====================== ===== ======================== ==================
pins                   mode  input and output, max    clock
====================== ===== ======================== ==================
``cand_*`` (west)      func  530 ps                   clk_core
``res_*`` (east)       func  470 ps                   clk_core
``l1_*`` (north)       func  640 ps                   clk_core
``ring_*`` (southwest) func  2.5 ns                   clk_ring
``scan_*``             func  40% of the period        that of the chain
``scan_*``             shift 40% of the period        that of the chain
every other port       shift 40% of the period        its own
====================== ===== ======================== ==================

Every minimum delay is 0. ``rst_core_n`` and ``rst_ring_n`` have no budget, only the bound to
their synchronizers above.

Open items
----------

The slice is signed off. ``signoff run signoff/attribute_slice.v2.toml`` on its final views gave
SIGNOFF PASS (run 75). The top is not: its sign-off on run 75 ends SIGNOFF OPEN, and its items
stand in ``signoff/pending`` with their figures:

- Size. The synthesized top has 74,047 cells against 51,000, and the ordering state's accesses
  alone keep it above 51,000 (``runs/top_structure.rst``).
- Outline. The band is 130.68 um high, the height that the top's routing needs, so the tile is
  348.192 x 347.760 um (121,088 um2), not 5:4, and above the goal of 100,300 um2. The band's cells
  fill 30.8% of its free rows at placement against 55%.
- Timing. Sign-off of run 75 misses setup by 12.7 ps at SS on 12 endpoints of
  ``u_candidate_input`` and hold by 5.6 ps at FF on one input, ``l1_fill_data[97]``. The flat
  timing of run 75 gives the same setup and hold misses of 15.6 ps at SS and 11.3 ps at FF in func
  mode on band registers fed straight from slice outputs, which the slice's views read 30 to 50 ps
  better; shift mode passes (setup +513.0 ps at SS). ``scan_in[7]`` misses its version 2 budget by
  4.5 ps at ``u_slice1``; every other slice port bit is within its budget at every instance.
- Slew. 57 pins over 0.32 ns at SS in run 75's sign-off, the worst the first buffers of the ring
  ports and ``clk_ring`` in the west margin (see ``signoff/pending``).
- Function. Four top tests fail (Agrimony-LSC testbench, Listed misses), so sign-off's bench,
  coverage, mutants and the gate-level run of ``long_stream`` fail with them.

Two items concern the hand-off itself and are not in ``signoff/pending``:

- The top's LEF blocks the keep-out on every layer (see Keep-out).
- The slice is built and signed off with version 2 of its constraints (runs 68 and 75; version 1
  in run 59), and the hand-off carries both versions. ``make flat-timing`` judges the slice ports against
  the version that the build uses, version 2 by default.

The top's views of run 75 are routed with no router marker but are not signed off, and must not be
used for the chip's sign-off.
