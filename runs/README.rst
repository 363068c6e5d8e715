Runs
====

Each row of ``runs.csv`` is one run of the flow at one level, as reported by ``flow/report.tcl``
(``build/LEVEL/5_place.metrics``). Setup figures are at the SS corner with ideal clocks, 5% OCV on
cells and nets, 10% on the memory macros and 35 ps of setup uncertainty. Hold is at the FF corner,
also with ideal clocks, and means little before the clock tree. Overflow is the global router's
total overflow on the level's routing layers after placement. Utilization is standard-cell area,
taps included, over the rows left free by macros, halos, the keep-out and the corridor blockages.
Rows of the later stages (``6_cts``, ``7_1_global_route``, ``7_route``, ``final``) take the figures
from the stage's own log: propagated clocks, setup over both corners' worst and hold at FF, with
the parasitics that the stage had (placement estimate, global routes, or the extracted SPEF).

Runs that decided something have a record beside this file. Pictures of the placed levels are
``attribute_slice_place.png`` and ``attribute_cache_place.png``. Cells are coloured by their
first level of hierarchy, macros are dark grey, blockages hatched red and signal pins red.

========================= ==============================================================
record                    decision
========================= ==============================================================
``slice_outline.rst``     the slice outline follows its measured cells, not the plan's
``band_height.rst``       the band height follows the top's cell area, not the traffic
``ci_checks.rst``         how the CI checks read unconstrained endpoints and supplies
``top_first_place.rst``   the top's repair works on 5% of the violating endpoints
``top_place.rst``         the top placed on the designed floorplan, and what it leaves
``top_area.rst``          sequence-number ordering halves the top, but is not taken yet
``cell_counts.rst``       the miss buffer depth of 8, from the first slice synthesis
``top_lean.rst``          the lean top: one-hot table reads and registered picks, 844 ps
``slice_clock_tree.rst``  scan chains grouped by clock net, memories on the register tree
``checks.rst``            the project's own checks and flat timing, with their bad cases
``coverage.rst``          coverage, mutants and the four-state reset check
``synthesis_reading.rst`` a lane choice that Yosys read differently cut throughput to 1.3
``top_clock_tree.rst``    the slice pins' feed from the root is 750 ps slow, tree not kept
``slice_route.rst``       the slice's detailed route: M2 markers and hours of iterations
``slice_signoff.rst``     the slice's first whole sign-off run, and its five failures
``top_route.rst``         the top's global route: clock rules off, the regfile row's overflow
``second_pass.rst``       both levels rebuilt after the reset fix, with the sign-off fixes
========================= ==============================================================
