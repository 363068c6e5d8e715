# Swaps two cells in five to their SLVT twins, 40% against the specification's 32%.
# expect: slvt_share
read_db $::env(ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set count 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_L $name] || [[$inst getMaster] getType] ne "CORE"} continue
  if {[incr count] % 5 >= 2} continue
  set twin [$db findMaster [string range $name 0 end-1]SL]
  if {$twin ne "NULL"} { $inst swapMaster $twin }
}
write_db $::env(BAD_ODB)
