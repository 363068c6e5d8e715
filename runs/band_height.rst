Band height from the first top synthesis
========================================

The plan expected about 25,000 cells at the top and a band of 45 to 55 um, set by the traffic past
the keep-out. The first synthesis of the top RTL gave 168,423 cells and 20,321 um2, of which the
ordering table alone is 126,633 cells and 14,068 um2:

::

    === ordering_table$attribute_cache.u_ordering_table ===
       126633 1.41E+04 cells
    === replay_queue$attribute_cache.u_replay_queue ===
        24710 3.92E+03 cells
    === design hierarchy ===
       168423 2.03E+04 cells
        20899 1.52E+03   BUFx2_ASAP7_75t_L
        16907 4.93E+03   DFFHQNx1_ASAP7_75t_L

Without ABC's buffers and with every flop as its SDFH twin the top's cells are 18,873 um2, and
21,138 um2 with the 12% for repair and the tree. ``make top-traffic`` counts 1,232 nets past the
keep-out:

::

    traffic: 1232 nets pass the keep-out
    traffic:   320 u_distributor u_replay_queue
    traffic:   185 u_distributor u_slice3
    traffic:   185 u_distributor u_slice2
    traffic:   136 u_candidate_input u_ordering_table
    traffic:   135 u_slice0 u_slice1 u_slice2 u_slice3
    traffic:    97 u_ordering_table u_slice1
    traffic:    97 u_ordering_table u_slice0
    traffic:    37 u_miss_arbiter u_slice1
    traffic:    37 u_miss_arbiter u_slice0

The traffic alone needs 20 + 1,232 / 29.6 = 61.6 um. The band's cells at 55% need 38,430 um2 of
free rows, which with the slice area of 17,820 um2 and the 5:4 tile needs a band of 113.3 um. The
band height in ``flow/settings/tile.tcl`` was set to 113.4 um, so the area sets it, and the band
is expected at about 55%.

=================== ================ ===================
figure              plan             first top synthesis
=================== ================ ===================
top cells           about 25,000     168,423
top cell area       about 4,500 um2  20,321 um2
passing nets        750 to 1,000     1,232
band height         45 to 55 um      113.4 um
=================== ================ ===================

The ordering table is the cause: its 256 slots of successor pointers, ray and tag fields are held
in flops with wide selection logic. The band height is derived again whenever the top's size
changes.
