# CLOCKS
# The tester drives the clock at 100 MHz while the chains shift.
create_clock -name clk_core -period 10000 [get_ports clk_core]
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
# Shift mode holds SE high on the scan flops alone, so every scan flop takes SI. The clock gates'
# SE pins stay free, because a case there makes the kit gate's conditional CLK to GCLK arc true,
# sta then drops the unconditional arc that carries the rising edge, and every register behind a
# gate is left unclocked without a warning. The flops are found by their cells' names, since the
# synthesized netlist has none yet.
set scan_flops [lmap cell [all_registers -edge_triggered -cells] {
  if {![string match SDFH* [get_property $cell ref_name]]} continue
  set cell
}]
if {[llength $scan_flops]} {
  set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
}

# PORT DRIVERS AND LOADS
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

# scan chains
# scan_in leaves a lockup latch in the band, half a period after the launching edge.
set_input_delay {*}$core -max 7580 [get_ports scan_in*]
# The lockup latch is open only while clk_core is low, so the bit cannot change before half a
# period (5000 ps) after the edge that launched it. The minimum takes off the 30 ps allowed for the
# skew between the band's and the slice's registers, and counts neither the latch's delay nor the
# wire (doc/budgets.rst, section Version 2 scan_in budgets).
set_input_delay {*}$core -min 4970 [get_ports scan_in*]
set_output_delay {*}$core -max 6980 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# scan_en
# It reaches the clock gates' SE pins, which shift mode leaves free, and so is timed. Its budget
# comes from the flat timing of run 75, the first in which shift mode timed it, by the same rule
# as the others: the band side of 6,151.4 ps (the top's scan-enable tree to u_slice3) and the
# slice side of 1,779.3 ps leave a margin of 2,034.3 ps, split evenly (Slice port budgets,
# section Version 2).
set_input_delay {*}$core -max 7160 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

# functional ports
set functional_inputs [get_ports {rst_core_n req_valid req_slot* req_ray* req_seq* req_tag* req_prim* req_b1* req_b2*}]
lappend functional_inputs {*}[get_ports {rpl_valid rpl_slot* rpl_ray* rpl_seq* rpl_tag* rpl_entry* rpl_b1* rpl_b2*}]
lappend functional_inputs {*}[get_ports {rsp_ready fill_* miss_ready}]
set functional_outputs [get_ports {req_ready rpl_ready rsp_valid rsp_kind* rsp_slot* rsp_ray* rsp_seq* rsp_tag* rsp_entry* rsp_data*}]
lappend functional_outputs {*}[get_ports {miss_valid miss_entry* miss_prim* ctl_*}]
set_input_delay {*}$core -max 4890 $functional_inputs
set_input_delay {*}$core -min 0 $functional_inputs
set_output_delay {*}$core -max 5010 $functional_outputs
set_output_delay {*}$core -min 0 $functional_outputs
