source flow/load.tcl
load_design $::env(INPUT)
# The constraints then leave out the port drivers, which the model would fold into every arc.
set ::timing_view_without_drivers 1
load_parasitics
set ::clock_tree_built 1
load_constraints
# The level above gives each output its own load, by which the view's tables are indexed: the
# constraints' output load stays out of the session, or the view would carry it twice.
set_load 0 [all_outputs]
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# TIMING VIEW
# The mean clock arrival at the registers goes with the view, so that the top can balance its
# tree against it.
set channel [open $out/${design}_clock_$corner.txt w]
puts $channel "mean_clock_arrival_ps [format %.1f [mean_clock_arrival clk_core]]"
close $channel
write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib

# ABSTRACT
# Written once, with the slow view. Every routing layer of the slice is blocked over its outline.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
