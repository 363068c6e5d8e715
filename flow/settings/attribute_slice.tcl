set design attribute_slice
source flow/settings/tile.tcl

# SYNTHESIS
set rtl_files [concat [lsort [glob rtl/common/*.sv]] [lsort [glob rtl/slice/*.sv]]]
set blackbox_modules {}
set blocks {}
set clock_period 1176
set keep_hierarchy_cost 3000

# FLOORPLAN
set slice_utilization 0.53
set repair_growth 0.14        ;# routed over synthesized cell area, taps included (run 49: 6,534 / 5,743 um2)
set core_margin 1.08
set macro_halo 2.0
set macro_x_step 0.432
set macro_y_step 2.16
set macro_north_strip 8.64    ;# logic and pin escape above the tag memories
set pin_layers {M5 M3}
# Pins at least 0.16 um apart on each layer, so that the 554 signal pins fill about 80% of the
# edge left beside the keep-out. Packed by their cells, 350 of them sat in the 20 um west of the
# keep-out's gap, and global route overflowed on M5 and M6 at its edge (runs 54 and 55).
set pin_min_distance 0.16
set route_layers {M2 M6}

# POWER
set pdn_pin_layer M6
set strap_pitch 5.4

# SCAN
# Each chain is led by the flop nearest to its scan_in pin after placement (flow/scan_heads.tcl).
set scan_heads_near_ports 1

# PLACEMENT
set place_density 0.62
set repair_max_utilization 80
set repair_tns_percent 100
set thread_count 4
