# Drivers of nets over the slew or the capacitance limit, each swapped for the next stronger cell of its function
# (x1 to x1p5, x2 and so on), until none is left or no stronger cell exists. For the nets that
# repair_design leaves, such as those held constant by tie cells, and on a routed database, where
# the resizer may only size. The caller estimates or reads the parasitics first; each round
# estimates them again from placement unless keep_parasitics is set.
proc upsize_slew_drivers {{keep_parasitics 0}} {
  for {set round 0} {$round < 4} {incr round} {
    with_output_to_variable report {report_check_types -max_slew -max_capacitance -violators}
    set drivers {}
    foreach line [split $report "\n"] {
      if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} {
        continue
      }
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        continue
      }
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
        dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
      }
    }
    if {[dict size $drivers] == 0} {
      return
    }
    set sized 0
    foreach inst [dict keys $drivers] {
      set master [get_property [get_cells $inst] ref_name]
      if {![regexp {^(.*)x([0-9p]+)(f?)_(ASAP7_75t_[A-Z]+)$} $master -> function strength fast flavor]} {
        continue
      }
      set current [string map {p .} $strength]
      set best {}
      foreach candidate [get_lib_cells -quiet */${function}x*_$flavor] {
        set name [get_name $candidate]
        if {[regexp "^${function}x(\[0-9p\]+)f?_$flavor\$" $name -> other]} {
          set drive [string map {p .} $other]
          if {$drive > $current && ($best eq "" || $drive < [lindex $best 0])} {
            set best [list $drive $name]
          }
        }
      }
      if {$best ne ""} {
        replace_cell [get_cells $inst] [lindex $best 1]
        puts "upsize: $inst $master -> [lindex $best 1]"
        incr sized
      }
    }
    if {$sized == 0} {
      return
    }
    if {!$keep_parasitics} {
      estimate_parasitics -placement
    }
  }
}
