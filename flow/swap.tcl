source flow/load.tcl
source flow/settings/back_end.tcl
if {[file exists flow/settings/${design}_back_end.tcl]} {
  source flow/settings/${design}_back_end.tcl
}
load_design $::env(INPUT)
set ::clock_tree_built 1
load_constraints
load_parasitics
set_propagated_clock [all_clocks]
file mkdir $out/reports

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/swap_before.spef
# The global router's incremental mode is opened only because a swap marks the cell's nets dirty
# there, and the resizer crashes (signal 11 in addDirtyNet) without it. No net is routed again.
global_route -start_incremental
estimate_parasitics -placement
foreach view_corner $corners {
  read_spef -corner $view_corner $out/swap_before.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns

# THRESHOLD SWAPS
# The ECO stage routes every wire afresh, so its own setup repair is judged on wires that are then
# replaced: the slice's setup went from -8.5 ps to +1.6 ps on the old wires and came out at
# -11.0 ps on the new ones (runs/second_pass.rst). Here setup is repaired by threshold swaps
# alone, on the final wires. The kit's SLVT cells have the LVT cells' outline and pins, so a swap
# moves no cell and changes no wire, and the routed database stays as it is.
set margin [expr {[info exists swap_setup_margin] ? $swap_setup_margin : 5}]
repair_timing -setup -setup_margin $margin -sequence vt_swap -repair_tns 100 -max_utilization 100

# SLEW
# The driver of each pin over its slew limit, at either corner, is swapped for its SLVT twin where
# it is LVT: after the ECO stage's route, one inverter in u_miss_buffer was at 0.321 ns at SS and
# a BUFx24 on scan_en gave 21 scan-enable pins 0.337 ns at FF, against 0.32 (run 34).
with_output_to_variable report {report_check_types -max_slew -violators}
set swapped {}
foreach line [split $report "\n"] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    continue
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
    set inst [get_cells -of_objects $driver]
    set master [get_property $inst ref_name]
    if {[lsearch $swapped [get_full_name $inst]] >= 0 || ![regexp {^(.*)_ASAP7_75t_L$} $master -> base]} {
      continue
    }
    set twin [lindex [get_lib_cells -quiet */${base}_ASAP7_75t_SL] 0]
    if {$twin eq ""} {
      continue
    }
    replace_cell $inst [get_name $twin]
    lappend swapped [get_full_name $inst]
    puts "swap: slew driver [get_full_name $inst] $master -> [get_name $twin]"
  }
}
report_check_types -max_slew -violators
report_worst_slack -max
report_worst_slack -min
report_tns
save 7_3_swap
