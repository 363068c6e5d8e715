Top global route
================

Probes on the top's clock-tree database (run 19), with the global-route stage's own script cut
before its timing report and run into a scratch folder on 6 threads.

Clock nets' double spacing
--------------------------

With 0.25 on every layer and the clock tree's non-default rules, the router ran its iterations,
then took the double spacing off one clock net (GRT-0273) and ran them all again. Each round took
12 to 25 minutes, 921 nets carry the rule, and run 21 was stopped in such a round. The top's
clock nets are now routed with the default rule (``clock_ndr 0``): sign-off's timing has no
crosstalk analysis, and extraction sees the wires' capacitance either way.

Where the overflow is
---------------------

With the rule taken off, 10 iterations of 1.2 to 2.5 minutes each left 139 overflows (M2 26, M3
5, M4 58, M5 5, M6 36, M7 9), summed by 20 um bin from the congestion report:

=================== ======== ==================================================================
bin, um             overflow place
=================== ======== ==================================================================
x 200-220 y 220-240 110      east edge of the replay queue's last regfile (x 206-214, y 231-265)
x 200-220 y 240-260 10       the same edge
x 220-240 y 200-220 9        below it, above slice 2
others              9
=================== ======== ==================================================================

119 of them are horizontal. The replay queue's four regfiles stand in a row at x 166.8 to 214.0,
y 231.1 to 264.7, east of the keep-out at x 142.6 to 162.6, so that together they make an
obstacle 71 um wide and 34 um tall across the middle of the 111 um band. The corridor sizing
(``doc/floorplan.rst``) counted only the keep-out. The row's east end is where the east-west
traffic that passes above and below it fans back in.

The regfiles' place is set by the floorplan, which the top's whole flow follows; moving them is
left for the next floorplan run. This run lowers the global router's reserve to 0.15 on every
layer, since it is held for pin access and there are no cell pins over the regfiles, and keeps
``-allow_congestion`` with 10 iterations so that what is left reaches the detailed router as
markers.

The scan enable's repair (``flow/global_route.tcl``) put 679 buffers on 4 nets of the top's
``scan_en``. With the placed cells locked, some new buffers were left inside the slices' padding
(DPL-0033), so the top legalises every cell after it (3,338 um of movement in all, at most 106 um).
Four buffers in front of the slices' ``scan_en`` pins stay at 6.2 ns of slew on the early views,
whose pin carries the 6 pF of the slice's unbuffered enable; the routed views carry the slice's
buffered one.
