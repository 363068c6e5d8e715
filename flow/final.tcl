source flow/load.tcl
load_design $::env(INPUT)
set ::clock_tree_built 1
load_constraints
load_parasitics
set_propagated_clock [all_clocks]
file mkdir $out/reports

# FILL
# The filler placer matches each gap's threshold implant, so every flavour in use gets its own.
set fillers {}
foreach tag [lsort -unique [list $primary_tag SL]] {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${name}_ASAP7_75t_$tag
  }
}
filler_placement $fillers
check_placement -verbose
global_connect

# PORT NETS
# Port buffering leaves the net ahead of a port's buffer with the port's own name, and a written
# netlist then joins it to the port in any Verilog reader. Such a net gets a name of its own.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$block findNet $name]
  if {$net eq "NULL" || $net eq [$bterm getNet]} {
    continue
  }
  set base [string map {[ _ ] _} $name]_inner
  set new $base
  for {set index 1} {[$block findNet $new] ne "NULL"} {incr index} {
    set new ${base}_$index
  }
  $net rename $new
  puts "final: net $name renamed $new"
}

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
