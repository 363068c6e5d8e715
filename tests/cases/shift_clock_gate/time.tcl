set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_verilog [file dirname [info script]]/shift_case.v
link_design shift_case
read_sdc $::env(SDC)

set untimed 0
foreach pin {u_flop/D u_flop/SI} {
  foreach delay {max min} {
    puts "# $pin, $delay"
    report_checks -path_delay $delay -to [get_pins $pin] -format end
    if {![llength [find_timing_paths -path_delay $delay -to [get_pins $pin]]]} {
      incr untimed
    }
  }
}
if {$untimed} {
  puts "SHIFT CASE FAIL: $untimed of 4 checks at u_flop/D and u_flop/SI have no path"
  exit 1
}
puts "SHIFT CASE PASS: u_flop/D and u_flop/SI timed for setup and hold"
