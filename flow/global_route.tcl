source flow/load.tcl
source flow/settings/back_end.tcl
if {[file exists flow/settings/${design}_back_end.tcl]} {
  source flow/settings/${design}_back_end.tcl
}
load_design $::env(INPUT)
set ::clock_tree_built 1
load_constraints
load_parasitics
set_propagated_clock [all_clocks]
file mkdir $out/reports

# GLOBAL ROUTE
# Clock nets stay on M4 to M6, the layers that the tree was estimated with.
set layers [join $route_layers -]
set_routing_layers -signal $layers -clock M4-[lindex $route_layers 1]
set route_layer_names {}
set low [[[ord::get_db_tech] findLayer [lindex $route_layers 0]] getRoutingLevel]
set high [[[ord::get_db_tech] findLayer [lindex $route_layers 1]] getRoutingLevel]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= $low && [$layer getRoutingLevel] <= $high} {
    lappend route_layer_names [$layer getName]
  }
}
foreach {layer adjustment} $route_adjustments {
  if {[lsearch $route_layer_names $layer] >= 0} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
pin_access
set iterations [expr {[info exists route_congestion_iterations] ? $route_congestion_iterations : 100}]
set allow [expr {[info exists route_allow_congestion] && $route_allow_congestion ? "-allow_congestion" : ""}]
global_route -congestion_iterations $iterations {*}$allow -congestion_report_file $out/reports/congestion.rpt -verbose

# TIMING
# No repair here. With the lower layers' adjustments the router spent over 30 minutes on the
# overflow that a repair round's buffers brought, incremental or from scratch, where the whole
# route takes four (runs/slice_route.rst). Timing is repaired after the clock tree and again on
# the routed database, whose extracted wires are nearer sign-off than the router's estimate.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
save 7_1_global_route
