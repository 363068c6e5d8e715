yosys -import
source flow/platform.tcl
source flow/settings/$::env(LEVEL).tcl
set out $::env(OUT)
if {[info exists ::env(RTL_FILES)] && $::env(RTL_FILES) ne ""} {
  set rtl_files $::env(RTL_FILES)
}

# LIBRARIES
# abc reads no compressed Liberty, so the views are unpacked beside the netlist.
file mkdir $out/lib
set libs {}
foreach lib [concat [cell_libs SS $primary_vt] [memory_libs]] {
  set name [file rootname [file tail $lib]]
  if {[file extension $lib] eq ".gz"} {
    exec gzip -dc $lib > $out/lib/$name
    lappend libs $out/lib/$name
  } else {
    lappend libs $lib
  }
}
foreach lib $libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
set lib_args {}
foreach lib $libs {
  lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}

# READ
set slang_args [list -D SYNTHESIS --top $design --keep-hierarchy --ignore-assertions --no-implicit-memories]
foreach module $blackbox_modules {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$rtl_files
setattr -unset init
hierarchy -check -top $design

# COARSE
synth -run :fine -top $design
# Kit cells and black boxes count as one gate each when module sizes are estimated.
setattr -mod -set gate_cost_equivalent 1 =A:liberty_cell =A:blackbox
keep_hierarchy -min_cost $keep_hierarchy_cost
synth -flatten -booth -run coarse:fine -top $design
synth -noabc -run fine: -top $design
opt -purge

# FLOPS
yosys rename -wire
dfflibmap -liberty [lsearch -inline $libs *_SEQ_*] {*}$dont_use_args
opt

# LOGIC
set constraints $out/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_$primary_tag"
puts $channel "set_load 3.898"
close $channel
setundef -zero
abc -script flow/abc.script {*}$lib_args {*}$dont_use_args -constr $constraints -D $clock_period
splitnets
opt_clean -purge
hilomap -singleton -hicell $tie_high_cell H -locell $tie_low_cell L
insbuf -buf BUFx2_ASAP7_75t_$primary_tag A Y

# BLACK BOXES
# Parameters on a black box instance would be written out, which the timer cannot read.
foreach module $blackbox_modules {
  set dump [tee -q -s result.string dump t:$module]
  foreach parameter [lsort -unique [regexp -all -inline {parameter \\(\S+)} $dump]] {
    if {![string match "parameter*" $parameter]} {
      setparam -unset $parameter t:$module
    }
  }
}

# REPORTS
tee -o $out/synth_check.txt check
tee -o $out/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
