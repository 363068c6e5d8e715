# Last ECO of the top on its routed, threshold-swapped database: the misses that the flow's own
# sessions, timed with the slice's views, do not see or did not reach.
#
# - Hold on the band registers listed in flow/settings/attribute_cache_hold_eco.tcl, each with the
#   worst slack that flat timing over both levels or sign-off gave it (scripts/hold_eco_list.py).
#   The slice's views make the slice's outputs a little late, so hold on the band's side of a slice
#   port reads better with the views than flat. Each listed D pin gets buffers ahead of it until its
#   slack here has risen by the listed deficit plus hold_eco_target.
# - Setup on the endpoints that miss at SS: the registers at both ends of each failing path are
#   given the SLVT flop, when no hold slack through them falls under hold_eco_target by it.
# - Slew: the listed nets whose loads exceed the slew limit get a buffer at the centre of those
#   loads, which then drives them.
#
# Cells are placed by legalising the new ones alone, and the top is routed afresh (ROUTING below).
source flow/load.tcl
source flow/settings/back_end.tcl
# The level's own back-end settings (the top's global-route reserves among them) and its route
# patch, as in the ECO stage.
if {[file exists flow/settings/${design}_back_end.tcl]} {
  source flow/settings/${design}_back_end.tcl
}
if {[file exists flow/settings/${design}_route_patch.tcl]} {
  source flow/settings/${design}_route_patch.tcl
}
source flow/settings/${design}_hold_eco.tcl
load_design $::env(INPUT)
set ::clock_tree_built 1
load_constraints
load_parasitics
set_propagated_clock [all_clocks]
file mkdir $out/reports
set block [ord::get_db_block]
set db [ord::get_db]

proc ps_of {seconds} {
  return [expr {$seconds * 1e12}]
}

# Pins and cells are found by name through sta, since their names hold brackets that a pattern
# would read as sets. sta gives pin properties in its user units, ps here.
proc find_pin_named {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "" || $pin eq "NULL"} {
    error "hold_eco: pin $name not found"
  }
  return $pin
}

proc pin_slack {name side} {
  set value [get_property [find_pin_named $name] [expr {$side eq "max" ? "slack_max" : "slack_min"}]]
  if {$value eq "" || $value eq "INF"} {
    return 1e9
  }
  return $value
}

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/hold_eco_before.spef
foreach view_corner $corners {
  read_spef -corner $view_corner $out/hold_eco_before.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns

set masters {}
set locked {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_route -start_incremental
proc reestimate {} {
  global corners out
  estimate_parasitics -placement
  foreach view_corner $corners {
    read_spef -corner $view_corner $out/hold_eco_before.spef
  }
}
reestimate

# HOLD
# Buffers go in rounds: each round puts one more buffer ahead of every listed pin that is still
# short, then the new nets are estimated again.
set hold_report [open $out/reports/hold_eco.txt w]
set need {}
foreach entry $hold_eco_endpoints {
  lassign $entry pin worst
  find_pin_named $pin
  set now [pin_slack $pin min]
  dict set need $pin [expr {$now + ($hold_eco_target - $worst)}]
  puts $hold_report [format "%-70s listed %7.2f  here %7.2f  to reach %7.2f" $pin $worst $now [dict get $need $pin]]
}
set inserted 0
for {set round 1} {$round <= $hold_eco_rounds} {incr round} {
  set short {}
  dict for {pin goal} $need {
    if {[pin_slack $pin min] < $goal} {
      lappend short $pin
    }
  }
  if {![llength $short]} {
    break
  }
  foreach pin $short {
    lassign [[sta::sta_to_db_inst [[find_pin_named $pin] instance]] getLocation] x y
    set name hold_eco_${round}_$inserted
    insert_buffer -buffer_cell $hold_eco_buffer -load_pins [list [find_pin_named $pin]] \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name $name -net_name ${name}_net
    incr inserted
  }
  reestimate
  puts "hold_eco: round $round: buffers ahead of [llength $short] pins"
}
dict for {pin goal} $need {
  set hold [pin_slack $pin min]
  set setup [pin_slack $pin max]
  puts $hold_report [format "%-70s hold %7.2f (goal %7.2f)  setup %8.2f" $pin $hold $goal $setup]
  if {$hold < $goal} {
    puts "hold_eco: WARNING: $pin at [format %.2f $hold] ps, short of [format %.2f $goal] after $hold_eco_rounds rounds"
  }
  if {$setup < $hold_eco_setup_floor} {
    error "hold_eco: $pin has [format %.2f $setup] ps of setup left, under $hold_eco_setup_floor"
  }
}
close $hold_report
puts "hold_eco: $inserted hold buffers"

# SLEW
# Each listed net is split by a new buffer. Where the net's driver is far from a cluster of loads
# (place "loads"), the loads over hold_eco_slew_limit at SS are handed to a buffer at their centre.
# Where the driver itself drives a long wire (place "driver": a slice output pin, or a band cell
# driving a slice input), the buffer stands at the driver and takes every load.
set slew_buffers 0
foreach entry $hold_eco_slew_nets {
  lassign $entry net_name place
  set net [sta::find_net $net_name]
  if {$net eq "" || $net eq "NULL"} {
    error "hold_eco: listed slew net $net_name not found"
  }
  set drivers {}
  set over {}
  set sum_x 0.0
  set sum_y 0.0
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] eq "output"} {
      lappend drivers $pin
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $hold_eco_slew_limit} {
      lappend over $pin
      set box [[sta::sta_to_db_pin $pin] getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2000.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2000.0}]
    }
  }
  set name slew_eco_$slew_buffers
  if {$place eq "loads"} {
    if {![llength $over]} {
      puts "hold_eco: $net_name has no load over [format %.1f $hold_eco_slew_limit] ps here"
      continue
    }
    set count [llength $over]
    insert_buffer -buffer_cell $hold_eco_slew_buffer -load_pins $over \
      -location [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] -buffer_name $name -net_name ${name}_net
    puts "hold_eco: $net_name: $count loads over the limit moved to $name"
  } elseif {$place eq "driver"} {
    if {[llength $drivers] != 1} {
      error "hold_eco: $net_name has [llength $drivers] drivers"
    }
    set box [[sta::sta_to_db_pin [lindex $drivers 0]] getBBox]
    insert_buffer -buffer_cell $hold_eco_slew_buffer -net $net \
      -location [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]] \
      -buffer_name $name -net_name ${name}_net
    puts "hold_eco: $net_name: buffered at its driver [get_full_name [lindex $drivers 0]] by $name"
  } else {
    error "hold_eco: slew net $net_name: place $place is neither loads nor driver"
  }
  incr slew_buffers
}
reestimate

# SETUP
# Last, since a swapped cell leaves the parasitics in a state in which the resizer's buffering
# stops (EST-0104, as in flow/eco.tcl). The flops at both ends of each path under
# hold_eco_setup_target (ps) get the SLVT cell, one at a time, in passes; a swap that takes
# the worst hold slack at the flop's own pins or through its output under hold_eco_target is undone.
# The failing paths are read by name first: a path object does not outlive the next timing query.
set swaps 0
set setup_report [open $out/reports/hold_eco_setup.txt w]
set tried {}
for {set pass 1} {$pass <= $hold_eco_setup_passes} {incr pass} {
  set ends {}
  foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
    if {[ps_of [$path slack]] < $hold_eco_setup_target} {
      lappend ends [get_full_name [$path pin]] [get_full_name [get_property $path startpoint]]
    }
  }
  set flop_names {}
  foreach name $ends {
    set pin [sta::find_pin $name]
    if {$pin eq "" || $pin eq "NULL" || [$pin is_top_level_port]} continue
    lappend flop_names [get_full_name [$pin instance]]
  }
  puts $setup_report "pass $pass: [expr {[llength $ends] / 2}] endpoints under $hold_eco_setup_target ps of setup slack"
  foreach inst_name [lsort -unique $flop_names] {
    if {[dict exists $tried $inst_name]} continue
    dict set tried $inst_name 1
    set inst [sta::find_instance $inst_name]
    set old [get_property $inst ref_name]
    if {![regexp {^(SDFH.*)_ASAP7_75t_L$} $old match base]} {
      puts $setup_report [format "%-70s %s: no swap" $inst_name $old]
      continue
    }
    replace_cell $inst [lindex [get_lib_cells */${base}_ASAP7_75t_SL] 0]
    set worst_hold 1e9
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      set slack [get_property $pin slack_min]
      if {$slack ne "" && $slack ne "INF" && $slack < $worst_hold} { set worst_hold $slack }
    }
    set outputs [get_pins -of_objects $inst -filter "direction == output"]
    foreach end [find_timing_paths -path_delay min -through $outputs -group_path_count 1 -endpoint_path_count 1] {
      set slack [ps_of [$end slack]]
      if {$slack < $worst_hold} { set worst_hold $slack }
    }
    if {$worst_hold < $hold_eco_target} {
      replace_cell $inst [lindex [get_lib_cells */$old] 0]
      puts $setup_report [format "%-70s kept %s: hold %.2f ps with SLVT" $inst_name $old $worst_hold]
    } else {
      incr swaps
      puts $setup_report [format "%-70s %s to SLVT, hold %.2f ps" $inst_name $old $worst_hold]
    }
  }
  puts $setup_report "worst setup slack after pass $pass: [format %.2f [ps_of [sta::worst_slack_cmd max]]] ps"
}
close $setup_report
puts "hold_eco: $swaps flops to SLVT"
report_worst_slack -max
report_worst_slack -min
report_tns

# PLACEMENT
foreach inst $locked {
  if {[dict get $masters [$inst getName]] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr changed
  }
}
puts "hold_eco: $changed cells added or swapped"

# ROUTING
# Every signal wire is destroyed and the top is routed afresh on new global routes, as in the ECO
# stage (flow/eco.tcl), with the route patch made again first. With only the changed nets' 271
# wires destroyed, the router's first iteration on the kept wires counted 5,446,418 violations,
# reported broken connectivity on 360 nets that this stage had not touched and then crashed
# (signal 11): the database from disk holds no global routes for the kept nets.
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "hold_eco: wires of $destroyed nets destroyed"
global_route -end_incremental
set_routing_layers -signal [join $route_layers -] -clock M4-[lindex $route_layers 1]
if {[info exists route_patches] && [llength $route_patches] > 0} {
  source flow/route_patch.tcl
}
file delete -force $out/reports/hold_eco_drc.rpt
detailed_route -output_drc $out/reports/hold_eco_drc.rpt -droute_end_iter $hold_eco_route_iterations \
  -drc_report_iter_step 1 -verbose 1
set markers 0
if {[file exists $out/reports/hold_eco_drc.rpt]} {
  set channel [open $out/reports/hold_eco_drc.rpt]
  while {[gets $channel line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr markers
    }
  }
  close $channel
} else {
  error "hold_eco: no router report"
}
puts "hold_eco: detailed route ended with $markers markers"
file delete -force $out/reports/eco_markers_left.rpt
if {$markers > 0} {
  file copy -force $out/reports/hold_eco_drc.rpt $out/reports/eco_markers_left.rpt
  puts "hold_eco: WARNING: $markers markers left (reports/eco_markers_left.rpt)"
}
check_antennas
save 7_4_hold_eco
