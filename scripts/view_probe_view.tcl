# The view side of scripts/view_probe.tcl, in openroad: one instance of the slice's view (VIEW) in a
# wrapper netlist with the slice's ports (WRAPPER, written by scripts/view_wrapper.py), clocked at
# its pin with no latency, each output with PROBE_LOAD fF, each data input with an input delay of
# 0, and the top's derates (0.95 and 1.05, and the top's own derates on the view, VIEW_EARLY and
# VIEW_LATE).
# It prints each output's min and max arrival and each input's worst hold and setup slack.
foreach name {VIEW WRAPPER CORNER} {
  if {![info exists ::env($name)]} {
    puts "view_probe_view: $name is not set"
    exit 1
  }
}
set load [expr {[info exists ::env(PROBE_LOAD)] ? $::env(PROBE_LOAD) : 5.0}]
set early [expr {[info exists ::env(VIEW_EARLY)] ? $::env(VIEW_EARLY) : 0.88}]
set late [expr {[info exists ::env(VIEW_LATE)] ? $::env(VIEW_LATE) : 1.08}]
# OpenROAD links only over a technology: TECH_LEF and VIEW_LEF give it and the slice's abstract.
if {[llength [info commands ord::get_db]]} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(VIEW_LEF)
}
read_liberty $::env(VIEW)
read_verilog $::env(WRAPPER)
link_design attribute_slice_view
create_clock -name clk_core -period 1176 [get_ports clk_core]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -early -cell_delay $early [get_lib_cells */attribute_slice]
set_timing_derate -late -cell_delay $late [get_lib_cells */attribute_slice]
set outputs [lmap port [all_outputs] {get_full_name $port}]
set inputs {}
foreach port [lmap port [all_inputs] {get_full_name $port}] {
  if {$port ni {clk_core scan_en}} {
    lappend inputs $port
  }
}
set_case_analysis 0 [get_ports scan_en]
set_load $load [all_outputs]
set_output_delay 0 -clock clk_core [all_outputs]
set_input_delay 0 -clock clk_core [get_ports $inputs]
# A path found is read at once, since the next search frees it.
proc first_value {side what args} {
  set path [find_timing_paths -path_delay $side {*}$args]
  if {$path eq ""} {
    return ""
  }
  return [sta::time_sta_ui [$path $what]]
}
puts "corner $::env(CORNER), load $load fF, derates on the view $early early and $late late"
puts [format "%-22s %4s %10s %12s" port edge view_min view_max]
foreach port $outputs {
  foreach rf {rise fall} {
    set min [first_value min data_arrival_time -${rf}_to [get_ports $port]]
    set max [first_value max data_arrival_time -${rf}_to [get_ports $port]]
    if {$min eq "" || $max eq ""} continue
    puts [format "%-22s %4s %10.1f %12.1f" $port $rf $min $max]
  }
}
puts [format "%-22s %10s %10s" input hold_slack setup_slack]
foreach port $inputs {
  set hold [first_value min slack -from [get_ports $port]]
  set setup [first_value max slack -from [get_ports $port]]
  if {$hold eq "" || $setup eq ""} {
    puts [format "%-22s %10s %10s" $port none none]
  } else {
    puts [format "%-22s %10.1f %10.1f" $port $hold $setup]
  }
}
