# Adds a hard placement blockage of about 1,500 um2 in the middle of the slice, which leaves
# less free area than its cells need at 53%.
# expect: utilization
read_db $::env(ODB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDefUnits]
set x [expr {([$core xMin] + [$core xMax]) / 2}]
set y [expr {([$core yMin] + [$core yMax]) / 2}]
odb::dbBlockage_create $block [expr {$x - 15 * $dbu}] [expr {$y - 25 * $dbu}] [expr {$x + 15 * $dbu}] [expr {$y + 25 * $dbu}]
write_db $::env(BAD_ODB)
