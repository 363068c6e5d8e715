# Balance of the band's clock leaves after the tree, sourced by flow/cts.tcl where
# clock_gate_balance is set.
#
# The tree builder balances each clock gate's branch against the free branches only coarsely. On
# run 63's tree the mean clock arrival of the band's register groups spread from 525 to 610 ps at
# SS by the size of their gate's branch: a gate with 8 or 15 registers hangs on a leaf and adds
# about 75 ps, one with 120 drives a tree of its own and adds 100 to 145 ps. The worst setup paths
# ran from the late branches to the early ones (runs/fifth_pass.rst).
#
# Here every bundle of sinks that share a clock net (the registers and latches on one leaf, the
# registers behind a small gate, a memory's buffer) is one group. A group whose mean arrival lies
# more than the window ahead of the target gets a buffer between its net and its sinks, one a
# pass, until it is within the window or has the most buffers allowed. The target is a high
# percentile of the groups' arrivals, counted by sinks, so that only a small share of the sinks
# lies beyond it. Gates whose groups lie later than the target are sized up first, since a
# delay buffer can only make a group later.

set clock_balance_percentile 90   ;# of the sinks' group arrivals, at SS
set clock_balance_window 8        ;# ps around the target within which a group is left alone
set clock_balance_passes 4        ;# delay buffers a group may get at most
set clock_balance_step 25         ;# ps that a delay buffer is taken to add, until measured
set clock_balance_buffer BUFx4_ASAP7_75t_L
set clock_balance_gate ICGx3_ASAP7_75t_L

proc clock_is_repeater {inst} {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

proc clock_is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

# The groups of the tree below a net: a list of {net gate sinks iterm}, where gate is the clock
# gate whose branch the net lies in ("" for a free branch), sinks the sinks' pins on the net and
# iterm the first sink's database pin, through which the group's net is found again.
proc clock_groups {net gate} {
  set groups {}
  set sinks {}
  set first ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {[clock_is_repeater $inst]} {
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend groups {*}[clock_groups [$output getNet] $gate]
      }
    } elseif {[clock_is_gate $inst]} {
      if {[[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      set output [$inst findITerm GCLK]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend groups {*}[clock_groups [$output getNet] $inst]
      }
    } else {
      lappend sinks [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      if {$first eq ""} {
        set first $iterm
      }
    }
  }
  if {[llength $sinks] > 0} {
    lappend groups [list $net $gate $sinks $first]
  }
  return $groups
}

proc clock_mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && $arrival < 1e6} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    return ""
  }
  return [expr {$sum / $count}]
}

# Mean arrival of each group and the target.
proc clock_balance_measure {groups} {
  global clock_balance_percentile
  set weighted {}
  set means {}
  foreach group $groups {
    set sinks [lindex $group 2]
    set mean [clock_mean_arrival $sinks]
    lappend means $mean
    if {$mean ne ""} {
      lappend weighted [list $mean [llength $sinks]]
    }
  }
  if {[llength $weighted] == 0} {
    error "cts: no clock group with an arrival"
  }
  set weighted [lsort -real -index 0 $weighted]
  set total 0
  foreach entry $weighted {
    incr total [lindex $entry 1]
  }
  set limit [expr {$total * $clock_balance_percentile / 100.0}]
  set seen 0
  foreach entry $weighted {
    incr seen [lindex $entry 1]
    if {$seen >= $limit} {
      set target [lindex $entry 0]
      break
    }
  }
  return [list $means $target [lindex $weighted 0 0] [lindex $weighted end 0]]
}

proc clock_balance_report {label groups means target} {
  global clock_balance_window
  set early 0
  set late 0
  set sinks_early 0
  set sinks_late 0
  foreach group $groups mean $means {
    if {$mean eq ""} {
      continue
    }
    set count [llength [lindex $group 2]]
    if {$mean < $target - $clock_balance_window} {
      incr early
      incr sinks_early $count
    } elseif {$mean > $target + $clock_balance_window} {
      incr late
      incr sinks_late $count
    }
  }
  set weighted {}
  foreach group $groups mean $means {
    if {$mean ne ""} {
      lappend weighted [list $mean [llength [lindex $group 2]]]
    }
  }
  set weighted [lsort -real -index 0 $weighted]
  set total 0
  foreach entry $weighted {
    incr total [lindex $entry 1]
  }
  set marks {}
  foreach share {0.05 0.5 0.95} {
    set seen 0
    foreach entry $weighted {
      incr seen [lindex $entry 1]
      if {$seen >= $share * $total} {
        lappend marks [lindex $entry 0]
        break
      }
    }
  }
  puts [format "cts: %s: %d groups, target %.1f ps, %d early (%d sinks), %d late (%d sinks); sinks' groups at %.1f / %.1f / %.1f ps (5%% / 50%% / 95%%), %.1f to %.1f" \
    $label [llength $groups] $target $early $sinks_early $late $sinks_late {*}$marks \
    [lindex $weighted 0 0] [lindex $weighted end 0]]
}

proc balance_clock_groups {clock_port} {
  global clock_balance_window clock_balance_passes clock_balance_buffer clock_balance_gate clock_balance_step
  set block [ord::get_db_block]
  set root [[$block findBTerm $clock_port] getNet]
  set groups [clock_groups $root ""]
  lassign [clock_balance_measure $groups] means target earliest latest
  puts [format "cts: clock groups from %.1f to %.1f ps" $earliest $latest]
  clock_balance_report "before" $groups $means $target

  # Gates whose groups come late are sized up.
  set resized {}
  foreach group $groups mean $means {
    set gate [lindex $group 1]
    if {$mean eq "" || $gate eq "" || $mean <= $target + $clock_balance_window} {
      continue
    }
    if {[lsearch -exact $resized $gate] < 0 && [[$gate getMaster] getName] ne $clock_balance_gate} {
      replace_cell [$gate getName] $clock_balance_gate
      lappend resized $gate
    }
  }
  if {[llength $resized] > 0} {
    estimate_parasitics -placement
    lassign [clock_balance_measure $groups] means target
    clock_balance_report "[llength $resized] late gates sized up" $groups $means $target
  }

  # Groups ahead of the target get delay buffers, one a pass, where they lie more than half a
  # buffer's delay ahead. A group that is the whole branch of a small gate gets its buffer ahead of
  # the gate, so that the gate's enable is captured later too: with the buffer behind the gate,
  # the gates' enables became the worst setup endpoints in a trial on run 63's tree. Each pass
  # measures the delay that a buffer added and how far the groups without one moved, and carries
  # the target with the latter.
  set inserted 0
  set step $clock_balance_step
  for {set pass 1} {$pass <= $clock_balance_passes} {incr pass} {
    set added 0
    set index 0
    set next {}
    set buffered {}
    foreach group $groups mean $means {
      lassign $group net gate sinks first
      set need [expr {$mean eq "" ? 0 : $target - $mean}]
      if {$need > $clock_balance_window && $need > $step / 2.0} {
        set whole [expr {$gate ne "" && [$net getName] eq [[[$gate findITerm GCLK] getNet] getName]
                         && [llength [$net getITerms]] == [llength $sinks] + 1}]
        if {$whole} {
          set pins [list [get_pins [$gate getName]/CLK]]
        } else {
          set pins $sinks
        }
        insert_buffer -buffer_cell $clock_balance_buffer -load_pins $pins \
          -buffer_name clkbuf_balance_${pass}_$index -net_name clknet_balance_${pass}_$index
        incr added
        if {!$whole} {
          set net [$first getNet]
        }
        lappend buffered 1
      } else {
        lappend buffered 0
      }
      lappend next [list $net $gate $sinks $first]
      incr index
    }
    set groups $next
    incr inserted $added
    if {$added == 0} {
      break
    }
    estimate_parasitics -placement
    set before $means
    set means [lindex [clock_balance_measure $groups] 0]
    set moved {0.0 0.0}
    set counts {0 0}
    foreach old $before new $means flag $buffered {
      if {$old ne "" && $new ne ""} {
        lset moved $flag [expr {[lindex $moved $flag] + $new - $old}]
        lset counts $flag [expr {[lindex $counts $flag] + 1}]
      }
    }
    set drift [expr {[lindex $counts 0] ? [lindex $moved 0] / [lindex $counts 0] : 0.0}]
    set shift [expr {[lindex $counts 1] ? [lindex $moved 1] / [lindex $counts 1] : $step + $drift}]
    set step [expr {max(5.0, $shift - $drift)}]
    set target [expr {$target + $drift}]
    puts [format "cts: pass %d: a buffer added %.1f ps, the other groups moved %.1f ps" $pass $step $drift]
    clock_balance_report "pass $pass, $added buffers" $groups $means $target
  }
  detailed_placement
  estimate_parasitics -placement
  set means [lindex [clock_balance_measure $groups] 0]
  clock_balance_report "legalised, $inserted buffers in all" $groups $means $target
}

# SPLIT
# Before the tree, a clock gate with more sinks than max_sinks is cloned, and its sinks are shared
# out among the clones by place (halved along the longer side until each part is small enough).
# Each clone takes the gate's clock, enable and test enable. On run 63's tree a gate with 8 or 15
# registers added about 75 ps, and one with 100 to 128 registers 100 to 145 ps through the tree of
# its own that the tree builder drew behind it; its enable was captured 110 ps before the small
# gates' enables. Split, every gate is a small one.
proc clock_split_sinks {iterms max_sinks} {
  if {[llength $iterms] <= $max_sinks} {
    return [list $iterms]
  }
  set points {}
  set x_low 1e18
  set x_high -1e18
  set y_low 1e18
  set y_high -1e18
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend points [list $iterm $x $y]
    set x_low [expr {min($x_low, $x)}]
    set x_high [expr {max($x_high, $x)}]
    set y_low [expr {min($y_low, $y)}]
    set y_high [expr {max($y_high, $y)}]
  }
  set axis [expr {($x_high - $x_low) >= ($y_high - $y_low) ? 1 : 2}]
  set sorted {}
  foreach point [lsort -integer -index $axis $points] {
    lappend sorted [lindex $point 0]
  }
  set half [expr {[llength $sorted] / 2}]
  return [concat [clock_split_sinks [lrange $sorted 0 [expr {$half - 1}]] $max_sinks] \
                 [clock_split_sinks [lrange $sorted $half end] $max_sinks]]
}

proc split_clock_gates {max_sinks} {
  set block [ord::get_db_block]
  set gates {}
  foreach inst [$block getInsts] {
    if {[clock_is_gate $inst]} {
      lappend gates $inst
    }
  }
  set split 0
  set clones 0
  foreach gate $gates {
    set output [$gate findITerm GCLK]
    set net [$output getNet]
    if {$net eq "NULL"} {
      continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
    if {[llength $sinks] <= $max_sinks} {
      continue
    }
    set parts [clock_split_sinks $sinks $max_sinks]
    set index 0
    foreach part [lrange $parts 1 end] {
      incr index
      set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_split_$index"]
      foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
      }
      set clone_net [odb::dbNet_create $block "[$net getName]_split_$index"]
      [$clone findITerm GCLK] connect $clone_net
      set sum_x 0.0
      set sum_y 0.0
      foreach iterm $part {
        $iterm disconnect
        $iterm connect $clone_net
        lassign [[$iterm getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      $clone setLocation [expr {int($sum_x / [llength $part])}] [expr {int($sum_y / [llength $part])}]
      $clone setPlacementStatus PLACED
      incr clones
    }
    puts "cts: [$gate getName] with [llength $sinks] sinks split in [llength $parts]"
    incr split
  }
  global_connect
  puts "cts: $split clock gates split, $clones clones"
}
