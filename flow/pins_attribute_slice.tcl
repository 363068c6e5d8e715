# PINS
# All pins on the north edge. Where the keep-out stands above any of the four copies,
# the edge is excluded, so that no copy has pins under it.
set die [[ord::get_db_block] getDieArea]
set slice_width [expr {double([$die dx]) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
set tile_width [expr {$tile_west_margin + $tile_east_margin + 3 * $tile_channel + 4 * $slice_width}]
set keepout_west [expr {$keepout_position * $tile_width - $keepout_size / 2 - $keepout_halo}]
set keepout_east [expr {$keepout_position * $tile_width + $keepout_size / 2 + $keepout_halo}]
set excluded {-exclude left:* -exclude right:* -exclude bottom:*}
for {set copy 0} {$copy < 4} {incr copy} {
  set origin [expr {$tile_west_margin + $copy * ($slice_width + $tile_channel)}]
  set west [expr {max(0.0, $keepout_west - $origin)}]
  set east [expr {min($slice_width, $keepout_east - $origin)}]
  if {$west < $east} {
    puts [format "pins: copy %d has the keep-out over %.2f to %.2f um" $copy $west $east]
    lappend excluded -exclude [format "top:%.3f-%.3f" $west $east]
  }
}
place_pins -hor_layers M4 -ver_layers $pin_layers -min_distance $pin_min_distance {*}$excluded
