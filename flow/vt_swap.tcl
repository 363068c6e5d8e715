source flow/load.tcl
source flow/settings/back_end.tcl
load_design $::env(INPUT)
set ::clock_tree_built 1
load_constraints
load_parasitics
set_propagated_clock [all_clocks]
file mkdir $out/reports
set block [ord::get_db_block]

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/vt_swap_before.spef
foreach view_corner $corners {
  read_spef -corner $view_corner $out/vt_swap_before.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns
set hold_before [sta::worst_slack_cmd min]
set channel [open $out/reports/vt_swap_hold_before.txt w]
puts $channel $hold_before
close $channel

# THRESHOLD SWAPS
# The ECO's fresh route moved run 63's worst setup by 40.4 ps after its repair had judged the
# first router iteration's wires. Here setup is repaired on the converged wires by threshold swaps
# alone: a cell of another flavour has the same footprint and pins, so no wire changes and the
# route stays clean.
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [$inst getMaster]
}
# A swap marks the cell's nets dirty for the global router, which crashed (signal 11 in
# grt::GlobalRouter::addDirtyNet) on the top's routed database without an incremental session open.
# Closing the session destroyed the detailed wires of the swapped cells' nets: in run 71, 351 nets of
# 77 swapped cells had no wire in 7_3_vt_swap.odb, and sign-off's lvs found them open; the check
# below stopped the stage on the same database (runs/tenth_pass.rst). So this session only finds the
# swaps and writes them (reports/vt_swaps.txt); a second session (flow/vt_swap_apply.tcl) loads the
# routed database again, swaps the masters by odb with no router attached, and checks that every
# routed net keeps its wires.
set vt_swap_margin 10
global_route -start_incremental
repair_timing -setup -sequence vt_swap -match_cell_footprint -setup_margin $vt_swap_margin \
  -repair_tns 100 -max_utilization 100 -skip_pin_swap -skip_gate_cloning -skip_buffering \
  -skip_buffer_removal -skip_size_down -skip_last_gasp

# A swap that changed anything but the flavour would need new wires: it stops the stage.
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    error "vt_swap: $name was added"
  }
  set old [dict get $masters $name]
  set new [$inst getMaster]
  if {$old eq $new} {
    continue
  }
  if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight] ||
      [regsub {_ASAP7_75t_[A-Z]+$} [$old getName] {}] ne [regsub {_ASAP7_75t_[A-Z]+$} [$new getName] {}]} {
    error "vt_swap: $name went from [$old getName] to [$new getName], not a threshold swap"
  }
  incr swapped
}
if {[llength [$block getInsts]] != [dict size $masters]} {
  error "vt_swap: cells were removed"
}
set channel [open $out/reports/vt_swaps.txt w]
foreach inst [$block getInsts] {
  set old [dict get $masters [$inst getName]]
  if {$old ne [$inst getMaster]} {
    puts $channel "[$inst getName] [[$inst getMaster] getName]"
  }
}
close $channel
puts "vt_swap: $swapped swaps found; the routed database is swapped in a session of its own"
if {$swapped == 0} {
  error "vt_swap: no swap found"
}
# The swaps were found with the router's session open; this session's database is left unsaved.
exec openroad -exit -no_init -threads $::env(THREADS) flow/vt_swap_apply.tcl >@ stdout 2>@ stderr
