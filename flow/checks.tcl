source flow/load.tcl
load_design $::env(INPUT)
set failures 0
proc verdict {name problems {detail {}}} {
  global failures
  if {[llength $problems] == 0} {
    puts "check $name: PASS $detail"
  } else {
    incr failures
    puts "check $name: FAIL [llength $problems] $detail"
    foreach problem [lrange $problems 0 19] {
      puts "  - $problem"
    }
  }
}

# CONSTRAINTS THAT MATCH NOTHING
# The timer only warns about a name that matches nothing, so its messages are read here.
sta::redirect_string_begin
set read_error ""
foreach sdc $::env(SDC) {
  if {[catch {read_sdc $sdc} message]} {
    append read_error "$sdc: $message\n"
  }
}
set messages "[sta::redirect_string_end]\n$read_error"
set unmatched {}
foreach line [split $messages "\n"] {
  if {[regexp {not found|no valid objects|Error} $line]} {
    lappend unmatched [string trim $line]
  }
}
verdict sdc_matches $unmatched "in $::env(SDC)"

# UNCONSTRAINED ENDPOINTS
# Every flop's D and every output that a path reaches must have a required time. An endpoint
# that only constants reach is no endpoint. check_setup misses outputs with a minimum delay
# and no maximum, so the slacks are read here.
load_parasitics
estimate_parasitics -placement
set unconstrained {}
foreach pin [concat [all_registers -data_pins] [all_outputs]] {
  if {[get_property $pin direction] eq "input" && [get_property $pin lib_pin_name] ne "D"} {
    continue
  }
  set slack [get_property $pin slack_max]
  if {$slack ne "INF" && abs($slack) < 1e20} {
    continue
  }
  if {[llength [find_timing_paths -to $pin -unconstrained -path_delay max]] > 0} {
    lappend unconstrained [get_full_name $pin]
  }
}
verdict constrained $unconstrained

# MACROS
# Inside the core, on the row and site grid, and clear of one another.
set block [ord::get_db_block]
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set illegal {}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend illegal "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal "$name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width != 0 || ([$box yMin] - [$core yMin]) % $row_height != 0} {
    lappend illegal "$name is off the site and row grid"
  }
  foreach other $macros {
    if {$other eq $inst || [string compare [$other getName] $name] < 0} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend illegal "$name overlaps [$other getName]"
    }
  }
}
verdict macros $illegal "([llength $macros] macros)"

# SUPPLIES
# Every supply pin on its net, and every cell on a rail of the grid. The cells are legalized
# here first, in this session only, since global placement leaves them between rows.
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
    }
  }
}
detailed_placement
foreach net_name {VDD VSS} {
  sta::redirect_string_begin
  set status [catch {check_power_grid -net $net_name} message]
  set text [sta::redirect_string_end]
  if {$status || [regexp -nocase {unconnected|not connected} $text]} {
    lappend unconnected "$net_name: [string trim "$message $text"]"
  }
}
verdict supplies $unconnected

if {$failures > 0} {
  puts "checks: $failures failed"
  exit 1
}
puts "checks: all passed"
