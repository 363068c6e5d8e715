# ROUTING
# The slice's pins crowd the north edge on either side of the stretch that the keep-out covers
# over slice 1. At the 80 um outline the global router left one overflow on M5 and one on M6 there
# (x 33.6 um, y 214 um) after 100 extra iterations. No cell pin sits on M5 or M6, so their reserve
# for pin access is lowered.
set route_adjustments {M2 0.65 M3 0.5 M4 0.2 M5 0.05 M6 0.05}
