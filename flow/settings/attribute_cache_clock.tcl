# CLOCK TREE
# Levels are balanced through the clock gates, whose subtrees otherwise came up to 180 ps after
# the ungated registers of the same leaf level.
set clock_tree_options {-balance_levels}
set memory_clock_buffers 1
