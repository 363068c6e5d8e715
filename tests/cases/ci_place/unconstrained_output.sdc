# Deliberate fault for the CI checks: the line request outputs lose their maximum budget.
unset_output_delay -clock clk_core -max [get_ports {miss_valid miss_entry* miss_prim*}]
