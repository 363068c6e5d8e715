# expect: budget_u_slice[0-3] .*worst req_
# Cuts the budget of the lookup inputs (590 ps in version 1, 610 ps in version 2) to -1000 ps, so
# that every req_ bit is late.
s/-max [0-9][0-9]* \$lookup_inputs/-max -1000 $lookup_inputs/
