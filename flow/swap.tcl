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
report_worst_slack -max
report_worst_slack -min
report_tns
save 7_3_swap
