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
    puts "FLAT FAIL"
    exit 1
  }
  return $default
}

proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

# SETTINGS
set corner [setting CORNER]
set mode [setting MODE func]
set parasitics [setting PARASITICS spef]
set reports [setting REPORTS build/checks/flat]
set top_sdc [setting TOP_SDC constraints/attribute_cache.$mode.sdc]
set slice_sdc [setting SLICE_SDC constraints/attribute_slice.$mode.sdc]
set files [list $top_sdc $slice_sdc [setting TOP_NETLIST] [setting SLICE_NETLIST]]
if {$corner ni {SS FF}} {
  fail settings "CORNER is $corner, not SS or FF"
}
if {$parasitics eq "spef"} {
  lappend files [setting TOP_SPEF] [setting SLICE_SPEF]
} elseif {$parasitics ne "none"} {
  fail settings "PARASITICS is $parasitics, not spef or none"
}
set clocks [setting CLOCKS [expr {$parasitics eq "none" ? "ideal" : "propagated"}]]
if {$clocks ni {ideal propagated}} {
  fail settings "CLOCKS is $clocks, not ideal or propagated"
}
foreach file $files {
  if {![file readable $file]} {
    fail inputs "$file is missing"
  }
}
if {$failures} {
  puts "FLAT FAIL"
  exit 1
}
file mkdir $reports
set tag ${mode}_$corner

# Without SPEF the wires have no delay, and a placed database has no tree, so its clocks are timed
# ideal. Either run only estimates the boundary and is marked so on every summary line.
set estimate [expr {$parasitics eq "none" || $clocks eq "ideal"}]
set marker [expr {$estimate ? "ESTIMATE " : ""}]
if {$estimate} {
  puts "ESTIMATE parasitics $parasitics, clocks $clocks; figures are estimates"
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
# The RVT buffer is the SDC's port driver.
read_liberty [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_2*.lib.gz]
set memories {fakeram7_128x64 fakeram_256x128 fakeregfile_128x64}
foreach memory $memories {
  read_liberty $lib_dir/$memory.lib
}

# NETLISTS
# The slice netlist is read as a module, never as its timing view, so the top links to its cells.
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design attribute_cache
set slices [lsort -dictionary [lmap cell [get_cells -quiet -filter "ref_name == attribute_slice" *] { get_full_name $cell }]]
if {[llength $slices] != 4} {
  fail slices "[llength $slices] instances of attribute_slice, not 4"
} else {
  pass slices "[join $slices {, }]"
}

# ANNOTATION CHECK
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

# CONSTRAINTS
# The top's SDC is read as it stands. Its slice tie-offs are written for the slice's timing view, in
# which a hierarchical pin has no arc, so they would hold every entry bit low in a flat netlist.
# They are taken off again, and the slice's own tie cells hold the bits that are tied.
set ::clock_tree_built [expr {$clocks eq "propagated"}]
read_sdc $top_sdc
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

# PARASITICS
# Both levels are read once, after the SDC, because a set_load that comes after the SPEF is not
# timed. A second read of the top's SPEF would replace each crossing net's network, joined with
# its slice's part, by the top's part alone, and the crossing nets would lose their wire.
if {$parasitics eq "spef"} {
  if {[catch {
    read_spef $::env(TOP_SPEF)
    foreach slice $slices {
      read_spef -path $slice $::env(SLICE_SPEF)
    }
  } message]} {
    fail parasitics "a SPEF cannot be read: $message"
    puts "FLAT FAIL"
    exit 1
  }
  lassign [annotation] unannotated loaded partial examples
  set text "$loaded drivers with loads unannotated ($unannotated in all), $partial partially annotated"
  if {$loaded > 0 || $partial > 0} {
    fail parasitics "$text; [join $examples {, }]"
  } else {
    pass parasitics $text
  }
}

# SLICE BUDGETS
# The slice's SDC is evaluated with stand-in commands that keep each port pattern with the last
# -max delay that it is given, and the clock's period and setup uncertainty.
set reader [interp create -safe]
$reader eval {
  set budgets {}
  set period ""
  set uncertainty 0
  proc source {args} {}
  proc get_ports {patterns} { return $patterns }
  proc all_inputs {} { return {} }
  proc all_outputs {} { return {} }
  proc get_lib_cells {args} { return {} }
  proc at_mean_arrival {clock} { return [list -clock $clock] }
  proc create_clock {args} {
    set index [lsearch $args -period]
    set ::period [lindex $args [expr {$index + 1}]]
  }
  proc set_clock_uncertainty {args} {
    if {[lsearch $args -setup] >= 0} { set ::uncertainty [lindex $args 1] }
  }
  proc port_delay {direction arguments} {
    set index [lsearch $arguments -max]
    if {$index < 0} return
    set value [lindex $arguments [expr {$index + 1}]]
    foreach pattern [lindex $arguments end] { lappend ::budgets [list $direction $pattern $value] }
  }
  proc set_input_delay {args} { port_delay input $args }
  proc set_output_delay {args} { port_delay output $args }
  proc unknown {args} { return {} }
}
set channel [open $slice_sdc]
$reader eval [read $channel]
close $channel
set budgets [$reader eval {set budgets}]
set budget_period [$reader eval {set period}]
set budget_uncertainty [$reader eval {set uncertainty}]
interp delete $reader
if {![llength $budgets] || $budget_period eq ""} {
  fail budgets "no clock or no port delay found in $slice_sdc"
}

proc budget_of {port direction} {
  set found ""
  foreach entry $::budgets {
    lassign $entry kind pattern value
    if {$kind eq $direction && [string match $pattern $port]} {
      set found $value
    }
  }
  return $found
}

# ACTIVE CLOCK EDGE
# Every register clock pin must have an early and a late arrival of its clock's active edge. A pin
# that sees only the other edge has no checks, and report_checks leaves it out without a word.
sta::worst_slack_cmd max
proc sees_active_edge {pin clock edge} {
  set name [get_name $clock]
  set mark [expr {$edge eq "rise" ? "^" : "v"}]
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    foreach transition {rise fall} {
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> path_clock path_mark]
            && $path_clock eq $name && $path_mark eq $mark} {
          lappend found $side
        }
      }
      $paths finish
    }
  }
  return [expr {"min" in $found && "max" in $found}]
}

set clock_pin_count 0
set unclocked {}
foreach clock [all_clocks] {
  foreach edge {rise fall} {
    foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
      incr clock_pin_count
      if {![sees_active_edge $pin $clock $edge]} {
        lappend unclocked [get_full_name $pin]
      }
    }
  }
}
if {[llength $unclocked]} {
  fail active_edge "[llength $unclocked] of $clock_pin_count register clock pins see no arrival of their clock's\
active edge, e.g. [join [lrange $unclocked 0 2] {, }]"
  set channel [open $reports/unclocked_$tag.txt w]
  puts $channel [join $unclocked \n]
  close $channel
} else {
  pass active_edge "$clock_pin_count register clock pins, each sees its clock's active edge"
}

# CLOCK ARRIVAL AT EACH SLICE
# The budgets count from the mean clock arrival at the slice's registers, so each instance gets its
# own mean, midway between the early and the late arrival at every flop's clock pin. Ideal clocks
# have no latency.
# The rising edge's early and late arrival. The worst arrival over both edges would be the
# falling edge's, half a period later.
proc clock_pin_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  # A pin that the rising edge does not reach reads as infinite and is left out of the mean.
  if {$early eq "" || $late eq "" || abs($early) > 1e9 || abs($late) > 1e9} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

set register_pins [all_registers -edge_triggered -clock_pins]
foreach slice $slices {
  set sum 0.0
  set count 0
  if {$clocks eq "ideal"} {
    set mean($slice) 0.0
    continue
  }
  foreach pin $register_pins {
    set name [get_full_name $pin]
    if {[string first $slice/ $name] != 0} continue
    if {[get_property [$pin instance] ref_name] in $memories} continue
    set arrival [clock_pin_arrival $pin]
    if {$arrival eq ""} continue
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {$count == 0} {
    fail clock_arrival "no clocked flop found in $slice"
    set mean($slice) 0.0
  } else {
    set mean($slice) [expr {$sum / $count}]
    puts [format "%sclock arrival %-9s mean %.1f ps over %d flops" $marker $slice $mean($slice) $count]
  }
}

# SETUP AND HOLD PER CLOCK
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format full_clock_expanded \
  > $reports/setup_$tag.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format full_clock_expanded \
  > $reports/hold_$tag.rpt
# Every endpoint under 10 ps of hold slack, one a line with its slack in ps (the top's
# hold ECO list is made from these tables, scripts/hold_eco_list.py).
set channel [open $reports/hold_ends_$tag.txt w]
puts $channel "endpoint slack_ps"
foreach end [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack] {
  set slack [ps [$end slack]]
  if {$slack >= 10.0} continue
  puts $channel [format "%s %.2f" [get_full_name [$end pin]] $slack]
}
close $channel
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach {check side} {setup max hold min} {
    set ends [find_timing_paths -path_delay $side -to $clock -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
      fail ${check}_$name "no path is captured by $name"
      continue
    }
    # One end comes back for each path group, so the worst is picked here.
    set end [lindex $ends 0]
    foreach other $ends {
      if {[$other slack] < [$end slack]} { set end $other }
    }
    set slack [ps [$end slack]]
    set text [format "%s%s worst %s slack %.1f ps at %s" $marker $name $check $slack [get_full_name [$end pin]]]
    if {$slack < 0} {
      fail ${check}_$name $text
    } else {
      pass ${check}_$name $text
    }
  }
}

# SLICE PORTS
# The arrival at a slice pin is read at the leaf pins on the slice's side of its net: the latest of
# the loads for an input, the driver for an output. The wire between those cells and the pin
# therefore counts to the band. An input's budget is the latest arrival that the slice accepts,
# after its instance's mean clock arrival. An output's budget is the time that the band may take
# from the pin, so the slice must have its data there by the period, plus the mean clock arrival,
# less the setup uncertainty and the budget.
proc net_pins {slice pin side kind} {
  set found {}
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    # A chain's last slice output goes straight to a scan_out port of the top.
    if {![$other is_leaf] && ![$other is_top_level_port]} continue
    set inside [expr {[string first $slice/ [get_full_name $other]] == 0}]
    if {$inside != ($side eq "inside")} continue
    if {($kind eq "load" && [$other is_load]) || ($kind eq "driver" && [$other is_driver])} {
      lappend found $other
    }
  }
  $pins finish
  return $found
}

proc latest_arrival {pins} {
  set worst ""
  foreach pin $pins {
    set vertex [lindex [$pin vertices] end]
    set path [sta::vertex_worst_arrival_path $vertex max]
    if {$path eq "NULL"} continue
    set value [ps [$path arrival]]
    if {$value > 1e9 || $value < -1e9} continue
    if {$worst eq "" || $value > $worst} { set worst $value }
  }
  return $worst
}

# The flat figure is the worst setup slack of any path through the port bit, over both levels.
# Every such path passes a load of the crossing net on the far side of the pin: inside the slice
# for an input, in the band for an output, so the output's figure runs from the slice's launching
# register to the band's capturing one. The pin's own slack property is read, because a path
# object taken at a vertex that is not an endpoint carries no required time, and its slack then
# reads as minus its arrival.
proc worst_slack {pins} {
  set worst ""
  foreach pin $pins {
    set value [get_property $pin slack_max]
    if {$value eq "" || $value > 1e9 || $value < -1e9} continue
    if {$worst eq "" || $value < $worst} { set worst $value }
  }
  return $worst
}

set rows {}
set untimed {}
foreach slice $slices {
  foreach pin [get_pins $slice/*] {
    set port [string range [get_full_name $pin] [string length $slice/] end]
    set direction [get_property $pin direction]
    if {$port eq "clk_core"} continue
    set budget [budget_of $port $direction]
    if {$budget eq ""} continue
    if {$direction eq "input"} {
      set leaves [net_pins $slice $pin inside load]
      set far_loads $leaves
    } else {
      set leaves [net_pins $slice $pin inside driver]
      set far_loads [net_pins $slice $pin outside load]
    }
    set arrival [latest_arrival $leaves]
    if {$arrival eq ""} {
      lappend untimed $slice/$port
      continue
    }
    if {$direction eq "input"} {
      set required [expr {$mean($slice) + $budget}]
    } else {
      set required [expr {$budget_period + $mean($slice) - $budget_uncertainty - $budget}]
    }
    set flat_slack [worst_slack $far_loads]
    lappend rows [list $slice $port $direction $budget $arrival $required [expr {$required - $arrival}] $flat_slack]
  }
}

set channel [open $reports/ports_$tag.txt w]
puts $channel [format "%-9s %-18s %-6s %7s %9s %9s %9s %9s" instance port dir budget arrival required slack flat]
foreach row $rows {
  lassign $row slice port direction budget arrival required slack flat_slack
  puts $channel [format "%-9s %-18s %-6s %7s %9.1f %9.1f %9.1f %9s" $slice $port $direction $budget $arrival \
    $required $slack [expr {$flat_slack eq "" ? "-" : [format %.1f $flat_slack]}]]
}
foreach name $untimed {
  puts $channel "$name no timed path"
}
close $channel

if {![llength $rows]} {
  fail slice_ports "no slice pin has both a budget and a timed arrival"
}

# Ports by bus, worst bit at each instance against the budget, then through the whole path
set buses {}
foreach row $rows {
  lassign $row slice port direction budget arrival required slack flat_slack
  regsub {\[\d+\]$} $port {} bus
  set key [list $bus $direction $budget]
  if {![dict exists $buses $key budget $slice] || $slack < [dict get $buses $key budget $slice]} {
    dict set buses $key budget $slice $slack
  }
  if {$flat_slack ne "" && (![dict exists $buses $key flat $slice] || $flat_slack < [dict get $buses $key flat $slice])} {
    dict set buses $key flat $slice $flat_slack
  }
}
set header {}
foreach figure {slack flat} {
  foreach slice $slices {
    lappend header [format %9s ${figure}_[string range $slice end end]]
  }
}
puts [format "%s%-16s %-6s %6s %s" $marker port dir budget [join $header " "]]
foreach key [lsort -index 0 [dict keys $buses]] {
  lassign $key bus direction budget
  set cells {}
  foreach figure {budget flat} {
    foreach slice $slices {
      if {[dict exists $buses $key $figure $slice]} {
        lappend cells [format %9.1f [dict get $buses $key $figure $slice]]
      } else {
        lappend cells [format %9s -]
      }
    }
  }
  puts [format "%s%-16s %-6s %6s %s" $marker $bus $direction $budget [join $cells " "]]
}

# Summary per instance
set over_total 0
set failing_total 0
set without_path 0
foreach slice $slices {
  set worst ""
  set worst_flat ""
  set over 0
  set failing 0
  set count 0
  set flat_count 0
  foreach row $rows {
    lassign $row name port direction budget arrival required slack flat_slack
    if {$name ne $slice} continue
    incr count
    if {$slack < 0} { incr over }
    if {$worst eq "" || $slack < [lindex $worst 1]} { set worst [list $port $slack] }
    if {$flat_slack eq ""} {
      incr without_path
      continue
    }
    incr flat_count
    if {$flat_slack < 0} { incr failing }
    if {$worst_flat eq "" || $flat_slack < [lindex $worst_flat 1]} { set worst_flat [list $port $flat_slack] }
  }
  incr over_total $over
  incr failing_total $failing
  if {$count == 0} {
    fail budget_$slice "no port of $slice was timed"
    continue
  }
  set text [format "%s%d of %d port bits over budget, worst %s at %.1f ps" $marker $over $count {*}$worst]
  if {$over > 0} {
    fail budget_$slice $text
  } else {
    pass budget_$slice $text
  }
  if {$flat_count == 0} {
    fail flat_$slice "no path through any port of $slice"
    continue
  }
  set text [format "%s%d of %d port bits on a failing path, worst %s at %.1f ps" $marker $failing $flat_count \
    {*}$worst_flat]
  if {$failing > 0} {
    fail flat_$slice $text
  } else {
    pass flat_$slice $text
  }
}
puts "${marker}port bits over budget $over_total, on a failing path $failing_total,\
without a timed path [llength $untimed], without a path through the port $without_path"

# COMMIT LOOP
# Paths that start and end in the ordering table's commit state: the per-ray commit counters, the
# distances of the response heads, the regfile offers, the pick stage and the lane space flags.
set state_patterns [setting COMMIT_STATE {*ordering_table*commit_seq_q* *ordering_table*distance_q*
  *ordering_table*rf_offer_*_q* *ordering_table*pick_*_q* *ordering_table*lane_space_q*}]
set state {}
foreach cell [all_registers -cells] {
  set name [string map {/ .} [get_full_name $cell]]
  foreach pattern $state_patterns {
    if {[string match $pattern $name]} {
      lappend state $cell
      break
    }
  }
}
if {![llength $state]} {
  fail commit_loop "no register matches the commit state [join $state_patterns { }]"
} else {
  report_checks -path_delay max -from $state -to $state -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded > $reports/commit_loop_$tag.rpt
  set ends [find_timing_paths -path_delay max -from $state -to $state -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    fail commit_loop "no path within the commit state ([llength $state] registers)"
  } else {
    # The target is judged by scripts/check_targets.py from this report.
    set slack [tcl::mathfunc::min {*}[lmap end $ends { ps [$end slack] }]]
    puts [format "%scommit loop worst setup slack %.1f ps over %d registers, report %s" $marker $slack \
      [llength $state] $reports/commit_loop_$tag.rpt]
  }
}

if {$failures} {
  puts "${marker}FLAT FAIL"
  exit 1
}
puts "${marker}FLAT PASS"
