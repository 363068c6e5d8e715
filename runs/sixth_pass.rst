Sixth pass: the top's clock gates split and balanced, and the ECO's setup repair in rounds
========================================================================================

Runs 65 and 66 in ``runs.csv``. The top is built at the 130.68 um band of run 63 on the routed
slice of run 59, unchanged; the changes are in the flow only. Their causes are those that run 63
left open: setup -74.3 ps on paths between clock-gate branches that arrive up to 85 ps apart,
hold misses on shift paths that the ECO stage's hold repair did not see, 37 pins over the slew
limit after the ECO's fresh route, and 20 ``scan_out`` ports with no buffer
(``runs/fifth_pass.rst``).

Changes
-------

=============================== ===================================================================
change                          where
=============================== ===================================================================
a buffer on every output port   ``buffer_output_ports`` in ``flow/port_buffers.tcl``, in the
                                placement stage's repair where ``output_port_buffers`` is set (the
                                top): 21 outputs buffered in run 65, the 20 ``scan_out`` ports and
                                ``l1_req_data[37]``
large clock gates split         ``split_clock_gates`` in ``flow/cts_gates.tcl``, before the tree:
                                a gate with more than 16 sinks is cloned, and its sinks are shared
                                out among the clones by place; each clone takes the gate's clock,
                                enable and test enable. Sign-off's equivalence check proves clock
                                gates as enables and takes cloned gates
clock leaves balanced           ``balance_clock_groups`` in ``flow/cts_gates.tcl``, after the
                                tree and before the band is balanced against the slices: each
                                group of sinks on one clock net whose mean arrival lies ahead of
                                the 90th percentile by more than 8 ps and more than half a buffer
                                gets a buffer between its net and its sinks (ahead of the gate
                                where the group is a whole small gate), up to four passes; gates
                                whose groups lie later are sized up to ICGx3
ECO hold repair in shift mode   the top's ECO lifts the scan enable's case for its hold repair, as
                                the tree stage does
ECO setup repair in rounds      the top's ECO repeats its bounded repair (worst 5% of the failing
                                endpoints) up to three times while a round gains a picosecond, and
                                aims 20 ps above the target
ECO slew target                 the top's ECO sizes slew drivers to 272 ps (15% under the limit)
reset bound's reason            both top constraint files name the per-slice reset flops, as the
                                exception review asked (Slice port budgets, section Exception
                                review)
=============================== ===================================================================

Run 65: the flow of run 63 with the output buffers
--------------------------------------------------

Placement as in run 63 (+10.3 ps estimated setup), with 21 output ports buffered. Its tree stage
was started twice. The first start stopped with an error inside ``flow/cts.tcl`` (``insert_buffer
-locaterm is not a known keyword``) after the file was rewritten in its worktree while the stage
ran: OpenROAD reads its script as it goes, so a stage's files are never edited while it runs. The
second start reproduced run 63's tree (band 471.9 ps against the slices' 470.7 ps, -95.8 ps of
setup before repair) and was stopped once run 66's tree had repaired to -12.9 ps.

Run 66: gates split and leaves balanced
---------------------------------------

The tree stage split 56 clock gates into 394 clones and put 1,165 delay buffers ahead of early
groups; 20 late gates were sized up. The groups' mean arrivals, counted by sinks, on placement
wires at SS::

    cts: before: 1946 groups, target 464.3 ps, ...; sinks' groups at 433.5 / 448.6 / 470.2 ps (5% / 50% / 95%), 413.7 to 513.5
    cts: legalised, 1165 buffers in all: ...; sinks' groups at 452.7 / 469.5 / 481.6 ps (5% / 50% / 95%), 451.3 to 503.9

against 536.1 / 550.4 / 589.1 ps (5% / 50% / 95%, 521.0 to 620.2) on run 63's tree, measured the
same way. The split moved the wire from the gates' branches into their enables: before repair the
worst setup path ended at a response-queue clone's enable (-173.1 ps). After the stage's bounded
repair:

================================== ================= =================
figure                             run 63            run 66
================================== ================= =================
setup after the tree's repair      -33.2 ps          -12.9 ps
setup TNS after the tree's repair  -1,502.8 ps       -106.5 ps
hold buffers in the tree stage     4,573             4,660
global-route overflow              0                 0
global-route wire                  1,309,009 um      1,313,932 um
setup / hold on global routes      -89.8 / -9.0 ps   -86.3 / -27.1 ps
first router iteration's markers   54,382            54,923
setup / hold, extracted            -110.6 / -6.4 ps  -118.7 / -32.4 ps
================================== ================= =================

On the first router iteration's extracted wires the groups had spread again, to 460.3 / 478.8 /
507.2 ps (5% / 50% / 95%): leaf nets routed on M2 and M3 carry about twice the resistance per um
of the M5 that the tree was estimated on. The worst path there ran from ``arrived_ray[26]``
(clock at 524.9 ps) to ``next_q[6]`` (clock at 437.1 ps).

A balance of the leaves on those extracted wires, in the ECO stage before its repairs, was tried
and withdrawn: with 1,246 more buffers the spread became 486.4 / 499.0 / 524.9 ps, the worst setup
-110.4 ps and the setup TNS -57,860.9 ps against -21,466.5 ps before it, since a buffer adds about
31 ps and over-shot the groups that needed 13 to 25 ps. That ECO was stopped before its route.

A last fix stage on the ECO's converged route, routing only the changed nets, was tried on run
63's final database and withdrawn. Its setup repair on the converged wires took the worst setup
from -74.3 ps to -27.9 ps on 11 endpoints (349 cells sized, 80 pin swaps), but the incremental
global route ended with congestion (GRT-0116) on the wires that stayed, and with congestion allowed
the detailed router counted 3,858,745 violations at 70% of its first iteration, after wires of 836
nets had been destroyed. It was stopped.

The ECO stage of run 66, with the rounds, the shift-mode hold repair and the slew target, on the
extracted wires::

    [INFO RSZ-0032] Inserted 71 hold buffers.
    eco: setup round 1: worst slack -24.5 ps
    eco: setup round 2: worst slack 8.0 ps
    eco: setup round 3: worst slack 17.1 ps
    eco: 12524 nets changed
    eco: wires of 81452 nets destroyed

Round one sized 1,176 cells (63 pin swaps), round two 688 (73), round three 170 (65); 844 drivers
were sized up for clock-pin slew and slew. The fresh detailed route, on 12 threads:

    56546 18045 15752 2340 894 603 508 399 290 235 214 159 159 131 104 76 68 68 54 36 27 23 23
    22 22 22 22 6 6 3 3 3 2 2 2 1 1 1 1 1 1 1 1 1 1 1 1 1 1 1 1

It stood at one marker from its 36th iteration to its 49th, at two to four minutes an iteration
late in the route, and was stopped there, at the end of the working session, with no final views.
Run 66 therefore has no sign-off, no final timing and no flat run; its figures end at the extracted
wires before the fresh route. The one marker was not located.

What follows
------------

- Run 66 again from its ECO stage (the tree, global route and first router iteration are kept),
  to a converged route, final views and the whole sign-off. If the last marker stays, the router's
  report names it, and the ECO's retry on DRT-1231 is the model for destroying its net's wires.
- The fresh route moved run 63's worst setup by 40.4 ps. Run 66's repair aimed 20 ps above the
  target and reached +17.1 ps on the extracted wires, so its final setup is expected near -20 to
  -25 ps if the route moves it as much; that is a figure to be measured, not one measured here.
- The slice under version 2 of its budgets: ``make slice-v2-timing`` on run 59 passes func FF and
  shift at SS and FF, and fails func SS at -41.7 ps on five ``scan_in`` paths (to
  ``u_interpolator.u_product_u1/half_trailing_zeros_q[0]`` through 94 ps of port wire and a
  60 ps repeater, and to ``tail_ticket_q[90]`` through four hold buffers). A slice closed with
  version 2 needs its chains' first flops near their ports and no hold buffers on those paths;
  the top is then built again on it.
