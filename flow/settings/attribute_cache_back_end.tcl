# CLOCK TREE
# Levels are balanced through the clock gates, whose subtrees otherwise came up to 180 ps after
# the ungated registers of the same leaf level.
set clock_tree_options {-balance_levels}
set memory_clock_buffers 1

# REPAIR
# No setup repair after the tree or on the routed top. Its misses come from the band's clock
# spread (runs/top_clock_tree.rst), and repair over them did not finish one pass in 45 minutes.
set setup_repair 0

# ROUTING
# One adjustment on every layer. With 0.25, as the corridor beside the keep-out was sized with
# (doc/floorplan.rst), the global router left 139 overflows after 10 iterations (1.2 to 2.5 min
# each), 119 of them horizontal at the east edge of the replay queue's four regfiles, which stand
# in a row beside the keep-out and make it a 71 x 34 um obstacle (runs/top_route.rst). The
# adjustment is the global router's reserve for pin access; there are no cell pins over the
# regfiles, and the top's cells fill 35% of the band, so the reserve is lowered to 0.15.
set route_adjustments {M2 0.15 M3 0.15 M4 0.15 M5 0.15 M6 0.15 M7 0.15}

# What overflow is left after 10 iterations goes to the detailed router as markers.
set route_congestion_iterations 10
set route_allow_congestion 1

# The clock nets are routed with the default rule. With overflow left, the global router takes
# the double spacing off one of the 921 clock nets that have it and starts again, 12 minutes a
# round at the top (runs/top_route.rst). Sign-off's timing has no crosstalk analysis, so the
# clock wires' spacing changes only their capacitance, which extraction sees.
set clock_ndr 0

# New buffers of the scan enable's repair are legalised with every cell free: with the placed
# cells locked, some landed inside the slices' padding (DPL-0033).
set repair_legalise_all 1
