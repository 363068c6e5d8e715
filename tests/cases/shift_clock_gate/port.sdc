source [file dirname [info script]]/clock.sdc

# MODE
# scan_en held high at the port, so the case also reaches the clock gate's SE pin
set_case_analysis 1 [get_ports scan_en]
