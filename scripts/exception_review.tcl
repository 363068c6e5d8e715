set failures 0

proc fail {text} {
  global failures
  incr failures
  puts "FAIL  $text"
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    puts "FAIL  $name is not set"
    puts "REVIEW FAIL"
    exit 1
  }
  return $default
}

# SETTINGS
set level [setting LEVEL]
set mode [setting MODE]
set netlist [setting NETLIST]
set sdc [file normalize [setting SDC]]
set corner [setting CORNER SS]
set views [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : ""}]
set endpoint_file [setting ENDPOINTS]
set inputs [concat $netlist $sdc $views]
if {$mode eq "shift"} {
  set func_endpoint_file [setting FUNC_ENDPOINTS]
  lappend inputs $func_endpoint_file
}
foreach file $inputs {
  if {![file readable $file]} {
    puts "FAIL  $file is missing"
    puts "REVIEW FAIL"
    exit 1
  }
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
foreach memory {fakeram7_128x64 fakeram_256x128 fakeregfile_128x64} {
  read_liberty $lib_dir/$memory.lib
}
foreach view $views {
  read_liberty $view
}

read_verilog $netlist
link_design $level

# PATHS
proc path_arguments {arguments} {
  set keys {}
  set flags {}
  set values {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    switch -regexp -- $word {
      {^-(rise_|fall_)?(from|to|through)$} {
        regexp {(from|to|through)$} $word -> key
        incr index
        dict lappend keys $key [lindex $arguments $index]
      }
      {^-(setup|hold|rise|fall|start|end|ignore_clock_latency|reset_path)$} {
        lappend flags $word
      }
      {^-comment$} {
        incr index
      }
      default {
        lappend values $word
      }
    }
  }
  return [list $keys $flags $values]
}

# The endpoints are found with -unconstrained, and before the exception is applied, since sta
# leaves out the paths that a false path covers and an input without a delay starts none.
proc endpoints {keys} {
  foreach {key lists} $keys {
    foreach objects $lists {
      if {![llength $objects]} {
        return {0 {}}
      }
    }
  }
  set options {}
  if {[dict exists $keys from]} {
    lappend options -from [join [dict get $keys from]]
  }
  foreach through [expr {[dict exists $keys through] ? [dict get $keys through] : {}}] {
    lappend options -through $through
  }
  if {[dict exists $keys to]} {
    lappend options -to [join [dict get $keys to]]
  }
  set ends [find_timing_paths -path_delay max {*}$options -unconstrained -group_path_count 100000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint]
  set groups {}
  foreach end $ends {
    set start [get_full_name [[[$end path] start_path] pin]]
    regsub -all {\[\d+\]} [get_full_name [$end pin]] {[*]} group
    regsub -all {\$_[A-Z0-9_]+_} $group {} group
    dict lappend groups $group $start
  }
  return [list [llength $ends] $groups]
}

# RECORDED EXCEPTIONS
# Each exception command is replaced by one that notes its arguments, already resolved to
# netlist objects, the SDC line that called it and the paths it covers, then runs the original.
set exception_commands {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups
  set_disable_timing set_case_analysis}
set calls {}
foreach command $exception_commands {
  rename $command ::review_original_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set frame [info frame -1]
    set line [expr {[dict exists $frame line] ? [dict get $frame line] : 0}]
    set file [expr {[dict exists $frame file] ? [dict get $frame file] : ""}]
    set paths {}
    if {"COMMAND" in {set_false_path set_multicycle_path set_max_delay set_min_delay}} {
      set paths [endpoints [lindex [path_arguments $args] 0]]
    }
    lappend ::calls [list COMMAND $file $line $args $paths]
    # OpenSTA reads the callers' frames as lists, which {*} would break.
    eval [linsert $args 0 ::review_original_COMMAND]
  }]
}

# Plain source, not read_sdc, which evaluates command by command and loses the line numbers.
set channel [open $sdc]
set text [read $channel]
close $channel
set command ""
set number 0
foreach line [split $text \n] {
  incr number
  if {$command eq ""} {
    set start $number
  }
  append command $line \n
  if {[info complete $command]} {
    set command ""
  }
}
if {$command ne ""} {
  fail "[file tail $sdc] line $start does not parse: its command is still open at the end of the file"
  puts "REVIEW FAIL"
  exit 1
}
if {[catch {source $sdc} message options]} {
  set where ""
  regexp {\(file "([^"]+)" line (\d+)\)} [dict get $options -errorinfo] -> where_file where_line
  if {[info exists where_line]} {
    set where " at [file tail $where_file] line $where_line"
  }
  fail "$sdc cannot be read$where: $message"
  puts "REVIEW FAIL"
  exit 1
}

# REASONS
# The reason of an exception is the comment above it, found by walking up over the code of its
# own paragraph. Section labels in capitals are left out.
set lines [split $text \n]
proc reason_at {line} {
  set index [expr {$line - 2}]
  set comment {}
  while {$index >= 0} {
    set text [string trim [lindex $::lines $index]]
    if {$text eq ""} break
    if {[string index $text 0] eq "#"} {
      set words [string trim [string range $text 1 end]]
      if {$words ne [string toupper $words]} {
        set comment [linsert $comment 0 $words]
      }
    } elseif {[llength $comment]} {
      break
    }
    incr index -1
  }
  return [join $comment " "]
}

# Exception commands in the text, so that one that never ran is reported too.
set written {}
set number 0
foreach text $lines {
  incr number
  set first [lindex [regexp -inline {^\s*([a-z_]+)} $text] 1]
  if {$first in $exception_commands} {
    lappend written $number
  }
}

# MATCHES
proc command_text {file line} {
  if {$file ne $::sdc} {
    return ""
  }
  set text ""
  for {set index [expr {$line - 1}]} {$index < [llength $::lines]} {incr index} {
    append text [lindex $::lines $index] \n
    if {[info complete $text]} break
  }
  return [string trim [regsub -all {\\\n\s*} $text " "]]
}

proc describe {objects} {
  set kinds {}
  foreach object $objects {
    dict incr kinds [string tolower [sta::object_type $object]]
  }
  set names [lmap object [lrange $objects 0 3] { get_full_name $object }]
  if {[llength $objects] > 4} {
    lappend names "..."
  }
  set counts [lmap {kind count} $kinds { format "%d %s%s" $count $kind [expr {$count == 1 ? "" : "s"}] }]
  return "[join $counts {, }] ([join $names {, }])"
}

# The pins that a case value holds: the value is followed from pin to pin as long as the
# simulator keeps it constant, which stops at the first sequential or data pin it does not hold.
proc held_pins {objects} {
  set queue {}
  foreach object $objects {
    if {[sta::object_type $object] eq "Port"} {
      lappend queue [sta::get_port_pin $object]
    } else {
      lappend queue $object
    }
  }
  set seen {}
  set held {}
  while {[llength $queue]} {
    set pin [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set name [get_full_name $pin]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    if {[sta::pin_sim_logic_value $pin] ni {0 1}} continue
    if {[$pin is_load] && [$pin is_leaf]} {
      set instance [$pin instance]
      regsub {x[0-9p]+_ASAP7.*$} [get_property $instance ref_name] {} kind
      dict incr held $kind/[get_property $pin lib_pin_name]
      if {![[$instance liberty_cell] is_buffer] && ![[$instance liberty_cell] is_inverter]} continue
      lappend queue {*}[get_pins -of_objects $instance -filter "direction == output"]
      continue
    }
    set others [$pin connected_pin_iterator]
    while {[$others has_next]} {
      set other [$others next]
      if {$other ne $pin && ([$other is_load] || [$other is_top_level_port])} {
        lappend queue $other
      }
    }
    $others finish
  }
  return $held
}

# Endpoints by register, bits folded, with the startpoints of their worst paths.
proc list_groups {groups} {
  dict for {group starts} $groups {
    set starts [lsort -unique [lmap start $starts {
      regsub -all {\$_[A-Z0-9_]+_} [regsub -all {\[\d+\]} $start {[*]}] {}
    }]]
    puts [format "    %4d  %s  from %s" [llength [dict get $groups $group]] $group [join $starts {, }]]
  }
}

# A case analysis in a loop is one exception with the pins of every pass.
set merged {}
set sites {}
foreach call $calls {
  lassign $call command file line arguments
  set key [list $command $file $line]
  if {$command eq "set_case_analysis" && [dict exists $sites $key]} {
    set index [dict get $sites $key]
    set previous [lindex $merged $index 3]
    lset merged $index 3 [list [lindex $previous 0] [concat [lindex $previous 1] [lindex $arguments end]]]
    continue
  }
  if {$command eq "set_case_analysis"} {
    set arguments [list [lindex $arguments 0] [lindex $arguments end]]
  }
  dict set sites $key [llength $merged]
  lappend merged $call
  lset merged end 3 $arguments
}

# REPORT
puts "exception review of $level, mode $mode: [file tail $netlist] with [file tail $sdc]"
set reached {}
set paths_found 0
set case_found 0
foreach call $merged {
  lassign $call command file line arguments paths
  set site [expr {$file eq $sdc ? "line $line" : "[file tail $file] line $line"}]
  dict set reached $line 1
  set reason [expr {$file eq $sdc ? [reason_at $line] : ""}]
  puts ""
  puts "$command, $site: [command_text $file $line]"
  if {$reason eq ""} {
    fail "$command at $site has no written reason"
  } else {
    puts "  reason: $reason"
  }
  switch $command {
    set_case_analysis {
      incr case_found
      set objects [lindex $arguments end]
      if {![llength $objects]} {
        fail "$command at $site matches nothing"
        continue
      }
      puts "  on: [describe $objects]"
      set held [held_pins $objects]
      set total 0
      dict for {name count} $held { incr total $count }
      set listing [lmap {name count} $held { format "%s %d" $name $count }]
      puts "  holds $total pins: [join $listing {, }]"
    }
    set_disable_timing {
      set objects [lindex $arguments end]
      if {![llength $objects]} {
        fail "$command at $site matches nothing"
        continue
      }
      puts "  on: [describe $objects]"
    }
    set_clock_groups {
      incr paths_found
      set groups {}
      for {set index 0} {$index < [llength $arguments]} {incr index} {
        if {[lindex $arguments $index] eq "-group"} {
          incr index
          lappend groups [lindex $arguments $index]
        }
      }
      foreach group $groups {
        if {![llength $group]} {
          fail "$command at $site has a group that matches no clock"
        }
      }
      puts "  groups: [join [lmap group $groups { describe $group }] {; }]"
    }
    default {
      incr paths_found
      lassign [path_arguments $arguments] keys flags values
      set empty 0
      foreach key {from through to} {
        if {![dict exists $keys $key]} continue
        foreach objects [dict get $keys $key] {
          if {![llength $objects]} {
            fail "$command at $site: its -$key list matches nothing"
            set empty 1
          } else {
            puts "  $key: [describe $objects]"
          }
        }
      }
      if {$empty} continue
      lassign $paths count groups
      if {$count == 0} {
        fail "$command at $site matches no timing path"
      } else {
        puts "  matches $count endpoint[expr {$count == 1 ? {} : {s}}]:"
        list_groups $groups
      }
    }
  }
}

foreach line $written {
  if {![dict exists $reached $line]} {
    set command [lindex [regexp -inline {^\s*([a-z_]+)} [lindex $lines [expr {$line - 1}]]] 1]
    fail "$command at line $line never ran, so it matches nothing"
  }
}

# CROSSINGS
# Paths between two clocks, each with its check: a crossing without a bound or a false path is
# timed as if the clocks were related.
set clocks [all_clocks]
foreach launch $clocks {
  foreach capture $clocks {
    if {$launch eq $capture} continue
    set ends [find_timing_paths -path_delay max -from $launch -to $capture -group_path_count 100000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint]
    set kinds {}
    set plain {}
    foreach end $ends {
      if {[$end is_path_delay]} {
        dict incr kinds "bounded by set_max_delay"
      } else {
        dict incr kinds "timed as related clocks"
        regsub -all {\[\d+\]} [get_full_name [$end pin]] {[*]} group
        lappend plain [regsub -all {\$_[A-Z0-9_]+_} $group {}]
      }
    }
    puts ""
    set listing [lmap {kind count} $kinds { format "%d %s" $count $kind }]
    puts "paths from [get_name $launch] to [get_name $capture]: [llength $ends] endpoints[expr {[llength $ends] ? ", " : ""}][join $listing {, }]"
    foreach group [lsort -unique $plain] {
      puts "    $group"
    }
  }
}

# Every endpoint of the mode, with the checks it has once the exceptions are in.
set ends [find_timing_paths -path_delay max -unconstrained -group_path_count 10000000 -endpoint_path_count 1 \
  -unique_paths_to_endpoint]
set data_pins {}
foreach pin [all_registers -data_pins] {
  dict set data_pins [get_full_name $pin] 1
}
set kinds {}
set timed_registers {}
foreach end $ends {
  if {[$end is_unconstrained]} {
    dict incr kinds unconstrained
    continue
  }
  if {[$end is_path_delay]} {
    dict incr kinds "bounded by set_max_delay"
  } else {
    dict incr kinds "timed by their clocks"
  }
  set name [get_full_name [$end pin]]
  if {[dict exists $data_pins $name]} {
    lappend timed_registers $name
  }
}
set summary "[llength $ends], [join [lmap {kind count} $kinds { format "%d %s" $count $kind }] {, }];\
[llength $timed_registers] register data pins timed"
puts ""
if {$mode ne "shift"} {
  puts "endpoints: $summary"
}

# The register data pins that the mode times go to ENDPOINTS. Shift mode must time every one that
# functional mode times: a clock gate that loses its clock arc in one mode leaves its registers
# without a check there, and no other report shows it.
set channel [open $endpoint_file w]
puts $channel "# $mode: $summary"
puts $channel [join $timed_registers \n]
close $channel
if {$mode eq "shift"} {
  set channel [open $func_endpoint_file]
  set func_summary [string range [gets $channel] 2 end]
  set func_timed [lsearch -all -inline -not [split [read $channel] \n] {}]
  close $channel
  if {![string match "func: *" $func_summary]} {
    fail "$func_endpoint_file is not a func-mode endpoint list"
  }
  puts "endpoints, $func_summary"
  puts "endpoints, shift: $summary"
  set shift_timed {}
  foreach name $timed_registers {
    dict set shift_timed $name 1
  }
  set lost [lmap name $func_timed {
    if {[dict exists $shift_timed $name]} continue
    set name
  }]
  if {[llength $lost]} {
    set groups {}
    foreach name $lost {
      regsub -all {\[\d+\]} $name {[*]} group
      dict incr groups [regsub -all {\$_[A-Z0-9_]+_} $group {}]
    }
    fail "[llength $lost] of [llength $func_timed] register data pins timed in func mode are untimed in shift mode,\
in [dict size $groups] registers (bits folded), e.g. [join [lrange [dict keys $groups] 0 2] {, }]"
    dict for {group count} $groups {
      puts [format "    %4d  %s" $count $group]
    }
  }
}

puts ""
if {!$paths_found} {
  puts "no path exception (set_false_path, set_multicycle_path, set_max_delay, set_min_delay,\
set_clock_groups, set_disable_timing) in [file tail $sdc]"
}
if {!$case_found} {
  puts "no case analysis in [file tail $sdc]"
}
if {$failures} {
  puts "REVIEW FAIL"
  exit 1
}
puts "REVIEW PASS"
