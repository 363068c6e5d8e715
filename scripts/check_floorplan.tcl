# Holds a placed database to the floorplan and scan targets.
# openroad -exit -no_init scripts/check_floorplan.tcl, with LEVEL, ODB and ROUTING_LAYER in the environment,
# and ROUTED=1 where the database must be routed.
# Prints one line per item and CHECK PASS or CHECK FAIL last.

set level $::env(LEVEL)
set failures 0
set items 0

proc item {name ok text} {
  global failures items
  incr items
  if {$ok} {
    puts [format "PASS  %-22s %s" $name $text]
  } else {
    incr failures
    puts [format "FAIL  %-22s %s" $name $text]
  }
}

proc um {dbu} {
  global block_dbu
  return [expr {double($dbu) / $block_dbu}]
}

proc overlap {a b} {
  # boxes as {x0 y0 x1 y1}
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box_of {rect} {
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

read_db $::env(ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set block_dbu [$block getDefUnits]
set die [box_of [$block getDieArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
set die_width [um [expr {$die_x1 - $die_x0}]]
set die_height [um [expr {$die_y1 - $die_y0}]]
set core [box_of [$block getCoreArea]]
set routing_limit [[$tech findLayer $::env(ROUTING_LAYER)] getRoutingLevel]

# INSTANCES BY KIND
set macros {}
set cells {}
set flops {}
set plain_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  lappend cells $inst
  set name [$master getName]
  if {[regexp {^SDF[HL]x} $name]} {
    lappend flops $inst
  } elseif {[regexp {^(DFF|DHL|DLL)} $name] && ![regexp {^DLLx} $name]} {
    lappend plain_flops $inst
  }
}

# MACROS INSIDE THE CORE, FIXED AND APART
set bad {}
foreach macro $macros {
  set box [box_of [$macro getBBox]]
  lassign $box x0 y0 x1 y1
  lassign $core c0 c1 c2 c3
  if {$x0 < $c0 || $y0 < $c1 || $x1 > $c2 || $y1 > $c3} { lappend bad "[$macro getName] outside core" }
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend bad "[$macro getName] not fixed" }
  foreach other $macros {
    if {$other eq $macro} continue
    if {[overlap $box [box_of [$other getBBox]]]} { lappend bad "[$macro getName] overlaps [$other getName]" }
  }
}
item macros_legal [expr {[llength $bad] == 0}] "[llength $macros] macros; [join [lsort -unique $bad] {, }]"

# ROUTING LAYERS OF PINS
set bad {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set layer [$shape getTechLayer]
      if {[$bterm getSigType] in {POWER GROUND}} continue
      if {[$layer getRoutingLevel] > $routing_limit} { lappend bad "[$bterm getName] on [$layer getName]" }
    }
  }
}
item pin_layers [expr {[llength $bad] == 0}] "signal pins at or below $::env(ROUTING_LAYER); [join [lrange $bad 0 4] {, }]"

# FLOW SETTINGS
set settings [open flow/settings/$level.tcl]
set text [read $settings]
close $settings
set want [expr {$level eq "attribute_slice" ? "M6" : "M7"}]
set found [regexp -line {^set route_layers \{(\S+) (\S+)\}} $text -> bottom top]
item route_layers [expr {$found && $top eq $want && $::env(ROUTING_LAYER) eq $want}] \
  "flow settings route to [expr {$found ? $top : {nothing found}}], level limit $want"

proc driven_by_port {net port} {
  # follow buffers and inverters back to the port
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] { if {[$bterm getName] eq $port} { return 1 } }
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq ""} { return 0 }
    if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} { return 0 }
    set next ""
    foreach iterm [$driver getITerms] { if {[$iterm isInputSignal]} { set next [$iterm getNet] } }
    if {$next eq "" || $next eq "NULL"} { return 0 }
    set net $next
  }
  return 0
}

# SCAN FLOPS
# A reset synchronizer's flops (DFFASRHQN with the reset pin on a reset input) assert reset
# asynchronously and have no scan twin; they stay out of the chains. Every other flop is a scan flop.
set sync_flops {}
set other_plain {}
foreach flop $plain_flops {
  set resetn [$flop findITerm RESETN]
  set synchronizer 0
  if {[string match DFFASRHQN* [[$flop getMaster] getName]] && $resetn ne "NULL" && [$resetn getNet] ne "NULL"} {
    foreach port {rst_core_n rst_ring_n} {
      if {[driven_by_port [$resetn getNet] $port]} { set synchronizer 1 }
    }
  }
  if {$synchronizer} { lappend sync_flops $flop } else { lappend other_plain $flop }
}
item scan_flops [expr {[llength $other_plain] == 0 && [llength $flops] > 0}] \
  "[llength $flops] scan flops, [llength $sync_flops] reset synchronizer flops outside the chains, [llength $other_plain] other flops without a scan twin"

set unconnected 0
foreach flop $flops {
  set net [[$flop findITerm SE] getNet]
  if {$net eq "NULL" || ![driven_by_port $net scan_en]} { incr unconnected }
}
item scan_enable [expr {$unconnected == 0}] "$unconnected scan flops whose SE is not on the scan_en tree"

# UTILIZATION
proc cell_area {insts region} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} continue
    lassign [box_of [$inst getBBox]] x0 y0 x1 y1
    set cx [expr {($x0 + $x1) / 2}]
    set cy [expr {($y0 + $y1) / 2}]
    lassign $region r0 r1 r2 r3
    if {$cx < $r0 || $cx >= $r2 || $cy < $r1 || $cy >= $r3} continue
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return $area
}

proc blocked_area {region halo} {
  global block macros
  set shapes {}
  foreach macro $macros {
    lassign [box_of [$macro getBBox]] x0 y0 x1 y1
    lappend shapes [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    lappend shapes [box_of [$blockage getBBox]]
  }
  # area of the union within the region, on a 0.1 um raster
  lassign $region r0 r1 r2 r3
  set step [expr {int([um 1] == 0 ? 100 : 100)}]
  set area 0.0
  set xs [list $r0 $r2]
  set ys [list $r1 $r3]
  foreach shape $shapes {
    lassign $shape x0 y0 x1 y1
    lappend xs [expr {max($r0, min($r2, $x0))}] [expr {max($r0, min($r2, $x1))}]
    lappend ys [expr {max($r1, min($r3, $y0))}] [expr {max($r1, min($r3, $y1))}]
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set xa [lindex $xs $i]
    set xb [lindex $xs [expr {$i + 1}]]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set ya [lindex $ys $j]
      set yb [lindex $ys [expr {$j + 1}]]
      set mx [expr {($xa + $xb) / 2.0}]
      set my [expr {($ya + $yb) / 2.0}]
      foreach shape $shapes {
        lassign $shape x0 y0 x1 y1
        if {$mx > $x0 && $mx < $x1 && $my > $y0 && $my < $y1} {
          set area [expr {$area + [um [expr {$xb - $xa}]] * [um [expr {$yb - $ya}]]}]
          break
        }
      }
    }
  }
  return $area
}

proc region_area {region} {
  lassign $region r0 r1 r2 r3
  return [expr {[um [expr {$r2 - $r0}]] * [um [expr {$r3 - $r1}]]}]
}

set halo [expr {2 * $block_dbu}]

if {$level eq "attribute_slice"} {
  # SLICE MACROS: WEST ONES MIRRORED, TAG MEMORIES NORTH
  set bad {}
  set centre [expr {($die_x0 + $die_x1) / 2}]
  set tag_bottom {}
  set record_top {}
  foreach macro $macros {
    lassign [box_of [$macro getBBox]] x0 y0 x1 y1
    set want [expr {($x0 + $x1) / 2 < $centre ? "MY" : "R0"}]
    if {[$macro getOrient] ne $want} { lappend bad "[$macro getName] [$macro getOrient], want $want" }
    set master [[$macro getMaster] getName]
    if {$master eq "fakeram7_128x64"} { lappend tag_bottom $y0 }
    if {$master eq "fakeram_256x128"} { lappend record_top $y1 }
  }
  set order_ok [expr {[llength $tag_bottom] == 2 && [llength $record_top] == 2 && \
    [tcl::mathfunc::min {*}$tag_bottom] >= [tcl::mathfunc::max {*}$record_top]}]
  if {!$order_ok} { lappend bad "tag memories not north of record memories" }
  item macro_orientation [expr {[llength $bad] == 0}] "[join $bad {, }]"

  # SLICE PINS ON THE NORTH EDGE, M3 AND M5
  set bad {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        set layer [[$shape getTechLayer] getName]
        if {[$shape yMax] != $die_y1 || $layer ni {M3 M5}} { lappend bad "[$bterm getName] $layer" }
      }
    }
  }
  item pin_sides [expr {[llength $bad] == 0}] "signal pins on the north edge on M3 and M5; [join [lrange $bad 0 4] {, }]"

  set free [expr {[region_area $core] - [blocked_area $core $halo]}]
  set used [cell_area $cells $core]
  set utilization [expr {$used / $free}]
  item utilization [expr {$utilization <= 0.53}] [format "%.1f%% of %.0f um2 (at most 53%%)" [expr {100 * $utilization}] $free]
} else {
  # TILE
  set ratio [expr {$die_width / $die_height}]
  item tile_ratio [expr {abs($ratio - 1.25) <= 0.0125}] [format "%.1f x %.1f um, %.3f (5:4)" $die_width $die_height $ratio]

  # SLICES IN A ROW BENEATH THE BAND
  set slices {}
  set regfiles {}
  foreach macro $macros {
    set master [[$macro getMaster] getName]
    if {$master eq "attribute_slice"} { lappend slices $macro }
    if {$master eq "fakeregfile_128x64"} { lappend regfiles $macro }
  }
  set bad {}
  set slices [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $slices]
  if {[llength $slices] != 4} { lappend bad "[llength $slices] slices" }
  set band_bottom 0
  set previous ""
  set channels {}
  foreach slice $slices {
    if {[$slice getOrient] ne "R0"} { lappend bad "[$slice getName] [$slice getOrient]" }
    set band_bottom [expr {max($band_bottom, [[$slice getBBox] yMax])}]
    if {$previous ne ""} {
      set channel [um [expr {[[$slice getBBox] xMin] - [[$previous getBBox] xMax]}]]
      lappend channels [format %.3f $channel]
      if {$channel > 12.0} { lappend bad [format "channel %.3f um" $channel] }
    }
    set previous $slice
  }
  set margin 0.0
  if {[llength $slices] > 0} {
    set margin [um [expr {[[[lindex $slices 0] getBBox] xMin] - $die_x0}]]
    if {$margin < 4.0} { lappend bad [format "west margin %.1f um" $margin] }
  }
  item slice_row [expr {[llength $bad] == 0}] \
    "channels [join $channels {, }] um (at most 12), west margin [format %.2f $margin] um; [join $bad {, }]"

  # KEEP-OUT
  # The keep-out is the M1 obstruction nearest its planned centre. The floorplan snaps it to the
  # site and row grids, so its centre may lie up to half a step from the plan.
  set keepout_x [expr {$die_x0 + round(0.4 * ($die_x1 - $die_x0))}]
  set keepout_y [expr {($band_bottom + $die_y1) / 2}]
  set side [expr {10 * $block_dbu}]
  set keepout [list [expr {$keepout_x - $side}] [expr {$keepout_y - $side}] [expr {$keepout_x + $side}] [expr {$keepout_y + $side}]]
  set nearest ""
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "M1"} continue
    set distance [expr {hypot(([$box xMin] + [$box xMax]) / 2.0 - $keepout_x, ([$box yMin] + [$box yMax]) / 2.0 - $keepout_y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set found [box_of $box]
    }
  }
  if {$nearest eq ""} {
    item keepout_position 0 "no M1 obstruction in the band"
  } else {
    lassign $found x0 y0 x1 y1
    set offset_x [um [expr {($x0 + $x1) / 2.0 - $keepout_x}]]
    set offset_y [um [expr {($y0 + $y1) / 2.0 - $keepout_y}]]
    set width [um [expr {$x1 - $x0}]]
    set height [um [expr {$y1 - $y0}]]
    item keepout_position [expr {abs($width - 20.0) < 0.001 && abs($height - 20.0) < 0.001 && \
      abs($offset_x) <= 0.25 && abs($offset_y) <= 0.25}] \
      [format "%.3f x %.3f um, centre %.3f, %.3f um, %+.3f and %+.3f um from 40%% of the width and the band's middle" \
        $width $height [um [expr {($x0 + $x1) / 2.0}]] [um [expr {($y0 + $y1) / 2.0}]] $offset_x $offset_y]
    set keepout $found
  }
  lassign $keepout k0 k1 k2 k3
  set keepout_halo [list [expr {$k0 - $halo}] [expr {$k1 - $halo}] [expr {$k2 + $halo}] [expr {$k3 + $halo}]]
  set covered 0
  foreach blockage [$block getBlockages] {
    lassign [box_of [$blockage getBBox]] x0 y0 x1 y1
    lassign $keepout_halo k0 k1 k2 k3
    if {![$blockage isSoft] && $x0 <= $k0 && $y0 <= $k1 && $x1 >= $k2 && $y1 >= $k3} { set covered 1 }
  }
  item keepout_placement $covered "hard placement blockage over the keep-out and its halo"
  set layers {}
  foreach obstruction [$block getObstructions] {
    set box [box_of [$obstruction getBBox]]
    lassign $box x0 y0 x1 y1
    lassign $keepout k0 k1 k2 k3
    if {$x0 <= $k0 && $y0 <= $k1 && $x1 >= $k2 && $y1 >= $k3} {
      lappend layers [[[$obstruction getBBox] getTechLayer] getName]
    }
  }
  set missing {}
  foreach layer {M1 M2 M3 M4 M5 M6 M7} { if {$layer ni $layers} { lappend missing $layer } }
  item keepout_routing [expr {[llength $missing] == 0}] "routing obstructions over the keep-out; missing on: $missing"
  set bad {}
  foreach inst $cells {
    if {[$inst getPlacementStatus] eq "NONE"} continue
    if {[overlap [box_of [$inst getBBox]] $keepout_halo]} { lappend bad [$inst getName] }
  }
  foreach macro $macros { if {[overlap [box_of [$macro getBBox]] $keepout_halo]} { lappend bad [$macro getName] } }
  item keepout_cells [expr {[llength $bad] == 0}] "[llength $bad] instances in the keep-out or its halo"
  # A via counts by its lower layer, so one from M7 to M8 is refused as well.
  set bad {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} {
          set via [expr {[$wire getTechVia] ne "NULL" ? [$wire getTechVia] : [$wire getBlockVia]}]
          set layer [$via getBottomLayer]
        } else {
          set layer [$wire getTechLayer]
        }
        if {[$layer getRoutingLevel] > 7} continue
        if {[overlap [box_of $wire] $keepout]} { lappend bad "[$net getName] [$layer getName]" }
      }
    }
  }
  item keepout_power [expr {[llength $bad] == 0}] \
    "supply wires and vias on M1 to M7 over the keep-out: [llength $bad]; [join [lrange [lsort -unique $bad] 0 4] {, }]"

  set routed 0
  set bad {}
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set paths [odb::dbWirePathItr]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr routed
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
          set layer [$via getBottomLayer]
        } else {
          set layer [$shape getTechLayer]
        }
        if {[$layer getRoutingLevel] > 7} continue
        if {[overlap [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] $keepout]} {
          lappend bad "[$net getName] [$layer getName]"
        }
      }
    }
  }
  if {$routed == 0 && !([info exists ::env(ROUTED)] && $::env(ROUTED))} {
    puts [format "SKIP  %-22s %s" keepout_signal "no signal net is routed yet"]
  } else {
    item keepout_signal [expr {$routed > 0 && [llength $bad] == 0}] \
      "signal wires and vias on M1 to M7 over the keep-out: [llength $bad] in $routed routed nets; [join [lrange [lsort -unique $bad] 0 4] {, }]"
  }

  # TOP PINS BY SIDE
  set bad {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    foreach bpin [$bterm getBPins] {
      set box [box_of [$bpin getBBox]]
      lassign $box x0 y0 x1 y1
      set side [expr {$x0 == $die_x0 ? "west" : $x1 == $die_x1 ? "east" : $y1 == $die_y1 ? "north" : $y0 == $die_y0 ? "south" : "inside"}]
      switch -glob -- $name {
        cand_* { set ok [expr {$side eq "west"}] }
        res_* { set ok [expr {$side eq "east"}] }
        l1_* - clk_core { set ok [expr {$side eq "north" && $x0 >= [lindex $keepout_halo 2]}] }
        ring_* - clk_ring - rst_ring_n { set ok [expr {$side eq "west" && [um [expr {$y1 - $die_y0}]] <= 20.0}] }
        default { set ok [expr {$side ne "inside"}] }
      }
      if {!$ok} { lappend bad "$name $side" }
    }
  }
  item pin_sides [expr {[llength $bad] == 0}] "cand_ west, res_ east, l1_ and clk_core north east of the keep-out, ring_ southwest; [join [lrange $bad 0 4] {, }]"

  # REGFILES EAST OF THE KEEP-OUT IN THE BAND
  set bad {}
  foreach regfile $regfiles {
    lassign [box_of [$regfile getBBox]] x0 y0 x1 y1
    if {$x0 < [lindex $keepout_halo 2] || $y0 < $band_bottom} { lappend bad [$regfile getName] }
  }
  item regfiles [expr {[llength $regfiles] == 4 && [llength $bad] == 0}] "[llength $regfiles] regfiles, east of the keep-out in the band; [join $bad {, }]"

  # The band's rows end at the core margin, so the band is measured inside the core.
  lassign $core core_x0 core_y0 core_x1 core_y1
  set band [list $core_x0 $band_bottom $core_x1 $core_y1]
  set free [expr {[region_area $band] - [blocked_area $band $halo]}]
  set used [cell_area $cells $band]
  set utilization [expr {$used / $free}]

  # Nets with pins on both sides of the keep-out, which set the band height
  lassign $keepout k0 k1 k2 k3
  set passing 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set west 0
    set east 0
    foreach term [concat [$net getITerms] [$net getBTerms]] {
      set box [$term getBBox]
      if {[$box xMax] < $k0} { set west 1 }
      if {[$box xMin] > $k2} { set east 1 }
    }
    if {$west && $east} { incr passing }
  }
  item band_utilization [expr {$utilization <= 0.55}] \
    [format "%.1f%% of %.0f um2 (at most 55%%), %d nets pass the keep-out" [expr {100 * $utilization}] $free $passing]
}

# THRESHOLD FLAVOURS
# Fill, decap and taps are physical only and are not counted.
set logic_cells 0
set slvt_cells 0
foreach inst $cells {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  incr logic_cells
  if {[string match *_SL [$master getName]]} { incr slvt_cells }
}
set share [expr {$logic_cells ? double($slvt_cells) / $logic_cells : 1.0}]
item slvt_share [expr {$logic_cells > 0 && $share <= 0.32}] \
  [format "%d of %d cells SLVT, %.1f%% (at most 32%%)" $slvt_cells $logic_cells [expr {100 * $share}]]

# SCAN CHAINS
if {[info exists ::env(CHAINS)] && $::env(CHAINS) ne ""} {
  set chains [open $::env(CHAINS)]
  set longest 0
  set count 0
  set listed 0
  set bad {}
  set chain ""
  set chain_lengths {}
  set chain_flops {}
  while {[gets $chains line] >= 0} {
    if {[regexp {^chain\s+(\S+)\s+clock\s+(\S+).*\slength\s+(\d+)} $line -> chain clock length]} {
      incr count
      set longest [expr {max($longest, $length)}]
      dict set chain_lengths $chain $length
      dict set chain_flops $chain 0
    } elseif {[regexp {^\s+flop\s} $line] && $chain ne ""} {
      dict incr chain_flops $chain
      incr listed
    }
  }
  close $chains
  if {$count > 0} {
    dict for {chain length} $chain_lengths {
      if {$level eq "attribute_slice" && [dict get $chain_flops $chain] != $length} {
        lappend bad "chain $chain lists [dict get $chain_flops $chain] flops for length $length"
      }
    }
  }
  if {$level eq "attribute_slice" && $listed != [llength $flops]} {
    lappend bad "$listed flops in chains, [llength $flops] scan flops placed"
  }
  item chains [expr {$count > 0 && $longest <= 1000 && [llength $bad] == 0}] \
    "$count chains, longest $longest flops (at most 1000); [join [lrange $bad 0 3] {, }]"
} else {
  puts [format "SKIP  %-22s %s" chains "no chain file given"]
}

puts "[expr {$items - $failures}] of $items items passed"
if {$failures > 0} {
  puts "CHECK FAIL"
  exit 1
}
puts "CHECK PASS"
