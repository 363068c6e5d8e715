Fourth pass: the slice at the derived outline
=============================================

The outline was derived again from routed cell areas (Implementation plan, section Outline from
routed cell areas): the slice is 80.352 x 216.000 um, the band 61.56 um high and the tile 348.192 x
278.640 um, 97,020 um2 against the top's goal of at most 100,300 um2. The slice was placed at the
new outline with the same scripts and the version 1 budgets. Runs 54 onwards in ``runs/runs.csv``.

Global route beside the keep-out's pin gap
------------------------------------------

Where the keep-out stands over slice 1, the north edge of every copy has no pins from 36.56 to
60.56 um. Run 54 stopped in global route after 100 extra iterations::

    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

with one overflow on M5 and one on M6 at x 33.6 um, y 214 um, just west of the gap. Its clock tree
had +14.1 ps of setup and +7.3 ps of hold with 2,113 hold buffers.

Run 55 lowered the reserve of M5 and M6 to 0.05 (``flow/settings/attribute_slice_back_end.tcl``),
since no cell pin sits on them. The tree came out at +1.8 ps setup and +5.8 ps hold with 2,359 hold
buffers. Global route still needed its extra iterations, and after the first 100 it took the
non-default rule off two clock nets and started again::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_slice_input.u_replay_skid.entry0_clk

The run was stopped there after 13 minutes. The pins show the cause. The pin placer puts each pin
near its cells, and the tag memories fill the west end of the slice up to y 205.2 um, so no pin sat
from x 0 to 16 um and 350 of the 554 signal pins sat in the 20 um from x 16 to 36 um, beside the
gap. Their wires fan out on M4 to M6 in the strip above the memories.

========================= =================== ===================
pins on the north edge    x 0 to 16 um        x 16 to 36.56 um
========================= =================== ===================
run 55 (two tracks apart) 1                   about 350
========================= =================== ===================

The pins are now at least 0.16 um apart on each layer (``pin_min_distance``), which leaves 594
places for the 554 pins and so spreads them over the whole edge beside the gap (run 56).

Run 56 placed 554 pins in 594 places on the edge. Its tree came out at +6.9 ps setup and +6.4 ps
hold with 2,730 hold buffers, and global route ended without overflow after 19 extra iterations
(369,053 um; M2 56.9% and M3 59.1% of their derated resources), at -27.4 ps setup and +2.6 ps hold
on the router's wires.

The slice signed off at the new outline
---------------------------------------

Run 56 went on through detailed route (11,155, 1,278, 806, 14, 2, 2 and 0 markers) and the ECO
stage, whose setup repair took the extracted wires from -14.1 to +16.0 ps with 43 sizings and 10
pin swaps. The stage's fresh route then moved the worst setup to -6.0 ps, and sign-off failed
slack on five setup endpoints and one hold endpoint::

    fail setup/func/SS: -0.00595 ns (at least 0), u_slice_input.u_replay_skid.occupied_q[0]$_SDFF_PN0_/QN to u_interpolator.u_one_minus_b1/sum_high_carry_q[11]$_DFF_P_/D; 5 of 12807 endpoints miss, by 0.016 ns in all
    fail hold/func/FF: -0.000155 ns (at least 0), rpl_seq[3] to u_slice_input.u_replay_skid.entry1_q[87]$_DFF_P_/D; 1 of 12807 endpoints miss, by 0.000155 ns in all

The fresh route has now moved the worst setup by -9.7, -12.6 and -22.0 ps in three runs, and the
hold path from ``rpl_seq[3]`` lost 8.2 ps. The ECO stage aims 30 ps above the setup target and
14 ps above the hold target for the slice (``flow/eco.tcl``), and the stage was run again on run
56's routed database (run 59).

============================== ================== ==================
figure                         run 56             run 59
============================== ================== ==================
ECO hold buffers               49                 36
setup on the extracted wires   +16.0 ps           +30.4 ps
fresh route markers            to 0               11,128 to 0
final views, flow's setup      -6.0 ps            +5.1 ps
sign-off setup at SS           -5.95 ps           +5.1 ps
sign-off hold at FF            -0.2 ps            +4.1 ps
sign-off                       FAIL (slack)       **SIGNOFF PASS**
============================== ================== ==================

``signoff run signoff/attribute_slice.toml`` on run 59's final views ends SIGNOFF PASS with 26
checks passed (``runs/signoff_attribute_slice.txt``). The cell area is 6,585 um2, 53.4% of the
12,465 um2 of free rows against 53%, which stays listed. The slice's views of run 59 were not yet
read by any top: run 57 and the tree stages below read run 56's.


The restructured top at the derived outline
-------------------------------------------

The restructured ordering and allocation (Top-level units) synthesizes to 71,892 cells against
85,240 before and the specification's 51,000. It was placed at the derived outline with the routed
slice views of run 56 (run 57), after two trial placements on the slice's early views in
``runs/top_trial.rst`` (trial A with the RTL before the restructure, trial B with the restructured
one).

================================== ================== ================== ==================
figure                             run 51 (old RTL,   trial B            run 57
                                   111.2 um band)     (early views)      (routed views)
================================== ================== ================== ==================
synthesized cells                  85,240             72,443             71,892
placed cells                       NA                 76,091             73,449
band utilization at placement      35.4% (run 45)     68.7%              66.4%
padded fill west / east of the     NA                 46.7% / 94.0%      46.7% / 93.3%
keep-out
setup at SS, ideal clocks          NA                 -73.4 ps           -79.6 ps
nets past the keep-out, placed     3,116 (run 5)      1,871              NA
band wire per um2 of free rows     46.0 (run 47)      98.7               NA
band wire per um2 of cell area     118.1 (run 47)     143.5              NA
================================== ================== ================== ==================

The restructure removed the fifth counter read, the slow search and the WAKE comparators, and it
registers every slice output before the band uses it. It did not reach either aim. Synthesis of
each unit with one part removed puts the per-ray allocation counters at about 10,400 cells, the
commit counters with their done flags at about 12,200 and the slot keys with their search at about
14,200, so the ordering state alone takes 36,800 of a unit budget of 46,000 (Top-level units,
section Size and timing). The wire per um2 of cell area rose, because the same reads and searches
now serve fewer cells: ``u_ordering_table`` carries 625,009 um and ``u_candidate_input`` 317,233 um
of trial B's 1,663,294 um of guides, and nets inside the units are 71% of it. These trial figures
are global routes over a band that overflows (83,259), so they overstate what a routable
placement would need. They are still about three times the slice's 29 um per um2 of free rows.

The tree stage of run 57's placement first put eight delay buffers on each side of the balance
between the band's registers and the slices' in turn (run 58, stopped): a BUFx4 adds about 24 ps,
and the loop's window was 10 ps. It now stops at the first change of side. Run 60 then built the
tree (band 462.6 ps against the slices' 444.3 ps), repaired setup on 25 of 514 endpoints to
-73.2 ps and hold with 4,776 buffers, and failed in legalisation::

    [INFO DPL-0035]  u_ordering_table/done_key_q\[3824\]$_DFF_P_
    [ERROR DPL-0036] Detailed placement failed.

The east side of the keep-out, 93.3% full with padding before the tree, had no room for the hold
buffers, as in trial B (``runs/top_trial.rst``).

A taller band, as a trial
-------------------------

To see what the restructured top needs, run 61 placed the same netlist at a 72.36 um band, the
height that its placed cells need at 55%, by setting the tile's aspect to 1.2029 in a scratch
checkout (the tile is then 348.192 x 289.440 um, not 5:4, and the slices keep run 56's views).

========================================= ================== ==================
figure                                    run 57 / 60        run 61
========================================= ================== ==================
band                                      61.56 um           72.36 um
band utilization at placement             66.4%              57.0%
padded fill west / east of the keep-out   46.7% / 93.3%      39.4% / 76.3%
tree stage                                DPL-0036           passes, 4,410 hold buffers
setup / hold after the tree's repair      -73.2 / +8.0 ps    -148.6 / +5.8 ps
cells over free rows after the tree       NA                 64.9%
global-route overflow                     NA                 27,096 (M4 14,453)
band wire per um2 of free rows            NA                 84.2 um
band wire per um2 of cell area            NA                 129.7 um
nets past the keep-out, placed            NA                 1,779 (at most 1,549)
========================================= ================== ==================

At 129.7 um of wire per um2 of cells, the slice's 29 um per um2 of free rows would be reached at
about 22% utilization. The restructured top therefore misses the wire aim by the same factor as
the top before it, and its band would need about 2.5 times run 61's free rows to route. That
outline was not built: its die of about 150,000 um2 is far above the goal, and the cause is the
logic, not the floorplan (Top-level units, section Size and timing). No detailed route was started
on either band.

What was not run
----------------

- The top's detailed route, ECO stage, final views, GDS and sign-off on the restructured RTL.
- The flat timing, the clock report, the target checks of the top and the scan simulation on
  final databases, and so the version 2 rebudget of the slice ports.
- A second attempt at the top's size beyond the restructure. A bounded priority for parked
  chains was tried for ``long_stream`` and not taken (Agrimony-LSC testbench, Listed misses).
