# expect: ports_u_slice3_req
# The wire from the band's clock feed to the root of u_slice3's own tree is given its largest
# extracted delay plus 100 ps, so every register of that instance sees the clock about 100 ps late.
# This sta has set_annotated_delay only under its older name.
set driver ""
set loads {}
set pins [[get_pins u_slice3/clk_core] connected_pin_iterator]
while {[$pins has_next]} {
  set pin [$pins next]
  if {![$pin is_leaf]} continue
  if {[$pin is_driver]} {
    set driver $pin
  } elseif {[string match u_slice3/* [get_full_name $pin]]} {
    lappend loads $pin
  }
}
$pins finish

set edges [[lindex [$driver vertices] 0] out_edge_iterator]
while {[$edges has_next]} {
  set edge [$edges next]
  if {[$edge to_pin] ni $loads} continue
  set delay 0.0
  foreach arc [$edge timing_arcs] {
    foreach value [$edge arc_delays $arc] {
      set delay [expr {max($delay, [sta::time_sta_ui $value])}]
    }
  }
  sta::set_assigned_delay -net -from $driver -to [$edge to_pin] [expr {$delay + 100.0}]
}
$edges finish
