# PORT BUFFERS
# Every signal input port meets a buffer beside its pin, so that the port sees one known load and
# the logic behind it one known driver (sign-off's electrical check). Scan stitching connects the
# scan inputs straight to the first flop of each chain, and repair leaves inputs with short nets
# on their loads: in the slice's run 23, miss_ready, rsp_ready, scan_in[0] and scan_in[1] met logic
# directly. Clock inputs are left to the tree. Later setup repairs skip buffer removal, so that the
# buffers stay; they are not marked dont_touch, since the hold repair must be free to add a buffer
# behind them (it stopped with RSZ-3009 on a dont_touch port buffer).
proc is_buffer_cell {inst} {
  set master [[$inst getMaster] getName]
  return [regexp {^(BUF|INV|HB)} $master]
}

proc buffer_input_ports {buffer_cell} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT"} {
      continue
    }
    if {[string match clk* [$bterm getName]]} {
      continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
      if {![is_buffer_cell [$iterm getInst]]} {
        set bare 1
      }
    }
    if {!$bare} {
      continue
    }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / (2.0 * $dbu)}]
    set y [expr {([$box yMin] + [$box yMax]) / (2.0 * $dbu)}]
    # The buffer goes before the port's loads: inserting after a port as the driver crashes
    # the resizer (signal 11 in insertBufferAfterDriver).
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    # Without names given, the resizer crashes while making them (signal 11 in makeNewName).
    set name [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
    insert_buffer -buffer_cell $buffer_cell -load_pins $pins -location [list $x $y] \
      -buffer_name port_buffer_$name -net_name port_net_$name
    puts "port buffer: [$bterm getName]"
    incr count
  }
  puts "port buffers: $count inserted"
  return $count
}

# Every signal output port is driven by a buffer beside its pin. Scan stitching connects the scan
# outputs straight to a chain's last flop or to a block's scan output, which left 20 of the top's
# scan_out ports with no buffer in run 63. The buffer takes the driver's place on the port's net,
# so the net keeps the port's name, and the driver gets a net of its own.
proc buffer_output_ports {buffer_cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_cell]
  if {$master eq "NULL"} {
    error "port buffers: no master $buffer_cell"
  }
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getIoType] ne "OUTPUT"} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || [is_buffer_cell [$driver getInst]]} {
      continue
    }
    set name [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
    set buffer [odb::dbInst_create $block $master port_out_buffer_$name]
    set box [$bterm getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    set inner [odb::dbNet_create $block port_drive_$name]
    $driver disconnect
    $driver connect $inner
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
    puts "port buffer: [$bterm getName]"
    incr count
  }
  global_connect
  puts "port buffers: $count outputs buffered"
  return $count
}
