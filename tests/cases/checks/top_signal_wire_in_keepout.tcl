# Routes one net of the ordering table straight across the keep-out on M4.
# expect: keepout_signal .*M4
read_db $::env(ODB)
set block [ord::get_db_block]
set keepout ""
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M1"} { set keepout $box }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [string match *ordering_table* [$net getName]]} break
}
set margin [expr {5 * [$block getDefUnits]}]
set y [expr {([$keepout yMin] + [$keepout yMax]) / 2}]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[ord::get_db_tech] findLayer M4] ROUTED
$encoder addPoint [expr {[$keepout xMin] - $margin}] $y
$encoder addPoint [expr {[$keepout xMax] + $margin}] $y
$encoder end
write_db $::env(BAD_ODB)
