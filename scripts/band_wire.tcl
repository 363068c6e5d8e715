source flow/load.tcl
load_design $::env(INPUT)
set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set top_count [expr {[info exists ::env(TOP_COUNT)] ? $::env(TOP_COUNT) : 15}]

proc fail {message} {
  puts "band_wire: error: $message"
  exit 1
}

# ESTIMATE
# The router's guides are boxes one gcell wide. A box longer than one gcell is counted over its
# whole length, which is how the router's own total is counted (to within 0.1% on run 47).
set guided 0
set wired 0
foreach net [$block getNets] {
  if {[llength [$net getGuides]] > 0} {
    incr guided
  } elseif {[$net getWire] ne "NULL"} {
    incr wired
  }
}
if {$guided > 0} {
  set estimate guides
} elseif {$wired > 0} {
  set estimate wires
} else {
  fail "[file tail $::env(INPUT)] holds neither global-route guides nor routed wires"
}
puts "band_wire: route column from $estimate ($guided nets with guides, $wired with wires), hpwl column from placement"

# BAND
set band_bottom 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "attribute_slice"} {
    set band_bottom [expr {max($band_bottom, [[$inst getBBox] yMax])}]
  } elseif {[$master isBlock]} {
    lappend macros $inst
  }
}
if {$band_bottom == 0} {
  fail "no attribute_slice instance"
}

# FREE ROWS
# Row area less the regfiles with their halo, the placement blockages and the keep-out, each row
# cut by the union of what covers it.
set halo [expr {round($macro_halo * $dbu)}]
set covers {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend covers [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend covers [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  lappend covers [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set row_area 0.0
set free_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $band_bottom} {
    continue
  }
  set spans {}
  foreach cover $covers {
    lassign $cover x0 y0 x1 y1
    if {$y0 < [$box yMax] && [$box yMin] < $y1} {
      lappend spans [list [expr {max($x0, [$box xMin])}] [expr {min($x1, [$box xMax])}]]
    }
  }
  set covered 0
  set reach [$box xMin]
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span x0 x1
    set x0 [expr {max($x0, $reach)}]
    if {$x1 > $x0} {
      incr covered [expr {$x1 - $x0}]
      set reach $x1
    }
  }
  set row_area [expr {$row_area + [$box dx] * [$box dy] / $dbu / $dbu}]
  set free_area [expr {$free_area + ([$box dx] - $covered) * [$box dy] / $dbu / $dbu}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [[$inst getBBox] yMin] >= $band_bottom} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  }
}

# NET TRACING
# Buffers and hold cells added by the flow are looked through, so that a buffered net counts
# for the register or port that drives it and the pins that it finally reaches.
proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list inst $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} {
      return [list port $bterm]
    }
  }
  return {}
}

proc root_of {net} {
  global roots
  set id [$net getId]
  if {![dict exists $roots $id]} {
    set driver [driver_of $net]
    if {[lindex $driver 0] eq "inst" && [is_buffer [[lindex $driver 1] getInst]]} {
      set input [[[lindex $driver 1] getInst] findITerm A]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set driver [root_of [$input getNet]]
      }
    }
    dict set roots $id $driver
  }
  return [dict get $roots $id]
}

proc leaves_of {net} {
  global leaves
  set id [$net getId]
  if {![dict exists $leaves $id]} {
    dict set leaves $id {}
    set found {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set output [$inst findITerm Y]
      if {[is_buffer $inst] && $output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend found {*}[leaves_of [$output getNet]]
      } else {
        lappend found [list inst $iterm]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port $bterm]
      }
    }
    dict set leaves $id $found
  }
  return [dict get $leaves $id]
}

set units {u_ordering_table u_candidate_input u_replay_queue u_distributor u_miss_arbiter
  u_fill_router u_csr_block u_ring_node u_ring_reset u_core_reset u_slice0 u_slice1 u_slice2 u_slice3}
proc unit_of {pin} {
  lassign $pin kind object
  if {$kind eq "port"} {
    return ports
  }
  set name [[$object getInst] getName]
  if {![regexp {^(u_[a-z_]+[0-9]*)([/.]|$)} $name -> unit]} {
    return attribute_cache
  }
  if {$unit ni $::units} {
    fail "instance $name is in no known unit"
  }
  return $unit
}

# Bit indices, the cell suffixes of synthesis and the numbers that repair adds are dropped.
proc signal_of {pin} {
  lassign $pin kind object
  if {$kind eq "port"} {
    set name [$object getName]
  } else {
    set name [[$object getInst] getName]
    if {[string match {_*_} $name] || [regexp {^(net|wire|split|rebuffer|max_|hold|clkbuf|place|input|output)[0-9_]} $name]} {
      set name [[$object getNet] getName]
    }
  }
  regsub {\$.*$} $name {} name
  regsub -all {\\?\[[0-9]+\\?\]} $name {} name
  if {[regexp {^(.*/)?(_[0-9]+_|net[0-9]+)$} $name -> path] && $kind eq "inst"} {
    set name "${path}(logic into [target_of [$object getNet]])"
  }
  return $name
}

# Unnamed logic is named after the register, port or macro pin that most of its loads lead to.
proc target_of {net} {
  global targets
  set id [$net getId]
  if {[dict exists $targets $id]} {
    return [dict get $targets $id]
  }
  dict set targets $id ?
  set votes {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set output [$inst findITerm Y]
    if {[$master isBlock]} {
      set target [regsub -all {\\?\[[0-9]+\\?\]} "[$inst getName]/[[$iterm getMTerm] getName]" {}]
    } elseif {$output eq "NULL" || [$output getNet] eq "NULL"} {
      set target [regsub -all {\\?\[[0-9]+\\?\]} [regsub {\$.*$} [$inst getName] {}] {}]
    } else {
      set target [target_of [$output getNet]]
    }
    dict incr votes $target
  }
  foreach bterm [$net getBTerms] {
    dict incr votes [regsub -all {\[[0-9]+\]} [$bterm getName] {}]
  }
  set best ?
  set most 0
  dict for {target count} $votes {
    if {$count > $most} {
      set best $target
      set most $count
    }
  }
  dict set targets $id $best
  return $best
}

# CLASSES
proc class_of {net root sinks driver_unit sink_units} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return clock
    }
  }
  if {[$net getSigType] eq "CLOCK"} {
    return clock
  }
  set scan 1
  foreach sink $sinks {
    lassign $sink kind object
    set pin [expr {$kind eq "port" ? [$object getName] : [[$object getMTerm] getName]}]
    if {![regexp {^(SI|SE|scan_in.*|scan_en|scan_out.*)$} $pin]} {
      set scan 0
    }
  }
  lassign $root kind object
  if {$kind eq "port" && [regexp {^scan_} [$object getName]]} {
    set scan 1
  }
  if {$scan && [llength $sinks] > 0} {
    return scan
  }
  if {($kind eq "port" && [regexp {^rst_} [$object getName]]) ||
      ($kind eq "inst" && [string match DFFASRHQN* [[[$object getInst] getMaster] getName]])} {
    return reset
  }
  foreach pin [concat [list $root] $sinks] {
    lassign $pin pin_kind pin_object
    if {$pin_kind eq "inst" && [[[$pin_object getInst] getMaster] getName] eq "fakeregfile_128x64"} {
      return regfile
    }
  }
  if {[string match u_slice* $driver_unit]} {
    return "from $driver_unit"
  }
  set slices [lsearch -all -inline $sink_units u_slice*]
  if {[llength $slices] > 0} {
    return "to [join $slices {, }]"
  }
  if {$driver_unit eq "ports" || "ports" in $sink_units} {
    return port
  }
  if {[llength $sink_units] > 0} {
    return inter-unit
  }
  return intra-unit
}

# PER NET
set roots {}
set leaves {}
set targets {}
set by_unit {}
set by_class {}
set by_signal {}
set total_route 0.0
set total_band 0.0
set total_hpwl 0.0
set single 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set driver [driver_of $net]
  if {[llength $driver] > 0 && [lindex $driver 0] eq "inst" && [is_buffer [[lindex $driver 1] getInst]]} {
    set root [root_of $net]
  } else {
    set root $driver
  }
  set sinks [leaves_of $net]

  # route and band share
  set route 0
  set band 0
  if {$estimate eq "guides"} {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set short [expr {min([$box dx], [$box dy])}]
      set long [expr {max([$box dx], [$box dy])}]
      if {$long > $short} {
        incr route $long
        set low [expr {max([$box yMin], $band_bottom)}]
        if {[$box dy] > [$box dx]} {
          incr band [expr {max(0, [$box yMax] - $low)}]
        } elseif {[$box yMin] >= $band_bottom} {
          incr band $long
        }
      }
    }
  } elseif {[$net getWire] ne "NULL"} {
    set route [[$net getWire] getLength]
    set band $route
  }
  set route [expr {$route / $dbu}]
  set band [expr {$band / $dbu}]

  # half perimeter
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set hpwl 0.0
  if {[llength $xs] > 1} {
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set hpwl [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $dbu}]
  }

  if {[llength $xs] < 2} {
    incr single
    continue
  }
  if {[llength $root] == 0} {
    fail "net [$net getName] has [llength $xs] pins and no driver, so it cannot be classified"
  }

  # unit, class and signal
  set driver_unit [unit_of $root]
  set sink_units {}
  foreach sink $sinks {
    set unit [unit_of $sink]
    if {$unit ne $driver_unit && $unit ni $sink_units} {
      lappend sink_units $unit
    }
  }
  set sink_units [lsort $sink_units]
  set class [class_of $net $root $sinks $driver_unit $sink_units]
  if {$class in {clock scan reset}} {
    set unit_key $class
  } elseif {[llength $sink_units] == 0} {
    set unit_key $driver_unit
  } else {
    set unit_key "$driver_unit -> [join $sink_units {, }]"
  }
  set signal [signal_of $root]
  foreach {table key} [list by_unit $unit_key by_class $class by_signal $signal] {
    dict update $table $key entry {
      if {![info exists entry]} {
        set entry {0 0.0 0.0 0.0}
      }
      lassign $entry count sum_route sum_band sum_hpwl
      set entry [list [incr count] [expr {$sum_route + $route}] [expr {$sum_band + $band}] [expr {$sum_hpwl + $hpwl}]]
    }
  }
  set total_route [expr {$total_route + $route}]
  set total_band [expr {$total_band + $band}]
  set total_hpwl [expr {$total_hpwl + $hpwl}]
}

# REPORT
proc table {title entries limit} {
  global total_route
  puts "band_wire:"
  puts [format "band_wire: %-58s %6s %10s %6s %10s %10s" $title nets "route um" share "band um" "hpwl um"]
  set rows {}
  dict for {key entry} $entries {
    lappend rows [list $key {*}$entry]
  }
  foreach row [lrange [lsort -real -decreasing -index 2 $rows] 0 [expr {$limit - 1}]] {
    lassign $row key count route band hpwl
    puts [format "band_wire: %-58s %6d %10.0f %5.1f%% %10.0f %10.0f" $key $count $route \
      [expr {100 * $route / $total_route}] $band $hpwl]
  }
}
table "unit" $by_unit 40
table "class" $by_class 40
table "signal" $by_signal $top_count
puts "band_wire:"
puts "band_wire: $single nets with fewer than two pins left out"
puts [format "band_wire: route %.0f um (%s), of it %.0f um above the slices, hpwl %.0f um" \
  $total_route $estimate $total_band $total_hpwl]
puts [format "band_wire: band rows %.1f um2, free %.1f um2, cells %.1f um2 (%.1f%%)" \
  $row_area $free_area $cell_area [expr {100 * $cell_area / $free_area}]]
puts [format "band_wire: route per um2 of free rows %.1f, per um2 of cell area %.1f" \
  [expr {$total_route / $free_area}] [expr {$total_route / $cell_area}]]
