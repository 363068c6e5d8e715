source [file dirname [info script]]/clock.sdc

# MODE
# SE held high on the scan flops alone, as the shift SDCs do; the clock gate's SE stays free and
# scan_en is timed like an input
set scan_flops [lmap cell [all_registers -edge_triggered -cells] {
  if {![string match SDFH* [get_property $cell ref_name]]} continue
  set cell
}]
if {[llength $scan_flops]} {
  set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
}
set_input_delay -clock clk -max 4000 [get_ports scan_en]
set_input_delay -clock clk -min 100 [get_ports scan_en]
