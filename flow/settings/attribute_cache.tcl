set design attribute_cache
source flow/settings/tile.tcl
# The band at the height that its routing needs. At the derived 61.56 um band the restructured
# top filled 66.4% of the free rows at placement and its tree stage could not legalise east of
# the keep-out (runs 57 and 60); at 72.36 um its global route left 27,096 overflows at 84.2 um of
# wire per um2 of free rows (run 61). The top before the restructure routed globally with 66
# overflows over a band of about 42,400 um2 (run 47); this band, 130.68 um over the same slices,
# gives about 45,500 um2. The tile is then 348.192 x 347.760 um, not 5:4, and the slices keep
# the derived outline, since the top alone reads this setting (Agrimony-LSC plan, section
# Outline from routed cell areas).
set tile_aspect 1.0012

# SYNTHESIS
set rtl_files [concat [lsort [glob rtl/common/*.sv]] [lsort [glob rtl/slice/*.sv]] [lsort [glob rtl/top/*.sv]]]
set blackbox_modules {attribute_slice}
set blocks {attribute_slice}
set clock_period 1176
set keep_hierarchy_cost 3000
# The reset synchronizers (reset_sync) and the per-slice reset flops assert reset asynchronously, on
# DFFASRHQN, the kit's only flop with a reset pin, which the platform's list otherwise keeps out.
# The slice has none.
set dont_use_cells [lsearch -all -inline -not -exact $dont_use_cells DFFASRHQN*]

# FLOORPLAN
set core_margin 1.08
set macro_halo 2.0
set macro_x_step 0.432
set macro_y_step 2.16
set regfile_channel 4.32          ;# between the backs of a pair
set regfile_pin_channel 12.96     ;# in front of each regfile's pin edge
set ring_pin_span 20.0
set route_layers {M2 M7}

# POWER
set m7_pitch 10.8
set mesh_pitch 21.6

# PLACEMENT
# The band's cells fill about 35% of its free rows, so a target density of 0.60 left them in
# clusters with the rest of the band empty. There the detailed router's first iteration left
# 93,808 markers, 64,000 of them on M2 and M3 (eolKeepOut, shorts, end-of-line and spacing:
# pin access), and the global router with the slice's layer reserves (M2 0.65, M3 0.5) left
# 8,031 overflows (runs 41 to 43). A lower target spreads the cells over the band; with the one-site
# padding on each side the cells take about 44% of the free rows, so the target stays above that.
set place_density 0.46
# The density is raised above the fuller side's padded cells by this much where they fill more
# than the set target (flow/regions.tcl).
set place_density_margin 0.04
# Units on either side of the keep-out, first match wins; "wiring" leaves a cell to the side of
# what it is wired to. The request and replay registers of slices 2 and 3 (request bits 256 to
# 511, replay bits 202 to 403) go east with their slices, and the distributor's unnamed logic
# follows its registers.
set unit_sides {
  {^u_distributor/g_request\[[23]\]} east
  {^u_distributor/req_payload\[(25[6-9]|2[6-9][0-9]|[34][0-9][0-9]|50[0-9]|51[01])\]} east
  {^u_distributor/rpl_payload\[(20[2-9]|2[1-9][0-9]|3[0-9][0-9]|40[0-3])\]} east
  {^u_distributor/(request_space_q|replay_space)\[[23]\]} east
  {^u_distributor/_[0-9]+_$} wiring
  ^u_candidate_input west
  ^u_distributor west
  ^u_ring_node west
  ^u_ring_reset west
  ^u_ordering_table east
  ^u_replay_queue east
  ^u_miss_arbiter east
  ^u_fill_router east
  ^u_csr_block east
}
set repair_max_utilization 92
# Every output port gets a buffer in the placement stage's repair (flow/port_buffers.tcl): 20
# scan_out ports met a flop or a slice pin directly in run 63, which sign-off's electrical check
# counts.
set output_port_buffers 1
set repair_tns_percent 5      ;# the ordering table leaves thousands of long paths
set thread_count 4
