source flow/load.tcl
source flow/port_buffers.tcl
source flow/clock_slew.tcl
source flow/upsize.tcl
source flow/settings/back_end.tcl
if {[file exists flow/settings/${design}_back_end.tcl]} {
  source flow/settings/${design}_back_end.tcl
}
if {[file exists flow/settings/${design}_route_patch.tcl]} {
  source flow/settings/${design}_route_patch.tcl
}
# With ECO_RESUME=1 in the environment, the stage starts again from the bounded route that an
# earlier run of it kept (7_2_eco_bounded_route.odb, see Routing below), and only repairs its
# markers: the repairs before the route are in that database already. With ECO_RESUME=route it
# starts from the database that an earlier run kept after its repairs and before its route
# (7_2_eco_repaired.odb), and routes afresh: the top's repairs take about 25 minutes (run 70).
set resume_mode [expr {[info exists ::env(ECO_RESUME)] ? $::env(ECO_RESUME) : ""}]
if {$resume_mode ni {"" 0 1 route}} {
  error "eco: ECO_RESUME is $resume_mode; it is 1, route or unset"
}
set resume [expr {$resume_mode eq "1"}]
set resume_route [expr {$resume_mode eq "route"}]
if {$resume} {
  if {![file exists $out/7_2_eco_bounded_route.odb]} {
    error "eco: ECO_RESUME is set and there is no $out/7_2_eco_bounded_route.odb"
  }
  load_design $out/7_2_eco_bounded_route.odb
} elseif {$resume_route} {
  if {![file exists $out/7_2_eco_repaired.odb]} {
    error "eco: ECO_RESUME is route and there is no $out/7_2_eco_repaired.odb"
  }
  load_design $out/7_2_eco_repaired.odb
} else {
  load_design $::env(INPUT)
}
set ::clock_tree_built 1
load_constraints
load_parasitics
set_propagated_clock [all_clocks]
file mkdir $out/reports
set block [ord::get_db_block]
if {!$resume && !$resume_route} {

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/eco_before.spef
foreach view_corner $corners {
  read_spef -corner $view_corner $out/eco_before.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns

# REPAIR
# Placed cells are locked, so that only new and resized cells move in legalisation, and the
# nets of those cells lose their wires and are routed again.
# Macros and well taps are locked again first: the global-route stage of the slice's run 22
# released them with the cells that it had locked.
set masters {}
set locked {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [[$inst getMaster] getType] in {BLOCK CORE_WELLTAP}} {
    $inst setPlacementStatus LOCKED
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_route -start_incremental
# New and changed nets are estimated from placement, and every other net keeps its extracted
# parasitics, read again after the switch.
estimate_parasitics -placement
foreach view_corner $corners {
  read_spef -corner $view_corner $out/eco_before.spef
}

# HOLD AND SETUP
# Hold first, and both before any cell is swapped by hand below: with the extracted parasitics
# read, the repairs stopped with EST-0104 (inconsistent parasitics state) on the slice's routed
# database of run 30 once replace_cell had swapped a cell. What the setup repair changes before it
# stops is kept and routed.
# The slice's hold repair aims above the stage margin for the same reason as its setup repair
# below: the fresh route took an input port's path from +8 ps to -0.2 ps at FF (run 56).
set eco_hold_margins {attribute_slice 14 attribute_cache 14}
set eco_hold_margin [expr {[dict exists $eco_hold_margins $design] ? [dict get $eco_hold_margins $design] : $hold_margin}]
# At the top the shift paths are repaired for hold with the functional ones, as in the tree stage
# (flow/cts.tcl): with scan_en held low this repair left them, and the flat timing of runs 59 and
# 63 missed hold in shift mode by 53.2 ps at SS and 29.1 ps at FF on scan paths in the band. The
# slice's ECO keeps the functional case.
set eco_shift_hold {attribute_cache 1}
set shift_hold [expr {[dict exists $eco_shift_hold $design] && [dict get $eco_shift_hold $design]}]
if {$shift_hold} {
  unset_case_analysis [get_ports scan_en]
}
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 5 -max_utilization 100
if {$shift_hold} {
  set_case_analysis 0 [get_ports scan_en]
}
if {![info exists setup_repair] || $setup_repair} {
  # Sizing, threshold swaps and pin swaps only: the resizer's buffering, cloning and buffer
  # removal build trees from global routes, which a routed database does not have (RSZ-0074).
  # A level may aim above the target (ps), since the fresh detailed route below replaces the
  # wires that the repair was judged on. The margins stand here, not in the level's settings,
  # which every stage from the clock tree on reads. The fresh route moved the slice's worst setup
  # from +7.4 ps on the extracted wires that the repair judged to -2.3 ps in its final views
  # (run 39), from +1.6 to -11.0 ps before (run 34), and from +16.0 to -6.0 ps (run 56).
  # The top aimed at the target itself in run 63, and its fresh route then moved the worst setup
  # from -33.9 ps on the extracted wires to -74.3 ps in its final views. It now aims 20 ps above the
  # target, in rounds (below).
  set eco_setup_margins {attribute_slice 30 attribute_cache 20}
  set eco_margin [expr {[dict exists $eco_setup_margins $design] ? [dict get $eco_setup_margins $design] : 0}]
  # The top's repair works on the worst 5% of its failing endpoints, as after its tree: on run 63's
  # extracted wires a repair of all 1,364 had not finished its first report interval after 11
  # minutes, where 52 endpoints took 15 minutes after the tree.
  set eco_tns_shares {attribute_cache 5}
  set eco_tns [expr {[dict exists $eco_tns_shares $design] ? [dict get $eco_tns_shares $design] : 100}]
  # The top repeats its bounded repair in rounds, each on the worst 5% of the endpoints that then
  # miss, while a round raises the worst slack by a picosecond or more: in run 63 one round took the
  # worst 49 of 995 failing endpoints from -110.6 to -33.9 ps and left the rest.
  set eco_rounds_by_level {attribute_cache 3}
  set eco_rounds [expr {[dict exists $eco_rounds_by_level $design] ? [dict get $eco_rounds_by_level $design] : 1}]
  set bounds [expr {[info exists setup_repair_options] ? $setup_repair_options : {}}]
  set last [sta::worst_slack_cmd max]
  for {set round 1} {$round <= $eco_rounds} {incr round} {
    if {[catch {repair_timing -setup -setup_margin $eco_margin -repair_tns $eco_tns -max_utilization 100 \
                  -skip_buffering -skip_gate_cloning -skip_buffer_removal {*}$bounds} message]} {
      puts "eco: setup repair stopped: $message"
      break
    }
    set slack [sta::worst_slack_cmd max]
    puts [format "eco: setup round %d: worst slack %.1f ps" $round [expr {$slack * 1e12}]]
    if {$slack * 1e12 >= $eco_margin || ($slack - $last) * 1e12 < 1.0} {
      break
    }
    set last $slack
  }
}
# CLOCK SLEW
# Sign-off holds the clock pins' slew to 60 ps at TT. The slice's leaf nets reached 70.5 ps there
# in run 24 (96 ps at SS, 1.36 times the TT figure), but in run 30 five pins of one leaf reached
# 61.3 ps at TT while no pin was over 75 ps at SS: where the wire sets the slew, SS and TT differ
# less. 65 ps at SS is taken as the bound.
upsize_clock_drivers 65 1

# ELECTRICAL
# Drivers of nets over the slew limit on the extracted wires are sized up: seven pins in the
# slice's u_miss_buffer reached 0.374 ns at SS against 0.32 after the route of run 30. They are
# sized to 5% under the kit's 320 ps limit, set on the design from here on (the final views read
# the constraints afresh): the fresh route below took one such inverter from under the limit to
# 0.3229 ns at SS (run 44). The top aims at 15% under it: its fresh route left 37 pins over the
# limit in run 63 (worst 0.577 ns at SS, on a repeater of a long net).
set eco_slew_limits {attribute_cache 272}
set_max_transition [expr {[dict exists $eco_slew_limits $design] ? [dict get $eco_slew_limits $design] : 304}] [current_design]
upsize_slew_drivers 1

# PORT BUFFERS
# The placement stage buffers every input port (flow/port_buffers.tcl); any that a later repair
# left bare gets one here.
buffer_input_ports BUFx4_ASAP7_75t_$primary_tag
if {[info exists output_port_buffers] && $output_port_buffers} {
  buffer_output_ports BUFx4_ASAP7_75t_$primary_tag
}

foreach inst $locked {
  if {[dict get $masters [$inst getName]] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed $net 1
      }
    }
  }
}
set changed [dict keys $changed]
puts "eco: [llength $changed] nets changed"
# Every signal net's wires are destroyed and the detailed router starts afresh on the global
# routes. With only the changed nets' wires destroyed, the router's first iteration on the slice
# counted some 478,000 violations by half way (runs/second_pass.rst), against 11,683 for the whole
# of a fresh route, whose 33 minutes are known.
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: wires of $destroyed nets destroyed"
global_route -end_incremental -congestion_report_file $out/reports/congestion_eco.rpt
# Kept for ECO_RESUME=route: the repairs are done and every signal wire is destroyed.
write_db $out/7_2_eco_repaired.odb

}
# ROUTING
set_routing_layers -signal [join $route_layers -] -clock M4-[lindex $route_layers 1]

# ROUTE PATCHES
# Where a level lists boxes in which its fresh route was seen to leave markers, the cells there
# are spread and the lower layers' reserve raised before the route (flow/route_patch.tcl). It
# runs on every signal wire destroyed, so not on a resume from a bounded route (ECO_RESUME=1).
if {!$resume && [info exists route_patches] && [llength $route_patches] > 0} {
  source flow/route_patch.tcl
}

# Counts the markers in a report of the detailed router and collects the signal nets named in them.
# The router writes the report empty when it ends with no marker; a missing report is an error.
proc route_markers {report} {
  if {![file exists $report]} {
    error "eco: no router report $report"
  }
  set channel [open $report]
  set count 0
  set nets {}
  set boxes {}
  while {[gets $channel line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr count
    } elseif {[regexp {^\s*srcs:} $line]} {
      foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
        dict set nets $name 1
      }
    } elseif {[regexp {^\s*bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $line match x1 y1 x2 y2]} {
      lappend boxes [list $x1 $y1 $x2 $y2]
    } elseif {![regexp {^\s*(bbox|srcs|violation type)} $line] && [string trim $line] ne ""} {
      close $channel
      error "eco: unparsed line in $report: $line"
    }
  }
  close $channel
  if {[llength $boxes] != $count} {
    error "eco: $count markers and [llength $boxes] boxes in $report"
  }
  return [list $count [dict keys $nets] $boxes]
}

# The fresh route is bounded. Run 66's stood at one M3 spacing marker from its 36th iteration to its
# 49th, where the late iterations took up to 18 minutes each (runs/sixth_pass.rst), while run 63's
# ended clean at its 31st. Markers left after the bound are repaired on the routed database, up to
# eco_repairs times (below): the cells whose signal pins lie within eco_move_reach of a marker are moved by
# eco_move_sites sites away from it (flow/eco_move.tcl), and their nets and the marker's own signal
# nets are routed again. Run 66's marker was a spacing from a net's wire at pin B of an AND4x1 to a
# VSS shape of the grid's via stack on M3. Routing that net alone again left it in place, since the
# router found the same way round the same neighbours; routing every net of the cells within 3 um
# again (401 nets, long ones among them) restarted the route at 5,159 markers and left 10 after 20
# iterations, and the 192 short nets among them restarted it at 1,451 and left 103 after 14
# (runs/seventh_pass.rst). Markers left after the last repair are kept and written (reports/eco_markers_left.rpt). The router can also
# stop on a pin without an access point (DRT-1231) on a net that the ECO did not touch: that net's
# wires are destroyed too and the route is run again. On a resume (ECO_RESUME=1) the first route is
# the first iteration alone on the kept route, which finds its markers.
# The top's fresh route is bounded at -droute_end_iter 23, which runs 24 iterations (0 to 23): in
# run 70 it counted 67 markers after its 23rd iteration and 64 after its 24th, at about 2 h 30 min
# on 12 threads, and then 61, 61 and 61 at 2 to 7 minutes each.
# The fresh route writes its markers after every iteration (eco_drc.rpt-N.rpt or as the router
# names them), so that a long route can be read while it runs.
# The top takes no cell-move repair. In run 71 its fresh route ended at 64 markers after 24
# iterations, all but one in a 20 x 40 um patch of u_candidate_input, and one repair there (64
# cells moved, 281 nets routed again) restarted the router at 6,316 markers and stood at 255 after
# nine of its ten iterations (runs/ninth_pass.rst): the moved cells stay in the same crowded patch.
# The slice keeps three repairs of 20 iterations.
# The route after each attempt that left markers is kept (7_2_eco_bounded_route.odb), so that
# ECO_RESUME=1 starts from the latest.
source flow/eco_move.tcl
set eco_route_iterations_by_level {attribute_slice 40 attribute_cache 23}
set eco_route_iterations [expr {[dict exists $eco_route_iterations_by_level $design] ? [dict get $eco_route_iterations_by_level $design] : 40}]
set eco_repairs_by_level {attribute_slice 3 attribute_cache 0}
set eco_repairs [expr {[dict exists $eco_repairs_by_level $design] ? [dict get $eco_repairs_by_level $design] : 3}]
set eco_repair_iterations_by_level {attribute_slice 20 attribute_cache 10}
set eco_repair_iterations [expr {[dict exists $eco_repair_iterations_by_level $design] ? [dict get $eco_repair_iterations_by_level $design] : 20}]
set eco_move_reach 0.3
set eco_move_sites 4
set iterations [expr {$resume ? 0 : $eco_route_iterations}]
set report_step [list -drc_report_iter_step 1]
file delete -force $out/reports/eco_markers_left.rpt
for {set attempt 1} {1} {incr attempt} {
  set nets {}
  set boxes {}
  file delete -force $out/reports/eco_drc.rpt
  if {[catch {detailed_route -output_drc $out/reports/eco_drc.rpt -droute_end_iter $iterations {*}$report_step -verbose 1} message]} {
    puts "eco: detailed route attempt $attempt stopped: $message"
    foreach {match inst_name pin_name} [regexp -all -inline {([^\s/()]+(?:/[^\s/()]+)*)/([A-Za-z0-9_]+) \(} $message] {
      set inst [$block findInst $inst_name]
      if {$inst ne "NULL"} {
        set iterm [$inst findITerm $pin_name]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
          lappend nets [$iterm getNet]
        }
      }
    }
    if {[llength $nets] == 0} {
      error "eco: detailed route failed: $message"
    }
  } else {
    lassign [route_markers $out/reports/eco_drc.rpt] count names boxes
    puts "eco: detailed route attempt $attempt ended with $count markers on [llength $names] nets"
    if {$count == 0} {
      break
    }
    file copy -force $out/reports/eco_drc.rpt $out/reports/eco_drc_attempt$attempt.rpt
    if {$attempt <= $eco_repairs} {
      # The route is kept, so that a later repair of its markers can start from it.
      write_db $out/7_2_eco_bounded_route.odb
    }
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "eco: marker net $name not found"
      }
      if {![$net isSpecial]} {
        lappend nets $net
      }
    }
    if {$attempt > $eco_repairs} {
      # The route is not converged. The database is kept, so that the final views and sign-off
      # can measure it, and the markers are written where the records and the sign-off read them:
      # sign-off's routing and drc judge the layout, and a route with markers is not signed off.
      file copy -force $out/reports/eco_drc.rpt $out/reports/eco_markers_left.rpt
      puts "eco: WARNING: $count markers left after [expr {$attempt - 1}] repairs of the route; the route is not converged (reports/eco_markers_left.rpt)"
      break
    }
    # The incremental global route starts before the cells move, so that it sees their nets change.
    global_route -start_incremental
    set moved [eco_move_cells $block $boxes $eco_move_reach $eco_move_sites]
    lappend nets {*}$moved
    set nets [lsort -unique $nets]
    puts "eco: $count markers: [llength $nets] signal nets of the moved cells and the markers to be routed again"
  }
  if {$attempt > $eco_repairs} {
    error "eco: the route stopped again after [expr {$attempt - 1}] repairs"
  }
  if {![info exists moved]} {
    global_route -start_incremental
  }
  unset -nocomplain moved
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "eco: wires of [$net getName] destroyed"
  }
  global_route -end_incremental
  set iterations $eco_repair_iterations
  set report_step {}
}
check_antennas
save 7_2_eco
