# Move the pin req_valid to the south edge, which the check must refuse.
# expect: pin_sides
read_db $::env(ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set bterm [$block findBTerm req_valid]
foreach bpin [$bterm getBPins] {
  foreach shape [$bpin getBoxes] {
    set height [expr {[$shape yMax] - [$shape yMin]}]
    set layer [$shape getTechLayer]
    set x0 [$shape xMin]
    set x1 [$shape xMax]
  }
  odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer $x0 [$die yMin] $x1 [expr {[$die yMin] + $height}]
$bpin setPlacementStatus FIRM
write_db $::env(BAD_ODB)
