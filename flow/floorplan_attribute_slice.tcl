# OUTLINE
# Slice area is the cells at the target utilization plus the macros with their halos. The
# cells are the netlist's, with every flop as its scan twin, grown by what repair and the
# clock tree are expected to add. The width then follows from the 5:4 tile with the band on top.
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set width [microns [$master getWidth]]
  set height [microns [$master getHeight]]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + ($width + 2 * $macro_halo) * ($height + 2 * $macro_halo)}]
    continue
  }
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
    set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set width [microns [$master getWidth]]
  }
  set cell_area [expr {$cell_area + $width * $height}]
}
set cell_area [expr {$cell_area * (1 + $repair_growth)}]
set fixed_width [expr {$tile_west_margin + $tile_east_margin + 3 * $tile_channel}]
set fixed_height [expr {$band_height + $tile_south_margin}]
set b [expr {$fixed_width - $tile_aspect * $fixed_height}]

# The core margins hold no rows. The macro halos cover those on the east and west edges, so
# the outline grows by the north and south ones until the two agree.
set margin_area 0.0
for {set pass 0} {$pass < 4} {incr pass} {
  set slice_area [expr {$cell_area / $slice_utilization + $macro_area + $margin_area}]
  set slice_width [expr {(-$b + sqrt($b * $b + 16.0 * $tile_aspect * $slice_area)) / 8.0}]
  set margin_area [expr {2 * $core_margin * $slice_width}]
}
set slice_width [snap $slice_width $macro_x_step up]
set slice_height [snap [expr {$slice_area / $slice_width}] $macro_y_step up]
puts [format "outline: cells %.1f um2, macros with halos %.1f um2, slice %.1f um2, %.3f x %.3f um" \
  $cell_area $macro_area $slice_area $slice_width $slice_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $slice_width $slice_height] \
  -core_area [list $core_margin $core_margin \
    [expr {$slice_width - $core_margin}] [expr {$slice_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# MACROS
# Tag memories at the north end of each column, records below them, pins facing the logic.
# The kit's pins are all on the west edge, so the west column is mirrored.
set core [[ord::get_db_block] getCoreArea]
set core_llx [microns [$core xMin]]
set core_urx [microns [$core xMax]]
set core_ury [microns [$core yMax]]
set tags [instances_of fakeram7_128x64]
set records [instances_of fakeram_256x128]
foreach column {0 1} orient {MY R0} {
  set tag_master [[[ord::get_db_block] findInst [lindex $tags $column]] getMaster]
  set record_master [[[ord::get_db_block] findInst [lindex $records $column]] getMaster]
  set width [microns [$tag_master getWidth]]
  if {$column == 0} {
    set x [snap $core_llx $macro_x_step up]
  } else {
    set x [snap [expr {$core_urx - $width}] $macro_x_step down]
  }
  set tag_y [snap [expr {$core_ury - $macro_north_strip - [microns [$tag_master getHeight]]}] $macro_y_step down]
  set record_y [snap [expr {$tag_y - $macro_halo - [microns [$record_master getHeight]]}] $macro_y_step down]
  place_macro -macro_name [lindex $tags $column] -location [list $x $tag_y] -orientation $orient -exact
  place_macro -macro_name [lindex $records $column] -location [list $x $record_y] -orientation $orient -exact
}

source flow/pins_$design.tcl
