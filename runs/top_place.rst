Top placed on the designed floorplan
====================================

The top netlist of the second top synthesis (139,680 cells in the ordering table, 20,344 um2 of
top cells with scan twins and no ABC buffers) was placed on the 377.568 x 302.400 um tile, with the
band at 113.4 um and the slice views written from the placed slice of run 3. The stages were started
by hand with the flow's own scripts on that netlist, because the top RTL changed again while it was
being synthesized and a top synthesis takes 26 minutes (ABC on the ordering table). The scan chains
were stitched by location, and 48 chains run through the slices' chains.

Legalization first failed the placement check:

::

    [WARNING DPL-0004] Placed in rows check failed (162).
     TAP_TAPCELL_ROW_1001_2832

The floorplan had cut rows only around the keep-out, so 162 taps stood in the corridor
blockages north and south of it. They were taken out of this run's global placement by hand, and
the floorplan script now cuts the rows over the corridors too, the whole band high (a floorplan
with the new script has no cell in a blockage). Timing repair then ran on 5% of the 4,416 violating
endpoints and legalization passed:

::

    worst slack max -602.06
    tns max -724360.06
    standard cells 191977, 23328.9 um2, over 37110.7 um2 of free rows: 62.9%
    SLVT cells 2308 (1.2%)
    flops 17859, of which scan 17859; clock gates 316
    nets passing the keep-out 3116

Worst paths at SS with ideal clocks:

====================================================== ============================================ =========
startpoint                                             endpoint                                     slack ps
====================================================== ============================================ =========
``u_ring_node.timer_q[3]``                             ``scan_out[47]``                             -602.1
``scan_in[47]``                                        ``u_ring_node.in_data_q[2]`` (SI)            -553.9
``u_ordering_table/commit_index[0]``                   ``u_ordering_table/offer_ray[0]``            -306.8
``u_ordering_table/g_response[0].u_response_queue``    ``u_ordering_table/nonempty_q[78]``          -299.3
``.data_q[85]``
``u_ordering_table/g_response[0].u_response_queue``    ``u_ordering_table/is_head_q[205]``          -298.1
``.data_q[90]``
====================================================== ============================================ =========

The two worst are the clk_ring chain, which the stitching put on ``scan_in[47]`` and
``scan_out[47]``, timed against the core clock's port budget in the functional mode. The clocks
have no common period, so the check is meaningless, and the constraints or the chain's ports must
change. The rest are inside the ordering table: the commit pick from ``commit_index`` to
``offer_ray`` and the response head to ``nonempty_q`` and ``is_head_q``, 300 ps over a cycle, which
placement cannot recover.

==================================== ====================
figure                               top, placed
==================================== ====================
WNS at SS (ideal clock)              -602.1 ps
WNS inside the ordering table        -306.8 ps
TNS at SS                            -724,360 ps
hold at FF (ideal clock)             -9.5 ps
standard cells                       191,977
standard-cell area                   23,328.9 um2
band utilization                     62.9% (target 55%)
nets passing the keep-out            3,116
==================================== ====================

The band is over its target because the top RTL grew after the band height was set; the
derivation in ``doc/floorplan.rst`` gives 123.1 um for this netlist. Not run yet: clock tree,
routing, IR drop and DRC.
