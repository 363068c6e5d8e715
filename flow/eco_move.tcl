# Router markers repaired by moving the cells whose pins lie at them (sourced by flow/eco.tcl).
#
# Run 66's fresh route left one M3 spacing marker between a net's wire at pin B of an AND4x1 and a
# VSS shape of the grid's M2-to-M5 via stack, in the band's crowded west. Routing that net again,
# or every short net around it, on the routed database found the same way round the same fixed
# neighbours (runs/seventh_pass.rst). Here the cells whose signal pins lie within eco_move_reach of
# a marker are moved by eco_move_sites sites away from it, legalised with every other cell locked,
# and only their nets are routed again.

# Cells with a signal pin within reach (DBU) of a marker box (DBU), as a list of instances.
proc eco_cells_at {block box reach} {
  lassign $box x1 y1 x2 y2
  set found {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$inst getPlacementStatus] eq "FIRM"} {
      continue
    }
    set bbox [$inst getBBox]
    if {[$bbox xMax] < $x1 - $reach || [$bbox xMin] > $x2 + $reach || [$bbox yMax] < $y1 - $reach || [$bbox yMin] > $y2 + $reach} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      set pin [$iterm getBBox]
      if {[$pin xMax] >= $x1 - $reach && [$pin xMin] <= $x2 + $reach && [$pin yMax] >= $y1 - $reach && [$pin yMin] <= $y2 + $reach} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

# Moves the cells at each marker box (in um) by sites away from it and legalises them with every
# other cell locked; a cell that legalisation puts back where it stood is moved the other way.
# Returns the signal nets of the moved cells. A marker with no cell at it (at a macro's or a
# block's pin) and a cell that stays where it stood both ways are reported and left; the marker's
# own nets are still routed again by the caller. If no cell moves at all, that is an error: the
# caller must not route again without a change.
proc eco_move_cells {block boxes reach_um sites} {
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set reach [expr {round($reach_um * $units)}]
  set moves {}
  foreach box $boxes {
    set dbu [lmap value $box {expr {round($value * $units)}}]
    set cells [eco_cells_at $block $dbu $reach]
    if {[llength $cells] == 0} {
      puts "eco_move: WARNING: no cell with a signal pin within $reach_um um of the marker at $box"
      continue
    }
    set centre [expr {([lindex $dbu 0] + [lindex $dbu 2]) / 2.0}]
    foreach inst $cells {
      set name [$inst getName]
      if {[dict exists $moves $name]} {
        continue
      }
      lassign [$inst getLocation] x y
      set bbox [$inst getBBox]
      set direction [expr {([$bbox xMin] + [$bbox xMax]) / 2.0 >= $centre ? 1 : -1}]
      dict set moves $name [list $x $y [expr {$x + $direction * $sites * $site_width}]]
    }
  }
  set status {}
  foreach inst [$block getInsts] {
    dict set status [$inst getName] [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  dict for {name move} $moves {
    lassign $move x y target
    set inst [$block findInst $name]
    $inst setPlacementStatus PLACED
    $inst setLocation $target $y
  }
  detailed_placement
  # A cell that legalisation put back where it stood is moved the other way once.
  set back {}
  dict for {name move} $moves {
    lassign $move x y target
    set inst [$block findInst $name]
    lassign [$inst getLocation] nx ny
    if {$nx == $x && $ny == $y} {
      lappend back $name
    } else {
      $inst setPlacementStatus LOCKED
    }
  }
  if {[llength $back] > 0} {
    foreach name $back {
      lassign [dict get $moves $name] x y target
      [$block findInst $name] setLocation [expr {2 * $x - $target}] $y
    }
    detailed_placement
  }
  set nets {}
  set count 0
  dict for {name move} $moves {
    lassign $move x y target
    set inst [$block findInst $name]
    lassign [$inst getLocation] nx ny
    if {$nx == $x && $ny == $y} {
      puts "eco_move: WARNING: $name was legalised back to where it stood, in both directions"
      continue
    }
    incr count
    puts [format "eco_move: %s (%s) moved from (%.3f, %.3f) to (%.3f, %.3f) um" $name \
      [[$inst getMaster] getName] [expr {double($x) / $units}] [expr {double($y) / $units}] \
      [expr {double($nx) / $units}] [expr {double($ny) / $units}]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name state} $status {
    [$block findInst $name] setPlacementStatus $state
  }
  if {$count == 0} {
    error "eco_move: no cell moved at [llength $boxes] markers"
  }
  puts "eco_move: $count cells moved at [llength $boxes] markers"
  return [dict values $nets]
}
