# Clock feed of hardened blocks at a level that holds them, sourced by flow/cts.tcl.

# The block pins are fed by a trunk: one buffer at the centre of the pins, driven from the root
# net, and one buffer beside each pin. A single net from the port to every pin had slow edges and
# cost about 750 ps (runs/top_clock_tree.rst).
proc feed_block_pins {block_pins} {
  global clock_root_buffer
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set sum_x 0.0
  set sum_y 0.0
  set loads {}
  foreach entry $block_pins {
    lassign $entry iterm root_net
    $iterm connect $root_net
    lassign [$iterm getAvgXY] found pin_x pin_y
    set sum_x [expr {$sum_x + double($pin_x) / $dbu}]
    set sum_y [expr {$sum_y + double($pin_y) / $dbu}]
    lappend loads [get_pins [[$iterm getInst] getName]/clk_core]
  }
  set count [llength $block_pins]
  insert_buffer -buffer_cell $clock_root_buffer -load_pins $loads \
    -location [list [expr {$sum_x / $count}] [expr {$sum_y / $count + 4.0}]] \
    -buffer_name clkbuf_block_trunk -net_name clknet_block_trunk
  foreach entry $block_pins {
    lassign $entry iterm root_net
    lassign [$iterm getAvgXY] found pin_x pin_y
    insert_buffer -buffer_cell $clock_root_buffer -load_pins [list [get_pins [[$iterm getInst] getName]/clk_core]] \
      -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu + 2.0}]] \
      -buffer_name clkbuf_block_[[$iterm getInst] getName] -net_name clknet_block_[[$iterm getInst] getName]
  }
}

# insert_buffer appends a number to the name that it is given.
proc find_inst {prefix} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ${prefix}* [$inst getName]]} {
      return $inst
    }
  }
  error "cts: no instance $prefix"
}

# The net where the trunk parts from the band's tree, and the pin through which the trunk leaves
# it, found up the trunk's chain of buffers. The clock net repair may have put a buffer between
# the port and both, so this need not be the root net: in a trial it was, and the band's delay
# buffer found no loads there.
proc trunk_split {inst} {
  for {set depth 0} {$depth < 20} {incr depth} {
    set input [$inst findITerm A]
    set net [$input getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && $iterm ne $input} {
        return [list $net $input]
      }
    }
    set inst ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
      }
    }
    if {$inst eq ""} {
      error "cts: the trunk does not part from the band's tree"
    }
  }
  error "cts: the trunk does not part from the band's tree within 20 buffers"
}

# BAND DELAY
# Buffers go in series ahead of the later side until the band's mean arrival is within 10 ps of
# the mean of the blocks' pins plus the blocks' own mean arrival, both at the slow corner: ahead
# of the band's tree when the blocks' registers see the clock later, ahead of the trunk when the
# band's do.
proc balance_blocks {block_pins} {
  global block_dir band_delay_limit
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set inner 0.0
  foreach entry $block_pins {
    set master [[[lindex $entry 0] getInst] getMaster]
    set file [open $block_dir/[$master getName]/[$master getName]_clock_SS.txt]
    regexp {mean_clock_arrival_ps (\S+)} [read $file] -> inner
    close $file
  }
  set trunk [find_inst clkbuf_block_trunk]
  for {set step 0} {$step < 20} {incr step} {
    set band [mean_clock_arrival clk_core SS]
    set pins 0.0
    foreach entry $block_pins {
      # The rising edge's: the worst arrival of either edge is the falling one, half a period later.
      set pin [get_pins [[[lindex $entry 0] getInst] getName]/clk_core]
      set pins [expr {$pins + [get_property $pin arrival_max_rise]}]
    }
    set target [expr {$pins / [llength $block_pins] + $inner}]
    puts [format "cts: band %.1f ps, blocks %.1f ps" $band $target]
    if {abs($band - $target) <= 10.0} {
      break
    }
    # A delay buffer adds about 24 ps, so a gap of 10 to 14 ps flips its sign at every step. The
    # loop stops at the first flip: in run 58 it had put eight buffers on each side in turn.
    set side [expr {$band > $target}]
    if {[info exists last_side] && $side != $last_side} {
      break
    }
    set last_side $side
    # Delay buffers only mend a small gap. A larger one means that one side's feed is too slow,
    # and a tree delayed to match it would be worse than the skew it removes.
    if {abs($target - $band) > $band_delay_limit} {
      error [format "cts: the blocks' registers see the clock %.1f ps after the band's, more than the limit" [expr {$target - $band}]]
    }
    if {$band > $target} {
      lassign [$trunk getLocation] x y
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [list [get_pins [$trunk getName]/A]] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 1.0}]] \
        -buffer_name clkbuf_trunk_delay_$step -net_name clknet_trunk_delay_$step
      set trunk [find_inst clkbuf_trunk_delay_$step]
    } else {
      # Every load of the net where the trunk parts but the one that leads to the trunk.
      lassign [trunk_split $trunk] split_net entry_pin
      set loads {}
      foreach iterm [$split_net getITerms] {
        if {[$iterm isInputSignal] && $iterm ne $entry_pin} {
          lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
      }
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $loads -buffer_name clkbuf_band_delay_$step \
        -net_name clknet_band_delay_$step
    }
    detailed_placement
    estimate_parasitics -placement
  }
}
