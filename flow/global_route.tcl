source flow/load.tcl
source flow/clock_slew.tcl
source flow/upsize.tcl
source flow/settings/back_end.tcl
if {[file exists flow/settings/${design}_back_end.tcl]} {
  source flow/settings/${design}_back_end.tcl
}
if {[file exists flow/settings/${design}_route_patch.tcl]} {
  source flow/settings/${design}_route_patch.tcl
}
load_design $::env(INPUT)
set ::clock_tree_built 1
load_constraints
load_parasitics
set_propagated_clock [all_clocks]
file mkdir $out/reports

# ELECTRICAL REPAIR
# The flow's constraints hold scan_en low, so the repairs before here left its 6,234 loads in
# the slice and 14,034 at the top on the port, at 55 ns of slew. Its case is lifted for one
# repair_design, which buffers it to the kit's slew and capacitance limits along with any
# other net over them (44 s and 289 buffers in the slice). It aims scan_enable_slew_margin percent under
# the limits: on the slice's routed wires, 21 enable pins behind one BUFx24 with 66 loads came out
# at 0.337 ns at FF against 0.32 (run 34), and routed nets read about a fifth slower than their
# placement estimate. Nets held constant by tie cells in
# kept modules are not repaired by it: their drivers are sized up. Only the new and resized
# cells are legalised: with every cell free, legalisation moved the slice's cells by 2,818 um in
# all and the global router then took 53 extra iterations to clear the overflow, with 372,391 um
# of wire and -159 ps of setup; with the placed cells locked, 453 um and 5 overflows left after
# 5 iterations, with 358,177 um.
# A level may legalise every cell instead (repair_legalise_all): at the top, locked neighbours
# left new buffers inside the slices' padding.
estimate_parasitics -placement
set block [ord::get_db_block]
set lock [expr {![info exists repair_legalise_all] || !$repair_legalise_all}]
set masters {}
set locked {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  if {$lock && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# PORT BUFFERS AT THEIR LOADS
# A level may move the input ports' buffers (flow/port_buffers.tcl) from beside their pins to the
# centre of their loads (port_buffers_at_loads). The slice's 360 filled the 8.6 um strip above its
# tag memories, where a probe of this stage left 696 of its 698 overflows after 10 iterations
# (x 10 to 50 um, y 180 to 192 um) and the full stage never cleared them.
set moved {}
if {[info exists port_buffers_at_loads] && $port_buffers_at_loads} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {![string match port_buffer_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    set sum_x 0.0
    set sum_y 0.0
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $inst} {
        continue
      }
      lassign [[$iterm getInst] getLocation] load_x load_y
      set sum_x [expr {$sum_x + $load_x}]
      set sum_y [expr {$sum_y + $load_y}]
      incr loads
    }
    if {$loads == 0} {
      continue
    }
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {round($sum_x / $loads)}] [expr {round($sum_y / $loads)}]
    lappend moved $inst
  }
  puts "global route: [llength $moved] port buffers moved to their loads"
}

unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $scan_enable_slew_margin -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
upsize_slew_drivers
# Clock pins over clock_slew_placement_ss at SS on placement wires get a stronger driver: the
# slice's run 24 left 38 clock pins behind three BUFx8 leaves at 70.5 ps at TT (96 ps at SS) on
# the routed wires, against sign-off's 60 ps at TT.
upsize_clock_drivers $clock_slew_placement_ss
foreach inst $locked {
  if {[dict get $masters [$inst getName]] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
# Only the cells locked here are released; macros and taps keep the status that they came with.
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -violators

# NON-DEFAULT RULES
# A level may route its clock nets with the default rule (clock_ndr 0). When overflow is left,
# the global router takes the double spacing off one clock net at a time and starts its
# iterations again, which at the top's 2,813 clock nets never ends.
if {[info exists clock_ndr] && !$clock_ndr} {
  set count 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr count
    }
  }
  puts "global route: non-default rule taken off $count nets"
}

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
# A probe of this stage may give other adjustments (ROUTE_ADJUSTMENTS, layer and share pairs).
if {[info exists ::env(ROUTE_ADJUSTMENTS)]} {
  set route_adjustments $::env(ROUTE_ADJUSTMENTS)
}
foreach {layer adjustment} $route_adjustments {
  if {[lsearch $route_layer_names $layer] >= 0} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
# A level may make its route patches here too (flow/route_patch.tcl), so that the detailed
# router's first iteration, on whose wires the ECO stage repairs, routes round their reserve.
if {[info exists route_patch_at_global_route] && $route_patch_at_global_route} {
  set route_patch_stage global_route
  source flow/route_patch.tcl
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
