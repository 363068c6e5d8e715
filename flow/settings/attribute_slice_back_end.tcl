# Setup margin of the repair after the clock tree. The slice's worst path went from +2.6 ps after
# the tree (run 9) to -46.2 ps on the routed wires (run 24), all of it in u_interpolator's first
# sum, so the repair after the tree aims 40 ps above the target.
set cts_setup_margin 40

# The input ports' buffers go to the centre of their loads before the global route
# (flow/global_route.tcl): beside the pins they crowded the strip above the tag memories.
set port_buffers_at_loads 1

# Each memory gets a clock buffer of its own, fed from its leaf's input (flow/cts.tcl). On the
# shared leaf, the low attribute memory's clock pin and its wire held ten register clock pins at
# 64.0 ps at TT behind a BUFx24, the strongest buffer (run 34), against sign-off's 60 ps.
set memory_clock_buffers 1
