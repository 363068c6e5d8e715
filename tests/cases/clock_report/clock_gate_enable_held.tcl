# expect: active_edge
# Every clock gate's SE pin held high, as the case on the scan_en port did in shift mode, so the
# gates lose the arc that carries the rising edge.
set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "lib_pin_name == SE"]
