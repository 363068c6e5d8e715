# Removes the keep-out's obstruction on M3, so that signal routing may cross it there.
# expect: keepout_routing .*missing on: M3
read_db $::env(ODB)
set block [ord::get_db_block]
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M3"} {
    odb::dbObstruction_destroy $obstruction
  }
}
write_db $::env(BAD_ODB)
