# The 100th flops of chains 2 and 5 trade scan inputs, so both chains keep their lengths and
# only the data shows the fault.
source flow/load.tcl
load_design $::env(INPUT)
set block [ord::get_db_block]

set members [dict create]
set file [open $::env(CHAINS)]
while {[gets $file line] >= 0} {
  if {[regexp {^chain (\d+)} $line -> chain]} {
    set current $chain
  } elseif {[regexp {^  flop (.*)$} $line -> name]} {
    dict lappend members $current $name
  }
}
close $file

set first [$block findInst [lindex [dict get $members 2] 99]]
set second [$block findInst [lindex [dict get $members 5] 99]]
set first_net [[$first findITerm SI] getNet]
set second_net [[$second findITerm SI] getNet]
[$first findITerm SI] disconnect
[$second findITerm SI] disconnect
[$first findITerm SI] connect $second_net
[$second findITerm SI] connect $first_net
puts "case: swapped the scan inputs of [$first getName] and [$second getName]"
write_verilog $::env(OUTPUT)
