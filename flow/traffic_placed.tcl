source flow/load.tcl
source flow/regions.tcl
load_design $::env(INPUT)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# PASSING NETS
# A net passes the keep-out when it has a pin west of the keep-out's x span and one east of it,
# on cells, slice pins or ports as placed. The halo is left out of the span, as for the count by
# unit that set the band height.
lassign [keepout_span] halo_west halo_east
set west [expr {round(($halo_west + $keepout_halo) * $dbu)}]
set east [expr {round(($halo_east - $keepout_halo) * $dbu)}]
set placed 0
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![$inst isFixed]} {
    incr placed
  }
}
if {$placed == 0} {
  puts "traffic: FAIL, no placed cells in $::env(INPUT)"
  exit 1
}
set passing 0
set pairs [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set sides [dict create]
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set unit top
    regexp {^(u_[^/.\\]+)} [[$iterm getInst] getName] -> unit
    if {[$box xMax] < $west} {
      dict set sides west $unit 1
    } elseif {[$box xMin] > $east} {
      dict set sides east $unit 1
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    if {[$box xMax] < $west} {
      dict set sides west port 1
    } elseif {[$box xMin] > $east} {
      dict set sides east port 1
    }
  }
  if {[dict exists $sides west] && [dict exists $sides east]} {
    incr passing
    dict incr pairs "[lsort [dict keys [dict get $sides west]]] to [lsort [dict keys [dict get $sides east]]]"
  }
}

# LIMIT
# What the corridors north and south of the keep-out carry, 29.6 nets per um of their height
# (doc/floorplan.rst, Tile and band).
set corridor_nets_per_um 29.6
set die [$block getDieArea]
set slice_height [expr {double([[[$block findInst [lindex [instances_of attribute_slice] 0]] getMaster] getHeight]) / $dbu}]
set band [expr {double([$die yMax]) / $dbu - $tile_south_margin - $slice_height}]
set limit [expr {int(($band - $keepout_size) * $corridor_nets_per_um)}]
set ranked [lsort -integer -decreasing -stride 2 -index 1 $pairs]
foreach {units count} [lrange $ranked 0 19] {
  puts [format "traffic: %5d %s" $count $units]
}
puts [format "traffic: %d nets pass the keep-out at %.3f to %.3f um on the placed top, at most %d for a %.2f um band" \
  $passing [expr {double($west) / $dbu}] [expr {double($east) / $dbu}] $limit $band]
if {$passing > $limit} {
  puts "traffic: FAIL"
  exit 1
}
puts "traffic: PASS"
