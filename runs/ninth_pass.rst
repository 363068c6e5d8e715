Ninth pass: the top's ECO stage again on run 70's route, to final views and sign-off
=====================================================================================

Run 71 in ``runs.csv``. The machine and its build folder were kept from the eighth pass, so run
70's databases up to its first router iteration (``7_route.odb``) were still there, made by the
same commands. Run 71 is the top's ECO stage and everything after it, on that database: the same
tree, global route and first router iteration as run 70, and the slice of run 68 in all four
positions.

Changes to the ECO stage
------------------------

From run 70's counts (``runs/eighth_pass.rst``):

- The fresh route is bounded at 23 iterations (0 to 22) at the top, where run 70 stood at 67
  markers after about 2 h 20 min; its next four iterations gave 64, 61, 61 and 61 at 2 to 7
  minutes each. The slice keeps its bound of 40.
- The markers left are repaired by the cell-move repair (``flow/eco_move.tcl``) twice at the top,
  with 10 router iterations each (run 66's one repair of 20 iterations on the routed top took
  about 75 minutes); the slice keeps three repairs of 20.
- The database after the repairs and before the route is kept (``7_2_eco_repaired.odb``), and
  ``ECO_RESUME=route`` starts the stage from it; the route after each attempt that left markers is
  kept for ``ECO_RESUME=1``.
- The fresh route writes its markers after every iteration, so that a long route can be read
  while it runs.
- Markers left after the last repair no longer stop the stage: the database is kept and the
  markers are written to ``reports/eco_markers_left.rpt``, so that the final views and sign-off
  measure the layout. Sign-off's routing and drc judge it, and a route with markers is not signed
  off. A marker with no cell at it, or a cell that legalisation puts back both ways, is reported
  and left; the repair stops only if no cell moves at all.

The slice's ECO stage reads the same two files, so its stamp no longer matches run 68's final
views. Run 68's fresh route ended with no marker at its first attempt, so none of the changed code
but the per-iteration marker reports would have run at the slice; the slice's stage was not run
again in this pass, and make was given ``-o build/attribute_slice/7_2_eco.odb`` (and ``-o
build/attribute_cache/7_route.odb``) so that it kept both databases as they were.

The first start of the stage was stopped three minutes into its route to change the repair
count; its repairs had written ``7_2_eco_repaired.odb``, and the second start resumed from it
with ``ECO_RESUME=route``.

The ECO's repairs
-----------------

The same as run 70's, figure for figure (-94.0 ps of setup, TNS -20,122.1 ps, hold -26.4 ps on
the extracted wires of the first iteration; 684 hold buffers; setup rounds -27.7, +10.1 and +20.0
ps; 10,770 nets changed, the wires of 81,827 destroyed), since the database and thread counts were
the same.

The fresh route
---------------

The route repeated run 70's counts, iteration for iteration (54,830 / 18,237 / ... / 724 at the
ninth). The markers of the ninth iteration lie almost all in one 20 x 40 um patch of the band,
x 40 to 60 um and y 280 to 320 um, inside ``u_candidate_input`` west of the keep-out (386 and 337
of 724 in its two 20 um rows; one elsewhere): M2 to M5 end-of-line keep-outs, shorts and
spacings. The patch is not dense in cells: 39.4% and 36.9% cell area in the 10 um bins at x 50 um, y 280
and 290 um, against 67 to 70% at the west edge over the ``cand_*`` pins (x 0 to 10 um), which
route clean; both have about 2,000 to 2,400 cell pins per bin. Its cells are buffers and wide and-or gates (407 BUFx2, 302 OA22x2, 199 OAI22x1, 169
OA33x2, 124 AND4x1 of about 2,500 cells, nearly all in ``u_candidate_input``). That points to wire
demand through the patch rather than pin access; the global route's congestion there was not
read in this pass. Run 66's last marker was in the same unit,
near the west pins.
