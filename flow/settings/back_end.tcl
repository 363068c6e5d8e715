# CLOCK TREE
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_cluster_size 20
set clock_cluster_diameter 40
set hold_margin 8
# Clock-pin slew at SS on placement wires above which the global-route stage upsizes the driver.
# Sign-off holds 60 ps at TT, about 82 ps at SS (1.36 times); routed leaf nets came out about a
# fifth slower than their placement estimate, hence the margin.
set clock_slew_placement_ss 60
# Slew margin, in percent, of the scan enable's repair before the global route.
set scan_enable_slew_margin 20
set band_delay_limit 150      ;# ps of delay buffers ahead of the band's tree

# ROUTING
# Share of each layer's capacity that the global router leaves to the detailed router. The lower
# layers get more, since the cells' pins, the rails and the power vias crowd them: with 0.25 on
# every layer, M2 and M3 carried 43% and 47% of their capacity and M4 to M6 17%, 12% and 1%, and
# the first detailed route left 16,296 markers, most on M2 (runs/slice_route.rst).
set route_adjustments {M2 0.65 M3 0.5 M4 0.2 M5 0.15 M6 0.15 M7 0.15}
set route_iterations 64
