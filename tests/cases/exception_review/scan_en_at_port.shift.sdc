
# scan_en held high at its port, which also holds every clock gate's SE pin
set_case_analysis 1 [get_ports scan_en]
