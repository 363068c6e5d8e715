Seventh pass: run 66 finished, and the slice rebuilt under version 2
====================================================================

Runs 66 (its ECO stage again) and 67 in ``runs.csv``.

Run 66: the ECO's route bounded and its last markers routed again
-----------------------------------------------------------------

Run 66's ECO stage stood at one marker from its 36th route iteration to its 49th in the sixth
pass and was stopped. The stage was run again from the tree's database of run 66 with two changes
to its routing, each made when the run before had shown its cause:

1. The fresh route is bounded at 40 iterations, and its last markers are repaired on the routed
   database. The run again took the same course up to the route: setup round 1 started at
   -118.663 ps (TNS -21,466.2 ps) on the extracted wires, round 2 at -24.451 ps, as in the sixth
   pass. Its route went 159, 131 and 104 markers at iterations 12 to 14, 22 at about 20, 3 at 29 to
   32, and 1 at its 40th iteration, in about two hours on 12 threads, and the bounded route was
   kept (``7_2_eco_bounded_route.odb``). The marker:

   ::

       violation type: Metal Spacing
           srcs: net:VSS net:u_candidate_input/_03469_
           bbox = (55.4250, 304.5430) - (55.4400, 304.5440) on Layer M3

   next to pin B of ``u_candidate_input/_20857_`` (AND4x1 at 55.026, 304.29 um). Destroying that
   net's wires and routing it again on the routed database ran 20 iterations (27 minutes) and left
   2 markers of the same kind, on the same net; a second such repair was stopped.

2. The repair routes again every signal net of the cells within 3 um of each marker, and
   ``ECO_RESUME=1`` starts the stage from the kept bounded route, whose first route is then one
   pass to find its markers. From the kept route, the marker above stood again after that pass;
   401 signal nets of 119 cells were routed again, and the router's first iteration on them counted
   5,159 markers.

The stage's log of the first of these runs was replaced by the second's (``flow/stage.sh`` writes
each run's log afresh), so its figures above are those read from it while it ran.

The rerouted nets included long ones (clock and high-fanout nets that pass within 3 um), whose new
routes met wires all over the band: the repair route counted 5,159, 1,957, 1,522, then 746, 664,
554, 478, 384, 265, 209, 131, 121, 91, 86, 22, 22, 19, 18 and 10 markers in its 20 iterations
(about 75 minutes), and its next repair would have rerouted 899 nets of 304 cells. It was stopped.

3. A neighbour's net is routed again only if it has no port and all its pins lie within 10 um of
   the marker's window. From the kept route again, the router's first iteration alone found the
   same marker; 192 signal nets were routed again, and the router counted 1,451, 712, 578, 477,
   441, 353, 343, 314, 314, 314, 184, 136, 110 and 103 markers in its first fourteen iterations
   (about 70 minutes). That was too slow to end, with final views and a sign-off, within the
   working session, and the run was stopped.

The marker lies in ``u_candidate_input`` near the west edge, the band's most crowded region (the
``cand_*`` pins; 12,140 router markers there in run 50). Around it every rerouted net has to find
room among fixed neighbours, so each repair of the routed database restarts with hundreds of
markers however few nets it takes. What is left to try, for the next pass: move the cells whose
pins lie at the marker by a few sites (the marker is a spacing from the net's wire at pin B of an
AND4x1 to a VSS shape on M3) and route only their nets, or give the fresh route room in that
region before it starts (padding or a lower placement density in ``u_candidate_input`` near the
west pins). Run 66 has no final views, no sign-off and no flat run; its figures end at the
extracted wires of the sixth pass (-118.7 / -32.4 ps before the repairs, +17.1 ps after them).

Run 67: the slice under version 2, to global route
--------------------------------------------------

The slice of run 59 misses the version 2 budget of ``scan_in`` in func mode by 41.7 ps at SS on
its final views (``make slice-v2-timing``, ``runs/sixth_pass.rst``): a chain's first flop stood far
from its pin (94 ps of port wire and a 60 ps repeater on ``scan_in[3]``), and hold buffers sat on
``scan_in[5]``, put there by the minimum of 0 ps. Both causes are in the flow and the
constraints, not in the budget:

=============================== ===================================================================
change                          where
=============================== ===================================================================
the slice built with version 2  ``make SLICE_SDC_VERSION=2`` (``sdc_version`` in the Makefile);
                                signed off with ``signoff/attribute_slice.v2.toml``, whose port
                                limits are those of the v2 SDCs
chains led from their pins      ``flow/scan_heads.tcl``, after the second global placement where
                                the level's settings set ``scan_heads_near_ports`` (the slice's
                                do): of the 32 free flops nearest to each ``scan_in`` pin, the
                                nearest whose QN has 150 ps of setup slack leads the chain
scan_in minimum                 558 ps in func mode and 4,970 ps in shift mode, half a period less
                                the 30 ps skew, from the lockup latch's phase (Slice port budgets,
                                section Minimum of scan_in)
=============================== ===================================================================

The stitching runs after the first global placement, with the pins free, and the pins follow the
cells; the second placement then moved the first flops away. Choosing the head at stitching, by
distance to the pin as the first placement left it, gave heads at 64 to 117 um from the north edge
after the second placement and 24.1 to 69.8 ps of ``scan_in`` setup slack at placement. Choosing
after the second placement and swapping the chosen flop with the chain's first gave heads 1.8 to
6.4 um from the pins and 94.8 to 126.4 ps at placement, but three long scan wires a chain, one of
them 94 um on ``u_slice_input.u_lookup_skid.entry0_q[45]``, whose QN had -52 ps at placement; the
global route missed setup by 60.0 ps, 20 endpoints behind that flop. Taking the head out of its
chain, by slack as well as distance, leaves one new wire a chain:

::

    scan heads: chain 0 led by u_slice_input.u_lookup_skid.entry0_q\[121\]$_DFF_P_ from chain 6, 2.1 um from its pin, QN slack 959.2 ps
    scan heads: chain 8 led by u_slice_input.u_replay_skid.entry0_q\[51\]$_DFF_P_ from chain 5, 9.8 um from its pin, QN slack 124.1 ps
    scan heads: chain 9 led by u_slice_input.u_replay_skid.entry0_q\[53\]$_DFF_P_ from chain 5, 8.5 um from its pin, QN slack 116.7 ps

=================================== ================= ================= =====================
figure (SS, v2 func SDC)            run 59 (v1 flow)  run 67            source
=================================== ================= ================= =====================
scan_in setup at placement          24.1 to 69.8 ps   92.5 to 126.4 ps  STA on ``5_place.odb``
                                    (heads as
                                    stitched)
scan_in setup after the tree        not measured      32.8 to 71.9 ps   STA on ``6_cts.odb``
hold buffers after the tree         2,730             2,747             ``cts.log``
setup / hold after the tree         +6.9 / +6.4 ps    +7.3 / +5.6 ps    ``cts.log``
global route                        -27.4 ps,         -33.3 ps,         ``global_route.log``
                                    TNS -1,345.5 ps,  TNS -1,920.3 ps,
                                    369,053 um        372,550 um, no
                                                      overflow
=================================== ================= ================= =====================

The scan_in figures are from a short OpenSTA session on each database (placement parasitics,
ideal clocks at placement and propagated after the tree); the rest are the stages' own lines. The
worst paths at global route run inside the interpolator (``u_one_minus_b1``, products), from
``tail_barycentric_q`` and ``b0_q``, as in run 59, whose ECO stage took them to +5.1 ps at
sign-off; 11 endpoints start at ``rst_core_n``, whose version 2 budget is 390 ps against 410. The
scan shift simulation of the ten chains (613 to 620 flops) passes on the netlist of run 67's
global route (``scripts/scan_shift.sh`` with that database and its ``scan_chains.txt``).

Run 67 was stopped at global route. Its detailed route (17 GB at its peak in run 59) could not
run beside the top's ECO route (30 GB) on this machine, and the rest of its flow, the first route
and the ECO stage, takes about three hours. The slice is therefore not routed or signed off with
version 2, and the top is not built on it.
