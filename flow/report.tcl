source flow/load.tcl
load_design $::env(INPUT)
load_constraints
load_parasitics
estimate_parasitics -placement
set stage $::env(STAGE)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
file mkdir $out/reports
set reports $out/reports/${stage}

proc captured {command} {
  sta::redirect_string_begin
  uplevel 1 $command
  return [sta::redirect_string_end]
}

proc value_of {text} {
  return [lindex [regexp -inline {[-0-9.e+]+$} [string trim $text]] 0]
}

# HOLD
# At the fast corner, in a session of its own.
if {$corner eq "FF"} {
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > ${reports}_hold_FF.rpt
  set hold [value_of [captured {report_worst_slack -min -digits 1}]]
  set channel [open ${reports}_FF.values w]
  puts $channel "hold_ps $hold"
  close $channel
  exit
}

# SETUP
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} > ${reports}_setup_SS.rpt
set wns [value_of [captured {report_worst_slack -max -digits 1}]]
set tns [value_of [captured {report_tns -max -digits 1}]]
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -sort_by_slack -format summary > ${reports}_paths_SS.txt
report_clock_min_period > ${reports}_period_SS.rpt
check_setup -verbose > ${reports}_check_setup.rpt

# AREA
# Utilization is standard-cell area, taps included, over the rows left free by macros,
# halos and blockages. The top reports its band apart from the channels and margins.
set cell_area 0.0
set cells 0
set slvt 0
set flops 0
set scan_flops 0
set clock_gates 0
set band_area 0.0
set band_bottom 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "attribute_slice"} {
    set band_bottom [expr {max($band_bottom, [[$inst getBBox] yMax])}]
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  incr cells
  set name [$master getName]
  if {[string match *_SL $name]} {incr slvt}
  if {[string match SDF* $name]} {incr scan_flops}
  if {[string match DFF* $name] || [string match SDF* $name]} {incr flops}
  if {[string match ICG* $name]} {incr clock_gates}
  if {$band_bottom > 0 && [[$inst getBBox] yMin] >= $band_bottom} {
    set band_area [expr {$band_area + $area}]
  }
}
set blockages {}
foreach blockage [$block getBlockages] {
  lappend blockages [$blockage getBBox]
}
set free_area 0.0
set band_free 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set width [$box dx]
  foreach blocked $blockages {
    if {[$blocked yMin] < [$box yMax] && [$box yMin] < [$blocked yMax]} {
      set overlap [expr {min([$box xMax], [$blocked xMax]) - max([$box xMin], [$blocked xMin])}]
      if {$overlap > 0} {
        set width [expr {$width - $overlap}]
      }
    }
  }
  set area [expr {double($width) * [$box dy] / $dbu / $dbu}]
  set free_area [expr {$free_area + $area}]
  if {$band_bottom > 0 && [$box yMin] >= $band_bottom} {
    set band_free [expr {$band_free + $area}]
  }
}
set utilization [expr {$cell_area / $free_area}]
set die [$block getDieArea]
set channel [open ${reports}_area.rpt w]
puts $channel [string trim [captured report_design_area]]
puts $channel [format "die %.3f x %.3f um" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
puts $channel [format "standard cells %d, %.1f um2, over %.1f um2 of free rows: %.1f%%" \
  $cells $cell_area $free_area [expr {100 * $utilization}]]
if {$band_free > 0} {
  puts $channel [format "band %.1f um2 over %.1f um2: %.1f%%" $band_area $band_free [expr {100 * $band_area / $band_free}]]
}
puts $channel [format "SLVT cells %d (%.1f%%)" $slvt [expr {100.0 * $slvt / $cells}]]
puts $channel "flops $flops, of which scan $scan_flops; clock gates $clock_gates"
close $channel

# CROSSING TRAFFIC
# Nets with pins both west and east of the keep-out, which must pass it in the corridors.
set crossing 0
set obstructions [$block getObstructions]
if {[llength $obstructions] > 0} {
  set keepout [[lindex $obstructions 0] getBBox]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set west 0
    set east 0
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      if {[$box xMax] < [$keepout xMin]} {set west 1}
      if {[$box xMin] > [$keepout xMax]} {set east 1}
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      if {[$box xMax] < [$keepout xMin]} {set west 1}
      if {[$box xMin] > [$keepout xMax]} {set east 1}
    }
    if {$west && $east} {
      incr crossing
    }
  }
  set channel [open ${reports}_area.rpt a]
  puts $channel "nets passing the keep-out $crossing"
  close $channel
}

# CONGESTION
set_global_routing_layer_adjustment [join $route_layers -] 0.25
set_routing_layers -signal [join $route_layers -] -clock [join $route_layers -]
set routing [captured {global_route -verbose -allow_congestion -congestion_iterations 10 -congestion_report_file ${reports}_congestion.rpt}]
set channel [open ${reports}_route.txt w]
puts $channel $routing
close $channel
set overflow 0
regexp {Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $routing -> overflow

# METRICS
set hold NA
if {[file exists ${reports}_FF.values]} {
  set hold [lindex [read [open ${reports}_FF.values]] 1]
}
set channel [open $out/$stage.metrics w]
puts $channel "level,stage,wns_ps,tns_ps,hold_ps,overflow,cell_area_um2,utilization,band_utilization,cells,slvt_pct,flops,scan_flops,clock_gates"
puts $channel [format "%s,%s,%s,%s,%s,%s,%.1f,%.3f,%s,%d,%.1f,%d,%d,%d" $design $stage $wns $tns $hold $overflow \
  $cell_area $utilization [expr {$band_free > 0 ? [format %.3f [expr {$band_area / $band_free}]] : "NA"}] \
  $cells [expr {100.0 * $slvt / $cells}] $flops $scan_flops $clock_gates]
close $channel

# PICTURE
# Outlines of cells by their first level of hierarchy, macros, blockages and pins.
set channel [open $out/$stage.shapes w]
set box $die
puts $channel "die [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    set kind macro
  } else {
    set name [$inst getName]
    set kind cell:[expr {[regexp {^([^./]+)[./]} $name -> group] ? $group : "top"}]
  }
  puts $channel "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $channel "blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  puts $channel "obstruction [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $channel "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
close $channel
exec $::env(PYTHON_EXE) flow/picture.py $out/$stage.shapes $out/$stage.png
