source flow/load.tcl
load_design $::env(INPUT)
load_constraints
load_parasitics

# SIDES AND DENSITY
# A level with a keep-out may start its units on either side of it (unit_sides), and may take
# its target density from what its cells fill (place_density_margin) rather than a fixed one.
# Both passes then start from the cells' places, not from the placer's own initial placement,
# which pulls every cell towards its nets and so across the keep-out.
set initial_place {}
if {[info exists unit_sides] || [info exists place_density_margin]} {
  source flow/regions.tcl
}
if {[info exists unit_sides]} {
  seed_unit_sides
  set initial_place -skip_initial_place
}
if {[info exists place_density_margin]} {
  set place_density [placement_density $place_density $place_density_margin 1]
}

# GLOBAL PLACEMENT
# The first pass places the cells with the pins free. The scan chains are then stitched by
# location, the pins follow the cells, and the second pass places against the pins. A quick
# run for CI leaves out the timing and routability passes.
set effort [expr {[info exists ::env(EFFORT)] ? $::env(EFFORT) : "full"}]
global_placement -skip_io -density $place_density -pad_left 1 -pad_right 1 {*}$initial_place
if {[info exists unit_sides]} {
  check_unit_sides 1
}
source flow/scan_stitch.tcl
source flow/pins_$design.tcl
if {$effort eq "low"} {
  global_placement -density $place_density -pad_left 1 -pad_right 1 -overflow 0.2 {*}$initial_place
} else {
  global_placement -density $place_density -pad_left 1 -pad_right 1 -timing_driven -routability_driven {*}$initial_place
}
if {[info exists unit_sides]} {
  check_unit_sides
}
if {[info exists scan_heads_near_ports] && $scan_heads_near_ports} {
  source flow/scan_heads.tcl
}

estimate_parasitics -placement
report_worst_slack -max
report_tns
save 5_1_global
