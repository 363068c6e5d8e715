# Moves the keep-out's obstructions 5 um east of where the plan puts them.
# expect: keepout_position
read_db $::env(ODB)
set block [ord::get_db_block]
set step [expr {5 * [$block getDefUnits]}]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  odb::dbObstruction_create $block [$box getTechLayer] [expr {[$box xMin] + $step}] [$box yMin] \
    [expr {[$box xMax] + $step}] [$box yMax]
  odb::dbObstruction_destroy $obstruction
}
write_db $::env(BAD_ODB)
