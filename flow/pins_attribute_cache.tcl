# PINS
# Candidates west and results east, each spread over the whole band edge on the horizontal
# layers. L1 and the core clock on the north edge east of the keep-out, reset and scan west of
# it. The ring and its clock and reset at the southwest corner, whose wires run north in the
# west margin.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set dbu_per_micron [$tech getDbUnitsPerMicron]
set tile_width [expr {double([$die dx]) / $dbu_per_micron}]
set tile_height [expr {double([$die dy]) / $dbu_per_micron}]
set slice_height [expr {double([[[$block findInst [lindex [instances_of attribute_slice] 0]] getMaster] getHeight]) / $dbu_per_micron}]
set band_bottom [expr {$tile_south_margin + $slice_height}]

# The keep-out is taken from its routing obstruction, where the floorplan put it after snapping
# to the macro grid. Computed here without the snap, the edge of the L1 pins' stretch lay 0.15 um
# inside the halo, and three L1 pins were placed there (run 51).
set keepout_west {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M7"} {
    set keepout_west [expr {double([$box xMin]) / $dbu_per_micron - $keepout_halo}]
    set keepout_east [expr {double([$box xMax]) / $dbu_per_micron + $keepout_halo}]
  }
}
if {$keepout_west eq {}} {
  error "pins: no keep-out obstruction on M7"
}

# Mean position of the cells on a port's net, or nothing before placement.
proc port_cells_position {bterm} {
  set net [$bterm getNet]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$inst isPlaced]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Spreads the ports evenly from low to high (um) along a west or east edge, alternating between
# the layers, each pin on a track of its layer. Once cells are placed the ports are ordered by
# the height of their cells, so that no wires cross at the edge; before, by name.
proc spread_pins {ports edge low high layers} {
  global block tech dbu_per_micron tile_width
  set keyed {}
  foreach port $ports {
    set bterm [$block findBTerm [get_full_name $port]]
    set position [port_cells_position $bterm]
    set key [expr {$position eq {} ? 0.0 : [lindex $position 1]}]
    lappend keyed [list $key [$bterm getName]]
  }
  set ordered [lsort -real -index 0 [lsort -dictionary -index 1 $keyed]]
  set count [llength $ordered]
  set step [expr {($high - $low) / $count}]
  set index 0
  foreach item $ordered {
    set layer [$tech findLayer [lindex $layers [expr {$index % [llength $layers]}]]]
    lassign [[$block findTrackGrid $layer] getGridPatternY 0] origin tracks pitch
    set wanted [expr {round(($low + ($index + 0.5) * $step) * $dbu_per_micron)}]
    set y [expr {double($origin + round(double($wanted - $origin) / $pitch) * $pitch) / $dbu_per_micron}]
    set width [expr {double([$layer getWidth]) / $dbu_per_micron}]
    set x [expr {$edge eq "west" ? 1.5 * $width : $tile_width - 1.5 * $width}]
    place_pin -pin_name [lindex $item 1] -layer [$layer getName] -location [list $x $y] \
      -pin_size [list [expr {3 * $width}] $width] -force_to_die_boundary
    incr index
  }
  puts [format "pins: %d on the %s edge, %.3f um apart, from %.3f to %.3f um" $count $edge $step $low $high]
}

set band_low [expr {$band_bottom + $core_margin}]
set band_high [expr {$tile_height - $core_margin}]
spread_pins [get_ports cand_*] west $band_low $band_high {M4 M6}
spread_pins [get_ports res_*] east $band_low $band_high {M4 M6}

set_io_pin_constraint -pin_names [get_ports {ring_* clk_ring rst_ring_n}] \
  -region [format "left:%.3f-%.3f" $core_margin $ring_pin_span]
set_io_pin_constraint -pin_names [get_ports {l1_* clk_core}] \
  -region [format "top:%.3f-%.3f" [expr {$keepout_east + 0.5}] [expr {$tile_width - $core_margin}]]
set_io_pin_constraint -pin_names [get_ports {rst_core_n scan_*}] \
  -region [format "top:%.3f-%.3f" $core_margin [expr {$keepout_west - 0.5}]]
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7}
