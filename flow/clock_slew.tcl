# CLOCK SLEW
# The driver of every clock pin whose slew at the slow corner exceeds limit_ps is swapped for the
# next stronger cell of its function (BUFx8 to BUFx12f, and so on), for up to three rounds. The
# caller estimates or reads the parasitics first; each round estimates them again from placement
# unless keep_parasitics is set. Returns the number of swaps.
proc upsize_clock_drivers {limit_ps {keep_parasitics 0}} {
  set total 0
  for {set round 0} {$round < 3} {incr round} {
    set drivers {}
    foreach pin [all_registers -clock_pins] {
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew > $limit_ps} {
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
          dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
        }
      }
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
        if {[regexp "^${function}x(\[0-9p\]+)f?_$flavor\$" [get_name $candidate] -> other]} {
          set drive [string map {p .} $other]
          if {$drive > $current && ($best eq "" || $drive < [lindex $best 0])} {
            set best [list $drive [get_name $candidate]]
          }
        }
      }
      if {$best ne ""} {
        replace_cell [get_cells $inst] [lindex $best 1]
        puts "clock slew: $inst $master -> [lindex $best 1]"
        incr sized
      }
    }
    puts "clock slew: round $round, [dict size $drivers] drivers over $limit_ps ps, $sized swapped"
    incr total $sized
    if {$sized == 0} {
      break
    }
    if {!$keep_parasitics} {
      estimate_parasitics -placement
    }
  }
  return $total
}
