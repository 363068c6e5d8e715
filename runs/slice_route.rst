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
