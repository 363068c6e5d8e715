# Drops one M4 to M5 via of VDD into the middle of the keep-out.
# expect: keepout_power .*VDD M4
read_db $::env(ODB)
set block [ord::get_db_block]
set keepout ""
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M1"} { set keepout $box }
}
set swire [lindex [[$block findNet VDD] getSWires] 0]
set via [[ord::get_db_tech] findVia VIA45]
odb::dbSBox_create $swire $via [expr {([$keepout xMin] + [$keepout xMax]) / 2}] \
  [expr {([$keepout yMin] + [$keepout yMax]) / 2}] STRIPE
write_db $::env(BAD_ODB)
