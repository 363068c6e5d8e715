# SCAN CHAINS
# Sourced by place.tcl between the two global placements, this stitches the session's design
# and leaves the lockup latches to the next placement. Run alone with INPUT set to a placed
# database, it first takes out any chains the database already has, then legalizes the
# latches and writes 5_scan.odb and 5_scan.v.
set standalone [expr {[ord::get_db_block] eq "NULL"}]
if {$standalone} {
  source flow/load.tcl
  load_design $::env(INPUT)
}
set block [ord::get_db_block]
set chain_limit 1000
set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]

# A clock pin's root port, through buffers, inverters and clock gates.
proc clock_root {iterm} {
  set inverted 0
  for {set depth 0} {$depth < 100} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {}
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [expr {$inverted ? "[$bterm getName]:inverted" : [$bterm getName]}]
      }
    }
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq {}} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
      continue
    }
    set inputs {}
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"} {
        lappend inputs $candidate
      }
    }
    if {[llength $inputs] != 1} {
      return {}
    }
    if {[string match INV* $master]} {
      set inverted [expr {!$inverted}]
    }
    set iterm [lindex $inputs 0]
  }
  return {}
}

# Removes buffers, inverters and ties that drive nothing, back from the named nets.
proc sweep_nets {block names} {
  set swept 0
  for {set index 0} {$index < [llength $names]} {incr index} {
    set net [$block findNet [lindex $names $index]]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver {}
    set loaded 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set loaded 1
      } elseif {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$loaded} {
      continue
    }
    if {$driver ne {}} {
      set inst [$driver getInst]
      if {![regexp {^(BUF|INV|HB|TIE)} [[$inst getMaster] getName]]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend names [[$iterm getNet] getName]
        }
      }
      odb::dbInst_destroy $inst
      incr swept
    }
    if {[llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  return $swept
}

# The one flop whose D input a flop's output reaches through a few gates, if there is one.
proc following_flop {inst} {
  set found {}
  set nets [list [[$inst findITerm QN] getNet]]
  for {set depth 0} {$depth < 4 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        set master [$load getMaster]
        if {[string match SDF* [$master getName]]} {
          if {[[$iterm getMTerm] getName] eq "D"} {
            lappend found $load
          }
        } elseif {![$master isBlock] && ![regexp {^(DFF|DHL|DLL|ICG)} [$master getName]]} {
          foreach output [$load getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  set found [lsort -unique $found]
  return [expr {[llength $found] == 1 ? [lindex $found 0] : {}}]
}

proc port_index {name} {
  regexp {\[([0-9]+)\]$} $name -> index
  return $index
}

# EARLIER CHAINS AND TIES
# Every scan input, block scan input and scan output is freed, old lockup latches go, and
# what drove only those (the RTL's ties, buffers added by repair) is swept.
set freed {}
set lockups {}
set hosts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match SDF* [$master getName]]} {
    set iterm [$inst findITerm SI]
    if {[$iterm getNet] ne "NULL"} {
      lappend freed [[$iterm getNet] getName]
      $iterm disconnect
    }
  } elseif {$master eq $lockup_master && [string match scan_lockup* [$inst getName]]} {
    lappend lockups $inst
  } elseif {[$master isBlock] && [$inst findITerm {scan_in[0]}] ne "NULL"} {
    lappend hosts $inst
    foreach iterm [$inst getITerms] {
      if {[string match {scan_in\[*} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lappend freed [[$iterm getNet] getName]
        $iterm disconnect
      }
    }
  }
}
foreach inst $lockups {
  lappend freed [[[$inst findITerm D] getNet] getName]
  set net [[$inst findITerm Q] getNet]
  odb::dbInst_destroy $inst
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
set scan_outputs {}
foreach bterm [$block getBTerms] {
  if {[string match {scan_out\[*} [$bterm getName]]} {
    lappend scan_outputs [port_index [$bterm getName]] $bterm
    if {[$bterm getNet] ne "NULL"} {
      lappend freed [[$bterm getNet] getName]
      $bterm disconnect
    }
  }
}
set swept [sweep_nets $block [lsort -unique $freed]]
puts "scan: [llength $lockups] old lockup latches and $swept ties and buffers removed"

# FLOPS BY CLOCK
# A flop behind a clock gate belongs to the gate's root clock.
set domains [dict create]
set orphans {}
set unscanned 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
    incr unscanned
  }
  if {![string match SDF* $master_name]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {$root eq {}} {
    lappend orphans [$inst getName]
  } else {
    dict lappend domains $root $inst
  }
}
if {[llength $orphans] > 0} {
  error "scan: [llength $orphans] flops have no clock from a port, first [lindex $orphans 0]"
}
if {$unscanned > 0} {
  puts "scan: warning, $unscanned flops or latches have no scan twin and stay out of the chains"
}

# BLOCK CHAINS
# A hardened block brings its own chains, described in its scan_chains.txt. Each one is led
# by a run of this level's flops of the block's clock domain and a lockup latch.
set hosted {}
set named {}
foreach inst $hosts {
  lappend named [list [$inst getName] $inst]
}
foreach item [lsort -dictionary -index 0 $named] {
  set inst [lindex $item 1]
  set master_name [[$inst getMaster] getName]
  set file [open $block_dir/$master_name/scan_chains.txt]
  while {[gets $file line] >= 0} {
    if {[regexp {^chain (\d+) clock (\S+) in (\d+) out (\d+) length (\d+) inversions (\d+)} $line \
          -> index clock in_index out_index length inversions]} {
      set root [clock_root [$inst findITerm $clock]]
      if {$root eq {}} {
        error "scan: [$inst getName]/$clock has no clock from a port"
      }
      lappend hosted [dict create inst $inst chain $index root $root in $in_index out $out_index \
        length $length inversions $inversions order [llength $hosted]]
      if {![dict exists $domains $root]} {
        dict set domains $root {}
      }
    }
  }
  close $file
}

# CHAINS PER DOMAIN
# Every domain gets the fewest chains that keep it within the limit, and each free port then
# goes to the domain whose chains are longest on average.
set ports 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_in\[*} [$bterm getName]]} {
    incr ports
  }
}
set counts [dict create]
set loads [dict create]
foreach root [dict keys $domains] {
  set flops [llength [dict get $domains $root]]
  set hosted_count 0
  set room 0
  set load $flops
  foreach chain $hosted {
    if {[dict get $chain root] eq $root} {
      incr hosted_count
      incr room [expr {$chain_limit - [dict get $chain length]}]
      incr load [dict get $chain length]
    }
  }
  set own [expr {max(0, int(ceil(double($flops - $room) / $chain_limit)))}]
  if {$hosted_count == 0 && $flops > 0} {
    set own [expr {max(1, $own)}]
  }
  dict set counts $root [expr {$hosted_count + $own}]
  dict set loads $root $load
}
set used [tcl::mathop::+ {*}[dict values $counts]]
if {$used > $ports} {
  error "scan: $used chains are needed within $chain_limit flops, and there are $ports ports"
}
while {$used < $ports} {
  set best {}
  foreach root [dict keys $counts] {
    set average [expr {double([dict get $loads $root]) / [dict get $counts $root]}]
    if {[llength [dict get $domains $root]] > 0 && ($best eq {} || $average > $best_average)} {
      set best $root
      set best_average $average
    }
  }
  dict incr counts $best
  incr used
}

# ORDER AND LENGTHS
# Flops are taken in a serpentine over strips ten rows wide, along the longer side of their
# spread. Chains are cut from it in the order of their block pins along the same axis, and
# are levelled so that the longest is as short as it can be.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set strip [expr {10 * $row_height}]
set chains {}
foreach root [lsort -command {apply {{a b} {expr {[dict get $::loads $b] - [dict get $::loads $a]}}}} [dict keys $domains]] {
  set flops [dict get $domains $root]
  set xs {}
  set ys {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set wide 0
  set low 0
  set high 0
  if {[llength $flops] > 0} {
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set low [tcl::mathfunc::min {*}[expr {$wide ? $xs : $ys}]]
    set high [tcl::mathfunc::max {*}[expr {$wide ? $xs : $ys}]]
  }
  # Flops of one clock net stay together, in the order of their nets' mean position. The tree
  # balances the flops behind one clock gate among themselves but not against other branches,
  # so a chain then crosses between branches only where a group ends.
  set group_sum [dict create]
  set group_count [dict create]
  foreach inst $flops x $xs y $ys {
    set group [[[$inst findITerm CLK] getNet] getName]
    dict incr group_sum $group [expr {$wide ? $x : $y}]
    dict incr group_count $group
  }
  set rank [dict create]
  set means {}
  foreach group [dict keys $group_sum] {
    lappend means [list [expr {double([dict get $group_sum $group]) / [dict get $group_count $group]}] $group]
  }
  foreach item [lsort -real -index 0 $means] {
    dict set rank [lindex $item 1] [dict size $rank]
  }
  set keyed {}
  foreach inst $flops x $xs y $ys {
    set along [expr {$wide ? $x : $y}]
    set across [expr {$wide ? $y : $x}]
    set band [expr {$along / $strip}]
    set group [dict get $rank [[[$inst findITerm CLK] getNet] getName]]
    lappend keyed [list $group $band [expr {$band % 2 ? -$across : $across}] $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {
    lappend ordered [lindex $item 3]
  }

  # A synchronizer's second stage follows its first, so in shift too the first stage feeds
  # nothing but the second. Synthesis renames the second stage, so it is found as the one
  # flop that the first stage's output reaches.
  set seconds [dict create]
  foreach inst $ordered {
    if {[string match *stage1_q* [$inst getName]]} {
      set second [following_flop $inst]
      if {$second ne {} && [lsearch -exact $ordered $second] >= 0} {
        dict set seconds $inst $second
      }
    }
  }
  set taken [dict values $seconds]
  set paired {}
  foreach inst $ordered {
    if {[lsearch -exact $taken $inst] >= 0} {
      continue
    }
    lappend paired $inst
    if {[dict exists $seconds $inst]} {
      lappend paired [dict get $seconds $inst]
    }
  }
  set ordered $paired

  set members {}
  foreach chain $hosted {
    if {[dict get $chain root] eq $root} {
      set pin [[dict get $chain inst] findITerm "scan_in\[[dict get $chain in]\]"]
      set box [$pin getBBox]
      dict set chain target [expr {$wide ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
      dict set chain base [dict get $chain length]
      lappend members $chain
    }
  }
  set own [expr {[dict get $counts $root] - [llength $members]}]
  for {set index 0} {$index < $own} {incr index} {
    lappend members [dict create root $root base 0 length 0 inversions 0 \
      target [expr {$low + ($high - $low) * ($index + 0.5) / $own}]]
  }
  set members [lsort -command {apply {{a b} {expr {[dict get $a target] < [dict get $b target] ? -1 : [dict get $a target] > [dict get $b target]}}}} $members]

  # Level: the least T at which the flops fit, then trim the surplus from the end.
  set total [llength $ordered]
  set level 0
  set ceiling [expr {$chain_limit + 1}]
  while {$level < $ceiling} {
    set middle [expr {($level + $ceiling) / 2}]
    set room 0
    foreach chain $members {
      incr room [expr {max(0, $middle - [dict get $chain base])}]
    }
    if {$room >= $total} {
      set ceiling $middle
    } else {
      set level [expr {$middle + 1}]
    }
  }
  if {$level > $chain_limit} {
    error "scan: $root needs chains over $chain_limit flops"
  }
  set sizes {}
  set surplus [expr {-$total}]
  foreach chain $members {
    set size [expr {max(0, $level - [dict get $chain base])}]
    lappend sizes $size
    incr surplus $size
  }
  for {set index [expr {[llength $sizes] - 1}]} {$surplus > 0} {incr index -1} {
    if {$index < 0} {
      set index [expr {[llength $sizes] - 1}]
    }
    if {[lindex $sizes $index] > 0} {
      lset sizes $index [expr {[lindex $sizes $index] - 1}]
      incr surplus -1
    }
  }

  # No run ends on a synchronizer's first stage. A cut between the two stages moves by one
  # flop, and a first stage without its second in this domain is moved ahead of the last
  # other flop of its run.
  set start 0
  for {set index 0} {$index < [llength $sizes] - 1} {incr index} {
    incr start [lindex $sizes $index]
    set last [lindex $ordered [expr {$start - 1}]]
    if {[lindex $sizes $index] > 0 && [dict exists $seconds $last]} {
      set step -1
      if {[lindex $sizes [expr {$index + 1}]] > 1 &&
          [lindex $sizes $index] + [dict get [lindex $members $index] base] < $chain_limit} {
        set step 1
      }
      lset sizes $index [expr {[lindex $sizes $index] + $step}]
      lset sizes [expr {$index + 1}] [expr {[lindex $sizes [expr {$index + 1}]] - $step}]
      incr start $step
    }
  }
  set start 0
  foreach chain $members size $sizes {
    set run [lrange $ordered $start [expr {$start + $size - 1}]]
    incr start $size
    if {[llength $run] > 0 && [string match *stage1_q* [[lindex $run end] getName]]} {
      for {set index [expr {[llength $run] - 2}]} {$index >= 0} {incr index -1} {
        if {![string match *stage1_q* [[lindex $run $index] getName]]} {
          break
        }
      }
      if {$index < 0} {
        error "scan: a run of $root holds only synchronizer first stages"
      }
      set last [lindex $run $index]
      set run [linsert [lreplace $run $index $index] end $last]
    }
    dict set chain flops $run
    lappend chains $chain
  }
}

# PORTS
# Block chains take the ports in block and chain order, the others follow by domain.
set block_chains {}
foreach chain $chains {
  if {[dict exists $chain inst]} {
    lappend block_chains $chain
  }
}
set numbered {}
set port 0
foreach chain [lsort -command {apply {{a b} {expr {[dict get $a order] - [dict get $b order]}}}} $block_chains] {
  dict set chain port $port
  incr port
  lappend numbered $chain
}
foreach chain $chains {
  if {![dict exists $chain inst]} {
    dict set chain port $port
    incr port
    lappend numbered $chain
  }
}
set chains [lsort -command {apply {{a b} {expr {[dict get $a port] - [dict get $b port]}}}} $numbered]

# STITCH
# Flop QN to the next SI, so every stage inverts. A lockup latch, clocked with the run's last
# flop and open while that clock is low, hands over to a block's chain; the block's chain
# output goes straight to the scan output.
set description {}
set latches 0
foreach chain $chains {
  set port [dict get $chain port]
  set input [$block findBTerm "scan_in\[$port\]"]
  set previous [$input getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$port\]"]
    $input connect $previous
  }
  set flops [dict get $chain flops]
  set lines {}
  set position 0
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_${port}_$position"]
      $output connect $previous
    }
    lappend lines "  flop [$inst getName]"
    incr position
  }
  set length [llength $flops]
  set inversions $length
  if {[dict exists $chain inst]} {
    set host [dict get $chain inst]
    if {[llength $flops] > 0} {
      set last [lindex $flops end]
      set latch [odb::dbInst_create $block $lockup_master scan_lockup_$port]
      lassign [$last getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
      set previous [odb::dbNet_create $block scan_lockup_${port}_q]
      [$latch findITerm Q] connect $previous
      lappend lines "  lockup scan_lockup_$port"
      incr latches
    }
    [$host findITerm "scan_in\[[dict get $chain in]\]"] connect $previous
    set output [$host findITerm "scan_out\[[dict get $chain out]\]"]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_${port}_block"]
      $output connect $previous
    }
    lappend lines "  block [$host getName] chain [dict get $chain chain] length [dict get $chain length] inversions [dict get $chain inversions]"
    incr length [dict get $chain length]
    incr inversions [dict get $chain inversions]
  }
  [dict get $scan_outputs $port] connect $previous
  set root [dict get $chain root]
  lappend description "chain $port clock $root in $port out $port length $length inversions $inversions" {*}$lines "end"
  puts "scan: chain $port of $root holds $length flops ([llength $flops] here)"
}
if {[llength $chains] != $ports} {
  error "scan: [llength $chains] chains for $ports ports"
}

# A net that carries a scan port's name but not the port would be written as the port bit.
foreach bterm [$block getBTerms] {
  set namesake [$block findNet [$bterm getName]]
  if {[string match scan_* [$bterm getName]] && $namesake ne "NULL" && $namesake ne [$bterm getNet]} {
    $namesake rename scan_net_[port_index [$bterm getName]]_[$bterm getIoType]
  }
}

set file [open $out/scan_chains.txt w]
puts $file [join $description "\n"]
close $file
puts "scan: [llength $chains] chains and $latches lockup latches written to $out/scan_chains.txt"

# LEGALIZATION
# Only the latches are new here, so a cell that the database already had off its row is
# reported and left to the flow's own legalization check.
if {$standalone} {
  detailed_placement
  if {[catch {check_placement -verbose} message]} {
    puts "scan: warning, the placement check failed ($message)"
  }
  foreach inst [$block getInsts] {
    if {[string match scan_lockup* [$inst getName]] && ![$inst isPlaced]} {
      error "scan: [$inst getName] is not placed"
    }
  }
  write_db $out/5_scan.odb
  write_verilog $out/5_scan.v
}
