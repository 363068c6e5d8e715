First top placement
===================

The first top netlist (168,423 cells) was placed on the 375.840 x 300.240 um tile with the band at
113.4 um, to check the floorplan, the keep-out, the power grid and the run time at this size before
the top RTL settled. Scan stitching was left out of this run, since the stitching script was being
changed at the time. The run stopped during timing repair.

Global placement took about 19 minutes with eight threads and ended at:

::

    worst slack max -680.56
    tns max -947390.38
    standard cells 174438, 21261.9 um2, over 36920.4 um2 of free rows: 57.6%
    nets passing the keep-out 2323

The worst paths all lie inside the ordering table, from a response queue register to the head
flags of the slot table, through about 34 levels of logic:

::

    u_ordering_table/g_response[0].u_response_queue.data_q[85]$_DFF_P_/QN
      -> u_ordering_table/is_head_q[179]$_SDFF_PN0_/D                     -680.56
      -> u_ordering_table/is_head_q[176]$_SDFF_PN0_/D                     -667.68

``repair_timing`` then found 5,337 violating endpoints at -603 ps and was stopped after twenty
minutes. The path is the one-cycle commit loop (response at the head, pick, head update), and
placement cannot recover 600 ps of it, so it goes back to the RTL. To keep repair from running for
hours on such a netlist, the top's repair now works on 5% of the violating endpoints (the worst
is always worked on).

Against the count from the netlist (1,232 nets by unit, ``make top-traffic``), 2,323 nets had pins
on both sides of the keep-out after placement. The placer spreads the large units, the ordering
table above all, across the band, so nets inside a unit cross as well.

The global route of this placement was stopped after 40 minutes in its congestion iterations, so
no overflow figure was taken. The report now limits the router to ten congestion iterations.

============================== ==========================
figure                         first top placement
============================== ==========================
stage reached                  global placement
WNS at SS (ideal clock)        -680.6 ps
TNS at SS                      -947,390 ps
standard-cell area             21,261.9 um2
utilization of the free rows   57.6%
nets passing the keep-out      2,323
overflow                       not taken
============================== ==========================
