# Moves slice 1 west and slice 2 east by 3.5 um, which opens the middle channel to 13.05 um.
# expect: slice_row .*channel 13
read_db $::env(ODB)
set block [ord::get_db_block]
set step [expr {round(3.5 * [$block getDefUnits])}]
foreach {name direction} {u_slice1 -1 u_slice2 1} {
  set slice [$block findInst $name]
  lassign [$slice getLocation] x y
  $slice setPlacementStatus PLACED
  $slice setLocation [expr {$x + $direction * $step}] $y
  $slice setPlacementStatus FIRM
}
write_db $::env(BAD_ODB)
