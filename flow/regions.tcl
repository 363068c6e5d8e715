# Unit sides of a level with a keep-out, sourced by flow/place.tcl. Every movable cell is given
# the west or the east side by the first of the level's unit_sides patterns (regular expressions
# on the instance name) that matches it; a cell that no pattern names, or whose pattern gives
# "wiring", goes with the majority of the pins that it is wired to. The cells start global placement spread over
# their side of the band, and the placer's density force at the keep-out, its halo and the
# corridors then keeps each side's cells on their side. Fences (dbRegion groups) did not serve: the
# placer ignored the slices inside them and left over a thousand ordering-table cells west of the
# keep-out.

proc keepout_span {} {
  global keepout_halo
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M7"} {
      return [list [expr {double([$box xMin]) / $dbu - $keepout_halo}] [expr {double([$box xMax]) / $dbu + $keepout_halo}]]
    }
  }
  error "regions: no keep-out obstruction on M7"
}

proc unit_side {name} {
  global unit_sides
  set plain [string map {\\ {}} $name]
  foreach {pattern side} $unit_sides {
    if {[regexp -- $pattern $plain]} {
      return [expr {$side eq "wiring" ? {} : $side}]
    }
  }
  return {}
}

# Side of a placed pin or port by its x, or nothing under the keep-out.
proc pin_side {box west east dbu} {
  set x [expr {([$box xMin] + [$box xMax]) / (2.0 * $dbu)}]
  if {$x < $west} {
    return west
  }
  if {$x > $east} {
    return east
  }
  return {}
}

proc seed_unit_sides {} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set die [$block getDieArea]
  lassign [keepout_span] west east

  # SIDES
  set sides [dict create]
  set open {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    set side [unit_side [$inst getName]]
    if {$side eq {}} {
      lappend open $inst
    } else {
      dict set sides $inst $side
    }
  }
  set named [dict size $sides]
  for {set pass 0} {$pass < 3 && [llength $open] > 0} {incr pass} {
    set still {}
    foreach inst $open {
      set votes [dict create west 0 east 0]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
          continue
        }
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if {$other_inst eq $inst} {
            continue
          }
          set side {}
          if {[dict exists $sides $other_inst]} {
            set side [dict get $sides $other_inst]
          } elseif {[$other_inst isFixed]} {
            set side [pin_side [$other getBBox] $west $east $dbu]
          }
          if {$side ne {}} {
            dict incr votes $side
          }
        }
        foreach bterm [$net getBTerms] {
          foreach bpin [$bterm getBPins] {
            set side [pin_side [$bpin getBBox] $west $east $dbu]
            if {$side ne {}} {
              dict incr votes $side
            }
          }
        }
      }
      if {[dict get $votes west] + [dict get $votes east] == 0} {
        lappend still $inst
      } else {
        dict set sides $inst [expr {[dict get $votes west] > [dict get $votes east] ? "west" : "east"}]
      }
    }
    set open $still
  }
  # What is wired to nothing placed goes east, where most of the band's area is.
  foreach inst $open {
    dict set sides $inst east
  }

  # START
  # Each cell starts at a random place on its side of the band, so that the first placement
  # begins with the sides apart.
  set die [$block getDieArea]
  set band_bottom 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst isFixed]} {
      lassign [$inst getLocation] x y
      if {[[$inst getMaster] getName] eq "attribute_slice"} {
        set band_bottom [expr {max($band_bottom, $y + [[$inst getMaster] getHeight])}]
      }
    }
  }
  set spans [dict create \
    west [list [$die xMin] [expr {round($west * $dbu)}]] \
    east [list [expr {round($east * $dbu)}] [$die xMax]]]
  expr {srand(1)}
  set counts [dict create west 0 east 0]
  dict for {inst side} $sides {
    lassign [dict get $spans $side] low high
    set master [$inst getMaster]
    set x [expr {$low + round(rand() * ($high - $low - [$master getWidth]))}]
    set y [expr {$band_bottom + round(rand() * ([$die yMax] - $band_bottom - [$master getHeight]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict incr counts $side
  }
  set ::unit_cells $sides
  puts [format "regions: %d cells west and %d east of %.3f to %.3f um, %d of them by their wiring" \
    [dict get $counts west] [dict get $counts east] $west $east [expr {[dict size $sides] - $named}]]
}

# Target density for global placement: the set target, or the fullest fence's share of its
# free rows with the cells' padding plus a margin, whichever is higher.
proc placement_density {target margin padding_sites} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getBBox]
    }
  }
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set die [$block getDieArea]
  set spaces {}
  if {[info exists ::unit_cells]} {
    lassign [keepout_span] west east
    set members [dict create west {} east {}]
    dict for {inst side} $::unit_cells {
      dict lappend members $side $inst
    }
    lappend spaces west [list [$die xMin] [$die yMin] [expr {round($west * $dbu)}] [$die yMax]] [dict get $members west]
    lappend spaces east [list [expr {round($east * $dbu)}] [$die yMin] [$die xMax] [$die yMax]] [dict get $members east]
  } else {
    set members {}
    foreach inst [$block getInsts] {
      if {![$inst isFixed] && ![[$inst getMaster] isBlock]} {
        lappend members $inst
      }
    }
    lappend spaces core [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] $members
  }
  set worst 0.0
  set areas {}
  foreach {name box members} $spaces {
    lassign $box box_x0 box_y0 box_x1 box_y1
    set free 0.0
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      set x0 [expr {max([$row_box xMin], $box_x0)}]
      set x1 [expr {min([$row_box xMax], $box_x1)}]
      if {$x1 <= $x0 || [$row_box yMin] >= $box_y1 || [$row_box yMax] <= $box_y0} {
        continue
      }
      set length [expr {$x1 - $x0}]
      foreach macro $macros {
        if {[$macro yMin] < [$row_box yMax] && [$macro yMax] > [$row_box yMin]} {
          set length [expr {$length - max(0, min($x1, [$macro xMax]) - max($x0, [$macro xMin]))}]
        }
      }
      set free [expr {$free + double($length) * [$row_box dy]}]
    }
    set used 0.0
    foreach inst $members {
      set master [$inst getMaster]
      set used [expr {$used + double([$master getWidth] + 2 * $padding_sites * $site_width) * [$master getHeight]}]
    }
    set share [expr {$free > 0 ? $used / $free : 1.0}]
    lappend areas [format "%s %.1f%%" $name [expr {100 * $share}]]
    set worst [expr {max($worst, $share)}]
  }
  set density [expr {max($target, min(1.0, $worst + $margin))}]
  puts [format "regions: padded cells fill %s of the free rows, target density %.2f" [join $areas ", "] $density]
  return $density
}

# Cells that ended on the other side of the keep-out, by unit. With back set, each goes back to a
# random place on its own side of the band, ahead of the next pass.
proc check_unit_sides {{back 0}} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [keepout_span] west east
  set die [$block getDieArea]
  set counts [dict create]
  set wrong 0
  dict for {inst side} $::unit_cells {
    if {[$inst isFixed]} {
      continue
    }
    lassign [$inst getLocation] x y
    set centre [expr {($x + [[$inst getMaster] getWidth] / 2.0) / $dbu}]
    if {($side eq "west" && $centre < $west) || ($side eq "east" && $centre > $east)} {
      continue
    }
    set unit top
    regexp {^(u_[^/.\\]+)} [$inst getName] -> unit
    dict incr counts $unit
    incr wrong
    if {$back} {
      set width [[$inst getMaster] getWidth]
      set x [expr {$side eq "west" ? round(rand() * ($west * $dbu - $width)) : round($east * $dbu + rand() * ([$die xMax] - $east * $dbu - $width))}]
      $inst setLocation $x $y
    }
  }
  puts "regions: $wrong cells on the other side of the keep-out[expr {$back ? ", moved back" : ""}]; [lsort -stride 2 -index 1 -integer -decreasing $counts]"
}
