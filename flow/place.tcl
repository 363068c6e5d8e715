source flow/load.tcl
load_design $::env(INPUT)
load_constraints
load_parasitics

# GLOBAL PLACEMENT
# The first pass places the cells with the pins free. The scan chains are then stitched by
# location, the pins follow the cells, and the second pass places against the pins. A quick
# run for CI leaves out the timing and routability passes.
set effort [expr {[info exists ::env(EFFORT)] ? $::env(EFFORT) : "full"}]
global_placement -skip_io -density $place_density -pad_left 1 -pad_right 1
source flow/scan_stitch.tcl
source flow/pins_$design.tcl
if {$effort eq "low"} {
  global_placement -density $place_density -pad_left 1 -pad_right 1 -overflow 0.2
} else {
  global_placement -density $place_density -pad_left 1 -pad_right 1 -timing_driven -routability_driven
}

estimate_parasitics -placement
report_worst_slack -max
report_tns
save 5_1_global
