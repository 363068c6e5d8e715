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

The route bounded at ``-droute_end_iter 23`` ran 24 iterations (0 to 23) in about 2 h 35 min on
12 threads and ended at 64 markers on 39 nets, all but one in that patch::

    eco: detailed route attempt 1 ended with 64 markers on 39 nets

    Viol/Layer          M2     M3     M5
    EOL                 10      1      1
    Metal Spacing        2      7      0
    Short                4      3      0
    eolKeepOut          30      3      3

The cell-move repair
--------------------

The repair moved 64 cells by four sites (0.216 um), all in ``u_candidate_input``; one marker had
no cell within 0.3 um and one cell was legalised back both ways::

    eco_move: 64 cells moved at 64 markers
    eco: 64 markers: 281 signal nets of the moved cells and the markers to be routed again

Routing those 281 nets again on the routed database counted 6,316, 2,092, 1,657, 900, 755, 635,
459, 374 and 255 markers in nine of its ten iterations (about 30 minutes). The moved cells stayed
in the same crowded patch, and the repair was 191 markers behind the route it started from with
one iteration to go, so it was stopped. This is the third time that a repair of the routed top
near the west of ``u_candidate_input`` has restarted the router at thousands of markers (runs 66
and 70 in ``runs/seventh_pass.rst`` and here): moving cells a few sites, or routing their nets
again, does not relieve a patch whose trouble is the wire through it.

The top's ECO stage now takes no cell-move repair (``eco_repairs`` 0 at the top in
``flow/eco.tcl``) and keeps what the bounded route leaves. The stage was resumed from the kept
64-marker route (``ECO_RESUME=1``); its first router iteration on the kept wires found the same
64 markers, and the stage wrote them to ``reports/eco_markers_left.rpt`` and saved::

    eco: detailed route attempt 1 ended with 64 markers on 39 nets
    eco: WARNING: 64 markers left after 0 repairs of the route; the route is not converged (reports/eco_markers_left.rpt)
    [INFO ANT-0002] Found 0 net violations.

Threshold swaps, and the wires they lost
----------------------------------------

The fresh route took setup from the +20.0 ps that the ECO's repairs had reached on the first
iteration's wires to -40.3 ps (TNS -865.2 ps, 87 endpoints) on its own extracted wires, with hold
+8.4 ps. The threshold-swap stage then swapped 77 cells::

    vt_swap: 77 cells swapped
    worst slack max -11.30
    worst slack min 8.38
    tns max -25.40

Its final views read -7.9 ps of setup, and sign-off on them (stopped after 20 minutes, when the
fault below was clear) failed parasitics and lvs::

    FAIL  parasitics   0 of 3 items passed, 995 s
            fail SS: 351 of 91739 loaded nets have no or partial parasitics (unrouted or open?): net19997, net17384, ...
    FAIL  lvs          4 of 7 items passed, 996 s
            fail opens: 351 of 91795 nets open: net17384 (place17409/A on M1 at 210.960 259.938 um does not reach u_ordering_table/_36451_/A), ...

The 351 nets are those of the swapped cells. They have wires in ``7_2_eco.odb`` and none in
``7_3_vt_swap.odb``: closing the incremental global-route session that the stage opens around its
swaps (since run 70's probe, to avoid a crash in the router's dirty-net callback) destroyed the
detailed wires of every net that the swaps had marked dirty. The stage's comment said that the
wires stay as routed; that was not checked, and the probes of the eighth pass signed nothing off.
The -7.9 ps, and that sign-off's other figures, are of a database with open nets and stand for
nothing. The stage now counts the nets with wires before and after and stops if any is lost,
which this database would have done, and it is left out (``TOP_VT_SWAP ?= 0``): the top's final
views come from the ECO stage, as the slice's do.

Final views and sign-off
------------------------

The final views come from the ECO stage (``7_2_eco.odb``): -40.3 ps of setup (TNS -865.2 ps) and
-1.0 ps of hold in the final stage's report. ``signoff run -j 10 --record
signoff/attribute_cache.toml`` on them, with the pending rows of this pass (excerpt in
``runs/signoff_attribute_cache.txt`` where the run ended before the landing; otherwise its lines
here are as far as it had gone)::

    OPEN  slack        41 of 42 items passed
            fail setup/func/SS: -0.040256 ns (at least 0), u_ordering_table/g_direct_stage[1].u_stage_gate.enable$_SDFF_PN0_/QN to u_ordering_table/rf_offer_seq_next_q[15]$_DFF_P_/D; 59 of 30124 endpoints miss, by 0.8652 ns in all
    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 62 pins over; worst wire28627/A 0.5738 ns (at most 0.32)
    FAIL  lvs          6 of 7 items passed
            fail shorts: 6 shorts: VDD to u_candidate_input/_02232_ to u_candidate_input/_15136_, ...
    FAIL  drc          3 of 4 items passed, 3170 s
            fail rule/M5.S.2: 2 of 'Min. vertical spacing between M5 : 40nm' at (56.03, 300.18) in attribute_cache, (56.03, 300.21) in attribute_cache; stock blocks have none
    PASS  ir           2 of 2 items passed, 4099 s
    PASS  parasitics, corners, power, macros, crossings, equiv, grid, rtl, placement, structure, design, lock

Hold is met at sign-off in both modes at every corner. The lvs and drc rows were added to the pending list
after this run, so this run reads them as FAIL. The run had not ended (routing, clocks, sdc,
exceptions, constrained and levels were still running after 68 minutes) when this pass landed.

The project's checks on runs 68 and 71:

- ``make flat-timing``: func SS setup -40.3 ps and hold +12.2 ps; func FF hold -14.3 ps at
  ``res_data[36]``; shift hold -38.5 ps at SS and -23.2 ps at FF in ``u_candidate_input``; every
  slice port bit within its version 2 budget at every instance in both modes at SS and FF.
- ``make clock-report``: 15 of 24 port groups over 30 ps at SS, from -72.8 ps (``u_slice0``'s
  ``fill_data[10]``: band 418.8 ps, slice 491.6 ps) to +24.6 ps.
- ``make check-targets``: the slice as in run 68 (utilization 53.5%, listed); the top passes every
  floorplan item but the tile ratio (1.001), with the band at 35.4% of its free rows and 1,121 nets
  past the keep-out, and SLVT 4.0%. Its IR item needs sign-off's report and was run before it.
- ``make exception-review``: REVIEW PASS for every mode of both levels.
- ``make scan-sim-final``: the slice's ten chains pass; the top's stopped with ``scan: no model for
  ICGx3_ASAP7_75t_L`` (the ECO sizes clock gates up), and models of the larger gates were added.

What was not run
----------------

- The top's sign-off to its end (routing, clocks, sdc, exceptions, constrained, levels), the target checks' IR item and the top's scan shift simulation
  with the new models, where this record does not give them.
- ``make handoff SLICE_RUN=68 TOP_RUN=71``.
- The threshold-swap stage's new wire check on a bad input: it would have stopped run 71's stage,
  but it has not been run.
- A clean ``make signoff`` from an empty build folder.

What follows
------------

- A density bound over the crowded patch of ``u_candidate_input`` at placement, so that the top's
  route converges there; it needs the top placed and routed again (about six hours here).
- Threshold swaps that keep the wires: swap with the global router's callbacks out of the way, or
  route the swapped nets again.
