# CLOCK TREE
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_cluster_size 20
set clock_cluster_diameter 40
set hold_margin 8
set band_delay_limit 150      ;# ps of delay buffers ahead of the band's tree

# ROUTING
set route_adjustment 0.25
set route_iterations 64
