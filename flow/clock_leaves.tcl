# CLOCK LEAVES
# The tree builder leaves some leaf buffers far from their sinks: the leaves of a clock gate whose
# registers the placer has spread along the band, built around the keep-out and the regfiles, had
# their buffers within 20 um of the gate and sinks up to 114 um away, and 505 clock pins reached
# up to 336.8 ps of slew at TT in run 51. A leaf with a sink further than reach (um) from its
# driver is mended here: where its sinks lie in one square of size um, the driver moves to their
# centre; otherwise each square's sinks get a buffer of the driver's kind at their centre.
proc mend_clock_leaves {reach size} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set leaves {}
  foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]]} {
      lappend leaves $inst
    }
  }
  set moved 0
  set added 0
  foreach driver $leaves {
    set output {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    if {$output eq {} || [$output getNet] eq "NULL"} {
      continue
    }
    lassign [$output getAvgXY] found driver_x driver_y
    set sinks {}
    set far 0
    foreach iterm [[$output getNet] getITerms] {
      if {$iterm eq $output} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]] && ![string match clkload* [[$iterm getInst] getName]]} {
        set sinks {}
        break
      }
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
      set far [expr {max($far, abs($x - $driver_x) + abs($y - $driver_y))}]
    }
    if {[llength $sinks] == 0 || $far <= $reach * $dbu} {
      continue
    }
    set squares [dict create]
    foreach sink $sinks {
      lassign $sink iterm x y
      dict lappend squares "[expr {int($x / ($size * $dbu))}] [expr {int($y / ($size * $dbu))}]" $sink
    }
    if {[dict size $squares] == 1} {
      set sum_x 0.0
      set sum_y 0.0
      foreach sink $sinks {
        set sum_x [expr {$sum_x + [lindex $sink 1]}]
        set sum_y [expr {$sum_y + [lindex $sink 2]}]
      }
      set width [[$driver getMaster] getWidth]
      $driver setLocation [expr {round($sum_x / [llength $sinks] - $width / 2)}] [expr {round($sum_y / [llength $sinks])}]
      $driver setPlacementStatus PLACED
      incr moved
      continue
    }
    dict for {square members} $squares {
      set pins {}
      set sum_x 0.0
      set sum_y 0.0
      foreach sink $members {
        lassign $sink iterm x y
        lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set count [llength $members]
      insert_buffer -buffer_cell [[$driver getMaster] getName] -load_pins $pins \
        -location [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]] \
        -buffer_name clkbuf_mended -net_name clknet_mended
      incr added
    }
  }
  puts "cts: $moved leaf buffers moved to their sinks, $added buffers added for spread sinks"
}
