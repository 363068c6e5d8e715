# Puts one flop of the ordering table into the halo, 1 um west of the keep-out.
# expect: keepout_cells +1 instances
read_db $::env(ODB)
set block [ord::get_db_block]
set keepout ""
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M1"} { set keepout $box }
}
foreach inst [$block getInsts] {
  if {[string match *ordering_table* [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} break
}
$inst setLocation [expr {[$keepout xMin] - [$block getDefUnits] - [[$inst getMaster] getWidth]}] [$keepout yMin]
write_db $::env(BAD_ODB)
