# Makes the die 20 um taller, so that the tile is no longer 5:4.
# expect: tile_ratio
read_db $::env(ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] \
  [expr {[$die yMax] + 20 * [$block getDefUnits]}]]
write_db $::env(BAD_ODB)
