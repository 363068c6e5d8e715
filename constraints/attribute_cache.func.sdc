# CLOCKS
create_clock -name clk_core -period 1176 [get_ports clk_core]
create_clock -name clk_ring -period 5000 [get_ports clk_ring]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The regfile has a typical view only, so it is derated twice as much as the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# The slice's timing view has one clock-to-output arc per output, which write_timing_model takes
# from the slice's max path without derates; the early derate below keeps that arc, read for hold,
# no later than the slice's own early min path at every output. The slice's ratio of the early min
# arrival to the max arrival without derates is 0.886 at SS, 0.890 at TT and 0.893 at FF at its
# worst output with 5 fF on each (0.885 with none and 0.888 with 20 fF at SS; make view-probe on
# run 77's slice), so 0.88 covers all three corners. Read for setup with the cells' late derate
# of 1.05, the arc is up to 9.3 ps earlier at SS and 11.6 ps at FF than the slice's own late max at
# a functional output (rsp_data[51]; 16.0 ps at scan_out[2], which only shift mode times), so the
# view's late derate is 1.08.
set slice_views [get_lib_cells -quiet */attribute_slice]
if {[llength $slice_views]} {
  set_timing_derate -early -cell_delay 0.88 $slice_views
  set_timing_derate -late -cell_delay 1.08 $slice_views
}
# The view's setup and hold checks at the slice's inputs are the slice's own without derates, and no
# derate at this level reaches the clock and data paths inside them: through the view, each input's
# hold slack reads 14.3 to 22.1 ps and its setup slack 13.3 to 35.0 ps better than in the slice's
# own session at SS, and less at TT and FF (make view-probe on run 77's slice). The slices' clock
# pins carry that much more uncertainty, which applies to those checks alone.
set slice_clock_pins [get_pins -quiet u_slice*/clk_core]
if {[llength $slice_views] && [llength $slice_clock_pins]} {
  set_clock_uncertainty -setup [expr {35 + 35}] $slice_clock_pins
  set_clock_uncertainty -hold [expr {8 + 23}] $slice_clock_pins
}

# MODE
# Functional mode holds scan_en low, so every scan flop takes D and every clock gate follows its
# enable.
set_case_analysis 0 [get_ports scan_en]

# SLICE TIE-OFFS
# With MISS_BUFFER_ENTRIES at 8 the slice ties the upper entry bits of miss_entry and rsp_entry low,
# and its timing view has no arc to those pins. Such a pin is held low while the view shows it
# tied, so the band register that captures it is not left unconstrained. A pin with an arc stays free.
foreach pin [get_pins {u_slice*/miss_entry[*] u_slice*/rsp_entry[*]}] {
  if {![llength [get_timing_edges -to $pin]]} {
    set_case_analysis 0 $pin
  }
}

# PORT DRIVERS AND LOADS
# The hand-off's timing view is written with ::timing_view_without_drivers set, because
# write_timing_model would fold the input driver into every arc.
if {![info exists ::timing_view_without_drivers] || !$::timing_view_without_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Port delays count from the mean clock arrival at the registers, once the tree is built.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set ring [at_mean_arrival clk_ring]

# CLK_CORE PORTS
# west candidates
set west_inputs [get_ports {cand_valid* cand_data*}]
set_input_delay {*}$core -max 530 $west_inputs
set_input_delay {*}$core -min 0 $west_inputs
set_output_delay {*}$core -max 530 [get_ports cand_ready*]
set_output_delay {*}$core -min 0 [get_ports cand_ready*]

# east results
set_input_delay {*}$core -max 470 [get_ports res_ready*]
set_input_delay {*}$core -min 0 [get_ports res_ready*]
set east_outputs [get_ports {res_valid* res_data*}]
set_output_delay {*}$core -max 470 $east_outputs
set_output_delay {*}$core -min 0 $east_outputs

# north L1 requests and fills
set north_inputs [get_ports {l1_credit l1_fill_valid l1_fill_tag* l1_fill_data*}]
set_input_delay {*}$core -max 640 $north_inputs
set_input_delay {*}$core -min 0 $north_inputs
set north_outputs [get_ports {l1_req_valid l1_req_data* l1_credit_ready}]
set_output_delay {*}$core -max 640 $north_outputs
set_output_delay {*}$core -min 0 $north_outputs

# scan chains
# The chain ports keep the tester's 40% share of the period in this mode as well, each against the
# clock of the flops that its chain holds.
source constraints/scan_ports.tcl
set ring_scan_in [scan_ports_on clk_ring [get_ports scan_in*]]
set ring_scan_out [scan_ports_on clk_ring [get_ports scan_out*]]
set core_scan_in [lmap port [get_ports scan_in*] {
  if {$port in $ring_scan_in} continue
  set port
}]
set core_scan_out [lmap port [get_ports scan_out*] {
  if {$port in $ring_scan_out} continue
  set port
}]
set_input_delay {*}$core -max 480 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 480 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
if {[llength $ring_scan_in]} {
  set_input_delay {*}$ring -max 2000 $ring_scan_in
  set_input_delay {*}$ring -min 0 $ring_scan_in
}
if {[llength $ring_scan_out]} {
  set_output_delay {*}$ring -max 2000 $ring_scan_out
  set_output_delay {*}$ring -min 0 $ring_scan_out
}

# CLK_RING PORTS
# southwest register ring
set ring_inputs [get_ports {ring_in_valid ring_in_data*}]
set_input_delay {*}$ring -max 2500 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring -max 2500 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# RESETS
# The reset inputs are asynchronous. Each enters its own reset_sync, and rst_ring_n also enters
# u_ring_ready_sync in csr_block, which keeps register accesses off while the ring is in reset.
# rst_core_n also clears the per-slice reset flops (slice_rst_n_q) asynchronously; their D is the
# synchronized reset, which stays low for two edges after the input rises, so the moment at which
# the clear is released cannot change their state. So the inputs get a bound of one core period
# instead of a budget.
set_max_delay 1176 -ignore_clock_latency -from [get_ports {rst_core_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]

# CROSSINGS BETWEEN CLK_RING AND CLK_CORE
# Registers by their RTL names, whichever hierarchy separator synthesis and the layout left in them.
proc crossing_registers {clock patterns} {
  set found {}
  set cells [all_registers -clock $clock -cells]
  foreach pattern $patterns {
    set matched 0
    foreach cell $cells {
      if {[string match $pattern [string map {/ .} [get_full_name $cell]]]} {
        lappend found $cell
        incr matched
      }
    }
    if {!$matched} {
      error "no $clock register matches $pattern"
    }
  }
  return $found
}

# The request crosses to csr_block through u_request_sync. Each crossing path below gets one core
# period, so bits that are held while the handshake is up have settled before they are used.
set request_sync [crossing_registers clk_core {*u_request_sync.stage1_q*}]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk_ring] -to $request_sync
set_false_path -hold -from [get_clocks clk_ring] -to $request_sync

# Address, write flag and write data are held from before the request rises until it falls, and
# csr_block selects them only after the synchronized request.
set held_access [crossing_registers clk_ring {*access_address* *access_write*}]
set_max_delay 1176 -ignore_clock_latency -from $held_access -to [get_clocks clk_core]
set_false_path -hold -from $held_access -to [get_clocks clk_core]

# The acknowledge returns through u_ack_sync, and the core reset state reaches the ring node through
# u_core_active_sync.
set ring_syncs [crossing_registers clk_ring {*u_ack_sync.stage1_q* *u_core_active_sync.stage1_q*}]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk_core] -to $ring_syncs
set_false_path -hold -from [get_clocks clk_core] -to $ring_syncs

# The read data is held while the acknowledge is high, and the ring node takes it only after the
# synchronized acknowledge.
set held_read_data [crossing_registers clk_core {*access_read_data*}]
set_max_delay 1176 -ignore_clock_latency -from $held_read_data -to [get_clocks clk_ring]
set_false_path -hold -from $held_read_data -to [get_clocks clk_ring]
