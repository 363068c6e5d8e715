# Setup margin of the repair after the clock tree. The slice's worst path went from +2.6 ps after
# the tree (run 9) to -46.2 ps on the routed wires (run 24), all of it in u_interpolator's first
# sum, so the repair after the tree aims 40 ps above the target.
set cts_setup_margin 40

# The input ports' buffers go to the centre of their loads before the global route
# (flow/global_route.tcl): beside the pins they crowded the strip above the tag memories.
set port_buffers_at_loads 1
