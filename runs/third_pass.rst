Third pass: both levels rebuilt from an empty build folder
==========================================================

Every stage of both levels was run again by make from an empty build folder on a new machine,
with the flow changes below, each taken from a failure of the second pass
(``runs/second_pass.rst``). Runs 36 onwards in ``runs/runs.csv``. The slice's stages ran at the
default of 6 threads (8 for the detailed route), like the top's.

Changes from the second pass
----------------------------

================================== ===============================================================
change                             from
================================== ===============================================================
each slice memory gets a clock     the low attribute memory's leaf held ten clock pins at 64.0 ps
buffer of its own                  at TT behind a BUFx24 (run 34)
(``memory_clock_buffers``)
the scan enable's repair aims 20%  21 scan-enable pins at 0.337 ns at FF against 0.32 (run 34)
under the slew limit
the top's regfiles in two          120 of 139 global-route overflows at the east end of the
back-to-back pairs, each pin edge  regfile row, where three pin edges faced 4.32 um channels
facing a 12.96 um channel          (``runs/top_route.rst``)
the router's markers written after a bounded or stopped route left no places of its markers
every iteration
================================== ===============================================================

The slice
---------

========================= ======================================================================
stage                     figures
========================= ======================================================================
clock tree (run 36)       +39.9 ps setup at SS, +6.9 ps hold at FF; four memory clock buffers
                          (BUFx8), each fed from its leaf's input
global route (run 37)     no overflow, 357,644 um; -6.4 ps setup and -17.9 ps hold on the
                          router's wires (-35.5 and -21.4 ps in run 28). The scan enable's repair
                          found 42 slew violations and put in 121 buffers on 41 nets
detailed route (run 38)   11,472, 1,205, 618, 2 and 0 markers, 24 minutes on 8 threads, peak
                          16.4 GB; 273,759 um and 467,725 vias
ECO (run 39)              356 hold buffers; setup -2.4 to +7.4 ps on the extracted wires by one
                          threshold swap; six inverters sized up for slew; no clock driver over
                          65 ps at SS; the fresh route ended with no marker
final views (run 39)      -2.3 ps setup (TNS -3.7 ps), +22.1 ps hold
========================= ======================================================================

``signoff run signoff/attribute_slice.toml --record`` on run 39's final views passed 26 checks and
failed one: slack, with setup -2.3 ps at SS. Clocks and electrical, which failed in run 34, now
pass: the memory leaf's ten pins are off the shared leaf, and the enable's slew is within the
limit. Routing, drc (14,472 markers in the 15 rules that the check does not judge), lvs, ir,
power (30.55 mW), gatesim (24 of 24), mutants, rtl and equiv pass as before.

The fresh detailed route of the ECO stage replaces the wires that its setup repair judged, and
moved the worst setup by -9.7 ps here (+7.4 to -2.3) and by -12.6 ps in run 34 (+1.6 to -11.0).
The ECO's setup repair of the slice now aims 15 ps above the target (``flow/eco.tcl``), and the
stage was run again from run 38's routed database (run 44): one threshold swap and one pin swap
took setup to +15.0 ps on the extracted wires, and sign-off on its final views read +20.3 ps of
setup and +6.6 ps of hold, so slack passed. That run failed one check, electrical: one inverter in
``u_miss_buffer`` (``_5077_``) at 0.3229 ns at SS against 0.32, which the fresh route had taken
over the limit after the ECO's slew sizing had passed it. The ECO now sizes slew drivers to 5%
under the limit, and the stage was run a third time (run 49).

Run 49: the ECO put in the same 356 hold buffers and swaps, and sized ten inverters up for slew,
``_5077_`` among them; its fresh route left 11,727, 1,409, 863, 15, 2, 2 and 0 markers. The final
stage read +14.3 ps of setup and +22.3 ps of hold (both corners in one session).
``signoff run signoff/attribute_slice.toml --record`` on its final views ended **SIGNOFF PASS**:
27 checks passed and seven had nothing to judge (frozen, antenna, rebuilt, levels, goals, faults,
record). Its figures, in ``runs/signoff.csv``: setup +14.3 ps at SS, hold +7.9 ps at FF, 25,958
timed endpoints, 6,473.6 um2 of cells, 276,400 um of wire, 30.55 mW at TT on the workload test.

The top
-------

========================= ======================================================================
stage                     figures
========================= ======================================================================
clock tree (run 40)       band 586.1 ps against the slices' 577.1 ps; setup -179.2 ps at SS (TNS
                          -46,321 ps, no setup repair at the top), hold -0.7 ps at FF with 5,506
                          hold buffers
global route (run 41)     21 overflows (M2 7, M4 6, M6 8) after 10 iterations with 0.15 on every
                          layer, against 288 in run 29: the regfile pairs took the hot spot away.
                          What is left lies at the west edge, x 2.8 to 7.4 um, y 210 to 222 um,
                          among the ``cand_data`` pins' buffers. 1,551,469 um; setup -410.8 ps and
                          hold -76.1 ps on the router's wires
global route probe        with the slice's reserves (M2 0.65, M3 0.5, M4 0.2, 0.15 above): 8,031
(run 42)                  overflows after 10 iterations (M4 3,300, M6 2,180, M2 1,560, M3 467,
                          M5 356, M7 168)
detailed route (run 43)   93,808 markers after the first iteration (29 minutes on 8 threads, peak
                          23.6 GB), 94,180 in run 32. Of them 25,623 eolKeepOut, 11,458 shorts,
                          5,823 rechecks, 5,717 end-of-line and 2,738 spacing on M2, and about
                          22,000 on M3 and 13,000 on M4: pin access and local crowding, not the
                          regfiles. Stopped in its second iteration
========================= ======================================================================

The band's cells fill about 35% of its free rows, but the placer's target density of 0.60 packed
them in clusters and left the rest of the band empty (``runs/attribute_cache_place.png``). The
clusters need more tracks than M2 to M4 give at the reserves that the detailed router needs, which
the probe of run 42 shows. The top is now placed at a target of 0.46, just above what its cells
with their padding take, so that they spread over the band.

Spread at 0.46 (run 45), the band's cells fill it from edge to edge (``runs/attribute_cache_place.png``),
at 35.4% of its free rows. Setup after placement is +1.9 ps with ideal clocks. After the tree (run
46) the band and the slices meet at 500.5 ps, 4,793 hold buffers went in, and setup is -121.8 ps,
58 ps better than at 0.60. The global route with 0.15 on every layer (run 47) left 66 overflows
(M4 33, M6 21, M2 8) and 1,672,391 um of wire, 8% more than at 0.60; setup on the router's wires
is -544.0 ps and hold -112.4 ps. A probe with reserves of 0.4 on M2, 0.3 on M3 and 0.2 on M4 (run
48) left 2,618 overflows, so the band has no spare tracks for a larger reserve at this size. The
detailed route of run 47 is run 50.

The top's detailed route at 0.46 (run 50)
-----------------------------------------

The first iteration left 79,195 markers in 26 minutes on 8 threads (peak 23.8 GB), 16% fewer than
at 0.60 (run 43), with the same mix: on M2 24,741 eolKeepOut, 9,944 shorts, 5,437 end-of-line,
4,963 rechecks and 2,352 spacing; about 17,000 on M3 and 9,000 on M4. Spreading the cells did not
change what the router meets. The band carries about 40 um of global-route wire per um2 of its
area (1,672,391 um over 381 x 111 um, less the keep-out and the regfiles), the slice about 21
(357,644 um over 88.6 x 192.2 um): the top's logic needs about twice the tracks per area that the
slice's does, on the same layers. The cause is the top's size, 75,429 logic cells against the
51,000 of the specification (``signoff/pending``, size), in a band whose area the outline fixes.
Within this outline neither the placement density nor the router's reserves make those tracks; a
band with more area, or a smaller top, would.

The second and third iterations left 32,426 and 31,504 markers (1 hour 22 minutes in all, peak
25.2 GB; 1,465,362 um of wire and 1,489,622 vias, no antenna violation), against 48,700 and about
49,000 at 0.60 in the second pass. The router's report of the last iteration, binned by 20 um
(``route_drc.rpt``), holds 25,936 markers, 11,750 of them on M2, 6,435 on M3 and 4,634 on M4
(Lef58EolKeepOut 10,000, shorts 6,136, spacing 3,926, end-of-line 3,735), in three places:

================================= ========= ===================================================
place, um                         markers   what is there
================================= ========= ===================================================
x 0 to 80, y 200 to 300           12,140    the west edge, where the ``cand_*`` pins and their
                                            buffers enter, and ``u_candidate_input``
x 180 to 260, y 200 to 240        7,889     below the regfile pairs and the 26 um channel
                                            between them, which two pin edges face
x 220 to 260, y 260 to 280        2,097     above the second pair
================================= ========= ===================================================

The top's routed database is dirty, and its GDS and sign-off run are made from it as it stands.

The top's sign-off (run 51)
---------------------------

``make top-gds`` streamed the top's final database (its routed database of run 50, no ECO stage)
with the slice's GDS of run 49, and ``signoff run signoff/attribute_cache.toml --record`` ran on
it whole, in both modes, in 40 minutes (``runs/signoff_attribute_cache.txt``; figures in
``runs/signoff.csv``). Verdict SIGNOFF FAIL: 17 checks passed, 11 failed and size is open.

Passed: lock, placement, design, grid, bench, crossings, coverage, parasitics, corners, power
(171.9 mW at TT on the workload test), mutants, ir (1.86% on VSS and 1.97% on VDD, at most 2%),
exceptions, constrained, sdc, levels and goals.

============ =================================================================================
check        what failed, and the cause
============ =================================================================================
slack        setup -620.4 ps at SS (``u_slice1/rsp_ray[6]`` to ``u_ordering_table/distance_q``,
             1,712 of 29,344 endpoints), -234.4 ps at TT and -30.5 ps at FF; hold -88.7 ps at
             SS, -108.4 ps at TT and -119.8 ps at FF (1,437 endpoints). No setup repair after
             placement and no ECO stage at the top.
electrical   1,742 pins over the slew limit at SS (worst 0.723 ns in ``u_ordering_table``) and
             24 drivers over the capacitance limit: no ECO stage at the top
clocks       port skew 121 ps at SS (15 of 1,547 port registers); clock-pin slew 336.8 ps at
             TT on 505 of 13,625 pins, not yet analysed
routing,     the bounded route: router violations and shorts, most at the west edge around the
drc, lvs     ``cand_*`` pins; drc fails 14 rules that stock blocks do not break; lvs finds
             1,052 shorts, VDD to VSS among them
gatesim      0 of 24: the slice's credit and miss-buffer assertions fire in ``u_slice0`` at
             about 1,000 ns from random and all-ones starts, on both of the top's netlists (seed
             2 and all zeros pass); not yet analysed
rtl          8 of 13,628 registers' next states differ from the RTL (bit 135 of the
             distributor's request queues and payload), and the slices' scan inputs differ
macros       the top was built with the slice's early LEF (after its clock tree), whose
             obstructions differ from the routed slice's in ten layers
structure    40 scan lockup latches and ``l1_req_data[37]``, a tag bit that the interface defines
             as 0, were not listed
equiv        the slices' scan inputs, which the stitching rewires, were not declared
============ =================================================================================

Structure, equiv and rtl were configuration. With the lockups and the tag bit under ``[[allow]]`` and the
slices' scan inputs held at 0 under ``[[inserted]]`` (they feed only scan paths), ``signoff run
signoff/attribute_cache.toml --only structure,equiv --out build/signoff_try/attribute_cache``
passed both (run 52), and ``--only rtl`` with an out folder of its own passed every item of rtl but
the one that asked for the pending row to go (run 53): the eight registers differed only through
the slices' scan inputs, and the row is gone. The whole top run
has not been repeated with them.

Project checks on the final databases
-------------------------------------

``make flat-timing`` (``runs/flat_timing.txt``) read both final netlists with their SPEFs, the
slice once per instance. In functional mode at SS: setup -449.6 ps and hold -134.1 ps on
``clk_core``, ``clk_ring`` met; at FF setup +64.0 ps and hold -119.8 ps. Every functional bit of
every slice port is within its budget at every instance, the least margin +49.6 ps (slice 3's
``req_b2`` at SS); the ten ``scan_in`` bits of every slice are over their budget, by 163 to 411 ps
in functional mode and by over a nanosecond in shift mode, behind the top's lockup latches. The
per-instance table of every port bus is ``runs/flat_ports.txt`` (``scripts/port_summary.py``), the
input to the one rebudget of the slice ports. ``make clock-report`` found 21 of the 24 slice port
groups over 30 ps at SS, from -124.0 ps (slice 0's requests) to +125.8 ps (slice 3's).

``make check-targets`` (``runs/check_targets.txt``): the IR drop of both levels added per rail is
2.349% on VDD and 2.249% on VSS (at most 3%); SLVT is 0.7% of the slice's cells and 0.5% of the
top's; the 5:4 tile, the slice row, the keep-out with its halo, its blockages and the absence of
any wire over it pass. Four items fail: the slice's utilization (53.7% against 53%), three of the
top's L1 pins west of the keep-out, and the commit loop (-148.8 ps in the flat timing); the band is
at 38.4%. ``make scan-sim-final`` shifted through all 10 chains of the slice's final netlist and
all 48 of the top's (with the slices' netlists inside) with no mismatch.
