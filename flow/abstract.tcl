source flow/load.tcl
load_design $::env(INPUT)
# The constraints then leave out the port drivers, which the model would fold into every arc.
set ::timing_view_without_drivers 1
load_constraints
load_parasitics
estimate_parasitics -placement

# TIMING VIEW
write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib

# ABSTRACT
# Every layer up to the slice's top routing layer is blocked over the whole outline,
# since the slice is not routed when the view is written.
if {$corner eq "SS"} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  foreach layer_name [lrange {M1 M2 M3 M4 M5 M6 M7} 0 [expr {[lsearch {M1 M2 M3 M4 M5 M6 M7} [lindex $route_layers 1]]}]] {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
