# SCAN CHAIN HEADS
# Sourced by flow/place.tcl after the second global placement where the level's settings set
# scan_heads_near_ports. The chains are stitched after the first global placement, which places
# the cells with the pins free, and the pins then follow the cells; the second placement moves the
# chains' first flops away from their pins. In the slice of run 59 the first flop of a chain lay up
# to 94 ps of port wire and a 60 ps repeater from its scan_in pin, and the slice missed the version
# 2 budget of scan_in in func mode by 41.7 ps at SS (runs/sixth_pass.rst).
#
# Each chain is then led by a flop near its scan_in pin, by the second placement's positions,
# taken from wherever it stands in the chains: its old neighbours are joined, and it leads the
# chain with one new scan wire from its QN to the chain's old first flop. That wire can be long and
# loads a functional output, so of the 32 free flops nearest to the pin the nearest is taken whose
# QN has at least scan_head_slack ps of setup slack at placement, or else the one with the most.
# (Swapping a flop near the pin with the chain's first flop added three such wires a chain; one of
# them, 94 um on a flop with -52 ps at placement, made the slice of run 67 miss setup by 60 ps at
# global route.) A chain thus gains one flop and its donor loses one. Synchronizer stages
# (*stage1_q* and the flop that follows one) never move. The chains' SI connections are made again
# from the new order, and scan_chains.txt is written again with the new lengths.
set block [ord::get_db_block]

proc scan_heads_read {file} {
  set block [ord::get_db_block]
  set chains {}
  set channel [open $file]
  set chain {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^chain (\d+) clock (\S+) in (\d+) out (\d+) length (\d+) inversions (\d+)$} $line -> port clock in out length inversions]} {
      set chain [dict create header $line port $port clock $clock flops {} lines {}]
    } elseif {[regexp {^  flop (\S+)$} $line -> name]} {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        close $channel
        error "scan heads: flop $name of $file is not in the design"
      }
      dict lappend chain flops $inst
    } elseif {[regexp {^  (lockup|block) } $line]} {
      dict set chain hosted 1
      dict lappend chain lines $line
    } elseif {$line eq "end"} {
      lappend chains $chain
      set chain {}
    } else {
      close $channel
      error "scan heads: unparsed line in $file: $line"
    }
  }
  close $channel
  if {[llength $chains] == 0} {
    error "scan heads: no chain in $file"
  }
  return $chains
}

proc scan_heads_pinned {chains} {
  set pinned [dict create]
  foreach chain $chains {
    set flops [dict get $chain flops]
    for {set index 0} {$index < [llength $flops]} {incr index} {
      set inst [lindex $flops $index]
      if {[string match *stage1_q* [$inst getName]]} {
        dict set pinned $inst 1
        if {$index + 1 < [llength $flops]} {
          dict set pinned [lindex $flops [expr {$index + 1}]] 1
        }
      }
    }
  }
  return $pinned
}

estimate_parasitics -placement
set chains [scan_heads_read $out/scan_chains.txt]
set pinned [scan_heads_pinned $chains]
set scan_head_slack [expr {[info exists scan_head_slack] ? $scan_head_slack : 150}]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set heads [dict create]
set moved 0
for {set index 0} {$index < [llength $chains]} {incr index} {
  set chain [lindex $chains $index]
  set flops [dict get $chain flops]
  if {[dict exists $chain hosted] || [llength $flops] == 0 || [dict exists $pinned [lindex $flops 0]]} {
    continue
  }
  set box [[$block findBTerm "scan_in\[[dict get $chain port]\]"] getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set near {}
  for {set other 0} {$other < [llength $chains]} {incr other} {
    set candidates [lindex $chains $other]
    if {[dict exists $candidates hosted] || [dict get $candidates clock] ne [dict get $chain clock]} {
      continue
    }
    set position 0
    foreach inst [dict get $candidates flops] {
      if {![dict exists $pinned $inst] && ![dict exists $heads $inst] && !($other == $index && $position == 0)} {
        set si [[$inst findITerm SI] getBBox]
        lappend near [list [expr {abs(([$si xMin] + [$si xMax]) / 2 - $px) + abs(([$si yMin] + [$si yMax]) / 2 - $py)}] $other $position $inst]
      }
      incr position
    }
  }
  set best {}
  set most {}
  foreach item [lrange [lsort -integer -index 0 $near] 0 31] {
    set inst [lindex $item 3]
    set slack [get_property [get_pins "[$inst getName]/QN"] slack_max]
    if {![string is double -strict $slack]} {
      error "scan heads: no slack at [$inst getName]/QN"
    }
    if {$most eq {} || $slack > [lindex $most end]} {
      set most [concat $item $slack]
    }
    if {$slack >= $scan_head_slack} {
      set best [concat $item $slack]
      break
    }
  }
  if {$best eq {}} {
    set best $most
  }
  if {$best eq {}} {
    continue
  }
  lassign $best distance other position inst slack
  dict set heads $inst 1
  set donor [lindex $chains $other]
  dict set donor flops [lreplace [dict get $donor flops] $position $position]
  lset chains $other $donor
  set chain [lindex $chains $index]
  dict set chain flops [linsert [dict get $chain flops] 0 $inst]
  lset chains $index $chain
  incr moved
  puts [format "scan heads: chain %d led by %s from chain %d, %.1f um from its pin, QN slack %.1f ps" \
    [dict get $chain port] [$inst getName] [dict get $donor port] [expr {double($distance) / $units}] $slack]
}

# STITCH AGAIN
# Every own chain is connected again in its order: the scan_in net to the first SI, each QN net
# to the next SI, and the last QN net to the scan_out port.
set description {}
foreach chain $chains {
  set port [dict get $chain port]
  set flops [dict get $chain flops]
  if {[dict exists $chain hosted]} {
    lappend description [dict get $chain header]
    foreach inst $flops {
      lappend description "  flop [$inst getName]"
    }
    lappend description {*}[dict get $chain lines] end
    continue
  }
  set previous [[$block findBTerm "scan_in\[$port\]"] getNet]
  if {$previous eq "NULL"} {
    error "scan heads: scan_in\[$port\] has no net"
  }
  regexp {^chain \d+ clock \S+ in (\d+) out (\d+) length (\d+) inversions (\d+)$} [dict get $chain header] -> in_index out_index length inversions
  set length [llength $flops]
  lappend description "chain $port clock [dict get $chain clock] in $in_index out $out_index length $length inversions $length"
  foreach inst $flops {
    set si [$inst findITerm SI]
    if {[$si getNet] ne $previous} {
      $si disconnect
      $si connect $previous
    }
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      error "scan heads: [$inst getName]/QN has no net"
    }
    lappend description "  flop [$inst getName]"
  }
  set output [$block findBTerm "scan_out\[$port\]"]
  if {[$output getNet] ne $previous} {
    $output disconnect
    $output connect $previous
  }
  lappend description end
}
set channel [open $out/scan_chains.txt w]
puts $channel [join $description "\n"]
close $channel
puts "scan heads: $moved chains led by the flop nearest to their scan_in pin"
