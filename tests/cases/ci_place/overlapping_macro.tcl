# Deliberate fault for the CI checks: the second record memory is moved onto the first.
source flow/load.tcl
load_design $::env(INPUT)
set block [ord::get_db_block]
set records [instances_of fakeram_256x128]
set target [$block findInst [lindex $records 1]]
set location [[$block findInst [lindex $records 0]] getLocation]
$target setPlacementStatus PLACED
$target setLocation {*}$location
$target setPlacementStatus FIRM
write_db $out/fault.odb
