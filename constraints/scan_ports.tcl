# Scan ports whose chain holds the flops of one clock.
proc scan_ports_on {clock ports} {
  set names {}
  foreach cell [all_registers -clock $clock -cells] {
    dict set names [get_full_name $cell] 1
  }
  set found {}
  foreach port $ports {
    if {[get_property $port direction] eq "input"} {
      set cells [get_fanout -from $port -endpoints_only -only_cells -flat]
    } else {
      set cells [get_fanin -to $port -startpoints_only -only_cells -flat]
    }
    foreach cell $cells {
      if {[dict exists $names [get_full_name $cell]]} {
        lappend found $port
        break
      }
    }
  }
  return $found
}
