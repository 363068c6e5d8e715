# Second session of the threshold-swap stage (flow/vt_swap.tcl): the swaps that the first session
# found (reports/vt_swaps.txt, one "instance master" a line) are made on the routed database by
# odb, with no global router attached, so that no wire is touched. Every line must name a cell of
# the database and a master of the same footprint and base name in another flavour.
source flow/load.tcl
source flow/settings/back_end.tcl
load_design $::env(INPUT)
set ::clock_tree_built 1
load_constraints
load_parasitics
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]

proc vt_swap_routed_nets {block} {
  set count 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      incr count
    }
  }
  return $count
}
set routed_before [vt_swap_routed_nets $block]

set channel [open $out/reports/vt_swaps.txt]
set swapped 0
while {[gets $channel line] >= 0} {
  # Cell names hold brackets and backslashes, so the line is split at its last space, not as a list.
  set split_at [string last " " $line]
  set name [string range $line 0 [expr {$split_at - 1}]]
  set master_name [string range $line [expr {$split_at + 1}] end]
  if {$split_at <= 0 || $master_name eq "" || [string first " " $name] >= 0} {
    error "vt_swap_apply: unparsed line '$line'"
  }
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "vt_swap_apply: no cell $name or no master $master_name"
  }
  set old [$inst getMaster]
  if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight] ||
      [regsub {_ASAP7_75t_[A-Z]+$} [$old getName] {}] ne [regsub {_ASAP7_75t_[A-Z]+$} $master_name {}] ||
      [$old getName] eq $master_name} {
    error "vt_swap_apply: $name from [$old getName] to $master_name is not a threshold swap"
  }
  if {![$inst swapMaster $master]} {
    error "vt_swap_apply: $name could not take $master_name"
  }
  incr swapped
}
close $channel
if {$swapped == 0} {
  error "vt_swap_apply: no swap in $out/reports/vt_swaps.txt"
}
set routed_after [vt_swap_routed_nets $block]
if {$routed_after != $routed_before} {
  error "vt_swap_apply: [expr {$routed_before - $routed_after}] of $routed_before routed nets lost their wires"
}
puts "vt_swap_apply: $swapped cells swapped, $routed_after of $routed_before routed nets keep their wires"

# The database is saved before any extraction: extract_parasitics rewrites the wires in memory
# without the router's patch shapes (RECT), and a database saved after it lost every patch. Run
# 72's 7_3_vt_swap.odb, saved so, had none of the 4,882 patches that the first 3,000 nets carry in
# its 7_2_eco.odb, and sign-off's routing check counted 27,529 M2 minimum-area misses and 16,410
# corner spacings in it (runs/tenth_pass.rst).
save 7_3_vt_swap

# Timing on the swapped wires, extracted and read back for each corner as in the first session:
# extract_parasitics alone with both corners loaded gave +212.3 ps of setup and -53.3 ps of hold
# on run 71's database, against -40.3 and +8.4 ps read so.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/vt_swap_apply_after.spef
foreach view_corner $corners {
  read_spef -corner $view_corner $out/vt_swap_apply_after.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns
# Faster cells shorten hold paths too. A hold miss that the swaps made stops the stage; hold before
# the swaps is the first session's (reports/vt_swap_hold_before.txt, in seconds).
set channel [open $out/reports/vt_swap_hold_before.txt]
set hold_before [string trim [read $channel]]
close $channel
if {![string is double -strict $hold_before]} {
  error "vt_swap_apply: no hold figure in $out/reports/vt_swap_hold_before.txt"
}
set hold_after [sta::worst_slack_cmd min]
if {$hold_after < 0 && $hold_after < $hold_before} {
  error [format "vt_swap_apply: hold went from %.1f to %.1f ps" [expr {$hold_before * 1e12}] [expr {$hold_after * 1e12}]]
}
