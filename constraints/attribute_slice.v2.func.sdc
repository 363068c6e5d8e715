# CLOCKS
create_clock -name clk_core -period 1176 [get_ports clk_core]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical only, so they are derated twice as much as the cells.
set memories [get_lib_cells {*/fakeram7_128x64 */fakeram_256x128}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories

# MODE
# Functional mode holds scan_en low, so every scan flop takes D and every clock gate follows its
# enable.
set_case_analysis 0 [get_ports scan_en]

# PORT DRIVERS AND LOADS
# The band drives every slice input through its own repeaters, and the first band repeater on each
# output is about 100 um away. Timing views are written with ::timing_view_without_drivers set,
# because write_timing_model would fold the input driver into every arc.
if {![info exists ::timing_view_without_drivers] || !$::timing_view_without_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 17 [all_outputs]

# Port delays count from the mean clock arrival at the registers, once the tree is built.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# CLK_CORE PORTS
# Budgets of version 2, from the flat timing of runs 59 and 63 at the worst of the four
# positions (doc/budgets.rst, section Version 2).

# lookups
set lookup_inputs [get_ports {req_valid req_slot* req_ray* req_seq* req_tag* req_prim* req_b1* req_b2*}]
set_input_delay {*}$core -max 610 $lookup_inputs
set_input_delay {*}$core -min 0 $lookup_inputs
set_output_delay {*}$core -max 680 [get_ports req_ready]
set_output_delay {*}$core -min 0 [get_ports req_ready]

# replays
set replay_inputs [get_ports {rpl_valid rpl_slot* rpl_ray* rpl_seq* rpl_tag* rpl_entry* rpl_b1* rpl_b2*}]
set_input_delay {*}$core -max 570 $replay_inputs
set_input_delay {*}$core -min 0 $replay_inputs
set_output_delay {*}$core -max 600 [get_ports rpl_ready]
set_output_delay {*}$core -min 0 [get_ports rpl_ready]

# responses
set_input_delay {*}$core -max 480 [get_ports rsp_ready]
set_input_delay {*}$core -min 0 [get_ports rsp_ready]
set response_outputs [get_ports {rsp_valid rsp_kind* rsp_slot* rsp_ray* rsp_seq* rsp_tag* rsp_entry* rsp_data*}]
set_output_delay {*}$core -max 510 $response_outputs
set_output_delay {*}$core -min 0 $response_outputs

# fills
set fill_inputs [get_ports {fill_valid fill_entry* fill_data*}]
set_input_delay {*}$core -max 670 $fill_inputs
set_input_delay {*}$core -min 0 $fill_inputs

# line requests
set_input_delay {*}$core -max 520 [get_ports miss_ready]
set_input_delay {*}$core -min 0 [get_ports miss_ready]
set miss_outputs [get_ports {miss_valid miss_entry* miss_prim*}]
set_output_delay {*}$core -max 520 $miss_outputs
set_output_delay {*}$core -min 0 $miss_outputs

# events
set_output_delay {*}$core -max 590 [get_ports ctl_*]
set_output_delay {*}$core -min 0 [get_ports ctl_*]

# reset
# rst_core_n comes from a band register behind the reset synchronizer, so it is a synchronous input.
set_input_delay {*}$core -max 390 [get_ports rst_core_n]
set_input_delay {*}$core -min 0 [get_ports rst_core_n]

# scan chains
# scan_in leaves a lockup latch in the band, half a period after the launching edge.
set_input_delay {*}$core -max 960 [get_ports scan_in*]
# The lockup latch is open only while clk_core is low, so the bit cannot change before half a
# period (588 ps) after the edge that launched it. The minimum takes off the 30 ps allowed for the
# skew between the band's and the slice's registers, and counts neither the latch's delay nor the
# wire (doc/budgets.rst, section Version 2 scan_in budgets).
set_input_delay {*}$core -min 558 [get_ports scan_in*]
set_output_delay {*}$core -max 760 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
