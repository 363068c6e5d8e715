set failures 0

proc fail {name text} {
  global failures
  incr failures
  puts [format "FAIL  %-22s %s" $name $text]
}

proc pass {name text} {
  puts [format "PASS  %-22s %s" $name $text]
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    puts "FAIL  settings               $name is not set"
    puts "CLOCK FAIL"
    exit 1
  }
  return $default
}

proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

proc mean {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [expr {$sum / [llength $values]}]
}

proc stop {} {
  puts "$::marker[expr {$::failures ? "CLOCK FAIL" : "CLOCK PASS"}]"
  exit [expr {$::failures ? 1 : 0}]
}

# SETTINGS
set corner [setting CORNER]
set mode [setting MODE func]
set parasitics [setting PARASITICS spef]
set clocks [setting CLOCKS propagated]
set reports [setting REPORTS build/checks/clock]
set top_sdc [setting TOP_SDC constraints/attribute_cache.$mode.sdc]
set top_netlist [setting TOP_NETLIST build/attribute_cache/final.v]
set slice_netlist [setting SLICE_NETLIST build/attribute_slice/final.v]
set files [list $top_sdc $top_netlist $slice_netlist]
if {$corner ni {SS FF}} {
  fail settings "CORNER is $corner, not SS or FF"
}
if {$mode ni {func shift}} {
  fail settings "MODE is $mode, not func or shift"
}
if {$parasitics eq "spef"} {
  set top_spef [setting TOP_SPEF build/attribute_cache/final.spef]
  set slice_spef [setting SLICE_SPEF build/attribute_slice/final.spef]
  lappend files $top_spef $slice_spef
} elseif {$parasitics ne "none"} {
  fail settings "PARASITICS is $parasitics, not spef or none"
}
if {$clocks ni {ideal propagated}} {
  fail settings "CLOCKS is $clocks, not ideal or propagated"
}
foreach file $files {
  if {![file readable $file]} {
    fail inputs "$file is missing"
  }
}
set marker [expr {$parasitics eq "none" || $clocks eq "ideal" ? "ESTIMATE " : ""}]
if {$failures} {
  stop
}
file mkdir $reports
set tag ${mode}_$corner

# Ideal clocks arrive everywhere at once, so such a run only exercises the script and fails.
if {$clocks eq "ideal"} {
  fail clocks "CLOCKS is ideal, so every arrival is zero and no figure below means anything"
} elseif {$parasitics eq "none"} {
  puts "ESTIMATE parasitics none; the tree is timed without wire delay, figures are estimates"
}

# LIBERTY
set lib_dir [setting FLOW_HOME]/platforms/asap7/lib/NLDM
foreach flavour {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_2*.lib.gz] {
      read_liberty $lib
    }
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
}
read_liberty [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_2*.lib.gz]
set memories {fakeram7_128x64 fakeram_256x128 fakeregfile_128x64}
foreach memory $memories {
  read_liberty $lib_dir/$memory.lib
}

# NETLISTS
# The slice netlist is read as a module, so each instance has its own clock tree in the flat design.
if {[catch {
  read_verilog $slice_netlist
  read_verilog $top_netlist
  link_design attribute_cache
} message]} {
  fail inputs "a netlist cannot be read: $message"
  stop
}
set slices [lsort -dictionary [lmap cell [get_cells -quiet -filter "ref_name == attribute_slice" *] { get_full_name $cell }]]
if {[llength $slices] != 4} {
  fail slices "[llength $slices] instances of attribute_slice, not 4"
  stop
}
pass slices "[join $slices {, }]"

# PARASITICS
proc annotation {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set unannotated 0
  set partial 0
  regexp {Found (\d+) unannotated drivers} $text -> unannotated
  regexp {Found (\d+) partially unannotated drivers} $text -> partial
  # The report names drivers only. A driver without loads (an unused memory output) needs no
  # parasitics, so each one's net is looked at, and a name that is not found counts as loaded.
  set loaded 0
  set examples {}
  set section ""
  foreach line [split $text \n] {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> word]} {
      set section [expr {$word eq "" ? "none" : "partial"}]
    } elseif {[regexp {^ (\S+)$} $line -> name]} {
      if {$section eq "none"} {
        if {![has_loads $name]} continue
        incr loaded
      }
      if {[llength $examples] < 5} {
        lappend examples [expr {$section eq "none" ? $name : "$name (partly)"}]
      }
    }
  }
  return [list $unannotated $loaded $partial $examples]
}

proc has_loads {name} {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set port [get_ports -quiet $name]
    if {![llength $port]} {
      return 1
    }
    set pin [sta::get_port_pin $port]
  }
  set pins [$pin connected_pin_iterator]
  set found 0
  while {[$pins has_next]} {
    set other [$pins next]
    if {$other ne $pin && ([$other is_load] || [$other is_top_level_port])} {
      set found 1
      break
    }
  }
  $pins finish
  return $found
}

if {$parasitics eq "spef"} {
  if {[catch {
    read_spef $top_spef
    foreach slice $slices {
      read_spef -path $slice $slice_spef
    }
  } message]} {
    fail parasitics "a SPEF cannot be read: $message"
    stop
  }
  lassign [annotation] unannotated loaded partial examples
  set text "$loaded drivers with loads unannotated ($unannotated in all), $partial partially annotated"
  if {$loaded > 0 || $partial > 0} {
    fail parasitics "$text; [join $examples {, }]"
  } else {
    pass parasitics $text
  }
}

# CONSTRAINTS
# The slice tie-offs of the top's SDC are taken off again, as in the flat timing run, since in a
# flat netlist they would hold the entry bits low and hide their paths.
set ::clock_tree_built [expr {$clocks eq "propagated"}]
if {[catch {read_sdc $top_sdc} message]} {
  fail constraints "$top_sdc cannot be read: $message"
  stop
}
foreach slice $slices {
  foreach pin [get_pins -quiet [list $slice/miss_entry* $slice/rsp_entry*]] {
    catch {unset_case_analysis $pin}
  }
}

# SHIFT MODE
# The shift SDC holds SE high on the scan flops alone (cells with SI and SE pins). A case that
# reaches a clock gate's SE pin makes the kit gate's conditional CLK to GCLK arc true, and sta then
# drops the unconditional arc that carries the rising edge, so every register behind the gate
# would be left unclocked and silently untimed.
if {$mode eq "shift"} {
  set scan_cells [lsort -unique [lmap pin [get_lib_pins -quiet */*/SI] { get_name [$pin cell] }]]
  set scan_flops [lmap cell [all_registers -edge_triggered -cells] {
    if {[get_property $cell ref_name] ni $scan_cells} continue
    set cell
  }]
  set scan_enables [lmap pin [get_pins -quiet -of_objects $scan_flops -filter "lib_pin_name == SE"] {
    if {[sta::pin_sim_logic_value $pin] ne "1"} continue
    set pin
  }]
  set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*" *]
  set gate_enables [lmap pin [get_pins -quiet -of_objects $gates -filter "lib_pin_name == SE"] {
    if {[sta::pin_sim_logic_value $pin] ne "1"} continue
    get_full_name $pin
  }]
  if {![llength $scan_flops] || [llength $scan_enables] < [llength $scan_flops]} {
    fail scan_enable "[llength $scan_enables] of [llength $scan_flops] scan flops have their SE pin held high by $top_sdc"
  } elseif {[llength $gate_enables]} {
    fail scan_enable "$top_sdc holds SE high on [llength $gate_enables] of [llength $gates] clock gates,\
e.g. [join [lrange $gate_enables 0 2] {, }]"
  } else {
    pass scan_enable "SE held high on all [llength $scan_flops] scan flops and on none of [llength $gates] clock gates"
  }
}

set_timing_derate -early 0.95
set_timing_derate -late 1.05
set typical_only [get_lib_cells [lmap memory $memories { list */$memory }]]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# CLOCK ARRIVAL AT EVERY REGISTER
# A register's arrival is midway between the early and the late latency of its active clock edge,
# as the port budgets count it. Clock gates are latches and are not sinks here. The search keeps
# the delay through the tree for an ideal clock as well, so an ideal path is taken as zero.
sta::worst_slack_cmd max
proc clock_arrival {pin clock edge} {
  set name [get_name $clock]
  set edge_time [$clock time $edge]
  set mark [expr {$edge eq "rise" ? "^" : "v"}]
  set vertex [lindex [$pin vertices] 0]
  set early ""
  set late ""
  foreach side {min max} {
    foreach transition {rise fall} {
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> path_clock path_mark kind]} continue
        if {$path_clock ne $name || $path_mark ne $mark} continue
        set time [expr {$kind eq "ideal" ? 0.0 : [ps [expr {[$path arrival] - $edge_time}]]}]
        if {$side eq "min" && ($early eq "" || $time < $early)} { set early $time }
        if {$side eq "max" && ($late eq "" || $time > $late)} { set late $time }
      }
      $paths finish
    }
  }
  if {$early eq "" || $late eq ""} {
    return ""
  }
  return [expr {($early + $late) / 2}]
}

proc section_of {name} {
  foreach slice $::slices {
    if {[string first $slice/ $name] == 0} {
      return $slice
    }
  }
  return band
}

# arrival: register instance -> clock -> ps. sinks: {clock section} -> list of ps.
set arrival [dict create]
set sinks [dict create]
set unclocked {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach edge {rise fall} {
    foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
      set time [clock_arrival $pin $clock $edge]
      if {$time eq ""} {
        lappend unclocked [get_full_name $pin]
        continue
      }
      set instance [get_full_name [$pin instance]]
      dict set arrival $instance $name $time
      dict lappend sinks [list $name [section_of $instance]] $time
      dict lappend sinks [list $name all] $time
    }
  }
}

# INSERTION DELAY AND SKEW
# clk_ring feeds the ring node in the band only.
set channel [open $reports/clock_$tag.txt w]
puts $channel "${marker}clock insertion delay at register and memory clock pins, mode $mode, corner $corner,\
parasitics $parasitics, clocks $clocks (ps)"
puts $channel ""
puts $channel [format "%-9s %-9s %9s %9s %9s %9s %9s" clock section registers min mean max skew]
set sections [dict create clk_core [concat band $slices all] clk_ring band]
dict for {name wanted} $sections {
  foreach section $wanted {
    set times {}
    if {[dict exists $sinks [list $name $section]]} {
      set times [dict get $sinks [list $name $section]]
    }
    if {![llength $times]} {
      fail insertion_$name "no register of $section has a $name arrival"
      puts $channel [format "%-9s %-9s %9d %9s %9s %9s %9s" $name $section 0 - - - -]
      continue
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set line [format "%-9s %-9s %9d %9.1f %9.1f %9.1f %9.1f" $name $section [llength $times] $low [mean $times] $high \
      [expr {$high - $low}]]
    puts $channel $line
    puts "$marker$line"
  }
}

# A register without an arrival of its active edge is not clocked, and a case on a clock gate's SE
# pin (scan_en held at the port in shift mode) does this to every register behind the gate.
if {[llength $unclocked]} {
  fail active_edge "[llength $unclocked] register clock pins see no arrival of their clock's active edge,\
e.g. [join [lrange $unclocked 0 2] {, }]"
  puts $channel ""
  puts $channel "register clock pins without an arrival of their clock's active edge"
  foreach pin $unclocked {
    puts $channel $pin
  }
}

# REGISTERS ACROSS EACH SLICE PIN
# The band side of a pin is the leaf pins of its net outside the instance and the slice side those
# inside. Fan-in stops at register clock pins, and fan-out ends at data pins whose cell is then
# looked up, so memories count and clock gate enables do not.
proc net_pins {slice pin} {
  set found [dict create inside_drivers {} inside_loads {} outside_drivers {} outside_loads {}]
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {![$other is_leaf]} continue
    set side [expr {[string first $slice/ [get_full_name $other]] == 0 ? "inside" : "outside"}]
    if {[$other is_driver]} {
      dict lappend found ${side}_drivers $other
    }
    if {[$other is_load]} {
      dict lappend found ${side}_loads $other
    }
  }
  $pins finish
  return $found
}

proc fanin_arrivals {pins clock} {
  set times {}
  if {![llength $pins]} {
    return $times
  }
  foreach start [get_fanin -to $pins -startpoints_only -only_cells -flat] {
    set instance [get_full_name $start]
    if {[dict exists $::arrival $instance $clock]} {
      lappend times [dict get $::arrival $instance $clock]
    }
  }
  return $times
}

proc fanout_arrivals {pins clock} {
  set times {}
  if {![llength $pins]} {
    return $times
  }
  foreach end [get_fanout -from $pins -endpoints_only -only_cells -flat] {
    set instance [get_full_name $end]
    if {[dict exists $::arrival $instance $clock]} {
      lappend times [dict get $::arrival $instance $clock]
    }
  }
  return $times
}

set groups {req_ rpl_ rsp_ miss_ fill_ ctl_}
set rows {}
set one_sided {}
foreach slice $slices {
  foreach pin [get_pins $slice/*] {
    set port [string range [get_full_name $pin] [string length $slice/] end]
    if {$port eq "clk_core"} continue
    set direction [get_property $pin direction]
    set group [lindex [regexp -inline {^[a-z]+_} $port] 0]
    set net [net_pins $slice $pin]
    if {$direction eq "input"} {
      set band [fanin_arrivals [dict get $net outside_drivers] clk_core]
      set inner [fanout_arrivals [dict get $net inside_loads] clk_core]
    } else {
      set band [fanout_arrivals [dict get $net outside_loads] clk_core]
      set inner [fanin_arrivals [dict get $net inside_drivers] clk_core]
    }
    if {![llength $band] || ![llength $inner]} {
      lappend one_sided [list $slice $port $direction [llength $band] [llength $inner]]
      continue
    }
    set band_mean [mean $band]
    set inner_mean [mean $inner]
    set pair [expr {max([tcl::mathfunc::max {*}$band] - [tcl::mathfunc::min {*}$inner],
      [tcl::mathfunc::max {*}$inner] - [tcl::mathfunc::min {*}$band])}]
    lappend rows [list $slice $port $direction $group [llength $band] $band_mean [llength $inner] $inner_mean \
      [expr {$band_mean - $inner_mean}] $pair]
  }
}

puts $channel ""
puts $channel "${marker}clk_core arrival at the registers on either side of each slice pin (ps); difference is the band's\
mean less the slice's, widest pair is the largest gap between any band register and any slice register"
puts $channel ""
puts $channel [format "%-9s %-22s %-6s %5s %9s %5s %9s %10s %7s" instance pin dir band mean slice mean difference widest]
foreach row $rows {
  lassign $row slice port direction group band_count band_mean inner_count inner_mean difference pair
  puts $channel [format "%-9s %-22s %-6s %5d %9.1f %5d %9.1f %10.1f %7.1f" $slice $port $direction $band_count \
    $band_mean $inner_count $inner_mean $difference $pair]
}
puts $channel ""
puts $channel "pins without a clk_core register on one side (band registers, slice registers)"
foreach entry $one_sided {
  lassign $entry slice port direction band_count inner_count
  puts $channel [format "%-9s %-22s %-6s %5d %5d" $slice $port $direction $band_count $inner_count]
}

# PORT SKEW PER INSTANCE AND GROUP
# The specification's limit is 30 ps between the registers on either side of a slice port. It is
# judged on the means per pin, so a wide band fan-in (rsp_ready) counts once.
set skew_limit 30.0
puts $channel ""
puts $channel [format "%-9s %-6s %5s %10s  %s" instance group pins difference pin]
set worst_all ""
foreach slice $slices {
  foreach group $groups {
    set worst ""
    set count 0
    foreach row $rows {
      lassign $row row_slice port direction row_group band_count band_mean inner_count inner_mean difference
      if {$row_slice ne $slice || $row_group ne $group} continue
      incr count
      if {$worst eq "" || abs($difference) > abs([lindex $worst 1])} {
        set worst [list $port $difference $band_mean $inner_mean]
      }
    }
    set name ports_${slice}_[string trimright $group _]
    if {!$count} {
      fail $name "no $group pin of $slice has clk_core registers on both sides"
      puts $channel [format "%-9s %-6s %5d %10s" $slice $group 0 -]
      continue
    }
    lassign $worst port difference band_mean inner_mean
    puts $channel [format "%-9s %-6s %5d %10.1f  %s" $slice $group $count $difference $port]
    set text [format "%s%.1f ps at %s (band %.1f, slice %.1f) over %d pins, limit %.0f" $marker $difference $port \
      $band_mean $inner_mean $count $skew_limit]
    if {abs($difference) > $skew_limit} {
      fail $name $text
    } else {
      pass $name $text
    }
    if {$worst_all eq "" || abs($difference) > abs([lindex $worst_all 1])} {
      set worst_all [list $slice/$port $difference]
    }
  }
}
close $channel

if {$worst_all ne ""} {
  puts [format "%sport skew worst %.1f ps at %s over %d pins, %d pins with registers on one side only, table %s" \
    $marker [lindex $worst_all 1] [lindex $worst_all 0] [llength $rows] [llength $one_sided] $reports/clock_$tag.txt]
}
stop
