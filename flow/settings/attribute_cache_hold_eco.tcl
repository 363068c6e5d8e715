# The top's last ECO on its routed database (flow/hold_eco.tcl).

# HOLD
# Each listed pin's slack is raised here by its deficit to hold_eco_target (ps) in flat timing or
# sign-off. Flat timing of run 75 missed hold by up to 15.6 ps at SS on band registers fed straight
# from slice outputs (u_ordering_table's response captures and arrived_seq, miss_q), where the
# slice's views read 30 to 50 ps better; sign-off of run 75 missed by 5.6 ps at FF at
# l1_fill_data[97]. A BUFx2 of the LVT flavour adds about 10 to 15 ps; at most three go ahead of a
# pin. A pin whose setup slack falls under hold_eco_setup_floor (ps) stops the stage.
source flow/settings/attribute_cache_hold_eco_list.tcl
set hold_eco_target 5.0
set hold_eco_rounds 3
set hold_eco_buffer BUFx2_ASAP7_75t_L
set hold_eco_setup_floor 50.0

# SLEW
# Nets with pins over the 320 ps slew limit at SS in run 75's sign-off, apart from the ring ports'
# nets (a port drives each, and the west margin beside slice 0 has no rows for a buffer), with
# where the new buffer stands (flow/hold_eco.tcl): u_candidate_input/net28101 (a BUFx12 some
# 50 um from 36 loads, 30 of them up to 397 ps), slice 3's miss_prim outputs to u_miss_arbiter's
# capture register (bits 127, 100 and 119 of slice_miss_prim, up to 359 ps at the register) and
# u_distributor/_6006_ driving slice 1's request payload (333 ps at its output). The loads over
# hold_eco_slew_limit (ps, 5% under the limit) count for the first kind.
set hold_eco_slew_nets {
  {u_candidate_input/net28101 loads}
  {slice_miss_prim[127] driver}
  {slice_miss_prim[100] driver}
  {slice_miss_prim[119] driver}
  {slice_req_payload[300] driver}
}
set hold_eco_slew_limit 300.0
set hold_eco_slew_buffer BUFx4_ASAP7_75t_L

# SETUP
# Run 75's sign-off missed setup by 12.7 ps on 12 endpoints of u_candidate_input's alloc_seq_q,
# whose paths are SLVT already but for the flops. The flops at both ends of each path under
# hold_eco_setup_target (ps) get the SLVT flop, in two passes, so that the paths keep a few ps
# for the fresh route.
set hold_eco_setup_target 5.0
set hold_eco_setup_passes 2

# ROUTING
# The fresh route's last iteration, as the ECO stage's (24 iterations; run 75's converged after 8).
set hold_eco_route_iterations 23
