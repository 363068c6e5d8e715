# TILE
# Shared by both levels and derived in doc/floorplan.rst
set tile_aspect 1.25
set band_height 61.5          ;# set by the nets that pass the keep-out (doc/plan.rst, Outline)
set tile_channel 6.048
set tile_west_margin 4.32
set tile_east_margin 4.32
set tile_south_margin 1.08

# KEEP-OUT
set keepout_size 20.0
set keepout_position 0.40
set keepout_halo 2.0
