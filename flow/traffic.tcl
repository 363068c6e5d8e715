source flow/load.tcl
load_design $::env(INPUT)

# PASSING TRAFFIC
# Nets between the units west of the keep-out and those east of it, with each unit on the
# side that the floorplan gives it. These must pass north or south of the keep-out.
set west {u_candidate_input u_distributor u_ring_node u_ring_reset u_slice0 u_slice1}
set east {u_ordering_table u_replay_queue u_miss_arbiter u_fill_router u_csr_block u_slice2 u_slice3}
set crossing 0
set pairs {}
foreach net [[ord::get_db_block] getNets] {
  set sides {}
  set units {}
  foreach iterm [$net getITerms] {
    if {![regexp {^([^./]+)[./]?} [[$iterm getInst] getName] -> unit]} {
      continue
    }
    foreach side {west east} {
      if {$unit in [set $side]} {
        dict set sides $side 1
        dict set units $unit 1
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[regexp {^(cand_|ring_)} [$bterm getName]]} {dict set sides west 1}
    if {[regexp {^(res_|l1_)} [$bterm getName]]} {dict set sides east 1}
  }
  if {[dict exists $sides west] && [dict exists $sides east]} {
    incr crossing
    dict incr pairs [lsort [dict keys $units]]
  }
}
puts "traffic: $crossing nets pass the keep-out"
dict for {units count} $pairs {
  puts [format "traffic: %5d %s" $count $units]
}
