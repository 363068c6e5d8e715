# OUTLINE
# The tile is the four slices in a row with their channels and margins, at 5:4.
# The band takes the height left above the slices.
set block [ord::get_db_block]
set slices [instances_of attribute_slice]
set slice_master [[$block findInst [lindex $slices 0]] getMaster]
set slice_width [microns [$slice_master getWidth]]
set slice_height [microns [$slice_master getHeight]]
set tile_width [expr {$tile_west_margin + $tile_east_margin + 3 * $tile_channel + 4 * $slice_width}]
set tile_height [snap [expr {$tile_width / $tile_aspect}] $macro_y_step]
set band_bottom [expr {$tile_south_margin + $slice_height}]
puts [format "outline: tile %.3f x %.3f um, band %.3f um" \
  $tile_width $tile_height [expr {$tile_height - $band_bottom}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $tile_width $tile_height] \
  -core_area [list $core_margin $core_margin \
    [expr {$tile_width - $core_margin}] [expr {$tile_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# SLICES
foreach name $slices {
  regexp {([0-9]+)$} $name -> index
  set x [expr {$tile_west_margin + $index * ($slice_width + $tile_channel)}]
  place_macro -macro_name $name -location [list $x $tile_south_margin] -orientation R0 -exact
}

# KEEP-OUT
# No cells in the keep-out or its halo, and no wires of any net up to M7, supplies included.
proc dbu {value} {
  return [expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}
set band_centre [expr {($band_bottom + $tile_height) / 2}]
set keepout_west [snap [expr {$keepout_position * $tile_width - $keepout_size / 2}] $macro_x_step]
set keepout_south [snap [expr {$band_centre - $keepout_size / 2}] 0.27]
set keepout_east [expr {$keepout_west + $keepout_size}]
set keepout_north [expr {$keepout_south + $keepout_size}]
puts [format "keep-out: %.3f %.3f %.3f %.3f um" $keepout_west $keepout_south $keepout_east $keepout_north]
odb::dbBlockage_create $block \
  [dbu [expr {$keepout_west - $keepout_halo}]] [dbu [expr {$keepout_south - $keepout_halo}]] \
  [dbu [expr {$keepout_east + $keepout_halo}]] [dbu [expr {$keepout_north + $keepout_halo}]]

# Rows are cut over the keep-out with its halo and over the corridors, the whole band high,
# so that taps and rails stay out of both.
set cut_west [dbu [expr {$keepout_west - $keepout_halo}]]
set cut_east [dbu [expr {$keepout_east + $keepout_halo}]]
set cut_south [dbu $band_bottom]
set cut_north [dbu $tile_height]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $cut_south || [$box yMin] >= $cut_north || [$box xMax] <= $cut_west || [$box xMin] >= $cut_east} {
    continue
  }
  set row_site [$row getSite]
  set site_width [$row_site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  lassign [$row getOrigin] row_x row_y
  set row_east [$box xMax]
  odb::dbRow_destroy $row
  set west_sites [expr {($cut_west - $row_x) / $site_width}]
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $row_site $row_x $row_y $orient HORIZONTAL $west_sites $site_width
  }
  set east_x [expr {$row_x + int(ceil(double($cut_east - $row_x) / $site_width)) * $site_width}]
  set east_sites [expr {($row_east - $east_x) / $site_width}]
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $row_site $east_x $row_y $orient HORIZONTAL $east_sites $site_width
  }
}
foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer_name] \
    [dbu $keepout_west] [dbu $keepout_south] [dbu $keepout_east] [dbu $keepout_north]
}

# CORRIDORS
# North and south of the keep-out, over its width, no cells, so that M2 is left to the
# nets that pass it.
odb::dbBlockage_create $block [dbu $keepout_west] [dbu $band_bottom] \
  [dbu $keepout_east] [dbu [expr {$keepout_south - $keepout_halo}]]
odb::dbBlockage_create $block [dbu $keepout_west] [dbu [expr {$keepout_north + $keepout_halo}]] \
  [dbu $keepout_east] [dbu $tile_height]

# REGFILES
# East of the keep-out, centred on the band, in two back-to-back pairs (regfiles 0 and 1, 2 and
# 3, each pair one half of the slots), so that each pin edge faces a channel of its own: R0 puts
# a regfile's pins on its west edge, MY on its east. In one row 4.32 um apart with every pin
# edge facing east, three of the four pin edges faced a 4.32 um channel, and the global router
# left 120 of its 139 overflows at the row's east end (runs/top_route.rst).
set regfiles [instances_of fakeregfile_128x64]
set regfile_master [[$block findInst [lindex $regfiles 0]] getMaster]
set regfile_width [microns [$regfile_master getWidth]]
set regfile_y [snap [expr {$band_centre - [microns [$regfile_master getHeight]] / 2}] $macro_y_step]
set x [snap [expr {$keepout_east + $keepout_halo + $macro_halo + $regfile_pin_channel}] $macro_x_step up]
set index 0
foreach name $regfiles {
  if {$index % 2 == 0} {
    place_macro -macro_name $name -location [list $x $regfile_y] -orientation R0 -exact
    set x [snap [expr {$x + $regfile_width + $regfile_channel}] $macro_x_step up]
  } else {
    place_macro -macro_name $name -location [list $x $regfile_y] -orientation MY -exact
    set x [snap [expr {$x + $regfile_width + 2 * $regfile_pin_channel}] $macro_x_step up]
  }
  incr index
}

source flow/pins_$design.tcl
