source flow/platform.tcl
source flow/settings/$::env(LEVEL).tcl
set out $::env(OUT)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : $thread_count}]

# VIEWS
# One corner per session, so that no view mixes the slow and the fast delays. Repair stages set
# CORNERS to "SS FF" and get both, since they fix setup at the slow corner and hold at the fast one.
source $platform_dir/liberty_suppressions.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs [memory_lefs]] {
  read_lef $lef
}
# The port driver of the constraints is an RVT buffer. RVT cells are otherwise not used.
read_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
set block_dir [expr {[info exists ::env(BLOCK_DIR)] ? $::env(BLOCK_DIR) : "build"}]
foreach block $blocks {
  read_lef $block_dir/$block/$block.lef
}
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : $corner}]
set corner_option {}
if {[llength $corners] > 1} {
  define_corners {*}$corners
  set corner [lindex $corners 0]
}
foreach view_corner $corners {
  if {[llength $corners] > 1} {
    set corner_option [list -corner $view_corner]
  }
  set libs [concat [cell_libs $view_corner {LVT SLVT}] [memory_libs]]
  lappend libs [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_${view_corner}_nldm_2*.lib.gz]
  foreach block $blocks {
    lappend libs $block_dir/$block/${block}_$view_corner.lib
  }
  foreach lib $libs {
    read_liberty {*}$corner_option $lib
  }
}

proc load_design {input} {
  global design
  if {[file extension $input] eq ".odb"} {
    read_db $input
  } else {
    read_verilog $input
    link_design $design
  }
  set_dont_use $::dont_use_cells
}

proc load_constraints {} {
  if {[info exists ::env(SDC)] && $::env(SDC) ne ""} {
    foreach sdc $::env(SDC) {
      read_sdc $sdc
    }
  }
}

proc load_parasitics {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  # M8 and M9 carry no resistance in the kit's table, which stops the drop analysis.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc snap {value step {direction nearest}} {
  set count [expr {$value / $step}]
  switch $direction {
    up {set count [expr {ceil($count - 1e-9)}]}
    down {set count [expr {floor($count + 1e-9)}]}
    default {set count [expr {round($count)}]}
  }
  return [expr {round($count * $step * 1000.0) / 1000.0}]
}

proc save {stage} {
  global out
  write_db $out/$stage.odb
}

