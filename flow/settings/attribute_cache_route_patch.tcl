# The strip of u_candidate_input where run 71's fresh route left all but one of its 64 markers
# (x 50 to 60 um, y 285 to 315 um; from its 5th iteration on, the markers lay within x 39 to 62
# and y 280 to 318), with a margin. The cells there get two sites of padding on each side, which
# takes them from about 35% to about 53% of the rows. Run 72 also gave M2 and M3 the slice's
# reserves (0.65 and 0.5) over the whole box: its route converged with no marker after nine
# iterations, but the global router sent the box's own nets round it (u_candidate_input's
# net15395 from 88.6 to 162.7 um) and setup went from -40.3 to -210.7 ps on the routed wires. Run
# 73 kept the padding without the reserve, and its route's first iterations counted as many
# markers in the box as run 71's (4,659 against 5,291 at the second), so it was stopped
# (runs/tenth_pass.rst). The reserve is raised only over the 10 x 32 um where run 71's last
# markers lay, so that fewer of the box's nets need to leave the lower layers, and less far.
#
# The padding box reaches west and south to x 30 and y 266 um: at run 75's placement, with the
# bounded waits in the ordering table, the densest 10 x 30 um windows of the band were x 34 to 44,
# y 272 to 302 (12.9 signal pins per um2) and x 54 to 64, y 282 to 312 (12.6), against 12.0 in the
# strip of run 71's last markers.
set route_patches {{30 266 64 320}}
set route_patch_padding 2
set route_patch_reserve_boxes {{49 284 61 316}}
set route_patch_adjustments {M2 0.65 M3 0.5}

# The patch is also made at the global-route stage, so that the first router iteration's wires,
# on which the ECO stage repairs setup and hold, already go round the reserve. In run 74 the
# repairs judged wires routed without it, and the fresh route after them took setup from the
# repairs' figure to -141.9 ps before swaps (runs/tenth_pass.rst).
set route_patch_at_global_route 1
