source flow/load.tcl
source flow/settings/back_end.tcl
load_design $::env(INPUT)
load_constraints
load_parasitics
set block [ord::get_db_block]

# MEMORY CLOCK PINS
# The tree builder gives macros a tree of their own, which clocks them well before the flops
# around them. Their clock pins are taken off the clock net here and put on the register tree's
# nearest leaf once it is built.
set memory_pins {}
foreach inst [$block getInsts] {
  if {[lsearch $memory_masters [[$inst getMaster] getName]] < 0} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "clk"} {
      lappend memory_pins [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}
puts "cts: [llength $memory_pins] memory clock pins held back"

# BLOCK CLOCK PINS
# A hardened block has its own tree. Its clock pin is fed from the root by a buffer beside the
# pin, and the band's tree is then delayed so that the band's registers meet the block's.
set block_pins {}
foreach inst [$block getInsts] {
  set iterm [$inst findITerm clk_core]
  if {![[$inst getMaster] isBlock] || $iterm eq "NULL"} {
    continue
  }
  lappend block_pins [list $iterm [$iterm getNet]]
  $iterm disconnect
}
puts "cts: [llength $block_pins] block clock pins held back"

# CLOCK TREE
# Clock wires are estimated on M5, whose resistance is well under the platform's default.
set_wire_rc -clock -layer M5
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets

# Each memory joins the leaf net whose driver is nearest to its clock pin.
foreach entry $memory_pins {
  lassign $entry iterm root_net
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best_net $root_net
  set best_distance 1e18
  foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    lassign [$output getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best_net [$output getNet]
    }
  }
  $iterm connect $best_net
  puts "cts: [[$iterm getInst] getName] on [$best_net getName]"
}

foreach entry $block_pins {
  lassign $entry iterm root_net
  $iterm connect $root_net
  lassign [$iterm getAvgXY] found pin_x pin_y
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  insert_buffer -buffer_cell $clock_root_buffer -load_pins [list [get_pins [[$iterm getInst] getName]/clk_core]] \
    -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu + 2.0}]] \
    -buffer_name clkbuf_block_[[$iterm getInst] getName] -net_name clknet_block_[[$iterm getInst] getName]
}

# Port delays now count from the clock's mean arrival at the registers.
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
detailed_placement
estimate_parasitics -placement

# BAND DELAY
# Buffers go in series ahead of the band's tree until the band's mean arrival reaches the mean
# of the blocks' pins plus the blocks' own mean arrival, both at the slow corner.
if {[llength $block_pins] > 0} {
  set inner 0.0
  foreach entry $block_pins {
    set master [[[lindex $entry 0] getInst] getMaster]
    set file [open $block_dir/[$master getName]/[$master getName]_clock_SS.txt]
    regexp {mean_clock_arrival_ps (\S+)} [read $file] -> inner
    close $file
  }
  set root_net [lindex $block_pins 0 1]
  for {set step 0} {$step < 20} {incr step} {
    set band [mean_clock_arrival clk_core SS]
    set pins 0.0
    foreach entry $block_pins {
      set pin [get_pins [[[lindex $entry 0] getInst] getName]/clk_core]
      set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] max]
      set pins [expr {$pins + [sta::time_sta_ui [$path arrival]]}]
    }
    set target [expr {$pins / [llength $block_pins] + $inner}]
    puts [format "cts: band %.1f ps, blocks %.1f ps" $band $target]
    if {$band >= $target - 10.0} {
      break
    }
    # Delay buffers only mend a small gap. A larger one means that the feed of the block pins is
    # too slow, and a band tree delayed to match it would be worse than the skew it removes.
    if {$target - $band > $band_delay_limit} {
      error [format "cts: the blocks' registers see the clock %.1f ps after the band's" [expr {$target - $band}]]
    }
    set loads {}
    foreach iterm [$root_net getITerms] {
      if {[$iterm isInputSignal] && [string match clkbuf_* [[$iterm getInst] getName]] &&
          ![string match clkbuf_block_* [[$iterm getInst] getName]]} {
        lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $loads -buffer_name clkbuf_band_delay_$step \
      -net_name clknet_band_delay_$step
    detailed_placement
    estimate_parasitics -placement
  }
}
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# TIMING REPAIR
# Setup at the slow corner, then hold at every corner with a margin for the flat run, which
# reads hold inside a block a few picoseconds worse than the block alone.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_utilization $repair_max_utilization
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20 \
  -max_utilization $repair_max_utilization
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
save 6_cts
