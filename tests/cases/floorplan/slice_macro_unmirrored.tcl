# Turn the first mirrored macro back to R0, which the check must refuse.
# expect: macro_orientation
read_db $::env(ODB)
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "MY"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
    break
  }
}
write_db $::env(BAD_ODB)
