# CLOCK TREE
# Levels are balanced through the clock gates, whose subtrees otherwise came up to 180 ps after
# the ungated registers of the same leaf level.
set clock_tree_options {-balance_levels}
set memory_clock_buffers 1

# REPAIR
# No setup repair after the tree or on the routed top. Its misses come from the band's clock
# spread (runs/top_clock_tree.rst), and repair over them did not finish one pass in 45 minutes.
set setup_repair 0
