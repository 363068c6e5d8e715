source flow/load.tcl
load_design $::env(INPUT)
load_constraints

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# Buffers that ABC put in are taken out, to be placed afresh by repair_design.
remove_buffers

source flow/floorplan_$design.tcl

# TAPS
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 2.0

report_design_area
save 2_floorplan
