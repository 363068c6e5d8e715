# Sourced by flow/eco.tcl between its repairs and its fresh route, when the level's settings list
# route_patches: boxes {x1 y1 x2 y2} in um where the detailed router is known to leave markers.
# Sourced by flow/global_route.tcl with route_patch_stage set to global_route, it spreads the
# cells and sets the reserve, and leaves the route to that stage.
# In each box the cells are given route_patch_padding sites of padding on each side and legalised
# with every other cell locked, and the global router is given the slice's reserves on the lower
# layers (route_patch_adjustments) on top of the level's own, there or in the boxes listed in
# route_patch_reserve_boxes. Every signal wire is destroyed
# at this point, so the global route is run afresh over the whole level, and it must end without
# overflow: the detailed router gets no congestion to clear.
#
# Cause (runs/ninth_pass.rst, runs/tenth_pass.rst): from the 5th iteration of run 71's fresh route
# on, all but one of its markers lay in one 10 x 30 um strip of u_candidate_input (x 50 to 60 um,
# y 285 to 315 um), 46 of the last 64 on M2 and 14 on M3. The strip holds 12.6 signal pins per um2
# against 9.5 in the replay queue and 7.6 in the ordering table, and its cells abut: the padding of
# global placement is not kept by detailed placement. The top's global router reserves 0.15 of M2
# and M3 for pin access everywhere, against 0.65 and 0.5 in the slice, whose route converges.

proc route_patch_cells {block dbu box} {
  lassign $box x1 y1 x2 y2
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set bbox [$inst getBBox]
    set cx [expr {([$bbox xMin] + [$bbox xMax]) / 2.0 / $dbu}]
    set cy [expr {([$bbox yMin] + [$bbox yMax]) / 2.0 / $dbu}]
    if {$cx >= $x1 && $cx < $x2 && $cy >= $y1 && $cy < $y2} {
      lappend cells $inst
    }
  }
  return $cells
}

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set patch_cells {}
foreach box $route_patches {
  if {[llength $box] != 4} {
    error "route patch: box '$box' is not x1 y1 x2 y2"
  }
  set cells [route_patch_cells $block $dbu $box]
  if {[llength $cells] == 0} {
    error "route patch: no placed cell in box $box"
  }
  puts "route patch: [llength $cells] cells in box $box"
  lappend patch_cells {*}$cells
}

# LEGALISATION
set origin {}
set held {}
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  dict set origin [$inst getName] [list $x $y]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
foreach inst $patch_cells {
  $inst setPlacementStatus PLACED
}
foreach inst $patch_cells {
  dpl::set_padding_inst $inst $route_patch_padding $route_patch_padding
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
set in_patch {}
foreach inst $patch_cells {
  dict set in_patch [$inst getName] 1
}
set moved 0
set distance 0.0
set outside 0
foreach inst [$block getInsts] {
  lassign [dict get $origin [$inst getName]] x0 y0
  lassign [$inst getLocation] x y
  if {$x != $x0 || $y != $y0} {
    incr moved
    set distance [expr {$distance + (abs($x - $x0) + abs($y - $y0)) / double($dbu)}]
    if {![dict exists $in_patch [$inst getName]]} {
      incr outside
    }
  }
}
if {$outside > 0} {
  error "route patch: $outside cells outside the patches moved"
}
puts [format "route patch: %d of %d cells moved, %.1f um in all" $moved [llength $patch_cells] $distance]
check_placement -verbose

# GLOBAL ROUTE
set low [[[ord::get_db_tech] findLayer [lindex $route_layers 0]] getRoutingLevel]
set high [[[ord::get_db_tech] findLayer [lindex $route_layers 1]] getRoutingLevel]
set route_layer_names {}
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
# The reserve may be raised over smaller boxes than the padding (route_patch_reserve_boxes).
set reserve_boxes [expr {[info exists route_patch_reserve_boxes] ? $route_patch_reserve_boxes : $route_patches}]
foreach box $reserve_boxes {
  if {[llength $box] != 4} {
    error "route patch: reserve box '$box' is not x1 y1 x2 y2"
  }
  foreach {layer adjustment} $route_patch_adjustments {
    set_global_routing_region_adjustment $box -layer $layer -adjustment $adjustment
  }
}
if {[info exists route_patch_stage] && $route_patch_stage eq "global_route"} {
  return
}
# Without -allow_congestion the router stops with an error if overflow is left.
global_route -congestion_iterations 30 -congestion_report_file $out/reports/congestion_patch.rpt -verbose
write_db $out/7_2_eco_patched.odb
