# The 201st flop of chain 7 takes its scan input from the 199th, so the chain loses one
# stage and its polarity.
source flow/load.tcl
load_design $::env(INPUT)
set block [ord::get_db_block]

set members {}
set file [open $::env(CHAINS)]
while {[gets $file line] >= 0} {
  if {[regexp {^chain (\d+)} $line -> chain]} {
    set current $chain
  } elseif {$current == 7 && [regexp {^  flop (.*)$} $line -> name]} {
    lappend members $name
  }
}
close $file

set source [$block findInst [lindex $members 198]]
set sink [$block findInst [lindex $members 200]]
[$sink findITerm SI] disconnect
[$sink findITerm SI] connect [[$source findITerm QN] getNet]
puts "case: [$sink getName] now follows [$source getName]"
write_verilog $::env(OUTPUT)
