# Probe of the slice's timing views against the slice itself, at one corner (CORNER): for every
# output port, the clock-to-output arrival in the slice's own session with its constraints
# (early derate, min path) and without derates (max path), at an external load of PROBE_LOAD fF
# in place of the constraints' output load. write_timing_model writes one clock-to-output arc per
# output, taken from the max path without derates, so the level above reads that arc for hold
# too, with its own early derate applied; the worst ratio printed here is the early derate on the
# view's cells under which the view's arc is no later than the slice's early min path at any
# output. This is a probe that prints figures, not a check: it judges nothing.
source flow/load.tcl
load_design $::env(INPUT)
set ::timing_view_without_drivers 1
load_parasitics
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
set load [expr {[info exists ::env(PROBE_LOAD)] ? $::env(PROBE_LOAD) : 5.0}]
set outputs {}
foreach port [get_ports *] {
  if {[get_property $port direction] eq "output"} {
    lappend outputs [get_full_name $port]
  }
}
set_load $load [get_ports $outputs]

proc arrival {port side rf} {
  set path [find_timing_paths -path_delay $side -${rf}_to [get_ports $port]]
  if {$path eq ""} {
    return ""
  }
  return [sta::time_sta_ui [$path data_arrival_time]]
}

foreach port $outputs {
  foreach rf {rise fall} {
    set early($port,$rf) [arrival $port min $rf]
  }
}
set_timing_derate -early 1.0
set_timing_derate -late 1.0
foreach port $outputs {
  foreach rf {rise fall} {
    set nominal($port,$rf) [arrival $port max $rf]
  }
}

set worst 2.0
set worst_port ""
set counted 0
set unclocked {}
puts [format "%-22s %4s %10s %12s %7s" port edge early_min nominal_max ratio]
foreach port $outputs {
  foreach rf {rise fall} {
    if {$early($port,$rf) eq "" || $nominal($port,$rf) eq "" || $nominal($port,$rf) <= 0} {
      lappend unclocked "$port $rf"
      continue
    }
    incr counted
    set ratio [expr {$early($port,$rf) / $nominal($port,$rf)}]
    puts [format "%-22s %4s %10.1f %12.1f %7.3f" $port $rf $early($port,$rf) $nominal($port,$rf) $ratio]
    if {$ratio < $worst} {
      set worst $ratio
      set worst_port "$port $rf"
    }
  }
}
puts "corner $corner, load $load fF: $counted output edges clocked by a register; [llength $unclocked] without a clocked path ([lrange $unclocked 0 5])"
puts [format "worst ratio %.3f at %s" $worst $worst_port]

# INPUTS
# Every data input with an input delay of 0 from the clock's edge at clk_core, min and max, in
# place of the constraints' budgets: the worst hold and setup slack behind each input, with the
# constraints' derates. scripts/view_probe_view.tcl gives the same figures through the view.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set inputs {}
foreach port [get_ports *] {
  if {[get_property $port direction] eq "input" && [get_full_name $port] ni {clk_core scan_en}} {
    lappend inputs [get_full_name $port]
  }
}
set_input_delay 0 -clock clk_core [get_ports $inputs]
proc port_slack {port side} {
  set path [find_timing_paths -path_delay $side -from [get_ports $port]]
  if {$path eq ""} {
    return ""
  }
  return [sta::time_sta_ui [$path slack]]
}
puts [format "%-22s %10s %10s" input hold_slack setup_slack]
foreach port $inputs {
  set hold [port_slack $port min]
  set setup [port_slack $port max]
  if {$hold eq "" || $setup eq ""} {
    puts [format "%-22s %10s %10s" $port none none]
  } else {
    puts [format "%-22s %10.1f %10.1f" $port $hold $setup]
  }
}
