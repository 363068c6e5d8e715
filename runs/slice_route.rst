Slice detailed route
====================

The first detailed route of the slice (``flow/detail_route.tcl`` on the globally routed slice of
run 11, six threads) took far longer than the platform's note of about 20 minutes for a block of
this size:

===================== ============ ============
iteration             violations   elapsed
===================== ============ ============
0                     16,296       48 min
1                     2,313        63 min
2                     1,636        47 min
3                     83           22 min
4 (guides tiles)      33           about 5 min
5 (guides tiles)      16           about 15 min
===================== ============ ============

The run was stopped in iteration 6 (stubborn tiles), so it has no routed
database, and the final views, GDS and sign-off run of the slice were not reached.

After iteration 0 most markers were on M2: 5,175 end-of-line keep-out, 3,090 to be checked again,
1,360 shorts and 852 end-of-line spacing, against 1,915 to check again and 781 spacing on M3. M2
carries 43% of its global-route capacity and M3 47%, while M4 to M6 carry 17%, 12% and 1%. The
global router's single adjustment of 0.25 on every layer leaves the lower layers as full as the
upper ones are empty. The power grid's M5 straps every 5.4 um also put a via stack from M2 to M5 at
every rail crossing, which the router must pass on M3 and M4.

Not yet tried, for the next run: a larger global-route adjustment on M2 and M3 than above them, so
that the global router moves nets to M4 and M5, and a wider strap pitch if the drop allows it.
These are judged at global route by the layer usage and at the first detailed-route iteration by
its marker count.

Second attempt: adjustments by layer
------------------------------------

The global router now leaves 65% of M2, 50% of M3, 20% of M4 and 15% of M5 and M6 to the detailed
router (``route_adjustments`` in ``flow/settings/back_end.tcl``). On the same tree (the slice's clock
tree stage reproduced run 9 exactly, +2.56 ps setup and +5.41 ps hold) the first global route took
2 min 37 s with no overflow and moved the wiring up:

=========== ================================ ================================
layer       usage at 0.25 (run 11)           usage by layer (run 16)
=========== ================================ ================================
M2          43%                              60% of 35%
M3          47%                              56% of 50%
M4          17%                              30%
M5          12%                              22%
M6          1%                               3%
=========== ================================ ================================

Setup was -39.8 ps and hold -24.1 ps on the global router's wires before repair. The repair round
that followed (27 buffers and 126 resized cells for setup, 299 hold buffers) went through, but the
incremental reroute of the changed nets then ran for 45 minutes without a line of output and was
stopped. Routing the whole design again in its place ran for 28 minutes without finishing and was
stopped too. Both stalls came from the overflow that the repair's buffers bring into rows that the
larger adjustments leave little room in.

The global-route stage therefore routes once and repairs nothing. Timing is repaired after the
clock tree, as before, and then on the routed database with extracted wires (run 18).

The detailed route on this global route (run 18) had 12,110 markers after its first iteration, in
40 minutes on 6 threads, against 16,296 in 48 minutes with the single adjustment. It was at 6,057
markers, 60% through the second iteration, when it was stopped to make a first pass that reaches
GDS and sign-off within the session. ``make slice-gds ROUTE_ITERATIONS=1 ECO=0`` bounds the router;
``-droute_end_iter 1`` still runs the router's first optimization iteration after the initial
one, so that first pass takes about 100 minutes. It left 1,219 markers after that second iteration,
against 2,313 after the same iteration with the single adjustment (run 20).

Scan enable buffered before the global route
--------------------------------------------

The flow's constraints hold ``scan_en`` low, so neither placement nor the tree's repair saw it,
and the port drove all 6,234 scan-flop and clock-gate enables of the slice alone: 55 ns of slew at
SS on a 6 pF net, far over the kit's 320 ps. The top's port drove 14,034. The global-route stage
now lifts that case for one ``repair_design`` (289 buffers in the slice, 44 s), sizes up the
driver of the one constant net that ``repair_design`` leaves (an OR5 held at 1 by tie cells in a
kept module, 36 loads at 359 ps), and legalises the new cells before the route. Two ways of
legalising were compared on the same tree:

=============================== ===================== ==================================
legalisation                    every cell free       placed cells locked
=============================== ===================== ==================================
movement, all cells             2,818 um (max 6.6)    453 um (max 15.8)
extra global-route iterations   53, then no overflow  12, then no overflow (run 22)
wire length                     372,391 um            359,688 um
setup on the routed guides      -159.2 ps             -81.9 ps
hold                            -38.9 ps              -24.7 ps
=============================== ===================== ==================================

The stage keeps the placed cells locked. Setup is 42 ps worse than run 16's global route on the
same tree (-39.8 ps); both are before any repair on extracted wires, which the ECO stage does.

The stage's first version released every locked instance after legalisation, including the
macros and well taps that came locked from the tree stage, so run 22's database has them PLACED.
The stage now releases only what it locked. Since the status changes neither the global nor the
detailed route, run 22's stamp was written again for the corrected script instead of routing the
slice once more, and the ECO stage locks macros and taps again before it legalises anything.

Full detailed route (run 23)
----------------------------

From run 22's global route, on 8 threads, the detailed router reached no markers in five
iterations, 1 h 24 min in all, and ``check_antennas`` found no violation:

=========== ========= ==============
iteration   markers   elapsed, min
=========== ========= ==============
0           10,614    22.8
1           1,177     34.9
2           677       16.9
3           14        8.5
4           0         0.3
=========== ========= ==============

Wire by layer (um, router's count): M1 150,272, M2 255,314, M3 53,219, M4 12,226, M5 1,812.
