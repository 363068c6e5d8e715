# Deliberate fault for the CI checks: a budget on a port that the slice does not have.
set_input_delay -clock clk_core -max 580 [get_ports req_primitive*]
