source flow/load.tcl
load_design $::env(INPUT)
set ::clock_tree_built 1
load_constraints
load_parasitics
set_propagated_clock [all_clocks]
file mkdir $out/reports

# FILL
set fillers {}
foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
  lappend fillers ${name}_ASAP7_75t_$primary_tag
}
filler_placement $fillers
check_placement -verbose
global_connect

# VIEWS
save final
write_def $out/final.def
write_verilog $out/final.v
write_verilog -include_pwr_gnd $out/final_power.v
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/final.spef
read_spef $out/final.spef
report_worst_slack -max
report_worst_slack -min
report_tns
