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
# One adjustment on every layer, as the corridor beside the keep-out was sized with
# (doc/floorplan.rst). The slice's larger M2 and M3 adjustments cut the corridor's tracks, and
# the top's global route was still removing overflow after 20 minutes.
set route_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}

# The top's placement left overflow at the keep-out's corridors, which the global router could
# not remove at 40 seconds an iteration. A routed first pass with some overflow is taken, and the
# detailed router sees the rest as markers.
set route_congestion_iterations 30
set route_allow_congestion 1
