# PINS
# Candidates west and results east, both on the band. L1 and the core clock on the north edge
# east of the keep-out, reset and scan west of it. The ring and its clock and reset at the
# southwest corner, whose wires run north in the west margin.
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu_per_micron [[ord::get_db_tech] getDbUnitsPerMicron]
set tile_width [expr {double([$die dx]) / $dbu_per_micron}]
set tile_height [expr {double([$die dy]) / $dbu_per_micron}]
set slice_height [expr {double([[[$block findInst [lindex [instances_of attribute_slice] 0]] getMaster] getHeight]) / $dbu_per_micron}]
set band_bottom [expr {$tile_south_margin + $slice_height}]
set keepout_centre [expr {$keepout_position * $tile_width}]
set keepout_west [expr {$keepout_centre - $keepout_size / 2 - $keepout_halo}]
set keepout_east [expr {$keepout_centre + $keepout_size / 2 + $keepout_halo}]

set band_edge [format "%.3f-%.3f" [expr {$band_bottom + $core_margin}] [expr {$tile_height - $core_margin}]]
set_io_pin_constraint -pin_names [get_ports cand_*] -region left:$band_edge
set_io_pin_constraint -pin_names [get_ports res_*] -region right:$band_edge
set_io_pin_constraint -pin_names [get_ports {ring_* clk_ring rst_ring_n}] \
  -region [format "left:%.3f-%.3f" $core_margin $ring_pin_span]
set_io_pin_constraint -pin_names [get_ports {l1_* clk_core}] \
  -region [format "top:%.3f-%.3f" $keepout_east [expr {$tile_width - $core_margin}]]
set_io_pin_constraint -pin_names [get_ports {rst_core_n scan_*}] \
  -region [format "top:%.3f-%.3f" $core_margin $keepout_west]
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7}
