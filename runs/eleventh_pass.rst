Eleventh pass: bounded waits, shift constraints that time gated registers, the route patch at global route
=========================================================================================================

Run 75 in ``runs.csv``. The machine was new and its build folder empty, so both levels were built
from the committed files: the slice with ``make slice-gds slice-views``, then the top with
``make top-gds``. The pass brings three changes into one new run: the top's RTL with bounded waits
for replay reads and response offers, shift constraints that hold SE on the scan flops alone, and
the top's route patch made at the global-route stage as well as before the ECO's fresh route.

Bounded waits in the top
------------------------

Two bench runs written from the interface's rule that every accepted candidate gives exactly one
result failed on the RTL of run 74:

- ``ordering_flagged_wait``: a flagged response offer of ray 33 joined the search only while a
  regfile offer register was free, and rays 11 and 22, each with a parked chain and a hit on its
  lane in every cycle, extended both chains faster than the shared port served them. Ray 33's
  results left only when the run stopped the other rays, 1,719 cycles after its fill.
- ``replay_port_wait``: the replay urgency flag was registered for the next cycle, which is always
  the other slice pair's turn on the half, so it was wasted and the wait counter wrapped. Ray 77's
  replay read after 221 cycles, when the run stopped ray 5.

The mend (Top-level units, sections Searching for a parked successor, Parking and holding and
Regfiles): each response offer has an age, and while one is overdue (127 cycles with lane space)
the HITs of the two rays in the regfile offer registers are not parked, so both chains end; overdue
flagged offers go first among the response offers. The replay waits are counted per slice pair in
the pair's own turns, and the pair's next turn after three lost ones is urgent.

``make sim SEED=1`` (the bench built at -O0, all 26 runs):

================================ ================ ===============
figure                           run 74's RTL     run 75's RTL
================================ ================ ===============
``flagged_wait_two_lanes``       1,719 (fail)     261
``flagged_wait_four_lanes``      1,368            407
``replay_port_wait``             221 (fail)       41
``long_stream`` gaps             45 (fail)        28 (fail)
``sustained_same_ray_bursts``    1.252 (fail)     1.252 (fail)
``sustained_random_rays``        3.803 (fail)     3.803 (fail)
``two_ray_parked_chains``        0.531 (fail)     0.531 (fail)
workload, spread, hit latency    4.000, 4.000, 16 4.000, 4.000, 16
runs passing                     20 of 26         22 of 26
synthesized cells                71,860           74,047
================================ ================ ===============

Every arbitration of the top was read for the same kind of fault. One weakness is left: within a
slice pair, the choice between its two slices is kept per half, and the other pair's reads set it
too, so the six-cycle bound holds for the pair and not for each slice. The choice kept per pair
(and, in a trial of this pass, per half and pair) cost ``sustained_same_ray_bursts`` 1.252 to
1.219, a listed figure, so it was not taken. The four-lane round of ``ordering_flagged_wait``
passes its bound of 1,600 on the old RTL as well.

Shift constraints
-----------------

The three shift SDCs held ``scan_en`` at 1 by case analysis on the port. The case reached the SE pins
of the kit's clock gates, whose conditional CLK to GCLK arc then replaces the unconditional one in
OpenSTA, so every register behind a gate had no clock in shift mode and no check, with no warning.
``make shift-case`` shows it on one ICGx1_ASAP7_75t_L and one SDFHx1_ASAP7_75t_L: no path to D or SI
with the case on the port, both timed with the case on the flop's SE. The shift SDCs now hold SE on
the scan flops alone and give ``scan_en`` the tester's input delay; the exception review prints the
shift endpoint counts beside func and fails when shift mode leaves a register untimed that func
times (its case ``scan_en_at_port.shift.sdc`` fails). On run 75's final slice:

========================= ========== ==============================
mode                      endpoints  register data pins timed
========================= ========== ==============================
func                      12,979     12,761
shift, case on the port   5,590      5,378 (ci-place database)
shift, case on the SEs    13,025     12,761
========================= ========== ==============================

Sign-off's own timing had timed the gated registers before (25,958 endpoints over both modes on
run 68, 26,004 now); the fault hid them from the project's own runs and from the handed-over SDCs.

The slice
---------

The slice's RTL and flow did not change, and run 75 gave the layout of run 68 figure for figure:
372,550 um at global route with -33.3 ps, the detailed route's markers 11,146 / 1,207 / 739 / 38
/ 28 / 28 / 0, the ECO from -7.3 to +30.4 ps and its fresh route to 0 markers. ``signoff run -j 4
--record signoff/attribute_slice.v2.toml``: SIGNOFF PASS with 27 checks (setup +8.2 ps, hold +5.5
ps, 30.78 mW; ``runs/signoff_attribute_slice.txt``). ``make slice-v2-timing`` passes func and shift
at SS and FF (shift setup +2274.1 ps at SS, hold +23.2 ps at SS and +6.9 ps at FF).

A first ``make slice-v2-timing THREADS=3`` redid the slice's stages from the floorplan to the
global route and its final views, since the thread count is part of each stage's command. The
detailed route then read as up to date, so the global route's database was the same to the byte,
and a ``make slice-final slice-views`` at the default count gave views equal to the byte to those
the top was being built on. Checks on a stamped build take the default thread count.

The top: the route patch at global route
----------------------------------------

In run 74 the ECO's repairs judged the first router iteration's wires, which were routed without
the patch, and the fresh route's detours round the raised reserve then took setup to -141.9 ps
before swaps. The global-route stage now spreads the patch's cells and sets the reserve before its
own route (``route_patch_at_global_route``), so the first iteration and the repairs see the same
detours; the ECO stage makes the patch again before its fresh route. At run 75's placement the
densest 10 x 30 um windows of the band lay at x 34 to 44, y 272 to 302 um (12.9 signal pins per
um2) and x 54 to 64, y 282 to 312 um (12.6), partly outside run 71's box, so the padding box was
widened to x 30 to 64, y 266 to 320 um before the global route; the reserve stays over the strip
of run 71's last markers.

============================== ================ ================ ================
figure                         run 70/71        run 74           run 75
============================== ================ ================ ================
placement setup                                                  +9.7 ps
after the tree                 -18.6 / +3.4 ps                   -19.7 / +6.4 ps
hold buffers at the tree       4,449                             5,484
global route, stage            1,316,807 um     (as run 71)      1,294,471 um
global route setup / hold      -72.5 / -6.2 ps                   -102.3 / -10.0 ps
first router iteration         55,077 markers                    48,488 markers
ECO, extracted wires           -94.0 ps                          -126.1 ps
ECO, after three setup rounds  +20.0 ps                          +13.8 ps
cells moved by the ECO's patch                                   69 of 5,263
fresh global route                              1,347,208 um     1,298,694 um
fresh route                    64 markers       0 after 9 iter.  0 after 8 iter.
setup on the routed wires      -40.3 ps         -141.9 ps        -28.6 ps
after threshold swaps          -11.3 ps         -80.0 ps         -12.7 ps (216)
hold, final report                              -4.2 ps          +8.4 ps
============================== ================ ================ ================

The fresh route's markers by iteration were 47,821 / 12,976 / 11,201 / 637 / 76 / 31 / 31 / 0
(about 50 minutes on 12 threads). At its second iteration 4,035 of the 11,201 lay in the padding
box, most at x 20 to 60, y 260 to 300 um, south-west of the raised reserve, and the router cleared
them in the next iteration. The ECO's repairs ran on the first iteration's wires, which already went
round the reserve, and the fresh route took setup from their +13.8 ps to -28.6 ps (run 70/71: +20.0
to -40.3 ps; run 74: to -141.9 ps). The threshold swaps kept every one of the 89,791 routed nets'
wires.

Flat timing of run 75
---------------------

``make flat-timing`` on run 75's final views of both levels (FLAT FAIL):

======================== ======================================================================
run                      result
======================== ======================================================================
func SS                  setup -12.7 ps (``u_candidate_input/alloc_seq_q[285]``), hold -15.6 ps
                         (``u_ordering_table/g_response[2].capture_q[77]``); ``scan_in[7]`` over
                         its version 2 budget at ``u_slice1`` by 4.5 ps
func FF                  setup +158.2 ps, hold -11.3 ps (``u_ordering_table/arrived_seq[12]``);
                         every port bit within its budget
shift SS                 setup +513.0 ps, hold -15.6 ps; ``scan_en`` over its budget at every
                         slice instance, by 139.4 ps at ``u_slice0`` to 1,261.4 ps at ``u_slice3``
======================== ======================================================================

``scan_en`` is a timed shift input of the slice only since the shift constraints hold SE on the scan
flops alone. Its 4,890 ps is the functional inputs' budget reused; the top's scan-enable tree
reaches the slices 5,338 to 6,151 ps after the edge. Deriving it as the other version 2 budgets
were, and signing the slice off with it, is left open (``slice_port_budgets_flat`` in
``signoff/pending``).

``make exception-review`` on run 75's final netlists: REVIEW PASS for every constraint file. The
top times 30,831 endpoints in func and 31,703 in shift, 29,461 register data pins in both (the old
shift form gave 7,031 against 29,980); the slice 12,979 and 13,025, 12,761 register data pins in
both.

Sign-off of run 75
------------------

``signoff run signoff/attribute_cache.toml -j 10 --record`` on run 75 (about 57 minutes; verdict
lines in ``runs/signoff_attribute_cache.txt``): **SIGNOFF OPEN**, 21 checks passed, routing, drc,
lvs, clocks, power and ir among them; open: size, slack, electrical, bench, coverage, mutants,
gatesim and the die-area goal, each under its pending row.

============================== ===================================== =========================
item                           run 75                                run 74
============================== ===================================== =========================
cells, buffers and ties aside  65,616                                63,867
setup, func SS                 -12.7 ps, 12 of 30,194 endpoints,     -80.0 ps, 314 endpoints
                               45.2 ps in all
                               (``u_candidate_input/fresh_second_q
                               [0]`` to ``alloc_seq_q[285]``)
hold                           -5.6 ps at FF, -0.4 ps at TT, one     -24.1 ps at SS
                               endpoint (``l1_fill_data[97]`` to
                               ``u_fill_router.capture_data_q[97]``)
slew over 0.32 ns at SS        57 pins (worst 0.626 ns)              277 pins
power at TT                    175.6 mW                              176.1 mW
============================== ===================================== =========================

The 57 slew pins at SS: 18 first buffers of the ring's input ports and of ``clk_ring`` (0.34 to
0.63 ns), which stand some 205 um up the west margin from their pins near the southwest corner; 30
loads of ``u_candidate_input/net28101`` (a BUFx12 some 50 um from 36 loads; up to 0.397 ns); three
bits of slice 3's ``miss_prim`` at ``u_miss_arbiter`` (up to 0.359 ns) and
``u_distributor/_6006_`` driving a slice's request payload (0.333 ns), each over 50 to 80 um of
band wire; five loads in ``u_ordering_table`` at 0.3205 ns.

scan_en's shift budget
----------------------

The flat run of run 75 put ``scan_en``, newly a timed shift input of the slice, over the
functional inputs' 4,890 ps at every slice instance. The version 2 rule on run 75's tables, with
``scan_en`` in a group of its own (``make budget-v2 BUDGET_SDC=...`` with the version 2 SDCs):
band side 6,151.4 ps (``u_slice3``), slice side 1,779.3 ps, margin 2,034.3 ps, budget 7,160 ps
(``runs/budget_v2_run75.txt``; Slice port budgets, section Version 2). The other groups keep
the budgets derived from runs 59 and 63. With 7,160 ps in ``constraints/attribute_slice.v2.shift.sdc``
and ``signoff/attribute_slice.v2.toml``:

- ``signoff run signoff/attribute_slice.v2.toml -j 4 --record`` on run 75's slice: **SIGNOFF PASS**,
  27 checks passed (about 24 minutes; ``runs/signoff_attribute_slice.txt``), setup +8.2 ps and hold
  +5.5 ps, 26,004 timed endpoints.
- ``make slice-v2-timing``: func SS +8.2 / +23.2 ps, FF +125.3 / +6.9 ps; shift SS +1,041.5 /
  +23.2 ps, FF +1,490.9 / +6.9 ps (setup / hold; shift SS setup was +2,274.1 ps at 4,890 ps).
- ``make flat-timing``: every port bit within its budget in shift mode at every instance, shift
  setup +513.0 ps at SS; in func the figures above are unchanged (setup -12.7 ps, hold -15.6 ps at
  SS and -11.3 ps at FF, ``scan_in[7]`` 4.5 ps over its budget at ``u_slice1``).

The flat run now also writes every endpoint under 10 ps of hold slack (``hold_ends_MODE_CORNER.txt``):
35 at SS and 148 at FF in func. On the band registers fed straight from slice outputs the top's
own sessions, timed with the slice's views, read hold 28 to 53 ps better than the flat run
(``u_ordering_table/arrived_seq[18]``: -14.6 ps flat, +36.7 ps with the views), which is why
sign-off and the flow's final report do not see these misses.

Not run on run 75: the clock report and target checks, the scan shift simulation of the final
netlists and the hand-off.
