Eighth pass: the slice signed off under version 2, and the top rebuilt on it
============================================================================

Runs 68 to 70 in ``runs.csv``. The pass started on a new machine with an empty build folder, so
every database was built again from the committed files: the slice and the top from RTL. The
slice's stages ran about five times faster than in the seventh pass (its first detailed-route
iteration took 9.4 minutes on 8 threads, against 48 before); the top's first router iteration took
about 20 minutes on 12 threads, as before.

Run 68: the slice under version 2, to sign-off
----------------------------------------------

Run 67's flow again (``make SLICE_SDC_VERSION=2``, now the default), from RTL. Up to global route
every figure equals run 67's, as the thread counts were the same: +8.3 ps at placement, +7.3 / +5.6
ps after the tree, -33.3 ps (TNS -1,920.3 ps) and 372,550 um at global route, and the same ten
chain heads (``scan heads: 10 chains led by the flop nearest to their scan_in pin``).

=============================== ================== ==================
figure                          run 59 (version 1) run 68 (version 2)
=============================== ================== ==================
detailed route, markers         11,155 ... 0       11,146 / 1,207 / 739 / 38 / 28 / 28 / 0
                                (run 56's)
ECO, extracted wires            not recorded       -7.3 ps, TNS -38.9 ps, hold +5.1 ps
ECO repairs                     36 hold buffers    694 hold buffers, 141 cells resized
ECO setup after repair          +30.4 ps           +30.4 ps
fresh route, markers            11,128 ... 0       11,510 / 1,287 / 980 / 157 / 37 / 12 / 11 / 11 / 5 / 0
sign-off setup at SS            +5.1 ps            +8.2 ps
sign-off hold                   +4.1 ps            +5.5 ps
cell area                       6,585.0 um2        6,595.7 um2
wire                            285,040 um         288,606 um
sign-off                        SIGNOFF PASS, 27   SIGNOFF PASS, 27
=============================== ================== ==================

The ECO figures are those that ``eco.log`` gave as the stage ran: a later ``make`` without the
hold on the slice's ECO stage (whose inputs now list ``flow/eco_move.tcl``) started that stage
again, and it was stopped after 30 minutes, before it wrote a database, but the log was replaced.
The final views were not touched (their stamps and dates are those of the first run), and the
sign-off ran on them. The hold repair aims at 14 ps at FF, and the version 2 constraints give the
input ports their minimum delays, so many more endpoints were under the margin than in run 59.

``make slice-v2-timing`` on the final views passes in both modes at both corners::

    SLACK attribute_slice.v2.func.sdc SS setup 8.2 ps
    SLACK attribute_slice.v2.func.sdc FF hold 6.9 ps
    SLACK attribute_slice.v2.shift.sdc SS hold 21.5 ps
    SLACK attribute_slice.v2.shift.sdc FF hold 10.9 ps

and ``signoff run signoff/attribute_slice.v2.toml`` ends::

    SIGNOFF PASS attribute_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

(``runs/signoff_attribute_slice.txt``).

Run 69: a trial of the top on early views
-----------------------------------------

While the slice was routed, the top was placed on the slice's views written after its tree
(``EARLY_SLICE_VIEWS=1``), to see the flow through with the new chains and to judge the tree and
the global route. Placement -2.0 ps; after the tree -18.7 ps of setup and +3.3 ps of hold with
4,180 hold buffers; global route without overflow at 1,313,891 um, -84.2 ps and hold -33.8 ps
(run 66: -86.3 and -27.1 ps). The early views put the slices' clock at 521.5 ps, 50 ps over the
routed slice's 471.1 ps, so the trial was not taken further.

Two changes to the top's last stages
------------------------------------

Run 66's fresh route ended with one M3 spacing marker, and the repairs that routed the nets around
it again restarted the router at 1,451 to 5,159 markers (``runs/seventh_pass.rst``). The ECO's
repair now moves the cells whose signal pins lie within 0.3 um of a marker by four sites away from
it, legalises them with every other cell locked, and routes only their nets and the marker's again
(``flow/eco_move.tcl``). A probe on run 68's routed slice, with a marker placed at pin B of an
AND4x1, moved that cell and an AND5x1 beside it by 0.216 um and routed their 8 nets again; the
router's first iteration left no marker within 3 um of them. It counted 245 markers elsewhere, 238
of them metal spacings between clock nets and the supply, all over the slice, on the routed
database that the probe had read back; their cause was not analysed. Run 66's resume from its kept
route found only its one marker. A marker with no cell at it stops the repair (seen on a marker inside a macro).

Run 63's fresh route took 40.4 ps of setup from what the ECO's repair had reached on the first
iteration's wires. A last stage, ``flow/vt_swap.tcl`` (``7_3_vt_swap.odb``), now repairs setup on
the top's converged route by threshold swaps alone (``repair_timing -sequence vt_swap
-match_cell_footprint``): a cell of the other flavour has the same footprint and pins, so no wire
changes. The stage stops if any change is not a swap, or if hold gets worse below zero. A probe on
run 68's slice tree swapped 276 cells and took setup from -1.7 to +40.1 ps at a 40 ps margin.

Run 70: the top on the routed slice of run 68
----------------------------------------------

=================================== ================= =================
figure                              run 66            run 70
=================================== ================= =================
setup at placement                  +10.3 ps          +6.6 ps
band and slices after the tree      not recorded      480.4 / 471.1 ps
setup / hold after the tree         -12.9 / +5.1 ps   -18.6 / +3.4 ps
hold buffers in the tree stage      4,660             4,449
global-route overflow               0                 0
global-route wire                   1,313,932 um      1,316,807 um
setup / hold on global routes       -86.3 / -27.1 ps  -72.5 / -6.2 ps
first router iteration's markers    54,923            55,077
=================================== ================= =================

The ECO stage on the first router iteration's extracted wires started at -94.0 ps of setup
(TNS -20,122.1 ps) and -26.4 ps of hold, against -118.7 and -32.4 ps in run 66::

    [INFO RSZ-0032] Inserted 684 hold buffers.
    eco: setup round 1: worst slack -27.7 ps
    eco: setup round 2: worst slack 10.1 ps
    eco: setup round 3: worst slack 20.0 ps
    eco: 10770 nets changed
    eco: wires of 81827 nets destroyed

Round one resized 1,453 cells (1,360 of them threshold swaps), round two 807 and round three 130.

The fresh detailed route, on 12 threads, counted these markers in its first fourteen iterations
(about 1 h 45 min; run 66: 56,546 / 18,045 / 15,752 / 2,340 / 894 / 603 / 508 / 399 / 290 / 235 /
214 / 159 / 159 / 131)::

    54830 18237 16845 3037 1727 1238 945 770 724 587 421 386 287 237 198 191 184 184 118 94 81 68 67

From about the twelfth iteration on, the router ran on one thread for most of each iteration
(load average 1.1 on 15 cores), at 4 to 8 minutes an iteration against 2 to 4 in run 66. At 67
markers after 23 iterations (about 2 h 30 min) the route could not reach its bound of 40, the
threshold swaps, final views and a sign-off within the working session, and it was left to end
with it. Run 70 has no final views, threshold swaps or sign-off.

The threshold-swap stage, tried on run 70's first router iteration (``7_route.odb``, before the
ECO's repairs), stopped with signal 11 in ``grt::GlobalRouter::addDirtyNet``, called from
``dbInst::swapMaster`` on the first swap. The stage now opens an incremental global-route session
around its repair, as the ECO stage does; the wires are not touched, and only the swapped cells'
guides are refreshed. Run again on the same database::

    [INFO RSZ-0051] Resized 944 instances: 0 up, 0 up match, 0 down, 944 VT
    vt_swap: 944 cells swapped
    worst slack max -48.77
    worst slack min -26.36
    tns max -1173.53

that is, -94.0 to -48.8 ps (TNS -20,122.1 to -1,173.5 ps) by swaps alone, with hold unchanged. On
run 68's routed slice it swapped 2 cells (+8.2 to +11.2 ps). Neither probe's database was kept or
signed off.

What was not run
----------------

- Run 70's final views, its threshold-swap stage on the converged route, its sign-off, the flat
  timing of both levels, the clock report and the target checks on them, and ``make handoff``.
- The cell-move repair on a top marker: the probe above was on the slice.
- A clean ``make signoff`` from an empty build folder: run 68 and run 70 were built from the
  committed files by make, but in steps, with the commits of this pass landing between them.

What follows
------------

- Run 70 again from its ECO stage on a machine that keeps the build: the tree, global route and
  first router iteration are made by the same commands. The fresh route's late iterations ran on
  one thread here, so a lower bound than 40 iterations, with the cell-move repair taking the last
  markers, would end the stage sooner; that bound is to be chosen from this route's counts.
- The ECO stage writes no database between its repairs and its route, so a stopped route repeats
  the repairs (about 25 minutes on the top).
