source flow/load.tcl
source flow/port_buffers.tcl
load_design $::env(INPUT)
load_constraints
load_parasitics

# TIE CELLS
# Tie cells are shared by at most 16 loads, mostly the scan inputs of nearby flops.
foreach tie [list $tie_low_cell/L $tie_high_cell/H] {
  repair_tie_fanout -separation 1 -max_fanout 16 $tie
}

# ELECTRICAL
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10

# SETUP
# Clocks are ideal before the tree, so this is setup alone. SLVT cells may replace LVT. The
# share of violating endpoints worked on bounds the run time where the RTL leaves long paths.
estimate_parasitics -placement
# The utilization limit counts the macros, which at the top are most of the core.
if {[catch {repair_timing -setup -setup_margin 10 -repair_tns $repair_tns_percent \
    -max_utilization $repair_max_utilization} message]} {
  puts "repair: $message"
}
report_worst_slack -max
report_tns

# PORT BUFFERS
buffer_input_ports BUFx4_ASAP7_75t_$primary_tag
# A level may buffer its outputs here too (output_port_buffers): the top's scan outputs are
# stitched to a flop or a block pin with nothing between.
if {[info exists output_port_buffers] && $output_port_buffers} {
  buffer_output_ports BUFx4_ASAP7_75t_$primary_tag
}

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns
save 5_place
