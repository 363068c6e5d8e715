# CLOCK TREE
# The tree builder's obstruction-aware mode put the branch buffers of a clock gate whose registers
# straddle the keep-out and the regfiles next to the gate. Rebuilt alone on run 51's placement,
# one response queue's gate got its 16 leaf buffers at x 188 to 204 um for sinks at x 111 to
# 278 um (142.7 um of sink wire on average), and at x 130 to 190 um without the mode (91.9 um).
# -balance_levels, given before, is obsolete in this OpenROAD (CTS-0132) and did nothing.
set clock_tree_options {-no_obstruction_aware}
set memory_clock_buffers 1
# The gated branches are balanced against each other after the tree (flow/cts_gates.tcl): on run
# 63's tree the register groups' mean arrivals spread from 525 to 610 ps by the size of their
# clock gate's branch, and the worst setup paths ran from late branches to early ones.
set clock_gate_balance 1
# Before the tree, clock gates with more than 16 sinks are split into clones of at most 16, so
# that every gated branch is a small one (flow/cts_gates.tcl).
set clock_gate_split 16
# Leaves with a sink over 25 um from their driver are mended after the tree (flow/clock_leaves.tcl),
# in squares of 20 um.
set clock_leaf_reach 25
set clock_leaf_square 20

# REPAIR
# Setup is repaired after the tree and in the ECO stage within a bound: over the band's failing
# endpoints an unbounded repair did not finish one pass in 45 minutes (runs/top_clock_tree.rst).
set setup_repair 1
set setup_repair_options {-max_iterations 300 -skip_gate_cloning}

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
