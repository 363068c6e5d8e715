# expect: insertion_clk_ring
# clk_ring stops at its port, so the ring node's section has no register.
set_sense -type clock -stop_propagation -clocks [get_clocks clk_ring] [get_ports clk_ring]
