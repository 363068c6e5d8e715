source flow/load.tcl
source flow/settings/back_end.tcl
if {[file exists flow/settings/${design}_back_end.tcl]} {
  source flow/settings/${design}_back_end.tcl
}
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
# A hardened block has its own tree. Its clock pin is fed by a trunk of its own after the tree is
# built, and the band's tree or the trunk is then delayed so that the band's registers meet the
# block's (flow/cts_blocks.tcl).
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

# LARGE CLOCK GATES
# A level may split its clock gates into clones of at most clock_gate_split sinks each
# (flow/cts_gates.tcl), so that every gated branch hangs on the tree as a small one.
if {[info exists clock_gate_split]} {
  source flow/cts_gates.tcl
  split_clock_gates $clock_gate_split
}

# CLOCK TREE
# Clock wires are estimated on M5, whose resistance is well under the platform's default.
set_wire_rc -clock -layer M5
set tree_options [expr {[info exists clock_tree_options] ? $clock_tree_options : {}}]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets {*}$tree_options
if {[info exists clock_leaf_reach]} {
  source flow/clock_leaves.tcl
  mend_clock_leaves $clock_leaf_reach $clock_leaf_square
}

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

# Where memory_clock_buffers is set, each memory gets a buffer of its own beside it, fed from its
# leaf's input, since several memories on one leaf slowed that leaf's registers by over 100 ps.
if {[info exists memory_clock_buffers] && $memory_clock_buffers} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set memories {}
  foreach entry $memory_pins {
    set inst [[lindex $entry 0] getInst]
    if {[lsearch $memories $inst] < 0} {
      lappend memories $inst
    }
  }
  foreach inst $memories {
    set loads {}
    set leaf_net ""
    foreach iterm [$inst getITerms] {
      foreach entry $memory_pins {
        if {[lindex $entry 0] eq $iterm} {
          set leaf_net [$iterm getNet]
          lappend loads $iterm
        }
      }
    }
    set leaf ""
    foreach iterm [$leaf_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set leaf [$iterm getInst]
      }
    }
    set leaf_input [[$leaf findITerm A] getNet]
    set pins {}
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $leaf_input
      lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
    lassign [[lindex $loads 0] getAvgXY] found pin_x pin_y
    insert_buffer -buffer_cell [[$leaf getMaster] getName] -load_pins $pins \
      -location [list [expr {double($pin_x) / $dbu - 2.0}] [expr {double($pin_y) / $dbu}]] \
      -buffer_name clkbuf_memory -net_name clknet_memory
  }
}

if {[llength $block_pins] > 0} {
  source flow/cts_blocks.tcl
  feed_block_pins $block_pins
}

# Port delays now count from the clock's mean arrival at the registers.
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
detailed_placement
estimate_parasitics -placement

# GATED BRANCHES
# A level may balance its clock leaves against each other (flow/cts_gates.tcl) before the band is
# balanced against the blocks.
if {[info exists clock_gate_balance] && $clock_gate_balance} {
  source flow/cts_gates.tcl
  balance_clock_groups clk_core
}
if {[llength $block_pins] > 0} {
  balance_blocks $block_pins
}
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# TIMING REPAIR
# Setup at the slow corner, then hold at every corner with a margin for the flat run, which
# reads hold inside a block a few picoseconds worse than the block alone.
# A level may ask for more setup margin here (cts_setup_margin): the slice's setup fell by 49 ps
# from this stage's estimate to its routed wires (runs 9 and 24).
# The shift paths are repaired for hold with the functional ones: the constraints hold scan_en
# low, which hid them from every repair, and the slice's shift mode then missed hold by 22.8 ps at
# FF on 74 scan paths (run 24). The case is lifted for the hold repair alone. Buffer removal is
# skipped, since it would take out the input ports' buffers (flow/port_buffers.tcl).
repair_design -slew_margin 10 -cap_margin 10
set setup_margin [expr {[info exists cts_setup_margin] ? $cts_setup_margin : 5}]
# A level may bound the setup repair (setup_repair_options), where a pass over its failing
# endpoints would not end in reasonable time.
if {![info exists setup_repair] || $setup_repair} {
  set bounds [expr {[info exists setup_repair_options] ? $setup_repair_options : {}}]
  repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent -max_utilization $repair_max_utilization \
    -skip_buffer_removal {*}$bounds
}
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20 \
  -max_utilization $repair_max_utilization
set_case_analysis 0 [get_ports scan_en]
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
save 6_cts
