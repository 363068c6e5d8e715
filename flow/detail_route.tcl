source flow/load.tcl
source flow/settings/back_end.tcl
load_design $::env(INPUT)
file mkdir $out/reports

# DETAILED ROUTE
# The markers are written after every iteration, so that a bounded or stopped route leaves its
# markers' places (route_drc.rpt-N.rpt, or as the router names them) for the next floorplan.
set_routing_layers -signal [join $route_layers -] -clock M4-[lindex $route_layers 1]
detailed_route -output_drc $out/reports/route_drc.rpt -output_maze $out/maze.log -droute_end_iter [expr {[info exists ::env(ROUTE_ITERATIONS)] ? $::env(ROUTE_ITERATIONS) : $route_iterations}] -drc_report_iter_step 1 -verbose 1

# ANTENNAS
# The kit's technology LEF holds no antenna rules.
check_antennas
save 7_route
