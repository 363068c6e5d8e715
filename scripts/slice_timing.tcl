# Times the slice's final views with a set of its constraints, one mode and one corner a session,
# and fails if any setup or hold slack is negative. Used to judge a routed slice against the port
# budgets of version 2 (constraints/attribute_slice.v2.*.sdc) before the slice is closed with them.
# Settings: LEVEL, INPUT (final.odb), SPEF, SDC, CORNER, OUT.
source flow/load.tcl
foreach name {INPUT SPEF SDC} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FAIL slice timing: $name is not given or does not exist"
    exit 1
  }
}
load_design $::env(INPUT)
set ::clock_tree_built 1
load_constraints
load_parasitics
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
set status 0
foreach {kind delay} {setup max hold min} {
  set slack [sta::worst_slack_cmd $delay]
  if {![string is double -strict $slack] || $slack > 1e29} {
    puts "FAIL slice timing: no $kind slack was found"
    exit 1
  }
  set slack [expr {$slack * 1e12}]
  puts [format "SLACK %s %s %s %.1f ps" [file tail $::env(SDC)] $corner $kind $slack]
  if {$slack < 0} {
    set status 1
    report_checks -path_delay $delay -group_path_count 20 -format end
  }
}
puts [expr {$status ? "FAIL" : "PASS"} ]
exit $status
